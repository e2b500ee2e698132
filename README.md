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

![Routed top level with its four link partitions, run release-3](runs/jrx_top_routed.png)

## Status

Release 1.3 (run release-4) adds ECO 1, a polarity inversion per lane
(LINK_CTRL bits 8 and 9, doc/interface.rst, section 4.8), as a functional
ECO on the signed-off release 1.2. rtl/, tb/ and the released flow scripts
still build and sign off release 1.2; the RTL and bench changes are patches
under eco/lane_polarity/, and `make eco-link` patches the routed partition
at the cut (90 cells, runs/eco_lane_polarity.rst, drawn in red in
runs/jrx_link_eco.png) while the top's routed
database stays as released. Run release-4 started from an empty build
folder: release 1.2 was rebuilt and gave SIGNOFF PASS on `jrx_link` and
`jrx_top` with the figures of run release-3, then the ECO gave SIGNOFF PASS
on `jrx_link_lane_polarity` (eco-link-so-1). On the same build, at commit
2132d28, `signoff run --release` gave SIGNOFF PASS on both ECO
configurations: `jrx_link_lane_polarity` (eco-link-so-3, 31 checks) and
`jrx_top_lane_polarity` (eco-top-so-4, 32 checks, its frozen check started
from the released top's DEF, since sign-off refuses the final database
itself as start). Every project script passed on the netlists of both
releases in run release-4. The ECO's databases were built by the scripts of
commit 688d599; the later commits add records, documents, CI targets, the
checksum check and two bench tests, and change the ECO top's sign-off
configuration. None of them changes the output of a flow stage.
`make signoff` has not been run as one command from a clean checkout with
the ECO; its steps ran one by one, each as the target runs it.

