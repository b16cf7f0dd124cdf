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

# A wire below the trunk layers is a way into a pin as far as it lies within reach of one of the net's pins.
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

# Length of a piece beyond the reach of every pin of its net. A piece that starts at a pin counts with the part that
# runs on past the reach.
proc beyond_reach {shape boxes reach} {
  set horizontal [expr {[$shape getDX] >= [$shape getDY]}]
  set length [expr {max([$shape getDX], [$shape getDY])}]
  set least $length
  foreach box $boxes {
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    if {$horizontal} {
      set across [expr {[$shape yMax] > $y0 && [$shape yMin] < $y1}]
      set covered [expr {max(0, min([$shape xMax], $x1) - max([$shape xMin], $x0))}]
    } else {
      set across [expr {[$shape xMax] > $x0 && [$shape xMin] < $x1}]
      set covered [expr {max(0, min([$shape yMax], $y1) - max([$shape yMin], $y0))}]
    }
    if {$across} {
      set least [expr {min($least, $length - $covered)}]
    }
  }
  return $least
}

# TRUNK NETS
set tech [[ord::get_db] getTech]
set least_width [dict create]
foreach layer $trunk_layers {
  dict set least_width $layer [expr {2 * [[$tech findLayer $layer] getWidth]}]
}
set reach [dbu $trunk_pin_reach]
set trunks [long_life::trunk_nets]
puts "[llength $trunks] clock trunk nets, from the clock ports to the last buffer level"
if {![llength $trunks]} {
  miss "no clock trunk net found"
}

set unrouted {}
set unruled {}
set off_layer {}
set narrow {}
set trunk_length 0
set stub_length 0
set off_length 0
set narrow_length 0
foreach net $trunks {
  set name [$net getName]
  if {[$net getNonDefaultRule] eq "NULL"} {
    lappend unruled $name
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set boxes [pin_boxes $net]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set width [expr {min([$shape getDX], [$shape getDY])}]
    set full_length [expr {max([$shape getDX], [$shape getDY])}]
    set length [beyond_reach $shape $boxes $reach]
    set near_pin [expr {$length <= 0}]
    if {$near_pin} {
      set length $full_length
    }
    if {[dict exists $least_width $layer]} {
      if {[$shapes isPatch]} {
        continue
      }
      if {$near_pin} {
        continue
      }
      set trunk_length [expr {$trunk_length + $full_length}]
      set trunk_length [expr {$trunk_length + $length}]
      if {$width < [dict get $least_width $layer]} {
        set narrow_length [expr {$narrow_length + $length}]
        lappend narrow [format "%s: %.2f um of %s at %.2f um width at (%.1f, %.1f)" $name [microns $length] $layer \
          [microns $width] [microns [$shape xMin]] [microns [$shape yMin]]]
      }
    } elseif {$near_pin} {
      set stub_length [expr {$stub_length + $length}]
    } else {
      set off_length [expr {$off_length + $length}]
      lappend off_layer [format "%s: %.2f um of %s at (%.1f, %.1f)" $name [microns $length] $layer \
        [microns [$shape xMin]] [microns [$shape yMin]]]
    }
  }
}
puts [format "trunk wire on %s: %.0f um; ways into pins below them: %.0f um" [join $trunk_layers " and "] \
  [microns $trunk_length] [microns $stub_length]]
puts [format "off-layer trunk wire: %d pieces, %.1f um; narrow trunk wire: %d pieces, %.1f um" [llength $off_layer] \
  [microns $off_length] [llength $narrow] [microns $narrow_length]]

# Every item, so that runs compare
foreach {list label} [list $unrouted unrouted $unruled unruled $off_layer off-layer $narrow narrow] {
  foreach item $list {
    puts "$label: $item"
  }
}

# VERDICT
foreach {list text} [list \
  $unrouted "trunk nets have no wire" \
  $unruled "trunk nets lack the trunk rule" \
  $off_layer "wires of trunk nets leave [join $trunk_layers { and }] away from a pin" \
  $narrow "trunk wires on [join $trunk_layers { and }] are under double width"] {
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
