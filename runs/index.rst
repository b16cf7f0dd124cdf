Runs
====

One row for each run that decided something. Timing is setup at the slow
corner with the long-life derates and ideal clocks before the tree. Overflow
is the global placer's final overflow. Area is the placed standard-cell area
without macros.

====  ==========================  =========  ========  =========  ========  ========  ===  ==========  ===================================
Run   Netlist                     Stage      WNS (ns)  TNS (ns)   Hold      Overflow  DRC  Area (mm2)  Record
====  ==========================  =========  ========  =========  ========  ========  ===  ==========  ===================================
001   four lanes, 125,859 cells   placement  -0.359    -17.5      n/a       0.099     n/a  2.755       ``001_four_lanes.rst``
002   three lanes, 102,090 cells  placement  +0.010    0.000      n/a       0.099     n/a  2.218       ``002_three_lanes.rst``
====  ==========================  =========  ========  =========  ========  ========  ===  ==========  ===================================
