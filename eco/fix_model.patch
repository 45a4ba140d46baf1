--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1461,12 +1461,52 @@
     hand_reads(c, hand, [(count_address(79, 7), 4 << 6)])
 
 
+# answers of the plane map
+
+def spare_errors(c, hand):
+    """Both ends of every plane register range and the spare addresses beside them, each
+    read, written and read again by broadcast. The error bits are checked against the
+    interface's map, written out here apart from the model."""
+    weights_start(c)
+    edges = [(0, 0), (DEST_ENTRIES - 1, 0), (DEST_ENTRIES, 1), (0x5FF, 1), (0x600, 0), (0x604, 0),
+             (0x605, 1), (0x60F, 1), (0x610, 0), (0x613, 0), (0x614, 1), (0x61F, 1), (0x620, 0),
+             (0x623, 0), (0x624, 1), (0x7FF, 1), (0x800, 0), (0x7FF + 4 * DEST_ENTRIES, 0),
+             (0x800 + 4 * DEST_ENTRIES, 1), (0xFFF, 1)]
+
+    # a spare write of all ones must leave it reading 0, a register write keeps its reset value
+    commands = []
+    for index, (local, error) in enumerate(edges):
+        number = index % 4
+        value = 0xFFFF if error else 0xF if local < DEST_ENTRIES else 0
+        stable = error or local < 0x610 or local >= 0x800
+        read = 0 if error else value if stable else None
+        first = command_count(c) + len(commands)
+        commands += [rd(plane(number, local)), wr(plane(number, local), value), rd(every(local)),
+                     wr(every(local), value)]
+        hand.append(lambda result, first=first, local=local, error=error, read=read:
+                    spare_answers(result, first, local, error, [read, 0, read, 0]))
+    c.config(commands)
+
+
+def spare_answers(result, first, local, error, reads):
+    for index, read in enumerate(reads, first):
+        word = result.responses[index]
+        if word >> 32 & 0xFFF != local:
+            return "response %d is for %#06x, expected local address %#05x" % (index, word >> 32 & 0xFFFF, local)
+        if word >> 61 & 1 != error:
+            return "response %d to %#06x has error bit %d, the map gives %d" % (
+                index, word >> 32 & 0xFFFF, word >> 61 & 1, error)
+        if read is not None and word & 0xFFFF != read:
+            return "response %d to %#06x reads %#x, expected %#x" % (index, word >> 32 & 0xFFFF, word & 0xFFFF, read)
+    return None
+
+
 # Parts of the link-weight change, played after the frozen parts of a run. The sign-off
 # command takes twelve runs at most, so the parts join existing runs, each from its own reset.
 WEIGHT_PARTS = {
     "rank": [weights_share],
     "halve": [weights_each, weights_halve, weights_margin, weights_bursts, weights_streams],
-    "config": [weights_registers, weights_in_flight],
+    "config": [weights_registers, weights_in_flight, spare_errors],
     "reset": [weights_reset],
 }
 
@@ -1489,8 +1529,8 @@
             raise SystemExit("%s: %s under the base timing: %s" % (case.name, part.__name__, error))
         faults = [fault for fault in (check(result) for check in hand) if fault]
         if faults:
-            raise SystemExit("%s: %s breaks the weight rule: %s" % (case.name, part.__name__, faults[0]))
-        print("%-10s %s: %d checks of the weight rule met" % (case.name, part.__name__, len(hand)), flush=True)
+            raise SystemExit("%s: %s breaks its rule: %s" % (case.name, part.__name__, faults[0]))
+        print("%-10s %s: %d checks of its rule met" % (case.name, part.__name__, len(hand)), flush=True)
         case.mark()
         part(case, [])
     case.end()
--- a/model/kanoite_model.py
+++ b/model/kanoite_model.py
@@ -178,6 +178,12 @@
         self.after = None
 
 
+def plane_register(local):
+    """Whether a plane local address holds a register of the link-weight build."""
+    return (local < DEST_ENTRIES or 0x600 <= local < WEIGHT_ADDRESS + 4 or 0x610 <= local < 0x614
+            or 0x620 <= local < 0x624 or 0x800 <= local < 0x800 + 4 * DEST_ENTRIES)
+
+
 def is_range_drop(dest):
     return DEST_ENTRIES <= dest < CONFIG_DEST
 
@@ -306,14 +312,15 @@
             return value, 0
         local = address & 0xFFF
         planes = range(PLANES) if address & 0x4000 else [address >> 12 & 3]
+        error = 0 if plane_register(local) else 1
         if write:
             for plane in planes:
                 self.plane_write(plane, local, data)
-            return 0, 0
+            return 0, error
         value = 0
         for plane in planes:
             value |= self.plane_read(plane, local)
-        return value, 0
+        return value, error
 
     # one rising edge
 
