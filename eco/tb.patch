--- a/tb/link_sync_tb.sv
+++ b/tb/link_sync_tb.sv
@@ -51,6 +51,12 @@
   localparam int LANE_OFF = 0;
   localparam int LANE_MAYBE = 1;
   localparam int LANE_FIRM = 2;
+  localparam int LANE_MISS = 3;
+
+  // slot status, bit 61 window miss and bit 60 live
+  localparam int STATUS_NONE = 0;
+  localparam int STATUS_LIVE = 1;
+  localparam int STATUS_MISS = 2;
 
   localparam int REQUEST_BURST = 1;
   localparam int REQUEST_SINGLE = 2;
@@ -392,11 +398,11 @@
     if (!time_locked || sent_time[lane][sender[7:0]] !== sender)
       return quiet ? 1 : 0;
     if (!sent_strobe[lane][sender[7:0]]) begin
-      exact = word[63:56] === 8'h00;
+      exact = word[59:56] === 4'h0;
     end else if (!crc_good(sent)) begin
-      exact = word[63:56] === {4'h0, 1'b1, sent[58], 2'b00} && word[55:0] === sent[55:0];
+      exact = word[59:56] === {1'b1, sent[58], 2'b00} && word[55:0] === sent[55:0];
     end else begin
-      exact = word[63:56] === {4'h0, 1'b0, sent[58], sent[57] & sent[56], sent[56]}
+      exact = word[59:56] === {1'b0, sent[58], sent[57] & sent[56], sent[56]}
               && word[55:0] === sent[55:0];
     end
     if (exact)
@@ -429,15 +435,33 @@
     note($sformatf("local_time locked, offset %0d", $signed(offset)));
   endtask
 
+  // status values a lane may give its slot: bit n set allows value n
+  function automatic logic [3:0] status_allowed(int lane, int at);
+    if (lane_loose_until[lane] > at && lane_state[lane] != LANE_MAYBE)
+      return 4'b0111;
+    case (lane_state[lane])
+      LANE_OFF: return 4'b0001;
+      LANE_FIRM: return 4'b0010;
+      LANE_MISS: return 4'b0100;
+      default: return 4'b0111;
+    endcase
+  endfunction
+
   task automatic check_slot(int slot, int at);
     logic [63:0] word = east_data[64*slot +: 64];
+    logic [1:0] status = word[61:60];
+    logic [3:0] allowed;
     int lane = slot_lane[slot];
     int verdict;
     int state;
     if (east_valid[slot] !== word[56])
       fail($sformatf("slot %0d: east_valid %b but bit 56 %b", slot, east_valid[slot], word[56]));
-    if (word[63:60] != 4'h0)
-      fail($sformatf("slot %0d: bits 63:60 are %h", slot, word[63:60]));
+    if (word[63:62] !== 2'b00)
+      fail($sformatf("slot %0d: bits 63:62 are %b", slot, word[63:62]));
+    if ($isunknown(status) || status == 2'b11)
+      fail($sformatf("slot %0d: live and window miss are %b", slot, status));
+    else if (!status[0] && word[58:56] !== 3'b000)
+      fail($sformatf("slot %0d: bits 58:56 are %b with live low (word %h)", slot, word[58:56], word));
     if (counting && word[56] === 1'b1)
       valid_words++;
     if (slot_keep[slot] && at >= slot_keep_from[slot]) begin
@@ -454,6 +478,9 @@
     // crossbar change in progress
     if (slot_change_until[slot] > at && !slot_new_seen[slot]) begin
       int old_lane = slot_old_lane[slot];
+      allowed = status_allowed(old_lane, at) | status_allowed(lane, at);
+      if (!$isunknown(status) && !allowed[status])
+        fail($sformatf("slot %0d: status %b fits neither lane %0d nor lane %0d", slot, status, old_lane, lane));
       try_lock(lane, at, word);
       if (judge(lane, at, word) == 2 && word[56] === 1'b1) begin
         slot_new_seen[slot] = 1'b1;
@@ -471,10 +498,14 @@
     if (state != LANE_OFF)
       try_lock(lane, at, word);
     verdict = judge(lane, at, word);
+    allowed = status_allowed(lane, at);
+    if (state >= 0 && !$isunknown(status) && !allowed[status])
+      fail($sformatf("slot %0d: lane %0d gives live and window miss %b, expected %s", slot, lane, status,
+                     state == LANE_FIRM ? "01" : state == LANE_MISS ? "10" : "00"));
     case (state)
-      LANE_OFF: begin
+      LANE_OFF, LANE_MISS: begin
         if (word[58:56] !== 3'b000)
-          fail($sformatf("slot %0d: lane %0d is not aligned but the slot carries %b in bits 58:56 (word %h)",
+          fail($sformatf("slot %0d: lane %0d is not aligned or reads out of window, but bits 58:56 are %b (word %h)",
                          slot, lane, word[58:56], word));
       end
       LANE_FIRM: begin
@@ -486,6 +517,9 @@
         if (word[56] === 1'b1 && verdict != 2)
           fail($sformatf("slot %0d: lane %0d valid word %h is not the word sent at %0d",
                          slot, lane, word, 24'(at) + time_offset - 24'(eff_target[lane]) - 24'd4));
+        else if (status[0] === 1'b1 && time_locked && verdict != 2)
+          fail($sformatf("slot %0d: lane %0d live word %h is not the word sent at %0d",
+                         slot, lane, word, 24'(at) + time_offset - 24'(eff_target[lane]) - 24'd4));
         else if (verdict == 0)
           fail($sformatf("slot %0d: lane %0d invalid word %h carries arrive or parity", slot, lane, word));
         else if (state == LANE_MAYBE && word[56] === 1'b1) begin
@@ -547,6 +581,12 @@
     lane_loose_until[lane] = cycle + grace;
   endtask
 
+  // enabled and aligned, reads out of window
+  task automatic lane_miss(int lane, int grace = GRACE);
+    lane_state[lane] = LANE_MISS;
+    lane_loose_until[lane] = cycle + grace;
+  endtask
+
   // a slot that was reset keeps a zero word
   task automatic keep_slot(int slot, int from, bit zero);
     slot_keep[slot] = 1'b1;
@@ -1164,7 +1204,7 @@
       if (lane_state[lane] == LANE_FIRM)
         lane_state[lane] = LANE_MAYBE;
     end
-    if (accept && lane_enable[lane] && lane_state[lane] == LANE_OFF)
+    if (accept && lane_enable[lane] && lane_state[lane] inside {LANE_OFF, LANE_MISS})
       lane_state[lane] = LANE_MAYBE;
     if (accept)
       delay_ok[lane] = 1'b1;
@@ -2960,10 +3000,8 @@
     bring_up(16'hFF00);
 
     // group B stops: reads leave the window
-    for (int lane = GROUP_LANES; lane < LANES; lane++) begin
-      lane_state[lane] = LANE_OFF;
-      lane_loose_until[lane] = cycle + 100000;
-    end
+    for (int lane = GROUP_LANES; lane < LANES; lane++)
+      lane_miss(lane, 100000);
     rx_stopped[1] = 1'b1;
     stopped_at = cycle;
     repeat (150) core_step();
@@ -3016,10 +3054,8 @@
     for (int lane = 0; lane < LANES; lane++)
       write_delay(lane, {result[lane][31:8], 8'd116});
     wait_aligned(16'hFFFF);
-    for (int lane = 0; lane < LANES; lane++) begin
-      lane_state[lane] = LANE_OFF;
-      lane_loose_until[lane] = cycle + 100000;
-    end
+    for (int lane = 0; lane < LANES; lane++)
+      lane_miss(lane, 100000);
 
     // two squeezed edges gain one edge and keep the phase
     ramp_start = cycle;
@@ -3133,7 +3169,7 @@
     // one edge more puts it out of window
     for (int lane = 0; lane < GROUP_LANES; lane++)
       if (long_lanes[lane])
-        lane_off(lane, 40);
+        lane_miss(lane, 40);
     slip_group(0, -1);
     slip_group(0, -1);
     repeat (100) core_step();
@@ -3168,6 +3204,291 @@
       corrupt_count[lane] = 0;
   endtask
 
+  // slot status: live and window miss
+
+  // what a held slot word must show beside its status
+  localparam int HOLD_ANY = 0;
+  localparam int HOLD_ZERO = 1;
+  localparam int HOLD_DATA = 2;
+  localparam int HOLD_IDLE = 3;
+  localparam int HOLD_NO_WORD = 4;
+  localparam int STATUS_CASES = 24;
+
+  int status_cycles [string];
+  bit track_on = 0;
+  int track_live [LANES] = '{default: 0};
+  int track_miss [LANES] = '{default: 0};
+
+  task automatic status_checked(string name, int cycles, int least);
+    $display("status case: %s, checked %0d cycles", name, cycles);
+    if (cycles < least)
+      fail($sformatf("status case %s: %0d cycles checked, %0d needed", name, cycles, least));
+    else
+      status_cycles[name] = cycles;
+  endtask
+
+  task automatic hold_status(string name, logic [15:0] slots, int status, int cycles, int form = HOLD_ANY);
+    int checked = 0;
+    repeat (cycles) begin
+      bit good = 1'b1;
+      core_step();
+      for (int slot = 0; slot < LANES; slot++)
+        if (slots[slot]) begin
+          logic [63:0] word = east_data[64*slot +: 64];
+          bit fits = word[61:60] === 2'(status);
+          case (form)
+            HOLD_ZERO: fits &= word === 64'h0;
+            HOLD_DATA: fits &= word[56] === 1'b1;
+            HOLD_IDLE: fits &= word[58:56] === 3'b100 && east_valid[slot] === 1'b0;
+            HOLD_NO_WORD: fits &= word[59:56] === 4'h0 && east_valid[slot] === 1'b0;
+            default: ;
+          endcase
+          if (!fits) begin
+            good = 1'b0;
+            fail($sformatf("status case %s: slot %0d word %h, expected live and window miss %02b",
+                           name, slot, word, 2'(status)));
+          end
+        end
+      if (good)
+        checked++;
+    end
+    status_checked(name, checked, cycles);
+  endtask
+
+  // every tracked lane sends data words, so live follows valid and a quiet slot shows a window miss
+  task automatic track_window(logic [15:0] lanes);
+    for (int lane = 0; lane < LANES; lane++) begin
+      track_live[lane] = 0;
+      track_miss[lane] = 0;
+      if (lanes[lane] && slot_lane[lane] != lane)
+        fail($sformatf("window tracking: slot %0d is fed by lane %0d", lane, slot_lane[lane]));
+    end
+    while (track_on) begin
+      core_step();
+      for (int lane = 0; lane < LANES; lane++)
+        if (lanes[lane]) begin
+          logic [63:0] word = east_data[64*lane +: 64];
+          if (word[56] === 1'b1) begin
+            if (word[61:60] !== 2'b01 || judge(lane, cycle, word) != 2)
+              fail($sformatf("slot %0d: valid word %h during the window test, expected live and the word sent at %0d",
+                             lane, word, 24'(cycle) + time_offset - 24'(eff_target[lane]) - 24'd4));
+            track_live[lane]++;
+          end else begin
+            if (word[61:60] !== 2'b10 || word[58:56] !== 3'b000)
+              fail($sformatf("slot %0d: word %h without valid from an aligned data lane, expected a window miss",
+                             lane, word));
+            track_miss[lane]++;
+          end
+        end
+    end
+  endtask
+
+  // edges are gained in pairs of squeezed edges and lost as dropped ones
+  task automatic window_phase(string name, int gain, logic [15:0] missing, logic [15:0] lanes, int least);
+    int checked = -1;
+    repeat (gain > 0 ? 2 * gain : -gain)
+      slip_group(0, gain > 0 ? -1 : 1);
+    repeat (30) core_step();
+    reg_write(REG_LANE_ERRORS, 32'h0000_FFFF);
+    for (int lane = 0; lane < LANES; lane++) begin
+      track_live[lane] = 0;
+      track_miss[lane] = 0;
+    end
+    repeat (200) core_step();
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane]) begin
+        int held = missing[lane] ? track_miss[lane] : track_live[lane];
+        if ((missing[lane] ? track_live[lane] : track_miss[lane]) != 0) begin
+          held = 0;
+          fail($sformatf("%s: lane %0d had %0d window misses and %0d live cycles", name, lane, track_miss[lane],
+                         track_live[lane]));
+        end
+        if (checked < 0 || held < checked)
+          checked = held;
+      end
+    reg_expect(REG_LANE_STATUS, {16'h0, lanes}, {16'h0, lanes}, name);
+    reg_expect(REG_LANE_ERRORS, {16'h0, missing}, {16'h0, lanes}, name);
+    status_checked(name, checked, least);
+  endtask
+
+  function automatic int lane_status(int lane);
+    case (lane_state[lane])
+      LANE_FIRM: return STATUS_LIVE;
+      LANE_MISS: return STATUS_MISS;
+      default: return STATUS_NONE;
+    endcase
+  endfunction
+
+  function automatic bit word_from(int lane, int status, int at, logic [63:0] word);
+    if (word[61:60] !== 2'(status))
+      return 1'b0;
+    if (status == STATUS_LIVE)
+      return word[56] === 1'b1 && judge(lane, at, word) == 2;
+    return word[58:56] === 3'b000;
+  endfunction
+
+  // the slot's status must change in the cycle its word does, and once
+  task automatic status_move(string name, int slot, int lane);
+    int lanes [2];
+    int status [2];
+    int seen [2] = '{0, 0};
+    bit moved = 1'b0;
+    lanes[0] = slot_lane[slot];
+    lanes[1] = lane;
+    status[0] = lane_status(lanes[0]);
+    status[1] = lane_status(lanes[1]);
+    fork
+      begin
+        write_select(slot, lane);
+        repeat (60) core_step();
+        moved = 1'b1;
+      end
+      while (!moved) begin
+        logic [63:0] word;
+        bit from_old;
+        bit from_new;
+        core_step();
+        word = east_data[64*slot +: 64];
+        from_old = word_from(lanes[0], status[0], cycle, word);
+        from_new = word_from(lanes[1], status[1], cycle, word);
+        if (from_new)
+          seen[1]++;
+        else if (from_old && seen[1] == 0)
+          seen[0]++;
+        else if (from_old)
+          fail($sformatf("%s: word %h at cycle %0d is from the old lane after the new one began", name, word, cycle));
+        else
+          fail($sformatf("%s: word %h at cycle %0d is from neither lane", name, word, cycle));
+      end
+    join
+    if (seen[0] == 0)
+      fail($sformatf("%s: no word of the old lane after the write began", name));
+    status_checked($sformatf("%s, %0d cycles before the move and %0d after", name, seen[0], seen[1]),
+                   seen[0] + seen[1], 100);
+  endtask
+
+  task automatic test_status();
+    logic [15:0] short_lanes = 16'h0033;
+    logic [15:0] long_lanes = 16'h0044;
+    int first_edge;
+
+    // after reset every lane is disabled
+    hold_status("every lane disabled after reset, slot words zero", 16'hFFFF, STATUS_NONE, 100, HOLD_ZERO);
+    for (int lane = 0; lane < LANES; lane++)
+      set_latency(lane, 30 + lane);
+    write_enable(16'hFFFF);
+    hold_status("every lane enabled before training", 16'hFFFF, STATUS_NONE, 200);
+    reg_expect(REG_LANE_STATUS, 32'h0, 32'hFFFF_FFFF, "before training");
+
+    // delays 12 and 116 at both ends of the range, as in the window test
+    train(16'hFFFF);
+    set_delays(16'hFFFF);
+    hold_status("every lane aligned and in window, data words", 16'hFFFF, STATUS_LIVE, 100, HOLD_DATA);
+
+    // live slots carrying idle words and strobe-low cycles
+    arrive_count[5] = 1;
+    send_mode[5] = SEND_IDLE;
+    send_mode[13] = SEND_OFF;
+    repeat ((eff_target[5] > eff_target[13] ? eff_target[5] : eff_target[13]) + 10) core_step();
+    fork
+      hold_status("lane 5 idle words, parity high", 16'h0020, STATUS_LIVE, 100, HOLD_IDLE);
+      hold_status("lane 13 strobe low", 16'h2000, STATUS_LIVE, 100, HOLD_NO_WORD);
+    join
+    arrive_count[5] = 0;
+    send_mode[5] = SEND_DATA;
+    send_mode[13] = SEND_DATA;
+    repeat ((eff_target[5] > eff_target[13] ? eff_target[5] : eff_target[13]) + 10) core_step();
+
+    // disabled lanes beside running ones
+    write_enable(16'hF7BF);
+    repeat (GRACE) core_step();
+    fork
+      hold_status("lanes 6 and 11 disabled", 16'h0840, STATUS_NONE, 100);
+      hold_status("lanes beside them live", 16'hF7BF, STATUS_LIVE, 100, HOLD_DATA);
+    join
+    write_enable(16'hF7FF);
+    wait_aligned(16'h0040);
+    hold_status("lane 6 enabled again", 16'h0040, STATUS_LIVE, 100, HOLD_DATA);
+
+    // group A reads out of window on each side
+    for (int lane = 0; lane < GROUP_LANES; lane++)
+      lane_loose_until[lane] = cycle + 100000;
+    track_on = 1'b1;
+    fork
+      track_window(16'h00FF);
+    join_none
+    window_phase("reads too early, lanes 0, 1, 4 and 5 at delay 12 after 9 dropped edges", -9, short_lanes,
+                 16'h00FF, 150);
+    window_phase("group A back in window after 9 gained edges", 9, 16'h0, 16'h00FF, 150);
+    window_phase("reads too late, lanes 2 and 6 at delay 116 after 14 more gained edges", 14, long_lanes,
+                 16'h00FF, 150);
+    track_on = 1'b0;
+    repeat (2) core_step();
+    for (int lane = 0; lane < GROUP_LANES; lane++) begin
+      lane_state[lane] = long_lanes[lane] ? LANE_MISS : LANE_FIRM;
+      lane_loose_until[lane] = cycle;
+    end
+    hold_status("lanes 2 and 6 window miss", long_lanes, STATUS_MISS, 100);
+
+    // select moves under traffic
+    status_move("slot 2 from lane 2 (window miss) to lane 3 (live)", 2, 3);
+    status_move("slot 2 from lane 3 (live) to lane 2 (window miss)", 2, 2);
+    status_move("slot 3 from lane 3 to lane 7, both live", 3, 7);
+    status_move("slot 11 from lane 11 (disabled) to lane 10 (live)", 11, 10);
+    status_move("slot 11 from lane 10 (live) to lane 11 (disabled)", 11, 11);
+
+    // receive reset of group B in mid-traffic
+    repeat (37) core_step();
+    #(0.31 * period_ns);
+    reload_group(1);
+    assert_reset("rxb");
+    for (int lane = GROUP_LANES; lane < LANES; lane++)
+      lane_loose_until[lane] = cycle + GRACE;
+    repeat (GRACE) core_step();
+    hold_status("group B in receive reset", 16'hFF00, STATUS_NONE, 40);
+    #(0.57 * period_ns);
+    release_reset("rxb");
+    hold_status("group B after its receive reset, before training", 16'hFF00, STATUS_NONE, 300);
+    reg_expect(REG_LANE_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF, "after the receive reset");
+    bring_up(16'hF700);
+    hold_status("group B trained again", 16'hF700, STATUS_LIVE, 100, HOLD_DATA);
+
+    // core reset in mid-traffic, then LANE_ENABLE written in the first clk_cfg cycle after it
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_off(lane, GRACE);
+      delay_ok[lane] = 1'b0;
+      expect_select(lane, lane, GRACE);
+      target[lane] = 8'h0;
+    end
+    #(0.37 * period_ns);
+    assert_reset("core");
+    lane_enable = 16'h0;
+    repeat (GRACE) core_step();
+    hold_status("core reset in mid-traffic", 16'hFFFF, STATUS_NONE, 40, HOLD_ZERO);
+    #(0.45 * period_ns);
+    release_reset("core");
+    core_released();
+    fork
+      begin
+        @(request_raised);
+        first_edge = cfg_cycle - cfg_up_edge;
+      end
+      write_enable(16'hFF00);
+      hold_status("group A after the core reset, lanes disabled", 16'h00FF, STATUS_NONE, 300, HOLD_ZERO);
+    join
+    if (first_edge != 1)
+      fail($sformatf("LANE_ENABLE write raised %0d clk_cfg cycles after the core reset ended, not in the first",
+                     first_edge));
+    reg_expect(REG_LANE_ENABLE, 32'h0000_FF00, 32'hFFFF_FFFF, "written in the first cycle after a core reset");
+    hold_status("group B enabled in the first clk_cfg cycle after the core reset, not aligned", 16'hFF00,
+                STATUS_NONE, 200);
+    bring_up(16'h000F);
+    hold_status("lanes 0 to 3 trained after the core reset", 16'h000F, STATUS_LIVE, 100, HOLD_DATA);
+
+    if (status_cycles.num() != STATUS_CASES)
+      fail($sformatf("%0d of %0d status cases reached", status_cycles.num(), STATUS_CASES));
+  endtask
+
   task automatic run_schedule_c0();
     reg_write(REG_BARRIER_CMD, CMD_ABORT);
     reg_write(REG_BARRIER_CMD, CMD_CLEAR);
@@ -3754,7 +4075,7 @@
     power_up();
     -> ready;
     if (!(test_name inside {"workload", "barrier", "schedule", "dma", "registers", "errors", "resets", "sweep",
-                            "realign", "window"})) begin
+                            "realign", "window", "status"})) begin
       fail($sformatf("no test named %s", test_name));
       finish_run();
     end
@@ -3840,6 +4161,14 @@
       end_test();
     end
   end
+
+  initial begin
+    @(ready);
+    if (test_name == "status") begin
+      test_status();
+      end_test();
+    end
+  end
 
   task automatic run_rx_clock(int group);
     real extra;
