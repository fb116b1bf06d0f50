# ---------------------------------------------------------------------------
# ci.mk : test command of the repository and the whole sign-off run
# ---------------------------------------------------------------------------
PYTHON  ?= python3
JOBS    ?= 8
SIGNOFF := signoff run signoff/sqm_chip.toml -j $(JOBS)

.PHONY: ci generated model-tests function

# Continuous integration, from an empty build folder
ci: check-tools generated model-tests function all pins-check check-floorplan-test \
    equiv early scan-shift scan-shift-test fourstate fourstate-test \
    route check-layout check-layout-test

# Generated files equal what their generators write
generated:
	$(PYTHON) regmap/gen_regmap.py --check
	$(PYTHON) model/gen_bin_counts.py --check
	rm -rf build/cases_check
	$(PYTHON) tb/gen_cases.py --out build/cases_check
	for case in build/cases_check/*; do diff -r $$case tests/cases/$$(basename $$case) || exit 1; done

model-tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Lock, design, testbench, coverage and mutants of the sign-off command
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ---------------------------------------------------------------------------
# Whole sign-off
# ---------------------------------------------------------------------------
# Release 1.2: release 1.1 rebuilt from its commit, change C6 on its spare
# cells, the GDS, the project's own checks on the changed layout and
# netlist, the sign-off command and the hand-off views. Every step runs
# before the target fails on any of them. Release 1.1 itself is built by
# 'make signoff' in a checkout of its own commit.
ECO_LAYOUT = ROUTED_DB=$(ECO)/12_eco.odb ROUTED_DEF=$(ECO)/12_eco.def SPARES_USED=$(ECO)/used.txt
ECO_NETLIST = $(ECO)/12_eco.v

.PHONY: signoff
signoff: synth
	$(MAKE) -j2 eco-gds base-gds
	@status=0; \
	  $(MAKE) check-layout $(ECO_LAYOUT) || status=1; \
	  $(MAKE) check-layout-test $(ECO_LAYOUT) || status=1; \
	  $(MAKE) scan-shift NETLIST_FINAL=$(ECO_NETLIST) SCAN_REPORT=$(BASE_FLOW)/reports/scan_chains.txt \
	    || status=1; \
	  $(MAKE) fourstate NETLIST_FINAL=$(ECO_NETLIST) || status=1; \
	  $(MAKE) pins-check PINS_DEF=$(ECO)/12_eco.def || status=1; \
	  $(MAKE) eco-masks || status=1; \
	  $(MAKE) eco-masks-test || status=1; \
	  $(SIGNOFF) || status=1; \
	  $(MAKE) views FLOW=$(ECO) VIEWS_STAGE=12_eco VIEWS_GDS=$(ECO)/13_final.gds || status=1; \
	  exit $$status
