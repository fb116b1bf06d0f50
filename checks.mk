# ---------------------------------------------------------------------------
# checks.mk : own checks on the routed layout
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
