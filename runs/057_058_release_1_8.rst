Runs 057 and 058: release 1.8, the register port change on both outlines
=========================================================================

Release 1.8 changes two cases of the register port (commit b9a644d): a
``READOUT`` held behind a readout of a row whose burst is open now makes the
block close that burst, and an access performed again after ``rst_n`` keeps
the fields it was acknowledged with. The change adds 21 registers (19,136),
so both outlines were laid out again from synthesis. Run 057 is the 4:1 block,
run 058 the 2:1 derivative, each built in a clean clone at eight threads.
Three faults of the flow showed up on the way, each fixed at its cause in a
commit of its own, and each build was repeated on the fixed flow.

Run 057, the 4:1 block
----------------------

The first build, on commit b9a644d, stopped in the route stage. Detailed
routing left 16 trunk pieces off the trunk layers or narrow, all in lane 0,
where the global route's most crowded gcells now lay (2,278 gcell edges over
the adjusted capacity by 2,633 tracks, all with free tracks). Release 1.7's
4:1 layout, built again to global route for comparison, had its most crowded
gcells near x = 1,600 um instead, and its route stage mended 9 trunk pieces in
four rounds (9, 6, 8, 0). The trunk mend then routed the signals near those
pieces globally again, and that global route stopped on congestion::

   trunk pieces to mend after detailed routing, round 1: 16
   [ERROR GRT-0116] Global routing finished with congestion.

Allowed to leave congestion, the same global route sent the signals round the
lane: setup after routing fell from +0.013 ns before the mend to -1.131 ns
after it, one net grew from 56 to 718 um, and the ECO ended at -4.684 ns with
64 trunk pieces off the layers. Three mends were tried on the routed database
before the mend (``6_0_detail.odb``), four rounds each:

=======================================  ==========  ===============  ===========
Mend of the signals taken up             Setup (ns)  Nets over 20 um  Pieces left
                                                     longer
=======================================  ==========  ===============  ===========
global route, congestion allowed         -1.131      not counted      5 narrow
global route without congestion rounds   -0.065      52               9
their own global routes kept             -0.013      13               3
=======================================  ==========  ===============  ===========

