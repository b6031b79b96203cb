diff -Naur a/tb/rze_tb.sv b/tb/rze_tb.sv
--- a/tb/rze_tb.sv	2026-12-22 03:51:55.238809043 +0000
+++ b/tb/rze_tb.sv	2026-12-22 05:45:48.292305162 +0000
@@ -116,11 +116,12 @@
 
   // WATCHDOG
   real watchdog_ns = 100000.0;
+  real test_start_ns = 0.0;      // start of the test in a run of several
 
   initial begin
     forever begin
       #1000;
-      if ($realtime > watchdog_ns) begin
+      if ($realtime - test_start_ns > watchdog_ns) begin
         fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns));
         finish();
       end
@@ -143,8 +144,10 @@
   string case_folder = "tests/cases";
   logic [8:0] file_config [4096];
   logic [31:0] file_beats [65536];
+  logic [16:0] file_level [256];
 
   config_t stripe_config [$];
+  logic [13:0] stripe_level [$];
   string stripe_case [$];
   int stripe_in_first [$];
   int stripe_in_count [$];
@@ -214,6 +217,8 @@
   int out_measured = 0;
   logic [31:0] out_previous = '0;
   bit out_previous_waiting = 1'b0;
+  bit out_cycle_on = 1'b0;
+  longint out_cycle_of [int];    // cycle in which each watched output beat was taken
 
   function automatic string where_in_output(int index);
     for (int s = 0; s < stripe_out_first.size(); s++) begin
@@ -435,6 +440,7 @@
         index = out_expect_index.pop_front();
         if (beat !== wanted) fail($sformatf("output %s: expected %08h, seen %08h", where_in_output(index), wanted, beat));
         if (index >= 0) release_output(index);
+        if (index >= 0 && out_cycle_on) out_cycle_of[index] = core_cycle;
       end
       if (out_taken == out_watch_index) out_watch_cycle = core_cycle;
       if (out_first_ns < 0.0) out_first_ns = $realtime;
@@ -524,6 +530,7 @@
   // RING ACCESS
   // The test drives the ring on falling edges of its clock and reads what the monitor gathered there.
   logic [7:0] pending [CONFIG_BYTES];
+  logic [13:0] pending_level = '0;
 
   task automatic ring_byte(logic [7:0] data, bit sop);
     ring_in_data = data;
@@ -615,6 +622,8 @@
     ring_request(OP_WRITE, address, data, seen, gap);
     if (seen !== status) fail($sformatf("write %02h to %02h: status %02h, expected %02h", data, address, seen, status));
     if (seen === STATUS_DONE && address < CONFIG_BYTES) pending[address] = data & CONFIG_MASK[address];
+    if (seen === STATUS_DONE && address == REG_WHITE_LEVEL_LOW) pending_level[7:0] = data;
+    if (seen === STATUS_DONE && address == REG_WHITE_LEVEL_HIGH) pending_level[13:8] = data[5:0];
   endtask
 
   // Status copies refresh every few ring cycles, so a value is awaited rather than read once.
@@ -646,6 +655,7 @@
         c[b] = file_config[configs * CONFIG_BYTES + b][7:0];
       end
       stripe_config.push_back(c);
