044: release 1.5 through sign-off
=================================

Run 044 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
794b854 (bit 1's read data net and the ID select under the spaced rule of run
043, and the views' proof against the patched RTL), built from an empty folder
at eight threads. Release 1.4's database came out equal to run 042's (the same
synthesized netlist and final DEF, byte for byte), and the change equal to run
043's try d. Sign-off and every own check passed::

   PASS  build (986 s)
   PASS  feed_points (1 s)
   PASS  metal_eco (78 s)
   PASS  eco_paths (30 s)
   PASS  signoff (1766 s)
   PASS  clock_tree (21 s)
   PASS  trunks (5 s)
   PASS  current_density (14 s)
   PASS  floorplan_and_scan (1 s)
   PASS  scan_shift (138 s)
   PASS  reset (4 s)
   PASS  views (167 s)
   signoff: 12 passed, 0 failed

::

   SIGNOFF PASS fbe_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: synth_cells=1.0148e+05 die_area_um2=5.8157e+06 cell_area_um2=2.2717e+06
     wire_length_um=9.6302e+06 power_mw=60.228 setup_slack_ns=0.10583 hold_slack_ns=0.11641

The frozen check held release 1.4's database (``build/fbe/final.def``) against
the changed one::

   base_layers, placement, ports, pins, pin_order, outline, clock_tree: 0 changes
   layer/Metal4, Metal5, TopMetal1, TopMetal2, Via3, Via4, TopVia1, TopVia2: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 50

``electrical`` passed at every corner in both modes. The slowest data pin is
bit 5's read data branch at the spare A21OI (``spare_1_20/B1``, 0.972 ns at
slow); bit 1's, under the spaced rule, is below it. ``equiv`` proved 19,115
registers, 99 outputs and 3,976 macro inputs against the patched synthesis, and
``rtl`` against the patched RTL. The mutants check drew the same 30 mutants as
in release 1.4 (28 caught, the same survivors); none falls in the new logic,
which ``make eco_mutants`` covers instead.

The own checks on the changed layout: 19,136 clk sinks with 2.367 ns of
insertion and 0.533 ns of skew at slow (the spare flop was a sink already); the
trunks unchanged (436,053 um, 0 spacing violations); 1,541,893 segments and vias
within half the LEF's current limits; utilization 62.22%; 31 chains, chain 2 at
636 flops, the shift simulation through all of them; the four-state reset
simulation on the patched RTL, the patched synthesis and the changed netlist;
and the views, 43 of 43 items, their netlist proved against the patched RTL.

New paths
---------

``make eco_paths`` times each new net with the flow's timer on the extracted
routes. Its least slack through a new net, at each corner in both modes (run
044's layout; the typical corner was read with commit 22adf5f's script on the
same layout):

==============  ===================================  ===================================
Scene           Setup                                Hold
==============  ===================================  ===================================
func, slow      +0.626 ns (``read_data_5`` to        +0.393 ns (``ERROR`` to the scan
                ``acc_rdata[5]``)                    link's next flop)
func, typical   +2.953 ns (same)                     +0.270 ns (same)
func, fast      +4.097 ns (``read_data_1`` to        +0.161 ns (same)
                ``acc_rdata[1]``)
shift, slow     +0.626 ns (same as func)             +0.393 ns
shift, typical  +2.953 ns                            +0.270 ns
shift, fast     +4.097 ns                            +0.161 ns
==============  ===================================  ===================================

The flow's scenes time both modes at the same clock period. Sign-off times each
mode with its own constraints over the whole design: its worst setup is release
1.4's own SRAM read path (+0.106 ns, func, slow) and the change's paths have
more. The flow's timer still reads bit 5's read data net 0.01 ns over the slew
limit, 0.04 ns above sign-off.
