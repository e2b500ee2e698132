.. ============================================================================
.. integration.rst  Divot-JRX datasheet for chip integration
.. ============================================================================

===============================
Divot-JRX Integration Datasheet
===============================

Divot-JRX is delivered as one hard block, ``jrx_top``, of 3,196 x 1,278 um
on IHP SG13G2. It contains four copies of the link partition ``jrx_link``
(760 x 1,035 um each, in lane order along the south edge), the logic that
the links share and twelve SRAMs. It takes eight JESD204B subclass 1 lanes
from the on-chip PHY as 20-bit words and drives four 32-bit DDR buses, each
with its forwarded clock, to the FPGA. The ports and registers are specified
in the interface specification, and the reasons behind the figures below
are given in the specification.

The figures of this datasheet come from the release run (runs/release.rst)
unless a run is named.

1 Views
=======

1.1 Files
---------

`make handoff` builds every view of release 1.4 from the routed databases
of both levels and collects them in build/handoff, the folder named by
``HANDOFF_DIR``. One `make handoff` from a clean checkout runs the whole
flow first, and it fails on any missing file. `make handoff-collect`
collects and checks what the build folder already holds, without
rebuilding, and its MANIFEST says so.
The files are listed below, with LEVEL standing for ``jrx_top`` or
``jrx_link``.

==============================  ===============================================  ==========================================
File in build/handoff           Contents                                         Made by
==============================  ===============================================  ==========================================
jrx_top/jrx_top.gds             the block with its partitions, SRAMs and kit     `make top-final` (flow/lib/stream.py)
                                cells merged
jrx_link/jrx_link.gds           the partition alone                              `make link-final`
LEVEL/LEVEL.v                   routed netlist without supplies                  scripts/handoff_netlist.tcl
LEVEL/LEVEL_power.v             routed netlist with VDD and VSS                  scripts/handoff_netlist.tcl
LEVEL/LEVEL_CORNER.spef         parasitics, slow, typ and fast                   `make flat-parasitics`
                                                                                 (scripts/flat_extract.tcl)
LEVEL/LEVEL.MODE.sdc            constraints of mode_a, mode_b and shift          scripts/handoff_sdc.tcl
jrx_top/jrx_top.lef             block abstract                                   `make top-views` (scripts/handoff_views.tcl)
jrx_top/jrx_top_CORNER.lib      timing view, slow, typ and fast                  `make top-views`
jrx_link/jrx_link.lef,          partition abstract and timing views              `make link-views` (flow/lib/abstract.tcl)
jrx_link/jrx_link_CORNER.lib
MANIFEST                        sha256, size and git commit of every file        scripts/handoff_collect.sh
==============================  ===============================================  ==========================================

The corners are those of sign-off, listed below. The SRAM views of the
fast corner are characterized at -55 C, and the fast corner combines them
with the cells as the kit ships them.

