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
INSERTS = 4
RECENT_CYCLES = 127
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
    count: int = 0             # descriptors since the walk began, that one included
    head: object = None        # ring length where the walk waits after reaching the head
    absent: object = None      # key of the last descriptor, where its section is not in the pool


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
    stand: object = None       # for an insert, the inserting lane's position
    sent_ns: object = None     # when the pool has sent it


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
        self.ahead = [0, 0, 0, 0]      # where the next search of a lane in rejoining starts
        self.rejoining = set()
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
        self.waited = {}         # lane -> key of its last descriptor, where that search reached the head
        self.head_calls = 0
        self.recent_calls = 0
        self.skip_calls = 0
        self.open_adds = {}      # (lane, key) -> Delivery that the lane may add or drop
        self.lane_times = {}     # lane -> sorted descriptor times, for the walk's timing
        self.now = 0.0
        self.inserts = []        # ring indices of the inserts in the pool's insert list
        self.insert_log = []     # (lane, ring index, ns) of every insert
        self.refused_inserts = []
        self.joins = []          # (lane, ring index, ns) of every join
        self.forgotten_at = -math.inf

    @property
    def age_ns(self):
        return self.config.age_limit * self.core_period_ns

    @property
    def forget_ns(self):
        return FORGET_CYCLES * self.core_period_ns

    def rejoin(self, lane: int):
        """A lane that enters the expected set searches from the oldest section in the pool,
        with no look-ahead limit, until one of its descriptors is placed."""
        self.rejoining.add(lane)
        self.walks.pop(lane, None)
        self.pushed.discard(lane)
        self.waited.pop(lane, None)
        self.position[lane] = 0
        self.ahead[lane] = 0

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
        """T of every eAxC as a descriptor at the given time sees it: all unset after
        FORGET_CYCLES without a claim."""
        if self.last_claim is None or when - self.last_claim > self.forget_ns:
            return {}
        return self.latest

    def _decide(self, key, start: int, sent: int, latest, unlimited=False, entered=False, pushed=False,
                waited=None, leading=True):
        """Where a descriptor goes from the section where its search starts: ("add", index),
        ("claim", ring length), ("drop", "head") for a search that reaches the head and claims
        nothing, or ("drop", None). sent: how many sections the pool has sent. A section counts
        among the last four sent once the pool starts to send its header, which it does as soon as
        the section before it is sent. Live inserts of other keys are passed uncounted, and a
        search that starts at the head, or at inserts before it, leads unless leading is False (a
        walk that waits at the head). entered: the lane has just entered the expected set. waited:
        the key of the lane's previous descriptor where that search reached the head and claimed
        nothing."""
        ring = self.ring
        live = self._live_inserts()
        compares = 0
        index = start
        while index < len(ring) and (unlimited or compares < LOOK_AHEAD):
            if ring[index].key == key:
                return "add", index
            if index not in live:
                compares += 1
            index += 1
        if index < len(ring):
            return "drop", None

        # the search reaches the head: keys refuse every lane, times only pushed and entering ones
        time = section_time(key)
        last_key = self.last_key.get(key[4]) if latest else None
        latest = latest.get(key[4])
        later = latest is None or earlier(latest, time)
        # the pool keeps the rest of the last claimed key beside the latest time, not its own time
        repeat = last_key is not None and latest == time and last_key[5:] == key[5:]
        if repeat or any(entry.key == key for entry in ring[max(0, sent + 1 - RECENT_SENT):sent + 1]):
            return "drop", "head"
        if pushed and not later:
            return "drop", "head"
        passed = [index for index in range(start, len(ring)) if index not in live]
        at_head = leading and not passed
        if entered:
            if latest is not None and earlier(time, latest):
                return "drop", "head"
            return ("claim", len(ring)) if at_head or later else ("drop", "head")
        if at_head or (waited is not None and waited[:5] != key[:5]):
            return "claim", len(ring)

        # A lane that passed only the open head section leads where that section is an insert, and
        # is level with the leading lane where the section took a claim in the last 127 cycles.
        if leading and passed == [len(ring) - 1]:
            head = ring[-1]
            if head.stand is not None or (later and self._recent(head)):
                return "claim", len(ring)
        return "drop", "head"

    def _recent(self, entry: Entry):
        """Whether the open head section took its last header or PRB claim within RECENT_CYCLES
        of now. A PRB is claimed when its first lane delivers it, so the model counts from the
        first delivery of each PRB and calls the outcome open within margin_ns of the limit."""
        claims = [entry.first_time] + [when for when in self.first_times(entry) if when <= self.now + self.margin_ns]
        quiet = self.now - max(claims)
        limit = RECENT_CYCLES * self.core_period_ns
        if abs(quiet - limit) < self.margin_ns:
            self.recent_calls += 1
        return quiet < limit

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
        deep = lane in self.rejoining
        self.now = when

        # a lane whose position is at a section that the pool sends moves to the next one
        reach = self._free_until(when)
        settle = self.settle.pop(lane, None)
        if settle is not None and self.freed <= settle:
            self.free_calls += 1
        position = max(self.position[lane], self.freed)
        if any(lane not in entry.added and lane not in entry.passed
               for entry in self.ring[self.position[lane]:position]):
            self.pushed.add(lane)
        start = max(self.ahead[lane], position) if deep else position
        latest = self.latest_at(when)
        self.position[lane] = position
        pushed = lane in self.pushed
        waited = self.waited.get(lane)

        # a pushed lane walks and joins, but never inserts, because its section may have been sent
        if lane in self.walks:
            decision = self._walk_on(delivery, key, position, latest)
        elif deep:
            def search(first, sent, times):
                return self._decide(key, first, sent, times, unlimited=True, entered=True, pushed=pushed)
            decision = self._timing_calls(delivery, search, start, reach, latest)
        else:
            def search(first, sent, times):
                return self._step(key, first, sent, times, pushed, waited)
            decision = self._timing_calls(delivery, search, start, reach, latest)
            if decision[0] == "refuse":
                self.refused_inserts.append((lane, key, when))
                decision = "drop", None
            elif decision[0] == "insert":
                decision = self._insert(delivery, key, position)
            elif decision[0] == "walk":
                decision = self._walk_from(delivery, key, position, latest)
        # a search that reached the head without a claim lets the lane's next one claim there
        if decision == ("drop", "head"):
            self.waited[lane] = key
        else:
            self.waited.pop(lane, None)
        if decision[0] == "pass":
            return

        kind, place = decision
        if kind == "claim":
            self._pass(lane, position, len(self.ring), when)
            self.ring.append(Entry(key, delivery.section, when, {lane: delivery}))
            self.position[lane] = len(self.ring)
            self.rejoining.discard(lane)
            self.pushed.discard(lane)
            time = section_time(key)
            if not latest:
                self.latest = {}
            if key[4] not in self.latest or earlier(self.latest[key[4]], time):
                self.latest[key[4]] = time
            self.last_key[key[4]] = key
            self._claimed(when)
        elif kind == "add" and place in self._live_inserts():
            self.ring[place].added[lane] = delivery
            self.joins.append((lane, place, when))
            self._check_age(self.ring[place], lane)
        elif kind == "add":
            entry = self.ring[place]
            self._pass(lane, position, place, when)
            entry.added[lane] = delivery
            self.position[lane] = place + 1
            self.rejoining.discard(lane)
            self.pushed.discard(lane)
            self._check_age(entry, lane)
        else:
            self.counters.section_drops[lane] += 1
            self.drops.append((lane, delivery))
            if deep:
                # the next search starts at the open head section that this one passed
                self.ahead[lane] = len(self.ring) - 1 if start < len(self.ring) else start

    def _timing_calls(self, delivery: Delivery, search, start: int, reach: int, latest):
        """The search's outcome, with a count of the descriptors whose outcome hangs on when the
        pool sends a section or forgets the latest claimed times."""
        lane = delivery.lane
        when = delivery.time
        decision = search(start, self.freed, latest)
        late = search(max(start, reach), reach, latest)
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
            other = self.latest if not latest else {}
            if search(start, self.freed, other) != decision:
                self.forget_calls += 1
        return decision

    # insert

    def _live_inserts(self):
        """The insert list: an insert leaves it once the pool sends it or every expected lane's
        position has passed the section at which the inserting lane stood."""
        lanes = self.expected(self.now)
        self.inserts = [index for index in self.inserts if index >= self.freed
                        and not all(self.position[lane] > self.ring[index].stand for lane in lanes)]
        return self.inserts

    def _step(self, key, start: int, sent: int, latest, pushed: bool, waited):
        """The search of a lane in step, one compare at a time from its position. After each
        compare without a match the lane joins an insert of its key, or, where the section just
        compared has its eAxC and a later time, inserts its own section ("insert", or "refuse").
        After four compares with neither it walks. Inserts of other keys are passed uncounted."""
        ring = self.ring
        live = self._live_inserts()
        joined = next((index for index in live if ring[index].key == key), None)
        time = section_time(key)
        compares = 0
        index = start
        while index < len(ring):
            entry = ring[index]
            if entry.key == key:
                return "add", index
            if index in live:
                index += 1
                continue
            compares += 1
            if joined is not None:
                return "add", joined
            if not pushed and entry.key[4] == key[4] and earlier(time, section_time(entry.key)):
                return ("refuse", None) if self._refused(key, sent, latest) else ("insert", None)
            if compares == LOOK_AHEAD:
                return "walk", None
            index += 1
        decision = self._decide(key, start, sent, latest, pushed=pushed, waited=waited)
        if decision[0] == "drop" and joined is not None:
            return "add", joined
        return decision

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

    def _insert(self, delivery: Delivery, key, position: int):
        """The lane claims a header for its section at the head and keeps its position. The
        insert moves neither the latest claimed time nor the last claimed key of its eAxC."""
        lane = delivery.lane
        self.ring.append(Entry(key, delivery.section, delivery.time, {lane: delivery}, stand=position))
        self.inserts.append(len(self.ring) - 1)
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

    def _walk_from(self, delivery: Delivery, key, position: int, latest):
        """The first descriptor of a walk: its four compares at the position have failed."""
        found = self._find(key, position + LOOK_AHEAD)
        lost = (found if found is not None else len(self.ring)) - position
        bound = walk_bound(lost, self.walk_cycles, self.section_cycles(delivery.lane, delivery.time))
        self.walks[delivery.lane] = Walk(delivery.time, lost, bound, absent=self.waited.get(delivery.lane))
        return self._walk_on(delivery, key, position, latest, first=True)

    def _walk_on(self, delivery: Delivery, key, position: int, latest, first=False):
        """A descriptor of a walking lane. Before the bound the model takes the latest outcome
        that the rules allow, which is a drop unless the link pauses long enough for a walk from
        the position to reach the section, and it lists the lane's add to that section as open.
        From the bound on, the lane is placed wherever its section is. A walk that reached the
        head waits there and goes on from there with the next descriptor."""
        lane = delivery.lane
        walk = self.walks[lane]
        walk.count += 1
        when = delivery.time
        if not first and position < len(self.ring) and self.ring[position].key == key:
            # a pushed lane makes this compare only where the header is at hand
            if lane in self.pushed:
                self.skip_calls += 1
            self._end_walk(lane, "position")
            return "add", position

        # A walk may reach the head with a section missing from the pool before the model's
        # bound, and then the lane's next section that is missing as well claims there.
        found = self._find(key, position)
        if found is None and walk.head is None and walk.absent is not None and walk.absent[:5] != key[:5]:
            self.head_calls += 1
        walk.absent = key if found is None else None
        if walk.head is not None:
            return self._walk_end(delivery, key, position, latest, self._words_end(delivery), "head")
        if walk.bound is not None and walk.count >= walk.bound:
            return self._walk_end(delivery, key, position, latest, self._words_end(delivery), "bound")
        self.open_adds[(lane, key)] = delivery
        reach = ((found if found is not None else len(self.ring)) - position + LOOK_AHEAD) * self.walk_cycles
        done = when + reach * self.core_period_ns
        if done < self._next_time(lane, when) - self.margin_ns:
            return self._walk_end(delivery, key, position, latest, done, "pause")
        return "drop", None

    @staticmethod
    def _words_end(delivery: Delivery):
        return max([delivery.time] + list(delivery.prb_times))

    def _end_walk(self, lane: int, how: str):
        """The lane is in step again, also where the tail moved its position during the walk."""
        walk = self.walks.pop(lane)
        self.pushed.discard(lane)
        self.walk_log.append((lane, walk, walk.count, how))

    def _walk_end(self, delivery: Delivery, key, position: int, latest, when: float, how: str):
        """A walk that matches passes the sections before its match at the given time, and one
        that matches an insert joins it. A walk that reaches the head claims there under the rule
        for any search that reaches it, or drops the section and waits at the head."""
        lane = delivery.lane
        walk = self.walks[lane]
        found = self._find(key, position if walk.head is None else walk.head)
        if found is None:
            decision = self._decide(key, len(self.ring), self.freed, latest, unlimited=True,
                                    pushed=lane in self.pushed, waited=self.waited.get(lane), leading=False)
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
        for _, kind, item in events:
            if kind == 0:
                self.rejoin(item)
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


