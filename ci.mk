# ---------------------------------------------------------------------------
# ci.mk : test command of the repository and the whole sign-off run
# ---------------------------------------------------------------------------
PYTHON  ?= python3
JOBS    ?= 8
SIGNOFF := signoff run signoff/sqm_chip.toml -j $(JOBS)

.PHONY: ci ci-function ci-layout ci-grades generated model-tests function

# Continuous integration, from an empty build folder. The sign-off
# command's function checks take one job slot for the whole run, the flow
# to detailed placement with its checks takes the second, and the bench at
# both clock grades the third.
ci: check-tools generated model-tests
	$(MAKE) -j 3 --output-sync=target ci-function ci-layout ci-grades

ci-function: function

ci-grades:
	$(MAKE) -j 1 bench BENCH_JOBS=2
	$(MAKE) -j 1 bench PERIOD_NS=6.25 BENCH_JOBS=2
	$(MAKE) -j 1 bench-grade-test

ci-layout:
	$(MAKE) -j 1 all check-floorplan-test pins-check equiv early scan-shift scan-shift-test fourstate fourstate-test

# Generated files equal what their generators write. The testbench has a
# case set for each clock grade.
GRADES := 8.333 6.25

generated:
	$(PYTHON) regmap/gen_regmap.py --check
	$(PYTHON) model/gen_bin_counts.py --check
	rm -rf build/cases_check
	$(PYTHON) tb/gen_cases.py --out build/cases_check $(foreach period,$(GRADES),--period-ns $(period))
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
.PHONY: signoff signoff-own signoff-grades signoff-command signoff-kit-drc space-check space-check-test

# The whole run writes about 10 GB into build/, and the sign-off command's
# planted faults copy the project with its build folder, up to seven at a
# time, into the temporary folder. Run S15 stopped there on a full disk.
SPACE_BUILD_GB ?= 15
SPACE_TEMP_GB  ?= 45
SPACE_TEMP     ?= $(or $(TMPDIR),/var/tmp)
SPACE_CHECK     = python3 checks/free_space/check.py --tag "make signoff"

space-check:
	$(SPACE_CHECK) build=$(SPACE_BUILD_GB) $(SPACE_TEMP)=$(SPACE_TEMP_GB)

# The check must stop a run that needs more than the disk holds
space-check-test:
	@mkdir -p build
	@if $(SPACE_CHECK) build=1000000 > build/space_check_test.log; then \
	  echo "space-check: passed a need of 1,000,000 GB"; cat build/space_check_test.log; exit 1; fi; \
	grep -q ', short (' build/space_check_test.log || { cat build/space_check_test.log; exit 1; }; \
	echo "space-check: failed as it must, $$(cat build/space_check_test.log)"

# The bench program serves several slots, so it is built before them
signoff:
	@mkdir -p build
	@$(MAKE) -s space-check
	@$(MAKE) route $(BENCH_PROGRAM)
	@status=0; \
	  $(MAKE) -j 4 --output-sync=target signoff-own signoff-grades signoff-command signoff-kit-drc || status=1; \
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
	  $(MAKE) -j 1 gate-shut || status=1; \
	  $(MAKE) -j 1 gate-shut-test || status=1; \
	  $(MAKE) -j 1 gate-open || status=1; \
	  $(MAKE) -j 1 gate-open-test || status=1; \
	  $(MAKE) -j 1 space-check-test || status=1; \
	  exit $$status

# Proofs of the power-only gates, the bench and saturation run against
# release 1.3.1, and both at 6.25 ns on the RTL and the netlist
signoff-grades: route
	@status=0; \
	  $(MAKE) -j 1 gate-proofs || status=1; \
	  $(MAKE) -j 1 gate-proofs-test || status=1; \
	  $(MAKE) -j 1 bench-compare || status=1; \
	  $(MAKE) -j 1 saturation-test || status=1; \
	  $(MAKE) -j 1 bench-compare-test || status=1; \
	  $(MAKE) -j 1 bench-grade-test || status=1; \
	  $(MAKE) -j 1 bench PERIOD_NS=6.25 || status=1; \
	  $(MAKE) -j 1 bench-netlist PERIOD_NS=6.25 || status=1; \
	  $(MAKE) -j 1 saturation PERIOD_NS=6.25 || status=1; \
	  $(MAKE) -j 1 saturation-netlist PERIOD_NS=6.25 || status=1; \
	  exit $$status

# The kit's main and maximal DRC rule sets on the whole die, beside the
# sign-off command
signoff-kit-drc: gds
	@$(MAKE) -j 1 kit-drc

signoff-command: gds
	@status=0; \
	  $(SIGNOFF) --release || status=1; \
	  $(MAKE) -j 1 gate-enable || status=1; \
	  $(MAKE) -j 1 gate-enable-test || status=1; \
	  exit $$status
