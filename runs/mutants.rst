.. ===========================================================================
.. mutants.rst  Survivors of the release mutant runs
.. ===========================================================================

====================================
Survivors of the Release Mutant Runs
====================================

1 Survivors
===========

The release runs (release-top and release-link, `signoff run --release`)
left six mutants alive at the top and four in the partition. Each was read
against the RTL and the two specifications, and the verdicts are listed
below. Numbers are those of the release draws. The draw "all" covers every
module and "control" covers control logic.

====  ========  =======  ===============================================  ==============================
No.   Level     Draw     Change                                           Verdict
====  ========  =======  ===============================================  ==============================
2     jrx_top   all      read_enable of the u_link_0 release never reset  equivalent
12    jrx_top   all      comma search of u_link_0 lane 0 takes 1000000    equivalent under the
                         for 1100000 at window position 18                specification
27    jrx_top   all      request_seen stuck at 1 in access_start of the   killed by run
                         register handshake                               test=regmap,request_cut
92    jrx_top   control  frame_data of the u_link_1 sample delay loads    equivalent at the pins
                         on every core edge
102   jrx_top   control  write_first of the u_link_1 lane 0 buffer stuck  equivalent
                         at 1
108   jrx_top   control  bit 3 of the saturated count_low stuck at 0,     not reached, needs 2^32
                         counter 4 of u_link_3 lane 0                     events
94    jrx_link  control  overflow check of the lane 0 buffer not masked   equivalent under the
                         by the clear                                     specification
99    jrx_link  control  test_mode bypass of the lane 1 reset             equivalent for RTL benches
                         synchronizer stuck off
103   jrx_link  control  snapshot high half of counter 5, lane 1, copied  not reached, needs 65,536
                         every cycle                                      events
109   jrx_link  control  frame_count of the lane 0 ILAS check never       equivalent
                         reset
====  ========  =======  ===============================================  ==============================

2 Reasons
=========

Mutant 2. read_enable only enables the read port of the elastic buffers and
starts a fill update. Without its reset the flip-flop is still clocked, and
it loads the counter phase, which the same reset holds at 0, on the first
of the two core edges that the reset synchronizer needs before it releases
the domain. In test mode, where those edges are bypassed, sync_request
resets to 1 and holds the datapath clear, which overrides a fill update,
and the data of that read is never marked valid.

Mutant 12. The comma search acts only in CS_INIT. Every word of a K28.5
stream also holds an RD- comma on the same code group boundary, so the lane
locks where the RTL locks, and 1000000 never occurs in valid 8b/10b data.
The one other case is a false comma (K28.7 followed by D20.1, five bits late)
in the frames left after a request, which the RTL locks to and the mutant
does not. That moves the entry into CS_DATA by at most one frame, adds no
error or count, and the specification does not time CS_DATA to the frame.

Mutant 92. The DDR cluster loads out_data only on the edge that ends
phase 0 of its counter copy, from a pipeline register that then holds
frame_data as it was after the previous such edge, so the extra loads of
frame_data never reach the pins while the copy alternates phases. The copy
repeats a phase only when SYSREF aligns an armed counter, and frame_valid is
still 1 at that moment only if the aligning edge is sampled in the cycle
after the arm takes effect. The specification gives no output for an
alignment while frames are valid.

Mutant 102. write_first only raises the start toggle that tells the core side
that the lane has written its first ILAS frame. A lane writes only from that
frame on, and stops within a few lane cycles of the rise of a request, while
the request and its clear last at least 12 frames. The extra toggles of the
mutant therefore reach the core side only while started is already 1 or held
at 0 by the clear.

Mutant 108. count_low takes the saturated value only when the high half is
0xFFFF and the low half carries, that is when the count would pass
2^32 - 1. Configuration mismatches are counted once per ILAS, so no bench run
can reach it.

Mutant 94. Without the mask an overflow is also flagged in the first cycle of
a request, before the clear has reset fill_counted. A lane that was already
outside the window has raised its flag before, so the flag differs only when
the fill first exceeds 250 in exactly that cycle, which happens only if the
request begins in the cycle of the lane's first check. The specification
masks the checks from SYNC~ assertion and places the first check to about
two frames, so either outcome in that cycle meets it.

Mutant 99. The mutant keeps lane 1 in reset for two more scan_clk edges after
rst_n rises in test mode, and changes nothing with test_mode at 0. In the RTL
the synchronizer flip-flops hold no scan data and are 1 after two edges, so
the difference shows only in functional operation with test_mode at 1, which
the netlist does not reproduce because test_mode opens every clock gate
there. The bypass serves shift, where these flip-flops carry chain data, and
the scan shift simulation through every chain exercises it on the netlist.

