--- a/model/kanoite_model.py
+++ b/model/kanoite_model.py
@@ -23,6 +23,7 @@
 PENDING_ROWS = 6
 SPINE_SKID = 4
 WINDOW = 5
+WEIGHT_ADDRESS = 0x601
 
 # Faults of the protocol models' must-fail runs, put into the model so that a
 # protocol case can be seen to tell the faulty design from the correct one.
@@ -106,6 +107,16 @@
 
 
 @dataclass
+class Share:
+    dest: int
+    on: int
+    link: int = 0
+    weight: int = 0
+    others: int = 0
+    slack: int = 0
+
+
+@dataclass
 class End:
     pass
 
@@ -141,7 +152,7 @@
     __slots__ = ("id", "kind", "dest", "seed", "tag", "beats", "accept_n", "accept_e",
                  "accept_g", "load", "issue", "due", "rank1", "row", "reach", "first_try",
                  "decide", "grant", "link", "halve", "fate", "seq", "start_e",
-                 "start_n", "ready", "deliver_n", "cmds", "offer_n")
+                 "start_n", "ready", "deliver_n", "cmds", "offer_n", "weights")
 
     def __init__(self, number, kind, dest, seed, tag=0, beats=()):
         self.id = number
@@ -161,6 +172,7 @@
         self.start_e = self.start_n = self.ready = self.deliver_n = None
         self.cmds = []
         self.offer_n = None
+        self.weights = None
 
 
 def is_range_drop(dest):
@@ -223,6 +235,7 @@
         self.credit_sampled = None
         self.overflow = [0] * PLANES
         self.hold_limit = HOLD_LIMIT
+        self.weights = [0] * LINKS
         self.drops = {"range": 0, "reach": 0, "hold": 0}
         self.fifo = deque()
         self.causes = {}
@@ -246,6 +259,8 @@
             return 0
         if local == 0x600:
             return self.overflow[plane]
+        if WEIGHT_ADDRESS <= local < WEIGHT_ADDRESS + 4:
+            return self.weights[4 * plane + local - WEIGHT_ADDRESS]
         if 0x610 <= local < 0x614:
             return self.credit[4 * plane + local - 0x610]
         if 0x620 <= local < 0x624:
@@ -264,6 +279,8 @@
             self.reach[local] = value
         elif local == 0x600:
             self.overflow[plane] = 0
+        elif WEIGHT_ADDRESS <= local < WEIGHT_ADDRESS + 4:
+            self.weights[4 * plane + local - WEIGHT_ADDRESS] = data & 3
         elif 0x800 <= local:
             dest, link = divmod(local - 0x800, 4)
             if dest < DEST_ENTRIES:
@@ -458,6 +475,7 @@
         cell.issue = e
         cell.due = self.moves + 5
         cell.seq = self.seqn.get(cell.dest, 0)
+        cell.weights = tuple(self.weights)
         self.seqn[cell.dest] = (cell.seq + 1) & 0xFFFF
         self.snapshots.setdefault(e + 3, []).append(cell)
         self.rankq.append(cell)
@@ -575,7 +593,7 @@
         if cell.halve:
             for link in range(LINKS):
                 row[link] >>= 1
-        row[cell.link] = (row[cell.link] + CELL_BYTES) & 0xFFFF
+        row[cell.link] = (row[cell.link] + (CELL_BYTES << cell.weights[cell.link])) & 0xFFFF
         before[dest] = list(self.row(dest))
         self.counts[dest] = row
         if self.fault != "pending_forward":
@@ -873,7 +891,7 @@
                     rst_level = 1
                     opi += 1
                     op_state = None
