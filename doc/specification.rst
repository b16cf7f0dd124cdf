Tamandua-FBE specification
==========================

Tamandua-FBE is the run-length fail bitmap encoder of the memory-tester
fail-capture ASIC. The chip carries two copies, one per test site. The block
takes fail beats from the comparator array, turns each 128-bit column fail
mask into column runs, merges them into a sorted list of at most 32 runs for
each of 1,024 rows, and streams a row's list to the host on request. It is one
flat level, ``fbe``, closed on IHP SG13G2 at 150 MHz with the long-life setup.
The ports, registers and row rules are in the interface note. This document
gives the implementation: units, their interfaces, the pipeline, size, timing
budgets, floorplan and clocking.

Units
-----

==================  ==========================================================  =======================
Module              Contents                                                    Macros
==================  ==========================================================  =======================
``fbe_input``       port register, burst framing, burst queue, elastic buffer   4 x 2P 256x32,
                    with bypass                                                 1 x 2P 256x16
``fbe_extract``     run extraction, four runs a step, lane routing
``fbe_directory``   burst assignment, row holds, directory access, sweep        2 x 1P 256x32
``fbe_lane``        list load, two 32-run buffer sets, one-cycle merge,
                    writeback, full-row and incomplete rules
``fbe_crossbar``    list walks, lane writes, free-list access, eight banks
``fbe_bank``        arbiter, read register and macro of one node bank           1 x 1P 256x64 each
``fbe_free_list``   eight per-bank free lists, prefetch, threading sweep
``fbe_readout``     row hold, list copy into a 32-run buffer, 64-bit stream
``fbe_regs``        register file, commands, clear sequence, counters
``fbe_cfg_port``    four-phase handshake and its crossing into ``clk``
==================  ==========================================================  =======================

Wrappers hold every macro and special cell: ``fbe_sram_1p_256x64``,
``fbe_sram_1p_256x32``, ``fbe_sram_2p_256x32``, ``fbe_sram_2p_256x16``,
``fbe_clock_gate`` (``sg13g2_slgcp_1``), ``fbe_sync`` and ``fbe_reset_sync``.

Common signals
--------------

Every unit in the ``clk`` domain takes ``clk`` and ``rst_n``, the core reset
after its synchronizer (asserted asynchronously, released on a clock edge).
``dp_clear`` is a one-cycle pulse from ``fbe_regs`` that returns the data path
to its reset state synchronously, as the ``CLEAR`` command requires. The
directory and the free lists start their sweep after the release of
``rst_n`` and after ``dp_clear``. Units with clock gates also take
``scan_en``, which drives the gates' test enable.

Handshakes named ``*_valid`` and ``*_ready`` transfer in a cycle in which both
are high. A valid never waits for its ready, and data stay stable while valid
is high and ready is low, unless the table says otherwise.

Interfaces between units
------------------------

Beat stream, ``fbe_input`` to ``fbe_extract``

==================  =====  ===============================================
Signal              Width  Meaning
==================  =====  ===============================================
``beat_valid``      1      a beat is offered
``beat_ready``      1      the extractor takes it
``beat_mask``       128    column fail mask
``beat_index``      5      column window
``beat_last``       1      the burst ends with this beat
==================  =====  ===============================================

Every burst on this stream ends with a beat that has ``beat_last`` set. When
framing ends a burst without ``fail_last`` (row change, index that does not
rise, or ``CLOSE``), the input inserts a closing beat with an all-zero mask and
``beat_last`` set. A burst's row goes to the directory when its first beat is
accepted.

Burst queue, ``fbe_input`` to ``fbe_directory``

==================  =====  ===============================================
``burst_valid``     1      a burst has started
``burst_ready``     1      the directory takes the row
``burst_row``       10     its row
==================  =====  ===============================================

Lane assignment, ``fbe_directory`` to ``fbe_extract``

==================  =====  ===============================================
``assign_valid``    1      the next burst in order has been placed
``assign_ready``    1      the extractor's assignment queue has room
``assign_lane``     3      lane that merges the burst
``assign_drop``     1      the burst's row is a full-row fail or incomplete,
                           so its beats are dropped
==================  =====  ===============================================

The extractor takes one assignment for each burst in the order in which the
bursts started, and holds the burst's first beat until it has one.

Lane start, ``fbe_directory`` to each ``fbe_lane``

=====================  =====  ============================================
``start_valid[L]``     1      the next burst goes to lane L
``start_ready[L]``     1      lane L has a free buffer set and no set
                              loading or merging (registered)
``start_row``          10     row, shared by every lane
``start_head``         11     head pointer of the stored list
``start_nodes``        5      stored nodes, 0 to 16
=====================  =====  ============================================

The directory raises ``start_valid[L]`` only while ``start_ready[L]`` is high,
and in the same cycle as the matching ``assign_valid`` and ``assign_ready``.
The lane takes the start in that cycle. From then on the directory holds the
row for that lane.

