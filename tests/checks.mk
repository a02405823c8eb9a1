# Own checks of the final chip: supply EM, the core_clk trunk and the clock tree figures

CHECKS_OUT = build/checks
CHECKS_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/lbs_chip/base)
CHECKS_DB ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_SIGNOFF ?= $(or $(SIGNOFF_FULL_OUT),build/signoff/lbs_chip)
CHECKS_OPENROAD = timeout 3600 openroad -no_init -exit
CHECKS_PYTHON = timeout 3600 openroad -no_init -python -exit

# Runs a check into build/checks/NAME.log and shows the log without the
# tool's banner. A check passes only when it exits 0 and prints its own PASS
# line, so a crash or a time-out fails.
#   $(call run_check,NAME,COMMAND,PASS LINE)
define run_check
	mkdir -p $(CHECKS_OUT)
	$(2) > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; \
	grep -v -e '^OpenROAD [0-9]' -e '^Features included' -e '^This program is licensed' \
	  -e '^Components of this program' -e '^\[WARNING ORD-0039\]' $(CHECKS_OUT)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(CHECKS_OUT)/$(1).log; then \
	  echo "FAIL $(1): exit $$status, see $(CHECKS_OUT)/$(1).log"; exit 1; \
	fi
endef

.PHONY: em-supply clock-trunk clock-figures clock-figures-slow clock-figures-fast checks-cases
.PHONY: em-supply-cases clock-trunk-cases clock-figures-cases antenna-strict antenna-strict-cases antenna-margin-cases antenna-pin-metal1
.PHONY: macro-inputs macro-inputs-cases wide-space wide-space-cases wide-space-chip-case

# ---------------------------------------------------------------------------
# Supply EM, on the currents of the sign-off IR run
# ---------------------------------------------------------------------------

EM_IR ?= $(CHECKS_SIGNOFF)/ir
EM_ODB ?= $(CHECKS_SIGNOFF)/layout/final.odb

em-supply:
	$(call run_check,em_supply,$(CHECKS_PYTHON) tests/em_supply.py --ir $(EM_IR) --odb $(EM_ODB),PASS em_supply)

# Each case spoils a copy of the IR folder, and the check must fail on it
EM_CASES = wire_overload via_overload empty unparsed missing

em-supply-cases:
	mkdir -p $(CHECKS_OUT)/cases
	for case in $(EM_CASES); do \
	  python3 tests/cases/em_supply_spoil.py $(EM_IR) $$case $(CHECKS_OUT)/cases/em_supply_$$case || exit 1; \
	  if $(CHECKS_PYTHON) tests/em_supply.py --ir $(CHECKS_OUT)/cases/em_supply_$$case --odb $(EM_ODB) \
	    > $(CHECKS_OUT)/cases/em_supply_$$case.log 2>&1; then \
	    echo "em_supply $$case: the check passed a spoiled input"; exit 1; \
	  fi; \
	  grep "^FAIL" $(CHECKS_OUT)/cases/em_supply_$$case.log; \
	  echo "em_supply $$case: rejected"; \
	done

# ---------------------------------------------------------------------------
# core_clk trunk, on the routed database
# ---------------------------------------------------------------------------

clock-trunk:
	$(call run_check,clock_trunk,CLOCK_TRUNK_DB=$(CHECKS_DB) $(CHECKS_OPENROAD) tests/clock_trunk.tcl,PASS clock trunk: .* from u_pad_core_clk)

# The cases redraw the first clock nets of a copy: "wide" must pass, and
# the narrow, single-cut, unrouted, split and short ones must fail
TRUNK_SOURCE_DB ?= $(firstword $(wildcard $(CHECKS_DB) $(CHECKS_RESULTS)/4_cts.odb))

