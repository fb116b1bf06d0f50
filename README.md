# sqm_chip

sqm_chip is the chip-shape reconstruction engine of a GNSS signal-quality
monitor, built as a full IHP SG13G2 chip with a pad ring of 65 pads, seal
ring and fill. It takes 8-bit I and Q samples from an external ADC at up to
30 Msps, wipes off the carrier of 16 tracked GPS L1 C/A satellites and
accumulates the samples into histograms of the chip shape around every code
transition, in eight 512 x 32 two-port SRAMs. A reference receiver steers
the channels over a daisy-chained register ring and reads prompt
correlations and histogram frames from a 16-bit bus with a forwarded 60 MHz
clock. The core runs at 120 MHz.

**Release 1.3.4, signed off under the release bars.** Release 1.3.4 is
commit `f7e67d7`: release 1.3.3 (`987a9b2`) with a power grid that lays no
TopVia2 via under a supply pad's own joined pin shapes, and with the kit's
main and maximal DRC rule sets run over the whole die by `make signoff`.
RTL, testbench, constraints, netlist, placement and signal routing are
those of release 1.3.3; the routed DEF (sha256 `0f19af091d61`) differs from
release 1.3.3's (`04556e947a79`) by 18 vias of the supply nets. Release
1.3.3's GDS breaks the kit's `TV2.a` (TopVia2 width) and `TV2.b` (TopVia2
space) in all 12 supply pads, where those vias stood across the pads' own
cuts ([runs/s24_ring_drc.rst](runs/s24_ring_drc.rst)); release 1.3.4
replaces it.

One `make signoff` from a clean clone of that commit (run S25, 148
minutes) built the layout, passed every own check, the kit's DRC on the
whole die among them, and gave **SIGNOFF PASS (31 checks)**, the lock check
among them ([runs/s25_release.rst](runs/s25_release.rst)). Its timing,
power, size and IR figures equal release 1.3.3's within the reports'
rounding. The chip does the work of release 1.2 at **42.4 mW** at the
workload, 42.1% below release 1.2's 73.2 mW. The ports, the register map
(version 0x02) and the pin order and positions are those of release 1.3.
CI (`.ci/run`) passed on a clean clone of `f7e67d7` in 33.5 minutes (run
S26), beside S25. The commits after `f7e67d7` change only documents, run
records and comments.

The kit's DRC (`make kit-drc`, [checks/README.rst](checks/README.rst),
section 12) cuts the final GDS into the four sides of the pad ring and 24
tiles of the core, each with a 30 um halo and its shapes and instances
kept whole, and runs the kit's
`run_drc.py` on each with the main rule set (37 tables) and the maximal
rule set, in the kit's deep mode, with the pads', macros' and cells' own
shapes in place. Any marker fails it, and so does a part whose rule sets
did not all finish. A marker that the deep run reports inside a cell of the
kit's libraries counts when a flat run of a small window around it makes
it too: the deep runs report `M2.c1` at two Via1 cuts in each of the two
row decoders of four of the eight SRAMs, which no flat run and no run of
the kit's SRAM alone makes.
The sign-off command's own DRC still runs the main rule set alone on this
die and takes the pads as black boxes.

Release 1.3.2 brought the testbench that takes the clock grade as a
parameter and the formal proofs of the power-only clock gates, release
1.3.3 the timing constraints whose crossing bounds follow the `clk` period
and the documents corrected against the RTL
([doc/release_notes.rst](doc/release_notes.rst), sections 4 to 7). The
bench derives the slot of four `clk` cycles, the sample rate and the
readout period from `+period_ns`, states every clk-bound time of its cases
in slots, picks the case set written for its period and measures the
sustained rate: 30.001 Msps at 8.333 ns and 40.000 Msps at 6.25 ns, the
`clk` of the next speed grade. At 6.25 ns every bench run, the saturation
run and the gates held shut and open pass on the RTL (S17), and the bench
runs and the saturation run pass on the synthesized netlist (S25); every
gate held shut and the 33 power-only gates held open passed on release
1.3.2's netlist (S17). 32 of the 33 power-only clock gates are proved
formally at their units; `u_cg_command` stays undecided.

