`timescale 1ps/1ps
// Four-state reset harness: unknown inputs and state, both resets at their minimum length
module reset_x_tb;

  // settings
  int clk_period_ps = 833;
  int hclk_period_ps = 1667;
  int hclk_offset_ps = 300;
  int release_offset_ps = 211;
  int drive_delay_ps = 100;
  int unknown_cycles = 4;

  // minimum reset lengths (loden-spmv interface, Resets)
  int rst_clk_edges = 16;
  int rst_hclk_edges = 8;
  int hreset_edges = 4;
  int idle_cycles = 400;
  int together = 0;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'bx;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;
  logic [255:0] s_axis_tdata = 'x;
  logic [1:0]   s_axis_tuser = 'x;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tvalid = 1'bx;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'bx;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'bx;
  logic [11:0]  haddr = 'x;
  logic [1:0]   htrans = 'x;
  logic         hwrite = 1'bx;
  logic [2:0]   hsize = 'x;
  logic [31:0]  hwdata = 'x;
  logic         hready = 1'bx;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  loden_spmv dut (.*);

  // clocks
  int clk_edges = 0;
  int hclk_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge hclk) hclk_edges++;

  // unknown-value tally per output
  localparam int OUTPUTS = 8;
  string output_name [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata",
                                   "scan_out", "hreadyout", "hresp", "hrdata"};
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  longint first_unknown_ps [OUTPUTS];

  task automatic sample(input int index, input logic unknown);
    samples[index]++;
    if (unknown) begin
      if (unknowns[index] == 0) begin
        first_unknown_ps[index] = $time;
      end
      unknowns[index]++;
    end
  endtask

  // The port registers reset on the third clk edge after rst_n falls, the rest of the engine one edge later.
  always @(negedge clk) begin
    if (clk_edges >= 3) begin
      sample(0, $isunknown(s_axis_tready));
      sample(1, $isunknown(m_axis_tvalid));
    end
    if (clk_edges >= 4) begin
      sample(2, $isunknown(m_axis_tlast));
      sample(4, $isunknown(scan_out));
      if (m_axis_tvalid === 1'b1) begin
        sample(3, $isunknown(m_axis_tdata));
      end
    end
  end

  // hrdata is judged only in the data phase of a read.
  logic        read_data_phase = 1'b0;
  logic [11:0] read_address;

  always @(posedge hclk) begin
    read_data_phase <= hsel === 1'b1 && hready === 1'b1 && htrans === 2'b10 && hwrite === 1'b0;
    read_address <= haddr;
  end

  always @(negedge hclk) begin
    if (hclk_edges >= 1) begin
      sample(5, $isunknown(hreadyout));
      sample(6, $isunknown(hresp));
    end
    if (read_data_phase) begin
      sample(7, $isunknown(hrdata));
      $display("read 0x%03h = 0x%08h at %0d ps", read_address, hrdata, $time);
    end
  end

  // AHB-Lite master
  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hready = 1'b1;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
  endtask

  task automatic ahb_address(input logic [11:0] address, input logic write);
    @(posedge hclk);
    #(drive_delay_ps);
    hwdata = 'x;
    hsel = 1'b1;
    htrans = 2'b10;
    hready = 1'b1;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
  endtask

  task automatic ahb_end(input logic [31:0] write_data);
    @(posedge hclk);
    #(drive_delay_ps);
    ahb_idle();
    hwdata = write_data;
    @(posedge hclk);
    #(drive_delay_ps);
    hwdata = 'x;
  endtask

  task automatic ahb_read_all();
    for (int offset = 'h000; offset <= 'h024; offset += 4) begin
      ahb_address(12'(offset), 1'b0);
    end
    ahb_address(12'h800, 1'b0);
    ahb_end('x);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // stimulus
  initial begin
    void'($value$plusargs("hclk_offset_ps=%d", hclk_offset_ps));
    void'($value$plusargs("release_offset_ps=%d", release_offset_ps));
    void'($value$plusargs("unknown_cycles=%d", unknown_cycles));
    void'($value$plusargs("rst_clk_edges=%d", rst_clk_edges));
    void'($value$plusargs("rst_hclk_edges=%d", rst_hclk_edges));
    void'($value$plusargs("hreset_edges=%d", hreset_edges));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("together=%d", together));

    fork
      forever begin
        #(clk_period_ps - clk_period_ps / 2);
        clk = 1'b1;
        #(clk_period_ps / 2);
        clk = 1'b0;
      end
      begin
        #(hclk_offset_ps);
        forever begin
          hclk = 1'b1;
          #(hclk_period_ps - hclk_period_ps / 2);
          hclk = 1'b0;
          #(hclk_period_ps / 2);
        end
      end
    join_none

    // Neighbours drive their idle values once their own resets have acted.
    fork
      begin
        clk_cycles(unknown_cycles);
        #(drive_delay_ps);
        scan_en = 1'b0;
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b1;
        @(posedge hclk);
        #(drive_delay_ps);
        ahb_idle();
      end
      begin
        wait (clk_edges >= rst_clk_edges && hclk_edges >= rst_hclk_edges);
        #(release_offset_ps);
        rst_n = 1'b1;
        $display("rst_n released at %0d ps after %0d clk and %0d hclk edges", $time, clk_edges, hclk_edges);
      end
      begin
        if (together != 0) begin
          wait (rst_n === 1'b1);
          @(posedge hclk);
        end else begin
          wait (hclk_edges >= hreset_edges);
        end
        #(drive_delay_ps);
        hresetn = 1'b1;
        $display("hresetn released at %0d ps after %0d hclk edges", $time, hclk_edges);

        // STATUS in the first cycle after hresetn
        ahb_address(12'h008, 1'b0);
        ahb_end('x);
      end
    join

    clk_cycles(idle_cycles);
    ahb_read_all();

    ahb_address(12'h004, 1'b1);
    ahb_end(32'h0000_0001);
    clk_cycles(50);
    ahb_read_all();
    clk_cycles(10);
    $display("s_axis_tready with ENABLE set: %b", s_axis_tready);

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("CHECK %s samples %0d unknown %0d first_ps %0d", output_name[index], samples[index],
               unknowns[index], unknowns[index] != 0 ? first_unknown_ps[index] : -1);
    end
    $display("RESET_X DONE at %0d ps", $time);
    $finish;
  end

  // watchdog
  initial begin
    #(50_000_000);
    $display("RESET_X TIMEOUT");
    $finish;
  end

endmodule
