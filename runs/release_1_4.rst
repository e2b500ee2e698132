.. ============================================================================
.. release_1_4.rst  Record of runs release-5 and release-6, release 1.4
.. ============================================================================

==============================================
Runs release-5 and release-6: Release 1.4
==============================================

Release 1.4 lays out both levels again from rtl/, which now holds the lane
polarity inversion (specification, section 15) and the handshake reset of
each lane (specification, sections 3.5 and 14). Run release-5 was the first
build of this RTL. It found two misses, which were mended in the flow. Run
release-6 then rebuilt both levels from an empty build folder on another
machine, at 8 threads, found a third miss at the top and mended it. Every
figure of this release comes from run release-6.

1 The Change
============

A SNAPSHOT write placed in or just after a lane soft reset was lost for both
lanes. The case: one partition in user data, one earlier snapshot (so the
core's snapshot toggle is 1), two not-in-table code groups on lane 0, lane
1 reset by LINK_CTRL = 0x45 and released by 0x05 about 20 core cycles
later, and SNAPSHOT = 1 written between 16 cycles before and 11 cycles
after the release. SNAPSHOT[0] fell back to 0 and COUNT_LANE0_1 read 0, the
value of the earlier snapshot, instead of 2. The soft reset cleared the
lane's half of the snapshot handshake (its synchronizer, edge register,
copy timing and done toggle) while the core's toggle kept its value, so
the reset lane read busy and the link registers dropped every SNAPSHOT
write until the lane's synchronizer, out of reset, copied its own cleared
counters and answered the old toggle.

The counter clear, flag clear, error report and buffer start handshakes
had the same split. Each lane now has a second reset synchronizer, of rst_n
alone and bypassed in test mode like the others (``u_handshake_reset_0``
and ``_1`` in ``jrx_link``), for the lane halves of these five handshakes.
The test snapshot_soft_reset joins run vectors at both levels. On link 0
it writes SNAPSHOT from 50 to 30 core cycles before the write that ends a
lane soft reset, and 30 and 31 cycles after it, each lane reset in turn,
after odd and even numbers of earlier snapshots. On the RTL of commit
3a84206, before the change, the run fails with 41 errors, one for every
write in the reset after an odd count:

.. code-block:: text

   ERROR 32773.2 ns: SNAPSHOT 50 core cycles before the end of a lane 1 soft reset,
   snapshot count 1: lane 0 counter 1 reads 0 once SNAPSHOT[0] is 0, expected 2

It passes at both levels on the changed RTL (top-so-17, link-fn-1). Two
accesses reach the partition 30 core cycles apart at the earliest, so the
11 core cycles after the release in which the old RTL also dropped a write
cannot be reached from the AXI port. SNAPSHOT[0] reading 1 is not seen,
because the copy ends within 8 lane cycles, before the next read arrives.

The polarity inversion, an ECO on release 1.2 until now, is part of rtl/
and tb/ from commit 3a84206, so the ECO's patch script and configurations
left the build (specification, section 15.2).

2 Layout
========

The first build of both levels (run release-5, commit 5c23f87, flow of
commit 97fc302) reached GDS in about an hour. Two misses were found, each
mended in the flow and the affected stages run again.

The partition's sign-off (link-so-18) failed its clock slew limit at the
typical corner on five monitor counter clock pins:

.. code-block:: text

   FAIL  clocks       30 of 33 items passed
         fail slew/mode_a/typ_1p20V_25C: 185.16 ps (at most 150),
         u_lane_0/u_monitor/g_counter[4].g_built.u_counter/_280_/CLK; 5 of 2499 pins over

The first routed repair pass puts one buffer ahead of the flip-flops of
each lane clock leaf that reaches them more than 0.42 ns before the lane's
latest flip-flop. Two such leaves of counters 4 and 5 also reach one
flip-flop 340 um from the other three, and one buffer drove all four, so
the far pin had a long wire behind a buf_2. The buffers now go one per
group of flip-flops within 150 um of the group's centre (commit 5380c13).

