009: the route stages by make
=============================

``make cts grt route gds`` ran in the build folder on the placed database of
run 002, with eight threads, after the setup margin went in (row 009a).

=========  ==========
Stage      Wall time
=========  ==========
cts        494 s
grt        352 s
route      139 s
gds        52 s
=========  ==========

Timing met on the extracted wires, and the clock tree check missed by 7 ps:

::

  clk slow: 19124 sinks, insertion delay 2.101 ns, skew 0.607 ns
    (u_input.u_index_macro.u_macro/B_CLK to g_lane[2]...g_out[26].run[4]/CLK)
    20 SRAM clock pins lead the mean register by 0.279 to 0.464 ns

The index macro's tap found no pad, because a pad was tried only when the
slowest plain cell still led too far, and here it led too little. The pad is
now tried whenever a tap leads too far, against the plain sizes, and taken
away again when it does not come nearer. The route stage alone, run again from
the same global routes (row 009b), put pads on six taps:

=======================================  ===========  ===========
Figure (routed)                          009a         009b
=======================================  ===========  ===========
Skew with SRAM pins, slow (ns)           0.607        0.509
Skew, typical and fast (ns)              0.36, 0.22   0.31, 0.20
SRAM leads, slow (ns)                    0.28-0.46    0.30-0.37
Setup, slow (ns)                         +0.051       +0.051
Hold, fast (ns)                          +0.113       +0.113
Trunk wires off Metal4 and Metal5        n/a          104
Trunk wires under double width           n/a          41
=======================================  ===========  ===========

Global routing ended with 10,816 gcell edges over their adjusted capacity by
14,610 tracks, all with free tracks left, and the router with no violation.
The clock tree check passes on 009b. The trunk check does not: 104 short
wires (about 370 um of 183 mm) leave the trunk layers more than 5 um from a
pin, mostly on nets into and out of the lanes' clock gates, and 41 short
pieces on Metal4 and Metal5 are written at single width where the router could
not keep the double spacing. This stays open.
