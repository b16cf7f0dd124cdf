CI runs
=======

``.ci/run`` was run end to end in a fresh clone, with an empty ``HOME`` and
``CI_THREADS=4`` (the default is 8), while another full build used eight
threads on the same machine.

=======  ========  ========  =========  =======================================
Commit   Steps     Result    Time (s)   Note
=======  ========  ========  =========  =======================================
7b781cd  8         stopped   n/a        stopped by hand in the flow step, when
                                        a stage of another build was stopped by
                                        its script name
13b03bd  8         7 of 8    1275       the floorplan check's bad case expected
                                        the old aspect message; fixed in 38c84e9
38c84e9  8         8 of 8    1442       the build of runs 013 and 014
e9ceae6  8         8 of 8    1557       the build of run 015; commit 0a2029e,
                                        signed off in run 016, changed only
                                        the ECO stage after it
4ea91a8  10        6 of 10   1168       lane and latency steps added; the ECO
                                        stopped on DRT-0073 in its tap pass,
                                        as in run 021's first build, and the
                                        flow gate, floorplan check and
                                        equivalence failed with it
9cdebb7  10        10 of 10  1338       the layout of run 021's second build
9fdaaff  10        10 of 10  1195       release 1.1's flow (run 023) and its
                                        documents
3b72ddc  10        10 of 10  1676       release 1.2's flow (run 028), beside
                                        the release run and another full build
4e76352  10        9 of 10   n/a        the floorplan check's swapped-settings
                                        case expected the old outline's aspect
                                        (4.0002); fixed in 34d9ded
34d9ded  10        10 of 10  1451       the head's flow (run 032)
47b64b0  10        10 of 10  1264       the SRAM tap drivers (run 034), beside
                                        run 034's build
ded84f9  10        10 of 10  1403       SRAM gate areas at Metal2 and the
                                        ECO's antenna pass (run 036), beside
                                        run 036's build
2fe2199  10        10 of 10  1661       release 1.4's trunk clearance and
                                        second-run case (run 039), beside its
                                        release run; a first try on the same
                                        commit stopped when the disk filled
cee7649  11        11 of 11  1549       the metal-only change's function
                                        checks on the patched copies added
                                        beside the other steps
22adf5f  11        11 of 11  1887       release 1.5's layout (run 044) and the
                                        views target, beside run 044's release
                                        run
08f7d65  11        11 of 11  1860       the count-meets-CLEAR case and the
                                        mutants of the new logic, beside
                                        sign-off's function checks on run
                                        044's build
d7475e5  11        stopped   n/a        release 1.6's first flow: the
                                        floorplan check's bad-settings case
                                        expected the old aspect message; the
                                        run was stopped with run 048
0ea8b1b  11        11 of 11  1476       release 1.6, beside run 049 at eight
                                        threads; the error and ID cases run
                                        on ``rtl/``
066c9be  11        11 of 11  1378       the release commit of release 1.6,
                                        alone on the machine
b1efdd4  15        15 of 15  1227       release 1.7, with the 2:1 derivative's
                                        placement, placed floorplan check, bad
                                        cases and early sign-off beside the
                                        4:1 flow, and the 4:1 release run
                                        beside it
=======  ========  ========  =========  =======================================

Steps of the run on 9cdebb7, with their times in seconds:

::

   PASS  function (354 s)
   PASS  lane (1 s)
   PASS  latency (20 s)
   PASS  flow (824 s)
   PASS  flow_gate (0 s)
   PASS  flow_gate_case (0 s)
   PASS  floorplan_check (3 s)
   PASS  floorplan_check_cases (4 s)
   PASS  equivalence (43 s)
   PASS  early (87 s)
   ci: 10 passed, 0 failed

Steps of the run on e9ceae6, with their times in seconds:

::

   PASS  function (402 s)
   PASS  flow (983 s)
   PASS  flow_gate (0 s)
   PASS  flow_gate_case (0 s)
   PASS  floorplan_check (4 s)
   PASS  floorplan_check_cases (4 s)
   PASS  equivalence (52 s)
   PASS  early (109 s)
   ci: 8 passed, 0 failed

The 22 minutes of the run on 9cdebb7 stay under the aim of 30 minutes and well
under the limit of 180 minutes. The lane testbench and the latency probe added
21 s.

In the runs on 22adf5f and 08f7d65, the metal-only change's function checks ran
in the background beside the flow and ended last, 1,882 s and 1,856 s after
their start, each beside a sign-off run of eight threads, which put the whole
run 31 minutes long, over the aim of 30 minutes. Its steps:

::

   PASS  function (523 s)
   PASS  lane (0 s)
   PASS  latency (22 s)
   PASS  flow (1193 s)
   PASS  flow_gate (0 s)
   PASS  flow_gate_case (0 s)
   PASS  floorplan_check (3 s)
   PASS  floorplan_check_cases (5 s)
   PASS  equivalence (40 s)
   PASS  early (96 s)
   PASS  eco_function (done 1882 s after its start)
   ci: 11 passed, 0 failed

The run on b1efdd4 (release 1.7) added the derivative's four steps, which ran
in the background at four threads from the start and took 178 s of their own,
so the whole run stayed at 20 minutes, under the aim of 30. Its steps:

::

   PASS  function (367 s)
   PASS  lane (0 s)
   PASS  latency (14 s)
   PASS  flow (738 s)
   PASS  flow_gate (0 s)
   PASS  flow_gate_case (0 s)
   PASS  floorplan_check (2 s)
   PASS  floorplan_check_cases (5 s)
   PASS  equivalence (31 s)
   PASS  early (67 s)
   PASS  error_id_cases (done 1224 s after its start)
   derivative outline (done 1224 s after its start):
     PASS  derivative_place (76 s)
     PASS  derivative_floorplan_check (3 s)
     PASS  derivative_floorplan_check_cases (5 s)
     PASS  derivative_early (94 s)
   ci: 15 passed, 0 failed

The derivative's count line gives the time at which CI waited for it, after
the error cases; its steps ended long before.

The run on 6c56776 (release 1.8, records commit after the layouts) ran in a
fresh clone with an empty HOME at four threads, beside both release runs, and
passed 15 of 15 in 1,401 s::

   PASS  function (317 s)
   PASS  lane (1 s)
   PASS  latency (17 s)
   PASS  flow (939 s)
   PASS  flow_gate (0 s)
   PASS  flow_gate_case (0 s)
   PASS  floorplan_check (3 s)
   PASS  floorplan_check_cases (3 s)
   PASS  equivalence (32 s)
   PASS  early (87 s)
   PASS  error_id_cases (done 1399 s after its start)
   derivative outline (done 1399 s after its start):
     PASS  derivative_place (55 s)
     PASS  derivative_floorplan_check (1 s)
     PASS  derivative_floorplan_check_cases (4 s)
     PASS  derivative_early (83 s)
   ci: 15 passed, 0 failed
