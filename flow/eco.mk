# Leakage recovery ECO on the closed database, then its hand-off views
# The closed database in $(FLOW_DIR) stays as built. The ECO writes its own in $(ECO_DIR).

ECO_DIR ?= build/eco
ECO_STAMP = $(PYTHON) flow/stamp.py --dir $(ECO_DIR)

.PHONY: flow-eco eco-final eco-views

flow-eco: flow-final
	@mkdir -p $(ECO_DIR)
	$(ECO_STAMP) eco --inputs flow/eco_vt.py $(OPENROAD_VIEWS) $(CONSTRAINTS) \
	    $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef \
	    --vars SDC NUM_CORES FLOW_HOME --tools openroad \
	    --outputs $(ECO_DIR)/6_final.odb $(ECO_DIR)/eco_vt.rpt -- \
	    openroad -python -exit flow/eco_vt.py --odb $(FLOW_DIR)/6_final.odb --spef $(FLOW_DIR)/6_final.spef \
	    --out $(ECO_DIR)/6_final.odb --report $(ECO_DIR)/eco_vt.rpt

eco-final: flow-eco
	$(ECO_STAMP) final --inputs flow/final.tcl flow/gds.py flow/units.py flow/picture.py $(OPENROAD_VIEWS) $(CONSTRAINTS) \
	    --vars SDC NUM_CORES FLOW_HOME --tools openroad --after eco \
	    --outputs $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.sdc $(ECO_DIR)/6_final.spef \
	    $(ECO_DIR)/loden_spmv.lef $(ECO_DIR)/layout.png -- \
	    env OUT_DIR=$(ECO_DIR) FLOW_DIR=$(ECO_DIR) sh -c 'openroad -exit flow/final.tcl && klayout -zz -r flow/gds.py && \
	    openroad -python -exit flow/units.py --odb $(ECO_DIR)/6_final.odb --out $(ECO_DIR)/units.json && \
	    klayout -zz -r flow/picture.py -rd layout=$(ECO_DIR)/6_final.def -rd units=$(ECO_DIR)/units.json -rd out=$(ECO_DIR)/layout.png'

# Late and early Liberty models at SS and FF
ECO_LIBERTY = $(foreach corner,SS FF,$(foreach delays,late early,$(ECO_DIR)/loden_spmv_$(corner)_$(delays).lib))

eco-views: eco-final
	$(ECO_STAMP) views --inputs flow/views.tcl flow/views_liberty.py $(OPENROAD_VIEWS) $(CONSTRAINTS) \
	    --vars SDC NUM_CORES FLOW_HOME --tools openroad --after final --outputs $(ECO_LIBERTY) -- \
	    env OUT_DIR=$(ECO_DIR) PYTHON=$(PYTHON) sh -c 'CORNER=SS openroad -exit flow/views.tcl && CORNER=FF openroad -exit flow/views.tcl'
