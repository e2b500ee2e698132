.. ===========================================================================
.. release.rst  Record of the release run
.. ===========================================================================

===========
Release Run
===========

Run release-1, sign-off runs link-so-13, top-so-8, link-so-14 and top-so-9

1 Build
=======

Both levels were built from a clean checkout at commit acfb267 into an empty
build folder, with `make link-final link-views top-final` at 8 threads, and
`make signoff SIGNOFF_RECORD=--record` then ran sign-off on both levels and
every script on the same build. Each stage of the partition, from synthesis
to the routed database, was byte for byte the database of the working build
(link-13), so the flow repeats at a pinned thread count. The first try of
the top's ECO stage stopped in legalization, because it upsized the two
branch roots that stand beside the multiplexer as firm cells. The ECO now
upsizes only clock drivers of register pins and leaves firm cells
(commit acfb267), and the build went on from that stage.

The first sign-off runs (link-so-13, top-so-8) ran with the testbench of
commit acfb267, whose lost_r case still expected the link to stay up after a
lost /R/, and coverage and mutants stopped on it. With the new testbench
(commit c943226, which changes only tests, documents and check scripts, and
leaves every flow stage current by its checksum) both levels were signed off
again with `--record` (link-so-14, top-so-9), and the resynchronization check
ran again after its include path was mended.

2 Verdicts
==========

The verdicts and main figures of the release run are listed below.

=====================  ===============================  ==================================================
Run                    Verdict                          Figures
=====================  ===============================  ==================================================
link-so-14             SIGNOFF PASS                     setup +0.004 ns (slow), hold +0.041 ns (fast), IR
                                                        0.12%, 15,597 placed cells, clock pin slew 113 ps
top-so-9               SIGNOFF PASS                     setup +0.354 ns, hold +0.053 ns, IR 0.32%, 6,861
                                                        placed cells, 83.4 mW, clock pin slew 116 ps
check-clock-switch     pass                             shortest high and low phase 3.636 ns
check-reset-x          pass                             17 outputs known after both resets
check-scan-shift       pass                             3 chains (partition), 16 chains (top)
check-flat-timing      pass                             setup +0.354 ns, hold +0.027 ns (fast); sysref hold
                                                        +2.092 / +1.128 ns, setup +0.604 / +2.471 ns (mode
                                                        A, slow / fast); rx_data hold +0.245 ns at least
check-clock-targets    fail                             core_clk 4.235 ns and 0.738 ns (pass); rx_clk skew
                                                        0.514 ns on the even lanes (target 0.5 ns)
check-layout-targets   pass                             53.05% utilization, 24.96 um channels
check-resync           pass                             504 core cycles in both modes, 20 resynchronizations
                                                        each, lane delays 0 to 149 frames, spread 0
check-ddr-skew         pass                             data - clock -0.505 to -0.041 ns, 0.445 ns inside
                                                        the window at least (link 2, mode B, slow)
check-sysref-capture   pass                             one capture edge and counter phase per mode, 8 runs
check-antenna-strict   fail                             partition 206.5 (an SRAM input of u_buffer_0), top
                                                        200.3 (output382), against 200
=====================  ===============================  ==================================================

`signoff run --release` then ran on both levels at commit c013f69, which adds
only the records and documents, on the same build: SIGNOFF PASS for jrx_link
(29 checks) and jrx_top (30 checks), with every figure within its bound of
runs/signoff.csv. `make handoff` collected 26 views with a manifest naming
that commit.

3 Open Items
============

The rx_clk skew of the even lanes misses its target by 14 ps. The clock
gates and their first tree buffers now sit at their registers, which took
lane 1 from 0.760 to 0.474 ns, but the split buffers that global route puts
on slow clock nets still add a stage ahead of some monitor counter branches.
Upsizing those tree buffers instead of splitting them was refused by
OpenROAD after global routing (EST-0104), and the ECO stage upsizes four
clock drivers on the extracted wires, which holds the clock pin slew at
113 ps but does not rebalance the branches.

The strict antenna deck marks two nets. The diodes at the SRAM address pins
cured the 229 of A_ADDR[6], and another SRAM input of u_buffer_0 now reads
206.5, since the other SRAM inputs carry no diode. The top's net into the
AXI4-Lite output buffer output382 reads 200.3. Both lie within the 220 that
the kit's notes let stand for partition-edge nets, but the project's check
holds them to 200, so they stay listed.

The setup slack of the partition, +0.004 ns, is set by the port reg_wdata[5],
whose budget leaves little between its hold and setup edges once hold repair
has delayed it.
