.. ============================================================================
.. release_notes.rst  Releases 1.0 to 1.4.1 of Divot-JRX
.. ============================================================================

=========================
Divot-JRX Release Notes
=========================

Release 1.4.1 (run release-7, runs/release_1_4_1.rst) adds two bench tests
and changes no RTL, constraint or flow file. The views of release 1.4 stand.

===================================  ===========================================
Change                               Result
===================================  ===========================================
Test clock_in_reset (top, run        a branch A enable reset to 0 in the clock
resets,polarity_resets,              multiplexer fails it with 13 errors
clock_in_reset)
Test ilas_unused_bits (both levels,  bit 5 of configuration octet 7 checked
run sysref,ilas_unused_bits)         fails it with 23 errors
make check-fault-tests               plants both faults and runs each test
                                     beside rtl/; every faulted run fails
===================================  ===========================================

Run release-7 built both levels again from an empty build folder on a new
machine at 8 threads, and every project script gives the figures of
release 1.4. jrx_link gives SIGNOFF PASS in link-so-22 with --record, and
runs/signoff.csv is unchanged. The function group of jrx_top ran again in
top-fn-1 (every check of the group passed, with the mutant survivors and coverage of release 1.4); the full sign-off of jrx_top was not run on the
release-7 build.

Release 1.4 (run release-6, runs/release_1_4.rst) lays out both levels
again from rtl/, which now holds the lane polarity inversion of release 1.3
and a mended reset of the lane halves of the toggle handshakes with
core_clk. The build folder was empty, and make built both levels from
synthesis at 8 threads.

===================================  ===========================================
Change                               Result
===================================  ===========================================
Lane polarity inversion in rtl/      built with the partition; the ECO's
and tb/                              patches and configurations stay in the
                                     tree and run at commit cbcef02 only
Handshake reset of each lane         a SNAPSHOT write in or just after a lane
(u_handshake_reset_0 and _1)         soft reset is served for the other lane;
                                     test snapshot_soft_reset fails on the
                                     RTL before the change and passes
Delay buffers of early lane clock    clock pin slew 122 ps at the typical
leaves, one per group within 150 um  corner (limit 150 ps, was 185 ps)
Third routed repair session at the   slow hold of the top +0.174 ns
top (slow hold after fast hold)
Partition clock branch balanced on   flat core_clk skew 0.784 ns (limit 0.8
routed wires at the top              ns, 1.000 ns before), flat hold +0.047 ns
===================================  ===========================================

Both levels give SIGNOFF PASS in run release-6 (link-so-20, top-so-17,
both with --record), and the partition's function checks passed again on
the final bench (link-fn-1). Every project script passes on the routed
netlists and layouts, with flat setup +0.229 ns, flat hold +0.047 ns and
core_clk skew 0.784 ns across both levels (limit 0.8 ns). `make handoff`
collected the 26 views of section 1 from the release-6 build at commit
d179372, rebuilding no flow stage. `signoff run --release` gives SIGNOFF PASS on both levels at commit d179372, with every figure within its bound of runs/signoff.csv: link-so-21 (30 checks) and top-so-18 (31 checks). The ECO files of release 1.3 stay in the
tree outside the build and CI and run at commit cbcef02. Open items are
listed in runs/release_1_4.rst, section 4.

Release 1.3 (run release-4, runs/eco_lane_polarity.rst) adds ECO 1, a
polarity inversion per lane, for boards that swap the P and N wires of a
lane. LINK_CTRL[8] and [9] invert the words of lanes 0 and 1 of each link,
and a change of either bit restarts its lane (interface specification,
section 4.8). The change is an ECO on the routed databases of release 1.2:
rtl/, tb/ and the released flow scripts are unchanged, the RTL and bench
changes are patches under eco/lane_polarity/, the partition is patched at
the cut, and the top's routed database is the released one.

===================================  ===========================================
Change                               Result
===================================  ===========================================
Lane polarity inversion, patched     90 cells added per partition (limit 200),
into the routed partition            no released cell removed, resized or
                                     moved, 160 nets rerouted; equivalent to
                                     the synthesized patched RTL
Top level                            routed database unchanged in every layer;
                                     GDS streamed again with the new partition
