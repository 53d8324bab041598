# ============================================================================
# eco.mk    A functional ECO (eco/NAME) on a released routed database
# ============================================================================

# An ECO folder eco/NAME holds rtl.patch, model.patch and tb.patch against
# the released sources, registers.txt (the changed registers), settings.tcl
# (prefix, kept cells, hold rounds and the ECO's hold guard) and design.json,
# with signoff/l2s_NAME.toml beside the others. make ECO=NAME then builds the
# ECO under build/NAME. The base layout is the released flow's.

ECO_WORK       = build/$(ECO)
ECO_SRC        = $(ECO_WORK)/src
ECO_PATCHES    = eco/$(ECO)/rtl.patch eco/$(ECO)/model.patch eco/$(ECO)/tb.patch
BASE_BUILD     = build/$(TOP)
BASE_FINAL     = $(BASE_BUILD)/6_final.odb

.PHONY: eco-sources eco-patch

# ----------------------------------------------------------------------------
# Patched copy of the RTL, reference model and bench
# ----------------------------------------------------------------------------
# The copy is made afresh whenever the frozen sources or a patch change, and
# the patched reference model writes the bench's case files into it.
ECO_FROZEN_SOURCES = $(sort $(wildcard rtl/*.sv rtl/*.f tb/*.sv tb/*.svh tb/*.f model/*.py))

$(STAMPS)/eco_sources.sum: FORCE
	$(call content_stamp,$(ECO_FROZEN_SOURCES) $(ECO_PATCHES))

$(ECO_SRC)/$(TOP).f: $(STAMPS)/eco_sources.sum
	@echo "== eco sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests/cases
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .; then echo "a patch did not apply cleanly"; exit 1; fi
	python3 $(ECO_SRC)/model/l2s_model.py --out $(ECO_SRC)/tests/cases > $(ECO_WORK)/cases.log
	@sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/$(TOP).f > $@

eco-sources: $(ECO_SRC)/$(TOP).f

# Synthesis of the patched copy sums the frozen RTL and its patch,
# which exist before the copy does.
rtl_sources = $(sort $(wildcard rtl/*.sv)) rtl/$(TOP).f eco/$(ECO)/rtl.patch
$(STAMPS)/synth.sum: $(ECO_SRC)/$(TOP).f

function: eco-sources
xcheck: eco-sources

# ----------------------------------------------------------------------------
# Released database and its sign-off parasitics
# ----------------------------------------------------------------------------
# Both come from the released flow in its own build folder.
$(STAMPS)/base_final.sum: FORCE
	@$(MAKE) --no-print-directory ECO= BUILD=$(BASE_BUILD) finish
	$(call content_stamp,$(BASE_BUILD)/6_final.def)

# The patch is timed on the parasitics that sign-off extracts from the
# released layout.
BASE_RC     = build/signoff/$(ECO)_base_rc
BASE_SPEF   = $(BASE_RC)/parasitics/SS.spef $(BASE_RC)/parasitics/FF.spef

$(BASE_SPEF) &: $(STAMPS)/base_final.sum
	signoff run signoff/$(TOP).toml --only parasitics --out $(BASE_RC)

# ----------------------------------------------------------------------------
# ECO rounds
# ----------------------------------------------------------------------------
# The patch takes the cones into the database and routes them; the hold
# round repairs every end on the flow's extraction and writes the closing
# database that the frozen finishing stage fills.
ECO_ENV = ECO_DIR=eco/$(ECO) ECO_BASE_DB=$(BASE_FINAL) ECO_BASE_SPEF_SS=$(word 1,$(BASE_SPEF)) ECO_BASE_SPEF_FF=$(word 2,$(BASE_SPEF)) \
          ECO_REGISTERS=eco/$(ECO)/registers.txt ECO_BASE_CHAINS=$(BASE_BUILD)/reports/scan_chains.txt

# $(call eco_stage,NAME,SCRIPT,PREVIOUS,INPUTS)
define eco_stage
$(STAMPS)/$(1).sum: FORCE $(CELL_DONT_USE)
	$$(call content_stamp,eco/$(2).tcl eco/$(ECO)/settings.tcl $(4) flow/settings/eco.tcl flow/settings/route.tcl \
	    flow/settings/finish.tcl $(FLOW_COMMON) $(BACKEND_COMMON))

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum $(3)
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$$$(date +%s); \
	 $$(FLOW_ENV) $(ECO_ENV) $$(call pnr_stage,eco/$(2).tcl,$(LOGS)/$(1).log) || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	 echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(LOGS)/times.txt
$(BUILD)/$(1).odb: private THREADS = $(BACKEND_THREADS)
endef

$(eval $(call eco_stage,7_1_patch,patch,$(NETLIST) $(STAMPS)/base_final.sum $(BASE_SPEF),scripts/eco_cones.py eco/$(ECO)/registers.txt))
$(eval $(call eco_stage,5_3_eco,hold,$(BUILD)/7_1_patch.odb,))

eco-patch: $(BUILD)/7_1_patch.odb

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The ECO's timing models are committed beside the released ones; its abstract
# is compared with the released one, which stays as committed.
views/$(ECO)/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The hold correlation check of the base flow reads the ECO's guard and
# lists the ends of the changed registers.
HOLD_CORRELATION_ENV = ECO_DIR=eco/$(ECO) ECO_REGISTERS=eco/$(ECO)/registers.txt
