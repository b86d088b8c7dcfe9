// ------------------------------------------------------------------
// kerava_tb.sv  Self-checking top-level testbench of the combiner
// ------------------------------------------------------------------

`timescale 1ns/1ps

module kerava_tb;

  // ----------------------------------------------------------------
  // Sizes, limits and register map
  // ----------------------------------------------------------------

  localparam int MAX_LINES   = 16384;
  localparam int MAX_WORDS   = 8192;
  localparam int MAX_PACKETS = 64;
  localparam int MAX_SYMBOLS = 64;

  localparam int PACE_CYCLES         = 4500;
  localparam int PAIR_LATENCY_LIMIT  = 2250;
  localparam int PHASE_LATENCY_LIMIT = 30;
  localparam int LANE_CYCLES_LIMIT   = 1872;
  localparam int COMBINE_SLACK       = 36;
  localparam int IDLE_CYCLES         = 23000;
  localparam int RESET_CLK_CYCLES    = 8;
  localparam int STATUS_DELAY        = 36;
  localparam int FLAG_DELAY          = 8;
  localparam int WATCHDOG_CYCLES     = 300000;
  localparam int PROGRESS_LIMIT      = 30000;
  localparam int AXI_TIMEOUT         = 200;
  localparam int ERROR_LIMIT         = 8;
  localparam int SENT_TOLERANCE      = 48;
  localparam int NEVER               = 32'h3fff_ffff;

  localparam logic [11:0] REG_CONTROL        = 12'h000;
  localparam logic [11:0] REG_LOOP_GAIN      = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_PACKET_COUNT   = 12'h00C;
  localparam logic [11:0] REG_PHASE          = 12'h010;
  localparam logic [11:0] REG_PHASE_LATENCY  = 12'h014;
  localparam logic [11:0] REG_COMBINE_CYCLES = 12'h018;

  localparam logic [31:0] CONTROL_RESET   = 32'h0000_02FF;
  localparam logic [31:0] LOOP_GAIN_RESET = 32'h0000_1060;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [2:0] ERR_TONES = 3'b001;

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

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------

  string       test_name;
  bit          paced;
  bit          stall_mode;
  bit          measure_pairs;
  bit          busy_probe;
  int unsigned random_state;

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
  logic        aclk_sample;
  int          clk_edges;
  int          aclk_edges;

  // cases
  logic [31:0]  count_memory  [0:2];
  logic [195:0] tone_memory   [0:MAX_LINES-1];
  logic [67:0]  word_memory   [0:MAX_WORDS-1];
  logic [223:0] packet_memory [0:MAX_PACKETS-1];
  logic [48:0]  sent_memory   [0:MAX_WORDS-1];
  int           packet_total;
  int           line_total;
  int           word_total;
  bit           sent_check;
  int           sent_error_max;
  int           sent_compared;

  logic [31:0]  pk_control       [MAX_PACKETS];
  logic [31:0]  pk_gain          [MAX_PACKETS];
  int           pk_line          [MAX_PACKETS];
  int           pk_lines         [MAX_PACKETS];
  int           pk_word          [MAX_PACKETS];
  int           pk_words         [MAX_PACKETS];
  bit           pk_phase_defined [MAX_PACKETS];
  logic [13:0]  pk_phase         [MAX_PACKETS];
  logic [2:0]   pk_flags         [MAX_PACKETS];
  int           pk_data_line     [MAX_PACKETS];
  int           pk_start_edge    [MAX_PACKETS];
  real          pk_start_time    [MAX_PACKETS];
  int           pk_words_seen    [MAX_PACKETS];
  int           pk_mismatches    [MAX_PACKETS];
  bit           config_done      [MAX_PACKETS];

  int           line_edge        [MAX_LINES];
  int           word_pair_line   [MAX_WORDS];

  // demapper side
  int           word_pointer;
  int           words_taken;
  bit           first_after_reset;
  bit           dm_held;
  logic [57:0]  dm_held_word;
  int           pair_latency_max;
  int           pairs_measured;

  // FFT side
  int           lines_taken;
  int           last_line_taken;
  bit           fft_pause;
  bit           fft_paused;
  int           cut_packet;
  int           symbol_offer_edge;

  // register expectations
  int           count_expect;
  logic [2:0]   flags_must;
  logic [2:0]   flags_may;
  logic [31:0]  control_shadow;
  logic [31:0]  gain_shadow;
  int           status_checks_open;
  int           config_gate_packet;
  bit           config_gate_open;

  // resets
  bit           core_armed;
  bit           fabric_armed;
  int           core_fall_edge;
  int           core_rise_edge;
  int           fabric_fall_edge;
  int           fabric_rise_edge;
  int           core_reset_edge;
  int           fabric_reset_edge;
  int           core_resets;
  int           fabric_resets;

  // register master
  bit           axi_random;
  bit           write_busy;
  bit           read_busy;
  int           write_address_seen;
  int           write_address_edge;
  int           writes_open;
  int           reads_open;
  bit           b_held;
  logic [1:0]   b_held_response;
  bit           r_held;
  logic [33:0]  r_held_word;
  bit           hold_b;
  bit           hold_r;
  int           axi_writes;
  int           axi_reads;

  // ready patterns
  int           dm_mode;
  int           dm_stall_left;
  bit           dm_stall_active;
  bit           dm_stall_started;
  int           axi_ready_mode;

  int           last_progress_edge;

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
    $display("SUMMARY test=%s packets=%0d tones=%0d/%0d words=%0d/%0d core_resets=%0d fabric_resets=%0d axi_writes=%0d axi_reads=%0d clk_cycles=%0d errors=%0d",
             test_name, packet_total, lines_taken, line_total, words_taken, word_total,
             core_resets, fabric_resets, axi_writes, axi_reads, clk_edges, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d failed checks, first: %s", errors, first_failure);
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
  // Random numbers
  // ----------------------------------------------------------------

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic logic [191:0] random_tone();
    logic [191:0] value;
    for (int i = 0; i < 6; i++)
      value[32*i +: 32] = random_next();
    return value;
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  // Every process samples the ports 1 ps before a rising edge and
  // drives inputs at the falling clk edge, so no result depends on
  // the order of events inside a time step.
  initial begin : clocks
    clk = 1'b0;
    aclk = 1'b0;
    clk_sample = 1'b0;
    aclk_sample = 1'b0;
    clk_edges = 0;
    aclk_edges = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(real'(low_ps - 1) / 1000.0);
      clk_sample = 1'b1;
      aclk_sample = !aclk;
      #0.001;
      clk_sample = 1'b0;
      aclk_sample = 1'b0;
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

  task automatic aclk_align();
    @(posedge aclk_sample);
    @(negedge clk);
  endtask

  // ----------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------

  function automatic int data_tones(input logic [1:0] bandwidth);
    case (bandwidth)
      2'd0:    return 52;
      2'd1:    return 108;
      2'd2:    return 234;
      default: return 0;
    endcase
  endfunction

  function automatic int used_tones(input logic [1:0] bandwidth);
    case (bandwidth)
      2'd0:    return 56;
      2'd1:    return 114;
      2'd2:    return 242;
      default: return 0;
    endcase
  endfunction

  function automatic int enabled_chains(input logic [7:0] mask);
    int count;
    count = 0;
    for (int j = 0; j < 8; j++)
      count += int'(mask[j]);
    return count;
  endfunction

  task automatic load_cases();
    string folder;
    int    handle;
    folder = {"tests/cases/", test_name, "/"};
    handle = $fopen({folder, "counts.hex"}, "r");
    if (handle == 0) begin
      fail("case_files", {"cannot open ", folder, "counts.hex"});
      finish_run();
    end
    $fclose(handle);
    $readmemh({folder, "counts.hex"}, count_memory);
    packet_total = int'(count_memory[0]);
    line_total = int'(count_memory[1]);
    word_total = int'(count_memory[2]);
    if (packet_total > MAX_PACKETS || line_total > MAX_LINES || word_total > MAX_WORDS) begin
      fail("case_files", $sformatf("%0d packets, %0d lines, %0d words exceed the bench arrays", packet_total, line_total, word_total));
      finish_run();
    end
    if (packet_total > 0)
      $readmemh({folder, "packets.hex"}, packet_memory, 0, packet_total - 1);
    if (line_total > 0)
      $readmemh({folder, "tones.hex"}, tone_memory, 0, line_total - 1);
    if (word_total > 0)
      $readmemh({folder, "expected.hex"}, word_memory, 0, word_total - 1);

    // sent symbols, where the case has them
    handle = $fopen({folder, "sent.hex"}, "r");
    sent_check = handle != 0;
    if (sent_check) begin
      $fclose(handle);
      if (word_total > 0)
        $readmemh({folder, "sent.hex"}, sent_memory, 0, word_total - 1);
    end

    for (int p = 0; p < packet_total; p++) begin
      logic [31:0] status_word;
      pk_control[p] = packet_memory[p][223:192];
      pk_gain[p] = packet_memory[p][191:160];
      pk_line[p] = int'(packet_memory[p][159:128]);
      pk_lines[p] = int'(packet_memory[p][127:96]);
      pk_word[p] = int'(packet_memory[p][95:64]);
      pk_words[p] = int'(packet_memory[p][63:32]);
      status_word = packet_memory[p][31:0];
      pk_phase_defined[p] = status_word[31];
      pk_phase[p] = status_word[29:16];
      pk_flags[p] = status_word[3:1];
    end
    frame_packets();
  endtask

  // Symbol framing of every packet, the pair table, and the check that
  // every packet ending normally carries VHT-SIG-B ahead of its data.
  task automatic frame_packets();
    int starts [MAX_SYMBOLS];
    for (int i = 0; i < MAX_WORDS; i++)
      word_pair_line[i] = -1;
    note_check("sigb_in_every_packet");
    for (int p = 0; p < packet_total; p++) begin
      int symbols;
      int last;
      int tones;
      int pairs;
      logic [1:0] bandwidth;
      bit normal;

      symbols = 0;
      last = pk_line[p] + pk_lines[p] - 1;
      for (int line = pk_line[p]; line <= last; line++)
        if (tone_memory[line][194] && symbols < MAX_SYMBOLS) begin
          starts[symbols] = line;
          symbols++;
        end
      pk_data_line[p] = symbols > 3 ? starts[3] : -1;
      bandwidth = pk_control[p][9:8];
      tones = data_tones(bandwidth);
      pairs = tones > 0 ? pk_words[p] / tones : 0;

      if (!tone_memory[pk_line[p]][192])
        fail("case_files", $sformatf("packet %0d does not open with fft_first", p));
      if (tones > 0 && pk_words[p] % tones != 0)
        fail("case_files", $sformatf("packet %0d has %0d words, not whole pairs", p, pk_words[p]));

      normal = tone_memory[last][193] && pk_flags[p] == 3'b000 && tones > 0 && pk_control[p][7:0] != 8'h00;
      if (normal) begin
        if (symbols < 5 || (symbols - 3) % 2 != 0 || (symbols - 3) != 2 * pairs)
          fail("sigb_in_every_packet", $sformatf("packet %0d has %0d symbols for %0d pairs; expected VHT-LTF1, VHT-LTF2, VHT-SIG-B and %0d data symbols",
                                                  p, symbols, pairs, 2 * pairs));
        for (int s = 0; s < symbols; s++) begin
          int length;
          length = (s + 1 < symbols ? starts[s + 1] : last + 1) - starts[s];
          if (length != used_tones(bandwidth))
            fail("sigb_in_every_packet", $sformatf("packet %0d symbol %0d has %0d tones", p, s, length));
        end
      end

      for (int m = 0; m < pairs; m++) begin
        int second;
        int end_line;
        second = 3 + 2 * m + 1;
        if (second < symbols) begin
          end_line = second + 1 < symbols ? starts[second + 1] - 1 : last;
          word_pair_line[pk_word[p] + (m + 1) * tones - 1] = end_line;
        end
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Reset windows
  // ----------------------------------------------------------------

  function automatic bit core_quiet(input int edge_number);
    return edge_number >= core_fall_edge + 2 && edge_number <= core_rise_edge + 1;
  endfunction

  function automatic bit core_unsettled(input int edge_number);
    return edge_number >= core_fall_edge && edge_number <= core_rise_edge + 1;
  endfunction

  function automatic bit fabric_quiet(input int edge_number);
    return edge_number >= fabric_fall_edge + 2 && edge_number <= fabric_rise_edge + 1;
  endfunction

  function automatic bit fabric_unsettled(input int edge_number);
    return edge_number >= fabric_fall_edge && edge_number <= fabric_rise_edge + 1;
  endfunction

  // Assert one or both resets at a falling clk edge for the minimum
  // length: 8 clk cycles, which are also 4 aclk cycles.
  task automatic pulse_resets(input bit core, input bit fabric);
    if (core) begin
      rst_n = 1'b0;
      core_fall_edge = clk_edges + 1;
      core_rise_edge = NEVER;
      core_resets++;
    end
    if (fabric) begin
      aresetn = 1'b0;
      fabric_fall_edge = aclk_edges + 1;
      fabric_rise_edge = NEVER;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      fabric_resets++;
    end
    clk_cycles(RESET_CLK_CYCLES);
    if (core) begin
      rst_n = 1'b1;
      core_rise_edge = clk_edges + 1;
    end
    if (fabric) begin
      aresetn = 1'b1;
      fabric_rise_edge = aclk_edges + 1;
    end
  endtask

  // The core reset has taken hold: every packet that started before it
  // is dropped, and the next word must open the next packet.
  task automatic core_reset_held(input int edge_number);
    int next;
    core_armed = 1'b1;
    core_reset_edge = edge_number;
    next = 0;
    while (next < packet_total && pk_start_edge[next] > 0)
      next++;
    word_pointer = next < packet_total ? pk_word[next] : word_total;
    first_after_reset = core_resets > 0;
    dm_held = 1'b0;
    count_expect = 0;
    flags_must = 3'b000;
    flags_may = 3'b000;
  endtask

  // Held responses stay held until the reset has taken hold, so that they
  // are dropped rather than taken while it falls
  task automatic fabric_reset_held(input int edge_number);
    hold_b = 1'b0;
    hold_r = 1'b0;
    fabric_armed = 1'b1;
    fabric_reset_edge = edge_number;
    writes_open = 0;
    reads_open = 0;
    b_held = 1'b0;
    r_held = 1'b0;
    control_shadow = CONTROL_RESET;
    gain_shadow = LOOP_GAIN_RESET;
  endtask

  // ----------------------------------------------------------------
  // Core port monitor
  // ----------------------------------------------------------------

  task automatic take_word(input int edge_number);
    logic [67:0] expected;
    logic [57:0] got;
    int          packet;
    int          line;
    string       check;

    got = {dm_last, dm_first, dm_data};
    last_progress_edge = edge_number;
    if (word_pointer >= word_total) begin
      fail("dm_extra", $sformatf("word taken beyond the %0d expected (first %b last %b data %014h)",
                                 word_total, dm_first, dm_last, dm_data));
      words_taken++;
      return;
    end

    expected = word_memory[word_pointer];
    packet = int'(expected[67:58]);
    check = first_after_reset ? "reset_next_packet" : "dm_word";
    note_check(check);
    if (got !== expected[57:0]) begin
      if (packet < MAX_PACKETS)
        pk_mismatches[packet]++;
      fail(check, $sformatf("packet %0d word %0d (stream word %0d): expected first %b last %b data %014h, got first %b last %b data %014h",
                            packet, packet < MAX_PACKETS ? word_pointer - pk_word[packet] : -1, word_pointer,
                            expected[56], expected[57], expected[55:0], got[56], got[57], got[55:0]));
    end

    if (sent_check && sent_memory[word_pointer][48])
      check_sent(packet, word_pointer, got[55:0]);

    line = word_pair_line[word_pointer];
    if (measure_pairs && line >= 0 && line_edge[line] > 0) begin
      int latency;
      latency = edge_number - line_edge[line];
      pairs_measured++;
      if (latency > pair_latency_max)
        pair_latency_max = latency;
    end

    if (packet < MAX_PACKETS)
      pk_words_seen[packet]++;
    word_pointer++;
    words_taken++;
    first_after_reset = 1'b0;
  endtask

  // The tolerance holds the model's own error on the pilot packet of
  // back_to_back (19 LSB at its faded tones) with margin, while a symbol
  // whose phase is turned around by a wrong pilot sign is off by about 724.
  task automatic check_sent(input int packet, input int word, input logic [55:0] data);
    logic signed [11:0] got [4];
    logic signed [11:0] sent [4];
    int                 error;
    int                 tones;
    int                 index;
    note_check("sent_symbols");
    sent_compared++;
    error = 0;
    for (int i = 0; i < 4; i++) begin
      int difference;
      got[i] = data[12*i +: 12];
      sent[i] = sent_memory[word][12*i +: 12];
      difference = int'(got[i]) - int'(sent[i]);
      if (difference < 0)
        difference = -difference;
      if (difference > error)
        error = difference;
    end
    if (error > sent_error_max)
      sent_error_max = error;
    if (error > SENT_TOLERANCE) begin
      index = packet < MAX_PACKETS ? word - pk_word[packet] : word;
      tones = packet < MAX_PACKETS ? data_tones(pk_control[packet][9:8]) : 0;
      fail("sent_symbols", $sformatf("packet %0d pair %0d word %0d: s1 (%0d, %0d) s2 (%0d, %0d), sent s1 (%0d, %0d) s2 (%0d, %0d), error %0d LSB, tolerance %0d",
                                     packet, tones > 0 ? index / tones : -1, tones > 0 ? index % tones : index,
                                     got[0], got[1], got[2], got[3], sent[0], sent[1], sent[2], sent[3], error, SENT_TOLERANCE));
    end
  endtask

  always @(posedge clk_sample) begin : core_monitor
    int edge_number;
    edge_number = clk_edges + 1;
    if (core_quiet(edge_number)) begin
      if (edge_number == core_fall_edge + 2)
        core_reset_held(edge_number);
      note_check("reset_quiet");
      if (fft_ready !== 1'b0 || dm_valid !== 1'b0)
        fail("reset_quiet", $sformatf("core port active during rst_n: fft_ready %b dm_valid %b", fft_ready, dm_valid));
      dm_held = 1'b0;
    end
    else if (core_armed) begin
      if (dm_held && !core_unsettled(edge_number)) begin
        note_check("dm_hold");
        if (dm_valid !== 1'b1 || {dm_last, dm_first, dm_data} !== dm_held_word)
          fail("dm_hold", $sformatf("stalled word changed: held first %b last %b data %014h, now valid %b first %b last %b data %014h",
                                    dm_held_word[56], dm_held_word[57], dm_held_word[55:0], dm_valid, dm_first, dm_last, dm_data));
      end
      if (dm_valid === 1'b1 && dm_ready === 1'b1)
        take_word(edge_number);
      dm_held = dm_valid === 1'b1 && dm_ready === 1'b0;
      dm_held_word = {dm_last, dm_first, dm_data};
    end
  end

  // ----------------------------------------------------------------
  // Register port monitor
  // ----------------------------------------------------------------

  always @(posedge aclk_sample) begin : fabric_monitor
    int edge_number;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit read_taken;
    bit read_data_taken;

    edge_number = aclk_edges + 1;
    if (fabric_quiet(edge_number)) begin
      if (edge_number == fabric_fall_edge + 2)
        fabric_reset_held(edge_number);
      note_check("reset_quiet");
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("reset_quiet", $sformatf("register port active during aresetn: awready %b wready %b arready %b bvalid %b rvalid %b",
                                      s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
    else if (fabric_armed) begin
      address_taken = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
      response_taken = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
      read_taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
      read_data_taken = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;

      if (address_taken || data_taken || response_taken || read_taken || read_data_taken)
        last_progress_edge = clk_edges;

      if (b_held && !fabric_unsettled(edge_number)) begin
        note_check("axi_b_hold");
        if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_response)
          fail("axi_b_hold", $sformatf("stalled write response changed: bvalid %b bresp %0d, held %0d", s_axi_bvalid, s_axi_bresp, b_held_response));
      end
      if (r_held && !fabric_unsettled(edge_number)) begin
        note_check("axi_r_hold");
        if (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held_word)
          fail("axi_r_hold", $sformatf("stalled read data changed: rvalid %b rresp %0d rdata %08h, held %0d %08h",
                                       s_axi_rvalid, s_axi_rresp, s_axi_rdata, r_held_word[33:32], r_held_word[31:0]));
      end

      note_check("axi_protocol");
      if (address_taken != data_taken)
        fail("axi_protocol", $sformatf("write address and data taken apart: awvalid %b awready %b wvalid %b wready %b",
                                       s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready));
      if (response_taken) begin
        if (writes_open == 0)
          fail("axi_protocol", "write response without a write");
        else
          writes_open--;
      end
      if (address_taken && data_taken)
        writes_open++;
      if (writes_open > 1)
        fail("axi_protocol", "second write taken while a response was waiting");
      if (read_data_taken) begin
        if (reads_open == 0)
          fail("axi_protocol", "read data without a read");
        else
          reads_open--;
      end
      if (read_taken)
        reads_open++;
      if (reads_open > 1)
        fail("axi_protocol", "second read taken while read data was waiting");

      b_held = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b0;
      b_held_response = s_axi_bresp;
      r_held = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b0;
      r_held_word = {s_axi_rresp, s_axi_rdata};
    end
  end

  // ----------------------------------------------------------------
  // Register master
  // ----------------------------------------------------------------

  // Called at a falling clk edge. Offers the write at once, so a call
  // made as aresetn rises tests the first cycle after the reset.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output bit complete, output int handshake_edge);
    int  address_wait;
    int  data_wait;
    int  cycles;
    bit  address_done;
    bit  data_done;

    while (write_busy || aresetn !== 1'b1)
      @(negedge clk);
    write_busy = 1'b1;
    complete = 1'b0;
    response = 2'b11;
    handshake_edge = 0;
    address_wait = axi_random ? random_below(4) : 0;
    data_wait = axi_random ? random_below(4) : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = address_wait == 0;
    s_axi_wvalid = data_wait == 0;

    forever begin
      @(posedge aclk_sample);
      if (aresetn !== 1'b1)
        break;
      if (address_done && data_done && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
        response = s_axi_bresp;
        complete = 1'b1;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        handshake_edge = clk_edges + 1;
        write_address_edge = handshake_edge;
        write_address_seen++;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      cycles++;
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      else if (cycles >= address_wait && aresetn === 1'b1)
        s_axi_awvalid = 1'b1;
      if (data_done)
        s_axi_wvalid = 1'b0;
      else if (cycles >= data_wait && aresetn === 1'b1)
        s_axi_wvalid = 1'b1;
      if (complete)
        break;
      if (cycles > AXI_TIMEOUT) begin
        fail("axi_timeout", $sformatf("write of %08h to 0x%03h not answered", data, address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        break;
      end
    end

    if (!complete) begin
      @(negedge clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    axi_writes++;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit complete, output int handshake_edge);
    int  address_wait;
    int  cycles;
    bit  address_done;

    while (read_busy || aresetn !== 1'b1)
      @(negedge clk);
    read_busy = 1'b1;
    complete = 1'b0;
    response = 2'b11;
    data = 32'h0;
    handshake_edge = 0;
    address_wait = axi_random ? random_below(4) : 0;
    address_done = 1'b0;
    cycles = 0;
    s_axi_araddr = address;
    s_axi_arvalid = address_wait == 0;

    forever begin
      @(posedge aclk_sample);
      if (aresetn !== 1'b1)
        break;
      if (address_done && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        complete = 1'b1;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        handshake_edge = clk_edges + 1;
      end
      cycles++;
      @(negedge clk);
      if (address_done)
        s_axi_arvalid = 1'b0;
      else if (cycles >= address_wait && aresetn === 1'b1)
        s_axi_arvalid = 1'b1;
      if (complete)
        break;
      if (cycles > AXI_TIMEOUT) begin
        fail("axi_timeout", $sformatf("read of 0x%03h not answered", address));
        s_axi_arvalid = 1'b0;
        break;
      end
    end

    if (!complete) begin
      @(negedge clk);
      s_axi_arvalid = 1'b0;
    end
    axi_reads++;
    read_busy = 1'b0;
  endtask

  // Ready patterns of the response channels
  initial begin : response_readies
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      @(posedge aclk_sample);
      @(negedge clk);
      if (axi_ready_mode == 2) begin
        s_axi_bready = random_below(2) == 0;
        s_axi_rready = random_below(2) == 0;
      end
      else begin
        s_axi_bready = hold_b ? 1'b0 : axi_ready_mode == 1 ? random_below(3) != 0 : 1'b1;
        s_axi_rready = hold_r ? 1'b0 : axi_ready_mode == 1 ? random_below(3) != 0 : 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Register access with checks
  // ----------------------------------------------------------------

  function automatic bit mapped(input logic [11:0] address);
    return address[1:0] == 2'b00 && address <= REG_COMBINE_CYCLES;
  endfunction

  function automatic logic [31:0] used_bits(input logic [11:0] address);
    case (address)
      REG_CONTROL:        return 32'h0000_03FF;
      REG_LOOP_GAIN:      return 32'h0000_FFFF;
      REG_STATUS:         return 32'h0000_000F;
      REG_PACKET_COUNT:   return 32'h0000_FFFF;
      REG_PHASE:          return 32'h0000_3FFF;
      REG_PHASE_LATENCY:  return 32'h0000_00FF;
      REG_COMBINE_CYCLES: return 32'h0000_0FFF;
      default:            return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobes);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++)
      if (strobes[b])
        value[8*b +: 8] = new_value[8*b +: 8];
    return value;
  endfunction

  task automatic check_response(input string kind, input logic [11:0] address, input logic [1:0] response);
    note_check("register_response");
    if (mapped(address) && response !== OKAY)
      fail("register_response", $sformatf("%s of 0x%03h answered %0d, expected OKAY", kind, address, response));
    if (!mapped(address) && response !== SLVERR)
      fail("register_response", $sformatf("%s of 0x%03h answered %0d, expected SLVERR", kind, address, response));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                output bit complete);
    logic [1:0] response;
    int         handshake_edge;
    axi_write(address, data, strobes, response, complete, handshake_edge);
    if (!complete)
      return;
    check_response("write", address, response);
    if (address == REG_CONTROL)
      control_shadow = merge_bytes(control_shadow, data, strobes) & used_bits(REG_CONTROL);
    if (address == REG_LOOP_GAIN)
      gain_shadow = merge_bytes(gain_shadow, data, strobes) & used_bits(REG_LOOP_GAIN);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output bit complete);
    logic [1:0] response;
    int         handshake_edge;
    axi_read(address, data, response, complete, handshake_edge);
    if (!complete)
      return;
    check_response("read", address, response);
    note_check("reserved_bits");
    if (mapped(address) && (data & ~used_bits(address)) !== 32'h0)
      fail("reserved_bits", $sformatf("read of 0x%03h gave %08h with reserved bits set", address, data));
    if (!mapped(address) && data !== 32'h0)
      fail("reserved_bits", $sformatf("SLVERR read of 0x%03h returned %08h, expected 0", address, data));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    bit complete;
    register_write(address, data, strobes, complete);
    if (!complete)
      fail("register_response", $sformatf("write of 0x%03h lost without a fabric reset", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string check);
    logic [31:0] data;
    bit          complete;
    note_check(check);
    register_read(address, data, complete);
    if (!complete)
      fail(check, $sformatf("read of 0x%03h lost", address));
    else if (data !== expected)
      fail(check, $sformatf("0x%03h read %08h, expected %08h", address, data, expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    bit complete;
    register_read(address, data, complete);
    if (!complete)
      fail("register_response", $sformatf("read of 0x%03h lost", address));
  endtask

  task automatic check_reset_values();
    expect_register(REG_CONTROL, CONTROL_RESET, "reset_values");
    expect_register(REG_LOOP_GAIN, LOOP_GAIN_RESET, "reset_values");
    expect_register(REG_STATUS, 32'h0, "reset_values");
    expect_register(REG_PACKET_COUNT, 32'h0, "reset_values");
    expect_register(REG_PHASE, 32'h0, "reset_values");
    expect_register(REG_PHASE_LATENCY, 32'h0, "reset_values");
    expect_register(REG_COMBINE_CYCLES, 32'h0, "reset_values");
  endtask

  // Sticky flags: those whose event is old enough must be set, those of
  // packets under way may be set, and no other flag may be.
  task automatic check_flags(input logic [31:0] status, input logic [2:0] must, input logic [2:0] may, input string where);
    note_check("status_flags");
    if ((status[3:1] & must) !== must || (status[3:1] & ~(must | may)) !== 3'b000)
      fail("status_flags", $sformatf("%s: STATUS flags %03b, expected %03b (or also %03b)", where, status[3:1], must, may & ~must));
  endtask

  // ----------------------------------------------------------------
  // Packet bookkeeping
  // ----------------------------------------------------------------

  task automatic flags_due(input logic [2:0] flags, input int start_edge);
    fork
      begin
        clk_cycles(FLAG_DELAY);
        if (core_reset_edge < start_edge)
          flags_must |= flags;
      end
    join_none
  endtask

  task automatic packet_status_check(input int packet);
    logic [31:0] data;
    logic [2:0]  must;
    int          start_edge;
    bit          complete;

    start_edge = pk_start_edge[packet];
    if (core_reset_edge > start_edge)
      return;

    if (pk_phase_defined[packet]) begin
      note_check("phase_register");
      register_read(REG_PHASE, data, complete);
      if (complete && core_reset_edge < start_edge && data[13:0] !== pk_phase[packet])
        fail("phase_register", $sformatf("packet %0d: PHASE read %0d, expected %0d", packet, data[13:0], pk_phase[packet]));
    end

    must = flags_must;
    register_read(REG_STATUS, data, complete);
    if (complete && core_reset_edge < start_edge) begin
      check_flags(data, must, flags_may | flags_must, $sformatf("after packet %0d", packet));
      note_check("status_busy");
      if (pk_words_seen[packet] < pk_words[packet] && data[0] !== 1'b1)
        fail("status_busy", $sformatf("BUSY low while packet %0d has %0d words to come", packet, pk_words[packet] - pk_words_seen[packet]));
    end
  endtask

  task automatic schedule_status_check(input int packet);
    status_checks_open++;
    fork
      begin
        clk_cycles(STATUS_DELAY);
        packet_status_check(packet);
        status_checks_open--;
      end
    join_none
  endtask

  // A read offered right after a packet's last tone lands while its last
  // pair waits to be combined, before any of that pair reaches the output.
  task automatic tones_done_busy_check(input int packet);
    logic [31:0] data;
    int          start_edge;
    int          resets_before;
    bit          complete;

    start_edge = pk_start_edge[packet];
    resets_before = core_resets;
    register_read(REG_STATUS, data, complete);
    if (!complete || core_resets != resets_before || core_reset_edge >= start_edge)
      return;
    note_check("status_busy_after_tones");
    if (pk_words_seen[packet] < pk_words[packet] && data[0] !== 1'b1)
      fail("status_busy_after_tones", $sformatf("BUSY low after packet %0d's last tone with %0d words to come",
                                                packet, pk_words[packet] - pk_words_seen[packet]));
  endtask

  task automatic schedule_busy_check(input int packet);
    status_checks_open++;
    fork
      begin
        tones_done_busy_check(packet);
        status_checks_open--;
      end
    join_none
  endtask

  // ----------------------------------------------------------------
  // FFT driver
  // ----------------------------------------------------------------

  task automatic idle_cycle();
    fft_valid = 1'b0;
    if (stall_mode) begin
      fft_data = random_tone();
      fft_first = random_below(2) == 0;
      fft_last = random_below(2) == 0;
    end
    else begin
      fft_first = 1'b0;
      fft_last = 1'b0;
    end
    @(negedge clk);
  endtask

  // Offers a tone at a falling clk edge and returns at the falling edge
  // after the rising edge that takes it, with the tone still offered.
  task automatic offer_tone(input logic [195:0] tone, output int taken_edge, output int offered_edge, output real taken_time);
    fft_data = tone[191:0];
    fft_first = tone[192];
    fft_last = tone[193];
    fft_valid = 1'b1;
    offered_edge = clk_edges + 1;
    forever begin
      @(posedge clk_sample);
      if (fft_ready === 1'b1)
        break;
      if (clk_edges - last_progress_edge > PROGRESS_LIMIT) begin
        fail("watchdog", $sformatf("fft_ready low for %0d cycles", PROGRESS_LIMIT));
        finish_run();
      end
    end
    taken_edge = clk_edges + 1;
    taken_time = $realtime + 0.001;
    last_progress_edge = taken_edge;
    lines_taken++;
    if (tone[192] && core_armed)
      count_expect++;
    @(negedge clk);
  endtask

  // A packet of a single tone, closed at once: no output, ERR_TONES
  task automatic offer_lone_tone();
    logic [195:0] tone;
    int  taken_edge;
    int  offered_edge;
    real taken_time;
    tone = {4'b0011, random_tone()};
    offer_tone(tone, taken_edge, offered_edge, taken_time);
    flags_may |= ERR_TONES;
    flags_due(ERR_TONES, taken_edge);
    fft_valid = 1'b0;
    fft_first = 1'b0;
    fft_last = 1'b0;
  endtask

  task automatic drive_lines(input int first_line, input int last_line);
    int packet;
    packet = 0;
    while (packet < packet_total && pk_line[packet] < first_line)
      packet++;

    for (int line = first_line; line <= last_line; line++) begin
      logic [195:0] tone;
      int  taken_edge;
      int  offered_edge;
      real taken_time;
      bit  opens;

      tone = tone_memory[line];
      opens = packet < packet_total && line == pk_line[packet];
      if (opens) begin
        while (!config_done[packet])
          idle_cycle();
        if (test_name == "registers" && packet > 0)
          count_clear_meets_start(packet);
      end
      while (fft_pause) begin
        fft_paused = 1'b1;
        idle_cycle();
      end
      fft_paused = 1'b0;
      if (paced && tone[194])
        while (clk_edges + 1 < symbol_offer_edge + PACE_CYCLES)
          idle_cycle();
      if (stall_mode && random_below(4) == 0) begin
        int gap;
        gap = random_below(200) == 0 ? 20 + random_below(60) : 1 + random_below(4);
        repeat (gap)
          idle_cycle();
      end

      offer_tone(tone, taken_edge, offered_edge, taken_time);
      if (tone[194])
        symbol_offer_edge = offered_edge;
      line_edge[line] = taken_edge;
      last_line_taken = line;

      // a packet closed by the fft_first of the next one
      if (tone[192] && cut_packet >= 0) begin
        flags_due(pk_flags[cut_packet], pk_start_edge[cut_packet]);
        cut_packet = -1;
      end

      if (opens) begin
        pk_start_edge[packet] = taken_edge;
        pk_start_time[packet] = taken_time;
        flags_may |= pk_flags[packet];
        packet++;
      end

      for (int p = 0; p < packet_total; p++)
        if (line == pk_line[p] + pk_lines[p] - 1 && pk_start_edge[p] > 0) begin
          if (tone[193])
            flags_due(pk_flags[p], pk_start_edge[p]);
          else
            cut_packet = p;
          schedule_status_check(p);
          if (busy_probe)
            schedule_busy_check(p);
        end

      if (test_name == "registers")
        for (int p = 0; p < packet_total; p++)
          if (line == pk_data_line[p])
            latency_clear(p);
    end
    fft_valid = 1'b0;
    fft_first = 1'b0;
    fft_last = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Demapper ready
  // ----------------------------------------------------------------

  initial begin : demapper_ready
    dm_ready = 1'b1;
    forever begin
      @(negedge clk);
      case (dm_mode)
        1: begin
          if (dm_stall_left > 0) begin
            dm_ready = 1'b0;
            dm_stall_left--;
          end
          else if (random_below(96) == 0) begin
            dm_ready = 1'b0;
            dm_stall_left = 8 + random_below(64);
          end
          else
            dm_ready = random_below(4) != 0;
        end
        2:
          dm_ready = random_below(2) == 0;
        default:
          dm_ready = !dm_stall_active;
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Configuration writes
  // ----------------------------------------------------------------

  task automatic write_config(input int packet);
    bit complete;
    forever begin
      while (aresetn !== 1'b1 || fabric_unsettled(aclk_edges + 1))
        @(negedge clk);
      if (test_name == "registers" && packet == 2)
        control_read_meets_write(pk_control[packet], complete);
      else
        register_write(REG_CONTROL, pk_control[packet], 4'hF, complete);
      if (!complete)
        continue;
      register_write(REG_LOOP_GAIN, pk_gain[packet], 4'hF, complete);
      if (!complete)
        continue;
      break;
    end
    if (test_name == "registers") begin
      expect_register(REG_CONTROL, control_shadow, "register_readback");
      expect_register(REG_LOOP_GAIN, gain_shadow, "register_readback");
    end
    config_done[packet] = 1'b1;
  endtask

  task automatic config_writer(input int first_packet, input int last_packet);
    for (int p = first_packet; p <= last_packet; p++) begin
      if (p > first_packet)
        while (pk_start_edge[p - 1] <= 0)
          @(negedge clk);
      if (p == config_gate_packet)
        while (!config_gate_open)
          @(negedge clk);
      if (test_name == "handover" && p == 1)
        while (!dm_stall_active)
          @(negedge clk);
      write_config(p);
      if (test_name == "handover" && p == 1) begin
        note_check("handover_write_in_stall");
        if (!dm_stall_active)
          fail("handover_write_in_stall", "configuration write outlasted the demapper stall");
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------

  task automatic run_packets(input int first_packet, input int last_packet, input int first_line, input int last_line);
    fork
      config_writer(first_packet, last_packet);
      drive_lines(first_line, last_line);
    join
  endtask

  task automatic run_all_packets();
    if (packet_total > 0)
      run_packets(0, packet_total - 1, 0, line_total - 1);
  endtask

  task automatic wait_words(input int target);
    while (word_pointer < target) begin
      @(negedge clk);
      if (clk_edges - last_progress_edge > PROGRESS_LIMIT) begin
        fail("watchdog", $sformatf("no progress for %0d cycles with %0d words to come", PROGRESS_LIMIT, target - word_pointer));
        finish_run();
      end
    end
  endtask

  task automatic settle_traffic();
    wait_words(word_total);
    while (status_checks_open > 0)
      @(negedge clk);
    clk_cycles(300);
  endtask

  task automatic final_checks();
    logic [31:0] data;
    logic [2:0]  must;
    must = flags_must;
    read_value(REG_STATUS, data);
    check_flags(data, must, must, "at the end");
    note_check("status_busy");
    if (data[0] !== 1'b0)
      fail("status_busy", "BUSY high with every word delivered");
    expect_register(REG_PACKET_COUNT, count_expect & 32'hFFFF, "packet_count");
    note_check("all_words");
    if (word_pointer != word_total)
      fail("all_words", $sformatf("%0d of %0d expected words passed", word_pointer, word_total));
    if (measure_pairs && word_total > 0)
      report_pair_latency(test_name == "workload" || test_name == "back_to_back");
  endtask

  // ----------------------------------------------------------------
  // Figures
  // ----------------------------------------------------------------

  task automatic print_window(input string name, input real start_time, input real end_time);
    $display("FIGURE %s_start_ns %0d", name, $rtoi(start_time) + 1);
    $display("FIGURE %s_end_ns %0d", name, $rtoi(end_time));
  endtask

  task automatic report_phase_latency();
    logic [31:0] data;
    read_value(REG_PHASE_LATENCY, data);
    $display("FIGURE phase_latency_cycles %0d", data[7:0]);
    note_check("phase_latency_bound");
    if (data[7:0] > PHASE_LATENCY_LIMIT || data[7:0] == 0)
      fail("phase_latency_bound", $sformatf("PHASE_LATENCY %0d, specification limit %0d", data[7:0], PHASE_LATENCY_LIMIT));
  endtask

  task automatic report_pair_latency(input bit print);
    if (print)
      $display("FIGURE pair_latency_cycles %0d", pair_latency_max);
    note_check("pair_latency_bound");
    if (pairs_measured == 0)
      fail("pair_latency_bound", "no pair was measured");
    else if (pair_latency_max > PAIR_LATENCY_LIMIT)
      fail("pair_latency_bound", $sformatf("pair latency %0d cycles, specification limit %0d", pair_latency_max, PAIR_LATENCY_LIMIT));
  endtask

  // The last pair of the first packet, read while no other pair runs
  task automatic check_combine_cycles(input bit print);
    logic [31:0] data;
    int          chains;
    int          expected;
    wait_words(pk_word[0] + pk_words[0]);
    read_value(REG_COMBINE_CYCLES, data);
    chains = enabled_chains(pk_control[0][7:0]);
    expected = data_tones(pk_control[0][9:8]) * ((chains + kerava_pkg::LANES - 1) / kerava_pkg::LANES);
    if (print) begin
      $display("FIGURE lanes %0d", kerava_pkg::LANES);
      $display("FIGURE combine_cycles %0d", data[11:0]);
      note_check("lane_cycles_bound");
      if (kerava_pkg::LANES * int'(data[11:0]) > LANE_CYCLES_LIMIT)
        fail("lane_cycles_bound", $sformatf("%0d lanes x %0d cycles exceeds the specification limit %0d",
                                            kerava_pkg::LANES, data[11:0], LANE_CYCLES_LIMIT));
    end
    // A pair may also wait for pilot reads (16 cycles) and for output
    // queue credits while the pipeline fills (about 20), while a lane
    // imbalance costs at least one more cycle on every tone.
    $display("NOTE combine_cycles %0d for %0d chains, %0d without waits", data[11:0], chains, expected);
    note_check("lanes_balanced");
    if (int'(data[11:0]) < expected || int'(data[11:0]) > expected + COMBINE_SLACK)
      fail("lanes_balanced", $sformatf("COMBINE_CYCLES %0d, expected %0d to %0d for %0d chains on %0d lanes",
                                       data[11:0], expected, expected + COMBINE_SLACK, chains, kerava_pkg::LANES));
  endtask

  // ----------------------------------------------------------------
  // Register run
  // ----------------------------------------------------------------

  task automatic register_map_checks();
    logic [11:0] unmapped [9] = '{12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h00E};
    logic [31:0] data;
    bit          complete;

    foreach (unmapped[i])
      read_value(unmapped[i], data);

    register_write(12'h01C, 32'hFFFF_FFFF, 4'hF, complete);
    register_write(12'h001, 32'h0000_0000, 4'hF, complete);
    register_write(12'h006, 32'h0000_0000, 4'hF, complete);
    register_write(12'h800, 32'h0000_0000, 4'hF, complete);
    expect_register(REG_CONTROL, CONTROL_RESET, "slverr_no_effect");
    expect_register(REG_LOOP_GAIN, LOOP_GAIN_RESET, "slverr_no_effect");

    write_ok(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h0000_03FF, "reserved_bits");
    write_ok(REG_CONTROL, 32'h0000_0055, 4'b0001);
    expect_register(REG_CONTROL, 32'h0000_0355, "byte_strobes");
    write_ok(REG_CONTROL, 32'h0000_0100, 4'b0010);
    expect_register(REG_CONTROL, 32'h0000_0155, "byte_strobes");
    write_ok(REG_CONTROL, 32'hFFFF_FFFF, 4'b0000);
    expect_register(REG_CONTROL, 32'h0000_0155, "byte_strobes");
    write_ok(REG_CONTROL, 32'hFFFF_FFFF, 4'b1100);
    expect_register(REG_CONTROL, 32'h0000_0155, "byte_strobes");
    write_ok(REG_LOOP_GAIN, 32'hFFFF_FFFF);
    expect_register(REG_LOOP_GAIN, 32'h0000_FFFF, "reserved_bits");
    write_ok(REG_LOOP_GAIN, 32'h0000_12AB, 4'b0010);
    expect_register(REG_LOOP_GAIN, 32'h0000_12FF, "byte_strobes");
    write_ok(REG_LOOP_GAIN, 32'h0000_0034, 4'b0001);
    expect_register(REG_LOOP_GAIN, 32'h0000_1234, "byte_strobes");

    write_ok(REG_PHASE, 32'h0000_3FFF);
    expect_register(REG_PHASE, 32'h0, "read_only");
    write_ok(REG_COMBINE_CYCLES, 32'h0000_0FFF);
    expect_register(REG_COMBINE_CYCLES, 32'h0, "read_only");
    write_ok(REG_STATUS, 32'h0000_000F);
    expect_register(REG_STATUS, 32'h0, "read_only");
    write_ok(REG_PACKET_COUNT, 32'h0000_FFFF);
    expect_register(REG_PACKET_COUNT, 32'h0, "read_only");

    write_ok(REG_CONTROL, CONTROL_RESET);
    write_ok(REG_LOOP_GAIN, LOOP_GAIN_RESET);
  endtask

  // A clear of PACKET_COUNT and a packet's first tone a few clk cycles
  // apart. Whichever lands first, the count afterwards is 0 or 1.
  task automatic count_clear_meets_start(input int packet);
    int seen;
    int offset;
    wait_words(pk_word[packet]);
    seen = write_address_seen;
    offset = 2 * (packet - 1);
    fork
      write_ok(REG_PACKET_COUNT, 32'h0);
    join_none
    while (write_address_seen == seen)
      @(negedge clk);
    clk_cycles(offset);
    fork
      count_after_clear(packet);
    join_none
  endtask

  task automatic count_after_clear(input int packet);
    logic [31:0] data;
    while (pk_start_edge[packet] <= 0)
      @(negedge clk);
    clk_cycles(20);
    read_value(REG_PACKET_COUNT, data);
    note_check("count_clear_meets_start");
    if (data !== 32'h0 && data !== 32'h1)
      fail("count_clear_meets_start", $sformatf("PACKET_COUNT %0d after a clear next to packet %0d's first tone", data, packet));
    count_expect = int'(data);
  endtask

  // PHASE_LATENCY cleared as a packet's data begins: the register then
  // holds the latency of the phase words that follow the clear.
  task automatic latency_clear(input int packet);
    fork
      begin
        logic [31:0] data;
        write_ok(REG_PHASE_LATENCY, 32'h0);
        while (last_line_taken < pk_line[packet] + pk_lines[packet] - 1)
          @(negedge clk);
        clk_cycles(STATUS_DELAY);
        read_value(REG_PHASE_LATENCY, data);
        note_check("latency_clear_meets_phase");
        if (data == 0 || data > PHASE_LATENCY_LIMIT)
          fail("latency_clear_meets_phase", $sformatf("PHASE_LATENCY %0d after a clear during packet %0d", data, packet));
      end
    join_none
  endtask

  // Read and write of CONTROL offered together
  task automatic control_read_meets_write(input logic [31:0] value, output bit complete);
    logic [31:0] old_value;
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          read_complete;
    int          write_edge;
    int          read_edge;

    old_value = control_shadow;
    fork
      axi_write(REG_CONTROL, value, 4'hF, write_response, complete, write_edge);
      axi_read(REG_CONTROL, data, read_response, read_complete, read_edge);
    join
    if (!complete || !read_complete)
      return;
    check_response("write", REG_CONTROL, write_response);
    check_response("read", REG_CONTROL, read_response);
    control_shadow = value & used_bits(REG_CONTROL);
    note_check("read_meets_write");
    if (read_edge <= write_edge && data !== old_value)
      fail("read_meets_write", $sformatf("read taken at edge %0d with the write at edge %0d returned %08h, expected the old %08h",
                                         read_edge, write_edge, data, old_value));
    if (read_edge > write_edge && data !== control_shadow)
      fail("read_meets_write", $sformatf("read after the write returned %08h, expected %08h", data, control_shadow));
  endtask

  task automatic register_end_checks();
    logic [31:0] data;
    logic [31:0] count;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_complete;
    bit          read_complete;
    int          write_edge;
    int          read_edge;

    read_value(REG_PACKET_COUNT, count);
    note_check("packet_count");
    if (count !== (count_expect & 32'hFFFF))
      fail("packet_count", $sformatf("PACKET_COUNT %0d, expected %0d", count, count_expect));

    write_ok(REG_PACKET_COUNT, 32'h0, 4'b1110);
    expect_register(REG_PACKET_COUNT, count, "clear_needs_byte0");

    fork
      axi_write(REG_PACKET_COUNT, 32'h0, 4'b0001, write_response, write_complete, write_edge);
      axi_read(REG_PACKET_COUNT, data, read_response, read_complete, read_edge);
    join
    note_check("read_meets_write");
    if (read_complete && write_complete && read_edge <= write_edge && data !== count)
      fail("read_meets_write", $sformatf("PACKET_COUNT read with its clear returned %0d, expected %0d", data, count));
    expect_register(REG_PACKET_COUNT, 32'h0, "clear_then_read");
    count_expect = 0;

    write_ok(REG_PHASE_LATENCY, 32'h0);
    expect_register(REG_PHASE_LATENCY, 32'h0, "clear_then_read");
  endtask

  // ----------------------------------------------------------------
  // Reset runs
  // ----------------------------------------------------------------

  task automatic core_reset_mid_packet();
    int victim;
    victim = 1;
    while (pk_start_edge[victim] <= 0)
      @(negedge clk);
    while (pk_words_seen[victim] < 10 && last_line_taken < pk_line[victim] + pk_lines[victim] - 20)
      @(negedge clk);
    while (!config_done[victim + 1] || write_busy || read_busy)
      @(negedge clk);
    fft_pause = 1'b1;
    fork
      pulse_resets(1'b1, 1'b0);
      begin
        int reads;
        reads = 0;
        @(negedge clk);
        while (rst_n !== 1'b1) begin
          expect_register(REG_CONTROL, control_shadow, "registers_during_core_reset");
          expect_register(REG_LOOP_GAIN, gain_shadow, "registers_during_core_reset");
          reads += 2;
        end
        if (reads == 0)
          fail("registers_during_core_reset", "no register read completed during the core reset");
      end
    join
    begin
      int waited;
      waited = 0;
      while (!fft_paused && waited < 40) begin
        @(negedge clk);
        waited++;
      end
      note_check("first_access_after_reset");
      if (!fft_paused)
        fail("first_access_after_reset", "tone offered through the core reset not taken within 40 cycles of its end");
    end
    clk_cycles(4);
    expect_register(REG_STATUS, 32'h0, "core_reset_status_zero");
    expect_register(REG_PACKET_COUNT, 32'h0, "core_reset_status_zero");
    expect_register(REG_PHASE, 32'h0, "core_reset_status_zero");
    expect_register(REG_PHASE_LATENCY, 32'h0, "core_reset_status_zero");
    expect_register(REG_COMBINE_CYCLES, 32'h0, "core_reset_status_zero");
    expect_register(REG_CONTROL, control_shadow, "registers_during_core_reset");
    fft_pause = 1'b0;
  endtask

  task automatic fabric_reset_mid_packet();
    int          victim;
    logic [31:0] data;
    logic [31:0] latency_before;
    logic [1:0]  response;
    bit          complete;
    int          handshake_edge;
    int          timeout;

    victim = 1;
    while (pk_start_edge[victim] <= 0 || last_line_taken < pk_line[victim] + pk_lines[victim] / 2)
      @(negedge clk);
    while (write_busy || read_busy)
      @(negedge clk);

    // PHASE_LATENCY is a core status register: a fabric reset must leave it
    // as it was, and it holds packet 0's figure by now
    read_value(REG_PHASE_LATENCY, latency_before);
    note_check("fabric_reset_keeps_phase_latency");
    if (latency_before == 0)
      fail("fabric_reset_keeps_phase_latency", "PHASE_LATENCY still zero before the fabric reset");

    // responses left waiting when the reset arrives
    hold_b = 1'b1;
    hold_r = 1'b1;
    fork
      axi_write(REG_LOOP_GAIN, 32'h0000_3355, 4'hF, response, complete, handshake_edge);
      axi_read(REG_STATUS, data, response, complete, handshake_edge);
    join_none
    timeout = 0;
    while (!(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1) && timeout < 40) begin
      @(negedge clk);
      timeout++;
    end
    note_check("fabric_reset_drops_response");
    if (timeout >= 40)
      fail("fabric_reset_drops_response", "held responses never became valid");

    pulse_resets(1'b0, 1'b1);
    expect_register(REG_CONTROL, CONTROL_RESET, "first_access_after_reset");
    while (write_busy || read_busy)
      @(negedge clk);
    expect_register(REG_LOOP_GAIN, LOOP_GAIN_RESET, "fabric_reset_values");
    expect_register(REG_PACKET_COUNT, count_expect, "fabric_reset_keeps_status");
    read_value(REG_PHASE_LATENCY, data);
    if (data < latency_before)
      fail("fabric_reset_keeps_phase_latency", $sformatf("PHASE_LATENCY %0d after the fabric reset, %0d before", data, latency_before));
    read_value(REG_STATUS, data);
    check_flags(data, flags_must, flags_must | flags_may, "after the fabric reset");
    note_check("fabric_reset_keeps_status");
    if (pk_words_seen[victim] < pk_words[victim] && data[0] !== 1'b1)
      fail("fabric_reset_keeps_status", "BUSY low after a fabric reset with the packet in flight");
    config_gate_open = 1'b1;
  endtask

  // Random inputs and register traffic on both ports, with neither
  // domain reset yet
  task automatic random_start();
    axi_ready_mode = 2;
    dm_mode = 2;
    for (int i = 0; i < 48; i++) begin
      logic [11:0] address;
      @(negedge clk);
      fft_valid = random_below(2) == 0;
      fft_first = random_below(4) == 0;
      fft_last = random_below(4) == 0;
      fft_data = random_tone();
      address = {7'b0, random_below(8) == 0 ? 3'b111 : 3'(random_below(7)), 2'b00};
      if (i % 2 == 0) begin
        s_axi_awvalid = random_below(2) == 0;
        s_axi_wvalid = random_below(2) == 0;
        s_axi_arvalid = random_below(2) == 0;
        s_axi_awaddr = address;
        s_axi_araddr = 12'(random_below(32)) << 2;
        s_axi_wdata = random_next();
        s_axi_wstrb = 4'(random_below(16));
      end
    end
    @(negedge clk);
    fft_valid = 1'b0;
    fft_first = 1'b0;
    fft_last = 1'b0;
    axi_ready_mode = 0;
    dm_mode = 0;
  endtask

  // One reset at a chosen clk cycle of a PACKET_COUNT clear on its way
  // from aclk to clk, then accesses from the first cycle after it.
  task automatic crossing_reset(input bit core, input bit fabric, input int delay);
    logic [31:0] count_before;
    logic [31:0] data;
    logic [1:0]  response;
    bit          clear_complete;
    bit          clear_finished;
    bit          clear_answered;
    bit          read_complete;
    int          handshake_edge;
    int          seen;
    string       where;

    where = $sformatf("%s reset %0d clk cycles after the clear", core && fabric ? "both" : core ? "core" : "fabric", delay);
    while (write_busy || read_busy)
      @(negedge clk);
    read_value(REG_PACKET_COUNT, count_before);
    note_check("packet_count");
    if (count_before !== (count_expect & 32'hFFFF))
      fail("packet_count", $sformatf("before the %s: PACKET_COUNT %0d, expected %0d", where, count_before, count_expect));

    seen = write_address_seen;
    clear_finished = 1'b0;
    fork
      begin
        axi_write(REG_PACKET_COUNT, 32'h0, 4'hF, response, clear_complete, handshake_edge);
        clear_finished = 1'b1;
      end
    join_none
    while (write_address_seen == seen)
      @(negedge clk);
    clk_cycles(delay);
    clear_answered = clear_finished && clear_complete;

    pulse_resets(core, fabric);
    fork
      if (core)
        offer_lone_tone();
      if (fabric) begin
        axi_read(REG_PACKET_COUNT, data, response, read_complete, handshake_edge);
        note_check("first_access_after_reset");
        if (!read_complete || response !== OKAY)
          fail("first_access_after_reset", $sformatf("read offered as aresetn rose: complete %b response %0d (%s)", read_complete, response, where));
        else if (!core && data !== 32'h0 && !(data === count_before && !clear_answered))
          fail("crossing_reset", $sformatf("PACKET_COUNT %0d after the %s, expected 0%s", data, where,
                                            clear_answered ? "" : $sformatf(" or %0d", count_before)));
        else if (core && data !== 32'h0 && data !== 32'h1)
          fail("crossing_reset", $sformatf("PACKET_COUNT %0d after the %s, expected 0 or 1", data, where));
        if (!core && read_complete)
          count_expect = int'(data);
      end
    join
    while (!clear_finished)
      @(negedge clk);

    clk_cycles(30);
    note_check("crossing_reset");
    expect_register(REG_PACKET_COUNT, count_expect, "crossing_reset");
    if (core) begin
      read_value(REG_STATUS, data);
      check_flags(data, flags_must, flags_must | flags_may, where);
      expect_register(REG_PHASE, 32'h0, "core_reset_status_zero");
      expect_register(REG_PHASE_LATENCY, 32'h0, "core_reset_status_zero");
      expect_register(REG_COMBINE_CYCLES, 32'h0, "core_reset_status_zero");
    end
    if (fabric) begin
      expect_register(REG_CONTROL, CONTROL_RESET, "fabric_reset_values");
      expect_register(REG_LOOP_GAIN, LOOP_GAIN_RESET, "fabric_reset_values");
    end
    else
      expect_register(REG_CONTROL, control_shadow, "registers_during_core_reset");

    // no late clear from the reset
    offer_lone_tone();
    clk_cycles(30);
    expect_register(REG_PACKET_COUNT, count_expect, "crossing_reset");
  endtask

  // A packet starts between an answered clear and a fabric reset. The
  // count must survive the reset, so the reset must not replay the clear.
  task automatic fabric_reset_after_clear();
    write_ok(REG_PACKET_COUNT, 32'h0);
    count_expect = 0;
    offer_lone_tone();
    clk_cycles(4);
    pulse_resets(1'b0, 1'b1);
    clk_cycles(30);
    expect_register(REG_PACKET_COUNT, count_expect, "fabric_reset_keeps_status");
    expect_register(REG_CONTROL, CONTROL_RESET, "fabric_reset_values");
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    logic [1:0]  response;
    bit          complete;
    int          handshake_edge;

    random_start();
    aclk_align();
    pulse_resets(1'b1, 1'b1);
    fork
      offer_lone_tone();
      begin
        axi_read(REG_CONTROL, data, response, complete, handshake_edge);
        note_check("first_access_after_reset");
        if (!complete || response !== OKAY || data !== CONTROL_RESET)
          fail("first_access_after_reset", $sformatf("CONTROL read offered as both resets rose: complete %b response %0d data %08h",
                                                    complete, response, data));
      end
    join
    clk_cycles(30);
    expect_register(REG_LOOP_GAIN, LOOP_GAIN_RESET, "reset_values");
    expect_register(REG_PACKET_COUNT, 32'h1, "packet_count");
    read_value(REG_STATUS, data);
    check_flags(data, flags_must, flags_must, "after both resets");
    expect_register(REG_PHASE, 32'h0, "reset_values");
    expect_register(REG_PHASE_LATENCY, 32'h0, "reset_values");
    expect_register(REG_COMBINE_CYCLES, 32'h0, "reset_values");

    run_packets(0, 0, 0, pk_line[1] - 1);
    wait_words(pk_word[1]);
    while (status_checks_open > 0)
      @(negedge clk);

    for (int kind = 0; kind < 3; kind++)
      for (int delay = 0; delay < 6; delay++)
        crossing_reset(kind != 1, kind != 0, delay);
    repeat (2)
      fabric_reset_after_clear();

    run_packets(1, packet_total - 1, pk_line[1], line_total - 1);
    settle_traffic();
    note_check("reset_next_packet");
    if (pk_words_seen[packet_total - 1] != pk_words[packet_total - 1] || pk_mismatches[packet_total - 1] != 0)
      fail("reset_next_packet", "last packet not delivered exactly after the resets");
  endtask

  // ----------------------------------------------------------------
  // Background register reads (stall run)
  // ----------------------------------------------------------------

  bit traffic_done;

  task automatic background_reads();
    logic [11:0] addresses [5] = '{REG_STATUS, REG_PACKET_COUNT, REG_PHASE, REG_PHASE_LATENCY, REG_COMBINE_CYCLES};
    logic [31:0] data;
    bit          complete;
    while (!traffic_done) begin
      logic [11:0] address;
      clk_cycles(random_below(40));
      address = addresses[random_below(5)];
      register_read(address, data, complete);
      if (complete && address == REG_PACKET_COUNT && int'(data) > count_expect) begin
        note_check("packet_count");
        fail("packet_count", $sformatf("PACKET_COUNT %0d above the %0d packets started", data, count_expect));
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------

  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (clk_edges > WATCHDOG_CYCLES) begin
        fail("watchdog", $sformatf("run exceeded %0d clk cycles", WATCHDOG_CYCLES));
        finish_run();
      end
      if (clk_edges - last_progress_edge > PROGRESS_LIMIT + 2000) begin
        fail("watchdog", $sformatf("no transfer on any port for %0d clk cycles", PROGRESS_LIMIT + 2000));
        finish_run();
      end
    end
  end

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  initial begin : main
    int unsigned seed;

    // run options
    errors = 0;
    first_failure = "";
    run_finished = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    paced = test_name == "workload" || test_name == "partial";
    stall_mode = test_name == "stalls";
    measure_pairs = !(test_name == "stalls" || test_name == "handover");
    axi_random = stall_mode;
    busy_probe = !(paced || test_name == "registers");

    // state
    packet_total = 0;
    line_total = 0;
    word_total = 0;
    for (int p = 0; p < MAX_PACKETS; p++) begin
      pk_start_edge[p] = 0;
      pk_start_time[p] = 0.0;
      pk_words_seen[p] = 0;
      pk_mismatches[p] = 0;
      config_done[p] = 1'b0;
      pk_data_line[p] = -1;
    end
    for (int i = 0; i < MAX_LINES; i++)
      line_edge[i] = 0;
    word_pointer = 0;
    words_taken = 0;
    first_after_reset = 1'b0;
    dm_held = 1'b0;
    dm_held_word = '0;
    pair_latency_max = 0;
    pairs_measured = 0;
    sent_check = 1'b0;
    sent_error_max = 0;
    sent_compared = 0;
    lines_taken = 0;
    last_line_taken = -1;
    fft_pause = 1'b0;
    fft_paused = 1'b0;
    cut_packet = -1;
    symbol_offer_edge = -PACE_CYCLES;
    count_expect = 0;
    flags_must = 3'b000;
    flags_may = 3'b000;
    control_shadow = CONTROL_RESET;
    gain_shadow = LOOP_GAIN_RESET;
    status_checks_open = 0;
    config_gate_packet = -1;
    config_gate_open = 1'b0;
    core_armed = 1'b0;
    fabric_armed = 1'b0;
    core_reset_edge = 0;
    fabric_reset_edge = 0;
    core_resets = 0;
    fabric_resets = 0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    write_address_seen = 0;
    write_address_edge = 0;
    writes_open = 0;
    reads_open = 0;
    b_held = 1'b0;
    r_held = 1'b0;
    b_held_response = 2'b00;
    r_held_word = '0;
    hold_b = 1'b0;
    hold_r = 1'b0;
    axi_writes = 0;
    axi_reads = 0;
    dm_mode = stall_mode ? 1 : 0;
    dm_stall_left = 0;
    dm_stall_active = 1'b0;
    dm_stall_started = 1'b0;
    axi_ready_mode = stall_mode ? 1 : 0;
    last_progress_edge = 0;
    traffic_done = 1'b0;

    // inputs
    fft_valid = 1'b0;
    fft_data = '0;
    fft_first = 1'b0;
    fft_last = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    if (test_name != "idle")
      load_cases();

    // reset, except where the run starts from a random state
    if (test_name == "reset_both") begin
      rst_n = 1'b1;
      aresetn = 1'b1;
      core_fall_edge = NEVER;
      core_rise_edge = NEVER;
      fabric_fall_edge = NEVER;
      fabric_rise_edge = NEVER;
    end
    else begin
      rst_n = 1'b0;
      aresetn = 1'b0;
      core_fall_edge = 1;
      core_rise_edge = NEVER;
      fabric_fall_edge = 1;
      fabric_rise_edge = NEVER;
      clk_cycles(16);
      rst_n = 1'b1;
      aresetn = 1'b1;
      core_rise_edge = clk_edges + 1;
      fabric_rise_edge = aclk_edges + 1;
      clk_cycles(8);
      check_reset_values();
    end

    case (test_name)
      "workload", "partial": begin
        fork
          run_all_packets();
          check_combine_cycles(test_name == "workload");
        join
        settle_traffic();
        final_checks();
        if (test_name == "workload")
          report_phase_latency();
        if (packet_total >= 3)
          print_window(test_name == "workload" ? "full" : "partial", pk_start_time[1], pk_start_time[2]);
        else
          fail("case_files", "the power window needs three packets");
      end

      "idle": begin
        real start_time;
        write_ok(REG_CONTROL, CONTROL_RESET);
        write_ok(REG_LOOP_GAIN, LOOP_GAIN_RESET);
        expect_register(REG_CONTROL, CONTROL_RESET, "register_readback");
        clk_cycles(16);
        start_time = $realtime;
        clk_cycles(IDLE_CYCLES);
        last_progress_edge = clk_edges;
        print_window("idle", start_time, $realtime);
        note_check("idle_quiet");
        if (words_taken != 0)
          fail("idle_quiet", $sformatf("%0d words left the idle block", words_taken));
        final_checks();
      end

      "bw20": begin
        run_all_packets();
        settle_traffic();
        final_checks();
        note_check("h2_zero_signs");
        if (pk_words_seen[0] != pk_words[0] || pk_mismatches[0] != 0 || pk_words[0] == 0)
          fail("h2_zero_signs", $sformatf("packet 0 (h2 = 0): %0d of %0d words, %0d wrong", pk_words_seen[0], pk_words[0], pk_mismatches[0]));
      end

      "stalls": begin
        fork
          run_all_packets();
          background_reads();
          begin
            wait_words(word_total);
            traffic_done = 1'b1;
          end
        join
        settle_traffic();
        final_checks();
      end

      "reset_core": begin
        fork
          run_all_packets();
          core_reset_mid_packet();
        join
        settle_traffic();
        final_checks();
        note_check("reset_next_packet");
        for (int p = 2; p < packet_total; p++)
          if (pk_words_seen[p] != pk_words[p] || pk_mismatches[p] != 0)
            fail("reset_next_packet", $sformatf("packet %0d after the core reset: %0d of %0d words, %0d wrong", p, pk_words_seen[p], pk_words[p], pk_mismatches[p]));
      end

      "reset_fabric": begin
        config_gate_packet = 2;
        fork
          run_all_packets();
          fabric_reset_mid_packet();
        join
        settle_traffic();
        final_checks();
        note_check("fabric_reset_packet_exact");
        if (pk_words_seen[1] != pk_words[1] || pk_mismatches[1] != 0)
          fail("fabric_reset_packet_exact", $sformatf("packet 1 across the fabric reset: %0d of %0d words, %0d wrong", pk_words_seen[1], pk_words[1], pk_mismatches[1]));
      end

      "reset_both":
        run_reset_both();

      "registers": begin
        register_map_checks();
        run_all_packets();
        settle_traffic();
        final_checks();
        register_end_checks();
      end

      "malformed": begin
        logic [2:0] all_flags;
        run_all_packets();
        settle_traffic();
        final_checks();
        all_flags = 3'b000;
        for (int p = 0; p < packet_total; p++)
          all_flags |= pk_flags[p];
        expect_register(REG_STATUS, {28'h0, all_flags, 1'b0}, "status_flags");
        write_ok(REG_STATUS, 32'h0000_000E, 4'b1110);
        expect_register(REG_STATUS, {28'h0, all_flags, 1'b0}, "w1c_needs_byte0");
        write_ok(REG_STATUS, 32'h0000_0002);
        expect_register(REG_STATUS, {28'h0, all_flags & 3'b110, 1'b0}, "w1c_single_flag");
        write_ok(REG_STATUS, 32'h0000_000F);
        expect_register(REG_STATUS, 32'h0, "clear_then_read");
        note_check("malformed_recovery");
        if (pk_words_seen[packet_total - 1] != pk_words[packet_total - 1] || pk_mismatches[packet_total - 1] != 0 ||
            pk_words[packet_total - 1] == 0)
          fail("malformed_recovery", "the good packet after the malformed ones was not delivered exactly");
      end

      "back_to_back": begin
        run_all_packets();
        settle_traffic();
        final_checks();
        report_phase_latency();
        $display("NOTE sent_symbols %0d words, largest error %0d LSB, tolerance %0d", sent_compared, sent_error_max, SENT_TOLERANCE);
        note_check("sent_symbols");
        if (!sent_check || sent_compared == 0)
          fail("sent_symbols", "no word was compared with the sent symbols");
      end

      "handover": begin
        fork
          run_all_packets();
          begin
            while (pk_words_seen[0] < 1)
              @(negedge clk);
            dm_stall_active = 1'b1;
            clk_cycles(300);
            dm_stall_active = 1'b0;
          end
        join
        settle_traffic();
        final_checks();
      end

      default:
        fail("test_name", {"unknown run ", test_name});
    endcase

    finish_run();
  end

endmodule
