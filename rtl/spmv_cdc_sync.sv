// Multi-stage level synchronizer, one chain per bit
module spmv_cdc_sync
  import spmv_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Register stage[0].stage_q is the first stage, the only one sampling an asynchronous input.
  for (genvar index = 0; index < STAGES; index++) begin : stage
    logic [WIDTH-1:0] stage_q;
    logic [WIDTH-1:0] stage_d;

    if (index == 0) begin : first
      assign stage_d = d;
    end else begin : later
      assign stage_d = stage[index-1].stage_q;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_q <= RESET_VALUE;
      end else begin
        stage_q <= stage_d;
      end
    end
  end

  assign q = stage[STAGES-1].stage_q;

endmodule
