module svo_ahb #(
  parameter int CORRELATORS = 6
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 ahb_hsel,
  input  logic [15:0]                          ahb_haddr,
  input  logic [1:0]                           ahb_htrans,
  input  logic                                 ahb_hwrite,
  input  logic [2:0]                           ahb_hsize,
  input  logic [31:0]                          ahb_hwdata,
  input  logic                                 ahb_hready,
  output logic                                 ahb_hreadyout,
  output logic                                 ahb_hresp,
  output logic [31:0]                          ahb_hrdata,

  input  logic [3:0]                           clearing,
  input  logic [3:0]                           running,
  input  logic [3:0]                           rec_lost,
  input  logic                                 sample_reset,
  input  logic                                 config_busy,

  output logic [3:0]                           enable,
  output logic [3:0][2:0]                      scale,
  output logic [3:0][2:0]                      leak,
  output logic [3:0][3:0]                      dc_shift,
  output logic [3:0][15:0]                     peak_thresh,
  output logic [3:0][15:0]                     sync_thresh,
  output logic [3:0][9:0]                      win_len,
  output logic [3:0][15:0]                     nom_step,
  output logic [3:0][15:0]                     min_step,
  output logic [3:0][7:0]                      kp,
  output logic [3:0][7:0]                      ki,
  output logic [3:0][15:0]                     bias,
  output logic [3:0][31:0]                     lat_arm_sample,
  output logic [3:0][CORRELATORS-1:0][30:0]    templates,
  output logic [3:0][CORRELATORS-1:0]          az,
  output logic [3:0][CORRELATORS-1:0][1:0]     role,
  output logic                                 write_valid,
  output logic [11:2]                          write_address,

  output logic                                 read_start,
  output logic [1:0]                           read_channel,
  output logic [2:0]                           read_select,
  output logic [7:0]                           read_entry,
  input  logic                                 read_finish,
  input  logic                                 read_failed,
  input  logic [63:0]                          read_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_WAIT = 2'd1;
  localparam logic [1:0] RESPONSE_ERROR_FIRST = 2'd2;
  localparam logic [1:0] RESPONSE_ERROR_SECOND = 2'd3;

  localparam logic [2:0] SELECT_HISTORY = 3'd4;

  logic [1:0]  response;
  logic        data_write;
  logic        data_fetched;
  logic        data_upper;
  logic        data_history;
  logic [11:2] data_address;
  logic        held_valid;
  logic [1:0]  held_channel;
  logic [7:0]  held_entry;

  // address phase decode
  logic       transfer;
  logic       word_access;
  logic       global_space;
  logic       channel_space;
  logic       history_space;
  logic [5:0] offset;
  logic       fabric_register;
  logic       fabric_writable;
  logic       sample_register;
  logic [1:0] history_channel;
  logic       held_dropped;
  logic       held_match;
  logic       wait_done;
  logic       history_fetched;

  assign transfer = ahb_hsel & ahb_hready & ahb_hreadyout & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign global_space = (ahb_haddr[15:4] == 12'h000) & (ahb_haddr[3:2] != 2'd3);
  assign channel_space = (ahb_haddr[15:12] == 4'h0) & (ahb_haddr[11:8] >= 4'd1) & (ahb_haddr[11:8] <= 4'd4);
  assign history_space = (ahb_haddr[15:14] == 2'd0) & (ahb_haddr[13:12] != 2'd0) & (ahb_haddr[13:12] != 2'd3);
  assign offset = ahb_haddr[7:2];
  assign history_channel = ahb_haddr[12:11] - 2'd2;

  always_comb begin
    fabric_writable = 1'b0;
    sample_register = 1'b0;
    if (offset <= 6'h05) begin
      fabric_writable = 1'b1;
    end else if (offset <= 6'h09) begin
      sample_register = 1'b1;
    end else if ((offset[5:4] == 2'b01) && (offset[3:0] < 4'(CORRELATORS))) begin
      fabric_writable = 1'b1;
    end else if ((offset[5:4] == 2'b10) && (offset[3:0] < 4'(CORRELATORS))) begin
      fabric_writable = 1'b1;
    end
  end

  assign fabric_register = global_space | (channel_space & fabric_writable);

  // A write in its data phase drops the hold ahead of the read behind it. A
  // fetch that ends in this cycle already holds its word for the read behind it.
  assign wait_done = (response == RESPONSE_WAIT) & read_finish & ~read_failed;
  assign history_fetched = wait_done & data_history;
  assign held_dropped = write_valid & (write_address[11:8] != 4'h0) & (write_address[9:8] - 2'd1 == held_channel);
  assign held_match = (held_valid | history_fetched) & ~held_dropped & ~sample_reset & ahb_haddr[2] & (history_channel == held_channel) & (ahb_haddr[10:3] == held_entry);

  // next response
  logic [1:0] next_response;
  logic       next_write;
  logic       next_fetched;

  always_comb begin
    next_response = RESPONSE_OKAY;
    next_write = 1'b0;
    next_fetched = 1'b0;
    read_start = 1'b0;
    if (transfer) begin
      if (!word_access) begin
        next_response = RESPONSE_ERROR_FIRST;
      end else if (fabric_register) begin
        if (ahb_hwrite && global_space && (ahb_haddr[3:2] != 2'd1)) begin
          next_response = RESPONSE_ERROR_FIRST;
        end else begin
          next_write = ahb_hwrite;
        end
      end else if ((channel_space && sample_register) || history_space) begin
        if (ahb_hwrite || sample_reset) begin
          next_response = RESPONSE_ERROR_FIRST;
        end else if (history_space && held_match) begin
          next_fetched = 1'b1;
        end else begin
          next_response = RESPONSE_WAIT;
          next_fetched = 1'b1;
          read_start = 1'b1;
        end
      end else begin
        next_response = RESPONSE_ERROR_FIRST;
      end
    end
  end

  assign read_channel = history_space ? history_channel : ahb_haddr[9:8] - 2'd1;
  assign read_select = history_space ? SELECT_HISTORY : 3'(offset - 6'h06);
  assign read_entry = ahb_haddr[10:3];

  // data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= RESPONSE_OKAY;
      data_write <= 1'b0;
      data_fetched <= 1'b0;
      data_upper <= 1'b0;
      data_history <= 1'b0;
      data_address <= '0;
    end else if (response == RESPONSE_ERROR_FIRST) begin
      response <= RESPONSE_ERROR_SECOND;
    end else if ((response == RESPONSE_WAIT) && !wait_done) begin
      if (read_finish) begin
        response <= RESPONSE_ERROR_FIRST;
      end
    end else if (ahb_hready) begin
      response <= next_response;
      data_write <= next_write;
      data_fetched <= next_fetched;
      if (transfer) begin
        data_upper <= ahb_haddr[2] & history_space;
        data_history <= history_space;
        data_address <= ahb_haddr[11:2];
      end
    end
  end

  assign ahb_hreadyout = (response == RESPONSE_OKAY) | (response == RESPONSE_ERROR_SECOND) | wait_done;
  assign ahb_hresp = (response == RESPONSE_ERROR_FIRST) | (response == RESPONSE_ERROR_SECOND);
  assign write_valid = data_write & ahb_hready;
  assign write_address = data_address;

  // held history word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_channel <= '0;
      held_entry <= '0;
    end else begin
      if (sample_reset || held_dropped) begin
        held_valid <= 1'b0;
      end else if ((response == RESPONSE_WAIT) && read_finish && data_history) begin
        held_valid <= ~read_failed;
      end
      if (read_start && history_space) begin
        held_channel <= history_channel;
        held_entry <= ahb_haddr[10:3];
      end
    end
  end

  // register file
  logic [1:0] write_channel;

  assign write_channel = write_address[9:8] - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
      for (int c = 0; c < 4; c++) begin
        scale[c] <= 3'd2;
        leak[c] <= 3'd2;
        dc_shift[c] <= 4'd8;
        peak_thresh[c] <= 16'h0400;
        sync_thresh[c] <= 16'h0200;
        win_len[c] <= 10'h200;
        nom_step[c] <= 16'hF0F1;
        min_step[c] <= 16'h8000;
        kp[c] <= 8'h20;
        ki[c] <= 8'h40;
        bias[c] <= '0;
        lat_arm_sample[c] <= '0;
        templates[c] <= '0;
        az[c] <= '0;
        role[c] <= '0;
      end
    end else if (write_valid) begin
      if (write_address == 10'h001) begin
        enable <= ahb_hwdata[3:0];
      end
      for (int c = 0; c < 4; c++) begin
        if ((write_address[11:8] != 4'h0) && (write_channel == 2'(c))) begin
          case (write_address[7:2])
            6'h00: begin
              scale[c] <= ahb_hwdata[2:0];
              leak[c] <= ahb_hwdata[6:4];
              dc_shift[c] <= ahb_hwdata[11:8];
            end
            6'h01: begin
              peak_thresh[c] <= ahb_hwdata[15:0];
              sync_thresh[c] <= ahb_hwdata[31:16];
            end
            6'h02: begin
              win_len[c] <= ahb_hwdata[9:0];
            end
            6'h03: begin
              nom_step[c] <= ahb_hwdata[15:0];
              min_step[c] <= ahb_hwdata[31:16];
            end
            6'h04: begin
              kp[c] <= ahb_hwdata[7:0];
              ki[c] <= ahb_hwdata[15:8];
              bias[c] <= ahb_hwdata[31:16];
            end
            6'h05: begin
              lat_arm_sample[c] <= ahb_hwdata;
            end
            default: begin
            end
          endcase
          for (int k = 0; k < CORRELATORS; k++) begin
            if (write_address[7:2] == 6'(6'h10 + k)) begin
              templates[c][k] <= ahb_hwdata[30:0];
            end
            if (write_address[7:2] == 6'(6'h20 + k)) begin
              az[c][k] <= ahb_hwdata[0];
              role[c][k] <= ahb_hwdata[2:1];
            end
          end
        end
      end
    end
  end

  // read data
  logic [31:0] register_word;
  logic [1:0]  read_register_channel;

  assign read_register_channel = data_address[9:8] - 2'd1;

  always_comb begin
    register_word = '0;
    if (data_address[11:8] == 4'h0) begin
      case (data_address[3:2])
        2'd0: register_word = {16'h5356, 8'h02, 8'(CORRELATORS)};
        2'd1: register_word = {28'h0, enable};
        2'd2: register_word = {18'h0, rec_lost, config_busy, sample_reset, running, clearing};
        default: register_word = '0;
      endcase
    end else begin
      case (data_address[7:2])
        6'h00: register_word = {20'h0, dc_shift[read_register_channel], 1'b0, leak[read_register_channel], 1'b0, scale[read_register_channel]};
        6'h01: register_word = {sync_thresh[read_register_channel], peak_thresh[read_register_channel]};
        6'h02: register_word = {22'h0, win_len[read_register_channel]};
        6'h03: register_word = {min_step[read_register_channel], nom_step[read_register_channel]};
        6'h04: register_word = {bias[read_register_channel], ki[read_register_channel], kp[read_register_channel]};
        6'h05: register_word = lat_arm_sample[read_register_channel];
        default: register_word = '0;
      endcase
      for (int k = 0; k < CORRELATORS; k++) begin
        if (data_address[7:2] == 6'(6'h10 + k)) begin
          register_word = {1'b0, templates[read_register_channel][k]};
        end
        if (data_address[7:2] == 6'(6'h20 + k)) begin
          register_word = {29'h0, role[read_register_channel][k], az[read_register_channel][k]};
        end
      end
    end
  end

  always_comb begin
    if (!data_fetched) begin
      ahb_hrdata = register_word;
    end else if (data_upper) begin
      ahb_hrdata = read_data[63:32];
    end else begin
      ahb_hrdata = read_data[31:0];
    end
  end

endmodule
