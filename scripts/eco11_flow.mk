# RELEASE 1.1 ECO
# The functional change of release 1.1 on the routed release database. The
# patched copy of the RTL (ECO11_COPY, made by make eco11-copy) is
# synthesized by the flow's own synthesis as the variant ECO11_VARIANT.
# flow/eco11.tcl then copies the fan-in cones of the registers that changed
# from that netlist into the release database (flow/eco11_cones.py, which
# also rebuilds an OR tree deeper than the ports' three levels of logic
# allow), removes what the change leaves dead, places the new cells on free
# sites with every other cell locked, stitches the two new flops into the
# scan chains and clocks them from their own leaf nets, and routes the
# changed nets with every other wire held (flow/eco_route.py). flow/eco.tcl
# then repairs that database on its own extraction and writes 6_1_fill.odb
# of ECO11_VARIANT, whose report and GDS the flow's last steps make. The
# thread count is fixed, so that a second run routes alike.
ECO11_COPY ?= build/eco11
ECO11_SOURCE_VARIANT ?= base_eco
ECO11_SOURCE ?= build/ccp/results/asap7/ccp/$(ECO11_SOURCE_VARIANT)/6_final.odb
ECO11_RELEASE_NETLIST ?= build/ccp/results/asap7/ccp/base/1_2_yosys.v
ECO11_VARIANT ?= base_eco11
ECO11_THREADS = 4
ECO11_ROUND_THREADS ?= $(ECO11_THREADS)
ECO11_RESULTS = build/ccp/results/asap7/ccp/$(ECO11_VARIANT)
ECO11_NETLIST ?= $(ECO11_RESULTS)/1_2_yosys.v
ECO11_FUNCTIONAL = $(ECO11_VARIANT)_functional
ECO11_FUNCTIONAL_RESULTS = build/ccp/results/asap7/ccp/$(ECO11_FUNCTIONAL)
ECO11_SYNTH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO11_COPY)/design.json'))['files']))")
ECO11_CONFIG ?= flow/config.mk
ORFS_ECO11 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO11_CONFIG) \
	WORK_HOME=build/ccp NUM_CORES=$(ECO11_THREADS)
ORFS_ECO11_ROUND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ECO11_CONFIG) \
	WORK_HOME=build/ccp NUM_CORES=$(ECO11_ROUND_THREADS)

.PHONY: eco11-synth eco11 eco11-functional eco11-check eco11-repair

eco11-synth:
	@test -f $(ECO11_COPY)/design.json || { echo "eco11-synth: no patched copy in $(ECO11_COPY), run make eco11-copy"; exit 1; }
	$(ORFS_ECO11) FLOW_VARIANT=$(ECO11_VARIANT) VERILOG_FILES="$(ECO11_SYNTH_FILES)" \
		do-yosys-canonicalize do-yosys do-1_synth

# The functional round is a variant of its own, so that its route's files
# stay apart from those of the repair round. ECO11_HOP_OUTSIDE_LEAF=1 lets a
# new flop take a hop outside its leaf group where no chain of the shorter
# length is left with a hop inside it (flow/eco11.tcl, CLOCK LEAVES). The
# release's tree needs it: both new flops hang on one leaf, whose hops all lie
# in one chain of 1,035, so the second flop takes the nearest hop of another
# chain of 1,035, and the repair round holds that hop at FF. With 0 the round
# stops there (FLW-1112).
ECO11_HOP_OUTSIDE_LEAF ?= 1

# The routes of both rounds take again, after the first, only the nets that
# a rule-check marker names, and hold the changed nets whose route was clean
# (flow/eco_route.py, CHECK AND ROUTE AGAIN); with a handful of nets a route,
# eight routes are allowed. Release 1.0's round routes every changed net each
# time, five routes at most, as it was signed off.
#
ECO11_ROUTE = ECO_ROUTE_HOLD_CLEAN=1 ECO_ROUTE_ATTEMPTS=8

# ECO11_ROUTE_PASSES caps each route of the functional round
# (flow/eco11_route.py). Release 1.2's round routes 891 nets with the whole
# block held: a pass over all of them took 20 minutes at four threads, and
# its first route kept 9 markers from the fourth pass to the eleventh, at up
# to nine minutes a pass (run r26). The next route, with those markers'
# blockages or released nets, settles them sooner than the router's own 64
# passes. Empty leaves the router's limit, as release 1.1 ran.
ECO11_ROUTE_PASSES ?=

# ECO11_ACCESS_POINTS=1 also holds each new pin's preferred access point, as
# the router's pin access picks it, clear of the M2 of held nets that the
# route may not release, such as the clock tree's (flow/eco11.tcl, PIN
# ACCESS). Release 1.1 ran with 0.
ECO11_ACCESS_POINTS ?= 0

# ECO11_MAX_FANOUT=N puts the loads of a new net with more than N of them
# behind buffers, N or fewer each (flow/eco11.tcl, FANOUT). Release 1.1 ran
# with 0, which leaves the nets as synthesis wrote them.
ECO11_MAX_FANOUT ?= 0

