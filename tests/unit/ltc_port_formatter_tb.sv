// Unit bench of the record formatter: numbering, number blocks, record layouts, record FIFO and watermark.
`timescale 1ns / 1ps

module ltc_port_formatter_tb;

  localparam int HOLD = 8;
  localparam int ITEM_TLP  = 0;
  localparam int ITEM_DLLP = 1;
  localparam int ITEM_IDLE = 2;
  localparam int ITEM_BAD  = 3;
  localparam int DECIDE_RECORD    = 0;
  localparam int DECIDE_FOLD      = 1;
  localparam int DECIDE_CANDIDATE = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic restart = 1'b0;
  logic flush = 1'b0;

  always #0.4445 clk = ~clk;

  // DUT
  logic         alloc_valid = 1'b0;
  logic [1:0]   alloc_dllp_valid = '0;
  logic         alloc_start = 1'b0;
  logic [10:0]  alloc_len = '0;
  logic [16:0]  alloc_base;
  logic [16:0]  alloc_first;
  logic         block_entered;
  logic [2:0]   beat_next_cont_count = '0;
  logic         beat_next_end = 1'b0;
  logic [127:0] beat_dw = '0;
  logic [2:0]   beat_cont_count = '0;
  logic         beat_end = 1'b0;
  logic         beat_end_lcrc_ok = 1'b0;
  logic         beat_end_nullified = 1'b0;
  logic         beat_end_cut = 1'b0;
  logic         beat_end_match = 1'b0;
  logic         beat_end_newer = 1'b0;
  logic [1:0]   beat_dllp_valid = '0;
  logic [1:0]   beat_dllp_crc_ok = '0;
  logic         beat_loss = 1'b0;
  logic         beat_start = 1'b0;
  logic [11:0]  beat_start_seq = '0;
  logic [10:0]  beat_start_len = '0;
  logic [1:0]   beat_start_count = '0;
  logic [1:0]   beat_start_class = '0;
  logic         beat_start_fold = 1'b0;
  logic         beat_start_candidate = 1'b0;
  logic [16:0]  beat_start_target = '0;
  logic [16:0]  beat_base = '0;
  logic [16:0]  beat_first = '0;
  logic [47:0]  ts_value = '0;
  logic [16:0]  drop_number = '0;
  logic [16:0]  watermark;
  logic [16:0]  next_record;
  logic [1:0]   rec_valid;
  logic [255:0] rec_data;
  logic [1:0]   fold_count;
  logic         mismatch_count;
  logic [2:0]   drop_count;
  logic         busy;

  ltc_port_formatter dut (.*);

  // BEATS AS THE FRAMER REPORTS THEM
  typedef struct {
    bit         valid;
    bit [2:0]   cont_count;
    bit [127:0] cont_dw;
    bit         end_flag;
    bit         end_lcrc_ok;
    bit         end_nullified;
    bit         end_cut;
    bit         end_match;
    bit         end_newer;
    bit [1:0]   dllp_valid;
    bit [63:0]  dllp_data;
    bit [1:0]   dllp_crc_ok;
    bit         loss;
    bit         start;
    bit [11:0]  start_seq;
    bit [10:0]  start_len;
    bit [1:0]   start_count;
    bit [95:0]  start_dw;
    bit [1:0]   start_class;
    bit         start_fold;
    bit         start_candidate;
    bit [16:0]  start_target;
  } beat_t;

  class Item;
    int        kind;
    int        len;
    bit [11:0] seq;
    bit [31:0] payload [$];
    bit        lcrc_ok;
    bit        nullified;
    bit        match;
    bit        newer;              // a candidate's original still newer than the watermark at its end
    bit [1:0]  klass;
    int        decision;
    bit [16:0] target;
    bit [31:0] dllp;
    bit        crc_ok;
    int        idle;
    int        cut_after;          // payload DWs before an ordered-set beat cuts the TLP; -1 none
    int        start_beat;
    int        end_beat;
  endclass

  Item   items [$];
  beat_t beats [$];

  // EXPECTED RECORDS
  typedef struct {
    bit [127:0] record;
    bit         has_ts;
    int         ts_low;
    int         ts_high;
  } expect_t;

  expect_t expected [$];
  int      errors = 0;
  int      fold_total = 0;
  int      mismatch_total = 0;

  // PACKER
  int    beat_limit;
  beat_t packing;
  int    packing_dws;
  int    packing_starter;          // item whose STP is in the beat, -1 none
  int    in_progress;              // item whose TLP continues into the beat, -1 none
  int    packing_dllps;
  int    packing_payload;          // DWs the holding buffer carries packed, at most four

  function automatic void open_beat();
    packing = '{default: 0};
    packing.valid = 1'b1;
    packing_dws = 0;
    packing_starter = -1;
    packing_dllps = 0;
    packing_payload = 0;
  endfunction

  function automatic void close_beat();
    beats.push_back(packing);
    if (packing_starter >= 0) begin
      in_progress = packing_starter;
    end
    open_beat();
  endfunction

  function automatic void room_for(int dws);
    if (packing_dws + dws > beat_limit) begin
      close_beat();
    end
  endfunction

  function automatic void pack_items();
    in_progress = -1;
    open_beat();
    foreach (items[n]) begin
      Item it = items[n];
      case (it.kind)
        ITEM_TLP: begin
          int delivered;
          room_for(1);
          if (packing_payload == 4) begin
            close_beat();
          end
          packing.start = 1'b1;
          packing.start_seq = it.seq;
          packing.start_len = 11'(it.len);
          packing.start_class = it.klass;
          packing.start_fold = (it.decision == DECIDE_FOLD);
          packing.start_candidate = (it.decision == DECIDE_CANDIDATE);
          packing.start_target = it.target;
          packing_starter = n;
          it.start_beat = beats.size();
          packing_dws++;
          delivered = (it.cut_after >= 0) ? it.cut_after : it.len - 2;
          for (int i = 0; i < delivered; i++) begin
            if (packing_dws == beat_limit || packing_payload == 4) begin
              close_beat();
            end
            if (packing_starter == n) begin
              if (packing.start_count == 2'd3) begin
                close_beat();
              end
            end
            if (packing_starter == n) begin
              packing.start_dw[32*packing.start_count +: 32] = it.payload[i];
              packing.start_count++;
              packing_payload++;
            end else begin
              if (packing.cont_count == 3'd3 && beat_limit > 4) begin
                close_beat();
              end
              packing.cont_dw[32*packing.cont_count +: 32] = it.payload[i];
              packing.cont_count++;
              packing_payload++;
            end
            packing_dws++;
          end
          if (it.cut_after >= 0) begin
            // ordered-set beat inside the TLP
            if (packing_dws != 0) begin
              close_beat();
            end
            packing.end_flag = 1'b1;
            packing.end_cut = 1'b1;
            packing.loss = 1'b1;
            it.end_beat = beats.size();
            close_beat();
          end else begin
            if (packing_dws == beat_limit || packing_starter == n) begin
              close_beat();
            end
            packing.end_flag = 1'b1;
            packing.end_lcrc_ok = it.lcrc_ok;
            packing.end_nullified = it.nullified;
            packing.end_match = it.match;
            packing.end_newer = it.newer;
            it.end_beat = beats.size();
            packing_dws++;
          end
          in_progress = -1;
        end
        ITEM_DLLP: begin
          if (packing_dllps == 2 || packing_payload == 4) begin
            close_beat();
          end
          room_for(2);
          packing_payload++;
          packing.dllp_valid[packing_dllps] = 1'b1;
          packing.dllp_data[32*packing_dllps +: 32] = it.dllp;
          packing.dllp_crc_ok[packing_dllps] = it.crc_ok;
          packing_dllps++;
          packing_dws += 2;
          it.end_beat = beats.size();
        end
        ITEM_IDLE: begin
          for (int i = 0; i < it.idle; i++) begin
            room_for(1);
            packing_dws++;
          end
        end
        default: begin
          room_for(1);
          packing.loss = 1'b1;
          it.end_beat = beats.size();
          close_beat();
        end
      endcase
    end
    if (packing_dws != 0) begin
      close_beat();
    end
  endfunction

  // RECORD MODEL
  function automatic bit [127:0] record(bit [3:0] kind, bit [16:0] number, bit [7:0] flags, bit [95:0] payload);
    return {kind, 3'b000, number, flags, payload};
  endfunction

  function automatic void expect_record(bit [127:0] r, bit has_ts, int low, int high);
    expect_t e;
    e.record = r;
    e.has_ts = has_ts;
    e.ts_low = low + HOLD;
    e.ts_high = high + HOLD;
    expected.push_back(e);
  endfunction

  function automatic void model_items();
    bit [16:0] next = 17'd1;
    foreach (items[n]) begin
      Item it = items[n];
      case (it.kind)
        ITEM_TLP: begin
          bit [16:0] first = next;
          bit        cut = (it.cut_after >= 0);
          int        received = cut ? it.cut_after : it.len - 2;
          bit        good = it.lcrc_ok & !it.nullified & !cut;
          bit        bad = !it.lcrc_ok & !it.nullified & !cut;
          next = next + 17'((it.len + 2) / 3);
          if (it.decision == DECIDE_FOLD) begin
            expect_record(record(4'd4, first, 8'd0, {48'd0, 8'd0, it.seq, 11'(it.len), it.target}), 1'b1,
                          it.start_beat, it.start_beat);
            fold_total++;
          end else if (it.decision == DECIDE_CANDIDATE) begin
            if (it.match & it.newer & good) begin
              expect_record(record(4'd4, first, 8'd0, {48'd0, 8'd0, it.seq, 11'(it.len), it.target}), 1'b1,
                            it.end_beat, it.end_beat);
              fold_total++;
            end else begin
              expect_record(record(4'd5, first, {4'd0, cut, it.nullified & !cut, bad, !it.match & !cut},
                                   {48'd0, 8'd0, it.seq, 11'(it.len), it.target}), 1'b1,
                            it.end_beat, it.end_beat);
              mismatch_total++;
            end
          end else begin
            if (received >= 1) begin
              expect_record(record(4'd1, first, {6'd0, it.klass}, {48'd0, 4'd0, it.seq, it.payload[0]}), 1'b1,
                            it.start_beat, it.start_beat + 1);
            end
            for (int g = 0; 1 + 3 * g < received; g++) begin
              int        dws = received - 1 - 3 * g;
              bit [95:0] payload = '0;
              bit [7:0]  flags;
              bit        last;
              if (dws > 3) begin
                dws = 3;
              end
              last = (1 + 3 * g + dws == received);
              for (int j = 0; j < dws; j++) begin
                payload[32*j +: 32] = it.payload[1 + 3 * g + j];
              end
              flags = {6'd0, 2'(dws - 1)};
              if (last) begin
                flags[2] = 1'b1;
                flags[3] = bad;
                flags[4] = it.nullified & !cut;
                flags[5] = cut;
              end
              expect_record(record(4'd2, first + 17'(1 + g), flags, payload), 1'b0, 0, 0);
            end
          end
          if (cut) begin
            expect_record(record(4'd6, next - 17'd1, 8'd2, 96'd0), 1'b1, it.end_beat, it.end_beat);
          end
        end
        ITEM_DLLP: begin
          expect_record(record(4'd3, next, {7'd0, !it.crc_ok}, {16'd0, 48'd0, it.dllp}), 1'b1,
                        it.end_beat, it.end_beat);
          next = next + 17'd1;
        end
        ITEM_BAD: begin
          expect_record(record(4'd6, next - 17'd1, 8'd2, 96'd0), 1'b1, it.end_beat, it.end_beat);
        end
        default: begin
        end
      endcase
    end
  endfunction

  // TRAFFIC
  bit [11:0] seq_counter = 12'd0;

  function automatic Item make_tlp(int len, int decision, int cut_after);
    Item it = new();
    it.kind = ITEM_TLP;
    it.len = len;
    it.seq = seq_counter;
    seq_counter++;
    for (int i = 0; i < len - 2; i++) begin
      it.payload.push_back($urandom());
    end
    it.lcrc_ok = ($urandom_range(0, 5) != 0);
    it.nullified = !it.lcrc_ok & ($urandom_range(0, 1) == 0);
    it.match = ($urandom_range(0, 3) != 0);
    it.newer = ($urandom_range(0, 5) != 0);
    it.klass = 2'($urandom_range(0, 3));
    it.decision = decision;
    it.target = 17'($urandom());
    it.cut_after = cut_after;
    return it;
  endfunction

  function automatic Item make_dllp();
    Item it = new();
    it.kind = ITEM_DLLP;
    it.dllp = $urandom();
    it.crc_ok = ($urandom_range(0, 7) != 0);
    return it;
  endfunction

  function automatic Item make_idle(int count);
    Item it = new();
    it.kind = ITEM_IDLE;
    it.idle = count;
    return it;
  endfunction

  function automatic Item make_bad();
    Item it = new();
    it.kind = ITEM_BAD;
    return it;
  endfunction

  function automatic void random_traffic(int count, bit dense);
    for (int k = 0; k < count; k++) begin
      int pick = $urandom_range(0, 99);
      if (pick < 45) begin
        int len = ($urandom_range(0, 3) == 0) ? $urandom_range(5, 60) : $urandom_range(5, 9);
        int decision = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 2) : DECIDE_RECORD;
        int cut = ($urandom_range(0, 19) == 0) ? $urandom_range(0, len - 3) : -1;
        items.push_back(make_tlp(len, decision, cut));
      end else if (pick < 85) begin
        items.push_back(make_dllp());
      end else if (pick < 90) begin
        items.push_back(make_bad());
      end else if (!dense) begin
        items.push_back(make_idle($urandom_range(1, 9)));
      end
    end
  endfunction

  // DRIVER
  function automatic bit [127:0] pack(beat_t b);
    bit [31:0] words [$];
    bit [127:0] packed_dw = '0;
    for (int i = 0; i < b.cont_count; i++) begin
      words.push_back(b.cont_dw[32*i +: 32]);
    end
    for (int j = 0; j < 2; j++) begin
      if (b.dllp_valid[j]) begin
        words.push_back(b.dllp_data[32*j +: 32]);
      end
    end
    if (b.start) begin
      for (int i = 0; i < b.start_count; i++) begin
        words.push_back(b.start_dw[32*i +: 32]);
      end
    end
    if (words.size() > 4) begin
      $display("ERROR bench beat carries %0d DWs", words.size());
      errors++;
    end
    foreach (words[i]) begin
      if (i < 4) begin
        packed_dw[32*i +: 32] = words[i];
      end
    end
    return packed_dw;
  endfunction

  bit [16:0] base_of [int];
  bit [16:0] first_of [int];

  task automatic run_beats();
    int total = beats.size();
    base_of.delete();
    first_of.delete();
    for (int k = 0; k < total + HOLD + 40; k++) begin
      @(negedge clk);
      if (k >= 1 && k - 1 < total) begin
        base_of[k-1] = alloc_base;
        first_of[k-1] = alloc_first;
      end
      alloc_valid = 1'b0;
      alloc_dllp_valid = '0;
      alloc_start = 1'b0;
      alloc_len = '0;
      if (k < total) begin
        alloc_valid = beats[k].valid;
        alloc_dllp_valid = beats[k].dllp_valid;
        alloc_start = beats[k].start;
        alloc_len = beats[k].start_len;
      end
      beat_next_cont_count = '0;
      beat_next_end = 1'b0;
      if (k >= HOLD - 1 && k - HOLD + 1 < total) begin
        beat_next_cont_count = beats[k-HOLD+1].cont_count;
        beat_next_end = beats[k-HOLD+1].end_flag;
      end
      begin
        beat_t b = '{default: 0};
        if (k >= HOLD && k - HOLD < total) begin
          b = beats[k-HOLD];
          beat_base = base_of[k-HOLD];
          beat_first = first_of[k-HOLD];
        end
        beat_cont_count = b.cont_count;
        beat_dw = pack(b);
        beat_end = b.end_flag;
        beat_end_lcrc_ok = b.end_lcrc_ok;
        beat_end_nullified = b.end_nullified;
        beat_end_cut = b.end_cut;
        beat_end_match = b.end_match;
        beat_end_newer = b.end_newer;
        beat_dllp_valid = b.dllp_valid;
        beat_dllp_crc_ok = b.dllp_crc_ok;
        beat_loss = b.loss;
        beat_start = b.start;
        beat_start_seq = b.start_seq;
        beat_start_len = b.start_len;
        beat_start_count = b.start_count;
        beat_start_class = b.start_class;
        beat_start_fold = b.start_fold;
        beat_start_candidate = b.start_candidate;
        beat_start_target = b.start_target;
      end
      ts_value = 48'(k);
    end
  endtask

  // CHECKER
  int        received_records = 0;
  int        loss_markers = 0;
  int        dropped_seen = 0;
  int        drop_events = 0;
  int        fold_events = 0;
  int        mismatch_events = 0;
  bit [47:0] last_ts = '0;
  bit        checking = 1'b0;
  int        occupancy_peak = 0;

  function automatic bit [47:0] ts_of(bit [127:0] r);
    case (r[127:124])
      4'd3:    return r[79:32];
      4'd2:    return 48'd0;
      default: return r[95:48];
    endcase
  endfunction

  function automatic void check_record(bit [127:0] r);
    bit [127:0] mask;
    bit [47:0]  ts = ts_of(r);
    received_records++;
    if (r[127:124] != 4'd2) begin
      if (ts < last_ts) begin
        $display("ERROR timestamp decreased: %h after %0d", r, last_ts);
        errors++;
      end
      last_ts = ts;
    end
    if (r[127:124] == 4'd6 && r[97:96] == 2'd0) begin
      int count = r[15:0];
      bit found = 1'b0;
      bit [16:0] last_number = '0;
      loss_markers++;
      dropped_seen += count;
      if (count == 0 || count > expected.size()) begin
        $display("ERROR loss marker count %0d with %0d records expected", count, expected.size());
        errors++;
        return;
      end
      for (int i = 0; i < count; i++) begin
        expect_t e = expected.pop_front();
        if (e.record[127:124] != 4'd6) begin
          found = 1'b1;
          last_number = e.record[120:104];
        end
      end
      if (found && r[120:104] != last_number) begin
        $display("ERROR loss marker number %0d, last lost %0d", r[120:104], last_number);
        errors++;
      end
      return;
    end
    if (expected.size() == 0) begin
      $display("ERROR unexpected record %h", r);
      errors++;
      return;
    end
    begin
      expect_t e = expected.pop_front();
      mask = '1;
      if (r[127:124] == 4'd3) begin
        mask[79:32] = '0;
      end else if (r[127:124] != 4'd2) begin
        mask[95:48] = '0;
      end
      if ((r & mask) != (e.record & mask) || r[123:121] != 3'd0) begin
        $display("ERROR record %h, expected %h", r, e.record);
        errors++;
      end else if (e.has_ts && (ts < 48'(e.ts_low) || ts > 48'(e.ts_high))) begin
        $display("ERROR record %h timestamp %0d outside %0d..%0d", r, ts, e.ts_low, e.ts_high);
        errors++;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      if (rec_valid == 2'b10) begin
        $display("ERROR rec_valid[1] without rec_valid[0]");
        errors++;
      end
      if (rec_valid[0]) begin
        check_record(rec_data[127:0]);
      end
      if (rec_valid[1]) begin
        check_record(rec_data[255:128]);
      end
      drop_events += drop_count;
      if (int'(dut.occupancy_q) > occupancy_peak) begin
        occupancy_peak = dut.occupancy_q;
      end
      fold_events += fold_count;
      mismatch_events += mismatch_count;
    end
  end

  // NUMBER BLOCK CHECK
  // A mirror of the allocation counter, advanced by every beat as it is taken, says in which
  // cycle block_entered must be high: three cycles after the beat whose numbers cross bit 15.
  bit [16:0] mirror_next = 17'd1;
  bit        block_pipe [3] = '{1'b0, 1'b0, 1'b0};
  int        block_events = 0;
  int        block_dllp_events = 0;

  always @(posedge clk) begin
    bit [16:0] after;
    bit        crossed;
    crossed = 1'b0;
    if (rst || restart) begin
      mirror_next = 17'd1;
      block_pipe = '{1'b0, 1'b0, 1'b0};
    end else begin
      if (block_entered != block_pipe[2]) begin
        $display("ERROR block_entered %b, expected %b (mirror next %0d)", block_entered, block_pipe[2], mirror_next);
        errors++;
      end
      block_events += block_entered;
      if (alloc_valid) begin
        after = mirror_next + 17'(alloc_dllp_valid[0]) + 17'(alloc_dllp_valid[1]);
        if (after[15] != mirror_next[15]) begin
          block_dllp_events++;
        end
        if (alloc_start) begin
          after = after + 17'((alloc_len + 2) / 3);
        end
        crossed = after[15] != mirror_next[15];
        mirror_next = after;
      end
      block_pipe[2] = block_pipe[1];
      block_pipe[1] = block_pipe[0];
      block_pipe[0] = crossed;
    end
  end

  task automatic reset_all();
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
  endtask

  task automatic run_case(string name, int limit);
    int errors_before = errors;
    beat_limit = limit;
    beats.delete();
    expected.delete();
    fold_total = 0;
    mismatch_total = 0;
    received_records = 0;
    loss_markers = 0;
    dropped_seen = 0;
    drop_events = 0;
    fold_events = 0;
    mismatch_events = 0;
    last_ts = '0;
    occupancy_peak = 0;
    pack_items();
    model_items();
    reset_all();
    checking = 1'b1;
    run_beats();
    checking = 1'b0;
    if (expected.size() != 0) begin
      $display("ERROR %s: %0d expected records never arrived, first %h", name, expected.size(), expected[0].record);
      errors++;
    end
    if (busy) begin
      $display("ERROR %s: busy after the traffic", name);
      errors++;
    end
    if (drop_events != dropped_seen) begin
      $display("ERROR %s: %0d drops counted, %0d behind loss markers", name, drop_events, dropped_seen);
      errors++;
    end
    if (fold_events != fold_total || mismatch_events != mismatch_total) begin
      $display("ERROR %s: events fold %0d mismatch %0d, model %0d %0d", name, fold_events, mismatch_events,
               fold_total, mismatch_total);
      errors++;
    end
    if (limit == 4 && dropped_seen != 0) begin
      $display("ERROR %s: records dropped from four-DW beats", name);
      errors++;
    end
    $display("%s: %0d beats, %0d records, %0d loss markers, %0d dropped, record FIFO peak %0d, %0d errors", name,
             beats.size(), received_records, loss_markers, dropped_seen, occupancy_peak, errors - errors_before);
    items.delete();
  endtask

  // WATERMARK AND NUMBERING
  task automatic alloc_beat(bit [1:0] dllps, bit start, int len);
    @(negedge clk);
    alloc_valid = 1'b1;
    alloc_dllp_valid = dllps;
    alloc_start = start;
    alloc_len = 11'(len);
    @(negedge clk);
    alloc_valid = 1'b0;
    alloc_dllp_valid = '0;
    alloc_start = 1'b0;
  endtask

  task automatic watermark_case();
    int errors_before = errors;
    bit [16:0] model_next = 17'd1;
    reset_all();

    // allocation against the model
    for (int k = 0; k < 400; k++) begin
      bit [1:0] dllps = 2'($urandom_range(0, 3));
      bit       start = ($urandom_range(0, 1) == 1);
      int       len = ($urandom_range(0, 4) == 0) ? $urandom_range(5, 2047) : $urandom_range(5, 12);
      bit [16:0] base_expected;
      bit [16:0] first_expected;
      if (dllps == 2'b10) begin
        dllps = 2'b11;
      end
      @(negedge clk);
      alloc_valid = 1'b1;
      alloc_dllp_valid = dllps;
      alloc_start = start;
      alloc_len = 11'(len);
      base_expected = model_next;
      first_expected = model_next + 17'(dllps[0]) + 17'(dllps[1]);
      model_next = first_expected + (start ? 17'((len + 2) / 3) : 17'd0);
      @(posedge clk);
      #0.1;
      if (alloc_base != base_expected || alloc_first != first_expected) begin
        $display("ERROR allocation base %0d first %0d, model %0d %0d", alloc_base, alloc_first,
                 base_expected, first_expected);
        errors++;
      end
    end
    @(negedge clk);
    alloc_valid = 1'b0;
    repeat (3) @(negedge clk);
    if (next_record != model_next) begin
      $display("ERROR next record %0d, model %0d", next_record, model_next);
      errors++;
    end

    // merge drop newer than the watermark is taken, an older one is not
    drop_number = model_next - 17'd5;
    repeat (3) @(negedge clk);
    if (watermark != model_next - 17'd5) begin
      $display("ERROR watermark %0d after merge drop %0d", watermark, model_next - 17'd5);
      errors++;
    end
    drop_number = model_next - 17'd9;
    repeat (3) @(negedge clk);
    if (watermark != model_next - 17'd5) begin
      $display("ERROR watermark %0d moved back to an older merge drop", watermark);
      errors++;
    end

    // the watermark is pulled forward to 65535 behind the next number
    for (int k = 0; k < 200; k++) begin
      alloc_beat(2'b00, 1'b1, 2047);
      model_next = model_next + 17'd683;
      if (17'(model_next - watermark) > 17'd65535 + 17'd1400) begin
        $display("ERROR watermark %0d fell %0d behind %0d (next %0d stale %b)", watermark, 17'(model_next - watermark), model_next, next_record, dut.watermark_stale);
        errors++;
        break;
      end
    end
    repeat (4) @(negedge clk);
    if (watermark != 17'(model_next - 17'd65535)) begin
      $display("ERROR watermark %0d, expected %0d", watermark, 17'(model_next - 17'd65535));
      errors++;
    end

    // a merge drop older than the floor takes the floor
    drop_number = model_next - 17'd70000;
    repeat (3) @(negedge clk);
    if (watermark != 17'(model_next - 17'd65535)) begin
      $display("ERROR watermark %0d after a merge drop behind the floor", watermark);
      errors++;
    end

    // restart numbers from 1 and clears the watermark
    @(negedge clk);
    restart = 1'b1;
    repeat (2) @(negedge clk);
    restart = 1'b0;
    repeat (2) @(negedge clk);
    if (next_record != 17'd1 || watermark != 17'd0) begin
      $display("ERROR after restart next %0d watermark %0d", next_record, watermark);
      errors++;
    end
    $display("watermark: %0d errors", errors - errors_before);
  endtask

  // Long TLPs carry the counter up to each block edge, which a DLLP or a TLP then crosses,
  // with beats in every cycle and with gaps.
  task automatic block_case();
    int errors_before = errors;
    int events_before = block_events;
    reset_all();
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      bit [1:0] block;
      while (32768 - int'(mirror_next[14:0]) > 700) begin
        alloc_beat(2'b00, 1'b1, 2047);
      end
      block = mirror_next[16:15];
      while (mirror_next[16:15] == block) begin
        @(negedge clk);
        alloc_valid = ($urandom_range(0, 3) != 0);
        alloc_dllp_valid = (edge_index % 2 == 0) ? 2'b11 : 2'b01;
        alloc_start = (edge_index == 3);
        alloc_len = 11'($urandom_range(5, 40));
      end
      @(negedge clk);
      alloc_valid = 1'b0;
      alloc_dllp_valid = '0;
      alloc_start = 1'b0;
      repeat (5) @(negedge clk);
    end
    if (block_events - events_before != 4 || block_dllp_events < 3) begin
      $display("ERROR %0d block changes seen, 4 expected, %0d crossed by a DLLP", block_events - events_before,
               block_dllp_events);
      errors++;
    end
    $display("number blocks: %0d changes, %0d by a DLLP, %0d errors", block_events - events_before, block_dllp_events,
             errors - errors_before);
  endtask

  // OVERFLOW
  // Beats wider than four DWs give more records a cycle than rec_ drains.
  function automatic void overflow_traffic(int count);
    for (int k = 0; k < count; k++) begin
      items.push_back(make_tlp(5, DECIDE_RECORD, -1));
      items.push_back(make_dllp());
      items.push_back(make_dllp());
    end
  endfunction

  initial begin
    fork
      begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // layouts and counts, physical beats
    for (int s = 0; s < 4; s++) begin
      random_traffic(300, 1'b0);
      run_case("random traffic", 4);
    end
    for (int s = 0; s < 4; s++) begin
      random_traffic(400, 1'b1);
      run_case("dense traffic", 4);
    end

    // short TLPs and DLLP pairs at full rate
    for (int k = 0; k < 200; k++) begin
      items.push_back(make_tlp(5, DECIDE_RECORD, -1));
      if (k % 3 == 0) begin
        items.push_back(make_dllp());
      end
    end
    run_case("short TLPs", 4);
    for (int k = 0; k < 200; k++) begin
      items.push_back(make_dllp());
    end
    run_case("DLLP pairs", 4);

    // record FIFO overflow and loss markers
    overflow_traffic(150);
    run_case("overflow", 7);
    if (loss_markers == 0) begin
      $display("ERROR overflow gave no loss marker");
      errors++;
    end

    watermark_case();
    block_case();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
