source [file join [file dirname [info script]] common.tcl]

set database [setting_from_env VIEWS_DB $build_dir/6_1_eco.odb]
set views_dir [setting_from_env VIEWS_DIR $build_dir/views]
set work_dir [setting_from_env VIEWS_WORK $build_dir/views_work]
file mkdir $views_dir $work_dir
read_db $database
set tech [[ord::get_db] getTech]

# NETLISTS
# The netlist without supply pins leaves out fill and every other cell that has supply pins alone. The one with
# supply pins keeps them, for a layout-versus-schematic run at the chip.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/$design_name.v
write_verilog -include_pwr_gnd $views_dir/${design_name}_pg.v

# ABSTRACT
# Signal pins and the TopMetal1 supply pins are kept as written. The obstructions are replaced: Metal1 to Metal5
# and TopMetal1 are closed over the whole outline except a spacing around each pin of the layer, so that the chip
# reaches the pins only from outside the block and its supply only from TopMetal2, which stays free.
set raw_lef $work_dir/${design_name}_abstract.lef
write_abstract_lef $raw_lef

proc layer_spacing {layer} {
  set spacing [$layer getSpacing]
  if {$spacing <= 0} {
    error "no spacing rule for [$layer getName] in the technology"
  }
  return $spacing
}

# Rectangles that cover the box less the holes, in database units, as columns between the holes' edges. Columns
# with the same free spans are joined.
proc free_rectangles {box holes} {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $x0 && $x < $x1} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set open [dict create]
  set rectangles {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set left [lindex $edges $index]
    set right [lindex $edges $index+1]
    set taken {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 < $right && $hx1 > $left && $hy1 > $y0 && $hy0 < $y1} {
        lappend taken [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
      }
    }
    set spans {}
    set bottom $y0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span low high
      if {$low > $bottom} {
        lappend spans [list $bottom $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend spans [list $bottom $y1]
    }
    set next [dict create]
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
        dict unset open $span
      } else {
        dict set next $span $left
      }
    }
    dict for {span start} $open {
      lappend rectangles [list $start [lindex $span 0] $left [lindex $span 1]]
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rectangles [list $start [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $rectangles
}

set die [[block] getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstruction_layers [list {*}$track_layers $stripe_layer]
set holes [dict create]
set supply_layers {}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      if {$name ni $obstruction_layers} {
        error "pin [$bterm getName] has a shape on $name, which the abstract does not expect"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $name
      }
      set grow [layer_spacing $layer]
      dict lappend holes $name [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
}
if {[lsort -unique $supply_layers] ne [list $stripe_layer]} {
  error "supply pins lie on '[lsort -unique $supply_layers]', not on $stripe_layer alone"
}

set obstruction "  OBS\n"
foreach name $obstruction_layers {
  set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
  append obstruction "    LAYER $name ;\n"
  foreach rectangle [free_rectangles $outline $layer_holes] {
    append obstruction "      RECT [join [lmap value $rectangle {format %.3f [microns $value]}] { }] ;\n"
  }
}
append obstruction "  END\n"

set channel [open $raw_lef]
set text [read $channel]
close $channel
if {![regexp -indices -lineanchor "^END $design_name\$" $text macro_end]} {
  error "$raw_lef has no end of the macro $design_name"
}
set body [string range $text 0 [lindex $macro_end 0]-1]
if {[regexp -indices -lineanchor {^  OBS$.*?^  END$\n} $body old]} {
  set body [string replace $body {*}$old]
}
if {[regexp {LAYER TopMetal2} $body]} {
  error "$raw_lef has shapes on TopMetal2, which belongs to the chip"
}
set channel [open $views_dir/$design_name.lef w]
puts -nonewline $channel "$body$obstruction[string range $text [lindex $macro_end 0] end]"
close $channel

# PARASITICS
# Each via takes the resistance a cut that the technology LEF gives, as at sign-off, in place of the value that
# the layout stages set for their estimates.
set channel [open $tech_lef]
set layer ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer eq ""} {
    continue
  } elseif {[regexp {^\s*TYPE\s+CUT\M} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    set layer ""
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $channel
extract_parasitics -ext_model_file $extraction_rules
set raw_spef $work_dir/$design_name.spef
write_spef $raw_spef

# The extraction rules are nominal. Sign-off times the slow corner with 12% more wire capacitance and the fast
# corner with 12% less, so each corner's file scales the capacitance unit by as much.
set capacitance_scale {slow 1.12 typical 1 fast 0.88}
dict for {corner scale} $capacitance_scale {
  set source [open $raw_spef]
  set target [open $views_dir/${design_name}_$corner.spef w]
  set unit_found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $target "*C_UNIT $scale PF"
      set unit_found 1
      break
    }
    puts $target $line
  }
  if {!$unit_found} {
    error "$raw_spef has no *C_UNIT 1 PF line"
  }
  fcopy $source $target
  close $source
  close $target
}
puts "views written to $views_dir"
