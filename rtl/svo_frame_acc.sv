module svo_frame_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        clear_start,
  input  logic        clear_stop,
  input  logic        marker_clear,
  input  logic [9:0]  win_len,
  input  logic [2:0]  leak,
  output logic        clear_busy,
  input  logic        pre_valid,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [15:0] metric_a,
  input  logic [15:0] metric_b,
  input  logic [15:0] sync_a,
  input  logic [15:0] sync_b,
  input  logic [15:0] symbol_a,
  input  logic [15:0] symbol_b,
  output logic        u_valid,
  output logic        u_marker,
  output logic [15:0] u_a,
  output logic [15:0] u_b,
  output logic [15:0] u_sync_a,
  output logic [15:0] u_sync_b,
  output logic [15:0] u_symbol_a,
  output logic [15:0] u_symbol_b,
  output logic        write_marker,
  output logic        saturate
);

  function automatic logic [16:0] leak_and_add(input logic [15:0] sum, input logic [15:0] metric, input logic [2:0] shift);
    logic [15:0] leaked;
    leaked = sum - (sum >> shift);
    return {1'b0, leaked} + {1'b0, metric};
  endfunction

  logic [8:0]  offset;
  logic [9:0]  window_length;
  logic        offset_wraps;
  logic [8:0]  read_offset;
  logic [8:0]  capture_offset;
  logic [15:0] capture_a;
  logic [15:0] capture_b;
  logic [15:0] read_data_a;
  logic [15:0] read_data_b;
  logic        hit_middle;
  logic        hit_oldest;
  logic        forward;
  logic [15:0] older_a;
  logic [15:0] older_b;
  logic [15:0] base_a;
  logic [15:0] base_b;
  logic [16:0] total_a;
  logic [16:0] total_b;
  logic        fill_active;
  logic        fill_tail;
  logic [8:0]  fill_address;
  logic        write_valid;
  logic [8:0]  write_address;
  logic [15:0] write_value_a;
  logic [15:0] write_value_b;
  logic        update_valid;
  logic        update_marker;
  logic        update_saturated;
  logic [15:0] update_sync_a;
  logic [15:0] update_sync_b;
  logic [15:0] update_symbol_a;
  logic [15:0] update_symbol_b;
  logic [8:0]  u_offset;

  // window offset
  always_comb begin
    if (win_len < 10'd2) begin
      window_length = 10'd2;
    end else if (win_len > 10'd512) begin
      window_length = 10'd512;
    end else begin
      window_length = win_len;
    end
  end

  assign offset_wraps = ({1'b0, offset} + 10'd1) >= window_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (clear) begin
      offset <= '0;
    end else if (pre_valid) begin
      offset <= offset_wraps ? 9'd0 : offset + 9'd1;
    end
  end

  // read issued in the cycle before edge 7
  svo_acc_banks u_banks (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (pre_valid),
    .read_address  (offset),
    .read_data_a   (read_data_a),
    .read_data_b   (read_data_b),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data_a  (write_value_a),
    .write_data_b  (write_value_b)
  );

  // stage 7: address of the read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offset <= '0;
    end else if (pre_valid) begin
      read_offset <= offset;
    end
  end

  // the read taken at edge 7 misses the writes of edges 7 to 9, so the newer
  // match among the write and output stages replaces its data; the update one
  // stage ahead never shares the offset, since the window has two at least
  assign hit_middle = update_valid && (write_address == read_offset);
  assign hit_oldest = u_valid && (u_offset == read_offset);

  // stage 8: capture at the macro pins, only behind a read, since the
  // write stage takes these registers only when its input is valid
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= pre_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_a <= '0;
      capture_b <= '0;
    end else if (read_pending) begin
      capture_a <= read_data_a;
      capture_b <= read_data_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_offset <= '0;
      forward <= 1'b0;
      older_a <= '0;
      older_b <= '0;
    end else if (read_pending) begin
      capture_offset <= read_offset;
      forward <= hit_middle || hit_oldest;
      older_a <= hit_middle ? write_value_a : u_a;
      older_b <= hit_middle ? write_value_b : u_b;
    end
  end

  // leak, add and saturate
  assign base_a = forward ? older_a : capture_a;
  assign base_b = forward ? older_b : capture_b;

  assign total_a = leak_and_add(base_a, metric_a, leak);
  assign total_b = leak_and_add(base_b, metric_b, leak);

  // zero fill of both macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_address <= '0;
      fill_tail <= 1'b0;
    end else begin
      fill_tail <= fill_active;
      if (clear_stop) begin
        fill_active <= 1'b0;
      end else if (clear_start) begin
        fill_active <= 1'b1;
        fill_address <= '0;
      end else if (fill_active) begin
        fill_active <= !(&fill_address);
        fill_address <= fill_address + 9'd1;
      end
    end
  end

  assign clear_busy = clear_start || fill_active || fill_tail;

  // stage 9: write register, also used by the fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_address <= '0;
      write_value_a <= '0;
      write_value_b <= '0;
      update_valid <= 1'b0;
      update_marker <= 1'b0;
      update_saturated <= 1'b0;
    end else begin
      update_valid <= in_valid && !clear && !fill_active;
      update_marker <= in_valid && in_marker && !clear && !fill_active && !marker_clear;
      update_saturated <= total_a[16] || total_b[16];
      if (fill_active) begin
        write_valid <= 1'b1;
        write_address <= fill_address;
        write_value_a <= '0;
        write_value_b <= '0;
      end else begin
        write_valid <= in_valid && !clear;
        if (in_valid) begin
          write_address <= capture_offset;
          write_value_a <= total_a[16] ? 16'hffff : total_a[15:0];
          write_value_b <= total_b[16] ? 16'hffff : total_b[15:0];
        end
      end
    end
  end

  assign write_marker = update_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_sync_a <= '0;
      update_sync_b <= '0;
      update_symbol_a <= '0;
      update_symbol_b <= '0;
    end else if (in_valid) begin
      update_sync_a <= sync_a;
      update_sync_b <= sync_b;
      update_symbol_a <= symbol_a;
      update_symbol_b <= symbol_b;
    end
  end

  // stage 10: the written values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      u_marker <= 1'b0;
      saturate <= 1'b0;
    end else begin
      u_valid <= update_valid && !clear;
      u_marker <= update_marker && !clear && !marker_clear;
      saturate <= update_valid && update_saturated && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_offset <= '0;
      u_a <= '0;
      u_b <= '0;
      u_sync_a <= '0;
      u_sync_b <= '0;
      u_symbol_a <= '0;
      u_symbol_b <= '0;
    end else if (update_valid) begin
      u_offset <= write_address;
      u_a <= write_value_a;
      u_b <= write_value_b;
      u_sync_a <= update_sync_a;
      u_sync_b <= update_sync_b;
      u_symbol_a <= update_symbol_a;
      u_symbol_b <= update_symbol_b;
    end
  end

endmodule
