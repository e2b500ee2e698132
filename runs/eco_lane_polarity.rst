.. ============================================================================
.. eco_lane_polarity.rst  Record of ECO 1, lane polarity inversion
.. ============================================================================

=================================
ECO 1: Lane Polarity Inversion
=================================

Run release-4 rebuilt release 1.2 from an empty build folder at 8 threads
and then made the lane polarity ECO on its routed partition
(specification, section 15). The partition is patched at the cut by
flow/jrx_link/eco_lane_polarity.tcl, which the flow library's ECO stage
(flow/lib/eco.tcl) reads as a settings file, and written out by
flow/jrx_link/eco_lane_polarity_final.tcl. The top's routed database is the
released one, and only its GDS is streamed again with the patched partition.

1 Release 1.2 Rebuilt
=====================

The build folder was empty at the start of the session, and make built
both levels from synthesis. Sign-off gave SIGNOFF PASS on both levels with
the figures of run release-3 (jrx_link setup +0.017 ns, hold +0.041 ns;
jrx_top setup +0.192 ns, hold +0.053 ns), and the ten project scripts passed
on the routed netlists (flat hold +0.019 ns, 504 core cycles in both modes,
DDR window and SYSREF capture as recorded, 0 strict antenna markers). The
sign-off runs and scripts were started as separate commands side by side,
each as `make signoff` runs it, not as one `make signoff`.

2 The Patch
===========

The patch stage reads the released routed partition, extracts it, applies
the patch in its first hook, repairs, legalizes and reroutes. Its record
(build/jrx_link_lane_polarity/reports/eco_changes_5_3_patch.txt) begins:

.. code-block:: text

   reg_rdata[8] register u_regs/_4315_, LINK_CTRL write like u_regs/_4292_
   u_lane_0 restart: u_lane_0/_67_ (sg13g2_nand2b_1) drives u_lane_0/_00_ with 6 code group sync loads, now through eco_lane0_cgs_restart
   u_lane_0 line inversion: 20 XOR2 behind the input buffers, 4 buffers
   chain 0: 2 flip-flops after u_regs/_4292_, ahead of u_regs/_4264_
   chain 1: 5 flip-flops after u_lane_0/_70_, ahead of u_lane_0/u_frame_align/_171_
   chain 2: 5 flip-flops after u_lane_1/u_sync_request/_6_, ahead of u_lane_1/u_sync_request/_5_
   New cells of the patch: 89
   Fill cells taken out near 90 new cells: 4256, put back: 4068, new fill cells in the gaps: 206

The cells added are listed below. No released cell was resized, moved or
removed, and 160 nets were rerouted.

==========================  =====  =============================================
Cells                       Count  Use
==========================  =====  =============================================
sg13g2_xor2_1               42     40 line inversions, 2 change detects
sg13g2_sdfrbpq_1            12     2 LINK_CTRL bits, 2 x 5 per lane (two-flop
                                   synchronizer, previous value, two-bit hold)
sg13g2_or2_1                8      restart into the sync, restart term, hold
                                   count, read-back into reg_rdata[8] and [9]
sg13g2_buf_2                8      four per lane for the synchronized bit
sg13g2_antennanp            6      on the two nets from LINK_CTRL to the lanes
logic of the LINK_CTRL      11     address decode, write multiplexers, read
write and read and the             terms, hold count (nor4, nor2, and3, and2,
hold count                         nor2b, mux2, a21o)
sg13g2_dlygate4sd3_1        1      hold repair on the hold count
Total                       90     against 200 allowed
==========================  =====  =============================================

Three faults of the tools were met on the way, and each changed the
script:

- The partition's database keeps the RTL's module hierarchy. New cells and
  nets named with the hierarchy separator (u_lane_0/...) were not found by
  the parasitics reader (1,001 warnings) and timed without wires. The ECO's
  names carry no separator (``eco_lane0_...``, ``eco_regs_...``), and a net never
  takes its cell's name, since the reader then takes the net's nodes for
  that cell's pins.
- Diodes inserted by repair_antennas in the patched database made the final
  fill step write a database that OpenROAD could not read back (an
  assertion on a pin index of dbBlock). The antenna rounds are off for the
  ECO and the patch puts its own diodes on the two long nets from LINK_CTRL
  to the lanes, the only nets that had needed them. The routed result then
  had 0 antenna violations.
- The flow library's fill step (filler_placement) broke the name table of
  the patched database: 819 instances were no longer found by name, and
  sign-off then missed the parasitics of 768 nets. The patch stage now
  fills its own gaps (fill slots back under their names where free, new
  fill cells eco_fill_N in the rest), and the ECO's final stage writes the
  database without that step and fails if any instance is not found by its
  name.

Repair first split released reset and scan-enable nets that the new
flip-flops had pushed over the fanout limit (10 buffers). The new
flip-flops now take reset and scan-enable taps that have room, and repair
adds only one hold buffer on a new path.

3 Figures Before and After
==========================

