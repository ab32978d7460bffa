module svo_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic        marker_clear,
  input  logic [7:0]  in_data,
  input  logic [3:0]  dc_shift,
  input  logic [15:0] nom_step,
  input  logic        upd_valid,
  input  logic [15:0] upd_step,
  input  logic [15:0] upd_corr,
  output logic        z_valid,
  output logic        z_marker,
  output logic [8:0]  z
);

  // interpolator coefficients, times 64
  function automatic logic signed [3:0] coef0(input logic [2:0] mu);
    case (mu)
      3'd0:    return 4'sd0;
      3'd1:    return -4'sd2;
      3'd2:    return -4'sd4;
      3'd3:    return -4'sd4;
      3'd4:    return -4'sd4;
      3'd5:    return -4'sd3;
      3'd6:    return -4'sd2;
      default: return -4'sd1;
    endcase
  endfunction

  function automatic logic signed [7:0] coef1(input logic [2:0] mu);
    case (mu)
      3'd0:    return 8'sd64;
      3'd1:    return 8'sd59;
      3'd2:    return 8'sd52;
      3'd3:    return 8'sd44;
      3'd4:    return 8'sd36;
      3'd5:    return 8'sd27;
      3'd6:    return 8'sd18;
      default: return 8'sd8;
    endcase
  endfunction

  function automatic logic signed [7:0] coef2(input logic [2:0] mu);
    case (mu)
      3'd0:    return 8'sd0;
      3'd1:    return 8'sd8;
      3'd2:    return 8'sd18;
      3'd3:    return 8'sd27;
      3'd4:    return 8'sd36;
      3'd5:    return 8'sd44;
      3'd6:    return 8'sd52;
      default: return 8'sd59;
    endcase
  endfunction

  function automatic logic signed [3:0] coef3(input logic [2:0] mu);
    case (mu)
      3'd0:    return 4'sd0;
      3'd1:    return -4'sd1;
      3'd2:    return -4'sd2;
      3'd3:    return -4'sd3;
      3'd4:    return -4'sd4;
      3'd5:    return -4'sd4;
      3'd6:    return -4'sd4;
      default: return -4'sd2;
    endcase
  endfunction

  // dc removal, edge 1
  logic signed [7:0]  x;
  logic signed [15:0] mean;
  logic signed [8:0]  y;
  logic signed [17:0] mean_error;
  logic signed [15:0] mean_step;

  assign x = in_data;

  // Both operands lie in -128..127, so the difference fits nine bits and
  // never needs saturating.
  assign y = 9'(x) - 9'($signed(mean[15:8]));
  assign mean_error = {x[7], x[7], x, 8'b0} - 18'(mean);
  assign mean_step = 16'(mean_error >>> dc_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean <= '0;
    end else if (clear) begin
      mean <= '0;
    end else if (in_valid) begin
      mean <= mean + mean_step;
    end
  end

  // sample history, y0 newest
  logic signed [8:0] y0;
  logic signed [8:0] y1;
  logic signed [8:0] y2;
  logic signed [8:0] y3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y0 <= '0;
      y1 <= '0;
      y2 <= '0;
      y3 <= '0;
    end else if (clear) begin
      y0 <= '0;
      y1 <= '0;
      y2 <= '0;
      y3 <= '0;
    end else if (in_valid) begin
      y0 <= y;
      y1 <= y0;
      y2 <= y1;
      y3 <= y2;
    end
  end

  // phase accumulator, edge 1
  logic [15:0]        phase;
  logic [15:0]        step;
  logic signed [18:0] target;
  logic [16:0]        target_limited;
  logic               strobe;

  // An update in a cycle without a sample still moves the phase, with the
  // step counted as 0 and no strobe.
  assign target = 19'(phase)
                + (in_valid ? 19'(step) : 19'd0)
                - (upd_valid ? 19'($signed(upd_corr)) : 19'd0);

  always_comb begin
    if (target < 0) begin
      target_limited = '0;
    end else if (target > 19'sd131071) begin
      target_limited = '1;
    end else begin
      target_limited = target[16:0];
    end
  end

  assign strobe = in_valid && target_limited[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      step <= '0;
    end else if (clear) begin
      phase <= '0;
      step <= nom_step;
    end else begin
      if (in_valid || upd_valid) begin
        phase <= target_limited[15:0];
      end
      if (upd_valid) begin
        step <= upd_step;
      end
    end
  end

  // marker waits for the next strobe
  logic marker_pending;
  logic marker_due;
  logic strobe1;
  logic marker1;

  assign marker_due = marker_pending || in_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending <= 1'b0;
      strobe1 <= 1'b0;
      marker1 <= 1'b0;
    end else if (clear) begin
      marker_pending <= 1'b0;
      strobe1 <= 1'b0;
      marker1 <= 1'b0;
    end else begin
      if (marker_clear) begin
        marker_pending <= 1'b0;
      end else if (in_valid) begin
        marker_pending <= marker_due && !strobe;
      end
      strobe1 <= strobe;
      marker1 <= strobe && marker_due && !marker_clear;
    end
  end

  // products, edge 2
  logic [2:0]         mu;
  logic signed [11:0] product0;
  logic signed [15:0] product1;
  logic signed [15:0] product2;
  logic signed [11:0] product3;
  logic               strobe2;
  logic               marker2;

  assign mu = phase[15:13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product0 <= '0;
      product1 <= '0;
      product2 <= '0;
      product3 <= '0;
    end else if (clear) begin
      product0 <= '0;
      product1 <= '0;
      product2 <= '0;
      product3 <= '0;
    end else if (strobe1) begin
      product0 <= 12'(coef0(mu)) * 12'(y0);
      product1 <= 16'(coef1(mu)) * 16'(y1);
      product2 <= 16'(coef2(mu)) * 16'(y2);
      product3 <= 12'(coef3(mu)) * 12'(y3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe2 <= 1'b0;
      marker2 <= 1'b0;
    end else if (clear) begin
      strobe2 <= 1'b0;
      marker2 <= 1'b0;
    end else begin
      strobe2 <= strobe1;
      marker2 <= marker1 && !marker_clear;
    end
  end

  // sum and saturation, edge 3
  logic signed [16:0] product_sum;
  logic signed [10:0] scaled;
  logic [8:0]         z_next;

  assign product_sum = 17'(product0) + 17'(product1) + 17'(product2) + 17'(product3);
  assign scaled = 11'(product_sum >>> 6);

  always_comb begin
    if (scaled > 11'sd255) begin
      z_next = 9'h0ff;
    end else if (scaled < -11'sd256) begin
      z_next = 9'h100;
    end else begin
      z_next = scaled[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z <= '0;
    end else if (clear) begin
      z <= '0;
    end else if (strobe2) begin
      z <= z_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      z_marker <= 1'b0;
    end else if (clear) begin
      z_valid <= 1'b0;
      z_marker <= 1'b0;
    end else begin
      z_valid <= strobe2;
      z_marker <= marker2 && !marker_clear;
    end
  end

endmodule
