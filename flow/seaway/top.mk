# ----------------------------------------------------------------------------
# top.mk  Top-level layout stages, views and timing
# ----------------------------------------------------------------------------

TOP_FLOW       := flow/seaway
TOP_COMMON     := $(addprefix flow/common/,read_kit.tcl dont_use.tcl scan_swap.tcl port_clock.tcl) tools/layout_stage.tcl

# ============================================================================
# Partition views
# ============================================================================

# The top is laid out against views of the partition. By default these are
# the partition back end's routed views (PART_OUT_VIEWS), and a finished
# partition from another build folder can stand in through PART_FINAL_BUILD.
# With PART_VIEW_SOURCE=early the views are written here from one of the
# partition's saved stages instead, so that the top can start before the
# partition is routed, and are kept apart by the stage's name.
PART_VIEW_SOURCE ?= final
ABSTRACT_STAGE   ?= 3_cts
PART_FINAL_BUILD ?= $(PART)

ifeq ($(PART_VIEW_SOURCE),final)
PART_VIEWS     := $(if $(filter $(PART),$(PART_FINAL_BUILD)),$(PART_OUT_VIEWS),$(PART_FINAL_BUILD)/views)
PART_VIEW_DB   := $(PART_FINAL_BUILD)/5_finish.odb
TYP_VIEWS      := $(TOP)/views_final
else
PART_VIEWS     := $(TOP)/views_$(ABSTRACT_STAGE)
PART_VIEW_DB   := $(PART)/$(ABSTRACT_STAGE).odb
TYP_VIEWS      := $(PART_VIEWS)
endif
PART_GDS       := $(PART_FINAL_BUILD)/final/seaway_part.gds
PART_NETLIST   := $(PART_FINAL_BUILD)/final/seaway_part.v
PART_SPEF      := $(PART_FINAL_BUILD)/final/seaway_part.spef
PART_LEF       := $(PART_VIEWS)/seaway_part.lef
PART_SLOW_LIB  := $(PART_VIEWS)/seaway_part_slow.lib
PART_FAST_LIB  := $(PART_VIEWS)/seaway_part_fast.lib
PART_TYP_LIB   := $(TYP_VIEWS)/seaway_part_typical.lib
PART_SLOW_CLOCK := $(PART_SLOW_LIB:.lib=.clock)
PART_FAST_CLOCK := $(PART_FAST_LIB:.lib=.clock)

# view_libs VT,CORNER
view_libs       = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
FAST_LIBS      := $(foreach vt,$(VT_FLAVOURS),$(call view_libs,$(vt),FF))
TYP_LIBS       := $(foreach vt,$(VT_FLAVOURS),$(call view_libs,$(vt),TT))

.PHONY: views-part-early views-part-typical

views-part-early: $(PART_LEF) $(PART_SLOW_LIB) $(PART_FAST_LIB) $(PART_TYP_LIB) $(PART_SLOW_CLOCK) $(PART_FAST_CLOCK)
views-part-typical: $(PART_TYP_LIB)

# The views are written from constraints without the input driver, which a
# timing model would otherwise count into every arc.
$(TYP_VIEWS)/seaway_part.sdc: $(PART_SDC)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

$(TYP_VIEWS)/views.stamp: $(PART_VIEW_DB) $(TYP_VIEWS)/seaway_part.sdc FORCE
	$(call stamp,$@,$< $(TYP_VIEWS)/seaway_part.sdc $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/clip_lef.tcl flow/common/insertion.tcl $(TOP_COMMON) $(SLOW_LIBS) $(FAST_LIBS) $(TYP_LIBS),$(TOOL_VERSIONS) $(PART_VIEW_SOURCE))

# The typical view, which the partition's back end does not write
$(PART_TYP_LIB): $(TYP_VIEWS)/views.stamp
	$(call run_layout,seaway,views_typical,$(TOP_FLOW)/abstract.tcl,$(TYP_VIEWS)/seaway_part.sdc)

