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
38c84e9  8         8 of 8    1442       the commit whose build was signed off
=======  ========  ========  =========  =======================================

Steps of the passing run, with their times in seconds:

::

   PASS  function (369 s)
   PASS  flow (932 s)
   PASS  flow_gate (0 s)
   PASS  flow_gate_case (0 s)
   PASS  floorplan_check (3 s)
   PASS  floorplan_check_cases (3 s)
   PASS  equivalence (43 s)
   PASS  early (89 s)
   ci: 8 passed, 0 failed

The 24 minutes stay under the aim of 30 minutes and well under the limit of
180 minutes.
