# The 1.12 GHz grade: release 1.0's flow and floorplan, with release 1.1's
# patched sources and the grade's constraints. Settings that differ from the
# release's are set here, by stage.
include flow/config.mk

# DESIGN
FAST_DESIGN_FILE = build/fast/design.json
export VERILOG_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FAST_DESIGN_FILE)'))['files']))")
ifeq ($(strip $(VERILOG_FILES)),)
$(error no sources in $(FAST_DESIGN_FILE), run make fast-design)
endif
export SDC_FILE = build/fast/ccp_flow.sdc
export CCP_SDC = build/fast/ccp_flow.sdc

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 892
