# ----------------------------------------------------------------------------
# back.mk  Partition clock tree, routing, finish and views
# ----------------------------------------------------------------------------

PART_BACK      := flow/seaway_part
PART_FINAL     := $(PART)/final
PART_OUT_VIEWS := $(PART)/views

fast_corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz
typical_corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz
PART_FAST_LIBS := $(foreach vt,$(VT_FLAVOURS),$(call fast_corner_libs,$(vt))) $(MACRO_LIBS)
PART_SLOW_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)
PART_TYP_LIBS  := $(foreach vt,$(VT_FLAVOURS),$(call typical_corner_libs,$(vt))) $(MACRO_LIBS)

# Cell layouts for the GDS, one file a threshold flavour. The memories have
# no layout in the kit and stay empty cells, drawn by their LEF pins.
CELL_GDS       := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
LAYER_TECH     := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: cts-part route-part finish-part views-part timing-part-cts timing-part-final picture-part-final \
        equiv-part-final

cts-part: $(PART)/3_cts.odb
route-part: $(PART)/4_route.odb
finish-part: $(PART_FINAL)/seaway_part.def $(PART_FINAL)/seaway_part.gds
views-part: $(PART_OUT_VIEWS)/seaway_part.lef $(foreach corner,slow fast typical,$(PART_OUT_VIEWS)/seaway_part_$(corner).lib $(PART_OUT_VIEWS)/seaway_part_$(corner).clock)

# ============================================================================
# Clock tree
# ============================================================================

$(PART)/cts.stamp: $(PART)/2_place.odb FORCE
	$(call stamp,$@,$< $(PART_SDC) $(COMMON_FLOW) $(PART_BACK)/cts.tcl $(HOOKS) $(PART_FAST_LIBS),$(TOOL_VERSIONS) $(THREADS))

$(PART)/3_cts.odb: $(PART)/cts.stamp
	$(call run_layout,seaway_part,3_cts,$(PART_BACK)/cts.tcl,$(PART_SDC))

# Hold is repaired at both corners in one session.
$(PART)/3_cts.odb $(PART)/4_route.odb: private export FAST_LIBS = $(PART_FAST_LIBS)

# ============================================================================
# Routing
# ============================================================================

$(PART)/route.stamp: $(PART)/3_cts.odb FORCE
	$(call stamp,$@,$< $(PART_SDC) $(COMMON_FLOW) $(PART_BACK)/route.tcl $(HOOKS) $(PART_FAST_LIBS),$(TOOL_VERSIONS) $(THREADS))

$(PART)/4_route.odb: $(PART)/route.stamp
	$(call run_layout,seaway_part,4_route,$(PART_BACK)/route.tcl,$(PART_SDC))

# ============================================================================
# Finish: parasitics, DEF, netlist and GDS
# ============================================================================

$(PART)/finish.stamp: $(PART)/4_route.odb FORCE
	$(call stamp,$@,$< $(PART_SDC) $(COMMON_FLOW) $(PART_BACK)/finish.tcl $(HOOKS),$(TOOL_VERSIONS) $(THREADS))

$(PART_FINAL)/seaway_part.def: $(PART)/finish.stamp
	mkdir -p $(PART_FINAL)
	$(call run_layout,seaway_part,5_finish,$(PART_BACK)/finish.tcl,$(PART_SDC))

# The finish stage also saves its database, which the top's views read.
$(PART)/5_finish.odb: $(PART_FINAL)/seaway_part.def ;

# The DEF is streamed by KLayout's Python module with the platform's layer
# map, and the cells' layouts are merged in by name.
STREAM_PYTHON  ?= $(or $(PYTHON_EXE),python3)