clock-trunk-cases:
	test -f "$(TRUNK_SOURCE_DB)"
	mkdir -p $(CHECKS_OUT)/cases
	for style in wide narrow single_cut unrouted split short; do \
	  TRUNK_SOURCE_DB=$(TRUNK_SOURCE_DB) TRUNK_STYLE=$$style CASE_DB=$(CHECKS_OUT)/cases/clock_trunk_$$style.odb \
	    $(CHECKS_OPENROAD) tests/cases/clock_trunk_wires.tcl > $(CHECKS_OUT)/cases/clock_trunk_$$style.edit.log 2>&1 || exit 1; \
	  CLOCK_TRUNK_DB=$(CHECKS_OUT)/cases/clock_trunk_$$style.odb $(CHECKS_OPENROAD) tests/clock_trunk.tcl \
	    > $(CHECKS_OUT)/cases/clock_trunk_$$style.log 2>&1; status=$$?; \
	  grep "^FAIL\|^PASS" $(CHECKS_OUT)/cases/clock_trunk_$$style.log; \
	  if [ $$style = wide ] && [ $$status -ne 0 ]; then echo "clock_trunk wide: the check failed a correct trunk"; exit 1; fi; \
	  if [ $$style != wide ] && [ $$status -eq 0 ]; then echo "clock_trunk $$style: the check passed a spoiled trunk"; exit 1; fi; \
	  echo "clock_trunk $$style: as expected"; \
	done

# ---------------------------------------------------------------------------
# Clock tree figures and utilization, one session per corner
# ---------------------------------------------------------------------------

# Parasitics of the sign-off run at each corner, else the flow's own
spef_for = $(firstword $(wildcard $(CHECKS_SIGNOFF)/parasitics/$(1).spef $(CHECKS_RESULTS)/6_final.spef) $(CHECKS_SIGNOFF)/parasitics/$(1).spef)

# Both corners run even when the first fails
clock-figures:
	$(MAKE) --no-print-directory clock-figures-slow; slow=$$?; \
	$(MAKE) --no-print-directory clock-figures-fast && exit $$slow

clock-figures-slow:
	$(call run_check,clock_figures_slow,CLOCK_CORNER=slow CLOCK_FIGURES_DB=$(CHECKS_DB) CLOCK_FIGURES_SPEF=$(call spef_for,slow_1p08V_125C) $(CHECKS_OPENROAD) tests/clock_figures.tcl,PASS clock figures slow$$)

clock-figures-fast:
	$(call run_check,clock_figures_fast,CLOCK_CORNER=fast CLOCK_FIGURES_DB=$(CHECKS_DB) CLOCK_FIGURES_SPEF=$(call spef_for,fast_1p32V_m40C) $(CHECKS_OPENROAD) tests/clock_figures.tcl,PASS clock figures fast$$)

# Four delay cells before one register's clock pin, at the slow corner
CLOCK_FIGURES_SPEF ?= $(call spef_for,slow_1p08V_125C)

clock-figures-cases:
	mkdir -p $(CHECKS_OUT)/cases
	CLOCK_FIGURES_SOURCE_DB=$(CHECKS_DB) CASE_DB=$(CHECKS_OUT)/cases/clock_figures_delayed_register.odb \
	  $(CHECKS_OPENROAD) tests/cases/clock_figures_delayed_register.tcl > $(CHECKS_OUT)/cases/clock_figures_delayed_register.edit.log 2>&1
	if CLOCK_CORNER=slow CLOCK_FIGURES_DB=$(CHECKS_OUT)/cases/clock_figures_delayed_register.odb \
	  CLOCK_FIGURES_SPEF=$(CLOCK_FIGURES_SPEF) $(CHECKS_OPENROAD) tests/clock_figures.tcl \
	  > $(CHECKS_OUT)/cases/clock_figures_delayed_register.log 2>&1; then \
	  echo "clock_figures delayed_register: the check passed a spoiled tree"; exit 1; \
	fi
	grep "^FAIL\|^  registers" $(CHECKS_OUT)/cases/clock_figures_delayed_register.log
	@echo "clock_figures delayed_register: rejected"

