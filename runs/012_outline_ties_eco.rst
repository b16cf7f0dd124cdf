012: fixed outline, tie clusters, read registers at their banks and the ECO stage
==================================================================================

The layout was rebuilt on the fixed outline of the specification (317 rows by
10,072 sites, die 4853.76 x 1213.38 um, 5.890 mm2) from the netlist of run 011.
Four changes went in one after the other, each judged at placement or at the
tree before routing.

Tie nets
--------

Run 011 failed electrical on 259 reset pins of registers without a reset, up
to 1.563 ns at slow. Synthesis ties all 17,546 of them to one tie cell, and
timing-driven global placement and repair strung buffers on that net. The
committed placement script of run 011, run again on the new outline, gives:

::

   placed: 3314 tie cells, 3261 buffers and inverters on tie nets,
           largest tie fanout 8, largest span 1769.3 um

The 438 buffers that synthesis put behind the two tie cells now go, the tie
nets and cells are kept from repair before global placement, and after it the
loads of each tie net are split by place into clusters of at most eight within
40 um squares, each with a tie cell of its own:

::

   netlist: 2 tie cells, 31 buffers and inverters on tie nets, largest tie fanout 18193
   tie clusters: 3656 tie cells, 0 buffers and inverters on tie nets, largest tie fanout 8, largest span 75.0 um
   final: 3997 tie cells, 93 buffers and inverters on tie nets, largest tie fanout 8, largest span 98.2 um

The 93 left are port buffers of constant outputs, and the 341 further tie
cells belong to the spare cells. Sign-off's electrical check passed at every
corner and mode (``--only slack,electrical``), and asked for the pending row to
go.

SRAM read registers
-------------------

With the SRAM clock advance given to global placement as latency, the read
paths looked easy and global placement drew the read registers to their loads,
up to 1,700 um from their banks and near the clock root. After the tree the
register clocked early and the read missed by 0.335 ns (TNS -62 ns). The
advance now applies only to placement repair, and each register that an SRAM
data output drives alone is put in front of its pin (679 registers, 659
repeaters between them removed), where the specification places it.

ECO stage
---------

Routing now ends with the routed database, and ``flow/eco.tcl`` repairs on the
extracted wires, fills and writes the database that sign-off reads.

Trunks
------

On the tree of the first placement the trunk pass left 1,417 trunk wires off
Metal4 and Metal5, mostly on the gated nets of lane 1. Three changes of the
trunk pass were tried on that tree and judged by the trunk check on the trunk
wires alone:

==================================================  ============  ==========
Trunk pass                                          Off layer     Narrow
==================================================  ============  ==========
As committed (routing layers Metal2 to Metal5)      1,417         90
Trunk cells padded by two sites                     1,389         47
Lowest routing layer Metal4                         stopped: 1.2 million violations at the first pass
Faulty trunk nets rerouted alone, three rounds      80 -> 821     16 -> 12
==================================================  ============  ==========

The last row was tried on the tree of the final placement, where the committed
pass left 83 wires off the layers and 13 narrow pieces. Rerouted alone between
fixed trunks, the nets took more detours, not fewer. None of the three was kept.

Timing
------

======================================  ===========  ===========
Stage, func slow (ns)                   WNS          TNS
======================================  ===========  ===========
Placement, first try (advance in GPL)   -0.233       -0.689
Placement, final                        +0.145       0.000
Tree                                    +0.151       0.000
Global route, after repair              -0.086       -0.346
Detailed route                          -0.065       -0.314
ECO (margin 0.05 ns, one round)         -0.001       -0.001
Sign-off                                -0.085       38 ends
======================================  ===========  ===========

Every failing end at sign-off started at one register, ``h_set`` of lane 2's
merge unit, which selects the list set for all 32 entries of the touch stage:

::

   fail setup/func/slow_1p08V_125C: -0.084944 ns (at least 0),
        g_lane[2].u_lane.u_merge.h_set$_DFF_P_/Q to g_lane[2].u_lane.u_merge.t_low[12]$_DFF_P_/D;
        38 of 39485 endpoints miss, by 1.258 ns in all

Run 010 failed on the same register (-0.055 ns). Three attempts on the layout
did not close it:

* an ECO with the router's repair at high effort and a 0.12 ns margin in two
  rounds: -0.026 ns in the flow, -0.110 ns at sign-off (26 ends, all from
  ``h_set``)
* repair on global routes aiming 0.11 ns further: -0.152 ns after that repair,
  worse than before, and stopped
* setup repair with register copies allowed, on the ECO database: no copy was
  made and no slack gained

Sign-off's slow corner takes the maximum wire capacitance, 12% above the
flow's nominal extraction, which explains most of the 0.085 ns between the two.
Run 013 copies the register in the RTL instead.

Hold stayed at +0.097 ns at sign-off (func, fast). The clock tree check passed
on the ECO database: ``clk`` at slow 2.027 ns insertion and 0.538 ns skew with
the SRAM pins, typical 1.260 and 0.333, fast 0.839 and 0.219.
