# Hand-off to chip integration: the recovered block's views, its Vt and leakage report, a manifest
# Views are collected from $(ECO_DIR) and written into $(HANDOFF_DIR), never committed.

HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS ?= 3
HANDOFF_STAMP = $(PYTHON) flow/stamp.py --dir $(HANDOFF_DIR)
HANDOFF_VIEWS = loden_spmv.gds loden_spmv.lef loden_spmv.v loden_spmv.spef loden_spmv_func.sdc loden_spmv_shift.sdc \
    loden_spmv_SS_late.lib loden_spmv_SS_early.lib loden_spmv_FF_late.lib loden_spmv_FF_early.lib loden_spmv_vt.rpt

.PHONY: handoff check-liberty check-lef

# SDC of one mode, written from the recovered database
define handoff_sdc
$(HANDOFF_STAMP) sdc_$(1) --inputs flow/handoff_sdc.tcl $(OPENROAD_VIEWS) constraints/$(1).sdc \
    $(wildcard constraints/*.tcl) $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef \
    --vars NUM_CORES FLOW_HOME --tools openroad --outputs $(HANDOFF_DIR)/loden_spmv_$(1).sdc -- \
    env SDC=constraints/$(1).sdc ECO_DIR=$(ECO_DIR) OUT=$(HANDOFF_DIR)/loden_spmv_$(1).sdc openroad -exit flow/handoff_sdc.tcl
endef

handoff: eco-views
	@mkdir -p $(HANDOFF_DIR)
	cp $(ECO_DIR)/6_final.gds $(HANDOFF_DIR)/loden_spmv.gds
	cp $(ECO_DIR)/loden_spmv.lef $(HANDOFF_DIR)/loden_spmv.lef
	cp $(ECO_DIR)/6_final.v $(HANDOFF_DIR)/loden_spmv.v
	cp $(ECO_DIR)/6_final.spef $(HANDOFF_DIR)/loden_spmv.spef
	cp $(ECO_LIBERTY) $(HANDOFF_DIR)/
	$(call handoff_sdc,func)
	$(call handoff_sdc,shift)
	$(HANDOFF_STAMP) vt --inputs flow/handoff_vt.py flow/timing.tcl tests/flow/vt_mix.py $(OPENROAD_VIEWS) \
	    constraints/func.sdc constraints/shift.sdc $(wildcard constraints/*.tcl) $(FLOW_DIR)/6_final.odb \
	    $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(ECO_DIR)/eco_vt.rpt \
	    --vars NUM_CORES FLOW_HOME --tools openroad --outputs $(HANDOFF_DIR)/loden_spmv_vt.rpt -- \
	    $(PYTHON) flow/handoff_vt.py --before $(FLOW_DIR)/6_final.odb --eco-dir $(ECO_DIR) \
	    --out $(HANDOFF_DIR)/loden_spmv_vt.rpt --jobs $(HANDOFF_JOBS)
	$(PYTHON) flow/handoff_manifest.py --dir $(HANDOFF_DIR) --source $(ECO_DIR) $(HANDOFF_VIEWS)

# Checks of the collected views; they read $(HANDOFF_DIR) as 'make handoff' left it
check-liberty:
	$(PYTHON) tests/flow/check_liberty.py --handoff $(HANDOFF_DIR) --scratch $(HANDOFF_DIR)/check_liberty

check-lef:
	openroad -python -exit tests/flow/check_lef.py --lef $(HANDOFF_DIR)/loden_spmv.lef --odb $(ECO_DIR)/6_final.odb
