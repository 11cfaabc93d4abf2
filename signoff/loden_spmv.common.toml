# Shared by the closed design and its leakage recovery ECO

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
scheme = "synchroniser"
from = ["enable_raw", "clear_req_raw", "snap_ack_raw"]
reason = "ENABLE level, clear request and snapshot acknowledge from hclk, each through a two-flop synchronizer in u_counters"

[[crossing]]
scheme = "synchroniser"
from = ["clear_ack", "snap_req", "error", "busy_out", "clk_reset"]
reason = "clear acknowledge, snapshot request and the status levels from clk, each through a two-flop synchronizer in u_regs"

[[crossing]]
scheme = "qualified"
from = ["snap_data"]
reason = "holding register without reset, stable while its request is high; u_regs captures it into the mirrors only on the synchronized request"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register block has no wait states and no error response, so HREADYOUT is always 1 and HRESP always OKAY"

[[allow]]
what = "unread_input"
names = ["hsize", "htrans[0]", "haddr[0]", "haddr[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "AHB inputs that the register map does not use: every access is taken as a word access, so hsize and haddr[1:0] are ignored, htrans[0] only tells SEQ from NONSEQ, and CTRL has two bits"
