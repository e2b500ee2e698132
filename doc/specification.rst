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
and the logic that all links share. The sizes below are the estimates of the
requirements, and the first synthesis replaces them.

=========  ======  =================  =====
Level      Copies  Cells per copy     SRAMs
=========  ======  =================  =====
jrx_link   4       12,000             3
jrx_top    1       9,000 of its own   0
Total              57,000             12
=========  ======  =================  =====

The monitor counters move the size most. Each lane has ``MON_COUNTERS`` of
them (planned 8, accepted 4 to 10). One step of the parameter changes the
total by about 1,200 cells over the eight lanes, for a 32-bit counter, its
snapshot copy and its incrementer (estimate). The parameter is set at the
first synthesis to the value that brings the total nearest 57,000 cells.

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
                                           core_clk read     start, Gray-coded pointers for overflow and underflow
Release and deframer             jrx_link  core_clk          read address from the counter, lane-to-sample
                                                             mapping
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
table below.

=====  ============================================================================
Stage  Function
=====  ============================================================================
1      Comma search for K28.5 over the previous and the current word (40 bits) at
       all 20 bit offsets
2      Alignment to the locked offset, giving octet 0 and octet 1 as code groups
3      Two 8b/10b decoders, with the running disparity passed from octet 0 to
       octet 1 and on to the next word, and the disparity and not-in-table checks
4      Code group synchronization, frame alignment and ILAS tracking
5      Control character check by octet position and replacement of /F/ and /A/
6      Descrambler, 1 + x^14 + x^15
7      Frame register to the write port of the elastic buffer
=====  ============================================================================

The bit offset is locked in CS_INIT and changes only there. Because a word
holds two code groups, the offset also decides which code group is octet 0.
The frame boundary is set by the first /R/ of the ILAS. If that /R/ arrives as
octet 1, the offset moves by one code group (10 bits), and the frame that
starts with the /R/ becomes the first frame written to the buffer.

The ILAS tracker counts the four ILAS multiframes, checks /R/, /Q/ and /A/ at
their positions, captures the 14 configuration octets and compares them with
the fixed configuration and with EXPECT_ID. In user data the position check
accepts K28.7 and K28.3 only where the interface specification, section 4.3,
allows them, and replaces them by 0xFC and 0x7C before the descrambler. The
descrambler is cleared at the end of the ILAS.

The monitor counters count in the lane domain. A snapshot request from the
link registers crosses to the lane as a toggle, the lane copies all its
counters into snapshot registers in one rx_clk cycle and answers with a
toggle. The snapshot registers change only in the copy cycle, and software
reads them after SNAPSHOT[0] has returned to 0. They are then stable when read
from core_clk. COUNT_CLEAR crosses the same way.

The depth of the lane receiver is part of the lane delay d of section 5.3. It
does not enter the latency from the release edge.

3.2 Elastic Buffer
------------------

Each lane writes one frame per rx_clk cycle into port A of its 2P 256 x 16
SRAM, starting with the first ILAS frame. That frame goes to address
32 x ((slot + 1) mod 8), and the address then advances by one per frame. The
start address is registered in the core domain when the link deasserts SYNC~
and is held until the next deassertion. The lane takes it when the first /R/
arrives, at least 4 frames after the deassertion has reached the transmitter
(section 5.2). The value is stable when it crosses and needs no synchronizer.
This held-value crossing is listed for the crossings check.

Port B reads on core_clk at the address of section 3.3, once per frame in
phase 0. The read data is captured by a register at the pin edge of the macro
with no logic in front (section 4).

For overflow and underflow detection each side also keeps its pointer in Gray
code in a register, and the other side takes it through two synchronizer
flip-flops. The read side flags an underflow when it reads an address that the
synchronized write pointer has not yet passed. The write side flags an
overflow when it writes an address that the synchronized read pointer has not
passed since the previous write of that address. The synchronized pointer lags
the true one by at most 3.5 frames on the write side (one core_clk register,
two rx_clk flip-flops and one rx_clk cycle of sampling phase) and by at most
2.5 frames on the read side (one rx_clk register, two core_clk flip-flops and
one core_clk cycle of sampling phase). With the 4-frame margin of section 5.3
this gives three cases:

