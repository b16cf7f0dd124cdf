source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_branch.tcl]

# Release 1.5's change in the metal layers of release 1.4's routed database: STATUS bit 5 (ERROR) and the ID's
# revision, from the spare cells of the placement. Every cell stays where it is, and every new wire is on Metal2 or
# Metal3 with Via1 and Via2.
set start_db $::env(ECO_START)
set start_chains $::env(ECO_START_CHAINS)
set nets_file $::env(ECO_NETS)
set report $report_dir/metal_eco.txt
file mkdir $report_dir
file delete $report
read_db $start_db

# NETS OF THE CHANGE
# The functions that the change reads, found on the start's netlist by scripts/eco_nets.py. Of the nets that
# compute one in true polarity and have wire on Metal2 or Metal3, where a branch can join them, the one with the
# strongest driver is taken, since each branch runs some hundred microns to the spares.
proc has_low_wire {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  return [expr {[eco_nearest_wire_point $net 0 0 {Metal2 Metal3}] ne ""}]
}
proc drive_strength {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {_(\d+)$} [[[$iterm getInst] getMaster] getName] -> strength]} {
      return $strength
    }
  }
  return 0
}
# A net that gains a load keeps within the library's fanout limit of eight
set max_fanout 8
set channel [open $nets_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set found [dict create]
set strength [dict create]
foreach line $lines {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "pin"} {
    dict set found [lindex $fields 1] [lindex $fields 2]
  } elseif {[lindex $fields 0] eq "function" && [lindex $fields 2] eq "true"} {
    lassign $fields - name - net_name
    set net [[block] findNet $net_name]
    if {![has_low_wire $net] || [llength [$net getITerms]] > $max_fanout} {
      continue
    }
    set drive [drive_strength $net]
    if {![dict exists $found $name] || $drive > [dict get $strength $name]} {
      dict set found $name $net_name
      dict set strength $name $drive
    }
  }
}
foreach name {read_load read_load_low status_low id_select read_data_0 read_data_1 read_data_5
              row_error_event index_error_event incomplete_event_0 incomplete_event_1 incomplete_event_2
              dropped_event counter_clear} {
  if {![dict exists $found $name]} {
    error "metal_eco: no net found for $name"
  }
  report_line $report "net $name: [dict get $found $name]"
}
proc found {name} {
  return [dict get $::found $name]
}

# The core reset reaches the error counters through several buffered nets. The error register takes the one of
# them with the fewest loads.
set reset_nets [dict create]
foreach inst [[block] getInsts] {
  if {[string match {u_regs.*_count*} [$inst getName]]} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      dict set reset_nets [$net getName] [llength [$net getITerms]]
    }
  }
}
set fewest ""
dict for {name loads} $reset_nets {
  if {[has_low_wire [[block] findNet $name]] && ($fewest eq "" || $loads < [dict get $reset_nets $fewest])} {
    set fewest $name
  }
}
if {$fewest eq "" || [dict get $reset_nets $fewest] >= $max_fanout} {
  error "metal_eco: no core reset net with room for a load"
}
dict set found core_reset $fewest
report_line $report "net core_reset: $fewest, [dict get $reset_nets $fewest] pins"

# GATES
# Each gate is {name cell output_pin output_net {input_pin net ...}}. A net named eco_* is new, a plain name is a
# function or pin found above, and "low" is the spare's own tie. The read data gates come first, so that they take
# the cluster nearest the read data register.
#   ID:     read data bits 0 and 1 take ID bit values 0 and 1 under a read load of address 0
#   STATUS: read data bit 5 takes the error register under a read load of address 1
#   ERROR:  set by any of the four error counts, cleared by CLEAR, reset by the core reset
set gates {
  {id_load_n       sg13g2_nand2_2 Y eco_id_load_n       {A read_load B id_select}}
  {read_data_0     sg13g2_mux2_2  X eco_read_data_0     {A0 low A1 read_data_0 S eco_id_load_n}}
  {read_data_1_n   sg13g2_inv_2   Y eco_read_data_1_n   {A read_data_1}}
  {read_data_1     sg13g2_nand2_2 Y eco_read_data_1     {A eco_read_data_1_n B eco_id_load_n}}
  {status_load     sg13g2_nor2_2  Y eco_status_load     {A read_load_low B status_low}}
  {read_data_5_n   sg13g2_a21oi_2 Y eco_read_data_5_n   {A1 eco_status_load A2 eco_error B1 read_data_5}}
  {read_data_5     sg13g2_inv_2   Y eco_read_data_5     {A eco_read_data_5_n}}
  {events_a        sg13g2_nor2_2  Y eco_events_a        {A row_error_event B index_error_event}}
  {events_b        sg13g2_nor2_2  Y eco_events_b        {A incomplete_event_0 B incomplete_event_1}}
  {events_c        sg13g2_nor2_2  Y eco_events_c        {A incomplete_event_2 B dropped_event}}
  {events_ab_n     sg13g2_nand2_2 Y eco_events_ab_n     {A eco_events_a B eco_events_b}}
  {events_ce_n     sg13g2_nand2_2 Y eco_events_ce_n     {A eco_events_c B eco_error_low}}
  {quiet_ab        sg13g2_inv_2   Y eco_quiet_ab        {A eco_events_ab_n}}
  {quiet_ce        sg13g2_inv_2   Y eco_quiet_ce        {A eco_events_ce_n}}
  {error_next      sg13g2_a21oi_2 Y eco_error_next      {A1 eco_quiet_ab A2 eco_quiet_ce B1 counter_clear}}
}

