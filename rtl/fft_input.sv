// ------------------------------------------------------------------
// fft_input.sv  FFT capture, tone counters and packet framing
// ------------------------------------------------------------------

module fft_input import kerava_pkg::*; (
  // Three clocks of one domain (specification, section 7): clk opens on
  // fft_valid and clocks the framing, the skid buffer's control and the
  // ready flop; clk_skid is the clock ahead of every gate, on which the
  // skid entries gate by their own load enables, each a take; clk_stream
  // opens on the unit's registered flags and clocks the tone stream, the
  // events and the status. Every load enable on clk_skid implies fft_valid
  // and every one on clk_stream implies the busy flag or reset, so each
  // register loads at the same edges as under one gate for the unit.
  input  logic              clk,
  input  logic              clk_skid,
  input  logic              clk_stream,
  input  logic              rst,
  input  logic              port_rst,

  input  logic              fft_valid,
  output logic              fft_ready,
  input  logic [TONE_W-1:0] fft_data,
  input  logic              fft_first,
  input  logic              fft_last,

  input  logic [7:0]        cfg_chain_enable,
  input  logic [1:0]        cfg_bandwidth,
  input  logic [7:0]        cfg_kp,
  input  logic [7:0]        cfg_ki,

  input  logic              slot_free,
  input  logic              pair_busy,

  output logic              tone_valid,
  output logic [TONE_W-1:0] tone_data,
  output logic [1:0]        tone_kind,
  output logic [7:0]        tone_index,
  output logic              tone_symbol_first,
  output logic              tone_symbol_last,
  output logic              tone_data_first,
  output logic              tone_odd,
  output logic              tone_pilot,
  output logic [2:0]        tone_pilot_number,
  output logic              tone_packet_last,
  output logic [7:0]        pkt_chain_enable,
  output logic [1:0]        pkt_bandwidth,
  output logic [7:0]        pkt_kp,
  output logic [7:0]        pkt_ki,

  output logic              pkt_abort,

  input  logic              work_pending,
  input  logic              count_clear,
  input  logic [2:0]        error_clear,
  output logic [15:0]       packet_count,
  output logic [2:0]        error_flags,
  output logic              status_busy,
  output logic              busy
);

  // ----------------------------------------------------------------
  // Framing at the pins
  // ----------------------------------------------------------------

  // Tones are framed as they are taken, so the configuration is sampled
  // in the cycle the FFT hands over a packet's first tone.
  typedef struct packed {
    logic       start;
    logic       drop;
    logic       discard;
    logic [1:0] kind;
    logic [7:0] index;
    logic       symbol_first;
    logic       symbol_last;
    logic       data_first;
    logic       odd;
    logic       pilot;
    logic [2:0] pilot_number;
    logic       last;
    logic       normal_end;
    logic       tones_error;
    logic       odd_error;
  } frame_t;

  typedef struct packed {
    logic [7:0] chain_enable;
    logic [1:0] bandwidth;
    logic [7:0] kp;
    logic [7:0] ki;
  } config_t;

  logic       ready_q;
  logic       take;
  logic       in_packet;
  logic       dropping;
  logic [7:0] tone_count;
  logic [7:0] last_index;
  logic [1:0] symbol_kind;
  logic [1:0] frame_bandwidth;
  logic       data_odd;
  logic       data_first;
  logic [2:0] pilot_count;

  logic       config_drop;
  logic       symbol_end;
  logic       data_end;
  logic       pilot_hit;
  frame_t     frame;

  assign fft_ready = ready_q && !port_rst;
  assign take      = fft_valid && fft_ready;

  assign config_drop = cfg_chain_enable == 8'd0 || cfg_bandwidth == 2'd3;
  assign symbol_end  = tone_count == last_index;
  assign data_end    = symbol_end && symbol_kind == KIND_DATA;
  assign pilot_hit   = tone_count == pilot_index(frame_bandwidth, pilot_count);

  always_comb begin
    frame      = '0;
    frame.last = fft_last;
    if (fft_first) begin
      frame.start        = 1'b1;
      frame.drop         = config_drop;
      frame.discard      = config_drop;
      frame.kind         = KIND_LTF1;
      frame.symbol_first = 1'b1;
      frame.tones_error  = fft_last && !config_drop;
    end else if (in_packet) begin
      frame.kind         = symbol_kind;
      frame.index        = tone_count;
      frame.symbol_first = tone_count == 8'd0;
      frame.symbol_last  = symbol_end;
      frame.data_first   = data_first;
      frame.odd          = data_odd;
      frame.pilot        = pilot_hit;
      frame.pilot_number = pilot_count;
      frame.normal_end   = fft_last && data_end && data_odd;
      frame.tones_error  = fft_last && !data_end;
      frame.odd_error    = fft_last && data_end && !data_odd;
    end else begin
      frame.discard = 1'b1;
    end
  end

  logic       in_packet_next;
  logic       dropping_next;
  logic [7:0] tone_count_next;
  logic [1:0] symbol_kind_next;

  always_comb begin
    in_packet_next   = in_packet;
    dropping_next    = dropping;
    tone_count_next  = tone_count;
    symbol_kind_next = symbol_kind;
    if (take) begin
      if (fft_first) begin
        in_packet_next   = !config_drop && !fft_last;
        dropping_next    = config_drop && !fft_last;
        tone_count_next  = 8'd1;
        symbol_kind_next = KIND_LTF1;
      end else if (in_packet) begin
        in_packet_next  = !fft_last;
        tone_count_next = symbol_end ? 8'd0 : tone_count + 8'd1;
        if (symbol_end && symbol_kind != KIND_DATA)
          symbol_kind_next = symbol_kind + 2'd1;
      end else begin
        dropping_next = dropping && !fft_last;
      end
    end
  end

  always_ff @(posedge clk)
    if (rst || take) begin
      in_packet   <= !rst && in_packet_next;
      dropping    <= !rst && dropping_next;
      tone_count  <= rst ? 8'd0 : tone_count_next;
      symbol_kind <= rst ? KIND_LTF1 : symbol_kind_next;
    end

  always_ff @(posedge clk)
    if (rst || take && (fft_first || in_packet)) begin
      if (rst || fft_first) begin
        data_odd        <= 1'b0;
        data_first      <= 1'b1;
        pilot_count     <= 3'd0;
        frame_bandwidth <= rst ? BW_80 : cfg_bandwidth;
        last_index      <= rst ? 8'd241 : used_tones(cfg_bandwidth) - 8'd1;
      end else begin
        pilot_count <= symbol_end ? 3'd0 : pilot_count + 3'(pilot_hit);
        if (data_end) begin
          data_odd   <= !data_odd;
          data_first <= 1'b0;
        end
      end
    end

  // ----------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------

  logic              pop;
  logic [1:0]        entry_count;
  logic [1:0]        entry_count_next;
  logic              write_pointer;
  logic              read_pointer;
  logic [TONE_W-1:0] entry_data   [2];
  frame_t            entry_frame  [2];
  config_t           entry_config [2];

  // Each entry loads only on a transfer, so its gate follows fft_valid.
  // The entries hang on the clock ahead of the unit gate: their own gates
  // are then the only gates between the clock and the capture bank, and
  // their enables, which carry fft_valid, meet the clock late enough.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk_skid)
      if (take && write_pointer == 1'(e)) begin
        entry_data[e]  <= fft_data;
        entry_frame[e] <= frame;
      end

    always_ff @(posedge clk_skid)
      if (take && fft_first && write_pointer == 1'(e))
        entry_config[e] <= {cfg_chain_enable, cfg_bandwidth, cfg_kp, cfg_ki};
  end

  assign entry_count_next = entry_count + 2'(take) - 2'(pop);

  always_ff @(posedge clk)
    if (rst || take || pop) begin
      entry_count   <= rst ? 2'd0 : entry_count_next;
      write_pointer <= rst ? 1'b0 : write_pointer ^ take;
      read_pointer  <= rst ? 1'b0 : read_pointer ^ pop;
    end

  logic              head_valid;
  frame_t            head;
  logic [TONE_W-1:0] head_data;
  config_t           head_config;

  assign head_valid  = entry_count != 2'd0;
  assign head        = entry_frame[read_pointer];
  assign head_data   = entry_data[read_pointer];
  assign head_config = entry_config[read_pointer];

  // ----------------------------------------------------------------
  // Head decision and hold-off
  // ----------------------------------------------------------------

  logic stream_open;
  logic unit_input_valid;
  logic start_clear;
  logic close;
  logic start;
  logic start_drop;
  logic advance;
  logic discard;
  logic emit;
  logic tone_abnormal;

  // The units register the stream at their inputs, so slot_free and
  // pair_busy show the store's state two cycles behind the stream. A first
  // tone also waits while a tone or an abort is on the stream or in those
  // input registers.
  always_ff @(posedge clk_stream)
    if (rst || tone_valid || pkt_abort || unit_input_valid)
      unit_input_valid <= !rst && (tone_valid || pkt_abort);

  assign start_clear = !tone_valid && !pkt_abort && !unit_input_valid && !pair_busy && slot_free;

  assign close      = head_valid && head.start && stream_open;
  assign start      = head_valid && head.start && !stream_open && !head.drop && start_clear;
  assign start_drop = head_valid && head.start && !stream_open && head.drop;
  assign discard    = head_valid && !head.start && head.discard;
  assign advance    = head_valid && !head.start && !head.discard
                   && !(head.symbol_first && head.kind == KIND_DATA && !slot_free);

  assign pop  = start || start_drop || discard || advance;
  assign emit = start || advance;

  always_ff @(posedge clk_stream)
    if (rst || emit || close)
      stream_open <= !rst && emit && !head.last;

  // The ready flop also holds off a packet's first tone, and a data
  // symbol's first tone, at the pins while they would wait.
  logic abort_next;
  logic outside_next;
  logic settled;
  logic symbol_wait_next;

  assign abort_next       = close || tone_valid && tone_abnormal;
  assign outside_next     = !in_packet_next && !dropping_next;
  assign settled          = entry_count_next == 2'd0 && !emit && !abort_next && start_clear;
  assign symbol_wait_next = in_packet_next && tone_count_next == 8'd0 && symbol_kind_next == KIND_DATA;

  always_ff @(posedge clk)
    ready_q <= rst || entry_count_next != 2'd2 && !(outside_next && !settled)
                                               && !(symbol_wait_next && !slot_free);

  // ----------------------------------------------------------------
  // Configuration shadow
  // ----------------------------------------------------------------

  always_ff @(posedge clk_stream)
    if (rst || start) begin
      pkt_chain_enable <= rst ? 8'd0 : head_config.chain_enable;
      pkt_bandwidth    <= rst ? BW_80 : head_config.bandwidth;
      pkt_kp           <= rst ? 8'd0 : head_config.kp;
      pkt_ki           <= rst ? 8'd0 : head_config.ki;
    end

  // ----------------------------------------------------------------
  // Tone stream
  // ----------------------------------------------------------------

  logic [7:0]        chain_mask;
  logic [TONE_W-1:0] sample_mask;

  assign chain_mask = start ? head_config.chain_enable : pkt_chain_enable;

  always_comb
    for (int j = 0; j < CHAINS; j++)
      sample_mask[24*j+:24] = {24{chain_mask[j]}};

  always_ff @(posedge clk_stream)
    if (rst || emit || tone_valid) begin
      tone_valid       <= !rst && emit;
      tone_packet_last <= !rst && emit && head.normal_end;
      tone_abnormal    <= !rst && emit && head.last && !head.normal_end;
    end

  always_ff @(posedge clk_stream)
    if (emit) begin
      tone_data         <= head_data & sample_mask;
      tone_kind         <= head.kind;
      tone_index        <= head.index;
      tone_symbol_first <= head.symbol_first;
      tone_symbol_last  <= head.symbol_last;
      tone_data_first   <= head.data_first;
      tone_odd          <= head.odd;
      tone_pilot        <= head.pilot;
      tone_pilot_number <= head.pilot_number;
    end

  // ----------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------

  logic pkt_start;
  logic err_tones;
  logic err_odd;
  logic err_drop;
  logic event_pending;

  // An abort follows the packet's last tone on the stream, or the close by
  // fft_first, which holds the new first tone back for that cycle.
  always_ff @(posedge clk_stream)
    if (rst || event_pending || pop || close || tone_valid) begin
      pkt_start <= !rst && (start || start_drop);
      pkt_abort <= !rst && abort_next;
      err_tones <= !rst && (close || emit && head.tones_error);
      err_odd   <= !rst && emit && head.odd_error;
      err_drop  <= !rst && start_drop;
    end

  assign event_pending = pkt_start || pkt_abort || err_tones || err_odd || err_drop;

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------

  always_ff @(posedge clk_stream)
    if (rst || count_clear || pkt_start)
      packet_count <= rst || count_clear ? 16'(pkt_start && !rst) : packet_count + 16'd1;

  logic [2:0] error_event;

  assign error_event = {err_drop, err_odd, err_tones};

  always_ff @(posedge clk_stream)
    if (rst || error_event != 3'd0 || error_clear != 3'd0)
      error_flags <= rst ? 3'd0 : error_flags & ~error_clear | error_event;

  logic busy_next;

  assign busy_next = in_packet || dropping || stream_open || work_pending;

  always_ff @(posedge clk_stream)
    if (rst || busy_next != status_busy)
      status_busy <= !rst && busy_next;

  // fft_valid joins this at the unit's gate only, so no port reaches the
  // root gate's wake-up register.
  assign busy = head_valid || tone_valid || unit_input_valid || event_pending || count_clear
             || error_clear != 3'd0 || status_busy || busy_next;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  skid_no_overflow: assert property (@(posedge clk) disable iff (rst) !(entry_count == 2'd2 && take));
  abort_alone: assert property (@(posedge clk) disable iff (rst) !(pkt_abort && tone_valid));

endmodule
