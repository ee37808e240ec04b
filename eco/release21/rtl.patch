--- a/rtl/lane_group.sv
+++ b/rtl/lane_group.sv
@@ -48,7 +48,10 @@
   logic [7:0]            settle_count;
 
   logic                  write_accept;
-  logic [14:0]           unused_fields;
+  logic [6:0]            unused_fields;
+  logic [LANE_COUNT-1:0] measurement_held;
+  logic [LANE_COUNT-1:0] measurement_match;
+  logic [LANE_COUNT-1:0] reload_waited;
 
   logic [LANE_COUNT-1:0] train_new;
   logic [LANE_COUNT-1:0] train_queue;
@@ -155,13 +158,14 @@
   assign write_accept = delay_write
                      && !rst_core_group
                      && !ask
+                     && measurement_match[delay_write_lane]
                      && (delay_write_data[31:24] == load_number)
                      && !delay_write_data[20]
                      && (delay_write_data[7:0] >= 8'd12)
                      && (delay_write_data[7:0] <= 8'd116);
 
   // result fields not checked
-  assign unused_fields = {delay_write_data[23:21], delay_write_data[19:8]};
+  assign unused_fields = {delay_write_data[23:21], delay_write_data[19:16]};
 
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
@@ -293,7 +297,34 @@
     logic [6:0]  read_address;
     logic [59:0] read_data;
     logic        select;
+    logic [7:0]  held_latency;
 
+    // latest result taken from the lane
+    always_ff @(posedge clk_core) begin
+      if (result_take[lane]) begin
+        held_latency <= result_latency[8*lane +: 8];
+      end
+    end
+
+    // a result still waiting in the lane at a reload was measured before it, whatever its number says
+    always_ff @(posedge clk_core) begin
+      if (rst_core_group || result_take[lane]) begin
+        reload_waited[lane] <= 1'b0;
+      end else if (ask && result_ready[lane]) begin
+        reload_waited[lane] <= 1'b1;
+      end
+    end
+
+    // held while no reload has come since a result of the current load was taken
+    always_ff @(posedge clk_core) begin
+      if (rst_core_group || ask) begin
+        measurement_held[lane] <= 1'b0;
+      end else if (result_take[lane]) begin
+        measurement_held[lane] <= (result_number[8*lane +: 8] == load_number) && !reload_waited[lane];
+      end
+    end
+
+    assign measurement_match[lane] = measurement_held[lane] && (held_latency == delay_write_data[15:8]);
     assign select = write_accept && (delay_write_lane == INDEX_WIDTH'(lane));
 
     always_ff @(posedge clk_core) begin
--- a/rtl/latency_queue.sv
+++ b/rtl/latency_queue.sv
@@ -13,6 +13,7 @@
   input  logic               clk_cfg,
   input  logic               rst_cfg,
   input  logic               local_access,
+  input  logic               data_read_taken,
   input  logic               local_write,
   input  logic [3:0]         local_address,
   input  logic [31:0]        local_wdata,
@@ -55,6 +56,7 @@
   logic [4:0]       entries;
   logic             empty;
   logic             read_data;
+  logic             read_in_flight;
   logic             write_status;
   logic             write_control;
   logic             read_empty;
@@ -134,17 +136,14 @@
 
     clock_gate gate (
       .clk        (clk_core),
-      .enable     ((word_valid && (write_pointer[3:0] == 4'(index))) || rst_core_cfg),
+      .enable     (word_valid && (write_pointer[3:0] == 4'(index))),
       .test_enable(scan_mode),
       .gated_clk  (entry_clock)
     );
 
+    // no reset: a read on clk_cfg can still take the entry at the two edges before its own reset acts
     always_ff @(posedge entry_clock) begin
-      if (rst_core_cfg) begin
-        stored <= '0;
-      end else begin
-        stored <= word;
-      end
+      stored <= word;
     end
 
     assign entry[index] = stored;
@@ -261,6 +260,9 @@
   assign raise_single = (words_left > 12'd1) && (words_left <= 12'(burst_words)) && !empty;
   assign raise_last   = (words_left == 12'd1) && !empty;
 
+  // none is raised while a FIFO_DATA read is taken and not yet counted
+  assign read_in_flight = data_read_taken || read_data;
+
   always_ff @(posedge clk_cfg) begin
     if (rst_cfg || write_control) begin
       dma_breq  <= 1'b0;
@@ -270,7 +272,7 @@
       dma_breq  <= dma_breq && !dma_clr;
       dma_sreq  <= dma_sreq && !dma_clr;
       dma_lsreq <= dma_lsreq && !dma_clr;
-    end else if (!dma_clr) begin
+    end else if (!dma_clr && !read_in_flight) begin
       dma_breq  <= raise_burst;
       dma_sreq  <= raise_single;
       dma_lsreq <= raise_last;
--- a/rtl/link_sync.sv
+++ b/rtl/link_sync.sv
@@ -56,6 +56,7 @@
   logic                      time_load;
 
   logic                      local_access;
+  logic                      data_read_taken;
   logic                      local_write;
   logic [3:0]                local_address;
   logic [31:0]               local_wdata;
@@ -195,6 +196,7 @@
     .local_address (local_address),
     .local_wdata   (local_wdata),
     .local_rdata   (local_rdata),
+    .data_read_taken(data_read_taken),
     .clk_core      (clk_core),
     .rst_core_cfg  (rst_core_cfg),
     .access        (access),
@@ -405,6 +407,7 @@
     .clk_cfg       (clk_cfg),
     .rst_cfg       (rst_cfg),
     .local_access  (local_access),
+    .data_read_taken(data_read_taken),
     .local_write   (local_write),
     .local_address (local_address),
     .local_wdata   (local_wdata),
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -13,6 +13,7 @@
   output logic [3:0]  local_address,
   output logic [31:0] local_wdata,
   input  logic [31:0] local_rdata,
+  output logic        data_read_taken,
 
   input  logic        clk_core,
   input  logic        rst_core_cfg,
@@ -65,6 +66,10 @@
   assign take       = !rst_cfg && (port_state == PORT_IDLE) && armed && request_pin && !acknowledge_seen;
   assign take_local = (cfg_addr[11:4] == 8'h06);
 
+  // a FIFO_DATA read is counted two edges after the one that samples it, so the queue raises no
+  // request from its count until then
+  assign data_read_taken = take && take_local && !cfg_write && (cfg_addr[3:0] == 4'h0);
+
   // cfg side
   always_ff @(posedge clk_cfg) begin
     if (rst_cfg) begin