At the top, the rerouted database of the first repair session read -0.017
ns of hold at the slow corner from u_link_0/frame_data[6] into
u_ddr_out_0/_301_/D. A third repair session now repairs hold at the slow
corner after the fast one (commit 5380c13).

Run release-6 rebuilt both levels from an empty build folder at commit
b6454da. The partition came out with the figures of release-5, but the
top's clock tree did not, and the flat checks failed:

.. code-block:: text

   FAIL mode_a slow: core_clk insertion 4.134 (at most 5.1), skew 1.000 (at most 0.8),
        from u_link_0/gen_lane_sync[1].gen_bit[0].u_sync/_1_/CLK to u_ddr_out_2/_328_/CLK
   FAIL mode_a fast: hold WNS -0.003 ns

The top's tree is balanced on placement estimates. Timed on the databases
of the build, the partition pins arrived 3.55 ns after the core clock port
when the tree was built and 2.33 ns once routed, while a DDR register went
from 4.91 to 4.12 ns. The estimates make the long H-tree leaves to the
partitions far slower than they route, so the partitions' registers came
about 0.45 ns ahead of the top's. The two middle partition pins also came
about 0.2 ns after the outer ones, behind delay cells that the tree had put
there against the estimated wires. The first session of the top's routed
repair now balances the partition branch on the extracted wires: it takes
out the pin delay cells where that narrows the spread of the four pins,
then tries six buffers and delay cells as the branch's root and keeps the
one with the least skew over both levels (commit e2eaee2). Only masters
are swapped during the trial, so it is timed on routed wires. The session's
record reads:

.. code-block:: text

   Partition branch: pin delay cells taken out at u_link_1, u_link_2, pin spread 0.166 ns,
     root sg13g2_dlygate4sd2_1 (was sg13g2_buf_8), core_clk skew 0.708 ns

The flat check then read 0.784 ns of skew, 0.08 ns more than the trial's
figure, because the rerouted leaf and the new DDR delay buffers were timed
without their wires in the trial. The margin to the limit is 0.016 ns.

=====================  ===============  ===============
Flat figure, slow      Before           After
=====================  ===============  ===============
core_clk insertion     4.134 ns         4.319 ns
core_clk skew          1.000 ns         0.784 ns
Hold, fast corner      -0.003 ns        +0.047 ns
Hold, slow corner      +0.018 ns        +0.174 ns
Setup                  +0.229 ns        +0.229 ns
=====================  ===============  ===============

The flow's own figures of the final databases of run release-6, worst over
the three modes, are listed below.

=====================  ================  ================
Figure                 jrx_link          jrx_top
=====================  ================  ================
Setup, slow            +0.229 ns         +0.450 ns
Hold, slow             +0.220 ns         +0.174 ns
Hold, fast             +0.052 ns         +0.047 ns
=====================  ================  ================

3 Sign-Off and Scripts
======================

Both levels give SIGNOFF PASS on the databases of run release-6, each
run with --record, which renewed their rows of runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS jrx_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=======================  =====================  =====================
Figure                   jrx_link (link-so-20)  jrx_top (top-so-17)
=======================  =====================  =====================
Setup, slow              +0.229 ns              +0.450 ns
Hold, every corner       +0.052 ns              +0.047 ns
Static IR drop           0.11%                  0.32%
Clock pin slew, typical  122 ps                 147 ps
Power, workload          18.8 mW                84.2 mW
Mutants, all / control   30 of 30, 16 of 20     28 of 30, 16 of 20
Lines / branches         99.6% / 99.0%          99.3% / 98.5%
=======================  =====================  =====================

link-so-20 read the list of bench runs when it started, before the test
snapshot_soft_reset joined the vectors run. link-fn-1 ran the partition's
lock, design, bench, netlist simulation, mutant and coverage checks again
at commit f2ff1ac: all six passed, with the same mutant survivors and coverage as link-so-20. top-so-17 ran the final bench.

At commit d179372, which adds the records of these runs, `signoff run
--release` gives SIGNOFF PASS on both levels on the same build, with the
record check comparing every figure with runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS jrx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults   (link-so-21)
   SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, faults            (top-so-18)

