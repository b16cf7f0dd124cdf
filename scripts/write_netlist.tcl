source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [setting_from_env NETLIST_DEF $build_dir/4_place.def]
set verilog_file [setting_from_env NETLIST_OUT $build_dir/4_place.v]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $def_file

# Fill and other cells with supply pins alone stay out of the netlist, which has no supply pins either.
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
file mkdir [file dirname $verilog_file]
write_verilog -remove_cells $physical_only $verilog_file
