.. ============================================================================
.. integration.rst  Divot-JRX integration notes for the chip
.. ============================================================================

============================
Divot-JRX Integration Notes
============================

Divot-JRX is delivered as one hard block, ``jrx_top``, which contains its four
link partitions and twelve SRAMs. These notes give what the chip needs to
place, time, clock, feed and bring up the block. The ports and registers are
given in the interface specification, and the reasons behind the figures below
are given in the specification.

1 Views
=======

The hand-off views are listed below. They are not yet built, and every figure
that depends on them is still open.

===========  =================================================================
View         Contents
===========  =================================================================
GDS          the block with the partitions and SRAMs merged
LEF          outline (about 3,640 x 1,455 um, estimate), signal pins on the
             edges of the specification, section 10, VDD and VSS pins on
             TopMetal2 at the east and west ends of the straps, obstructions
             on Metal1 to TopMetal2 over the whole block
Liberty      one file per corner (slow 1.08 V 125 C, typical 1.2 V 25 C, fast
             1.32 V -40 C) and functional mode, with setup and hold of every
             input and clock-to-output of every output against its clock pin,
             the internal clock insertion included, and the pin capacitances
Netlist      Verilog of the top and of the partition, after routing
SPEF         parasitics of the top and of the partition for each corner
SDC          constraints of mode_a, mode_b and shift
===========  =================================================================

The Liberty views are written from the routed block with propagated clocks,
one corner per session, and from constraints without a driving cell on the
clock ports, because the timing model would otherwise count that cell into
every arc. The block routes signals up to TopMetal1 and uses TopMetal2 for
power, so the chip routes nothing over it.

2 Pin Timing of rx_data and SYSREF
==================================

The PHY drives rx_data_N 0.6 to 5.8 ns after rx_clk_N and sysref 0.4 to 3.3 ns
after the device clock, both at the pins of the block. Inside the block the
clocks reach their registers later, and that insertion changes with the corner
(specification, section 9.2). The figures that the chip must meet are
therefore taken at the pins, at the slow and the fast corner.
The setup value is how long before the clock edge at the pin the input must be
stable, and the hold value how long after it. sysref is referenced to the
device clock of the mode, because core_clk is made inside the block. Its
capture register is on the balanced core tree (specification, section 9.2).

The budget of the PHY fits when, at every corner, the setup value is at most
T - 5.8 ns for rx_data (T the rx_clk period) or T - 3.3 ns for sysref (T the
core period), and the hold value is at most 0.6 ns or 0.4 ns. The table below
gives the worst lane, from the flat timing script (check-flat-timing) on the
routed netlists of both levels with their extracted parasitics. A negative
setup value means that the input may change after the clock edge at the pin.

==============  =============  ======  ======  ==========  =========  ==========
Port            Clock pin      Mode    Corner  Setup (ns)  Hold (ns)  Fits
==============  =============  ======  ======  ==========  =========  ==========
rx_data_N       rx_clk_N       mode_a  slow    1.10        0.71       no
rx_data_N       rx_clk_N       mode_a  fast    0.67        0.33       yes
rx_data_N       rx_clk_N       mode_b  slow    1.26        0.71       no
rx_data_N       rx_clk_N       mode_b  fast    0.83        0.33       yes
sysref          dev_clk_a      mode_a  slow    -2.00       2.99       no
sysref          dev_clk_a      mode_a  fast    -0.72       1.27       no
sysref          dev_clk_b      mode_b  slow    -1.93       3.01       no
sysref          dev_clk_b      mode_b  fast    -0.64       1.27       no
==============  =============  ======  ======  ==========  =========  ==========

Only rx_data_3 misses at the slow corner (hold value 0.71 ns against
0.6 ns); the other lanes have hold values of 0.17 to 0.60 ns there. sysref
cannot meet its budget from the pin while its sample register sits on the
balanced tree (design review, case S2).

3 Clock Requirements
====================

The clocks that the chip must supply are listed below. The constraints assume
a 50% duty cycle on every clock.

==========  =================  ===========================================================
Clock       Frequency          Requirement
==========  =================  ===========================================================
dev_clk_a   137.5 MHz          always running while the block is in use, because aclk is
                               made from it and rst_n returns core_clk to it
