# ---------------------------------------------------------------------------
# checks.mk : own checks on the routed layout and the clock gates
# ---------------------------------------------------------------------------
ROUTED_DB    ?= $(FLOW)/10_route.odb
ROUTED_DEF   ?= $(FLOW)/10_route.def
# Spares that a metal-only change uses, empty for a layout from RTL
SPARES_USED  ?=
LAYOUT_CHECK  = --settings flow/settings.tcl --def $(ROUTED_DEF)
LAYOUT_REPORT = $(dir $(ROUTED_DB))reports/check_layout.txt

.PHONY: check-layout check-layout-test

# Floorplan, density, scan, decap and spare checks on the routed DEF, every
# one of them run before the target fails
check-layout: $(ROUTED_DB)
	@mkdir -p $(dir $(LAYOUT_REPORT))
	@{ status=0; \
	  python3 flow/check_floorplan.py $(LAYOUT_CHECK) || status=1; \
	  python3 flow/check_layout.py $(LAYOUT_CHECK) $(if $(SPARES_USED),--used $(SPARES_USED)) || status=1; \
	  exit $$status; } | tee $(LAYOUT_REPORT); exit $${PIPESTATUS[0]}

# Each broken copy of the routed DEF must fail its own item and no other
check-layout-test: $(ROUTED_DB)
	python3 tests/cases/bad_layout.py $(ROUTED_DEF) $(dir $(ROUTED_DB))tests/layout $(SPARES_USED)

# ---------------------------------------------------------------------------
# Clock gates held shut
# ---------------------------------------------------------------------------
GATE_SHUT_BUILD := build/gate_shut
GATE_SHUT_JOBS  ?= 6
GATE_SHUT_CASE  := tests/cases/gate_shut/idle_gate.sv
GATE_SHUT        = python3 checks/gate_shut/run.py -j $(GATE_SHUT_JOBS)

.PHONY: gate-shut gate-shut-test

# Every clock gate of the design, held shut, must fail a testbench run
gate-shut:
	$(GATE_SHUT) --work $(GATE_SHUT_BUILD) $(CELL_MODELS)

# A clock gate that drives nothing is bound into the core. The check must
# fail on that gate alone, as a miss.
gate-shut-test:
	@mkdir -p $(GATE_SHUT_BUILD)
	@work=$(GATE_SHUT_BUILD)/idle_gate; log=$$work.log; \
	if $(GATE_SHUT) --work $$work --extra $(GATE_SHUT_CASE) $(CELL_MODELS) > $$log 2>&1; then \
	  echo "idle_gate: the check passed a design with an idle gate, see $$log"; exit 1; \
	fi; \
	if ! grep -q '^u_core\.u_idle_gate\.u_cg,missed,' $$work/gate_shut.csv 2>/dev/null; then \
	  echo "idle_gate: the check failed without a miss of u_core.u_idle_gate.u_cg, see $$log"; exit 1; \
	fi; \
	if [ $$(grep -c ',missed,\|,error,' $$work/gate_shut.csv) -ne 1 ]; then \
	  echo "idle_gate: the check reported more than the idle gate, see $$log"; exit 1; \
	fi; \
	echo "idle_gate: failed as it must, $$(grep -m1 '^gate_shut: .* missed' $$log)"

# ---------------------------------------------------------------------------
# Load masks delivered once
# ---------------------------------------------------------------------------
.PHONY: mask-delivery

# The proof passes on the RTL and fails on a copy that keeps a mask written
# in a slot-2 cycle
mask-delivery:
	python3 checks/mask_delivery/run.py --work build/mask_delivery -j 3
