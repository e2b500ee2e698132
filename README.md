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

Release 1.0 was signed off at commit c013f69 (runs/release.rst) and release
1.1 in run release-2 (runs/closure_pass2.rst). The third closure pass
(runs/closure_pass3.rst, run release-3) fixed the one target that release-2
missed, flat hold of out_data_2 in shift mode at the fast corner (-0.020 ns,
now +0.029 ns): the top's ECO now delays the DDR clusters' clock leaves by
one buffer. In run release-3 the partition was built from a clean checkout
(byte for byte that of release-2), and `make signoff` at commit 86a6790
built the top from synthesis, gave SIGNOFF PASS on `jrx_link` and `jrx_top`
(sign-off runs link-so-16 and top-so-11) and passed every project script.
No item is pending, so `signoff/pending` is removed. `signoff run
--release` passes on both levels at commit 519b069, which adds only the
records and documents, and `make handoff` in the release-3 build collected
26 views of both levels, checked against the databases, with a manifest
naming that commit (release 1.2).

- Closed: RTL at full size (frozen, with three changes after the freeze
  recorded in doc/specification.rst, section 14), the specification and
  interface, the reference model and two Murphi models, the testbench (12
  runs at the top, 11 in the partition, and the model cases), both levels
  routed to GDS with DRC and LVS clean, every sign-off check of both levels,
  and the project's scripts for clock switching, four-state reset, scan
  shift, flat timing across the levels, core_clk and rx_clk insertion and
  skew, layout targets, DDR skew, SYSREF capture, the stricter antenna deck
  and the 20 resynchronizations per mode across the whole release window.
- Open: nine mutants survive the bench, each argued in
  doc/design_review.rst, section 3. Thin margins, all passing: the top's
  clock pin slew is 144 ps against 150 ps (a DDR register behind one of the
  new delay buffers), flat hold is +0.019 ns inside link 3 and +0.029 ns on
  out_data_2 in shift.

The figures below come from run release-3 unless a row names another run.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Samples per link in 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload |
| Release to pin at zero sample delay | at most 16 core cycles | 12 | testbench, workload |
| SYSREF-to-first-sample count, 20 resyncs per mode | one count | 504 core cycles in mode A and in mode B on the routed netlists, lane delays over the whole window (d from -7.9 to 239.9 frames of -8 to 240), spread 0 | check-resync |
| jrx_link setup (slow) / hold (fast) | 0 ns | +0.017 / +0.041 ns | link-so-16 |
| jrx_top setup (slow) / hold (every corner) | 0 ns | +0.192 / +0.053 ns | top-so-11 |
| Flat timing across both levels, every mode, slow and fast | 0 ns | setup +0.192 ns; hold +0.019 ns (every mode, fast, inside link 3); out_data_2 in shift +0.029 ns (fast) | check-flat-timing |
| sysref from its pin, slow / fast | 0 ns | setup +0.441 / +2.418 ns, hold +2.263 / +1.179 ns (mode A) | check-flat-timing |
| rx_data from its pin, every lane | 0 ns | hold +0.495 ns at least (rx_data_3, slow) | check-flat-timing |
| SYSREF capture edge, 0.4 and 3.3 ns after the pin edge, slow and fast, both modes | one edge | one capture edge and counter phase per mode, 8 netlist runs with SDF | check-sysref-capture |
| DDR data-to-clock skew at the pins, every bus, corner and mode | 1.0 ns; window -0.95 to +0.78 ns (A), +0.70 ns (B) | -0.470 to +0.031 ns, 0.480 ns inside the window at least | check-ddr-skew |
| core_clk insertion and skew across all partitions | 5.1 ns, 0.8 ns | 4.237 ns, 0.625 ns | check-clock-targets |
| rx_clk insertion and skew | 2.7 ns, 0.5 ns | 2.380 ns; 0.451 ns (even lanes), 0.387 ns (odd lanes) | check-clock-targets |
| Partition utilization at RTL freeze | 53% | 53.07% | check-layout-targets |
| Channels between partitions | at most 25 um | 24.96 um | check-layout-targets |
| Static IR drop, partition / top | 1.5% / 1.5% | 0.12% / 0.32% | link-so-16, top-so-11 |
| DRC markers and LVS, partition / top | 0, clean | 0 and clean at both levels | link-so-16, top-so-11 |
| Stricter antenna deck, partition / top | ratio 200 | 0 markers on both levels | check-antenna-strict |
| Glitch-free multiplexer, 50 switches each way | no phase under 3.636 ns | shortest high 3.636 ns, low 3.636 ns, routed netlist without SDF delays | check-clock-switch |
| Clock duty cycle through the tree | sign-off's pulse width | passes at every corner | top-so-11 |
| Mutants killed, top / partition | every survivor killed or argued | 28 of 30 and 17 of 20 / 30 of 30 and 16 of 20, the rest argued in runs/mutants.rst | top-so-11, link-so-16 |
| Cells, 4 x jrx_link + jrx_top | about 57,000 (corrected to the measured size) | 45,277 logic cells; 69,344 placed cells with taps, clock and repair buffers (15,627 per partition, 6,836 at the top) | link-so-16, top-so-11 |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | architecture, units and pipelines, latency rules, floorplan, clocks, power |
| doc/interface.rst | ports, registers and visible behaviour, for verification |
| doc/design_review.rst | review findings with their fixes and covering tests, known weaknesses |
| doc/integration.rst | views, pin timing, clock and reset requirements for chip integration |
| doc/release_notes.rst | releases 1.0 to 1.2: views, run records, changes and open items |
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
global placement beside them (stopping on an
unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
an unconnected supply), the floorplan check, and `signoff run --early` on
both levels.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level to GDS, `signoff run` on both levels, then every script below on the routed netlists; `SIGNOFF_RECORD=--record` renews runs/signoff.csv |
| `make handoff` | GDS, netlists with and without supplies, SPEF (slow, typical, fast), per-mode SDC, LEF and Liberty (slow, typical, fast) of both levels and a manifest, in build/handoff |
| `make handoff-collect` | collects and checks the hand-off views from an existing build, without rebuilding |
| `make link-final`, `make link-views` | jrx_link to routed database and GDS; its LEF and Liberty views, one corner per session |
| `make top-final`, `make top-views` | jrx_top to routed database and GDS on the partition views; its LEF and Liberty views |
| `make link-eco`, `make top-eco` | the ECO stage on the routed database: slew, setup and hold repair on extracted wires and incremental route |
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
| `make model` | reference model self-test and the Murphi models (outside CI) |

Each check has a `-fault` target that feeds it a bad input and must fail.
The clock switch simulation runs without SDF delays, so the duty cycle of
the clock tree is covered by sign-off's pulse-width check, which passes at
every corner in top-so-11.
