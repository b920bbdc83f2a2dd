--- a/model/epp_model.py
+++ b/model/epp_model.py
@@ -29,2 +29,4 @@
 ACTION_SHIFT_PROBE = 5
+ACTION_RING_RESET_PULSE = 6
+ACTION_RING_RESET_STOPPED = 7
 
@@ -577,6 +579,11 @@
         self.result = None
 
 
+def ring_periods(count):
+    """chclk cycles in count ring periods, at the chclk period in force when called."""
+    return count * RING_PERIOD_CYCLES
+
+
 class Timing:
     """Where the block's internal timing is only bounded, the model takes one value.
 
@@ -718,7 +725,7 @@
         elif event.action == ACTION_SHIFT_PROBE:
             count = event.argument
             self.shadow = ([0] * count + self.shadow)[:self.bytes_count]
-        elif event.action == ACTION_RING_RESET:
+        elif event.action in (ACTION_RING_RESET, ACTION_RING_RESET_PULSE, ACTION_RING_RESET_STOPPED):
             self.shadow = [0] * self.bytes_count
 
     def _deskew(self, t, beat):
