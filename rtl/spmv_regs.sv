// AHB-Lite register block in the hclk domain.
// Transfers complete with zero wait states. Read data is chosen in the address phase and registered,
// and a write's data phase is forwarded into a read issued in the same cycle. The hclk side of the
// clear and snapshot crossings lives here: counter mirrors are captured from the clk domain's holding
// register and read zero while a clear is pending, while the clk domain is in reset, and until a
// snapshot that is known to follow the clear has arrived.
module spmv_regs
  import spmv_pkg::*;
(
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 hsel,
  // Every access is a word access, and only CTRL has writable bits, so parts of these go unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 hready,
  input  logic                 clear_ack_raw,
  input  logic                 snap_req_raw,
  input  logic [3*COUNT_W-1:0] snap_data_raw,
  input  logic                 error_raw,
  input  logic                 busy_raw,
  input  logic                 clk_reset_raw,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic                 enable_out,
  output logic                 clear_req_out,
  output logic                 snap_ack_out
);

  // word offsets
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_PASS_LO = 10'h004;
  localparam logic [9:0] WORD_PASS_HI = 10'h005;
  localparam logic [9:0] WORD_BLOCK_LO = 10'h006;
  localparam logic [9:0] WORD_BLOCK_HI = 10'h007;
  localparam logic [9:0] WORD_STALL_LO = 10'h008;
  localparam logic [9:0] WORD_STALL_HI = 10'h009;

  localparam logic [31:0] ID_VALUE = {ID_REVISION, 8'(WINDOW), 8'(BANKS), 8'(LANES)};

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_REQUEST,
    CLEAR_RELEASE
  } clear_state_t;

  logic               reset;
  logic               transfer;
  logic               read_taken;
  logic [9:0]         word;
  logic               ctrl_write;
  logic               clear_write;
  logic               enable_next;
  logic               clear_ack;
  logic               snap_req;
  logic               error_level;
  logic               busy_level;
  logic               clk_reset_level;
  clear_state_t       clear_state;
  clear_state_t       clear_state_next;
  logic               clear_pending;
  logic               clear_seen;
  logic               capture;
  logic               drop_next;
  logic               mirror_valid;
  logic               counters_visible;
  logic [COUNT_W-1:0] pass_mirror;
  logic [COUNT_W-1:0] block_mirror;
  logic [COUNT_W-1:0] stall_mirror;
  logic [COUNT_W-1:0] pass_shown;
  logic [COUNT_W-1:0] block_shown;
  logic [COUNT_W-1:0] stall_shown;
  logic [15:0]        pass_high;
  logic [15:0]        block_high;
  logic [15:0]        stall_high;
  logic [31:0]        read_value;

  assign reset = ~hresetn;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // crossings from clk
  spmv_cdc_sync #(.WIDTH(2)) handshake_sync (
    .clk(hclk),
    .rst(reset),
    .d({clear_ack_raw, snap_req_raw}),
    .q({clear_ack, snap_req})
  );

  // The status levels are synchronized without reset, so STATUS is live in the first cycle after
  // hresetn instead of showing the reset value for two cycles.
  spmv_cdc_sync #(.WIDTH(3)) status_sync (
    .clk(hclk),
    .rst(1'b0),
    .d({error_raw, clk_reset_raw, busy_raw}),
    .q({error_level, clk_reset_level, busy_level})
  );

  // address phase
  assign transfer = hsel & hready & htrans[1];
  assign read_taken = transfer & ~hwrite;
  assign word = haddr[11:2];

  always_ff @(posedge hclk) begin
    if (reset) begin
      ctrl_write <= 1'b0;
    end else begin
      ctrl_write <= transfer & hwrite & (word == WORD_CTRL);
    end
  end

  // data phase
  assign clear_write = ctrl_write & hwdata[1];
  assign enable_next = ctrl_write ? hwdata[0] : enable_out;

  always_ff @(posedge hclk) begin
    if (reset) begin
      enable_out <= 1'b0;
    end else begin
      enable_out <= enable_next;
    end
  end

  // clear handshake
  assign clear_pending = clear_state != CLEAR_IDLE;
  assign clear_seen = (clear_state == CLEAR_REQUEST) & clear_ack;

  always_comb begin
    clear_state_next = clear_state;
    case (clear_state)
      CLEAR_IDLE: begin
        if (clear_write && clear_ack) begin
          clear_state_next = CLEAR_WAIT;
        end else if (clear_write) begin
          clear_state_next = CLEAR_REQUEST;
        end
      end
      CLEAR_WAIT: begin
        if (!clear_ack) begin
          clear_state_next = CLEAR_REQUEST;
        end
      end
      CLEAR_REQUEST: begin
        if (clear_ack) begin
          clear_state_next = CLEAR_RELEASE;
        end
      end
      CLEAR_RELEASE: begin
        if (!clear_ack) begin
          clear_state_next = CLEAR_IDLE;
        end
      end
      default: begin
        clear_state_next = CLEAR_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      clear_state <= CLEAR_IDLE;
      clear_req_out <= 1'b0;
    end else begin
      clear_state <= clear_state_next;
      clear_req_out <= clear_state_next == CLEAR_REQUEST;
    end
  end

  // snapshot capture
  assign capture = snap_req & ~snap_ack_out;

  always_ff @(posedge hclk) begin
    if (reset) begin
      snap_ack_out <= 1'b0;
    end else if (capture) begin
      snap_ack_out <= 1'b1;
    end else if (!snap_req) begin
      snap_ack_out <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (capture) begin
      {stall_mirror, block_mirror, pass_mirror} <= snap_data_raw;
    end
  end

  // mirror validity
  // The snapshot in flight when the clk domain clears may hold pre-clear counts and can still arrive
  // after the acknowledge is seen, so the first capture after the acknowledge is dropped. The same
  // holds after hresetn, which may have cut a clear that the clk domain still carried out. A capture
  // during a clk reset never validates, and the minimum reset length lets every request from before
  // the reset fall before CLK_RESET does.
  always_ff @(posedge hclk) begin
    if (reset) begin
      drop_next <= 1'b1;
    end else if (clear_seen) begin
      drop_next <= 1'b1;
    end else if (capture) begin
      drop_next <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      mirror_valid <= 1'b0;
    end else if (clear_write || clk_reset_level) begin
      mirror_valid <= 1'b0;
    end else if (capture && !drop_next && (clear_state == CLEAR_IDLE || clear_state == CLEAR_RELEASE)) begin
      mirror_valid <= 1'b1;
    end
  end

  assign counters_visible = mirror_valid & ~clear_pending & ~clear_write & ~clk_reset_level;
  assign pass_shown = counters_visible ? pass_mirror : '0;
  assign block_shown = counters_visible ? block_mirror : '0;
  assign stall_shown = counters_visible ? stall_mirror : '0;

  // high halves from the last low read
  always_ff @(posedge hclk) begin
    if (reset || clear_write || clk_reset_level) begin
      pass_high <= '0;
      block_high <= '0;
      stall_high <= '0;
    end else if (read_taken) begin
      if (word == WORD_PASS_LO) begin
        pass_high <= pass_shown[47:32];
      end
      if (word == WORD_BLOCK_LO) begin
        block_high <= block_shown[47:32];
      end
      if (word == WORD_STALL_LO) begin
        stall_high <= stall_shown[47:32];
      end
    end
  end

  // read data
  always_comb begin
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CTRL: read_value = {31'b0, enable_next};
      WORD_STATUS: read_value = {28'b0, clear_pending | clear_write, error_level, clk_reset_level, busy_level};
      WORD_PASS_LO: read_value = pass_shown[31:0];
      WORD_PASS_HI: read_value = {16'b0, counters_visible ? pass_high : 16'b0};
      WORD_BLOCK_LO: read_value = block_shown[31:0];
      WORD_BLOCK_HI: read_value = {16'b0, counters_visible ? block_high : 16'b0};
      WORD_STALL_LO: read_value = stall_shown[31:0];
      WORD_STALL_HI: read_value = {16'b0, counters_visible ? stall_high : 16'b0};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (reset || !read_taken) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_value;
    end
  end

endmodule
