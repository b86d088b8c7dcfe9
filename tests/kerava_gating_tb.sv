// ------------------------------------------------------------------
// kerava_gating_tb.sv  Clock gating testbench of the combiner
// ------------------------------------------------------------------

`timescale 1ns/1ps

module kerava_gating_tb;

  // ----------------------------------------------------------------
  // Sizes, windows and limits
  // ----------------------------------------------------------------

  localparam int MAX_LINES       = 16384;
  localparam int MAX_PACKETS     = 64;
  localparam int GATES           = 13 + kerava_pkg::LANES;
  localparam int RESET_CYCLES    = 8;
  localparam int SETTLE_CYCLES   = 64;
  localparam int IDLE_CYCLES     = 2000;
  localparam int QUIET_CYCLES    = 1000;
  localparam int SCAN_CYCLES     = 64;
  localparam int CLOSE_EDGES     = 4;
  localparam int WAKE_EDGES      = 4;
  localparam int TRACKER_EDGES   = 40;
  localparam int STATUS_TRIES    = 64;
  localparam int WORD_TIMEOUT    = 8000;
  localparam int AXI_TIMEOUT     = 200;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ERROR_LIMIT     = 8;
  localparam int RING            = 16;

  localparam logic [11:0] REG_CONTROL   = 12'h000;
  localparam logic [11:0] REG_LOOP_GAIN = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;

  // Gate slots
  localparam int ROOT_CLK   = 0;
  localparam int ROOT_ACLK  = 1;
  localparam int FFT_GATE   = 2;
  localparam int ESTIMATOR  = 4;
  localparam int RECIPROCAL = 5;
  localparam int TRACKER    = 7;
  localparam int SEQUENCER  = 8;
  localparam int OUT_GATE   = 9;
  localparam int STREAM     = 12;
  localparam int LANE_GATE  = 13;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         aclk;
  logic         aresetn;

  logic         fft_valid;
  logic         fft_ready;
  logic [191:0] fft_data;
  logic         fft_first;
  logic         fft_last;

  logic         dm_valid;
  logic         dm_ready;
  logic [55:0]  dm_data;
  logic         dm_first;
  logic         dm_last;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  kerava_stbc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .fft_valid     (fft_valid),
    .fft_ready     (fft_ready),
    .fft_data      (fft_data),
    .fft_first     (fft_first),
    .fft_last      (fft_last),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .dm_data       (dm_data),
    .dm_first      (dm_first),
    .dm_last       (dm_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The gates are found by their cell, because the flat netlist of the
  // mutant runs keeps the cell instances under escaped names but drops
  // the wrappers and their nets.
  bind ICGx1_ASAP7_75t_R kerava_gate_probe u_gate_probe (
    .gated_clock (GCLK)
  );

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------

  string       case_name;
  int          errors;
  string       first_failure;
  bit          run_finished;
  int          check_failures [string];
  bit          check_used [string];

  // clocks
  real         period_ns;
  int          high_ps;
  int          low_ps;
  logic        clk_sample;
  int          clk_edges;
  int          aclk_edges;

  // gates, filled in by the probes
  string       gate_name      [GATES];
  bit          gate_on_aclk   [GATES];
  int          gate_probes    [GATES];
  int          gate_edges     [GATES];
  int          gate_last_edge [GATES];
  int          stray_probes;

  // edges that a gate must pass, by clk edge number modulo RING
  bit          need_root   [RING];
  bit          need_fft    [RING];
  bit          need_stream [RING];
  bit          need_output [RING];
  bit          need_aclk   [RING];

  // cases
  logic [31:0]  count_memory  [0:2];
  logic [195:0] tone_memory   [0:MAX_LINES-1];
  logic [223:0] packet_memory [0:MAX_PACKETS-1];

  // traffic
  bit          in_packet;
  int          packet_open_edge;
  int          packet_close_edge;
  int          offered_line;
  int          symbols_taken;
  int          pair_edge;
  int          last_tone_edge;
  int          packet_words;
  int          tones_taken;
  int          words_taken;
  int          last_word_edge;
  bit          last_word_flag;
  int          reads_done;

  // ----------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------

  task automatic note_check(input string check);
    check_used[check] = 1'b1;
  endtask

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    foreach (check_used[name])
      $display("CHECK %-28s %s", name, check_failures.exists(name) ? "FAIL" : "pass");
    $display("SUMMARY test=gating case=%s gates=%0d tones=%0d words=%0d clk_cycles=%0d errors=%0d",
             case_name, GATES, tones_taken, words_taken, clk_edges, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d failed checks, first: %s", errors, first_failure);
      $finish;
    end
  endtask

  task automatic fail(input string check, input string detail);
    string line;
    if (run_finished)
      return;
    line = $sformatf("%s at %0.3f ns (clk edge %0d): %s", check, $realtime, clk_edges, detail);
    errors++;
    check_used[check] = 1'b1;
    if (check_failures.exists(check))
      check_failures[check]++;
    else
      check_failures[check] = 1;
    if (errors == 1)
      first_failure = line;
    $display("FAIL %s", line);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // ----------------------------------------------------------------
  // Gate table
  // ----------------------------------------------------------------

  initial begin : gate_table
    gate_name[0]  = "u_root_gate_clk";
    gate_name[1]  = "u_root_gate_aclk";
    gate_name[2]  = "u_gate_fft_input";
    gate_name[3]  = "u_gate_symbol_store";
    gate_name[4]  = "u_gate_channel_estimator";
    gate_name[5]  = "u_gate_gain_reciprocal";
    gate_name[6]  = "u_gate_channel_store";
    gate_name[7]  = "u_gate_pilot_tracker";
    gate_name[8]  = "u_gate_combine_sequencer";
    gate_name[9]  = "u_gate_output_stage";
    gate_name[10] = "u_gate_axil_regs";
    gate_name[11] = "u_gate_axil_regs_fabric";
    gate_name[12] = "u_gate_fft_stream";
    for (int i = 0; i < kerava_pkg::LANES; i++)
      gate_name[LANE_GATE + i] = $sformatf("g_lane[%0d].u_gate_lane", i);
    for (int g = 0; g < GATES; g++) begin
      gate_on_aclk[g] = g == ROOT_ACLK || g == 11;
      gate_probes[g] = 0;
      gate_edges[g] = 0;
      gate_last_edge[g] = -1;
    end
  end

  // A probe's own path, without escapes, ends in GATE.u_icg.u_gate_probe.
  function automatic int gate_slot(input string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, string'(path[i])};
    for (int g = 0; g < GATES; g++) begin
      string tail;
      tail = {".", gate_name[g], ".u_icg.u_gate_probe"};
      if (plain.len() > tail.len() && plain.substr(plain.len() - tail.len(), plain.len() - 1) == tail)
        return g;
    end
    return -1;
  endfunction

  task automatic register_probe(input string path, output int slot);
    slot = gate_slot(path);
    if (slot < 0) begin
      stray_probes++;
      $display("NOTE clock gate outside the table: %s", path);
    end
    else
      gate_probes[slot]++;
  endtask

  task automatic record_edge(input int slot);
    gate_edges[slot]++;
    gate_last_edge[slot] = clk_edges;
  endtask

  function automatic bit passed(input int slot, input int edge_number);
    return gate_last_edge[slot] == edge_number;
  endfunction

  function automatic int source_edges(input int slot);
    return gate_on_aclk[slot] ? aclk_edges : clk_edges;
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  // Ports are sampled 1 ps before a rising clk edge and inputs change at
  // the falling edge. The edge counters step just ahead of the edge, so a
  // probe that sees a gated edge reads the number of that edge.
  initial begin : clocks
    clk = 1'b0;
    aclk = 1'b0;
    clk_sample = 1'b0;
    clk_edges = 0;
    aclk_edges = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(real'(low_ps - 1) / 1000.0);
      clk_sample = 1'b1;
      #0.001;
      clk_sample = 1'b0;
      clk_edges = clk_edges + 1;
      if (!aclk)
        aclk_edges = aclk_edges + 1;
      clk = 1'b1;
      aclk = !aclk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Falling clk edge just before a rising aclk edge
  task automatic aclk_align();
    @(negedge clk);
    if (aclk)
      @(negedge clk);
  endtask

  initial begin : watchdog
    wait (clk_edges >= WATCHDOG_CYCLES);
    fail("watchdog", $sformatf("run exceeded %0d clk cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // ----------------------------------------------------------------
  // Edge monitor
  // ----------------------------------------------------------------

  function automatic bit axi_active();
    return s_axi_awvalid === 1'b1 || s_axi_wvalid === 1'b1 || s_axi_arvalid === 1'b1 ||
           s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1;
  endfunction

  task automatic require(input int slot, input int edge_number, input string check);
    note_check(check);
    if (!passed(slot, edge_number))
      fail(check, $sformatf("%s did not pass clk edge %0d", gate_name[slot], edge_number));
  endtask

  task automatic forbid(input int slot, input int edge_number, input string check);
    note_check(check);
    if (passed(slot, edge_number))
      fail(check, $sformatf("%s passed clk edge %0d without work", gate_name[slot], edge_number));
  endtask

  // Edge "done" has just passed, edge "next" comes in 1 ps.
  always @(posedge clk_sample) begin : edge_monitor
    int done;
    int next;
    done = clk_edges;
    next = clk_edges + 1;

    if (done > 0) begin
      if (need_root[done % RING])
        require(ROOT_CLK, done, need_output[done % RING] ? "output_gates_open" : "root_open_for_tone");
      if (need_fft[done % RING])
        require(FFT_GATE, done, "fft_gate_wakes");
      if (need_stream[done % RING])
        require(STREAM, done, "fft_stream_follows");
      if (need_output[done % RING])
        require(OUT_GATE, done, "output_gates_open");
      if (need_aclk[done % RING])
        require(ROOT_ACLK, done, "aclk_root_open");
      if (in_packet && done >= packet_open_edge && done <= packet_close_edge)
        require(ROOT_CLK, done, "root_open_in_packet");
      if (in_packet && done >= packet_open_edge + WAKE_EDGES && done <= pair_edge) begin
        forbid(SEQUENCER, done, "unit_gates_without_work");
        forbid(OUT_GATE, done, "unit_gates_without_work");
        for (int g = LANE_GATE; g < GATES; g++)
          forbid(g, done, "unit_gates_without_work");
      end
      if (in_packet && done >= last_tone_edge + TRACKER_EDGES && done <= packet_close_edge) begin
        forbid(ESTIMATOR, done, "unit_gates_without_work");
        forbid(RECIPROCAL, done, "unit_gates_without_work");
        forbid(TRACKER, done, "unit_gates_without_work");
      end
    end
    need_root[done % RING] = 1'b0;
    need_fft[done % RING] = 1'b0;
    need_stream[done % RING] = 1'b0;
    need_output[done % RING] = 1'b0;
    need_aclk[done % RING] = 1'b0;

    if (rst_n === 1'b1 && scan_en === 1'b0) begin
      if (fft_valid === 1'b1 && fft_ready === 1'b1) begin
        need_fft[next % RING] = 1'b1;
        need_stream[(next + 1) % RING] = 1'b1;
        need_root[(next + 2) % RING] = 1'b1;
        if (!in_packet && fft_first === 1'b1) begin
          in_packet = 1'b1;
          packet_open_edge = next + 2;
          packet_close_edge = WATCHDOG_CYCLES;
          pair_edge = WATCHDOG_CYCLES;
          last_tone_edge = WATCHDOG_CYCLES;
          symbols_taken = 0;
        end
        tones_taken++;
        if (tone_memory[offered_line][194])
          symbols_taken++;
        if (symbols_taken == 5 && pair_edge == WATCHDOG_CYCLES)
          pair_edge = next;
        if (fft_last === 1'b1)
          last_tone_edge = next;
      end
      if (dm_valid === 1'b1) begin
        need_root[next % RING] = 1'b1;
        need_output[next % RING] = 1'b1;
      end
      if (dm_valid === 1'b1 && dm_ready === 1'b1) begin
        words_taken++;
        last_word_edge = next;
        last_word_flag = dm_last === 1'b1;
        if (words_taken == packet_words)
          packet_close_edge = next;
      end
    end
    if (aresetn === 1'b1 && scan_en === 1'b0 && !aclk && axi_active())
      need_aclk[next % RING] = 1'b1;
  end

  // ----------------------------------------------------------------
  // Register master
  // ----------------------------------------------------------------

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    aclk_align();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_sample);
      waited++;
    end while (!(aclk === 1'b0 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= AXI_TIMEOUT)
      fail("axi_response", $sformatf("write to %03h not taken", address));
    waited = 0;
    do begin
      @(posedge clk_sample);
      waited++;
    end while (!(aclk === 1'b0 && s_axi_bvalid === 1'b1) && waited < AXI_TIMEOUT);
    note_check("axi_response");
    if (waited >= AXI_TIMEOUT || s_axi_bresp !== 2'b00)
      fail("axi_response", $sformatf("write to %03h: bvalid %b bresp %0d", address, s_axi_bvalid, s_axi_bresp));
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    aclk_align();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_sample);
      waited++;
    end while (!(aclk === 1'b0 && s_axi_arready === 1'b1) && waited < AXI_TIMEOUT);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_sample);
      waited++;
    end while (!(aclk === 1'b0 && s_axi_rvalid === 1'b1) && waited < AXI_TIMEOUT);
    note_check("axi_response");
    if (waited >= AXI_TIMEOUT || s_axi_rresp !== 2'b00)
      fail("axi_response", $sformatf("read of %03h: rvalid %b rresp %0d", address, s_axi_rvalid, s_axi_rresp));
    data = s_axi_rdata;
    @(negedge clk);
    s_axi_rready = 1'b0;
    reads_done++;
  endtask

  // ----------------------------------------------------------------
  // Gate checks
  // ----------------------------------------------------------------

  // Both resets for the minimum length, with every gate of a domain open
  // from the fourth edge after its port falls to the third after it
  // rises, and the root gate of clk for one edge more (specification,
  // section 6.2: two synchronizer stages, then the gates' own copy).
  task automatic reset_both();
    int fall;
    int fall_aclk;
    int rise;
    int rise_aclk;
    int aclk_seen;

    @(negedge clk);
    rst_n = 1'b0;
    aresetn = 1'b0;
    fall = clk_edges;
    fall_aclk = aclk_edges;
    aclk_seen = aclk_edges;
    rise = WATCHDOG_CYCLES;
    rise_aclk = WATCHDOG_CYCLES;
    for (int cycle = 0; cycle < RESET_CYCLES + 4; cycle++) begin
      @(posedge clk_sample);
      note_check("reset_gates_open");
      for (int g = 0; g < GATES; g++) begin
        bit in_reset;
        if (gate_on_aclk[g])
          in_reset = aclk_edges != aclk_seen && aclk_edges >= fall_aclk + 4 && aclk_edges <= rise_aclk + 3;
        else
          in_reset = clk_edges >= fall + 4 && clk_edges <= rise + 3;
        if (in_reset && !passed(g, clk_edges))
          fail("reset_gates_open", $sformatf("%s did not pass clk edge %0d in reset", gate_name[g], clk_edges));
      end
      if (clk_edges == rise + 4) begin
        note_check("reset_first_cycle_clocked");
        if (!passed(ROOT_CLK, clk_edges))
          fail("reset_first_cycle_clocked", $sformatf("root gate of clk did not pass edge %0d, the fourth after rst_n rose", clk_edges));
      end
      aclk_seen = aclk_edges;

      if (cycle == RESET_CYCLES - 1) begin
        @(negedge clk);
        rst_n = 1'b1;
        aresetn = 1'b1;
        rise = clk_edges;
        rise_aclk = aclk_edges;
      end
    end
  endtask

  // No gate passes an edge over the window.
  task automatic closed_window(input string check, input int cycles);
    int start [GATES];
    for (int g = 0; g < GATES; g++)
      start[g] = gate_edges[g];
    clk_cycles(cycles);
    note_check(check);
    for (int g = 0; g < GATES; g++)
      if (gate_edges[g] != start[g])
        fail(check, $sformatf("%s passed %0d edges in %0d idle clk cycles", gate_name[g], gate_edges[g] - start[g], cycles));
  endtask

  task automatic check_probes();
    note_check("gate_probes");
    for (int g = 0; g < GATES; g++)
      if (gate_probes[g] != 1)
        fail("gate_probes", $sformatf("%s found %0d times", gate_name[g], gate_probes[g]));
    if (stray_probes != 0)
      fail("gate_probes", $sformatf("%0d clock gates outside the table", stray_probes));
  endtask

  // ----------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------

  task automatic load_case();
    string folder;
    int    handle;
    folder = {"tests/cases/", case_name, "/"};
    handle = $fopen({folder, "counts.hex"}, "r");
    if (handle == 0) begin
      fail("case_files", {"cannot open ", folder, "counts.hex"});
      finish_run();
    end
    $fclose(handle);
    $readmemh({folder, "counts.hex"}, count_memory);
    if (count_memory[0] == 0 || count_memory[1] > MAX_LINES || count_memory[0] > MAX_PACKETS) begin
      fail("case_files", $sformatf("%0d packets and %0d lines do not fit", count_memory[0], count_memory[1]));
      finish_run();
    end
    $readmemh({folder, "packets.hex"}, packet_memory, 0, count_memory[0] - 1);
    $readmemh({folder, "tones.hex"}, tone_memory, 0, count_memory[1] - 1);
  endtask

  // Packet 0 of the case, back to back, with dm_ready always high
  task automatic send_packet();
    int first;
    int lines;
    int words;
    first = int'(packet_memory[0][159:128]);
    lines = int'(packet_memory[0][127:96]);
    words = int'(packet_memory[0][63:32]);
    packet_words = words;

    axi_write(REG_CONTROL, packet_memory[0][223:192]);
    axi_write(REG_LOOP_GAIN, packet_memory[0][191:160]);
    clk_cycles(SETTLE_CYCLES);

    dm_ready = 1'b1;
    for (int line = first; line < first + lines; line++) begin
      @(negedge clk);
      fft_valid = 1'b1;
      offered_line = line;
      fft_data = tone_memory[line][191:0];
      fft_first = tone_memory[line][192];
      fft_last = tone_memory[line][193];
      do
        @(posedge clk_sample);
      while (fft_ready !== 1'b1);
    end
    @(negedge clk);
    fft_valid = 1'b0;
    fft_first = 1'b0;
    fft_last = 1'b0;

    while (words_taken < words && clk_edges - last_word_edge < WORD_TIMEOUT)
      @(posedge clk_sample);
    note_check("packet_words");
    if (words_taken != words || !last_word_flag)
      fail("packet_words", $sformatf("%0d of %0d words taken, last with dm_last %b", words_taken, words, last_word_flag));
  endtask

  // STATUS is read until BUSY is clear. The root gate of clk runs one
  // cycle past the last busy flag and BUSY falls two cycles after the
  // last pending work, so by the read response every clk gate is closed.
  // CLOSE_EDGES allows for the response taking one aclk edge more.
  task automatic close_after_traffic();
    logic [31:0] status;
    int          tries;
    int          response_edge;
    int          closed_from;
    int          start [GATES];

    tries = 0;
    do begin
      axi_read(REG_STATUS, status);
      tries++;
    end while (status[0] && tries < STATUS_TRIES);
    response_edge = clk_edges;
    in_packet = 1'b0;
    note_check("status_idle");
    if (status[0])
      fail("status_idle", $sformatf("STATUS.BUSY still set after %0d reads", tries));

    closed_from = response_edge + CLOSE_EDGES;
    while (clk_edges < closed_from)
      @(posedge clk_sample);
    $display("NOTE root gate of clk last passed edge %0d, %0d clk cycles after the last word; STATUS read %0d times",
             gate_last_edge[ROOT_CLK], gate_last_edge[ROOT_CLK] - last_word_edge, tries);
    for (int g = 0; g < GATES; g++)
      start[g] = gate_edges[g];
    clk_cycles(QUIET_CYCLES);
    note_check("gates_close_after_traffic");
    for (int g = 0; g < GATES; g++)
      if (gate_edges[g] != start[g])
        fail("gates_close_after_traffic", $sformatf("%s passed %0d edges in the %0d cycles from clk edge %0d", gate_name[g],
                                                    gate_edges[g] - start[g], QUIET_CYCLES, closed_from));
  endtask

  // ----------------------------------------------------------------
  // Scan and test mode
  // ----------------------------------------------------------------

  task automatic scan_window();
    int start [GATES];
    int clk_start;
    int aclk_start;

    @(negedge clk);
    scan_en = 1'b1;
    test_mode = 1'b1;
    clk_cycles(2);
    for (int g = 0; g < GATES; g++)
      start[g] = gate_edges[g];
    clk_start = clk_edges;
    aclk_start = aclk_edges;
    clk_cycles(SCAN_CYCLES);
    note_check("scan_opens_gates");
    for (int g = 0; g < GATES; g++) begin
      int wanted;
      wanted = gate_on_aclk[g] ? aclk_edges - aclk_start : clk_edges - clk_start;
      if (gate_edges[g] - start[g] != wanted)
        fail("scan_opens_gates", $sformatf("%s passed %0d of %0d edges with scan_en high", gate_name[g],
                                           gate_edges[g] - start[g], wanted));
    end

    // rst_n passes the synchronizer in test mode, so the FFT port must
    // close at the first edge instead of the second.
    note_check("test_mode_reset_bypass");
    if (fft_ready !== 1'b1)
      fail("test_mode_reset_bypass", $sformatf("fft_ready %b before the reset", fft_ready));
    rst_n = 1'b0;
    @(posedge clk_sample);
    if (fft_ready !== 1'b0)
      fail("test_mode_reset_bypass", "fft_ready still high at the first edge after rst_n fell in test mode");
    clk_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    clk_cycles(2);
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin : run_sequence
    errors = 0;
    run_finished = 1'b0;
    stray_probes = 0;
    in_packet = 1'b0;
    packet_words = 0;
    offered_line = 0;
    symbols_taken = 0;
    tones_taken = 0;
    words_taken = 0;
    last_word_edge = 0;
    last_word_flag = 1'b0;
    reads_done = 0;
    for (int i = 0; i < RING; i++) begin
      need_root[i] = 1'b0;
      need_fft[i] = 1'b0;
      need_output[i] = 1'b0;
      need_aclk[i] = 1'b0;
    end
    if (!$value$plusargs("test=%s", case_name))
      case_name = "bw20";

    rst_n = 1'b1;
    aresetn = 1'b1;
    fft_valid = 1'b0;
    fft_data = '0;
    fft_first = 1'b0;
    fft_last = 1'b0;
    dm_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    load_case();
    clk_cycles(4);
    check_probes();

    // Idle after reset
    reset_both();
    clk_cycles(SETTLE_CYCLES);
    closed_window("idle_gates_closed", IDLE_CYCLES);

    // One packet, then idle again
    send_packet();
    close_after_traffic();

    // Shift mode, then reset and idle
    scan_window();
    reset_both();
    clk_cycles(SETTLE_CYCLES);
    closed_window("idle_gates_closed", QUIET_CYCLES);

    finish_run();
  end

endmodule

// ------------------------------------------------------------------
// Probe bound into every clock gate cell
// ------------------------------------------------------------------

module kerava_gate_probe (
  input wire gated_clock
);

  int slot = -1;

  initial begin
    #0.001;
    kerava_gating_tb.register_probe($sformatf("%m"), slot);
  end

  always @(posedge gated_clock)
    if (slot >= 0)
      kerava_gating_tb.record_edge(slot);

endmodule
