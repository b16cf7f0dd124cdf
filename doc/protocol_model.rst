Protocol models
===============

Two Murphi models check the parts of Tamandua-FBE in which requests meet on
one row or one node: the row ownership protocol between the directory, the
lanes, the crossbar, the free lists and the readout walker, and the lane
pipeline that reads a row's list and writes it back. Both are checked by
explicit state search with Rumur, whose generated C is compiled with ``-O2
-mcx16``.

.. code-block:: sh

   make -C model model          # both models, fails on any error or after 300 s each
   make -C model model-faults   # every fix switched off in turn, each must fail

Rumur comes from the Debian package ``rumur`` (2025.02.02 was used). Outputs,
logs and counterexample traces go to ``build/model/``. The verifiers run two
threads (``MODEL_THREADS``).

Row ownership model
-------------------

``model/fbe_ownership.m`` is a message model. Every unit holds its own state,
and every handshake of the unit interfaces in the specification is a rule that
fires when its sender offers it. A unit that gets a message its state does not
expect (node data with no load in progress, a link read the free list did not
start, a merge step for a burst the lane does not hold) stops the search with
an error.

The model has 2 rows, 2 lanes with two buffer sets each, 3 nodes in 2 banks, a
readout walker and the clear command. The host sends 3 bursts, 1 readout and 1
clear in any order. Lists keep at most 2 nodes, so two full lists do not fit
in the pool and a writeback can run it dry.

The following are modelled as messages or handshakes:

* burst queue, lane assignment and lane start with the stored head and node
  count,
* list walks for each lane and for the walker, with node data returned in list
  order,
* node writes, taken by the bank in any order against the other requesters,
* allocation from a ready slot, release of nodes, and the posted link writes
  and link reads of each bank's free list in its own port queue,
* writeback with release of the hold,
* readout request, grant with the entry, copy and release,
* ``dp_clear`` with the sweep that follows it.

Bank arbitration is left free, so every priority order is covered. The merge
itself is not modelled. When a burst's last step reaches its lane, the model
chooses the new list length (1 or 2 nodes) or an overflow into a full-row
fail. Every node write carries a tag that holds the row, the burst and the
position in the list. The tags are used only by the checks.

.. list-table:: Checks of the ownership model
   :header-rows: 1

   * - Check
     - Kind
   * - A row is held by at most one buffer set or copying walker
     - invariant
   * - Every node is in exactly one list: a row's stored list, a buffer set past
       its merge, or a bank's free list counted with its queued link writes
     - invariant
   * - Every listed row that no lane is rewriting has a chain of nodes tagged
       with its last writeback
     - invariant
   * - An incomplete row keeps its mark until a clear
     - invariant
   * - A lane loads, and the walker copies, exactly the list written back last
     - assertion on node data
   * - Bursts of one row reach their lane in the order sent
     - assertion at lane start
   * - No reachable state has work pending and no rule enabled
     - stuck-state detection
   * - From every state, all bursts, readouts and clears can finish
     - liveness
   * - Eleven collision cases are reached, among them a lane holding two rows,
       a readout copying during a writeback, pool exhaustion and a clear
       waiting for a copy
     - cover

Decisions in the ownership model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification leaves these points open. We chose the following:

* Each bank's free list keeps one ready slot. It reads the link of its head
  into that slot ahead of need, and it grants only from the slot.
* A bank's free list takes no free while its link read is outstanding, because
  a free moves the head that the read is working on.
* A link write from the free list writes only the next field of the node.
* ``pool_empty`` holds when no ready slot is filled, every free-list head is
  empty and no link read is outstanding. Nodes that another lane has not yet
  returned do not count.
* A lane returns its surplus nodes after its last node write and before its
  writeback.
* A lane takes a start only while neither buffer set is loading or merging.
* A readout that waits for its row blocks later bursts to that row from the
  cycle it asks.
* A clear takes effect at once unless a readout is copying, and then as soon
  as the copy ends. A readout that waits keeps its command and asks again
  after the sweep.

Lane pipeline model
-------------------

