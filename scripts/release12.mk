# RELEASES 1.2 AND 2.1
# Release 1.2's first change is laid out anew rather than patched into the
# signed-off databases: copied into the grade's database as a functional
# ECO, its new cones missed 892 ps by 268 ps on placement estimates with
# every release cell held (run r23). Both releases run the release flow's
# stages by content on the patched copy of make eco12-copy, base12 at 943 ps
# and the grade fast12 at 892 ps, followed by the release's repair round
# (flow/eco.tcl). Floorplan, pins, power grid, clock structure and thread
# counts are those of releases 1.0 and 2.0.
#
# The later mends of eco/1.2/flat_apply (a block without reference is
# applied once the next block's classification has ended) and
# eco/1.2/next_unit (the waits for the next unit's luma and chroma above
# rows) change a few gates and add seven registers. They go into each new
# run's repaired database as a functional round, as release 1.1's change
# went into release 1.0's (scripts/eco11_flow.mk), from the copy
# build/eco12_flat that holds every patch of release 1.2. The second round
# of release 2.0 (flow/fast_fix.tcl: capacitance and clock slew at the
# typical corner) comes last in both: release 1.2's first sign-off run had
# 14 clock pins over 60 ps at TT (run r27).
RELEASE12_STAGES = $(FLOW_STAGES) eco
BASE12_VARIANT = base12
FAST12_FLOW_VARIANT = fast12
RELEASE12_RESULTS = build/ccp/results/asap7/ccp
BASE12_FIX_VARIANT = base12_fix
BASE12_FIX = FAST_FIX_VARIANT=$(BASE12_FIX_VARIANT) FAST_FIX_CONFIG=flow/base12.mk \
	FAST_FIX_SOURCE=$(RELEASE12_RESULTS)/base12_flat/6_final.odb \
	FAST_FIX_NETLIST=$(RELEASE12_RESULTS)/base12_flat/1_2_yosys.v
FAST12_FIX = FAST_FIX_VARIANT=fast12_fix FAST_FIX_CONFIG=flow/fast12.mk \
	FAST_FIX_SOURCE=$(RELEASE12_RESULTS)/fast12_flat/6_final.odb \
	FAST_FIX_NETLIST=$(RELEASE12_RESULTS)/fast12_flat/1_2_yosys.v

# FUNCTIONAL ROUND
# The copy, patches and settings of the functional round are in
# scripts/eco12_round.mk, whose content the round's stamp holds; this file's
# content is not, so that its rules can change without running the round
# again.

.PHONY: release12-base release12-fast release12-base-checks release12-fast-checks signoff12 eco12-flat-copy \
	fast12-flat-design

eco12-flat-copy:
	$(MAKE) --no-print-directory eco11-copy $(ECO12_FLAT_COPY_VARIABLES)

fast12-flat-design: eco12-flat-copy
	$(MAKE) --no-print-directory fast-design $(ECO12_FLAT_COPY_VARIABLES) FAST_COPY=$(FAST12_FLAT_COPY)

release12-base: eco12-copy eco12-flat-copy
	for stage in $(RELEASE12_STAGES); do $(MAKE) --no-print-directory stage-$$stage VARIANT=$(BASE12_VARIANT) || exit 1; done
	for stage in eco11synth eco11; do $(MAKE) --no-print-directory stage-$$stage $(BASE12_FLAT) || exit 1; done
	$(MAKE) --no-print-directory stage-fix VARIANT=$(BASE12_VARIANT) $(BASE12_FIX)

release12-fast: fast12-design fast12-flat-design
	for stage in $(RELEASE12_STAGES); do \
		$(MAKE) --no-print-directory stage-$$stage VARIANT=$(FAST12_FLOW_VARIANT) $(FAST12_FIX) || exit 1; \
	done
	for stage in eco11synth eco11; do $(MAKE) --no-print-directory stage-$$stage $(FAST12_FLAT) || exit 1; done
	$(MAKE) --no-print-directory stage-fix VARIANT=$(FAST12_FLOW_VARIANT) $(FAST12_FIX)

# CHECKS
# The project's checks on each release's last database: the four-state run
# on the patched copy, the scan flush, the bank latency on the slow corner's
# routed delays, the return slack, the SLVT share, the clock report and the
# floorplan held to release 1.1's, then the floorplan targets on the
# released database: its repair round rebuilds the reserved pins' OR tree
# (flow/port_or_trees.tcl), which the placed database still has five levels
# deep. The grade's read its own constraints and latency bench, as release
# 2.0's do.
RELEASE12_FLOORPLAN = CHECK_ODB=$(RELEASE12_RESULTS)/$(1)/6_final.odb CHECK_START_ODB=$(RELEASE12_RESULTS)/$(2)/1_synth.odb \
	$(OPENROAD) scripts/check_floorplan.tcl

