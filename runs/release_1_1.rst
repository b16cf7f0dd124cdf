Release 1.1
===========

Release 1.1 of Tamandua-FBE is commit a29f796 (git tag ``v1.1``). Its build
inputs are those of commit 62ff4ae; a29f796 adds the sign-off figures that
``--record`` wrote and the trunk check's pending row.

Runs
----

Both ran in one clone, built from an empty folder at commit a080dd2 and
brought to 62ff4ae, which changed the ECO stage alone (run 023), and then to
a29f796 for the release run.

================================================  ==========  ========  ====================================
Run                                               Time (s)    Exit      Verdict
================================================  ==========  ========  ====================================
``make signoff SIGNOFF_ARGS=--record`` (run 023)  1,874       2         ``SIGNOFF PASS fbe: 28 passed``;
                                                                        own checks: 9 passed, 1 failed
``signoff run signoff/fbe.toml --release``        1,387       0         ``SIGNOFF PASS fbe: 29 passed``
================================================  ==========  ========  ====================================

The verdict lines:

::

   SIGNOFF PASS fbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` exits with 2 because one of its own checks, the trunk check,
fails. ``make clock_cases`` on the same build showed the trunk check and the
clock tree check each failing on their edited databases (2 passed, 0
failed). CI passed 10 of 10 steps on commit 9fdaaff, whose flow is that of
62ff4ae, in 1,195 s (``runs/ci.rst``).

Skipped, not applicable or open
-------------------------------

* Trunk check (own check, exit criterion 2): failed, and listed in
  ``signoff/pending`` with run 023's figures (33 pieces off Metal4 and Metal5,
  66.5 um, and 9 under double width, 2.9 um) and their cause. Three
  structures were tried (runs 017 to 023).
* lock: not applicable in the project's checkout, which has no locked folder
  beside it; the locked limits are copied into ``signoff/fbe.limits.toml``.
* frozen, rebuilt, levels and faults: not applicable, since the configuration
  freezes nothing, lists no committed view to rebuild, has no hardened macro
  of its own and lists no planted fault.
* record: not applicable in the ``make signoff`` run, which wrote the figures;
  passed in the release run, 22 of 22 figures within their bounds.
* drc: the kit's extra rules were not run, as for every design of over 10,000
  cells, and the SRAMs are black boxes in DRC and LVS.
* Four mutants survive with their reasons (run 018).
