# RELEASES 1.2 AND 2.1
# Release 1.2's change is laid out anew rather than patched into the
# signed-off databases: copied into the grade's database as a functional
# ECO, its new cones missed 892 ps by 268 ps on placement estimates with
# every release cell held (run r23). Both releases run the release flow's
# stages by content on release 1.2's patched copy, base12 at 943 ps and the
# grade fast12 at 892 ps, followed by the release's repair round (flow/eco.tcl)
# and, for the grade, the grade's second round (flow/fast_fix.tcl). Floorplan,
# pins, power grid, clock structure and thread counts are those of releases
# 1.0 and 2.0.
RELEASE12_STAGES = $(FLOW_STAGES) eco
BASE12_VARIANT = base12
FAST12_FLOW_VARIANT = fast12
RELEASE12_RESULTS = build/ccp/results/asap7/ccp
FAST12_FIX = FAST_FIX_VARIANT=fast12_fix FAST_FIX_CONFIG=flow/fast12.mk \
	FAST_FIX_SOURCE=$(RELEASE12_RESULTS)/fast12_eco/6_final.odb \
	FAST_FIX_NETLIST=$(RELEASE12_RESULTS)/fast12/1_2_yosys.v

.PHONY: release12-base release12-fast release12-base-checks release12-fast-checks signoff12

release12-base: eco12-copy
	for stage in $(RELEASE12_STAGES); do $(MAKE) --no-print-directory stage-$$stage VARIANT=$(BASE12_VARIANT) || exit 1; done

release12-fast: fast12-design
	for stage in $(RELEASE12_STAGES) fix; do \
		$(MAKE) --no-print-directory stage-$$stage VARIANT=$(FAST12_FLOW_VARIANT) $(FAST12_FIX) || exit 1; \
	done

# CHECKS
# The project's checks on each release's last database: the four-state run
# on the patched copy, the scan flush, the bank latency on the slow corner's
# routed delays, the return slack, the SLVT share, the clock report and the
# floorplan held to release 1.1's, then the floorplan targets on the placed
# database. The grade's read its own constraints and latency bench, as
# release 2.0's do.
RELEASE12_FLOORPLAN = CHECK_ODB=$(RELEASE12_RESULTS)/$(1)/3_place.odb CHECK_START_ODB=$(RELEASE12_RESULTS)/$(1)/1_synth.odb \
	$(OPENROAD) scripts/check_floorplan.tcl

release12-base-checks: eco12-copy
	$(MAKE) --no-print-directory eco11-xstate $(ECO12_COPY_VARIABLES) ECO11_XSTATE=build/checks12/xstate
	$(MAKE) --no-print-directory scan-flush bank-latency return-slack slvt-share clock-report \
		VARIANT=$(BASE12_VARIANT)_eco CHECKS=build/checks12
	$(MAKE) --no-print-directory check-floorplan-release \
		FLOORPLAN_ODB=$(RELEASE12_RESULTS)/$(BASE12_VARIANT)_eco/6_final.odb
	$(call RELEASE12_FLOORPLAN,$(BASE12_VARIANT))

release12-fast-checks: fast12-design
	$(MAKE) --no-print-directory scan-flush bank-latency return-slack slvt-share clock-report VARIANT=fast12_fix \
		CHECKS=build/checks_fast12 CHECK_SDC=$(FAST12_COPY)/ccp_func.sdc LATENCY_BENCH=$(FAST12_COPY)/ccp_latency_tb.sv \
		LATENCY_STROBE=$(FAST_LATENCY_STROBE)
	$(MAKE) --no-print-directory eco11-xstate $(ECO12_COPY_VARIABLES) ECO11_XSTATE=build/checks_fast12/xstate
	$(MAKE) --no-print-directory check-floorplan-release \
		FLOORPLAN_ODB=$(RELEASE12_RESULTS)/fast12_fix/6_final.odb
	$(call RELEASE12_FLOORPLAN,$(FAST12_FLOW_VARIANT))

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