Every project script passed on the routed netlists and layouts of run
release-6, with the results below.

=====================  ===========================================================
Script                 Result
=====================  ===========================================================
check-clock-switch     shortest high and low phase 3.636 ns over 300 switches
check-reset-x          17 outputs known from core cycle 16 after both resets
check-scan-shift       every chain: 3 in the partition (2,499 scan flip-flops),
                       16 at the top
check-flat-timing      setup +0.229 ns, hold +0.047 ns (fast) and +0.174 ns (slow);
                       sysref setup +0.743 / +2.563 ns, hold +2.074 / +1.075 ns
                       (mode A, slow / fast); rx_data hold +0.241 ns at least
check-clock-targets    core_clk 4.338 ns, skew 0.784 ns; rx_clk 2.524 ns, skew
                       0.413 ns (even lanes) and 0.401 ns (odd lanes)
check-layout-targets   utilization 53.16%, channels 24.96 um
check-resync           504 core cycles in both modes, spread 0
check-ddr-skew         -0.316 to +0.038 ns, 0.634 ns inside the window at least
check-sysref-capture   one capture edge and counter phase per mode over 8 runs
check-antenna-strict   0 markers at both levels
=====================  ===========================================================

tests/check_mutant_reasons.py was run on the RTL of release 1.4 with the
survivors of these draws, relabelled from the draws of release 1.0 (top 102
is now 104, link 99 is now 103 and points at the core reset synchronizer)
and with the new top mutant 106. Every reference run passes, and every
mutant run leaves the pins unchanged. The results are given in the design
review, section 3, and below.

.. code-block:: text

   2    resets                       pins same  partitions same    reached
   12   false_comma                  pins same  partitions same    not reached
   92   sysref, mode_switch          pins same  partitions DIFFER  reached
   104  resync_a                     pins same  partitions same    reached
   106  resets,polarity_resets,
        delay_training,polarity,
        counters                     pins same  partitions same    not reached
   94   window, window_edges         pins same  partitions same    reached
   103  resets                       pins same  partitions same    not reached
   109  resets                       pins same  partitions same    reached

The condition of mutant 106, rst_n after an odd number of COUNT_CLEAR
writes to link 0, is reached by no run, so its reason rests on the RTL
alone.

4 Not Done or Open
==================

- `make signoff` was not run as one command. Its steps ran one by one, as
  the target runs them, on the same build.
- CI ran on a clean clone with an empty HOME at commit d179372 and passed
  in 21 minutes, beside a sign-off run.
- Six mutants survive at the top and four in the partition, each argued in
  the design review, section 3. Top mutant 106 is new with the handshake
  reset.
- The test snapshot_soft_reset cannot place a write within 30 core cycles
  of the release, and the counter clear, flag clear, error report and
  buffer start handshakes have no directed test at a soft reset.
- core_clk skew across both levels is 0.784 ns against 0.8 ns. The trial
  of the routed balance read 0.708 ns, because the rerouted H-tree leaf and
  the DDR delay buffers were timed without their wires.
- The top's clock pin slew is 147 ps against 150 ps, at a DDR register.
- Noted in the documents and not changed: the specification bounds the
  delay of rst_n and aresetn by one core_clk period, while the constraints
  take 7.272 ns in both modes, tighter than the 10.0 ns period of mode B;
  no budget is given for the scan ports in the
  functional modes or for out_data_N in shift; the interface specification
  does not say that a K28.5 with a disparity error is not taken as a comma.

5 Hand-off
==========

`make handoff` collected the 26 views of release 1.4 from the release-6
build at commit d179372, rebuilding no flow stage, and its GDS and pin
checks passed:

.. code-block:: text

   pins: PASS, jrx_top: 453 LEF pins with 578 shapes, 578 GDS pin shapes and 453 labels, 0 faults
   handoff: PASS, 26 files in build/handoff, commit d17937271c6be87ed741ec826d3124859fb50fe9

The shift constraints written for the top give scan_in 0.0 to 16.0 ns on
scan_clk, the budget of the specification, section 9.4.
