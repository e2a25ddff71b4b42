// Enables of the seventeen regional core clock gates.
module ltc_gate_control (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  pclk_rst_n,
  input  logic        mem_rst_n,
  input  logic [7:0]  link_seen,
  input  logic [7:0]  busy_seen,
  input  logic [7:0]  port_edge,
  input  logic [7:0]  port_enable,
  input  logic [8:0]  gate_force,
  input  logic [15:0] holdoff,
  input  logic [7:0]  access_pending,
  input  logic        merge_access,
  input  logic        merge_busy,
  output logic [7:0]  gate_port_enable,
  output logic [7:0]  gate_window_enable,
  output logic        gate_merge_enable
);

  localparam logic [4:0] RESET_HOLD = 5'd16;
  localparam logic [3:0] MERGE_HOLD = 4'd8;
  localparam logic [15:0] HOLDOFF_MIN = 16'd16;

  logic [7:0]  port_term;
  logic [7:0]  window_term;
  logic        merge_term;
  logic [15:0] holdoff_load;

  // A lone beat reaches the partition's busy only after the crossing's
  // pointer synchronizer has seen gated edges, so a shorter hold-off could
  // stop the gate in between and strand the beat.
  assign holdoff_load = (holdoff < HOLDOFF_MIN) ? HOLDOFF_MIN : holdoff;

  // Each enable register drives its gate with no logic between, and is
  // placed next to it.
  logic [7:0] enable_port_q;
  logic [7:0] enable_window_q;
  logic       enable_merge_q;

  // PORT AND WINDOW TERMS
  // link_seen and busy_seen arrive registered from the port's spine stage,
  // and port_edge is the spine's record of the gate passing an edge.
  for (genvar i = 0; i < 8; i++) begin : g_port
    logic        reset_n_sync;
    logic        enable_seen_q;
    logic        enable_changed;
    logic [4:0]  reset_count_q;
    logic [15:0] holdoff_count_q;
    logic        window_hold_q;
    logic        reset_term;
    logic        link_term;

    ltc_sync u_reset_sync (
      .clk (clk),
      .d   (pclk_rst_n[i]),
      .q   (reset_n_sync)
    );

    // A change of the port enable resets or restarts the partition's
    // crossing, so it counts as a reset here. Otherwise a port disabled
    // while its gate is off would never see its enable fall.
    always_ff @(posedge clk) begin
      enable_seen_q <= port_enable[i];
    end

    assign enable_changed = port_enable[i] ^ enable_seen_q;

    // reset, then 16 cycles after the last release
    always_ff @(posedge clk) begin
      if (rst || !reset_n_sync || enable_changed) begin
        reset_count_q <= RESET_HOLD;
      end else if (reset_count_q != '0) begin
        reset_count_q <= reset_count_q - 5'd1;
      end
    end

    // link activity hold-off
    always_ff @(posedge clk) begin
      if (rst) begin
        holdoff_count_q <= '0;
      end else if (link_seen[i]) begin
        holdoff_count_q <= holdoff_load;
      end else if (holdoff_count_q != '0) begin
        holdoff_count_q <= holdoff_count_q - 16'd1;
      end
    end

    assign reset_term = rst | !reset_n_sync | enable_changed | (reset_count_q != '0);
    assign link_term  = link_seen[i] | (holdoff_count_q != '0);

    assign port_term[i] = gate_force[i]
                        | (link_term & port_enable[i])
                        | busy_seen[i]
                        | access_pending[i]
                        | reset_term;

    // A lookup or write that the partition registers on a gated edge reaches
    // the SRAM two edges later and its read data register three edges later,
    // so the window passes the second and third edge after each edge of its
    // partition. Taking the edges from the spine keeps the far window gate
    // off the partition gate's enable register.
    always_ff @(posedge clk) begin
      window_hold_q <= port_edge[i];
    end

    assign window_term[i] = rst | port_edge[i] | window_hold_q;
  end

  // MERGE TERM
  logic       mem_reset_n_sync;
  logic [4:0] merge_reset_count_q;
  logic [3:0] merge_hold_count_q;
  logic       busy_any_q;
  logic       merge_activity;
  logic       merge_reset_term;

  ltc_sync u_mem_reset_sync (
    .clk (clk),
    .d   (mem_rst_n),
    .q   (mem_reset_n_sync)
  );

  always_ff @(posedge clk) begin
    if (rst || !mem_reset_n_sync) begin
      merge_reset_count_q <= RESET_HOLD;
    end else if (merge_reset_count_q != '0) begin
      merge_reset_count_q <= merge_reset_count_q - 5'd1;
    end
  end

  // The ports' busy levels come from across the die, so their OR is
  // registered before it meets the merge logic. Records still on the spine
  // reach the merge after the port that sent them went idle, so the merge
  // stays on eight cycles longer.
  always_ff @(posedge clk) begin
    busy_any_q <= |busy_seen;
  end

  assign merge_activity = (|port_enable) | busy_any_q | merge_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_hold_count_q <= '0;
    end else if (merge_activity) begin
      merge_hold_count_q <= MERGE_HOLD;
    end else if (merge_hold_count_q != '0) begin
      merge_hold_count_q <= merge_hold_count_q - 4'd1;
    end
  end

  assign merge_reset_term = rst | !mem_reset_n_sync | (merge_reset_count_q != '0);

  assign merge_term = gate_force[8]
                    | merge_activity
                    | (merge_hold_count_q != '0)
                    | merge_busy
                    | merge_reset_term;

  // ENABLE REGISTERS
  always_ff @(posedge clk) begin
    enable_port_q   <= port_term;
    enable_window_q <= window_term;
    enable_merge_q  <= merge_term;
  end

  assign gate_port_enable   = enable_port_q;
  assign gate_window_enable = enable_window_q;
  assign gate_merge_enable  = enable_merge_q;

endmodule
