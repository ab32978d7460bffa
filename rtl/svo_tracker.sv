module svo_tracker #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        clear_counters,
  input  logic        stripe_a_valid,
  input  logic        stripe_a_sync,
  input  logic        stripe_a_marker,
  input  logic        marker_clear,
  input  logic [31:0] stripe_a_time,
  input  logic [15:0] stripe_a_symbol,
  input  logic        stripe_b_valid,
  input  logic        stripe_b_sync,
  input  logic [31:0] stripe_b_time,
  input  logic [15:0] stripe_b_symbol,
  input  logic        saturate,
  input  logic [9:0]  win_len,
  input  logic [7:0]  kp,
  input  logic [7:0]  ki,
  input  logic [15:0] bias,
  input  logic [15:0] nom_step,
  input  logic [15:0] min_step,
  output logic        upd_valid,
  output logic        upd_marker,
  output logic [15:0] upd_step,
  output logic [15:0] upd_corr,
  output logic [7:0]  ref_count,
  output logic        trellis_restart,
  output logic        trellis_first_valid,
  output logic [16:0] trellis_first_metric,
  output logic        trellis_second_valid,
  output logic [16:0] trellis_second_metric,
  input  logic [7:0]  trellis_bits,
  input  logic [3:0]  trellis_bit_count,
  output logic        record_push,
  output logic [63:0] record_data,
  output logic        record_lost
);

  // The loop settings are copied into local registers, so the loop filter
  // starts from flip-flops beside it and not from the distant configuration
  // registers.
  logic [7:0]  loop_kp;
  logic [7:0]  loop_ki;
  logic [15:0] loop_min_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_kp <= '0;
      loop_ki <= '0;
      loop_min_step <= '0;
    end else if ({kp, ki, min_step} != {loop_kp, loop_ki, loop_min_step}) begin
      loop_kp <= kp;
      loop_ki <= ki;
      loop_min_step <= min_step;
    end
  end

  // window length limited to 2..512, as 32 and 64 times that
  logic [14:0] half_window;
  logic [15:0] full_window;
  logic [14:0] half_window_next;
  logic [15:0] full_window_next;

  always_comb begin
    if (win_len < 10'd2) begin
      half_window_next = 15'd64;
      full_window_next = 16'd128;
    end else if (win_len > 10'd512) begin
      half_window_next = 15'd16384;
      full_window_next = 16'd32768;
    end else begin
      half_window_next = {win_len, 5'd0};
      full_window_next = {win_len, 6'd0};
    end
  end

  // The copies of the configuration load only when it differs, so their
  // clocks stay gated while the configuration holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_window <= 15'd16384;
      full_window <= 16'd32768;
    end else if ({half_window_next, full_window_next} != {half_window, full_window}) begin
      half_window <= half_window_next;
      full_window <= full_window_next;
    end
  end

  // saturation flag aligned with the stripe that its update decides
  logic [8:0] saturate_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturate_delay <= '0;
    end else if (clear) begin
      saturate_delay <= '0;
    end else if (saturate || (saturate_delay != '0)) begin
      saturate_delay <= {saturate_delay[7:0], saturate};
    end
  end

  // classification and period error, edge 20
  logic        have_reference;
  logic [31:0] previous_time;
  logic        cross_seen;
  logic [31:0] cross_time;
  logic        burst_saturated;
  logic [31:0] same;
  logic        is_reference;
  logic        cross_now;
  logic [17:0] excess;
  logic [15:0] error;

  assign same = stripe_a_time - previous_time;
  assign is_reference = stripe_a_valid && stripe_a_sync && (!have_reference || same >= {17'd0, half_window});
  assign cross_now = stripe_b_valid && stripe_b_sync;

  // Above 2^17 the period error saturates, so only the low bits of the
  // interval enter the subtraction.
  assign excess = {1'b0, same[16:0]} - {2'b00, full_window};

  always_comb begin
    if ((|same[31:17]) || (!excess[17] && excess[16:15] != 2'b00)) begin
      error = 16'h7fff;
    end else if (excess[17] && excess[16:15] != 2'b11) begin
      error = 16'h8000;
    end else begin
      error = excess[15:0];
    end
  end

  logic        update;
  logic        update_loop;
  logic        update_marker;
  logic [15:0] update_error;
  logic        ending_small;
  logic [19:0] ending_same;
  logic [31:0] ending_cross;
  logic        ending_cross_seen;
  logic        ending_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_reference <= 1'b0;
      previous_time <= '0;
      cross_seen <= 1'b0;
      cross_time <= '0;
      burst_saturated <= 1'b0;
      update <= 1'b0;
      update_loop <= 1'b0;
      update_marker <= 1'b0;
      update_error <= '0;
      ending_small <= 1'b0;
      ending_same <= '0;
      ending_cross <= '0;
      ending_cross_seen <= 1'b0;
      ending_saturated <= 1'b0;
      trellis_restart <= 1'b0;
      trellis_first_valid <= 1'b0;
      trellis_first_metric <= '0;
      trellis_second_valid <= 1'b0;
      trellis_second_metric <= '0;
    end else if (clear) begin
      have_reference <= 1'b0;
      previous_time <= '0;
      cross_seen <= 1'b0;
      cross_time <= '0;
      burst_saturated <= 1'b0;
      update <= 1'b0;
      update_loop <= 1'b0;
      update_marker <= 1'b0;
      update_error <= '0;
      ending_small <= 1'b0;
      ending_same <= '0;
      ending_cross <= '0;
      ending_cross_seen <= 1'b0;
      ending_saturated <= 1'b0;
      trellis_restart <= 1'b0;
      trellis_first_valid <= 1'b0;
      trellis_first_metric <= '0;
      trellis_second_valid <= 1'b0;
      trellis_second_metric <= '0;
    end else begin
      if (is_reference) begin
        have_reference <= 1'b1;
        previous_time <= stripe_a_time;
      end

      // a B stripe on the deciding sample of a reference opens the next burst
      if (is_reference) begin
        cross_seen <= cross_now;
      end else if (cross_now) begin
        cross_seen <= 1'b1;
      end
      if (cross_now && (is_reference || !cross_seen)) begin
        cross_time <= stripe_b_time;
      end

      burst_saturated <= !is_reference && (burst_saturated || saturate_delay[8]);

      update <= is_reference && have_reference;
      update_loop <= is_reference && have_reference && (same < {15'd0, {1'b0, full_window} + {2'b00, half_window}});
      if (marker_clear) begin
        update_marker <= 1'b0;
      end else if (stripe_a_valid) begin
        update_marker <= stripe_a_marker;
      end
      if (stripe_a_valid) begin
        update_error <= error;
        ending_small <= same[31:20] == 12'd0;
        ending_same <= same[19:0];
        ending_cross <= cross_time - previous_time;
        ending_cross_seen <= cross_seen;
        ending_saturated <= burst_saturated || saturate_delay[8];
      end

      // trellis inputs, data stripe metrics less the bias
      trellis_restart <= is_reference;
      trellis_first_valid <= stripe_a_valid && !stripe_a_sync;
      trellis_second_valid <= stripe_b_valid && !stripe_b_sync;
      if (stripe_a_valid && !stripe_a_sync) begin
        trellis_first_metric <= {stripe_a_symbol[15], stripe_a_symbol} - {bias[15], bias};
      end
      if (stripe_b_valid && !stripe_b_sync) begin
        trellis_second_metric <= {stripe_b_symbol[15], stripe_b_symbol} - {bias[15], bias};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_count <= '0;
    end else if (clear_counters) begin
      ref_count <= '0;
    end else if (is_reference && !clear) begin
      ref_count <= ref_count + 8'd1;
    end
  end

  // loop filter, edge 21
  // S - floor(e*KI/64) is computed as floor((64*S + 63 - e*KI) / 64), so
  // that the product and the step share one adder.
  logic signed [25:0] step_sum;
  logic signed [25:0] step_margin;
  logic signed [24:0] phase_product;
  logic [15:0]        step_next;
  logic [15:0]        correction;

  assign step_sum = $signed({4'd0, upd_step, 6'h3f}) - $signed(update_error) * $signed({1'b0, loop_ki});
  assign step_margin = $signed({4'd0, upd_step, 6'h3f}) - $signed({4'd0, loop_min_step, 6'd0}) - $signed(update_error) * $signed({1'b0, loop_ki});
  assign phase_product = $signed(update_error) * $signed({1'b0, loop_kp});

  always_comb begin
    if (step_sum >= 26'sd4194304) begin
      step_next = 16'hffff;
    end else if (step_margin < 26'sd0) begin
      step_next = loop_min_step;
    end else begin
      step_next = step_sum[21:6];
    end
    if (!phase_product[24] && phase_product[23:11] != 13'd0) begin
      correction = 16'h7fff;
    end else if (phase_product[24] && phase_product[23:11] != 13'h1fff) begin
      correction = 16'h8000;
    end else begin
      correction = {phase_product[11:0], 4'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_marker <= 1'b0;
      upd_step <= '0;
      upd_corr <= '0;
    end else if (clear) begin
      upd_valid <= 1'b0;
      upd_marker <= 1'b0;
      upd_step <= nom_step;
      upd_corr <= '0;
    end else begin
      // a burst of more than one and a half windows means a missed reference,
      // so the loop is left alone
      upd_valid <= update_loop;
      upd_marker <= update_loop && update_marker && !marker_clear;
      if (update_loop) begin
        upd_step <= step_next;
        upd_corr <= correction;
      end
    end
  end

  // record of the burst: lateral position by restoring division, one
  // quotient bit per cycle
  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_SETUP,
    JOB_DIVIDE,
    JOB_FINISH
  } job_state_t;

  job_state_t  job_state;
  logic        job_free;
  logic        job_valid;
  logic [19:0] job_same;
  logic [31:0] job_dividend;
  logic [19:0] job_remainder;
  logic [15:0] job_quotient;
  logic [5:0]  job_steps;
  logic [15:0] job_error;
  logic [15:0] job_step;
  logic        job_saturated;
  logic [2:0]  job_take;
  logic        job_decided;
  logic [7:0]  job_bits;
  logic [3:0]  job_bit_count;
  logic [20:0] partial;
  logic        fits;
  logic [19:0] reduced;
  logic        job_below;

  assign job_free = job_state == JOB_IDLE || (job_state == JOB_FINISH && job_decided);
  assign partial = {job_remainder, job_dividend[31]};
  assign fits = partial >= {1'b0, job_same};
  assign reduced = 20'(partial - {1'b0, job_same});
  assign job_below = job_dividend[31:20] == 12'd0 && job_dividend[19:0] < job_same;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      job_valid <= 1'b0;
      job_same <= '0;
      job_dividend <= '0;
      job_remainder <= '0;
      job_quotient <= '0;
      job_steps <= '0;
      job_error <= '0;
      job_step <= '0;
      job_saturated <= 1'b0;
      job_take <= '0;
      job_decided <= 1'b0;
      job_bits <= '0;
      job_bit_count <= '0;
    end else if (clear) begin
      job_state <= JOB_IDLE;
      job_valid <= 1'b0;
      job_same <= '0;
      job_dividend <= '0;
      job_remainder <= '0;
      job_quotient <= '0;
      job_steps <= '0;
      job_error <= '0;
      job_step <= '0;
      job_saturated <= 1'b0;
      job_take <= '0;
      job_decided <= 1'b0;
      job_bits <= '0;
      job_bit_count <= '0;
    end else begin
      job_take <= {job_take[1:0], update && job_free};

      // The trellis holds the result of a burst from three cycles after the
      // burst ends until two cycles after the next one ends, so it is read
      // at that fixed delay.
      if (job_take[2]) begin
        job_decided <= 1'b1;
        job_bits <= trellis_bits;
        job_bit_count <= trellis_bit_count;
      end

      case (job_state)
        JOB_IDLE: begin
        end
        JOB_SETUP: begin
          job_step <= upd_step;
          job_quotient <= '0;
          // With cross below same the first 32 quotient bits are zero, so
          // the division starts at the fraction.
          if (!job_valid) begin
            job_state <= JOB_FINISH;
          end else if (job_below) begin
            job_remainder <= job_dividend[19:0];
            job_dividend <= '0;
            job_steps <= 6'd16;
            job_state <= JOB_DIVIDE;
          end else begin
            job_remainder <= '0;
            job_steps <= 6'd48;
            job_state <= JOB_DIVIDE;
          end
        end
        JOB_DIVIDE: begin
          job_dividend <= {job_dividend[30:0], 1'b0};
          if (fits) begin
            job_remainder <= reduced;
          end else begin
            job_remainder <= partial[19:0];
          end
          job_quotient <= {job_quotient[14:0], fits};
          job_steps <= job_steps - 6'd1;
          if (job_steps == 6'd1) begin
            job_state <= JOB_FINISH;
          end
        end
        default: begin
          if (job_decided) begin
            job_state <= JOB_IDLE;
          end
        end
      endcase

      if (update && job_free) begin
        job_state <= JOB_SETUP;
        job_valid <= ending_cross_seen && ending_small;
        job_same <= ending_same;
        job_dividend <= ending_cross;
        job_error <= update_error;
        job_saturated <= ending_saturated;
        job_decided <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_push <= 1'b0;
      record_data <= '0;
      record_lost <= 1'b0;
    end else if (clear) begin
      record_push <= 1'b0;
      record_data <= '0;
      record_lost <= 1'b0;
    end else begin
      record_push <= job_state == JOB_FINISH && job_decided;
      if (job_state == JOB_FINISH && job_decided) begin
        record_data <= {job_saturated, job_valid, 2'(CHANNEL), job_bit_count, job_bits, job_step, job_error, job_quotient};
      end
      // A reference that comes while the last record is still being built
      // loses its own record, which counts as a drop.
      record_lost <= update && !job_free;
    end
  end

endmodule
