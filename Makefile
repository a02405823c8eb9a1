# lbs_chip

NUM_CORES = 8

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

# OpenROAD-flow-scripts runs from its own folder and writes under build/flow.
# The RTL comes from design.json unless FLOW_VERILOG is given, and the SDC
# from FLOW_SDC.
FLOW_DIR = $(CURDIR)/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/lbs_chip/$(FLOW_VARIANT)

FLOW_SDC ?= constraints/lbs_chip_flow.sdc
ifeq ($(origin FLOW_VERILOG), undefined)
  ifneq ($(wildcard design.json),)
    FLOW_VERILOG := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  endif
endif

# The flow's own make is serial: CI runs it beside the sign-off checks under
# make -j, and the flow's stages are not written for parallel make.
ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  FLOW_DIR=$(FLOW_DIR) \
  FLOW_VERILOG="$(abspath $(FLOW_VERILOG))" \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(NUM_CORES)

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts grt route finish ci-flow floorplan-check floorplan-check-cases
.PHONY: flow-inputs flow-vars clean-flow

# Stages
synth floorplan place cts grt route finish: flow-inputs
	$(ORFS) $@

# CI: through global placement, then the floorplan check
ci-flow: flow-inputs
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_DB=$(FLOW_RESULTS)/3_3_place_gp.odb

# Floorplan check on the detailed placement, else on the global one
FLOORPLAN_DB ?= $(firstword $(wildcard $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_3_place_gp.odb))

floorplan-check: flow-vars
	test -f "$(FLOORPLAN_DB)"
	FLOORPLAN_DB=$(FLOORPLAN_DB) FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl \
	  $(OPENROAD) tests/floorplan_check.tcl

# Each case spoils a copy of the placed database, and the check must fail on it
floorplan-check-cases: flow-vars
	test -f "$(FLOORPLAN_DB)"
	mkdir -p $(FLOW_WORK)/cases
	for case in tests/cases/floorplan_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  FLOORPLAN_DB=$(FLOORPLAN_DB) CASE_DB=$(FLOW_WORK)/cases/$$name.odb \
	    $(OPENROAD) $$case > $(FLOW_WORK)/cases/$$name.edit.log 2>&1 || exit 1; \
	  if FLOORPLAN_DB=$(FLOW_WORK)/cases/$$name.odb FLOW_VARS=$(FLOW_OBJECTS)/vars.tcl \
	    $(OPENROAD) tests/floorplan_check.tcl > $(FLOW_WORK)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a spoiled database"; exit 1; \
	  fi; \
	  grep "^FAIL" $(FLOW_WORK)/cases/$$name.log; \
	  echo "$$name: rejected"; \
	done

# Settings as the flow resolved them, for the check
flow-vars:
	$(ORFS) vars > /dev/null

flow-inputs:
	test -n "$(FLOW_VERILOG)"
	ls $(FLOW_VERILOG) $(FLOW_SDC) > /dev/null

clean-flow:
	rm -rf $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(FLOW_WORK)/results $(FLOW_WORK)/cases

# ---------------------------------------------------------------------------
# Model, bench and sign-off
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/lbs_chip.toml
SIGNOFF_OUT = build/signoff
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: cases model-test bench signoff-ci signoff-early ci signoff

# Expected data of the exact bench runs, from the reference model
cases:
	python3 model/gen_cases.py

# The model's self-check, and the committed cases against a fresh copy
model-test:
	python3 model/test_model.py
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases > /dev/null
	for name in workload track stall thermal; do diff -r build/cases/$$name tests/cases/$$name || exit 1; done

# The bench on the RTL, every run, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j 4 --out $(SIGNOFF_OUT)/bench

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j 4 --out $(SIGNOFF_OUT)/ci

# Constraints and taps on the placed database of ci-flow
signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j 4

