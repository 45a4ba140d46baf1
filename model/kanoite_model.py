# Kanoite-SPR reference model

from collections import deque
from dataclasses import dataclass, field
import random

DEST_ENTRIES = 256
CONFIG_DEST = 1023
QUEUE_ROWS = 32
CREDIT_MAX = 63
HOLD_LIMIT = 1024
CELL_BYTES = 64
LINKS = 16
PLANES = 4
IDENT = 0x4B53
FIFO_WORDS = 8
READY_EDGE = 134
CREDIT_EDGE = 5
RECEIVER_START = 6
SLOT_PHASE = 7
RSP_CLEAR_EDGE = 2
LINK_CLEAR_EDGE = 3
PENDING_ROWS = 6
SPINE_SKID = 4
WINDOW = 5

# Faults of the protocol models' must-fail runs, put into the model so that a
# protocol case can be seen to tell the faulty design from the correct one.
FAULTS = {
    "write_forward": "a row formed at the edge of a write-back misses it",
    "saved_forward": "a macro read that meets a write-back returns the old row",
    "pending_forward": "a write-back does not update the rows waiting in the FIFO",
    "fifo_five": "the pending-row FIFO has five entries and drops a push when full",
    "skid_three": "the spine skid has three entries and drops a row when full",
    "window_four": "a cell sees only the newest four cells in flight ahead",
    "credit_late": "a credit pulse is counted from edge 6 instead of edge 5",
    "stale_free": "rank stage 2 reads the free-row counts of one edge before",
    "direct_term": "a cell misses the link of the cell directly ahead",
    "direct_halve": "a cell misses the halve of the cell directly ahead",
    "halve_suppress": "a halve is sent whatever the cells in flight ahead carry",
    "freed_at_write": "a cell in flight ahead is forgotten once it has written back",
    "late_window": "the cells in flight ahead are recorded one edge late",
    "ties_high": "ties of rank counts go to the higher link",
}


# stimulus operations

@dataclass
class Cell:
    dest: int
    seed: int
    gap: int = 0


@dataclass
class Config:
    beats: list
    tag: int
    seed: int
    gap: int = 0


@dataclass
class Wait:
    cycles: int


@dataclass
class Drain:
    quiet: int


@dataclass
class Receiver:
    links: int
    action: str
    value: int = 0


@dataclass
class Response:
    mode: int
    seed: int = 1


@dataclass
class Reset:
    length: int
    late: int = 0


@dataclass
class Stall:
    cycles: int


@dataclass
class Mark:
    number: int


@dataclass
class Measure:
    on: int


@dataclass
class End:
    pass


RECEIVER_ACTIONS = {"stop": 0, "resume": 1, "buffer": 2, "pulses": 3, "at": 4, "start": 5, "level": 6}


@dataclass
class Timing:
    """One resolution of the cycles that the interface leaves open."""
    fall: int = 0          # in_ready falls this many edges after the cause
    rise: int = 0          # extra edges before in_ready rises again
    skid_rise: int = 0     # skid cells allowed while in_ready is 1
    range_slot: int = 1    # a range drop occupies the ingress register for one edge
    free_lag: int = 8      # start edge to the edge whose decision sees the freed row
    credit_lag: int = 1    # credits counted after edge s - credit_lag serve a start at s
    cfg_start: int = 1     # last write-back to the first command
    cfg_spine: int = 1     # spine register access, 0 for a response pushed at the access edge
    cfg_plane: int = 4     # plane register access
    cfg_absent: int = 0    # edges an absent command beat takes
    cfg_end: int = 1       # last beat to the ingress register freeing
    rsp_lag: int = 1       # push edge to rsp_valid

    def key(self):
        return tuple(self.__dict__.values())


class TimingError(Exception):
    """The stimulus is not valid under this resolution (a bench rule broke)."""


