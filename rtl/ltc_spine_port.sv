// Spine registers above one partition, on the free core clock.
module ltc_spine_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_gate_enable,

  // PARTITION
  input  logic         link_active,
  input  logic         busy,
  input  logic         win_lookup_valid,
  input  logic [7:0]   win_lookup_seq,
  input  logic         win_write_valid,
  input  logic [7:0]   win_write_seq,
  input  logic [63:0]  win_write_data,
  output logic [63:0]  win_read_data,
  input  logic [1:0]   rec_valid,
  input  logic [255:0] rec_data,
  output logic [16:0]  rec_drop_number,
  output logic [47:0]  ts_value,
  input  logic         ack_out_valid,
  input  logic [11:0]  ack_out_seq,
  output logic         reg_port_enable,
  output logic         reg_fold_enable,
  output logic         reg_req,
  output logic         reg_write,
  output logic [7:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,

  // WINDOW BANK
  output logic [1:0]   bank_read_enable,
  output logic [6:0]   bank_read_index,
  output logic [1:0]   bank_write_enable,
  output logic [6:0]   bank_write_index,
  output logic [63:0]  bank_write_data,
  input  logic [63:0]  bank_read_data,

  // MERGE
  output logic [1:0]   merge_valid,
  output logic [255:0] merge_data,
  output logic [31:0]  merge_lost,
  input  logic [16:0]  merge_drop_number,

  // GATE CONTROL
  output logic         link_seen,
  output logic         busy_seen,
  output logic         port_edge,

  // TIMESTAMP AND PARTNER
  input  logic [47:0]  timestamp,
  output logic         ack_valid,
  output logic [11:0]  ack_seq,

  // DECODER
  input  logic         port_enable,
  input  logic         fold_enable,
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [7:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata
);

  logic         port_edge_q;
  logic         lookup_taken;
  logic         write_taken;
  logic [1:0]   record_taken;
  logic [1:0]   read_enable_q;
  logic [6:0]   read_index_q;
  logic [1:0]   write_enable_q;
  logic [6:0]   write_index_q;
  logic [63:0]  write_data_q;
  logic [63:0]  read_data_q;
  logic         busy_q;
  logic [1:0]   stage1_valid_q;
  logic [255:0] stage1_data_q;
  logic [1:0]   stage2_valid_q;
  logic [255:0] stage2_data_q;
  logic [31:0]  stage2_lost_q;
  logic [16:0]  drop_number_q;
  logic [47:0]  timestamp_q;
  logic         ack_valid_q;
  logic [11:0]  ack_seq_q;
  logic         port_enable_q;
  logic         fold_enable_q;
  logic         req_q;
  logic         write_q;
  logic [7:0]   addr_q;
  logic [31:0]  wdata_q;
  logic         ack_q;
  logic [31:0]  rdata_q;

  // PARTITION EDGE
  // A gated partition holds its last outputs, and the spine runs on. A valid
  // is taken only in the cycle after a gated edge of the partition, so it is
  // taken once. The gate passes an edge when its enable register was set
  // one cycle before.
  always_ff @(posedge clk) begin
    port_edge_q <= port_gate_enable;
  end

  assign lookup_taken = win_lookup_valid & port_edge_q;
  assign write_taken  = win_write_valid & port_edge_q;
  assign record_taken = rec_valid & {2{port_edge_q}};

  // GATE TERMS
  // Link activity is synchronized and busy registered here, above the pins,
  // so that only registered levels cross the die to the gate control.
  ltc_sync u_link_sync (
    .clk (clk),
    .d   (link_active),
    .q   (link_seen)
  );

  always_ff @(posedge clk) begin
    busy_q <= busy;
  end

  assign busy_seen = busy_q;
  assign port_edge = port_edge_q;

  // WINDOW ACCESS (edge 1)
  // The bank is decoded here, on the short hop from the partition pins,
  // so that the long hop to the SRAM pins has no logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q  <= '0;
      write_enable_q <= '0;
    end else begin
      read_enable_q  <= {lookup_taken & win_lookup_seq[0], lookup_taken & ~win_lookup_seq[0]};
      write_enable_q <= {write_taken & win_write_seq[0], write_taken & ~win_write_seq[0]};
    end
  end

  always_ff @(posedge clk) begin
    read_index_q  <= win_lookup_seq[7:1];
    write_index_q <= win_write_seq[7:1];
    write_data_q  <= win_write_data;
  end

  assign bank_read_enable  = read_enable_q;
  assign bank_read_index   = read_index_q;
  assign bank_write_enable = write_enable_q;
  assign bank_write_index  = write_index_q;
  assign bank_write_data   = write_data_q;

  // WINDOW READ DATA (edge 4)
  always_ff @(posedge clk) begin
    read_data_q <= bank_read_data;
  end

  assign win_read_data = read_data_q;

  // RECORDS TO THE MERGE
  // The first stage sits above the pins. The second is the merge's input
  // register, which the placer puts beside the merge, because the merge's
  // accept logic leaves no time for the hop along the spine.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid_q <= '0;
      stage2_valid_q <= '0;
    end else begin
      stage1_valid_q <= record_taken;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  // Kind bit 3 and flag bits 7:6 are zero in every record, and the partition ties them
  // off, so they are not carried: registers on tied pins would have no timing arc.
  localparam logic [127:0] RECORD_BITS_USED = ~((128'd1 << 127) | (128'd1 << 103) | (128'd1 << 102));

  always_ff @(posedge clk) begin
    stage1_data_q <= rec_data & {RECORD_BITS_USED, RECORD_BITS_USED};
    stage2_data_q <= stage1_data_q;
  end

  // The merge counts a loss marker of the partition's own record FIFO as
  // the records it stands for, and any other record as one. Each record's
  // count is formed here and registered with it, so that the merge's loss
  // sums start from registers.
  logic [1:0] own_loss;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      own_loss[s] = (stage1_data_q[128*s+124 +: 3] == 3'd6) && (stage1_data_q[128*s+96 +: 6] == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      stage2_lost_q[16*s +: 16] <= own_loss[s] ? stage1_data_q[128*s +: 16] : 16'd1;
    end
  end

  assign merge_valid = stage2_valid_q;
  assign merge_data  = stage2_data_q;
  assign merge_lost  = stage2_lost_q;

  // LEVELS TO THE PARTITION
  always_ff @(posedge clk) begin
    if (rst) begin
      port_enable_q <= 1'b0;
      fold_enable_q <= 1'b1;
      ack_valid_q   <= 1'b0;
    end else begin
      port_enable_q <= port_enable;
      fold_enable_q <= fold_enable;
      ack_valid_q   <= ack_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    drop_number_q <= merge_drop_number;
    timestamp_q   <= timestamp;
    ack_seq_q     <= ack_out_seq;
  end

  assign rec_drop_number = drop_number_q;
  assign ts_value        = timestamp_q;
  assign reg_port_enable = port_enable_q;
  assign reg_fold_enable = fold_enable_q;
  assign ack_valid       = ack_valid_q;
  assign ack_seq         = ack_seq_q;

  // REGISTER BUS
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_q <= bus_req;
      ack_q <= reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= bus_write;
    addr_q  <= bus_addr;
    wdata_q <= bus_wdata;
    rdata_q <= reg_rdata;
  end

  assign reg_req   = req_q;
  assign reg_write = write_q;
  assign reg_addr  = addr_q;
  assign reg_wdata = wdata_q;
  assign bus_ack   = ack_q;

  // Read data is zero unless this port has the request, so the decoder
  // can OR the eight ports' data without a select.
  assign bus_rdata = rdata_q & {32{req_q}};

endmodule
