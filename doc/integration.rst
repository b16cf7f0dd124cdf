Integration notes
=================

Tamandua-FBE is one flat hard block, ``fbe``. The chip places two of them, one
per test site, each in the channel between the comparator banks of its site
with its long axis along the channel. Fail beats enter on the west edge, row
lists leave on the east edge, the register port is on the north edge and the
clock, resets and scan ports are at the centre of the south edge. What is seen
at the ports and registers is given in the Tamandua-FBE interface note. The
notes describe release 1.8, which passed the whole sign-off and the project's
own checks in run 057 (section Revisions gives what changed). Its outline,
pins and feed points are those of releases 1.6 and 1.7, which differ from
those of releases 1.3 to 1.5. The 2:1 derivative, added in release 1.7, is
described in its own section.

Outline and pins
----------------

The die is 4805.28 x 1202.04 um (5.776 mm2, aspect 3.9976). The core stands
9.6 um inside the east and west edges and 7.56 um inside the north and south
edges, and holds the 15 SRAM macros and 135,390 cells at 63.33% (run 057;
Tamandua-FBE specification, sections Size and Floorplan). Pins stand on the die edge in the stretches that
the SRAM rows leave free.

=====  ============================================================  ====  ======  ===================
Edge   Ports                                                         Pins  Layer   Pins span
=====  ============================================================  ====  ======  ===================
West   ``fail_valid``, ``fail_mask[127:0]``, ``fail_row[9:0]``,      146   Metal3  y 202.44 to 994.14 
       ``fail_beat[4:0]``, ``fail_last``, ``fail_ready``
East   ``rd_valid``, ``rd_data[63:0]``, ``rd_ready``                 66    Metal3  y 185.22 to 1004.22
North  ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``,          81    Metal4  x 509.76 to 663.36
       ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``,
       ``cfg_rdata[31:0]``
South  ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,               66    Metal4  x 2307.84 to 2495.04
       ``scan_in[30:0]``, ``scan_out[30:0]``
=====  ============================================================  ====  ======  ===================

``clk`` is fixed at the centre of the south edge (x 2402.88 um), and every
other pin at the place that the pin plan gives it (see Pins). VDD and VSS are
the TopMetal1 stripes described under Power.

The block is timed with every input driven by ``sg13g2_buf_4`` and every output
loaded with 20 fF. Each port has a buffer of its own beside its pin.

Pins
----

The floorplan script fixes every signal pin from a pin plan, so a pin moves
only when the outline, the macro rows or the port list change, never with the
logic. On each edge the pins stand at one pitch on the routing tracks of the
pin layer, centred on the stretch that the SRAM rows leave free, with 20 um kept
clear at each end of the stretch. On the south edge the pins are spaced around
``clk`` instead, which stays at the centre of the edge (x 2402.88 um). Later
stages never place pins again.

=====  ===============================================  ====  ======  ========
Edge   Order, from the south or west end                Pins  Layer   Pitch
=====  ===============================================  ====  ======  ========
West   ``fail_mask[0:63]``, ``fail_valid``,             146   Metal3  5.46 um
       ``fail_ready``, ``fail_last``, ``fail_beat``,
       ``fail_row``, ``fail_mask[64:127]``
East   ``rd_data[0:31]``, ``rd_valid``, ``rd_ready``,   66    Metal3  12.60 um
       ``rd_data[32:63]``
North  ``cfg_addr``, ``cfg_wdata``, ``cfg_we``,         81    Metal4  1.92 um
       ``cfg_req``, ``cfg_clk``, ``cfg_rst_n``,
       ``cfg_ack``, ``cfg_rdata``
South  ``scan_in``, ``test_mode``, ``scan_en``,         66    Metal4  2.88 um
       ``clk``, ``rst_n``, ``scan_out``
=====  ===============================================  ====  ======  ========

The bits of every bus rise along their edge, from south to north on the west
and east edges and from west to east on the north and south edges. The fail
mask therefore stands in column order with bit 0 at the south end, and the
readout word in bit order. The handshake and framing pins of each stream stand
in the middle of its data bits, because they enable the whole port register.
The floorplan check fails when the bits of a bus do not rise along their edge.

