# ---------------------------------------------------------------------------
# checks.mk : own checks on the routed layout and the clock gates
# ---------------------------------------------------------------------------
ROUTED_DB    ?= $(FLOW)/10_route.odb
ROUTED_DEF   ?= $(FLOW)/10_route.def
# Spares that a metal-only change uses, empty for a layout from RTL
SPARES_USED  ?=
LAYOUT_CHECK  = --settings flow/settings.tcl --def $(ROUTED_DEF)
LAYOUT_REPORT = $(dir $(ROUTED_DB))reports/check_layout.txt

.PHONY: check-layout check-layout-test

# Floorplan, density, scan, decap and spare checks on the routed DEF, every
# one of them run before the target fails
check-layout: $(ROUTED_DB)
	@mkdir -p $(dir $(LAYOUT_REPORT))
	@{ status=0; \
	  python3 flow/check_floorplan.py $(LAYOUT_CHECK) || status=1; \
	  python3 flow/check_layout.py $(LAYOUT_CHECK) $(if $(SPARES_USED),--used $(SPARES_USED)) || status=1; \
	  exit $$status; } | tee $(LAYOUT_REPORT); exit $${PIPESTATUS[0]}

# Each broken copy of the routed DEF must fail its own item and no other
check-layout-test: $(ROUTED_DB)
	python3 tests/cases/bad_layout.py $(ROUTED_DEF) $(dir $(ROUTED_DB))tests/layout $(SPARES_USED)

# ---------------------------------------------------------------------------
# The kit's DRC on the whole die
# ---------------------------------------------------------------------------
# The kit's DRC decks, main and maximal rule sets, on parts of the final GDS
# (checks/kit_drc/run.py): each side of the pad ring, and the die inside the
# four sides in KIT_DRC_TILES tiles, each in the kit's deep mode (about 1 GB
# a part). KIT_DRC_JOBS sides or KIT_DRC_CORE_JOBS tiles run side by side,
# each deck run with KIT_DRC_MP processes of KIT_DRC_THREADS threads.
KIT_DRC_GDS     ?= $(FLOW)/11_final.gds
KIT_DRC_DEF     ?= $(FLOW)/10_route.def
KIT_DRC_BUILD   ?= $(dir $(KIT_DRC_GDS))kit_drc
KIT_DRC_MP      ?= 2
KIT_DRC_THREADS ?= 1
KIT_DRC_JOBS    ?= 4
KIT_DRC_TILES   ?= 6x4
KIT_DRC_CORE_JOBS ?= 6
KIT_DRC          = python3 checks/kit_drc/run.py --gds $(KIT_DRC_GDS) --def $(KIT_DRC_DEF) \
                   --mp $(KIT_DRC_MP) --threads $(KIT_DRC_THREADS)

.PHONY: kit-drc ring-drc ring-drc-test core-drc core-drc-test

# Both parts and both failure demonstrations; every step runs before the
# target fails on any of them
kit-drc:
	@status=0; \
	  $(MAKE) -j 1 ring-drc || status=1; \
	  $(MAKE) -j 1 ring-drc-test || status=1; \
	  $(MAKE) -j 1 core-drc || status=1; \
	  $(MAKE) -j 1 core-drc-test || status=1; \
	  exit $$status

ring-drc: $(KIT_DRC_GDS)
	@mkdir -p $(KIT_DRC_BUILD)
	@$(KIT_DRC) --part ring --jobs $(KIT_DRC_JOBS) --out $(KIT_DRC_BUILD)/sides \
	  | tee $(KIT_DRC_BUILD)/ring_drc.txt; exit $${PIPESTATUS[0]}

# A copy with a via array laid across a supply pad's own TopVia2 cuts must
# fail on TV2.a and TV2.b
ring-drc-test: $(KIT_DRC_GDS)
	python3 tests/cases/bad_ring_drc.py $(KIT_DRC_GDS) $(KIT_DRC_DEF) $(KIT_DRC_BUILD)/ring_test

