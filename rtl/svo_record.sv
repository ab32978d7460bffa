module svo_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_counters,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        lost,
  input  logic        pop,
  output logic        not_empty,
  output logic [63:0] head,
  output logic [7:0]  drops,
  output logic        lost_flag
);

  logic [3:0][63:0] entry;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             full;
  logic             taken;
  logic             overflow;
  logic [1:0]       write_pointer;
  logic [1:0]       drop_increment;
  logic [8:0]       drops_sum;

  assign full = count[2];
  assign taken = pop && count != 3'd0;
  assign overflow = push && full && !taken;

  // a full queue writes over its oldest entry, which has just left or is dropped
  assign write_pointer = read_pointer + count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (taken || (push && full)) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !taken && !full) begin
        count <= count + 3'd1;
      end else if (taken && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // drop counter, stops at 255
  assign drop_increment = {1'b0, overflow} + {1'b0, lost};
  assign drops_sum = {1'b0, drops} + {7'd0, drop_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (clear_counters) begin
      drops <= '0;
    end else if (drop_increment != 2'd0) begin
      drops <= drops_sum[8] ? 8'hff : drops_sum[7:0];
    end
  end

  // loss flag, set by every counted loss, also at 255
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_flag <= 1'b0;
    end else if (clear_counters) begin
      lost_flag <= 1'b0;
    end else if (drop_increment != 2'd0) begin
      lost_flag <= 1'b1;
    end
  end

  assign not_empty = count != 3'd0;
  assign head = entry[read_pointer];

endmodule
