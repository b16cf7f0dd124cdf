# Trunk spacing violations of one stage's database, one row each, for the survey by stage. Reads CHECK_DB and writes
# TRUNK_SPACING (tab-separated).
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. constraints long_life_layout.tcl]

set database [setting_from_env CHECK_DB $build_dir/6_1_eco.odb]
set output [setting_from_env TRUNK_SPACING $report_dir/trunk_spacing.tsv]
if {![file exists $database]} {
  puts "trunk spacing: no database at $database"
  exit 1
}
set ::clock_tree_built 1
read_scenes $database {func slow}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trunks [long_life::trunk_nets]
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}

# OWNER OF THE OTHER SHAPE
proc owner_kind {owner} {
  set net [$::block findNet $owner]
  if {$net eq "NULL"} {
    return [lindex $owner 0]
  }
  if {[$net isSpecial]} {
    return grid
  }
  if {[dict exists $::trunk_names $owner]} {
    return trunk
  }
  if {[llength [$net getBTerms]] && ![llength [$net getITerms]]} {
    return port
  }
  return signal
}

# Distance from a trunk shape to the nearest pin of its net, in microns
proc pin_distance {net box} {
  lassign $box x0 y0 x1 y1
  set best ""
  foreach pin [long_life::pin_boxes $net] {
    set dx [expr {max(0, [$pin xMin] - $x1, $x0 - [$pin xMax])}]
    set dy [expr {max(0, [$pin yMin] - $y1, $y0 - [$pin yMax])}]
    set distance [expr {max($dx, $dy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return [microns $best]
}

set file [open $output w]
puts $file [join {net other kind layer x y gap rule width pin_distance} "\t"]
set rule_width [dict create]
foreach layer $trunk_layers {
  dict set rule_width $layer [expr {2 * [[$tech findLayer $layer] getWidth]}]
}
set violations [long_life::trunk_spacing $trunks $trunk_layers]
foreach violation $violations {
  dict with violation {
    lassign $box a0 b0 a1 b1
    set width [expr {min($a1 - $a0, $b1 - $b0)}]
    puts $file [join [list $net $other [owner_kind $other] $layer [microns $x] [microns $y] [microns $gap] \
      [microns $need] [microns $width] [pin_distance [$block findNet $net] $box]] "\t"]
  }
}
close $file
puts "trunk spacing: [llength $violations] violations written to $output"
