.. ===========================================================================
.. top_route.rst  Top level clock trees, routing and sign-off
.. ===========================================================================

===========================
Run top-so-1: jrx_top
===========================

The top was taken through scan stitching, clock trees, routing and GDS on
the views of the routed partition (each corner's Liberty written in its own
session), and signed off with `signoff run signoff/jrx_top.toml -j 8`.
The verdict was SIGNOFF FAIL: 21 checks passed, 10 failed.

Clock tree
----------

The stock tree over all core_clk sinks gave 2.39 ns of skew: one H-tree
spanned the full die height with branches across the partitions, and a
repair buffer of the clock multiplexer sat about 750 um away in the root
path. The reworked tree gives the west column registers and the four
partition pins branches of their own, removes the multiplexer's repair
buffers and delays the earlier branch.

=====  ================================================  ===========================  =============
Run    Change                                            Top core_clk registers       Partition pins
=====  ================================================  ===========================  =============
B      stock tree                                        mean 5.23, skew 2.39 ns      4.21 to 4.38
D/E    west column sinks on their own branch             mean 4.85, skew 1.15 ns      4.29 to 4.46
I      H-tree delayed to the partitions, west branch     mean 4.73, skew 0.51 ns      3.18 to 3.37
       to the H-tree
=====  ================================================  ===========================  =============

The partition pins add the views' insertion of 0.89 to 1.44 ns. Ten or
eleven buf_2 ahead of each lane's capture registers bring them to the
partition pin plus its view insertion (1.6 to 1.8 ns).

Routing and sign-off
--------------------

Global route had no overflow, antenna repair went 21 to 7 to 0, and detailed
route ended with 0 violations and 826,995 um of wire. The die is 3,196 x
1,278 um with 124,898 um2 of cells. Sign-off passed DRC (0 markers), LVS,
routing, antenna, electrical, equivalence, power (83.7 mW) and IR drop
(0.32%, fed at the east and west ends of the TopMetal2 straps).

===========================  ==========================================================
Miss                         Figure and cause
===========================  ==========================================================
DDR output setup, mode_b     -0.273 ns, 107 of 187 outputs; the locked out_clk setup
                             uncertainty (1.2 ns) exceeds the 1.0 ns skew window
DDR output hold edge, slow   -0.282 ns, 21 of 187; the 0.6 ns out_clk offset plus
                             OCV on the unshared branches passes the hold edge
sysref hold, slow            -0.290 ns; the sample register on the west branch
core_clk port skew           0.702 ns for u_sysref/_135_ (limit 0.5)
scan hold, fast              -0.023 ns on two paths
crossings                    292 crossings without an entry, not yet reviewed
core_clk skew (target)       1.02 ns across the levels (target 0.8), insertion 4.32 ns
===========================  ==========================================================

Not run: flat timing across the levels, the stricter antenna deck, the
flow's own final timing records.
