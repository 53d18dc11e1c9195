# RELEASE 1.1 FLOORPLAN
# The banks, straps and supply pins of a database held to release 1.1's,
# whose facts flow/floorplan_release11.txt keeps. The grid and the supply
# pins are complete from the floorplan stage on, so FLOORPLAN_ODB may be that
# stage's database or any later one.
FLOORPLAN_REFERENCE = flow/floorplan_release11.txt
RELEASE11_ODB ?= build/ccp/results/asap7/ccp/base_eco11/6_final.odb
RELEASE11_NAME ?= release 1.1 (database base_eco11 of run r17, 6_final.odb)
FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb
FLOORPLAN_RELEASE = openroad -python -no_splash -threads 1 -exit scripts/floorplan_release.py
FLOORPLAN_RELEASE_BAD = build/ccp/floorplan_release_bad

.PHONY: floorplan-reference check-floorplan-release check-floorplan-release-fails

floorplan-reference:
	$(FLOORPLAN_RELEASE) write $(RELEASE11_ODB) $(FLOORPLAN_REFERENCE) "$(RELEASE11_NAME)"

check-floorplan-release:
	$(FLOORPLAN_RELEASE) check $(FLOORPLAN_REFERENCE) $(FLOORPLAN_ODB)

# Each damaged copy must fail on its own kind and pass the other two, which
# shows that the check read the whole copy.
check-floorplan-release-fails:
	rm -rf $(FLOORPLAN_RELEASE_BAD)
	openroad -python -no_splash -threads 1 -exit scripts/floorplan_release_bad.py $(FLOORPLAN_ODB) $(FLOORPLAN_RELEASE_BAD)
	for fault in bank_moved:banks bank_flipped:banks strap_removed:straps supply_pin_moved:supply_pins; do \
		copy=$${fault%%:*}; kind=$${fault#*:}; \
		! $(FLOORPLAN_RELEASE) check $(FLOORPLAN_REFERENCE) $(FLOORPLAN_RELEASE_BAD)/$$copy.odb \
			> $(FLOORPLAN_RELEASE_BAD)/$$copy.check || { echo "check-floorplan-release passed $$copy"; exit 1; }; \
		grep '^FAIL' $(FLOORPLAN_RELEASE_BAD)/$$copy.check; \
		grep -q "^FAIL $$kind:" $(FLOORPLAN_RELEASE_BAD)/$$copy.check \
			|| { echo "check-floorplan-release missed $$kind on $$copy"; exit 1; }; \
		test $$(grep -c '^PASS' $(FLOORPLAN_RELEASE_BAD)/$$copy.check) -eq 2 \
			|| { echo "check-floorplan-release failed more than $$kind on $$copy"; exit 1; }; \
	done
	rm -f $(FLOORPLAN_RELEASE_BAD)/*.odb
	echo "check-floorplan-release failed on each damaged copy, as it must"
