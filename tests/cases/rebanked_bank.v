module frame_bank (smp_clk, read_addr, write_addr, write_enable, write_data, read_data);
  input smp_clk;
  input [8:0] read_addr;
  input [8:0] write_addr;
  input write_enable;
  input [31:0] write_data;
  output [31:0] read_data;
  wire tie_high;
  wire tie_low;

  sg13g2_tiehi tie_high_cell (.L_HI(tie_high));
  sg13g2_tielo tie_low_cell (.L_LO(tie_low));
  RM_IHPSG13_2P_512x16_c2_bm_bist u_bank_a (
    .A_CLK(smp_clk), .A_MEN(tie_high), .A_WEN(tie_low), .A_REN(tie_high),
    .A_ADDR(read_addr), .A_DIN({16{tie_low}}), .A_DLY(tie_high), .A_DOUT(read_data[15:0]), .A_BM({16{tie_low}}),
    .A_BIST_CLK(tie_low), .A_BIST_EN(tie_low), .A_BIST_MEN(tie_low), .A_BIST_WEN(tie_low),
    .A_BIST_REN(tie_low), .A_BIST_ADDR({9{tie_low}}), .A_BIST_DIN({16{tie_low}}), .A_BIST_BM({16{tie_low}}),
    .B_CLK(smp_clk), .B_MEN(write_enable), .B_WEN(write_enable), .B_REN(tie_low),
    .B_ADDR(write_addr), .B_DIN(write_data[15:0]), .B_DLY(tie_high), .B_DOUT(), .B_BM({16{tie_high}}),
    .B_BIST_CLK(tie_low), .B_BIST_EN(tie_low), .B_BIST_MEN(tie_low), .B_BIST_WEN(tie_low),
    .B_BIST_REN(tie_low), .B_BIST_ADDR({9{tie_low}}), .B_BIST_DIN({16{tie_low}}), .B_BIST_BM({16{tie_low}}));
  RM_IHPSG13_2P_512x16_c2_bm_bist u_bank_b (
    .A_CLK(smp_clk), .A_MEN(tie_high), .A_WEN(tie_low), .A_REN(tie_high),
    .A_ADDR(read_addr), .A_DIN({16{tie_low}}), .A_DLY(tie_high), .A_DOUT(read_data[31:16]), .A_BM({16{tie_low}}),
    .A_BIST_CLK(tie_low), .A_BIST_EN(tie_low), .A_BIST_MEN(tie_low), .A_BIST_WEN(tie_low),
    .A_BIST_REN(tie_low), .A_BIST_ADDR({9{tie_low}}), .A_BIST_DIN({16{tie_low}}), .A_BIST_BM({16{tie_low}}),
    .B_CLK(smp_clk), .B_MEN(write_enable), .B_WEN(write_enable), .B_REN(tie_low),
    .B_ADDR(write_addr), .B_DIN(write_data[31:16]), .B_DLY(tie_high), .B_DOUT(), .B_BM({16{tie_high}}),
    .B_BIST_CLK(tie_low), .B_BIST_EN(tie_low), .B_BIST_MEN(tie_low), .B_BIST_WEN(tie_low),
    .B_BIST_REN(tie_low), .B_BIST_ADDR({9{tie_low}}), .B_BIST_DIN({16{tie_low}}), .B_BIST_BM({16{tie_low}}));
endmodule