class CellState:
    __slots__ = ("id", "kind", "dest", "seed", "tag", "beats", "accept_n", "accept_e",
                 "accept_g", "load", "issue", "due", "rank1", "row", "reach", "first_try",
                 "decide", "grant", "link", "halve", "fate", "seq", "start_e",
                 "start_n", "ready", "deliver_n", "cmds", "offer_n")

    def __init__(self, number, kind, dest, seed, tag=0, beats=()):
        self.id = number
        self.kind = kind
        self.dest = dest
        self.seed = seed
        self.tag = tag
        self.beats = beats
        self.accept_n = self.accept_e = self.accept_g = None
        self.load = self.issue = self.due = self.rank1 = self.row = None
        self.reach = 0
        self.first_try = self.decide = self.grant = None
        self.link = None
        self.halve = False
        self.fate = None
        self.seq = None
        self.start_e = self.start_n = self.ready = self.deliver_n = None
        self.cmds = []
        self.offer_n = None


def is_range_drop(dest):
    return DEST_ENTRIES <= dest < CONFIG_DEST


def config_commands(beats):
    cmds = []
    for index, word in enumerate(beats):
        if word >> 63 & 1:
            cmds.append((index + 1, word >> 62 & 1, word >> 32 & 0xFFFF, word & 0xFFFF))
    return cmds


def sat16(value):
    return min(value, 0xFFFF)


