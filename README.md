# Housefly-VCE

Housefly-VCE is the downstream vectoring precoder engine of an 8-port VDSL2
distribution-point chip. For every downstream tone it computes y = P·x over
the eight lines, with an 8x8 matrix of complex 12-bit coefficients that it
keeps compressed in SRAM. It runs at 105.984 MHz on IHP SG13G2 and takes a
tone every 8 cycles (13.25 M tones/s). The block `housefly_vce` holds four
placements of the hardened partition `vce_partition` (two victim lines and
four 1024x64 SRAMs each) over a strip with the tone broadcast, the output
gather, the coefficient update queue with two 256x64 SRAMs, the AXI4-Lite
registers and the memory BIST controller.

![housefly_vce, routed](doc/images/housefly_vce_small.png)

## Status

Both levels are routed to GDS, and one run of `make signoff` from a clean
checkout of commit efc4a3d gave SIGNOFF PASS for `vce_partition` and for
`housefly_vce`. Our own checks passed except the two items in
`signoff/pending`, which are listed under Open below. The RTL was frozen at
commit e1d8bc7, with the partition outline of 1,245.6 x 2,090.34 um and the
top die of 5,114 x 2,557 um; since then only a comment in
`rtl/vce_coef_fetch.v` has changed.

The figures below come from that run (build folder started empty, 8 threads)
unless the row says otherwise.

| Target | Specification | `vce_partition` | `housefly_vce` / flat |
|---|---|---|---|
| Clock `clk`, setup slack at slow corner, 5% OCV | 9.435 ns, slack >= 0 | +1.061 ns | +1.537 ns / +1.061 ns |
| Hold slack, slow and fast corners | >= 0 | +0.051 ns | +0.003 ns / +0.027 ns |
| Setup slack at placement (slow, ideal clock) | -0.47 ns or better | -0.197 ns | +1.433 ns |
| Tone interval, sustained workload | 8 cycles | 8 | 8 |
| Tone rate | 13.24 M tones/s | | 13.25 M tones/s |
| Latency, port to port | 12 cycles + interval, fixed | 20 in every run | 20 in every run |
| Clock insertion, flat, every flop and SRAM pin | 5.1 ns | | 3.577 ns |
| Skew over all core-clock sinks, both levels | 0.6 ns | | 0.495 ns |
| Partition clock entry, each placement | 1.8 ns budget | | 1.391 to 1.414 ns |
| Hold buffers, share of cell area | under 10% | 1.82% | 10.83% top alone, 2.72% whole design |
| Partition utilization | 54% | 54.15% | |
| Static IR drop per rail (1.5% each level) | 3% | 0.047% (workload), 0.253% under BIST, estimate | 0.055% |
| Outline | 2:1 | 1,245.6 x 2,090.34 um | 5,114 x 2,557 um |
| Plain channels between partitions | 40 um | | 29.76 to 30.24 um |
| Cells, placed | about 79,000 flat | 16,686 | 9,085 own, 75,829 flat |
| SRAMs | 18 | 4 | 2 (18 flat) |
| DRC, LVS, antennas | clean | clean | clean |
| Coverage, lines and branches | 90% | 99.7%, 99.3% | 99.8%, 98.9% |
| Mutants killed | sign-off's bar | 93.3% | 93.3% |

Sign-off figures are from `signoff run` at both levels; flat, clock, area and
BIST IR figures from our own scripts in `checks/` (`make check-flat`,
`check-clock`, `check-area`, `check-ir-bist`). The placement slack is from the
flows' own timing at placement (`make part-place top-place`). The IR drop
under BIST rests on the typical corner only and is an estimate. The cell
estimates of the plan (17,000 per partition, 11,000 of the top's own) were
written before the RTL; the design is not padded to reach them, and
runs/r01_first_synthesis.rst records the counts.

## Closed and open

Closed: the specification, reference model and test vectors; the RTL at full
size; the self-checking testbench (8 runs, coverage, mutants); constraints in
three modes at both levels; both flows from synthesis through scan, clock
trees, routing and GDS; the views for the top and for chip integration; the
whole sign-off run at both levels; flat timing with extracted parasitics in
every mode at both corners; the clock report against the budgets; scan shift
and four-state reset simulations on the netlists.

Open, each in `signoff/pending` with its figure:

* The top's own hold buffers take 10.83% of its cell area, over our
  own per-level reading of the 10% limit. The whole design, which the
  specification's flat limit reads, is at 2.72%. Most of the top's
  buffers pad its port registers, whose minimum delays count from the mean
  clock arrival.
* The partition's clock reaches its sinks over 0.315 ns from its pin,
  against the 0.3 ns of the plan's budget. The macro clock pins sit early by
  design, and the window over both levels meets the specification.

Five mutants in the BIST logic survive the bench; runs/r13_release_signoff.rst
lists them with their reasons. None changes what the ports show with the
kit's SRAM models, which never fail, but one of them (a staging collar that
makes no access and still reports a pass) is a weakness of the test.

## Building

`build/` is a link to a cache folder, made by hand and never committed:

    mkdir -p /var/cache/housefly/build && ln -s /var/cache/housefly/build build

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: CI, which calls `make ci` (about 5 minutes) |
| `make signoff` | both levels from RTL to GDS, both sign-off runs, and our own checks (about an hour) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, and the clock reports, in `build/handoff` |
| `make bench`, `make bench-one-lane` | the testbench on RTL, and the one-lane build's run |
| `make part-route`, `make top-route` | one level's flow, stage by stage |
| `make pictures` | the layout pictures in `doc/images` |

Every stage is redone only when the contents of its inputs change. `make ci`
runs the sign-off command's function checks (bench, coverage, mutants) at both
levels, the partition's flow through placement with its equivalence check and
placement gate, the early sign-off runs of both levels and the floorplan
checks.

## Tools

The project needs the `signoff` command, which judges what the flows build,
and the tools for synthesis, place and route, simulation and equivalence named
in `tools/README.rst` with their versions. OpenROAD's viewer draws the
pictures and runs the antenna check that the top's ECO stage acts on, KLayout
merges the top's GDS, Verilator lints the bench, and ImageMagick scales the
pictures. The IHP SG13G2 kit and OpenROAD's flow
platform for it are read from `$PDK_ROOT` and `$FLOW_HOME`.

## Documents

* `doc/spec.rst`: the specification, with the floorplan, clocking and budgets
* `doc/interface.rst`: ports and registers
* `doc/integration.rst`: notes for chip integration
* `doc/design_review.rst`: the design review table
* `runs/`: the run table and a record of each run that decided something
