Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner in the functional mode with the long-life derates, on ideal clocks
at placement and on the built tree after it. Hold is the worse of the slow and
fast corners. Overflow is the global placer's final overflow. Area is the
placed standard-cell area without macros.

====  ==========================  =========  ========  =========  ========  ========  ===  ==========  ===================================
Run   Netlist                     Stage      WNS (ns)  TNS (ns)   Hold      Overflow  DRC  Area (mm2)  Record
====  ==========================  =========  ========  =========  ========  ========  ===  ==========  ===================================
001   four lanes, 125,859 cells   placement  -0.359    -17.5      n/a       0.099     n/a  2.755       ``001_four_lanes.rst``
002   three lanes, 102,090 cells  placement  +0.010    0.000      n/a       0.099     n/a  2.218       ``002_three_lanes.rst``
003a  run 002, first tree         route      +0.062    0.000      +0.049    n/a       0    n/a         ``003_clock_and_route.rst``
003g  run 002, SRAM taps          route      +0.043    0.000      +0.113    n/a       0    n/a         ``003_clock_and_route.rst``
====  ==========================  =========  ========  =========  ========  ========  ===  ==========  ===================================
