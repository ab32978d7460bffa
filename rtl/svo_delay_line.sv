module svo_delay_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         z_valid,
  input  logic         z_marker,
  input  logic         marker_clear,
  input  logic [8:0]   z,
  output logic         tap_valid,
  output logic         tap_marker,
  output logic [340:0] taps
);

  localparam int TAPS = 31;
  localparam int SPACING = 4;
  localparam int LENGTH = SPACING * (TAPS - 1) + 1;

  // chip sum, edge 4
  logic [2:0][8:0] previous;
  logic [10:0]     chip_sum;

  assign chip_sum = 11'($signed(z))
                  + 11'($signed(previous[0]))
                  + 11'($signed(previous[1]))
                  + 11'($signed(previous[2]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else if (clear) begin
      previous <= '0;
    end else if (z_valid) begin
      previous <= {previous[1:0], z};
    end
  end

  // The line stops at q[n-120], the oldest tap. Clear shifts zeros in rather
  // than resetting every entry, to save a gate per flip-flop, so the line is
  // empty after 121 cycles, well inside the 512-cycle clearing state.
  logic [LENGTH-1:0][10:0] line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (clear) begin
      line <= {line[LENGTH-2:0], 11'd0};
    end else if (z_valid) begin
      line <= {line[LENGTH-2:0], chip_sum};
    end
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    assign taps[11*j +: 11] = line[SPACING*j];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_marker <= 1'b0;
    end else if (clear) begin
      tap_valid <= 1'b0;
      tap_marker <= 1'b0;
    end else begin
      tap_valid <= z_valid;
      tap_marker <= z_valid && z_marker && !marker_clear;
    end
  end

endmodule
