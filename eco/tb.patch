# ============================================================================
# tb.patch : release 1.1 clamp flag and revision testbench cases
# ============================================================================

--- a/tb/aubisque_tb.sv
+++ b/tb/aubisque_tb.sv
@@ -169,6 +169,7 @@
   int      seed = 1;
   realtime core_period = 9.708;
   int      models = 5;
+  logic [7:0] config_value = 8'h05;
   int      failures = 0;
   bit      finishing = 1'b0;
 
@@ -808,10 +809,11 @@
     if (data !== ID_VALUE)
       fail($sformatf("ID reads %02h, expected %02h", data, ID_VALUE));
     apb_read(REG_CONFIG, data);
-    if (data === 8'h04 || data === 8'h05)
-      models = int'(data);
+    config_value = data;
+    if (data === 8'h04 || data === 8'h05 || data === 8'h14 || data === 8'h15)
+      models = int'(data[3:0]);
     else
-      fail($sformatf("CONFIG reads %02h, expected 04 or 05", data));
+      fail($sformatf("CONFIG reads %02h, expected 04, 05, 14 or 15", data));
   endtask
 
   // ==========================================================================
@@ -1059,7 +1061,7 @@
       begin
         #(RESET_MIN - APB_DRIVE);
         apb_access(1'b0, REG_CONFIG, 8'h00, data, error, waits);
