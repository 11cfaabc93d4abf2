include = ["signoff/loden_spmv.limits.toml", "signoff/loden_spmv.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"
