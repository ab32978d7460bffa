module acc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [7:0] WINDOW = 8'h08;
  localparam logic [7:0] LAT_ARM = 8'h14;
  localparam logic [7:0] STAMP_CAPTURE = 8'h18;
  localparam logic [7:0] STAMP_ACC = 8'h1C;
  localparam logic [7:0] STAMP_PHASE = 8'h20;
  localparam logic [7:0] COUNTS = 8'h24;
  localparam logic [15:0] HISTORY = 16'h1000;
  localparam logic [7:0] REVISION = 8'h02;
  localparam int OKAY = 0;
  localparam int MAX_WRITES = 256;
  localparam int MAX_LINES = 16384;
  localparam int MAX_RECORDS = 64;
  localparam int ENTRIES = 256;
  localparam int POLL_LIMIT = 3000;
  localparam real FAB_PERIOD = 13.333;
  localparam real SKEW = 1.0;
  localparam logic [31:0] NONE = 32'hffff_ffff;

  logic        smp_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic [31:0] smp_data = '0;
  logic [3:0]  smp_valid = '0;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  chert_svo dut (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tb_ahb_master u_bus (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  tb_record_monitor u_monitor (
    .clk       (smp_clk),
    .rst_n     (smp_rst_n),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data)
  );

  string case_name = "acc_short_first";
  real   smp_period = 7.843;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", smp_period));
    #(1.217);
    forever begin
      smp_clk = 1'b1;
      #(smp_period / 2.0);
      smp_clk = 1'b0;
      #(smp_period / 2.0);
    end
  end

  initial begin
    #(4.3);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  int    failures = 0;
  string first_failure = "";
  string phase = "start";

  task automatic fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= 200)
      $display("MISMATCH at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    int total;
    total = failures + u_bus.faults + u_monitor.faults;
    $display("checks failed: bench %0d, bus protocol %0d, record port %0d", failures, u_bus.faults, u_monitor.faults);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_failure == "")
        first_failure = (u_bus.faults > 0) ? "AHB protocol fault" : "record port handshake fault";
      $display("BENCH FAIL %s: %s", case_name, first_failure);
    end
    $finish;
  endtask

  // watchdog on simulated time
  initial begin
    #(5.0e6);
    $display("MISMATCH watchdog expired in phase '%s'", phase);
    $display("BENCH FAIL %s: watchdog expired in phase '%s'", case_name, phase);
    $finish;
  end

  // case files
  logic [48:0] writes_mem [MAX_WRITES];
  logic [36:0] samples_mem [MAX_LINES];
  logic [64:0] expected_records [4 * MAX_RECORDS];
  logic [64:0] expected_history [4 * ENTRIES];
  logic [32:0] meta [32];
  logic [32:0] change_words [4];
  int          line_count;
  logic [31:0] run_flags;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    foreach (writes_mem[i])
      writes_mem[i] = {1'b1, 48'h0};
    foreach (samples_mem[i])
      samples_mem[i] = {1'b1, 36'h0};
    foreach (expected_records[i])
      expected_records[i] = {1'b1, 64'h0};
    foreach (expected_history[i])
      expected_history[i] = {1'b1, 64'h0};
    foreach (meta[i])
      meta[i] = {1'b1, 32'h0};
    foreach (change_words[i])
      change_words[i] = {1'b1, 32'h0};

    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "writes.hex"}, writes_mem);
    $readmemh({folder, "samples.hex"}, samples_mem);
    for (int c = 0; c < 4; c++) begin
      $readmemh($sformatf("%srecords%0d.hex", folder, c), expected_records, c * MAX_RECORDS);
      $readmemh($sformatf("%shistory%0d.hex", folder, c), expected_history, c * ENTRIES);
    end

    for (int i = 0; i < 29; i++)
      if (meta[i][32])
        fail($sformatf("meta.hex of %s has no word %0d", case_name, i));
    if (meta[28][31:0] != 32'(REVISION))
      fail($sformatf("case %s is written for revision %0d", case_name, meta[28][31:0]));
    line_count = int'(meta[0][31:0]);
    run_flags = meta[26][31:0];
    if (run_flags[2]) begin
      if (file_exists({folder, "change.hex"}))
        $readmemh({folder, "change.hex"}, change_words);
      foreach (change_words[i])
        if (change_words[i][32])
          fail($sformatf("change.hex of %s has no word %0d", case_name, i));
    end
    if (line_count > MAX_LINES || samples_mem[line_count - 1][36])
      fail($sformatf("samples.hex of %s does not hold %0d lines", case_name, line_count));
    for (int c = 0; c < 4; c++) begin
      if (meta[1 + c][31:0] > MAX_RECORDS)
        fail($sformatf("%0d records expected on channel %0d", meta[1 + c][31:0], c));
      if (expected_history[c * ENTRIES + ENTRIES - 1][64])
        fail($sformatf("history%0d.hex of %s is short", c, case_name));
    end
    if (failures > 0)
      finish_run();
  endtask

  // bus access
  function automatic logic [15:0] channel_register(int channel, logic [7:0] offset);
    return 16'(16'h0100 * (channel + 1)) + 16'(offset);
  endfunction

  function automatic logic [15:0] history_address(int channel, int entry, bit high);
    return HISTORY + 16'(16'h0800 * channel) + 16'(8 * entry) + (high ? 16'd4 : 16'd0);
  endfunction

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    int response;
    int waits;
    u_bus.read(address, data, response, waits);
    if (response != OKAY)
      fail($sformatf("read of 0x%04h did not end OKAY", address));
    else if ($isunknown(data))
      fail($sformatf("read of 0x%04h returned %h", address, data));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    int response;
    int waits;
    u_bus.write(address, data, response, waits);
    if (response != OKAY)
      fail($sformatf("write of 0x%04h did not end OKAY", address));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      read_register(STATUS, status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("STATUS never reached %08h under mask %08h (%s), last %08h", value, mask, what, status));
    finish_run();
  endtask

  // reset, configuration and start
  logic [3:0] channels;

  task automatic start_case();
    phase = "reset";
    repeat (4) @(posedge smp_clk);
    u_monitor.active = 1'b1;
    repeat (20) @(posedge fab_clk);
    smp_rst_n = 1'b1;
    @(posedge fab_clk);
    #(SKEW);
    fab_rst_n = 1'b1;
    wait_status(32'h0000_0100, 32'h0, "sample domain out of reset");

    phase = "configuration";
    channels = 4'h0;
    for (int i = 0; i < MAX_WRITES && writes_mem[i][47:0] != 48'hffff_ffff_ffff; i++) begin
      if (writes_mem[i][47:32] == CTRL)
        channels = writes_mem[i][3:0];
      write_register(writes_mem[i][47:32], writes_mem[i][31:0]);
    end
    wait_status(32'h0000_02ff, {24'h0, channels, 4'h0}, "channels running");
    for (int c = 0; c < 4; c++)
      if (meta[5 + c][31:0] != NONE)
        write_register(channel_register(c, LAT_ARM), meta[5 + c][31:0]);
    wait_status(32'h0000_0200, 32'h0, "markers delivered");
  endtask

  // traffic, with a controller that is not always ready
  bit traffic_done = 1'b0;
  int current_line = -1;

  always begin
    @(posedge smp_clk);
    #(SKEW);
    rec_ready = traffic_done || random_word() % 4 != 0;
  end

  task automatic drive_traffic();
    logic [36:0] line_word;
    logic [31:0] noise;
    phase = "traffic";
    for (int line = 0; line < line_count; line++) begin
      @(posedge smp_clk);
      #(SKEW);
      current_line = line;
      line_word = samples_mem[line];
      noise = random_word();
      for (int c = 0; c < 4; c++)
        if (!line_word[32 + c])
          line_word[8 * c +: 8] = noise[8 * c +: 8];
      smp_valid = line_word[35:32];
      smp_data = line_word[31:0];
    end
    @(posedge smp_clk);
    #(SKEW);
    smp_valid = 4'h0;
    traffic_done = 1'b1;
    repeat (400) @(posedge smp_clk);
  endtask

  // window length change: off, WINDOW, on again
  // The case gives the channel no samples from before the sequence until
  // after it runs again, so its result does not depend on the crossing.
  task automatic change_window();
    int          channel;
    int          resume_line;
    bit          cleared;
    logic [31:0] status;
    channel = int'(change_words[0][1:0]);
    resume_line = int'(change_words[2][31:0]);
    wait (current_line >= int'(change_words[1][31:0]));
    phase = "window change";

    write_register(CTRL, {28'h0, channels & ~(4'h1 << channel)});
    wait_status(32'h11 << channel, 32'h0, "changed channel off");

    write_register(channel_register(channel, WINDOW), change_words[3][31:0]);
    write_register(CTRL, {28'h0, channels});

    cleared = 1'b0;
    status = '0;
    for (int i = 0; i < POLL_LIMIT && !(status[4 + channel] && !status[channel]); i++) begin
      read_register(STATUS, status);
      cleared |= status[channel];
    end
    if (!cleared)
      fail($sformatf("channel %0d never read CLEARING after it was enabled again", channel));
    if (!(status[4 + channel] && !status[channel]))
      fail($sformatf("channel %0d never ran again, STATUS %08h", channel, status));
    else if (current_line >= resume_line)
      fail($sformatf("channel %0d ran again at line %0d, after its samples resumed at line %0d", channel,
                     current_line, resume_line));
    $display("channel %0d WIN_LEN %0d, running again at line %0d of %0d", channel, change_words[3][31:0],
             current_line, resume_line);
  endtask

  // results
  task automatic check_records();
    int expected_count;
    for (int c = 0; c < 4; c++) begin
      expected_count = int'(meta[1 + c][31:0]);
      if (u_monitor.count[c] != expected_count)
        fail($sformatf("channel %0d delivered %0d records, expected %0d", c, u_monitor.count[c], expected_count));
      for (int i = 0; i < u_monitor.count[c] && i < expected_count; i++)
        if (u_monitor.records[c][i] !== expected_records[c * MAX_RECORDS + i][63:0])
          fail($sformatf("channel %0d record %0d is %016h, expected %016h", c, i, u_monitor.records[c][i],
                         expected_records[c * MAX_RECORDS + i][63:0]));
    end
  endtask

  function automatic logic [31:0] expected_local(int channel, int index);
    logic [31:0] capture;
    capture = meta[5 + channel][31:0];
    case (index)
      0: return capture;
      1: return meta[9 + channel][31:0] == NONE ? NONE : capture + meta[9 + channel][31:0];
      2: return meta[13 + channel][31:0] == NONE ? NONE : capture + meta[13 + channel][31:0];
      default: return meta[17 + channel][31:0];
    endcase
  endfunction

  // every stamp and COUNTS, in a rotating order, also straight after a history read
  task automatic check_local_registers(int round);
    logic [31:0] data;
    logic [31:0] expected;
    int index;
    for (int c = 0; c < 4; c++) begin
      if (round == 1)
        read_register(history_address(c, c, 1'b0), data);
      for (int step = 0; step < 4; step++) begin
        index = (step + c + round) % 4;
        read_register(channel_register(c, STAMP_CAPTURE + 8'(4 * index)), data);
        expected = expected_local(c, index);
        if (data !== expected)
          fail($sformatf("channel %0d register 0x%02h reads %08h, expected %08h", c, STAMP_CAPTURE + 8'(4 * index),
                         data, expected));
      end
    end
  endtask

  task automatic check_history();
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    int wrong;
    for (int c = 0; c < 4; c++) begin
      wrong = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        read_register(history_address(c, e, 1'b0), low);
        read_register(history_address(c, e, 1'b1), high);
        expected = expected_history[c * ENTRIES + e][63:0];
        if ({high, low} !== expected) begin
          if (wrong < 4)
            fail($sformatf("channel %0d history %0d is %016h, expected %016h", c, e, {high, low}, expected));
          wrong++;
        end
      end
      if (wrong > 4)
        fail($sformatf("channel %0d has %0d history entries wrong", c, wrong));
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    load_case();
    start_case();
    if (run_flags[2])
      fork
        drive_traffic();
        change_window();
      join
    else
      drive_traffic();
    phase = "read-back";
    check_records();
    check_local_registers(0);
    check_history();
    check_local_registers(1);
    finish_run();
  end
endmodule
