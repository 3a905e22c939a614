# ----------------------------------------------------------------------------
# handoff.mk  Views of both routed levels for chip integration
# ----------------------------------------------------------------------------

# The views are read from the finish outputs only. Those are checked and
# hashed here instead of being named as prerequisites, because their own
# rules lead back through every layout stage to synthesis.

HANDOFF_PART    := $(PART)/handoff
HANDOFF_TOP     := $(TOP)/handoff
HANDOFF_CORNERS := ss ff tt
HANDOFF_MODES   := func shift capture bist

# Liberty of every threshold flavour at one corner, then the memories'
# typical view, which is all the kit has.
corner_code      = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,TT))
handoff_libs     = $(foreach vt,$(VT_FLAVOURS),$(call view_libs,$(vt),$(call corner_code,$(1)))) $(MACRO_LIBS)

# The partition's chain report is rewritten by every placement, so a build
# folder whose partition was placed again after routing must name the report
# of the routed run. The chain script fails when the two disagree.
PART_CHAIN_REPORT   ?= $(PART)/reports/scan_chains.txt

PART_HANDOFF_INPUTS := $(PART)/5_finish.odb $(addprefix $(PART_FINAL)/seaway_part.,def v spef gds) \
                       $(PART_CHAIN_REPORT)
TOP_HANDOFF_INPUTS  := $(TOP)/5_finish.odb $(addprefix $(TOP_FINAL)/seaway.,def v spef gds) \
                       $(addprefix $(TOP)/reports/,scan_chains.txt scan_lockups.txt scan_partition_chains.txt)

