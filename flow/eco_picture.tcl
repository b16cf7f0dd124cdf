source [file join [file dirname [info script]] read_layout.tcl]

set def_file [setting_from_env PICTURE_DEF $build_dir/final.def]
set image_file [setting_from_env PICTURE_FILE $build_dir/eco_place.png]
set area [setting_from_env PICTURE_AREA ""]
set nets [setting_from_env PICTURE_NETS ""]

read_layout $def_file

# The metal-only change round the register port and spare clusters 1 and 3: the change's nets highlighted over
# the placed cells, without the other nets, Metal1 and the top metals. Selection needs the GUI, so the script ends
# with exit.
foreach pattern $nets {
  if {![llength [get_nets $pattern]]} {
    error "eco_picture: no net $pattern in $def_file"
  }
  select -type Net -name $pattern -highlight 0
}
set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / 1200.0}] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Misc/Instances/Names false} -display_option {Instances/Physical/* false} $image_file
exit
