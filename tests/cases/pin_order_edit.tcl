source [file join [file dirname [info script]] .. .. flow common.tcl]

set source_db [setting_from_env EDIT_FROM $build_dir/4_place.odb]
set target_def [setting_from_env EDIT_TO $build_dir/cases/pin_order.def]
file mkdir [file dirname $target_def]
read_db $source_db

proc pin_location {name} {
  set box [[[block] findBTerm $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The first pin waits halfway between the two while the second takes its place.
proc swap_pins {first second} {
  set first_location [pin_location $first]
  set second_location [pin_location $second]
  set halfway [lmap a $first_location b $second_location {expr {($a + $b) / 2.0}}]
  foreach {name location} [list $first $halfway $second $first_location $first $second_location] {
    place_pin -pin_name $name -layer $::pin_layer_horizontal -location $location -force_to_die_boundary
  }
  puts "swapped $first and $second"
}

# Two neighbouring mask bits, and the ends of the readout word
swap_pins {fail_mask[5]} {fail_mask[6]}
swap_pins {rd_data[0]} {rd_data[63]}

write_def $target_def
