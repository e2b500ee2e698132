.. ===========================================================================
.. interface.rst  Divot-JRX ports, registers and visible behaviour
.. ===========================================================================

=================================
Divot-JRX Interface Specification
=================================

Divot-JRX receives eight JESD204B subclass 1 lanes from an on-chip PHY as
four two-lane links, releases all eight lanes on one core clock edge at a
fixed time after SYSREF and sends each link to an FPGA on a 32-bit DDR bus.
This document gives what is seen at the ports and registers of the top level
(``jrx_top``) and of the link partition (``jrx_link``), with the outcome
wherever two requests can meet on one address or resource. The JESD204B
link-layer overview is the reference for the link protocol, and section
numbers below that start with "reference" point into it.

1 Link Parameters
=================

Every link uses one fixed configuration.

===========  =====  ===================================================
Parameter    Value  Meaning
===========  =====  ===================================================
L            2      lanes per link
M            2      converters per link
F            2      octets per frame per lane
S            1      samples per converter per frame
N, N'        16     sample and container width
K            32     frames per multiframe
CS, CF, HD   0      no control bits or words, no high density
SCR          1      scrambled, polynomial 1 + x^14 + x^15
Subclass     1      SYSREF aligns the multiframe counter
JESDV        1      JESD204B
===========  =====  ===================================================

One 20-bit PHY word carries one frame of one lane. The frame rate equals the
lane clock, and the core clock runs at twice the frame rate, so each core
frame has two core cycles (phase 0 and phase 1).

=========  ===========  ===========  ==========  ==========
Mode       Lane rate    rx_clk_N     core_clk    out_clk_N
=========  ===========  ===========  ==========  ==========
mode_a     1.375 Gb/s   68.75 MHz    137.5 MHz   34.375 MHz
mode_b     1.0 Gb/s     50 MHz       100 MHz     25 MHz
shift      --           25 MHz       25 MHz      --
=========  ===========  ===========  ==========  ==========

2 Top-Level Ports
=================

The top-level ports are listed in the table below. Lanes and links are
numbered from west to east, and lane 2n and 2n+1 belong to link n.

===================  ====  =====  =========  =================================================
Port                 Dir   Width  Clock      Function
===================  ====  =====  =========  =================================================
dev_clk_a            in    1      --         137.5 MHz device clock, mode A
dev_clk_b            in    1      --         100 MHz device clock, mode B
sysref               in    1      core_clk   SYSREF, sampled on core_clk
rx_clk_0 .. 7        in    1      --         lane clock from the PHY
rx_data_0 .. 7       in    20     rx_clk_N   PHY word, bit 0 received first
out_data_0 .. 3      out   32     out_clk_N  DDR sample bus of link n
out_clk_0 .. 3       out   1      --         forwarded clock, core_clk / 4
sync_n_0 .. 3        out   1      core_clk   SYNC~ of link n, active low
aclk                 in    1      --         AXI4-Lite clock, dev_clk_a / 2
aresetn              in    1      aclk       AXI4-Lite reset, active low, asynchronous
s_axi_awvalid        in    1      aclk       write address valid
s_axi_awready        out   1      aclk       write address ready
s_axi_awaddr         in    12     aclk       write byte address
s_axi_wvalid         in    1      aclk       write data valid
s_axi_wready         out   1      aclk       write data ready
s_axi_wdata          in    32     aclk       write data
s_axi_wstrb          in    4      aclk       write strobes
s_axi_bvalid         out   1      aclk       write response valid
s_axi_bready         in    1      aclk       write response ready
s_axi_bresp          out   2      aclk       write response
s_axi_arvalid        in    1      aclk       read address valid
s_axi_arready        out   1      aclk       read address ready
s_axi_araddr         in    12     aclk       read byte address
s_axi_rvalid         out   1      aclk       read data valid
s_axi_rready         in    1      aclk       read data ready
s_axi_rdata          out   32     aclk       read data
s_axi_rresp          out   2      aclk       read response
rst_n                in    1      --         chip reset, active low, asynchronous
test_mode            in    1      --         selects scan_clk and bypasses reset synchronizers
scan_clk             in    1      --         25 MHz shift clock
scan_en              in    1      scan_clk   scan shift enable
scan_in              in    16     scan_clk   scan chain inputs
scan_out             out   16     scan_clk   scan chain outputs
===================  ====  =====  =========  =================================================

Scan chains 3n to 3n+2 run through partition n (chain 3n on core_clk, 3n+1
on the lane clock of lane 2n, 3n+2 on that of lane 2n+1). Chains 12 to 15
hold the top's own registers: 12 core_clk, 13 aclk, 14 the PHY capture
registers of lanes 0 to 3 and 15 those of lanes 4 to 7. A chain that changes
clock domain has a lockup latch at each change. The scan ports are declared
in the RTL and are connected by the scan insertion step. Until then the
outputs are driven low.

