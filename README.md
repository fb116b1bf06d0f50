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

**Release 1.3, signed off.** Release 1.3 is commit `e1f1a68`, built again
from RTL through the whole flow. It does the work of release 1.2 at
**42.0 mW** at the workload, 42.6% below release 1.2's 73.2 mW, with clock
gates on every register bank that keeps its value in most cycles (188
gates, specification section 6.1), the channel state and prompt sums held in
place instead of rotating, and the hold multiplexers gone. The ports, the
register map (version 0x02) and the pin order are those of release 1.2. One
`make signoff` from a clean checkout of that commit (run S12,
121 minutes) gave **SIGNOFF PASS (30 checks)** ([runs/s12_release.rst](runs/s12_release.rst)),
with the power goal of 51.2 mW, the lock on the unchanged testbench, every
own check, every gate held shut and every hand-off view. Later commits add
the mutant proofs of this draw and the documents of the release; CI
(`.ci/run`) passed on clean clones of `a05747c`, whose code equals the
release commit's with the gate-shut check added to the test command (29
minutes), and of `35be891`, the release documents included (27 minutes).

Releases 1.2 (commit `f3bdd10`, run S11) and 1.1 (commit `842a2c0`, run
S9) are built by `make signoff` in a checkout of their own commits; release
1.2's command rebuilds release 1.1 first and applies its metal-only change.

![Routed layout](runs/routed.png)

## Targets and results

