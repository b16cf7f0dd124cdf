source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set database [setting_from_env VIEWS_DB $build_dir/6_1_eco.odb]
set views_dir [setting_from_env VIEWS_DIR $build_dir/views]
set work_dir [setting_from_env VIEWS_WORK $build_dir/views_work]
set corner [setting_from_env VIEWS_CORNER slow]

# One corner only: with a second one loaded the model can take its delays from the wrong library.
foreach liberty [corner_liberty $corner] {
  read_liberty $liberty
}
read_db $database
read_spef $views_dir/${design_name}_$corner.spef

# MODEL CONSTRAINTS
# The functional constraints of the corner as written for the chip, less the driving cell of each clock port,
# which would otherwise be counted into every arc of the model.
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set chip_sdc $views_dir/${design_name}_func_$corner.sdc
set lines [split [read_text $chip_sdc] \n]
set clock_ports {}
foreach line $lines {
  if {[regexp {^create_clock .*\[get_ports \{([^\}]*)\}\]} $line -> ports]} {
    lappend clock_ports {*}$ports
  }
}
if {![llength $clock_ports]} {
  error "$chip_sdc creates no clock on a port"
}
set model_lines {}
foreach line $lines {
  if {[regexp {^(set_driving_cell .*)\[get_ports \{([^\}]*)\}\]$} $line -> command ports]} {
    set kept {}
    foreach port $ports {
      if {$port ni $clock_ports} {
        lappend kept $port
      }
    }
    if {[llength $kept]} {
      lappend model_lines "$command\[get_ports {$kept}\]"
    }
    continue
  }
  lappend model_lines $line
}
set model_sdc $work_dir/${design_name}_func_${corner}_model.sdc
set channel [open $model_sdc w]
puts $channel [join $model_lines \n]
close $channel
read_sdc $model_sdc

set raw_liberty $work_dir/${design_name}_$corner.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $raw_liberty

# DERATES ON DELAY ARCS
# The model carries the derates of the constraints in its setup, hold and pulse width checks, but writes clock to
# output, feedthrough and clock tree delays without them. Those tables are scaled here: early groups (the ones with
# an sdf_cond, and the minimum clock tree path) by the early cell derate, the others by the late cell derate. Where
# the late net derate is smaller, the wire part of an arc is scaled a little too far, which only adds pessimism.
set derate [dict create early 1.0 late 1.0]
foreach line $model_lines {
  if {![string match set_timing_derate* $line]} {
    continue
  }
  if {![regexp {^set_timing_derate( -cell_delay| -net_delay)? -(early|late) ([0-9.eE+-]+)$} $line -> kind side value]} {
    error "cannot apply '$line' to the model's delay arcs"
  }
  if {$kind ne " -net_delay"} {
    dict set derate $side $value
  }
}

# Numbers of a line of a table, after its values( where the line has one
proc scale_numbers {line factor} {
  set start [string first "values(" $line]
  if {$start >= 0} {
    incr start 7
  } elseif {[regexp {^\s*"} $line]} {
    set start 0
  } else {
    return $line
  }
  set result [string range $line 0 $start-1]
  foreach span [regexp -all -inline -indices -start $start -- {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} $line] {
    lassign $span first last
    set value [expr {[string range $line $first $last] * $factor}]
    append result [string range $line $start $first-1] [format %.5f $value]
    set start [expr {$last + 1}]
  }
  return "$result[string range $line $start end]"
}

set delay_types {rising_edge falling_edge combinational combinational_rise combinational_fall min_clock_tree_path
  max_clock_tree_path}
set lines [split [read_text $raw_liberty] \n]
set edited {}
set scaled 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {![regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
    lappend edited $line
    continue
  }
  set group [list $line]
  set depth 1
  while {$depth > 0} {
    incr index
    if {$index >= [llength $lines]} {
      error "$raw_liberty ends inside a timing group"
    }
    set line [lindex $lines $index]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    lappend group $line
  }
  if {![regexp {timing_type\s*:\s*(\w+)\s*;} [join $group \n] -> type]} {
    error "$raw_liberty has a timing group without a type"
  }
  if {$type ni $delay_types} {
    lappend edited {*}$group
    continue
  }
  set early [expr {$type eq "min_clock_tree_path" || [regexp {sdf_cond} [join $group \n]]}]
  set factor [dict get $derate [expr {$early ? "early" : "late"}]]
  set table ""
  foreach line $group {
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> name]} {
      set table $name
    } elseif {[regexp {^\s*\}} $line]} {
      set table ""
    }
    if {$table in {cell_rise cell_fall}} {
      set line [scale_numbers $line $factor]
    }
    lappend edited $line
  }
  incr scaled
}
if {!$scaled} {
  error "$raw_liberty has no delay arc to derate"
}

# HEADER
set description [format "%s at the %s corner, from the routed layout, timed with the constraints of %s" \
  $design_name $corner [file tail $chip_sdc]]
append description [format " (cell derates late %s, early %s)" [dict get $derate late] [dict get $derate early]]
if {$corner eq "typical"} {
  append description ". Not signed off: sign-off times the slow and fast corners only."
}
set text [join $edited \n]
if {![regsub {comment\s*:\s*"[^"]*"\s*;} $text "comment : \"$description\";" text]} {
  error "$raw_liberty has no comment attribute"
}
set channel [open $views_dir/${design_name}_$corner.lib w]
puts -nonewline $channel $text
close $channel
puts "$corner model: $scaled delay groups scaled by the derates [dict get $derate early] and [dict get $derate late]"