-            elif isinstance(op, Mark):
+            elif isinstance(op, (Mark, Share)):
                 opi += 1
             elif isinstance(op, Measure):
                 if op.on:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,8 +10,9 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from kanoite_model import (BASE, CONFIG_DEST, DEST_ENTRIES, FAULTS, LINK_CLEAR_EDGE, LINKS,  # noqa: E402
-                           RECEIVER_ACTIONS, Cell, Config, Drain, End, Mark, Measure, Receiver,
-                           Reset, Response, Stall, Timing, TimingError, Wait, resolutions, simulate)
+                           RECEIVER_ACTIONS, WEIGHT_ADDRESS, Cell, Config, Drain, End, Mark, Measure,
+                           Receiver, Reset, Response, Share, Stall, Timing, TimingError, Wait,
+                           resolutions, simulate)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -19,7 +20,7 @@
 MAGIC = 0x5350520
 
 OPCODES = {Cell: 1, Config: 2, Wait: 3, Drain: 4, Receiver: 5, Response: 6, Reset: 7,
-           Stall: 8, Mark: 9, Measure: 10, End: 15}
+           Stall: 8, Mark: 9, Measure: 10, Share: 11, End: 15}
 
 
 # register addresses and commands
@@ -1057,10 +1058,309 @@
 }
 
 
