# ---------------------------------------------------------------------------
# ci.mk : test command of the repository and the whole sign-off run
# ---------------------------------------------------------------------------
PYTHON  ?= python3
JOBS    ?= 8
SIGNOFF := signoff run signoff/sqm_chip.toml -j $(JOBS)

.PHONY: ci generated model-tests function

# Continuous integration, from an empty build folder
ci: check-tools generated model-tests function gate-shut gate-shut-test all pins-check \
    check-floorplan-test equiv early scan-shift scan-shift-test fourstate fourstate-test \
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
# The flow from synthesis to the GDS, the project's own checks on the
# routed layout and netlist, the sign-off command and the hand-off views.
# Every step runs before the target fails on any of them. Releases 1.1 and
# 1.2 are built by 'make signoff' in a checkout of their own commits.
.PHONY: signoff
signoff: gds
	@status=0; \
	  $(MAKE) check-floorplan || status=1; \
	  $(MAKE) check-layout || status=1; \
	  $(MAKE) check-layout-test || status=1; \
	  $(MAKE) scan-shift NETLIST_FINAL=$(FLOW)/10_route.v || status=1; \
	  $(MAKE) fourstate NETLIST_FINAL=$(FLOW)/10_route.v || status=1; \
	  $(MAKE) pins-check PINS_DEF=$(FLOW)/10_route.def || status=1; \
	  $(MAKE) gate-shut || status=1; \
	  $(MAKE) gate-shut-test || status=1; \
	  $(SIGNOFF) || status=1; \
	  $(MAKE) views || status=1; \
	  exit $$status
