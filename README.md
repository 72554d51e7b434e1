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

Release 1.3.2 is commit b407681, and it is **signed off**. It mends two
faults of release 1.3.1. BIST_START now sets RESYNC, so a symbol that the
framers pause across BIST resumes on zero coefficients at the next group
instead of on the running values from before BIST. And the scan shift mode
now times `scan_en` against its budget at both levels, where every mode had
held it constant. Both levels are laid out again by their own flows, with the
outline, every pin and the partitions' SRAM placement of release 1.3.1 (the
register FULL_SCALE of release 1.3 is part of the RTL now). Its release run
r32 (`make signoff` from a fresh clone of that commit with an empty build
folder, 8 threads) gave SIGNOFF PASS for `vce_partition` and `housefly_vce`
(30 and 31 passed, DRC, LVS, the power goal and the record included), every one of our own
checks passed (flat timing 82, clock report 58, area 5, floorplans 17, 13 and
14, scan shift 8 and 36, reset 20 and 20, BIST IR 11, counted power, port
traces, the forced gather mismatch and the one-lane build), and the run
exited 0. `make handoff` (43 files, 162 SDC readbacks) and `make check-views`
(30 passed) then passed, and `git status` was empty after all three, so every
handed file names the commit alone. `signoff/pending` is empty. The outline is 1,245.6
x 2,090.34 um for the partition and 5,114 x 2,557 um for the top.

Releases 1.3.1 (commit c0594d7, run r30), 1.3 (092209b, r27) and 1.2 (dcbab43,
r23) are signed off too. Releases 1.3 and 1.3.1 were a function ECO on
release 1.2's routed top. Its make includes, script, patches and sign-off
configuration (`eco/`, `flow/housefly_vce/eco_function.*`,
`flow/housefly_vce/eco_picture.tcl`, `checks/base.mk`,
`signoff/housefly_vce_eco.toml`) stay in the tree outside the build and CI,
and run at commit c0594d7.

Every figure below comes from run r32 at commit b407681, apart from the
placement slack, which is from the flows' own reports of the same build.

| Target | Specification | `vce_partition` | `housefly_vce` / flat |
|---|---|---|---|
| Power, sustained workload, typical corner (sign-off) | whole design 74.0 mW | 13.381 mW | 7.93 mW own, 61.46 mW whole |
| Power with the SRAMs' reads and writes counted (`make check-macro-power`) | whole design 74.0 mW | 14.648 mW | 10.95 mW own, 69.54 mW whole |
| Clock `clk`, setup slack at slow corner, 5% OCV | 9.435 ns, slack >= 0 | +1.030 ns | +0.484 ns / +0.485 ns |
| Hold slack, slow and fast corners | >= 0 | +0.051 ns | +0.082 ns / +0.052 ns |
| `scan_en` in shift (40% of 40 ns), setup slow and hold fast | slack >= 0 | 18.739 ns, 0.105 ns | 12.243 ns, 0.175 ns / 12.099 ns, 0.176 ns over 11,791 enable pins |
| Setup slack at placement (slow, ideal clock) | -0.47 ns or better | -0.386 ns | -0.032 ns |
| Tone interval, sustained workload | 8 cycles | 8 | 8 |
| Tone rate | 13.24 M tones/s | | 13.25 M tones/s |
| Latency, port to port | 12 cycles + interval, fixed | 20 in every run | 20 in every run |
| Ports against release 1.2, every clk cycle of every run of 1.2's bench | unchanged but for `0x02C` | | 8 of 9 runs identical, `registers` equal but for the 20 cycles that answer `0x02C` |
| Clock insertion, flat, every flop and SRAM pin | 5.1 ns | | 3.542 ns |
| Skew over all core-clock sinks, both levels | 0.6 ns | | 0.484 ns (slow), 0.254 ns (fast) |
| Partition clock entry, each placement | 1.8 ns budget | | 1.409 to 1.435 ns |
| Partition port budgets, four placements, both corners | hold in all four | | 56 of 56, least margin 1.304 ns setup, 0.092 ns hold |
| Hold buffers and delay cells, share of cell area | under 10% | 2.55% | 6.18% top alone, 2.91% whole design |
| Partition utilization | 54% | 54.18% | |
| Static IR drop per rail (1.5% each level) | 3% | 0.049% (workload), 0.077% under BIST, estimate | 0.123% |
| Outline | 2:1 | 1,245.6 x 2,090.34 um | 5,114 x 2,557 um |
| Plain channels between partitions | 40 um | | 29.76 to 30.24 um |
| Cells, placed | about 79,000 flat | 16,350 | 9,149 own, 74,549 flat |
| SRAMs | 18 | 4 | 2 (18 flat) |
| DRC, LVS, antennas | clean | clean | clean |
| Coverage, lines and branches | 90% | 99.7%, 98.6% | 99.9%, 98.6% |
| Mutants caught | sign-off's bar | 93.3% | 96.7% |

