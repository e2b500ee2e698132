.. ============================================================================
.. design_review.rst  Review cases of the plan and known RTL weaknesses
.. ============================================================================

=======================
Divot-JRX Design Review
=======================

The plan was reviewed by engineers who had no part in it, working concrete
cases through it. Section 1 keeps each case that failed with its fix and the
test or run that covers it, section 2 lists the known weaknesses of the RTL
as built, and section 3 the mutants that the testbench does not kill.

1 Failing Cases of the Plan
===========================

The failing cases are listed below. Rows R1 to R12 come from the first review,
rows S1 to S5 from the second, rows F1 to F3 from a review of the built
design, and rows E1 to E3 from the review of the lane polarity ECO
(specification, section 15).

.. list-table::
   :header-rows: 1
   :widths: 5 42 8 30 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - SYNC~ could be deasserted at any of the eight multiframe slots. With the
       release at frame 192, a link whose code group synchronization ended in
       slot 1 buffered 96 frames and one that ended in slot 0 buffered 160, so
       its output moved by 64 frames between resynchronizations. A link that
       resynchronized alone came back 32 to 224 frames off the others.
     - serious
     - SYNC~ is deasserted only at one programmed slot, each lane writes its
       ILAS from the address of the next slot, and all lanes read at the
       counter less RELEASE_DELAY (specification, sections 5.2 and 5.3).
     - resync_a, resync_b
   * - R2
     - A write accepted while rst_n held the core in reset took effect after
       the reset. A read after selecting a stopped dev_clk_b never returned
       RVALID. aresetn alone during a clock switch let a stale acknowledge
       complete the next read with old data.
     - serious
     - Four-phase handshake whose core half is cleared by either reset,
       core-in-reset status that holds the ready signals low, core clock
       activity detector that ends the access with SLVERR, clock select in
       the aclk domain (specification, section 3.10).
     - resets, mode_switch
   * - R3
     - K28.5 as octet 0 of a user data frame passed the disparity,
       not-in-table and code group checks and corrupted the descrambler
       without being counted.
     - serious
     - Control characters are checked by octet position, and a misplaced one
       is counted and reported as an unexpected control character.
     - errors
   * - R4
     - A SYSREF every 64 frames re-zeroed the 256-frame counter, so
       programmed slots 2 to 7 never occurred.
     - serious
     - The first edge after arming aligns the counter and later edges are
       only checked, an off-phase edge sets an error bit, the counter is
       re-armed after every clock switch and a status bit shows the capture
       (specification, section 5.1).
     - sysref
   * - R5
     - The out_clk divider started from reset while the data phase came from
       SYSREF. After a mode switch with SYSREF taken on an even edge, data
       changed on the out_clk edges, about 6.3 ns outside the window, which
       static timing cannot see.
     - serious
     - The divider, the DDR load enable and the sample delay selects are
       decoded from the distributed counter (specification, section 5.4).
     - resync_a, resync_b, mode_switch (phase checked at the pins)
   * - R6
     - With the DDR window checked against out_clk_N, data launched on the
       core edge that also moves the clock gave a hold slack of about
       -6.27 ns in mode A on every data pin.
     - serious
     - The window [-(T - 1.0), T - 1.0] is kept, with a one-cycle hold
       multicycle on the DDR data registers, whose load phase a testbench
       assertion checks (specification, section 9.3).
     - timing in mode_a and mode_b, assertion in every run
   * - R7
     - The partition outline of 790 x 1,000 um had been sized as the core. It
       left a 755 x 965 um core, 56.9% full before scan and about 61% after.
     - serious
     - The core is sized at 53% from the placed area with scan flip-flops,
       about 0.84 mm2, giving an outline of about 870 x 1,035 um and a die of
       about 3,640 x 1,455 um (specification, section 10.2).
     - floorplan target script (utilization of the placed partition)
   * - R8
     - SYSREF was budgeted on dev_clk_a, whose only registers are the
       multiplexer synchronizers at about 0.3 ns, against a capture register
       on the core tree at about 5.1 ns. Hold slack was near -4.3 ns and
       would have been hidden by declaring the clocks asynchronous.
     - serious
     - The budget is on core_clk, which is timed with its source, and the
       integration notes give the pin timing per corner from the Liberty view
       of the top. The sampling register is still on the balanced tree (S2).
     - timing, flat timing script
   * - R9
     - PHY words went straight into the partition. The top had no reference
       register (or only a synchronizer at about 0.4 ns) while the partition
       captured at about 2.7 ns, and hold failed by about 1.55 ns at the slow
       corner.
     - serious
     - Capture registers in the south strip of the top, balanced to the lane
       registers of the partition (specification, section 3.6).
     - timing of the top, flat timing script
   * - R10
     - A lane reset synchronized on core_clk released the lane flip-flops at
       an arbitrary point of rx_clk_N.
     - minor
     - The raw rst_n enters the partition, which contains the synchronizers
       for core_clk and both lanes.
     - crossings, resets
   * - R11
     - dev_clk_a and dev_clk_b were not defined in shift, leaving the
       multiplexer synchronizers without a clock.
     - minor
     - Both clocks are defined in shift, and the synchronizers are held by
       test_mode and left out of the chains with a written reason.
     - constrained in shift
   * - R12
     - The west column was 3,300 - (4 x 790 + 75) = 65 um wide for about 280
       flip-flops and the clock trunk.
     - minor
     - The AXI4-Lite slave and the register file moved to the west end of the
       north strip. The west column keeps the clock multiplexers, the SYSREF
       capture, the counter and the test pin buffers.
     - floorplan target script on the placed top
   * - S1
     - With the multiframe boundary of the transmitter 4 frames after that of
       the counter, SYNC~ seen at frame 3.9 started the ILAS at frame 4 and
       SYNC~ seen at frame 4.1 at frame 36. Both were written from the same
       address, so the same analog instant left 32 frames (465 ns in mode A)
       apart while the 20-resynchronization count still agreed.
     - serious
     - SYNC_CFG.offset places the deassertion inside the multiframe, and the
       arrival must lie at least 4 frames from either boundary of the
       transmitter (interface specification, section 4.1, and specification,
       section 5.2).
     - window (the run varies the transmitter's multiframe phase)
   * - S2
     - Input budgets counted from the mean clock arrival pass sign-off while
       the pins fail. rx_data changes 0.6 to 5.8 ns after rx_clk at the pin,
       but the capture registers see that edge about 2.7 ns later at the slow
       corner. SYSREF (0.4 to 3.3 ns) against a core_clk insertion of 5.1 ns
       slow and about half that fast is taken one core cycle apart across
       corners, which breaks the fixed latency.
     - serious
     - Both budgets count from the clock pin, where the PHY launches the
       inputs. rx_data: hold repair delays each word past the capture
       registers' insertion. sysref: the sample register stays on the
       balanced tree and hold repair delays the input past the tree's
       insertion at every corner (specification, section 9.2).
     - sign-off, which now counts both budgets from the clock pins;
       check-flat-timing; check-sysref-capture (row F1)
   * - S3
     - Software selects a stopped dev_clk_b and rst_n pulses alone. The
       core-in-reset status never clears because its synchronizer needs
       core_clk edges, the ready signals stay low and the clock select still
       points at dev_clk_b, so the port is locked.
     - serious
     - The core-in-reset stall applies only to core and link addresses while
       core_clk runs, aclk registers are always served, core and link
       accesses get SLVERR while core_clk is stopped, and rst_n returns the
       clock select to dev_clk_a (interface specification, sections 6 and
       7.1).
     - resets, mode_switch
   * - S4
     - A read starts in the core half, core_clk stops and the aclk side times
       out with SLVERR. Software switches back and reads another register,
       and the late acknowledge of the old read completes the new one with
       the wrong data.
     - serious
     - After a timeout every core and link access gets SLVERR until the old
       handshake has completed and its result has been discarded. A timed-out
       write may still take effect (interface specification, section 7.1).
     - resets (dev_clk_b stopped during an access, then a switch back)
   * - S5
     - With the clock select reset by aresetn, a pulse of aresetn in mode B
       moved core_clk to dev_clk_a under running links. Reads overtook writes
       and the counter lost its SYSREF phase.
     - serious
     - CLOCK_SELECT is reset only by rst_n (interface specification, sections
       6 and 7.2).
     - mode_switch, resets (aresetn alone in both modes)

   * - F1
     - A SYSREF sample register at the root of the core tree would lie
       about 3.8 ns before the mean core_clk arrival of the built top
       (4.8 ns at the slow corner). It would break the 500 ps allowed for
       port registers with macros, raise the core_clk skew to about 4 ns
       against 0.8 ns, and need about 4 ns of hold delay at its scan
       neighbours.
     - serious
     - The register stays on the balanced tree, and the sysref input is
       delayed by cells that track the tree over the corners (about 6 ns
       at the slow corner and 2.4 ns at the fast one), so that it arrives
       between L - 0.3 ns and L + 3.6 ns after the pin edge in mode A for
       an insertion L (specification, section 9.2).
     - sign-off (sysref against its pin), check-flat-timing,
       check-sysref-capture (netlist with SDF delays at the slow and fast
       corners, SYSREF 0.4 and 3.3 ns after the pin edge in both modes)
   * - F2
     - With the one-cycle hold multicycle, the DDR hold edge compares the
       out_clk edge of core edge k with the data of edge k + 1, the same
       one-period relation as setup, yet keeps 50 ps of uncertainty while
       setup takes 3% of the core period.
     - minor
     - No change. The requirements give 50 ps of hold uncertainty and 3% of
       the period for setup, and a period shortened by jitter is not skew
       at the pins. Each forwarded clock is placed 0.1 ns after the mean of
       its data, near the middle of the window (specification, section
       9.3).
     - check-ddr-skew (every bus, corner and mode), sign-off output hold
   * - F3
     - MON_COUNTERS = 10 was chosen on logic cells, while the routed design
       places 4 x 15,554 + 6,697 = 68,913 cells, 21% over the 57,000 of the
       requirements.
     - minor
     - No change. The 57,000 cells and the per-level estimates compare with
       cells at placement, before clock trees and hold repair (45,142 at
       MON_COUNTERS = 10, the nearest value in range). The growth after
       placement is clock buffers and the hold delay of the pin-referenced
       inputs. The planned size is corrected to the measured figures
       (specification, section 1.2).
     - cell counts of each sign-off run (runs/)
   * - E1
     - A lane runs user data inverted with its bit set, and software writes
       LINK_CTRL to turn error reports off, which clears the polarity bit as
       well. One comma window joins the old tail and the new word, so one
       code group is invalid and the running disparity takes the wrong sign.
       The complemented stream is valid 8b/10b, two errors do not end
       CS_DATA, and K28.5, K28.3 and K28.7 are their own complements, so the
       lane stays in CS_DATA and delivers wrong octets until the next
       resynchronization.
     - serious
     - Each lane restarts on every change of its synchronized bit: the code
       group sync is held in CS_INIT for the three cycles in which the
       joined word passes, so the link requests synchronization as after a
       lane soft reset. LINK_CTRL is written by read-modify-write (interface,
       section 4.8).
     - run delay_training,polarity (bit changed in user data on each lane,
       resynchronization and samples after it)
   * - E2
     - A bit written before the link is enabled meets an inverted lane that
       is already in CS_DATA on K28.5. A bit written while the lane is held
       in soft reset is lost by a synchronizer that the reset clears, and a
       comma-aligned word can bring the lane to CS_DATA one cycle before the
       first inverted word. In both cases LINK_ERRORS and counter 0 read 1
       after a correct bring-up.
     - minor
     - The restart of E1 covers both, because the joined words then meet
       the code group sync in CS_INIT. The synchronizer is cleared by the
       lane reset, so a bit written during the reset arrives as a change
       after it.
     - runs delay_training,polarity (every combination of inverted lanes,
       bits written before enable and during a lane soft reset, zero errors
       after sync) and resets,polarity_resets
   * - E3
     - Taking the changed cones whole from the synthesized copy imports the
       20-position comma search and the read multiplexer of bits 8 and 9,
       about 300 cells per partition against the 200 allowed, and removes
       start cells in the lane area next to the south pins, which the frozen
       comparison forbids.
     - serious
     - The routed partition is patched at the cut (one XOR2 behind each
       rx_data input buffer, one term into the D inputs of reg_rdata bits 8
       and 9 and one into the sync's restart), only the new flip-flops are
       added, and the whole ECO netlist is proved equivalent to the
       synthesized patched RTL.
     - the ECO sign-off's frozen and equiv checks and its cells_added goal
       (runs/eco_lane_polarity.rst)

The reviews also made these lesser observations, which the plan already
covered:

- The TopMetal2 straps of the top are fed only at their east and west ends,
  and their width and pitch are sized for the drop (specification, section
  12.3).
- Registers on port paths stay within 300 ps of the mean arrival of their
  clock.
- A scan chain holds one clock domain or has a lockup latch at each change.
- The overflow and underflow checks are masked from the assertion of SYNC~
  until the ILAS start of the lane has been written.
- SYSREF is re-armed after every mode switch.

2 Known Weaknesses of the RTL
=============================

The known weaknesses of the RTL as built are listed below with their status.

.. list-table::
   :header-rows: 1
   :widths: 5 50 30 15

   * - ID
     - Weakness
     - Status
     - Covered by
   * - W1
     - After a resynchronization request a K28.7 in leftover user data can
       form a false comma. The lane could lock on it in CS_INIT and then
       count the following octets as disparity or not-in-table errors in
       CS_CHECK.
     - fixed: errors count in CS_DATA only, and a code group other than
       /K/ in CS_CHECK just ends the check (specification, section 14). The
       frozen RTL counted 7 not-in-table errors a lane in the new case.
     - model_cases run false_comma
   * - W2
     - The clock multiplexer had no watchdog. A switch away from a dev_clk_b
       that stopped while it drove core_clk completed only when the clock ran
       again or at rst_n, and core_clk was stopped until then.
     - fixed: a watchdog in the aclk domain clears the dev_clk_b branch
       after 32 aclk cycles without a handover (specification, section 3.7).
       A dev_clk_b slower than one edge in 32 aclk cycles is taken as
       stopped.
     - resets; check-clock-switch (50 switches each way with dev_clk_b
       stopped while selected); the check fails on the multiplexer without
       the watchdog
   * - W3
     - If dev_clk_b stops in the one or two cycles after its request
       synchronizer has taken a request, the request stays in the
       synchronizer. When the select returns to dev_clk_a and dev_clk_b later
       runs again, enable_b rises for one cycle while enable_a is high, which
       gives a core_clk phase far shorter than half a dev_clk_a period.
     - fixed: the request synchronizer of dev_clk_b is cleared while
       dev_clk_b is deselected and not enabled
     - a sweep of 7,245 stop instants on RTL and on a gate netlist (no
       phase under 3.636 ns), run once and not kept as a script;
       check-clock-switch stops dev_clk_b at 100 random instants
   * - W4
     - The fill limits of 3 and 252 frames let a lane less than about 1.5
       frames beyond the upper end of the release window read correct data
       without an underflow flag, and a lane one frame below the lower end
       went unflagged. The interface specification, section 4.5, allows
       either outcome within two frames of the window, and a lower limit of
       4 would flag a lane inside the window at some clock phases.
     - the upper limit moved to 251, one frame low for the pointer lag like
       the lower one; a lane one frame outside either end is now flagged in
       the window run. Within two frames the outcome still depends on the
       clock phase, as the interface states.
     - window (one frame past each end, at two transmitter phases)
   * - W5
     - A lane reset during a counter or ILAS register read of that lane can
       return bits that are changing.
     - accepted, the read data is not defined (interface specification,
       section 7.3)
     - none
   * - W6
     - Two clear toggles into a lane less than two lane cycles apart could
       cancel in its synchronizer. Register accesses through the AXI4-Lite
       port are further apart than that.
     - accepted
     - none needed
   * - W7
     - The buffer checks take RELEASE_DELAY and SYNC_CFG.offset only at the
       end of a synchronization request, so a later change leaves them on the
       old values.
     - accepted, a resynchronization is required (interface specification,
       section 4.5)
     - none
   * - W8
     - The copy enable of the lane snapshot drives about 150 loads from one
       XOR gate.
     - the flow must buffer it
     - timing of the placed partition
   * - W9
     - The link model decided that an ILAS sequence error requests
       resynchronization, while the design only flagged and counted it, and
       after a lost /R/ the link stayed a multiframe off until software
       wrote LINK_CTRL.resync.
     - fixed: the JESD204B link-layer overview, section 3.4.2, lets the
       receiver request resynchronization on an ILAS error, and the lane now
       returns to CS_INIT, so the link requests it. The error is still
       flagged and counted.
     - model_cases run lost_r (one and four lost /R/, and /A/ replaced by
       K28.2), errors
   * - W10
     - A link's request held SYNC~ low for 8 frames after its last cause,
       shorter than the 9.5 frames (5 frames and 9 octets) that a
       transmitter may take to recognize a request. In the runs of the
       frozen RTL no request was shorter than 31 frames at a transmitter,
       because each lane's return to CS_INIT restarts the hold, and the 8
       frames showed only as the hold after the counter turns valid.
     - fixed: the request is held 12 frames. The bench's transmitter takes
       a request after 5 frames and 9 octets, and every shorter pulse must
       be an error report.
     - model_cases run short_request, the short-pulse count at the end of
       every run
   * - W11
     - A lane soft reset cleared the lane half of each toggle handshake with
       core_clk but not the core half. After an odd number of snapshots, a
       SNAPSHOT write during the reset or up to 11 core cycles after it was
       dropped for both lanes while SNAPSHOT[0] fell as if it had been
       served, and a counter clear, flag clear, error report or buffer start
       could be lost or made in the same way.
     - fixed: the lane halves take a reset synchronizer of rst_n alone
       (specification, sections 3.5 and 14)
     - vectors,snapshot_soft_reset (41 errors on the RTL before the fix,
       passes at both levels). An access reaches the partition 30 core
       cycles after the previous one at the earliest, so the writes after
       the release come 30 and 31 cycles after it, outside the 11 cycles in
       which the old RTL dropped them, and the writes in the reset come 30
       to 50 cycles before it. SNAPSHOT[0] reading 1 is not seen, because
       the copy ends before the next read arrives, and counters 8 and 9 can
       only be checked at 0. The counter clear, flag clear, error report
       and buffer start handshakes have no directed test at a soft reset,
       only the runs resets and resets,polarity_resets.

3 Surviving Mutants
===================

The sign-off runs of release 1.4 (top-so-17 and link-so-20, and link-fn-1
with the final bench), and again link-so-22 and top-fn-1 on the bench of
release 1.4.1, left six mutants alive at the top and four in the
partition. Mutant numbers are those of these draws. One earlier survivor is
killed by a directed test, and the others are listed below with the reason
why no bench run can tell them from the RTL. The reasons were worked out
from the RTL and the specification, and runs/mutants.rst gives them in full
for the survivors of release 1.0. tests/check_mutant_reasons.py then plants
each argued mutant in a copy of the RTL and runs the directed case of its
reason beside the unchanged RTL, comparing every change of the pins and of
the four partitions' ports. Its results are in the last column. The two
counter mutants (top 111, link 102) stay out of reach of any bench run:
2^32 configuration mismatches need about 31 s of simulated traffic at one
event per lane cycle, and 65,536 ILAS sequence errors at least 121 ms,
against 40 s of wall time for all runs. The counters run checks the same
snapshot copy on counter 7, whose high half a run does reach.

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - Mutant
     - Change
     - Status
     - Covered by
   * - top 27
     - request_seen stuck at 1 in the start of a register access
     - killed: a request dropped by aresetn after one core edge takes effect
     - run regmap,request_cut
   * - top 2
     - read_enable of a release block never reset
     - equivalent: the first clock edge under reset loads the held phase, and
       test mode holds the datapath clear
     - reason run (resets): condition reached for one cycle, pins and
       partition ports unchanged
   * - top 12
     - comma search takes 1000000 for 1100000 at one window position
     - equivalent under the specification: every K28.5 word carries an RD-
       comma on the same boundary, and a false comma in leftover frames moves
       CS_DATA by at most one frame, which the specification does not time
     - reasoning only: the false_comma case does not put a comma at window
       position 18
   * - top 92
     - frame_data of a sample delay loads on every core edge
     - equivalent at the pins: the DDR cluster loads only after phase-0 edges,
       except for an alignment while frames are valid, for which no output is
       specified
     - reason run (sysref, mode_switch): pins unchanged, the partition's
       frame_data differs; the alignment while frames are valid was not
       shown to occur
   * - top 104
     - write_first of an elastic buffer stuck at 1
     - equivalent: the extra start toggles reach the core side only while the
       lane has started or is held clear by a request
     - reason run (resync_a): condition reached, pins and partition ports
       unchanged
   * - top 111
     - bit 3 of a saturated monitor count stuck at 0
     - not reached: needs 2^32 configuration mismatches
     - out of reach of a bench run (see above)
   * - top 106
     - count_clear_previous of a lane never reset
     - equivalent: without its reset the register follows the counter
       clear synchronizer, which the same handshake reset holds at 0, on
       every lane clock edge, and that reset lasts at least two lane edges.
       It differs only inside rst_n, where the clear it can make acts on
       counters that rst_n holds clear
     - reason run (resets,polarity_resets, delay_training,polarity,
       counters): condition not reached, since no run takes rst_n after an
       odd number of COUNT_CLEAR writes to link 0; pins and partition ports
       unchanged
   * - link 94
     - overflow check not masked by the clear of a request
     - equivalent under the specification: differs only when a request starts
       in the cycle of a lane's first check, which is placed to about two
       frames
     - reason run (window, window_edges): condition reached for one cycle
       each, pins and partition ports unchanged
   * - link 103
     - test_mode bypass of the core reset synchronizer stuck off
     - equivalent for RTL runs: shows only with test_mode at 1, which the
       netlist cannot run functionally
     - scan shift simulation on the netlist; the reason run does not reach
       test_mode at 1
   * - link 102
     - snapshot high half of a monitor counter copied every cycle
     - not reached: needs 65,536 ILAS sequence errors on one lane, about
       0.12 s of traffic
     - out of reach of a bench run (see above)
   * - link 109
     - frame count of an ILAS check never reset
     - equivalent: cleared on every edge while frame_valid is 0, and every use
       is qualified by frame_valid or user_data
     - reason run (resets): condition reached for two cycles after each lane
       reset, never while frame_valid is 1; pins and partition ports
       unchanged

The lane polarity logic was also mutated by hand, beside the sign-off
draw. Of 13 such mutants, 8 are killed by the bench. The other five are
equivalent at the ports, and tests/check_polarity_mutant_reasons.py plants
each in every lane of a copy of rtl/ and runs the directed cases of its
reason beside the unchanged copy, comparing every change of the pins and of
the partitions' ports. The results are listed below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
     - Reason run
   * - restart hold loaded with 2
     - the joined word is never decoded in CS_DATA, since its first code
       group is mixed or has the wrong disparity, so a shorter hold only
       lets the lane find K28.5 a cycle sooner
     - polarity, polarity_resync: hold shorter in 1 to 11 cycles a lane,
       sync state different in 8 to 16 (polarity); pins and partition ports
       unchanged
   * - restart hold loaded with 1
     - as above
     - polarity, polarity_resync: hold shorter in 2 to 22 cycles a lane,
       sync state different in 12 to 24 (polarity); pins and partition
       ports unchanged
   * - previous-value register without lane reset
     - it settles in the two lane clock edges that the reset synchronizer
       always gives under reset
     - polarity_resets, polarity_clock_stop: differs for 1 or 2 cycles
       under reset; pins and partition ports unchanged
   * - hold count without lane reset
     - as above, and the decode pipeline is still cleared in the one cycle
       after the reset in which it differs
     - polarity_clock_stop (a lane soft reset while the clock is stopped
       inside the hold): differs for 3 cycles, 1 out of reset; pins and
       partition ports unchanged (polarity_resets does not reach it)
   * - polarity synchronizer without lane reset
     - as above, with the lane in CS_INIT in the two cycles after the reset
       in which it differs
     - polarity_resets, polarity_clock_stop: differs for 31 and 4 cycles, 2
       of them out of reset; pins and partition ports unchanged

A scratch copy of the script with the hold loaded with 0 (no restart) shows
the pins and the partition ports differing in the polarity case, and that
copy was not kept. Every outcome of the interface's polarity table now has
a test (specification, section 15.3).

Two one-line faults outside the sign-off draws passed every run of
release 1.4. Each now has a test, listed below, and
tests/check_fault_tests.py plants each fault in a copy of rtl/, selected
at run time, and runs its test alone and in its run beside the unchanged
copy. Every faulted run fails and every unchanged run passes
(runs/fault_tests.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault
     - What the ports show
     - Test
   * - branch A enable of the clock multiplexer reset to 0
       (jrx_clock_switch)
     - core_clk stops while rst_n is low, so CLOCK_STATUS reads core_clk
       not running during the reset, and a core or link access made then
       is answered SLVERR at once instead of waiting for the reset to end
     - clock_in_reset, in run resets,polarity_resets,clock_in_reset (top)
   * - bit 5 of configuration octet 7 checked (jrx_ilas_check)
     - a lane whose transmitter sets that bit, which holds no field, is
       flagged and counted as a configuration mismatch
     - ilas_unused_bits, in run sysref,ilas_unused_bits (both levels)