======  ======================  =====================  ==========================
Corner  Cells                   SRAMs                  Extracted capacitance
======  ======================  =====================  ==========================
slow    1.08 V, 125 C           1.08 V, 125 C          x 1.12
typ     1.20 V, 25 C            1.20 V, 25 C           x 1.00 (the kit's rules)
fast    1.32 V, -40 C           1.32 V, -55 C          x 0.88
======  ======================  =====================  ==========================

Resistance is not scaled. The MANIFEST names the commit of the checkout
with ``-dirty`` appended when git lists any change or new file.

1.2 Netlists and Parasitics
---------------------------

The netlists are written from the final databases and contain the fill and
antenna cells. The power netlist is the one for LVS. The top's netlist
instantiates ``jrx_link`` four times as ``u_link_0`` to ``u_link_3``.

Each level is extracted once. The top's SPEF holds the top's own nets, and
the partition's SPEF is read once for each instance with ``read_spef -path
u_link_N``. The top's SPEF must be read first, because OpenSTA joins each
partition net that reaches a pin onto the top's net at that pin, and a top
SPEF read later replaces the joined nets. scripts/flat_timing.tcl loads the
flat design this way.

1.3 Constraints
---------------

Each SDC file is self-contained and can be read alone with its level's
netlist. It is written by ``write_sdc`` after the mode's constraints (the
common file, the mode file and sign-off's port budget helper) have been
read on the routed level with its parasitics, so every loop, procedure
and variable is resolved into plain commands. A budget that counts from the
mean clock arrival names a register near that mean as ``-reference_pin``,
chosen at the slow corner. The files name internal pins (the core_clk
generated clock at the multiplexer output and the reference registers), so
they serve for timing the block from its netlist and not with the Liberty
views. Read back on their level, the six files reproduce the worst slack of
every path group within 0.1 ps (run abstract-1).

1.4 Timing Views
----------------

The Liberty views of ``jrx_top`` are written from the routed top with its
extracted parasitics, one corner per session, because a session with
several corners loaded gives the fast view the slow corner's clock to
output and hides hold misses in the chip. They are written from their own
constraints (scripts/handoff_top_view.sdc), which differ from the sign-off
modes as follows.

- A view keeps only arcs against clocks that enter at its ports. Both
  device clocks therefore run through the glitch-free multiplexer, and the
  view gives the arcs of mode A on ``dev_clk_a`` and those of mode B on
  ``dev_clk_b``. The two are asynchronous.
- out_clk_N is a plain output with clock-to-output arcs. The chip creates
  its generated clocks (core_clk / 4) on the block's out_clk_N pins.
- test_mode and scan_en are 0, so the views cover the functional modes.
  Scan shift is timed with the shift SDC on the netlist.
- rst_n and aresetn carry no arcs (section 5).
- No port has a driving cell, so each arc counts from a sharp edge at the
  pin and the chip adds its own driver.

Every arc is nominal for its corner, because ``write_timing_model`` sets
the derates aside while it writes. The chip's cell derates act on the
view's delay arcs but not on its setup and hold arcs, which leave out the
on-chip variation of the block's own clock and data paths (section 4.3).
Each delay arc holds one delay, the latest. Clock-to-output arcs are
tables over the output load.

The LEF gives the outline, every pin (VDD and VSS included) and an
obstruction over the whole block on Metal1 to TopMetal2, so nothing is
routed over the block.

1.5 Checks
----------

The checks of the views are listed below. Each has a ``-fault`` target that
feeds it a bad input and must fail.

=========================  ==================================================================
Target                     Checks
=========================  ==================================================================
`check-handoff-gds`        the merged GDS holds the partition cell as the partition's own GDS
                           does, the instances of every master as each database places them,
                           and no reference to a missing or empty cell other than the empty
                           cells of the kit's SRAM layouts
`check-abstracts`          every LEF pin of ``jrx_top`` has a pin shape and label at the same
                           place on the same layer of the GDS, and the reverse, and the slow
                           and fast views give the flat netlist's port timing within 5 ps
                           when both are timed without derates (record runs/abstract_check.rst)
=========================  ==================================================================

`make handoff` and `make handoff-collect` run the GDS check and the pin
check of both levels on the collected files before they write the
MANIFEST.

2 Outline and Pins
==================

The block is 3,196 x 1,278 um with its origin at the lower left corner.
It routes signals on Metal1 to TopMetal1 and uses TopMetal2 for power
(section 6). Signal pins are 0.2 x 0.72 um, on Metal3 on the west edge and
on Metal4 on the north and south edges. The groups of pins of the current
build are listed below with their spans along the edge, and the LEF gives
each place.

=====  =======================================  ========  ======================
Edge   Pins                                     Layer     Span (um)
=====  =======================================  ========  ======================
West   dev_clk_a, dev_clk_b, sysref             Metal3    y = 125.6 to 129.8
West   aclk, aresetn, AXI4-Lite, scan_clk,      Metal3    y = 528.8 to 747.2
       scan_out[15:12]
West   test_mode, scan_en, rst_n,               Metal3    y = 1,045.4 to 1,100.0
       scan_in[11:0], scan_out[11:0]
West   scan_in[15:12], s_axi_wstrb, address     Metal3    y = 1,242.8 to 1,265.9
       bits [1:0] of both AXI addresses
South  rx_clk_0, rx_data_0 .. rx_clk_7,         Metal4    x = 400.3 to 2,853.1,
       rx_data_7                                          21 pins per lane
North  out_data_0, out_clk_0, sync_n_0          Metal4    x = 750.7 to 829.9
North  out_data_1, out_clk_1, sync_n_1          Metal4    x = 1,535.5 to 1,614.7
North  out_data_2, out_clk_2, sync_n_2          Metal4    x = 1,641.1 to 1,720.3
North  out_data_3, out_clk_3, sync_n_3          Metal4    x = 2,425.9 to 2,505.1
=====  =======================================  ========  ======================

Each lane's 21 pins lie under its partition, and each link's 34 output pins
lie above the partition end nearest the middle of the die. The unused
inputs (s_axi_wstrb and the address bits [1:0]) sit at the north end of the
west edge.

3 Clocks
========

3.1 Clock Ports
---------------

The clocks that the chip supplies are listed below. The constraints assume
a 50% duty cycle on every clock.

===========  =============  =========================================================
Clock        Frequency      Requirement
===========  =============  =========================================================
dev_clk_a    137.5 MHz      mode A, and running whenever the block is in use,
                            because aclk is made from it and rst_n returns core_clk
                            to it
dev_clk_b    100 MHz        mode B, asynchronous to dev_clk_a, may stop while not
                            selected
aclk         68.75 MHz      dev_clk_a / 2 from the clock generator, any phase
rx_clk_N     68.75 MHz (A)  lane clock from the PHY, frequency-locked to the device
             50 MHz (B)     clock of the mode, any phase and any skew between lanes
                            that the release window holds
scan_clk     25 MHz         scan shift only
===========  =============  =========================================================

core_clk is made inside the block by the glitch-free multiplexer from
dev_clk_a or dev_clk_b, and from scan_clk while test_mode is high. Its tree
starts at the southwest corner and reaches every core_clk register of the
block at most 4.34 ns after the device clock pin at the slow corner, with
0.78 ns of skew (check-clock-targets). The lane clocks
must be frequency-locked and not merely close, because a frequency offset
walks the write address against the read address until the lane leaves the
release window.

Each link forwards out_clk_N (core_clk / 4) with its bus. Each out_clk_N
edge follows a data change by one core period, in the middle of the bit,
so the clock rises for a word loaded on an even frame and falls for one
loaded on an odd frame (interface specification, section 2.3). Its phase
is decoded from the multiframe counter and is the same in every link and
after every mode switch.

3.2 Clock Switching
-------------------

The clock is selected by CLOCK_SELECT (0x004, bit 0: 0 for dev_clk_a, 1
for dev_clk_b), which lives in the aclk domain and accepts a write at any
time. A switch is complete when CLOCK_STATUS (0x008) shows the new select
in bit 0, core_clk running in bit 1 and no switch in progress in bit 3. The
behaviour that the chip can rely on is listed below.

==========================================  =========================================================
Case                                        Behaviour
==========================================  =========================================================
any switch                                  no core_clk high or low phase shorter than 3.636 ns (half
                                            a dev_clk_a period)
two writes within 8 aclk cycles             the second is applied when the 8 cycles have passed
switch to a stopped clock                   core_clk stays low until that clock runs, and a switch
                                            back completes at once
switch away from a dev_clk_b that stopped   completes 32 aclk cycles (465 ns) after the write, when
while driving core_clk                      the watchdog clears the dev_clk_b branch, and core_clk
                                            stands still until then
completed switch                            re-arms the multiframe counter, so every link
                                            resynchronizes after the next SYSREF edge
rst_n                                       returns the select and the multiplexer to dev_clk_a at once
==========================================  =========================================================

A dev_clk_b slower than one edge in 32 aclk cycles is taken as stopped. A
mode switch is a write of CLOCK_SELECT while the PHY changes the lane rate,
followed by steps 6 and 7 of section 5.2.

4 Pin Timing
============

4.1 Budgets
-----------

The budgets of the block's ports are the requirements' figures and apply
in both functional modes. The PHY launches rx_data_N on rx_clk_N and sysref
on the device clock as each clock enters the block, so these two budgets
count from the clock edge at the block's pins, and for sysref the
multiplexer's delay is part of the block's clock path. The other budgets
count from the mean clock arrival at the block's registers, as sign-off
checks them, and the registers on port paths lie within 300 ps of that
mean.

================  ===========================  ===============================================  ==========================
Ports             Clock and reference          Budget                                           Source
================  ===========================  ===============================================  ==========================
rx_data_N[19:0]   rx_clk_N, at its pin         input delay 0.6 ns min, 5.8 ns max               requirements
sysref            dev_clk_a (mode A) or        input delay 0.4 ns min, 3.3 ns max               requirements
                  dev_clk_b (mode B), at its
                  pin
sync_n_N          core_clk, mean arrival       output delay 3.6 ns                              requirements
s_axi_* inputs    aclk, mean arrival           input delay 7.3 ns max, 0 ns min                 requirements
s_axi_* outputs   aclk, mean arrival           output delay 6.5 ns max, 0 ns min                requirements
out_data_N        out_clk_N, at the pins       data to clock skew within 1.0 ns on both edges   requirements
scan_in           scan_clk (shift)             input delay 0 to 16.0 ns                         specification 9.4
scan_out          scan_clk (shift)             output delay 16.0 ns                             specification 9.4
scan_en           none, static                 no window, changed only while scan_clk is        specification 9.4
                                               stopped
rst_n, aresetn    asynchronous                 section 5                                        specification 9.4
================  ===========================  ===============================================  ==========================

The specification derives the budgets in section 9 and the pin reference
of rx_data_N and sysref in section 9.2. out_clk_N also gets the SYNC~
budget on core_clk, which bounds the clock path. For the DDR buses, each out_clk_N edge follows its data change by
one core period T, so the skew of 1.0 ns gives a window of
[-(T - 1.0), T - 1.0] at the FPGA's pins, 6.272 ns in mode A and 9.0 ns in
mode B. With the setup uncertainty of 3% of the core period and the hold
uncertainty of 50 ps, data minus clock at the block's pins must lie between
-0.95 ns and +0.78 ns in mode A and +0.70 ns in mode B. The flow places
each forwarded clock 0.1 ns after the mean of its data.

4.2 SYSREF and Lane Words
-------------------------

rx_data_N changes 0.6 to 5.8 ns after rx_clk_N at the pins, and the capture
registers see rx_clk_N about 2 ns (slow) and 0.8 ns (fast) after the pin.
Hold repair delays each word past that insertion at every corner. sysref
changes 0.4 to 3.3 ns after the device clock edge at its pin. Its sample
register ``u_sysref/sysref_sample`` stays on the balanced core tree, and its
input is delayed by cells that scale over the corners with the tree, so
that the register takes SYSREF on the same core edge at every corner and
the latency stays fixed (section 9). An edge is a sample of 1 after a sample of 0, the
high time must be at least two core cycles, and a periodic SYSREF must
have a period of a whole number of multiframes (64 core cycles, 465.4 ns in
mode A and 640 ns in mode B).

4.3 What the Timing Views Leave Out
-----------------------------------

The views' setup and hold arcs leave out the 5% on-chip variation of the
block's own clock and data paths, and a clock-to-output arc holds only the
latest delay. The differences against the flat netlist with sign-off's
derates, measured on the layouts of runs link-so-10 and top-so-5 (run
abstract-1), are listed below. A chip that
times the block's pins from the views must add them, or time the pin
interface on the netlist with its parasitics.

===================  =======================================  ==========  ==========
Ports                Figure                                   Slow (ns)   Fast (ns)
===================  =======================================  ==========  ==========
sysref               setup and hold, each                     0.275       0.114
rx_data_N            setup and hold, each                     0.226       0.092
s_axi_* inputs       setup                                    0.139       0.052
s_axi_* inputs       hold                                     0.107       0.042
all outputs          earliest change, ahead of the view       0.030       0.007
===================  =======================================  ==========  ==========

5 Resets
========

5.1 Reset Ports
---------------

Both reset ports are asynchronous and active low. Each clock domain has its
own synchronizer, which asserts at once and releases after two edges of its
clock, at the top for the top's domains and inside each partition for its
core_clk and lane domains. The resets are listed below.

===================  ==================================  ===============================================================
Reset                Clears                              Effect on running traffic
===================  ==================================  ===============================================================
rst_n                every core_clk and rx_clk domain,   all links resynchronize, the counter is re-armed, the clock
                     the clock select                    select returns to dev_clk_a
aresetn              the AXI4-Lite slave and the aclk    links keep running, an access in flight is lost without a
                     registers except CLOCK_SELECT       response
lane soft reset      one lane's rx_clk domain (set by    that link resynchronizes alone and comes back aligned
                     LINK_CTRL[5] for lane 0 and [6]
                     for lane 1)
