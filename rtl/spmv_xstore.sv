// x store: eight banks behind one set of bank address registers
// Reads from the arbiter and x writes from the unpacker share the address registers, so a write can
// never pass a read issued before it. The unpacker takes an x beat only while the window holds no block,
// so the arbiter issues no read in a cycle with a write.
module spmv_xstore
  import spmv_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,
  input  logic [BANKS-1:0]                 read_enable,
  input  logic [BANKS*$clog2(XWORDS)-1:0]  read_address,
  input  logic                             write_enable,
  input  logic [$clog2(XWORDS)-1:0]        write_address,
  input  logic [BANKS*32-1:0]              write_data,
  output logic [BANKS*32-1:0]              read_data
);

  localparam int ADDR_W = $clog2(XWORDS);

  // Bank address registers
  logic [BANKS-1:0]  chip_enable_q;
  logic              write_enable_q;
  logic [ADDR_W-1:0] address_q [BANKS];
  logic [31:0]       write_data_q [BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable_q <= '0;
      write_enable_q <= 1'b0;
    end else begin
      chip_enable_q <= read_enable | {BANKS{write_enable}};
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (write_enable) begin
        address_q[bank] <= write_address;
      end else begin
        address_q[bank] <= read_address[bank*ADDR_W +: ADDR_W];
      end
    end
  end

  // Write data on its own clock gate, open only while x is written
  logic write_clk;

  spmv_clock_gate write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_data_q[bank] <= write_data[bank*32 +: 32];
    end
  end

  // Banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank
    spmv_sram_bank sram_bank (
      .clk(clk),
      .chip_enable(chip_enable_q[bank]),
      .write_enable(write_enable_q),
      .address(address_q[bank]),
      .write_data(write_data_q[bank]),
      .read_data(read_data[bank*32 +: 32])
    );
  end

endmodule
