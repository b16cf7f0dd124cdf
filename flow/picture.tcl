source [file join [file dirname [info script]] settings.tcl]

set def_file [setting_from_env PICTURE_DEF $build_dir/4_place.def]
set image_file [setting_from_env PICTURE_FILE $build_dir/layout.png]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $def_file

# About 1,600 pixels across the outline
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / [[ord::get_db_block] getDbUnitsPerMicron] / 1600.0}]
save_image -resolution $resolution $image_file
