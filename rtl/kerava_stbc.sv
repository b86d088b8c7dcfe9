// ------------------------------------------------------------------
// kerava_stbc.sv  Top level: clock gates, resets and units
// ------------------------------------------------------------------

module kerava_stbc import kerava_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              aclk,
  input  logic              aresetn,

  input  logic              fft_valid,
  output logic              fft_ready,
  input  logic [TONE_W-1:0] fft_data,
  input  logic              fft_first,
  input  logic              fft_last,

  output logic              dm_valid,
  input  logic              dm_ready,
  output logic [DM_W-1:0]   dm_data,
  output logic              dm_first,
  output logic              dm_last,

  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [11:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  input  logic              scan_en,
  input  logic              test_mode,
  // The chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]        scan_out
);

  assign scan_out = 8'd0;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic rst;
  logic arst;
  logic rst_gate;
  logic arst_gate;
  logic rst_port;
  logic arst_port;

  reset_sync u_reset_sync_core (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode  (test_mode),
    .reset      (rst),
    .gate_reset (rst_gate),
    .port_reset (rst_port)
  );

  reset_sync u_reset_sync_fabric (
    .clk       (aclk),
    .reset_n   (aresetn),
    .test_mode  (test_mode),
    .reset      (arst),
    .gate_reset (arst_gate),
    .port_reset (arst_port)
  );

  // ----------------------------------------------------------------
  // Tone stream
  // ----------------------------------------------------------------

  logic              tone_valid;
  logic [TONE_W-1:0] tone_data;
  logic [1:0]        tone_kind;
  logic [7:0]        tone_index;
  logic              tone_symbol_first;
  logic              tone_symbol_last;
  logic              tone_data_first;
  logic              tone_odd;
  logic              tone_pilot;
  logic [2:0]        tone_pilot_number;
  logic              tone_packet_last;
  logic [7:0]        pkt_chain_enable;
  logic [1:0]        pkt_bandwidth;
  logic [7:0]        pkt_kp;
  logic [7:0]        pkt_ki;
  logic              pkt_abort;

  // ----------------------------------------------------------------
  // Busy flags and root gates
  // ----------------------------------------------------------------

  logic             busy_fft_input;
  logic             busy_symbol_store;
  logic             busy_channel_estimator;
  logic             busy_gain_reciprocal;
  logic             busy_channel_store;
  logic             busy_pilot_tracker;
  logic             busy_combine_sequencer;
  logic [LANES-1:0] busy_lane;
  logic             busy_output_stage;
  logic             busy_axil_regs;
  logic             abusy_axil_regs;
  logic             busy_units;
  logic             busy_units_q;

  assign busy_units = busy_fft_input || busy_symbol_store || busy_channel_estimator
                   || busy_gain_reciprocal || busy_channel_store || busy_pilot_tracker
                   || busy_combine_sequencer || busy_lane != '0 || busy_output_stage;

  logic clk_root;
  logic aclk_root;

  // The units' flags come from registers deep in the gated branches, too
  // late for the root gate in the same cycle. They pass an ungated
  // register instead, so the tree starts one cycle after a flag rises and
  // runs one cycle past the last. The register is set in reset, so the
  // first cycle after reset is clocked. No port reaches it: a tone taken
  // at the pins sets the FFT input's head_valid, which opens the tree for
  // the edge at which the units first load that tone.
  //
  // The register block's flag passes the same register. Its clear toggles
  // are aclk registers at the far end of the fabric tree, and in pass-3's
  // sign-off the path from them to the root gate's enable was 155.8 ps
  // short at SS, the worst of the block. The clk side of the clear
  // handshake holds its flag until it is clocked, so it starts one cycle
  // later and loses nothing.
  always_ff @(posedge clk) begin
    busy_units_q <= rst || busy_units || busy_axil_regs;
  end

  // The FFT input has a gate of its own on the clock, so fft_valid wakes
  // only that unit in the same cycle; the rest of the tree follows a
  // cycle later. The gates take reset from their own copy of the reset
  // synchronizer's last stage.
  clock_gate u_root_gate_clk (
    .clk         (clk),
    .enable      (rst_gate || busy_units_q),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  // abusy holds the AXI valids and every pending response.
  clock_gate u_root_gate_aclk (
    .clk         (aclk),
    .enable      (arst_gate || abusy_axil_regs),
    .test_enable (scan_en),
    .gated_clk   (aclk_root)
  );

  // ----------------------------------------------------------------
  // Unit gates
  // ----------------------------------------------------------------

  logic clk_fft_input;
  logic clk_fft_stream;
  logic clk_symbol_store;
  logic clk_channel_estimator;
  logic clk_gain_reciprocal;
  logic clk_channel_store;
  logic clk_pilot_tracker;
  logic clk_combine_sequencer;
  logic clk_output_stage;
  logic clk_axil_regs;
  logic aclk_axil_regs;

  // The gate that takes fft_valid clocks only the FFT input's framing,
  // its skid buffer's control and its ready flop, so that its branch is
  // shallow and its clock pin lies late enough for a port enable: pass-5's
  // gate clocked the whole unit from 461 ps ahead of the mean at SS and
  // its enable missed by 109.4 ps from fft_valid. The skid entries gate on
  // the clock by their own load enables, and the rest of the unit has a
  // gate of its own on the unit's registered flags (review DR-33).
  clock_gate u_gate_fft_input (
    .clk         (clk),
    .enable      (rst_gate || fft_valid || busy_fft_input),
    .test_enable (scan_en),
    .gated_clk   (clk_fft_input)
  );

  clock_gate u_gate_fft_stream (
    .clk         (clk),
    .enable      (rst_gate || busy_fft_input),
    .test_enable (scan_en),
    .gated_clk   (clk_fft_stream)
  );

  // The units that take the tone stream open for the cycle in which a tone
  // or an abort reaches their input registers.
  clock_gate u_gate_symbol_store (
    .clk         (clk_root),
    .enable      (rst_gate || tone_valid || pkt_abort || busy_symbol_store),
    .test_enable (scan_en),
    .gated_clk   (clk_symbol_store)
  );

  clock_gate u_gate_channel_estimator (
    .clk         (clk_root),
    .enable      (rst_gate || tone_valid || busy_channel_estimator),
    .test_enable (scan_en),
    .gated_clk   (clk_channel_estimator)
  );

  clock_gate u_gate_gain_reciprocal (
    .clk         (clk_root),
    .enable      (rst_gate || busy_gain_reciprocal),
    .test_enable (scan_en),
    .gated_clk   (clk_gain_reciprocal)
  );

  clock_gate u_gate_channel_store (
    .clk         (clk_root),
    .enable      (rst_gate || busy_channel_store),
    .test_enable (scan_en),
    .gated_clk   (clk_channel_store)
  );

  clock_gate u_gate_pilot_tracker (
    .clk         (clk_root),
    .enable      (rst_gate || tone_valid || busy_pilot_tracker),
    .test_enable (scan_en),
    .gated_clk   (clk_pilot_tracker)
  );

  clock_gate u_gate_combine_sequencer (
    .clk         (clk_root),
    .enable      (rst_gate || busy_combine_sequencer),
    .test_enable (scan_en),
    .gated_clk   (clk_combine_sequencer)
  );

  clock_gate u_gate_output_stage (
    .clk         (clk_root),
    .enable      (rst_gate || busy_output_stage),
    .test_enable (scan_en),
    .gated_clk   (clk_output_stage)
  );

  clock_gate u_gate_axil_regs (
    .clk         (clk_root),
    .enable      (rst_gate || busy_axil_regs),
    .test_enable (scan_en),
    .gated_clk   (clk_axil_regs)
  );

  clock_gate u_gate_axil_regs_fabric (
    .clk         (aclk_root),
    .enable      (arst_gate || abusy_axil_regs),
    .test_enable (scan_en),
    .gated_clk   (aclk_axil_regs)
  );

  // ----------------------------------------------------------------
  // Configuration and status
  // ----------------------------------------------------------------

  logic [7:0]         cfg_chain_enable;
  logic [1:0]         cfg_bandwidth;
  logic [7:0]         cfg_kp;
  logic [7:0]         cfg_ki;
  logic               status_busy;
  logic [2:0]         error_flags;
  logic [15:0]        packet_count;
  logic [PHASE_W-1:0] last_phase;
  logic [7:0]         max_latency;
  logic [11:0]        combine_cycles;
  logic               count_clear;
  logic [2:0]         error_clear;
  logic               latency_clear;
  logic               work_pending;
  logic               work_pending_q;

  // ----------------------------------------------------------------
  // Unit connections
  // ----------------------------------------------------------------

  logic                 slot_free;
  logic                 pair_busy;
  logic                 store_work;
  logic [TONE_W-1:0]    ltf1_data;
  logic [1:0]           data_slot;
  logic                 phase_valid;
  logic [1:0]           phase_slot;
  logic [PHASE_W-1:0]   phase_word;
  logic                 pair_ready;
  logic [PHASE_W-1:0]   pair_phase1;
  logic [PHASE_W-1:0]   pair_phase2;
  logic [7:0]           pair_chain_enable;
  logic [1:0]           pair_bandwidth;
  logic                 pair_first;
  logic                 pair_last;
  logic                 pair_done;
  logic                 slot_read;
  logic [7:0]           slot_address;
  logic [TONE_W-1:0]    slot_data1;
  logic [TONE_W-1:0]    slot_data2;
  logic                 slot_data_valid;

  logic                 gain_valid;
  logic [GAIN_W-1:0]    gain;
  logic                 recip_valid;
  logic [RECIP_W-1:0]   recip;
  logic                 wide_write;
  logic [7:0]           wide_address;
  logic [255:0]         wide_data;
  logic                 narrow_write;
  logic [7:0]           narrow_address;
  logic [127:0]         narrow_data;

  logic                 pilot_read;
  logic [7:0]           pilot_address;
  logic                 channel_read;
  logic [7:0]           channel_address;
  logic                 seq_grant;
  logic [CHANNEL_W-1:0] channel_data;
  logic                 pilot_data_valid;
  logic                 channel_data_valid;

  logic                 pair_start;
  logic [PHASE_W-1:0]   start_phase1;
  logic [PHASE_W-1:0]   start_phase2;
  logic                 trig_ready;
  logic                 tone_done;

  logic                   lane_step;
  logic                   lane_first;
  logic                   lane_last;
  logic [LANES-1:0]       lane_chain_valid;
  logic [LANES-1:0][23:0] lane_y1;
  logic [LANES-1:0][23:0] lane_y2;
  logic [LANES-1:0][19:0] lane_h1;
  logic [LANES-1:0][19:0] lane_h2;
  logic [LANES-1:0]       sum_valid;
  logic [LANES-1:0][37:0] sum_a;
  logic [LANES-1:0][37:0] sum_b;
  logic [LANES-1:0][37:0] sum_c;
  logic [LANES-1:0][37:0] sum_d;

  logic                 info_valid;
  logic [RECIP_W-1:0]   info_recip;
  logic [LLR_W-1:0]     info_gain;
  logic                 info_first;
  logic                 info_last;

  // STATUS.BUSY is a flop in fft_input, set while a packet is open or any
  // symbol slot, pair, combination or output word is pending. The pending
  // work comes from deep registers across the die, so it passes an
  // ungated register before it reaches the FFT input and its gate.
  assign work_pending = store_work || busy_combine_sequencer || busy_output_stage;

  always_ff @(posedge clk) begin
    work_pending_q <= work_pending;
  end

  // ----------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------

  fft_input u_fft_input (
    .clk               (clk_fft_input),
    .clk_skid          (clk),
    .clk_stream        (clk_fft_stream),
    .rst               (rst),
    .port_rst          (rst_port),
    .fft_valid         (fft_valid),
    .fft_ready         (fft_ready),
    .fft_data          (fft_data),
    .fft_first         (fft_first),
    .fft_last          (fft_last),
    .cfg_chain_enable  (cfg_chain_enable),
    .cfg_bandwidth     (cfg_bandwidth),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .slot_free         (slot_free),
    .pair_busy         (pair_busy),
    .tone_valid        (tone_valid),
    .tone_data         (tone_data),
    .tone_kind         (tone_kind),
    .tone_index        (tone_index),
    .tone_symbol_first (tone_symbol_first),
    .tone_symbol_last  (tone_symbol_last),
    .tone_data_first   (tone_data_first),
    .tone_odd          (tone_odd),
    .tone_pilot        (tone_pilot),
    .tone_pilot_number (tone_pilot_number),
    .tone_packet_last  (tone_packet_last),
    .pkt_chain_enable  (pkt_chain_enable),
    .pkt_bandwidth     (pkt_bandwidth),
    .pkt_kp            (pkt_kp),
    .pkt_ki            (pkt_ki),
    .pkt_abort         (pkt_abort),
    .work_pending      (work_pending_q),
    .count_clear       (count_clear),
    .error_clear       (error_clear),
    .packet_count      (packet_count),
    .error_flags       (error_flags),
    .status_busy       (status_busy),
    .busy              (busy_fft_input)
  );

  symbol_store u_symbol_store (
    .clk               (clk_symbol_store),
    .rst               (rst),
    .tone_valid        (tone_valid),
    .tone_data         (tone_data),
    .tone_kind         (tone_kind),
    .tone_index        (tone_index),
    .tone_symbol_first (tone_symbol_first),
    .tone_symbol_last  (tone_symbol_last),
    .tone_data_first   (tone_data_first),
    .tone_odd          (tone_odd),
    .tone_packet_last  (tone_packet_last),
    .pkt_chain_enable  (pkt_chain_enable),
    .pkt_bandwidth     (pkt_bandwidth),
    .pkt_abort         (pkt_abort),
    .ltf1_data         (ltf1_data),
    .data_slot         (data_slot),
    .phase_valid       (phase_valid),
    .phase_slot        (phase_slot),
    .phase_word        (phase_word),
    .pair_ready        (pair_ready),
    .pair_phase1       (pair_phase1),
    .pair_phase2       (pair_phase2),
    .pair_chain_enable (pair_chain_enable),
    .pair_bandwidth    (pair_bandwidth),
    .pair_first        (pair_first),
    .pair_last         (pair_last),
    .seq_read          (slot_read),
    .seq_address       (slot_address),
    .seq_data1         (slot_data1),
    .seq_data2         (slot_data2),
    .seq_data_valid    (slot_data_valid),
    .pair_done         (pair_done),
    .slot_free         (slot_free),
    .pair_busy         (pair_busy),
    .work_pending      (store_work),
    .busy              (busy_symbol_store)
  );

  channel_estimator u_channel_estimator (
    .clk            (clk_channel_estimator),
    .rst            (rst),
    .tone_valid     (tone_valid),
    .tone_data      (tone_data),
    .tone_kind      (tone_kind),
    .tone_index     (tone_index),
    .pkt_bandwidth  (pkt_bandwidth),
    .ltf1_data      (ltf1_data),
    .gain_valid     (gain_valid),
    .gain           (gain),
    .recip_valid    (recip_valid),
    .recip          (recip),
    .wide_write     (wide_write),
    .wide_address   (wide_address),
    .wide_data      (wide_data),
    .narrow_write   (narrow_write),
    .narrow_address (narrow_address),
    .narrow_data    (narrow_data),
    .busy           (busy_channel_estimator)
  );

  gain_reciprocal u_gain_reciprocal (
    .clk         (clk_gain_reciprocal),
    .rst         (rst),
    .gain_valid  (gain_valid),
    .gain        (gain),
    .recip_valid (recip_valid),
    .recip       (recip),
    .busy        (busy_gain_reciprocal)
  );

  channel_store u_channel_store (
    .clk              (clk_channel_store),
    .rst              (rst),
    .wide_write       (wide_write),
    .wide_address     (wide_address),
    .wide_data        (wide_data),
    .narrow_write     (narrow_write),
    .narrow_address   (narrow_address),
    .narrow_data      (narrow_data),
    .pilot_read       (pilot_read),
    .pilot_address    (pilot_address),
    .seq_read         (channel_read),
    .seq_address      (channel_address),
    .seq_grant        (seq_grant),
    .read_data        (channel_data),
    .pilot_data_valid (pilot_data_valid),
    .seq_data_valid   (channel_data_valid),
    .busy             (busy_channel_store)
  );

  pilot_tracker u_pilot_tracker (
    .clk               (clk_pilot_tracker),
    .rst               (rst),
    .tone_valid        (tone_valid),
    .tone_data         (tone_data),
    .tone_kind         (tone_kind),
    .tone_index        (tone_index),
    .tone_symbol_first (tone_symbol_first),
    .tone_symbol_last  (tone_symbol_last),
    .tone_data_first   (tone_data_first),
    .tone_pilot        (tone_pilot),
    .tone_pilot_number (tone_pilot_number),
    .pkt_bandwidth     (pkt_bandwidth),
    .pkt_kp            (pkt_kp),
    .pkt_ki            (pkt_ki),
    .data_slot         (data_slot),
    .pilot_read        (pilot_read),
    .pilot_address     (pilot_address),
    .read_data         (channel_data),
    .pilot_data_valid  (pilot_data_valid),
    .phase_valid       (phase_valid),
    .phase_slot        (phase_slot),
    .phase_word        (phase_word),
    .last_phase        (last_phase),
    .max_latency       (max_latency),
    .latency_clear     (latency_clear),
    .busy              (busy_pilot_tracker)
  );

  combine_sequencer u_combine_sequencer (
    .clk                (clk_combine_sequencer),
    .rst                (rst),
    .pair_ready         (pair_ready),
    .pair_phase1        (pair_phase1),
    .pair_phase2        (pair_phase2),
    .pair_chain_enable  (pair_chain_enable),
    .pair_bandwidth     (pair_bandwidth),
    .pair_first         (pair_first),
    .pair_last          (pair_last),
    .pair_done          (pair_done),
    .pair_start         (pair_start),
    .start_phase1       (start_phase1),
    .start_phase2       (start_phase2),
    .trig_ready         (trig_ready),
    .channel_read       (channel_read),
    .channel_address    (channel_address),
    .seq_grant          (seq_grant),
    .channel_data       (channel_data),
    .channel_data_valid (channel_data_valid),
    .slot_read          (slot_read),
    .slot_address       (slot_address),
    .slot_data1         (slot_data1),
    .slot_data2         (slot_data2),
    .slot_data_valid    (slot_data_valid),
    .lane_step          (lane_step),
    .lane_first         (lane_first),
    .lane_last          (lane_last),
    .lane_chain_valid   (lane_chain_valid),
    .lane_y1            (lane_y1),
    .lane_y2            (lane_y2),
    .lane_h1            (lane_h1),
    .lane_h2            (lane_h2),
    .info_valid         (info_valid),
    .info_recip         (info_recip),
    .info_gain          (info_gain),
    .info_first         (info_first),
    .info_last          (info_last),
    .tone_done          (tone_done),
    .combine_cycles     (combine_cycles),
    .busy               (busy_combine_sequencer)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic clk_lane;

    clock_gate u_gate_lane (
      .clk         (clk_root),
      .enable      (rst_gate || busy_lane[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_lane)
    );

    combiner_lane u_lane (
      .clk         (clk_lane),
      .rst         (rst),
      .step        (lane_step),
      .first       (lane_first),
      .last        (lane_last),
      .chain_valid (lane_chain_valid[i]),
      .y1          (lane_y1[i]),
      .y2          (lane_y2[i]),
      .h1          (lane_h1[i]),
      .h2          (lane_h2[i]),
      .sum_valid   (sum_valid[i]),
      .sum_a       (sum_a[i]),
      .sum_b       (sum_b[i]),
      .sum_c       (sum_c[i]),
      .sum_d       (sum_d[i]),
      .busy        (busy_lane[i])
    );
  end

  output_stage u_output_stage (
    .clk         (clk_output_stage),
    .rst         (rst),
    .port_rst    (rst_port),
    .sum_valid   (sum_valid),
    .sum_a       (sum_a),
    .sum_b       (sum_b),
    .sum_c       (sum_c),
    .sum_d       (sum_d),
    .info_valid  (info_valid),
    .info_recip  (info_recip),
    .info_gain   (info_gain),
    .info_first  (info_first),
    .info_last   (info_last),
    .pair_start  (pair_start),
    .pair_phase1 (start_phase1),
    .pair_phase2 (start_phase2),
    .trig_ready  (trig_ready),
    .dm_valid    (dm_valid),
    .dm_ready    (dm_ready),
    .dm_data     (dm_data),
    .dm_first    (dm_first),
    .dm_last     (dm_last),
    .tone_done   (tone_done),
    .busy        (busy_output_stage)
  );

  axil_regs u_axil_regs (
    .aclk             (aclk_axil_regs),
    .arst             (arst),
    .port_arst        (arst_port),
    .clk              (clk_axil_regs),
    .rst              (rst),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .cfg_chain_enable (cfg_chain_enable),
    .cfg_bandwidth    (cfg_bandwidth),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .status_busy      (status_busy),
    .error_flags      (error_flags),
    .packet_count     (packet_count),
    .last_phase       (last_phase),
    .max_latency      (max_latency),
    .combine_cycles   (combine_cycles),
    .count_clear      (count_clear),
    .error_clear      (error_clear),
    .latency_clear    (latency_clear),
    .abusy            (abusy_axil_regs),
    .busy             (busy_axil_regs)
  );

endmodule
