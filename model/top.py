"""The top: deskew pool rules, recompression and the output frame format."""

from dataclasses import dataclass, field

from model import numerics
from model.wire import ETHERTYPE_ECPRI, COMP_HDR_BFP9

LOOK_AHEAD = 4
SEND_LATENCY_CYCLES = 20
SEND_PACE = 1.2


@dataclass
class TopConfig:
    lane_enable: int = 0
    age_limit: int = 3100
    alpha: int = 3
    da: bytes = bytes(6)
    sa: bytes = bytes(6)
    pcid_base: int = 0           # ecpriPcid[15:3]

    def registers(self):
        regs = {
            0x00: self.lane_enable & 0xF,
            0x01: self.age_limit & 0xFF,
            0x02: (self.age_limit >> 8) & 0x0F,
            0x03: self.alpha & 7,
            0x10: (self.pcid_base >> 5) & 0xFF,
            0x11: (self.pcid_base & 0x1F) << 3,
        }
        for index in range(6):
            regs[0x04 + index] = self.da[index]
            regs[0x0A + index] = self.sa[index]
        return regs


@dataclass
class Delivery:
    """One section as a lane delivers it, with the times (ns) of its descriptor and PRBs."""
    lane: int
    section: object            # model.lane.LaneSection
    time: float
    prb_times: list


@dataclass
class Entry:
    key: tuple
    header: object             # the LaneSection that allocated the entry
    first_time: float
    added: dict = field(default_factory=dict)     # lane -> Delivery
    passed: dict = field(default_factory=dict)    # lane -> time
    late: dict = field(default_factory=dict)      # lane -> list of late PRB indices
    close: dict = field(default_factory=dict)     # lane -> PRBs that arrive at the age limit


@dataclass
class TopCounters:
    prbs_sent: int = 0
    sections_sent: int = 0
    section_drops: list = field(default_factory=lambda: [0, 0, 0, 0])
    late_drops: int = 0
    lost_prbs: int = 0


class AmbiguousOrder(Exception):
    """The outcome depends on an order that the specification leaves free."""


class Pool:
    def __init__(self, config: TopConfig, core_period_ns: float, margin_ns: float = 70.0, expected=None):
        self.config = config
        self.core_period_ns = core_period_ns
        self.margin_ns = margin_ns
        self.expected = expected or (lambda when: [lane for lane in range(4) if (config.lane_enable >> lane) & 1])
        self.counters = TopCounters()
        self.ring = []
        self.position = [0, 0, 0, 0]
        self.rejoining = set()
        self.close_calls = 0
        self.free_calls = 0
        self.drops = []          # (lane, Delivery) dropped by the look-ahead rule
        self.freed = 0           # sections sent, a prefix of the ring
        self.last_sent = 0.0

    @property
    def age_ns(self):
        return self.config.age_limit * self.core_period_ns

    def rejoin(self, lane: int):
        """A lane that comes back into the expected set looks for its next section anywhere
        ahead of its position (the specification leaves this open; the bench also accepts the
        lane's absence from every later section)."""
        self.rejoining.add(lane)

    def completion(self, entry: Entry):
        """When the entry's last PRB completes, from the lanes that add to it or pass it so far.
        A PRB that an expected lane has neither added to nor passed completes on age."""
        latest = 0.0
        firsts = self.first_times(entry)
        for k in range(entry.key[7]):
            done = 0.0
            for delivery in entry.added.values():
                done = max(done, delivery.prb_times[k])
            for when in entry.passed.values():
                done = max(done, when)
            waiting = [lane for lane in self.expected(firsts[k])
                       if lane not in entry.added and lane not in entry.passed]
            if waiting:
                done = max(done, firsts[k] + self.age_ns)
            latest = max(latest, done)
        return latest

    def _free_until(self, when: float):
        """Frees the sections sent by the given time. The pool sends in ring order, so they are
        a prefix of the ring. Returns how far the prefix may reach with the sections sent
        within margin_ns of the time."""
        reach = self.freed
        last_sent = self.last_sent
        while reach < len(self.ring):
            entry = self.ring[reach]
            beats = (32 + 28 * entry.key[7] + 7) // 8
            sent = max(self.completion(entry) + SEND_LATENCY_CYCLES * self.core_period_ns,
                       last_sent + SEND_PACE * beats * self.core_period_ns)
            if sent > when + self.margin_ns:
                break
            reach += 1
            last_sent = sent
            if sent <= when - self.margin_ns and self.freed == reach - 1:
                self.freed = reach
                self.last_sent = sent
        return reach

    def _place(self, key, position: int, searching: bool):
        """Where a descriptor goes from a position: the ring's length to claim at the head, the
        index of its section, or None to drop it."""
        if position == len(self.ring):
            return position
        for ahead in range(len(self.ring) if searching else LOOK_AHEAD):
            index = position + ahead
            if index >= len(self.ring):
                break
            if self.ring[index].key == key:
                return index
        return None

    def deliver(self, delivery: Delivery):
        lane = delivery.lane
        key = delivery.section.key.as_tuple()
        searching = lane in self.rejoining
        if searching:
            self.rejoining.discard(lane)
            for index in range(self.position[lane], len(self.ring)):
                if self.ring[index].key == key:
                    break
            else:
                self.position[lane] = len(self.ring)

        # a lane whose position is at a section that the pool sends moves to the next one
        reach = self._free_until(delivery.time)
        position = max(self.position[lane], self.freed)
        place = self._place(key, position, searching)
        if place != self._place(key, max(position, reach), searching):
            self.free_calls += 1
        self.position[lane] = position

        if place == len(self.ring):
            self.ring.append(Entry(key, delivery.section, delivery.time, {lane: delivery}))
            self.position[lane] = len(self.ring)
        elif place is not None:
            entry = self.ring[place]
            for skipped in self.ring[position:place]:
                skipped.passed[lane] = delivery.time
            entry.added[lane] = delivery
            self.position[lane] = place + 1
            self._check_age(entry, lane)
        else:
            self.counters.section_drops[lane] += 1
            self.drops.append((lane, delivery))

    def _check_age(self, entry: Entry, lane: int):
        """Mark PRBs that this lane delivers after their word closed on age."""
        delivery = entry.added[lane]
        firsts = self.first_times(entry)
        late = []
        for k, when in enumerate(delivery.prb_times):
            gap = when - firsts[k]
            if abs(gap - self.age_ns) < self.margin_ns:
                # too close to call: the case lists both outcomes
                entry.close.setdefault(lane, []).append(k)
                self.close_calls += 1
            elif gap > self.age_ns:
                late.append(k)
        if late:
            entry.late[lane] = late
            self.counters.late_drops += 4 * len(late)

    @staticmethod
    def first_times(entry: Entry):
        count = entry.key[7]
        firsts = []
        for k in range(count):
            firsts.append(min(d.prb_times[k] for d in entry.added.values()))
        return firsts

    def run(self, deliveries, rejoins=()):
        """deliveries: Delivery objects from all lanes; rejoins: (time, lane)."""
        events = [(d.time, 1, d) for d in deliveries] + [(t, 0, lane) for t, lane in rejoins]
        events.sort(key=lambda item: (item[0], item[1]))
        for _, kind, item in events:
            if kind == 0:
                self.rejoin(item)
            else:
                self.deliver(item)
        return self.ring

    def outcome(self):
        """What the ports can tell apart: ring order, lanes and late PRBs per entry, drops."""
        return ([(e.key, sorted(e.added)) for e in self.ring], list(self.counters.section_drops))


