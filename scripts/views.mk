# HAND-OFF VIEWS
# Each view is written from the final database of VARIANT in a session of
# its own. VIEW_ODB can name another database of the same design.
VIEWS = build/views
VIEW_ODB ?= $(RESULTS)/6_final.odb
VIEW_GDS ?= $(RESULTS)/6_final.gds
VIEW_RUN = VIEW_ODB=$(VIEW_ODB) $(ORFS) run RUN_SCRIPT=$<
VIEW_FILES = $(addprefix $(VIEWS)/,ccp.gds ccp.lef ccp.v ccp_pg.v ccp_slow.spef ccp_fast.spef \
	ccp_slow.lib ccp_fast.lib ccp_func_slow.sdc ccp_func_fast.sdc ccp_shift_slow.sdc ccp_shift_fast.sdc)

.PHONY: views clean-views
.NOTINTERMEDIATE: $(VIEW_FILES)

views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

$(VIEWS)/ccp.gds: $(VIEW_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/ccp.lef: scripts/view_lef.tcl $(VIEW_ODB)
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ $(VIEW_RUN) RUN_LOG_NAME_STEM=view_lef

$(VIEWS)/ccp.v: scripts/view_netlist.tcl $(VIEW_ODB)
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ VIEW_SUPPLIES=0 $(VIEW_RUN) RUN_LOG_NAME_STEM=view_netlist

$(VIEWS)/ccp_pg.v: scripts/view_netlist.tcl $(VIEW_ODB)
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ VIEW_SUPPLIES=1 $(VIEW_RUN) RUN_LOG_NAME_STEM=view_netlist_pg

$(VIEWS)/ccp_%.spef: scripts/view_spef.tcl $(VIEW_ODB)
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ $(VIEW_RUN) RUN_LOG_NAME_STEM=view_spef_$*

$(VIEWS)/ccp_%.lib: scripts/view_liberty.tcl $(VIEWS)/ccp_%.spef constraints/ccp_views.sdc \
		constraints/ccp_flow.sdc constraints/ccp_func.sdc constraints/ccp_ports.sdc $(VIEW_ODB)
	VIEW_FILE=$@ VIEW_CORNER=$* VIEW_SPEF=$(VIEWS)/ccp_$*.spef $(VIEW_RUN) RUN_LOG_NAME_STEM=view_liberty_$*

$(VIEWS)/ccp_func_%.sdc: scripts/view_sdc.tcl $(VIEWS)/ccp_%.spef constraints/ccp_func.sdc \
		constraints/ccp_ports.sdc $(VIEW_ODB)
	VIEW_FILE=$@ VIEW_MODE=func VIEW_CORNER=$* VIEW_SPEF=$(VIEWS)/ccp_$*.spef $(VIEW_RUN) RUN_LOG_NAME_STEM=view_sdc_func_$*

$(VIEWS)/ccp_shift_%.sdc: scripts/view_sdc.tcl $(VIEWS)/ccp_%.spef constraints/ccp_shift.sdc \
		constraints/ccp_ports.sdc $(VIEW_ODB)
	VIEW_FILE=$@ VIEW_MODE=shift VIEW_CORNER=$* VIEW_SPEF=$(VIEWS)/ccp_$*.spef $(VIEW_RUN) RUN_LOG_NAME_STEM=view_sdc_shift_$*

clean-views:
	rm -rf $(VIEWS)