The table below gives every pin. Its x and y are the centre of the pin shape
in um from the lower left corner of the die. Each pin is 0.2 um wide and
reaches 0.72 um in from the die edge. ``make pin_table`` writes the table from
the floorplan database, and it depends only on the outline, the macro rows and
the port list.

.. include:: pin_table.rst

Orientation
-----------

The fail input must face the comparator bank that drives it, and the 4:1
outline only fits the channel with its long axis along it. Rotations by 90
degrees are therefore not allowed. The other four orientations are allowed,
since the cell site, the cells and the SRAM macros all allow mirroring in x and
y.

===========  ==========  =======  =============  ==============
Orientation  Fail input  Readout  Register port  Clock and scan
===========  ==========  =======  =============  ==============
R0           west        east     north          south
MX           west        east     south          north
MY           east        west     north          south
R180         east        west     south          north
===========  ==========  =======  =============  ==============

MX mirrors about the horizontal axis and MY about the vertical axis. A site
whose comparator bank lies to the west takes R0 or MX, and one whose bank lies
to the east takes MY or R180. The choice between the two then follows from
where the register port host and the clock and test sources are. Note that MX
reverses the order of the pins on the west and east edges, and MY on the north
and south edges. The IR drop analysis was run in R0 only (see Power).

Clocks and port budgets
-----------------------

``clk`` (150 MHz) enters at the centre of the south edge and feeds a buffered
tree over the whole block from a root buffer just inside its pin. ``cfg_clk``
(50 MHz, asynchronous to ``clk``) has a small tree of its own, also from a root
buffer at its pin. The block's port budgets count from the mean arrival of each clock at the
block's registers, not from its clock pin. The chip must therefore balance its
clock tree so that the comparator array and the host link see ``clk`` at the
same time as the block's registers, which means reaching the block's ``clk``
pin earlier by the block's insertion delay. The Liberty views give it at each
corner. Insertion delay is at most 3.0 ns and skew at most 0.6 ns at every
corner, SRAM clock pins included.

===========  =======  ===================  ============  ===
Clock        Corner   Insertion delay, ns  Skew, ns      Run
===========  =======  ===================  ============  ===
``clk``      slow     2.443                0.532         057
``clk``      typical  1.482                0.330         057
``clk``      fast     0.982                0.227         057
``cfg_clk``  slow     0.364                0.018         057
``cfg_clk``  typical  0.228                0.017         057
``cfg_clk``  fast     0.155                0.016         057
===========  =======  ===================  ============  ===

Releases 1.6 and 1.7 measured 2.200 ns and 0.509 ns at slow (run 049), release
1.5 2.367 ns and 0.533 ns (run 044).

The budgets below are the delays outside the block that its constraints
assume, counted from the clock's mean arrival at the block's registers: from
that edge to an input pin, and from an output pin to the capturing register
with its setup. Every minimum delay is 0. In the shift mode every port has
8.0 ns each way.

==========================================  ===========  =========  ==========
Ports                                       Clock        Input, ns  Output, ns
==========================================  ===========  =========  ==========
``fail_*``                                  ``clk``      3.0        3.0
``rd_*``                                    ``clk``      3.3        3.3
``cfg_*``                                   ``cfg_clk``  8.0        8.0
``test_mode``, ``scan_en``, chains 0 to 29  ``clk``      3.0        3.0
chain 30                                    ``cfg_clk``  3.0        3.0
==========================================  ===========  =========  ==========

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are active
low, asserted asynchronously and released through a two-flop synchronizer in
their own clock domain, so the chip can drive them from any source without
timing them to a clock. The clock must run after the release. The core then
clears its directory and threads its free lists, which took 259 cycles of
``clk`` in the testbench (run 016), and holds ``fail_ready`` low until that
ends. ``rst_n`` also resets the register port's handshake. ``cfg_rst_n`` alone
leaves capture and readout running. The interface note, section Resets, gives
what each reset alone does to an access in flight.

