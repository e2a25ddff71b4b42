// Replay matcher: window lookups and writes, valid bits, holding buffer and fold decision.
module ltc_port_matcher (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,                 // read side down: empty the holding buffer

  // BEAT AT THE FRAMER OUTPUT
  input  logic         frm_valid,
  input  logic [2:0]   frm_cont_count,
  input  logic [127:0] frm_cont_dw,
  input  logic         frm_end,
  input  logic [31:0]  frm_end_lcrc,
  input  logic         frm_end_lcrc_ok,
  input  logic         frm_end_nullified,
  input  logic         frm_end_cut,
  input  logic [1:0]   frm_dllp_valid,
  input  logic [63:0]  frm_dllp_data,
  input  logic [1:0]   frm_dllp_crc_ok,
  input  logic         frm_loss,
  input  logic         frm_start,
  input  logic [11:0]  frm_start_seq,
  input  logic [10:0]  frm_start_len,
  input  logic [1:0]   frm_start_count,
  input  logic [95:0]  frm_start_dw,

  // TRACKER, SAME CYCLE
  input  logic [1:0]   start_class,
  input  logic         window_write,
  input  logic         window_clear,
  input  logic         window_drop,
  input  logic [7:0]   window_drop_index,

  // NUMBERING
  input  logic [16:0]  alloc_base,            // beat in stage 1
  input  logic [16:0]  alloc_first,           // beat in stage 1
  input  logic         block_entered,         // beat in stage 3 entered a new number block
  input  logic [16:0]  watermark,
  input  logic         fold_enable,

  // WINDOW PINS
  output logic         win_lookup_valid,
  output logic [7:0]   win_lookup_seq,
  output logic         win_write_valid,
  output logic [7:0]   win_write_seq,
  output logic [63:0]  win_write_data,
  input  logic [63:0]  win_read_data,

  // BEAT ONE CYCLE BEFORE IT LEAVES
  output logic [2:0]   beat_next_cont_count,
  output logic         beat_next_end,

  // BEAT LEAVING THE HOLDING BUFFER, FIELDS ZERO WHEN NO BEAT
  output logic [127:0] beat_dw,
  output logic [2:0]   beat_cont_count,
  output logic         beat_end,
  output logic         beat_end_lcrc_ok,
  output logic         beat_end_nullified,
  output logic         beat_end_cut,
  output logic         beat_end_match,
  output logic         beat_end_newer,        // the candidate's original is still newer than the watermark
  output logic [1:0]   beat_dllp_valid,
  output logic [1:0]   beat_dllp_crc_ok,
  output logic         beat_loss,
  output logic         beat_start,
  output logic [11:0]  beat_start_seq,
  output logic [10:0]  beat_start_len,
  output logic [1:0]   beat_start_count,
  output logic [1:0]   beat_start_class,
  output logic         beat_start_fold,
  output logic         beat_start_candidate,
  output logic [16:0]  beat_start_target,
  output logic [16:0]  beat_base,
  output logic [16:0]  beat_first,

  output logic         busy
);

  localparam int HOLD = 8;                    // holding delay in core cycles
  localparam int READ = 6;                    // stage whose lookup data is at the pins
  localparam logic [1:0] CLASS_REPLAY = 2'd1;

  // Control fields are cleared by a flush and are zero without a beat.
  typedef struct packed {
    logic       valid;
    logic [2:0] cont_count;
    logic       end_flag;
    logic       end_lcrc_ok;
    logic       end_nullified;
    logic       end_cut;
    logic [1:0] dllp_valid;
    logic [1:0] dllp_crc_ok;
    logic       loss;
    logic       start;
    logic [1:0] start_count;
    logic [1:0] start_class;
    logic       lookup;                       // a lookup was issued for this start
  } control_t;

  typedef struct packed {
    logic [127:0] dw;                         // TLP in progress, then DLLPs, then new TLP
    logic [31:0]  end_lcrc;
    logic [11:0]  start_seq;
    logic [10:0]  start_len;
  } data_t;

  // STAGE 1: PACKING
  // Every DW that a beat reports occupies its own DW on the wire, so the beat's payload
  // always fits 128 bits.
  logic [31:0] packed_dw [4];
  logic [2:0]  dllp_offset;
  logic [2:0]  start_offset;
  control_t    control_in;
  data_t       data_in;

  assign dllp_offset  = frm_cont_count;
  assign start_offset = frm_cont_count + {2'b0, frm_dllp_valid[0]} + {2'b0, frm_dllp_valid[1]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      packed_dw[k] = 32'd0;
      if (3'(k) < frm_cont_count) begin
        packed_dw[k] = frm_cont_dw[32*k +: 32];
      end
      if (frm_dllp_valid[0] & (dllp_offset == 3'(k))) begin
        packed_dw[k] = frm_dllp_data[31:0];
      end
      if (frm_dllp_valid[1] & (dllp_offset + {2'b0, frm_dllp_valid[0]} == 3'(k))) begin
        packed_dw[k] = frm_dllp_data[63:32];
      end
      for (int j = 0; j < 3; j++) begin
        if (frm_start & (2'(j) < frm_start_count) & (start_offset + 3'(j) == 3'(k))) begin
          packed_dw[k] = frm_start_dw[32*j +: 32];
        end
      end
    end
  end

  always_comb begin
    control_in = '0;
    if (frm_valid & ~flush) begin
      control_in.valid         = 1'b1;
      control_in.cont_count    = frm_cont_count;
      control_in.end_flag      = frm_end;
      control_in.end_lcrc_ok   = frm_end_lcrc_ok;
      control_in.end_nullified = frm_end_nullified;
      control_in.end_cut       = frm_end_cut;
      control_in.dllp_valid    = frm_dllp_valid;
      control_in.dllp_crc_ok   = frm_dllp_crc_ok;
      control_in.loss          = frm_loss;
      control_in.start         = frm_start;
      control_in.start_count   = frm_start_count;
      control_in.start_class   = start_class;
      control_in.lookup        = frm_start & (start_class == CLASS_REPLAY);
    end
    data_in.dw        = {packed_dw[3], packed_dw[2], packed_dw[1], packed_dw[0]};
    data_in.end_lcrc  = frm_end_lcrc;
    data_in.start_seq = frm_start_seq;
    data_in.start_len = frm_start_len;
  end

  // HOLDING BUFFER
  control_t    control_q [1:HOLD];
  data_t       data_q [1:HOLD];
  logic [16:0] base_q [2:HOLD];
  logic [16:0] first_q [2:HOLD];
  logic        sampled_q [2:READ];            // valid bit as the lookup left the pin

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      for (int k = 1; k <= HOLD; k++) begin
        control_q[k] <= '0;
      end
    end else begin
      control_q[1] <= control_in;
      for (int k = 2; k <= HOLD; k++) begin
        control_q[k] <= control_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    data_q[1] <= data_in;
    for (int k = 2; k <= HOLD; k++) begin
      data_q[k] <= data_q[k-1];
    end
    base_q[2]  <= alloc_base;
    first_q[2] <= alloc_first;
    for (int k = 3; k <= HOLD; k++) begin
      base_q[k]  <= base_q[k-1];
      first_q[k] <= first_q[k-1];
    end
    sampled_q[3] <= sampled_q[2] & ~block_entered;
    sampled_q[4] <= sampled_q[3] & ~block_entered;
    for (int k = 5; k <= READ; k++) begin
      sampled_q[k] <= sampled_q[k-1];
    end
  end

  // LOOKUP (edge 0)
  logic lookup_valid_q;
  logic [7:0] lookup_seq_q;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= control_in.lookup;
    end
  end

  always_ff @(posedge clk) begin
    lookup_seq_q <= frm_start_seq[7:0];
  end

  assign win_lookup_valid = lookup_valid_q;
  assign win_lookup_seq   = lookup_seq_q;

  // WINDOW WRITE
  // The entry of a TLP that started in the previous beat takes its number straight from the
  // allocation, one cycle after the STP.
  logic [11:0] tlp_seq_q;
  logic [10:0] tlp_len_q;
  logic [16:0] tlp_first_q;
  logic [16:0] tlp_first;
  logic        write_valid_q;
  logic [7:0]  write_seq_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (frm_valid & frm_start) begin
      tlp_seq_q <= frm_start_seq;
      tlp_len_q <= frm_start_len;
    end
    if (control_q[1].start) begin
      tlp_first_q <= alloc_first;
    end
  end

  assign tlp_first = control_q[1].start ? alloc_first : tlp_first_q;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= frm_valid & window_write;
    end
  end

  always_ff @(posedge clk) begin
    write_seq_q  <= tlp_seq_q[7:0];
    write_data_q <= {frm_end_lcrc, tlp_len_q, tlp_seq_q[11:8], tlp_first};
  end

  assign win_write_valid = write_valid_q;
  assign win_write_seq   = write_seq_q;
  assign win_write_data  = write_data_q;

  // VALID BITS
  // A write sets its bit as it leaves the pin, and a lookup samples the bits as it leaves the
  // pin, so both see the window in the order of the wire. A clear in the same edge comes
  // later on the wire than the write, so it wins.
  logic [255:0] valid_q;
  logic         last_write_valid_q;           // the write that left the pin one cycle back
  logic [7:0]   last_write_seq_q;
  logic         lookup_spared;

  always_ff @(posedge clk) begin
    last_write_valid_q <= write_valid_q;
    last_write_seq_q   <= write_seq_q;
  end

  // The block clear belongs after the ends of the beat now in stage 3. The writes of the two
  // later ends have left the pin by now, so it spares them, and it kills the lookups of its
  // own beat and the next, which sampled the bits before it arrived.
  always_ff @(posedge clk) begin
    if (rst | flush | window_clear) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (window_drop & (window_drop_index == 8'(i))) begin
          valid_q[i] <= 1'b0;
        end else if (write_valid_q & (write_seq_q == 8'(i))) begin
          valid_q[i] <= 1'b1;
        end else if (block_entered & ~(last_write_valid_q & (last_write_seq_q == 8'(i)))) begin
          valid_q[i] <= 1'b0;
        end
      end
    end
  end

  assign lookup_spared = last_write_valid_q & (last_write_seq_q == lookup_seq_q);

  always_ff @(posedge clk) begin
    sampled_q[2] <= lookup_valid_q & valid_q[lookup_seq_q] & (~block_entered | lookup_spared);
  end

  // COMPARE (edge 5 data in, edge 6 result)
  logic [63:0] read_q;
  logic        hit_q;
  logic [31:0] entry_lcrc_q;
  logic [16:0] entry_number_q;

  always_ff @(posedge clk) begin
    read_q         <= win_read_data;
    hit_q          <= control_q[READ].lookup & sampled_q[READ] & (read_q[31:21] == data_q[READ].start_len) &
                      (read_q[20:17] == data_q[READ].start_seq[11:8]);
    entry_lcrc_q   <= read_q[63:32];
    entry_number_q <= read_q[16:0];
  end

  // DECISION (stage 7)
  // A candidate whose end has left the framer by now is short. Its end is the first one
  // after its STP, searched from stage 6 back to the framer output.
  logic        candidate;
  logic        short_end;
  logic [31:0] short_lcrc;
  logic        short_good;
  logic        fold;
  logic [16:0] entry_age;

  assign entry_age = entry_number_q - watermark;
  assign candidate = hit_q & fold_enable & (entry_age != 17'd0) & ~entry_age[16];

  always_comb begin
    short_end  = frm_valid & frm_end & ~flush;
    short_lcrc = frm_end_lcrc;
    short_good = frm_end_lcrc_ok & ~frm_end_nullified & ~frm_end_cut;
    for (int k = 1; k < HOLD - 1; k++) begin
      if (control_q[k].end_flag) begin
        short_end  = 1'b1;
        short_lcrc = data_q[k].end_lcrc;
        short_good = control_q[k].end_lcrc_ok & ~control_q[k].end_nullified & ~control_q[k].end_cut;
      end
    end
  end

  assign fold = candidate & short_end & short_good & (short_lcrc == entry_lcrc_q);

  // A long candidate's end reaches stage 7 after its STP, with the entry it was compared to.
  // The watermark may have passed the entry's record since, so it is checked again.
  logic [31:0] tlp_entry_lcrc_q;
  logic [16:0] tlp_entry_number_q;
  logic        end_match;
  logic [16:0] end_age;
  logic        end_newer;

  always_ff @(posedge clk) begin
    if (control_q[HOLD-1].start) begin
      tlp_entry_lcrc_q   <= entry_lcrc_q;
      tlp_entry_number_q <= entry_number_q;
    end
  end

  assign end_match = data_q[HOLD-1].end_lcrc == tlp_entry_lcrc_q;
  assign end_age   = tlp_entry_number_q - watermark;
  assign end_newer = (end_age != 17'd0) & ~end_age[16];

  logic        fold_q;
  logic        candidate_q;
  logic        end_match_q;
  logic        end_newer_q;
  logic [16:0] target_q;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      fold_q      <= 1'b0;
      candidate_q <= 1'b0;
      end_match_q <= 1'b0;
      end_newer_q <= 1'b0;
    end else begin
      fold_q      <= control_q[HOLD-1].start & fold;
      candidate_q <= control_q[HOLD-1].start & candidate & ~short_end;
      end_match_q <= control_q[HOLD-1].end_flag & end_match;
      end_newer_q <= control_q[HOLD-1].end_flag & end_newer;
    end
  end

  always_ff @(posedge clk) begin
    target_q <= entry_number_q;
  end

  // OUTPUT
  assign beat_next_cont_count = control_q[HOLD-1].cont_count;
  assign beat_next_end        = control_q[HOLD-1].end_flag;
  assign beat_dw              = data_q[HOLD].dw;
  assign beat_cont_count      = control_q[HOLD].cont_count;
  assign beat_end             = control_q[HOLD].end_flag;
  assign beat_end_lcrc_ok     = control_q[HOLD].end_lcrc_ok;
  assign beat_end_nullified   = control_q[HOLD].end_nullified;
  assign beat_end_cut         = control_q[HOLD].end_cut;
  assign beat_end_match       = end_match_q;
  assign beat_end_newer       = end_newer_q;
  assign beat_dllp_valid      = control_q[HOLD].dllp_valid;
  assign beat_dllp_crc_ok     = control_q[HOLD].dllp_crc_ok;
  assign beat_loss            = control_q[HOLD].loss;
  assign beat_start           = control_q[HOLD].start;
  assign beat_start_seq       = data_q[HOLD].start_seq;
  assign beat_start_len       = data_q[HOLD].start_len;
  assign beat_start_count     = control_q[HOLD].start_count;
  assign beat_start_class     = control_q[HOLD].start_class;
  assign beat_start_fold      = fold_q;
  assign beat_start_candidate = candidate_q;
  assign beat_start_target    = target_q;
  assign beat_base            = base_q[HOLD];
  assign beat_first           = first_q[HOLD];

  always_comb begin
    busy = lookup_valid_q | write_valid_q;
    for (int k = 1; k <= HOLD; k++) begin
      busy = busy | control_q[k].valid;
    end
  end

endmodule