$(PART_FINAL)/seaway_part.gds: $(PART_FINAL)/seaway_part.def $(PART_BACK)/stream.py
	$(STREAM_PYTHON) $(PART_BACK)/stream.py --def $< --gds $@ --layer-tech $(LAYER_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cell-gds $(CELL_GDS) --empty-cells $(MACROS) \
	  > $(PART)/logs/stream.log 2>&1 || { tail -20 $(PART)/logs/stream.log; exit 1; }

# The routed netlist against the synthesized one, chains held still
equiv-part-final: $(PART_FINAL)/seaway_part.def equiv-part-synth
	$(call run_equiv_netlist,seaway_part,$(PART)/synth/seaway_part.v,$(PART_FINAL)/seaway_part.v,$(PART)/equiv_final)

# ============================================================================
# Timing reports
# ============================================================================

# Each corner is timed in a session of its own with only its libraries
# loaded, after the tree on estimated wires and after routing on the
# extracted ones.
CORNERS_TIMED := slow fast

timing-part-cts: $(foreach corner,$(CORNERS_TIMED),$(PART)/reports/timing_cts_$(corner).txt)
timing-part-final: $(foreach corner,$(CORNERS_TIMED),$(PART)/reports/timing_final_$(corner).txt)

$(PART)/reports/timing_cts_%.txt: $(PART)/3_cts.odb $(PART_BACK)/report.tcl $(PART_SDC)
	$(call run_layout,seaway_part,timing_cts_$*,$(PART_BACK)/report.tcl,$(PART_SDC))

$(PART)/reports/timing_final_%.txt: $(PART_FINAL)/seaway_part.def $(PART_BACK)/report.tcl $(PART_SDC)
	$(call run_layout,seaway_part,timing_final_$*,$(PART_BACK)/report.tcl,$(PART_SDC))

corner_of       = $(lastword $(subst _, ,$(basename $(notdir $@))))
report_libs     = $(if $(filter fast,$(corner_of)),$(PART_FAST_LIBS),$(PART_SLOW_LIBS))

$(PART)/reports/timing_cts_%.txt: export REPORT_SOURCE = $(PART)/3_cts.odb
$(PART)/reports/timing_final_%.txt: export REPORT_SOURCE = $(PART)/5_finish.odb
$(PART)/reports/timing_final_%.txt: export REPORT_SPEF = $(PART_FINAL)/seaway_part.spef
$(PART)/reports/timing_%.txt: export REPORT_CORNER = $(corner_of)
$(PART)/reports/timing_%.txt: export REPORT_LIBS = $(report_libs)
$(PART)/reports/timing_%.txt: export REPORT_FILE = $(abspath $@)

# ============================================================================
# Views for the top
# ============================================================================

# The views come from constraints without the input driver, which the
# timing model would otherwise count into every arc, and each corner's from
# a session with that corner's libraries alone.
$(PART_OUT_VIEWS)/seaway_part.sdc: $(PART_SDC)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

$(PART_OUT_VIEWS)/seaway_part.lef $(PART_OUT_VIEWS)/seaway_part_slow.lib $(PART_OUT_VIEWS)/seaway_part_slow.clock &: $(PART_FINAL)/seaway_part.def $(PART_OUT_VIEWS)/seaway_part.sdc $(PART_BACK)/views.tcl flow/common/insertion.tcl
	$(call run_layout,seaway_part,views_slow,$(PART_BACK)/views.tcl,$(PART_OUT_VIEWS)/seaway_part.sdc)

$(PART_OUT_VIEWS)/seaway_part_fast.lib $(PART_OUT_VIEWS)/seaway_part_fast.clock &: $(PART_FINAL)/seaway_part.def $(PART_OUT_VIEWS)/seaway_part.sdc $(PART_BACK)/views.tcl flow/common/insertion.tcl
	$(call run_layout,seaway_part,views_fast,$(PART_BACK)/views.tcl,$(PART_OUT_VIEWS)/seaway_part.sdc)

$(PART_OUT_VIEWS)/seaway_part_typical.lib $(PART_OUT_VIEWS)/seaway_part_typical.clock &: $(PART_FINAL)/seaway_part.def $(PART_OUT_VIEWS)/seaway_part.sdc $(PART_BACK)/views.tcl flow/common/insertion.tcl
	$(call run_layout,seaway_part,views_typical,$(PART_BACK)/views.tcl,$(PART_OUT_VIEWS)/seaway_part.sdc)

$(PART_OUT_VIEWS)/seaway_part.lef $(PART_OUT_VIEWS)/seaway_part_slow.lib $(PART_OUT_VIEWS)/seaway_part_slow.clock: private export VIEW_CORNER := slow
$(PART_OUT_VIEWS)/seaway_part.lef $(PART_OUT_VIEWS)/seaway_part_slow.lib $(PART_OUT_VIEWS)/seaway_part_slow.clock: private export VIEW_LIBS = $(PART_SLOW_LIBS)
$(PART_OUT_VIEWS)/seaway_part_fast.lib $(PART_OUT_VIEWS)/seaway_part_fast.clock: private export VIEW_CORNER := fast
$(PART_OUT_VIEWS)/seaway_part_fast.lib $(PART_OUT_VIEWS)/seaway_part_fast.clock: private export VIEW_LIBS = $(PART_FAST_LIBS)
$(PART_OUT_VIEWS)/seaway_part_typical.lib $(PART_OUT_VIEWS)/seaway_part_typical.clock: private export VIEW_CORNER := typical
$(PART_OUT_VIEWS)/seaway_part_typical.lib $(PART_OUT_VIEWS)/seaway_part_typical.clock: private export VIEW_LIBS = $(PART_TYP_LIBS)
$(PART_OUT_VIEWS)/%: export VIEW_DIR = $(abspath $(PART_OUT_VIEWS))
$(PART_OUT_VIEWS)/%: export VIEW_SOURCE = $(PART)/5_finish.odb
$(PART_OUT_VIEWS)/%: export VIEW_SPEF = $(PART_FINAL)/seaway_part.spef

# ============================================================================
# Picture and checks
# ============================================================================

picture-part-final: $(PART)/reports/final.png

$(PART)/reports/final.png: $(PART_FINAL)/seaway_part.def scripts/layout_picture.tcl
	TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS) $(MACRO_LEFS)' PICTURE_DEF=$< \
	PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit scripts/layout_picture.tcl > $(PART)/logs/picture_final.log 2>&1
	@test -s $@ || { tail -5 $(PART)/logs/picture_final.log; exit 1; }
