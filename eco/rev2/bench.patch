diff --git a/tb/chert_svo_tb.sv b/tb/chert_svo_tb.sv
index e18ff6d..e2793f9 100644
--- a/tb/chert_svo_tb.sv
+++ b/tb/chert_svo_tb.sv
@@ -19,6 +19,7 @@ module chert_svo_tb;
   localparam logic [7:0] TEMPLATE = 8'h40;
   localparam logic [7:0] ROLE = 8'h80;
   localparam logic [15:0] HISTORY = 16'h1000;
+  localparam logic [7:0] REVISION = 8'h02;
 
   localparam int OKAY = 0;
   localparam int ERROR = 1;
@@ -281,9 +282,11 @@ module chert_svo_tb;
     if (failures > 0)
       return;
 
-    for (int i = 0; i < 27; i++)
+    for (int i = 0; i < 29; i++)
       if (meta[i][32])
         fail($sformatf("meta.hex of %s has no word %0d", case_name, i));
+    if (meta[28][31:0] != 32'(REVISION))
+      fail($sformatf("case %s is written for revision %0d", case_name, meta[28][31:0]));
     line_count = meta[0][31:0];
     run_flags = meta[26][31:0];
     if (line_count > MAX_LINES)
@@ -469,10 +472,20 @@ module chert_svo_tb;
                      address, size, response_name(response)));
   endtask
 
+  // REC_LOST may read 1 only on channels that can have lost a record, and
+  // must read 1 on channels whose flag is known to be set
+  logic [3:0] lost_allowed = 4'h0;
+  logic [3:0] lost_held = 4'h0;
+
   task automatic read_status(output logic [31:0] status);
     read_register(STATUS, status);
-    if (status[31:10] != 0)
-      fail($sformatf("STATUS reads %08h, bits 31:10 set", status));
+    if (status[31:14] != 0)
+      fail($sformatf("STATUS reads %08h, bits 31:14 set", status));
+    if ((status[13:10] & ~lost_allowed) != 0)
+      fail($sformatf("STATUS reads %08h, REC_LOST set on channels %b without a loss", status,
+                     status[13:10] & ~lost_allowed));
+    if ((status[13:10] & lost_held) != lost_held)
+      fail($sformatf("STATUS reads %08h, REC_LOST of channels %b fell", status, lost_held & ~status[13:10]));
   endtask
 
   task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
@@ -677,6 +690,7 @@ module chert_svo_tb;
   task automatic run_traffic(int first, int last);
     phase = "traffic";
     hold_ready = run_flags[0];
+    lost_allowed = meta[27][3:0];
     current_line = first - 1;
     if (run_flags[1]) begin
       fork
@@ -839,10 +853,19 @@ module chert_svo_tb;
     end
   endtask
 
+  task automatic check_lost_flags(string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[13:10] !== meta[27][3:0])
+      fail($sformatf("%s: REC_LOST reads %b, expected %b", what, status[13:10], meta[27][3:0]));
+    lost_held = meta[27][3:0];
+  endtask
+
   task automatic check_results(logic [3:0] mask, string what);
     phase = "read-back";
     check_records(what);
     check_stamps_and_counts(mask, what);
+    check_lost_flags(what);
     for (int c = 0; c < 4; c++)
       if (mask[c])
         check_history(c, what);
@@ -942,7 +965,7 @@ module chert_svo_tb;
     logic [31:0] status;
     phase = "reset values";
     read_register(ID, id);
