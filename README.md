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

Not signed off. Both levels have been taken to GDS and through a full
`signoff run`; neither gives SIGNOFF PASS. Every miss stands in
`signoff/pending` with its figure. RTL freeze is not declared.

- Closed: RTL of every unit at full size (MON_COUNTERS = 10), the
  specification and interface, the reference model and two Murphi models,
  the top-level testbench (11 runs, 9 passing), constraints for both levels
  in mode_a, mode_b and shift, both levels placed, routed and streamed with
  0 DRC markers and clean LVS, scan chains stitched, the netlist checks for
  clock switching, four-state reset and scan shift.
- jrx_link: every layout, timing, decks and logic check passed in sign-off
  run 4. The function checks (bench, gate simulation, coverage, mutants)
  stop on the two failing testbench runs, and rx_clk skew inside the
  partition (0.505 ns) uses the whole lane tree budget.
- jrx_top: misses on the DDR output window (mode B setup, which the locked
  out_clk uncertainty makes unreachable, and the hold edge), sysref hold and
  port skew, two fast-corner scan hold paths, 292 unreviewed crossings, and
  the function checks as above.
- Open: flat timing across the levels, pin-referenced timing of sysref and
  rx_data (review case S2), the 20-resynchronization measurement as a
  netlist script, insertion and skew scripts, coverage, RTL freeze.

The figures below come from the RTL of commit f3d9a3f, built with the flow
of commit d5ae5b8, and from the runs named in each row (records in runs/).
The testbench figures are those of CI on the same RTL.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Samples per link in 1,000 core cycles | at least 1,000 | 1,000 | testbench, workload |
| Release to pin at zero sample delay | at most 16 core cycles | 12 | testbench, workload |
| Spread of SYSREF-to-first-sample count, 20 resyncs | 0 | 0 in mode A and mode B | testbench, resync_a, resync_b |
| jrx_link setup, mode_a, slow | 0 ns | +0.317 ns | link-so-4 |
| jrx_link hold, fast | 0 ns | +0.030 ns | link-so-4 |
| rx_clk skew inside the partition | 0.5 ns with the top | 0.505 ns | link-so-4 |
| jrx_top setup, mode_a / mode_b | 0 ns | +0.054 / -0.273 ns (DDR) | top-so-1 |
| jrx_top hold, any corner | 0 ns | -0.290 ns (sysref, slow) | top-so-1 |
| core_clk insertion and skew across partitions | 5.1 ns, 0.8 ns | 4.32 ns, 1.02 ns | top-so-1 |
| Partition utilization at placement | 53% | 53.0% (60.3% routed) | place-1, link-so-4 |
| Channels between partitions | at most 25 um | 24.96 um | place-1 |
| Static IR drop, partition / top | 1.5% / 1.5% | 0.19% / 0.32% | link-so-4, top-so-1 |
| DRC markers, partition / top | 0 | 0 / 0 | link-so-4, top-so-1 |
| Glitch-free multiplexer, 50 switches each way | no phase under 3.636 ns | 3.636 ns shortest | check-clock-switch |
| Cells, 4 x jrx_link + jrx_top | about 57,000 | 45,142 placed logic cells | place-1 |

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

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
flow of `jrx_link` through global placement (stopping on an unconstrained
endpoint, an SDC name that matches nothing, an illegal macro or an unconnected
supply), the floorplan check, and `signoff run --early` on both levels.

Other targets:

| Target | What it does |
|---|---|
| `make link-final` | jrx_link to routed database and GDS |
| `make link-views` | LEF and Liberty views of jrx_link, one corner per session |
| `make top-final` | jrx_top to routed database and GDS on the partition views |
| `make top-picture` | the layout picture of the routed top |
| `make check-clock-switch` | netlist simulation, 50 clock switches each way with dev_clk_b running and stopped |
| `make check-reset-x` | four-state reset simulation of the netlists |
| `make check-scan-shift` | scan shift simulation through every chain |
| `make model` | reference model self-test and the Murphi models (outside CI) |
