// Lyndhurst-LTC block: eight capture partitions around the shared top logic.
module ltc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [47:0]  scan_in_top,
  output logic [47:0]  scan_out_top,

  // CONFIGURATION STREAM
  input  logic         cfg_in_valid,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic [31:0]  cfg_out_data,
  input  logic         cfg_out_ready,

  // PCS PORTS
  input  logic         pclk0,
  input  logic         pclk0_rst_n,
  input  logic [127:0] pcs0_data,
  input  logic         pcs0_valid,
  input  logic         pcs0_block,
  input  logic [1:0]   pcs0_sync,
  input  logic [31:0]  scan_in_port0,
  output logic [31:0]  scan_out_port0,
  input  logic         pclk1,
  input  logic         pclk1_rst_n,
  input  logic [127:0] pcs1_data,
  input  logic         pcs1_valid,
  input  logic         pcs1_block,
  input  logic [1:0]   pcs1_sync,
  input  logic [31:0]  scan_in_port1,
  output logic [31:0]  scan_out_port1,
  input  logic         pclk2,
  input  logic         pclk2_rst_n,
  input  logic [127:0] pcs2_data,
  input  logic         pcs2_valid,
  input  logic         pcs2_block,
  input  logic [1:0]   pcs2_sync,
  input  logic [31:0]  scan_in_port2,
  output logic [31:0]  scan_out_port2,
  input  logic         pclk3,
  input  logic         pclk3_rst_n,
  input  logic [127:0] pcs3_data,
  input  logic         pcs3_valid,
  input  logic         pcs3_block,
  input  logic [1:0]   pcs3_sync,
  input  logic [31:0]  scan_in_port3,
  output logic [31:0]  scan_out_port3,
  input  logic         pclk4,
  input  logic         pclk4_rst_n,
  input  logic [127:0] pcs4_data,
  input  logic         pcs4_valid,
  input  logic         pcs4_block,
  input  logic [1:0]   pcs4_sync,
  input  logic [31:0]  scan_in_port4,
  output logic [31:0]  scan_out_port4,
  input  logic         pclk5,
  input  logic         pclk5_rst_n,
  input  logic [127:0] pcs5_data,
  input  logic         pcs5_valid,
  input  logic         pcs5_block,
  input  logic [1:0]   pcs5_sync,
  input  logic [31:0]  scan_in_port5,
  output logic [31:0]  scan_out_port5,
  input  logic         pclk6,
  input  logic         pclk6_rst_n,
  input  logic [127:0] pcs6_data,
  input  logic         pcs6_valid,
  input  logic         pcs6_block,
  input  logic [1:0]   pcs6_sync,
  input  logic [31:0]  scan_in_port6,
  output logic [31:0]  scan_out_port6,
  input  logic         pclk7,
  input  logic         pclk7_rst_n,
  input  logic [127:0] pcs7_data,
  input  logic         pcs7_valid,
  input  logic         pcs7_block,
  input  logic [1:0]   pcs7_sync,
  input  logic [31:0]  scan_in_port7,
  output logic [31:0]  scan_out_port7,

  // CAPTURE MEMORY
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  output logic         axi_awvalid,
  output logic [3:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  input  logic         axi_awready,
  output logic         axi_wvalid,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_bready
);

  // CLOCK ROOTS AND CORE RESET
  logic core_root;
  logic mem_root;
  logic core_rst_n_sync;
  logic core_rst;
  logic stream_rst_n_sync;

  ltc_clock_mux u_mux_core (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_root)
  );

  ltc_clock_mux u_mux_mem (
    .clk_func  (mem_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mem_root)
  );

  ltc_reset_sync u_core_reset_sync (
    .clk       (core_root),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync;

  // The configuration stream's ready and valid are gated by a synchronizer
  // of their own beside the stream pins, off the core reset tree.
  ltc_reset_sync u_stream_reset_sync (
    .clk       (core_root),
    .rst_n_in  (core_rst_n),
    .rst_n_out (stream_rst_n_sync)
  );

  // PER-PORT NETS
  logic [7:0]   pclk_root;
  logic [7:0]   port_clk;
  logic [7:0]   window_clk;
  logic [7:0]   link_active;
  logic [7:0]   port_busy;
  logic [7:0]   link_seen;
  logic [7:0]   busy_seen;
  logic [7:0]   port_edge;
  logic [7:0]   lookup_valid;
  logic [7:0]   lookup_seq [8];
  logic [7:0]   write_valid;
  logic [7:0]   write_seq [8];
  logic [63:0]  write_data [8];
  logic [63:0]  read_data [8];
  logic [1:0]   rec_valid [8];
  logic [255:0] rec_data [8];
  logic [16:0]  drop_number [8];
  logic [47:0]  ts_value [8];
  logic [7:0]   ack_out_valid;
  logic [11:0]  ack_out_seq [8];
  logic [7:0]   ack_valid;
  logic [11:0]  ack_seq [8];
  logic [7:0]   reg_port_enable;
  logic [7:0]   reg_fold_enable;
  logic [7:0]   reg_req;
  logic [7:0]   reg_write;
  logic [7:0]   reg_addr [8];
  logic [31:0]  reg_wdata [8];
  logic [7:0]   reg_ack;
  logic [31:0]  reg_rdata [8];
  logic [1:0]   bank_read_enable [8];
  logic [6:0]   bank_read_index [8];
  logic [1:0]   bank_write_enable [8];
  logic [6:0]   bank_write_index [8];
  logic [63:0]  bank_write_data [8];
  logic [63:0]  bank_read_data [8];
  logic [1:0]   merge_valid [8];
  logic [255:0] merge_data [8];
  logic [31:0]  merge_lost [8];

  // SHARED NETS
  logic [47:0]   timestamp;
  logic [7:0]    gate_port_enable;
  logic [7:0]    gate_window_enable;
  logic          gate_merge_enable;
  logic          merge_clk;
  logic [7:0]    port_enable;
  logic [8:0]    gate_force;
  logic          fold_enable;
  logic [39:10]  ring_base;
  logic [15:0]   ring_size;
  logic          ring_restart_toggle;
  logic [15:0]   idle_flush_cycles;
  logic [15:0]   holdoff;
  logic          flush;
  logic [7:0]    drop_count_clear;
  logic [7:0]    access_pending;
  logic          merge_access;
  logic [7:0]    bus_req;
  logic          bus_write;
  logic [7:0]    bus_addr;
  logic [31:0]   bus_wdata;
  logic [7:0]    bus_ack;
  logic [255:0]  bus_rdata;
  logic [15:0]   merge_in_valid;
  logic [2047:0] merge_in_data;
  logic [255:0]  merge_in_lost;
  logic [135:0]  merge_drop_number;
  logic [255:0]  merge_drop_count;
  logic          merge_busy;
  logic [3:0]    word_lanes;
  logic [511:0]  word_data;
  logic          buffer_room;
  logic          buffer_discard;
  logic          buffer_discard_next;
  logic          buffer_busy;
  logic          flush_toggle;
  logic          buffer_read;
  logic [511:0]  buffer_data;
  logic [6:0]    buffer_count;
  logic          buffer_available;
  logic          buffer_flush;
  logic          buffer_read_discard;
  logic [15:0]   burst_count_gray;
  logic [15:0]   bresp_errors_gray;

  for (genvar i = 0; i < 8; i++) begin : g_merge_lanes
    assign merge_in_valid[2*i +: 2]    = merge_valid[i];
    assign merge_in_data[256*i +: 256] = merge_data[i];
    assign merge_in_lost[32*i +: 32]   = merge_lost[i];
  end

  // The scan chains are stitched in the layout.
  assign scan_out_top = '0;

  // PORT 0
  ltc_clock_mux u_mux_pclk0 (
    .clk_func  (pclk0),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root[0])
  );

  ltc_clock_gate u_gate_port0 (
    .clk         (core_root),
    .enable      (gate_port_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[0])
  );

  ltc_clock_gate u_gate_window0 (
    .clk         (core_root),
    .enable      (gate_window_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (window_clk[0])
  );

  ltc_port u_port0 (
    .core_clk         (port_clk[0]),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk_root[0]),
    .pclk_rst_n       (pclk0_rst_n),
    .pcs_data         (pcs0_data),
    .pcs_valid        (pcs0_valid),
    .pcs_sync         (pcs0_sync),
    .pcs_block        (pcs0_block),
    .link_active      (link_active[0]),
    .busy             (port_busy[0]),
    .win_lookup_valid (lookup_valid[0]),
    .win_lookup_seq   (lookup_seq[0]),
    .win_write_valid  (write_valid[0]),
    .win_write_seq    (write_seq[0]),
    .win_write_data   (write_data[0]),
    .win_read_data    (read_data[0]),
    .rec_valid        (rec_valid[0]),
    .rec_data         (rec_data[0]),
    .rec_drop_number  (drop_number[0]),
    .ts_value         (ts_value[0]),
    .ack_in_valid     (ack_valid[1]),
    .ack_in_seq       (ack_seq[1]),
    .ack_out_valid    (ack_out_valid[0]),
    .ack_out_seq      (ack_out_seq[0]),
    .reg_port_enable  (reg_port_enable[0]),
    .reg_fold_enable  (reg_fold_enable[0]),
    .reg_req          (reg_req[0]),
    .reg_write        (reg_write[0]),
    .reg_addr         (reg_addr[0]),
    .reg_wdata        (reg_wdata[0]),
    .reg_ack          (reg_ack[0]),
    .reg_rdata        (reg_rdata[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in_port0),
    .scan_out         (scan_out_port0)
  );

  ltc_spine_port u_spine0 (
    .clk               (core_root),
    .rst               (core_rst),
    .port_gate_enable  (gate_port_enable[0]),
    .link_active       (link_active[0]),
    .busy              (port_busy[0]),
    .link_seen         (link_seen[0]),
    .busy_seen         (busy_seen[0]),
    .port_edge         (port_edge[0]),
    .win_lookup_valid  (lookup_valid[0]),
    .win_lookup_seq    (lookup_seq[0]),
    .win_write_valid   (write_valid[0]),
    .win_write_seq     (write_seq[0]),
    .win_write_data    (write_data[0]),
    .win_read_data     (read_data[0]),
    .rec_valid         (rec_valid[0]),
    .rec_data          (rec_data[0]),
    .rec_drop_number   (drop_number[0]),
    .ts_value          (ts_value[0]),
    .ack_out_valid     (ack_out_valid[0]),
    .ack_out_seq       (ack_out_seq[0]),
    .reg_port_enable   (reg_port_enable[0]),
    .reg_fold_enable   (reg_fold_enable[0]),
    .reg_req           (reg_req[0]),
    .reg_write         (reg_write[0]),
    .reg_addr          (reg_addr[0]),
    .reg_wdata         (reg_wdata[0]),
    .reg_ack           (reg_ack[0]),
    .reg_rdata         (reg_rdata[0]),
    .bank_read_enable  (bank_read_enable[0]),
    .bank_read_index   (bank_read_index[0]),
    .bank_write_enable (bank_write_enable[0]),
    .bank_write_index  (bank_write_index[0]),
    .bank_write_data   (bank_write_data[0]),
    .bank_read_data    (bank_read_data[0]),
    .merge_valid       (merge_valid[0]),
    .merge_data        (merge_data[0]),
    .merge_lost        (merge_lost[0]),
    .merge_drop_number (merge_drop_number[16:0]),
    .timestamp         (timestamp),
    .ack_valid         (ack_valid[0]),
    .ack_seq           (ack_seq[0]),
    .port_enable       (port_enable[0]),
    .fold_enable       (fold_enable),
    .bus_req           (bus_req[0]),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack[0]),
    .bus_rdata         (bus_rdata[31:0])
  );

  ltc_window_bank u_window0 (
    .clk          (window_clk[0]),
    .read_enable  (bank_read_enable[0]),
    .read_index   (bank_read_index[0]),
    .write_enable (bank_write_enable[0]),
    .write_index  (bank_write_index[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  // PORT 1
  ltc_clock_mux u_mux_pclk1 (
    .clk_func  (pclk1),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root[1])
  );

  ltc_clock_gate u_gate_port1 (
    .clk         (core_root),
    .enable      (gate_port_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[1])
  );

  ltc_clock_gate u_gate_window1 (
    .clk         (core_root),
    .enable      (gate_window_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (window_clk[1])
  );

  ltc_port u_port1 (
    .core_clk         (port_clk[1]),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk_root[1]),
    .pclk_rst_n       (pclk1_rst_n),
    .pcs_data         (pcs1_data),
    .pcs_valid        (pcs1_valid),
    .pcs_sync         (pcs1_sync),
    .pcs_block        (pcs1_block),
    .link_active      (link_active[1]),
    .busy             (port_busy[1]),
    .win_lookup_valid (lookup_valid[1]),
    .win_lookup_seq   (lookup_seq[1]),
    .win_write_valid  (write_valid[1]),
    .win_write_seq    (write_seq[1]),
    .win_write_data   (write_data[1]),
    .win_read_data    (read_data[1]),
    .rec_valid        (rec_valid[1]),
    .rec_data         (rec_data[1]),
    .rec_drop_number  (drop_number[1]),
    .ts_value         (ts_value[1]),
    .ack_in_valid     (ack_valid[0]),
    .ack_in_seq       (ack_seq[0]),
    .ack_out_valid    (ack_out_valid[1]),
    .ack_out_seq      (ack_out_seq[1]),
    .reg_port_enable  (reg_port_enable[1]),
    .reg_fold_enable  (reg_fold_enable[1]),
    .reg_req          (reg_req[1]),
    .reg_write        (reg_write[1]),
    .reg_addr         (reg_addr[1]),
    .reg_wdata        (reg_wdata[1]),
    .reg_ack          (reg_ack[1]),
    .reg_rdata        (reg_rdata[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in_port1),
    .scan_out         (scan_out_port1)
  );

  ltc_spine_port u_spine1 (
    .clk               (core_root),
    .rst               (core_rst),
    .port_gate_enable  (gate_port_enable[1]),
    .link_active       (link_active[1]),
    .busy              (port_busy[1]),
    .link_seen         (link_seen[1]),
    .busy_seen         (busy_seen[1]),
    .port_edge         (port_edge[1]),
    .win_lookup_valid  (lookup_valid[1]),
    .win_lookup_seq    (lookup_seq[1]),
    .win_write_valid   (write_valid[1]),
    .win_write_seq     (write_seq[1]),
    .win_write_data    (write_data[1]),
    .win_read_data     (read_data[1]),
    .rec_valid         (rec_valid[1]),
    .rec_data          (rec_data[1]),
    .rec_drop_number   (drop_number[1]),
    .ts_value          (ts_value[1]),
    .ack_out_valid     (ack_out_valid[1]),
    .ack_out_seq       (ack_out_seq[1]),
    .reg_port_enable   (reg_port_enable[1]),
    .reg_fold_enable   (reg_fold_enable[1]),
    .reg_req           (reg_req[1]),
    .reg_write         (reg_write[1]),
    .reg_addr          (reg_addr[1]),
    .reg_wdata         (reg_wdata[1]),
    .reg_ack           (reg_ack[1]),
    .reg_rdata         (reg_rdata[1]),
    .bank_read_enable  (bank_read_enable[1]),
    .bank_read_index   (bank_read_index[1]),
    .bank_write_enable (bank_write_enable[1]),
    .bank_write_index  (bank_write_index[1]),
    .bank_write_data   (bank_write_data[1]),
    .bank_read_data    (bank_read_data[1]),
    .merge_valid       (merge_valid[1]),
    .merge_data        (merge_data[1]),
    .merge_lost        (merge_lost[1]),
    .merge_drop_number (merge_drop_number[33:17]),
    .timestamp         (timestamp),
    .ack_valid         (ack_valid[1]),
    .ack_seq           (ack_seq[1]),
    .port_enable       (port_enable[1]),
    .fold_enable       (fold_enable),
    .bus_req           (bus_req[1]),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack[1]),
    .bus_rdata         (bus_rdata[63:32])
  );

  ltc_window_bank u_window1 (
    .clk          (window_clk[1]),
    .read_enable  (bank_read_enable[1]),
    .read_index   (bank_read_index[1]),
    .write_enable (bank_write_enable[1]),
    .write_index  (bank_write_index[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  // PORT 2
  ltc_clock_mux u_mux_pclk2 (
    .clk_func  (pclk2),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root[2])
  );

  ltc_clock_gate u_gate_port2 (
    .clk         (core_root),
    .enable      (gate_port_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[2])
  );

  ltc_clock_gate u_gate_window2 (
    .clk         (core_root),
    .enable      (gate_window_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (window_clk[2])
  );

  ltc_port u_port2 (
    .core_clk         (port_clk[2]),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk_root[2]),
    .pclk_rst_n       (pclk2_rst_n),
    .pcs_data         (pcs2_data),
    .pcs_valid        (pcs2_valid),
    .pcs_sync         (pcs2_sync),
    .pcs_block        (pcs2_block),
    .link_active      (link_active[2]),
    .busy             (port_busy[2]),
    .win_lookup_valid (lookup_valid[2]),
    .win_lookup_seq   (lookup_seq[2]),
    .win_write_valid  (write_valid[2]),
    .win_write_seq    (write_seq[2]),
    .win_write_data   (write_data[2]),
    .win_read_data    (read_data[2]),
    .rec_valid        (rec_valid[2]),
    .rec_data         (rec_data[2]),
    .rec_drop_number  (drop_number[2]),
    .ts_value         (ts_value[2]),
    .ack_in_valid     (ack_valid[3]),
    .ack_in_seq       (ack_seq[3]),
    .ack_out_valid    (ack_out_valid[2]),
    .ack_out_seq      (ack_out_seq[2]),
    .reg_port_enable  (reg_port_enable[2]),
    .reg_fold_enable  (reg_fold_enable[2]),
    .reg_req          (reg_req[2]),
    .reg_write        (reg_write[2]),
    .reg_addr         (reg_addr[2]),
    .reg_wdata        (reg_wdata[2]),
    .reg_ack          (reg_ack[2]),
    .reg_rdata        (reg_rdata[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in_port2),
    .scan_out         (scan_out_port2)
  );

  ltc_spine_port u_spine2 (
    .clk               (core_root),
    .rst               (core_rst),
    .port_gate_enable  (gate_port_enable[2]),
    .link_active       (link_active[2]),
    .busy              (port_busy[2]),
    .link_seen         (link_seen[2]),
    .busy_seen         (busy_seen[2]),
    .port_edge         (port_edge[2]),
    .win_lookup_valid  (lookup_valid[2]),
    .win_lookup_seq    (lookup_seq[2]),
    .win_write_valid   (write_valid[2]),
    .win_write_seq     (write_seq[2]),
    .win_write_data    (write_data[2]),
    .win_read_data     (read_data[2]),
    .rec_valid         (rec_valid[2]),
    .rec_data          (rec_data[2]),
    .rec_drop_number   (drop_number[2]),
    .ts_value          (ts_value[2]),
    .ack_out_valid     (ack_out_valid[2]),
    .ack_out_seq       (ack_out_seq[2]),
    .reg_port_enable   (reg_port_enable[2]),
    .reg_fold_enable   (reg_fold_enable[2]),
    .reg_req           (reg_req[2]),
    .reg_write         (reg_write[2]),
    .reg_addr          (reg_addr[2]),
    .reg_wdata         (reg_wdata[2]),
    .reg_ack           (reg_ack[2]),
    .reg_rdata         (reg_rdata[2]),
    .bank_read_enable  (bank_read_enable[2]),
    .bank_read_index   (bank_read_index[2]),
    .bank_write_enable (bank_write_enable[2]),
    .bank_write_index  (bank_write_index[2]),
    .bank_write_data   (bank_write_data[2]),
    .bank_read_data    (bank_read_data[2]),
    .merge_valid       (merge_valid[2]),
    .merge_data        (merge_data[2]),
    .merge_lost        (merge_lost[2]),
    .merge_drop_number (merge_drop_number[50:34]),
    .timestamp         (timestamp),
    .ack_valid         (ack_valid[2]),
    .ack_seq           (ack_seq[2]),
    .port_enable       (port_enable[2]),
    .fold_enable       (fold_enable),
    .bus_req           (bus_req[2]),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack[2]),
    .bus_rdata         (bus_rdata[95:64])
  );

  ltc_window_bank u_window2 (
    .clk          (window_clk[2]),
    .read_enable  (bank_read_enable[2]),
    .read_index   (bank_read_index[2]),
    .write_enable (bank_write_enable[2]),
    .write_index  (bank_write_index[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  // PORT 3
  ltc_clock_mux u_mux_pclk3 (
    .clk_func  (pclk3),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root[3])
  );

  ltc_clock_gate u_gate_port3 (
    .clk         (core_root),
    .enable      (gate_port_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[3])
  );

  ltc_clock_gate u_gate_window3 (
    .clk         (core_root),
    .enable      (gate_window_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (window_clk[3])
  );

  ltc_port u_port3 (
    .core_clk         (port_clk[3]),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk_root[3]),
    .pclk_rst_n       (pclk3_rst_n),
    .pcs_data         (pcs3_data),
    .pcs_valid        (pcs3_valid),
    .pcs_sync         (pcs3_sync),
    .pcs_block        (pcs3_block),
    .link_active      (link_active[3]),
    .busy             (port_busy[3]),
    .win_lookup_valid (lookup_valid[3]),
    .win_lookup_seq   (lookup_seq[3]),
    .win_write_valid  (write_valid[3]),
    .win_write_seq    (write_seq[3]),
    .win_write_data   (write_data[3]),
    .win_read_data    (read_data[3]),
    .rec_valid        (rec_valid[3]),
    .rec_data         (rec_data[3]),
    .rec_drop_number  (drop_number[3]),
    .ts_value         (ts_value[3]),
    .ack_in_valid     (ack_valid[2]),
    .ack_in_seq       (ack_seq[2]),
    .ack_out_valid    (ack_out_valid[3]),
    .ack_out_seq      (ack_out_seq[3]),
    .reg_port_enable  (reg_port_enable[3]),
    .reg_fold_enable  (reg_fold_enable[3]),
    .reg_req          (reg_req[3]),
    .reg_write        (reg_write[3]),
    .reg_addr         (reg_addr[3]),
    .reg_wdata        (reg_wdata[3]),
    .reg_ack          (reg_ack[3]),
    .reg_rdata        (reg_rdata[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in_port3),
    .scan_out         (scan_out_port3)
  );

  ltc_spine_port u_spine3 (
    .clk               (core_root),
    .rst               (core_rst),
    .port_gate_enable  (gate_port_enable[3]),
    .link_active       (link_active[3]),
    .busy              (port_busy[3]),
    .link_seen         (link_seen[3]),
    .busy_seen         (busy_seen[3]),
    .port_edge         (port_edge[3]),
    .win_lookup_valid  (lookup_valid[3]),
    .win_lookup_seq    (lookup_seq[3]),
    .win_write_valid   (write_valid[3]),
    .win_write_seq     (write_seq[3]),
    .win_write_data    (write_data[3]),
    .win_read_data     (read_data[3]),
    .rec_valid         (rec_valid[3]),
    .rec_data          (rec_data[3]),
    .rec_drop_number   (drop_number[3]),
    .ts_value          (ts_value[3]),
    .ack_out_valid     (ack_out_valid[3]),
    .ack_out_seq       (ack_out_seq[3]),
    .reg_port_enable   (reg_port_enable[3]),
    .reg_fold_enable   (reg_fold_enable[3]),
    .reg_req           (reg_req[3]),
    .reg_write         (reg_write[3]),
    .reg_addr          (reg_addr[3]),
    .reg_wdata         (reg_wdata[3]),
    .reg_ack           (reg_ack[3]),
    .reg_rdata         (reg_rdata[3]),
    .bank_read_enable  (bank_read_enable[3]),
    .bank_read_index   (bank_read_index[3]),
    .bank_write_enable (bank_write_enable[3]),
    .bank_write_index  (bank_write_index[3]),
    .bank_write_data   (bank_write_data[3]),
    .bank_read_data    (bank_read_data[3]),
    .merge_valid       (merge_valid[3]),
    .merge_data        (merge_data[3]),
    .merge_lost        (merge_lost[3]),
    .merge_drop_number (merge_drop_number[67:51]),
    .timestamp         (timestamp),
    .ack_valid         (ack_valid[3]),
    .ack_seq           (ack_seq[3]),
    .port_enable       (port_enable[3]),
    .fold_enable       (fold_enable),
    .bus_req           (bus_req[3]),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack[3]),
    .bus_rdata         (bus_rdata[127:96])
  );

  ltc_window_bank u_window3 (
    .clk          (window_clk[3]),
    .read_enable  (bank_read_enable[3]),
    .read_index   (bank_read_index[3]),
    .write_enable (bank_write_enable[3]),
    .write_index  (bank_write_index[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

  // PORT 4
  ltc_clock_mux u_mux_pclk4 (
    .clk_func  (pclk4),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root[4])
  );

  ltc_clock_gate u_gate_port4 (
    .clk         (core_root),
    .enable      (gate_port_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[4])
  );

  ltc_clock_gate u_gate_window4 (
    .clk         (core_root),
    .enable      (gate_window_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (window_clk[4])
  );

  ltc_port u_port4 (
    .core_clk         (port_clk[4]),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk_root[4]),
    .pclk_rst_n       (pclk4_rst_n),
    .pcs_data         (pcs4_data),
    .pcs_valid        (pcs4_valid),
    .pcs_sync         (pcs4_sync),
    .pcs_block        (pcs4_block),
    .link_active      (link_active[4]),
    .busy             (port_busy[4]),
    .win_lookup_valid (lookup_valid[4]),
    .win_lookup_seq   (lookup_seq[4]),
    .win_write_valid  (write_valid[4]),
    .win_write_seq    (write_seq[4]),
    .win_write_data   (write_data[4]),
    .win_read_data    (read_data[4]),
    .rec_valid        (rec_valid[4]),
    .rec_data         (rec_data[4]),
    .rec_drop_number  (drop_number[4]),
    .ts_value         (ts_value[4]),
    .ack_in_valid     (ack_valid[5]),
    .ack_in_seq       (ack_seq[5]),
    .ack_out_valid    (ack_out_valid[4]),
    .ack_out_seq      (ack_out_seq[4]),
    .reg_port_enable  (reg_port_enable[4]),
    .reg_fold_enable  (reg_fold_enable[4]),
    .reg_req          (reg_req[4]),
    .reg_write        (reg_write[4]),
    .reg_addr         (reg_addr[4]),
    .reg_wdata        (reg_wdata[4]),
    .reg_ack          (reg_ack[4]),
    .reg_rdata        (reg_rdata[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in_port4),
    .scan_out         (scan_out_port4)
  );

  ltc_spine_port u_spine4 (
    .clk               (core_root),
    .rst               (core_rst),
    .port_gate_enable  (gate_port_enable[4]),
    .link_active       (link_active[4]),
    .busy              (port_busy[4]),
    .link_seen         (link_seen[4]),
    .busy_seen         (busy_seen[4]),
    .port_edge         (port_edge[4]),
    .win_lookup_valid  (lookup_valid[4]),
    .win_lookup_seq    (lookup_seq[4]),
    .win_write_valid   (write_valid[4]),
    .win_write_seq     (write_seq[4]),
    .win_write_data    (write_data[4]),
    .win_read_data     (read_data[4]),
    .rec_valid         (rec_valid[4]),
    .rec_data          (rec_data[4]),
    .rec_drop_number   (drop_number[4]),
    .ts_value          (ts_value[4]),
    .ack_out_valid     (ack_out_valid[4]),
    .ack_out_seq       (ack_out_seq[4]),
    .reg_port_enable   (reg_port_enable[4]),
    .reg_fold_enable   (reg_fold_enable[4]),
    .reg_req           (reg_req[4]),
    .reg_write         (reg_write[4]),
    .reg_addr          (reg_addr[4]),
    .reg_wdata         (reg_wdata[4]),
    .reg_ack           (reg_ack[4]),
    .reg_rdata         (reg_rdata[4]),
    .bank_read_enable  (bank_read_enable[4]),
    .bank_read_index   (bank_read_index[4]),
    .bank_write_enable (bank_write_enable[4]),
    .bank_write_index  (bank_write_index[4]),
    .bank_write_data   (bank_write_data[4]),
    .bank_read_data    (bank_read_data[4]),
    .merge_valid       (merge_valid[4]),
    .merge_data        (merge_data[4]),
    .merge_lost        (merge_lost[4]),
    .merge_drop_number (merge_drop_number[84:68]),
    .timestamp         (timestamp),
    .ack_valid         (ack_valid[4]),
    .ack_seq           (ack_seq[4]),
    .port_enable       (port_enable[4]),
    .fold_enable       (fold_enable),
    .bus_req           (bus_req[4]),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack[4]),
    .bus_rdata         (bus_rdata[159:128])
  );

  ltc_window_bank u_window4 (
    .clk          (window_clk[4]),
    .read_enable  (bank_read_enable[4]),
    .read_index   (bank_read_index[4]),
    .write_enable (bank_write_enable[4]),
    .write_index  (bank_write_index[4]),
    .write_data   (bank_write_data[4]),
    .read_data    (bank_read_data[4])
  );

  // PORT 5
  ltc_clock_mux u_mux_pclk5 (
    .clk_func  (pclk5),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root[5])
  );

  ltc_clock_gate u_gate_port5 (
    .clk         (core_root),
    .enable      (gate_port_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[5])
  );

  ltc_clock_gate u_gate_window5 (
    .clk         (core_root),
    .enable      (gate_window_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (window_clk[5])
  );

  ltc_port u_port5 (
    .core_clk         (port_clk[5]),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk_root[5]),
    .pclk_rst_n       (pclk5_rst_n),
    .pcs_data         (pcs5_data),
    .pcs_valid        (pcs5_valid),
    .pcs_sync         (pcs5_sync),
    .pcs_block        (pcs5_block),
    .link_active      (link_active[5]),
    .busy             (port_busy[5]),
    .win_lookup_valid (lookup_valid[5]),
    .win_lookup_seq   (lookup_seq[5]),
    .win_write_valid  (write_valid[5]),
    .win_write_seq    (write_seq[5]),
    .win_write_data   (write_data[5]),
    .win_read_data    (read_data[5]),
    .rec_valid        (rec_valid[5]),
    .rec_data         (rec_data[5]),
    .rec_drop_number  (drop_number[5]),
    .ts_value         (ts_value[5]),
    .ack_in_valid     (ack_valid[4]),
    .ack_in_seq       (ack_seq[4]),
    .ack_out_valid    (ack_out_valid[5]),
    .ack_out_seq      (ack_out_seq[5]),
    .reg_port_enable  (reg_port_enable[5]),
    .reg_fold_enable  (reg_fold_enable[5]),
    .reg_req          (reg_req[5]),
    .reg_write        (reg_write[5]),
    .reg_addr         (reg_addr[5]),
    .reg_wdata        (reg_wdata[5]),
    .reg_ack          (reg_ack[5]),
    .reg_rdata        (reg_rdata[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in_port5),
    .scan_out         (scan_out_port5)
  );

  ltc_spine_port u_spine5 (
    .clk               (core_root),
    .rst               (core_rst),
    .port_gate_enable  (gate_port_enable[5]),
    .link_active       (link_active[5]),
    .busy              (port_busy[5]),
    .link_seen         (link_seen[5]),
    .busy_seen         (busy_seen[5]),
    .port_edge         (port_edge[5]),
    .win_lookup_valid  (lookup_valid[5]),
    .win_lookup_seq    (lookup_seq[5]),
    .win_write_valid   (write_valid[5]),
    .win_write_seq     (write_seq[5]),
    .win_write_data    (write_data[5]),
    .win_read_data     (read_data[5]),
    .rec_valid         (rec_valid[5]),
    .rec_data          (rec_data[5]),
    .rec_drop_number   (drop_number[5]),
    .ts_value          (ts_value[5]),
    .ack_out_valid     (ack_out_valid[5]),
    .ack_out_seq       (ack_out_seq[5]),
    .reg_port_enable   (reg_port_enable[5]),
    .reg_fold_enable   (reg_fold_enable[5]),
    .reg_req           (reg_req[5]),
    .reg_write         (reg_write[5]),
    .reg_addr          (reg_addr[5]),
    .reg_wdata         (reg_wdata[5]),
    .reg_ack           (reg_ack[5]),
    .reg_rdata         (reg_rdata[5]),
    .bank_read_enable  (bank_read_enable[5]),
    .bank_read_index   (bank_read_index[5]),
    .bank_write_enable (bank_write_enable[5]),
    .bank_write_index  (bank_write_index[5]),
    .bank_write_data   (bank_write_data[5]),
    .bank_read_data    (bank_read_data[5]),
    .merge_valid       (merge_valid[5]),
    .merge_data        (merge_data[5]),
    .merge_lost        (merge_lost[5]),
    .merge_drop_number (merge_drop_number[101:85]),
    .timestamp         (timestamp),
    .ack_valid         (ack_valid[5]),
    .ack_seq           (ack_seq[5]),
    .port_enable       (port_enable[5]),
    .fold_enable       (fold_enable),
    .bus_req           (bus_req[5]),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack[5]),
    .bus_rdata         (bus_rdata[191:160])
  );

  ltc_window_bank u_window5 (
    .clk          (window_clk[5]),
    .read_enable  (bank_read_enable[5]),
    .read_index   (bank_read_index[5]),
    .write_enable (bank_write_enable[5]),
    .write_index  (bank_write_index[5]),
    .write_data   (bank_write_data[5]),
    .read_data    (bank_read_data[5])
  );

  // PORT 6
  ltc_clock_mux u_mux_pclk6 (
    .clk_func  (pclk6),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root[6])
  );

  ltc_clock_gate u_gate_port6 (
    .clk         (core_root),
    .enable      (gate_port_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[6])
  );

  ltc_clock_gate u_gate_window6 (
    .clk         (core_root),
    .enable      (gate_window_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (window_clk[6])
  );

  ltc_port u_port6 (
    .core_clk         (port_clk[6]),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk_root[6]),
    .pclk_rst_n       (pclk6_rst_n),
    .pcs_data         (pcs6_data),
    .pcs_valid        (pcs6_valid),
    .pcs_sync         (pcs6_sync),
    .pcs_block        (pcs6_block),
    .link_active      (link_active[6]),
    .busy             (port_busy[6]),
    .win_lookup_valid (lookup_valid[6]),
    .win_lookup_seq   (lookup_seq[6]),
    .win_write_valid  (write_valid[6]),
    .win_write_seq    (write_seq[6]),
    .win_write_data   (write_data[6]),
    .win_read_data    (read_data[6]),
    .rec_valid        (rec_valid[6]),
    .rec_data         (rec_data[6]),
    .rec_drop_number  (drop_number[6]),
    .ts_value         (ts_value[6]),
    .ack_in_valid     (ack_valid[7]),
    .ack_in_seq       (ack_seq[7]),
    .ack_out_valid    (ack_out_valid[6]),
    .ack_out_seq      (ack_out_seq[6]),
    .reg_port_enable  (reg_port_enable[6]),
    .reg_fold_enable  (reg_fold_enable[6]),
    .reg_req          (reg_req[6]),
    .reg_write        (reg_write[6]),
    .reg_addr         (reg_addr[6]),
    .reg_wdata        (reg_wdata[6]),
    .reg_ack          (reg_ack[6]),
    .reg_rdata        (reg_rdata[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in_port6),
    .scan_out         (scan_out_port6)
  );

  ltc_spine_port u_spine6 (
    .clk               (core_root),
    .rst               (core_rst),
    .port_gate_enable  (gate_port_enable[6]),
    .link_active       (link_active[6]),
    .busy              (port_busy[6]),
    .link_seen         (link_seen[6]),
    .busy_seen         (busy_seen[6]),
    .port_edge         (port_edge[6]),
    .win_lookup_valid  (lookup_valid[6]),
    .win_lookup_seq    (lookup_seq[6]),
    .win_write_valid   (write_valid[6]),
    .win_write_seq     (write_seq[6]),
    .win_write_data    (write_data[6]),
    .win_read_data     (read_data[6]),
    .rec_valid         (rec_valid[6]),
    .rec_data          (rec_data[6]),
    .rec_drop_number   (drop_number[6]),
    .ts_value          (ts_value[6]),
    .ack_out_valid     (ack_out_valid[6]),
    .ack_out_seq       (ack_out_seq[6]),
    .reg_port_enable   (reg_port_enable[6]),
    .reg_fold_enable   (reg_fold_enable[6]),
    .reg_req           (reg_req[6]),
    .reg_write         (reg_write[6]),
    .reg_addr          (reg_addr[6]),
    .reg_wdata         (reg_wdata[6]),
    .reg_ack           (reg_ack[6]),
    .reg_rdata         (reg_rdata[6]),
    .bank_read_enable  (bank_read_enable[6]),
    .bank_read_index   (bank_read_index[6]),
    .bank_write_enable (bank_write_enable[6]),
    .bank_write_index  (bank_write_index[6]),
    .bank_write_data   (bank_write_data[6]),
    .bank_read_data    (bank_read_data[6]),
    .merge_valid       (merge_valid[6]),
    .merge_data        (merge_data[6]),
    .merge_lost        (merge_lost[6]),
    .merge_drop_number (merge_drop_number[118:102]),
    .timestamp         (timestamp),
    .ack_valid         (ack_valid[6]),
    .ack_seq           (ack_seq[6]),
    .port_enable       (port_enable[6]),
    .fold_enable       (fold_enable),
    .bus_req           (bus_req[6]),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack[6]),
    .bus_rdata         (bus_rdata[223:192])
  );

  ltc_window_bank u_window6 (
    .clk          (window_clk[6]),
    .read_enable  (bank_read_enable[6]),
    .read_index   (bank_read_index[6]),
    .write_enable (bank_write_enable[6]),
    .write_index  (bank_write_index[6]),
    .write_data   (bank_write_data[6]),
    .read_data    (bank_read_data[6])
  );

  // PORT 7
  ltc_clock_mux u_mux_pclk7 (
    .clk_func  (pclk7),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root[7])
  );

  ltc_clock_gate u_gate_port7 (
    .clk         (core_root),
    .enable      (gate_port_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[7])
  );

  ltc_clock_gate u_gate_window7 (
    .clk         (core_root),
    .enable      (gate_window_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (window_clk[7])
  );

  ltc_port u_port7 (
    .core_clk         (port_clk[7]),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk_root[7]),
    .pclk_rst_n       (pclk7_rst_n),
    .pcs_data         (pcs7_data),
    .pcs_valid        (pcs7_valid),
    .pcs_sync         (pcs7_sync),
    .pcs_block        (pcs7_block),
    .link_active      (link_active[7]),
    .busy             (port_busy[7]),
    .win_lookup_valid (lookup_valid[7]),
    .win_lookup_seq   (lookup_seq[7]),
    .win_write_valid  (write_valid[7]),
    .win_write_seq    (write_seq[7]),
    .win_write_data   (write_data[7]),
    .win_read_data    (read_data[7]),
    .rec_valid        (rec_valid[7]),
    .rec_data         (rec_data[7]),
    .rec_drop_number  (drop_number[7]),
    .ts_value         (ts_value[7]),
    .ack_in_valid     (ack_valid[6]),
    .ack_in_seq       (ack_seq[6]),
    .ack_out_valid    (ack_out_valid[7]),
    .ack_out_seq      (ack_out_seq[7]),
    .reg_port_enable  (reg_port_enable[7]),
    .reg_fold_enable  (reg_fold_enable[7]),
    .reg_req          (reg_req[7]),
    .reg_write        (reg_write[7]),
    .reg_addr         (reg_addr[7]),
    .reg_wdata        (reg_wdata[7]),
    .reg_ack          (reg_ack[7]),
    .reg_rdata        (reg_rdata[7]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in_port7),
    .scan_out         (scan_out_port7)
  );

  ltc_spine_port u_spine7 (
    .clk               (core_root),
    .rst               (core_rst),
    .port_gate_enable  (gate_port_enable[7]),
    .link_active       (link_active[7]),
    .busy              (port_busy[7]),
    .link_seen         (link_seen[7]),
    .busy_seen         (busy_seen[7]),
    .port_edge         (port_edge[7]),
    .win_lookup_valid  (lookup_valid[7]),
    .win_lookup_seq    (lookup_seq[7]),
    .win_write_valid   (write_valid[7]),
    .win_write_seq     (write_seq[7]),
    .win_write_data    (write_data[7]),
    .win_read_data     (read_data[7]),
    .rec_valid         (rec_valid[7]),
    .rec_data          (rec_data[7]),
    .rec_drop_number   (drop_number[7]),
    .ts_value          (ts_value[7]),
    .ack_out_valid     (ack_out_valid[7]),
    .ack_out_seq       (ack_out_seq[7]),
    .reg_port_enable   (reg_port_enable[7]),
    .reg_fold_enable   (reg_fold_enable[7]),
    .reg_req           (reg_req[7]),
    .reg_write         (reg_write[7]),
    .reg_addr          (reg_addr[7]),
    .reg_wdata         (reg_wdata[7]),
    .reg_ack           (reg_ack[7]),
    .reg_rdata         (reg_rdata[7]),
    .bank_read_enable  (bank_read_enable[7]),
    .bank_read_index   (bank_read_index[7]),
    .bank_write_enable (bank_write_enable[7]),
    .bank_write_index  (bank_write_index[7]),
    .bank_write_data   (bank_write_data[7]),
    .bank_read_data    (bank_read_data[7]),
    .merge_valid       (merge_valid[7]),
    .merge_data        (merge_data[7]),
    .merge_lost        (merge_lost[7]),
    .merge_drop_number (merge_drop_number[135:119]),
    .timestamp         (timestamp),
    .ack_valid         (ack_valid[7]),
    .ack_seq           (ack_seq[7]),
    .port_enable       (port_enable[7]),
    .fold_enable       (fold_enable),
    .bus_req           (bus_req[7]),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack[7]),
    .bus_rdata         (bus_rdata[255:224])
  );

  ltc_window_bank u_window7 (
    .clk          (window_clk[7]),
    .read_enable  (bank_read_enable[7]),
    .read_index   (bank_read_index[7]),
    .write_enable (bank_write_enable[7]),
    .write_index  (bank_write_index[7]),
    .write_data   (bank_write_data[7]),
    .read_data    (bank_read_data[7])
  );

  // SHARED CORE LOGIC
  ltc_timestamp u_timestamp (
    .clk   (core_root),
    .rst   (core_rst),
    .count (timestamp)
  );

  ltc_cfg_decoder u_cfg_decoder (
    .clk                 (core_root),
    .rst                 (core_rst),
    .stream_reset_n      (stream_rst_n_sync),
    .cfg_in_valid        (cfg_in_valid),
    .cfg_in_data         (cfg_in_data),
    .cfg_in_ready        (cfg_in_ready),
    .cfg_out_valid       (cfg_out_valid),
    .cfg_out_data        (cfg_out_data),
    .cfg_out_ready       (cfg_out_ready),
    .port_enable         (port_enable),
    .gate_force          (gate_force),
    .fold_enable         (fold_enable),
    .ring_base           (ring_base),
    .ring_size           (ring_size),
    .ring_restart_toggle (ring_restart_toggle),
    .idle_flush_cycles   (idle_flush_cycles),
    .holdoff             (holdoff),
    .flush               (flush),
    .drop_count_clear    (drop_count_clear),
    .burst_count_gray    (burst_count_gray),
    .bresp_errors_gray   (bresp_errors_gray),
    .drop_count          (merge_drop_count),
    .merge_busy          (merge_busy),
    .gate_port_edge      (port_edge),
    .gate_merge_enable   (gate_merge_enable),
    .access_pending      (access_pending),
    .merge_access        (merge_access),
    .bus_req             (bus_req),
    .bus_write           (bus_write),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .bus_ack             (bus_ack),
    .bus_rdata           (bus_rdata)
  );

  ltc_gate_control u_gate_control (
    .clk                (core_root),
    .rst                (core_rst),
    .pclk_rst_n         ({pclk7_rst_n, pclk6_rst_n, pclk5_rst_n, pclk4_rst_n,
                          pclk3_rst_n, pclk2_rst_n, pclk1_rst_n, pclk0_rst_n}),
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

  // MERGE AND CAPTURE
  ltc_clock_gate u_gate_merge (
    .clk         (core_root),
    .enable      (gate_merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  ltc_merge u_merge (
    .clk                 (merge_clk),
    .rst                 (core_rst),
    .in_valid            (merge_in_valid),
    .in_data             (merge_in_data),
    .in_lost             (merge_in_lost),
    .drop_number         (merge_drop_number),
    .drop_count          (merge_drop_count),
    .drop_count_clear    (drop_count_clear),
    .flush               (flush),
    .idle_flush_cycles   (idle_flush_cycles),
    .busy                (merge_busy),
    .lane_write          (word_lanes),
    .lane_data           (word_data),
    .buffer_room         (buffer_room),
    .buffer_discard      (buffer_discard),
    .buffer_discard_next (buffer_discard_next),
    .buffer_busy         (buffer_busy),
    .flush_toggle        (flush_toggle)
  );

  ltc_capture_buffer u_capture (
    .core_clk           (merge_clk),
    .core_rst_n         (core_rst_n),
    .write_lanes        (word_lanes),
    .write_data         (word_data),
    .write_room         (buffer_room),
    .write_discard      (buffer_discard),
    .write_discard_next (buffer_discard_next),
    .write_busy         (buffer_busy),
    .write_flush_toggle (flush_toggle),
    .mem_clk            (mem_root),
    .mem_rst_n          (mem_rst_n),
    .read_enable        (buffer_read),
    .read_data          (buffer_data),
    .read_count         (buffer_count),
    .read_available     (buffer_available),
    .read_flush         (buffer_flush),
    .read_discard       (buffer_read_discard)
  );

  ltc_axi_writer u_axi_writer (
    .mem_clk             (mem_root),
    .mem_rst_n           (mem_rst_n),
    .ring_base           (ring_base),
    .ring_size           (ring_size),
    .ring_restart_toggle (ring_restart_toggle),
    .buffer_count        (buffer_count),
    .buffer_available    (buffer_available),
    .buffer_data         (buffer_data),
    .buffer_read         (buffer_read),
    .buffer_flush        (buffer_flush),
    .buffer_discard      (buffer_read_discard),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_awburst         (axi_awburst),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_bvalid          (axi_bvalid),
    .axi_bresp           (axi_bresp),
    .axi_bready          (axi_bready),
    .burst_count_gray    (burst_count_gray),
    .bresp_errors_gray   (bresp_errors_gray)
  );

endmodule
