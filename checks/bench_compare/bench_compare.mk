# ---------------------------------------------------------------------------
# bench_compare.mk : testbench logs against release 1.3.1 at 8.333 ns
# ---------------------------------------------------------------------------
COMPARE_REVISION ?= 044dfe1
COMPARE_BUILD    := build/bench_compare
COMPARE_BASE     := $(COMPARE_BUILD)/base
COMPARE_REASONS  := checks/bench_compare/reasons.toml
COMPARE           = python3 checks/bench_compare/compare.py --reasons $(COMPARE_REASONS)
COMPARE_SECONDS  ?= 900

.PHONY: bench-compare bench-compare-test

# The testbench of the release commit, from git
$(COMPARE_BASE)/obj/bench:
	rm -rf $(COMPARE_BASE)
	mkdir -p $(COMPARE_BASE)/source
	git archive $(COMPARE_REVISION) | tar -x -C $(COMPARE_BASE)/source
	$(call bench_build,$(COMPARE_BASE)/source,$(COMPARE_BASE))

# Its twelve runs and its saturation run, then this checkout's at the
# default grade. Every INFO or FIGURE line that differs needs a reason.
bench-compare: $(COMPARE_BASE)/obj/bench bench saturation
	@test "$(PERIOD_NS)" = "$(PERIOD_DEFAULT)" || { echo "bench-compare: runs at $(PERIOD_DEFAULT) ns only"; exit 1; }
	python3 checks/bench/run.py --label before --root $(COMPARE_BASE)/source --period-ns $(PERIOD_DEFAULT) \
	  -j $(BENCH_JOBS) --timeout $(BENCH_SECONDS) --work $(COMPARE_BUILD)/before -- \
	  $(abspath $(COMPARE_BASE))/obj/bench +verilator+seed+1
	rm -rf $(COMPARE_BASE)/saturation_cases
	cd $(COMPARE_BASE)/source && python3 tb/gen_cases.py --out ../saturation_cases saturation > /dev/null
	cd $(COMPARE_BASE)/source && timeout $(COMPARE_SECONDS) ../obj/bench +verilator+seed+1 +test=saturation \
	  +period_ns=$(PERIOD_DEFAULT) +cases=../saturation_cases > ../../before/saturation.log 2>&1
	rm -rf $(COMPARE_BUILD)/after
	mkdir -p $(COMPARE_BUILD)/after
	cp build/bench/*.log build/saturation/saturation.log $(COMPARE_BUILD)/after/
	$(COMPARE) --before $(COMPARE_BUILD)/before --after $(COMPARE_BUILD)/after --report $(COMPARE_BUILD)/report.txt

# The later logs with a measured figure and a dump offset changed must fail
# the comparison on exactly those two lines
bench-compare-test:
	@test -d $(COMPARE_BUILD)/after || { echo "bench-compare-test: run make bench-compare first"; exit 1; }
	@rm -rf $(COMPARE_BUILD)/after_bad
	@cp -a $(COMPARE_BUILD)/after $(COMPARE_BUILD)/after_bad
	@sed -i 's/^\(FIGURE sustained_msps 30\.00\)1/\12/' $(COMPARE_BUILD)/after_bad/*workload.log
	@sed -i '0,/([0-9]* later)$$/s//(99 later)/' $(COMPARE_BUILD)/after_bad/*exact_cycles.log
	@log=$(COMPARE_BUILD)/after_bad.log; \
	if $(COMPARE) --before $(COMPARE_BUILD)/before --after $(COMPARE_BUILD)/after_bad > $$log; then \
	  echo "bench-compare-test: changed logs passed, see $$log"; exit 1; fi; \
	faults=$$(grep -c '^FAULT .*unexplained difference' $$log); \
	if [ $$faults -ne 2 ] || ! grep -q "30\.002" $$log || ! grep -q "99 later" $$log; then \
	  echo "bench-compare-test: expected the two changed lines, see $$log"; cat $$log; exit 1; fi; \
	echo "bench-compare-test: failed as it must, $$faults unexplained lines"
