source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]
source [file join $project_dir constraints long_life_layout.tcl]

# Worst and total slack of every repair scene, one line each
proc report_scene_slack {report prefix} {
  foreach {mode corner} $::repair_scenes {
    set scene ${mode}_$corner
    report_line $report [format "%s%s: worst setup slack %.3f ns, total %.3f ns; worst hold slack %.3f ns, total %.3f ns" \
      $prefix $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

set ::clock_tree_built 1
set report $report_dir/eco.txt
file delete $report
read_scenes $build_dir/6_route.odb $repair_scenes
set_routing_layers -signal $signal_layers -clock [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
set trunks [long_life::ruled_trunk_nets]
set trunk_names [lmap net $trunks {$net getName}]
lassign [split $signal_layers -] bottom_layer top_layer

# Cells and nets before an edit, and the wires taken from every net whose cells changed or moved or whose pins
# changed since. Held trunk nets keep theirs.
proc cell_states {} {
  set states [dict create]
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

proc pin_counts {} {
  set counts [dict create]
  foreach net [[block] getNets] {
    dict set counts [$net getName] [llength [$net getITerms]]
  }
  return $counts
}

proc clear_changed_wires {before pins_before} {
  set touched [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[block] getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
      dict set touched $name $net
    }
  }
  set held 0
  foreach {name net} $touched {
    if {[$net isDoNotTouch]} {
      dict unset touched $name
      incr held
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list [dict size $touched] $held]
}

# ROUTED TIMING
# The routes move the SRAM clock leads by up to a tenth of a nanosecond against the estimates, and setup and hold by
# some tens of picoseconds.
extract_routes $build_dir/6_route.spef
report_scene_slack $report "routed, "

# CLOCK TREE HOLD
# Repair and the placer leave the trunk nets and the cells on them as they are (trunk pass, global route stage).
hold_clock_tree $report

# SRAM CLOCK TAPS
# Taps whose lead has left the specification's window of 0.3 to 0.4 ns on the routes, or the part of it that the
# skew limit leaves after the latest register, are sized again first. The nets at the changed taps, trunk nets among
# them, are routed before any signal is repaired, on the trunk layers where the trunk rule holds. Taps within the
# window stay, since each change routes a trunk net again among the signals (run 019).
set before [cell_states]
set pins_before [pin_counts]
global_route -start_incremental
set resized [retune_sram_taps [lindex $scan_domains 0] "" $report $sram_clock_window]
remove_idle_buffers $report
detailed_placement
lassign [clear_changed_wires $before $pins_before] cleared held
foreach buffer $resized {
  set net [[$buffer findITerm A] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental
if {[llength $resized] || $cleared} {
  # Nets that keep their wire are set aside as special, so that the router routes the nets at the taps first and
  # moves no wire further off to make way. Nets on cells within reach of a changed cell stay free, since their fixed
  # wires left a tap's output without a way in (run 021).
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed [$inst getBBox]
    }
  }
  set reach [dbu 20.0]
  set free [dict create]
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    foreach area $changed {
      if {[$box xMax] > [$area xMin] - $reach && [$box xMin] < [$area xMax] + $reach &&
          [$box yMax] > [$area yMin] - $reach && [$box yMin] < [$area yMax] + $reach} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            dict set free [[$iterm getNet] getName] 1
          }
        }
        break
      }
    }
  }

  # Signal wires that cross a changed cell are freed too: three long Metal2 wires over a new pad buffer left its
  # input no way in (run 026).
  set grow [dbu 0.5]
  set areas [lmap area $changed {list [expr {[$area xMin] - $grow}] [expr {[$area yMin] - $grow}] \
    [expr {[$area xMax] + $grow}] [expr {[$area yMax] + $grow}]}]
  foreach net [signal_nets_crossing $areas] {
    dict set free [$net getName] 1
  }

  # The trunk nets at the changed taps are routed first on the trunk layers alone, as in the trunk pass, with the
  # free signal nets taken up so that their wires leave the taps' pins open. Routed among the signals, the trunk
  # nets at five taps left four pieces off Metal4 and Metal5 (run 023).
  foreach name [dict keys $free] {
    set net [[block] findNet $name]
    if {![$net isSpecial] && [$net getNonDefaultRule] eq "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # A pad buffer that stands among the signals' fixed wires can leave its input no way up to Metal4 (run 026). Its
  # trunk net is then routed with the signal layers, and the trunk check shows what that leaves.
  if {[catch {route_trunks} message]} {
    report_line $report "trunks at the taps: $message"
    route_trunks $bottom_layer
  }
  report_line $report "router violations after the trunks at the taps: [detailed_route_num_drvs]"
  mend_trunks $report "at the taps"
  route_unwired_globally

  # The trunks stay as they are routed now. Left free beside the signals, one of them was routed again down to
  # Metal2 in 17 pieces (run 026). A signal routed here keeps the layer's own spacing from them.
  set set_aside {}
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" &&
        (![dict exists $free [$net getName]] || [$net getNonDefaultRule] ne "NULL")} {
      $net setSpecial
      lappend set_aside $net
    }
  }
  route_signals -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    {*}[trunk_route_options $trunk_names]
  foreach net $set_aside {
    $net clearSpecial
  }
  report_line $report "SRAM clock taps: [llength $resized] sized again, $cleared nets routed again, $held held nets kept"
  report_trunk_pieces $report "after the taps"
  report_line $report "router violations after the taps: [detailed_route_num_drvs]"
  extract_routes $build_dir/6_1_eco.spef
  report_scene_slack $report "taps, "
}
write_stage 6_1_1_taps

# Slew and load repair with the case analysis of the test ports lifted. Each mode holds scan_en and test_mode at a
# constant, so the timer left the scan enable tree out of repair_design, and sign-off read 1.158 ns of slew at slow
# on seven pins of it behind an inverter of one strength that drives 500 um (run 021).
proc repair_limits {slew_margin cap_margin} {
  foreach {mode corner} $::repair_scenes {
    set_mode ${mode}_$corner
    unset_case_analysis [get_ports {test_mode scan_en rst_n cfg_rst_n}]
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  read_scene_constraints $::repair_scenes
}

# PORT BUFFERS
# Every switching input drives a buffer, an inverter or registers next to its pin, as sign-off asks. Setup repair at placement may
# take one away where only set_max_delay times the port: on the 2:1 outline it removed the buffer of cfg_rst_n (run
# 058). Such a port gets a buffer again in the first row inside its pin, held from later repair. Returns the count.
set port_buffer_cell sg13g2_buf_1
proc restore_port_buffers {report} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set restored 0
  foreach port [[block] getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set cell [lindex [get_lib_cells */[$master getName]] 0]
      if {$cell ne "" && ![$master isSequential] && ![get_property $cell is_buffer]
          && ![get_property $cell is_inverter] && [llength [get_lib_pins -of_objects $cell -filter "direction == output"]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[microns [$box yMin]] < $core_y0} {
      set y [expr {$core_y0 + 1.0}]
    } elseif {[microns [$box yMax]] > $core_y1} {
      set y [expr {$core_y1 - 4.0}]
    } elseif {[microns [$box xMin]] < $core_x0} {
      set x [expr {$core_x0 + 1.0}]
    } else {
      set x [expr {$core_x1 - 4.0}]
    }
    set buffer_name [string map {[ _ ] _} $name]_port_buffer
    insert_buffer -net [$net getName] -buffer_cell $::port_buffer_cell -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list $x $y]
    set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    $buffer setDoNotTouch 1
    report_line $report [format "%s: port buffer %s restored at (%.1f, %.1f) before %d pins" $name \
      [$buffer getName] $x $y [expr {[llength [[[$buffer findITerm X] getNet] getITerms]] - 1}]]
    incr restored
  }
  return $restored
}

# REPAIR
# Timing is repaired on the extracted wires, and slew and load before and after it. Nets on cells that changed or
# moved, and nets that gained or lost pins, have their wires taken away, and the router joins them again. A second
# round follows when setup is still short of the flow's margin. Load keeps 15% in hand, since sign-off's wire
# capacitance at slow put eight pins 0.072 ns over the 1.0 ns limit that the flow had met (run 013). Slew keeps 10%:
# with the LEF's via resistance, sign-off's slew on the 3,000 worst data pins of release 1.1 was at most 1.055 times
# the flow's (run 025), which needs 5.2%, and the rest is kept for nets outside that sample.
set eco_slew_margin 10
set eco_limit_margin 15
for {set round 1} {$round <= 2} {incr round} {
  set before [cell_states]
  set pins_before [pin_counts]
  global_route -start_incremental
  if {$round == 1} {
    restore_port_buffers $report
  }
  repair_limits $eco_slew_margin $eco_limit_margin
  repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_limits $eco_slew_margin $eco_limit_margin
  detailed_placement
  lassign [clear_changed_wires $before $pins_before] cleared held
  global_route -end_incremental
  report_line $report "ECO round $round: $cleared nets routed again, $held held nets kept"
  route_signals -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    {*}[trunk_route_options $trunk_names]
  report_line $report "router violations after ECO round $round: [detailed_route_num_drvs]"
  report_trunk_pieces $report "after ECO round $round"

  extract_routes $build_dir/6_1_eco.spef
  report_scene_slack $report "round $round, "
  if {[sta::worst_slack -max -scene func_slow] >= $setup_margin} {
    break
  }
}

write_stage 6_1_2_repair

# ROUTED REPAIR OF THE TOOL
# The routed repair that the build names in a hook extracts the wires itself with the nominal rules. It aims at the
# margin plus the setup that sign-off's capacitance spread takes from the worst path at slow, measured on these wires.
read_spef $build_dir/6_1_eco.spef
set nominal_slack [sta::worst_slack -max -scene func_slow]
extract_routes $build_dir/6_1_eco.spef
set spread_loss [expr {max(0.0, $nominal_slack - [sta::worst_slack -max -scene func_slow])}]
set eco_signoff_margin [expr {$setup_margin + $spread_loss}]
report_line $report [format "func_slow: worst setup slack %.3f ns at the nominal capacitance, the spread takes %.3f ns" \
  $nominal_slack $spread_loss]
if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} {
  set blockages [hold_trunk_clearance]
  source $::env(FLOW_ECO_HOOK)
  release_trunk_clearance $blockages
  report_trunk_pieces $report "after the routed repair"
  extract_routes $build_dir/6_1_eco.spef
  report_scene_slack $report "routed repair, "
}
write_stage 6_1_3_routed

