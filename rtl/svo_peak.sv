module svo_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        u_valid,
  input  logic        u_marker,
  input  logic        marker_clear,
  input  logic [15:0] u_a,
  input  logic [15:0] u_b,
  input  logic [15:0] u_sync_a,
  input  logic [15:0] u_sync_b,
  input  logic [15:0] u_symbol_a,
  input  logic [15:0] u_symbol_b,
  input  logic [15:0] peak_thresh,
  input  logic [15:0] sync_thresh,
  output logic        stripe_a_valid,
  output logic        stripe_a_sync,
  output logic        stripe_a_marker,
  output logic [31:0] stripe_a_time,
  output logic [15:0] stripe_a_symbol,
  output logic [63:0] stripe_a_entry,
  output logic        stripe_b_valid,
  output logic        stripe_b_sync,
  output logic        stripe_b_marker,
  output logic [31:0] stripe_b_time,
  output logic [15:0] stripe_b_symbol,
  output logic [63:0] stripe_b_entry
);

  // one restoring step: {quotient bit, remainder}
  function automatic logic [17:0] divide_step(input logic [16:0] remainder, input logic [16:0] divisor);
    logic [17:0] trial;
    trial = {remainder, 1'b0} - {1'b0, divisor};
    if (trial[17]) begin
      return {1'b0, remainder[15:0], 1'b0};
    end
    return {1'b1, trial[16:0]};
  endfunction

  logic [1:0][15:0] value;
  logic [1:0][15:0] sync_metric;
  logic [1:0][15:0] symbol_metric;
  logic [1:0]       out_valid;
  logic [1:0]       out_sync;
  logic [1:0]       out_marker;
  logic [1:0][31:0] out_time;
  logic [1:0][15:0] out_symbol;
  logic [1:0][15:0] out_peak;
  logic [1:0][15:0] out_left;
  logic [1:0][15:0] out_right;

  assign value = {u_b, u_a};
  assign sync_metric = {u_sync_b, u_sync_a};
  assign symbol_metric = {u_symbol_b, u_symbol_a};

  // only r mod 2^26 reaches t = 64 * r mod 2^32
  logic [25:0] index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (clear) begin
      index <= '0;
    end else if (u_valid) begin
      index <= index + 26'd1;
    end
  end

  for (genvar azimuth = 0; azimuth < 2; azimuth++) begin : g_azimuth

    logic        rising;
    logic        level;
    logic        found;
    logic [15:0] previous;
    logic        active;
    logic        extended;
    logic        peak_ok;
    logic        sync_ok;
    logic [15:0] left;
    logic [15:0] symbol;
    logic [26:0] centre;

    // candidate run, decided at edge 11
    assign rising = value[azimuth] > previous;
    assign level = value[azimuth] == previous;
    assign found = u_valid && active && !rising && !level && peak_ok && !clear;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous <= '0;
        active <= 1'b0;
        extended <= 1'b0;
      end else if (clear) begin
        previous <= '0;
        active <= 1'b0;
        extended <= 1'b0;
      end else if (u_valid) begin
        previous <= value[azimuth];
        if (rising) begin
          active <= 1'b1;
          extended <= 1'b0;
        end else if (!level) begin
          active <= 1'b0;
        end else if (active) begin
          extended <= 1'b1;
        end
      end
    end

    // centre holds r + e, so t is 32 * centre plus the parabolic offset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left <= '0;
        symbol <= '0;
        centre <= '0;
        peak_ok <= 1'b0;
        sync_ok <= 1'b0;
      end else if (u_valid) begin
        if (rising) begin
          left <= previous;
          symbol <= symbol_metric[azimuth];
          centre <= {index, 1'b0};
          peak_ok <= value[azimuth] >= peak_thresh;
          sync_ok <= sync_metric[azimuth] >= sync_thresh;
        end else if (level) begin
          centre <= centre + 27'd1;
        end
      end
    end

    // a run ends on a falling value and the next one starts on a rising value
    // after it, so an azimuth decides at most every second cycle and four
    // slots hold every stripe between edges 11 and 19
    logic [1:0]       write_slot;
    logic [3:0][15:0] slot_left;
    logic [3:0][15:0] slot_peak;
    logic [3:0][15:0] slot_right;
    logic [3:0][15:0] slot_symbol;
    logic [3:0][26:0] slot_centre;
    logic [3:0]       slot_sync;
    logic [3:0]       slot_marker;
    logic [3:0]       slot_plateau;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot <= '0;
      end else if (clear) begin
        write_slot <= '0;
      end else if (found) begin
        write_slot <= write_slot + 2'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_left <= '0;
        slot_peak <= '0;
        slot_right <= '0;
        slot_symbol <= '0;
        slot_centre <= '0;
        slot_sync <= '0;
        slot_plateau <= '0;
      end else if (found) begin
        slot_left[write_slot] <= left;
        slot_peak[write_slot] <= previous;
        slot_right[write_slot] <= value[azimuth];
        slot_symbol[write_slot] <= symbol;
        slot_centre[write_slot] <= centre;
        slot_sync[write_slot] <= sync_ok;
        slot_plateau[write_slot] <= extended;
      end
    end

    // a new arm drops the marker of the last one
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_marker <= '0;
      end else if (marker_clear) begin
        slot_marker <= '0;
      end else if (found) begin
        slot_marker[write_slot] <= u_marker;
      end
    end

    // stage valid and slot, edges 11 to 18
    // The slot and divider registers load only behind a valid stage, since
    // nothing reads them in between, so their clocks stay gated.
    logic [18:11]      stage_valid;
    logic [18:11][1:0] stage_slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else if (clear) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[17:11], found};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_slot <= '0;
      end else begin
        if (found) begin
          stage_slot[11] <= write_slot;
        end
        for (int stage = 12; stage <= 18; stage++) begin
          if (stage_valid[stage - 1]) begin
            stage_slot[stage] <= stage_slot[stage - 1];
          end
        end
      end
    end

    assert property (@(posedge clk) stage_valid[11] |-> !found);

    // numerator and denominator, edge 12
    logic [15:0] near_left;
    logic [15:0] near_peak;
    logic [15:0] near_right;
    logic [16:0] denominator;

    assign near_left = slot_left[stage_slot[11]];
    assign near_peak = slot_peak[stage_slot[11]];
    assign near_right = slot_right[stage_slot[11]];
    assign denominator = {near_peak, 1'b0} - {1'b0, near_left} - {1'b0, near_right};

    // |num| < den / 2, so floor(32 * |num| / (2c - a - b)) has five bits
    logic [17:12]       negative;
    logic [16:12][16:0] remainder;
    logic [16:12][16:0] divisor;
    logic [0:0]         quotient_13;
    logic [1:0]         quotient_14;
    logic [2:0]         quotient_15;
    logic [3:0]         quotient_16;
    logic [4:0]         quotient_17;
    logic [17:13]       quotient_bit;
    logic [16:13][16:0] remainder_next;

    assign {quotient_bit[13], remainder_next[13]} = divide_step(remainder[12], divisor[12]);
    assign {quotient_bit[14], remainder_next[14]} = divide_step(remainder[13], divisor[13]);
    assign {quotient_bit[15], remainder_next[15]} = divide_step(remainder[14], divisor[14]);
    assign {quotient_bit[16], remainder_next[16]} = divide_step(remainder[15], divisor[15]);
    assign quotient_bit[17] = {remainder[16], 1'b0} >= {1'b0, divisor[16]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        negative <= '0;
        remainder <= '0;
        divisor <= '0;
        quotient_13 <= '0;
        quotient_14 <= '0;
        quotient_15 <= '0;
        quotient_16 <= '0;
        quotient_17 <= '0;
      end else begin
        if (stage_valid[11]) begin
          negative[12] <= near_right < near_left;
          remainder[12] <= near_right < near_left ? {1'b0, near_left - near_right} : {1'b0, near_right - near_left};
          divisor[12] <= denominator;
        end
        if (stage_valid[12]) begin
          negative[13] <= negative[12];
          remainder[13] <= remainder_next[13];
          divisor[13] <= divisor[12];
          quotient_13 <= quotient_bit[13];
        end
        if (stage_valid[13]) begin
          negative[14] <= negative[13];
          remainder[14] <= remainder_next[14];
          divisor[14] <= divisor[13];
          quotient_14 <= {quotient_13, quotient_bit[14]};
        end
        if (stage_valid[14]) begin
          negative[15] <= negative[14];
          remainder[15] <= remainder_next[15];
          divisor[15] <= divisor[14];
          quotient_15 <= {quotient_14, quotient_bit[15]};
        end
        if (stage_valid[15]) begin
          negative[16] <= negative[15];
          remainder[16] <= remainder_next[16];
          divisor[16] <= divisor[15];
          quotient_16 <= {quotient_15, quotient_bit[16]};
        end
        if (stage_valid[16]) begin
          negative[17] <= negative[16];
          quotient_17 <= {quotient_16, quotient_bit[17]};
        end
      end
    end

    // signed offset, edge 18
    logic [5:0] fraction;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fraction <= '0;
      end else if (stage_valid[17]) begin
        fraction <= negative[17] ? -{1'b0, quotient_17} : {1'b0, quotient_17};
      end
    end

    // arrival time and outputs, edge 19
    logic [1:0]  final_slot;
    logic [31:0] offset_time;

    assign final_slot = stage_slot[18];
    assign offset_time = slot_plateau[final_slot] ? 32'd0 : {{26{fraction[5]}}, fraction};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid[azimuth] <= 1'b0;
      end else if (clear) begin
        out_valid[azimuth] <= 1'b0;
      end else begin
        out_valid[azimuth] <= stage_valid[18];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_sync[azimuth] <= 1'b0;
        out_marker[azimuth] <= 1'b0;
        out_time[azimuth] <= '0;
        out_symbol[azimuth] <= '0;
        out_peak[azimuth] <= '0;
        out_left[azimuth] <= '0;
        out_right[azimuth] <= '0;
      end else if (stage_valid[18]) begin
        out_sync[azimuth] <= slot_sync[final_slot];
        out_marker[azimuth] <= slot_marker[final_slot] && !marker_clear;
        out_time[azimuth] <= {slot_centre[final_slot], 5'b00000} + offset_time;
        out_symbol[azimuth] <= slot_symbol[final_slot];
        out_peak[azimuth] <= slot_peak[final_slot];
        out_left[azimuth] <= slot_left[final_slot];
        out_right[azimuth] <= slot_right[final_slot];
      end
    end

  end

  assign stripe_a_valid = out_valid[0];
  assign stripe_a_sync = out_sync[0];
  assign stripe_a_marker = out_marker[0];
  assign stripe_a_time = out_time[0];
  assign stripe_a_symbol = out_symbol[0];
  assign stripe_a_entry = {1'b0, out_time[0][14:0], out_right[0], out_left[0], out_peak[0]};

  assign stripe_b_valid = out_valid[1];
  assign stripe_b_sync = out_sync[1];
  assign stripe_b_marker = out_marker[1];
  assign stripe_b_time = out_time[1];
  assign stripe_b_symbol = out_symbol[1];
  assign stripe_b_entry = {1'b1, out_time[1][14:0], out_right[1], out_left[1], out_peak[1]};

endmodule
