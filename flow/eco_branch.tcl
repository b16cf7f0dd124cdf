# METAL-ONLY ECO WITH BRANCHES
# A routed net that gains a pin is routed again whole by the router, so new loads join routed nets by branches of
# their own. Each load pin that joins a net with wire goes on a temporary net whose second pin is a temporary port
# on the nearest Metal2 or Metal3 wire of the real net. Every other net is held as special while the router draws
# the temporary nets, the new nets and the nets whose wire is given up, on the given layers. Each branch is then
# appended to its real net's wire, so that no old shape of any net moves.

proc eco_layer {name} {
  return [[[ord::get_db] getTech] findLayer $name]
}

proc eco_input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A pin of a dont_touch cell moves only with the flag lifted (ODB-0369, ODB-0370)
proc eco_move_iterm {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Nearest point of a net's wire on the layers to (px py): {layer x y width {segment box}}. The point lies on a
# track of the layer in both directions, since a port off the tracks has no access point (DRT-0073).
proc eco_nearest_wire_point {net px py layers {end_margin 0}} {
  set best ""
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set width [expr {min([$shape getDX], [$shape getDY])}]
    set half [expr {$width / 2}]
    set margin [expr {[$shape getDX] > [$shape getDY] ? $end_margin : 0}]
    set x [eco_track_within $layer $px [expr {[$shape xMin] + $half + $margin}] [expr {[$shape xMax] - $half - $margin}] 1]
    set margin [expr {[$shape getDX] > [$shape getDY] ? 0 : $end_margin}]
    set y [eco_track_within $layer $py [expr {[$shape yMin] + $half + $margin}] [expr {[$shape yMax] - $half - $margin}] 0]
    if {$x eq "" || $y eq ""} {
      continue
    }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $layer $x $y $width [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return [lrange $best 1 end]
}

# The track of a layer nearest to value within low to high, or none
proc eco_track_within {layer value low high vertical} {
  set track [eco_nearest_track $layer [expr {max($low, min($value, $high))}] $vertical]
  set tracks $::eco_tracks($layer,$vertical)
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  if {$track < $low} {
    incr track $pitch
  } elseif {$track > $high} {
    incr track -$pitch
  }
  if {$track >= $low && $track <= $high} {
    return $track
  }
  return ""
}

proc eco_nearest_track {layer value vertical} {
  if {![info exists ::eco_tracks($layer,$vertical)]} {
    set grid [[block] findTrackGrid [eco_layer $layer]]
    set ::eco_tracks($layer,$vertical) [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  }
  set tracks $::eco_tracks($layer,$vertical)
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}

# Temporary port: a square of wire width on the real net's wire, nearest the load and on a crossing track
proc eco_temp_port {temp real iterm layers} {
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  # A port within a micron of a wire's end or turn left a Metal2 notch of 0.2 um beside a pin's vias (run 040), so
  # the port keeps that far from them where the net's wire allows.
  set found [eco_nearest_wire_point $real $px $py $layers [dbu 1.0]]
  if {$found eq ""} {
    set found [eco_nearest_wire_point $real $px $py $layers]
  }
  if {$found eq ""} {
    error "[$real getName] has no wire on $layers"
  }
  lassign $found layer x y width
  set half [expr {$width / 2}]
  set port [odb::dbBTerm_create $temp [$temp getName]]
  $port setIoType INPUT
  $port setSigType SIGNAL
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [eco_layer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] \
    [expr {$y + $half}]
  $pin setPlacementStatus FIRM
  return $port
}

# Edits are {instance pin net} triples; a net that does not exist is created. Returns the count of the router's
# violations in drc_report, less those that each temporary port makes with its real net's wire while they are
# apart. Each net named in spaced_nets is routed under the non-default rule spaced_rule (its branch, where it keeps
# its wire), and the rule is taken off again once the branch is drawn.
proc eco_connect_loads {edits bottom_layer top_layer drc_report {port_layers {Metal2 Metal3}} {spaced_nets {}}
                        {spaced_rule ""}} {
  set block [block]
  set min_layer [$block getMinRoutingLayer]
  set max_layer [$block getMaxRoutingLayer]

  # Pins to their nets
  set moved {}
  set old_nets [dict create]
  foreach edit $edits {
    lassign $edit inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    if {[$iterm getNet] ne "NULL"} {
      dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
    }
    eco_move_iterm $iterm $net
    lappend moved $iterm
  }

  # Old nets, tie nets among them, lose the wire that reached the moved pins: without loads they keep none, and
  # with loads left they are routed again.
  set routed [dict create]
  foreach {name net} $old_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[eco_input_count $net]} {
      dict set routed $name 1
    }
  }

  # The new loads of a net with wire share a temporary net and port, and nets without wire are routed whole
  set branches [dict create]
  foreach iterm $moved {
    set real [$iterm getNet]
    set name [$real getName]
    if {[$real getWire] eq "NULL" || [dict exists $routed $name]} {
      dict set routed $name 1
      continue
    }
    if {![dict exists $branches $name]} {
      set temp [odb::dbNet_create $block eco_branch_[dict size $branches]]
      dict set branches $name [list $real $temp "" {}]
      dict set routed [$temp getName] 1
    }
    lassign [dict get $branches $name] real temp port loads
    eco_move_iterm $iterm $temp
    if {$port eq ""} {
      set port [eco_temp_port $temp $real $iterm $port_layers]
    }
    dict set branches $name [list $real $temp $port [linsert $loads end $iterm]]
  }

  # Nets under the spaced rule
  set ruled {}
  foreach name $spaced_nets {
    if {[dict exists $branches $name]} {
      set net [lindex [dict get $branches $name] 1]
    } elseif {[dict exists $routed $name]} {
      set net [$block findNet $name]
    } else {
      error "eco_connect_loads: $name is not routed here"
    }
    $net setNonDefaultRule [$block findNonDefaultRule $spaced_rule]
    lappend ruled $net
  }

  # Route with every other net held
  set set_aside {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
      $net setSpecial
      lappend set_aside $net
    }
  }
  # Global routes first, on the branch layers: without guides the router crowded two dozen long nets into one
  # channel.
  set_routing_layers -signal $bottom_layer-$top_layer
  set_nets_to_route [dict keys $routed]
  set failed [catch {
    global_route -allow_congestion
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
  } message]
  foreach net $set_aside {
    $net clearSpecial
  }
  foreach net $ruled {
    $net setNonDefaultRule "NULL"
  }
  $block setMinRoutingLayer $min_layer
  $block setMaxRoutingLayer $max_layer
  if {$failed} {
    error $message
  }

  # Violations in the router's report, less those between a temporary net and its real net, which the merge ends
  set pairs [dict create]
  foreach {name branch} $branches {
    dict set pairs [lsort [list net:[[lindex $branch 1] getName] net:[string map {\\ {}} $name]]] 1
  }
  set violations 0
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set sources [lsort [string map {\\ {}} $sources]]
      if {![dict exists $pairs $sources]} {
        incr violations
        puts "eco_connect_loads: violation between $sources"
      }
    }
  }
  close $channel

  # Branches join their nets
  foreach {name branch} $branches {
    lassign $branch real temp port loads
    set wire [$temp getWire]
    if {$wire eq "NULL"} {
      error "no branch routed for $name"
    }
    [$real getWire] append $wire
    odb::dbWire_destroy $wire
    odb::dbBTerm_destroy $port
    foreach iterm $loads {
      eco_move_iterm $iterm $real
    }
    odb::dbNet_destroy $temp
  }
  return $violations
}