Each row gives a target of the specification against the figure measured
in S12 ([runs/s12_release.rst](runs/s12_release.rst)), one `make signoff` from a
clean checkout of commit `e1f1a68`, the commit of release 1.3, unless the
row names another run. Release 1.2's figures (S11) are in
[runs/s11_release.rst](runs/s11_release.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 120 MHz (8.333 ns), setup at slow 1.08 V 125 C with 5% OCV, at least +0.60 ns | +0.890 ns worst setup, every mode and corner | S12 slack |
| Readout clock `rd_clk` (`clk_rd`) | 60 MHz (16.667 ns) | met, worst `clk_rd` setup +1.964 ns | S12 slack |
| Sample clock `adc_clk` | 30 MHz (33.333 ns) | met, worst +16.069 ns | S12 slack |
| Ring clock `ring_clk` | 10 MHz (100 ns) | met, worst +42.474 ns | S12 slack |
| Hold at fast 1.32 V -40 C | at least +0.06 ns in both modes | +0.094 ns (func), +0.094 ns (shift) | S12 slack |
| Port budgets | `adc_i`/`adc_q` 14 ns, ring 50 ns, `rd_*` 7.5 ns into 10 pF | met at every corner; `rd_data` output setup +4.495 ns | S12 slack, electrical |
| Modes | func and scan shift (20 MHz) | both timed at all three corners | S12 slack, corners |
| Scan chains | 8, balanced within 10% | 8 chains of 1,456 to 1,458 flops, flushed through the routed netlist | S12 `make scan-shift`, check-layout |
| Clock gates | one per lane and one on the readout, and one on each bank written seldom | 188 gates, each held shut fails a testbench run; every gated register takes a clock of the SDC | S12 `make gate-shut`, crossings, clocks |
| Epoch and reset | synchronized | `epoch` through one synchronizer into `adc_clk`, `rst_n` through reset synchronizers, no unlisted crossing | S12 crossings |
| Die outline | at most 8,370,000 um2 (3.10 x 2.70 mm) | 8,289,000 um2 (3.07 x 2.70 mm) | S12 goals |
| Notch | north-east sixth of the core, empty | 16.6% of the core, no cells, rows, grid or wires | S12 check-layout |
| Utilization | 52% of the free area | 50.9% placed, 54.2% routed (55.4% with spares), ceiling 55% | S12 check-floorplan, check-layout |
| Pads | signals by side; 12 core and 8 I/O supply pads | 65 pads on their sides (22 W, 25 E, 14 S, 4 N) in release 1.2's order, pin table generated again | S12 check-layout, pins-check, [doc/pins.rst](doc/pins.rst) |
| Routing layers | signals Metal2 to Metal5, supplies to TopMetal2 | 0 nets above Metal5 | S12 routing, check-layout |
| Static IR drop | at most 1.6% at the workload's power | 0.189% VDD, 0.171% VSS, fed at the bond pins | S12 ir |
| Decap | at least 4% of cell area, every region | 4.46%, in all 80 logic bins of 200 um | S12 check-layout |
| Spare cells | about 2%, a group within 200 um of every flop, inputs tied | 2.03% in 72 groups of two a21oi each, farthest flop 186.5 um, every input tied | S12 check-layout |
| Antennas | none | none | S12 antenna |
| Metal density | 35 to 60% global, 25 to 75% in 800 um windows | every layer and window within the rules | S12 drc |
| DRC with pads, seal ring and fill | clean | 0 markers, density within rules on every layer | S12 drc |
| LVS with pads, seal ring and fill | clean | clean | S12 lvs |
| Throughput | 30 Msps sustained | 30.0 Msps | S12 bench |
| Size | about 30,000 cells (ceiling 60,000) | 35,974 synthesized (45,035 in release 1.2), 51,335 placed | S12 size, placement |
| Power at the workload | at most 51.2 mW (30% below release 1.2) | 42.0 mW (estimate) | S12 power, goals |
| Mutants | 85% of 30, 70% of 20 control | 90.0%, 90.0% (83.3%, 85.0% by the own bench alone) | S12 mutants |
| Coverage | 90% lines and branches | 99.3% lines, 98.0% branches | S12 coverage |

## State

Closed: the specification, interface and register map (generated into
RTL, model, C header and register tables from one source), the bit-exact
reference model, the full RTL at four lanes with changes C5 to C7, the
locked self-checking testbench with twelve runs, an extra bench that judges
the lane clock gates, the check that holds each clock gate shut, the flow
from synthesis to a GDS with pads, seal ring and fill, every check of the
sign-off command and every own check, all in S12. `tb/pending`, the list of
open items, is the locked copy with its one row `*`, and nothing failed
under it in S12. The design review of change C7 gave rows V36 to
V48 ([doc/design_review.rst](doc/design_review.rst)). The runs leading
there are in [runs/runs.rst](runs/runs.rst).

Open, none of which the sign-off command judges in S12:

- By the design's own testbench alone, which is what binds at the release
  bars (`signoff run --release`, not run for release 1.3), the
  mutant check catches 25 of the 30 mutants of the whole draw, one short of
  26; the testbench is locked, so no test was added to it. Of the
  survivors, 1, 98 and 102 are proved equivalent at their units, and 29 and
  31 are real escapes: they change a dump header's sequence number when an
  odd channel dumps in the cycle its even neighbour's dump is captured, and
  the header of a block whose sum saturates in channel 9, cases that no run
  of the locked testbench makes ([tools/mutant_proofs/README.rst](tools/mutant_proofs/README.rst)).
- Review rows V38, V39 and V40 have no covering test of their own case
  (none (open) in the review table); V38 and V40 are behaviour of release
  1.2 that change C7 leaves as it was. Row V36 is covered by a proof on the
  register file (`make mask-delivery`), made after S12.
- The routed utilization (54.2%) and the placement density of the band
  above lane 1's I memory (77.0% against 77.5%) stand close to their
  ceilings.
- Power (42.0 mW) and IR drop are typical-corner figures with the kit's
  SRAM power model and no glitch power, so they are estimates.

## Hand-off

- `make views` writes the GDS, LEF abstract, Liberty models at three
  corners, netlists, SPEF, the SDC of each mode and timing and IR excerpts
  into build/views/, with a manifest, and reads each view back.
- [doc/release_notes.rst](doc/release_notes.rst): what release 1.3 holds,
  how it is rebuilt, the moved pad positions, and what is open.
- [doc/pins.rst](doc/pins.rst): the 65 pads and the board timing.
- [doc/registers.rst](doc/registers.rst) and `sw/sqm_regs.h`: the register
  map. [doc/interface.rst](doc/interface.rst) and
  [doc/integration.rst](doc/integration.rst): behaviour at the ports and
  the host sequences, each with the testbench run that performs it.

## Use

The test command, which CI runs from an empty build folder:

    make ci

It checks the generated files, runs the model tests, runs the sign-off
command's lock, design, bench, coverage and mutant checks, takes the flow
from synthesis to detailed route, holds the placed and routed design to the
floorplan, scan, decap and spare targets with a failure demonstration of
each check, holds every clock gate shut in a testbench run with its failure
demonstration, checks the pin table for drift, proves the placed netlist
equal to the RTL, runs the early sign-off check on the placed DEF, and runs
the scan-shift and four-state checks with their failure demonstrations.

| Target | What it does |
|---|---|
| `make synth` ... `make route`, `make gds` | one flow stage each, then the GDS with seal ring and fill |
| `make check-floorplan`, `make check-layout` | own checks on the placed and the routed layout |
| `make equiv`, `make early` | equivalence with the RTL, sign-off constraints check on the placed DEF |
| `make scan-shift`, `make fourstate` | scan flush through every chain, four-state reset check |
| `make gate-shut`, `make gate-shut-test` | a testbench run with each clock gate held shut, and its failure demonstration |
| `make mask-delivery` | proof that each load-mask write is delivered once, and its failure on a bad copy |
| `make views`, `make pins` | hand-off views with read-back checks, pin table |
| `make signoff` | release 1.3: the flow to the GDS, every own check, the gates held shut, the sign-off command and the views |
| `make base`, `make eco`, `make eco-gds`, `make eco-masks` | the stages of release 1.2's metal-only change on a rebuilt release 1.1, kept for its record |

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
| tests/ | model tests, generated test cases and bad inputs of the checks |
| constraints/ | SDC by mode |
| flow/ | one Tcl script per stage, settings, fill, views and layout checks |
| checks/ | scan-shift, four-state, clock-gate-shut and load-mask checks, formal mutant proofs |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | locked limits, sign-off configuration, pending items |
| doc/ | specification, interface, registers, pins, integration notes, design review |
| runs/ | table of runs, records and report excerpts |
| sw/ | C headers for the host |
