--- a/tb/link_sync_tb.sv
+++ b/tb/link_sync_tb.sv
@@ -2244,6 +2244,8 @@
     reg_expect(REG_FIFO_STATUS, 32'h100, 32'h0000_011F, "after a write to DMA_CTRL");
     reg_write(REG_FIFO_STATUS, 32'h100);
     reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, "after clearing");
+    reg_write(REG_FIFO_STATUS, 32'h200);
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_031F, "with full seen cleared");
 
     // full FIFO: the result of a seventeenth request waits in its lane
     dma_serve = 1'b0;
@@ -2253,6 +2255,7 @@
     reg_write(REG_TRAIN, 32'h0000_FFFF);
     repeat (400) core_step();
     reg_expect(REG_FIFO_STATUS, 32'd16, 32'h0000_001F, "with 16 results");
+    reg_expect(REG_FIFO_STATUS, 32'h210, 32'h0000_031F, "full seen with 16 results");
     expect_results(16'h0004);
     reg_write(REG_TRAIN, 32'h0000_0004);
     repeat (400) core_step();
@@ -2273,6 +2276,7 @@
     end
     for (int lane = 0; lane < LANES; lane++)
       send_mode[lane] = SEND_DATA;
+    full_seen_writes();
 
     // two requests before the result merge
     send_mode[3] = SEND_DATA;
@@ -2335,6 +2339,8 @@
     long_transfers();
     waiting_results();
     fifo_collisions();
+    full_seen_at_push();
+    full_seen_transfer();
   endtask
 
   // FIFO pushes placed on a chosen clk_cfg edge
@@ -2518,6 +2524,143 @@
     check_results_done(16'h0006);
   endtask
 
+  // FIFO full seen, bit 9 of FIFO_STATUS
+
+  task automatic full_seen_writes();
+    // set by the full FIFO that the transfer above drained
+    reg_expect(REG_FIFO_STATUS, 32'h200, 32'h0000_031F, "full seen after the FIFO drained");
+    reg_write(REG_FIFO_STATUS, 32'h0);
+    reg_expect(REG_FIFO_STATUS, 32'h200, 32'h0000_031F, "full seen after a write of 0");
+    reg_write(REG_FIFO_STATUS, 32'hFFFF_FDFF);
+    reg_expect(REG_FIFO_STATUS, 32'h200, 32'h0000_031F, "full seen after a write with every bit but 9");
+    reg_write(REG_DMA_CTRL, 32'h0000_0200);
+    reg_expect(REG_FIFO_STATUS, 32'h200, 32'h0000_031F, "full seen after a write of bit 9 to DMA_CTRL");
+    reg_write(REG_FIFO_STATUS, 32'h200);
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_031F, "full seen after a write of bit 9");
+  endtask
+
+  task automatic status_at_push(bit write, int late, output logic [31:0] word);
+    // a FIFO_STATUS access taken at the edge of lane 2's push (late 0) or a later edge, timed as in pop_at_push
+    int edges = 0;
+    arm_lane(2);
+    while (port_busy || queued_addr.size() > 0)
+      cfg_step();
+    port_busy = 1'b1;
+    cfg_step();
+    place_training(2, 12);
+    repeat (9 + late) cfg_step();
+    cfg_write <= write;
+    cfg_addr <= REG_FIFO_STATUS;
+    cfg_wdata <= write ? 32'h200 : 32'h0;
+    cfg_req <= 1'b1;
+    do begin
+      cfg_step();
+      edges++;
+    end while (cfg_ack !== 1'b1 && edges < 10);
+    word = cfg_rdata;
+    cfg_req <= 1'b0;
+    repeat (3) cfg_step();
+    port_busy = 1'b0;
+    -> port_kick;
+    single_train_edge[2] = -1;
+    if (edges != 3)
+      fail($sformatf("FIFO_STATUS acknowledged %0d clk_cfg cycles after the request, not 2", edges - 1));
+  endtask
+
+  task automatic take_oldest();
+    logic [31:0] word;
+    reg_read(REG_FIFO_DATA, word);
+    check_result(word);
+  endtask
+
+  task automatic full_seen_at_push();
+    // the sixteenth entry is lane 2's, pushed at a known clk_cfg edge
+    logic [31:0] word;
+    dma_serve = 1'b0;
+    reg_write(REG_FIFO_STATUS, 32'h200);
+    for (int lane = 0; lane < LANES; lane++)
+      send_mode[lane] = lane == 2 ? SEND_DATA : SEND_TRAIN;
+    expect_results(16'hFFFB);
+    reg_write(REG_TRAIN, 32'h0000_FFFB);
+    repeat (400) core_step();
+    for (int lane = 0; lane < LANES; lane++)
+      send_mode[lane] = SEND_DATA;
+    reg_expect(REG_FIFO_STATUS, 32'd15, 32'h0000_031F, "with 15 results");
+
+    // read at the push, in the first cycle with 16 entries, and in the second
+    for (int late = 0; late < 3; late++) begin
+      status_at_push(1'b0, late, word);
+      if (word[9:0] !== (late == 0 ? 10'd15 : late == 1 ? 10'd16 : 10'h210))
+        fail($sformatf("FIFO_STATUS read %0d edges after the sixteenth push reads %h", late, word));
+      reg_expect(REG_FIFO_STATUS, 32'h210, 32'h0000_031F, "full seen after the sixteenth push");
+      take_oldest();
+      if (late < 2)
+        reg_write(REG_FIFO_STATUS, 32'h200);
+      reg_expect(REG_FIFO_STATUS, late < 2 ? 32'd15 : 32'h20F, 32'h0000_031F, "with 15 entries again");
+    end
+
+    // a clearing write in the first cycle with 16 entries, and in a later one
+    // the FIFO still holds 16 in the cycle after any write, so the bit reads set whichever of the two wins,
+    // and these checks catch a bit that is set only when the FIFO reaches 16
+    status_at_push(1'b1, 1, word);
+    reg_expect(REG_FIFO_STATUS, 32'h210, 32'h0000_031F, "after a clearing write met the sixteenth push");
+    reg_write(REG_FIFO_STATUS, 32'h200);
+    reg_expect(REG_FIFO_STATUS, 32'h210, 32'h0000_031F, "after a clearing write with the FIFO full");
+
+    for (int i = 0; i < 16; i++)
+      take_oldest();
+    check_results_done(16'hFFFF);
+    reg_expect(REG_FIFO_STATUS, 32'h200, 32'h0000_031F, "full seen after the FIFO was read empty");
+    reg_write(REG_FIFO_STATUS, 32'h200);
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_031F, "full seen cleared with the FIFO empty");
+  endtask
+
+  task automatic full_seen_transfer();
+    // a transfer of 26 words at burst 4 takes eight results as they come, then stalls in a burst while the FIFO fills
+    int waited = 0;
+    dma_words.delete();
+    dma_stall_after = -1;
+    for (int lane = 0; lane < 8; lane++)
+      send_mode[lane] = SEND_TRAIN;
+    expect_results(16'h00FF);
+    start_transfer(26, 1);
+    reg_write(REG_TRAIN, 32'h0000_00FF);
+    while (dma_words.size() < 8 && waited < 4000) begin
+      core_step();
+      waited++;
+    end
+    repeat (40) core_step();
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_031F, "after eight results were read as they came");
+
+    // fourteen results, two of them read before the stall, leave the FIFO short of full
+    dma_stall_after = 2;
+    for (int lane = 0; lane < 14; lane++)
+      send_mode[lane] = SEND_TRAIN;
+    expect_results(16'h3FFF);
+    reg_write(REG_TRAIN, 32'h0000_3FFF);
+    repeat (400) core_step();
+    reg_expect(REG_FIFO_STATUS, 32'd12, 32'h0000_031F, "with the transfer stalled in a burst");
+    for (int lane = 0; lane < 4; lane++)
+      send_mode[lane] = SEND_TRAIN;
+    expect_results(16'h000F);
+    reg_write(REG_TRAIN, 32'h0000_000F);
+    repeat (300) core_step();
+    for (int lane = 0; lane < LANES; lane++)
+      send_mode[lane] = SEND_DATA;
+    reg_expect(REG_FIFO_STATUS, 32'h210, 32'h0000_031F, "full during a transfer");
+    reg_expect(REG_DMA_CTRL, 32'h8010_0001, 32'h8FFF_0003, "full during a transfer");
+
+    dma_stall_after = -1;
+    wait_words(26, 8000, "transfer through a full FIFO");
+    while (dma_words.size() > 0)
+      check_result(dma_words.pop_front());
+    check_results_done(16'hFFFF);
+    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0000, "after a transfer through a full FIFO");
+    reg_expect(REG_FIFO_STATUS, 32'h200, 32'h0000_031F, "after a transfer through a full FIFO");
+    reg_write(REG_FIFO_STATUS, 32'h200);
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_031F, "full seen cleared after the transfer");
+  endtask
+
   task automatic long_transfers();
     // more words left than a burst and fewer entries than a burst raise nothing
     logic [31:0] word;
@@ -2692,6 +2835,7 @@
       reg_expect(REG_DELAY + 12'(lane), 32'h0, 32'hFF20_00FF);
     end
     reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F);
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_0200, "full seen after power-up");
     reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0003);
     reg_read(REG_TIME, word);
     if (24'(word[23:0] - (24'(cycle) + offset_guess) + 24'd100) > 24'd110)
@@ -3564,6 +3708,7 @@
     reg_expect(REG_FIFO_DATA, 32'h0, 32'hFFFF_FFFF, "in the first cycle after a cfg reset");
     reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after a cfg reset");
     reg_expect(REG_FIFO_STATUS, 32'h100, 32'h0000_011F, "after a cfg reset");
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_0200, "full seen after a cfg reset");
     reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0003, "after a cfg reset");
     reg_expect(REG_LANE_ENABLE, 32'h0000_FFFF, 32'hFFFF_FFFF, "kept through a cfg reset");
     reg_expect(REG_TRAIN, 32'h0, 32'h0000_FFFF, "after a cfg reset");
@@ -3581,6 +3726,7 @@
     train(16'h0003);
     held_across_reset();
     caught_by_reset("cfg");
+    full_seen_reset("cfg");
 
     // core reset with results queued, a burst under way and every slot holding a word of a disabled lane
     write_enable(16'h0);
@@ -3624,6 +3770,7 @@
     reg_expect(REG_XBAR_SELECT + 12'd9, 32'd9, 32'hFFFF_FFFF, "after a core reset");
     reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0003, "after a core reset");
     reg_expect(REG_CREDIT_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "after a core reset");
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_0200, "full seen after a core reset");
     check_time_read("after a core reset");
     repeat (300) core_step();
     check_group_status();
@@ -3636,6 +3783,7 @@
     for (int slot = 0; slot < LANES; slot++)
       slot_change_until[slot] = 0;
     caught_by_reset("core");
+    full_seen_reset("core");
     bring_up(16'hFFFF);
 
     // receive reset during training drops the group's measurements only
@@ -3808,6 +3956,47 @@
     reg_expect(REG_LANE_ENABLE, {16'h0, lane_enable}, 32'hFFFF_FFFF, "after an access dropped by a reset");
   endtask
 
+  task automatic full_seen_reset(string which);
+    // one reset asserts with full seen set and a burst under way, and FIFO_STATUS is read in the first cycle after it
+    int first_edge = -1;
+    dma_words.delete();
+    train_only(16'hFFFF);
+    reg_expect(REG_FIFO_STATUS, 32'h210, 32'h0000_031F, $sformatf("full before a %s reset", which));
+    dma_stall_after = 2;
+    dma_any_expected = 1'b1;
+    start_transfer(16, 1, 1'b0);
+    while (dma_words.size() < 2)
+      core_step();
+    while (dma_words.size() > 0)
+      check_result(dma_words.pop_front());
+    repeat (2) cfg_step();
+    #(3.3 * period_ns);
+    assert_reset(which);
+    dma_any_expected = 1'b0;
+    if (which == "core")
+      for (int lane = 0; lane < LANES; lane++)
+        target[lane] = 8'h0;
+    repeat (60) core_step();
+    #(0.5 * period_ns);
+    release_reset(which);
+    if (which == "core")
+      core_released();
+    dma_stall_after = -1;
+    fork
+      begin
+        @(request_raised);
+        first_edge = cfg_cycle - cfg_up_edge;
+      end
+      reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_031F, $sformatf("in the first cycle after a %s reset", which));
+    join
+    if (first_edge != 1)
+      fail($sformatf("FIFO_STATUS read raised %0d clk_cfg cycles after the %s reset ended, not in the first",
+                     first_edge, which));
+    for (int lane = 0; lane < LANES; lane++)
+      pending_results[lane] = 0;
+    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0003, $sformatf("after a %s reset with full seen set", which));
+  endtask
+
   function automatic logic [15:0] delay_mask();
     logic [15:0] mask = '0;
     for (int lane = 0; lane < LANES; lane++)