Sign-off figures are from `signoff run` at both levels; flat, clock, budget,
area, BIST IR, port trace and counted power figures from our own scripts in
`checks/` (`make check-flat`, `check-clock`, `check-area`, `check-ir-bist`,
`check-port-traces`, `check-macro-power`). The per-level `scan_en` figures
come from OpenROAD's timer on each level's sign-off inputs (runs/r31). The
whole design's power is the top's own cells plus four partitions. Sign-off's
power check weighs an SRAM's enables as if independent, which with this
design's enables drops most of the SRAMs' real reads and writes. Our count of
them from the same activity gives the second power row, and both rows meet
the goal. The placement slack at the partition lies on the `rst_n` recovery
paths into `u_base`. The top's worst setup path is `tone_in_valid` to the
broadcast register in the middle of the strip. The IR drop under BIST rests on
the typical corner only and is an estimate. The cell estimates of the plan
(17,000 per partition, 11,000 of the top's own) were written before the RTL;
the design is not padded to reach them, and runs/r01_first_synthesis.rst
records the counts.

## Closed and open

Closed for release 1.3.2, in the release run r32 at commit b407681:

* RESYNC after BIST. The bench run `bist_pause` pauses the framers across
  BIST after tone k - 1 (k = 10, 3 and 28) and resumes with tone k. On the
  RTL of release 1.3.1 it fails (STATUS in cycle R + 1 reads `0x00000113`,
  and tones k to 31 give nonzero outputs); with the mend it passes, with
  tones k to 31 dropped and zero outputs until the coefficients are loaded
  again. Every earlier run passes unchanged (runs/r31).
* `scan_en` in shift, at both levels and flat, with the figures in the table.
  No path missed, so no repair beyond the flows' own was needed. The flat
  run's new check that every scan enable pin is timed was seen to fail with
  the old constraints.

CI passed at commit b407681 (`bash .ci/run`, empty HOME).

Open: nothing for release 1.3.2.

Nothing is in `signoff/pending`. Three mutants survive, none below sign-off's
bar, the same as in the earlier releases:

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
  port agrees with the RTL in every cycle of the sign-off runs of release
  1.3.1, so no port can show it (runs/r28_release_1_3_questions.rst).

## Building

`build/` is a link to a cache folder, made by hand and never committed:

    mkdir -p /var/cache/housefly/build && ln -s /var/cache/housefly/build build

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: CI, which calls `make ci` (about 15 minutes) |
| `make signoff` | both levels from RTL to GDS, both sign-off runs, and our own checks (one to two hours, most of it the top's DRC) |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF, SDC and scan chains of both levels, the clock reports and a manifest, in `build/handoff` |
| `make check-views` | after `make handoff`: the top timed from the handed views, against sign-off |
| `make bench`, `make bench-one-lane`, `make bench-gather-mismatch` | the testbench on RTL, the one-lane build's run, and the gather mismatch forced inside the testbench |
| `make check-port-traces` | every run of release 1.2's bench on the RTL of release 1.2 (`PORT_TRACE_REF`, dcbab43) and on the current RTL; fails unless every top-level port agrees in every clk cycle, apart from the answers to `0x02C` for as long as the slave holds them (about 20 seconds) |
| `make check-macro-power` | after `make signoff`: the SRAMs' clock-pin power counted from their reads and writes, and the whole design against the power goal |
| `make part-route`, `make top-route` | one level's flow, stage by stage |
| `make pictures` | the layout pictures in `doc/images` |

Every stage is redone only when the contents of its inputs change. `make ci`
runs the sign-off command's function checks (bench, coverage, mutants) of
both levels, the partition's flow through placement with its equivalence
check and placement gate, the early sign-off runs of both levels and the
floorplan checks.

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
