# Netlist simulations of lbs_chip: reset X, MBIST and scan shift

NETLIST ?= $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/lbs_chip/base)/6_final.v
NETSIM = build/netsim
SCAN_SMALL = tests/cases/scan_chains_small.v

.PHONY: reset-x-sim mbist-netlist-sim scan-shift-sim netsim-cases mbist-start-timing

reset-x-sim:
	tests/sim/reset_x.sh $(NETLIST) $(NETSIM)/reset_x

mbist-netlist-sim:
	tests/sim/mbist_netlist.sh $(NETLIST) $(NETSIM)/mbist

scan-shift-sim:
	tests/sim/scan_shift.sh $(NETLIST) $(NETSIM)/scan_shift

# Each case spoils a copy of a netlist, and its check must fail on it. The
# scan cases start from the small hand-written netlist, which must pass first.
netsim-cases:
	mkdir -p $(NETSIM)/cases
	tests/sim/scan_shift.sh $(SCAN_SMALL) $(NETSIM)/cases/scan_chains_small > $(NETSIM)/cases/scan_chains_small.log 2>&1 \
	  || { cat $(NETSIM)/cases/scan_chains_small.log; exit 1; }
	for case in tests/cases/scan_*.sed; do \
	  tests/sim/run_case.sh tests/sim/scan_shift.sh $(SCAN_SMALL) $$case $(NETSIM)/cases/$$(basename $$case .sed) || exit 1; \
	done
	for case in tests/cases/reset_x_*.sed; do \
	  tests/sim/run_case.sh tests/sim/reset_x.sh $(NETLIST) $$case $(NETSIM)/cases/$$(basename $$case .sed) || exit 1; \
	done
	for case in tests/cases/mbist_*.sed; do \
	  tests/sim/run_case.sh tests/sim/mbist_netlist.sh $(NETLIST) $$case $(NETSIM)/cases/$$(basename $$case .sed) || exit 1; \
	done

# The bench's mbist run with the MBIST start moved by 0 to 7 tck periods, on
# the RTL bench that the sign-off run built
MBIST_START_BENCH ?= $(or $(SIGNOFF_FULL_OUT),build/signoff/lbs_chip)/bench/obj/bench

mbist-start-timing:
	tests/sim/mbist_start_timing.sh $(MBIST_START_BENCH) $(NETSIM)/mbist_start
