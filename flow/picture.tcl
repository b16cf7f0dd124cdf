source [file join [file dirname [info script]] read_layout.tcl]

set def_file [setting_from_env PICTURE_DEF $build_dir/final.def]
set image_file [setting_from_env PICTURE_FILE $build_dir/layout.png]

read_layout $def_file

# About 1,600 pixels across the outline. The power stripes on TopMetal1 would cover the whole core, and fill cells
# and instance names add only noise at this size.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / [[ord::get_db_block] getDbUnitsPerMicron] / 1600.0}]
save_image -resolution $resolution -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
  -display_option {Misc/Instances/Names false} -display_option {Instances/Physical/* false} $image_file
