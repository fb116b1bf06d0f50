# ---------------------------------------------------------------------------
# views.mk : hand-off views of the routed chip and the pin table
# ---------------------------------------------------------------------------
VIEWS_RUN     ?= build/signoff/sqm_chip
VIEWS_STAGE   ?= 10_route
VIEWS_GDS     ?= $(FLOW)/11_final.gds
VIEWS_DIR     ?= build/views
VIEWS_TEST    ?= build/views_test
VIEWS_WORK     = $(VIEWS_DIR)/logs
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES   := func shift
VIEWS_FOLDERS := gds lef lib netlist spef sdc reports logs

# Constraints of each mode, as the sign-off configuration reads them
VIEWS_SDC_func  := constraints/func.sdc constraints/func_scan.sdc
VIEWS_SDC_shift := constraints/shift.sdc

VIEWS_ENV   = VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
              VIEWS_MODES="$(VIEWS_MODES)" VIEWS_SDC_func="$(abspath $(VIEWS_SDC_func))" \
              VIEWS_SDC_shift="$(abspath $(VIEWS_SDC_shift))"
VIEWS_CHECK = python3 flow/check_views.py --tool "$(PNR_RUN)" --work $(VIEWS_WORK)
VIEWS_PORTS = --rtl rtl/sqm_chip.sv --netlist $(VIEWS_DIR)/netlist/sqm_chip.v

.PHONY: views views-test pins pins-check

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
views:
	@for file in $(FLOW)/$(VIEWS_STAGE).odb $(FLOW)/$(VIEWS_STAGE).def $(VIEWS_GDS) $(VIEWS_RUN)/report.json; do \
	  test -f $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	rm -rf $(addprefix $(VIEWS_DIR)/,$(VIEWS_FOLDERS) excerpts.txt manifest.json)
	mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)/gds
	python3 flow/views_signoff.py --run $(VIEWS_RUN) --route-def $(FLOW)/$(VIEWS_STAGE).def --gds $(VIEWS_GDS) \
	  --corners "$(VIEWS_CORNERS)" --modes "$(VIEWS_MODES)" --out $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/gds/sqm_chip.gds
	@$(VIEWS_ENV) $(PNR_RUN) flow/scripts/views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/views.log; echo "views: failed, see $(VIEWS_WORK)/views.log"; exit 1; }
	@if grep -E '$(PNR_NO_MATCH)' $(VIEWS_WORK)/views.log; then echo "views: a constraint matches nothing"; exit 1; fi
	@for corner in $(VIEWS_CORNERS); do \
	  log=$(VIEWS_WORK)/model_$$corner.log; \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SPEF=$(abspath $(VIEWS_DIR))/spef/sqm_chip_$$corner.spef \
	    $(PNR_RUN) flow/scripts/views_model.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "views: model at $$corner failed, see $$log"; exit 1; }; \
	  if grep -E '$(PNR_NO_MATCH)' $$log; then echo "views: model at $$corner: a constraint matches nothing"; exit 1; fi; \
	  echo "views: model at $$corner, $$(grep -m1 'worst setup slack' $$log)"; \
	done
	@# Each view read back once, every check run before the verdict
	@{ status=0; \
	  $(VIEWS_CHECK) lef $(VIEWS_DIR)/lef/sqm_chip.lef --pads $(VIEWS_WORK)/pads.tsv $(VIEWS_PORTS) || status=1; \
	  for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_CHECK) lib $(VIEWS_DIR)/lib/sqm_chip_$$corner.lib --sdc $(VIEWS_DIR)/sdc/sqm_chip_func.sdc \
	      --pads $(VIEWS_WORK)/pads.tsv $(VIEWS_PORTS) || status=1; \
	  done; \
	  $(VIEWS_CHECK) corners $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/sqm_chip_$(corner).lib) || status=1; \
	  for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_CHECK) spef $(VIEWS_DIR)/spef/sqm_chip_$$corner.spef --netlist $(VIEWS_DIR)/netlist/sqm_chip.v \
	      || status=1; \
	  done; \
	  exit $$status; } 2>&1 | tee $(VIEWS_WORK)/checks.txt; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then echo "views: a view failed its check"; exit 1; fi
	python3 flow/views_manifest.py --views $(VIEWS_DIR) --run $(VIEWS_RUN) --flow $(FLOW)
	@cat $(VIEWS_DIR)/excerpts.txt

# Each broken copy must fail its own check
views-test:
	@test -f $(VIEWS_DIR)/manifest.json || { echo "views-test: no views in $(VIEWS_DIR), run make views"; exit 1; }
	python3 tests/cases/bad_views.py --views $(VIEWS_DIR) --out $(VIEWS_TEST) --tool "$(PNR_RUN)" \
	  --pin-table "$(PIN_TABLE)"

# ---------------------------------------------------------------------------
# Pin table
# ---------------------------------------------------------------------------
PINS_DEF  ?= $(FLOW)/2_floorplan.def
PINS_RST  ?= doc/pins.rst
PAD_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
PIN_TABLE  = python3 flow/pin_table.py --def $(PINS_DEF) --rtl rtl/sqm_chip.sv --sdc constraints/func.sdc \
             --interface doc/interface.rst --pad-lef $(PAD_KIT)/lef/sg13g2_io.lef \
             --pad-lib $(PAD_KIT)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

pins:
	@test -f $(PINS_DEF) || { echo "pins: $(PINS_DEF) is missing"; exit 1; }
	$(PIN_TABLE) --out $(PINS_RST)

pins-check:
	@test -f $(PINS_DEF) || { echo "pins: $(PINS_DEF) is missing"; exit 1; }
	$(PIN_TABLE) --check $(PINS_RST)