Register port crossing
----------------------

The register port runs on ``cfg_clk`` with a four-phase handshake. The host
raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable and
keeps them until ``cfg_ack`` rises. The block performs the access in the
``clk`` domain and raises ``cfg_ack``, with ``cfg_rdata`` for a read. The host
then drops ``cfg_req``, and the block drops ``cfg_ack``. An access takes about
eight ``cfg_clk`` cycles at the nominal clocks.

Inside the block only the request and acknowledge levels cross, each through a
two-flop synchronizer, and the address, write data and read data are held
still in registers while the levels are up. The block bounds these paths
itself (6.0 ns), so the chip treats ``clk`` and ``cfg_clk`` as asynchronous and
needs no timing between them.

Scan
----

The block has full scan in 31 chains. Chains 0 to 29 are clocked by ``clk``
and hold 635 or 636 flops each, and chain 30 is clocked by ``cfg_clk`` and holds
63 flops (run 057). No chain crosses between the clocks. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``, both on the south edge.

* Shift: ``test_mode`` and ``scan_en`` at 1, both clocks at 50 MHz, and
  ``rst_n`` and ``cfg_rst_n`` held at 1. ``test_mode`` makes both reset
  synchronizers transparent, and ``scan_en`` is also the test enable of every
  clock gate, so every register shifts.
* Functional use: ``test_mode`` and ``scan_en`` at 0.

The chains are stitched in the layout, so the RTL and the synthesized netlist
drive ``scan_out`` low. Placement stitches them by place, and the clock tree
stage stitches each chain again so that neighbouring flops of one clock leaf
follow each other; it writes the order of every chain, flop by flop, to
``scan_chains.txt`` in the build folder. The chip's scan patterns must take
release 1.8's chain file, since every chain's order changed. A chain never ends on
the first flop of a synchronizer.

Power
-----

The block has one supply, VDD and VSS, and the SRAM array supply is joined to
VDD. Metal1 rails feed the cells, and TopMetal1 stripes run north to south over
the whole core: 2.2 um wide, a VDD stripe every 30 um and a VSS stripe 15 um
beside it, 159 VDD and 160 VSS (run 049). Metal5 straps over the SRAMs join their
supply pins. The TopMetal1 stripes are the block's supply pins.

The chip's TopMetal2 straps run east to west and must cross every stripe. The
analysis takes a VDD and VSS pair every 200 um of block height, VDD at 100,
300, 500, 700, 900 and 1100 um above the south edge and VSS 20 um above each,
so the block is fed every 30 um along each strap. If the chip's straps fall
elsewhere, we regenerate the feed points and repeat the analysis.

==========================================  =====================================  ===
Figure                                      Value                                  Run
==========================================  =====================================  ===
Power on the testbench workload             60.91 mW (typical)                     057
Power on the testbench workload, slow       49.0 mW (release 1.3)                  036
Static IR drop, worst rail                  0.106% (1.27 mV)                       057
Feed points                                 954 VDD, 960 VSS                       049
Grid current density                        all 1,570,399 segments and vias        057
                                            within half the DC limit
==========================================  =====================================  ===

The drops of the block and of the chip add. The block uses 0.106% of the 3%
per rail, so the chip's grid may drop up to 2.89% between the supply and the
strap crossings over the block.

Keep-outs and routing layers
----------------------------

* The block routes signals and clocks on Metal1 to Metal5 and its grid on
  TopMetal1. The chip routes nothing over the block below TopMetal2.
* TopMetal2 is the chip's over the whole block, for its supply straps and any
  other wiring.
* Inside the block the SRAMs block Metal1 to Metal4, and the clock trunks take
  Metal4 and Metal5 tracks at double width.
* The chip reaches the pins on Metal3 (east and west) and Metal4 (north and
  south) at the die edge. Pins keep 20 um from each corner.

Long-life setup
---------------

The views carry the tester line's long-life setup:

* a late derate of 1.113 on cell delays in setup checks at the slow corner,
  macros included (5% variation times 6% aging), so the chip applies no further
  derate to the block's arcs
