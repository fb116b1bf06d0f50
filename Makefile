# ---------------------------------------------------------------------------
# Makefile : sqm_chip flow from synthesis to GDS, and its checks
# ---------------------------------------------------------------------------
include tools/tools.mk

SHELL      := /bin/bash
FLOW       := build/flow
REPORTS    := $(FLOW)/reports
LOGS       := $(FLOW)/logs
STAMPS     := $(FLOW)/stamps
SDC_FUNC   := constraints/func.sdc
SETTINGS   := flow/settings.tcl flow/scripts/common.tcl tools/layout_hooks.tcl $(FLOW)/1_synth.sdc \
              constraints/func_scan.sdc
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES  := rtl/sqm_cfg_pkg.sv rtl/sqm_regs_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

export FLOW_BUILD   := $(abspath $(FLOW))
export FLOW_THREADS := $(THREADS)
export SDC          := $(abspath $(FLOW))/1_synth.sdc
export NETLIST      := $(abspath $(FLOW))/1_synth.v
export SDC_SCAN     := $(abspath constraints/func_scan.sdc)
export SDC_SHIFT    := $(abspath constraints/shift.sdc)

.PHONY: all synth floorplan scan pdn place stitch dplace cts grt route gds \
        check-floorplan check-floorplan-test early equiv picture clean FORCE

all: dplace check-floorplan

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and not on new dates.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtimes.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(LOGS)/$(1).log; echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; fi
endef

# A layout stage fails on a constraint that matches nothing and on a
# supply fault, besides its own checks.
define layout_stage
	$(call timed,$(1),$(PNR_RUN) flow/scripts/$(2).tcl)
	@if grep -E '$(PNR_NO_MATCH)' $(LOGS)/$(1).log; then echo "$(1): a constraint matches nothing"; exit 1; fi
	@if grep -E '$(PNR_SUPPLY)' $(LOGS)/$(1).log; then echo "$(1): supply fault"; exit 1; fi
endef

# Timing of a checkpoint behind the clock tree, each mode and corner in a
# session of its own
define timing_reports
	@for mode in func shift; do for corner in slow fast; do \
	  start=$$(date +%s); \
	  REPORT_STAGE=$(1) REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_WIRES=$(2) \
	    $(PNR_RUN) flow/scripts/report.tcl > $(LOGS)/$(1)_$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 $(LOGS)/$(1)_$${mode}_$${corner}.log; exit 1; }; \
	  echo "$(1)_$${mode}_$${corner} $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtimes.txt; \
	  grep -E "^(setup|hold) (WNS|TNS)" $(REPORTS)/$(1)_$${mode}_$${corner}.txt \
	    | sed "s/^/$(1) $$mode $$corner: /"; \
	done; done
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(FLOW)/1_synth.v

$(STAMPS)/synth.hash: $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk FORCE
	$(stamp)

$(FLOW)/1_synth.v: $(STAMPS)/synth.hash
	@rm -rf $(FLOW)/stages
	$(call timed,1_synth,$(SYNTH_RUN) $(FLOW) $(SDC_FUNC) $(RTL_FILES))
	@if grep -E '$(SYNTH_NO_MATCH)' $(LOGS)/1_synth.log; then echo "synthesis: a constraint matches nothing"; exit 1; fi
	cp $(SDC_FUNC) $(FLOW)/1_synth.sdc
	python3 flow/count_cells.py $(FLOW)/1_synth.v > $(REPORTS)/synth_cell_count.txt
	@cat $(REPORTS)/synth_cell_count.txt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
floorplan: $(FLOW)/2_floorplan.odb
scan:      $(FLOW)/3_scan.odb
pdn:       $(FLOW)/4_pdn.odb
place:     $(FLOW)/5_place.odb
stitch:    $(FLOW)/6_stitch.odb
dplace:    $(FLOW)/7_dplace.odb

$(STAMPS)/floorplan.hash: $(FLOW)/1_synth.v flow/scripts/floorplan.tcl $(SETTINGS) FORCE
	$(stamp)
$(FLOW)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call layout_stage,2_floorplan,floorplan)

$(STAMPS)/scan.hash: $(FLOW)/2_floorplan.odb flow/scripts/scan.tcl $(SETTINGS) FORCE
	$(stamp)