release12-base-checks: eco12-flat-copy
	$(MAKE) --no-print-directory eco11-xstate $(ECO12_FLAT_COPY_VARIABLES) ECO11_XSTATE=build/checks12/xstate
	$(MAKE) --no-print-directory scan-flush bank-latency return-slack slvt-share clock-report \
		VARIANT=$(BASE12_FIX_VARIANT) CHECKS=build/checks12
	$(MAKE) --no-print-directory eco11-netlist $(BASE12_FLAT) ECO11_CHECKS=build/checks12/eco_netlist
	$(MAKE) --no-print-directory check-floorplan-release \
		FLOORPLAN_ODB=$(RELEASE12_RESULTS)/$(BASE12_FIX_VARIANT)/6_final.odb
	$(call RELEASE12_FLOORPLAN,$(BASE12_FIX_VARIANT),$(BASE12_VARIANT))

release12-fast-checks: fast12-flat-design $(LATENCY12_FAST_BENCH)
	$(MAKE) --no-print-directory scan-flush bank-latency return-slack slvt-share clock-report VARIANT=fast12_fix \
		CHECKS=build/checks_fast12 CHECK_SDC=$(FAST12_FLAT_COPY)/ccp_func.sdc \
		LATENCY_BENCH=$(LATENCY12_FAST_BENCH) LATENCY_UNIT_MERGE=1 LATENCY_STROBE=$(FAST_LATENCY_STROBE)
	$(MAKE) --no-print-directory eco11-xstate $(ECO12_FLAT_COPY_VARIABLES) ECO11_XSTATE=build/checks_fast12/xstate
	$(MAKE) --no-print-directory eco11-netlist $(FAST12_FLAT) ECO11_CHECKS=build/checks_fast12/eco_netlist
	$(MAKE) --no-print-directory check-floorplan-release \
		FLOORPLAN_ODB=$(RELEASE12_RESULTS)/fast12_fix/6_final.odb
	$(call RELEASE12_FLOORPLAN,fast12_fix,$(FAST12_FLOW_VARIANT))

# SIGN-OFF
# Both releases from a clean checkout, one after the other. The frozen
# comparison of pins and outline starts from release 1.0's floorplan
# database, so its first two stages run too. A failing check or sign-off run
# lets the rest go on, and the target fails at the end.
signoff12:
	for stage in synth floorplan; do $(MAKE) --no-print-directory stage-$$stage VARIANT=base || exit 1; done
	$(MAKE) --no-print-directory release12-base
	status=0; \
	$(MAKE) --no-print-directory release12-base-checks || status=1; \
	signoff run signoff/ccp12.toml -j $(SIGNOFF_JOBS) --out build/signoff/ccp12 || status=1; \
	scripts/keep_rtl.sh build/signoff/ccp12; \
	$(MAKE) --no-print-directory release12-fast || exit 1; \
	$(MAKE) --no-print-directory release12-fast-checks || status=1; \
	signoff run signoff/ccp_fast12.toml -j $(SIGNOFF_JOBS) --out build/signoff/ccp_fast12 || status=1; \
	scripts/keep_rtl.sh build/signoff/ccp_fast12; \
	exit $$status

# THE BENCH AT 9 AND 11 MACS
# Sign-off runs the bench at release 1.2's STAT_MACS of 6. The throughput
# limit scales as 2,600 x 9 / N and is tightest at 11, the largest count that
# the specification offers, so the cases of blocks after blocks without
# reference and of blocks that wait for the next unit's above rows run at 9
# and 11 too, on copies of release 1.2's RTL (scripts/bench_macs.sh). The two
# builds run side by side.
ECO12_BENCH_MACS = 9 11
ECO12_BENCH_TESTS = predecessors
ECO12_BENCH_RUNS = build/bench_macs

.PHONY: eco12-bench-macs

eco12-bench-macs: eco12-flat-copy
	pids=""; for macs in $(ECO12_BENCH_MACS); do \
		scripts/bench_macs.sh $(ECO12_FLAT_COPY) $$macs $(ECO12_BENCH_RUNS)/$$macs $(ECO12_BENCH_TESTS) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