def combine(config: TopConfig, core_period_ns: float, deliveries, rejoins=(), jitter_ns=30.0,
            trials=12, seed=1, expected=None):
    """Runs the pool rules, then again with every lane's times moved by up to jitter_ns, and
    refuses a case whose outcome depends on that."""
    import random
    pool = Pool(config, core_period_ns, expected=expected)
    pool.run(deliveries, rejoins)
    reference = pool.outcome()
    rng = random.Random(seed)
    for _ in range(trials):
        shift = [rng.uniform(-jitter_ns, jitter_ns) for _ in range(4)]
        moved = []
        for d in deliveries:
            offset = shift[d.lane]
            moved.append(Delivery(d.lane, d.section, d.time + offset, [t + offset for t in d.prb_times]))
        trial = Pool(config, core_period_ns, expected=expected)
        trial.run(moved, [(t + shift[lane], lane) for t, lane in rejoins])
        if trial.outcome() != reference:
            raise AmbiguousOrder("the pool outcome depends on lane timing within "
                                 f"{jitter_ns} ns")
    if pool.free_calls:
        raise AmbiguousOrder(f"{pool.free_calls} lanes deliver within {pool.margin_ns} ns of the "
                             "time at which the section at their position is sent")
    return pool


def prb_sums(entry: Entry, lanes=None):
    """Pool sums per PRB of an entry, from the given lanes (all that added, by default)."""
    count = entry.key[7]
    sums = []
    for k in range(count):
        total = [0] * 24
        for lane, delivery in entry.added.items():
            if lanes is not None and lane not in lanes:
                continue
            if k in entry.late.get(lane, ()):
                continue
            for index, value in enumerate(delivery.section.weighted[k]):
                total[index] += value
        sums.append(total)
    return sums


def output_frame(config: TopConfig, header, sums, sequence: int) -> bytes:
    """The MAC frame of one combined section."""
    key = header.key
    count = key.num_prb
    out = bytearray(config.da + config.sa)
    out += ETHERTYPE_ECPRI.to_bytes(2, "big")
    out += bytes([0x10, 0x00]) + (14 + 28 * count).to_bytes(2, "big")
    pcid = (config.pcid_base << 3) | key.eaxc
    out += pcid.to_bytes(2, "big") + bytes([sequence & 0xFF, 0x80])
    out += bytes([
        (0 << 7) | (1 << 4) | (header.filter_index & 0xF),
        key.frame & 0xFF,
        ((key.subframe & 0xF) << 4) | ((key.slot >> 2) & 0xF),
        ((key.slot & 0x3) << 6) | (key.symbol & 0x3F),
    ])
    num_field = count if count <= 255 else 0
    out += bytes([
        (key.section_id >> 4) & 0xFF,
        ((key.section_id & 0xF) << 4) | (header.rb << 3) | ((key.start_prb >> 8) & 0x3),
        key.start_prb & 0xFF,
        num_field,
        COMP_HDR_BFP9,
        0,
    ])
    assert len(out) == 32
    for values in sums:
        exponent, mantissas = numerics.recompress(values)
        out += numerics.pack_prb(exponent, mantissas)
    return bytes(out)


def prb_bytes(values) -> bytes:
    exponent, mantissas = numerics.recompress(values)
    return numerics.pack_prb(exponent, mantissas)