dev_clk_b   100 MHz            asynchronous to dev_clk_a, needed in mode B only, may stop
                               while not selected; if it stops while it drives core_clk,
                               a switch back to dev_clk_a waits until it runs again
aclk        68.75 MHz          dev_clk_a / 2 from the clock generator, any phase
rx_clk_N    68.75 MHz (mode    frequency-locked to the device clock of the mode, with any
            A), 50 MHz         phase and any skew between lanes that the release window
            (mode B)           holds
sysref      --                 edges from the device clock of the mode, period a whole
                               number of multiframes (465.4 ns in mode A, 640 ns in mode
                               B) or one-shot, high for at least two core cycles (14.5 ns
                               in mode A, 20 ns in mode B)
scan_clk    25 MHz             shift only
==========  =================  ===========================================================

A switch away from a dev_clk_b that has stopped while driving core_clk
completes about 32 aclk cycles after the write, when the multiplexer's
watchdog clears the dev_clk_b branch, and core_clk stands still until then.
A dev_clk_b that runs slower than one edge in 32 aclk cycles is taken as
stopped. A stop of dev_clk_b
during the switch to it can also leave a request in its synchronizer that
glitches core_clk when the clock returns (design review, section 2). A
completed switch shows as CLOCK_STATUS[3] = 0.

The lane clocks must be frequency-locked and not merely close. The elastic
buffer absorbs a fixed phase of each lane, but a frequency offset would walk
the write address against the read address until the lane leaves the window
and flags an overflow or underflow. On a JESD204B subclass 1 board this holds
when the converters and the block take their device clocks from one source,
and the PHY recovers each lane clock from its transmitter. The same SYSREF
edge must reach the transmitters.

4 Reset and Bring-Up
====================

The block is brought up in the order below. Register names and fields are
those of the interface specification, section 7.2.

1. Start dev_clk_a, aclk and the lane clocks of the PHY, and dev_clk_b for
   mode B.
2. Hold rst_n and aresetn low for at least four cycles of the slowest clock
   that runs, then release them. The clock select is then dev_clk_a.
3. Read ID to check the register path. For mode B, write 1 to CLOCK_SELECT
   and wait until CLOCK_STATUS shows the select in effect, core_clk running
   and no switch in progress.
4. Program each link: SYNC_CFG (slot, and the offset for the board as the
   specification, section 5.2, derives it), RELEASE_DELAY, SAMPLE_DELAY and
   EXPECT_ID. RELEASE_DELAY and SYNC_CFG are taken by the buffer checks when
   SYNC~ is released, so a later change must be followed by a write of 1 to
   LINK_CTRL.resync.
5. Enable the links by LINK_CTRL.enable, with the error report enabled as
   wanted. The links hold SYNC~ low until the counter is aligned.
6. Arm SYSREF by a write of 1 to SYSREF_CTRL.arm and send SYSREF to the block
   and the transmitters. SYSREF_STATUS.captured shows the alignment.
7. Wait until LINK_STATUS shows frame_valid on every link. Write 0xFFFF to
   LINK_ERRORS to clear any flag left from bring-up, and read it later to
   check the links.
8. Train the input delays of the FPGA with the training pattern
   (OUTPUT_CTRL and TRAIN_PATTERN), then clear OUTPUT_CTRL.

A mode switch is a write of CLOCK_SELECT while the PHY changes the lane rate.
The switch re-arms the counter, and the links resynchronize after the next
SYSREF edge, so steps 6 and 7 follow every switch.

5 Power
=======

The block runs from 1.2 V on VDD and VSS. It is fed only at the east and west
ends of its TopMetal2 straps, 8 um wide every 200 um for each net, which are
its supply pins (specification, section 12.3). The core ring of the chip must
join every strap end on both edges. The straps are sized for feeding from both
ends, and a strap fed from one end only would drop about four times as much,
well beyond the 1.5% of the 3% static drop that the top may spend. The
estimated power is about 84 mW at the typical corner in mode A (specification,
section 12.2). This is an estimate, and the power of the workload run replaces
it.
