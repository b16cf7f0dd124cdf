source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. constraints long_life_layout.tcl]

set database [setting_from_env CHECK_DB $build_dir/6_1_eco.odb]

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS: $text"
}

if {![file exists $database]} {
  miss "no database at $database"
  puts "trunk check: [llength $misses] misses"
  exit 1
}

# The trunk walk looks library cells up by name, so a single corner is read.
set ::clock_tree_built 1
read_scenes $database {func slow}
puts "checking $database"

# TRUNK NETS
set reach [dbu $trunk_pin_reach]
set trunks [long_life::trunk_nets]
puts "[llength $trunks] clock trunk nets, from the clock ports to the last buffer level"
if {![llength $trunks]} {
  miss "no clock trunk net found"
}

set pieces [long_life::trunk_pieces $trunks $trunk_layers $reach]
set unrouted [dict get $pieces unrouted]
set unruled [dict get $pieces unruled]
foreach kind {off narrow} {
  set ${kind}_length 0
  set $kind {}
  foreach piece [dict get $pieces $kind] {
    set ${kind}_length [expr {[set ${kind}_length] + [dict get $piece length]}]
    lassign [dict get $piece box] x0 y0
    if {$kind eq "off"} {
      lappend off [format "%s: %.2f um of %s at (%.1f, %.1f)" [dict get $piece net] [microns [dict get $piece length]] \
        [dict get $piece layer] [microns $x0] [microns $y0]]
    } else {
      lappend narrow [format "%s: %.2f um of %s at %.2f um width at (%.1f, %.1f)" [dict get $piece net] \
        [microns [dict get $piece length]] [dict get $piece layer] [microns [dict get $piece width]] [microns $x0] [microns $y0]]
    }
  }
}
set off_layer $off
puts [format "trunk wire on %s: %.0f um; ways into pins below them: %.0f um" [join $trunk_layers " and "] \
  [microns [dict get $pieces trunk_length]] [microns [dict get $pieces stub_length]]]
puts [format "off-layer trunk wire: %d pieces, %.1f um; narrow trunk wire: %d pieces, %.1f um" [llength $off_layer] \
  [microns $off_length] [llength $narrow] [microns $narrow_length]]

# SPACING
# Every trunk shape on the trunk layers against every shape of another net there, at the trunk rule's spacing.
set spacing [long_life::trunk_spacing $trunks $trunk_layers]
set spaced {}
set spacing_classes [dict create]
foreach violation [lsort -command {apply {{a b} {
    expr {[dict get $a gap] - [dict get $b gap]}}}} $spacing] {
  dict with violation {
    lappend spaced [format "%s and %s on %s at (%.3f, %.3f): gap %.3f um, rule %.3f um" $net $other $layer \
      [microns $x] [microns $y] [microns $gap] [microns $need]]
  }
}
puts [format "trunk spacing: %d violations on %s" [llength $spaced] [join $trunk_layers " and "]]

# Every item, so that runs compare
foreach {list label} [list $unrouted unrouted $unruled unruled $off_layer off-layer $narrow narrow $spaced spacing] {
  foreach item $list {
    puts "$label: $item"
  }
}

# VERDICT
foreach {list text} [list \
  $unrouted "trunk nets have no wire" \
  $unruled "trunk nets lack the trunk rule" \
  $off_layer "wires of trunk nets leave [join $trunk_layers { and }] away from a pin" \
  $narrow "trunk wires on [join $trunk_layers { and }] are under double width" \
  $spaced "trunk shapes on [join $trunk_layers { and }] are closer to another net than the rule's spacing"] {
  if {[llength $list]} {
    miss "[llength $list] $text, first [lindex $list 0]"
  }
}
if {[llength $misses]} {
  puts "trunk check: [llength $misses] misses"
  exit 1
}
puts "trunk check: passed"
exit 0
