// Behavioural model of the 256x32 single-port SRAM macro for simulation
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  // A write replaces the word and the read port shows the old one. Read data holds while ce_in is low.
  // An unknown enable or address corrupts whatever the access could have written.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(we_in) && !$isunknown(addr_in)) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int word = 0; word < 256; word++) begin
            memory[word] <= 'x;
          end
        end else begin
          memory[addr_in] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