+# link weights of the ECO build
+
+def weight_address(link, broadcast=False):
+    local = WEIGHT_ADDRESS + link % 4
+    return every(local) if broadcast else plane(link // 4, local)
+
+
+def set_weights(c, weights, gap=0):
+    c.config([wr(weight_address(link), weight) for link, weight in weights.items()], gap)
+
+
+def command_count(c):
+    return sum(1 for op in c.ops if isinstance(op, Config) for beat in op.beats if beat >> 63 & 1)
+
+
+def hand_config(c, hand, commands, values):
+    """Commands whose read data follows from the weight rule alone (None where it does not).
+    The check runs on the model before the case is written, so a model that breaks the
+    rule stops the generator."""
+    first = command_count(c)
+    c.config(commands)
+
+    def check(result):
+        for index, (command, value) in enumerate(zip(commands, values), first):
+            word = result.responses[index]
+            address = command >> 32 & 0xFFFF
+            if word >> 32 & 0xFFFF != address:
+                return "response %d is for %#06x, expected %#06x" % (index, word >> 32 & 0xFFFF, address)
+            if value is not None and word & 0xFFFF != value:
+                return "read of %#06x gives %#x, the rule gives %#x" % (address, word & 0xFFFF, value)
+        return None
+
+    hand.append(check)
+
+
+def hand_reads(c, hand, reads):
+    hand_config(c, hand, [rd(address) for address, _ in reads], [value for _, value in reads])
+
+
+def weights_start(c):
+    c.drain(16)
+    c.response(1)
+    c.receiver(0xFFFF, "resume")
+    c.receiver(0xFFFF, "buffer", 8)
+    c.reset(8)
+
+
+def weights_each(c, hand):
+    weights_start(c)
+
+    # every plane holds all four weights, each at another link
+    weights = {link: (link + 3 * (link // 4)) % 4 for link in range(LINKS)}
+    set_weights(c, weights)
+    c.set_reaches({40 + link: links(link) for link in range(LINKS)})
+    c.drain(8)
+
+    # spaced cells read the macro, back-to-back cells take the forward
+    for link in range(LINKS):
+        c.cells([40 + link] * 3, gap=8)
+    c.cells([40 + link for link in range(LINKS) for _ in range(5)])
+    c.cells([40 + link for _ in range(4) for link in range(LINKS)])
+    c.drain(40)
+    hand_reads(c, hand, [(count_address(40 + link, link), 12 << (6 + weights[link]))
+                         for link in range(LINKS)])
+    hand_reads(c, hand, [(count_address(40, link), 0) for link in range(1, LINKS)])
+
+    # the four weights of plane 1 on one destination, so the choice follows the weighted counts
+    c.set_reach(56, 0x00F0)
+    c.drain(8)
+    c.cells([56] * 30, gap=6)
+    c.drain(40)
+    c.read_counts(56, range(4, 8))
+
+
+def weights_halve(c, hand):
+    weights_start(c)
+    c.config([wr(weight_address(link, broadcast=True), 3) for link in range(4)])
+
+    # one link at weight 3 from 32,767: the seventh cell halves, the five behind it do not
+    others = [0x1000 + 0x111 * link for link in range(LINKS)]
+    c.set_reach(70, links(6))
+    c.set_counts(70, [0x7FFF if link == 6 else others[link] for link in range(LINKS)])
+    c.drain(8)
+    c.cells([70] * 12)
+    c.drain(40)
+    peak = 0x7FFF + 6 * 512
+    hand_reads(c, hand, [(count_address(70, link), (peak >> 1) + 6 * 512 if link == 6 else others[link] >> 1)
+                         for link in range(LINKS)])
+    hand.append(lambda result: halves(result, 70, 1))
+
+    # every link at weight 3, all counts just below 32,768
+    c.set_counts(71, [0x7FC0] * LINKS)
+    c.drain(8)
+    c.cells([71] * 40)
+    c.drain(40)
+    c.read_counts(71)
+    hand.append(lambda result: halves(result, 71, 1))
+
+
+def halves(result, dest, expected):
+    found = sum(1 for cell in result.cells if cell.dest == dest and cell.halve)
+    if found != expected:
+        return "%d cells to destination %d carry a halve, expected %d" % (found, dest, expected)
+    return None
+
+
+def weights_share(c, hand):
+    weights_start(c)
+    share_stream(c, hand, 72, 9, [2, 14], 400, gap=4)
+    share_stream(c, hand, 73, 6, [1, 8, 11, 15], 720, gap=1)
+
+
+def share_stream(c, hand, dest, weighted, others, count, gap):
+    """A stream that the links drain, so every link stays eligible. The spine ranks a cell
+    in flight ahead at 64 bytes, which undercounts the weight-1 link by 64 bytes for each,
+    so the counts stay within 128 bytes plus 64 for each cell in flight ahead."""
+    # a cell is in flight ahead when it was issued within the five cycles before
+    ahead = 5 // (gap + 1)
+    slack = 2 + ahead
+    c.set_reach(dest, links(weighted, *others))
+    set_weights(c, {weighted: 1})
+    c.drain(8)
+    c.ops.append(Share(dest, 1))
+    c.cells([dest] * count, gap)
+    c.drain(40)
+    c.ops.append(Share(dest, 0, weighted, 1, links(*others), slack))
+    c.read_counts(dest, [weighted] + others)
+    set_weights(c, {weighted: 0})
+    hand.append(lambda result: share_bound(result, dest, weighted, others, slack))
+
+
+def share_bound(result, dest, weighted, others, slack):
+    stream = [cell for cell in result.cells if cell.dest == dest]
+    taken = {link: sum(1 for cell in stream if cell.link == link) for link in [weighted] + others}
+    held = sum(1 for cell in stream if cell.decide != cell.first_try)
+    if held:
+        return "%d cells of destination %d held, so the stream outruns its links" % (held, dest)
+    if sum(taken.values()) != len(stream):
+        return "cells of destination %d left its links" % dest
+    shares = [2 * taken[weighted]] + [taken[o] for o in others]
+    if max(shares) - min(shares) > slack:
+        return "destination %d takes %d cells on link %d at weight 1 and %s on links %s, more than %d apart" % (
+            dest, taken[weighted], weighted, shares[1:], others, slack)
+    return None
+
+
+def weights_registers(c, hand):
+    weights_start(c)
+    table = range(WEIGHT_ADDRESS, WEIGHT_ADDRESS + 4)
+    spare = range(WEIGHT_ADDRESS + 4, 0x610)
+
+    # reset values, by plane and by broadcast
+    hand_reads(c, hand, [(weight_address(link), 0) for link in range(LINKS)])
+    hand_reads(c, hand, [(every(local), 0) for local in table] + [(every(local), 0) for local in spare])
+
+    # writes by plane with bits 15 to 2 set, then the OR of each broadcast read
+    weights = {link: (link + 2 * (link // 4)) % 4 for link in range(LINKS)}
+    high = [0xFFFC, 0x5554, 0xAAA8, 0x8000]
+    c.config([wr(weight_address(link), high[link % 4] | weights[link]) for link in range(LINKS)])
+    hand_reads(c, hand, [(weight_address(link), weights[link]) for link in range(LINKS)])
+    hand_reads(c, hand, [(every(WEIGHT_ADDRESS + l), or_of(weights, l)) for l in range(4)])
+
+    # a broadcast write, then one plane written alone
+    c.config([wr(every(WEIGHT_ADDRESS + 2), 0xFFFE), wr(plane(1, WEIGHT_ADDRESS + 2), 0x0001)])
+    weights.update({4 * p + 2: 1 if p == 1 else 2 for p in range(4)})
+    hand_reads(c, hand, [(weight_address(4 * p + 2), weights[4 * p + 2]) for p in range(4)]
+               + [(every(WEIGHT_ADDRESS + 2), 3)])
+
+    # writes to the spare words and to every address one bit away from a weight
+    neighbours = sorted({local ^ 1 << bit for local in table for bit in range(12)} - set(table))
+    c.config([wr(every(local), 0xFFFF) for local in list(spare) + neighbours])
+    hand_reads(c, hand, [(weight_address(link), weights[link]) for link in range(LINKS)])
+    hand_reads(c, hand, [(plane(p, local), 0) for p in range(4) for local in spare])
+    c.config([rd(every(local)) for local in neighbours])
+
+    # counts of one link of each weight, then every weight back to 0
+    c.set_reaches({60 + p: links(4 * p + p) for p in range(4)})
+    c.drain(8)
+    c.cells([60, 61, 62, 63] * 4)
+    c.drain(40)
+    hand_reads(c, hand, [(count_address(60 + p, 5 * p), 4 << (6 + weights[5 * p])) for p in range(4)])
+    c.config([wr(weight_address(link, broadcast=True), 0) for link in range(4)])
+
+
+def or_of(weights, local):
+    value = 0
+    for p in range(4):
+        value |= weights[4 * p + local]
+    return value
+
+
+def weights_in_flight(c, hand):
+    weights_start(c)
+    c.set_reaches({74: links(5), 75: links(12), 76: links(6)})
+    c.drain(8)
+
+    # Back-to-back streams around each write. The configuration cell waits for every
+    # earlier write-back, and the first cell behind it lands in the skid.
+    total = 0
+    weight = 0
+    for new in [2, 3, 1, 0]:
+        c.cells([74] * 8)
+        total += 8 << (6 + weight)
+        set_weights(c, {5: new})
+        weight = new
+    c.cells([74] * 8)
+    total += 8 << (6 + weight)
+
+    # the old and the new weight in one configuration cell, a cell to another link behind it
+    c.cells([75] * 6)
+    hand_config(c, hand, [rd(weight_address(12)), wr(weight_address(12), 2), rd(weight_address(12))], [0, 0, 2])
+    c.cells([75, 74] * 3)
+    total += 3 << 6
+    c.drain(40)
+    hand_reads(c, hand, [(count_address(74, 5), total), (count_address(75, 12), (6 << 6) + (3 << 8))])
+
+    # a cell held on the full queue of link 6 when the write arrives uses the old weight
+    c.drain(16)
+    c.receiver(links(6), "buffer", 0)
+    c.receiver(links(6), "stop")
+    c.reset(8)
+    c.set_reach(76, links(6))
+    c.drain(8)
+    c.cells([76] * 33)
+    set_weights(c, {6: 3})
+    c.wait(10)
+    c.stall(30)
+    c.receiver(links(6), "pulses", 40)
+    c.cells([76] * 2)
+    c.drain(64)
+    hand_reads(c, hand, [(count_address(76, 6), (33 << 6) + (2 << 9))])
+    c.receiver(links(6), "resume")
+    c.receiver(links(6), "buffer", 8)
+
+
+def weights_reset(c, hand):
+    weights_start(c)
+    c.config([wr(weight_address(link, broadcast=True), 3) for link in range(4)])
+    c.set_reaches({77: links(3), 78: links(10, 13)})
+
+    # reset with cells in the pipeline and on the links, then read every weight at once
+    c.cells([77, 78] * 30 + [c.rng.randrange(DEST_ENTRIES) for _ in range(20)])
+    c.reset(8)
+    hand_reads(c, hand, [(every(WEIGHT_ADDRESS + l), 0) for l in range(4)])
+    c.cells([77] * 6)
+    c.drain(40)
+    hand_reads(c, hand, [(count_address(77, link), 64 if link < 6 else 0) for link in range(LINKS)])
+
+    # the same with the synchronizer's extra cycle, the first cell after the walk a configuration cell
+    set_weights(c, {link: link % 4 for link in range(LINKS)})
+    c.set_reach(79, links(7))
+    c.cells([79] * 24 + [c.rng.randrange(DEST_ENTRIES) for _ in range(30)])
+    c.reset(12, late=1)
+    hand_reads(c, hand, [(weight_address(link), 0) for link in range(7)])
+    hand_reads(c, hand, [(weight_address(link), 0) for link in range(7, LINKS)])
+    c.set_reach(79, links(7))
+    c.drain(8)
+    c.cells([79] * 4)
+    c.drain(40)
+    hand_reads(c, hand, [(count_address(79, 7), 4 << 6)])
+
+
+# Parts of the link-weight change, played after the frozen parts of a run. The sign-off
+# command takes twelve runs at most, so the parts join existing runs, each from its own reset.
+WEIGHT_PARTS = {
+    "rank": [weights_share],
+    "halve": [weights_each, weights_halve],
+    "config": [weights_registers, weights_in_flight],
+    "reset": [weights_reset],
+}
+
+
+def with_weights(case):
+    parts = WEIGHT_PARTS.get(case.name, [])
+    if not parts:
+        return case
+    # reopen the case before its End
+    case.ops.pop()
+    for part in parts:
+        # check the rule in the model on the part alone, from its own reset
+        probe = Case(case.name, 0)
+        hand = []
+        part(probe, hand)
+        probe.end()
+        try:
+            result = simulate(probe.ops, BASE, probe.watchdog)
+        except TimingError as error:
+            raise SystemExit("%s: %s under the base timing: %s" % (case.name, part.__name__, error))
+        faults = [fault for fault in (check(result) for check in hand) if fault]
+        if faults:
+            raise SystemExit("%s: %s breaks the weight rule: %s" % (case.name, part.__name__, faults[0]))
+        print("%-10s %s: %d checks of the weight rule met" % (case.name, part.__name__, len(hand)), flush=True)
+        case.mark()
+        part(case, [])
+    case.end()
+    return case
+
+
 def all_cases():
-    return [case_workload(), case_rank(), case_halve(), case_hold(), case_drops(),
-            case_config(), case_credits(), case_reset(), case_random(1), case_random(2),
-            case_random(3), case_protocol()]
+    cases = [case_workload(), case_rank(), case_halve(), case_hold(), case_drops(),
+             case_config(), case_credits(), case_reset(), case_random(1), case_random(2),
+             case_random(3), case_protocol()]
+    return [with_weights(case) for case in cases]
 
 
 # merging the resolutions
@@ -1150,6 +1450,9 @@
             words.append(code | op.late << 16 | op.length)
         elif isinstance(op, Measure):
             words.append(code | op.on)
+        elif isinstance(op, Share):
+            words.append(code | op.slack << 48 | op.others << 32 | op.weight << 20 | op.link << 16
+                         | op.dest << 4 | op.on)
         else:
             words.append(code)
     return words
