source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set database [setting_from_env CHECK_DB $build_dir/6_1_eco.odb]
set corners {slow typical fast}

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS: $text"
}

if {![file exists $database]} {
  miss "no database at $database"
  puts "clock tree check: [llength $misses] misses"
  exit 1
}
set ::clock_tree_built 1
set scenes {}
foreach corner $corners {
  lappend scenes func $corner
}
read_scenes $database $scenes
puts "checking $database"

# PARASITICS
# A routed database is extracted, a placed one estimated from the placement.
set routed 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  close [file tempfile spef .spef]
  extract_routes $spef
  file delete $spef
  puts "parasitics: extracted from the routes"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
}

# ARRIVALS
# A sink's arrival is that of the rising clock edge midway between its early and late time, as sign-off takes clock
# arrivals. Insertion delay is the latest arrival at a sink, and skew the spread of the arrivals. SRAM clock pins
# count as sinks, clock gates do not.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} {
    miss "$clock reaches no register or SRAM clock pin"
    continue
  }
  foreach corner $corners {
    set arrivals {}
    set registers {}
    set srams {}
    set unclocked 0
    foreach pin $sinks {
      set arrival [clock_arrival $pin func_$corner]
      if {$arrival eq ""} {
        incr unclocked
        continue
      }
      set middle [lindex $arrival 0]
      lappend arrivals [list $middle [get_full_name $pin]]
      if {[is_sram_pin $pin]} {
        lappend srams $middle
      } else {
        lappend registers $middle
      }
    }
    if {$unclocked} {
      miss "$clock at $corner: $unclocked of [llength $sinks] sinks get no rising clock edge"
    }
    if {![llength $arrivals]} {
      continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest first_pin
    lassign [lindex $arrivals end] latest last_pin
    set skew [expr {$latest - $earliest}]
    puts [format "%s %s: %d sinks, insertion delay %.3f ns, skew %.3f ns (%s to %s)" $clock $corner \
      [llength $arrivals] $latest $skew $first_pin $last_pin]
    if {[llength $srams] && [llength $registers]} {
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set leads [lsort -real [lmap arrival $srams {expr {$mean - $arrival}}]]
      puts [format "  %d SRAM clock pins lead the mean register by %.3f to %.3f ns, registers alone have %.3f ns of skew" \
        [llength $srams] [lindex $leads 0] [lindex $leads end] \
        [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    }
    if {$latest > $clock_insertion_limit} {
      miss [format "%s at %s: insertion delay %.3f ns is over %.1f ns, at %s" $clock $corner $latest \
        $clock_insertion_limit $last_pin]
    }
    if {$skew > $clock_skew_limit} {
      miss [format "%s at %s: skew %.3f ns is over %.1f ns, from %s to %s" $clock $corner $skew $clock_skew_limit \
        $first_pin $last_pin]
    }
  }
}

# VERDICT
if {[llength $misses]} {
  puts "clock tree check: [llength $misses] misses"
  exit 1
}
puts "clock tree check: passed"
exit 0
