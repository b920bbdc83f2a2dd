--- a/model/epp_model.py
+++ b/model/epp_model.py
@@ -212,16 +212,23 @@
 # codeword arithmetic
 
 class TrackWord:
-    """One lane's 256 bits as they left the formatter."""
+    """One lane's 256 bits as they left the formatter.
 
-    def __init__(self, samples, hard, rel):
+    before, partner_before: the hard decisions of bits 254 and 255 of the previous codeword
+    on this lane and on the partner lane, where this lane's residual counts them as bits -2
+    and -1, else None.
+    """
+
+    def __init__(self, samples, hard, rel, before=None, partner_before=None):
         assert len(samples) == len(hard) == len(rel) == CODEWORD_BITS
         self.samples = tuple(samples)
         self.hard = tuple(hard)
         self.rel = tuple(rel)
+        self.before = tuple(before) if before is not None else None
+        self.partner_before = tuple(partner_before) if partner_before is not None else None
 
     def key(self):
-        return (self.samples, self.hard, self.rel)
+        return (self.samples, self.hard, self.rel, self.before, self.partner_before)
 
 
 class Candidate:
@@ -265,15 +272,20 @@
         self.beats = {}
 
 
+def _decisions(before, hard):
+    """d[-2] .. d[255] at list index i + 2; bits before the codeword that do not count are 0."""
+    levels = [2 * bit - 1 for bit in before] if before is not None else [0, 0]
+    return levels + [2 * bit - 1 for bit in hard]
+
+
 def _residual(word, other, h, g):
-    d = [2 * bit - 1 for bit in word.hard]
-    d_other = [2 * bit - 1 for bit in other.hard] if other is not None else [0] * CODEWORD_BITS
+    d = _decisions(word.before, word.hard)
+    d_other = _decisions(word.partner_before, other.hard) if other is not None else [0] * (CODEWORD_BITS + 2)
     residual = []
     for i in range(CODEWORD_BITS):
         reconstruction = 0
         for k in range(3):
-            if i - k >= 0:
-                reconstruction += h[k] * d[i - k] + g[k] * d_other[i - k]
+            reconstruction += h[k] * d[i - k + 2] + g[k] * d_other[i - k + 2]
         residual.append(sat(word.samples[i] - reconstruction, 8))
     return residual
 
@@ -560,6 +572,7 @@
         self.beats = []
         self.partner = None
         self.completion_cycle = None
+        self.before = None
         self.config = None
         self.result = None
 
@@ -610,6 +623,7 @@
         self.delay_active = [0, 0]
         self.lines = [deque(maxlen=MAX_DELAY + 1), deque(maxlen=MAX_DELAY + 1)]
         self.fill = [0, 0]
+        self.ended = [None, None]
         self._unlock()
 
     def _unlock(self):
@@ -751,6 +765,11 @@
                 if beat.first:
                     word = LaneCodeword(t, slot, cycle, self.current)
                     word.config = self.banks[self.current]
+                    # the previous codeword's last two bits count only if its beat 63 left
+                    # in the accepted cycle just before this beat 0
+                    previous = self.ended[t]
+                    if previous is not None and previous.completion_cycle == cycle - 1:
+                        word.before = previous.beats[-1].hard[2:4]
                     self.lane_words[t] = word
                     started.append(word)
                 else:
@@ -770,6 +789,7 @@
             if word is not None and len(word.beats) == CODEWORD_BEATS:
                 word.completion_cycle = cycle
                 self.lane_words[t] = None
+                self.ended[t] = word
                 done.append(word)
         for word in done:
             if word.partner is not None and word.lane == 1:
@@ -788,7 +808,8 @@
                 samples.extend(beat.samples)
                 hard.extend(beat.hard)
                 rel.extend(beat.rel)
-            words[w.lane] = TrackWord(samples, hard, rel)
+            partner_before = w.partner.before if w.partner is not None else None
+            words[w.lane] = TrackWord(samples, hard, rel, w.before, partner_before)
         decision = decide_codeword(words, word.config)
         for w in group:
             w.result = decision
