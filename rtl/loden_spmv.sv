// loden-spmv top level
module loden_spmv
  import spmv_pkg::*;
(
  // clock, reset and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // The chains are stitched in layout, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // matrix stream
  input  logic [255:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // result stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp
);

  localparam int ROW_W = $clog2(WINDOW);
  localparam int FREE_W = $clog2(WINDOW + 1);
  localparam int ADDR_W = $clog2(XWORDS);
  localparam int OUT_DEPTH = 16;
  localparam int RESULT_LAT = LANE_LAT + REDUCE_LAT + ROUND_LAT;

  assign scan_out = '0;

  // Reset
  logic rst_port;
  logic rst_core;

  spmv_cdc_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_port(rst_port),
    .rst_core(rst_core)
  );

  // Stream input
  logic         enable;
  logic         head_valid;
  logic [1:0]   head_type;
  logic         head_last;
  logic [255:0] head_data;
  logic         head_take;
  logic         pass_event;
  logic         input_busy;

  spmv_stream_in u_stream_in (
    .clk(clk),
    .rst_port(rst_port),
    .rst_core(rst_core),
    .test_enable(scan_en),
    .enable(enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_last(head_last),
    .head_data(head_data),
    .head_take(head_take),
    .pass_event(pass_event),
    .busy(input_busy)
  );

  // Unpacker
  logic [FREE_W-1:0]   free_count;
  logic                window_has_block;
  logic [3:0]          entry_write;
  logic                entry_commit;
  logic [3:0]          entry_block;
  logic [3:0]          entry_close;
  logic [3:0]          entry_pass_end;
  logic [3:0]          entry_end;
  logic [4*COL_W-1:0]  entry_column;
  logic [4*ROW_W-1:0]  entry_row;
  logic                x_write;
  logic [ADDR_W-1:0]   x_address;
  logic                error_event;
  logic                unpack_busy;

  spmv_unpack #(.ROW_W(ROW_W)) u_unpack (
    .clk(clk),
    .rst(rst_core),
    .test_enable(scan_en),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_last(head_last),
    .head_data(head_data),
    .head_take(head_take),
    .free_count(free_count),
    .window_has_block(window_has_block),
    .entry_write(entry_write),
    .entry_commit(entry_commit),
    .entry_block(entry_block),
    .entry_close(entry_close),
    .entry_pass_end(entry_pass_end),
    .entry_end(entry_end),
    .entry_column(entry_column),
    .entry_row(entry_row),
    .x_write(x_write),
    .x_address(x_address),
    .error_event(error_event),
    .busy(unpack_busy)
  );

  // Window, arbiter and crossbar
  logic [BANKS-1:0]         read_enable;
  logic [BANKS*ADDR_W-1:0]  read_address;
  logic [BANKS*32-1:0]      read_data;
  logic                     credit_return;
  logic [LANES-1:0]         lane_valid;
  logic [LANES*64-1:0]      lane_value;
  logic [LANES*32-1:0]      lane_x;
  logic                     group_valid;
  logic                     group_close;
  logic                     group_pass_end;
  logic [$clog2(LANES+1)-1:0] block_count;
  logic                     stall_event;
  logic                     gather_busy;

  // One issue credit per output FIFO entry and one for the m_axis register
  spmv_gather #(
    .ROW_W(ROW_W),
    .CREDITS(OUT_DEPTH + 1)
  ) u_gather (
    .clk(clk),
    .rst(rst_core),
    .test_enable(scan_en),
    .entry_write(entry_write),
    .entry_commit(entry_commit),
    .entry_block(entry_block),
    .entry_close(entry_close),
    .entry_pass_end(entry_pass_end),
    .entry_end(entry_end),
    .entry_column(entry_column),
    .entry_row(entry_row),
    .entry_value(head_data),
    .free_count(free_count),
    .window_has_block(window_has_block),
    .credit_return(credit_return),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .lane_valid(lane_valid),
    .lane_value(lane_value),
    .lane_x(lane_x),
    .group_valid(group_valid),
    .group_close(group_close),
    .group_pass_end(group_pass_end),
    .block_count(block_count),
    .stall_event(stall_event),
    .busy(gather_busy)
  );

  // x store
  spmv_xstore u_xstore (
    .clk(clk),
    .rst(rst_core),
    .test_enable(scan_en),
    .read_enable(read_enable),
    .read_address(read_address),
    .write_enable(x_write),
    .write_address(x_address),
    .write_data(head_data),
    .read_data(read_data)
  );

  // Lanes, with the terms and special flags of y0 and y1 apart
  localparam int YS = 2;

  logic [LANES-1:0]        term_valid;
  logic [LANES*PROD_W-1:0] term0 [YS];
  logic [LANES*PROD_W-1:0] term1 [YS];
  logic [LANES-1:0]        special [YS];

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    spmv_lane lane_unit (
      .clk(clk),
      .rst(rst_core),
      .test_enable(scan_en),
      .in_valid(lane_valid[lane]),
      .in_value(lane_value[lane*64 +: 64]),
      .in_x(lane_x[lane*32 +: 32]),
      .out_valid(term_valid[lane]),
      .out_y0_term0(term0[0][lane*PROD_W +: PROD_W]),
      .out_y0_term1(term1[0][lane*PROD_W +: PROD_W]),
      .out_y1_term0(term0[1][lane*PROD_W +: PROD_W]),
      .out_y1_term1(term1[1][lane*PROD_W +: PROD_W]),
      .out_y0_special(special[0][lane]),
      .out_y1_special(special[1][lane])
    );
  end

  // Group flags beside the lanes and up to the output stage
  logic [RESULT_LAT-1:0] group_pipe_q;
  logic [LANE_LAT-1:0]   close_pipe_q;
  logic [RESULT_LAT-1:0] pass_end_pipe_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      group_pipe_q <= '0;
      close_pipe_q <= '0;
      pass_end_pipe_q <= '0;
    end else begin
      group_pipe_q <= {group_pipe_q[RESULT_LAT-2:0], group_valid};
      close_pipe_q <= {close_pipe_q[LANE_LAT-2:0], group_close};
      pass_end_pipe_q <= {pass_end_pipe_q[RESULT_LAT-2:0], group_pass_end};
    end
  end

  // Reduction and rounding of y0 and y1
  logic [YS-1:0]      sum_valid;
  logic [FIELD_W-1:0] sum [YS];
  logic [FIELD_W-1:0] carry [YS];
  logic [YS-1:0]      sum_special;
  logic [YS-1:0]      result_valid;
  logic [31:0]        result [YS];

  for (genvar y = 0; y < YS; y++) begin : u_y
    spmv_reduce reduce (
      .clk(clk),
      .rst(rst_core),
      .test_enable(scan_en),
      .in_group_valid(group_pipe_q[LANE_LAT-1]),
      .in_close(close_pipe_q[LANE_LAT-1]),
      .in_valid(term_valid),
      .in_term0(term0[y]),
      .in_term1(term1[y]),
      .in_special(special[y]),
      .out_valid(sum_valid[y]),
      .out_sum(sum[y]),
      .out_carry(carry[y]),
      .out_special(sum_special[y])
    );

    spmv_round round (
      .clk(clk),
      .rst(rst_core),
      .in_valid(sum_valid[y]),
      .in_sum(sum[y]),
      .in_carry(carry[y]),
      .in_special(sum_special[y]),
      .out_valid(result_valid[y]),
      .out_result(result[y])
    );
  end

  // Stream output
  logic output_busy;

  spmv_stream_out #(.DEPTH(OUT_DEPTH)) u_stream_out (
    .clk(clk),
    .rst_port(rst_port),
    .rst_core(rst_core),
    .test_enable(scan_en),
    .result_valid(&result_valid),
    .result_data({result[1], result[0]}),
    .pass_end(pass_end_pipe_q[RESULT_LAT-1]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .credit_return(credit_return),
    .busy(output_busy)
  );

  // Busy
  logic busy_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= input_busy | unpack_busy | gather_busy | (|group_pipe_q) | output_busy;
    end
  end

  // Counters and the register block
  logic                     enable_raw;
  logic                     clear_req_raw;
  logic                     clear_ack;
  logic                     snap_req;
  logic                     snap_ack_raw;
  logic [3*COUNT_W-1:0]     snap_data;
  logic                     error;
  logic                     busy_out;
  logic                     clk_reset;

  spmv_counters u_counters (
    .clk(clk),
    .rst(rst_core),
    .test_enable(scan_en),
    .pass_event(pass_event),
    .block_count(block_count),
    .stall_event(stall_event),
    .error_event(error_event),
    .busy(busy_q),
    .enable_raw(enable_raw),
    .clear_req_raw(clear_req_raw),
    .snap_ack_raw(snap_ack_raw),
    .enable(enable),
    .clear_ack(clear_ack),
    .snap_req(snap_req),
    .snap_data(snap_data),
    .error(error),
    .busy_out(busy_out),
    .clk_reset(clk_reset)
  );

  spmv_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .clear_ack_raw(clear_ack),
    .snap_req_raw(snap_req),
    .snap_data_raw(snap_data),
    .error_raw(error),
    .busy_raw(busy_out),
    .clk_reset_raw(clk_reset),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .enable_out(enable_raw),
    .clear_req_out(clear_req_raw),
    .snap_ack_out(snap_ack_raw)
  );

endmodule
