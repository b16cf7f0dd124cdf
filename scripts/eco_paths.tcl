# Slack of the metal-only change's new paths in both modes at the slow, typical and fast corners, on extracted
# routes: setup and hold through each new net. Reads CHECK_DB and writes ECO_PATHS.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set database [setting_from_env CHECK_DB $build_dir/6_1_eco.odb]
set output [setting_from_env ECO_PATHS $report_dir/metal_eco_paths.txt]
set ::clock_tree_built 1
set eco_scenes {func slow func typical func fast shift slow shift typical shift fast}
read_scenes $database $eco_scenes
extract_routes [file rootname $output].spef
set channel [open $output w]
set nets [lsort [lmap net [[block] getNets] {expr {[string match eco_* [$net getName]] ? [$net getName] : [continue]}}]]
if {![llength $nets]} {
  puts "eco paths: no new net in $database"
  exit 1
}
foreach net $nets {
  foreach {mode corner} $eco_scenes {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -through [get_nets $net] -scenes ${mode}_$corner]
      if {![llength $paths]} {
        puts $channel [format "%-22s %-12s %s no path" $net ${mode}_$corner $delay]
        continue
      }
      set path [lindex $paths 0]
      puts $channel [format "%-22s %-12s %s %.3f ns to %s" $net ${mode}_$corner $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Slew, capacitance and fanout limits of the whole design in each scene, since the new branches load old drivers
foreach {mode corner} $eco_scenes {
  sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes ${mode}_$corner
  }
  puts $channel "limits, ${mode}_$corner:"
  puts $channel [string trim $text]
}
close $channel
puts "eco paths: [llength $nets] new nets written to $output"
