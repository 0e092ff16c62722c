"""The top: deskew pool rules, recompression and the output frame format."""

import bisect
import math
from dataclasses import dataclass, field

from model import numerics
from model.wire import ETHERTYPE_ECPRI, COMP_HDR_BFP9

LOOK_AHEAD = 4
SEND_LATENCY_CYCLES = 20
SEND_PACE = 1.2
RECENT_SENT = 4
FORGET_CYCLES = 65536
TIME_MODULUS = 1 << 24
WALK_CYCLES = 6
FASTEST_WALK_CYCLES = 5
INSERTS = 4
STAMP_MODULUS = 1 << 16
STAMP_BAND = 8
STAMP_MARGIN = 2
ENTRY_CYCLES = 4096
STAMP_LIFE_CYCLES = 16384
OLD_CLEAR_CYCLES = 12288
STEADY_GAP_NS = 1000.0


def section_time(key):
    """(frameId, subframeId, slotId, symbol) as one number with the key's field widths."""
    frame, subframe, slot, symbol = key[:4]
    return (frame << 16) | (subframe << 12) | (slot << 6) | symbol


def earlier(first, second):
    """Whether section time first is earlier than second. Only frameId wraps, and it is on top."""
    return 1 <= (second - first) % TIME_MODULUS < TIME_MODULUS // 2


def walk_bound(lost, walk_cycles, section_cycles):
    """The descriptor after a loss of lost sections in a row (1 for the first one) from which a
    walking lane adds again at the latest, or None where its link is no faster than the walk."""
    if section_cycles is None or section_cycles <= walk_cycles:
        return None
    return math.ceil((lost + LOOK_AHEAD) * walk_cycles / (section_cycles - walk_cycles)) + 1


@dataclass
class Walk:
    """A lane whose four compares failed: it passes nothing until its walk finds a section."""
    start: float               # ns of the descriptor that began the walk
    lost: int                  # sections between the lane's position and that descriptor's
    bound: object              # walk_bound() of the walk, or None
    origin: int = 0            # ring index after the four compares, where the walk reads first
    count: int = 0             # descriptors since the walk began, that one included
    head: object = None        # ring length where the walk waits after reaching the head
    caught: bool = False       # a walk at its fastest may have placed the lane already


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
    stand: object = None       # for an insert, its anchor: the inserting lane's position
    entry: bool = False        # an entry insert, made by a lane without a lag
    sent_ns: object = None     # when the pool has sent it
    stamp: float = 0.0         # ns: the claiming lane's descriptor less its lag
    mark: object = None        # the lane whose entry mark the header may carry
    mark_on: bool = False      # whether it carries the mark by the model's times
    mark_open: bool = False    # the claim falls within margin_ns of the end of the lane's entry claims


@dataclass
class View:
    """What a search sees of the claims so far: the latest claimed times, the last stamp and
    whether the pool is old, so that no header's stamp counts."""
    latest: dict
    last: object               # Entry of the last header claim that was not an insert, or None
    forgotten: bool = False    # the latest claimed times are forgotten
    old: bool = False
    mark: object = None        # Entry of the last claim that was not an insert or was an entry insert


@dataclass
class TopCounters:
    prbs_sent: int = 0
    sections_sent: int = 0
    section_drops: list = field(default_factory=lambda: [0, 0, 0, 0])
    late_drops: int = 0
    lost_prbs: int = 0


class AmbiguousOrder(Exception):
    """The outcome depends on an order that the specification leaves free."""


class Fork:
    """The readings of the tests in one run of a decision that fall within timing the
    specification leaves open: the given ones first, then the model's own times. A test of a kind
    outside kinds takes the model's reading and is not counted."""

    def __init__(self, given, kinds=None):
        self.taken = list(given)
        self.count = 0
        self.kinds = kinds

    def __call__(self, nominal, kind="stamp"):
        if self.kinds is not None and kind not in self.kinds:
            return nominal
        if self.count == len(self.taken):
            self.taken.append(nominal)
        value = self.taken[self.count]
        self.count += 1
        return value


