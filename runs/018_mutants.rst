018: surviving mutants, the lane testbench in CI and the latency probe
======================================================================

Five mutants survived the sign-off mutants step in run 016. We repeated that
step on commit 1b8a4cd, whose RTL, ``design.json`` and testbench are those of
run 016 (same checksums in the sign-off report), with ``signoff run
signoff/fbe.toml --only lock,design,bench,mutants``. It drew the same mutants
and the same five survived. The design and the draw stayed as they were.

For each survivor we built the mutated model of the sign-off run with a port
monitor bound in, ran the twelve testbench runs with and without the mutant,
and compared every change of ``fail_ready``, ``rd_valid``, ``rd_data``,
``cfg_ack`` and ``cfg_rdata``. Scratch probes counted how often each mutant's
case is reached. None of this is committed.

Mutant 16, reset synchronizer stage
-----------------------------------

``u_core_reset.stage1`` stuck at 1 releases the core reset one edge early, so
``fail_ready`` rises one edge early after every release of ``rst_n``. It was
the only difference at the ports, and every run showed it. The interface note
said only that the sweep takes about 260 cycles. It now states the edge:
``fail_ready`` rises with the 259th rising edge of ``clk`` after the release,
edge 1 being the first that samples ``rst_n`` high. The testbench checks that
edge at every release, in every run (30 releases in the ``rst`` run). The
mutant now fails all twelve runs, for example::

   BENCH FAIL at 1836.483 ns, cycle 275: clk edge after the rst_n release at which fail_ready rose: expected 259 (0x103), seen 258 (0x102)

Mutants 31, 94 and 106, order of service
----------------------------------------

These three change only which lane goes first when lanes meet on one resource.
Mutant 31 serves lane 2 before lane 1 on bank 2's walk reads after a grant to
lane 0. Mutant 94 freezes bank 5's write order at lane 0 first. Mutant 106
freezes the allocation order of the free list at lane 0 first. The interface
note leaves this order free ("Several lanes and the readout on one node bank":
the order of service is free and does not change any list), and a row that the
pool cannot hold may be any of the rows written back at once.

The testbench reaches every one of these cases. With the design as it is, the
round-robin pick differs from the mutant's pick in these cycles:

====================  ======  ======  =======
Run                   31      94      106
====================  ======  ======  =======
``overflow``          5       39      165
``cfg_rst``           2       7       22
``readout``           0       5       0
``clear``             0       3       85
``framing``           0       2       19
``rst``               0       0       30
``elastic``           0       0       24
``random``, seed 1    0       0       31
``random``, seed 2    0       0       31
====================  ======  ======  =======

With each mutant every run still passes. Every list read back, every counter
and every register read matches the reference model, and the words at the
readout port are the same. What changes is the cycle of later port events,
first a few edges of ``fail_ready`` (run ``overflow`` near edge 18,875 for
mutants 31 and 94), and mutant 106 is even four cycles faster there from edge
10,434. No rule of the interface note fixes those cycles, so a test written
from it cannot tell these mutants from the design. They stay survivors with
this reason. The memory unit testbench bounds a lane's wait for a walk read,
which is the round-robin rule, but the sign-off step runs only the top-level
testbench.

Mutant 105, readout buffer entry 28
-----------------------------------

With ``node_take`` inverted in ``second_here`` of entry 28, that entry no
longer takes the second run of a node that arrives when 27 runs have been
copied. This cannot change the ports in functional use:

* the buffer registers are clocked through a clock gate enabled by
  ``node_take``, so they load only when ``node_take`` is high, and then the
  mutated term is 0
* the design's term differs only for a node taken at a run count of 27, so
  after an odd number of runs
* the lane writeback forms a one-run node only for the final run of a list,
  so every node before the last holds two runs and the count is even at every
  node taken

The mutant would need a stored list with a one-run node before its end, which
nothing writes, or ``scan_en`` high in functional use, which the interface
note rules out. Over the twelve runs the walker took 15,544 nodes, none at an
odd run count, and took a one-run last node at entry 28 (a row of 29 runs) 48
times, so the case of a row whose last node holds one run is covered and
passes with or without the mutant. The traces of all twelve runs are
identical with and without it.

Figures
-------

