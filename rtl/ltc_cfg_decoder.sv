// Configuration packet decoder, top registers and the partition register bus.
module ltc_cfg_decoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         stream_reset_n,

  // CONFIGURATION STREAM
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  input  logic         cfg_out_ready,

  // TOP REGISTER LEVELS
  output logic [7:0]   port_enable,
  output logic [8:0]   gate_force,
  output logic         fold_enable,
  output logic [39:10] ring_base,
  output logic [15:0]  ring_size,
  output logic         ring_restart_toggle,
  output logic [15:0]  idle_flush_cycles,
  output logic [15:0]  holdoff,
  output logic         flush,
  output logic [7:0]   drop_count_clear,

  // STATUS SOURCES
  input  logic [15:0]  burst_count_gray,
  input  logic [15:0]  bresp_errors_gray,
  input  logic [255:0] drop_count,
  input  logic         merge_busy,
  input  logic [7:0]   gate_port_edge,
  input  logic         gate_merge_enable,

  // GATE REQUESTS
  output logic [7:0]   access_pending,
  output logic         merge_access,

  // REGISTER BUS
  output logic [7:0]   bus_req,
  output logic         bus_write,
  output logic [7:0]   bus_addr,
  output logic [31:0]  bus_wdata,
  input  logic [7:0]   bus_ack,
  input  logic [255:0] bus_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4C54_4301;

  localparam logic [3:0] OP_READ  = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] TARGET_TOP = 4'd8;

  localparam logic [3:0] STATUS_DONE    = 4'd0;
  localparam logic [3:0] STATUS_TIMEOUT = 4'd1;
  localparam logic [3:0] STATUS_BAD     = 4'd2;

  // The access-pending term reaches the enable register one edge later, and
  // the gate passes the edge after that.
  localparam logic [8:0] WAKE_LAST    = 9'd1;
  localparam logic [8:0] TIMEOUT_LAST = 9'd255;

  // After a time-out the request is withdrawn and the port is left alone for
  // 16 cycles, because a partition that saw the request just before the
  // withdrawal may still answer it.
  localparam logic [8:0] SETTLE_LAST  = 9'd15;

  // top register select bits
  localparam int R_ID           = 0;
  localparam int R_PORT_ENABLE  = 1;
  localparam int R_GATE_FORCE   = 2;
  localparam int R_FOLD_ENABLE  = 3;
  localparam int R_RING_BASE_LO = 4;
  localparam int R_RING_BASE_HI = 5;
  localparam int R_RING_SIZE    = 6;
  localparam int R_BURST_COUNT  = 7;
  localparam int R_CONTROL      = 8;
  localparam int R_IDLE_FLUSH   = 9;
  localparam int R_HOLDOFF      = 10;
  localparam int R_STATUS       = 11;
  localparam int R_BRESP_ERRORS = 12;
  localparam int R_MERGE_DROPS  = 13;

  typedef enum logic [3:0] {
    S_WORD0,
    S_WORD1,
    S_DECODE,
    S_TOP_WAKE,
    S_TOP_WRITE,
    S_TOP_READ,
    S_PORT_IDLE,
    S_PORT_WAIT,
    S_PORT_SETTLE,
    S_RESPOND,
    S_DRAIN
  } state_t;

  state_t      state_q;
  logic [8:0]  count_q;

  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        in_ready_q;
  logic        ready_seen_q;
  logic        word_taken;

  logic        write_q;
  logic        bad_q;
  logic [3:0]  target_q;
  logic [7:0]  tag_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  status_q;
  logic [31:0] result_q;

  logic [13:0] top_select;
  logic [31:0] drops_selected;
  logic [31:0] top_read_data;

  logic [7:0]  port_decode;
  logic [7:0]  port_select_q;
  logic [7:0]  ack_seen_q;
  logic [7:0]  pending_q;
  logic [7:0]  req_q;
  logic [7:0]  port_owned;
  logic        port_answer;
  logic        port_idle;
  logic [31:0] port_read_data;
  logic        merge_access_q;

  logic [7:0]  port_enable_q;
  logic [8:0]  gate_force_q;
  logic        fold_enable_q;
  logic [39:10] ring_base_q;
  logic [15:0] ring_size_q;
  logic        ring_restart_q;
  logic [15:0] idle_flush_q;
  logic [15:0] holdoff_q;
  logic        flush_q;
  logic        drop_clear_q;

  logic [15:0] burst_gray_sync;
  logic [15:0] bresp_gray_sync;
  logic [15:0] burst_gray_last_q;
  logic [15:0] bresp_gray_last_q;
  logic [15:0] burst_gray_q;
  logic [15:0] bresp_gray_q;
  logic [15:0] burst_count;
  logic [15:0] bresp_errors;
  logic [9:0]  gate_status_q;

  logic        out_valid_q;
  logic        out_second_q;
  logic [31:0] out_data_q;

  // INPUT STAGE
  // The stream inputs land on registers, so a transfer is seen one cycle
  // late. Ready is therefore high for one cycle at a time, and a word is
  // taken when valid was high in a cycle in which ready was high.
  always_ff @(posedge clk) begin
    in_valid_q <= cfg_in_valid;
    in_data_q  <= cfg_in_data;
  end

  assign word_taken = in_valid_q & ready_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q   <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      in_ready_q   <= (state_q == S_WORD0 || state_q == S_WORD1) && !in_ready_q && !word_taken;
      ready_seen_q <= in_ready_q;
    end
  end

  // Gated by a reset synchronizer of its own beside the stream pins, so that
  // no word is taken at the edge that applies the reset. The core
  // synchronizer drives the whole top and is too slow for the output budget.
  assign cfg_in_ready = in_ready_q & stream_reset_n;

  // TOP REGISTER SELECT
  // Unaligned and unmapped addresses select nothing, so they read 0 and
  // ignore writes. The address is held from word 0 to the response.
  always_comb begin
    top_select = '0;
    if (addr_q[1:0] == 2'b00) begin
      case (addr_q[7:2])
        6'h00:   top_select[R_ID]           = 1'b1;
        6'h01:   top_select[R_PORT_ENABLE]  = 1'b1;
        6'h02:   top_select[R_GATE_FORCE]   = 1'b1;
        6'h03:   top_select[R_FOLD_ENABLE]  = 1'b1;
        6'h04:   top_select[R_RING_BASE_LO] = 1'b1;
        6'h05:   top_select[R_RING_BASE_HI] = 1'b1;
        6'h06:   top_select[R_RING_SIZE]    = 1'b1;
        6'h07:   top_select[R_BURST_COUNT]  = 1'b1;
        6'h08:   top_select[R_CONTROL]      = 1'b1;
        6'h09:   top_select[R_IDLE_FLUSH]   = 1'b1;
        6'h0A:   top_select[R_HOLDOFF]      = 1'b1;
        6'h0B:   top_select[R_STATUS]       = 1'b1;
        6'h0C:   top_select[R_BRESP_ERRORS] = 1'b1;
        6'h10,
        6'h11,
        6'h12,
        6'h13,
        6'h14,
        6'h15,
        6'h16,
        6'h17:   top_select[R_MERGE_DROPS]  = 1'b1;
        default: top_select = '0;
      endcase
    end
  end

  // READ MUX
  assign drops_selected = drop_count[{addr_q[4:2], 5'd0} +: 32];

  always_comb begin
    top_read_data = '0;
    top_read_data |= {32{top_select[R_ID]}}           & BLOCK_ID;
    top_read_data |= {32{top_select[R_PORT_ENABLE]}}  & {24'd0, port_enable_q};
    top_read_data |= {32{top_select[R_GATE_FORCE]}}   & {23'd0, gate_force_q};
    top_read_data |= {32{top_select[R_FOLD_ENABLE]}}  & {31'd0, fold_enable_q};
    top_read_data |= {32{top_select[R_RING_BASE_LO]}} & {ring_base_q[31:10], 10'd0};
    top_read_data |= {32{top_select[R_RING_BASE_HI]}} & {24'd0, ring_base_q[39:32]};
    top_read_data |= {32{top_select[R_RING_SIZE]}}    & {16'd0, ring_size_q};
    top_read_data |= {32{top_select[R_BURST_COUNT]}}  & {16'd0, burst_count};
    top_read_data |= {32{top_select[R_IDLE_FLUSH]}}   & {16'd0, idle_flush_q};
    top_read_data |= {32{top_select[R_HOLDOFF]}}      & {16'd0, holdoff_q};
    top_read_data |= {32{top_select[R_STATUS]}}       & {15'd0, gate_status_q[9:1], 7'd0, gate_status_q[0]};
    top_read_data |= {32{top_select[R_BRESP_ERRORS]}} & {16'd0, bresp_errors};
    top_read_data |= {32{top_select[R_MERGE_DROPS]}}  & drops_selected;
  end

  // PORT ANSWER
  // A spine passes read data only while it holds its port's request, so the
  // eight ports' data need no select.
  always_comb begin
    port_read_data = '0;
    for (int p = 0; p < 8; p++) begin
      port_read_data |= bus_rdata[32*p +: 32];
    end
  end

  assign port_answer = |(port_select_q & ack_seen_q);
  assign port_idle   = ~|(port_select_q & (req_q | ack_seen_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_seen_q <= '0;
    end else begin
      ack_seen_q <= bus_ack;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= S_WORD0;
      count_q        <= '0;
      req_q          <= '0;
      merge_access_q <= 1'b0;
    end else begin
      count_q <= count_q + 9'd1;
      case (state_q)
        S_WORD0: begin
          if (word_taken) begin
            if (in_data_q[31:28] == OP_WRITE) begin
              state_q <= S_WORD1;
            end else if (in_data_q[31:28] != OP_READ || in_data_q[27:24] > TARGET_TOP) begin
              state_q <= S_RESPOND;
            end else begin
              state_q <= S_DECODE;
            end
          end
        end
        S_WORD1: begin
          if (word_taken && bad_q) begin
            state_q <= S_RESPOND;
          end else if (word_taken) begin
            state_q <= S_DECODE;
          end
        end
        S_DECODE: begin
          count_q <= '0;
          if (target_q == TARGET_TOP) begin
            if (write_q) begin
              state_q        <= S_TOP_WAKE;
              merge_access_q <= 1'b1;
            end else begin
              state_q <= S_TOP_READ;
            end
          end else begin
            state_q <= S_PORT_IDLE;
          end
        end
        S_TOP_WAKE: begin
          if (count_q == WAKE_LAST) begin
            state_q <= S_TOP_WRITE;
          end
        end
        S_TOP_WRITE: begin
          state_q        <= S_RESPOND;
          merge_access_q <= 1'b0;
        end
        S_TOP_READ: begin
          state_q <= S_RESPOND;
        end
        S_PORT_IDLE: begin
          if (count_q == TIMEOUT_LAST) begin
            state_q <= S_PORT_SETTLE;
            count_q <= '0;
          end else if (count_q >= WAKE_LAST && port_idle) begin
            state_q <= S_PORT_WAIT;
            req_q   <= port_select_q;
          end
        end
        S_PORT_WAIT: begin
          if (port_answer) begin
            state_q <= S_RESPOND;
            req_q   <= '0;
          end else if (count_q == TIMEOUT_LAST) begin
            state_q <= S_PORT_SETTLE;
            req_q   <= '0;
            count_q <= '0;
          end
        end
        S_PORT_SETTLE: begin
          if (count_q == SETTLE_LAST) begin
            state_q <= S_RESPOND;
          end
        end
        S_RESPOND: begin
          state_q <= S_DRAIN;
        end
        S_DRAIN: begin
          if (!out_valid_q) begin
            state_q <= S_WORD0;
          end
        end
        default: begin
          state_q <= S_WORD0;
        end
      endcase
    end
  end

  // REQUEST FIELDS AND RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q  <= 1'b0;
      bad_q    <= 1'b0;
      target_q <= '0;
      status_q <= STATUS_DONE;
    end else begin
      if (state_q == S_WORD0 && word_taken) begin
        write_q  <= in_data_q[31:28] == OP_WRITE;
        bad_q    <= (in_data_q[31:28] != OP_READ && in_data_q[31:28] != OP_WRITE)
                  || in_data_q[27:24] > TARGET_TOP;
        target_q <= in_data_q[27:24];
        status_q <= STATUS_BAD;
      end
      if (state_q == S_DECODE) begin
        status_q <= STATUS_DONE;
      end
      if (state_q == S_PORT_IDLE && count_q == TIMEOUT_LAST) begin
        status_q <= STATUS_TIMEOUT;
      end
      if (state_q == S_PORT_WAIT && count_q == TIMEOUT_LAST && !port_answer) begin
        status_q <= STATUS_TIMEOUT;
      end
    end
  end

  // Every request loads these before they are used, so they need no reset.
  always_ff @(posedge clk) begin
    if (state_q == S_WORD0 && word_taken) begin
      tag_q    <= in_data_q[23:16];
      addr_q   <= in_data_q[7:0];
      result_q <= '0;
    end
    if (state_q == S_WORD1 && word_taken) begin
      wdata_q <= in_data_q;
    end
    if (state_q == S_TOP_READ) begin
      result_q <= top_read_data;
    end
    if (state_q == S_PORT_WAIT && port_answer && !write_q) begin
      result_q <= port_read_data;
    end
  end

  // PORT SELECT
  assign port_decode = (target_q == TARGET_TOP) ? 8'd0 : 8'd1 << target_q[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      port_select_q <= '0;
    end else if (state_q == S_DECODE) begin
      port_select_q <= port_decode;
    end
  end

  // The gate levels come from across the die and are registered here.
  always_ff @(posedge clk) begin
    gate_status_q <= {gate_merge_enable, gate_port_edge, ~merge_busy};
  end

  // CAPTURE COUNTERS
  // Both counters are Gray coded in the memory domain, but a ring restart
  // or a mem reset clears them in one step, which changes many bits at once,
  // so a sample taken then can mix the old and new values. A value is taken
  // only when two samples in a row agree: with every bit of the bus bounded
  // to one core_clk period, the sample after a mixed one is clean.
  ltc_sync #(.WIDTH(16)) u_burst_sync (
    .clk (clk),
    .d   (burst_count_gray),
    .q   (burst_gray_sync)
  );

  ltc_sync #(.WIDTH(16)) u_bresp_sync (
    .clk (clk),
    .d   (bresp_errors_gray),
    .q   (bresp_gray_sync)
  );

  always_ff @(posedge clk) begin
    burst_gray_last_q <= burst_gray_sync;
    bresp_gray_last_q <= bresp_gray_sync;
    if (burst_gray_sync == burst_gray_last_q) begin
      burst_gray_q <= burst_gray_sync;
    end
    if (bresp_gray_sync == bresp_gray_last_q) begin
      bresp_gray_q <= bresp_gray_sync;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      burst_count[b]  = ^(burst_gray_q >> b);
      bresp_errors[b] = ^(bresp_gray_q >> b);
    end
  end

  // ACCESS PENDING
  // A port's term is held until its four-phase handshake is back at rest,
  // because the partition needs clock edges to lower reg_ack.
  for (genvar p = 0; p < 8; p++) begin : g_pending
    assign port_owned[p] = port_select_q[p]
                         && (state_q == S_PORT_IDLE || state_q == S_PORT_WAIT || state_q == S_PORT_SETTLE);

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_q[p] <= 1'b0;
      end else if (state_q == S_DECODE && port_decode[p]) begin
        pending_q[p] <= 1'b1;
      end else if (!port_owned[p] && !req_q[p] && !ack_seen_q[p]) begin
        pending_q[p] <= 1'b0;
      end
    end
  end

  // The request fields are shared by all ports. They stay unchanged while
  // any request is raised, because the next request word is taken only
  // after the response.
  assign access_pending = pending_q;
  assign merge_access   = merge_access_q;
  assign bus_req        = req_q;
  assign bus_write      = write_q;
  assign bus_addr       = addr_q;
  assign bus_wdata      = wdata_q;

  // TOP REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable_q  <= '0;
      gate_force_q   <= '0;
      fold_enable_q  <= 1'b1;
      ring_base_q    <= '0;
      ring_size_q    <= 16'd1024;
      ring_restart_q <= 1'b0;
      idle_flush_q   <= 16'd1024;
      holdoff_q      <= 16'd64;
      flush_q        <= 1'b0;
      drop_clear_q   <= 1'b0;
    end else begin
      flush_q      <= 1'b0;
      drop_clear_q <= 1'b0;
      if (state_q == S_TOP_WRITE) begin
        if (top_select[R_PORT_ENABLE]) begin
          port_enable_q <= wdata_q[7:0];
        end
        if (top_select[R_GATE_FORCE]) begin
          gate_force_q <= wdata_q[8:0];
        end
        if (top_select[R_FOLD_ENABLE]) begin
          fold_enable_q <= wdata_q[0];
        end
        if (top_select[R_RING_BASE_LO]) begin
          ring_base_q[31:10] <= wdata_q[31:10];
        end
        if (top_select[R_RING_BASE_HI]) begin
          ring_base_q[39:32] <= wdata_q[7:0];
        end
        if (top_select[R_RING_SIZE]) begin
          ring_size_q <= wdata_q[15:0];
        end
        if (top_select[R_RING_BASE_LO] || top_select[R_RING_BASE_HI] || top_select[R_RING_SIZE]) begin
          ring_restart_q <= ~ring_restart_q;
        end
        if (top_select[R_CONTROL]) begin
          flush_q <= wdata_q[0];
        end
        if (top_select[R_IDLE_FLUSH]) begin
          idle_flush_q <= wdata_q[15:0];
        end
        if (top_select[R_HOLDOFF]) begin
          holdoff_q <= wdata_q[15:0];
        end
        if (top_select[R_MERGE_DROPS]) begin
          drop_clear_q <= 1'b1;
        end
      end
    end
  end

  assign port_enable         = port_enable_q;
  assign gate_force          = gate_force_q;
  assign fold_enable         = fold_enable_q;
  assign ring_base           = ring_base_q;
  assign ring_size           = ring_size_q;
  assign ring_restart_toggle = ring_restart_q;
  assign idle_flush_cycles   = idle_flush_q;
  assign holdoff             = holdoff_q;
  assign flush               = flush_q;
  assign drop_count_clear    = {8{drop_clear_q}} & (8'd1 << addr_q[4:2]);

  // RESPONSE OUTPUT
  // cfg_out_ready drives the load enable of the output registers, so a word
  // can leave in every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      out_second_q <= 1'b0;
      out_data_q   <= '0;
    end else if (out_valid_q) begin
      if (cfg_out_ready) begin
        if (out_second_q) begin
          out_valid_q  <= 1'b0;
          out_second_q <= 1'b0;
          out_data_q   <= '0;
        end else begin
          out_second_q <= 1'b1;
          out_data_q   <= result_q;
        end
      end
    end else if (state_q == S_RESPOND) begin
      out_valid_q  <= 1'b1;
      out_second_q <= 1'b0;
      out_data_q   <= {status_q, target_q, tag_q, 8'd0, addr_q};
    end
  end

  assign cfg_out_valid = out_valid_q & stream_reset_n;
  assign cfg_out_data  = out_data_q;

endmodule