# SPARE CELLS
# Spares are taken in order of distance from the read data register, the error register on the nearest spare scan
# flop.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchor ""
foreach iterm [[[block] findNet [found read_data_5]] getITerms] {
  if {[$iterm isInputSignal]} {
    set anchor [centre [$iterm getInst]]
  }
}
if {$anchor eq ""} {
  error "metal_eco: [found read_data_5] has no load"
}
set free {}
foreach inst [[block] getInsts] {
  if {[regexp "^${spare_prefix}\\d+_\\d+$" [$inst getName]]} {
    lassign [centre $inst] x y
    lappend free [list [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}] $inst]
  }
}
set free [lsort -integer -index 0 $free]
# A gate goes into the cluster of the gate before it where that cluster still has its cell, so that each group of
# gates stays together, and otherwise to the nearest free spare.
proc cluster_of {inst} {
  regexp {^[^_]+_(\d+)_} [$inst getName] -> cluster
  return $cluster
}
proc take_spare {master {cluster ""}} {
  set index 0
  set chosen -1
  foreach entry $::free {
    set inst [lindex $entry 1]
    if {[[$inst getMaster] getName] eq $master} {
      if {$cluster eq "" || [cluster_of $inst] eq $cluster} {
        set chosen $index
        break
      }
      if {$chosen < 0} {
        set chosen $index
      }
    }
    incr index
  }
  if {$chosen < 0} {
    error "metal_eco: no spare $master left"
  }
  set inst [lindex $::free $chosen 1]
  set ::free [lreplace $::free $chosen $chosen]
  return $inst
}
set flop [take_spare [lsearch -inline -glob $spare_cells sg13g2_sdf*]]
set used [dict create error_flag $flop]
set previous ""
foreach gate $gates {
  lassign $gate name master
  set inst [take_spare $master $previous]
  dict set used $name $inst
  set previous [cluster_of $inst]
}
dict for {name inst} $used {
  lassign [centre $inst] x y
  report_line $report [format "spare %s for %s at (%.1f, %.1f) um, %.0f um from the read data register" \
    [$inst getName] $name [microns $x] [microns $y] [microns [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]]]
}

# SCAN LINK
# The error register joins the clk chain whose link passes nearest: it takes the link's scan data, and the link's
# far flop takes the error register's output. The near flop's output net is routed again, so it must have no wire
# above Metal3.
proc wire_layers {net} {
  set layers [dict create]
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}
set channel [open $start_chains]
set chain_lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set chains {}
set chain_index -1
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock length]} {
    set chain_index [llength $chains]
    lappend chains [list $index $clock {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> flop_name]} {
    lset chains $chain_index 2 [concat [lindex $chains $chain_index 2] [list $flop_name]]
  }
}
lassign [centre $flop] flop_x flop_y
set best ""
foreach chain $chains {
  lassign $chain index clock flops
  if {$clock ne [lindex $scan_domains 0] || [llength $flops] >= $scan_chain_limit} {
    continue
  }
  for {set k 0} {$k < [llength $flops] - 1} {incr k} {
    set near [[block] findInst [string map {[ \\[ ] \\]} [lindex $flops $k]]]
    set far [[block] findInst [string map {[ \\[ ] \\]} [lindex $flops [expr {$k + 1}]]]]
    if {$near eq "NULL" || $far eq "NULL"} {
      error "metal_eco: chain flops [lindex $flops $k] and [lindex $flops [expr {$k + 1}]] not in the database"
    }
    set link [[$far findITerm SCD] getNet]
    if {$link ne [[$near findITerm Q] getNet]} {
      continue
    }
    if {[llength [lsearch -all -inline -regexp [wire_layers $link] {Metal[4-5]|TopMetal}]]} {
      continue
    }
    lassign [centre $far] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index $k $near $far]
    }
  }
}
if {$best eq ""} {
  error "metal_eco: no scan link to take"
}
lassign $best distance chain_number position near far
report_line $report [format "scan: error register after %s in chain %d, position %d, far flop %.1f um away" \
  [$near getName] $chain_number [expr {$position + 1}] [microns $distance]]