- a lane inside the window never raises a flag,
- a lane whose data would be wrong (a read before the write, or a write over
  an unread frame) always raises one,
- a lane in one of the two 4-frame margins reads correct data and may or may
  not raise a flag, depending on the clock phases.

From the time the link asserts SYNC~ until the first ILAS frame of the lane
has been written, both checks of that lane are masked, because the buffer then
holds no frame of the new alignment.

The wrapper ties A_DLY and B_DLY high, holds the BIST ports inactive and sets
all bit masks, and a write always writes the whole word. The macro has no
conflict handling between its ports, and none is needed, because inside the
window the two ports never address one word within 4 frames of each other.

3.3 Release and Deframer
------------------------

The partition reads address A of both buffers when its copy of the counter
(lmfc_frame, lmfc_phase) shows frame A + RELEASE_DELAY (mod 256) and phase 0,
so the read address is lmfc_frame - RELEASE_DELAY. All eight lanes read the
same address on the same edge. The read address is registered, the SRAM output
is registered at the macro and the deframer places lane 2n in bits 15:0 and
lane 2n+1 in bits 31:16 (interface specification, section 2.3). With F = 2 and
S = 1 one lane frame is one whole sample, and the deframer does not reorder
across frames.

The deframer sets its valid bit with the first user data frame of both lanes,
at the ILAS start address + 128, and clears it when the link requests
synchronization or is reset. While the bit is 0 the frame is forced to zero.

3.4 Sample Delay
----------------

The sample delay SRAM (1P 256 x 32) is written in phase 0 at the frame count
of the counter copy and read in phase 1 at that count less SAMPLE_DELAY. A
read and a write never meet in one cycle. Its read data is registered at the
macro. With a delay of 0 the frame written in phase 0 is read back in phase 1
of the same frame.

frame_valid at the partition output rises SAMPLE_DELAY frames after the valid
bit of the deframer, when the first user data frame leaves the delay, and
falls together with it. For this the partition counts frames from the rise of
the deframer valid bit, saturating at 256. Frames still in the delay when the
link requests synchronization are dropped, and frame_data is zero while
frame_valid is 0. Old contents of the SRAM therefore never reach the pins
after a resynchronization.

3.5 Link Registers
------------------

The link registers answer the register bus of the interface specification,
section 3.1, and hold the link block of its register map (section 7.2). Lane
status bits cross into core_clk through two-flop synchronizers. Error events
cross as toggles and set the W1C flags of LINK_ERRORS. The ILAS octets are
written once per ILAS and read as held values.

The partition receives the raw rst_n and contains the reset synchronizers for
core_clk and for each lane clock. A lane soft reset bit joins rst_n in front
of the synchronizer of its lane, and the lane leaves reset on its own clock.
The datapath soft reset acts in the core domain on the buffer read, the
deframer and the sample delay.

3.6 PHY Capture
---------------

Each rx_data_N word is captured by 20 registers of the top on rx_clk_N. They
are placed in the south strip under the rx_data pins of their partition and
are balanced to the lane registers of the partition. The partition then sees
register-to-register paths on one tree. They have no reset, because they only
pass data words to the lane receiver, which holds the reset. Their pin timing
is described in section 9.2.

3.7 Clock and Reset Control
---------------------------

The glitch-free multiplexer has one enable path per device clock. Each enable
is synchronized by two flip-flops on the falling edge of its own clock, and an
enable rises only after the other one has been seen low. The output then
changes only while the clock concerned is low. If the clock being taken is
stopped, core_clk stays low until it runs.

A clock being left that has stopped would hold its enable indefinitely. A
toggle flip-flop on each device clock is watched from the other one for this.
When the clock being left shows no toggle for 8 cycles of the clock being
taken, its enable path is cleared asynchronously. At that point its gated
output has not changed for at least 8 cycles, and clearing it cannot cut a
phase short. CLOCK_STATUS shows the select in effect and a switch in progress.

Each clock domain of the top passes a test multiplexer that selects scan_clk
while test_mode is high. The reset synchronizer of each domain asserts
asynchronously and releases after two clock edges. test_mode bypasses the
synchronizers so that the tester drives rst_n directly.

