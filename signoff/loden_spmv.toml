include = "signoff/loden_spmv.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and is sampled by the two-stage reset synchronizer u_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizer's flops are scan cells and rst_n is static"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable_out", "u_regs.clear_req_out", "u_regs.snap_ack_out"]
reason = "ENABLE level, clear request and snapshot acknowledge from hclk, each through a two-flop synchronizer in u_counters"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.clear_ack", "u_counters.snap_req", "u_counters.error", "u_counters.busy_out", "u_counters.clk_reset"]
reason = "clear acknowledge, snapshot request and status levels from clk, each through a two-flop synchronizer in u_regs"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snap_data"]
reason = "holding register without reset, stable while its request is high; u_regs captures it only on the synchronized request"