-    if (id[31:8] != 24'h5356_01 || id[7:0] < 3 || id[7:0] > 8)
+    if (id[31:8] != {16'h5356, REVISION} || id[7:0] < 3 || id[7:0] > 8)
       fail($sformatf("ID reads %08h", id));
     correlators = (id[7:0] >= 3 && id[7:0] <= 8) ? int'(id[7:0]) : 6;
     wait_status(32'h0000_0300, 32'h0, "sample domain out of reset, configuration sent");
@@ -1290,6 +1313,7 @@ module chert_svo_tb;
     setup_case();
     run_traffic(0, line_count);
     check_results(case_mask, test_name);
+    reset_flag_checks();
   endtask
 
   // reset sweeps over the crossing handshakes
@@ -1623,7 +1647,7 @@ module chert_svo_tb;
     check_slot(1, OKAY, first & write_mask(setup_address), 1'b1, "write, read, write, read");
     check_slot(2, OKAY, '0, 1'b0, "write, read, write, read");
     check_slot(3, OKAY, second & write_mask(setup_address), 1'b1, "write, read, write, read");
-    check_slot(4, OKAY, {24'h5356_01, 8'(correlators)}, 1'b1, "write, read, write, read");
+    check_slot(4, OKAY, {16'h5356, REVISION, 8'(correlators)}, 1'b1, "write, read, write, read");
     check_slot(5, OKAY, image[slot_of(CTRL)], 1'b1, "write, read, write, read");
     for (int i = 0; i < 6; i++)
       if (u_bus.slot_waits[i] != 0)
@@ -1831,7 +1855,7 @@ module chert_svo_tb;
       u_bus.issue(3);
       check_slot(0, OKAY, written[31:0], 1'b1, "history low and high back to back");
       check_slot(1, OKAY, written[63:32], 1'b1, "history low and high back to back");
-      check_slot(2, OKAY, {24'h5356_01, 8'(correlators)}, 1'b1, "history low and high back to back");
+      check_slot(2, OKAY, {16'h5356, REVISION, 8'(correlators)}, 1'b1, "history low and high back to back");
       $display("history hold checked on entry %0d at line %0d, first fetch %s its write", entry, current_line,
                early ? "before" : "after");
     end
@@ -2082,6 +2106,400 @@ module chert_svo_tb;
              switch_record[1], switch_record[2], switch_record[3]);
   endtask
 
+  // record-loss flags
+  // WIN_LEN 16 lets references come 8 interpolated samples apart, far closer
+  // than a record takes to build, while WIN_LEN 512 keeps them 256 apart.
+  localparam int LOSS_WINDOW = 16;
+  localparam int LOSS_POLLS = 400;
+  localparam int FOLLOW_READS = 1500;
+  localparam int SETTLE_CYCLES = 300;
+  localparam int HELD_READS = 40;
+  localparam int FLAG_TRIALS = 4;
+
+  logic [31:0] followed [FOLLOW_READS];
+
+  function automatic logic [3:0] lost_of(logic [31:0] status);
+    return status[13:10];
+  endfunction
+
+  // A read ends at a fabric edge. A flag that changes at time t reaches
+  // STATUS through two fabric flip-flops, so reads that end at or before the
+  // second fabric edge after t show the old value, and reads that end at the
+  // third edge (at most three fabric cycles after t) or later show the new
+  // one. The synchronizer models may hold a change back by one edge.
+  function automatic int edges_after(realtime change, realtime done);
+    return int'($ceil((done - change) / FAB_PERIOD - 1.0e-3));
+  endfunction
+
+  // Polls COUNTS of a channel and STATUS in turn until REC_DROPS reaches a
+  // target and REC_LOST shows. A flag seen before a COUNTS read that still
+  // finds no loss was set without one. A COUNTS read that finds a loss ends
+  // after the edge that set the flag, so STATUS must show it from three
+  // fabric cycles after that read on.
+  task automatic wait_loss(int channel, int drops_target, string what, output logic [31:0] counts);
+    realtime flag_seen;
+    realtime count_seen;
+    realtime started;
+    realtime late;
+    int reads;
+
+    flag_seen = 0.0;
+    count_seen = 0.0;
+    late = (delay_models ? 4 : 3) * FAB_PERIOD;
+    for (int poll = 0; poll < LOSS_POLLS; poll++) begin
+      started = $realtime;
+      read_register(channel_register(channel, COUNTS), counts);
+      if (counts[7:0] == 0 && flag_seen > 0.0 && flag_seen < started)
+        fail($sformatf("%s: REC_LOST of channel %0d read 1 at %0.1f ns, before REC_DROPS counted a loss", what,
+                       channel, flag_seen));
+      if (counts[7:0] != 0 && count_seen == 0.0)
+        count_seen = u_bus.slot_done[0];
+
+      reads = 4;
+      for (int slot = 0; slot < reads; slot++)
+        u_bus.set_slot(slot, STATUS, 1'b0, '0, 0);
+      u_bus.issue(reads);
+      for (int slot = 0; slot < reads; slot++) begin
+        if (u_bus.slot_response[slot] != OKAY) begin
+          fail($sformatf("%s: STATUS read ended %s", what, response_name(u_bus.slot_response[slot])));
+          continue;
+        end
+        if ((lost_of(u_bus.slot_rdata[slot]) & ~lost_allowed) != 0)
+          fail($sformatf("%s: STATUS reads %08h, REC_LOST set without a loss", what, u_bus.slot_rdata[slot]));
+        if ((lost_of(u_bus.slot_rdata[slot]) & lost_held) != lost_held)
+          fail($sformatf("%s: STATUS reads %08h, a held REC_LOST fell", what, u_bus.slot_rdata[slot]));
+        if (u_bus.slot_rdata[slot][10 + channel]) begin
+          if (flag_seen == 0.0)
+            flag_seen = u_bus.slot_done[slot];
+        end else if (count_seen > 0.0 && u_bus.slot_done[slot] >= count_seen + late - 0.5) begin
+          fail($sformatf("%s: REC_LOST of channel %0d still 0 %0.1f ns after a COUNTS read showed %0d losses", what,
+                         channel, u_bus.slot_done[slot] - count_seen, counts[7:0]));
+        end
+      end
+      if (counts[7:0] >= drops_target && flag_seen > 0.0)
+        break;
+    end
+    if (counts[7:0] < drops_target || flag_seen == 0.0) begin
+      fail($sformatf("%s: channel %0d REC_DROPS %0d, REC_LOST %s after %0d polls", what, channel, counts[7:0],
+                     flag_seen > 0.0 ? "set" : "never set", LOSS_POLLS));
+    end else begin
+      lost_held[channel] = 1'b1;
+      $display("%s: REC_LOST of channel %0d seen %0.1f ns after the first COUNTS read with a loss, REC_DROPS %0d",
+               what, channel, flag_seen - count_seen, counts[7:0]);
+    end
+  endtask
+
+  // Enables the channels of mask and reads STATUS until they run. CLEARING
+  // and REC_LOST pass synchronizers of their own, so the flag of a channel
+  // that starts clearing may fall one read before or after CLEARING shows.
+  // It must keep its value up to then and read 0 from then on, and every
+  // other flag keeps its value.
+  task automatic enable_and_follow(logic [3:0] mask, string what);
+    logic [3:0] starting;
+    logic [3:0] previous;
+    int reads;
+    int first;
+    bit running;
+
+    starting = mask & ~image[slot_of(CTRL)][3:0];
+    previous = lost_held;
+    lost_held &= ~starting;
+    write_register(CTRL, {28'h0, mask});
+    reads = 0;
+    running = 1'b0;
+    while (reads < FOLLOW_READS && !running) begin
+      read_status(followed[reads]);
+      running = followed[reads][7:4] == mask && followed[reads][3:0] == 4'h0 && !followed[reads][9];
+      reads++;
+    end
+    if (!running) begin
+      fail($sformatf("%s: channels %b never ran", what, mask));
+      return;
+    end
+
+    for (int c = 0; c < 4; c++) begin
+      first = -1;
+      if (starting[c])
+        for (int i = 0; i < reads && first < 0; i++)
+          if (followed[i][c] || followed[i][4 + c])
+            first = i;
+      if (starting[c] && first < 0) begin
+        fail($sformatf("%s: channel %0d never seen clearing", what, c));
+        continue;
+      end
+      for (int i = 0; i < reads; i++) begin
+        if ((!starting[c] || i < first - 1) && followed[i][10 + c] !== previous[c])
+          fail($sformatf("%s: read %0d of STATUS %08h, REC_LOST of channel %0d changed before it started clearing",
+                         what, i, followed[i], c));
+        else if (starting[c] && i > first && followed[i][10 + c] !== 1'b0)
+          fail($sformatf("%s: read %0d of STATUS %08h, REC_LOST of channel %0d still set after CLEARING showed in read %0d",
+                         what, i, followed[i], c, first));
+      end
+    end
+  endtask
+
+  // A channel that is off keeps its flag
+  task automatic expect_held_while_off(string what);
+    logic [31:0] status;
+    write_register(CTRL, 32'h0);
+    for (int i = 0; i < HELD_READS; i++)
+      read_status(status);
+    if (status[7:0] != 0)
+      fail($sformatf("%s: STATUS reads %08h with every channel off", what, status));
+    if (lost_of(status) !== lost_held)
+      fail($sformatf("%s: REC_LOST reads %b with every channel off, expected %b", what, lost_of(status), lost_held));
+  endtask
+
+  // Every reference after the first makes a record or counts in REC_DROPS,
+  // and every record made is delivered or counted.
+  task automatic expect_losses_counted(int channel, string what);
+    logic [31:0] counts;
+    repeat (SETTLE_CYCLES) @(posedge smp_clk);
+    read_register(channel_register(channel, COUNTS), counts);
+    drain(DRAIN_CYCLES / 4);
+    if (counts[31:24] < 2 || counts[7:0] == 8'hff)
+      fail($sformatf("%s: channel %0d COUNTS %s, no account possible", what, channel, counts_fields(counts)));
+    else if (u_monitor.count[channel] + int'(counts[7:0]) != int'(counts[31:24]) - 1)
+      fail($sformatf("%s: channel %0d delivered %0d records with COUNTS %s", what, channel, u_monitor.count[channel],
+                     counts_fields(counts)));
+    expect_register(channel_register(channel, COUNTS), counts, {what, ": COUNTS after the records were taken"});
+    $display("%s: channel %0d delivered %0d records, COUNTS %s", what, channel, u_monitor.count[channel],
+             counts_fields(counts));
+  endtask
+
+  task automatic set_loss_window(int window);
+    for (int c = 0; c < 4; c++)
+      write_register(channel_register(c, WINDOW), 32'(window));
+    wait_config_idle();
+  endtask
+
+  // Records discarded from a full FIFO, one channel at a time, with a window
+  // of 512 so that every reference makes a record. The flag stays set while
+  // the channel runs on without loss and after it turns off, and falls
+  // when it starts clearing.
+  task automatic fifo_loss_checks();
+    logic [31:0] counts;
+    logic [31:0] after;
+    logic [31:0] status;
+    string what;
+
+    configure_pattern(4'h0);
+    pattern_weak = 4'hf;
+    pattern_valid = 4'h0;
+    pattern_gap_channel = -1;
+    fork
+      drive_pattern();
+      begin
+        for (int c = 0; c < 4; c++) begin
+          what = $sformatf("record discarded from the full FIFO of channel %0d", c);
+          phase = what;
+          enable_and_follow(4'(1 << c), what);
+          u_monitor.forget();
+          hold_ready = 1'b1;
+          lost_allowed[c] = 1'b1;
+          pattern_valid[c] = 1'b1;
+          wait_loss(c, 2, what, counts);
+          pattern_valid[c] = 1'b0;
+          expect_losses_counted(c, what);
+
+          // held while the channel runs on with a ready port
+          u_monitor.forget();
+          pattern_valid[c] = 1'b1;
+          for (int i = 0; i < POLL_LIMIT && u_monitor.count[c] < 2; i++)
+            read_status(status);
+          pattern_valid[c] = 1'b0;
+          repeat (SETTLE_CYCLES) @(posedge smp_clk);
+          read_register(channel_register(c, COUNTS), after);
+          if (u_monitor.count[c] < 2 || after[7:0] != counts[7:0])
+            fail($sformatf("%s: %0d records delivered after the losses, COUNTS %s, before %s", what,
+                           u_monitor.count[c], counts_fields(after), counts_fields(counts)));
+          expect_held_while_off(what);
+        end
+
+        for (int c = 0; c < 4; c++)
+          enable_and_follow(4'(1 << c), $sformatf("channel %0d cleared after a discarded record", c));
+        expect_held_while_off("every flag cleared");
+        pattern_stop = 1'b1;
+      end
+    join
+  endtask
+
+  // References that come while a record is being built, with a port that
+  // is always ready, so that no record can be discarded. Channel 0 then
+  // goes on past REC_DROPS of 255.
+  task automatic build_loss_checks();
+    logic [31:0] counts;
+    logic [31:0] status;
+    logic [7:0]  references;
+    string what;
+
+    configure_pattern(4'h0);
+    set_loss_window(LOSS_WINDOW);
+    pattern_weak = 4'hf;
+    pattern_valid = 4'h0;
+    pattern_gap_channel = -1;
+    force rec_ready = 1'b1;
+    fork
+      drive_pattern();
+      begin
+        for (int c = 0; c < 4; c++) begin
+          what = $sformatf("reference without a record on channel %0d", c);
+          phase = what;
+          enable_and_follow(4'(1 << c), what);
+          u_monitor.forget();
+          lost_allowed[c] = 1'b1;
+          pattern_valid[c] = 1'b1;
+          wait_loss(c, 2, what, counts);
+          pattern_valid[c] = 1'b0;
+          expect_losses_counted(c, what);
+          expect_held_while_off(what);
+        end
+
+        what = "losses with REC_DROPS at 255";
+        phase = what;
+        enable_and_follow(4'h1, what);
+        pattern_valid[0] = 1'b1;
+        wait_loss(0, 255, what, counts);
+        references = counts[31:24];
+        for (int i = 0; i < POLL_LIMIT && 8'(counts[31:24] - references) < 8'd16; i++)
+          read_register(channel_register(0, COUNTS), counts);
+        pattern_valid[0] = 1'b0;
+        repeat (SETTLE_CYCLES) @(posedge smp_clk);
+        read_register(channel_register(0, COUNTS), counts);
+        read_status(status);
+        if (counts[7:0] != 8'hff || !status[10])
+          fail($sformatf("%s: COUNTS %s, STATUS %08h", what, counts_fields(counts), status));
+        $display("%s: %0d references after REC_DROPS reached 255, STATUS %08h", what, counts[31:24] - references,
+                 status);
+        expect_held_while_off(what);
+        for (int c = 0; c < 4; c++)
+          enable_and_follow(4'(1 << c), $sformatf("channel %0d cleared after references without a record", c));
+        expect_held_while_off("every flag cleared");
+        pattern_stop = 1'b1;
+      end
+    join
+    release rec_ready;
+  endtask
+
+  // The sample reset clears every flag at once. It is asserted at a swept
+  // point of a fabric cycle, under six STATUS reads back to back.
+  task automatic sample_reset_flag_trial(int trial);
+    realtime edge_time;
+    realtime asserted;
+    logic [3:0] expected;
+    int edges;
+    string what;
+    string shown;
+
+    what = $sformatf("sample reset %0d/%0d of a fabric cycle after an edge, every REC_LOST set", 2 * trial + 1,
+                     2 * FLAG_TRIALS);
+    phase = what;
+    @(posedge fab_clk);
+    edge_time = $realtime;
+    #(SKEW);
+    for (int slot = 0; slot < 6; slot++)
+      u_bus.set_slot(slot, STATUS, 1'b0, '0, 0);
+    fork
+      u_bus.issue(6, 1'b1);
+      begin
+        #((2 * trial + 1) * FAB_PERIOD / (2 * FLAG_TRIALS) - SKEW);
+        asserted = $realtime;
+        lost_held = 4'h0;
+        smp_rst_n = 1'b0;
+      end
+    join
+    lost_allowed = 4'h0;
+
+    shown = "";
+    for (int slot = 0; slot < 6; slot++) begin
+      edges = edges_after(asserted, u_bus.slot_done[slot]);
+      shown = {shown, $sformatf(" %0d:%b", edges, lost_of(u_bus.slot_rdata[slot]))};
+      if (u_bus.slot_response[slot] != OKAY) begin
+        fail($sformatf("%s: STATUS read %0d ended %s", what, slot, response_name(u_bus.slot_response[slot])));
+        continue;
+      end
+      expected = (edges <= 2) ? 4'hf : 4'h0;
+      if ((edges <= 2 || edges >= (delay_models ? 4 : 3)) && lost_of(u_bus.slot_rdata[slot]) !== expected)
+        fail($sformatf("%s: STATUS read ending at fabric edge %0d after the reset (%0.1f ns) shows REC_LOST %b",
+                       what, edges, u_bus.slot_done[slot] - asserted, lost_of(u_bus.slot_rdata[slot])));
+    end
+    $display("%s: REC_LOST at the fabric edges after the reset%s", what, shown);
+
+    #(RESET_CYCLES * FAB_PERIOD);
+    smp_rst_n = 1'b1;
+    wait_status(32'h0000_0100, 32'h0, {what, ": SAMPLE_RESET after the sample reset"});
+    wait_running(4'hf);
+  endtask
+
+  // Fabric reset with every flag set: the synchronizers clear, and the flags
+  // read 1 again in the reads that end from the third fabric edge after the
+  // release, since the first stage takes them at the first edge.
+  task automatic fabric_reset_flag_check();
+    int edges;
+    logic [3:0] expected;
+    string what;
+    string shown;
+
+    what = "fabric reset with every REC_LOST set";
+    phase = what;
+    lost_held = 4'h0;
+    fabric_reset_pulse(1'b0);
+    for (int slot = 0; slot < 5; slot++)
+      u_bus.set_slot(slot, STATUS, 1'b0, '0, 0);
+    u_bus.issue(5, 1'b1);
+    shown = "";
+    for (int slot = 0; slot < 5; slot++) begin
+      edges = edges_after(fabric_release, u_bus.slot_done[slot]);
+      shown = {shown, $sformatf(" %0d:%b", edges, lost_of(u_bus.slot_rdata[slot]))};
+      expected = (edges <= 2) ? 4'h0 : 4'hf;
+      if (u_bus.slot_response[slot] != OKAY)
+        fail($sformatf("%s: STATUS read %0d ended %s", what, slot, response_name(u_bus.slot_response[slot])));
+      else if ((edges <= 2 || edges >= (delay_models ? 4 : 3)) && lost_of(u_bus.slot_rdata[slot]) !== expected)
+        fail($sformatf("%s: STATUS read ending at fabric edge %0d after the release shows REC_LOST %b", what, edges,
+                       lost_of(u_bus.slot_rdata[slot])));
+    end
+    $display("%s: REC_LOST at the fabric edges after the release%s", what, shown);
+    lost_held = 4'hf;
+    expect_off_after_fabric_reset(what);
+    expect_held_while_off(what);
+  endtask
+
+  task automatic set_every_flag(string what);
+    logic [31:0] status;
+    phase = what;
+    lost_allowed = 4'hf;
+    pattern_valid = 4'hf;
+    status = '0;
+    for (int i = 0; i < POLL_LIMIT && lost_of(status) != 4'hf; i++)
+      read_status(status);
+    pattern_valid = 4'h0;
+    if (lost_of(status) != 4'hf)
+      fail($sformatf("%s: REC_LOST reads %b", what, lost_of(status)));
+    repeat (SETTLE_CYCLES) @(posedge smp_clk);
+    lost_held = 4'hf;
+  endtask
+
+  task automatic reset_flag_checks();
+    configure_pattern(4'h0);
+    set_loss_window(LOSS_WINDOW);
+    pattern_weak = 4'hf;
+    pattern_valid = 4'h0;
+    pattern_gap_channel = -1;
+    fork
+      drive_pattern();
+      begin
+        enable_and_follow(4'hf, "channels started for the reset checks");
+        for (int trial = 0; trial < FLAG_TRIALS; trial++) begin
+          set_every_flag($sformatf("losses before sample reset %0d", trial));
+          sample_reset_flag_trial(trial);
+        end
+        set_every_flag("losses before the fabric reset");
+        fabric_reset_flag_check();
+        pattern_stop = 1'b1;
+      end
+    join
+  endtask
+
   task automatic run_bus();
     register_read_back();
     restore_reset_values();
@@ -2111,6 +2529,10 @@ module chert_svo_tb;
       print_throughput();
     if (test_name == "fullscale")
       saturation_end_checks();
+    if (test_name == "backpressure")
+      fifo_loss_checks();
+    if (test_name == "window")
+      build_loss_checks();
   endtask
 
   initial begin