3.8 SYSREF and Multiframe Counter
---------------------------------

sysref is sampled by one core_clk register at the root of the core clock tree,
next to the multiplexers in the southwest corner (section 9.2 gives the
reason). A second register on the balanced tree retimes it, and an edge is a
sample of 1 after a sample of 0. The counter holds 8 bits of frame count and 1
bit of phase. Arming, alignment and checking are described in section 5.1.

The counter value, its phase and lmfc_valid reach the four partitions and the
four DDR clusters through three registers. The first is at the counter, the
second at the root of the H-tree in the middle of the north strip and the
third above each partition. All copies are three cycles old, and the four
links see one value on one edge.

3.9 SYNC~
---------

The partition drives sync_req for both the synchronization request and the
two-frame error report. The top combines it with lmfc_valid and registers
sync_n_N next to its pin in the north strip. sync_n_N is low during reset.

3.10 Register Interface
-----------------------

The AXI4-Lite slave serves one access at a time with writes first, and the
aclk registers (0x000 to 0x0FF) are served in the aclk domain. A core or link
access crosses to core_clk by a four-phase handshake. The aclk side holds
address, data and direction stable and raises a request, which core_clk takes
through two flip-flops. The core side performs the access, on a top register
directly or on a link through the register bus, raises an acknowledge with the
read data held, and drops it when it sees the request low. The aclk side takes
the acknowledge through two flip-flops, captures the held read data, drops the
request and raises a new request only after it has seen the acknowledge low.
rst_n and aresetn (synchronized into core_clk) both clear the core half, to
avoid an acknowledge from before a reset completing a later access.

The core clock activity detector samples bit 2 of a free-running core_clk
counter (core_clk / 8) through two aclk flip-flops and declares core_clk
stopped after 16 aclk cycles without a change. A plain toggle flip-flop on
core_clk would not work here, because in mode A it runs at the aclk frequency
and can be sampled at the same level on every aclk edge while core_clk runs.
The core-in-reset status is the core reset stretched by 8 core cycles and
synchronized into aclk. The outcomes of an access while the core domain is in
reset or core_clk is stopped, and after a timeout, are those of the interface
specification, section 7.1.

The register bus sends one access at a time to the link selected by the
address (block 0x400 + 0x100 x n) and waits for its reg_ack.

3.11 DDR Output
---------------

Each link has a DDR cluster in the north strip above its partition, next to
its out_data_N and out_clk_N pins. A top pipeline register takes frame_data
from the partition pin, and the output registers load the frame on the core
edge between two out_clk_N edges. out_clk_N is made by a core_clk flip-flop in
the same cluster and changes one core cycle after each data change. The load
enable and the out_clk_N level are decoded from the cluster copy of the
counter. A rising out_clk_N edge marks a frame from an even buffer address and
a falling edge one from an odd address (section 5.4).

When training is enabled for the link, the output registers load the training
pattern of the interface specification, section 2.3, instead of the frame. The
sequence index is the buffer read address mod 8, taken from the same counter
copy.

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
every clock switch, and lmfc_valid is 0 while it is armed. The first SYSREF
edge after arming aligns it (interface specification, section 5), sets
SYSREF_STATUS.captured and sets lmfc_valid.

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
p including the core clock insertion, the output path, the board and the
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
A0 = 32 x ((slot + 1) mod 8) and each later frame at the next address. All links
read address A when the counter shows A + RELEASE_DELAY. RELEASE_DELAY is in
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

The margin covers the lag of the synchronized pointers, at most 3.5 frames
(section 3.2). With m = 4 the window is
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

The count starts at the release edge, at which the counter itself (before the
distribution registers) shows A + RELEASE_DELAY and phase 0, and ends at the
core edge that drives the frame onto out_data_N. The stages at a sample delay
of 0 are listed below. The figures are estimates from the plan, and the
testbench measures the count.

