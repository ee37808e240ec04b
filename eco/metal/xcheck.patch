--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -180,6 +180,8 @@
     access(1'b0, 12'h000, 32'h0);
     access(1'b0, 12'h006, 32'h0);
     access(1'b0, 12'h060, 32'h0);
+    access(1'b0, 12'h061, 32'h0);
+    access(1'b1, 12'h061, 32'h0000_0300);
     access(1'b1, 12'h100, 32'h0001_0000);
     access(1'b1, 12'h014, 32'h0);
     access(1'b1, 12'h010, 32'h1);