2.1 PHY Words
-------------

rx_data_N[19:0] carries 20 line bits per rx_clk_N cycle, bit 0 received
first. A 10-bit code group is written abcdeifghj with bit a first. The words
are not aligned to code groups. In CS_INIT the lane receiver searches the
current word and the end of the previous one for the comma pattern of K28.5
(0011111 or 1100000 in bits abcdeif) at every bit position and locks the code
group boundary. Which code group of a word becomes octet 0 of a frame is
fixed by the start of the ILAS (section 4.2), so a frame may span two words.
The delay from rx_data_N to the elastic buffer is the same for every bit
position and in both cases.

2.2 Device Clocks and SYSREF
----------------------------

core_clk is dev_clk_a or dev_clk_b, chosen by CLOCK_SELECT through a
glitch-free clock multiplexer, and scan_clk when test_mode is high. A switch
never gives a core_clk high or low phase shorter than half a dev_clk_a
period (3.636 ns), also when the clock being left or the clock being taken
is stopped. If the clock being taken is stopped, core_clk stays low until it
runs. The select lives in the aclk domain, so it always accepts a write. A
change made within 8 aclk cycles of the previous one is applied when those
cycles have passed. A switch back from a clock that was taken while stopped
completes at once, because that branch never started. A switch back to
dev_clk_a from a dev_clk_b that stopped while it was driving core_clk
completes after 32 aclk cycles without a dev_clk_b edge, when the dev_clk_b
branch is cleared. core_clk then stays at the level where dev_clk_b stopped
until the clear, so the phase before dev_clk_a takes over is at least that
long.

sysref is sampled by core_clk. An edge is a sample of 1 after a sample of 0.
The high time must be at least two core cycles. SYSREF may be one-shot or
periodic with a period that is a whole number of multiframes (64 core
cycles).

2.3 DDR Output
--------------

Each link drives one 32-bit frame (two samples) on out_data_N every two core
cycles. out_clk_N has a period of four core cycles, and each of its edges
lies one core period after a data change, in the middle of the bit. A rising
out_clk_N edge marks a word loaded while the output cluster's copy of the
multiframe counter shows an even frame, and a falling edge one loaded on an
odd frame. Both the divider and the data load are decoded from the multiframe
counter, so their phase is fixed by SYSREF and is the same in every link and
after every mode switch.

=================  ==========================================================
Bits               Content
=================  ==========================================================
out_data_N[15:0]   converter 0 sample, from lane 2n (octet 0 is bits 15:8)
out_data_N[31:16]  converter 1 sample, from lane 2n+1 (octet 0 is bits 31:24)
=================  ==========================================================

While the link has no valid user data the bus is driven with zeros. When
training is enabled for a link (OUTPUT_CTRL), the bus carries the training
pattern instead of samples: word k of the sequence drives bit b with bit
((k + b) mod 8) of TRAIN_PATTERN, so every bit repeats the 8-bit pattern,
each bit one word later than the bit below it. The sequence index k is the
frame number of the output cluster's counter copy at the load, modulo 8.

2.4 SYNC~
---------

sync_n_N is low (asserted) while link n requests synchronization, and while
the multiframe counter has not been aligned by SYSREF. It is deasserted only
at the programmed slot of the counter (section 4.1). An error report is a
low pulse of exactly two frames (four core cycles), started at a frame
boundary.

3 Partition Ports (jrx_link)
============================

All ports except rx_clk_*, rx_data_* and rst_n are on core_clk. rst_n is the
raw asynchronous reset, synchronized inside the partition for each domain.

=================  ====  =====  ==========  ==================================================
Port               Dir   Width  Clock       Function
=================  ====  =====  ==========  ==================================================
rx_clk_0           in    1      --          lane clock of lane 2n
rx_clk_1           in    1      --          lane clock of lane 2n+1
rx_data_0          in    20     rx_clk_0    PHY word of the first lane, from the top's capture register
rx_data_1          in    20     rx_clk_1    PHY word of the second lane
core_clk           in    1      --          core clock
rst_n              in    1      --          raw reset, active low
reg_req            in    1      core_clk    register access, one-cycle pulse
reg_write          in    1      core_clk    1 write, 0 read
reg_addr           in    6      core_clk    word address in the link's block
reg_wdata          in    32     core_clk    write data
reg_ack            out   1      core_clk    access done, one-cycle pulse
reg_rdata          out   32     core_clk    read data, valid with reg_ack
lmfc_frame         in    8      core_clk    frame count of the multiframe counter, 0 to 255
lmfc_phase         in    1      core_clk    core cycle within the frame, 0 or 1
lmfc_valid         in    1      core_clk    counter aligned by SYSREF
frame_data         out   32     core_clk    released frame, after the sample delay
frame_valid        out   1      core_clk    frame_data holds user data
sync_req           out   1      core_clk    1 while SYNC~ is asserted for this link
test_mode          in    1      --          bypasses reset synchronizers, held in shift
scan_en            in    1      scan_clk    scan shift enable
scan_in            in    3      scan_clk    chains 0 core_clk, 1 and 2 the lanes
scan_out           out   3      scan_clk    chain outputs
=================  ====  =====  ==========  ==================================================