# ---------------------------------------------------------------------------
# Spacing beside wide TopMetal2 lines on the filled GDS: the kit's
# recommended rule TM2.bR, which its deck does not check between two wide
# lines (tests/wide_space.py)
# ---------------------------------------------------------------------------

WIDE_SPACE_GDS ?= $(CHECKS_RESULTS)/6_final_filled.gds
WIDE_SPACE_RULES = --rule TM2.bR:134/0:5.0:50.0:5.0

wide-space:
	$(call run_check,wide_space,python3 tests/wide_space.py $(WIDE_SPACE_GDS) --top lbs_chip $(WIDE_SPACE_RULES),PASS wide_space)

# The check must fail on the cases' GDS with exactly the markers that the
# generator expects
wide-space-cases:
	mkdir -p $(CHECKS_OUT)/cases/wide_space
	python3 tests/cases/wide_space_cases.py $(CHECKS_OUT)/cases/wide_space
	if python3 tests/wide_space.py $(CHECKS_OUT)/cases/wide_space/wide_space.gds --top TOP $(WIDE_SPACE_RULES) \
	  > $(CHECKS_OUT)/cases/wide_space/check.log 2>&1; then \
	  cat $(CHECKS_OUT)/cases/wide_space/check.log; echo "wide_space: the check passed the cases' GDS"; exit 1; \
	fi
	grep "^FAIL\|^  marker" $(CHECKS_OUT)/cases/wide_space/check.log
	grep "^  marker" $(CHECKS_OUT)/cases/wide_space/check.log | sort > $(CHECKS_OUT)/cases/wide_space/found.txt
	sort $(CHECKS_OUT)/cases/wide_space/expected.txt | diff - $(CHECKS_OUT)/cases/wide_space/found.txt
	@echo "wide_space cases: failed with the expected markers"

# On the chip: the VDD pad straps moved back by the 3 um that the fix moved
# them, on a copy of WIDE_SPACE_GDS; the check must fail with the two markers
# of the straps at 2 um
wide-space-chip-case:
	mkdir -p $(CHECKS_OUT)/cases/wide_space
	python3 tests/cases/wide_space_strap_back.py $(WIDE_SPACE_GDS) $(CHECKS_OUT)/cases/wide_space/strap_back.gds
	if python3 tests/wide_space.py $(CHECKS_OUT)/cases/wide_space/strap_back.gds --top lbs_chip $(WIDE_SPACE_RULES) \
	  > $(CHECKS_OUT)/cases/wide_space/strap_back.log 2>&1; then \
	  cat $(CHECKS_OUT)/cases/wide_space/strap_back.log; echo "wide_space: the check passed the straps at 2 um"; exit 1; \
	fi
	grep "^FAIL\|^  marker" $(CHECKS_OUT)/cases/wide_space/strap_back.log
	test $$(grep -c "^  marker TM2.bR" $(CHECKS_OUT)/cases/wide_space/strap_back.log) -eq 2
	@echo "wide_space strap_back: rejected"

# ---------------------------------------------------------------------------
# Antennas layer by layer on the filled GDS, stricter than the kit's deck
# ---------------------------------------------------------------------------

ANTENNA_GDS ?= $(CHECKS_RESULTS)/6_final_filled.gds
ANTENNA_THREADS ?= 4

antenna-strict:
	$(call run_check,antenna_strict,python3 tests/antenna_strict.py --gds $(ANTENNA_GDS) --top lbs_chip --out $(CHECKS_OUT)/antenna_strict --threads $(ANTENNA_THREADS),PASS antenna_strict)

