// Self-checking top-level testbench for loden_spmv
`timescale 1ns / 1ps

module loden_spmv_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_RESULTS = 2048;
  localparam int MAX_PASSES = 64;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] PASS_LO = 12'h010;
  localparam logic [11:0] PASS_HI = 12'h014;
  localparam logic [11:0] BLOCK_LO = 12'h018;
  localparam logic [11:0] BLOCK_HI = 12'h01C;
  localparam logic [11:0] STALL_LO = 12'h020;
  localparam logic [11:0] STALL_HI = 12'h024;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] CLK_RESET = 32'h2;
  localparam logic [31:0] ERROR = 32'h4;
  localparam logic [31:0] CLEAR_PENDING = 32'h8;

  localparam int FLAG_ERROR = 1;
  localparam int FLAG_ERROR_UNCHECKED = 2;
  localparam int FLAG_SELF_CONTAINED = 4;

  localparam int MARK_HOLD_SINK = 1;
  localparam int MARK_RESET_POINT = 2;
  localparam int MARK_ROW_END = 3;
  localparam int MARK_MEASURE = 4;
  localparam int MARK_X_KEPT = 5;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STRETCHES = 2;

  localparam real HCLK_PERIOD_NS = 1.667;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  loden_spmv dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bookkeeping
  string test_name;
  int errors = 0;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;
  real clk_period_ns = 0.833;
  bit monitors_on = 1'b0;
  bit trace = 1'b0;
  logic trace_ready;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL: %s (%0.3f ns, clk cycle %0d)", message, $realtime, clk_cycle);
    if (errors == 20) begin
      $display("BENCH FAIL: too many errors, stopping");
      $finish;
    end
  endtask

  // random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = next_random();
    return value;
  endfunction

  // clocks
  initial begin : clocks
    int high_ps;
    int low_ps;
    int hclk_phase_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.833;
    high_ps = int'(clk_period_ns * 1000.0) / 2;
    low_ps = int'(clk_period_ns * 1000.0) - high_ps;
    hclk_phase_ps = 137;
    fork
      forever begin
        #(low_ps / 1000.0) clk = 1'b1;
        #(high_ps / 1000.0) clk = 1'b0;
      end
      begin
        // the hclk period is not a multiple of clk's, so its edges walk across the clk cycle
        #(hclk_phase_ps / 1000.0);
        forever begin
          #0.833 hclk = 1'b1;
          #0.834 hclk = 1'b0;
        end
      end
    join_none
  end

  // test cases
  logic [271:0] beat_memory [MAX_BEATS];
  logic [83:0] result_memory [MAX_RESULTS];
  logic [191:0] pass_memory [MAX_PASSES + 1];
  int pass_count;
  int pass_beat_start [MAX_PASSES];
  int pass_beat_count [MAX_PASSES];
  int pass_result_start [MAX_PASSES];
  int pass_result_count [MAX_PASSES];
  int pass_blocks [MAX_PASSES];
  int pass_flags [MAX_PASSES];

  task automatic load_case(string name);
    string folder = "tests/cases/";
    for (int i = 0; i <= MAX_PASSES; i++) pass_memory[i] = 'x;
    $readmemh({folder, name, ".beats.hex"}, beat_memory);
    $readmemh({folder, name, ".results.hex"}, result_memory);
    $readmemh({folder, name, ".passes.hex"}, pass_memory);
    if ($isunknown(pass_memory[0]) || pass_memory[0][191:160] == 0 || pass_memory[0][191:160] > MAX_PASSES) begin
      fail({"cannot read case ", name});
      $finish;
    end
    pass_count = int'(pass_memory[0][191:160]);
    previous_pass = -1;
    foreach (pass_first_taken[p]) begin
      pass_first_taken[p] = 1'b0;
      pass_first_cycle[p] = 0;
      pass_tlast_taken[p] = 1'b0;
      pass_results_seen[p] = 0;
    end
    for (int p = 0; p < pass_count; p++) begin
      pass_beat_start[p] = int'(pass_memory[p + 1][191:160]);
      pass_beat_count[p] = int'(pass_memory[p + 1][159:128]);
      pass_result_start[p] = int'(pass_memory[p + 1][127:96]);
      pass_result_count[p] = int'(pass_memory[p + 1][95:64]);
      pass_blocks[p] = int'(pass_memory[p + 1][63:32]);
      pass_flags[p] = int'(pass_memory[p + 1][31:0]);
      if ($isunknown(pass_memory[p + 1]) || beat_memory[pass_beat_start[p] + pass_beat_count[p] - 1][258] !== 1'b1) begin
        fail($sformatf("case %s pass %0d is unreadable", name, p));
        $finish;
      end
    end
    $display("case %s: %0d passes", name, pass_count);
  endtask

  // source
  int source_plan [$];
  bit source_abort = 1'b0;
  bit source_active = 1'b0;
  int source_pass = -1;
  int source_beat = -1;
  int source_mark = 0;
  int source_gap_percent = 0;
  int presented_pass = -1;
  int presented_beat = -1;
  int presented_mark = 0;
  longint beat_taken_cycle [MAX_BEATS];

  // sink
  int expected_result [$];
  int expected_pass [$];
  int sink_mode = SINK_READY;
  int sink_ready_percent = 50;
  bit sink_hold = 1'b0;
  int sink_run = 0;
  bit sink_run_ready = 1'b1;
  bit sink_run_random = 1'b0;
  int results_checked = 0;

  // per pass, as seen at the ports
  bit pass_first_taken [MAX_PASSES];
  longint pass_first_cycle [MAX_PASSES];
  bit pass_tlast_taken [MAX_PASSES];
  int pass_results_seen [MAX_PASSES];

  // expected counters since the last clk reset or clear
  int expect_passes = 0;
  longint expect_blocks = 0;
  bit expect_error = 1'b0;
  bit error_unknown = 1'b0;
  bit counters_known = 1'b1;
  longint zero_cycle = 0;

  // throughput
  int measure_marks = 0;
  longint measure_start = 0;
  longint measure_blocks = 0;
  real measured_rate [2];
  int measured_count = 0;
  int tready_low_run = 0;
  int tready_low_longest = 0;

  // reset tracking at the clk edges
  int edges_low = 0;
  int edges_high = 1000;

  // Sources drive their ports a tenth of a clk period after the edge, as a register's
  // clock-to-output would. The simulator runs a nonblocking assignment in a task as a
  // blocking one, so a drive at the edge itself races the design's registers, and the
  // race resolves differently from one netlist to the next.
  task automatic source_delay();
    #(clk_period_ns / 10.0);
  endtask

  task automatic present_beat(int index, int pass);
    logic [271:0] word = beat_memory[index];
    source_delay();
    s_axis_tdata <= word[255:0];
    s_axis_tuser <= word[257:256];
    s_axis_tlast <= word[258];
    s_axis_tvalid <= 1'b1;
    presented_pass <= pass;
    presented_beat <= index;
    presented_mark <= int'(word[271:268]);
  endtask

  task automatic source_idle();
    source_delay();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= random_wide();
    s_axis_tuser <= 2'(next_random());
    s_axis_tlast <= 1'(next_random());
  endtask

  int previous_pass = -1;

  task automatic send_pass(int pass);
    int first = pass_beat_start[pass];
    if ((pass_flags[pass] & FLAG_SELF_CONTAINED) == 0 && pass != previous_pass + 1)
      fail($sformatf("pass %0d needs the x of pass %0d but follows pass %0d", pass, pass - 1, previous_pass));
    previous_pass = pass;
    for (int beat = 0; beat < pass_beat_count[pass]; beat++) begin
      logic [271:0] word = beat_memory[first + beat];
      int idle = int'(word[267:260]);
      source_beat = beat;
      source_mark = int'(word[271:268]);
      if (source_gap_percent > 0 && chance(source_gap_percent)) idle += 1 + below(4);
      if (idle > 0) begin
        source_idle();
        repeat (idle) begin
          @(posedge clk);
          if (source_abort) break;
        end
      end
      if (source_abort) break;
      if (beat == 0) begin
        for (int r = 0; r < pass_result_count[pass]; r++) begin
          expected_result.push_back(pass_result_start[pass] + r);
          expected_pass.push_back(pass);
        end
        pass_first_taken[pass] = 1'b0;
        pass_tlast_taken[pass] = 1'b0;
        pass_results_seen[pass] = 0;
        for (int b = first; b < first + pass_beat_count[pass]; b++) beat_taken_cycle[b] = -1;
      end
      present_beat(first + beat, pass);
      do @(clk_sampled); while (!sampled_s_taken && !source_abort);
      if (!sampled_s_taken) break;
    end
  endtask

  initial begin : source
    forever begin
      while (source_plan.size() == 0 || source_abort) begin
        source_active = 1'b0;
        source_idle();
        @(posedge clk);
      end
      source_pass = source_plan.pop_front();
      source_active = 1'b1;
      send_pass(source_pass);
      source_mark = 0;
    end
  end

  function automatic bit sink_next();
    if (sink_hold) return 1'b0;
    case (sink_mode)
      SINK_RANDOM: return chance(sink_ready_percent);
      SINK_STRETCHES: begin
        if (sink_run == 0) begin
          int kind = below(10);
          sink_run_random = 1'b0;
          if (kind < 3) begin
            sink_run = 100 + below(500);
            sink_run_ready = 1'b0;
          end else if (kind < 6) begin
            sink_run = 10 + below(90);
            sink_run_ready = 1'b1;
          end else begin
            sink_run = 20 + below(60);
            sink_run_random = 1'b1;
          end
        end
        sink_run--;
        return sink_run_random ? chance(50) : sink_run_ready;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic int index_blocks(logic [255:0] data);
    int count = 0;
    for (int entry = 0; entry < 16; entry++) count += data[16 * entry + 12] ? 0 : 1;
    return count;
  endfunction

  // clk edge monitor: handshakes, results, reset rules, throughput
  // Tasks read the port values sampled here after clk_sampled, because a process resumed by
  // a clock edge may already see the outputs that the edge updated.
  event clk_sampled;
  bit sampled_s_taken = 1'b0;
  logic sampled_tready;
  int sampled_mark = 0;
  logic [63:0] held_data;
  logic held_last;
  bit held = 1'b0;

  always @(posedge clk) begin : clk_monitor
    bit s_taken;
    bit m_taken;
    bit in_reset;
    clk_cycle++;
    s_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    m_taken = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

    // stream ports while the engine is in reset
    if (rst_n === 1'b0) begin
      edges_low++;
      edges_high = 0;
    end else begin
      if (edges_high < 1000) edges_high++;
      edges_low = 0;
    end
    in_reset = rst_n !== 1'b1 || edges_high <= 4;
    if (monitors_on && ((rst_n === 1'b0 && edges_low >= 4) || (rst_n === 1'b1 && edges_high <= 4))) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not 0 while the engine is in reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not 0 while the engine is in reset");
    end

    // handshake trace with +trace
    if (trace) begin
      if (s_taken) $display("trace %0d s pass %0d user %0d last %b data %h", clk_cycle, presented_pass, s_axis_tuser,
                            s_axis_tlast, s_axis_tdata[63:0]);
      if (m_taken) $display("trace %0d m data %h last %b", clk_cycle, m_axis_tdata, m_axis_tlast);
      if (s_axis_tready !== trace_ready) $display("trace %0d tready %b valid %b", clk_cycle, s_axis_tready, s_axis_tvalid);
      trace_ready = s_axis_tready;
    end

    // input side
    if (s_taken && monitors_on) begin
      if (presented_beat >= 0) beat_taken_cycle[presented_beat] = clk_cycle;
      if (presented_pass >= 0 && !pass_first_taken[presented_pass]) begin
        pass_first_taken[presented_pass] = 1'b1;
        pass_first_cycle[presented_pass] = clk_cycle;
      end
      if (s_axis_tuser == 2'd1 && measure_marks == 1) measure_blocks += index_blocks(s_axis_tdata);
      if (presented_mark == MARK_MEASURE) begin
        if (measure_marks == 0) begin
          measure_start = clk_cycle;
          measure_blocks = index_blocks(s_axis_tdata);
          measure_marks = 1;
        end else begin
          measure_blocks -= index_blocks(s_axis_tdata);
          if (measured_count < 2) measured_rate[measured_count] = real'(measure_blocks) / real'(clk_cycle - measure_start);
          measured_count++;
          measure_marks = 0;
        end
      end
      if (s_axis_tlast === 1'b1 && presented_pass >= 0) begin
        pass_tlast_taken[presented_pass] = 1'b1;
        if (!in_reset) begin
          if (pass_first_cycle[presented_pass] <= zero_cycle) counters_known = 1'b0;
          expect_passes++;
          expect_blocks += pass_blocks[presented_pass];
          if ((pass_flags[presented_pass] & FLAG_ERROR) != 0) expect_error = 1'b1;
          if ((pass_flags[presented_pass] & FLAG_ERROR_UNCHECKED) != 0) error_unknown = 1'b1;
        end
      end
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1 && rst_n === 1'b1) begin
      tready_low_run++;
      if (tready_low_run > tready_low_longest) tready_low_longest = tready_low_run;
    end else begin
      tready_low_run = 0;
    end

    // output side
    if (m_taken && monitors_on) begin
      logic [83:0] expected;
      longint release_cycle;
      int pass;
      int index;
      if (expected_result.size() == 0) begin
        fail($sformatf("unexpected result beat %h last %b", m_axis_tdata, m_axis_tlast));
      end else begin
        index = expected_result.pop_front();
        pass = expected_pass.pop_front();
        expected = result_memory[index];
        if (m_axis_tdata !== expected[63:0] || m_axis_tlast !== expected[64])
          fail($sformatf("pass %0d result %0d: got %h last %b, expected %h last %b", pass,
                         index - pass_result_start[pass], m_axis_tdata, m_axis_tlast, expected[63:0], expected[64]));
        // the newest result is held until the next one is ready or TLAST has been taken
        release_cycle = beat_taken_cycle[pass_beat_start[pass] + int'(expected[83:68])];
        if (release_cycle < 0 || release_cycle >= clk_cycle)
          fail($sformatf("pass %0d result %0d left before input beat %0d released it", pass,
                         index - pass_result_start[pass], expected[83:68]));
        results_checked++;
        pass_results_seen[pass]++;
      end
    end
    if (held && monitors_on && !in_reset && rst_n === 1'b1) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before its beat was taken");
      else if (m_axis_tdata !== held_data || m_axis_tlast !== held_last) fail("m_axis beat changed while stalled");
    end
    held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;

    m_axis_tready <= sink_next();
    sampled_s_taken = s_taken;
    sampled_tready = s_axis_tready;
    sampled_mark = s_taken ? presented_mark : 0;
    -> clk_sampled;
  end

  // ready and valid outputs change only right after clk edges
  realtime last_clk_edge = 0;
  always @(posedge clk) last_clk_edge = $realtime;

  always @(s_axis_tready or m_axis_tvalid) begin
    if (monitors_on && $realtime != last_clk_edge)
      fail($sformatf("s_axis_tready or m_axis_tvalid changed %0.3f ns after a clk edge", $realtime - last_clk_edge));
  end

  initial begin : sampled_monitor
    logic ready_after;
    logic valid_after;
    wait (monitors_on);
    forever begin
      @(posedge clk);
      #0.001;
      ready_after = s_axis_tready;
      valid_after = m_axis_tvalid;
      #(clk_period_ns / 2.0 - 0.002);
      if (monitors_on && (s_axis_tready !== ready_after || m_axis_tvalid !== valid_after))
        fail("s_axis_tready or m_axis_tvalid changed in the middle of a clk cycle");
      #(clk_period_ns / 2.0 - 0.002);
      if (monitors_on && (s_axis_tready !== ready_after || m_axis_tvalid !== valid_after))
        fail("s_axis_tready or m_axis_tvalid changed just before a clk edge");
    end
  end

  // AHB-Lite master
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_transfer;

  ahb_transfer ahb_queue [$];
  logic [31:0] ahb_read_data [$];
  int ahb_pending = 0;
  bit ahb_decoys = 1'b0;
  bit ahb_checks = 1'b0;
  bit hresetn_release = 1'b0;
  event ahb_done;
  bit address_ours = 1'b0;
  bit address_write = 1'b0;
  bit address_decoy = 1'b0;
  logic [31:0] address_data;
  bit data_ours = 1'b0;
  bit data_write = 1'b0;
  bit data_decoy = 1'b0;
  int decoy_wait = 0;

  always @(posedge hclk) begin : ahb_master
    ahb_transfer transfer;
    hclk_cycle++;
    if (ahb_checks && (hreadyout !== 1'b1 || hresp !== 1'b0)) fail("hreadyout is not 1 or hresp is not OKAY");
    if (hresetn !== 1'b1 && !hresetn_release) begin
      hsel <= 1'b0;
      htrans <= 2'b00;
      hready <= 1'b1;
      address_ours = 1'b0;
      address_decoy = 1'b0;
      data_ours = 1'b0;
      data_decoy = 1'b0;
    end else begin
      if (hresetn_release) begin
        hresetn <= 1'b1;
        hresetn_release = 1'b0;
      end
      if (hready === 1'b1) begin
        if (data_ours) begin
          if (trace) $display("trace %0d %s %h", clk_cycle, data_write ? "write" : "read", data_write ? hwdata : hrdata);
          if (!data_write) ahb_read_data.push_back(hrdata);
          ahb_pending--;
          -> ahb_done;
        end
        data_ours = address_ours;
        data_write = address_write;
        data_decoy = address_decoy;
        hwdata <= address_ours && address_write ? address_data : next_random();
        decoy_wait = address_decoy ? below(3) : 0;

        if (ahb_queue.size() > 0 && !(ahb_decoys && chance(20))) begin
          transfer = ahb_queue.pop_front();
          hsel <= 1'b1;
          htrans <= address_ours && chance(50) ? 2'b11 : 2'b10;
          hwrite <= transfer.write;
          haddr <= ahb_decoys ? {transfer.address[11:2], 2'(next_random())} : transfer.address;
          hsize <= ahb_decoys ? 3'(below(3)) : 3'd2;
          address_ours = 1'b1;
          address_write = transfer.write;
          address_data = transfer.data;
          address_decoy = 1'b0;
        end else if (ahb_decoys && chance(50)) begin
          // a transfer to another slave, or an idle cycle to this one; neither may be taken
          address_ours = 1'b0;
          address_decoy = chance(50);
          hsel <= !address_decoy;
          htrans <= address_decoy ? 2'b10 : 2'b00;
          hwrite <= 1'b1;
          haddr <= chance(50) ? CTRL : 12'(next_random());
          hsize <= 3'd2;
        end else begin
          address_ours = 1'b0;
          address_decoy = 1'b0;
          hsel <= 1'b0;
          htrans <= 2'b00;
          hwrite <= 1'(next_random());
          haddr <= 12'(next_random());
        end
      end
      if (data_decoy && decoy_wait > 0) begin
        hready <= 1'b0;
        decoy_wait--;
      end else begin
        hready <= 1'b1;
      end
    end
  end

  task automatic ahb_push(bit write, logic [11:0] address, logic [31:0] data);
    ahb_transfer transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    ahb_queue.push_back(transfer);
    ahb_pending++;
  endtask

  // returns in the time step of the last data phase's edge
  task automatic ahb_wait();
    longint start = hclk_cycle;
    while (ahb_pending > 0) begin
      @(ahb_done or posedge hclk);
      if (hclk_cycle - start > 100) begin
        fail("AHB transfer did not complete");
        ahb_queue.delete();
        ahb_pending = 0;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_push(1'b1, address, data);
    ahb_wait();
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_push(1'b0, address, 'x);
    ahb_wait();
    data = ahb_read_data.size() > 0 ? ahb_read_data.pop_front() : 'x;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // status and counters
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int hclk_cycles, string what);
    logic [31:0] data;
    longint start = hclk_cycle;
    do begin
      reg_read(STATUS, data);
      if ((data & mask) === (value & mask)) return;
    end while (hclk_cycle - start < hclk_cycles);
    fail($sformatf("%s: STATUS is %h after %0d hclk cycles", what, data, hclk_cycles));
  endtask

  task automatic read_counter(logic [11:0] low, output longint value);
    logic [31:0] data_low;
    logic [31:0] data_high;
    reg_read(low, data_low);
    reg_read(low + 12'h4, data_high);
    if ($isunknown({data_high, data_low}) || data_high[31:16] != 0) fail($sformatf("counter at 0x%03h reads %h_%h", low, data_high, data_low));
    value = {data_high[15:0], data_low};
  endtask

  task automatic check_counters(string what);
    longint passes;
    longint blocks;
    if (!counters_known) begin
      $display("note: %s: counters not checked, a pass straddled a clear", what);
      return;
    end
    hclk_wait(34);
    read_counter(PASS_LO, passes);
    read_counter(BLOCK_LO, blocks);
    if (passes != expect_passes) fail($sformatf("%s: PASS reads %0d, expected %0d", what, passes, expect_passes));
    if (blocks != expect_blocks) fail($sformatf("%s: BLOCK reads %0d, expected %0d", what, blocks, expect_blocks));
  endtask

  task automatic read_stall(output longint stalls);
    read_counter(STALL_LO, stalls);
  endtask

  task automatic check_error(string what);
    if (error_unknown) return;
    hclk_wait(8);
    reg_expect(STATUS, expect_error ? ERROR : 0, ERROR, what);
  endtask

  task automatic zero_expected();
    expect_passes = 0;
    expect_blocks = 0;
    expect_error = 1'b0;
    error_unknown = 1'b0;
    counters_known = 1'b1;
    zero_cycle = clk_cycle;
  endtask

  task automatic clear_counters(string what);
    reg_write(CTRL, 32'h3);
    zero_expected();
    wait_status(CLEAR_PENDING, 0, 80, what);
  endtask

  // traffic
  task automatic queue_passes(int first, int count);
    for (int p = first; p < first + count; p++) source_plan.push_back(p % pass_count);
  endtask

  task automatic drain(string what, int limit = 20000);
    longint start = clk_cycle;
    while (source_plan.size() > 0 || source_active || expected_result.size() > 0) begin
      @(posedge clk);
      if (clk_cycle - start > limit) begin
        fail($sformatf("%s: traffic did not drain (%0d results outstanding)", what, expected_result.size()));
        source_plan.delete();
        source_abort = 1'b1;
        @(posedge clk);
        expected_result.delete();
        expected_pass.delete();
        source_abort = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_idle(string what);
    drain(what);
    hclk_wait(18);
    reg_expect(STATUS, 0, BUSY, {what, ": BUSY after the last result"});
  endtask

  task automatic wait_mark(int mark, int limit = 20000);
    longint start = clk_cycle;
    while (source_mark != mark) begin
      @(posedge clk);
      if (clk_cycle - start > limit) begin
        fail($sformatf("mark %0d never reached", mark));
        return;
      end
    end
  endtask

  // the value sampled at edge k is the one that edge k - 1 produced
  task automatic wait_tready(int edges, string what);
    for (int edge_count = 0; edge_count <= edges; edge_count++) begin
      @(clk_sampled);
      if (sampled_tready === 1'b1) return;
    end
    fail($sformatf("%s: s_axis_tready did not rise within %0d clk cycles", what, edges));
  endtask

  task automatic expect_tready_low(int cycles, string what);
    repeat (cycles) begin
      @(clk_sampled);
      if (sampled_tready !== 1'b0) begin
        fail($sformatf("%s: s_axis_tready rose", what));
        return;
      end
    end
  endtask

  task automatic enable(string what);
    reg_write(CTRL, 32'h1);
    wait_tready(8, what);
  endtask

  // resets
  task automatic engine_reset_begin();
    source_abort = 1'b1;
    rst_n = 1'b0;
    zero_expected();
  endtask

  task automatic engine_reset_end();
    expected_result.delete();
    expected_pass.delete();
    rst_n = 1'b1;
    source_abort = 1'b0;
  endtask

  // shortest rst_n: 16 clk cycles and 8 hclk cycles
  task automatic engine_reset();
    engine_reset_begin();
    fork
      clk_wait(16);
      hclk_wait(8);
    join
    #((1 + below(40)) / 1000.0);
    engine_reset_end();
  endtask

  // both resets for the shortest rst_n, rst_n released up to lag_ps after hresetn
  task automatic both_resets(int lag_ps);
    engine_reset_begin();
    hresetn = 1'b0;
    fork
      clk_wait(16);
      hclk_wait(8);
    join
    hresetn_release = 1'b1;
    @(posedge hclk);
    #0.001;
    if (lag_ps > 0) #(real'(below(lag_ps)) / 1000.0);
    engine_reset_end();
  endtask

  // shortest hresetn: 4 hclk cycles, asserted and released after hclk edges, optionally with
  // a write of CTRL in the first cycle after release, read back
  task automatic register_reset(bit write_first = 1'b0, logic [31:0] value = 32'h1);
    @(posedge hclk);
    source_delay();
    hresetn <= 1'b0;
    hclk_wait(3);
    if (write_first) ahb_push(1'b1, CTRL, value);
    hresetn_release = 1'b1;
    @(posedge hclk);
    #0.001;
    if (write_first) begin
      ahb_wait();
      reg_expect(CTRL, value & 32'h1, 32'h3, "CTRL written in the first cycle after hresetn");
    end
  endtask

  // measurement
  task automatic print_lanes(output int lanes);
    logic [31:0] id;
    reg_read(ID, id);
    if (id[31:8] !== 24'h011008 || id[7:0] < 3 || id[7:0] > 6) fail($sformatf("ID reads %h", id));
    lanes = int'(id[7:0]);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic check_stalls(bit expect_zero, string what);
    longint stalls;
    read_stall(stalls);
    $display("%s: STALL %0d", what, stalls);
    if (expect_zero && stalls != 0) fail($sformatf("%s: STALL is %0d, expected 0", what, stalls));
    if (!expect_zero && stalls == 0) fail($sformatf("%s: STALL is 0", what));
  endtask

  // runs
  task automatic run_throughput(string figure, real target, bit stall_free);
    longint start_cycle = clk_cycle;
    int lanes;
    print_lanes(lanes);
    enable(figure);
    queue_passes(0, pass_count);
    wait_idle(figure);
    if (measured_count == 0) fail("throughput window not seen");
    else begin
      $display("FIGURE %s %0.4f", figure, measured_rate[0]);
      if (measured_count > 1) $display("second pass: %0.4f blocks per cycle", measured_rate[1]);
      for (int i = 0; i < measured_count && i < 2; i++)
        if (measured_rate[i] < target * real'(lanes < 4 ? lanes : 4) / 4.0 - 1.0e-9)
          fail($sformatf("%s is %0.4f, below the specification's %0.2f for %0d lanes", figure, measured_rate[i],
                         target * real'(lanes < 4 ? lanes : 4) / 4.0, lanes));
    end
    if (stall_free && measured_count > 0) begin
      real full_rate = real'(lanes) < 3.2 ? real'(lanes) : 3.2;
      if (measured_rate[0] < 0.99 * full_rate)
        fail($sformatf("%s is %0.4f, below the %0.2f that %0d lanes give on banded rows", figure, measured_rate[0],
                       full_rate, lanes));
    end
    $display("FIGURE cycles %0d", clk_cycle - start_cycle);
    check_counters(figure);
    check_stalls(stall_free, figure);
    check_error(figure);
  endtask

  task automatic run_backpressure();
    enable("backpressure");
    sink_mode = SINK_STRETCHES;
    source_gap_percent = 10;
    queue_passes(0, pass_count);
    drain("backpressure", 60000);
    sink_mode = SINK_READY;
    wait_idle("backpressure");
    if (tready_low_longest < 60) fail($sformatf("back-pressure never held s_axis_tready low (longest %0d)", tready_low_longest));
    check_counters("backpressure");
    check_error("backpressure");
  endtask

  // every third error is cleared by rst_n instead of CLEAR
  task automatic run_malformed();
    int errors_seen = 0;
    ahb_decoys = 1'b1;
    enable("malformed");
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    for (int p = 0; p < pass_count; p++) begin
      string what = $sformatf("malformed pass %0d", p);
      queue_passes(p, 1);
      wait_idle(what);
      check_counters(what);
      check_error(what);
      if (expect_error || error_unknown) begin
        if (++errors_seen % 3 == 0) begin
          engine_reset();
          wait_status(CLK_RESET, 0, 40, what);
          reg_expect(STATUS, 0, ERROR, {what, ": ERROR after rst_n"});
        end else begin
          clear_counters(what);
          reg_expect(STATUS, 0, ERROR, {what, ": ERROR after CLEAR"});
        end
        check_counters({what, " after the error was cleared"});
      end
    end
  endtask

  task automatic run_arith();
    enable("arith");
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 40;
    source_gap_percent = 5;
    queue_passes(0, pass_count);
    wait_idle("arith");
    check_counters("arith");
    check_error("arith");
  endtask

  // directed cases from the design review
  task automatic run_review();
    enable("review");
    queue_passes(0, pass_count);
    for (int p = 0; p < pass_count; p++) begin
      if (beat_memory[pass_beat_start[p]][271:268] == MARK_HOLD_SINK) begin
        // hold the sink from this pass until the input has stopped, then well after
        while (source_pass != p || !source_active) @(posedge clk);
        sink_hold = 1'b1;
        while (tready_low_run <= 200 && (source_active || source_plan.size() > 0)) @(posedge clk);
        clk_wait(200);
        sink_hold = 1'b0;
      end
    end
    wait_idle("review");
    check_counters("review");

    // an AHB write in the first hclk cycle after hresetn rises
    register_reset(1'b1);
    queue_passes(0, 1);
    wait_idle("review after hresetn");
  endtask

  task automatic interrupt_pass(int pass, int phase, real fraction);
    longint start = clk_cycle;
    string what = $sformatf("rst_n in phase %0d at %0.2f of a cycle", phase, fraction);
    queue_passes(pass, 3);
    case (phase)
      1: begin
        sink_hold = 1'b1;
        queue_passes(pass + 3, 6);
      end
      3: sink_mode = SINK_RANDOM;
      default: sink_mode = SINK_READY;
    endcase
    forever begin
      @(posedge clk);
      #0.001;
      if (clk_cycle - start > 5000) begin
        fail({what, ": phase not reached"});
        break;
      end
      if (clk_cycle - start < 20 + below(4)) continue;
      case (phase)
        0: if (s_axis_tvalid && s_axis_tready) break;
        1: if (s_axis_tvalid && !s_axis_tready && tready_low_run > 3) break;
        2: if (!s_axis_tvalid && s_axis_tready) break;
        3: if (m_axis_tvalid && m_axis_tready) break;
        4: if (m_axis_tvalid && !m_axis_tready) break;
        default: break;
      endcase
      if (phase == 2 && source_gap_percent == 0) source_gap_percent = 30;
      if (phase == 4) sink_mode = SINK_RANDOM;
    end
    #(clk_period_ns * fraction);
    engine_reset();
    sink_hold = 1'b0;
    sink_mode = SINK_READY;
    source_gap_percent = 0;
    wait_idle(what);
    check_counters(what);
  endtask

  task automatic run_resets();
    real fractions [4] = '{0.001, 0.5, 0.998, 0.0};
    enable("resets");

    // rst_n alone in each phase of a stream transfer
    for (int phase = 0; phase < 5; phase++) begin
      for (int f = 0; f < 4; f++) begin
        fractions[3] = real'(below(1000)) / 1000.0;
        interrupt_pass(phase * 4 + f, phase, fractions[f]);
      end
    end

    // the clk domain in reset: STATUS and counters over AHB
    engine_reset_begin();
    hclk_wait(10);
    reg_expect(STATUS, CLK_RESET, 32'hF, "STATUS while rst_n is asserted");
    reg_expect(PASS_LO, 0, '1, "PASS while rst_n is asserted");
    reg_expect(BLOCK_LO, 0, '1, "BLOCK while rst_n is asserted");
    clk_wait(4);
    engine_reset_end();
    reg_expect(PASS_LO, 0, '1, "PASS right after rst_n");
    wait_status(CLK_RESET, 0, 40, "CLK_RESET after rst_n");
    reg_expect(CTRL, 32'h1, 32'h3, "ENABLE kept over rst_n");

    // rst_n in the middle of a full x segment, then a new pass from x beat 0
    for (int p = 0; p < pass_count; p++) begin
      if (pass_beat_count[p] > 128 && beat_memory[pass_beat_start[p] + 128][271:268] == MARK_RESET_POINT) begin
        queue_passes(p, 1);
        queue_passes(p + 1, 1);
        wait_mark(MARK_RESET_POINT);
        #(clk_period_ns * real'(below(1000)) / 1000.0);
        engine_reset();
        wait_idle("rst_n in an x segment");
        queue_passes(p, 1);
        wait_idle("full x segment after rst_n");
        check_counters("full x segment after rst_n");
      end
    end

    // rst_n while the stream pauses in the middle of a row
    for (int p = 0; p < pass_count; p++) begin
      if (pass_beat_count[p] < 128 && beat_memory[pass_beat_start[p] + 7][271:268] == MARK_RESET_POINT) begin
        queue_passes(p, 1);
        queue_passes(p + 1, 2);
        wait_mark(MARK_RESET_POINT);
        clk_wait(60);
        engine_reset();
        wait_idle("rst_n in a paused row");
        check_counters("after rst_n in a paused row");
        check_error("after rst_n in a paused row");
      end
    end

    // the x store keeps its contents over rst_n
    for (int p = 0; p < pass_count; p++) begin
      if (beat_memory[pass_beat_start[p]][271:268] == MARK_X_KEPT) begin
        queue_passes(p, 1);
        wait_idle("x load before rst_n");
        engine_reset();
        queue_passes(p + 1, 1);
        wait_idle("pass without x after rst_n");
        check_counters("pass without x after rst_n");
      end
    end

    // hresetn alone in mid-traffic: the open pass completes and no new pass starts
    queue_passes(3, 1);
    while (!(source_active && source_beat > 20)) @(posedge clk);
    register_reset();
    reg_expect(CTRL, 0, 32'h3, "CTRL after hresetn");
    queue_passes(4, 1);
    while (source_plan.size() > 0) @(posedge clk);
    clk_wait(20);
    if (pass_first_taken[4]) fail("a pass started after hresetn cleared ENABLE");
    expect_tready_low(200, "no new pass after hresetn");
    check_counters("counters after hresetn alone");
    enable("ENABLE after hresetn");
    wait_idle("after hresetn alone");
    check_counters("after hresetn alone");

    // hresetn alone with a write in its first cycle after release
    queue_passes(5, 2);
    while (!(source_active && source_beat > 10)) @(posedge clk);
    register_reset(1'b1);
    wait_idle("write right after hresetn");
    check_counters("write right after hresetn");

    // both resets together from a random start
    for (int round = 0; round < 3; round++) begin
      queue_passes(7 + round * 2, 3);
      clk_wait(30 + below(300));
      #(real'(below(1667)) / 1000.0);
      both_resets(400);
      reg_expect(CTRL, 0, 32'h3, "CTRL after both resets");
      reg_expect(PASS_LO, 0, '1, "PASS after both resets");
      expect_tready_low(20, "ENABLE low after both resets");
      enable("ENABLE after both resets");
      wait_idle("after both resets");
      check_counters("after both resets");
    end
  endtask

  // resets during each phase of the ENABLE, clear and snapshot crossings
  task automatic run_crossings();
    longint passes;
    longint blocks;
    ahb_decoys = 1'b1;
    enable("crossings");
    queue_passes(0, 2);
    wait_idle("crossings");

    // ENABLE written, then rst_n a few clk cycles later
    for (int delay = 0; delay < 8; delay++) begin
      bit value = delay % 2;
      reg_write(CTRL, value ? 32'h1 : 32'h0);
      clk_wait(delay);
      #(clk_period_ns * real'(below(1000)) / 1000.0);
      engine_reset();
      queue_passes(2 + delay, 1);
      if (value) begin
        wait_idle($sformatf("ENABLE set %0d cycles before rst_n", delay));
      end else begin
        expect_tready_low(100, $sformatf("ENABLE cleared %0d cycles before rst_n", delay));
        enable("ENABLE again");
        wait_idle("ENABLE again");
      end
      reg_expect(CTRL, 32'h1, 32'h3, "CTRL after rst_n");
      check_counters($sformatf("ENABLE crossing %0d", delay));
    end

    // ENABLE set, then hresetn a few hclk cycles later; at most the pass that got in runs
    for (int delay = 0; delay < 6; delay++) begin
      string what = $sformatf("ENABLE set %0d hclk cycles before hresetn", delay);
      int pass = 2 + delay;
      reg_write(CTRL, 32'h0);
      queue_passes(pass, 2);
      clk_wait(20);
      reg_write(CTRL, 32'h1);
      hclk_wait(delay);
      register_reset();
      clk_wait(40);
      if (pass_first_taken[pass % pass_count]) begin
        while (source_pass == pass % pass_count && source_active) @(posedge clk);
        clk_wait(40);
      end
      expect_tready_low(150, what);
      if (pass_first_taken[(pass + 1) % pass_count] && source_pass == (pass + 1) % pass_count)
        fail({what, ": a second pass started"});
      enable(what);
      wait_idle(what);
      check_counters(what);
    end

    // CLEAR written, then rst_n a few hclk cycles later; the clear completes
    for (int delay = 0; delay < 8; delay++) begin
      string what = $sformatf("CLEAR %0d hclk cycles before rst_n", delay);
      queue_passes(delay, 1);
      wait_idle(what);
      reg_write(CTRL, 32'h3);
      hclk_wait(delay);
      #(real'(below(1667)) / 1000.0);
      engine_reset();
      wait_status(CLEAR_PENDING | CLK_RESET, 0, 80, what);
      reg_expect(PASS_LO, 0, '1, what);
      queue_passes(delay + 1, 1);
      wait_idle(what);
      check_counters(what);
    end

    // CLEAR written, then hresetn a few hclk cycles later; either outcome, but consistent and no hang
    for (int delay = 0; delay < 8; delay++) begin
      string what = $sformatf("CLEAR %0d hclk cycles before hresetn", delay);
      longint old_passes;
      longint old_blocks;
      logic [31:0] data;
      logic [31:0] shown;
      bit stale;
      queue_passes(delay, 1);
      wait_idle(what);
      hclk_wait(34);
      read_counter(PASS_LO, old_passes);
      read_counter(BLOCK_LO, old_blocks);
      reg_write(CTRL, 32'h3);
      hclk_wait(delay);
      if (delay % 2) begin
        // a second CLEAR right behind hresetn, while the first one's handshake may still be high
        register_reset(1'b1, 32'h3);
        zero_expected();
        wait_status(CLEAR_PENDING, 0, 80, what);
        reg_expect(PASS_LO, 0, '1, {what, ": PASS after the second CLEAR"});
        queue_passes(delay + 1, 1);
        wait_idle(what);
        check_counters(what);
        continue;
      end
      register_reset();

      // The clk side may still carry out the clear that hresetn cut, and a snapshot from before the reset then
      // holds the old counts. It must not be shown, so with the engine idle PASS reads 0 until the first
      // snapshot after the reset, and that value from then on.
      for (int i = 0; i < 40; i++) ahb_push(1'b0, PASS_LO, 'x);
      ahb_wait();
      shown = 0;
      stale = 1'b0;
      for (int i = 0; i < 40; i++) begin
        data = ahb_read_data.pop_front();
        if (!stale && (data !== shown && shown !== 0 || data !== 0 && data !== old_passes[31:0])) begin
          fail($sformatf("%s: PASS read %0d in read %0d after hresetn, after %0d (0 or %0d expected)", what, data,
                         i, shown, old_passes));
          stale = 1'b1;
        end
        if (data !== 0) shown = data;
      end
      reg_expect(STATUS, 0, CLEAR_PENDING, {what, ": CLEAR_PENDING after hresetn"});
      reg_write(CTRL, 32'h1);
      zero_expected();
      queue_passes(delay + 1, 1);
      wait_idle(what);
      hclk_wait(34);
      read_counter(PASS_LO, passes);
      read_counter(BLOCK_LO, blocks);
      if (!((passes == 1 && blocks == pass_blocks[(delay + 1) % pass_count])
          || (passes == old_passes + 1 && blocks == old_blocks + pass_blocks[(delay + 1) % pass_count])))
        fail($sformatf("%s: counters read %0d passes and %0d blocks", what, passes, blocks));
      clear_counters(what);
      check_counters(what);
    end

    // snapshots in flight when each reset hits
    for (int round = 0; round < 6; round++) begin
      string what = $sformatf("snapshot round %0d", round);
      queue_passes(round + 10, 2);
      clk_wait(40 + below(200));
      if (round % 2) begin
        engine_reset();
        reg_expect(PASS_LO, 0, '1, {what, ": PASS right after rst_n"});
        reg_expect(STALL_LO, 0, '1, {what, ": STALL right after rst_n"});
        wait_idle(what);
        check_counters(what);
      end else begin
        #(real'(below(1667)) / 1000.0);
        register_reset();
        reg_expect(PASS_HI, 0, '1, {what, ": PASS_HI after hresetn"});
        reg_write(CTRL, 32'h1);
        wait_idle(what);
        check_counters(what);
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] previous;
    longint passes;
    longint blocks;
    logic [11:0] unmapped [6] = '{12'h00C, 12'h028, 12'h02C, 12'h040, 12'h804, 12'hFFC};
    longint limit;
    bit cleared;
    int p;

    // reset values, decode and read-only registers
    ahb_decoys = 1'b1;
    reg_read(ID, data);
    if (data[31:8] !== 24'h011008 || data[7:0] < 3 || data[7:0] > 6) fail($sformatf("ID reads %h", data));
    reg_expect(CTRL, 0, 32'h3, "CTRL after reset");
    reg_expect(STATUS, 0, 32'hF, "STATUS after reset");
    reg_expect(PASS_HI, 0, '1, "PASS_HI before any PASS_LO read");
    reg_expect(BLOCK_HI, 0, '1, "BLOCK_HI after reset");
    for (int i = 0; i < 6; i++) begin
      reg_write(unmapped[i], '1);
      reg_expect(unmapped[i], 0, '1, "unmapped address");
    end
    reg_write(ID, 32'h0);
    reg_write(STATUS, '1);
    reg_write(PASS_LO, '1);
    reg_write(STALL_HI, '1);
    reg_expect(ID, data, '1, "ID after a write");
    reg_expect(CTRL, 0, 32'h3, "CTRL after writes elsewhere");
    reg_expect(PASS_LO, 0, '1, "PASS_LO after a write");

    // no pass is taken while ENABLE is 0
    queue_passes(0, 1);
    expect_tready_low(200, "ENABLE is 0");
    if (pass_first_taken[0]) fail("a beat was taken while ENABLE was 0");
    ahb_push(1'b1, CTRL, 32'h1);
    ahb_wait();
    wait_tready(8, "ENABLE set");
    wait_idle("banded pass");
    check_counters("banded pass");
    check_stalls(1'b1, "banded pass");
    queue_passes(1, 1);
    wait_idle("random pass");
    check_counters("random pass");
    check_stalls(1'b0, "random pass");
    clear_counters("conflict-free pass");
    queue_passes(pass_count - 1, 1);
    wait_idle("conflict-free pass");
    check_counters("conflict-free pass");
    check_stalls(1'b1, "conflict-free pass");

    // ENABLE cleared after a row-ending beat in mid-pass, BUSY during the pause that follows
    queue_passes(2, 1);
    queue_passes(3, 1);
    wait_mark(MARK_ROW_END);
    do @(clk_sampled); while (sampled_mark != MARK_ROW_END);
    reg_write(CTRL, 32'h0);
    clk_wait(20);
    reg_expect(STATUS, BUSY, BUSY, "BUSY while a pass is open");
    limit = clk_cycle + 3000;
    while (!pass_tlast_taken[2] || pass_results_seen[2] != pass_result_count[2]) begin
      @(posedge clk);
      if (clk_cycle > limit) begin
        fail("the open pass did not complete after ENABLE was cleared");
        break;
      end
    end
    clk_wait(20);
    if (pass_first_taken[3]) fail("a pass started while ENABLE was 0");
    expect_tready_low(300, "ENABLE cleared in mid-pass");
    reg_expect(STATUS, 0, BUSY, "BUSY after the pass drained");
    ahb_push(1'b1, CTRL, 32'h1);
    ahb_wait();
    wait_tready(8, "ENABLE set again");
    wait_idle("ENABLE set again");
    check_counters("ENABLE cleared in mid-pass");

    // CLEAR: pending flag, and zero reads back to back behind the write while snapshots are in flight
    ahb_push(1'b1, CTRL, 32'h3);
    ahb_push(1'b0, STATUS, 'x);
    for (int i = 0; i < 30; i++) ahb_push(1'b0, i % 3 == 0 ? PASS_LO : i % 3 == 1 ? BLOCK_LO : STALL_LO, 'x);
    ahb_wait();
    zero_expected();
    data = ahb_read_data.pop_front();
    if (data[3] !== 1'b1) fail($sformatf("CLEAR_PENDING not set right after CLEAR (STATUS %h)", data));
    for (int i = 0; i < 30; i++) begin
      data = ahb_read_data.pop_front();
      if (data !== 0) fail($sformatf("read %0d after CLEAR returns %h", i, data));
    end
    wait_status(CLEAR_PENDING, 0, 80, "CLEAR_PENDING");
    reg_expect(CTRL, 32'h1, 32'h3, "CTRL after CLEAR");
    check_counters("after CLEAR");
    reg_expect(STALL_LO, 0, '1, "STALL after CLEAR");

    // CLEAR with ENABLE 0 in the same write
    reg_write(CTRL, 32'h2);
    reg_expect(CTRL, 32'h0, 32'h3, "CTRL after CLEAR without ENABLE");
    wait_status(CLEAR_PENDING, 0, 80, "CLEAR without ENABLE");
    queue_passes(4, 1);
    expect_tready_low(100, "CLEAR without ENABLE");
    reg_write(CTRL, 32'h1);
    wait_idle("CLEAR without ENABLE");
    check_counters("CLEAR without ENABLE");

    // back-to-back writes and merged clears
    for (int i = 0; i < 4; i++) ahb_push(1'b1, CTRL, 32'(i % 2));
    ahb_push(1'b1, CTRL, 32'h3);
    ahb_push(1'b1, CTRL, 32'h3);
    ahb_push(1'b1, CTRL, 32'h1);
    ahb_push(1'b0, CTRL, 'x);
    ahb_wait();
    zero_expected();
    data = ahb_read_data.pop_front();
    if (data[1:0] !== 2'b01) fail($sformatf("CTRL reads %h after back-to-back writes", data));
    wait_status(CLEAR_PENDING, 0, 80, "merged CLEAR");
    p = 4;
    queue_passes(p++, 2);
    wait_idle("after back-to-back writes");
    check_counters("after back-to-back writes");

    // LO and HI from one snapshot while traffic runs, with a CLEAR in the middle
    limit = expect_blocks;
    for (int i = p; i < p + 4; i++) limit += pass_blocks[i % pass_count];
    queue_passes(p, 4);
    p += 4;
    previous = 0;
    cleared = 1'b0;
    while (source_active || source_plan.size() > 0) begin
      if (!cleared && source_plan.size() < 2) begin
        ahb_push(1'b1, CTRL, 32'h3);
        for (int i = 0; i < 20; i++) ahb_push(1'b0, BLOCK_LO, 'x);
        ahb_wait();
        zero_expected();
        // a pass that starts while the clear crosses may lose its first blocks
        zero_cycle += 16;
        previous = 0;
        for (int i = 0; i < 20; i++) begin
          data = ahb_read_data.pop_front();
          if (i == 0 && data !== 0) fail($sformatf("BLOCK_LO reads %h right after CLEAR in traffic", data));
          if (data < previous) fail($sformatf("BLOCK_LO went from %0d to %0d after CLEAR in traffic", previous, data));
          previous = data;
        end
        cleared = 1'b1;
      end
      reg_read(BLOCK_LO, data);
      reg_expect(BLOCK_HI, 0, '1, "BLOCK_HI");
      if (data < previous || data > limit) fail($sformatf("BLOCK_LO went from %0d to %0d", previous, data));
      previous = data;
    end
    wait_idle("LO and HI");
    check_counters("LO and HI");
    clear_counters("LO and HI");

    // each reset alone after odd and even numbers of ENABLE writes
    for (int writes = 1; writes <= 4; writes++) begin
      bit value = writes % 2;
      string what = $sformatf("rst_n after %0d ENABLE writes", writes);
      for (int i = 0; i < writes; i++) ahb_push(1'b1, CTRL, 32'((i + 1) % 2));
      ahb_wait();
      engine_reset();
      reg_expect(CTRL, 32'(value), 32'h3, what);
      queue_passes(p++, 1);
      if (!value) begin
        expect_tready_low(100, what);
        enable(what);
      end
      wait_idle(what);
      check_counters(what);
    end

    // each reset alone after odd and even numbers of CLEAR writes
    for (int writes = 1; writes <= 4; writes++) begin
      string what = $sformatf("resets after %0d CLEAR writes", writes);
      for (int i = 0; i < writes; i++) ahb_push(1'b1, CTRL, 32'h3);
      ahb_wait();
      zero_expected();
      wait_status(CLEAR_PENDING, 0, 80, what);
      queue_passes(p++, 1);
      wait_idle(what);
      check_counters(what);
      register_reset();
      check_counters({what, ", hresetn alone"});
      reg_write(CTRL, 32'h1);
      engine_reset();
      reg_expect(PASS_LO, 0, '1, {what, ", right after rst_n"});
      reg_expect(BLOCK_LO, 0, '1, {what, ", right after rst_n"});
      queue_passes(p++, 1);
      wait_idle(what);
      check_counters({what, ", rst_n alone"});
    end

    // BUSY falls within 16 hclk cycles of the last result
    queue_passes(p++, 1);
    drain("BUSY");
    hclk_wait(17);
    reg_expect(STATUS, 0, BUSY, "BUSY 16 hclk cycles after the last result");
    ahb_decoys = 1'b0;
  endtask

  // scan_en high with both clocks running while the engine is idle, so that only the test enable opens the
  // clock gates, which tests/sim/clock_gates.sv watches. A netlist's scan flops then hold shifted data, so both
  // resets follow at their minimum length.
  task automatic scan_phase();
    clk_wait(8);
    source_delay();
    scan_en <= 1'b1;
    clk_wait(16);
    source_delay();
    scan_en <= 1'b0;
    clk_wait(2);

    @(posedge hclk);
    source_delay();
    both_resets(0);
  endtask

  // watchdog
  initial begin : watchdog
    #100000;
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "banded_workload";
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) random_state = 1;

    // both resets from time zero
    fork
      begin
        clk_wait(20);
        #0.013 rst_n = 1'b1;
      end
      begin
        hclk_wait(9);
        hresetn_release = 1'b1;
      end
      begin
        hclk_wait(2);
        ahb_checks = 1'b1;
      end
    join
    if (test_name == "registers") scan_phase();
    clk_wait(2);
    monitors_on = 1'b1;

    case (test_name)
      "banded_workload": begin
        load_case("banded_workload");
        run_throughput("banded_blocks_per_cycle", 3.2, 1'b1);
      end
      "random_columns": begin
        load_case("random_columns");
        run_throughput("random_blocks_per_cycle", 2.5, 1'b0);
      end
      "backpressure": begin
        load_case("backpressure");
        run_backpressure();
      end
      "malformed": begin
        load_case("malformed");
        run_malformed();
      end
      "arith": begin
        load_case("arith");
        run_arith();
      end
      "review": begin
        load_case("review");
        run_review();
      end
      "resets": begin
        load_case("resets");
        run_resets();
      end
      "crossings": begin
        load_case("resets");
        run_crossings();
      end
      "registers": begin
        load_case("registers");
        run_registers();
      end
      default: fail({"unknown test ", test_name});
    endcase

    clk_wait(10);
    $display("%0d results checked, %0d clk cycles", results_checked, clk_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
