include = ["signoff/loden_spmv.limits.toml", "signoff/loden_spmv.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[fault]]
name = "tlast_without_reset"
patch = "tests/faults/tlast_without_reset.patch"
command = "make reset-x"
says = "m_axis_tlast unknown in"

[[fault]]
name = "inverted_test_enable"
patch = "tests/faults/inverted_test_enable.patch"
command = "make clock-gates"
says = "gated clock rose while its enable and scan_en were low"

[[fault]]
name = "flipped_sram"
build = "openroad -python -exit tests/faults/plant.py flip-sram --odb build/flow/gplace.odb"
command = "make flow-check PLACED=build/flow/gplace.odb"
says = "sram_bank.u_sram is MX"
needs = ["build/flow/floorplan.odb", "build/flow/gplace.odb"]

[[fault]]
name = "changed_vector"
patch = "tests/faults/changed_vector.patch"
command = "make cases-check"
says = "diff -r tests/cases/arith.results.hex build/cases/arith.results.hex"