# EDITS
set edits {}
foreach gate $gates {
  lassign $gate name master output_pin output_net inputs
  set inst [dict get $used $name]
  lappend edits [list [$inst getName] $output_pin $output_net]
  foreach {pin net} $inputs {
    if {$net eq "low"} {
      continue
    }
    if {![string match eco_* $net]} {
      set net [found $net]
    }
    lappend edits [list [$inst getName] $pin $net]
  }
}
set flop_name [$flop getName]
lappend edits [list $flop_name D eco_error_next] [list $flop_name Q_N eco_error_low] \
  [list $flop_name RESET_B [found core_reset]] [list $flop_name Q eco_error] \
  [list $flop_name SCD [[[$near findITerm Q] getNet] getName]] [list $flop_name SCE [[[$far findITerm SCE] getNet] getName]] \
  [list [$far getName] SCD eco_error]
foreach {bit} {0 1 5} {
  set register [[block] findInst "u_regs.acc_rdata\\\[$bit\\\]\$_DFFE_PN0P_"]
  if {$register eq "NULL"} {
    error "metal_eco: no read data register for bit $bit"
  }
  lappend edits [list [$register getName] D eco_read_data_$bit]
}
foreach edit $edits {
  report_line $report "connect [join $edit { }]"
}

# SPACED NETS
# Each branch from the register port to the spares runs about 400 um, and a one-strength driver there holds the
# slew limit of 1.0 ns at the slow corner only narrowly. Bit 1's read data net (a one-strength o21ai) reached
# 1.059 ns at the layer's own spacing (run 042), most of its load being coupling to the wires beside it, so it is
# routed at twice the layer's spacing on Metal2 and Metal3, as is the ID select, which the flow's timer read at
# 1.01 ns. Bit 5's read data net keeps the layer's spacing: spaced, its branch found no free column to cluster 1
# and took a 110 um detour to 1.035 ns, against 0.972 ns unspaced (run 043).
set spaced_functions {read_data_1 id_select}
if {[[block] findNonDefaultRule fbe_eco_spaced] eq "NULL"} {
  create_ndr -name fbe_eco_spaced -width {Metal1:Metal3 *1 Metal4:Metal5 *1 TopMetal1:TopMetal2 *1} \
    -spacing {Metal1 *1 Metal2:Metal3 *2 Metal4:Metal5 *1 TopMetal1:TopMetal2 *1}
}
set spaced {}
foreach function $spaced_functions {
  set net [[block] findNet [found $function]]
  lappend spaced [$net getName]
  report_line $report "spaced: $function, [found $function], routed at twice the spacing on Metal2 and Metal3"
}

# ROUTE
# Metal2 and Metal3 only, every other net held. Each temporary port shorts its real net's held wire until the
# branch is merged, which the router counts and eco_connect_loads takes off.
set violations [eco_connect_loads $edits Metal2 Metal3 $report_dir/metal_eco_drc.rpt {Metal2 Metal3} $spaced \
  fbe_eco_spaced]
report_line $report "router violations beyond the temporary ports: $violations"
if {$violations} {
  error "metal_eco: $violations router violations"
}

# OUTPUTS
write_stage 6_1_eco
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Scan chains of the changed layout
set channel [open $build_dir/scan_chains.txt w]
set inserted 0
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\d+) (.*)$} $line -> index clock length rest] && $index == $chain_number} {
    set line "chain $index $clock [expr {$length + 1}] $rest"
  }
  puts $channel $line
  if {[string trim $line] eq [string map {\\ {}} [$near getName]]} {
    puts $channel "  [string map {\\ {}} $flop_name]"
    incr inserted
  }
}
close $channel
if {$inserted != 1} {
  error "metal_eco: the error register went into $inserted chain places"
}
