# Four-state reset simulation of the RTL, the clock gate monitor on the bench's runs, and scan shift
# simulation of the stitched netlist

PYTHON ?= python3
SIM_DIR ?= build/simscripts
SCAN_ODB ?= build/flow/stitch.odb
SCAN_CHAINS ?= build/flow/scan_chains.json

.PHONY: reset-x clock-gates scan-shift

reset-x:
	$(PYTHON) tests/sim/reset_x.py --out $(SIM_DIR)/reset_x

clock-gates:
	$(PYTHON) tests/sim/clock_gates.py --out $(SIM_DIR)/clock_gates

# The final database keeps the stitched chains, so SCAN_ODB=build/flow/6_final.odb checks them after routing.
scan-shift:
	$(PYTHON) tests/sim/scan_shift.py --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) --out $(SIM_DIR)/scan_shift
