# Mean and latest clock arrival over the registers of a clock, SRAMs left out
proc register_arrivals {clock scene} {
  set sum 0.0
  set count 0
  set latest ""
  foreach pin [clock_sinks $clock] {
    if {[is_sram_pin $pin]} {
      continue
    }
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      set middle [lindex $arrival 0]
      set sum [expr {$sum + $middle}]
      incr count
      if {$latest eq "" || $middle > $latest} {
        set latest $middle
      }
    }
  }
  return [list [expr {$sum / $count}] $latest]
}

proc mean_register_arrival {clock scene} {
  return [lindex [register_arrivals $clock $scene] 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Nets of the tree from the SRAM's own up to the root, through buffers only
proc tree_levels {net} {
  set levels [list $net]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
    if {![get_property $cell is_buffer] || [[$driver getInst] isDoNotTouch]} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
    lappend levels $net
  }
  return $levels
}

proc tap_lead {probe mean} {
  return [expr {$mean - [lindex [clock_arrival $probe func_slow] 0]}]
}

# Sizes a tap buffer for the lead nearest the target and returns the miss, the cell, the lead and the lead of the
# slowest cell. Sizing stops at the first cell whose lead passes the target, since faster ones only lead more.
proc size_tap {buffer probe mean estimate} {
  set db [ord::get_db]
  set best ""
  set slowest ""
  foreach master $::sram_clock_buffers {
    $buffer swapMaster [$db findMaster $master]
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
    set lead [tap_lead $probe $mean]
    if {$slowest eq ""} {
      set slowest $lead
    }
    set miss [expr {abs($lead - $::sram_clock_lead)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $master $lead]
    }
    if {$lead >= $::sram_clock_lead} {
      break
    }
  }
  $buffer swapMaster [$db findMaster [lindex $best 1]]
  return [list {*}$best $slowest]
}


# Tap buffers of the SRAM clock pins, each with its SRAM and one of the clock pins it drives, through a pad buffer
# where the tap has one
proc sram_taps {} {
  set taps {}
  foreach buffer [[block] getInsts] {
    if {![string match $::sram_clock_prefix* [$buffer getName]]} {
      continue
    }
    set net [[$buffer findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match $::sram_pad_prefix* [[$iterm getInst] getName]]} {
        set net [[[$iterm getInst] findITerm X] getNet]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend taps [list [$iterm getInst] $buffer [timing_pin $iterm]]
        break
      }
    }
  }
  return $taps
}

# A pad buffer in front of a tap's SRAM pins, whose input net takes the trunk rule of the tree, and its removal
proc add_pad {buffer trunk_rule} {
  set loads {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_full_name [timing_pin $iterm]]
    }
  }
  lassign [$buffer getLocation] x y
  set name $::sram_pad_prefix[$buffer getName]
  insert_buffer -buffer_cell $::sram_clock_pad -load_pins $loads -buffer_name $name -net_name ${name}_net \
    -location [list [microns $x] [microns $y]]
  if {$trunk_rule ne "NULL"} {
    [[$buffer findITerm X] getNet] setNonDefaultRule $trunk_rule
  }
}

proc remove_pad {buffer} {
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    set pad [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match $::sram_pad_prefix* [$pad getName]]} {
      continue
    }
    set pad_net [[$pad findITerm X] getNet]
    foreach load [$pad_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $output
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
  }
  $output setNonDefaultRule "NULL"
}

# Where a tap just hung on a net delays the net's other loads by more than sram_clock_disturb, the net's driver, a
# buffer of the tree, is sized up for the arrival that the loads had without the tap. Returns the driver, its old
# and new cell, the delay that the tap caused and the offset that remains, or nothing where the driver stays.
proc steady_driver {net others alone} {
  set db [ord::get_db]
  estimate_parasitics -placement
  set delay [expr {[mean_of_pins $others func_slow] - $alone}]
  set driver [driver_of $net]
  if {$delay <= $::sram_clock_disturb || $driver eq ""} {
    return {}
  }
  set feed [$driver getInst]
  set old_master [[$feed getMaster] getName]
  set index [lsearch $::branch_buffers $old_master]
  if {$index < 0 || $index == [llength $::branch_buffers] - 1 || [$feed isDoNotTouch]} {
    return {}
  }
  set choice [list $delay $old_master]
  foreach stronger [lrange $::branch_buffers [expr {$index + 1}] end] {
    $feed swapMaster [$db findMaster $stronger]
    estimate_parasitics -placement
    set offset [expr {[mean_of_pins $others func_slow] - $alone}]
    if {abs($offset) < abs([lindex $choice 0])} {
      set choice [list $offset $stronger]
    }
  }
  lassign $choice offset stronger
  $feed swapMaster [$db findMaster $stronger]
  if {$stronger eq $old_master} {
    return {}
  }
  return [list $feed $old_master $stronger $delay $offset]
}

