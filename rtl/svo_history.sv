module svo_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        clear_start,
  input  logic        clear_stop,
  output logic        clear_busy,
  output logic [7:0]  hist_ptr,
  input  logic        stripe_a_valid,
  input  logic [63:0] stripe_a_entry,
  input  logic        stripe_b_valid,
  input  logic [63:0] stripe_b_entry,
  input  logic        read_request,
  input  logic [7:0]  read_entry,
  output logic        read_done,
  output logic [63:0] read_data
);

  localparam int READ_WAIT_LIMIT = 8;

  logic        take_a;
  logic        take_b;
  logic        fill_active;
  logic [7:0]  fill_address;
  logic        hold_valid;
  logic [63:0] hold_entry;
  logic        read_pending;
  logic [7:0]  read_address;
  logic [2:0]  read_wait;
  logic        read_forced;
  logic        read_issued;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        stripe_write;
  logic        read_now;

  // A bus read that has waited seven cycles takes the port in the eighth, so
  // stripes at the full rate cannot hold the AHB bus. The stripes of that
  // cycle, a waiting B stripe included, are not logged.
  assign read_forced = read_pending && read_wait == 3'(READ_WAIT_LIMIT - 1);

  // stripes stop while the channel is not running, and a waiting B stripe is
  // dropped with those still in the peak search
  assign take_a = stripe_a_valid && !clear && !read_forced;
  assign take_b = stripe_b_valid && !clear && !read_forced;

  // port order: fill, forced bus read, waiting stripe, new stripes, bus read
  always_comb begin
    macro_enable = 1'b0;
    macro_write = 1'b0;
    macro_address = read_address;
    macro_write_data = hold_entry;
    stripe_write = 1'b0;
    read_now = 1'b0;
    if (fill_active) begin
      macro_enable = 1'b1;
      macro_write = 1'b1;
      macro_address = fill_address;
      macro_write_data = '0;
    end else if (read_forced) begin
      macro_enable = 1'b1;
      read_now = 1'b1;
    end else if (hold_valid && !clear) begin
      macro_enable = 1'b1;
      macro_write = 1'b1;
      macro_address = hist_ptr;
      stripe_write = 1'b1;
    end else if (take_a) begin
      macro_enable = 1'b1;
      macro_write = 1'b1;
      macro_address = hist_ptr;
      macro_write_data = stripe_a_entry;
      stripe_write = 1'b1;
    end else if (take_b) begin
      macro_enable = 1'b1;
      macro_write = 1'b1;
      macro_address = hist_ptr;
      macro_write_data = stripe_b_entry;
      stripe_write = 1'b1;
    end else if (read_pending) begin
      macro_enable = 1'b1;
      read_now = 1'b1;
    end
  end

  svo_sram_1p256x64 u_sram (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data)
  );

  // zero fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_address <= '0;
    end else if (clear_stop) begin
      fill_active <= 1'b0;
    end else if (clear_start) begin
      fill_active <= 1'b1;
      fill_address <= '0;
    end else if (fill_active) begin
      fill_active <= !(&fill_address);
      fill_address <= fill_address + 8'd1;
    end
  end

  assign clear_busy = clear_start || fill_active;

  // write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_ptr <= '0;
    end else if (clear_start) begin
      hist_ptr <= '0;
    end else if (stripe_write) begin
      hist_ptr <= hist_ptr + 8'd1;
    end
  end

  // B waits one cycle when both azimuths decide together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (clear_start || clear || fill_active) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= !hold_valid && take_a && take_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_entry <= '0;
    end else if (take_a && take_b) begin
      hold_entry <= stripe_b_entry;
    end
  end

  // each azimuth decides at most every second cycle
  assert property (@(posedge clk) hold_valid |-> !(take_a || take_b));

  // bus read, served when the port is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_address <= '0;
      read_wait <= '0;
    end else if (read_request) begin
      read_pending <= 1'b1;
      read_address <= read_entry;
      read_wait <= '0;
    end else if (read_now) begin
      read_pending <= 1'b0;
    end else if (read_pending && !read_forced) begin
      read_wait <= read_wait + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_issued <= read_now;
      read_done <= read_issued;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_issued) begin
      read_data <= macro_read_data;
    end
  end

endmodule
