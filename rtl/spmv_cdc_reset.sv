// Reset synchronizer for the clk domain
module spmv_cdc_reset
  import spmv_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic rst_port,
  output logic rst_core
);

  // Both edges of rst_n are synchronized, so the chain has no reset of its own.
  // It needs a running clk during reset to assert rst_port and rst_core.
  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= ~rst_n;
    stage_q[1] <= stage_q[0];
    rst_core <= stage_q[1];
  end

  assign rst_port = stage_q[1];

endmodule