Releases 1.3.3 (commit `987a9b2`, run S20), 1.3.2 (`467a289`, S18), 1.3.1
(`044dfe1`, S15 with S16), 1.3 (`e1f1a68`, S12), 1.2 (`f3bdd10`, S11) and
1.1 (`842a2c0`, S9) are built by `make signoff` in a checkout of their own
commits. Releases 1.3.3 to 1.3.1 run the sign-off command with
`--release`, release 1.3 without it, and release 1.2 rebuilds release 1.1
first and applies its metal-only change (the targets of `eco.mk`, kept for
that purpose and called by neither `make ci` nor `make signoff`). A whole
run needs 60 GB of free disk (15 GB in `build/`, 45 GB in `/var/tmp` for
the copies of the planted faults); `make signoff` checks that first and
stops with the figure when the disk is short.

![Routed layout of release 1.3.4, run S25; the picture that make pictures drew of it is byte for byte S20's](runs/s20_routed.png)

## Targets and results

Each row gives a target of the specification against the figure measured
in the release run of release 1.3.4, S25 ([runs/s25_release.rst](runs/s25_release.rst)),
one `make signoff` from a clean clone of commit `f7e67d7`, which ran the
sign-off command with `--release`, the kit's DRC on the whole die and every
own check. The gate checks at 6.25 ns on release 1.3.2's RTL and netlist
are S17 ([runs/s17_grades.rst](runs/s17_grades.rst)). Release 1.3.3's
figures (S20) are in [runs/s20_release.rst](runs/s20_release.rst) and
release 1.2's (S11) in [runs/s11_release.rst](runs/s11_release.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 120 MHz (8.333 ns), setup at slow 1.08 V 125 C with 5% OCV, at least +0.60 ns | +0.900 ns worst setup, every mode and corner | S25 slack |
| Readout clock `rd_clk` (`clk_rd`) | 60 MHz (16.667 ns) | met, worst `clk_rd` setup +1.869 ns | S25 slack |
| Sample clock `adc_clk` | 30 MHz (33.333 ns) | met, worst +15.454 ns | S25 slack |
| Ring clock `ring_clk` | 10 MHz (100 ns) | met, worst +41.517 ns | S25 slack |
| Hold at fast 1.32 V -40 C | at least +0.06 ns in both modes | +0.084 ns (func), +0.084 ns (shift) | S25 slack |
| Port budgets | `adc_i`/`adc_q` 14 ns, ring 50 ns, `rd_*` 7.5 ns into 10 pF | met at every corner; `rd_data` output setup +4.354 ns | S25 slack, electrical |
| Modes | func and scan shift (20 MHz) | both timed at all three corners | S25 slack, corners |
| Scan chains | 8, balanced within 10% | 8 chains of 1,456 to 1,458 flops, flushed through the routed netlist | S25 `make scan-shift`, check-layout |
| Clock gates | one per lane and one on the readout, and one on each bank written seldom | 188 gates, each held shut fails a testbench run; held open, 154 fail a run, the 33 power-only gates of section 6.1 pass, `u_cg_frame_count` not judged; 32 of the 33 power-only gates proved at their units, `u_cg_command` undecided; every gated register takes a clock of the SDC | S25 `make gate-shut`, `make gate-open`, `make gate-proofs`; S25 crossings, clocks |
| Clock-gate enables | timed in every mode and corner | worst setup +3.114 ns (slow), worst hold +0.205 ns (fast), at the enables of all 188 gate cells | S25 `make gate-enable` |
| Epoch and reset | synchronized | `epoch` through one synchronizer into `adc_clk`, `rst_n` through reset synchronizers, no unlisted crossing | S25 crossings |
| Die outline | at most 8,370,000 um2 (3.10 x 2.70 mm) | 8,289,000 um2 (3.07 x 2.70 mm) | S25 goals |
| Notch | north-east sixth of the core, empty | 16.6% of the core, no cells, rows, grid or wires | S25 check-layout |
| Utilization | 52% of the free area | 50.9% placed, 54.4% routed (55.7% with spares), ceiling 55%; densest 100 um window 76.2%, limit 77.5% | S25 check-floorplan, check-layout |
| Pads | signals by side; 12 core and 8 I/O supply pads | 65 pads on their sides (22 W, 25 E, 14 S, 4 N) in release 1.2's order, pin table generated again | S25 check-layout, pins-check, [doc/pins.rst](doc/pins.rst) |
| Routing layers | signals Metal2 to Metal5, supplies to TopMetal2 | 0 nets above Metal5 | S25 routing, S25 check-layout |
| Static IR drop | at most 1.6% at the workload's power | 0.1895% VDD, 0.171% VSS, fed at the bond pins | S25 ir |
| Decap | at least 4% of cell area, every region | 4.44%, in all 83 logic bins of 200 um | S25 check-layout |
| Spare cells | about 2%, a group within 200 um of every flop, inputs tied | 2.16% in 77 groups with two a21oi each, each moved to the emptiest density window its flops allow, farthest flop 181.2 um, every input tied | S25 check-layout |
| Antennas | none | none | S25 antenna |
| Metal density | 35 to 60% global, 25 to 75% in 800 um windows | every layer and window within the rules | S25 drc |
| DRC with pads, seal ring and fill | clean | 0 markers from the sign-off command (main rule set, pads as black boxes), density within rules on every layer; the kit's main and maximal rule sets on the whole die: 0 markers of the die's own layout in the 4 pad-ring sides and 24 core tiles; 16 `M2.c1` markers of the deep runs inside the kit's SRAM row decoders, which the flat runs of their windows do not make, not counted | S25 drc; S25 `make kit-drc` |
| LVS with pads, seal ring and fill | clean | clean | S25 lvs |
| Throughput | 30 Msps sustained | 30.001 Msps measured at 8.333 ns; 40.000 Msps at 6.25 ns, the next grade, on the RTL and the netlist | S25 bench, `make bench`, `make bench-netlist` |
| Size | about 30,000 cells (ceiling 60,000) | 35,963 synthesized (45,035 in release 1.2), 52,155 placed | S25 size, placement |
| Power at the workload | at most 51.2 mW (30% below release 1.2) | 42.4 mW (estimate) | S25 power, goals |
| Mutants | at the release bars, by the own testbench: 85% of 30, 70% of 20 control | 86.7% (26 of 30), 85.0% (17 of 20), as in releases 1.3.1 and 1.3.2; mutant 31 caught by the saturation run, 11 proved equivalent in functional mode | S25 mutants, `make saturation`, tools/mutant_proofs |
| Planted faults | each case of the review and each port-changing survivor fails its run | 7 of 7 | S25 faults |
| Coverage | 90% lines and branches | 99.3% lines, 98.0% branches | S25 coverage |

## State

Closed: the specification, interface and register map (generated into
RTL, model, C header and register tables from one source), the bit-exact
reference model, the full RTL at four lanes with changes C5 to C7, the
self-checking testbench with twelve runs that go on with further cases, at
any `clk` period with a case set for 8.333 ns and 6.25 ns, the saturation
run beside it, the checks that hold each clock gate shut and open on the
RTL and shut on the netlist, the formal proofs of the power-only gates, the
gate-enable timing report, the timing constraints with a written reason
for every exception and bounds that follow the `clk` period, the flow from
synthesis to a GDS with pads, seal ring and fill, every check of the
sign-off command under the release bars with its planted faults, the
kit's main and maximal DRC rule sets on the whole die, and every own check,
all in S25. There is no pending list. The design review rows V36 to V48
([doc/design_review.rst](doc/design_review.rst)) each name their run; V41
leaves one gate unproved and one unjudged, as below. The runs leading there
are in [runs/runs.rst](runs/runs.rst).

Open, none of which the sign-off command judges:

- The kit's DRC runs deep; the `M2.c1` markers that its deep runs report in
  the kit's SRAM row decoders are not counted, since flat runs of their
  windows make none (S25A to S25C). The density rules are judged by the
  sign-off command's `drc` alone, and the sign-off command's `drc` still
  leaves the maximal rule set out on this die and takes the pads as black
  boxes.

- Mutant 31 (the saturation flag of channel 9) is caught only by the
  saturation run, which takes 1,398,102 samples of one integration, too
  long for the bench that the sign-off command repeats at gate level and
  for every mutant; the mutant check counts it as a survivor. Mutant 11
  (lane 1's gate held open in functional mode) is proved equivalent in
  functional mode, and 1, 98 and 102 at their units
  ([tools/mutant_proofs/README.rst](tools/mutant_proofs/README.rst)), but
  the sign-off command counts its own verdicts. Mutants 5 and 105 hold
  `lane_clk_en` at 1, which answers a NOW read a few cycles sooner inside
  the chip and is hidden at the pins only by the ring handshake; no proof
  of them converged, so they stay survivors.
- `u_cg_command` has no proof: its job needs the ring stage and did not
  converge in 26 minutes. The lane gate's proof rests on a proved fact of
  the readout whose job was not seen to fail on a planted fault, because
  any counterexample lies deeper than the 600 s that were given to it.
- `u_cg_frame_count` held open shows only after 65,536 frames, which no run
  reaches and no proof was set up for, so it is not judged.
- On release 1.3.2's synthesized netlist at 6.25 ns (S17) the gate-open
  check was stopped once the 33 power-only gates had passed every run: 42
  further gates failed a run as on the RTL and 113 were not run there.
  Neither gate check ran at 6.25 ns on this release's netlist.
- CI took 33.5 minutes beside S25 (S26), 30.4 minutes beside S20 (S21)
  and 43.7 minutes on a quiet machine for release 1.3.2 (S19), against
  21.0 for release 1.3.1; in S19
  the sign-off command's own builds of the testbench took about 24 minutes,
  in S21 its bench check ended after 9. The cause of the spread was not
  found.
- The routed utilization (54.4% of 55%) stands close to its ceiling, and
  the densest placement window (76.2% of 77.5%) near its limit.
- Power (42.4 mW) and IR drop are typical-corner figures with the kit's
  SRAM power model and no glitch power, so they are estimates. The timing
  of the 6.25 ns grade is not part of this release, though the constraints'
  crossing bounds now follow the `clk` period.

## Hand-off

- `make views` writes the GDS, LEF abstract, Liberty models at three
  corners, netlists, SPEF, the SDC of each mode and timing and IR excerpts
  into build/views/, with a manifest, and reads each view back.
- [doc/release_notes.rst](doc/release_notes.rst): what release 1.3.4 holds,
  how it is rebuilt, the pad positions moved in release 1.3, and what is open.
- [doc/pins.rst](doc/pins.rst): the 65 pads and the board timing.
- [doc/registers.rst](doc/registers.rst) and `sw/sqm_regs.h`: the register
  map. [doc/interface.rst](doc/interface.rst) and
  [doc/integration.rst](doc/integration.rst): behaviour at the ports and
  the host sequences, each with the testbench run that performs it.

## Use

The test command, which CI runs from an empty build folder:

    make ci

It checks the generated files (the case sets of both clock grades among
them) and runs the model tests. Then, in three job slots side by side, it
runs the sign-off command's lock, design, bench, coverage and mutant checks
in the first; takes the flow from synthesis to detailed placement, holds the
placed design to the floorplan, scan, decap and spare targets with a failure
demonstration, checks the pin table for drift, proves the placed netlist
equal to the RTL, runs the early sign-off check on the placed DEF, and runs
the scan-shift and four-state checks with their failure demonstrations in
the second; and runs the twelve bench runs on the RTL at 8.333 ns and at
6.25 ns, and the bench without a case set for its period, in the third.

`make signoff` runs everything else on the release layout: detailed route,
the GDS, the routed-layout check, the gates held shut and held open, the
load-mask proof, the power-only gate proofs, the saturation run, the
comparison of the bench with release 1.3.1, the bench and saturation run at
6.25 ns on the RTL and the netlist and the gate-enable timing, each with its
failure demonstration, the sign-off command with `--release` (its planted
faults included), in a fourth slot beside it the kit's DRC on the whole
die with its two failure demonstrations, and the hand-off views. The runs of the other grade take
`PERIOD_NS`, for example `make bench PERIOD_NS=6.25`, and write to folders
named after the period (`build/bench_6p25`). The table gives the target of
each check and which of the two commands runs it.

| Target | What it does | Run by |
|---|---|---|
| `make synth` ... `make dplace` | flow stages to detailed placement | ci, signoff |
| `make cts`, `make grt`, `make route`, `make gds` | clock tree, global and detailed route, the GDS with seal ring and fill | signoff |
| `make check-floorplan`, `make check-floorplan-test` | own checks on the placed layout, and their failure demonstration | ci, signoff |
| `make check-layout`, `make check-layout-test` | own checks on the routed layout, and their failure demonstration | signoff |
| `make equiv`, `make early` | equivalence with the RTL, sign-off constraints check on the placed DEF | ci |
| `make scan-shift`, `make fourstate` (and `-test`) | scan flush through every chain, four-state reset check | ci (placed), signoff (routed) |
| `make pins-check` | the committed pin table against the layout | ci, signoff |
| `make bench` | the twelve bench runs on the RTL at `PERIOD_NS` | ci (both grades), signoff (6.25 ns) |
| `make bench-netlist` | the twelve bench runs on the synthesized netlist | signoff (6.25 ns) |
| `make bench-grade-test` | the bench at a period without a case set, and with a set of another period, must fail | ci, signoff |
| `make bench-compare`, `make bench-compare-test` | the bench of release 1.3.1 beside this one at 8.333 ns, every changed line with its reason, and its failure on two changed lines | signoff |
| `make saturation`, `make saturation-test` | the saturation run beside the bench, and its failure on a copy without the flag | signoff (the run at both grades) |
| `make saturation-netlist` | the saturation run on the synthesized netlist | signoff (6.25 ns) |
| `make gate-shut`, `make gate-shut-test` | a testbench run with each clock gate held shut, and its failure demonstration | signoff |
| `make gate-open`, `make gate-open-test` | each clock gate held open against the power-only list of the specification | signoff |
| `make gate-shut-netlist`, `make gate-open-netlist` | the same on the synthesized netlist | run S17 (6.25 ns) |
| `make gate-proofs`, `make gate-proofs-test` | formal proof of each power-only gate at its unit, and each unit's job failing on a gate that is not | signoff |
| `make mask-delivery` | proof that each load-mask write is delivered once, and its failure on a bad copy | signoff |
| `make gate-enable`, `make gate-enable-test` | worst setup and hold at every gate enable from the sign-off timing | signoff |
| `make kit-drc` | `ring-drc`, `ring-drc-test`, `core-drc` and `core-drc-test` | signoff |
| `make ring-drc`, `make ring-drc-test` | the kit's main and maximal DRC rule sets on each side of the pad ring, and the check's failure on a via array laid across a supply pad's own cuts | signoff |
| `make core-drc`, `make core-drc-test` | the same rule sets on the die inside the pad ring in 24 tiles, and the check's failure on Metal3 faults planted in the core | signoff |
| `make space-check`, `make space-check-test` | free disk space before the run, and its failure on a need that no disk holds | signoff |
| `make function` | the sign-off command's function checks | ci |
| `make views`, `make pins` | hand-off views with read-back checks, pin table | signoff (views) |
| `make signoff` | the release: all of the above and the sign-off command with `--release` | |
| `make base`, `make eco`, `make eco-gds`, `make eco-masks` | the stages of release 1.2's metal-only change on a rebuilt release 1.1, kept for its record; they run in a checkout of release 1.2's commit `f3bdd10`, and neither `make ci` nor `make signoff` calls them | |

build/ is a link to a folder under /var/cache made by hand; CI makes its own.

## Tools

The sign-off command `signoff` is a tool that this project needs, and only
its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and the steps each one runs are in
[tools/README.rst](tools/README.rst). The machine also needs Verilator,
OpenROAD, KLayout, Python 3 with pytest and PyYAML, and the IHP SG13G2 kit
in `$PDK_ROOT`.

The register map is written once and every view is generated from it,
with a check that fails when a committed view drifts from the map, as the
background documents on register-map generation describe ("SystemRDL by the
example of PeakRDL: consistent registers in RTL, verification and
documentation", on one description for RTL, verification and documents;
"Axion-HDL Outputs", section Output Summary, on the outputs generated from a
single definition).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `sqm_regs_pkg.sv` is generated |
| regmap/ | the register map and its generator |
| model/ | bit-exact reference model |
| tb/ | self-checking top-level testbench and its case generator |
| tests/ | model tests, generated test cases, planted faults and bad inputs of the checks |
| constraints/ | SDC by mode |
| flow/ | one Tcl script per stage, settings, fill, views and layout checks |
| checks/ | scan-shift, four-state, clock gates held shut and open, gate-enable timing, load-mask proof, formal mutant proofs, the kit's DRC on the whole die |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | locked limits and the sign-off configuration with its planted faults |
| doc/ | specification, interface, registers, pins, integration notes, design review |
| runs/ | table of runs, records and report excerpts |
| sw/ | C headers for the host |
