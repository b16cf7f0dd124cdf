021: trunks alone, tap window, root buffers, scan enable slew
=============================================================

Run 021 took the changes of runs 019 and 020 through ``make signoff
SIGNOFF_ARGS=--record`` in clean clones, twice.

The first build, of commit 942a46c, stopped in the ECO's tap pass::

   [ERROR DRT-0073] No access point for sram_clock_9/X (sg13g2_dlygate4sd1_1). 1 pins have none
   (sg13g2_dlygate4sd1_1/X FS: 1). Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The tap pass had set aside every wired net as special, and their fixed wires
closed the output of a resized tap. Nets on cells within 20 um of a changed
cell now stay free (commit 805415f). The trunk check on that ECO, rerun in the
same clone, also showed both clock port nets running about 60 um along the die
edge on Metal5 at single width, from the pin to a first buffer that the tree
builder had put 66 um away (``clk``) or to the leaf buffers themselves
(``cfg_clk``). A root buffer now stands in the first row inside each clock pin
(commit 9cdebb7); at the tree it cost nothing (+0.167 ns against +0.166 ns).

The second build, of commit 9cdebb7, took 656 s at eight threads, and sign-off
failed on one check::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer28135/A 1.158 ns (at most 1)
   PASS  slack        36 of 36 items passed
   SIGNOFF FAIL fbe (not signed off): 27 passed; failed: electrical

The seven pins are on the ``scan_en`` tree: ``scan_en``, ``input48131``, then
six stages of ``rebuffer`` cells, the last an ``inv_1`` that drives 0.18 pF
over 500 um. Both modes hold ``scan_en`` at a constant by case analysis, and
the flow's timer gave the pin a slew of 0.033 ns, so ``repair_design`` never
saw the net; the extra pass of commit 322b579 had changed nothing. The ECO now
runs its slew and load repair with the case analysis of the test and reset
ports lifted (commit a080dd2).

=======================================  ===============  ===============
Figure                                   Run 019          Run 021
=======================================  ===============  ===============
Sign-off setup, slow (ns)                +0.097           +0.127
Flow setup after the ECO, slow (ns)      +0.073           +0.128
Sign-off hold (ns)                       +0.080           +0.090
Sign-off electrical                      6 pins, 1.127    7 pins, 1.158
Power (mW)                               72.4             72.3
Utilization                              63.43%           63.02%
Insertion delay / skew, slow (ns)        2.051 / 0.513    2.124 / 0.547
SRAM clock leads, slow (ns)              0.277 to 0.361   0.319 to 0.399
=======================================  ===============  ===============

The flow's setup after the ECO, read with sign-off's capacitance spread, came
within 0.001 ns of sign-off's on the same database. The spread took 0.002 ns
from the flow's worst path, so the routed repair aimed at 0.052 ns and made no
change.

The trunk check counts each piece with its length beyond the 5 um reach of
its nearest pin (commit f344868). Before, a piece that touched the reach was
taken as a way into the pin over its whole length, which hid 99 um of
single-width Metal5 on ``clk`` in run 016. Run 016's database, checked again,
has 494 off-layer pieces (2,278 um) and 51 narrow ones (239 um).

===============================  ==================  ==================
Stage (run 021, second build)    Off-layer           Narrow
===============================  ==================  ==================
Trunk pass and repair            29 pieces, 58.9 um  6 pieces, 1.5 um
Detailed route                   29 pieces, 58.9 um  9 pieces, 2.9 um
ECO                              33 pieces, 66.5 um  9 pieces, 2.9 um
===============================  ==================  ==================

The ECO sized five taps again and added one pad buffer (mask buffer SRAM 3).
The four pieces that it added lie on three trunk nets, two of them
(``clknet_leaf_3_clk`` and ``clknet_leaf_4_clk``) in the channels of the mask
buffer SRAMs. No trunk net is without a wire:
the tree stage removed ten leaf buffers that the taps had left idle. Most of
the remaining pieces, and the longest (6 um of Metal3), lie where lane 1's
gated trees meet near the south edge of the band: 59 trunk nets have Metal4 or
Metal5 wire in the 110 x 90 um window at x 4,390 to 4,500 um, y 135 to 225 um
(``doc/trunk_place.png``, ``make trunk_picture``). The gates of those trees
drive registers that spread across the lane (R3-4), so their first nets leave
from nearly one place. The narrow pieces are 0.24 to 0.62 um steps on Metal5.

The other own checks passed: clock tree, current density, floorplan and scan
(utilization 63.02%, pins in plan order), scan shift, reset and views (43 of
43). CI passed 10 of 10 steps on commit 9cdebb7 (``runs/ci.rst``).
