039: release 1.4 through sign-off
=================================

Run 039 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
2fe2199 (the trunk clearance of run 038, the trunk check with spacing and the
second-run case in the readout run), built from an empty folder at eight
threads. Sign-off and all ten own checks passed::

   PASS  build (663 s)
   PASS  feed_points (1 s)
   PASS  signoff (1175 s)
   PASS  clock_tree (18 s)
   PASS  trunks (6 s)
   PASS  current_density (11 s)
   PASS  floorplan_and_scan (3 s)
   PASS  scan_shift (101 s)
   PASS  reset (4 s)
   PASS  views (76 s)
   signoff: 10 passed, 0 failed

::

   SIGNOFF PASS fbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=1.0153e+05 die_area_um2=5.8157e+06 cell_area_um2=2.2717e+06
     wire_length_um=9.6212e+06 power_mw=60.281 setup_slack_ns=0.1058 hold_slack_ns=0.11641

The trunk check, with spacing::

   trunk wire on Metal4 and Metal5: 436053 um; ways into pins below them: 6083 um
   off-layer trunk wire: 0 pieces, 0.0 um; narrow trunk wire: 0 pieces, 0.0 um
   long_life: 1306 trunk nets, 51945 shapes on Metal4 and Metal5
   trunk spacing: 0 violations on Metal4 and Metal5
   trunk check: passed

``make trunk_survey`` on the same build traced the spacing at every checkpoint
of the route and ECO stages. One violation was left after detailed routing (a
pin drop of ``clknet_7_68__f_clk`` 0.33 um from a signal, 2.08 um from its
pin), which the mend of moved trunks took away with the trunk piece beside
it. Every later checkpoint had none::

   trunk_pass: 0 violations
   detailed_route: 1 violations
   trunk_mend: 0 violations
   tap_pass: 0 violations
   slew_load_timing_repair: 0 violations
   routed_repair: 0 violations
   antenna_repair_and_mend: 0 violations

``make clock_cases`` on the build passed 2 of 2: the edited database fails the
trunk check with the signal 0.3 um beside a trunk among its misses (``gap
0.300 um, rule 0.420 um``).

Figures
-------

=====================================  ========================================  ========================
Figure                                 Run 039 (release 1.4)                     Run 036 (release 1.3)
=====================================  ========================================  ========================
Setup, worst of modes and corners      +0.106 ns (func, slow)                    +0.110 ns
Hold, worst of modes and corners       +0.116 ns (fast)                          +0.116 ns
Power on the workload, typical         60.28 mW, clock network 14.85 mW          60.29 mW, 14.86 mW
Cells                                  101,532 synthesized, 131,344 placed       101,532, 131,347
Cell area, utilization                 2.272 mm2, 62.22%                         2.272 mm2, 62.21%
Clock tree, clk (slow, typ, fast)      insertion 2.367, 1.487, 1.019 ns;         2.370, 1.492, 1.022 ns;
                                       skew 0.533, 0.365, 0.272 ns               0.533, 0.366, 0.273 ns
SRAM clock leads at slow               0.294 to 0.393 ns                         0.298 to 0.395 ns
Trunks                                 436,053 um, double width, 0 spacing       436,058 um, 490 spacing
                                       violations at 0.42 um                     violations
Static IR drop                         0.082% (0.99 mV)                          0.083%
Current density                        1,541,893 segments and vias within it     1,541,848
Scan                                   longest chain 636 flops                   636
Mutants                                28 of 30, control 17 of 20                same
Wire length                            9,621,225 um                              9,617,400 um
=====================================  ========================================  ========================

Setup is 4 ps lower on the same worst path as in run 036, from the core reset
synchronizer to lane 1's merge register ``q_hot[9]``. Signals kept away from
the pin drops take slightly longer routes (wire length +0.04%), and the ECO's
repair aims at the same margin, so the figure lies within the spread that a
changed route gives. The ECO placed three cells fewer. Every other figure is
equal or better within the third digit.

The mutant of the readout buffer's entry 28 still survives: the second-run
case (readout run) fails on a copy with entry 29 changed and passes on a copy
with entry 28 changed, since a lane writes a list two runs a node and only the
last node can hold one (``make bench_sim_cases`` passes, ``make
second_run_28`` fails, README open points).
