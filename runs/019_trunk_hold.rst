019 and 020: trunks held, gates at their registers, trunks routed alone
=======================================================================

Run 019 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
bee5ab1, the first build with the fixed pins, the clock gates at their
registers, the trunks held from the repair on global routes on, the ECO's tap
pass and sign-off's capacitance spread in the ECO. The build took 733 s at
eight threads. Run 020 tried variants of the trunk pass on run 019's tree.

Run 019
-------

Sign-off failed on one check::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer28135/A 1.127 ns (at most 1)
   PASS  slack        36 of 36 items passed
   SIGNOFF FAIL fbe (not signed off): 27 passed; failed: electrical

The six pins hang on one net, ``net27858``, which an ``inv_1`` from setup
repair drove across 500 um (x 3,011 to 3,510 um). The ECO round ran
``repair_design`` before ``repair_timing`` and not after it, and the routed
repair of the hook saw nothing to do, since setup was above its aim. Each ECO
round now runs ``repair_design`` once more after the timing repair (commit
322b579).

======================================  ==============  ==============
Figure                                  Run 016         Run 019
======================================  ==============  ==============
Sign-off setup, slow (ns)               +0.034          +0.097
Flow setup after the ECO, slow (ns)     +0.134 nominal  +0.073 with
                                                        sign-off's
                                                        capacitance
Sign-off hold (ns)                      +0.086          +0.080
Power (mW)                              73.0            72.4
Utilization                             63.73%          63.43%
Insertion delay / skew, slow (ns)       2.046 / 0.542   2.051 / 0.513
Trunk nets, trunk wire                  1,190, 187 mm   1,164, 115 mm
Off-layer trunk wire                    148, 668 um     41, 214 um
Narrow trunk wire                       47              19, 95 um
Trunk nets without a wire               1               0
======================================  ==============  ==============

The flow now reads its routed scenes with sign-off's capacitance spread, and
on the same database it put setup 0.024 ns below sign-off (+0.073 against
+0.097 ns). The spread took only 0.009 ns from the flow's worst path here, so
the routed repair's aim was 0.059 ns, and it made no change. The worst paths of
run 016 are no longer the worst: sign-off's five worst paths in run 019 are
mask buffer SRAM reads into ``u_input.read_data`` at +0.097 to +0.127 ns.

The trunk figures by stage show where the rest comes from:

=========================  ==================  ==================
Stage (run 019)            Off-layer           Narrow
=========================  ==================  ==================
Trunk pass and repair      25 pieces, 119 um   21 pieces, 96 um
Detailed route             26 pieces, 126 um   19 pieces, 95 um
ECO                        41 pieces, 214 um   19 pieces, 95 um
=========================  ==================  ==================

Holding the trunks kept the repair and the detailed route from them. The ECO's
tap pass sized ten SRAM taps again and routed 25 nets again, and the tap
trunk nets came back among the signals with 15 new off-layer pieces (Metal2
runs of up to 27 um on ``clknet_2_0__f_clk``). Six of the ten taps had left the
specification's window of 0.3 to 0.4 ns on the routes (up to 0.453 ns, which
with the latest register takes the skew past 0.6 ns); four were within it. The
ECO now sizes only taps outside the window and routes the nets at them with
every other wire set aside (commit e9c6fb9).

The narrow wire is nearly all one net: ``clknet_leaf_0_clk`` crosses the mask
buffer SRAM at x 289 to 448 um on Metal5, the only layer over the macro, in
single-width steps among the signals that cross there too (93 of the 95 um).

Run 020: the trunk pass on run 019's tree
-----------------------------------------

The detailed router routes every net that has no wire, so the trunk pass of
run 019 routed the signals together with the trunks. Each variant below routed
the trunk pass from run 019's ``5_cts.odb`` and was checked at once.

==================================================  ==================  ==================
Trunk pass                                          Off-layer           Narrow
==================================================  ==================  ==================
As in run 019 (trunks among the signals)            26 pieces, 126 um   20 pieces, 83 um
Router option that routes the trunks first          26 pieces, 126 um   20 pieces, 83 um
The same, without timing                            31 pieces, 159 um   41 pieces, 168 um
Trunks alone (other nets special for the pass)      18 pieces, 72 um    5 pieces, 1.3 um
Trunks alone, Metal5 blocked over the SRAMs         18 pieces, 72 um    5 pieces, 1.3 um
Trunks alone, then every signal routed, trunks      18 pieces, 72 um    5 pieces, 1.3 um
held (``dont_touch``), no router violation
==================================================  ==================  ==================

On the release 1.0 tree the trunks alone had come out worse than among the
signals (62 pieces against 43, run 017), so the order matters less than the
tree. On this tree the trunks alone gain on both counts, and the signal route
that follows keeps them, so the trunk pass now sets the other nets aside
(commit e9c6fb9).

Not checked in run 019: the views step had not ended when this record was
written, and the release run was not made on this build.
