011: rebuilt layout and second whole sign-off
=============================================

The layout was rebuilt from the current RTL (register port reset joined with
the core reset, directory picks within the lane vectors), with a buffer at
every port, the resets held released in shift mode and the route stages of run
009. ``make route gds`` took about 15 minutes with eight threads. The whole
sign-off then ran with ``--record`` and took 26 minutes.

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed (15 of 61381 points rest on 20000 random cycles)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing, antenna, grid, macros, drc, lvs, power, coverage, mutants, goals
   FAIL  electrical   slew/func/slow_1p08V_125C: 259 pins over; worst
                      u_crossbar.node_data[98]$_DFFE_PP_/RESET_B 1.563 ns (at most 1)
   ERROR ir           drop/VDD: power.sources: ['TopMetal1', 4772.1, 100.0] lies on no wire of VDD
   figures: setup_slack_ns=0.079 hold_slack_ns=0.088 power_mw=60.1 placed_cells=139778
            utilisation_pct=64.9 core_area_um2=5.612e6 wire_length_um=1.032e7

=====================  =============  =============
Figure                 Run 010        Run 011
=====================  =============  =============
Checks passed          23             27
Setup slack (ns)       -0.055         +0.079
Hold slack (ns)        +0.074         +0.088
Port buffers           47 missing     0 missing
Slew pins over limit   267            259
=====================  =============  =============

The ir error came from the feed points: the rebuilt core is a little
narrower, so the easternmost VDD stripe moved and six feed points fell off
it. ``make power_sources`` regenerated them from the new grid, and
``--only power,ir`` ran again and passed: 0.078% static drop (0.94 mV) with
948 VDD and 954 VSS feed points. ``make current_check`` on its currents held
all 1,611,212 segments and vias within half the technology LEF's DC limit. The tie-net slews stay
open. The clock tree check passed (skew 0.553 ns at slow, insertion delay
2.13 ns); the trunk check still finds 72 short dips off Metal4 and Metal5 and
5 single-width pieces.
