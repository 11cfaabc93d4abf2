// Event counters and the clk side of the register crossings.
// The pass, block and stall counters and the sticky error flag count in the clk domain, and a clear
// from the register block arrives as a four-phase request that zeroes them in one cycle. Snapshots of
// the counters are sent continuously through a holding register that stays stable for the whole
// request and acknowledge exchange, so the hclk side can capture all 144 bits without tearing.
module spmv_counters
  import spmv_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_enable,
  input  logic                         pass_event,
  input  logic [$clog2(LANES+1)-1:0]   block_count,
  input  logic                         stall_event,
  input  logic                         error_event,
  input  logic                         busy,
  input  logic                         enable_raw,
  input  logic                         clear_req_raw,
  input  logic                         snap_ack_raw,
  output logic                         enable,
  output logic                         clear_ack,
  output logic                         snap_req,
  output logic [3*COUNT_W-1:0]         snap_data,
  output logic                         error,
  output logic                         busy_out,
  output logic                         clk_reset
);

  logic               clear_request;
  logic               snap_ack;
  logic               clear_now;
  logic               snap_load;
  logic [COUNT_W-1:0] pass_total;
  logic [COUNT_W-1:0] block_total;
  logic [COUNT_W-1:0] stall_total;

  // crossings from hclk
  spmv_cdc_sync #(.WIDTH(1)) enable_sync (
    .clk(clk),
    .rst(rst),
    .d(enable_raw),
    .q(enable)
  );

  spmv_cdc_sync #(.WIDTH(1)) clear_sync (
    .clk(clk),
    .rst(rst),
    .d(clear_req_raw),
    .q(clear_request)
  );

  spmv_cdc_sync #(.WIDTH(1)) snap_sync (
    .clk(clk),
    .rst(rst),
    .d(snap_ack_raw),
    .q(snap_ack)
  );

  // clear handshake
  assign clear_now = clear_request & ~clear_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_ack <= 1'b0;
    end else begin
      clear_ack <= clear_request;
    end
  end

  // counters and sticky error
  always_ff @(posedge clk) begin
    if (rst || clear_now) begin
      pass_total <= '0;
      block_total <= '0;
      stall_total <= '0;
      error <= 1'b0;
    end else begin
      pass_total <= pass_total + COUNT_W'(pass_event);
      block_total <= block_total + COUNT_W'(block_count);
      stall_total <= stall_total + COUNT_W'(stall_event);
      error <= error | error_event;
    end
  end

  // snapshot handshake
  // The request follows the inverted acknowledge, which walks the four phases in order.
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_req <= 1'b0;
    end else begin
      snap_req <= ~snap_ack;
    end
  end

  // The holding register has no reset and stays frozen during reset, so an hclk capture that
  // overlaps the start of a reset still sees the old snapshot whole. Its clock gate opens only on a load.
  logic snap_clk;

  assign snap_load = ~rst & ~snap_req & ~snap_ack;

  spmv_clock_gate snap_gate (
    .clk(clk),
    .enable(snap_load),
    .test_enable(test_enable),
    .gclk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_data <= {stall_total, block_total, pass_total};
  end

  // levels for hclk
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_out <= 1'b0;
    end else begin
      busy_out <= busy;
    end
  end

  always_ff @(posedge clk) begin
    clk_reset <= rst;
  end

endmodule
