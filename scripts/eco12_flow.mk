# RELEASE 1.2 ECO OF THE 1.12 GHZ GRADE
# The functional change of release 1.2 on the grade's signed-off database
# (fast_fix). The patched copy is synthesized with the grade's settings as
# the variant fast_eco12 (make fast12-synth, scripts/eco12.mk).
# flow/functional_eco.tcl then copies the changed cones from that netlist
# into the source (flow/eco11_cones.py), removes the registers that the patch
# drops and the logic that the change leaves dead, closes the scan chains over
# the removed flops, clocks the new flops from leaves of their kind, stitches
# them in and cuts the chains again to equal length, places the new cells with
# every other cell locked, and routes the changed nets with every other wire
# held (flow/eco_route.py). flow/eco.tcl then repairs that database on its own
# extraction and writes 6_1_fill.odb of fast_eco12, whose report and GDS the
# flow's last steps make. The thread count is fixed, so that a second run
# routes alike.
ECO12_FAST_SOURCE_VARIANT ?= fast_fix
ECO12_FAST_SOURCE ?= build/ccp/results/asap7/ccp/$(ECO12_FAST_SOURCE_VARIANT)/6_final.odb
ECO12_FAST_RELEASE_NETLIST ?= build/ccp/results/asap7/ccp/fast/1_2_yosys.v
ECO12_FAST_VARIANT ?= fast_eco12
ECO12_FAST_THREADS = 4
ECO12_FAST_RESULTS = build/ccp/results/asap7/ccp/$(ECO12_FAST_VARIANT)
ECO12_FAST_NETLIST ?= $(ECO12_FAST_RESULTS)/1_2_yosys.v
ECO12_FAST_FUNCTIONAL = $(ECO12_FAST_VARIANT)_functional
ECO12_FAST_FUNCTIONAL_RESULTS = build/ccp/results/asap7/ccp/$(ECO12_FAST_FUNCTIONAL)
ORFS_ECO12_FAST = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fast.mk \
	WORK_HOME=build/ccp NUM_CORES=$(ECO12_FAST_THREADS)
ECO12_FAST_INPUTS = ECO_SOURCE=$(ECO12_FAST_SOURCE) FUNCTIONAL_ECO_RELEASE_NETLIST=$(ECO12_FAST_RELEASE_NETLIST) \
	FUNCTIONAL_ECO_NETLIST=$(ECO12_FAST_NETLIST)

# The changed nets of a round this size are many: after the first route only
# the nets that a rule-check marker names are routed again, and the changed
# nets whose route was clean are held (flow/eco_route.py).
ECO12_FAST_ROUTE = ECO_ROUTE_HOLD_CLEAN=1 ECO_ROUTE_ATTEMPTS=8

.PHONY: eco12-fast eco12-fast-functional eco12-fast-check eco12-fast-repair

eco12-fast-functional:
	@test -f $(ECO12_FAST_NETLIST) || { echo "eco12-fast: no resynthesized netlist $(ECO12_FAST_NETLIST), run make fast12-synth"; exit 1; }
	@test -f $(ECO12_FAST_SOURCE) -a -f $(ECO12_FAST_RELEASE_NETLIST) || { echo "eco12-fast: no release database or netlist"; exit 1; }
	$(ECO12_FAST_INPUTS) $(ECO12_FAST_ROUTE) $(ORFS_ECO12_FAST) FLOW_VARIANT=$(ECO12_FAST_FUNCTIONAL) \
		run RUN_SCRIPT=flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_functional

# The same round up to its lists and the database before routing
# (6_0_functional_patch.odb), without the route. It also runs on a database
# without detailed wires, such as the grade's 5_1_grt.odb
# (ECO12_FAST_SOURCE=...), timed on placement estimates.
eco12-fast-check:
	$(ECO12_FAST_INPUTS) ECO_REPORT_ONLY=1 $(ORFS_ECO12_FAST) FLOW_VARIANT=$(ECO12_FAST_FUNCTIONAL) \
		run RUN_SCRIPT=flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_functional_check

eco12-fast-repair:
	ECO_SOURCE=$(ECO12_FAST_FUNCTIONAL_RESULTS)/6_0_functional.odb $(ECO12_FAST_ROUTE) $(ORFS_ECO12_FAST) \
		FLOW_VARIANT=$(ECO12_FAST_VARIANT) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS_ECO12_FAST) FLOW_VARIANT=$(ECO12_FAST_VARIANT) do-6_report do-gds
	cp $(addprefix $(ECO12_FAST_FUNCTIONAL_RESULTS)/6_0_functional_,added.txt removed.txt scan.txt chains.txt) $(ECO12_FAST_RESULTS)/

eco12-fast: eco12-fast-functional
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco12-fast-repair

# NETLIST AGAINST THE SOURCE
# The round's netlist is the source's up to the lists that the functional
# round wrote, the repair round's buffers and flavour swaps.
ECO12_FAST_CHECKS = build/eco12_fast_checks
ECO12_FAST_LISTS = --added $(ECO12_FAST_FUNCTIONAL_RESULTS)/6_0_functional_added.txt \
	--removed $(ECO12_FAST_FUNCTIONAL_RESULTS)/6_0_functional_removed.txt \
	--scan $(ECO12_FAST_FUNCTIONAL_RESULTS)/6_0_functional_scan.txt

.PHONY: eco12-fast-netlist

eco12-fast-netlist:
	@test -f $(ECO12_FAST_SOURCE) -a -f $(ECO12_FAST_RESULTS)/6_final.odb || { echo "FAIL eco netlist: no source or ECO database"; exit 1; }
	mkdir -p $(ECO12_FAST_CHECKS)
	openroad -python -exit scripts/eco_netlist_check.py $(ECO12_FAST_LISTS) $(ECO12_FAST_SOURCE) \
		$(ECO12_FAST_RESULTS)/6_final.odb 2>&1 | tee $(ECO12_FAST_CHECKS)/eco_netlist.log
	tail -n 1 $(ECO12_FAST_CHECKS)/eco_netlist.log | grep -q '^PASS eco netlist'