Merge steps, ``fbe_extract`` to each ``fbe_lane``

=====================  =====  ============================================
``step_valid[L]``      1      a merge step for lane L
``step_ready[L]``      1      lane L takes it
``step_count``         3      runs in the step, 0 to 4
``step_runs``          96     run j in bits ``24*j +: 24`` as
                              ``{start, end}``, ascending, valid below
                              ``step_count``
``step_last``          1      last step of the burst
=====================  =====  ============================================

A beat gives ``ceil(runs / 4)`` steps, and a beat without runs gives one empty
step if it ends the burst and none otherwise. Runs of one beat never touch
each other. Runs of later steps of a burst lie above those of earlier ones.
``step_ready`` may depend on ``step_runs``, since the lane takes a step only
when its list has been loaded past the step's highest column.

List walk, each ``fbe_lane`` and ``fbe_readout`` to ``fbe_crossbar``. Walk
context ``c`` is lane ``c`` for ``c`` below ``LANES``, and the readout walker
for ``c`` equal to ``LANES``.

=====================  =====  ============================================
``walk_valid[c]``      1      start a walk
``walk_ready[c]``      1      context ``c`` has no walk in progress
``walk_head``          11     first node
``walk_nodes``         5      nodes to read, 1 to 16
``node_valid[c]``      1      one node's data, in list order, no
                              back-pressure
``node_data``          64     the node
``node_ptr``           11     the node's own pointer
=====================  =====  ============================================

Node writes, each ``fbe_lane`` to ``fbe_crossbar``

=====================  =====  ============================================
``wr_valid[L]``        1      write one node
``wr_ready[L]``        1      the bank takes it in this cycle
``wr_ptr``             11     node pointer
``wr_data``            64     node contents
=====================  =====  ============================================

A write is performed at the clock edge that ends the cycle in which it is
taken, so a lane knows that all its writes are performed once the last one has
been taken.

Free-list access, ``fbe_free_list`` to ``fbe_crossbar``, one port per bank b

=====================  =====  ============================================
``fl_valid[b]``        1      an access to bank b
``fl_ready[b]``        1      the bank takes it
``fl_write[b]``        1      write the link (else read it)
``fl_index[b]``        8      node index in the bank
``fl_link[b]``         11     link to write, into the node's next field
``fl_rvalid[b]``       1      a read's link, one or more cycles later
``fl_rlink[b]``        11     the link read
=====================  =====  ============================================

Each bank performs one access a cycle. Walk reads win, then lane writes in
round-robin order, then free-list accesses, then readout walk reads. A walk's
next hop is taken from the bank's read register straight to the next bank's
arbiter, so a walk reads one node every two cycles when it is not blocked.

Allocation and release, each ``fbe_lane`` to ``fbe_free_list``

=====================  =====  ============================================
``alloc_valid[L]``     1      lane L needs a node
``alloc_ready[L]``     1      granted in this cycle, at most one lane
``alloc_ptr``          11     the node granted
``pool_empty``         1      no node is free or on its way back
``free_valid[L]``      1      lane L returns a node
``free_ready[L]``      1      the free list takes it
``free_ptr``           11     per lane, the node returned
=====================  =====  ============================================

A node is granted only after every earlier access to it from the free list has
been performed, and a lane writes a node only after it was granted, so a posted
link write can never overwrite a lane's data.

Lane writeback, each ``fbe_lane`` to ``fbe_directory``

=====================  =====  ============================================
``wb_valid[L]``        1      lane L has written its row's nodes
``wb_ready[L]``        1      the directory has written the entry
``wb_row``             10     per lane
``wb_entry``           16     per lane, the new directory entry
=====================  =====  ============================================

The directory releases the lane's hold on the row in the cycle it takes the
writeback, and the lane frees that buffer set.

Readout hold, ``fbe_readout`` to ``fbe_directory``

=====================  =====  ============================================
``ro_valid``           1      the walker wants a row
``ro_ready``           1      granted: no lane holds the row, entry read
``ro_row``             10     the row
``ro_entry``           16     the row's entry, valid with the grant
``ro_release``         1      one-cycle pulse: the walker's copy is done
=====================  =====  ============================================

Readout command, ``fbe_regs`` to ``fbe_readout``

=====================  =====  ============================================
``cmd_valid``          1      a readout command, held by the regs during the
                              sweep
``cmd_ready``          1      the walker is idle and takes it
``cmd_row``            10     the row
``copy_busy``          1      from grant to release
``readout_busy``       1      a command is being served
=====================  =====  ============================================

Register access, ``fbe_cfg_port`` to ``fbe_regs`` (``clk`` side)

=====================  =====  ============================================
``acc_valid``          1      an access, held until done
``acc_we``             1      write
``acc_addr``           10     word address, ``cfg_addr[11:2]``
``acc_wdata``          32     write data
``acc_done``           1      one-cycle pulse: the access is performed
``acc_rdata``          32     read data, valid with ``acc_done``
=====================  =====  ============================================