class Pool:
    def __init__(self, config: TopConfig, core_period_ns: float, margin_ns: float = 70.0, expected=None,
                 walk_cycles: float = WALK_CYCLES):
        self.config = config
        self.walk_cycles = walk_cycles
        self.core_period_ns = core_period_ns
        self.margin_ns = margin_ns
        self.expected = expected or (lambda when: [lane for lane in range(4) if (config.lane_enable >> lane) & 1])
        self.counters = TopCounters()
        self.ring = []
        self.position = [0, 0, 0, 0]
        self.rejoining = set(range(4))    # lanes in deep search, as after core reset
        self.close_calls = 0
        self.free_calls = 0
        self.forget_calls = 0
        self.drops = []          # (lane, Delivery) dropped by the look-ahead rule
        self.freed = 0           # sections sent, a prefix of the ring
        self.last_sent = 0.0
        self.latest = {}         # latest claimed time T of each eAxC
        self.last_key = {}       # key of the last section claimed for each eAxC
        self.last_claim = None   # ns of the last header claim
        self.either = [0, 0, 0, 0]
        self.either_words = 0
        self.settle = {}         # lane -> ring index that must be sent before its next descriptor
        self.walks = {}          # lane -> Walk
        self.walk_log = []       # (lane, Walk, descriptor count at which it ended, how)
        self.pushed = set()      # lanes whose position the tail moved since their last placement
        self.lag = [None] * 4    # ns, None for a lane without a lag
        self.entry_end = [None] * 4     # ns at which a lane's entry claims end
        self.cleared = [-math.inf] * 4  # ns of a lane's last placement by key or own header claim
        self.last_entry = None   # the last header claim that was not an insert
        self.last_mark = None    # the last header claim that was not an insert, or an entry insert
        self.head_calls = 0
        self.stamp_calls = 0
        self.jump_calls = 0
        self.skip_calls = 0
        self.open_adds = {}      # (lane, key) -> Delivery that the lane may add or drop
        self.lane_times = {}     # lane -> sorted descriptor times, for the walk's timing
        self.now = 0.0
        self.inserts = []        # ring indices of the inserts in the pool's insert list
        self.insert_log = []     # (lane, ring index, ns) of every insert
        self.refused_inserts = []
        self.joins = []          # (lane, ring index, ns) of every join
        self.forgotten_at = -math.inf
        self.lag_at = [0.0] * 4  # ns of a lane's last lag measurement or head claim other than an insert
        self.aged_lag = [None] * 4   # the lag that each lane forgot last
        self.lag_register = [0.0] * 4    # ns, the lag that a lane's claims are stamped with
        self.entry_inserted = [False] * 4
        self.aged_inserted = [False] * 4  # each lane's entry insert count when it forgot its lag
        self.lag_calls = 0
        self.last_calls = 0
        self.old_calls = 0

        # old pool: the mark's time and head position, the first ring index that can still be the
        # tail, and every time at which the pool became old or young again
        self.old = False
        self.old_mark = None
        self.old_head = 0
        self.old_scan = 0
        self.old_edges = []

    @property
    def age_ns(self):
        return self.config.age_limit * self.core_period_ns

    @property
    def forget_ns(self):
        return FORGET_CYCLES * self.core_period_ns

    @property
    def life_ns(self):
        return STAMP_LIFE_CYCLES * self.core_period_ns

    def rejoin(self, lane: int, when: float = 0.0):
        """A lane that enters the expected set searches from the oldest section in the pool,
        with no look-ahead limit, until one of its descriptors is placed. Its position is the
        section that the tail sends as it enters, so only the sections sent after that push it."""
        self.now = max(self.now, when)
        self._age_lags(when)
        self._free_until(when)
        self.rejoining.add(lane)
        self.walks.pop(lane, None)
        self.pushed.discard(lane)
        self.lag[lane] = None
        self.aged_lag[lane] = None
        self.lag_register[lane] = 0.0
        self.entry_end[lane] = None
        self.entry_inserted[lane] = False
        self.cleared[lane] = when
        self.position[lane] = self.freed
        self._live_inserts()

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
                entry.sent_ns = sent
        return reach

    def _claimed(self, when: float):
        if self.last_claim is not None and when - self.last_claim > self.forget_ns:
            self.forgotten_at = self.last_claim + self.forget_ns
        self.last_claim = when

    def latest_at(self, when: float):
        """T of every eAxC, the last stamp and the last mark as a descriptor at the given time
        sees them. The latest claimed times are unset after FORGET_CYCLES without a header claim,
        and the last stamp STAMP_LIFE_CYCLES after its own claim, which inserts do not restart.
        The last mark is kept until core reset."""
        old = self._old_at(when)
        last = self.last_entry
        if last is not None and when - last.first_time >= self.life_ns:
            last = None
        if self.last_claim is None or when - self.last_claim > self.forget_ns:
            return View({}, last, True, old, self.last_mark)
        return View(self.latest, last, False, old, self.last_mark)

    # old pool

    def _old_at(self, when: float):
        """Whether the pool is old at the given time, from the sections sent by then. The pool
        turns old when the tail section's stamp is STAMP_LIFE_CYCLES old, and it is young again
        once the tail has passed the head position of that moment, within OLD_CLEAR_CYCLES of it.
        Otherwise it takes the mark again from the head position of that time."""
        ring = self.ring
        while True:
            if self.old:
                last = ring[self.old_head - 1]
                if last.sent_ns is None or last.sent_ns > when:
                    return True
                passed = last.sent_ns
                if passed - self.old_mark < OLD_CLEAR_CYCLES * self.core_period_ns:
                    self.old = False
                    self.old_scan = self.old_head
                    self.old_edges.append(passed)
                else:
                    self._mark_old(passed, self.old_head)
                continue
            index = self.old_scan
            if index >= len(ring):
                return False
            entry = ring[index]
            since = entry.first_time
            if index > 0 and ring[index - 1].sent_ns is not None:
                since = max(since, ring[index - 1].sent_ns)
            aged = max(since, entry.stamp + self.life_ns)
            sent = entry.sent_ns if entry.sent_ns is not None else math.inf
            if aged < sent and aged <= when:
                self._mark_old(aged, index + 1)
                self.old_edges.append(aged)
                continue
            if sent > when:
                return False
            self.old_scan = index + 1

    def _mark_old(self, when: float, head: int):
        """The pool is old from the given time until the tail passes the head position then."""
        while head < len(self.ring) and self.ring[head].first_time <= when:
            head += 1
        self.old = True
        self.old_mark = when
        self.old_head = head

    def _old_near(self, when: float):
        """Whether the pool turns old or young within margin_ns of the given time."""
        if any(abs(when - edge) < self.margin_ns for edge in self.old_edges[-2:]):
            return True
        if self.old or self.old_scan >= len(self.ring):
            return False
        return abs(self.ring[self.old_scan].stamp + self.life_ns - when) < self.margin_ns

    # stamps and lags

    def _wrap(self, ns: float):
        """A time difference as the pool's 16-bit stamps hold it, back in ns."""
        cycles = ns / self.core_period_ns
        cycles = (cycles + STAMP_MODULUS / 2) % STAMP_MODULUS - STAMP_MODULUS / 2
        return cycles * self.core_period_ns

    def _expected(self, lane: int, when: float):
        return when - self.lag[lane]

    def _measure(self, lane: int, entry: Entry, when: float, listed=False):
        """A placement by key, also in an insert: the lane has no mark pending. A listed entry
        insert carries no lag in its stamp, and a lane in deep search placed there stays in deep
        search with its entry insert count set, as after its own. Any other placement ends deep
        search, and unless the pool is old the lane takes the section's timing, and its entry
        claims and entry insert count end. Returns whether the lane measured a lag."""
        self.cleared[lane] = when
        if entry.entry and listed:
            if lane in self.rejoining:
                self.entry_inserted[lane] = True
            return False
        self.rejoining.discard(lane)
        if self._old_at(when):
            return False
        self.lag[lane] = self._wrap(when - entry.stamp)
        self.lag_register[lane] = self.lag[lane]
        self.lag_at[lane] = when
        self.entry_end[lane] = None
        self.entry_inserted[lane] = False
        return True

    def _age_lags(self, when: float):
        """A lag is forgotten STAMP_LIFE_CYCLES after its last measurement or head claim. The
        lane keeps its position, its walk and the lag its claims are stamped with, and its entry
        insert count clears."""
        for lane, lag in enumerate(self.lag):
            if lag is not None and when - self.lag_at[lane] >= self.life_ns:
                self.aged_lag[lane] = self.lag[lane]
                self.aged_inserted[lane] = self.entry_inserted[lane]
                self.lag[lane] = None
                self.entry_end[lane] = None
                self.entry_inserted[lane] = False

    def _later(self, entry: Entry, expected: float, fork):
        difference = self._wrap(entry.stamp - expected) / self.core_period_ns
        if abs(difference - STAMP_BAND) < STAMP_MARGIN:
            return fork(difference > STAMP_BAND)
        return difference > STAMP_BAND

    def _before(self, entry: Entry, expected: float, fork):
        difference = self._wrap(expected - entry.stamp) / self.core_period_ns
        if abs(difference - STAMP_BAND) < STAMP_MARGIN:
            return fork(difference > STAMP_BAND)
        return difference > STAMP_BAND

    def _ahead(self, view: View, lane: int, expected: float, fork):
        """Whether the descriptor is expected more than STAMP_BAND cycles after the last stamp, or
        there is none, and the last mark does not count as later for the lane."""
        last = view.last
        if last is not None and not self._before(last, expected, fork):
            return False
        return not self._marked(view.mark, lane, fork)

    def _marked(self, entry: Entry, lane: int, fork):
        """Whether the last mark counts as later for the lane: the last claim that was not an
        insert, or a later entry insert, carries another lane's mark, and the lane has had a mark
        pending since that claim, because it has been neither placed by key nor granted a header
        claim of its own."""
        if entry is None or entry.mark is None or entry.mark == lane or entry.first_time <= self.cleared[lane]:
            return False
        return fork(entry.mark_on) if entry.mark_open else entry.mark_on

    def _others_timed(self, lane: int, when: float):
        return any(self.lag[other] is not None for other in self.expected(when) if other != lane)

    def _claim_mark(self, lane: int, when: float):
        """The entry mark of a header claim: a lane without a lag marks it where another expected
        lane has a lag, and so do its entry claims after that first one."""
        if self.lag[lane] is None:
            return (lane, True, False) if self._others_timed(lane, when) else (None, False, False)
        end = self.entry_end[lane]
        if end is None or when >= end + self.margin_ns:
            return None, False, False
        return lane, when < end, abs(when - end) < self.margin_ns

    @staticmethod
    def _readings(decide, kinds=None):
        """Every decision that the tests within timing the specification leaves open allow, the
        one by the model's own times first."""
        decisions = []
        pending = [[]]
        while pending:
            given = pending.pop()
            fork = Fork(given, kinds)
            decision = decide(fork)
            if decision not in decisions:
                decisions.append(decision)
            for point in range(len(given), fork.count):
                pending.append(fork.taken[:point] + [not fork.taken[point]])
        return decisions

    def _settle(self, decide):
        """The decision by the model's times, counted as open where another reading differs: on a
        stamp or mark where those readings alone differ, else on a header read in the compares.
        Drops count as one outcome, whether or not the lane walks on from the head."""
        def outcomes(kinds=None):
            return {("drop",) if kind == "drop" else (kind, place)
                    for kind, place in self._readings(decide, kinds)}
        decisions = self._readings(decide)
        if len(outcomes()) > 1:
            if len(outcomes({"stamp"})) > 1:
                self.stamp_calls += 1
            else:
                self.jump_calls += 1
        return decisions[0]

    def _decide(self, key, start: int, sent: int, latest, pushed=False):
        """Where the descriptor of a lane without a lag goes from its position: ("add", index),
        also to join an insert of its key, ("claim", ring length) or ("drop", "head"). The search
        has no look-ahead limit and the model never cuts it short, so it always covers the pool
        from the position, and the insert list adds only inserts behind it. sent: how many
        sections the pool has sent. A section counts among the last four sent once the pool starts
        to send its header, which it does as soon as the section before it is sent. Keys refuse a
        claim at the head, and so do times: never one earlier than the latest claimed time of the
        eAxC, and where the search passed the head section (the last header claimed, which stays
        open until the next claim) other than an insert, only a later one."""
        ring = self.ring
        live = self._live_inserts()
        for index in range(start, len(ring)):
            if ring[index].key == key:
                return "add", index
        joined = next((index for index in live if ring[index].key == key), None)
        if joined is not None:
            return "add", joined

        time = section_time(key)
        last_key = self.last_key.get(key[4]) if latest else None
        latest = latest.get(key[4])
        later = latest is None or earlier(latest, time)
        if self._repeat(key, sent, last_key, latest):
            return "drop", "head"
        if pushed and not later:
            return "drop", "head"
        if latest is not None and earlier(time, latest):
            return "drop", "head"
        passed_head = start < len(ring) and len(ring) - 1 not in live
        return ("claim", len(ring)) if not passed_head or later else ("drop", "head")

    def _repeat(self, key, sent: int, last_key, latest):
        """The key is that of the last section claimed for its eAxC or of one of the last four
        sent. The pool keeps the rest of the last claimed key beside the latest time."""
        if last_key is not None and latest == section_time(key) and last_key[5:] == key[5:]:
            return True
        return any(entry.key == key for entry in self.ring[max(0, sent + 1 - RECENT_SENT):sent + 1])

    def _head(self, key, sent: int, view: View, pushed: bool, lane: int, expected: float, fork):
        """A search or walk of a lane with a lag that reaches the head without a match or an
        insert to join. Where the last stamp is later than the descriptor's expected stamp, or
        the last mark is another lane's entry mark while the lane has a mark pending, the lane lags the
        lane that claimed there, so it inserts its section (a pushed lane drops it). Otherwise it
        claims a header, refused by key, and for a pushed lane also by a time that is not later
        than the latest claimed time of its eAxC. The lanes' word buffers are not modelled, so
        neither is the gate under which a search whose buffer is full, or holds five words or
        more, ends with neither a claim nor an insert."""
        last = view.last
        if (last is not None and self._later(last, expected, fork)) or self._marked(view.mark, lane, fork):
            if pushed:
                return "drop", "head"
            return ("refuse", None) if self._refused(key, sent, view.latest) else ("insert", None)
        time = section_time(key)
        last_key = self.last_key.get(key[4]) if view.latest else None
        latest = view.latest.get(key[4])
        if self._repeat(key, sent, last_key, latest):
            return "drop", "head"
        if pushed and latest is not None and not earlier(latest, time):
            return "drop", "head"
        return "claim", len(self.ring)

    def _head_untimed(self, key, sent: int, view: View, pushed: bool, lane: int, lead: bool):
        """A search or walk of a lane without a lag, outside deep search, that reaches the head
        without a match or an insert to join. It may claim there only where it made no compare on
        the way (lead) or where its time is later than every time claimed for its eAxC, and a
        pushed lane only where the time is later. While another expected lane has a lag its first
        such claim is an entry insert."""
        time = section_time(key)
        last_key = self.last_key.get(key[4]) if view.latest else None
        latest = view.latest.get(key[4])
        later = latest is None or earlier(latest, time)
        if self._repeat(key, sent, last_key, latest) or (pushed and not later) or not (lead or later):
            return "drop", "head"
        if not self.entry_inserted[lane] and self._others_timed(lane, self.now):
            return ("refuse", None) if self._refused(key, sent, view.latest) else ("entry", None)
        return "claim", len(self.ring)

    def _all_late(self, entry: Entry, delivery: Delivery):
        firsts = self.first_times(entry)
        return all(when - firsts[k] > self.age_ns + self.margin_ns for k, when in enumerate(delivery.prb_times))

    def _pass(self, lane: int, first: int, last: int, when: float):
        for entry in self.ring[first:last]:
            if lane not in entry.added and lane not in entry.passed:
                entry.passed[lane] = when

    def deliver(self, delivery: Delivery):
        lane = delivery.lane
        key = delivery.section.key.as_tuple()
        when = delivery.time
        self.now = when
        self._age_lags(when)

        # a lane whose position is at a section that the pool sends moves to the next one
        reach = self._free_until(when)
        settle = self.settle.pop(lane, None)
        if settle is not None and self.freed <= settle:
            self.free_calls += 1
        position = max(self.position[lane], self.freed)
        if any(lane not in entry.added and lane not in entry.passed
               for entry in self.ring[self.position[lane]:position]):
            self.pushed.add(lane)
        start = position
        view = self.latest_at(when)
        self.position[lane] = position
        pushed = lane in self.pushed

        # a pushed lane walks and joins, but never inserts, because its section may have been sent
        if lane in self.walks:
            decision = self._walk_on(delivery, key, position, view)
        else:
            decision = self._search(delivery, key, start, reach, view, pushed)
            self._lag_calls(delivery, key, start, reach, view, pushed, decision)
            if decision[0] == "walk":
                decision = self._walk_from(delivery, key, position, view)
        waits = decision[1] == "walk"
        if decision[0] == "refuse":
            self.refused_inserts.append((lane, key, when))
            decision = "drop", None
        elif decision[0] == "insert":
            decision = self._insert(delivery, key, position)
        elif decision[0] == "entry":
            decision = self._insert(delivery, key, position, entry=True)
        elif decision[0] == "cogrant":
            entry = self.ring[decision[1]]
            entry.added[lane] = delivery
            self.joins.append((lane, decision[1], when))
            self.cleared[lane] = when
            self.entry_inserted[lane] = True
            self._check_age(entry, lane)
            decision = "pass", None
        if decision[0] == "pass":
            self._live_inserts()
            return

        kind, place = decision
        if kind == "claim":
            self._pass(lane, position, len(self.ring), when)
            mark, mark_on, mark_open = self._claim_mark(lane, when)
            # The claim is stamped with the lag register, which still holds a lag that was
            # forgotten. A lane without a lag then takes lag 0.
            stamp = when - self.lag_register[lane]
            if self.lag[lane] is None:
                self.lag[lane] = 0.0
                self.lag_register[lane] = 0.0
                if mark is not None:
                    self.entry_end[lane] = when + ENTRY_CYCLES * self.core_period_ns
            self.cleared[lane] = when
            self.lag_at[lane] = when
            entry = Entry(key, delivery.section, when, {lane: delivery}, stamp=stamp,
                          mark=mark, mark_on=mark_on, mark_open=mark_open)
            self.ring.append(entry)
            self.last_entry = entry
            self.last_mark = entry
            self.position[lane] = len(self.ring)
            self.rejoining.discard(lane)
            self.pushed.discard(lane)
            time = section_time(key)
            if view.forgotten:
                self.latest = {}
            if key[4] not in self.latest or earlier(self.latest[key[4]], time):
                self.latest[key[4]] = time
            self.last_key[key[4]] = key
            self._claimed(when)
        elif kind == "add" and place in self._live_inserts():
            # a join keeps the lane's position, but it is a placement by key
            entry = self.ring[place]
            entry.added[lane] = delivery
            self.joins.append((lane, place, when))
            self._measure(lane, entry, when, listed=True)
            self._check_age(entry, lane)
        elif kind == "add":
            entry = self.ring[place]
            self._pass(lane, position, place, when)
            entry.added[lane] = delivery
            self._measure(lane, entry, when)
            self.position[lane] = place + 1
            self.pushed.discard(lane)
            self._check_age(entry, lane)
        else:
            self.counters.section_drops[lane] += 1
            self.drops.append((lane, delivery))
            if waits:
                # a lane that went to the head in place of its walk walks on from there
                self.walks[lane] = Walk(when, 0, None, len(self.ring), head=len(self.ring))
        self._live_inserts()

    def _search(self, delivery: Delivery, key, start: int, reach: int, view: View, pushed: bool):
        """The decision of a lane that does not walk. A lane in deep search that may claim at the
        head while another expected lane has a lag makes its one entry insert there instead. A
        lane whose lag was forgotten searches from its position as a lane with a lag does, with
        no stamp evidence and no jump, and follows the head rules of a lane without a lag."""
        lane = delivery.lane
        when = delivery.time
        if lane in self.rejoining:
            def search(first, sent, seen):
                return self._decide(key, first, sent, seen.latest, pushed)
            decision = self._timing_calls(delivery, search, start, reach, view)
            if decision[0] == "claim" and not self.entry_inserted[lane] and self._others_timed(lane, when):
                return ("refuse", None) if self._refused(key, self.freed, view.latest) else ("entry", None)
            return self._cogranted(lane, when, decision)
        expected = self._expected(lane, when) if self.lag[lane] is not None else None

        def search(first, sent, seen):
            return self._settle(lambda fork: self._step(key, first, sent, seen, pushed, lane, expected, fork))
        return self._cogranted(lane, when, self._timing_calls(delivery, search, start, reach, view))

    def _cogranted(self, lane: int, when: float, decision):
        """A lane without a lag whose entry insert claim meets another lane's of the same key in
        one core cycle is granted with it, so the insert is its own entry insert as well. In the
        model the second lane finds the first one's insert instead, which it would join."""
        kind, place = decision
        if kind != "add" or self.lag[lane] is not None or self.entry_inserted[lane] \
                or place not in self._live_inserts():
            return decision
        entry = self.ring[place]
        if not entry.entry or abs(when - entry.first_time) >= self.core_period_ns \
                or not self._others_timed(lane, when):
            return decision
        return "cogrant", place

    def _lag_calls(self, delivery: Delivery, key, start: int, reach: int, view: View, pushed: bool, decision):
        """Counts a descriptor whose decision changes where a lag that ends within margin_ns of
        it ends on the other side: its own lane's, or another lane's, which decides entry inserts."""
        counts = ("free_calls", "stamp_calls", "jump_calls", "forget_calls", "last_calls", "old_calls",
                  "either_words")
        for lane in range(len(self.lag)):
            if abs(delivery.time - self.lag_at[lane] - self.life_ns) >= self.margin_ns:
                continue
            if self.lag[lane] is None and self.aged_lag[lane] is None:
                continue
            if lane in self.rejoining:
                continue
            kept = self.lag[lane], self.entry_inserted[lane], self.entry_end[lane]
            saved = {name: getattr(self, name) for name in counts}
            either, settle = list(self.either), dict(self.settle)
            if self.lag[lane] is None:
                self.lag[lane] = self.aged_lag[lane]
                self.entry_inserted[lane] = self.aged_inserted[lane]
            else:
                self.lag[lane] = None
                self.entry_inserted[lane] = False
                self.entry_end[lane] = None
            other = self._search(delivery, key, start, reach, view, pushed)
            for name, value in saved.items():
                setattr(self, name, value)
            self.either, self.settle = either, settle
            self.lag[lane], self.entry_inserted[lane], self.entry_end[lane] = kept
            if other != decision:
                self.lag_calls += 1
                return

    def _timing_calls(self, delivery: Delivery, search, start: int, reach: int, view: View):
        """The search's outcome, with a count of the descriptors whose outcome hangs on when the
        pool sends a section, forgets the latest claimed times or the last stamp, or turns old or
        young."""
        lane = delivery.lane
        when = delivery.time
        decision = search(start, self.freed, view)
        late = search(max(start, reach), reach, view)
        if decision != late:
            kind, place = decision
            if kind == "add" and late[0] == "drop" and self._all_late(self.ring[place], delivery):
                # Found while the pool sends it, the section takes the lane's words as late ones.
                # Either way no frame changes, only LATE_DROPS or SECTION_DROPS.
                self.either[lane] += 1
                self.either_words += 4 * len(delivery.prb_times)
                self.settle[lane] = place
                decision = late
            else:
                self.free_calls += 1
        if self.last_claim is not None and abs(when - self.last_claim - self.forget_ns) < self.margin_ns:
            other = View(self.latest if view.forgotten else {}, view.last, not view.forgotten, view.old, view.mark)
            if search(start, self.freed, other) != decision:
                self.forget_calls += 1
        if self.last_entry is not None and abs(when - self.last_entry.first_time - self.life_ns) < self.margin_ns:
            other = View(view.latest, self.last_entry if view.last is None else None, view.forgotten, view.old,
                         view.mark)
            if search(start, self.freed, other) != decision:
                self.last_calls += 1
        if self._old_near(when):
            other = View(view.latest, view.last, view.forgotten, not view.old, view.mark)
            if search(start, self.freed, other) != decision:
                self.old_calls += 1
        return decision

    # insert

    def _live_inserts(self):
        """The insert list: an insert leaves it once the pool sends it or every expected lane has
        added to it or has a position past its anchor, the section at which the inserting lane
        stood, or for an entry insert the insert itself. Once the pool has sent the anchor, the
        insert's own header is its anchor, because a lagging lane may still be on its way to it."""
        lanes = self.expected(self.now)

        def listed(index):
            entry = self.ring[index]
            if index < self.freed:
                return False
            if entry.stand < self.freed:
                entry.stand = index
            return not all(lane in entry.added or self.position[lane] > entry.stand for lane in lanes)
        self.inserts = [index for index in self.inserts if listed(index)]
        return self.inserts

    def _step(self, key, start: int, sent: int, view: View, pushed: bool, lane: int, expected: float, fork):
        """The search of a lane with a lag, a cycle at a time from its position, with every header
        at hand. A compare without a match shows the lane's section missing where the section has
        its eAxC and a later time, or a stamp later than the descriptor's expected stamp. That
        evidence acts two cycles after the compare, so a match by the next two compares comes
        first, and the lane then inserts its section ("insert", or "refuse") and keeps its
        position. From the second cycle on a lane whose key is among the inserts joins that insert.
        After four compares with none of these the lane walks, two cycles later. Inserts of other
        keys are passed uncounted, and a pushed lane never inserts before the head. At the head the
        lane waits for the evidence of its last compare.

        A lane ahead of the last stamp whose key is not among the inserts jumps to the open head
        section (the last header claimed) in its first cycle that follows no compare, and compares
        from there. With every header at hand that is after an insert passed or after its four
        compares, in place of the walk. A header read makes that cycle earlier, which the model
        does not know, so each compare before the fourth is a test of kind "jump".

        A lane whose lag was forgotten (expected None) searches the same way with no stamp
        evidence and no jump. Its inserts are entry inserts, and at the head it neither waits for
        its last compare's evidence nor takes it as a refusal, but follows the head rules of a lane
        without a lag."""
        ring = self.ring
        live = self._live_inserts()
        joined = next((index for index in live if ring[index].key == key), None)
        time = section_time(key)
        timed = expected is not None
        jumping = []

        def ahead():
            if not jumping:
                jumping.append(timed and joined is None and self._ahead(view, lane, expected, fork))
            return jumping[0]

        def insert():
            if self._refused(key, sent, view.latest):
                return "refuse", None
            return ("insert", None) if timed else ("entry", None)

        def head(lead):
            if timed:
                return self._head(key, sent, view, pushed, lane, expected, fork)
            return self._head_untimed(key, sent, view, pushed, lane, lead)

        index = start
        compares = 0
        cycle = 0
        compared = False    # a compare in this cycle, whose evidence acts two cycles later
        evidence = set()
        fourth = None
        walking = False
        while True:
            cycle += 1
            fresh = cycle == 1
            after = compared
            compared = False
            missing = cycle in evidence
            last = len(ring) - 1

            if fourth is None or cycle > fourth + 2:
                if index > last:
                    if walking:
                        # a walk makes no evidence, and it goes on after a drop
                        decision = head(False)
                        return (decision[0], "walk") if decision[0] in ("drop", "refuse") else decision
                    if joined is not None and not fresh:
                        return "add", joined
                    if missing and not pushed:
                        return insert()
                    if fresh or (after and timed):
                        continue
                    if missing and timed:
                        # that evidence refuses the claim of a pushed lane
                        return "drop", "head"
                    return head(compares == 0)
                if index < last and not fresh and not after and (walking or ahead()):
                    index = last
                elif index < last and not walking and ahead() and fork(False, "jump"):
                    # the header is not at hand, so the lane jumps in the next cycle
                    pass
                else:
                    entry = ring[index]
                    if entry.key == key:
                        return "add", index
                    if index not in live:
                        compares += 1
                        compared = not walking
                        if compared and joined is None and (entry.key[4] == key[4]
                                                            and earlier(time, section_time(entry.key))
                                                            or timed and not view.old
                                                            and self._later(entry, expected, fork)):
                            evidence.add(cycle + 2)
                        if compares == LOOK_AHEAD:
                            fourth = cycle
                    index += 1

            if walking:
                continue
            if joined is not None and not fresh:
                return "add", joined
            if missing and not pushed:
                return insert()
            if fourth is not None and cycle == fourth + 2:
                if not ahead():
                    return "walk", None
                walking = True

    def _sent_latest(self, eaxc: int, sent: int):
        """Latest time of the eAxC among the sections sent in full (those before the one whose
        header the pool sends), forgotten with the latest claimed time."""
        since = self.forgotten_at
        if self.last_claim is not None and self.now - self.last_claim > self.forget_ns:
            since = self.last_claim + self.forget_ns
        latest = None
        for entry in self.ring[:sent]:
            if entry.key[4] != eaxc or (entry.sent_ns is not None and entry.sent_ns < since):
                continue
            time = section_time(entry.key)
            if latest is None or earlier(latest, time):
                latest = time
        return latest

    def _refused(self, key, sent: int, latest):
        sent_time = self._sent_latest(key[4], sent)
        last_key = self.last_key.get(key[4])
        return ((latest and last_key is not None and latest.get(key[4]) == section_time(key)
                 and last_key[5:] == key[5:])
                or any(entry.key == key for entry in self.ring[max(0, sent + 1 - RECENT_SENT):sent + 1])
                or (self.ring and self.ring[-1].key == key)
                or len(self._live_inserts()) >= INSERTS
                or (sent_time is not None and earlier(section_time(key), sent_time)))

    def _insert(self, delivery: Delivery, key, position: int, entry=False):
        """The lane claims a header for its section at the head and keeps its position, and its
        grant clears the lane's pending mark. The insert moves neither the latest claimed time nor
        the last claimed key of its eAxC, nor the last stamp. An entry insert of a lane without a
        lag is anchored at its own header and stands as the last mark. While another expected lane
        has a lag its header carries the lane's mark, which every other lane then has pending."""
        lane = delivery.lane
        when = delivery.time
        index = len(self.ring)
        mark = lane if entry and self._others_timed(lane, when) else None
        inserted = Entry(key, delivery.section, when, {lane: delivery}, stand=index if entry else position,
                         stamp=when - self.lag_register[lane], entry=entry, mark=mark, mark_on=mark is not None)
        self.ring.append(inserted)
        self.cleared[lane] = when
        if entry:
            self.entry_inserted[lane] = True
            self.last_mark = inserted
        self.inserts.append(index)
        self.insert_log.append((lane, len(self.ring) - 1, delivery.time))
        self._claimed(delivery.time)
        return "pass", None

    # walk

    def section_cycles(self, lane: int, when: float):
        """Mean descriptor spacing (core cycles) of the lane's steady run from the given time, up
        to its first gap of more than STEADY_GAP_NS."""
        times = self.lane_times.get(lane, [])
        times = times[bisect.bisect_left(times, when):]
        end = 1
        while end < len(times) and times[end] - times[end - 1] <= STEADY_GAP_NS:
            end += 1
        if end < 2:
            return None
        return (times[end - 1] - times[0]) / (end - 1) / self.core_period_ns

    def _next_time(self, lane: int, when: float):
        times = self.lane_times.get(lane, ())
        index = bisect.bisect_right(times, when)
        return times[index] if index < len(times) else math.inf

    def _find(self, key, start: int):
        for index in range(start, len(self.ring)):
            if self.ring[index].key == key:
                return index
        return None

    def _walk_from(self, delivery: Delivery, key, position: int, view: View):
        """The first descriptor of a walk: its four compares at the position have failed."""
        found = self._find(key, position + LOOK_AHEAD)
        lost = (found if found is not None else len(self.ring)) - position
        bound = walk_bound(lost, self.walk_cycles, self.section_cycles(delivery.lane, delivery.time))
        live = self._live_inserts()
        origin = position
        compares = 0
        while origin < len(self.ring) and compares < LOOK_AHEAD:
            compares += origin not in live
            origin += 1
        self.walks[delivery.lane] = Walk(delivery.time, lost, bound, origin)
        return self._walk_on(delivery, key, position, view, first=True)

    def _walk_on(self, delivery: Delivery, key, position: int, view: View, first=False):
        """A descriptor of a walking lane. Before the bound the model takes the latest outcome
        that the rules allow, which is a drop unless the link pauses long enough for a walk from
        the position to reach the section, and it lists the lane's add to that section as open.
        From the bound on, the lane is placed wherever its section is. A walk that reached the
        head waits there and goes on from there with the next descriptor."""
        lane = delivery.lane
        walk = self.walks[lane]
        walk.count += 1
        when = delivery.time
        ahead = False
        if not first and self.lag[lane] is not None \
                and not any(self.ring[index].key == key for index in self._live_inserts()):
            expected = self._expected(lane, when)
            aheads = self._readings(lambda fork: self._ahead(view, lane, expected, fork))
            if len(aheads) > 1:
                self.stamp_calls += 1
            ahead = aheads[0]
        if not first and position < len(self.ring) and self.ring[position].key == key:
            # A pushed lane makes this compare only where the header is at hand, and a lane ahead
            # of the last stamp goes to the head first where it has to read that header.
            if lane in self.pushed:
                self.skip_calls += 1
            elif ahead:
                self.jump_calls += 1
            self._end_walk(lane, "position")
            return "add", position
        if ahead:
            return self._walk_jump(delivery, key, position, view, expected)

        found = self._find(key, position)
        if walk.head is not None:
            return self._walk_end(delivery, key, position, view, self._words_end(delivery), "head")
        if walk.bound is not None and walk.count >= walk.bound:
            return self._walk_end(delivery, key, position, view, self._words_end(delivery), "bound")
        self.open_adds[(lane, key)] = delivery
        reach = ((found if found is not None else len(self.ring)) - position + LOOK_AHEAD) * self.walk_cycles
        done = when + reach * self.core_period_ns
        following = self._next_time(lane, when)
        if done < following - self.margin_ns:
            return self._walk_end(delivery, key, position, view, done, "pause")

        # A walk at its fastest may already have placed the lane, which then inserts a section that
        # is missing from the pool, or it may reach the head with that section and insert or claim it.
        headers = (following + self.margin_ns - walk.start) / (FASTEST_WALK_CYCLES * self.core_period_ns)
        fastest = walk.origin + headers
        if found is None and (walk.caught or fastest >= len(self.ring)) \
                and not self._dropped_anyway(delivery, key, view):
            self.head_calls += 1
        if found is not None and fastest >= found:
            walk.caught = True
        return "drop", None

    def _walk_jump(self, delivery: Delivery, key, position: int, view: View, expected: float):
        """A walking lane ahead of the last stamp goes from its position to the open head section,
        compares there and decides at the head, where a drop leaves it waiting. A walk makes no
        evidence, and it ends with any placement, an insert too."""
        lane = delivery.lane
        pushed = lane in self.pushed

        def decide(fork):
            last = len(self.ring) - 1
            if position < last and self.ring[last].key == key:
                return "add", last
            return self._head(key, self.freed, view, pushed, lane, expected, fork)
        decision = self._settle(decide)
        if decision[0] in ("drop", "refuse"):
            self.walks[lane].head = len(self.ring)
        else:
            self._end_walk(lane, "jump")
        return decision

    def _dropped_anyway(self, delivery: Delivery, key, view: View):
        """Whether a walking lane's section that is missing from the pool is dropped wherever the
        walk stands: refused as an insert and as a claim, or, for a pushed lane, which never
        inserts before the head, dropped at the head under every reading."""
        lane = delivery.lane
        last_key = self.last_key.get(key[4]) if view.latest else None
        latest = view.latest.get(key[4])
        if self._refused(key, self.freed, view.latest) and self._repeat(key, self.freed, last_key, latest):
            return True
        if lane not in self.pushed:
            return False
        if self.lag[lane] is None:
            return self._head_untimed(key, self.freed, view, True, lane, False)[0] == "drop"
        expected = self._expected(lane, delivery.time)
        decisions = self._readings(lambda fork: self._head(key, self.freed, view, True, lane, expected, fork))
        return all(kind == "drop" for kind, _ in decisions)

    @staticmethod
    def _words_end(delivery: Delivery):
        return max([delivery.time] + list(delivery.prb_times))

    def _end_walk(self, lane: int, how: str):
        """The lane is in step again, also where the tail moved its position during the walk."""
        walk = self.walks.pop(lane)
        self.pushed.discard(lane)
        self.walk_log.append((lane, walk, walk.count, how))

    def _walk_end(self, delivery: Delivery, key, position: int, view: View, when: float, how: str):
        """A walk that matches passes the sections before its match at the given time, and one
        that matches an insert joins it. A walk that reaches the head decides there as any search
        that reaches it does. Where it claims, the walk ends. Otherwise it inserts or drops the
        section and waits at the head."""
        lane = delivery.lane
        walk = self.walks[lane]
        found = self._find(key, position if walk.head is None else walk.head)
        if found is None:
            found = next((index for index in self._live_inserts() if self.ring[index].key == key), None)
        if found is None:
            pushed = lane in self.pushed
            if self.lag[lane] is None:
                decision = self._head_untimed(key, self.freed, view, pushed, lane, False)
            else:
                expected = self._expected(lane, delivery.time)
                decision = self._settle(lambda fork: self._head(key, self.freed, view, pushed, lane, expected,
                                                                fork))
            if decision[0] == "claim":
                self._end_walk(lane, how)
            else:
                walk.head = len(self.ring)
            return decision
        self._end_walk(lane, how)
        entry = self.ring[found]
        if found in self._live_inserts():
            return "add", found
        self._pass(lane, position, found, when)
        entry.added[lane] = delivery
        self._measure(lane, entry, delivery.time)
        self.position[lane] = found + 1
        self._check_age(entry, lane)
        return "pass", None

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
        self.deliveries = sorted(deliveries, key=lambda d: d.time)
        self.lane_times = {}
        for d in deliveries:
            self.lane_times.setdefault(d.lane, []).append(d.time)
        for times in self.lane_times.values():
            times.sort()
        events = [(d.time, 1, d) for d in deliveries] + [(t, 0, lane) for t, lane in rejoins]
        events.sort(key=lambda item: (item[0], item[1]))
        for when, kind, item in events:
            if kind == 0:
                self.rejoin(item, when)
            else:
                self.deliver(item)
        return self.ring

    def outcome(self, open_lanes=None, open_windows=(), open_keys=(), open_adds=()):
        """What the ports can tell apart: ring order, lanes and late PRBs per entry, drops.
        open_lanes: lane -> ns after which the case accepts the lane's absence from any section,
        so its place there is left out. open_windows: (from ns, to ns) in which the case accepts
        any lane's absence and drops, and open_keys the sections that may be missing then.
        open_adds: (lane, key) of walking lanes that may add to the section or drop it."""
        open_lanes = open_lanes or {}

        def inside(when):
            return any(start <= when <= end for start, end in open_windows)

        entries = []
        for entry in self.ring:
            if entry.key in open_keys:
                continue
            lanes = [lane for lane in sorted(entry.added)
                     if (lane not in open_lanes or entry.first_time < open_lanes[lane])
                     and (lane, entry.key) not in open_adds]
            entries.append((entry.key, lanes))
        drops = [0, 0, 0, 0]
        for lane, delivery in self.drops:
            if not inside(delivery.time) and (lane, delivery.section.key.as_tuple()) not in open_adds:
                drops[lane] += 1
        return entries, [None if lane in open_lanes else count for lane, count in enumerate(drops)]


