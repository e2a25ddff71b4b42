// Replay window of one port: two SRAM banks and the read data register beside them.
module ltc_window_bank (
  input  logic        clk,
  input  logic [1:0]  read_enable,
  input  logic [6:0]  read_index,
  input  logic [1:0]  write_enable,
  input  logic [6:0]  write_index,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  logic [1:0]  select_q;
  logic [63:0] read_data_q;

  // BANKS (even and odd sequence numbers)
  ltc_sram_window u_bank0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_index),
    .read_data     (bank0_data),
    .write_enable  (write_enable[0]),
    .write_address (write_index),
    .write_data    (write_data)
  );

  ltc_sram_window u_bank1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_index),
    .read_data     (bank1_data),
    .write_enable  (write_enable[1]),
    .write_address (write_index),
    .write_data    (write_data)
  );

  // READ DATA REGISTER
  // The bank's read enable selects its data one edge later. Without a read
  // both are low and the register loads zero.
  always_ff @(posedge clk) begin
    select_q    <= read_enable;
    read_data_q <= ({64{select_q[0]}} & bank0_data) | ({64{select_q[1]}} & bank1_data);
  end

  assign read_data = read_data_q;

endmodule
