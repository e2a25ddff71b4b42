// Unit bench of the configuration decoder with the gate control, the spine and gated responders.
`timescale 1ns / 1ps

module ltc_cfg_decoder_tb;

  localparam logic [31:0] BLOCK_ID = 32'h4C54_4301;
  localparam int MODE_NORMAL = 0;
  localparam int MODE_DEAD   = 1;
  localparam int MODE_LATE   = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4445 clk = ~clk;

  // STREAM
  logic        cfg_in_valid = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic        cfg_in_ready;
  logic        cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic        cfg_out_ready = 1'b0;

  // DECODER LEVELS
  logic [7:0]   port_enable;
  logic [8:0]   gate_force;
  logic         fold_enable;
  logic [39:10] ring_base;
  logic [15:0]  ring_size;
  logic         ring_restart_toggle;
  logic [15:0]  idle_flush_cycles;
  logic [15:0]  holdoff;
  logic         flush;
  logic [7:0]   drop_count_clear;
  logic [15:0]  burst_count_gray;
  logic [15:0]  bresp_errors_gray;
  logic [255:0] drop_count;
  logic         merge_busy = 1'b0;
  logic [7:0]   access_pending;
  logic         merge_access;
  logic [7:0]   bus_req;
  logic         bus_write;
  logic [7:0]   bus_addr;
  logic [31:0]  bus_wdata;
  logic [7:0]   bus_ack;
  logic [255:0] bus_rdata;
  logic [7:0]   gate_port_enable;
  logic [7:0]   gate_window_enable;
  logic         gate_merge_enable;
  logic [7:0]   link_seen;
  logic [7:0]   busy_seen;
  logic [7:0]   port_edge;
  logic         stream_reset_n;

  function automatic logic [15:0] to_gray(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  initial begin
    burst_count_gray  = to_gray(16'h1234);
    bresp_errors_gray = to_gray(16'h00A5);
  end

  for (genvar i = 0; i < 8; i++) begin : g_drops
    assign drop_count[32*i +: 32] = 32'h1000_0000 + 32'(i * 32'h111);
  end

  ltc_cfg_decoder dut (
    .clk                 (clk),
    .rst                 (rst),
    .stream_reset_n      (stream_reset_n),
    .cfg_in_valid        (cfg_in_valid),
    .cfg_in_data         (cfg_in_data),
    .cfg_in_ready        (cfg_in_ready),
    .cfg_out_valid       (cfg_out_valid),
    .cfg_out_data        (cfg_out_data),
    .cfg_out_ready       (cfg_out_ready),
    .port_enable         (port_enable),
    .gate_force          (gate_force),
    .fold_enable         (fold_enable),
    .ring_base           (ring_base),
    .ring_size           (ring_size),
    .ring_restart_toggle (ring_restart_toggle),
    .idle_flush_cycles   (idle_flush_cycles),
    .holdoff             (holdoff),
    .flush               (flush),
    .drop_count_clear    (drop_count_clear),
    .burst_count_gray    (burst_count_gray),
    .bresp_errors_gray   (bresp_errors_gray),
    .drop_count          (drop_count),
    .merge_busy          (merge_busy),
    .gate_port_edge      (port_edge),
    .gate_merge_enable   (gate_merge_enable),
    .access_pending      (access_pending),
    .merge_access        (merge_access),
    .bus_req             (bus_req),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .bus_ack             (bus_ack),
    .bus_rdata           (bus_rdata)
  );

  ltc_gate_control u_gate_control (
    .clk                (clk),
    .rst                (rst),
    .pclk_rst_n         (8'hFF),
    .mem_rst_n          (1'b1),
    .link_seen          (link_seen),
    .busy_seen          (busy_seen),
    .port_edge          (port_edge),
    .port_enable        (port_enable),
    .gate_force         (gate_force),
    .holdoff            (holdoff),
    .access_pending     (access_pending),
    .merge_access       (merge_access),
    .merge_busy         (merge_busy),
    .gate_port_enable   (gate_port_enable),
    .gate_window_enable (gate_window_enable),
    .gate_merge_enable  (gate_merge_enable)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STREAM RESET
  // The stream's own reset synchronizer asserts with the core reset and
  // releases on the same edge or, with stream_slip, one edge later.
  bit   stream_slip = 1'b0;
  bit   waiting_done;
  logic rst_last = 1'b1;

  always @(posedge clk) begin
    rst_last <= rst;
  end

  assign stream_reset_n = !(rst || (stream_slip && rst_last));

  // MERGE SIDE: pulses must arrive while the merge gate passes edges
  logic merge_clk;
  int   flush_seen = 0;
  int   clear_seen [8];
  int   flush_cycles = 0;

  ltc_clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (gate_merge_enable),
    .test_enable (1'b0),
    .gated_clk   (merge_clk)
  );

  always @(posedge merge_clk) begin
    if (flush) begin
      flush_seen++;
    end
    for (int i = 0; i < 8; i++) begin
      if (drop_count_clear[i]) begin
        clear_seen[i]++;
      end
    end
  end

  always @(posedge clk) begin
    if (flush) begin
      flush_cycles++;
    end
  end

  // PARTITIONS: spine port and a register responder on the gated clock
  int        mode [8];
  int        latency [8];
  int        release_delay [8];
  int        accesses [8];
  logic [31:0] registers [8][64];
  logic [7:0] port_clk;
  logic [7:0] reg_port_enable;
  logic [7:0] reg_fold_enable;
  int        pending_edge [8];
  int        first_edge [8];
  bit        watch_wake [8];
  logic [7:0] responder_ack;
  logic [7:0] responder_req;

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        req_in_q = 1'b0;
    logic        write_in_q;
    logic [7:0]  addr_in_q;
    logic [31:0] wdata_in_q;
    logic        ack_q = 1'b0;
    logic [31:0] rdata_q = '0;
    bit          active = 1'b0;
    int          countdown = 0;
    int          release_count = 0;

    ltc_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_port_enable[p]),
      .test_enable (1'b0),
      .gated_clk   (port_clk[p])
    );

    ltc_spine_port u_spine (
      .clk               (clk),
      .rst               (rst),
      .port_gate_enable  (gate_port_enable[p]),
      .link_active       (1'b0),
      .busy              (1'b0),
      .win_lookup_valid  (1'b0),
      .win_lookup_seq    (8'd0),
      .win_write_valid   (1'b0),
      .win_write_seq     (8'd0),
      .win_write_data    (64'd0),
      .win_read_data     (),
      .rec_valid         (2'b00),
      .rec_data          ('0),
      .rec_drop_number   (),
      .ts_value          (),
      .ack_out_valid     (1'b0),
      .ack_out_seq       (12'd0),
      .reg_port_enable   (reg_port_enable[p]),
      .reg_fold_enable   (reg_fold_enable[p]),
      .reg_req           (reg_req),
      .reg_write         (reg_write),
      .reg_addr          (reg_addr),
      .reg_wdata         (reg_wdata),
      .reg_ack           (reg_ack),
      .reg_rdata         (reg_rdata),
      .bank_read_enable  (),
      .bank_read_index   (),
      .bank_write_enable (),
      .bank_write_index  (),
      .bank_write_data   (),
      .bank_read_data    (64'd0),
      .merge_valid       (),
      .merge_data        (),
      .merge_drop_number (17'd0),
      .link_seen         (link_seen[p]),
      .busy_seen         (busy_seen[p]),
      .port_edge         (port_edge[p]),
      .timestamp         (48'd0),
      .ack_valid         (),
      .ack_seq           (),
      .port_enable       (port_enable[p]),
      .fold_enable       (fold_enable),
      .bus_req           (bus_req[p]),
      .bus_write         (bus_write),
      .bus_addr          (bus_addr),
      .bus_wdata         (bus_wdata),
      .bus_ack           (bus_ack[p]),
      .bus_rdata         (bus_rdata[32*p +: 32])
    );

    // A late responder finishes an access it has started even after the
    // request was withdrawn, which is the race the decoder's settle time covers.
    always @(posedge port_clk[p]) begin
      if (!active && !ack_q && req_in_q && mode[p] != MODE_DEAD) begin
        active    = 1'b1;
        countdown = latency[p];
      end else if (active) begin
        if (countdown == 0) begin
          active = 1'b0;
          ack_q <= 1'b1;
          accesses[p]++;
          if (write_in_q) begin
            registers[p][addr_in_q[7:2]] = wdata_in_q;
            rdata_q <= 32'hDEAD_BEEF;
          end else begin
            rdata_q <= registers[p][addr_in_q[7:2]];
          end
        end else begin
          countdown--;
        end
      end
      if (ack_q && !req_in_q) begin
        if (release_count >= release_delay[p]) begin
          ack_q         <= 1'b0;
          rdata_q       <= 32'hDEAD_BEEF;
          release_count = 0;
        end else begin
          release_count++;
        end
      end
      req_in_q   <= reg_req;
      write_in_q <= reg_write;
      addr_in_q  <= reg_addr;
      wdata_in_q <= reg_wdata;
      if (watch_wake[p]) begin
        first_edge[p] = cycle;
        watch_wake[p] = 1'b0;
      end
    end

    assign reg_ack   = ack_q;
    assign reg_rdata = rdata_q;

    assign responder_ack[p] = ack_q;
    assign responder_req[p] = req_in_q;
  end

  // Record the edge on which each pending term rises, and watch for the
  // partition's first gated edge after it.
  logic [7:0] pending_last = '0;

  always @(negedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (access_pending[p] && !pending_last[p]) begin
        pending_edge[p] = cycle - 1;
        first_edge[p]   = -1;
        watch_wake[p]   = 1'b1;
      end
    end
    pending_last = access_pending;
  end

  // HOST
  logic [31:0] response_queue [$];
  int          response_edge [$];
  bit          awaiting = 1'b0;
  int          last_word_edge = 0;
  int          out_ready_pct = 50;

  always @(negedge clk) begin
    cfg_out_ready = ($urandom_range(1, 100) <= out_ready_pct);
  end

  always @(posedge clk) begin
    if (cfg_out_valid && cfg_out_ready) begin
      response_queue.push_back(cfg_out_data);
    end
    if (awaiting && cfg_in_ready) begin
      $display("ERROR cfg_in_ready high while a response is outstanding (edge %0d)", cycle);
      errors++;
    end
    if (rst && cfg_in_ready) begin
      $display("ERROR cfg_in_ready high in reset");
      errors++;
    end
  end

  // Word 0 of a response is first shown in the cycle after this edge.
  int out_valid_edge = -1;
  logic out_valid_last = 1'b0;

  always @(negedge clk) begin
    if (cfg_out_valid && !out_valid_last) begin
      out_valid_edge = cycle - 1;
    end
    out_valid_last = cfg_out_valid;
  end

  task automatic send_word(input logic [31:0] word, input bit last);
    repeat ($urandom_range(0, 2)) @(negedge clk);
    @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data  = word;
    forever begin
      @(posedge clk);
      if (cfg_in_ready) begin
        break;
      end
    end
    if (last) begin
      last_word_edge = cycle;
    end
    @(negedge clk);
    awaiting     = last;
    cfg_in_valid = 1'b0;
    cfg_in_data  = 32'hX;
  endtask

  task automatic request(input logic [3:0] opcode, input logic [3:0] target, input logic [7:0] tag,
                         input logic [7:0] address, input logic [31:0] data,
                         output logic [3:0] status, output logic [31:0] read_data, output int latency_cycles);
    logic [31:0] header;
    logic [31:0] word0;
    int          guard;
    header = {opcode, target, tag, 8'd0, address};
    send_word(header, opcode != 4'd2);
    if (opcode == 4'd2) begin
      send_word(data, 1'b1);
    end
    guard = 0;
    while (response_queue.size() < 2 && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (response_queue.size() < 2) begin
      $display("ERROR no response to %h", header);
      errors++;
      status    = 4'hF;
      read_data = 'x;
      return;
    end
    @(negedge clk);
    awaiting       = 1'b0;
    latency_cycles = out_valid_edge - last_word_edge;
    word0          = response_queue.pop_front();
    read_data      = response_queue.pop_front();
    status         = word0[31:28];
    if (word0[27:0] != {target, tag, 8'd0, address}) begin
      $display("ERROR response header %h to request %h", word0, header);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [3:0] target, input logic [7:0] address, input logic [31:0] value,
                             input string what);
    logic [3:0]  status;
    logic [31:0] data;
    int          cycles;
    request(4'd1, target, 8'($urandom), address, 32'd0, status, data, cycles);
    if (status != 4'd0 || data !== value) begin
      $display("ERROR read %s (target %0d, address %h): status %0d data %h, expected %h",
               what, target, address, status, data, value);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [3:0] target, input logic [7:0] address, input logic [31:0] value,
                              input string what);
    logic [3:0]  status;
    logic [31:0] data;
    int          cycles;
    request(4'd2, target, 8'($urandom), address, value, status, data, cycles);
    if (status != 4'd0 || data !== 32'd0) begin
      $display("ERROR write %s: status %0d data %h", what, status, data);
      errors++;
    end
  endtask

  task automatic expect_status(input logic [3:0] opcode, input logic [3:0] target, input logic [7:0] address,
                               input logic [3:0] expected, input string what, output int cycles);
    logic [3:0]  status;
    logic [31:0] data;
    request(opcode, target, 8'($urandom), address, 32'h5555_AAAA, status, data, cycles);
    if (status != expected || data !== 32'd0) begin
      $display("ERROR %s: status %0d data %h, expected status %0d", what, status, data, expected);
      errors++;
    end
  endtask

  task automatic settle(input int n);
    repeat (n) @(negedge clk);
  endtask

  // TESTS
  initial begin
    int          release_edge;
    int          cycles;
    int          flushes;
    int          clears;
    logic        toggle;
    logic [3:0]  status;
    logic [31:0] data;

    for (int p = 0; p < 8; p++) begin
      mode[p]     = MODE_NORMAL;
      latency[p]  = 0;
      release_delay[p] = 0;
      accesses[p] = 0;
      clear_seen[p] = 0;
      for (int a = 0; a < 64; a++) begin
        registers[p][a] = {8'(p), 8'(a), 16'hC0DE};
      end
    end

    // RESET AND READY
    settle(20);
    release_edge = cycle;
    rst = 1'b0;
    while (!cfg_in_ready && cycle < release_edge + 20) @(negedge clk);
    if (cycle - release_edge > 8) begin
      $display("ERROR cfg_in_ready rose %0d cycles after release", cycle - release_edge);
      errors++;
    end
    settle(30);

    // TOP REGISTERS AFTER RESET
    expect_read(4'd8, 8'h00, BLOCK_ID, "ID");
    expect_read(4'd8, 8'h04, 32'd0, "PORT_ENABLE");
    expect_read(4'd8, 8'h08, 32'd0, "GATE_FORCE");
    expect_read(4'd8, 8'h0C, 32'd1, "FOLD_ENABLE");
    expect_read(4'd8, 8'h10, 32'd0, "RING_BASE_LO");
    expect_read(4'd8, 8'h14, 32'd0, "RING_BASE_HI");
    expect_read(4'd8, 8'h18, 32'd1024, "RING_SIZE");
    expect_read(4'd8, 8'h1C, 32'h1234, "BURST_COUNT");
    expect_read(4'd8, 8'h20, 32'd0, "CONTROL");
    expect_read(4'd8, 8'h24, 32'd1024, "IDLE_FLUSH");
    expect_read(4'd8, 8'h28, 32'd64, "HOLDOFF");
    expect_read(4'd8, 8'h2C, 32'h0000_0001, "STATUS idle");
    expect_read(4'd8, 8'h30, 32'h00A5, "BRESP_ERRORS");
    for (int i = 0; i < 8; i++) begin
      expect_read(4'd8, 8'(8'h40 + 4 * i), 32'h1000_0000 + 32'(i * 32'h111), "MERGE_DROPS");
    end
    expect_read(4'd8, 8'h34, 32'd0, "unmapped 34");
    expect_read(4'd8, 8'h3C, 32'd0, "unmapped 3C");
    expect_read(4'd8, 8'h60, 32'd0, "unmapped 60");
    expect_read(4'd8, 8'hFC, 32'd0, "unmapped FC");
    expect_read(4'd8, 8'h01, 32'd0, "unaligned 01");
    expect_read(4'd8, 8'h06, 32'd0, "unaligned 06");
    if (port_enable != 8'd0 || gate_force != 9'd0 || fold_enable != 1'b1 || ring_base != '0
        || ring_size != 16'd1024 || idle_flush_cycles != 16'd1024 || holdoff != 16'd64) begin
      $display("ERROR register levels after reset");
      errors++;
    end

    // TOP REGISTER WRITES
    toggle = ring_restart_toggle;
    expect_write(4'd8, 8'h10, 32'hFFFF_FFFF, "RING_BASE_LO");
    expect_read(4'd8, 8'h10, 32'hFFFF_FC00, "RING_BASE_LO");
    if (ring_restart_toggle == toggle) begin
      $display("ERROR ring restart did not toggle on RING_BASE_LO");
      errors++;
    end
    expect_write(4'd8, 8'h14, 32'hFFFF_FFFF, "RING_BASE_HI");
    expect_read(4'd8, 8'h14, 32'h0000_00FF, "RING_BASE_HI");
    expect_write(4'd8, 8'h18, 32'h0001_2345, "RING_SIZE");
    expect_read(4'd8, 8'h18, 32'h0000_2345, "RING_SIZE");
    if (ring_restart_toggle == toggle || ring_base != 30'h3FFF_FFFF || ring_size != 16'h2345) begin
      $display("ERROR ring levels %h %h toggle %b", ring_base, ring_size, ring_restart_toggle);
      errors++;
    end
    expect_write(4'd8, 8'h10, 32'h1234_5678, "RING_BASE_LO");
    expect_read(4'd8, 8'h10, 32'h1234_5400, "RING_BASE_LO");
    expect_write(4'd8, 8'h24, 32'hABCD_0007, "IDLE_FLUSH");
    expect_read(4'd8, 8'h24, 32'h0000_0007, "IDLE_FLUSH");
    expect_write(4'd8, 8'h28, 32'h0000_0000, "HOLDOFF");
    expect_read(4'd8, 8'h28, 32'h0000_0000, "HOLDOFF");
    expect_write(4'd8, 8'h0C, 32'hFFFF_FFFE, "FOLD_ENABLE");
    expect_read(4'd8, 8'h0C, 32'd0, "FOLD_ENABLE");
    if (idle_flush_cycles != 16'd7 || holdoff != 16'd0 || reg_fold_enable != 8'h00) begin
      $display("ERROR levels after writes");
      errors++;
    end
    expect_write(4'd8, 8'h0C, 32'd1, "FOLD_ENABLE");

    // read-only registers ignore writes
    expect_write(4'd8, 8'h00, 32'd0, "ID");
    expect_write(4'd8, 8'h1C, 32'd0, "BURST_COUNT");
    expect_write(4'd8, 8'h2C, 32'hFFFF_FFFF, "STATUS");
    expect_write(4'd8, 8'h30, 32'd0, "BRESP_ERRORS");
    expect_write(4'd8, 8'h34, 32'hFFFF_FFFF, "unmapped");
    expect_read(4'd8, 8'h00, BLOCK_ID, "ID after write");
    expect_read(4'd8, 8'h1C, 32'h1234, "BURST_COUNT after write");
    expect_read(4'd8, 8'h30, 32'h00A5, "BRESP_ERRORS after write");
    expect_read(4'd8, 8'h34, 32'd0, "unmapped after write");

    // FLUSH AND COUNTER CLEAR reach the merge while its gate is otherwise off
    settle(20);
    if (gate_merge_enable) begin
      $display("ERROR merge gate on while idle");
      errors++;
    end
    expect_write(4'd8, 8'h20, 32'd1, "CONTROL flush");
    expect_write(4'd8, 8'h20, 32'd0, "CONTROL zero");
    expect_write(4'd8, 8'h4C, 32'd0, "MERGE_DROPS3");
    expect_write(4'd8, 8'h5C, 32'hFFFF_FFFF, "MERGE_DROPS7");
    settle(20);
    clears = 0;
    for (int i = 0; i < 8; i++) begin
      clears += clear_seen[i];
    end
    if (flush_seen != 1 || flush_cycles != 1 || clear_seen[3] != 1 || clear_seen[7] != 1 || clears != 2) begin
      $display("ERROR merge pulses: flush %0d (%0d cycles), clears 3:%0d 7:%0d total %0d",
               flush_seen, flush_cycles, clear_seen[3], clear_seen[7], clears);
      errors++;
    end
    expect_read(4'd8, 8'h20, 32'd0, "CONTROL reads 0");

    // GATE FORCE AND STATUS
    expect_write(4'd8, 8'h08, 32'hFFFF_FFFF, "GATE_FORCE");
    expect_read(4'd8, 8'h08, 32'h0000_01FF, "GATE_FORCE");
    merge_busy = 1'b1;
    settle(4);
    expect_read(4'd8, 8'h2C, 32'h0001_FF00, "STATUS forced, merge busy");
    merge_busy = 1'b0;
    expect_write(4'd8, 8'h08, 32'h0000_0000, "GATE_FORCE");
    expect_write(4'd8, 8'h04, 32'h0000_01A5, "PORT_ENABLE");
    expect_read(4'd8, 8'h04, 32'h0000_00A5, "PORT_ENABLE");
    settle(30);
    if (reg_port_enable != 8'hA5) begin
      $display("ERROR partition enable levels %h", reg_port_enable);
      errors++;
    end
    expect_read(4'd8, 8'h2C, 32'h0001_0001, "STATUS enabled, link idle");
    expect_write(4'd8, 8'h04, 32'h0000_0000, "PORT_ENABLE");
    settle(30);

    // BAD REQUESTS
    expect_status(4'd0, 4'd8, 8'h00, 4'd2, "opcode 0", cycles);
    expect_status(4'd3, 4'd8, 8'h00, 4'd2, "opcode 3", cycles);
    expect_status(4'd15, 4'd2, 8'h00, 4'd2, "opcode 15", cycles);
    expect_status(4'd1, 4'd9, 8'h00, 4'd2, "read target 9", cycles);
    expect_status(4'd2, 4'd15, 8'h04, 4'd2, "write target 15", cycles);
    expect_read(4'd8, 8'h04, 32'd0, "PORT_ENABLE after a bad write");
    expect_read(4'd8, 8'h00, BLOCK_ID, "ID after bad requests");
    expect_read(4'd8, 8'h00, BLOCK_ID, "top read latency");
    $display("top read: response %0d cycles after the last word", response_latency());

    // PORT ACCESSES TO GATED PORTS
    settle(30);
    for (int p = 0; p < 8; p++) begin
      latency[p] = p % 3;
      expect_read(4'(p), 8'h2C, {8'(p), 8'h0B, 16'hC0DE}, "port register");
      if (first_edge[p] != pending_edge[p] + 2) begin
        $display("ERROR port %0d: first gated edge %0d, pending term set on edge %0d",
                 p, first_edge[p], pending_edge[p]);
        errors++;
      end
      expect_write(4'(p), 8'h2C, 32'h5C00_0000 + 32'(p), "port SCRATCH");
      expect_read(4'(p), 8'h2C, 32'h5C00_0000 + 32'(p), "port SCRATCH");
      expect_read(4'(p), 8'h30, {8'(p), 8'h0C, 16'hC0DE}, "port register");
    end
    latency[2] = 0;
    expect_read(4'd2, 8'h04, {8'd2, 8'h01, 16'hC0DE}, "port read latency");
    $display("port read, gate off, answer on the first edge: response %0d cycles after the last word",
             response_latency());
    settle(10);
    if (gate_port_enable != 8'h00 || access_pending != 8'h00) begin
      $display("ERROR gates %h or pending %h left on after the accesses", gate_port_enable, access_pending);
      errors++;
    end
    for (int p = 0; p < 8; p++) begin
      if (responder_ack[p] || responder_req[p]) begin
        $display("ERROR port %0d handshake not at rest after the accesses", p);
        errors++;
      end
      if (accesses[p] != (p == 2 ? 5 : 4)) begin
        $display("ERROR port %0d answered %0d accesses", p, accesses[p]);
        errors++;
      end
    end

    // SLOW RELEASE: the next access to a port waits for reg_ack to fall
    release_delay[1] = 40;
    out_ready_pct    = 100;
    expect_write(4'd1, 8'h24, 32'h1111_0001, "slow release");
    expect_read(4'd1, 8'h24, 32'h1111_0001, "slow release");
    expect_write(4'd1, 8'h24, 32'h1111_0002, "slow release");
    expect_read(4'd1, 8'h24, 32'h1111_0002, "slow release");
    release_delay[1] = 0;
    out_ready_pct    = 50;
    settle(60);
    if (responder_ack[1] || access_pending[1] || gate_port_enable[1]) begin
      $display("ERROR port 1 not at rest after a slow release");
      errors++;
    end

    // TIME-OUT: a port that never answers
    mode[5] = MODE_DEAD;
    expect_status(4'd1, 4'd5, 8'h2C, 4'd1, "time-out", cycles);
    $display("time-out: response %0d cycles after the last word", cycles);
    // pending term 2 cycles after the last word, 256 cycles without an
    // answer, 16 cycles of settle, then the response
    if (cycles != 2 + 256 + 16 + 1) begin
      $display("ERROR time-out after %0d cycles", cycles);
      errors++;
    end
    if (bus_req[5] || responder_req[5]) begin
      $display("ERROR request still raised after the time-out");
      errors++;
    end
    expect_status(4'd2, 4'd5, 8'h2C, 4'd1, "write time-out", cycles);
    expect_read(4'd4, 8'h2C, 32'h5C00_0004, "other port after a time-out");
    expect_read(4'd8, 8'h00, BLOCK_ID, "top after a time-out");
    mode[5] = MODE_NORMAL;
    expect_read(4'd5, 8'h2C, 32'h5C00_0005, "port after it answers again");

    // TIME-OUT RACE: the answer comes just after the request was withdrawn
    mode[6]    = MODE_LATE;
    latency[6] = 257;
    expect_status(4'd1, 4'd6, 8'h2C, 4'd1, "late answer", cycles);
    mode[6]    = MODE_NORMAL;
    latency[6] = 1;
    expect_write(4'd6, 8'h28, 32'h6666_0006, "port after a late answer");
    expect_read(4'd6, 8'h28, 32'h6666_0006, "port after a late answer");
    expect_read(4'd6, 8'h2C, 32'h5C00_0006, "port after a late answer");

    // BACK TO BACK WITH A SLOW HOST
    out_ready_pct = 10;
    for (int k = 0; k < 20; k++) begin
      int p;
      p = $urandom_range(0, 7);
      expect_write(4'(p), 8'h2C, 32'(k), "busy traffic");
      expect_read(4'(p), 8'h2C, 32'(k), "busy traffic");
      expect_read(4'd8, 8'h00, BLOCK_ID, "busy traffic");
    end
    out_ready_pct = 100;
    for (int k = 0; k < 10; k++) begin
      expect_read(4'd8, 8'h0C, 32'd1, "fast host");
    end

    // CORE RESET WITH AN ACCESS IN FLIGHT
    mode[3] = MODE_DEAD;
    fork
      expect_status(4'd1, 4'd3, 8'h00, 4'd1, "in flight", cycles);
    join_none
    settle(40);
    rst = 1'b1;
    settle(20);
    disable fork;
    response_queue.delete();
    awaiting = 1'b0;
    cfg_in_valid = 1'b0;
    mode[3] = MODE_NORMAL;
    rst = 1'b0;
    settle(30);
    if (access_pending != 8'h00 || bus_req != 8'h00) begin
      $display("ERROR pending %h or request %h after reset", access_pending, bus_req);
      errors++;
    end
    expect_read(4'd3, 8'h30, {8'd3, 8'h0C, 16'hC0DE}, "first port access after reset");
    expect_read(4'd8, 8'h28, 32'd64, "HOLDOFF after reset");

    // RESET RELEASE WITH A WORD WAITING, stream released one edge late
    stream_slip = 1'b1;
    rst = 1'b1;
    settle(10);
    waiting_done = 1'b0;
    fork
      begin
        expect_read(4'd8, 8'h00, BLOCK_ID, "word waiting at the release");
        waiting_done = 1'b1;
      end
    join_none
    settle(4);
    rst = 1'b0;
    while (!waiting_done) @(negedge clk);
    settle(40);
    if (response_queue.size() != 0 || cfg_out_valid) begin
      $display("ERROR %0d words left after the read at the release", response_queue.size());
      errors++;
    end
    expect_read(4'd8, 8'h0C, 32'd1, "read after the release");

    // A ring restart clears BURST_COUNT and a mem reset both counters in one
    // step, so the synchronizer can take one sample that mixes the old and
    // new bits. Such a sample is driven for one cycle at every offset from a
    // read, and each read must return the old value or the new one.
    for (int trial = 0; trial < 24; trial++) begin
      logic [3:0]  status;
      logic [31:0] data;
      logic [7:0]  address;
      int          offset;
      address = (trial < 12) ? 8'h1C : 8'h30;
      offset = trial % 12;
      burst_count_gray  = to_gray(16'h1234);
      bresp_errors_gray = to_gray(16'h00A5);
      settle(6);
      fork
        request(4'd1, 4'd8, 8'(trial), address, 32'd0, status, data, cycles);
        begin
          settle(offset);
          burst_count_gray  = to_gray(16'h1234) & 16'hFF00;
          bresp_errors_gray = to_gray(16'h00A5) & 16'h00F0;
          settle(1);
          burst_count_gray  = '0;
          bresp_errors_gray = '0;
        end
      join
      if (status != 4'd0 || !(data == 32'd0 || data == ((address == 8'h1C) ? 32'h1234 : 32'h00A5))) begin
        $display("ERROR read of %h with a mixed sample %0d cycles after its header: %h", address, offset, data);
        errors++;
      end
    end
    settle(6);
    expect_read(4'd8, 8'h1C, 32'd0, "BURST_COUNT after the clear");
    expect_read(4'd8, 8'h30, 32'd0, "BRESP_ERRORS after the clear");

    $display("cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  function automatic int response_latency();
    return out_valid_edge - last_word_edge;
  endfunction

  initial begin
    #30000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
