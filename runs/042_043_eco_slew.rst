042 and 043: the metal-only change's slew miss, and spaced branches
===================================================================

Run 042
-------

Run 042 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
6d71fe1 (the build inputs of 9b2e5da), built from an empty folder at eight
threads::

   PASS  build (954 s)
   PASS  feed_points (1 s)
   PASS  metal_eco (77 s)
   PASS  eco_paths (28 s)
   FAIL  signoff (1512 s)
   PASS  clock_tree (23 s)
   PASS  trunks (6 s)
   PASS  current_density (14 s)
   PASS  floorplan_and_scan (2 s)
   PASS  scan_shift (125 s)
   PASS  reset (4 s)
   FAIL  views (64 s)
   signoff: 10 passed, 2 failed

::

   SIGNOFF OPEN fbe_metal_eco (not signed off): 29 passed; open: electrical;
     not applicable: rebuilt, levels, faults, record

``electrical`` was open under the pending row: at the slow corner, in both
modes, bit 1's read data net ``u_regs._1020_`` read 1.059 ns of slew at its
new load (``spare_1_16/A``) and 1.058 ns at its driver (``u_regs._2042_``, a
one-strength o21ai), against 1.0 ns. Run 041 had read 1.013 ns on the same
net; its start and change are not kept, so the cause of the difference is not
known. The branch ran 420 um (243 um of Metal2, 177 um of Metal3) from the
register port to the inverter in cluster 1. Setup was +0.0098 ns (func, slow,
``u_free_list.fl_sweep_busy`` to ``u_regs.acc_rdata[1]``, through that branch,
under the register port's 6 ns crossing budget) and hold +0.116 ns (fast).

The flow's timer on the same routes (``make eco_paths``) read three nets of the
change over the limit at slow: bit 1's read data net 1.08 ns, bit 5's
(``u_regs._0938_``, also a one-strength o21ai, 438 um) 1.02 ns and the ID
select (``net10048``) 1.01 ns; sign-off passed the last two.

``views`` passed 42 of 43 items and failed the netlist proof: the check proved
the changed netlist against release 1.4's RTL, and the change's build folder
had no synthesis stages for the proof's hints. With the patched RTL and release
1.4's synthesis stages, from which every cell but the spares comes, the proof
of the views' netlist passed in 63 s on run 042's build. Commit 794b854 gives
the check both.

Run 043: spacing the branches
-----------------------------

Most of such a branch's capacitance is coupling to the wires on the tracks
beside it. A non-default rule with twice the layer's spacing on Metal2 and
Metal3 (``fbe_eco_spaced``; width as the layer's) keeps both neighbouring
tracks free. Each try below made the change again on run 042's start with the
rule on a set of nets, at four threads, and read the flow's timer; three were
also judged by the sign-off command's ``electrical``, ``slack`` and physical
checks (``--only``):

===  =============================================  ======================================================
Try  Nets under the rule                            Result
===  =============================================  ======================================================
a    every net of the change with a one-strength    bit 1 passed; bit 5's branch took a 110 um detour past
     driver (13)                                    cluster 1 (551 um) and read 1.035 ns at sign-off
b    those of (a) with a new load over 300 um       bit 5 again 551 um, flow 1.11 ns
     away (11)
c    as (b), the ruled nets routed first and        bit 5's route unchanged (551 um); five Min Area marks
     alone                                          on temporary branches in the first pass; dropped
d    bit 1's read data net and the ID select        bit 1 446 um, bit 5 (unruled) 438 um; sign-off:
                                                    ``electrical`` passed, worst slew 0.972 ns (bit 5's
                                                    load); ``slack`` passed, setup +0.106 ns, hold
                                                    +0.116 ns; ``antenna`` and ``frozen`` passed
e    bit 1, bit 5 and the ID select                 bit 5 549 um; flow bit 1 1.04 ns, bit 5 1.02 ns
f    as (e) and as (b), with the rule on Metal3     flow bit 1 1.05 and 1.17 ns
     alone
g    as (e), the rule set after global routing      guides ignore it; bit 1 478 um, flow 1.07 ns, ID
                                                    select 1.03 ns
===  =============================================  ======================================================

Bit 5's branch finds no Metal2 column with both neighbouring tracks free on its
way down to cluster 1, and with the rule it goes round; unruled, it runs
straight and stays within the limit. The flow's timer read these nets 0.02 to
0.04 ns above sign-off. Try d is the change of commit 794b854: bit 1's read
data net and the ID select are named by function in ``flow/metal_eco.tcl``. In
try d the worst setup path is release 1.4's own (an SRAM read into
``u_input.read_data[127]``); bit 1's path, which had set run 042's +0.0098 ns,
gained from the lighter branch. The same layout, made again from an empty folder,
is run 044 (``044_signoff_1_5.rst``).