+      stripe_level.push_back('0);
       stripe_case.push_back(name);
       configs++;
     end
@@ -857,6 +867,7 @@
     #(ring_period_ns() / 7.0);
     rst_ring_n = 1'b0;
     for (int a = 0; a < CONFIG_BYTES; a++) pending[a] = 8'h00;
+    pending_level = '0;
   endtask
 
   // Returns at the falling edge after the second rising edge after the pin rises, so that a byte
@@ -874,6 +885,7 @@
     rst_core_n = 1'b0;
     rst_ring_n = 1'b0;
     for (int a = 0; a < CONFIG_BYTES; a++) pending[a] = 8'h00;
+    pending_level = '0;
     ring_idle(ring_cycles);
     #1.3;
     rst_ring_n = 1'b1;
@@ -1867,19 +1879,479 @@
     check_idle(8'h00, "cold_start");
   endtask
 
-  // RUN
-  initial begin
-    int seed;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("cases=%s", case_folder));
-    seed = 1;
-    void'($value$plusargs("seed=%d", seed));
-    ring_log = $test$plusargs("ring_log");
-    random_state = xorshift(32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B));
-    if (random_state == 0) random_state = 32'h2545_F491;
-    note($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns));
-    test_mode = test_name == "test_mode";
-    power_up(test_name == "cold_start" ? 8 : 10);
+  // WHITE LEVEL
+  // A case with a level file gives each stripe its WHITE_LEVEL, which is written before the stripe's
+  // commit. Stripes of the other cases keep level zero.
+  task automatic load_levels(string name, int first, int stripes);
+    int count = 0;
+    for (int i = 0; i < 256; i++) file_level[i] = LEVEL_END;
+    $readmemh({case_folder, "/", name, ".level.hex"}, file_level);
+    while (count < 256 && file_level[count] != LEVEL_END) begin
+      if (file_level[count][16:14] != 3'd0) fail($sformatf("%s.level.hex: level %0d is %05h", name, count, file_level[count]));
+      if (count < stripes) stripe_level[first + count] = file_level[count][13:0];
+      count++;
+    end
+    if (count != stripes) fail($sformatf("%s.level.hex: %0d levels for %0d stripes", name, count, stripes));
+  endtask
+
+  task automatic load_level_case(string name, output int first, output int stripes);
+    load_case(name, first, stripes);
+    load_levels(name, first, stripes);
+    for (int s = first; s < first + stripes; s++)
+      note($sformatf("%s stripe %0d: WHITE_LEVEL %04h", name, s - first, stripe_level[s]));
+  endtask
+
+  task automatic write_level(logic [13:0] level, logic [7:0] status = STATUS_DONE);
+    reg_write(REG_WHITE_LEVEL_LOW, level[7:0], status);
+    reg_write(REG_WHITE_LEVEL_HIGH, {2'b00, level[13:8]}, status);
+  endtask
+
+  task automatic check_level(string what);
+    await_reg(REG_WHITE_LEVEL_LOW, 8'hFF, pending_level[7:0], 0.0, what);
+    await_reg(REG_WHITE_LEVEL_HIGH, 8'hFF, {2'b00, pending_level[13:8]}, 0.0, what);
+  endtask
+
+  task automatic commit_level(int s);
+    write_level(stripe_level[s]);
+    commit(stripe_config[s]);
+  endtask
+
+  // With the input held, s0 and s1 fill the queue and the commit of s2 stays open.
+  task automatic hold_commit(int s0, int s1, int s2);
+    logic [7:0] status;
+    commit_level(s0);
+    commit_level(s1);
+    write_level(stripe_level[s2]);
+    write_config(stripe_config[s2]);
+    command(COMMAND_COMMIT);
+    ring_idle(300);
+    read_status(status);
+    if (!status[STATUS_OPEN] || queued(status) != 2) fail($sformatf("STATUS %02h while a commit should wait for the queue", status));
+  endtask
+
+  task automatic await_bist(real start_ns, string what);
+    logic [7:0] status;
+    forever begin
+      read_status(status);
+      if (status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY]) break;
+      if ($realtime - start_ns > 40000.0) begin
+        fail($sformatf("%s: STATUS %02h, no BIST_DONE after 40 us", what, status));
+        break;
+      end
+    end
+    if (!status[STATUS_BIST_PASS]) fail($sformatf("%s: STATUS %02h after a clean memory test", what, status));
+  endtask
+
+  task automatic white_registers();
+    logic [7:0] low [4] = '{8'hFF, 8'hA5, 8'h5A, 8'h00};
+    logic [7:0] high [4] = '{8'hFF, 8'hA5, 8'h5A, 8'hC0};
+    logic [7:0] unused [3] = '{8'h14, 8'h15, 8'h18};
+
+    note("WHITE_LEVEL after power-up, and read-back");
+    check_level("WHITE_LEVEL after power-up");
+    for (int p = 0; p < 4; p++) begin
+      reg_write(REG_WHITE_LEVEL_LOW, low[p]);
+      reg_write(REG_WHITE_LEVEL_HIGH, high[p]);
+      expect_reg(REG_WHITE_LEVEL_LOW, low[p]);
+      expect_reg(REG_WHITE_LEVEL_HIGH, high[p] & 8'h3F);
+    end
+    check_pending("configuration registers after WHITE_LEVEL writes");
+
+    note("unused addresses beside WHITE_LEVEL");
+    foreach (unused[i]) begin
+      reg_write(unused[i], 8'hFF, STATUS_BAD_ADDRESS);
+      expect_reg(unused[i], 8'h00);
+    end
+    expect_reg(REG_RING_ERRORS, BAD_ADDRESS);
+    reg_write(REG_RING_ERRORS, BAD_ADDRESS);
+    expect_reg(REG_RING_ERRORS, 8'h00);
+    check_level("WHITE_LEVEL after writes to unused addresses");
+    write_level(14'd0);
+  endtask
+
+  // every stripe committed in turn, both streams running
+  task automatic run_levels(string name, int first, int stripes, int in_gap, int out_gap, bit bursts);
+    stream_settings(in_gap, out_gap, bursts);
+    for (int s = first; s < first + stripes; s++) begin
+      expect_stripe(s);
+      send_stripe(s);
+    end
+    for (int s = first; s < first + stripes; s++) commit_level(s);
+    await_streams(stream_cycles(), name);
+  endtask
+
+  // Stripes in groups of three. With the input held, the first two of a group fill the queue and
+  // the third commit waits, so that once the input runs each stripe of the group starts as soon as
+  // the writer takes it. The gaps between the stripes' output beats are reported.
+  task automatic run_tight(int first, int stripes, int out_gap);
+    int limit;
+    stream_settings(0, out_gap, 1'b0);
+    out_cycle_of.delete();
+    out_cycle_on = 1'b1;
+    for (int s = first; s < first + stripes; s++) begin
+      expect_stripe(s);
+      send_stripe(s);
+    end
+    limit = in_taken;
+    in_limit = limit;
+    for (int g = first; g < first + stripes; g += 3) begin
+      int last = g + 2 < first + stripes ? g + 2 : first + stripes - 1;
+      for (int s = g; s <= last; s++) begin
+        if (s < g + 2) begin
+          commit_level(s);
+        end else begin
+          write_level(stripe_level[s]);
+          write_config(stripe_config[s]);
+          command(COMMAND_COMMIT);
+        end
+        limit += stripe_in_count[s];
+      end
+      in_limit = limit;
+      await_closed(200000.0, "commit held for its group");
+    end
+    in_limit = 1 << 30;
+    await_streams(stream_cycles(), "stripes in groups");
+    out_cycle_on = 1'b0;
+    for (int s = first + 1; s < first + stripes; s++) begin
+      int last_beat = stripe_out_first[s - 1] + stripe_out_count[s - 1] - 1;
+      int first_beat = stripe_out_first[s];
+      if (out_cycle_of.exists(last_beat) && out_cycle_of.exists(first_beat))
+        note($sformatf("stripe %0d (level %04h, %0d output beats) begins %0d cycles after the last output beat of stripe %0d (level %04h)",
+                       s - first, stripe_level[s], stripe_out_count[s], out_cycle_of[first_beat] - out_cycle_of[last_beat],
+                       s - first - 1, stripe_level[s - 1]));
+    end
+  endtask
+
+  // A held level that misses its load while the datapath clock is off clips at the level before.
+  task automatic white_drained(int x, int y);
+    note("stripes committed after the one before has drained, each with a new level");
+    stream_settings(0, 0, 1'b0);
+    expect_stripe(x);
+    send_stripe(x);
+    commit_level(x);
+    await_streams(stream_cycles(), "first drained stripe");
+    check_idle(8'h00, "after the first drained stripe");
+    core_idle(500);
+    commit_level(y);
+    core_idle(200);
+    expect_stripe(y);
+    send_stripe(y);
+    await_streams(stream_cycles(), "second drained stripe");
+    check_idle(8'h00, "after the second drained stripe");
+    core_idle(500);
+    expect_stripe(x);
+    send_stripe(x);
+    commit_level(x);
+    await_streams(stream_cycles(), "third drained stripe");
+    check_idle(8'h00, "after the third drained stripe");
+  endtask
+
+  task automatic white_core_reset(int x, int y);
+    int half_width = in_width(stripe_config[x]) / 2;
+    int hold_row = int'(y_start(stripe_config[x]) >> 16) + 4;
+    int beats;
+    if (hold_row > in_height(stripe_config[x]) - 1) hold_row = in_height(stripe_config[x]) - 1;
+    stream_settings(0, 0, 1'b0);
+
+    note("core reset with the input and output stripes open and WHITE_LEVEL set");
+    expect_stripe(x, 3);
+    out_limit = out_taken + 3;
+    send_stripe(x);
+    in_limit = in_taken + hold_row * half_width + half_width / 2;
+    commit_level(x);
+    await_count(in_taken, in_limit, 20000, "input of stripe X into the middle of a line");
+    await_count(out_taken, out_limit, 20000, "three output beats of stripe X");
+    core_reset_pulse();
+    in_limit = 1 << 30;
+    out_limit = 1 << 30;
+    expect_beat(flags(stripe_config[x])[6] ? 32'hE000_0000 : 32'h6000_0000);
+    await_core_reset_end();
+    await_streams(2000, "resync through in_eos and the closing beat");
+    await_reg(REG_CORE_ERRORS, 8'hFF, RESYNC | ABORTED, 2000, "after the core reset with both stripes open");
+    check_level("WHITE_LEVEL after a core reset");
+    check_pending("pending registers after a core reset");
+    note("the level left pending serves the next commit");
+    expect_stripe(x);
+    send_stripe(x);
+    commit(stripe_config[x]);
+    await_streams(stream_cycles(), "stripe after the core reset");
+    command(COMMAND_CLEAR);
+    await_closed(2000, "clear");
+
+    note("core reset in the output of a stripe that follows one of another level");
+    beats = stripe_out_count[y] - 3;
+    expect_stripe(x);
+    expect_stripe(y, beats);
+    out_limit = out_taken + stripe_out_count[x] + beats;
+    send_stripe(x);
+    send_stripe(y);
+    commit_level(x);
+    commit_level(y);
+    await_count(out_taken, out_limit, 40000, "output of stripe Y but its last three beats");
+    await_streams(20000, "input of stripes X and Y");
+    core_reset_pulse();
+    out_limit = 1 << 30;
+    expect_beat(flags(stripe_config[y])[6] ? 32'hE000_0000 : 32'h6000_0000);
+    await_core_reset_end();
+    await_reg(REG_CORE_ERRORS, 8'hFF, ABORTED, 2000, "after the core reset with the output stripe open");
+    check_level("WHITE_LEVEL after a core reset in mid-stripe");
+    expect_stripe(y);
+    send_stripe(y);
+    commit(stripe_config[y]);
+    await_streams(stream_cycles(), "stripe after the aborted output");
+    command(COMMAND_CLEAR);
+    await_closed(2000, "clear");
+    check_idle(8'h00, "after the core resets");
+  endtask
+
+  task automatic white_ring_reset(int x, int y);
+    int mark;
+    note("ring reset in mid-traffic with WHITE_LEVEL set, and a read of it in the first cycle after");
+    stream_settings(10, 10, 1'b0);
+    mark = in_taken + stripe_in_count[x] + stripe_in_count[y] / 2;
+    expect_stripe(x);
+    expect_stripe(y);
+    send_stripe(x);
+    send_stripe(y);
+    commit_level(x);
+    commit_level(y);
+    await_count(in_taken, mark, 20000, "half of stripe Y");
+    ring_reset_assert();
+    ring_idle(4);
+    ring_reset_release();
+    ring_clear();
+    ring_byte({OP_READ, 6'd0}, 1'b1);
+    ring_byte(REG_WHITE_LEVEL_LOW, 1'b0);
+    ring_byte(8'h00, 1'b0);
+    ring_collect(3);
+    if (ring_rx_data.size() != 3 || ring_rx_data[0] !== {OP_READ_RESPONSE, 6'd0} || ring_rx_data[1] !== REG_WHITE_LEVEL_LOW)
+      fail("the read of WHITE_LEVEL in the first cycle after the ring reset got no response");
+    else if (ring_rx_data[2] !== 8'h00)
+      fail($sformatf("WHITE_LEVEL reads %02h in the first cycle after the ring reset", ring_rx_data[2]));
+    check_level("WHITE_LEVEL after a ring reset");
+    check_pending("pending registers after a ring reset");
+    await_streams(stream_cycles(), "stripes across the ring reset");
+    check_idle(8'h00, "after the ring reset in mid-traffic");
+  endtask
+
+  // Queue full with X and Y, the commit of X again held open, and the input released offset core
+  // cycles after the ring reset pin falls. The held commit executes whole or not at all.
+  task automatic held_commit_reset(int x, int y, int offset, output bit executed);
+    logic [7:0] status;
+    int taken;
+    stream_settings(0, 0, 1'b0);
+    in_limit = in_taken;
+    expect_stripe(x);
+    expect_stripe(y);
+    send_stripe(x);
+    send_stripe(y);
+    hold_commit(x, y, x);
+    fork
+      begin
+        ring_reset_assert();
+        ring_idle(10);
+        ring_reset_release();
+      end
+      begin
+        wait (!rst_ring_n);
+        repeat (offset) @(posedge clk_core);
+        in_limit = 1 << 30;
+      end
+    join
+    check_level("WHITE_LEVEL after a ring reset during a held commit");
+    await_streams(stream_cycles(), "queued stripes after the ring reset");
+    await_reg(REG_STATUS, 8'h41, 8'h00, 4000.0, "engine after the queued stripes");
+    read_status(status);
+    executed = queued(status) == 1;
+    if (executed) note($sformatf("input released %0d cycles after the ring reset pin fell: the held commit executed", offset));
+    else note($sformatf("input released %0d cycles after the ring reset pin fell: the held commit was dropped", offset));
+    if (queued(status) > 1) fail($sformatf("QUEUED is %0d after the ring reset dropped or executed one commit", queued(status)));
+    if (executed) begin
+      expect_stripe(x);
+      send_stripe(x);
+      await_streams(stream_cycles(), "stripe of the held commit");
+    end else begin
+      taken = in_taken;
+      send_stripe(x);
+      core_idle(300);
+      if (in_taken != taken) fail("a stripe was taken for the commit that the ring reset dropped");
+      flush_input();
+    end
+  endtask
+
+  // The core copies the held commit until it sees the request fall. The offsets just before that are
+  // where a level cleared with the request would be copied as zero.
+  task automatic white_held_commit(int x, int y);
+    int low = 0;
+    int high = 64;
+    bit executed;
+    note("ring reset while a commit with WHITE_LEVEL set waits for a full queue");
+    held_commit_reset(x, y, low, executed);
+    if (!executed) fail("the held commit was dropped although an entry freed before the ring reset acted");
+    held_commit_reset(x, y, high, executed);
+    if (executed) fail("the held commit executed although the entry freed long after the ring reset");
+    while (high - low > 1) begin
+      int middle = (low + high) / 2;
+      held_commit_reset(x, y, middle, executed);
+      if (executed) low = middle;
+      else high = middle;
+    end
+    note($sformatf("the held commit executes for input released up to %0d cycles after the pin falls", low));
+    for (int offset = low - 1; offset >= 0 && offset >= low - 3; offset--) begin
+      held_commit_reset(x, y, offset, executed);
+      if (!executed) fail($sformatf("the held commit was dropped for input released %0d cycles after the pin fell", offset));
+    end
+  endtask
+
+  task automatic white_handshake_reset(int x, int y);
+    int duration;
+    logic [7:0] status;
+    stream_settings(0, 0, 1'b0);
+    write_level(stripe_level[x]);
+    timed_commit(x, duration);
+    expect_stripe(x);
+    send_stripe(x);
+    await_streams(stream_cycles(), "stripe after a timed commit");
+    for (int step = 1; step <= 4; step++) begin
+      int delay = step < 4 ? duration * step / 4 : duration - 2;
+      note($sformatf("ring reset %0d ring cycles after a COMMAND write, WHITE_LEVEL set", delay));
+      write_level(stripe_level[x]);
+      write_config(stripe_config[x]);
+      command(COMMAND_COMMIT);
+      ring_idle(delay);
+      ring_reset_assert();
+      ring_idle(9);
+      ring_reset_release();
+      ring_idle(40);
+      check_level("WHITE_LEVEL after a ring reset in the handshake");
+      read_status(status);
+      note($sformatf("STATUS %02h after the reset", status));
+      if (queued(status) > 1) fail($sformatf("QUEUED is %0d after one commit and a ring reset", queued(status)));
+      if (queued(status) == 0) commit_level(x);
+      commit_level(y);
+      expect_stripe(x);
+      expect_stripe(y);
+      send_stripe(x);
+      send_stripe(y);
+      await_streams(stream_cycles(), "stripes after a ring reset in the handshake");
+    end
+    check_idle(8'h00, "after the ring resets in the handshake");
+  endtask
+
+  task automatic white_refused(int x, int y);
+    note("WHITE_LEVEL writes while a command is open");
+    stream_settings(0, 0, 1'b0);
+    in_limit = in_taken;
+    hold_commit(x, y, x);
+    reg_write(REG_WHITE_LEVEL_LOW, 8'h99, STATUS_COMMAND_OPEN);
+    reg_write(REG_WHITE_LEVEL_HIGH, 8'h3F, STATUS_COMMAND_OPEN);
+    check_level("WHITE_LEVEL after refused writes");
+    expect_reg(REG_RING_ERRORS, WRITE_REFUSED);
+    reg_write(REG_RING_ERRORS, WRITE_REFUSED);
+    expect_reg(REG_RING_ERRORS, 8'h00);
+
+    note("the held commit keeps the level written before it");
+    expect_stripe(x);
+    expect_stripe(y);
+    expect_stripe(x);
+    send_stripe(x);
+    send_stripe(y);
+    send_stripe(x);
+    in_limit = 1 << 30;
+    await_closed(200000.0, "commit held while writes were refused");
+    await_streams(stream_cycles(), "stripes after the refused writes");
+    check_idle(8'h00, "after the refused writes");
+  endtask
+
+  task automatic white_mbist(int x, int y);
+    real start_ns;
+    note("memory test between stripes, the next stripe's level queued and another one pending");
+    stream_settings(0, 0, 1'b0);
+    expect_stripe(x);
+    expect_stripe(y);
+    send_stripe(x);
+    send_stripe(y);
+    in_watch_index = in_taken + stripe_in_count[x];
+    in_limit = in_taken + stripe_in_count[x] / 2;
+    commit_level(x);
+    commit_level(y);
+    write_level(14'h0001);
+    await_count(in_taken, in_limit, 20000, "half of stripe X");
+    command(COMMAND_BIST_START);
+    start_ns = ring_in_last_ns;
+    in_limit = 1 << 30;
+    await_bist(start_ns, "memory test between stripes");
+    await_streams(stream_cycles(), "stripes around the memory test");
+    if (in_watch_ns < start_ns + 5120.0 * core_period_ns)
+      fail($sformatf("stripe Y began %0.0f ns after BIST_START, before the test can have finished", in_watch_ns - start_ns));
+    in_watch_index = -1;
+    check_level("pending WHITE_LEVEL across the memory test");
+
+    note("memory test on an idle engine with a stripe of its own level queued");
+    commit_level(y);
+    write_level(14'h3FFF);
+    command(COMMAND_BIST_START);
+    start_ns = ring_in_last_ns;
+    await_closed(2000, "BIST_START");
+    expect_stripe(y);
+    send_stripe(y);
+    await_bist(start_ns, "memory test with a stripe queued");
+    await_streams(stream_cycles(), "stripe queued across the memory test");
+    write_level(14'd0);
+    check_idle(8'h00, "after the memory tests");
+  endtask
+
+  task automatic test_white_level();
+    int highlight;
+    int highlights;
+    int ties;
+    int tie_stripes;
+    int tight;
+    int tights;
+    int x;
+    int stripes;
+    load_level_case("highlight", highlight, highlights);
+    load_level_case("levelties", ties, tie_stripes);
+    load_level_case("levelswitch", tight, tights);
+    load_level_case("levelsmall", x, stripes);
+    if (stripes != 2) fail("levelsmall needs two stripes");
+
+    white_registers();
+
+    note("levels 0, 1, 16383 and two mid values on a highlight stripe");
+    run_levels("highlight", highlight, highlights, 10, 10, 1'b1);
+    check_idle(8'h00, "highlight");
+
+    // Each level is one below outputs of its stripe that were rounded up, which must leave clipped.
+    note("levels one below rounded outputs whose rounding carried");
+    run_levels("levelties", ties, tie_stripes, 0, 0, 1'b0);
+    check_idle(8'h00, "levelties");
+
+    note("stripes of other levels back to back, the shortest ones between longer ones");
+    run_tight(tight, tights, 0);
+    await_reg(REG_CORE_ERRORS, 8'hFF, SHORT_STRIPE, 2000, "levelswitch");
+    command(COMMAND_CLEAR);
+    await_closed(2000, "clear");
+    note("the same with the output held back");
+    run_tight(tight, tights, 50);
+    await_reg(REG_CORE_ERRORS, 8'hFF, SHORT_STRIPE, 2000, "levelswitch with the output held back");
+    command(COMMAND_CLEAR);
+    await_closed(2000, "clear");
+    check_idle(8'h00, "levelswitch");
+
+    white_drained(x, x + 1);
+    white_core_reset(x, x + 1);
+    white_ring_reset(x, x + 1);
+    white_held_commit(x, x + 1);
+    white_handshake_reset(x, x + 1);
+    white_refused(x, x + 1);
+    white_mbist(x, x + 1);
+    write_level(14'd0);
+    check_idle(8'h00, "white_level");
+  endtask
+
+  // TEST SELECTION
+  task automatic run_test();
     case (test_name)
       "workload": begin
         watchdog_ns = 100000.0;
@@ -1942,8 +2414,48 @@
         watchdog_ns = 100000.0;
         test_cold_start();
       end
+      "white_level": begin
+        watchdog_ns = 1000000.0;
+        test_white_level();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+  endtask
+
+  // RUN
+  // +test= names one test, or several separated by commas that run in turn after one power-up.
+  initial begin
+    int seed;
+    int start;
+    string run_name;
+    string tests [$];
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_folder));
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    ring_log = $test$plusargs("ring_log");
+    random_state = xorshift(32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B));
+    if (random_state == 0) random_state = 32'h2545_F491;
+    note($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns));
+    test_mode = test_name == "test_mode";
+    power_up(test_name == "cold_start" ? 8 : 10);
+    run_name = test_name;
+    start = 0;
+    for (int i = 0; i <= run_name.len(); i++) begin
+      if (i == run_name.len() || run_name[i] == ",") begin
+        tests.push_back(run_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    foreach (tests[t]) begin
+      test_name = tests[t];
+      if (t > 0) begin
+        test_start_ns = $realtime;
+        note($sformatf("test %s", test_name));
+      end
+      run_test();
+    end
+    test_name = run_name;
     finish();
   end
 
diff -Naur a/tb/rze_tb_pkg.sv b/tb/rze_tb_pkg.sv
--- a/tb/rze_tb_pkg.sv	2026-12-22 03:51:55.238809043 +0000
+++ b/tb/rze_tb_pkg.sv	2026-12-22 04:06:13.968779088 +0000
@@ -29,6 +29,8 @@
   localparam logic [7:0] REG_X_START = 8'h0B;
   localparam logic [7:0] REG_Y_START = 8'h0F;
   localparam logic [7:0] REG_FLAGS = 8'h13;
+  localparam logic [7:0] REG_WHITE_LEVEL_LOW = 8'h16;
+  localparam logic [7:0] REG_WHITE_LEVEL_HIGH = 8'h17;
   localparam logic [7:0] REG_COMMAND = 8'h20;
   localparam logic [7:0] REG_STATUS = 8'h21;
   localparam logic [7:0] REG_RING_ERRORS = 8'h22;
@@ -69,6 +71,8 @@
     8'h01, 8'hFF, 8'hFF, 8'hFF, 8'h0F, 8'hFF, 8'hFF, 8'hFF, 8'h3F, 8'h7F
   };
 
+  localparam logic [16:0] LEVEL_END = 17'h1_0000;  // sentinel of a level file
+
   // STREAM BEATS
   localparam logic [31:0] BEAT_END = 32'h1000_0000;
   localparam int BEAT_EOF = 31;