def combine(config: TopConfig, core_period_ns: float, deliveries, rejoins=(), jitter_ns=30.0,
            trials=12, seed=1, expected=None, open_lanes=None, open_windows=(), walk_cycles=WALK_CYCLES):
    """Runs the pool rules, then again with every lane's times moved by up to jitter_ns, and
    refuses a case whose outcome depends on that. A walking lane's open adds of any run are left
    out of every comparison."""
    import random
    open_lanes = {lane: when - jitter_ns for lane, when in (open_lanes or {}).items()}
    open_windows = [(start - 2 * jitter_ns, end + 2 * jitter_ns) for start, end in open_windows]
    pool = Pool(config, core_period_ns, expected=expected, walk_cycles=walk_cycles)
    pool.run(deliveries, rejoins)
    open_keys = {entry.key for entry in pool.ring
                 if any(start <= entry.first_time <= end for start, end in open_windows)}
    rng = random.Random(seed)
    others = []
    for _ in range(trials):
        shift = [rng.uniform(-jitter_ns, jitter_ns) for _ in range(4)]
        moved = []
        for d in deliveries:
            offset = shift[d.lane]
            moved.append(Delivery(d.lane, d.section, d.time + offset, [t + offset for t in d.prb_times]))
        trial = Pool(config, core_period_ns, expected=expected, walk_cycles=walk_cycles)
        trial.run(moved, [(t + shift[lane], lane) for t, lane in rejoins])
        others.append(trial)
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
        raise AmbiguousOrder(f"{pool.head_calls} descriptors of walking lanes are missing from the pool after "
                             "a descriptor that may have waited at the head")
    if pool.recent_calls:
        raise AmbiguousOrder(f"{pool.recent_calls} searches pass the open head section within {pool.margin_ns} ns "
                             f"of {RECENT_CYCLES} cycles after its last claim")
    if pool.skip_calls:
        raise AmbiguousOrder(f"{pool.skip_calls} sections are at the position of a pushed walking lane, which "
                             "may leave out that compare")
    if pool.forget_calls:
        raise AmbiguousOrder(f"{pool.forget_calls} descriptors reach the head within {pool.margin_ns} ns "
                             "of the time at which the latest claimed time is forgotten")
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
