--- a/model/kanoite_model.py
+++ b/model/kanoite_model.py
@@ -23,6 +23,7 @@
 PENDING_ROWS = 6
 SPINE_SKID = 4
 WINDOW = 5
+WEIGHT_ADDRESS = 0x601
 
 # Faults of the protocol models' must-fail runs, put into the model so that a
 # protocol case can be seen to tell the faulty design from the correct one.
@@ -106,6 +107,17 @@
 
 
 @dataclass
+class Share:
+    dest: int
+    on: int
+    weights: tuple = ()
+    ahead: int = 0
+    head_link: int = 0
+    head: int = 0
+    reach: int = 0
+
+
+@dataclass
 class End:
     pass
 
@@ -141,7 +153,7 @@
     __slots__ = ("id", "kind", "dest", "seed", "tag", "beats", "accept_n", "accept_e",
                  "accept_g", "load", "issue", "due", "rank1", "row", "reach", "first_try",
                  "decide", "grant", "link", "halve", "fate", "seq", "start_e",
-                 "start_n", "ready", "deliver_n", "cmds", "offer_n")
+                 "start_n", "ready", "deliver_n", "cmds", "offer_n", "weights", "ahead", "after")
 
     def __init__(self, number, kind, dest, seed, tag=0, beats=()):
         self.id = number
@@ -161,6 +173,9 @@
         self.start_e = self.start_n = self.ready = self.deliver_n = None
         self.cmds = []
         self.offer_n = None
+        self.weights = None
+        self.ahead = ()
+        self.after = None
 
 
 def is_range_drop(dest):
@@ -223,6 +238,7 @@
         self.credit_sampled = None
         self.overflow = [0] * PLANES
         self.hold_limit = HOLD_LIMIT
+        self.weights = [0] * LINKS
         self.drops = {"range": 0, "reach": 0, "hold": 0}
         self.fifo = deque()
         self.causes = {}
@@ -246,6 +262,8 @@
             return 0
         if local == 0x600:
             return self.overflow[plane]
+        if WEIGHT_ADDRESS <= local < WEIGHT_ADDRESS + 4:
+            return self.weights[4 * plane + local - WEIGHT_ADDRESS]
         if 0x610 <= local < 0x614:
             return self.credit[4 * plane + local - 0x610]
         if 0x620 <= local < 0x624:
@@ -264,6 +282,8 @@
             self.reach[local] = value
         elif local == 0x600:
             self.overflow[plane] = 0
+        elif WEIGHT_ADDRESS <= local < WEIGHT_ADDRESS + 4:
+            self.weights[4 * plane + local - WEIGHT_ADDRESS] = data & 3
         elif 0x800 <= local:
             dest, link = divmod(local - 0x800, 4)
             if dest < DEST_ENTRIES:
@@ -458,6 +478,7 @@
         cell.issue = e
         cell.due = self.moves + 5
         cell.seq = self.seqn.get(cell.dest, 0)
+        cell.weights = tuple(self.weights)
         self.seqn[cell.dest] = (cell.seq + 1) & 0xFFFF
         self.snapshots.setdefault(e + 3, []).append(cell)
         self.rankq.append(cell)
@@ -519,6 +540,7 @@
 
         # rank counts, then the eligible link of the lowest
         counted = [x for x in ahead if not (self.fault == "direct_term" and x is self.previous)]
+        cell.ahead = tuple((x.link, x.weights[x.link]) for x in counted)
         rank = list(cell.row)
         for x in counted:
             rank[x.link] += CELL_BYTES
@@ -575,7 +597,8 @@
         if cell.halve:
             for link in range(LINKS):
                 row[link] >>= 1
-        row[cell.link] = (row[cell.link] + CELL_BYTES) & 0xFFFF
+        row[cell.link] = (row[cell.link] + (CELL_BYTES << cell.weights[cell.link])) & 0xFFFF
+        cell.after = row[cell.link]
         before[dest] = list(self.row(dest))
         self.counts[dest] = row
         if self.fault != "pending_forward":
