# loden_spmv back end, from the clock tree to the hand-off views
# Included after flow/flow.mk, or run as 'make -f flow/flow.mk -f flow/backend.mk flow-final'.

.PHONY: flow-tree flow-stitch flow-cts flow-grt flow-drt flow-fix flow-final clock-tree gate-enables vt-mix

flow-tree: flow-place
	$(STAMP) tree --inputs flow/tree.tcl $(OPENROAD_VIEWS) $(CONSTRAINTS) \
	    --vars SDC NUM_CORES FLOW_HOME --tools openroad --after place \
	    --outputs $(FLOW_DIR)/tree.odb -- openroad -exit flow/tree.tcl

flow-stitch: flow-tree
	$(STAMP) stitch --inputs flow/stitch.py $(OPENROAD_VIEWS) --vars FLOW_HOME --tools openroad --after tree \
	    --outputs $(FLOW_DIR)/stitch.odb $(FLOW_DIR)/scan_chains.json -- \
	    openroad -python -exit flow/stitch.py

flow-cts: flow-stitch
	$(STAMP) cts --inputs flow/cts.tcl tests/flow/hold_buffers.py $(OPENROAD_VIEWS) $(CONSTRAINTS) \
	    --vars SDC NUM_CORES FLOW_HOME --tools openroad --after stitch \
	    --outputs $(FLOW_DIR)/cts.odb $(FLOW_DIR)/reports/cts_hold_buffers.rpt -- \
	    sh -c 'openroad -exit flow/cts.tcl && openroad -python -exit tests/flow/hold_buffers.py \
	    --odb $(FLOW_DIR)/cts.odb > $(FLOW_DIR)/reports/cts_hold_buffers.rpt'

flow-grt: flow-cts
	$(STAMP) grt --inputs flow/grt.tcl $(OPENROAD_VIEWS) $(CONSTRAINTS) \
	    --vars SDC NUM_CORES FLOW_HOME --tools openroad --after cts \
	    --outputs $(FLOW_DIR)/grt.odb -- openroad -exit flow/grt.tcl

flow-drt: flow-grt
	$(STAMP) drt --inputs flow/drt.tcl $(OPENROAD_VIEWS) \
	    --vars NUM_CORES FLOW_HOME --tools openroad --after grt \
	    --outputs $(FLOW_DIR)/route.odb -- openroad -exit flow/drt.tcl

flow-fix: flow-drt
	$(STAMP) fix --inputs flow/fix.py flow/extract.tcl flow/timing.tcl flow/fix.tcl flow/fill.tcl $(OPENROAD_VIEWS) \
	    $(CONSTRAINTS) constraints/shift.sdc --vars SDC NUM_CORES FLOW_HOME --tools openroad --after drt \
	    --outputs $(FLOW_DIR)/6_final.odb -- $(PYTHON) flow/fix.py --dir $(FLOW_DIR)

flow-final: flow-fix
	$(STAMP) final --inputs flow/final.tcl flow/gds.py flow/units.py flow/picture.py $(OPENROAD_VIEWS) $(CONSTRAINTS) \
	    --vars SDC NUM_CORES FLOW_HOME --tools openroad --after fix \
	    --outputs $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.sdc $(FLOW_DIR)/6_final.spef \
	    $(FLOW_DIR)/loden_spmv.lef $(FLOW_DIR)/layout.png -- \
	    sh -c 'openroad -exit flow/final.tcl && klayout -zz -r flow/gds.py && \
	    openroad -python -exit flow/units.py --odb $(FLOW_DIR)/6_final.odb --out $(FLOW_DIR)/units.json && \
	    klayout -zz -r flow/picture.py -rd layout=$(FLOW_DIR)/6_final.def -rd units=$(FLOW_DIR)/units.json -rd out=$(FLOW_DIR)/layout.png'

# Clock tree, clock gate enable and Vt measurements on the routed database
ROUTED ?= $(FLOW_DIR)/6_final.odb
clock-tree:
	$(PYTHON) tests/flow/clock_tree.py --odb $(ROUTED) --spef $(ROUTED:.odb=.spef) --scratch $(dir $(ROUTED))clock_tree

gate-enables:
	$(PYTHON) flow/gate_enables.py --odb $(ROUTED) --spef $(ROUTED:.odb=.spef) --scratch $(dir $(ROUTED))gate_enables \
	    --out $(dir $(ROUTED))reports/gate_enables_SS.txt

vt-mix:
	openroad -python -exit tests/flow/vt_mix.py --odb $(ROUTED) $(VT_ARGS)