class Design:
    """The ports of kanoite_spr, edge by edge, as the interface describes them."""

    def __init__(self, timing, fault=None):
        if fault is not None and fault not in FAULTS:
            raise ValueError("unknown fault %s" % fault)
        self.t = timing
        self.fault = fault
        self.clear()
        self.reset_edges = 0
        self.held = None

    def clear(self):
        self.e = 0
        self.in_ready = 0
        self.skid = deque()
        self.ing = None
        self.ing_loaded = 0
        self.cfg = None
        self.rankq = deque()
        self.recent = {}
        self.writebacks = deque()
        self.pending = deque()
        self.stream = deque()
        self.written = {}
        self.holding = False
        self.moves = 0
        self.free_seen = [QUEUE_ROWS] * LINKS
        self.queue_writes = deque()
        self.snapshots = {}
        self.counts = {}
        self.reach = {}
        self.seqn = {}
        self.free = [QUEUE_ROWS] * LINKS
        self.returns = deque()
        self.occupancy = [0] * LINKS
        self.occupancy_out = deque()
        self.queue = [deque() for _ in range(LINKS)]
        self.busy_until = [0] * LINKS
        self.credit = [0] * LINKS
        self.credit_recent = [deque() for _ in range(LINKS)]
        self.credit_sampled = None
        self.overflow = [0] * PLANES
        self.hold_limit = HOLD_LIMIT
        self.drops = {"range": 0, "reach": 0, "hold": 0}
        self.fifo = deque()
        self.causes = {}
        self.last_effect = 0
        self.previous = None
        self.current = [None] * LINKS
        self.rsp_valid = 0

    # register file

    def row(self, dest):
        return self.counts.setdefault(dest, [0] * LINKS)

    def reach_of(self, dest):
        return self.reach.get(dest, 0xFFFF)

    def plane_read(self, plane, local):
        if local < 0x600:
            if local < DEST_ENTRIES:
                return self.reach_of(local) >> (4 * plane) & 0xF
            return 0
        if local == 0x600:
            return self.overflow[plane]
        if 0x610 <= local < 0x614:
            return self.credit[4 * plane + local - 0x610]
        if 0x620 <= local < 0x624:
            return self.occupancy[4 * plane + local - 0x620]
        if 0x800 <= local:
            dest, link = divmod(local - 0x800, 4)
            if dest < DEST_ENTRIES:
                return self.row(dest)[4 * plane + link]
        return 0

    def plane_write(self, plane, local, data):
        if local < DEST_ENTRIES:
            value = self.reach_of(local)
            value &= ~(0xF << (4 * plane))
            value |= (data & 0xF) << (4 * plane)
            self.reach[local] = value
        elif local == 0x600:
            self.overflow[plane] = 0
        elif 0x800 <= local:
            dest, link = divmod(local - 0x800, 4)
            if dest < DEST_ENTRIES:
                self.row(dest)[4 * plane + link] = data & 0xFFFF

    def access(self, write, address, data):
        """Returns (read data, error)."""
        if address & 0x8000:
            local = address & 0x7FFF
            if local > 5:
                return 0, 1
            if write:
                if local == 1:
                    self.hold_limit = data & 0xFFFF
                elif local in (2, 3, 4):
                    self.drops[("range", "reach", "hold")[local - 2]] = 0
                return 0, 0
            value = (IDENT, self.hold_limit, self.drops["range"], self.drops["reach"],
                     self.drops["hold"], DEST_ENTRIES)[local]
            return value, 0
        local = address & 0xFFF
        planes = range(PLANES) if address & 0x4000 else [address >> 12 & 3]
        if write:
            for plane in planes:
                self.plane_write(plane, local, data)
            return 0, 0
        value = 0
        for plane in planes:
            value |= self.plane_read(plane, local)
        return value, 0

    # one rising edge

    def cause(self, edge):
        return self.causes.get(edge, (False, 0))[0]

    def skid_at(self, edge):
        return self.causes.get(edge, (False, 0))[1]

    def edge(self, rst_sample, in_valid, cell, rsp_ready, credits, tag_edge):
        t = self.t
        # outputs keep their last value until reset reaches their registers
        if not rst_sample:
            if self.reset_edges == 0:
                self.held = self.outputs()
            self.reset_edges += 1
            self.clear()
            return
        self.reset_edges = 0
        self.held = None
        self.e += 1
        e = self.e
        xfer = in_valid and self.in_ready

        # response pop
        if self.rsp_valid and rsp_ready:
            self.fifo.popleft()

        # credit pulses sampled one edge ago
        if self.credit_sampled is not None:
            bits, sample_edge = self.credit_sampled
            first = CREDIT_EDGE + (self.fault == "credit_late")
            if sample_edge >= first:
                for link in range(LINKS):
                    if bits >> link & 1:
                        if self.credit[link] < CREDIT_MAX:
                            self.credit[link] += 1
                            self.credit_recent[link].append(e)
                        else:
                            plane = link // 4
                            self.overflow[plane] = sat16(self.overflow[plane] + 1)
        self.credit_sampled = (credits, e)

        # queue rows returned
        while self.returns and self.returns[0][0] <= e:
            self.free[self.returns.popleft()[1]] += 1
        while self.occupancy_out and self.occupancy_out[0][0] <= e:
            self.occupancy[self.occupancy_out.popleft()[1]] -= 1

        # free-row counts as a stale rank stage would see them
        stale = self.free_seen
        self.free_seen = list(self.free)

        # rank stage 2
        stall = False
        if self.rankq and self.rankq[0].rank1 is not None and self.rankq[0].rank1 < e:
            stall = self.rank(self.rankq[0], e, stale)
        self.holding = stall

        # the stages up to rank stage 1 move only on edges without a hold, so an empty
        # stage stays empty through a hold and the cell behind it does not close up
        if not stall:
            self.moves += 1
            for waiting in self.rankq:
                if waiting.rank1 is None and waiting.due == self.moves:
                    waiting.rank1 = e

        # ingress register
        if self.ing is not None and self.ing_loaded < e:
            kind = self.ing.kind
            if kind == "data":
                if not stall:
                    self.issue(self.ing, e)
                    self.ing = None
            elif kind == "range":
                if not stall:
                    self.drop_range(self.ing, e)
                    self.ing = None
            else:
                if self.run_config(e):
                    self.ing = None
                    self.cfg = None
        if self.ing is None:
            while True:
                if self.skid:
                    candidate = self.skid.popleft()
                elif xfer:
                    candidate = cell
                    xfer = False
                else:
                    break
                candidate.load = e
                if candidate.kind == "range" and t.range_slot == 0:
                    self.drop_range(candidate, e)
                    continue
                self.ing = candidate
                self.ing_loaded = e
                if candidate.kind == "config":
                    self.cfg = {"phase": "wait", "beat": 0, "index": 0, "ready": None,
                                "next": None, "free_at": None}
                break
        if xfer:
            self.skid.append(cell)
            if len(self.skid) > 2:
                raise TimingError("skid overflow at edge %d" % e)

        # count write-backs, then the rows formed at this edge
        before = {}
        while self.writebacks and self.writebacks[0][0] <= e:
            _, done = self.writebacks.popleft()
            self.write_back(done, before)
        for formed in self.snapshots.pop(e, []):
            self.form_row(formed, before)
        self.written = before

        # link queues and link starts
        while self.queue_writes and self.queue_writes[0][0] <= e:
            _, written = self.queue_writes.popleft()
            self.queue[written.link].append(written)
        for link in range(LINKS):
            if self.current[link] is not None and e - self.current[link].start_e > 7:
                self.current[link] = None
            if (e + 2 * link) % 8 != SLOT_PHASE or e < self.busy_until[link]:
                continue
            waiting = self.queue[link]
            if not waiting or waiting[0].ready > e:
                continue
            recent = self.credit_recent[link]
            while recent and recent[0] <= e - 8:
                recent.popleft()
            usable = self.credit[link] - sum(1 for c in recent if c > e - t.credit_lag)
            if usable <= 0:
                continue
            started = waiting.popleft()
            started.start_e = e
            started.start_n = e + tag_edge
            self.credit[link] -= 1
            self.busy_until[link] = e + 8
            self.returns.append((e + t.free_lag, link))
            self.occupancy_out.append((e + t.free_lag - 2, link))
            self.current[link] = started

        # ingress ready
        # in_ready follows the causes and the skid, t.fall edges late
        cause = stall or (self.ing is not None and self.ing.kind == "config") \
            or len(self.fifo) >= FIFO_WORDS
        self.causes[e] = (cause, len(self.skid))
        self.causes.pop(e - 8, None)
        ready = e >= READY_EDGE and not self.cause(e - t.fall)
        if t.rise and self.cause(e - t.fall - 1):
            ready = False
        if self.skid_at(e - t.fall) > t.skid_rise:
            ready = False
        self.in_ready = int(ready)
        self.rsp_valid = int(bool(self.fifo) and self.fifo[0][1] <= e)

    def drop_range(self, cell, e):
        self.drops["range"] = sat16(self.drops["range"] + 1)
        cell.fate = "range"

    def issue(self, cell, e):
        cell.issue = e
        cell.due = self.moves + 5
        cell.seq = self.seqn.get(cell.dest, 0)
        self.seqn[cell.dest] = (cell.seq + 1) & 0xFFFF
        self.snapshots.setdefault(e + 3, []).append(cell)
        self.rankq.append(cell)

    def form_row(self, cell, before):
        """Row of a lookup at E+4, its copy in the pending-row FIFO and in the spine."""
        dest = cell.dest
        row = self.row(dest)
        if self.fault == "write_forward" and dest in before:
            row = before[dest]
        if self.fault == "saved_forward" and dest not in before and dest in self.written:
            row = self.written[dest]
        cell.row = list(row)
        cell.reach = self.reach_of(dest)
        if len(self.pending) < PENDING_ROWS - (self.fault == "fifo_five"):
            self.pending.append([cell, dest, list(row)])
        elif self.fault is None:
            raise AssertionError("pending-row FIFO overflow at edge %d" % self.e)
        if self.holding and len(self.stream) > SPINE_SKID - (self.fault == "skid_three"):
            if self.fault is None:
                raise AssertionError("spine skid overflow at edge %d" % self.e)
            return
        self.stream.append((cell.row, cell.reach))

    def rank(self, cell, e, stale):
        """Rank stage 2 for the oldest issued cell. Returns True when it holds."""
        if cell.first_try is None:
            # the spine pairs rows with cells in lookup order
            if not self.stream:
                if self.fault is None:
                    raise AssertionError("no row for cell %d at edge %d" % (cell.id, e))
                return True
            cell.row, cell.reach = self.stream.popleft()
            cell.first_try = e
        reach = cell.reach
        if reach == 0:
            self.finish_drop(cell, e, "reach")
            return False
        free = stale if self.fault == "stale_free" else self.free
        eligible = 0
        for link in range(LINKS):
            if reach >> link & 1 and free[link] > 0:
                eligible |= 1 << link
        if eligible == 0:
            if e - cell.first_try >= self.hold_limit:
                self.finish_drop(cell, e, "hold")
                return False
            return True

        history = self.recent.setdefault(cell.dest, deque())
        window = cell.issue + 2 + (self.fault == "late_window")
        ahead = [x for x in history if x.grant >= window]
        if len(ahead) > WINDOW:
            raise AssertionError("%d cells in flight ahead at edge %d" % (len(ahead), e))
        if self.fault == "window_four":
            ahead = ahead[-4:]
        if self.fault == "freed_at_write":
            ahead = [x for x in ahead if x.decide + 3 > e]

        # rank counts, then the eligible link of the lowest
        counted = [x for x in ahead if not (self.fault == "direct_term" and x is self.previous)]
        rank = list(cell.row)
        for x in counted:
            rank[x.link] += CELL_BYTES
        best = None
        for link in range(LINKS):
            if not eligible >> link & 1:
                continue
            if best is None or rank[link] < rank[best] \
                    or (self.fault == "ties_high" and rank[link] == rank[best]):
                best = link
        cell.link = best

        # a halve from the row's count, unless a cell in flight ahead carries one
        carried = [x for x in ahead if not (self.fault == "direct_halve" and x is self.previous)]
        suppressed = self.fault != "halve_suppress" and any(x.halve for x in carried)
        cell.halve = bool(cell.row[best] >> 15 & 1) and not suppressed
        cell.decide = e
        cell.grant = e + 1
        cell.ready = e + 5
        self.free[best] -= 1
        if self.free[best] < 0 and self.fault != "stale_free":
            raise AssertionError("queue credit below zero")
        history.append(cell)
        while len(history) > 16:
            history.popleft()
        self.writebacks.append((e + 3, cell))
        self.queue_writes.append((e + 3, cell))
        self.occupancy[best] += 1
        self.last_effect = max(self.last_effect, e + 3)
        self.rankq.popleft()
        self.previous = cell
        return False

    def finish_drop(self, cell, e, reason):
        self.drops[reason] = sat16(self.drops[reason] + 1)
        cell.fate = reason
        cell.decide = e
        cell.grant = e + 1
        self.writebacks.append((e + 3, cell))
        self.last_effect = max(self.last_effect, e + 3)
        self.rankq.popleft()
        self.previous = cell

    def write_back(self, cell, before):
        """Grant at E+10: the FIFO head gives the row, which goes to the macro and the FIFO."""
        if not self.pending:
            return
        owner, dest, row = self.pending.popleft()
        if self.fault is None and (owner is not cell or row != self.row(dest)):
            raise AssertionError("pending row of cell %d out of step" % cell.id)
        if cell.link is None:
            return
        row = list(row)
        if cell.halve:
            for link in range(LINKS):
                row[link] >>= 1
        row[cell.link] = (row[cell.link] + CELL_BYTES) & 0xFFFF
        before[dest] = list(self.row(dest))
        self.counts[dest] = row
        if self.fault != "pending_forward":
            for entry in self.pending:
                if entry[1] == dest:
                    entry[2] = list(row)

    def run_config(self, e):
        """Advances the configuration cell in the ingress register. True when it leaves."""
        t = self.t
        cfg = self.cfg
        cell = self.ing
        if cfg["phase"] == "wait":
            if self.rankq or e < self.last_effect + t.cfg_start:
                return False
            cfg["phase"] = "run"
            self.next_beat(e)
            cfg["next"] = e
        if cfg["free_at"] is None and cfg["next"] is not None and cfg["next"] <= e:
            if cell.beats[cfg["beat"] - 1] >> 63 & 1:
                self.execute(cell, cfg["index"], e)
                cfg["next"] = None
            elif len(self.fifo) < FIFO_WORDS:
                # an absent beat waits for room like a command
                self.next_beat(e)
        if cfg["ready"] is not None and cfg["ready"] <= e and len(self.fifo) < FIFO_WORDS:
            self.fifo.append((cfg["word"], e + t.rsp_lag - 1))
            cfg["ready"] = None
            cfg["index"] += 1
            self.next_beat(e)
        return cfg["free_at"] is not None and e >= cfg["free_at"]

    def next_beat(self, e):
        """Moves on from a beat finished at edge e, past the absent beats that take no edge."""
        cfg = self.cfg
        beats = self.ing.beats
        cfg["beat"] += 1
        if not self.t.cfg_absent:
            while cfg["beat"] <= len(beats) and not beats[cfg["beat"] - 1] >> 63 & 1:
                cfg["beat"] += 1
        if cfg["beat"] > len(beats):
            cfg["free_at"] = e + self.t.cfg_end
        else:
            cfg["next"] = e + 1

    def execute(self, cell, index, edge):
        t = self.t
        beat, write, address, data = cell.cmds[index]
        value, error = self.access(write, address, data)
        word = 1 << 63 | write << 62 | error << 61 | beat << 48 | address << 32 \
            | cell.tag << 16 | (0 if write else value)
        latency = t.cfg_spine if address & 0x8000 else t.cfg_plane
        self.cfg["ready"] = edge + latency
        self.cfg["word"] = word
        self.cfg["error"] = error

    def outputs(self):
        if self.held is not None:
            in_ready, beats, rsp_valid, word = self.held
            if self.reset_edges >= LINK_CLEAR_EDGE:
                beats = [None] * LINKS
            if self.reset_edges >= RSP_CLEAR_EDGE:
                rsp_valid, word = 0, None
            return 0, beats, rsp_valid, word
        beats = []
        for link in range(LINKS):
            current = self.current[link]
            if current is not None and 0 <= self.e - current.start_e <= 7:
                beats.append((current, self.e - current.start_e))
            else:
                beats.append(None)
        word = self.fifo[0][0] if self.rsp_valid else None
        return self.in_ready, beats, self.rsp_valid, word


