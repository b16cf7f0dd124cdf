# CLOCK GATE CLONES
# Loads of one gate, split in halves across the longer side of their spread until each part fits a cluster
proc split_loads {loads size span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_centre $load] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && [microns [expr {$span_x + $span_y}]] <= $span} {
    return [list $loads]
  }
  set parts [expr {max(2, ([llength $loads] + $size - 1) / $size)}]
  set keyed {}
  foreach load $loads x $xs y $ys {
    lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $load]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set cut [expr {[llength $loads] * ($parts / 2) / $parts}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_loads [lrange $sorted $cut end] $size $span]]
}

# Each clock gate with more loads than a cluster holds is copied once for every further cluster of its loads. A copy
# takes the clock, enable and test enable nets of its gate and stands at the centre of its cluster, so that every
# gated clock net is a leaf net and no gated tree runs through the lanes.
proc clone_clock_gates {report} {
  set db [ord::get_db]
  set gates {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      lappend gates $inst
    }
  }
  set copies 0
  set cloned 0
  foreach gate $gates {
    set output [$gate findITerm $::clock_gate_output]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      continue
    }
    set clusters [split_loads $loads $::clock_gate_cluster_loads $::clock_gate_cluster_span]
    if {[llength $clusters] < 2} {
      continue
    }
    incr cloned
    set index 0
    foreach cluster $clusters {
      set x 0
      set y 0
      foreach load $cluster {
        lassign [pin_centre $load] load_x load_y
        set x [expr {$x + $load_x / [llength $cluster]}]
        set y [expr {$y + $load_y / [llength $cluster]}]
      }
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create [block] [$gate getMaster] [$gate getName]_$index]
        set clone_net [odb::dbNet_create [block] [$target getName]_gclk]
        $clone_net setSigType CLOCK
        foreach iterm [$gate getITerms] {
          set name [[$iterm getMTerm] getName]
          if {$name eq $::clock_gate_output} {
            [$target findITerm $name] connect $clone_net
          } elseif {[$iterm getNet] ne "NULL"} {
            [$target findITerm $name] connect [$iterm getNet]
          }
        }
        foreach load $cluster {
          $load disconnect
          $load connect $clone_net
        }
        incr copies
      }
      $target setLocation [expr {round($x)}] [expr {round($y)}]
      $target setPlacementStatus PLACED
      incr index
    }
  }
  report_line $report "clock gates: [llength $gates], $cloned of them copied to their register clusters, $copies copies"
  return $copies
}

# CLOCK SPINE
# The band between the macro rows, from the macros that lie wholly on one side of the core's middle line
proc band_box {} {
  lassign [core_box] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2.0}]
  set bottom $y0
  set top $y1
  foreach inst [[block] getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    set box [$inst getBBox]
    set low [microns [$box yMin]]
    set high [microns [$box yMax]]
    if {$high < $middle} {
      set bottom [expr {max($bottom, $high)}]
    } elseif {$low > $middle} {
      set top [expr {min($top, $low)}]
    }
  }
  return [list $x0 $bottom $x1 $top]
}

# Keep-outs of the spine: macros with their halos and the hard placement blockages, in microns
proc spine_keepouts {} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      lappend boxes [halo_box $inst]
    }
  }
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return $boxes
}

# The nearest point to the planned one, in steps of the search pitch, where a buffer clears every keep-out
proc free_spot {x y keepouts} {
  set step $::clock_spine_search_step
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  for {set ring 0} {$ring <= 200} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        if {$cx < $core_x0 + $step || $cx > $core_x1 - $step || $cy < $core_y0 || $cy > $core_y1 - $step} {
          continue
        }
        set clear [expr {[row_at $cx $cy] ne ""}]
        foreach box $keepouts {
          lassign $box bx0 by0 bx1 by1
          if {$cx > $bx0 - $step && $cx < $bx1 + $step && $cy > $by0 - $step && $cy < $by1 + $step} {
            set clear 0
            break
          }
        }
        set distance [expr {abs($dx) + abs($dy)}]
        if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $cx $cy]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  error "no free place for a clock spine buffer near ($x, $y)"
}