ECO bench (patch of tb/)             every combination of inverted lanes, bits
                                     written before enable, during and after
                                     a lane soft reset, changed in user data,
                                     written with LINK_CTRL.resync and while
                                     the lane clock is stopped, each reset
                                     with the bits set
Counters run (tb/)                   a snapshot taken below the carry into the
                                     high half must read back unchanged
===================================  ===========================================

Run release-4 started from an empty build folder. It rebuilt release 1.2,
whose sign-off (link-so-17, top-so-12) and scripts gave the figures of run
release-3, then made the ECO from the same checkout. The ECO gives SIGNOFF
PASS on signoff/jrx_link_lane_polarity.toml (eco-link-so-1: setup +0.023
ns, hold +0.041 ns, 84 cells added by sign-off's count, none removed,
resized or moved, the netlist equivalent to the synthesized patched RTL) and
judges the top on signoff/jrx_top_lane_polarity.toml in eco-top-so-1, where
30 checks passed (setup +0.192 ns, hold +0.053 ns, as released) and the
frozen check could not run on a start that is the final database itself.
With the released top's DEF as its start (commit a6f0a2e), the frozen check
compares every layer, the netlist, placement, clock tree, pins and outline,
and the top gives SIGNOFF PASS (eco-top-so-2). `signoff run --release`
gives SIGNOFF PASS on both ECO configurations at commit 2132d28, whose
bench adds the tests polarity_resync and polarity_clock_stop
(eco-link-so-3, 31 checks; eco-top-so-4, 32 checks), with the figures of
eco-link-so-1 and eco-top-so-1. check-eco-top-frozen also holds the ECO
top's database to the released one by checksum. Every project script passes on the ECO's netlists and layouts:
flat timing (setup +0.043 ns inside a partition, hold +0.019 ns), clock
targets (core_clk 4.237 / 0.624 ns, rx_clk skew 0.464 ns), 504 core cycles
in both modes, DDR skew and SYSREF capture as in release 1.2, scan shift
through every chain with the 12 new scan flip-flops, four-state reset, clock
switch and 0 markers of the strict antenna deck.

`make handoff` builds the 26 views of release 1.3 (section 1) in
build/handoff: the ECO partition and its abstracts, the released top with
its GDS streamed again and its timing views written on the ECO partition,
SPEF, SDC and netlists of both levels, and the manifest. `make
handoff-1.2` builds those of release 1.2 in build/handoff_1.2. The new
records are runs/eco_lane_polarity.rst, its rows in runs/runs.rst and
runs/signoff.csv, and runs/jrx_link_eco.png. Open items of release 1.3 are
listed in runs/eco_lane_polarity.rst, section 5.

Release 1.2 (run release-3, runs/closure_pass3.rst) closes the one miss of
release 1.1. Both levels give SIGNOFF PASS in run release-3 (link-so-16,
top-so-11), and every project script passes in the same `make signoff`.

===================================  ===========================================
Change                               Result
===================================  ===========================================
The top's ECO delays the DDR         flat hold of out_data_2 in shift mode at
clusters' clock leaves by one        the fast corner from -0.020 to +0.029 ns;
buf_2 in its first pass              core_clk insertion and skew unchanged
                                     (4.237 and 0.625 ns)
CI runs both levels' function        11.2 minutes idle (13.6 with a sign-off
checks side by side at 6 jobs        run beside it), against 31 minutes before
===================================  ===========================================

The partition is byte for byte that of release 1.1. At the top the delay
buffers cost margin elsewhere, all inside the limits: the DDR skew at the
pins moved by up to 0.08 ns (0.480 ns inside the window at least, was
0.556 ns), the top's hold fell from +0.075 to +0.053 ns (fast) and its
clock pin slew rose from 105 to 144 ps (limit 150 ps) at a DDR register
behind one of the new buffers. `signoff run --release` passes on both
levels at commit 519b069, which adds only the records and documents (29
checks for jrx_link, 30 for jrx_top, every figure within its bound of
runs/signoff.csv), and `make handoff` in the release-3 build collected the
26 views of section 1, rebuilding no flow stage, with a manifest naming
that commit; its GDS and pin checks passed.

Release 1.1 (run release-2, runs/closure_pass2.rst) closes two of the three
open items of release 1.0 and adds one new miss. Both levels give SIGNOFF
PASS in run release-2 (link-so-15, top-so-10).