@@ -873,7 +896,7 @@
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
@@ -9,9 +9,10 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from kanoite_model import (BASE, CONFIG_DEST, DEST_ENTRIES, FAULTS, LINK_CLEAR_EDGE, LINKS,  # noqa: E402
-                           RECEIVER_ACTIONS, Cell, Config, Drain, End, Mark, Measure, Receiver,
-                           Reset, Response, Stall, Timing, TimingError, Wait, resolutions, simulate)
+from kanoite_model import (BASE, CELL_BYTES, CONFIG_DEST, DEST_ENTRIES, FAULTS, LINK_CLEAR_EDGE,  # noqa: E402
+                           LINKS, QUEUE_ROWS, RECEIVER_ACTIONS, WEIGHT_ADDRESS, WINDOW, Cell, Config,
+                           Drain, End, Mark, Measure, Receiver, Reset, Response, Share, Stall, Timing,
+                           TimingError, Wait, resolutions, simulate)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -19,7 +20,7 @@
 MAGIC = 0x5350520
 
 OPCODES = {Cell: 1, Config: 2, Wait: 3, Drain: 4, Receiver: 5, Response: 6, Reset: 7,
-           Stall: 8, Mark: 9, Measure: 10, End: 15}
+           Stall: 8, Mark: 9, Measure: 10, Share: 11, End: 15}
 
 
 # register addresses and commands
