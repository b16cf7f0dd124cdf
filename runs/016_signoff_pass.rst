016: SIGNOFF PASS
=================

Commit 0a2029e aims the ECO's routed repair 0.2 ns beyond the flow's margin.
The clone of run 015 (commit e9ceae6, built from an empty folder) was brought
to 0a2029e, which changed the ECO stage alone, and ``make signoff
SIGNOFF_ARGS=--record`` redid the ECO stage and the GDS and ran everything
after them. The routed repair stopped at +0.134 ns in the flow, short of its
aim, since a further round gained too little. The target took 1,843 s.

::

   PASS  build (239 s)
   PASS  feed_points (1 s)
   PASS  signoff (1346 s)
   PASS  clock_tree (17 s)
   FAIL  trunks (3 s)
   PASS  current_density (12 s)
   PASS  floorplan_and_scan (4 s)
   PASS  scan_shift (112 s)
   PASS  reset (5 s)
   PASS  views (103 s)
   signoff: 9 passed, 1 failed

::

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   figures: setup_slack_ns=0.033561 hold_slack_ns=0.085736 power_mw=73.04 ir_drop_pct=0.0723
            utilisation_pct=63.73 placed_cells=145581 die_area_um2=5.8895e6 drc_violations=0
   SIGNOFF PASS fbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=====================================  ==========  ==========
Figure                                 Run 015     Run 016
=====================================  ==========  ==========
Flow setup after the ECO (ns)          +0.140      +0.134
Sign-off setup, func slow (ns)         -0.016      +0.034
Sign-off hold, func fast (ns)          +0.090      +0.086
Trunk wires off Metal4 and Metal5      72          148
Trunk pieces under double width        29          47
=====================================  ==========  ==========

The routed repair also moves the clocks of late registers and routes their
nets again among the signals, which doubled the trunk check's misses. The
setup margin of +0.034 ns is under the +0.079 ns of run 011.

Own checks: the clock tree check passed (``clk`` 2.046 ns insertion and
0.542 ns skew at slow, 1.266 and 0.328 ns at typical, 0.827 and 0.214 ns at
fast; ``cfg_clk`` 0.310, 0.197 and 0.130 ns with at most 5 ps of skew), every
one of 1,663,593 grid segments and vias stayed within half the DC limit, the
floorplan check passed at 63.73% with the longest chain at 636 flops, the scan
shift simulation passed through all 31 chains, the four-state reset
simulation passed on the RTL, the synthesized and the final netlist, and the
views check passed 43 of 43 items. The trunk check failed:

::

   MISS: 1 trunk nets have no wire, first clknet_leaf_56_clk
   MISS: 148 wires of trunk nets leave Metal4 and Metal5 away from a pin, first clknet_leaf_7_clk: 0.68 um of Metal3
   MISS: 47 trunk wires on Metal4 and Metal5 are under double width, first clk: 0.28 um of Metal4

Reference arrivals that the constraints resolved to (R-2), in both modes:
``clk`` 1.962 ns at slow, 1.220 ns at typical and 0.826 ns at fast;
``cfg_clk`` 0.306, 0.193 and 0.127 ns. The worst paths of each corner and mode
are in the build's ``reports/eco_timing.txt`` and in sign-off's timing
reports.