3.1 Register Bus
----------------

The top sends at most one access at a time to a link. An access is a
one-cycle reg_req pulse with reg_write, reg_addr and reg_wdata valid in that
cycle. The partition answers with a one-cycle reg_ack pulse exactly two core
cycles later (in the cycle after the registered decode), with reg_rdata valid
in the ack cycle and zero otherwise. A write takes effect in the ack cycle. An
address without a register reads zero and ignores writes. reg_ack is never
asserted while the partition's core domain is in reset.

3.2 Counter Distribution
------------------------

lmfc_frame, lmfc_phase and lmfc_valid reach the partition ports two core
cycles after the multiframe counter (section 5). The partition registers them
once more at its ports, and each DDR cluster keeps a copy of the same age, so
every copy in use is three cycles behind the counter and all four links and
the output clusters see one counter value on one edge. lmfc_phase is 0 on the
first core cycle of each frame. The frame value increments when phase returns
to 0.

frame_data and frame_valid change only on the edge that ends phase 0 of the
partition's own copy, so a frame is held for two core cycles.

4 Link Operation
================

4.1 Bring-Up
------------

A link requests synchronization (sync_req high) while LINK_CTRL.enable is
0, while LINK_CTRL[4] (datapath soft reset) is 1, while lmfc_valid is 0 and
while either lane is not in code group sync, and after a write of 1 to
LINK_CTRL.resync. The request lasts at least 12 frames after the last of
these causes has gone, longer than the 9.5 frames (5 frames and 9 octets)
that a transmitter may take to recognize it. Each lane returns to CS_INIT when the request rises. The
lane receiver follows the code group synchronization of reference section 3.2
with these states.

==========  ===================================================================
State       Behaviour
==========  ===================================================================
CS_INIT     SYNC~ requested. Each K28.5 moves to CS_CHECK with a count of one.
CS_CHECK    Counts consecutive K28.5 octets. Any other octet returns to
            CS_INIT and counts no error. The fourth K28.5 moves to CS_DATA:
            the lane's code group sync is complete.
CS_DATA     An invalid octet (disparity or not-in-table) adds one to an error
            count. Four valid octets in a row take one off (not below zero),
            and the run then starts again. A count of three returns to
            CS_INIT and is a code group synchronization error.
==========  ===================================================================

Once both lanes are in CS_DATA and the 12 frames have passed, the link ends
its request at the next point at which the multiframe counter itself shows
frame 32 x SYNC_CFG.slot + SYNC_CFG.offset, phase 0. sync_req falls 4 core
cycles after that edge (2 cycles after lmfc_frame at the partition ports
shows the value), and sync_n_N rises one cycle later. The transmitter starts
its ILAS at its first multiframe boundary after it sees SYNC~ high. Each lane
writes its first ILAS frame (the frame with /R/ in octet 0) to elastic buffer
address 32 x ((slot + 1) mod 8) and then one address per frame.

SYNC_CFG.offset must be set so that the deassertion reaches the transmitter at
least 4 frames after one of its multiframe boundaries and at least 4 frames
before the next one. The ILAS then starts at one known boundary, and the
latency from the transmitter does not change between resynchronizations or
between boards with the same offset. If the transmitter's multiframe boundary
lies phi frames after the counter's (0 <= phi < 32) and the SYNC~ path takes p
frames, counted from the counter showing the slot value and including the 2.5
frames to the sync_n_N pin, an offset in [phi - p + 4, phi - p + 28] (mod 32)
meets this.

4.2 ILAS and Configuration Check
--------------------------------

A lane looks for the ILAS only in CS_DATA and only after it has seen the
link's request low. The first octet in the code table that is not K28.5
starts the ILAS and fixes the frame boundary, so this octet becomes octet 0.
If it is not /R/, the boundary is still taken from it and the missing /R/ is
an ILAS sequence error.

