# RELEASE 1.1 COPY
# The release's RTL and bench stay as they are. ECO11_COPY holds a copy of
# design.json and of the trees that the bench and the checks read, with every
# patch of eco/ applied in name order. The release is frozen, so a patch must
# apply exactly, without fuzz. The copy is made in a folder of its own and
# takes its place only once every patch has applied, so a reject leaves no
# copy behind. It is made again only when the content of a source, a patch
# or this file differs from the stamp that the last copy left, or with
# FORCE=1.
ECO11_COPY ?= build/eco11
ECO11_VARIANT ?= base_eco11
ECO11_TREES = rtl tb model tests constraints
ECO11_PATCHES = $(sort $(wildcard eco/*.patch))
ECO11_STAMP = $(ECO11_COPY)/sources.sha256
ECO11_NEW = $(ECO11_COPY)_new
ECO11_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO11_COPY)/design.json'))['files']))")

# signoff reads every path of a design.json from the project's root, so the
# copy's paths into the copied trees are rewritten to name the copy. The
# bench reads its cases from tests/cases unless +cases names a folder, so
# every run is pointed at the copy's cases.
define ECO11_RELOCATE
import json, re, sys
path, copy, trees = sys.argv[1], sys.argv[2], sys.argv[3:]

def moved(value):
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str) and value.split("/")[0] in trees:
        return f"{copy}/{value}"
    return value

design = moved(json.load(open(path)))
runs = []
for run in design["bench"]["plusargs"]:
    if "+cases=" in run:
        runs.append(re.sub(r"\+cases=(\S+)", lambda match: "+cases=" + moved(match.group(1)), run))
    else:
        runs.append(f"{run} +cases={copy}/tests/cases")
design["bench"]["plusargs"] = runs
with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
endef
export ECO11_RELOCATE

.PHONY: eco11-copy eco11-xstate eco11-xstate-fails eco11-checks

eco11-copy:
	@test -n "$(ECO11_PATCHES)" || { echo "eco11-copy: no patch in eco/"; exit 1; }
	@mkdir -p $(dir $(ECO11_COPY))
	@{ find design.json $(ECO11_TREES) -type f -not -path '*/__pycache__/*' -print0 | sort -z | xargs -0 sha256sum \
		&& sha256sum $(ECO11_PATCHES) scripts/eco11.mk; } > $(ECO11_NEW).sha256 \
		|| { echo "eco11-copy: a source is missing"; rm -f $(ECO11_NEW).sha256; exit 1; }
	@if [ -z "$(FORCE)" ] && cmp -s $(ECO11_NEW).sha256 $(ECO11_STAMP); then \
		echo "eco11-copy: sources and patches unchanged since $(ECO11_COPY) was made, not made again"; \
		rm $(ECO11_NEW).sha256; \
	else \
		echo "eco11-copy: $(ECO11_COPY) from design.json $(ECO11_TREES) and $(ECO11_PATCHES)"; \
		rm -rf $(ECO11_COPY) $(ECO11_NEW) && mkdir -p $(ECO11_NEW) && cp -r design.json $(ECO11_TREES) $(ECO11_NEW)/ || exit 1; \
		for patch in $(ECO11_PATCHES); do \
			patch -d $(ECO11_NEW) -p1 --no-backup-if-mismatch --fuzz=0 --forward -i $(CURDIR)/$$patch < /dev/null \
				|| { echo "eco11-copy: $$patch does not apply, see $(ECO11_NEW)"; exit 1; }; \
		done; \
		python3 -c "$$ECO11_RELOCATE" $(ECO11_NEW)/design.json $(ECO11_COPY) $(ECO11_TREES) || exit 1; \
		mv $(ECO11_NEW).sha256 $(ECO11_NEW)/sources.sha256 && mv $(ECO11_NEW) $(ECO11_COPY); \
	fi

# FOUR-STATE RUN ON THE COPY
# The project's check, run inside the copy, so that it compiles the copy's
# RTL as the copy's design.json lists it, with the copy's testbench and cases.
ECO11_XSTATE = build/eco11_xstate

eco11-xstate: eco11-copy
	$(MAKE) --no-print-directory -C $(ECO11_COPY) -f $(CURDIR)/scripts/checks.mk xstate \
		XSTATE_FILES="$(addprefix $(CURDIR)/,$(ECO11_RTL_FILES))" XSTATE_DIR=$(CURDIR)/$(ECO11_XSTATE)

# reg_ack loses its reset in a copy of the patched copy. The release RTL
# keeps it, so the run fails here only if it reads the copy.
ECO11_DAMAGED = build/eco11_xstate_damaged

eco11-xstate-fails: eco11-copy
	rm -rf $(ECO11_DAMAGED) && mkdir -p $(ECO11_DAMAGED)/copy
	cp -r $(ECO11_COPY)/. $(ECO11_DAMAGED)/copy/
	grep -q error_reserved $(ECO11_DAMAGED)/copy/rtl/ccp_regs.sv
	perl -0pi -e 's/if \(rst_port\) begin\s*reg_ack <= 1.b0;\s*end else if/if/' $(ECO11_DAMAGED)/copy/rtl/ccp_regs.sv
	! cmp -s $(ECO11_COPY)/rtl/ccp_regs.sv $(ECO11_DAMAGED)/copy/rtl/ccp_regs.sv
	! $(MAKE) --no-print-directory -C $(ECO11_DAMAGED)/copy -f $(CURDIR)/scripts/checks.mk xstate \
		XSTATE_FILES="$(patsubst $(ECO11_COPY)/%,$(CURDIR)/$(ECO11_DAMAGED)/copy/%,$(ECO11_RTL_FILES))" \
		XSTATE_DIR=$(CURDIR)/$(ECO11_DAMAGED)/run
	grep -q 'reg_ack x' $(ECO11_DAMAGED)/run/xstate.log
	@echo "eco11-xstate failed on the patched copy without the reset of reg_ack, as it must"

# CHECKS OF THE ECO
# The four-state run on the copy, and the checks of make checks that read
# the ECO's database and netlist.
eco11-checks: eco11-xstate
	$(MAKE) --no-print-directory scan-flush bank-latency return-slack slvt-share clock-report VARIANT=$(ECO11_VARIANT)
