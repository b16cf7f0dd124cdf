source [file join [file dirname [info script]] read_layout.tcl]

set def_file [setting_from_env PICTURE_DEF $build_dir/final.def]
set image_file [setting_from_env PICTURE_FILE $build_dir/trunk_place.png]
set net_name [setting_from_env PICTURE_NET ""]
set area [setting_from_env PICTURE_AREA ""]

read_layout $def_file

# One place where a trunk net leaves Metal4 and Metal5: clock nets alone, without Metal1, fill and the supply
# stripes, so that the trunk wires and their steps onto the lower layers show.
if {[[ord::get_db_block] findNet $net_name] eq "NULL"} {
  error "trunk_picture: no net $net_name in $def_file"
}
set width [expr {[lindex $area 2] - [lindex $area 0]}]
save_image -area $area -resolution [expr {$width / 1200.0}] \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Misc/Instances/Names false} -display_option {Instances/Physical/* false} $image_file
