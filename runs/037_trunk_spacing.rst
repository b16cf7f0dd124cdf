037 and 038: the trunk rule's spacing
=====================================

The long-life setup puts every clock trunk on Metal4 and Metal5 at double width
and double spacing. Until now the trunk check measured the layers and the width
only. It now also measures spacing: every wire and via shape of a trunk net on
Metal4 and Metal5 against every shape of another net on the same layer
(signals, other trunk nets, the grid's stripes and via stacks, ports, and the
pins and obstructions of the SRAMs), at twice the layer's minimum spacing, or
at the LEF's spacing for the two widths and their parallel run where that is
larger. On both layers that is 0.42 um for every trunk shape, since the LEF's
table asks at most 0.24 um below 10 um of width and neither layer has an
end-of-line rule. The edited database of ``make clock_cases`` gains a signal
wire 0.3 um beside a double-width trunk piece, and the check must report it.

Run 037: release 1.3
--------------------

The check on release 1.3's database (run 036) found 490 violations, every one on
Metal4, at gaps of 0.275 to 0.356 um::

   trunk spacing: 490 violations on Metal4 and Metal5
   MISS: 490 trunk shapes on Metal4 and Metal5 are closer to another net than
   the rule's spacing, first g_lane[0].u_lane._00085_ and
   g_lane[0].u_lane._04969_ on Metal4 at (1721.517, 755.137): gap 0.275 um

To find the step that made each, run 037 repeated release 1.3's route and ECO
stages from run 036's global routes (commit 35905f6 with a database written
after each step, eight threads). It ended with the same 490 violations at the
same gaps and the same slack as run 036. ``scripts/spacing_stages.py`` traced
them:

==============================  ===========  =========  ============
Step                            trunk shape  other      violations
==============================  ===========  =========  ============
trunk pass (global route)       none         none       0
detailed routing                pin drop     signal     483
mend of moved trunks            none         none       0
SRAM tap pass                   pin drop     signal     8
slew, load and timing repair    pin drop     signal     4
routed repair                   none         none       0
antenna repair and last mend    none         none       0
==============================  ===========  =========  ============

Five of the 495 made went again in later steps. Every violation lies at a pin
drop: a single-width piece (0.2 um wide, 0.29 to 2.5 um long) by which a trunk
net leaves its double-width wire for a via stack down to a buffer's pin, all
but one within 0.22 um of that pin and that one 2.17 um from it. No double-width trunk wire had a violation, and
none was against the grid, an SRAM or another trunk. The router holds a signal
to the trunk rule's spacing from double-width wire, but to the LEF's own spacing
from the pin drops, which it writes as tapered wire. In the tap pass the signals
near a resized tap are routed with the trunks held as special nets, so they see
no rule at all. Repair reroutes nets whose cells changed in the same way as
detailed routing does.

Fix
---

While signals are routed (detailed routing, the mend of moved trunks, the tap
pass's signals, every repair round, the routed repair and the antenna rounds),
a ring of routing blockage 0.05 um wide stands on Metal4 and Metal5 round every
single-width trunk shape, 0.42 um away from every trunk shape, and is taken
away afterwards. A signal keeps the layer's 0.21 um from the ring, so it stays
at least 0.68 um from a pin drop. The ring is kept off SRAM pins and ports.

The first try put the ring 0.24 um from every trunk shape, double-width wire
included. The router holds a trunk net to its rule's spacing against a
blockage as well, so it moved trunk wire away from the rings: 275 trunk pieces
to mend after detailed routing, and the global route of the mend stopped on
congestion. Rings round the pin drops alone but 0.24 um from them still left
109 pieces to mend in the first round and 38 off Metal4 and Metal5 at the end.
With the rings 0.42 um from every trunk shape, the mend found 7 pieces in its
first round and none in its second.

Run 038: the fix on release 1.3's global routes
-----------------------------------------------

Route and ECO stages of commit eec5a8f from run 036's global routes, eight
threads:

=========================================  =========  =========
Figure                                     run 037    run 038
=========================================  =========  =========
trunk spacing violations after the ECO     490        0
router violations after the ECO            0          0
trunk pieces off the layers or narrow      0          0
SRAM taps sized again in the tap pass      7          7
flow's setup slack, func_slow (ns)         +0.125     +0.119
flow's hold slack, func_fast (ns)          +0.117     +0.117
=========================================  =========  =========

The trunk check passed on run 038's database. The flow's setup slack is 6 ps
lower, within the spread that a changed route gives, and the ECO's routed
repair aims at the same margin. Sign-off was not run on run 038; run 039 is the
release build.