datapath soft reset  the link's release, buffer checks   frame_valid falls, the link resynchronizes alone when the bit
(LINK_CTRL[4])       and sample delay state              returns to 0
===================  ==================================  ===============================================================

rst_n and aresetn have no hold check and are bounded to one core period
from the pin to their synchronizers. While test_mode is high the
synchronizers are bypassed and the tester drives rst_n directly. No port
accepts a transfer while the logic behind it is in reset, and the first
access after a reset ends is served normally.

5.2 Bring-Up
------------

The block is brought up in the order below. The register names and fields
are those of the interface specification, section 7.2.

1. Start dev_clk_a, aclk and the lane clocks of the PHY, and dev_clk_b for
   mode B.
2. Hold rst_n and aresetn low for at least four cycles of the slowest
   running clock, then release them in either order. The clock select is
   then dev_clk_a.
3. Read ID (0x000, 0x4A525801). For mode B, write 1 to CLOCK_SELECT and
   wait for the switch to complete (section 3.2).
4. Program each link as section 8 gives. Set the
   polarity bit of every lane whose P and N wires the board swaps
   (LINK_CTRL[8] for lane 0, [9] for lane 1) in this step, before the link
   is enabled.
5. Enable the links by LINK_CTRL.enable, with the error report enabled as
   wanted, and the polarity bits of step 4 written again with it, since
   LINK_CTRL is written whole. The links hold SYNC~ low until the counter
   is aligned.
