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

Release 1.3 added the register FULL_SCALE (`0x02C`), which flags the lines
whose precoded output reached full scale. It is made as a functional ECO on
the routed top of release 1.2: the partition and its views are unchanged, and
every cell of the top's release 1.2 layout stays where it is (`eco/`,
`flow/housefly_vce/eco_function.tcl`). Release 1.3.1 hands the same layout
off again from a clean checkout and answers release 1.3's open questions
with tests and mended checks; no cell changed. Release 1.3.1 is commit
c0594d7, and it is **signed off**. Its release run r30 (`make signoff` from a
fresh clone of that commit with an empty build folder, 8 threads) gave
SIGNOFF PASS for `vce_partition` (30 passed) and SIGNOFF PASS for the ECO's
top `housefly_vce_eco` (32 passed, the frozen layout, the power goal, the
record, DRC and LVS included). Every one of our own checks passed (the
release 1.2 digests 10 of 10, flat timing 78, clock report 58, area 5,
floorplans 17, 13 and 14, scan shift 8 and 36, reset 20 and 20, BIST IR 11,
counted power, port traces, the forced gather mismatch and the one-lane
build), and the run exited 0. `make handoff` (43 files, 162 SDC readbacks)
and `make check-views` (30 passed) then passed, and `git status` was empty
after all three, so every handed file names the commit alone. The top's DEF
has release 1.3's digest. An earlier release run r29 at commit 104e6b8
passed too, but its hand-off SDC named other reference registers than
sign-off, which commit c0594d7 mends. Release 1.3 is commit 092209b (run r27), and
release 1.2 is commit dcbab43 (run r23), both signed off. `signoff/pending`
is empty. The outline is the frozen one: 1,245.6 x 2,090.34 um for the
partition and 5,114 x 2,557 um for the top.

The ECO, as sign-off's frozen check counts it against release 1.2's routed
top in run r30: cells_added 363, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 724. Every figure below comes from run r30 at
commit c0594d7, apart from two rows. The placement slack is from release
1.2's flow (run r22), which release 1.3 runs unchanged, and the placed cells
are release 1.2's counts, whose layouts run r30 rebuilt with the same
digests, plus the ECO's 363.

| Target | Specification | `vce_partition` | `housefly_vce` (1.3) / flat |
|---|---|---|---|
| Power, sustained workload, typical corner (sign-off) | whole design 74.0 mW | 13.442 mW | 8.02 mW own, 61.79 mW whole (61.76 in 1.2) |
| Power with the SRAMs' reads and writes counted (`make check-macro-power`) | whole design 74.0 mW | 14.715 mW | 11.04 mW own, 69.90 mW whole |
| Clock `clk`, setup slack at slow corner, 5% OCV | 9.435 ns, slack >= 0 | +0.905 ns | +0.432 ns / +0.432 ns |
| Hold slack, slow and fast corners | >= 0 | +0.047 ns | +0.049 ns / +0.047 ns |
| Setup slack at placement (slow, ideal clock), release 1.2's flow (r22) | -0.47 ns or better | -0.386 ns | +0.057 ns |
| Tone interval, sustained workload | 8 cycles | 8 | 8 |
| Tone rate | 13.24 M tones/s | | 13.25 M tones/s |
| Latency, port to port | 12 cycles + interval, fixed | 20 in every run | 20 in every run |
| Ports against release 1.2, every clk cycle of every run of 1.2's bench | unchanged but for `0x02C` | | 8 of 9 runs identical, `registers` equal but for the 20 cycles that answer `0x02C` |
| Clock insertion, flat, every flop and SRAM pin | 5.1 ns | | 3.527 ns |
| Skew over all core-clock sinks, both levels | 0.6 ns | | 0.460 ns (slow), 0.223 ns (fast) |
| Partition clock entry, each placement | 1.8 ns budget | | 1.388 to 1.396 ns |
| Partition port budgets, four placements, both corners | hold in all four | | 56 of 56, least margin 0.640 ns setup, 0.081 ns hold |
| Hold buffers and delay cells, share of cell area | under 10% | 2.58% | 6.38% top alone, 2.96% whole design |
| Partition utilization | 54% | 54.18% | |
| Static IR drop per rail (1.5% each level) | 3% | 0.051% (workload), 0.077% under BIST, estimate | 0.088% |
| Outline | 2:1 | 1,245.6 x 2,090.34 um | 5,114 x 2,557 um |
| Plain channels between partitions | 40 um | | 29.76 to 30.24 um |
| Cells, placed | about 79,000 flat | 16,299 | 8,932 own in 1.2 and 363 added by the ECO, 74,128 + 363 flat |
| SRAMs | 18 | 4 | 2 (18 flat) |
| DRC, LVS, antennas | clean | clean | clean |
| Coverage, lines and branches | 90% | 99.7%, 98.6% | 99.9%, 98.6% |
| Mutants caught | sign-off's bar | 93.3% | 96.7% |