==================================================  ===========
Stage                                               Core edges
==================================================  ===========
Counter distribution (three registers)              3
Read address register                               1
SRAM read (address taken by the macro)              1
Read data register at the macro                     1
Deframer register                                   1
Sample delay write (phase 0) and read (phase 1)     2
Sample delay read data register                     1
Partition output register (frame_data)              1
Top pipeline register                               1
DDR output register                                 1
Total (estimate)                                    13
==================================================  ===========

The release of phase 0 places the sample delay write on phase 0 and the DDR
load on phase 1 without extra cycles. The estimate leaves 3 cycles against the
limit of 16. A sample delay of D frames adds 2 x D core cycles.

5.6 Resynchronization Measurement
---------------------------------

In both modes, 20 resynchronizations that vary the lane delays across the
window and the time at which code group synchronization completes must give
one cycle count from SYSREF to the first sample. The count runs from the core
edge E at which sysref is sampled to the edge that drives the first user data
frame onto out_data_N. A resynchronization that completes one counter period
later releases its first frame one period (512 core cycles) later, so the
count is taken modulo 512. From the rules above it is ::

    count = 4 + 2 x ((A0 + 128 + RELEASE_DELAY) mod 256) + L + 2 x SAMPLE_DELAY   (mod 512)

where A0 is the ILAS start address of section 5.3 and L the release-to-pin
count of section 5.5. With the reset values (slot 0, RELEASE_DELAY 64,
SAMPLE_DELAY 0) the count is 452 + L.

6 Errors
========

The required errors of the JESD204B link-layer overview, section 5.2, are
disparity, not-in-table, unexpected control character and code group
synchronization. They are detected on every lane, flagged, counted, and
reported on SYNC~ as the interface specification, section 4.4, gives. The
optional errors that also have flags and counters are the configuration
mismatch, the ILAS sequence error and the buffer overflow and underflow.

Disparity and not-in-table errors come from the decoders, the unexpected
control character from the position check of section 3.1, and the code group
synchronization error from the CS_DATA error count. A code group
synchronization error makes the link request synchronization, while the other
required errors send an error report (when enabled) and leave the link
running. The optional errors neither report nor resynchronize. A configuration
mismatch or an overflow points to a setting or board fault that a
resynchronization would not cure, and software reads the flags and decides.

7 Resets
========

Each clock domain has a reset synchronizer, at the top for the domains of the
top and inside each partition for its core_clk and its two lanes. The
interface specification, section 6, gives what each reset clears and what it
does to running traffic. The reasons are these.

rst_n clears all core_clk and rx_clk domains and re-arms the counter, and all
links resynchronize. It also returns CLOCK_SELECT to dev_clk_a. Otherwise a
chip reset while a stopped dev_clk_b is selected would leave core_clk stopped
and the core-in-reset status set indefinitely, because the synchronizer needs
core_clk edges to release.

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
disturbed. The datapath soft reset clears the buffer read, the deframer and
the sample delay of one link, and frame_valid falls. The link resynchronizes
alone in the same way.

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
PHY lanes      rx_clk_N, rx_data_N[19:0]          south, under     input 0.6 to 5.8 ns on rx_clk_N
                                                  the partition
Device clocks  dev_clk_a, dev_clk_b, sysref       southwest        sysref input 0.4 to 3.3 ns on core_clk
                                                  corner
DDR output     out_data_N[31:0], out_clk_N        north, above     data to clock skew 1.0 ns at the pins, both edges
                                                  the link
SYNC~          sync_n_N                           north            output 3.6 ns on core_clk
Registers      aclk, aresetn, s_axi_*             west             input 7.3 ns, output 6.5 ns on aclk
Reset, test    rst_n, test_mode, scan_clk,        west             section 9.4
               scan_en, scan_in, scan_out
=============  =================================  ===============  ==================================================

Sign-off counts each budget from the mean clock arrival at the registers of
the level, and the registers on port paths lie within 300 ps of that mean. The
sysref root register of section 9.2 is the one exception. The budget of sysref
is on core_clk, the clock that samples it, and not on the device clock, whose
only registers are the multiplexer synchronizers. The partition ports are
register-to-register paths on the balanced trees.

9.2 Pin-Referenced Inputs
-------------------------