core-drc: $(KIT_DRC_GDS)
	@mkdir -p $(KIT_DRC_BUILD)
	@$(KIT_DRC) --part core --tiles $(KIT_DRC_TILES) --jobs $(KIT_DRC_CORE_JOBS) --out $(KIT_DRC_BUILD)/core \
	  | tee $(KIT_DRC_BUILD)/core_drc.txt; exit $${PIPESTATUS[0]}

# A copy with a Metal3 square under the minimum area (a rule of the maximal
# set) and two Metal3 bars too close (a rule of the main set) in the middle
# of the core must fail on M3.d and M3.b
core-drc-test: $(KIT_DRC_GDS)
	python3 tests/cases/bad_core_drc.py $(KIT_DRC_GDS) $(KIT_DRC_DEF) $(KIT_DRC_BUILD)/core_test

# ---------------------------------------------------------------------------
# Clock gates held shut
# ---------------------------------------------------------------------------
GATE_SHUT_BUILD := build/gate_shut$(GRADE)
GATE_SHUT_JOBS  ?= 6
GATE_SHUT_CASE  := tests/cases/gate_shut/idle_gate.sv
# Gates to run alone, as reported (u_core.u_lane0.u_cg), or every gate
GATE_SHUT_GATES ?=
GATE_SHUT        = python3 checks/gate_shut/run.py -j $(GATE_SHUT_JOBS) --period-ns $(PERIOD_NS)

.PHONY: gate-shut gate-shut-test

# Every clock gate of the design, held shut, must fail a testbench run
gate-shut:
	@$(call GRADE_NOTE,gate-shut)
	$(GATE_SHUT) --work $(GATE_SHUT_BUILD) $(addprefix --gate ,$(GATE_SHUT_GATES)) $(CELL_MODELS)

# A clock gate that drives nothing is bound into the core. The check must
# fail on that gate alone, as a miss.
gate-shut-test:
	@$(call GRADE_NOTE,gate-shut-test)
	@mkdir -p $(GATE_SHUT_BUILD)
	@work=$(GATE_SHUT_BUILD)/idle_gate; log=$$work.log; \
	if $(GATE_SHUT) --work $$work --extra $(GATE_SHUT_CASE) $(CELL_MODELS) > $$log 2>&1; then \
	  echo "idle_gate: the check passed a design with an idle gate, see $$log"; exit 1; \
	fi; \
	if ! grep -q '^u_core\.u_idle_gate\.u_cg,missed,' $$work/gate_shut.csv 2>/dev/null; then \
	  echo "idle_gate: the check failed without a miss of u_core.u_idle_gate.u_cg, see $$log"; exit 1; \
	fi; \
	if [ $$(grep -c ',missed,\|,error,' $$work/gate_shut.csv) -ne 1 ]; then \
	  echo "idle_gate: the check reported more than the idle gate, see $$log"; exit 1; \
	fi; \
	echo "idle_gate: failed as it must, $$(grep -m1 '^gate_shut: .* missed' $$log)"

# ---------------------------------------------------------------------------
# Load masks delivered once
# ---------------------------------------------------------------------------
.PHONY: mask-delivery

# The proof passes on the RTL and fails on a copy that keeps a mask written
# in a slot-2 cycle
mask-delivery:
	python3 checks/mask_delivery/run.py --work build/mask_delivery -j 3

# ---------------------------------------------------------------------------
# Testbench programs
# ---------------------------------------------------------------------------
BENCH_BUILD_JOBS ?= 3
BENCH_BUILD      := build/bench_build
BENCH_PROGRAM    := $(BENCH_BUILD)/obj/bench
BENCH_TOP         = $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_FILES       = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_SOURCES     = $(shell python3 -c "import json; design = json.load(open('design.json')); \
                      print(' '.join(design['files'] + design['bench']['files']))")