The ILAS is four multiframes. Each starts with /R/ (K28.0) in octet 0 of its
first frame and ends with /A/ (K28.3) in octet 1 of its last frame. The
second multiframe has /Q/ (K28.4) in octet 1 of its first frame and the 14
configuration octets in frames 1 to 7 (octet 0 of frame 1 is configuration
octet 0). The lane captures the configuration octets (ILAS_LANE registers)
and compares them with the expected values below. FCHK is the sum of the
configuration fields (not of the octets) modulo 256, as the reference's
Table 21 lists them: DID, BID, ADJCNT, LID, PHADJ, ADJDIR, L-1, SCR, F-1,
K-1, M-1, N-1, CS, N'-1, SUBCLASSV, S-1, JESDV, CF and HD.

=======  =====================  ===============================
Octet    Field                  Expected
=======  =====================  ===============================
0        DID                    EXPECT_ID.did
1        ADJCNT[7:4], BID[3:0]  0, EXPECT_ID.bid
2        ADJDIR, PHADJ, LID     0, 0, EXPECT_ID.lid of the lane
3        SCR[7], L-1[4:0]       1, 1
4        F-1                    1
5        K-1[4:0]               31
6        M-1                    1
7        CS[7:6], N-1[4:0]      0, 15
8        SUBCLASSV[7:5], N'-1   1, 15
9        JESDV[7:5], S-1[4:0]   1, 0
10       HD[7], CF[4:0]         0, 0
11, 12   RES1, RES2             not checked
13       FCHK                   sum of fields
=======  =====================  ===============================

Bits that hold no field are not checked. The comparison is made in frame 8
of the second multiframe. A mismatch sets the lane's config error flag and
counts once. It does not stop the link. An ILAS octet that breaks the
structure above is an ILAS sequence error. If that octet is a control
character (a misplaced one, or a different one where /R/, /Q/ or /A/ belongs)
it is also an unexpected control character. A data octet where /R/, /Q/ or
/A/ belongs is a sequence error only, and an octet that is not in the code
table in a data position of the ILAS is not a sequence error. A sequence
error returns the lane to CS_INIT, so the link requests synchronization.

4.3 User Data
-------------

User data starts with the first frame after the ILAS. It is descrambled per
lane with 1 + x^14 + x^15, bit 7 of octet 0 first. The descrambler state is
cleared at the end of the ILAS, so a transmitter that starts its scrambler at
zero gives correct data from the first frame. In user data, K28.7 is accepted
only in octet 1 (the last octet of a frame) and stands for the data octet
0xFC, and K28.3 only in octet 1 of the last frame of a multiframe and stands
for 0x7C. Every other control character in user data is an unexpected
control character and enters the descrambler as 0x00. A code group with a
disparity error gives the octet of its table entry. A user data octet that
is not in the code table enters the descrambler with an undefined value.

4.4 Required Errors and Their Actions
-------------------------------------

The required errors of reference section 5.2 are detected on every lane.

===========================  =============================  ================================================
Error                        Detected                       Action
===========================  =============================  ================================================
Disparity                    CS_DATA                        flag, count, SYNC~ error report (if enabled)
Not-in-table                 CS_DATA                        flag, count, SYNC~ error report (if enabled)
Unexpected control           ILAS and user data             flag, count, SYNC~ error report (if enabled)
Code group synchronization   CS_DATA returns to CS_INIT     flag, count, resynchronization of the link
===========================  =============================  ================================================

An error report starts at the next frame boundary after the error and holds
SYNC~ low for two frames. Errors seen during a report or in the two frames
after it start no new report. A report is not sent while the link requests
synchronization.

The optional errors with flags and counters are the configuration mismatch,
the ILAS sequence error and the buffer overflow and underflow.

4.5 Elastic Buffer and Release
------------------------------

Each lane has a 256-frame buffer. The release edge of the frame at address A
is the core edge at which the multiframe counter itself (section 5, before the
distribution registers) shows frame A + RELEASE_DELAY (mod 256) and phase 0.
The partition reads address A on the edge that ends phase 0 of that frame in
its own copy of the counter, 4 core cycles after the release edge, and this
delay is part of the release-to-pin latency. Both lanes of every link read
the same address on the same edge. A lane's delay from the counter to its
buffer write must lie in the window

    RELEASE_DELAY - 252 <= d <= RELEASE_DELAY - 4   (frames)

where d counts from the counter's value of the write address to the arrival of
the frame at the buffer. The four frames at each end are the margin for the
pointer synchronization. Both checks run in the core domain on the
synchronized write pointer and on a fill count that starts at the end of the
synchronization request and does not wrap, so a lane a whole buffer lap off
is flagged as well. No lane inside the window is flagged. A lane more than
two frames outside the window flags an overflow (a write reaches unread
data) or an underflow (a read reaches an address that has not been
written) within 11 core cycles (5.5 frames) after the lane clock edge at
which it writes its first ILAS frame. Within two frames outside the window
either outcome can occur, and the data read there is still the right frame.
Both checks are masked from SYNC~ assertion until the lane's first ILAS
frame has been written. A lane delay outside the window therefore shows as
a flag and a count, never as silently wrong latency.

