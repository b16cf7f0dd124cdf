source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_taps.tcl]
source [file join $project_dir constraints long_life_layout.tcl]

set ::clock_tree_built 1
set report $report_dir/route.txt
file delete $report
read_scenes $build_dir/5_1_grt.odb $repair_scenes
set_routing_layers -signal $signal_layers

# DETAILED ROUTE
# The trunks of the global route stage keep their wires where the router's options allow: routed with the signals
# as equals, three of their steps on Metal5 were drawn again at single width (run 023).
lassign [split $signal_layers -] bottom_layer top_layer
set trunk_names [lmap net [long_life::ruled_trunk_nets] {$net getName}]
route_signals -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  {*}[trunk_route_options $trunk_names]
report_line $report "router violations after detailed routing: [detailed_route_num_drvs]"
write_stage 6_0_detail
mend_trunks $report "after detailed routing"
report_line $report "router violations after mending the trunks: [detailed_route_num_drvs]"
report_trunk_pieces $report "after detailed routing"
write_stage 6_route

