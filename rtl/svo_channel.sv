module svo_channel #(
  parameter int CORRELATORS = 6,
  parameter int CHANNEL = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [7:0]                  smp_data,
  input  logic                        smp_valid,
  input  logic                        cfg_enable,
  input  logic [2:0]                  cfg_scale,
  input  logic [2:0]                  cfg_leak,
  input  logic [3:0]                  cfg_dc_shift,
  input  logic [15:0]                 cfg_peak_thresh,
  input  logic [15:0]                 cfg_sync_thresh,
  input  logic [9:0]                  cfg_win_len,
  input  logic [15:0]                 cfg_nom_step,
  input  logic [15:0]                 cfg_min_step,
  input  logic [7:0]                  cfg_kp,
  input  logic [7:0]                  cfg_ki,
  input  logic [15:0]                 cfg_bias,
  input  logic [CORRELATORS-1:0][30:0] cfg_template,
  input  logic [CORRELATORS-1:0]       cfg_az,
  input  logic [CORRELATORS-1:0][1:0]  cfg_role,
  input  logic                        lat_arm,
  input  logic [31:0]                 lat_arm_sample,
  input  logic                        read_request,
  input  logic [2:0]                  read_select,
  input  logic [7:0]                  read_entry,
  output logic                        read_done,
  output logic                        read_error,
  output logic [63:0]                 read_data,
  output logic                        clearing,
  output logic                        running,
  output logic                        rec_lost,
  output logic                        record_valid,
  output logic [63:0]                 record_data,
  input  logic                        record_pop
);

  // channel state
  typedef enum logic [1:0] {
    CHANNEL_OFF,
    CHANNEL_CLEARING,
    CHANNEL_RUNNING
  } channel_state_t;

  channel_state_t state;
  channel_state_t state_next;
  logic           clear;
  logic           clear_start;
  logic           clear_stop;
  logic           acc_busy;
  logic           history_busy;

  always_comb begin
    state_next = state;
    if (!cfg_enable) begin
      state_next = CHANNEL_OFF;
    end else if (state == CHANNEL_OFF) begin
      state_next = CHANNEL_CLEARING;
    end else if (state == CHANNEL_CLEARING && !clear_start && !acc_busy && !history_busy) begin
      state_next = CHANNEL_RUNNING;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CHANNEL_OFF;
      clear <= 1'b1;
      clear_start <= 1'b0;
    end else begin
      state <= state_next;
      clear <= state_next != CHANNEL_RUNNING;
      clear_start <= state == CHANNEL_OFF && state_next == CHANNEL_CLEARING;
    end
  end

  // a channel turned off while clearing stops both fills at once
  assign clear_stop = state == CHANNEL_CLEARING && state_next == CHANNEL_OFF;

  assign clearing = state == CHANNEL_CLEARING;
  assign running = state == CHANNEL_RUNNING;

  // input register, edge 0
  logic        accept;
  logic        mark;
  logic        armed;
  logic [31:0] arm_sample;
  logic [31:0] sample_count;
  logic        in_valid;
  logic        in_marker;
  logic [7:0]  in_data;

  assign accept = smp_valid && running;
  assign mark = accept && armed && sample_count == arm_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_marker <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= accept;
      in_marker <= mark && !lat_arm;
      if (accept) begin
        in_data <= smp_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (clear_start) begin
      sample_count <= '0;
    end else if (accept) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // latency marker and stamps
  logic        upd_valid;
  logic        upd_marker;
  logic        write_marker;
  logic        acc_pending;
  logic        phase_pending;
  logic [31:0] stamp_capture;
  logic [31:0] stamp_acc;
  logic [31:0] stamp_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      arm_sample <= '0;
      acc_pending <= 1'b0;
      phase_pending <= 1'b0;
      stamp_capture <= '1;
      stamp_acc <= '1;
      stamp_phase <= '1;
    end else if (lat_arm) begin
      armed <= 1'b1;
      arm_sample <= lat_arm_sample;
      acc_pending <= 1'b0;
      phase_pending <= 1'b0;
      stamp_capture <= '1;
      stamp_acc <= '1;
      stamp_phase <= '1;
    end else if (clear_start) begin
      acc_pending <= 1'b0;
      phase_pending <= 1'b0;
      stamp_capture <= '1;
      stamp_acc <= '1;
      stamp_phase <= '1;
    end else begin
      if (mark) begin
        armed <= 1'b0;
        acc_pending <= 1'b1;
        phase_pending <= 1'b1;
        stamp_capture <= sample_count;
      end
      if (write_marker && acc_pending && !clear) begin
        acc_pending <= 1'b0;
        stamp_acc <= sample_count;
      end
      if (upd_valid && upd_marker && phase_pending && !clear) begin
        phase_pending <= 1'b0;
        stamp_phase <= sample_count;
      end
    end
  end

  // front: DC removal, interpolator, chip sums
  logic [15:0]  upd_step;
  logic [15:0]  upd_corr;
  logic         z_valid;
  logic         z_marker;
  logic [8:0]   z;
  logic         tap_valid;
  logic         tap_marker;
  logic [340:0] taps;

  svo_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .in_valid     (in_valid),
    .in_marker    (in_marker),
    .marker_clear (lat_arm),
    .in_data      (in_data),
    .dc_shift     (cfg_dc_shift),
    .nom_step     (cfg_nom_step),
    .upd_valid    (upd_valid),
    .upd_step     (upd_step),
    .upd_corr     (upd_corr),
    .z_valid      (z_valid),
    .z_marker     (z_marker),
    .z            (z)
  );

  svo_delay_line u_delay_line (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .z_valid      (z_valid),
    .z_marker     (z_marker),
    .marker_clear (lat_arm),
    .z            (z),
    .tap_valid    (tap_valid),
    .tap_marker   (tap_marker),
    .taps         (taps)
  );

  // valid and marker, edges 5 to 8
  logic [8:5] stage_valid;
  logic [8:5] stage_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_marker <= '0;
    end else if (clear) begin
      stage_valid <= '0;
      stage_marker <= '0;
    end else begin
      stage_valid <= {stage_valid[7:5], tap_valid};
      stage_marker <= lat_arm ? '0 : {stage_marker[7:5], tap_marker};
    end
  end

  // correlators and azimuth metrics
  logic [CORRELATORS-1:0][15:0] corr;
  logic [15:0]                  metric_a;
  logic [15:0]                  metric_b;
  logic [15:0]                  sync_a;
  logic [15:0]                  sync_b;
  logic [15:0]                  symbol_a;
  logic [15:0]                  symbol_b;

  for (genvar k = 0; k < CORRELATORS; k++) begin : g_correlator
    svo_correlator u_correlator (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (clear),
      .advance  ({stage_valid[6], stage_valid[5], tap_valid}),
      .taps     (taps),
      .template (cfg_template[k]),
      .corr     (corr[k])
    );
  end

  svo_metric #(
    .CORRELATORS (CORRELATORS)
  ) u_metric (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .in_valid (stage_valid[7]),
    .corr     (corr),
    .az       (cfg_az),
    .role     (cfg_role),
    .scale    (cfg_scale),
    .metric_a (metric_a),
    .metric_b (metric_b),
    .sync_a   (sync_a),
    .sync_b   (sync_b),
    .symbol_a (symbol_a),
    .symbol_b (symbol_b)
  );

  // frame accumulators
  logic        u_valid;
  logic        u_marker;
  logic [15:0] u_a;
  logic [15:0] u_b;
  logic [15:0] u_sync_a;
  logic [15:0] u_sync_b;
  logic [15:0] u_symbol_a;
  logic [15:0] u_symbol_b;
  logic        saturate;

  svo_frame_acc u_frame_acc (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .clear_start  (clear_start),
    .clear_stop   (clear_stop),
    .marker_clear (lat_arm),
    .win_len      (cfg_win_len),
    .leak         (cfg_leak),
    .clear_busy   (acc_busy),
    .pre_valid    (stage_valid[6]),
    .in_valid     (stage_valid[8]),
    .in_marker    (stage_marker[8]),
    .metric_a     (metric_a),
    .metric_b     (metric_b),
    .sync_a       (sync_a),
    .sync_b       (sync_b),
    .symbol_a     (symbol_a),
    .symbol_b     (symbol_b),
    .u_valid      (u_valid),
    .u_marker     (u_marker),
    .u_a          (u_a),
    .u_b          (u_b),
    .u_sync_a     (u_sync_a),
    .u_sync_b     (u_sync_b),
    .u_symbol_a   (u_symbol_a),
    .u_symbol_b   (u_symbol_b),
    .write_marker (write_marker),
    .saturate     (saturate)
  );

  // peak search and history
  logic        stripe_a_valid;
  logic        stripe_a_sync;
  logic        stripe_a_marker;
  logic [31:0] stripe_a_time;
  logic [15:0] stripe_a_symbol;
  logic [63:0] stripe_a_entry;
  logic        stripe_b_valid;
  logic        stripe_b_sync;
  logic        unused_b_marker;
  logic [31:0] stripe_b_time;
  logic [15:0] stripe_b_symbol;
  logic [63:0] stripe_b_entry;
  logic [7:0]  hist_ptr;
  logic        history_request;
  logic        history_done;
  logic [63:0] history_data;

  // Only a stripe of azimuth A can be a reference, so the B marker has no use.
  svo_peak u_peak (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .u_valid         (u_valid),
    .u_marker        (u_marker),
    .marker_clear    (lat_arm),
    .u_a             (u_a),
    .u_b             (u_b),
    .u_sync_a        (u_sync_a),
    .u_sync_b        (u_sync_b),
    .u_symbol_a      (u_symbol_a),
    .u_symbol_b      (u_symbol_b),
    .peak_thresh     (cfg_peak_thresh),
    .sync_thresh     (cfg_sync_thresh),
    .stripe_a_valid  (stripe_a_valid),
    .stripe_a_sync   (stripe_a_sync),
    .stripe_a_marker (stripe_a_marker),
    .stripe_a_time   (stripe_a_time),
    .stripe_a_symbol (stripe_a_symbol),
    .stripe_a_entry  (stripe_a_entry),
    .stripe_b_valid  (stripe_b_valid),
    .stripe_b_sync   (stripe_b_sync),
    .stripe_b_marker (unused_b_marker),
    .stripe_b_time   (stripe_b_time),
    .stripe_b_symbol (stripe_b_symbol),
    .stripe_b_entry  (stripe_b_entry)
  );

  svo_history u_history (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .clear_start    (clear_start),
    .clear_stop     (clear_stop),
    .clear_busy     (history_busy),
    .hist_ptr       (hist_ptr),
    .stripe_a_valid (stripe_a_valid),
    .stripe_a_entry (stripe_a_entry),
    .stripe_b_valid (stripe_b_valid),
    .stripe_b_entry (stripe_b_entry),
    .read_request   (history_request),
    .read_entry     (read_entry),
    .read_done      (history_done),
    .read_data      (history_data)
  );

  // tracker, trellis and records
  logic [7:0]  ref_count;
  logic        trellis_restart;
  logic        trellis_first_valid;
  logic [16:0] trellis_first_metric;
  logic        trellis_second_valid;
  logic [16:0] trellis_second_metric;
  logic [7:0]  trellis_bits;
  logic [3:0]  trellis_bit_count;
  logic        record_push;
  logic [63:0] record_push_data;
  logic        record_lost;
  logic [7:0]  rec_drops;

  svo_tracker #(
    .CHANNEL (CHANNEL)
  ) u_tracker (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .clear                 (clear),
    .clear_counters        (clear_start),
    .stripe_a_valid        (stripe_a_valid),
    .stripe_a_sync         (stripe_a_sync),
    .stripe_a_marker       (stripe_a_marker),
    .marker_clear          (lat_arm),
    .stripe_a_time         (stripe_a_time),
    .stripe_a_symbol       (stripe_a_symbol),
    .stripe_b_valid        (stripe_b_valid),
    .stripe_b_sync         (stripe_b_sync),
    .stripe_b_time         (stripe_b_time),
    .stripe_b_symbol       (stripe_b_symbol),
    .saturate              (saturate),
    .win_len               (cfg_win_len),
    .kp                    (cfg_kp),
    .ki                    (cfg_ki),
    .bias                  (cfg_bias),
    .nom_step              (cfg_nom_step),
    .min_step              (cfg_min_step),
    .upd_valid             (upd_valid),
    .upd_marker            (upd_marker),
    .upd_step              (upd_step),
    .upd_corr              (upd_corr),
    .ref_count             (ref_count),
    .trellis_restart       (trellis_restart),
    .trellis_first_valid   (trellis_first_valid),
    .trellis_first_metric  (trellis_first_metric),
    .trellis_second_valid  (trellis_second_valid),
    .trellis_second_metric (trellis_second_metric),
    .trellis_bits          (trellis_bits),
    .trellis_bit_count     (trellis_bit_count),
    .record_push           (record_push),
    .record_data           (record_push_data),
    .record_lost           (record_lost)
  );

  svo_trellis u_trellis (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .restart       (trellis_restart),
    .first_valid   (trellis_first_valid),
    .first_metric  (trellis_first_metric),
    .second_valid  (trellis_second_valid),
    .second_metric (trellis_second_metric),
    .bits          (trellis_bits),
    .bit_count     (trellis_bit_count)
  );

  // records and losses that arrive after the channel turns off are ignored
  svo_record u_record (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear_counters (clear_start),
    .push           (record_push && !clear),
    .push_data      (record_push_data),
    .lost           (record_lost && !clear),
    .pop            (record_pop),
    .not_empty      (record_valid),
    .head           (record_data),
    .drops          (rec_drops),
    .lost_flag      (rec_lost)
  );

  // saturation counter, stops at 255
  logic [7:0] sat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_count <= '0;
    end else if (clear_start) begin
      sat_count <= '0;
    end else if (saturate && !clear && sat_count != 8'hff) begin
      sat_count <= sat_count + 8'd1;
    end
  end

  // bus reads: stamps and counts here, history entries from the macro
  logic        local_done;
  logic        local_error;
  logic [31:0] local_data;

  assign history_request = read_request && read_select == 3'd4 && !clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_done <= 1'b0;
      local_error <= 1'b0;
      local_data <= '0;
    end else begin
      local_done <= read_request && !history_request;
      local_error <= read_request && read_select == 3'd4;
      if (read_request) begin
        case (read_select)
          3'd0: local_data <= stamp_capture;
          3'd1: local_data <= stamp_acc;
          3'd2: local_data <= stamp_phase;
          3'd3: local_data <= {ref_count, hist_ptr, sat_count, rec_drops};
          default: local_data <= '0;
        endcase
      end
    end
  end

  assign read_done = local_done || history_done;
  assign read_error = local_done && local_error;
  assign read_data = history_done ? history_data : {32'd0, local_data};

endmodule
