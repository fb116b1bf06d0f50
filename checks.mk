# ---------------------------------------------------------------------------
# checks.mk : own checks on the routed layout
# ---------------------------------------------------------------------------
ROUTED_DEF   := $(FLOW)/10_route.def
LAYOUT_CHECK := --settings flow/settings.tcl --def $(ROUTED_DEF)

.PHONY: check-layout check-layout-test

# Floorplan, density, scan, decap and spare checks on the routed DEF, every
# one of them run before the target fails
check-layout: $(FLOW)/10_route.odb
	@mkdir -p $(REPORTS)
	@{ status=0; \
	  python3 flow/check_floorplan.py $(LAYOUT_CHECK) || status=1; \
	  python3 flow/check_layout.py $(LAYOUT_CHECK) || status=1; \
	  exit $$status; } | tee $(REPORTS)/check_layout.txt; exit $${PIPESTATUS[0]}

# Each broken copy of the routed DEF must fail its own item and no other
check-layout-test: $(FLOW)/10_route.odb
	python3 tests/cases/bad_layout.py $(ROUTED_DEF) $(FLOW)/tests/layout