class Xorshift:
    def __init__(self, seed):
        self.x = (seed & 0xFFFFFFFF) or 1

    def next(self):
        x = self.x
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.x = x
        return x


class Link:
    def __init__(self):
        self.buffer = 8
        self.stopped = False
        self.start = RECEIVER_START
        self.pending = 0
        self.forced = 0
        self.level = 0
        self.previous = 0
        self.schedule = []
        self.next_schedule = []
        self.cell = None
        self.beat = 0


@dataclass
class Result:
    cells: list
    responses: list
    cycles: int
    figure: int = None
    trace: list = field(default_factory=list)


def simulate(ops, timing, watchdog=200000, trace=False, fault=None):
    """Runs the bench's side and the design together, cycle by cycle."""
    design = Design(timing, fault)
    cells = []
    responses = []
    receivers = [Link() for _ in range(LINKS)]
    events = []
    opi = 0
    op_state = None
    rst_level = 0
    rst_samples = deque()
    base = 0
    late = 0
    rsp_mode = 1
    rsp_random = Xorshift(1)
    expected_rsp = 0
    quiet = 0
    measure_first = None
    measure_cells = 0
    measure_last = None
    prev_ready = None
    cycle = 0
    offered = None
    while True:
        if cycle > watchdog:
            raise TimingError("watchdog at cycle %d" % cycle)
        in_ready, beats, rsp_valid, rsp_word = design.outputs()
        if not rst_level:
            in_ready = 0
        n = cycle - base

        if trace:
            events.append((cycle, in_ready, tuple(None if b is None else (b[0].id, b[1], b[0].seq)
                                                  for b in beats), rsp_valid, rsp_word))

        # link receivers
        any_valid = False
        for link, beat in enumerate(beats):
            rx = receivers[link]
            if beat is None or not rst_level:
                continue
            any_valid = True
            owner, index = beat
            if index == 0:
                rx.cell = owner
            if index == 7 and rx.cell is owner:
                owner.deliver_n = n
                if owner.fate is None:
                    owner.fate = "sent"
                rx.pending += 1
                rx.cell = None
        quiet = 0 if any_valid else quiet + 1

        # response sink
        rsp_ready = {0: 0, 1: 1}.get(rsp_mode)
        if rsp_mode == 2:
            rsp_ready = int(rsp_random.next() & 3 != 0)
        if rsp_valid and rsp_ready and rst_level:
            responses.append(rsp_word)

        # acceptance seen at this negedge happens at the next edge
        in_valid = 0
        in_cell = None
        done = False
        while not done:
            op = ops[opi]
            if isinstance(op, (Cell, Config)):
                if op_state is None:
                    op_state = {"gap": op.gap}
                    if isinstance(op, Cell):
                        kind = "range" if is_range_drop(op.dest) else "data"
                        if op.dest == CONFIG_DEST:
                            kind = "config"
                        offered = CellState(len(cells), kind, op.dest, op.seed)
                    else:
                        offered = CellState(len(cells), "config", CONFIG_DEST, op.seed,
                                            op.tag, tuple(op.beats))
                        offered.cmds = config_commands(op.beats)
                if op_state["gap"] > 0:
                    op_state["gap"] -= 1
                    done = True
                    break
                in_valid = 1
                in_cell = offered
                if offered.offer_n is None:
                    offered.offer_n = n
                if in_ready:
                    offered.accept_n = n + 1
                    offered.accept_g = cycle + 1
                    offered.accept_e = design.e + 1
                    cells.append(offered)
                    expected_rsp += len(offered.cmds)
                    if measure_first is not None and measure_last is None:
                        if measure_cells == 0:
                            measure_first = cycle
                        measure_cells += 1
                    opi += 1
                    op_state = None
                done = True
            elif isinstance(op, Wait):
                if op_state is None:
                    op_state = {"left": op.cycles}
                if op_state["left"] > 0:
                    op_state["left"] -= 1
                    done = True
                else:
                    opi += 1
                    op_state = None
            elif isinstance(op, Stall):
                if op_state is None:
                    op_state = {"left": op.cycles}
                if op_state["left"] > 0:
                    if in_ready:
                        raise TimingError("stall op sees in_ready at cycle %d" % cycle)
                    op_state["left"] -= 1
                    done = True
                else:
                    opi += 1
                    op_state = None
            elif isinstance(op, Drain):
                if op_state is None:
                    op_state = {"since": cycle}
                if min(quiet, cycle - op_state["since"]) >= op.quiet \
                        and len(responses) == expected_rsp:
                    opi += 1
                    op_state = None
                else:
                    done = True
            elif isinstance(op, Receiver):
                for link in range(LINKS):
                    if op.links >> link & 1:
                        rx = receivers[link]
                        if op.action == "stop":
                            rx.stopped = True
                        elif op.action == "resume":
                            rx.stopped = False
                        elif op.action == "buffer":
                            rx.buffer = op.value
                        elif op.action == "pulses":
                            rx.forced += op.value
                        elif op.action == "at":
                            rx.next_schedule.append(op.value)
                        elif op.action == "start":
                            rx.start = op.value
                        elif op.action == "level":
                            rx.level += op.value
                opi += 1
            elif isinstance(op, Response):
                rsp_mode = op.mode
                rsp_random = Xorshift(op.seed)
                opi += 1
            elif isinstance(op, Reset):
                if op_state is None:
                    op_state = {"cycle": 0}
                    rst_level = 0
                    rst_samples.extend([0] * (op.length + op.late))
                    late = op.late
                    for rx in receivers:
                        rx.pending = rx.buffer
                        rx.forced = 0
                        rx.level = 0
                        rx.previous = 0
                        rx.cell = None
                        rx.schedule = rx.next_schedule
                        rx.next_schedule = []
                    for lost in cells:
                        if lost.kind == "data" and lost.fate is None:
                            lost.fate = "lost"
                    # a reset that swallows responses would leave their checks empty
                    if len(responses) < expected_rsp:
                        raise TimingError("reset at cycle %d discards %d responses"
                                          % (cycle, expected_rsp - len(responses)))
                step = op_state["cycle"]
                if step <= op.length:
                    # rst_n rises at the negedge of cycle b + length, or just after the
                    # next posedge when the synchronizer's extra cycle is emulated
                    if step == op.length:
                        base = cycle
                        rst_level = 0 if op.late else 1
                    op_state["cycle"] += 1
                    done = True
                else:
                    rst_level = 1
                    opi += 1
                    op_state = None
            elif isinstance(op, Mark):
                opi += 1
            elif isinstance(op, Measure):
                if op.on:
                    measure_first = cycle
                    measure_cells = 0
                    measure_last = None
                else:
                    measure_last = cycle
                opi += 1
            elif isinstance(op, End):
                return finish(cells, responses, cycle, measure_first, measure_last,
                              measure_cells, events)
            else:
                raise ValueError(op)

        # credit pulses for the next edge
        n = cycle - base
        credits = 0
        for link, rx in enumerate(receivers):
            drive = 0
            if rst_level and n + 1 in rx.schedule:
                drive = 1
            elif rst_level and rx.level > 0 and n + 1 >= rx.start:
                rx.level -= 1
                drive = 1
            elif not rx.previous and n + 1 >= rx.start and rst_level:
                if rx.forced > 0:
                    rx.forced -= 1
                    drive = 1
                elif rx.pending > 0 and not rx.stopped:
                    rx.pending -= 1
                    drive = 1
            rx.previous = drive
            credits |= drive << link

        sample = rst_samples.popleft() if rst_samples else 1
        design.edge(sample, in_valid, in_cell, rsp_ready, credits, late)
        cycle += 1


