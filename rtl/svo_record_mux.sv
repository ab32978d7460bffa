module svo_record_mux (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      record_valid,
  input  logic [3:0][63:0] record_data,
  output logic [3:0]      record_pop,
  output logic            rec_valid,
  output logic [63:0]     rec_data,
  input  logic            rec_ready
);

  logic [1:0] last;
  logic [1:0] grant;
  logic       any;
  logic       load;

  // round robin from the channel after the last one granted
  always_comb begin
    grant = last;
    any = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!any && record_valid[last + step[1:0]]) begin
        grant = last + step[1:0];
        any = 1'b1;
      end
    end
  end

  assign load = !rec_valid || rec_ready;

  always_comb begin
    record_pop = '0;
    record_pop[grant] = load && any;
  end

  // channel 0 is served first after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd3;
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else if (load) begin
      rec_valid <= any;
      if (any) begin
        last <= grant;
        rec_data <= record_data[grant];
      end
    end
  end

endmodule