# no_diode and diode_on_m3 must fail (the kit's deck passes the second),
# diode_on_m1 must pass
antenna-strict-cases:
	mkdir -p $(CHECKS_OUT)/cases/antenna
	klayout -b -r tests/cases/antenna_strict_cases.py -rd out_dir=$(CHECKS_OUT)/cases/antenna
	for case in no_diode diode_on_m3 diode_on_m1; do \
	  python3 tests/antenna_strict.py --gds $(CHECKS_OUT)/cases/antenna/$$case.gds --top TOP \
	    --out $(CHECKS_OUT)/cases/antenna/$$case --threads 1 > $(CHECKS_OUT)/cases/antenna/$$case.log 2>&1; status=$$?; \
	  grep "^FAIL\|^PASS" $(CHECKS_OUT)/cases/antenna/$$case.log; \
	  if [ $$case = diode_on_m1 ] && [ $$status -ne 0 ]; then echo "antenna_strict $$case: the check failed a protected gate"; exit 1; fi; \
	  if [ $$case != diode_on_m1 ] && [ $$status -eq 0 ]; then echo "antenna_strict $$case: the check passed an unprotected gate"; exit 1; fi; \
	  echo "antenna_strict $$case: as expected"; \
	done

# how much of the antenna margin a cell's own Metal1 can take: each input's
# Metal1 against its gate area, from the platform's cell LEF
antenna-pin-metal1:
	python3 flow/scripts/pin_metal1_ratio.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef 10

# the reader of the flow's antenna margin (flow/scripts/antenna_margin.tcl):
# the gates that it must and must not name, and reports that must stop it
antenna-margin-cases:
	tclsh tests/cases/antenna_margin_cases.tcl $(CHECKS_OUT)/cases/antenna_margin

# ---------------------------------------------------------------------------
# SRAM macro inputs against asynchronous clears, on a gate netlist
# ---------------------------------------------------------------------------

# NETLIST is that of tests/sim/sim.mk, the final netlist of the variant. The
# synthesized one (1_2_yosys.v) can be given as well.
macro-inputs:
	$(call run_check,macro_inputs,timeout 600 python3 tests/macro_inputs.py $(NETLIST),PASS macro_inputs)

# The small netlist must pass, and each spoiled copy must fail for the reason
# on the "# expect:" line of its case
MACRO_INPUTS_SMALL = tests/cases/macro_inputs_small.v

macro-inputs-cases:
	mkdir -p $(CHECKS_OUT)/cases
	python3 tests/macro_inputs.py $(MACRO_INPUTS_SMALL) > $(CHECKS_OUT)/cases/macro_inputs_small.log 2>&1 \
	  || { cat $(CHECKS_OUT)/cases/macro_inputs_small.log; echo "macro_inputs_small: the check failed a correct netlist"; exit 1; }
	grep "^PASS" $(CHECKS_OUT)/cases/macro_inputs_small.log
	for case in tests/cases/macro_inputs_*.sed; do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f $$case $(MACRO_INPUTS_SMALL) > $(CHECKS_OUT)/cases/$$name.v || exit 1; \
	  if cmp -s $(MACRO_INPUTS_SMALL) $(CHECKS_OUT)/cases/$$name.v; then echo "$$name: the case changes nothing"; exit 1; fi; \
	  if python3 tests/macro_inputs.py $(CHECKS_OUT)/cases/$$name.v > $(CHECKS_OUT)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a spoiled netlist"; exit 1; \
	  fi; \
	  grep "^FAIL macro_inputs" $(CHECKS_OUT)/cases/$$name.log || { echo "$$name: no FAIL line"; exit 1; }; \
	  if [ -z "$$expect" ] || ! grep -qF -- "$$expect" $(CHECKS_OUT)/cases/$$name.log; then \
	    echo "$$name: failed, but not with '$$expect'"; exit 1; \
	  fi; \
	  echo "$$name: rejected"; \
	done

checks-cases: em-supply-cases clock-trunk-cases clock-figures-cases antenna-strict-cases antenna-margin-cases macro-inputs-cases wide-space-cases
