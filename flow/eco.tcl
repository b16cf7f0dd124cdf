source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]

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
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer

# ROUTED TIMING
# The routes move the SRAM clock leads by up to a tenth of a nanosecond against the estimates, and setup and hold by
# some tens of picoseconds.
extract_routes $build_dir/6_route.spef
report_scene_slack $report "routed, "

# REPAIR
# Taps out of the tolerance are sized again and timing is repaired on the extracted wires. Nets on cells that
# changed or moved, and nets that gained or lost pins, have their wires taken away, and the router joins them again.
# A second round follows when setup is still short of the flow's margin. Slew and load keep 15% in hand, since
# sign-off's wire capacitance at slow put eight pins 0.072 ns over the 1.0 ns limit that the flow had met (run 013).
set eco_limit_margin 15
for {set round 1} {$round <= 2} {incr round} {
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set pins_before [dict create]
  foreach net [[block] getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }
  global_route -start_incremental
  set resized [retune_sram_taps [lindex $scan_domains 0] "" $report]
  repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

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
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  report_line $report "ECO round $round: [llength $resized] SRAM clock taps sized again, [dict size $touched] nets routed again"
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  report_line $report "router violations after ECO round $round: [detailed_route_num_drvs]"

  extract_routes $build_dir/6_1_eco.spef
  report_scene_slack $report "round $round, "
  if {[sta::worst_slack -max -scene func_slow] >= $setup_margin} {
    break
  }
}

# ROUTED REPAIR OF THE TOOL
# Sign-off's slow corner takes the maximum wire capacitance, which put the lane paths 0.085 ns behind the flow's
# nominal extraction (run 012) and a long path from the extractor into lane 1 0.156 ns (run 015). A routed repair
# that the build names in a hook aims 0.2 ns beyond the margin.
set eco_signoff_margin [expr {$setup_margin + 0.2}]
if {[info exists ::env(FLOW_ECO_HOOK)] && $::env(FLOW_ECO_HOOK) ne ""} {
  source $::env(FLOW_ECO_HOOK)
  extract_routes $build_dir/6_1_eco.spef
  report_scene_slack $report "routed repair, "
}

# Extraction drops the router's patches, which a last pass puts back.
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
report_line $report "router violations after the ECO: [detailed_route_num_drvs]"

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
