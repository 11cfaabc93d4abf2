// One x store bank, a 256x32 single-port SRAM macro
module spmv_sram_bank
  import spmv_pkg::*;
(
  input  logic                      clk,
  input  logic                      chip_enable,
  input  logic                      write_enable,
  input  logic [$clog2(XWORDS)-1:0] address,
  input  logic [31:0]               write_data,
  output logic [31:0]               read_data
);

  fakeram7_256x32 u_sram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
