source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set database [setting_from_env VIEWS_DB $build_dir/6_1_eco.odb]
set views_dir [setting_from_env VIEWS_DIR $build_dir/views]
set work_dir [setting_from_env VIEWS_WORK $build_dir/views_work]
set corner [setting_from_env VIEWS_CORNER slow]
set mode [setting_from_env VIEWS_MODE func]

# One mode at one corner, with the routed wires read before the constraints, so that the port references are
# chosen on the same arrivals as at sign-off.
foreach liberty [corner_liberty $corner] {
  read_liberty $liberty
}
read_db $database
read_spef $views_dir/${design_name}_$corner.spef
set ::clock_tree_built 1
set ::env(FBE_CORNER) $corner
read_sdc [dict get $mode_sdc $mode]
set raw_sdc $work_dir/${design_name}_${mode}_$corner.sdc
write_sdc -digits 6 $raw_sdc

# PORT REFERENCES
# A port delay that counts from the clock arrival at a register pin becomes a delay from the clock edge at the
# port. Inputs add the pin's late arrival to -max and its early one to -min. Outputs subtract the early arrival
# from -max and the late one from -min, since the pin then clocks the capture. The timer also credits an output
# with the clock path that the pin shares with the launching register, which a number cannot carry, so the
# written outputs are pessimistic by up to the pin's spread of early and late arrival.
proc reference_arrival {pin clock late} {
  sta::with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early_arrival late_arrival]} {
    error "no rising arrival of $clock at the reference pin $pin"
  }
  return [expr {$late ? $late_arrival : $early_arrival}]
}

set channel [open $raw_sdc]
set lines [split [read $channel] \n]
close $channel
set resolved {}
set references 0
foreach line $lines {
  if {![string match {*-reference_pin*} $line]} {
    lappend resolved $line
    continue
  }
  set pattern {^(set_(?:input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
  if {![regexp $pattern $line -> command value options pin targets]} {
    error "cannot read the port delay '$line'"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]} {
    error "no clock in '$line'"
  }
  set sides {}
  foreach side {max min} {
    if {[regexp "\\s-$side\\M" $options]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set number [expr {$value + [reference_arrival $pin $clock [expr {$side eq "max"}]]}]
    } else {
      set number [expr {$value - [reference_arrival $pin $clock [expr {$side eq "min"}]]}]
    }
    set side_options [regsub -all {\s-(max|min)\M} $options {}]
    lappend resolved [format "%s %.6f %s-%s %s" $command $number $side_options $side $targets]
  }
  incr references
}
foreach line $resolved {
  if {![string match "#*" $line] && [regexp {reference_pin|^\s*source\M|at_mean_arrival} $line]} {
    error "the written constraints still hold '$line'"
  }
}
set channel [open $views_dir/${design_name}_${mode}_$corner.sdc w]
puts -nonewline $channel [join $resolved \n]
close $channel
puts "$mode at $corner: $references port delays resolved to numbers"
