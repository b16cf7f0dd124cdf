source [file join [file dirname [info script]] .. .. flow common.tcl]

set source_db [setting_from_env EDIT_FROM $build_dir/5_cts.odb]
set target_def [setting_from_env EDIT_TO $build_dir/cases/clock_tree_edited.def]
file mkdir [file dirname $target_def]
read_db $source_db
set db [ord::get_db]

# A bank SRAM hung on the clock port, far ahead of every register
set bank [lindex [macros_of $bank_pattern] 0]
set port_net [[[block] findBTerm clk] getNet]
foreach iterm [$bank getITerms] {
  if {[[$iterm getMTerm] getName] eq "A_CLK"} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $port_net
    puts "moved [$bank getName]/A_CLK from [$old getName] to [$port_net getName]"
  }
}

# One leaf buffer of the tree behind eight delay cells
foreach inst [[block] getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set leaf $inst
    break
  }
}
set net [[$leaf findITerm X] getNet]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
lassign [$leaf getLocation] x y
set input $net
for {set stage 0} {$stage < 8} {incr stage} {
  set delay [odb::dbInst_create [block] [$db findMaster sg13g2_dlygate4sd3_1] delay_case_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $input
  set input [odb::dbNet_create [block] delay_case_$stage]
  [$delay findITerm X] connect $input
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $input
}
puts "put [llength $loads] clock pins of [$leaf getName] behind eight delay cells"

write_def $target_def
