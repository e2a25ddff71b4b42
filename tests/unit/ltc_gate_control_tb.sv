// Unit bench of the gate enables, from the partition pins through the spine to real gate wrappers.
`timescale 1ns / 1ps

module ltc_gate_control_tb;

  localparam int LAST_CYCLE = 3000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [7:0]  pclk_rst_n = '1;
  logic        mem_rst_n = 1'b1;
  logic [7:0]  link_active = '0;
  logic [7:0]  port_busy = '0;
  logic [7:0]  port_enable = '0;
  logic [8:0]  gate_force = '0;
  logic [15:0] holdoff = '0;
  logic [7:0]  access_pending = '0;
  logic        merge_access = 1'b0;
  logic        merge_busy = 1'b0;
  logic [7:0]  gate_port_enable;
  logic [7:0]  gate_window_enable;
  logic        gate_merge_enable;
  logic [7:0]  link_seen;
  logic [7:0]  busy_seen;
  logic [7:0]  port_edge;
  logic [16:0] gated_clk;

  int          cycle = 0;
  int          errors = 0;
  bit          seen [17][LAST_CYCLE];

  always #0.4445 clk = ~clk;

  ltc_gate_control dut (
    .clk                (clk),
    .rst                (rst),
    .pclk_rst_n         (pclk_rst_n),
    .mem_rst_n          (mem_rst_n),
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

  // SPINE: link activity and busy enter at the partition pins
  for (genvar p = 0; p < 8; p++) begin : g_spine
    ltc_spine_port u_spine (
      .clk               (clk),
      .rst               (rst),
      .port_gate_enable  (gate_port_enable[p]),
      .link_active       (link_active[p]),
      .busy              (port_busy[p]),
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
      .reg_port_enable   (),
      .reg_fold_enable   (),
      .reg_req           (),
      .reg_write         (),
      .reg_addr          (),
      .reg_wdata         (),
      .reg_ack           (1'b0),
      .reg_rdata         (32'd0),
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
      .fold_enable       (1'b1),
      .bus_req           (1'b0),
      .bus_write         (1'b0),
      .bus_addr          (8'd0),
      .bus_wdata         (32'd0),
      .bus_ack           (),
      .bus_rdata         ()
    );
  end

  // GATES: 0..7 ports, 8..15 windows, 16 merge
  for (genvar g = 0; g < 17; g++) begin : g_gate
    logic enable;
    if (g < 8) begin : g_p
      assign enable = gate_port_enable[g];
    end else if (g < 16) begin : g_w
      assign enable = gate_window_enable[g-8];
    end else begin : g_m
      assign enable = gate_merge_enable;
    end

    ltc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (1'b0),
      .gated_clk   (gated_clk[g])
    );

    always @(posedge gated_clk[g]) begin
      if (cycle < LAST_CYCLE) begin
        seen[g][cycle] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // HELPERS
  // An input changed by after_edge(e) is seen as if a register had loaded it on edge e.
  task automatic after_edge(output int e);
    @(posedge clk);
    e = cycle;
    @(negedge clk);
  endtask

  task automatic idle(input int n);
    repeat (n) @(posedge clk);
    @(negedge clk);
  endtask

  // Gate g must pass exactly the edges first..last inside from..to.
  task automatic expect_edges(input string what, input int g, input int from, input int to,
                              input int first, input int last);
    int bad = 0;
    for (int c = from; c <= to; c++) begin
      if (seen[g][c] != (c >= first && c <= last)) begin
        bad++;
      end
    end
    if (bad != 0) begin
      int seen_first = -1;
      int seen_last = -1;
      for (int c = from; c <= to; c++) begin
        if (seen[g][c]) begin
          if (seen_first < 0) seen_first = c;
          seen_last = c;
        end
      end
      $display("ERROR %s gate %0d: expected edges %0d..%0d, saw %0d..%0d (%0d wrong)",
               what, g, first, last, seen_first, seen_last, bad);
      errors++;
    end
  endtask

  task automatic expect_quiet(input string what, input int g, input int from, input int to);
    expect_edges(what, g, from, to, 1, 0);
  endtask

  task automatic expect_others_quiet(input string what, input int keep_port, input bit keep_merge,
                                     input int from, input int to);
    for (int g = 0; g < 16; g++) begin
      if (g % 8 != keep_port) begin
        expect_quiet(what, g, from, to);
      end
    end
    if (!keep_merge) begin
      expect_quiet(what, 16, from, to);
    end
  endtask

  initial begin
    int a;
    int b;
    int r;

    // CORE RESET: every gate on, then 16 cycles after release
    idle(10);
    after_edge(r);
    rst = 1'b0;
    idle(40);
    for (int g = 0; g < 8; g++) begin
      expect_edges("core reset", g, 2, r + 40, 2, r + 17);
      expect_edges("core reset", g + 8, 2, r + 40, 2, r + 20);
    end
    expect_edges("core reset", 16, 2, r + 40, 2, r + 17);

    // ACCESS PENDING: first gated edge two cycles after the term
    after_edge(a);
    access_pending[3] = 1'b1;
    idle(9);
    after_edge(b);
    access_pending[3] = 1'b0;
    idle(20);
    expect_edges("access pending", 3, a - 5, b + 20, a + 2, b + 1);
    expect_edges("access pending", 11, a - 5, b + 20, a + 4, b + 4);
    expect_others_quiet("access pending", 3, 1'b0, a - 5, b + 20);

    // FORCE
    after_edge(a);
    gate_force[5] = 1'b1;
    idle(4);
    after_edge(b);
    gate_force[5] = 1'b0;
    idle(20);
    expect_edges("force port", 5, a - 5, b + 20, a + 2, b + 1);
    expect_edges("force port", 13, a - 5, b + 20, a + 4, b + 4);
    expect_others_quiet("force port", 5, 1'b0, a - 5, b + 20);

    after_edge(a);
    gate_force[8] = 1'b1;
    idle(4);
    after_edge(b);
    gate_force[8] = 1'b0;
    idle(20);
    expect_edges("force merge", 16, a - 5, b + 20, a + 2, b + 1);
    expect_others_quiet("force merge", 99, 1'b1, a - 5, b + 20);

    // LINK ACTIVITY WHILE DISABLED: no gate
    after_edge(a);
    link_active[2] = 1'b1;
    idle(10);
    after_edge(b);
    link_active[2] = 1'b0;
    idle(20);
    expect_others_quiet("link while disabled", 99, 1'b0, a - 5, b + 20);

    // PORT ENABLE: the partition is woken to see the change, and the merge
    // gate stays on while the port is enabled
    after_edge(a);
    port_enable[2] = 1'b1;
    idle(40);
    expect_edges("port enable", 2, a - 5, a + 40, a + 2, a + 18);
    expect_edges("port enable", 10, a - 5, a + 40, a + 4, a + 21);
    expect_edges("port enable", 16, a - 5, a + 40, a + 2, a + 60);
    expect_others_quiet("port enable", 2, 1'b1, a - 5, a + 40);

    // LINK ACTIVITY, HOLDOFF 0: first gated edge three cycles after the
    // spine's synchronizer first samples link_active, and the gate stays on
    // for the minimum hold-off of 16 cycles
    after_edge(a);
    link_active[2] = 1'b1;
    idle(10);
    after_edge(b);
    link_active[2] = 1'b0;
    idle(30);
    expect_edges("link", 2, a - 5, b + 30, a + 4, b + 19);
    expect_edges("link", 10, a - 5, b + 30, a + 6, b + 22);
    expect_others_quiet("link", 2, 1'b1, a - 5, b + 30);

    // LINK ACTIVITY WITH HOLD-OFF
    holdoff = 16'd20;
    after_edge(a);
    link_active[2] = 1'b1;
    idle(10);
    after_edge(b);
    link_active[2] = 1'b0;
    idle(50);
    expect_edges("hold-off", 2, a - 5, b + 50, a + 4, b + 23);
    expect_edges("hold-off", 10, a - 5, b + 50, a + 6, b + 26);

    // a second burst inside the hold-off keeps the gate on throughout
    after_edge(a);
    link_active[2] = 1'b1;
    idle(3);
    after_edge(b);
    link_active[2] = 1'b0;
    idle(10);
    link_active[2] = 1'b1;
    idle(3);
    after_edge(r);
    link_active[2] = 1'b0;
    idle(50);
    expect_edges("hold-off rearm", 2, a - 5, r + 50, a + 4, r + 23);

    // DISABLE: the partition sees it, and the merge stays on 8 cycles more
    after_edge(a);
    port_enable[2] = 1'b0;
    idle(30);
    expect_edges("port disable", 2, a - 10, a + 30, a + 2, a + 18);
    expect_edges("port disable", 16, a - 10, a + 30, a - 10, a + 9);
    holdoff = 16'd0;

    // BUSY: port, window and merge. The spine registers busy, so the port
    // gate follows it one cycle later than the other terms, and the merge
    // registers the OR of all ports once more.
    after_edge(a);
    port_busy[6] = 1'b1;
    idle(5);
    after_edge(b);
    port_busy[6] = 1'b0;
    idle(30);
    expect_edges("busy", 6, a - 5, b + 30, a + 3, b + 2);
    expect_edges("busy", 14, a - 5, b + 30, a + 5, b + 5);
    expect_edges("busy", 16, a - 5, b + 30, a + 4, b + 11);
    expect_others_quiet("busy", 6, 1'b1, a - 5, b + 30);

    // MERGE BUSY AND MERGE ACCESS
    after_edge(a);
    merge_busy = 1'b1;
    idle(5);
    after_edge(b);
    merge_busy = 1'b0;
    idle(20);
    expect_edges("merge busy", 16, a - 5, b + 20, a + 2, b + 1);

    after_edge(a);
    merge_access = 1'b1;
    idle(2);
    after_edge(b);
    merge_access = 1'b0;
    idle(20);
    expect_edges("merge access", 16, a - 5, b + 20, a + 2, b + 9);
    expect_others_quiet("merge access", 99, 1'b1, a - 5, b + 20);

    // PCLK RESET: seen through a synchronizer, held 16 cycles after release
    after_edge(a);
    pclk_rst_n[4] = 1'b0;
    idle(20);
    after_edge(b);
    pclk_rst_n[4] = 1'b1;
    idle(40);
    expect_edges("pclk reset", 4, a - 5, b + 40, a + 4, b + 19);
    expect_edges("pclk reset", 12, a - 5, b + 40, a + 6, b + 22);
    expect_others_quiet("pclk reset", 4, 1'b0, a - 5, b + 40);

    // MEM RESET: merge gate only
    after_edge(a);
    mem_rst_n = 1'b0;
    idle(20);
    after_edge(b);
    mem_rst_n = 1'b1;
    idle(40);
    expect_edges("mem reset", 16, a - 5, b + 40, a + 4, b + 19);
    expect_others_quiet("mem reset", 99, 1'b1, a - 5, b + 40);

    // CORE RESET IN MID-TRAFFIC
    after_edge(a);
    rst = 1'b1;
    idle(10);
    after_edge(b);
    rst = 1'b0;
    idle(40);
    for (int g = 0; g < 8; g++) begin
      expect_edges("core reset again", g, a - 5, b + 40, a + 2, b + 17);
      expect_edges("core reset again", g + 8, a - 5, b + 40, a + 2, b + 20);
    end
    expect_edges("core reset again", 16, a - 5, b + 40, a + 2, b + 17);

    // ENABLE REGISTERS ARE THE OUTPUTS
    if (gate_port_enable != dut.enable_port_q || gate_window_enable != dut.enable_window_q
        || gate_merge_enable != dut.enable_merge_q) begin
      $display("ERROR enable outputs differ from the enable registers");
      errors++;
    end

    $display("cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
