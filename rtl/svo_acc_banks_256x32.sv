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

  logic        read_bank;
  logic [31:0] read_word_even;
  logic [31:0] read_word_odd;

  // even offsets in bank 0, odd offsets in bank 1, both sums in one word
  svo_sram_2p256x32 u_bank0 (
    .clk           (clk),
    .read_enable   (read_enable && !read_address[0]),
    .read_address  (read_address[8:1]),
    .read_data     (read_word_even),
    .write_enable  (write_enable && !write_address[0]),
    .write_address (write_address[8:1]),
    .write_data    ({write_data_b, write_data_a})
  );

  svo_sram_2p256x32 u_bank1 (
    .clk           (clk),
    .read_enable   (read_enable && read_address[0]),
    .read_address  (read_address[8:1]),
    .read_data     (read_word_odd),
    .write_enable  (write_enable && write_address[0]),
    .write_address (write_address[8:1]),
    .write_data    ({write_data_b, write_data_a})
  );

  // bank of the read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
    end else if (read_enable) begin
      read_bank <= read_address[0];
    end
  end

  assign read_data_a = read_bank ? read_word_odd[15:0] : read_word_even[15:0];
  assign read_data_b = read_bank ? read_word_odd[31:16] : read_word_even[31:16];

endmodule
