017: clock structure, judged at the tree and the trunk pass
===========================================================

Run 016 passed sign-off, but the trunk check failed with 148 trunk wires off
Metal4 and Metal5 (668 um) and 47 narrow pieces. 135 of the 148 lay on the
gated trees inside the lanes. We traced the trunk figures through the stages
of the release 1.0 flow, tried three structures for the clock, and judged each
at the tree and at the trunk pass, before the signals are repaired. All runs
start from the cached placement of the release 1.0 flow and use the extended
trunk check, which gives lengths and lists every item.

Where the wires come from
-------------------------

===============================  ==========  ==================  ============
Stage (release 1.0 flow)         Trunk nets  Off-layer            Narrow
===============================  ==========  ==================  ============
Trunk pass                       1,250       43 pieces, 215 um   11, 3.9 um
Repair on global routes          1,250       46 pieces, 228 um   28, 134 um
Detailed route                   1,250       52 pieces, 244 um   28, 134 um
ECO (run 016)                    1,190       148 pieces, 668 um  47
===============================  ==========  ==================  ============

Repair and the ECO add two thirds of the faults: they resize and move cells on
trunk nets, and the ECO strips and reroutes every net on a changed cell, trunk
nets among them. The flow now holds the trunk nets and the cells on them from
the repair on global routes on, and the ECO sizes the SRAM clock taps in a pass
of its own before the signals are repaired.

The rest comes from the trunk pass itself. The router routes every net that
has no wire in that pass, so the trunks were never routed alone. Hiding all
other nets (marked special for the pass) left 62 off-layer pieces (266 um), more
than with the signals, so the faults do not come from the signals. The router's
option that routes named nets first (see tools/) gave 43 pieces (131 um), and is
not used.

The pieces gather in knots. At x 4,420 to 4,432 um, y 200 to 220 um, eight
trunk nets of lane 1's gated trees and one of the main tree meet within 15 um:
the lane's clock gates stood side by side next to their enable logic, a mean
359 um from the registers that they clock, and each gated tree's first net ran
from there at double width and spacing. Where the Metal4 tracks ran out, the
router stepped onto Metal3.

Structures tried
----------------

* **Gate copies.** Each clock gate copied once for every further cluster of
  eight of its registers, so that every gated net is a leaf net. This gave
  1,262 copies of 304 gates. The kit has the gate at one strength only, and
  the copies drove their clusters at 0.8 to 2.7 ns of slew at slow, against the
  0.5 ns clock limit, since one gate's registers spread across the lane. With
  clusters held to a 150 um span there were 2,321 copies, about 71,000 um2 or
  two points of utilization. Not built further.
* **Planned spine.** A root buffer at the ``clk`` pin, a buffer at the middle
  of the band, three binary levels along the band to eight columns and two
  taps a column, placed by script clear of the macros and kept from the placer
  (commit 65aca6c). The tree builder grew a tree below each tap and each gate.
  The tap trees came out between 0.32 and 0.99 ns deep, since the builder does
  not balance separate nets against each other, and repair after the tree left
  setup at -0.337 ns.
* **Gates at their registers.** Each clock gate placed at the centre of the
  clock pins that it drives, then legalized, before the tree is built from the
  port as before (commit bee5ab1).

=====================================  ===========  =========  ==============  ===========  =========  ============
Structure                              Trunk nets   Trunk      Off-layer       Narrow       Unrouted   Slow setup
                                                    wire (mm)                                          after tree
=====================================  ===========  =========  ==============  ===========  =========  ============
Tree from the port (release 1.0)       1,250        170.7      43, 215 um      11, 3.9 um   1          +0.119 ns
Planned spine                          1,670        258.2      129, 682 um     30, 32 um    3          -0.337 ns
Gates at their registers               1,240        167.5      25, 85 um       8, 2.4 um    0          +0.178 ns
=====================================  ===========  =========  ==============  ===========  =========  ============

Cells after the tree and its repair were 133,812, 143,162 and 136,366.

The spine was returned (commit 23da2c2). Moving the gates keeps the tree from
the port and improves every figure, so the flow keeps it. The remaining pieces
lie where gated trees of lanes 0 and 1 still meet near the south edge of the
band (x 2,240 to 2,353 um and 4,362 to 4,462 um, y 182 to 227 um). The clock
gates there drive registers that sit together, so their centres coincide.
