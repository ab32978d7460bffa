module macro_duty #(
  parameter string CLOCK_PIN = "A_CLK"
) (
  input logic clock,
  input logic memory_enable,
  input logic write_enable,
  input logic read_enable
);
  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned counts [8];
  longint unsigned edges = 0;

  // index {MEN, WEN, REN}; an edge with an unknown pin is counted in edges alone
  always @(posedge clock) begin
    edges <= edges + 1;
    if (!$isunknown({memory_enable, write_enable, read_enable}))
      counts[{memory_enable, write_enable, read_enable}] <= counts[{memory_enable, write_enable, read_enable}] + 1;
  end

  initial
    foreach (counts[combination])
      counts[combination] = 0;

  // the macro's path below the testbench's dut, without this instance
  function automatic string macro_path();
    string scope;
    int start;
    int stop;
    scope = $sformatf("%m");
    start = 0;
    stop = scope.len();
    for (int i = 0; i + 4 <= scope.len(); i++)
      if (scope.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    for (int i = scope.len() - 1; i >= 0; i--)
      if (scope[i] == ".") begin
        stop = i;
        break;
      end
    for (int i = stop - 1; i >= 0; i--)
      if (scope[i] == ".") begin
        stop = i;
        break;
      end
    return scope.substr(start, stop - 1);
  endfunction

  final begin
    string line;
    line = $sformatf("macro duty %s %s counts", macro_path(), CLOCK_PIN);
    foreach (counts[combination])
      line = {line, $sformatf(" %0d", counts[combination])};
    $display("%s edges %0d ns %0.3f", line, edges, $realtime);
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_duty #(.CLOCK_PIN("A_CLK")) u_duty_a (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist macro_duty #(.CLOCK_PIN("B_CLK")) u_duty_b (
  .clock         (B_CLK),
  .memory_enable (B_MEN),
  .write_enable  (B_WEN),
  .read_enable   (B_REN)
);

bind RM_IHPSG13_2P_512x16_c2_bm_bist macro_duty #(.CLOCK_PIN("A_CLK")) u_duty_a (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);

bind RM_IHPSG13_2P_512x16_c2_bm_bist macro_duty #(.CLOCK_PIN("B_CLK")) u_duty_b (
  .clock         (B_CLK),
  .memory_enable (B_MEN),
  .write_enable  (B_WEN),
  .read_enable   (B_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_duty #(.CLOCK_PIN("A_CLK")) u_duty_a (
  .clock         (A_CLK),
  .memory_enable (A_MEN),
  .write_enable  (A_WEN),
  .read_enable   (A_REN)
);
