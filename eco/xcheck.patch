--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -124,8 +124,9 @@
       if ($isunknown(scan_out))
         report($sformatf("scan_out %b", scan_out));
       for (int slot = 0; slot < LANES; slot++)
-        if ($isunknown(east_data[64*slot+56 +: 3]))
-          report($sformatf("slot %0d flags %b", slot, east_data[64*slot+56 +: 3]));
+        if ($isunknown(east_data[64*slot+56 +: 3]) || $isunknown(east_data[64*slot+60 +: 2]))
+          report($sformatf("slot %0d flags %b status %b", slot, east_data[64*slot+56 +: 3],
+                           east_data[64*slot+60 +: 2]));
     end
   end
 
