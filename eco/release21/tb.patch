--- a/tb/link_sync_tb.sv
+++ b/tb/link_sync_tb.sv
@@ -2341,6 +2341,118 @@
     fifo_collisions();
     full_seen_at_push();
     full_seen_transfer();
+
+    // dma_clr three and two edges after the last read of a request, then one edge after it and with it
+    clear_with_last_read(2, 0, 3);
+    clear_with_last_read(2, 0, 2);
+    clear_with_last_read(5, 1, 2);
+    clear_with_last_read(2, 0, 1);
+    clear_with_last_read(2, 0, 0);
+    clear_with_last_read(5, 1, 1);
+    clear_with_last_read(5, 1, 0);
+  endtask
+
+  // dma_clr with the last read of a request
+
+  task automatic controller_read(bit clear, int late, output logic [31:0] word, output int edges);
+    // with clear set, dma_clr is high at the edge 'late' edges after the one that takes the read
+    edges = 0;
+    cfg_write <= 1'b0;
+    cfg_addr <= REG_FIFO_DATA;
+    cfg_req <= 1'b1;
+    dma_clr <= clear && late == 0;
+    do begin
+      cfg_step();
+      edges++;
+      dma_clr <= clear && edges == late;
+    end while (cfg_ack !== 1'b1 && edges < 10);
+    word = cfg_rdata;
+    cfg_req <= 1'b0;
+    while ((cfg_ack === 1'b1 || (clear && edges <= late)) && edges < 20) begin
+      cfg_step();
+      edges = edges + 1;
+      dma_clr <= clear && edges == late;
+    end
+    dma_clr <= 1'b0;
+  endtask
+
+  task automatic clear_with_last_read(int length, int code, int late);
+    int burst = burst_words(code);
+    logic [15:0] mask = 16'((32'(1) << length) - 1);
+    string what = $sformatf("transfer of %0d at burst %0d, dma_clr at the last read's edge + %0d", length, burst, late);
+    int left = length;
+    int last_singles = 0;
+    int quiet = 0;
+    int kind;
+    int wanted;
+    int edges;
+    logic [31:0] word;
+
+    // exactly the words of the transfer in the FIFO
+    dma_serve = 1'b0;
+    for (int lane = 0; lane < LANES; lane++)
+      if (mask[lane])
+        send_mode[lane] = SEND_TRAIN;
+    expect_results(mask);
+    reg_write(REG_TRAIN, {16'h0, mask});
+    repeat (400) core_step();
+    for (int lane = 0; lane < LANES; lane++)
+      send_mode[lane] = SEND_DATA;
+    reg_expect(REG_FIFO_STATUS, 32'(length), 32'h0000_011F, $sformatf("before the %s", what));
+    dma_expect.delete();
+    dma_seen.delete();
+    expect_requests(length, burst);
+    request_change_ok_until = cfg_cycle + 12;
+    reg_write(REG_DMA_CTRL, {4'h0, 12'(length), 14'h0, 2'(code)});
+
+    // the controller holds the port and serves every request that rises
+    while (port_busy || queued_addr.size() > 0)
+      cfg_step();
+    port_busy = 1'b1;
+    while (quiet < 30 && left > -4) begin
+      cfg_step();
+      kind = dma_breq === 1'b1 ? REQUEST_BURST
+           : dma_sreq === 1'b1 ? REQUEST_SINGLE
+           : dma_lsreq === 1'b1 ? REQUEST_LAST : 0;
+      if (kind == 0) begin
+        quiet++;
+        continue;
+      end
+      quiet = 0;
+      wanted = left > burst ? REQUEST_BURST : left >= 2 ? REQUEST_SINGLE : left == 1 ? REQUEST_LAST : 0;
+      if (wanted == 0)
+        fail($sformatf("%s: DMA request %0d after every word was read", what, kind));
+      else if (kind != wanted)
+        fail($sformatf("%s: DMA request %0d where %0d is due, with %0d to read", what, kind, wanted, left));
+      if (kind == REQUEST_LAST)
+        last_singles++;
+      for (int i = 0; i < (kind == REQUEST_BURST ? burst : 1); i++) begin
+        controller_read(i == (kind == REQUEST_BURST ? burst : 1) - 1, late, word, edges);
+        left--;
+        if (word[21] !== 1'b1)
+          fail($sformatf("%s: FIFO_DATA read under DMA request %0d returned %h, which is no result", what, kind, word));
+        else
+          check_result(word);
+      end
+    end
+    port_busy = 1'b0;
+    -> port_kick;
+
+    if (left > 0)
+      fail($sformatf("%s: %0d words read", what, length - left));
+    if (last_singles != 1 || dma_seen.size() == 0 || dma_seen[dma_seen.size()-1] != REQUEST_LAST)
+      fail($sformatf("%s: %0d last-single requests, and the transfer does not end on exactly one", what, last_singles));
+    if (dma_expect.size() != 0)
+      fail($sformatf("%s: %0d expected DMA requests never came", what, dma_expect.size()));
+    dma_expect.delete();
+    check_results_done(mask);
+    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0000, $sformatf("after the %s", what));
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, $sformatf("after the %s", what));
+
+    // nothing left behind for the next case
+    request_change_ok_until = cfg_cycle + 12;
+    reg_write(REG_DMA_CTRL, 32'h0);
+    reg_write(REG_FIFO_STATUS, 32'h100);
   endtask
 
   // FIFO pushes placed on a chosen clk_cfg edge
@@ -2961,9 +3073,10 @@
     reg_expect(REG_LANE_STATUS, 32'h0000_FF00, 32'h0000_FFFF, "after realigning group A");
     bring_up(16'h00FF);
 
-    // settle time after a reload, with the delay written at once
-    check_settle(0, 5);
-    check_settle(1, 12);
+    // settle time after a reload, with the lane measured again and its result written at once
+    check_settle(0, 5, 1'b1);
+    check_settle(1, 12, 1'b1);
+    check_settle(0, 5, 1'b0);
 
     // a time write reloads both groups
     write_time(24'hFF_FF00);
@@ -2985,29 +3098,82 @@
     reg_write(REG_BARRIER_CMD, CMD_ABORT);
   endtask
 
-  task automatic check_settle(int group, int lane);
+  task automatic check_settle(int group, int lane, bit write_first);
     int port_delay;
-    int reached;
+    int reached = 0;
+    int written = 0;
+    int settled_at;
     int earliest;
+    logic [31:0] earlier = result[lane];
+    logic [31:0] word;
     measure_port_delay(port_delay);
-    realign(group == 0 ? 2'b01 : 2'b10);
-    reached = request_cycle + port_delay;
+
+    // in the host's order (REALIGN, TRAIN, FIFO_DATA read, DELAY write) the write reaches the core after the
+    // group settles and cannot show a lane valid too early, so with write_first the lane is armed before the
+    // reload, its sender trains only once the load has reached the group, and its earlier result goes back
+    // under the new load number at once, to be accepted only if the lane has measured that latency again
+    expect_results(16'(1) << lane);
+    if (write_first) begin
+      reg_write(REG_TRAIN, 32'(1) << lane);
+      fork
+        begin
+          @(request_raised);
+          reached = request_cycle + port_delay;
+          while (cycle < reached + 12)
+            core_step();
+          send_mode[lane] = SEND_TRAIN;
+          repeat (12) core_step();
+          send_mode[lane] = SEND_DATA;
+        end
+        realign(group == 0 ? 2'b01 : 2'b10);
+      join
+      word = {load_number[group], earlier[23:0]};
+    end else begin
+      realign(group == 0 ? 2'b01 : 2'b10);
+      reached = request_cycle + port_delay;
+      send_mode[lane] = SEND_TRAIN;
+      reg_write(REG_TRAIN, 32'(1) << lane);
+      repeat (12) core_step();
+      send_mode[lane] = SEND_DATA;
+      reg_read(REG_FIFO_DATA, word);
+      check_result(word);
+    end
     first_valid[lane] = 0;
-    write_delay(lane, {load_number[group], result[lane][23:0]});
+    fork
+      begin
+        @(request_raised);
+        written = request_cycle + port_delay;
+      end
+      write_delay(lane, word);
+    join
     while (lane_state[lane] != LANE_FIRM && cycle < reached + 600)
       core_step();
+    if (write_first) begin
+      reg_read(REG_FIFO_DATA, word);
+      check_result(word);
+      if (word[21] !== 1'b1 || word[19:16] !== 4'(lane) || word[31:8] !== {load_number[group], earlier[23:8]})
+        fail($sformatf("lane %0d measured %h after the reload, not the latency of its earlier result %h", lane, word,
+                       earlier));
+    end
 
     // the reload leaves three cycles after the write, the load and its acknowledge cross two flops each,
     // then come 128 cycles and the read pipeline
-    earliest = reached + 3 + 1 + 1 + 128 + 3;
+    // slow crossings add a few cycles, so a lane valid more than ten cycles after that has waited too long
+    settled_at = reached + 3 + 1 + 1 + 128;
+    earliest = settled_at + 3;
     if (lane_state[lane] != LANE_FIRM)
       fail($sformatf("lane %0d not in its slot after a reload and a delay write", lane));
     else if (first_valid[lane] < earliest)
       fail($sformatf("lane %0d valid %0d cycles after the reload reached the core, settle time not kept",
                      lane, first_valid[lane] - reached));
-    else if (verbose)
-      note($sformatf("lane %0d valid %0d cycles after the reload reached the core (port delay %0d)", lane,
-                     first_valid[lane] - reached, port_delay));
+    if (write_first && written >= settled_at)
+      fail($sformatf("delay write of lane %0d reached the core %0d cycles after the reload, not before the group settles",
+                     lane, written - reached));
+    else if (write_first && lane_state[lane] == LANE_FIRM && first_valid[lane] > earliest + 10)
+      fail($sformatf("lane %0d valid %0d cycles after the reload reached the core, later than its group settles",
+                     lane, first_valid[lane] - reached));
+    note($sformatf("lane %0d: delay write at the core %0d cycles and first valid word %0d cycles after the reload (port delay %0d)",
+                   lane, written - reached, first_valid[lane] - reached, port_delay));
     bring_up((group == 0 ? 16'h00FF : 16'hFF00) & ~(16'(1) << lane));
   endtask
 
@@ -3143,6 +3309,36 @@
     reg_expect(REG_LANE_STATUS, 32'h0, 32'h0000_2000, "lane 13 with an old result");
     bring_up(16'hFF00);
 
+    // a result held in the FIFO through one reload, and through 256, is refused, and a fresh one is accepted
+    // every lane is disabled first, because reads of aligned lanes leave the window when TIME is written
+    write_enable(16'h0);
+    stale_result(1);
+    stale_result(256);
+    set_latency(0, 24);
+    write_target(0, 64);
+    queue_result(0);
+    reg_read(REG_FIFO_DATA, word);
+    check_result(word);
+    write_delay(0, word);
+
+    // a result that waits in its lane behind a full FIFO through reloads is refused
+    waited_in_lane(1);
+    waited_in_lane(256);
+
+    // of two results under one load only the newer is accepted
+    newer_result();
+
+    // a lane keeps the result that entered the FIFO while its next one waits behind a full FIFO
+    held_while_next_waits(0);
+    held_while_next_waits(1);
+
+    // a delay write reaches only its own group, even where the other group's lane would accept the word
+    delay_write_own_group(0);
+
+    // the reloads clear the delays, which fit sender times that bring_up moves
+    realign(2'b11);
+    bring_up(16'hFFFF);
+
     // group B stops: reads leave the window
     for (int lane = GROUP_LANES; lane < LANES; lane++)
       lane_miss(lane, 100000);
@@ -3179,6 +3375,238 @@
     window_upper_bound();
   endtask
 
+  // result held in the FIFO through reloads
+
+  task automatic wait_settled();
+    logic [31:0] status;
+    int polls = 0;
+    do begin
+      reg_read(REG_GROUP_STATUS, status);
+      polls++;
+    end while ((status[17:16] !== 2'b11 || status[15:0] !== {load_number[1], load_number[0]}) && polls < 20);
+    if (status[17:16] !== 2'b11 || status[15:0] !== {load_number[1], load_number[0]})
+      fail($sformatf("GROUP_STATUS %h after a TIME write, expected both groups settled under load numbers %0d and %0d",
+                     status, load_number[0], load_number[1]));
+  endtask
+
+  task automatic stale_result(int reloads);
+    logic [31:0] kept;
+    logic [31:0] word;
+    logic [7:0] measured_under;
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, "before a result waits through reloads");
+    set_latency(0, 24);
+    write_target(0, 64);
+    queue_result(0);
+    measured_under = load_number[0];
+    reg_read(REG_DELAY, kept);
+    for (int i = 0; i < reloads; i++) begin
+      write_time(24'h40_0000 + 24'(i) * 24'd7919);
+      wait_settled();
+    end
+    reg_read(REG_FIFO_DATA, word);
+    pending_results[0] = 0;
+    if (word[23:20] !== 4'b0010 || word[19:16] !== 4'd0 || word[31:24] !== measured_under || word[7:0] < 12
+        || word[7:0] > 116)
+      fail($sformatf("word %h read after %0d reloads is not an acceptable result of lane 0 under load number %0d",
+                     word, reloads, measured_under));
+    reg_write(REG_DELAY, word);
+    reg_expect(REG_LANE_ERRORS, 32'h0001_0000, 32'h0001_0000,
+               $sformatf("after lane 0's result from %0d reloads before was written to DELAY", reloads));
+    reg_expect(REG_DELAY, {24'h0, kept[7:0]}, 32'hFF20_00FF,
+               $sformatf("of lane 0 after its result from %0d reloads before was written", reloads));
+    reg_write(REG_LANE_ERRORS, 32'h0001_0000);
+  endtask
+
+  task automatic waited_in_lane(int reloads);
+    logic [31:0] kept;
+    logic [31:0] word;
+    logic [7:0] measured_under;
+    bit serve = dma_serve;
+    dma_serve = 1'b0;
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, "before a result waits in its lane through reloads");
+
+    // sixteen results fill the FIFO, and lane 0's next one stays in the lane
+    set_latency(0, 24);
+    for (int lane = 0; lane < LANES; lane++)
+      send_mode[lane] = SEND_TRAIN;
+    reg_write(REG_TRAIN, 32'h0000_FFFF);
+    repeat (400) core_step();
+    reg_expect(REG_FIFO_STATUS, 32'd16, 32'h0000_001F, "with 16 results before lane 0 measures again");
+    reg_write(REG_TRAIN, 32'h0000_0001);
+    repeat (300) core_step();
+    for (int lane = 0; lane < LANES; lane++)
+      send_mode[lane] = SEND_DATA;
+    measured_under = load_number[0];
+    reg_expect(REG_TRAIN, 32'h0000_0001, 32'h0000_FFFF, "with lane 0's result waiting behind a full FIFO");
+    reg_read(REG_DELAY, kept);
+
+    for (int i = 0; i < reloads; i++)
+      realign(2'b01);
+    wait_settled();
+    reg_expect(REG_TRAIN, 32'h0000_0001, 32'h0000_FFFF,
+               $sformatf("with lane 0's result still in its lane after %0d reloads", reloads));
+
+    // the first read makes room, and the waiting result enters behind the other fifteen
+    for (int i = 0; i < 17; i++) begin
+      reg_read(REG_FIFO_DATA, word);
+      if (word[21] !== 1'b1 || word[19:16] !== 4'(i % 16))
+        fail($sformatf("FIFO_DATA read %0d after %0d reloads gives %h, not a result of lane %0d", i, reloads, word,
+                       i % 16));
+    end
+    reg_expect(REG_TRAIN, 32'h0, 32'h0000_FFFF, "after lane 0's waiting result entered the FIFO");
+    reg_expect(REG_FIFO_STATUS, 32'h200, 32'h0000_031F, "after the full FIFO was read out");
+    reg_write(REG_FIFO_STATUS, 32'h200);
+    if (word[31:24] !== measured_under || word[7:0] < 12 || word[7:0] > 116 || word[20] !== 1'b0)
+      fail($sformatf("word %h that waited in lane 0 through %0d reloads is not an acceptable result under load number %0d",
+                     word, reloads, measured_under));
+
+    reg_write(REG_DELAY, word);
+    reg_expect(REG_LANE_ERRORS, 32'h0001_0000, 32'h0001_0000,
+               $sformatf("after lane 0's result that waited in the lane through %0d reloads was written to DELAY", reloads));
+    reg_expect(REG_DELAY, {24'h0, kept[7:0]}, 32'hFF20_00FF,
+               $sformatf("of lane 0 after its result that waited in the lane through %0d reloads was written", reloads));
+    reg_write(REG_LANE_ERRORS, 32'h0001_0000);
+    dma_serve = serve;
+  endtask
+
+  task automatic newer_result();
+    logic [31:0] kept;
+    logic [31:0] older;
+    logic [31:0] newer;
+    reg_read(REG_DELAY, kept);
+    set_latency(0, 34);
+    queue_result(0);
+    reg_read(REG_FIFO_DATA, older);
+    check_result(older);
+    set_latency(0, 44);
+    queue_result(0);
+    reg_read(REG_FIFO_DATA, newer);
+    check_result(newer);
+    if (newer[31:24] !== older[31:24] || newer[15:8] === older[15:8])
+      fail($sformatf("lane 0's results %h and %h are not two latencies under one load", older, newer));
+
+    reg_write(REG_DELAY, older);
+    reg_expect(REG_LANE_ERRORS, 32'h0001_0000, 32'h0001_0000, "after lane 0's older result of one load was written");
+    reg_expect(REG_DELAY, kept, 32'hFF20_00FF, "of lane 0 after its older result of one load was written");
+    reg_write(REG_LANE_ERRORS, 32'h0001_0000);
+    write_delay(0, newer);
+    reg_write(REG_DELAY, older);
+    reg_expect(REG_LANE_ERRORS, 32'h0001_0000, 32'h0001_0000, "after lane 0's older result followed its newer one");
+    reg_expect(REG_DELAY, {newer[31:24], 2'b00, 1'b1, 13'h0, newer[7:0]}, 32'hFF20_00FF,
+               "of lane 0 after its older result followed its newer one");
+    reg_write(REG_LANE_ERRORS, 32'h0001_0000);
+  endtask
+
+  task automatic measure_lanes(logic [15:0] mask);
+    for (int lane = 0; lane < LANES; lane++)
+      if (mask[lane])
+        send_mode[lane] = SEND_TRAIN;
+    expect_results(mask);
+    reg_write(REG_TRAIN, {16'h0, mask});
+    repeat (400) core_step();
+    for (int lane = 0; lane < LANES; lane++)
+      if (mask[lane])
+        send_mode[lane] = SEND_DATA;
+  endtask
+
+  task automatic held_while_next_waits(int group);
+    logic [15:0] lanes = group == 0 ? 16'h00FF : 16'hFF00;
+    logic [31:0] held [LANES];
+    logic [31:0] newer [LANES];
+    logic [31:0] word;
+    bit serve = dma_serve;
+    dma_serve = 1'b0;
+    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, "before results wait behind a full FIFO");
+    reg_write(REG_LANE_ERRORS, 32'hFFFF_0000);
+
+    // each lane of the group has a result read from the FIFO
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane])
+        set_latency(lane, 40);
+    measure_lanes(lanes);
+    for (int i = 0; i < GROUP_LANES; i++) begin
+      reg_read(REG_FIFO_DATA, word);
+      check_result(word);
+      held[word[19:16]] = word;
+    end
+
+    // the other group fills the FIFO, and the group's next results wait in their lanes
+    measure_lanes(~lanes);
+    measure_lanes(~lanes);
+    reg_expect(REG_FIFO_STATUS, 32'd16, 32'h0000_001F, $sformatf("filled by the lanes beside group %0d", group));
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane])
+        set_latency(lane, 50);
+    measure_lanes(lanes);
+    reg_expect(REG_TRAIN, {16'h0, lanes}, 32'h0000_FFFF, $sformatf("with group %0d's next results behind a full FIFO", group));
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane])
+        write_delay(lane, held[lane]);
+    reg_expect(REG_LANE_ERRORS, 32'h0, 32'hFFFF_0000,
+               $sformatf("after group %0d's held results were written while the next ones waited", group));
+
+    // the waiting results enter as the FIFO drains and take the place of the held ones
+    for (int i = 0; i < 16 + GROUP_LANES; i++) begin
+      reg_read(REG_FIFO_DATA, word);
+      check_result(word);
+      if (lanes[word[19:16]])
+        newer[word[19:16]] = word;
+    end
+    reg_expect(REG_TRAIN, 32'h0, 32'h0000_FFFF, $sformatf("after group %0d's waiting results entered the FIFO", group));
+    reg_write(REG_FIFO_STATUS, 32'h200);
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane]) begin
+        if (newer[lane][15:8] === held[lane][15:8])
+          fail($sformatf("lane %0d measured latency %0d twice, so its older result cannot be told apart", lane,
+                         held[lane][15:8]));
+        reg_write(REG_DELAY + 12'(lane), held[lane]);
+      end
+    reg_expect(REG_LANE_ERRORS, {lanes, 16'h0}, 32'hFFFF_0000,
+               $sformatf("after group %0d's older results were written once the newer ones had entered the FIFO", group));
+    reg_write(REG_LANE_ERRORS, 32'hFFFF_0000);
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane])
+        write_delay(lane, newer[lane]);
+    reg_expect(REG_LANE_ERRORS, 32'h0, 32'hFFFF_0000, $sformatf("after group %0d's newer results were written", group));
+    dma_serve = serve;
+  endtask
+
+  task automatic delay_write_own_group(int lane);
+    int partner = lane + GROUP_LANES;
+    logic [31:0] word [2];
+    logic [31:0] read_word;
+    logic [15:0] pair = (16'(1) << lane) | (16'(1) << partner);
+    for (int reloads = 0; load_number[0] != load_number[1] && reloads < 256; reloads++)
+      realign(2'b01);
+    wait_settled();
+
+    // both lanes hold a result of one latency under one load number
+    set_latency(lane, 40);
+    set_latency(partner, 40);
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      measure_lanes(attempt == 0 ? pair : 16'(1) << partner);
+      for (int i = attempt; i < 2; i++) begin
+        reg_read(REG_FIFO_DATA, read_word);
+        check_result(read_word);
+        word[read_word[19:16] == partner] = read_word;
+      end
+      if (word[1][15:8] == word[0][15:8])
+        break;
+      sender_time[partner] = sender_time[partner] + 24'(word[1][15:8]) - 24'(word[0][15:8]);
+    end
+    if (word[1][15:8] !== word[0][15:8] || word[1][31:24] !== word[0][31:24] || word[1][7:0] === word[0][7:0])
+      fail($sformatf("results %h of lane %0d and %h of lane %0d do not share a latency and number with two delays",
+                     word[0], lane, word[1], partner));
+
+    write_delay(partner, word[1]);
+    write_delay(lane, word[0]);
+    reg_expect(REG_DELAY + 12'(partner), {word[1][31:24], 2'b00, 1'b1, 13'h0, word[1][7:0]}, 32'hFF20_00FF,
+               $sformatf("of lane %0d after a delay write to lane %0d", partner, lane));
+    write_delay(partner, word[1]);
+    reg_expect(REG_DELAY + 12'(lane), {word[0][31:24], 2'b00, 1'b1, 13'h0, word[0][7:0]}, 32'hFF20_00FF,
+               $sformatf("of lane %0d after a delay write to lane %0d", lane, partner));
+  endtask
+
   task automatic slip_edges(int count, int slip);
     repeat (count) begin
       rx_slip[0] = slip;
@@ -3726,6 +4154,7 @@
     train(16'h0003);
     held_across_reset();
     caught_by_reset("cfg");
+    fifo_reads_caught("cfg");
     full_seen_reset("cfg");
 
     // core reset with results queued, a burst under way and every slot holding a word of a disabled lane
@@ -3783,6 +4212,7 @@
     for (int slot = 0; slot < LANES; slot++)
       slot_change_until[slot] = 0;
     caught_by_reset("core");
+    fifo_reads_caught("core");
     full_seen_reset("core");
     bring_up(16'hFFFF);
 
@@ -3956,6 +4386,112 @@
     reg_expect(REG_LANE_ENABLE, {16'h0, lane_enable}, 32'hFFFF_FFFF, "after an access dropped by a reset");
   endtask
 
+  // FIFO_DATA read caught by a reset
+
+  task automatic fifo_read_caught(string which, int eighth, bit first, output bit acked_oldest, output bit wrong);
+    // the reset falls 'eighth' eighths of a clk_cfg cycle after the edge that takes the read
+    logic [31:0] data = '0;
+    int acked = 0;
+    int first_edge = -1;
+    string what = $sformatf("a FIFO_DATA read caught by a %s reset %0d/8 cycle after the edge that took it", which, eighth);
+    acked_oldest = 1'b0;
+    wrong = 1'b0;
+
+    // lane 1's result is the oldest
+    for (int lane = 1; lane < 3; lane++)
+      send_mode[lane] = SEND_TRAIN;
+    expect_results(16'h0006);
+    reg_write(REG_TRAIN, 32'h0000_0006);
+    repeat (400) core_step();
+    for (int lane = 1; lane < 3; lane++)
+      send_mode[lane] = SEND_DATA;
+    reg_expect(REG_FIFO_STATUS, 32'd2, 32'h0000_011F, $sformatf("before %s", what));
+
+    while (port_busy || queued_addr.size() > 0)
+      cfg_step();
+    port_busy = 1'b1;
+    cfg_step();
+    cfg_write <= 1'b0;
+    cfg_addr <= REG_FIFO_DATA;
+    cfg_req <= 1'b1;
+    cfg_step();
+    #(0.2 * period_ns + real'(eighth) * cfg_period_ns / 8.0);
+    assert_reset(which);
+    for (int edge_index = 1; edge_index <= 8; edge_index++) begin
+      cfg_step();
+      if (edge_index == 1)
+        cfg_req <= 1'b0;
+      if (cfg_ack === 1'b1 && acked == 0) begin
+        acked = edge_index;
+        data = cfg_rdata;
+      end
+    end
+    if (acked > 2)
+      fail($sformatf("%s: cfg_ack rose at edge %0d after the assertion, not 1 or 2", what, acked));
+    if (acked != 0 && (data[21] !== 1'b1 || data[19:16] !== 4'd1)) begin
+      wrong = 1'b1;
+      if (first)
+        fail($sformatf("%s: acknowledged with %h, not the oldest result word (lane 1)", what, data));
+    end else if (acked != 0) begin
+      acked_oldest = 1'b1;
+      check_result(data);
+    end
+    #(0.2 * period_ns);
+    release_reset(which);
+    if (which == "core") begin
+      for (int lane = 0; lane < LANES; lane++)
+        target[lane] = 8'h0;
+      core_released();
+    end
+    for (int lane = 0; lane < LANES; lane++)
+      pending_results[lane] = 0;
+    port_busy = 1'b0;
+    -> port_kick;
+
+    // the FIFO is empty in the first cycle after the reset
+    fork
+      begin
+        @(request_raised);
+        first_edge = cfg_cycle - cfg_up_edge;
+      end
+      reg_expect(REG_FIFO_DATA, 32'h0, 32'hFFFF_FFFF, $sformatf("in the first cycle after %s", what));
+    join
+    if (first_edge != 1)
+      fail($sformatf("FIFO_DATA read raised %0d clk_cfg cycles after the %s reset ended, not in the first",
+                     first_edge, which));
+    reg_expect(REG_FIFO_STATUS, 32'h100, 32'h0000_031F, $sformatf("after %s", what));
+    reg_write(REG_FIFO_STATUS, 32'h100);
+  endtask
+
+  task automatic fifo_reads_caught(string which);
+    // from the edge that takes the read to five eighths of a cycle after the next edge, and two points past it
+    int oldest = 0;
+    int wrong = 0;
+    int first_wrong = -1;
+    int last_wrong = -1;
+    bit acked_oldest;
+    bit wrong_word;
+    bit serve = dma_serve;
+    dma_serve = 1'b0;
+    for (int eighth = 0; eighth < 16; eighth++) begin
+      fifo_read_caught(which, eighth, wrong == 0, acked_oldest, wrong_word);
+      oldest += acked_oldest;
+      if (wrong_word) begin
+        wrong++;
+        if (first_wrong < 0)
+          first_wrong = eighth;
+        last_wrong = eighth;
+      end
+    end
+    // the first wrong word is reported in full, the rest by count
+    if (wrong > 1)
+      fail($sformatf("FIFO_DATA reads caught by a %s reset %0d/8 to %0d/8 cycle after the edge: %0d of 16 wrong",
+                     which, first_wrong, last_wrong, wrong));
+    note($sformatf("FIFO_DATA reads caught by a %s reset: %0d of 16 acknowledged with the oldest result, %0d with another word",
+                   which, oldest, wrong));
+    dma_serve = serve;
+  endtask
+
   task automatic full_seen_reset(string which);
     // one reset asserts with full seen set and a burst under way, and FIFO_STATUS is read in the first cycle after it
     int first_edge = -1;
