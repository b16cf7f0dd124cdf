022 and 023: long-wire slew, and the sign-off of release 1.1
=============================================================

Run 022 took the ECO with the test ports' case analysis lifted (commit
a080dd2) through run 021's clone at six threads and ran sign-off's electrical
step alone on it. The scan enable tree was mended, and one pin was left::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst remap62202/A2 1.051 ns (at most 1)

The pin is the far load of ``net9146``, the longest signal net of the block
(2,382 um, 0.42 pF of wire) behind an ``inv_8``. The flow's timer put its slew
at 0.593 ns, so a 15% margin left it alone. The ECO's slew repair now keeps 45%
of the limit in hand (commit 62ff4ae). Load keeps 15%.

Run 023 is ``make signoff SIGNOFF_ARGS=--record`` on a clone of commit a080dd2
built from an empty folder (every stage, about 16 minutes at eight threads
beside other runs) and brought to 62ff4ae, which changed the ECO stage alone.
The target redid the ECO and the GDS (220 s) and ran everything after them.

::

   PASS  build (220 s)
   PASS  feed_points (0 s)
   PASS  signoff (1416 s)
   PASS  clock_tree (18 s)
   FAIL  trunks (3 s)
   PASS  current_density (11 s)
   PASS  floorplan_and_scan (3 s)
   PASS  scan_shift (111 s)
   PASS  reset (4 s)
   PASS  views (88 s)
   signoff: 9 passed, 1 failed

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   figures: setup_slack_ns=0.13517 hold_slack_ns=0.088753 power_mw=72.278 cell_area_um2=2.3669e+06
   SIGNOFF PASS fbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=======================================  ==============  ==============
Figure                                   Run 016         Run 023
=======================================  ==============  ==============
Sign-off setup, slow (ns)                +0.034          +0.135
Flow setup after the ECO, slow (ns)      +0.134 nominal  +0.125 with
                                                         sign-off's
                                                         capacitance
Sign-off hold (ns)                       +0.086          +0.089
Power (mW)                               73.0            72.3
Cell area (mm2)                          2.405           2.367
Utilization, floorplan check             63.73%          63.07%
Cells after the tree and its repair      133,812         136,653
Insertion delay, slow/typ/fast (ns)      2.046/1.266/    2.123/1.250/
                                         0.827           0.805
Skew, slow/typ/fast (ns)                 0.542/0.328/    0.547/0.303/
                                         0.214           0.195
SRAM clock leads, slow (ns)              0.297 to 0.366  0.319 to 0.398
Trunk nets                               1,190           1,163
Off-layer trunk wire, same count         494, 2,278 um   33, 66.5 um
Narrow trunk wire, same count            51, 239 um      9, 2.9 um
Trunk nets without a wire                1               0
=======================================  ==============  ==============

The trunk figures count each piece beyond the pin reach (commit f344868), for
run 016 too. By stage they are those of run 021: 29 off-layer pieces and 6
narrow ones after the trunk pass and its repair, 29 and 9 after detailed
routing, and 33 and 9 after the ECO, which sized five SRAM taps again.

Sign-off correlation
--------------------

On the same database the flow put setup at slow 0.010 ns below sign-off
(+0.125 against +0.135 ns). The spread of the wire capacitance took 0.002 ns
from the flow's worst path, so the routed repair aimed at 0.052 ns and, with
setup above that, changed nothing. The two worst paths of release 1.0, bank 4's
read data through the crossbar to bank 1's write enable and lane 0's
writeback, are no longer among the worst: the fixed pins changed the placement
and the moved clock gates the tree, and on run 019's database they had 1.4 and
1.7 ns to spare in the flow's timer. Neither is among the paths of sign-off's
setup report in run 023, whose worst are reads of mask buffer SRAM 1 into
``u_input.read_data`` at +0.135 to +0.145 ns. Nothing was changed on the old
paths by hand. On run 016's
database, read with sign-off's own SPEF, the flow's timer put the first of
them at -0.171 ns against sign-off's +0.034 ns: its stage delays run 2 to 6%
longer on the same loads and slews, so on long wire-bound paths the flow's
figure is the pessimistic one.

Not run or open
---------------

* The trunk check fails; the row in ``signoff/pending`` gives its figures and
  cause.
* The 45% slew margin was chosen from the one net of run 022. It leaves the
  flow's timer 0.55 ns of slew before it repairs a net, and sign-off read up
  to 1.77 times the flow's slew on that net.