``acc_we``, ``acc_addr`` and ``acc_wdata`` come from ``cfg_clk`` registers that
hold still while ``acc_valid`` is high.

Status and events
-----------------

Each unit reports whether it is idle (``input_idle``, ``extract_idle``,
``dir_idle``, ``lane_idle``, ``xbar_idle``, ``fl_idle``) and one-cycle event
pulses for the counters (``ev_beat``, ``ev_burst``, ``ev_row_error``,
``ev_index_error``, ``ev_full_row``, ``ev_incomplete``, ``ev_dropped``). The
directory and free list report ``dir_sweep_busy`` and ``fl_sweep_busy``, and the
free list ``free_count``.

Pipeline
--------

A beat moves one register per step:

1. The port register captures the beat at the west edge. Framing decides
   whether it starts a burst, and the row of a new burst enters the burst
   queue.
2. The beat is written to the elastic buffer (256 beats of 135 bits over the
   five two-port macros: mask, index, last and a closing flag) or, when the
   buffer is empty, passes through the bypass register.
3. The buffer output register beside the macros takes the beat. The two-port
   read alone uses most of a cycle at the slow corner, so nothing else follows
   it in that cycle.
4. The extractor finds run starts and ends and ranks them, then forms steps of
   up to four runs. A beat with more runs takes one more cycle for each four.
5. The step enters the merge port of its lane.

The directory works ahead of the beats. It takes burst rows in order, waits
while a lane or the readout walker holds the row, reads the row's entry and
hands the burst to a lane with a free buffer set. The lane starts loading the
stored list at once, so the load overlaps the beat's trip through the buffer
and the extractor.

A readout waits in the same way while a lane holds its row, so an open burst
whose ``fail_last`` was lost holds it until ``CLOSE``. A second ``READOUT``
held on the register port would keep that ``CLOSE`` out, so the register file
then closes the burst itself, as ``CLOSE`` does, once every beat taken has left
the input unit and ``fail_valid`` has been low for 64 cycles. The input unit
gives the row of the last beat taken and the idle flag for this.

Latency
-------

The requirements bound the time from the input port to the lane's buffer at
eight cycles without contention, and also state that a list walk issues a bank
read every two cycles. Loading a stored list of eight nodes therefore takes at
least 16 cycles, so the bound cannot include the load. We read it as a bound on
the pipeline from the input port to the lane: a beat's runs reach the merge
port of its lane at most eight cycles after the beat is taken at
``fail_ready``, whether the row's list is empty or already loaded past the
beat's window. A list of N nodes takes 2N + 1 cycles to load from the lane's
start, and a step that needs a part not yet loaded waits at the merge port.

A beat crosses without contention when all of these hold:

* it finds no older beat in the elastic buffer or its read path, and no
  closing beat is inserted ahead of it, so it leaves the port register for the
  bypass register in the cycle after it is taken
