# The leakage recovery ECO: the closed database with LVT cells moved to RVT
include = ["signoff/loden_spmv.limits.toml", "signoff/loden_spmv.common.toml"]
design = "design.json"

[vars]
flow = "build/eco"

[files]
synth = "build/flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the ECO swaps cells for their RVT twins in place, so netlist connections, placement, the clock tree and every wire stay as closed"
