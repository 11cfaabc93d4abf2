# loden_spmv implementation flow, from synthesis through detailed placement
# Included by the top Makefile, or run alone with 'make -f flow/flow.mk flow-place'.

FLOW_DIR ?= build/flow
NUM_CORES ?= 8
TOP ?= loden_spmv
CLOCK_PERIOD_PS ?= 833
SDC ?= constraints/func.sdc
PLACE_DENSITY ?= 0.60
PYTHON ?= python3

# RTL sources as design.json lists them
ifndef RTL_FILES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null)
endif

export FLOW_DIR NUM_CORES TOP CLOCK_PERIOD_PS SDC PLACE_DENSITY RTL_FILES RTL_INCLUDES
export OUT_DIR = $(FLOW_DIR)

STAMP = $(PYTHON) flow/stamp.py --dir $(FLOW_DIR)
OPENROAD_VIEWS = flow/kit.tcl flow/setup.tcl
CONSTRAINTS = $(SDC) $(wildcard constraints/*.tcl)

.PHONY: flow-synth flow-floorplan flow-pdn flow-gplace flow-place flow-check

flow-synth:
	@test -n "$(RTL_FILES)" || { echo "flow-synth: no RTL files"; exit 1; }
	@mkdir -p $(FLOW_DIR)
	$(STAMP) synth --inputs flow/synth.tcl flow/kit.tcl $(RTL_FILES) \
	    $(FLOW_HOME)/scripts/abc_area.script $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v \
	    --vars TOP CLOCK_PERIOD_PS RTL_FILES RTL_INCLUDES FLOW_HOME --tools yosys \
	    --outputs $(FLOW_DIR)/synth.v -- yosys -c flow/synth.tcl

flow-floorplan: flow-synth
	$(STAMP) floorplan --inputs flow/floorplan.py flow/scan.py flow/macros.py flow/pins.py $(OPENROAD_VIEWS) \
	    --vars TOP FLOW_HOME --tools openroad --after synth \
	    --outputs $(FLOW_DIR)/floorplan.odb -- \
	    env NETLIST=$(FLOW_DIR)/synth.v openroad -python -exit flow/floorplan.py

flow-pdn: flow-floorplan
	$(STAMP) pdn --inputs flow/pdn.tcl $(OPENROAD_VIEWS) --vars FLOW_HOME --tools openroad --after floorplan \
	    --outputs $(FLOW_DIR)/pdn.odb -- openroad -exit flow/pdn.tcl

flow-gplace: flow-pdn
	$(STAMP) gplace --inputs flow/gplace.tcl $(OPENROAD_VIEWS) $(CONSTRAINTS) \
	    --vars SDC PLACE_DENSITY NUM_CORES FLOW_HOME --tools openroad --after pdn \
	    --outputs $(FLOW_DIR)/gplace.odb -- openroad -exit flow/gplace.tcl

flow-place: flow-gplace
	$(STAMP) place --inputs flow/place.tcl flow/fanout.tcl flow/report.tcl $(OPENROAD_VIEWS) $(CONSTRAINTS) \
	    --vars SDC NUM_CORES FLOW_HOME --tools openroad --after gplace \
	    --outputs $(FLOW_DIR)/place.odb -- openroad -exit flow/place.tcl

# Floorplan and scan targets on the latest placed database
PLACED ?= $(FLOW_DIR)/gplace.odb
flow-check:
	openroad -python -exit tests/flow/check_floorplan.py --floorplan $(FLOW_DIR)/floorplan.odb --placed $(PLACED)
