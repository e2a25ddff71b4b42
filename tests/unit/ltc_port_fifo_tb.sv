// Unit testbench of the port crossing FIFO: traffic, resets of each side, overflow and gate wake-up.
`timescale 1ps/1ps

module ltc_port_fifo_tb #(
  parameter int FIFO_DEPTH = 8
);

  localparam int PCLK_PS = 1000;
  localparam int CORE_PS = 889;
  localparam int MAX_TAGS = 200000;
  localparam int KIND_DATA = 0;
  localparam int KIND_OS = 1;
  localparam int KIND_ERROR = 2;
  localparam int WAKE_TRIALS = 8;
  localparam int WAKE_MAX_N = 10;
  localparam int WAKE_SAFE_N = 6;
  localparam int STEADY_PEAK = 4;

  // CLOCKS AND RESETS
  logic pclk = 1'b0;
  logic core_free = 1'b0;
  logic gate_enable = 1'b1;
  logic gate_latch = 1'b1;
  logic core_clk;
  logic pclk_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic port_enable = 1'b0;
  logic pclk_rst_n_sync;
  logic core_rst_n_sync;
  int   pclk_stretch_ps = 0;

  initial begin
    #($urandom_range(999));
    forever begin
      #(PCLK_PS / 2) pclk = 1'b1;
      #(PCLK_PS / 2 + pclk_stretch_ps) pclk = 1'b0;
    end
  end

  initial begin
    #($urandom_range(888));
    forever begin
      #444 core_free = 1'b1;
      #445 core_free = 1'b0;
    end
  end

  // Clock gate cell behaviour: the enable is latched while the clock is low
  always @(core_free or gate_enable) begin
    if (!core_free) begin
      gate_latch = gate_enable;
    end
  end

  assign core_clk = core_free & gate_latch;

  ltc_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (pclk_rst_n),
    .rst_n_out (pclk_rst_n_sync)
  );

  ltc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  // DUT
  logic         pcs_valid = 1'b0;
  logic [127:0] pcs_data = '0;
  logic         pcs_block = 1'b0;
  logic [1:0]   pcs_sync = 2'b10;
  logic         link_active;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic         rd_os;
  logic         rd_block;
  logic         rd_sync_error;
  logic         rd_down;
  logic         rd_link_reset;
  logic         fifo_busy;

  ltc_port_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) dut (
    .pclk          (pclk),
    .pclk_rst      (~pclk_rst_n_sync),
    .pcs_data      (pcs_data),
    .pcs_valid     (pcs_valid),
    .pcs_block     (pcs_block),
    .pcs_sync      (pcs_sync),
    .link_active   (link_active),
    .core_clk      (core_clk),
    .core_rst      (~core_rst_n_sync),
    .port_enable   (port_enable),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_os         (rd_os),
    .rd_block      (rd_block),
    .rd_sync_error (rd_sync_error),
    .rd_down       (rd_down),
    .rd_link_reset (rd_link_reset),
    .fifo_busy     (fifo_busy)
  );

  // BOOKKEEPING
  int   errors = 0;
  int   tag_count = 0;
  byte  tag_kind [MAX_TAGS];
  bit   tag_block [MAX_TAGS];
  int   written [$];
  int   read_count = 0;
  int   last_read_tag = -1;
  bit   down_seen = 1'b1;
  bit   allow_loss = 1'b0;
  int   lost_to_full = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  function automatic logic [127:0] beat_pattern(input int tag);
    logic [31:0] value;
    value = tag;
    return {value * 32'h9E37_79B1, value ^ 32'h5A5A_5A5A, ~value, value};
  endfunction

  // PCS DRIVER
  // mode 0: idle, 1: random mix at full rate, 2: wake-up burst
  int traffic_mode = 0;
  int run_left = 0;
  int run_kind = KIND_DATA;
  int block_position = 0;
  int burst_beat = 0;

  task automatic present_beat(input int kind);
    pcs_valid = 1'b1;
    pcs_data = beat_pattern(tag_count);
    pcs_sync = (kind == KIND_DATA) ? 2'b10 : (kind == KIND_OS) ? 2'b01 : (($urandom_range(1) == 1) ? 2'b11 : 2'b00);
    pcs_block = (block_position == 0);
    tag_kind[tag_count] = byte'(kind);
    tag_block[tag_count] = pcs_block;
    tag_count++;
    block_position = (block_position + 1) % 4;
  endtask

  always @(posedge pclk) begin
    #1;
    pcs_valid = 1'b0;
    if (traffic_mode == 1) begin
      if (run_left == 0) begin
        int choice;
        choice = $urandom_range(99);
        run_kind = (choice < 30) ? KIND_OS : (choice < 33) ? KIND_ERROR : KIND_DATA;
        run_left = (run_kind == KIND_OS) ? $urandom_range(8, 1) : (run_kind == KIND_ERROR) ? 1 : $urandom_range(12, 1);
        block_position = 0;
      end
      if ($urandom_range(49) != 0) begin
        present_beat(run_kind);
        run_left--;
      end
    end else if (traffic_mode == 2) begin
      if (burst_beat == 0) begin
        block_position = 0;
      end
      present_beat(burst_beat < 4 ? KIND_OS : KIND_DATA);
      burst_beat++;
    end
  end

  // WRITE MONITOR
  // Writes count only after the pclk reset has acted once.
  bit monitor_armed = 1'b0;

  always @(posedge pclk) begin
    if (!pclk_rst_n_sync) begin
      monitor_armed <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (monitor_armed && dut.write_beat) begin
      written.push_back(int'(dut.in_data_q[31:0]));
    end
    if (monitor_armed && dut.in_valid_q && dut.write_up && dut.write_full) begin
      lost_to_full++;
      if (!allow_loss) begin
        fail($sformatf("beat %0d lost to a full FIFO", dut.in_data_q[31:0]));
      end
    end
  end

  // READ CHECKER
  // Outputs are judged only after the core reset has acted once.
  bit checker_armed = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      checker_armed <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (checker_armed && rd_down) begin
      down_seen = 1'b1;
    end
    if (checker_armed && rd_valid) begin
      int tag;
      int dropped;
      tag = int'(rd_data[31:0]);
      dropped = 0;
      read_count++;
      if (tag < 0 || tag >= tag_count) begin
        fail($sformatf("read tag %0d was never presented", tag));
      end else begin
        if (rd_data != beat_pattern(tag)) begin
          fail($sformatf("beat %0d corrupted", tag));
        end
        if (rd_os != (tag_kind[tag] == KIND_OS) || rd_sync_error != (tag_kind[tag] == KIND_ERROR) || rd_block != tag_block[tag]) begin
          fail($sformatf("beat %0d has wrong flags", tag));
        end
        while (written.size() > 0 && written[0] < tag) begin
          void'(written.pop_front());
          dropped++;
        end
        if (written.size() == 0 || written[0] != tag) begin
          fail($sformatf("beat %0d read but not written, or read twice", tag));
        end else begin
          void'(written.pop_front());
        end
        if (tag <= last_read_tag) begin
          fail($sformatf("beat %0d read after beat %0d", tag, last_read_tag));
        end
        if (dropped > 0 && !down_seen && !allow_loss) begin
          fail($sformatf("%0d written beats before beat %0d never read", dropped, tag));
        end

        // Ordered-set runs: the beats skipped between two reads must be the rest of a run
        if (!down_seen && !allow_loss && last_read_tag >= 0) begin
          if (tag == last_read_tag + 1) begin
            if (tag_kind[tag] == KIND_OS && tag_kind[last_read_tag] == KIND_OS) begin
              fail($sformatf("ordered-set run at beat %0d gave two markers", tag));
            end
          end else begin
            bit gap_ok;
            gap_ok = (tag_kind[last_read_tag] == KIND_OS) && (tag_kind[tag] != KIND_OS);
            for (int skipped = last_read_tag + 1; skipped < tag; skipped++) begin
              gap_ok = gap_ok && (tag_kind[skipped] == KIND_OS);
            end
            if (!gap_ok) begin
              fail($sformatf("beats between %0d and %0d missing", last_read_tag, tag));
            end
          end
        end
      end
      last_read_tag = tag;
      down_seen = 1'b0;
    end
  end

  // CROSSING RULES
  // Pointers move one Gray bit per edge, a clear changes a pointer only while the other side
  // is stopped, the request and acknowledge change only two edges after the last pointer
  // change, and a side runs only once the other side's acknowledge has fallen.
  bit         rules_armed = 1'b0;
  logic [7:0] write_gray_before = '0;
  logic [7:0] read_gray_before = '0;
  bit         write_cleared_before = 1'b0;
  bit         read_cleared_before = 1'b0;
  bit         write_moved_before = 1'b0;
  bit         read_moved_before = 1'b0;

  always @(posedge pclk) begin
    bit moves;
    bit handshake_changes;
    moves = dut.write_beat || (dut.write_clear && !dut.write_zero_q);
    handshake_changes = (dut.write_request_q && !dut.write_release_q && !dut.pclk_rst && dut.write_sees_ack && dut.write_settled_q)
                      || (dut.write_ack_q != (!dut.pclk_rst && dut.write_sees_request && dut.write_settled_q));
    if (rules_armed) begin
      if (!write_cleared_before && $countones(write_gray_before ^ 8'(dut.write_gray_q)) > 1) begin
        fail("write pointer moved by more than one Gray bit");
      end
      if (dut.write_clear && !dut.write_zero_q && dut.read_up) begin
        fail("write pointer cleared while the read side runs");
      end
      if (handshake_changes && (moves || write_moved_before)) begin
        fail("write side handshake changed within two edges of a pointer change");
      end
      if (!dut.write_request_q && !dut.write_release_q && dut.write_sees_ack) begin
        fail("write side runs while the read side still acknowledges");
      end
    end
    write_gray_before = 8'(dut.write_gray_q);
    write_cleared_before = dut.write_clear;
    write_moved_before = moves;
  end

  always @(posedge core_clk) begin
    bit moves;
    bit handshake_changes;
    moves = dut.read_pop || (dut.read_clear && !dut.read_zero_q);
    handshake_changes = (dut.read_request_q && !dut.read_release_q && !dut.read_reset && dut.read_sees_ack && dut.read_settled_q)
                      || (dut.read_ack_q != (!dut.core_rst && dut.read_sees_request && dut.read_settled_q));
    if (rules_armed) begin
      if (!read_cleared_before && $countones(read_gray_before ^ 8'(dut.read_gray_q)) > 1) begin
        fail("read pointer moved by more than one Gray bit");
      end
      if (dut.read_clear && !dut.read_zero_q && dut.write_up) begin
        fail("read pointer cleared while the write side runs");
      end
      if (handshake_changes && (moves || read_moved_before)) begin
        fail("read side handshake changed within two edges of a pointer change");
      end
      if (!dut.read_request_q && !dut.read_release_q && dut.read_sees_ack) begin
        fail("read side runs while the write side still acknowledges");
      end
    end
    read_gray_before = 8'(dut.read_gray_q);
    read_cleared_before = dut.read_clear;
    read_moved_before = moves;
  end

  // The write side starts only once the read side runs again after the write side stopped
  bit read_ran_since_write_stop = 1'b0;

  always @(posedge core_clk) begin
    if (dut.read_up) begin
      read_ran_since_write_stop = 1'b1;
    end
  end

  bit write_up_before = 1'b0;

  always @(posedge pclk) begin
    if (rules_armed && dut.write_beat && !read_ran_since_write_stop) begin
      fail("write side started before the read side ran");
    end
    if (write_up_before && !dut.write_up) begin
      read_ran_since_write_stop = 1'b0;
    end
    write_up_before = dut.write_up;
  end

  // HANDSHAKE MEASUREMENTS
  realtime release_time = 0;
  bit      waiting_first_beat = 1'b0;
  realtime worst_release_ps = 0;
  realtime assert_time = 0;
  bit      waiting_cleared = 1'b0;
  bit      write_cleared_seen = 1'b0;
  bit      read_cleared_seen = 1'b0;
  realtime worst_clear_ps = 0;

  always @(posedge pclk) begin
    if (waiting_first_beat && dut.in_valid_q && dut.write_up) begin
      realtime latency;
      latency = $realtime - release_time;
      waiting_first_beat = 1'b0;
      if (latency > worst_release_ps) begin
        worst_release_ps = latency;
      end
    end
    if (waiting_cleared && dut.write_clear && !dut.write_up) begin
      write_cleared_seen = 1'b1;
    end
  end

  always @(posedge core_free) begin
    if (waiting_cleared && dut.read_clear && !dut.read_up) begin
      read_cleared_seen = 1'b1;
    end
    if (waiting_cleared && write_cleared_seen && read_cleared_seen) begin
      realtime latency;
      latency = $realtime - assert_time;
      waiting_cleared = 1'b0;
      if (latency > worst_clear_ps) begin
        worst_clear_ps = latency;
      end
    end
  end

  // Measured only from a running crossing; a reset during a handshake joins that handshake
  task automatic mark_assert();
    if (!waiting_cleared && dut.write_up && dut.read_up) begin
      assert_time = $realtime;
      write_cleared_seen = 1'b0;
      read_cleared_seen = 1'b0;
      waiting_cleared = 1'b1;
    end
  endtask

  task automatic mark_release();
    release_time = $realtime;
    waiting_first_beat = 1'b1;
  endtask

  // Reset pulses of each kind; the release time is taken from the last one to end
  task automatic pulse_pclk_reset(input int length_ps);
    mark_assert();
    pclk_rst_n = 1'b0;
    #(length_ps);
    pclk_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int length_ps);
    mark_assert();
    core_rst_n = 1'b0;
    #(length_ps);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_disable(input int length_ps);
    mark_assert();
    port_enable = 1'b0;
    #(length_ps);
    port_enable = 1'b1;
  endtask

  task automatic check_drained(input string phase);
    if (written.size() != 0) begin
      fail($sformatf("%s: %0d written beats never read", phase, written.size()));
    end
  endtask

  task automatic stop_and_drain(input string phase);
    traffic_mode = 0;
    #200ns;
    check_drained(phase);
  endtask

  // Write side view of the occupancy: own pointer against the synchronized read pointer
  function automatic int position_of_gray(input logic [7:0] code, input int width);
    int value;
    int offset;
    value = 0;
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      value = value | ((((value >> (bit_index + 1)) & 1) ^ int'(code[bit_index])) << bit_index);
    end
    offset = (1 << (width - 1)) - FIFO_DEPTH;
    return value - offset;
  endfunction

  int wake_peak = 0;

  always @(posedge pclk) begin
    int write_view;
    write_view = int'(dut.write_position_q) - position_of_gray(8'(dut.write_sees_gray), $bits(dut.write_sees_gray));
    if (write_view < 0) begin
      write_view += 2 * FIFO_DEPTH;
    end
    if (write_view > wake_peak) begin
      wake_peak = write_view;
    end
  end

  // SEQUENCE
  int wake_worst_peak [WAKE_MAX_N + 1];
  int wake_losses [WAKE_MAX_N + 1];
  int wake_first_read [WAKE_MAX_N + 1];

  initial begin
    int first_gated_edge;
    int gated_edges;

    // Power-up with every reset asserted
    #100ns;
    pclk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    port_enable = 1'b1;
    mark_release();
    traffic_mode = 1;
    #100ns;
    rules_armed = 1'b1;
    #2900ns;
    stop_and_drain("start");
    if (read_count == 0) begin
      fail("no beat delivered after power-up");
    end

    // Each reset alone in mid-traffic, at the 40 ns minimum
    traffic_mode = 1;
    for (int pulse = 0; pulse < 12; pulse++) begin
      #($urandom_range(900, 300) * 1ns + $urandom_range(999) * 1ps);
      case (pulse % 3)
        0: pulse_pclk_reset(40000);
        1: pulse_core_reset(40000);
        default: pulse_disable(40000);
      endcase
      mark_release();
    end
    #1us;
    stop_and_drain("single resets");

    // Overlapping resets and short pulses in random order
    traffic_mode = 1;
    for (int pulse = 0; pulse < 40; pulse++) begin
      int which;
      which = $urandom_range(7, 1);
      #($urandom_range(400, 20) * 1ns + $urandom_range(999) * 1ps);
      fork
        if (which[0]) begin
          #($urandom_range(20000));
          pulse_pclk_reset($urandom_range(60000, 1000));
        end
        if (which[1]) begin
          #($urandom_range(20000));
          pulse_core_reset($urandom_range(60000, 1000));
        end
        if (which[2]) begin
          #($urandom_range(20000));
          pulse_disable($urandom_range(60000, 1000));
        end
      join
      mark_release();
    end
    #1us;
    stop_and_drain("overlapping resets");

    // Spread-spectrum pclk, slightly slower than nominal
    pclk_stretch_ps = 4;
    traffic_mode = 1;
    #3us;
    stop_and_drain("slow pclk");
    pclk_stretch_ps = 0;

    // Overflow: the core clock stops under traffic, beats are lost but never corrupted
    allow_loss = 1'b1;
    lost_to_full = 0;
    gate_enable = 1'b0;
    traffic_mode = 1;
    #300ns;
    traffic_mode = 0;
    #50ns;
    gate_enable = 1'b1;
    #200ns;
    check_drained("overflow");
    if (lost_to_full == 0) begin
      fail("overflow lost no beat");
    end
    allow_loss = 1'b0;
    down_seen = 1'b1;

    // Gate wake-up: one ordered-set block, then data at full rate into a stopped read side
    for (int gate_n = 1; gate_n <= WAKE_MAX_N; gate_n++) begin
      wake_worst_peak[gate_n] = 0;
      wake_losses[gate_n] = 0;
      wake_first_read[gate_n] = 0;
      for (int trial = 0; trial < WAKE_TRIALS; trial++) begin
        wait (!fifo_busy);
        @(posedge core_free);
        gate_enable = 1'b0;
        #($urandom_range(30000, 10000));
        allow_loss = (gate_n > WAKE_SAFE_N);
        lost_to_full = 0;
        wake_peak = 0;
        burst_beat = 0;
        traffic_mode = 2;
        @(posedge link_active);
        for (int edge_count = 1; edge_count < gate_n; edge_count++) begin
          @(posedge core_free);
        end
        #1;
        gate_enable = 1'b1;
        gated_edges = 0;
        first_gated_edge = 0;
        while (first_gated_edge == 0) begin
          @(posedge core_clk);
          gated_edges++;
          #1;
          if (rd_valid) begin
            first_gated_edge = gated_edges;
          end
        end
        wait (burst_beat == 40);
        traffic_mode = 0;
        #100ns;
        check_drained("wake-up");
        if (wake_peak > wake_worst_peak[gate_n]) begin
          wake_worst_peak[gate_n] = wake_peak;
        end
        wake_losses[gate_n] += lost_to_full;
        if (first_gated_edge > wake_first_read[gate_n]) begin
          wake_first_read[gate_n] = first_gated_edge;
        end
        down_seen = allow_loss;
      end
    end
    allow_loss = 1'b0;

    $display("depth %0d: worst release to first accepted beat %0.0f ps, worst assertion to both pointers cleared %0.0f ps",
             FIFO_DEPTH, worst_release_ps, worst_clear_ps);
    // Without synchronizer uncertainty the write side counts at most floor(0.889 (N + 2)) - 2
    // entries when it writes, or the round-trip figure of steady traffic if that is larger.
    for (int gate_n = 1; gate_n <= WAKE_MAX_N; gate_n++) begin
      int bound;
      bound = ((gate_n + 2) * CORE_PS) / PCLK_PS - 2;
      bound = (bound < STEADY_PEAK) ? STEADY_PEAK : bound;
      bound = (bound > FIFO_DEPTH) ? FIFO_DEPTH : bound;
      $display("depth %0d wake-up: gate N=%0d  first rd_valid at gated edge %0d  peak write-side count %0d (bound %0d)  beats lost %0d",
               FIFO_DEPTH, gate_n, wake_first_read[gate_n], wake_worst_peak[gate_n], bound, wake_losses[gate_n]);
      if (wake_worst_peak[gate_n] > bound) begin
        fail($sformatf("wake-up with gate N=%0d counted more entries than the bound", gate_n));
      end
      if (gate_n >= 3 && wake_first_read[gate_n] != 3) begin
        fail($sformatf("wake-up with gate N=%0d read first at gated edge %0d", gate_n, wake_first_read[gate_n]));
      end
    end
    if (FIFO_DEPTH == 6 && wake_losses[8] == 0) begin
      fail("depth 6 lost no beat with the gate opening 8 cycles late");
    end
    if (worst_release_ps > 24000.0) begin
      fail("release to first accepted beat longer than 24 cycles of the slower clock");
    end
    if (read_count < 5000) begin
      fail($sformatf("only %0d beats read", read_count));
    end
    if (errors == 0) begin
      $display("depth %0d: %0d beats presented, %0d read", FIFO_DEPTH, tag_count, read_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
