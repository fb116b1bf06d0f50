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

**Release 1.1, signed off.** Release 1.1 is commit `842a2c0`. One `make
signoff` from a clean checkout of that commit (run S9) gave **SIGNOFF
PASS**, with every own check of the project passed on the routed layout.
The release bars of the command, `signoff run --release` on the same
checkout right after (run S9R), also gave **SIGNOFF PASS** (30 checks; in
that mode the kit's extra DRC rules are left out for a design of this size,
and S9 ran them with 0 markers).
Release 1.1 adds change C5 to release 1.0 (commit `33a0b2b`):
an epoch mark that moves past dropped samples keeps its offset from the
epoch's own sample, so loads and integrations at the epoch are exact across
drops. CI (`.ci/run`) passed on a clean clone of that commit in about 15
minutes. Later commits change only documents and run records.

![Routed layout](runs/routed.png)

## Targets and results

Each row gives a target of the specification against the figure measured
in S9 ([runs/s9_release.rst](runs/s9_release.rst)), one `make signoff` from a
clean checkout of commit `842a2c0`, the commit of release 1.1, unless the
row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 120 MHz (8.333 ns), setup at slow 1.08 V 125 C with 5% OCV | +0.728 ns worst setup, every mode and corner | S9 slack |
| Readout clock `rd_clk` (`clk_rd`) | 60 MHz (16.667 ns) | met, worst `clk_rd` setup +2.062 ns | S9 slack |
| Sample clock `adc_clk` | 30 MHz (33.333 ns) | met, worst +15.034 ns | S9 slack |
| Ring clock `ring_clk` | 10 MHz (100 ns) | met, worst +42.620 ns | S9 slack |
| Hold at fast 1.32 V -40 C | slack >= 0 | +0.104 ns (func), +0.069 ns (shift) | S9 slack |
| Port budgets | `adc_i`/`adc_q` 14 ns, ring 50 ns, `rd_*` 7.5 ns into 10 pF | met at every corner; `rd_data` output setup +4.679 ns | S9 slack, electrical |
| Modes | func and scan shift (20 MHz) | both timed at all three corners | S9 slack, corners |
| Scan chains | 8, balanced within 10% | 8 chains of 1,448 to 1,449 flops, flushed through the routed netlist | S9 `make scan-shift`, check-layout |
| Clock gates | one per lane and one on the readout | 5 gates (`u_lane0` to `u_lane3`, `u_readout_tx`); every gated register takes a clock of the SDC, clock slew at most 117.3 ps | RTL; S9 crossings, clocks |
| Epoch and reset | synchronized | `epoch` through one synchronizer into `adc_clk`, `rst_n` through reset synchronizers (6 crossings), no unlisted crossing | S9 crossings |
| Die outline | at most 8,370,000 um2 (3.10 x 2.70 mm) | 8,370,000 um2 | S9 goals |
| Notch | north-east sixth of the core, empty | 16.6% of the core, no cells, rows, grid or wires | S9 check-layout |
| Utilization | 52% of the free area | 52.2% placed; 54.7% routed (55.7% with spares) | S9 check-floorplan, check-layout |
| Pads | signals by side; 12 core and 8 I/O supply pads | 65 pads on their sides (22 W, 25 E, 14 S, 4 N) | S9 check-layout, [doc/pins.rst](doc/pins.rst) |
| Routing layers | signals Metal2 to Metal5, supplies to TopMetal2 | 0 nets above Metal5 | S9 routing, check-layout |
| Static IR drop | at most 1.6% at the workload's power | 0.376% VDD, 0.333% VSS, fed at the bond pins | S9 ir |
| Decap | at least 4% of cell area, every region | 4.52%, in all 83 logic bins of 200 um | S9 check-layout |
| Spare cells | about 2%, a group within 200 um of every flop, inputs tied | 1.93%, farthest flop 179.5 um, 2,146 of 2,146 inputs tied | S9 check-layout |
| Antennas | none | none | S9 antenna |
| Metal density | 35 to 60% global, 25 to 75% in 800 um windows | every layer and window within the rules | S9 drc |
| DRC with pads, seal ring and fill | clean | 0 markers, density within rules on every layer | S9 drc |
| LVS with pads, seal ring and fill | clean | clean | S9 lvs |
| Throughput | 30 Msps sustained | 30.0 Msps | S9 bench |
| Size | about 30,000 cells (ceiling 60,000) | 45,091 synthesized, 58,193 placed | S9 size, placement |
| Power at the workload | no limit | 71.7 mW | S9 power |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 85.0% | S9 mutants |
| Coverage | 90% lines and branches | 99.2% lines, 97.7% branches | S9 coverage |

## State

Closed: the specification, interface and register map (generated into
RTL, model, C header and register tables from one source), the bit-exact
reference model, the full RTL at four lanes (**RTL freeze** at commit
`0f16820`, with change C5 since), the self-checking testbench with twelve
runs, the flow from synthesis to a GDS with pads, seal ring and fill, every
check of the sign-off command, and every own check on the placed and
routed layout, all in S9. `signoff/pending` is empty. The runs leading
there are in [runs/runs.rst](runs/runs.rst): S6 failed on one TopMetal1
space marker between a pad feed and a stripe of the same net and on the
figure record, S7 stopped in the placement stage on a congestion report
that the router had not written, and S8 missed the figure record, its setup
at +0.376 ns on a long net that the flow had estimated 0.37 ns faster.

Open, none of which the sign-off command judges:

- Setup at the slow corner is +0.728 ns and hold at the fast corner +0.069
  ns, against +0.729 ns and +0.101 ns in the partial run S2. Setup is
  lowest on lane 0's SRAM read, and hold on scan-shift paths into lane 1's
  channel state ([runs/s9_release.rst](runs/s9_release.rst)).
- Mutants 2, 5, 95, 97 and 102 survive. Mutant 2 (a capture flag of lane 1
  without reset) is argued equivalent at the ports by reading: the flag is
  cleared one clock into any reset of the specified length. Mutants 5 and
  102 hold a lane clock gate open and change power only; mutants 95 and 97
  change a timer and a counter that reach their ends after the same number
  of cycles. No run shows any of them.
- Power (71.7 mW) and IR drop are typical-corner figures with the kit's
  SRAM power model and no glitch power, so they are estimates.

## Hand-off

- `make views` writes the GDS, LEF abstract, Liberty models at three
  corners, netlists, SPEF, the SDC of each mode and timing and IR excerpts
  into build/views/, with a manifest, and reads each view back.
- [doc/release_notes.rst](doc/release_notes.rst): what release 1.1 holds,
  how it is rebuilt, and what is open.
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
each check, checks the pin table for drift, proves the placed netlist equal
to the RTL, runs the early sign-off check on the placed DEF, and runs the
scan-shift and four-state checks with their failure demonstrations.

| Target | What it does |
|---|---|
| `make synth` ... `make route`, `make gds` | one flow stage each, then the GDS with seal ring and fill |
| `make check-floorplan`, `make check-layout` | own checks on the placed and the routed layout |
| `make equiv`, `make early` | equivalence with the RTL, sign-off constraints check on the placed DEF |
| `make scan-shift`, `make fourstate` | scan flush through every chain, four-state reset check |
| `make views`, `make pins` | hand-off views with read-back checks, pin table |
| `make signoff` | the whole chip to GDS, every own check, the sign-off command and the views |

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
| checks/ | scan-shift and four-state checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | locked limits, sign-off configuration, pending items |
| doc/ | specification, interface, registers, pins, integration notes, design review |
| runs/ | table of runs, records and report excerpts |
| sw/ | C headers for the host |
