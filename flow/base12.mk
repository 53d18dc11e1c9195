# Release 1.2: release 1.0's flow and floorplan, run anew on release 1.2's
# patched sources (make eco12-copy).
include flow/config.mk

# DESIGN
BASE12_DESIGN_FILE = build/eco12/design.json
export VERILOG_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BASE12_DESIGN_FILE)'))['files']))")
ifeq ($(strip $(VERILOG_FILES)),)
$(error no sources in $(BASE12_DESIGN_FILE), run make eco12-copy)
endif
