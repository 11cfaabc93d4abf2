// Matrix stream input: capture registers at the pins, input FIFO and the TREADY credit
// Every pin goes straight into a capture register, and whether the edge was a transfer is rebuilt one cycle
// later from the captured TVALID and the TREADY that was driven. TREADY is registered, so its credit counts
// the beat in the capture register and the one that may arrive on the current edge. The unpacker reads
// the FIFO head, which is the capture register itself while the FIFO is empty.
module spmv_stream_in
  import spmv_pkg::*;
#(
  // Three entries keep TREADY high at full rate around the registered credit loop, and the fourth lets a
  // one-cycle unpacker stall pass without a TREADY bubble.
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_port,
  input  logic         rst_core,
  input  logic         test_enable,
  input  logic         enable,

  input  logic [255:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         head_valid,
  output logic [1:0]   head_type,
  output logic         head_last,
  output logic [255:0] head_data,
  input  logic         head_take,

  output logic         pass_event,
  output logic         busy
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int BEAT_W = 256 + 2 + 1;

  // Capture registers
  logic [BEAT_W-1:0] capture_beat_q;
  logic              capture_tvalid_q;
  logic              ready_q;
  logic              ready_before_q;
  logic              capture_valid;

  always_ff @(posedge clk) begin
    capture_beat_q <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      capture_tvalid_q <= 1'b0;
      ready_before_q <= 1'b0;
    end else begin
      capture_tvalid_q <= s_axis_tvalid;
      ready_before_q <= ready_q;
    end
  end

  assign capture_valid = capture_tvalid_q & ready_before_q;

  // Input FIFO
  // Packed, since Yosys cannot map a memory whose entries have clocks of their own
  logic [DEPTH-1:0][BEAT_W-1:0] fifo_q;
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [FILL_W-1:0]   count_q;
  logic                 fifo_empty;
  logic                 push;
  logic                 pop;
  logic [BEAT_W-1:0]    head_beat;

  assign fifo_empty = count_q == '0;
  assign head_beat = fifo_empty ? capture_beat_q : fifo_q[read_pointer_q];
  assign push = capture_valid & ~(fifo_empty & head_take);
  assign pop = head_take & ~fifo_empty;

  // The beat is written whenever the capture register holds one, and the write pointer moves only if the
  // unpacker did not take it directly. The credit keeps that entry free, and the late take decision then
  // drives only the pointers. Each entry has its own clock gate, open only in the cycles that write it.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = capture_valid & (write_pointer_q == POINTER_W'(entry));

    spmv_clock_gate entry_gate (
      .clk(clk),
      .enable(entry_write),
      .test_enable(test_enable),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_q[entry] <= capture_beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_W'(push);
      read_pointer_q <= read_pointer_q + POINTER_W'(pop);
      count_q <= count_q + FILL_W'(push) - FILL_W'(pop);
    end
  end

  assign head_valid = capture_valid | ~fifo_empty;
  assign head_data = head_beat[255:0];
  assign head_type = head_beat[257:256];
  assign head_last = head_beat[258];

  // Pass boundary at the port
  logic port_pass_open_q;
  logic pass_open;

  assign pass_open = capture_valid ? ~capture_beat_q[258] : port_pass_open_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      port_pass_open_q <= 1'b0;
    end else begin
      port_pass_open_q <= pass_open;
    end
  end

  // TREADY
  // Pops are not counted, so the credit is at most one cycle pessimistic. With ENABLE low inside a pass,
  // TREADY stays low in every other cycle, because the beat on the current edge may be the pass's TLAST.
  logic               started_q;
  logic [FILL_W:0]   occupancy;
  logic               ready_next;

  always_comb begin
    occupancy = (FILL_W + 1)'(count_q) + (FILL_W + 1)'(capture_valid) + (FILL_W + 1)'(ready_q);
    ready_next = ~rst_core & started_q & (occupancy < (FILL_W + 1)'(DEPTH)) & (enable | (pass_open & ~ready_q));
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      started_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign s_axis_tready = ready_q;
  assign pass_event = capture_valid & capture_beat_q[258];
  assign busy = capture_valid | ~fifo_empty | port_pass_open_q;

endmodule
