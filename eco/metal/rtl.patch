--- a/rtl/latency_queue.sv
+++ b/rtl/latency_queue.sv
@@ -58,6 +58,8 @@
   logic             write_status;
   logic             write_control;
   logic             read_empty;
+  logic             full_now;
+  logic             full_seen;
   logic [1:0]       burst_code;
   logic [4:0]       burst_words;
   logic [11:0]      words_left;
@@ -183,15 +185,18 @@
 
   // register access, bit 21 of a result word is always one and bits 23:22 zero
   assign oldest        = entry[read_pointer[3:0]];
-  assign unused_wdata  = ^{local_wdata[31:28], local_wdata[15:9], local_wdata[7:2]};
+  assign unused_wdata  = ^{local_wdata[31:28], local_wdata[15:10], local_wdata[7:2]};
   assign read_data     = local_access && !local_write && (local_address == 4'h0);
   assign write_status  = local_access && local_write && (local_address == 4'h1);
   assign write_control = local_access && local_write && (local_address == 4'h2);
 
+  // 16 entries exactly when the gray pointers differ in their two top bits alone
+  assign full_now = (write_gray_seen ^ read_pointer_gray) == 5'b11000;
+
   always_comb begin
     case (local_address)
       4'h0:    local_rdata = empty ? '0 : {oldest[28:21], 2'b00, 1'b1, oldest[20:0]};
-      4'h1:    local_rdata = {23'd0, read_empty, 3'd0, entries};
+      4'h1:    local_rdata = {22'd0, full_seen, read_empty, 3'd0, entries};
       4'h2:    local_rdata = {(words_left != '0), 3'd0, words_left, 14'd0, burst_code};
       default: local_rdata = '0;
     endcase
@@ -217,6 +222,17 @@
     end
   end
 
+  // a full cycle wins over a clear in the same cycle
+  always_ff @(posedge clk_cfg) begin
+    if (rst_cfg) begin
+      full_seen <= 1'b0;
+    end else if (full_now) begin
+      full_seen <= 1'b1;
+    end else if (write_status && local_wdata[9]) begin
+      full_seen <= 1'b0;
+    end
+  end
+
   // transfer control
   always_ff @(posedge clk_cfg) begin
     if (rst_cfg) begin