$(PART_TYP_LIB): private export ABSTRACT_CORNER := typical
$(PART_TYP_LIB): private export ABSTRACT_LIBS = $(TYP_LIBS) $(MACRO_LIBS)
$(PART_TYP_LIB): private export ABSTRACT_SPEF = $(if $(filter final,$(PART_VIEW_SOURCE)),$(PART_SPEF))

VIEW_FILES     := $(PART_LEF) $(PART_SLOW_LIB) $(PART_FAST_LIB) $(PART_TYP_LIB) $(PART_SLOW_CLOCK) $(PART_FAST_CLOCK)
$(VIEW_FILES): private export ABSTRACT_SOURCE = $(PART_VIEW_DB)
$(VIEW_FILES): private export ABSTRACT_DIR = $(TYP_VIEWS)
$(VIEW_FILES): private export ABSTRACT_TREE = $(if $(and $(filter early,$(PART_VIEW_SOURCE)),$(filter 2_place,$(ABSTRACT_STAGE))),0,1)

ifeq ($(PART_VIEW_SOURCE),final)
# The partition's LEF closes each layer over the bounding box of its shapes,
# which overhangs the outline. The top reads a copy cut back to the outline.
PART_LEF       := $(TYP_VIEWS)/seaway_part.lef
VIEW_FILES     += $(PART_LEF)

$(PART_LEF): $(PART_VIEWS)/seaway_part.lef $(TOP_FLOW)/clip_lef.tcl
	@mkdir -p $(dir $@)
	tclsh $(TOP_FLOW)/clip_lef.tcl $< $@
else
# One session a corner, so that neither view takes the other's delays.
$(PART_LEF) $(PART_SLOW_LIB) $(PART_SLOW_CLOCK) &: $(PART_VIEWS)/views.stamp
	$(call run_layout,seaway,views_slow,$(TOP_FLOW)/abstract.tcl,$(PART_VIEWS)/seaway_part.sdc)

$(PART_LEF) $(PART_SLOW_LIB) $(PART_SLOW_CLOCK): private export ABSTRACT_CORNER := slow
$(PART_LEF) $(PART_SLOW_LIB) $(PART_SLOW_CLOCK): private export ABSTRACT_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

$(PART_FAST_LIB) $(PART_FAST_CLOCK) &: $(PART_VIEWS)/views.stamp
	$(call run_layout,seaway,views_fast,$(TOP_FLOW)/abstract.tcl,$(PART_VIEWS)/seaway_part.sdc)

$(PART_FAST_LIB) $(PART_FAST_CLOCK): private export ABSTRACT_CORNER := fast
$(PART_FAST_LIB) $(PART_FAST_CLOCK): private export ABSTRACT_LIBS = $(FAST_LIBS) $(MACRO_LIBS)
endif

# ============================================================================
# Floorplan and placement
# ============================================================================

TOP_NETLIST    := $(TOP)/synth/seaway.v
stage_hooks     = $(sort $(wildcard tools/hooks/$(1).*.tcl))
TOP_VIEWS      := $(PART_LEF) $(PART_SLOW_LIB) $(PART_FAST_LIB) $(PART_SLOW_CLOCK) $(PART_FAST_CLOCK)
TOP_FINAL      := $(TOP)/final

.PHONY: floorplan-top place-top cts-top route-top eco-top finish-top bumps-top

floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/2_place.odb
cts-top: $(TOP)/3_cts.odb
route-top: $(TOP)/4_route.odb
eco-top: $(TOP)/4_eco.odb
finish-top: $(TOP_FINAL)/seaway.def $(TOP_FINAL)/seaway.gds $(PART_TYP_LIB)
bumps-top: signoff/seaway_bumps.toml

# Every stage sees the partition's views, both corners where hold is repaired.
TOP_STAGES     := $(TOP)/1_floorplan.odb $(TOP)/2_place.odb $(TOP)/3_cts.odb $(TOP)/4_route.odb $(TOP)/4_eco.odb $(TOP_FINAL)/seaway.def
$(TOP_STAGES): private export PART_LEF := $(PART_LEF)
$(TOP_STAGES): private export PART_LIB := $(PART_SLOW_LIB)
$(TOP_STAGES): private export PART_FAST_LIB := $(PART_FAST_LIB)
$(TOP_STAGES): private export FAST_LIBS := $(FAST_LIBS) $(MACRO_LIBS)