The checks take RELEASE_DELAY and SYNC_CFG.offset when the link ends its
synchronization request. A change of RELEASE_DELAY moves the read address at
the next frame but not the checks, so RELEASE_DELAY must be written while
the link requests synchronization or be followed by a write of 1 to
LINK_CTRL.resync.

frame_valid rises with the first user data frame of both lanes, that is the
frame at the ILAS start address + 128 (mod 256), and falls when the link
requests synchronization or is reset. While frame_valid is 0, frame_data is 0.
That frame is read RELEASE_DELAY + 160 - SYNC_CFG.offset frames after the end
of the synchronization request. Where this exceeds 256 frames, the read
address passes the same address once before the frame is written, and that
pass does not raise frame_valid.

4.6 Sample Delay
----------------

Each link delays its frames by SAMPLE_DELAY frames (0 to 255) in a
single-port 256 x 32 SRAM. The SRAM is written in phase 0 and read in phase 1
of each frame, so a read and a write never meet in one cycle. With a delay of
0 the frame read is the one written in the same frame. The delay changes the
latency by exactly SAMPLE_DELAY frames, and a change of SAMPLE_DELAY takes
effect on the next frame.

frame_valid is 1 only for a frame that was user data when it was written. It
therefore rises SAMPLE_DELAY frames after the first user data frame, and an
increase of SAMPLE_DELAY beyond the number of user data frames written since
then clears frame_valid until enough frames have been written.

4.7 Latency
-----------

At SAMPLE_DELAY = 0 a frame reaches out_data_N 12 core cycles after its
release edge. This count is fixed by construction (specification, section
5.5), the limit is 16 and the testbench measures it. The count ends at the
core edge that drives the frame onto out_data_N. It is the same for every
link, in both modes and after every resynchronization.

4.8 Lane Polarity
-----------------

From release 1.3 (ECO 1) a lane can take its PHY words inverted, for a
board that swaps the P and N wires of that lane. LINK_CTRL[8] inverts every
bit of rx_data_0 of the link and LINK_CTRL[9] every bit of rx_data_1. Both
bits reset to 0 and read back as written. LINK_CTRL is written whole, so
software changes a polarity bit by read-modify-write of LINK_CTRL.

Each bit passes a two-flop synchronizer on its lane clock, which the lane's
reset clears (rst_n or the lane soft reset). From the lane clock edge at
which the synchronized bit changes, every word is inverted ahead of the
comma search. The inversion adds no register, so the lane delay and the
release-to-pin latency are unchanged.

An inverted K28.5 is K28.5 of the other disparity, and the same holds for
K28.0, K28.3, K28.4 and K28.7. The code set of the decoder is closed under
complement, so a valid stream taken with the wrong polarity still decodes
without disparity or not-in-table errors, but its data octets are other
octets. A lane whose wires are swapped and whose bit is 0 therefore reaches
CS_DATA, passes the ILAS structure and reaches user data, the configuration
check fails (config mismatch flag, counted once per ILAS), and the samples
of that lane are wrong. The link stays in data. The configuration mismatch
is the only sign of the wrong polarity.

A change of the synchronized bit is a restart of the lane. The lane is held
in CS_INIT for the three lane clock cycles in which the word that joins the
old and the new polarity passes the comma window and the decoders, so that
word is never decoded in CS_DATA, counts no error and never reaches the
elastic buffer. The lane then searches for commas of the new polarity. A
lane that was in CS_DATA has left it, and the link requests synchronization
as after a lane soft reset (section 4.1). The outcome of a polarity write in
each case is given below.

===============================================  ===============================================================
Case                                             Outcome
===============================================  ===============================================================
bit written before LINK_CTRL.enable, lane on     the lane restarts and finds K28.5 of the new polarity; no error is
K28.5 (in CS_DATA or not)                        counted, and bring-up proceeds as usual once the link is enabled
bit written while the lane soft reset is 1       the synchronizer is held clear and takes the bit 2 to 3 lane clock
                                                 edges after the reset ends; that change restarts the lane, which
                                                 then comes up with no error counted
bit written in the first cycles after the lane   as above: the bit arrives after the reset, restarts the lane, and
soft reset ends                                  the lane comes up with no error counted
bit changed in user data                         the lane leaves CS_DATA within one lane clock cycle of the
                                                 synchronized change and counts no error; sync_req rises, frame_valid
                                                 falls, SYNC~ is held low for at least 12 frames and the link
                                                 resynchronizes. Frames read out before frame_valid falls were
                                                 written before the change, and the samples after the
                                                 resynchronization are correct