def finish(cells, responses, cycle, first, last, count, events):
    figure = None
    if first is not None and last is not None and last > first:
        figure = round(count * 1000 / (last - first))
    for cell in cells:
        if cell.kind == "data" and cell.fate is None:
            cell.fate = "stuck"
    return Result(cells, responses, cycle, figure, events)


BASE = Timing()


def resolutions(count=64, seed=7):
    """Baseline, each open cycle moved alone, the two extremes, then random mixes."""
    choices = {
        "fall": [0, 1], "rise": [0, 1], "skid_rise": [0, 1], "range_slot": [0, 1],
        "free_lag": list(range(6, 13)), "credit_lag": [1, 2, 3],
        "cfg_start": [1, 2, 3, 4], "cfg_spine": [0, 1, 2, 3], "cfg_plane": list(range(3, 9)),
        "cfg_absent": [0, 1], "cfg_end": [1, 2, 3], "rsp_lag": [1, 2],
    }
    out = [Timing()]
    for name, values in choices.items():
        for value in values:
            if value != getattr(BASE, name):
                t = Timing(**{name: value})
                if t.skid_rise and t.fall:
                    continue
                out.append(t)
    out.append(Timing(**{name: values[0] for name, values in choices.items()}))
    out.append(Timing(**{name: values[-1] for name, values in choices.items()}, ))
    out[-1].skid_rise = 0
    rng = random.Random(seed)
    while len(out) < count + len(choices):
        t = Timing(**{name: rng.choice(values) for name, values in choices.items()})
        if t.skid_rise and t.fall:
            t.skid_rise = 0
        out.append(t)
    seen = set()
    unique = []
    for t in out:
        if t.key() not in seen:
            seen.add(t.key())
            unique.append(t)
    return unique
