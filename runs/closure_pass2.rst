.. ===========================================================================
.. closure_pass2.rst  Strict antenna nets and lane clock skew
.. ===========================================================================

=======================================
Strict Antenna Nets and Lane Clock Skew
=======================================

Run release-2, sign-off runs link-so-15 and top-so-10

Release 1.0 left two of the project's own targets missed: two nets above the
stricter antenna deck's ratio of 200 and 0.514 ns of rx_clk skew on the even
lanes. Both were traced to their cause on the routed databases of the
release run and fixed in the flow, and both levels were then built again
from a clean checkout.

1 Strict Antenna Nets
=====================

1.1 Cause
---------

The deck marked one net in each partition (206.5, the A_DIN[9] input of the
lane 0 elastic buffer SRAM) and one top net (200.3, the input of the AXI
output buffer output382). OpenROAD's checker passed both, and its verbose
report on the routed release databases shows why: it reads the same nets
lower than the deck.

==========================  ==================  ==================  ===========
Net                         OpenROAD (Metal4)   Strict deck         Difference
==========================  ==================  ==================  ===========
u_buffer_0 A_DIN[9]         185.8               206.5               11%
output382 input             199.6               200.3               0.4%
==========================  ==================  ==================  ===========

Both routing stages repair only the nets that check_antennas reports, so a
net within about 11% of the rule can reach the GDS above it. The repair's
-ratio_margin does not help: repair_antennas with a margin of 15% on both
routed release databases found no violation (GRT-0012), because the margin
leaves the cumulative area rules alone, and IHP SG13G2's metal rules are all
cumulative (ANTENNACUMAREARATIO 200).

1.2 Fix
-------

