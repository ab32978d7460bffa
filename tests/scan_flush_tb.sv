`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int INDEX_BITS = 4;
  // five ones occur only at the head of a pattern, because the index field
  // holds at most four and the tail at most two
  localparam int MARKER_BITS = INDEX_BITS + 1;
  localparam int HEAD_BITS = MARKER_BITS + INDEX_BITS + 2;
  localparam int TAIL_BITS = 64;

  logic smp_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  always #(PERIOD_NS / 2) smp_clk = ~smp_clk;
  always #(PERIOD_NS / 2) fab_clk = ~fab_clk;

  chert_svo dut (
    .smp_clk(smp_clk),
    .smp_rst_n(1'b1),
    .smp_data(32'd0),
    .smp_valid(4'd0),
    .rec_data(),
    .rec_valid(),
    .rec_ready(1'b0),
    .fab_clk(fab_clk),
    .fab_rst_n(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .scan_en(1'b1),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // marker, zero, chain index, zero, then 0011 repeating
  function automatic logic pattern_bit(int chain, int position);
    if (position < MARKER_BITS)
      return 1'b1;
    if (position == MARKER_BITS || position == HEAD_BITS - 1)
      return 1'b0;
    if (position < HEAD_BITS - 1)
      return chain[INDEX_BITS - 1 - (position - MARKER_BITS - 1)];
    return ((position - HEAD_BITS) % 4) >= 2;
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  int cycles;
  int arrival [CHAIN_COUNT];
  int ones [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknown [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int failed;

  initial begin
    if (CHAIN_COUNT > (1 << INDEX_BITS))
      $fatal(1, "scan flush: %0d chains do not fit a %0d-bit index", CHAIN_COUNT, INDEX_BITS);
    cycles = longest_chain() + HEAD_BITS + TAIL_BITS;
    foreach (arrival[chain]) begin
      arrival[chain] = -1;
      ones[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // shift
    // scan_out is sampled and scan_in driven at the falling edge, after
    // cycle rising edges, so a chain of length L shows the bit driven in
    // cycle c at cycle c + L
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic value;
        value = scan_out[chain];
        if (cycle >= CHAIN_LENGTH[chain] && value !== pattern_bit(chain, cycle - CHAIN_LENGTH[chain])) begin
          mismatches[chain]++;
          if ($isunknown(value))
            unknown[chain]++;
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = cycle;
        end
        ones[chain] = value === 1'b1 ? ones[chain] + 1 : 0;
        if (ones[chain] == MARKER_BITS && arrival[chain] < 0)
          arrival[chain] = cycle - MARKER_BITS + 1;
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(negedge smp_clk);
    end

    // results
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic pass;
      pass = mismatches[chain] == 0 && arrival[chain] == CHAIN_LENGTH[chain];
      $display("scan flush: chain %2d %s length %4d arrival %4d mismatches %4d unknown %4d first at %4d %s",
               chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], arrival[chain], mismatches[chain],
               unknown[chain], first_mismatch[chain], pass ? "PASS" : "FAIL");
      if (!pass)
        failed++;
    end

    // scan_out is held low outside scan mode
    scan_mode = 1'b0;
    #(PERIOD_NS / 4);
    if (scan_out !== '0) begin
      $display("scan flush: scan_out is %b with scan_mode low", scan_out);
      failed++;
    end

    if (failed != 0)
      $error("scan flush: FAIL, %0d of %0d checks failed over %0d cycles", failed, CHAIN_COUNT + 1, cycles);
    else
      $display("scan flush: PASS, %0d chains over %0d cycles", CHAIN_COUNT, cycles);
    $finish;
  end

endmodule
