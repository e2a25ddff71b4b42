// Unit bench of the capture buffer with random clock phases and resets of either side.
`timescale 1ns / 1ps

module ltc_capture_buffer_tb;

  localparam int WORDS = 1 << 16;
  localparam real MARGIN_NS = 20.0;

  // CLOCKS, with random phases
  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  real  core_half = 0.4445;
  real  mem_half = 0.5;

  initial begin
    #($urandom_range(1000) / 1000.0);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(1000) / 1000.0);
    forever #(mem_half) mem_clk = ~mem_clk;
  end

  logic         core_rst_n = 1'b0;
  logic         mem_rst_n = 1'b0;
  logic [3:0]   write_lanes = '0;
  logic [511:0] write_data = '0;
  logic         write_room;
  logic         write_discard;
  logic         write_busy;
  logic         write_flush_toggle = 1'b0;
  logic         read_enable;
  logic [511:0] read_data;
  logic [6:0]   read_count;
  logic         read_available;
  logic         read_flush;
  logic         read_discard;

  ltc_capture_buffer dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .write_lanes        (write_lanes),
    .write_data         (write_data),
    .write_room         (write_room),
    .write_discard      (write_discard),
    .write_busy         (write_busy),
    .write_flush_toggle (write_flush_toggle),
    .mem_clk            (mem_clk),
    .mem_rst_n          (mem_rst_n),
    .read_enable        (read_enable),
    .read_data          (read_data),
    .read_count         (read_count),
    .read_available     (read_available),
    .read_flush         (read_flush),
    .read_discard       (read_discard)
  );

  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) begin
      $display("error at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic logic [511:0] word_of(int seq);
    logic [511:0] word;
    for (int i = 0; i < 8; i++) begin
      word[64*i +: 64] = {32'(seq), 8'(i), 8'(seq * 7 + i), 16'hC0DE};
    end
    return word;
  endfunction

  // WRITE SIDE MODEL
  // Like the merge: a number of lanes is decided while write_room is high,
  // put on the pins at the next edge and written at the edge after, in lane
  // order, so a word may be written over
  // several cycles. The flush toggle changes on the edge that writes the last
  // lane of the word it follows. A discard clears the lane rows, and the word
  // left open is lost.
  int  writer_pct = 100;
  int  present_count = 0;                // complete words presented
  real present_time [WORDS];
  int  decide_q = 0;
  int  lane_ptr = 0;
  int  presented_seq = -1;               // word completed by the lanes on the pins
  int  flush_after = -1;                 // seq of the word that a flush follows
  int  flush_sent = 0;
  int  flush_seq [WORDS];

  always @(posedge core_clk) begin
    logic [3:0]   lanes;
    logic [511:0] data;
    logic [511:0] word;
    int           l;
    if (!core_rst_n || write_discard) begin
      decide_q = 0;
      write_lanes <= '0;
      if (lane_ptr != 0) begin
        present_time[present_count] = $realtime;
        present_count++;
      end
      lane_ptr = 0;
      presented_seq = -1;
      if (!core_rst_n) begin
        write_flush_toggle <= 1'b0;
      end
    end else begin
      if (presented_seq >= 0 && presented_seq == flush_after) begin
        write_flush_toggle <= ~write_flush_toggle;
        flush_seq[flush_sent] = flush_after;
        flush_sent++;
        flush_after = -1;
      end
      presented_seq = -1;
      lanes = '0;
      data = '0;
      for (int k = 0; k < decide_q; k++) begin
        l = (lane_ptr + k) % 4;
        word = word_of(present_count);
        lanes[l] = 1'b1;
        data[128*l +: 128] = word[128*l +: 128];
        if (l == 3) begin
          present_time[present_count] = $realtime;
          presented_seq = present_count;
          present_count++;
        end
      end
      lane_ptr = (lane_ptr + decide_q) % 4;
      write_lanes <= lanes;
      write_data <= data;
      if (write_room && ($urandom_range(99) < writer_pct)) begin
        decide_q = (writer_pct == 100) ? 4 : $urandom_range(4, 1);
      end else begin
        decide_q = 0;
      end
    end
  end

  // RESET BOOKKEEPING
  real last_reset_time = -1000.0;
  int  resets = 0;
  real cutoff_time = -1000.0;            // words presented earlier must not appear

  always @(negedge core_rst_n or negedge mem_rst_n) begin
    last_reset_time = $realtime;
    resets++;
  end

  always @(negedge mem_rst_n) begin
    cutoff_time = $realtime;
  end

  // READ SIDE MODEL
  int  reader_pct = 100;
  bit  reader_go = 1'b0;
  bit  pending = 1'b0;
  real pending_cutoff = -1000.0;
  int  last_seq = -1;
  int  delivered = 0;
  int  reads_issued = 0;
  int  flush_seen = 0;
  bit  discard_last = 1'b0;

  assign read_enable = reader_go && read_available;

  // A gap is a lost word, allowed only for words presented before a reset
  // or just after it, before the write side froze.
  function automatic void check_gap(int from, int upto);
    for (int m = from; m < upto; m++) begin
      if (present_time[m] > last_reset_time + MARGIN_NS) begin
        error($sformatf("word %0d lost without a reset", m));
        return;
      end
    end
  endfunction

  bit started = 1'b0;

  always @(posedge mem_clk) begin
    int seq;
    if (!started) begin
      // outputs are judged only once the power-on reset has acted
    end else if (pending) begin
      seq = int'(read_data[63:32]);
      if (read_data != word_of(seq)) begin
        error($sformatf("corrupt word after %0d: %h", last_seq, read_data[127:0]));
      end else if (seq <= last_seq) begin
        error($sformatf("word %0d after %0d: repeated or out of order", seq, last_seq));
      end else if (seq >= present_count) begin
        error($sformatf("word %0d never written", seq));
      end else begin
        if (present_time[seq] < pending_cutoff) begin
          error($sformatf("word %0d written before a reset that the read side has seen", seq));
        end
        check_gap(last_seq + 1, seq);
        last_seq = seq;
        delivered++;
      end
    end
    if (started && (read_available != (read_count != 7'd0))) begin
      error($sformatf("read_available %0d with %0d words counted", read_available, read_count));
    end
    if (started && read_flush) begin
      // every word up to the one the flush follows is read or counted
      if (flush_seen >= flush_sent) begin
        error($sformatf("flush seen that was never sent, %0d sent", flush_sent));
      end else if (reads_issued + int'(read_count) < flush_seq[flush_seen] + 1) begin
        error($sformatf("flush after word %0d seen with %0d read and %0d counted", flush_seq[flush_seen], reads_issued, read_count));
      end
      flush_seen++;
    end
    pending = read_enable;
    pending_cutoff = cutoff_time;
    if (read_enable) begin
      reads_issued++;
    end
    if (read_discard && !discard_last) begin
      cutoff_time = $realtime;
    end
    discard_last = read_discard;
    reader_go <= ($urandom_range(99) < reader_pct);
  end

  // RESET DRIVERS
  task automatic pulse_reset(bit core, bit mem, real length_ns, real core_delay, real mem_delay);
    fork
      if (core) begin
        #(core_delay);
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
      end
      if (mem) begin
        #(mem_delay);
        mem_rst_n = 1'b0;
        #(length_ns);
        mem_rst_n = 1'b1;
      end
    join
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge mem_clk);
  endtask

  initial begin
    string test;
    int    seed;
    int    start;
    real   start_time;
    int    kind;
    int    skew;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    skew = $urandom_range(40);
    mem_half = 0.5 * (1.0 + (skew - 20) / 1000.0);

    // power-on: both resets from a random state
    #(40.0 + $urandom_range(10));
    core_rst_n = 1'b1;
    #($urandom_range(10));
    mem_rst_n = 1'b1;
    started = 1'b1;
    settle(60);

    // full rate
    if (test == "all" || test == "rate") begin
      settle(100);
      start = delivered;
      start_time = $realtime;
      settle(1000);
      $display("FIGURE capture_words_per_mem_cycle %0.3f", real'(delivered - start) / (($realtime - start_time) / (2.0 * mem_half)));
      if (delivered - start < 990) begin
        error("buffer does not pass a word every mem_clk cycle");
      end
    end

    // flush toggles arrive no earlier than the word they follow
    if (test == "all" || test == "flush") begin
      for (int i = 0; i < 40; i++) begin
        reader_pct = $urandom_range(100, 5);
        writer_pct = $urandom_range(100, 5);
        settle($urandom_range(40, 1));
        @(posedge core_clk);
        flush_after = present_count + $urandom_range(3);
        settle(40);
      end
      writer_pct = 100;
      reader_pct = 100;
      settle(100);
      if (flush_seen != flush_sent || flush_sent < 35) begin
        error($sformatf("%0d flushes sent, %0d seen", flush_sent, flush_seen));
      end
    end

    // each reset alone and both together, at the minimum length, in traffic
    if (test == "all" || test == "reset") begin
      for (int i = 0; i < 36; i++) begin
        reader_pct = $urandom_range(100, 30);
        writer_pct = $urandom_range(100, 30);
        settle($urandom_range(300, 20));
        #($urandom_range(1000) / 1000.0);
        kind = i % 3;
        pulse_reset(kind != 1, kind != 0, 40.0 + ((i % 4 == 0) ? $urandom_range(30) : 0),
                    (kind == 2) ? $urandom_range(30000) / 1000.0 : 0.0,
                    (kind == 2) ? $urandom_range(30000) / 1000.0 : 0.0);
        start = delivered;
        settle(200);
        if (delivered == start) begin
          error($sformatf("no words after reset %0d", i));
        end
      end
    end

    // stop writing and check that nothing is left
    writer_pct = 0;
    reader_pct = 100;
    settle(200);
    check_gap(last_seq + 1, present_count);
    if (read_count != 7'd0 || write_busy) begin
      error("buffer not empty at the end");
    end
    $display("words written %0d, delivered %0d, resets %0d, flushes %0d", present_count, delivered, resets, flush_seen);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