-        if (data !== 8'(models) || error !== 1'b0)
+        if (data !== config_value || error !== 1'b0)
           fail($sformatf("APB read of CONFIG right after presetn: %02h pslverr %b", data, error));
       end
     join
@@ -1251,7 +1253,7 @@
 
   task automatic check_reset_values(string what);
     logic [7:0] expected [REG_LAST + 1];
-    expected = '{ID_VALUE, 8'(models), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+    expected = '{ID_VALUE, config_value, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
     for (int address = 0; address <= REG_LAST; address++)
       apb_expect(6'(address), expected[address], 8'hFF, what);
   endtask
@@ -1502,6 +1504,405 @@
   endtask
 
   // ==========================================================================
+  // Runs: clamp flag and revision
+  // ==========================================================================
+
+  localparam int      SATURATING_CLAMPS = 300;
+  localparam int      RACE_RANK         = 1000;
+  localparam int      RACE_STEPS        = 4;
+  localparam realtime SATURATION_SETTLE = 10000.0;
+  localparam realtime REPEAT_LIMIT      = 400000.0;
+
+  // The 63s ranked first to first + count - 1 in the last length queued
+  // words are sent as larger values, which code the same. Words above 63
+  // keep their rank, so a block can be clamped in several calls.
+  function automatic int clamp_queued(bit staged, int length, int first, int count);
+    logic [9:0] word;
+    int         start;
+    int         rank;
+    int         clamps;
+    start  = (staged ? staged_send_q.size() : send_q.size()) - length;
+    rank   = 0;
+    clamps = 0;
+    for (int i = start; i < start + length; i++) begin
+      word = staged ? staged_send_q[i] : send_q[i];
+      if (word[7:0] < 8'd63)
+        continue;
+      if (rank >= first && rank < first + count && word[7:0] == 8'd63) begin
+        word[7:0] = 8'(64 + rank % 192);
+        clamps++;
+      end
+      rank++;
+      if (staged)
+        staged_send_q[i] = word;
+      else
+        send_q[i] = word;
+    end
+    return clamps;
+  endfunction
+
+  function automatic int queue_clamped_block(int block, int first, int count);
+    queue_block(block, 1'b0);
+    return clamp_queued(1'b0, input_start[block + 1] - input_start[block], first, count);
+  endfunction
+
+  task automatic expect_clamps(int count, bit flag, string what);
+    wait_apb_cycles(MIRROR_CYCLES + 2);
+    apb_expect(REG_CLAMP_COUNT, 8'(count), 8'hFF, {what, ", CLAMP_COUNT"});
+    apb_expect(REG_STATUS, {7'd0, flag}, 8'h01, {what, ", STATUS.clamp"});
+  endtask
+
+  task automatic clear_clamp_flag(string what);
+    apb_write(REG_STATUS, 8'h01);
+    apb_expect(REG_STATUS, 8'h00, 8'h01, {what, ", STATUS.clamp after clearing"});
+  endtask
+
+  // one clamp in a block of its own
+  task automatic send_one_clamp(string what);
+    load_case("double_byte");
+    if (queue_clamped_block(0, 0, 1) != 1)
+      fail({what, ": double_byte has no 63 to clamp"});
+    wait_idle(2.0e5, what);
+  endtask
+
+  // The mirror shows the reset value until the first snapshot after
+  // presetn is loaded, and the first value shown must be the whole count.
+  task automatic expect_reload(int count, string what);
+    logic [7:0] data;
+    int         reads;
+    data  = 8'h00;
+    reads = 0;
+    while (data === 8'h00 && reads < 8) begin
+      apb_read(REG_CLAMP_COUNT, data);
+      reads++;
+    end
+    if (data !== 8'(count))
+      fail($sformatf("%s: CLAMP_COUNT reads %02h at read %0d after presetn, expected %02h",
+                     what, data, reads, 8'(count)));
+  endtask
+
+  // presetn held while the queued blocks are coded, released after the last byte
+  task automatic code_in_apb_reset(string what);
+    apb_pulses++;
+    presetn = 1'b0;
+    fork
+      check_apb_in_reset();
+    join_none
+    #(RESET_MIN);
+    wait_idle(2.0e6, what);
+    presetn = 1'b1;
+    apb_release_time = $realtime;
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Saturation
+  // --------------------------------------------------------------------------
+
+  // 300 clamps and a last one in a single const_run block
+  task automatic run_clamp_saturate();
+    logic [7:0] data;
+    realtime    deadline;
+    int         clamps;
+    load_case("const_run");
+    clamps  = queue_clamped_block(0, 0, SATURATING_CLAMPS);
+    clamps += clamp_queued(1'b0, case_symbols, case_symbols - 1, 1);
+    if (clamps != SATURATING_CLAMPS + 1)
+      fail($sformatf("saturation: %0d symbols clamped, expected %0d", clamps, SATURATING_CLAMPS + 1));
+
+    // count up to 255, never past it
+    data     = 8'h00;
+    deadline = $realtime + 1.0e5;
+    while (data !== 8'd255 && $realtime < deadline)
+      apb_read(REG_CLAMP_COUNT, data);
+    if (data !== 8'd255)
+      fail($sformatf("saturation: CLAMP_COUNT reads %02h in the saturating block, expected it to reach ff",
+                     data));
+
+    // cleared once the 300 clamps are mirrored
+    #(SATURATION_SETTLE);
+    apb_expect(REG_CLAMP_COUNT, 8'd255, 8'hFF, "saturation: CLAMP_COUNT after 300 clamps");
+    apb_expect(REG_STATUS, 8'h01, 8'h01, "saturation: STATUS.clamp after 300 clamps");
+    clear_clamp_flag("saturation: cleared at 255");
+
+    // last symbol clamped
+    wait_idle(2.0e6, "saturation: const_run");
+    expect_clamps(255, 1'b1, "saturation: one clamp after the count saturated");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets after saturation
+  // --------------------------------------------------------------------------
+
+  task automatic run_clamp_reset();
+    load_case("const_run");
+    void'(queue_clamped_block(0, 0, SATURATING_CLAMPS));
+    wait_idle(2.0e6, "resets: saturating block");
+    expect_clamps(255, 1'b1, "resets: saturating block");
+    clear_clamp_flag("resets: saturated");
+
+    // presetn alone
+    random_phase();
+    reset_pulse(1'b0, 1'b0, 1'b1, RESET_MIN);
+    expect_reload(255, "resets: presetn alone");
+    expect_clamps(255, 1'b0, "resets: presetn alone");
+    send_one_clamp("resets: one clamp after presetn");
+    expect_clamps(255, 1'b1, "resets: one clamp after presetn");
+    clear_clamp_flag("resets: clamp after presetn");
+
+    // rst_core_n alone
+    random_phase();
+    reset_pulse(1'b1, 1'b0, 1'b0, RESET_MIN);
+    expect_clamps(0, 1'b0, "resets: rst_core_n alone");
+    wait_clear();
+    expect_clamps(0, 1'b0, "resets: rst_core_n alone, after the model clear");
+    send_one_clamp("resets: one clamp after rst_core_n");
+    expect_clamps(1, 1'b1, "resets: one clamp after rst_core_n");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Clamps inside presetn
+  // --------------------------------------------------------------------------
+
+  // partner's 63s close its block, so its 20 clamps come just before the release
+  task automatic run_clamp_presetn();
+    int clamps;
+    load_case("partner");
+    clamps = queue_clamped_block(0, 0, 20);
+    if (clamps != 20)
+      fail($sformatf("presetn: %0d symbols of partner clamped, expected 20", clamps));
+    code_in_apb_reset("presetn: partner");
+    expect_reload(clamps, $sformatf("presetn: %0d clamps inside presetn", clamps));
+    expect_clamps(clamps, 1'b0, $sformatf("presetn: %0d clamps inside presetn", clamps));
+
+    load_case("const_run");
+    clamps += queue_clamped_block(0, 0, SATURATING_CLAMPS);
+    clamps += clamp_queued(1'b0, case_symbols, case_symbols - 20, 20);
+    code_in_apb_reset("presetn: const_run");
+    expect_reload(255, $sformatf("presetn: %0d clamps inside presetn", clamps));
+    expect_clamps(255, 1'b0, $sformatf("presetn: %0d clamps inside presetn", clamps));
+
+    send_one_clamp("presetn: one clamp after the reload");
+    expect_clamps(255, 1'b1, "presetn: one clamp after the reload");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Clearing write against the flag load
+  // --------------------------------------------------------------------------
+
+  realtime race_origin;
+  realtime replay_period;
+  realtime replay_start;
+  realtime clear_offset;
+
+  // The clocks return to the same relative phase after the least common
+  // multiple of their periods, so a full reset at the same point of that
+  // period replays the chip cycle for cycle.
+  function automatic realtime clock_repeat();
+    longint core_ps;
+    longint apb_ps;
+    longint a;
+    longint b;
+    longint rest;
+    core_ps = longint'(int'(core_period * 1000.0));
+    apb_ps  = longint'(APB_PERIOD * 1000.0);
+    a = core_ps;
+    b = apb_ps;
+    while (b != 0) begin
+      rest = a % b;
+      a    = b;
+      b    = rest;
+    end
+    return (core_ps / a * apb_ps) / 1000.0;
+  endfunction
+
+  task automatic replay_wait(realtime offset, string what);
+    if ($realtime > replay_start + offset)
+      fail($sformatf("race: %s at %0.1f ns into the replay, planned for %0.1f ns",
+                     what, $realtime - replay_start, offset));
+    else
+      #(replay_start + offset - $realtime);
+  endtask
+
+  // A full reset, then const_run with CLAMP_COUNT saturated by its first
+  // 300 symbols and one more clamp, at RACE_RANK, alone.
+  task automatic start_replay(int replay);
+    replay_start = race_origin + replay * replay_period;
+    replay_wait(0.0, $sformatf("replay %0d", replay));
+    load_case("const_run");
+    queue_block(0, 1'b1);
+    void'(clamp_queued(1'b1, case_symbols, 0, SATURATING_CLAMPS));
+    void'(clamp_queued(1'b1, case_symbols, RACE_RANK, 1));
+    reset_pulse(1'b1, 1'b1, 1'b1, 300.0);
+  endtask
+
+  // One replay, the flag cleared after saturation, then at the probe
+  // offset a read of STATUS, or a clearing write and a read after the
+  // mirror latency.
+  task automatic race_probe(int replay, realtime probe_offset, bit clear, output bit flag);
+    logic [7:0] data;
+    start_replay(replay);
+    replay_wait(clear_offset, "clear after saturation");
+    apb_write(REG_STATUS, 8'h01);
+    replay_wait(probe_offset, "probe");
+    if (clear) begin
+      apb_write(REG_STATUS, 8'h01);
+      wait_apb_cycles(MIRROR_CYCLES + 2);
+    end
+    apb_read(REG_STATUS, data);
+    flag = data[0];
+  endtask
+
+  // From the pins a write can only be placed relative to reads. The slave
+  // is taken to sample a read and perform a write in the same cycle of an
+  // access, so a clearing write started where the last read that misses
+  // the load was started meets the load in its cycle.
+  task automatic run_clamp_race();
+    logic [7:0] data;
+    realtime    offset;
+    realtime    missed;
+    realtime    seen;
+    realtime    deadline;
+    realtime    load_offset;
+    realtime    spacing;
+    bit         flags[RACE_STEPS + 1];
+    bit         monotonic;
+    bit         early;
+    bit         meeting;
+    bit         late;
+    int         first;
+
+    replay_period = clock_repeat();
+    if (replay_period > REPEAT_LIMIT) begin
+      fail($sformatf("race: the clocks repeat only every %0.0f ns", replay_period));
+      return;
+    end
+    @(posedge pclk);
+    #(APB_PERIOD / 4);
+    race_origin = $realtime;
+
+    // survey of the load time
+    start_replay(0);
+    data     = 8'h00;
+    deadline = replay_start + replay_period / 2;
+    while (data !== 8'd255 && $realtime < deadline)
+      apb_read(REG_CLAMP_COUNT, data);
+    if (data !== 8'd255) begin
+      fail($sformatf("race: CLAMP_COUNT reads %02h, never ff, in the survey", data));
+      return;
+    end
+    #(SATURATION_SETTLE);
+    clear_offset = $realtime - replay_start;
+    apb_write(REG_STATUS, 8'h01);
+    apb_expect(REG_STATUS, 8'h00, 8'h01, "race: STATUS.clamp cleared after saturation");
+    missed   = $realtime - replay_start;
+    seen     = -1.0;
+    deadline = replay_start + replay_period - 4.0e3;
+    while ($realtime < deadline) begin
+      offset = $realtime - replay_start;
+      apb_read(REG_STATUS, data);
+      if (data[0] === 1'b1) begin
+        seen = offset;
+        break;
+      end
+      missed = offset;
+    end
+    if (seen < 0.0) begin
+      fail("race: no STATUS read in the survey saw the flag of the clamp after saturation");
+      return;
+    end
+    spacing = seen - missed;
+    if (spacing < RACE_STEPS * APB_PERIOD - SETTLE || spacing > RACE_STEPS * APB_PERIOD + SETTLE) begin
+      fail($sformatf("race: survey reads %0.1f ns apart, expected %0.1f ns", spacing, RACE_STEPS * APB_PERIOD));
+      return;
+    end
+    $display("race: replays every %0.3f ns, the flag is first read at %0.1f ns into the replay",
+             replay_period, seen);
+
+    // reads one cycle apart
+    for (int step = 0; step <= RACE_STEPS; step++)
+      race_probe(1 + step, missed + step * APB_PERIOD, 1'b0, flags[step]);
+    if (flags[0] !== 1'b0 || flags[RACE_STEPS] !== 1'b1) begin
+      fail($sformatf("race: replayed reads give %0b and %0b where the survey gave 0 and 1",
+                     flags[0], flags[RACE_STEPS]));
+      return;
+    end
+    first = RACE_STEPS;
+    for (int step = RACE_STEPS; step > 0; step--)
+      if (flags[step - 1] === 1'b0 && flags[step] === 1'b1)
+        first = step;
+    monotonic = 1'b1;
+    for (int step = 0; step <= RACE_STEPS; step++)
+      if (flags[step] !== (step >= first))
+        monotonic = 1'b0;
+    if (!monotonic)
+      fail($sformatf("race: replayed reads one cycle apart give %p, not a single rise", flags));
+    load_offset = missed + (first - 1) * APB_PERIOD;
+    $display("race: the last read to miss the load starts at %0.1f ns", load_offset);
+
+    // clears a cycle before, in and after the load cycle
+    race_probe(2 + RACE_STEPS, load_offset - APB_PERIOD, 1'b1, early);
+    race_probe(3 + RACE_STEPS, load_offset, 1'b1, meeting);
+    race_probe(4 + RACE_STEPS, load_offset + APB_PERIOD, 1'b1, late);
+    if (early !== 1'b1)
+      fail("race: a clearing write one cycle before the load cleared the flag of the load");
+    if (meeting !== 1'b1)
+      fail("race: a clearing write in the cycle of the load lost the flag, the set must win");
+    if (late !== 1'b0)
+      fail("race: a clearing write one cycle after the load left the flag set");
+    $display("race: STATUS.clamp after a clear before, in and after the load cycle: %0b %0b %0b",
+             early, meeting, late);
+
+    // stop const_run
+    reset_pulse(1'b1, 1'b1, 1'b1, 300.0);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Revision
+  // --------------------------------------------------------------------------
+
+  task automatic run_revision();
+    logic [7:0] revision;
+    revision = 8'h10 | 8'(models);
+    apb_expect(REG_ID, ID_VALUE, 8'hFF, "revision: ID");
+    apb_expect(REG_CONFIG, revision, 8'hFF, "revision: CONFIG of release 1.1");
+
+    // reset value and read-only
+    reset_pulse(1'b0, 1'b0, 1'b1, RESET_MIN);
+    apb_expect(REG_ID, ID_VALUE, 8'hFF, "revision: ID after presetn");
+    apb_expect(REG_CONFIG, revision, 8'hFF, "revision: CONFIG after presetn");
+    apb_write(REG_CONFIG, 8'h00);
+    apb_expect(REG_CONFIG, revision, 8'hFF, "revision: CONFIG after writing 00");
+
+    // model count against the coded bytes
+    load_case("short_blocks");
+    queue_case(1'b0);
+    wait_idle(2.0e5, "revision: short_blocks");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Clamp cases in one run
+  // --------------------------------------------------------------------------
+
+  // Each case expects the chip as a run finds it, so a full reset and the
+  // model clear come first, and every register must read its reset value.
+  task automatic fresh_start(string what);
+    reset_pulse(1'b1, 1'b1, 1'b1, 300.0);
+    wait_clear();
+    check_reset_values({what, ": after a full reset"});
+  endtask
+
+  task automatic run_clamp_cases();
+    fresh_start("saturation");
+    run_clamp_saturate();
+    fresh_start("resets");
+    run_clamp_reset();
+    fresh_start("presetn");
+    run_clamp_presetn();
+    fresh_start("race");
+    run_clamp_race();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1528,6 +1929,8 @@
       "symbols":      watchdog_limit = 4.0e7;
       "workload":     watchdog_limit = 5.0e6;
       "backpressure": watchdog_limit = 6.0e6;
+      "reset_apb", "clamp_saturate", "clamp_reset", "clamp_presetn", "clamp_race":
+                      watchdog_limit = 1.0e7;
       default:        watchdog_limit = 3.0e6;
     endcase
 
@@ -1549,13 +1952,24 @@
       "backpressure": run_backpressure();
       "reset_core":   run_reset_core();
       "reset_if":     run_reset_if();
-      "reset_apb":    run_reset_apb();
+      "reset_apb": begin
+        run_reset_apb();
+        run_clamp_cases();
+      end
       "reset_min":    run_reset_min();
       "blocks":       run_blocks();
       "symbols":      run_symbols();
-      "apb":          run_apb();
+      "apb": begin
+        run_apb();
+        run_revision();
+      end
       "mbist":        run_mbist();
       "mbist_fault":  run_mbist();
+      "clamp_saturate": run_clamp_saturate();
+      "clamp_reset":    run_clamp_reset();
+      "clamp_presetn":  run_clamp_presetn();
+      "clamp_race":     run_clamp_race();
+      "revision":       run_revision();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
