module svo_metric #(
  parameter int CORRELATORS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         in_valid,
  input  logic [CORRELATORS-1:0][15:0] corr,
  input  logic [CORRELATORS-1:0]       az,
  input  logic [CORRELATORS-1:0][1:0]  role,
  input  logic [2:0]                   scale,
  output logic [15:0]                  metric_a,
  output logic [15:0]                  metric_b,
  output logic [15:0]                  sync_a,
  output logic [15:0]                  sync_b,
  output logic [15:0]                  symbol_a,
  output logic [15:0]                  symbol_b
);

  localparam int WIDTH = 19;
  localparam logic [1:0] ROLE_OFF = 2'd0;
  localparam logic [1:0] ROLE_SYNC = 2'd1;
  localparam logic [1:0] ROLE_ONE = 2'd2;
  localparam logic [1:0] ROLE_ZERO = 2'd3;

  // 3:2 compressor on whole rows, carry row above sum row
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c,
    input logic             inject
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;

    sum = a ^ b ^ c;
    carry = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), inject};
    return {carry, sum};
  endfunction

  // nine rows and eight unit bits, the bits in the empty carry LSBs
  function automatic logic [WIDTH-1:0] row_sum(
    input logic [8:0][WIDTH-1:0] rows,
    input logic [7:0]            units
  );
    logic [5:0][WIDTH-1:0] level1;
    logic [3:0][WIDTH-1:0] level2;
    logic [2:0][WIDTH-1:0] level3;
    logic [1:0][WIDTH-1:0] level4;

    level1[1:0] = compress(rows[0], rows[1], rows[2], units[0]);
    level1[3:2] = compress(rows[3], rows[4], rows[5], units[1]);
    level1[5:4] = compress(rows[6], rows[7], rows[8], units[2]);
    level2[1:0] = compress(level1[0], level1[1], level1[2], units[3]);
    level2[3:2] = compress(level1[3], level1[4], level1[5], units[4]);
    level3[1:0] = compress(level2[0], level2[1], level2[2], units[5]);
    level3[2] = level2[3];
    level4 = compress(level3[0], level3[1], level3[2], units[6]);
    return level4[0] + level4[1] + {{(WIDTH-1){1'b0}}, units[7]};
  endfunction

  // magnitudes and selections
  logic [7:0]       sign;
  logic [7:0][14:0] magnitude;
  logic [7:0]       select_a;
  logic [7:0]       select_b;
  logic [7:0]       select_sync_a;
  logic [7:0]       select_sync_b;
  logic [7:0]       select_one_a;
  logic [7:0]       select_one_b;
  logic [7:0]       select_zero_a;
  logic [7:0]       select_zero_b;

  always_comb begin
    sign = '0;
    magnitude = '0;
    select_a = '0;
    select_b = '0;
    select_sync_a = '0;
    select_sync_b = '0;
    select_one_a = '0;
    select_one_b = '0;
    select_zero_a = '0;
    select_zero_b = '0;
    for (int k = 0; k < CORRELATORS; k++) begin
      sign[k] = corr[k][15];
      magnitude[k] = corr[k][14:0] ^ {15{corr[k][15]}};
      select_a[k] = !az[k] && role[k] != ROLE_OFF;
      select_b[k] = az[k] && role[k] != ROLE_OFF;
      select_sync_a[k] = !az[k] && role[k] == ROLE_SYNC;
      select_sync_b[k] = az[k] && role[k] == ROLE_SYNC;
      select_one_a[k] = !az[k] && role[k] == ROLE_ONE;
      select_one_b[k] = az[k] && role[k] == ROLE_ONE;
      select_zero_a[k] = !az[k] && role[k] == ROLE_ZERO;
      select_zero_b[k] = az[k] && role[k] == ROLE_ZERO;
    end
  end

  // Each |r| enters as r ^ sign with the sign as its unit bit, and each -|r|
  // as ~(r ^ sign) with the inverted sign. Symbol rows have bit 15 flipped so
  // that they stay unsigned, and the extra row of 2^18 (-8 * 2^15 modulo
  // 2^19) restores it.
  function automatic logic [WIDTH-1:0] magnitude_sum(
    input logic [7:0]       negative,
    input logic [7:0][14:0] value,
    input logic [7:0]       select
  );
    logic [8:0][WIDTH-1:0] rows;

    rows = '0;
    for (int k = 0; k < 8; k++) begin
      rows[k] = {4'b0, value[k] & {15{select[k]}}};
    end
    return row_sum(rows, negative & select);
  endfunction

  function automatic logic [WIDTH-1:0] symbol_sum(
    input logic [7:0]       negative,
    input logic [7:0][14:0] value,
    input logic [7:0]       one,
    input logic [7:0]       zero
  );
    logic [8:0][WIDTH-1:0] rows;
    logic [7:0]            units;

    for (int k = 0; k < 8; k++) begin
      rows[k] = {3'b0, !zero[k], (value[k] ^ {15{zero[k]}}) & {15{one[k] || zero[k]}}};
      units[k] = (one[k] || zero[k]) && (negative[k] ^ zero[k]);
    end
    rows[8] = 19'h40000;
    return row_sum(rows, units);
  endfunction

  // scale and saturate
  function automatic logic [15:0] scale_magnitude(input logic [WIDTH-1:0] sum, input logic [2:0] shift);
    logic [WIDTH-1:0] shifted;

    shifted = sum >> shift;
    return (shifted[WIDTH-1:16] != '0) ? 16'hffff : shifted[15:0];
  endfunction

  function automatic logic [15:0] scale_symbol(input logic [WIDTH-1:0] sum, input logic [2:0] shift);
    logic signed [WIDTH-1:0] shifted;

    shifted = $signed(sum) >>> shift;
    if (shifted > 19'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_a <= '0;
      metric_b <= '0;
      sync_a <= '0;
      sync_b <= '0;
      symbol_a <= '0;
      symbol_b <= '0;
    end else if (clear) begin
      metric_a <= '0;
      metric_b <= '0;
      sync_a <= '0;
      sync_b <= '0;
      symbol_a <= '0;
      symbol_b <= '0;
    end else if (in_valid) begin
      metric_a <= scale_magnitude(magnitude_sum(sign, magnitude, select_a), scale);
      metric_b <= scale_magnitude(magnitude_sum(sign, magnitude, select_b), scale);
      sync_a <= scale_magnitude(magnitude_sum(sign, magnitude, select_sync_a), scale);
      sync_b <= scale_magnitude(magnitude_sum(sign, magnitude, select_sync_b), scale);
      symbol_a <= scale_symbol(symbol_sum(sign, magnitude, select_one_a, select_zero_a), scale);
      symbol_b <= scale_symbol(symbol_sum(sign, magnitude, select_one_b, select_zero_b), scale);
    end
  end

endmodule
