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

**Release 1.3.1, signed off under the release bars.** Release 1.3.1 is
commit `044dfe1`: the RTL, constraints, flow and pin table of release 1.3
(`e1f1a68`), with the design's own testbench extended to the cases that the
design review left open and to the two mutant survivors that changed a
port, and with own checks that hold every clock gate open, run a histogram
word into saturation and read the clock-gate enable timing. One
`make signoff` from a clean checkout of that commit (run S15, 96 minutes)
rebuilt the routed layout of release 1.3 with the same sha256 and passed
every own check, every failure demonstration and every hand-off view, but
its sign-off command failed the `faults` check alone, because the fault
copies filled the disk. With old build folders removed, the whole sign-off
command with `--release` ran again on S15's build (run S16, 54 minutes)
and gave **SIGNOFF PASS (31 checks)** ([runs/s15_release.rst](runs/s15_release.rst)):
the own bench at 26 of 30 and 17 of 20 mutants, coverage at 99.3% of lines
and 98.0% of branches, every planted fault caught and nothing on a pending
list. The chip does the work of release 1.2 at **42.0 mW** at the workload,
42.6% below release 1.2's 73.2 mW, with clock gates on every register bank
that keeps its value in most cycles (188 gates, specification section 6.1).
The ports, the register map (version 0x02) and the pin order are those of
release 1.2. CI (`.ci/run`) passed on a clean clone of `044dfe1` in 21.0
minutes while S15 ran on the same machine (27 to 29 minutes at release
1.3).

Release 1.3 (commit `e1f1a68`, run S12, signed off under the ordinary
bars), 1.2 (commit `f3bdd10`, run S11) and 1.1 (commit `842a2c0`, run S9)
are built by `make signoff` in a checkout of their own commits; release
1.2's command rebuilds release 1.1 first and applies its metal-only change.

![Routed layout](runs/routed.png)

## Targets and results