``model/fbe_lane_pipe.m`` steps one lane cycle by cycle. It contains both
buffer sets, the list load at one node every two cycles (a node can also be
held back by its bank), the stage ahead of the loop, the one-cycle merge loop
with its boundary entry, and the writeback at one node a cycle. Only the stall
and the bypass that the specification states are modelled:

* a step is taken only once the load has passed its highest column, which the
  model reads as "the last loaded run ends at or above that column, or the
  load is complete",
* the boundary entry ``last`` of the previous step is joined with the first
  run ``R[0]`` of the next step's union, and with nothing else.

The stage ahead computes a step's union against the list as it stood before
the previous step. It gives the range of entries that the step spans (entries
wholly below it, and entries up to one column above its top) and the union of
the step with that range. In the next cycle the loop moves this range by the
previous step's shift. If the union's first run touches ``last``, the two are
joined in the place of ``last``. Entries above the range move by the step's
shift. A node that arrives is appended after the loop's result of the same
cycle.

The input is exhaustive within the sizes below. Stored runs are chosen as
their node arrives. Steps are chosen when the extractor offers them, with any
number of empty cycles between them. A burst ends with a data step or with an
empty step, both marked last. A second burst starts on the other buffer set as
soon as the first has merged its last step.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Columns
     - 0 to 7
     - 0 to 4,095
   * - Window of one beat
     - 4 columns
     - 128 columns
   * - Runs in one step
     - 2, and 1 in the second run of the model
     - 4
   * - Run limit of a list
     - 3
     - 32
   * - Stored nodes
     - up to 2
     - up to 16
   * - Bursts
     - 2, the second with one data step
     - any

With windows of 4 columns and steps of 2 runs every beat is one step. The
second run of the model (``STEP_RUNS`` set to 1 by the makefile) covers beats
that span several steps.

.. list-table:: Checks of the pipeline model
   :header-rows: 1

   * - Check
     - Where
   * - The buffer equals the union, computed directly, of the stored runs
       loaded so far and the steps merged
     - after every step and every node
   * - The written list equals that union over the whole burst
     - at writeback, node by node
   * - The row is a full-row fail exactly when the whole list held more than
       3 runs after some step (DR-2)
     - when the last step has merged and the load is complete
   * - A row never becomes a full-row fail early
     - invariant
   * - A step never reaches below the previous step's range, and an entry
       that both steps change is always joined through ``last``
     - assertions in the loop
   * - A stalled step waits for a load that is still coming, and a load waits
       only behind the other set's walk
     - invariants
   * - Seven cases are reached, among them a step merging during its load, a
       join through ``last``, an entry changed by two steps in a row and a
       limit that waits for the last node
     - cover

Decisions in the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The run limit counts the runs still to be loaded. While its list loads, the
  lane knows the stored node count from ``start_nodes`` but not the run count,
  because the last node may hold one run. The lane keeps the largest possible
  total after each step (entries in the buffer plus two runs for every node
  still to come) and settles it when the last node arrives, one lower when that
  node holds one run. A step that leaves more entries than the buffer holds
  makes the row a full-row fail at once.
* The register of the stage ahead holds as many runs as the list plus a step.
  A step spans the entries that lie between its runs, and those stay in the
  union, so the union can hold more runs than the step.
* A set writes back once its last step has merged and its load is complete.
  An empty last step needs no column and can be taken before the load ends.
* The next burst's walk waits until the first burst's load is complete
  (``walk_ready``).
* The older burst has the write port when both sets write back.
* The boundary entry carries the set that it belongs to. It is never needed,
  because the next burst starts only after the last merge, so its first step
  leaves the loop two cycles or more after the previous burst's last step. A
  copy without the set tag passed every check.

Results
-------

The runs below were made with two threads on the build machine.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - ``fbe_ownership``
     - 470,890
     - 2,474,228
     - 32 s
   * - ``fbe_lane_pipe``
     - 973,422
     - 2,436,600
     - 37 s
   * - ``fbe_lane_pipe_single``
     - 763,752
     - 1,928,784
     - 29 s

Every check passes with the design as specified and with the decisions above.
``make model`` takes about two minutes including the compilation of the three
verifiers. The checks of the pipeline model were also seen to fail on copies
without the join, without the shift, with a step taken one column early and
without the count of runs still to load. Those copies are not kept, except the
last, which is the switch ``COUNT_UNLOADED_RUNS``.

