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

# TRUNK PIECES
# Every wire shape of the trunk nets, sorted by what the trunk rule makes of it. The flow's trunk passes, the trunk
# check and the survey of trunk pieces by cause read the same list.
# A wire below the trunk layers is a way into a pin as far as it lies within reach of one of the net's pins.
proc long_life::pin_boxes {net} {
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
proc long_life::beyond_reach {shape boxes reach} {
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

# Walks the wires of the given trunk nets. Returns a dict:
#   unrouted, unruled: net names
#   trunk_length: database units of wire on the trunk layers, each piece once at its whole length, pieces that lie
#     wholly within reach of a pin and patches left out
#   stub_length: wire below the trunk layers wholly within reach of a pin
#   off, narrow: lists of pieces, each a dict {net layer box {x0 y0 x1 y1} length width}, length being the part
#     beyond the pin reach in database units
proc long_life::trunk_pieces {trunks trunk_layers reach} {
  set tech [[ord::get_db] getTech]
  set least_width [dict create]
  foreach layer $trunk_layers {
    dict set least_width $layer [expr {2 * [[$tech findLayer $layer] getWidth]}]
  }
  set result [dict create unrouted {} unruled {} trunk_length 0 stub_length 0 off {} narrow {}]
  foreach net $trunks {
    set name [$net getName]
    if {[$net getNonDefaultRule] eq "NULL"} {
      dict lappend result unruled $name
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict lappend result unrouted $name
      continue
    }
    set boxes [long_life::pin_boxes $net]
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
      set length [long_life::beyond_reach $shape $boxes $reach]
      set near_pin [expr {$length <= 0}]
      set piece [dict create net $name layer $layer length $length width $width \
        box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      if {[dict exists $least_width $layer]} {
        if {[$shapes isPatch] || $near_pin} {
          continue
        }
        dict incr result trunk_length $full_length
        if {$width < [dict get $least_width $layer]} {
          dict lappend result narrow $piece
        }
      } elseif {$near_pin} {
        dict incr result stub_length $full_length
      } else {
        dict lappend result off $piece
      }
    }
  }
  return $result
}

# TRUNK SPACING
# The trunk rule's spacing on a layer: twice the layer's minimum spacing, or the LEF's spacing for the wider of the two
# shapes at their parallel run where that is larger. The layers have no end-of-line rule in the LEF.
proc long_life::rule_spacing {layer width run} {
  return [expr {max(2 * [$layer getSpacing], [$layer getSpacing $width [expr {max(0, $run)}]])}]
}

# Boxes of a via master on the given layers, as {layer x0 y0 x1 y1} about the via's origin.
proc long_life::via_boxes {via layers} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [dict exists $layers $layer]} {
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Every shape of a net's routed wire on the given layers, vias' landings and patches included, as
# {layer x0 y0 x1 y1}. layers is a dict keyed by dbTechLayer.
proc long_life::net_shapes {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set result {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {![info exists ::long_life::via_cache($via)]} {
        set ::long_life::via_cache($via) [long_life::via_boxes $via $layers]
      }
      lassign [$shape getViaXY] x y
      foreach box $::long_life::via_cache($via) {
        lassign $box layer x0 y0 x1 y1
        lappend result [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    } else {
      long_life::add_layer_box result $shape $layers
    }
  }
  return $result
}

# Appends {layer x0 y0 x1 y1} of a box to the named list when its layer is one of the given layers
proc long_life::add_layer_box {list_name box layers} {
  upvar 1 $list_name result
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [dict exists $layers $layer]} {
    lappend result [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Shapes of a special net (the supply grid) on the given layers: stripes, rings and every layer of its via stacks.
proc long_life::special_shapes {net layers} {
  set result {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach shape [$sbox getViaBoxes] {
          long_life::add_layer_box result $shape $layers
        }
      } else {
        long_life::add_layer_box result $sbox $layers
      }
    }
  }
  return $result
}

# A box of a master moved to an instance's place and orientation.
proc long_life::placed_box {instance box} {
  set rect [$box getBox]
  [$instance getTransform] apply $rect
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Shapes of an instance on the given layers: its pins, named by the net on each, and its obstructions. Returns a
# list of {owner layer x0 y0 x1 y1}.
proc long_life::instance_shapes {instance layers} {
  set result {}
  set master [$instance getMaster]
  foreach mterm [$master getMTerms] {
    set iterm [$instance findITerm [$mterm getName]]
    set owner "pin [$instance getName]/[$mterm getName]"
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set owner [[$iterm getNet] getName]
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $layers $layer]} {
          lappend result [list $owner $layer {*}[long_life::placed_box $instance $box]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [dict exists $layers $layer]} {
      lappend result [list "obstruction [$instance getName]" $layer {*}[long_life::placed_box $instance $box]]
    }
  }
  return $result
}

# Spacing of the trunk nets' shapes on the trunk layers against every shape of another net there: signals, other
# trunk nets, the supply grid, ports, and the pins and obstructions of cells that reach those layers. Returns a list
# of violations, each a dict {net other layer x y gap need}: the trunk net, the other shape's owner, the layer name,
# the middle of the gap in database units, the gap and the rule's spacing in database units. A gap of 0 is a touch
# or an overlap. Two trunk nets too close are one violation.
proc long_life::trunk_spacing {trunks trunk_layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layers [dict create]
  set reach 0
  foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    dict set layers $layer $name
    set reach [expr {max($reach, [long_life::rule_spacing $layer [expr {100 * [$layer getWidth]}] 1000000])}]
  }
  array unset ::long_life::via_cache
  set bin [expr {20 * [$tech getDbUnitsPerMicron]}]
  set trunk_names [dict create]
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  # Trunk shapes into bins, each shape in every bin that its box reaches
  array unset ::long_life::bins
  set count 0
  foreach net $trunks {
    set name [$net getName]
    foreach shape [long_life::net_shapes $net $layers] {
      lassign $shape layer x0 y0 x1 y1
      set entry [list $name $layer $x0 $y0 $x1 $y1]
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          lappend ::long_life::bins($layer,$bx,$by) $entry
        }
      }
      incr count
    }
  }
  puts "long_life: [llength $trunks] trunk nets, $count shapes on [join $trunk_layers { and }]"
  # Every other shape on the layers: routed nets, special nets, ports and instances
  set found [dict create]
  set others 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      set shapes [long_life::special_shapes $net $layers]
    } else {
      set shapes [long_life::net_shapes $net $layers]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          long_life::add_layer_box shapes $box $layers
        }
      }
    }
    foreach shape $shapes {
      incr others
      long_life::spacing_against $name {*}$shape $reach $bin $layers found
    }
  }
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock] && [$master getType] ni {BLOCK PAD}} {
      continue
    }
    foreach shape [long_life::instance_shapes $instance $layers] {
      incr others
      long_life::spacing_against {*}$shape $reach $bin $layers found
    }
  }
  puts "long_life: $others shapes of every net and macro read on [join $trunk_layers { and }]"
  return [dict values $found]
}

