// Clock gate checks bound into the design for tests/sim/clock_gates.py
`timescale 1ns / 1ps

package clock_gate_checks;
  bit scan_mode = 1'b0;
  int gates = 0;
  // gates that ran with scan_en high while their enable was low
  int scan_gates = 0;
  int scan_cycles = 0;
  int failures = 0;
endpackage

// The gated clock must rise in every cycle where the enable or scan_en is high, and in no other. The enables
// come from clk registers and the bench moves scan_en a tenth of a period after the rising edge, so both are
// steady from the falling edge until the rising edge that the cell's latch lets through.
module clock_gate_monitor (
  input wire clock,
  input wire enable,
  input wire gated
);

  string name;
  int rises = 0;
  bit sampled = 1'b0;
  bit scan = 1'b0;
  logic enabled;
  bit scan_seen = 1'b0;
  bit reported = 1'b0;

  initial begin
    name = $sformatf("%m");
    clock_gate_checks::gates++;
  end

  always @(posedge gated) rises++;

  task automatic report(string message);
    clock_gate_checks::failures++;
    if (!reported) $display("BENCH FAIL: clock gate %s: %s (%0.3f ns)", name, message, $realtime);
    reported = 1'b1;
  endtask

  always @(negedge clock) begin
    if (sampled) begin
      if (enabled === 1'b0 && !scan && rises != 0) report("gated clock rose while its enable and scan_en were low");
      if (enabled === 1'b1 && !scan && rises == 0) report("gated clock stayed low while its enable was high");
      if (scan && rises == 0) report("gated clock stayed low while scan_en was high");
      if (scan && enabled === 1'b0 && rises != 0 && !scan_seen) begin
        scan_seen = 1'b1;
        clock_gate_checks::scan_gates++;
      end
    end
    rises = 0;
    scan = clock_gate_checks::scan_mode;
    enabled = enable;
    sampled = 1'b1;
  end

endmodule

// scan_en as the top's port sees it, and the tally at the end of the run
module clock_gate_summary
  import spmv_pkg::*;
(
  input wire clk,
  input wire scan_en
);

  // one gate per window slot, lane, reduction, input FIFO entry (4) and output FIFO entry (16), and one each
  // for the x write data, the held index beat and the counter snapshot
  localparam int EXPECTED = WINDOW + LANES + 2 + 4 + 16 + 3;

  always @(scan_en) clock_gate_checks::scan_mode = scan_en === 1'b1;

  always @(negedge clk) begin
    if (clock_gate_checks::scan_mode) clock_gate_checks::scan_cycles++;
  end

  final begin
    $display("clock gates: %0d checked, %0d expected, %0d ran in %0d cycles with scan_en", clock_gate_checks::gates,
             EXPECTED, clock_gate_checks::scan_gates, clock_gate_checks::scan_cycles);
    if (clock_gate_checks::gates != EXPECTED) $display("BENCH FAIL: %0d clock gates found", clock_gate_checks::gates);
    if (clock_gate_checks::scan_cycles > 0 && clock_gate_checks::scan_gates != clock_gate_checks::gates)
      $display("BENCH FAIL: %0d of %0d clock gates ran while scan_en was high", clock_gate_checks::scan_gates,
               clock_gate_checks::gates);
    if (clock_gate_checks::failures > 0) $display("BENCH FAIL: %0d clock gate cycles failed", clock_gate_checks::failures);
  end

endmodule

bind ICGx1_ASAP7_75t_R clock_gate_monitor gate_monitor (
  .clock(CLK),
  .enable(ENA),
  .gated(GCLK)
);

bind loden_spmv clock_gate_summary gate_summary (
  .clk(clk),
  .scan_en(scan_en)
);