# Bench of the checkout in folder $(1), built into $(2)/obj
bench_build = python3 checks/saturation/build.py --root $(1) --work $(2) -j $(BENCH_BUILD_JOBS) $(CELL_MODELS) \
              > $(2)/build_step.log 2>&1 || { tail -5 $(2)/build_step.log; false; }

# The bench is built again when its sources' content changes
$(BENCH_BUILD)/bench.hash: design.json $(BENCH_SOURCES) FORCE
	@mkdir -p $(BENCH_BUILD)
	$(stamp)

$(BENCH_PROGRAM): $(BENCH_BUILD)/bench.hash
	$(call bench_build,.,$(BENCH_BUILD))

# ---------------------------------------------------------------------------
# Saturated histogram words
# ---------------------------------------------------------------------------
SATURATION_BUILD   := build/saturation$(GRADE)
SATURATION_FAULT   := build/saturation_fault
SATURATION_PATCH   := tests/cases/faults/saturation_flag_lost.patch
PERIOD_PS           = $(shell python3 -c "print(round($(PERIOD_NS) * 1000))")
SATURATION_MODEL    = $(SATURATION_BUILD)/cases/clk_$(PERIOD_PS)ps/saturation/frames.hex
SATURATION_SECONDS ?= 900

# The run $(1) with its log in $(2): a crash or a time-out leaves no verdict
saturation_run = start=$$(date +%s); \
                 timeout $(SATURATION_SECONDS) $(1) +verilator+seed+1 +test=saturation +period_ns=$(PERIOD_NS) \
                   +cases=$(SATURATION_BUILD)/cases > $(2) 2>&1; \
                 status=$$?; echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(2)

.PHONY: saturation saturation-test saturation-netlist

