FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES := 8
VARIANT ?= base

# The 1.12 GHz grade's variants (fast, and its ECO fast_eco) read their own
# settings on top of the release's (flow/fast.mk, scripts/fast.mk). Releases
# 1.2 (base12) and 2.1 (fast12) run the same flow anew on release 1.2's
# patched copy (flow/base12.mk, flow/fast12.mk, scripts/release12.mk).
ifneq ($(filter fast12%,$(VARIANT)),)
FLOW_CONFIG = flow/fast12.mk
FLOW_CONFIG_FILES = flow/config.mk flow/fast12.mk
SYNTH_SOURCES = $(FAST12_COPY)/design.json $(ECO12_FILES)
FLOW_SDC = $(FAST12_COPY)/ccp_flow.sdc
FUNC_SDC = $(FAST12_COPY)/ccp_func.sdc
else ifeq ($(VARIANT),ci12)
FLOW_CONFIG = flow/ci12.mk
FLOW_CONFIG_FILES = flow/config.mk flow/base12.mk flow/ci12.mk
SYNTH_SOURCES = $(ECO12_COPY)/design.json $(ECO12_FILES)
FLOW_SDC = constraints/ccp_flow.sdc
FUNC_SDC = constraints/ccp_func.sdc
else ifneq ($(filter base12%,$(VARIANT)),)
FLOW_CONFIG = flow/base12.mk
FLOW_CONFIG_FILES = flow/config.mk flow/base12.mk
SYNTH_SOURCES = $(ECO12_COPY)/design.json $(ECO12_FILES)
FLOW_SDC = constraints/ccp_flow.sdc
FUNC_SDC = constraints/ccp_func.sdc
else ifneq ($(filter fast%,$(VARIANT)),)
FLOW_CONFIG = flow/fast.mk
FLOW_CONFIG_FILES = flow/config.mk flow/fast.mk
SYNTH_SOURCES = $(FAST_DESIGN) $(FAST_RTL_FILES)
FLOW_SDC = $(FAST_FLOW_SDC)
FUNC_SDC = $(FAST_FUNC_SDC)
else
FLOW_CONFIG = flow/config.mk
FLOW_CONFIG_FILES = flow/config.mk
SYNTH_SOURCES = design.json $(RTL_FILES)
FLOW_SDC = constraints/ccp_flow.sdc
FUNC_SDC = constraints/ccp_func.sdc
endif
RESULTS = build/ccp/results/asap7/ccp/$(VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=build/ccp FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
ORFS_AT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=build/ccp FLOW_VARIANT=$(VARIANT)
OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit

.PHONY: all synth floorplan place cts route final eco eco-steps eco-check flow-by-content route-start route-step route-finish signoff \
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

# STAGES BY CONTENT
# A fresh checkout dates every file anew, so the flow's own targets above
# start again from synthesis. stage-NAME runs one stage on the saved database
# of the stage before it, and only when its output is missing or the content
# of its inputs differs from the stamp that its last completed run left. The
# stamp holds the checksums of the stage's files and of the database that it
# starts from, the stamp of the stage before it, the tool versions and the
# stage's steps and threads, so a change upstream runs every later stage
# again. A stage removes its stamp when it starts, so one cut off by a stop
# runs again from its start. FORCE=1 runs it regardless.
STAMPS = build/ccp/stamps/$(VARIANT)
FLOW_STAGES = synth floorplan place cts grt route final
SIGNOFF_STAGES = $(FLOW_STAGES) eco checks
ECO11_STAGES = eco11synth eco11 eco11checks
FAST_STAGES = $(FLOW_STAGES) eco fix

# Threads are fixed per stage, so that a rebuild repeats the release's
# database. The release ran the router at twelve threads and the rest at
# eight; the router's markers did not change with the count (runs r13, r14).
# The router's pass limit is the one that run r14 gave it (make route-start).
STAGE_THREADS_synth = 8
STAGE_THREADS_floorplan = 8
STAGE_THREADS_place = 8
STAGE_THREADS_cts = 8
STAGE_THREADS_grt = 8
STAGE_THREADS_route = 12
STAGE_THREADS_final = 8
STAGE_THREADS_eco = $(ECO_THREADS)
STAGE_THREADS_checks = 4
STAGE_THREADS_eco11synth = $(ECO11_THREADS)
STAGE_THREADS_eco11 = $(ECO11_ROUND_THREADS)
STAGE_THREADS_eco11checks = 4
STAGE_THREADS_fix = $(FAST_FIX_THREADS)

STAGE_BEFORE_floorplan = synth
STAGE_BEFORE_place = floorplan
STAGE_BEFORE_cts = place
STAGE_BEFORE_grt = cts
STAGE_BEFORE_route = grt
STAGE_BEFORE_final = route
STAGE_BEFORE_eco = final
STAGE_BEFORE_checks = eco
STAGE_BEFORE_eco11synth = eco
STAGE_BEFORE_eco11 = eco11synth
STAGE_BEFORE_eco11checks = eco11
STAGE_BEFORE_fix = eco

STAGE_INPUTS_synth = $(SYNTH_SOURCES) $(FLOW_SDC)
STAGE_INPUTS_floorplan = $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc flow/floorplan.tcl flow/scan_swap.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl
STAGE_INPUTS_place = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/place.tcl flow/scan_stitch.tcl \
	flow/scan_nets.tcl flow/supplies.tcl
STAGE_INPUTS_cts = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/pre_cts.tcl flow/post_cts.tcl \
	flow/bank_clocks.tcl flow/clock_nets.tcl flow/scan_nets.tcl flow/scan_order.tcl flow/hold_classes.tcl \
	$(FLOW_SDC) $(FUNC_SDC) constraints/ccp_ports.sdc
STAGE_INPUTS_grt = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/pre_route.tcl flow/hold_buffers.tcl flow/supplies.tcl
STAGE_INPUTS_route = $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc
STAGE_INPUTS_final = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/final_report.tcl
STAGE_INPUTS_eco = $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/1_2_yosys.v flow/eco.tcl \
	flow/port_or_trees.tcl flow/eco_extract.tcl flow/eco_route.py flow/eco_route_check.tcl flow/route_access.tcl flow/hold_buffers.tcl \
	flow/final_report.tcl
STAGE_INPUTS_checks = $(ECO_RESULTS)/6_final.odb $(RTL_FILES) scripts/checks.mk $(wildcard scripts/*.tcl scripts/*.py \
	tests/sim/*) constraints/ccp_func.sdc

STAGE_INPUTS_fix = $(FAST_FIX_SOURCE) $(patsubst %/6_final.odb,%/6_1_fill.sdc,$(FAST_FIX_SOURCE)) $(RESULTS)/1_2_yosys.v \
	flow/fast_fix.tcl \
	flow/eco_extract.tcl flow/eco_route.py flow/eco_route_check.tcl flow/route_access.tcl

STAGE_INPUTS_eco11synth = $(ECO11_COPY)/sources.sha256
STAGE_INPUTS_eco11 = $(ECO_RESULTS)/6_final.odb $(ECO11_RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v \
	$(wildcard flow/eco*.tcl flow/eco*.py) flow/route_access.tcl flow/hold_buffers.tcl flow/final_report.tcl \
	scripts/eco11_flow.mk scripts/eco12_round.mk
STAGE_INPUTS_eco11checks = $(ECO11_RESULTS)/6_final.odb $(ECO11_COPY)/sources.sha256 scripts/checks.mk scripts/eco11.mk \
	$(wildcard scripts/*.tcl scripts/*.py tests/sim/* tests/flow/*) constraints/ccp_func.sdc

STAGE_OUTPUT_synth = $(RESULTS)/1_synth.odb
STAGE_OUTPUT_floorplan = $(RESULTS)/2_floorplan.odb
STAGE_OUTPUT_place = $(RESULTS)/3_place.odb
STAGE_OUTPUT_cts = $(RESULTS)/4_cts.odb
STAGE_OUTPUT_grt = $(RESULTS)/5_1_grt.odb
STAGE_OUTPUT_route = $(RESULTS)/5_route.odb
STAGE_OUTPUT_final = $(RESULTS)/6_final.gds
STAGE_OUTPUT_eco = $(ECO_RESULTS)/6_final.gds
STAGE_OUTPUT_checks = $(STAMPS)/checks.log
STAGE_OUTPUT_eco11synth = $(ECO11_RESULTS)/1_2_yosys.v
STAGE_OUTPUT_eco11 = $(ECO11_RESULTS)/6_final.gds
STAGE_OUTPUT_eco11checks = $(STAMPS)/eco11checks.log
STAGE_OUTPUT_fix = $(FAST_FIX_RESULTS)/6_final.gds

STAGE_RUN_synth = $(ORFS_AT) NUM_CORES=$(STAGE_THREADS_synth) do-yosys-canonicalize do-yosys do-1_synth
STAGE_RUN_floorplan = $(ORFS_AT) NUM_CORES=$(STAGE_THREADS_floorplan) do-floorplan
STAGE_RUN_place = $(ORFS_AT) NUM_CORES=$(STAGE_THREADS_place) do-place
STAGE_RUN_cts = $(ORFS_AT) NUM_CORES=$(STAGE_THREADS_cts) do-cts
STAGE_RUN_grt = $(ORFS_AT) NUM_CORES=$(STAGE_THREADS_grt) do-5_1_grt
STAGE_RUN_route = $(ORFS_AT) NUM_CORES=$(STAGE_THREADS_route) do-5_2_route \
	DETAILED_ROUTE_END_ITERATION=63 && $(ORFS_AT) NUM_CORES=$(STAGE_THREADS_route) \
	do-5_3_fillcell do-5_route do-5_route.sdc
STAGE_RUN_final = $(ORFS_AT) NUM_CORES=$(STAGE_THREADS_final) do-finish do-gds
STAGE_RUN_eco = $(MAKE) --no-print-directory eco-steps
STAGE_RUN_checks = set -o pipefail; $(MAKE) --no-print-directory checks VARIANT=$(ECO_VARIANT) 2>&1 | tee $(STAMPS)/checks.run \
	&& mv $(STAMPS)/checks.run $(STAMPS)/checks.log

STAGE_RUN_eco11synth = $(MAKE) --no-print-directory eco11-synth
STAGE_RUN_eco11 = $(MAKE) --no-print-directory eco11
STAGE_RUN_eco11checks = set -o pipefail; $(MAKE) --no-print-directory eco11-checks eco11-netlist 2>&1 \
	| tee $(STAMPS)/eco11checks.run && mv $(STAMPS)/eco11checks.run $(STAMPS)/eco11checks.log
STAGE_RUN_fix = $(MAKE) --no-print-directory fast-fix-steps

# The flow's scripts and the platform's settings, read by every stage.
FLOW_SCRIPTS_SUM = find $(FLOW_HOME)/scripts $(FLOW_HOME)/platforms/asap7 -maxdepth 1 -type f -print0 | sort -z \
	| xargs -0 sha256sum | sha256sum

stage-%:
	@test -n "$(STAGE_RUN_$*)" || { echo "no stage $*: one of $(SIGNOFF_STAGES) $(ECO11_STAGES)"; exit 1; }
	@mkdir -p $(STAMPS)
	@{ echo "stage $*: $(STAGE_RUN_$*)"; sha256sum $(FLOW_CONFIG_FILES) $(STAGE_INPUTS_$*) \
		&& $(if $(STAGE_BEFORE_$*),cat $(STAMPS)/$(STAGE_BEFORE_$*).sha256 &&) $(FLOW_SCRIPTS_SUM) \
		&& openroad -version && yosys -V; } > $(STAMPS)/$*.new \
		|| { echo "stage $*: an input is missing, run the stages before it"; rm -f $(STAMPS)/$*.new; exit 1; }
	@if [ -z "$(FORCE)" ] && [ -f $(STAGE_OUTPUT_$*) ] && cmp -s $(STAMPS)/$*.new $(STAMPS)/$*.sha256; then \
		echo "stage $*: inputs unchanged since its last run, not run again"; \
		rm $(STAMPS)/$*.new; \
	else \
		echo "stage $*: run at $(STAGE_THREADS_$*) threads"; \
		rm -f $(STAMPS)/$*.sha256; \
		/usr/bin/time -f "stage $* elapsed %e s, peak %M kB" -a -o $(STAMPS)/times.log \
			bash -c '$(STAGE_RUN_$*)' && mv $(STAMPS)/$*.new $(STAMPS)/$*.sha256; \
	fi

# The stages of the flow in order, each skipped when unchanged.
flow-by-content:
	for stage in $(FLOW_STAGES); do $(MAKE) --no-print-directory stage-$$stage || exit 1; done

resume-%: stage-%
	@true

# DETAILED ROUTE
# The global-route database routed on its own, ROUTE_PASSES router passes
# at most (the router's own limit by default). The router keeps no
# checkpoint, so a route longer than a session is cut into steps: a few
# passes here, then route-step on the saved route, whose pin-access stops
# (DRT-1231, run r13) are handled in flow/route_access.tcl. route-finish
# adds the fill and writes 5_route.odb.
ROUTE_PASSES ?= 64

route-start:
	$(ORFS) do-5_2_route DETAILED_ROUTE_END_ITERATION=$$(($(ROUTE_PASSES) - 1))

# One more step of ROUTE_STEP_PASSES passes on the saved detailed route, which
# replaces it once the step has ended.
ROUTE_STEP_PASSES ?= 4

route-step:
	ROUTE_STEP_PASSES=$(ROUTE_STEP_PASSES) $(ORFS) run RUN_SCRIPT=flow/route_step.tcl RUN_LOG_NAME_STEM=5_2_route_step
	mv $(RESULTS)/5_2_route_step.odb $(RESULTS)/5_2_route.odb

route-finish:
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# ECO
# A round of repair on the final database of VARIANT (flow/eco.tcl: flavour
# swaps for slew and setup, then port buffers, larger drives and hold
# buffers, whose nets flow/eco_route.py routes with every other wire held).
# It is written as the variant VARIANT_eco, whose report and GDS the flow's
# last steps make. The thread count is fixed, so that a second run routes
# alike.
ECO_VARIANT = $(VARIANT)_eco
ECO_SOURCE ?= $(RESULTS)/6_final.odb
ECO_THREADS = 8
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=build/ccp FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

ECO_RESULTS = build/ccp/results/asap7/ccp/$(ECO_VARIANT)

# Releases 1.2 and 2.1 rebuild the reserved descriptor pins' OR tree, which
# their synthesis makes deeper than the ports' three levels, in three
# (flow/port_or_trees.tcl). Releases 1.0, 1.1 and 2.0 are built as released.
ECO_PORT_OR_TREES = $(if $(filter base12 fast12,$(VARIANT)),1,0)

# The synthesized netlist goes along, since sign-off compares the final
# netlist with it.
eco: $(ECO_SOURCE) eco-steps

eco-steps:
	ECO_SOURCE=$(ECO_SOURCE) ECO_PORT_OR_TREES=$(ECO_PORT_OR_TREES) $(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS_ECO) do-6_report do-gds
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v

# The same round up to the repair, reported without a database written.
eco-check: $(ECO_SOURCE)
	ECO_SOURCE=$(ECO_SOURCE) ECO_REPORT_ONLY=1 $(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_check

# SIGN-OFF
# Both releases from a clean checkout: the flow to GDS, the ECO round and the
# project's own checks on its result (release 1.0), then the patched copy,
# its synthesis, the functional ECO on the release database and its checks
# (release 1.1), then the 1.12 GHz grade's own flow, ECO round and checks
# (release 2.0), and a sign-off run of each, one after the other. A run whose
# rtl check fails leaves that folder in build/keep/rtl before the next run
# empties it (scripts/keep_rtl.sh).
SIGNOFF_JOBS = 8

signoff:
	for stage in $(SIGNOFF_STAGES); do $(MAKE) --no-print-directory stage-$$stage || exit 1; done
	$(MAKE) --no-print-directory eco11-copy
	for stage in $(ECO11_STAGES); do $(MAKE) --no-print-directory stage-$$stage || exit 1; done
	signoff run signoff/ccp.toml -D variant=$(ECO_VARIANT) -j $(SIGNOFF_JOBS) --out build/signoff/ccp; \
		status=$$?; scripts/keep_rtl.sh build/signoff/ccp && exit $$status
	signoff run signoff/ccp_eco.toml -D variant=$(ECO11_VARIANT) -j $(SIGNOFF_JOBS) --out build/signoff/ccp_eco; \
		status=$$?; scripts/keep_rtl.sh build/signoff/ccp_eco && exit $$status
	$(MAKE) --no-print-directory fast-design
	for stage in $(FAST_STAGES); do $(MAKE) --no-print-directory stage-$$stage VARIANT=fast || exit 1; done
	$(MAKE) --no-print-directory fast-checks
	signoff run signoff/ccp_fast.toml -j $(SIGNOFF_JOBS) --out build/signoff/ccp_fast; \
		status=$$?; scripts/keep_rtl.sh build/signoff/ccp_fast && exit $$status

# CHECKS ON THE PLACED DESIGN
check-flow: place
	CHECK_VARIANT=$(VARIANT) $(OPENROAD) scripts/check_placed.tcl

check-floorplan: place
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_START_ODB=$(RESULTS)/1_synth.odb \
		$(OPENROAD) scripts/check_floorplan.tcl

# The damaged copy must fail on each of the four faults that it carries.
check-floorplan-fails: place
	GOOD_ODB=$(RESULTS)/3_place.odb BAD_ODB=build/ccp/floorplan_bad.odb \
		$(OPENROAD) tests/cases/floorplan_bad.tcl > build/ccp/floorplan_bad.log
	! CHECK_ODB=build/ccp/floorplan_bad.odb CHECK_START_ODB=$(RESULTS)/1_synth.odb \
		$(OPENROAD) scripts/check_floorplan.tcl > build/ccp/floorplan_bad.check
	grep '^FAIL' build/ccp/floorplan_bad.check
	for check in bank_rows pin_sides scan_chains routing_layers; do \
		grep -q "^FAIL $$check:" build/ccp/floorplan_bad.check || { echo "check_floorplan missed $$check"; exit 1; }; \
	done
	echo "check_floorplan failed on the damaged copy, as it must"

early: place
	signoff run signoff/ccp.toml --early $(RESULTS)/3_place.odb

# CI
# CI places the full design in its own variant (see flow/config.mk), from
# release 1.0's frozen RTL. Release 1.2's placement (variant ci12: the same
# settings on flow/base12.mk) fails check-floorplan's port_registered rule,
# since only the repair round after the route rebuilds the reserved pins' OR
# tree (flow/port_or_trees.tcl), so it stays out of CI. The patched copies are made first, since the signoff half reads them. The
# signoff run and the flow share no other files, so they run side by side, 7
# and 8 threads on the 15 cores. The signoff half runs coverage and mutants on
# release 1.2 and the design and bench items of releases 2.1, 1.0 and 2.0,
# then release 1.2's throughput cases at 11 MACs. Once the design is placed,
# its checks, among them the floorplan held to release 1.1's and its failing
# case, run beside the early run, because none of them writes what another
# reads. Each writes its own log, printed once all have ended, and CI fails
# when any fails. The early run is called here rather than through its target,
# so that it keeps to the flow's threads. CI's placement legalizes without the
# wirelength improvement pass (ENABLE_DPO=0), which took 43 s of the detailed
# placement's 65 in a clean clone at three threads. It is given here, not in a
# flow configuration, whose content every stage's stamp holds.
CI_SIGNOFF_JOBS = 7
CI_LOGS = build/ci
CI_VARIANT = ci
CI_CHECKS = check-flow check-floorplan check-floorplan-fails check-floorplan-release check-floorplan-release-fails

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory fast-design fast12-flat-design > $(CI_LOGS)/copies.log 2>&1 || { cat $(CI_LOGS)/copies.log; exit 1; }
	{ signoff run signoff/ccp12.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out build/signoff/ccp12_ci \
		&& signoff run signoff/ccp_fast12.toml --only lock,design,bench -j $(CI_SIGNOFF_JOBS) --out build/signoff/ccp_fast12_ci \
		&& signoff run signoff/ccp.toml --only lock,design,bench -j $(CI_SIGNOFF_JOBS) --out build/signoff/ccp_ci \
		&& signoff run signoff/ccp_fast.toml --only lock,design,bench -j $(CI_SIGNOFF_JOBS) --out build/signoff/ccp_fast_ci \
		&& $(MAKE) --no-print-directory eco12-bench-macs; } \
		> $(CI_LOGS)/signoff.log 2>&1 & signoff=$$!; \
	checks=1; early=1; \
	if $(MAKE) VARIANT=$(CI_VARIANT) place ENABLE_DPO=0 > $(CI_LOGS)/flow.log 2>&1; then \
		flow=0; \
		$(MAKE) -j 3 --output-sync=target VARIANT=$(CI_VARIANT) $(CI_CHECKS) > $(CI_LOGS)/checks.log 2>&1 & checks=$$!; \
		signoff run signoff/ccp.toml --early build/ccp/results/asap7/ccp/$(CI_VARIANT)/3_place.odb -j $(NUM_CORES) \
			> $(CI_LOGS)/early.log 2>&1; early=$$?; \
		wait $$checks; checks=$$?; \
	else \
		flow=$$?; \
	fi; \
	wait $$signoff; signoff=$$?; \
	echo "SIGNOFF RUN (exit $$signoff)"; cat $(CI_LOGS)/signoff.log; \
	echo "FLOW THROUGH PLACEMENT (exit $$flow)"; cat $(CI_LOGS)/flow.log; \
	echo "CHECKS ON THE PLACED DESIGN (exit $$checks)"; cat $(CI_LOGS)/checks.log || echo "not run"; \
	echo "EARLY RUN (exit $$early)"; cat $(CI_LOGS)/early.log || echo "not run"; \
	[ $$signoff -eq 0 ] && [ $$flow -eq 0 ] && [ $$checks -eq 0 ] && [ $$early -eq 0 ]

clean:
	rm -rf build/ccp

include scripts/checks.mk
include scripts/fast.mk
include scripts/views.mk
include scripts/eco11.mk
include scripts/eco12.mk
include scripts/eco12_flow.mk
include scripts/eco11_flow.mk
include scripts/eco11_netlist.mk
include scripts/digests.mk
include scripts/floorplan_release.mk
include scripts/latency12.mk
include scripts/eco12_round.mk
include scripts/release12.mk
