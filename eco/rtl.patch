--- a/rtl/lane_reader.sv
+++ b/rtl/lane_reader.sv
@@ -77,7 +77,8 @@
     end
   end
 
-  assign read_word = {4'b0000, crc_bit, flags, data};
+  // slot status: bit 60 live, bit 61 window miss
+  assign read_word = {2'b00, window_error, word_good, crc_bit, flags, data};
   assign crc_error = crc_bit && word_good;
 
 endmodule
--- a/rtl/steering_crossbar.sv
+++ b/rtl/steering_crossbar.sv
@@ -16,16 +16,18 @@
 
   for (genvar slot = 0; slot < LANES; slot++) begin : slots
     logic [SELECT_WIDTH-1:0] source;
-    logic [59:0]             source_word;
+    logic [61:0]             source_word;
     logic                    slot_enable;
     logic                    slot_clock;
     logic [56:0]             slot_data;
     logic [2:0]              slot_flags;
+    logic [1:0]              slot_status;
     logic [56:0]             east_bits;
     logic [2:0]              east_flags;
+    logic [1:0]              east_status;
 
     assign source      = select[SELECT_WIDTH*slot +: SELECT_WIDTH];
-    assign source_word = read_word[64*source +: 60];
+    assign source_word = read_word[64*source +: 62];
     assign slot_enable = lane_enable[source];
 
     // slot register, data bits gated by the enable of the lane that feeds it
@@ -53,6 +55,15 @@
       end
     end
 
+    // live and window miss, masked like the flags
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        slot_status <= '0;
+      end else begin
+        slot_status <= source_word[61:60] & {2{slot_enable}};
+      end
+    end
+
     assign slot_arrive[slot] = slot_flags[1];
     assign slot_parity[slot] = slot_flags[2];
 
@@ -67,7 +78,15 @@
       end
     end
 
-    assign east_data[64*slot +: 64] = {4'd0, east_bits[56], east_flags, east_bits[55:0]};
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        east_status <= '0;
+      end else begin
+        east_status <= slot_status;
+      end
+    end
+
+    assign east_data[64*slot +: 64] = {2'd0, east_status, east_bits[56], east_flags, east_bits[55:0]};
     assign east_valid[slot]         = east_flags[0];
   end
 