bit and LINK_CTRL.resync changed in one write    one resynchronization, with the lane on the new polarity
lane soft reset with the bit at 1                the lane comes out of reset on plain words for 2 to 3 lane clock
                                                 cycles, then the bit arrives and restarts it; the link
                                                 resynchronizes as after any lane soft reset, with no error counted
datapath soft reset (LINK_CTRL[4]) with the bit  the bit is kept and the lane is not restarted; the link
at 1                                             resynchronizes as after any datapath soft reset
rst_n                                            LINK_CTRL[9:8] return to 0, so the lanes take plain words until
                                                 software writes the bits again
aresetn                                          the bits are kept, since LINK_CTRL is a core register
clock switch (CLOCK_SELECT)                      the bits are kept and do not restart the lanes; the links
                                                 resynchronize as after any clock switch
write while the lane clock is stopped            the synchronizer takes the bit when the lane clock runs again, and
                                                 that change restarts the lane
===============================================  ===============================================================

A lane clock that stops in user data stops the writes of that lane's
buffer, whatever its polarity bits. The reads go on, and the underflow
check of section 4.5 flags the lane once they reach frames that were not
written. The restart that a polarity change brings when the clock runs
again resynchronizes the link.

A polarity bit is not a lane reset. LINK_ERRORS and the counters keep their
values through a restart, and the ILAS registers read zero until the next
ILAS is done. Software therefore clears LINK_ERRORS (by W1C) and the counters
(by COUNT_CLEAR) after a bring-up that started with the wrong polarity.

5 Multiframe Counter
====================

The counter counts 256 frames of two core cycles. It is armed at reset, by a
write of 1 to SYSREF_CTRL.arm, and after every clock switch has completed.
While armed, lmfc_valid is 0. The first SYSREF edge after arming aligns the
counter: if the edge is sampled at core edge E, the counter shows frame 0,
phase 0 at edge E + 4, and lmfc_frame at the partition ports shows it at
E + 6. Every later edge is only checked. An edge whose sample edge would not
align to frame 0 mod 32, phase 0 sets SYSREF_STATUS.phase_error and leaves
the counter as it is. A write of SYSREF_CTRL.arm in the cycle that acts on an
aligning edge wins, and the counter is armed again after that edge.

6 Resets
========

Each clock domain has its own reset synchronizer (assert asynchronously,
release after two clock edges). test_mode bypasses the synchronizers so that
the tester drives rst_n directly.

The resets and their effects are listed below. The soft reset bits of
LINK_CTRL act while they are 1 and are blocked while test_mode is 1.

===================  ==================================  ===============================================================
Reset                Clears                              Effect on running traffic
===================  ==================================  ===============================================================
rst_n                every core_clk and rx_clk domain,   all links resynchronize, counter re-armed, clock select returns
                     the clock select                    to dev_clk_a, aclk registers other than the clock select kept
aresetn              the AXI4-Lite slave and the aclk    links keep running, clock select and all core and link
                     registers except CLOCK_SELECT       registers kept, an access in flight is lost without a response
lane soft reset      one lane's rx_clk domain (lane      that link resynchronizes alone and comes back aligned with the
                     receiver, buffer write side, set    others, the other links are not disturbed. Snapshots, counter
                     by LINK_CTRL[5] for lane 0 and [6]  and flag clears and error reports of the other lane are served
                     for lane 1), except the lane's      as usual, and none is lost or made by the reset
                     halves of its toggle handshakes
                     with core_clk
datapath soft reset  the link's release, buffer checks   frame_valid falls, the link requests synchronization while the
(LINK_CTRL[4])       and sample delay valid state        bit is 1, then resynchronizes alone and comes back aligned
===================  ==================================  ===============================================================

No port accepts a transfer while the logic behind it is in reset. The first
access after a reset ends is served normally.

7 Register Interface
====================

7.1 AXI4-Lite Slave
-------------------

The slave serves one access at a time. It chooses the next access in a
cycle in which it is idle, and raises the ready signals of that access one
cycle later. If a write (address and data both valid) and a read are both
waiting in that cycle, the write is served first, so a read of the same
register returns the new value. The exception is a write to a core or link
register that is held by the core reset (below), while the read can be
served, which happens only for a read of an aclk register. Writes always
write the whole word, s_axi_wstrb and address bits [1:0] are ignored, and a
write to a read-only register is answered OKAY and has no effect. awready
and wready rise together in one cycle for one write.
Responses are OKAY (00) or SLVERR (10), and an SLVERR read returns 0.

The outcome of each kind of access is given below. A response comes within
64 aclk cycles of the address handshake in every case.

