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

**Release 1.2, signed off.** Release 1.2 is commit `f3bdd10`, a
metal-only change of release 1.1. One `make signoff` from a clean checkout
of that commit (run S11, 87 minutes) rebuilt release 1.1 from its commit `842a2c0`,
found its routed DEF equal to the one that release 1.1 signed off, put
change C6 onto 47 of the spare cells placed in release 1.1, routed the 141
nets it touches again, and gave **SIGNOFF PASS** (31 checks) with the `[frozen]` check
holding the base layers, cells, clock tree, ports, pins, outline and top
metals of release 1.1. Eight masks change: Metal2 to Metal5 and Via1 to
Via4 ([runs/s11_release.rst](runs/s11_release.rst)). Every own check and
every hand-off view passed in the same run. Later commits add bench checks
(run S11M), mutant proofs, documents and run records; CI (`.ci/run`) passed
on a clean clone of `3eee5b3` in 14 minutes.

Change C6 adds `LOAD_CANCEL` (write-only, 0x00C): each set bit of the mask
disarms that channel's armed epoch load, and `ID.VERSION` reads 0x02.

Release 1.1 (commit `842a2c0`, run S9) is still built by `make signoff` in
a checkout of that commit; `make base` here rebuilds its routed layout as
the start of release 1.2.

![Routed layout](runs/routed.png)

![Nets of change C6 and the spare cells they use](runs/eco_nets.png)

## Targets and results

