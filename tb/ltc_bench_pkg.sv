`timescale 1ns/1ps

package ltc_bench_pkg;
  import ltc_ref_pkg::*;
  import ltc_pcs_pkg::*;
  import ltc_case_pkg::*;

  // SHARED WITH THE BENCH TOP
  real core_period = 0.889;
  real pclk_phase [PORTS];
  int pclk_slip [PORTS];
  real mem_phase = 0.3;
  int mem_slip = 0;
  bit clocks_running = 0;
  longint core_cycle = 0;
  longint mem_cycle = 0;
  longint pclk_cycle [PORTS];
  port_log logs [PORTS];
  beat_builder builders [PORTS];
  direction_c dirs [PORTS];
  byte accept_state [PORTS];
  bit hold_low [PORTS];
  rng random;
  int cfg_out_ready_per_mille = 1000;
  realtime watchdog_ns = 200000.0;
  int burst_allowance = 160;            // B of the merge's envelope, in records

  // TEST PROGRAM
  class bench;
    virtual ltc_tb_if vif;
    string test_name;
    int seed = 1;
    bit [7:0] port_enabled = 0;
    realtime clear_time [PORTS][int];
    bit check_counters = 1;
    bit fold_at_start = 1;
    longint beats_lost_total;
    bit [7:0] no_loss_ports = 0;          // ports that must lose no record
    bit watch_wrap = 0;                   // port 0 must fold past 65,536 and 131,072 numbers
    int cfg_ticket_next = 0;
    int cfg_ticket_now = 0;
    int cfg_tag = 0;

    function new(virtual ltc_tb_if bus);
      vif = bus;
    endfunction

    task wait_pclk(int p);
      case (p)
        0: @(posedge vif.pclk[0]);
        1: @(posedge vif.pclk[1]);
        2: @(posedge vif.pclk[2]);
        3: @(posedge vif.pclk[3]);
        4: @(posedge vif.pclk[4]);
        5: @(posedge vif.pclk[5]);
        6: @(posedge vif.pclk[6]);
        default: @(posedge vif.pclk[7]);
      endcase
    endtask

    task run();
      case (test_name)
        "workload": test_workload();
        "resets": test_resets();
        "reset_min": test_reset_min();
        "registers": test_registers();
        "resync": test_resync();
        "watermark": test_watermark();
        "replay_numbers": test_replay_numbers();
        "short_burst": test_short_burst();
        "flush": test_flush();
        "axi_random": test_axi_random();
        "three_ports": test_three_ports();
        "model_cases": test_model_cases();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          end_run();
        end
      endcase
    endtask

    // CONFIGURATION ACCESSES

    // A call in the time step of a core_clk edge may still see that edge, before the
    // word is on the pins, so only a later edge can take it.
    task cfg_put(input bit [31:0] word);
      int waited;
      realtime start;
      start = $realtime;
      vif.cfg_in_valid <= 1;
      vif.cfg_in_data <= word;
      waited = 0;
      do begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("configuration stream: word %08h not taken in 5000 cycles", word));
          end_run();
        end
      end while ($realtime == start || vif.cfg_in_ready !== 1'b1);
      vif.cfg_in_valid <= 0;
    endtask

    task cfg_take(output bit [31:0] word);
      int waited;
      waited = 0;
      do begin
        @(posedge vif.core_clk);
        waited++;
        if (waited > 5000) begin
          fail("configuration stream: no response in 5000 cycles");
          end_run();
        end
      end while (!(vif.cfg_out_valid === 1'b1 && vif.cfg_out_ready === 1'b1));
      word = vif.cfg_out_data;
    endtask

    task cfg_access(input int opcode, input int target, input int address, input bit [31:0] wdata,
                    output bit [31:0] rdata, output int status);
      int ticket;
      int tag;
      bit [31:0] head;
      bit [31:0] second;
      ticket = cfg_ticket_next;
      cfg_ticket_next++;
      while (ticket != cfg_ticket_now)
        @(posedge vif.core_clk);
      tag = cfg_tag % 256;
      cfg_tag++;
      cfg_put({4'(opcode), 4'(target), 8'(tag), 8'h00, 8'(address)});
      if (opcode == 2)
        cfg_put(wdata);
      cfg_take(head);
      cfg_take(second);
      status = int'(head[31:28]);
      if (head[27:24] != 4'(target) || head[23:16] != 8'(tag) || head[7:0] != 8'(address))
        fail($sformatf("configuration response %08h does not echo target %0d tag %0d address %02h", head, target, tag, address));
      if ((opcode != 1 && opcode != 2) || target > 8) begin
        if (status != 2)
          fail($sformatf("configuration request opcode %0d target %0d: status %0d, expected 2", opcode, target, status));
      end
      if ((status != 0 || opcode == 2) && second != 0)
        fail($sformatf("configuration response word 1 is %08h for a write or an error, expected 0", second));
      rdata = second;
      cfg_ticket_now++;
    endtask

    task cfg_read(input int target, input int address, output bit [31:0] data);
      int status;
      cfg_access(1, target, address, 0, data, status);
      if (status != 0)
        fail($sformatf("read of target %0d address %02h: status %0d", target, address, status));
    endtask

    task cfg_write(input int target, input int address, input bit [31:0] data);
      int status;
      bit [31:0] unused;
      cfg_access(2, target, address, data, unused, status);
      if (status != 0)
        fail($sformatf("write of target %0d address %02h: status %0d", target, address, status));
    endtask

    task expect_read(input int target, input int address, input bit [31:0] mask, input bit [31:0] value, input string name);
      bit [31:0] data;
      cfg_read(target, address, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("%s (target %0d address %02h) reads %08h, expected %08h under mask %08h", name, target, address, data, value, mask));
    endtask

    // RUN CONTROL
    task end_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      end
      $finish;
    endtask


    // CLOCK AND RESET SETUP
    // Throughput runs keep every pclk and mem_clk at exactly 1000 ps; the others
    // run them up to 500 ppm slow.
    task set_clocks(bit exact, bit aligned = 0);
      for (int i = 0; i < PORTS; i++) begin
        pclk_phase[i] = 0.05 + 0.113 * i + real'(random.range(0, 80)) / 1000.0;
        pclk_slip[i] = exact ? 0 : random.range(2000, 10000);
      end
      mem_phase = 0.07 + real'(random.range(0, 900)) / 1000.0;
      // One shared phase keeps the number of simulation time steps low in the long run.
      if (aligned) begin
        for (int i = 0; i < PORTS; i++)
          pclk_phase[i] = pclk_phase[0];
        mem_phase = pclk_phase[0];
      end
      mem_slip = exact ? 0 : random.range(2000, 10000);
      capture.core_period = core_period;
    endtask

    task power_up();
      int order [$];
      for (int i = 0; i < PORTS; i++) begin
        vif.pclk_rst_n[i] = 0;
        accept_state[i] = ACCEPT_NO;
        hold_low[i] = 0;
      end
      vif.core_rst_n = 0;
      vif.mem_rst_n = 0;
      clocks_running = 1;
      #(50.0 + real'(random.range(0, 10)));
      for (int k = 0; k < PORTS + 2; k++)
        order.push_back(k);
      order.shuffle();
      foreach (order[k]) begin
        #(real'(random.range(0, 2000)) / 1000.0);
        if (order[k] < PORTS)
          vif.pclk_rst_n[order[k]] = 1;
        else if (order[k] == PORTS)
          vif.mem_rst_n = 1;
        else begin
          vif.core_rst_n = 1;
          capture.core_releases.push_back($realtime);
        end
      end
      #60;
    endtask

    task configure(bit [39:0] base, int kib, int idle_flush, int holdoff);
      cfg_write(8, 8'h10, {base[31:10], 10'h0});
      cfg_write(8, 8'h14, {24'h0, base[39:32]});
      cfg_write(8, 8'h18, kib);
      axi_memory.ring_base = base;
      axi_memory.ring_kib = kib;
      axi_memory.ring_restart = 1;
      cfg_write(8, 8'h24, idle_flush);
      cfg_write(8, 8'h28, holdoff);
    endtask

    // Port enables, with the events the reference model needs.
    task enable_ports(bit [7:0] mask);
      bit [7:0] previous;
      bit [7:0] dropped;
      bit [7:0] added;
      realtime t_request;
      realtime t_response;
      previous = port_enabled;
      dropped = previous & ~mask;
      added = mask & ~previous;
      t_request = $realtime;
      for (int i = 0; i < PORTS; i++)
        if (dropped[i])
          accept_state[i] = ACCEPT_MAYBE;
      cfg_write(8, 8'h04, {24'h0, mask});
      t_response = $realtime;
      port_enabled = mask;
      fork
        begin
          #20;
          for (int i = 0; i < PORTS; i++)
            if (dropped[i] && !port_enabled[i])
              accept_state[i] = ACCEPT_NO;
        end
      join_none
      for (int i = 0; i < PORTS; i++) begin
        if (dropped[i])
          logs[i].add_event(EV_DISABLE, t_request, t_response + 20.0, -1);
        if (added[i]) begin
          logs[i].add_event(EV_ENABLE, t_response, t_response, 0);
          accept_state[i] = ACCEPT_MAYBE;
          hold_low[i] = 1;
        end
      end
      if (added != 0) begin
        fork
          begin
            #45;
            for (int i = 0; i < PORTS; i++) begin
              if (added[i])
                hold_low[i] = 0;
              if (added[i] && port_enabled[i] && accept_state[i] == ACCEPT_MAYBE) begin
                accept_state[i] = ACCEPT_YES;
                dirs[i].os_request = 1;
              end
            end
          end
        join_none
      end
      if (dropped != 0) begin
        #400;
        for (int i = 0; i < PORTS; i++) begin
          if (dropped[i]) begin
            bit [31:0] next_record;
            cfg_read(i, 8'h34, next_record);
            logs[i].events[$].value = int'(next_record[16:0]);
          end
        end
      end
    endtask

    task set_fold(bit enable);
      cfg_write(8, 8'h0C, {31'h0, enable});
      for (int i = 0; i < PORTS; i++)
        logs[i].add_event(EV_FOLD, $realtime, $realtime, enable);
    endtask

    task core_reset(realtime length);
      realtime t_assert;
      t_assert = $realtime;
      for (int i = 0; i < PORTS; i++)
        accept_state[i] = ACCEPT_NO;
      axi_memory.zero_strobe_allowed = 1;
      axi_memory.ring_unsure = 1;
      vif.core_rst_n = 0;
      #(length);
      vif.core_rst_n = 1;
      capture.core_releases.push_back($realtime);
      for (int i = 0; i < PORTS; i++)
        logs[i].add_event(EV_CORE_RESET, t_assert, $realtime, 0);
      port_enabled = 0;
      fork
        begin
          #1500;
          axi_memory.zero_strobe_allowed = 0;
        end
      join_none
    endtask

    task pclk_reset(int i, realtime length, bit resume);
      realtime t_assert;
      t_assert = $realtime;
      accept_state[i] = ACCEPT_NO;
      vif.pclk_rst_n[i] = 0;
      #(length);
      vif.pclk_rst_n[i] = 1;
      logs[i].add_event(EV_PCLK_RESET, t_assert, $realtime, 0);
      if (port_enabled[i])
        accept_state[i] = ACCEPT_MAYBE;
      if (resume) begin
        #40;
        if (port_enabled[i] && accept_state[i] == ACCEPT_MAYBE) begin
          accept_state[i] = ACCEPT_YES;
          dirs[i].os_request = 1;
        end
      end
    endtask

    task mem_reset(realtime length);
      capture.mem_resets.push_back($realtime);
      vif.mem_rst_n = 0;
      #(length);
      vif.mem_rst_n = 1;
    endtask

    // TRAFFIC
    task traffic(int i, int tlp_per_mille, int rx_bad, int link_bad, int tap_bad, int tap_lost, int nullified,
                 int dllp_per_mille, int skp_interval);
          direction_c d;
      d = dirs[i];
      d.active = tlp_per_mille > 0;
      d.tlp_per_mille = tlp_per_mille;
      d.rx_bad_per_mille = rx_bad;
      d.link_bad_per_mille = link_bad;
      d.tap_bad_per_mille = tap_bad;
      d.tap_lost_per_mille = tap_lost;
      d.nullified_per_mille = nullified;
      d.dllp_per_mille = dllp_per_mille;
      d.skp_interval = skp_interval;
      d.full_rate = 1;
    endtask

    function bit links_settled();
      for (int i = 0; i < PORTS; i++) begin
        if (dirs[i].held.size() > 0 || dirs[i].replay_queue.size() > 0 || dirs[i].rx_due != DUE_NONE || dirs[i].script.size() > 0)
          return 0;
      end
      return 1;
    endfunction

    // Stop new TLPs, let every link acknowledge what it holds, end with two
    // DLLPs per port so that losses get their markers, and idle every link.
    task quiesce();
      realtime limit;
      for (int i = 0; i < PORTS; i++) begin
        dirs[i].active = 0;
        dirs[i].skp_interval = 0;
        dirs[i].dllp_per_mille = 0;
        dirs[i].fate_queue.delete();
      end
      limit = $realtime + 6000.0;
      while (!links_settled() && $realtime < limit)
        #50;
      if (!links_settled())
        fail("links still hold unacknowledged TLPs 6 us after traffic stopped");
      for (int i = 0; i < PORTS; i++) begin
        step_c s;
        if (!dirs[i].asleep) begin
          dirs[i].full_rate = 0;
          s = new();
          s.kind = STEP_DLLP;
          s.dllp = dirs[i].update_fc();
          dirs[i].script.push_back(s);
          s = new();
          s.kind = STEP_IDLE_DWS;
          s.count = 16;
          dirs[i].script.push_back(s);
          s = new();
          s.kind = STEP_DLLP;
          s.dllp = dirs[i].update_fc();
          dirs[i].script.push_back(s);
          s = new();
          s.kind = STEP_SLEEP;
          dirs[i].script.push_back(s);
        end
      end
      #500;
    endtask

    task wake(int i);
      dirs[i].asleep = 0;
      dirs[i].os_request = 1;
      dirs[i].full_rate = 1;
    endtask

    task wait_mid_burst();
      int beat;
      realtime limit;
      beat = 0;
      limit = $realtime + 20000.0;
      forever begin
        @(posedge vif.mem_clk);
        if (vif.axi_wvalid === 1'b1 && vif.axi_wready === 1'b1) begin
          beat = vif.axi_wlast ? 0 : beat + 1;
          if (beat >= 4 && beat <= 11)
            break;
        end
        if ($realtime > limit) begin
          fail("no AXI burst in progress within 20 us");
          break;
        end
      end
    endtask

    // ENVELOPE OF THE OFFERED RECORDS
    // A record counts at the beat that holds the DW completing it: the header at header
    // DW0, a data record at its last DW or the LCRC, a single-record outcome at the TLP's
    // end.
    int offered_mem [longint];          // records by mem_clk cycle of their beat
    int offered_beat [PORTS][longint];  // records by beat of each port

    function void offer_record(int p, wire_item w, int dw);
      longint beat;
      longint cycle;
      beat = w.dw_first < 0 ? w.beat_last : w.beat_first + longint'((w.dw_first + dw) / 4);
      if (beat > w.beat_last)
        beat = w.beat_last;
      cycle = logs[p].beat_mem_cycle[beat];
      offered_mem[cycle] = offered_mem.exists(cycle) ? offered_mem[cycle] + 1 : 1;
      offered_beat[p][beat] = offered_beat[p].exists(beat) ? offered_beat[p][beat] + 1 : 1;
    endfunction

    function void collect_offered(port_model models [PORTS]);
      offered_mem.delete();
      for (int p = 0; p < PORTS; p++) begin
        offered_beat[p].delete();
        foreach (models[p].epochs[k]) begin
          foreach (models[p].epochs[k].items[j]) begin
            exp_item e;
            e = models[p].epochs[k].items[j];
            if (e.kind != ITEM_TLP)
              offer_record(p, e.w, 1);
            else if (e.outcome == OUT_FOLD || e.outcome == OUT_MISMATCH)
              offer_record(p, e.w, e.w.len - 1);
            else begin
              offer_record(p, e.w, 1);
              for (int r = 1; r < e.full_records(); r++)
                offer_record(p, e.w, 1 + 3 * r < e.w.len - 1 ? 1 + 3 * r : e.w.len - 1);
            end
          end
        end
      end
    endfunction

    // The largest excess of the records offered in N mem_clk cycles over 4N, over every
    // window. The excess is carried from cycle to cycle and never falls below 0.
    function longint window_excess(output longint total, output longint span);
      longint first;
      longint last;
      longint excess;
      longint worst;
      total = 0;
      span = 0;
      worst = 0;
      if (offered_mem.size() == 0)
        return 0;
      void'(offered_mem.first(first));
      void'(offered_mem.last(last));
      span = last - first + 1;
      excess = 0;
      for (longint c = first; c <= last; c++) begin
        if (offered_mem.exists(c)) begin
          excess += offered_mem[c];
          total += offered_mem[c];
        end
        excess = excess > 4 ? excess - 4 : 0;
        if (excess > worst)
          worst = excess;
      end
      return worst;
    endfunction

    // An upper bound on the records that the eight rec_ streams present in one core cycle.
    // A port presents at most two a cycle and a beat's records in the cycle that takes the
    // beat or later, so a port's beats are passed through a queue of two a beat. Its beats
    // meet the other ports' with an offset of a few cycles that the pins do not show, so each
    // port counts with the most it presents within PEAK_SKEW_NS either side.
    localparam int PEAK_SKEW_NS = 6;

    function int cycle_peak();
      int window [longint];
      int sum [longint];
      int worst;
      worst = 0;
      for (int p = 0; p < PORTS; p++) begin
        longint backlog;
        longint previous;
        window.delete();
        backlog = 0;
        previous = -1;
        foreach (offered_beat[p][b]) begin
          int presented;
          longint slot;
          if (previous >= 0 && b > previous + 1)
            backlog = backlog > 2 * (b - previous - 1) ? backlog - 2 * (b - previous - 1) : 0;
          previous = b;
          backlog += offered_beat[p][b];
          presented = backlog > 2 ? 2 : int'(backlog);
          backlog -= presented;
          slot = longint'(logs[p].beat_time[b]);
          for (longint k = slot - PEAK_SKEW_NS; k <= slot + PEAK_SKEW_NS; k++)
            if (!window.exists(k) || window[k] < presented)
              window[k] = presented;
        end
        foreach (window[k]) begin
          sum[k] = (sum.exists(k) ? sum[k] : 0) + window[k];
          if (sum[k] > worst)
            worst = sum[k];
        end
      end
      return worst;
    endfunction

    // A run stays inside the merge's envelope when AWREADY and WREADY were high in every
    // mem_clk cycle, every B came within 32 cycles of its WLAST, no core or mem reset
    // followed the power-up, at most four records reached the merge in any core cycle and
    // no window of N mem_clk cycles offered more than 4N + B. Such a run prints the records
    // lost, as loss markers, counters or gaps in memory show them, and fails when any was.
    function void check_envelope(port_model models [PORTS], port_checker checkers [PORTS], bit [31:0] registers [PORTS][int],
                                 bit [31:0] merge_drops [PORTS]);
      longint excess;
      longint total;
      longint span;
      int peak;
      longint lost;
      string outside;
      collect_offered(models);
      excess = window_excess(total, span);
      peak = cycle_peak();
      lost = 0;
      for (int i = 0; i < PORTS; i++) begin
        longint by_markers;
        longint by_counters;
        longint port_lost;
        by_markers = checkers[i].cause0_sum + checkers[i].cause1_sum + checkers[i].cause1_zero;
        by_counters = longint'(registers[i][8'h1C]) + longint'(merge_drops[i]);
        port_lost = by_markers;
        if (by_counters > port_lost)
          port_lost = by_counters;
        if (checkers[i].lost_min > port_lost)
          port_lost = checkers[i].lost_min;
        lost += port_lost;
      end
      outside = "";
      if (axi_memory.ready_low_cycles > 0)
        outside = $sformatf("AWREADY or WREADY low in %0d mem_clk cycles", axi_memory.ready_low_cycles);
      else if (axi_memory.late_b_responses > 0)
        outside = $sformatf("%0d B responses later than 32 cycles", axi_memory.late_b_responses);
      else if (capture.core_releases.size() > 1 || capture.mem_resets.size() > 0)
        outside = "a core or mem reset after the power-up";
      else if (peak > 4)
        outside = $sformatf("up to %0d records may reach the merge in one core cycle", peak);
      else if (excess > burst_allowance)
        outside = $sformatf("excess over 4N reaches %0d, B is %0d", excess, burst_allowance);
      $display("envelope: %0d records offered in %0d mem_clk cycles, largest excess over 4N %0d (B %0d), at most %0d a core cycle",
               total, span, excess, burst_allowance, peak);
      if (outside.len() > 0) begin
        $display("envelope: outside (%s), %0d records lost", outside, lost);
      end else begin
        $display("FIGURE records_lost_within_rate %0d", lost);
        if (lost > 0)
          fail($sformatf("%0d records lost while the offered records stayed inside the envelope", lost));
      end
    endfunction

    // FINAL CHECKS
    task read_port_registers(int i, output bit [31:0] values [int]);
      int addresses [$];
      addresses = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h28, 8'h30, 8'h34, 8'h38, 8'h3C};
      foreach (addresses[k]) begin
        bit [31:0] data;
        cfg_read(i, addresses[k], data);
        values[addresses[k]] = data;
      end
    endtask

    task finish_run(bit print_figures);
      port_model models [PORTS];
      port_checker checkers [PORTS];
      bit [31:0] registers [PORTS][int];
      bit [31:0] merge_drops [PORTS];
      bit [31:0] top_status;
      bit [31:0] burst_count;
      bit [31:0] bresp_errors;
      longint accepted_total;
      longint counted_total;
      bit beats_exact;

      quiesce();
      cfg_write(8, 8'h20, 1);
      #800;
      cfg_read(8, 8'h2C, top_status);
      if (!top_status[0])
        fail($sformatf("STATUS %08h: merge and capture buffer not empty after the flush", top_status));
      for (int i = 0; i < PORTS; i++)
        read_port_registers(i, registers[i]);
      for (int i = 0; i < PORTS; i++)
        cfg_read(8, 8'h40 + 4 * i, merge_drops[i]);
      cfg_read(8, 8'h1C, burst_count);
      cfg_read(8, 8'h30, bresp_errors);

      // a write of any value clears one MERGE_DROPS counter and leaves the others
      for (int i = 0; i < PORTS; i++) begin
        if (merge_drops[i] != 0) begin
          cfg_write(8, 8'h40 + 4 * i, 32'hFFFF_FFFF);
          expect_read(8, 8'h40 + 4 * i, 32'hFFFF_FFFF, 32'h0, $sformatf("MERGE_DROPS%0d after a clear", i));
          if (i + 1 < PORTS)
            expect_read(8, 8'h40 + 4 * (i + 1), 32'hFFFF_FFFF, merge_drops[i + 1],
                        $sformatf("MERGE_DROPS%0d after a clear of MERGE_DROPS%0d", i + 1, i));
        end
      end

      // model and scoreboard
      for (int i = 0; i < PORTS; i++)
        logs[i].resolve();
      for (int i = 0; i < PORTS; i++) begin
        models[i] = new(i, logs[i], logs[i ^ 1]);
        models[i].build(fold_at_start);
        checkers[i] = new(i, models[i]);
      end
      split_capture(checkers);
      for (int i = 0; i < PORTS; i++)
        checkers[i].run();

      // registers against the model
      accepted_total = 0;
      counted_total = 0;
      beats_exact = 1;
      for (int i = 0; i < PORTS; i++) begin
        port_counters c;
        int names [int];
        c = expect_counters(models[i], checkers[i], clear_time[i]);
        if (check_counters) begin
          foreach (c.known[address]) begin
            longint value;
            value = longint'(registers[i][address]);
            if (address == 32'h30 || address == 32'h34)
              value = longint'(registers[i][address][16:0]);
            if (address == 32'h04)
              value = longint'(registers[i][address][11:0]);
            if (value < c.low[address] || value > c.high[address])
              fail($sformatf("port %0d register %02h reads %0d, expected %0d to %0d", i, address, value, c.low[address], c.high[address]));
          end
        end
        accepted_total += c.high[32'h38];
        if (c.low[32'h38] != c.high[32'h38])
          beats_exact = 0;
        counted_total += longint'(registers[i][8'h38]);
        begin
          longint merge_lost;
          longint replaced;
          merge_lost = checkers[i].merge_losses_since_core(replaced);
          if (longint'(merge_drops[i]) < merge_lost)
            fail($sformatf("MERGE_DROPS%0d reads %0d, but merge loss markers count %0d", i, merge_drops[i], merge_lost));
          if (longint'(merge_drops[i]) > merge_lost + replaced + 4)
            fail($sformatf("MERGE_DROPS%0d reads %0d, but merge loss markers count only %0d and at most %0d more records can be uncounted", i, merge_drops[i], merge_lost, replaced));
        end
        $display("port %0d: %0d records checked, %0d back-references, %0d mismatches, loss markers count %0d (cause 0) %0d (cause 1), %0d replaced, %0d framing",
                 i, checkers[i].records_checked, checkers[i].folds_seen, checkers[i].mismatches_seen,
                 checkers[i].cause0_sum, checkers[i].cause1_sum, checkers[i].cause1_zero, checkers[i].cause2_seen);
      end
      if (bresp_errors[15:0] != 16'(axi_memory.bresp_errors))
        fail($sformatf("BRESP_ERRORS reads %0d, the memory returned %0d errors", bresp_errors, axi_memory.bresp_errors));
      if (burst_count[15:0] != 16'(axi_memory.bursts_completed))
        fail($sformatf("BURST_COUNT reads %0d, the memory completed %0d bursts since the ring started", burst_count[15:0], axi_memory.bursts_completed));
      beats_lost_total = accepted_total - counted_total;
      for (int i = 0; i < PORTS; i++) begin
        if (no_loss_ports[i] && (checkers[i].cause0_sum + checkers[i].cause1_sum + checkers[i].cause1_zero > 0
                                 || registers[i][8'h1C] != 0 || merge_drops[i] != 0))
          fail($sformatf("port %0d lost records while memory had room: DROP_COUNT %0d, MERGE_DROPS %0d, loss markers count %0d",
                         i, registers[i][8'h1C], merge_drops[i], checkers[i].cause0_sum + checkers[i].cause1_sum));
      end
      check_envelope(models, checkers, registers, merge_drops);
      if (watch_wrap) begin
        $display("port 0: %0d back-references past 65,536 numbers, %0d past 131,072", checkers[0].folds_past_65536, checkers[0].folds_past_131072);
        if (checkers[0].folds_past_65536 == 0 || checkers[0].folds_past_131072 == 0)
          fail("port 0 did not fold past 65,536 and past 131,072 record numbers");
      end
      if (beats_exact && beats_lost_total != 0)
        fail($sformatf("%0d data beats accepted at the PCS ports were not counted by a framer", beats_lost_total));
      if (print_figures && test_name == "workload") begin
        longint percent;
        percent = axi_memory.ready_cycles > 0 ? (100 * axi_memory.beats_measured) / axi_memory.ready_cycles : 0;
        if (!beats_exact)
          fail("the workload's accepted beats are not known exactly");
        $display("FIGURE pcs_beats_lost %0d", beats_lost_total);
        $display("FIGURE axi_w_beat_pct %0d", percent);
        if (axi_memory.ready_cycles == 0)
          fail("no mem_clk cycle was measured for axi_w_beat_pct");
        if (axi_memory.ready_cycles > 0 && percent < 99)
          fail($sformatf("W beats in %0d of %0d mem_clk cycles with WREADY high while records were backed up", axi_memory.beats_measured, axi_memory.ready_cycles));
      end
      if (test_name == "model_cases")
        check_case_outcomes(models);
      $display("run %s: %0d words written, %0d beats with WSTRB zero, %0.0f ns simulated", test_name, capture.words.size(),
               axi_memory.zero_beats, $realtime);
      end_run();
    endtask

    // TESTS
    task all_traffic(int tlp_per_mille, int rx_bad);
      for (int i = 0; i < PORTS; i++) begin
        traffic(i, tlp_per_mille, rx_bad, 3, 3, 2, 3, 80, 400);
        dirs[i].lens = '{5, 6, 6, 8, 12, 16, 24, 36, 68};
      end
    endtask

    task test_workload();
      watchdog_ns = 40000.0;
      set_clocks(1);
      power_up();
      configure(40'h00_8000_0000, 256, 256, 64);
      all_traffic(1000, 12);
      enable_ports(8'hFF);
      #800;
      axi_memory.measure = 1;
      #5000;
      axi_memory.measure = 0;
      finish_run(1);
    endtask

    task test_resets();
      watchdog_ns = 60000.0;
      set_clocks(0);
      power_up();

      // a core reset alone of the idle block, after an odd and an even number of ring writes
      ring_across_core_reset(1);
      ring_across_core_reset(2);
      for (int i = 0; i < PORTS; i++)
        wake(i);

      configure(40'h01_0000_0000, 64, 128, 64);
      all_traffic(250, 10);
      enable_ports(8'hFF);
      #1500;

      // core reset in the middle of an AXI burst, then a port access in the first cycle
      wait_mid_burst();
      core_reset(40.0 + real'(random.range(0, 40)));
      expect_read(5, 8'h00, 32'h0000_0003, 32'h0, "port 5 STATUS after core reset");
      configure(40'h01_0000_0000, 64, 128, 64);
      enable_ports(8'hFF);
      #1500;

      // each pclk reset alone, in a random order
      begin
        int order [$];
        for (int i = 0; i < PORTS; i++)
          order.push_back(i);
        order.shuffle();
        foreach (order[k]) begin
          wait_pclk(order[k]);
          #(real'(random.range(0, 999)) / 1000.0);
          pclk_reset(order[k], 40.0 + real'(random.range(0, 30)), 1);
          #400;
        end
      end

      // mem reset alone in the middle of a burst
      wait_mid_burst();
      mem_reset(40.0 + real'(random.range(0, 40)));
      #1500;
      finish_run(0);
    endtask

    // Ring writes that leave the ring as it was (base 0, 1024 KiB), link 0 until bursts
    // complete, a flush, and a core reset alone while the block is idle. The reset keeps
    // BURST_COUNT, and the first AW after it goes on at the next KiB of the ring, which the
    // AXI slave checks once it no longer allows the reset-value ring.
    task ring_across_core_reset(int writes);
      bit [31:0] burst_count;
      string after;
      after = writes == 1 ? "one ring write" : "two ring writes";
      expect_read(8, 8'h2C, 32'h0000_0001, 32'h0000_0001, "STATUS[0] before the ring writes");
      for (int k = 0; k < writes; k++)
        cfg_write(8, k == 0 ? 8'h10 : 8'h14, 32'h0);
      axi_memory.ring_base = 0;
      axi_memory.ring_kib = 1024;
      axi_memory.ring_restart = 1;

      traffic(0, 300, 0, 0, 0, 0, 0, 50, 0);
      traffic(1, 300, 0, 0, 0, 0, 0, 50, 0);
      wake(0);
      wake(1);
      enable_ports(8'h03);
      #500;
      quiesce();
      cfg_write(8, 8'h20, 1);
      #800;
      expect_read(8, 8'h2C, 32'h0000_0001, 32'h0000_0001, "STATUS[0] after the flush");
      cfg_read(8, 8'h1C, burst_count);
      if (burst_count[15:0] != 16'(axi_memory.bursts_completed) || burst_count == 0)
        fail($sformatf("BURST_COUNT reads %0d before the core reset, the memory completed %0d bursts",
                       burst_count[15:0], axi_memory.bursts_completed));

      core_reset(40.0);
      axi_memory.ring_unsure = 0;
      $display("ring: %s, %0d bursts, then a core reset alone", after, burst_count[15:0]);
      expect_read(8, 8'h1C, 32'h0000_FFFF, burst_count, $sformatf("BURST_COUNT after a core reset alone that followed %s", after));

      wake(0);
      wake(1);
      dirs[0].active = 1;
      dirs[1].active = 1;
      enable_ports(8'h03);
      #400;
      quiesce();
      cfg_write(8, 8'h20, 1);
      #800;
      if (axi_memory.bursts_completed <= longint'(burst_count[15:0]))
        fail($sformatf("no burst after the core reset: %0d bursts since the ring started", axi_memory.bursts_completed));
      expect_read(8, 8'h1C, 32'h0000_FFFF, 32'(axi_memory.bursts_completed), "BURST_COUNT after traffic that followed the core reset");
      enable_ports(8'h00);
    endtask

    task test_reset_min();
      watchdog_ns = 60000.0;
      set_clocks(0);
      power_up();
      configure(40'h00_0010_0000, 32, 128, 64);
      all_traffic(200, 5);
      enable_ports(8'hFF);
      #800;

      // each alone at 40 ns
      core_reset(40.0);
      configure(40'h00_0010_0000, 32, 128, 64);
      enable_ports(8'hFF);
      #600;
      for (int i = 0; i < PORTS; i++) begin
        pclk_reset(i, 40.0, 1);
        #150;
      end
      mem_reset(40.0);
      #600;

      // together, then overlapping in a random order
      fork
        core_reset(40.0);
        mem_reset(40.0);
        for (int i = 0; i < PORTS; i++)
          fork
            automatic int p = i;
            pclk_reset(p, 40.0, 0);
          join_none
      join
      #20;
      configure(40'h00_0010_0000, 32, 128, 64);
      enable_ports(8'hFF);
      #600;
      begin
        int order [$];
        for (int k = 0; k < PORTS + 2; k++)
          order.push_back(k);
        order.shuffle();
        foreach (order[k]) begin
          automatic int which = order[k];
          automatic realtime offset = real'(k) * 2.5 + real'(random.range(0, 999)) / 1000.0;
          fork
            begin
              #(offset);
              if (which < PORTS)
                pclk_reset(which, 40.0, 1);
              else if (which == PORTS)
                mem_reset(40.0);
              else
                core_reset(40.0);
            end
          join_none
        end
        #120;
        configure(40'h00_0010_0000, 32, 128, 64);
        enable_ports(8'hFF);
        #600;
      end

      // sweep the reset across each cycle of a beat's crossing into the core domain
      for (int step = 0; step < 24; step++) begin
        int p;
        p = step % PORTS;
        wait_pclk(p);
        #(real'(step) * 0.25);
        pclk_reset(p, 40.0, 1);
        #200;
      end

      // and a word's crossing into the mem_clk domain, from either side
      for (int step = 0; step < 16; step++) begin
        wait_mid_burst();
        #(real'(step) * 0.37);
        if (step % 2 == 0) begin
          mem_reset(40.0);
          #300;
        end else begin
          core_reset(40.0);
          configure(40'h00_0010_0000, 32, 128, 64);
          enable_ports(8'hFF);
          #400;
        end
      end
      finish_run(0);
    endtask

    task test_registers();
      bit [31:0] data;
      int status;
      watchdog_ns = 40000.0;
      set_clocks(0);
      power_up();

      // The host takes response words at random, so the decoder holds a stalled word.
      cfg_out_ready_per_mille = 600;

      // a gated, disabled partition right after reset
      expect_read(5, 8'h00, 32'h0000_0003, 32'h0, "port 5 STATUS");
      expect_read(8, 8'h00, 32'hFFFF_FFFF, 32'h4C54_4301, "ID");
      expect_read(8, 8'h04, 32'hFFFF_FFFF, 32'h0, "PORT_ENABLE");
      expect_read(8, 8'h08, 32'hFFFF_FFFF, 32'h0, "GATE_FORCE");
      expect_read(8, 8'h0C, 32'hFFFF_FFFF, 32'h1, "FOLD_ENABLE");
      expect_read(8, 8'h10, 32'hFFFF_FFFF, 32'h0, "RING_BASE_LO");
      expect_read(8, 8'h14, 32'hFFFF_FFFF, 32'h0, "RING_BASE_HI");
      expect_read(8, 8'h18, 32'hFFFF_FFFF, 32'd1024, "RING_SIZE");
      expect_read(8, 8'h1C, 32'hFFFF_FFFF, 32'h0, "BURST_COUNT");
      expect_read(8, 8'h24, 32'hFFFF_FFFF, 32'd1024, "IDLE_FLUSH");
      expect_read(8, 8'h28, 32'hFFFF_FFFF, 32'd64, "HOLDOFF");
      expect_read(8, 8'h2C, 32'h0001_FF01, 32'h0000_0001, "STATUS");
      expect_read(8, 8'h30, 32'hFFFF_FFFF, 32'h0, "BRESP_ERRORS");
      for (int i = 0; i < PORTS; i++)
        expect_read(8, 8'h40 + 4 * i, 32'hFFFF_FFFF, 32'h0, "MERGE_DROPS");
      expect_read(8, 8'h34, 32'hFFFF_FFFF, 32'h0, "unmapped top address 34");
      expect_read(8, 8'hFC, 32'hFFFF_FFFF, 32'h0, "unmapped top address FC");
      cfg_write(8, 8'hFC, 32'hDEAD_BEEF);
      expect_read(8, 8'hFC, 32'hFFFF_FFFF, 32'h0, "unmapped top address FC after a write");
      cfg_write(8, 8'h00, 32'h1234_5678);
      expect_read(8, 8'h00, 32'hFFFF_FFFF, 32'h4C54_4301, "ID after a write");
      expect_read(8, 8'h05, 32'hFFFF_FFFF, 32'h0, "unaligned top address 05");
      cfg_write(8, 8'h05, 32'h0000_00FF);
      cfg_write(8, 8'h0E, 32'h0);
      expect_read(8, 8'h04, 32'hFFFF_FFFF, 32'h0, "PORT_ENABLE after a write to address 05");
      expect_read(8, 8'h0C, 32'hFFFF_FFFF, 32'h1, "FOLD_ENABLE after a write to address 0E");
      for (int i = 0; i < PORTS; i++) begin
        expect_read(i, 8'h34, 32'h0001_FFFF, 32'h1, "NEXT_RECORD");
        expect_read(i, 8'h0C, 32'hFFFF_FFFF, 32'h0, "TLP_COUNT");
        cfg_write(i, 8'h2C, 32'hA5A5_0000 + i);
        expect_read(i, 8'h2C, 32'hFFFF_FFFF, 32'hA5A5_0000 + i, "SCRATCH of a disabled port");
        expect_read(i, 8'h80, 32'hFFFF_FFFF, 32'h0, "unmapped port address 80");
      end

      // bad requests
      cfg_access(0, 8, 8'h00, 0, data, status);
      cfg_access(3, 2, 8'h04, 0, data, status);
      cfg_access(15, 8, 8'h00, 0, data, status);
      cfg_access(2, 9, 8'h2C, 32'h1111_2222, data, status);
      cfg_access(1, 12, 8'h00, 0, data, status);
      expect_read(8, 8'h00, 32'hFFFF_FFFF, 32'h4C54_4301, "ID after bad requests");

      // gate force and its status
      cfg_write(8, 8'h08, 32'h1FF);
      #100;
      expect_read(8, 8'h2C, 32'h0001_FF00, 32'h0001_FF00, "STATUS with every gate forced");
      cfg_write(8, 8'h08, 32'h0);
      #200;
      expect_read(8, 8'h2C, 32'h0001_FF00, 32'h0, "STATUS with no gate forced");

      // traffic on link 1, with accesses during it
      configure(40'h00_0020_0000, 128, 128, 32);
      traffic(2, 500, 10, 0, 2, 0, 2, 60, 300);
      traffic(3, 500, 10, 0, 2, 0, 2, 60, 300);
      enable_ports(8'h0C);
      #400;
      for (int k = 0; k < 12; k++) begin
        cfg_write(2 + k % 2, 8'h2C, 32'h5A00_0000 + k);
        expect_read(2 + k % 2, 8'h2C, 32'hFFFF_FFFF, 32'h5A00_0000 + k, "SCRATCH during traffic");
        cfg_read(2 + k % 2, 8'h0C, data);
        #50;
      end

      // link 1 idle after the hold-off: gates off, then accesses
      dirs[2].active = 0;
      dirs[3].active = 0;
      #600;
      begin
        step_c s;
        s = new();
        s.kind = STEP_SLEEP;
        dirs[2].script.push_back(s);
        s = new();
        s.kind = STEP_SLEEP;
        dirs[3].script.push_back(s);
      end
      #400;
      expect_read(8, 8'h2C, 32'h0000_0C00, 32'h0, "STATUS with link 1 idle after the hold-off");
      cfg_write(3, 8'h2C, 32'hC0DE_0003);
      expect_read(3, 8'h2C, 32'hFFFF_FFFF, 32'hC0DE_0003, "SCRATCH of an idle, gated port");
      cfg_read(3, 8'h0C, data);
      if (data == 0)
        fail("TLP_COUNT of port 3 is 0 after traffic");
      // a write clears each counter on its own
      begin
        int counters [$];
        counters = '{8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h28, 8'h38, 8'h3C};
        foreach (counters[k]) begin
          cfg_write(3, counters[k], 32'h0);
          clear_time[3][counters[k]] = $realtime;
          expect_read(3, counters[k], 32'hFFFF_FFFF, 32'h0, $sformatf("port counter %02h after a clear", counters[k]));
        end
      end
      #200;
      expect_read(8, 8'h2C, 32'h0000_0C00, 32'h0, "STATUS after accesses to an idle port");

      // an access while the port is in pclk reset
      fork
        pclk_reset(6, 400.0, 0);
        begin
          #60;
          cfg_access(2, 6, 8'h2C, 32'h6666_0006, data, status);
          if (status != 0)
            fail($sformatf("write to port 6 in pclk reset: status %0d", status));
          cfg_access(1, 6, 8'h0C, 0, data, status);
          if (status != 0)
            fail($sformatf("read of port 6 in pclk reset: status %0d", status));
        end
      join

      // a port disabled and enabled again in mid-traffic
      wake(2);
      wake(3);
      traffic(2, 600, 10, 0, 2, 0, 2, 60, 300);
      traffic(3, 600, 10, 0, 2, 0, 2, 60, 300);
      #800;
      enable_ports(8'h08);
      #300;
      enable_ports(8'h0C);
      #1000;

      cfg_write(8, 8'h28, 32'd77);
      expect_read(8, 8'h28, 32'hFFFF_FFFF, 32'd77, "HOLDOFF");
      cfg_write(8, 8'h24, 32'd99);
      expect_read(8, 8'h24, 32'hFFFF_FFFF, 32'd99, "IDLE_FLUSH");
      finish_run(0);
    endtask

    task push_step(int i, int kind, int len, int fate, int count);
      step_c s;
      s = new();
      s.kind = kind;
      s.len = len;
      s.fate = fate;
      s.count = count;
      if (kind == STEP_DLLP)
        s.dllp = dirs[i].update_fc();
      dirs[i].script.push_back(s);
    endtask

    task test_resync();
      int kinds [$];
      int links [$];
      watchdog_ns = 40000.0;
      set_clocks(0);
      power_up();
      configure(40'h00_4000_0000, 512, 128, 64);
      for (int i = 0; i < PORTS; i++)
        traffic(i, 0, 0, 0, 0, 0, 0, 0, 0);
      enable_ports(8'hFF);
      #100;

      // links 1 and 3, one after the other: a link restart with the same lengths and
      // sequence numbers before and after, with replays on both sides of it
      links = '{2, 6};
      foreach (links[l]) begin
        int i;
        i = links[l];
        traffic(i, 700, 0, 0, 0, 0, 0, 30, 0);
        traffic(i + 1, 300, 0, 0, 0, 0, 0, 30, 0);
        for (int k = 0; k < 60; k++) begin
          dirs[i].len_queue.push_back(5 + (k * 7) % 30);
          dirs[i].fate_queue.push_back(k == 30 ? FATE_RX_BAD : FATE_CLEAN);
        end
        while (dirs[i].len_queue.size() != 0)
          #20;
        dirs[i].active = 0;
        dirs[i + 1].active = 0;
        while (!links_settled())
          #20;
        push_step(i, STEP_RESTART, 0, 0, 0);
        push_step(i + 1, STEP_RESTART, 0, 0, 0);
        #300;
        for (int k = 0; k < 60; k++) begin
          dirs[i].len_queue.push_back(5 + (k * 7) % 30);
          dirs[i].fate_queue.push_back(k == 25 ? FATE_RX_BAD : FATE_CLEAN);
        end
        dirs[i].active = 1;
        dirs[i + 1].active = 1;
        while (dirs[i].len_queue.size() != 0)
          #20;
        dirs[i].active = 0;
        dirs[i + 1].active = 0;
      end

      // every port: framing losses of every kind between traffic with replays, a
      // different kind on each port at a time, first on one direction of each link and
      // then on the other, whose partner only acknowledges
      kinds = '{FE_TOKEN, FE_FP, FE_LEN, FE_EDB, FE_OS_IN_TLP, FE_SYNC, FE_EDS_DATA, FE_OS_IN_TLP};
      for (int direction = 0; direction < 2; direction++) begin
        for (int i = 0; i < PORTS; i++)
          traffic(i, i % 2 == direction ? 400 : 0, 20, 0, 0, 0, 0, 30, 0);
        foreach (kinds[k]) begin
          #300;
          for (int i = direction; i < PORTS; i += 2)
            push_step(i, STEP_FRAMING, 40, 0, kinds[(k + i / 2) % kinds.size()]);
        end
        #300;
        for (int i = 0; i < PORTS; i++)
          dirs[i].active = 0;
        while (!links_settled())
          #20;
      end

      // port 0: one TLP bad at the analyzer only, then more than 4,096 TLPs with
      // replays, one TLP and then three lost at the analyzer only; port 5 meanwhile
      // with losses at the analyzer among replays, and every other port with bursts of
      // back-to-back TLPs in which one or two are lost at the analyzer, so that the TLP
      // after them starts in the end beat of the TLP before them
      traffic(0, 1000, 15, 0, 0, 0, 0, 20, 0);
      dirs[0].lens = '{5, 6};
      traffic(5, 250, 20, 0, 0, 8, 0, 20, 0);
      dirs[5].lens = '{5, 6, 8};
      for (int k = 0; k < 40; k++)
        dirs[0].fate_queue.push_back(FATE_CLEAN);
      dirs[0].fate_queue.push_back(FATE_TAP_BAD);
      begin
        int step;
        step = 0;
        while (dirs[0].tlps_sent < 41 + 4200) begin
          int i;
          #100;
          if (dirs[0].tlps_sent > 1200 && dirs[0].tlps_sent < 1300 && dirs[0].fate_queue.size() == 0)
            dirs[0].fate_queue = '{FATE_CLEAN, FATE_TAP_LOST, FATE_CLEAN, FATE_CLEAN};
          if (dirs[0].tlps_sent > 2400 && dirs[0].tlps_sent < 2500 && dirs[0].fate_queue.size() == 0)
            dirs[0].fate_queue = '{FATE_CLEAN, FATE_TAP_LOST, FATE_TAP_LOST, FATE_TAP_LOST, FATE_CLEAN, FATE_CLEAN};
          // one burst at a time, so that the merge keeps up
          i = 1 + step % (PORTS - 1);
          // Bursts of five and four TLPs alternate, so that the resynchronizing TLP of
          // a port takes odd and even sequence numbers in turn.
          if (i != 5 && dirs[i].script.size() == 0) begin
            push_step(i, STEP_TLP, 5, FATE_CLEAN, 0);
            push_step(i, STEP_TLP, 6, FATE_TAP_LOST, 0);
            push_step(i, STEP_TLP, 5, (step / (PORTS - 1)) % 2 == 0 ? FATE_TAP_LOST : FATE_CLEAN, 0);
            push_step(i, STEP_TLP, 6, FATE_CLEAN, 0);
            if ((step / (PORTS - 1)) % 2 == 0)
              push_step(i, STEP_TLP, 5, FATE_CLEAN, 0);
          end
          step++;
        end
      end
      dirs[0].active = 0;
      dirs[5].active = 0;

      // a full window on port 5, then a resynchronization inside one on port 7, one
      // after the other, because two ports of short TLPs make the merge drop
      for (int i = 0; i < PORTS; i++)
        dirs[i].active = 0;
      while (!links_settled())
        #20;
      replay_full_window(5);
      replay_after_resync(7);
      finish_run(0);
    endtask

    // No ACK reaches the transmitter while it sends 256 short TLPs, so the replay timer
    // sends all of them again, twice. The first replay lies exactly 256 behind
    // next-expected and must fold in both rounds, because only a skip clears that entry.
    // The window runs from sequence number 3839, so that next-expected stands at 4095
    // while the replays end, where one more number wraps to 0.
    task replay_full_window(int p);
      direction_c d;
      longint replays;
      d = dirs[p];
      traffic(p, 0, 0, 0, 0, 0, 0, 0, 0);
      traffic(p ^ 1, 0, 0, 0, 0, 0, 0, 0, 0);
      for (int k = int'(12'(12'd3839 - d.tx_next)); k > 0; k--)
        push_step(p, STEP_TLP, 5, FATE_CLEAN, 0);
      while (d.script.size() > 0 || d.held.size() > 0)
        #20;
      d.ack_delay_ns = 100000.0;
      for (int k = 0; k < 256; k++)
        push_step(p, STEP_TLP, 5, FATE_CLEAN, 0);
      replays = d.replays_sent;
      while (d.replays_sent < replays + 512)
        #20;
      release_acks(p);
    endtask

    // The analyzer sees ten TLPs, loses two and resynchronizes on the next, and the
    // transmitter replays all 256 from the first. The first ten entries still hold the
    // same TLPs, but the resynchronization made them invalid, so those replays are
    // recorded in full. The window starts at entry 231, so that its oldest entries are
    // looked up after the entries eight below them were written again.
    task replay_after_resync(int p);
      direction_c d;
      longint replays;
      d = dirs[p];
      traffic(p, 0, 0, 0, 0, 0, 0, 0, 0);
      traffic(p ^ 1, 0, 0, 0, 0, 0, 0, 0, 0);
      for (int k = int'(8'(8'd231 - d.tx_next[7:0])); k > 0; k--)
        push_step(p, STEP_TLP, 5, FATE_CLEAN, 0);
      while (d.script.size() > 0 || d.held.size() > 0)
        #20;
      d.ack_delay_ns = 100000.0;
      for (int k = 0; k < 256; k++)
        push_step(p, STEP_TLP, 5, k == 10 || k == 11 ? FATE_TAP_LOST : FATE_CLEAN, 0);
      replays = d.replays_sent;
      while (d.replays_sent < replays + 256)
        #20;
      release_acks(p);
    endtask

    // The receiver acknowledges at once what it holds, and again 60 ns after a TLP.
    task release_acks(int p);
      dirs[p].ack_delay_ns = 60.0;
      dirs[p].rx_due_time = $realtime;
      while (dirs[p].held.size() > 0 || dirs[p].replay_queue.size() > 0)
        #20;
    endtask


    task test_watermark();
      longint wrap_points [2];
      wrap_points = '{65536, 131072};
      watchdog_ns = 150000.0;
      set_clocks(1, 1);
      power_up();
      configure(40'h02_0000_0000, 1024, 128, 64);

      // Overload with replays of short TLPs, so the merge drops originals. It lasts until
      // every port has placed 3,400 numbers, so that the merge's last drop of each port
      // has bits 11 and 10 set, which a watermark restarted at 0 must not take up.
      for (int i = 0; i < PORTS; i++) begin
        traffic(i, 1000, 40, 0, 0, 0, 0, 150, 0);
        dirs[i].lens = '{5, 6, 6, 9};
      end
      enable_ports(8'hFF);
      for (int i = 0; i < PORTS; i++)
        while (builders[i].numbers_placed < 3400)
          #100;
      for (int i = 0; i < PORTS; i++)
        dirs[i].active = 0;
      while (!links_settled())
        #20;
      #300;

      // Ports 1 to 7 are reset after the merge dropped their records, then fold with
      // light traffic: the watermark starts again at 0, whatever the merge's last drop.
      for (int i = 1; i < PORTS; i++) begin
        fork
          automatic int p = i;
          pclk_reset(p, 40.0, 1);
        join_none
      end
      #200;
      for (int i = 1; i < PORTS; i++)
        expect_read(i, 8'h30, 32'h0001_FFFF, 32'h0, $sformatf("WATERMARK of port %0d after its pclk reset", i));
      for (int i = 1; i < PORTS; i++)
        traffic(i, 120, 60, 0, 0, 0, 0, 0, 0);
      #1200;
      for (int i = 1; i < PORTS; i++)
        dirs[i].active = 0;
      while (!links_settled())
        #20;
      #300;

      // port 0 alone: DLLP pairs at full rate carry its record numbers up to
      // 65,536 and 131,072, and around each a stretch of short TLPs, each batch
      // replayed twice, must still fold while the old watermark stays behind
      foreach (wrap_points[w]) begin
        traffic(0, 0, 0, 0, 0, 0, 0, 1000, 0);
        dirs[0].dllp_pairs = 1;
        while (builders[0].numbers_placed < wrap_points[w] - 1500)
          #100;
        traffic(0, 1000, 0, 0, 0, 0, 0, 0, 0);
        dirs[0].lens = '{5};
        dirs[0].hold_limit = 64;

        // Both points start a block of 32768 numbers. A TLP bad at the receiver a few TLPs
        // ahead has those on both sides of the block clear replayed, and the ones that end
        // after the clear must fold.
        fork
          begin
            automatic longint boundary = wrap_points[w];
            while (builders[0].numbers_placed < boundary - 24)
              #1;
            dirs[0].fate_queue.push_front(FATE_RX_BAD);
          end
        join_none
        while (builders[0].numbers_placed < wrap_points[w] + 1500) begin
          if (dirs[0].fate_queue.size() < 40) begin
            dirs[0].fate_queue.push_back(FATE_RX_BAD);
            for (int k = 0; k < 39; k++)
              dirs[0].fate_queue.push_back(FATE_CLEAN);
          end
          if (dirs[0].replay_fate_queue.size() < 40) begin
            for (int k = 0; k < 40; k++)
              dirs[0].replay_fate_queue.push_back(k == 20 ? FATE_RX_BAD : FATE_CLEAN);
          end
          #100;
        end
      end
      dirs[0].replay_fate_queue.delete();
      watch_wrap = 1;
      finish_run(0);
    endtask

    task test_replay_numbers();
      watchdog_ns = 40000.0;
      set_clocks(0);
      power_up();
      configure(40'h00_0100_0000, 256, 128, 64);
      for (int i = 0; i < PORTS; i++)
        traffic(i, 0, 0, 0, 0, 0, 0, 0, 0);
      enable_ports(8'hFF);
      #100;

      // port 0: replays followed at once by new TLPs, then replays of those
      traffic(0, 1000, 0, 0, 0, 0, 0, 30, 0);
      dirs[0].lens = '{5, 20, 6, 33, 8, 5, 11, 14, 6, 27};
      for (int round = 0; round < 25; round++) begin
        for (int k = 0; k < 7; k++)
          dirs[0].fate_queue.push_back(k == 3 ? FATE_RX_BAD : FATE_CLEAN);
      end
      while (dirs[0].fate_queue.size() != 0)
        #20;
      dirs[0].active = 0;
      while (!links_settled())
        #20;

      // port 2: long replays that fold, mismatch or are cut
      traffic(2, 1000, 0, 0, 0, 0, 0, 30, 0);
      dirs[2].lens = '{60, 90, 130, 200, 8, 5};
      for (int round = 0; round < 8; round++) begin
        for (int k = 0; k < 5; k++)
          dirs[2].fate_queue.push_back(k == 1 ? FATE_RX_BAD : FATE_CLEAN);
        dirs[2].replay_fate_queue.push_back(round % 4 == 0 ? FATE_TAP_BAD : round % 4 == 1 ? FATE_ALTERED : round % 4 == 2 ? FATE_NULLIFIED : FATE_CLEAN);
        dirs[2].replay_fate_queue.push_back(FATE_CLEAN);
        dirs[2].replay_fate_queue.push_back(round % 2 == 0 ? FATE_TAP_BAD : FATE_ALTERED);
      end
      while (dirs[2].fate_queue.size() > 20)
        #20;

      // a copy of a long TLP, cut by an ordered-set block while it is a candidate
      push_step(2, STEP_TLP, 100, FATE_CLEAN, 0);
      push_step(2, STEP_FRAMING, 0, 1, FE_OS_IN_TLP);
      while (dirs[2].fate_queue.size() != 0)
        #20;
      dirs[2].active = 0;
      while (!links_settled())
        #20;
      #300;

      // ports 5 and 7: long replays that fold or mismatch while WREADY drops out now
      // and then, so that the merge drops originals, payloads and mismatch records
      for (int p = 5; p < PORTS; p += 2) begin
        traffic(p, 1000, 0, 0, 0, 0, 0, 30, 0);
        dirs[p].lens = '{60, 90, 130, 8, 5};
        for (int round = 0; round < 6; round++) begin
          for (int k = 0; k < 4; k++)
            dirs[p].fate_queue.push_back(k == 1 ? FATE_RX_BAD : FATE_CLEAN);
          dirs[p].replay_fate_queue.push_back(round % 3 == 0 ? FATE_TAP_BAD : round % 3 == 1 ? FATE_ALTERED : FATE_CLEAN);
          dirs[p].replay_fate_queue.push_back(FATE_CLEAN);
          dirs[p].replay_fate_queue.push_back(FATE_ALTERED);
        end
      end
      while (dirs[5].fate_queue.size() != 0 || dirs[7].fate_queue.size() != 0) begin
        axi_memory.w_ready_per_mille = random.chance(500) ? 0 : 1000;
        #(real'(random.range(100, 250)));
      end
      axi_memory.w_ready_per_mille = 1000;
      dirs[5].active = 0;
      dirs[7].active = 0;
      while (!links_settled())
        #20;
      #300;

      // On every port, the merge drops a mismatch record alone, and the loss marker must
      // name that record: first on one direction of each link, then on the other.
      drop_mismatch_alone(8'h55, 1);
      drop_mismatch_alone(8'hAA, 0);

      // the same with folding off
      set_fold(0);
      traffic(0, 1000, 0, 0, 0, 0, 0, 30, 0);
      dirs[0].lens = '{5, 20, 6, 33, 8, 5, 11, 14, 6, 27};
      for (int k = 0; k < 14; k++)
        dirs[0].fate_queue.push_back(k == 3 ? FATE_RX_BAD : FATE_CLEAN);
      dirs[0].active = 1;
      while (dirs[0].fate_queue.size() != 0)
        #20;
      dirs[0].active = 0;
      while (!links_settled())
        #20;
      #500;
      set_fold(1);
      finish_run(0);
    endtask

    // The filler port fills the capture buffer with WREADY low, three DLLPs of each port of
    // the mask fill its three entries in the merge, and the mismatch record of a long replay
    // that follows them is dropped on its own: MERGE_DROPS of each such port moves by one.
    task drop_mismatch_alone(bit [7:0] ports, int filler);
      tlp_c original [PORTS];
      bit [31:0] drops_before [PORTS];
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          cfg_read(8, 8'h40 + 4 * p, drops_before[p]);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          traffic(p, 0, 0, 0, 0, 0, 0, 0, 0);
          dirs[p].manual = 1;
          original[p] = dirs[p].make_tlp(dirs[p].tx_next, 60);
          dirs[p].held.push_back(original[p]);
          dirs[p].tx_next++;
          dirs[p].send_tlp(original[p], FATE_RX_BAD, 0, $realtime);
          #100;
        end
      end
      traffic(filler, 0, 0, 0, 0, 0, 0, 0, 0);
      #300;
      axi_memory.w_ready_per_mille = 0;
      dirs[filler].dllp_per_mille = 1000;
      dirs[filler].dllp_pairs = 1;
      #400;
      dirs[filler].dllp_per_mille = 0;
      dirs[filler].dllp_pairs = 0;
      #100;
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int k = 0; k < 3; k++)
            void'(builders[p].add_dllp(dirs[p].update_fc(), 0));
      #50;
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          dirs[p].send_tlp(original[p], FATE_ALTERED, 1, $realtime);
      #150;
      axi_memory.w_ready_per_mille = 1000;
      #200;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          void'(builders[p].add_dllp(dirs[p].update_fc(), 0));
          dirs[p].replay_queue.delete();
          dirs[p].manual = 0;
        end
      end
      push_step(filler, STEP_DLLP, 0, 0, 0);
      while (!links_settled())
        #20;
      #100;
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          bit [31:0] drops;
          cfg_read(8, 8'h40 + 4 * p, drops);
          if (drops != drops_before[p] + 1)
            fail($sformatf("MERGE_DROPS%0d moved from %0d to %0d while its mismatch record was to be dropped alone",
                           p, drops_before[p], drops));
        end
      end
    endtask

    task test_short_burst();
      watchdog_ns = 40000.0;
      set_clocks(1);
      power_up();
      configure(40'h00_0200_0000, 256, 128, 64);

      // Ports 0 and 2 alone are enabled, and their partners' ACKs stay on the pins, so
      // that at most four records reach the merge in a core cycle.
      no_loss_ports = 8'h05;

      // one port alone with back-to-back 6 DW MWr TLPs
      traffic(0, 1000, 0, 0, 0, 0, 0, 0, 0);
      dirs[0].lens = '{6};
      traffic(1, 0, 0, 0, 0, 0, 0, 0, 0);
      traffic(2, 0, 0, 0, 0, 0, 0, 0, 0);
      traffic(3, 0, 0, 0, 0, 0, 0, 0, 0);
      enable_ports(8'h05);
      #2000;

      // DLLP pairs at full rate, then short TLPs mixed with DLLP pairs
      dirs[0].active = 0;
      traffic(0, 0, 0, 0, 0, 0, 0, 1000, 0);
      dirs[0].dllp_pairs = 1;
      #800;
      traffic(0, 600, 0, 0, 0, 0, 0, 1000, 0);
      dirs[0].lens = '{5, 6};
      #800;

      // back-to-back short replays at full rate
      traffic(0, 1000, 40, 0, 0, 0, 0, 100, 0);
      dirs[0].dllp_pairs = 0;
      dirs[0].lens = '{5, 6, 5, 6, 8};
      #2500;

      // two ports with 6 DW TLPs, 2.7 records/ns against 4 to memory
      traffic(0, 1000, 0, 0, 0, 0, 0, 0, 0);
      dirs[0].lens = '{6};
      traffic(2, 1000, 0, 0, 0, 0, 0, 0, 0);
      dirs[2].lens = '{6};
      #1500;

      // the same two ports in bursts of back-to-back 6 DW TLPs, about 1.9 records/ns
      // together, well inside the merge's envelope
      dirs[0].active = 0;
      dirs[2].active = 0;
      fork
        six_dw_bursts(0, 8000.0, 160, 320);
        six_dw_bursts(2, 8000.0, 160, 320);
      join
      finish_run(1);
    endtask

    // Bursts of 4 to 12 back-to-back 6 DW TLPs, two records each. A burst of K TLPs
    // takes 1.5K beats, and a gap of K times gap_low to gap_high hundredths of a DW
    // follows it: 2.4K DWs on average bring the port to about 0.95 records/ns.
    task six_dw_bursts(int p, realtime length, int gap_low, int gap_high);
      realtime stop;
      stop = $realtime + length;
      while ($realtime < stop) begin
        if (dirs[p].script.size() < 4) begin
          int count;
          count = random.range(4, 12);
          for (int k = 0; k < count; k++)
            push_step(p, STEP_TLP, 6, FATE_CLEAN, 0);
          push_step(p, STEP_IDLE_DWS, 0, 0, (count * random.range(gap_low, gap_high)) / 100);
        end
        #10;
      end
      while (dirs[p].script.size() > 0)
        #10;
    endtask

    // Three ports of three links, with their partners disabled. Port 0 sends mixed lengths
    // with replays that fold, then bursts of back-to-back 6 DW TLPs, up to two records a
    // cycle. Ports 3 and 5 send 6 DW TLPs that each start a beat and end with two idle DWs,
    // one record a beat. So at most four records reach the merge in a core cycle, about
    // 3.3 records/ns in all.
    task test_three_ports();
      int aligned [2];
      watchdog_ns = 40000.0;
      set_clocks(1);
      power_up();
      configure(40'h00_0600_0000, 256, 128, 64);
      aligned = '{3, 5};
      for (int i = 0; i < PORTS; i++)
        traffic(i, 0, 0, 0, 0, 0, 0, 0, 0);
      traffic(0, 1000, 20, 0, 0, 0, 0, 40, 0);
      dirs[0].lens = '{5, 6, 8, 12, 20, 36};
      enable_ports(8'h29);
      fork
        one_record_a_beat(aligned[0], 9000.0);
        one_record_a_beat(aligned[1], 9000.0);
        begin
          #5000;
          dirs[0].active = 0;
          six_dw_bursts(0, 4000.0, 40, 100);
        end
      join
      finish_run(0);
    endtask

    // 6 DW TLPs from the first DW of a beat, each followed by two idle DWs
    task one_record_a_beat(int p, realtime length);
      realtime stop;
      stop = $realtime + length;
      while ($realtime < stop) begin
        while (dirs[p].script.size() < 8) begin
          push_step(p, STEP_TLP, 6, FATE_CLEAN, 0);
          push_step(p, STEP_IDLE_DWS, 0, 0, 2);
        end
        #10;
      end
      while (dirs[p].script.size() > 0)
        #10;
    endtask

    function longint records_in_memory(int port);
      longint count;
      count = 0;
      foreach (capture.words[n]) begin
        for (int lane = 0; lane < 4; lane++) begin
          bit [127:0] r;
          r = capture.words[n][128*lane +: 128];
          if (r != '0 && r[123:121] == 3'(port) && r[127:124] != REC_LOSS)
            count++;
        end
      end
      return count;
    endfunction

    task test_flush();
      watchdog_ns = 40000.0;
      set_clocks(1);
      power_up();
      configure(40'h00_0300_0000, 64, 200, 0);
      for (int i = 0; i < PORTS; i++)
        traffic(i, 0, 0, 0, 0, 0, 0, 0, 0);
      enable_ports(8'hFF);
      #200;

      // A few records, then silence: the idle flush must bring them out. The rounds move
      // over every port, because each port's formatter keeps its own gate on.
      for (int round = 0; round < PORTS; round++) begin
        int count;
        int p;
        realtime deadline;
        p = round;
        count = random.range(1, 25);
        for (int k = 0; k < count; k++)
          push_step(p, k % 3 == 0 ? STEP_TLP : STEP_DLLP, 5 + k, FATE_CLEAN, 0);
        push_step(p, STEP_SLEEP, 0, 0, 0);
        wake(p);
        while (!(dirs[p].script.size() == 0))
          #20;
        while (!(builders[p].queued() == 0))
          #20;
        deadline = $realtime + 120.0 + 200.0 * core_period + 400.0;
        #(deadline - $realtime);
        if (records_in_memory(p) != builders[p].numbers_placed)
          fail($sformatf("idle flush: %0d records of port %0d in memory, %0d sent, at the flush deadline",
                         records_in_memory(p), p, builders[p].numbers_placed));
        if (axi_memory.open_beats != 0)
          fail($sformatf("idle flush: the burst holds %0d of 16 beats at port %0d's flush deadline",
                         axi_memory.open_beats, p));
        // awake again, so that it acknowledges its partner's TLPs
        wake(p);
        #(real'(random.range(0, 300)));
      end

      // flush by register write, with the idle flush off
      cfg_write(8, 8'h24, 0);
      for (int round = 0; round < 4; round++) begin
        int count;
        int p;
        p = 2 * round + 1;
        count = random.range(1, 25);
        for (int k = 0; k < count; k++)
          push_step(p, STEP_DLLP, 0, 0, 0);
        push_step(p, STEP_SLEEP, 0, 0, 0);
        wake(p);
        while (!(dirs[p].script.size() == 0))
          #20;
        while (!(builders[p].queued() == 0))
          #20;
        #150;
        cfg_write(8, 8'h20, 1);
        #400;
        if (records_in_memory(p) != builders[p].numbers_placed)
          fail($sformatf("register flush: %0d records of port %0d in memory 400 ns after the flush, %0d sent",
                         records_in_memory(p), p, builders[p].numbers_placed));
        if (axi_memory.open_beats != 0)
          fail($sformatf("register flush: the burst holds %0d of 16 beats 400 ns after the flush",
                         axi_memory.open_beats));
        wake(p);
      end

      // Idle flushes after 4, 5, 6 and 7 DLLPs of one port, one record each. Each round
      // starts with no open capture word, since the flush before it padded the open one,
      // and adds one record more than the round before, so one round of the four fills its
      // last word. Then no record waits for a lane, and only the open burst shows that a
      // flush is still due: the idle flush must complete it all the same.
      cfg_write(8, 8'h24, 200);
      for (int round = 0; round < 4; round++) begin
        realtime deadline;
        for (int k = 0; k < 4 + round; k++)
          push_step(2, STEP_DLLP, 0, 0, 0);
        push_step(2, STEP_SLEEP, 0, 0, 0);
        wake(2);
        while (!(dirs[2].script.size() == 0))
          #20;
        while (!(builders[2].queued() == 0))
          #20;
        deadline = $realtime + 120.0 + 200.0 * core_period + 400.0;
        #(deadline - $realtime);
        if (records_in_memory(2) != builders[2].numbers_placed)
          fail($sformatf("idle flush after %0d DLLPs: %0d records of port 2 in memory, %0d sent, at the flush deadline",
                         4 + round, records_in_memory(2), builders[2].numbers_placed));
        if (axi_memory.open_beats != 0)
          fail($sformatf("idle flush after %0d DLLPs: the burst holds %0d of 16 beats at the flush deadline",
                         4 + round, axi_memory.open_beats));
        wake(2);
      end

      // a flush while the capture buffer is full waits for room
      axi_memory.w_ready_per_mille = 0;
      traffic(0, 1000, 0, 0, 0, 0, 0, 200, 0);
      wake(0);
      #1500;
      dirs[0].active = 0;
      #200;
      cfg_write(8, 8'h20, 1);
      #300;
      axi_memory.w_ready_per_mille = 1000;
      cfg_write(8, 8'h24, 200);
      wakeups();
      finish_run(0);
    endtask

    task test_axi_random();
      watchdog_ns = 40000.0;
      set_clocks(0);
      power_up();
      axi_memory.aw_ready_per_mille = 500;
      axi_memory.w_ready_per_mille = 450;
      axi_memory.b_latency_min = 1;
      axi_memory.b_latency_max = 40;
      axi_memory.bresp_error_every = 3;
      configure(40'hA5_4321_0400, 3, 128, 64);
      for (int i = 0; i < 4; i++) begin
        traffic(i, 300, 10, 2, 2, 0, 2, 50, 300);
      end
      enable_ports(8'h0F);
      #4000;
      axi_memory.aw_ready_per_mille = 1000;
      axi_memory.w_ready_per_mille = 1000;
      finish_run(0);
    endtask

    // Eight wake-ups of gated ports 0 and 1, each with one ordered-set block and then data
    // at one beat per 1000 ps, the phase stepped from one to the next. The flush run keeps
    // every pclk at exactly 1000 ps for them.
    task wakeups();
      bit [31:0] status;
      cfg_write(8, 8'h24, 128);
      cfg_write(8, 8'h28, 16);
      traffic(0, 1000, 0, 0, 0, 0, 0, 0, 0);
      dirs[0].lens = '{68, 36, 24, 130};
      traffic(1, 0, 0, 0, 0, 0, 0, 0, 0);
      #300;
      for (int round = 0; round < 8; round++) begin
        push_step(0, STEP_SLEEP, 0, 0, 0);
        push_step(1, STEP_SLEEP, 0, 0, 0);
        dirs[0].active = 0;
        while (!(dirs[0].asleep && dirs[1].asleep && builders[0].queued() == 0 && builders[1].queued() == 0))
          #20;
        #300;
        cfg_read(8, 8'h2C, status);
        if (status[9:8] != 2'b00)
          fail($sformatf("STATUS %08h: gates of idle ports 0 and 1 still on after the hold-off", status));
        wait_pclk(0);
        #(real'(round) * 0.111);
        wake(0);
        wake(1);
        dirs[0].active = 1;
        #(400.0 + real'(random.range(0, 200)));
      end
      dirs[0].active = 0;
    endtask

    // MODEL CASES
    // The counterexamples of the Murphi models, one after the other, each from a core
    // reset. Case n runs on port n mod 8, with the partner port carrying the ACK and NAK
    // DLLPs, so that every port meets some of them. In every other case the ACKs and NAKs
    // are the second DLLP of their beat. tests/cases/outcomes.txt lists the
    // cases and what each states, which capture memory and the reference model must both
    // show.
    case_outcome outcome_rows [$];
    wire_item case_tlps [string][$];
    int case_port [string];
    bit [31:0] case_next_expected [string];
    bit actions_done;
    string only_case = "";

    task test_model_cases();
      string names [$];
      string problem;
      case_reader reader;
      watchdog_ns = 160000.0;
      set_clocks(1, 1);
      power_up();
      drained_before_resets = 1;
      problem = read_outcomes("tests/cases/outcomes.txt", outcome_rows, names);
      if (problem.len() > 0)
        fail(problem);
      if (names.size() == 0)
        fail("tests/cases/outcomes.txt names no model case");
      for (int i = 0; i < PORTS; i++) begin
        traffic(i, 0, 0, 0, 0, 0, 0, 0, 0);
        dirs[i].manual = 1;
      end
      reader = new();
      // +case=NAME replays one case alone, on its own port, to look into it
      void'($value$plusargs("case=%s", only_case));
      foreach (names[n]) begin
        model_case c;
        if (only_case.len() > 0 && names[n] != only_case)
          continue;
        c = reader.read($sformatf("tests/cases/%s.txt", names[n]), names[n]);
        if (reader.error.len() > 0) begin
          fail($sformatf("model case %s: %s", names[n], reader.error));
          continue;
        end
        run_model_case(c, n % PORTS, n % 2);
      end

      // directed cases of the framing and capture rules, which +case= can name as well
      if (only_case.len() == 0 || only_case == "stp_layout")
        stp_layout_case(2);
      if (only_case.len() == 0 || only_case == "discard_replays")
        discard_replays_case(5);
      if (only_case.len() == 0 || only_case == "edb_after_lcrc")
        edb_after_lcrc_case(6);
      drain_memory();
      finish_run(0);
    endtask

    // Everything formatted so far reaches memory before the next reset.
    task drain_memory();
      bit [31:0] status;
      int polls;
      cfg_write(8, 8'h20, 1);
      polls = 0;
      do begin
        #100;
        cfg_read(8, 8'h2C, status);
        polls++;
      end while (!status[0] && polls < 100);
      if (!status[0])
        fail($sformatf("STATUS %08h: merge and capture buffer not empty 10 us after a flush", status));
      #400;
    endtask

    // With second set, an UpdateFC DLLP goes first, so that the ACK or NAK is the second
    // DLLP of its beat.
    task send_partner(int partner, int kind, bit [11:0] s, bit second);
      if (second)
        void'(builders[partner].add_dllp(dirs[partner].update_fc(), 0));
      void'(builders[partner].add_dllp({s[7:0], 4'h0, s[11:8], 8'h00, kind == ACT_PARTNER_NAK ? 8'h10 : 8'h00}, 0));
    endtask

    task wait_beat(int p, longint index);
      while (logs[p].beat_time.size() <= index)
        wait_pclk(p);
    endtask

    task run_model_case(model_case c, int p, bit second);
      case_builder layout;
      bit partner_first;
      bit window;
      case_action window_action;
      int partner;
      int filler;
      partner = p ^ 1;
      filler = (p + 2) % PORTS;
      $display("model case %s on port %0d: %0d TLPs, from %0.1f ns", c.name, p, c.tlps, $realtime);
      drain_memory();
      core_reset(40.0);
      configure(40'h00_0500_0000, 64, 128, 64);
      window = 0;
      foreach (c.actions[k])
        if (c.actions[k].kind == ACT_DROP_WINDOW) begin
          window = 1;
          window_action = c.actions[k];
        end
      enable_ports((8'h01 << p) | (8'h01 << partner) | (window ? 8'h01 << filler : 8'h00));
      while (!(accept_state[p] == ACCEPT_YES && accept_state[partner] == ACCEPT_YES && !dirs[p].os_request
               && !dirs[partner].os_request && builders[p].queued() == 0 && builders[partner].queued() == 0))
        #20;
      #50;

      // partner DLLPs without a beat come first, and their level settles
      partner_first = 0;
      foreach (c.actions[k]) begin
        if (c.actions[k].beat < 0 && (c.actions[k].kind == ACT_PARTNER_ACK || c.actions[k].kind == ACT_PARTNER_NAK)) begin
          send_partner(partner, c.actions[k].kind, c.actions[k].value, second);
          partner_first = 1;
        end
      end
      if (partner_first)
        #300;

      // The merge must drop the original's records while its replay is in flight. A port
      // of another link fills the capture buffer with WREADY low, so the merge stalls with
      // the case port's rows empty: the original's first records wait there and the rest
      // are dropped.
      if (window) begin
        axi_memory.w_ready_per_mille = 0;
        traffic(filler, 0, 0, 0, 0, 0, 0, 1000, 0);
        dirs[filler].dllp_pairs = 1;
        #500;
        dirs[filler].dllp_per_mille = 0;
        dirs[filler].dllp_pairs = 0;
        #100;
      end

      layout = new(builders[p], c);
      layout.build();
      if (layout.error.len() > 0)
        fail(layout.error);
      case_tlps[c.name] = layout.tlp_items;
      case_port[c.name] = p;

      actions_done = 0;
      fork
        begin
          foreach (c.actions[k]) begin
            case_action a;
            a = c.actions[k];
            if (a.beat >= 0)
              wait_beat(p, layout.index_of(a.beat));
            case (a.kind)
              ACT_PARTNER_ACK, ACT_PARTNER_NAK:
                if (a.beat >= 0)
                  send_partner(partner, a.kind, a.value, second);
              ACT_HOLD_WREADY: hold_wready_until_drop(p);
              default: ;
            endcase
          end
          // The case counts cycles at the framer, about 20 ns behind the pins. WREADY rises
          // when the pins reach two cycles past the window, so room returns after the
          // original's later records were dropped and before the mismatch record arrives.
          if (window) begin
            wait_beat(p, layout.index_of(window_action.last_cycle + 2));
            axi_memory.w_ready_per_mille = 1000;
          end
          actions_done = 1;
        end
      join_none
      while (!(actions_done && builders[p].queued() == 0))
        #50;
      #300;
      cfg_read(p, 8'h04, case_next_expected[c.name]);

      // ACKNOWLEDGED follows the partner's last ACK or NAK of the case, and is 0 with its
      // valid flag low when the case sent none
      begin
        bit [31:0] acknowledged;
        bit sent;
        bit [11:0] last_value;
        sent = 0;
        last_value = 0;
        foreach (c.actions[k]) begin
          if (c.actions[k].kind == ACT_PARTNER_ACK || c.actions[k].kind == ACT_PARTNER_NAK) begin
            sent = 1;
            last_value = c.actions[k].value;
          end
        end
        cfg_read(p, 8'h08, acknowledged);
        if (acknowledged[16] != sent || acknowledged[11:0] != last_value)
          fail($sformatf("model case %s on port %0d: ACKNOWLEDGED reads %08h, expected %0d with ack_in_valid %0d",
                         c.name, p, acknowledged, last_value, sent));
      end

      // Two DLLPs close the case on each port that carried records, so that a loss
      // marker of the merge, which rides with the port's next record, reaches memory
      // before the reset.
      foreach (dirs[i]) begin
        if (i == p || i == partner || (window && i == filler)) begin
          push_step(i, STEP_DLLP, 0, 0, 0);
          push_step(i, STEP_IDLE_DWS, 0, 0, 16);
          push_step(i, STEP_DLLP, 0, 0, 0);
        end
      end
      #200;
    endtask

    // DIRECTED CASES
    // Each starts as a model case does: memory flushed, a core reset, and the port and its
    // partner enabled and sent one ordered-set block. The port's direction is manual, so
    // its beats are only those that the case places.
    task start_directed_case(string name, int p);
      int partner;
      partner = p ^ 1;
      $display("directed case %s on port %0d, from %0.1f ns", name, p, $realtime);
      drain_memory();
      core_reset(40.0);
      configure(40'h00_0500_0000, 64, 128, 64);
      enable_ports((8'h01 << p) | (8'h01 << partner));
      while (!(accept_state[p] == ACCEPT_YES && accept_state[partner] == ACCEPT_YES && !dirs[p].os_request
               && !dirs[partner].os_request && builders[p].queued() == 0 && builders[partner].queued() == 0))
        #20;
      #50;
    endtask

    // The port's beats have left the pins and passed the framer and tracker.
    task wait_port_sent(int p);
      while (builders[p].queued() > 0 || builders[p].part_count > 0)
        #20;
      #300;
    endtask

    // Records of one port in the words written after a time, in write order
    function void records_since(int port, realtime since, ref bit [127:0] found [$]);
      found.delete();
      foreach (capture.words[n]) begin
        if (capture.word_time[n] > since) begin
          for (int lane = 0; lane < 4; lane++) begin
            bit [127:0] r;
            r = capture.words[n][128*lane +: 128];
            if (r != '0 && r[123:121] == 3'(port))
              found.push_back(r);
          end
        end
      end
    endfunction

    // TLP 123h as the STP token of PCI Express gives it, 6F 80 21 23 (length 6, FCRC 0010b,
    // frame parity 1), with header 40 00 00 01, 00 00 00 0F, FE DC BA 90, data 11 22 33 44 and
    // LCRC FB CA 42 63 (zlib's crc32 over 01 23 and those 16 bytes). In a second data stream
    // the same TLP comes as 323h, STP 6F 80 23 23, LCRC 78 A1 96 66. Both are good TLPs, and
    // neither is a framing error.
    task stp_layout_case(int p);
      bit [31:0] body [$];
      wire_item tlp;
      realtime start;
      bit [127:0] found [$];
      bit [11:0] header_seqs [$];
      start_directed_case("stp_layout", p);
      start = $realtime;
      if (stp_token(12'h123, 6, 4'h2) != 32'h2321_806F || stp_token(12'h323, 6, 4'h2) != 32'h2323_806F)
        fail("stp_layout: the bench's STP tokens of 123h and 323h are not 6F 80 21 23 and 6F 80 23 23");
      body = '{32'h0100_0040, 32'h0F00_0000, 32'h90BA_DCFE, 32'h4433_2211};

      tlp = builders[p].add_tlp(12'h123, 6, body, 32'h6342_CAFB, 0, 0, 2);
      if (!tlp.lcrc_ok)
        fail("stp_layout: LCRC FB CA 42 63 is not the bench's LCRC of TLP 123h");
      wait_port_sent(p);
      expect_read(p, 8'h04, 32'h0000_0FFF, 32'h124, "stp_layout: NEXT_EXPECTED after TLP 123h");

      builders[p].add_os(1);
      tlp = builders[p].add_tlp(12'h323, 6, body, 32'h6696_A178, 0, 0, 2);
      if (!tlp.lcrc_ok)
        fail("stp_layout: LCRC 78 A1 96 66 is not the bench's LCRC of TLP 323h");
      builders[p].add_os(1);
      wait_port_sent(p);
      expect_read(p, 8'h04, 32'h0000_0FFF, 32'h324, "stp_layout: NEXT_EXPECTED after TLP 323h");
      expect_read(p, 8'h20, 32'hFFFF_FFFF, 32'h0, "stp_layout: LCRC_ERROR_COUNT");
      expect_read(p, 8'h24, 32'hFFFF_FFFF, 32'h0, "stp_layout: FRAMING_LOSS_COUNT");

      drain_memory();
      records_since(p, start, found);
      foreach (found[k]) begin
        bit [127:0] r;
        r = found[k];
        if (r[127:124] == REC_HEADER)
          header_seqs.push_back(r[43:32]);
        else if (r[127:124] == REC_DATA && r[98] && r[103:99] != 5'd0)
          fail($sformatf("stp_layout: last data record %032h has flags %02h, expected [3] (LCRC bad) clear", r, r[103:96]));
        else if (r[127:124] == REC_LOSS)
          fail($sformatf("stp_layout: loss marker %032h of cause %0d", r, r[97:96]));
      end
      foreach (header_seqs[k])
        if (k > 1 || header_seqs[k] != (k == 0 ? 12'h123 : 12'h323))
          fail($sformatf("stp_layout: header record %0d carries sequence number %03h, expected %s", k, header_seqs[k],
                         k == 0 ? "123h" : k == 1 ? "323h" : "none"));
      if (header_seqs.size() != 2)
        fail($sformatf("stp_layout: %0d header records of port %0d in memory, expected 2", header_seqs.size(), p));
    endtask

    // A quiet port's six unacknowledged TLPs wait in the capture buffer, with AWREADY and
    // WREADY low, when mem_rst_n discards it. The discarded records count for the port's drop
    // watermark from the discard on, so none of the later replays is a candidate: each is
    // recorded in full with class 1, and no record of the port is dropped after the discard.
    task discard_replays_case(int p);
      tlp_c sent [$];
      tlp_c t;
      bit [31:0] drops_before;
      realtime discard_time;
      bit [127:0] found [$];
      int headers;
      int data_left;
      start_directed_case("discard_replays", p);

      // one TLP that the partner acknowledges, in memory before the discard
      t = dirs[p].make_tlp(12'h0FF, 6);
      void'(builders[p].add_tlp(t.seq, t.len, t.body, t.lcrc, 0, 0));
      builders[p].add_os(1);
      wait_port_sent(p);
      send_partner(p ^ 1, ACT_PARTNER_ACK, 12'h0FF, 0);
      #300;
      drain_memory();
      cfg_read(8, 8'h40 + 4 * p, drops_before);

      axi_memory.aw_ready_per_mille = 0;
      axi_memory.w_ready_per_mille = 0;
      for (int k = 0; k < 6; k++) begin
        t = dirs[p].make_tlp(12'h100 + 12'(k), 5 + k);
        sent.push_back(t);
        void'(builders[p].add_tlp(t.seq, t.len, t.body, t.lcrc, 0, 0));
      end
      builders[p].add_os(1);
      wait_port_sent(p);
      axi_memory.aw_ready_per_mille = 1000;
      axi_memory.w_ready_per_mille = 1000;
      discard_time = $realtime;
      mem_reset(40.0 + real'(random.range(0, 40)));
      #(200.0 + real'(random.range(0, 400)));

      // the replays, then a DLLP for a loss marker to ride with
      builders[p].add_os(1);
      foreach (sent[k])
        void'(builders[p].add_tlp(sent[k].seq, sent[k].len, sent[k].body, sent[k].lcrc, 1, 0));
      void'(builders[p].add_dllp(dirs[p].update_fc(), 0));
      builders[p].add_os(1);
      wait_port_sent(p);
      drain_memory();

      expect_read(8, 8'h40 + 4 * p, 32'hFFFF_FFFF, drops_before, "discard_replays: MERGE_DROPS of the port after the discard");
      records_since(p, discard_time, found);
      headers = 0;
      data_left = 0;
      foreach (found[k]) begin
        bit [127:0] r;
        r = found[k];
        case (int'(r[127:124]))
          REC_HEADER: begin
            if (data_left != 0)
              fail($sformatf("discard_replays: the replay of %03h lacks %0d data records", sent[headers - 1].seq, data_left));
            if (headers >= sent.size() || r[43:32] != sent[headers].seq || r[97:96] != 2'd1)
              fail($sformatf("discard_replays: header record %032h (seq %03h, class %0d), expected the replay of %03h with class 1",
                             r, r[43:32], r[97:96], headers < sent.size() ? sent[headers].seq : 12'h0));
            else
              data_left = tlp_records(sent[headers].len) - 1;
            headers++;
          end
          REC_DATA: data_left--;
          REC_DLLP: ;
          default: fail($sformatf("discard_replays: record %032h of kind %0d after the discard", r, r[127:124]));
        endcase
      end
      if (headers != sent.size() || data_left != 0)
        fail($sformatf("discard_replays: %0d of the six replays recorded in full after the discard", data_left == 0 ? headers : headers - 1));
    endtask

    // EDB after a TLP whose LCRC is right: the TLP is bad, so E stays, no window entry is
    // written, its last record has flag [3] and LCRC_ERROR_COUNT counts it. Its copy after
    // the receiver's NAK is a new TLP. The first round has EDB in the LCRC's beat, the second
    // in DW 0 of the beat after an LCRC in DW 3, and the third sends the inverted LCRC
    // without EDB, which is bad as well. A fourth round follows an LCRC in DW 3 with an
    // ordered-set beat instead, on every port.
    task edb_after_lcrc_case(int p);
      int lengths [3];
      bit [11:0] s;
      realtime start;
      bit [127:0] found [$];
      bit [11:0] header_seq;
      int copies [bit [11:0]];
      bit bad_first [bit [11:0]];
      start_directed_case("edb_after_lcrc", p);
      start = $realtime;
      lengths = '{6, 8, 7};
      s = 12'h3FD;
      for (int round = 0; round < 3; round++) begin
        tlp_c t;
        if (round < 2) begin
          foreach (lengths[k]) begin
            t = dirs[p].make_tlp(s, lengths[k]);
            void'(builders[p].add_tlp(t.seq, t.len, t.body, t.lcrc, 0, 0));
            s++;
          end
        end

        // 21 DWs ahead of it put a 6 DW TLP's LCRC in DW 2, a 7 DW TLP's in DW 3
        t = dirs[p].make_tlp(s, round == 0 ? 6 : 7);
        bad_first[s] = 1;
        if (round < 2)
          void'(builders[p].add_tlp(t.seq, t.len, t.body, t.lcrc, 0, 1));
        else
          void'(builders[p].add_tlp(t.seq, t.len, t.body, ~t.lcrc, 0, 0));
        builders[p].add_os(1);
        wait_port_sent(p);
        expect_read(p, 8'h04, 32'h0000_0FFF, 32'(s), $sformatf("edb_after_lcrc: NEXT_EXPECTED after bad TLP %03h", s));
        expect_read(p, 8'h20, 32'hFFFF_FFFF, 32'(round + 1), $sformatf("edb_after_lcrc: LCRC_ERROR_COUNT after bad TLP %03h", s));

        send_partner(p ^ 1, ACT_PARTNER_NAK, s - 12'd1, 0);
        #300;
        void'(builders[p].add_tlp(t.seq, t.len, t.body, t.lcrc, 1, 0));
        builders[p].add_os(1);
        wait_port_sent(p);
        s++;
        expect_read(p, 8'h04, 32'h0000_0FFF, 32'(s), $sformatf("edb_after_lcrc: NEXT_EXPECTED after the copy of TLP %03h", s - 12'd1));
      end
      ordered_set_after_lcrc(s);

      // the bad TLPs' last records carry flag [3], and their copies are new and in full
      drain_memory();
      records_since(p, start, found);
      header_seq = 0;
      foreach (found[k]) begin
        bit [127:0] r;
        bit bad;
        r = found[k];
        if (r[127:124] == REC_HEADER) begin
          header_seq = r[43:32];
          copies[header_seq] = copies.exists(header_seq) ? copies[header_seq] + 1 : 1;
          if (copies[header_seq] == 2 && r[97:96] != 2'd0)
            fail($sformatf("edb_after_lcrc: the copy of TLP %03h has class %0d, expected 0 (new)", header_seq, r[97:96]));
        end else if (r[127:124] == REC_DATA && r[98]) begin
          bad = bad_first.exists(header_seq) && copies[header_seq] == 1;
          if (r[99] != bad || r[100])
            fail($sformatf("edb_after_lcrc: last data record of TLP %03h has flags %02h, expected [3] %0d and [4] 0",
                           header_seq, r[103:96], bad));
        end else if (r[127:124] != REC_DATA) begin
          fail($sformatf("edb_after_lcrc: record %032h of kind %0d", r, r[127:124]));
        end
      end
      foreach (copies[q])
        if (copies[q] != (bad_first.exists(q) ? 2 : 1))
          fail($sformatf("edb_after_lcrc: TLP %03h recorded in full %0d times", q, copies[q]));
    endtask

    // A good TLP whose LCRC is DW 3 of a block's last beat, followed at once by an ordered-set
    // block whose DW 0 reads C0C0C0C0, with no EDS ahead of it. Ordered-set beats are not
    // decoded, so that DW is no EDB and the TLP stays good: E moves past it, its last record
    // has neither flag [3] nor [4], and LCRC_ERROR_COUNT and FRAMING_LOSS_COUNT stay. Every
    // port plays it, because the mutants check changes one placed copy of the framer.
    task ordered_set_after_lcrc(bit [11:0] s);
      realtime start;
      bit [127:0] found [$];
      $display("edb_after_lcrc: ordered-set block after an LCRC in DW 3 on every port, from %0.1f ns", $realtime);
      enable_ports(8'hFF);
      for (int q = 0; q < PORTS; q++)
        while (!(accept_state[q] == ACCEPT_YES && !dirs[q].os_request && builders[q].queued() == 0))
          #20;
      #50;
      start = $realtime;

      // Ports take turns, because eight at once would overrun the merge.
      for (int q = 0; q < PORTS; q++) begin
        tlp_c t;
        bit [31:0] lcrc_errors;
        bit [31:0] framing_losses;
        cfg_read(q, 8'h20, lcrc_errors);
        cfg_read(q, 8'h24, framing_losses);

        // the partner's NAKs leave its data stream open
        if (builders[q].in_stream)
          builders[q].add_os(1);

        // 9 and 7 DWs fill the block
        t = dirs[q].make_tlp(s, 9);
        void'(builders[q].add_tlp(t.seq, t.len, t.body, t.lcrc, 0, 0));
        t = dirs[q].make_tlp(s + 12'd1, 7);
        void'(builders[q].add_tlp(t.seq, t.len, t.body, t.lcrc, 0, 0));
        if (builders[q].part_count != 0 || builders[q].block_pos != 0)
          fail($sformatf("edb_after_lcrc: the LCRC of TLP %03h on port %0d does not end a block", s + 12'd1, q));
        builders[q].in_stream = 0;
        for (int b = 0; b < 4; b++) begin
          for (int i = 0; i < 4; i++)
            builders[q].part[i] = (b == 0 && i == 0) ? TOKEN_EDB : random.next();
          builders[q].push_beat(BEAT_OS);
        end
        wait_port_sent(q);
        expect_read(q, 8'h04, 32'h0000_0FFF, 32'(s + 12'd2),
                    $sformatf("edb_after_lcrc: NEXT_EXPECTED of port %0d after TLP %03h and the ordered-set block", q, s + 12'd1));

        // the usual stream after it
        t = dirs[q].make_tlp(s + 12'd2, 6);
        void'(builders[q].add_tlp(t.seq, t.len, t.body, t.lcrc, 0, 0));
        builders[q].add_os(1);
        wait_port_sent(q);
        expect_read(q, 8'h04, 32'h0000_0FFF, 32'(s + 12'd3), $sformatf("edb_after_lcrc: NEXT_EXPECTED of port %0d after TLP %03h", q, s + 12'd2));
        expect_read(q, 8'h20, 32'hFFFF_FFFF, lcrc_errors, $sformatf("edb_after_lcrc: LCRC_ERROR_COUNT of port %0d", q));
        expect_read(q, 8'h24, 32'hFFFF_FFFF, framing_losses, $sformatf("edb_after_lcrc: FRAMING_LOSS_COUNT of port %0d", q));
      end

      // each port's three TLPs in full, none with flag [3] or [4]
      drain_memory();
      for (int q = 0; q < PORTS; q++) begin
        bit [11:0] header_seqs [$];
        records_since(q, start, found);
        foreach (found[k]) begin
          bit [127:0] r;
          r = found[k];
          if (r[127:124] == REC_HEADER)
            header_seqs.push_back(r[43:32]);
          else if (r[127:124] == REC_DATA && r[98] && r[100:99] != 2'd0)
            fail($sformatf("edb_after_lcrc: last data record of port %0d after TLP %03h has flags %02h, expected [3] and [4] clear",
                           q, header_seqs.size() > 0 ? header_seqs[$] : 12'h0, r[103:96]));
          else if (r[127:124] != REC_DATA)
            fail($sformatf("edb_after_lcrc: record %032h of port %0d of kind %0d", r, q, r[127:124]));
        end
        if (header_seqs.size() != 3 || header_seqs[0] != s || header_seqs[1] != s + 12'd1 || header_seqs[2] != s + 12'd2)
          fail($sformatf("edb_after_lcrc: port %0d recorded %0d headers after the ordered-set round, expected %03h to %03h",
                         q, header_seqs.size(), s, s + 12'd2));
      end
    endtask

    // WREADY low until the merge has dropped records of the case port.
    task hold_wready_until_drop(int p);
      bit [31:0] drops;
      int polls;
      axi_memory.w_ready_per_mille = 0;
      polls = 0;
      do begin
        #100;
        cfg_read(8, 8'h40 + 4 * p, drops);
        polls++;
      end while (drops == 0 && polls < 200);
      if (drops == 0)
        fail($sformatf("the merge dropped no record of port %0d in 20 us with WREADY low", p));
      axi_memory.w_ready_per_mille = 1000;
    endtask

    function exp_item find_item(port_model model, wire_item w, output int epoch_index);
      epoch_index = w.epoch_index;
      if (w.epoch_index < 0 || w.epoch_index >= model.epochs.size() || w.item_index >= model.epochs[w.epoch_index].items.size())
        return null;
      return model.epochs[w.epoch_index].items[w.item_index];
    endfunction

    // Each stated outcome must be allowed by the reference model and found in memory.
    function void check_case_outcomes(port_model models [PORTS]);
      int rows_checked;
      rows_checked = 0;
      foreach (outcome_rows[n]) begin
        case_outcome row;
        string label;
        port_model model;
        row = outcome_rows[n];
        label = $sformatf("model case %s (outcomes line %0d)", row.name, row.line);
        if (!case_tlps.exists(row.name)) begin
          if (only_case.len() == 0)
            fail($sformatf("%s: the case did not run", label));
          continue;
        end
        model = models[case_port[row.name]];
        if (row.what == "next_expected") begin
          exp_item first;
          int k;
          first = null;
          if (case_tlps[row.name].size() > 0)
            first = find_item(model, case_tlps[row.name][0], k);
          if (first == null)
            fail($sformatf("%s: no TLP of the case reached the model", label));
          else if (!model.epochs[k].synced_end || model.epochs[k].expected_end != 12'(row.value))
            fail($sformatf("%s: the case states next-expected %0d, the reference model ends at %0d (synchronized %0d)",
                           label, row.value, model.epochs[k].expected_end, model.epochs[k].synced_end));
          if (case_next_expected[row.name][11:0] != 12'(row.value))
            fail($sformatf("%s: NEXT_EXPECTED reads %0d after the case, the case states %0d", label, case_next_expected[row.name][11:0], row.value));
          rows_checked++;
          continue;
        end
        if (row.first < 0 || row.last >= case_tlps[row.name].size() || row.first > row.last) begin
          fail($sformatf("%s: TLPs %0d to %0d, but the case has %0d", label, row.first, row.last, case_tlps[row.name].size()));
          continue;
        end
        for (int t = row.first; t <= row.last; t++) begin
          exp_item e;
          exp_item target;
          int k;
          bit allowed;
          bit seen;
          string name;
          name = $sformatf("%s TLP %0d (seq %0d)", label, t, case_tlps[row.name][t].seq);
          e = find_item(model, case_tlps[row.name][t], k);
          if (e == null) begin
            fail($sformatf("%s: not seen by the reference model", name));
            continue;
          end
          target = null;
          if (row.value >= 0 && (row.what == "fold" || row.what == "mismatch")) begin
            if (row.value >= case_tlps[row.name].size()) begin
              fail($sformatf("%s: target TLP %0d is not in the case", name, row.value));
              continue;
            end
            if (e.target_index >= 0 && e.target_index < model.epochs[k].items.size())
              target = model.epochs[k].items[e.target_index];
          end
          case (row.what)
            "full": begin
              allowed = e.full_allowed(e.lost_before);
              seen = e.outcome == OUT_FULL;
            end
            "class": begin
              allowed = e.full_allowed(e.lost_before) && row.value < 4 && e.class_ok[row.value];
              seen = e.outcome == OUT_FULL && e.class_seen == row.value;
            end
            "fold": begin
              allowed = e.fold_allowed() && target != null && target.w == case_tlps[row.name][row.value];
              seen = e.outcome == OUT_FOLD;
            end
            "mismatch": begin
              allowed = (e.mismatch_allowed() || e.stale_mismatch_allowed(e.lost_before))
                        && target != null && target.w == case_tlps[row.name][row.value];
              seen = e.outcome == OUT_MISMATCH;
            end
            default: begin
              allowed = e.full_allowed(e.lost_before) || e.mismatch_allowed() || e.stale_mismatch_allowed(e.lost_before) || e.maybe;
              seen = e.outcome != OUT_FOLD;
            end
          endcase
          if (!allowed)
            fail($sformatf("%s: the case states %s %0d, which the reference model does not allow (classes %0d%0d%0d%0d, candidate %0d, match %0d, short %0d, long %0d)",
                           name, row.what, row.value, e.class_ok[0], e.class_ok[1], e.class_ok[2], e.class_ok[3], e.candidate, e.match, e.short_ok, e.long_ok));
          if (!seen)
            fail($sformatf("%s: the case states %s %0d, memory shows outcome %0d with class %0d", name, row.what, row.value, e.outcome, e.class_seen));
          rows_checked++;
        end
      end
      $display("model cases: %0d stated outcomes checked", rows_checked);
    endfunction
  endclass

endpackage