==========================================  ====================================================
Access                                      Outcome
==========================================  ====================================================
aclk register (0x000 to 0x010)              always served at once, OKAY
core or link register, core_clk running,    passed to core_clk by the four-phase handshake,
core domain out of reset                    OKAY
core or link register while the core        waits (ready low) until the reset ends, then is
domain is in reset and core_clk runs        served
core or link register, core_clk already     accepted, SLVERR after 2 aclk cycles, no request
seen stopped                                is raised, a write has no effect
core or link register, core_clk stops       SLVERR at the end of the wait (56 aclk cycles);
during the access                           the request stays up (stale handshake)
any core or link access while a stale       accepted, SLVERR at once, until the old handshake
handshake is pending                        has completed or the core half was seen in reset
core reset during an access in flight       SLVERR; the core half refuses a request it did not
                                            see low after its reset, so the write had no effect
link that does not answer                   SLVERR after 16 core cycles
address with no register                    SLVERR, a write has no effect
==========================================  ====================================================

Addresses with no register are 0x014 to 0x0FF, 0x110 to 0x3FF, 0x800 to
0xFFF, and the link offsets 0x68 to 0x7C, 0xA8 to 0xBC and 0xC4 to 0xFC.
core_clk counts as stopped when the aclk side sees no change of core_clk / 4
for 16 aclk cycles. ACCESS_STATUS[0] is set by a timeout and by a refusal
for a stopped core_clk. A timed-out write may still take effect later, when
core_clk resumes, unless a reset clears the core half first. Software reads
back to check.

The core-in-reset status is set while the core domain's reset is active and
for 8 core cycles after it ends, so the aclk side always sees it. After
aresetn the ready signals stay low for 4 to 8 aclk cycles until that status
is known, and a new request is raised only once the core half is idle with
its acknowledge low, so an acknowledge from before the reset never completes
a later access.

7.2 Register Map
----------------

Addresses are byte addresses. Link n's block starts at 0x400 + 0x100 x n, and
the link register offsets below are added to it. Registers reset to the
values shown by the reset that clears their domain (section 6). W1C bits are
cleared by writing 1, W1 bits act on a write of 1 and read 0. Bits that hold
no field read 0 and ignore writes.

aclk registers (always served):

=======  ==============  ======  ========  ============================================
Address  Name            Access  Reset     Fields
=======  ==============  ======  ========  ============================================
0x000    ID              RO      --        identification, 0x4A525801
0x004    CLOCK_SELECT    RW      0         [0] select: 0 dev_clk_a, 1 dev_clk_b (reset by rst_n only)
0x008    CLOCK_STATUS    RO      --        [0] 1 while the dev_clk_b branch of the
                                           multiplexer is enabled, [1] core_clk running,
                                           [2] core in reset, [3] switch in progress
0x00C    ACCESS_STATUS   W1C     0         [0] timeout seen, [1] stale handshake pending (RO)
0x010    SCRATCH         RW      0         [31:0] free for software
=======  ==============  ======  ========  ============================================

Top core registers (served through the handshake):

=======  ==============  ======  ========  ============================================
Address  Name            Access  Reset     Fields
=======  ==============  ======  ========  ============================================
0x100    SYSREF_CTRL     W1      0         [0] arm: re-arm the multiframe counter
0x104    SYSREF_STATUS   RO/W1C  0         [0] captured (RO), [1] phase error (W1C),
                                           [15:8] edges seen, saturating (RO)
0x108    OUTPUT_CTRL     RW      0         [3:0] training enable of links 0 to 3
0x10C    TRAIN_PATTERN   RW      0x35      [7:0] training pattern
=======  ==============  ======  ========  ============================================

