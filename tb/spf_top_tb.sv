// Jicin-SPF top-level testbench

`timescale 1ns / 1ps

module spf_top_tb;

  // Case file layout, as written by the case generator
  localparam int STIM_DEPTH = 32768;
  localparam int WINDOW_DEPTH = 256;
  localparam int PAIR_DEPTH = 4096;
  localparam int OP_DEPTH = 512;
  localparam int PREFIX = 0;
  localparam int AFTER = 'hFFFFF;
  localparam int TIMED_LINES = 120;
  localparam int BACKPRESSURE_LOW_WINDOWS = 60;

  localparam int WRITE = 1;
  localparam int WRITE_ERR = 2;
  localparam int READ = 3;
  localparam int READ_ERR = 4;
  localparam int SHOW = 6;
  localparam int READ_MIN = 7;
  localparam int NO_STROBE = 'h80;
  localparam int DEADLINE_TOLERANT = 'h40;
  localparam int TIMED = 'h20;

  localparam int MAY_BE_ABSENT = 1;
  localparam int TOLERATES_DEADLINE = 2;

  // Register map
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] UNASSIGNED = 12'h040;
  localparam logic [11:0] WIN_DROP = 12'h044;
  localparam logic [7:0] BASE = 8'h80;
  localparam logic [7:0] GAIN = 8'h88;
  localparam logic [7:0] SEED_FULL = 8'hC0;
  localparam logic [7:0] BIN_FULL = 8'hC4;
  localparam logic [7:0] BIN_RANGE = 8'hC8;
  localparam logic [7:0] FIFO_FULL = 8'hCC;
  localparam logic [7:0] DEADLINE = 8'hD0;
  localparam logic [7:0] QUEUE_FULL = 8'hD4;
  localparam logic [7:0] PAIR_DROP = 8'hD8;
  localparam logic [7:0] LOOKUP_MAX = 8'hE0;
  localparam logic [7:0] SEED_LAT_MAX = 8'hE4;

  // The core reset reaches the AXI side through two flip-flops of axi_clk, and the
  // ready outputs are registered, so an access can still be taken at the first three
  // axi_clk edges of a core reset, and must then be answered with SLVERR. A response
  // that the AXI side raises at one of those edges may still be OKAY.
  localparam int CROSSING_EDGES = 3;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int STEP_LIMIT = 400;
  localparam int LATENCY_LIMIT = 200;
  localparam int LOOKUP_LIMIT = 48;
  localparam int SEED_LATENCY_LIMIT = 10;

  // Ports
  real period_ns = 8.333;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axi_rst_n = 1'b1;

  logic [3:0] stub_valid = '0;
  logic [127:0] stub_data = '0;
  logic stub_window = 1'b0;

  logic pair_valid;
  logic pair_ready = 1'b1;
  logic [63:0] pair_data;
  logic pair_last;
  logic [7:0] pair_window;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  spf_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .stub_valid(stub_valid),
    .stub_data(stub_data),
    .stub_window(stub_window),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_data(pair_data),
    .pair_last(pair_last),
    .pair_window(pair_window),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test = "workload";
  string cases = "tests/cases";
  int errors = 0;
  int notes = 0;
  longint core_cycle = 0;
  bit outputs_judged = 1'b0;

  // Clocks: axi_clk rises with every other core_clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #(period_ns * 400000.0);
    $display("ERROR watchdog: the run did not finish in 400000 core cycles");
    $display("BENCH FAIL");
    $finish;
  end

  bit stopping = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (stopping)
      return;
    $display("ERROR [%0d] %s", core_cycle, message);
    if (errors >= 40) begin
      stopping = 1'b1;
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string reg_name(input logic [11:0] addr);
    string names [int];
    int sector;
    names[12'h004] = "CTRL";
    names[12'h040] = "UNASSIGNED";
    names[12'h044] = "WIN_DROP";
    if (addr >= 12'h010 && addr < 12'h030)
      return $sformatf("%s[%0d]", addr[2] ? "SECT_HI" : "SECT_LO", (addr - 12'h010) >> 3);
    if (names.exists(int'(addr)))
      return names[int'(addr)];
    if (addr >= 12'h100 && addr < 12'h500) begin
      sector = int'(addr >> 8) - 1;
      case (addr[7:0])
        8'h80: return $sformatf("BASE[%0d]", sector);
        8'h84: return $sformatf("SCALE[%0d]", sector);
        8'h88: return $sformatf("GAIN[%0d]", sector);
        8'h8C: return $sformatf("DUP[%0d]", sector);
        SEED_FULL: return $sformatf("SEED_FULL[%0d]", sector);
        BIN_FULL: return $sformatf("BIN_FULL[%0d]", sector);
        BIN_RANGE: return $sformatf("BIN_RANGE[%0d]", sector);
        FIFO_FULL: return $sformatf("FIFO_FULL[%0d]", sector);
        DEADLINE: return $sformatf("DEADLINE[%0d]", sector);
        QUEUE_FULL: return $sformatf("QUEUE_FULL[%0d]", sector);
        PAIR_DROP: return $sformatf("PAIR_DROP[%0d]", sector);
        LOOKUP_MAX: return $sformatf("LOOKUP_MAX[%0d]", sector);
        SEED_LAT_MAX: return $sformatf("SEED_LAT_MAX[%0d]", sector);
        default: if (addr[7:0] < 8'h80) return $sformatf("TOL[%0d][%0d]", sector, addr[7:0] >> 2);
      endcase
    end
    return $sformatf("0x%03x", addr);
  endfunction

  function automatic logic [11:0] part_reg(input int sector, input logic [7:0] offset);
    return 12'((sector + 1) * 'h100) | 12'(offset);
  endfunction

  function automatic logic [11:0] sect_hi(input int sector);
    return 12'(12'h014 + 8 * sector);
  endfunction

  //--------------------------------------------------------------------------
  // Segment files

  logic [135:0] stim_mem [STIM_DEPTH];
  logic [143:0] window_mem [WINDOW_DEPTH];
  logic [67:0] pair_mem [PAIR_DEPTH];
  logic [71:0] op_mem [OP_DEPTH];
  logic [31:0] size_mem [4];
  int seg_lines;
  int seg_windows;
  int seg_pairs;
  int seg_ops;
  string seg_name;

  int entry_of_number [256];
  bit entry_seen [WINDOW_DEPTH];
  longint line_cycle [STIM_DEPTH];
  bit expect_active = 1'b0;
  bit segment_aborted = 1'b0;
  longint abort_cycle = 0;

  // Window being collected at the output
  bit collecting = 1'b0;
  int current_number;
  logic [63:0] collected [128];
  int collected_count;
  int last_bend;
  int last_entry = -1;
  int deferred_short = 0;

  task automatic load_segment(input string segment, input string folder = "");
    string prefix;
    prefix = $sformatf("%s/%s/%s", cases, folder == "" ? test : folder, segment);
    seg_name = segment;
    size_mem[3] = '1;
    $readmemh({prefix, "_sizes.hex"}, size_mem);
    if (size_mem[3] == '1) begin
      fail($sformatf("cannot read %s_sizes.hex", prefix));
      $display("BENCH FAIL");
      $finish;
    end
    seg_lines = int'(size_mem[0]);
    seg_windows = int'(size_mem[1]);
    seg_pairs = int'(size_mem[2]);
    seg_ops = int'(size_mem[3]);
    if (seg_lines > STIM_DEPTH || seg_windows > WINDOW_DEPTH || seg_pairs > PAIR_DEPTH || seg_ops > OP_DEPTH) begin
      fail("case files larger than the bench memories");
      $display("BENCH FAIL");
      $finish;
    end
    stim_mem[seg_lines - 1] = '1;
    window_mem[seg_windows - 1] = '1;
    pair_mem[seg_pairs > 0 ? seg_pairs - 1 : 0] = '1;
    op_mem[seg_ops - 1] = '1;
    $readmemh({prefix, "_stim.hex"}, stim_mem);
    $readmemh({prefix, "_windows.hex"}, window_mem);
    if (seg_pairs > 0)
      $readmemh({prefix, "_pairs.hex"}, pair_mem);
    $readmemh({prefix, "_ops.hex"}, op_mem);
    if (stim_mem[seg_lines - 1] == '1 || window_mem[seg_windows - 1] == '1 || op_mem[seg_ops - 1] == '1 ||
        (seg_pairs > 0 && pair_mem[seg_pairs - 1] == '1)) begin
      fail($sformatf("case files %s_* incomplete", prefix));
      $display("BENCH FAIL");
      $finish;
    end
    for (int i = 0; i < 256; i++)
      entry_of_number[i] = -1;
    for (int e = 0; e < seg_windows; e++) begin
      entry_of_number[window_mem[e][127:120]] = e;
      entry_seen[e] = 1'b0;
    end
    for (int i = 0; i < STIM_DEPTH; i++)
      line_cycle[i] = -1;
    last_entry = -1;
    collecting = 1'b0;
    deferred_short = 0;
    segment_aborted = 1'b0;
    expect_active = 1'b1;
    $display("[%0d] segment %s/%s: %0d lines, %0d windows, %0d listed pairs, %0d register operations",
             core_cycle, folder == "" ? test : folder, segment, seg_lines, seg_windows, seg_pairs, seg_ops);
  endtask

  function automatic int entry_flags(input int e);
    return int'(window_mem[e][119:112]);
  endfunction

  function automatic int entry_min(input int e);
    return int'(window_mem[e][111:104]);
  endfunction

  function automatic int entry_max(input int e);
    return int'(window_mem[e][103:96]);
  endfunction

  function automatic int entry_close(input int e);
    return int'(window_mem[e][31:0]);
  endfunction

  function automatic int entry_kept(input int e, input int sector);
    return int'(window_mem[e][32 + 8 * sector +: 8]);
  endfunction

  function automatic int entry_share_low(input int e);
    return int'(window_mem[e][143:136]);
  endfunction

  function automatic int entry_share_high(input int e);
    return int'(window_mem[e][135:128]);
  endfunction

  //--------------------------------------------------------------------------
  // Stimulus driver

  int driven_line = -1;
  bit driving = 1'b0;
  bit driver_done = 1'b0;
  int strobes_sampled = 0;
  int stop_at_strobe_after = -1;

  task automatic drive_segment();
    driver_done = 1'b0;
    for (int i = 0; i < seg_lines; i++) begin
      @(negedge core_clk);
      if (stop_at_strobe_after >= 0 && stim_mem[i][132] && core_cycle > stop_at_strobe_after)
        break;
      stub_window = stim_mem[i][132];
      stub_valid = stim_mem[i][131:128];
      stub_data = stim_mem[i][127:0];
      driven_line = i;
      driving = 1'b1;
    end
    @(negedge core_clk);
    stub_window = 1'b0;
    stub_valid = '0;
    stub_data = '0;
    driving = 1'b0;
    driver_done = 1'b1;
    stop_at_strobe_after = -1;
  endtask

  //--------------------------------------------------------------------------
  // Core-side monitor

  longint readout_latency_max = 0;
  longint last_output_cycle = 0;
  bit hold_pending = 1'b0;
  logic [72:0] held_output;
  bit core_reset_seen_low = 1'b0;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;

    // Note the cycle of every stimulus line
    if (driving) begin
      line_cycle[driven_line] = core_cycle;
      if (stub_window)
        strobes_sampled++;
    end

    if (outputs_judged) begin
      // Hold the output low in reset
      if (!core_rst_n) begin
        if (core_reset_seen_low && pair_valid)
          fail("pair_valid high while core_rst_n is low");
        core_reset_seen_low = 1'b1;
        hold_pending = 1'b0;
      end else begin
        core_reset_seen_low = 1'b0;

        // Keep an offered pair until it is taken
        if (hold_pending && (!pair_valid || held_output != {pair_last, pair_window, pair_data}))
          fail("pair output changed before it was taken");
        hold_pending = pair_valid && !pair_ready;
        held_output = {pair_last, pair_window, pair_data};

        if (pair_valid && pair_ready)
          take_pair();
      end
    end
  end

  // Check the output between the fall of core_rst_n and the next clock edge,
  // because the core reset is asserted asynchronously
  int resets_on_offer = 0;

  always @(negedge core_rst_n) begin
    if (outputs_judged) begin
      if (pair_valid)
        resets_on_offer++;
      #(period_ns / 8.0);
      if (!core_rst_n && pair_valid)
        fail("pair_valid still high after core_rst_n fell");
    end
  end

  function automatic int bend_of(input logic [63:0] pair);
    return int'(signed'(pair[39:35]));
  endfunction

  function automatic string pair_text(input logic [63:0] pair);
    return $sformatf("seed phi %0d z %0d bend %0d tag %0d, outer phi %0d z %0d bend %0d tag %0d",
                     pair[63:50], pair[49:40], signed'(pair[39:35]), pair[34:32],
                     pair[31:18], pair[17:8], signed'(pair[7:3]), pair[2:0]);
  endfunction

  task automatic take_pair();
    last_output_cycle = core_cycle;
    if (!expect_active) begin
      fail($sformatf("pair with no window expected: window %0d, %s", pair_window, pair_text(pair_data)));
      return;
    end
    if (!collecting) begin
      collecting = 1'b1;
      current_number = int'(pair_window);
      collected_count = 0;
      last_bend = -100;
    end else if (int'(pair_window) != current_number) begin
      fail($sformatf("pair_window changed from %0d to %0d inside a window", current_number, pair_window));
      current_number = int'(pair_window);
    end
    if (bend_of(pair_data) < last_bend)
      fail($sformatf("window %0d: bend %0d after bend %0d", current_number, bend_of(pair_data), last_bend));
    last_bend = bend_of(pair_data);
    if (collected_count < 128)
      collected[collected_count] = pair_data;
    collected_count++;
    if (pair_last) begin
      finish_window();
      collecting = 1'b0;
    end
  endtask

  function automatic bit entry_required(input int e);
    return entry_min(e) > 0 && (entry_flags(e) & MAY_BE_ABSENT) == 0;
  endfunction

  task automatic finish_window();
    int e;
    int first;
    int listed;
    int missing;
    int false_pairs;
    longint latency;
    bit used [];
    bit found;

    e = entry_of_number[current_number];
    if (e < 0) begin
      fail($sformatf("window %0d: %0d pairs for a window that is not expected", current_number, collected_count));
      return;
    end
    if (entry_seen[e]) begin
      fail($sformatf("window %0d sent twice", current_number));
      return;
    end
    if (e <= last_entry)
      fail($sformatf("window %0d after window %0d", current_number, window_mem[last_entry][127:120]));
    for (int skipped = last_entry + 1; skipped < e; skipped++) begin
      if (entry_required(skipped)) begin
        if (entry_flags(skipped) & TOLERATES_DEADLINE) begin
          deferred_short++;
        end else begin
          fail($sformatf("window %0d missing (%0d pairs expected)", window_mem[skipped][127:120], entry_min(skipped)));
        end
      end
    end
    entry_seen[e] = 1'b1;
    last_entry = e;

    // Compare the window with the model as multisets
    first = int'(window_mem[e][95:80]);
    listed = int'(window_mem[e][79:64]);
    used = new[listed];
    false_pairs = 0;
    for (int g = 0; g < collected_count && g < 128; g++) begin
      found = 1'b0;
      for (int j = 0; j < listed; j++) begin
        if (!used[j] && pair_mem[first + j][63:0] == collected[g]) begin
          used[j] = 1'b1;
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        false_pairs++;
        fail($sformatf("window %0d: pair not in the model: %s", current_number, pair_text(collected[g])));
      end
    end
    missing = 0;
    for (int j = 0; j < listed; j++) begin
      if (pair_mem[first + j][64] && !used[j]) begin
        missing++;
        if ((entry_flags(e) & TOLERATES_DEADLINE) == 0)
          fail($sformatf("window %0d: pair missing: %s", current_number, pair_text(pair_mem[first + j][63:0])));
      end
    end
    if (collected_count > entry_max(e))
      fail($sformatf("window %0d: %0d pairs, at most %0d expected", current_number, collected_count, entry_max(e)));
    if (collected_count < entry_min(e) && (entry_flags(e) & TOLERATES_DEADLINE) == 0 && missing == 0)
      fail($sformatf("window %0d: %0d pairs, at least %0d expected", current_number, collected_count, entry_min(e)));
    if ((entry_flags(e) & TOLERATES_DEADLINE) && (missing > 0 || collected_count < entry_min(e)))
      deferred_short++;
    if (entry_share_low(e) > 0 || entry_share_high(e) < 'hFF)
      check_shares(e, first, listed);
    if (false_pairs > 0 || (missing > 0 && (entry_flags(e) & TOLERATES_DEADLINE) == 0))
      for (int g = 0; g < collected_count && g < 128; g++)
        $display("    window %0d sent: %s", current_number, pair_text(collected[g]));

    latency = core_cycle - line_cycle[entry_close(e)];
    if (line_cycle[entry_close(e)] >= 0 && latency > readout_latency_max)
      readout_latency_max = latency;
    $display("[%0d] window %0d: %0d pairs (model %0d..%0d), readout latency %0d",
             core_cycle, current_number, collected_count, entry_min(e), entry_max(e), latency);
  endtask

  // Pairs sent for each seed of the window, against the window's bounds
  task automatic check_shares(input int e, input int first, input int listed);
    int sent [logic [31:0]];
    for (int j = 0; j < listed; j++)
      sent[pair_mem[first + j][63:32]] = 0;
    for (int g = 0; g < collected_count && g < 128; g++)
      if (sent.exists(collected[g][63:32]))
        sent[collected[g][63:32]]++;
    foreach (sent[seed])
      if (sent[seed] < entry_share_low(e) || sent[seed] > entry_share_high(e))
        fail($sformatf("window %0d: %0d pairs of seed phi %0d z %0d tag %0d, expected %0d to %0d",
                       current_number, sent[seed], seed[31:18], seed[17:8], seed[2:0],
                       entry_share_low(e), entry_share_high(e)));
  endtask

  // Check that every window the model requires has left
  task automatic check_segment_end();
    for (int e = last_entry + 1; e < seg_windows; e++) begin
      if (!entry_required(e))
        continue;
      if (segment_aborted && (line_cycle[entry_close(e)] < 0 ||
                              line_cycle[entry_close(e)] + LATENCY_LIMIT + 60 > abort_cycle))
        continue;
      if (entry_flags(e) & TOLERATES_DEADLINE)
        deferred_short++;
      else
        fail($sformatf("window %0d never sent (%0d pairs expected)", window_mem[e][127:120], entry_min(e)));
    end
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite master

  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  int axi_resets = 0;
  int core_reset_edges = 0;
  int accepted_in_core_reset = 0;
  int response_reset_edge = -1;
  int accesses_since_reset = 0;
  bit axi_reset_seen_low = 1'b0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] b_held;
  logic [33:0] r_held;

  always @(posedge axi_clk) begin
    if (outputs_judged) begin
      // Handshakes
      if (s_axi_awvalid && s_axi_awready)
        aw_count++;
      if (s_axi_wvalid && s_axi_wready)
        w_count++;
      if ((s_axi_awvalid && s_axi_awready) != (s_axi_wvalid && s_axi_wready))
        fail("AXI write address and data accepted in different cycles");
      if (s_axi_arvalid && s_axi_arready)
        ar_count++;
      if (!core_rst_n && core_reset_edges >= CROSSING_EDGES &&
          (s_axi_awvalid && s_axi_awready || s_axi_arvalid && s_axi_arready))
        fail("AXI access accepted while core_rst_n is low");
      if (!core_rst_n && core_reset_edges >= CROSSING_EDGES && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high while core_rst_n is low");
      if (!core_rst_n && (s_axi_awvalid && s_axi_awready || s_axi_arvalid && s_axi_arready))
        accepted_in_core_reset++;
      if (!core_rst_n && (s_axi_bvalid || s_axi_rvalid) && response_reset_edge < 0)
        response_reset_edge = core_reset_edges;
      core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
      if (!axi_rst_n && (s_axi_awvalid && s_axi_awready || s_axi_arvalid && s_axi_arready))
        fail("AXI access accepted while axi_rst_n is low");
      if (!axi_rst_n && axi_reset_seen_low && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI ready high while axi_rst_n is low");

      // Quiet outputs during an AXI reset
      if (!axi_rst_n) begin
        if (axi_reset_seen_low && (s_axi_bvalid || s_axi_rvalid))
          fail("AXI response valid while axi_rst_n is low");
        axi_reset_seen_low = 1'b1;
        write_outstanding = 1'b0;
        read_outstanding = 1'b0;
        b_hold = 1'b0;
        r_hold = 1'b0;
      end else begin
        axi_reset_seen_low = 1'b0;

        // Responses only for accepted accesses, held until taken
        if (s_axi_bvalid && !write_outstanding)
          fail("AXI write response with no write outstanding");
        if (s_axi_rvalid && !read_outstanding)
          fail("AXI read response with no read outstanding");
        if (b_hold && (!s_axi_bvalid || s_axi_bresp != b_held))
          fail("AXI write response changed before it was taken");
        if (r_hold && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_held))
          fail("AXI read response changed before it was taken");
        if (s_axi_bvalid && s_axi_bresp != 2'b00 && s_axi_bresp != 2'b10)
          fail($sformatf("AXI write response code %b", s_axi_bresp));
        if (s_axi_rvalid && s_axi_rresp != 2'b00 && s_axi_rresp != 2'b10)
          fail($sformatf("AXI read response code %b", s_axi_rresp));
        b_hold = s_axi_bvalid && !s_axi_bready;
        b_held = s_axi_bresp;
        r_hold = s_axi_rvalid && !s_axi_rready;
        r_held = {s_axi_rresp, s_axi_rdata};

        if (s_axi_bvalid && s_axi_bready) begin
          b_count++;
          last_bresp = s_axi_bresp;
          write_outstanding = 1'b0;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          r_count++;
          last_rresp = s_axi_rresp;
          last_rdata = s_axi_rdata;
          read_outstanding = 1'b0;
        end
        if (s_axi_awvalid && s_axi_awready)
          write_outstanding = 1'b1;
        if (s_axi_arvalid && s_axi_arready)
          read_outstanding = 1'b1;
      end
    end
  end

  // Step to the middle of the axi_clk high phase
  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  localparam int DONE = 0;
  localparam int ABANDONED = 1;
  localparam int TIMED_OUT = 2;

  // Starts at once when now is set (the caller stands on a core_clk falling edge)
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           output int status, input bit now = 1'b0);
    int aw_before;
    int w_before;
    int b_before;
    int resets_before;
    int steps;
    if (!now)
      axi_step();
    aw_before = aw_count;
    w_before = w_count;
    b_before = b_count;
    resets_before = axi_resets;
    resp = 2'bxx;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    steps = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      axi_step();
      steps++;
      if (axi_resets != resets_before) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        status = ABANDONED;
        return;
      end
      if (aw_count != aw_before)
        s_axi_awvalid = 1'b0;
      if (w_count != w_before)
        s_axi_wvalid = 1'b0;
      if (steps > STEP_LIMIT) begin
        fail($sformatf("AXI write to %s not accepted", reg_name(addr)));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        status = TIMED_OUT;
        return;
      end
    end
    // An answer taken at the axi_clk edge before an AXI reset fell completes the
    // access, although the reset is seen at the same falling edge of core_clk
    s_axi_bready = 1'b1;
    while (b_count == b_before) begin
      axi_step();
      steps++;
      if (axi_resets != resets_before && b_count == b_before) begin
        s_axi_bready = 1'b0;
        status = ABANDONED;
        return;
      end
      if (steps > STEP_LIMIT) begin
        fail($sformatf("AXI write to %s got no response", reg_name(addr)));
        s_axi_bready = 1'b0;
        status = TIMED_OUT;
        return;
      end
    end
    s_axi_bready = 1'b0;
    resp = last_bresp;
    status = DONE;
    accesses_since_reset++;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output int status, input bit now = 1'b0);
    int ar_before;
    int r_before;
    int resets_before;
    int steps;
    if (!now)
      axi_step();
    ar_before = ar_count;
    r_before = r_count;
    resets_before = axi_resets;
    resp = 2'bxx;
    data = 'x;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    steps = 0;
    while (s_axi_arvalid) begin
      axi_step();
      steps++;
      if (axi_resets != resets_before) begin
        s_axi_arvalid = 1'b0;
        status = ABANDONED;
        return;
      end
      if (ar_count != ar_before)
        s_axi_arvalid = 1'b0;
      if (steps > STEP_LIMIT) begin
        fail($sformatf("AXI read of %s not accepted", reg_name(addr)));
        s_axi_arvalid = 1'b0;
        status = TIMED_OUT;
        return;
      end
    end
    s_axi_rready = 1'b1;
    while (r_count == r_before) begin
      axi_step();
      steps++;
      if (axi_resets != resets_before && r_count == r_before) begin
        s_axi_rready = 1'b0;
        status = ABANDONED;
        return;
      end
      if (steps > STEP_LIMIT) begin
        fail($sformatf("AXI read of %s got no response", reg_name(addr)));
        s_axi_rready = 1'b0;
        status = TIMED_OUT;
        return;
      end
    end
    s_axi_rready = 1'b0;
    resp = last_rresp;
    data = last_rdata;
    status = DONE;
    accesses_since_reset++;
  endtask

  // Plain accesses that must succeed
  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input bit now = 1'b0);
    logic [1:0] resp;
    int status;
    axi_write(addr, data, resp, status, now);
    if (status == DONE && resp != 2'b00)
      fail($sformatf("write %s = 0x%0h answered %b", reg_name(addr), data, resp));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input bit now = 1'b0);
    logic [1:0] resp;
    logic [31:0] data;
    int status;
    axi_read(addr, data, resp, status, now);
    if (status == DONE && (resp != 2'b00 || data !== expected))
      fail($sformatf("read %s = 0x%0h (%b), expected 0x%0h", reg_name(addr), data, resp, expected));
  endtask

  //--------------------------------------------------------------------------
  // Register operations of a segment

  logic [31:0] reg_seen [1024];
  bit reg_was_read [1024];
  int seed_latency_max = 0;

  function automatic int deadline_total();
    int total = 0;
    for (int sector = 0; sector < 4; sector++)
      if (reg_was_read[part_reg(sector, DEADLINE) >> 2])
        total += int'(reg_seen[part_reg(sector, DEADLINE) >> 2]);
    return total;
  endfunction

  task automatic run_op(input int index);
    int kind;
    int flags;
    int line;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] resp;
    int status;
    int strobes_before;
    string name;

    flags = int'(op_mem[index][71:64]) & 'hF0;
    kind = int'(op_mem[index][71:64]) & 'h0F;
    line = int'(op_mem[index][63:44]);
    addr = op_mem[index][43:32];
    data = op_mem[index][31:0];
    name = reg_name(addr);
    strobes_before = strobes_sampled;

    case (kind)
      WRITE, WRITE_ERR: begin
        axi_write(addr, data, resp, status);
        if (status == DONE && kind == WRITE && resp != 2'b00)
          fail($sformatf("write %s = 0x%0h answered %b, expected OKAY", name, data, resp));
        if (status == DONE && kind == WRITE_ERR && resp != 2'b10)
          fail($sformatf("write %s = 0x%0h answered %b, expected SLVERR", name, data, resp));
      end
      READ, READ_ERR, SHOW, READ_MIN: begin
        axi_read(addr, value, resp, status);
        if (status == DONE) begin
          reg_seen[addr >> 2] = value;
          reg_was_read[addr >> 2] = 1'b1;
          if (addr >= 12'h100 && addr[7:0] == SEED_LAT_MAX && int'(value) > seed_latency_max)
            seed_latency_max = int'(value);
          case (kind)
            READ: begin
              if (resp != 2'b00 || value != data) begin
                if ((flags & DEADLINE_TOLERANT) && resp == 2'b00 && deadline_total() > 0) begin
                  notes++;
                  $display("[%0d] note: %s = %0d, model %0d without deadline drops", core_cycle, name, value, data);
                end else begin
                  fail($sformatf("read %s = 0x%0h (%b), expected 0x%0h", name, value, resp, data));
                end
              end
            end
            READ_ERR:
              if (resp != 2'b10 || value != 0)
                fail($sformatf("read %s = 0x%0h (%b), expected SLVERR and 0", name, value, resp));
            READ_MIN:
              if (resp != 2'b00 || value < data)
                fail($sformatf("read %s = %0d (%b), expected at least %0d", name, value, resp, data));
            default: ;
          endcase
          if (kind == SHOW || kind == READ_MIN || line == AFTER)
            $display("[%0d] %-16s %0d", core_cycle, name, value);
        end
      end
      default:
        fail($sformatf("unknown register operation %0d", kind));
    endcase

    if ((flags & NO_STROBE) && strobes_sampled != strobes_before)
      fail($sformatf("access to %s overlapped a window strobe, so the case does not hold", name));
    if ((flags & TIMED) && driving && driven_line >= line + TIMED_LINES)
      fail($sformatf("access to %s took longer than the case allows", name));
  endtask

  task automatic run_ops(input int phase);
    int line;
    for (int i = 0; i < seg_ops; i++) begin
      line = int'(op_mem[i][63:44]);
      if (phase == PREFIX && line != PREFIX)
        continue;
      if (phase == AFTER && line != AFTER)
        continue;
      if (phase != PREFIX && phase != AFTER && (line == PREFIX || line == AFTER))
        continue;
      if (phase != PREFIX && phase != AFTER)
        wait (driven_line >= line || driver_done);
      run_op(i);
    end
  endtask

  //--------------------------------------------------------------------------
  // Traffic of one segment

  task automatic wait_drained(input int quiet_cycles);
    longint start;
    bit pending;
    start = core_cycle;
    forever begin
      repeat (16) @(negedge core_clk);
      pending = 1'b0;
      for (int e = last_entry + 1; e < seg_windows; e++)
        if (entry_required(e))
          pending = 1'b1;
      if (!pending && !collecting && core_cycle - last_output_cycle > quiet_cycles)
        break;
      if (core_cycle - start > 3000)
        break;
    end
  endtask

  task automatic run_segment(input string segment, input string folder = "");
    load_segment(segment, folder);
    driven_line = -1;
    $display("[%0d] %s: register set-up", core_cycle, segment);
    run_ops(PREFIX);
    $display("[%0d] %s: traffic", core_cycle, segment);
    fork
      drive_segment();
      run_ops(1);
    join
    wait_drained(400);
    check_segment_end();
    $display("[%0d] %s: counters", core_cycle, segment);
    run_ops(AFTER);
    check_discards();
    if (deferred_short > 0) begin
      if (deadline_total() == 0)
        fail($sformatf("%0d windows short of the model with no lookup deadline drop", deferred_short));
      else
        $display("[%0d] %0d windows short of the model, explained by %0d deadline drops",
                 core_cycle, deferred_short, deadline_total());
    end
    expect_active = 1'b0;
  endtask

  // Discarded windows must match WIN_DROP and PAIR_DROP
  task automatic check_discards();
    int absent;
    int dropped [4];
    bit any_optional;
    any_optional = 1'b0;
    absent = 0;
    dropped = '{0, 0, 0, 0};
    for (int e = 0; e < seg_windows; e++) begin
      if ((entry_flags(e) & MAY_BE_ABSENT) == 0)
        continue;
      any_optional = 1'b1;
      if (entry_max(e) == 0)
        fail("case error: an empty window may be discarded unseen");
      if (!entry_seen[e]) begin
        absent++;
        for (int sector = 0; sector < 4; sector++)
          dropped[sector] += entry_kept(e, sector);
      end
    end
    if (!any_optional)
      return;
    $display("[%0d] %0d windows discarded, pairs %0d %0d %0d %0d", core_cycle, absent,
             dropped[0], dropped[1], dropped[2], dropped[3]);
    if (!reg_was_read[WIN_DROP >> 2] || int'(reg_seen[WIN_DROP >> 2]) != absent)
      fail($sformatf("WIN_DROP %0d, but %0d windows are missing", reg_seen[WIN_DROP >> 2], absent));
    for (int sector = 0; sector < 4; sector++)
      if (int'(reg_seen[part_reg(sector, PAIR_DROP) >> 2]) != dropped[sector])
        fail($sformatf("PAIR_DROP[%0d] %0d, but %0d pairs are missing", sector,
                       reg_seen[part_reg(sector, PAIR_DROP) >> 2], dropped[sector]));
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic start_core_reset();
    core_rst_n = 1'b0;
    accesses_since_reset = 0;
    if (driving && stop_at_strobe_after < 0)
      stop_at_strobe_after = int'(core_cycle);
    if (expect_active) begin
      segment_aborted = 1'b1;
      abort_cycle = core_cycle;
      expect_active = 1'b0;
    end
    collecting = 1'b0;
  endtask

  int first_releases = 0;

  // Lower core_rst_n at falling edge core_at of core_clk and axi_rst_n at axi_at,
  // counted from the call (-1 leaves a reset high), and hold each for exactly its
  // minimum length. Called on a core_clk falling edge; ends on the falling edge
  // that releases the later one.
  task automatic pulse_resets(input int core_at, input int axi_at);
    int core_end;
    int axi_end;
    int first_end;
    int last_end;
    core_end = core_at < 0 ? -1 : core_at + CORE_RESET_CYCLES;
    axi_end = axi_at < 0 ? -1 : axi_at + 2 * AXI_RESET_CYCLES;
    if (core_end < 0 || axi_end >= 0 && axi_end < core_end)
      first_end = axi_end;
    else
      first_end = core_end;
    last_end = core_end > axi_end ? core_end : axi_end;
    for (int step = 0; step <= last_end; step++) begin
      if (step > 0)
        @(negedge core_clk);
      if (step == core_end)
        core_rst_n = 1'b1;
      if (step == axi_end)
        axi_rst_n = 1'b1;
      if (step == first_end)
        first_releases++;
      if (step == core_at)
        start_core_reset();
      if (step == axi_at) begin
        axi_rst_n = 1'b0;
        axi_resets++;
        accesses_since_reset = 0;
      end
    end
  endtask

  task automatic pulse_reset(input bit core, input bit axi);
    pulse_resets(core ? 0 : -1, axi ? 0 : -1);
  endtask

  // Figures

  function automatic int sum_counter(input logic [7:0] offset);
    int total = 0;
    for (int sector = 0; sector < 4; sector++)
      total += int'(reg_seen[part_reg(sector, offset) >> 2]);
    return total;
  endfunction

  function automatic int max_counter(input logic [7:0] offset);
    int largest = 0;
    for (int sector = 0; sector < 4; sector++)
      if (int'(reg_seen[part_reg(sector, offset) >> 2]) > largest)
        largest = int'(reg_seen[part_reg(sector, offset) >> 2]);
    return largest;
  endfunction

  //--------------------------------------------------------------------------
  // Runs

  // Make an edge on both resets so that they act from any start state. The run
  // name picks which reset falls first and how many cycles before the other, and
  // each is held for exactly its minimum length (8 core_clk cycles, which is 4
  // axi_clk cycles), so the runs release them in both orders.
  task automatic initial_reset();
    int name_code;
    bit core_first;
    int gap;
    name_code = 0;
    for (int i = 0; i < test.len(); i++)
      name_code += int'(test[i]);
    core_first = name_code % 2 == 1;
    gap = 1 + (name_code / 2) % 4;
    if (core_first)
      $display("initial reset: core reset first, AXI reset %0d cycles later, each for %0d core cycles", gap,
               CORE_RESET_CYCLES);
    else
      $display("initial reset: AXI reset first, core reset %0d cycles later, each for %0d core cycles", gap,
               CORE_RESET_CYCLES);
    #(period_ns * 0.25);
    if (core_first)
      core_rst_n = 1'b0;
    else
      axi_rst_n = 1'b0;
    repeat (gap) @(negedge core_clk);
    if (core_first)
      axi_rst_n = 1'b0;
    else
      core_rst_n = 1'b0;
    #(period_ns * (real'(CORE_RESET_CYCLES - gap) + 0.25));
    if (core_first)
      core_rst_n = 1'b1;
    else
      axi_rst_n = 1'b1;
    repeat (gap) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    outputs_judged = 1'b1;
    repeat (8) @(negedge core_clk);
  endtask

  task automatic run_workload();
    int lookup;
    int dropped;
    run_segment("seg0");
    lookup = max_counter(LOOKUP_MAX);
    dropped = int'(reg_seen[UNASSIGNED >> 2]) + sum_counter(SEED_FULL) + sum_counter(BIN_FULL) +
              sum_counter(BIN_RANGE) + sum_counter(FIFO_FULL) + sum_counter(DEADLINE);
    $display("FIGURE lookup_cycles %0d", lookup);
    $display("FIGURE dropped_stubs %0d", dropped);
    $display("FIGURE readout_latency %0d", readout_latency_max);
    if (lookup > LOOKUP_LIMIT)
      fail($sformatf("lookup phase of %0d cycles, limit %0d", lookup, LOOKUP_LIMIT));
    if (lookup < 9)
      fail($sformatf("LOOKUP_MAX %0d, but reads begin at cycle 8 of every lookup", lookup));
    if (dropped > 0)
      fail($sformatf("%0d stubs dropped on the design workload", dropped));
    if (readout_latency_max > LATENCY_LIMIT)
      fail($sformatf("readout latency %0d cycles, limit %0d", readout_latency_max, LATENCY_LIMIT));
  endtask

  // SEED_LAT_MAX is read and cleared after every lookup of seg0, so the
  // figure is the largest value read. seg1 then checks window bins and bank
  // sharing from a fresh configuration, and the pacing segment the lookup
  // figure of every window. Both start from a core reset, because the
  // round-robin pointers of the handoff and the arbiters carry over between
  // windows.
  task automatic run_latency();
    run_segment("seg0");
    $display("FIGURE seed_latency %0d", seed_latency_max);
    if (seed_latency_max > SEED_LATENCY_LIMIT)
      fail($sformatf("seed latency %0d cycles, limit %0d", seed_latency_max, SEED_LATENCY_LIMIT));
    for (int sector = 0; sector < 4; sector++)
      if (reg_seen[part_reg(sector, SEED_LAT_MAX) >> 2] == 0)
        fail($sformatf("SEED_LAT_MAX[%0d] is 0 after accepted pairs", sector));

    $display("[%0d] core reset before the window bin and bank sharing windows", core_cycle);
    @(negedge core_clk);
    pulse_reset(1'b1, 1'b0);
    repeat (8) @(negedge core_clk);
    run_segment("seg1");

    $display("[%0d] core reset before the pacing windows", core_cycle);
    @(negedge core_clk);
    pulse_reset(1'b1, 1'b0);
    repeat (8) @(negedge core_clk);
    run_segment("seg0", "pacing");
  endtask

  task automatic run_random();
    run_segment("seg0");
    $display("random workload drops: SEED_FULL %0d BIN_FULL %0d BIN_RANGE %0d FIFO_FULL %0d DEADLINE %0d QUEUE_FULL %0d",
             sum_counter(SEED_FULL), sum_counter(BIN_FULL), sum_counter(BIN_RANGE),
             sum_counter(FIFO_FULL), sum_counter(DEADLINE), sum_counter(QUEUE_FULL));
  endtask

  // Hold pair_ready low for the first windows, then high, then at random
  task automatic backpressure_ready();
    int low_until;
    low_until = entry_close(entry_of_number[BACKPRESSURE_LOW_WINDOWS - 1]);
    pair_ready = 1'b0;
    wait (driven_line >= low_until || driver_done);
    $display("[%0d] pair_ready high", core_cycle);
    pair_ready = 1'b1;
    repeat (300) @(negedge core_clk);
    $display("[%0d] pair_ready at random", core_cycle);
    while (!driver_done) begin
      @(negedge core_clk);
      pair_ready = 1'($urandom_range(0, 1));
    end
    pair_ready = 1'b1;
  endtask

  task automatic run_backpressure();
    load_segment("seg0");
    run_ops(PREFIX);
    fork
      drive_segment();
      run_ops(1);
      backpressure_ready();
    join
    wait_drained(400);
    check_segment_end();
    run_ops(AFTER);
    check_discards();
    expect_active = 1'b0;
  endtask

  // Write and read waiting in the same cycle: the write goes first
  task automatic write_before_read();
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] data;
    int write_status;
    int read_status;
    int aw_before;
    int ar_before;
    int ar_cycle;
    int aw_cycle;
    aw_cycle = -1;
    ar_cycle = -1;
    $display("[%0d] read and write in the same cycle", core_cycle);
    axi_step();
    aw_before = aw_count;
    ar_before = ar_count;
    fork
      axi_write(part_reg(3, 8'h24), 32'h0015_0123, write_resp, write_status, 1'b1);
      axi_read(part_reg(3, 8'h24), data, read_resp, read_status, 1'b1);
      begin
        while (aw_cycle < 0 || ar_cycle < 0) begin
          @(negedge core_clk);
          if (aw_cycle < 0 && aw_count != aw_before)
            aw_cycle = int'(core_cycle);
          if (ar_cycle < 0 && ar_count != ar_before)
            ar_cycle = int'(core_cycle);
        end
      end
    join
    if (aw_cycle > ar_cycle)
      fail("read taken before a write that waited in the same cycle");
    if (write_resp != 2'b00 || read_resp != 2'b00 || data != 32'h0015_0123)
      fail($sformatf("write then read of TOL[3][9]: %b, %b, data 0x%0h", write_resp, read_resp, data));
  endtask

  // One access cut by a reset: which = 1 core, 2 axi, 3 both. With both, the
  // reset named by core_first falls first and the other gap cycles later. In
  // traffic a read of the target from the first release and a write of
  // TOL[0][9] from the later one take the place of the plain read after it.
  task automatic cut_access(input int which, input logic [11:0] target, input bit is_write, input int parity,
                            input int offset, input bit core_first = 1'b0, input int gap = 0,
                            input bit in_traffic = 1'b0);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [1:0] resp;
    int status;
    int prior;
    bit accepted;
    bit answered;
    bit given;
    bit finished;
    bit released;
    int aw_before;
    int ar_before;
    int b_before;
    int r_before;
    int taken_in_reset;
    int releases_before;
    bit core_rules;

    old_value = 32'h0000_0100 + 32'(offset);
    new_value = which == 2 ? 32'h0000_0200 + 32'(offset) : 32'h0011_0222;

    // Odd or even number of accesses old_value the cut one
    write_ok(target, old_value);
    if (parity == 2)
      read_expect(target, old_value);
    prior = accesses_since_reset;

    axi_step();
    aw_before = aw_count;
    ar_before = ar_count;
    b_before = b_count;
    r_before = r_count;
    finished = 1'b0;
    released = 1'b0;
    releases_before = first_releases;
    fork
      begin
        if (is_write)
          axi_write(target, new_value, resp, status, 1'b1);
        else
          axi_read(target, value, resp, status, 1'b1);
        finished = !released;
      end
      begin
        repeat (offset) @(negedge core_clk);
        accepted = is_write ? aw_count != aw_before : ar_count != ar_before;
        answered = is_write ? b_count != b_before : r_count != r_before;
        given = answered || (is_write ? s_axi_bvalid : s_axi_rvalid);
        taken_in_reset = accepted_in_core_reset;
        response_reset_edge = -1;
        if (which == 3)
          pulse_resets(core_first ? 0 : gap, core_first ? gap : 0);
        else
          pulse_reset(which == 1, which == 2);
        taken_in_reset = accepted_in_core_reset - taken_in_reset;
        released = 1'b1;
        if (in_traffic)
          write_ok(part_reg(0, 8'h24), 32'h0015_0123, 1'b1);
      end
      begin
        if (in_traffic) begin
          wait (first_releases != releases_before);
          read_expect(target, 0, 1'b1);
        end
      end
    join

    // Outcome of the cut access. A response taken between a core reset and a
    // later AXI reset follows the rules of a core reset alone.
    core_rules = which == 1 || which == 3 && core_first && gap > 0 && status == DONE;
    if (core_rules) begin
      if (status != DONE) begin
        fail("access cut by a core reset did not complete");
      end else if (accepted && !given && taken_in_reset == 0 && resp == 2'b00 &&
                   response_reset_edge >= 1 && response_reset_edge <= CROSSING_EDGES) begin
        if (!is_write && value != old_value)
          fail($sformatf("read answered OKAY in the first cycles of a core reset with data 0x%0h", value));
        else
          $display("[%0d] %s answered OKAY at the %0d. axi_clk edge of a core reset",
                   core_cycle, is_write ? "write" : "read", response_reset_edge);
      end else if ((accepted && !given) || taken_in_reset > 0) begin
        if (resp != 2'b10 || (!is_write && value != 0))
          fail($sformatf("%s cut by a core reset at offset %0d after %0d accesses answered %b data 0x%0h, expected SLVERR and 0",
                         is_write ? "write" : "read", offset, prior, resp, value));
        else if (taken_in_reset > 0)
          $display("[%0d] %s taken in the first axi_clk cycles of a core reset, answered SLVERR",
                   core_cycle, is_write ? "write" : "read");
      end else if (given) begin
        if (resp != 2'b00 || (!is_write && value != old_value))
          fail($sformatf("%s answered before a core reset at offset %0d: %b data 0x%0h",
                         is_write ? "write" : "read", offset, resp, value));
      end else if (which == 1) begin
        if (resp != 2'b00 || (!is_write && value != 0))
          fail($sformatf("%s waiting through a core reset at offset %0d: %b data 0x%0h, expected OKAY and the reset value",
                         is_write ? "write" : "read", offset, resp, value));
      end else begin
        fail($sformatf("%s not accepted before the resets at offset %0d was answered %b",
                       is_write ? "write" : "read", offset, resp));
      end
    end else if (status == DONE && !answered) begin
      fail($sformatf("%s cut by an AXI reset at offset %0d was answered", is_write ? "write" : "read", offset));
    end else if (status == DONE && (resp != 2'b00 || (!is_write && value != old_value))) begin
      fail($sformatf("%s answered before an AXI reset at offset %0d: %b data 0x%0h",
                     is_write ? "write" : "read", offset, resp, value));
    end

    // Access in the first cycle after the reset, unless the cut access held the master
    if (which == 1) begin
      if (is_write && !accepted && taken_in_reset == 0)
        read_expect(target, new_value);
      else
        read_expect(target, 0, finished);
    end else if (which == 3) begin
      if (in_traffic)
        read_expect(part_reg(0, 8'h24), 32'h0015_0123);
      else
        read_expect(target, 0, 1'b1);
    end else begin
      axi_read(target, value, resp, status, 1'b1);
      if (status != DONE || resp != 2'b00)
        fail($sformatf("read after an AXI reset answered %b", resp));
      else if (!is_write && value != old_value)
        fail($sformatf("read cut by an AXI reset changed the register: 0x%0h", value));
      else if (is_write && answered && value != new_value)
        fail($sformatf("write answered before an AXI reset lost: 0x%0h", value));
      else if (is_write && !accepted && value != old_value)
        fail($sformatf("write abandoned before acceptance changed the register: 0x%0h", value));
      else if (value != old_value && value != new_value)
        fail($sformatf("register holds 0x%0h after a write cut by an AXI reset", value));
      write_ok(target, 32'h0000_0300);
      read_expect(target, 32'h0000_0300);
      read_expect(sect_hi(3), 32'd16383);
    end
  endtask

  // Measure one undisturbed access, then cut one in every core cycle it spans
  task automatic target_sweep(input int which, input logic [11:0] target);
    longint start;
    int span;
    string kind;
    axi_step();
    start = core_cycle;
    write_ok(target, 32'h55, 1'b1);
    span = int'(core_cycle - start);
    $display("[%0d] reset sweep on %s: an undisturbed write takes %0d core cycles", core_cycle, reg_name(target),
             span);
    for (int is_write = 1; is_write >= 0; is_write--)
      for (int parity = 1; parity <= 2; parity++) begin
        if (is_write)
          kind = "write";
        else
          kind = "read";
        $display("[%0d] reset sweep: %s cut in each cycle, %0d or %0d accesses since the last reset", core_cycle,
                 kind, parity, parity + 1);
        for (int offset = 0; offset <= span + 2; offset++)
          cut_access(which, target, 1'(is_write), parity, offset);
      end
  endtask

  // A partition answer passes the return stages of the partitions west of it,
  // so partitions 2 and 3 are cut with their answer still on its way. The AXI
  // reset sweep runs during traffic, so it cuts window-loaded registers and
  // puts their values back after it. Partition 3 goes first, while the
  // traffic lasts.
  task automatic reset_sweep(input int which);
    logic [11:0] targets [$];
    logic [31:0] saved [$];
    logic [31:0] value;
    logic [1:0] resp;
    int status;
    if (which == 2)
      targets = '{part_reg(3, BASE), 12'h010, part_reg(2, BASE)};
    else if (which == 1)
      targets = '{part_reg(1, 8'h14), part_reg(2, 8'h14), part_reg(3, 8'h14)};
    else
      targets = '{part_reg(1, 8'h14)};
    if (which == 2)
      foreach (targets[i]) begin
        axi_read(targets[i], value, resp, status);
        if (status != DONE || resp != 2'b00)
          fail($sformatf("read %s before the reset sweep answered %b", reg_name(targets[i]), resp));
        saved.push_back(value);
      end
    foreach (targets[i])
      target_sweep(which, targets[i]);
    if (which == 2)
      foreach (targets[i])
        write_ok(targets[i], saved[i]);
  endtask

  // Overlapping resets cut an access to TOL[3][5] in every core cycle it spans,
  // with the AXI reset first and then the core reset first. The second reset
  // falls up to 7 cycles after the first, so that an answer raised in the first
  // axi_clk cycles of a core reset can be taken before the AXI reset.
  task automatic overlap_sweep();
    logic [11:0] target;
    longint start;
    int span;
    int parity;
    string order;
    string kind;
    target = part_reg(3, 8'h14);
    axi_step();
    start = core_cycle;
    write_ok(target, 32'h55, 1'b1);
    span = int'(core_cycle - start);
    for (int core_first = 0; core_first <= 1; core_first++)
      for (int gap = 1; gap <= 7; gap++) begin
        parity = 1 + gap % 2;
        for (int is_write = 1; is_write >= 0; is_write--) begin
          if (core_first)
            order = $sformatf("core reset first, AXI reset %0d cycles later", gap);
          else
            order = $sformatf("AXI reset first, core reset %0d cycles later", gap);
          if (is_write)
            kind = "write";
          else
            kind = "read";
          $display("[%0d] overlap sweep: %s, %s cut in each cycle, %0d or %0d accesses since the last reset",
                   core_cycle, order, kind, parity, parity + 1);
          for (int offset = 0; offset <= span + 2; offset++)
            cut_access(3, target, 1'(is_write), parity, offset, 1'(core_first), gap);
        end
      end
  endtask

  // Overlapping resets in mid-traffic, cutting an access to BASE[3]. The writes
  // before the cut access and its offset place the first reset between the end of
  // window 1's pairs and the last stub of the segment.
  task automatic overlap_traffic(input bit core_first, input int gap, input int index);
    bit is_write;
    string order;
    string kind;
    is_write = index % 2 == 0;
    if (is_write)
      kind = "write";
    else
      kind = "read";
    if (gap == 0)
      order = "core and AXI resets together";
    else if (core_first)
      order = $sformatf("core reset first, AXI reset %0d cycles later", gap);
    else
      order = $sformatf("AXI reset first, core reset %0d cycles later", gap);
    load_segment("seg1");
    driven_line = -1;
    run_ops(PREFIX);
    fork
      drive_segment();
      run_ops(1);
      begin
        wait (driven_line >= entry_close(3) + 8 || driver_done);
        @(negedge core_clk);
        $display("[%0d] %s in mid-traffic, %s of BASE[3] cut at offset %0d", core_cycle, order, kind, 2 + index);
        cut_access(3, part_reg(3, BASE), is_write, 1 + (index / 2) % 2, 2 + index, core_first, gap, 1'b1);
        if (last_entry < 1)
          fail($sformatf("%0d windows sent before the resets, expected at least 2", last_entry + 1));
      end
    join
    repeat (300) @(negedge core_clk);
    check_segment_end();
    expect_active = 1'b0;
  endtask

  // Reset values seen by an access in the first cycle after a core reset
  task automatic check_reset_values(input bit now);
    read_expect(part_reg(1, 8'h14), 0, now);
    read_expect(CTRL, 0);
    read_expect(12'h018, 0);
    read_expect(12'h01C, 0);
    read_expect(part_reg(2, 8'h80), 0);
    read_expect(part_reg(3, 8'h84), 0);
    read_expect(part_reg(0, 8'h88), 0);
    read_expect(part_reg(3, 8'h8C), 0);
    read_expect(part_reg(0, SEED_FULL), 0);
    read_expect(UNASSIGNED, 0);
  endtask

  task automatic run_reset(input int which);
    longint reset_line;
    string kind;
    kind = which == 1 ? "core" : which == 2 ? "AXI" : "core and AXI";

    // Traffic with a reset in the middle of it
    load_segment("seg0");
    run_ops(PREFIX);
    reset_line = entry_close(4) + 20;
    fork
      drive_segment();
      run_ops(1);
      begin
        wait (driven_line >= reset_line);
        @(negedge core_clk);

        // Wait for an offered pair, so that the core reset falls on one
        if (which != 2)
          for (int wait_cycles = 0; wait_cycles < 400 && !pair_valid; wait_cycles++)
            @(negedge core_clk);
        $display("[%0d] %s reset in mid-traffic%s", core_cycle, kind, pair_valid ? ", pair offered" : "");
        if (which != 2)
          stop_at_strobe_after = int'(core_cycle);
        pulse_reset(which != 2, which != 1);
        if (which == 2) begin
          read_expect(sect_hi(3), 16383, 1'b1);
          $display("[%0d] AXI reset sweep during traffic", core_cycle);
          reset_sweep(which);
        end else begin
          check_reset_values(1'b1);
        end
      end
    join
    if (which == 2) begin
      wait_drained(400);
      check_segment_end();
      run_ops(AFTER);
      expect_active = 1'b0;
      return;
    end
    repeat (300) @(negedge core_clk);
    check_segment_end();
    expect_active = 1'b0;
    if (resets_on_offer == 0)
      fail("no core reset fell while a pair was offered");

    // Accesses cut in every cycle
    reset_sweep(which);

    // Overlapping resets, both orders
    if (which == 3) begin
      overlap_sweep();
      for (int index = 0; index <= 10; index++)
        overlap_traffic(index > 5, index > 5 ? index - 5 : index, index);
    end

    // Traffic again after the resets
    $display("[%0d] traffic after the resets", core_cycle);
    run_segment("seg1");
  endtask

  function automatic logic [31:0] tol_value(input int sector, input int entry, input int pass);
    logic [11:0] phi;
    logic [9:0] z;
    phi = 12'(pass * 'h800 + sector * 'h101 + entry * 'h23 + 1);
    z = 10'(pass * 'h200 + sector * 'h61 + entry * 'h0B + 2);
    return {6'd0, z, 4'd0, phi};
  endfunction

  task automatic read_table(input int pass);
    for (int sector = 0; sector < 4; sector++)
      for (int entry = 0; entry < 32; entry++)
        read_expect(part_reg(sector, 8'(4 * entry)), tol_value(sector, entry, pass));
  endtask

  // Every TOL entry of every partition holds its own value. The table is
  // written upwards and then downwards, so that a write reaching a second
  // entry is seen in one of the two passes, then every other partition
  // offset is accessed, which must leave the table unchanged.
  task automatic table_sweep();
    logic [1:0] resp;
    logic [31:0] value;
    int status;
    logic [7:0] offset;
    logic [1:0] expected;
    bit commit_pending;
    $display("[%0d] tolerance tables written upwards", core_cycle);
    for (int sector = 0; sector < 4; sector++)
      for (int entry = 0; entry < 32; entry++)
        write_ok(part_reg(sector, 8'(4 * entry)), tol_value(sector, entry, 0));
    read_table(0);
    $display("[%0d] tolerance tables written downwards", core_cycle);
    for (int sector = 3; sector >= 0; sector--)
      for (int entry = 31; entry >= 0; entry--)
        write_ok(part_reg(sector, 8'(4 * entry)), tol_value(sector, entry, 1));
    read_table(1);

    // The other offsets: WL registers refuse writes while a commit is pending
    axi_read(CTRL, value, resp, status);
    commit_pending = status == DONE && value[0];
    $display("[%0d] every other partition offset read and written%s", core_cycle,
             commit_pending ? ", commit pending" : "");
    for (int sector = 0; sector < 4; sector++)
      for (int word = 32; word < 64; word++) begin
        offset = 8'(4 * word);
        axi_read(part_reg(sector, offset), value, resp, status);
        axi_write(part_reg(sector, offset), tol_value(sector, word, 2), resp, status);
        if (offset >= 8'h80 && offset <= 8'h8C)
          expected = commit_pending ? 2'b10 : 2'b00;
        else if (offset >= SEED_FULL && offset <= PAIR_DROP || offset == LOOKUP_MAX || offset == SEED_LAT_MAX)
          expected = 2'b00;
        else
          expected = 2'b10;
        if (status == DONE && resp != expected)
          fail($sformatf("write %s answered %b, expected %b", reg_name(part_reg(sector, offset)), resp, expected));
      end
    read_table(1);
  endtask

  //--------------------------------------------------------------------------
  // Second commit around the completion of a pending one

  // The sweep moves sector 3's upper end between the top of the phi range and
  // COMMIT_NARROW_HIGH. No other sector reaches COMMIT_PHI, both after the
  // config segment and after a core reset, so stubs there lie in no sector
  // exactly when the narrow end is loaded.
  localparam int WINDOW_CYCLES = 48;
  localparam int COMMIT_PHI = 16100;
  localparam int COMMIT_NARROW_HIGH = 15871;
  localparam int COMMIT_STUB_CYCLES = 4;
  localparam int COMMIT_WRITE_DELAY = 20;
  localparam int COMMIT_SETTLE = 16;
  localparam int COMMIT_LAST_DELAY = 24;

  longint strobe_cycle = -1000;

  // Drive a strobe with no stubs, a window or more after the last one
  task automatic drive_strobe();
    while (core_cycle + 1 - strobe_cycle < WINDOW_CYCLES)
      @(negedge core_clk);
    stub_window = 1'b1;
    strobe_cycle = core_cycle + 1;
    @(negedge core_clk);
    stub_window = 1'b0;
  endtask

  // Outer stubs only, so that no pair can form
  task automatic drive_outer_stubs(input int phi, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      stub_valid = 4'b1100;
      stub_data = {14'(phi), 10'(32 * i + 1), 5'd0, 3'd3, 14'(phi), 10'(32 * i), 5'd0, 3'd2, 64'd0};
      @(negedge core_clk);
    end
    stub_valid = '0;
    stub_data = '0;
  endtask

  // Write one setting and commit it
  task automatic request_setting(input bit narrow, input int gain);
    write_ok(sect_hi(3), narrow ? COMMIT_NARROW_HIGH : 16383);
    write_ok(part_reg(3, GAIN), 32'(gain));
    write_ok(CTRL, 1);
    read_expect(CTRL, 1);
  endtask

  // A strobe ends every commit, and the next window uses the setting
  task automatic check_setting(input bit narrow, input int gain, input string when);
    logic [31:0] value;
    logic [1:0] resp;
    int status;
    drive_strobe();
    repeat (COMMIT_SETTLE) @(negedge core_clk);
    axi_read(CTRL, value, resp, status, 1'b1);
    if (status == DONE && (resp != 2'b00 || value != 0))
      fail($sformatf("CTRL = 0x%0h (%b) %0d cycles after the next strobe (%s), expected the commit done",
                     value, resp, COMMIT_SETTLE, when));
    write_ok(UNASSIGNED, 0);
    @(negedge core_clk);
    drive_outer_stubs(COMMIT_PHI, COMMIT_STUB_CYCLES);
    repeat (COMMIT_SETTLE) @(negedge core_clk);
    axi_read(UNASSIGNED, value, resp, status);
    if (status == DONE && (resp != 2'b00 || value != (narrow ? 2 * COMMIT_STUB_CYCLES : 0)))
      fail($sformatf("UNASSIGNED = %0d (%b) for stubs at phi %0d, expected %0d with SECT_HI[3] %0d loaded (%s)",
                     value, resp, COMMIT_PHI, narrow ? 2 * COMMIT_STUB_CYCLES : 0,
                     narrow ? COMMIT_NARROW_HIGH : 16383, when));
    read_expect(sect_hi(3), narrow ? COMMIT_NARROW_HIGH : 16383);
    read_expect(part_reg(3, GAIN), 32'(gain));
  endtask

  // Commit the narrow range end, write a second commit strobe_delay cycles
  // before or after the strobe that loads it, then commit the full range end
  task automatic commit_point(input int strobe_delay);
    logic [1:0] resp;
    int status;
    int errors_before;
    int lag;
    string when;
    errors_before = errors;
    lag = COMMIT_WRITE_DELAY - strobe_delay;
    if (lag < 0)
      when = $sformatf("second commit raised on AXI %0d cycles before the loading strobe", -lag);
    else
      when = $sformatf("second commit raised on AXI %0d cycles after the loading strobe", lag);

    // Narrow range end with a second commit against its strobe
    request_setting(1'b1, strobe_delay);
    while (core_cycle + 1 - strobe_cycle < WINDOW_CYCLES)
      axi_step();
    axi_step();
    fork
      begin
        repeat (COMMIT_WRITE_DELAY) @(negedge core_clk);
        axi_write(CTRL, 1, resp, status, 1'b1);
      end
      begin
        repeat (strobe_delay) @(negedge core_clk);
        drive_strobe();
      end
    join
    if (status == DONE && resp != 2'b00)
      fail($sformatf("second commit answered %b", resp));
    check_setting(1'b1, strobe_delay, when);

    // Full range end by a later commit
    request_setting(1'b0, strobe_delay + 100);
    check_setting(1'b0, strobe_delay + 100, {"later commit, ", when});

    // Restart from a core reset, since a commit left pending blocks every later one
    if (errors != errors_before) begin
      $display("[%0d] commit sweep: core reset after the failed point", core_cycle);
      @(negedge core_clk);
      pulse_reset(1'b1, 1'b0);
      repeat (8) @(negedge core_clk);
    end
  endtask

  // End any commit left by the segment, then start from the full range end
  task automatic commit_sweep();
    $display("[%0d] commit sweep: strobe, then the full range end committed", core_cycle);
    drive_strobe();
    repeat (COMMIT_SETTLE) @(negedge core_clk);
    read_expect(CTRL, 0, 1'b1);
    request_setting(1'b0, 200);
    check_setting(1'b0, 200, "first commit of the sweep");
    $display("[%0d] second commit written in each cycle from %0d cycles before to %0d after a strobe that loads",
             core_cycle, COMMIT_LAST_DELAY - COMMIT_WRITE_DELAY, COMMIT_WRITE_DELAY);
    for (int strobe_delay = 0; strobe_delay <= COMMIT_LAST_DELAY; strobe_delay++)
      commit_point(strobe_delay);
  endtask

  task automatic run_config();
    run_segment("seg0");
    write_before_read();
    table_sweep();
    commit_sweep();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    $display("spf_top_tb: run %s, core_clk %0.3f ns", test, period_ns);
    initial_reset();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "overflow": run_segment("seg0");
      "burst": run_segment("seg0");
      "backpressure": run_backpressure();
      "reset_core": run_reset(1);
      "reset_axi": run_reset(2);
      "reset_both": run_reset(3);
      "config": run_config();
      default: fail($sformatf("unknown run %s", test));
    endcase
    repeat (4) @(negedge core_clk);
    $display("run %s: %0d core cycles, %0d errors, %0d notes", test, core_cycle, errors, notes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