$(FLOW)/3_scan.odb: $(STAMPS)/scan.hash
	$(call layout_stage,3_scan,scan)

$(STAMPS)/pdn.hash: $(FLOW)/3_scan.odb flow/scripts/pdn.tcl $(SETTINGS) FORCE
	$(stamp)
$(FLOW)/4_pdn.odb: $(STAMPS)/pdn.hash
	$(call layout_stage,4_pdn,pdn)

$(STAMPS)/place.hash: $(FLOW)/4_pdn.odb flow/scripts/place.tcl $(SETTINGS) FORCE
	$(stamp)
$(FLOW)/5_place.odb: $(STAMPS)/place.hash
	$(call layout_stage,5_place,place)
	@cat $(REPORTS)/place_summary.txt

$(STAMPS)/stitch.hash: $(FLOW)/5_place.odb flow/scripts/stitch.tcl $(SETTINGS) FORCE
	$(stamp)
$(FLOW)/6_stitch.odb: $(STAMPS)/stitch.hash
	$(call layout_stage,6_stitch,stitch)

$(STAMPS)/dplace.hash: $(FLOW)/6_stitch.odb flow/scripts/dplace.tcl $(SETTINGS) FORCE
	$(stamp)
$(FLOW)/7_dplace.odb: $(STAMPS)/dplace.hash
	$(call layout_stage,7_dplace,dplace)

cts:       $(FLOW)/8_cts.odb

$(STAMPS)/cts.hash: $(FLOW)/7_dplace.odb flow/scripts/cts.tcl $(SETTINGS) FORCE
	$(stamp)
$(FLOW)/8_cts.odb: $(STAMPS)/cts.hash
	$(call layout_stage,8_cts,cts)
	$(call timing_reports,8_cts,placement)

grt:       $(FLOW)/9_grt.odb

$(STAMPS)/grt.hash: $(FLOW)/8_cts.odb flow/scripts/grt.tcl $(SETTINGS) FORCE
	$(stamp)
$(FLOW)/9_grt.odb: $(STAMPS)/grt.hash
	$(call layout_stage,9_grt,grt)
	@cat $(REPORTS)/grt_summary.txt
	$(call timing_reports,9_grt,routes)

route:     $(FLOW)/10_route.odb

$(STAMPS)/route.hash: $(FLOW)/9_grt.odb flow/scripts/route.tcl $(SETTINGS) FORCE
	$(stamp)
$(FLOW)/10_route.odb: $(STAMPS)/route.hash
	$(call layout_stage,10_route,route)
	@cat $(REPORTS)/route_summary.txt
	$(call timing_reports,10_route,extracted)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The routed DEF is streamed with the kit's layouts, then the kit's seal ring
# is added. The kit's Activ and GatPoly fill does not end on a die of this
# size, so fill_feol.py fills those two layers. fill_metal.py fills Metal1
# to Metal5 in the gaps between the wires, and the kit's fill script then
# fills TopMetal1 and TopMetal2.
# A metal-only change streams its own DEF through the same steps:
# 'make gds FLOW=DIR GDS_FROM=NAME GDS_STEP=N'.
GDS_FROM    ?= 10_route
GDS_STEP    ?= 11
GDS_FINAL   := $(FLOW)/$(GDS_STEP)_final.gds

gds:       $(GDS_FINAL)

KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT  = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
GDS_DIR     := $(abspath $(FLOW))
GDS          = $(GDS_DIR)/$(GDS_STEP)

$(STAMPS)/gds.hash: $(FLOW)/$(GDS_FROM).odb flow/gds.py flow/fill_feol.py flow/fill_metal.py FORCE
	$(stamp)
