# ---------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout, simulation and equivalence tools
# ---------------------------------------------------------------------------
THREADS        ?= 8

# Synthesis
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REF       = $(SYNTH) ref --threads $(THREADS)

# Layout, and OpenROAD for pictures
PNR            := laypnr
PNR_RUN         = $(PNR) -exit -no_splash -threads $(THREADS)
PICTURE_RUN     = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# Commands of the layout tool that OpenROAD lacks, sourced by every stage
export PNR_HOOKS := $(abspath tools/layout_hooks.tcl)

# Simulation
SIM            := poppy
SIM_RUN         = $(SIM) sim

# Simulation of the scan and four-state checks on two threads, called as
# $(call SIM_CHECK_RUN,TOP). FUNCTIONAL selects the SRAM model without
# timing, and netlists run at zero delay without timing checks.
SIM_CHECK_RUN   = $(SIM) sim --threads 2 --build-threads 2 --timescale 1ns/1ps +define+FUNCTIONAL --top $(1)
SIM_GATE_RUN    = $(call SIM_CHECK_RUN,$(1)) -nospecify
# Parameter $(1) of the top set to $(2)
SIM_PARAM       = -G$(1)=$(2)

# One run of the design's testbench on a netlist, one thread each, called as
# $(call SIM_BENCH_RUN,TOP) FILES PLUSARGS
SIM_BENCH_RUN   = $(SIM) sim --threads 1 --build-threads 1 --timescale 1ns/1ps +define+FUNCTIONAL --top $(1) -nospecify

# Equivalence
EQCHECK        := eqcheck
EQCHECK_RUN     = $(EQCHECK) --config
EQUIV_RUN       = tools/eqcheck.sh

# Every tool that the flow and the checks call
TOOLS          := signoff verilator $(SIM) $(SYNTH) $(PNR) $(EQCHECK) openroad

.PHONY: check-tools
check-tools:
	@for tool in $(TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Messages that fail a stage: a constraint that matches nothing, a supply
# pin left open or a short in the power grid
PNR_NO_MATCH   := \[WARNING STA-[0-9]+\] .*(not found|does nothing)
PNR_SUPPLY     := \[(WARNING|ERROR) PDN-(0189|0252|0233)\]
SYNTH_NO_MATCH := (SDC-002|not found|matches nothing)

