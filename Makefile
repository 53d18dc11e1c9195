FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES := 8
VARIANT ?= base
RESULTS = build/ccp/results/asap7/ccp/$(VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=build/ccp FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan place cts route final \
	check-flow check-floorplan check-floorplan-fails early ci clean

all: final

# FLOW
synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# CHECKS ON THE PLACED DESIGN
check-flow: place
	CHECK_VARIANT=$(VARIANT) $(OPENROAD) scripts/check_placed.tcl

check-floorplan: place
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_START_ODB=$(RESULTS)/1_synth.odb \
		$(OPENROAD) scripts/check_floorplan.tcl

# The damaged copy must fail on each of the three faults that it carries.
check-floorplan-fails: place
	GOOD_ODB=$(RESULTS)/3_place.odb BAD_ODB=build/ccp/floorplan_bad.odb \
		$(OPENROAD) tests/cases/floorplan_bad.tcl > build/ccp/floorplan_bad.log
	! CHECK_ODB=build/ccp/floorplan_bad.odb CHECK_START_ODB=$(RESULTS)/1_synth.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > build/ccp/floorplan_bad.check
	grep '^FAIL' build/ccp/floorplan_bad.check
	for check in bank_rows pin_sides scan_chains; do \
		grep -q "^FAIL $$check:" build/ccp/floorplan_bad.check || { echo "check_floorplan missed $$check"; exit 1; }; \
	done
	echo "check_floorplan failed on the damaged copy, as it must"

early: place
	signoff run signoff/ccp.toml --early $(RESULTS)/3_place.odb

# CI
# CI places the full design in its own variant (see flow/config.mk).
ci:
	signoff run signoff/ccp.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES)
	$(MAKE) VARIANT=ci check-flow early check-floorplan check-floorplan-fails

clean:
	rm -rf build/ccp

include scripts/checks.mk