6. Write 1 to SYSREF_CTRL.arm and send SYSREF to the block and the
   transmitters. SYSREF_STATUS.captured shows the alignment.
7. Wait until LINK_STATUS shows frame_valid on every link, then write
   0xFFFF to LINK_ERRORS to clear any flag left from bring-up.
8. Train the FPGA's input delays with the training pattern (OUTPUT_CTRL
   and TRAIN_PATTERN), then clear OUTPUT_CTRL.

6 Power
=======

The block runs from 1.2 V on VDD and VSS. Its supply pins are the TopMetal2
straps, which run east to west across the whole die and must be joined by
the chip's core ring at both ends, on the east and the west edge. In the
release build each net has 21 straps, 6 um wide, every 60 um (VSS at
y = 28.34 + 60 k um, VDD at y = 58.34 + 60 k um, k = 0 to 20). A further
VDD strap at y = 15 to 21 um ends short of both edges and is fed through
the grid. The straps are sized for feeding at both ends, and a strap fed
from one end only drops four times as much.

The static drop limit of 3% per rail is shared between the levels, because
a partition's drop is measured from its TopMetal1 pins, which sit at the
voltage that the top's grid delivers. The shares and the figures of the
release run are listed below.

==========================  ======  ====================  ==========
Level                       Share   Release run           Run
==========================  ======  ====================  ==========
jrx_top, TopMetal2 to the   1.5%    0.32%                 top-so-9
partition pins and cells
jrx_link, each partition    1.5%    0.12%                 link-so-14
Total per rail              3%
==========================  ======  ====================  ==========

