`timescale 1ns/1ps

module ltc_tb;
  import ltc_ref_pkg::*;
  import ltc_pcs_pkg::*;
  import ltc_bench_pkg::*;

  ltc_tb_if bus ();

  logic scan_clk = 0;
  logic [127:0] pcs_data [PORTS] = '{default: '0};
  logic pcs_valid [PORTS] = '{default: 1'b0};
  logic pcs_block [PORTS] = '{default: 1'b0};
  logic [1:0] pcs_sync [PORTS] = '{default: 2'b00};
  logic [31:0] scan_out_port [PORTS];
  logic [47:0] scan_out_top;

  logic axi_awvalid;
  logic axi_awready;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bready;

  assign bus.axi_wvalid = axi_wvalid;
  assign bus.axi_wready = axi_wready;
  assign bus.axi_wlast = axi_wlast;

  ltc_top dut (
    .core_clk(bus.core_clk),
    .core_rst_n(bus.core_rst_n),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in_top(48'h0),
    .scan_out_top(scan_out_top),
    .cfg_in_valid(bus.cfg_in_valid),
    .cfg_in_data(bus.cfg_in_data),
    .cfg_in_ready(bus.cfg_in_ready),
    .cfg_out_valid(bus.cfg_out_valid),
    .cfg_out_data(bus.cfg_out_data),
    .cfg_out_ready(bus.cfg_out_ready),
    .pclk0(bus.pclk[0]),
    .pclk0_rst_n(bus.pclk_rst_n[0]),
    .pcs0_data(pcs_data[0]),
    .pcs0_valid(pcs_valid[0]),
    .pcs0_block(pcs_block[0]),
    .pcs0_sync(pcs_sync[0]),
    .scan_in_port0(32'h0),
    .scan_out_port0(scan_out_port[0]),
    .pclk1(bus.pclk[1]),
    .pclk1_rst_n(bus.pclk_rst_n[1]),
    .pcs1_data(pcs_data[1]),
    .pcs1_valid(pcs_valid[1]),
    .pcs1_block(pcs_block[1]),
    .pcs1_sync(pcs_sync[1]),
    .scan_in_port1(32'h0),
    .scan_out_port1(scan_out_port[1]),
    .pclk2(bus.pclk[2]),
    .pclk2_rst_n(bus.pclk_rst_n[2]),
    .pcs2_data(pcs_data[2]),
    .pcs2_valid(pcs_valid[2]),
    .pcs2_block(pcs_block[2]),
    .pcs2_sync(pcs_sync[2]),
    .scan_in_port2(32'h0),
    .scan_out_port2(scan_out_port[2]),
    .pclk3(bus.pclk[3]),
    .pclk3_rst_n(bus.pclk_rst_n[3]),
    .pcs3_data(pcs_data[3]),
    .pcs3_valid(pcs_valid[3]),
    .pcs3_block(pcs_block[3]),
    .pcs3_sync(pcs_sync[3]),
    .scan_in_port3(32'h0),
    .scan_out_port3(scan_out_port[3]),
    .pclk4(bus.pclk[4]),
    .pclk4_rst_n(bus.pclk_rst_n[4]),
    .pcs4_data(pcs_data[4]),
    .pcs4_valid(pcs_valid[4]),
    .pcs4_block(pcs_block[4]),
    .pcs4_sync(pcs_sync[4]),
    .scan_in_port4(32'h0),
    .scan_out_port4(scan_out_port[4]),
    .pclk5(bus.pclk[5]),
    .pclk5_rst_n(bus.pclk_rst_n[5]),
    .pcs5_data(pcs_data[5]),
    .pcs5_valid(pcs_valid[5]),
    .pcs5_block(pcs_block[5]),
    .pcs5_sync(pcs_sync[5]),
    .scan_in_port5(32'h0),
    .scan_out_port5(scan_out_port[5]),
    .pclk6(bus.pclk[6]),
    .pclk6_rst_n(bus.pclk_rst_n[6]),
    .pcs6_data(pcs_data[6]),
    .pcs6_valid(pcs_valid[6]),
    .pcs6_block(pcs_block[6]),
    .pcs6_sync(pcs_sync[6]),
    .scan_in_port6(32'h0),
    .scan_out_port6(scan_out_port[6]),
    .pclk7(bus.pclk[7]),
    .pclk7_rst_n(bus.pclk_rst_n[7]),
    .pcs7_data(pcs_data[7]),
    .pcs7_valid(pcs_valid[7]),
    .pcs7_block(pcs_block[7]),
    .pcs7_sync(pcs_sync[7]),
    .scan_in_port7(32'h0),
    .scan_out_port7(scan_out_port[7]),
    .mem_clk(bus.mem_clk),
    .mem_rst_n(bus.mem_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bready(axi_bready)
  );

  ltc_axi_slave u_memory (
    .mem_clk(bus.mem_clk),
    .mem_rst_n(bus.mem_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bready(axi_bready)
  );

  // CLOCK GENERATORS
  initial begin : core_clock
    real high;
    real low;
    bus.core_clk = 0;
    wait (clocks_running);
    high = real'(int'(core_period * 500.0)) / 1000.0;
    low = core_period - high;
    forever begin
      #(low);
      bus.core_clk = 1;
      core_cycle++;
      #(high);
      bus.core_clk = 0;
    end
  end

  initial begin : mem_clock
    bus.mem_clk = 0;
    wait (clocks_running);
    #(mem_phase);
    forever begin
      bus.mem_clk = 1;
      mem_cycle++;
      #0.5;
      bus.mem_clk = 0;
      if (mem_slip > 0 && (mem_cycle % mem_slip) == 0)
        #0.501;
      else
        #0.5;
    end
  end

  initial begin : scan_clock
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_port
    initial begin
      bus.pclk[i] = 0;
      pclk_cycle[i] = 0;
      wait (clocks_running);
      #(pclk_phase[i]);
      forever begin
        bus.pclk[i] = 1;
        #0.5;
        bus.pclk[i] = 0;
        if (pclk_slip[i] > 0 && (pclk_cycle[i] % pclk_slip[i]) == 0)
          #0.501;
        else
          #0.5;
      end
    end

    always @(posedge bus.pclk[i]) begin
      bit valid;
      bit [127:0] data;
      byte kind;
      bit block;
      pclk_cycle[i]++;
      next_beat(i, valid, data, kind, block);
      pcs_valid[i] <= valid;
      pcs_data[i] <= data;
      pcs_block[i] <= valid && block;
      pcs_sync[i] <= !valid ? 2'b00 : (kind == BEAT_OS ? 2'b01 : (kind == BEAT_BAD_SYNC ? 2'b11 : 2'b10));
    end
  end

  // PCS BEATS
  function automatic void next_beat(int i, output bit valid, output bit [127:0] data, output byte kind, output bit block);
    beat_builder b;
    direction_c d;
    valid = 0;
    data = '0;
    kind = BEAT_DATA;
    block = 0;
    b = builders[i];
    d = dirs[i];
    if (b == null || hold_low[i])
      return;
    d.blind = accept_state[i] != ACCEPT_YES;
    while (b.queued() < 2) begin
      if (!d.fill($realtime))
        break;
    end
    if (b.queued() == 0 && b.part_count > 0)
      b.finish_beat();
    if (b.queued() == 0 && d.full_rate && b.in_stream && !d.asleep) begin
      for (int k = 0; k < 4; k++)
        void'(b.put_dw(TOKEN_IDL));
    end
    if (b.queued() == 0 || b.take_idle())
      return;
    valid = 1;
    data = b.beat_data.pop_front();
    kind = b.beat_kind.pop_front();
    block = b.beat_block.pop_front();
    logs[i].beat_time.push_back($realtime);
    logs[i].beat_cycle.push_back(pclk_cycle[i]);
    logs[i].beat_mem_cycle.push_back(mem_cycle);
    logs[i].beat_kind.push_back(kind);
    logs[i].beat_accept.push_back(accept_state[i]);
  endfunction

  // CONFIGURATION STREAM MONITOR
  int cfg_words_left = 0;
  bit cfg_response_due = 0;
  int cfg_response_words = 0;
  bit cfg_out_stalled = 0;
  bit [31:0] cfg_out_held;
  longint core_release_cycle = 0;
  bit core_ready_seen = 1;

  always @(posedge bus.core_clk) begin
    if (bus.core_rst_n !== 1'b1) begin
      if (bus.cfg_in_ready === 1'b1)
        fail("bus.cfg_in_ready high during core reset");
      cfg_words_left = 0;
      cfg_response_due = 0;
      cfg_response_words = 0;
      cfg_out_stalled = 0;
      core_ready_seen = 0;
      core_release_cycle = core_cycle;
    end else begin
      if (!core_ready_seen) begin
        if (bus.cfg_in_ready === 1'b1)
          core_ready_seen = 1;
        else if (core_cycle - core_release_cycle > 9)
          fail($sformatf("bus.cfg_in_ready still low %0d core cycles after bus.core_rst_n rose", core_cycle - core_release_cycle));
        if (core_cycle - core_release_cycle > 9)
          core_ready_seen = 1;
      end
      if (cfg_response_due && bus.cfg_in_ready === 1'b1)
        fail("bus.cfg_in_ready high before the response to the previous request was taken");
      if (bus.cfg_in_valid && bus.cfg_in_ready === 1'b1) begin
        if (cfg_words_left == 0)
          cfg_words_left = bus.cfg_in_data[31:28] == 4'd2 ? 2 : 1;
        cfg_words_left--;
        if (cfg_words_left == 0)
          cfg_response_due = 1;
      end
      if (cfg_out_stalled && (bus.cfg_out_valid !== 1'b1 || bus.cfg_out_data !== cfg_out_held))
        fail("cfg_out changed while bus.cfg_out_ready was low");
      cfg_out_stalled = bus.cfg_out_valid === 1'b1 && !bus.cfg_out_ready;
      cfg_out_held = bus.cfg_out_data;
      if (bus.cfg_out_valid === 1'b1 && bus.cfg_out_ready) begin
        if (!cfg_response_due)
          fail($sformatf("cfg_out word %08h with no request outstanding", bus.cfg_out_data));
        cfg_response_words++;
        if (cfg_response_words == 2) begin
          cfg_response_words = 0;
          cfg_response_due = 0;
        end
      end
    end
    bus.cfg_out_ready <= random == null ? 1'b1 : random.chance(cfg_out_ready_per_mille);
  end


  // RUN
  bench test_program;

  initial begin : main
    // Power-on reset. Silicon clears an asynchronously reset flop on the level, but the
    // simulated reset synchronizers act only on a falling edge, so every reset starts high
    // and falls 10 ps later, before any clock runs.
    for (int i = 0; i < PORTS; i++) begin
      bus.pclk_rst_n[i] = 1;
    end
    bus.core_rst_n = 1;
    bus.mem_rst_n = 1;
    #0.01;
    for (int i = 0; i < PORTS; i++) begin
      bus.pclk_rst_n[i] = 0;
    end
    bus.core_rst_n = 0;
    bus.mem_rst_n = 0;
    bus.cfg_in_valid = 0;
    bus.cfg_in_data = '0;
    bus.cfg_out_ready = 1;
    test_program = new(bus);
    if (!$value$plusargs("test=%s", test_program.test_name))
      test_program.test_name = "workload";
    void'($value$plusargs("seed=%d", test_program.seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("burst_allowance=%d", burst_allowance));
    random = new(64'(test_program.seed));
    u_memory.random = new(64'(test_program.seed) + 64'd1000);
    for (int i = 0; i < PORTS; i++) begin
      rng builder_random;
      rng link_random;
      logs[i] = new(i);
      builder_random = new(64'(test_program.seed) * 64'd31 + 64'(i));
      link_random = new(64'(test_program.seed) * 64'd57 + 64'(i) + 64'd7);
      builders[i] = new(i, logs[i], builder_random);
      dirs[i] = new(i, builders[i], link_random);
    end
    for (int i = 0; i < PORTS; i++)
      dirs[i].other = dirs[i ^ 1];
    $display("run %s seed %0d core_clk %0.3f ns", test_program.test_name, test_program.seed, core_period);
    test_program.run();
  end

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: the run did not finish in %0.0f ns", watchdog_ns));
    test_program.end_run();
  end

endmodule