PART_HANDOFF_FILES  := $(addprefix $(HANDOFF_PART)/seaway_part,.gds .lef .v _scan_chains.txt \
                       $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                       $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
TOP_HANDOFF_FILES   := $(addprefix $(HANDOFF_TOP)/seaway,.gds .lef .v _scan_chains.txt \
                       $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                       $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-part handoff-top

handoff: handoff-part handoff-top

# require_files FILES
define require_files
	@for file in $(1); do \
	  test -s $$file || { echo "FAIL handoff  missing or empty: $$file"; exit 1; }; \
	done
endef

handoff-part: $(PART_HANDOFF_FILES)
	$(call require_files,$^)
	@echo "PASS handoff  $(words $^) views of seaway_part in $(HANDOFF_PART)"

handoff-top: $(TOP_HANDOFF_FILES)
	$(call require_files,$^)
	@echo "PASS handoff  $(words $^) views of seaway in $(HANDOFF_TOP)"

# ============================================================================
# Inputs
# ============================================================================

$(HANDOFF_PART)/work/inputs.stamp: FORCE
	$(call require_files,$(PART_HANDOFF_INPUTS))
	$(call stamp,$@,$(PART_HANDOFF_INPUTS),)

$(HANDOFF_TOP)/work/inputs.stamp: FORCE
	$(call require_files,$(TOP_HANDOFF_INPUTS))
	$(call stamp,$@,$(TOP_HANDOFF_INPUTS),)

# The views are timed without the input driver, which a timing model would
# otherwise count into every arc.
$(HANDOFF_PART)/work/views.sdc: $(PART_SDC)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF_TOP)/work/views.sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

# ============================================================================
# Layout and netlist
# ============================================================================

# Both GDS files come from the finish stage, the top's with the partition
# merged in. The memories stay empty cells with their LEF pins.
$(HANDOFF_PART)/seaway_part.gds: $(HANDOFF_PART)/work/inputs.stamp
	cp $(PART_FINAL)/seaway_part.gds $@
	@test -s $@

$(HANDOFF_TOP)/seaway.gds: $(HANDOFF_TOP)/work/inputs.stamp scripts/gds_cells.py
	$(STREAM_PYTHON) scripts/gds_cells.py $(TOP_FINAL)/seaway.gds --top seaway --block seaway_part \
	  --empty $(MACROS) > $(HANDOFF_TOP)/work/gds_cells.txt || { tail -5 $(HANDOFF_TOP)/work/gds_cells.txt; exit 1; }
	cp $(TOP_FINAL)/seaway.gds $@
	@test -s $@

$(HANDOFF_PART)/seaway_part.v: $(HANDOFF_PART)/work/inputs.stamp
	cp $(PART_FINAL)/seaway_part.v $@
	@test -s $@

# One file with the top and the partition's module
$(HANDOFF_TOP)/seaway.v: $(HANDOFF_TOP)/work/inputs.stamp $(HANDOFF_PART)/work/inputs.stamp
	cat $(TOP_FINAL)/seaway.v $(PART_FINAL)/seaway_part.v > $@
	@test -s $@

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules and no corners in it, so every
# corner's file holds the same parasitics under a comment that says so.
SPEF_LABEL = // $(notdir $@): RC from the one set of extraction rules in the kit, the same for SS, FF and TT

$(HANDOFF_PART)/seaway_part_%.spef: $(HANDOFF_PART)/work/inputs.stamp
	sed '1a $(SPEF_LABEL)' $(PART_FINAL)/seaway_part.spef > $@
	@test -s $@

$(HANDOFF_TOP)/seaway_%.spef: $(HANDOFF_TOP)/work/inputs.stamp
	sed '1a $(SPEF_LABEL)' $(TOP_FINAL)/seaway.spef > $@
	@test -s $@

# ============================================================================
# Timing views
# ============================================================================

# One session a corner with only that corner's libraries, in func mode.
# The partition's SS session also writes its abstract.
$(HANDOFF_PART)/seaway_part_%.lib: $(HANDOFF_PART)/work/inputs.stamp $(HANDOFF_PART)/work/views.sdc \
                                   $(HANDOFF_PART)/seaway_part_%.spef flow/handoff/liberty.tcl
	$(call run_layout,seaway_part,handoff_lib_$*,flow/handoff/liberty.tcl,$(HANDOFF_PART)/work/views.sdc)
	@test -s $@

$(HANDOFF_PART)/seaway_part_%.lib: export HANDOFF_LIBS = $(call handoff_libs,$*)
$(HANDOFF_PART)/seaway_part_%.lib: export HANDOFF_SPEF = $(HANDOFF_PART)/seaway_part_$*.spef
$(HANDOFF_PART)/seaway_part_%.lib: export HANDOFF_DB = $(PART)/5_finish.odb
$(HANDOFF_PART)/seaway_part_ss.lib: export HANDOFF_ABSTRACT = $(HANDOFF_PART)/work/seaway_part_raw.lef

# The top takes the partition's view of the same corner.
$(HANDOFF_TOP)/seaway_%.lib: $(HANDOFF_TOP)/work/inputs.stamp $(HANDOFF_TOP)/work/views.sdc \
                             $(HANDOFF_TOP)/seaway_%.spef $(HANDOFF_PART)/seaway_part_%.lib \
                             $(HANDOFF_PART)/seaway_part.lef flow/handoff/liberty.tcl
	$(call run_layout,seaway,handoff_lib_$*,flow/handoff/liberty.tcl,$(HANDOFF_TOP)/work/views.sdc)
	@test -s $@

$(HANDOFF_TOP)/seaway_%.lib: export HANDOFF_LIBS = $(call handoff_libs,$*) $(HANDOFF_PART)/seaway_part_$*.lib
$(HANDOFF_TOP)/seaway_%.lib: export HANDOFF_SPEF = $(HANDOFF_TOP)/seaway_$*.spef
$(HANDOFF_TOP)/seaway_%.lib: export HANDOFF_DB = $(TOP)/5_finish.odb

$(HANDOFF_PART)/%.lib $(HANDOFF_TOP)/%.lib: export HANDOFF_CORNER = $(lastword $(subst _, ,$*))
$(HANDOFF_PART)/%.lib $(HANDOFF_TOP)/%.lib: export HANDOFF_DIR = $(abspath $(dir $@))
$(HANDOFF_PART)/%.lib $(HANDOFF_TOP)/%.lib: export SIGNOFF_MODE = func

# ============================================================================
# Abstracts
# ============================================================================

# The partition as the top reads it, cut back to its outline
$(HANDOFF_PART)/seaway_part.lef: $(HANDOFF_PART)/seaway_part_ss.lib flow/seaway/clip_lef.tcl
	tclsh flow/seaway/clip_lef.tcl $(HANDOFF_PART)/work/seaway_part_raw.lef $@
	@test -s $@

$(HANDOFF_TOP)/seaway.lef: $(HANDOFF_TOP)/work/inputs.stamp $(HANDOFF_PART)/seaway_part.lef flow/handoff/block_lef.tcl
	$(call run_layout,seaway,handoff_lef,flow/handoff/block_lef.tcl,$(TOP_SDC))
	@test -s $@

$(HANDOFF_TOP)/seaway.lef: export HANDOFF_DB = $(TOP)/5_finish.odb
$(HANDOFF_TOP)/seaway.lef: export HANDOFF_LEF = $(abspath $@)

# ============================================================================
# Constraints by mode
# ============================================================================

$(HANDOFF_PART)/seaway_part_%.sdc: $(HANDOFF_PART)/work/inputs.stamp $(PART_SDC) flow/handoff/mode_sdc.tcl
	$(call run_layout,seaway_part,handoff_sdc_$*,flow/handoff/mode_sdc.tcl,$(PART_SDC))
	@test -s $@

$(HANDOFF_PART)/seaway_part_%.sdc: export HANDOFF_LIBS = $(call handoff_libs,ss)
$(HANDOFF_PART)/seaway_part_%.sdc: export HANDOFF_DB = $(PART)/5_finish.odb

$(HANDOFF_TOP)/seaway_%.sdc: $(HANDOFF_TOP)/work/inputs.stamp $(TOP_SDC) $(HANDOFF_PART)/seaway_part_ss.lib \
                             $(HANDOFF_PART)/seaway_part.lef flow/handoff/mode_sdc.tcl
	$(call run_layout,seaway,handoff_sdc_$*,flow/handoff/mode_sdc.tcl,$(TOP_SDC))
	@test -s $@

$(HANDOFF_TOP)/seaway_%.sdc: export HANDOFF_LIBS = $(call handoff_libs,ss) $(HANDOFF_PART)/seaway_part_ss.lib
$(HANDOFF_TOP)/seaway_%.sdc: export HANDOFF_DB = $(TOP)/5_finish.odb

$(HANDOFF_PART)/%.sdc $(HANDOFF_TOP)/%.sdc: export SIGNOFF_MODE = $(lastword $(subst _, ,$*))
$(HANDOFF_PART)/%.sdc $(HANDOFF_TOP)/%.sdc: export HANDOFF_SDC = $(abspath $@)

$(HANDOFF_TOP)/%: export HANDOFF_LEFS = $(HANDOFF_PART)/seaway_part.lef
$(HANDOFF_PART)/%: export HANDOFF_LEFS =

# ============================================================================
# Scan chains
# ============================================================================

$(HANDOFF_PART)/seaway_part_scan_chains.txt: $(HANDOFF_PART)/work/inputs.stamp scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py --level seaway_part --chains $(PART_CHAIN_REPORT) \
	  --netlist $(PART_FINAL)/seaway_part.v --output $@
	@test -s $@

$(HANDOFF_TOP)/seaway_scan_chains.txt: $(HANDOFF_TOP)/work/inputs.stamp $(HANDOFF_PART)/work/inputs.stamp scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py --level seaway --chains $(TOP)/reports/scan_chains.txt \
	  --lockups $(TOP)/reports/scan_lockups.txt --partition-map $(TOP)/reports/scan_partition_chains.txt \
	  --partition-chains $(PART_CHAIN_REPORT) \
	  --netlist $(TOP_FINAL)/seaway.v --partition-netlist $(PART_FINAL)/seaway_part.v --output $@
	@test -s $@

# ============================================================================
# Simulations of the routed netlist
# ============================================================================

# BIST from the TAP and from APB, IDCODE and BYPASS on the routed top with
# its six routed partitions, each run also on its bad inputs
.PHONY: sim-handoff

HANDOFF_RUNS ?= tests/cases/handoff/runs.txt

sim-handoff:
	$(call require_files,$(TOP_FINAL)/seaway.v $(PART_FINAL)/seaway_part.v)
	scripts/handoff_runs.sh $(HANDOFF_RUNS) $(TOP)/sim_handoff $(TOP_FINAL)/seaway.v $(PART_FINAL)/seaway_part.v