# ANTENNAS ON THE ROUTES
# Antenna repair runs on the global routes (global route stage), and the router's wires can run longer than these:
# in run 034 an address net of bank 4's SRAM gained 155 gate-area ratios of Metal4 in detailed routing and broke
# sign-off's limit of 200. The routed nets are checked here, and a net over the limit is bridged on its routes and
# routed again in the last pass, up to three rounds.
set antennas [check_antennas -report_file $report_dir/antenna_eco.txt]
report_line $report "antenna violations on the routes: $antennas"

# Extraction drops the router's patches, which a last pass puts back. A held clock net takes bridges alone, and these
# cannot cure a trunk on the trunk layers, whose pieces the trunk mend puts back: in run 045 a lane's gated trunk
# kept a ratio of 344 on Metal4 into a leaf buffer through three rounds of bridges. From the second round the nets
# that still break the rule, and their cells, are freed for a diode at the pin, and held again.
for {set round 1} {1} {incr round} {
  if {$antennas && $round == 1} {
    repair_antennas $antenna_diode -jumper_only
  } elseif {$antennas} {
    set freed {}
    set channel [open $report_dir/antenna_eco.txt]
    foreach line [split [read $channel] \n] {
      if {[regexp {^Net: (\S+)} $line -> name] && [set net [[block] findNet $name]] ne "NULL" && [$net isDoNotTouch]} {
        lappend freed $net
      }
    }
    close $channel
    set freed_cells {}
    foreach net $freed {
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} {
          lappend freed_cells [$iterm getInst]
          [$iterm getInst] setDoNotTouch 0
        }
      }
    }
    set before [cell_states]
    set pins_before [pin_counts]
    global_route -start_incremental
    repair_antennas $antenna_diode -diode_only
    detailed_placement
    clear_changed_wires $before $pins_before
    global_route -end_incremental
    foreach net $freed {
      $net setDoNotTouch 1
    }
    foreach cell $freed_cells {
      $cell setDoNotTouch 1
    }
    report_line $report "antenna round $round: diodes on [llength $freed] held nets"
  }
  route_signals -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer {*}[trunk_route_options $trunk_names]
  mend_trunks $report "after the ECO"
  if {!$antennas} {
    break
  }
  set antennas [check_antennas -report_file $report_dir/antenna_eco.txt]
  report_line $report "antenna violations after bridging, round $round: $antennas"
  if {!$antennas || $round == 3} {
    break
  }
}
report_line $report "router violations after the ECO: [detailed_route_num_drvs]"
report_trunk_pieces $report "after the ECO"

