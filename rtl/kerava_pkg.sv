// ------------------------------------------------------------------
// kerava_pkg.sv  Widths, tone tables and sequences
// ------------------------------------------------------------------

package kerava_pkg;

  // ----------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------

  localparam int LANES       = 1;
  localparam int CHAINS      = 8;
  localparam int OUT_DEPTH   = 8;

  localparam int SAMPLE_W    = 12;
  localparam int TONE_W      = CHAINS * 2 * SAMPLE_W;
  localparam int EST_W       = 10;
  localparam int CHAIN_EST_W = 4 * EST_W;
  localparam int GAIN_W      = 24;
  localparam int RECIP_W     = 16;
  localparam int LLR_W       = 8;
  localparam int CHANNEL_W   = CHAINS * CHAIN_EST_W + LLR_W + RECIP_W;
  localparam int SUM_W       = 19;
  localparam int PHASE_W     = 14;
  localparam int OUT_W       = 12;
  localparam int DM_W        = 4 * OUT_W + LLR_W;

  // ----------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------

  localparam logic [1:0] BW_20 = 2'd0;
  localparam logic [1:0] BW_40 = 2'd1;
  localparam logic [1:0] BW_80 = 2'd2;

  localparam logic [1:0] KIND_LTF1 = 2'd0;
  localparam logic [1:0] KIND_LTF2 = 2'd1;
  localparam logic [1:0] KIND_SIGB = 2'd2;
  localparam logic [1:0] KIND_DATA = 2'd3;

  // ----------------------------------------------------------------
  // Tone counts
  // ----------------------------------------------------------------

  function automatic logic [7:0] used_tones(input logic [1:0] bandwidth);
    case (bandwidth)
      BW_20:   return 8'd56;
      BW_40:   return 8'd114;
      default: return 8'd242;
    endcase
  endfunction

  function automatic logic [2:0] last_pilot(input logic [1:0] bandwidth);
    case (bandwidth)
      BW_20:   return 3'd3;
      BW_40:   return 3'd5;
      default: return 3'd7;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Pilot positions as used-tone indices
  // ----------------------------------------------------------------

  function automatic logic [7:0] pilot_index(input logic [1:0] bandwidth, input logic [2:0] number);
    logic [7:0] index;
    index = 8'd0;
    case (bandwidth)
      BW_20:
        case (number)
          3'd0:    index = 8'd7;
          3'd1:    index = 8'd21;
          3'd2:    index = 8'd34;
          default: index = 8'd48;
        endcase
      BW_40:
        case (number)
          3'd0:    index = 8'd5;
          3'd1:    index = 8'd33;
          3'd2:    index = 8'd47;
          3'd3:    index = 8'd66;
          3'd4:    index = 8'd80;
          default: index = 8'd108;
        endcase
      default:
        case (number)
          3'd0:    index = 8'd19;
          3'd1:    index = 8'd47;
          3'd2:    index = 8'd83;
          3'd3:    index = 8'd111;
          3'd4:    index = 8'd130;
          3'd5:    index = 8'd158;
          3'd6:    index = 8'd194;
          default: index = 8'd222;
        endcase
    endcase
    return index;
  endfunction

  // ----------------------------------------------------------------
  // Pilot pattern Psi, bit set where the value is -1
  // ----------------------------------------------------------------

  localparam logic [3:0] PSI_NEG_20 = 4'b1000;
  localparam logic [5:0] PSI_NEG_40 = 6'b011000;
  localparam logic [7:0] PSI_NEG_80 = 8'b00011000;

  // ----------------------------------------------------------------
  // VHT-LTF sequence over the used tones, bit t set where L is -1
  // ----------------------------------------------------------------

  // Element i of each half is the i-th value from the lowest subcarrier.
  localparam logic [25:0] LTF_LEFT_NEG  = 26'b00001010011000000101001100;
  localparam logic [25:0] LTF_RIGHT_NEG = 26'b00001010110011111010100110;
  localparam logic [10:0] LTF_MID_NEG   = 11'b10010100111;

  function automatic logic [241:0] ltf_neg_80();
    logic [241:0] bits;
    int t;
    bits = '0;
    t = 0;
    for (int half = 0; half < 4; half++) begin
      for (int i = 0; i < 26; i++) begin
        bits[t] = LTF_LEFT_NEG[i];
        t++;
      end
      bits[t] = 1'b0;
      t++;
      for (int i = 0; i < 26; i++) begin
        bits[t] = LTF_RIGHT_NEG[i];
        t++;
      end
      if (half == 0 || half == 2) begin
        for (int i = 0; i < 11; i++) begin
          bits[t] = LTF_MID_NEG[i];
          t++;
        end
      end
      if (half == 1) begin
        bits[t]     = 1'b0;
        bits[t + 1] = 1'b1;
        bits[t + 2] = 1'b0;
        bits[t + 3] = 1'b1;
        bits[t + 4] = 1'b0;
        bits[t + 5] = 1'b1;
        bits[t + 6] = 1'b1;
        bits[t + 7] = 1'b0;
        t += 8;
      end
    end
    return bits;
  endfunction

  function automatic logic [113:0] ltf_neg_40();
    logic [113:0] bits;
    int t;
    bits = '0;
    t = 0;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 26; i++) begin
        bits[t] = LTF_LEFT_NEG[i];
        t++;
      end
      bits[t] = 1'b0;
      t++;
      for (int i = 0; i < 26; i++) begin
        bits[t] = LTF_RIGHT_NEG[i];
        t++;
      end
      if (half == 0) begin
        bits[t]     = 1'b1;
        bits[t + 1] = 1'b1;
        bits[t + 2] = 1'b1;
        bits[t + 3] = 1'b0;
        bits[t + 4] = 1'b1;
        bits[t + 5] = 1'b0;
        bits[t + 6] = 1'b0;
        bits[t + 7] = 1'b1;
        t += 8;
      end
    end
    return bits;
  endfunction

  function automatic logic [55:0] ltf_neg_20();
    logic [55:0] bits;
    int t;
    bits = '0;
    t = 2;
    for (int i = 0; i < 26; i++) begin
      bits[t] = LTF_LEFT_NEG[i];
      t++;
    end
    for (int i = 0; i < 26; i++) begin
      bits[t] = LTF_RIGHT_NEG[i];
      t++;
    end
    bits[54] = 1'b1;
    bits[55] = 1'b1;
    return bits;
  endfunction

  localparam logic [241:0] LTF_NEG_80 = ltf_neg_80();
  localparam logic [113:0] LTF_NEG_40 = ltf_neg_40();
  localparam logic [55:0]  LTF_NEG_20 = ltf_neg_20();

  function automatic logic ltf_negative(input logic [1:0] bandwidth, input logic [7:0] index);
    case (bandwidth)
      BW_20:   return LTF_NEG_20[index[5:0]];
      BW_40:   return LTF_NEG_40[index[6:0]];
      default: return LTF_NEG_80[index];
    endcase
  endfunction

  // ----------------------------------------------------------------
  // CORDIC angle table, 2 pi = 2^14
  // ----------------------------------------------------------------

  localparam int CORDIC_STEPS = 13;

  function automatic logic [11:0] cordic_angle(input int step);
    case (step)
      0:       return 12'd2048;
      1:       return 12'd1209;
      2:       return 12'd639;
      3:       return 12'd324;
      4:       return 12'd163;
      5:       return 12'd81;
      6:       return 12'd41;
      7:       return 12'd20;
      8:       return 12'd10;
      9:       return 12'd5;
      10:      return 12'd3;
      default: return 12'd1;
    endcase
  endfunction

  localparam int CORDIC_START = 9949;

endpackage