The workload run of the release build draws 83.4 mW (run top-so-9),
against an estimate of 84 mW at the typical corner in mode A
(specification, section 12.2).

7 Scan
======

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0]. A chain
holds one clock domain, or has a lockup latch (``sg13g2_dllrq_1``) where it
changes domain. The chains and their lengths in the release build are
listed below.

=======  ===========  =============================  =========  ================
Chains   Level        Domain                         Length     Lockup latches
=======  ===========  =============================  =========  ================
3n       u_link_n     core_clk                       749        0
3n+1     u_link_n     rx_clk of lane 2n              867        0
3n+2     u_link_n     rx_clk of lane 2n+1            867        0
12       jrx_top      core_clk                       522        0
13       jrx_top      aclk                           212        0
14       jrx_top      PHY capture, lanes 0 to 3      88         3
15       jrx_top      PHY capture, lanes 4 to 7      88         3
=======  ===========  =============================  =========  ================

The test ports are listed below.

=========  ==========================================================================
Port       Use
=========  ==========================================================================
test_mode  static and high for the whole test, selects scan_clk in every domain's
           test multiplexer, bypasses the reset synchronizers, opens the clock gates
           and blocks the lane soft resets
scan_en    high for the whole shift, changed only while scan_clk is stopped
scan_clk   25 MHz shift clock, 40 ns
=========  ==========================================================================

