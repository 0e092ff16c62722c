"""One bench run: its traffic, timeline, expected outputs and counters, and its files."""

import random
from dataclasses import dataclass, field

from model import numerics
from model.lane import Lane, LaneConfig, Estimates
from model.top import TopConfig, Delivery, combine, readings, prb_sums, output_frame, prb_bytes, WALK_CYCLES
from model.traffic import (Channel, LinkFrame, build_link, frame_bytes, LINE_RATE_BYTES_PER_NS)
from model.wire import IDLE_WORD, frames_from_words

CORE_PERIOD_NS = 0.904224
LANE_LATENCY_NS = 40.0
TRACKER_MARGIN_NS = 1000.0
OUTPUT_SLACK_NS = 1500.0
OUTPUT_PACE = 1.2
CORE_SETTLE_NS = 600.0
CUT_EARLY_WORDS = 8
CUT_LATE_WORDS = 3
PARTIAL_WINDOW_NS = 150.0

# record flags, as the bench reads them
OPTIONAL = 0x01
LOSSY = 0x02
ANYDATA = 0x04
ALTERNATIVE = 0x08

# script operations
OP_WAIT = 0x01
OP_RX_PERIOD = 0x02
OP_RESET = 0x03
OP_RING_WRITE = 0x04
OP_RING_READ = 0x05
OP_RING_READ16 = 0x06
OP_RING_RAW = 0x07
OP_RING_SYNC = 0x08
OP_LINK_GO = 0x09
OP_MAC_READY = 0x0A
OP_WINDOW = 0x0B
OP_WAIT_OUTPUT = 0x0C
OP_WAIT_EDGES = 0x0D
OP_READ16_OBSERVED = 0x0E
OP_END = 0x0F
OP_DELAY = 0x10
OP_EXPECT_COUNT = 0x11
OP_EXPECT_AT_LEAST = 0x12

DOMAIN_CORE = 0
DOMAIN_RING = 5
NODE_TOP = 4

# counters that the bench keeps from what it sees
SEEN_LOST_PRBS = 1
SEEN_PRBS = 2
SEEN_FRAMES = 3
SEEN_MANTISSA_M256 = 4
SEEN_CLAIM_PAIRS = 5

FIGURE_CODES = {"pool_high_water": 1, "eb_high_water_lane0": 2, "eb_high_water_lane1": 3,
                "eb_high_water_lane2": 4, "eb_high_water_lane3": 5}

LANE_STATUS = {"frames_ok": 0x80, "fcs_errors": 0x82, "frames_dropped": 0x84, "sections": 0x86,
               "sections_truncated": 0x88, "eb_overflows": 0x8A,
               "sections_skipped": 0x8E, "sample_drops": 0x90}
TOP_STATUS = {"prbs_sent": 0x80, "sections_sent": 0x82, "section_drops": 0x84, "late_drops": 0x8C,
              "lost_prbs": 0x8E, "pool_high_water": 0x90}


class CaseError(Exception):
    pass


@dataclass
class Record:
    flags: int
    frame: bytes
    deadline_ns: float
    alternatives: list = field(default_factory=list)   # frames with the same header
    key: tuple = ()
    note: str = ""
    epoch: int = 0