# TRUNK SPACING
# The router keeps a trunk's rule spacing along a parallel run, but corner to corner it keeps only the layer's
# own. In run 057 the end of a trunk on Metal5 stood 0.417 um from the corner of a grid via's landing, against the
# rule's 0.42. A trunk net with such a gap is routed again on the trunk layers round a keep-out that grows the other
# shape by the rule's spacing, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set violations [long_life::trunk_spacing $trunks $trunk_layers]
  report_line $report "trunk spacing violations, round $round: [llength $violations]"
  if {![llength $violations]} {
    break
  }
  set keepouts {}
  set nets [dict create]
  foreach violation $violations {
    lassign [dict get $violation other_box] x0 y0 x1 y1
    set grow [dict get $violation need]
    set layer [[[ord::get_db] getTech] findLayer [dict get $violation layer]]
    lappend keepouts [odb::dbObstruction_create [block] $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
      [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    dict set nets [dict get $violation net] 1
  }
  foreach name [dict keys $nets] {
    odb::dbWire_destroy [[[block] findNet $name] getWire]
  }
  set_routing_layers -signal [join [list [lindex $trunk_layers 0] [lindex $trunk_layers end]] -]
  set_nets_to_route [dict keys $nets]
  global_route
  set_routing_layers -signal $signal_layers
  route_trunks
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
}
report_trunk_pieces $report "after the spacing rounds"

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# Written before extraction, which drops the router's patches
write_stage 6_1_eco
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# FIGURES
extract_routes $build_dir/6_1_eco.spef
report_scene_slack $report ""
report_ties $report "final"
set timing_report $report_dir/eco_timing.txt
file delete $timing_report
foreach {mode corner} $repair_scenes {
  report_checks -path_delay max -scenes ${mode}_$corner -group_path_count 3 >> $timing_report
  report_checks -path_delay min -scenes ${mode}_$corner -group_path_count 3 >> $timing_report
}
