007: SRAM clock pins off the tree (failed)
==========================================

The SRAM clock pins were taken off the clock port before the tree was built,
so that the builder balanced the registers alone, and each SRAM was then hung
on the ungated register leaf nearest to its pins or a level above it.

The taps of the west macros had no level near them with room for a load, and
seven SRAMs ended on one net three levels up, far from most of them:

::

  u_input.g_mask_macro[2].u_macro.u_macro: sg13g2_buf_1 on clknet_5_8_0_clk
    (3 levels above the leaf), clock lead -1.327 ns

The leads came out between -1.33 and +0.34 ns against the target of 0.33 ns,
and setup at the tree stage fell to -2.325 ns (TNS -969 ns) on the SRAM read
paths. The later stages ran, but their results were set aside and the change
taken back: the SRAMs stay on the tree that the builder gives them, and their
taps start from their own leaf.