# The row that holds a point, with room for the widest spine buffer on either side
proc row_at {x y} {
  set margin [dbu 15.0]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax] && [dbu $x] >= [$box xMin] + $margin && [dbu $x] <= [$box xMax] - $margin} {
      return $row
    }
  }
  return ""
}

proc place_clock_buffer {name master x y input} {
  lassign [free_spot $x $y $::spine_keepouts] x y
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set row [row_at $x $y]
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set column [expr {round(([dbu $x] - $row_x) / double($site_width))}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr {$row_x + $column * $site_width}] $row_y
  $buffer setPlacementStatus FIRM
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create [block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  return $output
}

# The clock enters at the centre of the south edge. A root buffer by the pin drives a buffer at the middle of the
# band, from which a binary tree of buffers runs along the band's long axis to the centres of its columns, and each
# column buffer drives one tap in the lower and one in the upper half of the band. The sinks of the clock are shared
# out to the nearest tap, and the tree builder builds the tree below each tap.
proc build_clock_spine {port report} {
  set port_net [[[block] findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set ::spine_keepouts [spine_keepouts]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  lassign [band_box] band_x0 band_y0 band_x1 band_y1
  set middle_y [expr {($band_y0 + $band_y1) / 2.0}]
  set pin_box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

  set root [place_clock_buffer ${port}_spine_root $::clock_spine_root $pin_x [expr {$core_y0 + $::clock_spine_pin_inset}] $port_net]
  set centre [place_clock_buffer ${port}_spine_0 $::clock_spine_root $pin_x $middle_y $root]
  set level_nets [list [list $centre $pin_x]]
  set width [expr {$core_x1 - $core_x0}]
  for {set level 1} {$level <= $::clock_spine_levels} {incr level} {
    set next {}
    set step [expr {$width / (2 ** ($level + 1))}]
    set index 0
    foreach item $level_nets {
      lassign $item net x
      foreach side {-1 1} {
        set child_x [expr {$level == 1 ? $core_x0 + $width / 2.0 + $side * $step : $x + $side * $step}]
        set master [expr {$level <= 1 ? $::clock_spine_root : $::clock_spine_buffer}]
        lappend next [list [place_clock_buffer ${port}_spine_${level}_$index $master $child_x $middle_y $net] $child_x]
        incr index
      }
    }
    set level_nets $next
  }

  set quarter [expr {($band_y1 - $band_y0) / 4.0}]
  set taps {}
  set index 0
  foreach item $level_nets {
    lassign $item net x
    foreach y [list [expr {$middle_y - $quarter}] [expr {$middle_y + $quarter}]] {
      lappend taps [list [place_clock_buffer ${port}_tap_$index $::clock_spine_buffer $x $y $net] $x $y]
      incr index
    }
  }

  set counts [dict create]
  foreach sink $sinks {
    lassign [lmap value [pin_centre $sink] {microns $value}] x y
    set best ""
    foreach tap $taps {
      lassign $tap net tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    set net [lindex $best 1]
    $sink disconnect
    $sink connect $net
    dict incr counts [$net getName]
  }
  foreach tap $taps {
    lassign $tap net x y
    set count [expr {[dict exists $counts [$net getName]] ? [dict get $counts [$net getName]] : 0}]
    report_line $report [format "%s at (%.0f, %.0f): %d sinks" [$net getName] $x $y $count]
  }
  report_line $report [format "%s spine: band %.0f to %.0f um, %d levels along it, %d taps, %d sinks" $port \
    $band_y0 $band_y1 $::clock_spine_levels [llength $taps] [llength $sinks]]
  return [lmap tap $taps {[lindex $tap 0] getName}]
}
