source [file join [file dirname [info script]] .. .. flow common.tcl]

set source_db [setting_from_env EDIT_FROM $build_dir/6_1_eco.odb]
set target_def [setting_from_env EDIT_TO $build_dir/cases/trunks_edited.def]
file mkdir [file dirname $target_def]
read_db $source_db
set tech [[ord::get_db] getTech]

# Four routed trunk nets, by name
set trunks {}
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" && [string match clknet_* [$net getName]]} {
    lappend trunks [list [$net getName] $net]
  }
}
lassign [lmap entry [lrange [lsort -index 0 $trunks] 0 4] {lindex $entry 1}] unrouted unruled low narrow crowded

# A trunk net that lost its wire
odb::dbWire_destroy [$unrouted getWire]
puts "removed the wire of [$unrouted getName]"

# A trunk net without the trunk rule
$unruled setNonDefaultRule NULL
puts "removed the trunk rule of [$unruled getName]"

# Trunk nets rerouted as one straight wire 20 um beside the driver's row, out of reach of their pins, on Metal3
# and at single width on Metal5
proc reroute {net layer} {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set from [list $x $y]
    } else {
      set to [list $x $y]
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setNonDefaultRule NULL
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[[ord::get_db] getTech] findLayer $layer] ROUTED
  set offset [expr {20 * [[block] getDbUnitsPerMicron]}]
  $encoder addPoint [lindex $from 0] [expr {[lindex $from 1] + $offset}]
  $encoder addPoint [lindex $to 0] [expr {[lindex $from 1] + $offset}]
  $encoder end
  puts "rerouted [$net getName] on $layer"
}
reroute $low Metal3
reroute $narrow Metal5

# A signal wire 0.3 um beside a double-width Metal4 piece of a trunk net, over the layer's spacing and under the
# trunk rule's
set metal4 [$tech findLayer Metal4]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
$shapes begin [$crowded getWire]
set piece ""
while {[$shapes next $shape]} {
  if {![$shape isVia] && [$shape getTechLayer] eq $metal4 && [$shape getDX] >= 400 && [$shape getDY] >= 4000} {
    set piece [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    break
  }
}
if {$piece eq ""} {
  error "no double-width Metal4 piece of 4 um on [$crowded getName]"
}
lassign $piece x0 y0 x1 y1
set probe [odb::dbNet_create [block] trunk_spacing_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $probe]
$encoder newPath $metal4 ROUTED
set x [expr {$x1 + 300 + 100}]
$encoder addPoint $x [expr {$y0 + 500}]
$encoder addPoint $x [expr {$y0 + 3500}]
$encoder end
puts "added trunk_spacing_probe 0.3 um east of [$crowded getName] at ([expr {$x1 / 1000.0}], [expr {$y0 / 1000.0}])"

write_def $target_def