$(TOP)/floorplan.stamp: $(TOP_NETLIST) $(TOP_VIEWS) FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl pdn.tcl bumps.tcl) $(call stage_hooks,1_floorplan),$(TOOL_VERSIONS) $(THREADS))

$(TOP)/1_floorplan.odb $(TOP)/power_sources.toml &: $(TOP)/floorplan.stamp
	$(call run_layout,seaway,1_floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_SDC))

# The bumps' feed points are written with the grid and kept beside the
# sign-off configuration, which includes them.
signoff/seaway_bumps.toml: $(TOP)/power_sources.toml
	cp $< $@

$(TOP)/place.stamp: $(TOP)/1_floorplan.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,place.tcl scan_stitch.tcl) $(call stage_hooks,2_place),$(TOOL_VERSIONS) $(THREADS))

$(TOP)/2_place.odb: $(TOP)/place.stamp
	$(call run_layout,seaway,2_place,$(TOP_FLOW)/place.tcl,$(TOP_SDC))

# ============================================================================
# Clock tree, routing and finish
# ============================================================================

$(TOP)/cts.stamp: $(TOP)/2_place.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/scan_order.tcl $(call stage_hooks,3_cts),$(TOOL_VERSIONS) $(THREADS))

$(TOP)/3_cts.odb: $(TOP)/cts.stamp
	$(call run_layout,seaway,3_cts,$(TOP_FLOW)/cts.tcl,$(TOP_SDC))

$(TOP)/route.stamp: $(TOP)/3_cts.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON) $(TOP_FLOW)/route.tcl $(call stage_hooks,4_route),$(TOOL_VERSIONS) $(THREADS))

$(TOP)/4_route.odb: $(TOP)/route.stamp
	$(call run_layout,seaway,4_route,$(TOP_FLOW)/route.tcl,$(TOP_SDC))

# The last violations are mended on the routed database from the ECO list.
$(TOP)/eco.stamp: $(TOP)/4_route.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,eco.tcl eco.txt eco_hold.txt) $(call stage_hooks,4_eco),$(TOOL_VERSIONS) $(THREADS))

$(TOP)/4_eco.odb: $(TOP)/eco.stamp
	$(call run_layout,seaway,4_eco,$(TOP_FLOW)/eco.tcl,$(TOP_SDC))

$(TOP)/4_eco.odb: export ECO_LIST = $(TOP_FLOW)/eco.txt $(TOP_FLOW)/eco_hold.txt

# The hold-cell list is written from the finished top as it stands, with the
# list then in force, from its paths at both corners, each in a session of
# its own, and committed. Its lines apply to the layout it was written from.
ECO_WORK       := $(TOP)/eco_hold
ECO_SETUP_MARGIN ?= 5

.PHONY: eco-hold-list

eco-hold-list: $(ECO_WORK)/hold_paths.txt
	$(PYTHON) scripts/eco_hold.py --setup $(ECO_WORK)/setup_paths.txt --hold $< --list $(TOP_FLOW)/eco_hold.txt

$(ECO_WORK)/setup_paths.txt: $(TOP_FLOW)/eco_paths.tcl FORCE
	test -s $(TOP_FINAL)/seaway.def
	mkdir -p $(ECO_WORK)
	$(call run_layout,seaway,eco_paths_slow,$(TOP_FLOW)/eco_paths.tcl,$(TOP_SDC))

$(ECO_WORK)/ends.txt: $(ECO_WORK)/setup_paths.txt scripts/eco_hold.py
	$(PYTHON) scripts/eco_hold.py --setup $< --ends $@

