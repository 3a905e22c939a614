# ----------------------------------------------------------------------------
# checks.mk  Targets of the project's own checks
# ----------------------------------------------------------------------------

# ============================================================================
# Project checks
# ============================================================================

.PHONY: check-part-route scan-part scan-top reset-rtl reset-netlist skew-flat check-cases \
        check-survivors check-proofs check-window check-solver q-precision q-search

CHECK_CASES   := tests/cases/checks
CHECK_RUNS    ?= $(BUILD)/checks
CHECK_LEFS    := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SCAN_PART_V   := $(firstword $(wildcard $(PART)/final/seaway_part.v) $(PART)/2_place.v)
SCAN_TOP_DEF  := $(firstword $(wildcard $(TOP)/final/seaway.def $(TOP)/4_route.def $(TOP)/3_cts.def) $(TOP)/2_place.def)

# Floorplan, scan and size targets on the routed partition
check-part-route: $(PART)/4_route.odb
	$(PYTHON) scripts/check_layout.py floorplan,slvt,hold --level seaway_part \
	  --def $(PART)/4_route.def --lef $(CHECK_LEFS) --chains $(PART)/reports/scan_chains.txt

# Scan shift through every chain of the routed netlist, or the placed one
# while the routed one is missing
scan-part: $(SCAN_PART_V)
	SCAN_CHAINS=$(PART)/reports/scan_chains.txt PYTHON=$(PYTHON) \
	  tools/sim_scan.sh seaway_part $(CHECK_RUNS)/scan_part $<

# The top's netlist is written from its latest DEF, and each partition
# instance takes the partition's netlist.
scan-top: $(SCAN_TOP_DEF) $(SCAN_PART_V)
	mkdir -p $(CHECK_RUNS)/scan_top
	NETLIST_LEFS='$(CHECK_LEFS) $(PART_LEF)' NETLIST_DEF=$< NETLIST_OUT=$(CHECK_RUNS)/scan_top/seaway.v \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $(CHECK_RUNS)/scan_top/netlist.log 2>&1 || \
	  { tail -5 $(CHECK_RUNS)/scan_top/netlist.log; exit 1; }
	SCAN_CHAINS=$(TOP)/reports/scan_chains.txt SCAN_LOCKUPS=$(TOP)/reports/scan_lockups.txt \
	SCAN_PART_CHAINS=$(PART)/reports/scan_chains.txt SCAN_PART_MAP=$(TOP)/reports/scan_partition_chains.txt \
	PYTHON=$(PYTHON) tools/sim_scan.sh seaway $(CHECK_RUNS)/scan_top $(CHECK_RUNS)/scan_top/seaway.v $(SCAN_PART_V)

# Known control outputs after each reset, on the RTL and on the synthesized
# netlists of both levels
reset-rtl:
	tools/sim_reset.sh rtl $(CHECK_RUNS)/reset_rtl

reset-netlist: $(TOP)/synth/seaway.v $(PART)/synth/seaway_part.v
	tools/sim_reset.sh netlist $(CHECK_RUNS)/reset_netlist $^

# Clock spread over the registers of both levels, flat, on extracted wires
PART_INSTANCES := u_part0 u_part1 u_part2 u_part3 u_part4 u_part5

skew-flat: $(TOP)/final/seaway.def $(PART)/final/seaway_part.def
	$(call run_layout_check,scripts/clock_skew.tcl,SKEW_NETLISTS='$(TOP)/final/seaway.v $(PART)/final/seaway_part.v' \
	  SKEW_TOP=seaway SKEW_SDC=$(TOP_SDC) SKEW_LIMIT_PS=120 \
	  SKEW_SPEFS='- $(TOP)/final/seaway.spef $(foreach part,$(PART_INSTANCES),$(part) $(PART)/final/seaway_part.spef)')

