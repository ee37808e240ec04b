--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -182,6 +182,9 @@
     access(1'b0, 12'h060, 32'h0);
     access(1'b0, 12'h061, 32'h0);
     access(1'b1, 12'h061, 32'h0000_0300);
+    access(1'b1, 12'h050, 32'h0100_0032);
+    access(1'b0, 12'h050, 32'h0);
+    access(1'b0, 12'h007, 32'h0);
     access(1'b1, 12'h100, 32'h0001_0000);
     access(1'b1, 12'h014, 32'h0);
     access(1'b1, 12'h010, 32'h1);