class Case:
    def __init__(self, name: str, seed: int):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.rx_period = [2.559744, 2.560256, 2.56, 2.56]
        self.go_ns = [3000.0] * 4
        self.lane_config = [LaneConfig(enable=1) for _ in range(4)]
        self.top_config = TopConfig(lane_enable=0xF)
        self.addresses = [(bytes.fromhex("02aabbcc0000"), bytes.fromhex("02112233440" + str(n)))
                          for n in range(4)]
        self.vlan = [None, None, None, None]
        self.channels = [Channel(complex(1, 0), 60.0, 1500.0, random.Random(seed * 16 + n))
                         for n in range(4)]
        self.plan = []
        self.link_frames = [[], [], [], []]
        self.lost_bytes = [0, 0, 0, 0]
        self.core_settle_ns = CORE_SETTLE_NS
        self.pause_before = [set(), set(), set(), set()]
        self.resume_ns = [[], [], [], []]
        self.script = []
        self.rx_resets = [[], [], [], []]      # (assert ns, release ns)
        self.core_resets = []                  # (assert ns, release ns)
        self.config_changes = []               # (ns, lane or 4 for the top, dict of fields)
        self.records = []
        self.notes = []
        self.seq = [0] * 8
        self.end_ns = None
        self.ready_low = []                    # (from ns, to ns) of mac_ready low
        self.lossy = False
        self.lane_sections = [[], [], [], []]
        self.lane_counters = [None] * 4
        self.top_counters = None
        self.counter_ranges = {}
        self.period_changes = []               # (ns, link, period ns)
        self.block_time = 0.0
        self.write_word_map = False
        self.record_hooks = []
        self.open_lanes = {}                   # lane -> ns after which it may be absent from any section
        self.jitter_ns = 30.0                  # lane timing that the pool's outcome must not hang on
        self.open_windows = []                 # (from ns, to ns) in which any section or lane may be missing
        self.walk_cycles = WALK_CYCLES         # core cycles per header that a walking lane reads

    # traffic

    def add_frame(self, plan_frame, per_link=None):
        """Adds a frame of the plan to every link. per_link: link -> dict of frame_bytes
        options, 'drop' to leave it out on that link, or 'lost' to leave idle in its place."""
        index = len(self.plan)
        self.plan.append(plan_frame)
        for link in range(4):
            option = (per_link or {}).get(link, {})
            if option == "drop":
                continue
            if option == "lost":
                # start and preamble, frame, terminate, the gap before it and any idle after it
                self.lost_bytes[link] += 8 + len(self._link_frame(index, link, {}).wire) + 1 + 12 + plan_frame.gap_after
                continue
            link_frame = self._link_frame(index, link, option)
            link_frame.extra_gap += self.lost_bytes[link]
            self.lost_bytes[link] = 0
            self.link_frames[link].append(link_frame)
        return index

    def _link_frame(self, index, link, option):
        import copy
        option = dict(option)
        extra_gap = option.pop("extra_gap", 0)
        fcs_flip = option.pop("fcs_flip", False)
        flips = option.pop("flip", ())
        dropped = option.pop("drop_sections", ())
        plan_frame = self.plan[index]
        if dropped:
            plan_frame = copy.copy(plan_frame)
            plan_frame.sections = [s for i, s in enumerate(plan_frame.sections) if i not in dropped]
        seqid = (index & 0xFF) << 8
        vlan = self.vlan[link] if plan_frame.vlan_tci == -1 else plan_frame.vlan_tci
        wire = frame_bytes(plan_frame, link, self.channels[link], self.lane_config[link],
                           self.lane_config[link].pcid_match, self.addresses[link],
                           vlan, seqid, **option)
        if fcs_flip:
            wire = wire[:-1] + bytes([wire[-1] ^ 0x01])
        for offset, mask in flips:
            # bits flipped after the FCS was computed, as on a noisy link
            position = offset + (4 if self.vlan[link] is not None else 0)
            wire = wire[:position] + bytes([wire[position] ^ mask]) + wire[position + 1:]
        return LinkFrame(index, wire, 12, extra_gap, plan_frame.gap_after)

    def raw_frame(self, link, wire, extra_gap=0):
        self.link_frames[link].append(LinkFrame(-1, wire, 12, extra_gap))

    def swap_last_two(self, link):
        frames = self.link_frames[link]
        frames[-1], frames[-2] = frames[-2], frames[-1]

    # timeline

    def word_times(self, link, build):
        """Time (ns) at which each word of the link is driven, with the link's period changes."""
        changes = sorted((t, p) for t, n, p in self.period_changes if n == link)
        period = self.rx_period[link]
        times = []
        now = self.go_ns[link]
        pauses = list(build.pauses)
        resumes = list(self.resume_ns[link])
        if len(resumes) != len(pauses):
            raise CaseError(f"link {link}: {len(pauses)} pauses but {len(resumes)} resumes")
        for index in range(len(build.words)):
            if pauses and index == pauses[0]:
                pauses.pop(0)
                resume = resumes.pop(0)
                if resume < now:
                    raise CaseError(f"link {link}: resumed at {resume} ns before the segment ended at {now} ns")
                now = resume
            while changes and changes[0][0] <= now:
                period = changes.pop(0)[1]
            now += period
            times.append(now)
        return times

    def rx_reset_windows(self, link):
        # the lane's reset synchronizer lets the third edge after the release write
        return [(start, end + 2.2 * self.rx_period[link]) for start, end in self.rx_resets[link]]

    def in_reset(self, link, when):
        for start, end in self.rx_reset_windows(link):
            if start <= when <= end:
                return True
        for start, end in self.core_resets:
            if start <= when <= end + self.core_settle_ns:
                return True
        return False

    def epoch_of(self, when):
        epoch = 0
        for start, _ in self.core_resets:
            if when >= start:
                epoch += 1
        return epoch

    def config_at(self, lane, when):
        base = self.lane_config[lane] if lane < 4 else self.top_config
        values = dict(vars(base))
        for time, target, changes in self.config_changes:
            if target == lane and when >= time:
                values.update(changes)
        return (LaneConfig if lane < 4 else TopConfig)(**values)

    def configured_lanes(self, when):
        mask = self.config_at(4, when).lane_enable
        return [lane for lane in range(4) if (mask >> lane) & 1 and self.config_at(lane, when).enable]

    def expected_lanes(self, when):
        mask = self.config_at(4, when).lane_enable
        lanes = []
        for lane in range(4):
            in_reset = any(start <= when <= end for start, end in self.rx_reset_windows(lane))
            if (mask >> lane) & 1 and self.config_at(lane, when).enable and not in_reset:
                lanes.append(lane)
        return lanes

    # model

    def compute(self):
        self.records = []
        self.seq = [0] * 8
        self.lane_sections = [[], [], [], []]
        self.builds = [build_link(self.link_frames[n], self.pause_before[n]) for n in range(4)]
        self.times = [self.word_times(n, self.builds[n]) for n in range(4)]
        epochs = self.epoch_of(1e18) + 1
        deliveries = [[] for _ in range(epochs)]
        rejoins = [[] for _ in range(epochs)]
        self.lane_counters = [[None] * 4 for _ in range(epochs)]
        self.cut_variants = {}
        for link in range(4):
            self._run_lane(link, deliveries, rejoins)
        for epoch in range(epochs):
            start = self._epoch_start(epoch)
            rejoins[epoch] += [(start, lane) for lane in range(4)]
            for when, lane in self.enable_times():
                if start < when and (epoch + 1 == epochs or when < self.core_resets[epoch][0]):
                    rejoins[epoch].append((when, lane))
        self.pools = []
        self.pool_inputs = list(zip(deliveries, rejoins))
        self.out_time = 0.0
        self.close_late_words = 0
        for epoch in range(epochs):
            top = self.config_at(4, self._epoch_start(epoch))
            pool = combine(top, CORE_PERIOD_NS, deliveries[epoch], rejoins[epoch], expected=self.expected_lanes,
                           open_lanes=self.open_lanes, jitter_ns=self.jitter_ns,
                           open_windows=self.open_windows, walk_cycles=self.walk_cycles)
            self.pools.append(pool)
            self._records(epoch, pool, top)
        self.top_counters = [pool.counters for pool in self.pools]

    def enable_times(self):
        """(ns, lane) at which a configuration change brings a lane into the expected set."""
        times = []
        for when, _, _ in sorted(self.config_changes, key=lambda change: change[0]):
            before = set(self.configured_lanes(when - 1e-3))
            times += [(when, lane) for lane in self.configured_lanes(when) if lane not in before]
        return times

    def _epoch_start(self, epoch):
        return 0.0 if epoch == 0 else self.core_resets[epoch - 1][1]

    def _chosen_words(self, link, epoch):
        first = self._epoch_start(epoch)
        last = self.core_resets[epoch][0] if epoch < len(self.core_resets) else 1e18
        times = self.times[link]
        return [i for i, t in enumerate(times) if first <= t < last and not self.in_reset(link, t)
                and self.config_at(link, t).enable]

    def _run_lane(self, link, deliveries, rejoins):
        for epoch in range(len(deliveries)):
            first = self._epoch_start(epoch)
            last = self.core_resets[epoch][0] if epoch < len(self.core_resets) else 1e18
            chosen = self._chosen_words(link, epoch)
            lane = Lane(self.config_at(link, first), Estimates(), self.config_at(4, first).alpha)
            sections = self._lane_pass(link, lane, chosen, epoch)
            for section, header_time, prb_times in sections:
                # a lane whose receive reset cuts a section still delivers it, filled with zeros
                if link in self.configured_lanes(header_time):
                    deliveries[epoch].append(Delivery(link, section, header_time, prb_times))
                self.lane_sections[link].append((epoch, section, header_time, prb_times))
            self.lane_counters[epoch][link] = lane.counters
            for start, end in self.rx_reset_windows(link):
                if first <= end < last:
                    rejoins[epoch].append((end, link))
                if first <= start < last:
                    self._cut_variants(link, epoch, chosen, start, sections)

    def _cut_variants(self, link, epoch, chosen, start, nominal):
        """The reset may cut the lane's stream a few words earlier or later than the model's
        nominal cut: keep each variant of the section in progress as an alternative."""
        times = self.times[link]
        position = next((p for p, i in enumerate(chosen) if times[i] >= start), len(chosen))
        keys = {s.key.as_tuple(): s for s, _, _ in nominal}
        for shift in range(-CUT_EARLY_WORDS, CUT_LATE_WORDS + 1):
            cut = position + shift
            if cut <= 0 or cut >= len(chosen):
                continue
            kept = chosen[:cut]
            rest = [i for i in chosen[position:] if times[i] > start]
            origin = self._epoch_start(epoch)
            lane = Lane(self.config_at(link, origin), Estimates(), self.config_at(4, origin).alpha)
            variant = self._lane_pass(link, lane, kept + rest, epoch, check=False,
                                      breaks=[len(kept)])
            for section, _, _ in variant:
                key = section.key.as_tuple()
                reference = keys.get(key)
                if reference is None:
                    continue
                if section.weighted != reference.weighted:
                    if section.measurements != reference.measurements and section.measurements:
                        raise CaseError(f"{self.name}: the reset of link {link} cuts a measured section")
                    self.cut_variants.setdefault((epoch, link, key), []).append(section.weighted)

    def _lane_pass(self, link, lane, chosen, epoch, check=True, breaks=None):
        times = self.times[link]
        build = self.builds[link]
        words = [build.words[i] for i in chosen]
        if breaks is None:
            breaks = [p for p in range(1, len(chosen)) if chosen[p] != chosen[p - 1] + 1]
        frames = frames_from_words(words, breaks)
        requests = {}
        measures = {}
        out = []
        for first, last, data, terminated in frames:
            start_index = chosen[first]
            when = times[start_index]
            lane.config = self.config_at(link, when)
            lane.alpha = self.config_at(4, when).alpha
            before = len(lane.sections)
            lane.run_frame(data, terminated, 8 * start_index, 8 * (chosen[last] + 1))
            for section in lane.sections[before:]:
                header_time = self._pos_time(link, section.header_pos) + LANE_LATENCY_NS
                prb_times = [self._pos_time(link, p) + LANE_LATENCY_NS for p in section.prb_end_pos]
                if section.truncated:
                    # the rest of a truncated section follows at once
                    cut_time = times[chosen[last]] + LANE_LATENCY_NS
                    prb_times = [min(t, cut_time) for t in prb_times]
                out.append((section, header_time, prb_times))
                for k, prb in enumerate(section.prbs):
                    requests.setdefault((section.key.eaxc, prb), []).append(
                        (header_time, prb_times[k], id(section)))
                for k, (prb, _, _) in enumerate(section.measurements):
                    measures.setdefault((section.key.eaxc, prb), []).append((prb_times[k], id(section)))
        if check:
            for entry, events in measures.items():
                for measure_time, owner in events:
                    for request_from, request_to, other in requests.get(entry, ()):
                        if other != owner and request_from - TRACKER_MARGIN_NS < measure_time \
                                < request_to + TRACKER_MARGIN_NS:
                            raise CaseError(f"{self.name}: lane {link} entry {entry} requested from "
                                            f"{request_from:.0f} ns and measured at {measure_time:.0f} ns")
        return out

    def _pos_time(self, link, position):
        return self.times[link][min(position // 8, len(self.times[link]) - 1)]

    # expected outputs

    def _records(self, epoch, pool, top):
        ready = 0.0
        self.seq = [0] * 8
        dropped = {(lane, delivery.section.key.as_tuple()): delivery for lane, delivery in pool.drops}
        for entry in pool.ring:
            header = entry.header
            count = entry.key[7]
            sequence = self.seq[entry.key[4]]
            frame = output_frame(top, header, prb_sums(entry), sequence)
            self.seq[entry.key[4]] = (sequence + 1) & 0xFF
            completion = self._completion(entry, pool)
            ready = max(ready, completion)
            beats = (32 + 28 * count + 7) // 8
            self.out_time = max(self.out_time, ready)
            for start, end in self.ready_low:
                if start <= self.out_time < end:
                    self.out_time = end
            self.out_time += beats * CORE_PERIOD_NS * OUTPUT_PACE
            record = Record(LOSSY if self.lossy else 0, frame, self.out_time + OUTPUT_SLACK_NS,
                            key=entry.key, epoch=epoch)
            record.entry = entry
            record.completion = completion
            for lane, delivery in entry.added.items():
                variants = self.cut_variants.get((epoch, lane, entry.key), ())
                for variant in variants:
                    record.alternatives.append(self._frame_with(top, entry, sequence, {lane: variant}))
                if variants or (delivery.section.truncated and self.rx_resets[lane]):
                    # the pool may also leave out a lane that has left the expected set
                    record.alternatives.append(self._frame_with(top, entry, sequence, without={lane}))
                    record.alternatives += self._partial_frames(top, entry, sequence, lane)
            for lane in range(4):
                if (lane, entry.key) not in pool.open_union:
                    continue
                # a walking lane before its bound may add to the section or drop it
                if lane in entry.added:
                    record.alternatives.append(self._frame_with(top, entry, sequence, without={lane}))
                elif (lane, entry.key) in dropped:
                    record.alternatives.append(self._frame_with(top, entry, sequence,
                                                                extra={lane: dropped[(lane, entry.key)]}))
            for lane, close in entry.close.items():
                # PRBs that reach the pool at the age limit may come too late
                record.alternatives.append(self._frame_with(top, entry, sequence, late={lane: close}))
                self.close_late_words += 4 * len(close)
            self.records.append(record)
        for hook in self.record_hooks:
            hook(epoch, pool, top)

    def _partial_frames(self, top, entry, sequence, lane):
        """A lane that leaves the expected set in the middle of a PRB keeps its earlier adds in
        the sums: the PRBs near its receive reset with only the lane's first REs added."""
        delivery = entry.added[lane]
        frames = []
        for start, _ in self.rx_resets[lane]:
            for k, when in enumerate(delivery.prb_times):
                if abs(when - start) > PARTIAL_WINDOW_NS:
                    continue
                for kept in range(1, 12):
                    values = [list(prb) for prb in delivery.section.weighted]
                    values[k] = values[k][:2 * kept] + [0] * (24 - 2 * kept)
                    frames.append(self._frame_with(top, entry, sequence, {lane: values}))
        return frames

    def _frame_with(self, top, entry, sequence, replace=None, without=(), late=None, extra=None):
        """The entry's frame with some lanes' samples replaced, left out or added."""
        count = entry.key[7]
        sums = []
        lanes = dict(entry.added)
        lanes.update(extra or {})
        for k in range(count):
            total = [0] * 24
            for lane, delivery in lanes.items():
                if lane in without or k in entry.late.get(lane, ()) or k in (late or {}).get(lane, ()):
                    continue
                values = (replace or {}).get(lane, delivery.section.weighted)[k]
                for index, value in enumerate(values):
                    total[index] += value
            sums.append(total)
        return output_frame(top, entry.header, sums, sequence)

    def alternative_without(self, record, lanes, top=None):
        top = top or self.config_at(4, record.completion)
        frame = self._frame_with(top, record.entry, record.frame[20], without=lanes)
        if frame != record.frame:
            record.alternatives.append(frame)

    def sit_out_inserts(self, lane, start_ns, end_ns):
        """A lane that has just entered may sit out its sections for a while, because its search
        of the pool can outlast its descriptors, which the model does not follow. Where it sits out
        a section that it delivers between start_ns and end_ns, and the other lanes lag behind it,
        they insert that section at the head when they deliver it. Each such insert is added as an
        optional frame where it would go out, in every reading of the timing check. Sitting out a
        section must not change any section outside the window. Returns the keys so placed."""
        epoch = len(self.pools) - 1
        pool = self.pools[epoch]
        deliveries, rejoins = self.pool_inputs[epoch]
        top = self.config_at(4, self._epoch_start(epoch))
        window = {entry.key for entry in pool.ring if start_ns <= entry.first_time <= end_ns}
        reference = pool.outcome(open_keys=window, open_adds=pool.open_union)
        placed = []
        for delivery in deliveries:
            key = delivery.section.key.as_tuple()
            if delivery.lane != lane or not start_ns <= delivery.time <= end_ns or key not in window:
                continue
            others = [d for d in deliveries if d is not delivery]
            anchors = set()
            for variant in readings(top, CORE_PERIOD_NS, others, rejoins, self.jitter_ns, expected=self.expected_lanes,
                                    walk_cycles=self.walk_cycles):
                shown = variant.outcome(open_keys=window, open_adds=pool.open_union)
                if shown[0] != reference[0]:
                    raise CaseError(f"{self.name}: lane {lane} sitting out {key[5]:#x} changes sections outside "
                                    "the window")
                index = next((i for i, e in enumerate(variant.ring) if e.key == key), None)
                if index is None or lane in variant.ring[index].added:
                    continue
                anchor = next((e.key for e in variant.ring[index + 1:] if e.key not in window), None)
                if anchor in anchors:
                    continue
                anchors.add(anchor)
                entry = variant.ring[index]
                record = Record(OPTIONAL, self._frame_with(top, entry, 0), 0.0, key=key, epoch=epoch)
                record.entry = entry
                record.completion = variant.completion(entry)
                for other, close in entry.close.items():
                    record.alternatives.append(self._frame_with(top, entry, 0, late={other: close}))
                where = next((i for i, r in enumerate(self.records) if r.epoch == epoch and r.key == anchor),
                             len(self.records))
                self.records.insert(where, record)
                placed.append(key)
        return placed

    @staticmethod
    def walk_drop_range(pool):
        """Per lane, the open sections of walking lanes that the model dropped and added."""
        dropped = [0, 0, 0, 0]
        added = [0, 0, 0, 0]
        drops = {(lane, delivery.section.key.as_tuple()) for lane, delivery in pool.drops}
        keys = {entry.key: entry for entry in pool.ring}
        for lane, key in pool.open_union:
            if (lane, key) in drops:
                dropped[lane] += 1
            elif key in keys and lane in keys[key].added:
                added[lane] += 1
        return dropped, added

    def peak_pool_words(self, epoch=-1):
        """Most data words that some lane has delivered and some lane has not, by the model's
        times: a floor for the pool's high-water mark."""
        events = []
        for entry in self.pools[epoch].ring:
            count = entry.key[7]
            for k in range(count):
                times = [d.prb_times[k] for d in entry.added.values()]
                events.append((min(times), 4))
                events.append((max(times), -4))
        level = peak = 0
        for _, change in sorted(events):
            level += change
            peak = max(peak, level)
        return peak

    def _completion(self, entry, pool):
        """When the entry's last PRB completes, from the lanes that add to it or pass it."""
        return pool.completion(entry)

    # script

    def op(self, code, args=0):
        self.script.append((self.block_time, len(self.script), (code << 56) | args))

    def wait(self, when_ns):
        """Starts a block of steps at an absolute time; blocks are written in time order."""
        self.block_time = when_ns
        self.op(OP_WAIT, int(round(when_ns)) & ((1 << 48) - 1))

    def delay(self, duration_ns):
        self.op(OP_DELAY, int(round(duration_ns)))

    def op_rx_period(self, link, period_ns):
        self.op(OP_RX_PERIOD, (link << 48) | int(round(period_ns * 1e6)))

    def rx_periods(self):
        for link in range(4):
            self.op(OP_RX_PERIOD, (link << 48) | int(round(self.rx_period[link] * 1e6)))

    def reset(self, domain, release):
        self.op(OP_RESET, (domain << 48) | (int(release) << 40))

    def wait_edges(self, domain, count):
        self.op(OP_WAIT_EDGES, (domain << 48) | count)

    def ring_write(self, node, address, data):
        self.op(OP_RING_WRITE, (node << 48) | (address << 40) | (data << 32))

    def ring_read(self, node, address, expect, alternative=None, check=True):
        alternative = expect if alternative is None else alternative
        self.op(OP_RING_READ, (node << 48) | (address << 40) | (expect << 32) | (alternative << 24)
                | (int(check) << 16))

    def ring_read16(self, node, address, low, high, figure=0):
        self.op(OP_RING_READ16, (node << 48) | (address << 40) | (figure << 32) | (low << 16) | high)

    def ring_raw(self, symbols, expect0, expect2, check_data=True):
        self.op(OP_RING_RAW, (symbols[0] << 48) | (symbols[1] << 40) | (symbols[2] << 32)
                | (expect0 << 24) | (expect2 << 16) | ((0xFF if check_data else 0) << 8))

    def ring_sync(self):
        self.op(OP_RING_SYNC)

    def link_go(self, link):
        self.op(OP_LINK_GO, link << 48)

    def mac_ready(self, mode, per_mille=1000):
        self.op(OP_MAC_READY, (mode << 48) | per_mille)

    def window(self, stop):
        self.op(OP_WINDOW, int(stop) << 48)

    def wait_output(self, count=0xFFFFFFFF):
        self.op(OP_WAIT_OUTPUT, count)

    def read16_observed(self, node, address, seen, tolerance=0):
        self.op(OP_READ16_OBSERVED, (node << 48) | (address << 40) | (seen << 32) | tolerance)

    def expect_count(self, seen, value):
        self.op(OP_EXPECT_COUNT, (seen << 32) | value)

    def expect_at_least(self, seen, value):
        self.op(OP_EXPECT_AT_LEAST, (seen << 32) | value)

    def end(self):
        self.op(OP_END)

    def start_sequence(self, release_ns=100.0, config_ns=500.0):
        """Periods, reset release and the configuration of every node."""
        self.rx_periods()
        self.wait(release_ns)
        for domain in range(6):
            self.reset(domain, True)
        self.wait(config_ns)
        self.write_config()
        self.ring_sync()

    def write_config(self, nodes=range(5)):
        for node in nodes:
            registers = self.lane_config[node].registers() if node < 4 else self.top_config.registers()
            for address, value in sorted(registers.items()):
                self.ring_write(node, address, value)

    def read_counters(self, exact=True):
        """Reads every status counter of the last epoch and checks it against the model."""
        epoch = len(self.lane_counters) - 1
        for link in range(4):
            counters = self.lane_counters[epoch][link]
            values = {
                "frames_ok": counters.frames_ok,
                "fcs_errors": counters.fcs_errors,
                "frames_dropped": counters.frames_dropped,
                "sections": counters.sections,
                "sections_truncated": counters.sections_truncated,
                "eb_overflows": counters.eb_overflows,
                "sections_skipped": counters.sections_skipped,
                "sample_drops": counters.sample_drops,
            }
            for name, address in LANE_STATUS.items():
                low, high = self.counter_ranges.get((link, name), (values[name], values[name]))
                if name == "frames_ok":
                    # frames with a wrong FCS may or may not count as accepted
                    low = min(low, values[name] - counters.fcs_errors)
                if name == "fcs_errors":
                    # a truncated frame's last four bytes may or may not be checked as its FCS
                    low = min(low, values[name] - counters.truncated_fcs)
                self.ring_read16(link, address, max(0, low), min(0xFFFF, high))
            low, high = self.counter_ranges.get((link, "eb_high_water"), (0, 24))
            self.ring_read16(link, 0x8C, low, high, FIGURE_CODES[f"eb_high_water_lane{link}"])
        counters = self.top_counters[-1]
        sent = [r for r in self.records if not r.flags & OPTIONAL and r.frame and r.epoch == epoch]
        values = {"prbs_sent": sum(r.key[7] for r in sent), "sections_sent": len(sent),
                  "late_drops": counters.late_drops, "lost_prbs": counters.lost_prbs}
        either = self.pools[-1].either
        open_words = self.close_late_words + self.pools[-1].either_words
        if open_words and (4, "late_drops") not in self.counter_ranges:
            self.counter_ranges[(4, "late_drops")] = (counters.late_drops, counters.late_drops + open_words)
        observed = {"prbs_sent": SEEN_PRBS, "sections_sent": SEEN_FRAMES, "lost_prbs": SEEN_LOST_PRBS}
        for name in ("prbs_sent", "sections_sent", "late_drops", "lost_prbs"):
            limits = self.counter_ranges.get((4, name), (values[name], values[name]))
            if limits is None:
                # counted by the bench from the frames it saw since the last core reset
                self.read16_observed(NODE_TOP, TOP_STATUS[name], observed[name])
            else:
                self.ring_read16(NODE_TOP, TOP_STATUS[name], limits[0], limits[1])
        dropped_open, added_open = self.walk_drop_range(self.pools[-1])
        for lane in range(4):
            value = counters.section_drops[lane]
            low, high = self.counter_ranges.get((4, f"section_drops{lane}"),
                                                (value - either[lane] - dropped_open[lane], value + added_open[lane]))
            self.ring_read16(NODE_TOP, TOP_STATUS["section_drops"] + 2 * lane, low, high)
        low, high = self.counter_ranges.get((4, "pool_high_water"), (1, 2048))
        self.ring_read16(NODE_TOP, TOP_STATUS["pool_high_water"], low, high, FIGURE_CODES["pool_high_water"])
        self.ring_sync()

    # files

    def command_line(self):
        return "python3 -m model.gen_cases"

    def write(self, directory):
        import os
        base = os.path.join(directory, self.name)
        banner = f"// generated by {self.command_line()}, do not edit\n"
        for link in range(4):
            build = self.builds[link]
            lines = [banner]
            index = 0
            pauses = set(build.pauses)
            words = build.words
            while index < len(words):
                if index in pauses:
                    lines.append("2" + "0" * 18 + "\n")
                word = words[index]
                run = 0
                while (index + run < len(words) and words[index + run] == IDLE_WORD
                       and (index + run == index or index + run not in pauses)):
                    run += 1
                if run >= 2:
                    lines.append(f"100{run:016x}\n")
                    index += run
                    continue
                if word.ctrl:
                    lines.append(f"0{word.ctrl:02x}{word.data:016x}\n")
                else:
                    lines.append(f"{word.data:016x}\n")
                index += 1
            lines.append("f" + "0" * 18 + "\n")
            with open(f"{base}.link{link}.hex", "w") as handle:
                handle.writelines(lines)
        lines = [banner]
        for record in self.records:
            count = (len(record.frame) - 32) // 28
            deadline = int(record.deadline_ns) if record.deadline_ns else 0
            lines.append(f"a5{record.flags:02x}{count:04x}{deadline:08x}\n")
            padded = record.frame + bytes(-len(record.frame) % 8)
            for offset in range(0, len(padded), 8):
                lines.append(f"{int.from_bytes(padded[offset:offset + 8], 'little'):016x}\n")
            # other accepted contents, PRB by PRB
            for k in range(count):
                primary = record.frame[32 + 28 * k:60 + 28 * k]
                seen = {primary}
                for body in record.alternatives:
                    if body[:32] != record.frame[:32] and body[:20] + body[21:32] != record.frame[:20] + record.frame[21:32]:
                        raise CaseError("an alternative frame with another header")
                    other = body[32 + 28 * k:60 + 28 * k]
                    if other in seen:
                        continue
                    seen.add(other)
                    lines.append(f"a5{ALTERNATIVE:02x}{k:04x}00000000\n")
                    padded = other + bytes(4)
                    for offset in range(0, 32, 8):
                        lines.append(f"{int.from_bytes(padded[offset:offset + 8], 'little'):016x}\n")
        lines.append("e" + "0" * 15 + "\n")
        with open(f"{base}.expect.hex", "w") as handle:
            handle.writelines(lines)
        with open(f"{base}.script.hex", "w") as handle:
            handle.write(banner)
            handle.writelines(f"{value:016x}\n" for _, _, value in sorted(self.script))
        if self.write_word_map:
            # for each expected PRB in order, the word of each lane's stream that holds its last byte
            lines = [banner]
            for record in self.records:
                entry = record.entry
                for k in range(record.key[7]):
                    words = [entry.added[lane].section.prb_end_pos[k] // 8 if lane in entry.added else 0xFFFF
                             for lane in range(4)]
                    lines.append("".join(f"{w:04x}" for w in reversed(words)) + "\n")
            with open(f"{base}.words.hex", "w") as handle:
                handle.writelines(lines)
