# ---------------------------------------------------------------------------
# ci.mk : test command of the repository and the whole sign-off run
# ---------------------------------------------------------------------------
PYTHON  ?= python3
JOBS    ?= 8
SIGNOFF := signoff run signoff/sqm_chip.toml -j $(JOBS)

.PHONY: ci ci-function ci-layout generated model-tests function

# Continuous integration, from an empty build folder. The sign-off
# command's function checks take one job slot for the whole run, and the
# flow to detailed placement with its checks takes the other.
ci: check-tools generated model-tests
	$(MAKE) -j 2 --output-sync=target ci-function ci-layout

ci-function: function

ci-layout:
	$(MAKE) -j 1 all check-floorplan-test pins-check equiv early scan-shift scan-shift-test fourstate fourstate-test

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
# routed layout and netlist, the sign-off command under the release bars
# and the hand-off views. The own checks run while the GDS is built and
# while the command starts. Every step runs before the target fails on any
# of them. Releases 1.1 and 1.2 are built by 'make signoff' in a checkout
# of their own commits.
.PHONY: signoff signoff-own signoff-command

signoff: route
	@status=0; \
	  $(MAKE) -j 2 --output-sync=target signoff-own signoff-command || status=1; \
	  $(MAKE) views || status=1; \
	  exit $$status

signoff-own: route
	@status=0; \
	  $(MAKE) -j 1 check-floorplan || status=1; \
	  $(MAKE) -j 1 check-layout || status=1; \
	  $(MAKE) -j 1 check-layout-test || status=1; \
	  $(MAKE) -j 1 scan-shift NETLIST_FINAL=$(FLOW)/10_route.v || status=1; \
	  $(MAKE) -j 1 fourstate NETLIST_FINAL=$(FLOW)/10_route.v || status=1; \
	  $(MAKE) -j 1 pins-check PINS_DEF=$(FLOW)/10_route.def || status=1; \
	  $(MAKE) -j 1 mask-delivery || status=1; \
	  $(MAKE) -j 1 saturation || status=1; \
	  $(MAKE) -j 1 saturation-test || status=1; \
	  $(MAKE) -j 1 gate-shut || status=1; \
	  $(MAKE) -j 1 gate-shut-test || status=1; \
	  $(MAKE) -j 1 gate-open || status=1; \
	  $(MAKE) -j 1 gate-open-test || status=1; \
	  exit $$status

signoff-command: gds
	@status=0; \
	  $(SIGNOFF) --release || status=1; \
	  $(MAKE) -j 1 gate-enable || status=1; \
	  $(MAKE) -j 1 gate-enable-test || status=1; \
	  exit $$status