$(ECO_WORK)/hold_paths.txt: $(ECO_WORK)/ends.txt $(TOP_FLOW)/eco_paths.tcl FORCE
	$(call run_layout,seaway,eco_paths_fast,$(TOP_FLOW)/eco_paths.tcl,$(TOP_SDC))

$(ECO_WORK)/%_paths.txt: export SIGNOFF_MODE = func
$(ECO_WORK)/%_paths.txt: export ECO_SETUP_MARGIN := $(ECO_SETUP_MARGIN)
$(ECO_WORK)/%_paths.txt: export ECO_ENDS = $(ECO_WORK)/ends.txt
$(ECO_WORK)/%_paths.txt: export ECO_PATHS = $(abspath $@)
$(ECO_WORK)/%_paths.txt: export FLAT_TOP_NETLIST = $(TOP_FINAL)/seaway.v
$(ECO_WORK)/%_paths.txt: export FLAT_TOP_SPEF = $(TOP_FINAL)/seaway.spef
$(ECO_WORK)/%_paths.txt: export FLAT_PART_NETLIST = $(PART_NETLIST)
$(ECO_WORK)/%_paths.txt: export FLAT_PART_SPEF = $(PART_SPEF)
$(ECO_WORK)/setup_paths.txt: export REPORT_CORNER = slow
$(ECO_WORK)/setup_paths.txt: export REPORT_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
$(ECO_WORK)/hold_paths.txt: export REPORT_CORNER = fast
$(ECO_WORK)/hold_paths.txt: export REPORT_LIBS = $(FAST_LIBS) $(MACRO_LIBS)


$(TOP)/finish.stamp: $(TOP)/4_eco.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON) $(TOP_FLOW)/finish.tcl $(call stage_hooks,5_finish),$(TOOL_VERSIONS) $(THREADS))

$(TOP_FINAL)/seaway.def: $(TOP)/finish.stamp
	mkdir -p $(TOP_FINAL)
	$(call run_layout,seaway,5_finish,$(TOP_FLOW)/finish.tcl,$(TOP_SDC))

# The top's DEF is streamed with the cells' layouts and the partition's GDS
# merged in by name. The memories inside the partition stay empty cells.
$(TOP_FINAL)/seaway.gds: $(TOP_FINAL)/seaway.def $(PART_GDS) flow/seaway_part/stream.py
	$(STREAM_PYTHON) flow/seaway_part/stream.py --def $< --gds $@ --layer-tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(PART_LEF)) --cell-gds $(CELL_GDS) $(PART_GDS) \
	  --empty-cells $(MACROS) > $(TOP)/logs/stream.log 2>&1 || { tail -20 $(TOP)/logs/stream.log; exit 1; }

# ============================================================================
# Timing
# ============================================================================

# Each mode and corner is read in a session of its own, as sign-off reads
# it, with the partition's view of that corner: after placement on
# estimated wires, after routing on extracted ones.
TIMING_MODES   ?= func shift capture bist
TIMING_CORNERS ?= slow fast
TIMING_RUNS    := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))

.PHONY: timing-top timing-top-final flat-timing-top

timing-top: $(foreach run,$(TIMING_RUNS),$(TOP)/reports/timing_place_$(run).txt)
timing-top-final: $(foreach run,$(TIMING_RUNS),$(TOP)/reports/timing_final_$(run).txt)

$(TOP)/reports/timing_place_%.txt: $(TOP)/2_place.odb $(TOP_VIEWS) $(TOP_FLOW)/report_timing.tcl $(TOP_SDC)
	$(call run_layout,seaway,timing_place_$*,$(TOP_FLOW)/report_timing.tcl,$(TOP_SDC))

$(TOP)/reports/timing_final_%.txt: $(TOP_FINAL)/seaway.def $(TOP_VIEWS) $(TOP_FLOW)/report_timing.tcl $(TOP_SDC)
	$(call run_layout,seaway,timing_final_$*,$(TOP_FLOW)/report_timing.tcl,$(TOP_SDC))

