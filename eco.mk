# ---------------------------------------------------------------------------
# eco.mk : release 1.2, a metal-only change on release 1.1
# ---------------------------------------------------------------------------
# Release 1.1 is rebuilt by its own flow from its commit and must give the
# routed DEF that its sign-off run S9 read. Change C6 is then wired onto
# spare cells of that database, and only the nets it touches are routed
# again.
BASE_COMMIT     := 842a2c0ed6da71be167bcfadf657035e315b57d0
BASE_DEF_SHA256 := a35a5985c9d1c1885cb79416b94fd8c4c20aa63af605fd4af9e655c28f5bee8b
BASE_DIR        := build/base
BASE_FLOW       := $(BASE_DIR)/src/build/flow
ECO             := build/eco
ECO_LOGS        := $(ECO)/logs
ECO_REPORTS     := $(ECO)/reports
ECO_LIBERTY     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_ENV          = FLOW_BUILD=$(abspath $(ECO)) SDC=$(abspath $(SDC_FUNC)) SDC_SCAN=$(SDC_SCAN) SDC_SHIFT=$(SDC_SHIFT)
ECO_SETTINGS    := flow/settings.tcl flow/scripts/common.tcl tools/layout_hooks.tcl $(SDC_FUNC) \
                   constraints/func_scan.sdc constraints/shift.sdc

.PHONY: base base-gds eco eco-gds eco-masks eco-masks-test

define eco_timed
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@start=$$(date +%s); $(2) > $(ECO_LOGS)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_REPORTS)/runtimes.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(ECO_LOGS)/$(1).log; echo "$(1): failed, see $(ECO_LOGS)/$(1).log"; exit 1; fi
endef

# ---------------------------------------------------------------------------
# Release 1.1
# ---------------------------------------------------------------------------
# The commit's own sources and Makefile, in a folder of their own, at the
# thread count of its sign-off run
base: $(BASE_FLOW)/10_route.odb

$(BASE_DIR)/commit: FORCE
	@mkdir -p $(BASE_DIR)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_FLOW)/10_route.odb: $(BASE_DIR)/commit
	rm -rf $(BASE_DIR)/src
	mkdir -p $(BASE_DIR)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src
	MAKEFLAGS= $(MAKE) -C $(BASE_DIR)/src route THREADS=8 > $(BASE_DIR)/route.log 2>&1 \
	  || { tail -20 $(BASE_DIR)/route.log; rm -f $@; echo "base: release 1.1 did not build"; exit 1; }
	@echo "$(BASE_DEF_SHA256)  $(BASE_FLOW)/10_route.def" | sha256sum --check --quiet \
	  || { rm -f $@; echo "base: the rebuilt routed DEF is not the one of release 1.1"; exit 1; }
	@echo "base: routed DEF of release 1.1 rebuilt, sha256 $(BASE_DEF_SHA256)"

base-gds: $(BASE_FLOW)/10_route.odb
	MAKEFLAGS= $(MAKE) -C $(BASE_DIR)/src gds THREADS=8 > $(BASE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(BASE_DIR)/gds.log; echo "base: the GDS of release 1.1 did not build"; exit 1; }

# ---------------------------------------------------------------------------
# Change C6 on spare cells
# ---------------------------------------------------------------------------
eco: $(ECO)/12_eco.odb

$(ECO)/stamps/eco.hash: $(BASE_FLOW)/10_route.odb flow/eco_patch.py flow/check_floorplan.py \
                        flow/scripts/eco.tcl flow/scripts/report.tcl $(ECO_SETTINGS) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/12_eco.odb: $(ECO)/stamps/eco.hash
	@mkdir -p $(ECO_REPORTS)
	rm -f $(ECO_REPORTS)/runtimes.txt
	$(call eco_timed,12_patch,python3 flow/eco_patch.py --def $(BASE_FLOW)/10_route.def \
	  --settings flow/settings.tcl --liberty $(ECO_LIBERTY) --tcl $(ECO)/patch.tcl --nets $(ECO)/nets.txt \
	  --used $(ECO)/used.txt --report $(ECO_REPORTS)/eco_patch.txt)
	$(call eco_timed,12_eco,$(ECO_ENV) ECO_BASE=$(abspath $(BASE_FLOW))/10_route.odb \
	  ECO_PATCH=$(abspath $(ECO))/patch.tcl ECO_NETS=$(abspath $(ECO))/nets.txt $(PNR_RUN) flow/scripts/eco.tcl)
	@if grep -E '$(PNR_NO_MATCH)' $(ECO_LOGS)/12_eco.log; then echo "eco: a constraint matches nothing"; exit 1; fi
	@if grep -E '$(PNR_SUPPLY)' $(ECO_LOGS)/12_eco.log; then echo "eco: supply fault"; exit 1; fi
	@head -3 $(ECO_REPORTS)/eco_patch.txt
	@cat $(ECO_REPORTS)/eco_summary.txt
	@for mode in func shift; do for corner in slow fast; do \
	  $(ECO_ENV) REPORT_STAGE=12_eco REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_WIRES=extracted \
	    $(PNR_RUN) flow/scripts/report.tcl > $(ECO_LOGS)/12_eco_$${mode}_$${corner}.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/12_eco_$${mode}_$${corner}.log; exit 1; }; \
	  grep -E "^(setup|hold) (WNS|TNS)" $(ECO_REPORTS)/12_eco_$${mode}_$${corner}.txt \
	    | sed "s/^/12_eco $$mode $$corner: /"; \
	done; done

# ---------------------------------------------------------------------------
# GDS of release 1.2
# ---------------------------------------------------------------------------
# The flow's GDS steps on the patched DEF. Every layer but the wires, vias
# and metal fill of Metal1 to Metal5 must come out as in release 1.1.
eco-gds: $(ECO)/12_eco.odb
	$(MAKE) gds FLOW=$(ECO) GDS_FROM=12_eco GDS_STEP=13

# ---------------------------------------------------------------------------
# Masks that change
# ---------------------------------------------------------------------------
# Each GDS layer of release 1.2 against release 1.1. The base layers, the
# pads' and seal ring's own layers and the top metals with their fill and
# vias must be identical.
ECO_FROZEN_LAYERS := Substrate NWell Activ GatPoly pSD nSD SalBlock ThickGateOx Cont EXTBlock Recog \
                     DigiBnd SRAM Passiv dfpad EdgeSeal TopVia1 TopMetal1 TopVia2 TopMetal2

eco-masks: eco-gds base-gds
	python3 flow/gds_masks.py $(BASE_FLOW)/11_final.gds $(ECO)/13_final.gds --threads 4 \
	  --report $(ECO_REPORTS)/masks.txt --identical $(ECO_FROZEN_LAYERS)

# A copy with a Metal3 shape added or moved must fail with Metal3 frozen
eco-masks-test: eco-gds
	python3 tests/cases/bad_gds.py $(ECO)/13_final.gds $(ECO)/tests/gds --threads 4

# ---------------------------------------------------------------------------
# Picture of the change
# ---------------------------------------------------------------------------
.PHONY: eco-picture
eco-picture: eco
	python3 flow/eco_picture.py --def $(ECO)/12_eco.def --settings flow/settings.tcl \
	  --nets $(ECO)/nets.txt --used $(ECO)/used.txt --png $(ECO_REPORTS)/eco_nets.png