# The expected values are written again when the model's content changes
$(SATURATION_BUILD)/model.hash: tb/gen_cases.py $(wildcard model/*.py) FORCE
	@mkdir -p $(SATURATION_BUILD)
	$(stamp)

$(SATURATION_MODEL): $(SATURATION_BUILD)/model.hash
	python3 tb/gen_cases.py --out $(SATURATION_BUILD)/cases --period-ns $(PERIOD_NS) saturation

# A bin word of two channels is driven to each limit of its sum, and the
# run must end with BENCH PASS
# The run in $(1) with its log in $(2) must end with BENCH PASS
saturation_check = @log=$(2); \
	$(call saturation_run,$(1),$$log); \
	if [ $$status -ne 0 ] || grep -q '%Error' $$log || [ "$$(grep '^BENCH ' $$log | tail -1)" != "BENCH PASS" ]; then \
	  echo "saturation: no pass, $$(tail -1 $$log), see $$log"; grep -m10 '^ERROR\|^BENCH\|%Error' $$log; exit 1; \
	fi; \
	grep '^INFO saturation' $$log; echo "saturation: BENCH PASS at clk $(PERIOD_NS) ns, $$(tail -1 $$log)"

saturation: $(BENCH_PROGRAM) $(SATURATION_MODEL)
	@$(call GRADE_NOTE,saturation)
	$(call saturation_check,$(BENCH_PROGRAM),$(SATURATION_BUILD)/saturation.log)

# The same run on the synthesized netlist in the four-state simulator
saturation-netlist: $(BENCH_NETLIST) $(SATURATION_MODEL)
	@$(call GRADE_NOTE,saturation-netlist)
	$(call saturation_check,$(call SIM_BENCH_RUN,$(BENCH_TOP)) $(CELL_MODELS) $(BENCH_NETLIST) $(BENCH_FILES),$(SATURATION_BUILD)/saturation_netlist.log)

# Patched copy, built again when the patch or the sources change
$(SATURATION_FAULT)/bench.hash: $(SATURATION_PATCH) design.json $(BENCH_SOURCES) FORCE
	@mkdir -p $(SATURATION_FAULT)
	$(stamp)

$(SATURATION_FAULT)/obj/bench: $(SATURATION_FAULT)/bench.hash
	rm -rf $(SATURATION_FAULT)/copy
	mkdir -p $(SATURATION_FAULT)/copy
	cp -a rtl tb design.json $(SATURATION_FAULT)/copy/
	patch -s -p1 -d $(SATURATION_FAULT)/copy < $(SATURATION_PATCH)
	$(call bench_build,$(SATURATION_FAULT)/copy,$(SATURATION_FAULT))

# A copy whose lane loses the saturation flag of slot 1 must fail the run
# on the header of channel 9
saturation-test: $(SATURATION_FAULT)/obj/bench $(SATURATION_MODEL)
	@$(call GRADE_NOTE,saturation-test)
	@log=$(SATURATION_BUILD)/saturation_flag_lost.log; \
	$(call saturation_run,$(SATURATION_FAULT)/obj/bench,$$log); \
	if ! grep -q '^BENCH FAIL' $$log; then \
	  echo "saturation_flag_lost: the run did not fail, $$(tail -1 $$log), see $$log"; exit 1; \
	fi; \
	if ! grep -q 'saturation: frame 0 channel 9 header' $$log; then \
	  echo "saturation_flag_lost: the run failed without the header of channel 9, see $$log"; exit 1; \
	fi; \
	echo "saturation_flag_lost: failed as it must, $$(grep -m1 'saturation: frame 0 channel 9 header' $$log)"

# ---------------------------------------------------------------------------
# Every bench run on the RTL and on the netlist
# ---------------------------------------------------------------------------
BENCH_JOBS            ?= 4
BENCH_SECONDS         ?= 900
BENCH_WORK            := build/bench$(GRADE)
BENCH_RUNS             = python3 checks/bench/run.py --period-ns $(PERIOD_NS) -j $(BENCH_JOBS)

.PHONY: bench bench-netlist bench-grade-test

# The twelve runs of design.json, each with a time-out
bench: $(BENCH_PROGRAM)
	$(BENCH_RUNS) --label bench --work $(BENCH_WORK) --timeout $(BENCH_SECONDS) -- \
	  $(BENCH_PROGRAM) +verilator+seed+1

# The bench told a period without a case set, or given a set written for
# another period, must stop with BENCH FAIL
bench-grade-test: $(BENCH_PROGRAM)
	python3 tests/cases/bad_grade.py --bench $(BENCH_PROGRAM) --out build/bad_grade

# The same runs on the flat netlist, which starts unknown, with the PDK's
# cell and macro models at zero delay. Each run compiles the netlist anew.
BENCH_NETLIST         ?= $(FLOW)/1_synth.v
BENCH_NETLIST_SECONDS ?= 1800
BENCH_NETLIST_WORK    := build/bench_netlist$(GRADE)

bench-netlist: $(BENCH_NETLIST)
	$(BENCH_RUNS) --label bench-netlist --work $(BENCH_NETLIST_WORK) --timeout $(BENCH_NETLIST_SECONDS) -- \
	  $(call SIM_BENCH_RUN,$(BENCH_TOP)) $(CELL_MODELS) $(BENCH_NETLIST) $(BENCH_FILES)

# ---------------------------------------------------------------------------
# Clock gates held open
# ---------------------------------------------------------------------------
GATE_OPEN_BUILD := build/gate_open$(GRADE)
GATE_OPEN_JOBS  ?= 6
GATE_OPEN_CASE  := tests/cases/gate_open/no_entry_low.rst
GATE_OPEN_GATE  := u_core.u_readout.u_cg_entry_low
# Gates to run alone, as reported (u_core.u_lane0.u_cg), or every gate
GATE_OPEN_GATES ?=
GATE_OPEN        = python3 checks/gate_open/run.py -j $(GATE_OPEN_JOBS) --period-ns $(PERIOD_NS) \
                   --long-cases $(SATURATION_BUILD)/cases

.PHONY: gate-open gate-open-test

# Every clock gate held open must fail a testbench run, except the gates of
# the power-only table of the specification, which must pass every run, and
# the long-count gates, judged by the saturation run or listed as not judged
gate-open: $(SATURATION_MODEL)
	@$(call GRADE_NOTE,gate-open)
	$(GATE_OPEN) --work $(GATE_OPEN_BUILD) $(addprefix --gate ,$(GATE_OPEN_GATES)) $(CELL_MODELS)

# The power-only table without the packet buffer's low halves. Only that gate
# is run, and the check must fail on it as a miss.
gate-open-test: $(SATURATION_MODEL)
	@$(call GRADE_NOTE,gate-open-test)
	@mkdir -p $(GATE_OPEN_BUILD)
	@work=$(GATE_OPEN_BUILD)/no_entry_low; log=$$work.log; \
	if $(GATE_OPEN) --work $$work --power-only $(GATE_OPEN_CASE) --gate $(GATE_OPEN_GATE) \
	  $(CELL_MODELS) > $$log 2>&1; then \
	  echo "no_entry_low: the check passed a list without $(GATE_OPEN_GATE), see $$log"; exit 1; \
	fi; \
	if ! grep -q '^$(subst .,\.,$(GATE_OPEN_GATE)),functional,missed,' $$work/gate_open.csv 2>/dev/null; then \
	  echo "no_entry_low: the check failed without a miss of $(GATE_OPEN_GATE), see $$log"; exit 1; \
	fi; \
	echo "no_entry_low: failed as it must, $$(grep -m1 '^gate_open: .* missed' $$log)"

# ---------------------------------------------------------------------------
# Clock-gate enable timing
# ---------------------------------------------------------------------------
GATE_ENABLE_RUN     ?= build/signoff/sqm_chip
GATE_ENABLE_BUILD   := build/gate_enable
GATE_ENABLE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: gate-enable gate-enable-test

# Worst setup and hold at the enable of every gate cell, each mode and
# corner, read from the sign-off run's timing tables
gate-enable:
	@mkdir -p $(GATE_ENABLE_BUILD)
	@python3 checks/gate_enable/report.py --timing $(GATE_ENABLE_RUN)/timing --modes "func shift" \
	  --corners "$(GATE_ENABLE_CORNERS)" --out $(GATE_ENABLE_BUILD)/gate_enable.csv \
	  | tee $(GATE_ENABLE_BUILD)/gate_enable.txt; exit $${PIPESTATUS[0]}

# A table with a gate left out, cut short, with an unknown row or with a
# failing enable must stop the report
gate-enable-test:
	python3 tests/cases/bad_gate_enable.py --timing $(GATE_ENABLE_RUN)/timing --out $(GATE_ENABLE_BUILD)/bad

# ---------------------------------------------------------------------------
# Clock gates held in the netlist
# ---------------------------------------------------------------------------
GATE_NETLIST_JOBS    ?= 4
GATE_NETLIST_SECONDS ?= 900
GATE_NETLIST          = python3 checks/gate_netlist/run.py -j $(GATE_NETLIST_JOBS) --period-ns $(PERIOD_NS) \
                        --timeout $(GATE_NETLIST_SECONDS) --netlist $(BENCH_NETLIST) \
                        --simulator "$(call SIM_BENCH_RUN,$(BENCH_TOP))"

.PHONY: gate-shut-netlist gate-open-netlist

# The gate checks on the flat netlist, with a probe written from its gate
# cells that forces the latch input of each
gate-shut-netlist: $(BENCH_NETLIST)
	@$(call GRADE_NOTE,gate-shut-netlist)
	$(GATE_NETLIST) --mode shut --work build/gate_shut_netlist$(GRADE) $(addprefix --gate ,$(GATE_SHUT_GATES)) \
	  $(CELL_MODELS)

gate-open-netlist: $(BENCH_NETLIST) $(SATURATION_MODEL)
	@$(call GRADE_NOTE,gate-open-netlist)
	$(GATE_NETLIST) --mode open --work build/gate_open_netlist$(GRADE) --long-cases $(SATURATION_BUILD)/cases \
	  $(addprefix --gate ,$(GATE_OPEN_GATES)) $(CELL_MODELS)
