// ------------------------------------------------------------------
// combine_sequencer.sv  Tone walk, operand reads and lane dealing
// ------------------------------------------------------------------

module combine_sequencer import kerava_pkg::*; (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         pair_ready,
  input  logic [PHASE_W-1:0]           pair_phase1,
  input  logic [PHASE_W-1:0]           pair_phase2,
  input  logic [7:0]                   pair_chain_enable,
  input  logic [1:0]                   pair_bandwidth,
  input  logic                         pair_first,
  input  logic                         pair_last,
  output logic                         pair_done,

  output logic                         pair_start,
  output logic [PHASE_W-1:0]           start_phase1,
  output logic [PHASE_W-1:0]           start_phase2,
  input  logic                         trig_ready,

  output logic                         channel_read,
  output logic [7:0]                   channel_address,
  input  logic                         seq_grant,
  input  logic [CHANNEL_W-1:0]         channel_data,
  input  logic                         channel_data_valid,

  output logic                         slot_read,
  output logic [7:0]                   slot_address,
  input  logic [TONE_W-1:0]            slot_data1,
  input  logic [TONE_W-1:0]            slot_data2,
  input  logic                         slot_data_valid,

  output logic                         lane_step,
  output logic                         lane_first,
  output logic                         lane_last,
  output logic [LANES-1:0]             lane_chain_valid,
  output logic [LANES-1:0][23:0]       lane_y1,
  output logic [LANES-1:0][23:0]       lane_y2,
  output logic [LANES-1:0][19:0]       lane_h1,
  output logic [LANES-1:0][19:0]       lane_h2,

  output logic                         info_valid,
  output logic [RECIP_W-1:0]           info_recip,
  output logic [LLR_W-1:0]             info_gain,
  output logic                         info_first,
  output logic                         info_last,
  input  logic                         tone_done,

  output logic [11:0]                  combine_cycles,
  output logic                         busy
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_TRIG = 2'd1;
  localparam logic [1:0] STATE_WALK = 2'd2;

  // ----------------------------------------------------------------
  // Pair context
  // ----------------------------------------------------------------

  logic [1:0] state;
  logic [1:0] state_next;
  logic       take_pair;
  logic       walk_begin;
  logic       grant;
  logic       final_grant;
  logic [3:0] schedule;

  logic       context_first;
  logic       context_last;
  logic [1:0] context_bandwidth;
  logic [7:0] last_address;
  logic [3:0] chain_total;
  logic [3:0] tone_cycles;
  logic [2:0] chain_order [CHAINS];

  logic [3:0] order_count;
  logic [2:0] order_next [CHAINS];

  // Enabled chains in ascending order, position p holding the p-th one
  always_comb begin
    order_count = 4'd0;
    for (int p = 0; p < CHAINS; p++)
      order_next[p] = 3'd0;
    for (int j = 0; j < CHAINS; j++)
      if (pair_chain_enable[j]) begin
        order_next[order_count[2:0]] = 3'(j);
        order_count = order_count + 4'd1;
      end
  end

  assign take_pair = state == STATE_IDLE && pair_ready && schedule == 4'd0;

  always_ff @(posedge clk)
    if (take_pair) begin
      context_first     <= pair_first;
      context_last      <= pair_last;
      context_bandwidth <= pair_bandwidth;
      chain_total       <= order_count;
      start_phase1      <= pair_phase1;
      start_phase2      <= pair_phase2;
      for (int p = 0; p < CHAINS; p++)
        chain_order[p] <= order_next[p];
    end

  // A pair takes one tone cycle for every LANES chains. With one lane that
  // is the chain count itself, and a register of its own would only copy
  // chain_total: synthesis merged the two, and the sign-off's register
  // check left the copy's top bit without a partner (pass-6's tree
  // database, 44 registers of this unit not proved through it).
  if (LANES == 1) begin : g_one_lane
    assign tone_cycles = chain_total;
  end else begin : g_lanes
    always_ff @(posedge clk)
      if (take_pair)
        tone_cycles <= 4'((order_count + 4'(LANES - 1)) / 4'(LANES));
  end

  // Reset, although every read follows a load: unreset, its bits that
  // every load sets became constants in synthesis, which the sign-off's
  // register check cannot pair with the RTL
  always_ff @(posedge clk)
    if (rst || take_pair)
      last_address <= rst ? 8'd0 : used_tones(pair_bandwidth) - 8'd1;

  // ----------------------------------------------------------------
  // Pair state
  // ----------------------------------------------------------------

  // trig_ready still shows the previous pair while pair_start is high.
  assign walk_begin = state == STATE_TRIG && !pair_start && trig_ready;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: if (take_pair)   state_next = STATE_TRIG;
      STATE_TRIG: if (walk_begin)  state_next = STATE_WALK;
      default:    if (final_grant) state_next = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk)
    if (rst || state_next != state)
      state <= rst ? STATE_IDLE : state_next;

  always_ff @(posedge clk)
    if (rst || take_pair || pair_start)
      pair_start <= !rst && take_pair;

  always_ff @(posedge clk)
    if (rst || final_grant || pair_done)
      pair_done <= !rst && final_grant;

  // ----------------------------------------------------------------
  // Tone walk and reads
  // ----------------------------------------------------------------

  logic [7:0] address;
  logic [2:0] pilot_number;
  logic [7:0] address_step;
  logic       pilot_skip;

  assign grant        = channel_read && seq_grant;
  assign final_grant  = grant && address == last_address;
  assign address_step = address + 8'd1;
  assign pilot_skip   = address_step == pilot_index(context_bandwidth, pilot_number);

  always_ff @(posedge clk)
    if (take_pair || grant) begin
      address      <= take_pair ? 8'd0 : pilot_skip ? address + 8'd2 : address_step;
      pilot_number <= take_pair ? 3'd0 : pilot_number + 3'(pilot_skip);
    end

  // Credits count tones from a granted read until the demapper takes the
  // word, so the output queue never overflows during a stall.
  logic [3:0] credit;
  logic [3:0] credit_next;

  assign credit_next = credit + 4'(grant) - 4'(tone_done);

  always_ff @(posedge clk)
    if (rst || grant || tone_done)
      credit <= rst ? 4'd0 : credit_next;

  // The schedule counts cycles to the last lane cycle already planned. A
  // read granted at schedule 3 or less delivers its operands exactly when
  // the operand register is free, so one register serves without a queue.
  logic [3:0] schedule_next;

  assign schedule_next = grant ? tone_cycles + 4'd2 : schedule == 4'd0 ? 4'd0 : schedule - 4'd1;

  always_ff @(posedge clk)
    if (rst || grant || schedule != 4'd0)
      schedule <= rst ? 4'd0 : schedule_next;

  logic walk_next;

  assign walk_next = state_next == STATE_WALK;

  always_ff @(posedge clk)
    if (rst || walk_next || channel_read)
      channel_read <= !rst && walk_next && credit_next < 4'(OUT_DEPTH) && schedule_next <= 4'd3;

  assign channel_address = address;
  assign slot_read       = grant;
  assign slot_address    = address;

  // ----------------------------------------------------------------
  // Tone tags, aligned with the read data
  // ----------------------------------------------------------------

  typedef struct packed {
    logic pair_begin;
    logic pair_end;
    logic packet_first;
    logic packet_last;
  } tone_tag_t;

  tone_tag_t grant_tag;
  tone_tag_t read_tag;
  tone_tag_t data_tag;
  tone_tag_t operand_tag;
  logic      read_pending;

  assign grant_tag.pair_begin   = address == 8'd0;
  assign grant_tag.pair_end     = address == last_address;
  assign grant_tag.packet_first = address == 8'd0 && context_first;
  assign grant_tag.packet_last  = address == last_address && context_last;

  always_ff @(posedge clk)
    if (rst || grant || read_pending)
      read_pending <= !rst && grant;

  always_ff @(posedge clk)
    if (grant)
      read_tag <= grant_tag;

  always_ff @(posedge clk)
    if (read_pending)
      data_tag <= read_tag;

  // ----------------------------------------------------------------
  // Operand register
  // ----------------------------------------------------------------

  logic [TONE_W-1:0]    operand_y1;
  logic [TONE_W-1:0]    operand_y2;
  logic [CHANNEL_W-1:0] operand_channel;
  logic                 dealing;
  logic [2:0]           deal_step;
  logic                 deal_last;
  logic                 data_valid;

  assign data_valid = channel_data_valid;
  assign deal_last  = 4'(deal_step) == tone_cycles - 4'd1;

  always_ff @(posedge clk)
    if (data_valid) begin
      operand_y1      <= slot_data1;
      operand_y2      <= slot_data2;
      operand_channel <= channel_data;
      operand_tag     <= data_tag;
    end

  always_ff @(posedge clk)
    if (rst || data_valid || dealing) begin
      dealing   <= !rst && (data_valid || !deal_last);
      deal_step <= rst || data_valid ? 3'd0 : deal_step + 3'd1;
    end

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------

  always_ff @(posedge clk)
    if (rst || dealing || lane_step) begin
      lane_step  <= !rst && dealing;
      lane_first <= !rst && dealing && deal_step == 3'd0;
      lane_last  <= !rst && dealing && deal_last;
    end

  for (genvar l = 0; l < LANES; l++) begin : g_deal
    logic [3:0] position;
    logic       chain_present;
    logic [2:0] chain;

    assign position      = 4'(deal_step) * 4'(LANES) + 4'(l);
    assign chain_present = position < chain_total;
    assign chain         = chain_order[position[2:0]];

    always_ff @(posedge clk)
      if (rst || dealing || lane_chain_valid[l])
        lane_chain_valid[l] <= !rst && dealing && chain_present;

    always_ff @(posedge clk)
      if (dealing && chain_present) begin
        lane_y1[l] <= operand_y1[24*chain+:24];
        lane_y2[l] <= operand_y2[24*chain+:24];
        lane_h1[l] <= operand_channel[CHAIN_EST_W*chain+:20];
        lane_h2[l] <= operand_channel[CHAIN_EST_W*chain+20+:20];
      end
  end

  // ----------------------------------------------------------------
  // Tone information
  // ----------------------------------------------------------------

  logic info_load;

  assign info_load = dealing && deal_last;

  always_ff @(posedge clk)
    if (rst || info_load || info_valid)
      info_valid <= !rst && info_load;

  always_ff @(posedge clk)
    if (info_load) begin
      info_recip <= operand_channel[CHANNEL_W-1-:RECIP_W];
      info_gain  <= operand_channel[CHANNEL_W-RECIP_W-1-:LLR_W];
      info_first <= operand_tag.packet_first;
      info_last  <= operand_tag.packet_last;
    end

  // ----------------------------------------------------------------
  // Combine cycles
  // ----------------------------------------------------------------

  logic        pair_open;
  logic        count_first;
  logic        count_last;
  logic [11:0] count;
  logic [11:0] count_step;

  assign count_first = dealing && deal_step == 3'd0 && operand_tag.pair_begin;
  assign count_last  = info_load && operand_tag.pair_end;
  assign count_step  = count == 12'hfff ? count : count + 12'd1;

  always_ff @(posedge clk)
    if (rst || count_first || pair_open) begin
      pair_open <= !rst && !count_last;
      count     <= rst || count_first ? 12'd1 : count_step;
    end

  always_ff @(posedge clk)
    if (rst || count_last)
      combine_cycles <= rst ? 12'd0 : count_first ? 12'd1 : count_step;

  assign busy = state != STATE_IDLE || pair_ready || schedule != 4'd0 || credit != 4'd0
             || pair_start || pair_done || lane_step || info_valid || pair_open;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  operand_free: assert property (@(posedge clk) disable iff (rst) !(data_valid && dealing && !deal_last));
  reads_aligned: assert property (@(posedge clk) disable iff (rst) slot_data_valid == channel_data_valid);
  chains_present: assert property (@(posedge clk) disable iff (rst) !(take_pair && pair_chain_enable == 8'd0));
  credit_bound: assert property (@(posedge clk) disable iff (rst) credit <= 4'(OUT_DEPTH));

endmodule