# Taps whose lead is out of the tolerance, or out of the window where one is given, are sized again at the level
# they hang on, and the resized ones are returned. A tap that leads too far and has no pad also tries the sizes with a pad buffer in front of its SRAM,
# and keeps the pad if that comes nearer. Without an estimate the wires keep the parasitics that they have.
proc retune_sram_taps {clock estimate report {window ""}} {
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
  lassign [register_arrivals $clock func_slow] mean latest
  report_line $report [format "%s: mean register arrival %.3f ns at the slow corner, latest %.3f ns" $clock $mean \
    $latest]
  # The skew limit takes in the SRAM pins, so a tap may lead the mean by no more than the limit, less the latest
  # register's lag and a margin for the repairs that follow.
  if {$window ne ""} {
    set reach [expr {$::clock_skew_limit - $::sram_skew_margin - ($latest - $mean)}]
    if {$reach < [lindex $window 1]} {
      set window [list [lindex $window 0] $reach]
    }
    report_line $report [format "%s: tap leads within %.3f to %.3f ns" $clock {*}$window]
  }
  set trunk_rule "NULL"
  foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      set trunk_rule [$net getNonDefaultRule]
      break
    }
  }
  set resized {}
  foreach tap [sram_taps] {
    lassign $tap inst buffer probe
    set lead [tap_lead $probe $mean]
    set miss [expr {abs($lead - $::sram_clock_lead)}]
    if {$window eq ""} {
      set outside [expr {$miss > $::sram_clock_tolerance}]
    } else {
      set outside [expr {$lead < [lindex $window 0] || $lead > [lindex $window 1]}]
    }
    if {$outside} {
      set old_master [$buffer getMaster]
      set padded [expr {[[sta::sta_to_db_pin $probe] getNet] ne [[$buffer findITerm X] getNet]}]
      unset_dont_touch [get_cells [$buffer getName]]
      set plain [size_tap $buffer $probe $mean $estimate]
      set best [list {*}$plain 0]
      if {!$padded && $lead > $::sram_clock_lead} {
        add_pad $buffer $trunk_rule
        set with_pad [size_tap $buffer $probe $mean $estimate]
        if {[lindex $with_pad 0] < [lindex $best 0] && [lindex $with_pad 0] < $miss} {
          set best [list {*}$with_pad 1]
          report_line $report "[$inst getName]: a pad buffer in front of the SRAM"
        } else {
          remove_pad $buffer
        }
      }
      lassign $best new_miss master new_lead slowest pad
      if {$new_miss < $miss} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set lead $new_lead
        lappend resized $buffer
      } else {
        $buffer swapMaster $old_master
      }
      set_dont_touch [get_cells [$buffer getName]]
    }
    report_line $report [format "%s: clock lead %.3f ns (%s)" [$inst getName] $lead [[$buffer getMaster] getName]]
  }
  return $resized
}

# CLOCK TREE HOLD
# Trunk nets and the cells on them are kept from repair, and the cells from the placer, so that the trunk wires
# stay as the trunk pass drew them. SRAM taps and pad buffers are left free for retune_sram_taps. The trunk nets are
# those that the trunk pass gave the trunk rule, since the walk from the clock ports needs a single corner loaded.
proc is_tap_cell {inst} {
  return [expr {[string match $::sram_clock_prefix* [$inst getName]] || [string match $::sram_pad_prefix* [$inst getName]]}]
}

