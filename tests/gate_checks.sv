module gate_check_peak #(
  parameter int AZIMUTH = 0
) (
  input logic                clk,
  input logic                rst_n,
  input logic                clear,
  input logic [1:0]          write_slot,
  input logic [3:0][15:0]    slot_left,
  input logic [3:0][15:0]    slot_peak,
  input logic [3:0][15:0]    slot_right,
  input logic [18:11]        stage_valid,
  input logic [18:11][1:0]   stage_slot,
  input logic [17:12]        negative,
  input logic [16:12][16:0]  remainder,
  input logic [16:12][16:0]  divisor,
  input logic [0:0]          quotient_13,
  input logic [1:0]          quotient_14,
  input logic [2:0]          quotient_15,
  input logic [3:0]          quotient_16,
  input logic [4:0]          quotient_17,
  input logic [5:0]          fraction
);
  timeunit 1ns;
  timeprecision 1ps;

  // reports stop after ten, so that a register that stays wrong does not
  // flood the log; the run has failed at the first
  int failures = 0;

  task automatic report(string message);
    failures++;
    if (failures <= 10) begin
      $error("%s", message);
    end
  endtask

  function automatic logic [17:0] divide_step(input logic [16:0] remainder, input logic [16:0] divisor);
    logic [17:0] trial;
    trial = {remainder, 1'b0} - {1'b0, divisor};
    if (trial[17]) begin
      return {1'b0, remainder[15:0], 1'b0};
    end
    return {1'b1, trial[16:0]};
  endfunction

  // ungated pipeline, loaded in every cycle
  logic [18:11][1:0]  shadow_slot;
  logic [17:12]       shadow_negative;
  logic [16:12][16:0] shadow_remainder;
  logic [16:12][16:0] shadow_divisor;
  logic [17:13][4:0]  shadow_quotient;
  logic [5:0]         shadow_fraction;
  logic [15:0]        near_left;
  logic [15:0]        near_peak;
  logic [15:0]        near_right;
  logic [17:0]        step [13:16];

  assign near_left = slot_left[shadow_slot[11]];
  assign near_peak = slot_peak[shadow_slot[11]];
  assign near_right = slot_right[shadow_slot[11]];

  always_comb begin
    for (int stage = 13; stage <= 16; stage++) begin
      step[stage] = divide_step(shadow_remainder[stage - 1], shadow_divisor[stage - 1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_slot <= '0;
      shadow_negative <= '0;
      shadow_remainder <= '0;
      shadow_divisor <= '0;
      shadow_quotient <= '0;
      shadow_fraction <= '0;
    end else begin
      shadow_slot <= clear ? '0 : {shadow_slot[17:11], write_slot};
      shadow_negative <= {shadow_negative[16:12], near_right < near_left};
      shadow_remainder[12] <= near_right < near_left ? {1'b0, near_left - near_right} : {1'b0, near_right - near_left};
      shadow_divisor[12] <= {near_peak, 1'b0} - {1'b0, near_left} - {1'b0, near_right};
      for (int stage = 13; stage <= 16; stage++) begin
        shadow_remainder[stage] <= step[stage][16:0];
        shadow_divisor[stage] <= shadow_divisor[stage - 1];
      end
      shadow_quotient[13] <= {4'd0, step[13][17]};
      for (int stage = 14; stage <= 16; stage++) begin
        shadow_quotient[stage] <= {shadow_quotient[stage - 1][3:0], step[stage][17]};
      end
      shadow_quotient[17] <= {shadow_quotient[16][3:0], {shadow_remainder[16], 1'b0} >= {1'b0, shadow_divisor[16]}};
      shadow_fraction <= shadow_negative[17] ? -{1'b0, shadow_quotient[17]} : {1'b0, shadow_quotient[17]};
    end
  end

  // every register of a valid stage against the shadow
  logic [4:0] quotient [13:17];
  logic       reported = 1'b0;

  assign quotient[13] = 5'(quotient_13);
  assign quotient[14] = 5'(quotient_14);
  assign quotient[15] = 5'(quotient_15);
  assign quotient[16] = 5'(quotient_16);
  assign quotient[17] = quotient_17;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int stage = 11; stage <= 18; stage++) begin
        if (stage_valid[stage]) begin
          assert (stage_slot[stage] === shadow_slot[stage])
            else report($sformatf("gate check peak: stage_slot[%0d] is %0d, ungated %0d", stage, stage_slot[stage], shadow_slot[stage]));
        end
      end
      for (int stage = 12; stage <= 16; stage++) begin
        if (stage_valid[stage]) begin
          assert ({negative[stage], remainder[stage], divisor[stage]} === {shadow_negative[stage], shadow_remainder[stage], shadow_divisor[stage]})
            else report($sformatf("gate check peak: divider stage %0d holds %b %h %h, ungated %b %h %h", stage,
                        negative[stage], remainder[stage], divisor[stage],
                        shadow_negative[stage], shadow_remainder[stage], shadow_divisor[stage]));
        end
      end
      for (int stage = 13; stage <= 17; stage++) begin
        if (stage_valid[stage]) begin
          assert ({negative[stage], quotient[stage]} === {shadow_negative[stage], shadow_quotient[stage]})
            else report($sformatf("gate check peak: quotient_%0d is %b, sign %b, ungated %b, sign %b", stage,
                        quotient[stage], negative[stage], shadow_quotient[stage], shadow_negative[stage]));
        end
      end
      if (stage_valid[18]) begin
        assert (fraction === shadow_fraction)
          else report($sformatf("gate check peak: fraction is %0d, ungated %0d", $signed(fraction), $signed(shadow_fraction)));
        if (!reported) begin
          $display("gate check peak: first stripe compared at %0.1f ns in %m", $realtime);
          reported = 1'b1;
        end
      end
    end
  end

  // gate forced closed, for the fail-once run only
  logic [5:0] closed_fraction;

  initial begin
    string group;
    if ($value$plusargs("close_gate=%s", group) && group == "peak" && AZIMUTH == 0) begin
      #60us;
      closed_fraction = svo_peak.g_azimuth[0].fraction;
      force svo_peak.g_azimuth[0].fraction = closed_fraction;
      $display("gate peak closed at %0.1f ns: fraction held at %0d in %m", $realtime, $signed(closed_fraction));
    end
  end
endmodule

module gate_check_config #(
  parameter int CORRELATORS = 6
) (
  input logic                              smp_clk,
  input logic                              smp_rst_n,
  input logic                              fabric_reset,
  input logic                              arrived,
  input logic [11:2]                       message_address,
  input logic [31:0]                       message_data,
  input logic [3:0]                        cfg_enable,
  input logic [3:0][2:0]                   cfg_scale,
  input logic [3:0][2:0]                   cfg_leak,
  input logic [3:0][3:0]                   cfg_dc_shift,
  input logic [3:0][15:0]                  cfg_peak_thresh,
  input logic [3:0][15:0]                  cfg_sync_thresh,
  input logic [3:0][9:0]                   cfg_win_len,
  input logic [3:0][15:0]                  cfg_nom_step,
  input logic [3:0][15:0]                  cfg_min_step,
  input logic [3:0][7:0]                   cfg_kp,
  input logic [3:0][7:0]                   cfg_ki,
  input logic [3:0][15:0]                  cfg_bias,
  input logic [3:0][CORRELATORS-1:0][30:0] cfg_template,
  input logic [3:0][CORRELATORS-1:0]       cfg_az,
  input logic [3:0][CORRELATORS-1:0][1:0]  cfg_role,
  input logic [3:0]                        cfg_lat_arm,
  input logic [3:0][31:0]                  cfg_lat_arm_sample
);
  timeunit 1ns;
  timeprecision 1ps;

  int failures = 0;

  task automatic report(string message);
    failures++;
    if (failures <= 10) begin
      $error("%s", message);
    end
  endtask

  // channel words by offset, from the register table's reset values, each
  // message written in the cycle that it arrives
  typedef logic [31:0] words_t [4][64];

  function automatic words_t reset_words();
    words_t words;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 64; i++) begin
        words[c][i] = '0;
      end
      words[c][0] = 32'h0000_0822;
      words[c][1] = 32'h0200_0400;
      words[c][2] = 32'h0000_0200;
      words[c][3] = 32'h8000_f0f1;
      words[c][4] = 32'h0000_4020;
    end
    return words;
  endfunction

  words_t      word;
  logic [3:0]  enable;
  logic [3:0]  arm;
  words_t      word_before;
  logic [3:0]  enable_before;
  logic [3:0]  arm_before;
  logic [1:0]  channel;
  logic [5:0]  offset;

  assign channel = message_address[9:8] - 2'd1;
  assign offset = message_address[7:2];

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      enable <= '0;
      arm <= '0;
      word <= reset_words();
    end else begin
      arm <= '0;
      if (arrived) begin
        if (message_address == 10'h001) begin
          enable <= message_data[3:0];
        end
        if (message_address[11:8] != 4'h0) begin
          word[channel][offset] <= message_data;
          if (offset == 6'h05) begin
            arm[channel] <= 1'b1;
          end
        end
      end
      if (fabric_reset) begin
        enable <= '0;
      end
    end
  end

  // one cycle later, but a fabric reset clears cfg_enable at once
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      enable_before <= '0;
      arm_before <= '0;
      word_before <= reset_words();
    end else begin
      enable_before <= fabric_reset ? '0 : enable;
      arm_before <= arm;
      word_before <= word;
    end
  end

  logic reported = 1'b0;

  always @(posedge smp_clk) begin
    if (smp_rst_n) begin
      assert (cfg_enable === enable_before)
        else report($sformatf("gate check config: ENABLE is %h, model %h", cfg_enable, enable_before));
      assert (cfg_lat_arm === arm_before)
        else report($sformatf("gate check config: LAT_ARM event %b, model %b", cfg_lat_arm, arm_before));
      for (int c = 0; c < 4; c++) begin
        assert ({cfg_dc_shift[c], cfg_leak[c], cfg_scale[c]} === {word_before[c][0][11:8], word_before[c][0][6:4], word_before[c][0][2:0]})
          else report($sformatf("gate check config: channel %0d SETUP fields %h %h %h, model %h %h %h", c,
                               cfg_dc_shift[c], cfg_leak[c], cfg_scale[c],
                               word_before[c][0][11:8], word_before[c][0][6:4], word_before[c][0][2:0]));
        assert ({cfg_sync_thresh[c], cfg_peak_thresh[c]} === word_before[c][1])
          else report($sformatf("gate check config: channel %0d THRESH is %h, model %h", c, {cfg_sync_thresh[c], cfg_peak_thresh[c]}, word_before[c][1]));
        assert (cfg_win_len[c] === word_before[c][2][9:0])
          else report($sformatf("gate check config: channel %0d WIN_LEN is %h, model %h", c, cfg_win_len[c], word_before[c][2][9:0]));
        assert ({cfg_min_step[c], cfg_nom_step[c]} === word_before[c][3])
          else report($sformatf("gate check config: channel %0d STEP is %h, model %h", c, {cfg_min_step[c], cfg_nom_step[c]}, word_before[c][3]));
        assert ({cfg_bias[c], cfg_ki[c], cfg_kp[c]} === word_before[c][4])
          else report($sformatf("gate check config: channel %0d LOOP is %h, model %h", c, {cfg_bias[c], cfg_ki[c], cfg_kp[c]}, word_before[c][4]));
        assert (cfg_lat_arm_sample[c] === word_before[c][5])
          else report($sformatf("gate check config: channel %0d LAT_ARM sample is %h, model %h", c, cfg_lat_arm_sample[c], word_before[c][5]));
        for (int k = 0; k < CORRELATORS; k++) begin
          assert (cfg_template[c][k] === word_before[c][16 + k][30:0])
            else report($sformatf("gate check config: channel %0d TEMPLATE_%0d is %h, model %h", c, k, cfg_template[c][k], word_before[c][16 + k][30:0]));
          assert ({cfg_role[c][k], cfg_az[c][k]} === word_before[c][32 + k][2:0])
            else report($sformatf("gate check config: channel %0d ROLE_%0d is %h, model %h", c, k, {cfg_role[c][k], cfg_az[c][k]}, word_before[c][32 + k][2:0]));
        end
      end
      if (arrived && !reported) begin
        $display("gate check config: first message compared at %0.1f ns in %m", $realtime);
        reported = 1'b1;
      end
    end
  end

  // gate forced closed, for the fail-once run only
  logic [31:0] closed_data;

  initial begin
    string group;
    if ($value$plusargs("close_gate=%s", group) && group == "config") begin
      #60us;
      closed_data = svo_cdc_config.apply_data;
      force svo_cdc_config.apply_data = closed_data;
      $display("gate config closed at %0.1f ns: apply_data held at %h in %m", $realtime, closed_data);
    end
  end
endmodule

module gate_check_tracker (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic [7:0]  kp,
  input logic [7:0]  ki,
  input logic [15:0] min_step,
  input logic [9:0]  win_len,
  input logic        saturate,
  input logic [15:0] stripe_a_symbol,
  input logic [15:0] stripe_b_symbol,
  input logic [15:0] bias,
  input logic [7:0]  loop_kp,
  input logic [7:0]  loop_ki,
  input logic [15:0] loop_min_step,
  input logic [14:0] half_window,
  input logic [15:0] full_window,
  input logic [8:0]  saturate_delay,
  input logic        trellis_first_valid,
  input logic [16:0] trellis_first_metric,
  input logic        trellis_second_valid,
  input logic [16:0] trellis_second_metric
);
  timeunit 1ns;
  timeprecision 1ps;

  int failures = 0;

  task automatic report(string message);
    failures++;
    if (failures <= 10) begin
      $error("%s", message);
    end
  endtask

  // ungated copies
  logic [7:0]  shadow_kp;
  logic [7:0]  shadow_ki;
  logic [15:0] shadow_min_step;
  logic [14:0] shadow_half_window;
  logic [15:0] shadow_full_window;
  logic [8:0]  shadow_saturate_delay;
  logic [16:0] shadow_first_metric;
  logic [16:0] shadow_second_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_kp <= '0;
      shadow_ki <= '0;
      shadow_min_step <= '0;
      shadow_half_window <= 15'd16384;
      shadow_full_window <= 16'd32768;
    end else begin
      shadow_kp <= kp;
      shadow_ki <= ki;
      shadow_min_step <= min_step;
      if (win_len < 10'd2) begin
        shadow_half_window <= 15'd64;
        shadow_full_window <= 16'd128;
      end else if (win_len > 10'd512) begin
        shadow_half_window <= 15'd16384;
        shadow_full_window <= 16'd32768;
      end else begin
        shadow_half_window <= {win_len, 5'd0};
        shadow_full_window <= {win_len, 6'd0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_saturate_delay <= '0;
      shadow_first_metric <= '0;
      shadow_second_metric <= '0;
    end else if (clear) begin
      shadow_saturate_delay <= '0;
      shadow_first_metric <= '0;
      shadow_second_metric <= '0;
    end else begin
      shadow_saturate_delay <= {shadow_saturate_delay[7:0], saturate};
      shadow_first_metric <= {stripe_a_symbol[15], stripe_a_symbol} - {bias[15], bias};
      shadow_second_metric <= {stripe_b_symbol[15], stripe_b_symbol} - {bias[15], bias};
    end
  end

  // settings in every cycle, metrics with their valid
  logic reported = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      assert ({loop_kp, loop_ki, loop_min_step} === {shadow_kp, shadow_ki, shadow_min_step})
        else report($sformatf("gate check tracker: loop settings %h %h %h, ungated %h %h %h",
                    loop_kp, loop_ki, loop_min_step, shadow_kp, shadow_ki, shadow_min_step));
      assert ({half_window, full_window} === {shadow_half_window, shadow_full_window})
        else report($sformatf("gate check tracker: windows %0d %0d, ungated %0d %0d",
                    half_window, full_window, shadow_half_window, shadow_full_window));
      assert (saturate_delay === shadow_saturate_delay)
        else report($sformatf("gate check tracker: saturate_delay %b, ungated %b", saturate_delay, shadow_saturate_delay));
      if (trellis_first_valid) begin
        assert (trellis_first_metric === shadow_first_metric)
          else report($sformatf("gate check tracker: trellis_first_metric %h, ungated %h", trellis_first_metric, shadow_first_metric));
      end
      if (trellis_second_valid) begin
        assert (trellis_second_metric === shadow_second_metric)
          else report($sformatf("gate check tracker: trellis_second_metric %h, ungated %h", trellis_second_metric, shadow_second_metric));
      end
      if ((trellis_first_valid || trellis_second_valid) && !reported) begin
        $display("gate check tracker: first metric compared at %0.1f ns in %m", $realtime);
        reported = 1'b1;
      end
    end
  end

  // one cycle after a change of a setting, the copy holds the new value
  assert property (@(posedge clk) disable iff (!rst_n)
    !$stable({kp, ki, min_step}) |=> ({loop_kp, loop_ki, loop_min_step} == $past({kp, ki, min_step})))
    else report("gate check tracker: loop settings missed a change");
  assert property (@(posedge clk) disable iff (!rst_n)
    !$stable(win_len) |=> ({half_window, full_window} == {shadow_half_window, shadow_full_window}))
    else report("gate check tracker: windows missed a change of WIN_LEN");

  // gate forced closed, for the fail-once run only
  logic [16:0] closed_metric;

  initial begin
    string group;
    if ($value$plusargs("close_gate=%s", group) && group == "tracker") begin
      #60us;
      closed_metric = svo_tracker.trellis_first_metric;
      force svo_tracker.trellis_first_metric = closed_metric;
      $display("gate tracker closed at %0.1f ns: trellis_first_metric held at %h in %m", $realtime, closed_metric);
    end
  end
endmodule

module gate_check_trellis (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        held_load,
  input logic [16:0] held_next,
  input logic [16:0] held
);
  timeunit 1ns;
  timeprecision 1ps;

  int failures = 0;

  task automatic report(string message);
    failures++;
    if (failures <= 10) begin
      $error("%s", message);
    end
  endtask

  logic [16:0] shadow_held;
  logic        reported = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_held <= '0;
    end else if (clear) begin
      shadow_held <= '0;
    end else begin
      shadow_held <= held_next;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (held === shadow_held)
        else report($sformatf("gate check trellis: held %h, ungated %h", held, shadow_held));
      if (held_load && !reported) begin
        $display("gate check trellis: first load compared at %0.1f ns in %m", $realtime);
        reported = 1'b1;
      end
    end
  end

  // gate forced closed, for the fail-once run only
  logic [16:0] closed_held;

  initial begin
    string group;
    if ($value$plusargs("close_gate=%s", group) && group == "trellis") begin
      #60us;
      closed_held = svo_trellis.held;
      force svo_trellis.held = closed_held;
      $display("gate trellis closed at %0.1f ns: held kept at %h in %m", $realtime, closed_held);
    end
  end
endmodule

module gate_check_frame_acc (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        read_pending,
  input logic [15:0] read_data_a,
  input logic [15:0] read_data_b,
  input logic [8:0]  read_offset,
  input logic        hit_middle,
  input logic        hit_oldest,
  input logic [15:0] write_value_a,
  input logic [15:0] write_value_b,
  input logic [15:0] u_a,
  input logic [15:0] u_b,
  input logic [15:0] capture_a,
  input logic [15:0] capture_b,
  input logic [8:0]  capture_offset,
  input logic        forward,
  input logic [15:0] older_a,
  input logic [15:0] older_b
);
  timeunit 1ns;
  timeprecision 1ps;

  int failures = 0;

  task automatic report(string message);
    failures++;
    if (failures <= 10) begin
      $error("%s", message);
    end
  endtask

  // capture stage loaded in every cycle
  logic [15:0] shadow_capture_a;
  logic [15:0] shadow_capture_b;
  logic [8:0]  shadow_offset;
  logic        shadow_forward;
  logic [15:0] shadow_older_a;
  logic [15:0] shadow_older_b;
  logic        pending_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_capture_a <= '0;
      shadow_capture_b <= '0;
      shadow_offset <= '0;
      shadow_forward <= 1'b0;
      shadow_older_a <= '0;
      shadow_older_b <= '0;
      pending_before <= 1'b0;
    end else begin
      shadow_capture_a <= read_data_a;
      shadow_capture_b <= read_data_b;
      shadow_offset <= read_offset;
      shadow_forward <= hit_middle || hit_oldest;
      shadow_older_a <= hit_middle ? write_value_a : u_a;
      shadow_older_b <= hit_middle ? write_value_b : u_b;
      pending_before <= read_pending;
    end
  end

  logic reported = 1'b0;

  always @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (pending_before)
        else report("gate check frame_acc: in_valid without read_pending one cycle before");
      assert ({capture_a, capture_b} === {shadow_capture_a, shadow_capture_b})
        else report($sformatf("gate check frame_acc: capture %h %h, ungated %h %h", capture_a, capture_b, shadow_capture_a, shadow_capture_b));
      assert ({capture_offset, forward} === {shadow_offset, shadow_forward})
        else report($sformatf("gate check frame_acc: capture_offset %0d forward %b, ungated %0d %b",
                    capture_offset, forward, shadow_offset, shadow_forward));
      assert ({older_a, older_b} === {shadow_older_a, shadow_older_b})
        else report($sformatf("gate check frame_acc: older %h %h, ungated %h %h", older_a, older_b, shadow_older_a, shadow_older_b));
      if (!reported) begin
        $display("gate check frame_acc: first update compared at %0.1f ns in %m", $realtime);
        reported = 1'b1;
      end
    end
  end

  // gate forced closed, for the fail-once run only
  logic [15:0] closed_capture;

  initial begin
    string group;
    if ($value$plusargs("close_gate=%s", group) && group == "frame_acc") begin
      #60us;
      closed_capture = svo_frame_acc.capture_a;
      force svo_frame_acc.capture_a = closed_capture;
      $display("gate frame_acc closed at %0.1f ns: capture_a held at %h in %m", $realtime, closed_capture);
    end
  end
endmodule

bind svo_peak gate_check_peak #(.AZIMUTH(0)) u_gate_check_a (
  .clk         (clk),
  .rst_n       (rst_n),
  .clear       (clear),
  .write_slot  (g_azimuth[0].write_slot),
  .slot_left   (g_azimuth[0].slot_left),
  .slot_peak   (g_azimuth[0].slot_peak),
  .slot_right  (g_azimuth[0].slot_right),
  .stage_valid (g_azimuth[0].stage_valid),
  .stage_slot  (g_azimuth[0].stage_slot),
  .negative    (g_azimuth[0].negative),
  .remainder   (g_azimuth[0].remainder),
  .divisor     (g_azimuth[0].divisor),
  .quotient_13 (g_azimuth[0].quotient_13),
  .quotient_14 (g_azimuth[0].quotient_14),
  .quotient_15 (g_azimuth[0].quotient_15),
  .quotient_16 (g_azimuth[0].quotient_16),
  .quotient_17 (g_azimuth[0].quotient_17),
  .fraction    (g_azimuth[0].fraction)
);

bind svo_peak gate_check_peak #(.AZIMUTH(1)) u_gate_check_b (
  .clk         (clk),
  .rst_n       (rst_n),
  .clear       (clear),
  .write_slot  (g_azimuth[1].write_slot),
  .slot_left   (g_azimuth[1].slot_left),
  .slot_peak   (g_azimuth[1].slot_peak),
  .slot_right  (g_azimuth[1].slot_right),
  .stage_valid (g_azimuth[1].stage_valid),
  .stage_slot  (g_azimuth[1].stage_slot),
  .negative    (g_azimuth[1].negative),
  .remainder   (g_azimuth[1].remainder),
  .divisor     (g_azimuth[1].divisor),
  .quotient_13 (g_azimuth[1].quotient_13),
  .quotient_14 (g_azimuth[1].quotient_14),
  .quotient_15 (g_azimuth[1].quotient_15),
  .quotient_16 (g_azimuth[1].quotient_16),
  .quotient_17 (g_azimuth[1].quotient_17),
  .fraction    (g_azimuth[1].fraction)
);

bind svo_cdc_config gate_check_config #(.CORRELATORS(CORRELATORS)) u_gate_check (
  .smp_clk            (smp_clk),
  .smp_rst_n          (smp_rst_n),
  .fabric_reset       (fabric_reset),
  .arrived            (arrived),
  .message_address    (message_address),
  .message_data       (message_data),
  .cfg_enable         (cfg_enable),
  .cfg_scale          (cfg_scale),
  .cfg_leak           (cfg_leak),
  .cfg_dc_shift       (cfg_dc_shift),
  .cfg_peak_thresh    (cfg_peak_thresh),
  .cfg_sync_thresh    (cfg_sync_thresh),
  .cfg_win_len        (cfg_win_len),
  .cfg_nom_step       (cfg_nom_step),
  .cfg_min_step       (cfg_min_step),
  .cfg_kp             (cfg_kp),
  .cfg_ki             (cfg_ki),
  .cfg_bias           (cfg_bias),
  .cfg_template       (cfg_template),
  .cfg_az             (cfg_az),
  .cfg_role           (cfg_role),
  .cfg_lat_arm        (cfg_lat_arm),
  .cfg_lat_arm_sample (cfg_lat_arm_sample)
);

bind svo_tracker gate_check_tracker u_gate_check (
  .clk                   (clk),
  .rst_n                 (rst_n),
  .clear                 (clear),
  .kp                    (kp),
  .ki                    (ki),
  .min_step              (min_step),
  .win_len               (win_len),
  .saturate              (saturate),
  .stripe_a_symbol       (stripe_a_symbol),
  .stripe_b_symbol       (stripe_b_symbol),
  .bias                  (bias),
  .loop_kp               (loop_kp),
  .loop_ki               (loop_ki),
  .loop_min_step         (loop_min_step),
  .half_window           (half_window),
  .full_window           (full_window),
  .saturate_delay        (saturate_delay),
  .trellis_first_valid   (trellis_first_valid),
  .trellis_first_metric  (trellis_first_metric),
  .trellis_second_valid  (trellis_second_valid),
  .trellis_second_metric (trellis_second_metric)
);

bind svo_trellis gate_check_trellis u_gate_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .clear     (clear),
  .held_load (held_load),
  .held_next (held_next),
  .held      (held)
);

bind svo_frame_acc gate_check_frame_acc u_gate_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .in_valid       (in_valid),
  .read_pending   (read_pending),
  .read_data_a    (read_data_a),
  .read_data_b    (read_data_b),
  .read_offset    (read_offset),
  .hit_middle     (hit_middle),
  .hit_oldest     (hit_oldest),
  .write_value_a  (write_value_a),
  .write_value_b  (write_value_b),
  .u_a            (u_a),
  .u_b            (u_b),
  .capture_a      (capture_a),
  .capture_b      (capture_b),
  .capture_offset (capture_offset),
  .forward        (forward),
  .older_a        (older_a),
  .older_b        (older_b)
);