$(GDS_FINAL): $(STAMPS)/gds.hash
	$(call timed,$(GDS_STEP)_stream,klayout -b -r flow/gds.py \
	  -rd def_path=$(GDS_DIR)/$(GDS_FROM).def -rd out_path=$(GDS)_stream.gds)
	@# The seal ring cell's w parameter spans y and its l parameter x.
	$(call timed,$(GDS_STEP)_seal,set -- $$(awk '/^DIEAREA/ {print $$7 / 1000 " " $$8 / 1000}' $(FLOW)/$(GDS_FROM).def); \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$2 -rd height=$$1 \
	  -rd input=$(GDS)_stream.gds -rd output=$(GDS)_seal.gds)
	$(call timed,$(GDS_STEP)_feol_fill,klayout -b -r flow/fill_feol.py \
	  -rd in_path=$(GDS)_seal.gds -rd out_path=$(GDS)_feol_fill.gds)
	$(call timed,$(GDS_STEP)_metal_fill,klayout -b -r flow/fill_metal.py \
	  -rd in_path=$(GDS)_feol_fill.gds -rd out_path=$(GDS)_metal_fill.gds)
	$(call timed,$(GDS_STEP)_top_fill,$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
	  -rd output_file=$(GDS)_final.gds $(GDS)_metal_fill.gds)
	@grep -h -E "^(gds|fill):" $(LOGS)/$(GDS_STEP)_stream.log $(LOGS)/$(GDS_STEP)_feol_fill.log \
	  $(LOGS)/$(GDS_STEP)_metal_fill.log

# ---------------------------------------------------------------------------
# Pictures of the routed layout and of global-route congestion
# ---------------------------------------------------------------------------
.PHONY: pictures
pictures: $(FLOW)/10_route.odb
	PICTURE_DEF=$(abspath $(FLOW))/10_route.def PICTURE_PNG=$(abspath $(REPORTS))/routed.png \
	  PICTURE_RESOLUTION=2.5 $(PICTURE_RUN) flow/scripts/picture.tcl > $(LOGS)/picture_routed.log 2>&1
	PICTURE_DEF=$(abspath $(FLOW))/9_grt.def PICTURE_PNG=$(abspath $(REPORTS))/grt_congestion.png \
	  PICTURE_RESOLUTION=2.5 $(PICTURE_RUN) flow/scripts/congestion.tcl > $(LOGS)/picture_congestion.log 2>&1

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
PLACED := $(FLOW)/7_dplace.def

check-floorplan: $(FLOW)/7_dplace.odb
	python3 flow/check_floorplan.py --settings flow/settings.tcl --def $(PLACED) \
	  | tee $(REPORTS)/check_floorplan.txt; exit $${PIPESTATUS[0]}

check-floorplan-test: $(FLOW)/7_dplace.odb
	python3 tests/cases/bad_floorplan.py $(PLACED) $(FLOW)/tests

early: $(FLOW)/7_dplace.odb
	signoff run signoff/sqm_chip.toml --early $(PLACED)

equiv: $(FLOW)/7_dplace.odb
	$(EQUIV_RUN) $(FLOW) $(FLOW)/7_dplace.v $(RTL_FILES)

picture: $(FLOW)/7_dplace.odb
	PICTURE_DEF=$(abspath $(PLACED)) PICTURE_PNG=$(abspath $(REPORTS))/placed.png \
	  PICTURE_RESOLUTION=2.5 $(PICTURE_RUN) flow/scripts/picture.tcl > $(LOGS)/picture.log 2>&1
	python3 flow/congestion_map.py --def $(PLACED) \
	  --report $(REPORTS)/place_congestion.rpt --png $(REPORTS)/congestion.png