# Every project check against its small good and faulty inputs. The faulty
# ones must fail, so their FAIL lines are expected.
check-cases:
	$(PYTHON) $(CHECK_CASES)/run_cases.py --lef $(CHECK_LEFS) $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
	! CI_MIN_FREE_GB=1000000 .ci/run
	$(call run_layout_check,scripts/clock_skew.tcl,SKEW_DEF=$(CHECK_CASES)/skew_balanced.def SKEW_SDC=$(CHECK_CASES)/skew.sdc SKEW_LIMIT_PS=60)
	! $(call run_layout_check,scripts/clock_skew.tcl,SKEW_DEF=$(CHECK_CASES)/skew_unbalanced.def SKEW_SDC=$(CHECK_CASES)/skew.sdc SKEW_LIMIT_PS=60)
	! $(call run_layout_check,scripts/clock_skew.tcl,SKEW_DEF=$(CHECK_CASES)/missing.def SKEW_SDC=$(CHECK_CASES)/skew.sdc SKEW_LIMIT_PS=60)
	SCAN_CHAINS=$(CHECK_CASES)/scan_part_chains.txt tools/sim_scan.sh seaway_part $(CHECK_RUNS)/cases/scan $(CHECK_CASES)/scan_part.v
	! SCAN_CHAINS=$(CHECK_CASES)/scan_part_chains.txt tools/sim_scan.sh seaway_part $(CHECK_RUNS)/cases/scan_cut $(CHECK_CASES)/scan_part_cut.v
	! tools/sim_reset.sh netlist $(CHECK_RUNS)/cases/reset_unknown $(CHECK_CASES)/reset_unknown.v
	! $(PYTHON) scripts/check_layout.py chains --level seaway --def $(CHECK_CASES)/top_unchained.def \
	  --lef $(CHECK_LEFS) $(CHECK_CASES)/seaway_part.lef --chains $(CHECK_CASES)/top_reports/scan_chains.txt
	mkdir -p $(CHECK_RUNS)/cases/chains
	$(PYTHON) scripts/scan_chains.py --level seaway_part --chains tests/cases/handoff/chain_good.txt \
	  --netlist tests/cases/handoff/chain_part.v --output $(CHECK_RUNS)/cases/chains/good.txt
	! $(PYTHON) scripts/scan_chains.py --level seaway_part --chains tests/cases/handoff/chain_swapped.txt \
	  --netlist tests/cases/handoff/chain_part.v --output $(CHECK_RUNS)/cases/chains/swapped.txt
	$(PYTHON) scripts/scan_chains.py --level seaway_part --chains $(CHECK_CASES)/chain_muxed.txt \
	  --netlist $(CHECK_CASES)/chain_muxed.v --output $(CHECK_RUNS)/cases/chains/muxed.txt
	! $(PYTHON) scripts/scan_chains.py --level seaway_part --chains $(CHECK_CASES)/chain_muxed.txt \
	  --netlist $(CHECK_CASES)/chain_unchained.v --output $(CHECK_RUNS)/cases/chains/unchained.txt
	! scripts/check_survivors.sh $(CHECK_RUNS)/cases/survivors 13:ingress
	! MUTANT_PATCH=tests/cases/mutant23/survivor23.patch scripts/check_survivors.sh $(CHECK_RUNS)/cases/survivors_clean clean
	! SURVIVOR3_PATCH=tests/cases/mutant3/equivalent.patch scripts/check_survivors.sh $(CHECK_RUNS)/cases/survivor3 3
	! SURVIVOR94_COPY=tests/cases/mutant94/bist_mode_reset.sv scripts/check_survivors.sh $(CHECK_RUNS)/cases/survivor94 94
	$(PYTHON) model/q_precision.py --case $(CHECK_CASES)/q_tie.txt
	! $(PYTHON) model/q_precision.py --case $(CHECK_CASES)/q_weak_epsilon_1.txt

# The monitors, testbench and proofs that answer the surviving mutants of
# both levels, each patch failing on its own check
check-survivors:
	scripts/check_survivors.sh $(CHECK_RUNS)/survivors

# Proofs of the pause end and the tone priority, each with its bad input
check-proofs:
	tests/cases/dr2/run_proofs.sh $(CHECK_RUNS)/dr2

# A tone measured in the pause window on the whole block, with the early
# tone, the lowered limit and the scheduler without its empty end failing
check-window:
	tools/sim_window.sh $(CHECK_RUNS)/window

# The solver alone against the model's Q and qexp, on its own cases and on
# every version of the chain cases
check-solver:
	tools/sim_solver.sh $(CHECK_RUNS)/solver

# Ql of the model's solver against the exact regularized Q (the specification's
# section 4.8) on drawn coefficient sets, and a local search from the worst of
# them. The results do not depend on the worker count; runs M04 and M05 used
# these settings at 14 workers.
Q_SETS        ?= 400000
Q_SEARCH_SETS ?= 50000
Q_WORKERS     ?= 14

q-precision:
	mkdir -p $(CHECK_RUNS)
	$(PYTHON) model/q_precision.py --sets $(Q_SETS) --workers $(Q_WORKERS) | tee $(CHECK_RUNS)/q_precision.txt

q-search:
	mkdir -p $(CHECK_RUNS)
	$(PYTHON) model/q_precision.py --search --sets $(Q_SEARCH_SETS) --starts 14 --steps 3000 \
	  --workers $(Q_WORKERS) --write-dir $(CHECK_RUNS)/q_search | tee $(CHECK_RUNS)/q_search.txt
