# RELEASE 2.0, THE 1.12 GHZ GRADE
# The grade builds release 1.1's function anew at 892 ps: the patched copy
# of make eco11-copy, with a design file of its own whose clock is the
# grade's period, so that the bench and its power workload run at 892 ps.
# Its constraints (those of the flow, the functional mode and the views)
# are release 1.1's with only the period changed, written beside the design
# file. They stay out of constraints/, whose every file the patched copy's
# stamp holds.
FAST_COPY = build/fast
FAST_DESIGN = $(FAST_COPY)/design.json
FAST_PERIOD_NS = 0.892
FAST_PERIOD_PS = 892
FAST_FUNC_SDC = $(FAST_COPY)/ccp_func.sdc
FAST_FLOW_SDC = $(FAST_COPY)/ccp_flow.sdc
FAST_LATENCY_BENCH = $(FAST_COPY)/ccp_latency_tb.sv
FAST_VIEWS_SDC = $(FAST_COPY)/ccp_views.sdc
FAST_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO11_COPY)/design.json'))['files']))" 2>/dev/null)

define FAST_DESIGN_WRITE
import json, sys
source, target, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
design = json.load(open(source))
for clock in design["clocks"]:
    clock["period_ns"] = period
    clock["target_ns"] = period
design["flow"] = {"config": "flow/fast.mk", "sdc": [sys.argv[4]]}
text = json.dumps(design, indent=2) + "\n"
try:
    unchanged = open(target).read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(target, "w") as output:
        output.write(text)
print(f"fast-design: {target} {'unchanged' if unchanged else 'written'}, clock {period} ns")
endef
export FAST_DESIGN_WRITE

.PHONY: fast-design

fast-design: eco11-copy
	@mkdir -p $(FAST_COPY)
	python3 -c "$$FAST_DESIGN_WRITE" $(ECO11_COPY)/design.json $(FAST_DESIGN) $(FAST_PERIOD_NS) $(FAST_FUNC_SDC)
	sed 's/^create_clock -name clk -period 943 /create_clock -name clk -period $(FAST_PERIOD_PS) /' constraints/ccp_func.sdc > $(FAST_FUNC_SDC).new
	grep -q '^create_clock -name clk -period $(FAST_PERIOD_PS) ' $(FAST_FUNC_SDC).new || { echo "fast-design: no 943 ps clock in constraints/ccp_func.sdc"; exit 1; }
	sed 's#^source constraints/ccp_func.sdc$$#source $(FAST_FUNC_SDC)#' constraints/ccp_flow.sdc > $(FAST_FLOW_SDC).new
	grep -q '^source $(FAST_FUNC_SDC)$$' $(FAST_FLOW_SDC).new || { echo "fast-design: constraints/ccp_flow.sdc does not source ccp_func.sdc"; exit 1; }
	sed 's#^source constraints/ccp_flow.sdc$$#source $(FAST_FLOW_SDC)#' constraints/ccp_views.sdc > $(FAST_VIEWS_SDC).new
	grep -q '^source $(FAST_FLOW_SDC)$$' $(FAST_VIEWS_SDC).new || { echo "fast-design: constraints/ccp_views.sdc does not source ccp_flow.sdc"; exit 1; }
	sed 's/^\( *localparam realtime PERIOD = \)0\.943;/\1$(FAST_PERIOD_NS);/' tests/sim/ccp_latency_tb.sv > $(FAST_LATENCY_BENCH).new
	grep -q 'localparam realtime PERIOD = $(FAST_PERIOD_NS);' $(FAST_LATENCY_BENCH).new || { echo "fast-design: no 0.943 ns period in the latency bench"; exit 1; }
	for file in $(FAST_FUNC_SDC) $(FAST_FLOW_SDC) $(FAST_VIEWS_SDC) $(FAST_LATENCY_BENCH); do cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; done