===========================  =========  ========
Sign-off mutants step        Before     After
===========================  =========  ========
All modules, caught          28 of 30   29 of 30
All modules                  93.3%      96.7%
Control logic, caught        17 of 20   17 of 20
Control logic                85.0%      85.0%
Survivors                    5          4
Bench step                   106 s      111 s
Mutants step                 590 s      562 s
===========================  =========  ========

Before (commit 1b8a4cd)::

   PASS  bench        16 of 16 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 590 s
         pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
         pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
         note: survivor 16 (all): rtl/fbe_reset_sync.sv:12: u_core_reset.stage1 stuck at 1

After (commit 6547bd5)::

   PASS  bench        16 of 16 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 562 s
         pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
         pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors left are 31, 94, 106 and 105, each with its reason above.

Lane testbench in CI
--------------------

``make lane_sim`` runs ``tests/unit/fbe_lane_tb.sv`` in the simulator on the
RTL of ``design.json`` and fails unless its last line counts every case as
passed. It passed 9 of 9 cases. ``make lane_sim_cases`` applies
``tests/cases/lane_adjacent_apart.patch`` to a copy of the RTL, in which a new
run no longer joins a stored run that starts just above its end, and expects
the testbench to fail::

   CASE random_mix: FAIL (10 errors)
   CASE pool_exhaustion: FAIL (13 errors)
   lane: 7 passed, 2 failed

``make check`` now runs it as the step ``lane``, which took 1 s.

Latency probe
-------------

``tb/fbe_latency_probe.sv`` is bound into the top-level testbench and follows
every beat from the edge at which it is taken at ``fail_ready`` to the edge at
which its lane takes its first step. It reads ``dut.u_input`` (``emit_fire``,
``insert_close``, ``start_burst``, ``to_bypass``, ``queue_push``),
``dut.u_directory`` (``burst_valid``, ``burst_ready``, ``s3_valid``,
``a_valid``, ``assign_accept``, ``assign_drop``), ``dut.u_extract``
(``pick_valid``, ``pick_go``, ``pick_done``, ``need_assign``, ``queue_valid``,
``queue_pop``, ``spare_valid``), the merge port (``dut.step_valid``,
``step_ready``, ``step_count``, ``step_runs``, ``start_nodes``) and
``dut.dp_clear``. It checks every step's runs against the beat it matched, and
fails when it loses track, when a beat without contention (specification,
section Latency) needs more than eight cycles, or when no such beat was seen.
The sign-off command refuses a testbench that reaches inside the design, so
the probe is not one of ``design.json``'s testbench files and runs only with
``make latency_sim``, in the simulator, once for each of the twelve runs:

======================  ========  ============  =======
Run                     Measured  On a stored   Largest
                                  list
======================  ========  ============  =======
``workload``            16,385    1             7
``short_burst``         4,097     1             7
``overflow``            1,483     1             7
``readout``             453       2             7
``clear``               649       1             7
``framing``             50        2             7
``rst``                 245       2             7
``cfg_rst``             1,603     1             7
``pool``                6,978     5             7
``elastic``             34        0             7
``random``, seed 1      555       83            7
``random``, seed 2      489       121           7
======================  ========  ============  =======

The largest figure is 7 cycles. A burst's first beat waits one cycle for its
lane assignment, and the beats behind it then pass the input's extra register,
so most beats take 7 and beats after a pause 6. In the workload run the
second pass, whose bursts load stored lists, counts as contended: once a step
waits for its load, older beats stay in the elastic buffer at one beat a
cycle. ``make latency_sim_cases`` applies
``tests/cases/latency_slow_output.patch``, which holds each beat two more
cycles in the input's output register, and expects the probe to fail::

   BENCH FAIL at 5502.783 ns, cycle 825: beat accepted at edge 816 reached its lane 10 cycles later without contention, above 8
   LATENCY FAIL: 12 cycles, above 8

``make check`` runs it as the step ``latency``, which took 15 s, and 24 s in
a second run on a busier machine.

Not run
-------

The whole of ``make check`` was not run, only its two new steps through the
step runner. Sign-off's gate-level runs passed on the new testbench (``signoff
run signoff/fbe.toml --only gatesim``: 24 of 24 items, on the synthesized and
final netlists of the current build), so the release edge holds on the
netlists too, and its coverage step passed with 99.57% of lines and 98.90% of
branches, as before.
