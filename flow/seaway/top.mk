# ----------------------------------------------------------------------------
# top.mk  Top-level layout stages through placement
# ----------------------------------------------------------------------------

TOP_FLOW       := flow/seaway

# ============================================================================
# Partition views
# ============================================================================

# The top is floorplanned and placed against views of the partition taken
# from one of its saved stages. Until the partition is routed that is its
# placed database, and the views are kept apart by the stage's name.
ABSTRACT_STAGE ?= 2_place
PART_VIEWS     := $(TOP)/views_$(ABSTRACT_STAGE)
PART_LEF       := $(PART_VIEWS)/seaway_part.lef
PART_SLOW_LIB  := $(PART_VIEWS)/seaway_part_slow.lib
PART_FAST_LIB  := $(PART_VIEWS)/seaway_part_fast.lib

fast_libs       = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz
FAST_LIBS      := $(foreach vt,$(VT_FLAVOURS),$(call fast_libs,$(vt)))

.PHONY: views-part floorplan-top place-top image-top bumps-top check-top

views-part: $(PART_LEF) $(PART_SLOW_LIB) $(PART_FAST_LIB)

# The views are written from constraints without the input driver, which a
# timing model would otherwise count into every arc.
$(PART_VIEWS)/seaway_part.sdc: $(PART_SDC)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

$(PART_VIEWS)/views.stamp: $(PART)/$(ABSTRACT_STAGE).odb $(PART_VIEWS)/seaway_part.sdc FORCE
	$(call stamp,$@,$< $(PART_VIEWS)/seaway_part.sdc $(TOP_FLOW)/abstract.tcl $(COMMON_FLOW) $(SLOW_LIBS) $(FAST_LIBS),$(TOOL_VERSIONS))

# One session a corner, so that neither view takes the other's delays.
$(PART_LEF) $(PART_SLOW_LIB) &: $(PART_VIEWS)/views.stamp
	$(call run_layout,seaway,views_slow,$(TOP_FLOW)/abstract.tcl,$(PART_VIEWS)/seaway_part.sdc)

$(PART_LEF) $(PART_SLOW_LIB): private export ABSTRACT_CORNER := slow
$(PART_LEF) $(PART_SLOW_LIB): private export ABSTRACT_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
$(PART_LEF) $(PART_SLOW_LIB): private export ABSTRACT_SOURCE = $(PART)/$(ABSTRACT_STAGE).odb
$(PART_LEF) $(PART_SLOW_LIB): private export ABSTRACT_DIR = $(PART_VIEWS)

$(PART_FAST_LIB): $(PART_VIEWS)/views.stamp
	$(call run_layout,seaway,views_fast,$(TOP_FLOW)/abstract.tcl,$(PART_VIEWS)/seaway_part.sdc)

$(PART_FAST_LIB): private export ABSTRACT_CORNER := fast
$(PART_FAST_LIB): private export ABSTRACT_LIBS = $(FAST_LIBS) $(MACRO_LIBS)
$(PART_FAST_LIB): private export ABSTRACT_SOURCE = $(PART)/$(ABSTRACT_STAGE).odb
$(PART_FAST_LIB): private export ABSTRACT_DIR = $(PART_VIEWS)

# ============================================================================
# Top
# ============================================================================

TOP_NETLIST    := $(TOP)/synth/seaway.v
TOP_VIEWS      := $(PART_LEF) $(PART_SLOW_LIB)

floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/2_place.odb
bumps-top: $(TOP)/power_sources.toml

# Partition's slow view for every stage
$(TOP)/1_floorplan.odb $(TOP)/2_place.odb: private export PART_LEF := $(PART_LEF)
$(TOP)/1_floorplan.odb $(TOP)/2_place.odb: private export PART_LIB := $(PART_SLOW_LIB)

$(TOP)/floorplan.stamp: $(TOP_NETLIST) $(TOP_VIEWS) FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(TOP_VIEWS) $(TOP_SDC) $(COMMON_FLOW) $(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl pdn.tcl bumps.tcl) $(HOOKS),$(TOOL_VERSIONS) $(THREADS))

$(TOP)/1_floorplan.odb $(TOP)/power_sources.toml &: $(TOP)/floorplan.stamp
	$(call run_layout,seaway,1_floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_SDC))

$(TOP)/place.stamp: $(TOP)/1_floorplan.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_SDC) $(COMMON_FLOW) $(addprefix $(TOP_FLOW)/,place.tcl scan_stitch.tcl) $(HOOKS),$(TOOL_VERSIONS) $(THREADS))

$(TOP)/2_place.odb: $(TOP)/place.stamp
	$(call run_layout,seaway,2_place,$(TOP_FLOW)/place.tcl,$(TOP_SDC))

# ============================================================================
# Reports, picture and checks
# ============================================================================

TIMING_MODES   ?= func shift
TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(TOP)/reports/timing_$(mode).txt)
TOP_CHECKS     ?= keepouts,channels,chains,layers

.PHONY: timing-top

timing-top: $(TIMING_REPORTS)

# Each mode is read in a session of its own, as sign-off reads it.
$(TOP)/reports/timing_%.txt: $(TOP)/2_place.odb $(TOP_FLOW)/report_timing.tcl $(TOP_SDC)
	$(call run_layout,seaway,timing_$*,$(TOP_FLOW)/report_timing.tcl,$(TOP_SDC))

$(TIMING_REPORTS): private export SIGNOFF_MODE = $(patsubst timing_%.txt,%,$(notdir $@))
$(TIMING_REPORTS): private export PART_LEF := $(PART_LEF)
$(TIMING_REPORTS): private export PART_LIB := $(PART_SLOW_LIB)

image-top: $(TOP)/2_place.png

$(TOP)/2_place.png: $(TOP)/2_place.odb $(TOP_FLOW)/image.tcl
	TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' PART_LEF='$(PART_LEF)' \
	IMAGE_DEF='$(TOP)/2_place.def' IMAGE_PNG='$@' QT_QPA_PLATFORM=offscreen \
	openroad -threads $(THREADS) -no_splash -exit $(TOP_FLOW)/image.tcl > $(TOP)/logs/image.log 2>&1
	@test -s $@ || { tail -5 $(TOP)/logs/image.log; exit 1; }

# Floorplan and scan targets on the placed top
check-top: $(TOP)/2_place.odb
	$(PYTHON) scripts/check_layout.py $(TOP_CHECKS) --level seaway \
	  --def $(TOP)/2_place.def --lef $(TECH_LEF) $(CELL_LEFS) $(PART_LEF) \
	  --chains $(TOP)/reports/scan_chains.txt --chain-count 8
