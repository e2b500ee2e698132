# Divot-JRX

Divot-JRX is an eight-lane JESD204B subclass 1 receiver on IHP SG13G2. It takes
20-bit words from an on-chip PHY as four two-lane links (L = 2, M = 2, F = 2,
K = 32, scrambled), releases all eight lanes on one core clock edge at a fixed
time after SYSREF, delays each link by 0 to 255 frames and drives each link to
an FPGA on a 32-bit DDR bus with a centre-aligned forwarded clock. It runs at
137.5 MHz (mode A) or 100 MHz (mode B) from a glitch-free clock multiplexer,
and is built as four hardened link partitions (`jrx_link`, three SRAMs each)
under a top level (`jrx_top`) with SYSREF capture, the multiframe counter,
the DDR output clusters and an AXI4-Lite register interface.

![Routed top level with its four link partitions, run release-6](runs/jrx_top_routed.png)

## Status

Release 1.4.1 (run release-7, runs/release_1_4_1.rst) adds two bench tests
to release 1.4 and changes no RTL, constraint or flow file: clock_in_reset
(CLOCK_STATUS and held register accesses while rst_n alone is low, top
only) and ilas_unused_bits (configuration bits outside the ILAS fields,
both levels). `make check-fault-tests` plants the two one-line faults that
passed the bench of release 1.4, and each faulted run fails. Run release-7
built both levels again from an empty build folder on a new machine, at 8
threads with the flow of release 1.4, and every project script gives the
figures of release 1.4 on it. jrx_link gives SIGNOFF PASS in link-so-22
(29 checks, --record, runs/signoff.csv unchanged) on the bench of commit
902898b. For jrx_top, only the function group ran again, in top-fn-1:
design, bench, coverage, netlist simulation and mutants passed, with the
mutant survivors and coverage of release 1.4. The full sign-off of jrx_top
was not run on the release-7 build, so its layout and timing figures below
come from top-so-17 on the
release-6 build, whose project script figures release-7 repeats.

Release 1.4 (run release-6, runs/release_1_4.rst) lays out both levels
again from rtl/, which now holds the lane polarity inversion (LINK_CTRL bits
8 and 9, doc/interface.rst, section 4.8) and a reset synchronizer of rst_n
alone for the lane halves of the toggle handshakes with core_clk, so that a
lane soft reset no longer drops a SNAPSHOT write or makes or loses a clear,
error report or buffer start (doc/specification.rst, sections 3.5 and 14).
The build folder was empty at the start of run release-6, and make built
both levels from synthesis at 8 threads with the flow of commit e2eaee2.
Both levels give SIGNOFF PASS: jrx_link in link-so-20 (29 checks) and
jrx_top in top-so-17 (30 checks), both with --record. link-so-20 read the
bench's run list before the test snapshot_soft_reset joined the vectors
run, so the partition's bench, netlist simulation, mutant and coverage
checks ran again at commit f2ff1ac in link-fn-1 (all six passed, with the
same mutant survivors and coverage as link-so-20); top-so-17 ran the final
bench. At commit d179372, which adds these records, `signoff run
--release` gives SIGNOFF PASS on both levels, with every figure within its
bound of runs/signoff.csv: link-so-21 (30 checks) and top-so-18 (31
checks). Every project script passed on the routed netlists and layouts of
run release-6, and `make handoff` collected the 26 views of release 1.4
from the same build. `make signoff` was not run as one command for this release; its steps ran
one by one, each as the target runs it.

The lane polarity ECO of release 1.3 (eco/lane_polarity/, flow/eco.mk,
flow/jrx_link/eco_lane_polarity*.tcl and the configurations
signoff/jrx_*_lane_polarity.toml) stays in the tree outside the build and
CI. Its patches apply to the rtl/ of release 1.2, so it runs at commit
cbcef02 only (runs/eco_lane_polarity.rst).

- Closed: RTL at full size (frozen, with the changes after the freeze of
  doc/specification.rst, section 14), the specification and interface, the
  reference model and two Murphi models, the testbench (12 runs per level
  and the model cases), both levels routed to GDS with DRC and LVS clean,
  every sign-off check of both levels, and the project's scripts for clock
  switching, four-state reset, scan shift through every chain, flat timing
  across the levels, core_clk and rx_clk insertion and skew, layout
  targets, DDR skew, SYSREF capture, the stricter antenna deck and the 20
  resynchronizations per mode.
