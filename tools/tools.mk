# ============================================================================
# tools.mk    Tool commands and their options
# ============================================================================

THREADS        ?= 8

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------
SYNTH          = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_EFFORT  ?= high
SYNTH_OPTIONS  = --run-record $(SYNTH_DIR)/synth_record.json
SYNTH_EXTRA_DONT_USE = SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# Run synthesis: $(call synthesize,FILELIST,SDC,REPORT_DIR,NETLIST)
define synthesize
	THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILELIST=$(1) SYNTH_SDC=$(2) SYNTH_OUT_DIR=$(3) SYNTH_NETLIST=$(4) \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE_FILE=$(CELL_DONT_USE) SYNTH_DONT_USE_EXTRA="$(SYNTH_EXTRA_DONT_USE)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(SYNTH_OPTIONS) $(SYNTH_SCRIPT) > $(3)/synth.log 2>&1
endef

# ----------------------------------------------------------------------------
# Place and route (laypnr, which runs OpenROAD scripts)
# ----------------------------------------------------------------------------
PNR            = laypnr
PNR_OPTIONS    = -no_init -no_splash -threads $(THREADS) -exit

# Options of laypnr's own, which flow/setup.tcl reads
PNR_OPTIONS_FILE = tools/pnr_options.tcl

# Run one flow stage: $(call pnr_stage,SCRIPT,LOG)
define pnr_stage
	PNR_OPTIONS_FILE=$(PNR_OPTIONS_FILE) $(PNR) $(PNR_OPTIONS) -log $(2) $(1) > /dev/null
endef

# ----------------------------------------------------------------------------
# Pictures and DEF reading (OpenROAD)
# ----------------------------------------------------------------------------
OPENROAD       = openroad
OPENROAD_OPTIONS = -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------
EQCHECK        = eqcheck
EQUIV_SCRIPT   = tools/equiv/equiv.sh
EQUIV_BUDGET_S ?= 600
EQUIV_CUT_PORTS = scan_out

# Prove a netlist equal to the RTL: $(call equiv_check,NETLIST,STAGES,WORK_DIR)
define equiv_check
	EQUIV_TOP=$(TOP) EQUIV_FILELIST=$(RTL_FILELIST) EQUIV_LIBS="$(SLOW_CELL_LIBS) $(MACRO_LIBS)" \
	EQUIV_CUT_PORTS="$(EQUIV_CUT_PORTS)" EQUIV_THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	$(EQUIV_SCRIPT) $(1) $(2) $(3)
endef

# ----------------------------------------------------------------------------
# Simulation (poppy)
# ----------------------------------------------------------------------------
SIMULATOR      = poppy
SIM_RUN        = $(SIMULATOR) sim

# Four-state reset check of the RTL: $(call reset_xcheck,FILELIST,WORK_DIR)
define reset_xcheck
	XCHECK_DIR=$(2) tools/sim/xcheck.sh $(1)
endef

# Queue depths at the ports, own testbench: $(call queue_bench,FILELIST,WORK_DIR)
define queue_bench
	QUEUES_DIR=$(2) tools/sim/queues.sh $(1)
endef