Each row gives a target of the specification against the figure measured
in S11 ([runs/s11_release.rst](runs/s11_release.rst)), one `make signoff` from a
clean checkout of commit `f3bdd10`, the commit of release 1.2, unless the
row names another run. Release 1.1's figures (S9) are in
[runs/s9_release.rst](runs/s9_release.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 120 MHz (8.333 ns), setup at slow 1.08 V 125 C with 5% OCV | +0.728 ns worst setup, every mode and corner | S11 slack |
| Readout clock `rd_clk` (`clk_rd`) | 60 MHz (16.667 ns) | met, worst `clk_rd` setup +2.062 ns | S11 slack |
| Sample clock `adc_clk` | 30 MHz (33.333 ns) | met, worst +15.036 ns | S11 slack |
| Ring clock `ring_clk` | 10 MHz (100 ns) | met, worst +42.617 ns | S11 slack |
| Hold at fast 1.32 V -40 C | slack >= 0 | +0.107 ns (func), +0.073 ns (shift) | S11 slack |
| Port budgets | `adc_i`/`adc_q` 14 ns, ring 50 ns, `rd_*` 7.5 ns into 10 pF | met at every corner; `rd_data` output setup +4.679 ns | S11 slack, electrical |
| Modes | func and scan shift (20 MHz) | both timed at all three corners | S11 slack, corners |
| Scan chains | 8, balanced within 10% | 8 chains of 1,448 to 1,449 flops, flushed through the patched netlist | S11 `make scan-shift`, check-layout |
| Clock gates | one per lane and one on the readout | 5 gates (`u_lane0` to `u_lane3`, `u_readout_tx`); every gated register takes a clock of the SDC, clock slew at most 117.3 ps; each lane gate judged edge by edge in an extra bench | RTL; S11 crossings, clocks, mutants |
| Epoch and reset | synchronized | `epoch` through one synchronizer into `adc_clk`, `rst_n` through reset synchronizers (6 crossings), no unlisted crossing | S11 crossings |
| Die outline | at most 8,370,000 um2 (3.10 x 2.70 mm) | 8,370,000 um2 | S11 goals |
| Notch | north-east sixth of the core, empty | 16.6% of the core, no cells, rows, grid or wires | S11 check-layout |
| Utilization | 52% of the free area | 52.2% placed (release 1.1); 54.7% routed (55.7% with spares) | S9 check-floorplan, S11 check-layout |
| Pads | signals by side; 12 core and 8 I/O supply pads | 65 pads on their sides (22 W, 25 E, 14 S, 4 N), pin table unchanged | S11 check-layout, pins-check, [doc/pins.rst](doc/pins.rst) |
| Routing layers | signals Metal2 to Metal5, supplies to TopMetal2 | 0 nets above Metal5 | S11 routing, check-layout |
| Metal-only change | base layers, cells, clock tree, pins and top metals of release 1.1 | 0 cells added, moved, removed or resized; 141 nets routed again; masks Metal2 to Metal5, Via1 to Via4 | S11 frozen, eco-masks |
| Static IR drop | at most 1.6% at the workload's power | 0.383% VDD, 0.339% VSS, fed at the bond pins | S11 ir |
| Decap | at least 4% of cell area, every region | 4.52%, in all 83 logic bins of 200 um | S11 check-layout |
| Spare cells | about 2%, a group within 200 um of every flop, inputs tied | 1.93%, farthest flop 179.5 um; 47 used by change C6 (103 inputs on logic), the other 2,043 inputs tied; farthest flop from an unused group 376.8 um | S11 check-layout |
| Antennas | none | none | S11 antenna |
| Metal density | 35 to 60% global, 25 to 75% in 800 um windows | every layer and window within the rules | S11 drc |
| DRC with pads, seal ring and fill | clean | 0 markers, density within rules on every layer | S11 drc |
| LVS with pads, seal ring and fill | clean | clean | S11 lvs |
| Throughput | 30 Msps sustained | 30.0 Msps | S11 bench |
| Size | about 30,000 cells (ceiling 60,000) | 45,035 synthesized, 58,193 placed | S11 size, placement |
| Power at the workload | no limit | 73.2 mW (estimate) | S11 power |
| Mutants | 85% of 30, 70% of 20 control | 96.7%, 90.0% (93.3%, 85.0% by the own bench alone) | S11 mutants |
| Coverage | 90% lines and branches | 99.2% lines, 97.7% branches | S11 coverage |

## State

Closed: the specification, interface and register map (generated into
RTL, model, C header and register tables from one source), the bit-exact
reference model, the full RTL at four lanes (**RTL freeze** at commit
`0f16820`, with changes C5 and C6 since), the self-checking testbench with
twelve runs and an extra bench that judges the lane clock gates, the flow
from synthesis to a GDS with pads, seal ring and fill, the metal-only
change stage on the rebuilt release 1.1, every check of the sign-off command
and every own check on the patched layout, all in S11. `signoff/pending` is
empty. The design review of change C6 gave rows V31 to V35
([doc/design_review.rst](doc/design_review.rst)). The runs leading there are
in [runs/runs.rst](runs/runs.rst): the first patch read +0.682 ns of setup
at sign-off (S10A) before the patch took the start's own decodes, and S10
was stopped once its rehearsal S10D showed the views taking release 1.1's
DEF, which the `[frozen]` check also reads, for the layout.

Open, none of which the sign-off command judges:

- The spare groups still reach every flop within 200 um, but change C6
  used 16 of the 74 groups, all in the middle of the core, so the flop
  farthest from a group that no change has used lies 376.8 um away. The
  change needs one a21oi for each of the 16 channels, and a group holds one.
- Setup at the slow corner is +0.728 ns and hold at the fast corner
  +0.073 ns in shift mode, against +0.729 ns and +0.101 ns in the partial
  run S2; both are release 1.1's own paths.
- The bench checks of review rows V33 and V35 and of the DRAIN length came
  in commit `3eee5b3`, after the release commit, and ran in S11M, not in
  S11. The extra bench of the lane clock gates counts for the mutant check
  but not at a release, because it binds a probe into the design.
- Mutants 2, 95 and 97 survive the release draw. Each is proved equivalent
  at its unit's outputs from reset ([tools/mutant_proofs/README.rst](tools/mutant_proofs/README.rst)):
  95 and 97 by the equivalence checker, 2 with the open formal tools after
  the checker left it undecided. Whole-chip proofs did not finish.
- Power (73.2 mW) and IR drop are typical-corner figures with the kit's
  SRAM power model and no glitch power, so they are estimates.
- The flow from RTL, which CI runs on the current RTL, routes at 54.8% of
  the free area against the 55% ceiling.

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
| `make base`, `make eco`, `make eco-gds` | release 1.1 rebuilt from its commit, change C6 on its spare cells, the patched GDS |
| `make eco-masks`, `make eco-picture` | GDS layers of release 1.2 against 1.1, picture of the change |
| `make signoff` | release 1.2: the base, the change, the GDS, every own check, the sign-off command and the views |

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
