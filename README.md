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

![Routed top level with its four link partitions](runs/jrx_top_routed.png)

## Status

Not signed off. RTL freeze is declared (doc/specification.rst, section 14).
`jrx_link` gives SIGNOFF PASS (runs link-so-9 and link-so-10). `jrx_top`
gives SIGNOFF OPEN (run top-so-5): every check passes but the DDR setup check
of mode B at the typical and fast corners. Pin-referenced capture of sysref
(design review case S2) is open as well. Every miss stands in `signoff/pending` with its figure, and the records
of the runs are in runs/ (runs/freeze_pass.rst for this pass).

- Closed: RTL of every unit at full size (MON_COUNTERS = 10), the
  specification and interface, the reference model and two Murphi models,
  the testbench (11 runs, all passing, mutants 27 of 30 and 16 of 20 at the
  top, coverage 99% of lines), a second bench with the model counterexamples
  and a sweep of the release window, constraints for both levels in mode_a,
  mode_b and shift, both levels routed to GDS with DRC and LVS clean, the
  top's 293 crossings per mode reviewed, and the project's scripts: clock
  switching, four-state reset, scan shift, flat timing, clock targets,
  layout targets and the 20-resynchronization count on the netlists.
- Open: DDR setup in mode B at the typical and fast corners, sysref
  capture from its pin (and rx_data_3, 0.115 ns short of pin-referenced
  hold), rx_clk skew on the odd lanes (0.76 ns inside the partition, target
  0.5 ns) and core_clk skew across the levels (0.840 ns, target 0.8 ns).

The figures below come from commit 820e06d (RTL, flow and constraints) and
the runs named in each row.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Samples per link in 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload |
| Release to pin at zero sample delay | at most 16 core cycles | 12 | testbench, workload |
| SYSREF-to-first-sample count, 20 resyncs per mode | one count | 504 in mode A and mode B, on the routed netlists | check-resync |
| jrx_link setup (slow) / hold (fast) | 0 ns | +0.430 / +0.045 ns | link-so-9 |
| jrx_top setup, mode_a / mode_b, slow | 0 ns | +0.358 / +0.030 ns | top-so-5 |
| jrx_top DDR setup, mode_b, typ / fast | 0 ns | -0.071 / -0.126 ns | top-so-5 |
| jrx_top hold, every corner | 0 ns | +0.068 ns (slow) | top-so-5 |
| Flat timing across both levels, every mode, slow and fast | 0 ns | every run passes but mode B setup at the fast corner, -0.126 ns (DDR) | check-flat-timing |
| sysref and rx_data from their clock pins | 0 ns | sysref hold -2.586 ns (slow), rx_data_3 hold -0.115 ns (slow), other lanes pass | check-flat-timing |
| core_clk insertion and skew across all partitions | 5.1 ns, 0.8 ns | 4.808 ns, 0.840 ns | check-clock-targets |
| rx_clk insertion and skew | 2.7 ns, 0.5 ns | 2.62 ns; 0.452 ns (even lanes), 0.760 ns (odd lanes) | check-clock-targets |
| Partition utilization at RTL freeze | 53% | 53.05% | check-layout-targets |
| Channels between partitions | at most 25 um | 24.96 um | check-layout-targets |
| Static IR drop, partition / top | 1.5% / 1.5% | 0.14% / 0.33% | link-so-9, top-so-5 |
| DRC markers and LVS, partition / top | 0, clean | 0 and clean at both levels | link-so-9, top-so-5 |
| Glitch-free multiplexer, 50 switches each way | no phase under 3.636 ns | 3.636 ns shortest, on the routed netlist | check-clock-switch |
| Cells, 4 x jrx_link + jrx_top | about 57,000 | 45,281 logic cells; 68,913 placed cells with taps, clock and repair buffers (15,554 per partition, 6,697 at the top) | link-so-9, top-so-5 |

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | architecture, units and pipelines, latency rules, floorplan, clocks, power |
| doc/interface.rst | ports, registers and visible behaviour, for verification |
| doc/design_review.rst | review findings with their fixes and covering tests, known weaknesses |
| doc/integration.rst | views, pin timing, clock and reset requirements for chip integration |
| runs/ | run table and the records of the runs that decided something |

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, Python 3 and the IHP
SG13G2 kit under `$PDK_ROOT` (`make model` also needs Debian's `rumur`).
`build/` holds every generated file and may be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the flow of `jrx_link` through global placement (stopping on an
unconstrained endpoint, an SDC name that matches nothing, an illegal macro or
an unconnected supply), the floorplan check, and `signoff run --early` on
both levels.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level to GDS, `signoff run` on both levels, then every script below on the routed netlists |
| `make handoff` | GDS, netlist, SPEF (slow, fast) and constraints of both levels, LEF and Liberty of jrx_link, in build/handoff |
| `make link-final`, `make link-views` | jrx_link to routed database and GDS; its LEF and Liberty views, one corner per session |
| `make top-final` | jrx_top to routed database and GDS on the partition views |
| `make top-picture` | the layout picture of the routed top |
| `make check-clock-switch` | netlist simulation, 50 clock switches each way with dev_clk_b running, stopped, and stopped while selected |
| `make check-reset-x` | four-state reset simulation of the netlists |
| `make check-scan-shift` | scan shift simulation through every chain |
| `make check-flat-timing` | flat timing of both levels from their netlists and extracted parasitics, every mode, slow and fast, with pin-referenced inputs |
| `make check-clock-targets` | core_clk and rx_clk insertion and skew over every register of both levels |
| `make check-layout-targets` | partition utilization at RTL freeze and channel widths |
| `make check-resync` | 20 resynchronizations per mode on the routed netlists |
| `make model` | reference model self-test and the Murphi models (outside CI) |

Each check has a `-fault` target that feeds it a bad input and must fail.
`make signoff` and `make handoff` have not yet been run end to end from a
clean checkout; the figures above come from their steps run one by one on
the same build (runs/freeze_pass.rst).
