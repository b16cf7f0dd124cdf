namespace eval long_life {}

# CLOCK TRUNKS
# Trunk nets run from a clock root to the last buffer level: they reach buffers, inverters and clock gates, and no
# clock pin of a register or macro. The walk starts at the clock ports and passes through those cells only.
proc long_life::trunk_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend pending [$port getNet]
      }
    }
  }
  set seen [dict create]
  set trunks {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set instance [$load getInst]
      set cell [[$instance getMaster] getName]
      set pin [get_lib_pins -quiet */$cell/[[$load getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      if {[get_property $pin is_register_clock]} {
        set leaf 1
        continue
      }
      set library_cell [get_lib_cells */$cell]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter] || [get_property $pin is_clock]} {
        foreach output [$instance getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Double width and spacing on Metal4 and Metal5 for every trunk net, and the clock layer range, which the router
# applies to clock nets that reach no register or macro clock pin. Run it after the clock tree is built and again
# after any repair that adds clock buffers.
proc long_life::apply_trunk_rule {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule fbe_trunk] eq "NULL"} {
    create_ndr -name fbe_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
      -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
  }
  set_routing_layers -clock Metal4-Metal5
  set trunks [long_life::trunk_nets]
  foreach net $trunks {
    assign_ndr -ndr fbe_trunk -net [$net getName]
  }
  puts "long_life: fbe_trunk on [llength $trunks] clock trunk nets"
  return [llength $trunks]
}

# ELECTROMIGRATION LIMITS
# The grid is checked against half the technology LEF's DC current limits. The kit stays as it is: a copy with
# every DCCURRENTDENSITY value halved is written to the build folder. Any other form of the statement stops the
# copy, since its limit would stay unhalved.
proc long_life::write_em_lef {source target} {
  set input [open $source]
  set lines [split [read $input] "\n"]
  close $input
  set halved 0
  set output {}
  foreach line $lines {
    if {[regexp {^(\s*DCCURRENTDENSITY\s+AVERAGE\s+)([0-9.eE+-]+)(\s*;.*)$} $line -> head value tail]} {
      set line "$head[expr {$value / 2.0}]$tail"
      incr halved
    } elseif {[regexp {DCCURRENTDENSITY} $line]} {
      error "long_life: unexpected current limit in $source: $line"
    }
    lappend output $line
  }
  if {!$halved} {
    error "long_life: no DCCURRENTDENSITY in $source"
  }
  file mkdir [file dirname $target]
  set file [open $target w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "long_life: $halved current limits halved in $target"
  return $halved
}
