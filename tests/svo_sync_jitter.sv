module svo_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A first stage that goes metastable on a changing bit may settle to the
  // old value, so the bit arrives one clock late. Each bit draws on its own,
  // and a bit held back once takes its new value on the next clock.
  // The reset copies (instances named u_sync_*_reset) carry a release whose
  // timing against the pin is uncertain by a clock either way, so a moved
  // change there may also come one clock early, into the second stage.
  int unsigned percent = 50;
  int unsigned early = 0;
  int unsigned nominal = 0;
  int unsigned late = 0;
  bit          reset_copy;
  logic [31:0] random_state;

  // The simulator gives every instance the same first draw, so the
  // instance path is mixed into the seed to keep the chains apart.
  initial begin
    string path;
    void'($value$plusargs("sync_jitter=%d", percent));
    path = $sformatf("%m");
    reset_copy = path.len() > 6 && path.substr(path.len() - 6, path.len() - 1) == "_reset";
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

  logic [STAGES-1:0][WIDTH-1:0] stage;
  logic [WIDTH-1:0]             late_bits;

  always @(posedge clk or negedge rst_n) begin
    logic [STAGES-1:0][WIDTH-1:0] next;
    logic [WIDTH-1:0]             held;
    if (!rst_n) begin
      stage <= {STAGES{RESET_VALUE}};
      late_bits <= '0;
    end else begin
      next = {stage[STAGES-2:0], d};
      held = '0;
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != stage[0][i] && !late_bits[i]) begin
          random_state = next_random(random_state);
          if (random_state % 100 >= percent) begin
            nominal++;
          end else if (reset_copy && (random_state / 100) % 2 == 0) begin
            next[1][i] = d[i];
            early++;
          end else begin
            next[0][i] = stage[0][i];
            held[i] = 1'b1;
            late++;
          end
        end
      end
      stage <= next;
      late_bits <= held;
    end
  end

  assign q = stage[STAGES-1];

  final begin
    if (reset_copy) begin
      $display("release jitter %m: %0d early, %0d nominal, %0d late", early, nominal, late);
    end else begin
      $display("sync jitter %m: %0d of %0d changes one clock late", late, nominal + late);
    end
  end

endmodule