proc hold_clock_tree {report} {
  set nets 0
  set cells [dict create]
  foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [is_tap_cell [$driver getInst]]} {
      continue
    }
    $net setDoNotTouch 1
    incr nets
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_macro $inst] && ![is_tap_cell $inst]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  foreach inst [dict values $cells] {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  report_line $report "clock tree held: $nets trunk nets, [dict size $cells] cells"
}

# Buffers left without loads, such as a leaf buffer whose SRAM moved to a tap, and any buffer that then drives
# nothing, are removed.
proc remove_idle_buffers {report} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[block] getInsts] {
      if {[is_macro $inst] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set output ""
      set outputs 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          incr outputs
          set output [$iterm getNet]
        }
      }
      if {$outputs != 1 || $output eq "NULL" || $output eq ""} {
        continue
      }
      if {[load_count $output] > 0} {
        continue
      }
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        continue
      }
      report_line $report "[$inst getName] drives nothing on [$output getName], removed"
      $inst setDoNotTouch 0
      $output setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
    }
  }
}

# BRANCH BALANCE
# The tree builder balances its branches before the SRAM taps hang on them. In run 032 a tap on a one-strength
# buffer at the fourth level of clk's tree put the input unit's 944 registers below it 0.4 ns after the mean
# register, and the skew over its limit; steady_driver now sizes such a driver as the tap is placed. As a guard for
# any branch that the taps leave late, each buffer from the root down whose subtree holds at least branch_min_sinks
# registers, and whose registers' mean arrival is more than branch_tolerance after the mean of all registers, is
# tried at each stronger size of the tree's buffer cell; the size whose subtree comes nearest the mean is kept if it
# gains at least branch_gain. Only stronger sizes are tried, since a weaker cell on hundreds of registers slows
# their clock edges. A subtree's mean is taken over a fixed sample of its registers.

# Clock buffers and clock gates from a register's clock pin up to the clock port, leaf first
proc clock_path_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      set input [$inst findITerm CLK]
    } elseif {[get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
      set input [$inst findITerm A]
    } else {
      break
    }
    lappend cells $inst
    set net [$input getNet]
  }
  return $cells
}

# Timing pins of a net's loads
proc net_load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [timing_pin $iterm]
    }
  }
  return $pins
}

proc mean_of_pins {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + [lindex $arrival 0]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc balance_branches {clock scene report} {
  set db [ord::get_db]
  set registers {}
  foreach pin [clock_sinks $clock] {
    if {![is_sram_pin $pin]} {
      lappend registers $pin
    }
  }
  set total [llength $registers]
  # Registers below each buffer, and each buffer's depth from the root
  set below [dict create]
  set depth [dict create]
  foreach pin $registers {
    set cells [clock_path_cells [sta::sta_to_db_pin $pin]]
    set levels [llength $cells]
    foreach inst $cells {
      incr levels -1
      if {[[$inst getMaster] getName] in $::branch_buffers} {
        dict lappend below [$inst getName] $pin
        dict set depth [$inst getName] $levels
      }
    }
  }
  set order {}
  dict for {name pins} $below {
    set count [llength $pins]
    if {$count >= $::branch_min_sinks && $count < $total} {
      lappend order [list [dict get $depth $name] $name]
    }
  }
  set mean [mean_register_arrival $clock $scene]
  report_line $report [format "%s: %d buffers over at least %d of %d registers, mean register arrival %.3f ns" \
    $clock [llength $order] $::branch_min_sinks $total $mean]
  set resized {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $order]] {
    set name [lindex $entry 1]
    set inst [[block] findInst $name]
    if {[$inst isDoNotTouch]} {
      continue
    }
    set pins [dict get $below $name]
    set step [expr {max(1, [llength $pins] / $::branch_sample)}]
    set sample {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
      lappend sample [lindex $pins $i]
    }
    set late [expr {[mean_of_pins $sample $scene] - $mean}]
    if {$late <= $::branch_tolerance} {
      continue
    }
    set old [$inst getMaster]
    set stronger [lrange $::branch_buffers [expr {[lsearch $::branch_buffers [$old getName]] + 1}] end]
    set best [list [expr {abs($late)}] [$old getName] $late]
    foreach master $stronger {
      $inst swapMaster [$db findMaster $master]
      set offset [expr {[mean_of_pins $sample $scene] - $mean}]
      if {abs($offset) < [lindex $best 0]} {
        set best [list [expr {abs($offset)}] $master $offset]
      }
    }
    lassign $best miss master offset
    if {abs($late) - $miss >= $::branch_gain} {
      $inst swapMaster [$db findMaster $master]
      lappend resized $inst
      set mean [mean_register_arrival $clock $scene]
      report_line $report [format "%s (%d registers, depth %d): %s to %s, %.3f ns after the mean before, %.3f after" \
        $name [llength $pins] [lindex $entry 0] [$old getName] $master $late $offset]
    } else {
      $inst swapMaster $old
    }
  }
  report_line $report [format "%s: %d buffers resized, mean register arrival %.3f ns" $clock [llength $resized] $mean]
  return $resized
}

