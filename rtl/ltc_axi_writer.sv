// AXI4 write master that drains the capture buffer into the capture ring.
module ltc_axi_writer (
  input  logic         mem_clk,
  input  logic         mem_rst_n,

  // RING, static levels from the core domain
  input  logic [39:10] ring_base,
  input  logic [15:0]  ring_size,
  input  logic         ring_restart_toggle,

  // CAPTURE BUFFER READ SIDE
  input  logic [6:0]   buffer_count,
  input  logic         buffer_available,
  input  logic [511:0] buffer_data,
  output logic         buffer_read,
  input  logic         buffer_flush,
  input  logic         buffer_discard,

  // AXI4 WRITE
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_bready,

  // COUNTERS, Gray coded for the core domain
  output logic [15:0]  burst_count_gray,
  output logic [15:0]  bresp_errors_gray
);

  localparam logic [2:0] MAX_OUTSTANDING = 3'd4;

  logic mem_rst_sync_n;
  logic rst;

  ltc_reset_sync u_mem_reset (
    .clk       (mem_clk),
    .rst_n_in  (mem_rst_n),
    .rst_n_out (mem_rst_sync_n)
  );

  assign rst = ~mem_rst_sync_n;

  // STATE
  logic         sram_valid_q;         // the SRAM output register holds a word not yet sent
  logic         w_valid_q;
  logic [511:0] w_data_n_q;           // inverted
  logic         w_last_q;
  logic [3:0]   beat_q;               // beats loaded of the oldest open burst
  logic [2:0]   w_bursts_q;           // bursts accepted on AW with beats still to load
  logic         aw_valid_q;
  logic         aw_accepted_q;        // AW taken at the last edge
  logic [39:10] aw_addr_q;
  logic [15:0]  offset_q;             // KiB into the ring of the next AW
  logic [2:0]   outstanding_q;        // AWs presented or accepted, not yet answered on B
  logic         flush_active_q;
  logic [6:0]   flush_words_q;        // words still to send before the flush closes a burst
  logic         abandon_q;
  logic         b_valid_q;
  logic [1:0]   b_resp_q;
  logic         b_ready_q;
  logic         b_ready_seen_q;
  logic [15:0]  burst_count_q;
  logic [15:0]  burst_gray_q;
  logic [15:0]  error_count_q;
  logic [15:0]  error_gray_q;
  logic         restart_last_q;

  // W BEAT SOURCE
  // Only bursts whose AW was accepted get beats. A buffered word goes first;
  // without one, a flush closes the open burst with fillers, and during a
  // core reset every accepted burst is completed with WSTRB zero.
  logic credit;
  logic flush_close;
  logic beat_data;
  logic beat_filler;
  logic beat_empty;
  logic beat;
  logic w_load;
  logic taken;
  logic beat_loaded;
  logic last_loaded;

  assign credit      = w_bursts_q != 3'd0;
  assign flush_close = flush_active_q & (flush_words_q == 7'd0) & (beat_q != 4'd0);
  assign beat_data   = credit & sram_valid_q;
  assign beat_filler = credit & ~sram_valid_q & flush_close;
  assign beat_empty  = credit & ~sram_valid_q & ~flush_close & abandon_q;
  assign beat        = beat_data | beat_filler | beat_empty;

  // axi_wready is the load enable of the W output registers, so that a beat
  // leaves in every cycle of a burst.
  assign w_load      = ~w_valid_q | axi_wready;
  assign taken       = w_load & beat_data;
  assign beat_loaded = w_load & beat;
  assign last_loaded = beat_loaded & (beat_q == 4'd15);

  // Both counts of open bursts are formed ahead, so that axi_wready, which
  // arrives late in the cycle, only selects between them.
  logic [2:0] bursts_kept;
  logic [2:0] bursts_less;

  assign bursts_kept = w_bursts_q + {2'b00, aw_accepted_q};
  assign bursts_less = bursts_kept - 3'd1;

  always_ff @(posedge mem_clk) begin
    if (rst) begin
      w_valid_q <= 1'b0;
      w_last_q  <= 1'b0;
    end else if (w_load) begin
      w_valid_q <= beat;
      w_last_q  <= beat_q == 4'd15;
    end
  end

  // The W data register holds the beat inverted. ASAP7 flops have a QN
  // output only, so the pins then take it directly and each bit needs a
  // single AND-OR-invert gate.
  logic load_data;
  logic hold_data;

  assign load_data = w_load & beat_data;
  assign hold_data = ~w_load;

  always_ff @(posedge mem_clk) begin
    w_data_n_q <= ~((buffer_data & {512{load_data}}) | (~w_data_n_q & {512{hold_data}}));
  end

  // One strobe register for each 64-bit slice, kept apart so that no single
  // flop drives all 64 strobe pins along the notch edge.
  for (genvar i = 0; i < 8; i++) begin : g_strobe
    logic strobe_q;

    (* keep *) always_ff @(posedge mem_clk) begin
      if (rst) begin
        strobe_q <= 1'b0;
      end else if (w_load) begin
        strobe_q <= beat_data | beat_filler;
      end
    end

    assign axi_wstrb[8*i +: 8] = {8{strobe_q}};
  end

  always_ff @(posedge mem_clk) begin
    if (rst) begin
      beat_q     <= '0;
      w_bursts_q <= '0;
    end else begin
      if (beat_loaded) begin
        beat_q <= beat_q + 4'd1;
      end
      if (last_loaded) begin
        w_bursts_q <= bursts_less;
      end else begin
        w_bursts_q <= bursts_kept;
      end
    end
  end

  // Gated by the reset so that no beat is offered at the edge that applies it
  assign axi_wvalid = w_valid_q & mem_rst_sync_n;
  assign axi_wdata  = ~w_data_n_q;
  assign axi_wlast  = w_last_q;

  // READ PIPELINE
  // The SRAM output register holds its word until the next read, and W
  // takes it straight from there. A read is issued when that register is
  // free or W takes its word at this edge, so the SRAM read enable follows
  // axi_wready within the cycle.
  logic can_read;
  logic read_now;
  logic read_on_ready;

  assign can_read      = ~rst & buffer_available;
  assign read_now      = can_read & (~sram_valid_q | (credit & ~w_valid_q));
  assign read_on_ready = can_read & sram_valid_q & credit & w_valid_q;
  assign buffer_read   = read_now | (read_on_ready & axi_wready);

  always_ff @(posedge mem_clk) begin
    if (rst) begin
      sram_valid_q <= 1'b0;
    end else if (buffer_read) begin
      sram_valid_q <= 1'b1;
    end else if (taken) begin
      sram_valid_q <= 1'b0;
    end
  end

  // AW ISSUE
  // A new AW goes out when the words held exceed the beats that the bursts
  // already issued still need, so only the newest burst can be short of
  // data. Up to four bursts may be presented or accepted without a B.
  // axi_awready only ends AWVALID and marks the AW taken: the next offset
  // and address are formed from registers in the cycles after, and AWVALID
  // rises again only once they are loaded.
  logic [6:0]  words_held;
  logic [6:0]  covered;
  logic [2:0]  bursts_promised;
  logic        want_aw;
  logic        aw_rise;
  logic [15:0] offset_use;
  logic [16:0] offset_after;
  logic        restart_sync;
  logic        restart;
  logic        b_done;

  // Both sides of the comparison are registered in the same cycle, and the
  // comparison once more. A word sent lowers both sides alike, so the result
  // holds two cycles later, and it sees an AW that it caused, because AWVALID
  // then stays high and the AW taken flag lasts a cycle.
  logic [6:0] words_held_q;
  logic [6:0] covered_q;
  logic       aw_room_q;

  assign words_held      = buffer_count + {6'd0, sram_valid_q};
  assign bursts_promised = w_bursts_q + {2'b00, aw_valid_q} + {2'b00, aw_accepted_q};
  assign covered         = {bursts_promised, 4'b0000} - {3'b000, beat_q};
  assign want_aw         = ~rst & ~abandon_q & ~buffer_discard & aw_room_q;
  assign aw_rise         = ~aw_valid_q & ~aw_accepted_q & ~restart & want_aw;

  always_ff @(posedge mem_clk) begin
    words_held_q <= words_held;
    covered_q    <= covered;
    aw_room_q    <= (outstanding_q < MAX_OUTSTANDING) & (words_held_q > covered_q);
  end

  // RING IN THE MEMORY DOMAIN
  // The ring registers are static while the writer runs, so a plain copy on
  // mem_clk serves, and the pointer logic starts from registers of its own
  // clock. The copy follows them in every cycle, so a core reset alone
  // brings their reset values over as before.
  logic [39:10] ring_base_q;
  logic [15:0]  ring_size_q;

  always_ff @(posedge mem_clk) begin
    ring_base_q <= ring_base;
    ring_size_q <= ring_size;
  end

  // A ring made smaller under the pointer restarts at its base.
  assign offset_use   = (offset_q >= ring_size_q) ? 16'd0 : offset_q;
  assign offset_after = {1'b0, offset_use} + 17'd1;

  // A core reset clears the toggle as well. The writer takes that change as
  // the toggle's level without a restart, because it arrives while the
  // capture buffer's discard is seen here: the toggle passes four stages and
  // the buffer's reset request two, and the discard lasts until after the
  // core side's release, before which no ring register can be written.
  ltc_sync #(.STAGES(4)) u_restart (
    .clk (mem_clk),
    .d   (ring_restart_toggle),
    .q   (restart_sync)
  );

  always_ff @(posedge mem_clk) begin
    restart_last_q <= restart_sync;
  end

  assign restart = ~rst & ~buffer_discard & (restart_sync ^ restart_last_q);

  always_ff @(posedge mem_clk) begin
    if (rst) begin
      aw_valid_q    <= 1'b0;
      aw_accepted_q <= 1'b0;
      aw_addr_q     <= '0;
      offset_q      <= '0;
      outstanding_q <= '0;
    end else begin
      if (aw_valid_q) begin
        aw_valid_q <= ~axi_awready;
      end else begin
        aw_valid_q <= aw_rise;
      end
      aw_accepted_q <= aw_valid_q & axi_awready;
      if (!aw_valid_q) begin
        aw_addr_q <= ring_base_q + {14'd0, offset_use};
      end
      if (restart) begin
        offset_q <= '0;
      end else if (aw_accepted_q) begin
        offset_q <= (offset_after >= {1'b0, ring_size_q}) ? 16'd0 : offset_after[15:0];
      end
      outstanding_q <= outstanding_q + {2'b00, aw_rise} - {2'b00, b_done};
    end
  end

  assign axi_awvalid = aw_valid_q & mem_rst_sync_n;
  assign axi_awaddr  = {aw_addr_q, 10'd0};
  assign axi_awid    = 4'd0;
  assign axi_awlen   = 8'd15;
  assign axi_awsize  = 3'd6;
  assign axi_awburst = 2'd1;

  // FLUSH AND CORE RESET
  // A flush covers every word held when it arrives. Once they are loaded,
  // the burst they end in is closed. A core reset clears the buffer, so a
  // flush that waits for its words is dropped.
  always_ff @(posedge mem_clk) begin
    if (rst || buffer_discard) begin
      flush_active_q <= 1'b0;
      flush_words_q  <= '0;
    end else if (buffer_flush) begin
      flush_active_q <= 1'b1;
      flush_words_q  <= taken ? buffer_count : words_held;
    end else if (flush_active_q) begin
      if ((flush_words_q == 7'd0) && (beat_q == 4'd0)) begin
        flush_active_q <= 1'b0;
      end
      if (taken && (flush_words_q != 7'd0)) begin
        flush_words_q <= flush_words_q - 7'd1;
      end
    end
  end

  always_ff @(posedge mem_clk) begin
    if (rst) begin
      abandon_q <= 1'b0;
    end else if (buffer_discard) begin
      abandon_q <= 1'b1;
    end else if ((w_bursts_q == 3'd0) && !aw_valid_q && !aw_accepted_q) begin
      abandon_q <= 1'b0;
    end
  end

  // B CHANNEL AND COUNTERS
  logic [15:0] burst_count_next;
  logic [15:0] error_count_next;

  always_ff @(posedge mem_clk) begin
    b_valid_q <= axi_bvalid;
    b_resp_q  <= axi_bresp;
  end

  always_ff @(posedge mem_clk) begin
    if (rst) begin
      b_ready_q      <= 1'b0;
      b_ready_seen_q <= 1'b0;
    end else begin
      b_ready_q      <= 1'b1;
      b_ready_seen_q <= b_ready_q;
    end
  end

  assign axi_bready = b_ready_q;
  assign b_done     = b_valid_q & b_ready_seen_q;

  always_comb begin
    burst_count_next = burst_count_q;
    if (restart) begin
      burst_count_next = '0;
    end else if (b_done) begin
      burst_count_next = burst_count_q + 16'd1;
    end
    error_count_next = error_count_q;
    if (b_done && (b_resp_q != 2'b00)) begin
      error_count_next = error_count_q + 16'd1;
    end
  end

  always_ff @(posedge mem_clk) begin
    if (rst) begin
      burst_count_q <= '0;
      burst_gray_q  <= '0;
      error_count_q <= '0;
      error_gray_q  <= '0;
    end else begin
      burst_count_q <= burst_count_next;
      burst_gray_q  <= burst_count_next ^ (burst_count_next >> 1);
      error_count_q <= error_count_next;
      error_gray_q  <= error_count_next ^ (error_count_next >> 1);
    end
  end

  assign burst_count_gray  = burst_gray_q;
  assign bresp_errors_gray = error_gray_q;

endmodule