Link registers (offset from the link's block):

======  ==============  ======  ==========  ==================================================
Offset  Name            Access  Reset       Fields
======  ==============  ======  ==========  ==================================================
0x00    LINK_CTRL       RW/W1   0x04        [0] enable, [1] resync (W1), [2] error report
                                            enable, [4] datapath soft reset, [5] lane 0 soft
                                            reset, [6] lane 1 soft reset, [8] lane 0 polarity
                                            inversion, [9] lane 1 polarity inversion (from
                                            release 1.3, section 4.8)
0x04    SYNC_CFG        RW      0x00000800  [2:0] slot, [12:8] offset (frames)
0x08    RELEASE_DELAY   RW      0x40        [7:0] release delay (frames)
0x0C    SAMPLE_DELAY    RW      0           [7:0] sample delay (frames)
0x10    EXPECT_ID       RW      0x01000000  [7:0] DID, [11:8] BID, [20:16] LID of lane 0,
                                            [28:24] LID of lane 1
0x14    LINK_STATUS     RO      --          lane 0 in [7:0], lane 1 in [15:8]: [0] CS_DATA,
                                            [1] frame aligned, [2] ILAS done, [3] config
                                            match, [4] buffer started (the lane's first
                                            ILAS frame has been written since the link
                                            ended its request, 0 while the link requests
                                            synchronization or LINK_CTRL[4] is 1);
                                            [16] frame_valid, [17] sync_req
0x18    LINK_ERRORS     W1C     0           lane 0 in [7:0], lane 1 in [15:8]: [0] disparity,
                                            [1] not-in-table, [2] unexpected control, [3] code
                                            group sync, [4] config mismatch, [5] overflow,
                                            [6] underflow, [7] ILAS sequence
0x1C    SNAPSHOT        W1/RO   0           [0] write 1: copy every counter of both
                                            lanes, read: snapshot in progress
0x20    ILAS_LANE0_0    RO      0           configuration octets 3..0 of lane 0 (octet 0 in [7:0])
0x24    ILAS_LANE0_1    RO      0           octets 7..4
0x28    ILAS_LANE0_2    RO      0           octets 11..8
0x2C    ILAS_LANE0_3    RO      0           octets 13..12 in [15:0]
0x30    ILAS_LANE1_0    RO      0           lane 1, as above
0x34    ILAS_LANE1_1    RO      0
0x38    ILAS_LANE1_2    RO      0
0x3C    ILAS_LANE1_3    RO      0
0x40    COUNT_LANE0_i   RO      0           counter i of lane 0 at 0x40 + 4i, i = 0 .. 9
0x80    COUNT_LANE1_i   RO      0           counter i of lane 1 at 0x80 + 4i
0xC0    COUNT_CLEAR     W1      --          [0] write 1: clear every counter of both lanes
======  ==============  ======  ==========  ==================================================

Each lane has MON_COUNTERS monitor counters (parameter, 4 to 10) of 32 bits
that stop at 0xFFFFFFFF. Counter i counts the event below. Counters at or
above MON_COUNTERS are not built and read zero.

===  ================================================
i    Event
===  ================================================
0    disparity errors
1    not-in-table errors
2    unexpected control characters
3    code group synchronization errors
4    configuration mismatches
5    ILAS sequence errors
6    alignment characters replaced (/F/ and /A/)
7    user data frames received
8    buffer overflows
9    buffer underflows
===  ================================================

Counters 0 to 7 count on the lane clock and counters 8 and 9 in the core
domain, where the buffer checks are made; each stretch of a lane outside the
window counts once. Counter reads return the value of the last snapshot. A
snapshot copies the counters of both lanes within 8 lane clock cycles after
the SNAPSHOT write, and SNAPSHOT[0] reads 1 until it has; a lane's counters
read zero while its copy runs. An event in the same lane cycle as the copy is
counted in the live counter and shows in the next snapshot, so no event is
lost or counted twice. COUNT_CLEAR clears the live counters, not the last
snapshot, and a clear that meets an event in the same lane cycle drops that
event.

The ILAS_LANE registers read zero until the lane's ILAS is done. A write of 1
to any lane-owned bit of LINK_ERRORS (bits 0 to 4 and 7 of that lane) clears
all of that lane's lane-owned flags, because the lane has one clear; bits 5
and 6 clear one by one. A flag set in the same cycle as its clear stays 1.
The SYSREF edge count is cleared only by reset.

7.3 Requests on One Resource
----------------------------

The outcomes where two requests meet on one register or resource are listed
below.

=====================================  ===========================================================
Requests                               Outcome
=====================================  ===========================================================
buffer write and read on one address   never in one cycle within the window (4 frames margin),
                                       and outside it an overflow or underflow is flagged and
                                       the data of that frame is not defined
sample delay SRAM write and read       write in phase 0, read in phase 1, never together
AXI write and read, one register       if both wait in a cycle in which the slave is idle, the
                                       write is served first and the read returns the new value
W1C write and a flag being set         the set wins, the flag stays 1
counter snapshot and increment         the increment goes to the live counter and shows in the
                                       next snapshot
SNAPSHOT write while a snapshot runs   ignored
counter clear and increment            the clear wins, that event is dropped
SYSREF_CTRL.arm and an aligning edge   the arm wins, the counter is armed again after the edge
SYNC_CFG write during synchronization  takes effect at the next deassertion check
RELEASE_DELAY write, link running      moves the read address, not the buffer checks (4.5)
counter or ILAS read, lane in reset    the read data of that lane is not defined
SNAPSHOT write, a lane in reset        the write is served: the other lane's counters are copied
                                       and SNAPSHOT[0] reads 1 until they are
register write and reset               the reset wins, and the write waits or is refused (7.1)
=====================================  ===========================================================
