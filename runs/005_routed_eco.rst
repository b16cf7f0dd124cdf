005: first ECO on the routed wires
==================================

The routed database went through one ECO round on its extracted wires: taps
out of their tolerance were sized again, setup and hold were repaired, the
nets of changed cells lost their wires and the router joined them again.

The round itself worked (6,241 nets routed again, no router violation), but
it made timing worse:

==========================  ==========  ==========
Figure                      Before ECO  After ECO
==========================  ==========  ==========
Setup, slow (ns)            -0.075      -0.088
Hold, fast (ns)             +0.025      +0.114
Hold buffers added          n/a         3,068
Skew with SRAM pins (ns)    0.68        0.64
==========================  ==========  ==========

Two input buffer taps were sized from a delay cell with a lead of 0.50 ns to
the slowest one, with 0.19 ns, since nothing lies between them, and the hold
buffers followed from leads that moved the wrong way. The failing setup paths
were the buffer SRAM reads into ``u_input.read_data``, whose SRAMs were now
clocked after their capture registers.

Fixes that followed: a tap keeps its old cell unless the new one is nearer
the target, and a tap that still leads too far gets a pad buffer in front of
its SRAM.
