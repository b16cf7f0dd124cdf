Tamandua-FBE interface
======================

Tamandua-FBE captures fail beats from the comparator array, keeps for each of
1,024 rows a sorted list of at most 32 column runs, and returns a row's list to
the host on request. This note gives what is seen at the ports and registers,
in enough detail to verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 150 MHz. Every port except the register port is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer in the ``clk`` domain.
   * - ``cfg_clk``
     - in
     - Register port clock, asynchronous to ``clk``. It may run at any
       frequency up to 50 MHz and may stop between accesses.
   * - ``cfg_rst_n``
     - in
     - Register port reset, active low, same scheme in the ``cfg_clk`` domain.
   * - ``test_mode``
     - in
     - Held at 1 during scan test. It makes both reset synchronizers
       transparent. Held at 0 in functional use.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional use.
   * - ``scan_in[30:0]``, ``scan_out[30:0]``
     - in, out
     - Scan chains. Chains 0 to 29 are in the ``clk`` domain and chain 30 is in
       the ``cfg_clk`` domain. They are stitched in the layout, so the RTL
       drives ``scan_out`` low.

Fail input
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fail_valid``
     - in
     - A beat is offered.
   * - ``fail_ready``
     - out
     - The block takes the beat in this cycle. Low in reset, during the sweep
       and while a clear is in progress.
   * - ``fail_mask[127:0]``
     - in
     - Column fail mask. Bit ``i`` is column ``128 * fail_beat + i``.
   * - ``fail_row[9:0]``
     - in
     - Row address.
   * - ``fail_beat[4:0]``
     - in
     - Beat index, which selects the 128-column window.
   * - ``fail_last``
     - in
     - Last beat of a burst.

A beat is transferred in a cycle in which ``fail_valid`` and ``fail_ready`` are
both high, and in no other cycle. The comparator may withdraw or change a beat
that has not been taken. A burst is a sequence of beats for one row with rising
beat index. A burst ends after a beat with ``fail_last`` set. It also ends,
without that flag, when the next beat has another row or a beat index that is
not higher than the previous one. The first of these cases is counted in
``ROW_ERRORS`` and the second in ``INDEX_ERRORS``. A beat that has another row
and an index that is not higher is counted in ``ROW_ERRORS`` alone. The new
beat starts a new burst. In either case ``fail_ready`` is low for one cycle
while the open burst is closed. If the new beat is taken in cycle 0, one more
beat can be taken in cycle 1 and ``fail_ready`` is low in cycle 2, or later
while beats taken before the new beat are held up. The ``CLOSE`` command ends
an open burst without a further beat, and ``fail_ready`` is then low for one
cycle too.

Beats need not be dense. An all-zero mask is legal and carries no runs. Bursts
of one row may repeat, and each merges into the stored list in the order in
which the bursts were sent.

Readout
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rd_valid``
     - out
     - A readout word is offered.
   * - ``rd_ready``
     - in
     - The host takes the word in this cycle.
   * - ``rd_data[63:0]``
     - out
     - Readout word.

A ``READOUT`` command returns one header word followed by ``ceil(runs / 2)``
run words. ``rd_valid`` stays high and ``rd_data`` stays stable until the word
is taken. The host can hold ``rd_ready`` low for any time; capture goes on.

.. list-table:: Readout word
   :header-rows: 1

   * - Bits
     - Header word
     - Run word
   * - 63:62
     - ``2'b10``
     - ``2'b01``
   * - 61
     - last word of the row
     - last word of the row
   * - 49:48
     - row state (0 listed, 1 full-row fail, 2 incomplete)
     - 0
   * - 48
     - (state bit 0)
     - second run valid
   * - 47:24
     - 0
     - second run, ``{start[11:0], end[11:0]}``
   * - 41:32
     - row
     - (part of second run)
   * - 23:0
     - bits 5:0 hold the run count (0 to 32)
     - first run, ``{start[11:0], end[11:0]}``

A run is a maximal set of adjacent failing columns, from ``start`` to ``end``
inclusive. Runs come in ascending column order, two to a word. A row with no
runs, a full-row fail and an incomplete row each give the header word alone,
with the last flag set and a run count of 0. Unused bits are 0.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cfg_req``
     - in
     - Request, four-phase.
   * - ``cfg_we``
     - in
     - Write when high, read when low.
   * - ``cfg_addr[11:0]``
     - in
     - Byte address. Bits 1:0 are ignored.
   * - ``cfg_wdata[31:0]``
     - in
     - Write data.
   * - ``cfg_ack``
     - out
     - Acknowledge, four-phase.
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, valid while ``cfg_ack`` is high after a read.

