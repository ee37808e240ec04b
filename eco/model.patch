--- a/model/link_sync_model.py
+++ b/model/link_sync_model.py
@@ -106,12 +106,56 @@
     return delay - offset - lag
 
 
+# slot status
+
+LIVE_BIT = 60
+WINDOW_MISS_BIT = 61
+
+
+def slot_status(enabled, aligned, read_in_window):
+    """Live and window miss of a slot, from the lane that feeds it."""
+    running = bool(enabled and aligned)
+    return int(running and read_in_window), int(running and not read_in_window)
+
+
+def slot_fields(stored, enabled, aligned, read_in_window):
+    """Header of a slot word from the stored form of the word read; None where the specification leaves it open.
+
+    The flags pass exactly when live is high. Data and crc error are only known for a live slot."""
+    live, window_miss = slot_status(enabled, aligned, read_in_window)
+    return {
+        "data": stored["data"] if live else None,
+        "valid": stored["valid"] if live else 0,
+        "arrive": stored["arrive"] if live else 0,
+        "parity": stored["parity"] if live else 0,
+        "crc_error": stored["crc_error"] if live else None,
+        "live": live,
+        "window_miss": window_miss,
+    }
+
+
+def slot_word(fields, data=0, crc_error=0):
+    """east_data word of one slot; data and crc_error fill the fields left open."""
+    word = fields["data"] if fields["data"] is not None else data & ((1 << 56) - 1)
+    word |= fields["valid"] << 56 | fields["arrive"] << 57 | fields["parity"] << 58
+    word |= (fields["crc_error"] if fields["crc_error"] is not None else crc_error) << 59
+    word |= fields["live"] << LIVE_BIT | fields["window_miss"] << WINDOW_MISS_BIT
+    return word
+
+
 # crossbar
 
 def crossbar(lane_words, select):
     return [lane_words[select[slot]] for slot in range(LANES)]
 
 
+def slot_statuses(select, enable, aligned, in_window_mask):
+    """Live and window miss of every slot; enable, aligned and in_window_mask hold one bit per lane."""
+    lanes = [slot_status((enable >> lane) & 1, (aligned >> lane) & 1, (in_window_mask >> lane) & 1)
+             for lane in range(LANES)]
+    return crossbar(lanes, select)
+
+
 # DMA requests
 
 def dma_requests(length, burst):