Counting from the mean arrival hides what happens at the pins, because the
source changes its data relative to the clock at the pin and not at the
registers. Two inputs need a further rule.

rx_data_N changes 0.6 to 5.8 ns after rx_clk_N at the pins, while the capture
registers see rx_clk_N about 2.7 ns after the pin at the slow corner and about
half that at the fast corner. Each rx_data path is therefore given a delay of
at least the rx_clk insertion at its capture register less 0.6 ns, plus the
hold uncertainty, at every corner, so that the capture edge falls in the data
eye. At the slow corner that is about 2.2 ns. The upper limit set by sign-off
setup (T - 5.8 ns less setup time and uncertainty, about 8.2 ns in mode A)
leaves ample room. The flow gives hold repair this requirement, referenced to
the rx_clk pin, so that it inserts the delay.

sysref changes 0.4 to 3.3 ns after the device clock at the pin. A sample
register on the balanced tree (5.1 ns insertion at the slow corner, about half
at the fast corner) would take the edge in one core cycle at the slow corner
and in the next at the fast corner, which breaks the fixed latency. A delay
that fixes the pin timing fails sign-off setup instead. sysref is therefore
sampled by one core_clk register at the root of the tree (section 3.8), whose
clock arrives within about 1 ns of the pin, and the path from it to the
counter is an ordinary timed core_clk path, repaired for hold by the flow.
This register is listed, with this reason, as a register clocked apart for pin
timing in the sign-off configuration of the top.

The flat timing script checks both inputs from their clock pins at the slow
and the fast corner.

9.3 DDR Output Window
---------------------

out_clk_N is a generated clock on its output port, and out_data_N is checked
against that pin on both edges. Each clock edge follows its data change by one
core period T, so a skew of 1.0 ns at the pins gives an output window of
[-(T - 1.0), T - 1.0], that is 6.272 ns in mode A and 9.0 ns in mode B.

Static timing launches the data registers on each core edge, including the
edge that also moves out_clk_N, which would give a hold slack of about -6.27
ns in mode A. The data registers load only on the core edge between two
out_clk_N edges, so hold is checked against the next data change by a
one-cycle hold multicycle on the DDR data registers. A testbench assertion
checks in every run that these registers change only on their load phase.

9.4 Reset and Test Ports
------------------------

The reset and test ports are budgeted as listed below. The scan budgets are
30% of the 40 ns shift period.

==================  ============  ================================================
Port                Mode          Budget
==================  ============  ================================================
scan_in, scan_en    shift         input 0.0 to 12.0 ns on scan_clk
scan_out            shift         output 12.0 ns on scan_clk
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
Partition (4)        870 x 1,035      one jrx_link each, core 835 x 1,000 inside a 17.5 um margin
Channel (3)          at most 25 wide  nothing but wiring
South strip          30 high          PHY capture registers, input buffers, rx_clk test multiplexers
West column          60 wide          device clock pins, clock multiplexers, SYSREF capture and the
                                      counter at the southwest corner, test pin buffers
North strip          about 375 high   core clock branches, AXI4-Lite slave and aclk registers at the
                                      west end, four DDR clusters, SYNC~ registers, register bus and
                                      counter distribution
Die                  3,640 x 1,455    aspect ratio 2.50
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
core) from the placed area with scan flip-flops, not from the plain synthesis.
The figures below are estimates from the plan and are derived again from the
first placed partition.

================================================  ============
Item                                              Area (um2)
================================================  ============
Cells before scan                                 250,000
Scan flip-flops (about 1,900, 14.5 to 16.3 each)  29,000
Cells after scan                                  279,000
SRAMs (2 x 57,520 + 49,489)                       164,530
Cells and SRAMs                                   443,530
Core at 53%                                       836,850
================================================  ============

A core of 835 x 1,000 um (0.835 mm2) holds this, and a margin of 17.5 um on
each side gives an outline of 870 x 1,035 um. The clock tree and the timing
repairs add another 15 to 20% of cell area by the end, which raises the
utilization to about 60%. The rows around the SRAM halos must still hold that.

