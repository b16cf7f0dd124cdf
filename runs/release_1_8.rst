Release 1.8
===========

Release 1.8 of Tamandua-FBE is the commit that adds this record (git tag
``v1.8``). It changes two cases of the register port, which the interface note
gives (sections Commands and Resets):

* A second ``READOUT`` held behind a readout of a row whose burst is open makes
  the block close that burst, as ``CLOSE`` does, once every beat taken has left
  the input and ``fail_valid`` has been low for 64 cycles. The port is no
  longer held for good behind a burst whose ``fail_last`` was lost.
* An access performed again after ``rst_n`` uses the ``cfg_we``, ``cfg_addr``
  and ``cfg_wdata`` that it was acknowledged with.

The interface note also states thirteen points that a reader verifying from
the ports had to guess, and corrects the row-list rule. Both outlines were laid
out again on the flow of commit 509284e (runs 057 and 058), whose ECO stage now
also keeps trunk corners at the rule's spacing and restores a port buffer that
setup repair took away. ``ID`` stays 0x4642_4502. Later commits add records
and the README, none of which the build reads.

Runs
----

Each outline was signed off in its own clone with ``make signoff
SIGNOFF_ARGS=--record`` on the build that the fixed flow made; fresh clones of
509284e rebuild both routed DEFs byte for byte. Both clones were then brought
to commit 6c56776, which commits the rows of ``runs/signoff.csv``, and each
release run judged its clone's build, one after the other.

=================================================================  ========  ========  ====  ============================================
Run                                                                Commit    Time (s)  Exit  Verdict
=================================================================  ========  ========  ====  ============================================
``make signoff SIGNOFF_ARGS=--record`` (run 057, 4:1)              904d506   1,279     0     ``SIGNOFF PASS fbe: 29 passed``;
                                                                                             10 of 10 steps
``make signoff OUTLINE=2to1 SIGNOFF_ARGS=--record`` (run 058)      509284e   1,238     0     ``SIGNOFF PASS fbe_2to1: 29 passed``;
                                                                                             10 of 10 steps
``signoff run signoff/fbe.toml --release``                         6c56776   1,161     0     ``SIGNOFF PASS fbe: 30 passed``
``signoff run signoff/fbe_2to1.toml --release``                    6c56776   1,112     0     ``SIGNOFF PASS fbe_2to1: 30 passed``
=================================================================  ========  ========  ====  ============================================

The times of ``make signoff`` are the sums of their steps. Run 057 was signed
off on commit 904d506's flow; the port buffer step of 509284e finds nothing to
do on the 4:1 build, whose routed DEF it leaves byte-equal. Each release run's
``record`` check compared 22 figures with the committed rows and passed, and
each noted that the kit's extra DRC rules are not run for a release of over
10,000 cells. CI ran on commit 6c56776 beside the release runs and passed 15
of 15 steps in 1,401 s (``runs/ci.rst``).

::

   SIGNOFF PASS fbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: die_area_um2=5.7761e+06 cell_area_um2=2.3105e+06 wire_length_um=1.0095e+07
     power_mw=60.912 setup_slack_ns=0.083496 hold_slack_ns=0.12584

::

   SIGNOFF PASS fbe_2to1: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: die_area_um2=5.7507e+06 cell_area_um2=2.2748e+06 wire_length_um=9.998e+06
     power_mw=61.282 setup_slack_ns=0.089217 hold_slack_ns=0.12853

Open
----

* Placed cells, cell area and power miss their targets on both outlines:
  135,390 and 132,084 cells against at most 118,000, 2.3105e6 and 2.2748e6 um2
  against 2.16e6, and 60.91 and 61.28 mW against 60.2. Each stands in
  ``signoff/pending`` under its own key with its best figure and what was
  tried.
* Lane 0 of the 4:1 placement is crowded; the trunk mend of the route stage does
  not settle it and the ECO's mend clears the rest.
* The weaknesses of the new testbench cases and the unit control bench's
  failing case are listed in the README.
* CI checks the derivative to placement only; ``make signoff OUTLINE=2to1``
  runs the rest.