* its burst is looked up as soon as its row reaches the directory and gets a
  lane at once (the row is not held, a lane has a free buffer set and the
  extractor's assignment queue has room)
* its lane takes every step of it and of the beats ahead when offered
* neither it nor a beat ahead of it has more than four runs

The wait of a burst's first beat for the directory's own lookup is part of the
path and counts. The latency probe of the top-level testbench
(``make latency_sim``) checks every such beat in every testbench run. The
largest figure was 7 cycles in run 018, in the workload run as in every other.

Merge lane
----------

Each lane has two buffer sets, so that it loads and merges one row while it
writes back the previous one, and holds at most two rows. A set holds the
loaded list (32 runs, sorted, with the pointers of the nodes it came from), a
flag for each loaded run that a merge has absorbed, and an output list to
which merged runs are appended.

A step of up to four runs is taken once the load has passed the step's highest
column. The next two stages compare the step's runs against the loaded list,
which no longer changes in that range, and form at most four merged intervals,
each the hull of a new run and the loaded runs it touches. Because the runs of
later steps lie above those of earlier ones, the only result of an earlier step
that a later step can touch is the last interval appended. The loop stage
therefore compares that one interval with the first merged interval, joins the
two or appends, and moves the append position. The loop holds one 12-bit
compare and a select, well inside the budget of 14 gate stages at the slow
corner (design review DR-6).

The run count after each step is the output list's length plus the loaded runs
not absorbed. It is checked one cycle after the step. If it exceeds 32, the row
becomes a full-row fail, even if a later step would join runs again (DR-2).

The stored runs count towards the limit even while they are still loading.
The lane keeps the highest balance of runs appended less runs absorbed over
the burst's steps, and once the load is complete compares that peak plus the
stored run count with 32. A lane that counted only the loaded runs would miss
the case of the protocol model's counterexample, a step taken during the load
that raises the total above 32 and a later step that joins runs again.

At writeback the final list is the sorted merge of the surviving loaded runs
and the output list, which never touch each other. The lane reuses the loaded
nodes in list order, takes any extra nodes from the free lists before it
writes, writes the nodes, returns the unused ones and then writes the
directory entry. A refused allocation with the pool empty makes the row
incomplete instead.

Throughput
----------

On four-beat bursts over rows of eight stored nodes, a serial lane turn is 17
cycles to load, 4 to merge, 8 to write back and 2 to release, 31 in all, which
gives 516 beats per thousand cycles with four lanes against the required 571
(DR-1). With two buffer sets the next load overlaps the writeback, and the turn
falls to about 22 cycles, 727 beats per thousand with four lanes. On whole-row
bursts over rows of 16 kept nodes a lane is busy for about 2N + 34 = 66 cycles
per 32-beat burst, so three lanes are the least that take one beat a cycle
(DR-10).

Size
----

Three lanes are the least that meet the whole-row rate (DR-10). A whole-row
burst over a row of 16 kept nodes keeps its lane busy for about 66 cycles, and
a new burst arrives every 32 cycles, so three lanes must share the load.
Synthesis puts a lane at about 23,000 cells and the rest of the block at about
32,500, for 101,477 synthesized cells with ``STATUS`` bit 5 and ``ID``
0x4642_4502 in the RTL. The requirement estimated 105,000 placed cells; the
first plan allowed 22,000 cells a lane (DR-12) and 8% for the clock tree,
fanout and hold buffers.

The placed cells grow over synthesis by the layout's own cells. We measure each
class on the routed database with ``make size_classes``, which reads what each
cell serves rather than its name alone. On the folded sources before any
recovery (run 045, sign-off's 137,498 placed cells and 2.331 mm2 of cells) the
classes stood as follows.

=============================================  =======  ================================================
Class                                          Run 045  What it serves, read from the database
=============================================  =======  ================================================
Setup repair buffers and inverters             22,682   8,596 nets; 13,131 needed at least by fanout
                                                        eight and the transition limit on each net
                                                        (12,543 by fanout, 1,130 by transition);
                                                        without the buffers 3,228 nets miss setup
Scan enable tree                               3,311    27 levels, fanout at most 8, 0.65 ns at worst;
                                                        2,775 at least for 19,428 enable pins
Hold buffers on scan shift paths               2,816    every one between flops on different clock
                                                        leaf buffers; 5,808 of 19,084 links share one
Tie cells                                      6,375    2,971 one a SRAM pin, 341 for spares, 3,063 for
                                                        18,205 register and gate pins (2,276 at least)
Gates rebuilt by setup repair                  8,821    replace synthesized gates one for one
Synthesized buffers and inverters removed      13,623   8,440 of 8,443 buffers, 5,183 of 13,927
                                                        inverters, rebuilt by repair
=============================================  =======  ================================================

Recovery works at these causes, and keeps every cell that a limit or a path
needs, the ECO's 10% transition margin and the flow's setup margin.

* The shift paths are stitched again after the clock tree, so that the flops
  of one leaf buffer that lie within twelve places of each other along the
  placed chain follow each other. The chains keep their flops, ports and
  lengths, and the links between leaves fall from about 13,300 to about 6,800.
  Ordering whole leaves by their mean place in the chain cut them to 4,200 but
  tripled the links' wire to 1,084 mm, since a leaf that the chain passes twice
  pulled links back across it.
* ``scan_en`` is constant in both sign-off modes, and placement had timed it
  at the functional clock against the port's 3.0 ns. It now has a shift cycle
  less the port's 8.0 ns and the uncertainty, 11.8 ns, to every enable pin.
  Its tree is built for that, fanout and transition, and is checked with the
  case analysis lifted after the ECO (AR-3).
* Tie loads are grouped by place, at most eight a tie within 160 um of width
  and height together, in place of squares of 40 um. Every SRAM pin keeps a
  tie of its own (AR-2).
* Global placement spreads the cells to a density of 0.68, so that the lanes,
  whose merge logic is the most crowded, route on the smaller core. At 0.72
  the global route kept congestion that detailed routing refused.

Setup repair stays the largest class. We tried its causes at placement and
after the tree: placement-aware minimal fanout trees ahead of repair (repair
rebuilt them, no gain), repair confined to failing paths (did not converge),
repair without inverters (did not converge), placement that keeps the
synthesized buffers (6,000 more cells), slack spent for area (1,200 fewer at
placement, none after the tree) and a denser placement (700 fewer after the
tree, more overflow). The size table of release 1.6 and the figures of each
round are in the run records.

Release 1.6 (run 049) places 131,142 cells with 2.283 mm2 of cells: shift hold
buffers 1,737, ties 5,250, fanout and transition buffers 2,013, rebuilt gates
3,839 and setup repair 23,566. Against run 045 that is 6,356 cells fewer, and
against release 1.5 202 fewer. Release 1.8 (run 057), with 21 more registers
on a new placement, places 135,390 cells with 2.311 mm2: its fanout and
transition buffers (4,791) and rebuilt gates (9,374) follow the placement. The
targets of at most 118,000 cells and 2.16 mm2 are not met and stay open.

Floorplan
---------

The outline follows the routed cells at 63%. We plan 2.29 mm2 of cells (run
045's 2.33 mm2 less the recovered classes) and 1.287 mm2 of SRAMs, which at
63% take a core of 5.681 mm2. At 4:1, with a margin of twenty sites and two
rows on every side, that is 314 rows of 3.78 um by 9,971 sites of 0.48 um, a
core of 4786.08 x 1186.92 um in a die of 4805.28 x 1202.04 um (5.776 mm2,
aspect 3.9976), against 5.816 mm2 in releases 1.3 to 1.5. A first outline for
2.22 mm2 (311 rows by 9,874 sites) left 2.30 mm2 of routed cells at 64.4%. The floorplan check
holds 63% within one point on the routed database.

The floorplan keeps its structure, placed from the edges by the same rules.

* The directory SRAMs stand at the west end of both long edges, the banks in a
  north row east of the register port gap and a south row round the centre
  gap, and the input unit's buffer SRAMs upright in the band between the
  directories. Every SRAM's pins face the logic.
* The pins keep their plan: fail port on the west edge, readout on the east,
  register port in the north gap and clock, reset and test pins round the
  centre of the south edge. Their places follow the shorter edges.
* The power grid keeps its pitch, and the feed points from the chip's straps
  are written again for the new outline (``make power_sources``).
* The clock trunks keep their rule and layers; the tree is built anew.
* Spare clusters stand every 300 um, and one more beside the register port's
  read data registers (``u_regs.acc_rdata``, into which release 1.5's change
  fed) when no grid cluster is within 150 um of their centre, moved off any
  macro keep-out. Release 1.5's change took its spares from about 400 um away.

The 2:1 outline
~~~~~~~~~~~~~~~

The derivative ``fbe_2to1`` places the same block in a squarer slot beside the
comparator bank of the next fail-capture ASIC: the RTL, function, ``ID``,
ports and their edges, the 15 SRAMs, 150 MHz, the long-life setup, 63%
utilization and every target stay those of the 4:1 block, and both outlines are
built from one commit (``make ... OUTLINE=2to1``). The 4:1 block stays the
product of the requirements. Its settings are the 4:1 outline's and do not
change.

*Outline.* Release 1.6 routed 2.283 mm2 of cells (run 049) beside 1.287 mm2 of
SRAMs, which at 63% take a core of 5.667 mm2. At 2:1, with the same margin of
twenty sites and two rows, that is 445 rows by 7,019 sites, a core of 3369.12 x
1682.10 um in a die of 3388.32 x 1697.22 um (5.751 mm2, aspect 1.9964, core
aspect 2.0029), under the 5.90 mm2 that the derivative may take.

*Why the 4:1 rules do not fit.* The 4:1 north row holds a directory, the
register port gap and four banks, about 3,935 um, and its south row needs 4,491
um round a centre gap, against a core 3,369 um wide. Four banks alone take
4 x 784.48 + 2 x 40 = 3,218 um, which leaves a gap of about 150 um in each row.
The directories therefore leave the rows.

*Macros.* Placed from the edges by the floorplan script from the settings of
the outline (macro arrangement ``east_directories``), which the floorplan check
reads too; each macro is found by its master.

* The banks stand four a row, flush with each long edge: banks 0 and 1 from the
  north-west corner and banks 2 and 3 from the north-east corner, banks 4 to 7
  likewise along the south edge, each 40 um (two halos) from the next. North
  banks are placed N and south banks FS, so every bank's pins face the band.
  The gap between the second and the third bank of each row is 150.56 um wide
  and holds the centre of its edge.
* The directories stand upright (turned R90 or its mirror, 118.78 x 416.64 um)
  against the east core edge with their pins facing west, one in each half of
  the band, each at least 120 um of channel away from the keep-out of the bank
  row beside it (snapped to the rows away from the bank), so that banks 3 and 7
  keep a way out at their east ends. The floorplan check holds the channels
  and every keep-out apart (OV-3). The
  directory logic and the readout walker take the east end of the band.
* The input unit's five buffer SRAMs stand upright at the west end of the band
  as on the 4:1 outline, centred on the band (about 925 x 703 um, three
  channels of 80 um that their pin edges face), with the 60 um input register
  strip west of them.
* The band between the rows is 1,444.5 um high (860 um at 4:1), and holds the
  extractor, the lanes, the directory logic and the readout from west to east,
  as the placer spreads them.

*Pins.* The plan and order of the 4:1 block, on shorter stretches:

=========  ======  ===================================================  ===========================
Edge       Pins    Stretch                                              Pitch
=========  ======  ===================================================  ===========================
West       146     the buffer group's height, fail_mask[0:63], the
                   handshake and framing pins, fail_mask[64:127],
                   south to north                                       4.20 um on Metal3
East       66      between the two directories: rd_data[0:31],
                   rd_valid, rd_ready, rd_data[32:63]                   3.36 um on Metal3
North      81      the north row's gap, register port                   0.96 um on Metal4
South      66      the south row's gap, clk at the centre of the edge   1.44 um on Metal4
=========  ======  ===================================================  ===========================

Each stretch keeps 20 um from the macros at either end. The north gap's 81
pins need 77 um at two tracks, the south gap's 66 pins 94 um at three. The
floorplan check recomputes the stretches from the placed macros and holds
every pin inside its own, and the clock within one track of the centre (OV-2).

*Power grid.* The pitch and layers of the 4:1 block: Metal1 rails, TopMetal1
stripes every 30 um over the whole core, Metal5 straps over the banks, whose
Metal4 bars stay upright. The turned directories' bars run east to west under
the stripes, which join them directly, as for the buffer SRAMs; the power
script sorts the SRAMs by their orientation. The chip's TopMetal2 straps keep
their pitch of 200 um from 100 um; on a die 1,697 um high that is eight VDD
and eight VSS straps, and the feed points are written for the outline into its
own file (``make power_sources OUTLINE=2to1``), which its own sign-off
configuration includes and its own ``feed_points`` step compares.

*Clock.* ``clk`` enters at the centre of the south edge in the south row's gap,
with its root buffer in the first row inside the pin. The trunk rules stay:
root to the last buffer level on Metal4 and Metal5 at double width and
spacing, clusters of at most eight. The farthest sinks, at the north corners,
are about 3,390 um from the root along the axes, against about 3,600 um on the
4:1 outline, so insertion delay should come at or below the 4:1 block's 2.20
ns at slow, within the 3.0 ns limit; the skew limit of 0.6 ns with the SRAM
pins and the SRAM clock lead of 0.30 to 0.40 ns stay. The layouts gave 2.17
and 2.38 ns at slow with 0.51 and 0.52 ns of skew (runs 051 and 052): the
shorter span did not shorten the tree.

*Spares.* A cluster every 300 um where no keep-out covers the grid point, and
one beside the register port's read data register when no grid cluster is
within 150 um of it.

*Budgets that the outline moves* (the budgets themselves are those of Timing
budgets below):

* Pointer hop: from the pointer bits of a bank's read register to the address
  pins of the farthest bank (banks 3 to 4 and 7 to 0) the wire runs up to
  4.37 mm along the axes, against 3.95 mm at 4:1, beyond the plan's 4 mm of
  repeated wire. Placed, the worst hop keeps 0.47 ns after the SRAM clock lead
  (0.54 ns at 4:1), so the hop is judged by its slack on the routed database,
  not by its length (OV-1).
* SRAM read into its capture register: unchanged, since the capture registers
  stand at each pin edge on both outlines; the lead that the tree gives the
  SRAM clocks decides it.
* Fail input: its pins span 609 um beside the input strip, against 792 um at
  4:1, so the port paths to the first register are no longer.
* Readout: its pins span 218 um between the directories, against 819 um, with
  the readout walker at the east end.
* Clock: insertion and skew as above; the SRAM clock taps keep their window.

The floorplan, trunk, clock tree and views checks hold the derivative to its
own outline, aspect (2:1) and pin plan.

Timing budgets
--------------

The slow corner carries a late cell derate of 1.05 x 1.06 = 1.113 in setup
checks (OCV and aging), macros included, and 5% on nets. The usable period is
6.666 ns less 0.2 ns of uncertainty.

================================  ==========================================
Path                              Budget and plan
================================  ==========================================
Two-port SRAM read to register    5.40 x 1.113 + 0.35 setup + 0.2 = 6.60 ns.
                                  Capture registers at the pin edge, SRAM
                                  clock pins 0.3 to 0.4 ns early (DR-13).
Pointer hop, bank to bank         about 4.5 ns including up to 4 mm of
                                  repeated wire. Arbiter and read register at
                                  the bank.
Lane merge loop                   5.4 ns of derated logic, at most 14 stages.
Fail input to first register      3.4 ns
Last register to readout          3.1 ns
Register port                     11.8 ns each way
Crossings                         ``set_max_delay`` 6.0 ns, registered source,
                                  two-flop synchronizers
Clock gate enable                 6.666 - 0.2 - 1.09 gate clock lead - 0.19
                                  gate setup = 5.2 ns for clock-to-output,
                                  enable logic and wire, with the gate at its
                                  registers (R3-3)
================================  ==========================================

Port delays are counted from the mean arrival of ``clk`` at the block's
registers, which is the reference point of the sign-off port budgets. The
chip must therefore clock the comparator array and the host link with the
same insertion delay as the block's registers, which the block's timing model
gives (at most 3.0 ns). Counted from the ``clk`` port, the readout output would
have only 0.17 ns left after a 3.0 ns tree.

What limits a faster clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured the SRAM reads on release 1.6's routed database at the slow corner
with sign-off's extraction (run 049, ``make sram_period``). The worst read is a
two-port read of the input unit's buffer SRAMs into their read data registers,
at +0.116 ns at 6.666 ns. Uncertainty and derates do not scale with the
period, so the reads reach zero slack at 6.55 ns and are 0.30 ns short at 6.25
ns (160 MHz). The banks keep at least 0.25 ns, the directories 0.49 ns and the
index SRAM 0.59 ns.

===========================================  ============  ==================
Case                                         Zero slack    Slack at 6.25 ns
===========================================  ============  ==================
SRAM reads with the leads of run 049         6.550 ns      -0.300 ns
All the lead that the skew limit leaves      6.379 ns      -0.129 ns
Leads held in the taps' 0.40 ns window       6.453 ns      -0.203 ns
Lane merge loop (register to register)       6.440 ns      -0.190 ns
===========================================  ============  ==================

The worst SRAM's clock pins lead the mean register by 0.30 ns but its capture
register by only 0.20 ns, since the registers at the pin edge are clocked about
0.1 ns ahead of the mean. More lead is the only remedy within the read, and the
skew limit bounds it. The tree's skew at slow is 0.51 ns as the clock tree
check measures it (0.497 ns with sign-off's extraction, registers alone 0.265
ns), which leaves 0.10 ns at the earliest SRAM pin. The lane merge loop binds
at 6.44 ns in any case. A clock above about 155 MHz therefore needs faster
memories or a shorter merge loop, not more clock lead, which is why the 160 MHz
grade was set aside.

Clocking and resets
-------------------

``clk`` enters at the centre of the south edge. Its trunk, from the root to the
last buffer level, runs on Metal4 and Metal5 at double width and spacing, and
the leaves use the lower layers. Clusters hold at most eight sinks, the
library's fanout limit. Insertion delay is at most 3.0 ns and skew at most
0.6 ns at every corner, SRAM clock pins included. ``cfg_clk`` gets the same
rules on its small tree.

Clock structure
~~~~~~~~~~~~~~~

The tree of ``clk`` is built from its pin by the tree builder, in clusters of
at most eight sinks. Before the tree is built, each clock gate is placed at the
centre of the clock pins that it drives. The placer puts a lane's gates
together beside their enable logic, a mean 359 um from their registers, and
the first nets of the gated trees then crowded the trunk layers round them
(run 017). A gate's registers are not always together, though: at placement
they lie a mean 256 um from their centre, and over 400 um for 61 of the 304
gates, so the first nets of those gated trees still cross the lane (R3-4).
Where they cross in lane 1 the trunk layers carry them (release 1.2).

After the tree, every trunk net takes the trunk rule and is routed in detail
before the signals are routed, on Metal4 and Metal5 alone. Metal4 is the
lowest routing layer of this pass, so the router draws lower wire only to
reach a pin. Routed down to Metal2, the trunks had dropped under each other
where they crossed or covered a pin, and under the grid's via columns (run
024). Where a trunk turns from Metal4 to Metal5 on the track beside a grid via
column, level with a rail, the column's Metal5 landing leaves no room for the
double-width wire's end. Such a net is routed again under a small keep-out over
the step, which the pass removes at its end. From then on the trunk nets and
the cells on them are held: repair on global routes and the ECO neither resize
nor move them. Later routes route the trunks first, and a trunk wire that the
signals still moved is routed again alone, with the signal wires round it
taken up. The SRAM clock taps (DR-13) are the one exception to the hold. The
ECO sizes them in a pass of its own, and the trunk nets at a changed tap are
routed again on Metal4 and Metal5 before any signal is repaired.

A tap also delays the other loads of the tree net that it hangs on, and every
register below them. Where that comes to over 0.02 ns, the net's driver is
sized up among the tree's buffer cells for the arrival that its loads had
without the tap, and the tap level is chosen with its driver so sized: on the
smaller outline a tap on a one-strength buffer at the fourth level had put the
input unit's 944 registers 0.4 ns late (run 032). After the taps, any branch of
256 registers or more that still comes over 0.05 ns after the mean register
is sized up too. On the routes the ECO's window for tap leads ends at what the
skew limit leaves after the latest register, less 0.04 ns, where that is
under 0.4 ns.

The figures below derive the limits for three lanes (19,156 clock sinks, 20 of
them SRAM clock pins). Eight sinks a cluster need 2,395 leaf buffers, and a
fanout of eight between levels gives four levels above them for the count
alone. The tree spans the band's 4,835 um, and a buffer drives at most about
600 um of double-width trunk within the 0.5 ns clock slew limit at slow, so the
builder adds levels where the span needs them: eight or nine cells from the
pin to a lane register, one of them the clock gate on a gated register. At
about 0.22 ns a level at slow this gives an insertion delay of about 2.0 ns,
under the 3.0 ns limit, and about 1.3 ns at typical and 0.85 ns at fast. The
slew limit that binds the leaves is sign-off's 150 ps at register clock pins at
typical, about 0.24 ns at slow, not the 0.5 ns clock transition limit (R3-2).
The tree builder sizes the leaf buffers before the trunk cells are held.

Skew is measured from the earliest sink, which is an SRAM clock pin by design:
the taps let the SRAM clock pins lead the mean register arrival by 0.30 to
0.36 ns (DR-13), and the latest register arrives up to about 0.2 ns after the
mean. The sum, about 0.55 ns at slow, is under the 0.6 ns limit, and the ECO
sizes any tap again whose lead has left 0.3 to 0.4 ns on the routes (R3-1). The
typical and fast corners scale it by about 0.6 and 0.4. The release 1.0 tree
measured 2.05 ns and 0.54 ns at slow (run 016), and the release 1.1 tree
2.12 ns and 0.55 ns, with SRAM clock leads of 0.32 to 0.40 ns (run 023), both
with the open flow's via resistance. With the technology LEF's, the release 1.1
tree reads 2.17 ns and 0.53 ns, and the release 1.2 tree 2.27 ns and 0.55 ns,
with leads of 0.29 to 0.38 ns (run 028). With the merge unit's stages gated the
tree on release 1.2's outline read 2.31 ns and 0.56 ns (run 031), and on the
smaller outline 2.57 ns and 0.71 ns, over the limit, with the input unit's
registers at the west end latest (run 032). With the tap drivers sized, the
release 1.3 tree reads 2.37 ns and 0.53 ns at slow, with leads of 0.30 to
0.40 ns and 0.29 ns of skew among the registers alone (run 036). The tree check measures both
at every corner on the routed database, and the trunk check measures the
layers and widths of every trunk net.

Clock gates
~~~~~~~~~~~

Clock gates (``fbe_clock_gate``) stop each lane buffer set and the readout
buffer when they are idle. Their test enable is ``scan_en``, so every register
shifts in scan mode. The hold, touch and union stages of each merge unit load
behind gates of their own, enabled by a step firing, the hold stage advancing
and a touched step, which stop about four fifths of their clock edges in the
workload. With these stages on the ungated clock (release 1.1 and 1.2) their
1,857 flops took 11.5 mW of the block's 72.6 mW (run 028). Each gate is placed
at the centre of its registers before the tree is built, so the three gated
trees of a lane arrive within 0.04 ns of each other (run 029). When they were
first gated, with the gates where the placer left them, the touch registers were
clocked up to 0.48 ns before the hold registers that feed them (run 013), and
the touch stage is the longest path of the lane. The set select of the touch
stage is held in four copies, each selecting eight list entries.

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
two-flop synchronizers, which ``test_mode`` makes transparent. The only signals
that cross between the clock domains are the register port's request and
acknowledge levels, each through a two-flop synchronizer. The address, data
and read data that go with them are held still in registers while the levels
are up. ``rst_n`` also resets the port's handshake, so an access in flight is
performed again after its release. The held fields are loaded once an access,
under a flag that only ``cfg_rst_n`` (through a synchronizer of its own) and the
fall of ``cfg_req`` clear, so the access performed again is the one that was
acknowledged.

Rules settled by the protocol models
------------------------------------

The Murphi models of row ownership and of the lane pipeline
(``make model``) settled these points, and the protocol model notes give the
details.

* A node is granted only from a bank's ready slot, after its link read has
  returned. While a bank's link read is outstanding the bank takes no frees,
  so the head cannot move under the read.
* The pool is empty when no bank has a ready node, every free-list count is
  zero and no link read is outstanding.
* A set writes back only once its load is complete. An empty last step needs
  no column, so it can be taken before the load ends.
* A waiting readout blocks later bursts to its row from the moment it asks for
  the row.
* The stage ahead of the merge loop can hold more runs than one step, because
  stored runs between the step's runs stay inside its span, so its registers
  are sized to the list plus a step.

Error flag
----------

``STATUS`` bit 5 (``ERROR``) and ``ID`` 0x4642_4502 came with release 1.5 as a
metal-only change of release 1.4, wired from spare cells (tag ``v1.5``, commit ba77577, whose
specification gives the change's nets, gates and wiring). Since release 1.6
they stand in the RTL.

``ERROR`` is set in the cycle in which ``ROW_ERRORS``, ``INDEX_ERRORS``,
``INCOMPLETE_ROWS`` or ``DROPPED_BURSTS`` counts, and held. ``rst_n`` and
``CLEAR`` clear it with the counters, and a clear wins over a count in the same
cycle, as it does for the counters. ``cfg_rst_n`` alone leaves it as it is.
Until a counter wraps, ``ERROR`` reads 1 exactly when one of the four counters
is not zero. In RTL terms the register is ``u_regs.error_flag``, with next
state ``!dp_clear && (error_flag || row_error_event || index_error_event ||
|incomplete_events || dropped_event)`` and an asynchronous reset by the core
reset.