@@ -1057,10 +1058,450 @@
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
+    stream(c, hand, 72, {9: 1, 2: 0, 14: 0}, 400, gap=4)
+    stream(c, hand, 73, {6: 1, 1: 0, 8: 0, 11: 0, 15: 0}, 720, gap=1)
+
+
+# streams of one destination over weighted links
+
+# The halve margin of the specification: a row count of 32,767, eight cells in flight
+# ahead at 512 bytes and the cell's own 512 bytes.
+MARGIN = 0x7FFF + 9 * (CELL_BYTES << 3)
+
+
+def drained(weights, gap):
+    """A link sends one cell in 8 cycles and takes 2^-w / sum(2^-w) of the cells, so one
+    cell every gap + 1 cycles is drained when 8 * 2^-wmin <= (gap + 1) * sum(2^-w)."""
+    least = min(weights.values())
+    return 8 << (3 - least) <= (gap + 1) * sum(1 << (3 - w) for w in weights.values())
+
+
+def tolerance(weights, ahead):
+    """Spread of cells x 2^w over the links, from equal counts, in 64-byte units."""
+    return max(((ahead + 1) << w) - ahead for w in weights.values())
+
+
+def stream(c, hand, dest, weights, count, gap, head=None):
+    """Cells of one destination over links of the given weights, at one every gap + 1
+    cycles. A burst shorter than a queue, or a stream that the links drain, leaves every
+    queue a free row, so each cell takes the link of the least rank count. head gives a
+    link and the 64-byte units by which it starts above the others."""
+    if count > QUEUE_ROWS and not drained(weights, gap):
+        raise SystemExit("destination %d: one cell in %d cycles outruns links %s" % (dest, gap + 1, weights))
+    ahead = min(WINDOW // (gap + 1), count - 1)
+    head_link, head_units = head or (0, 0)
+    chosen = sorted(weights)
+    c.config([wr(weight_address(link), weights.get(link, 0)) for link in range(LINKS)])
+    c.set_reach(dest, links(*chosen))
+    if head:
+        c.config([wr(count_address(dest, head_link), head_units * CELL_BYTES)])
+    c.drain(8)
+    c.ops.append(Share(dest, 1, tuple(weights.get(link, 0) for link in range(LINKS)), ahead, head_link,
+                       head_units))
+    c.cells([dest] * count, gap)
+    c.drain(40)
+    c.ops.append(Share(dest, 0, reach=links(*chosen)))
+    c.read_counts(dest, chosen)
+    hand.append(lambda result: stream_rule(result, dest, weights, ahead, head_link, head_units, gap))
+
+
+def stream_rule(result, dest, weights, ahead, head_link, head_units, gap):
+    """Each cell against the undercount of the interface, then the spread of the stream."""
+    cells = [cell for cell in result.cells if cell.dest == dest]
+    units = {link: 0 for link in weights}
+    if head_units:
+        units[head_link] = head_units
+    most = 0
+    largest_under = 0
+    largest_excess = 0
+    for cell in cells:
+        if cell.decide != cell.first_try:
+            return "cell %d of destination %d held, so the stream outruns its links" % (cell.id, dest)
+        if cell.halve or cell.link not in weights:
+            return "cell %d of destination %d halves or leaves its links" % (cell.id, dest)
+
+        # the count with every earlier grant, from the row and the cells in flight ahead
+        counts = {}
+        under = {}
+        for link in weights:
+            taken = [w for x, w in cell.ahead if x == link]
+            counts[link] = cell.row[link] + sum(CELL_BYTES << w for w in taken)
+            under[link] = sum((CELL_BYTES << w) - CELL_BYTES for w in taken)
+            if counts[link] != units[link] * CELL_BYTES:
+                return "cell %d: row and cells ahead give %d bytes on link %d, the earlier grants %d" % (
+                    cell.id, counts[link], link, units[link] * CELL_BYTES)
+        excess = counts[cell.link] - min(counts.values())
+        if excess > under[cell.link]:
+            return "cell %d takes link %d %d bytes above the least, its undercount is %d" % (
+                cell.id, cell.link, excess, under[cell.link])
+        most = max(most, len(cell.ahead))
+        largest_under = max(largest_under, max(under.values()))
+        largest_excess = max(largest_excess, excess)
+        units[cell.link] += 1 << weights[cell.link]
+        if cell.after != units[cell.link] * CELL_BYTES:
+            return "cell %d leaves %d bytes on link %d, the grants add up to %d" % (
+                cell.id, cell.after, cell.link, units[cell.link] * CELL_BYTES)
+
+    if most != ahead:
+        return "destination %d has up to %d cells in flight ahead, the stream is built for %d" % (dest, most, ahead)
+    spread = max(units.values()) - min(units.values())
+    if spread > tolerance(weights, ahead):
+        return "destination %d spreads by %d units of 64 bytes, the tolerance is %d" % (
+            dest, spread, tolerance(weights, ahead))
+    shares = " ".join("%d:%d:%d" % (link, weights[link], sum(1 for cell in cells if cell.link == link))
+                      for link in sorted(weights))
+    print("    destination %d: %d cells, one in %d cycles, up to %d ahead, link:weight:cells %s, spread %d of %d, "
+          "largest undercount %d, largest excess %d" % (dest, len(cells), gap + 1, most, shares, spread,
+                                                         tolerance(weights, ahead), largest_under, largest_excess),
+          flush=True)
+    return None
+
+
+def weights_streams(c, hand):
+    weights_start(c)
+
+    # two links, weight 3 beside weight 0
+    stream(c, hand, 84, {3: 0, 12: 3}, 300, gap=7)
+
+    # four links, one of each weight
+    stream(c, hand, 85, {1: 2, 6: 0, 10: 3, 15: 1}, 400, gap=4)
+
+    # sixteen links, four of each weight
+    stream(c, hand, 86, {link: (link + link // 4) % 4 for link in range(LINKS)}, 600, gap=1)
+
+    # sixteen links at one cell a cycle, which needs eight of them at weight 0
+    line_rate = [0, 1, 0, 2, 0, 3, 0, 1, 0, 2, 0, 0, 1, 0, 3, 2]
+    stream(c, hand, 87, dict(enumerate(line_rate)), 800, gap=0)
+
+
+def weights_bursts(c, hand):
+    weights_start(c)
+
+    # weight 3 beside weight 0 at equal counts: six back-to-back cells alternate
+    stream(c, hand, 88, {2: 3, 9: 0}, 6, gap=0)
+
+    # Link 2, 4 or 7 at weight w and a weight-0 link 320 bytes above it. The weighted link
+    # ranks lowest for six cells in a row, so the sixth has five cells in flight ahead on
+    # it and takes it 5 x ((64 << w) - 64) bytes above the other.
+    for dest, (low, high, weight) in zip((89, 90, 91), ((2, 9, 3), (4, 13, 2), (7, 8, 1))):
+        stream(c, hand, dest, {low: weight, high: 0}, 12, gap=0, head=(high, 5))
+
+
+def weights_margin(c, hand):
+    weights_start(c)
+    set_weights(c, {6: 3})
+    c.set_reach(80, links(6))
+
+    # six back-to-back cells from 32,767: the sixth has five cells in flight ahead
+    c.set_counts(80, [0x7FFF if link == 6 else 0 for link in range(LINKS)])
+    c.drain(8)
+    c.cells([80] * 6)
+    c.drain(40)
+    peak = 0x7FFF + 6 * (CELL_BYTES << 3)
+    hand_reads(c, hand, [(count_address(80, 6), peak)])
+    hand.append(lambda result: margin(result, 80, peak))
+
+    # The same behind a hold. The queue of link 6 is full, so the first cell holds with the
+    # five behind it issued. Six more follow the release while the queue is still nearly
+    # full, so they are issued one for each freed row.
+    c.drain(16)
+    c.receiver(links(6), "buffer", 0)
+    c.receiver(links(6), "stop")
+    c.reset(8)
+    set_weights(c, {6: 3})
+    c.set_reaches({81: links(6), 82: links(6)})
+    c.set_counts(82, [0x7FFF if link == 6 else 0 for link in range(LINKS)])
+    c.drain(8)
+    c.cells([81] * QUEUE_ROWS)
+    c.drain(16)
+    c.cells([82] * 6)
+    c.wait(10)
+    c.stall(30)
+    c.receiver(links(6), "pulses", QUEUE_ROWS + 16)
+    c.cells([82] * 6)
+    c.drain(64)
+    hand_reads(c, hand, [(count_address(82, 6), (peak >> 1) + 6 * (CELL_BYTES << 3))])
+    hand.append(lambda result: margin(result, 82, peak))
+
+
+def margin(result, dest, peak):
+    cells = [cell for cell in result.cells if cell.dest == dest]
+    most = max(len(cell.ahead) for cell in cells)
+    largest = max(cell.after for cell in cells)
+    held = sum(1 for cell in cells if cell.decide != cell.first_try)
+    if most != WINDOW or largest != peak or largest > MARGIN:
+        return "destination %d: %d cells in flight ahead at most and a largest count of %d, expected %d and %d" % (
+            dest, most, largest, WINDOW, peak)
+    print("    destination %d: %d cells, %d held, up to %d in flight ahead, largest count %d of the %d of the margin"
+          % (dest, len(cells), held, most, largest, MARGIN), flush=True)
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
+    "halve": [weights_each, weights_halve, weights_margin, weights_bursts, weights_streams],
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
@@ -1150,6 +1591,12 @@
             words.append(code | op.late << 16 | op.length)
         elif isinstance(op, Measure):
             words.append(code | op.on)
+        elif isinstance(op, Share) and op.on:
+            packed = sum(weight << 2 * link for link, weight in enumerate(op.weights))
+            words.append(code | op.head << 52 | op.ahead << 48 | packed << 16 | op.head_link << 12
+                         | op.dest << 4 | 1)
+        elif isinstance(op, Share):
+            words.append(code | op.reach << 16 | op.dest << 4)
         else:
             words.append(code)
     return words
