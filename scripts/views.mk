# HAND-OFF VIEWS
# Each view is written in a session of its own from the signed-off database
# of release VIEW_RELEASE, into a folder of that release. VIEW_ODB and
# VIEW_GDS can name a copy of it, or another database of the same design.
VIEW_RELEASE ?= 1.1

# RELEASES
VIEW_VARIANT_1.0 = base_eco
VIEW_VARIANT_1.1 = base_eco11
VIEW_VARIANT_2.0 = fast_fix
VIEW_VARIANT_1.2 = base12_flat
VIEW_VARIANT_2.1 = fast12_fix
VIEW_VARIANT = $(VIEW_VARIANT_$(VIEW_RELEASE))
ifeq ($(VIEW_VARIANT),)
$(error VIEW_RELEASE=$(VIEW_RELEASE) is not a release with views, use 1.0, 1.1, 1.2, 2.0 or 2.1)
endif

# The 1.12 GHz grade (releases 2.0 and 2.1) reads its own functional
# constraints and those of its views, which make fast-design and make
# fast12-design write with the grade's period;
# the other files are the releases'. The sessions read them through
# VIEW_SDC_MAP (scripts/view_session.tcl). Either comes first.
ifeq ($(VIEW_RELEASE),2.0)
VIEW_CONFIG = flow/fast.mk
VIEW_FUNC_SDC = $(FAST_FUNC_SDC)
VIEW_VIEWS_SDC = $(FAST_VIEWS_SDC)
VIEW_FLOW_SDC = $(FAST_FLOW_SDC)
export VIEW_SDC_MAP = constraints/ccp_func.sdc $(FAST_FUNC_SDC) constraints/ccp_views.sdc $(FAST_VIEWS_SDC)
else ifeq ($(VIEW_RELEASE),2.1)
VIEW_CONFIG = flow/fast12.mk
VIEW_FUNC_SDC = $(FAST12_FLAT_COPY)/ccp_func.sdc
VIEW_VIEWS_SDC = $(FAST12_FLAT_COPY)/ccp_views.sdc
VIEW_FLOW_SDC = $(FAST12_FLAT_COPY)/ccp_flow.sdc
export VIEW_SDC_MAP = constraints/ccp_func.sdc $(VIEW_FUNC_SDC) constraints/ccp_views.sdc $(VIEW_VIEWS_SDC)
else ifeq ($(VIEW_RELEASE),1.2)
VIEW_CONFIG = flow/base12.mk
VIEW_FUNC_SDC = constraints/ccp_func.sdc
VIEW_VIEWS_SDC = constraints/ccp_views.sdc
VIEW_FLOW_SDC = constraints/ccp_flow.sdc
else
VIEW_CONFIG = flow/config.mk
VIEW_FUNC_SDC = constraints/ccp_func.sdc
VIEW_VIEWS_SDC = constraints/ccp_views.sdc
VIEW_FLOW_SDC = constraints/ccp_flow.sdc
endif

VIEWS ?= build/views/$(VIEW_RELEASE)
VIEW_ODB ?= build/ccp/results/asap7/ccp/$(VIEW_VARIANT)/6_final.odb
VIEW_GDS ?= build/ccp/results/asap7/ccp/$(VIEW_VARIANT)/6_final.gds
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift

# The sessions log under the release's variant, or under VARIANT where it is
# given, so that the views of a copy keep their logs apart.
VIEW_LOG_VARIANT = $(if $(filter file,$(origin VARIANT)),$(VIEW_VARIANT),$(VARIANT))

# The platform's typical list is named for the flow's own corner names, so
# the sub-make expands it for the typical corner.
VIEW_RUN = VIEW_ODB=$(VIEW_ODB) VIEW_PLACEMENT_ESTIMATE=$(if $(VIEW_ESTIMATE),1,0) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(VIEW_CONFIG) WORK_HOME=build/ccp \
	FLOW_VARIANT=$(VIEW_LOG_VARIANT) NUM_CORES=$(NUM_CORES) run \
	RUN_SCRIPT=$< 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

VIEW_FILES = $(addprefix $(VIEWS)/,ccp.gds ccp.lef ccp.v ccp_pg.v ccp_pins.txt ccp_ir.rpt \
	$(foreach corner,$(VIEW_CORNERS),ccp_$(corner).spef ccp_$(corner).lib \
		$(foreach mode,$(VIEW_MODES),ccp_$(mode)_$(corner).sdc ccp_timing_$(mode)_$(corner).rpt)))
VIEW_SESSION = scripts/view_session.tcl $(VIEW_ODB)

# PLACEMENT ESTIMATE
# VIEW_PLACEMENT_ESTIMATE=1 lets the timing views, the reports and the IR
# report be written from a database without detailed wires, on wires
# estimated from placement, to try the scripts before the route. Each
# session prints that it estimates. make views refuses it, and the SPEF
# targets always extract.
VIEW_ESTIMATE = $(filter 1,$(VIEW_PLACEMENT_ESTIMATE))
ifeq ($(VIEW_ESTIMATE),)
VIEW_PARASITICS = $(VIEWS)/ccp_%.spef
VIEW_SPEF = $(VIEWS)/ccp_$*.spef
endif

