source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set views_dir [setting_from_env VIEWS_DIR $build_dir/views]
set work_dir [setting_from_env VIEWS_WORK $build_dir/views_work]
set figures_dir [setting_from_env CHECK_FIGURES $work_dir/check]
set step [setting_from_env CHECK_STEP database]
file mkdir $figures_dir

proc write_figures {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts "[llength $lines] lines written to $file"
}

# DATABASE
# Outline and every pin shape of the routed database, with the edge that each shape lies nearest to.
if {$step eq "database"} {
  set database [setting_from_env CHECK_DB $build_dir/6_1_eco.odb]
  read_db $database
  lassign [die_box] x0 y0 x1 y1
  set lines [list "outline $x0 $y0 $x1 $y1"]
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set left [microns [$box xMin]]
        set bottom [microns [$box yMin]]
        set right [microns [$box xMax]]
        set top [microns [$box yMax]]
        set distance [dict create W [expr {$left - $x0}] E [expr {$x1 - $right}] S [expr {$bottom - $y0}] \
          N [expr {$y1 - $top}]]
        set side W
        dict for {name value} $distance {
          if {$value < [dict get $distance $side]} {
            set side $name
          }
        }
        lappend lines [format "pin %s %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] \
          [$bterm getSigType] [[$box getTechLayer] getName] $side $left $bottom $right $top]
      }
    }
  }
  write_figures $figures_dir/database.txt $lines
  exit 0
}

# PORT SLACK
# Worst setup and hold slack of each port's paths on the routed database, under the mode's constraints or under
# the view's resolved copy of them.
if {$step eq "sdc"} {
  set corner [setting_from_env CHECK_CORNER slow]
  set mode [setting_from_env CHECK_MODE func]
  set source [setting_from_env CHECK_SOURCE constraints]
  foreach liberty [corner_liberty $corner] {
    read_liberty $liberty
  }
  read_db [setting_from_env CHECK_DB $build_dir/6_1_eco.odb]
  read_spef $views_dir/${design_name}_$corner.spef
  set ::clock_tree_built 1
  set ::env(FBE_CORNER) $corner
  if {$source eq "constraints"} {
    read_sdc [dict get $mode_sdc $mode]
  } else {
    read_sdc $views_dir/${design_name}_${mode}_$corner.sdc
  }
  set lines {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach check {max min} {
      sta::with_output_to_variable text {report_checks $side $port -path_delay $check -format end -digits 6}
      if {[regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        lappend lines "slack $name $check $slack"
      }
    }
  }
  write_figures $figures_dir/slack_${mode}_${corner}_$source.txt $lines
  exit 0
}

# FLAT TIMING
# The routed netlist with its parasitics at one corner, under the constraints that its model was written from.
# Flat timing puts the delay of an input's driving cell in front of the port, which the model leaves to the chip,
# so a first reading takes each input's slew under its driving cell, and the second one gives the port that slew
# in place of the cell. Clock uncertainty is taken out, since the model leaves it to the chip too. An input's setup
# is then the capture period less its late required time, its hold the early required time, and an output's
# clock-to-output its arrival.
set corner [setting_from_env CHECK_CORNER slow]
set model_sdc [setting_from_env CHECK_SDC $work_dir/${design_name}_func_${corner}_model.sdc]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach liberty [corner_liberty $corner] {
  read_liberty $liberty
}
read_verilog $views_dir/$design_name.v
link_design $design_name
read_spef $views_dir/${design_name}_$corner.spef
read_sdc $model_sdc
set slews [dict create]
foreach port [all_inputs] {
  dict set slews [get_name $port] [lmap property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
    get_property $port $property
  }]
}

set channel [open $model_sdc]
set text [read $channel]
close $channel
set undriven_sdc $figures_dir/${design_name}_func_${corner}_undriven.sdc
set channel [open $undriven_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp [split $text \n] {^set_driving_cell }] \n]
close $channel
link_design $design_name
read_spef $views_dir/${design_name}_$corner.spef
read_sdc $undriven_sdc

# Drivers without parasitics: those whose net has loads count, outputs that drive nothing (spare cells, unused SRAM
# outputs) have no wire and do not.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || \
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "cannot read the parasitic annotation report"
}
set listed 0
set loaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [regexp {^\[(WARNING|INFO) } $name]} {
    continue
  }
  incr listed
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || \
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    incr loaded
  }
}
if {$listed != $unannotated + $partial} {
  error "the parasitic annotation report lists $listed drivers, not [expr {$unannotated + $partial}]"
}
dict for {name values} $slews {
  lassign $values min_rise max_rise min_fall max_fall
  set port [get_ports $name]
  set_input_transition -min -rise $min_rise $port
  set_input_transition -max -rise $max_rise $port
  set_input_transition -min -fall $min_fall $port
  set_input_transition -max -fall $max_fall $port
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc edge_times {text} {
  set found {}
  foreach line [split $text \n] {
    set number {[-0-9.eE+]+|---}
    set pattern "^(?:\\((\\S+) \\^\\) )?r ($number):($number) f ($number):($number)\$"
    if {[regexp $pattern [string trim $line] -> clock rise_early rise_late fall_early fall_late]} {
      lappend found [list [expr {$clock eq "" ? "-" : $clock}] $rise_early $rise_late $fall_early $fall_late]
    } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
      puts $line
    } elseif {[string trim $line] ne ""} {
      error "cannot read '$line'"
    }
  }
  return $found
}

set lines [list "annotation $loaded [expr {$unannotated + $partial - $loaded}]"]
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  foreach port $sources {
    lappend clock_ports [get_name $port]
    lappend lines "clock $name [get_name $port] [get_property $clock period]"
  }
}
foreach port [all_inputs] {
  set name [get_name $port]
  if {[get_property $port direction] ne "input"} {
    continue
  }
  lappend lines "slew $name [join [dict get $slews $name] { }]"
  if {$name in $clock_ports} {
    continue
  }
  sta::with_output_to_variable text {report_required -digits 6 $port}
  foreach times [edge_times $text] {
    lappend lines "required $name [join $times { }]"
  }
}
foreach port [all_outputs] {
  set name [get_name $port]
  sta::with_output_to_variable text {report_arrival -digits 6 $port}
  foreach times [edge_times $text] {
    lappend lines "arrival $name [join $times { }]"
  }
}

# Clock latency: the earliest and the latest arrival of each edge at the clock's sinks
sta::with_output_to_variable text {report_clock_latency -digits 6}
set clock ""
set edge ""
foreach line [split $text \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set edge ""
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
    set edge [expr {$from eq $to ? $from : ""}]
  } elseif {$edge ne "" && [regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+latency$} $line -> early late]} {
    lappend lines "latency $clock $edge $early $late"
  }
}
write_figures $figures_dir/flat_$corner.txt $lines
