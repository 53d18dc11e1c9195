# Release 2.1, the 1.12 GHz grade: release 1.0's flow and floorplan, run anew
# on release 1.2's patched sources with the grade's constraints (make
# fast12-design).
include flow/config.mk

# DESIGN
FAST12_DESIGN_FILE = build/fast12/design.json
export VERILOG_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FAST12_DESIGN_FILE)'))['files']))")
ifeq ($(strip $(VERILOG_FILES)),)
$(error no sources in $(FAST12_DESIGN_FILE), run make fast12-design)
endif
export SDC_FILE = build/fast12/ccp_flow.sdc
export CCP_SDC = build/fast12/ccp_flow.sdc

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 892