.PHONY: views clean-views
.NOTINTERMEDIATE: $(VIEW_FILES)
# A session that fails leaves no half-written view behind.
.DELETE_ON_ERROR:

ifeq ($(VIEW_ESTIMATE),)
views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)
else
views:
	@echo "views: VIEW_PLACEMENT_ESTIMATE=1 is for trying the scripts, and hand-off views are timed on extracted parasitics"
	@exit 1
endif

# LAYOUT AND NETLISTS
$(VIEWS)/ccp.gds: $(VIEW_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/ccp.lef: scripts/view_lef.tcl $(VIEW_ODB)
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ $(VIEW_RUN) RUN_LOG_NAME_STEM=view_lef

$(VIEWS)/ccp_pins.txt: scripts/view_pins.tcl $(VIEW_ODB)
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ $(VIEW_RUN) RUN_LOG_NAME_STEM=view_pins

$(VIEWS)/ccp.v: scripts/view_netlist.tcl $(VIEW_ODB)
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ VIEW_SUPPLIES=0 $(VIEW_RUN) RUN_LOG_NAME_STEM=view_netlist

$(VIEWS)/ccp_pg.v: scripts/view_netlist.tcl $(VIEW_ODB)
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ VIEW_SUPPLIES=1 $(VIEW_RUN) RUN_LOG_NAME_STEM=view_netlist_pg

# PARASITICS
$(VIEWS)/ccp_%.spef: scripts/view_spef.tcl $(VIEW_ODB)
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ $(VIEW_RUN) RUN_LOG_NAME_STEM=view_spef_$*

# TIMING MODELS AND CONSTRAINTS BY CORNER
$(VIEWS)/ccp_%.lib: scripts/view_liberty.tcl $(VIEW_SESSION) $(VIEW_PARASITICS) $(VIEW_VIEWS_SDC) \
		$(VIEW_FLOW_SDC) $(VIEW_FUNC_SDC) constraints/ccp_ports.sdc
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ VIEW_CORNER=$* VIEW_SPEF=$(VIEW_SPEF) $(VIEW_RUN) RUN_LOG_NAME_STEM=view_liberty_$*

$(VIEWS)/ccp_func_%.sdc: scripts/view_sdc.tcl $(VIEW_SESSION) $(VIEW_PARASITICS) $(VIEW_FUNC_SDC) \
		constraints/ccp_ports.sdc
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ VIEW_MODE=func VIEW_CORNER=$* VIEW_SPEF=$(VIEW_SPEF) $(VIEW_RUN) RUN_LOG_NAME_STEM=view_sdc_func_$*

$(VIEWS)/ccp_shift_%.sdc: scripts/view_sdc.tcl $(VIEW_SESSION) $(VIEW_PARASITICS) constraints/ccp_shift.sdc \
		constraints/ccp_ports.sdc
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ VIEW_MODE=shift VIEW_CORNER=$* VIEW_SPEF=$(VIEW_SPEF) $(VIEW_RUN) RUN_LOG_NAME_STEM=view_sdc_shift_$*

# REPORTS
$(VIEWS)/ccp_timing_func_%.rpt: scripts/view_timing.tcl $(VIEW_SESSION) $(VIEW_PARASITICS) $(VIEW_FUNC_SDC) \
		constraints/ccp_ports.sdc
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ VIEW_MODE=func VIEW_CORNER=$* VIEW_SPEF=$(VIEW_SPEF) $(VIEW_RUN) RUN_LOG_NAME_STEM=view_timing_func_$*

$(VIEWS)/ccp_timing_shift_%.rpt: scripts/view_timing.tcl $(VIEW_SESSION) $(VIEW_PARASITICS) constraints/ccp_shift.sdc \
		constraints/ccp_ports.sdc
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ VIEW_MODE=shift VIEW_CORNER=$* VIEW_SPEF=$(VIEW_SPEF) $(VIEW_RUN) RUN_LOG_NAME_STEM=view_timing_shift_$*

# Static drop at the typical corner, the corner of sign-off's power check.
$(VIEWS)/ccp_ir.rpt: scripts/view_ir.tcl $(VIEW_SESSION) $(subst %,typical,$(VIEW_PARASITICS)) $(VIEW_FUNC_SDC) \
		constraints/ccp_ports.sdc flow/final_report.tcl
	mkdir -p $(VIEWS)
	VIEW_FILE=$@ VIEW_CORNER=typical VIEW_SPEF=$(VIEWS)/ccp_typical.spef $(VIEW_RUN) RUN_LOG_NAME_STEM=view_ir

clean-views:
	rm -rf $(VIEWS)