During the antenna rounds of the routing stage and of the ECO stage, the
flow sets the cumulative ratio of every metal layer to 170 in the technology
database and restores 200 before the database is written
(`set_antenna_target`, `antenna_route_ratio` in each level's config.tcl). On
the release databases the lower target flagged 11 nets in the partition and
13 at the top, and one repair added 13 and 16 diodes. In the new build the
rounds inserted the following diodes.

==========  ==========================  ==========  ================================
Level       Nets above 170 after route  Diodes      Rounds to none above 170
==========  ==========================  ==========  ================================
jrx_link    13                          19          1
jrx_top     23, then 2, then 1          34          3
==========  ==========================  ==========  ================================

The diodes at the SRAM address pins stay, since OpenROAD leaves out the
metal inside the SRAM (runs/antenna_lvs.rst, section 1.3).

1.3 Result
----------

The stricter deck (check-antenna-strict, run release-2) finds no marker in
either GDS (partition 3.9 min, top 7.1 min), where release 1.0 had 8 and 16.
The kit's own deck in sign-off passes on both levels as before.

2 Lane Clock Skew
=================

2.1 Cause
---------

The lane clock trees are built at the slow corner with estimated wires.
Global route then splits every clock net whose far pins would pass the
slew limit, and the ECO stage upsizes four clock drivers that are still
near the limit once extracted (two of them split buffers). Both speed up
some branches and not others, so that the flip-flops of three monitor
counters and of one ILAS check block of lane 0 reached rx_clk 0.52 ns ahead
of the lane's latest flip-flops (descrambler and frame alignment), measured
in the partition alone with mode A's constraints. Across the levels this
read 0.514 ns on every even lane.

2.2 Attempts
------------

Four attempts were made on this skew. The first three are those of the
release run (runs/release.rst, section 3). The fourth went through three
forms, and only the last was kept.

==================================================  ===================================
Form                                                Result
==================================================  ===================================
A buffer on each clock net more than 0.40 ns ahead  skew at global route 0.735 and
of the latest, judged on the global routes          0.810 ns, 66 nets delayed, stopped
                                                    before detailed route
A buf_1 on each such net in the ECO, before the     0.879 and 0.801 ns across the
upsizing, with all of its loads                     levels: mid-level nets took their
                                                    leaf buffers along (0.5 ns late)
A buf_2 for the flip-flops alone, after the         0.459 and 0.387 ns in the
upsizing, target 0.42 ns, hold repaired again in    partition (mode A, slow), see
a second ECO pass                                   section 2.3
==================================================  ===================================

The estimates of global route read the lane trees much slower than the
extracted wires, so a balance made there was wrong once routed. In the ECO
the arrivals come from the extraction, but they are only right after the
upsizing, which moved the monitor counter branches by up to 0.08 ns, and a
buffer on a mid-level net delays every leaf below it. The kept form measures
after the upsizing, moves only the flip-flops that are early, and uses a
buf_2 so that its delay depends little on the load. Its new wires are timed
only after they are routed, so the ECO runs a second pass (5_3_eco) that
repairs hold on their extraction. In the first try of the second form that
pass was missing, and hold read -0.098 ns (slow) and -0.052 ns (fast).

2.3 Result
----------

The first ECO pass delayed 16 clock nets (49 flip-flops), 10 of rx_clk_0 and
6 of rx_clk_1. Across the levels (check-clock-targets, run release-2) the
lane clocks read as follows.

==========  ===================  ===================  ==========
Lanes       Skew, release 1.0    Skew, release-2      Insertion
==========  ===================  ===================  ==========
0, 2, 4, 6  0.514 ns (missed)    0.451 ns             2.221 ns
1, 3, 5, 7  0.496 ns             0.387 ns             2.380 ns
==========  ===================  ===================  ==========

The insertion is the latest lane and the limits are 0.5 ns and 2.7 ns. The
clock pin slew of the partition stays at 113 ps (sign-off, limit 150 ps).
The second pass inserted no cell and rerouted six nets, and the partition's
slack rose from +0.004 to +0.017 ns (setup, slow) at +0.041 ns of hold
(fast).

3 Other Changes
===============

The partition's views changed with the delayed leaves and the new diodes,
so the top was built again on them. Its tree took the same cells at the
partition pins as in release 1.0, but once routed the partitions' registers
arrive about 0.13 ns later against the top's own registers (mode A, slow),
as the table below shows.

====================  ==================  ==================
core_clk, mode A      release 1.0 (ns)    release-2 (ns)
====================  ==================  ==================
Partition registers   3.876 mean          3.943 mean
Top registers         4.003 mean          3.933 mean
DDR registers         3.953 mean          3.868 mean
Skew, all registers   0.738               0.625
Insertion             4.235               4.235
====================  ==================  ==================

The skew across the levels improved, but the DDR registers now sit 0.156 ns
before the mean arrival of the whole design at the fast corner, against
0.059 ns before. In shift mode the output budget of out_data counts from the
register nearest that mean, and the flat timing reads hold -0.020 ns on
out_data_2 at the fast corner (total -0.488 ns; the report lists bits 0, 7
and 13 as the worst). Sign-off of jrx_top
passes the same outputs (hold +0.075 ns), because its mean counts the top's
own registers only. This miss is new, stands in signoff/pending, and had no
attempt in this pass. The top's tree aims its main branch 0.15 ns
(cts_main_lead) before the partitions' registers on the views, and a smaller
lead would move the DDR registers towards the mean. The top's setup slack
fell from +0.354 to +0.189 ns (recovery of the core reset into u_sysref).

4 Build and Sign-off
====================

Both levels were built from a clean checkout at commit fd0583a into an empty
build folder at 8 threads (`make signoff SIGNOFF_RECORD=--record`). That run
was stopped during the partition's sign-off, because the testbench changes
of commit 004fe03 (resynchronizations across the whole window, test
request_cut) were ready. Commit 004fe03 changes no input of any flow stage,
so `make signoff` at that commit, on the same build, rebuilt nothing and ran
sign-off with --record and every script. The lock check of sign-off reads
N/A in a checkout outside the project's folder, and `signoff lock` passes in
the project's own folder. The verdicts and main figures are listed below.

=====================  ===============================  ==================================================
Run                    Verdict                          Figures
=====================  ===============================  ==================================================
link-so-15             SIGNOFF PASS                     setup +0.017 ns (slow), hold +0.041 ns (fast), IR
                                                        0.12%, 15,627 placed cells, clock pin slew 113 ps
top-so-10              SIGNOFF PASS                     setup +0.189 ns, hold +0.075 ns, IR 0.32%, 6,767
                                                        placed cells, 83.4 mW, clock pin slew 105 ps
check-clock-switch     pass                             shortest high and low phase 3.636 ns
check-reset-x          pass                             17 outputs known after both resets
check-scan-shift       pass                             3 chains (partition), 16 chains (top)
check-flat-timing      fail                             setup +0.189 ns; hold +0.021 ns (modes A and B,
                                                        fast), -0.020 ns (shift, fast, out_data_2); sysref
                                                        hold +2.266 / +1.180 ns, setup +0.439 / +2.417 ns
                                                        (mode A, slow / fast); rx_data hold +0.495 ns at
                                                        least
check-clock-targets    pass                             core_clk 4.235 ns and 0.625 ns; rx_clk 2.380 ns,
                                                        skew 0.451 ns (even lanes), 0.387 ns (odd lanes)
check-layout-targets   pass                             53.07% utilization, 24.96 um channels
check-resync           pass                             504 core cycles in both modes, d from -7.9 to
                                                        239.9 frames, spread 0
check-ddr-skew         pass                             data - clock -0.394 to -0.032 ns, 0.556 ns inside
                                                        the window at least (link 2, mode B, slow)
check-sysref-capture   pass                             one capture edge and counter phase per mode, 8 runs
check-antenna-strict   pass                             0 markers on both levels (3.9 and 7.1 min)
=====================  ===============================  ==================================================

`signoff run --release` then ran on both levels at commit f0eff14, which
adds only the records and documents, on the same build: SIGNOFF PASS for
jrx_link (29 checks) and jrx_top (30 checks), with every figure within its
bound of runs/signoff.csv. `make handoff` collected 26 views with a manifest
naming that commit, and its GDS and pin checks passed. Before it, a make run
at 4 threads started to rebuild the partition, because the thread count is
part of every stage's checksum, and was stopped after synthesis, floorplan
and power grid. The hand-off run at 8 threads rebuilt those stages and global
placement, each byte for byte the earlier database, and no later stage.
