# DATABASE DIGESTS
# A digest of each stage's database (scripts/db_digest.py) and one of the GDS
# with its writing dates left out (scripts/gds_digest.py), so that a rebuild can be held to an earlier build of the same
# commit object by object. DIGEST_REFERENCE names the folder of digests to
# compare with (runs/digests/RUN for a recorded run).
DIGEST_DIR = build/digests/$(VARIANT)
DIGEST_DATABASES = 1_synth 2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final
DIGEST_REFERENCE ?=

.PHONY: digests compare-digests digests-fail gds-digest-fail

digests:
	mkdir -p $(DIGEST_DIR)
	for stage in $(DIGEST_DATABASES); do \
		for variant in $(VARIANT) $(ECO_VARIANT); do \
			database=build/ccp/results/asap7/ccp/$$variant/$$stage.odb; \
			[ -f $$database ] || continue; \
			openroad -python -exit scripts/db_digest.py $$database $(DIGEST_DIR)/$$variant.$$stage.txt > /dev/null || exit 1; \
		done; \
	done
	for variant in $(VARIANT) $(ECO_VARIANT); do \
		gds=build/ccp/results/asap7/ccp/$$variant/6_final.gds; \
		[ -f $$gds ] || continue; \
		python3 scripts/gds_digest.py $$gds $(DIGEST_DIR)/$$variant.gds.txt || exit 1; \
	done
	ls $(DIGEST_DIR)

# Every digest of the reference must have its twin here, and be equal.
compare-digests:
	@test -n "$(DIGEST_REFERENCE)" -a -d "$(DIGEST_REFERENCE)" || { echo "FAIL db digest: no reference folder '$(DIGEST_REFERENCE)'"; exit 1; }
	@failed=0; for reference in $(DIGEST_REFERENCE)/*.txt; do \
		name=$$(basename $$reference); \
		echo "$$name:"; \
		[ -f $(DIGEST_DIR)/$$name ] || { echo "FAIL db digest: $(DIGEST_DIR)/$$name is missing"; failed=1; continue; }; \
		python3 scripts/db_digest.py --compare $$reference $(DIGEST_DIR)/$$name || failed=1; \
	done; exit $$failed

# A copy of the placed database with one cell moved by a site must differ in
# its cells and nothing else.
digests-fail:
	@test -f $(RESULTS)/3_place.odb || { echo "FAIL db digest: no placed database for $(VARIANT)"; exit 1; }
	mkdir -p build/digests/damaged
	openroad -python -exit scripts/db_digest.py $(RESULTS)/3_place.odb build/digests/damaged/good.txt > /dev/null
	openroad -python -exit tests/flow/db_digest_fails.py $(RESULTS)/3_place.odb build/digests/damaged/moved.odb
	openroad -python -exit scripts/db_digest.py build/digests/damaged/moved.odb build/digests/damaged/moved.txt > /dev/null
	! python3 scripts/db_digest.py --compare build/digests/damaged/good.txt build/digests/damaged/moved.txt \
		> build/digests/damaged/compare.log
	cat build/digests/damaged/compare.log
	grep -q '^DIFFERS cells' build/digests/damaged/compare.log
	test $$(grep -c '^DIFFERS' build/digests/damaged/compare.log) -eq 1
	@echo "the digest comparison failed on the copy with one cell moved, as it must"

# The GDS digest must ignore a copy's other dates and find one coordinate
# changed (tests/flow/gds_digest_fails.py), on the final GDS of VARIANT.
gds-digest-fail:
	@test -f $(RESULTS)/6_final.gds || { echo "FAIL gds digest: no final GDS for $(VARIANT)"; exit 1; }
	mkdir -p build/digests/damaged
	python3 tests/flow/gds_digest_fails.py $(RESULTS)/6_final.gds build/digests/damaged
