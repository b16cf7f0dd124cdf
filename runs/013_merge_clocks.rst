013: merge unit on the ungated clock and the routed repair
==========================================================

Every setup miss at sign-off of run 012 started at one register of lane 2's
merge unit. Three RTL steps followed, each judged on global routes, and then
the ECO stage was given a routed repair and margins for sign-off's slow
corner.

RTL
---

1. ``h_set`` selects the list set for all 32 entries of the touch stage. It
   was copied four times (``h_entry_set``), each copy selecting eight entries.
   On global routes the misses then started at the copies: launched at 2.40 ns
   on the hold stage's gated clock and captured at 1.96 ns on the touch
   stage's (-0.012 ns after repair).
2. The copies moved onto the ungated clock. The next misses ran from
   ``h_reach_low`` (hold clock, 2.42 ns) to ``t_high`` (touch clock, 2.20 ns),
   -0.085 ns after repair.
3. The hold, touch and union registers of the merge unit now load on ``clk``
   with their enables, and their two gates are gone. Global routes gave
   -0.102 ns after repair, now between registers of one tree.

Each step passed the top-level bench (``--only lock,design,bench``, 16 of 16)
and the lane testbench (``tests/unit/fbe_lane_tb.sv`` in the simulator, 9 of
9, run by hand; it is not in CI). The enable multiplexers raised the
synthesized netlist from 101,616 to 107,258 cells.

ECO stage
---------

The ECO's own rounds took the routed slack from -0.038 to +0.050 ns and
stopped at the flow's margin. Sign-off then still failed:

::

   FAIL  electrical   slew/func/slow_1p08V_125C: 8 pins over; worst u_extract._11132_/B 1.072 ns (at most 1)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.05839 ns,
                      g_lane[2].u_lane.u_merge.h_entry_set[0]$_DFFE_PP_/Q to g_lane[2].u_lane.u_merge.t_high[11]$_DFFE_PP_/D;
                      6 of 39503 endpoints miss

Sign-off times the slow corner with the maximum wire capacitance, 12% above the
flow's nominal extraction, which costs these paths about 0.11 ns and the
eight pins their last 7% of slew. The ECO now repairs slew and load with 15%
in hand, and after its rounds runs the router's routed repair through the
build's hook (``tools/eco_hook.tcl``), aiming 0.085 ns beyond the flow's
margin:

::

   round 2, func_slow: worst setup slack 0.050 ns, total 0.000 ns; worst hold slack 0.273 ns
   routed repair, func_slow: worst setup slack 0.082 ns, total 0.000 ns; worst hold slack 0.313 ns
   router violations after the ECO: 0

``--only slack,electrical,clocks`` then passed slack (36 of 36) and
electrical (19 of 19).

Figures
-------

======================================  ==========  ==========
Figure                                  Run 012     Run 013
======================================  ==========  ==========
Placement WNS, ideal clocks (ns)        +0.145      +0.377
Tree WNS (ns)                           +0.151      +0.119
Global route after repair (ns)          -0.086      -0.102
Routed, before the ECO (ns)             -0.065      -0.038
After the ECO, flow (ns)                -0.001      +0.082
Sign-off setup, func slow (ns)          -0.085      pass
Sign-off electrical                     pass        pass
Placed cells                            137,484 a   142,185
Utilization, final (%)                  62.83 b     63.72
Clock skew with SRAM pins, slow (ns)    0.538       0.556
Insertion delay, slow (ns)              2.027       2.100
======================================  ==========  ==========

(a) counted by ``scripts/cell_breakdown.tcl`` on the database of run 012's
first ECO; (b) on that of its second ECO. Both databases were overwritten
later, and the run-012 figures of the other rows come from the first.

The clock tree check passed at every corner (slow 2.100 ns and 0.556 ns,
typical 1.296 and 0.332, fast 0.850 and 0.204; ``cfg_clk`` 0.311, 0.197 and
0.131 ns with under 5 ps of skew). The floorplan check passed at 63.72%.

The trunk check still fails, on the routed database of this run:

::

   MISS: 1 trunk nets have no wire, first clknet_leaf_29_clk
   MISS: 52 wires of trunk nets leave Metal4 and Metal5 away from a pin, first clknet_leaf_0_clk: 9.32 um of Metal3
   MISS: 28 trunk wires on Metal4 and Metal5 are under double width, first clknet_3_0_0_clk: 70.34 um of Metal4

``clknet_leaf_29_clk`` is the output of a leaf buffer whose SRAM tap the ECO
moved to another level, so it drives nothing and needs no wire. The ECO does
not remove such a buffer, which the tree stage does. The other misses are the
router's detours and tapered pieces; run 012 lists the three structural
attempts that did not remove them.

The whole sign-off and the own checks of this layout ran as ``make signoff``
from a clean checkout; runs/014 records them.
