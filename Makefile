# ----------------------------------------------------------------------------
# Makefile  Build of the partition and the top, stage by stage
# ----------------------------------------------------------------------------

# A stage is redone only when the content of its inputs changes: each stage
# depends on a stamp that holds a hash of its inputs and settings, and the
# stamp is rewritten only when that hash differs.

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := all

BUILD        ?= build
# Layouts repeat exactly only at one thread count; every recorded run used 8.
THREADS      ?= 8
SYNTH_EFFORT ?= medium
PYTHON       ?= python3

include tools/tools.mk

# ============================================================================
# Kit
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Threshold flavours, RVT first: it gives the flip-flops and the units.
VT_FLAVOURS  ?= RVT LVT
vt_tag        = $(patsubst %VT,%,$(1))
slow_libs     = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz

MACROS       := fakeram_256x128 fakeram7_64x256 fakeram7_128x64
SLOW_LIBS    := $(foreach vt,$(VT_FLAVOURS),$(call slow_libs,$(vt)))
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

export FLOW_HOME PLATFORM_DIR

# ============================================================================
# Sources
# ============================================================================

RTL_DIR      ?= rtl
RTL_FILES    := $(sort $(wildcard $(RTL_DIR)/*.sv))
PART         := $(BUILD)/seaway_part
TOP          := $(BUILD)/seaway
PART_SDC     := constraints/seaway_part.sdc
TOP_SDC      := constraints/seaway.sdc
COMMON_FLOW  := $(sort $(wildcard flow/common/*.tcl)) tools/layout_stage.tcl
PART_FLOOR   := $(addprefix flow/seaway_part/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)
HOOKS        := $(sort $(wildcard tools/hooks/*.tcl))

# Modules kept apart in synthesis. None are: kept units cost 4 to 8% more
# cells and a slower accumulate loop than the flat netlist.
PART_KEEP    ?=

KIT_FILES     = $(SLOW_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# stamp FILE,INPUTS,SETTINGS
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: all FORCE clean ci signoff part top synth-part floorplan-part place-part \
        synth-top counts check-part skew-part picture-part \
        equiv-part-synth equiv-part

all: part top

part: place-part check-part $(PART)/cell_counts.rst

top: synth-top $(TOP)/cell_counts.rst

# ============================================================================
# Partition
# ============================================================================

synth-part: $(PART)/synth/seaway_part.v
floorplan-part: $(PART)/1_floorplan.odb
place-part: $(PART)/2_place.odb

$(PART)/synth.stamp: FORCE
	$(call stamp,$@,$(RTL_FILES) $(PART_SDC) tools/synth.tcl tools/tools.mk $(KIT_FILES),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(SYNTH_EFFORT) $(PART_KEEP))

$(PART)/synth/seaway_part.v: $(PART)/synth.stamp
	$(call run_synth,seaway_part,$(PART)/synth,$(PART_SDC),,$(PART_KEEP))

$(PART)/floorplan.stamp: $(PART)/synth/seaway_part.v FORCE
	$(call stamp,$@,$< $(PART_SDC) $(COMMON_FLOW) $(PART_FLOOR) $(HOOKS),$(TOOL_VERSIONS) $(THREADS))

$(PART)/1_floorplan.odb: $(PART)/floorplan.stamp
	$(call run_layout,seaway_part,1_floorplan,flow/seaway_part/floorplan.tcl,$(PART_SDC))

$(PART)/place.stamp: $(PART)/1_floorplan.odb FORCE
	$(call stamp,$@,$< $(PART_SDC) $(COMMON_FLOW) flow/seaway_part/place.tcl $(HOOKS),$(TOOL_VERSIONS) $(THREADS))

$(PART)/2_place.odb: $(PART)/place.stamp
	$(call run_layout,seaway_part,2_place,flow/seaway_part/place.tcl,$(PART_SDC))

counts: $(PART)/cell_counts.rst $(TOP)/cell_counts.rst

$(PART)/cell_counts.rst: $(PART)/synth/seaway_part.v scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py --top seaway_part --depth 2 $< > $@

$(TOP)/cell_counts.rst: $(TOP)/synth/seaway.v scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py --top seaway $< > $@

# Floorplan, scan and size targets on the placed partition
check-part: $(PART)/2_place.odb
	$(PYTHON) scripts/check_layout.py floorplan,slvt,hold --placed --level seaway_part \
	  --def $(PART)/2_place.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --chains $(PART)/reports/scan_chains.txt

# The synthesized netlist against the RTL, and the placed one against the
# synthesized one with its chains held still
equiv-part-synth: $(PART)/synth/seaway_part.v
	$(call run_equiv_rtl,seaway_part,$<,$(PART)/synth/stages,$(PART)/equiv_synth)

equiv-part: $(PART)/2_place.odb equiv-part-synth
	$(call run_equiv_netlist,seaway_part,$(PART)/synth/seaway_part.v,$(PART)/2_place.v,$(PART)/equiv_place)

# Picture of the placed partition, drawn by OpenROAD from the DEF
picture-part: $(PART)/2_place.def
	TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS) $(MACRO_LEFS)' PICTURE_DEF=$< \
	PICTURE_PNG=$(abspath $(PART)/reports/place.png) PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit scripts/layout_picture.tcl > $(PART)/logs/picture.log 2>&1

# Clock skew within the partition, once it has a clock tree
skew-part: $(PART)/3_cts.odb
	$(call run_layout_check,scripts/clock_skew.tcl,SKEW_DB=$< SKEW_SDC=$(PART_SDC) SKEW_LIMIT_PS=60)

# ============================================================================
# Top
# ============================================================================

synth-top: $(TOP)/synth/seaway.v

$(TOP)/synth.stamp: FORCE
	$(call stamp,$@,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(KIT_FILES),$(TOOL_VERSIONS) $(VT_FLAVOURS) $(SYNTH_EFFORT))

# Until the partition's views exist, the top is synthesized with the
# partition as a black box.
$(TOP)/synth/seaway.v: $(TOP)/synth.stamp
	$(call run_synth,seaway,$(TOP)/synth,$(TOP_SDC),seaway_part,)

# ============================================================================
# Continuous integration
# ============================================================================

# The sign-off command's function groups (mutants once, at the top, since
# the partition is tested by the top's bench), the project's checks on their
# test inputs, the monitors and proofs of the RTL, then both levels at full
# size through detailed routing with the sign-off command's early and routed
# checks, and the equivalence of each level's routed netlist. Misses listed
# in signoff/pending and tb/pending leave a run open, not failed.
#
# The function groups, the check cases, the RTL checks, each early run, each
# level's layout checks and equivalence and the partition's routed checks
# run beside the layout stages that do not need them, so that only the
# layouts of both levels and the top's routed checks lie on the longest path. The early runs
# cover the constraints (constrained, exceptions, sdc), which routing leaves
# as they were, so the routed runs take the layout's checks only.
# Two whole sign-off runs, or one at more than four jobs, can fill 47 GB.
SIGNOFF_JOBS ?= 4
CI_JOBS      ?= 2
FUNCTION_JOBS ?= 3
CI_OUT       := $(BUILD)/signoff-ci
ROUTED_CHECKS := macros,grid,routing,slack
CI_STEPS     := ci-function ci-cases ci-rtl-checks ci-part-early ci-part-checks ci-part-routed \
                ci-top-early ci-top-checks ci-top-routing ci-top-routed

.PHONY: ci $(CI_STEPS) ci-part-place ci-part-back ci-top-place ci-top-back

# Each step leaves a mark in $(CI_STEPS_DIR) when all its commands pass, and
# the last lines of the log say which steps did, since the steps' outputs
# interleave. Every step and layout stage also notes its start and end, in
# seconds from the start of the run, to show the longest path.
CI_STEPS_DIR := $(CI_OUT)/steps
CI_STAGES    := ci-part-place ci-part-back ci-top-place ci-top-back
ci_start      = @date +%s > $(CI_STEPS_DIR)/$@.start
ci_end        = @date +%s > $(CI_STEPS_DIR)/$@.end
ci_passed     = @touch $(CI_STEPS_DIR)/$@ && date +%s > $(CI_STEPS_DIR)/$@.end

ci:
	@rm -rf $(CI_STEPS_DIR) && mkdir -p $(CI_STEPS_DIR) && date +%s > $(CI_STEPS_DIR)/ci.start
	@$(MAKE) -j8 --keep-going $(CI_STEPS); status=$$?; \
	  origin=$$(cat $(CI_STEPS_DIR)/ci.start); \
	  for step in $(CI_STAGES) $(CI_STEPS); do \
	    if [ ! -f $(CI_STEPS_DIR)/$$step.start ]; then echo "TIME ci step $$step not started"; continue; fi; \
	    start=$$(cat $(CI_STEPS_DIR)/$$step.start); \
	    if [ ! -f $(CI_STEPS_DIR)/$$step.end ]; then echo "TIME ci step $$step started at $$((start - origin)) s, no end"; continue; fi; \
	    end=$$(cat $(CI_STEPS_DIR)/$$step.end); \
	    printf 'TIME ci step %-16s %5d s to %5d s\n' $$step $$((start - origin)) $$((end - origin)); \
	  done; \
	  for step in $(CI_STEPS); do \
	    if [ -f $(CI_STEPS_DIR)/$$step ]; then echo "PASS ci step $$step"; else echo "FAIL ci step $$step"; fi; \
	  done; exit $$status

ci-function:
	$(ci_start)
	signoff run signoff/seaway_part.toml --only lock,design,bench,coverage --out $(CI_OUT)/part-function -j $(FUNCTION_JOBS)
	signoff run signoff/seaway.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top-function -j $(FUNCTION_JOBS)
	$(ci_passed)

ci-cases:
	$(ci_start)
	$(MAKE) -j1 check-cases
	$(ci_passed)

ci-rtl-checks:
	$(ci_start)
	$(MAKE) -j2 check-survivors check-proofs check-window check-solver
	$(ci_passed)

ci-part-place:
	$(ci_start)
	$(MAKE) -j1 part
	$(ci_end)

ci-part-early: ci-part-place
	$(ci_start)
	signoff run signoff/seaway_part.toml --early $(PART)/2_place.def --out $(CI_OUT)/part-early -j $(CI_JOBS)
	$(ci_passed)

ci-part-back: ci-part-place
	$(ci_start)
	$(MAKE) -j1 finish-part views-part
	$(ci_end)

ci-part-checks: ci-part-back
	$(ci_start)
	$(MAKE) -j1 check-part-route equiv-part-final
	$(ci_passed)

ci-part-routed: ci-part-back
	$(ci_start)
	signoff run signoff/seaway_part.toml --only $(ROUTED_CHECKS) --out $(CI_OUT)/part-routed -j $(CI_JOBS)
	$(ci_passed)

# The top's early run reads the partition's typical view, which finish-top
# would otherwise write only after the top is routed.
ci-top-place: ci-part-back
	$(ci_start)
	$(MAKE) -j1 place-top views-part-typical
	$(ci_end)

ci-top-early: ci-top-place
	$(ci_start)
	signoff run signoff/seaway.toml --early $(TOP)/2_place.def --out $(CI_OUT)/top-early -j $(CI_JOBS)
	$(ci_passed)

ci-top-back: ci-top-place
	$(ci_start)
	$(MAKE) -j1 finish-top
	$(ci_end)

ci-top-checks: ci-top-back
	$(ci_start)
	$(MAKE) -j1 check-top-final equiv-top-synth equiv-top-final flat-timing-top check-flat-case
	$(ci_passed)

# The routing check takes four cores for each strip of the top in turn, which
# in one run of four jobs leaves the slack check waiting. The top's routed
# checks therefore run as two sign-off runs side by side, routing alone and
# the other three of ROUTED_CHECKS.
ci-top-routing: ci-top-back
	$(ci_start)
	signoff run signoff/seaway.toml --only routing --out $(CI_OUT)/top-routing -j $(SIGNOFF_JOBS)
	$(ci_passed)

ci-top-routed: ci-top-back
	$(ci_start)
	signoff run signoff/seaway.toml --only macros,grid,slack --out $(CI_OUT)/top-routed -j $(SIGNOFF_JOBS)
	$(ci_passed)

# Every level from a clean build to GDS, the whole sign-off run of each, and
# the project's own checks of the targets that the command does not measure.
# SIGNOFF_FLAGS passes options to both runs, such as --release.
SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(PART) $(TOP)
	$(MAKE) part finish-part views-part check-part-route skew-part equiv-part-final
	signoff run signoff/seaway_part.toml --out $(SIGNOFF_OUT)/seaway_part -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) finish-top check-top-final flat-timing-top skew-flat equiv-top-synth equiv-top-final
	signoff run signoff/seaway.toml --out $(SIGNOFF_OUT)/seaway -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) scan-part scan-top reset-rtl reset-netlist

# ============================================================================
# Housekeeping
# ============================================================================

clean:
	rm -rf $(PART) $(TOP)

FORCE:

# Later stages of each level
-include flow/seaway_part/back.mk flow/seaway/top.mk scripts/checks.mk flow/handoff.mk
