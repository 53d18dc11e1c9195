# PROJECT CHECKS
# The checks that signoff does not make. Each has a twin that runs it on a
# damaged input and passes only when the check fails there.
CHECKS = build/checks
CHECK_RESULTS = build/ccp/results/asap7/ccp/$(or $(VARIANT),base)
CHECK_OPENROAD = openroad -no_splash -threads 4 -exit
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(foreach file,$(wildcard $(KIT_CELLS)/asap7sc7p5t_*.v) $(KIT_CELLS)/empty.v,-l $(file))

# The latest database and netlist of the flow.
CHECK_ODB ?= $(lastword $(wildcard $(addprefix $(CHECK_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
LATENCY_NETLIST ?= $(lastword $(wildcard $(addprefix $(CHECK_RESULTS)/,1_2_yosys.v 6_final.v)))
VT_DESIGN ?= $(or $(CHECK_ODB),$(CHECK_RESULTS)/1_2_yosys.v)

.PHONY: eco-netlist eco-netlist-fails checks checks-fail xstate xstate-fails scan-flush scan-flush-fails bank-latency bank-latency-fails \
	return-slack return-slack-fails slvt-share slvt-share-fails clock-report clock-report-fails

checks: xstate scan-flush bank-latency return-slack slvt-share clock-report

checks-fail: xstate-fails scan-flush-fails bank-latency-fails return-slack-fails slvt-share-fails clock-report-fails

# FOUR-STATE RTL RUN
# The kit's clock gate model is read in place. Icarus compiles the RTL as
# design.json lists it, or as XSTATE_FILES gives it.
XSTATE_FILES ?= $(RTL_FILES)
XSTATE_DIR ?= $(CHECKS)/xstate

xstate:
	mkdir -p $(XSTATE_DIR)
	iverilog -g2012 -o $(XSTATE_DIR)/xstate.vvp -s ccp_xstate_tb tests/sim/ccp_xstate_tb.sv tests/sim/fakeram7_256x32.v \
		-l $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(XSTATE_FILES) > $(XSTATE_DIR)/compile.log 2>&1 \
		|| { grep -v 'constant selects\|ifnone' $(XSTATE_DIR)/compile.log | head -20; echo "FAIL xstate: Icarus cannot compile the RTL"; exit 1; }
	vvp -n $(XSTATE_DIR)/xstate.vvp +cases=tests/cases/reset/ +cycles=4000 | tee $(XSTATE_DIR)/xstate.log
	tail -n 2 $(XSTATE_DIR)/xstate.log | grep -q '^XSTATE PASS'

# reg_ack loses its reset in a copy of the RTL.
xstate-fails:
	rm -rf $(CHECKS)/xstate_damaged && mkdir -p $(CHECKS)/xstate_damaged/rtl
	cp $(RTL_FILES) $(CHECKS)/xstate_damaged/rtl/
	perl -0pi -e 's/if \(rst_port\) begin\s*reg_ack <= 1.b0;\s*end else if/if/' $(CHECKS)/xstate_damaged/rtl/ccp_regs.sv
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xstate XSTATE_DIR=$(CHECKS)/xstate_damaged \
		XSTATE_FILES="$(addprefix $(CHECKS)/xstate_damaged/rtl/,$(notdir $(RTL_FILES)))"
	grep -q 'reg_ack x' $(CHECKS)/xstate_damaged/xstate.log
	@echo "xstate failed on the RTL without the reset of reg_ack, as it must"

# SCAN FLUSH
# The chains are traced in a netlist written from the database, or in the
# netlist that SCAN_SOURCE names. Cells of every flavour take the kit's RVT
# models, read in place.
SCAN_SOURCE ?= $(CHECK_ODB)
SCAN_DIR ?= $(CHECKS)/scan

scan-flush:
	@test -n "$(SCAN_SOURCE)" -a -f "$(SCAN_SOURCE)" || { echo "FAIL scan flush: no placed database in $(CHECK_RESULTS)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	$(if $(filter %.odb,$(SCAN_SOURCE)),CHECK_ODB=$(SCAN_SOURCE) CHECK_NETLIST=$(SCAN_DIR)/netlist.v \
		$(CHECK_OPENROAD) scripts/write_netlist.tcl,cp $(SCAN_SOURCE) $(SCAN_DIR)/netlist.v)
	python3 scripts/scan_chains.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.txt $(SCAN_DIR)/chains.hex
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/simulated.v
	iverilog -g2012 -o $(SCAN_DIR)/scan.vvp -s ccp_scan_tb tests/sim/ccp_scan_tb.sv $(SCAN_DIR)/simulated.v \
		tests/sim/fakeram7_256x32.v $(CELL_MODELS) > $(SCAN_DIR)/compile.log 2>&1 \
		|| { grep -v ifnone $(SCAN_DIR)/compile.log | head -20; echo "FAIL scan flush: Icarus cannot compile the netlist"; exit 1; }
	vvp -n $(SCAN_DIR)/scan.vvp +chains=$(SCAN_DIR)/chains.hex | tee $(SCAN_DIR)/scan.log
	tail -n 2 $(SCAN_DIR)/scan.log | grep -q '^PASS scan flush'

# The first scan flop of the netlist has its scan enable tied low.
scan-flush-fails:
	@test -n "$(SCAN_SOURCE)" -a -f "$(SCAN_SOURCE)" || { echo "FAIL scan flush: no placed database in $(CHECK_RESULTS)"; exit 1; }
	mkdir -p $(CHECKS)/scan_damaged
	$(if $(filter %.odb,$(SCAN_SOURCE)),CHECK_ODB=$(SCAN_SOURCE) CHECK_NETLIST=$(CHECKS)/scan_damaged/intact.v \
		$(CHECK_OPENROAD) scripts/write_netlist.tcl,cp $(SCAN_SOURCE) $(CHECKS)/scan_damaged/intact.v)
	perl -0pe "s/\.SE\([^)]*\)/.SE(1'b0)/" $(CHECKS)/scan_damaged/intact.v > $(CHECKS)/scan_damaged/damaged.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush SCAN_DIR=$(CHECKS)/scan_damaged SCAN_SOURCE=$(CHECKS)/scan_damaged/damaged.v
	grep -q '^FAIL scan flush: 15 of 16 chains' $(CHECKS)/scan_damaged/scan.log
	@echo "scan-flush failed on the chain with an open scan enable, as it must"

# BANK LATENCY
# Reads of every bank by the front end, the statistics, the return writer and
# the register window, on a netlist, timed from the bank's request register
# to the requester's operand register. Registers are found by name, and the
# traffic is the workload case's first blocks.
#
# With an SDF (LATENCY_SDF) the run takes the slow-corner delays of the
# database that CHECK_ODB names, on the netlist written beside the SDF from
# that database, and the testbench moves its strobe to LATENCY_STROBE ps
# after the clock edge. A routed database gets its SDF by default. Icarus
# annotates an SDF of this size far too slowly, so the delays are written
# into the netlist instead, and no setup or hold window is checked.
LATENCY_DIR ?= $(CHECKS)/latency
LATENCY_MODELS ?= tests/sim/fakeram7_256x32.v
LATENCY_BENCH ?= tests/sim/ccp_latency_tb.sv
LATENCY_SDF ?= $(if $(filter %5_route.odb %6_final.odb,$(CHECK_ODB)),$(CHECKS)/latency_sdf/ccp.sdf)
LATENCY_SIMULATED ?= $(if $(LATENCY_SDF),$(basename $(LATENCY_SDF)).v,$(LATENCY_NETLIST))
LATENCY_STROBE ?= 800
LATENCY_SDF_ESTIMATE ?= 0
LATENCY_CYCLES ?= 20000
# 1 for release 1.2's netlists and bench: the unit writer's merge reads.
LATENCY_UNIT_MERGE ?=

ifneq ($(LATENCY_SDF),)
$(LATENCY_SDF): $(CHECK_ODB)
	@test -n "$(CHECK_ODB)" || { echo "FAIL bank latency: no database in $(CHECK_RESULTS) for the SDF"; exit 1; }
	CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=SS LATENCY_SDF=$@ LATENCY_SDF_ESTIMATE=$(LATENCY_SDF_ESTIMATE) \
		$(CHECK_OPENROAD) scripts/write_sdf.tcl
endif

bank-latency: $(LATENCY_SDF)
	@test -n "$(LATENCY_SIMULATED)" -a -f "$(LATENCY_SIMULATED)" || { echo "FAIL bank latency: no netlist in $(CHECK_RESULTS)"; exit 1; }
	mkdir -p $(LATENCY_DIR)
	LATENCY_UNIT_MERGE=$(LATENCY_UNIT_MERGE) python3 scripts/latency_probes.py $(LATENCY_SIMULATED) $(LATENCY_DIR) $(LATENCY_SDF)
	iverilog -g2012 -I $(LATENCY_DIR) -o $(LATENCY_DIR)/latency.vvp \
		-s ccp_latency_tb $(LATENCY_BENCH) $(LATENCY_DIR)/simulated.v $(LATENCY_MODELS) $(CELL_MODELS) \
		> $(LATENCY_DIR)/compile.log 2>&1 \
		|| { grep -v 'ifnone\|Timing checks' $(LATENCY_DIR)/compile.log | head -20; echo "FAIL bank latency: Icarus cannot compile the netlist"; exit 1; }
ifeq ($(LATENCY_SDF),)
	@echo "bank latency at zero delay: no SDF, so no cell or wire delay is simulated"
	vvp -n $(LATENCY_DIR)/latency.vvp +cycles=$(LATENCY_CYCLES) | tee $(LATENCY_DIR)/latency.log
else
	@echo "bank latency with the delays of $(LATENCY_SDF): $$(cat $(basename $(LATENCY_SDF)).txt)"
	@echo "delays in the netlist: each cell output takes its slowest arc and its net's wire to the farthest load; no setup or hold window is checked"
	vvp -n $(LATENCY_DIR)/latency.vvp +delays=$(LATENCY_SDF) +strobe=$(LATENCY_STROBE) +cycles=$(LATENCY_CYCLES) | tee $(LATENCY_DIR)/latency.log
endif
	tail -n 2 $(LATENCY_DIR)/latency.log | grep -q '^PASS bank latency'

# Bank 7's SRAM delivers its read data a cycle late (LATENCY_LATE_BANK), and
# the reads of the requesters that LATENCY_LATE_REQUESTERS names must be lost.
LATENCY_LATE_BANK ?= 7
LATENCY_LATE_REQUESTERS ?= front end|register window
bank-latency-fails: $(LATENCY_SDF)
	@test -n "$(LATENCY_SIMULATED)" -a -f "$(LATENCY_SIMULATED)" || { echo "FAIL bank latency: no netlist in $(CHECK_RESULTS)"; exit 1; }
	mkdir -p $(CHECKS)/latency_damaged
	sed 's/^\( *\)fakeram7_256x32 \(\\g_bank\[$(LATENCY_LATE_BANK)\]\.\)/\1fakeram7_256x32_late \2/' $(LATENCY_SIMULATED) > $(CHECKS)/latency_damaged/netlist.v
	grep -q '^ *fakeram7_256x32_late ' $(CHECKS)/latency_damaged/netlist.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bank-latency LATENCY_DIR=$(CHECKS)/latency_damaged \
		LATENCY_SIMULATED=$(CHECKS)/latency_damaged/netlist.v LATENCY_SDF=$(LATENCY_SDF) \
		LATENCY_MODELS="tests/sim/fakeram7_256x32.v tests/cases/late_bank/fakeram7_256x32_late.v"
	grep -q '^FAIL bank latency' $(CHECKS)/latency_damaged/latency.log
	grep -E '^($(LATENCY_LATE_REQUESTERS)) +$(LATENCY_LATE_BANK) .*never reached' $(CHECKS)/latency_damaged/latency.log
	@echo "bank-latency failed on the netlist with a late bank $(LATENCY_LATE_BANK), as it must"

# RETURN SLACK
# Setup at the slow corner from each bank's rd_out pins to its RT registers,
# with the positions of the bank and of its worst register.
return-slack:
	@test -n "$(CHECK_ODB)" || { echo "FAIL return slack: no placed database in $(CHECK_RESULTS)"; exit 1; }
	CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=SS $(CHECK_OPENROAD) scripts/return_slack.tcl

# A copy of the func constraints with a 200 ps clock.
return-slack-fails:
	@test -n "$(CHECK_ODB)" || { echo "FAIL return slack: no placed database in $(CHECK_RESULTS)"; exit 1; }
	mkdir -p $(CHECKS)/return_damaged
	sed 's/-period 943/-period 200/' constraints/ccp_func.sdc > $(CHECKS)/return_damaged/ccp_func.sdc
	! CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=SS CHECK_SDC=$(CHECKS)/return_damaged/ccp_func.sdc \
		CHECK_REPORT=$(CHECKS)/return_damaged/return_slack.txt $(CHECK_OPENROAD) scripts/return_slack.tcl \
		> $(CHECKS)/return_damaged/return_slack.log
	grep '^FAIL return slack' $(CHECKS)/return_damaged/return_slack.log
	@echo "return-slack failed at a 200 ps clock, as it must"

# SLVT SHARE
slvt-share:
	CHECK_DESIGN=$(VT_DESIGN) $(CHECK_OPENROAD) scripts/vt_share.tcl

slvt-share-fails:
	mkdir -p $(CHECKS)
	! CHECK_DESIGN=tests/cases/slvt_heavy/ccp.v $(CHECK_OPENROAD) scripts/vt_share.tcl > $(CHECKS)/slvt_heavy.log
	grep '^FAIL slvt share' $(CHECKS)/slvt_heavy.log
	@echo "slvt-share failed on a netlist of four SLVT cells in seven, as it must"

# UTILIZATION, SKEW AND INSERTION DELAY
clock-report:
	@test -n "$(CHECK_ODB)" || { echo "FAIL clock report: no database in $(CHECK_RESULTS)"; exit 1; }
	CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=SS $(CHECK_OPENROAD) scripts/clock_report.tcl
	CHECK_ODB=$(CHECK_ODB) CHECK_CORNER=FF $(CHECK_OPENROAD) scripts/clock_report.tcl

# The floorplan has no clock tree.
clock-report-fails:
	mkdir -p $(CHECKS)
	! CHECK_ODB=$(CHECK_RESULTS)/2_floorplan.odb $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clock_floorplan.log
	grep '^FAIL clock report: clock tree not built' $(CHECKS)/clock_floorplan.log
	@echo "clock-report failed on the floorplan, as it must"

# ECO NETLIST
# On an ECO variant (VARIANT=X_eco): its netlist is that of X's final
# database up to flavour swaps and added buffers (scripts/eco_netlist_check.py).
ECO_NETLIST_SOURCE ?= build/ccp/results/asap7/ccp/$(patsubst %_eco,%,$(VARIANT))/6_final.odb

eco-netlist:
	@test -f "$(ECO_NETLIST_SOURCE)" -a -f "$(CHECK_RESULTS)/6_final.odb" || { echo "FAIL eco netlist: no source or ECO database for $(VARIANT)"; exit 1; }
	mkdir -p $(CHECKS)
	openroad -python -exit scripts/eco_netlist_check.py $(ECO_NETLIST_SOURCE) $(CHECK_RESULTS)/6_final.odb 2>&1 | tee $(CHECKS)/eco_netlist.log
	tail -n 1 $(CHECKS)/eco_netlist.log | grep -q '^PASS eco netlist'

# The same pair, and a copy of the ECO database with two input nets of one
# cell exchanged (tests/flow/eco_netlist_fails.py).
eco-netlist-fails:
	@test -f "$(ECO_NETLIST_SOURCE)" -a -f "$(CHECK_RESULTS)/6_final.odb" || { echo "FAIL eco netlist: no source or ECO database for $(VARIANT)"; exit 1; }
	mkdir -p $(CHECKS)
	openroad -python -exit tests/flow/eco_netlist_fails.py $(CHECKS)/eco_netlist_damaged $(ECO_NETLIST_SOURCE) \
		$(CHECK_RESULTS)/6_final.odb 2>&1 | tee $(CHECKS)/eco_netlist_fails.log
	tail -n 1 $(CHECKS)/eco_netlist_fails.log | grep -q '^PASS'

# WORST ENDPOINTS
# Setup of a routed database at one corner, with libraries, parasitics and
# constraints read in the order of sign-off's session: the worst endpoints
# with their unit, the failing endpoints and their total by unit, and the
# clock arrival of the worst paths. WORST_SPEF can name sign-off's own
# extraction. WORST_PERIOD times the same database at another
# period, from a copy of the constraints in which only the clock's -period
# differs.
WORST_ODB ?= $(CHECK_RESULTS)/6_final.odb
WORST_SPEF ?= $(CHECK_RESULTS)/6_final.spef
WORST_SDC ?= constraints/ccp_func.sdc
WORST_CORNER ?= SS
WORST_PERIOD ?=
WORST_COUNT ?= 20
WORST_CLOCK_PATHS ?= 10
WORST_DIR ?= $(CHECKS)/worst_endpoints
WORST_LOG = $(WORST_DIR)/worst_endpoints_$(or $(VARIANT),base)_$(WORST_CORNER)$(if $(WORST_PERIOD),_$(WORST_PERIOD)).txt

.PHONY: worst-endpoints

worst-endpoints:
	mkdir -p $(WORST_DIR)
	WORST_ODB=$(WORST_ODB) WORST_SPEF=$(WORST_SPEF) WORST_SDC=$(WORST_SDC) WORST_CORNER=$(WORST_CORNER) \
		WORST_PERIOD=$(WORST_PERIOD) WORST_COUNT=$(WORST_COUNT) WORST_CLOCK_PATHS=$(WORST_CLOCK_PATHS) \
		WORST_DIR=$(WORST_DIR) $(CHECK_OPENROAD) scripts/worst_endpoints.tcl 2>&1 | tee $(WORST_LOG)
	grep -q '^worst setup slack' $(WORST_LOG)
