008: pad buffers on the SRAM taps
=================================

The ECO round of run 005 came back with two changes: a resized tap must come
nearer its target than before, and a tap that leads too far even with its
slowest cell gets a pad buffer (``sg13g2_buf_1``) in front of its SRAM. Three
taps got a pad (bank 4, mask macro 0 and the index macro).

=======================================  ===========  ===========
Figure (routed)                          Run 006      This run
=======================================  ===========  ===========
Skew with SRAM pins, slow (ns)           0.607        0.497
SRAM leads, slow (ns)                    0.28-0.46    0.27-0.36
Insertion delay, slow (ns)               2.10         2.10
Setup, slow (ns)                         +0.043       -0.014
Hold, fast (ns)                          +0.113       +0.113
=======================================  ===========  ===========

The clock tree check passed at every corner. Setup missed by 14 ps on three
lane merge paths (``u_merge.h_reach_*`` to ``u_merge.t_low``). Fix that
followed: setup repair on global routes and on the routed wires keeps a margin
of 50 ps (``setup_margin``).
