// Unit bench of the replay matcher with the tracker and formatter, driven at the framer outputs.
`timescale 1ns / 1ps

module ltc_port_matcher_tb;

  localparam int ITEM_TLP    = 0;
  localparam int ITEM_DLLP   = 1;
  localparam int ITEM_IDLE   = 2;
  localparam int ITEM_BUBBLE = 3;             // a cycle without a beat
  localparam int ITEM_BAD    = 4;             // framing error, rest of the beat discarded
  localparam int ITEM_DROP   = 5;             // the merge drops an original's first record
  localparam int ITEM_ALIGN  = 6;             // idle to the end of the beat

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4445 clk = ~clk;

  // FRAMER OUTPUTS
  logic         frm_valid = 1'b0;
  logic [2:0]   frm_cont_count = '0;
  logic [127:0] frm_cont_dw = '0;
  logic         frm_end = 1'b0;
  logic [31:0]  frm_end_lcrc = '0;
  logic         frm_end_lcrc_ok = 1'b0;
  logic         frm_end_nullified = 1'b0;
  logic         frm_end_cut = 1'b0;
  logic [1:0]   frm_dllp_valid = '0;
  logic [63:0]  frm_dllp_data = '0;
  logic [1:0]   frm_dllp_crc_ok = '0;
  logic         frm_start = 1'b0;
  logic [11:0]  frm_start_seq = '0;
  logic [10:0]  frm_start_len = '0;
  logic [1:0]   frm_start_count = '0;
  logic [95:0]  frm_start_dw = '0;
  logic         frm_loss = 1'b0;
  logic [11:0]  ack_seq = '0;
  logic         fold_enable = 1'b1;
  logic [16:0]  drop_number = '0;
  logic [47:0]  ts_value = '0;

  always @(posedge clk) begin
    ts_value <= ts_value + 48'd1;
  end

  // BACK END
  logic [1:0]   start_class;
  logic         window_write;
  logic         window_clear;
  logic         window_drop;
  logic [7:0]   window_drop_index;
  logic [11:0]  next_expected;
  logic [11:0]  acknowledged;
  logic         in_sync;
  logic [16:0]  alloc_base;
  logic [16:0]  alloc_first;
  logic         block_entered;
  logic [16:0]  watermark;
  logic         win_lookup_valid;
  logic [7:0]   win_lookup_seq;
  logic         win_write_valid;
  logic [7:0]   win_write_seq;
  logic [63:0]  win_write_data;
  logic [63:0]  win_read_data;
  logic [2:0]   beat_next_cont_count;
  logic         beat_next_end;
  logic [127:0] beat_dw;
  logic [2:0]   beat_cont_count;
  logic         beat_end;
  logic         beat_end_lcrc_ok;
  logic         beat_end_nullified;
  logic         beat_end_cut;
  logic         beat_end_match;
  logic         beat_end_newer;
  logic [1:0]   beat_dllp_valid;
  logic [1:0]   beat_dllp_crc_ok;
  logic         beat_loss;
  logic         beat_start;
  logic [11:0]  beat_start_seq;
  logic [10:0]  beat_start_len;
  logic [1:0]   beat_start_count;
  logic [1:0]   beat_start_class;
  logic         beat_start_fold;
  logic         beat_start_candidate;
  logic [16:0]  beat_start_target;
  logic [16:0]  beat_base;
  logic [16:0]  beat_first;
  logic         matcher_busy;
  logic [16:0]  next_record;
  logic [1:0]   rec_valid;
  logic [255:0] rec_data;
  logic [1:0]   fold_count;
  logic         mismatch_count;
  logic [2:0]   drop_count;
  logic         formatter_busy;
  logic         link_restart;

  always_comb begin
    link_restart = 1'b0;
    for (int j = 0; j < 2; j++) begin
      if (frm_valid & frm_dllp_valid[j] & frm_dllp_crc_ok[j] & (frm_dllp_data[32*j +: 8] == 8'h40)) begin
        link_restart = 1'b1;
      end
    end
  end

  ltc_port_tracker u_tracker (
    .clk (clk), .rst (rst), .flush (1'b0),
    .frm_valid (frm_valid), .frm_end (frm_end), .frm_end_lcrc_ok (frm_end_lcrc_ok),
    .frm_end_nullified (frm_end_nullified), .frm_end_cut (frm_end_cut), .frm_loss (frm_loss),
    .frm_start (frm_start), .frm_start_seq (frm_start_seq), .link_restart (link_restart), .ack_seq (ack_seq),
    .start_class (start_class), .window_write (window_write), .window_clear (window_clear),
    .window_drop (window_drop), .window_drop_index (window_drop_index), .next_expected (next_expected),
    .acknowledged (acknowledged), .in_sync (in_sync)
  );

  ltc_port_matcher u_matcher (
    .clk (clk), .rst (rst), .flush (1'b0),
    .frm_valid (frm_valid), .frm_cont_count (frm_cont_count), .frm_cont_dw (frm_cont_dw), .frm_end (frm_end),
    .frm_end_lcrc (frm_end_lcrc), .frm_end_lcrc_ok (frm_end_lcrc_ok), .frm_end_nullified (frm_end_nullified),
    .frm_end_cut (frm_end_cut), .frm_dllp_valid (frm_dllp_valid), .frm_dllp_data (frm_dllp_data),
    .frm_dllp_crc_ok (frm_dllp_crc_ok), .frm_loss (frm_loss), .frm_start (frm_start),
    .frm_start_seq (frm_start_seq), .frm_start_len (frm_start_len), .frm_start_count (frm_start_count),
    .frm_start_dw (frm_start_dw), .start_class (start_class), .window_write (window_write),
    .window_clear (window_clear), .window_drop (window_drop), .window_drop_index (window_drop_index),
    .alloc_base (alloc_base), .alloc_first (alloc_first), .block_entered (block_entered), .watermark (watermark),
    .fold_enable (fold_enable),
    .win_lookup_valid (win_lookup_valid), .win_lookup_seq (win_lookup_seq), .win_write_valid (win_write_valid),
    .win_write_seq (win_write_seq), .win_write_data (win_write_data), .win_read_data (win_read_data),
    .beat_next_cont_count (beat_next_cont_count), .beat_next_end (beat_next_end),
    .beat_dw (beat_dw), .beat_cont_count (beat_cont_count), .beat_end (beat_end),
    .beat_end_lcrc_ok (beat_end_lcrc_ok), .beat_end_nullified (beat_end_nullified), .beat_end_cut (beat_end_cut),
    .beat_end_match (beat_end_match), .beat_end_newer (beat_end_newer), .beat_dllp_valid (beat_dllp_valid),
    .beat_dllp_crc_ok (beat_dllp_crc_ok),
    .beat_loss (beat_loss), .beat_start (beat_start), .beat_start_seq (beat_start_seq),
    .beat_start_len (beat_start_len), .beat_start_count (beat_start_count), .beat_start_class (beat_start_class),
    .beat_start_fold (beat_start_fold), .beat_start_candidate (beat_start_candidate),
    .beat_start_target (beat_start_target), .beat_base (beat_base), .beat_first (beat_first),
    .busy (matcher_busy)
  );

  ltc_port_formatter u_formatter (
    .clk (clk), .rst (rst), .restart (1'b0), .flush (1'b0),
    .alloc_valid (frm_valid), .alloc_dllp_valid (frm_dllp_valid), .alloc_start (frm_start),
    .alloc_len (frm_start_len), .alloc_base (alloc_base), .alloc_first (alloc_first), .block_entered (block_entered),
    .beat_next_cont_count (beat_next_cont_count), .beat_next_end (beat_next_end),
    .beat_dw (beat_dw), .beat_cont_count (beat_cont_count), .beat_end (beat_end),
    .beat_end_lcrc_ok (beat_end_lcrc_ok), .beat_end_nullified (beat_end_nullified), .beat_end_cut (beat_end_cut),
    .beat_end_match (beat_end_match), .beat_end_newer (beat_end_newer), .beat_dllp_valid (beat_dllp_valid),
    .beat_dllp_crc_ok (beat_dllp_crc_ok),
    .beat_loss (beat_loss), .beat_start (beat_start), .beat_start_seq (beat_start_seq),
    .beat_start_len (beat_start_len), .beat_start_count (beat_start_count), .beat_start_class (beat_start_class),
    .beat_start_fold (beat_start_fold), .beat_start_candidate (beat_start_candidate),
    .beat_start_target (beat_start_target), .beat_base (beat_base), .beat_first (beat_first),
    .ts_value (ts_value), .drop_number (drop_number), .watermark (watermark), .next_record (next_record),
    .rec_valid (rec_valid), .rec_data (rec_data), .fold_count (fold_count), .mismatch_count (mismatch_count),
    .drop_count (drop_count), .busy (formatter_busy)
  );

  // WINDOW: registers at edges 1 and 4, SRAM latch at 2, read register at 3
  logic [63:0] memory [256];
  logic        lookup_1 = 1'b0;
  logic [7:0]  lookup_seq_1;
  logic        write_1 = 1'b0;
  logic [7:0]  write_seq_1;
  logic [63:0] write_data_1;
  logic [63:0] read_2;
  logic [63:0] read_3;
  logic [63:0] read_4;

  always @(posedge clk) begin
    lookup_1     <= win_lookup_valid;
    lookup_seq_1 <= win_lookup_seq;
    write_1      <= win_write_valid;
    write_seq_1  <= win_write_seq;
    write_data_1 <= win_write_data;
    if (lookup_1) begin
      read_2 <= memory[lookup_seq_1];
    end
    if (write_1) begin
      memory[write_seq_1] <= write_data_1;
    end
    read_3 <= read_2;
    read_4 <= read_3;
  end

  assign win_read_data = read_4;

  // ITEMS AND BEATS
  class Item;
    int        kind;
    bit [11:0] seq;
    int        len;
    bit [31:0] payload [$];
    bit [31:0] lcrc;
    bit        lcrc_ok;
    bit        nullified;
    bit [31:0] dllp;
    bit        crc_ok;
    int        idle;
    int        start_beat;
    int        end_beat;
    bit [16:0] number;                        // first record number, set by the model
    Item       original;                      // drop: whose record is dropped
    Item       anchor;                        // drop: the beat is counted from this TLP's STP
    int        delay;
  endclass

  typedef struct {
    bit         valid;
    bit [2:0]   cont_count;
    bit [127:0] cont_dw;
    bit         end_flag;
    bit [31:0]  end_lcrc;
    bit         end_lcrc_ok;
    bit         end_nullified;
    bit [1:0]   dllp_valid;
    bit [63:0]  dllp_data;
    bit [1:0]   dllp_crc_ok;
    bit         loss;
    bit         start;
    bit [11:0]  start_seq;
    bit [10:0]  start_len;
    bit [1:0]   start_count;
    bit [95:0]  start_dw;
  } beat_t;

  Item   items [$];
  beat_t beats [$];
  beat_t packing;
  int    packing_dws;
  int    packing_starter;
  int    packing_dllps;
  int    beat_offset = 0;                    // beats of earlier runs, so indices stay unique

  function automatic void open_beat();
    packing = '{default: 0};
    packing.valid = 1'b1;
    packing_dws = 0;
    packing_starter = -1;
    packing_dllps = 0;
  endfunction

  function automatic void close_beat();
    beats.push_back(packing);
    open_beat();
  endfunction

  function automatic void room_for(int dws);
    if (packing_dws + dws > 4) begin
      close_beat();
    end
  endfunction

  function automatic void pack_item(Item it, int n);
    case (it.kind)
      ITEM_TLP: begin
        room_for(1);
        packing.start = 1'b1;
        packing.start_seq = it.seq;
        packing.start_len = 11'(it.len);
        packing_starter = n;
        it.start_beat = beat_offset + beats.size();
        packing_dws++;
        foreach (it.payload[i]) begin
          if (packing_dws == 4) begin
            close_beat();
          end
          if (packing_starter == n) begin
            packing.start_dw[32*packing.start_count +: 32] = it.payload[i];
            packing.start_count++;
          end else begin
            packing.cont_dw[32*packing.cont_count +: 32] = it.payload[i];
            packing.cont_count++;
          end
          packing_dws++;
        end
        if (packing_dws == 4 || packing_starter == n) begin
          close_beat();
        end
        packing.end_flag = 1'b1;
        packing.end_lcrc = it.lcrc;
        packing.end_lcrc_ok = it.lcrc_ok;
        packing.end_nullified = it.nullified;
        it.end_beat = beat_offset + beats.size();
        packing_dws++;
      end
      ITEM_DLLP: begin
        if (packing_dllps == 2) begin
          close_beat();
        end
        room_for(2);
        it.start_beat = beat_offset + beats.size();
        packing.dllp_valid[packing_dllps] = 1'b1;
        packing.dllp_data[32*packing_dllps +: 32] = it.dllp;
        packing.dllp_crc_ok[packing_dllps] = it.crc_ok;
        packing_dllps++;
        packing_dws += 2;
      end
      ITEM_IDLE: begin
        for (int i = 0; i < it.idle; i++) begin
          room_for(1);
          packing_dws++;
        end
      end
      ITEM_DROP: begin
      end
      ITEM_ALIGN: begin
        if (packing_dws != 0) begin
          close_beat();
        end
      end
      ITEM_BUBBLE: begin
        beat_t empty = '{default: 0};
        if (packing_dws != 0) begin
          close_beat();
        end
        beats.push_back(empty);
      end
      default: begin
        room_for(1);
        packing.loss = 1'b1;
        it.end_beat = beat_offset + beats.size();
        close_beat();
      end
    endcase
  endfunction

  // REFERENCE MODEL
  // Wire order, with the one timing rule the design shows: the entry written by a TLP that
  // ends in the beat where the looked-up TLP starts is not yet visible. A decision reads the
  // watermark 7 cycles after its beat, so it sees the drops driven up to 6 beats after it.
  typedef struct {
    bit        valid;
    bit [31:0] lcrc;
    bit [10:0] len;
    bit [3:0]  upper;
    bit [16:0] number;
  } entry_t;

  typedef struct {
    int        beat;
    bit [16:0] value;
  } drop_t;

  entry_t    window_model [256];
  entry_t    window_before [256];
  entry_t    window_preblock [256];           // the window just before the last block clear
  int        window_end [256];
  bit [11:0] model_expected;
  bit        model_synced;
  bit [11:0] model_acked;
  bit [16:0] model_next;
  bit [16:0] model_watermark;
  bit        model_fold_enable;
  drop_t     drop_events [$];
  bit [127:0] expected [$];
  int        count_fold;
  int        count_mismatch;
  int        count_short_full;
  int        count_same_beat;
  int        count_full_replay;               // replays recorded in full, any reason
  int        count_late_drop;                 // mismatch only because the watermark passed
  int        count_block_clear;
  int        count_block_miss;                // valid before the block clear, missed after it
  int        count_block_kept;                // folded on a write that ended 1 or 2 beats after it
  int        count_block_spared;              // the same, looked up 2 beats after it
  int        last_block_beat = -100;

  function automatic bit [127:0] record(bit [3:0] kind, bit [16:0] number, bit [7:0] flags, bit [95:0] payload);
    return {kind, 3'b000, number, flags, payload};
  endfunction

  function automatic void clear_window();
    for (int i = 0; i < 256; i++) begin
      window_model[i].valid = 1'b0;
      window_before[i].valid = 1'b0;
    end
  endfunction

  // The watermark is pulled forward as the numbers advance, and stays there.
  function automatic void pull_forward();
    if (17'(model_next - model_watermark) >= 17'h10000) begin
      model_watermark = model_next + 17'h10001;
    end
  endfunction

  // The allocation counter entered a new block of 32768 numbers in this beat, after its ends.
  function automatic void block_clear(int beat);
    window_preblock = window_model;
    clear_window();
    last_block_beat = beat;
    count_block_clear++;
  endfunction

  // Drops driven up to 6 beats after the deciding beat count, and the watermark never falls
  // more than 65535 behind the next number.
  function automatic bit [16:0] watermark_at(int beat);
    bit [16:0] w = model_watermark;
    foreach (drop_events[i]) begin
      if (drop_events[i].beat <= beat + 6) begin
        w = drop_events[i].value;
      end
    end
    if (17'(model_next - w) >= 17'h10000) begin
      w = model_next + 17'h10001;
    end
    return w;
  endfunction

  function automatic bit newer(bit [16:0] number, bit [16:0] mark);
    int age = 17'(number - mark);
    return age >= 1 && age <= 65535;
  endfunction

  function automatic bit in_window(bit [11:0] s);
    int distance = 12'(model_expected - s);
    int gap = 12'(model_expected - 12'd1 - model_acked);
    int bound = (gap < 256) ? gap : 256;
    return model_synced && distance >= 1 && distance <= bound;
  endfunction

  function automatic void model_tlp(Item it);
    bit [16:0] first = model_next;
    bit [1:0]  klass;
    bit        good = it.lcrc_ok && !it.nullified;
    bit        bad = !it.lcrc_ok && !it.nullified;
    bit        full = 1'b1;
    int        received = it.len - 2;
    model_next = model_next + 17'((it.len + 2) / 3);
    pull_forward();
    it.number = first;
    if (model_next[15] != first[15]) begin
      block_clear(it.start_beat);
    end

    if (!model_synced) begin
      klass = 2'd3;
    end else if (in_window(it.seq)) begin
      klass = 2'd1;
    end else if (it.seq == model_expected || it.seq == model_expected + 12'd1) begin
      klass = 2'd0;
    end else begin
      klass = 2'd2;
    end

    if (klass == 2'd1 && model_fold_enable) begin
      entry_t e = window_model[it.seq[7:0]];
      if (window_end[it.seq[7:0]] == it.start_beat) begin
        e = window_before[it.seq[7:0]];
        count_same_beat++;
      end
      if (!e.valid && window_preblock[it.seq[7:0]].valid && it.start_beat - last_block_beat <= 2) begin
        count_block_miss++;
      end
      if (e.valid && e.len == 11'(it.len) && e.upper == it.seq[11:8] &&
          newer(e.number, watermark_at(it.start_beat))) begin
        bit match = (e.lcrc == it.lcrc);
        bit short_tlp = (it.end_beat - it.start_beat <= 7);
        if (match && good && (short_tlp || newer(e.number, watermark_at(it.end_beat)))) begin
          expected.push_back(record(4'd4, first, 8'd0, {48'd0, 8'd0, it.seq, 11'(it.len), e.number}));
          count_fold++;
          full = 1'b0;
          if (window_end[it.seq[7:0]] > last_block_beat && window_end[it.seq[7:0]] <= last_block_beat + 2) begin
            count_block_kept++;
            count_block_spared += (it.start_beat <= last_block_beat + 2);
          end
        end else if (!short_tlp) begin
          expected.push_back(record(4'd5, first, {5'd0, it.nullified, bad, !match},
                                    {48'd0, 8'd0, it.seq, 11'(it.len), e.number}));
          count_mismatch++;
          count_late_drop += (match && good);
          full = 1'b0;
        end else begin
          count_short_full++;
        end
      end
    end

    if (full) begin
      count_full_replay += (klass == 2'd1);
      expected.push_back(record(4'd1, first, {6'd0, klass}, {48'd0, 4'd0, it.seq, it.payload[0]}));
      for (int g = 0; 1 + 3 * g < received; g++) begin
        int        dws = received - 1 - 3 * g;
        bit [95:0] payload = '0;
        bit [7:0]  flags;
        if (dws > 3) begin
          dws = 3;
        end
        for (int j = 0; j < dws; j++) begin
          payload[32*j +: 32] = it.payload[1 + 3 * g + j];
        end
        flags = {6'd0, 2'(dws - 1)};
        if (1 + 3 * g + dws == received) begin
          flags[2] = 1'b1;
          flags[3] = bad;
          flags[4] = it.nullified;
        end
        expected.push_back(record(4'd2, first + 17'(1 + g), flags, payload));
      end
    end

    if (good) begin
      bit writes = 1'b0;
      if (!model_synced) begin
        model_synced = 1'b1;
        writes = 1'b1;
      end else if (klass == 2'd0) begin
        if (it.seq == model_expected + 12'd1) begin
          window_model[model_expected[7:0]].valid = 1'b0;
        end
        writes = 1'b1;
      end else if (klass == 2'd2 && 12'(it.seq - model_expected) >= 2 && 12'(it.seq - model_expected) < 2048) begin
        clear_window();
        writes = 1'b1;
      end
      if (writes) begin
        model_expected = it.seq + 12'd1;
        window_before[it.seq[7:0]] = window_model[it.seq[7:0]];
        window_model[it.seq[7:0]] = '{valid: 1'b1, lcrc: it.lcrc, len: 11'(it.len), upper: it.seq[11:8],
                                      number: first};
        window_end[it.seq[7:0]] = it.end_beat;
      end
    end
  endfunction

  function automatic void model_item(Item it);
    case (it.kind)
      ITEM_TLP: begin
        model_tlp(it);
      end
      ITEM_DLLP: begin
        bit [16:0] number = model_next;
        expected.push_back(record(4'd3, number, {7'd0, !it.crc_ok}, {16'd0, 48'd0, it.dllp}));
        model_next++;
        pull_forward();
        if (model_next[15] != number[15]) begin
          block_clear(it.start_beat);
        end
        if (it.crc_ok && it.dllp[7:0] == 8'h40) begin
          model_synced = 1'b0;
          clear_window();
        end
      end
      ITEM_BAD: begin
        expected.push_back(record(4'd6, model_next - 17'd1, 8'd2, 96'd0));
        model_synced = 1'b0;
        clear_window();
      end
      ITEM_DROP: begin
        drop_events.push_back('{beat: it.anchor.start_beat + it.delay, value: it.original.number});
      end
      default: begin
      end
    endcase
  endfunction

  // TRAFFIC
  bit [11:0] tx_seq = 12'd4000;
  Item       sent [bit [11:0]];

  function automatic bit [31:0] lcrc_of(bit [11:0] seq, bit [31:0] payload [$]);
    bit [31:0] value = {20'd0, seq} * 32'h9E37_79B9;
    foreach (payload[i]) begin
      value = {value[30:0], value[31]} ^ payload[i];
    end
    return value;
  endfunction

  function automatic Item new_item(int kind);
    Item it = new();
    it.kind = kind;
    return it;
  endfunction

  function automatic Item make_tlp(bit [11:0] seq, int len);
    Item it = new_item(ITEM_TLP);
    it.seq = seq;
    it.len = len;
    for (int i = 0; i < len - 2; i++) begin
      it.payload.push_back($urandom());
    end
    it.lcrc = lcrc_of(seq, it.payload);
    it.lcrc_ok = 1'b1;
    return it;
  endfunction

  // The record number after the items added so far, so that a scenario can aim at a block edge
  bit [16:0] plan_next = 17'd1;

  function automatic void add(Item it);
    items.push_back(it);
    if (it.kind == ITEM_TLP) begin
      plan_next = plan_next + 17'((it.len + 2) / 3);
    end else if (it.kind == ITEM_DLLP) begin
      plan_next++;
    end
  endfunction

  function automatic void add_new(int len);
    Item it = make_tlp(tx_seq, len);
    case ($urandom_range(0, 24))
      0:       it.lcrc_ok = 1'b0;
      1: begin
        it.nullified = 1'b1;
        it.lcrc_ok = 1'b0;
        it.lcrc = ~it.lcrc;
      end
      default: begin
      end
    endcase
    add(it);
    sent[tx_seq] = it;
    tx_seq++;
  endfunction

  // A replay of one of the last TLPs sent, matching or damaged in one of the ways the
  // mismatch flags name.
  function automatic void add_replay(int back, int damage);
    bit [11:0] s = tx_seq - 12'(back);
    Item       original;
    Item       it;
    if (!sent.exists(s)) begin
      return;
    end
    original = sent[s];
    it = make_tlp(s, original.len);
    it.payload = original.payload;
    it.lcrc = original.nullified ? ~original.lcrc : original.lcrc;
    case (damage)
      1: begin
        it.payload[0] ^= 32'h1;
        it.lcrc = lcrc_of(s, it.payload);
      end
      2: begin
        it.payload[0] ^= 32'h1;
        it.lcrc_ok = 1'b0;
      end
      3: begin
        it.lcrc = ~it.lcrc;
        it.nullified = 1'b1;
        it.lcrc_ok = 1'b0;
      end
      default: begin
      end
    endcase
    add(it);
  endfunction

  function automatic void add_dllp(bit [7:0] kind);
    Item it = new_item(ITEM_DLLP);
    it.dllp = {$urandom_range(0, 16'hFFFF), 8'h00, kind};
    it.crc_ok = ($urandom_range(0, 15) != 0);
    add(it);
  endfunction

  function automatic void add_idle(int dws);
    Item it = new_item(ITEM_IDLE);
    it.idle = dws;
    add(it);
  endfunction

  function automatic void add_bubbles(int count);
    for (int i = 0; i < count; i++) begin
      add(new_item(ITEM_BUBBLE));
    end
  endfunction

  function automatic void add_align();
    add(new_item(ITEM_ALIGN));
  endfunction

  // A DLLP with a good CRC: InitFC1 for VC0 (40h) restarts the link
  function automatic void add_link_dllp(bit [7:0] kind);
    Item it = new_item(ITEM_DLLP);
    it.dllp = {16'd0, 8'h00, kind};
    it.crc_ok = 1'b1;
    add(it);
  endfunction

  // An exact copy on the wire: a replay, or the first TLP of a new link with the old content
  function automatic Item add_copy(Item original);
    Item it = make_tlp(original.seq, original.len);
    it.payload = original.payload;
    it.lcrc = original.lcrc;
    add(it);
    return it;
  endfunction

  function automatic Item add_good(bit [11:0] seq, int len);
    Item it = make_tlp(seq, len);
    add(it);
    return it;
  endfunction

  // The merge drops the original's first record, driven delay beats after the anchor's STP
  function automatic void add_drop(Item original, Item anchor, int delay);
    Item it = new_item(ITEM_DROP);
    it.original = original;
    it.anchor = anchor;
    it.delay = delay;
    add(it);
  endfunction

  task automatic set_ack(bit [11:0] value);
    @(negedge clk);
    ack_seq = value;
    model_acked = value;
    repeat (4) @(negedge clk);
  endtask

  // Outcomes of one scenario, against the case it reproduces
  int mark_fold;
  int mark_mismatch;
  int mark_full_replay;

  function automatic void mark_counts();
    mark_fold = count_fold;
    mark_mismatch = count_mismatch;
    mark_full_replay = count_full_replay;
  endfunction

  function automatic void check_counts(string name, int folds, int mismatches, int full_replays);
    if (count_fold - mark_fold != folds || count_mismatch - mark_mismatch != mismatches ||
        count_full_replay - mark_full_replay != full_replays) begin
      $display("ERROR %s: %0d folds, %0d mismatches, %0d replays in full, the case needs %0d %0d %0d", name,
               count_fold - mark_fold, count_mismatch - mark_mismatch, count_full_replay - mark_full_replay,
               folds, mismatches, full_replays);
      errors++;
    end
  endfunction

  // DRIVER AND CHECKER
  int      errors = 0;
  int      received_records = 0;
  bit [47:0] last_ts = '0;

  bit [16:0] drop_at [int];

  task automatic run(string name);
    int first_item = 0;
    beats.delete();
    open_beat();
    foreach (items[n]) begin
      pack_item(items[n], n);
    end
    if (packing_dws != 0) begin
      close_beat();
    end
    foreach (items[n]) begin
      model_item(items[n]);
    end
    if (model_next != plan_next) begin
      $display("ERROR %s: bench plans record number %0d, model %0d", name, plan_next, model_next);
      errors++;
    end
    drop_at.delete();
    foreach (drop_events[i]) begin
      drop_at[drop_events[i].beat - beat_offset] = drop_events[i].value;
    end
    foreach (beats[k]) begin
      @(negedge clk);
      if (drop_at.exists(k)) begin
        drop_number = drop_at[k];
      end
      frm_valid = beats[k].valid;
      frm_cont_count = beats[k].cont_count;
      frm_cont_dw = beats[k].cont_dw;
      frm_end = beats[k].end_flag;
      frm_end_lcrc = beats[k].end_lcrc;
      frm_end_lcrc_ok = beats[k].end_lcrc_ok;
      frm_end_nullified = beats[k].end_nullified;
      frm_end_cut = 1'b0;
      frm_dllp_valid = beats[k].dllp_valid;
      frm_dllp_data = beats[k].dllp_data;
      frm_dllp_crc_ok = beats[k].dllp_crc_ok;
      frm_loss = beats[k].loss;
      frm_start = beats[k].start;
      frm_start_seq = beats[k].start_seq;
      frm_start_len = beats[k].start_len;
      frm_start_count = beats[k].start_count;
      frm_start_dw = beats[k].start_dw;
    end
    for (int k = beats.size(); k <= beats.size() + 40; k++) begin
      @(negedge clk);
      frm_valid = 1'b0;
      if (drop_at.exists(k)) begin
        drop_number = drop_at[k];
      end
    end
    if (drop_events.size() != 0) begin
      model_watermark = drop_events[$].value;
      drop_events.delete();
    end
    if (matcher_busy || formatter_busy) begin
      $display("ERROR %s: busy after the traffic", name);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("ERROR %s: %0d records missing, first %h", name, expected.size(), expected[0]);
      errors++;
    end
    $display("%s: %0d beats, %0d records, %0d folds, %0d mismatches, %0d short recorded in full, %0d same-beat lookups",
             name, beats.size(), received_records, count_fold, count_mismatch, count_short_full, count_same_beat);
    items.delete();
    beat_offset += beats.size() + 1000;
  endtask

  function automatic void check_record(bit [127:0] r);
    bit [127:0] mask = '1;
    bit [47:0]  ts;
    bit [127:0] e;
    received_records++;
    case (r[127:124])
      4'd2:    ts = last_ts;
      4'd3:    ts = r[79:32];
      default: ts = r[95:48];
    endcase
    if (ts < last_ts) begin
      $display("ERROR timestamp decreased: %h", r);
      errors++;
    end
    last_ts = ts;
    if (r[127:124] == 4'd3) begin
      mask[79:32] = '0;
    end else if (r[127:124] != 4'd2) begin
      mask[95:48] = '0;
    end
    if (expected.size() == 0) begin
      $display("ERROR unexpected record %h", r);
      errors++;
      return;
    end
    e = expected.pop_front();
    if ((r & mask) != (e & mask)) begin
      $display("ERROR record %0d: %h, expected %h", received_records, r, e);
      errors++;
    end
  endfunction

  always @(posedge clk) begin
    if (rec_valid[0]) begin
      check_record(rec_data[127:0]);
    end
    if (rec_valid[1]) begin
      check_record(rec_data[255:128]);
    end
  end

  // LOOKUPS IN FLIGHT
  // Lookups that left the pin in the last seven cycles, from the pin register to the compare
  // result
  bit [6:0] lookup_history = '0;
  int       lookups_peak = 0;

  always @(posedge clk) begin
    lookup_history = {lookup_history[5:0], win_lookup_valid};
    if ($countones(lookup_history) > lookups_peak) begin
      lookups_peak = $countones(lookup_history);
    end
  end

  // SCENARIOS
  task automatic reset_model();
    model_next = 17'd1;
    model_synced = 1'b0;
    model_expected = 12'd0;
    model_watermark = 17'd0;
    clear_window();
    for (int i = 0; i < 256; i++) begin
      window_end[i] = -1;
    end
  endtask

  initial begin
    fork
      begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    reset_model();
    model_acked = 12'd0;
    model_fold_enable = 1'b1;
    ack_seq = 12'd0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // back-to-back minimum TLPs, then their replays back to back
    for (int round = 0; round < 30; round++) begin
      for (int k = 0; k < 6; k++) begin
        add_new(5);
      end
      for (int k = 6; k >= 1; k--) begin
        add_replay(k, ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0);
      end
      if (round % 3 == 0) begin
        add_bubbles($urandom_range(0, 2));
      end
    end
    run("short replays back to back");

    // a replay that starts in the beat where its original ends, and one beat later
    for (int round = 0; round < 40; round++) begin
      add_new($urandom_range(5, 7));
      add_replay(1, 0);
      add_new(6);
      add_idle($urandom_range(0, 4));
      add_replay(1, 0);
      add_replay(2, 0);
    end
    run("replays right behind the original");

    // long candidates: match, LCRC differs, own LCRC bad, nullified; bubbles move the end
    // across the short limit
    for (int round = 0; round < 60; round++) begin
      add_new($urandom_range(20, 40));
      add_new(5);
      add_idle(8);
      add_replay(2, $urandom_range(0, 3));
      if ($urandom_range(0, 1) == 0) begin
        add_bubbles(1);
      end
      add_replay(1, $urandom_range(0, 3));
      add_dllp(8'h00);
    end
    run("long candidates");

    // fold enable off: every replay in full
    model_fold_enable = 1'b0;
    @(negedge clk);
    fold_enable = 1'b0;
    for (int round = 0; round < 20; round++) begin
      add_new(6);
      add_new(9);
      add_idle(16);
      add_replay(2, 0);
      add_replay(1, 0);
    end
    run("fold disabled");
    model_fold_enable = 1'b1;
    @(negedge clk);
    fold_enable = 1'b1;

    // watermark: a merge drop newer than the originals turns replays into full records
    for (int k = 0; k < 8; k++) begin
      add_new(8);
    end
    add_idle(64);
    run("originals");
    @(negedge clk);
    drop_number = model_next - 17'd2;
    model_watermark = model_next - 17'd2;
    repeat (4) @(negedge clk);
    for (int k = 8; k >= 1; k--) begin
      add_replay(k, 0);
    end
    add_new(8);
    add_idle(40);
    add_replay(1, 0);
    run("watermark");

    // ACK level: a window of two, so older replays are out of window
    @(negedge clk);
    ack_seq = tx_seq - 12'd3;
    model_acked = tx_seq - 12'd3;
    repeat (4) @(negedge clk);
    for (int k = 4; k >= 1; k--) begin
      add_replay(k, 0);
    end
    run("acknowledged");
    @(negedge clk);
    ack_seq = tx_seq - 12'd1000;
    model_acked = tx_seq - 12'd1000;
    repeat (4) @(negedge clk);

    // skip one (analyzer lost a TLP), resynchronize ahead, link restart, framing error
    for (int round = 0; round < 20; round++) begin
      add_new(7);
      tx_seq++;
      add_new(7);
      add_idle(40);
      add_replay(1, 0);
      add_replay(3, 0);
      tx_seq += 12'($urandom_range(2, 40));
      add_new(6);
      add_idle(40);
      add_replay(1, 0);
      if (round % 5 == 0) begin
        add_dllp(8'h40);
        tx_seq = 12'd0;
        add_new(5);
      end
      if (round % 7 == 3) begin
        add(new_item(ITEM_BAD));
        add_new(5);
      end
    end
    run("skip, resync, restart");

    // a lost TLP leaves the entry of its number one lap of 4096 older, which must not fold
    begin
      Item original;
      bit [11:0] lap_seq;
      lap_seq = tx_seq;
      @(negedge clk);
      ack_seq = lap_seq - 12'd300;
      model_acked = lap_seq - 12'd300;
      repeat (4) @(negedge clk);
      add_new(5);
      original = sent[lap_seq];
      original.lcrc_ok = 1'b1;
      original.nullified = 1'b0;
      for (int k = 1; k <= 4097; k++) begin
        if (12'(tx_seq - lap_seq) % 256 == 0) begin
          tx_seq++;
        end else begin
          Item it;
          it = make_tlp(tx_seq, 5);
          add(it);
          sent[tx_seq] = it;
          tx_seq++;
        end
      end
      sent[lap_seq] = original;
      add_idle(40);
      add_replay(12'(tx_seq - lap_seq), 0);
      mark_counts();
      run("one lap after a lost TLP");
      check_counts("one lap after a lost TLP", 0, 0, 1);
    end

    // An InitFC1 after an end in the same beat cancels that end's write, so the identical
    // first TLP of the new link and a replay in its end beat find the entry not valid.
    begin
      Item first_link;
      Item second_link;
      set_ack(12'd4095);
      add_link_dllp(8'h40);
      add_align();
      first_link = add_good(12'd0, 5);
      add_link_dllp(8'h40);
      add_align();
      second_link = add_copy(first_link);
      void'(add_copy(second_link));
      add_align();
      void'(add_copy(second_link));
      add_idle(40);
      mark_counts();
      run("InitFC1 after an end");
      check_counts("InitFC1 after an end", 1, 0, 1);
    end

    // A resynchronizing TLP keeps its write through its own clear, but not through an InitFC1
    // later in its beat.
    begin
      Item ahead;
      Item second_link;
      Item bad;
      add_link_dllp(8'h40);
      add_align();
      void'(add_good(12'd4093, 5));
      bad = add_good(12'd4094, 5);
      bad.lcrc_ok = 1'b0;
      bad = add_good(12'd4095, 5);
      bad.lcrc_ok = 1'b0;
      add_align();
      ahead = add_good(12'd0, 5);
      add_link_dllp(8'h40);
      add_align();
      second_link = add_copy(ahead);
      void'(add_copy(second_link));
      add_align();
      void'(add_copy(second_link));
      add_idle(40);
      mark_counts();
      run("resync then InitFC1");
      check_counts("resync then InitFC1", 1, 0, 1);
    end

    // A clear in the beat after an end covers that end's write, which is still on its way: an
    // InitFC1, then a resynchronizing TLP.
    begin
      Item original;
      Item ahead;
      add_link_dllp(8'h40);
      add_align();
      original = add_good(12'd0, 5);
      add_idle(3);
      add_link_dllp(8'h40);
      add_align();
      void'(add_good(12'd1, 5));
      add_idle(40);
      void'(add_copy(original));
      add_idle(40);
      add_align();
      original = add_good(12'd2, 5);
      ahead = add_good(12'd5, 5);
      add_idle(40);
      void'(add_copy(original));
      void'(add_copy(ahead));
      add_idle(40);
      mark_counts();
      run("clear one beat after an end");
      check_counts("clear one beat after an end", 1, 0, 2);
    end

    // A lookup that left the pin before an InitFC1 completes as sampled and folds.
    begin
      Item original;
      add_link_dllp(8'h40);
      add_align();
      original = add_good(12'd0, 5);
      add_align();
      void'(add_copy(original));
      add_link_dllp(8'h40);
      void'(add_good(12'd0, 5));
      add_idle(40);
      mark_counts();
      run("replay in flight at a restart");
      check_counts("replay in flight at a restart", 1, 0, 0);
    end

    // A long candidate whose original is dropped before its end leaves writes a mismatch
    // record. The drop reaches the watermark before the STP decision, between the two
    // decisions, or after the end's decision.
    begin
      int folds = 0;
      int mismatches = 0;
      int full = 0;
      tx_seq = 12'd1;
      set_ack(12'd3000);
      add_link_dllp(8'h40);
      for (int round = 0; round < 30; round++) begin
        Item original;
        Item replay;
        int  delay;
        delay = $urandom_range(0, 23) - 3;
        add_align();
        original = add_good(tx_seq, 40);
        tx_seq++;
        add_idle(16);
        add_align();
        replay = make_tlp(original.seq, original.len);
        replay.payload = original.payload;
        replay.lcrc = original.lcrc;
        add_drop(original, replay, delay);
        add(replay);
        add_idle(40);
        if (delay <= 6) begin
          full++;
        end else if (delay <= 15) begin
          mismatches++;
        end else begin
          folds++;
        end
      end
      mark_counts();
      run("candidate drop");
      check_counts("candidate drop", folds, mismatches, full);
    end

    // Number blocks: DLLPs carry the counter up to a block edge, which a mix of new TLPs,
    // their replays, replays of older entries and DLLPs then crosses in beat t. Rounds 0 to 2
    // place the lookups at the clear: a write cancelled in t, a killed lookup in t + 1 and a
    // spared one in t + 2 (round 0), a lookup sampled in t - 1 and a killed one in t (round
    // 1), and a lookup of an old entry in t + 2 (round 2).
    tx_seq = next_expected;
    set_ack(tx_seq - 12'd1000);
    for (int round = 0; round < 10; round++) begin
      Item olds [$];
      Item news [$];
      int  distance;
      bit [1:0] block;
      olds.delete();
      news.delete();
      distance = (round == 0 || round == 1) ? 3 : (round == 2) ? 2 : $urandom_range(2, 24);
      for (int j = 0; j < 4; j++) begin
        olds.push_back(add_good(tx_seq, (round < 3) ? 5 : $urandom_range(5, 7)));
        tx_seq++;
      end
      while (32768 - int'(plan_next[14:0]) > distance) begin
        add_dllp(8'h80);
      end
      add_align();
      block = plan_next[16:15];
      case (round)
        0: begin
          news.push_back(add_good(tx_seq, 5));
          news.push_back(add_good(tx_seq + 12'd1, 5));
          tx_seq += 12'd2;
          void'(add_copy(olds[0]));
          void'(add_copy(news[1]));
        end
        1: begin
          void'(add_copy(olds[0]));
          add_link_dllp(8'h80);
          void'(add_copy(olds[1]));
        end
        2: begin
          news.push_back(add_good(tx_seq, 5));
          tx_seq++;
          void'(add_copy(olds[0]));
          void'(add_copy(olds[1]));
        end
        default: begin
          for (int k = 0; plan_next[16:15] == block || k < 8; k++) begin
            Item it;
            int  pick;
            pick = $urandom_range(0, 5);
            case (pick)
              0, 1: begin
                it = add_good(tx_seq, (pick == 0) ? 5 : $urandom_range(5, 7));
                tx_seq++;
                news.push_back(it);
                add_align();
                void'(add_copy(it));
              end
              2: begin
                it = add_good(tx_seq, 5);
                tx_seq++;
                news.push_back(it);
                void'(add_copy(it));
              end
              3: begin
                void'(add_copy(olds[$urandom_range(0, olds.size() - 1)]));
              end
              4: begin
                add_dllp(8'h80);
              end
              default: begin
                add_idle($urandom_range(1, 3));
              end
            endcase
          end
        end
      endcase
      if (plan_next[16:15] == block) begin
        $display("ERROR number block round %0d does not cross the block edge", round);
        errors++;
      end
      add_idle(40);
      foreach (olds[j]) begin
        void'(add_copy(olds[j]));
      end
      foreach (news[j]) begin
        void'(add_copy(news[j]));
        add_idle($urandom_range(0, 2));
      end
      add_idle(40);
      mark_counts();
      run("number block");
      case (round)
        0:       check_counts("number block round 0", 2, 0, 6);
        1:       check_counts("number block round 1", 1, 0, 5);
        2:       check_counts("number block round 2", 1, 0, 6);
        default: begin
        end
      endcase
    end
    $display("number blocks: %0d clears, %0d misses after one, %0d folds on spared writes (%0d looked up at it)",
             count_block_clear, count_block_miss, count_block_kept, count_block_spared);
    if (count_block_clear < 10 || count_block_miss == 0 || count_block_kept == 0 || count_block_spared == 0) begin
      $display("ERROR a number block case was never reached");
      errors++;
    end

    // random mix
    for (int k = 0; k < 3000; k++) begin
      case ($urandom_range(0, 9))
        0, 1, 2: add_new($urandom_range(0, 4) == 0 ? $urandom_range(10, 50) : $urandom_range(5, 8));
        3, 4, 5: add_replay($urandom_range(1, 12), ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0);
        6:       add_dllp(($urandom_range(0, 1) == 0) ? 8'h00 : 8'h80);
        7:       add_idle($urandom_range(1, 6));
        8:       add_bubbles(1);
        default: add_new(5);
      endcase
    end
    run("random mix");

    $display("lookups in flight at most %0d, %0d mismatches after a late drop", lookups_peak, count_late_drop);
    if (lookups_peak < 6) begin
      $display("ERROR never six lookups in flight");
      errors++;
    end
    if (count_fold == 0 || count_mismatch == 0 || count_short_full == 0 || count_same_beat == 0 ||
        count_late_drop == 0) begin
      $display("ERROR a case was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