# The test command of the README: the sign-off checks of the sources run
# beside the flow, which then feeds the floorplan check and the early run
.PHONY: ci-layout
ci: model-test
	$(MAKE) --no-print-directory -j 2 signoff-ci ci-layout

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory macro-inputs-cases
	$(MAKE) --no-print-directory macro-inputs NETLIST=$(FLOW_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory floorplan-check-cases
	$(MAKE) --no-print-directory antenna-strict-cases
	$(MAKE) --no-print-directory antenna-margin-cases
	$(MAKE) --no-print-directory wide-space-cases
	$(MAKE) --no-print-directory signoff-early

# ECO on the routed database: timing repair with the sign-off extraction of
# each corner, written as the 6_1_fill stage of the variant
# $(FLOW_VARIANT)_eco, whose final report, GDS and filled GDS the flow then
# makes
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(ECO_VARIANT)
ECO_PARASITICS ?= build/signoff/eco_parasitics/parasitics

.PHONY: eco eco-db eco-gds eco-parasitics
eco-parasitics:
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(FLOW_VARIANT) -j 2 --out build/signoff/eco_parasitics > build/eco_parasitics.log 2>&1; \
	  ls $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef

eco: eco-db eco-gds

eco-db:
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/lbs_chip/$(ECO_VARIANT)
	cp -p $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	FLOW_HOME=$(FLOW_HOME) ECO_INPUT_DB=$(FLOW_RESULTS)/6_final.odb ECO_INPUT_SDC=$(FLOW_RESULTS)/6_final.sdc \
	  ECO_SPEF_SLOW=$(ECO_PARASITICS)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(ECO_PARASITICS)/fast_1p32V_m40C.spef \
	  ECO_OUTPUT_DB=$(ECO_RESULTS)/6_1_fill.odb \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  $(OPENROAD) flow/scripts/eco.tcl > $(FLOW_WORK)/logs/ihp-sg13g2/lbs_chip/$(ECO_VARIANT)/eco.log 2>&1 || \
	  { tail -30 $(FLOW_WORK)/logs/ihp-sg13g2/lbs_chip/$(ECO_VARIANT)/eco.log; exit 1; }
	grep "^eco:\|worst slack" $(FLOW_WORK)/logs/ihp-sg13g2/lbs_chip/$(ECO_VARIANT)/eco.log
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report

eco-gds:
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	$(MAKE) --no-print-directory final-gds FLOW_VARIANT=$(ECO_VARIANT)

# Clock balance on the timing ECO's routed database, in three passes and a
# leaf stage, each on the sign-off extraction of its input. The first two
# move drivers to other tree nets, the third feeds the drivers that are still
# late through buffers of their own and splits leaf nets with slow clock
# pins. The leaf stage then runs twice, since one delay buffer lifts a leaf
# by 0.17 ns at most. They write the variants $(FLOW_VARIANT)_bal1,
# $(FLOW_VARIANT)_bal2, $(FLOW_VARIANT)_bal3, $(FLOW_VARIANT)_bal and
# $(FLOW_VARIANT)_leaf2.
# The clock trunk is routed again in eco-kit, after the last edit.
BALANCE_VARIANT ?= $(FLOW_VARIANT)_bal
BALANCE1_VARIANT = $(FLOW_VARIANT)_bal1
BALANCE2_VARIANT = $(FLOW_VARIANT)_bal2
BALANCE3_VARIANT = $(FLOW_VARIANT)_bal3
LEAF2_VARIANT = $(FLOW_VARIANT)_leaf2
BALANCE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(BALANCE_VARIANT)
BALANCE1_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(BALANCE1_VARIANT)
BALANCE2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(BALANCE2_VARIANT)
BALANCE3_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(BALANCE3_VARIANT)
LEAF2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(LEAF2_VARIANT)
BALANCE_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/lbs_chip/$(BALANCE_VARIANT)

# $(call balance_pass,input variant,input results,output odb,log name,window rule)
define balance_pass
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(1) -j 2 --out build/signoff/$(4)_parasitics > build/$(4)_parasitics.log 2>&1; \
	  ls build/signoff/$(4)_parasitics/parasitics/slow_1p08V_125C.spef build/signoff/$(4)_parasitics/parasitics/fast_1p32V_m40C.spef
	FLOW_HOME=$(FLOW_HOME) BALANCE_INPUT_DB=$(2)/6_final.odb BALANCE_INPUT_SDC=$(2)/6_final.sdc \
	  BALANCE_SPEF_SLOW=build/signoff/$(4)_parasitics/parasitics/slow_1p08V_125C.spef \
	  BALANCE_SPEF_FAST=build/signoff/$(4)_parasitics/parasitics/fast_1p32V_m40C.spef \
	  BALANCE_OUTPUT_DB=$(3) BALANCE_WINDOW=$(5) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  $(OPENROAD) flow/scripts/clock_balance.tcl > $(BALANCE_LOGS)/$(4).log 2>&1 || \
	  { tail -30 $(BALANCE_LOGS)/$(4).log; exit 1; }
	grep "^balance:\|worst slack" $(BALANCE_LOGS)/$(4).log | grep -v "nets routed again"
endef

.PHONY: balance balance-leaves
balance:
	mkdir -p $(BALANCE1_RESULTS) $(BALANCE2_RESULTS) $(BALANCE3_RESULTS) $(BALANCE_RESULTS) $(LEAF2_RESULTS) $(BALANCE_LOGS)
	cp -p $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.sdc $(BALANCE1_RESULTS)/
	cp -p $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.sdc $(BALANCE2_RESULTS)/
	cp -p $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.sdc $(BALANCE3_RESULTS)/
	cp -p $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.sdc $(BALANCE_RESULTS)/
	cp -p $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.sdc $(LEAF2_RESULTS)/
	$(call balance_pass,$(ECO_VARIANT),$(ECO_RESULTS),$(BALANCE1_RESULTS)/6_final.odb,balance1,median)
	$(call balance_pass,$(BALANCE1_VARIANT),$(BALANCE1_RESULTS),$(BALANCE2_RESULTS)/6_final.odb,balance2,densest)
	$(call balance_pass,$(BALANCE2_VARIANT),$(BALANCE2_RESULTS),$(BALANCE3_RESULTS)/6_final.odb,balance3,late)
	$(MAKE) --no-print-directory balance-leaves LEAF_INPUT_VARIANT=$(BALANCE3_VARIANT)
	$(MAKE) --no-print-directory balance-leaves LEAF_INPUT_VARIANT=$(BALANCE_VARIANT) BALANCE_VARIANT=$(LEAF2_VARIANT)

# Early leaves delayed: the slow corner chooses the buffers, the fast corner
# reports hold with them, and the slow corner makes the edit and routes it
LEAF_INPUT_VARIANT ?= $(BALANCE3_VARIANT)
LEAF_INPUT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(LEAF_INPUT_VARIANT)
LEAF_PARASITICS = build/signoff/leaves_parasitics/parasitics
LEAF_PLAN = $(BALANCE_LOGS)/leaves.plan
LEAF_ENV = LEAF_INPUT_DB=$(LEAF_INPUT_RESULTS)/6_final.odb LEAF_SDC=constraints/lbs_chip.sdc LEAF_PLAN=$(LEAF_PLAN) \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" FLOW_HOME=$(FLOW_HOME)

balance-leaves:
	mkdir -p $(BALANCE_RESULTS) $(BALANCE_LOGS)
	rm -f $(LEAF_PLAN)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(LEAF_INPUT_VARIANT) -j 2 --out build/signoff/leaves_parasitics > build/leaves_parasitics.log 2>&1; \
	  ls $(LEAF_PARASITICS)/slow_1p08V_125C.spef $(LEAF_PARASITICS)/fast_1p32V_m40C.spef
	$(LEAF_ENV) LEAF_CORNER=slow LEAF_SPEF=$(LEAF_PARASITICS)/slow_1p08V_125C.spef LEAF_PLAN_ONLY=1 \
	  $(OPENROAD) flow/scripts/clock_leaf_delay.tcl > $(BALANCE_LOGS)/leaves_plan.log 2>&1 || \
	  { tail -30 $(BALANCE_LOGS)/leaves_plan.log; exit 1; }
	$(LEAF_ENV) LEAF_CORNER=fast LEAF_SPEF=$(LEAF_PARASITICS)/fast_1p32V_m40C.spef LEAF_PLAN_ONLY=1 \
	  $(OPENROAD) flow/scripts/clock_leaf_delay.tcl > $(BALANCE_LOGS)/leaves_fast.log 2>&1 || \
	  { tail -30 $(BALANCE_LOGS)/leaves_fast.log; exit 1; }
	$(LEAF_ENV) LEAF_CORNER=slow LEAF_SPEF=$(LEAF_PARASITICS)/slow_1p08V_125C.spef LEAF_OUTPUT_DB=$(BALANCE_RESULTS)/6_final.odb \
	  $(OPENROAD) flow/scripts/clock_leaf_delay.tcl > $(BALANCE_LOGS)/leaves.log 2>&1 || \
	  { tail -30 $(BALANCE_LOGS)/leaves.log; exit 1; }
	grep -h "^leaf: .*corner\|^leaf: [0-9]\|worst slack" $(BALANCE_LOGS)/leaves_plan.log $(BALANCE_LOGS)/leaves_fast.log

# Timing repair on the kit's own Liberty, on the balanced database and its
# sign-off extraction: the slow corner sizes cells, then the fast corner adds
# hold buffers. Then the clock trunk is routed again and its pin-access paths
# are widened, into the variant $(FLOW_VARIANT)_kit, whose final report, GDS
# and filled GDS the flow then makes. The trunk comes last: the detailed
# router takes a widened path for a violation of its own and routes the
# trunk again, and it enters the clock pad on Metal3 only with the trunk
# stage's blockage. Both the repair sessions and the trunk reroute end with
# the antenna margin of flow/scripts/antenna_margin.tcl: a diode beside each
# gate that check_antennas puts at 90% of the kit's ratio or more, with a
# macro input's own ANTENNAMAXAREACAR added, since check_antennas counts no
# metal inside a cell or macro and make antenna-strict found two such gates
# just over the ratio on the GDS of run J.
#
# make signoff runs the stage twice: the second pass starts from the first
# pass's routed result and its own sign-off extraction, into the variant
# $(FLOW_VARIANT)_kit2 that is signed. On base_leaf the first pass predicted
# +0.051 ns at the slow corner and the routed result read -0.004 ns; the
# second pass sized one more buffer and read +0.067 ns when routed.
KIT_VARIANT ?= $(FLOW_VARIANT)_kit
KIT2_VARIANT = $(FLOW_VARIANT)_kit2
FINAL_VARIANT ?= $(FLOW_VARIANT)_elec
KIT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(KIT_VARIANT)
KIT_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/lbs_chip/$(KIT_VARIANT)
KIT_INPUT_VARIANT ?= $(LEAF2_VARIANT)
KIT_INPUT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(KIT_INPUT_VARIANT)
KIT_PARASITICS = build/signoff/kit_parasitics/parasitics
KIT_ENV = ECO_SDC=constraints/lbs_chip.sdc MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

.PHONY: eco-kit
eco-kit:
	mkdir -p $(KIT_RESULTS) $(KIT_LOGS)
	cp -p $(KIT_INPUT_RESULTS)/1_2_yosys.v $(KIT_INPUT_RESULTS)/6_final.sdc $(KIT_RESULTS)/
	cp $(KIT_INPUT_RESULTS)/6_final.sdc $(KIT_RESULTS)/6_1_fill.sdc
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(KIT_INPUT_VARIANT) -j 2 --out build/signoff/kit_parasitics > build/kit_parasitics.log 2>&1; \
	  ls $(KIT_PARASITICS)/slow_1p08V_125C.spef $(KIT_PARASITICS)/fast_1p32V_m40C.spef
	$(KIT_ENV) ECO_CORNER=slow ECO_SPEF=$(KIT_PARASITICS)/slow_1p08V_125C.spef \
	  ECO_INPUT_DB=$(KIT_INPUT_RESULTS)/6_final.odb ECO_OUTPUT_DB=$(KIT_RESULTS)/6_1_kit_slow.odb \
	  $(OPENROAD) flow/scripts/eco_kit_views.tcl > $(KIT_LOGS)/kit_slow.log 2>&1 || \
	  { tail -30 $(KIT_LOGS)/kit_slow.log; exit 1; }
	$(KIT_ENV) ECO_CORNER=fast ECO_SPEF=$(KIT_PARASITICS)/fast_1p32V_m40C.spef \
	  ECO_INPUT_DB=$(KIT_RESULTS)/6_1_kit_slow.odb ECO_OUTPUT_DB=$(KIT_RESULTS)/6_1_kit.odb \
	  $(OPENROAD) flow/scripts/eco_kit_views.tcl > $(KIT_LOGS)/kit_fast.log 2>&1 || \
	  { tail -30 $(KIT_LOGS)/kit_fast.log; exit 1; }
	grep -h "^eco:\|worst slack" $(KIT_LOGS)/kit_slow.log $(KIT_LOGS)/kit_fast.log
	# the trunk routed again; 4 threads, as in the run of record
	TRUNK_INPUT_DB=$(KIT_RESULTS)/6_1_kit.odb TRUNK_OUTPUT_DB=$(KIT_RESULTS)/6_1_rerouted.odb \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  openroad -no_init -threads 4 -exit flow/scripts/trunk_reroute.tcl > $(KIT_LOGS)/trunk_reroute.log 2>&1 || \
	  { tail -30 $(KIT_LOGS)/trunk_reroute.log; exit 1; }
	# the trunk's pin-access paths at its non-default width
	WIDEN_INPUT_DB=$(KIT_RESULTS)/6_1_rerouted.odb WIDEN_OUTPUT_DB=$(KIT_RESULTS)/6_1_fill.odb \
	  $(OPENROAD) flow/scripts/trunk_widen.tcl > $(KIT_LOGS)/trunk_widen.log 2>&1 || \
	  { tail -30 $(KIT_LOGS)/trunk_widen.log; exit 1; }
	grep "^trunk:" $(KIT_LOGS)/trunk_widen.log
	$(ORFS) FLOW_VARIANT=$(KIT_VARIANT) do-6_report do-gds
	$(MAKE) --no-print-directory final-gds FLOW_VARIANT=$(KIT_VARIANT)

# Layer RC of the flow, fitted to the sign-off extraction of a routed variant
# (its parasitics check must have run into RC_FIT_SIGNOFF)
RC_FIT_SIGNOFF ?= build/signoff/lbs_chip

.PHONY: layer-rc
layer-rc:
	RC_FIT_DB=$(FLOW_RESULTS)/6_final.odb RC_FIT_LENGTHS=$(FLOW_WORK)/wire_lengths.txt \
	  $(OPENROAD) flow/scripts/wire_lengths.tcl > $(FLOW_WORK)/wire_lengths.log 2>&1
	python3 flow/scripts/fit_layer_rc.py $(RC_FIT_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  $(FLOW_WORK)/wire_lengths.txt --source "the routed $(FLOW_VARIANT) database" --out flow/layer_rc.tcl

# ---------------------------------------------------------------------------
# Full sign-off
# ---------------------------------------------------------------------------

# Every result from the sources: the flow, the timing ECO and the clock
# balance to a filled GDS, the sign-off command in every mode, and the
# project's own checks on the final layout and netlist. The checks that read
# none of the sign-off run's output run beside it; EM and the clock figures
# read its current files and extraction, and follow it. Each step runs even
# when an earlier check fails; the summary lists the failures.
SIGNOFF_FULL_OUT = build/signoff/lbs_chip
SIGNOFF_CHECKS_BESIDE = scan-shift-sim mbist-netlist-sim reset-x-sim clock-trunk floorplan-check antenna-strict macro-inputs wide-space
SIGNOFF_CHECKS_AFTER = em-supply clock-figures mbist-start-timing
SIGNOFF_CHECKS = $(SIGNOFF_CHECKS_BESIDE) $(SIGNOFF_CHECKS_AFTER)

# Electrical ECO on the second kit stage's routed database, into the variant
# $(FLOW_VARIANT)_elec that is signed: every buffer over the fanout limit of
# 8 is cloned, and each SRAM output over its capacitance limit gets a buffer
# at the pin (flow/scripts/eco_electrical.tcl). The trunk's pin-access paths
# are then widened again.
ELEC_INPUT_VARIANT ?= $(KIT2_VARIANT)
ELEC_INPUT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(ELEC_INPUT_VARIANT)
ELEC_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(FINAL_VARIANT)
ELEC_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/lbs_chip/$(FINAL_VARIANT)
ELEC_PARASITICS = build/signoff/elec_parasitics/parasitics

.PHONY: eco-electrical
eco-electrical:
	mkdir -p $(ELEC_RESULTS) $(ELEC_LOGS)
	cp -p $(ELEC_INPUT_RESULTS)/1_2_yosys.v $(ELEC_INPUT_RESULTS)/6_final.sdc $(ELEC_RESULTS)/
	cp $(ELEC_INPUT_RESULTS)/6_final.sdc $(ELEC_RESULTS)/6_1_fill.sdc
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=$(ELEC_INPUT_VARIANT) -j 2 --out build/signoff/elec_parasitics > build/elec_parasitics.log 2>&1; \
	  ls $(ELEC_PARASITICS)/slow_1p08V_125C.spef
	ECO_SDC=constraints/lbs_chip.sdc ECO_SPEF=$(ELEC_PARASITICS)/slow_1p08V_125C.spef \
	  ECO_INPUT_DB=$(ELEC_INPUT_RESULTS)/6_final.odb ECO_OUTPUT_DB=$(ELEC_RESULTS)/6_1_electrical.odb \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  $(OPENROAD) flow/scripts/eco_electrical.tcl > $(ELEC_LOGS)/electrical.log 2>&1 || \
	  { tail -30 $(ELEC_LOGS)/electrical.log; exit 1; }
	grep "^eco_electrical:" $(ELEC_LOGS)/electrical.log
	WIDEN_INPUT_DB=$(ELEC_RESULTS)/6_1_electrical.odb WIDEN_OUTPUT_DB=$(ELEC_RESULTS)/6_1_fill.odb \
	  $(OPENROAD) flow/scripts/trunk_widen.tcl > $(ELEC_LOGS)/trunk_widen.log 2>&1 || \
	  { tail -30 $(ELEC_LOGS)/trunk_widen.log; exit 1; }
	grep "^trunk:" $(ELEC_LOGS)/trunk_widen.log
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) do-6_report do-gds
	$(MAKE) --no-print-directory final-gds FLOW_VARIANT=$(FINAL_VARIANT)

.PHONY: signoff signoff-run signoff-checks signoff-checks-beside signoff-checks-after

signoff:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory eco-parasitics
	$(MAKE) --no-print-directory eco-db
	$(MAKE) --no-print-directory balance
	$(MAKE) --no-print-directory eco-kit
	$(MAKE) --no-print-directory eco-kit KIT_INPUT_VARIANT=$(KIT_VARIANT) KIT_VARIANT=$(KIT2_VARIANT)
	$(MAKE) --no-print-directory eco-electrical
	$(MAKE) -k -j 2 --no-print-directory signoff-run signoff-checks-beside FLOW_VARIANT=$(FINAL_VARIANT); \
	  status=$$?; $(MAKE) --no-print-directory signoff-checks-after FLOW_VARIANT=$(FINAL_VARIANT) && exit $$status

signoff-run:
	mkdir -p build
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j 4 --record --out $(SIGNOFF_FULL_OUT) > build/signoff_run.log 2>&1; \
	  status=$$?; grep -v "^ *note:" build/signoff_run.log | tail -60; exit $$status

# $(call own_checks,LIST)
define own_checks
	failed=""; \
	for check in $(1); do \
	  $(MAKE) --no-print-directory $$check FLOORPLAN_DB=$(FLOW_RESULTS)/6_final.odb || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(1)"
endef

signoff-checks:
	$(call own_checks,$(SIGNOFF_CHECKS))

signoff-checks-beside:
	$(call own_checks,$(SIGNOFF_CHECKS_BESIDE))

signoff-checks-after:
	$(call own_checks,$(SIGNOFF_CHECKS_AFTER))

# The kit's extra DRC rule groups on the final GDS, which the sign-off
# configuration leaves out as a release run does for a design of this size.
# It runs sign-off's drc alone on a copy of the configuration with the extra
# rules switched on, and takes about three hours.
DRC_EXTRA_DIR = build/drc_extra

.PHONY: drc-extra
drc-extra:
	mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(DRC_EXTRA_DIR)/lbs_chip.toml
	grep -qx 'extra_rules = true' $(DRC_EXTRA_DIR)/lbs_chip.toml
	signoff run $(DRC_EXTRA_DIR)/lbs_chip.toml --only drc -D variant=$(FINAL_VARIANT) -j 12 --out build/signoff/drc_extra

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# From the final database (the variant that make signoff signs, unless
# HANDOFF_VARIANT names another) and the sign-off run's extraction: the filled GDS,
# netlists, abstract LEF, pinout, SPEF and a Liberty model for every corner, the
# SDC of every mode, and the IR drop and supply EM reports at 1.25 times the
# workload
HANDOFF_DIR = build/handoff
HANDOFF_LOGS = build/handoff_logs
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func mbist shift
HANDOFF_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

handoff_io_slow_1p08V_125C = sg13g2_io_slow_1p08V_3p0V_125C
handoff_io_typ_1p20V_25C = sg13g2_io_typ_1p2V_3p3V_25C
handoff_io_fast_1p32V_m40C = sg13g2_io_fast_1p32V_3p6V_m40C

# The kit has the SRAM's fast corner at -55 C only; sign-off reads it too.
handoff_sram_slow_1p08V_125C = slow_1p08V_125C
handoff_sram_typ_1p20V_25C = typ_1p20V_25C
handoff_sram_fast_1p32V_m40C = fast_1p32V_m55C

handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$(handoff_io_$(1)).lib \
  $(foreach macro,$(HANDOFF_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(handoff_sram_$(1)).lib)

HANDOFF_VARIANT ?= $(FINAL_VARIANT)
HANDOFF_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lbs_chip/$(HANDOFF_VARIANT)
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SDC=constraints/lbs_chip.sdc HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	cp $(HANDOFF_RESULTS)/6_final_filled.gds $(HANDOFF_DIR)/lbs_chip.gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_FULL_OUT)/parasitics/$$corner.spef $(HANDOFF_DIR)/lbs_chip_$$corner.spef || exit 1; \
	done
	$(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,slow_1p08V_125C)" \
	  $(OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/views.log; exit 1; }
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,slow_1p08V_125C)" HANDOFF_MODE=$$mode \
	    $(OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$$mode.log; exit 1; }; \
	done
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,$(corner))" HANDOFF_CORNER=$(corner) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/lbs_chip_$(corner).spef HANDOFF_EDGES=$(HANDOFF_LOGS)/edges_$(corner).sdc \
	    HANDOFF_EDGES_WRITE=1 $(OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/edges_$(corner).log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/edges_$(corner).log; exit 1; };\
	  $(HANDOFF_ENV) HANDOFF_LIBS="$(call handoff_libs,$(corner))" HANDOFF_CORNER=$(corner) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/lbs_chip_$(corner).spef HANDOFF_EDGES=$(HANDOFF_LOGS)/edges_$(corner).sdc \
	    $(OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/lib_$(corner).log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/lib_$(corner).log; exit 1; };)
	python3 flow/scripts/ir_report.py --ir $(SIGNOFF_FULL_OUT)/ir --supply 1.2 --scale 1.25 --limit-pct 2.0 \
	  --out $(HANDOFF_DIR)/lbs_chip_ir.txt
	grep -q "^PASS em_supply" $(CHECKS_OUT)/em_supply.log
	sed -n '/^em_supply:/,$$p' $(CHECKS_OUT)/em_supply.log > $(HANDOFF_DIR)/lbs_chip_em.txt
	cat $(HANDOFF_LOGS)/*.log | grep "^handoff:"
	ls -l $(HANDOFF_DIR)

# Picture of the placed chip for runs/ and the README
IMAGE_DB ?= $(FLOW_RESULTS)/3_place.odb

image:
	IMAGE_DB=$(IMAGE_DB) IMAGE_PLACEMENT=1 IMAGE_RES=2.4 IMAGE_OUT=runs/placed_layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/layout_image.tcl

# Picture of the routed chip
image-routed:
	IMAGE_DB=$(FLOW_RESULTS)/6_final.odb IMAGE_PLACEMENT=0 IMAGE_RES=2.4 IMAGE_OUT=runs/routed_layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/layout_image.tcl

include flow/gds.mk tests/checks.mk
include tests/sim/sim.mk