* 5% early and late variation on cell and net delays at every corner
* maximum transition of 1.0 ns on data and 0.5 ns on clock pins, which the
  chip must also meet on the nets that it drives into the block
* clock trunks, from each clock root to the last buffer level, on Metal4 and
  Metal5 at double width (0.4 um) and double spacing (0.42 um to every other
  net's shape, pin drops included). In release 1.8 every one of 1,225 trunk
  nets holds both: 387,931 um of trunk wire, none off the layers or narrow,
  and no spacing violation over 48,579 trunk shapes (run 057)
* a power grid checked against half the technology LEF's DC current limits

Revisions
---------

Release 1.8 is a new base-layer release of both outlines. Every mask may have
changed against release 1.7. Two cases of the register port behave as the
interface note now gives them (sections Commands and Resets): a second
``READOUT`` held behind a readout of an open burst makes the block close that
burst, and an access performed again after ``rst_n`` uses the fields that it
was acknowledged with. ``ID`` is unchanged, so software cannot tell the two
releases apart by it.

============================  ==========================  ==========================================
Item                          Release 1.7                 Release 1.8
============================  ==========================  ==========================================
``ID``                        0x4642_4502                 0x4642_4502
Register port                 as release 1.6              the two cases above
Die, pins, feed points        release 1.6's               release 1.6's
Registers                     19,115                      19,136
Placed cells                  131,142                     135,390
Scan chains                   30 + 1, longest 636,        30 + 1, longest 636, ``cfg_clk`` chain of
                              ``cfg_clk`` chain of 60     63, each stitched again
Views                         written from release 1.6's  written again from release 1.8's database
                              database
============================  ==========================  ==========================================

The chip's scan patterns must take release 1.8's chain file. The pin table and
feed points are those of releases 1.6 and 1.7.

Views
-----

``make views`` writes every view of release 1.8 to ``build/fbe/views/`` from
the routed database and then compares the views with that database. The
corners are slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, with the SRAMs
at -55 C).

=============================  ===================================================
View                           Contents
=============================  ===================================================
``fbe.gds``                    the routed layout, as DRC and LVS check it
``fbe.lef``                    abstract: outline, signal pins, TopMetal1 supply
                               pins, and Metal1 to Metal5 and TopMetal1 closed
                               over the outline except around the pins
``fbe_slow.lib``,              timing models with the derates of their corner.
``fbe_fast.lib``,              The typical model is not signed off and says so in
``fbe_typical.lib``            its header.
``fbe.v``, ``fbe_pg.v``        routed netlist without supply pins, for timing and
                               simulation, and with them, for LVS
``fbe_CORNER.spef``            extracted parasitics, one file a corner
``fbe_MODE_CORNER.sdc``        constraints of ``func`` and ``shift`` at each
                               corner, with the port delays counted from the
                               clock edge at the block's clock port
=============================  ===================================================

Notes on the views:

* The Liberty models are written in the ``func`` mode. The resets have setup
  arcs in them, but the constraints bound the reset paths by a 6.0 ns path
  delay, so the view check leaves them out.
* The SDC gives each port delay as a number, counted from the arrival of the
  clock at the block's registers that the constraints take as reference.
  Inputs keep their slack exactly. Outputs lose the credit for the clock path
  that they share with that reference, which a number cannot carry, so they
  are pessimistic by up to 0.13 ns at slow.
* The slow and fast SPEF scale the extracted capacitance by 1.12 and 0.88,
  as sign-off extracts those corners.

``make views`` fails when the LEF's outline, pins, layers or sides differ from
the routed database, when a model's port arcs stray more than 20 ps or 2% from
flat timing of the routed netlist and its SPEF at the same corner, when a
written SDC is looser than the constraints, or when the netlist is not proved
equal to the RTL. ``make views_cases`` shows it failing on a moved pin, a pin
on another layer, a model written with two corners loaded and a loosened SDC.

The 2:1 derivative
------------------

