002: three lanes, 30 core scan chains
=====================================

The same RTL with ``LANES`` = 3 and 30 core scan chains, synthesized and placed
with eight threads.

==========================  ============  ============
Figure                      Run 001       Run 002
==========================  ============  ============
Synthesized cells           125,859       102,090
Registers                   23,944        19,102
Placed cells                155,721       126,628
Core (um)                   5136 x 1274   4774 x 1183
Utilization                 61.8%         62.1%
WNS (ns)                    -0.359        +0.010
TNS (ns)                    -17.5         0.000
Longest core scan chain     1,493         635
==========================  ============  ============

The worst path at placement is now the release of the core reset, a recovery
check through the buffer tree that placement built for 19,000 reset pins
(+0.01 ns). The SRAM reads follow. Placement added 24,500 cells (24%) of
buffers for fanout, slew and timing, so the block stays 21% over the planned
105,000 placed cells at the lowest lane count that meets the whole-row rate.
This stands as an open point in the README.

``signoff run --early`` on the placed DEF passed lock, sdc, constrained and
exceptions in both modes and every corner. Its first attempt failed to read the
DEF, because the layout had been made with the kit's technology LEF and the
sign-off reads the open flow's platform LEF, whose via rules have other names.
The flow now reads the platform's views.
