--- a/model/link_sync_model.py
+++ b/model/link_sync_model.py
@@ -204,6 +204,46 @@
     return sequence
 
 
+# FIFO_STATUS
+
+FIFO_DEPTH = 16
+EMPTY_READ_BIT = 8
+FULL_SEEN_BIT = 9
+
+
+def full_seen_next(full_seen, entries, write_data=None, reset=False):
+    """Bit 9 after a clk_cfg edge, from the cycle that it ends. A full FIFO sets it, also against a clearing write."""
+    if reset:
+        return 0
+    cleared = write_data is not None and (write_data >> FULL_SEEN_BIT) & 1
+    return int(entries == FIFO_DEPTH or (full_seen and not cleared))
+
+
+def empty_read_next(empty_read, entries, data_read=False, write_data=None, reset=False):
+    """Bit 8 after a clk_cfg edge. A FIFO_DATA read with no entry sets it, also against a clearing write."""
+    if reset:
+        return 0
+    cleared = write_data is not None and (write_data >> EMPTY_READ_BIT) & 1
+    return int((data_read and entries == 0) or (empty_read and not cleared))
+
+
+class FifoStatus:
+    """Sticky bits of FIFO_STATUS, one clk_cfg cycle at a time."""
+
+    def __init__(self):
+        self.empty_read = 0
+        self.full_seen = 0
+
+    def read(self, entries):
+        """A read in a cycle that holds entries gives the sticky bits from before that cycle."""
+        return (entries & 0x1F) | self.empty_read << EMPTY_READ_BIT | self.full_seen << FULL_SEEN_BIT
+
+    def edge(self, entries, data_read=False, write_data=None, reset=False):
+        """The edge that ends a cycle holding entries, with that cycle's FIFO_DATA read or FIFO_STATUS write."""
+        self.empty_read = empty_read_next(self.empty_read, entries, data_read, write_data, reset)
+        self.full_seen = full_seen_next(self.full_seen, entries, write_data, reset)
+
+
 # step barrier
 
 ERROR_COMMAND = 1 << 16
