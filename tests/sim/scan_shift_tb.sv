`timescale 1ps/1ps
// Scan shift harness for the stitched netlist, both clocks at 5 ns with scan_en held at 1
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD_PS = 5000;
  localparam int DRIVE_PS = 1000;

  // ON_HCLK, EDGES, SNAPSHOT_FROM, SNAPSHOT_EDGES, pauses and show_state()
  `include "scan_chains.svh"

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [255:0] s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  loden_spmv dut (.*);

  // scan_in bits for each edge of a chain's own clock
  logic [CHAINS-1:0] pattern [EDGES];
  string pattern_file;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file)) begin
      $display("SCAN_SHIFT ERROR no +patterns file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    scan_in = pattern[0];
  end

  // clocks, each stopped for a few periods at its own time
  int periods = 0;

  initial begin
    #(DRIVE_PS);
    forever begin
      #(PERIOD_PS / 2 - DRIVE_PS);
      clk = !(periods >= CLK_PAUSE_AT && periods < CLK_PAUSE_AT + CLK_PAUSE);
      hclk = !(periods >= HCLK_PAUSE_AT && periods < HCLK_PAUSE_AT + HCLK_PAUSE);
      #(PERIOD_PS / 2);
      clk = 1'b0;
      hclk = 1'b0;
      periods++;
      #(DRIVE_PS);
    end
  end

  // Each chain records scan_out before every edge of its own clock, then takes its next scan_in bit.
  logic observed [CHAINS][EDGES];
  int   edges [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    wire chain_clock = ON_HCLK[chain] ? hclk : clk;

    always @(posedge chain_clock) begin
      if (edges[chain] < EDGES) begin
        observed[chain][edges[chain]] = scan_out[chain];
        if (edges[chain] >= SNAPSHOT_FROM && edges[chain] < SNAPSHOT_FROM + SNAPSHOT_EDGES) begin
          show_state(chain, edges[chain]);
        end
        edges[chain]++;
        #(DRIVE_PS);
        if (edges[chain] < EDGES) begin
          scan_in[chain] = pattern[edges[chain]][chain];
        end
      end
    end
  end

  // report
  initial begin
    wait (periods >= EDGES + CLK_PAUSE + HCLK_PAUSE + 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("OUT %0d ", chain);
      for (int index = 0; index < EDGES; index++) begin
        $write("%b", observed[chain][index]);
      end
      $write("\n");
    end
    $display("SCAN_SHIFT DONE");
    $finish;
  end

endmodule
