015: make signoff from a clean checkout, drc closed, setup short by 16 ps
========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran again in a fresh clone, of commit
e9ceae6, in which each SRAM pin has a tie cell of its own (6,068 tie cells
where run 014 had 3,683). The build took 890 s, the sign-off command 1,487 s
and the whole target 2,626 s.

::

   PASS  build (890 s)
   PASS  feed_points (1 s)
   FAIL  signoff (1487 s)
   PASS  clock_tree (22 s)
   FAIL  trunks (3 s)
   PASS  current_density (12 s)
   PASS  floorplan_and_scan (5 s)
   PASS  scan_shift (108 s)
   PASS  reset (4 s)
   PASS  views (93 s)
   signoff: 8 passed, 2 failed

drc passed, and the sign-off command failed one check of 28:

::

   FAIL  slack        setup/func/slow_1p08V_125C: -0.01571 ns (at least 0),
                      u_extract.step_count[2]$_DFFE_PP_/Q to g_lane[1].u_lane.u_merge.h_top[11]$_DFFE_PP_/D;
                      2 of 39503 endpoints miss, by 0.02505 ns in all
   figures: hold_slack_ns=0.0899 power_mw=73.0 ir_drop_pct=0.0723 utilisation_pct=63.71
            placed_cells=145499 drc_violations=0
   SIGNOFF FAIL fbe (not signed off): 27 passed; failed: slack

The ECO's routed repair had stopped at +0.140 ns in the flow, past its aim of
0.135 ns. The path runs from the extractor at the west end into lane 1 at the
east end, and sign-off's maximum wire capacitance costs such a long wire
0.156 ns against the flow's nominal extraction, more than the 0.085 ns of the
lane paths for which the aim was set. Commit 0a2029e sets the aim 0.2 ns beyond
the flow's margin.

Own checks of this build:

* clock tree: ``clk`` 2.046 ns insertion and 0.541 ns skew at slow, 1.266 and
  0.328 ns at typical, 0.827 and 0.214 ns at fast; ``cfg_clk`` 0.310, 0.197
  and 0.130 ns with at most 5 ps of skew
* current density: 1,662,322 segments and vias, none over half the limit
* floorplan and scan: utilization 63.71%, longest chain 636 flops
* scan shift through all 31 chains and the four-state reset simulation on
  the RTL, the synthesized and the final netlist passed
* views: 43 of 43 items
* trunks: 72 wires off Metal4 and Metal5, 29 pieces under double width, one
  leaf buffer without loads and without wire (``signoff/pending``)

Reference arrivals that the constraints resolved to (R-2): ``clk`` 1.961 ns
at slow, 1.220 ns at typical, 0.825 ns at fast; ``cfg_clk`` 0.306, 0.193 and
0.127 ns. The static IR drop was 0.072% (0.87 mV), and power 73.0 mW on the
workload, 18.3 mW of it in the clock.