Sign-off figures are from `signoff run` at both levels; flat, clock, budget,
area, BIST IR, port trace and counted power figures from our own scripts in
`checks/` (`make check-flat`, `check-clock`, `check-area`, `check-ir-bist`,
`check-port-traces`, `check-macro-power`). The whole design's power is the
top's own cells plus four partitions. Sign-off's power check weighs an SRAM's
enables as if independent, which with this release's enables drops most of
the SRAMs' real reads and writes. Our count of them from the same activity
gives the second power row, and both rows meet the goal. The placement slack
is from the flows' own timing at placement, and at the partition it lies on
the `rst_n` recovery paths into `u_base`. The top's worst setup path is the
bound on the `rst_n` port's wire, not a register path. The IR drop under BIST
rests on the typical corner only and is an estimate. The cell estimates of the
plan (17,000 per partition, 11,000 of the top's own) were written before the
RTL; the design is not padded to reach them, and runs/r01_first_synthesis.rst
records the counts.

## Closed and open

Closed for release 1.3.1, all in the release run r30 at commit c0594d7:

* A clean hand-off. `make signoff` no longer rewrites `runs/signoff.csv` but
  holds the figures to it, so the checkout stays clean, and every handed
  file's header and the manifest name the commit alone (see Release runs).
* Flat hold. Release 1.3's flat worst hold of +0.049 ns and release 1.2's
  +0.020 ns at `upd_ready` came from the reference register that the flat
  run picked for the port delays: after the ECO it picked a partition
  register that shares four trunk buffers with `upd_ready`'s register,
  which added 0.034 ns of pessimism removal. The flat run and the hand-off
  SDC now use the registers that the top's sign-off timed, and the flat run
  reads +0.047 ns at `upd_ready`. Sign-off's timer, with the same register,
  puts that port above its worst hold of +0.049 ns, so the router's timer
  is about 2 ps more pessimistic there. No path misses, so no cell changed
  (runs/r28_release_1_3_questions.rst, runs/r29_release_1_3_1.rst).
* Tests that release 1.3 left to its review: full-scale tones next to cycle R
  of BIST_START and `rst_n` in every phase of a FULL_SCALE clear (the bench
  run `full_scale_events`), and a gather mismatch forced inside the
  testbench (`make eco-gather-mismatch`). All pass. `make
  check-port-traces` still passes against release 1.2.
* The clock and budgets. The least budget margins are 0.640 ns of setup and
  0.081 ns of hold (the gather of `u_part2`, fast corner). `u_part3`'s
  entry moved 1 ps because a reset net that the ECO routed again runs beside
  its trunk net and adds 1.1 fF to it.
* The floorplan and scan check runs on the ECO's routed DEF and chain list as
  well as on release 1.2's placed DEF, with the blocks' keep-outs and the
  routed layers.
* The top's GDS is written without dates, so a rebuild gives the same bytes.

CI passed at commit c0594d7 in 9 minutes (`bash .ci/run`, empty HOME); the later commits
change run records and documents.

Open: nothing for release 1.3.1.

Nothing is in `signoff/pending`. Three mutants survive, none below sign-off's
bar, the same as in releases 1.2 and 1.3 (no mutant of the new logic
survives):

* In the partition's BIST collar, mutant 16 (a mismatch flag without reset):
  it changes only a value that every start clears before anything reads it
  (runs/r16_release_1_0.rst, where it was mutant 14).
* In the partition's SRAM wrapper, mutant 29 (the functional read strobe of
  `u_delta1.read_q` stuck at 1): the read register then loads in every cycle
  as it did in release 1.1, which holds the same word, so no port shows it.
  Only the power check would (runs/r22_release_1_2_candidate.rst).
