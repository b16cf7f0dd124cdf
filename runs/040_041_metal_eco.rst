040 and 041: release 1.5's metal-only change, first builds
===========================================================

Runs 040 and 041 are ``make signoff SIGNOFF_ARGS=--record`` in one clean clone,
built from an empty folder at eight threads: release 1.4's database, then the
metal-only change of release 1.5 on it (``make metal_eco``), judged by the
sign-off command with ``signoff/fbe_metal_eco.toml``, then the own checks on
the changed layout. Their build folder is gone, so this record keeps only the
figures that were read off them when they ran; run 042 repeated run 041 from an
empty folder (``042_043_eco_slew.rst``).

Run 040: commit cee7649
-----------------------

The change wired STATUS bit 5 and the new ID from 16 spare cells in clusters 1
and 3 and the spare scan flop ``spare_1_22``, on Metal2 and Metal3 with every
other net held. Sign-off gave ``SIGNOFF FAIL``, 27 checks passed, with
``routing`` and ``drc`` failed by one Metal2 notch on ``net13511`` (the read
load) at (764.64, 1007.37) um: a temporary port placed beside a pin's vias, less
than a micron from the wire's end, left a 0.2 um step when the branch was merged.
Commit 9b2e5da keeps every temporary port a micron from a wire's end or turn
where the net's wire allows.

The flow's timer on the extracted routes (``make eco_paths``) gave the new
paths +0.565 ns of setup (func, slow, bit 1's read data to ``acc_rdata[1]``)
and +0.159 ns of hold (fast, ``ERROR`` to the scan link's next flop), the figures
of the specification's plan.

Run 041: commit 9b2e5da
-----------------------

Release 1.4's stages were taken from run 040's build (same inputs); the change
was made again. Sign-off passed every check but ``electrical``, which was open
under the pending row for bit 1's read data net: ``u_regs._2042_``, a
one-strength o21ai, drives a 394 um branch to the nearest spare and read 1.013
ns of slew at slow against 1.0 ns. Two other spares were tried for that branch's
load: the nearest inverter (1.013 ns) and a NOR2 with joined inputs 10 um nearer
(1.079 ns, with twice the input load). ``frozen`` passed its 15 items, ``equiv``
and ``rtl`` passed, and the goals held no cell added, removed, moved or
resized.

Of the own checks, ten passed and two failed: ``signoff``, since the verdict
was not PASS, and one more, whose log was not read before the build folder was
lost. Run 042, from the same inputs, failed ``signoff`` and ``views``, whose
netlist proof compared the changed netlist with release 1.4's RTL.
