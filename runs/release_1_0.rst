Release 1.0
===========

Release 1.0 of Tamandua-FBE is commit 40bc172 (git tag ``v1.0``). Its build
inputs are those of commit 0a2029e; 40bc172 adds the sign-off figures that
``--record`` wrote.

Runs
----

Both ran in one clone, built from an empty folder at commit e9ceae6 (run 015)
and brought to 0a2029e, which changed the ECO stage alone.

================================================  ==========  ========  ====================================
Run                                               Time (s)    Exit      Verdict
================================================  ==========  ========  ====================================
``make signoff SIGNOFF_ARGS=--record`` (run 016)  1,843       2         ``SIGNOFF PASS fbe: 28 passed``;
                                                                        own checks: 9 passed, 1 failed
``signoff run signoff/fbe.toml --release``        1,341       0         ``SIGNOFF PASS fbe: 29 passed``
================================================  ==========  ========  ====================================

The verdict lines:

::

   SIGNOFF PASS fbe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fbe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` exits with 2 because one of its own checks, the trunk check,
fails.

Skipped, not applicable or open
-------------------------------

* Trunk check (own check, exit criterion 2): failed, and listed in
  ``signoff/pending`` with run 016's figures (148 wires off Metal4 and Metal5,
  47 pieces under double width, one unloaded leaf net without wire). Three
  structural attempts did not remove the misses (run 012).
* lock: not applicable in the project's checkout, which has no locked folder
  beside it; the locked limits are copied into ``signoff/fbe.limits.toml``.
* frozen, rebuilt, levels and faults: not applicable, since the configuration
  freezes nothing, lists no committed view to rebuild, has no hardened macro
  of its own and lists no planted fault.
* record: not applicable in the ``make signoff`` run, which wrote the figures;
  passed in the release run, 22 of 22 figures within their bounds.
* drc: the kit's extra rules were not run, as for every release of over 10,000
  cells, and the SRAMs are black boxes in DRC and LVS.
* Five mutants survive (see the README's open points).
