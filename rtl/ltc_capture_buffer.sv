// Two-clock capture buffer of 64 words of 512 bits between the merge and the AXI4 writer.
module ltc_capture_buffer (
  // WRITE SIDE, merge gate clock
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   write_lanes,
  input  logic [511:0] write_data,
  output logic         write_room,
  output logic         write_discard,
  output logic         write_discard_next,
  output logic         write_busy,
  input  logic         write_flush_toggle,

  // READ SIDE, mem_clk
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         read_enable,
  output logic [511:0] read_data,
  output logic [6:0]   read_count,
  output logic         read_available,
  output logic         read_flush,
  output logic         read_discard
);

  localparam int LANES = 4;

  // Room comes from a pointer one cycle old, and a merge decision made while
  // it is high is written two cycles later, so up to three rows can still
  // be completed and one more opened. One more is kept spare.
  localparam logic [6:0] ROOM_WORDS = 7'd5;

  // Cycles between seeing the read side's reset and acknowledging it, so
  // that every word already on the way from the merge has arrived.
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  // Reset handshake states of each side
  localparam logic [2:0] STATE_RUN     = 3'd0;
  localparam logic [2:0] STATE_WAIT    = 3'd1;
  localparam logic [2:0] STATE_REQUEST = 3'd2;
  localparam logic [2:0] STATE_HOLD    = 3'd3;
  localparam logic [2:0] STATE_RELEASE = 3'd4;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    for (int i = 0; i < 7; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [6:0] binary_to_gray(input logic [6:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  // WRITE SIDE RESET AND HANDSHAKE
  // Each side asks the other to clear with a request level and answers the
  // other's request with an acknowledge level, both through ltc_sync. A side
  // freezes its pointer at once, clears it only when the other side has
  // acknowledged, and moves again only when both requests and both
  // acknowledges have fallen. A side waits for the other's old acknowledge
  // to fall before it raises a new request, so it never clears on a stale one.
  // A side in reset never acknowledges, so from any power-on state each side
  // soon sees a low acknowledge and its reset takes it to the request.
  logic       core_rst_sync_n;
  logic       write_rst;
  logic [2:0] write_state_q;
  logic       write_request;
  logic       write_ack_q;
  logic       write_ack_next;
  logic [2:0] write_drain_q;
  logic       write_peer_request;
  logic       write_peer_ack;
  logic       write_running;
  logic       write_clear;

  // read side's levels, seen on the write side
  logic       read_request;
  logic       read_ack_q;
  logic [6:0] read_ptr_gray_q;

  ltc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  assign write_rst = ~core_rst_sync_n;

  ltc_sync u_write_peer_request (
    .clk (core_clk),
    .d   (read_request),
    .q   (write_peer_request)
  );

  ltc_sync u_write_peer_ack (
    .clk (core_clk),
    .d   (read_ack_q),
    .q   (write_peer_ack)
  );

  always_ff @(posedge core_clk) begin
    if (write_rst) begin
      if (!write_peer_ack) begin
        write_state_q <= STATE_REQUEST;
      end else if (write_request) begin
        write_state_q <= STATE_HOLD;
      end else begin
        write_state_q <= STATE_WAIT;
      end
    end else begin
      case (write_state_q)
        STATE_RUN: begin
          write_state_q <= STATE_RUN;
        end
        STATE_WAIT: begin
          if (!write_peer_ack) begin
            write_state_q <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (write_peer_ack) begin
            write_state_q <= STATE_HOLD;
          end
        end
        STATE_HOLD: begin
          write_state_q <= STATE_RELEASE;
        end
        STATE_RELEASE: begin
          if (!write_peer_ack) begin
            write_state_q <= STATE_RUN;
          end
        end
        default: begin
          write_state_q <= STATE_WAIT;
        end
      endcase
    end
  end

  // The merge takes the acknowledge's next state too, and registers its
  // discard terms from it.
  assign write_ack_next = ~write_rst & write_peer_request & (write_ack_q | (write_drain_q == DRAIN_CYCLES));

  always_ff @(posedge core_clk) begin
    write_ack_q <= write_ack_next;
    if (write_rst || !write_peer_request) begin
      write_drain_q <= '0;
    end else if (!write_ack_q && write_drain_q != DRAIN_CYCLES) begin
      write_drain_q <= write_drain_q + 3'd1;
    end
  end

  assign write_request = (write_state_q == STATE_REQUEST) | (write_state_q == STATE_HOLD);
  assign write_running = (write_state_q == STATE_RUN) & ~write_rst & ~write_ack_q & ~write_peer_request;
  assign write_clear   = ((write_state_q == STATE_REQUEST) & write_peer_ack)
                       | (write_state_q == STATE_HOLD)
                       | (write_peer_request & (write_drain_q == DRAIN_CYCLES))
                       | write_ack_q;

  // LANE ROWS AND WRITE POINTER
  // The merge writes each lane at its own row, in lane order, so a row is
  // complete when its lane 3 is written. The write pointer counts complete
  // rows and addresses lane 3, and lanes 0 to 2 keep their own rows.
  logic [LANES-1:0]      lane_enable;
  logic [LANES-2:0][5:0] lane_row_q;
  logic [6:0]            write_ptr_q;
  logic [6:0]            write_ptr_gray_q;
  logic [6:0]            write_peer_gray;
  logic [6:0]            write_peer_ptr_q;
  logic [6:0]            write_used;
  logic                  write_room_q;
  logic                  write_flush_q;

  assign lane_enable = write_lanes & {LANES{write_running}};

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES - 1; l++) begin
      if (write_clear) begin
        lane_row_q[l] <= '0;
      end else if (lane_enable[l]) begin
        lane_row_q[l] <= lane_row_q[l] + 6'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_clear) begin
      write_ptr_q      <= '0;
      write_ptr_gray_q <= '0;
    end else if (lane_enable[LANES-1]) begin
      write_ptr_q      <= write_ptr_q + 7'd1;
      write_ptr_gray_q <= binary_to_gray(write_ptr_q + 7'd1);
    end
  end

  ltc_sync #(.WIDTH(7)) u_write_peer_ptr (
    .clk (core_clk),
    .d   (read_ptr_gray_q),
    .q   (write_peer_gray)
  );

  always_ff @(posedge core_clk) begin
    write_peer_ptr_q <= gray_to_binary(write_peer_gray);
  end

  assign write_used = write_ptr_q - write_peer_ptr_q;

  always_ff @(posedge core_clk) begin
    if (write_rst) begin
      write_room_q  <= 1'b0;
      write_flush_q <= 1'b0;
    end else begin
      write_room_q  <= write_running & (write_used <= 7'd64 - ROOM_WORDS);
      write_flush_q <= write_flush_toggle;
    end
  end

  assign write_room    = write_room_q;
  assign write_discard = write_ack_q;
  assign write_busy    = (write_state_q != STATE_RUN) | write_ack_q | write_peer_request
                       | (write_used != 7'd0) | (write_flush_q != write_flush_toggle);

  assign write_discard_next = write_ack_next;

  // SRAM SLICES
  // Slices 2l and 2l+1 hold lane l.
  logic [6:0]            read_ptr_q;
  logic [5:0]            read_address_q;
  logic                  read_sram_enable;
  logic [LANES-1:0][5:0] lane_address;

  assign lane_address = {write_ptr_q[5:0], lane_row_q};

  for (genvar i = 0; i < 2 * LANES; i++) begin : g_slice
    ltc_sram_crossing u_slice (
      .write_clk     (core_clk),
      .write_enable  (lane_enable[i / 2]),
      .write_address (lane_address[i / 2]),
      .write_data    (write_data[64*i +: 64]),
      .read_clk      (mem_clk),
      .read_enable   (read_sram_enable),
      .read_address  (read_address_q),
      .read_data     (read_data[64*i +: 64])
    );
  end

  // READ SIDE RESET AND HANDSHAKE
  logic       mem_rst_sync_n;
  logic       read_rst;
  logic [2:0] read_state_q;
  logic       read_peer_request;
  logic       read_peer_ack;
  logic       read_running;
  logic       read_clear;

  ltc_reset_sync u_mem_reset (
    .clk       (mem_clk),
    .rst_n_in  (mem_rst_n),
    .rst_n_out (mem_rst_sync_n)
  );

  assign read_rst = ~mem_rst_sync_n;

  ltc_sync u_read_peer_request (
    .clk (mem_clk),
    .d   (write_request),
    .q   (read_peer_request)
  );

  ltc_sync u_read_peer_ack (
    .clk (mem_clk),
    .d   (write_ack_q),
    .q   (read_peer_ack)
  );

  always_ff @(posedge mem_clk) begin
    if (read_rst) begin
      if (!read_peer_ack) begin
        read_state_q <= STATE_REQUEST;
      end else if (read_request) begin
        read_state_q <= STATE_HOLD;
      end else begin
        read_state_q <= STATE_WAIT;
      end
    end else begin
      case (read_state_q)
        STATE_RUN: begin
          read_state_q <= STATE_RUN;
        end
        STATE_WAIT: begin
          if (!read_peer_ack) begin
            read_state_q <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          if (read_peer_ack) begin
            read_state_q <= STATE_HOLD;
          end
        end
        STATE_HOLD: begin
          read_state_q <= STATE_RELEASE;
        end
        STATE_RELEASE: begin
          if (!read_peer_ack) begin
            read_state_q <= STATE_RUN;
          end
        end
        default: begin
          read_state_q <= STATE_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge mem_clk) begin
    if (read_rst) begin
      read_ack_q <= 1'b0;
    end else begin
      read_ack_q <= read_peer_request;
    end
  end

  assign read_request = (read_state_q == STATE_REQUEST) | (read_state_q == STATE_HOLD);
  assign read_running = (read_state_q == STATE_RUN) & ~read_rst & ~read_ack_q & ~read_peer_request;
  assign read_clear   = ((read_state_q == STATE_REQUEST) & read_peer_ack)
                      | (read_state_q == STATE_HOLD)
                      | read_peer_request
                      | read_ack_q;

  // READ POINTER AND COUNT
  // The read enable follows axi_wready within the cycle, so it only selects
  // between registers: the pointer and its successor. The Gray copy for the
  // write side follows a cycle later, which only delays the room it sees.
  // The count is formed from registers alone and already leaves out every
  // read issued.
  logic [6:0] read_next_q;
  logic [6:0] read_after_next;
  logic [6:0] read_peer_gray;
  logic [6:0] read_peer_ptr_q;

  assign read_sram_enable = read_enable & read_running;
  assign read_after_next  = read_next_q + 7'd1;

  always_ff @(posedge mem_clk) begin
    if (read_clear) begin
      read_ptr_q  <= '0;
      read_next_q <= 7'd1;
    end else if (read_sram_enable) begin
      read_ptr_q  <= read_next_q;
      read_next_q <= read_after_next;
    end
  end

  always_ff @(posedge mem_clk) begin
    if (read_clear) begin
      read_ptr_gray_q <= '0;
    end else begin
      read_ptr_gray_q <= binary_to_gray(read_ptr_q);
    end
  end

  // The address pins of the eight SRAMs take their own copy of the pointer,
  // kept apart from the pointer logic, because they load it heavily.
  (* keep *) always_ff @(posedge mem_clk) begin
    if (read_clear) begin
      read_address_q <= '0;
    end else if (read_sram_enable) begin
      read_address_q <= read_next_q[5:0];
    end
  end

  ltc_sync #(.WIDTH(7)) u_read_peer_ptr (
    .clk (mem_clk),
    .d   (write_ptr_gray_q),
    .q   (read_peer_gray)
  );

  always_ff @(posedge mem_clk) begin
    read_peer_ptr_q <= gray_to_binary(read_peer_gray);
  end

  assign read_count     = read_running ? read_peer_ptr_q - read_ptr_q : 7'd0;
  assign read_available = read_running & (read_peer_ptr_q != read_ptr_q);
  assign read_discard = read_peer_request | read_ack_q;

  // FLUSH FORWARDING
  // The merge changes its toggle on the edge that writes the padded word,
  // and the write side registers it one edge later. With one stage more
  // than the pointer's synchronizer, the toggle is seen here no earlier than
  // the pointer, and two registers later so is the count that includes the
  // padded word.
  logic flush_sync;
  logic flush_seen_q;
  logic flush_last_q;
  logic read_flush_q;

  ltc_sync #(.STAGES(3)) u_read_flush (
    .clk (mem_clk),
    .d   (write_flush_q),
    .q   (flush_sync)
  );

  always_ff @(posedge mem_clk) begin
    flush_seen_q <= flush_sync;
    flush_last_q <= flush_seen_q;
    read_flush_q <= read_running & (flush_seen_q ^ flush_last_q);
  end

  assign read_flush = read_flush_q;

endmodule
