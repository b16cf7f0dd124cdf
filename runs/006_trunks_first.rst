006: clock trunks routed before the signals
===========================================

The trunk nets were routed on their own first, globally and in detail on
Metal4 and Metal5, and the signals afterwards around them. The router keeps
wires that are already sound, so the trunks stayed as routed.

=======================================  ===========  ===========
Figure (slow)                            Run 004      This run
=======================================  ===========  ===========
Trunk wire on Metal4 and Metal5 (mm)     305          184
Register skew routed, late (ns)          0.51         0.32
Skew with SRAM pins routed, middle (ns)  0.614        0.607
Trunk wires off Metal4 and Metal5 (a)    473          114
Setup routed (ns)                        -0.075       +0.043
Hold routed, fast (ns)                   +0.025       +0.113
=======================================  ===========  ===========

(a) more than 5 um from a pin of their net; the first figure is counted on
the database of run 005, which was routed as in run 004.

The routed tree now follows the estimates closely, and the skew of 0.607 ns
came from one SRAM alone: the index macro's tap led by 0.464 ns, and no cell
between its delay cell and the next slower one brought it back. From this run
on the check takes arrivals midway between early and late, as sign-off does.

The 114 trunk wires off the trunk layers (369 um in all) lie in the lanes,
mostly on nets into and out of clock gates. They were there already after the
trunk pass, with no signal routed, so they come from the router's choice and
not from crowding. A pass with the full capacity of Metal4 and Metal5 left 169.
