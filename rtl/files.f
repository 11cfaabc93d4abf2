rtl/spmv_pkg.sv
rtl/spmv_clock_gate.sv
rtl/spmv_cdc_sync.sv
rtl/spmv_cdc_reset.sv
rtl/spmv_sram_bank.sv
rtl/spmv_stream_in.sv
rtl/spmv_unpack.sv
rtl/spmv_xstore.sv
rtl/spmv_gather.sv
rtl/spmv_lane.sv
rtl/spmv_reduce.sv
rtl/spmv_round.sv
rtl/spmv_stream_out.sv
rtl/spmv_counters.sv
rtl/spmv_regs.sv
rtl/loden_spmv.sv
