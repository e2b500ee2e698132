.. ============================================================================
.. specification.rst  Divot-JRX architecture, floorplan and clocking
.. ============================================================================

=======================
Divot-JRX Specification
=======================

Divot-JRX is the digital path of a radar bridge chip on IHP SG13G2. It
receives eight JESD204B subclass 1 lanes from an on-chip PHY as four links of
two lanes, releases all eight lanes on one core clock edge at a fixed time
after SYSREF, delays each link by 0 to 255 frames and sends each link to an
FPGA on a 32-bit DDR bus with a center-aligned forwarded clock. The core runs
at 137.5 MHz in mode A and at 100 MHz in mode B, and the chip switches between
the two without relocking.

What is seen at the ports and registers is given in the Divot-JRX interface
specification, which this document cites by section and does not repeat. The
JESD204B link-layer overview is the reference for link establishment,
deterministic latency and the error set.

1 Design
========

1.1 Link Parameters
-------------------

All links run one fixed configuration (L = 2, M = 2, F = 2, S = 1,
N = N' = 16, K = 32, scrambled, subclass 1), listed in the interface
specification, section 1. None of it is programmable, and the lane receiver
checks the received ILAS configuration against it. One 20-bit PHY word carries
one frame of one lane, the frame rate equals the lane clock and the core clock
runs at twice the frame rate. A link therefore delivers one 32-bit frame (two
16-bit samples) every two core cycles, and the workload run measures this
throughput.

1.2 Levels
----------

The design has two levels. ``jrx_link`` is the hardened partition of one link.
It is placed four times, as ``u_link_0`` to ``u_link_3`` from west to east,
and link n holds lanes 2n and 2n+1. ``jrx_top`` contains the four partitions
and the logic that all links share. The table below gives the estimates of
the requirements and the mapped cells of the first synthesis, counted before
buffering and scan.

=========  ======  ==================  ==================  =====
Level      Copies  Estimate per copy   First synthesis     SRAMs
=========  ======  ==================  ==================  =====
jrx_link   4       12,000              10,065              3
jrx_top    1       9,000 of its own    2,327 of its own    0
Total              57,000              42,587              12
=========  ======  ==================  ==================  =====

The monitor counters move the size most. Each lane has ``MON_COUNTERS`` of
them (planned 8, accepted 4 to 10). The first synthesis of the partition at
three settings is listed below.

============  ===================
MON_COUNTERS  jrx_link cells
============  ===================
4             7,153
8             9,066
10            10,065
============  ===================

One counter of a lane, with its snapshot copy and registered carry, takes
about 200 cells. Counters 8 and 9 of both lanes are built in the core domain
of the partition. ``MON_COUNTERS`` is set to 10, the setting that brings the
total nearest 57,000 cells. Even so the total stays about 14,000 cells under
the estimate. Buffering, scan and timing repair will add to it, and the
placed count is compared with the estimate when the partition has been
placed. No logic is added to reach a size.

2 Clocks and Modes
==================

The design is timed in three modes, ``mode_a``, ``mode_b`` and ``shift``. The
clock names in the table below are those of the constraints, and no other
primary clock is created. A generated clock that the flow needs inside a clock
multiplexer takes the period of its master.

==============  ==========================================  =========  =========  ========================
Clock           Source                                      mode_a     mode_b     shift
==============  ==========================================  =========  =========  ========================
dev_clk_a       port, southwest corner                      7.272 ns   7.272 ns   7.272 ns, multiplexer
                                                                                  synchronizers only
dev_clk_b       port, southwest corner                      10.0 ns    10.0 ns    10.0 ns, multiplexer
                                                                                  synchronizers only
core_clk        glitch-free multiplexer of dev_clk_a or     7.272 ns   10.0 ns    40.0 ns
                dev_clk_b, then a test multiplexer
rx_clk_0 .. 7   port from the PHY, then a test multiplexer  14.545 ns  20.0 ns    40.0 ns
aclk            port (dev_clk_a / 2 from the clock          14.545 ns  14.545 ns  40.0 ns
                generator), then a test multiplexer
out_clk_0 .. 3  core_clk / 4, generated on the output port  29.09 ns   40.0 ns    160 ns, where defined
scan_clk        port, west edge                             --         --         40.0 ns
==============  ==========================================  =========  =========  ========================

core_clk is generated from the selected device clock and is timed
synchronously with it and with the four out_clk_N made from it. All other
pairs of clocks are asynchronous. Note that aclk is asynchronous to core_clk
even in mode A, where its frequency is exactly half, because the clock
generator gives no phase relation at the ports. The lane clocks are
frequency-locked to the device clock through the transmitters, but their phase
is unknown, and they are asynchronous as well.

Setup uncertainty is 3% of the period and hold uncertainty is 50 ps, with 5%
on-chip variation derates, early and late. Setup is checked at the slow corner
(1.08 V, 125 C) and hold at the slow and the fast corner, in all three modes.

The clock select is the CLOCK_SELECT register bit in the aclk domain,
synchronized inside the glitch-free multiplexer (section 3.7). A switch never
produces a core_clk phase shorter than half a dev_clk_a period (3.636 ns),
also when the deselected dev_clk_b is stopped. A switch re-arms the multiframe
counter (section 5.1), and all links resynchronize after a mode switch.

In shift, all domains are clocked from scan_clk through its test multiplexer.
The synchronizers of the glitch-free multiplexer stay on their device clocks,
are held in reset by test_mode and are left out of the scan chains, because
they only hand over between two free-running clocks that the tester does not
drive. A scan chain holds one clock domain, or has a lockup latch where it
changes domain. The 16 chains are listed in the interface specification,
section 2.

3 Units
=======

The units of both levels are listed below with their clocks, and sections 3.1
to 3.11 describe each one.

===============================  ========  ================  ===================================================
Unit                             Level     Clock             Contents
===============================  ========  ================  ===================================================
Lane receiver (2 per link)       jrx_link  rx_clk_N          comma alignment, 8b/10b decoding and checks, code
                                                             group synchronization, frame alignment, ILAS
                                                             capture and check, descrambler, monitor counters
Elastic buffer (2 per link)      jrx_link  rx_clk_N write,   2P 256 x 16 SRAM, write address set at the ILAS
                                           core_clk read     start, Gray-coded write pointer, fill check
Release and deframer             jrx_link  core_clk          read address from the counter, lane-to-sample
                                                             mapping, user data start
Sample delay                     jrx_link  core_clk          1P 256 x 32 SRAM, 0 to 255 frames
Link registers                   jrx_link  core_clk          register bus slave, counter snapshots, reset
                                                             synchronizers for core_clk and both lanes
PHY capture (8)                  jrx_top   rx_clk_N          20 input registers per lane in the south strip
Clock and reset control          jrx_top   all               glitch-free multiplexer, test multiplexers, reset
                                                             synchronizers of the top
SYSREF and multiframe counter    jrx_top   core_clk          SYSREF capture and check, counter, distribution
SYNC~ (4)                        jrx_top   core_clk          one output register per link
Register interface               jrx_top   aclk, core_clk    AXI4-Lite slave, aclk registers, four-phase
                                                             handshake, core clock activity detector, register
                                                             bus to the links
DDR output (4)                   jrx_top   core_clk          output registers at the pins, out_clk divider,
                                                             training pattern
===============================  ========  ================  ===================================================

3.1 Lane Receiver
-----------------

Each lane receiver runs on its rx_clk_N and takes one 20-bit word per cycle
from a capture register of the top. Its stages are listed in order in the
table below, each ending in a register. A frame leaves stage 5 exactly 5
rx_clk cycles after its word reached the rx_data port of the partition, for
every bit offset and for either position of the first ILAS character.

=====  ============================================================================
Stage  Function
=====  ============================================================================
1      Comma search for K28.5 at 20 bit positions of a window made of the current
       word and the last 9 bits of the previous one
2      Alignment to the locked code group boundary, giving two code groups
3      Two 8b/10b decoders, with the running disparity passed from octet 0 to
       octet 1 and on to the next word, and the disparity and not-in-table checks
4      Code group synchronization, ILAS start search and frame alignment
5      ILAS check, control character check by octet position, replacement of /F/
       and /A/, descrambler (1 + x^14 + x^15) and the write port of the buffer
=====  ============================================================================

The boundary is locked in CS_INIT and changes only there. It is kept in the
first 10 bits of the window, so a frame always ends in the newer word and
the delay does not depend on the bit offset. Which code group is octet 0 is
set by the first ILAS character, the first octet in the code table other
than K28.5 seen in CS_DATA after the link has ended its request. If that
character arrives as octet 1, the frame register takes octet 1 of one word
and octet 0 of the next, again without a change of delay.

The ILAS tracker counts the four ILAS multiframes, checks /R/, /Q/ and /A/ at
their positions, captures the 14 configuration octets and compares them in
frame 8 of the second multiframe with the fixed configuration and with
EXPECT_ID. FCHK is compared with DID + BID + LID + 67, the sum of the
expected fields, which equals the sum of the received fields whenever every
other field matches. In user data the position check accepts K28.7 and K28.3
only where the interface specification, section 4.3, allows them, and passes
them on as 0xFC and 0x7C. Every other control character enters the
descrambler as 0x00. The descrambler state is held at zero until the first
user data frame. ILAS done, frame aligned and config match clear when the
lane stops writing, and the captured octets keep their last values.

Monitor counters 0 to 7 count in the lane domain. Each is split into two
16-bit halves with a registered carry. A snapshot request from the link
registers crosses to the lane as a toggle. The lane copies the low halves in
the cycle that it sees the toggle and the high halves one cycle later, when
they already hold any pending carry, so every copy is exact. It then answers
with a toggle, about 5 lane cycles after the request and at most 8. The link
registers read a lane's counters as 0 until the answer is back, so a read
never catches a changing snapshot. COUNT_CLEAR and the clear of the error
flags cross the same way. Counters 8 and 9 count the buffer flags of
section 3.2 in the core domain of the partition.

The lane error flags are sticky in the lane domain, where a new event in the
clear cycle keeps its flag set. They cross into core_clk as levels through
two-flop synchronizers. Each lane takes one clear toggle, so its six flags
are cleared together (interface specification, section 7.2). The depth of
the lane receiver is part of the lane delay d of section 5.3. It does not
enter the latency from the release edge.

3.2 Elastic Buffer
------------------

Each lane writes one frame per rx_clk cycle into port A of its 2P 256 x 16
SRAM, starting with the first ILAS frame. That frame goes to address
32 x ((slot + 1) mod 8), and the address then advances by one per frame. The
start slot follows SYNC_CFG.slot + 1 in the core domain while the link
requests synchronization and is held from the end of the request. The lane
takes it when the first ILAS frame arrives, at least 4 frames after the
deassertion has reached the transmitter (section 5.2). The value is stable
when it crosses and needs no synchronizer. This held-value crossing is listed
for the crossings check.

Port B reads on core_clk at the address of section 3.3, once per frame. The
read data is captured by a register at the pin edge of the macro with no
logic in front (section 4).

Overflow and underflow are both checked in the core domain. The write side
registers the address of each write in Gray code, and the core side takes it
through two synchronizer flip-flops per bit. The core side keeps a fill
count, the last write address seen less the address read, unwrapped from
the end of the synchronization request. The fill starts at the distance from
the read address to the ILAS start address (RELEASE_DELAY + 32 - offset),
loses one per frame read and gains what the write pointer has moved since the
previous read. A lane that starts later than the window allows therefore
shows a fill below the limit and not one wrapped by 256. The checks start with
the first fill that contains the write pointer, after a toggle from the lane
has told the core side that the first ILAS frame is written. An underflow is
flagged when the fill falls below 2 and an overflow when it exceeds 250, once
per stretch outside these limits.

A lane inside the window of section 5.3 gives a fill of 4 to 252. The core
side sees the write pointer about two frames late (the pointer register on
the lane clock, two synchronizer stages and the sampling once per frame read),
which lowers the fill, so both limits sit two frames inside. A lane whose data
would be wrong (a read before the write, or a write over an unread frame)
always raises a flag. The limits were 3 and 252 until a directed run found a
lane 0.2 frames inside the upper end flagged. With 2 and 250, a sweep of 20
lane clock phases, 32 transmitter phases and both modes on the RTL (run
model_cases window_sweep with +sweep=full, 6,400 lane placements a mode)
flags each end from 0.5 frames outside, at every phase, and leaves every lane
inside unflagged. The margin of half a frame (7.3 ns in mode A) was measured
without delays; on silicon the synchronizer's sampling moves the step by a
part of it.

While the link requests synchronization or its datapath soft reset is set,
the fill is held at its start value and both checks are off, because the
buffer then holds no frame of the new alignment. The start value is taken
from RELEASE_DELAY and SYNC_CFG.offset at that time, so a change of
RELEASE_DELAY must come with a resynchronization.

The wrapper ties A_DLY and B_DLY high, holds the BIST ports inactive and sets
the bit masks of the write port, and a write always writes the whole word.
The macro has no conflict handling between its ports, and none is needed,
because inside the window the two ports never address one word within 4
frames of each other.

3.3 Release and Deframer
------------------------

The partition reads address A of both buffers on the edge that ends phase 0
of frame A + RELEASE_DELAY (mod 256) in its own copy of the counter, the
port register behind lmfc_frame and lmfc_phase. The read address,
frame - (RELEASE_DELAY - 1), is formed and registered in phase 1 of the frame
before. All eight lanes read the same address on the same edge. The read data
is registered at the macro, and the deframer places lane 2n in bits 15:0 and
lane 2n+1 in bits 31:16 (interface specification, section 2.3) without a
register of its own. With F = 2 and S = 1 one lane frame is one whole sample,
and the deframer does not reorder across frames.

The deframer sets its valid bit when it reads the ILAS start address + 128,
the first user data frame, and both lanes have started writing. It clears
the bit when the link requests synchronization, when the datapath soft reset
is set and at reset.

3.4 Sample Delay
----------------

The sample delay SRAM (1P 256 x 32) is written on the edge that ends phase 0
and read on the edge that ends phase 1, so a read and a write never meet in
one cycle. The write address is the frame count of the counter copy, and the
read address is that count less SAMPLE_DELAY. The read data is registered at
the macro. With a delay of 0 the frame written in phase 0 is read back in
phase 1 of the same frame. The partition output register loads frame_data and
frame_valid only on the edge that ends phase 0, one cycle after the read data
register.

frame_valid rises SAMPLE_DELAY frames after the valid bit of the deframer,
when the first user data frame leaves the delay. For this the partition counts
the user data frames written in a row, saturating at 256, and marks a frame
read back as valid only when the count has reached the SAMPLE_DELAY used for
that read. An increase of SAMPLE_DELAY beyond the count therefore clears
frame_valid for a while. The count and the valid bits clear with the deframer
valid bit, so frames still in the delay are dropped, and frame_data is zero
while frame_valid is 0. Old contents of the SRAM therefore never reach the
pins after a resynchronization.

3.5 Link Registers
------------------

The link registers answer the register bus of the interface specification,
section 3.1, and hold the link block of its register map (section 7.2). The
partition registers reg_req, reg_write, reg_addr and reg_wdata at its ports,
performs the access on the next edge and registers reg_ack and reg_rdata with
it. Lane status bits and the sticky lane error flags cross into core_clk
through two-flop synchronizers (section 3.1). The buffer flags are set in the
core domain. A SNAPSHOT write while a snapshot runs is ignored, because two
toggles in quick succession could cancel in the lane synchronizer.

The ILAS octets, EXPECT_ID, the start slot and the snapshot registers cross
between the domains as held values without a synchronizer. Each is read only
while it cannot change: the ILAS octets once the synchronized ILAS done bit is
1, EXPECT_ID and the start slot long before the lane uses them, and the
snapshot registers while no snapshot runs. These crossings are listed for the
crossings check.

The partition receives the raw rst_n and contains the reset synchronizers for
core_clk and for each lane clock. A lane soft reset bit joins rst_n in front
of the synchronizer of its lane, and the lane leaves reset on its own clock.
Each lane has a second synchronizer of rst_n alone for the lane halves of
its toggle handshakes with core_clk: the synchronizers and edge registers of
the snapshot, counter clear and flag clear toggles, the copy and clear
timing of the counters' high halves, the snapshot done and error report
toggles and the buffer start toggle. Their core halves are cleared by rst_n
only, so a lane soft reset that cleared one half would lose or make an
event. A snapshot written while one lane is in reset is then answered by
both lanes, the reset lane copying its cleared counters.
The soft reset bits are blocked while test_mode is 1, because a shift of the
core chain would otherwise reset the lane chains asynchronously. The datapath
soft reset is not a reset. It holds the synchronization request of the link
and clears the deframer valid bit, the buffer checks and the valid state of
the sample delay.

3.6 PHY Capture
---------------

Each rx_data_N word is captured by 20 registers of the top on rx_clk_N. They
are placed in the south strip under the rx_data pins of their partition and
are balanced to the lane registers of the partition. The partition then sees
register-to-register paths on one tree. They are cleared by rst_n through the
reset synchronizer of their lane clock in the top. Their pin timing is
described in section 9.2.

3.7 Clock and Reset Control
---------------------------

The glitch-free multiplexer has one branch per device clock, and the two
requests are cross-coupled: a branch requests its clock only while the
applied select points at it and the enable of the other branch is low. Each
request passes a two-flop synchronizer on the rising edge of its own clock,
and the enable is registered on the falling edge. An AND-OR gate merges the
two gated clocks, so the output changes only while the clock concerned is
low. If the clock being taken is stopped, core_clk stays low until it runs,
and a switch back completes at once, because that branch never started.

The select is applied from the aclk domain. After each change the applied
select is held for 8 aclk cycles, longer than either branch takes to hand
over, because a quick write-back could otherwise start one branch while the
other still carries its request and enable both. Branch A resets enabled, so
core_clk runs during reset. The branch flip-flops take rst_n, gated by
test_mode, without a synchronizer, because at its release every flip-flop
after the first synchronizer stage already holds its next value.

A device clock can stop while it drives core_clk. For dev_clk_b the
multiplexer has a watchdog in the aclk domain: while the applied select
points at dev_clk_a and the synchronized enable of branch B is still high,
it counts aclk cycles, and after 32 (465 ns, or 46 dev_clk_b periods) it
clears the enable of branch B asynchronously and holds it clear until
dev_clk_b is selected again. A running dev_clk_b hands over within about 6
aclk cycles, so the clear acts only on a stopped clock, and a stopped clock
leaves no phase to cut short. The start flag of branch B keeps the plain
branch reset, so the clear is not taken for a switch. When dev_clk_b is
selected again, its request needs two dev_clk_b edges, so the released enable
flip-flop sees a low input until long after its reset ends. dev_clk_a needs
no watchdog, because aclk stops with it and no write could ask for a switch.

Each branch toggles a flag when its enable rises. The flags are synchronized
into core_clk, and a change of either flag marks a completed switch and
re-arms the counter (section 5.1). A toggle is used because a level of the
enable could be missed after a switch to a stopped clock and back.
CLOCK_STATUS shows the select in effect and a switch in progress.

Each clock domain of the top passes a test multiplexer that selects scan_clk
while test_mode is high. The reset synchronizer of each domain asserts
asynchronously and releases after two clock edges. test_mode bypasses the
synchronizers so that the tester drives rst_n directly.

3.8 SYSREF and Multiframe Counter
---------------------------------

sysref is sampled by one core_clk register, ``u_sysref/sysref_sample``, with
no logic in front. It is placed at the southwest corner, next to the sysref
pin, and is clocked from the balanced core tree like the other registers of
the top. Section 9.2 gives its pin timing, which is still open. A second
register keeps the previous sample and a third registers the edge, a sample
of 1 after a sample of 0. The counter holds 8 bits of frame count and 1 bit of
phase. An aligning edge sampled at edge E is acted on at E + 2, where the
counter loads frame 255, phase 0, so that it shows frame 0, phase 0 at E + 4.
Arming, alignment and checking are described in section 5.1.

The counter value, its phase and lmfc_valid pass a trunk register beside the
counter and one branch register per link, which drive the partition ports two
cycles after the counter. The partition registers them once more at its
ports, and the DDR cluster of the link keeps its own copy, so every copy in
use is three cycles old and the four links see one value on one edge. The
four branch registers hold equal values and carry a keep attribute, so that
synthesis does not merge them into one register far from three of the links.

3.9 SYNC~
---------

The partition drives sync_req for both the synchronization request and the
two-frame error report. sync_req falls 4 core cycles after the counter shows
the slot value (interface specification, section 4.1). The request is held
for at least 24 core cycles (12 frames) after its last cause, which covers
the 9.5 frames that a transmitter may take to recognize a request. A lane that
leaves CS_DATA in answer to the request is itself a cause, so the hold starts
again. The DDR cluster
combines sync_req with its copy of lmfc_valid and registers sync_n_N next to
its pin in the north strip, one cycle after sync_req and four registers after
lmfc_valid. sync_n_N is low during reset.

Each lane sends a toggle for a disparity, not-in-table or unexpected control
error while it is in CS_DATA and the link does not request synchronization.
The link starts a report on the next edge that ends phase 0 of its counter
copy and drops toggles during the report and the two frames after it.

3.10 Register Interface
-----------------------

The AXI4-Lite slave serves one access at a time with writes first, and the
aclk registers (0x000 to 0x010) are served in the aclk domain. A core or link
access crosses to core_clk by a four-phase handshake. The aclk side holds
address, data and direction stable and raises a request, which core_clk takes
through two flip-flops. The core side takes a request only when it has seen
it high on two edges in a row, so a synchronizer stage left holding an old
request over a core_clk pause cannot start an access while the aclk side
rewrites the payload. It performs the access, on a top register directly or
on a link through the register bus, raises an acknowledge with the read data
held, and drops it when it sees the request low. The aclk side takes the
acknowledge through two flip-flops, samples the read data and confirms the
answer 3 aclk cycles later, with SLVERR if it has seen a core reset in the
meantime. It drops the request and raises a new request only after it has
seen the acknowledge low.

The core half is cleared by rst_n only. After its reset stretch it waits for
a request seen low, so a request raised before the aclk side has seen the
reset is never served, and its SLVERR means that it had no effect. aresetn does not reach the
core half. After aresetn the aclk side raises no request until it has seen
the core half idle with its acknowledge low, so an answer to an access from
before aresetn completes nothing. The request payload (address, data and
direction) is cleared by rst_n and not by aresetn, because aresetn must not
change the payload while the core half may still be reading it.

The core clock activity detector divides core_clk by 4 in a counter whose
reset follows aresetn through its own core_clk reset synchronizer, samples
the top bit through two aclk flip-flops and declares core_clk stopped after
16 aclk cycles without a change. The divider must not be shorter, because in
mode A core_clk runs at exactly twice the aclk frequency and a divide by 2
could be sampled at the same level on every aclk edge while core_clk runs.
The core-in-reset status is the core reset stretched by 8 core cycles and
synchronized into aclk. The outcomes of an access while the core domain is in
reset or core_clk is stopped, and after a timeout, are those of the interface
specification, section 7.1.

The register bus sends one access at a time to the link selected by the
address (block 0x400 + 0x100 x n), registered at the top end because the
farthest link is about 3.6 mm away, and waits for its reg_ack. A link that
gives no reg_ack within 16 core cycles ends the access with SLVERR.

The latencies below follow from the RTL and vary by a cycle or two with the
phases of the synchronizers. They are counted in aclk cycles from the address
handshake to the response, and only the bound of 64 cycles is specified.

================================  ======  ======
Access                            mode_a  mode_b
================================  ======  ======
core register                     10      11
link register                     12      14
link that never answers           18      23
timeout with core_clk stopped     58      58
================================  ======  ======

3.11 DDR Output
---------------

Each link has a DDR cluster in the north strip above its partition, next to
its out_data_N and out_clk_N pins. A pipeline register of the cluster takes
frame_data from the partition pin, and the output registers load on the edge
that ends phase 0 of the cluster's counter copy. out_clk_N is made by a
core_clk flip-flop in the same cluster and moves on the edge that ends phase
1, one core cycle after each data change. A rising out_clk_N edge marks a
word loaded while the copy shows an even frame and a falling edge one loaded
on an odd frame (section 5.4). While frame_valid is 0 the registers load
zeros.

When training is enabled for the link, the output registers load the training
pattern of the interface specification, section 2.3, instead of the frame,
and training has priority over data. The sequence index is the frame number
of the cluster's counter copy mod 8.

4 Memories
==========

The block contains 12 SRAM macros of the kit, three in each partition. The
table below lists them.

==============  ================================  =================  ========  =====  ==============================
Memory          Macro                             Size (um)          Per link  Total  Use
==============  ================================  =================  ========  =====  ==============================
Elastic buffer  RM_IHPSG13_2P_256x16_c2_bm_bist   419.95 x 136.97    2         8      port A writes on rx_clk_N,
                                                                                      port B reads on core_clk
Sample delay    RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78    1         4      one write and one read per
                                                                                      frame
==============  ================================  =================  ========  =====  ==============================

The signal pins of both macros are on Metal2 at the lower edge, and their
supply pins run upright on Metal4. The three macros of a partition cover
164,530 um2.

Read data leaves a macro about 5.2 ns after its clock at the slow corner,
which is 72% of the mode A period. Each SRAM output is therefore captured by a
register with no logic in front, and the capture registers sit at the pin edge
of the macro.

The fast corner of the SRAM Liberty views is characterized at -55 C, while the
standard cells are characterized at -40 C. The fast corner combines the two as
shipped.

5 Deterministic Latency
=======================

5.1 Counter Arming and SYSREF Checking
--------------------------------------

The multiframe counter counts 256 frames (eight multiframes) of two core
cycles. It is armed at reset, by a write of 1 to SYSREF_CTRL.arm and after
every completed clock switch (section 3.7), including the switch back from a
stopped dev_clk_b, and lmfc_valid is 0 while it is armed. The first SYSREF
edge after arming aligns it (interface specification, section 5) and sets
lmfc_valid, which SYSREF_STATUS.captured shows. The edge count of
SYSREF_STATUS saturates at 255 and is cleared only by rst_n.

Later edges are only checked. An edge that would not align the counter to
frame 0 mod 32 and phase 0 sets SYSREF_STATUS.phase_error and leaves the
counter as it is, because moving the counter under running links would move
their release edges. The check is modulo one multiframe, and a periodic SYSREF
of 1, 2, 4 or 8 multiframes passes it, although the counter itself spans
eight.

5.2 SYNC~ Slot and Offset
-------------------------

A link deasserts SYNC~ only at one programmed point of the counter, frame
32 x SYNC_CFG.slot + SYNC_CFG.offset (interface specification, section 4.1),
both at bring-up and when it resynchronizes alone. The slot fixes the address
at which both lanes of the link write their ILAS. A link that resynchronizes
alone comes back aligned with the others.

The offset fixes which multiframe boundary of the transmitter starts the ILAS.
Let the boundaries of the transmitter lie phi frames after those of the
counter, and let the deassertion take p frames to reach the transmitter, with
p including the 2.5 frames from the counter to the sync_n_N register (section
3.9), the core clock insertion, the output path, the board and the
synchronizer of the transmitter. The deassertion then arrives at frame
32 x slot + offset + p, and the transmitter starts its ILAS at its next
boundary. If the arrival lies close to one of its boundaries, a small change
of p (board, corner, temperature) moves the ILAS by a whole multiframe. For
example, with phi = 4 and no offset, an arrival at frame 3.9 starts the ILAS
at frame 4 and an arrival at frame 4.1 starts it at frame 36. Both are written
from the same address, so the same analog instant leaves the block 32 frames
(465 ns in mode A) apart, and no check sees it.

The arrival must therefore lie at least 4 frames after one boundary of the
transmitter and at least 4 frames before the next, which gives
offset + p - phi in [4, 28] (mod 32), the range stated in the interface
specification, section 4.1. The 4 frames (58 ns in mode A, 80 ns in mode B)
cover the spread of p over boards, corners and the transmitter's sampling of
SYNC~. The middle of the range, offset = (phi - p + 16) mod 32, leaves 12
frames on each side and is the value to program when phi and p are known.

5.3 Buffer Addresses and Release Window
---------------------------------------

Each lane writes the frame that carries the first /R/ at address
A0 = 32 x ((slot + 1) mod 8) and each later frame at the next address. All
links release address A when the counter shows A + RELEASE_DELAY and read it
4 core cycles later (section 3.3). RELEASE_DELAY is in
frames, that is whole multiframes plus the RBD frame count of the JESD204B
link-layer overview, section 4.3.

Let d be the delay, in frames, from the edge at which the counter shows the
write address of a frame to the arrival of that frame at the buffer. It is the
sum of the transmitter phase of section 5.2, the lane delay from the
transmitter and the depth of the lane receiver, and it is fixed for a lane on
a given board. Frame A is written at A + d and read at A + RELEASE_DELAY, and
the same address is written again 256 frames later. With a margin m at each
end the lane is released correctly when both conditions below hold. ::

    d <= RELEASE_DELAY - m          written at least m frames before its read
    d >= RELEASE_DELAY - 256 + m    read at least m frames before it is overwritten

The margin covers the lag of the synchronized write pointer and the
sampling of the fill in the core domain (section 3.2). With m = 4 the window
is
RELEASE_DELAY - 252 <= d <= RELEASE_DELAY - 4, 248 frames wide (interface
specification, section 4.5). In mode A that is 3.6 us of lane skew.

The offset rule of section 5.2 keeps d at or above -28 frames, so for any
RELEASE_DELAY up to 224 only the upper bound binds. RELEASE_DELAY is set to
the largest d of the links plus 4 frames plus a board margin, and the reset
value of 64 frames accepts any lane with d up to 60 frames. The same rule that
places the release away from the arrival of all lanes is the one given for RBD
in the JESD204B link-layer overview, section 4.3.

5.4 Counter Distribution and Output Phase
-----------------------------------------

The counter value and the core phase reach the four partitions and the four
DDR clusters through the same three registers (section 3.8). Everything that
has a phase within a frame or a multiframe is decoded from these copies:

- the read address of the elastic buffers (section 3.3),
- the write and read selects of the sample delay SRAM (section 3.4),
- the load enable of the DDR output registers and the out_clk_N level, and
- the index of the training pattern.

None of them starts from reset. Their phase is set by SYSREF alone and is the
same in all links, after a resynchronization and after a mode switch. A
divider that starts from reset would put out_clk_N on either of two phases of
the data after a switch, about 6.3 ns outside the window in mode A, and static
timing cannot see this.

5.5 Release-to-Pin Latency
--------------------------

The count starts at the release edge T, at which the counter itself (before
the distribution registers) shows A + RELEASE_DELAY and phase 0, and ends at
the core edge that drives the frame onto out_data_N. The stages at a sample
delay of 0 are listed below.

==================================================  ===========
Stage                                               Core edge
==================================================  ===========
Trunk and branch registers (partition ports)        T + 2
Partition port register                             T + 3
Elastic buffer read (address taken by the macro)    T + 4
Read data register at the macro                     T + 5
Sample delay write (edge ending phase 0)            T + 6
Sample delay read (edge ending phase 1)             T + 7
Read data register at the macro                     T + 8
Partition output register (frame_data)              T + 10
DDR cluster pipeline register                       T + 11
DDR output register (out_data_N)                    T + 12
==================================================  ===========

The partition output register loads only on the edge that ends phase 0, so
T + 9 passes without a stage, and the DDR load then falls on the edge that
ends phase 0 of the cluster's copy without further cycles. The count is 12
core cycles by construction, 4 under the limit of 16. The figure measured by
the testbench is the result, and this table is its derivation. A sample delay
of D frames adds 2 x D core cycles.

5.6 Resynchronization Measurement
---------------------------------

In both modes, 20 resynchronizations that vary the lane delays across the
window and the time at which code group synchronization completes must give
one cycle count from SYSREF to the first sample. The count runs from the core
edge E at which sysref is sampled to the edge that drives the first user data
frame onto out_data_N. A resynchronization that completes one counter period
later releases its first frame one period (512 core cycles) later, so the
count is taken modulo 512.

The counter shows frame 0, phase 0 at E + 4 (section 3.8). The first user
data frame is the one at address A0 + 128, whose release edge T comes
2 x ((A0 + 128 + RELEASE_DELAY) mod 256) core cycles later, and it reaches
the pins at T + 12 + 2 x SAMPLE_DELAY (section 5.5). The count is therefore ::

    count = 16 + 2 x ((A0 + 128 + RELEASE_DELAY) mod 256) + 2 x SAMPLE_DELAY   (mod 512)

where A0 is the ILAS start address of section 5.3. With the reset values
(slot 0, so A0 = 32, RELEASE_DELAY 64, SAMPLE_DELAY 0) the count is 464.

6 Errors
========

The required errors of the JESD204B link-layer overview, section 5.2, are
disparity, not-in-table, unexpected control character and code group
synchronization. They are detected on every lane, flagged, counted, and
reported on SYNC~ as the interface specification, section 4.4, gives. The
optional errors that also have flags and counters are the configuration
mismatch, the ILAS sequence error and the buffer overflow and underflow.

Disparity and not-in-table errors come from the decoders and count in
CS_DATA only, the unexpected control character from the position check of
section 3.1, and the code group synchronization error from the CS_DATA error
count. A code group synchronization error makes the link request
synchronization, while the other required errors send an error report (when
enabled) and leave the link running. An ILAS sequence error returns its lane
to CS_INIT, so the link requests synchronization as well. The other optional
errors neither report nor resynchronize. A configuration mismatch or an
overflow points to a setting or board fault that a resynchronization would
not cure, and software reads the flags and decides.

7 Resets
========

Each clock domain has a reset synchronizer, at the top for the domains of the
top and inside each partition for its core_clk and its two lanes. The
interface specification, section 6, gives what each reset clears and what it
does to running traffic. The reasons are these.

rst_n clears all core_clk and rx_clk domains and re-arms the counter, and all
links resynchronize. It also returns CLOCK_SELECT and the multiplexer to
dev_clk_a at once, because the branch flip-flops take rst_n directly (section
3.7). Otherwise a chip reset while a stopped dev_clk_b is selected would leave
core_clk stopped and the core-in-reset status set indefinitely, because the
synchronizer needs core_clk edges to release.

aresetn clears only the AXI4-Lite slave and the aclk registers, and keeps
CLOCK_SELECT. A clock switch on aresetn alone would move core_clk under
running links, lose the SYSREF phase and let a read overtake a write. An
access in flight is lost without a response, as for any AXI4-Lite reset. A
write in flight may or may not have reached the core, and software reads back
after aresetn.

A lane soft reset clears one lane domain. The lane returns to CS_INIT, its
link requests synchronization, and the transmitter sends K28.5 on both lanes
of the link. Because the counter keeps running and the slot fixes the write
address, the link comes back aligned with the other links, which are not
disturbed. The datapath soft reset holds the synchronization request of one
link and clears its deframer valid bit, buffer checks and sample delay valid
state, and frame_valid falls. When the bit is written back to 0, the link
resynchronizes alone in the same way.

No port accepts a transfer while the logic behind it is in reset. The
partition gives no reg_ack in reset, the AXI4-Lite slave holds its ready
signals low for core and link accesses while the core domain is in reset and
core_clk runs, sync_n_N is low and out_data_N carries zeros. The first access
after a reset ends is served normally.

8 Register Map
==============

The register map, the access types, the reset values and the outcome of
requests that meet on one register are given in the interface specification,
sections 7.2 and 7.3. The aclk registers live in the top, the top core
registers in the core domain of the top and the link registers in each
partition. Counter reads return the last snapshot of section 3.1, and counters
numbered at or above MON_COUNTERS are not built and read zero.

9 Port Timing
=============

9.1 Budgets
-----------

The port prefixes of each interface are fixed, and lanes and links are
numbered from west to east. The budgets below apply in both functional modes.

=============  =================================  ===============  ==================================================
Interface      Top ports                          Edge             Budget
=============  =================================  ===============  ==================================================
PHY lanes      rx_clk_N, rx_data_N[19:0]          south, under     input 0.6 to 5.8 ns on rx_clk_N,
                                                  the partition    from its pin
Device clocks  dev_clk_a, dev_clk_b, sysref       southwest        sysref input 0.4 to 3.3 ns on core_clk,
                                                  corner           from the device clock pin
DDR output     out_data_N[31:0], out_clk_N        north, above     data to clock skew 1.0 ns at the pins, both edges
                                                  the link
SYNC~          sync_n_N                           north            output 3.6 ns on core_clk
Registers      aclk, aresetn, s_axi_*             west             input 7.3 ns, output 6.5 ns on aclk
Reset, test    rst_n, test_mode, scan_clk,        west             section 9.4
               scan_en, scan_in, scan_out
=============  =================================  ===============  ==================================================

Sign-off counts the budgets of rx_data_N and sysref from their clock pins,
and every other budget from the mean clock arrival at the registers of the
level, where the registers on port paths lie within 300 ps of that mean.
The budget of sysref is on core_clk, the clock that samples it, counted from
the device clock's pin, so the multiplexer's delay is part of the clock
path. The partition ports are register-to-register paths on the balanced
trees.

9.2 Pin-Referenced Inputs
-------------------------

The PHY launches rx_data_N on rx_clk_N and sysref on the device clock as
each clock enters the block, so both budgets count from the clock pin.

rx_data_N changes 0.6 to 5.8 ns after rx_clk_N at the pins, while the capture
registers see rx_clk_N about 2 ns after the pin at the slow corner (they are
balanced to the partition's lane registers) and about 0.8 ns after it at the
fast corner. Each rx_data path therefore needs a delay of at least the rx_clk
insertion at its capture register less 0.6 ns, plus the hold uncertainty, at
every corner. The upper limit set by setup (T - 5.8 ns less setup time and
uncertainty, about 8 ns in mode A) leaves ample room. Hold repair inserts
the delay. The flow asks for a minimum of 0.4 ns instead of 0.6 ns, so that
repair on placement estimates leaves margin once the wires are extracted.

sysref changes 0.4 to 3.3 ns after the device clock edge at its pin. It is
sampled by ``u_sysref/sysref_sample`` (section 3.8), which stays on the
balanced core tree with insertion L (about 4.8 ns at the slow corner and
2 ns at the fast corner, multiplexer included). Its input is delayed by
cells so that it arrives between L - 0.3 ns and L + 3.6 ns after the pin
edge in mode A (L + 6.4 ns in mode B). The register then takes SYSREF on the
same core edge at every corner, which keeps the latency fixed. The delay
cells are inserted by hold repair and scale over the corners with the tree's
buffers. The flow asks for a minimum of 0.3 ns instead of 0.4 ns, which puts
the arrival near the middle of the window at the slow corner, and the fast
corner, whose delay shrinks with the tree, keeps its own margin. A register at the
root of the tree would sit about 3.8 ns before the mean arrival, outside the
300 ps allowed for port registers, and would add about 4 ns to the core_clk
skew and to the hold of its scan neighbours.

The flat timing script checks both inputs from their clock pins at the slow
and the fast corner, and a netlist simulation with SDF delays checks that
the multiframe counter takes the same phase for arrivals of 0.4 and 3.3 ns
at both corners in both modes.

9.3 DDR Output Window
---------------------

out_clk_N is a generated clock on its output port, and out_data_N is checked
against that pin on both edges. Each clock edge follows its data change by one
core period T, so a skew of 1.0 ns at the pins gives an output window of
[-(T - 1.0), T - 1.0], that is 6.272 ns in mode A and 9.0 ns in mode B.
The clock and its data leave core_clk registers one core period apart, so
the setup uncertainty of out_clk_N is 3% of the core period (0.218 ns in
mode A, 0.30 ns in mode B). Data minus clock at the pins must therefore lie
between -0.95 ns (hold, 0.05 ns uncertainty) and +0.78 ns in mode A or
+0.70 ns in mode B (setup). The flow places each forwarded clock 0.1 ns after
the mean of its data at the pins, near the middle of both windows.

Static timing launches the data registers on each core edge, including the
edge that also moves out_clk_N, which would give a hold slack of about -6.27
ns in mode A. The data registers load only on the core edge between two
out_clk_N edges, so hold is checked against the next data change by a
one-cycle hold multicycle on the DDR data registers. A testbench assertion
checks in every run that these registers change only on their load phase.

9.4 Reset and Test Ports
------------------------

The reset and test ports are budgeted as listed below. In shift the scan
wiring gets 40% of the 40 ns shift period on each side, and rst_n gets 30%.

==================  ============  ================================================
Port                Mode          Budget
==================  ============  ================================================
scan_in             shift         input 0.0 to 16.0 ns on scan_clk
scan_out            shift         output 16.0 ns on scan_clk
scan_en             all           static during shift and changed only while
                                  scan_clk is stopped, set by case analysis (1 in
                                  shift, 0 in mode_a and mode_b), so no window is
                                  checked
rst_n               shift         input 0.0 to 12.0 ns on scan_clk, synchronizers
                                  bypassed
rst_n, aresetn      mode_a,       asynchronous, bounded by a maximum delay of one
                    mode_b        core_clk period to the reset synchronizers
test_mode           all           static, set by case analysis
==================  ============  ================================================

10 Floorplan
============

10.1 Arrangement
----------------

The die is a rectangle near 2.5:1. The four partitions sit in lane order along
the south edge, over the PHY, with plain channels between them. The regions
are listed below.

===================  ===============  ===============================================================
Region               Size (um)        Contents
===================  ===============  ===============================================================
Partition (4)        760 x 1,035      one jrx_link each, core 740 x 1,013 inside a 10 um margin
Channel (3)          at most 25 wide  nothing but wiring
South strip          30 high          PHY capture registers, input buffers, rx_clk test multiplexers
West column          60 wide          device clock pins, clock multiplexers, SYSREF capture and the
                                      counter at the southwest corner, test pin buffers
North strip          about 193 high   core clock branches, AXI4-Lite slave and aclk registers at the
                                      west end, four DDR clusters, SYNC~ registers, register bus and
                                      counter distribution
Die                  3,196 x 1,278    aspect ratio 2.50
===================  ===============  ===============================================================

::

     N: out_data_N, out_clk_N and sync_n_N of each link, above it
     +---------------------------------------------------------------------+
     |     | AXI regs, core_clk H-tree, SYNC~ registers, register bus      |
     |     |    DDR 0           DDR 1           DDR 2           DDR 3      |
     |test |---------------------------------------------------------------|
     |pins |  jrx_link 0  ::  jrx_link 1  ::  jrx_link 2  ::  jrx_link 3   |
     |     |  lanes 0, 1  ::  lanes 2, 3  ::  lanes 4, 5  ::  lanes 6, 7   |
     |clock|---------------------------------------------------------------|
     |muxes| PHY capture registers, rx buffers, rx_clk test muxes          |
     +---------------------------------------------------------------------+
     SW: dev_clk_a, dev_clk_b, sysref        S: rx_clk_N, rx_data_N

10.2 Partition Size
-------------------

The partition core is sized at 53% utilization (cells and macros over the
core) from the synthesized netlist with its scan flip-flops swapped in, before
placement, taps and repair. The plan's estimate, built on 12,000 cells per
partition (250,000 um2 of cells before scan, 279,000 after, 164,530 of SRAM),
gave a core of 0.84 mm2 and an outline of 870 x 1,035 um. The frozen RTL gives
the figures below instead (check-layout-targets on the floorplan of the
partition).

================================================  ============
Item                                              Area (um2)
================================================  ============
Synthesized cells with scan flip-flops            232,980
SRAMs (2 x 57,520 + 49,489)                       164,530
Cells and SRAMs                                   397,510
Core at 53%                                       750,020
Core of the frozen outline (739.68 x 1,013.04)    749,325
================================================  ============

The core height of 1,013 um (268 rows) holds the lane band, the elastic
buffer pair and the sample delay SRAM with the north band, so the core is
740 um wide, and a 10 um margin gives an outline of 760 x 1,035 um, in which
the frozen RTL fills 53.05% of the core. Placement, the clock tree and the
timing repairs raise the utilization to 60.2% at the end.

Inside the partition the two elastic buffer SRAMs face each other across one
band, the lower one mirrored so that its pins face up, and that band holds the
buffer ports of both lanes and the deframer. The lane receivers sit below it,
next to the PHY pins on the south edge. The sample delay SRAM is mirrored at
the top with its pins facing a north band, which holds the output registers
and the north pins. A logic column beside the SRAMs joins the bands. The
floorplan script places the macros by query, with halos, fixes the SRAM read
data registers in the first row under their pins, and blocks placement in
the 40 um channel between the upper elastic buffer and the sample delay SRAM,
which faces no SRAM pin and reaches the rest only round the end of the
column.

10.3 Die Size
-------------

The width is a 10 um margin, the west column (60 um), four partitions
(4 x 760 um), three channels (3 x 25 um) and a 10 um margin, 3,185 um, and
3,196 um once the core and the partitions sit on the 0.48 um site grid
(channels of 24.96 um). The height follows from the 2.5:1 ratio, 1,278 um,
which leaves a north strip of 1,278 - 10 - 30 - 1,035 - 10 = 193 um. The
estimate of 9,000 cells for the top would need far more, but the first
synthesis gives about 2,300, and the routed top's utilization, partitions
included, is 82.1%.

The west column keeps about 100 registers and the clock trunk, after the
AXI4-Lite slave and its registers moved to the north strip (estimate).

The pins per edge of the frozen outlines are counted below.

==============================  ==========================  ====  =============
Edge                            Ports                       Pins  Length (um)
==============================  ==========================  ====  =============
Top, north                      out_data_N, out_clk_N,      136   3,196
                                sync_n_N
Top, south                      rx_clk_N, rx_data_N         168   3,196
Top, west                       AXI4-Lite, aclk, aresetn,   144   1,278
                                rst_n, test and scan
Top, southwest corner           dev_clk_a, dev_clk_b,       3     --
                                sysref
Partition, north                core_clk, rst_n, register   127   760
                                bus, counter, frame_data,
                                sync_req, test and scan
Partition, south                rx_clk_0, rx_clk_1,         42    760
                                rx_data_0, rx_data_1
==============================  ==========================  ====  =============

11 Clock Trees
==============

The targets of the clock trees are given below.

==========  =========  ======  ===================================================
Clock       Insertion  Skew    Over
==========  =========  ======  ===================================================
core_clk    5.1 ns     0.8 ns  all core_clk registers of the top and the four
                               partitions
rx_clk_N    2.7 ns     0.5 ns  the capture registers of the lane and the lane
                               registers of its partition
==========  =========  ======  ===================================================

The core clock leaves the multiplexers at the southwest corner, runs up the
west column to the north strip and east to the root of an H-tree in the middle
of the north strip. The four leaves of the H-tree lie above the middle of each
partition (about 495, 1,390, 2,285 and 3,180 um from the west edge), and each
drives the core_clk pin of its partition at the middle of its north edge and
the DDR cluster above it. The trunk and branches to a leaf are about 4.3 mm
long. The insertion inside a partition comes from its timing view, and the
registers of the top are balanced against it.

Each rx_clk_N enters at its south pin, passes its test multiplexer in the
south strip and drives its 20 capture registers and the rx_clk pin of the
partition. The capture registers are balanced to the lane registers of the
partition with the latencies of its timing view.

Inside the partition, global routing splits every lane clock net whose far
pins would pass the slew limit, and the split puts a stage ahead of some
branches only. The ECO stage therefore runs twice. The first pass upsizes
the clock drivers that are still near the slew limit, then gives the
flip-flops of every clock net that reach the lane clock more than 0.42 ns
before its latest flip-flop a buffer of their own (sixteen nets, half of them
monitor counter leaves). The second pass repairs hold on the extracted
wires of those buffers.

SRAM clock pins may take an earlier tap where the read path needs it, while
the registers on port paths keep the rule of section 9.1. Each out_clk_N is
made by a core_clk flip-flop in its DDR cluster beside the data flip-flops.
The skew at the pins is then set within the cluster and not by the tree.

The top's H-tree is built on placement estimates, which make the long
branches to the partitions far slower than they route. The first pass of
the top's ECO stage therefore balances the partition branch again on the
extracted wires. It takes out the delay cell ahead of a partition pin where
that narrows the spread of the four pins, and gives the branch's root the
buffer or delay cell that leaves the least core_clk skew over both levels,
with the partitions' registers placed behind their pins by the clock tree
paths of the timing view.

The same pass first puts one buffer ahead of the DDR registers of each
clock net. In shift the DDR outputs are timed from the register nearest the
mean arrival of the whole design, and at the fast corner the top's buffered
branches reach the top's registers further ahead of the partitions'
registers than at the slow corner. Every register of a cluster is delayed
alike.

12 Power Grid
=============

12.1 Layers and Drop Budget
---------------------------

The supply is 1.2 V on VDD and VSS. The layers of each level are listed below.

==========  ====================  ===========================================================
Level       Signals               Supply
==========  ====================  ===========================================================
jrx_link    Metal1 to Metal5      Metal1 rails, Metal5 straps over the SRAMs, TopMetal1
                                  straps (the block pins)
jrx_top     Metal1 to TopMetal1   Metal1 rails, TopMetal1 straps, TopMetal2 straps across the
                                  die, joined to the TopMetal1 pins of the partitions
==========  ====================  ===========================================================

The static drop limit of 3% per rail is split as 1.5% inside the partition and
1.5% in the top. The two drops add, because the partition drop is measured
from its TopMetal1 pins, which sit at the voltage that the top grid delivers.
The top is fed only at the ends of its TopMetal2 straps on the east and west
edges, where the core ring of the chip joins them.

12.2 Power Estimate
-------------------

The grid is sized for the estimate below (typical corner, mode A, all links
running). It rests on the energies of the Liberty views of the kit and the
flip-flop count implied by the scan growth of section 10.2, and the power of
the workload run replaces it.

=========================  =====================================================  ==========
Part                       Basis                                                  Power (mW)
=========================  =====================================================  ==========
Elastic buffer SRAMs (8)   18.5 pJ per write and 14.2 pJ per read, each once      18
                           per frame at 68.75 MHz
Sample delay SRAMs (4)     33.4 pJ per write and 26.0 pJ per read, each once      16
                           per frame
Clock                      about 8,500 flip-flops, 45 fJ per clock cycle with     40
                           their share of the tree, half at 137.5 MHz and half
                           at 68.75 MHz
Logic and data             activity 0.1, about 12 fJ per gate toggle              10
Total (estimate)                                                                  84
=========================  =====================================================  ==========

The grid is sized for 100 mW, 83 mA per rail, to leave room for the estimate.

12.3 TopMetal2 Straps
---------------------

The TopMetal2 straps run east to west across the die (L = 3,640 um) and are
fed at both ends. A strap of width w that carries a current I_s, drawn evenly
along its length, drops most in its middle. ::

    V = I_s x R / 8    with    R = rho x L / w

With straps of one net at pitch P over the die height H = 1,455 um, each
carries I_s = I x P / H. The sheet resistance of TopMetal2 is rho = 0.0145 ohm
per square (technology LEF of the kit). The partitions and the south strip
(1,065 um of the height) draw about 92% of the current, and a strap over them
carries about 1.26 times the mean. The table compares the default straps of
the platform with the chosen ones for I = 83 mA.

==================  =========  ==========  ==========  =========  ==========================
Straps of one net   Width      Pitch       Per strap   Mean drop  Drop over the partitions
==================  =========  ==========  ==========  =========  ==========================
Platform default    2.2 um     75.6 um     4.3 mA      13.0 mV    16.3 mV (1.36%)
Chosen              8.0 um     200 um      11.5 mA     9.5 mV     11.9 mV (0.99%)
==================  =========  ==========  ==========  =========  ==========================

The default straps would spend almost all of the 1.5% of the top. The drop
depends only on the ratio P / w, and straps 8 um wide every 200 um (P / w = 25)
keep it near 1%. The built grid uses straps 6 um wide every 60 um (P / w = 10),
which gives a drop well under that on the built die of 3,196 x 1,278 um, and
6 um stays well below the 30 um above which the kit asks for slits. Sign-off
measured 0.32% at 83.7 mW in the top (run top-so-1) and 0.19% in the
partition (run link-so-4).

The TopMetal1 straps inside a partition (sheet resistance 0.021 ohm per
square, platform default of 2.2 um every 75.6 um) are fed by a TopMetal2 strap
every 200 um. Over one such segment they drop less than 0.1 mV at about 1.4 mA
per strap, and a TopVia2 array at a crossing (about four cuts of 2.2 ohm)
drops less than 0.2 mV. The TopMetal2 straps thus set the drop of the top. A
strap end carries at most about 7 mA, 0.9 mA per um of width, far below the
current density limit of the layer. The straps cover 8% of the die, and fill
brings TopMetal2 to the minimum density of the kit.

13 Verification
===============

A Python reference model of one link and the specification come before the
RTL. Two small Murphi models check the link protocol before its RTL is
written. The first covers link establishment as messages (SYNC~ request and
deassertion, ILAS start, error report, resynchronization), in which a message
that a state does not expect is an error. The second follows the release
pipeline cycle by cycle (counter, buffer write and read pointers, masking of
the checks, release). Both check data, order and deadlock at the smallest size
at which requests collide and are run by make model outside CI. No model has
been run yet, and their findings and the decisions they required will be
recorded in this section.

The self-checking top-level testbench contains a JESD204B transmitter model
per lane (8b/10b, scrambler, ILAS, lane delay). It is written from this
specification and the interface specification, independently of the RTL. Its
runs are listed below.

==============  ==============================================================================
Run             Covers
==============  ==============================================================================
workload        sustained traffic on all links, throughput and the activity for power
resync_a        20 resynchronizations in mode A at RELEASE_DELAY 244, lane delays d over the
                whole window (within 2 frames of both ends, every 16-frame bin, both lanes
                of one link at opposite ends), code group synchronization completing in
                each of the eight slots and one link alone, the count of section 5.6 and
                the DDR phase at the pins
resync_b        the same in mode B
sysref          one-shot SYSREF, periodic SYSREF of 1, 2, 4 and 8 multiframes, an off-phase edge
                (ilas_unused_bits) the configuration bits that hold no field set on each
                lane, FCHK unchanged, and one lane with N-1 of 31
mode_switch     switches both ways with the DDR phase checked after each, a stopped dev_clk_b,
                timed-out and stale accesses, aresetn alone in both modes
errors          each required error injected, with its counter and SYNC~ response, and the
                optional errors
resets          each reset alone in traffic with an access in the first cycle after it ends,
                rst_n while core_clk is stopped
                (clock_in_reset, top only) rst_n alone for 200 aclk cycles, from dev_clk_a and
                from a running dev_clk_b, with CLOCK_STATUS read and a register access held
                during it
delay_training  sample delay over its range, training pattern
regmap          all registers, access types, reset values and unmapped addresses, then
                (request_cut) twelve register writes cut by aresetn around the core
                half's two-edge rule of section 3.10
window          lane delays at and beyond both ends of the window, the multiframe phase of the
                transmitter varied against SYNC_CFG.offset
vectors         frame by frame comparison with the reference model
counters        32 configuration mismatches in a row on link 0, and more than 65,536 user
                frames a lane on links 1 to 3, read through snapshots across the carry of
                the split counters
==============  ==============================================================================

The vectors run also carries the test snapshot_soft_reset. On link 0 it
places a SNAPSHOT write from 50 to 30 core cycles before the write that ends
a lane soft reset, and 30 and 31 core cycles after it, which is the first
access that can reach the partition after that write. Each placement is
run with each lane in reset, after an odd and after an even number of
earlier snapshots, and the counters of the lane that was not reset must be
copied with the two errors injected on it just before.

The transmitter model takes a synchronization request after SYNC~ has been
low for 5 frames and 9 octets, and every shorter low pulse must be an error
report of the link: at the end of every run each transmitter's count of
short pulses must equal the link's count of reports.

The assertion on the load phase of the DDR data registers (section 9.3) is
active in every run.

Project scripts cover the rest: a netlist simulation of the glitch-free
multiplexer with 50 switches each way and dev_clk_b both running and stopped
(and 50 more each way in which dev_clk_b stops while it drives core_clk),
a scan shift simulation through every chain, a short four-state reset
simulation in which no control output is unknown after reset, flat timing
across the hierarchy (with the pin-referenced inputs of section 9.2) at both
corners, the DDR skew at the pins at three corners, a netlist simulation with
SDF delays of the SYSREF capture edge, the kit's antenna deck made stricter,
and the targets that sign-off does not measure (insertion, skew,
utilization and channel widths). Sign-off itself checks the testbench on RTL
and netlists, equivalence, crossings, timing in all modes and corners, the
layout, the power grid and the static drop.

14 Status
=========

RTL freeze is declared. The frozen outlines are the partition's 760 x
1,035 um (section 10.2, 53.05% of its core filled by the synthesized RTL)
and the die's 3,196 x 1,278 um (section 10.3, ratio 2.50:1), and the die
area of each level stands as a goal in the specification's limits. A later
RTL change needs a reason from a report, a review or a failing test.

The RTL changes after the freeze are listed below with their reasons.

==========================  =====================================================
Change                      Reason
==========================  =====================================================
SYNC~ request held 12       A transmitter may take 5 frames and 9 octets (9.5
frames after its last       frames) to recognize a request and may take a
cause instead of 8          shorter pulse for an error report. In the runs of
(``jrx_link_sync``)         the frozen RTL no request was shorter than 31
                            frames at a transmitter, because each lane's
                            return to CS_INIT restarts the hold. The 8 frames
                            showed only as the hold after the counter turns
                            valid, which the short_request case checks at 12
                            frames.
An ILAS sequence error      The JESD204B link-layer overview, section 3.4.2,
returns the lane to         lets a receiver answer an ILAS error by requesting
CS_INIT (``jrx_lane_rx``)   resynchronization, by reporting it, or by ignoring
                            it. The link model showed that a lane that lost
                            its /R/ otherwise runs a multiframe off until
                            software writes LINK_CTRL.resync, so the lane now
                            requests it. The error is still flagged and
                            counted.
Disparity and               The reference lists the required errors (section
not-in-table errors count   5.2, Table 18) for the data stream and has the
in CS_DATA only             receiver look only for /K/ until four have arrived
(``jrx_cgs``)               (section 3.2). In CS_CHECK such a code group ends
                            the check. A K28.7 in leftover user data after a
                            request could otherwise lock a false comma in
                            CS_INIT and add error counts in CS_CHECK.
Lane halves of the toggle   A lane soft reset cleared the lane half of each
handshakes with core_clk    handshake but not the core half. A SNAPSHOT write
cleared by rst_n alone      during the reset or just after it was dropped for
(``jrx_link``,              both lanes, and a counter clear, flag clear, error
``jrx_lane_rx``,            report or buffer start could be lost or made
``jrx_lane_monitor``,       (section 3.5).
``jrx_elastic_buffer``)
Lane polarity inversion     A board may route a lane with its wires swapped
(LINK_CTRL[9:8])            (section 15).
==========================  =====================================================

The figures marked as estimates are those of the plan and the kit data.
The first synthesis has given the cell counts of section 1.2, before
buffering and scan. The placed partition and the testbench replace the
other estimates with measured values.

15 Lane Polarity Inversion
==========================

15.1 Function
-------------

A board may route a lane with its P and N wires swapped, and the PHY passes
the line bits as received. Each lane therefore has a polarity inversion,
LINK_CTRL[8] for lane 0 and LINK_CTRL[9] for lane 1 of each link. What is
seen at the ports and registers is given in the interface specification,
section 4.8.

The complement of a valid 8b/10b stream is valid code groups that carry
other octets, and K28.0, K28.3, K28.4, K28.5 and K28.7 are their own
complements as disparity pairs. A change of polarity in traffic could
therefore leave a lane in CS_DATA with a wrong octet stream and too few
errors to lose sync (one from the word of the change and one from the
running disparity). Each lane therefore treats a change of its
synchronized bit as a restart, as below.

==========================  ==========================================================
Part                        Design
==========================  ==========================================================
LINK_CTRL[9:8]              core_clk register bits in ``jrx_link_regs``, reset 0,
                            written with the rest of LINK_CTRL and read back
Synchronizer                ``jrx_sync`` per lane on rx_clk, cleared by the lane's
                            reset, so that a bit written during a lane soft reset
                            arrives as a change after the reset ends
Inversion                   20 XOR gates on the PHY word ahead of the comma window,
                            driven by the synchronizer's output; no register is added
Restart                     a change of the synchronized bit loads a two-bit count
                            with 3, and while the count is not zero the code group
                            sync is forced to CS_INIT, with the existing restart
                            of a synchronization request
==========================  ==========================================================

The word of the change joins old and new bits in the comma window. It is
taken into the window register one cycle after the change, aligned one
cycle later and decoded into the pair registers in the third. The count
holds the restart in cycles 1 to 3 after the change, so the sync state is
CS_INIT in cycles 2 to 4 and the joined word is neither counted nor written
to the elastic buffer. A hold of one or two cycles would already keep it out
of CS_DATA, because CS_DATA takes at least two words of commas from
CS_INIT, so the third cycle is margin. The lane's return to CS_INIT makes
the link request synchronization as after a lane soft reset (section 6).

15.2 Implementation
-------------------

The inversion is part of the RTL and is synthesized, placed and routed with
the rest of the partition. It was first built as an ECO on the routed
databases of release 1.2 (release 1.3). The ECO's patches
(eco/lane_polarity/), its patch script (flow/jrx_link/eco_lane_polarity.tcl
with flow/eco.mk) and its sign-off configurations
(signoff/jrx_link_lane_polarity.toml, signoff/jrx_top_lane_polarity.toml)
are kept but are no longer part of the build or of CI. They run at commit
cbcef02, whose rtl/ is release 1.2.

15.3 Verification
-----------------

The transmitter model has a line inversion per lane, and every LINK_CTRL
write of the testbench carries the polarity bits. The polarity tests join
existing runs, so that each level keeps twelve runs. They are listed below.

=================================  ==============================================================
Run                                Covers
=================================  ==============================================================
workload                           sustained traffic with lanes 1, 2, 5 and 6 inverted and their
                                   bits set
delay_training,polarity            bring-up with every combination of inverted lanes on every
                                   link and the bits written before enable, the wiring changed
                                   inside a lane soft reset with the bits written during it or in
                                   the first cycle after it, each lane inverted without its bit,
                                   and the bit changed in user data on each lane, with the
                                   resynchronization and the samples after it
resets,polarity_resets             each reset alone in traffic with the bits set (aresetn, each
                                   lane soft reset, each datapath soft reset, rst_n) and a clock
                                   switch both ways, with a LINK_CTRL access in the first cycle
                                   after each reset ends
resync_a,polarity_resync           the bit changed and LINK_CTRL.resync written in one write on
                                   lanes wired inverted, with one SYNC~ request of at least 12
                                   frames, no error counted and correct samples after it
mode_switch,polarity_clock_stop    the bit written while the lane clock is stopped in user data,
                                   nothing seen until the clock runs again, then one restart and
                                   resynchronization with correct samples and no error counted;
                                   a lane soft reset while the clock is stopped inside the
                                   restart hold
regmap                             LINK_CTRL bits 8 and 9 written and read back
=================================  ==============================================================

The clock stop test raises RELEASE_DELAY on its links to 224 frames, so
that the stopped lane stays inside the release window, and runs the clock
again after whole multiframes, because the transmitter model counts its
multiframe on the lane clock.
