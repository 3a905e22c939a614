# ----------------------------------------------------------------------------
# tools.mk  Tool commands for synthesis, layout and checks
# ----------------------------------------------------------------------------

# ============================================================================
# Programs
# ============================================================================

SYNTH_PROGRAM  ?= gatesyn
LAYOUT_PROGRAM ?= laypnr
SIM_PROGRAM    ?= poppy
EQUIV_PROGRAM  ?= eqcheck

# Versions that enter the content stamps, so a new tool redoes its stages.
TOOL_VERSIONS := $(shell $(SYNTH_PROGRAM) --version 2>/dev/null | head -1; \
                         $(LAYOUT_PROGRAM) -version 2>/dev/null | head -1)

# ============================================================================
# Synthesis
# ============================================================================

# run_synth TOP,OUT_DIR,SDC,BLACKBOX,KEEP
define run_synth
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' \
	SYNTH_BLACKBOX='$(4)' SYNTH_KEEP='$(5)' \
	SYNTH_RTL_DIR='$(RTL_DIR)' SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_CELL_LEFS='$(CELL_LEFS) $(MACRO_LEFS)' \
	SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SDC_MODE=place \
	$(SYNTH_PROGRAM) tools/synth.tcl > $(2)/synth.log 2>&1 || \
	  { tail -30 $(2)/synth.log; exit 1; }
endef

# ============================================================================
# Layout
# ============================================================================

# Each stage script runs inside tools/layout_stage.tcl, which pins the
# threads and sources the hooks of that stage around it.
# run_layout LEVEL,STAGE,SCRIPT,SDC
define run_layout
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	LEVEL='$(1)' STAGE='$(2)' STAGE_SCRIPT='$(3)' BUILD_DIR='$(BUILD)/$(1)' SDC_FILE='$(4)' \
	PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' \
	CELL_LEFS='$(CELL_LEFS) $(MACRO_LEFS)' LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	SDC_MODE=place THREADS=$(THREADS) \
	$(LAYOUT_PROGRAM) -threads $(THREADS) -no_splash -exit \
	  -log $(BUILD)/$(1)/logs/$(2).log tools/layout_stage.tcl > /dev/null 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# A check script that runs in the layout tool on a saved database.
# run_layout_check SCRIPT,VARIABLES
define run_layout_check
	PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' \
	CELL_LEFS='$(CELL_LEFS) $(MACRO_LEFS)' LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	SDC_MODE=place $(2) \
	$(LAYOUT_PROGRAM) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | \
	  grep -E '^(PASS|FAIL|[0-9]+ passed)'
endef

# ============================================================================
# Equivalence
# ============================================================================

# RTL against its synthesized netlist, from the reset
# run_equiv_rtl TOP,NETLIST,STAGES,WORK_DIR[,SETTINGS]
define run_equiv_rtl
	EQUIV_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' EQUIV_THREADS=$(THREADS) EQUIV_RESET='rst_n=0' $(5) \
	tools/equiv.sh rtl $(1) $(RTL_DIR) $(2) $(3) $(4)
endef

# A later netlist of the flow against the synthesized one, register by register
# run_equiv_netlist TOP,GOLDEN,NETLIST,WORK_DIR[,SETTINGS]
define run_equiv_netlist
	EQUIV_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' EQUIV_THREADS=$(THREADS) $(5) \
	tools/equiv.sh netlist $(1) $(2) $(3) $(4)
endef
