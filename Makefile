SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/oxheart_rpe.toml
SIGNOFF_CORES ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: all ci ci-function ci-goals ci-reference ci-early ci-floorplan signoff

all: place

# landing checks: lock, design, coverage and mutants, the bench at the faster clk_core, then the flow through placement,
# the bench with the goals, the early sign-off on the placed database and the floorplan check
ci: ci-function bench-fast ci-reference flow-ci ci-goals ci-early ci-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function

# the goals take the bench's figures and the die area, which the placement check measures
ci-goals: build/flow/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --only bench,placement,goals -D database=build/flow/4_place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci-goals

ci-reference:
	python3 tests/test_reference.py

ci-early: build/flow/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/flow/4_place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci-early

ci-floorplan: build/flow/4_place.odb
	python3 flow/scripts/check_floorplan.py build/flow

# the whole build to GDS and views, the project's own checks of the final
# layout, then the sign-off; every step runs, and any failure fails the target
signoff: build/flow/6_final.gds views trunk-report
	@failed=0; \
	$(MAKE) feed-check || failed=$$((failed + 1)); \
	$(MAKE) scan-sim SCAN_NETLIST=build/flow/6_final.v || failed=$$((failed + 1)); \
	$(MAKE) four-state four-state-netlist || failed=$$((failed + 1)); \
	python3 flow/scripts/check_floorplan.py build/flow 4_place || failed=$$((failed + 1)); \
	python3 flow/scripts/check_floorplan.py build/flow 6_final || failed=$$((failed + 1)); \
	python3 flow/scripts/check_views.py build/flow/views || failed=$$((failed + 1)); \
	$(MAKE) lef-check || failed=$$((failed + 1)); \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || failed=$$((failed + 1)); \
	$(MAKE) wrap-latency || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed steps failed"; exit 1; fi
