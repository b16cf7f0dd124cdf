# CORNER
# Sign-off runs one corner a session and names its role. Flow steps set FBE_CORNER instead. Without either the slow
# corner is taken, which is the one that synthesis and placement time.
namespace eval long_life {
  variable corner slow
  if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set corner $::env(SIGNOFF_ROLE)
  } elseif {[info exists ::env(FBE_CORNER)] && $::env(FBE_CORNER) ne ""} {
    set corner $::env(FBE_CORNER)
  }
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# AGING
# Ten years of aging slow every cell by 6% at the slow corner, on top of the 5% variation: 1.05 x 1.06 = 1.113 on
# late cell delays, macros included. Hold checks at this corner see it on the capture clock too, which only adds
# pessimism there.
if {$::long_life::corner eq "slow"} {
  set_timing_derate -late -cell_delay 1.113
}

# TRANSITION
set_max_transition 1.0 [current_design]
set_max_transition -data_path 1.0 [all_clocks]
set_max_transition -clock_path 0.5 [all_clocks]
