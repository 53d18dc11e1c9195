# RELEASE 1.1 PATCH AGAINST ITS FUNCTIONAL ROUND
# The repair round may only swap flavours and add buffers, so every cell of
# the ECO database, the patch's own gates among them, must stand on the nets
# that the functional round gave it. make eco11-netlist runs this comparison
# ahead of its own against the release, and make eco11-netlist-fails the
# damaged copies of both (scripts/eco_patch_fails.py).
ECO11_PATCH_SOURCE = $(ECO11_FUNCTIONAL_RESULTS)/6_0_eco11.odb

.PHONY: eco11-patch-netlist eco11-patch-netlist-fails

eco11-netlist: eco11-patch-netlist
eco11-netlist-fails: eco11-patch-netlist-fails

eco11-patch-netlist:
	@test -f $(ECO11_PATCH_SOURCE) -a -f $(ECO11_RESULTS)/6_final.odb || { echo "FAIL eco netlist: no functional round or ECO database"; exit 1; }
	mkdir -p $(ECO11_CHECKS)
	openroad -python -exit scripts/eco_netlist_check.py $(ECO11_PATCH_SOURCE) $(ECO11_RESULTS)/6_final.odb 2>&1 \
		| tee $(ECO11_CHECKS)/eco_patch_netlist.log
	tail -n 1 $(ECO11_CHECKS)/eco_patch_netlist.log | grep -q '^PASS eco netlist'

eco11-patch-netlist-fails:
	mkdir -p $(ECO11_CHECKS)
	openroad -python -exit scripts/eco_patch_fails.py $(ECO11_CHECKS)/patch_damaged $(ECO11_PATCH_SOURCE) \
		$(ECO11_SOURCE) $(ECO11_RESULTS)/6_final.odb $(ECO11_LISTS) 2>&1 | tee $(ECO11_CHECKS)/eco_patch_fails.log
	tail -n 1 $(ECO11_CHECKS)/eco_patch_fails.log | grep -q '^PASS'
