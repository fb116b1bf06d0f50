# ---------------------------------------------------------------------------
# Makefile : sqm_chip flow from synthesis to placement, and its checks
# ---------------------------------------------------------------------------
include tools/tools.mk

SHELL      := /bin/bash
FLOW       := build/flow
REPORTS    := $(FLOW)/reports
LOGS       := $(FLOW)/logs
STAMPS     := $(FLOW)/stamps
SDC_FUNC   := constraints/func.sdc
SETTINGS   := flow/settings.tcl flow/scripts/common.tcl $(FLOW)/1_synth.sdc constraints/func_scan.sdc
RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES  := rtl/sqm_cfg_pkg.sv rtl/sqm_regs_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

export FLOW_BUILD   := $(abspath $(FLOW))
export FLOW_THREADS := $(THREADS)
export SDC          := $(abspath $(FLOW))/1_synth.sdc
export NETLIST      := $(abspath $(FLOW))/1_synth.v
export SDC_SCAN     := $(abspath constraints/func_scan.sdc)

.PHONY: all synth floorplan scan pdn place stitch dplace check-floorplan \
        check-floorplan-test early equiv picture clean FORCE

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