# THE GRADE'S SECOND ECO ROUND
# Capacitance and clock slew at the typical corner, which the first round
# does not repair (flow/fast_fix.tcl), on the first round's database, as
# the variant fast_fix, whose report and GDS the flow's last steps make.
# Stage fix of make signoff (VARIANT=fast) runs it when its inputs change.
FAST_FIX_VARIANT = fast_fix
FAST_FIX_SOURCE = build/ccp/results/asap7/ccp/fast_eco/6_final.odb
FAST_FIX_RESULTS = build/ccp/results/asap7/ccp/$(FAST_FIX_VARIANT)
FAST_FIX_NETLIST = build/ccp/results/asap7/ccp/fast/1_2_yosys.v
FAST_FIX_THREADS = 8
FAST_FIX_CONFIG = flow/fast.mk
ORFS_FIX = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FAST_FIX_CONFIG) \
	WORK_HOME=build/ccp FLOW_VARIANT=$(FAST_FIX_VARIANT) NUM_CORES=$(FAST_FIX_THREADS)

.PHONY: fast-fix-steps

fast-fix-steps: $(FAST_FIX_SOURCE)
	FIX_SOURCE=$(FAST_FIX_SOURCE) $(ORFS_FIX) run RUN_SCRIPT=flow/fast_fix.tcl RUN_LOG_NAME_STEM=6_0_fix
	$(ORFS_FIX) do-6_report do-gds
	cp $(FAST_FIX_NETLIST) $(FAST_FIX_RESULTS)/1_2_yosys.v

# The round's own check (FIX_MODE=check of flow/fast_fix.tcl) must fail on
# the round's source, the first round's database, on both of its misses. It
# reads the source's extraction that the round wrote, so it runs after it.
.PHONY: fast-fix-check-fails

fast-fix-check-fails: $(FAST_FIX_SOURCE) $(FAST_FIX_RESULTS)/6_0_fix_source.spef
	! FIX_MODE=check FIX_ODB=$(FAST_FIX_SOURCE) FIX_SPEF=$(FAST_FIX_RESULTS)/6_0_fix_source.spef \
		$(ORFS_FIX) run RUN_SCRIPT=flow/fast_fix.tcl RUN_LOG_NAME_STEM=6_0_fix_check_source
	grep -q '^FIX CHECK: capacitance _098774_/Y' build/ccp/logs/asap7/ccp/$(FAST_FIX_VARIANT)/6_0_fix_check_source.log
	grep -q '^FIX CHECK: clock slew .*component_coefficients.*99' build/ccp/logs/asap7/ccp/$(FAST_FIX_VARIANT)/6_0_fix_check_source.log
	echo "fast-fix-check-fails: the round's check failed on its source, on capacitance and clock slew, as it must"

# CHECKS OF THE GRADE
# The project's checks on the grade's database after its second ECO round,
# timed at 892 ps: the return slack and the clock report read the grade's
# constraints, and the bank latency runs a copy of its bench with the grade's period, its strobe
# 750 ps after each edge (800 at 943 ps), on the slow corner's routed
# delays. The four-state run is release 1.1's RTL, which the grade keeps.
FAST_ECO_VARIANT = $(FAST_FIX_VARIANT)
FAST_CHECKS = build/checks_fast
FAST_LATENCY_STROBE = 750

.PHONY: fast-checks

fast-checks: fast-design
	$(MAKE) --no-print-directory scan-flush bank-latency return-slack slvt-share clock-report VARIANT=$(FAST_ECO_VARIANT) \
		CHECKS=$(FAST_CHECKS) CHECK_SDC=$(FAST_FUNC_SDC) LATENCY_BENCH=$(FAST_LATENCY_BENCH) \
		LATENCY_STROBE=$(FAST_LATENCY_STROBE)
	$(MAKE) --no-print-directory eco11-xstate ECO11_XSTATE=$(FAST_CHECKS)/xstate
	$(MAKE) --no-print-directory check-floorplan-release \
		FLOORPLAN_ODB=build/ccp/results/asap7/ccp/$(FAST_ECO_VARIANT)/6_final.odb
