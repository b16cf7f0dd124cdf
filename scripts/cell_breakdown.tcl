source [file join [file dirname [info script]] .. flow common.tcl]

set database [setting_from_env CHECK_DB $build_dir/6_1_eco.odb]
set netlist [setting_from_env CHECK_NETLIST [file join [file dirname $database] synth.v]]
set report $report_dir/cell_breakdown.txt
file delete $report

foreach {label path} [list database $database netlist $netlist] {
  if {![file exists $path]} {
    puts "MISS: no $label at $path"
    puts "cell breakdown: failed"
    exit 1
  }
}
read_db $database
set db [ord::get_db]
report_line $report "database $database"

# SYNTHESIZED NETLIST
# Every instance line of the flat netlist starts with a master that the libraries know.
set netlist_cells 0
set netlist_macros 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name]} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    continue
  }
  if {[$master isBlock]} {
    incr netlist_macros
  } else {
    incr netlist_cells
  }
}
close $channel
if {$netlist_cells == 0} {
  puts "MISS: no cell instance read from $netlist"
  puts "cell breakdown: failed"
  exit 1
}
report_line $report "netlist $netlist: $netlist_cells cells and $netlist_macros macros"

# CELL FUNCTIONS
source [file join [file dirname [info script]] cell_classes.tcl]

# A hold buffer belongs to scan when everything behind it, through buffers, is a scan data pin or a scan output.
proc feeds_scan_only {inst} {
  set pending [output_nets $inst]
  set loads 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {![string match "$::scan_out_port*" [$bterm getName]]} {
        return 0
      }
      incr loads
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend pending {*}[output_nets $load]
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        incr loads
      } else {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}

# CLOCK AND SCAN ENABLE TREES
set clock_tree [dict create]
foreach clock [dict keys $scan_domains] {
  set clock_tree [dict merge $clock_tree [buffers_behind $clock 1]]
}
set scan_tree [buffers_behind $scan_enable_port 0]

# ORIGINS
# Name patterns of the cells that the layout stages add. Setup repair also rebuilds some synthesized gates under
# names of its own, which count apart from its buffers.
set origins {
  synthesized   "synthesized cells left after repair"
  restructured  "gates rebuilt by setup repair"
  setup         "setup repair buffers and inverters"
  fanout        "fanout, transition and capacitance buffers"
  clock         "clock tree buffers"
  hold          "hold buffers"
  scan          "scan enable tree"
  shift         "hold buffers on scan shift paths"
  port          "port buffers"
  stitch        "scan output inverters of the chain stitch"
  tie           "tie cells"
  spare         "spare cells and their ties"
  antenna       "antenna diodes"
  unknown       "cells of no known origin"
}
set name_patterns {
  restructured  {remap* clone*}
  setup         {rebuffer* split*}
  fanout        {fanout* load_slew* max_cap* max_length* wire*}
  hold          {hold*}
  port          {input* output* *_port_buffer*}
  stitch        {scan_tail*}
}
set count [dict create]
set examples [dict create]
foreach {origin text} $origins {
  dict set count $origin 0
  dict set examples $origin {}
}
set fill 0
set macros 0
set scan_flops 0
set scan_masters [dict values $scan_twins]

proc origin_of {inst} {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match "$::spare_prefix*" $name]} {
    return spare
  }
  if {$master_name in [list $::tie_low $::tie_high]} {
    return tie
  }
  if {$master_name eq $::antenna_diode} {
    return antenna
  }
  foreach pattern [dict get $::name_patterns port] {
    if {[string match $pattern $name]} {
      return port
    }
  }
  if {[dict exists $::clock_tree $name]} {
    return clock
  }
  if {[dict exists $::scan_tree $name]} {
    return scan
  }
  foreach {origin patterns} $::name_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {$origin eq "hold" && [feeds_scan_only $inst]} {
          return shift
        }
        return $origin
      }
    }
  }

  # Synthesis names hierarchical cells by path and register, and top-level cells by number.
  if {[string first . $name] >= 0 || [string first \$ $name] >= 0 || [regexp {^_[0-9]+_$} $name]} {
    return synthesized
  }
  return unknown
}

foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getName] in $fill_cells} {
    incr fill
    continue
  }
  set origin [origin_of $inst]
  if {$origin ne "spare" && [$master getName] in $scan_masters} {
    incr scan_flops
  }
  dict incr count $origin
  if {[llength [dict get $examples $origin]] < 3} {
    dict lappend examples $origin [$inst getName]
  }
}

# TABLE
set placed 0
foreach {origin text} $origins {
  set cells [dict get $count $origin]
  incr placed $cells
  report_line $report [format "%-44s %7d   %s" $text $cells [join [dict get $examples $origin] " "]]
}
set kept [expr {[dict get $count synthesized] + [dict get $count restructured]}]
report_line $report [format "%-44s %7d" "placed cells, fill and macros excluded" $placed]
report_line $report [format "%-44s %7d" "fill cells, not counted" $fill]
report_line $report [format "%-44s %7d" "SRAM macros, not counted" $macros]
report_line $report [format "%-44s %7d" "scan flops among the synthesized cells" $scan_flops]
report_line $report [format "%-44s %7d" "synthesized cells in the netlist" $netlist_cells]
report_line $report [format "%-44s %7d" "synthesized cells not kept or rebuilt" [expr {$netlist_cells - $kept}]]
report_line $report [format "placed over synthesized: %.3f" [expr {double($placed) / $netlist_cells}]]

if {[dict get $count unknown] > 0 || $macros != $netlist_macros} {
  puts "MISS: [dict get $count unknown] cells of no known origin, $macros macros placed of $netlist_macros"
  puts "cell breakdown: failed"
  exit 1
}
puts "cell breakdown: $placed placed cells"
exit 0
