// Result stream output: output FIFO, held newest result and the m_axis registers at the pins
// A result may leave the FIFO once a newer one is behind it or it has been marked as the pass's last.
// The pass-end marker marks the newest result if it is still unmarked, and does nothing otherwise. Each
// beat that leaves at m_axis returns one issue credit to the arbiter a cycle later.
module spmv_stream_out
  import spmv_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst_core,
  input  logic        test_enable,

  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic        pass_end,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        credit_return,
  output logic        busy
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);

  // Output FIFO
  // Packed, since Yosys cannot map a memory whose entries have clocks of their own
  logic [DEPTH-1:0][63:0] data_q;
  logic [DEPTH-1:0]     last_q;
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [FILL_W-1:0]    count_q;
  logic                 newest_open_q;
  logic                 may_leave;
  logic                 load;
  logic                 valid_q;

  always_comb begin
    may_leave = (count_q > FILL_W'(1)) | ((count_q != '0) & last_q[read_pointer_q]);
    load = may_leave & (~valid_q | m_axis_tready);
  end

  // Each data entry has its own clock gate, open only in the cycle that writes it. The last flags stay on the
  // free clock, since the pass-end marker also sets them.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = result_valid & (write_pointer_q == POINTER_W'(entry));

    spmv_clock_gate entry_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(test_enable),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q[entry] <= result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      last_q[write_pointer_q] <= pass_end;
    end else if (pass_end & newest_open_q) begin
      last_q[write_pointer_q - POINTER_W'(1)] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      newest_open_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_W'(result_valid);
      read_pointer_q <= read_pointer_q + POINTER_W'(load);
      count_q <= count_q + FILL_W'(result_valid) - FILL_W'(load);
      if (result_valid) begin
        newest_open_q <= ~pass_end;
      end else if (pass_end) begin
        newest_open_q <= 1'b0;
      end
    end
  end

  // m_axis registers
  logic [63:0] tdata_q;
  logic        tlast_q;

  always_ff @(posedge clk) begin
    if (load) begin
      tdata_q <= data_q[read_pointer_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      tlast_q <= 1'b0;
    end else if (load) begin
      tlast_q <= last_q[read_pointer_q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load | (valid_q & ~m_axis_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= valid_q & m_axis_tready;
    end
  end

  assign m_axis_tdata = tdata_q;
  assign m_axis_tlast = tlast_q;
  assign m_axis_tvalid = valid_q;
  assign busy = (count_q != '0) | valid_q;

endmodule
