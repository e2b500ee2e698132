.. ===========================================================================
.. closure_pass3.rst  Shift-mode hold of the DDR outputs across the levels
.. ===========================================================================

=====================================================
Shift-Mode Hold of the DDR Outputs Across the Levels
=====================================================

Run release-3, sign-off runs link-so-16 and top-so-11

Run release-2 left one of the project's own targets missed: in shift mode at
the fast corner the flat timing read hold -0.020 ns (total -0.488 ns) on
out_data_2. Its cause was traced on the release-2 databases, fixed in the
top's ECO stage, tried on those databases, and the top was then built again
and both levels signed off.

1 Flat Hold of out_data in Shift Mode
=====================================

1.1 Cause
---------

In shift, out_data_N has no forwarded clock and is timed like a scan output:
its hold budget counts from the core_clk register nearest the mean arrival
of the whole design. In the flat timing that mean is set by the partitions,
which hold 2,996 of the 3,514 core_clk registers. The top's tree aims its
main branch cts_main_lead (0.15 ns) ahead of the partitions' registers on
their timing views, balanced at the slow corner. At the fast corner the
top's buffered branches speed up more than the partitions' trees, so the
lead grows, and the DDR registers are the earliest of the top. The arrivals
of run release-2 (check-flat-timing, mode A, mean of early and late arrival)
show it.

=======================  ==============  ==============
core_clk registers       slow (ns)       fast (ns)
=======================  ==============  ==============
Partitions (2,996)       3.943 mean      1.644 mean
DDR clusters (288)       3.868 mean      1.466 mean
Other top registers      3.93 mean       1.52 mean
DDR lead on partitions   0.075           0.178
=======================  ==============  ==============

The path of out_data_2[13] is a register, an output buffer and the pin
(0.20 ns at the fast corner), launched at 1.455 ns (early arrival) against
the reference register's 1.673 ns, the 0.05 ns hold uncertainty and 0.046 ns
of reconvergence pessimism: -0.020 ns. Sign-off of jrx_top passes the same
outputs, because its mean counts the top's own registers.

1.2 Fix
-------

The first pass of the top's ECO (5_3_eco_slow) puts a buf_2 ahead of the
DDR registers of each clock net, one for each cluster on a net, placed at
their mean location (`delay_ddr_clock_leaves` in flow/jrx_top/eco.tcl). It
runs before the repair, so that hold and setup are repaired on the delayed
clock, and the fast pass repairs hold again. The cell takes about 0.20 ns at
the slow corner and 0.10 ns at the fast corner alone; the leaf drivers lose
those loads, so the registers move less. All registers of a cluster,
out_clk_N's with its data, are delayed alike, and at the slow corner the
latest DDR register stays ahead of the latest core_clk register, so the
insertion and skew of core_clk keep their figures. The clock gate of each
cluster is left as it is, and the registers behind it are delayed on their
own leaves.

A smaller lead at the clock tree stage was the alternative. Runs top-6 and
top-7 showed that the lead moves the top's mean against the partitions' by
about as much as it changes, and core_clk skew was 0.894 ns with no lead
(limit 0.8 ns). Since the lead is balanced at the slow corner, the 0.10 ns
by which it grows at the fast corner would stay whatever its value (this
was reasoned from the table above and not built). The ECO acts only on the
registers whose outputs missed, on extracted wires.

1.3 Result
----------

A trial of the changed ECO on the release-2 databases inserted 69 buffers
ahead of 288 registers and gave the netlist that the release-3 build gave
again, byte for byte. Against run release-2 (check-flat-timing and
check-ddr-skew, run release-3):

==================================  ==================  ==================
Figure                              release-2           release-3
==================================  ==================  ==================
out_data_2[13] hold, shift, fast    -0.020 ns           +0.029 ns
Flat hold, all modes, fast          -0.020 ns (shift)   +0.019 ns
DDR registers, fast (launch)        1.455 ns            1.504 ns
core_clk insertion / skew, slow     4.235 / 0.625 ns    4.237 / 0.625 ns
DDR data minus clock, all corners   -0.394 to -0.032    -0.470 to +0.031
Inside the DDR window at least      0.556 ns            0.480 ns
Top setup (slow) / hold (fast)      +0.189 / +0.075     +0.192 / +0.053
==================================  ==================  ==================

