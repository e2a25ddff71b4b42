// Unit bench of the sequence tracker against the classification and advance rules.
`timescale 1ns / 1ps

module ltc_port_tracker_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;

  always #0.4445 clk = ~clk;

  logic        frm_valid = 1'b0;
  logic        frm_end = 1'b0;
  logic        frm_end_lcrc_ok = 1'b0;
  logic        frm_end_nullified = 1'b0;
  logic        frm_end_cut = 1'b0;
  logic        frm_loss = 1'b0;
  logic        frm_start = 1'b0;
  logic [11:0] frm_start_seq = '0;
  logic        link_restart = 1'b0;
  logic [11:0] ack_seq = '0;
  logic [1:0]  start_class;
  logic        window_write;
  logic        window_clear;
  logic        window_drop;
  logic [7:0]  window_drop_index;
  logic [11:0] next_expected;
  logic [11:0] acknowledged;
  logic        in_sync;

  ltc_port_tracker dut (.*);

  // MODEL
  bit [11:0] model_expected = '0;
  bit        model_synced = 1'b0;
  bit [11:0] model_acked = '0;          // the level two cycles back, as the tracker registers it
  bit [11:0] ack_pending = '0;
  bit        in_tlp = 1'b0;
  bit [11:0] tlp_seq;
  bit [1:0]  tlp_class;
  int        tlp_beats_left;
  int        errors = 0;
  int        class_seen [4];
  int        writes_seen = 0;
  int        clears_seen = 0;
  int        drops_seen = 0;
  bit        seen_write;                // window outputs of the last beat
  bit        seen_clear;
  bit        seen_drop;
  bit [7:0]  seen_drop_index;

  function automatic bit [1:0] classify(bit [11:0] s);
    int distance = 12'(model_expected - s);
    int gap = 12'(model_expected - 12'd1 - model_acked);
    int bound = (gap < 256) ? gap : 256;
    if (!model_synced) begin
      return 2'd3;
    end
    if (distance >= 1 && distance <= bound) begin
      return 2'd1;
    end
    if (s == model_expected || s == model_expected + 12'd1) begin
      return 2'd0;
    end
    return 2'd2;
  endfunction

  // One beat: drive it, let the DUT settle, compare, then advance the model.
  task automatic beat(bit valid, bit end_flag, bit good, bit nullified, bit cut, bit loss, bit restart,
                      bit start, bit [11:0] seq, bit [11:0] ack_next);
    bit        expect_write = 1'b0;
    bit        expect_clear = 1'b0;
    bit        expect_drop = 1'b0;
    bit [7:0]  expect_drop_index = '0;
    bit [1:0]  expect_class = '0;
    bit        lose = valid & (loss | restart);
    @(negedge clk);
    frm_valid = valid;
    frm_end = end_flag;
    frm_end_lcrc_ok = good;
    frm_end_nullified = nullified;
    frm_end_cut = cut;
    frm_loss = loss;
    link_restart = restart;
    frm_start = start;
    frm_start_seq = seq;
    ack_seq = ack_next;

    // end of the TLP in progress
    if (valid && end_flag && in_tlp) begin
      if (good && !nullified && !cut) begin
        bit writes = 1'b0;
        if (!model_synced) begin
          model_synced = 1'b1;
          writes = 1'b1;
        end else if (tlp_class == 2'd0) begin
          if (tlp_seq == model_expected + 12'd1) begin
            expect_drop = 1'b1;
            expect_drop_index = model_expected[7:0];
          end
          writes = 1'b1;
        end else if (tlp_class == 2'd2 && 12'(tlp_seq - model_expected) >= 2 && 12'(tlp_seq - model_expected) < 2048) begin
          expect_clear = 1'b1;
          writes = 1'b1;
        end
        if (writes) begin
          model_expected = tlp_seq + 12'd1;
          expect_write = !lose;
        end
      end
      in_tlp = 1'b0;
    end
    if (lose) begin
      model_synced = 1'b0;
      expect_clear = 1'b1;
      in_tlp = 1'b0;
    end
    if (valid && start) begin
      expect_class = classify(seq);
      in_tlp = 1'b1;
      tlp_seq = seq;
      tlp_class = expect_class;
    end

    #0.1;
    if (valid && start && start_class != expect_class) begin
      $display("ERROR seq %0d E %0d A %0d synced %b: class %0d, expected %0d", seq, next_expected,
               model_acked, model_synced, start_class, expect_class);
      errors++;
    end
    if (window_write != expect_write || window_clear != expect_clear || window_drop != expect_drop ||
        (expect_drop && window_drop_index != expect_drop_index)) begin
      $display("ERROR window write %b clear %b drop %b %0d, expected %b %b %b %0d (seq %0d)", window_write,
               window_clear, window_drop, window_drop_index, expect_write, expect_clear, expect_drop,
               expect_drop_index, tlp_seq);
      errors++;
    end
    seen_write = window_write;
    seen_clear = window_clear;
    seen_drop = window_drop;
    seen_drop_index = window_drop_index;
    if (valid && start) begin
      class_seen[expect_class]++;
    end
    writes_seen += expect_write;
    clears_seen += expect_clear;
    drops_seen += expect_drop;
    @(posedge clk);
    #0.1;
    model_acked = ack_pending;
    ack_pending = ack_next;
    if (model_synced && next_expected != model_expected) begin
      $display("ERROR next expected %0d, model %0d", next_expected, model_expected);
      errors++;
    end
    if (in_sync != model_synced || acknowledged != model_acked) begin
      $display("ERROR in_sync %b acknowledged %0d, model %b %0d", in_sync, acknowledged,
               model_synced, model_acked);
      errors++;
    end
  endtask

  // A sequence number chosen near the rule edges.
  function automatic bit [11:0] pick_seq();
    int gap = 12'(model_expected - 12'd1 - model_acked);
    int bound = (gap < 256) ? gap : 256;
    case ($urandom_range(0, 11))
      0, 1, 2: return model_expected;
      3:       return model_expected + 12'd1;
      4:       return model_expected + 12'($urandom_range(2, 4));
      5:       return model_expected + 12'($urandom_range(2040, 2056));
      6:       return model_expected - 12'(bound) + 12'($urandom_range(0, 2)) - 12'd1;
      7:       return model_expected - 12'($urandom_range(1, 3));
      8:       return model_expected - 12'($urandom_range(250, 262));
      9:       return model_acked + 12'($urandom_range(0, 2));
      default: return 12'($urandom());
    endcase
  endfunction

  function automatic bit [11:0] pick_ack();
    case ($urandom_range(0, 5))
      0:       return model_expected - 12'($urandom_range(1, 3));
      1:       return model_expected - 12'($urandom_range(254, 260));
      2:       return model_expected - 12'($urandom_range(1, 600));
      default: return ack_pending;
    endcase
  endfunction

  // Traffic: TLPs of one to four beats, back to back or with gaps, with the ACK level moving.
  task automatic traffic(int count, int restart_rate, int loss_rate);
    int left = 0;
    for (int k = 0; k < count; k++) begin
      bit        valid = ($urandom_range(0, 7) != 0);
      bit        end_flag = 1'b0;
      bit        start = 1'b0;
      bit        good = ($urandom_range(0, 5) != 0);
      bit        nullified = !good && ($urandom_range(0, 1) == 0);
      bit        loss = valid && ($urandom_range(0, loss_rate) == 0);
      bit        restart = valid && !loss && ($urandom_range(0, restart_rate) == 0);
      bit [11:0] ack_next = ($urandom_range(0, 9) == 0) ? pick_ack() : ack_pending;
      if (valid && in_tlp) begin
        left--;
        end_flag = (left == 0) || loss;
      end
      if (valid && !loss && (!in_tlp || end_flag) && $urandom_range(0, 2) != 0) begin
        start = 1'b1;
        left = $urandom_range(1, 4);
      end
      beat(valid, end_flag, good, nullified, loss && in_tlp, loss, restart, start, start ? pick_seq() : 12'd0,
           ack_next);
    end
  endtask

  // Window outputs of a beat against a case of the replay rule models
  task automatic expect_window(string name, bit write, bit clear, bit drop, bit [7:0] drop_index);
    if (seen_write != write || seen_clear != clear || seen_drop != drop ||
        (drop && seen_drop_index != drop_index)) begin
      $display("ERROR %s: write %b clear %b drop %b %0d, the case needs %b %b %b %0d", name, seen_write, seen_clear,
               seen_drop, seen_drop_index, write, clear, drop, drop_index);
      errors++;
    end
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) begin
      beat(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 12'd0, ack_pending);
    end
  endtask

  initial begin
    fork
      begin
        #1ms;
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // unsynchronized start: a bad TLP leaves it unsynchronized, a good one loads E
    beat(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd4090, 12'd0);
    beat(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd4094, 12'd0);
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd4095, 12'd4000);
    if (!in_sync || next_expected != 12'd4095) begin
      $display("ERROR first good TLP did not load next expected");
      errors++;
    end

    // across the 4096 wrap: E, one ahead (skip), replay at the window edge
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd1, 12'd4000);
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd1, 12'd4000);
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 12'd0, 12'd4000);
    quiet(3);

    // a TLP lost at the analyzer alone: the good TLP one ahead clears its entry
    beat(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 12'd100, 12'd99);
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd101, 12'd99);
    beat(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd102, 12'd99);
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 12'd0, 12'd99);
    expect_window("analyzer lost one TLP", 1'b1, 1'b0, 1'b1, 8'd101);

    // resync then InitFC1 in one beat: the clear comes after the write, which is dropped
    beat(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 12'd4093, 12'd4093);
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd4094, 12'd4093);
    beat(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd4095, 12'd4093);
    beat(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd0, 12'd4093);
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 12'd0, 12'd4093);
    expect_window("resync then InitFC1", 1'b0, 1'b1, 1'b0, 8'd0);

    // resync alone keeps its own write, and so does the first good TLP after InitFC1
    beat(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd0, 12'd4093);
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 12'd5, 12'd4093);
    expect_window("first TLP after InitFC1", 1'b1, 1'b0, 1'b0, 8'd0);
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 12'd0, 12'd4093);
    expect_window("resync", 1'b1, 1'b1, 1'b0, 8'd0);
    quiet(3);

    // long random runs with the ACK level near the 256 bound
    traffic(20000, 400, 400);
    quiet(4);

    // unsynchronizing events in the same beat as a good end
    beat(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, model_expected, ack_pending);
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, model_expected, ack_pending);
    beat(1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 12'd0, ack_pending);
    traffic(5000, 40, 60);

    // flush: unsynchronized, next expected kept
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    model_synced = 1'b0;
    in_tlp = 1'b0;
    #0.1;
    if (in_sync) begin
      $display("ERROR still in_sync after a flush");
      errors++;
    end
    traffic(3000, 400, 400);

    $display("classes new %0d replay %0d out %0d unsync %0d, writes %0d clears %0d drops %0d",
             class_seen[0], class_seen[1], class_seen[2], class_seen[3], writes_seen, clears_seen, drops_seen);
    if (class_seen[0] == 0 || class_seen[1] == 0 || class_seen[2] == 0 || class_seen[3] == 0 || drops_seen == 0) begin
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
