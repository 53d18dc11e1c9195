# RELEASE 1.2's FUNCTIONAL ROUND: COPY, PATCHES AND SETTINGS
# The settings that stage eco11 of releases 1.2 and 2.1 runs with
# (scripts/release12.mk runs the stages). The stage's stamp holds this
# file's content.
ECO12_FLAT_COPY = build/eco12_flat
ECO12_FLAT_PATCHES = $(ECO12_PATCHES) $(sort $(wildcard eco/1.2/flat_apply/*.patch)) $(sort $(wildcard eco/1.2/next_unit/*.patch))
ECO12_FLAT_COPY_VARIABLES = ECO11_COPY=$(ECO12_FLAT_COPY) ECO11_PATCHES="$(ECO12_FLAT_PATCHES)"

# The functional round routes 891 nets with the whole block held (run r26),
# at eight threads and eight router passes a route, and holds the router's
# access points of the new pins clear of the clock tree's M2, and puts the
# loads of a new net with more than 16 of them behind buffers
# (scripts/eco11_flow.mk).
ECO12_ROUND = ECO11_ROUND_THREADS=8 ECO11_ROUTE_PASSES=8 ECO11_ACCESS_POINTS=1 ECO11_MAX_FANOUT=16
BASE12_RELEASE_VARIANT = $(BASE12_VARIANT)_flat
BASE12_FLAT = $(ECO12_FLAT_COPY_VARIABLES) $(ECO12_ROUND) VARIANT=$(BASE12_VARIANT) ECO11_VARIANT=$(BASE12_RELEASE_VARIANT) \
	ECO11_SOURCE_VARIANT=$(BASE12_VARIANT)_eco ECO11_RELEASE_NETLIST=$(RELEASE12_RESULTS)/$(BASE12_VARIANT)/1_2_yosys.v

FAST12_FLAT_COPY = build/fast12_flat
FAST12_FLAT = $(ECO12_FLAT_COPY_VARIABLES) $(ECO12_ROUND) VARIANT=$(FAST12_FLOW_VARIANT) ECO11_VARIANT=fast12_flat \
	ECO11_SOURCE_VARIANT=$(FAST12_FLOW_VARIANT)_eco ECO11_RELEASE_NETLIST=$(RELEASE12_RESULTS)/$(FAST12_FLOW_VARIANT)/1_2_yosys.v \
	ECO11_CONFIG=flow/fast12.mk
