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
  int unsigned percent = 50;
  int unsigned changes = 0;
  int unsigned delays = 0;
  logic [31:0] random_state;

  // The simulator gives every instance the same first draw, so the
  // instance path is mixed into the seed to keep the chains apart.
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

  logic [STAGES-1:0][WIDTH-1:0] stage;
  logic [WIDTH-1:0]             late;

  always @(posedge clk or negedge rst_n) begin
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] held;
    if (!rst_n) begin
      stage <= {STAGES{RESET_VALUE}};
      late <= '0;
    end else begin
      first = d;
      held = '0;
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] != stage[0][i] && !late[i]) begin
          changes++;
          random_state = next_random(random_state);
          if (random_state % 100 < percent) begin
            first[i] = stage[0][i];
            held[i] = 1'b1;
            delays++;
          end
        end
      end
      stage <= {stage[STAGES-2:0], first};
      late <= held;
    end
  end

  assign q = stage[STAGES-1];

  final begin
    $display("sync jitter %m: %0d of %0d changes one clock late", delays, changes);
  end

endmodule