Counterexamples
---------------

Each fix that a review made is a constant in its model. With the constant set
to false the model finds the fault again, and ``make model-faults`` checks
that it does. The traces are in ``build/model/*_no_*.log``.

.. list-table::
   :header-rows: 1

   * - Constant
     - Check that fails
     - Trace
   * - ``GRANT_AFTER_LINK_READ``
     - every node is in exactly one list
     - Row 0 holds one node, n. A second burst to row 0 overflows, so its lane
       frees n and the free list posts n's link write. The free list grants n
       again at once to the other lane for row 1, with a second node m. That
       lane's writes win the bank, so n (next m) and m are written and row 1
       is written back with head n. Then the old link write is performed, n's
       next field takes the free list's old head, and m is in no list.
   * - ``CLOSE_COMMAND``
     - no state with work and nothing enabled
     - The last burst of the test loses ``fail_last``. Its lane holds the row
       for good, and a readout of that row waits forever.
   * - ``INCOMPLETE_DROPS``
     - an incomplete row keeps its mark
     - Two rows are written back at once, each needing two of the three
       nodes, so row 1 becomes incomplete. A later burst to row 1 is merged and
       overflows, and the row reads as a full-row fail.
   * - ``CLEAR_WAITS_FOR_COPY``
     - no state with work and nothing enabled
     - A readout waits for its row while a clear arrives. The clear resets the
       walker with the rest of the data path, and the readout never streams.
   * - ``COUNT_UNLOADED_RUNS``
     - full-row decision against the run limit
     - The stored list is [0,0] [5,5] [7,7] in two nodes. After the first node
       the step [3,3] is taken, because the load has passed column 3, and the
       whole list has 4 runs. The next step [4,4] joins [3,3] to [5,5]. A lane
       that counts only its buffer never sees more than 3 runs and writes
       [0,0] [3,5] [7,7] back, where the row must be a full-row fail.

In the first version of the ownership model without the fix, the free list
granted its head before reading the head's link. That gave a shorter trace:
the lane's write overtook the link read, and the bank's remaining free nodes
were lost. The rule of the specification prevents this case too, since it
holds for every node, not only for nodes that were just freed.

At full size these become testbench cases:

* a row whose list is freed by a full-row fail while another lane allocates
  from the same bank under heavy lane writes, followed by a readout of both
  rows and a check of ``FREE_NODES``,
* a final burst with ``fail_last`` dropped, a ``READOUT`` of its row, then
  ``CLOSE``, after which the readout must complete,
* pool exhaustion on one row followed by a burst to that row, which must be
  dropped and counted in ``DROPPED_BURSTS`` while the row stays incomplete,
* a ``READOUT`` waiting for a row held by a lane, then ``CLEAR``, after which
  the readout must stream an empty row,
* the DR-2 burst ([0,0], then [1024,1087]) on a row of 32 single-column runs
  in window 8, whose first beat merges while the list still loads and makes
  the row a full-row fail, and the same burst on a row of 31 such runs in 16
  nodes, which never exceeds 32 runs and stays listed as [0,0] [1024,1087].

What the models leave out
-------------------------

The ownership model has no cycles and no run contents. It leaves out the
extractor and beat framing beyond the end of a burst, merge steps taken during
a load, the register port and its acknowledges, ``rst_n`` (the model starts
after a sweep, and the sweep after a clear is one step), the counters, the
readout words, pointer formats and any list of more than 2 nodes. After a
clear the host sends at most one more burst, since the sweep returns every
unit to the start state. A lost ``fail_last`` is modelled only with the
``CLOSE`` command switched off, because with it an open burst already covers
every choice.

The pipeline model holds one lane. The directory, crossbar and free list are
left out, the start comes from the model, and every node write is taken at
once. Windows of 8 columns with steps of 2 runs were tried on one thread and
stopped after 14 minutes at 2.2 million states. They are left out, so a beat of more runs
than one step is covered only with steps of one run. The second burst carries
one data step, because its own pipeline cases are those of the first burst.
The gate-level depth of the loop is a timing matter and is not modelled.
