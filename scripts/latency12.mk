# RELEASE 1.2's LATENCY BENCH
# The bank-latency bench with release 1.2's fifth requester, the unit
# writer's merge reads of the chroma above rows (eco/1.2/latency/latency_bench.patch),
# and the probes of its hold register (LATENCY_UNIT_MERGE=1). The bench is
# made outside the release's copy, whose content the functional round's
# stamp holds. release12-base-checks (scripts/release12.mk) takes the bench
# through the variables below, which make exports to the checks that it
# runs. With a late bank 18, the statistics' and the unit writer's reads
# of it must be lost (release12-base-latency-fails).
#
# release12-fast-checks names the grade's copy (LATENCY12_FAST_BENCH), at
# the grade's period, on its command line.
LATENCY12_BENCH = build/latency12/ccp_latency_tb.sv
LATENCY12_FAST_BENCH = build/latency12/ccp_latency_fast_tb.sv

$(LATENCY12_BENCH): tests/sim/ccp_latency_tb.sv eco/1.2/latency/latency_bench.patch
	mkdir -p $(@D)
	cp tests/sim/ccp_latency_tb.sv $@.new
	patch --no-backup-if-mismatch --fuzz=0 $@.new < eco/1.2/latency/latency_bench.patch
	mv $@.new $@

$(LATENCY12_FAST_BENCH): $(LATENCY12_BENCH)
	sed 's/^\( *localparam realtime PERIOD = \)0\.943;/\1$(FAST_PERIOD_NS);/' $< > $@.new
	grep -q 'localparam realtime PERIOD = $(FAST_PERIOD_NS);' $@.new || { echo "no 0.943 ns period in the latency bench"; exit 1; }
	mv $@.new $@

release12-base-checks release12-base-latency-fails: $(LATENCY12_BENCH)
release12-base-checks release12-base-latency-fails: export LATENCY_BENCH = $(LATENCY12_BENCH)
release12-base-checks release12-base-latency-fails: export LATENCY_UNIT_MERGE = 1

release12-base-latency-fails:
	$(MAKE) --no-print-directory bank-latency-fails VARIANT=base12_flat CHECKS=build/checks12 \
		LATENCY_LATE_BANK=18 LATENCY_LATE_REQUESTERS='statistics|unit writer'

.PHONY: release12-base-latency-fails
