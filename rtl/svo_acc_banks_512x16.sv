module svo_acc_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [15:0] read_data_a,
  output logic [15:0] read_data_b,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [15:0] write_data_a,
  input  logic [15:0] write_data_b
);

  // one macro per azimuth, both at the offset
  svo_sram_2p512x16 u_sram_a (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_a),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data_a)
  );

  svo_sram_2p512x16 u_sram_b (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_b),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data_b)
  );

endmodule