All register port inputs are sampled on ``cfg_clk``. The host raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and keeps
them stable until ``cfg_ack`` rises. The block performs the access in the
``clk`` domain and raises ``cfg_ack``. The host drops ``cfg_req``, and the block
then drops ``cfg_ack``. A new request may start once ``cfg_ack`` is low. The
acknowledge takes about eight ``cfg_clk`` cycles at the nominal clocks. A write
is performed when it is acknowledged, except where a command below says that
it waits. The command times below are counted from the rise of ``cfg_req``. A
synchronizer that resolves late can add one ``clk`` cycle to them, and a
request raised less than two ``cfg_clk`` cycles after the previous ``cfg_ack``
fell can wait up to two ``cfg_clk`` cycles more.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4642_4502 from release 1.5, 0x4642_4501 in releases 1.0 to 1.4
   * - 0x004
     - ``STATUS``
     - RO
     - See below.
   * - 0x008
     - ``CONTROL``
     - WO
     - Bit 0 ``CLEAR``, bit 1 ``CLOSE``. Write 1 to issue. With both set
       the clear acts alone. Bits 31:2 are ignored. Reads return 0.
   * - 0x00C
     - ``READOUT``
     - WO
     - Bits 9:0 give the row to read out. Bits 31:10 are ignored. Reads
       return 0.
   * - 0x010
     - ``BEATS``
     - RO
     - Beats accepted.
   * - 0x014
     - ``BURSTS``
     - RO
     - Bursts started.
   * - 0x018
     - ``ROW_ERRORS``
     - RO
     - Bursts ended by a row change.
   * - 0x01C
     - ``INDEX_ERRORS``
     - RO
     - Bursts ended by a beat index that did not rise.
   * - 0x020
     - ``FULL_ROWS``
     - RO
     - Rows made full-row fails.
   * - 0x024
     - ``INCOMPLETE_ROWS``
     - RO
     - Rows made incomplete by pool exhaustion.
   * - 0x028
     - ``DROPPED_BURSTS``
     - RO
     - Bursts dropped because their row was a full-row fail or incomplete.
   * - 0x02C
     - ``FREE_NODES``
     - RO
     - Nodes in the free pool, 0 to 2,048.

The counters are 32 bits wide, wrap, and are cleared by ``rst_n`` and by
``CLEAR``. During traffic a counter can lag its events by some cycles. Every
counter is exact once ``IDLE`` reads 1. Other addresses read 0 and ignore
writes.

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 0
     - ``SWEEP``
     - The sweep after a reset or a clear is in progress.
   * - 1
     - ``IDLE``
     - No beat is in the block, no burst is open, every lane has written its
       rows back, and no sweep or clear is in progress.
   * - 2
     - ``READOUT_BUSY``
     - A readout is waiting, copying or streaming.
   * - 3
     - ``BURST_OPEN``
     - The last beat accepted did not end its burst.
   * - 4
     - ``CLEAR_BUSY``
     - Set from the arrival of a ``CLEAR`` write until the sweep that
       follows it has ended.
   * - 5
     - ``ERROR``
     - From release 1.5 (reads 0 before). Set in the cycle in which
       ``ROW_ERRORS``, ``INDEX_ERRORS``, ``INCOMPLETE_ROWS`` or
       ``DROPPED_BURSTS`` counts, and held. Cleared with the counters by
       ``rst_n`` and by ``CLEAR``, which wins over a count in the same cycle.
       ``cfg_rst_n`` alone leaves it. Until a counter wraps it reads 1 exactly
       when one of the four counters is not zero.
   * - 10:8
     - ``LANES``
     - Number of merge lanes.

``STATUS`` bits that the table does not list read 0.

Commands
--------

``READOUT``
   The row's list is taken as it stands once no lane holds the row, copied into
   the readout buffer and then streamed. A burst that was sent before the
   command may or may not be in the list, unless the host waited for ``IDLE``.
   While a readout is waiting, copying or streaming, a second ``READOUT`` write
   is not acknowledged until the first has finished streaming. A readout of a
   row whose burst is open waits until the burst ends. If a second ``READOUT``
   write is held behind it, the block closes that burst as ``CLOSE`` does, once
   every beat taken has left the input and ``fail_valid`` has been low for 64
   cycles in a row, so the first readout goes on and the port is freed when it
   has streamed. A readout written during the sweep is acknowledged as usual
   and starts after the sweep has ended.

``CLEAR``
   The write is acknowledged when the clear takes effect, after any readout
   copy in progress has ended. Beats accepted before the acknowledge are lost.
   ``fail_ready`` goes low at most 2 ``cfg_clk`` cycles and 4 ``clk`` cycles
   after ``cfg_req`` rises and stays low until the sweep that follows has
   ended. The rest of a burst that was open is captured as a new burst. A
   readout that has started copying finishes its copy and streams to its end
   from its own buffer. A readout that had not started copying is performed
   after the sweep, on the cleared bitmap, and sees the row before or after any
   burst to it taken after the sweep. A clear written during the sweep waits
   for the sweep to end.

``CLOSE``
   Ends an open burst as if its last beat had carried ``fail_last``. The burst
   is closed behind the beats already accepted. ``fail_ready`` is then low for
   one cycle, at most 2 ``cfg_clk`` cycles and 5 ``clk`` cycles after
   ``cfg_req`` rises, or later while beats taken before the command are held
   up. With no burst open it does nothing. Neither error counter counts it.

