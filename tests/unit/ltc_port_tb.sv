// Unit bench of the partition: PCS traffic with replays against a wire-order model of the records.
`timescale 1ps / 1ps

module ltc_port_tb;

  localparam int CORE_HALF_PS = 444;
  localparam int PCLK_HALF_PS = 500;

  localparam int ITEM_TLP     = 0;
  localparam int ITEM_DLLP    = 1;
  localparam int ITEM_IDLE    = 2;
  localparam int ITEM_OS      = 3;          // pad the data block, then one ordered-set block
  localparam int ITEM_BAD     = 4;          // a DW that is no token, then an ordered-set block
  localparam int ITEM_ACK     = 5;          // the partner's ACK level moves, in a gap
  localparam int ITEM_DROP    = 6;          // the merge reports a drop, in a gap

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pclk_rst_n = 1'b0;

  always #(CORE_HALF_PS) core_clk = ~core_clk;
  always #(PCLK_HALF_PS) pclk = ~pclk;

  // DUT
  logic         link_active;
  logic         busy;
  logic         win_lookup_valid;
  logic [7:0]   win_lookup_seq;
  logic         win_write_valid;
  logic [7:0]   win_write_seq;
  logic [63:0]  win_write_data;
  logic [63:0]  win_read_data;
  logic [1:0]   rec_valid;
  logic [255:0] rec_data;
  logic [16:0]  rec_drop_number = '0;
  logic [47:0]  ts_value = '0;
  logic         ack_in_valid = 1'b0;
  logic [11:0]  ack_in_seq = '0;
  logic         ack_out_valid;
  logic [11:0]  ack_out_seq;
  logic         reg_port_enable = 1'b0;
  logic         reg_fold_enable = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [127:0] pcs_data = '0;
  logic         pcs_valid = 1'b0;
  logic         pcs_block = 1'b0;
  logic [1:0]   pcs_sync = 2'b01;
  logic [31:0]  scan_out;

  ltc_port dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .link_active      (link_active),
    .busy             (busy),
    .win_lookup_valid (win_lookup_valid),
    .win_lookup_seq   (win_lookup_seq),
    .win_write_valid  (win_write_valid),
    .win_write_seq    (win_write_seq),
    .win_write_data   (win_write_data),
    .win_read_data    (win_read_data),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_drop_number  (rec_drop_number),
    .ts_value         (ts_value),
    .ack_in_valid     (ack_in_valid),
    .ack_in_seq       (ack_in_seq),
    .ack_out_valid    (ack_out_valid),
    .ack_out_seq      (ack_out_seq),
    .reg_port_enable  (reg_port_enable),
    .reg_fold_enable  (reg_fold_enable),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .pclk             (pclk),
    .pclk_rst_n       (pclk_rst_n),
    .pcs_data         (pcs_data),
    .pcs_valid        (pcs_valid),
    .pcs_block        (pcs_block),
    .pcs_sync         (pcs_sync),
    .scan_in          (32'd0),
    .scan_out         (scan_out)
  );

  // TIMESTAMP
  always @(posedge core_clk) begin
    ts_value <= ts_value + 48'd1;
  end

  // WINDOW ROUND TRIP: spine at edges 1 and 4, SRAM latch at 2, read register at 3
  logic [63:0] window_memory [256];
  logic        lookup_spine_valid = 1'b0;
  logic [7:0]  lookup_spine_seq;
  logic        write_spine_valid = 1'b0;
  logic [7:0]  write_spine_seq;
  logic [63:0] write_spine_data;
  logic [63:0] sram_out;
  logic [63:0] read_register;
  logic [63:0] read_spine;

  always @(posedge core_clk) begin
    lookup_spine_valid <= win_lookup_valid;
    lookup_spine_seq   <= win_lookup_seq;
    write_spine_valid  <= win_write_valid;
    write_spine_seq    <= win_write_seq;
    write_spine_data   <= win_write_data;
    if (lookup_spine_valid) begin
      sram_out <= window_memory[lookup_spine_seq];
    end
    if (write_spine_valid) begin
      window_memory[write_spine_seq] <= write_spine_data;
    end
    read_register <= sram_out;
    read_spine    <= read_register;
  end

  assign win_read_data = read_spine;

  // CRC
  function automatic bit [31:0] crc32_byte(bit [31:0] state, bit [7:0] value);
    state = state ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      state = state[0] ? ((state >> 1) ^ 32'hEDB8_8320) : (state >> 1);
    end
    return state;
  endfunction

  function automatic bit [15:0] crc16_byte(bit [15:0] state, bit [7:0] value);
    state = state ^ {8'd0, value};
    for (int i = 0; i < 8; i++) begin
      state = state[0] ? ((state >> 1) ^ 16'hD008) : (state >> 1);
    end
    return state;
  endfunction

  // ITEMS
  class Item;
    int        kind;
    bit [11:0] seq;
    int        len;
    bit [31:0] payload [$];
    bit        bad_lcrc;
    bit        nullified;
    bit        corrupt;                      // payload changed on the wire, LCRC of the original
    bit [31:0] sent_lcrc;
    bit [31:0] dllp;
    bit        dllp_bad;
    int        idle;
    bit [11:0] ack;
    bit        drop_mid;                     // the merge reports a drop halfway through this TLP
    bit [16:0] drop;
    bit [16:0] number;
    int        start_beat;
    int        end_beat;
  endclass

  Item items [$];

  function automatic bit [31:0] tlp_lcrc(Item it);
    bit [31:0] state = 32'hFFFF_FFFF;
    state = crc32_byte(state, {4'h0, it.seq[11:8]});
    state = crc32_byte(state, it.seq[7:0]);
    foreach (it.payload[i]) begin
      for (int b = 0; b < 4; b++) begin
        state = crc32_byte(state, it.payload[i][8*b +: 8]);
      end
    end
    return ~state;
  endfunction

  function automatic bit [31:0] wire_lcrc(Item it);
    bit [31:0] lcrc = tlp_lcrc(it);
    if (it.corrupt) begin
      return it.sent_lcrc;
    end
    if (it.nullified) begin
      return ~lcrc;
    end
    return it.bad_lcrc ? lcrc ^ 32'h0000_0100 : lcrc;
  endfunction

  // PCS STREAM
  typedef struct {
    bit [127:0] data;
    bit [1:0]   sync;
    bit         block;
  } beat_t;

  beat_t     stream [$];
  bit [31:0] block_dws [$];

  function automatic void flush_block();
    count_data += 4;
    for (int b = 0; b < 4; b++) begin
      beat_t beat;
      beat.sync = 2'b10;
      beat.block = (b == 0);
      for (int d = 0; d < 4; d++) begin
        beat.data[32*d +: 32] = block_dws[4*b+d];
      end
      stream.push_back(beat);
    end
    block_dws.delete();
  endfunction

  function automatic int data_beat_index();
    return stream.size() + block_dws.size() / 4;
  endfunction

  function automatic void push_dw(bit [31:0] value);
    block_dws.push_back(value);
    if (block_dws.size() == 16) begin
      flush_block();
    end
  endfunction

  function automatic void os_block();
    while (block_dws.size() != 0) begin
      push_dw(32'd0);
    end
    for (int b = 0; b < 4; b++) begin
      beat_t beat;
      beat.sync = 2'b01;
      beat.block = (b == 0);
      beat.data = {8{16'h4A4A}};
      stream.push_back(beat);
    end
  endfunction

  function automatic void emit_item(Item it);
    case (it.kind)
      ITEM_TLP: begin
        bit [3:0]  fcrc = 4'($urandom());
        bit [10:0] len = 11'(it.len);
        bit [31:0] lcrc = tlp_lcrc(it);
        it.start_beat = data_beat_index();
        push_dw({it.seq[7:0], fcrc, it.seq[11:8], ^{len, fcrc}, len[10:4], len[3:0], 4'hF});
        foreach (it.payload[i]) begin
          push_dw(it.payload[i]);
        end

        // An LCRC in DW 3 leaves the framer with the next beat, which may hold EDB
        it.end_beat = data_beat_index() + (block_dws.size() % 4 == 3 ? 1 : 0);
        push_dw(wire_lcrc(it));
        if (it.nullified) begin
          push_dw(32'hC0C0_C0C0);
        end
      end
      ITEM_DLLP: begin
        bit [15:0] state = 16'hFFFF;
        for (int b = 0; b < 4; b++) begin
          state = crc16_byte(state, it.dllp[8*b +: 8]);
        end
        state = ~state;
        if (it.dllp_bad) begin
          state = state ^ 16'h0001;
        end
        push_dw({it.dllp[15:0], 16'hACF0});
        push_dw({state, it.dllp[31:16]});
      end
      ITEM_IDLE: begin
        for (int i = 0; i < it.idle; i++) begin
          push_dw(32'd0);
        end
      end
      ITEM_OS: begin
        os_block();
      end
      ITEM_BAD: begin
        push_dw(32'h1234_5678);
        os_block();
      end
      default: begin
        it.start_beat = data_beat_index();
      end
    endcase
  endfunction

  // GENERATOR AND MODEL STATE
  // The generator keeps its own copy of the tracker rules, so it only offers replays whose
  // fold decision does not depend on the cycle a beat reaches the tracker.
  typedef struct {
    bit [31:0] lcrc;
    bit [10:0] len;
    bit [3:0]  upper;
    bit [16:0] number;
  } entry_t;

  typedef struct {
    bit [127:0] record;
    bit         exact;
  } expect_t;

  bit [11:0] tx_seq;
  bit [11:0] model_expected;
  bit        model_synced;
  bit [11:0] model_acked;
  bit        model_valid [256];
  entry_t    model_entry [256];
  int        model_entry_end [256];
  Item       sent [bit [11:0]];
  bit [16:0] model_next;
  bit [16:0] model_watermark;
  bit        fold_enable_model;
  expect_t   expected [$];
  bit [11:0] model_ack_out;
  bit        model_ack_out_valid;
  int        count_tlp;
  int        count_dllp;
  int        count_fold;
  int        count_mismatch;
  int        count_lcrc;
  int        count_loss;
  int        count_restart;
  int        count_data;
  int        count_short_full;
  int        count_full_replay;
  int        count_block_clear;

  function automatic bit [127:0] record(bit [3:0] kind, bit [16:0] number, bit [7:0] flags, bit [95:0] payload);
    return {kind, 3'b000, number, flags, payload};
  endfunction

  function automatic void expect_record(bit [127:0] r);
    expect_t e;
    e.record = r;
    e.exact = 1'b1;
    expected.push_back(e);
  endfunction

  function automatic bit in_window(bit [11:0] s);
    int distance = 12'(model_expected - s);
    int gap = 12'(model_expected - 12'd1 - model_acked);
    int bound = (gap < 256) ? gap : 256;
    return model_synced && distance >= 1 && distance <= bound;
  endfunction

  function automatic void clear_valid();
    for (int i = 0; i < 256; i++) begin
      model_valid[i] = 1'b0;
    end
  endfunction

  function automatic bit newer(bit [16:0] number, bit [16:0] mark);
    int age = 17'(number - mark);
    return age >= 1 && age <= 65535;
  endfunction

  // Every valid bit is cleared, after the ends of the beat, when its numbers enter a new block.
  function automatic void allocate(int numbers);
    bit [16:0] old_next = model_next;
    model_next = model_next + 17'(numbers);
    if (model_next[15] != old_next[15]) begin
      clear_valid();
      count_block_clear++;
    end
  endfunction

  function automatic void model_tlp(Item it);
    bit [16:0] first = model_next;
    bit [1:0]  klass;
    bit        own_bad = (it.bad_lcrc || it.corrupt) && !it.nullified;
    bit        good = !own_bad && !it.nullified;
    bit [31:0] lcrc = wire_lcrc(it);
    bit        full = 1'b1;
    int        beats = it.end_beat - it.start_beat;
    bit [16:0] end_watermark = it.drop_mid ? it.drop : model_watermark;
    allocate((it.len + 2) / 3);
    it.number = first;
    count_tlp++;
    if (own_bad) begin
      count_lcrc++;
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

    if (klass == 2'd1 && fold_enable_model && model_valid[it.seq[7:0]]) begin
      entry_t e = model_entry[it.seq[7:0]];
      if (e.len == 11'(it.len) && e.upper == it.seq[11:8] && newer(e.number, model_watermark)) begin
        bit match = (e.lcrc == lcrc);
        if (match && good && (beats <= 5 || newer(e.number, end_watermark))) begin
          expect_record(record(4'd4, first, 8'd0, {48'd0, 8'd0, it.seq, 11'(it.len), e.number}));
          count_fold++;
          full = 1'b0;
        end else if (beats <= 5) begin
          count_short_full++;
        end else if (beats >= 8) begin
          expect_record(record(4'd5, first, {5'd0, it.nullified, own_bad, !match},
                               {48'd0, 8'd0, it.seq, 11'(it.len), e.number}));
          count_mismatch++;
          full = 1'b0;
        end
      end
    end

    model_watermark = end_watermark;

    if (full) begin
      int received = it.len - 2;
      count_full_replay += (klass == 2'd1);
      expect_record(record(4'd1, first, {6'd0, klass}, {48'd0, 4'd0, it.seq, it.payload[0]}));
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
          flags[3] = own_bad;
          flags[4] = it.nullified;
        end
        expect_record(record(4'd2, first + 17'(1 + g), flags, payload));
      end
    end

    // end of the TLP
    if (good) begin
      bit writes = 1'b0;
      if (!model_synced) begin
        model_synced = 1'b1;
        writes = 1'b1;
      end else if (klass == 2'd0) begin
        if (it.seq == model_expected + 12'd1) begin
          model_valid[model_expected[7:0]] = 1'b0;
        end
        writes = 1'b1;
      end else if (klass == 2'd2 && 12'(it.seq - model_expected) >= 2 && 12'(it.seq - model_expected) < 2048) begin
        clear_valid();
        writes = 1'b1;
      end
      if (writes) begin
        model_expected = it.seq + 12'd1;
        model_valid[it.seq[7:0]] = 1'b1;
        model_entry[it.seq[7:0]] = '{lcrc: lcrc, len: 11'(it.len), upper: it.seq[11:8],
                                     number: first};
        model_entry_end[it.seq[7:0]] = it.end_beat;
      end
    end
  endfunction

  function automatic void model_item(Item it);
    case (it.kind)
      ITEM_TLP: begin
        model_tlp(it);
      end
      ITEM_DLLP: begin
        expect_record(record(4'd3, model_next, {7'd0, it.dllp_bad}, {16'd0, 48'd0, it.dllp}));
        allocate(1);
        count_dllp++;
        if (!it.dllp_bad) begin
          if (it.dllp[7:0] == 8'h00 || it.dllp[7:0] == 8'h10) begin
            model_ack_out = {it.dllp[19:16], it.dllp[31:24]};
            model_ack_out_valid = 1'b1;
          end
          if (it.dllp[7:0] == 8'h40 || it.dllp[7:0] == 8'h50 || it.dllp[7:0] == 8'h60) begin
            model_synced = 1'b0;
            clear_valid();
            count_restart++;
          end
        end
      end
      ITEM_BAD: begin
        expect_record(record(4'd6, model_next - 17'd1, 8'd2, 96'd0));
        model_synced = 1'b0;
        clear_valid();
        count_loss++;
      end
      ITEM_ACK: begin
        model_acked = it.ack;
      end
      ITEM_DROP: begin
        model_watermark = it.drop;
      end
      default: begin
      end
    endcase
  endfunction

  // TRAFFIC
  function automatic Item new_item(int kind);
    Item it = new();
    it.kind = kind;
    return it;
  endfunction

  function automatic void add(Item it);
    emit_item(it);
    model_item(it);
    items.push_back(it);
  endfunction

  function automatic Item make_tlp(bit [11:0] seq, int len);
    Item it = new_item(ITEM_TLP);
    it.seq = seq;
    it.len = len;
    for (int i = 0; i < len - 2; i++) begin
      it.payload.push_back($urandom());
    end
    return it;
  endfunction

  function automatic void add_idle(int dws);
    Item it = new_item(ITEM_IDLE);
    it.idle = dws;
    add(it);
  endfunction

  function automatic void add_dllp(bit [31:0] value, bit bad);
    Item it = new_item(ITEM_DLLP);
    it.dllp = value;
    it.dllp_bad = bad;
    add(it);
  endfunction

  function automatic int random_len();
    case ($urandom_range(0, 9))
      0:       return $urandom_range(40, 140);
      1, 2:    return $urandom_range(10, 30);
      default: return $urandom_range(5, 9);
    endcase
  endfunction

  function automatic void add_new_tlp(bit skip);
    Item it;
    if (skip) begin
      tx_seq++;
    end
    it = make_tlp(tx_seq, random_len());
    case ($urandom_range(0, 19))
      0:       it.bad_lcrc = 1'b1;
      1:       it.nullified = 1'b1;
      default: begin
      end
    endcase
    add(it);
    if (!it.nullified) begin
      sent[tx_seq] = it;
    end
    tx_seq++;
  endfunction

  // A replay waits until its entry is in the SRAM. A mismatch must be clearly short or long.
  function automatic bit add_replay();
    bit [11:0] candidates [$];
    bit [11:0] s;
    Item       original;
    Item       it;
    int        here = data_beat_index();
    for (int d = 1; d <= 40; d++) begin
      bit [11:0] c = model_expected - 12'(d);
      if (in_window(c) && sent.exists(c) && model_valid[c[7:0]] && here > model_entry_end[c[7:0]] + 12) begin
        candidates.push_back(c);
      end
    end
    if (candidates.size() == 0) begin
      return 1'b0;
    end
    s = candidates[$urandom_range(0, candidates.size() - 1)];
    original = sent[s];
    it = make_tlp(s, original.len);
    it.payload = original.payload;
    if ($urandom_range(0, 3) == 0) begin
      int pos = block_dws.size() % 4;
      int beats = (pos + original.len - 1) / 4;
      if (beats <= 5 || beats >= 8) begin
        case ($urandom_range(0, 3))
          0:       it.payload[0] = it.payload[0] ^ 32'h0000_0001;
          1:       it.bad_lcrc = 1'b1;
          2: begin
            it.corrupt = 1'b1;
            it.sent_lcrc = tlp_lcrc(original);
            it.payload[$] = it.payload[$] ^ 32'h0100_0000;
          end
          default: it.nullified = 1'b1;
        endcase
      end
    end
    add(it);
    return 1'b1;
  endfunction

  function automatic void move_ack(bit [11:0] level);
    Item it = new_item(ITEM_ACK);
    it.ack = level;
    add_idle(64);
    add(it);
    add_idle(64);
  endfunction

  // A new stream starts after a reset or a disable: the tracker is unsynchronized, and the
  // numbering restarts only after a reset.
  function automatic void restart_model(bit renumber);
    model_synced = 1'b0;
    clear_valid();
    sent.delete();
    items.delete();
    stream.delete();
    block_dws.delete();
    expected.delete();
    if (renumber) begin
      model_next = 17'd1;
      model_watermark = 17'd0;
      count_tlp = 0;
      count_dllp = 0;
      count_fold = 0;
      count_mismatch = 0;
      count_lcrc = 0;
      count_loss = 0;
      count_restart = 0;
      count_data = 0;
      model_ack_out_valid = 1'b0;
    end
  endfunction

  function automatic void build_traffic(int count);
    os_block();
    os_block();
    for (int k = 0; k < count; k++) begin
      int pick = $urandom_range(0, 99);
      if (pick < 40) begin
        add_new_tlp(1'b0);
      end else if (pick < 62) begin
        if (!add_replay()) begin
          add_new_tlp(1'b0);
        end
      end else if (pick < 75) begin
        bit [11:0] s = model_synced ? model_expected - 12'd1 : 12'd0;
        add_dllp({s[7:0], 4'd0, s[11:8], 8'd0, ($urandom_range(0, 1) == 0) ? 8'h00 : 8'h10}, $urandom_range(0, 15) == 0);
      end else if (pick < 82) begin
        add_dllp({$urandom(), 8'h80} , 1'b0);
      end else if (pick < 88) begin
        add_idle($urandom_range(1, 12));
      end else if (pick < 91) begin
        move_ack(model_expected - 12'($urandom_range(1, 300)));
      end else if (pick < 93) begin
        add_new_tlp(1'b1);
      end else if (pick < 94) begin
        tx_seq = tx_seq + 12'($urandom_range(2, 900));
        add_new_tlp(1'b0);
      end else if (pick < 95) begin
        add_dllp({24'd0, 8'h40}, 1'b0);
        tx_seq = 12'd0;
      end else if (pick < 96) begin
        add(new_item(ITEM_BAD));
      end else begin
        add_idle($urandom_range(20, 40));
      end
    end
    add_idle(32);
    while (block_dws.size() != 0) begin
      push_dw(32'd0);
    end
  endfunction

  // PCS DRIVER
  // An ACK level moves eight pclk cycles after the PCS sees its place in the stream, which
  // puts it in the middle of the 16-beat gaps around it at the tracker.
  // A drop reaches rec_drop_number when the PCS sees its place in the stream, or halfway through
  // its TLP, far from both decisions of that TLP.
  task automatic drive_stream(int stop_after);
    int ack_at [$];
    bit [11:0] ack_level [$];
    bit [16:0] drop_at [int];
    foreach (items[n]) begin
      if (items[n].kind == ITEM_ACK) begin
        ack_at.push_back(items[n].start_beat);
        ack_level.push_back(items[n].ack);
      end
      if (items[n].kind == ITEM_DROP) begin
        drop_at[items[n].start_beat] = items[n].drop;
      end
      if (items[n].kind == ITEM_TLP && items[n].drop_mid) begin
        drop_at[(items[n].start_beat + items[n].end_beat) / 2] = items[n].drop;
      end
    end
    foreach (stream[b]) begin
      if (b == stop_after) begin
        break;
      end
      @(posedge pclk);
      pcs_valid <= 1'b1;
      pcs_data <= stream[b].data;
      pcs_sync <= stream[b].sync;
      pcs_block <= stream[b].block;
      if (drop_at.exists(b)) begin
        rec_drop_number <= drop_at[b];
      end
      if (ack_at.size() != 0 && ack_at[0] == b) begin
        bit [11:0] level = ack_level.pop_front();
        void'(ack_at.pop_front());
        fork
          begin
            repeat (8) @(posedge pclk);
            ack_in_seq <= level;
            ack_in_valid <= 1'b1;
          end
        join_none
      end
    end
    @(posedge pclk);
    pcs_valid <= 1'b0;
  endtask

  // CHECKER
  int        errors = 0;
  int        received = 0;
  bit [47:0] last_ts = '0;

  function automatic void check_record(bit [127:0] r);
    bit [127:0] mask = '1;
    bit [47:0]  ts;
    expect_t    e;
    received++;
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
    if ((r & mask) != (e.record & mask)) begin
      $display("ERROR record %0d: %h, expected %h", received, r, e.record);
      errors++;
    end
  endfunction

  bit checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking && rec_valid[0]) begin
      check_record(rec_data[127:0]);
    end
    if (checking && rec_valid[1]) begin
      check_record(rec_data[255:128]);
    end
  end

  // REGISTER ACCESS
  task automatic register_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    @(posedge core_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    while (!reg_ack) begin
      @(posedge core_clk);
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack) begin
      @(posedge core_clk);
    end
  endtask

  task automatic expect_register(bit [7:0] addr, bit [31:0] value, string name);
    bit [31:0] rdata;
    register_access(1'b0, addr, 32'd0, rdata);
    if (rdata != value) begin
      $display("ERROR %s reads %0d (%h), expected %0d", name, rdata, rdata, value);
      errors++;
    end
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      quiet = busy ? 0 : quiet + 1;
    end
  endtask

  // Each run of ordered-set beats reaches the framer as one marker.
  function automatic int os_runs();
    int runs = 0;
    foreach (stream[b]) begin
      if (stream[b].sync == 2'b01 && (b == 0 || stream[b-1].sync != 2'b01)) begin
        runs++;
      end
    end
    return runs;
  endfunction

  task automatic check_counters(string name);
    expect_register(8'h0C, count_tlp, {name, " TLP_COUNT"});
    expect_register(8'h10, count_dllp, {name, " DLLP_COUNT"});
    expect_register(8'h14, count_fold, {name, " FOLD_COUNT"});
    expect_register(8'h18, count_mismatch, {name, " MISMATCH_COUNT"});
    expect_register(8'h1C, 0, {name, " DROP_COUNT"});
    expect_register(8'h20, count_lcrc, {name, " LCRC_ERROR_COUNT"});
    expect_register(8'h24, count_loss, {name, " FRAMING_LOSS_COUNT"});
    expect_register(8'h28, count_restart, {name, " LINK_RESTART_COUNT"});
    expect_register(8'h34, model_next, {name, " NEXT_RECORD"});
    expect_register(8'h38, count_data, {name, " DATA_BEAT_COUNT"});
    expect_register(8'h3C, os_runs(), {name, " OS_MARKER_COUNT"});
    if (model_synced) begin
      expect_register(8'h04, model_expected, {name, " NEXT_EXPECTED"});
    end
    if (ack_out_valid != model_ack_out_valid || (model_ack_out_valid && ack_out_seq != model_ack_out)) begin
      $display("ERROR %s ack_out %b %0d, expected %b %0d", name, ack_out_valid, ack_out_seq,
               model_ack_out_valid, model_ack_out);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("ERROR %s: %0d records missing, first %h", name, expected.size(), expected[0].record);
      errors++;
    end
  endtask

  initial begin
    bit [31:0] value;
    fork
      begin
        #20ms;
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // resets, then enable
    #50ns;
    core_rst_n = 1'b1;
    pclk_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    reg_port_enable <= 1'b1;
    fold_enable_model = 1'b1;
    repeat (60) @(posedge core_clk);

    // registers
    register_access(1'b1, 8'h2C, 32'hA5A5_0F0F, value);
    expect_register(8'h2C, 32'hA5A5_0F0F, "SCRATCH");
    expect_register(8'h40, 32'd0, "unmapped");
    expect_register(8'h34, 32'd1, "NEXT_RECORD after reset");

    // traffic with replays
    tx_seq = 12'd100;
    model_acked = 12'd0;
    restart_model(1'b1);
    build_traffic(1500);
    checking = 1'b1;
    drive_stream(-1);
    wait_idle();
    check_counters("traffic");
    $display("traffic: %0d beats, %0d records, %0d folds, %0d mismatches, %0d short candidates recorded in full",
             stream.size(), received, count_fold, count_mismatch, count_short_full);

    // pclk reset in mid-traffic: formatted records are kept, numbering and counters restart
    restart_model(1'b0);
    build_traffic(400);
    checking = 1'b0;
    fork
      drive_stream(stream.size() / 2);
    join
    pclk_rst_n = 1'b0;
    register_access(1'b0, 8'h34, 32'd0, value);
    #50ns;
    expect_register(8'h34, 32'd1, "NEXT_RECORD in pclk reset");
    expect_register(8'h0C, 32'd0, "TLP_COUNT in pclk reset");
    register_access(1'b1, 8'h2C, 32'h1234_5678, value);
    expect_register(8'h2C, 32'd0, "SCRATCH written in pclk reset");
    @(posedge pclk);
    pclk_rst_n <= 1'b1;
    @(posedge core_clk);
    register_access(1'b0, 8'h00, 32'd0, value);
    if (value[1]) begin
      $display("ERROR tracker synchronized after pclk reset");
      errors++;
    end
    wait_idle();
    restart_model(1'b1);
    build_traffic(600);
    checking = 1'b1;
    drive_stream(-1);
    wait_idle();
    check_counters("after pclk reset");
    $display("after pclk reset: %0d beats, %0d folds, %0d mismatches, %0d errors so far", stream.size(), count_fold,
             count_mismatch, errors);

    // disable and enable in mid-traffic: numbering goes on from where it stopped
    restart_model(1'b0);
    build_traffic(400);
    checking = 1'b0;
    drive_stream(stream.size() / 3);
    reg_port_enable <= 1'b0;
    repeat (60) @(posedge core_clk);
    reg_port_enable <= 1'b1;
    wait_idle();
    register_access(1'b0, 8'h34, 32'd0, value);
    restart_model(1'b0);
    model_next = value[16:0];
    count_tlp = 0;
    count_dllp = 0;
    count_fold = 0;
    count_mismatch = 0;
    count_lcrc = 0;
    count_loss = 0;
    count_restart = 0;
    count_data = 0;
    for (int a = 8'h0C; a <= 8'h3C; a += 4) begin
      register_access(1'b1, 8'(a), 32'd0, value);
    end
    build_traffic(600);
    checking = 1'b1;
    drive_stream(-1);
    wait_idle();
    check_counters("after enable");
    $display("after enable: %0d beats, %0d folds, %0d mismatches, %0d errors so far", stream.size(), count_fold,
             count_mismatch, errors);

    // core reset in mid-traffic, and an access in the first cycle after release
    restart_model(1'b0);
    build_traffic(300);
    checking = 1'b0;
    drive_stream(stream.size() / 2);
    core_rst_n = 1'b0;
    #50ns;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 8'h34;
    while (!reg_ack) begin
      @(posedge core_clk);
    end
    if (reg_rdata != 32'd1) begin
      $display("ERROR NEXT_RECORD %0d in the first access after core reset", reg_rdata);
      errors++;
    end
    reg_req <= 1'b0;
    while (reg_ack) begin
      @(posedge core_clk);
    end
    wait_idle();
    model_acked = ack_in_seq;
    restart_model(1'b1);
    build_traffic(400);
    checking = 1'b1;
    drive_stream(-1);
    wait_idle();
    check_counters("after core reset");
    $display("after core reset: %0d beats, %0d folds, %0d mismatches, %0d errors so far", stream.size(), count_fold,
             count_mismatch, errors);

    // Drops against long candidates, then a number block edge crossed while entries are valid.
    // A pclk reset restarts the numbering, so the block edge is 32767 numbers away.
    pclk_rst_n = 1'b0;
    #50ns;
    @(posedge pclk);
    pclk_rst_n <= 1'b1;
    wait_idle();
    restart_model(1'b1);
    count_full_replay = 0;
    count_block_clear = 0;
    begin
      Item originals [$];
      Item olds [$];
      Item news [$];
      Item it;
      os_block();
      os_block();
      tx_seq = 12'd100;
      add(make_tlp(tx_seq, 8));
      tx_seq++;
      move_ack(12'(tx_seq - 12'd400));

      // the original is dropped halfway through a long replay, before a replay, or not at all
      for (int k = 0; k < 3; k++) begin
        originals.push_back(make_tlp(tx_seq, 140));
        add(originals[k]);
        sent[tx_seq] = originals[k];
        tx_seq++;
        add_idle(64);
        if (k == 1) begin
          Item drop = new_item(ITEM_DROP);
          drop.drop = originals[k].number;
          add(drop);
          add_idle(64);
        end
        it = make_tlp(originals[k].seq, 140);
        it.payload = originals[k].payload;
        if (k == 0) begin
          it.drop_mid = 1'b1;
          it.drop = originals[k].number;
        end
        add(it);
        add_idle(64);
      end
      if (count_mismatch != 1 || count_fold != 1 || count_full_replay != 1) begin
        $display("ERROR drop cases give %0d mismatches, %0d folds, %0d replays in full, expected one of each",
                 count_mismatch, count_fold, count_full_replay);
        errors++;
      end

      // Entries written before the block edge do not fold after it, those after it do. Five
      // numbers before the edge, the third new TLP's STP crosses it.
      for (int k = 0; k < 4; k++) begin
        olds.push_back(make_tlp(tx_seq, 5));
        add(olds[k]);
        tx_seq++;
      end
      while (32768 - int'(model_next[14:0]) > 5) begin
        add_dllp({$urandom(), 8'h80}, 1'b0);
      end
      for (int k = 0; k < 4; k++) begin
        news.push_back(make_tlp(tx_seq, 5));
        add(news[k]);
        tx_seq++;
      end
      add_idle(64);
      foreach (olds[k]) begin
        it = make_tlp(olds[k].seq, 5);
        it.payload = olds[k].payload;
        add(it);
      end
      foreach (news[k]) begin
        it = make_tlp(news[k].seq, 5);
        it.payload = news[k].payload;
        add(it);
      end
      add_idle(32);
      while (block_dws.size() != 0) begin
        push_dw(32'd0);
      end
      if (count_block_clear != 1 || count_full_replay != 7 || count_fold != 3) begin
        $display("ERROR block edge gives %0d clears, %0d replays in full, %0d folds", count_block_clear,
                 count_full_replay, count_fold);
        errors++;
      end
    end
    checking = 1'b1;
    drive_stream(-1);
    wait_idle();
    check_counters("drops and number block");
    expect_register(8'h30, model_watermark, "WATERMARK");
    $display("drops and number block: %0d beats, %0d folds, %0d mismatches, %0d replays in full, %0d errors so far",
             stream.size(), count_fold, count_mismatch, count_full_replay, errors);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