Each row gives a target of the specification against the figure measured
in the release runs of release 1.3.1 ([runs/s15_release.rst](runs/s15_release.rst)):
S15, one `make signoff` from a clean checkout of commit `044dfe1`, which
ran every own check, and S16, the sign-off command with `--release` run
again on S15's build. S15 rebuilt the routed layout of release 1.3 (run S12,
[runs/s12_release.rst](runs/s12_release.rst)) with the same sha256, so the
layout figures are also S12's. Release 1.2's figures (S11) are in
[runs/s11_release.rst](runs/s11_release.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 120 MHz (8.333 ns), setup at slow 1.08 V 125 C with 5% OCV, at least +0.60 ns | +0.890 ns worst setup, every mode and corner | S16 slack |
| Readout clock `rd_clk` (`clk_rd`) | 60 MHz (16.667 ns) | met, worst `clk_rd` setup +1.964 ns | S16 slack |
| Sample clock `adc_clk` | 30 MHz (33.333 ns) | met, worst +16.069 ns | S16 slack |
| Ring clock `ring_clk` | 10 MHz (100 ns) | met, worst +42.474 ns | S16 slack |
| Hold at fast 1.32 V -40 C | at least +0.06 ns in both modes | +0.094 ns (func), +0.094 ns (shift) | S16 slack |
| Port budgets | `adc_i`/`adc_q` 14 ns, ring 50 ns, `rd_*` 7.5 ns into 10 pF | met at every corner; `rd_data` output setup +4.495 ns | S16 slack, electrical |
| Modes | func and scan shift (20 MHz) | both timed at all three corners | S16 slack, corners |
| Scan chains | 8, balanced within 10% | 8 chains of 1,456 to 1,458 flops, flushed through the routed netlist | S15 `make scan-shift`, check-layout |
| Clock gates | one per lane and one on the readout, and one on each bank written seldom | 188 gates, each held shut fails a testbench run; held open, 154 fail a run, the 33 power-only gates of section 6.1 pass, `u_cg_frame_count` not judged; every gated register takes a clock of the SDC | S15 `make gate-shut`, `make gate-open`; S16 crossings, clocks |
| Clock-gate enables | timed in every mode and corner | worst setup +3.694 ns (slow), worst hold +0.236 ns (fast), at the enables of all 188 gate cells | S15 `make gate-enable` |
| Epoch and reset | synchronized | `epoch` through one synchronizer into `adc_clk`, `rst_n` through reset synchronizers, no unlisted crossing | S16 crossings |
| Die outline | at most 8,370,000 um2 (3.10 x 2.70 mm) | 8,289,000 um2 (3.07 x 2.70 mm) | S16 goals |
| Notch | north-east sixth of the core, empty | 16.6% of the core, no cells, rows, grid or wires | S15 check-layout |
| Utilization | 52% of the free area | 50.9% placed, 54.2% routed (55.4% with spares), ceiling 55% | S15 check-floorplan, check-layout |
| Pads | signals by side; 12 core and 8 I/O supply pads | 65 pads on their sides (22 W, 25 E, 14 S, 4 N) in release 1.2's order, pin table generated again | S15 check-layout, pins-check, [doc/pins.rst](doc/pins.rst) |
| Routing layers | signals Metal2 to Metal5, supplies to TopMetal2 | 0 nets above Metal5 | S16 routing, S15 check-layout |
| Static IR drop | at most 1.6% at the workload's power | 0.189% VDD, 0.171% VSS, fed at the bond pins | S16 ir |
| Decap | at least 4% of cell area, every region | 4.46%, in all 80 logic bins of 200 um | S15 check-layout |
| Spare cells | about 2%, a group within 200 um of every flop, inputs tied | 2.03% in 72 groups of two a21oi each, farthest flop 186.5 um, every input tied | S15 check-layout |
| Antennas | none | none | S16 antenna |
| Metal density | 35 to 60% global, 25 to 75% in 800 um windows | every layer and window within the rules | S16 drc |
| DRC with pads, seal ring and fill | clean | 0 markers, density within rules on every layer | S16 drc |
| LVS with pads, seal ring and fill | clean | clean | S16 lvs |
| Throughput | 30 Msps sustained | 30.0 Msps | S16 bench |
| Size | about 30,000 cells (ceiling 60,000) | 35,974 synthesized (45,035 in release 1.2), 51,335 placed | S16 size, placement |
| Power at the workload | at most 51.2 mW (30% below release 1.2) | 42.0 mW (estimate) | S16 power, goals |
| Mutants | at the release bars, by the own testbench: 85% of 30, 70% of 20 control | 86.7% (26 of 30), 85.0% (17 of 20); mutant 31 caught only by the saturation run | S16 mutants, S15 `make saturation` |
| Planted faults | each case of the review and each port-changing survivor fails its run | 7 of 7 | S16 faults |
| Coverage | 90% lines and branches | 99.3% lines, 98.0% branches | S16 coverage |

## State

Closed: the specification, interface and register map (generated into
RTL, model, C header and register tables from one source), the bit-exact
reference model, the full RTL at four lanes with changes C5 to C7, the
self-checking testbench with twelve runs that go on with further cases, the
saturation run beside it, the extra bench that judges the lane clock gates,
the checks that hold each clock gate shut and open, the gate-enable timing
report, the flow from synthesis to a GDS with pads, seal ring and fill,
every check of the sign-off command under the release bars with its planted
faults, and every own check, all in S15. There is no pending list. The
design review rows V36 to V48 ([doc/design_review.rst](doc/design_review.rst))
each name their run; V41 leaves one gate unjudged, as below. The runs
leading there are in [runs/runs.rst](runs/runs.rst).

Open, none of which the sign-off command judges:

- Mutant 31 (the saturation flag of channel 9) is caught only by the
  saturation run, which takes 1,398,102 samples of one integration and 144 s
  of RTL simulation, too long for the bench that the sign-off command
  repeats at gate level and for every mutant; the mutant check counts it as
  a survivor. Survivors 5, 11 and 105 hold the lane gates open, which
  section 6.1 lists as power-only and `make gate-open` passes; no proof of
  them was run. Survivors 1, 98 and 102 are proved equivalent
  ([tools/mutant_proofs/README.rst](tools/mutant_proofs/README.rst)).
- `u_cg_frame_count` held open shows only after 65,536 frames, which no run
  reaches, so `make gate-open` lists it as not judged.
- The start cycle of a dump from an idle bus, now stated in the interface,
  was taken from the design's behaviour, which the run measures.
- The routed utilization (54.2%) and the placement density of the band
  above lane 1's I memory (77.0% against 77.5%) stand close to their
  ceilings.
- Power (42.0 mW) and IR drop are typical-corner figures with the kit's
  SRAM power model and no glitch power, so they are estimates.

## Hand-off

- `make views` writes the GDS, LEF abstract, Liberty models at three
  corners, netlists, SPEF, the SDC of each mode and timing and IR excerpts
  into build/views/, with a manifest, and reads each view back.
- [doc/release_notes.rst](doc/release_notes.rst): what release 1.3.1 holds,
  how it is rebuilt, the pad positions moved in release 1.3, and what is open.
- [doc/pins.rst](doc/pins.rst): the 65 pads and the board timing.
- [doc/registers.rst](doc/registers.rst) and `sw/sqm_regs.h`: the register
  map. [doc/interface.rst](doc/interface.rst) and
  [doc/integration.rst](doc/integration.rst): behaviour at the ports and
  the host sequences, each with the testbench run that performs it.

## Use

The test command, which CI runs from an empty build folder:

    make ci

It checks the generated files and runs the model tests. Then, in two job
slots side by side, it runs the sign-off command's lock, design, bench,
coverage and mutant checks in one, and in the other takes the flow from
synthesis to detailed placement, holds the placed design to the floorplan,
scan, decap and spare targets with a failure demonstration, checks the pin
table for drift, proves the placed netlist equal to the RTL, runs the early
sign-off check on the placed DEF, and runs the scan-shift and four-state
checks with their failure demonstrations.

`make signoff` runs everything else on the release layout: detailed route,
the GDS, the routed-layout check, the saturation run, the gates held shut
and held open, the load-mask proof and the gate-enable timing, each with its
failure demonstration, the sign-off command with `--release` (its planted
faults included), and the hand-off views. The table gives the target of each
check and which of the two commands runs it.

| Target | What it does | Run by |
|---|---|---|
| `make synth` ... `make dplace` | flow stages to detailed placement | ci, signoff |
| `make cts`, `make grt`, `make route`, `make gds` | clock tree, global and detailed route, the GDS with seal ring and fill | signoff |
| `make check-floorplan`, `make check-floorplan-test` | own checks on the placed layout, and their failure demonstration | ci, signoff |
| `make check-layout`, `make check-layout-test` | own checks on the routed layout, and their failure demonstration | signoff |
| `make equiv`, `make early` | equivalence with the RTL, sign-off constraints check on the placed DEF | ci |
| `make scan-shift`, `make fourstate` (and `-test`) | scan flush through every chain, four-state reset check | ci (placed), signoff (routed) |
| `make pins-check` | the committed pin table against the layout | ci, signoff |
| `make saturation`, `make saturation-test` | the saturation run beside the bench, and its failure on a copy without the flag | signoff |
| `make gate-shut`, `make gate-shut-test` | a testbench run with each clock gate held shut, and its failure demonstration | signoff |
| `make gate-open`, `make gate-open-test` | each clock gate held open against the power-only list of the specification | signoff |
| `make mask-delivery` | proof that each load-mask write is delivered once, and its failure on a bad copy | signoff |
| `make gate-enable`, `make gate-enable-test` | worst setup and hold at every gate enable from the sign-off timing | signoff |
| `make function` | the sign-off command's function checks | ci |
| `make views`, `make pins` | hand-off views with read-back checks, pin table | signoff (views) |
| `make signoff` | the release: all of the above and the sign-off command with `--release` | |
| `make base`, `make eco`, `make eco-gds`, `make eco-masks` | the stages of release 1.2's metal-only change on a rebuilt release 1.1, kept for its record | |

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
| checks/ | scan-shift, four-state, clock gates held shut and open, gate-enable timing, load-mask proof, formal mutant proofs |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | locked limits and the sign-off configuration with its planted faults |
| doc/ | specification, interface, registers, pins, integration notes, design review |
| runs/ | table of runs, records and report excerpts |
| sw/ | C headers for the host |
