module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_PERIOD = 7.843;
  localparam real FAB_PERIOD = 13.333;
  localparam real SKEW = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  // design ports
  logic        smp_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;

  always #(SMP_PERIOD / 2) smp_clk = ~smp_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  // the bus stays idle and the controller never takes a record, so that a
  // register which holds its value and lacks a reset keeps its X
  chert_svo dut (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (32'd0),
    .smp_valid     (4'd0),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_ready     (1'b0),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // control outputs, sampled between the edges of each clock
  logic checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic check(string clock);
    samples++;
    if (!$isunknown({rec_valid, ahb_hreadyout, ahb_hresp, scan_out}))
      return;
    unknown++;
    if (unknown <= REPORT_LIMIT)
      $display("xcheck: %0.3f ns on %s: rec_valid %b ahb_hreadyout %b ahb_hresp %b scan_out %b",
               $realtime, clock, rec_valid, ahb_hreadyout, ahb_hresp, scan_out);
  endtask

  always @(negedge smp_clk)
    if (checking)
      check("smp_clk");

  always @(negedge fab_clk)
    if (checking)
      check("fab_clk");

  function automatic int unknown_bits(logic [63:0] value);
    int count = 0;
    foreach (value[bit_index])
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  // both resets from power-up, released together just after a fabric clock
  // edge, as the bus master releases fab_rst_n
  initial begin
    repeat (RESET_CYCLES) @(posedge fab_clk);
    checking = 1'b1;
    #(SKEW);
    smp_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    checking = 1'b0;

    // data outputs are reported but not judged
    $display("xcheck: unknown data bits at the end: rec_data %0d, ahb_hrdata %0d",
             unknown_bits(rec_data), unknown_bits({32'd0, ahb_hrdata}));
    $display("xcheck: %0d samples of the control outputs, %0d with X or Z", samples, unknown);
    if (samples == 0 || unknown != 0)
      $error("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