The third is in the flow (commit effe60f). With eight rounds it counted 16,
33, 20, 12, 3, 2, 5 and 4 pieces, so more rounds do not settle lane 0; the ECO's
own mend cleared what the route stage left. The rebuilt ECO ended at +0.078 ns
setup and +0.126 ns hold (flow's figures) with no trunk piece left.

Sign-off then passed (``SIGNOFF PASS fbe: 29 passed``), but the trunk check
did not::

   spacing: clknet_5_7__f_clk and VDD on Metal5 at (3211.007, 903.895): gap 0.417 um, rule 0.420 um
   trunk check: 1 misses

The end of that trunk on Metal5 stood corner to corner 0.417 and 0.419 um from
a grid via's landing. The router keeps a trunk's rule spacing along a parallel
run but only the layer's own spacing at a corner. The ECO now checks the trunk
spacing after its last mend and routes such a trunk again round a keep-out
(commit 904d506). One round took the two gaps to none, setup unchanged, and
``make signoff SIGNOFF_ARGS=--record`` on that build passed every step::

   PASS  build (2 s)
   PASS  feed_points (1 s)
   PASS  signoff (1067 s)
   PASS  clock_tree (16 s)
   PASS  trunks (6 s)
   PASS  current_density (7 s)
   PASS  floorplan_and_scan (3 s)
   PASS  scan_shift (98 s)
   PASS  reset (3 s)
   PASS  views (76 s)
   signoff: 10 passed, 0 failed

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The port buffer fix of run 058 (commit 509284e) finds nothing to do on this
build: the routed DEF after it is byte-equal to the one signed off.

Run 058, the 2:1 derivative
---------------------------

The first build, on commit b9a644d, routed without trouble (one trunk piece to
mend) and was built again on commit effe60f, ending at +0.058 ns setup and
+0.127 ns hold. Its sign-off failed one item, and every own step passed::

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n
   SIGNOFF FAIL fbe_2to1 (not signed off): 28 passed; failed: electrical

The register port change gave ``cfg_rst_n`` a second reset synchronizer. Setup
repair at placement, which times the reset ports by ``set_max_delay`` alone,
removed the buffer that ``buffer_ports`` had put at the pin (already gone in
``4_3_repair.odb``); the 4:1 placement kept it. The ECO's first repair round
now gives such a port a buffer again in the first row inside its pin, held from
later repair (commit 509284e). It restored ``cfg_rst_n``'s, before four pins,
and setup stayed at +0.058 ns.

``make signoff OUTLINE=2to1 SIGNOFF_ARGS=--record`` on that build passed every
step::

   PASS  build (3 s)
   PASS  feed_points (1 s)
   PASS  signoff (1042 s)
   PASS  clock_tree (16 s)
   PASS  trunks (6 s)
   PASS  current_density (7 s)
   PASS  floorplan_and_scan (3 s)
   PASS  scan_shift (93 s)
   PASS  reset (3 s)
   PASS  views (64 s)
   signoff: 10 passed, 0 failed

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fbe_2to1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants check caught 28 of 30 on both outlines (17 of 20 in control
logic). The five survivors are those that run 031's record explains: four
orders of service that the interface note leaves free, and ``node_take`` at
the readout buffer's entry 28. None lies in the changed logic.

Rebuilt from the commit
-----------------------

The clones above were brought to each fixed flow in turn, and each stage ran
again when the content of its inputs changed. To show that the signed-off
layouts follow from the committed files alone, both outlines were built once
more with ``make gds`` from empty folders in two fresh clones of commit
509284e. Both routed DEFs are byte-equal to the signed-off ones (4:1
``5e718664...``, 2:1 ``5b2f6c7d...``).

Both outlines side by side
--------------------------

Sign-off's figures, and the cells by class from ``scripts/cell_breakdown.tcl``
on each routed database (which now counts the restored port buffer as one).

===========================================  ============  ============  ============
Figure                                       4:1 (057)     2:1 (058)     4:1, 1.7
                                                                         (049, 056)
===========================================  ============  ============  ============
Synthesized cells (sign-off)                 101,607       101,607       101,477
Synthesized cells left after repair          83,814        83,803        85,773
Gates rebuilt by setup repair                9,374         7,546         3,839
Setup repair buffers and inverters           21,585        22,422        23,566
Fanout, transition and capacitance buffers   4,791         2,003         2,013
Clock tree buffers                           3,876         3,942         3,707
Hold buffers                                 714           982           927
Scan enable tree                             3,394         3,295         3,262
Hold buffers on scan shift paths             1,542         1,562         1,737
Port buffers                                 323           330           330
Tie cells                                    5,233         5,255         5,250
Spare cells and their ties                   736           943           736
Placed cells                                 135,390       132,084       131,142
Cell area (um2)                              2.3105e6      2.2748e6      2.2833e6
Utilization                                  63.33%        62.85%        62.85%
Wire length (m)                              10.09         10.00         9.80
Power on the workload, typical (mW)          60.91         61.28         60.85
  clock network                              15.31         15.81         15.50
  switching                                  12.34         12.27         12.13
  registers                                  35.62         35.75         35.56
Insertion, slow / typical / fast (ns)        2.443 /       2.329 /       2.200 /
                                             1.482 /       1.422 /       1.360 /
                                             0.982         0.944         0.915
Skew with SRAM pins, slow / typ / fast (ns)  0.532 /       0.487 /       0.509 /
                                             0.330 /       0.303 /       0.313 /
                                             0.227         0.211         0.213
Trunk nets, wire                             1,225,        1,231,        1,259,
                                             387,931 um    368,423 um    381,384 um
Static IR drop, worst rail                   0.106%        0.115%        0.076%
Worst setup, slow (ns)                       +0.083        +0.089        +0.116
Worst hold (ns)                              +0.126        +0.129        +0.121
===========================================  ============  ============  ============

Against release 1.7 the 4:1 block places 4,248 more cells. Most are fanout
and transition buffers (4,791 against 2,013) and gates rebuilt by setup repair
(9,374 against 3,839), with 1,981 fewer setup repair buffers. These classes
follow the placement, whose crowding moved into lane 0; runs 051 and
052 showed 3,400 cells between two placements of one arrangement. The 21 added
registers and their logic account for about 130 synthesized cells.

Not checked
-----------

* The reference model does not predict a close made by a held ``READOUT``.
  Only the framing run's dedicated case makes one; a probe counted none in the
  twelve bench runs and in ten more random seeds, where the input never idles
  for 64 cycles while a second ``READOUT`` is held.
* The lane 0 crowding was not relieved at placement; the mend and the ECO's
  rounds absorb it.
