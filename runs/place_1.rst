.. ===========================================================================
.. place_1.rst  First placement of both levels
.. ===========================================================================

=============================
Run place-1: First Placement
=============================

Both levels were taken through synthesis with clock gates
(sg13g2_slgcp_1, test enable on test_mode) and scan flip-flops, the
floorplan, the power grid and placement with the flow of commit b94ad82 on
the RTL of commit 174e4dc, four threads. Timing is at the slow corner
(1.08 V, 125 C) with ideal clocks, 5% OCV and 3% setup uncertainty, one
OpenROAD session per mode.

Partition outline
-----------------

The outline was derived from the globally placed partition with scan
flip-flops, before the tree and repairs:

    cells 232,880 um2 + SRAMs 164,530 um2 = 397,410 um2
    core at 53%: 397,410 / 0.53 = 749,830 um2
    core height 1,013.04 um (268 rows: lane band, buffer SRAM pair, delay SRAM, north band)
    core width 740.2 um, die 760 x 1,035 um with a 10 um core margin

Utilization was 53.0% at global placement and 55.4% after placement repair.

Placed timing
-------------

The bar is the worst setup slack within 5% of the period in every mode
(core_clk in mode A no worse than -0.36 ns).

=========  ======  ===========  ==========  ===========
Level      Mode    Setup (ns)   TNS (ns)    Hold (ns)
=========  ======  ===========  ==========  ===========
jrx_link   mode_a  +0.019       0           -0.536
jrx_link   mode_b  +1.814       0           -0.536
jrx_link   shift   +9.914       0           -0.536
jrx_top    mode_a  -0.355       -41.4       +0.201
jrx_top    mode_b  -0.682       -83.3       +0.201
jrx_top    shift   -4.282       -544.1      +0.201
=========  ======  ===========  ==========  ===========

The partition met setup in every mode on its first placement, so no RTL path
had to be cut. Its worst path in mode A runs inside the link register block:

    +0.019  _11_/Q -> u_regs/_4311_/D  (core_clk to core_clk)
            0.960 u_regs/_2613_/Y (sg13g2_a22oi_1)
            0.772 u_regs/_2612_/Y (sg13g2_o21ai_1)
            0.571 u_regs/fanout988/X (sg13g2_buf_1)

The hold misses are the SRAM data inputs (-0.536 ns at
u_sample_delay/u_memory/u_macro/A_DIN[31]), left for hold repair after the
clock tree.

The top's only setup misses are the DDR data outputs against the forwarded
clock pin; its core_clk paths have +1.99 ns in mode A:

    -0.355  u_ddr_out_2/_271_/Q -> out_data_2[14]  (core_clk to out_clk_2)

With ideal clocks the forwarded clock's own flip-flop delay is not counted,
so these figures are pessimistic by about one clock-to-output delay. The
margin that is left after the tree is small in any case: the locked limits
give out_clk_N a setup uncertainty of 3% of its own period (0.872 ns in mode
A, 1.2 ns in mode B, 4.8 ns in shift), while the requirement's skew window is
1.0 ns. In mode A that leaves 0.128 ns for skew between the data and clock
flip-flops; in mode B the uncertainty alone exceeds the window, so no layout
meets mode B output setup on out_data. This is listed as pending against the
locked limit.

Not checked in this run: clock trees, routing, parasitics, hold after repair.