``fbe_2to1`` is the same block on a 2:1 outline, for a squarer slot beside a
comparator bank. Its function, ports, registers, resets, clocks, port budgets,
long-life setup and timing budgets are those of the 4:1 block, and the sections
above hold for it, except for what this section gives. It is built from the
same commit with ``make ... OUTLINE=2to1`` and signed off under its own
configuration (release 1.8, run 058).

The die is 3388.32 x 1697.22 um (5.751 mm2, aspect 1.9964), with the core
9.6 um inside the east and west edges and 7.56 um inside the north and south
edges. The banks stand four a row along the north and south edges, the
directory SRAMs upright against the east edge, and the buffer SRAMs at the west
end (Tamandua-FBE specification, section Floorplan, subsection The 2:1
outline). The core holds 132,084 cells at 62.85% (run 058).

=====  ====  ======  ===================  ===================================
Edge   Pins  Layer   Pins span            Pitch and stretch
=====  ====  ======  ===================  ===================================
West   146   Metal3  y 543.90 to 1152.90  4.20 um, the buffer SRAMs' height
East   66    Metal3  y 738.36 to 956.76   3.36 um, between the directories
North  81    Metal4  x 1655.52 to 1732.32 0.96 um, the north row's centre gap
South  66    Metal4  x 1646.88 to 1740.48 1.44 um, the south row's centre gap
=====  ====  ======  ===================  ===================================

The ports of each edge and their order are those of the 4:1 block (see Pins).
``clk`` stands at x 1694.40 um, the centre of the south edge, and
``cfg_clk`` at x 1699.68 um on the north edge. Every pin is in
``pin_table_2to1.rst``, which ``make pin_table OUTLINE=2to1`` writes from the
derivative's floorplan database. The orientations allowed are those of the
4:1 block.

===========  =======  ===================  ============  ===
Clock        Corner   Insertion delay, ns  Skew, ns      Run
===========  =======  ===================  ============  ===
``clk``      slow     2.329                0.487         058
``clk``      typical  1.422                0.303         058
``clk``      fast     0.944                0.211         058
``cfg_clk``  slow     0.379                0.020         058
``cfg_clk``  typical  0.238                0.020         058
``cfg_clk``  fast     0.162                0.020         058
===========  =======  ===================  ============  ===

The chip must advance ``clk`` at the derivative's pin by its own insertion
delay, which its Liberty views give, not by the 4:1 block's.

==========================================  =====================================  ===
Figure                                      Value                                  Run
==========================================  =====================================  ===
Power on the testbench workload             61.28 mW (typical)                     058
Static IR drop, worst rail                  0.115% (1.38 mV)                       058
TopMetal1 stripes                           112 VDD, 113 VSS                       052
Feed points                                 896 VDD, 904 VSS, at 8 strap pairs     052
Grid current density                        all 1,536,697 segments and vias        058
                                            within half the DC limit
Trunk nets                                  1,231, 368,423 um, none off Metal4     058
                                            and Metal5 or narrow, no spacing
                                            violation over 46,937 shapes
==========================================  =====================================  ===

The chip's TopMetal2 straps keep the 4:1 block's pitch and first place (VDD at
100, 300 ... 1500 um above the south edge, VSS 20 um above each), eight pairs
on this die. Its feed points are in ``signoff/fbe_2to1_power.toml``.

The derivative has the same 31 scan chains, 30 on ``clk`` of 635 or 636 flops
and one on ``cfg_clk`` of 63, on the same ports, but each chain's order is
the derivative's own: the chip's patterns must take the chain file of its
build (``build/fbe_2to1/scan_chains.txt``). ``make views OUTLINE=2to1`` writes
its views, with the same file names, to ``build/fbe_2to1/views/``.

Not checked
-----------

* The chip's own IR drop, and the actual positions of its TopMetal2 straps.
* Timing inside the SRAM macros beyond their Liberty models.
* The extra DRC rules of the kit's deck, which the release leaves out for a
  block of this size. DRC and LVS treat the SRAMs as black boxes.
* Orientations other than R0 in the IR drop analysis.
* Capture with ``test_mode`` at 1, which no mode times, and test pattern
  generation.