# Compares one shape of an owner with the binned trunk shapes near it, and adds each violation to the dict named by
# found_name, keyed so that a pair of shapes counts once.
proc long_life::spacing_against {owner layer x0 y0 x1 y1 reach bin layers found_name} {
  upvar 1 $found_name found
  set seen [dict create]
  for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
    for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
      if {![info exists ::long_life::bins($layer,$bx,$by)]} {
        continue
      }
      foreach entry $::long_life::bins($layer,$bx,$by) {
        lassign $entry net - a0 b0 a1 b1
        if {$net eq $owner || [dict exists $seen $entry]} {
          continue
        }
        dict set seen $entry 1
        set dx [expr {max(0, max($a0 - $x1, $x0 - $a1))}]
        set dy [expr {max(0, max($b0 - $y1, $y0 - $b1))}]
        if {$dx > $reach || $dy > $reach} {
          continue
        }
        # Parallel run: the overlap of the two boxes' projections along the axis in which they are apart
        if {$dx > 0} {
          set run [expr {min($b1, $y1) - max($b0, $y0)}]
        } else {
          set run [expr {min($a1, $x1) - max($a0, $x0)}]
        }
        set width [expr {max(min($a1 - $a0, $b1 - $b0), min($x1 - $x0, $y1 - $y0))}]
        set need [long_life::rule_spacing $layer $width $run]
        if {$dx * $dx + $dy * $dy >= $need * $need} {
          continue
        }
        set gap [expr {round(sqrt($dx * $dx + $dy * $dy))}]
        set x [expr {(max($a0, $x0) + min($a1, $x1)) / 2}]
        set y [expr {(max($b0, $y0) + min($b1, $y1)) / 2}]
        set pair [lsort [list $net $owner]]
        set key [list {*}$pair [dict get $layers $layer] $x $y]
        if {![dict exists $found $key]} {
          dict set found $key [dict create net $net other $owner layer [dict get $layers $layer] x $x y $y gap $gap \
            need $need box [list $a0 $b0 $a1 $b1] other_box [list $x0 $y0 $x1 $y1]]
        }
      }
    }
  }
}

# Trunk nets found by their rule, for sessions with several corners loaded, where the walk of trunk_nets cannot look
# library cells up by name.
proc long_life::ruled_trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "fbe_trunk"} {
      lappend trunks $net
    }
  }
  return $trunks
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
