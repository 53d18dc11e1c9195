# RELEASE 1.2 COPY
# Release 1.1's copy with the patches of eco/1.2 applied after those of
# eco/, made by the rule of make eco11-copy in a folder of its own. The
# grade's design file and constraints at 892 ps are written from it as make
# fast-design writes those of release 2.0.
ECO12_COPY = build/eco12
ECO12_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/1.2/*.patch))
ECO12_VARIANT = base_eco12
ECO12_COPY_VARIABLES = ECO11_COPY=$(ECO12_COPY) ECO11_PATCHES="$(ECO12_PATCHES)"
FAST12_COPY = build/fast12
FAST12_VARIANT = fast_eco12
ECO12_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO12_COPY)/design.json'))['files']))")

.PHONY: eco12-copy fast12-design eco12-synth fast12-synth

eco12-copy:
	$(MAKE) --no-print-directory eco11-copy $(ECO12_COPY_VARIABLES)

fast12-design: eco12-copy
	$(MAKE) --no-print-directory fast-design $(ECO12_COPY_VARIABLES) FAST_COPY=$(FAST12_COPY)

# SYNTHESIS OF THE PATCHED COPY
# At 943 ps with the release's settings, and at 892 ps with the grade's.
eco12-synth: eco12-copy
	$(MAKE) --no-print-directory eco11-synth $(ECO12_COPY_VARIABLES) ECO11_VARIANT=$(ECO12_VARIANT)

fast12-synth: fast12-design
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fast.mk WORK_HOME=build/ccp \
		NUM_CORES=$(ECO11_THREADS) FLOW_VARIANT=$(FAST12_VARIANT) VERILOG_FILES="$(ECO12_FILES)" \
		do-yosys-canonicalize do-yosys do-1_synth

# WINDOW CLAIM AGAINST THE UNIT WRITER'S MERGE
# A proof by k-induction (SymbiYosys) on the copy's ccp_regs and
# ccp_unit_writer with the crossbar abstracted (eco/1.2/interlock_check.sv):
# the window never requests while a merge is in flight, and no window grant
# falls between a merge's read grant and the grant of its merged write. The
# proof must fail, by a bounded run of 125 steps, on a copy without either
# half of the interlock.
ECO12_INTERLOCK = build/eco12_interlock
ECO12_INTERLOCK_FILES = rtl/ccp_pkg.sv rtl/ccp_regs.sv rtl/ccp_unit_writer.sv

define ECO12_SBY
[tasks]
prove
bmc

[options]
prove: mode prove
prove: depth 12
bmc: mode bmc
bmc: depth 125

[engines]
smtbmc yices

[script]
read_slang --top interlock_check ccp_pkg.sv ccp_regs.sv ccp_unit_writer.sv interlock_check.sv
prep -top interlock_check

[files]
endef
export ECO12_SBY

.PHONY: eco12-interlock eco12-interlock-fails

eco12-interlock: eco12-copy
	rm -rf $(ECO12_INTERLOCK)/proof && mkdir -p $(ECO12_INTERLOCK)/proof
	{ echo "$$ECO12_SBY"; for file in $(ECO12_INTERLOCK_FILES); do echo $(CURDIR)/$(ECO12_COPY)/$$file; done; \
		echo $(CURDIR)/eco/1.2/interlock_check.sv; } > $(ECO12_INTERLOCK)/proof/interlock.sby
	cd $(ECO12_INTERLOCK)/proof && sby -f interlock.sby prove > prove.log 2>&1; tail -n 3 prove.log
	grep -q 'DONE (PASS' $(ECO12_INTERLOCK)/proof/prove.log

eco12-interlock-fails: eco12-copy
	rm -rf $(ECO12_INTERLOCK)/regs $(ECO12_INTERLOCK)/writer
	for half in regs writer; do \
		mkdir -p $(ECO12_INTERLOCK)/$$half/rtl && cp $(addprefix $(ECO12_COPY)/,$(ECO12_INTERLOCK_FILES)) $(ECO12_INTERLOCK)/$$half/rtl/ || exit 1; \
	done
	perl -0pi -e 's/if \(window_claim && !unit_merge_busy\) begin\s*state <= STATE_WINDOW;\s*end/state <= STATE_WINDOW;/' \
		$(ECO12_INTERLOCK)/regs/rtl/ccp_regs.sv
	perl -pi -e 's/ & ~window_claim//' $(ECO12_INTERLOCK)/writer/rtl/ccp_unit_writer.sv
	! cmp -s $(ECO12_COPY)/rtl/ccp_regs.sv $(ECO12_INTERLOCK)/regs/rtl/ccp_regs.sv
	! cmp -s $(ECO12_COPY)/rtl/ccp_unit_writer.sv $(ECO12_INTERLOCK)/writer/rtl/ccp_unit_writer.sv
	for half in regs writer; do \
		{ echo "$$ECO12_SBY"; for file in $(ECO12_INTERLOCK_FILES); do echo $(CURDIR)/$(ECO12_INTERLOCK)/$$half/$$file; done; \
			echo $(CURDIR)/eco/1.2/interlock_check.sv; } > $(ECO12_INTERLOCK)/$$half/interlock.sby; \
		(cd $(ECO12_INTERLOCK)/$$half && sby -f interlock.sby bmc > bmc.log 2>&1); tail -n 3 $(ECO12_INTERLOCK)/$$half/bmc.log; \
		grep -q 'DONE (FAIL' $(ECO12_INTERLOCK)/$$half/bmc.log || { echo "eco12-interlock-fails: the proof holds without the $$half half"; exit 1; }; \
	done
	@echo "eco12-interlock-fails: the bounded run fails without either half of the interlock, as it must"