def readings(config: TopConfig, core_period_ns: float, deliveries, rejoins=(), jitter_ns=30.0, trials=12,
             seed=1, expected=None, walk_cycles=WALK_CYCLES):
    """The pool run by the model's times, then the runs with every lane's times moved by up to
    jitter_ns."""
    import random
    pool = Pool(config, core_period_ns, expected=expected, walk_cycles=walk_cycles)
    pool.run(deliveries, rejoins)
    rng = random.Random(seed)
    pools = [pool]
    for _ in range(trials):
        shift = [rng.uniform(-jitter_ns, jitter_ns) for _ in range(4)]
        moved = []
        for d in deliveries:
            offset = shift[d.lane]
            moved.append(Delivery(d.lane, d.section, d.time + offset, [t + offset for t in d.prb_times]))
        trial = Pool(config, core_period_ns, expected=expected, walk_cycles=walk_cycles)
        trial.run(moved, [(t + shift[lane], lane) for t, lane in rejoins])
        pools.append(trial)
    return pools


def combine(config: TopConfig, core_period_ns: float, deliveries, rejoins=(), jitter_ns=30.0,
            trials=12, seed=1, expected=None, open_lanes=None, open_windows=(), walk_cycles=WALK_CYCLES):
    """Runs the pool rules, then again with every lane's times moved by up to jitter_ns, and
    refuses a case whose outcome depends on that. A walking lane's open adds of any run are left
    out of every comparison."""
    open_lanes = {lane: when - jitter_ns for lane, when in (open_lanes or {}).items()}
    open_windows = [(start - 2 * jitter_ns, end + 2 * jitter_ns) for start, end in open_windows]
    pool, *others = readings(config, core_period_ns, deliveries, rejoins, jitter_ns, trials, seed, expected,
                             walk_cycles)
    open_keys = {entry.key for entry in pool.ring
                 if any(start <= entry.first_time <= end for start, end in open_windows)}
    open_adds = set(pool.open_adds)
    for trial in others:
        open_adds |= set(trial.open_adds)
    # a section that is in no lane's pool stays dropped at every lane
    keys = {entry.key for entry in pool.ring}
    open_adds = {(lane, key) for lane, key in open_adds if key in keys}
    pool.open_union = open_adds
    reference = pool.outcome(open_lanes, open_windows, open_keys, open_adds)
    for trial in others:
        if trial.outcome(open_lanes, open_windows, open_keys, open_adds) != reference:
            raise AmbiguousOrder("the pool outcome depends on lane timing within "
                                 f"{jitter_ns} ns")
    if pool.free_calls:
        raise AmbiguousOrder(f"{pool.free_calls} lanes deliver within {pool.margin_ns} ns of the "
                             "time at which the section at their position is sent")
    if pool.head_calls:
        raise AmbiguousOrder(f"{pool.head_calls} descriptors of walking lanes are missing from the pool where "
                             "a walk at its fastest may have placed the lane or reached the head")
    if pool.stamp_calls:
        raise AmbiguousOrder(f"{pool.stamp_calls} decisions hang on a stamp within {STAMP_MARGIN} cycles of the "
                             f"{STAMP_BAND}-cycle band or on an entry mark within {pool.margin_ns} ns of the end "
                             "of its lane's entry claims")
    if pool.jump_calls:
        raise AmbiguousOrder(f"{pool.jump_calls} searches of lanes ahead of the last stamp find their section, or "
                             "evidence that it is missing, in a compare that a header read would leave out")
    if pool.skip_calls:
        raise AmbiguousOrder(f"{pool.skip_calls} sections are at the position of a pushed walking lane, which "
                             "may leave out that compare")
    if pool.forget_calls:
        raise AmbiguousOrder(f"{pool.forget_calls} descriptors reach the head within {pool.margin_ns} ns "
                             "of the time at which the latest claimed time is forgotten")
    if pool.last_calls:
        raise AmbiguousOrder(f"{pool.last_calls} descriptors are decided within {pool.margin_ns} ns of the time "
                             "at which the last stamp is forgotten")
    if pool.lag_calls:
        raise AmbiguousOrder(f"{pool.lag_calls} descriptors are decided within {pool.margin_ns} ns of the time "
                             "at which a lane's lag is forgotten")
    if pool.old_calls:
        raise AmbiguousOrder(f"{pool.old_calls} descriptors are decided within {pool.margin_ns} ns of the time "
                             "at which the pool turns old or young")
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
