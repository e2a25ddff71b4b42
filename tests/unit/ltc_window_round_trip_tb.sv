// Unit bench of the lookup round trip through the spine, the gates and the window bank.
`timescale 1ns / 1ps

module ltc_window_round_trip_tb;

  localparam int PHASE_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4445 clk = ~clk;

  // GATES
  logic [7:0] gate_port_enable;
  logic [7:0] gate_window_enable;
  logic       gate_merge_enable;
  logic       port_clk;
  logic       window_clk;
  logic       force_on = 1'b0;
  logic       wake = 1'b0;
  logic       busy_q;
  logic       link_seen;
  logic       busy_seen;
  logic       spine_port_edge;

  ltc_gate_control u_gate_control (
    .clk                (clk),
    .rst                (rst),
    .pclk_rst_n         (8'hFF),
    .mem_rst_n          (1'b1),
    .link_seen          ({7'd0, link_seen}),
    .busy_seen          ({7'd0, busy_seen}),
    .port_edge          ({7'd0, spine_port_edge}),
    .port_enable        (8'h00),
    .gate_force         ({8'd0, force_on}),
    .holdoff            (16'd0),
    .access_pending     ({7'd0, wake}),
    .merge_access       (1'b0),
    .merge_busy         (1'b0),
    .gate_port_enable   (gate_port_enable),
    .gate_window_enable (gate_window_enable),
    .gate_merge_enable  (gate_merge_enable)
  );

  ltc_clock_gate u_gate_port0 (
    .clk         (clk),
    .enable      (gate_port_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (port_clk)
  );

  ltc_clock_gate u_gate_window0 (
    .clk         (clk),
    .enable      (gate_window_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (window_clk)
  );

  // PARTITION MODEL: edge 0 outputs, edge 5 input, edge 6 result
  logic        lookup_valid_q;
  logic [7:0]  lookup_seq_q;
  logic        write_valid_q;
  logic [7:0]  write_seq_q;
  logic [63:0] write_data_q;
  logic [63:0] read_in_q;
  logic [63:0] result_q;
  logic        next_lookup_valid = 1'b0;
  logic [7:0]  next_lookup_seq = '0;
  logic        next_write_valid = 1'b0;
  logic [7:0]  next_write_seq = '0;
  logic [63:0] next_write_data = '0;
  logic        next_busy = 1'b0;
  logic [63:0] win_read_data;
  logic [1:0]  rec_valid_q;
  logic [31:0] rec_serial_q;
  logic [31:0] rec_data_q;
  logic        next_record = 1'b0;
  logic [1:0]  merge_valid;
  logic [255:0] merge_data;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      lookup_valid_q <= 1'b0;
      write_valid_q  <= 1'b0;
      busy_q         <= 1'b0;
      rec_valid_q    <= '0;
      rec_serial_q   <= '0;
    end else begin
      rec_valid_q    <= {1'b0, next_record};
      if (next_record) begin
        rec_serial_q <= rec_serial_q + 32'd1;
        rec_data_q   <= rec_serial_q;
      end
      lookup_valid_q <= next_lookup_valid;
      write_valid_q  <= next_write_valid;
      busy_q         <= next_busy;
    end
    lookup_seq_q <= next_lookup_seq;
    write_seq_q  <= next_write_seq;
    write_data_q <= next_write_data;
    read_in_q    <= win_read_data;
    result_q     <= read_in_q;
  end

  // SPINE AND WINDOW
  logic [1:0]  bank_read_enable;
  logic [6:0]  bank_read_index;
  logic [1:0]  bank_write_enable;
  logic [6:0]  bank_write_index;
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data;

  ltc_spine_port u_spine0 (
    .clk               (clk),
    .rst               (rst),
    .port_gate_enable  (gate_port_enable[0]),
    .link_active       (1'b0),
    .busy              (busy_q),
    .win_lookup_valid  (lookup_valid_q),
    .win_lookup_seq    (lookup_seq_q),
    .win_write_valid   (write_valid_q),
    .win_write_seq     (write_seq_q),
    .win_write_data    (write_data_q),
    .win_read_data     (win_read_data),
    .rec_valid         (rec_valid_q),
    .rec_data          ({224'd0, rec_data_q}),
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
    .bank_read_enable  (bank_read_enable),
    .bank_read_index   (bank_read_index),
    .bank_write_enable (bank_write_enable),
    .bank_write_index  (bank_write_index),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .merge_valid       (merge_valid),
    .merge_data        (merge_data),
    .merge_drop_number (17'd0),
    .link_seen         (link_seen),
    .busy_seen         (busy_seen),
    .port_edge         (spine_port_edge),
    .timestamp         (48'd0),
    .ack_valid         (),
    .ack_seq           (),
    .port_enable       (1'b0),
    .fold_enable       (1'b0),
    .bus_req           (1'b0),
    .bus_write         (1'b0),
    .bus_addr          (8'd0),
    .bus_wdata         (32'd0),
    .bus_ack           (),
    .bus_rdata         ()
  );

  ltc_window_bank u_window0 (
    .clk          (window_clk),
    .read_enable  (bank_read_enable),
    .read_index   (bank_read_index),
    .write_enable (bank_write_enable),
    .write_index  (bank_write_index),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data)
  );

  // REFERENCE
  int          cycle = 0;
  int          port_edge = -1;
  int          errors = 0;
  int          checks = 0;
  int          gated_lookups = 0;
  logic [63:0] window [256];
  bit          written [256];
  logic [63:0] expect_data [int];
  bit          expect_known [int];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge port_clk) begin
    port_edge = cycle;
  end

  // At each negedge, edge e = cycle - 1 has just passed. A lookup registered
  // by the partition on edge e is due at the spine output after edge e + 4,
  // at the partition input after e + 5 and in the compare result after e + 6.
  task automatic check_due(input int e, input bit partition_running);
    if (expect_data.exists(e - 4)) begin
      if (expect_known[e - 4]) begin
        checks++;
        if (win_read_data !== expect_data[e - 4]) begin
          $display("ERROR lookup of edge %0d: spine output %h after edge %0d, expected %h",
                   e - 4, win_read_data, e, expect_data[e - 4]);
          errors++;
        end
      end
    end
    if (partition_running && expect_data.exists(e - 6)) begin
      if (expect_known[e - 6]) begin
        checks++;
        if (result_q !== expect_data[e - 6]) begin
          $display("ERROR lookup of edge %0d: result %h after edge %0d, expected %h",
                   e - 6, result_q, e, expect_data[e - 6]);
          errors++;
        end
      end
      expect_data.delete(e - 6);
      expect_known.delete(e - 6);
    end else if (!partition_running && expect_data.exists(e - 4)) begin
      expect_data.delete(e - 4);
      expect_known.delete(e - 4);
    end
  endtask

  // The reference reads before it writes, because a lookup and a write of
  // one entry on one edge return the old entry.
  task automatic sample_partition(input int e, input bit on_last_edge);
    if (port_edge == e) begin
      if (lookup_valid_q) begin
        expect_data[e]  = window[lookup_seq_q];
        expect_known[e] = written[lookup_seq_q];
        if (on_last_edge) begin
          gated_lookups++;
        end
      end
      if (write_valid_q) begin
        window[write_seq_q]  = write_data_q;
        written[write_seq_q] = 1'b1;
      end
    end
  endtask

  // RECORDS: each record reaches the merge side exactly once, in order
  int records_seen = 0;

  always @(negedge clk) begin
    if (!rst && merge_valid[0]) begin
      if (merge_data[31:0] != 32'(records_seen)) begin
        $display("ERROR record %0d arrived as %0d", records_seen, merge_data[31:0]);
        errors++;
      end
      records_seen++;
    end
    if (!rst && merge_valid[1]) begin
      $display("ERROR unexpected slot 1 record");
      errors++;
    end
  end

  task automatic drive_random(input bit allow);
    next_record       = allow && ($urandom_range(0, 3) == 1);
    next_lookup_valid = allow && ($urandom_range(0, 1) == 1);
    next_lookup_seq   = 8'($urandom_range(0, 15));
    next_write_valid  = allow && ($urandom_range(0, 1) == 1);
    next_write_seq    = 8'($urandom_range(0, 15));
    next_write_data   = {$urandom, $urandom};
  endtask

  initial begin
    int e;
    int burst;

    repeat (24) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // PHASE 1: port gate forced on, random lookups and writes every cycle
    force_on = 1'b1;
    repeat (PHASE_CYCLES) begin
      @(negedge clk);
      e = cycle - 1;
      sample_partition(e, 1'b0);
      check_due(e, 1'b1);
      drive_random(1'b1);
    end
    next_lookup_valid = 1'b0;
    next_write_valid  = 1'b0;
    repeat (10) begin
      @(negedge clk);
      e = cycle - 1;
      sample_partition(e, 1'b0);
      check_due(e, 1'b1);
    end
    force_on = 1'b0;
    expect_data.delete();
    expect_known.delete();

    // PHASE 2: the gate follows busy, woken by one-cycle pulses of the
    // access term. The partition issues accesses on its last edge after
    // dropping busy, and the results must still reach the spine although
    // the partition is gated by then.
    burst = 0;
    repeat (PHASE_CYCLES) begin
      @(negedge clk);
      e = cycle - 1;
      sample_partition(e, busy_q == 1'b0);
      check_due(e, 1'b0);
      wake = 1'b0;
      if (burst == 0) begin
        next_busy = ~next_busy;
        wake      = next_busy;
        burst     = $urandom_range(1, 12);
      end else begin
        burst--;
      end
      drive_random(1'b1);
    end

    next_record = 1'b0;
    wake = 1'b1;
    repeat (20) @(negedge clk);
    if (records_seen != int'(rec_serial_q)) begin
      $display("ERROR %0d records sent, %0d arrived", rec_serial_q, records_seen);
      errors++;
    end

    $display("checks %0d, accesses on a last gated edge %0d, records %0d", checks, gated_lookups, records_seen);
    if (errors == 0 && checks > 2000 && gated_lookups > 50) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
