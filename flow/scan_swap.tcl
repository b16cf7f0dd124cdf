source [file join [file dirname [info script]] common.tcl]

read_stage 2_floorplan
set db [ord::get_db]
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]

# SWAP
# The twin has two more pins than the flop, so the master cannot be swapped in place. A new instance takes over
# every connection, the old name and any placement group, and SCE joins scan_en. SCD stays open until the chains
# are stitched.
set plain {}
foreach inst [[block] getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}
set swapped [dict create]
foreach inst $plain {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set scan_flop [odb::dbInst_create [block] $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {[$inst isDoNotTouch]} {
    $scan_flop setDoNotTouch 1
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict incr swapped [$twin getName]
}

set report $report_dir/scan_swap.txt
file delete $report
dict for {master count} $swapped {
  report_line $report "$master $count"
}
set left 0
foreach inst [[block] getInsts] {
  foreach pattern {sg13g2_df* sg13g2_dlh* sg13g2_dll*} {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr left
    }
  }
}
report_line $report "flops and latches left without a scan twin: $left"

write_stage 2_1_scan
