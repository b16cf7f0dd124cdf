source [file join [file dirname [info script]] common.tcl]

read_stage 3_pdn
read_constraints
set report $report_dir/place.txt
file delete $report

# The flow leaves scan_en free, so that repair builds its tree and times the shift paths too. Sign-off holds it by
# case analysis in each mode.
unset_case_analysis [get_ports $scan_enable_port]

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
write_stage 4_1_global

# SCAN DOMAINS
set scan_masters [dict values $scan_twins]
set domain_flops [dict create]
set roots [dict create]
set unchained {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $roots $key]} {
    dict set roots $key [clock_root $clock_net]
  }
  set root [dict get $roots $key]
  if {[dict exists $scan_domains $root]} {
    dict lappend domain_flops $root $inst
  } else {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  error "[llength $unchained] scan flops reach no scan clock, first [lindex $unchained 0]"
}

# CHAIN ORDER
# The flops of a domain are cut into as many strips from west to east as it has chains, with equal counts. A chain
# runs north through the west half of its strip and back south through the east half, so both of its ends lie near
# the south edge, where the scan ports are. Within a half it snakes through bands about as high as the spacing of
# its flops.
proc snake {entries upward} {
  if {[llength $entries] < 2} {
    return $entries
  }
  set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
  set y0 [lindex $ys 0]
  set area [expr {max(1.0, double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - $y0))}]
  set band [expr {max(1, int(sqrt($area / [llength $entries])))}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {($y - $y0) / $band}]
    if {!$upward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
}

set chains {}
set first_chain 0
foreach {domain count} $scan_domains {
  set placed {}
  foreach inst [dict get $domain_flops $domain] {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {($total * ($chain + 1)) / $count - ($total * $chain) / $count}]
    set strip [lrange $placed $start [expr {$start + $size - 1}]]
    incr start $size
    set half [expr {($size + 1) / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] [snake [lrange $strip $half end] 0]]
    set flops {}
    foreach entry $order {
      lappend flops [lindex $entry 0]
    }

    # A chain may not end on a synchronizer, whose first stage can go metastable in capture: the last other flop
    # moves to the end.
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
      if {![is_synchronizer [lindex $flops $last]]} {
        break
      }
    }
    if {$last >= 0} {
      set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    }
    lappend chains [list [expr {$first_chain + $chain}] $domain $flops]
  }
  incr first_chain $count
}

# STITCH
# Each flop's Q feeds the next flop's SCD, and the scan output moves onto the last flop's Q. The RTL drove the scan
# outputs low, through buffers from a tie cell, which go once they drive nothing.
proc remove_dangling {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      lappend drivers [$iterm getInst]
    }
    set next "NULL"
    foreach driver $drivers {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      if {[llength $inputs] > 1} {
        return
      }
      if {[llength $inputs] == 1} {
        set next [lindex $inputs 0]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

foreach chain $chains {
  lassign $chain index domain flops
  set net [[[block] findBTerm "$scan_in_port\[$index\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] scan_chain_${index}_[$inst getId]]
      $output connect $net
    }
  }
  set port [[block] findBTerm "$scan_out_port\[$index\]"]
  set old [$port getNet]
  $port connect $net
  remove_dangling $old
}

set channel [open $build_dir/scan_chains.txt w]
puts $channel "# chain CHAIN CLOCK LENGTH SCAN_IN SCAN_OUT, then one flop a line from scan_in to scan_out, named as in the netlist"
set longest 0
foreach chain $chains {
  lassign $chain index domain flops
  set length [llength $flops]
  puts $channel "chain $index $domain $length $scan_in_port\[$index\] $scan_out_port\[$index\]"
  set wire 0
  set previous ""
  foreach inst $flops {
    puts $channel "  [string map {\\ {}} [$inst getName]]"
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  if {$domain eq [lindex $scan_domains 0]} {
    set longest [expr {max($longest, $length)}]
  }
  report_line $report "scan chain $index ($domain): $length flops, [format %.1f [expr {[microns $wire] / 1000.0}]] mm between them"
}
close $channel
report_line $report "longest chain in [lindex $scan_domains 0]: $longest flops, target at most $scan_chain_limit"

# SPARE CELLS
# A cluster stands at every point of a grid over the core that no keep-out covers. Each spare's inputs take a tie
# cell of their own, but a spare flop's clock pin joins clk, since sign-off takes a register without a clock for a
# fault. Gates and their ties are kept from repair, the flops are not, because the clock tree builder stops on a
# flop that may not be touched.
set db [ord::get_db]
set spare_clock [[[block] findBTerm [lindex $scan_domains 0]] getNet]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set keepouts {}
foreach inst [[block] getInsts] {
  if {[is_macro $inst]} {
    lappend keepouts [halo_box $inst]
  }
}
set tie_master [$db findMaster $tie_low]
set clusters 0
set spares 0
for {set x [expr {$core_x0 + $spare_pitch / 2.0}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
  for {set y [expr {$core_y0 + $spare_pitch / 2.0}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
    set covered 0
    foreach box $keepouts {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 - 10 && $x < $bx1 + 10 && $y > $by0 - 10 && $y < $by1 + 10} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set offset 0.0
    foreach master_name $spare_cells {
      set name $spare_prefix${clusters}_$spares
      incr spares
      set spare [odb::dbInst_create [block] [$db findMaster $master_name] $name]
      set tie [odb::dbInst_create [block] $tie_master ${name}_tie]
      set low [odb::dbNet_create [block] ${name}_low]
      [$tie findITerm $tie_low_pin] connect $low
      foreach iterm [$spare getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $spare_clock
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $spare setLocation [dbu [expr {$x + $offset}]] [dbu $y]
      $tie setLocation [dbu [expr {$x + $offset}]] [dbu [expr {$y + $row_height}]]
      $spare setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
      if {![string match *sdf* $master_name]} {
        $spare setDoNotTouch 1
        $tie setDoNotTouch 1
      }
      set offset [expr {$offset + [microns [[$spare getMaster] getWidth]] + 2.0}]
    }
    incr clusters
  }
}
report_line $report "spare clusters: $clusters of [llength $spare_cells] cells"
global_connect
write_stage 4_2_scan

# REPAIR
# Every switching port gets a buffer of its own next to its pin, as sign-off asks.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
write_stage 4_3_repair

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
write_stage 4_place
write_def $build_dir/4_place.def

# FIGURES
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_timing.txt
report_tns >> $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 >> $report_dir/place_timing.txt
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
report_line $report "placed cells $cells, cell area [format %.0f $cell_area] um2, macro area [format %.0f $macro_area] um2"
report_line $report "utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
report_line $report [format "worst setup slack %.3f ns, total negative slack %.3f ns" [sta::worst_slack -max] \
  [sta::total_negative_slack -max]]