* In the top's update unit, mutant 2 (`coef_wr_valid` without reset). Our
  own build of the testbench (`make bench`) kills it with a rule on the
  partition pins (define `PARTITION_PINS`), and sign-off's build leaves that
  rule out: its command line defines only `FUNCTIONAL` and `UNIT_DELAY`. A
  cycle log of the mutant shows `u_part0` taking a word of zeros with
  `coef_wr_ready` high in the first cycle of the top's reset, but the
  partition's `rst_n` pin falls at the edge that ends that cycle and clears
  its write register, so no SRAM sees a write. With the mutant, every top
  port agrees with the ECO's RTL in every cycle of all ten sign-off runs, so
  no port can show it (runs/r28_release_1_3_questions.rst).

## Building

`build/` is a link to a cache folder, made by hand and never committed:

    mkdir -p /var/cache/housefly/build && ln -s /var/cache/housefly/build build

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: CI, which calls `make ci` (about 15 minutes) |
| `make signoff` | both levels from RTL to GDS, release 1.2's top rebuilt and the ECO on it, the partition's and the ECO top's sign-off runs, and our own checks (one to two hours, most of it the top's DRC) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF, SDC and scan chains of both levels, the clock reports and a manifest, in `build/handoff` |
| `make check-views` | after `make handoff`: the top timed from the handed views, against sign-off |
| `make bench`, `make bench-one-lane` | the testbench on RTL, and the one-lane build's run |
| `make check-port-traces` | every run of release 1.2's bench on the RTL of release 1.2 (`PORT_TRACE_REF`, dcbab43) and on the ECO's RTL in `build/eco/source` (`PORT_TRACE_NEW_DESIGN`, `eco/design.json`); fails unless every top-level port agrees in every clk cycle, apart from the answers to `0x02C` for as long as the slave holds them (about 20 seconds) |
| `make check-macro-power` | after `make signoff`: the SRAMs' clock-pin power counted from their reads and writes, and the whole design against the power goal |
| `make part-route`, `make top-route` | one level's flow, stage by stage |
| `make pictures` | the layout pictures in `doc/images` |
| `make eco-route eco-views` | release 1.3: synthesis of the patched RTL, the function ECO on the routed top of release 1.2, its GDS, pictures and views, in `build/housefly_vce_eco` |

Every stage is redone only when the contents of its inputs change. `make ci`
runs the sign-off command's function checks (bench, coverage, mutants) of the
partition, release 1.2's top and the ECO's top, the partition's flow through
placement with its equivalence check and placement gate, the early sign-off
runs of every level (the ECO's top on its synthesized netlist) and the
floorplan checks. Release 1.3's changed RTL, testbench and model are the
patches in `eco/`; `make eco-source` applies them to a copy in
`build/eco/source`, and `rtl/`, `tb/` and `model/` stay those of release 1.2,
from which the flow rebuilds the ECO's start.

### Release runs

A release is signed off by one run from a fresh clone of the release commit
with an empty build folder:

    git clone URL housefly && cd housefly && git checkout COMMIT
    mkdir -p /var/cache/housefly/release && ln -s /var/cache/housefly/release build
    make signoff THREADS=8 && make handoff && make check-views && git status --short

`make signoff` holds every level's main figures to `runs/signoff.csv` (the
sign-off command's record check, within 2%) and writes nothing into the
checkout, so `git status` stays empty and the header line of every handed
file and the manifest name the commit alone. A change that moves the
recorded figures is followed by `make signoff SIGNOFF_RECORD=--record`, which
rewrites `runs/signoff.csv`, and the file is committed before the release
run.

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
* `doc/release_notes.rst`: what each release contains
* `runs/`: the run table and a record of each run that decided something