timing_run      = $(subst _, ,$(basename $(notdir $@)))
timing_corner   = $(word 4,$(timing_run))
corner_libs     = $(if $(filter fast,$(timing_corner)),$(FAST_LIBS) $(MACRO_LIBS) $(PART_FAST_LIB),$(SLOW_LIBS) $(MACRO_LIBS) $(PART_SLOW_LIB))

$(TOP)/reports/timing_place_%.txt: export REPORT_STAGE = place
$(TOP)/reports/timing_place_%.txt: export REPORT_SOURCE = $(TOP)/2_place.odb
$(TOP)/reports/timing_final_%.txt: export REPORT_STAGE = final
$(TOP)/reports/timing_final_%.txt: export REPORT_SOURCE = $(TOP)/5_finish.odb
$(TOP)/reports/timing_final_%.txt: export REPORT_SPEF = $(TOP_FINAL)/seaway.spef
$(TOP)/reports/timing_%.txt: export SIGNOFF_MODE = $(word 3,$(timing_run))
$(TOP)/reports/timing_%.txt: export REPORT_CORNER = $(timing_corner)
$(TOP)/reports/timing_%.txt: export REPORT_LIBS = $(corner_libs)
$(TOP)/reports/timing_%.txt: export REPORT_FILE = $(abspath $@)
$(TOP)/reports/timing_%.txt: export PART_LEF := $(PART_LEF)

# Flat timing across the hierarchy: the top's and the partition's routed
# netlists linked together, each partition copy with its own parasitics.
FLAT_RUNS      := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TOP)/reports/flat_$(mode)_$(corner).txt))

flat-timing-top: $(FLAT_RUNS)

$(TOP)/reports/flat_%.txt: $(TOP_FINAL)/seaway.def $(PART_NETLIST) $(PART_SPEF) $(TOP_FLOW)/flat_timing.tcl $(TOP_FLOW)/flat_design.tcl $(TOP_SDC)
	$(call run_layout,seaway,flat_$*,$(TOP_FLOW)/flat_timing.tcl,$(TOP_SDC))

# The flat check on a bad input: constraints that no layout meets must make
# it fail, on setup and hold alike.
FLAT_CASE      := $(TOP)/reports/case_flat_tight_func_slow.txt

.PHONY: check-flat-case flat-case-run
check-flat-case: $(TOP_FINAL)/seaway.def $(PART_NETLIST) $(PART_SPEF) $(TOP_FLOW)/flat_timing.tcl $(TOP_FLOW)/flat_design.tcl tests/cases/checks/flat_tight.sdc
	rm -f $(FLAT_CASE) $(FLAT_CASE).failed
	if $(MAKE) --no-print-directory flat-case-run; then echo "check-flat-case: the bad input passed"; exit 1; fi
	grep '^flat: FAIL setup func slow' $(FLAT_CASE).failed
	grep '^flat: FAIL hold func slow' $(FLAT_CASE).failed

flat-case-run:
	$(call run_layout,seaway,case_flat_tight,$(TOP_FLOW)/flat_timing.tcl,tests/cases/checks/flat_tight.sdc)

flat-case-run: export SIGNOFF_MODE = func
flat-case-run: export REPORT_CORNER = slow
flat-case-run: export REPORT_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
flat-case-run: export REPORT_FILE = $(abspath $(FLAT_CASE))
flat-case-run: export FLAT_TOP_NETLIST = $(TOP_FINAL)/seaway.v
flat-case-run: export FLAT_TOP_SPEF = $(TOP_FINAL)/seaway.spef
flat-case-run: export FLAT_PART_NETLIST = $(PART_NETLIST)
flat-case-run: export FLAT_PART_SPEF = $(PART_SPEF)
flat-case-run: export FLAT_PART_SDC = $(PART_SDC)

