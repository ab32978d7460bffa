module svo_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  // A release close to a clock edge may be taken at that edge or missed
  // by it, so the sample domain leaves reset one, two or three clocks after
  // rst_n rises. Each release draws its own delay.
  int unsigned percent = 50;
  int unsigned early = 0;
  int unsigned nominal = 0;
  int unsigned late = 0;
  logic [31:0] random_state;

  initial begin
    string path;
    void'($value$plusargs("sync_jitter=%d", percent));
    path = $sformatf("%m");
    random_state = $urandom;
    for (int i = 0; i < path.len(); i++) begin
      random_state = random_state * 32'd31 + 32'(path[i]);
    end
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  end

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [1:0] clocks;
  logic [1:0] delay = 2'd2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clocks <= 2'd0;
    end else if (clocks == 2'd0) begin
      clocks <= 2'd1;
      random_state = next_random(random_state);
      if (random_state % 100 >= percent) begin
        delay = 2'd2;
        nominal++;
      end else if ((random_state / 100) % 2 == 0) begin
        delay = 2'd1;
        early++;
      end else begin
        delay = 2'd3;
        late++;
      end
    end else if (clocks != 2'd3) begin
      clocks <= clocks + 2'd1;
    end
  end

  assign rst_n_out = scan_mode ? rst_n : (clocks >= delay);

  final begin
    $display("release jitter %m: %0d early, %0d nominal, %0d late", early, nominal, late);
  end

endmodule
