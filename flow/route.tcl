source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
set report $report_dir/route.txt
file delete $report
read_scenes $build_dir/5_1_grt.odb $repair_scenes
set_routing_layers -signal $signal_layers

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
report_line $report "router violations after detailed routing: [detailed_route_num_drvs]"
write_stage 6_route

