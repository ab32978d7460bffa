module svo_cdc_config #(
  parameter int CORRELATORS = 6
) (
  input  logic                                 fab_clk,
  input  logic                                 fab_rst_n,
  input  logic                                 sample_reset,
  input  logic                                 write_valid,
  input  logic [11:2]                          write_address,
  input  logic [3:0]                           enable,
  input  logic [3:0][2:0]                      scale,
  input  logic [3:0][2:0]                      leak,
  input  logic [3:0][3:0]                      dc_shift,
  input  logic [3:0][15:0]                     peak_thresh,
  input  logic [3:0][15:0]                     sync_thresh,
  input  logic [3:0][9:0]                      win_len,
  input  logic [3:0][15:0]                     nom_step,
  input  logic [3:0][15:0]                     min_step,
  input  logic [3:0][7:0]                      kp,
  input  logic [3:0][7:0]                      ki,
  input  logic [3:0][15:0]                     bias,
  input  logic [3:0][31:0]                     lat_arm_sample,
  input  logic [3:0][CORRELATORS-1:0][30:0]    templates,
  input  logic [3:0][CORRELATORS-1:0]          az,
  input  logic [3:0][CORRELATORS-1:0][1:0]     role,
  output logic                                 busy,

  input  logic                                 smp_clk,
  input  logic                                 smp_rst_n,
  input  logic                                 fabric_reset,
  output logic [3:0]                           cfg_enable,
  output logic [3:0][2:0]                      cfg_scale,
  output logic [3:0][2:0]                      cfg_leak,
  output logic [3:0][3:0]                      cfg_dc_shift,
  output logic [3:0][15:0]                     cfg_peak_thresh,
  output logic [3:0][15:0]                     cfg_sync_thresh,
  output logic [3:0][9:0]                      cfg_win_len,
  output logic [3:0][15:0]                     cfg_nom_step,
  output logic [3:0][15:0]                     cfg_min_step,
  output logic [3:0][7:0]                      cfg_kp,
  output logic [3:0][7:0]                      cfg_ki,
  output logic [3:0][15:0]                     cfg_bias,
  output logic [3:0][CORRELATORS-1:0][30:0]    cfg_template,
  output logic [3:0][CORRELATORS-1:0]          cfg_az,
  output logic [3:0][CORRELATORS-1:0][1:0]     cfg_role,
  output logic [3:0]                           cfg_lat_arm,
  output logic [3:0][31:0]                     cfg_lat_arm_sample
);

  // one mark per register: each channel's SETUP, THRESH, WINDOW, STEP, LOOP,
  // LAT_ARM, TEMPLATE_k, ROLE_k in address order, then CTRL
  // CTRL is sent last, so that after a reset a channel is enabled only once
  // the rest of its configuration has arrived.
  localparam int REGISTERS = 6 + 2 * CORRELATORS;
  localparam int MARKS = 4 * REGISTERS + 1;
  localparam int CTRL = MARKS - 1;
  localparam int LAT_ARM = 5;

  function automatic logic [11:2] mark_address(int index);
    int channel_index;
    int slot;
    logic [5:0] word;
    if (index == CTRL) begin
      return 10'h001;
    end
    channel_index = index / REGISTERS;
    slot = index % REGISTERS;
    if (slot < 6) begin
      word = 6'(slot);
    end else if (slot < 6 + CORRELATORS) begin
      word = 6'(16 + slot - 6);
    end else begin
      word = 6'(32 + slot - 6 - CORRELATORS);
    end
    return {4'(channel_index + 1), word};
  endfunction

  function automatic logic [MARKS-1:0] config_marks();
    logic [MARKS-1:0] marks;
    marks = '1;
    for (int c = 0; c < 4; c++) begin
      marks[c * REGISTERS + LAT_ARM] = 1'b0;
    end
    return marks;
  endfunction

  localparam logic [MARKS-1:0] CONFIG_MARKS = config_marks();

  // register words in mark order
  logic [MARKS-1:0][31:0] value;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      value[c * REGISTERS + 0] = {20'h0, dc_shift[c], 1'b0, leak[c], 1'b0, scale[c]};
      value[c * REGISTERS + 1] = {sync_thresh[c], peak_thresh[c]};
      value[c * REGISTERS + 2] = {22'h0, win_len[c]};
      value[c * REGISTERS + 3] = {min_step[c], nom_step[c]};
      value[c * REGISTERS + 4] = {bias[c], ki[c], kp[c]};
      value[c * REGISTERS + LAT_ARM] = lat_arm_sample[c];
      for (int k = 0; k < CORRELATORS; k++) begin
        value[c * REGISTERS + 6 + k] = {1'b0, templates[c][k]};
        value[c * REGISTERS + 6 + CORRELATORS + k] = {29'h0, role[c][k], az[c][k]};
      end
    end
    value[CTRL] = {28'h0, enable};
  end

  // fabric side
  logic [MARKS-1:0]      marks;
  logic [MARKS-1:0]      written;
  logic [MARKS-1:0]      taken;
  logic                  send_toggle;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  logic                  idle;
  logic [11:2]           message_address;
  logic [31:0]           message_data;

  always_comb begin
    for (int i = 0; i < MARKS; i++) begin
      written[i] = write_valid & (write_address == mark_address(i));
    end
  end

  svo_sync u_sync_acknowledge (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign idle = (send_toggle == acknowledge_sync);
  assign busy = (|marks) | ~idle;

  // first marked register
  // The lowest mark is isolated by a two's complement add rather than a
  // chain through all marks, which would not fit the fabric clock.
  logic        send;
  logic [11:2] next_address;
  logic [31:0] next_data;

  assign send = idle & (|marks);
  assign taken = send ? (marks & (~marks + MARKS'(1))) : '0;

  always_comb begin
    next_address = '0;
    next_data = '0;
    for (int i = 0; i < MARKS; i++) begin
      if (taken[i]) begin
        next_address = next_address | mark_address(i);
        next_data = next_data | value[i];
      end
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      marks <= CONFIG_MARKS;
      send_toggle <= 1'b0;
      message_address <= '0;
      message_data <= '0;
    end else if (sample_reset) begin
      marks <= CONFIG_MARKS;
      send_toggle <= 1'b0;
    end else begin
      marks <= (marks & ~taken) | written;
      if (send) begin
        send_toggle <= ~send_toggle;
        message_address <= next_address;
        message_data <= next_data;
      end
    end
  end

  // sample side
  logic       request_sync;
  logic       arrived;
  logic       channel_message;
  logic [1:0] channel;
  logic [5:0] offset;

  svo_sync u_sync_request (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (send_toggle),
    .q     (request_sync)
  );

  assign arrived = ~fabric_reset & (request_sync != acknowledge);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      acknowledge <= 1'b0;
    end else if (fabric_reset) begin
      acknowledge <= 1'b0;
    end else if (arrived) begin
      acknowledge <= request_sync;
    end
  end

  // The message is copied on arrival and applied one cycle later, so the
  // write enables of the shadow registers come from this clock's own
  // registers and synthesis can gate their clocks.
  logic        apply;
  logic [11:2] apply_address;
  logic [31:0] apply_data;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      apply <= 1'b0;
      apply_address <= '0;
      apply_data <= '0;
    end else begin
      apply <= arrived;
      if (arrived) begin
        apply_address <= message_address;
        apply_data <= message_data;
      end
    end
  end

  assign channel_message = (apply_address[11:8] != 4'h0);
  assign channel = apply_address[9:8] - 2'd1;
  assign offset = apply_address[7:2];

  // shadow registers
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      cfg_enable <= '0;
      cfg_lat_arm <= '0;
      for (int c = 0; c < 4; c++) begin
        cfg_scale[c] <= 3'd2;
        cfg_leak[c] <= 3'd2;
        cfg_dc_shift[c] <= 4'd8;
        cfg_peak_thresh[c] <= 16'h0400;
        cfg_sync_thresh[c] <= 16'h0200;
        cfg_win_len[c] <= 10'h200;
        cfg_nom_step[c] <= 16'hF0F1;
        cfg_min_step[c] <= 16'h8000;
        cfg_kp[c] <= 8'h20;
        cfg_ki[c] <= 8'h40;
        cfg_bias[c] <= '0;
        cfg_template[c] <= '0;
        cfg_az[c] <= '0;
        cfg_role[c] <= '0;
        cfg_lat_arm_sample[c] <= '0;
      end
    end else begin
      cfg_lat_arm <= '0;
      if (apply) begin
        if (apply_address == 10'h001) begin
          cfg_enable <= apply_data[3:0];
        end
        for (int c = 0; c < 4; c++) begin
          if (channel_message && (channel == 2'(c))) begin
            case (offset)
              6'h00: begin
                cfg_scale[c] <= apply_data[2:0];
                cfg_leak[c] <= apply_data[6:4];
                cfg_dc_shift[c] <= apply_data[11:8];
              end
              6'h01: begin
                cfg_peak_thresh[c] <= apply_data[15:0];
                cfg_sync_thresh[c] <= apply_data[31:16];
              end
              6'h02: begin
                cfg_win_len[c] <= apply_data[9:0];
              end
              6'h03: begin
                cfg_nom_step[c] <= apply_data[15:0];
                cfg_min_step[c] <= apply_data[31:16];
              end
              6'h04: begin
                cfg_kp[c] <= apply_data[7:0];
                cfg_ki[c] <= apply_data[15:8];
                cfg_bias[c] <= apply_data[31:16];
              end
              6'h05: begin
                cfg_lat_arm[c] <= 1'b1;
                cfg_lat_arm_sample[c] <= apply_data;
              end
              default: begin
              end
            endcase
            for (int k = 0; k < CORRELATORS; k++) begin
              if (offset == 6'(16 + k)) begin
                cfg_template[c][k] <= apply_data[30:0];
              end
              if (offset == 6'(32 + k)) begin
                cfg_az[c][k] <= apply_data[0];
                cfg_role[c][k] <= apply_data[2:1];
              end
            end
          end
        end
      end
      // A fabric reset turns the channels off at once, because the resend
      // delivers CTRL last. It wins over a CTRL write applied in the same cycle.
      if (fabric_reset) begin
        cfg_enable <= '0;
      end
    end
  end

endmodule
