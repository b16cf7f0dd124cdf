source [file join [file dirname [info script]] settings.tcl]

# The technology, cell and SRAM LEFs, then a routed DEF
proc read_layout {def_file} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  read_def $def_file
}
