.. ===========================================================================
.. link_route.rst  Link partition clock tree, routing and sign-off
.. ===========================================================================

=========================================
Runs link-route and link-so: jrx_link
=========================================

The partition was taken from placement through the clock tree, global and
detailed routing, antenna repair and fill to GDS, and signed off with
`signoff run signoff/jrx_link.toml -j 8`. Eight threads, pinned.

Clock tree
----------

With slow and fast Liberty loaded, the tree builder stopped with
`[ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4`:
it took its balancing cell from the second corner's library. The tree is
now built in a one-corner session at the slow corner and repaired in a
separate two-corner session. With buf_4 and buf_8 the tree gave core_clk
1.19 ns of insertion and 0.26 ns of skew, rx_clk 1.27 ns and 0.23 ns
(estimated, slow).

The flow SDC first timed test_mode like data into every reset pin and
clock gate (-1.545 ns, TNS -2,604 ns). Those paths exist in no sign-off mode,
so test_mode is held at 0 by case analysis in the flow SDC.

Routing
-------

The first detailed route (run 5) had no overflow and no violations, but
the extracted setup was -1.825 ns:

    u_buffer_1/gen_pointer_sync[7].u_sync/_1_/Q -> u_buffer_1/_514_/D
    u_buffer_1/_354_/X (sg13g2_xor2_1)  cap 0.136 pF  slew 1.756  delay 1.437

The Gray-to-binary chain of the upper elastic buffer had been placed in
three bands on both sides of two SRAMs; Metal2 and Metal4 are blocked over
the SRAMs, so each net detoured round the end of the column. Repair on the
global routes (slew, setup and hold, incremental global route) gave -0.337
ns extracted (run 9). The rest was placement: 285 cells sat in the 40 um
channel between the upper buffer SRAM and the sample delay SRAM, a pocket
that faces no SRAM pin. A placement blockage over that channel, the SRAM
read data registers fixed in the first row under their pins, and port
buffers gave the figures of sign-off run 2.

Two attempts that failed and were reverted: tighter slew and wire limits on
the global routes (`[ERROR GRT-0232] Routing congestion too high`), and the
same limits after the tree (`[ERROR GRT-0116] Global routing finished with
congestion`, 41 vertical gcells over the SRAMs' decoder columns).

Sign-off
--------

======================  ===============================  ======================
Check                   Run 1                            Run 2
======================  ===============================  ======================
crossings               870 unlisted                     10 of 10
slack                   setup mode_a slow -0.015 ns      +0.529 ns
clocks                  clock pin slew 226.6 ps (typ)    110.1 ps
electrical              SRAM B_DOUT[1] 73.4 fF; 96       28 of 28
                        unbuffered ports
sdc                     no scan budget in mode_a, b      31 of 31
======================  ===============================  ======================

Run 2 figures: setup +0.529 ns (mode_a slow), hold +0.058 ns (fast), clock
latency 1.336 ns, skew 0.374 ns, port skew 0.222 ns, clock slew 110.1 ps,
utilization 60.0%, 15,078 placed cells, 285,062 um2, 851,682 um of wire,
0 router and 0 DRC violations, 18.6 mW, IR drop 0.153%. DRC, LVS,
antenna, equivalence and the RTL comparison passed. The function checks
failed on the testbench runs listed in signoff/pending.

After the release fix in the RTL the partition was rebuilt (run 13) and
signed off again (run 3): setup +0.493 ns, fast hold +0.005 ns, every layout,
timing, decks and logic check passing but one clock pin slew of 164.5 ps at
the typical corner (limit 150), u_sample_delay/_322_/CLK, a level buffer
placed by straight distance across the SRAM column.

For run 4, clock nets whose slew on the global routes exceeds 0.18 ns at
the slow corner get a second buffer near their loads, and global placement
is timing driven (without it the register read path spread over three bands
and missed by 0.34 ns once routed). Sign-off run 4 passed every layout,
timing, decks and logic check: setup +0.317 / +1.296 / +9.396 ns (mode_a,
mode_b, shift, slow), hold +0.030 ns (fast) and +0.150 ns (slow), 0 overflow,
0 router, DRC and antenna violations, LVS clean, 287,214 um2 at 60.3%
(15,191 placed cells), 19.0 mW and 0.19% IR drop. Clock trees: core_clk
1.42 ns insertion (slow) with 0.516 ns skew, rx_clk_0 1.47 ns and 0.495 ns,
rx_clk_1 1.43 ns and 0.505 ns, clock pin slew 125 ps at typical. The second
clock buffers cured the slew but brought the rx_clk skew to the 0.5 ns that
the requirements give a whole lane tree, which is listed as pending. The
verdict stays SIGNOFF FAIL on the function checks (testbench runs resets
and window) and on the missing record row.

Not run: flat timing across the levels, the stricter antenna deck.
