003: clock tree, routing and GDS
================================

The placed database of run 002 went through the clock tree, global route,
antenna repair and detailed route, in seven attempts of the route stages with
eight threads. The table gives the first complete attempt and the seventh. Each stage
took about five minutes for the tree, four for global route and two for
detailed route.

The first attempt let the tree builder treat the SRAM clock pins like any
sink. The SRAM reads then missed at global route, and the builder's skew was
0.85 ns at the slow corner, of which 0.52 ns between registers. From the
second attempt on, each SRAM clock pin hangs on a tap buffer chosen so that the
pin leads the mean register arrival by about 0.3 ns (design review DR-13), and
the sizes are checked again after routing. Later attempts narrowed the
register spread by balancing the tree after the taps were placed.

=================================  ===========  ===========
Figure                             Attempt 1    Attempt 7
=================================  ===========  ===========
Cells after tree and repair        137,091      135,161
Setup, func, slow, global route    -0.428 ns    -0.268 ns
Setup, func, slow, routed          +0.062 ns    +0.043 ns
Hold, func, slow / fast, routed    +0.049 ns    +0.273 / +0.113 ns
Setup, shift, slow, routed         +2.219 ns    +2.235 ns
Router violations                  0            0
Insertion delay, clk, slow         2.32 ns      2.10 ns
Skew, clk, slow                    0.850 ns     0.607 ns
SRAM clock lead at slow            0.34-0.55    0.28-0.35 ns
=================================  ===========  ===========

Timing is the flow's own, with estimated or extracted parasitics at the slow
and fast corners and the long-life derates. The clock tree check holds skew
to 0.6 ns with the SRAM clock pins included, and attempt 7 misses it by 7 ps
at the slow corner, between the index buffer macro's read clock and a lane
register. The typical and fast corners pass (0.36 and 0.22 ns). The trunk check
passes: the double-width rule stands on 1,213 clock nets, all on Metal4 and
Metal5. The whole sign-off ran on attempt 7's database and GDS.
