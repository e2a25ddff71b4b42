// Crossing FIFO from the PCS clock to the core clock, reset as a unit from either side.
module ltc_port_fifo #(
  parameter int FIFO_DEPTH = 8
) (
  // PCS side
  input  logic         pclk,
  input  logic         pclk_rst,
  input  logic [127:0] pcs_data,
  input  logic         pcs_valid,
  input  logic         pcs_block,
  input  logic [1:0]   pcs_sync,
  output logic         link_active,

  // core side
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         port_enable,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic         rd_os,
  output logic         rd_block,
  output logic         rd_sync_error,
  output logic         rd_down,        // read side stopped by a reset of either side or a disable
  output logic         rd_link_reset,  // pclk side reset, as seen on the core side
  output logic         fifo_busy
);

  function automatic int bits_for(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  // Pointers count over twice the depth. They use the middle 2*FIFO_DEPTH codes of the reflected
  // Gray code, which are symmetric about its midpoint, so the wrap also changes a single bit.
  localparam int POINTER_COUNT = 2 * FIFO_DEPTH;
  localparam int POINTER_WIDTH = bits_for(POINTER_COUNT);
  localparam int GRAY_OFFSET = (1 << (POINTER_WIDTH - 1)) - FIFO_DEPTH;
  localparam int ENTRY_WIDTH = 131;

  localparam logic [POINTER_WIDTH-1:0] POINTER_LAST = POINTER_WIDTH'(POINTER_COUNT - 1);
  localparam logic [POINTER_WIDTH-1:0] POINTER_HALF = POINTER_WIDTH'(FIFO_DEPTH);

  function automatic logic [POINTER_WIDTH-1:0] gray_of(input logic [POINTER_WIDTH-1:0] position);
    logic [POINTER_WIDTH-1:0] code;
    code = position + POINTER_WIDTH'(GRAY_OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] pointer_step(input logic [POINTER_WIDTH-1:0] position);
    return (position == POINTER_LAST) ? '0 : position + 1'b1;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] pointer_opposite(input logic [POINTER_WIDTH-1:0] position);
    return (position >= POINTER_HALF) ? position - POINTER_HALF : position + POINTER_HALF;
  endfunction

  logic [ENTRY_WIDTH-1:0] storage_q [FIFO_DEPTH];

  // Write side state
  logic                     in_valid_q;
  logic [127:0]             in_data_q;
  logic                     in_block_q;
  logic [1:0]               in_sync_q;
  logic                     write_request_q;
  logic                     write_release_q;
  logic                     write_ack_q;
  logic                     write_zero_q;
  logic                     write_settled_q;
  logic                     write_os_run_q;
  logic [POINTER_WIDTH-1:0] write_position_q;
  logic [FIFO_DEPTH-1:0]    write_select_q;     // one-hot storage entry
  logic [POINTER_WIDTH-1:0] write_gray_q;
  logic [POINTER_WIDTH-1:0] write_full_gray_q;  // Gray code of the write pointer plus the depth

  // Read side state
  logic                     read_request_q;
  logic                     read_release_q;
  logic                     read_ack_q;
  logic                     read_ready_q;
  logic                     read_zero_q;
  logic                     read_settled_q;
  logic [POINTER_WIDTH-1:0] read_position_q;
  logic [FIFO_DEPTH-1:0]    read_select_q;      // one-hot storage entry
  logic [POINTER_WIDTH-1:0] read_gray_q;
  logic                     rd_valid_q;
  logic [ENTRY_WIDTH-1:0]   rd_entry_q;
  logic                     rd_down_q;
  logic                     busy_q;

  // Each side as seen from the other
  logic                     write_sees_request;
  logic                     write_sees_ack;
  logic                     write_sees_ready;
  logic [POINTER_WIDTH-1:0] write_sees_gray;
  logic                     read_sees_request;
  logic                     read_sees_ack;
  logic [POINTER_WIDTH-1:0] read_sees_gray;

  // =========================================================================
  // WRITE SIDE (pclk)
  // =========================================================================

  // PCS input registers
  always_ff @(posedge pclk) begin
    if (pclk_rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= pcs_valid;
    end
  end

  always_ff @(posedge pclk) begin
    in_data_q <= pcs_data;
    in_block_q <= pcs_block;
    in_sync_q <= pcs_sync;
  end

  assign link_active = in_valid_q;

  // Read side handshake and pointer into pclk
  ltc_sync u_sync_read_request (
    .clk (pclk),
    .d   (read_request_q),
    .q   (write_sees_request)
  );

  ltc_sync u_sync_read_ack (
    .clk (pclk),
    .d   (read_ack_q),
    .q   (write_sees_ack)
  );

  ltc_sync u_sync_read_ready (
    .clk (pclk),
    .d   (read_ready_q),
    .q   (write_sees_ready)
  );

  ltc_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_read_pointer (
    .clk (pclk),
    .d   (read_gray_q),
    .q   (write_sees_gray)
  );

  // Write control
  logic write_up;
  logic write_clear;
  logic write_full;
  logic write_is_os;
  logic write_beat;

  assign write_up = ~write_request_q & ~write_release_q & ~pclk_rst & ~write_sees_request & ~write_ack_q & write_sees_ready;
  assign write_clear = (write_request_q & write_sees_ack) | write_sees_request;
  assign write_full = write_full_gray_q == write_sees_gray;
  assign write_is_os = in_sync_q == 2'b01;
  assign write_beat = in_valid_q & write_up & ~write_full & ~(write_is_os & write_os_run_q);

  // Ordered-set run; a marker lost to a full FIFO is retried on the next beat of the run
  always_ff @(posedge pclk) begin
    if (!write_up) begin
      write_os_run_q <= 1'b0;
    end else if (in_valid_q) begin
      write_os_run_q <= write_is_os & (write_os_run_q | ~write_full);
    end
  end

  // Storage
  always_ff @(posedge pclk) begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (write_beat && write_select_q[entry]) begin
        storage_q[entry] <= {in_sync_q, in_block_q, in_data_q};
      end
    end
  end

  // Write pointer, held in reset and cleared by the handshake
  logic [POINTER_WIDTH-1:0] write_position_next;

  assign write_position_next = pointer_step(write_position_q);

  always_ff @(posedge pclk) begin
    if (write_clear) begin
      write_position_q <= '0;
      write_select_q <= FIFO_DEPTH'(1);
      write_gray_q <= gray_of('0);
      write_full_gray_q <= gray_of(POINTER_HALF);
    end else if (write_beat) begin
      write_position_q <= write_position_next;
      write_select_q <= {write_select_q[FIFO_DEPTH-2:0], write_select_q[FIFO_DEPTH-1]};
      write_gray_q <= gray_of(write_position_next);
      write_full_gray_q <= gray_of(pointer_opposite(write_position_next));
    end
  end

  // Settled: the pointer has not changed for two edges, so the read side has its cleared value
  // before it can see a request or acknowledge change that follows.
  always_ff @(posedge pclk) begin
    if (write_clear) begin
      write_zero_q <= 1'b1;
    end else if (write_beat) begin
      write_zero_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_rst) begin
      write_settled_q <= 1'b0;
    end else begin
      write_settled_q <= write_zero_q & ~write_beat;
    end
  end

  // Reset handshake: request while in reset, release once acknowledged, then wait for the
  // acknowledge to fall before running or requesting again. A side in reset never
  // acknowledges, so from any power-on state each side soon sees a low acknowledge and requests.
  always_ff @(posedge pclk) begin
    if (pclk_rst) begin
      write_request_q <= ~(write_release_q & write_sees_ack);
      write_release_q <= write_release_q & write_sees_ack;
    end else if (write_release_q) begin
      write_request_q <= 1'b0;
      write_release_q <= write_sees_ack;
    end else if (write_request_q && write_sees_ack && write_settled_q) begin
      write_request_q <= 1'b0;
      write_release_q <= 1'b1;
    end
  end

  // Acknowledge a read side request out of reset, with this side's pointer cleared and settled
  always_ff @(posedge pclk) begin
    if (pclk_rst) begin
      write_ack_q <= 1'b0;
    end else begin
      write_ack_q <= write_sees_request & write_settled_q;
    end
  end

  // =========================================================================
  // READ SIDE (core_clk)
  // =========================================================================

  // Write side handshake and pointer into core_clk
  ltc_sync u_sync_write_request (
    .clk (core_clk),
    .d   (write_request_q),
    .q   (read_sees_request)
  );

  ltc_sync u_sync_write_ack (
    .clk (core_clk),
    .d   (write_ack_q),
    .q   (read_sees_ack)
  );

  ltc_sync #(
    .WIDTH (POINTER_WIDTH)
  ) u_sync_write_pointer (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (read_sees_gray)
  );

  // Read control
  logic read_reset;
  logic read_up;
  logic read_clear;
  logic read_empty;
  logic read_pop;
  logic read_parked;

  assign read_reset = core_rst | ~port_enable;
  assign read_up = ~read_request_q & ~read_release_q & ~read_reset & ~read_sees_request & ~read_ack_q;
  assign read_clear = (read_request_q & read_sees_ack) | read_sees_request;
  assign read_empty = read_sees_gray == read_gray_q;
  assign read_pop = read_up & ~read_empty;

  // Held in reset or disabled with the handshake complete: nothing to do until a local change
  assign read_parked = read_request_q & ~read_release_q & read_reset & read_sees_ack & read_settled_q & ~read_sees_request & ~read_ack_q;

  // Read pointer, held in reset and cleared by the handshake
  logic [POINTER_WIDTH-1:0] read_position_next;

  assign read_position_next = pointer_step(read_position_q);

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_position_q <= '0;
      read_select_q <= FIFO_DEPTH'(1);
      read_gray_q <= gray_of('0);
    end else if (read_pop) begin
      read_position_q <= read_position_next;
      read_select_q <= {read_select_q[FIFO_DEPTH-2:0], read_select_q[FIFO_DEPTH-1]};
      read_gray_q <= gray_of(read_position_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_clear) begin
      read_zero_q <= 1'b1;
    end else if (read_pop) begin
      read_zero_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_settled_q <= 1'b0;
    end else begin
      read_settled_q <= read_zero_q & ~read_pop;
    end
  end

  // Reset handshake, as on the write side. A disable stops the side like a reset, but the side
  // still acknowledges, so that a pclk reset of a disabled port completes.
  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      read_request_q <= ~(read_release_q & read_sees_ack);
      read_release_q <= read_release_q & read_sees_ack;
    end else if (read_release_q) begin
      read_request_q <= 1'b0;
      read_release_q <= read_sees_ack;
    end else if (read_request_q && read_sees_ack && read_settled_q) begin
      read_request_q <= 1'b0;
      read_release_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_ack_q <= 1'b0;
    end else begin
      read_ack_q <= read_sees_request & read_settled_q;
    end
  end

  // The write side starts only after the read side runs, so the first beats never wait on
  // a read side that is still finishing its handshake.
  always_ff @(posedge core_clk) begin
    read_ready_q <= read_up;
  end

  // Read registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= read_pop;
    end
  end

  logic [ENTRY_WIDTH-1:0] read_entry;

  always_comb begin
    read_entry = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      read_entry = read_entry | (storage_q[entry] & {ENTRY_WIDTH{read_select_q[entry]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_pop) begin
      rd_entry_q <= read_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    rd_down_q <= ~read_up;
    busy_q <= ~read_empty | ~(read_up | read_parked);
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = rd_entry_q[127:0];
  assign rd_block = rd_entry_q[128];
  assign rd_os = rd_entry_q[130:129] == 2'b01;
  assign rd_sync_error = rd_entry_q[130] == rd_entry_q[129];
  assign rd_down = rd_down_q;
  assign rd_link_reset = read_sees_request;
  assign fifo_busy = busy_q;

endmodule