Mutant 103. The snapshot high half follows the live high half, which differs
from the copy only after 65,536 ILAS sequence errors on one lane. Each error
sends the lane back to CS_INIT and the link through a resynchronization, so
at most two are counted per SYNC~ slot of 256 frames. That is about 0.12 s of
traffic, far beyond the budget of the bench.

Mutant 109. frame_count is cleared on every lane edge while frame_valid is 0,
which its reset sets. Every use of it is qualified by frame_valid, in the ILAS
checks and the configuration capture, or by user_data in the descrambler, so
the value it keeps through a reset is never used.

3 Directed Test
===============

The specification (section 3.10) lets the core half take a register request
only once it has seen it high on two core edges in a row. At the ports this
shows only when aresetn drops a request in flight. Test request_cut cuts
twelve TRAIN_PATTERN writes with aresetn, half a core period after the first
or the second core edge past each of the first six aclk edges of the write,
and reads the register back. One aclk edge of the request rise must explain
every outcome by the two-edge rule, and one cut must fall between the first
and the second edge. The run starts where the core edges lie at least 0.5 ns
from the aclk edges, because aclk drifts by 1 ps a cycle against dev_clk_a.

The bench is allowed twelve runs, so the dispatcher now runs tests joined by
commas in order, and request_cut follows regmap in the run
test=regmap,request_cut of design.json. Alone it brings the links up first.

Both runs were made on a copy of the RTL in which line 48 of
jrx_reg_response.sv reads `if (1'b1 && request_held)`, and on the RTL
itself. The results are
listed below.

=========================  ==============================  ==============================
Run                        RTL                             Mutant 27
=========================  ==============================  ==============================
test=request_cut           BENCH PASS, request on aclk     BENCH FAIL, no request edge
                           edge 4                          explains the outcomes
test=regmap,request_cut    BENCH PASS, request on aclk     BENCH FAIL, no request edge
                           edge 4                          explains the outcomes
=========================  ==============================  ==============================

On the mutant the writes cut after one core edge past aclk edge 4 take effect
as well:

    NOTE cut 40 ns after aclk edge 3: write lost
    NOTE cut 47 ns after aclk edge 4: write taken
    NOTE cut 55 ns after aclk edge 4: write taken
    ERROR 17630.9 ns: cut writes: no request edge explains the outcomes by the two-edge rule

4 Sign-off Runs
===============

Both levels were run again with
`signoff run signoff/NAME.toml -j 2 --only lock,design,bench,mutants`, the top
into so_top and the partition into so_link. Every check run passed, and the
mutant counts are compared with the release runs below. Sign-off replaces a
mutant that it proves equivalent by another of the same draw, so the counts
are out of 30 and 20 in every run.

========  =======  =====================  =====================  ====================
Level     Draw     Release run            This run               Survivors now
========  =======  =====================  =====================  ====================
jrx_top   all      27 of 30 (90%)         28 of 30 (93.3%)       2, 12
jrx_top   control  17 of 20 (85%)         17 of 20 (85%)         92, 102, 108
jrx_link  all      30 of 30 (100%)        30 of 30 (100%)        none
jrx_link  control  16 of 20 (80%)         16 of 20 (80%)         94, 99, 103, 109
========  =======  =====================  =====================  ====================

These runs were not made with --release, so the model cases bench counted as
well, but sign-off notes that the design's own bench alone gives the same
percentages. Mutant 27 was caught by the run test=regmap,request_cut. Coverage
and the netlist simulations of the new run are covered by the next section.

5 Netlists, Coverage and Open Points
====================================

`signoff run signoff/jrx_top.toml -j 4 --only gatesim,coverage` (so_top_gates)
passed on the netlists then in the build folder. The run
test=regmap,request_cut passes on the synthesized and the final netlist from
three random starts and from all ones, with the request on aclk edge 4 as in
the RTL. Line coverage rose from 99.0% to 99.3% and branch coverage from
98.2% to 98.5%. The run takes 0.74 s of the bench's 19.0 s, against 0.58 s
for regmap alone in the release run.

The partition was not run through gatesim or coverage, because its list of
runs is unchanged. No run was made with --release. Mutants 103 and 108 stay
as survivors of long counters, and the other seven stand on the reasons of
section 2, none of which was checked by a simulation of its own.
