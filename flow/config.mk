# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = ccp
export DESIGN_NICKNAME = ccp
export VERILOG_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SDC_FILE = constraints/ccp_flow.sdc
export CCP_SDC = constraints/ccp_flow.sdc

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SYNTHESIS
# LVT comes first, so flops, ties and clock buffers are LVT. Logic is mapped
# and repaired over all three flavours; the RTL's clock gate cell is RVT.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export SYNTH_HDL_FRONTEND = slang
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Each MAC stays a module of its own. Flat, synthesis merged the equal
# accumulate and high selects of the six MACs into one set of twelve flops,
# and the rtl check could then not prove 4,618 registers (run r08's netlist);
# with the MACs kept, 2,566 were left, all behind registers that synthesis
# merged or removed, at 93,932 cells against 90,064.
STAT_MACS := $(shell sed -n 's/.*parameter int STAT_MACS = \([0-9]*\);.*/\1/p' rtl/ccp_pkg.sv)
export SYNTH_KEEP_MODULES = $(foreach mac,$(shell seq 0 $$(($(STAT_MACS) - 1))),ccp_mac$$ccp.u_stats.g_mac[$(mac)].u_mac)

# The file list and the kept modules are expanded once here. Exported as
# recursive variables, they were expanded again at each shell call of the
# flow's makefile, some sixty Python starts and 11 s for every make run.
export VERILOG_FILES := $(VERILOG_FILES)
export SYNTH_KEEP_MODULES := $(SYNTH_KEEP_MODULES)

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH
# after the floorplan. The platform assigns this list after reading the
# design's config, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# FLOORPLAN
# Core 197.1 um square (730 rows of 3650 sites): the banks and the
# synthesized netlist with scan flops, 21,737 um2, fill 56% of it. The
# 1.35 um margin keeps the pins outside the supply straps.
export DIE_AREA = 0 0 199.8 199.8
export CORE_AREA = 1.35 1.35 198.45 198.45
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
# One site of padding on each side of every cell. Run r08's global-route
# database had 111 tiles of 5 um with over 80% of their area in cells and 40
# over 90%, most of them filled by the hold buffers of the clock-tree stage,
# and the router's first pass left 30,696 markers, 16,538 of them on M2.
# Padded, a trial from the same floorplan had 18 and 1 at global routing.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = flow/place.tcl
export POST_DETAIL_PLACE_TCL = flow/supplies.tcl

# CLOCK TREE
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf groups of up to 40 registers within 50 um. The builder's own choice
# (10 to 30) took 4,684 buffers in the clock-tree trial of run r12, this one
# 3,306, with fewer hold misses (432 against 584) and 1,193 leaf groups for
# the scan order against 1,814.
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 50
# A scan hop between flops on one leaf meets hold at FF by about 15 ps
# (clock-to-QN about 30 ps, SI hold under 5 ps at sharp edges, 10 ps of
# uncertainty), so a 20 ps margin buffered nearly every hop: 17,226 buffers
# after the tree in run r07, where the repair stopped with 7,044 endpoints
# left. At 5 ps it took 12,677 and left the worst at +2.7 ps. In run r08
# global-route parasitics took the worst endpoint from at least +7.4 ps on
# placement to -4.7 ps, which the repairs at global routing and in the ECO
# are there to catch.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/pre_route.tcl
# The technology LEF has no antenna rules and the kit no diode cell
# (GRT-0246), so the repair loop after the router has nothing to do.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = flow/supplies.tcl
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1

# CI VARIANT
# CI judges constraints, floorplan, scan and supplies on the placed design,
# not slack, so it reads the slow corner only and places without the
# floorplan's setup repair and with plain wirelength-driven global placement.
ifeq ($(FLOW_VARIANT),ci)
export CORNERS = slow
export REMOVE_ABC_BUFFERS = 1
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
endif
