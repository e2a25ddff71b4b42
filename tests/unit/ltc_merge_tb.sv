// Unit bench of the record merge against a model of the capture buffer's write side.
`timescale 1ns / 1ps

module ltc_merge_tb;

  localparam int PORTS = 8;
  localparam int RECORDS = 1 << 17;
  // Under overload the ports at the pointer keep up. Markers come from the
  // ports entering a run (about 3.5 per 128 lanes, 3%), from stops of the
  // room flag (about 3.5 per 290 lanes, 1.5%), from the third port in
  // order, cut off when the first two take all four lanes (0.49 * 0.49 per
  // cycle, 7%), and from the fourth, at most every second of its 0.4 lanes
  // a cycle (5.5%).
  localparam int MARKER_SHARE_PCT = 17;
  localparam int LONGEST_WAIT = 8 * 32;   // eight runs of 32 writing cycles

  logic clk = 1'b0;

  always #0.4445 clk = ~clk;

  logic          rst = 1'b1;
  logic [15:0]   in_valid = '0;
  logic [2047:0] in_data = '0;
  logic [135:0]  drop_number;
  logic [255:0]  drop_count;
  logic [7:0]    drop_count_clear = '0;
  logic          flush = 1'b0;
  logic [15:0]   idle_flush_cycles = '0;
  logic          busy;
  logic [3:0]    lane_write;
  logic [511:0]  lane_data;
  logic          buffer_room = 1'b0;
  logic          buffer_discard = 1'b0;
  logic          buffer_discard_next = 1'b0;
  logic          buffer_busy;
  logic          flush_toggle;

  // Record counts as the spine's second stage forms them
  logic [255:0]  in_lost;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int s = 0; s < 2; s++) begin
        if (in_data[256*p+128*s+124 +: 3] == 3'd6 && in_data[256*p+128*s+96 +: 6] == 6'd0) begin
          in_lost[32*p+16*s +: 16] = in_data[256*p+128*s +: 16];
        end else begin
          in_lost[32*p+16*s +: 16] = 16'd1;
        end
      end
    end
  end

  ltc_merge dut (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_lost           (in_lost),
    .drop_number       (drop_number),
    .drop_count        (drop_count),
    .drop_count_clear  (drop_count_clear),
    .flush             (flush),
    .idle_flush_cycles (idle_flush_cycles),
    .busy              (busy),
    .lane_write        (lane_write),
    .lane_data         (lane_data),
    .buffer_room       (buffer_room),
    .buffer_discard    (buffer_discard),
    .buffer_discard_next (buffer_discard_next),
    .buffer_busy       (buffer_busy),
    .flush_toggle      (flush_toggle)
  );

  // CHECK REPORTING
  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) begin
      $display("error in cycle %0d: %s", cycle, text);
    end
  endfunction

  // TRAFFIC
  // Every record carries its port and its index in the port's stream, so
  // the checker can find what was sent. Kinds 1 to 5 take a record number.
  int unsigned  cycle = 0;
  int           rate [PORTS];            // percent chance of a record in each slot
  int           backref_pct = 10;
  int           own_marker_pct = 2;      // loss markers of the port's own record FIFO
  int           own_marker_count = 100;  // largest count they carry
  int           jump_number [PORTS];     // next record number override, or 0
  logic [127:0] sent [PORTS][];
  int           sent_count [PORTS];
  int           number_index [PORTS][];  // record number to index
  int unsigned  next_number [PORTS];

  // Envelope shaping: at most four records a cycle, and a memory bucket of
  // 32 ninths of a record a cycle (4 a mem_clk cycle) that holds
  // BUFFER_ALLOWANCE more.
  localparam int BUFFER_ALLOWANCE = 160;
  bit           shaped = 1'b0;
  int           core_tokens = 0;
  int           memory_ninths = 0;
  int           forced [PORTS] = '{default: -1};   // records of the next cycle, or -1 for the rate

  function automatic logic [127:0] make_record(int port, int index, int number, int unsigned stamp);
    logic [127:0] record;
    logic [22:0]  id;
    int           pick;
    int           target;
    id = {3'(port), 20'(index)};
    pick = $urandom_range(99);
    record = '0;
    if (pick < own_marker_pct) begin
      // loss marker of the port's own record FIFO
      record[127:124] = 4'd6;
      record[120:104] = 17'(number - 1);
      record[15:0] = 16'($urandom_range(own_marker_count, 1));
      record[38:16] = id;
      record[95:48] = 48'(stamp);
    end else if (pick < own_marker_pct + backref_pct && number > 1) begin
      target = number - $urandom_range((number > 40) ? 40 : number - 1, 1);
      record[127:124] = ($urandom_range(9) == 0) ? 4'd5 : 4'd4;
      record[120:104] = 17'(number);
      record[16:0] = 17'(target);
      record[39:17] = id;
      record[95:48] = 48'(stamp);
    end else if (pick < own_marker_pct + 38) begin
      record[127:124] = 4'd1;
      record[120:104] = 17'(number);
      record[97:96] = 2'($urandom_range(3));
      record[22:0] = id;
      record[43:32] = 12'($urandom);
      record[95:48] = 48'(stamp);
    end else if (pick < 70) begin
      record[127:124] = 4'd2;
      record[120:104] = 17'(number);
      record[99:96] = 4'($urandom_range(15));
      record[22:0] = id;
      record[95:32] = {$urandom, $urandom};
    end else begin
      record[127:124] = 4'd3;
      record[120:104] = 17'(number);
      record[96] = 1'($urandom_range(1));
      record[22:0] = id;
      record[79:32] = 48'(stamp);
    end
    return record;
  endfunction

  function automatic logic [22:0] id_of(logic [127:0] record);
    case (record[127:124])
      4'd4, 4'd5: return record[39:17];
      4'd6: return record[38:16];
      default: return record[22:0];
    endcase
  endfunction

  always @(posedge clk) begin
    logic [15:0]   valid;
    logic [2047:0] data;
    int            slots;
    int            number;
    int            first_port;
    cycle <= cycle + 1;
    valid = '0;
    data = '0;
    if (shaped) begin
      core_tokens = 4;
      memory_ninths = (memory_ninths + 32 > 9 * (4 + BUFFER_ALLOWANCE)) ? 9 * (4 + BUFFER_ALLOWANCE) : memory_ninths + 32;
    end
    first_port = $urandom_range(PORTS - 1);
    for (int q = 0; q < PORTS; q++) begin
      int p;
      p = (first_port + q) % PORTS;
      slots = 0;
      if (!rst && $urandom_range(99) < rate[p]) begin
        slots = 1;
        if ($urandom_range(99) < rate[p]) begin
          slots = 2;
        end
      end
      if (!rst && forced[p] >= 0) begin
        slots = forced[p];
      end
      if (shaped) begin
        while (slots > 0 && (slots > core_tokens || 9 * slots > memory_ninths)) begin
          slots--;
        end
        core_tokens -= slots;
        memory_ninths -= 9 * slots;
      end
      for (int s = 0; s < slots; s++) begin
        if (jump_number[p] != 0) begin
          next_number[p] = jump_number[p];
          jump_number[p] = 0;
        end
        number = int'(next_number[p]);
        data[256*p+128*s +: 128] = make_record(p, sent_count[p], number, cycle);
        if (data[256*p+128*s+124 +: 4] != 4'd6) begin
          number_index[p][number] = sent_count[p];
          next_number[p]++;
        end
        sent[p][sent_count[p]] = data[256*p+128*s +: 128];
        sent_count[p]++;
        valid[2*p+s] = 1'b1;
      end
    end
    in_valid <= valid;
    in_data  <= data;
  end

  // CAPTURE BUFFER MODEL
  // 64 rows drained by a random share of cycles; the room flag sees the
  // reads three cycles late, like the real write side. Lanes must be written
  // in order, so a row is complete when its lane 3 is written.
  int    drain_pct = 100;
  bit    drain_steady = 1'b0;      // eight words in every nine cycles, the memory's pace
  bit    room_block = 1'b0;
  int    words_in = 0;
  int    words_out = 0;
  int    out_seen [4];
  int    words_total = 0;
  int    next_lane = 0;

  // The lanes written in a cycle must be the next ones in order.
  function automatic bit lanes_in_order(logic [3:0] written, int first);
    int count;
    logic [3:0] expected;
    count = $countones(written);
    expected = '0;
    for (int k = 0; k < count; k++) begin
      expected[(first + k) % 4] = 1'b1;
    end
    return written == expected;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      words_in = 0;
      words_out = 0;
      out_seen = '{default: 0};
      next_lane = 0;
      buffer_room <= 1'b0;
    end else if (buffer_discard) begin
      // the real write side clears its lane rows during a discard
      next_lane = 0;
    end else begin
      if (!lanes_in_order(lane_write, next_lane)) begin
        error($sformatf("lanes %b written with lane %0d next", lane_write, next_lane));
      end
      if (lane_write[3]) begin
        words_in++;
        words_total++;
      end
      next_lane = (next_lane + $countones(lane_write)) % 4;
      if (words_in - words_out > 64) begin
        error("merge wrote a word into a full capture buffer");
      end
      buffer_room <= !room_block && (words_in - out_seen[3] <= 59);
      out_seen[3] = out_seen[2];
      out_seen[2] = out_seen[1];
      out_seen[1] = out_seen[0];
      out_seen[0] = words_out;
      if (words_out < words_in && (drain_steady ? (cycle % 9 != 0) : ($urandom_range(99) < drain_pct))) begin
        words_out++;
      end
    end
  end

  assign buffer_busy = (words_in != words_out);

  // The discard flag is the write side's acknowledge register, and the
  // merge takes its next state as well.
  always @(posedge clk) begin
    buffer_discard <= buffer_discard_next;
  end

  // OUTPUT CHECKER
  int          last_index [PORTS];
  int          delivered [PORTS];
  int          dropped [PORTS];
  int          dropped_numbered [PORTS];    // newest dropped record number, 0 for none
  int          discard_mark [PORTS];        // watermark a discard leaves
  bit          discard_armed [PORTS];       // no numbered arrival since the discard
  int          last_written [PORTS];
  int          pending_count [PORTS];       // loss marker waiting for its record, -1 for none
  int          pending_number [PORTS];
  int unsigned pending_stamp [PORTS];
  int unsigned last_stamp [PORTS];
  int          markers [PORTS];
  int          replaced [PORTS];
  int          kept_backrefs [PORTS];
  int          own_dropped [PORTS];         // own loss markers dropped by the merge
  int          lanes_written = 0;           // records other than fillers
  int          markers_written = 0;         // merge loss markers with a count
  int          writing_cycles = 0;
  int          port_seen [PORTS];           // writing cycle of the port's last record
  int          longest_wait = 0;            // writing cycles between two turns of a port
  int          pad_words = 0;
  int          toggles = 0;
  int          pad_cycle = -10;
  int          words_seen = 0;
  int          check_lane = 0;
  bit          filler_seen = 1'b0;
  logic        last_toggle = 1'b0;
  bit          discarding = 1'b0;
  int          discard_start = -1;
  int          discard_end = -1;

  // A discard takes every record written before it, so the watermark must
  // cover the newest numbered record of each port written by then. Records
  // that arrive during the discard may be kept, and those reach memory.
  always @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < PORTS; p++) begin
        if (buffer_discard && last_written[p] > discard_mark[p]) begin
          discard_mark[p] = last_written[p];
        end
        discard_armed[p] = buffer_discard
                         | (discard_armed[p] & !(in_valid[2*p] && ((in_data[256*p+124 +: 4] >= 4'd1 && in_data[256*p+124 +: 4] <= 4'd5)
                                                               || (in_valid[2*p+1] && in_data[256*p+252 +: 4] >= 4'd1 && in_data[256*p+252 +: 4] <= 4'd5))));
      end
    end
  end

  function automatic int watermark(int port);
    return (dropped_numbered[port] > discard_mark[port]) ? dropped_numbered[port] : discard_mark[port];
  endfunction

  function automatic bit has_stamp(logic [3:0] kind);
    return kind == 4'd1 || kind == 4'd3 || kind == 4'd4 || kind == 4'd5 || kind == 4'd6;
  endfunction

  function automatic int unsigned stamp_of(logic [127:0] record);
    return (record[127:124] == 4'd3) ? int'(record[63:32]) : int'(record[79:48]);
  endfunction

  // Accounts for the records between the last delivered one and index. A
  // dropped loss marker of the port stands for its own count.
  function automatic void take_index(int port, int index, logic [127:0] record);
    int missing;
    int lost;
    missing = index - last_index[port] - 1;
    lost = 0;
    for (int m = last_index[port] + 1; m < index; m++) begin
      if (sent[port][m][127:124] == 4'd6) begin
        lost += int'(sent[port][m][15:0]);
        own_dropped[port]++;
      end else begin
        lost++;
      end
    end
    if (missing < 0) begin
      error($sformatf("port %0d index %0d after %0d: order or duplicate", port, index, last_index[port]));
      return;
    end
    if (missing > 0) begin
      if (pending_count[port] < 0) begin
        error($sformatf("port %0d lost %0d records without a loss marker", port, missing));
      end else begin
        if (pending_count[port] != ((lost > 65535) ? 65535 : lost)) begin
          error($sformatf("port %0d loss marker counts %0d, lost %0d", port, pending_count[port], lost));
        end
      end
      for (int m = last_index[port] + 1; m < index; m++) begin
        dropped[port]++;
        if (sent[port][m][127:124] != 4'd6) begin
          dropped_numbered[port] = int'(sent[port][m][120:104]);
        end
      end
      if (pending_count[port] >= 0) begin
        if (!discarding && discard_mark[port] == 0 && pending_number[port] != watermark(port)) begin
          error($sformatf("port %0d loss marker number %0d, expected %0d", port, pending_number[port], watermark(port)));
        end
        if (pending_stamp[port] < last_stamp[port]) begin
          error($sformatf("port %0d loss marker timestamp goes back", port));
        end
        if (has_stamp(record[127:124]) && pending_stamp[port] > stamp_of(record)) begin
          error($sformatf("port %0d loss marker timestamp after its record", port));
        end
      end
    end else if (pending_count[port] >= 0) begin
      error($sformatf("port %0d loss marker without lost records", port));
    end
    pending_count[port] = -1;
    last_index[port] = index;
    delivered[port]++;
    if (has_stamp(record[127:124])) begin
      last_stamp[port] = stamp_of(record);
    end
  endfunction

  always @(posedge clk) begin
    logic [127:0] record;
    logic [127:0] expected;
    logic [22:0]  id;
    int           port;
    int           index;
    int           number;
    if (!rst) begin
      if (flush_toggle != last_toggle) begin
        toggles++;
        last_toggle = flush_toggle;
      end
      for (int k = 0; k < $countones(lane_write); k++) begin
        int l;
        l = (check_lane + k) % 4;
        if (l == 0) begin
          filler_seen = 1'b0;
        end
        begin
          record = lane_data[128*l +: 128];
          port = int'(record[123:121]);
          if (record == '0) begin
            filler_seen = 1'b1;
            if (l == 3) begin
              pad_words++;
              pad_cycle = int'(cycle);
            end
            continue;
          end
          if (filler_seen) begin
            error("record after a filler in one row");
          end
          lanes_written++;
          if (writing_cycles - port_seen[port] > longest_wait) begin
            longest_wait = writing_cycles - port_seen[port];
          end
          port_seen[port] = writing_cycles;
          if (record[127:124] >= 4'd1 && record[127:124] <= 4'd5) begin
            last_written[port] = int'(record[120:104]);
          end
          if (record[127:124] == 4'd6 && record[103:96] == 8'h01) begin
            if (record[15:0] == 16'd0) begin
              // back-reference replaced by the merge
              number = int'(record[120:104]);
              index = number_index[port][number];
              expected = sent[port][index];
              if (expected[127:124] != 4'd4 || expected[95:48] != record[95:48] || record[47:16] != '0) begin
                error($sformatf("port %0d bad replacement of record %0d", port, index));
              end
              take_index(port, index, record);
              // a back-reference that waited in the merge through a discard is
              // dropped whatever its target
              if (int'(expected[16:0]) > watermark(port)
                  && !(int'(expected[79:48]) <= discard_end && int'(expected[79:48]) + 60 >= discard_start)) begin
                error($sformatf("port %0d back-reference to %0d replaced, watermark %0d", port, expected[16:0], watermark(port)));
              end
              replaced[port]++;
            end else begin
              if (pending_count[port] >= 0) begin
                error($sformatf("port %0d two loss markers in a row", port));
              end
              pending_count[port] = int'(record[15:0]);
              pending_number[port] = int'(record[120:104]);
              pending_stamp[port] = int'(record[79:48]);
              markers[port]++;
              markers_written++;
            end
          end else begin
            id = id_of(record);
            index = int'(id[19:0]);
            if (int'(id[22:20]) != port) begin
              error($sformatf("record of port %0d carries port field %0d", id[22:20], port));
              continue;
            end
            expected = sent[port][index];
            expected[123:121] = 3'(port);
            if (record != expected) begin
              error($sformatf("port %0d record %0d changed: %h, sent %h", port, index, record, expected));
            end
            take_index(port, index, record);
            if (record[127:124] == 4'd4) begin
              if (int'(record[16:0]) <= watermark(port)) begin
                error($sformatf("port %0d back-reference to %0d kept, watermark %0d", port, record[16:0], watermark(port)));
              end
              kept_backrefs[port]++;
            end
          end
        end
      end
      if (lane_write[3]) begin
        words_seen++;
      end
      if (lane_write != '0) begin
        writing_cycles++;
      end
      check_lane = buffer_discard ? 0 : (check_lane + $countones(lane_write)) % 4;
    end else begin
      check_lane = 0;
    end
  end

  // PHASE CONTROL
  task automatic reset_all();
    rst <= 1'b1;
    rate = '{default: 0};
    repeat (4) @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      sent_count[p] = 0;
      next_number[p] = 1;
      jump_number[p] = 0;
      last_index[p] = -1;
      delivered[p] = 0;
      dropped[p] = 0;
      dropped_numbered[p] = 0;
      discard_mark[p] = 0;
      discard_armed[p] = 1'b0;
      last_written[p] = 0;
      discard_start = -1;
      discard_end = -1;
      pending_count[p] = -1;
      last_stamp[p] = 0;
      markers[p] = 0;
      replaced[p] = 0;
      kept_backrefs[p] = 0;
      own_dropped[p] = 0;
      port_seen[p] = 0;
    end
    lanes_written = 0;
    markers_written = 0;
    writing_cycles = 0;
    longest_wait = 0;
    pad_words = 0;
    toggles = 0;
    words_seen = 0;
    last_toggle = 1'b0;
    discarding = 1'b0;
    idle_flush_cycles <= '0;
    rst <= 1'b0;
    @(negedge clk);
  endtask

  task automatic pulse_flush();
    flush <= 1'b1;
    @(negedge clk);
    flush <= 1'b0;
  endtask

  // Stops traffic, flushes, and checks that every record is accounted for.
  task automatic drain(string phase);
    int total;
    rate = '{default: 0};
    repeat (12) @(negedge clk);
    pulse_flush();
    repeat (40) @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      total = dropped[p] + (sent_count[p] - 1 - last_index[p]);
      if (last_index[p] + 1 + (sent_count[p] - 1 - last_index[p]) != sent_count[p]) begin
        error("bench accounting");
      end
      if (int'(drop_count[32*p +: 32]) != total) begin
        error($sformatf("%s: port %0d drop count %0d, expected %0d", phase, p, drop_count[32*p +: 32], total));
      end
    end
    for (int wait_cycles = 0; wait_cycles < 400 && words_out != words_in; wait_cycles++) begin
      @(negedge clk);
    end
    @(negedge clk);
    if (busy) begin
      error($sformatf("%s: busy after the flush", phase));
    end
  endtask

  function automatic int sum(int values [PORTS]);
    int total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += values[p];
    end
    return total;
  endfunction

  initial begin
    string test;
    int    start_words;
    int    start_cycle;
    int    idle_start;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int p = 0; p < PORTS; p++) begin
      sent[p] = new[RECORDS];
      number_index[p] = new[RECORDS];
    end
    reset_all();

    // one port at two records a cycle never drops while the buffer has room
    if (test == "all" || test == "single") begin
      reset_all();
      rate[3] = 100;
      repeat (3000) @(negedge clk);
      drain("single");
      if (dropped[3] != 0 || markers[3] != 0) begin
        error($sformatf("single: port 3 dropped %0d records", dropped[3]));
      end
      if (replaced[3] != 0) begin
        error("single: a back-reference to a record in memory was replaced");
      end
      $display("single: port 3 sent %0d, delivered %0d, back-references kept %0d", sent_count[3], delivered[3], kept_backrefs[3]);
    end

    // two ports at two records a cycle fill all four lanes
    if (test == "all" || test == "pair") begin
      reset_all();
      rate[1] = 100;
      rate[6] = 100;
      repeat (2000) @(negedge clk);
      drain("pair");
      if (dropped[1] + dropped[6] != 0) begin
        error($sformatf("pair: %0d records dropped", dropped[1] + dropped[6]));
      end
    end

    // every port at full rate, buffer drained at the memory's pace
    if (test == "all" || test == "full") begin
      reset_all();
      drain_pct = 100;
      rate = '{default: 100};
      repeat (200) @(negedge clk);
      start_words = words_seen;
      start_cycle = int'(cycle);
      repeat (2000) @(negedge clk);
      $display("FIGURE merge_words_per_cycle %0.3f", real'(words_seen - start_words) / real'(int'(cycle) - start_cycle));
      if (words_seen - start_words < 1990) begin
        error("full: the merge does not fill four lanes a cycle");
      end
      drain_pct = 89;
      repeat (2000) @(negedge clk);
      drain("full");
      drain_pct = 100;
      if (sum(markers) == 0 || sum(dropped) == 0) begin
        error("full: no drops at full rate");
      end
      // round robin shares the lanes between the ports
      for (int p = 0; p < PORTS; p++) begin
        if (delivered[p] * PORTS < sum(delivered) * 3 / 4 || delivered[p] * PORTS > sum(delivered) * 5 / 4) begin
          error($sformatf("full: port %0d got %0d of %0d records", p, delivered[p], sum(delivered)));
        end
      end
      $display("full: sent %0d, delivered %0d, dropped %0d, markers %0d, replaced %0d",
               sum(sent_count), sum(delivered), sum(dropped), sum(markers), sum(replaced));
      drop_count_clear <= 8'hFF;
      @(negedge clk);
      drop_count_clear <= 8'h00;
      repeat (2) @(negedge clk);
      if (drop_count != '0) begin
        error("full: drop counters not cleared");
      end
    end

    // random rates, stalls and flushes
    if (test == "all" || test == "random") begin
      reset_all();
      backref_pct = 20;
      for (int round = 0; round < 12; round++) begin
        for (int p = 0; p < PORTS; p++) begin
          rate[p] = $urandom_range(100);
        end
        drain_pct = $urandom_range(100, 30);
        repeat ($urandom_range(600, 100)) @(negedge clk);
        if ($urandom_range(1) == 1) begin
          pulse_flush();
        end
        if ($urandom_range(2) == 1) begin
          room_block = 1'b1;
          repeat ($urandom_range(40, 1)) @(negedge clk);
          room_block = 1'b0;
        end
      end
      drain_pct = 100;
      drain("random");
      backref_pct = 10;
      $display("random: sent %0d, delivered %0d, dropped %0d, markers %0d, replaced %0d, kept %0d",
               sum(sent_count), sum(delivered), sum(dropped), sum(markers), sum(replaced), sum(kept_backrefs));
      if (sum(replaced) == 0 || sum(kept_backrefs) == 0) begin
        error("random: back-reference check not exercised both ways");
      end
    end

    // flush pads the open word, and the toggle follows the padded word
    if (test == "all" || test == "flush") begin
      reset_all();
      rate[2] = 100;
      @(negedge clk);
      rate[2] = 0;
      repeat (20) @(negedge clk);
      if (pad_words != 0 || toggles != 0) begin
        error("flush: padding before any flush");
      end
      pulse_flush();
      repeat (20) @(negedge clk);
      if (sent_count[2] % 4 != 0 && pad_words != 1) begin
        error($sformatf("flush: %0d padded words for %0d records", pad_words, sent_count[2]));
      end
      if (toggles != 1) begin
        error($sformatf("flush: toggle changed %0d times", toggles));
      end
      if (delivered[2] != sent_count[2]) begin
        error("flush: records left in the merge");
      end

      // idle flush after the set number of cycles without records
      idle_flush_cycles <= 16'd40;
      rate[5] = 100;
      repeat (3) @(negedge clk);
      rate[5] = 0;
      idle_start = int'(cycle);
      repeat (120) @(negedge clk);
      if (toggles != 2) begin
        error($sformatf("flush: idle flush toggled %0d times", toggles - 1));
      end
      if (pad_words == 1 && sent_count[5] % 4 != 0) begin
        error("flush: idle flush did not pad the open word");
      end
      if (pad_cycle - idle_start < 40) begin
        error($sformatf("flush: idle flush after %0d cycles", pad_cycle - idle_start));
      end
      if (delivered[5] != sent_count[5]) begin
        error("flush: idle flush left records in the merge");
      end
      repeat (300) @(negedge clk);
      if (toggles != 2) begin
        error("flush: idle flush repeats without records");
      end
      if (busy) begin
        error("flush: busy while idle");
      end
      idle_flush_cycles <= '0;
    end

    // a discard of the buffer counts every written record as dropped
    if (test == "all" || test == "discard") begin
      reset_all();
      backref_pct = 40;
      rate = '{0, 60, 40, 0, 100, 40, 0, 30};
      repeat (480) @(negedge clk);

      // Ports 2 and 5 go idle with their records written, so the merge must
      // drop their first numbered record, during the discard and after it.
      rate[2] = 0;
      rate[5] = 0;
      repeat (20) @(negedge clk);
      room_block = 1'b1;
      repeat (7) @(negedge clk);
      buffer_discard_next <= 1'b1;
      @(negedge clk);
      discarding = 1'b1;
      discard_start = int'(cycle);
      repeat (4) @(negedge clk);
      rate[2] = 40;
      repeat (7) @(negedge clk);
      buffer_discard_next <= 1'b0;
      @(negedge clk);
      discarding = 1'b0;
      discard_end = int'(cycle);
      for (int p = 0; p < PORTS; p++) begin
        if (last_written[p] != 0 && !discard_armed[p] && int'(drop_number[17*p +: 17]) < last_written[p]) begin
          error($sformatf("discard: port %0d watermark %0d below written %0d", p, drop_number[17*p +: 17], last_written[p]));
        end
      end
      room_block = 1'b0;
      repeat (10) @(negedge clk);
      rate[5] = 40;
      repeat (790) @(negedge clk);
      for (int p = 0; p < PORTS; p++) begin
        if (int'(drop_number[17*p +: 17]) < discard_mark[p]) begin
          error($sformatf("discard: port %0d watermark %0d below %0d taken by the discard", p, drop_number[17*p +: 17], discard_mark[p]));
        end
      end
      drain("discard");
      backref_pct = 10;
      $display("discard: replaced %0d, kept %0d", sum(replaced), sum(kept_backrefs));
    end

    // a port at two records a cycle stops dropping once the buffer has room
    if (test == "all" || test == "recover") begin
      int drops_before;
      reset_all();
      rate[3] = 100;
      room_block = 1'b1;
      repeat (30) @(negedge clk);
      room_block = 1'b0;
      repeat (20) @(negedge clk);
      drops_before = int'(drop_count[32*3 +: 32]);
      repeat (500) @(negedge clk);
      if (int'(drop_count[32*3 +: 32]) != drops_before) begin
        error($sformatf("recover: %0d records dropped with room", int'(drop_count[32*3 +: 32]) - drops_before));
      end
      if (drops_before == 0) begin
        error("recover: no drops while the buffer was full");
      end
      drain("recover");
    end

    // a watermark 65536 or more behind passes every back-reference
    if (test == "all" || test == "watermark") begin
      reset_all();
      backref_pct = 0;
      room_block = 1'b1;
      rate[0] = 100;
      repeat (20) @(negedge clk);
      rate[0] = 0;
      repeat (4) @(negedge clk);
      if (drop_number[16:0] == 17'd0) begin
        error("watermark: no drop recorded");
      end
      room_block = 1'b0;
      repeat (10) @(negedge clk);
      // the loss marker goes out with the next records, and may drop one
      rate[0] = 100;
      repeat (4) @(negedge clk);
      rate[0] = 0;
      repeat (10) @(negedge clk);
      jump_number[0] = 90000;
      backref_pct = 50;
      rate[0] = 100;
      repeat (20) @(negedge clk);
      rate[0] = 0;
      backref_pct = 10;
      drain("watermark");
      if (kept_backrefs[0] == 0 || replaced[0] != 0) begin
        error($sformatf("watermark: %0d back-references kept, %0d replaced", kept_backrefs[0], replaced[0]));
      end
      if (drop_number[16:0] >= 17'd100) begin
        error($sformatf("watermark: %0d moved without a drop", drop_number[16:0]));
      end
    end

    // every port at about 1.2 records a cycle against the memory's pace
    if (test == "all" || test == "overload") begin
      int  start_lanes;
      int  start_markers;
      int  data_lanes;
      real share;
      reset_all();
      own_marker_pct = 0;
      backref_pct = 0;
      drain_pct = 89;
      rate = '{default: 70};
      repeat (400) @(negedge clk);
      start_lanes = lanes_written;
      start_markers = markers_written;
      start_cycle = int'(cycle);
      longest_wait = 0;
      repeat (6000) @(negedge clk);
      data_lanes = lanes_written - start_lanes - (markers_written - start_markers);
      share = 100.0 * real'(markers_written - start_markers) / real'(lanes_written - start_lanes);
      $display("FIGURE merge_marker_share_pct %0.2f", share);
      $display("overload: %0.2f records/ns of data, %0.2f markers/ns, longest wait %0d writing cycles",
               real'(data_lanes) / (0.889 * real'(int'(cycle) - start_cycle)),
               real'(markers_written - start_markers) / (0.889 * real'(int'(cycle) - start_cycle)), longest_wait);
      if (share > MARKER_SHARE_PCT) begin
        error($sformatf("overload: %0.2f%% of the written lanes are loss markers, limit %0d%%", share, MARKER_SHARE_PCT));
      end
      if (longest_wait > LONGEST_WAIT) begin
        error($sformatf("overload: a port waited %0d writing cycles, limit %0d", longest_wait, LONGEST_WAIT));
      end
      drain_pct = 100;
      drain("overload");
      for (int p = 0; p < PORTS; p++) begin
        if (delivered[p] * PORTS < sum(delivered) * 3 / 4 || delivered[p] * PORTS > sum(delivered) * 5 / 4) begin
          error($sformatf("overload: port %0d got %0d of %0d records", p, delivered[p], sum(delivered)));
        end
      end
      own_marker_pct = 2;
      backref_pct = 10;
    end

    // Inside the envelope nothing is dropped, whatever the mix of ports:
    // random rates, at most four records a cycle, shaped by the memory
    // bucket and drained at the memory's pace, so the buffer fills deep.
    if (test == "all" || test == "envelope") begin
      int deepest;
      reset_all();
      own_marker_pct = 0;
      drain_steady = 1'b1;
      shaped = 1'b1;
      memory_ninths = 9 * (4 + BUFFER_ALLOWANCE);
      deepest = 0;
      for (int round = 0; round < 40; round++) begin
        for (int p = 0; p < PORTS; p++) begin
          rate[p] = ($urandom_range(3) == 0) ? 100 : $urandom_range(60);
        end
        repeat ($urandom_range(150, 20)) begin
          @(negedge clk);
          if (words_in - words_out > deepest) begin
            deepest = words_in - words_out;
          end
        end
      end
      shaped = 1'b0;
      drain_steady = 1'b0;
      drain("envelope");
      $display("envelope: sent %0d, delivered %0d, dropped %0d, buffer %0d words deep at most",
               sum(sent_count), sum(delivered), sum(dropped), deepest);
      if (sum(dropped) != 0 || sum(markers) != 0) begin
        error($sformatf("envelope: %0d records dropped behind %0d markers", sum(dropped), sum(markers)));
      end
      if (deepest < 30) begin
        error($sformatf("envelope: the buffer held at most %0d words", deepest));
      end
      own_marker_pct = 2;
    end

    // Peaks above four records a cycle wait in the rings. The pattern of the
    // top bench's resync run: two ports of short TLPs and a partner's DLLP
    // give five records, and the port cut short presents two more at once.
    if (test == "all" || test == "peak") begin
      int first;
      int second;
      int third;
      reset_all();
      own_marker_pct = 0;
      for (int round = 0; round < 300; round++) begin
        first = $urandom_range(PORTS - 1);
        second = (first + $urandom_range(PORTS - 1, 1)) % PORTS;
        third = (second + $urandom_range(PORTS - 1, 1)) % PORTS;
        if (third == first) begin
          third = (third + 1) % PORTS;
          if (third == second) begin
            third = (third + 1) % PORTS;
          end
        end
        forced = '{default: 0};
        forced[first] = 2;
        forced[second] = 2;
        forced[third] = 1;
        @(negedge clk);
        forced = '{default: 0};
        forced[first] = 2;
        forced[second] = 2;
        @(negedge clk);
        forced[first] = 2;
        forced[second] = 1;
        @(negedge clk);
        forced = '{default: 0};
        repeat ($urandom_range(3, 1)) @(negedge clk);
      end
      forced = '{default: -1};
      drain("peak");
      $display("peak: sent %0d, delivered %0d, dropped %0d", sum(sent_count), sum(delivered), sum(dropped));
      if (sum(dropped) != 0) begin
        error($sformatf("peak: %0d records dropped", sum(dropped)));
      end
      own_marker_pct = 2;
    end

    // a dropped loss marker of the port adds its own count to the merge's marker
    if (test == "all" || test == "own_marker") begin
      reset_all();
      own_marker_pct = 30;
      own_marker_count = 30000;
      rate = '{default: 100};
      drain_pct = 60;
      repeat (1500) @(negedge clk);
      drain_pct = 100;
      drain("own_marker");
      $display("own_marker: %0d own markers dropped, markers %0d, dropped %0d", sum(own_dropped), sum(markers), sum(dropped));
      if (sum(own_dropped) == 0) begin
        error("own_marker: no loss marker of a port was dropped");
      end
      own_marker_pct = 2;
      own_marker_count = 100;
    end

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
