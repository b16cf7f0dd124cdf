014: make signoff from a clean checkout, drc open
==================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 38c84e9
with an empty build folder and eight layout threads. The build to GDS took
839 s and gave the same flow figures as run 013, stage by stage. The sign-off
command took 1452 s.

::

   PASS  build (839 s)
   PASS  feed_points (1 s)
   FAIL  signoff (1452 s)
   PASS  clock_tree (18 s)
   FAIL  trunks (3 s)
   PASS  current_density (13 s)
   PASS  floorplan_and_scan (3 s)
   PASS  scan_shift (112 s)
   PASS  reset (5 s)
   PASS  views (112 s)
   signoff: 8 passed, 2 failed

The whole target took 2,558 s. The sign-off command passed 27 checks, among them slack, electrical, clocks,
equiv, rtl, gatesim, lvs, ir, power, placement and goals, and failed one:

::

   FAIL  drc          3 of 4 items passed
         fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (206.22, 628.06),
              (206.25, 621.83), (923.34, 633.10)
   figures: setup_slack_ns=0.007503 hold_slack_ns=0.064591 power_mw=73.339 ir_drop_pct=0.0841
            utilisation_pct=63.72 die_area_um2=5.8895e6 placed_cells=142185 drc_violations=3
   SIGNOFF FAIL fbe (not signed off): 27 passed; failed: drc

The three markers lie at the BIST pins of two input buffer macros
(``g_mask_macro[0]`` and ``u_index_macro``). There one tie cluster net joined
up to eight neighbouring SRAM pins, and the router left Metal2 jogs and patches
between them that its own checker passed. Commit e9ceae6 gives each SRAM pin a
tie cell of its own.

The reference arrivals that the constraints resolved to (R-2) were, in both
modes: ``clk`` 1.998 ns at slow, 1.238 ns at typical and 0.832 ns at fast;
``cfg_clk`` 0.308, 0.194 and 0.128 ns.

Power rose from 60.1 mW (run 011) to 73.3 mW, of which 18.5 mW is the clock:
the merge unit's hold, touch and union registers of three lanes now take every
clock edge. No target bounds power. The static IR drop was 0.084% (1.01 mV)
with 966 VDD and 966 VSS feed points, and every one of 1,670,859 grid
segments and vias carried at most half the technology LEF's DC limit
(``make current_check`` on sign-off's currents). Setup slack is +0.0075 ns,
against +0.079 ns in run 011: the margin was not kept.

The trunk check failed as in run 013 (``signoff/pending``). The scan shift
simulation passed through all 31 chains in 1,400 shift cycles, and the
four-state reset simulation passed on the RTL, the synthesized and the final
netlist. The views check passed 43 of 43 items, the netlist view proved equal
to the RTL among them.
