003: first clock tree and route
===============================

The placed database of run 002 went through the clock tree, global route and
detailed route with both modes timed at the slow and fast corners. Every SRAM
got a tap buffer of its own, tuned for a lead of 0.35 ns on the placement's
wire estimates.

The router left no violation, and timing met on the extracted wires (setup
+0.051 ns at slow, hold +0.033 ns). The clock tree did not:

::

  clk slow: 19124 sinks, insertion delay 2.432 ns, skew 0.926 ns
    20 SRAM clock pins lead the mean register by 0.267 to 0.531 ns,
    registers alone have 0.576 ns of skew

At the tree stage the same check read 0.590 ns. Two causes were found by
comparing the estimates with the extraction:

- The open flow's Metal5 capacitance of 0.086 fF/um is too low. A fit of the
  extracted nets gives 0.150 fF/um for signals and 0.140 for the
  double-width trunks, so every trunk on Metal5 was estimated fast.
- Trunks detoured. One trunk behind a lane clock gate has 2,527 um of wire
  for a half perimeter of 1,098 um, round the crowded lanes.

================================  =============  =============
Figure                            Tree stage     Routed
================================  =============  =============
Insertion delay, slow (ns)        2.20           2.43
Skew with SRAM pins, slow (ns)    0.59           0.93
Register skew, slow (ns)          0.25           0.58
================================  =============  =============

Skew here is taken between the late arrivals, derates included. Fix that
followed: the estimates from the tree on take the extracted Metal4 and Metal5
values (``layer_rc`` in the settings).