The flow's own timing of the partition at its two corners, before and after
the patch:

==========  ======  ===========  ===========
Corner      Check   Before (ns)  After (ns)
==========  ======  ===========  ===========
slow        setup   +0.021       +0.027
slow        hold    +0.122       +0.119
fast        setup   +1.179       +1.182
fast        hold    +0.041       +0.041
==========  ======  ===========  ===========

The project scripts on the ECO netlists and layouts, against release 1.2:

=================================  ==========================  ==========================
Figure                             Release 1.2                 ECO
=================================  ==========================  ==========================
flat setup, mode A slow            +0.192 ns                   +0.043 ns (inside a partition)
flat hold, fast, every mode        +0.019 ns                   +0.019 ns
core_clk insertion / skew          4.237 / 0.625 ns            4.237 / 0.624 ns
rx_clk skew, worst lane            0.451 ns                    0.464 ns
registers on core_clk / rx_clk_0   3,514 / 887                 3,522 / 892
scan chains of the partition       749, 867, 867 registers     751, 872, 872 registers
SYSREF-to-first-sample, 20 each    504 / 504 core cycles       504 / 504 core cycles
strict antenna deck                0 markers                   0 markers
=================================  ==========================  ==========================

4 Sign-Off
==========

Run eco-link-so-1 signs off the patched partition against the released one
(signoff/jrx_link_lane_polarity.toml, the same locked limits, a [frozen]
table with the released routed database as its start):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 113 s
           note: clock_tree: frozen.except allows 12 changes
   PASS  equiv        6 of 6 items passed, 4870 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS jrx_link_lane_polarity: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of sign-off beside those of the released partition (link-so-16,
reproduced in this run):

=============================  ============  ============
Figure                         Release 1.2   ECO
=============================  ============  ============
setup slack (mode A, slow)     +0.017 ns     +0.023 ns
hold slack (fast)              +0.041 ns     +0.041 ns
cells_added / removed          --            84 / 0
cells_resized / moved          --            0 / 0
nets_rerouted                  --            349
placed cells                   15,627        15,717
static IR drop                 0.12%         0.12%
clock slew                     113 ps        113 ps
power (workload)               18.67 mW      18.76 mW
mutants, all / control         100% / 80%    100% / 80%
=============================  ============  ============

Sign-off counts 84 added cells, the 90 of the patch less its 6 diodes, and
349 rerouted nets where the ECO's record counts the 160 whose pins changed
or moved (the router also reroutes neighbours). The equivalence check
proves the whole ECO netlist against the synthesized patched RTL, register
by register. The 12 clock tree changes that the frozen table allows are the
12 new flip-flops on existing leaves.

Run eco-top-so-1 judges the released top with the patched partition's
views and GDS (signoff/jrx_top_lane_polarity.toml). 30 checks passed,
among them equivalence, timing in every mode and corner (setup +0.192 ns,
hold +0.053 ns, as released), DRC and LVS of the GDS with the new
partition, the bench with the ECO patch, and the levels check on
eco-link-so-1:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL jrx_top_lane_polarity (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, faults, record

The top's power with the patched partitions is 83.99 mW (83.67 mW in
release 1.2).

The frozen check refuses a start that is the final database file itself,
and a copy of it reads the same. Its start may be a DEF, and the released
top's final stage writes one beside its routed database, the DEF that the
released GDS is streamed from. At commit a6f0a2e the top's configuration
starts from that file (build/jrx_top/results/6_final.def), and the final
layout stays the ECO top's database, the released one byte for byte. In an
`--only frozen` run the check then compared all 21 items. Run eco-top-so-2
(with --record, on the same build) judged the whole configuration:

.. code-block:: text

   PASS  frozen       21 of 21 items passed, 294 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS jrx_top_lane_polarity: 31 passed; not applicable: rebuilt, faults, record

Its figures are those of eco-top-so-1, and runs/signoff.csv did not change.

4.1 Release Runs
----------------

`signoff run --release` then ran on both ECO configurations at commit
a6f0a2e, on the build of run release-4, the partition's with its own output
folder (build/signoff/jrx_link_lane_polarity_release) so that the report
which the top's levels check reads stayed in place. Both ran side by side
with eco-top-so-2, in 41 minutes (partition) and 49 minutes (top):

.. code-block:: text

   eco-link-so-2 (jrx_link_lane_polarity, --release)
   PASS  frozen       7 of 7 items passed, 294 s
           note: clock_tree: frozen.except allows 12 changes
   PASS  equiv        6 of 6 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 1699 s
   PASS  mutants      2 of 2 items passed, 2192 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jrx_link_lane_polarity: 31 passed; not applicable: rebuilt, levels, faults

   eco-top-so-3 (jrx_top_lane_polarity, --release)
   PASS  frozen       21 of 21 items passed, 311 s
   PASS  bench        26 of 26 items passed, 1256 s
   PASS  mutants      2 of 2 items passed, 2668 s
   PASS  drc          3 of 3 items passed, 2946 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jrx_top_lane_polarity: 32 passed; not applicable: rebuilt, faults

