Release 1.5
===========

Release 1.5 of Tamandua-FBE is the commit that adds this record (git tag
``v1.5``). It is a metal-only change of release 1.4: ``STATUS`` bit 5
(``ERROR``) and ``ID`` 0x4642_4502, wired from the placement's spare cells on
release 1.4's routed database. Release 1.4's RTL, testbench and flow scripts are
unchanged, and ``make signoff`` still builds its database as the change's
start. The change's RTL, reference model and testbench are the patches in
``eco/``, applied by make to copies; the layout's change is
``flow/metal_eco.tcl``. Its layout is that of commit 794b854 (runs 042 to 044);
the later commits add a testbench case, the mutants of the new logic, the views
target, the pictures and the records.

Runs
----

All ran in one clean clone, built from an empty folder at commit 794b854, with
the locked folder beside it. The clone was then brought to the later commits,
whose build inputs for the layout are the same; the release runs judge the
build of run 044.

====================================================  ========  ========  ====  ============================================
Run                                                   Commit    Time (s)  Exit  Verdict
====================================================  ========  ========  ====  ============================================
``make signoff SIGNOFF_ARGS=--record`` (run 044)      794b854   3,211     0     ``SIGNOFF PASS fbe_metal_eco: 30 passed``;
                                                                                12 of 12 steps passed
``signoff run signoff/fbe_metal_eco.toml --release``  794b854   1,800     0     ``SIGNOFF PASS fbe_metal_eco: 31 passed``
the same                                              08f7d65   1,743     1     ``SIGNOFF FAIL``: 30 passed, ``record`` failed
the same                                              6b55da0   1,726     0     ``SIGNOFF PASS fbe_metal_eco: 31 passed``
====================================================  ========  ========  ====  ============================================

The time of ``make signoff`` is the sum of its steps: release 1.4's build (986
s), the change (78 s), its paths (30 s), sign-off (1,766 s) and the own checks
on the changed layout. The first release run compared run 044's figures with
the rows that ``--record`` had written into the clone's ``runs/signoff.csv``,
before they were committed. The second ran after the clone's files had been
reset to commit 08f7d65, whose ``runs/signoff.csv`` had no row for the changed
layout yet (``runs/signoff.csv has no row for fbe_metal_eco``); every other
check passed. Commit 6b55da0 commits run 044's rows, and the third run judged
them. The verdict lines:

::

   SIGNOFF PASS fbe_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fbe_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL fbe_metal_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fbe_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

The testbench case in which an error count meets the CLEAR (commit 4c2938d)
came after run 044, so the second and third release runs ran the bench with
it. Before them, on run 044's build with that testbench, ``signoff run
signoff/fbe_metal_eco.toml --only lock,design,bench,gatesim,mutants,coverage``
passed all six (bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, mutants 2
of 2, in 977 s). CI passed on commits 22adf5f (11 of 11, 1,887 s) and 08f7d65
(11 of 11, 1,860 s) in fresh clones with an empty HOME (``runs/ci.rst``).

Spare cells used
----------------

Sixteen spares of clusters 1, at (1059, 758) um, and 3, at (1358, 760) um, and
the spare scan flop of cluster 1 (run 044, ``metal_eco.txt``):

=================  ==============  ==================  =================================
Gate               Spare           Place (um)          From the read data register (um)
=================  ==============  ==================  =================================
``ERROR``          ``spare_1_22``  (1120.8, 757.9)     452
``id_load_n``      ``spare_1_12``  (1060.8, 757.9)     392
``read_data_0``    ``spare_1_19``  (1095.6, 757.9)     427
``read_data_1_n``  ``spare_1_16``  (1080.0, 757.9)     411
``read_data_1``    ``spare_1_13``  (1066.1, 757.9)     397
``status_load``    ``spare_1_14``  (1070.9, 757.9)     402
``read_data_5_n``  ``spare_1_20``  (1102.1, 757.9)     433
``read_data_5``    ``spare_1_17``  (1083.8, 757.9)     415
``events_a``       ``spare_1_15``  (1075.7, 757.9)     407
``events_b``       ``spare_3_38``  (1369.0, 761.7)     696
``events_c``       ``spare_3_39``  (1379.0, 757.9)     710
``events_ab_n``    ``spare_3_36``  (1359.8, 761.7)     687
``events_ce_n``    ``spare_3_37``  (1364.2, 761.7)     692
``quiet_ab``       ``spare_3_40``  (1381.4, 757.9)     713
``quiet_ce``       ``spare_3_41``  (1383.8, 757.9)     715
``error_next``     ``spare_3_44``  (1397.8, 757.9)     729
=================  ==============  ==================  =================================

The error register went into chain 2 after ``u_input.queue_row[9][4]``
(position 425, 34 um from the next flop), which grows from 635 to 636 flops.

Nets, masks and the frozen check
--------------------------------

The change reads 15 nets of release 1.4's database, found by function (the
specification's plan lists them), and adds 17 nets of its own. Sign-off counted
50 nets routed again: the 17 new nets, the nets that gained a branch, the three
read data nets and the scan link, which lost a pin and were routed whole, and
the spares' tie nets. Bit 1's read data net (``u_regs._1020_``) and the ID
select (``net10048``) were routed at twice the layer's spacing on Metal2 and
Metal3 (run 043).

Changed masks: Metal1 (only the landings of new Via1 cuts), Via1, Metal2, Via2
and Metal3. The frozen check held every other one::

   base_layers, placement, ports, pins, pin_order, outline, clock_tree: 0 changes
   layer/Metal4, Metal5, TopMetal1, TopMetal2, Via3, Via4, TopVia1, TopVia2: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 50

New paths
---------

Least slack through a new net, by the flow's timer on the extracted routes
(``make eco_paths``, run 044's layout), in both modes at every corner:

==============  =========  =========
Scene           Setup      Hold
==============  =========  =========
func, slow      +0.626 ns  +0.393 ns
func, typical   +2.953 ns  +0.270 ns
func, fast      +4.097 ns  +0.161 ns
shift, slow     +0.626 ns  +0.393 ns
shift, typical  +2.953 ns  +0.270 ns
shift, fast     +4.097 ns  +0.161 ns
==============  =========  =========

Setup is set by the read data nets into ``acc_rdata[5]`` (slow, typical) and
``acc_rdata[1]`` (fast), hold by ``ERROR`` into the scan link's next flop.
Sign-off's worst figures over the whole design are release 1.4's: setup +0.106
ns, hold +0.116 ns.

Against release 1.4
-------------------

=====================================  ==================  ==================
Figure                                 Release 1.5 (044)   Release 1.4 (039)
=====================================  ==================  ==================
Setup, worst                           +0.106 ns           +0.106 ns
Hold, worst                            +0.116 ns           +0.116 ns
Worst data slew at slow                0.972 ns            within 1.0 ns
Power on the workload, typical         60.23 mW            60.28 mW
Synthesized, placed cells              101,477, 131,344    101,532, 131,344
Utilization                            62.22%              62.22%
Insertion delay, skew at slow          2.367, 0.533 ns     2.367, 0.533 ns
Trunk spacing violations               0                   0
Longest scan chain                     636                 636
Die area                               5.816 mm2           5.816 mm2
=====================================  ==================  ==================

The synthesized count is that of the patched RTL, which sign-off's equivalence
reads; the layout keeps release 1.4's cells. Power is 0.05 mW lower, with the
workload's activity from the patched testbench on the changed netlist; the
difference was not traced further.
