// Framer: finds framing tokens on DW boundaries, realigns packets and checks LCRC and DLLP CRC.
module ltc_port_framer (
  input  logic         core_clk,
  input  logic         core_rst,

  // from the crossing FIFO
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic         rd_os,
  input  logic         rd_sync_error,

  // one beat per cycle, four cycles after rd_valid
  output logic         frm_valid,
  output logic [2:0]   frm_cont_count,
  output logic [127:0] frm_cont_dw,
  output logic         frm_end,
  output logic [31:0]  frm_end_lcrc,
  output logic         frm_end_lcrc_ok,
  output logic         frm_end_nullified,
  output logic         frm_end_cut,
  output logic [1:0]   frm_dllp_valid,
  output logic [63:0]  frm_dllp_data,
  output logic [1:0]   frm_dllp_crc_ok,
  output logic         frm_start,
  output logic [11:0]  frm_start_seq,
  output logic [10:0]  frm_start_len,
  output logic [1:0]   frm_start_count,
  output logic [95:0]  frm_start_dw,
  output logic         frm_loss,
  output logic         frm_os,
  output logic         frm_data_beat,
  output logic         frm_in_stream
);

  localparam logic [31:0] LCRC_POLY = 32'hEDB8_8320;
  localparam logic [15:0] DLLP_POLY = 16'hD008;
  localparam logic [31:0] TOKEN_EDS = 32'h0090_801F;
  localparam logic [31:0] TOKEN_EDB = 32'hC0C0_C0C0;
  localparam logic [15:0] TOKEN_SDP = 16'hACF0;

  // =========================================================================
  // CRC MATRICES
  // =========================================================================

  // A matrix is 32 rows of 32 bits, row r in bits [32r+31:32r]; output bit r is the parity
  // of the input masked by row r. T is the LCRC state change over one DW (32 bit steps of
  // the reflected algorithm), so a DW d at position j of a beat reaches the state at the end
  // of the beat as T^(4-j) d.
  function automatic logic [1023:0] lcrc_matrix(input int steps);
    logic [1023:0] rows;
    logic [31:0]   column;
    rows = '0;
    for (int column_index = 0; column_index < 32; column_index++) begin
      column = 32'd1 << column_index;
      for (int step = 0; step < steps; step++) begin
        column = {1'b0, column[31:1]} ^ (column[0] ? LCRC_POLY : 32'd0);
      end
      for (int row = 0; row < 32; row++) begin
        rows[32*row+column_index] = column[row];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] lcrc_apply(input logic [1023:0] matrix, input logic [31:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(matrix[32*row +: 32] & value);
    end
    return result;
  endfunction

  // DLLP CRC state after the four DLLP bytes, bit-serial form (used for constants only)
  function automatic logic [15:0] dllp_serial(input logic [15:0] start, input logic [31:0] bytes);
    logic [15:0] state;
    state = start;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      state[7:0] = state[7:0] ^ bytes[8*byte_index +: 8];
      for (int step = 0; step < 8; step++) begin
        state = {1'b0, state[15:1]} ^ (state[0] ? DLLP_POLY : 16'd0);
      end
    end
    return state;
  endfunction

  function automatic logic [511:0] dllp_matrix();
    logic [511:0] rows;
    logic [15:0]  response;
    rows = '0;
    for (int column_index = 0; column_index < 32; column_index++) begin
      response = dllp_serial(16'd0, 32'd1 << column_index);
      for (int row = 0; row < 16; row++) begin
        rows[32*row+column_index] = response[row];
      end
    end
    return rows;
  endfunction

  localparam logic [1023:0] LCRC_DW1 = lcrc_matrix(32);
  localparam logic [1023:0] LCRC_DW2 = lcrc_matrix(64);
  localparam logic [1023:0] LCRC_DW3 = lcrc_matrix(96);
  localparam logic [1023:0] LCRC_DW4 = lcrc_matrix(128);

  // Slice j gives T^(4-j), the step from DW j to the end of the beat
  localparam logic [4095:0] LCRC_TO_END = {LCRC_DW1, LCRC_DW2, LCRC_DW3, LCRC_DW4};

  // T^(4-j) applied to all ones: the initial value seen from DW j, and the complement term of
  // the LCRC comparison
  localparam logic [127:0] LCRC_ONES_TO_END = {
    lcrc_apply(LCRC_DW1, 32'hFFFF_FFFF),
    lcrc_apply(LCRC_DW2, 32'hFFFF_FFFF),
    lcrc_apply(LCRC_DW3, 32'hFFFF_FFFF),
    lcrc_apply(LCRC_DW4, 32'hFFFF_FFFF)
  };

  // All ones seen from DW j after only the last two bytes of DW j: the initial value of a TLP
  // whose CRC starts at the sequence field in bytes 2 and 3 of its STP
  localparam logic [127:0] LCRC_PREFIX_ONES_TO_END = {
    lcrc_apply(lcrc_matrix(16), 32'hFFFF_FFFF),
    lcrc_apply(lcrc_matrix(48), 32'hFFFF_FFFF),
    lcrc_apply(lcrc_matrix(80), 32'hFFFF_FFFF),
    lcrc_apply(lcrc_matrix(112), 32'hFFFF_FFFF)
  };

  localparam logic [511:0] DLLP_MATRIX = dllp_matrix();
  localparam logic [15:0] DLLP_INITIAL = dllp_serial(16'hFFFF, 32'd0);

  function automatic logic dllp_crc_good(input logic [31:0] bytes, input logic [15:0] received);
    logic [15:0] state;
    for (int row = 0; row < 16; row++) begin
      state[row] = ^(DLLP_MATRIX[32*row +: 32] & bytes);
    end
    return (state ^ DLLP_INITIAL) == ~received;
  endfunction

  // =========================================================================
  // STAGE 1: TOKEN DECODE OF EVERY DW
  // =========================================================================

  logic [3:0]       decode_stp;
  logic [3:0]       decode_stp_good;
  logic [3:0]       decode_sdp;
  logic [3:0]       decode_idl;
  logic [3:0]       decode_edb;
  logic [3:0]       decode_eds;
  logic [3:0]       decode_last;
  logic [3:0][9:0]  decode_beats;
  logic [3:0][1:0]  decode_end_pos;
  logic [3:0][31:0] decode_part;

  always_comb begin
    for (int dw = 0; dw < 4; dw++) begin
      logic [31:0] word;
      logic [10:0] length;
      logic [11:0] end_offset;
      word = rd_data[32*dw +: 32];
      length = {word[14:8], word[7:4]};

      // STP holds {len[3:0], F}, {fp, len[10:4]}, {fcrc, seq[11:8]}, seq[7:0]; EDS also ends in F
      decode_eds[dw] = word == TOKEN_EDS;
      decode_stp[dw] = (word[3:0] == 4'hF) & ~decode_eds[dw];
      decode_stp_good[dw] = decode_stp[dw] & (word[15] == ^{length, word[23:20]}) & (length >= 11'd5);
      decode_sdp[dw] = word[15:0] == TOKEN_SDP;
      decode_idl[dw] = word == 32'd0;
      decode_edb[dw] = word == TOKEN_EDB;

      // Where the LCRC lands if a TLP starts here: beats after this one, and DW in that beat
      end_offset = {1'b0, length} + 12'(dw) - 12'd1;
      decode_beats[dw] = end_offset[11:2];
      decode_last[dw] = end_offset[11:2] == 10'd1;
      decode_end_pos[dw] = end_offset[1:0];

      decode_part[dw] = lcrc_apply(LCRC_TO_END[1024*dw +: 1024], word);
    end
  end

  logic             d1_valid;
  logic             d1_os;
  logic             d1_sync_error;
  logic [127:0]     d1_data;
  logic [3:0]       d1_stp_good;
  logic [3:0]       d1_sdp;
  logic [3:0]       d1_idl;
  logic [3:0]       d1_edb;
  logic [3:0]       d1_eds;
  logic [3:0]       d1_last;
  logic [3:0][9:0]  d1_beats;
  logic [3:0][1:0]  d1_end_pos;
  logic [3:0][31:0] d1_part;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    d1_os <= rd_os;
    d1_sync_error <= rd_sync_error;
    d1_data <= rd_data;
    d1_stp_good <= decode_stp_good;
    d1_sdp <= decode_sdp;
    d1_idl <= decode_idl;
    d1_edb <= decode_edb;
    d1_eds <= decode_eds;
    d1_last <= decode_last;
    d1_beats <= decode_beats;
    d1_end_pos <= decode_end_pos;
    d1_part <= decode_part;
  end

  // =========================================================================
  // STAGE 2: PARSE
  // =========================================================================

  // Parse state between beats
  logic        search_q;       // discarding data beats until an ordered set
  logic        tlp_q;          // a TLP continues into the next beat
  logic        tlp_last_q;     // ... and the next beat holds its LCRC
  logic [1:0]  tlp_end_pos_q;  // DW of the LCRC in its beat
  logic [9:0]  tlp_beats_q;    // beats up to and including the LCRC beat
  logic        dllp_q;         // a DLLP continues into DW 0 of the next beat
  logic [15:0] dllp_half_q;    // its bytes 0 and 1
  logic        after_tlp_q;    // the last DW was a TLP's LCRC, so EDB may follow
  logic        eds_q;          // EDS seen, an ordered set must follow
  logic        in_stream_q;

  logic       data_beat;
  logic       parse;
  logic       cont_whole;
  logic       cont_end;
  logic [3:0] first_token;
  logic [3:0] edb_allowed;
  logic [3:0] pass;
  logic [3:0] token;
  logic [3:0] start_at;
  logic [3:0] sdp_at;
  logic [3:0] eds_at;
  logic [3:0] bad_at;
  logic       straddle_done;
  logic [2:0] dllp_at;
  logic       beat_error;
  logic       cut;
  logic       end_edb;
  logic       edb_first;

  always_comb begin
    data_beat = d1_valid & ~d1_os & ~d1_sync_error;
    parse = data_beat & ~search_q & ~eds_q;
    cont_whole = tlp_q & ~tlp_last_q;
    cont_end = tlp_q & tlp_last_q;

    // First DW where a token is expected
    first_token[0] = ~tlp_q & ~dllp_q;
    first_token[1] = dllp_q | (cont_end & (tlp_end_pos_q == 2'd0));
    first_token[2] = cont_end & (tlp_end_pos_q == 2'd1);
    first_token[3] = cont_end & (tlp_end_pos_q == 2'd2);

    // EDB only in the DW right after an LCRC
    edb_allowed[0] = first_token[0] & after_tlp_q;
    edb_allowed[1] = cont_end & (tlp_end_pos_q == 2'd0);
    edb_allowed[2] = first_token[2];
    edb_allowed[3] = first_token[3];

    // Token chain: IDL and EDB take one DW, SDP two, STP and EDS the rest of the beat
    pass = d1_idl | (d1_edb & edb_allowed);
    token[0] = first_token[0];
    token[1] = first_token[1] | (token[0] & pass[0]);
    token[2] = first_token[2] | (token[1] & pass[1]) | (token[0] & d1_sdp[0]);
    token[3] = first_token[3] | (token[2] & pass[2]) | (token[1] & d1_sdp[1]);

    start_at = parse ? (token & d1_stp_good) : 4'd0;
    sdp_at = parse ? (token & d1_sdp) : 4'd0;
    eds_at = parse ? (token & d1_eds) : 4'd0;
    bad_at = parse ? (token & ~(pass | d1_sdp | d1_stp_good | d1_eds)) : 4'd0;

    straddle_done = parse & dllp_q;
    dllp_at = sdp_at[2:0];

    beat_error = (|bad_at)
               | (data_beat & ~search_q & eds_q)
               | (d1_valid & d1_os & (tlp_q | dllp_q))
               | (d1_valid & d1_sync_error & ~search_q);
    cut = d1_valid & (d1_os | d1_sync_error) & tlp_q;

    // EDB right after the LCRC, in this beat or at DW 0 of the next
    end_edb = parse & cont_end & (tlp_end_pos_q != 2'd3) & d1_edb[tlp_end_pos_q + 2'd1];
    edb_first = parse & after_tlp_q & d1_edb[0];
  end

  // Next parse state
  logic        search_next;
  logic        tlp_next;
  logic        tlp_last_next;
  logic [1:0]  tlp_end_pos_next;
  logic [9:0]  tlp_beats_next;
  logic        dllp_next;
  logic        after_tlp_next;
  logic        eds_next;
  logic        in_stream_next;
  logic [9:0]  start_beats;
  logic [1:0]  start_end_pos;

  always_comb begin
    start_beats = '0;
    start_end_pos = '0;
    for (int dw = 0; dw < 4; dw++) begin
      start_beats = start_beats | (start_at[dw] ? d1_beats[dw] : 10'd0);
      start_end_pos = start_end_pos | (start_at[dw] ? d1_end_pos[dw] : 2'd0);
    end

    search_next = search_q;
    tlp_next = tlp_q;
    tlp_last_next = tlp_last_q;
    tlp_end_pos_next = tlp_end_pos_q;
    tlp_beats_next = tlp_beats_q;
    dllp_next = dllp_q;
    after_tlp_next = after_tlp_q;
    eds_next = eds_q;
    in_stream_next = in_stream_q;

    if (d1_valid) begin
      if (d1_os || beat_error) begin
        // An ordered set ends a search, so one that cuts a packet also ends the search it starts
        search_next = ~d1_os;
        tlp_next = 1'b0;
        dllp_next = 1'b0;
        after_tlp_next = 1'b0;
        eds_next = 1'b0;
        in_stream_next = 1'b0;
      end else if (parse) begin
        tlp_next = cont_whole | (|start_at);
        if (|start_at) begin
          tlp_last_next = |(start_at & d1_last);
          tlp_beats_next = start_beats;
          tlp_end_pos_next = start_end_pos;
        end else begin
          tlp_last_next = tlp_beats_q == 10'd2;
          tlp_beats_next = tlp_beats_q - 10'd1;
        end
        dllp_next = sdp_at[3];
        after_tlp_next = cont_end & (tlp_end_pos_q == 2'd3);
        eds_next = |eds_at;
        in_stream_next = ~(|eds_at);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      search_q <= 1'b1;
      tlp_q <= 1'b0;
      dllp_q <= 1'b0;
      after_tlp_q <= 1'b0;
      eds_q <= 1'b0;
      in_stream_q <= 1'b0;
    end else begin
      search_q <= search_next;
      tlp_q <= tlp_next;
      dllp_q <= dllp_next;
      after_tlp_q <= after_tlp_next;
      eds_q <= eds_next;
      in_stream_q <= in_stream_next;
    end
  end

  always_ff @(posedge core_clk) begin
    tlp_last_q <= tlp_last_next;
    tlp_end_pos_q <= tlp_end_pos_next;
    tlp_beats_q <= tlp_beats_next;
    if (sdp_at[3]) begin
      dllp_half_q <= d1_data[127:112];
    end
  end

  // Stage 2 registers
  logic             p2_valid;
  logic [127:0]     p2_data;
  logic [3:0][31:0] p2_part;
  logic [2:0]       p2_cont_count;
  logic             p2_end;
  logic             p2_cut;
  logic             p2_end_edb;
  logic             p2_edb_first;
  logic [1:0]       p2_end_pos;
  logic             p2_middle;
  logic [1:0]       p2_dllp_valid;
  logic [3:0]       p2_dllp_first;   // source of DLLP 0: straddling, or SDP at DW 0, 1 or 2
  logic             p2_dllp_second;  // source of DLLP 1: SDP at DW 2 when set, else DW 1
  logic [15:0]      p2_dllp_half;
  logic [3:0]       p2_start_at;
  logic             p2_loss;
  logic             p2_os;
  logic             p2_data_beat;
  logic             p2_in_stream;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= d1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    p2_data <= d1_data;
    p2_part <= d1_part;

    p2_cont_count <= (parse & cont_whole) ? 3'd4 : (parse & cont_end) ? {1'b0, tlp_end_pos_q} : 3'd0;
    p2_end <= (parse & cont_end) | cut;
    p2_cut <= cut;
    p2_end_edb <= end_edb;
    p2_edb_first <= edb_first;
    p2_end_pos <= tlp_end_pos_q;
    p2_middle <= parse & cont_whole;

    // At most two DLLPs complete in a beat: a straddling one and SDP at 1 or 2, or SDP at 0 and 2
    p2_dllp_valid[0] <= straddle_done | (|dllp_at);
    p2_dllp_valid[1] <= (straddle_done & (dllp_at[1] | dllp_at[2])) | (dllp_at[0] & dllp_at[2]);
    p2_dllp_first[0] <= straddle_done;
    p2_dllp_first[1] <= ~straddle_done & dllp_at[0];
    p2_dllp_first[2] <= ~straddle_done & ~dllp_at[0] & dllp_at[1];
    p2_dllp_first[3] <= ~straddle_done & ~dllp_at[0] & ~dllp_at[1] & dllp_at[2];
    p2_dllp_second <= dllp_at[2];
    p2_dllp_half <= dllp_half_q;

    p2_start_at <= start_at;
    p2_loss <= d1_valid & beat_error;
    p2_os <= d1_valid & d1_os;
    p2_data_beat <= data_beat;
    p2_in_stream <= in_stream_next;
  end

  // =========================================================================
  // STAGE 3: REALIGN AND PREPARE THE CRC TERMS
  // =========================================================================

  logic [3:0][31:0] p2_word;
  logic [3:0][31:0] part_prefix;   // XOR of parts 0..j
  logic [3:0][31:0] part_suffix;   // XOR of parts after j

  assign p2_word = p2_data;

  assign part_prefix[0] = p2_part[0];
  assign part_prefix[1] = p2_part[0] ^ p2_part[1];
  assign part_prefix[2] = part_prefix[1] ^ p2_part[2];
  assign part_prefix[3] = part_prefix[2] ^ p2_part[3];
  assign part_suffix[3] = 32'd0;
  assign part_suffix[2] = p2_part[3];
  assign part_suffix[1] = p2_part[2] ^ p2_part[3];
  assign part_suffix[0] = p2_part[1] ^ part_suffix[1];

  logic [127:0] cont_words;
  logic [31:0]  end_lcrc;
  logic [31:0]  end_sum;
  logic [11:0]  stp_seq;
  logic [10:0]  stp_len;
  logic [31:0]  start_crc;
  logic [95:0]  start_words;
  logic [1:0]   start_count;
  logic [63:0]  dllp_bytes;
  logic [31:0]  dllp_received;

  always_comb begin
    for (int dw = 0; dw < 4; dw++) begin
      cont_words[32*dw +: 32] = (3'(dw) < p2_cont_count) ? p2_word[dw] : 32'd0;
    end
    end_lcrc = p2_cut ? 32'd0 : p2_word[p2_end_pos];
    end_sum = part_prefix[p2_end_pos];

    // The CRC starts with the bytes {0000b, seq[11:8]} and seq[7:0], which are bytes 2 and 3
    // of the STP DW without the frame CRC, so they enter at the STP's own position.
    stp_seq = '0;
    stp_len = '0;
    start_crc = '0;
    start_words = '0;
    start_count = '0;
    for (int dw = 0; dw < 4; dw++) begin
      if (p2_start_at[dw]) begin
        stp_seq = {p2_data[32*dw+16 +: 4], p2_data[32*dw+24 +: 8]};
        stp_len = {p2_data[32*dw+8 +: 7], p2_data[32*dw+4 +: 4]};
        start_crc = LCRC_PREFIX_ONES_TO_END[32*dw +: 32] ^ lcrc_apply(LCRC_TO_END[1024*dw +: 1024], p2_word[dw] & 32'hFF0F_0000) ^ part_suffix[dw];
        start_count = 2'(3 - dw);
        for (int slot = 0; slot < 3; slot++) begin
          if (dw + 1 + slot < 4) begin
            start_words[32*slot +: 32] = p2_word[dw+1+slot];
          end
        end
      end
    end

    // DLLP bytes 0 and 1 sit in the upper half of the SDP DW, bytes 2 and 3 and the CRC in the next
    dllp_bytes[31:0] = ({p2_word[0][15:0], p2_dllp_half} & {32{p2_dllp_first[0]}})
                     | ({p2_word[1][15:0], p2_word[0][31:16]} & {32{p2_dllp_first[1]}})
                     | ({p2_word[2][15:0], p2_word[1][31:16]} & {32{p2_dllp_first[2]}})
                     | ({p2_word[3][15:0], p2_word[2][31:16]} & {32{p2_dllp_first[3]}});
    dllp_received[15:0] = (p2_word[0][31:16] & {16{p2_dllp_first[0]}})
                        | (p2_word[1][31:16] & {16{p2_dllp_first[1]}})
                        | (p2_word[2][31:16] & {16{p2_dllp_first[2]}})
                        | (p2_word[3][31:16] & {16{p2_dllp_first[3]}});
    dllp_bytes[63:32] = p2_dllp_second ? {p2_word[3][15:0], p2_word[2][31:16]} : {p2_word[2][15:0], p2_word[1][31:16]};
    dllp_received[31:16] = p2_dllp_second ? p2_word[3][31:16] : p2_word[2][31:16];
  end

  logic         c3_valid;
  logic [2:0]   c3_cont_count;
  logic [127:0] c3_cont_dw;
  logic         c3_end;
  logic         c3_cut;
  logic         c3_end_edb;
  logic         c3_edb_first;
  logic [31:0]  c3_end_lcrc;
  logic [1:0]   c3_end_pos;
  logic [31:0]  c3_end_sum;
  logic         c3_middle;
  logic [31:0]  c3_middle_sum;
  logic         c3_start;
  logic [11:0]  c3_start_seq;
  logic [10:0]  c3_start_len;
  logic [1:0]   c3_start_count;
  logic [95:0]  c3_start_dw;
  logic [31:0]  c3_start_crc;
  logic [1:0]   c3_dllp_valid;
  logic [63:0]  c3_dllp_data;
  logic [31:0]  c3_dllp_received;
  logic         c3_loss;
  logic         c3_os;
  logic         c3_data_beat;
  logic         c3_in_stream;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= p2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    c3_cont_count <= p2_cont_count;
    c3_cont_dw <= cont_words;
    c3_end <= p2_end;
    c3_cut <= p2_cut;
    c3_end_edb <= p2_end_edb;
    c3_edb_first <= p2_edb_first;
    c3_end_lcrc <= end_lcrc;
    c3_end_pos <= p2_end_pos;
    c3_end_sum <= end_sum;
    c3_middle <= p2_middle;
    c3_middle_sum <= part_prefix[3];
    c3_start <= |p2_start_at;
    c3_start_seq <= stp_seq;
    c3_start_len <= stp_len;
    c3_start_count <= start_count;
    c3_start_dw <= start_words;
    c3_start_crc <= start_crc;
    c3_dllp_valid <= p2_dllp_valid;
    c3_dllp_data <= dllp_bytes;
    c3_dllp_received <= dllp_received;
    c3_loss <= p2_loss;
    c3_os <= p2_os;
    c3_data_beat <= p2_data_beat;
    c3_in_stream <= p2_in_stream;
  end

  // =========================================================================
  // STAGE 4: CRC STATE AND OUTPUT REGISTERS
  // =========================================================================

  // The loop only advances by whole beats (T^4). The end of a TLP is checked without moving
  // the state: T^4 s plus the parts up to the LCRC DW must equal T^(4-n) applied to all ones
  // for a good LCRC, or zero for a nullified one.
  logic [31:0] crc_q;
  logic [31:0] crc_advanced;
  logic [31:0] crc_check;
  logic        check_good;
  logic        check_inverted;

  assign crc_advanced = lcrc_apply(LCRC_DW4, crc_q);
  assign crc_check = crc_advanced ^ c3_end_sum;
  assign check_good = crc_check == LCRC_ONES_TO_END[32*c3_end_pos +: 32];
  assign check_inverted = crc_check == 32'd0;

  // A TLP is good with a good LCRC and no EDB, nullified with the inverted LCRC and EDB, and
  // bad otherwise. When the LCRC is the beat's last DW, the EDB can only be in the next beat,
  // so that end leaves with the next beat (data, ordered set or sync error) and its LCRC
  // result waits here.
  logic        end_wait;
  logic        wait_q;
  logic [31:0] wait_lcrc_q;
  logic        wait_good_q;
  logic        wait_inverted_q;

  assign end_wait = c3_end & ~c3_cut & (c3_end_pos == 2'd3);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wait_q <= 1'b0;
    end else if (c3_valid) begin
      wait_q <= end_wait;
    end
  end

  always_ff @(posedge core_clk) begin
    if (end_wait) begin
      wait_lcrc_q <= c3_end_lcrc;
      wait_good_q <= check_good;
      wait_inverted_q <= check_inverted;
    end
  end

  always_ff @(posedge core_clk) begin
    if (c3_valid) begin
      if (c3_start) begin
        crc_q <= c3_start_crc;
      end else if (c3_middle) begin
        crc_q <= crc_advanced ^ c3_middle_sum;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frm_valid <= 1'b0;
      frm_in_stream <= 1'b0;
    end else begin
      frm_valid <= c3_valid;
      if (c3_valid) begin
        frm_in_stream <= c3_in_stream;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    frm_cont_count <= c3_cont_count;
    frm_cont_dw <= c3_cont_dw;
    if (wait_q & c3_valid) begin
      frm_end <= 1'b1;
      frm_end_lcrc <= wait_lcrc_q;
      frm_end_lcrc_ok <= wait_good_q & ~c3_edb_first;
      frm_end_nullified <= wait_inverted_q & c3_edb_first;
    end else begin
      frm_end <= c3_end & ~end_wait;
      frm_end_lcrc <= c3_end_lcrc;
      frm_end_lcrc_ok <= c3_end & ~c3_cut & check_good & ~c3_end_edb;
      frm_end_nullified <= c3_end & ~c3_cut & check_inverted & c3_end_edb;
    end
    frm_end_cut <= c3_cut;
    frm_dllp_valid <= c3_dllp_valid;
    frm_dllp_data <= c3_dllp_data;
    frm_dllp_crc_ok[0] <= c3_dllp_valid[0] & dllp_crc_good(c3_dllp_data[31:0], c3_dllp_received[15:0]);
    frm_dllp_crc_ok[1] <= c3_dllp_valid[1] & dllp_crc_good(c3_dllp_data[63:32], c3_dllp_received[31:16]);
    frm_start <= c3_start;
    frm_start_seq <= c3_start_seq;
    frm_start_len <= c3_start_len;
    frm_start_count <= c3_start_count;
    frm_start_dw <= c3_start_dw;
    frm_loss <= c3_loss;
    frm_os <= c3_os;
    frm_data_beat <= c3_data_beat;
  end

endmodule
