module svo_cdc_read (
  input  logic              fab_clk,
  input  logic              fab_rst_n,
  input  logic              sample_reset,
  input  logic              start,
  input  logic [1:0]        start_channel,
  input  logic [2:0]        start_select,
  input  logic [7:0]        start_entry,
  output logic              finish,
  output logic              failed,
  output logic [63:0]       data,

  input  logic              smp_clk,
  input  logic              smp_rst_n,
  input  logic              fabric_reset,
  output logic [3:0]        read_request,
  output logic [2:0]        read_select,
  output logic [7:0]        read_entry,
  input  logic [3:0]        read_done,
  input  logic [3:0]        read_error,
  input  logic [3:0][63:0]  read_data
);

  localparam logic [2:0] SELECT_HISTORY = 3'd4;

  // fabric side
  logic        request_toggle;
  logic [1:0]  request_channel;
  logic [2:0]  request_select;
  logic [7:0]  request_entry;
  logic        waiting;
  logic [1:0]  settle;
  logic        result_failed;
  logic        acknowledge_sync;
  logic        acknowledge_toggle;
  logic [63:0] hold_data;
  logic        hold_error;

  svo_sync #(
    .STAGES (3)
  ) u_sync_acknowledge (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // the answer waits two cycles after the data is taken, so that a sample reset
  // that cleared the held data just before is seen and turns the read into an ERROR
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      request_toggle <= 1'b0;
      request_channel <= '0;
      request_select <= '0;
      request_entry <= '0;
      waiting <= 1'b0;
      settle <= '0;
      finish <= 1'b0;
      result_failed <= 1'b0;
      data <= '0;
    end else if (sample_reset) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      settle <= '0;
      finish <= waiting | (settle != 2'd0);
      result_failed <= 1'b1;
    end else begin
      finish <= 1'b0;
      if (start) begin
        request_toggle <= ~request_toggle;
        request_channel <= start_channel;
        request_select <= start_select;
        request_entry <= start_entry;
        waiting <= 1'b1;
      end else if (waiting && (acknowledge_sync == request_toggle)) begin
        waiting <= 1'b0;
        settle <= 2'd2;
        result_failed <= hold_error;
        data[31:0] <= hold_data[31:0];
        // the high word is only replaced by a history entry, so it can stay the held word
        if (request_select == SELECT_HISTORY) begin
          data[63:32] <= hold_data[63:32];
        end
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
        finish <= (settle == 2'd1);
      end
    end
  end

  assign failed = result_failed | sample_reset;

  // sample side
  logic       request_sync;
  logic       request_seen;
  logic       owed;
  logic       outstanding;
  logic       issue;
  logic [1:0] channel;
  logic       arrived;
  logic       answered;

  svo_sync u_sync_request (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // a read left behind by a fabric reset must finish in the channel before the next one goes out
  assign arrived = ~fabric_reset & ~outstanding & (request_sync != request_seen);
  assign answered = outstanding & read_done[channel];

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      request_seen <= 1'b0;
      owed <= 1'b0;
      outstanding <= 1'b0;
      issue <= 1'b0;
      channel <= '0;
      read_select <= '0;
      read_entry <= '0;
      acknowledge_toggle <= 1'b0;
      hold_data <= '0;
      hold_error <= 1'b0;
    end else begin
      issue <= arrived;
      if (answered) begin
        outstanding <= 1'b0;
      end
      if (fabric_reset) begin
        request_seen <= 1'b0;
        owed <= 1'b0;
        acknowledge_toggle <= 1'b0;
      end else if (arrived) begin
        request_seen <= request_sync;
        owed <= 1'b1;
        outstanding <= 1'b1;
        channel <= request_channel;
        read_select <= request_select;
        read_entry <= request_entry;
      end else if (answered && owed) begin
        owed <= 1'b0;
        hold_data <= read_data[channel];
        hold_error <= read_error[channel];
        acknowledge_toggle <= request_seen;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_request[c] = issue & (channel == 2'(c));
    end
  end

endmodule
