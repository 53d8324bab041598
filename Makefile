# ============================================================================
# Makefile    Slice build from RTL to layout and views
# ============================================================================

TOP            = l2s

# No ECO is in work. make ECO=NAME builds the functional ECO of folder
# eco/NAME on the released database (eco/eco.mk).
ECO           ?=
ifneq ($(ECO),)
BUILD         ?= build/$(ECO)/$(TOP)
RTL_FILELIST  ?= build/$(ECO)/src/$(TOP).f
SIGNOFF_CONFIG ?= signoff/$(TOP)_$(ECO).toml
SIGNOFF_OUT   ?= build/signoff/$(ECO)
COMMITTED_VIEWS ?= views/$(ECO)/$(TOP)_ss.lib views/$(ECO)/$(TOP)_ff.lib
endif
BUILD         ?= build/$(TOP)
STAMPS         = $(BUILD)/stamps

include tools/tools.mk

.DEFAULT_GOAL := all
.PHONY: model signoff signoff-run worst-paths worst-paths-release scan-final celllist-final floorplan-final sources-final gating-final hold-final spares power-table all synth floorplan place place-picture celllist check early function equiv xcheck queues formal test ci inspect clean FORCE

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS        = L R SL
VT_NAMES       = LVT RVT SLVT

SLOW_CELL_LIBS = $(foreach vt,$(VT_NAMES), \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FAST_CELL_LIBS = $(foreach vt,$(VT_NAMES), \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
MACRO_NAMES    = fakeram7_256x256 fakeram7_256x34 fakeregfile_64x64
MACRO_LIBS     = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS     = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
RTL_FILELIST  ?= rtl/$(TOP).f
FUNC_SDC       = constraints/func.sdc
SDC_FILES      = $(wildcard constraints/*.sdc)
CELL_DONT_USE ?= $(BUILD)/celllist/excluded.txt

# A stamp file changes only when the content it sums changes, so make
# rebuilds on edits and not on touched dates. Every file that a stamp sums
# must exist before it, or a fresh build is made twice.
define content_stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do echo "== $$file"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

rtl_sources = $(foreach file,$(shell sed -e 's://.*$$::' -e '/^\s*[+#-]/d' $(RTL_FILELIST) 2>/dev/null), \
                $(if $(wildcard $(file)),$(file),$(dir $(RTL_FILELIST))$(file)))

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------
celllist: $(CELL_DONT_USE)

$(STAMPS)/celllist.sum: FORCE
	$(call content_stamp,scripts/celllist.py,$(LIB_DIR) $(PLATFORM_DIR)/lef)

# A list is replaced only when its content changes, so that a new script
# that writes the same lists does not redo synthesis.
$(BUILD)/celllist/excluded.txt: $(STAMPS)/celllist.sum
	@mkdir -p $(@D)
	python3 scripts/celllist.py --liberty-dir $(LIB_DIR) --lef-dir $(PLATFORM_DIR)/lef --corner SS \
	    --allowed $(@D)/allowed.txt.new --excluded $@.new --physical $(@D)/physical.txt.new > $(@D)/celllist.log
	@for list in allowed excluded physical; do \
	     if cmp -s $(@D)/$$list.txt.new $(@D)/$$list.txt; then rm $(@D)/$$list.txt.new; \
	     else mv $(@D)/$$list.txt.new $(@D)/$$list.txt; fi; \
	 done

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR      = $(BUILD)/synth
NETLIST        = $(BUILD)/1_synth.v

synth: $(NETLIST)

$(STAMPS)/synth.sum: FORCE $(CELL_DONT_USE)
	$(call content_stamp,$(RTL_FILELIST) $(rtl_sources) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FILES) $(CELL_DONT_USE), \
	  $(SYNTH_EFFORT) $(SLOW_CELL_LIBS) $(MACRO_LIBS))

$(NETLIST): $(STAMPS)/synth.sum $(CELL_DONT_USE)
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@echo "== synth"
	@start=$$(date +%s); \
	 $(call synthesize,$(RTL_FILELIST),$(FUNC_SDC),$(SYNTH_DIR),$(NETLIST)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	 echo "synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/times.txt
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
FLOW_ENV = THREADS=$(THREADS) TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD) \
           NETLIST=$(NETLIST) FLOW_SDC=$(FUNC_SDC) CELL_DONT_USE=$(CELL_DONT_USE) \
           FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
           FLOW_SLOW_LIBS="$(SLOW_CELL_LIBS)" FLOW_FAST_LIBS="$(FAST_CELL_LIBS)" \
           FLOW_MACRO_LIBS="$(MACRO_LIBS)"
FLOW_COMMON    = flow/setup.tcl flow/spare_rule.tcl $(SDC_FILES) $(CELL_DONT_USE) tools/tools.mk $(PNR_OPTIONS_FILE)
LOGS           = $(BUILD)/logs

# Stage NAME runs flow/SCRIPT.tcl from the database of stage PREVIOUS:
# $(call layout_stage,NAME,SCRIPT,PREVIOUS,SETTINGS)
define layout_stage
$(STAMPS)/$(1).sum: FORCE $(CELL_DONT_USE)
	$$(call content_stamp,flow/$(2).tcl $(4) $(FLOW_COMMON))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum $(3)
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$$$(date +%s); \
	 $(FLOW_ENV) $$(call pnr_stage,flow/$(2).tcl,$(LOGS)/$(1).log) || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	 echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(LOGS)/times.txt
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan,$(NETLIST),flow/settings/floorplan.tcl))
$(eval $(call layout_stage,2_2_macros,macros,$(BUILD)/2_1_floorplan.odb,flow/settings/floorplan.tcl))
$(eval $(call layout_stage,2_3_pins,pins,$(BUILD)/2_2_macros.odb,flow/settings/pins.tcl flow/settings/floorplan.tcl flow/pin_table.tsv))
$(eval $(call layout_stage,2_4_grid,grid,$(BUILD)/2_3_pins.odb,flow/settings/grid.tcl flow/settings/floorplan.tcl))
$(eval $(call layout_stage,2_5_scan_swap,scan_swap,$(BUILD)/2_4_grid.odb,flow/settings/scan.tcl))
$(eval $(call layout_stage,3_1_global_place,global_place,$(BUILD)/2_5_scan_swap.odb,flow/settings/place.tcl))
$(eval $(call layout_stage,3_1_spares,spares,$(BUILD)/3_1_global_place.odb,flow/settings/spares.tcl flow/settings/floorplan.tcl))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch,$(BUILD)/3_1_spares.odb,flow/settings/scan.tcl))
$(eval $(call layout_stage,3_3_place,place,$(BUILD)/3_2_scan_stitch.odb,flow/settings/place.tcl))

# A script of one's own on a stage's database: make inspect SCRIPT=file.tcl
inspect:
	$(FLOW_ENV) $(call pnr_stage,$(SCRIPT),$(LOGS)/inspect.log)

floorplan: $(BUILD)/2_5_scan_swap.odb
place: $(BUILD)/3_3_place.odb

# Clock tree, routing, finishing and views
-include flow/backend.mk

# The stages of a functional ECO on the released database
ifneq ($(ECO),)
include eco/eco.mk
endif

all: $(if $(wildcard flow/backend.mk),finish,place)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
place-picture: $(BUILD)/pictures/place.png

$(BUILD)/pictures/place.png: $(BUILD)/3_3_place.odb flow/picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	 PICTURE_DEF=$(BUILD)/3_3_place.def PICTURE_PNG=$@ \
	 $(OPENROAD) $(OPENROAD_OPTIONS) -log $(LOGS)/picture_place.log flow/picture.tcl > /dev/null

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_OUT    ?= build/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

check: $(BUILD)/3_3_place.odb
	python3 scripts/check_floorplan.py --report $(BUILD)/reports/floorplan.json \
	    --def $(BUILD)/3_3_place.def --settings flow/settings

early: $(BUILD)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_3_place.def --out $(SIGNOFF_OUT)/ci_early

function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_function

# Placed and stitched netlist against the RTL
EQUIV_NETLIST ?= $(BUILD)/3_3_place.v

equiv: $(BUILD)/3_3_place.odb
	@$(call equiv_check,$(EQUIV_NETLIST),$(SYNTH_DIR)/stages,$(BUILD)/equiv)

xcheck:
	$(call reset_xcheck,$(RTL_FILELIST),$(BUILD)/xcheck)

# Queue depths seen at the ports
queues:
	$(call queue_bench,$(RTL_FILELIST),$(BUILD)/queues)

# Progress bounds of the outbound channel choice
formal:
	bash formal/run.sh

test:
	python3 -m pytest -q tests

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
# Every step runs, also after a failure, and the run fails if any step did.
ci:
	@MAKE="$(MAKE)" scripts/ci.sh test function formal queues place equiv early check xcheck

# ----------------------------------------------------------------------------
# Outside CI: protocol models and the whole sign-off from a clean checkout
# ----------------------------------------------------------------------------
model:
	bash protocol/run.sh

# The own checks cover what the sign-off command does not measure. Each runs,
# also after a failure, and the target fails if any did.
SIGNOFF_CHECKS = signoff-run worst-paths scan-final celllist-final floorplan-final sources-final gating-final \
                 hold-final spares hold-correlation xcheck

signoff: $(BUILD)/6_final.gds
	@MAKE="$(MAKE)" scripts/ci.sh $(SIGNOFF_CHECKS)

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 4 --record --out $(SIGNOFF_OUT)/full

# Worst setup and hold path of each mode and corner, with its class
worst-paths worst-paths-release: worst-paths%:
	@mkdir -p $(BUILD)/reports
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)/$(or $(*:-%=%),full) --lines 4 > $(BUILD)/reports/worst_paths$*.txt
	@cat $(BUILD)/reports/worst_paths$*.txt

scan-final:
	SCAN_DIR=$(BUILD)/scan_final bash tools/sim/scan_shift.sh $(BUILD)/6_final.def $(BUILD)/reports/scan_chains.txt

celllist-final:
	python3 scripts/check_celllist.py $(BUILD)/6_final.def $(BUILD)/celllist/allowed.txt \
	    --physical $(BUILD)/celllist/physical.txt

floorplan-final:
	python3 scripts/check_floorplan.py --report $(BUILD)/reports/floorplan_final.json \
	    --def $(BUILD)/6_final.def --settings flow/settings

sources-final:
	python3 scripts/bump_sources.py --check $(BUILD)/6_final.def signoff/$(TOP)_common.toml

# ----------------------------------------------------------------------------
# Clock gating, hold buffers, spare cells and power by group
# ----------------------------------------------------------------------------
GATED_MIN_PERCENT = 65
HOLD_BUFFER_MAX   = 6500
CHECK_LIBS        = $(SLOW_CELL_LIBS) $(MACRO_LIBS)

gating-final:
	@mkdir -p $(BUILD)/reports
	python3 scripts/check_gating.py $(BUILD)/6_final.v --liberty $(CHECK_LIBS) \
	    --minimum $(GATED_MIN_PERCENT) > $(BUILD)/reports/gating.txt; \
	 status=$$?; cat $(BUILD)/reports/gating.txt; exit $$status

hold-final:
	@mkdir -p $(BUILD)/reports
	python3 scripts/check_hold_buffers.py $(BUILD)/6_final.v --liberty $(CHECK_LIBS) \
	    --maximum $(HOLD_BUFFER_MAX) > $(BUILD)/reports/hold_buffers.txt; \
	 status=$$?; cat $(BUILD)/reports/hold_buffers.txt; exit $$status

# Unused spares of every group against the plan, their places, and their
# reach from the control registers and the one-cycle drivers
SPARE_GROUPS ?= $(BUILD)/reports/spare_groups.txt

spares:
	@mkdir -p $(BUILD)/reports
	python3 scripts/check_spares.py $(BUILD)/6_final.v $(BUILD)/6_final.def --groups $(SPARE_GROUPS) \
	    --settings flow/settings --lef $(CELL_LEFS) $(MACRO_LEFS) > $(BUILD)/reports/spares.txt; \
	 status=$$?; cat $(BUILD)/reports/spares.txt; exit $$status

# Power of the sign-off run's instance report by register and buffer group
POWER_RUN ?= full

power-table:
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_table.py $(SIGNOFF_OUT)/$(POWER_RUN)/power/instances.tsv $(BUILD)/6_final.v \
	    --liberty $(CHECK_LIBS) > $(BUILD)/reports/power_table.txt
	@cat $(BUILD)/reports/power_table.txt

clean:
	rm -rf $(BUILD)

FORCE:
