# ============================================================================
# backend.mk    Clock tree, routing, closing ECO, finish and hand-off views
# ============================================================================

.PHONY: cts route eco finish views picture clock-report

BACKEND_THREADS ?= 6
BACKEND_COMMON   = flow/corners.tcl

# ----------------------------------------------------------------------------
# Layout stages behind placement
# ----------------------------------------------------------------------------
# As layout_stage, but the environment is expanded when the recipe runs, so
# that these stages see the pinned thread count too.
# $(call backend_stage,NAME,SCRIPT,PREVIOUS,SETTINGS)
define backend_stage
$(STAMPS)/$(1).sum: FORCE
	$$(call content_stamp,flow/$(2).tcl $(4) $(FLOW_COMMON))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum $(3)
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$$$(date +%s); \
	 $$(FLOW_ENV) $$(call pnr_stage,flow/$(2).tcl,$(LOGS)/$(1).log) || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	 echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(LOGS)/times.txt
$(BUILD)/$(1).odb: private THREADS = $(BACKEND_THREADS)
endef

$(eval $(call backend_stage,4_1_cts,cts,$(BUILD)/3_3_place.odb,flow/settings/cts.tcl $(BACKEND_COMMON)))
$(eval $(call backend_stage,5_2_route,route,$(BUILD)/4_1_cts.odb,flow/settings/route.tcl $(BACKEND_COMMON)))
$(eval $(call backend_stage,5_3_eco,eco,$(BUILD)/5_2_route.odb,flow/settings/eco.tcl flow/settings/route.tcl $(BACKEND_COMMON)))
$(eval $(call backend_stage,6_final,finish,$(BUILD)/5_3_eco.odb,flow/settings/finish.tcl $(BACKEND_COMMON)))

cts:    $(BUILD)/4_1_cts.odb
route:  $(BUILD)/5_2_route.odb
eco:    $(BUILD)/5_3_eco.odb
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The kit's SRAM macros have no layout; their cells stay empty in the GDS.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY       = fake.*

$(STAMPS)/gds.sum: FORCE
	$(call content_stamp,scripts/gds_merge.py,$(KLAYOUT_TECH) $(CELL_GDS) $(GDS_EMPTY))

$(BUILD)/6_final.gds: $(STAMPS)/gds.sum $(BUILD)/6_final.odb
	@echo "== gds"
	@start=$$(date +%s); \
	 $(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(BUILD)/6_final.def --top $(TOP) \
	    --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty '$(GDS_EMPTY)' --out $@ > $(LOGS)/gds.log 2>&1 \
	    || { tail -20 $(LOGS)/gds.log; exit 1; }; \
	 echo "gds $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt

# ----------------------------------------------------------------------------
# Hand-off views, one session a corner
# ----------------------------------------------------------------------------
VIEWS = $(BUILD)/views

$(STAMPS)/views.sum: FORCE
	$(call content_stamp,flow/views.tcl flow/settings/finish.tcl $(FLOW_COMMON))

$(VIEWS)/$(TOP)_%.lib: $(STAMPS)/views.sum $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@echo "== views $*"
	@start=$$(date +%s); \
	 $(FLOW_ENV) VIEW_CORNER=$* $(call pnr_stage,flow/views.tcl,$(LOGS)/views_$*.log) \
	    || { tail -20 $(LOGS)/views_$*.log; exit 1; }; \
	 echo "views_$* $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
$(VIEWS)/$(TOP)_%.lib: private THREADS = $(BACKEND_THREADS)

# The sessions run one after the other to keep to the thread budget.
$(VIEWS)/$(TOP)_ff.lib: $(VIEWS)/$(TOP)_ss.lib

views: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
PICTURE = $(BUILD)/pictures/final.png

$(STAMPS)/picture.sum: FORCE
	$(call content_stamp,flow/picture.tcl)

$(PICTURE): $(STAMPS)/picture.sum $(BUILD)/6_final.odb
	@mkdir -p $(@D) $(LOGS)
	@echo "== picture"
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	 PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$@ \
	 $(OPENROAD) $(OPENROAD_OPTIONS) -log $(LOGS)/picture_final.log flow/picture.tcl > /dev/null \
	    || { tail -20 $(LOGS)/picture_final.log; exit 1; }
$(PICTURE): private THREADS = $(BACKEND_THREADS)

picture: $(PICTURE)

# ----------------------------------------------------------------------------
# Clock sinks, one session a corner
# ----------------------------------------------------------------------------
CLOCK_REPORTS = $(BUILD)/reports/clock_sinks_ss.txt $(BUILD)/reports/clock_sinks_ff.txt

$(BUILD)/reports/clock_sinks_%.txt: flow/clock_sinks.tcl $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@echo "== clock sinks $*"
	@$(FLOW_ENV) CLOCK_CORNER=$* $(call pnr_stage,flow/clock_sinks.tcl,$(LOGS)/clock_sinks_$*.log) \
	    || { tail -20 $(LOGS)/clock_sinks_$*.log; exit 1; }
	@cat $@
$(BUILD)/reports/clock_sinks_%.txt: private THREADS = $(BACKEND_THREADS)
$(BUILD)/reports/clock_sinks_ff.txt: $(BUILD)/reports/clock_sinks_ss.txt

clock-report: $(CLOCK_REPORTS)
