Release 1.4
===========

Release 1.4 of Tamandua-FBE is the commit that adds this record (git tag
``v1.4``). Its build inputs are those of commit 2fe2199. The later commits
change records, documents and the layout picture.

It holds the clock trunks' double spacing (0.42 um on Metal4 and Metal5 to every
other net's shape) where the trunks drop to their pins, measures that spacing
in the trunk check, and adds a second-run case to the testbench's readout run
(runs 037 to 039). The RTL is that of release 1.3.

Runs
----

All ran in one clean clone of commit 2fe2199, built from an empty folder, with
the locked folder beside it.

================================================  ==========  ========  ====================================
Run                                               Time (s)    Exit      Verdict
================================================  ==========  ========  ====================================
``make signoff SIGNOFF_ARGS=--record`` (run 039)  2,058       0         ``SIGNOFF PASS fbe: 29 passed``;
                                                                        own checks: 10 passed, 0 failed
``signoff run signoff/fbe.toml --release``        1,465       0         ``SIGNOFF PASS fbe: 30 passed``
================================================  ==========  ========  ====================================

The time of ``make signoff`` is the sum of its steps. The first try of the
release run stopped when the machine's disk filled; the run above is the second,
on the same build.

The verdict lines:

::

   SIGNOFF PASS fbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbe: 30 passed; not applicable: frozen, rebuilt, levels, faults

On the same build ``make trunk_survey`` found no trunk spacing violation after
the ECO (one after detailed routing, mended in the route stage) and ``make
clock_cases`` passed 2 of 2, the trunk check failing on its edited database
with the added signal 0.3 um from a trunk. CI passed 10 of 10 steps on commit
2fe2199 in a fresh clone with an empty HOME, in 1,661 s at four threads
(``runs/ci.rst``).

Against release 1.3
-------------------

=====================================  ==================  ==================
Figure                                 Release 1.4 (039)   Release 1.3 (036)
=====================================  ==================  ==================
Trunk spacing violations               0                   490
Setup, worst                           +0.106 ns           +0.110 ns
Hold, worst                            +0.116 ns           +0.116 ns
Power on the workload, typical         60.28 mW            60.29 mW
Synthesized, placed cells              101,532, 131,344    101,532, 131,347
Utilization                            62.22%              62.21%
Insertion delay, skew at slow          2.367, 0.533 ns     2.370, 0.533 ns
Die area                               5.816 mm2           5.816 mm2
=====================================  ==================  ==================

Setup lost 4 ps on the same worst path, within the spread of a changed route
(run 039). The mutant of the readout buffer's entry 28 still survives, since no
list that a lane writes reaches it; the README lists it as a miss.