Row lists
---------

Each row is in one of four states: empty, listed, full-row fail or incomplete.
A reset or a clear makes every row empty.

A burst merges its runs into the row's list by interval union, in which
overlapping and adjacent runs join. The runs of each beat are merged in groups
of up to four runs in column order. If the list holds more than 32 runs after
any group, the row becomes a full-row fail, even if a later beat would join
runs again. A full-row fail keeps no list, and every later burst to it is
dropped until a reset or a clear.

A list is stored in nodes of two runs each, 2,048 nodes in all, shared by every
row. A list that is written back reuses the nodes it was loaded from. If it
needs more nodes than it held and the pool cannot supply the extra nodes at
writeback, the row becomes incomplete. An incomplete row also keeps no list,
and every later burst to it is dropped until a reset or a clear, so that the
mark that data were lost is never overwritten. When the pool runs short while
several rows are written back at once, which of them become incomplete, and how
many, is free. Nodes that other writebacks hold do not count as in the pool. A
row that is not marked incomplete is always exact.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two bursts to one row
     - Merged in the order sent. The second waits until the first is written
       back.
   * - A burst and a readout of one row
     - The readout sees the list before or after the burst, and never a part
       of it. If the readout waits for the row, later bursts to that row wait
       behind it.
   * - A readout of a row whose burst is open
     - The readout waits for the end of the burst, which ``CLOSE`` gives. With
       a second ``READOUT`` write held behind it, the block closes the burst
       itself, as stated for ``READOUT``.
   * - Bursts to other rows while a row is held
     - Bursts are assigned to lanes in the order sent, so a burst to a held
       row also delays later bursts to other rows.
   * - List walks of several lanes and the readout on one node bank
     - The order in which the bank serves them is free, from the first request
       after a reset or a clear on. It changes only the cycles in which list
       loads and readout copies end. The lists, the row states and the
       counters do not depend on it.
   * - Node writes of several lanes to one node bank
     - The order in which the bank takes them is free, from the first write
       after a reset or a clear on. A lane writes its row's directory entry
       only after all its node writes have been taken, so no list, row state
       or counter depends on the order.
   * - Several lanes that need a node from the free pool
     - One lane is granted a node a cycle, in an order that is free, from the
       first request after a reset or a clear on. Which nodes a list takes is
       free as well. While the pool holds enough nodes, the lists, the row
       states, the counters and ``FREE_NODES`` at ``IDLE`` do not depend on
       the order. When it runs short, the order decides which rows become
       incomplete, as stated under Row lists.
   * - ``CLEAR`` and a readout
     - As stated for ``CLEAR``.
   * - ``CLOSE`` and a beat in the same cycle
     - The beat is taken first if it is accepted in an earlier cycle than the
       command's write. Otherwise the command closes the burst and the beat
       starts a new one.

Resets
------

``rst_n`` alone
   The core is reset. Every row becomes empty, the counters clear and any
   readout in progress is lost, with ``rd_valid`` low from the assertion.
   ``fail_ready`` stays low until the sweep after the release has ended. It
   rises with the 259th rising edge of ``clk`` after the release, where edge 1
   is the first edge that samples ``rst_n`` high, so the first beat is taken
   at edge 260 at the earliest. A release too close to an edge can add one
   cycle in the synchronizer. ``rst_n`` also resets the register port's
   handshake, so ``cfg_ack`` goes low at once. A register access that arrives,
   or is in flight, while ``rst_n`` is asserted is performed after the release:
   ``cfg_ack`` stays low until then. An access that was already acknowledged when
   ``rst_n`` asserts, with ``cfg_req`` still high, loses its ``cfg_ack`` early
   and is performed a second time after the release, with the ``cfg_we``,
   ``cfg_addr`` and ``cfg_wdata`` that it was acknowledged with, even if the
   host has changed them since. The host therefore drops ``cfg_req``, for at
   least one rising edge of ``cfg_clk``, and repeats no command after a core
   reset.

``cfg_rst_n`` alone
   The register port is reset and ``cfg_ack`` goes low. Capture and readout go
   on. A write that was in flight may or may not have been performed, so the
   host repeats it after the release.

Latency
-------

For an idle block and a burst to a row of N stored nodes, the runs of the
burst's first beat reach the lane's merge port at most 8 cycles after the beat
is accepted when N is 0. For N above 0, a beat is merged once the list has been
loaded past its column window, and the list takes 2N + 1 cycles to load from
the lane's start.

Data formats
------------

A node is 64 bits. Bits 23:0 hold the first run and 47:24 the second, each as
``{start[11:0], end[11:0]}``. Bits 58:48 hold the next pointer, with the bank
in bits 58:56 and the index in bits 55:48. Bit 59 is set when the second run is
valid. Bits 63:60 are 0.

A directory entry is 16 bits. When bit 15 is set the row is listed, bits 14:11
hold the node count less one and bits 10:0 the head pointer. When bit 15 is
clear, bits 1:0 hold the state (0 empty, 1 full-row fail, 2 incomplete) and the
other bits are 0.
