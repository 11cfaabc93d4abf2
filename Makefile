# loden-spmv build and test entry points

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
CONFIG = signoff/loden_spmv.toml
ECO_CONFIG = signoff/loden_spmv_eco.toml
SIGNOFF_DIR = build/signoff

.PHONY: help ci model cases cases-check bench function early check-floorplan signoff power-random power-breakdown clean

help:
	@echo "make ci              what CI runs: model, cases, reset and clock gate simulations, bench, mutants and coverage, flow to global placement, early sign-off, floorplan check"
	@echo "make model           reference model self-test and cycle-model throughput"
	@echo "make cases           regenerate tests/cases from the reference model"
	@echo "make bench           signoff lock, design and bench checks"
	@echo "make flow-place      synthesis through detailed placement (build/flow)"
	@echo "make early           signoff --early on the globally placed database"
	@echo "make flow-final      the closed design: routed database, GDS, netlist, SDC, SPEF and LEF (build/flow)"
	@echo "make eco-views       leakage recovery ECO on the closed design, its GDS and views, Liberty at SS and FF (build/eco)"
	@echo "make signoff         everything from a clean checkout, then signoff, the hand-off views and the project's own checks"
	@echo "make handoff         the hand-off views of the recovered design, with a manifest (build/handoff)"
	@echo "make reset-x         four-state reset simulation in Icarus"
	@echo "make clock-gates     every clock gate quiet with its enable low, running under scan_en, on the bench's runs"
	@echo "make scan-shift      scan shift simulation through every chain of the stitched database"
	@echo "make gate-enables    the worst enable path of every clock gate at SS (ROUTED=database with its SPEF beside it)"
	@echo "make power-random    signoff's power check of the recovered design on the random-column workload"
	@echo "make power-breakdown power by group, unit and register group (POWER_RUN=loden_spmv_eco or power_random)"

include flow/flow.mk
include flow/backend.mk
include flow/eco.mk
include tests/sim/sim.mk
include flow/handoff.mk

model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/cycle_model.py --pattern banded
	$(PYTHON) model/cycle_model.py --pattern random

cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

# The committed vectors must be what the generator makes from the model now
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/function

early: flow-gplace
	signoff run $(CONFIG) -j $(JOBS) --early $(FLOW_DIR)/gplace.odb --out $(SIGNOFF_DIR)/early

check-floorplan: flow-gplace
	$(MAKE) flow-check PLACED=$(FLOW_DIR)/gplace.odb

ci:
	$(PYTHON) model/test_model.py
	$(MAKE) cases-check
	$(MAKE) reset-x
	$(MAKE) clock-gates
	$(MAKE) function
	$(MAKE) early
	$(MAKE) check-floorplan

# The whole sign-off: signoff itself, then the checks it leaves to the project. Every check
# runs; an own check that fails counts only if its key does not stand in signoff/pending.
FAILED = $(SIGNOFF_DIR)/failed.txt
OWN_CHECK = if $(2); then echo "own check $(1): pass"; \
	elif grep -q '^$(1) ' signoff/pending; then echo "own check $(1): open, listed in signoff/pending"; \
	else echo "own check $(1): FAIL"; echo $(1) >> $(FAILED); fi

signoff: flow-final eco-views
	@mkdir -p $(SIGNOFF_DIR) && rm -f $(FAILED)
	@$(call OWN_CHECK,handoff,$(MAKE) handoff)
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/loden_spmv || echo signoff >> $(FAILED)
	signoff run $(ECO_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/loden_spmv_eco || echo signoff_eco >> $(FAILED)
	@$(call OWN_CHECK,scan_shift,$(MAKE) scan-shift SCAN_ODB=$(ECO_DIR)/6_final.odb)
	@$(call OWN_CHECK,reset_x,$(MAKE) reset-x)
	@$(call OWN_CHECK,clock_gates,$(MAKE) clock-gates)
	@$(call OWN_CHECK,floorplan,$(MAKE) flow-check PLACED=$(ECO_DIR)/6_final.odb)
	@$(call OWN_CHECK,clock_tree,$(MAKE) clock-tree ROUTED=$(ECO_DIR)/6_final.odb)
	$(MAKE) gate-enables ROUTED=$(FLOW_DIR)/6_final.odb
	$(MAKE) gate-enables ROUTED=$(ECO_DIR)/6_final.odb
	$(MAKE) vt-mix VT_ARGS=--report-only
	$(MAKE) power-breakdown POWER_RUN=loden_spmv_eco
	$(MAKE) power-random
	$(MAKE) power-breakdown POWER_RUN=power_random
	@$(call OWN_CHECK,vt_mix,$(MAKE) vt-mix ROUTED=$(ECO_DIR)/6_final.odb)
	@$(call OWN_CHECK,liberty,$(MAKE) check-liberty)
	@$(call OWN_CHECK,lef,$(MAKE) check-lef)
	@if [ -s $(FAILED) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(FAILED))"; exit 1; fi

# Power of the recovered design on the random-column workload, reported beside the banded figure
power-random:
	signoff run $(ECO_CONFIG) -j $(JOBS) --only power -D workload=test=random_columns --out $(SIGNOFF_DIR)/power_random

# Breakdown of a power run's figure, on the activity and parasitics that signoff recorded for it
POWER_RUN ?= loden_spmv_eco
POWER_DIR = build/power

power-breakdown:
	@mkdir -p $(POWER_DIR)
	env SDC=constraints/func.sdc ODB=$(ECO_DIR)/6_final.odb SPEF=$(SIGNOFF_DIR)/$(POWER_RUN)/parasitics/TT.spef \
	    ACTIVITY=$(SIGNOFF_DIR)/$(POWER_RUN)/activity/activity.tcl OUT=$(POWER_DIR)/$(POWER_RUN).tsv \
	    openroad -exit flow/power.tcl > $(POWER_DIR)/$(POWER_RUN).log
	$(PYTHON) flow/power_breakdown.py --cells $(POWER_DIR)/$(POWER_RUN).tsv --units $(ECO_DIR)/units.json \
	    --report $(SIGNOFF_DIR)/$(POWER_RUN)/report.json --out $(POWER_DIR)/$(POWER_RUN).rst

clean:
	rm -rf build/*
