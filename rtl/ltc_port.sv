// Capture port partition: crossing FIFO, framer, tracker, matcher, formatter and port registers.
module ltc_port #(
  parameter int FIFO_DEPTH = 8
) (
  // NORTH
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  output logic         link_active,
  output logic         busy,
  output logic         win_lookup_valid,
  output logic [7:0]   win_lookup_seq,
  output logic         win_write_valid,
  output logic [7:0]   win_write_seq,
  output logic [63:0]  win_write_data,
  input  logic [63:0]  win_read_data,
  output logic [1:0]   rec_valid,
  output logic [255:0] rec_data,
  input  logic [16:0]  rec_drop_number,
  input  logic [47:0]  ts_value,
  input  logic         ack_in_valid,
  input  logic [11:0]  ack_in_seq,
  output logic         ack_out_valid,
  output logic [11:0]  ack_out_seq,
  input  logic         reg_port_enable,
  input  logic         reg_fold_enable,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SOUTH
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic [127:0] pcs_data,
  input  logic         pcs_valid,
  input  logic         pcs_block,
  input  logic [1:0]   pcs_sync,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // RESETS
  logic core_rst_n_sync;
  logic pclk_rst_n_sync;
  logic core_rst;
  logic pclk_rst;
  logic link_reset;                           // pclk side in reset, seen in the core domain
  logic read_down;                            // FIFO read side stopped: reset, handshake or disable

  ltc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  ltc_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n_in  (pclk_rst_n),
    .rst_n_out (pclk_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;
  assign pclk_rst = ~pclk_rst_n_sync;

  // PIN REGISTERS
  logic [16:0] drop_number_q;
  logic [47:0] ts_q;
  logic        ack_in_valid_q;
  logic [11:0] ack_in_seq_q;
  logic        port_enable_q;
  logic        fold_enable_q;
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      port_enable_q <= 1'b0;
      fold_enable_q <= 1'b0;
      req_q         <= 1'b0;
    end else begin
      port_enable_q <= reg_port_enable;
      fold_enable_q <= reg_fold_enable;
      req_q         <= reg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    drop_number_q  <= rec_drop_number;
    ts_q           <= ts_value;
    ack_in_valid_q <= ack_in_valid;
    ack_in_seq_q   <= ack_in_seq;
    write_q        <= reg_write;
    addr_q         <= reg_addr;
    wdata_q        <= reg_wdata;
  end

  // CROSSING FIFO
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         rd_os;
  logic         rd_sync_error;
  logic         fifo_busy;

  ltc_port_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .pclk          (pclk),
    .pclk_rst      (pclk_rst),
    .pcs_data      (pcs_data),
    .pcs_valid     (pcs_valid),
    .pcs_block     (pcs_block),
    .pcs_sync      (pcs_sync),
    .link_active   (link_active),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .port_enable   (port_enable_q),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_os         (rd_os),
    .rd_block      (),
    .rd_sync_error (rd_sync_error),
    .rd_down       (read_down),
    .rd_link_reset (link_reset),
    .fifo_busy     (fifo_busy)
  );

  // FRAMER
  logic         frm_valid;
  logic [2:0]   frm_cont_count;
  logic [127:0] frm_cont_dw;
  logic         frm_end;
  logic [31:0]  frm_end_lcrc;
  logic         frm_end_lcrc_ok;
  logic         frm_end_nullified;
  logic         frm_end_cut;
  logic [1:0]   frm_dllp_valid;
  logic [63:0]  frm_dllp_data;
  logic [1:0]   frm_dllp_crc_ok;
  logic         frm_start;
  logic [11:0]  frm_start_seq;
  logic [10:0]  frm_start_len;
  logic [1:0]   frm_start_count;
  logic [95:0]  frm_start_dw;
  logic         frm_loss;
  logic         frm_os;
  logic         frm_data_beat;
  logic         frm_in_stream;
  logic         framer_rst;

  // A disabled or restarting read side restarts the framer in its search state.
  assign framer_rst = core_rst | read_down;

  ltc_port_framer u_framer (
    .core_clk          (core_clk),
    .core_rst          (framer_rst),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_os             (rd_os),
    .rd_sync_error     (rd_sync_error),
    .frm_valid         (frm_valid),
    .frm_cont_count    (frm_cont_count),
    .frm_cont_dw       (frm_cont_dw),
    .frm_end           (frm_end),
    .frm_end_lcrc      (frm_end_lcrc),
    .frm_end_lcrc_ok   (frm_end_lcrc_ok),
    .frm_end_nullified (frm_end_nullified),
    .frm_end_cut       (frm_end_cut),
    .frm_dllp_valid    (frm_dllp_valid),
    .frm_dllp_data     (frm_dllp_data),
    .frm_dllp_crc_ok   (frm_dllp_crc_ok),
    .frm_start         (frm_start),
    .frm_start_seq     (frm_start_seq),
    .frm_start_len     (frm_start_len),
    .frm_start_count   (frm_start_count),
    .frm_start_dw      (frm_start_dw),
    .frm_loss          (frm_loss),
    .frm_os            (frm_os),
    .frm_data_beat     (frm_data_beat),
    .frm_in_stream     (frm_in_stream)
  );

  // LINK EVENTS
  // ACK (00h), NAK (10h) and InitFC1 for VC0 (40h, 50h, 60h) count only with a good DLLP CRC.
  logic [1:0]  dllp_good;
  logic [1:0]  dllp_acknak;
  logic [1:0]  dllp_restart;
  logic        link_restart;
  logic        ack_out_valid_q;
  logic [11:0] ack_out_seq_q;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      dllp_good[j]    = frm_valid & frm_dllp_valid[j] & frm_dllp_crc_ok[j];
      dllp_acknak[j]  = dllp_good[j] & ((frm_dllp_data[32*j +: 8] == 8'h00) | (frm_dllp_data[32*j +: 8] == 8'h10));
      dllp_restart[j] = dllp_good[j] & ((frm_dllp_data[32*j +: 8] == 8'h40) | (frm_dllp_data[32*j +: 8] == 8'h50) |
                                        (frm_dllp_data[32*j +: 8] == 8'h60));
    end
  end

  assign link_restart = |dllp_restart;

  always_ff @(posedge core_clk) begin
    if (core_rst | link_reset) begin
      ack_out_valid_q <= 1'b0;
      ack_out_seq_q   <= 12'd0;
    end else if (dllp_acknak[1]) begin
      ack_out_valid_q <= 1'b1;
      ack_out_seq_q   <= {frm_dllp_data[51:48], frm_dllp_data[63:56]};
    end else if (dllp_acknak[0]) begin
      ack_out_valid_q <= 1'b1;
      ack_out_seq_q   <= {frm_dllp_data[19:16], frm_dllp_data[31:24]};
    end
  end

  assign ack_out_valid = ack_out_valid_q;
  assign ack_out_seq   = ack_out_seq_q;

  // TRACKER
  logic [1:0]  start_class;
  logic        window_write;
  logic        window_clear;
  logic        window_drop;
  logic [7:0]  window_drop_index;
  logic [11:0] next_expected;
  logic [11:0] acknowledged;
  logic        in_sync;

  ltc_port_tracker u_tracker (
    .clk               (core_clk),
    .rst               (core_rst | link_reset),
    .flush             (read_down),
    .frm_valid         (frm_valid),
    .frm_end           (frm_end),
    .frm_end_lcrc_ok   (frm_end_lcrc_ok),
    .frm_end_nullified (frm_end_nullified),
    .frm_end_cut       (frm_end_cut),
    .frm_loss          (frm_loss),
    .frm_start         (frm_start),
    .frm_start_seq     (frm_start_seq),
    .link_restart      (link_restart),
    .ack_seq           (ack_in_seq_q),
    .start_class       (start_class),
    .window_write      (window_write),
    .window_clear      (window_clear),
    .window_drop       (window_drop),
    .window_drop_index (window_drop_index),
    .next_expected     (next_expected),
    .acknowledged      (acknowledged),
    .in_sync           (in_sync)
  );

  // MATCHER
  logic [16:0]  alloc_base;
  logic [16:0]  alloc_first;
  logic         block_entered;
  logic [16:0]  watermark;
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

  ltc_port_matcher u_matcher (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .flush                (read_down),
    .frm_valid            (frm_valid),
    .frm_cont_count       (frm_cont_count),
    .frm_cont_dw          (frm_cont_dw),
    .frm_end              (frm_end),
    .frm_end_lcrc         (frm_end_lcrc),
    .frm_end_lcrc_ok      (frm_end_lcrc_ok),
    .frm_end_nullified    (frm_end_nullified),
    .frm_end_cut          (frm_end_cut),
    .frm_dllp_valid       (frm_dllp_valid),
    .frm_dllp_data        (frm_dllp_data),
    .frm_dllp_crc_ok      (frm_dllp_crc_ok),
    .frm_loss             (frm_loss),
    .frm_start            (frm_start),
    .frm_start_seq        (frm_start_seq),
    .frm_start_len        (frm_start_len),
    .frm_start_count      (frm_start_count),
    .frm_start_dw         (frm_start_dw),
    .start_class          (start_class),
    .window_write         (window_write),
    .window_clear         (window_clear),
    .window_drop          (window_drop),
    .window_drop_index    (window_drop_index),
    .alloc_base           (alloc_base),
    .alloc_first          (alloc_first),
    .block_entered        (block_entered),
    .watermark            (watermark),
    .fold_enable          (fold_enable_q),
    .win_lookup_valid     (win_lookup_valid),
    .win_lookup_seq       (win_lookup_seq),
    .win_write_valid      (win_write_valid),
    .win_write_seq        (win_write_seq),
    .win_write_data       (win_write_data),
    .win_read_data        (win_read_data),
    .beat_next_cont_count (beat_next_cont_count),
    .beat_next_end        (beat_next_end),
    .beat_dw              (beat_dw),
    .beat_cont_count      (beat_cont_count),
    .beat_end             (beat_end),
    .beat_end_lcrc_ok     (beat_end_lcrc_ok),
    .beat_end_nullified   (beat_end_nullified),
    .beat_end_cut         (beat_end_cut),
    .beat_end_match       (beat_end_match),
    .beat_end_newer       (beat_end_newer),
    .beat_dllp_valid      (beat_dllp_valid),
    .beat_dllp_crc_ok     (beat_dllp_crc_ok),
    .beat_loss            (beat_loss),
    .beat_start           (beat_start),
    .beat_start_seq       (beat_start_seq),
    .beat_start_len       (beat_start_len),
    .beat_start_count     (beat_start_count),
    .beat_start_class     (beat_start_class),
    .beat_start_fold      (beat_start_fold),
    .beat_start_candidate (beat_start_candidate),
    .beat_start_target    (beat_start_target),
    .beat_base            (beat_base),
    .beat_first           (beat_first),
    .busy                 (matcher_busy)
  );

  // FORMATTER
  logic [16:0] next_record;
  logic [1:0]  fold_count;
  logic        mismatch_count;
  logic [2:0]  drop_count;
  logic        formatter_busy;

  ltc_port_formatter u_formatter (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .restart              (link_reset),
    .flush                (read_down),
    .alloc_valid          (frm_valid),
    .alloc_dllp_valid     (frm_dllp_valid),
    .alloc_start          (frm_start),
    .alloc_len            (frm_start_len),
    .alloc_base           (alloc_base),
    .alloc_first          (alloc_first),
    .block_entered        (block_entered),
    .beat_next_cont_count (beat_next_cont_count),
    .beat_next_end        (beat_next_end),
    .beat_dw              (beat_dw),
    .beat_cont_count      (beat_cont_count),
    .beat_end             (beat_end),
    .beat_end_lcrc_ok     (beat_end_lcrc_ok),
    .beat_end_nullified   (beat_end_nullified),
    .beat_end_cut         (beat_end_cut),
    .beat_end_match       (beat_end_match),
    .beat_end_newer       (beat_end_newer),
    .beat_dllp_valid      (beat_dllp_valid),
    .beat_dllp_crc_ok     (beat_dllp_crc_ok),
    .beat_loss            (beat_loss),
    .beat_start           (beat_start),
    .beat_start_seq       (beat_start_seq),
    .beat_start_len       (beat_start_len),
    .beat_start_count     (beat_start_count),
    .beat_start_class     (beat_start_class),
    .beat_start_fold      (beat_start_fold),
    .beat_start_candidate (beat_start_candidate),
    .beat_start_target    (beat_start_target),
    .beat_base            (beat_base),
    .beat_first           (beat_first),
    .ts_value             (ts_q),
    .drop_number          (drop_number_q),
    .watermark            (watermark),
    .next_record          (next_record),
    .rec_valid            (rec_valid),
    .rec_data             (rec_data),
    .fold_count           (fold_count),
    .mismatch_count       (mismatch_count),
    .drop_count           (drop_count),
    .busy                 (formatter_busy)
  );

  logic busy_q;

  // EVENT COUNTS
  localparam int COUNTERS = 10;
  localparam int COUNT_TLP      = 0;
  localparam int COUNT_DLLP     = 1;
  localparam int COUNT_FOLD     = 2;
  localparam int COUNT_MISMATCH = 3;
  localparam int COUNT_DROP     = 4;
  localparam int COUNT_LCRC     = 5;
  localparam int COUNT_LOSS     = 6;
  localparam int COUNT_RESTART  = 7;
  localparam int COUNT_DATA     = 8;
  localparam int COUNT_OS       = 9;

  // Registers sit at word addresses 0x00 to 0x3C, slot = address / 4
  localparam int SLOT_STATUS      = 0;
  localparam int SLOT_EXPECTED    = 1;
  localparam int SLOT_ACKNOWLEDGE = 2;
  localparam int SLOT_SCRATCH     = 11;
  localparam int SLOT_WATERMARK   = 12;
  localparam int SLOT_NEXT_RECORD = 13;
  localparam int COUNTER_SLOT [COUNTERS] = '{3, 4, 5, 6, 7, 8, 9, 10, 14, 15};

  logic [2:0]  increment [COUNTERS];
  logic [2:0]  increment_q [COUNTERS];
  logic [31:0] counter_q [COUNTERS];
  logic        register_rst;
  logic        req_seen_q;
  logic [15:0] select_q;                      // one-hot slot of the held address
  logic        access;
  logic        write_strobe;
  logic        reg_ack_q;

  // Counters, SCRATCH and the tracker follow both the core and the pclk reset.
  assign register_rst = core_rst | link_reset;

  // The address is decoded in the first cycle of a request and used in the second, so the
  // read multiplexer and the counter clears start from registers.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      req_seen_q <= 1'b0;
    end else begin
      req_seen_q <= req_q;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 16; i++) begin
      select_q[i] <= (addr_q == 8'(4 * i));
    end
  end

  assign access       = req_q & req_seen_q & ~reg_ack_q;
  assign write_strobe = access & write_q;

  always_comb begin
    increment[COUNT_TLP]      = {2'b0, frm_valid & frm_end};
    increment[COUNT_DLLP]     = frm_valid ? {2'b0, frm_dllp_valid[0]} + {2'b0, frm_dllp_valid[1]} : 3'd0;
    increment[COUNT_FOLD]     = {1'b0, fold_count};
    increment[COUNT_MISMATCH] = {2'b0, mismatch_count};
    increment[COUNT_DROP]     = drop_count;
    increment[COUNT_LCRC]     = {2'b0, frm_valid & frm_end & ~frm_end_lcrc_ok & ~frm_end_nullified & ~frm_end_cut};
    increment[COUNT_LOSS]     = {2'b0, frm_valid & frm_loss};
    increment[COUNT_RESTART]  = {2'b0, dllp_restart[0]} + {2'b0, dllp_restart[1]};
    increment[COUNT_DATA]     = {2'b0, frm_valid & frm_data_beat};
    increment[COUNT_OS]       = {2'b0, frm_valid & frm_os};
  end

  always_ff @(posedge core_clk) begin
    if (register_rst) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment_q[i] <= 3'd0;
        counter_q[i]   <= 32'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment_q[i] <= increment[i];
        if (write_strobe & select_q[COUNTER_SLOT[i]]) begin
          counter_q[i] <= 32'd0;
        end else begin
          counter_q[i] <= counter_q[i] + {29'd0, increment_q[i]};
        end
      end
    end
  end

  // PORT REGISTERS
  logic [31:0] reg_rdata_q;
  logic [31:0] scratch_q;
  logic [31:0] read_value;

  always_ff @(posedge core_clk) begin
    if (register_rst) begin
      scratch_q <= 32'd0;
    end else if (write_strobe & select_q[SLOT_SCRATCH]) begin
      scratch_q <= wdata_q;
    end
  end

  always_comb begin
    read_value = 32'd0;
    read_value |= select_q[SLOT_STATUS] ? {29'd0, busy_q, in_sync, frm_in_stream} : 32'd0;
    read_value |= select_q[SLOT_EXPECTED] ? {20'd0, next_expected} : 32'd0;
    read_value |= select_q[SLOT_ACKNOWLEDGE] ? {15'd0, ack_in_valid_q, 4'd0, acknowledged} : 32'd0;
    read_value |= select_q[SLOT_SCRATCH] ? scratch_q : 32'd0;
    read_value |= select_q[SLOT_WATERMARK] ? {15'd0, watermark} : 32'd0;
    read_value |= select_q[SLOT_NEXT_RECORD] ? {15'd0, next_record} : 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      read_value |= select_q[COUNTER_SLOT[i]] ? counter_q[i] : 32'd0;
    end
  end

  // Four-phase handshake: one access per rising request, acknowledge held until it falls.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_ack_q <= 1'b0;
    end else if (access) begin
      reg_ack_q <= 1'b1;
    end else if (!req_q) begin
      reg_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_rdata_q <= 32'd0;
    end else if (access) begin
      reg_rdata_q <= write_q ? 32'd0 : read_value;
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // BUSY
  // The framer has no busy of its own, so the beats it holds are followed here by their
  // rd_valid, four cycles being its latency.
  logic [3:0] framer_beats_q;

  always_ff @(posedge core_clk) begin
    if (framer_rst) begin
      framer_beats_q <= 4'd0;
    end else begin
      framer_beats_q <= {framer_beats_q[2:0], rd_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    busy_q <= fifo_busy | (framer_beats_q != 4'd0) | frm_valid | matcher_busy | formatter_busy | req_q | reg_ack_q;
  end

  assign busy = busy_q;

  // SCAN
  // The chains are stitched in the layout, so the RTL only ties the outputs.
  assign scan_out = 32'd0;

endmodule
