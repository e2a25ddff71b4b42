// Unit bench of the capture buffer and the AXI4 writer against an AXI4 slave model.
`timescale 1ns / 1ps

module ltc_axi_writer_tb;

  localparam int WORDS = 1 << 17;
  localparam real MARGIN_NS = 20.0;

  // CLOCKS, with random phases
  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;

  initial begin
    #($urandom_range(1000) / 1000.0);
    forever #0.4445 core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(1000) / 1000.0);
    forever #0.5 mem_clk = ~mem_clk;
  end

  logic         core_rst_n = 1'b0;
  logic         mem_rst_n = 1'b0;
  logic         write_valid = 1'b0;
  logic [511:0] write_data = '0;
  logic         write_room;
  logic         write_discard;
  logic         write_busy;
  logic         write_flush_toggle = 1'b0;
  logic         buffer_read;
  logic [511:0] buffer_data;
  logic [6:0]   buffer_count;
  logic         buffer_available;
  logic         buffer_flush;
  logic         buffer_discard;
  logic [39:10] ring_base = 30'h0001_2340;
  logic [15:0]  ring_size = 16'd8;
  logic         ring_restart_toggle = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bready;
  logic [15:0]  burst_count_gray;
  logic [15:0]  bresp_errors_gray;

  ltc_capture_buffer u_capture (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .write_lanes        ({4{write_valid}}),
    .write_data         (write_data),
    .write_room         (write_room),
    .write_discard      (write_discard),
    .write_busy         (write_busy),
    .write_flush_toggle (write_flush_toggle),
    .mem_clk            (mem_clk),
    .mem_rst_n          (mem_rst_n),
    .read_enable        (buffer_read),
    .read_data          (buffer_data),
    .read_count         (buffer_count),
    .read_available     (buffer_available),
    .read_flush         (buffer_flush),
    .read_discard       (buffer_discard)
  );

  ltc_axi_writer dut (
    .mem_clk             (mem_clk),
    .mem_rst_n           (mem_rst_n),
    .ring_base           (ring_base),
    .ring_size           (ring_size),
    .ring_restart_toggle (ring_restart_toggle),
    .buffer_count        (buffer_count),
    .buffer_available    (buffer_available),
    .buffer_data         (buffer_data),
    .buffer_read         (buffer_read),
    .buffer_flush        (buffer_flush),
    .buffer_discard      (buffer_discard),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_awburst         (axi_awburst),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_bvalid          (axi_bvalid),
    .axi_bresp           (axi_bresp),
    .axi_bready          (axi_bready),
    .burst_count_gray    (burst_count_gray),
    .bresp_errors_gray   (bresp_errors_gray)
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

  function automatic int gray_to_int(logic [15:0] gray);
    logic [15:0] value;
    for (int i = 0; i < 16; i++) begin
      value[i] = ^(gray >> i);
    end
    return int'(value);
  endfunction

  // MERGE MODEL on the write side: decide on room, write three cycles later
  int  merge_pct = 100;
  int  present_count = 0;
  real present_time [WORDS];
  bit  decide_q = 1'b0;
  bit  carry_q = 1'b0;
  int  flush_after = -1;
  int  flushes = 0;
  real last_flush_time = -1000.0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      decide_q <= 1'b0;
      carry_q <= 1'b0;
      write_valid <= 1'b0;
      write_flush_toggle <= 1'b0;
    end else begin
      if (write_valid && (present_count - 1 == flush_after)) begin
        write_flush_toggle <= ~write_flush_toggle;
        flushes++;
        last_flush_time = $realtime;
        flush_after = -1;
      end
      decide_q <= write_room && ($urandom_range(99) < merge_pct);
      carry_q <= decide_q;
      write_valid <= carry_q;
      if (carry_q) begin
        write_data <= word_of(present_count);
        present_time[present_count] = $realtime;
        present_count++;
      end
    end
  end

  // RESET BOOKKEEPING
  real last_reset_time = -1000.0;
  real last_core_reset_time = -1000.0;
  bit  started = 1'b0;

  always @(negedge core_rst_n or negedge mem_rst_n) begin
    last_reset_time = $realtime;
  end

  always @(negedge core_rst_n) begin
    last_core_reset_time = $realtime;
  end

  // AXI4 SLAVE MODEL
  // Random ready, B in order after a random delay, and the checks of the
  // write channel: beat counts, WLAST, addresses, strobes, order and data.
  int  awready_pct = 100;
  int  wready_pct = 100;
  int  b_delay_max = 10;
  int  berror_pct = 0;
  int  aw_accepted = 0;
  int  w_bursts_done = 0;
  int  b_sent = 0;
  int  b_errors_sent = 0;
  int  b_base = 0;                       // B responses before the ring restarted
  int  beat = 0;
  longint burst_addr [$];
  int  b_due [$];
  int  expected_offset = 0;
  bit  restart_expected = 1'b0;
  int  last_seq = -1;
  int  data_beats = 0;
  int  filler_beats = 0;
  int  empty_beats = 0;
  int  mem_cycle = 0;
  int  aw_while_discard = 0;
  bit  aw_valid_last = 1'b0;
  logic [39:0] aw_addr_last;
  bit  w_valid_last = 1'b0;
  logic [511:0] w_data_last;
  logic [63:0] w_strb_last;
  bit  w_last_last = 1'b0;
  bit  aw_ready_last = 1'b0;
  bit  w_ready_last = 1'b0;
  int  memory_seq [longint];
  int  released_cycles = 0;
  bit  discard_last = 1'b0;

  // W beat rate while words are backed up and axi_wready is high
  bit  measure = 1'b0;
  int  rate_cycles = 0;
  int  rate_beats = 0;

  function automatic void check_gap(int from, int upto);
    for (int m = from; m < upto; m++) begin
      if (present_time[m] > last_reset_time + MARGIN_NS) begin
        error($sformatf("word %0d lost without a reset", m));
        return;
      end
    end
  endfunction

  task automatic slave_reset();
    aw_accepted = 0;
    w_bursts_done = 0;
    b_sent = 0;
    b_errors_sent = 0;
    b_base = 0;
    beat = 0;
    burst_addr.delete();
    b_due.delete();
    expected_offset = 0;
    restart_expected = 1'b0;
    aw_valid_last = 1'b0;
    w_valid_last = 1'b0;
  endtask

  always @(posedge mem_clk) begin
    int           seq;
    longint       address;
    mem_cycle++;
    if (!mem_rst_n || !started) begin
      released_cycles = 0;
      slave_reset();
      axi_bvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      // valid and payload hold until ready
      if (aw_valid_last && !aw_ready_last && (!axi_awvalid || axi_awaddr != aw_addr_last)) begin
        error("AW changed before it was accepted");
      end
      if (w_valid_last && !w_ready_last && (!axi_wvalid || axi_wdata != w_data_last || axi_wstrb != w_strb_last || axi_wlast != w_last_last)) begin
        error("W changed before it was accepted");
      end
      // an AW decided before the writer saw the discard rises with it
      if (axi_awvalid && !aw_valid_last && discard_last) begin
        aw_while_discard++;
      end
      discard_last = buffer_discard;
      aw_valid_last = axi_awvalid;
      aw_addr_last = axi_awaddr;
      aw_ready_last = axi_awready;
      w_valid_last = axi_wvalid;
      w_data_last = axi_wdata;
      w_strb_last = axi_wstrb;
      w_last_last = axi_wlast;
      w_ready_last = axi_wready;

      // bready follows the reset synchronizer's release
      released_cycles++;
      if (released_cycles > 3 && axi_bready !== 1'b1) begin
        error("bready low out of reset");
      end

      // AW
      if (axi_awvalid && axi_awready) begin
        if (axi_awid != 4'd0 || axi_awlen != 8'd15 || axi_awsize != 3'd6 || axi_awburst != 2'd1) begin
          error("AW attributes");
        end
        if (axi_awaddr[9:0] != 10'd0) begin
          error("AW address not 1 KiB aligned");
        end
        if (restart_expected && axi_awaddr == {ring_base, 10'd0}) begin
          restart_expected = 1'b0;
          expected_offset = 0;
        end
        if (axi_awaddr != {ring_base, 10'd0} + 40'(expected_offset) * 1024) begin
          error($sformatf("AW address %h, expected offset %0d KiB", axi_awaddr, expected_offset));
        end
        expected_offset = (expected_offset + 1 >= int'(ring_size)) ? 0 : expected_offset + 1;
        burst_addr.push_back(longint'(axi_awaddr));
        aw_accepted++;
        if (aw_accepted - b_sent > 4) begin
          error("more than four bursts outstanding");
        end
      end

      // W
      if (axi_wvalid && axi_wready) begin
        if (w_bursts_done >= aw_accepted) begin
          error("W beat without an accepted AW");
        end else begin
          address = burst_addr[0] + 64 * beat;
          if (axi_wlast != (beat == 15)) begin
            error($sformatf("WLAST %b on beat %0d", axi_wlast, beat));
          end
          if (axi_wstrb == '0) begin
            empty_beats++;
            if ($realtime - last_core_reset_time > 2000.0) begin
              error("WSTRB zero without a core reset");
            end
          end else if (axi_wstrb != '1) begin
            error("partial WSTRB");
          end else if (axi_wdata == '0) begin
            filler_beats++;
            if ($realtime - last_flush_time > 1000.0) begin
              error("filler beat without a flush");
            end
          end else begin
            seq = int'(axi_wdata[63:32]);
            if (axi_wdata != word_of(seq)) begin
              error($sformatf("corrupt W data after word %0d", last_seq));
            end else if (seq <= last_seq || seq >= present_count) begin
              error($sformatf("word %0d after %0d", seq, last_seq));
            end else begin
              check_gap(last_seq + 1, seq);
              last_seq = seq;
              data_beats++;
              memory_seq[address] = seq;
            end
          end
          beat++;
          if (beat == 16) begin
            beat = 0;
            void'(burst_addr.pop_front());
            w_bursts_done++;
            b_due.push_back(mem_cycle + $urandom_range(b_delay_max));
          end
        end
      end

      // B, in order
      if (axi_bvalid) begin
        b_sent++;
      end
      if (b_due.size() > 0 && b_due[0] <= mem_cycle && !axi_bvalid) begin
        void'(b_due.pop_front());
        axi_bvalid <= 1'b1;
        if ($urandom_range(99) < berror_pct) begin
          axi_bresp <= 2'b10;
          b_errors_sent++;
        end else begin
          axi_bresp <= 2'b00;
        end
      end else begin
        axi_bvalid <= 1'b0;
      end

      if (measure && axi_wready) begin
        rate_cycles++;
        if (axi_wvalid) begin
          rate_beats++;
        end
      end

      axi_awready <= ($urandom_range(99) < awready_pct);
      axi_wready <= ($urandom_range(99) < wready_pct);
    end
  end

  task automatic settle(int cycles);
    repeat (cycles) @(posedge mem_clk);
  endtask

  task automatic pulse_reset(bit core, bit mem, real length_ns);
    fork
      if (core) begin
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
      end
      if (mem) begin
        mem_rst_n = 1'b0;
        #(length_ns);
        mem_rst_n = 1'b1;
      end
    join
  endtask

  // Stops the merge model, flushes and waits for every burst to complete.
  task automatic drain(string phase);
    merge_pct = 0;
    awready_pct = 100;
    wready_pct = 100;
    settle(20);
    @(posedge core_clk);
    write_flush_toggle <= ~write_flush_toggle;
    flushes++;
    last_flush_time = $realtime;
    settle(150);
    check_gap(last_seq + 1, present_count);
    if (beat != 0) begin
      error($sformatf("%s: burst left open at beat %0d after the flush", phase, beat));
    end
    if (w_bursts_done != aw_accepted || b_sent != w_bursts_done) begin
      error($sformatf("%s: %0d AW, %0d W bursts, %0d B", phase, aw_accepted, w_bursts_done, b_sent));
    end
    if (gray_to_int(burst_count_gray) != b_sent - b_base) begin
      error($sformatf("%s: burst count %0d, expected %0d", phase, gray_to_int(burst_count_gray), b_sent - b_base));
    end
    if (gray_to_int(bresp_errors_gray) != b_errors_sent) begin
      error($sformatf("%s: BRESP errors %0d, expected %0d", phase, gray_to_int(bresp_errors_gray), b_errors_sent));
    end
  endtask

  initial begin
    string test;
    int    seed;
    int    empty_before;
    int    filler_before;
    int    data_before;
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    #(40.0 + $urandom_range(10));
    core_rst_n = 1'b1;
    #($urandom_range(10));
    mem_rst_n = 1'b1;
    started = 1'b1;
    settle(60);

    // W runs at one beat per cycle while words are backed up
    if (test == "all" || test == "rate") begin
      merge_pct = 100;
      settle(300);
      measure = 1'b1;
      settle(2000);
      measure = 1'b0;
      $display("FIGURE axi_w_beat_pct %0.2f", 100.0 * rate_beats / rate_cycles);
      if (rate_beats < rate_cycles * 99 / 100) begin
        error($sformatf("W beat rate %0d of %0d cycles", rate_beats, rate_cycles));
      end
      drain("rate");
    end

    // random ready, B errors and flushes
    if (test == "all" || test == "random") begin
      berror_pct = 10;
      b_delay_max = 40;
      for (int i = 0; i < 20; i++) begin
        merge_pct = $urandom_range(100, 5);
        awready_pct = $urandom_range(100, 10);
        wready_pct = $urandom_range(100, 10);
        settle($urandom_range(400, 50));
        if ($urandom_range(2) == 0) begin
          @(posedge core_clk);
          flush_after = present_count + $urandom_range(2);
        end
      end
      drain("random");
      berror_pct = 0;
      b_delay_max = 10;
    end

    // a flush closes a short burst with fillers
    if (test == "all" || test == "flush") begin
      // every phase starts with no burst open
      drain("before flush");
      for (int i = 0; i < 6; i++) begin
        filler_before = filler_beats;
        data_before = data_beats;
        merge_pct = 100;
        @(posedge core_clk);
        repeat ($urandom_range(20, 1)) @(posedge core_clk);
        merge_pct = 0;
        drain("flush");
        if (((data_beats - data_before) % 16) != 0 && filler_beats == filler_before) begin
          error("flush: no filler beats");
        end
      end
    end

    // core reset in mid-burst completes the accepted bursts with WSTRB zero
    if (test == "all" || test == "core") begin
      for (int i = 0; i < 8; i++) begin
        empty_before = empty_beats;
        merge_pct = 100;
        wready_pct = 30;
        awready_pct = 100;
        settle($urandom_range(200, 40));
        #($urandom_range(1000) / 1000.0);
        aw_while_discard = 0;
        merge_pct = 0;
        wready_pct = 60;
        pulse_reset(1'b1, 1'b0, 40.0 + $urandom_range(20));
        settle(300);
        if (w_bursts_done != aw_accepted || beat != 0) begin
          error($sformatf("core: %0d AW accepted, %0d bursts completed", aw_accepted, w_bursts_done));
        end
        if (aw_while_discard != 0) begin
          error("core: new AW during the core reset");
        end
        if (i == 0 && empty_beats == empty_before) begin
          $display("core: reset %0d found no burst short of data", i);
        end
        merge_pct = 100;
        wready_pct = 100;
        settle(100);
      end
      drain("core");
      if (empty_beats == 0) begin
        error("core: no beat with WSTRB zero");
      end
    end

    // mem reset abandons bursts and restarts the ring at its base
    if (test == "all" || test == "mem") begin
      for (int i = 0; i < 4; i++) begin
        merge_pct = 100;
        wready_pct = 50;
        settle($urandom_range(300, 40));
        #($urandom_range(1000) / 1000.0);
        pulse_reset(1'b0, 1'b1, 40.0);
        settle(300);
      end
      drain("mem");
    end

    // a new ring base and size take effect at the next AW
    if (test == "all" || test == "ring") begin
      // the ring registers change only while nothing is in flight
      drain("before ring");
      ring_base = 30'h2000_0000;
      ring_size = 16'd3;
      ring_restart_toggle = ~ring_restart_toggle;
      restart_expected = 1'b1;
      b_base = b_sent;
      settle(20);
      merge_pct = 100;
      settle(300);
      drain("ring");
    end

    $display("words %0d, data beats %0d, fillers %0d, WSTRB zero %0d, bursts %0d", present_count, data_beats, filler_beats, empty_beats, w_bursts_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #300000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
