Integration notes
=================

Tamandua-FBE is one flat hard block, ``fbe``, placed twice on the chip, once per
test site. It sits in the narrow channel between the two comparator banks, with
the fail input on the west edge, the readout on the east edge, the register
port on the north edge and clock, reset and test pins at the centre of the
south edge.

Views
-----

The hand-off holds the GDS, the LEF abstract, the routed netlist, the SPEF and
the Liberty timing models at the derated corners, with the SDC of each mode.
``make route gds`` builds the GDS, the routed DEF and the netlist. The LEF
abstract, the SPEF and the timing models have no make target yet.

Clocks
------

Port delays are counted from the mean arrival of ``clk`` at the block's
registers. The chip clocks the comparator array and the host link with the
same insertion delay as the block's registers, which the timing models give.
``cfg_clk`` is asynchronous to ``clk``, and the block synchronizes between
them.

Power
-----

The block's grid ends on TopMetal1 stripes, which run north to south over the
whole core. The chip's TopMetal2 straps run east to west with a VDD and VSS
pair every 200 um of block height and connect to the stripes where they cross.
The block's static IR drop is held to 3% per rail with these feed points, and
the chip's own drop comes on top.

Test
----

``test_mode`` must be 1 and ``scan_en`` 1 for scan shift at 50 MHz on both
clocks. Chains 0 to 29 are clocked by ``clk`` and chain 30 by ``cfg_clk``. In
functional use both pins are held at 0.