The flat hold of +0.019 ns in every mode at the fast corner is a scan path
inside link 3 (u_sync to u_regs), which reads +0.041 ns in the partition
alone and +0.021 ns in link 0 in release-2: the flat design reads
partition-internal hold a few picoseconds worse than the partition's own
sign-off. The buffers carry one to eight registers each, so their delays
differ a little, and data minus clock at the pins moved by up to 0.08 ns at
the slow corner, still 0.48 ns inside the window.

2 CI Time
=========

CI ran both levels' function checks one after the other at 4 jobs, 31
minutes on an idle machine at the release-2 commit. `make ci` now runs them
side by side at 6 jobs each, with the partition's placement beside them,
and then the floorplan check and the early sign-off runs. On a clean clone
with an empty HOME at commit 86a6790 it took 13.6 minutes (exit 0) while the
partition's sign-off of this run was loading the machine, and 11.2 minutes
(exit 0) at commit 392bb65 on an otherwise idle machine.

3 Build and Sign-off
====================

The partition was built from a clean checkout at commit 53b2c25 into an
empty build folder at 8 threads; every file it produced (netlist, DEF, LEF
and the three Liberty views) is byte for byte that of run release-2, since
no input of its stages changed. `make signoff SIGNOFF_RECORD=--record` then
ran in that checkout from commit 3e74d8c, which built the top from
synthesis. Commit 86a6790 (a comment in flow/jrx_top/eco.tcl only) was
pulled into the checkout while the top was routed, before its ECO stage
ran, so every stage's checksum is that of 86a6790. The lock check of
sign-off reads N/A in a checkout outside the project's folder, and
`signoff lock` passes in the project's own folder. `make signoff` ended
with "every level and script passed"; afterwards `make link-final
link-views top-final` in the same checkout found every stage current. The
verdicts and main figures are listed below.

=====================  ===============================  ==================================================
Run                    Verdict                          Figures
=====================  ===============================  ==================================================
link-so-16             SIGNOFF PASS                     setup +0.017 ns (slow), hold +0.041 ns (fast), IR
                                                        0.12%, 15,627 placed cells, clock pin slew 113 ps
top-so-11              SIGNOFF PASS                     setup +0.192 ns, hold +0.053 ns (fast, shift, scan
                                                        path into u_ddr_out_1), IR 0.32%, 6,836 placed
                                                        cells, 83.7 mW, clock pin slew 144 ps
check-clock-switch     pass                             shortest high and low phase 3.636 ns
check-reset-x          pass                             17 outputs known after both resets
check-scan-shift       pass                             3 chains (partition), 16 chains (top)
check-flat-timing      pass                             setup +0.192 ns; hold +0.019 ns (every mode, fast,
                                                        inside link 3), out_data_2 in shift +0.029 ns
                                                        (fast); sysref hold +2.263 / +1.179 ns, setup
                                                        +0.441 / +2.418 ns (mode A, slow / fast); rx_data
                                                        hold +0.495 ns at least
check-clock-targets    pass                             core_clk 4.237 ns and 0.625 ns; rx_clk 2.380 ns,
                                                        skew 0.451 ns (even lanes), 0.387 ns (odd lanes)
check-layout-targets   pass                             53.07% utilization, 24.96 um channels
check-resync           pass                             504 core cycles in both modes, d from -7.9 to
                                                        239.9 frames, spread 0
check-ddr-skew         pass                             data - clock -0.470 to +0.031 ns, 0.480 ns inside
                                                        the window at least (link 2, mode B, slow)
check-sysref-capture   pass                             one capture edge and counter phase per mode, 8 runs
check-antenna-strict   pass                             0 markers on both levels (4.3 and 7.1 min)
=====================  ===============================  ==================================================

The top's hold at sign-off fell from +0.075 ns (top-so-10) to +0.053 ns: the
DDR registers now capture later, and the fast ECO pass repairs hold only
below its margin of 0.04 ns. The clock pin slew of 144 ps is that of
u_ddr_out_1/_326_ at the typical corner, one of seven registers behind one
of the new buffers; the ECO's slew check of clock drivers runs before the
buffers are inserted, so it does not see them. Both are inside their limits
and were left as they are.

`signoff run --release` then ran on both levels at commit 519b069, which
adds only the records and documents, on the same build: SIGNOFF PASS for
jrx_link (29 checks) and jrx_top (30 checks), with every figure within its
bound of runs/signoff.csv. `make handoff` collected 26 views with a manifest
naming that commit, rebuilt no flow stage, and its GDS and pin checks passed.
