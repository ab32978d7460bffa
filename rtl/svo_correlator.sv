module svo_correlator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [2:0]   advance,
  input  logic [340:0] taps,
  input  logic [30:0]  template,
  output logic [15:0]  corr
);

  // 3:2 compressor on whole rows, carry row above sum row
  function automatic logic [31:0] compress(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic [15:0] c,
    input logic        inject
  );
    logic [15:0] sum;
    logic [15:0] carry;

    sum = a ^ b ^ c;
    carry = {(a[14:0] & b[14:0]) | (a[14:0] & c[14:0]) | (b[14:0] & c[14:0]), inject};
    return {carry, sum};
  endfunction

  // Negated taps enter as ~tap and every row has its sign bit flipped, so all
  // rows are unsigned. The 31 missing +1s ride in the empty carry LSBs of the
  // 30 compressors and in the final carry-in, and 16'h8400 (-31 * 1024)
  // restores the signs.
  logic [31:0][15:0] rows;

  for (genvar j = 0; j < 31; j++) begin : g_row
    assign rows[j] = {5'b0, ~(taps[11*j+10] ^ template[j]), taps[11*j +: 10] ^ {10{template[j]}}};
  end

  assign rows[31] = 16'h8400;

  // levels 1 to 7, 32 rows down to 3
  logic [21:0][15:0] level1;
  logic [14:0][15:0] level2;
  logic [9:0][15:0]  level3;
  logic [6:0][15:0]  level4;
  logic [4:0][15:0]  level5;
  logic [3:0][15:0]  level6;
  logic [2:0][15:0]  level7;

  for (genvar i = 0; i < 10; i++) begin : g_level1
    assign level1[2*i +: 2] = compress(rows[3*i], rows[3*i+1], rows[3*i+2], template[i]);
  end

  assign level1[21:20] = rows[31:30];

  for (genvar i = 0; i < 7; i++) begin : g_level2
    assign level2[2*i +: 2] = compress(level1[3*i], level1[3*i+1], level1[3*i+2], template[10+i]);
  end

  assign level2[14] = level1[21];

  for (genvar i = 0; i < 5; i++) begin : g_level3
    assign level3[2*i +: 2] = compress(level2[3*i], level2[3*i+1], level2[3*i+2], template[17+i]);
  end

  for (genvar i = 0; i < 3; i++) begin : g_level4
    assign level4[2*i +: 2] = compress(level3[3*i], level3[3*i+1], level3[3*i+2], template[22+i]);
  end

  assign level4[6] = level3[9];

  for (genvar i = 0; i < 2; i++) begin : g_level5
    assign level5[2*i +: 2] = compress(level4[3*i], level4[3*i+1], level4[3*i+2], template[25+i]);
  end

  assign level5[4] = level4[6];

  assign level6[1:0] = compress(level5[0], level5[1], level5[2], template[27]);
  assign level6[3:2] = level5[4:3];

  assign level7[1:0] = compress(level6[0], level6[1], level6[2], template[28]);
  assign level7[2] = level6[3];

  // first stage, edge 5
  logic [2:0][15:0] partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else if (clear) begin
      partial <= '0;
    end else if (advance[0]) begin
      partial <= level7;
    end
  end

  // last level and low byte of the final adder, edge 6
  logic [1:0][15:0] level8;
  logic [8:0]       low_sum;
  logic [8:0]       low_result;
  logic [7:0]       high_sum;
  logic [7:0]       high_carry;

  assign level8 = compress(partial[0], partial[1], partial[2], template[29]);
  assign low_sum = {1'b0, level8[0][7:0]} + {1'b0, level8[1][7:0]} + {8'b0, template[30]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_result <= '0;
      high_sum <= '0;
      high_carry <= '0;
    end else if (clear) begin
      low_result <= '0;
      high_sum <= '0;
      high_carry <= '0;
    end else if (advance[1]) begin
      low_result <= low_sum;
      high_sum <= level8[0][15:8];
      high_carry <= level8[1][15:8];
    end
  end

  // high byte, edge 7
  logic [7:0] high_result;

  assign high_result = high_sum + high_carry + {7'b0, low_result[8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr <= '0;
    end else if (clear) begin
      corr <= '0;
    end else if (advance[2]) begin
      corr <= {high_result, low_result[7:0]};
    end
  end

endmodule
