001: first synthesis and placement with four lanes
=================================================

The whole RTL was synthesized at the slow corner with the long-life derates,
then floorplanned, scan-swapped and placed.

======================  ===========
Unit                    Cells
======================  ===========
``fbe_lane`` (each)     23,068
``fbe_extract``         8,054
``fbe_readout``         5,057
``fbe_input``           4,555
``fbe_bank`` (eight)    4,495
``fbe_crossbar``        4,211
``fbe_free_list``       3,384
``fbe_directory``       1,679
``fbe_regs``            1,325
``fbe_cfg_port``        302
top level               529
total                   125,859
======================  ===========

The lane came out at 23,068 cells against the planned 22,000 (DR-12). Placement
added 30,000 cells of buffers and repair, for 155,721 placed cells, well over
the planned 105,000. Setup at placement was -0.359 ns (TNS -17.5 ns), led by
the bank SRAM reads (5.81 ns of derated access into the read register). The
scan chains held 1,493 flops each against a limit of 700.

Decision: three lanes, the least that takes whole-row bursts at one beat a
cycle (DR-10) and the count nearest to 105,000 placed cells. The scan chains
grow from 16 to 30 in the ``clk`` domain, so that each holds at most 700 flops.