clean:
	rm -rf $(FLOW)/*

FORCE:

# ---------------------------------------------------------------------------
# Scan shift and four-state simulation
# ---------------------------------------------------------------------------
# The simulation checks here and in checks.mk take the clk period in ns.
# Results of a grade other than the first clock of design.json go to
# folders named after the period (build/saturation_6p25 for 6.25 ns).
PERIOD_DEFAULT  := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
PERIOD_NS       ?= $(PERIOD_DEFAULT)
GRADE           := $(if $(filter $(PERIOD_DEFAULT),$(PERIOD_NS)),,_$(subst .,p,$(PERIOD_NS)))
GRADE_NOTE       = echo "$(1): clk $(PERIOD_NS) ns"

NETLIST_FINAL   ?= $(FLOW)/7_dplace.v
SCAN_BUILD      := build/scan
FOURSTATE_BUILD := build/fourstate$(GRADE)
KIT_LIBS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS     := $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
                   $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(KIT_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

SCAN_REPORT    ?= $(REPORTS)/scan_chains.txt
SCAN_SHIFT      = python3 checks/scan_shift/scan_shift.py --report $(SCAN_REPORT) \
                  --simulator "$(call SIM_GATE_RUN,scan_shift_tb)"
FOURSTATE       = python3 checks/fourstate/fourstate.py
BAD_RTL         := $(FOURSTATE_BUILD)/cases/rd_valid_reset

# adc_clk stays asynchronous to clk, a little slower than four clk periods
FOURSTATE_ADC_NS := $(shell python3 -c "print(round(4 * $(PERIOD_NS) + 0.667, 3))")
FOURSTATE_CLOCKS  = $(call SIM_PARAM,CLK_PERIOD_NS,$(PERIOD_NS)) $(call SIM_PARAM,ADC_PERIOD_NS,$(FOURSTATE_ADC_NS))
FOURSTATE_RTL     = $(call SIM_CHECK_RUN,fourstate_tb) $(FOURSTATE_CLOCKS)
FOURSTATE_GATE    = $(call SIM_GATE_RUN,fourstate_tb) $(FOURSTATE_CLOCKS)

.PHONY: scan-shift scan-shift-test fourstate fourstate-test

# Shift runs at its own 50 ns clock at every grade
scan-shift:
	@echo "scan-shift: shift clock 50 ns, the same at every grade (PERIOD_NS $(PERIOD_NS) unused)"
	$(SCAN_SHIFT) --netlist $(NETLIST_FINAL) --work $(SCAN_BUILD)/run $(CELL_MODELS)

# Each broken netlist must fail the check, and for its own fault
scan-shift-test:
	python3 tests/cases/scan_bad_netlists.py $(NETLIST_FINAL) $(SCAN_BUILD)/cases
	@test -s $(SCAN_BUILD)/cases/cases.txt
	@while IFS=$$'\t' read -r name expected; do \
	  log=$(SCAN_BUILD)/cases/$$name.log; \
	  if $(SCAN_SHIFT) --netlist $(SCAN_BUILD)/cases/$$name.v --work $(SCAN_BUILD)/cases/$$name \
	       $(CELL_MODELS) > $$log 2>&1; then \
	    echo "$$name: the check passed a broken netlist, see $$log"; exit 1; \
	  fi; \
	  if ! grep -Eq "$$expected" $$log; then \
	    echo "$$name: the check failed without '$$expected', see $$log"; exit 1; \
	  fi; \
	  echo "$$name: failed as it must, $$(grep -Em1 "$$expected" $$log | sed 's/^ *//')"; \
	done < $(SCAN_BUILD)/cases/cases.txt

fourstate:
	@echo "fourstate: clk $(PERIOD_NS) ns, adc_clk $(FOURSTATE_ADC_NS) ns, ring_clk 100 ns"
	$(FOURSTATE) --simulator "$(FOURSTATE_RTL)" --work $(FOURSTATE_BUILD)/rtl \
	  $(CELL_MODELS) $(RTL_FILES)
	$(FOURSTATE) --simulator "$(FOURSTATE_GATE)" --work $(FOURSTATE_BUILD)/netlist \
	  $(CELL_MODELS) $(NETLIST_FINAL)

fourstate-test:
	@echo "fourstate-test: clk $(PERIOD_NS) ns, adc_clk $(FOURSTATE_ADC_NS) ns, ring_clk 100 ns"
	python3 tests/cases/fourstate_bad_rtl.py $(BAD_RTL) $(RTL_FILES)
	@log=$(BAD_RTL).log; \
	if $(FOURSTATE) --simulator "$(FOURSTATE_RTL)" --work $(BAD_RTL)/run $(CELL_MODELS) \
	     $(addprefix $(BAD_RTL)/,$(RTL_FILES)) > $$log 2>&1; then \
	  echo "rd_valid_reset: the check passed a broken RTL, see $$log"; exit 1; \
	fi; \
	if ! grep -q "fourstate: rd_valid is x" $$log; then \
	  echo "rd_valid_reset: the check failed without an unknown rd_valid, see $$log"; exit 1; \
	fi; \
	echo "rd_valid_reset: failed as it must, $$(grep -m1 'fourstate: rd_valid is x' $$log)"

# ---------------------------------------------------------------------------
# Test command
# ---------------------------------------------------------------------------
include ci.mk
include views.mk
include checks.mk
include checks/gate_proofs/gate_proofs.mk
include checks/bench_compare/bench_compare.mk
include eco.mk
