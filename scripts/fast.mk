# RELEASE 2.0, THE 1.12 GHZ GRADE
# The grade builds release 1.1's function anew at 892 ps: the patched copy
# of make eco11-copy, with a design file of its own whose clock is the
# grade's period, so that the bench and its power workload run at 892 ps.
# Its constraints are release 1.1's with only the period changed, written
# beside the design file. They stay out of constraints/, whose every file
# the patched copy's stamp holds.
FAST_COPY = build/fast
FAST_DESIGN = $(FAST_COPY)/design.json
FAST_PERIOD_NS = 0.892
FAST_PERIOD_PS = 892
FAST_FUNC_SDC = $(FAST_COPY)/ccp_func.sdc
FAST_FLOW_SDC = $(FAST_COPY)/ccp_flow.sdc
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
	for file in $(FAST_FUNC_SDC) $(FAST_FLOW_SDC); do cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; done