flat_run        = $(subst _, ,$(patsubst flat_%.txt,%,$(notdir $@)))
$(FLAT_RUNS): export SIGNOFF_MODE = $(word 1,$(flat_run))
$(FLAT_RUNS): export REPORT_CORNER = $(word 2,$(flat_run))
$(FLAT_RUNS): export REPORT_LIBS = $(if $(filter fast,$(word 2,$(flat_run))),$(FAST_LIBS),$(SLOW_LIBS)) $(MACRO_LIBS)
$(FLAT_RUNS): export REPORT_FILE = $(abspath $@)
$(FLAT_RUNS): export FLAT_TOP_NETLIST = $(TOP_FINAL)/seaway.v
$(FLAT_RUNS): export FLAT_TOP_SPEF = $(TOP_FINAL)/seaway.spef
$(FLAT_RUNS): export FLAT_PART_NETLIST = $(PART_NETLIST)
$(FLAT_RUNS): export FLAT_PART_SPEF = $(PART_SPEF)
$(FLAT_RUNS): export FLAT_PART_SDC = $(PART_SDC)

# ============================================================================
# Pictures and checks
# ============================================================================

.PHONY: picture-top picture-top-final picture-top-small check-top

picture-top: $(TOP)/reports/place.png
picture-top-final: $(TOP)/reports/final.png
picture-top-small: $(TOP)/reports/final_small.png

# picture DEF,PNG,LOG[,UM_PER_PIXEL]
define picture
	TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS) $(PART_LEF)' PICTURE_DEF=$(1) \
	PICTURE_PNG=$(abspath $(2)) PICTURE_RESOLUTION=$(or $(4),0.5) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit scripts/layout_picture.tcl > $(3) 2>&1
	@test -s $(2) || { tail -5 $(3); exit 1; }
endef

$(TOP)/reports/place.png: $(TOP)/2_place.odb scripts/layout_picture.tcl
	$(call picture,$(TOP)/2_place.def,$@,$(TOP)/logs/picture_place.log)

$(TOP)/reports/final.png: $(TOP_FINAL)/seaway.def scripts/layout_picture.tcl
	$(call picture,$<,$@,$(TOP)/logs/picture_final.log)

# The README's picture, about 900 pixels wide
$(TOP)/reports/final_small.png: $(TOP_FINAL)/seaway.def scripts/layout_picture.tcl
	$(call picture,$<,$@,$(TOP)/logs/picture_small.log,0.92)

# Floorplan, scan and size targets on the placed and the routed top
TOP_CHECKS     ?= outline,keepouts,macros,channels,pins,layers,chains,slvt,hold

.PHONY: check-top-final

check-top: $(TOP)/2_place.odb
	$(PYTHON) scripts/check_layout.py $(TOP_CHECKS) --level seaway \
	  --def $(TOP)/2_place.def --lef $(TECH_LEF) $(CELL_LEFS) $(PART_LEF) \
	  --chains $(TOP)/reports/scan_chains.txt --chain-count 8

check-top-final: $(TOP_FINAL)/seaway.def
	$(PYTHON) scripts/check_layout.py $(TOP_CHECKS) --level seaway \
	  --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(PART_LEF) \
	  --chains $(TOP)/reports/scan_chains.txt --chain-count 8

# ============================================================================
# Equivalence
# ============================================================================

# The top against its RTL with the partitions compared at their pins, then
# the routed netlist against the synthesized one with its chains held still.
# The partition's slow view stands for it in the second proof.
TOP_EQUIV      := EQUIV_CLOCKS='clk pclk tck' EQUIV_RESET='rst_n=0 presetn=0 trst_n=0'

.PHONY: equiv-top-synth equiv-top-final

equiv-top-synth: $(TOP)/synth/seaway.v
	$(call run_equiv_rtl,seaway,$<,$(TOP)/synth/stages,$(TOP)/equiv_synth,$(TOP_EQUIV) EQUIV_BLACKBOX=seaway_part)

equiv-top-final: $(TOP_FINAL)/seaway.def
	$(call run_equiv_netlist,seaway,$(TOP)/synth/seaway.v,$(TOP_FINAL)/seaway.v,$(TOP)/equiv_final,$(TOP_EQUIV) EQUIV_LIBS='$(SLOW_LIBS) $(MACRO_LIBS) $(realpath $(PART_SLOW_LIB))')
