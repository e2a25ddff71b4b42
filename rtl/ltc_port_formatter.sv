// Record numbering, record building and the record FIFO of one port.
module ltc_port_formatter (
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,               // pclk reset seen in the core domain
  input  logic         flush,                 // drop the TLP in progress

  // ALLOCATION, BEAT AT THE FRAMER OUTPUT
  input  logic         alloc_valid,
  input  logic [1:0]   alloc_dllp_valid,
  input  logic         alloc_start,
  input  logic [10:0]  alloc_len,
  output logic [16:0]  alloc_base,            // one cycle later
  output logic [16:0]  alloc_first,           // one cycle later
  output logic         block_entered,         // the beat three cycles back entered a new number block

  // BEAT ONE CYCLE BEFORE IT LEAVES THE HOLDING BUFFER
  input  logic [2:0]   beat_next_cont_count,
  input  logic         beat_next_end,

  // BEAT LEAVING THE HOLDING BUFFER, FIELDS ZERO WHEN NO BEAT
  input  logic [127:0] beat_dw,               // TLP in progress, then DLLPs, then new TLP
  input  logic [2:0]   beat_cont_count,
  input  logic         beat_end,
  input  logic         beat_end_lcrc_ok,
  input  logic         beat_end_nullified,
  input  logic         beat_end_cut,
  input  logic         beat_end_match,
  input  logic         beat_end_newer,
  input  logic [1:0]   beat_dllp_valid,
  input  logic [1:0]   beat_dllp_crc_ok,
  input  logic         beat_loss,
  input  logic         beat_start,
  input  logic [11:0]  beat_start_seq,
  input  logic [10:0]  beat_start_len,
  input  logic [1:0]   beat_start_count,
  input  logic [1:0]   beat_start_class,
  input  logic         beat_start_fold,
  input  logic         beat_start_candidate,
  input  logic [16:0]  beat_start_target,
  input  logic [16:0]  beat_base,
  input  logic [16:0]  beat_first,

  // LEVELS
  input  logic [47:0]  ts_value,
  input  logic [16:0]  drop_number,
  output logic [16:0]  watermark,
  output logic [16:0]  next_record,

  // RECORDS
  output logic [1:0]   rec_valid,
  output logic [255:0] rec_data,

  // EVENTS
  output logic [1:0]   fold_count,
  output logic         mismatch_count,
  output logic [2:0]   drop_count,
  output logic         busy
);

  localparam logic [3:0] KIND_HEADER   = 4'd1;
  localparam logic [3:0] KIND_DATA     = 4'd2;
  localparam logic [3:0] KIND_DLLP     = 4'd3;
  localparam logic [3:0] KIND_BACKREF  = 4'd4;
  localparam logic [3:0] KIND_MISMATCH = 4'd5;
  localparam logic [3:0] KIND_LOSS     = 4'd6;

  localparam logic [1:0] MODE_IDLE      = 2'd0;
  localparam logic [1:0] MODE_RECORD    = 2'd1;
  localparam logic [1:0] MODE_SUPPRESS  = 2'd2;
  localparam logic [1:0] MODE_CANDIDATE = 2'd3;

  localparam int SLOTS = 5;                   // TLP in progress twice, DLLPs twice, loss or start
  localparam int CAPACITY = 6;                // records the record FIFO holds
  localparam int STORE = CAPACITY + 4;        // entries, with room for one unchecked write group
  localparam int HALF = STORE / 2;

  function automatic logic [127:0] make_record(
    input logic [3:0]  kind,
    input logic [16:0] number,
    input logic [7:0]  flags,
    input logic [95:0] payload
  );
    make_record = {kind, 3'b000, number, flags, payload};
  endfunction

  // Data records of a beat with total DWs pending. A full group is held until a further DW or
  // the end shows whether it is the last.
  function automatic logic [1:0] records_of(input logic [2:0] total, input logic tlp_end);
    case (total)
      3'd0:    records_of = 2'd0;
      3'd1:    records_of = tlp_end ? 2'd1 : 2'd0;
      3'd2:    records_of = tlp_end ? 2'd1 : 2'd0;
      3'd3:    records_of = tlp_end ? 2'd1 : 2'd0;
      3'd4:    records_of = tlp_end ? 2'd2 : 2'd1;
      3'd5:    records_of = tlp_end ? 2'd2 : 2'd1;
      3'd6:    records_of = tlp_end ? 2'd2 : 2'd1;
      default: records_of = 2'd2;
    endcase
  endfunction

  // floor(x / 3) for x below 128
  function automatic logic [5:0] third(input logic [6:0] x);
    logic [12:0] product;
    product = {1'b0, x, 5'b0} + {3'b0, x, 3'b0} + {5'b0, x, 1'b0} + {6'b0, x};
    third = 6'(product >> 7);
  endfunction

  // ALLOCATION
  // A TLP of len DWs takes floor((len + 2) / 3) numbers. With len = 64 h + l this is
  // 21 h + floor((h + l + 2) / 3), split over two cycles so that no divider sits in one.
  logic [4:0]  len_high;
  logic [5:0]  len_low;
  logic        split_start_q;
  logic [1:0]  split_dllps_q;
  logic [9:0]  split_multiple_q;
  logic [6:0]  split_rest_q;
  logic [9:0]  tlp_numbers;
  logic [9:0]  count_q;
  logic [1:0]  count_dllps_q;
  logic [16:0] next_q;
  logic [16:0] beat_number;

  assign len_high = alloc_len[10:6];
  assign len_low  = alloc_len[5:0];

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      split_start_q <= 1'b0;
      split_dllps_q <= 2'd0;
    end else begin
      split_start_q <= alloc_valid & alloc_start;
      split_dllps_q <= alloc_valid ? {1'b0, alloc_dllp_valid[0]} + {1'b0, alloc_dllp_valid[1]} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    split_multiple_q <= {1'b0, len_high, 4'b0} + {3'b0, len_high, 2'b0} + {5'b0, len_high};
    split_rest_q     <= {2'b0, len_high} + {1'b0, len_low} + 7'd2;
  end

  assign tlp_numbers = split_multiple_q + {4'b0, third(split_rest_q)};

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      count_q       <= 10'd0;
      count_dllps_q <= 2'd0;
      next_q        <= 17'd1;
    end else begin
      count_q       <= split_start_q ? tlp_numbers : 10'd0;
      count_dllps_q <= split_dllps_q;
      next_q        <= beat_number;
    end
  end

  assign beat_number = next_q + {7'b0, count_q} + {15'b0, count_dllps_q};
  assign alloc_base  = beat_number;
  assign alloc_first = next_q + {7'b0, count_q} + {14'b0, {1'b0, count_dllps_q} + {1'b0, split_dllps_q}};
  assign next_record = beat_number;

  // NUMBER BLOCK
  // Both terms are flops, so the matcher's valid bits see the block change without an adder.
  logic block_bit_q;

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      block_bit_q <= 1'b0;
    end else begin
      block_bit_q <= next_q[15];
    end
  end

  assign block_entered = next_q[15] ^ block_bit_q;

  // DROP WATERMARK
  logic [16:0] watermark_q;
  logic [16:0] drop_previous_q;
  logic        own_drop_q;
  logic [16:0] own_drop_number_q;
  logic        own_drop;
  logic [16:0] own_drop_number;
  logic        watermark_stale;
  logic        merge_stale;
  logic [16:0] merge_ahead;
  logic [16:0] floor_number;
  logic        merge_newer;
  logic [16:0] watermark_next;

  always_ff @(posedge clk) begin
    drop_previous_q <= drop_number;
  end

  assign watermark_stale  = (next_q - watermark_q) >= 17'h10000;
  assign merge_stale      = (next_q - drop_number) >= 17'h10000;
  assign merge_ahead      = drop_number - watermark_q;
  assign floor_number     = next_q + 17'h10001;
  assign merge_newer      = (drop_number != drop_previous_q) & (merge_ahead != 17'd0) & ~merge_ahead[16];

  // Own drops are always the newest lost numbers. A merge drop older than the floor, or a
  // watermark that fell behind it, takes the floor instead.
  always_comb begin
    watermark_next = watermark_q;
    if (own_drop_q) begin
      watermark_next = own_drop_number_q;
    end else if (merge_newer & ~merge_stale) begin
      watermark_next = drop_number;
    end else if (merge_newer | watermark_stale) begin
      watermark_next = floor_number;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      watermark_q       <= 17'd0;
      own_drop_q        <= 1'b0;
      own_drop_number_q <= 17'd0;
    end else begin
      watermark_q       <= watermark_next;
      own_drop_q        <= own_drop;
      own_drop_number_q <= own_drop_number;
    end
  end

  assign watermark = watermark_q;

  // TLP CONTEXT
  logic [1:0]  mode_q;
  logic        header_wait_q;                 // recording, header DW0 not yet seen
  logic [1:0]  pend_count_q;
  logic [31:0] pend_dw_q [3];
  logic [16:0] number_q;
  logic [1:0]  class_q;
  logic [11:0] seq_q;
  logic [10:0] len_q;
  logic [16:0] first_q;
  logic [16:0] target_q;

  // TLP IN PROGRESS
  logic         tlp_record;
  logic         tlp_end;
  logic         header_take;
  logic [31:0]  in_dw [4];
  logic [2:0]   total;
  logic [31:0]  stream [7];
  logic [1:0]   data_records;
  logic [2:0]   data_dws [2];
  logic         lcrc_bad;
  logic [7:0]   data_flags [2];
  logic [95:0]  data_payload [2];
  logic [127:0] header_pending_record;
  logic [127:0] data_record [2];
  logic         end_good;
  logic         end_backref;
  logic [7:0]   end_flags;
  logic [127:0] end_record;
  logic [16:0]  number_plus1;

  // DW counts are worked out a cycle ahead for every pending count and header state, from
  // the beat one stage before, so that only a selection by the context is left here.
  logic [2:0] total_table_q [4][2];
  logic [1:0] records_table_q [4][2];
  logic       cont_nonzero_q;
  logic [2:0] total_table [4][2];
  logic [1:0] records_table [4][2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 2; w++) begin
        total_table[p][w]   = 3'(p) + beat_next_cont_count - {2'b0, (w == 1) & (beat_next_cont_count != 3'd0)};
        records_table[p][w] = records_of(total_table[p][w], beat_next_end);
      end
    end
  end

  // Without a beat the tables hold the counts of an empty one.
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      for (int p = 0; p < 4; p++) begin
        for (int w = 0; w < 2; w++) begin
          total_table_q[p][w]   <= 3'(p);
          records_table_q[p][w] <= 2'd0;
        end
      end
      cont_nonzero_q <= 1'b0;
    end else begin
      total_table_q   <= total_table;
      records_table_q <= records_table;
      cont_nonzero_q  <= beat_next_cont_count != 3'd0;
    end
  end

  assign tlp_record   = (mode_q == MODE_RECORD);
  assign tlp_end      = (mode_q != MODE_IDLE) & beat_end;
  assign header_take  = header_wait_q & cont_nonzero_q;
  assign total        = tlp_record ? total_table_q[pend_count_q][header_wait_q] : 3'd0;
  assign data_records = tlp_record ? records_table_q[pend_count_q][header_wait_q] : 2'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_dw[i] = beat_dw[32*i +: 32];
      if (header_take) begin
        in_dw[i] = (i < 3) ? beat_dw[32*(i+1) +: 32] : 32'd0;
      end
    end
  end

  // Pending DWs first, then the beat's own
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      stream[i] = 32'd0;
      for (int p = 0; p < 4; p++) begin
        if (pend_count_q == 2'(p)) begin
          if (i < p) begin
            stream[i] = pend_dw_q[i];
          end else if (i - p < 4) begin
            stream[i] = in_dw[i-p];
          end
        end
      end
    end
  end

  assign lcrc_bad  = ~beat_end_lcrc_ok & ~beat_end_nullified & ~beat_end_cut;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      data_dws[r] = (total > 3'(3*r + 2)) ? 3'd3 : total - 3'(3*r);
      data_payload[r] = 96'd0;
      for (int j = 0; j < 3; j++) begin
        if (3'(j) < data_dws[r]) begin
          data_payload[r][32*j +: 32] = stream[3*r+j];
        end
      end
      data_flags[r] = {6'b0, data_dws[r][1:0] - 2'd1};
      if (tlp_end & (data_records == 2'(r + 1))) begin
        data_flags[r][2] = 1'b1;
        data_flags[r][3] = lcrc_bad;
        data_flags[r][4] = beat_end_nullified;
        data_flags[r][5] = beat_end_cut;
      end
    end
  end

  assign number_plus1  = number_q + 17'd1;
  assign data_record[0] = make_record(KIND_DATA, header_take ? number_plus1 : number_q, data_flags[0], data_payload[0]);
  assign data_record[1] = make_record(KIND_DATA, number_plus1, data_flags[1], data_payload[1]);
  assign header_pending_record = make_record(KIND_HEADER, number_q, {6'b0, class_q},
                                             {ts_value, 4'b0, seq_q, beat_dw[31:0]});

  // Candidate end
  assign end_good    = beat_end_lcrc_ok & ~beat_end_nullified & ~beat_end_cut;
  assign end_backref = beat_end_match & beat_end_newer & end_good;
  assign end_flags   = end_backref ? 8'd0 : {4'b0, beat_end_cut, beat_end_nullified, lcrc_bad, ~beat_end_match & ~beat_end_cut};
  assign end_record  = make_record(end_backref ? KIND_BACKREF : KIND_MISMATCH, first_q, end_flags,
                                   {ts_value, 8'b0, seq_q, len_q, target_q});

  // UNPACKING
  logic [31:0] beat_word [4];
  logic [31:0] dllp_dw [2];
  logic [31:0] start_dw [3];
  logic [2:0]  dllp_offset;
  logic [2:0]  start_offset;

  assign dllp_offset  = beat_cont_count;
  assign start_offset = beat_cont_count + {2'b0, beat_dllp_valid[0]} + {2'b0, beat_dllp_valid[1]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beat_word[i] = beat_dw[32*i +: 32];
    end
    for (int j = 0; j < 2; j++) begin
      dllp_dw[j] = 32'd0;
    end
    for (int j = 0; j < 3; j++) begin
      start_dw[j] = 32'd0;
    end
    for (int k = 0; k < 4; k++) begin
      if (dllp_offset == 3'(k)) begin
        dllp_dw[0] = beat_word[k];
      end
      if (dllp_offset + {2'b0, beat_dllp_valid[0]} == 3'(k)) begin
        dllp_dw[1] = beat_word[k];
      end
      for (int j = 0; j < 3; j++) begin
        if (start_offset + 3'(j) == 3'(k)) begin
          start_dw[j] = beat_word[k];
        end
      end
    end
  end

  // SLOTS IN WIRE ORDER
  logic [SLOTS-1:0] slot_valid;
  logic [127:0]     slot_record [SLOTS];
  logic             candidate_end;
  logic             start_header;
  logic             start_backref;
  logic [127:0]     start_header_record;
  logic [127:0]     start_backref_record;
  logic [16:0]      dllp1_number;
  logic [16:0]      loss_number;
  logic [127:0]     loss_record;

  assign candidate_end = tlp_end & (mode_q == MODE_CANDIDATE);
  assign start_backref = beat_start & beat_start_fold;
  assign start_header  = beat_start & ~beat_start_fold & ~beat_start_candidate & (beat_start_count != 2'd0);
  assign dllp1_number  = beat_base + {16'b0, beat_dllp_valid[0]};
  assign loss_number   = beat_first - 17'd1;
  assign loss_record   = make_record(KIND_LOSS, loss_number, 8'd2, {ts_value, 48'd0});

  assign start_header_record  = make_record(KIND_HEADER, beat_first, {6'b0, beat_start_class},
                                            {ts_value, 4'b0, beat_start_seq, start_dw[0]});
  assign start_backref_record = make_record(KIND_BACKREF, beat_first, 8'd0,
                                            {ts_value, 8'b0, beat_start_seq, beat_start_len, beat_start_target});

  always_comb begin
    slot_valid[0] = header_take | (data_records != 2'd0) | candidate_end;
    slot_valid[1] = header_take ? (data_records != 2'd0) : (data_records == 2'd2);
    slot_valid[2] = beat_dllp_valid[0];
    slot_valid[3] = beat_dllp_valid[1];
    slot_valid[4] = beat_loss | start_header | start_backref;

    slot_record[0] = candidate_end ? end_record : header_take ? header_pending_record : data_record[0];
    slot_record[1] = header_take ? data_record[0] : data_record[1];
    slot_record[2] = make_record(KIND_DLLP, beat_base, {7'b0, ~beat_dllp_crc_ok[0]},
                                 {16'b0, ts_value, dllp_dw[0]});
    slot_record[3] = make_record(KIND_DLLP, dllp1_number, {7'b0, ~beat_dllp_crc_ok[1]},
                                 {16'b0, ts_value, dllp_dw[1]});
    slot_record[4] = beat_loss ? loss_record : start_backref ? start_backref_record : start_header_record;

  end

  assign fold_count     = {1'b0, candidate_end & end_backref} + {1'b0, start_backref};
  assign mismatch_count = candidate_end & ~end_backref;

  // CONTEXT UPDATE
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      mode_q        <= MODE_IDLE;
      header_wait_q <= 1'b0;
      pend_count_q  <= 2'd0;
    end else begin
      if (tlp_end | beat_loss) begin
        mode_q        <= MODE_IDLE;
        header_wait_q <= 1'b0;
        pend_count_q  <= 2'd0;
      end else if (tlp_record) begin
        pend_count_q  <= 2'(total - 3'(3*data_records));
        header_wait_q <= header_wait_q & ~header_take;
      end
      if (beat_start) begin
        mode_q        <= beat_start_fold ? MODE_SUPPRESS : beat_start_candidate ? MODE_CANDIDATE : MODE_RECORD;
        header_wait_q <= ~beat_start_fold & ~beat_start_candidate & (beat_start_count == 2'd0);
        pend_count_q  <= (beat_start_fold | beat_start_candidate | (beat_start_count == 2'd0)) ? 2'd0 : beat_start_count - 2'd1;
      end
    end
  end

  // Header and data records of one beat advance the number by at most two. Only the low two
  // bits wait for that count; the rest is a precomputed increment chosen by their carry.
  logic [2:0]  number_low;
  logic [14:0] number_high_plus1;
  logic [16:0] number_advanced;

  assign number_low        = {1'b0, number_q[1:0]} + {1'b0, data_records} + {2'b0, header_take};
  assign number_high_plus1 = number_q[16:2] + 15'd1;
  assign number_advanced   = {number_low[2] ? number_high_plus1 : number_q[16:2], number_low[1:0]};

  always_ff @(posedge clk) begin
    if (tlp_record & ~tlp_end) begin
      for (int j = 0; j < 3; j++) begin
        pend_dw_q[j] <= stream[3*data_records+j];
      end
      number_q <= number_advanced;
    end
    if (beat_start) begin
      pend_dw_q[0] <= start_dw[1];
      pend_dw_q[1] <= start_dw[2];
      number_q     <= (beat_start_count == 2'd0) ? beat_first : beat_first + 17'd1;
      class_q      <= beat_start_class;
      seq_q        <= beat_start_seq;
      len_q        <= beat_start_len;
      first_q      <= beat_first;
      target_q     <= beat_start_target;
    end
  end

  // SLOT REGISTER
  logic [SLOTS-1:0] slot_valid_q;
  logic             slot_loss_q;              // the last slot holds a loss marker
  logic [127:0]     slot_record_q [SLOTS];
  logic [47:0]      slot_ts_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_record_q <= slot_record;
    slot_loss_q   <= beat_loss;
    slot_ts_q     <= ts_value;
  end

  // COMPACTION
  logic [2:0]   slot_rank [SLOTS];
  logic [2:0]   slot_total;
  logic [127:0] packed_record [3];
  logic         last_numbered;
  logic [2:0]   last_numbered_rank;
  logic [16:0]  last_numbered_number;

  always_comb begin
    slot_rank[0] = 3'd0;
    for (int s = 1; s < SLOTS; s++) begin
      slot_rank[s] = slot_rank[s-1] + {2'b0, slot_valid_q[s-1]};
    end
    slot_total = slot_rank[SLOTS-1] + {2'b0, slot_valid_q[SLOTS-1]};

    for (int p = 0; p < 3; p++) begin
      packed_record[p] = 128'd0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_valid_q[s] & (slot_rank[s] == 3'(p))) begin
          packed_record[p] = packed_record[p] | slot_record_q[s];
        end
      end
    end

    // Loss markers carry no number of their own
    last_numbered        = 1'b0;
    last_numbered_rank   = 3'd0;
    last_numbered_number = 17'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid_q[s] & ~((s == SLOTS - 1) & slot_loss_q)) begin
        last_numbered        = 1'b1;
        last_numbered_rank   = slot_rank[s];
        last_numbered_number = slot_record_q[s][120:104];
      end
    end
  end

  // ROOM CHECK
  // The records that fit are counted for a group on its way into the write stage, from the
  // occupancy and the loss marker state that the write stage is computing for the next cycle.
  // The write stage then runs from registers.
  logic [3:0]       occupancy_q;
  logic [3:0]       occupancy_next;
  logic [4:1]       fits_next;                // k more entries fit next cycle
  logic             marker_q;                 // a loss marker is written this cycle
  logic             marker_next;
  logic             loss_pending_q;
  logic             loss_pending_next;
  logic [2:0]       entries;
  logic [1:0]       pops;
  logic [2:0]       take;
  logic [1:0]       capacity;
  logic [2:0]       written_next;
  logic [2:0]       dropped_next;
  logic [2:0]       group_written_q;
  logic [2:0]       group_dropped_q;

  assign pops              = (occupancy_q >= 4'd2) ? 2'd2 : occupancy_q[1:0];
  assign entries           = group_written_q + {2'b0, marker_q};
  assign occupancy_next    = occupancy_q - {2'b0, pops} + {1'b0, entries};
  assign loss_pending_next = (group_dropped_q != 3'd0) | (loss_pending_q & ~marker_q);
  assign marker_next       = loss_pending_next & fits_next[1];
  assign take              = (slot_total > 3'd3) ? 3'd3 : slot_total;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      fits_next[k] = (occupancy_next <= 4'(CAPACITY - k));
    end
    if (marker_next) begin
      capacity = fits_next[4] ? 2'd3 : fits_next[3] ? 2'd2 : fits_next[2] ? 2'd1 : 2'd0;
    end else begin
      capacity = fits_next[3] ? 2'd3 : fits_next[2] ? 2'd2 : fits_next[1] ? 2'd1 : 2'd0;
    end
    written_next = (take < {1'b0, capacity}) ? take : {1'b0, capacity};
  end

  assign dropped_next    = slot_total - written_next;
  assign own_drop        = (dropped_next != 3'd0) & last_numbered & (last_numbered_rank >= written_next);
  assign own_drop_number = last_numbered_number;

  logic [127:0] group_record_q [3];
  logic [47:0]  group_ts_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_written_q <= 3'd0;
      group_dropped_q <= 3'd0;
      marker_q        <= 1'b0;
      occupancy_q     <= 4'd0;
      loss_pending_q  <= 1'b0;
    end else begin
      group_written_q <= written_next;
      group_dropped_q <= dropped_next;
      marker_q        <= marker_next;
      occupancy_q     <= occupancy_next;
      loss_pending_q  <= loss_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    group_record_q <= packed_record;
    group_ts_q     <= slot_ts_q;
  end

  // RECORD FIFO WRITE
  // The store has four entries beyond the FIFO's capacity, so the four write positions after
  // the write pointer are always free. They are written every cycle without waiting for the
  // room check, which only decides how far the pointer moves. That keeps the occupancy
  // arithmetic off the 128-bit write enables.
  logic [127:0]     store_q [STORE];
  logic [STORE-1:0] write_select_q;           // one-hot write pointer
  logic [15:0]      loss_count_q;
  logic [16:0]      loss_last_q;
  logic [127:0]     marker_record;
  logic [127:0]     write_source [4];
  logic [16:0]      loss_sum;

  assign marker_record = make_record(KIND_LOSS, loss_last_q, 8'd0, {group_ts_q, 32'd0, loss_count_q});
  assign loss_sum      = {1'b0, marker_q ? 16'd0 : loss_count_q} + {14'b0, group_dropped_q};

  assign write_source[0] = marker_q ? marker_record : group_record_q[0];
  assign write_source[1] = marker_q ? group_record_q[0] : group_record_q[1];
  assign write_source[2] = marker_q ? group_record_q[1] : group_record_q[2];
  assign write_source[3] = group_record_q[2];

  // Even and odd entries form two banks. Of the four write positions two fall in each bank,
  // so an entry chooses between its bank's nearer and farther source.
  logic         write_odd_q;                  // write pointer is odd
  logic [127:0] bank_near [2];
  logic [127:0] bank_far [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_near[b] = (write_odd_q == b[0]) ? write_source[0] : write_source[1];
      bank_far[b]  = (write_odd_q == b[0]) ? write_source[2] : write_source[3];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (write_select_q[i] | write_select_q[(i + STORE - 1) % STORE]) begin
        store_q[i] <= bank_near[i % 2];
      end else if (write_select_q[(i + STORE - 2) % STORE] | write_select_q[(i + STORE - 3) % STORE]) begin
        store_q[i] <= bank_far[i % 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loss_count_q <= 16'd0;
      loss_last_q  <= 17'd0;
    end else begin
      if (group_dropped_q != 3'd0) begin
        loss_count_q <= loss_sum[16] ? 16'hFFFF : loss_sum[15:0];
      end else if (marker_q) begin
        loss_count_q <= 16'd0;
      end
      if (own_drop_q) begin
        loss_last_q <= own_drop_number_q;
      end
    end
  end

  assign drop_count = group_dropped_q;

  // RECORD FIFO READ
  logic [STORE-1:0] read_select_q;            // one-hot: oldest entry
  logic             read_odd_q;               // oldest entry is odd
  logic [1:0]       rec_valid_q;
  logic [255:0]     rec_data_q;
  logic [127:0]     bank_read [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select_q   <= STORE'(1);
      write_odd_q      <= 1'b0;
      read_select_q    <= STORE'(1);
      read_odd_q       <= 1'b0;
      rec_valid_q      <= 2'b00;
    end else begin
      for (int step = 0; step <= 4; step++) begin
        if (entries == 3'(step)) begin
          write_select_q <= STORE'({write_select_q, write_select_q} >> (STORE - step));
        end
      end
      write_odd_q <= write_odd_q ^ entries[0];
      case (pops)
        2'd0:    read_select_q <= read_select_q;
        2'd1:    read_select_q <= {read_select_q[STORE-2:0], read_select_q[STORE-1]};
        default: read_select_q <= {read_select_q[STORE-3:0], read_select_q[STORE-1:STORE-2]};
      endcase
      read_odd_q <= read_odd_q ^ pops[0];
      rec_valid_q <= {pops == 2'd2, pops != 2'd0};
    end
  end

  // The oldest entry and the next one sit in different banks.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = 128'd0;
      for (int j = 0; j < HALF; j++) begin
        if (read_select_q[2*j+b] | read_select_q[(2*j+b+STORE-1) % STORE]) begin
          bank_read[b] = bank_read[b] | store_q[2*j+b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pops != 2'd0) begin
      rec_data_q <= read_odd_q ? {bank_read[0], bank_read[1]} : {bank_read[1], bank_read[0]};
    end
  end

  assign rec_valid = rec_valid_q;
  assign rec_data  = rec_data_q;

  assign busy = (slot_valid_q != '0) | (group_written_q != 3'd0) | (group_dropped_q != 3'd0) | (occupancy_q != 4'd0) | loss_pending_q | (rec_valid_q != 2'b00);

endmodule
