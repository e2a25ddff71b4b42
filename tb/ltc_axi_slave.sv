`timescale 1ns/1ps

module ltc_axi_slave (
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [511:0] axi_wdata,
  input  logic [63:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_bready
);
  import ltc_ref_pkg::*;

  rng random = new(64'd77);

  // STATE
  bit [39:0] next_address;
  bit [39:0] aw_address [$];
  int w_beat;
  int w_bursts;
  int aw_accepted;
  int b_sent;
  int b_pending_burst [$];
  longint b_due [$];
  longint cycle;
  int since_release;
  bit [511:0] memory [bit [39:0]];
  bit [511:0] early_data [$];
  bit early_full [$];
  int early_burst [$];
  int early_beat [$];


  // previous cycle, for the stability rules
  bit aw_stalled;
  bit [47:0] aw_held;
  bit w_stalled;
  bit [576:0] w_held;

  function void restart_ring();
    next_address = axi_memory.ring_base;
    axi_memory.bursts_completed = 0;
    axi_memory.ring_restart = 0;
  endfunction

  function void place_beat(bit [511:0] data, bit full, int burst, int beat);
    bit [39:0] address;
    address = aw_address[burst] + 40'(64 * beat);
    if (full)
      memory[address] = data;
  endfunction

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
    restart_ring();
  end

  // Reset check on the values just before each edge, as the controller's flops see them.
  // A reset that the bench drives in the time step of an edge is not yet seen at that edge.
  clocking before_edge @(posedge mem_clk);
    input #1step mem_rst_n, axi_awvalid, axi_wvalid;
  endclocking

  int reset_edges = 0;

  always @(before_edge) begin
    if (before_edge.mem_rst_n === 1'b0) begin
      reset_edges++;
      if (before_edge.axi_awvalid === 1'b1 || before_edge.axi_wvalid === 1'b1)
        fail($sformatf("AXI: AWVALID or WVALID high at mem_clk edge %0d of a mem_rst_n pulse", reset_edges));
    end else begin
      reset_edges = 0;
    end
  end

  always @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      axi_awready <= axi_memory.aw_ready_per_mille >= 1000;
      axi_wready <= axi_memory.w_ready_per_mille >= 1000;
      axi_bvalid <= 0;
      aw_address.delete();
      b_pending_burst.delete();
      b_due.delete();
      early_data.delete();
      early_full.delete();
      early_burst.delete();
      early_beat.delete();
      w_beat = 0;
      axi_memory.open_beats = 0;
      w_bursts = 0;
      aw_accepted = 0;
      b_sent = 0;
      since_release = 0;
      aw_stalled = 0;
      w_stalled = 0;
      restart_ring();
    end else begin
      cycle++;
      since_release++;
      if (axi_memory.ring_restart)
        restart_ring();

      // nothing may leave the writer until 2 cycles after its reset
      if (since_release <= 2 && (axi_awvalid === 1'b1 || axi_wvalid === 1'b1))
        fail($sformatf("AXI: AWVALID or WVALID high %0d mem_clk cycles after mem_rst_n rose", since_release));

      // stability while stalled
      if (aw_stalled && (axi_awvalid !== 1'b1 || {axi_awid, axi_awaddr, axi_awlen[3:0]} !== aw_held))
        fail("AXI: AW changed or dropped while AWREADY was low");
      if (w_stalled && (axi_wvalid !== 1'b1 || {axi_wlast, axi_wstrb, axi_wdata} !== w_held))
        fail("AXI: W changed or dropped while WREADY was low");
      aw_stalled = axi_awvalid === 1'b1 && !axi_awready;
      aw_held = {axi_awid, axi_awaddr, axi_awlen[3:0]};
      w_stalled = axi_wvalid === 1'b1 && !axi_wready;
      w_held = {axi_wlast, axi_wstrb, axi_wdata};

      // address channel
      if (axi_awvalid === 1'b1 && axi_awready) begin
        if (axi_awid !== 4'd0 || axi_awlen !== 8'd15 || axi_awsize !== 3'd6 || axi_awburst !== 2'd1)
          fail($sformatf("AXI: AW id %0d len %0d size %0d burst %0d, expected 0, 15, 6, 1", axi_awid, axi_awlen, axi_awsize, axi_awburst));
        if (axi_awaddr[9:0] !== 10'd0)
          fail($sformatf("AXI: AW address %010h is not 1 KiB aligned", axi_awaddr));
        if (axi_memory.ring_unsure && axi_awaddr !== next_address && axi_awaddr < 40'd1024 * 40'd1024) begin
          // the reset-value ring: base 0, 1024 KiB
          axi_memory.ring_base = 0;
          axi_memory.ring_kib = 1024;
          next_address = axi_awaddr;
        end
        axi_memory.ring_unsure = 0;
        if (axi_awaddr !== next_address)
          fail($sformatf("AXI: AW address %010h, expected %010h in the ring at %010h of %0d KiB", axi_awaddr, next_address, axi_memory.ring_base, axi_memory.ring_kib));
        next_address = next_address + 40'd1024;
        if (next_address >= axi_memory.ring_base + 40'(axi_memory.ring_kib) * 40'd1024)
          next_address = axi_memory.ring_base;
        aw_address.push_back(axi_awaddr);
        aw_accepted++;
        if (aw_accepted - b_sent > 4)
          fail($sformatf("AXI: %0d bursts accepted and not completed by B", aw_accepted - b_sent));
        while (early_data.size() > 0 && aw_address.size() > early_burst[0]) begin
          place_beat(early_data.pop_front(), early_full.pop_front(), early_burst.pop_front(), early_beat.pop_front());
        end
      end

      // write channel
      if (!axi_wready || !axi_awready)
        axi_memory.ready_low_cycles++;
      if (axi_memory.measure && axi_wready) begin
        axi_memory.ready_cycles++;
        if (axi_wvalid === 1'b1)
          axi_memory.beats_measured++;
      end
      if (axi_wvalid === 1'b1 && axi_wready) begin
        bit full;
        full = axi_wstrb === '1;
        if (!full && axi_wstrb !== '0)
          fail($sformatf("AXI: WSTRB %016h is neither all ones nor all zero", axi_wstrb));
        if (!full && !axi_memory.zero_strobe_allowed)
          fail("AXI: W beat with WSTRB zero outside a core reset");
        if (axi_wlast !== (w_beat == 15))
          fail($sformatf("AXI: WLAST %0b on beat %0d of a burst", axi_wlast, w_beat));
        if (full) begin
          capture.add(axi_wdata, $realtime);
        end else begin
          axi_memory.zero_beats++;
        end
        if (aw_address.size() > w_bursts) begin
          place_beat(axi_wdata, full, w_bursts, w_beat);
        end else begin
          early_data.push_back(axi_wdata);
          early_full.push_back(full);
          early_burst.push_back(w_bursts);
          early_beat.push_back(w_beat);
        end
        w_beat++;
        if (w_beat == 16) begin
          w_beat = 0;
          b_pending_burst.push_back(w_bursts);
          b_due.push_back(cycle + longint'(random.range(axi_memory.b_latency_min, axi_memory.b_latency_max)));
          if (b_due[$] - cycle > 32)
            axi_memory.late_b_responses++;
          w_bursts++;
        end
        axi_memory.open_beats = w_beat;
      end

      // response channel
      if (axi_bvalid && axi_bready !== 1'b1)
        fail("AXI: BREADY low with BVALID high");
      if (axi_bvalid && axi_bready === 1'b1) begin
        axi_bvalid <= 0;
        b_sent++;
        axi_memory.bursts_completed++;
      end
      if ((!axi_bvalid || axi_bready === 1'b1) && b_due.size() > 0 && b_due[0] <= cycle
          && aw_address.size() > b_pending_burst[0]) begin
        int burst;
        burst = b_pending_burst.pop_front();
        void'(b_due.pop_front());
        axi_bvalid <= 1;
        axi_bid <= 0;
        if (axi_memory.bresp_error_every > 0 && (burst % axi_memory.bresp_error_every) == axi_memory.bresp_error_every - 1) begin
          axi_bresp <= 2'd2;
          axi_memory.bresp_errors++;
        end else begin
          axi_bresp <= 2'd0;
        end
      end

      axi_awready <= random.chance(axi_memory.aw_ready_per_mille);
      axi_wready <= random.chance(axi_memory.w_ready_per_mille);
    end
  end

endmodule
