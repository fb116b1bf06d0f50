# sqm_chip

sqm_chip is the chip-shape reconstruction engine of a GNSS signal-quality
monitor, built as a full IHP SG13G2 chip with a pad ring of 65 pads. It
takes 8-bit I and Q samples from an external ADC at up to 30 Msps, wipes off
the carrier of 16 tracked GPS L1 C/A satellites and accumulates the samples
into histograms of the chip shape around every code transition, in eight
512 x 32 two-port SRAMs. A reference receiver steers the channels over a
daisy-chained register ring and reads prompt correlations and histogram
frames from a 16-bit bus with a forwarded 60 MHz clock. The core runs at
120 MHz.

![Routed layout](runs/routed.png)

## Targets and results

The figures below come from the whole sign-off run S1 of commit
`8d968cb` and the partial run S2 ([runs/s2_layout_recheck.rst](runs/s2_layout_recheck.rst)) (all groups, both modes, all three corners; record
[runs/s1_first_signoff.rst](runs/s1_first_signoff.rst)) unless a row names
another run. The chip is **not signed off**: S1 ended in SIGNOFF FAIL, and
every miss stands in [signoff/pending](signoff/pending).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Power at the workload | no limit | 71.1 mW | S1 power |
| Core clock, setup at slow 1.08 V 125 C with 5% OCV, 250 ps uncertainty | 8.333 ns, slack >= 0 | +0.694 ns (S1), +0.729 ns (S2), worst of both modes | S1, S2 slack |
| Hold at fast 1.32 V -40 C, 50 ps uncertainty | slack >= 0 | +0.014 ns (S1), +0.101 ns (S2), worst of both modes | S1, S2 slack |
| Sustained sample rate | 30 Msps | 30.0 Msps | S1 bench, `bench_sustained_msps` |
| Sample inputs, ring, readout port budgets | 14 ns, 50 ns, 7.5 ns into 10 pF | met at every corner | S1 slack, sdc, electrical |
| Standard cells | about 30,000 (ceiling 60,000) | 44,915 synthesized (logic cells 40,889), 57,589 placed | S1 size, R03 |
| Lanes, channels, SRAMs | 4 to 5 lanes | 4 lanes, 16 channels, 8 SRAMs | R01 |
| Utilization of the free area | 52% | 52.4% placed, 55.2% routed | R03, `make check-floorplan` |
| Die | about 2.5 mm square | 3.09 x 2.70 mm | R02 |
| Notch (north-east sixth of the core) | empty of cells and routing | empty | `make check-floorplan` |
| Scan | 8 chains within 10% | 8 chains of 1,445 to 1,447 flops; flush passes | `make scan-shift` |
| Decap | >= 4% of cell area, every region | 4.53%, in all 75 logic bins of 200 um | R03 |
| Spare cells | about 2%, one group within 200 um of every flop | 2.01%, farthest flop 165 um | R03 |
| Static IR drop | <= 1.6% at the workload's power | 0.381% VDD, 0.342% VSS | S2 ir |
| Antennas | 0 | 0 | S1 antenna |
| DRC, LVS with pads, seal ring and fill | clean | LVS clean; DRC fails on fill shapes only | S1 drc, lvs |
| Metal density after fill | within rules on every layer | within rules (kit density deck) | R03 |
| TopMetal2 spacing of wide parallel lines | 5 um over 50 um runs | 0 pairs closer | `make check-floorplan` |
| Mutants | 85% of 30, 70% of 20 control | 90%, 60% (65% with the bench of commit `6c41088`) | S1 mutants |
| Coverage | 90% lines and branches | 99.2% lines, 97.9% branches | S1 coverage |


## State

Closed in this state: the specification, interface and register map
(generated into RTL, model and C header from one source), the bit-exact
reference model, the full RTL at four lanes, the self-checking testbench
with ten runs that pass in both simulators and in the sign-off bench and
gate-level checks, the flow from synthesis to a GDS with seal ring and
fill, timing at both corners in both modes, LVS, antennas, equivalence of
the routed netlist with the RTL, and the scan-shift and four-state checks.

**RTL freeze** is declared at commit `0f16820`, after the first full pass to
GDS and sign-off found no RTL fault. The core and die outline that the 52%
rule gives is derived in the specification, section 8.3. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

Open, each with its figure and cause in `signoff/pending`: the control
mutants (65% against the 70% bar), DRC markers on fill shapes (metal fill
narrower than 1 um, Activ and GatPoly fill too close to Activ), the feed of
the I/O supply nets, which run only inside the pad ring, the figure record
`runs/signoff.csv`, and the rows of the design review marked open in
[doc/design_review.rst](doc/design_review.rst). S1 also failed on open test
inputs of clock-mux copies, two unlisted crossings and missing supply
sources; the layout and configuration of S2 pass those checks, but S2 ran
only the groups that S1 failed on, with timing and power, so no whole run
has been made on the layout of S2 yet.

The register map is written once and every view is generated from it,
with a check that fails when a committed view drifts from the map, as the
background documents on register-map generation describe ("SystemRDL by the
example of PeakRDL: consistent registers in RTL, verification and
documentation", on one description for RTL, verification and documents;
"Axion-HDL Outputs", section Output Summary, on the outputs generated from a
single definition).


## Use

The test command, which CI runs from an empty build folder:

    make ci

It checks the generated files, runs the model tests, runs the sign-off
command's lock, design, bench and mutant checks, takes the flow from
synthesis through global placement, scan stitching and detailed placement,
holds the placed design to the floorplan and scan targets, proves the
placed netlist equal to the RTL and runs the early sign-off check on the
placed DEF.

| Target | What it does |
|---|---|
| `make synth` ... `make dplace` | one flow stage each: synthesis, floorplan, scan swap, power grid, placement, stitching, detailed placement |
| `make cts`, `make grt`, `make route`, `make gds` | clock trees and repair, global route, detailed route, GDS with seal ring and fill |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make equiv` | equivalence of the flow's last netlist with the RTL |
| `make early` | sign-off constraints check on the placed DEF |
| `make scan-shift`, `make fourstate` | scan flush through every chain, four-state reset check |
| `make signoff` | the whole chip from a clean checkout to GDS, then the sign-off command and the project's own checks |

build/ is a link to a folder under /var/cache made by hand; CI makes its own.

## Tools

The sign-off command `signoff` is a tool that this project needs, and only
its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and the steps each one runs are in
[tools/README.rst](tools/README.rst). The machine also needs Verilator,
OpenROAD, KLayout, Python 3 with pytest and PyYAML, and the IHP SG13G2 kit
in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `sqm_regs_pkg.sv` is generated |
| regmap/ | the register map and its generator |
| model/ | bit-exact reference model |
| tb/ | self-checking top-level testbench and its case generator |
| tests/ | model tests, generated test cases and bad inputs of the checks |
| constraints/ | SDC by mode |
| flow/ | one Tcl script per stage, settings, floorplan check |
| checks/ | scan-shift and four-state checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | locked limits, sign-off configuration, pending items |
| doc/ | specification, interface, registers, integration notes, design review |
| runs/ | table of runs and records |
| sw/ | C headers for the host |
