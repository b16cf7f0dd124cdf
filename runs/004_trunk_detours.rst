004: wire estimates, a skew limit and the trunk check
=====================================================

Three runs from the same placement tried to keep the routed skew under 0.6 ns:
the corrected wire estimates alone, then a skew limit of 0.15 ns on the tree
builder, then setup repair that leaves the tree alone (``-skip_last_gasp``)
and taps sized again on the global routes.

=======================================  ========  ========  ========
Figure (slow, late arrivals)             Estimates Limit     No gasp
=======================================  ========  ========  ========
Register skew at the tree stage (ns)     0.29      0.33      0.29
Register skew routed (ns)                0.52      0.47      0.51
Skew with SRAM pins routed (ns)          0.85      0.74      0.68
Setup routed (ns)                        +0.062    +0.060    -0.075
=======================================  ========  ========  ========

The skew limit and the quieter repair hardly changed the routed register
skew. Arrivals estimated at the tree stage and extracted after routing differ
by 0.04 to 0.05 ns (one standard deviation) and by up to 0.22 ns, and the
largest differences sit on trunks that detoured through the lanes. Sizing the
taps on the global routes made two SRAM leads worse, because the slowest cell
there is 0.3 ns apart from the next.

The trunk check ran for the first time on these databases and failed:

::

  MISS: 11 trunk nets have no wire, first clknet_leaf_18_clk
  MISS: 1108 wires of trunk nets leave Metal4 and Metal5 away from a pin
  MISS: 12 trunk wires on Metal4 and Metal5 are under double width

The nets without wire were leaf buffers whose only load had been an SRAM
before its tap took the clock pins; the tap step now removes them. A
layer range per net, a feature of the router's own, did not keep the trunks
off Metal2 and Metal3, and was dropped. The skew limit was dropped too.