Every figure of both runs equals that of eco-link-so-1 and eco-top-so-1
(setup +0.023 / +0.192 ns, hold +0.041 / +0.053 ns, 84 cells added, IR
0.12% / 0.32%, power 18.75 / 83.99 mW, clock pin slew 113 / 144 ps),
but for line coverage at the top (99.0% in eco-top-so-3, 99.3% in
eco-top-so-2). The mutants that survive are those argued in
doc/design_review.rst, section 3: top 2, 12, 92, 102 and 108, and link 94,
99, 103 and 109.

4.2 Release Runs With the Last Bench
------------------------------------

Commit 2132d28 adds two tests to the ECO bench patch, polarity_resync (the
bit and LINK_CTRL.resync in one write) and polarity_clock_stop (the bit
written while the lane clock is stopped), joined to the runs resync_a and
mode_switch so that each configuration keeps 12 runs (specification,
section 15.4). The patched sources changed, the ECO's synthesis ran again
and gave the same netlist, and no later stage ran. `signoff run --release`
then ran on both ECO configurations side by side on the same build, in 31
minutes (partition) and 36 minutes (top):

.. code-block:: text

   eco-link-so-3 (jrx_link_lane_polarity, --release)
   PASS  bench        17 of 17 items passed, 1073 s
   PASS  coverage     3 of 3 items passed, 1082 s
   PASS  mutants      2 of 2 items passed, 1639 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jrx_link_lane_polarity: 31 passed; not applicable: rebuilt, levels, faults

   eco-top-so-4 (jrx_top_lane_polarity, --release)
   PASS  frozen       21 of 21 items passed, 155 s
   PASS  bench        26 of 26 items passed, 1111 s
   PASS  mutants      2 of 2 items passed, 2020 s
   PASS  drc          3 of 3 items passed, 2162 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS jrx_top_lane_polarity: 32 passed; not applicable: rebuilt, faults

The figures are those of section 4.1. The bench's 12 runs take 33.3 s in
the partition's configuration and 34.4 s at the top, against a budget of
40 s. Coverage reads 99.1% of lines and 98.7% of branches in the partition
and 99.0% and 98.3% at the top. The mutants survive as in section 4.1.

5 What Failed, What Was Not Run, and Open Items
===============================================

- The three tool faults of section 2 failed runs of the patch stage before
  the script met them: one database that OpenROAD could not read back, and
  one whose name table lost 819 instances, which sign-off's parasitics
  check caught (768 nets without parasitics) in a partial run.
- `make signoff` was not run as one command. Its steps ran as separate
  commands side by side on one build folder, each as the target runs it:
  the release flow, the release sign-off runs and scripts, the ECO flow,
  the ECO sign-off runs and the scripts on the ECO netlists.
- eco-top-so-1 passed 30 checks and ended in SIGNOFF FAIL on the frozen
  check, which could not run: "frozen.start is the final layout itself".
  The ECO leaves the top's database byte for byte as released, and a copy
  of it (build/jrx_top_lane_polarity/6_final.odb) read the same. The item
  stood in the pending list as a tool row until the start became the
  released top's DEF (section 4); that row and the list are gone.
  check-eco-top-frozen still holds the ECO top's database to the released
  one by sha256 (it fails on a copy with one byte changed).
- The first release run of the partition, started after eco-link-so-1, was
  stopped after about 20 minutes. eco-link-so-3 and eco-top-so-4 are the
  release runs of the committed bench.
- An accidental dry run of make signoff (make -n runs recursive make lines)
  started the release partition's sign-off into build/signoff/jrx_link and
  was stopped at once. That folder's report of link-so-17 is lost, and its
  figures remain in runs/signoff.csv and in this record.
- Five mutants planted by hand in the ECO's logic survive. Each is
  equivalent at the ports, and a reason run of its own
  (tests/check_eco_mutant_reasons.py) reaches its condition with the pins
  and partition ports unchanged (doc/design_review.rst, section 3). The
  script is run by hand, not by make or CI.
- The "at least 12 frames" part of the one-request check of
  polarity_resync was never seen failing: the request always ends at the
  SYNC_CFG slot, so SYNC~ stayed low for 31 to 345 frames, and no one-line
  change of the RTL shortened it.
- Line coverage differs between runs of the same inputs: 99.3% at the top
  in eco-top-so-2 and 99.0% in eco-top-so-3, and in the partition 99.1% in
  eco-link-so-3 where a run of the same bench in another build folder read
  99.6%. Every figure is above the 90% limit.
- Flat setup with the ECO partition is +0.043 ns, against +0.192 ns in
  release 1.2, on a path inside a partition, which the partition's own
  sign-off times at +0.023 ns.
- The ECO's final stage repeats the manifest lines of the flow library's
  final stage, because that stage cannot be used on the patched database
  and the flow library is an input of every released stage.