The synchronizers of the glitch-free multiplexer stay on their device
clocks, are held in reset by test_mode and are left out of the chains. Of
the test modes only shift is constrained (LEVEL.shift.sdc), with the
budgets of section 4.1.

8 Deterministic Latency Settings
================================

The system programs the registers below in each link's block (0x400 +
0x100 x n) while the link requests synchronization, or writes 1 to
LINK_CTRL.resync after a change, because the buffer checks take
RELEASE_DELAY and SYNC_CFG.offset when the request ends.

================  ======  ==========  ===========================================================
Register          Offset  Reset       Setting
================  ======  ==========  ===========================================================
SYNC_CFG.slot     0x04    0           multiframe slot [2:0] at which SYNC~ is released, which sets
                                      the ILAS address A0 = 32 x ((slot + 1) mod 8)
SYNC_CFG.offset   0x04    8           frames [12:8], with offset + p - phi in [4, 28] (mod 32),
                                      best (phi - p + 16) mod 32
RELEASE_DELAY     0x08    64          frames [7:0], at least the largest lane delay d of the
                                      links plus 4 frames and a board margin, the same in every
                                      link whose samples leave together
SAMPLE_DELAY      0x0C    0           frames [7:0], 0 to 255, adds 2 core cycles per frame
EXPECT_ID         0x10    0x01000000  DID, BID and the LID of each lane for the ILAS check
LINK_CTRL         0x00    0x04        [0] enable, [1] resync, [2] error report enable, [8] and
                                      [9] the polarity of lanes 0 and 1
================  ======  ==========  ===========================================================

Every write of LINK_CTRL is a read-modify-write, so that a change of one
field keeps the polarity bits. A polarity bit may also be changed in user
data: the lane restarts on the change, counts no error, and the link
resynchronizes alone (interface specification, section 4.8). The bits are
cleared by rst_n only, and a lane soft reset or a clock switch keeps them.

Here phi is the delay in frames from the counter's multiframe boundary to
the transmitter's, and p the delay of the SYNC~ deassertion from the
counter to the transmitter, including the 2.5 frames to the sync_n_N pin
(specification, section 5.2). A lane is released correctly when its delay
d lies in RELEASE_DELAY - 252 <= d <= RELEASE_DELAY - 4 frames. The top
register SYSREF_CTRL (0x100, bit 0) arms the multiframe counter, and
SYSREF_STATUS (0x104) shows the alignment, a phase error of a later edge
and the edge count. With these settings every resynchronization gives one
count of core cycles from the SYSREF sample edge to the first sample at the
pins ::

    count = 16 + 2 x ((A0 + 128 + RELEASE_DELAY) mod 256) + 2 x SAMPLE_DELAY   (mod 512)

which is 464 with the reset values. A frame reaches out_data_N 12 core
cycles after its release edge at a sample delay of 0.

9 Measurements and Open Items
=============================

The figures below come from run release-6 (runs/release_1_4.rst), which
built release 1.4 from an empty build folder and signed both levels off.

========================================  ======================================  ======================
Item                                      Value                                   Run
========================================  ======================================  ======================
DDR skew at the pins, data minus clock,   -0.316 to +0.038 ns, at least 0.634 ns  check-ddr-skew
every link, both modes and corners        inside the window
SYSREF capture phase, slow and fast       one capture edge and counter phase per  check-sysref-capture
corners, both modes                       mode for arrivals of 0.4 and 3.3 ns
rx_data pin timing, worst lane            hold +0.241 ns (slow), +0.426 ns        check-flat-timing
                                          (fast), setup +6.6 ns at least
sysref pin timing, mode A                 hold +2.074 / +1.075 ns, setup +0.743   check-flat-timing
                                          / +2.563 ns (slow / fast)
Clock switching, shortest core_clk        3.636 ns high and low, without SDF      check-clock-switch
phase over 50 switches each way           delays
Resynchronization count, 20 per mode      504 core cycles in both modes, lane     check-resync
                                          delays across the whole window
Sign-off verdicts                         SIGNOFF PASS for jrx_link and jrx_top   link-so-20, top-so-17
========================================  ======================================  ======================

None of the project's own targets is missed. In shift mode out_data_N is
timed against the core_clk register nearest the mean arrival of the whole
design, and every hold path of the flat design passes at the fast corner
with +0.047 ns at least. The core_clk skew of 0.78 ns leaves 0.02 ns to its
limit of 0.8 ns.