# CLOCK GATES AT THEIR REGISTERS
# The placer puts a lane's clock gates together beside the logic that drives their enables, up to several hundred
# microns from their registers, and the gated trees' trunks then crowd out of Metal4 and Metal5 round them. Each gate
# moves to the centre of the clock pins that it drives, and the placer makes room.
proc place_clock_gates {report} {
  set moved 0
  set distance 0.0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
      continue
    }
    set x 0.0
    set y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm $::clock_gate_output] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [pin_centre $iterm] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr loads
      }
    }
    if {!$loads} {
      continue
    }
    lassign [$inst getLocation] old_x old_y
    set x [expr {round($x / $loads)}]
    set y [expr {round($y / $loads)}]
    set distance [expr {$distance + [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]}]
    $inst setLocation $x $y
    incr moved
  }
  report_line $report [format "clock gates: %d moved to the centre of their registers, %.0f um on average" $moved \
    [expr {$moved ? $distance / $moved : 0.0}]]
}

# TRUNK ROUTING
# Options that have the router keep the routed trunks while other nets are routed, from the build's hook if it names
# one.
proc trunk_route_options {names} {
  return {}
}
if {[info exists ::env(FLOW_ROUTE_HOOK)] && $::env(FLOW_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_ROUTE_HOOK)
}

# The trunk nets in detail on the trunk layers alone, with wire below them only to reach a pin. Every other net is
# set aside as special for the pass, since the router routes each net that has no wire, and routed trunks stay free
# to make way. Routed down to Metal2, the trunks of run 023's trunk pass dropped to Metal3 and Metal2 in 29 places,
# under a neighbouring trunk that covered a pin, where trunks crossed, and under the grid's via stacks.
proc route_trunks {{bottom_layer ""}} {
  set set_aside {}
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
      $net setSpecial
      lappend set_aside $net
    }
  }
  lassign [split $::signal_layers -] signal_bottom top_layer
  if {$bottom_layer eq ""} {
    set bottom_layer [lindex $::trunk_layers 0]
  }
  set failed [catch {detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer} message]
  foreach net $set_aside {
    $net clearSpecial
  }
  if {$failed} {
    error $message
  }
}

