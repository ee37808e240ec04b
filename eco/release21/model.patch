--- a/model/link_sync_model.py
+++ b/model/link_sync_model.py
@@ -84,12 +84,42 @@
     return word
 
 
-def delay_write_accepted(word, load_number):
+def delay_write_accepted(word, load_number, held_latency):
+    """held_latency is that of the lane's result taken under the current load, None while the lane holds none."""
     delay = word & 0xFF
-    return ((word >> 24) & 0xFF) == (load_number & 0xFF) and not (word >> 20) & 1 \
+    return held_latency is not None and ((word >> 8) & 0xFF) == held_latency \
+        and ((word >> 24) & 0xFF) == (load_number & 0xFF) and not (word >> 20) & 1 \
         and DELAY_MIN <= delay <= DELAY_MAX
 
 
+class HeldResult:
+    """The result of one lane that a DELAY write must carry, on the core side.
+
+    A reload clears it, and a result that was still waiting in the lane at a reload never becomes it,
+    whatever its load number, because the number wraps after 256 reloads."""
+
+    def __init__(self):
+        self.latency = None
+        self.waited = False
+
+    def reload(self, result_waiting=False):
+        self.latency = None
+        self.waited = self.waited or result_waiting
+
+    def reset(self):
+        self.latency = None
+        self.waited = False
+
+    def take(self, latency, number, load_number):
+        """The queue takes the lane's result (latency and load number) while the group's number is load_number."""
+        current = (number & 0xFF) == (load_number & 0xFF) and not self.waited
+        self.latency = min(latency, 255) if current else None
+        self.waited = False
+
+    def accepts(self, word, load_number):
+        return delay_write_accepted(word, load_number, self.latency)
+
+
 def exit_time(sender_time, target):
     """local_time of the cycle in which the word is on east_data."""
     return (sender_time + target + READ_PIPELINE) & TIME_MASK
@@ -204,6 +234,61 @@
     return sequence
 
 
+def dma_request_next(request, words_left, entries, burst, clear=False, read_in_flight=False,
+                     control_write=False, reset=False):
+    """Request after a clk_cfg edge, from the cycle that it ends; request is the one high in that cycle, or None.
+
+    A FIFO_DATA read is counted two edges after the edge that samples it, and no request is raised in
+    the two cycles between, in which the read is taken or performed but not yet counted."""
+    if reset or control_write:
+        return None
+    if request is not None:
+        return None if clear else request
+    if clear or read_in_flight:
+        return None
+    if words_left > burst and entries >= burst:
+        return REQUEST_BURST
+    if 2 <= words_left <= burst and entries >= 1:
+        return REQUEST_SINGLE
+    if words_left == 1 and entries >= 1:
+        return REQUEST_LAST
+    return None
+
+
+class DmaReadSide:
+    """Words left, FIFO entries and the request, one clk_cfg edge at a time."""
+
+    READ_LATENCY = 2
+
+    def __init__(self, length, burst, entries=0):
+        self.words_left = length
+        self.burst = burst
+        self.entries = entries
+        self.request = None
+        self.reads = []
+        self.words_read = 0
+        self.empty_reads = 0
+
+    def edge(self, read=False, clear=False, pushes=0):
+        """One edge, which samples a FIFO_DATA read and dma_clr; pushes enter the read side's count at it."""
+        self.request = dma_request_next(self.request, self.words_left, self.entries, self.burst, clear,
+                                        read_in_flight=bool(self.reads))
+        self.reads = [age + 1 for age in self.reads]
+        for _ in range(self.reads.count(self.READ_LATENCY)):
+            if self.entries == 0:
+                self.empty_reads += 1
+                continue
+            self.entries -= 1
+            self.words_read += 1
+            if self.words_left > 0:
+                self.words_left -= 1
+        self.reads = [age for age in self.reads if age < self.READ_LATENCY]
+        if read:
+            self.reads.append(0)
+        self.entries += pushes
+        return self.request
+
+
 # FIFO_STATUS
 
 FIFO_DEPTH = 16
