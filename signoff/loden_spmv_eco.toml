# The leakage recovery ECO: the closed database with LVT cells moved to RVT
include = ["signoff/loden_spmv.limits.toml", "signoff/loden_spmv.common.toml"]
design = "design.json"

[vars]
flow = "build/eco"
# the run whose activity gives power; make power-random sets test=random_columns
workload = "test=banded_workload"

[files]
synth = "build/flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[power]
workload = "$workload"

# Dynamic power recovery of release 1.2: the standard cells at TT on the banded workload, 10% below
# release-1.1c's 43.81 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 39.4

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the ECO swaps cells for their RVT twins in place, so netlist connections, placement, the clock tree and every wire stay as closed"

[[fault]]
name = "swapped_scan_flops"
build = "openroad -python -exit tests/faults/plant.py swap-scan-flops --odb build/eco/6_final.odb"
command = "make scan-shift SCAN_ODB=build/eco/6_final.odb"
says = "flops do not hold their position's bit"
needs = ["build/eco/6_final.odb", "build/flow/scan_chains.json"]
release = true

[[fault]]
name = "downsized_clock_buffer"
build = "openroad -python -exit tests/faults/plant.py downsize-clock-buffer --odb build/eco/6_final.odb"
command = "make clock-tree ROUTED=build/eco/6_final.odb"
says = "pins over"
needs = ["build/eco/6_final.odb", "build/eco/6_final.spef"]
release = true

[[fault]]
name = "rvt_back_to_lvt"
build = "openroad -python -exit tests/faults/plant.py back-to-lvt --odb build/eco/6_final.odb"
command = "make vt-mix ROUTED=build/eco/6_final.odb"
says = "is under 30%"
needs = ["build/eco/6_final.odb"]
release = true

[[fault]]
name = "lef_pin_on_wrong_layer"
build = "python3 tests/faults/handoff_views.py move-pin --lef build/handoff/loden_spmv.lef"
command = "make check-lef"
says = "pin s_axis_tready has shapes"
needs = ["build/handoff/loden_spmv.lef", "build/eco/6_final.odb"]
release = true

[[fault]]
name = "early_model_optimistic"
build = "python3 tests/faults/handoff_views.py slow-arc --lib build/handoff/loden_spmv_SS_early.lib"
command = "make check-liberty"
says = "SS s_axis_tready early arrival"
needs = ["build/handoff/loden_spmv.v", "build/handoff/loden_spmv.spef", "build/handoff/loden_spmv.lef",
    "build/handoff/loden_spmv_SS_late.lib", "build/handoff/loden_spmv_SS_early.lib",
    "build/handoff/loden_spmv_FF_late.lib", "build/handoff/loden_spmv_FF_early.lib"]
release = true