- Open: the full sign-off of jrx_top and `signoff run --release` were not
  run on the release-7 build (release 1.4.1 changes only the bench, and
  the top's function group passed in top-fn-1). Ten mutants survive the bench (six at the top, four in the
  partition), each argued in doc/design_review.rst, section 3, and five
  mutants planted by hand in the polarity logic survive, each equivalent at
  the ports with a reason run of its own. The directed test of the lane
  soft reset cannot place a SNAPSHOT write within 30 core cycles of the
  write that ends the reset, and the counter clear, flag clear, error
  report and buffer start handshakes have no directed test at a soft reset
  (design review, W11). Thin margins, all passing: core_clk skew across
  both levels is 0.784 ns against 0.8 ns, and the top's clock pin slew is
  147 ps against 150 ps. Items of the documents noted but not changed are
  listed in runs/release_1_4.rst, section 4.

The figures below come from run release-6 (sign-off runs link-so-20 and
top-so-17, scripts on the same build). Run release-7 repeats every project script figure, and link-so-22 every recorded figure of jrx_link.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Samples per link in 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload |
| Release to pin at zero sample delay | at most 16 core cycles | 12 | testbench, workload |
| SYSREF-to-first-sample count, 20 resyncs per mode | one count, 504 as released | 504 core cycles in mode A and in mode B on the routed netlists, lane delays over the whole window (d from -7.9 to 239.9 frames of -8 to 240), spread 0 | check-resync |
| jrx_link setup (slow) / hold (fast) | 0 ns | +0.229 / +0.052 ns | link-so-20 |
| jrx_top setup (slow) / hold (every corner) | 0 ns | +0.450 / +0.047 ns | top-so-17 |
| Flat timing across both levels, every mode, slow and fast | 0 ns | setup +0.229 ns, hold +0.047 ns (fast) and +0.174 ns (slow), every mode | check-flat-timing |
| sysref from its pin, slow / fast | 0 ns | setup +0.743 / +2.563 ns, hold +2.074 / +1.075 ns (mode A) | check-flat-timing |
| rx_data from its pin, every lane | 0 ns | hold +0.241 ns at least (rx_data_4, slow) | check-flat-timing |
| SYSREF capture edge, 0.4 and 3.3 ns after the pin edge, slow and fast, both modes | one edge | one capture edge and counter phase per mode, 8 netlist runs with SDF | check-sysref-capture |
| DDR data-to-clock skew at the pins, every bus, corner and mode | 1.0 ns; window -0.95 to +0.78 ns (A), +0.70 ns (B) | -0.316 to +0.038 ns, 0.634 ns inside the window at least | check-ddr-skew |
| core_clk insertion and skew across all partitions | 5.1 ns, 0.8 ns | 4.338 ns, 0.784 ns (mode B; mode A 4.319 ns, 0.784 ns) | check-clock-targets |
| rx_clk insertion and skew | 2.7 ns, 0.5 ns | 2.524 ns; 0.413 ns (even lanes), 0.401 ns (odd lanes) | check-clock-targets |
| Partition utilization at RTL freeze | 53% | 53.16% (the RTL of release 1.4 in the frozen outline) | check-layout-targets |
| Channels between partitions | at most 25 um | 24.96 um | check-layout-targets |
| Static IR drop, partition / top | 1.5% / 1.5% | 0.11% / 0.32% | link-so-20, top-so-17 |
| DRC markers and LVS, partition / top | 0, clean | 0 and clean at both levels | link-so-20, top-so-17 |
| Stricter antenna deck, partition / top | ratio 200 | 0 markers on both levels | check-antenna-strict |
| Glitch-free multiplexer, 50 switches each way | no phase under 3.636 ns | shortest high 3.636 ns, low 3.636 ns, routed netlist without SDF delays | check-clock-switch |
| Clock duty cycle and clock pin slew | sign-off's pulse width, 150 ps | pulse width passes at every corner; slew 122 ps / 147 ps (typical corner) | link-so-20, top-so-17 |
| Mutants killed, top / partition | every survivor killed or argued | 28 of 30 and 16 of 20 / 30 of 30 and 16 of 20, the rest argued in doc/design_review.rst, section 3 | top-so-17, link-so-20, link-fn-1 |
| Cells, 4 x jrx_link + jrx_top | about 57,000 (corrected to the measured size) | 44,909 logic cells (10,660 per partition, 2,269 at the top); 68,468 placed cells with taps, clock and repair buffers (15,384 per partition, 6,932 at the top) | link-so-20, top-so-17, flow |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | architecture, units and pipelines, latency rules, floorplan, clocks, power |
| doc/interface.rst | ports, registers and visible behaviour, for verification |
| doc/design_review.rst | review findings with their fixes and covering tests, known weaknesses |
| doc/integration.rst | views, pin timing, clock and reset requirements for chip integration |
| doc/release_notes.rst | releases 1.0 to 1.4.1: views, run records, changes and open items |
| runs/ | run table and the records of the runs that decided something |

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, Python 3 and the IHP
SG13G2 kit under `$PDK_ROOT` (`make model` also needs Debian's `rumur`).
`build/` holds every generated file and may be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels side by side (6 jobs each, `CI_J`), the flow of `jrx_link` through
global placement beside them (stopping on an unconstrained endpoint, an SDC
name that matches nothing, an illegal macro or an unconnected supply), the
floorplan check, and `signoff run --early` on both levels.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on the partition and then on the top, which reads the partition's verdict, and every script below on the routed netlists; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
| `make handoff` | release 1.4: GDS, netlists with and without supplies, SPEF (slow, typical, fast), per-mode SDC, LEF and Liberty (slow, typical, fast) of both levels and a manifest, in build/handoff. It makes the flow first, where it is not current |
| `make handoff-collect` | collects and checks the hand-off views from an existing build, without rebuilding |
| `make link-final`, `make link-views` | jrx_link to routed database and GDS; its LEF and Liberty views, one corner per session |
| `make top-final`, `make top-views` | jrx_top to routed database and GDS on the partition views; its LEF and Liberty views |
| `make link-eco`, `make top-eco` | the repair stages on the routed database: slew, setup and hold repair on extracted wires and incremental route, and at the top the balance of the partition clock branch on the routed wires |
| `make top-picture` | the layout picture of the routed top |
| `make check-clock-switch` | netlist simulation without SDF delays, 50 clock switches each way with dev_clk_b running, stopped, and stopped while selected |
| `make check-reset-x` | four-state reset simulation of the netlists |
| `make check-scan-shift` | scan shift simulation through every chain |
| `make check-flat-timing` | flat timing of both levels from their netlists and extracted parasitics, every mode, slow and fast, with pin-referenced inputs |
| `make check-clock-targets` | core_clk and rx_clk insertion and skew over every register of both levels |
| `make check-layout-targets` | partition utilization at RTL freeze and channel widths |
| `make check-resync` | 20 resynchronizations per mode on the routed netlists |
| `make check-ddr-skew` | data-to-clock skew at the pins and setup and hold of every DDR bus, slow, typical and fast, both modes |
| `make check-sysref-capture` | netlist simulation with SDF delays at the slow and fast corners, SYSREF 0.4 and 3.3 ns after the device clock edge at its pin |
| `make check-antenna-strict` | the kit's antenna deck made stricter (a driver joined only on a higher metal does not count) on the GDS of both levels |
| `make check-abstracts`, `make check-handoff-gds` | the top's LEF against its GDS and its Liberty against flat timing; the merged GDS against the databases |
| `make check-fault-tests` | plants two one-line RTL faults that passed the bench of release 1.4 and runs the test written for each, which must fail on the fault and pass on rtl/ (outside make signoff) |
| `make model` | reference model self-test and the Murphi models (outside CI) |

Each check has a `-fault` target that feeds it a bad input and must fail.
The clock switch simulation runs without SDF delays, so the duty cycle of
the clock tree is covered by sign-off's pulse-width check.