# Each database that the round writes must have a wire on every net with
# two or more pins (flow/eco11_wires.py).
eco11-functional:
	@test -f $(ECO11_NETLIST) || { echo "eco11: no resynthesized netlist $(ECO11_NETLIST), run make eco11-synth"; exit 1; }
	@test -f $(ECO11_SOURCE) -a -f $(ECO11_RELEASE_NETLIST) || { echo "eco11: no release database or netlist"; exit 1; }
	ECO_SOURCE=$(ECO11_SOURCE) ECO11_NETLIST=$(ECO11_NETLIST) ECO11_RELEASE_NETLIST=$(ECO11_RELEASE_NETLIST) \
		ECO11_HOP_OUTSIDE_LEAF=$(ECO11_HOP_OUTSIDE_LEAF) $(ECO11_ROUTE) ECO_ROUTE_PASSES=$(ECO11_ROUTE_PASSES) ECO11_ACCESS_POINTS=$(ECO11_ACCESS_POINTS) ECO11_MAX_FANOUT=$(ECO11_MAX_FANOUT) \
		$(ORFS_ECO11_ROUND) FLOW_VARIANT=$(ECO11_FUNCTIONAL) run RUN_SCRIPT=flow/eco11.tcl RUN_LOG_NAME_STEM=6_0_eco11
	openroad -python -exit flow/eco11_wires.py $(ECO11_FUNCTIONAL_RESULTS)/6_0_eco11.odb

# The same round up to its lists and the database before routing
# (6_0_eco11_patch.odb), without the route.
eco11-check:
	ECO_SOURCE=$(ECO11_SOURCE) ECO11_NETLIST=$(ECO11_NETLIST) ECO11_RELEASE_NETLIST=$(ECO11_RELEASE_NETLIST) \
		ECO11_HOP_OUTSIDE_LEAF=$(ECO11_HOP_OUTSIDE_LEAF) ECO11_ACCESS_POINTS=$(ECO11_ACCESS_POINTS) ECO11_MAX_FANOUT=$(ECO11_MAX_FANOUT) ECO_REPORT_ONLY=1 $(ORFS_ECO11) FLOW_VARIANT=$(ECO11_FUNCTIONAL) \
		run RUN_SCRIPT=flow/eco11.tcl RUN_LOG_NAME_STEM=6_0_eco11_check

eco11-repair:
	ECO_SOURCE=$(ECO11_FUNCTIONAL_RESULTS)/6_0_eco11.odb $(ECO11_ROUTE) $(ORFS_ECO11_ROUND) FLOW_VARIANT=$(ECO11_VARIANT) \
		run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	openroad -python -exit flow/eco11_wires.py $(ECO11_RESULTS)/6_1_fill.odb
	$(ORFS_ECO11_ROUND) FLOW_VARIANT=$(ECO11_VARIANT) do-6_report do-gds
	cp $(addprefix $(ECO11_FUNCTIONAL_RESULTS)/6_0_eco11_,added.txt removed.txt scan.txt chains.txt) $(ECO11_RESULTS)/

eco11: eco11-functional
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco11-repair

# NETLIST AGAINST THE SOURCE
# The round's netlist is the release's up to the lists that the functional
# round wrote, the repair round's buffers and flavour swaps.
ECO11_CHECKS = build/eco11_flow_checks
ECO11_LISTS = --added $(ECO11_FUNCTIONAL_RESULTS)/6_0_eco11_added.txt \
	--removed $(ECO11_FUNCTIONAL_RESULTS)/6_0_eco11_removed.txt --scan $(ECO11_FUNCTIONAL_RESULTS)/6_0_eco11_scan.txt

.PHONY: eco11-netlist eco11-netlist-fails eco11-rules-fails

eco11-netlist:
	@test -f $(ECO11_SOURCE) -a -f $(ECO11_RESULTS)/6_final.odb || { echo "FAIL eco netlist: no source or ECO database"; exit 1; }
	mkdir -p $(ECO11_CHECKS)
	openroad -python -exit scripts/eco_netlist_check.py $(ECO11_LISTS) $(ECO11_SOURCE) \
		$(ECO11_RESULTS)/6_final.odb 2>&1 | tee $(ECO11_CHECKS)/eco_netlist.log
	tail -n 1 $(ECO11_CHECKS)/eco_netlist.log | grep -q '^PASS eco netlist'

# The same comparison on damaged copies of the database and the lists.
eco11-netlist-fails:
	mkdir -p $(ECO11_CHECKS)
	openroad -python -exit tests/flow/eco_netlist_fails.py $(ECO11_CHECKS)/damaged $(ECO11_SOURCE) \
		$(ECO11_RESULTS)/6_final.odb $(ECO11_LISTS) 2>&1 | tee $(ECO11_CHECKS)/eco_netlist_fails.log
	tail -n 1 $(ECO11_CHECKS)/eco_netlist_fails.log | grep -q '^PASS'

# The interface rules that the functional round checks, on its database and
# on a damaged copy.
eco11-rules-fails:
	mkdir -p $(ECO11_CHECKS)
	RULES_ODB=$(ECO11_FUNCTIONAL_RESULTS)/6_0_eco11.odb openroad -no_splash -exit tests/flow/eco11_rules_fails.tcl \
		2>&1 | tee $(ECO11_CHECKS)/eco11_rules_fails.log
	tail -n 1 $(ECO11_CHECKS)/eco11_rules_fails.log | grep -q '^PASS'
