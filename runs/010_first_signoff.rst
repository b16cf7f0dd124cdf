010: first whole sign-off
=========================

The whole sign-off ran on the routed database of run 006
(``runs/006_trunks_first.rst``), with its 15 SRAM clock tap nets renamed so
that the netlist reader could take them, and on its GDS. It took 32 minutes.
23 checks passed, among them drc, lvs, routing, antenna, grid, ir, power,
equiv, bench, coverage and mutants.

::

   FAIL  slack        setup/func/slow_1p08V_125C: -0.055182 ns, g_lane[1].u_lane.u_merge.h_set
                      to t_high[35]; 3 of 39485 endpoints miss
   FAIL  electrical   slew/func/slow_1p08V_125C: 267 pins over; worst
                      g_lane[0].u_lane.u_merge.h_reach_low[27]$_DFF_P_/RESET_B 1.875 ns (at most 1)
                      port_buffers: 47 ports meet logic with no buffer or pad between
   FAIL  rtl          2 of 19155 registers' next states differ from the RTL: u_port_reset.stage1,
                      u_port_reset.stage2
   FAIL  gatesim      synth/test=rst and final/test=rst: cfg_ack rose while rst_n was asserted
   FAIL  structure    24 unread inputs not listed: cfg_addr[0], cfg_addr[1], cfg_wdata[10] ...
   FAIL  crossings    612 crossings with no [[crossing]] entry (register port levels and held words)
   ERROR record       runs/signoff.csv has no row
   figures: setup_slack_ns=-0.055 hold_slack_ns=0.074 power_mw=60.2 ir: pass
            core_area_um2=5.648e6 cell_area_um2=2.354e6 wire_length_um=1.057e7

Diagnosis and fixes:

* rtl and gatesim: the layout was made from a netlist synthesized before the
  register port's reset was joined with the core reset. The check did its job.
  The layout is rebuilt from the current RTL.
* structure: the ignored address bits and the write data bits above bit 9
  are unread by design. They are listed under ``[[allow]]`` with that reason.
* crossings: the register port's two levels are synchronizers and its held
  words are qualified by them. Entries with those schemes are added.
* electrical, ports: the placement now buffers every port (``buffer_ports``).
* electrical, slew: the pins over the limit are reset pins of registers that
  have no reset. Each is tied high, and timing repair had strung buffers on
  those tie nets. The net is constant, so the slew does no harm, but the limit
  applies to every pin. This is open.
* slack: three endpoints of the lane's touch stage miss by up to 55 ps on the
  extracted wires, where the flow's own timing had +43 ps. The routing stages
  now repair with 50 ps of setup margin.