Inside the partition the two elastic buffer SRAMs face each other across one
band, the lower one mirrored so that its pins face up, and that band holds the
buffer ports of both lanes and the deframer. The lane receivers sit below it,
next to the PHY pins on the south edge. The sample delay SRAM is mirrored at
the top with its pins facing a north band, which holds the output registers
and the north pins. A logic column beside the SRAMs joins the bands. The
floorplan script places the macros by query, with halos, and fences nothing
else.

10.3 Die Size
-------------

The width is the west column (60 um), four partitions (4 x 870 um), three
channels (3 x 25 um) and 25 um at the east edge, 3,640 um in all. The height
is the south strip (30 um), the partition (1,035 um) and the north strip,
which takes about 390 um to the die edge (about 375 um inside the core margin)
and gives 1,455 um and an aspect ratio of 2.50. The north strip is far larger
than its logic needs (the 9,000 cells of the top fill about 15% of it), which
leaves room for the clock branches and for later repairs.

The west column keeps about 100 registers and the clock trunk, after the
AXI4-Lite slave and its registers moved to the north strip (estimate).

The pins per edge are counted below.

==============================  ==========================  ====  =============
Edge                            Ports                       Pins  Length (um)
==============================  ==========================  ====  =============
Top, north                      out_data_N, out_clk_N,      136   3,640
                                sync_n_N
Top, south                      rx_clk_N, rx_data_N         168   3,640
Top, west                       AXI4-Lite, aclk, aresetn,   144   1,455
                                rst_n, test and scan
Top, southwest corner           dev_clk_a, dev_clk_b,       3     --
                                sysref
Partition, north                core_clk, rst_n, register   127   870
                                bus, counter, frame_data,
                                sync_req, test and scan
Partition, south                rx_clk_0, rx_clk_1,         42    870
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

SRAM clock pins may take an earlier tap where the read path needs it, while
the registers on port paths keep the rule of section 9.1. Each out_clk_N is
made by a core_clk flip-flop in its DDR cluster beside the data flip-flops.
The skew at the pins is then set within the cluster and not by the tree.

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

The default straps would spend almost all of the 1.5% of the top. The chosen
straps, 8 um wide every 200 um with VDD and VSS 100 um apart, keep the drop
near 1% and leave a third of the share for the TopMetal1 straps and vias of
the top. The drop depends only on the ratio P / w, and 8 um stays well below
the 30 um above which the kit asks for slits.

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
resync_a        20 resynchronizations in mode A with lane delays across the window, code group
                synchronization completing in each of the eight slots and one link alone,
                the count of section 5.6 and the DDR phase at the pins
resync_b        the same in mode B
sysref          one-shot SYSREF, periodic SYSREF of 1, 2, 4 and 8 multiframes, an off-phase edge
mode_switch     switches both ways with the DDR phase checked after each, a stopped dev_clk_b,
                timed-out and stale accesses, aresetn alone in both modes
errors          each required error injected, with its counter and SYNC~ response, and the
                optional errors
resets          each reset alone in traffic with an access in the first cycle after it ends,
                rst_n while core_clk is stopped
delay_training  sample delay over its range, training pattern
regmap          all registers, access types, reset values and unmapped addresses
window          lane delays at and beyond both ends of the window, the multiframe phase of the
                transmitter varied against SYNC_CFG.offset
vectors         frame by frame comparison with the reference model
==============  ==============================================================================

The assertion on the load phase of the DDR data registers (section 9.3) is
active in every run.

Project scripts cover the rest: a netlist simulation of the glitch-free
multiplexer with 50 switches each way and dev_clk_b both running and stopped,
a scan shift simulation through every chain, a short four-state reset
simulation in which no control output is unknown after reset, flat timing
across the hierarchy (with the pin-referenced inputs of section 9.2) at both
corners, and the targets that sign-off does not measure (insertion, skew,
utilization and channel widths). Sign-off itself checks the testbench on RTL
and netlists, equivalence, crossings, timing in all modes and corners, the
layout, the power grid and the static drop.

14 Status
=========

RTL freeze: not declared.

The partition outline joins the sign-off limits at RTL freeze. The figures
marked as estimates are those of the plan and the kit data. The first
synthesis, the first placed partition and the testbench replace them with
measured values.