# TRUNK CLEARANCE
# The router keeps the trunk rule's spacing from double-width trunk wire, but holds a signal only to the LEF's
# spacing from the single-width pieces by which a trunk drops to its pins, 0.28 to 0.36 um where the rule asks for
# 0.42, at 483 places after release 1.3's detailed routing. While signals are routed, a ring of routing blockage
# stands round each such piece on the trunk layers, and a signal keeps the layer's spacing from the ring. The ring
# stays the rule's spacing away from every trunk shape, since the router holds trunk nets to it against a blockage
# and moved 109 to 275 trunk pieces away from rings that came closer. Nets without a wire get no ring, so that
# trunks routed in the same pass are free. Pins of macros and ports stay open. Returns the blockages, which
# release_trunk_clearance takes away again.
proc hold_trunk_clearance {} {
  set tech [[ord::get_db] getTech]
  set ring [dbu $::trunk_clearance_ring]
  set layers [dict create]
  set rule_width [dict create]
  set rule_spacing [dict create]
  foreach name $::trunk_layers {
    set layer [$tech findLayer $name]
    dict set layers $layer $name
    dict set rule_width $layer [expr {2 * [$layer getWidth]}]
    dict set rule_spacing $layer [long_life::rule_spacing $layer [expr {2 * [$layer getWidth]}] 0]
  }
  set narrow_sets [dict create]
  set wide_sets [dict create]
  foreach net [long_life::ruled_trunk_nets] {
    foreach shape [long_life::net_shapes $net $layers] {
      lassign $shape layer x0 y0 x1 y1
      if {min($x1 - $x0, $y1 - $y0) < [dict get $rule_width $layer]} {
        dict lappend narrow_sets $layer [odb::newSetFromRect $x0 $y0 $x1 $y1]
      } else {
        dict lappend wide_sets $layer [odb::newSetFromRect $x0 $y0 $x1 $y1]
      }
    }
  }
  set open_sets [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach shape [long_life::instance_shapes $inst $layers] {
      lassign $shape owner layer x0 y0 x1 y1
      if {![string match "obstruction *" $owner]} {
        dict lappend open_sets $layer [odb::newSetFromRect $x0 $y0 $x1 $y1]
      }
    }
  }
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[dict exists $layers $layer]} {
          dict lappend open_sets $layer [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set blockages {}
  dict for {layer sets} $narrow_sets {
    set gap [dict get $rule_spacing $layer]
    set narrow [odb::orSets $sets]
    set area [odb::subtractSet [odb::bloatSet $narrow [expr {$gap + $ring}]] [odb::bloatSet $narrow $gap]]
    if {[dict exists $wide_sets $layer]} {
      set area [odb::subtractSet $area [odb::bloatSet [odb::orSets [dict get $wide_sets $layer]] $gap]]
    }
    if {[dict exists $open_sets $layer]} {
      set area [odb::subtractSet $area [odb::bloatSet [odb::orSets [dict get $open_sets $layer]] $gap]]
    }
    foreach rect [odb::getRectangles $area] {
      lappend blockages [odb::dbObstruction_create [block] $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $blockages
}

proc release_trunk_clearance {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# Detailed routing of signals with the trunk clearance held
proc route_signals {args} {
  set blockages [hold_trunk_clearance]
  set failed [catch {detailed_route {*}$args} message]
  release_trunk_clearance $blockages
  if {$failed} {
    error $message
  }
}

# Narrow steps. Where a trunk turns from Metal4 to Metal5 on the track beside a column of the grid's via stacks,
# level with a rail, the via stack's Metal5 landing leaves no room for the double-width wire's end, and the router
# draws the step at single width (six pieces at run 023's trunk pass, all 1.3 um east of a VSS stripe's centre).
# A keep-out on Metal4 and Metal5 over each such step sends the net's turn to another track; a keep-out round every
# via stack instead made the router taper 2,482 pieces between them. The nets with a step are routed again, for a
# few rounds, and the keep-outs are taken away at the end. Returns the narrow pieces left.
proc repair_narrow_trunks {trunks report {rounds 6}} {
  set reach [dbu $::trunk_pin_reach]
  set keepouts {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set narrow [dict get [long_life::trunk_pieces $trunks $::trunk_layers $reach] narrow]
    report_line $report "narrow trunk steps before round $round: [llength $narrow]"
    if {![llength $narrow]} {
      break
    }
    set nets [dict create]
    foreach piece $narrow {
      lappend keepouts {*}[trunk_keepouts $piece]
      dict set nets [dict get $piece net] 1
    }
    foreach name [dict keys $nets] {
      odb::dbWire_destroy [[[block] findNet $name] getWire]
    }
    set_routing_layers -signal [join [list [lindex $::trunk_layers 0] [lindex $::trunk_layers end]] -]
    set_nets_to_route [dict keys $nets]
    global_route
    set_routing_layers -signal $::signal_layers
    route_trunks
  }
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  set left [dict get [long_life::trunk_pieces $trunks $::trunk_layers $reach] narrow]
  report_line $report "narrow trunk steps left: [llength $left]"
  return $left
}

proc trunk_keepouts {piece} {
  set tech [[ord::get_db] getTech]
  set grow [dbu 0.3]
  lassign [dict get $piece box] x0 y0 x1 y1
  set keepouts {}
  foreach layer $::trunk_layers {
    lappend keepouts [odb::dbObstruction_create [block] [$tech findLayer $layer] [expr {$x0 - $grow}] \
      [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  }
  return $keepouts
}

# Wired signal nets with a shape in one of the areas, each {x0 y0 x1 y1} in database units
proc signal_nets_crossing {areas} {
  set bin [dbu 10.0]
  set near [dict create]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend near $bx,$by $area
      }
    }
  }
  set found {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    set crosses 0
    while {!$crosses && [$shapes next $shape]} {
      for {set bx [expr {[$shape xMin] / $bin}]} {$bx <= [$shape xMax] / $bin && !$crosses} {incr bx} {
        for {set by [expr {[$shape yMin] / $bin}]} {$by <= [$shape yMax] / $bin && !$crosses} {incr by} {
          if {![dict exists $near $bx,$by]} {
            continue
          }
          foreach area [dict get $near $bx,$by] {
            lassign $area x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
              set crosses 1
              break
            }
          }
        }
      }
    }
    if {$crosses} {
      lappend found $net
    }
  }
  return $found
}

# Global routes for the nets that have lost their wire, before they are routed in detail. Nets named in keep lost
# only their wire and are routed along the global routes they already have.
proc route_unwired_globally {{keep {}}} {
  set kept [dict create]
  foreach name $keep {
    dict set kept $name 1
  }
  set unwired {}
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && ![dict exists $kept [$net getName]]} {
      lappend unwired [$net getName]
    }
  }
  if {[llength $unwired]} {
    set_nets_to_route $unwired
    global_route
  }
}

# Trunks moved by a later route. Detailed routing and the ECO route the signals with the trunks first, yet the
# router still moved a few trunk wires to make way, down to Metal3 or to single width (run 027). Each round takes
# up the trunk nets with such a piece and every signal wire within 3 um of it, routes the trunks on the trunk layers
# alone, with a keep-out over each narrow step, and then the signals. The signals taken up keep their global routes.
# Routed globally again among the detailed wires of a crowded lane, they went round it, one of them from 56 to
# 718 um, and setup fell from +0.01 to -1.13 ns (run 057). Returns the pieces left.
proc mend_trunks {report label {rounds 4}} {
  set trunks [long_life::ruled_trunk_nets]
  set names [lmap net $trunks {$net getName}]
  set reach [dbu $::trunk_pin_reach]
  set clearing [dbu 3.0]
  for {set round 1} {$round <= $rounds} {incr round} {
    set pieces [long_life::trunk_pieces $trunks $::trunk_layers $reach]
    set found [concat [dict get $pieces off] [dict get $pieces narrow]]
    report_line $report "trunk pieces to mend $label, round $round: [llength $found]"
    if {![llength $found]} {
      break
    }
    set keepouts {}
    foreach piece [dict get $pieces narrow] {
      lappend keepouts {*}[trunk_keepouts $piece]
    }
    set nets [dict create]
    set areas {}
    foreach piece $found {
      lassign [dict get $piece box] x0 y0 x1 y1
      lappend areas [list [expr {$x0 - $clearing}] [expr {$y0 - $clearing}] [expr {$x1 + $clearing}] \
        [expr {$y1 + $clearing}]]
      dict set nets [dict get $piece net] 1
    }
    foreach name [dict keys $nets] {
      odb::dbWire_destroy [[[block] findNet $name] getWire]
    }
    set cleared {}
    foreach net [signal_nets_crossing $areas] {
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
    lassign [split $::signal_layers -] bottom_layer top_layer
    if {[catch {route_trunks} message]} {
      report_line $report "trunks $label: $message"
      route_trunks $bottom_layer
    }
    foreach keepout $keepouts {
      odb::dbObstruction_destroy $keepout
    }
    route_unwired_globally $cleared
    route_signals -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}[trunk_route_options $names]
  }
  set pieces [long_life::trunk_pieces $trunks $::trunk_layers $reach]
  return [concat [dict get $pieces off] [dict get $pieces narrow]]
}

# Trunk pieces after a step, as the trunk check counts them
proc report_trunk_pieces {report label} {
  set pieces [long_life::trunk_pieces [long_life::ruled_trunk_nets] $::trunk_layers [dbu $::trunk_pin_reach]]
  report_line $report [format "trunk pieces %s: %d off-layer, %d narrow, %d trunk nets without wire" $label \
    [llength [dict get $pieces off]] [llength [dict get $pieces narrow]] [llength [dict get $pieces unrouted]]]
}
