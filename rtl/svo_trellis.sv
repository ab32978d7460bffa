module svo_trellis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        restart,
  input  logic        first_valid,
  input  logic [16:0] first_metric,
  input  logic        second_valid,
  input  logic [16:0] second_metric,
  output logic [7:0]  bits,
  output logic [3:0]  bit_count
);

  localparam logic signed [23:0] UNREACHED = -24'sd1048576;

  // pairing of the first 16 data stripes
  logic [4:0]  count;
  logic [16:0] held;
  logic [4:0]  count_next;
  logic [16:0] held_next;
  logic        held_load;
  logic        pair_found;
  logic [16:0] pair_first;
  logic [16:0] pair_second;
  logic [2:0]  pair_index;

  always_comb begin
    count_next = restart ? 5'd0 : count;
    held_next = held;
    held_load = 1'b0;
    pair_found = 1'b0;
    pair_first = held;
    pair_second = first_metric;
    pair_index = count_next[3:1];
    if (first_valid && !count_next[4]) begin
      if (count_next[0]) begin
        pair_found = 1'b1;
      end else begin
        held_next = first_metric;
        held_load = 1'b1;
      end
      count_next = count_next + 5'd1;
    end
    if (second_valid && !count_next[4]) begin
      if (count_next[0]) begin
        pair_found = 1'b1;
        pair_first = held_next;
        pair_second = second_metric;
        pair_index = count_next[3:1];
      end else begin
        held_next = second_metric;
        held_load = 1'b1;
      end
      count_next = count_next + 5'd1;
    end
  end

  // branch metrics: plus and minus of the pair sum and difference
  logic               step_valid;
  logic [2:0]         step_index;
  logic signed [17:0] sum;
  logic signed [17:0] difference;
  logic               end_0;
  logic [3:0]         count_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      held <= '0;
      step_valid <= 1'b0;
      step_index <= '0;
      sum <= '0;
      difference <= '0;
      end_0 <= 1'b0;
      count_0 <= '0;
    end else if (clear) begin
      count <= '0;
      held <= '0;
      step_valid <= 1'b0;
      step_index <= '0;
      sum <= '0;
      difference <= '0;
      end_0 <= 1'b0;
      count_0 <= '0;
    end else begin
      count <= count_next;
      if (held_load) begin
        held <= held_next;
      end
      step_valid <= pair_found;
      if (pair_found) begin
        step_index <= pair_index;
        sum <= $signed({pair_first[16], pair_first}) + $signed({pair_second[16], pair_second});
        difference <= $signed({pair_first[16], pair_first}) - $signed({pair_second[16], pair_second});
      end
      end_0 <= restart;
      if (restart) begin
        count_0 <= count[4:1];
      end
    end
  end

  // add, compare, select
  // With c1 = u^a^b and c2 = u^b, the branch from 2a+1 is the negated branch
  // from 2a, so each new state compares PM[2a] + m with PM[2a+1] - m.
  logic [3:0][23:0] metric;
  logic [7:0][3:0]  survivor;
  logic [3:0]       choose_odd;
  logic [3:0][23:0] metric_next;

  always_comb begin
    logic signed [23:0] source [4];
    logic signed [23:0] branch [4];
    logic signed [24:0] even_minus_odd;
    for (int state = 0; state < 4; state++) begin
      source[state] = step_index == 3'd0 ? (state == 0 ? 24'sd0 : UNREACHED) : $signed(metric[state]);
    end
    branch[0] = -24'(sum);
    branch[1] = 24'(difference);
    branch[2] = 24'(sum);
    branch[3] = -24'(difference);
    for (int state = 0; state < 4; state++) begin
      even_minus_odd = 25'(source[2 * (state % 2)]) - 25'(source[2 * (state % 2) + 1]) + (25'(branch[state]) <<< 1);
      choose_odd[state] = even_minus_odd < 25'sd0;
      if (choose_odd[state]) begin
        metric_next[state] = source[2 * (state % 2) + 1] - branch[state];
      end else begin
        metric_next[state] = source[2 * (state % 2)] + branch[state];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
      survivor <= '0;
    end else if (clear) begin
      metric <= '0;
      survivor <= '0;
    end else if (step_valid) begin
      metric <= metric_next;
      survivor[step_index] <= choose_odd;
    end
  end

  // best final state, lowest state on a tie
  // A new burst needs two stripes after the one that ends the old burst, and
  // each azimuth decides at most every second cycle, so its first step lands
  // only after the old path metrics and survivors have been read here and in
  // the traceback.
  logic       better_1;
  logic       better_3;
  logic       better_2_0;
  logic       better_2_1;
  logic       better_3_0;
  logic       better_3_1;
  logic       upper_wins;
  logic [1:0] best;
  logic       end_1;
  logic [1:0] best_1;
  logic [3:0] count_1;

  assign better_1 = $signed(metric[1]) > $signed(metric[0]);
  assign better_3 = $signed(metric[3]) > $signed(metric[2]);
  assign better_2_0 = $signed(metric[2]) > $signed(metric[0]);
  assign better_2_1 = $signed(metric[2]) > $signed(metric[1]);
  assign better_3_0 = $signed(metric[3]) > $signed(metric[0]);
  assign better_3_1 = $signed(metric[3]) > $signed(metric[1]);

  always_comb begin
    case ({better_3, better_1})
      2'b00: upper_wins = better_2_0;
      2'b01: upper_wins = better_2_1;
      2'b10: upper_wins = better_3_0;
      default: upper_wins = better_3_1;
    endcase
    if (count_0 == 4'd0) begin
      best = 2'd0;
    end else if (upper_wins) begin
      best = {1'b1, better_3};
    end else begin
      best = {1'b0, better_1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_1 <= 1'b0;
      best_1 <= '0;
      count_1 <= '0;
    end else if (clear) begin
      end_1 <= 1'b0;
      best_1 <= '0;
      count_1 <= '0;
    end else begin
      end_1 <= end_0;
      if (end_0) begin
        best_1 <= best;
        count_1 <= count_0;
      end
    end
  end

  // traceback
  logic [7:0] decided;

  always_comb begin
    logic [1:0] state;
    state = best_1;
    decided = '0;
    for (int step = 7; step >= 0; step--) begin
      if (step < int'(count_1)) begin
        decided[step] = state[1];
        state = {state[0], survivor[step][state]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
      bit_count <= '0;
    end else if (clear) begin
      bits <= '0;
      bit_count <= '0;
    end else if (end_1) begin
      bits <= decided;
      bit_count <= count_1;
    end
  end

endmodule