- Closed: RTL at full size (frozen, with three changes after the freeze,
  doc/specification.rst, section 14, and ECO 1, section 15), the
  specification and interface, the reference model and two Murphi models,
  the testbench and its ECO patch (12 runs per configuration and the model
  cases), both levels routed to GDS with DRC and LVS clean in both
  releases, every sign-off check of all four configurations (the ECO's with
  `--release`), the frozen, equivalence and cell-count targets of the ECO,
  and the project's scripts for
  clock switching, four-state reset, scan shift through every chain (the
  ECO's 12 new scan flip-flops included), flat timing across the levels,
  core_clk and rx_clk insertion and skew, layout targets, DDR skew, SYSREF
  capture, the stricter antenna deck and the 20 resynchronizations per mode.
- Open: nine mutants survive the released bench, and each is
  argued in doc/design_review.rst, section 3, five of them with a run of
  their own. Five mutants planted by hand in the ECO's logic survive,
  each equivalent at the ports with a reason run of its own (design
  review, section 3). Thin margins, all passing: the
  top's clock pin slew is 144 ps against 150 ps, flat hold is +0.019 ns
  inside link 3, and flat setup with the ECO partition is +0.043 ns inside
  a partition.

The figures below come from run release-4 for release 1.3 (the ECO's
sign-off figures from its release runs eco-link-so-3 and eco-top-so-4, equal
to those of eco-link-so-1 and eco-top-so-1), the same as run release-3 for
release 1.2 unless a row gives both.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| ECO cells added per partition | at most 200, no start cell removed | 84 by sign-off's count (90 with the 6 diodes), 0 removed, resized or moved | eco-link-so-3 |
| ECO frozen tables and equivalence | as configured | partition: ports, pins, pin order, outline, placement and clock tree kept but for the ECO's cells; top: ports, netlist, clock tree, placement, base layers, every metal and via layer, pins, pin order and outline kept (21 of 21), and its database byte for byte the released one; the ECO netlist equivalent to the synthesized patched RTL | eco-link-so-3, eco-top-so-4, check-eco-top-frozen |
| Samples per link in 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload |
| Release to pin at zero sample delay | at most 16 core cycles | 12 | testbench, workload |
| SYSREF-to-first-sample count, 20 resyncs per mode | one count, 504 as released | 504 core cycles in mode A and in mode B on the routed netlists of both releases, lane delays over the whole window (d from -7.9 to 239.9 frames of -8 to 240), spread 0 | check-resync |
| jrx_link setup (slow) / hold (fast) | 0 ns | +0.017 / +0.041 ns (1.2); +0.023 / +0.041 ns (1.3) | link-so-17, eco-link-so-2 |
| jrx_top setup (slow) / hold (every corner) | 0 ns | +0.192 / +0.053 ns (1.2); +0.192 / +0.053 ns (1.3) | top-so-12, eco-top-so-4 |
| Flat timing across both levels, every mode, slow and fast | 0 ns | setup +0.192 ns (1.2), +0.043 ns (1.3, inside a partition); hold +0.019 ns (every mode, fast, inside link 3, both releases); out_data_2 in shift +0.029 ns (fast) | check-flat-timing |
| sysref from its pin, slow / fast | 0 ns | setup +0.441 / +2.418 ns, hold +2.263 / +1.179 ns (mode A) | check-flat-timing |
| rx_data from its pin, every lane | 0 ns | hold +0.495 ns at least (rx_data_3, slow) | check-flat-timing |
| SYSREF capture edge, 0.4 and 3.3 ns after the pin edge, slow and fast, both modes | one edge | one capture edge and counter phase per mode, 8 netlist runs with SDF | check-sysref-capture |
| DDR data-to-clock skew at the pins, every bus, corner and mode | 1.0 ns; window -0.95 to +0.78 ns (A), +0.70 ns (B) | -0.470 to +0.031 ns, 0.480 ns inside the window at least | check-ddr-skew |
| core_clk insertion and skew across all partitions | 5.1 ns, 0.8 ns | 4.237 ns, 0.625 ns | check-clock-targets |
| rx_clk insertion and skew | 2.7 ns, 0.5 ns | 2.380 ns; 0.451 ns (even lanes, 1.2), 0.464 ns (even lanes, 1.3), 0.387 ns (odd lanes) | check-clock-targets |
| Partition utilization at RTL freeze | 53% | 53.07% | check-layout-targets |
| Channels between partitions | at most 25 um | 24.96 um | check-layout-targets |
| Static IR drop, partition / top | 1.5% / 1.5% | 0.12% / 0.32% | link-so-16, top-so-11 |
| DRC markers and LVS, partition / top | 0, clean | 0 and clean at both levels | link-so-16, top-so-11 |
| Stricter antenna deck, partition / top | ratio 200 | 0 markers on both levels | check-antenna-strict |
| Glitch-free multiplexer, 50 switches each way | no phase under 3.636 ns | shortest high 3.636 ns, low 3.636 ns, routed netlist without SDF delays | check-clock-switch |
| Clock duty cycle through the tree | sign-off's pulse width | passes at every corner | top-so-11 |
| Mutants killed, top / partition | every survivor killed or argued | 28 of 30 and 17 of 20 / 30 of 30 and 16 of 20 in both releases, the rest argued in doc/design_review.rst, section 3 | top-so-12, link-so-17, eco-top-so-4, eco-link-so-3 |
| Cells, 4 x jrx_link + jrx_top | about 57,000 (corrected to the measured size) | release 1.2: 45,277 logic cells, 69,344 placed cells with taps, clock and repair buffers (15,627 per partition, 6,836 at the top); release 1.3: 15,717 placed per partition | link-so-17, top-so-12, eco-link-so-3 |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | architecture, units and pipelines, latency rules, floorplan, clocks, power |
| doc/interface.rst | ports, registers and visible behaviour, for verification |
| doc/design_review.rst | review findings with their fixes and covering tests, known weaknesses |
| doc/integration.rst | views, pin timing, clock and reset requirements for chip integration |
| doc/release_notes.rst | releases 1.0 to 1.3: views, run records, changes and open items |
| runs/ | run table and the records of the runs that decided something |

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, Python 3 and the IHP
SG13G2 kit under `$PDK_ROOT` (`make model` also needs Debian's `rumur`).
`build/` holds every generated file and may be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels and on both ECO configurations side by side (3 jobs each, `CI_J`),
the ECO's on the patched copy of the sources, the flow of `jrx_link` through
global placement beside them (stopping on an
unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
an unconnected supply), the floorplan check, and `signoff run --early` on
both levels.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | release 1.2 to GDS, `signoff run` on both levels and every script below on its routed netlists, then the lane polarity ECO, `signoff run` on both ECO configurations and the scripts on the ECO's netlists and layouts; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
| `make handoff` | release 1.3, the lane polarity ECO partition under the released top: GDS, netlists with and without supplies, SPEF (slow, typical, fast), per-mode SDC, LEF and Liberty (slow, typical, fast) of both levels and a manifest, in build/handoff. It makes the flow and the ECO first, where they are not current |
| `make handoff-1.2` | the same views of release 1.2, in build/handoff_1.2. `handoff-collect`, `top-views`, `check-abstracts`, `check-handoff-gds` and their `-fault` targets take the same suffix |
| `make handoff-collect` | collects and checks the hand-off views from an existing build, without rebuilding |
| `make link-final`, `make link-views` | jrx_link to routed database and GDS; its LEF and Liberty views, one corner per session |
| `make top-final`, `make top-views` | jrx_top to routed database and GDS on the partition views; its LEF and Liberty views |
| `make link-eco`, `make top-eco` | the ECO stage on the routed database: slew, setup and hold repair on extracted wires and incremental route |
| `make top-picture` | the layout picture of the routed top |
| `make eco-sources`, `make eco-link`, `make eco-link-views`, `make eco-top`, `make eco-picture` | the patched copy of rtl/, tb/ and tests/; the lane polarity ECO on the routed partition and its views; the top's GDS with it; the picture of the ECO's cells |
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
| `make model` | reference model self-test and the Murphi models (outside CI) |

Each check has a `-fault` target that feeds it a bad input and must fail.
The clock switch simulation runs without SDF delays, so the duty cycle of
the clock tree is covered by sign-off's pulse-width check, which passes at
every corner in top-so-11.