===================================  ===========================================
Change                               Result
===================================  ===========================================
Routed antenna rounds hold every     the stricter antenna deck finds no
metal to a ratio of 170              marker on either level
Link ECO in two passes, with the     rx_clk skew 0.451 ns (even lanes, was
early lane clock flip-flops          0.514 ns) and 0.387 ns (odd lanes)
delayed in the first
Resynchronization runs across the    d from -7.9 to 239.9 frames of the -8 to
whole release window                 240 frame window, one count of 504 cycles
Test request_cut and written         one mutant more killed at the top, the
reasons for the other survivors      other nine argued
===================================  ===========================================

The new miss is flat hold in shift mode at the fast corner: the DDR
registers of link 2 now arrive 0.156 ns before the mean core_clk arrival
of the whole design, and out_data_2 reads -0.020 ns against its shift-mode
budget (signoff/pending). `signoff run --release` passes on both levels at
commit f0eff14, and `make handoff` collected the 26 views of section 1 from
the release-2 build with a manifest naming that commit. The sections below
were written for release 1.0 and hold for release 1.1 where they give no
figure.

Release 1.0 delivers Divot-JRX, the eight-lane JESD204B subclass 1 receiver,
as the hard block ``jrx_top`` of 3,196 x 1,278 um on IHP SG13G2, with four
copies of the hardened link partition ``jrx_link``. Both levels give SIGNOFF
PASS in the release run (runs/release.rst), and `signoff run --release`
passes on both levels. The figures of this release come from that run.

1 Views
=======

`make handoff` builds the views below in build/handoff from a clean
checkout. Their use is described in the integration datasheet.

=================================  ====================================================
View                               Files
=================================  ====================================================
Layout                             jrx_top.gds (partitions, SRAMs and cells merged),
                                   jrx_link.gds
Netlists                           LEVEL.v and LEVEL_power.v (with VDD and VSS)
Parasitics                         LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
Constraints                        LEVEL.mode_a.sdc, LEVEL.mode_b.sdc, LEVEL.shift.sdc
Abstracts and timing views         jrx_top.lef, jrx_link.lef and their Liberty views
                                   at slow, typical and fast
Manifest                           MANIFEST, with the sha256, size and commit of every
                                   file
=================================  ====================================================

2 Run Records
=============

The records of the runs behind this release are listed below.

==========================  ============================================================
Record                      Contents
==========================  ============================================================
runs/release.rst            the release run: verdicts, figures and open items
runs/closure_pass.rst       the closure pass under the corrected limits
runs/antenna_lvs.rst        the strict antenna deck and the LVS short of link-so-7
runs/abstract_check.rst     the top's LEF and Liberty against its GDS and flat timing
runs/freeze_pass.rst        the pass to RTL freeze
runs/signoff.csv            sign-off's recorded figures of the release run
==========================  ============================================================

3 Changes Since the Freeze
==========================

The RTL took three changes after the freeze (specification, section 14). A
synchronization request holds SYNC~ low for 12 frames, an ILAS sequence
error returns its lane to CS_INIT so that the link resynchronizes, and
disparity and not-in-table errors count in CS_DATA only. The input budgets
of rx_data and sysref count from their clock pins, sysref is delayed past
the core tree at every corner, the forwarded clocks sit near the middle of
the DDR window, and both levels have an ECO stage after routing.

4 Open Items
============

The open items of this release are listed below. Each also stands in
signoff/pending with its figure.

==========================  =============================  ===========================================
Item                        Figure                         Cause
==========================  =============================  ===========================================
rx_clk skew, lanes 0, 2,    0.514 ns against 0.5 ns        split buffers of global route add a stage
4 and 6                                                    ahead of some monitor counter branches
Strict antenna deck         206.5 (an SRAM input of        the SRAM inputs other than the address
                            u_buffer_0) and 200.3          pins carry no diode, and a long route into
                            (output382 at the top),        the AXI4-Lite output buffer
                            against 200
Resynchronization skews     lane delays 0 to 149 frames    the bench's rounds spread the delays over
                            of the 248-frame window        about 60% of the window, one count (504
                                                           core cycles) over that part
==========================  =============================  ===========================================
