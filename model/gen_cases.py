"""Writes the bench's cases into tests/cases: python3 -m model.gen_cases [--only NAME]."""

import argparse
import os
import sys

from model import numerics
from model.case import Case, CaseError, SEEN_MANTISSA_M256, SEEN_CLAIM_PAIRS, NODE_TOP, DOMAIN_CORE, DOMAIN_RING, OPTIONAL, ANYDATA, CORE_PERIOD_NS, \
    OUTPUT_SLACK_NS
from model.lane import LaneConfig
from model.top import TopConfig, AmbiguousOrder
from model.traffic import FramePlan, SectionPlan, LINE_RATE_BYTES_PER_NS, build_link

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

PCID_MATCH = 0x0A5A
PCID_BASE = 0x1C3
DMRS_EVERY_THIRD = 0x0924
GO = 2000.0


def symbol_sequence(first_subframe, first_slot, first_symbol, count):
    """(subframe, slot, symbol) for count consecutive symbols."""
    subframe, slot, symbol = first_subframe, first_slot, first_symbol
    for _ in range(count):
        yield subframe, slot, symbol
        symbol += 1
        if symbol == 14:
            symbol = 0
            slot += 1
            if slot == 2:
                slot = 0
                subframe = (subframe + 1) % 10


def split_range(rng, start, count, parts):
    """Splits PRBs start .. start+count-1 into parts consecutive (start, count) pieces."""
    cuts = sorted(rng.sample(range(1, count), parts - 1)) if parts > 1 else []
    edges = [0] + cuts + [count]
    return [(start + edges[i], edges[i + 1] - edges[i]) for i in range(parts)]


def symbol_frames(case, frame_id, subframe, slot, symbol, eaxcs, prbs, max_sections=3, filter_index=0):
    """One frame per eAxC covering PRBs 0 .. prbs-1 in one to max_sections sections."""
    frames = []
    for eaxc in eaxcs:
        parts = case.rng.randint(1, max_sections)
        sections = []
        for number, (start, count) in enumerate(split_range(case.rng, 0, prbs, parts)):
            section_id = (symbol * 97 + eaxc * 13 + number * 7 + subframe * 5 + slot) & 0xFFF
            sections.append(SectionPlan(section_id, start, count))
        frames.append(FramePlan(eaxc, frame_id, subframe, slot, symbol, sections,
                                filter_index=filter_index))
    return frames


def common_config(case, dmrs_mask=DMRS_EVERY_THIRD, meas_shift=6, guard=(2, 22), carrier=24):
    identities = [(17, 0), (300, 1), (511, 0), (1007, 1)]
    for lane in range(4):
        n_id, n_scid = identities[lane]
        case.lane_config[lane] = LaneConfig(enable=1, pcid_match=PCID_MATCH, carrier_prb=carrier,
                                            guard_lo=guard[0], guard_hi=guard[1], dmrs_mask=dmrs_mask,
                                            n_id=n_id, n_scid=n_scid, meas_shift=meas_shift)
    case.top_config = TopConfig(lane_enable=0xF, age_limit=3100, alpha=3,
                                da=bytes.fromhex("0a1b2c3d4e5f"), sa=bytes.fromhex("02c0ffee0042"),
                                pcid_base=PCID_BASE)
    case.vlan = [None, 0x2064, None, 0xE123]
    gains = [complex(0.9, 0.3), complex(-0.4, 0.8), complex(0.2, -1.0), complex(0.7, 0.7)]
    noises = [40.0, 90.0, 25.0, 140.0]
    for lane in range(4):
        case.channels[lane].gain = gains[lane]
        case.channels[lane].noise = noises[lane]
        case.channels[lane].amplitude = 1800.0


def link_bytes(case, link):
    return len(case.builds[link].words) * 8


def finish(case, window=None, reach=()):
    """Script after the traffic: the output, counters and the end. reach: (count, least) pairs
    of what the bench must have seen."""
    last_go = max(case.go_ns)
    traffic_end = max(case.times[n][-1] for n in range(4))
    if window:
        case.wait(window[0])
        case.window(False)
        case.wait(window[1])
        case.window(True)
    case.wait(traffic_end + 200.0)
    case.wait_output()
    case.delay(1000.0)
    for seen, least in reach:
        case.expect_at_least(seen, least)
    if all(not r.flags and not r.alternatives for r in case.records):
        # mantissas of -256 come only from the rounding edge, so the count is worth its own check
        count = sum(1 for r in case.records for k in range(r.key[7])
                    for m in numerics.unpack_prb(r.frame[32 + 28 * k:60 + 28 * k])[1] if m == -256)
        case.expect_count(SEEN_MANTISSA_M256, count)
        case.notes.append(f"{count} mantissas of -256")
    case.read_counters()
    case.end()


def go_links(case):
    for link in sorted(range(4), key=lambda n: case.go_ns[n]):
        case.wait(case.go_ns[link])
        case.link_go(link)


def workload(symbols=7, seed=11, name="workload"):
    case = Case(name, seed)
    common_config(case)
    case.rx_period = [2.559744, 2.560256, 2.56, 2.5599]
    case.go_ns = [GO, GO + 320.0, GO + 750.0, GO + 1500.0]
    frame_id = 0x37
    for subframe, slot, symbol in symbol_sequence(3, 1, 1, symbols):
        for plan_frame in symbol_frames(case, frame_id, subframe, slot, symbol, range(8), 24):
            case.add_frame(plan_frame)
    case.start_sequence()
    go_links(case)
    case.compute()
    start = max(case.go_ns) + 1500.0
    stop = min(case.times[n][-1] for n in range(4)) - 200.0
    finish(case, (start, stop))
    return case


def spread(seed=21):
    """Full-carrier sections at line rate on every link, one link 2.7 us behind and the others
    at +/-100 ppm, between symbols of 10-PRB, one-PRB and mixed sections."""
    case = Case("spread", seed)
    common_config(case, carrier=273, guard=(3, 270))
    case.rx_period = [2.559744, 2.560256, 2.559744, 2.560256]
    case.go_ns = [GO, GO + 60.0, GO + 140.0, GO + 2700.0]
    case.vlan = [0x2064, None, 0xE123, None]
    frame_id = 0x52
    sequence = list(symbol_sequence(6, 0, 1, 4))
    subframe, slot, symbol = sequence[0]
    for plan_frame in symbol_frames(case, frame_id, subframe, slot, symbol, range(8), 16):
        case.add_frame(plan_frame)
    subframe, slot, symbol = sequence[1]
    for eaxc in range(8):
        case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol,
                                 [SectionPlan(0x200 + eaxc, 0, 273, num_field=0)]))
    subframe, slot, symbol = sequence[2]
    for eaxc in range(8):
        sections = [SectionPlan(0x300 + 3 * eaxc + k, 10 * k, 10) for k in range(3)]
        case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol, sections))
    subframe, slot, symbol = sequence[3]
    for eaxc in range(8):
        sections = [SectionPlan(0x400 + 16 * eaxc + k, 20 + k, 1) for k in range(12)]
        case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol, sections))
    case.start_sequence()
    go_links(case)
    case.compute()
    check_spread(case)
    peak = case.peak_pool_words()
    case.counter_ranges[(4, "pool_high_water")] = (int(0.8 * peak), 2048)
    case.notes.append(f"model peak of data words in the pool {peak}")
    finish(case)
    return case


def check_spread(case):
    """The case must tell per-PRB claims from per-section claims and per-word ages from
    per-section ages: whole sections in flight overflow the pool, and a lane adds to a section
    later than the age limit after the section's first word."""
    pool = case.pools[-1]
    events = []
    oldest = 0.0
    for entry in pool.ring:
        last = max(max(d.prb_times) for d in entry.added.values())
        events.append((entry.first_time, 1 + 4 * entry.key[7]))
        events.append((last, -1 - 4 * entry.key[7]))
        oldest = max(oldest, last - entry.first_time)
    level = whole = 0
    for _, change in sorted(events):
        level += change
        whole = max(whole, level)
    if whole <= 2048:
        raise ValueError(f"spread: whole sections in flight need only {whole} words")
    if oldest <= pool.age_ns:
        raise ValueError(f"spread: the latest add comes {oldest:.0f} ns after a section's first word")
    if any(pool.counters.section_drops) or pool.counters.late_drops or pool.counters.lost_prbs:
        raise ValueError("spread: the model drops or loses PRBs")
    case.notes.append(f"whole sections in flight would need {whole} words; the latest add is "
                      f"{oldest:.0f} ns after its section's first word")


SKIPPED_PER_FRAME = 9


def one_prb(seed=31):
    """Back-to-back one-PRB and two-PRB sections at line rate, every link at +100 ppm. Each frame
    is followed by short frames of one section beyond the carrier, and every other one of those is
    cut inside its PRB, with a right FCS, so that frames end on every byte of a word. The frames,
    sections and skipped sections of each lane pass 512."""
    case = Case("one_prb", seed)
    common_config(case, dmrs_mask=1 << 2, guard=(0, 273))
    case.rx_period = [2.559744] * 4
    case.go_ns = [GO, GO + 2.0, GO + 5.0, GO + 9.0]
    frame_id = 0x61
    cut_frames = []
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(2, 1, 1, 8)):
        width = 1 if number % 2 == 0 else 2
        for eaxc in range(8):
            sections = []
            for index, start in enumerate(range(0, 12, width)):
                sections.append(SectionPlan((eaxc << 8) | (symbol << 4) | index, start, width))
            case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol, sections))
            for k in range(SKIPPED_PER_FRAME):
                skipped = FramePlan(eaxc, frame_id, subframe, slot, symbol, [SectionPlan(0xF00 | k, 24 + k, 1)])
                per_link = None
                if k % 2 == 1:
                    # cut 1 to 8 bytes into the PRB
                    length = 26 + 6 + 1 + len(cut_frames) % 8
                    per_link = {link: {"cut_at": length + (4 if case.vlan[link] is not None else 0),
                                       "cut_fcs": True} for link in range(4)}
                index = case.add_frame(skipped, per_link)
                if per_link:
                    cut_frames.append(index)
    case.start_sequence()
    go_links(case)
    case.compute()
    check_one_prb(case, cut_frames)
    for lane in range(4):
        case.counter_ranges[(lane, "eb_high_water")] = (1, 24)
    finish(case)
    return case


def check_one_prb(case, cut_frames):
    """Every link ends a cut frame with a right FCS on each of the eight bytes of a word, and
    every lane counts more than 512 frames, sections and skipped sections."""
    for link in range(4):
        tails = set()
        build = case.builds[link]
        for position, link_frame in enumerate(build.frames):
            if link_frame.plan_index in cut_frames:
                # start character and seven preamble bytes, then the frame and its FCS
                tails.add((build.frame_starts[position] + 8 + len(link_frame.wire)) % 8)
        if tails != set(range(8)):
            raise ValueError(f"one_prb: link {link} ends cut frames on bytes {sorted(tails)} of a word")
        counters = case.lane_counters[-1][link]
        if min(counters.frames_ok, counters.sections, counters.sections_skipped) <= 512 or counters.fcs_errors:
            raise ValueError(f"one_prb: lane {link} counts {counters.frames_ok} frames, {counters.sections} "
                             f"sections, {counters.sections_skipped} skipped and {counters.fcs_errors} FCS errors")
    counters = case.lane_counters[-1][0]
    case.notes.append(f"{counters.frames_ok} frames, {counters.sections} sections and "
                      f"{counters.sections_skipped} skipped sections a lane")


def solve_sum(target, exponents):
    """Mantissas, one a lane, whose values weighted by 65535 add up to target."""
    def value(mantissa, exponent):
        return numerics.weighted(numerics.expand(mantissa, exponent), 65535)

    order = sorted(range(len(exponents)), key=lambda lane: -exponents[lane])
    mantissas = [0] * len(exponents)
    remaining = target
    for lane in order[:-2]:
        exponent = exponents[lane]
        mantissas[lane] = max(-256, min(255, int(round(remaining / (1 << exponent)))))
        remaining -= value(mantissas[lane], exponents[lane])
    second, last = order[-2], order[-1]
    guess = int(round(remaining / (1 << exponents[second])))
    for step in range(0, 300):
        for mantissa in (guess + step, guess - step):
            if not -256 <= mantissa <= 255:
                continue
            rest = remaining - value(mantissa, exponents[second])
            for candidate in range(-256, 256):
                if value(candidate, exponents[last]) == rest:
                    mantissas[second] = mantissa
                    mantissas[last] = candidate
                    return mantissas
    raise ValueError(f"cannot reach {target}")


def recompressor_values(rng):
    """Per PRB (exponents 0 to 9) and link: (exponent, mantissas) whose four-lane sum reaches
    2^(8+e)-1 in RE 0 I and -2^(8+e) in RE 0 Q, or the nearest reachable values for e = 9."""
    prbs = []
    for exponent in range(10):
        if exponent < 9:
            high, low = (1 << (8 + exponent)) - 1, -(1 << (8 + exponent))
        else:
            high, low = 4 * 32767, -4 * 32767
        lane_exponents = [0] + [max(0, min(8, exponent - 1))] * 3 if exponent < 9 else [8] * 4
        per_link = [[0] * 24 for _ in range(4)]
        for position, target in ((0, high), (1, low)):
            for lane, mantissa in enumerate(solve_sum(target, lane_exponents)):
                per_link[lane][position] = mantissa
        for lane in range(4):
            for position in range(2, 24):
                per_link[lane][position] = rng.randint(-40, 40)
        prbs.append([(lane_exponents[lane], per_link[lane]) for lane in range(4)])
    return prbs


def fields(seed=41):
    """Header fields, a carrier limit of 274 PRBs, the DMRS cover on eight eAxCs at PRB 0 and
    mid-band, and the recompressor at every exponent."""
    case = Case("fields", seed)
    # MEAS_SHIFT 0 keeps every unit of pilot power in the measurement, and CARRIER_PRB above
    # 274 is taken as 274
    common_config(case, dmrs_mask=0x003E, guard=(0, 273), carrier=300, meas_shift=0)
    case.top_config.alpha = 0          # taken as 1, so five zero measurements bring 4096 to 128
    case.rx_period = [2.559744, 2.560256, 2.56, 2.5601]
    case.go_ns = [GO, GO + 30.0, GO + 90.0, GO + 200.0]
    frame_id = 0x7A
    gap = int(1.2 * 1000 * LINE_RATE_BYTES_PER_NS)
    symbols = list(symbol_sequence(1, 0, 1, 8))
    # symbols 1 to 5 are DMRS symbols with flat, noiseless pilots
    for subframe, slot, symbol in symbols[:5]:
        frames = []
        for eaxc in range(8):
            sections = [SectionPlan(16 + eaxc, 0, 4, pattern="zero_pilots")]
            if eaxc == 5:
                sections.append(SectionPlan(90, 137, 3, pattern="zero_pilots"))
            if eaxc == 7:
                sections.append(SectionPlan(91, 100, 10, pattern="zero_pilots"))
            frames.append(FramePlan(eaxc, frame_id, subframe, slot, symbol, sections))
        frames[-1].gap_after = gap
        for plan_frame in frames:
            case.add_frame(plan_frame)
    subframe, slot, symbol = symbols[5]
    # sections 17 and 42 on one eAxC and symbol, rb 1, numPrbu 0, symInc, exponents above 7
    case.add_frame(FramePlan(3, frame_id, subframe, slot, symbol,
                             [SectionPlan(17, 0, 2), SectionPlan(42, 2, 2)], filter_index=2))
    case.add_frame(FramePlan(4, frame_id, subframe, slot, symbol, [SectionPlan(0xABC, 1, 6, rb=1)]))
    case.add_frame(FramePlan(6, frame_id, subframe, slot, symbol,
                             [SectionPlan(5, 0, 274, num_field=0), SectionPlan(6, 270, 5), SectionPlan(10, 274, 1)]))
    case.add_frame(FramePlan(0, frame_id, subframe, slot, symbol,
                             [SectionPlan(300, 0, 4), SectionPlan(301, 4, 2, sym_inc=1)]))
    case.add_frame(FramePlan(5, frame_id, subframe, slot, symbol, [SectionPlan(7, 137, 3)]))
    case.add_frame(FramePlan(7, frame_id, subframe, slot, symbol,
                             [SectionPlan(8, 100, 10, pattern="values",
                                          values=recompressor_values(case.rng))]))
    big = SectionPlan(9, 8, 2, pattern="values", values=[])
    for _ in range(2):
        big.values.append([(case.rng.randint(8, 15), [case.rng.randint(-256, 255) for _ in range(24)])
                           for _ in range(4)])
    case.add_frame(FramePlan(1, frame_id, subframe, slot, symbol, [big]))
    subframe, slot, symbol = symbols[6]
    # the weights of the next symbol show the estimates after the zero measurements
    for eaxc in range(8):
        case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol, [SectionPlan(60 + eaxc, 0, 4)]))
    case.add_frame(FramePlan(5, frame_id, subframe, slot, symbol + 1, [SectionPlan(70, 137, 3)]))
    case.start_sequence()
    go_links(case)
    case.compute()
    check_fields(case)
    finish(case)
    return case


def check_fields(case):
    """The generator's own checks that the case reaches what it is meant to."""
    lanes = [[s for e, s, _, _ in case.lane_sections[n]] for n in range(4)]
    for link, sections in enumerate(lanes):
        if case.lane_counters[-1][link].sections_skipped != 2 or \
                not any(s.key.num_prb == 274 for s in sections):
            raise ValueError(f"fields: lane {link} does not take CARRIER_PRB 300 as 274")
        measured = [m for s in sections for m in s.measurements]
        if any(power != 0 for _, power, kind in measured if kind == 0):
            raise ValueError("fields: a flat pilot PRB measured non-zero")
        recompressor = next(s for s in sections if s.key.section_id == 8)
        if any(w != 65535 for w in recompressor.weights):
            raise ValueError(f"fields: recompressor PRBs weighted {recompressor.weights}")
    record = next(r for r in case.records if r.key[5] == 8)
    exponents = [record.frame[32 + 28 * k] for k in range(10)]
    if exponents != list(range(10)):
        raise ValueError(f"fields: recompressor exponents {exponents}")
    case.expect_m256 = sum(1 for r in case.records for k in range((len(r.frame) - 32) // 28)
                           for m in numerics.unpack_prb(r.frame[32 + 28 * k:60 + 28 * k])[1] if m == -256)


FRAME_ID_OFFSET = 23
START_PRB_OFFSET = 28


def frames_of_symbols(case, frame_id, first, count, eaxcs=range(8), prbs=24, max_sections=3):
    """Adds count symbols of frames; returns the plan indices of each symbol's frames."""
    indices = []
    for subframe, slot, symbol in symbol_sequence(*first, count):
        symbol_indices = []
        for plan_frame in symbol_frames(case, frame_id, subframe, slot, symbol, eaxcs, prbs, max_sections):
            symbol_indices.append(case.add_frame(plan_frame))
        indices.append(symbol_indices)
    return indices


LOSS_LAG_WORDS = 30


def loss(seed=51):
    """Lost, reordered and corrupted sections with the leading link about 1 us ahead, the leading
    link losing one section of four, then, with the links aligned, one link losing a frame of 46
    one-PRB sections while traffic goes on at line rate, and a pause."""
    case = Case("loss", seed)
    common_config(case, dmrs_mask=1 << 2, guard=(0, 273))
    case.rx_period = [2.559744, 2.560256, 2.56, 2.5599]
    # Lane 1 inserts the section lost on the leading link at the head. At 910 ns behind link 0 it
    # does so in the middle of a long section of lane 0, so the insert's place in the ring does
    # not hang on timing. At 1 us it would come within 3 ns of a header claim of lane 0.
    case.go_ns = [GO, GO + 910.0, GO + 1150.0, GO + 1300.0]
    frame_id = 0x90
    for subframe, slot, symbol in symbol_sequence(0, 0, 0, 5):
        frames = symbol_frames(case, frame_id, subframe, slot, symbol, range(8), 24)
        for eaxc, plan_frame in enumerate(frames):
            per_link = {}
            multi = len(plan_frame.sections) >= 2
            if symbol == 1 and eaxc == 1 and multi:
                per_link = {3: {"drop_sections": {1}}}                 # one section lost, late link
            elif symbol == 1 and eaxc == 5:
                # A, X, B, C with X lost on the leading link
                plan_frame.sections = [SectionPlan(0x0A0 + k, 6 * k, 6) for k in range(4)]
                per_link = {0: {"drop_sections": {1}}}
                case.lost_on_leader = (frame_id, subframe, slot, symbol, eaxc, 0x0A1)
            elif symbol == 3 and eaxc == 2:
                per_link = {3: {"flip": [(FRAME_ID_OFFSET, 0x10)]}}    # frameId flipped, FCS wrong
            elif symbol == 3 and eaxc == 6:
                per_link = {1: {"flip": [(START_PRB_OFFSET, 0x04)]}}   # startPrbu flipped, FCS wrong
            index = case.add_frame(plan_frame, per_link)
            if symbol == 4 and eaxc == 3:
                case.reorder_after = index
        if symbol == 4:
            # a reordered pair of frames on link 2
            frames2 = case.link_frames[2]
            position = next(i for i, f in enumerate(frames2) if f.plan_index == case.reorder_after)
            frames2[position], frames2[position + 1] = frames2[position + 1], frames2[position]

    # aligned links: a lost frame of one-PRB sections on link 2, then 3.8 us of line rate and a pause
    aligned_from = len(case.plan)
    subframe, slot = 0, 0
    for eaxc in range(4):
        case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, 7,
                                 [SectionPlan(0x300 + 16 * eaxc + k, k, 1) for k in range(12)]))
    lost = FramePlan(6, frame_id, subframe, slot, 7, [SectionPlan(0x400 + k, k % 24, 1) for k in range(46)])
    case.add_frame(lost, {2: "lost"})
    for symbol in (8, 9, 10):
        for eaxc in range(8):
            plan_frame = FramePlan(eaxc, frame_id, subframe, slot, symbol,
                                   [SectionPlan(0x500 + 16 * eaxc + k, 2 * k, 1) for k in range(12)])
            if symbol == 10 and eaxc == 7:
                plan_frame.gap_after = int(4500 * LINE_RATE_BYTES_PER_NS)
            case.add_frame(plan_frame)
    frames_of_symbols(case, frame_id, (0, 0, 11), 1, prbs=24)
    case.start_sequence()
    go_links(case)
    case.compute()
    # The lane that loses the frame trails the others, so that its walk finds each section claimed
    case.aligned_ns = max(frame_start(case, n, aligned_from) for n in range(4)) + 3500.0
    align_links(case, aligned_from, case.aligned_ns, {2: LOSS_LAG_WORDS * WORD_NS})
    case.compute()
    check_loss(case)
    finish(case)
    return case


def frame_start(case, link, plan_index):
    position = next(i for i, f in enumerate(case.link_frames[link]) if f.plan_index == plan_index)
    return nominal_starts(case, link)[position]


def align_links(case, plan_index, start_ns, lag_ns=None):
    """Idle on every link before the frame of the plan, so that it starts at start_ns on all, or
    lag_ns[link] later."""
    for link in range(4):
        frames = case.link_frames[link]
        position = next(i for i, f in enumerate(frames) if f.plan_index == plan_index)
        nominal = nominal_starts(case, link)[position]
        start = start_ns + (lag_ns or {}).get(link, 0.0)
        if nominal > start:
            raise CaseError(f"{case.name}: link {link} is still busy at {start:.0f} ns")
        frames[position].extra_gap += int((start - nominal) * LINE_RATE_BYTES_PER_NS)


def check_loss(case):
    """The model's outcome of the two losses: a lagging lane inserts the section lost on the
    leading link and the other two join it, and the lane that lost the frame of one-PRB sections
    walks from its next descriptor, adds to every section from the walk's bound on and to every one
    after the pause."""
    pool = case.pools[-1]
    lost_key = case.lost_on_leader
    places = [index for index, e in enumerate(pool.ring) if e.key[:6] == lost_key]
    inserted = [lane for lane, index, _ in pool.insert_log if index in places]
    if len(places) != 1 or len(inserted) != 1 or sorted(pool.ring[places[0]].added) != [1, 2, 3]:
        lanes = [sorted(pool.ring[index].added) for index in places]
        raise ValueError(f"loss: the section lost on the leading link is sent with lanes {lanes}, "
                         f"inserted by lanes {inserted}")
    case.notes.append(f"lane {inserted[0]} inserts the section lost on link 0 after "
                      f"{section_name(pool.ring[places[0] - 1].key)}")
    walk = check_walk(case, 2, case.aligned_ns)
    after_pause = [r for r in case.records if r.key[3] == 11]
    if not all(2 in r.entry.added for r in after_pause):
        raise ValueError("loss: lane 2 is missing after the pause")
    case.notes.append(walk_note(case, 2, walk))


def check_walk(case, lane, after_ns):
    """The walk of the lane that begins after the given time: the model must add the lane to every
    section of its descriptors from the bound on, and list every earlier one as open."""
    pool = case.pools[-1]
    walks = [(walk, count, how) for other, walk, count, how in pool.walk_log
             if other == lane and walk.start > after_ns]
    if not walks:
        raise ValueError(f"{case.name}: lane {lane} does not walk after {after_ns:.0f} ns")
    walk, count, how = walks[0]
    descriptors = [d for d in pool.deliveries if d.lane == lane and d.time >= walk.start]
    keys = {entry.key: entry for entry in pool.ring}
    for number, delivery in enumerate(descriptors[:count], 1):
        key = delivery.section.key.as_tuple()
        if number < count and (lane, key) not in pool.open_union and key in keys:
            raise ValueError(f"{case.name}: lane {lane}'s descriptor {number} of its walk is not open")
    if walk.bound is not None:
        first = descriptors[walk.bound - 1].section.key.as_tuple()
        missing = [d for d in descriptors[walk.bound - 1:] if d.section.key.as_tuple() in keys
                   and lane not in keys[d.section.key.as_tuple()].added]
        if count > walk.bound or lane not in keys[first].added or missing:
            raise ValueError(f"{case.name}: lane {lane} is missing from {len(missing)} sections after its bound")
    return walk, count, how


def walk_note(case, lane, found):
    walk, count, how = found
    pool = case.pools[-1]
    period = pool.section_cycles(lane, walk.start)
    dropped, added = case.walk_drop_range(pool)
    bound = f"bound k = {walk.bound}" if walk.bound is not None else "no bound (T <= W)"
    return (f"lane {lane} walks after {walk.lost} lost sections at {walk.start:.0f} ns, W = {pool.walk_cycles}, "
            f"T = {period:.1f} cycles, {bound}, the model places it at descriptor {count} ({how}); "
            f"SECTION_DROPS {pool.counters.section_drops[lane] - dropped[lane]} to "
            f"{pool.counters.section_drops[lane] + added[lane]}")


def bad_frames(seed=61):
    """Frames that the parser must drop, truncated frames, a disabled lane and a link driven past
    the buffer's full check."""
    case = Case("bad_frames", seed)
    common_config(case, dmrs_mask=1 << 5, guard=(2, 22), carrier=273)
    case.lane_config[3].enable = 0
    case.top_config.lane_enable = 0x7
    case.rx_period = [2.559744, 2.560256, 2.56, 2.56]
    case.go_ns = [GO, GO + 400.0, GO + 100.0, GO + 50.0]
    frame_id = 0xB3
    bad = [
        {"header_changes": {"ethertype": 0x0800}},
        {"header_changes": {"pcid": ((PCID_MATCH ^ 0x40) << 3) | 1}},
        {"header_changes": {"direction": 1}},
        {"section_changes": {0: {"comp_hdr": 0x81}}},
        {"header_changes": {"payload_version": 2}},
        {"header_changes": {"ecpri_byte0": 0x20}},
        {"header_changes": {"message_type": 2}},
    ]
    symbols = list(symbol_sequence(3, 0, 4, 4))
    for number, (subframe, slot, symbol) in enumerate(symbols):
        frames = symbol_frames(case, frame_id, subframe, slot, symbol, range(8), 20)
        for eaxc, plan_frame in enumerate(frames):
            case.add_frame(plan_frame)
            if number < 2 and eaxc < 4 or number == 2 and eaxc == 0:
                kind = bad[(4 * number + eaxc) % len(bad)]
                junk = FramePlan(eaxc, frame_id, subframe, slot, symbol, [SectionPlan(0x7F0 + eaxc, 0, 3)])
                case.add_frame(junk, {link: dict(kind) for link in range(4)})
    # truncated on every link at a different place, then on lane 1 alone
    subframe, slot, symbol = symbols[-1]
    symbol += 1
    header_bytes = 26
    cuts = {link: {"cut_at": header_bytes + 6 + 28 * (1 + link) + 1 + 9 * (link % 3)} for link in range(4)}
    case.add_frame(FramePlan(2, frame_id, subframe, slot, symbol, [SectionPlan(0x111, 0, 6)]), cuts)
    case.add_frame(FramePlan(3, frame_id, subframe, slot, symbol, [SectionPlan(0x112, 0, 6)]),
                   {1: {"cut_at": header_bytes + 6 + 28 * 2 + 1 + 18}})
    for plan_frame in symbol_frames(case, frame_id, subframe, slot, symbol, range(4, 8), 12):
        case.add_frame(plan_frame)
    # link 2 alone, driven faster than the core can drain it, fills its buffer
    stress = FramePlan(1, frame_id, subframe, slot, symbol + 1, [SectionPlan(0x333, 0, 100)])
    stress_index = case.add_frame(stress, {0: "drop", 1: "drop", 3: "drop"})
    case.link_frames[2][-1].extra_gap = 4000
    case.start_sequence()
    go_links(case)
    case.compute()
    start = case.builds[2].frame_starts[-1]
    stress_ns = case.times[2][start // 8] - 400.0
    case.period_changes.append((stress_ns, 2, 0.9))
    case.compute()
    for record in case.records:
        if record.key[5] == 0x333:
            record.flags |= OPTIONAL | ANYDATA
            record.deadline_ns = 0
    counters = case.lane_counters[-1][2]
    case.counter_ranges[(2, "eb_overflows")] = (1, 1)
    case.counter_ranges[(2, "sections_truncated")] = (counters.sections_truncated,
                                                      counters.sections_truncated + 1)
    case.counter_ranges[(2, "fcs_errors")] = (counters.fcs_errors, counters.fcs_errors + 1)
    case.counter_ranges[(4, "prbs_sent")] = None
    case.counter_ranges[(4, "sections_sent")] = None
    case.wait(stress_ns)
    case.op_rx_period(2, 0.9)
    finish(case)
    return case


def backpressure(seed=71):
    """mac_ready low for 10 us at line rate with 1 us of spread, then a random ready."""
    case = Case("backpressure", seed)
    common_config(case)
    case.rx_period = [2.559744, 2.560256, 2.5599, 2.5601]
    case.go_ns = [GO, GO + 330.0, GO + 660.0, GO + 1000.0]
    case.lossy = True
    frames_of_symbols(case, 0x21, (5, 1, 6), 8, prbs=24)
    case.start_sequence()
    go_links(case)
    low_from, low_to = GO + 2000.0, GO + 12000.0
    case.ready_low = [(low_from, low_to)]
    case.wait(low_from)
    case.mac_ready(0)
    case.wait(low_to)
    case.mac_ready(2, 650)
    case.wait(low_to + 3000.0)
    case.mac_ready(1)
    case.compute()
    for name in ("prbs_sent", "sections_sent", "lost_prbs"):
        case.counter_ranges[(4, name)] = None
    for lane in range(4):
        case.counter_ranges[(4, f"section_drops{lane}")] = (0, 400)
    case.counter_ranges[(4, "late_drops")] = (0, 4000)
    case.counter_ranges[(4, "pool_high_water")] = (1800, 2048)
    finish(case)
    case.observed_checks = True
    return case


def nominal_starts(case, link):
    """Start time (ns) of each of the link's frames, from the last compute."""
    return [case.times[link][start // 8] for start in case.builds[link].frame_starts]


def plan_rx_reset(case, link, assert_ns, release_ns, lag_ns=600.0):
    """Holds the link's receive reset, and starts its next frame in the first cycle after. The
    link comes back lag_ns behind its old place, so that it is not the leading lane then."""
    starts = nominal_starts(case, link)
    resume_frame = max(i for i, t in enumerate(starts) if t <= release_ns - lag_ns)
    case.pause_before[link].add(resume_frame)
    case.resume_ns[link].append(release_ns + 1.5 * case.rx_period[link])
    case.rx_resets[link].append((assert_ns, release_ns))
    return resume_frame


def script_rx_reset(case, link, assert_ns, release_ns):
    case.wait(assert_ns)
    case.reset(1 + link, False)
    case.wait(release_ns)
    case.reset(1 + link, True)
    case.wait_edges(1 + link, 1)
    case.link_go(link)


def rejoin_alternatives(case, link, after_ns):
    """Sections after the lane is back may or may not include it: where a returning lane finds
    its place hangs on the order of claims at the head, or on its word buffer while it searches.
    The case sets case.open_lanes to match before its last compute."""
    rejoined = 0
    for record in case.records:
        if record.completion > after_ns and link in record.entry.added:
            case.alternative_without(record, {link})
            rejoined += 1
    drops = case.top_counters[-1].section_drops[link]
    case.counter_ranges[(4, f"section_drops{link}")] = (drops, drops + rejoined)
    case.counter_ranges[(4, "late_drops")] = (0, 4 * 600)


def rst_rx(seed=81):
    """A receive reset held with the lane enabled, then the leading lane's reset while the last
    lane is 2.7 us behind."""
    case = Case("rst_rx", seed)
    common_config(case, dmrs_mask=1 << 13)
    case.rx_period = [2.559744, 2.560256, 2.5599, 2.5601]
    case.go_ns = [GO, GO + 200.0, GO + 400.0, GO + 2700.0]
    case.vlan = [0x2064, None, 0xE123, None]
    frames_of_symbols(case, 0x44, (7, 0, 0), 6, prbs=24)
    case.start_sequence()
    go_links(case)
    case.compute()
    hold = (GO + 2000.0, GO + 5000.0)
    leading = (GO + 6200.0, GO + 7400.0)
    # short resets of lane 2 that catch its buffer pointers at other values
    short = [(GO + 8000.0 + 430.0 * k + 37.0 * k * k, GO + 8150.0 + 430.0 * k + 37.0 * k * k) for k in range(5)]
    plan_rx_reset(case, 1, *hold)
    plan_rx_reset(case, 0, *leading)
    case.open_lanes = {1: hold[1], 0: leading[1], 2: short[0][1]}
    for window in short:
        case.compute()
        plan_rx_reset(case, 2, *window, lag_ns=0.0)
    case.compute()
    script_rx_reset(case, 1, *hold)
    script_rx_reset(case, 0, *leading)
    for window in short:
        script_rx_reset(case, 2, *window)
    rejoin_alternatives(case, 1, hold[1])
    rejoin_alternatives(case, 0, leading[1])
    rejoin_alternatives(case, 2, short[0][1])
    for link in (0, 1, 2):
        counters = case.lane_counters[-1][link]
        for name in ("frames_ok", "sections", "sections_truncated", "fcs_errors"):
            value = getattr(counters, name)
            case.counter_ranges[(link, name)] = (max(0, value - 1), value + 1)
    case.notes.append("rx_rst1_n held 3 us, scaled from 100 us")
    check_mask(case, leading[0])
    finish(case)
    return case


def check_mask(case, reset_ns):
    """The case must tell a lane mask from a count of lanes: PRBs that lanes 0, 1 and 2 add
    before lane 0's reset and lane 3 adds after it, which a count would send without lane 3."""
    words = 0
    for record in case.records:
        added = record.entry.added
        if not all(lane in added for lane in range(4)):
            continue
        for k in range(record.key[7]):
            if all(added[lane].prb_times[k] < reset_ns for lane in (0, 1, 2)) \
                    and added[3].prb_times[k] > reset_ns:
                words += 4
        if any(frame != record.frame and frame[32:] == case._frame_with(
                case.config_at(4, record.completion), record.entry, record.frame[20], without={3})[32:]
                for frame in record.alternatives):
            raise ValueError("rst_rx: a frame may leave out lane 3")
    if words < 100:
        raise ValueError(f"rst_rx: only {words} words wait for lane 3 across lane 0's reset")
    case.notes.append(f"{words} words wait for lane 3 across lane 0's reset")


def rst_core(seed=91):
    """Every estimate entry read after power-up, changed by a DMRS symbol, and read again after
    a core reset in mid-traffic, with the first requests inside the initial fill."""
    case = Case("rst_core", seed)
    common_config(case, dmrs_mask=1 << 2, carrier=273, guard=(3, 270))
    case.rx_period = [2.559744, 2.560256, 2.56, 2.56]
    case.go_ns = [GO, GO + 40.0, GO + 90.0, GO + 150.0]
    frame_id = 0x12
    for symbol in (1, 2):
        for eaxc in range(8):
            case.add_frame(FramePlan(eaxc, frame_id, 1, 0, symbol,
                                     [SectionPlan(0x100 * symbol + eaxc, 0, 273, num_field=0)]))
    changed = frames_of_symbols(case, frame_id, (1, 0, 3), 1, prbs=24)[0]
    for eaxc in range(8):
        case.add_frame(FramePlan(eaxc, frame_id, 1, 0, 4, [SectionPlan(0x400 + eaxc, 0, 273, num_field=0)]))
    case.start_sequence()
    go_links(case)
    case.compute()

    # reset inside the symbol after the DMRS symbol; the links fall quiet after the frame in
    # progress and start again just after the release, so that the first weight requests
    # come inside the initial fill
    starts = nominal_starts(case, 0)
    assert_ns = starts[changed[4]] + 100.0
    release_ns = assert_ns + 300.0
    resume_ns = release_ns + 30.0
    case.core_settle_ns = 20.0
    quiet_from = next(i for i, t in enumerate(starts) if t > assert_ns)
    for link in range(4):
        frames = case.link_frames[link]
        position = next(i for i, f in enumerate(frames) if f.plan_index == quiet_from)
        gap_ns = resume_ns - nominal_starts(case, link)[position]
        frames[position].extra_gap = int(gap_ns * LINE_RATE_BYTES_PER_NS) + 8
    case.core_resets.append((assert_ns, release_ns))
    case.compute()
    check_estimates(case, release_ns)
    case.wait(assert_ns - 150.0)
    case.mac_ready(0)
    case.wait(assert_ns)
    case.reset(DOMAIN_CORE, False)
    case.wait(release_ns)
    case.reset(DOMAIN_CORE, True)
    case.wait_edges(DOMAIN_CORE, 2)
    case.mac_ready(1)
    case.wait_edges(DOMAIN_RING, 1)
    case.ring_read16(NODE_TOP, 0x82, 0, 0xFFFF)
    case.ring_read(0, 0x00, 1)
    for record in case.records:
        if record.epoch == 0:
            if record.completion > assert_ns - 600.0:
                record.flags |= OPTIONAL | ANYDATA
                record.deadline_ns = 0
            else:
                record.deadline_ns = min(record.deadline_ns, assert_ns)
    finish(case)
    return case


def check_estimates(case, release_ns):
    """Every entry of every lane is weighted 2048 after power-up (symbol 1) and again after the
    core reset (symbol 4), the DMRS symbol 2 moves the weights of symbol 3, and the first weight
    requests after the reset come within the 137-cycle fill."""
    for link in range(4):
        sections = case.lane_sections[link]
        for symbol, name in ((1, "after power-up"), (4, "after the core reset")):
            seen = set()
            for _, section, _, _ in sections:
                if section.key.symbol != symbol:
                    continue
                if any(weight != 2048 for weight in section.weights):
                    raise ValueError(f"rst_core: lane {link} has a weight other than 2048 {name}")
                seen.update((section.key.eaxc, prb) for prb in section.prbs)
            if len(seen) != 8 * 273:
                raise ValueError(f"rst_core: lane {link} reads {len(seen)} entries {name}")
        moved = [w for _, s, _, _ in sections if s.key.symbol == 3 for w in s.weights]
        if not moved or all(w == 2048 for w in moved):
            raise ValueError(f"rst_core: the DMRS symbol leaves lane {link}'s weights at 2048")
        first = min(header for epoch, _, header, _ in sections if epoch == 1)
        if first - release_ns > 137 * CORE_PERIOD_NS:
            raise ValueError(f"rst_core: lane {link}'s first request comes {first - release_ns:.0f} ns "
                             "after the release")
    case.notes.append("every entry of every lane is weighted 2048 after power-up and after the core reset")


def rst_ring(seed=101):
    """A ring reset in mid-traffic: traffic goes on, the next write sends the whole block."""
    case = Case("rst_ring", seed)
    for lane in range(4):
        case.lane_config[lane] = LaneConfig(enable=1, dmrs_mask=(1 << 2) | (1 << 5))
    case.lane_config[3].meas_shift = 6
    case.top_config = TopConfig(lane_enable=0xF, alpha=2)
    case.rx_period = [2.559744, 2.560256, 2.56, 2.5599]
    case.go_ns = [GO, GO + 100.0, GO + 300.0, GO + 450.0]
    case.vlan = [0x0005, None, None, 0x0FFF]
    frames_of_symbols(case, 0x33, (0, 1, 1), 6, prbs=20)
    case.start_sequence()
    go_links(case)
    case.compute()
    assert_ns, release_ns = GO + 3000.0, GO + 3200.0
    write_ns = GO + 4000.0
    case.wait(assert_ns)
    case.reset(DOMAIN_RING, False)
    case.wait(release_ns)
    case.reset(DOMAIN_RING, True)
    case.wait_edges(DOMAIN_RING, 1)
    case.ring_read(0, 0x00, 0x00)
    case.ring_read(NODE_TOP, 0x00, 0x00)
    case.ring_read(3, 0x0E, 8)
    case.ring_read16(2, 0x80, 1, 0xFFFF)
    case.ring_sync()
    case.wait(write_ns)
    # the whole block goes over again: every lane's DMRS_MASK, lane 3's MEAS_SHIFT and the top's
    # ALPHA return to reset values
    for lane in range(4):
        case.ring_write(lane, 0x00, 1)
    case.ring_write(NODE_TOP, 0x00, 0x0F)
    case.ring_sync()
    for lane in range(4):
        case.config_changes.append((write_ns + 300.0, lane, {"dmrs_mask": LaneConfig().dmrs_mask}))
    case.config_changes.append((write_ns + 300.0, 3, {"meas_shift": 8}))
    case.config_changes.append((write_ns + 300.0, 4, {"alpha": 3}))
    case.compute()
    check_quiet(case, write_ns - 200.0, write_ns + 1200.0)
    finish(case)
    return case


def check_quiet(case, start_ns, end_ns):
    """No lane measures in the window, so a configuration change in it has one outcome."""
    for link in range(4):
        for _, section, _, prb_times in case.lane_sections[link]:
            if section.measurements and any(start_ns <= t <= end_ns for t in prb_times):
                raise ValueError(f"{case.name}: lane {link} measures at the configuration change")


LANE_FIELDS = {0x00: 0x01, 0x01: 0xFF, 0x02: 0xF8, 0x03: 0xFF, 0x04: 0x01, 0x05: 0xFF, 0x06: 0x01,
               0x07: 0xFF, 0x08: 0x01, 0x09: 0xFF, 0x0A: 0x3F, 0x0B: 0xFF, 0x0C: 0x03, 0x0D: 0x01,
               0x0E: 0x1F}
TOP_FIELDS = {0x00: 0x0F, 0x01: 0xFF, 0x02: 0x0F, 0x03: 0x07, 0x10: 0xFF, 0x11: 0xF8}
TOP_FIELDS.update({address: 0xFF for address in range(0x04, 0x10)})
# registers whose width the specification does not give: written only inside the likely field
UNSIZED = {(0, 0x06), (0, 0x08), (0, 0x0A), (0, 0x0C)}


def ring(seed=111):
    """Every register at every node, packets for no node, packets with done set, back to back,
    then a short burst of traffic."""
    case = Case("ring", seed)
    common_config(case)
    case.rx_period = [2.559744, 2.560256, 2.56, 2.56]
    case.rx_periods()
    case.wait(100.0)
    for domain in range(6):
        case.reset(domain, True)
    case.wait(500.0)
    for node in range(5):
        fields = LANE_FIELDS if node < 4 else TOP_FIELDS
        for address, mask in sorted(fields.items()):
            for pattern in (0xA5, 0x5A, 0xFF):
                if (min(node, 1) * 0, address) in UNSIZED and node < 4:
                    pattern &= mask
                case.ring_write(node, address, pattern)
                case.ring_read(node, address, pattern, pattern & mask)
        status = range(0x80, 0x8D) if node < 4 else range(0x80, 0x92)
        for address in status:
            case.ring_read(node, address, 0, 0, check=address not in (0x8C,) or node == 4)
        unused = (0x0F, 0x10, 0x40, 0x7F, 0x8D, 0xC0, 0xFF) if node < 4 else (0x12, 0x7F, 0x92, 0xFF)
        for address in unused:
            case.ring_write(node, address, 0xC3)
            case.ring_read(node, address, 0)
        case.ring_sync()
    for hop in (5, 6, 7):
        for write in (0, 1):
            symbol = (hop << 5) | (write << 4)
            case.ring_raw((symbol, 0x03, 0x5C), ((hop - 5) << 5) | (write << 4), 0x5C)
    for hop in (0, 2, 4):
        symbol = (hop << 5) | 0x18
        case.ring_raw((symbol, 0x00, 0x99), symbol, 0x99)
    case.ring_sync()
    case.write_config()
    case.ring_sync()
    packets = sum(1 for _, _, op in case.script if op >> 56 in (0x04, 0x05, 0x07))
    start = 600.0 + 15.0 * packets + 1500.0
    case.go_ns = [start, start + 50.0, start + 100.0, start + 150.0]
    frames_of_symbols(case, 0x05, (9, 1, 12), 2, prbs=16)
    go_links(case)
    case.compute()
    finish(case)
    return case


def random_traffic(seed=5):
    """Random sections, configuration, spread and ready."""
    case = Case(f"random_seed{seed}", seed)
    rng = case.rng
    common_config(case, dmrs_mask=rng.choice((0x0804, 0x0924, 0x1112, 0x2490)),
                  meas_shift=rng.randint(3, 9), guard=(rng.randint(0, 3), rng.randint(26, 30)),
                  carrier=rng.randint(40, 273))
    case.top_config.alpha = rng.randint(0, 7)
    for lane in range(4):
        case.lane_config[lane].n_id = rng.randint(0, 1007)
        case.lane_config[lane].n_scid = rng.randint(0, 1)
        case.channels[lane].noise = rng.uniform(10.0, 300.0)
        case.channels[lane].amplitude = rng.uniform(300.0, 6000.0)
        case.vlan[lane] = rng.choice((None, rng.randint(0, 0xFFFF)))
    case.rx_period = [2.56 * (1 + rng.uniform(-1e-4, 1e-4)) for _ in range(4)]
    case.go_ns = [GO + rng.uniform(0.0, 900.0) for _ in range(4)]
    frame_id = rng.randint(0, 255)
    for subframe, slot, symbol in symbol_sequence(rng.randint(0, 9), rng.randint(0, 1), 0, 7):
        frames = []
        for eaxc in rng.sample(range(8), rng.randint(4, 8)):
            prbs = rng.randint(8, 30)
            parts = rng.randint(1, 4)
            sections = []
            for number, (start, count) in enumerate(split_range(rng, 0, prbs, parts)):
                section = SectionPlan(rng.randint(0, 4095), start, count)
                sections.append(section)
            if rng.random() < 0.3:
                sections.append(SectionPlan(rng.randint(0, 4095), 31, rng.randint(1, 4), rb=1))
            frames.append(FramePlan(eaxc, frame_id, subframe, slot, symbol, sections,
                                    filter_index=rng.randint(0, 15)))
        size = sum(32 + sum(6 + 28 * s.count for s in f.sections) for f in frames)
        frames[-1].gap_after = max(0, int(1300 * LINE_RATE_BYTES_PER_NS) - size)
        for plan_frame in sorted(frames, key=lambda f: f.eaxc):
            case.add_frame(plan_frame)
    case.start_sequence()
    case.mac_ready(2, rng.randint(600, 950))
    go_links(case)
    case.compute()
    finish(case)
    return case


def latency(seed=121):
    """Aligned lanes at line rate for the combine latency script: frames start in both halves
    of the word, with and without a VLAN tag, and sections of every length up to 24 PRBs."""
    case = Case("latency", seed)
    common_config(case, dmrs_mask=1 << 3, guard=(0, 273))
    case.rx_period = [2.559744] * 4
    case.go_ns = [GO] * 4
    case.write_word_map = True
    frame_id = 0xC8
    number = 0
    for subframe, slot, symbol in symbol_sequence(4, 0, 0, 3):
        for eaxc in range(8):
            count = 1 + (number * 7) % 24
            sections = [SectionPlan(0x100 + number, 0, count)]
            if count < 20:
                sections.append(SectionPlan(0x200 + number, count, 24 - count))
            plan_frame = FramePlan(eaxc, frame_id, subframe, slot, symbol, sections)
            plan_frame.vlan_tci = 0x0123 if number % 3 == 1 else None
            case.add_frame(plan_frame)
            number += 1
    case.start_sequence()
    go_links(case)
    case.compute()
    finish(case)
    return case


# Lane 3's lead is chosen so that its next header claim falls between two of lane 0's PRB
# claims (155.6 to 159.5 ns do); the specification gives every lead the same outcome.
CLAIM_LEAD_NS = 157.5
CLAIM_GAP_NS = 300.0

# A lead just under that range should bring one of lane 0's PRB claims up against lane 3's
# header request, so that the header claim waits a cycle. A lane that takes a waiting header
# claim as a full pool fails the run, so the wait does happen; the outcome that the case
# checks is the same with or without it.
WAIT_LEAD_NS = 155.2

# Links 1 and 3 of header_claim_pair run 0.2 ns apart in the bench's clocks, so their
# descriptors share a core cycle only where no core edge falls between them. Of the leads tried
# with the claim probe, 155.4 to 157.2 ns put both claims for the next header in one cycle,
# granted at once with the reservation, and 157.5 ns split them by a cycle.
PAIR_LEAD_NS = 156.3

# Idle after the long section's frame, so that lane 0 claims several PRBs of it between lane 3's
# last beat and lane 3's next descriptor
SPLIT_GAP_NS = 40.0


def header_claim(seed=131):
    """Lane 3 enters the expected set 157.5 ns ahead of lane 0 while lane 2 is 350 ns behind, so its
    search from the oldest section crosses about 45 one-PRB sections, outlasts its word
    buffer and ends at a 48-PRB section that lane 0 has claimed by then. Lane 3 sits that section
    out and reaches the next section of the frame while lane 0 is still delivering the long one,
    whose every PRB must still be stored and summed."""
    case = claim_case("header_claim", seed, CLAIM_LEAD_NS)
    rejoin_alternatives(case, 3, case.release_ns)
    finish(case)
    return case


def header_claim_gap(seed=133):
    """As header_claim, but the long section ends its frame and the next section of lane 3 follows
    in a frame of its own, 40 ns of idle later. Lane 0 claims several PRBs of the long section
    between lane 3's last beat and its header claim, which still reserves the rest of the long
    section. Lane 3 stands after the section it sat out, so it must add to every later section."""
    case = claim_case("header_claim_gap", seed, CLAIM_LEAD_NS, split_gap_ns=SPLIT_GAP_NS)
    long_entry, next_entry = claim_entries(case)
    last_beat = long_entry.added[3].prb_times[-1]
    header = next_entry.added[3].time
    between = sum(1 for t in long_entry.added[0].prb_times if last_beat < t < header)
    if between < 3:
        raise ValueError(f"header_claim_gap: lane 0 delivers {between} PRBs before lane 3's header")
    case.notes.append(f"lane 0 delivers {between} PRBs of the long section between lane 3's "
                      "last beat and its next header")
    sit_out_alternatives(case, 3, long_entry)
    finish(case)
    return case


def header_claim_wait(seed=135):
    """As header_claim, with lane 3 2.3 ns closer to lane 0, so that lane 3's header claim for the
    next section meets one of lane 0's PRB claims of the open long section and waits a cycle.
    Lane 3 must still claim that header, reserve the rest of the long section and add to every
    later section."""
    case = claim_case("header_claim_wait", seed, WAIT_LEAD_NS)
    long_entry, _ = claim_entries(case)
    sit_out_alternatives(case, 3, long_entry)
    finish(case)
    return case


def header_claim_wait_lane(lane, seed):
    """header_claim_wait with the lane trading links with lane 3, so that it sits out the long
    section and its header claim for the next section waits at the head while the leader still
    claims PRBs of the open long section. The lane must still claim that header, reserve the
    rest of the long section and add to every later section. Where lane 0 sits out, lane 3
    leads on its link."""
    case = claim_case(f"header_claim_wait_lane{lane}", seed, WAIT_LEAD_NS, sitting=(lane,), trade=(lane, 3))
    long_entry, _ = claim_entries(case, lane)
    sit_out_alternatives(case, lane, long_entry)
    finish(case)
    return case


def header_claim_pair(seed=137, apart_ns=0.0, name="header_claim_pair"):
    """As header_claim, but lanes 1 and 3 both rejoin 156.3 ns ahead of lane 0, on links of the
    same period whose frames have the same length (both carry a VLAN tag), and start in the same
    nanosecond. Both sit out the 48-PRB section, and both descriptors of the next section reach
    the pool in one core cycle while lane 0 still has about 18 PRBs of the long section to claim.
    So two header claims meet at the head while the open head section must be reserved.

    The lower-numbered lane 1 claims the header, which reserves the rest of the long section
    and places the new header after it, and lane 3 then compares with the section just claimed
    and adds to it. Every PRB of the long section must be stored and summed, with none lost.
    Lanes 1 and 3 may each be absent from that section and count it in SECTION_DROPS, since
    they sit it out, but both must add to every later section. With the claim probe bound
    (scripts/sim_claim_pair.sh) the run must see the two claims meet at least once."""
    case = claim_case(name, seed, PAIR_LEAD_NS, sitting=(1, 3), apart_ns=apart_ns)
    long_entry, next_entry = claim_entries(case, 1)
    claim_entries(case, 3)
    apart = next_entry.added[3].time - next_entry.added[1].time
    if abs(apart - apart_ns) > 0.5:
        raise ValueError(f"{name}: lanes 1 and 3 reach the next header {apart:.2f} ns apart")
    record = next(r for r in case.records if r.entry is long_entry)
    for lanes in ({1}, {3}, {1, 3}):
        case.alternative_without(record, lanes)
    for lane in (1, 3):
        drops = case.top_counters[-1].section_drops[lane]
        case.counter_ranges[(4, f"section_drops{lane}")] = (drops, drops + 1)
    case.counter_ranges[(4, "late_drops")] = (0, 4 * 600)
    finish(case, reach=[(SEEN_CLAIM_PAIRS, 1)])
    return case


def header_claim_pair_apart(seed=137):
    """Bad input of the claim probe: header_claim_pair with lane 3 two link words (about six core
    cycles) behind lane 1. The frames are the same, but no two claims meet, so the run fails."""
    return header_claim_pair(seed, apart_ns=2 * 2.56, name="header_claim_pair_apart")


def claim_case(name, seed, lead_ns, split_gap_ns=0.0, sitting=(3,), apart_ns=0.0, trade=()):
    """sitting: the lanes that rejoin ahead of the leader and sit out the long section; each later
    one starts apart_ns after the one before it. trade: two lanes that trade links. The leader is
    the lane on link timing 0, which is lane 0 unless it trades."""
    case = Case(name, seed)
    common_config(case, dmrs_mask=1 << 13, guard=(0, 273), carrier=273)
    links = list(range(4))
    if trade:
        first, second = trade
        links[first], links[second] = links[second], links[first]
    leader = links.index(0)
    case.leader = leader
    periods = [2.559744, 2.560256, 2.56, 2.56]
    starts = [GO, GO + 40.0, GO + 350.0, GO]
    case.rx_period = [periods[links[lane]] for lane in range(4)]
    case.go_ns = [starts[links[lane]] for lane in range(4)]
    for lane in sitting:
        case.rx_period[lane] = 2.56
        case.go_ns[lane] = GO
    frame_id = 0xD4
    for eaxc in range(8):
        sections = [SectionPlan(0x100 + 16 * eaxc + k, 2 * k, 1) for k in range(12)]
        plan_frame = FramePlan(eaxc, frame_id, 2, 1, 0, sections)
        if eaxc == 7:
            # the other lanes have claimed every earlier section before the sitting lanes rejoin
            plan_frame.gap_after = int(CLAIM_GAP_NS * LINE_RATE_BYTES_PER_NS)
        case.add_frame(plan_frame, {lane: "drop" for lane in sitting})
    if split_gap_ns:
        long_frame = FramePlan(0, frame_id, 2, 1, 1, [SectionPlan(0x200, 0, 48)])
        long_frame.gap_after = int(split_gap_ns * LINE_RATE_BYTES_PER_NS)
        long_index = case.add_frame(long_frame)
        case.add_frame(FramePlan(0, frame_id, 2, 1, 1, [SectionPlan(0x201, 48, 2)]))
    else:
        long_index = case.add_frame(FramePlan(0, frame_id, 2, 1, 1, [SectionPlan(0x200, 0, 48),
                                                                     SectionPlan(0x201, 48, 2)]))
    for eaxc in range(1, 4):
        case.add_frame(FramePlan(eaxc, frame_id, 2, 1, 1, [SectionPlan(0x210 + eaxc, 0, 6),
                                                           SectionPlan(0x220 + eaxc, 6, 1)]))
    case.builds = [build_link(case.link_frames[n], case.pause_before[n]) for n in range(4)]
    case.times = [case.word_times(n, case.builds[n]) for n in range(4)]

    # the sitting links start with the long section's frame, ahead of the leader
    for order, lane in enumerate(sitting):
        case.go_ns[lane] += (frame_start(case, leader, long_index) - lead_ns - frame_start(case, lane, long_index)
                             + order * apart_ns)
    case.release_ns = case.go_ns[sitting[0]] - 300.0
    for lane in sitting:
        case.rx_resets[lane].append((50.0, case.release_ns))
    case.rx_periods()
    case.wait(100.0)
    held = [1 + lane for lane in sitting]
    for domain in (DOMAIN_CORE, 1, 2, 3, 4, DOMAIN_RING):
        if domain not in held:
            case.reset(domain, True)
    case.wait(500.0)
    case.write_config()
    case.ring_sync()
    go_links(case)
    case.wait(case.release_ns)
    for domain in held:
        case.reset(domain, True)
    case.compute()
    for lane in sitting:
        check_header_claim(case, long_index, case.release_ns, lane)
    return case


def check_header_claim(case, long_index, release_ns, lane=3):
    """The lane delivers the long section ahead of the leader, with at least 30 sections in the
    pool when it rejoins, and every lane adds to every PRB of the long section."""
    pool = case.pools[-1]
    sections = case.plan[long_index].sections
    entry = next(e for e in pool.ring if e.key[5] == sections[0].section_id)
    if sorted(entry.added) != [0, 1, 2, 3] or entry.late or pool.counters.lost_prbs:
        raise ValueError(f"{case.name}: the long section has lanes {sorted(entry.added)}")
    leader = case.leader
    lead = entry.added[leader].time - entry.added[lane].time
    if not 100.0 < lead < 200.0:
        raise ValueError(f"{case.name}: lane {lane} leads lane {leader} by {lead:.0f} ns")
    waiting = sum(1 for e in pool.ring if e.first_time < entry.added[lane].time
                  and max(d.time for d in e.added.values()) > release_ns)
    if waiting < 30:
        raise ValueError(f"{case.name}: {waiting} sections in the pool at lane {lane}'s search")
    case.notes.append(f"lane {lane} leads lane {leader} by {lead:.0f} ns over {waiting} sections in the pool")


def claim_entries(case, lane=3):
    """The long section and the one after it, which the lane must claim while the leader still
    delivers the long one."""
    pool = case.pools[-1]
    leader = case.leader
    long_entry = next(e for e in pool.ring if e.key[5] == 0x200)
    next_entry = next(e for e in pool.ring if e.key[5] == 0x201)
    header = next_entry.added[lane].time
    unclaimed = sum(1 for t in long_entry.added[leader].prb_times if t > header)
    if pool.ring.index(next_entry) != pool.ring.index(long_entry) + 1 or unclaimed < 4:
        raise ValueError(f"{case.name}: {unclaimed} PRBs of the long section left at lane {lane}'s header")
    case.notes.append(f"{unclaimed} PRBs of the long section left to claim at lane {lane}'s header")
    return long_entry, next_entry


def sit_out_alternatives(case, lane, entry):
    """The lane sits out the section that ends its search, since its words outgrow its buffer
    on the way: the section may lack the lane, and is then counted in SECTION_DROPS. Every later
    section must have the lane."""
    record = next(r for r in case.records if r.entry is entry)
    case.alternative_without(record, {lane})
    drops = case.top_counters[-1].section_drops[lane]
    case.counter_ranges[(4, f"section_drops{lane}")] = (drops, drops + 1)
    case.counter_ranges[(4, "late_drops")] = (0, 4 * 600)


def carrier_zero(seed=141):
    """CARRIER_PRB 0 on lane 1, whose radio unit sends a numPrbu 0 section at startPrbu 0 with no
    PRBs: the lane reads and skips that section and every other one, and counts each in
    SECTIONS_SKIPPED. The other lanes take numPrbu 0 as their carrier of 24 PRBs, and every PRB
    waits the short AGE_LIMIT for lane 1, which is expected and sends nothing."""
    case = Case("carrier_zero", seed)
    common_config(case, dmrs_mask=1 << 13)
    case.lane_config[1].carrier_prb = 0
    case.top_config.age_limit = 400
    case.go_ns = [GO, GO + 20.0, GO + 60.0, GO + 120.0]
    frame_id = 0x3C
    for eaxc in range(4):
        sections = [SectionPlan(0x600 + eaxc, 0, 24, num_field=0), SectionPlan(0x610 + eaxc, 0, 2),
                    SectionPlan(0x620 + eaxc, 1, 3, rb=1)]
        case.add_frame(FramePlan(eaxc, frame_id, 4, 0, 5, sections), {1: "drop"})
        sections = [SectionPlan(0x600 + eaxc, 0, 0, num_field=0), SectionPlan(0x610 + eaxc, 0, 2),
                    SectionPlan(0x620 + eaxc, 1, 3, rb=1)]
        case.add_frame(FramePlan(eaxc, frame_id, 4, 0, 5, sections), {0: "drop", 2: "drop", 3: "drop"})
    case.start_sequence()
    go_links(case)
    case.compute()
    counters = [case.lane_counters[-1][lane] for lane in range(4)]
    if counters[1].sections or counters[1].sections_skipped != 12 or counters[0].sections != 12:
        raise ValueError("carrier_zero: lane 1 does not skip every section")
    finish(case)
    return case


# Directed cases of the lane parser and the pool word buffer

import random  # noqa: E402

from model.wire import SHORTEST_GAP  # noqa: E402

SKIPPED_START_PRB = 150
SKIPPED_PRBS = 120
SKIPPED_KEPT_PRBS = 2
SKIPPED_FOLLOWERS = 40
EB_WORDS = 16


def skipped_cut(seed=151):
    """CARRIER_PRB 100 on every lane. A frame whose only section (startPrbu 150, 120 PRBs) lies
    beyond the carrier ends after two PRBs of data with a right FCS, and 40 frames of one to three
    short sections follow at the shortest gap. Each lane reads and skips that section, sends and
    fills nothing for it, and takes every later frame whole, with no elastic buffer overflow."""
    case = Case("skipped_cut", seed)
    common_config(case, dmrs_mask=1 << 13, carrier=100)
    case.rx_period = [2.559744] * 4
    case.go_ns = [GO, GO + 20.0, GO + 60.0, GO + 120.0]
    frame_id = 0x5C
    rng = case.rng
    symbols = symbol_sequence(5, 1, 2, 1 + SKIPPED_FOLLOWERS // 8)
    subframe, slot, symbol = next(symbols)
    for eaxc in range(2):
        case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol, [SectionPlan(0x500 + eaxc, 0, 4)]))
    skipped = FramePlan(2, frame_id, subframe, slot, symbol,
                        [SectionPlan(0x5FF, SKIPPED_START_PRB, SKIPPED_PRBS)])
    kept = 26 + 6 + 28 * SKIPPED_KEPT_PRBS
    cut = {link: {"cut_at": kept + (4 if case.vlan[link] is not None else 0), "cut_fcs": True}
           for link in range(4)}
    skipped_index = case.add_frame(skipped, cut)
    shortest_gap(case)
    for subframe, slot, symbol in symbols:
        for eaxc in range(8):
            sections = []
            for number in range(rng.randint(1, 3)):
                sections.append(SectionPlan(0x600 + 16 * symbol + 2 * eaxc + 256 * number,
                                            rng.randint(0, 96), rng.randint(1, 4)))
            case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol, sections))
            shortest_gap(case)
    case.start_sequence()
    go_links(case)
    case.compute()
    check_skipped_cut(case, skipped_index)
    finish(case)
    return case


def shortest_gap(case):
    """The last frame added follows the one before it after terminate and four idle characters."""
    for link in range(4):
        case.link_frames[link][-1].gap_before = SHORTEST_GAP


def check_skipped_cut(case, skipped_index):
    """Every lane counts the cut section as skipped alone, and a zero fill of its missing PRBs at
    one beat a cycle would last long enough for the link to fill the elastic buffer."""
    fill_ns = 6 * (SKIPPED_PRBS - SKIPPED_KEPT_PRBS) * CORE_PERIOD_NS
    for link in range(4):
        counters = case.lane_counters[-1][link]
        if counters.sections_skipped != 1 or counters.sections_truncated or counters.eb_overflows:
            raise ValueError(f"skipped_cut: lane {link} counts {counters.sections_skipped} skipped and "
                             f"{counters.sections_truncated} truncated sections")
        build = case.builds[link]
        position = next(i for i, f in enumerate(build.frames) if f.plan_index == skipped_index)
        end = (build.frame_starts[position] + 8 + len(build.frames[position].wire)) // 8
        cut_ns = case.times[link][end]
        arriving = sum(1 for t in case.times[link] if cut_ns < t <= cut_ns + fill_ns)
        followers = sum(1 for start in build.frame_starts[position + 1:]
                        if case.times[link][start // 8] <= cut_ns + fill_ns)
        if arriving <= 2 * EB_WORDS or followers < 4:
            raise ValueError(f"skipped_cut: link {link} sends {arriving} words and {followers} frames "
                             "during a fill")
    case.notes.append(f"a fill would last {fill_ns:.0f} ns, over which each link sends "
                      f"{arriving} words and starts {followers} frames")


OVERFLOW_FRAMES = 60
WORD_NS = 2.56

# Seeds of buffer_overflow_random whose traffic overflows a lane's pool word buffer in release
# 1.0, three of the four such seeds from 1 to 119
OVERFLOW_SEEDS = (85, 98, 111)


def buffer_overflow(seed=201):
    """Links at 0 ppm, link 1 leading and the other three 230 to 480 words (0.6 to 1.2 us) behind
    it, with 60 frames of one to three sections of 1 to 8 PRBs back to back at line rate,
    mac_ready always high and AGE_LIMIT 3100. Every lane is placed in every section, so its pool
    word buffer must never hold more than it can take, and every PRB must carry the sum of all
    four lanes."""
    return overflow_case("buffer_overflow", seed, leader=1, spread_words=(230, 480))


def buffer_overflow_random(seed):
    """As buffer_overflow, with a random leading link, spreads of 50 to 740 words, and every
    other seed a random mac_ready."""
    rng = random.Random(seed)
    stall = rng.randint(600, 950) if seed % 2 else None
    return overflow_case(f"buffer_overflow_seed{seed}", seed, leader=rng.randint(0, 3),
                         spread_words=(50, 740), ready_per_mille=stall)


def overflow_case(name, seed, leader, spread_words, ready_per_mille=None, ppm=None, age_limit=None,
                  frames=OVERFLOW_FRAMES, long_prbs=None, beyond=None, losses=None):
    """ppm: largest link offset. long_prbs: (chance, most PRBs) of a long section. beyond: chance
    of a last section past the carrier. losses: chance of a frame lost on the most lagging link."""
    case = Case(name, seed)
    common_config(case, dmrs_mask=1 << 13, guard=(0, 273), carrier=273)
    rng = case.rng
    case.rx_period = [WORD_NS] * 4
    if ppm:
        case.rx_period = [WORD_NS * (1 + rng.uniform(-ppm, ppm) * 1e-6) for _ in range(4)]
    if age_limit:
        case.top_config.age_limit = age_limit
    case.go_ns = [GO + rng.randint(*spread_words) * WORD_NS for _ in range(4)]
    case.go_ns[leader] = GO
    lagging = max(range(4), key=lambda link: case.go_ns[link])
    lost = []
    frame_id = 0x6E
    count = 0
    for subframe, slot, symbol in symbol_sequence(8, 0, 1, (frames + 7) // 8):
        for eaxc in range(8):
            if count == frames:
                break
            sections = []
            start = 0
            for number in range(rng.randint(1, 3)):
                width = rng.randint(1, 8)
                if long_prbs and rng.random() < long_prbs[0]:
                    width = rng.randint(9, long_prbs[1])
                sections.append(SectionPlan(0x700 + 16 * symbol + 2 * eaxc + 256 * number, start, width))
                start += width
            if beyond and rng.random() < beyond:
                sections.append(SectionPlan(0x7F0 + eaxc, 273 - rng.randint(1, 4), rng.randint(5, 12)))
            per_link = None
            # a loss right after another would make the lane walk, which is not what is measured
            if losses and 4 <= count < frames - 4 and (not lost or count - lost[-1] > 4) and rng.random() < losses:
                per_link = {lagging: "lost"}
                lost.append(count)
            case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol, sections), per_link)
            count += 1
    case.start_sequence()
    if ready_per_mille:
        case.mac_ready(2, ready_per_mille)
    go_links(case)
    case.compute()
    check_overflow_case(case, frames, delivered=bool(losses or beyond))
    spreads = ", ".join(f"{(t - GO) / WORD_NS:.0f}" for t in case.go_ns)
    case.notes.append(f"links start {spreads} words after the first"
                      + (f", mac_ready {ready_per_mille} per mille" if ready_per_mille else ""))
    if ppm:
        offsets = ", ".join(f"{(period / WORD_NS - 1) * 1e6:+.0f}" for period in case.rx_period)
        case.notes.append(f"links at {offsets} ppm, AGE_LIMIT {case.top_config.age_limit}")
    if losses:
        case.notes.append(f"link {lagging} loses frames {lost}")
    finish(case)
    return case


def check_overflow_case(case, frames=OVERFLOW_FRAMES, delivered=False):
    """Every lane adds to every section, and nothing is dropped, lost or late. With delivered,
    every lane adds to every section that it delivered."""
    pool = case.pools[-1]
    lanes = {}
    for delivery in pool.deliveries:
        lanes.setdefault(delivery.section.key.as_tuple(), set()).add(delivery.lane)
    partial = [e.key[5] for e in pool.ring if e.late or e.close
               or set(e.added) != (lanes.get(e.key, set()) if delivered else {0, 1, 2, 3})]
    counters = pool.counters
    if partial or any(counters.section_drops) or counters.late_drops or counters.lost_prbs:
        raise ValueError(f"{case.name}: sections {partial} lack a lane, or the pool drops")
    if len(pool.ring) < frames:
        raise ValueError(f"{case.name}: {len(pool.ring)} sections")


PPM_OVERFLOW_FRAMES = 70
PPM_SPREAD_WORDS = 265
PPM_AGE_LIMIT = 1138

# Seeds of buffer_overflow_ppm whose traffic overflows a lane's pool word buffer in the RTL of
# commit 0d9866f, three of the seven such seeds from 1 to 600. In 108 and 388 the lane searches
# four sections after a lost frame, and in 506 the leading lane's words wait for their pipes.
PPM_OVERFLOW_SEEDS = (108, 388, 506)


def buffer_overflow_ppm(seed):
    """Links at up to 100 ppm, spreads up to 265 words, AGE_LIMIT 1138 and mac_ready 600 to 950
    per mille, with 70 frames of one to three sections of 1 to 8 PRBs, one in ten of up to 60
    PRBs, now and then a last section past the carrier, and the most lagging link losing a
    single frame now and then. Every PRB must carry the sum of every lane that delivered it."""
    rng = random.Random(seed)
    return overflow_case(f"buffer_overflow_ppm_seed{seed}", seed, leader=rng.randint(0, 3),
                         spread_words=(0, PPM_SPREAD_WORDS), ready_per_mille=rng.randint(600, 950),
                         ppm=100, age_limit=PPM_AGE_LIMIT, frames=PPM_OVERFLOW_FRAMES,
                         long_prbs=(0.1, 60), beyond=0.05, losses=0.04)


BUILDERS = {
    "workload": workload,
    "spread": spread,
    "one_prb": one_prb,
    "fields": fields,
    "loss": loss,
    "bad_frames": bad_frames,
    "backpressure": backpressure,
    "rst_rx": rst_rx,
    "rst_core": rst_core,
    "rst_ring": rst_ring,
    "ring": ring,
    "random_seed5": random_traffic,
    "latency": latency,
    "header_claim": header_claim,
    "header_claim_gap": header_claim_gap,
    "header_claim_wait": header_claim_wait,
    "header_claim_wait_lane0": lambda: header_claim_wait_lane(0, 139),
    "header_claim_wait_lane1": lambda: header_claim_wait_lane(1, 143),
    "header_claim_wait_lane2": lambda: header_claim_wait_lane(2, 147),
    "header_claim_pair": header_claim_pair,
    "carrier_zero": carrier_zero,
}

BUILDERS.update({
    "skipped_cut": skipped_cut,
    "buffer_overflow": buffer_overflow,
})
BUILDERS.update({f"buffer_overflow_seed{seed}": (lambda seed=seed: buffer_overflow_random(seed))
                 for seed in OVERFLOW_SEEDS})
BUILDERS.update({f"buffer_overflow_ppm_seed{seed}": (lambda seed=seed: buffer_overflow_ppm(seed))
                 for seed in PPM_OVERFLOW_SEEDS})

# Inputs on which a check of the bench must fail; only with --bad, and never into tests/cases
BAD_BUILDERS = {
    "header_claim_pair_apart": header_claim_pair_apart,
}


# Directed runs of the pool's claim rules: the latest claimed time, the last four sections sent
# and the lanes' header caches

RULE_GAP_NS = 1000.0
WORD_NS = 2.56


def frame_symbols(frame_id, subframe, slot, symbol):
    """(frameId, subframe, slot, symbol) of one symbol after another, frameId counting on."""
    while True:
        for subframe, slot, symbol in symbol_sequence(subframe, slot, symbol, 28 * (10 - subframe) - 14 * slot - symbol):
            yield frame_id, subframe, slot, symbol
        frame_id, subframe, slot, symbol = (frame_id + 1) & 0xFF, 0, 0, 0


def one_section_frames(case, frame_id, first, count, prbs, eaxcs=range(8), section_base=0x100):
    """count frames of one section each, at successive symbol times from first, with eAxCs in
    turn and 1 to prbs PRBs at a random start inside the carrier of 24."""
    indices = []
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(*first, count)):
        size = case.rng.randint(1, prbs)
        start = case.rng.randint(0, 24 - size)
        eaxc = eaxcs[number % len(eaxcs)]
        section = SectionPlan((section_base + number) & 0xFFF, start, size)
        indices.append(case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol, [section])))
    return indices


def sent_twice(seed=151):
    """Sections A to E of one eAxC share one symbol time and differ in sectionId. Each group
    arrives on aligned links after the pool has sent everything: A, A again, B and C, A on
    link 2 alone, D and E, then A. The second A and the lone A are among the last four sections
    sent, so each lane that delivers them drops them and counts each in SECTION_DROPS. The last A
    comes after four other sections and is sent again."""
    case = Case("sent_twice", seed)
    common_config(case, dmrs_mask=0)
    case.top_config.age_limit = 400
    case.go_ns = [GO, GO + 3.0, GO + 6.0, GO + 9.0]
    frame_id, subframe, slot, symbol = 0x2A, 3, 1, 9
    sizes = {name: case.rng.randint(1, 3) for name in "ABCDE"}
    sections = {name: SectionPlan(0x150 + number, 4 * number, sizes[name]) for number, name in enumerate("ABCDE")}
    groups = [("A", None), ("A", None), ("BC", None), ("A", 2), ("DE", None), ("A", None)]
    gap = int(RULE_GAP_NS * LINE_RATE_BYTES_PER_NS)
    for names, alone in groups:
        for number, name in enumerate(names):
            plan_frame = FramePlan(5, frame_id, subframe, slot, symbol, [sections[name]])
            if number == len(names) - 1:
                plan_frame.gap_after = gap
            per_link = None if alone is None else {link: "lost" for link in range(4) if link != alone}
            case.add_frame(plan_frame, per_link)
    case.start_sequence()
    go_links(case)
    case.compute()
    sent = [sections_named(case, r.key[5]) for r in case.records]
    drops = case.top_counters[-1].section_drops
    if sent != list("ABCDEA") or drops != [1 + (lane == 2) for lane in range(4)]:
        raise ValueError(f"sent_twice: the model sends {''.join(sent)} with drops {drops}")
    case.notes.append(f"sections sent {''.join(sent)}, SECTION_DROPS {drops}")
    finish(case)
    return case


def sections_named(case, section_id):
    return "ABCDE"[section_id - 0x150]


def late_lane(seed=153):
    """Links at 0 ppm with link 1 390 words (about 1 us) behind the others, AGE_LIMIT 300 (271 ns),
    and 50 frames of one one-PRB section each at line rate, one symbol time after another. Every
    section is sent on age before lane 1 delivers it, so lane 1's descriptors are earlier than the
    latest claimed time of their eAxC, or are the last section claimed for it, and are dropped:
    50 frames of lanes 0, 2 and 3, and SECTION_DROPS 50 at lane 1."""
    case = Case("late_lane", seed)
    common_config(case, dmrs_mask=0)
    case.top_config.age_limit = 300
    case.rx_period = [2.56] * 4
    case.go_ns = [GO, GO + 390 * WORD_NS, GO, GO]
    one_section_frames(case, 0x4B, (2, 0, 0), 50, prbs=1)
    case.start_sequence()
    go_links(case)
    case.compute()
    check_late(case, [1], 50)
    finish(case)
    return case


def late_lane_short_age(seed=155):
    """As late_lane with AGE_LIMIT 0 and links 1 to 3 30 words (77 ns) behind link 0. Each
    section is sent once lane 0 has added to it, before the others deliver it, and they must
    drop it rather than claim it again. A lane that still finds the section while the pool sends
    it counts its words in LATE_DROPS instead, so both counters take a range. With AGE_LIMIT 0
    the head section closes on age before its PRB is claimed, which the model does not follow,
    so a PRB may also go out as zeros and count in LOST_PRBS."""
    case = Case("late_lane_short_age", seed)
    common_config(case, dmrs_mask=0)
    case.top_config.age_limit = 0
    case.rx_period = [2.56] * 4
    case.go_ns = [GO, GO + 30 * WORD_NS, GO + 30 * WORD_NS, GO + 30 * WORD_NS]
    # The links carry the same frames whole words apart at 0 ppm, so the lanes keep their spacing
    # to a core cycle or two. Moved by 30 ns, a late lane would come within the model's 70 ns
    # margin of the age limit, where its words may or may not be added.
    case.jitter_ns = 3.0
    case.lossy = True
    one_section_frames(case, 0x4C, (5, 1, 3), 50, prbs=1)
    case.start_sequence()
    go_links(case)
    case.compute()
    check_late(case, [1, 2, 3], 50)
    case.counter_ranges[(4, "lost_prbs")] = None
    finish(case)
    return case


def check_late(case, late, count):
    """Every section is sent once, without the late lanes, each of which drops or adds late."""
    pool = case.pools[-1]
    if len(case.records) != count or any(sorted(r.entry.added) != [n for n in range(4) if n not in late]
                                         for r in case.records):
        raise ValueError(f"{case.name}: the model sends {len(case.records)} frames")
    for lane in late:
        if pool.counters.section_drops[lane] != count:
            raise ValueError(f"{case.name}: lane {lane} drops {pool.counters.section_drops[lane]} sections")
    case.notes.append(f"SECTION_DROPS {pool.counters.section_drops}, of which {pool.either} may be late adds")


def leader_lost_section(seed=157):
    """Links at 0 ppm with link 2 leading and links 0, 3 and 1 2, 4 and 7 words (5 to 18 ns)
    behind it. After four frames comes a frame of one 30-PRB section whose copy on link 2 carries
    a wrong ecpriPcid, so lane 2 drops that frame and counts it in FRAMES_DROPPED. Lane 2's next
    descriptor reaches the head past only the others' 30-PRB section, which lane 0 is still
    claiming, and its time is later than every time claimed, so it claims there. Lane 2 must add
    to each of the ten later sections."""
    case = Case("leader_lost_section", seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.rx_period = [2.56] * 4
    case.go_ns = [GO + 2 * WORD_NS, GO + 7 * WORD_NS, GO, GO + 4 * WORD_NS]
    frame_id = 0x5D
    symbols = list(symbol_sequence(8, 1, 6, 15))
    for number, (subframe, slot, symbol) in enumerate(symbols):
        eaxc = (3 * number) % 8
        per_link = None
        if number == 4:
            sections = [SectionPlan(0x300, 0, 30)]
            per_link = {2: {"header_changes": {"pcid": ((PCID_MATCH ^ 0x100) << 3) | eaxc}}}
        else:
            size = case.rng.randint(1, 3)
            sections = [SectionPlan(0x200 + number, case.rng.randint(0, 270 - size), size)]
        case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol, sections), per_link)
    case.start_sequence()
    go_links(case)
    case.compute()
    later = [r for r in case.records if r.key[5] > 0x204 and r.key[5] < 0x300]
    long_record = next(r for r in case.records if r.key[5] == 0x300)
    if len(later) != 10 or any(2 not in r.entry.added for r in later) or 2 in long_record.entry.added:
        raise ValueError(f"{case.name}: lane 2 is not in every later section")
    if case.lane_counters[-1][2].frames_dropped != 1 or any(case.top_counters[-1].section_drops):
        raise ValueError(f"{case.name}: lane 2 drops {case.lane_counters[-1][2].frames_dropped} frames")
    case.notes.append("lane 2 claims the section after the one it lost and adds to every later one")
    finish(case)
    return case


LOST_FRAME_SECTIONS = 43
LOST_LINK = 2
LOST_LAG_WORDS = 4
LOST_BEFORE = 4


def lost_frame(seed=171):
    """Links at 0 ppm, link 2 four words (10 ns) behind the others, and frames of 43 one-PRB
    sections back to back. Link 2 loses the fifth frame, so lane 2 walks from its next descriptor
    and must add to every section from its bound on, in time."""
    return lost_frames_case("lost_frame", seed, 1)


def lost_frames(seed=173):
    """As lost_frame, with four to six frames in a row lost on link 2."""
    return lost_frames_case("lost_frames", seed, random.Random(seed).randint(4, 6))


BACKPRESSURE_PERIODS = (2.559744, 2.560256)
BACKPRESSURE_AGE_LIMIT = 800
BACKPRESSURE_READY = 750
BACKPRESSURE_SPREAD_WORDS = 30
BACKPRESSURE_LAG_WORDS = 12


# Seeds of lost_frame_backpressure whose timing fails on the RTL of the walk: seed 3 places the
# walking lane in the cycle of its next descriptor, seed 5 a cycle before its section's last word
BACKPRESSURE_SEEDS = (3, 5)


def lost_frame_backpressure(seed=BACKPRESSURE_SEEDS[0], name="lost_frame_backpressure"):
    """As lost_frame, with the links at +-100 ppm within 30 words of each other, the lost link
    last, AGE_LIMIT 800 and a random mac_ready of 750 per mille, with three frames after the loss
    and a fourth that the bound adds."""
    return lost_frames_case(name, seed, 1, after=3, drift=True,
                            age_limit=BACKPRESSURE_AGE_LIMIT, ready_per_mille=BACKPRESSURE_READY)


def lost_frames_case(name, seed, lost, after=8, drift=False, age_limit=None, ready_per_mille=None):
    while True:
        case = Case(name, seed)
        common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
        case.vlan = [None] * 4
        if drift:
            # The lost link trails the others by at least 12 words (31 ns), so that they claim
            # each section first and the order does not hang on the 30 ns timing check.
            rng = case.rng
            case.rx_period = [rng.choice(BACKPRESSURE_PERIODS) for _ in range(4)]
            lag = rng.randint(BACKPRESSURE_LAG_WORDS, BACKPRESSURE_SPREAD_WORDS)
            case.go_ns = [GO + rng.randint(0, lag - BACKPRESSURE_LAG_WORDS) * WORD_NS for _ in range(4)]
            case.go_ns[rng.choice([n for n in range(4) if n != LOST_LINK])] = GO
            case.go_ns[LOST_LINK] = GO + lag * WORD_NS
        else:
            case.rx_period = [WORD_NS] * 4
            case.go_ns = [GO] * 4
            case.go_ns[LOST_LINK] += LOST_LAG_WORDS * WORD_NS
            # whole words at 0 ppm keep the links' spacing, so the lag needs only a small timing check
            case.jitter_ns = 3.0
        if age_limit is not None:
            case.top_config.age_limit = age_limit
        frame_id = 0x2C
        symbols = symbol_sequence(2, 0, 0, LOST_BEFORE + lost + after)
        for number, (subframe, slot, symbol) in enumerate(symbols):
            sections = [SectionPlan(0x100 * (number % 8) + k, k, 1) for k in range(LOST_FRAME_SECTIONS)]
            per_link = {LOST_LINK: "lost"} if LOST_BEFORE <= number < LOST_BEFORE + lost else None
            case.add_frame(FramePlan(number % 8, frame_id, subframe, slot, symbol, sections), per_link)
        case.start_sequence()
        if ready_per_mille:
            case.mac_ready(2, ready_per_mille)
        go_links(case)
        case.compute()
        bounds = [walk.bound for lane, walk, _, _ in case.pools[-1].walk_log if lane == LOST_LINK]
        if not bounds or bounds[0] is None:
            raise ValueError(f"{name}: lane {LOST_LINK} has no bound")
        needed = bounds[0] + LOST_FRAME_SECTIONS
        if (after - 1) * LOST_FRAME_SECTIONS >= needed:
            break
        after = needed // LOST_FRAME_SECTIONS + 2
    walk = check_walk(case, LOST_LINK, case.times[LOST_LINK][0])
    case.notes.append(f"{lost} frames of {LOST_FRAME_SECTIONS} sections lost, {after} frames after them")
    if drift:
        starts = ", ".join(f"{(t - GO) / WORD_NS:.0f}" for t in case.go_ns)
        ppm = ", ".join(f"{(WORD_NS / p - 1) * 1e6:+.0f}" for p in case.rx_period)
        case.notes.append(f"links start {starts} words after the first, at {ppm} ppm, AGE_LIMIT "
                          f"{case.top_config.age_limit}, mac_ready {ready_per_mille} per mille")
    case.notes.append(walk_note(case, LOST_LINK, walk))
    check_in_time(case, LOST_LINK, walk, bring_in=not ready_per_mille)
    finish(case)
    return case


IN_TIME_MARGIN_NS = 500.0


def check_in_time(case, lane, found, bring_in=True):
    """Every section of the lane from its bound on must leave by its first word plus AGE_LIMIT,
    so that one that waits for the lane on age misses its deadline. Where the model's deadline is
    later than that, it is brought in, which needs the model's send time IN_TIME_MARGIN_NS ahead
    of it. Without bring_in the deadlines stay as they are and only the margin is noted."""
    walk, _, _ = found
    pool = case.pools[-1]
    descriptors = [d for d in pool.deliveries if d.lane == lane and d.time >= walk.start]
    keys = {d.section.key.as_tuple() for d in descriptors[walk.bound - 1:]}
    checked = [r for r in case.records if r.key in keys]
    sent = {id(r): r.deadline_ns - OUTPUT_SLACK_NS for r in checked}
    if not bring_in:
        # The model paces the MAC port at 1.2 cycles a beat and cannot follow a random
        # mac_ready, so a deadline brought in to the age would fail on the port's backlog alone.
        margin = min(r.entry.first_time + pool.age_ns - sent[id(r)] for r in checked)
        case.notes.append(f"{len(checked)} sections from the bound on, the model sends them at least {margin:.0f} ns "
                          "before their first word plus AGE_LIMIT, deadlines kept")
        return
    close = [r for r in checked if sent[id(r)] > r.entry.first_time + pool.age_ns - IN_TIME_MARGIN_NS]
    if close:
        raise ValueError(f"{case.name}: {len(close)} of {len(checked)} sections from the bound on are sent less "
                         f"than {IN_TIME_MARGIN_NS:.0f} ns before their first word plus AGE_LIMIT, the first "
                         f"at {close[0].entry.first_time:.0f} ns")
    moved = 0
    for record in checked:
        limit = int(record.entry.first_time + pool.age_ns)
        if record.deadline_ns > limit:
            record.deadline_ns = limit
            moved += 1
    margin = min(r.entry.first_time + pool.age_ns - sent[id(r)] for r in checked)
    case.notes.append(f"{len(checked)} sections from the bound on are sent at least {margin:.0f} ns before their "
                      f"first word plus AGE_LIMIT, and {moved} deadlines are brought in to that time")


LEADER_LOSS_FRAMES = 24
LEADER_LOSS_EVERY = 6
LEADER_LOSS_PERIOD_NS = 180.0


def leader_loss(seed=175):
    """Links at 0 ppm, link 0 1 us ahead of the others, and 24 frames of one section of 1 to 8
    PRBs, one eAxC or two in turn. Link 0's copy of every sixth frame carries a wrong ecpriPcid,
    so lane 0 drops it. The first lagging lane to find a later section of the eAxC among its four
    compares inserts the section at the head, and the other two add to that insert, so each one
    is sent as the sum of lanes 1 to 3 where the head was, later than its place on the links."""
    case = Case("leader_loss", seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    case.go_ns = [GO, GO + 390 * WORD_NS, GO + 392 * WORD_NS, GO + 395 * WORD_NS]
    frame_id = 0x61
    lost = []
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(4, 0, 2, LEADER_LOSS_FRAMES)):
        eaxc = 0 if number < LEADER_LOSS_FRAMES // 2 else number % 2
        size = case.rng.randint(1, 8)
        sections = [SectionPlan(0x40 + number, case.rng.randint(0, 273 - size), size)]
        per_link = None
        if number % LEADER_LOSS_EVERY == LEADER_LOSS_EVERY - 1:
            per_link = {0: {"header_changes": {"pcid": ((PCID_MATCH ^ 0x100) << 3) | eaxc}}}
            lost.append(0x40 + number)
        case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol, sections), per_link)
        # Frames start every 180 ns, so the lagging lanes' descriptors fall 80 ns or more from the
        # leading lane's and the place of each insert in the ring does not hang on timing.
        for link in range(4):
            frame = case.link_frames[link][-1]
            frame.gap_after = int(LEADER_LOSS_PERIOD_NS * LINE_RATE_BYTES_PER_NS) - len(frame.wire) - 21
    case.start_sequence()
    go_links(case)
    case.compute()
    pool = case.pools[-1]
    order = [r.key[5] for r in case.records]
    for section_id in lost:
        record = next((r for r in case.records if r.key[5] == section_id), None)
        if record is None or sorted(record.entry.added) != [1, 2, 3]:
            raise ValueError(f"{case.name}: section {section_id:#x} is not sent as the sum of lanes 1 to 3")
    if case.lane_counters[-1][0].frames_dropped != len(lost) or any(pool.counters.section_drops):
        raise ValueError(f"{case.name}: drops {pool.counters.section_drops}")
    moved = [f"{section_id:#x} after {order[order.index(section_id) - 1]:#x}" for section_id in lost]
    case.notes.append(f"{len(pool.insert_log)} inserts by lanes {sorted({lane for lane, _, _ in pool.insert_log})}, "
                      f"{len(pool.joins)} joins by lanes {sorted({lane for lane, _, _ in pool.joins})}, "
                      f"sent {', '.join(moved)}")
    finish(case)
    return case


INSERT_OTHER_FRAMES = 16
INSERT_OTHER_LOST = (5, 10)


def insert_after_other(seed=177):
    """Links at 0 ppm, links 1 to 3 1 us ahead of link 0, and 16 frames of one section of 1 to 8
    PRBs, of eAxCs 0 and 1 in turn, every 180 ns. The copies of frames 5 and 10 on links 1 to 3
    carry a wrong ecpriPcid, so only lane 0 delivers them. Lane 0's first compare finds the
    section of the other eAxC after the lost one, and its second the next section of its own
    eAxC, so it inserts its section after the second compare. Each such section must be sent with
    lane 0 alone, and no lane may drop a section."""
    case = Case("insert_after_other", seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    case.go_ns = [GO + 390 * WORD_NS, GO, GO + 2 * WORD_NS, GO + 5 * WORD_NS]
    frame_id = 0x63
    lost = []
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(6, 1, 4, INSERT_OTHER_FRAMES)):
        eaxc = number % 2
        size = case.rng.randint(1, 8)
        sections = [SectionPlan(0x60 + number, case.rng.randint(0, 273 - size), size)]
        per_link = None
        if number in INSERT_OTHER_LOST:
            bad = {"header_changes": {"pcid": ((PCID_MATCH ^ 0x100) << 3) | eaxc}}
            per_link = {link: bad for link in (1, 2, 3)}
            lost.append(0x60 + number)
        case.add_frame(FramePlan(eaxc, frame_id, subframe, slot, symbol, sections), per_link)
        for link in range(4):
            frame = case.link_frames[link][-1]
            frame.gap_after = int(LEADER_LOSS_PERIOD_NS * LINE_RATE_BYTES_PER_NS) - len(frame.wire) - 21
    case.start_sequence()
    go_links(case)
    case.compute()
    pool = case.pools[-1]
    for section_id in lost:
        record = next((r for r in case.records if r.key[5] == section_id), None)
        if record is None or sorted(record.entry.added) != [0]:
            raise ValueError(f"{case.name}: section {section_id:#x} is not sent with lane 0 alone")
    if [lane for lane, _, _ in pool.insert_log] != [0] * len(lost) or any(pool.counters.section_drops):
        raise ValueError(f"{case.name}: inserts {pool.insert_log}, drops {pool.counters.section_drops}")
    dropped = [case.lane_counters[-1][lane].frames_dropped for lane in range(4)]
    if dropped != [0] + [len(lost)] * 3:
        raise ValueError(f"{case.name}: FRAMES_DROPPED {dropped}")
    order = [r.key[5] for r in case.records]
    moved = [f"{section_id:#x} after {order[order.index(section_id) - 1]:#x}" for section_id in lost]
    case.notes.append(f"{len(pool.insert_log)} inserts by lane 0, sent {', '.join(moved)}")
    finish(case)
    return case


SAME_TIME_SECTIONS = 8
SAME_TIME_SYMBOLS = 3


def late_lane_same_time(seed=179, delay_words=175):
    """Aligned links at 0 ppm, AGE_LIMIT 300 (271 ns), and one eAxC whose symbols carry eight
    one-section frames each, so that the sections of a symbol share one time. After the first
    symbol, link 0 falls delay_words behind. The tail sends the next symbol without lane 0 and
    moves its position, and when lane 0 delivers that symbol's first section, the latest time
    sent in full equals its time and its compares reach the next symbol. A lane whose position
    the tail moved never inserts, so lane 0 drops that section and every later one."""
    case = Case("late_lane_same_time", seed)
    common_config(case, dmrs_mask=0)
    case.top_config.age_limit = 300
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    case.go_ns = [GO] * 4
    # the links carry the same frames whole words apart at 0 ppm, so the lanes keep their spacing
    case.jitter_ns = 3.0
    frame_id = 0x4D
    # One section of a later symbol closes the run, so that lane 0's last symbol is earlier than
    # the latest claimed time
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(3, 0, 5, SAME_TIME_SYMBOLS + 1)):
        for k in range(SAME_TIME_SECTIONS if number < SAME_TIME_SYMBOLS else 1):
            section = SectionPlan(0x180 + SAME_TIME_SECTIONS * number + k, case.rng.randint(0, 23), 1)
            per_link = {0: {"extra_gap": delay_words * 8}} if (number, k) == (1, 0) else None
            case.add_frame(FramePlan(4, frame_id, subframe, slot, symbol, [section]), per_link)
    case.start_sequence()
    go_links(case)
    case.compute()
    late = SAME_TIME_SECTIONS * (SAME_TIME_SYMBOLS - 1) + 1
    pool = case.pools[-1]
    if len(case.records) != SAME_TIME_SECTIONS * SAME_TIME_SYMBOLS + 1 or pool.insert_log \
            or pool.counters.section_drops != [late, 0, 0, 0] \
            or any(sorted(r.entry.added) != [0, 1, 2, 3][r.key[5] >= 0x188:] for r in case.records):
        raise ValueError(f"{case.name}: the model sends {len(case.records)} frames, drops "
                         f"{pool.counters.section_drops}")
    case.notes.append(f"SECTION_DROPS {pool.counters.section_drops}")
    finish(case)
    return case


ENABLE_WINDOW_NS = 250.0


def lane_enters_ahead(seed=159):
    """Links at 0 ppm with link 1 20 words (51 ns) ahead of the others, and 80 frames of one
    section of 1 to 6 PRBs at line rate, one symbol time after another. LANE_ENABLE leaves lane 1
    out until a fifth of the traffic has passed, then takes it in. Lane 1's search passes the
    open head section, and its section's time is later than every time claimed, so it claims at
    the head and must add to every later section."""
    case = Case("lane_enters_ahead", seed)
    common_config(case, dmrs_mask=0)
    case.vlan = [None] * 4
    case.top_config.lane_enable = 0xD
    case.rx_period = [2.56] * 4
    case.go_ns = [GO + 20 * WORD_NS, GO, GO + 20 * WORD_NS, GO + 20 * WORD_NS]
    indices = one_section_frames(case, 0x6E, (1, 1, 2), 80, prbs=6)
    case.start_sequence()
    go_links(case)
    case.compute()
    enable_ns = nominal_starts(case, 1)[indices[16]]
    case.config_changes.append((enable_ns, 4, {"lane_enable": 0xF}))
    case.open_windows = [(enable_ns, enable_ns + ENABLE_WINDOW_NS)]
    case.compute()
    case.wait(enable_ns)
    case.ring_write(NODE_TOP, 0x00, 0x0F)
    case.ring_sync()
    check_ahead(case, 1, enable_ns)
    finish(case)
    return case


def lane_returns_ahead(seed=161):
    """As lane_enters_ahead with every lane enabled and link 3 12 words (31 ns) ahead. Lane 3's
    receive reset of 200 ns in traffic takes it out of the expected set, and once it is back its
    first complete section is later than every time claimed, so it claims at the head and must
    add to every later section. The section that the reset cuts may hold part of lane 3's
    samples or none."""
    case = Case("lane_returns_ahead", seed)
    common_config(case, dmrs_mask=0)
    case.vlan = [None] * 4
    case.rx_period = [2.56] * 4
    case.go_ns = [GO, GO, GO, GO - 12 * WORD_NS]
    indices = one_section_frames(case, 0x6F, (6, 0, 9), 80, prbs=6)
    case.start_sequence()
    go_links(case)
    case.compute()
    assert_ns = nominal_starts(case, 3)[indices[40]] + 30.0
    release_ns = assert_ns + 200.0
    case.rx_resets[3].append((assert_ns, release_ns))
    case.open_windows = [(release_ns, release_ns + ENABLE_WINDOW_NS)]
    case.compute()
    case.wait(assert_ns)
    case.reset(4, False)
    case.wait(release_ns)
    case.reset(4, True)
    check_ahead(case, 3, release_ns)
    for name in ("frames_ok", "sections", "sections_truncated", "fcs_errors"):
        value = getattr(case.lane_counters[-1][3], name)
        case.counter_ranges[(3, name)] = (max(0, value - 1), value + 1)
    finish(case)
    return case


def check_ahead(case, lane, enter_ns):
    """The lane claims its first section after it enters and is in every later section. Where
    the lane's first descriptor comes more than a section ahead of the others, its claim makes
    the others' section in between earlier than the latest claimed time, and every lane drops
    it. So in the first 250 ns after the lane enters, plus the model's timing check, a section
    may be missing or lack the lane. A section that the lane sits out there while it searches
    may also come later, inserted by the lanes behind it."""
    pool = case.pools[-1]
    after = [r for r in case.records if r.entry.first_time > enter_ns]
    first = next((r for r in after if lane in r.entry.added), None)
    if first is None:
        raise ValueError(f"{case.name}: lane {lane} adds to no section after {enter_ns:.0f} ns")
    missing = [r.key[5] for r in after[after.index(first):] if lane not in r.entry.added]
    if missing or min(first.entry.added, key=lambda n: first.entry.added[n].time) != lane:
        raise ValueError(f"{case.name}: lane {lane} does not claim its first section, or misses {missing}")
    start, end = case.open_windows[0]
    window = [r for r in case.records
              if start - 2 * case.jitter_ns <= r.entry.first_time <= end + 2 * case.jitter_ns]
    for record in window:
        record.flags |= OPTIONAL
        record.deadline_ns = 0
        case.alternative_without(record, {lane})
    counters = pool.counters
    for other in range(4):
        drops = counters.section_drops[other]
        case.counter_ranges[(4, f"section_drops{other}")] = (max(0, drops - len(window)), drops + len(window))
    for name in ("prbs_sent", "sections_sent"):
        case.counter_ranges[(4, name)] = None
    skipped = sum(1 for r in after[:after.index(first)] if lane not in r.entry.added)
    inserted = case.sit_out_inserts(lane, start - 2 * case.jitter_ns, end + 2 * case.jitter_ns)
    case.notes.append(f"lane {lane} claims its first section after {enter_ns:.0f} ns, {skipped} sections "
                      f"after it enters, and adds to every later one; {len(window)} sections are open, "
                      f"{len(set(inserted))} of them also as inserts of the other lanes, at {len(inserted)} places")


RING_WORDS = 4096


def cache_wrap(seed=163, bursts=3):
    """Links at 0 ppm, links 2 and 0 leading and links 1 and 3 22 and 26 words (56 and 67 ns)
    behind them, AGE_LIMIT 719, and random sections of 1 to 8 PRBs with nothing lost. Bursts of
    short sections (1 to 3 PRBs, three to a frame), in which the late lanes read headers into
    their caches, alternate with stretches of long ones (6 to 8 PRBs, one to a frame), in which
    the late lanes find each section at the head and read none. Each stretch brings the pool's
    12-bit ring pointer once round, so the next burst's first header lands at the address of the
    last header of the burst before, which the late lanes may still hold in their caches. Lane 1
    then finds that section neither at the head nor at the tail, which still waits for lane 3.
    Every section must be the sum of all four lanes, with every SECTION_DROPS 0."""
    case = Case("cache_wrap", seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.top_config.age_limit = 719
    case.rx_period = [2.56] * 4
    case.go_ns = [GO, GO + 22 * WORD_NS, GO, GO + 26 * WORD_NS]
    rng = case.rng
    times = frame_symbols(0x81, 7, 0, 0)
    number = 0

    def frame(sizes):
        nonlocal number
        frame_id, subframe, slot, symbol = next(times)
        sections = []
        start = rng.randint(0, 40)
        for size in sizes:
            sections.append(SectionPlan(0x100 + number % 0xE00, start, size))
            start += size
            number += 1
        case.add_frame(FramePlan(number % 8, frame_id, subframe, slot, symbol, sections))

    for burst in range(bursts):
        for _ in range(rng.randint(4, 10)):
            sizes = [rng.randint(1, 3) for _ in range(3)]
            frame(sizes)
        if burst == bursts - 1:
            break
        for sizes in stretch_sizes(rng, RING_WORDS - (1 + 4 * sizes[-1])):
            frame([sizes])
    case.start_sequence()
    go_links(case)
    case.compute()
    words = sum(1 + 4 * r.key[7] for r in case.records)
    if any(sorted(r.entry.added) != [0, 1, 2, 3] for r in case.records):
        raise ValueError(f"{case.name}: a section without every lane")
    case.notes.append(f"{len(case.records)} sections take {words} pool words, {words / RING_WORDS:.1f} turns of the ring pointer")
    finish(case)
    return case


def stretch_sizes(rng, words):
    """PRB counts of 6 to 8 whose sections (a header word and four words a PRB) take exactly
    the given number of pool words."""
    sizes = []
    while True:
        if words < 600:
            for count in range(1, 25):
                rest = words - count
                if rest % 4 == 0 and 6 * count <= rest // 4 <= 8 * count:
                    tail = [6] * count
                    for index in range(rest // 4 - 6 * count):
                        tail[index % count] += 1
                    return sizes + tail
        sizes.append(rng.randint(6, 8))
        words -= 1 + 4 * sizes[-1]
        if words < 0:
            raise ValueError("no stretch of that many words")

def claimed_time_forgotten(seed=165):
    """Aligned links at 0 ppm carry section A of symbol 5, then section B of symbol 3 of the same
    eAxC 50 us later, and B again 70 us after A. LANE_ENABLE is cleared 10 us after A and set again
    10 us later, so every lane has just entered the expected set when B comes, and such a lane
    claims only a time that is not earlier than the latest claimed time. The first B comes about
    55,300 core cycles after the claim of A, while A's time is still the latest claimed time, so
    every lane drops it as earlier. The second B comes about 77,500 cycles after that claim, when
    the pool has forgotten the time, so B is claimed and sent once."""
    case = Case("claimed_time_forgotten", seed)
    common_config(case, dmrs_mask=0)
    case.vlan = [None] * 4
    case.rx_period = [2.56] * 4
    case.go_ns = [GO, GO + 2 * WORD_NS, GO + 4 * WORD_NS, GO + 6 * WORD_NS]
    first = FramePlan(2, 0x3E, 4, 1, 5, [SectionPlan(0x0A0, 4, 2)])
    first.gap_after = int(50000.0 * LINE_RATE_BYTES_PER_NS)
    case.add_frame(first)
    repeat = FramePlan(2, 0x3E, 4, 1, 3, [SectionPlan(0x0B0, 8, 3)])
    repeat.gap_after = int(20000.0 * LINE_RATE_BYTES_PER_NS)
    case.add_frame(repeat)
    case.add_frame(FramePlan(2, 0x3E, 4, 1, 3, [SectionPlan(0x0B0, 8, 3)]))
    case.start_sequence()
    go_links(case)
    off_ns, on_ns = GO + 10000.0, GO + 20000.0
    case.config_changes += [(off_ns, 4, {"lane_enable": 0x0}), (on_ns, 4, {"lane_enable": 0xF})]
    case.compute()
    case.wait(off_ns)
    case.ring_write(NODE_TOP, 0x00, 0x00)
    case.ring_sync()
    case.wait(on_ns)
    case.ring_write(NODE_TOP, 0x00, 0x0F)
    case.ring_sync()
    pool = case.pools[-1]
    claim = case.records[0].entry.first_time if case.records else 0.0
    dropped = [d.time - claim for _, d in pool.drops]
    sent = [r.entry.first_time - claim for r in case.records[1:]]
    if [r.key[5] for r in case.records] != [0x0A0, 0x0B0] or pool.counters.section_drops != [1, 1, 1, 1] \
            or not all(40000.0 < t < 60000.0 for t in dropped) or not 60000.0 < sent[0] < 80000.0:
        raise ValueError(f"{case.name}: the model sends {[hex(r.key[5]) for r in case.records]}, drops "
                         f"{pool.counters.section_drops}")
    case.notes.append(f"B comes {dropped[0] / CORE_PERIOD_NS:.0f} and {sent[0] / CORE_PERIOD_NS:.0f} core "
                      "cycles after the claim of A")
    finish(case)
    return case


# Directed runs of the head claims of lanes that passed sections: a lane that lags behind a
# section lost on the leading link waits for its next descriptor, and times refuse only lanes
# that may carry a section sent already

LAG_WORDS = 390


def wrong_pcid(eaxc):
    return {"header_changes": {"pcid": ((PCID_MATCH ^ 0x100) << 3) | eaxc}}


def lagging_at_head(seed=181):
    """Links at 0 ppm, link 0 390 words (1 us) ahead of links 1 to 3, and eight frames of one
    section of 1 to 4 PRBs back to back, then idle. Link 0's copy of the seventh frame, the only
    one of eAxC 2, carries a wrong ecpriPcid, so lane 0 drops it and claims the eighth (eAxC 5, 3
    PRBs) at the head 1 us before the other lanes deliver the seventh. The eighth's stamp is later
    than the expected stamp of each lagging lane's seventh, so lane 1 inserts the seventh after
    the eighth, lanes 2 and 3 join it, and each keeps its position and finds the eighth there. The
    seventh must be the sum of lanes 1 to 3 and every other section the sum of all four."""
    case = Case("lagging_at_head", seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    case.go_ns = [GO, GO + LAG_WORDS * WORD_NS, GO + (LAG_WORDS + 2) * WORD_NS, GO + (LAG_WORDS + 5) * WORD_NS]
    eaxcs = [0, 1, 3, 4, 0, 1, 2, 5]
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(3, 1, 2, len(eaxcs))):
        size = 3 if number == 7 else case.rng.randint(1, 4)
        section = SectionPlan(0x70 + number, case.rng.randint(0, 273 - size), size)
        per_link = {0: wrong_pcid(eaxcs[number])} if number == 6 else None
        case.add_frame(FramePlan(eaxcs[number], 0x65, subframe, slot, symbol, [section]), per_link)
    case.start_sequence()
    go_links(case)
    case.compute()
    pool = case.pools[-1]
    sent = [r.key[5] for r in case.records]
    lanes = [[1, 2, 3] if r.key[5] == 0x76 else [0, 1, 2, 3] for r in case.records]
    if sent != [0x70 + n for n in (0, 1, 2, 3, 4, 5, 7, 6)] or [sorted(r.entry.added) for r in case.records] != lanes:
        raise ValueError(f"{case.name}: the model sends {[hex(n) for n in sent]}")
    if pool.counters.section_drops != [0, 0, 0, 0] or case.lane_counters[-1][0].frames_dropped != 1:
        raise ValueError(f"{case.name}: SECTION_DROPS {pool.counters.section_drops}")
    case.notes.append(f"the seventh is inserted by lane {pool.insert_log[0][0]} after the eighth, "
                      f"SECTION_DROPS {pool.counters.section_drops}")
    finish(case)
    return case


WALK_AT_HEAD_FRAMES = 40
WALK_AT_HEAD_LOST = 10
WALK_AT_HEAD_GAP_NS = 400.0


def lagging_walk_at_head(seed=183):
    """Links at 0 ppm, link 0 70 to 120 words (0.2 to 0.3 us) ahead of each of links 1 to 3, and
    40 frames of one section of 1 to 4 PRBs back to back, of eAxCs 0 to 6 in turn, with 400 ns of
    idle after frame 11. Link 0's copy of frame 10, the only frame of eAxC 7, carries a wrong
    ecpriPcid. A lagging lane's first compare for that section finds frame 11, stamped later than
    the section's expected stamp, so the first lagging lane inserts frame 10 at the head, in lane
    0's idle time after frame 11, and the others join. Each lane keeps its position, so frame 10
    must be the sum of lanes 1 to 3 and every other frame the sum of all four lanes."""
    case = Case("lagging_walk_at_head", seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    rng = case.rng
    # A lead of under 70 words can leave a lagging lane level with the leading lane, whose search
    # then claims at the head as soon as it passes the open head section.
    case.go_ns = [GO] + [GO + rng.randint(70, 120) * WORD_NS for _ in range(3)]
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(5, 0, 1, WALK_AT_HEAD_FRAMES)):
        eaxc = 7 if number == WALK_AT_HEAD_LOST else number % 7
        size = rng.randint(1, 4)
        section = SectionPlan(0x90 + number, rng.randint(0, 273 - size), size)
        per_link = {0: wrong_pcid(eaxc)} if number == WALK_AT_HEAD_LOST else None
        plan_frame = FramePlan(eaxc, 0x66, subframe, slot, symbol, [section])
        if number == WALK_AT_HEAD_LOST + 1:
            # Lane 0 idles while the lagging lanes insert, since an insert within 30 ns of one of
            # its header claims would leave the insert's place in the ring to timing
            plan_frame.gap_after = int(WALK_AT_HEAD_GAP_NS * LINE_RATE_BYTES_PER_NS)
        case.add_frame(plan_frame, per_link)
    case.start_sequence()
    go_links(case)
    case.compute()
    pool = case.pools[-1]
    lost = 0x90 + WALK_AT_HEAD_LOST
    sent = [r.key[5] for r in case.records]
    order = [0x90 + n for n in range(WALK_AT_HEAD_FRAMES) if n != WALK_AT_HEAD_LOST]
    order.insert(WALK_AT_HEAD_LOST + 1, lost)
    inserts = [lane for lane, index, _ in pool.insert_log if pool.ring[index].key[5] == lost]
    if sent != order or len(inserts) != 1 \
            or any(sorted(r.entry.added) != ([1, 2, 3] if r.key[5] == lost else [0, 1, 2, 3]) for r in case.records) \
            or pool.counters.section_drops != [0, 0, 0, 0]:
        raise ValueError(f"{case.name}: the model sends {[hex(n) for n in sent]}, drops {pool.counters.section_drops}, "
                         f"inserts of the lost section by lanes {inserts}")
    leads = ", ".join(f"{(t - GO) / WORD_NS:.0f}" for t in case.go_ns[1:])
    joins = sorted(lane for lane, index, _ in pool.joins if pool.ring[index].key[5] == lost)
    case.notes.append(f"links 1 to 3 start {leads} words after link 0, lane {inserts[0]} inserts frame 10 after "
                      f"frame 11 and lanes {joins} join it")
    finish(case)
    return case


FRAME_ID_FIRST = 99
FRAME_ID_FRAMES = 36
FRAME_ID_HIT = 109
FRAME_ID_CORRUPT = 125
FRAME_ID_PERIOD_NS = 160.0


def corrupt_frame_id(seed=185):
    """Links at 0 ppm, link 0 leading links 1 to 3 by 28 to 30 words, and 36 frames of one section,
    of eAxC k mod 3 for frame k, with frameIds 99 to 134, that start every 160 ns. A bit error on link 0 turns the frameId
    of its copy of frame 109 (eAxC 1) into 125, after the FCS. Lane 0 claims that copy at the head,
    which makes 125 the latest claimed time of eAxC 1, and the lagging lanes insert 109, since
    the copy has its eAxC and a later time. Times do not refuse the leading lane, so the five later
    sections of eAxC 1 (frameIds 112 to 124) must each be the sum of all four lanes."""
    case = Case("corrupt_frame_id", seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    case.go_ns = [GO, GO + 28 * WORD_NS, GO + 29 * WORD_NS, GO + 30 * WORD_NS]
    rng = case.rng
    for number in range(FRAME_ID_FRAMES):
        frame_id = FRAME_ID_FIRST + number
        size = rng.randint(1, 4)
        section = SectionPlan(0x180 + number, rng.randint(0, 273 - size), size)
        per_link = None
        if frame_id == FRAME_ID_HIT:
            per_link = {0: {"flip": [(FRAME_ID_OFFSET, FRAME_ID_HIT ^ FRAME_ID_CORRUPT)]}}
        case.add_frame(FramePlan(number % 3, frame_id, 2, 0, 5, [section]), per_link)
        # the lagging lanes' descriptors fall at least 70 ns from any of lane 0's, so the place
        # of the insert in the ring does not hang on timing
        for link in range(4):
            frame = case.link_frames[link][-1]
            frame.gap_after = int(FRAME_ID_PERIOD_NS * LINE_RATE_BYTES_PER_NS) - len(frame.wire) - 21
    case.start_sequence()
    go_links(case)
    case.compute()
    pool = case.pools[-1]
    later = [r for r in case.records if r.key[4] == 1 and FRAME_ID_HIT < r.key[0] < FRAME_ID_CORRUPT]
    corrupt = [r for r in case.records if r.key[4] == 1 and r.key[0] == FRAME_ID_CORRUPT]
    hit = [r for r in case.records if r.key[0] == FRAME_ID_HIT]
    if len(later) != 5 or any(sorted(r.entry.added) != [0, 1, 2, 3] for r in later) \
            or len(corrupt) != 1 or sorted(corrupt[0].entry.added) != [0] \
            or len(hit) != 1 or sorted(hit[0].entry.added) != [1, 2, 3] or any(pool.counters.section_drops):
        raise ValueError(f"{case.name}: the model sends {len(later)} later sections of eAxC 1, drops "
                         f"{pool.counters.section_drops}")
    case.notes.append(f"{len(pool.insert_log)} insert by lanes {sorted({lane for lane, _, _ in pool.insert_log})}, "
                      f"{len(later)} later sections of eAxC 1 with all four lanes")
    finish(case)
    return case


PAUSED_EAXC = 3
PAUSED_FIRST = 4
PAUSED_LAST_OTHER = 140
PAUSED_BACK = 154


def paused_stream(seed=187):
    """Links at 0 ppm within 6 words. eAxC 3 sends four frames at frameId 4 and pauses, while
    eAxCs 0 to 2 go on with frameIds rising to 140. eAxC 3 comes back with eight frames at frameId
    154, which is more than 127 frames after 4 and so counts as earlier than its latest claimed
    time. Times refuse only lanes that may carry a section sent already, so the leading lane
    claims each of the eight and all of them must be sent with all four lanes."""
    case = Case("paused_stream", seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    case.go_ns = [GO, GO + 2 * WORD_NS, GO + 4 * WORD_NS, GO + 6 * WORD_NS]
    rng = case.rng
    number = 0

    def frame(eaxc, frame_id, symbol):
        nonlocal number
        size = rng.randint(1, 3)
        section = SectionPlan(0x200 + number, rng.randint(0, 273 - size), size)
        case.add_frame(FramePlan(eaxc, frame_id, 0, 0, symbol, [section]))
        number += 1

    for symbol in range(4):
        frame(PAUSED_EAXC, PAUSED_FIRST, symbol)
    for frame_id in range(PAUSED_FIRST, PAUSED_LAST_OTHER + 1, 4):
        for eaxc in range(3):
            frame(eaxc, frame_id, 0)
    for symbol in range(8):
        frame(PAUSED_EAXC, PAUSED_BACK, symbol)
        frame(symbol % 3, PAUSED_LAST_OTHER + 1 + symbol, 0)
    case.start_sequence()
    go_links(case)
    case.compute()
    pool = case.pools[-1]
    back = [r for r in case.records if r.key[4] == PAUSED_EAXC and r.key[0] == PAUSED_BACK]
    if len(back) != 8 or len(case.records) != number or any(pool.counters.section_drops) \
            or any(sorted(r.entry.added) != [0, 1, 2, 3] for r in case.records):
        raise ValueError(f"{case.name}: the model sends {len(back)} sections of eAxC {PAUSED_EAXC} at frameId "
                         f"{PAUSED_BACK}, drops {pool.counters.section_drops}")
    case.notes.append(f"{len(case.records)} sections, {len(back)} of eAxC {PAUSED_EAXC} at frameId {PAUSED_BACK}")
    finish(case)
    return case


RESET_FRAMES = 80
RESET_AFTER = 16
RESET_GAP_WORDS = 80


def leader_rx_reset(seed=189):
    """Links at 0 ppm, one link 592 to 828 words (1.5 to 2.1 us) ahead of the other three,
    AGE_LIMIT 3100, and 80 frames of one section of 1 to 6 PRBs at line rate, one symbol time after
    another, with 80 idle words after frame 16 on every link. The leading link's receive reset is
    held for 100 to 150 ns inside that gap. The lane comes back 1.5 us or more ahead, searches
    from the oldest section in the pool and claims at the head, and the others find each of its
    sections by key. Every section after the reset must carry all four lanes, apart from the
    returning lane's first sections, which it may sit out while it searches."""
    case = Case("leader_rx_reset", seed)
    common_config(case, dmrs_mask=0)
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    rng = case.rng
    leader = rng.randint(0, 3)
    lead = rng.randint(592, 828)
    case.go_ns = [GO + (lead + rng.randint(0, 6)) * WORD_NS for _ in range(4)]
    case.go_ns[leader] = GO
    indices = one_section_frames(case, 0x71, (3, 0, 4), RESET_FRAMES, prbs=6)
    for link in range(4):
        frame = next(f for f in case.link_frames[link] if f.plan_index == indices[RESET_AFTER])
        frame.gap_after = RESET_GAP_WORDS * 8
    case.start_sequence()
    go_links(case)
    case.compute()
    starts = nominal_starts(case, leader)
    gap_start = starts[indices[RESET_AFTER] + 1] - RESET_GAP_WORDS * WORD_NS
    assert_ns = gap_start + 30.0
    release_ns = assert_ns + rng.uniform(100.0, 150.0)
    if release_ns > starts[indices[RESET_AFTER] + 1] - 20.0:
        raise ValueError(f"{case.name}: the reset ends after the gap")
    case.rx_resets[leader].append((assert_ns, release_ns))
    case.open_windows = [(release_ns, release_ns + ENABLE_WINDOW_NS)]
    case.compute()
    case.wait(assert_ns)
    case.reset(1 + leader, False)
    case.wait(release_ns)
    case.reset(1 + leader, True)
    check_ahead(case, leader, release_ns)
    pool = case.pools[-1]
    after = [r for r in case.records if not r.flags & OPTIONAL
             and r.entry.first_time > release_ns + ENABLE_WINDOW_NS + 2 * case.jitter_ns]
    if len(after) < 50 or any(sorted(r.entry.added) != [0, 1, 2, 3] for r in after):
        raise ValueError(f"{case.name}: {len(after)} sections after the reset")
    case.notes.append(f"link {leader} leads by {lead} words, reset {release_ns - assert_ns:.0f} ns; "
                      f"{len(after)} later sections with all four lanes")
    finish(case)
    return case


ONE_TIME_FRAMES = 40


def late_lane_one_time(seed=191):
    """Links at +-100 ppm, AGE_LIMIT 200 to 500, one link 200 to 1,000 words (0.5 to 2.5 us)
    behind the other three, and 40 frames of one or two sections, all of one eAxC and one symbol
    time, then idle. The pool sends each section on age before the late lane delivers it, and
    moves the late lane's position, so each of its copies has the latest claimed time of its
    eAxC and is refused. Each section must be sent once, without the late lane."""
    case = Case("late_lane_one_time", seed)
    common_config(case, dmrs_mask=0)
    case.vlan = [None] * 4
    rng = case.rng
    case.top_config.age_limit = rng.randint(200, 500)
    case.rx_period = [2.559744, 2.560256, 2.559744, 2.560256]
    late = rng.randint(0, 3)
    case.go_ns = [GO + rng.randint(0, 4) * WORD_NS for _ in range(4)]
    case.go_ns[late] = GO + rng.randint(200, 1000) * WORD_NS
    number = 0
    for _ in range(ONE_TIME_FRAMES):
        sections = []
        for _ in range(rng.randint(1, 2)):
            size = rng.randint(1, 3)
            sections.append(SectionPlan(0x300 + number, rng.randint(0, 24 - size), size))
            number += 1
        case.add_frame(FramePlan(6, 0x3A, 7, 1, 11, sections))
    case.start_sequence()
    go_links(case)
    case.compute()
    check_late(case, [late], number)
    case.notes.append(f"link {late} starts {(case.go_ns[late] - GO) / WORD_NS:.0f} words late, "
                      f"AGE_LIMIT {case.top_config.age_limit}")
    finish(case)
    return case


HEAD_BUILDERS = {
    "lagging_at_head": lagging_at_head,
    "lagging_walk_at_head": lagging_walk_at_head,
    "corrupt_frame_id": corrupt_frame_id,
    "paused_stream": paused_stream,
    "leader_rx_reset": leader_rx_reset,
    "late_lane_one_time": late_lane_one_time,
}


RULE_BUILDERS = {
    "sent_twice": sent_twice,
    "late_lane": late_lane,
    "late_lane_short_age": late_lane_short_age,
    "leader_lost_section": leader_lost_section,
    "lane_enters_ahead": lane_enters_ahead,
    "lane_returns_ahead": lane_returns_ahead,
    "cache_wrap": cache_wrap,
    "claimed_time_forgotten": claimed_time_forgotten,
    "lost_frame": lost_frame,
    "lost_frames": lost_frames,
    "lost_frame_backpressure": lost_frame_backpressure,
    "lost_frame_backpressure_seed5": lambda: lost_frame_backpressure(5, "lost_frame_backpressure_seed5"),
    "leader_loss": leader_loss,
    "insert_after_other": insert_after_other,
    "late_lane_same_time": late_lane_same_time,
}
BUILDERS.update(RULE_BUILDERS)
BUILDERS.update(HEAD_BUILDERS)


# Directed runs of sections lost at the leading lane and of lanes that enter, checked against the
# requirement: every section that the links delivered intact is sent once, as the sum of every
# expected lane that delivered it. Their expected frames come from the lanes' deliveries alone,
# and the pool model's outcome must be the same, or the case is not written.

import copy  # noqa: E402
import itertools  # noqa: E402
from dataclasses import dataclass, field  # noqa: E402

from model.top import Delivery, Entry, Pool, WALK_CYCLES, walk_bound  # noqa: E402

# With GEN_CASES_UNCHECKED=1 in the environment, a difference between the pool model and the
# requirement is printed as a note and the case is written all the same. It is a debugging switch
# for trying the runs on a design whose model has not caught up.
UNCHECKED = os.environ.get("GEN_CASES_UNCHECKED") == "1"

# Claims from different lanes this close may reach the pool in either order: a search or walk
# takes a few cycles more than a claim at the head, and each lane's clock crossing a cycle or two
CLAIM_ORDER_NS = 20.0

# A lane that must add to a section delivers each PRB at least this long before the age limit
AGE_MARGIN_NS = 100.0


@dataclass
class Wanted:
    """A section that some expected lane delivered intact: the lanes that must be in its sum and
    those that may be, each with its delivery."""
    key: tuple
    first: Delivery
    lanes: dict = field(default_factory=dict)
    optional: dict = field(default_factory=dict)
    early: bool = True

    def claims(self):
        """Deliveries at which the section may take its place in the ring: the first of a lane
        that must add to it, and, where early, any optional lane's before that."""
        first = min(self.lanes.values(), key=lambda d: d.time)
        early = [d for d in self.optional.values() if d.time < first.time] if self.early else []
        return sorted(early + [first], key=lambda d: d.time)


def section_name(key):
    return f"{key[5]:#x}"


def lane_deliveries(case):
    """Every section that a lane delivered while it was expected, from the lanes' model alone."""
    deliveries = []
    for link in range(4):
        for _, section, header_time, prb_times in case.lane_sections[link]:
            if link in case.expected_lanes(header_time):
                deliveries.append(Delivery(link, section, header_time, prb_times))
    return sorted(deliveries, key=lambda d: d.time)


def wanted_sections(case, optional=lambda delivery, wanted: False, early=True):
    """The requirement's outcome, in the order of first arrival. optional(delivery, wanted) says
    where a lane may be left out of a section's sum. Without early, a lane that may be left out
    never places a section ahead of the lanes that must add to it."""
    by_key = {}
    for delivery in lane_deliveries(case):
        key = delivery.section.key.as_tuple()
        if delivery.section.truncated:
            raise CaseError(f"{case.name}: lane {delivery.lane} delivers {section_name(key)} truncated")
        wanted = by_key.setdefault(key, Wanted(key, delivery, early=early))
        if delivery.lane in wanted.lanes or delivery.lane in wanted.optional:
            raise CaseError(f"{case.name}: lane {delivery.lane} delivers {section_name(key)} twice")
        if optional(delivery, wanted):
            wanted.optional[delivery.lane] = delivery
        else:
            wanted.lanes[delivery.lane] = delivery
    age_ns = case.top_config.age_limit * CORE_PERIOD_NS
    for wanted in by_key.values():
        if not wanted.lanes:
            raise CaseError(f"{case.name}: section {section_name(wanted.key)} has no lane that must add to it")
        firsts = [min(d.prb_times[k] for d in wanted.lanes.values()) for k in range(wanted.key[7])]
        for delivery in wanted.lanes.values():
            if any(when - firsts[k] > age_ns - AGE_MARGIN_NS for k, when in enumerate(delivery.prb_times)):
                raise CaseError(f"{case.name}: lane {delivery.lane} delivers {section_name(wanted.key)} "
                                "too close to the age limit")
    return sorted(by_key.values(), key=lambda w: w.claims()[0].time)


def model_outcome(case):
    """Runs the pool model. Returns the reason where it refuses the case."""
    try:
        case.compute()
    except AmbiguousOrder as error:
        return f"the pool model refuses the case: {error}"
    return None


def claim_clusters(wanted):
    """Groups the claims of every section by time. Claims from different lanes closer than
    CLAIM_ORDER_NS share a group, whose order the run leaves free."""
    slots = sorted(((d.time, d.lane, index) for index, w in enumerate(wanted) for d in w.claims()))
    clusters = []
    reach = -1
    for position, (when, lane, _) in enumerate(slots):
        if position > reach:
            clusters.append([])
        clusters[-1].append(slots[position][2])
        for later in range(position + 1, len(slots)):
            if slots[later][0] - when >= CLAIM_ORDER_NS:
                break
            if slots[later][1] != lane:
                reach = max(reach, later)
    return clusters


def required_frames(case, wanted):
    """Writes the expected frames and counter limits of the requirement. A section whose place in
    the ring is open gets an optional frame at each place, and the design's SECTIONS_SENT and
    PRBS_SENT must then count every section once."""
    pool = Pool(case.top_config, CORE_PERIOD_NS, expected=case.expected_lanes)
    pool.open_union = set()
    for w in wanted:
        pool.ring.append(Entry(w.key, w.first.section, w.claims()[0].time, {**w.lanes, **w.optional}))
    case.records = []
    case.out_time = 0.0
    case.close_late_words = 0
    case._records(0, pool, case.config_at(4, 0.0))
    case.pools = [pool]
    case.top_counters = [pool.counters]
    by_index = case.records
    for record, w in zip(by_index, wanted):
        lanes = sorted(w.optional)
        for size in range(1, len(lanes) + 1):
            for subset in itertools.combinations(lanes, size):
                case.alternative_without(record, set(subset))

    records = []
    for cluster in claim_clusters(wanted):
        if len(cluster) == 1 and len(wanted[cluster[0]].claims()) == 1:
            records.append(by_index[cluster[0]])
            continue
        # every order of the group is a subsequence of that many copies of it
        for _ in range(len(cluster)):
            for index in cluster:
                optional = copy.copy(by_index[index])
                optional.flags |= OPTIONAL
                records.append(optional)
    latest = 0.0
    for record in records:
        latest = max(latest, record.deadline_ns)
        record.deadline_ns = latest
    case.records = records

    for lane in range(4):
        optional = sum(1 for w in wanted if lane in w.optional)
        case.counter_ranges[(4, f"section_drops{lane}")] = (0, optional)
    optional_prbs = sum(w.key[7] for w in wanted for _ in w.optional)
    case.counter_ranges[(4, "late_drops")] = (0, 4 * optional_prbs)
    case.counter_ranges[(4, "lost_prbs")] = (0, 0)
    case.counter_ranges[(4, "sections_sent")] = (len(wanted), len(wanted))
    prbs = sum(w.key[7] for w in wanted)
    case.counter_ranges[(4, "prbs_sent")] = (prbs, prbs)


def outcome_differences(case, wanted, pool, refused):
    """Where the pool model's outcome is not the requirement's, as text."""
    if refused:
        return [refused]
    problems = []
    by_key = {w.key: w for w in wanted}
    counts = {}
    for entry in pool.ring:
        name = section_name(entry.key)
        w = by_key.get(entry.key)
        counts[entry.key] = counts.get(entry.key, 0) + 1
        if w is None:
            problems.append(f"{name} is sent but no expected lane delivered it intact")
            continue
        whole = {lane for lane in entry.added if not entry.late.get(lane)}
        if not set(w.lanes) <= whole or not whole <= set(w.lanes) | set(w.optional):
            problems.append(f"{name} is sent with lanes {sorted(whole)}, required {sorted(w.lanes)}"
                            + (f" and maybe {sorted(w.optional)}" if w.optional else ""))
    for key, count in counts.items():
        if count > 1:
            problems.append(f"{section_name(key)} is sent {count} times")
    missing = [section_name(w.key) for w in wanted if w.key not in counts]
    if missing:
        problems.append(f"{', '.join(missing)} not sent")

    # the bench's own walk over the expected frames, with the model's ring as the MAC port
    position = 0
    for entry in pool.ring:
        while position < len(case.records) and case.records[position].key != entry.key \
                and (case.records[position].flags & OPTIONAL or case.records[position].key not in counts):
            position += 1
        if position == len(case.records) or case.records[position].key != entry.key:
            problems.append(f"{section_name(entry.key)} is sent out of order")
            break
        position += 1

    for lane in range(4):
        low, high = case.counter_ranges[(4, f"section_drops{lane}")]
        if not low <= pool.counters.section_drops[lane] <= high:
            problems.append(f"SECTION_DROPS {pool.counters.section_drops}")
            break
    if pool.counters.late_drops > case.counter_ranges[(4, "late_drops")][1]:
        problems.append(f"LATE_DROPS {pool.counters.late_drops}")
    if pool.counters.lost_prbs:
        problems.append(f"LOST_PRBS {pool.counters.lost_prbs}")
    return problems


def settle_requirement(case, wanted, refused):
    """Writes the requirement's frames and checks the pool model against them."""
    pool = None if refused else case.pools[-1]
    required_frames(case, wanted)
    problems = outcome_differences(case, wanted, pool, refused)
    if pool is not None:
        case.notes.append(f"pool model: SECTION_DROPS {pool.counters.section_drops}, LATE_DROPS "
                          f"{pool.counters.late_drops}, LOST_PRBS {pool.counters.lost_prbs}")
    if problems and not UNCHECKED:
        raise ValueError(f"{case.name}: {'; '.join(problems)}")
    for problem in problems:
        case.notes.append(f"NOT AS REQUIRED: {problem}")


def required_note(case, wanted):
    """Which lanes each section of the requirement sums, where that is not every lane."""
    groups = {}
    for w in wanted:
        lanes = "".join(str(lane) for lane in sorted(w.lanes))
        if w.optional:
            lanes += "+" + "".join(str(lane) for lane in sorted(w.optional))
        groups.setdefault(lanes, []).append(section_name(w.key))
    parts = [f"{lanes}: {len(names)}" + (f" ({', '.join(names)})" if len(names) <= 6 else "")
             for lanes, names in sorted(groups.items(), key=lambda item: -len(item[1]))]
    case.notes.append(f"required sums, lanes that must add (+ that may): {'; '.join(parts)}")


TWO_LOSS_EAXCS = (0, 1, 3, 4, 0, 1, 5, 2, 6)
TWO_LOSS_LOST = (6, 7)


def leader_loss_two(seed=193, name="leader_loss_two"):
    """Links at 0 ppm, link 2 390 words (1 us) ahead of links 0, 1 and 3, and nine frames of one
    section of 1 to 4 PRBs back to back, then idle. Link 2's copies of the seventh and eighth
    frames (eAxCs 5 and 2, the only ones of their eAxCs) carry a wrong ecpriPcid. The seventh and
    eighth must each be sent as the sum of lanes 0, 1 and 3, and every other frame as the sum of
    all four."""
    case = Case(name, seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    case.go_ns = [GO + (LAG_WORDS + 2) * WORD_NS, GO + LAG_WORDS * WORD_NS, GO, GO + (LAG_WORDS + 5) * WORD_NS]
    # the links carry the same frames whole words apart at 0 ppm, so the lanes keep their spacing
    case.jitter_ns = 3.0
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(2, 0, 3, len(TWO_LOSS_EAXCS))):
        eaxc = TWO_LOSS_EAXCS[number]
        size = case.rng.randint(1, 4)
        section = SectionPlan(0xA0 + number, case.rng.randint(0, 273 - size), size)
        per_link = {2: wrong_pcid(eaxc)} if number in TWO_LOSS_LOST else None
        case.add_frame(FramePlan(eaxc, 0x67, subframe, slot, symbol, [section]), per_link)
    case.start_sequence()
    go_links(case)
    refused = model_outcome(case)
    wanted = wanted_sections(case)
    lost = [w for w in wanted if w.key[5] - 0xA0 in TWO_LOSS_LOST]
    if len(wanted) != len(TWO_LOSS_EAXCS) or [sorted(w.lanes) for w in lost] != [[0, 1, 3]] * 2 \
            or case.lane_counters[-1][2].frames_dropped != 2:
        raise ValueError(f"{case.name}: the links deliver {len(wanted)} sections")
    case.notes.append("sent in the order " + ", ".join(section_name(w.key) for w in wanted))
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


def leader_case(name, seed, leader, lead_words, lag_words=(0, 2, 5)):
    """Links at 0 ppm with the leading link lead_words ahead of the others, which are lag_words
    apart, for the runs whose leading link loses sections."""
    case = Case(name, seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    others = [lane for lane in range(4) if lane != leader]
    case.go_ns = [GO] * 4
    for lane, lag in zip(others, lag_words):
        case.go_ns[lane] = GO + (lead_words + lag) * WORD_NS
    # the links carry the same frames whole words apart at 0 ppm, so the lanes keep their spacing
    case.jitter_ns = 3.0
    case.leader = leader
    return case


def check_lost_at_leader(case, wanted, lost_ids):
    """Each section lost on the leading link is wanted from the three other lanes, every other
    one from all four, and the leading lane drops the lost frames before their first section."""
    others = sorted(set(range(4)) - {case.leader})
    lost = [w for w in wanted if w.key[5] in lost_ids]
    kept = [w for w in wanted if w.key[5] not in lost_ids]
    if len(lost) != len(lost_ids) or any(sorted(w.lanes) != others for w in lost) \
            or any(sorted(w.lanes) != [0, 1, 2, 3] for w in kept) \
            or case.lane_counters[-1][case.leader].frames_dropped != len(lost_ids):
        raise ValueError(f"{case.name}: the links deliver {len(kept)} sections to every lane and "
                         f"{len(lost)} to lanes {others}")
    order = [w.key[5] for w in wanted]
    case.notes.append("lost sections placed " + ", ".join(
        f"{section_id:#x} after {order[order.index(section_id) - 1]:#x}" for section_id in lost_ids))


NEAR_FRAMES = 24
NEAR_LOST = 10


def leader_loss_near(seed=148, name="leader_loss_near"):
    """Links at 0 ppm, link 0 15 to 44 words ahead of the others, and 24 frames of one section of
    1 to 4 PRBs back to back, of eAxCs 0 to 7 in turn. Link 0's copy of frame 10 carries a wrong
    ecpriPcid. That section must be sent as the sum of lanes 1 to 3, and every other one as the
    sum of all four."""
    rng = random.Random(seed)
    lead = rng.randint(15, 44)
    case = leader_case(name, seed, 0, lead, lag_words=sorted(rng.randint(0, 3) for _ in range(3)))
    lost = 0xC0 + NEAR_LOST
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(6, 1, 0, NEAR_FRAMES)):
        eaxc = number % 8
        size = case.rng.randint(1, 4)
        section = SectionPlan(0xC0 + number, case.rng.randint(0, 273 - size), size)
        per_link = {0: wrong_pcid(eaxc)} if number == NEAR_LOST else None
        case.add_frame(FramePlan(eaxc, 0x68, subframe, slot, symbol, [section]), per_link)
    case.start_sequence()
    go_links(case)
    refused = model_outcome(case)
    wanted = wanted_sections(case)
    check_lost_at_leader(case, wanted, [lost])
    leads = ", ".join(f"{(t - GO) / WORD_NS:.0f}" for t in case.go_ns)
    case.notes.append(f"links start {leads} words after link 0")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


PAIR_FRAMES = 40
PAIR_LOST = ((14, 6), (15, 7))


def leader_loss_pair_stream(seed=63, name="leader_loss_pair_stream"):
    """Links at 0 ppm, link 3 40 to 120 words ahead of the others, and 40 frames of one section of
    1 to 4 PRBs back to back. Frames 14 and 15, of eAxCs 6 and 7, carry a wrong ecpriPcid on link
    3, and every other frame is of eAxC 0 to 5 in turn, so no lagging lane finds a later section
    of a lost one's eAxC. The two must be sent as the sum of lanes 0 to 2, and every other section
    as the sum of all four."""
    rng = random.Random(seed)
    lead = rng.randint(40, 120)
    case = leader_case(name, seed, 3, lead, lag_words=sorted(rng.randint(0, 5) for _ in range(3)))
    lost = dict(PAIR_LOST)
    number_kept = 0
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(1, 0, 4, PAIR_FRAMES)):
        if number in lost:
            eaxc = lost[number]
        else:
            eaxc = number_kept % 6
            number_kept += 1
        size = case.rng.randint(1, 4)
        section = SectionPlan(0xE0 + number, case.rng.randint(0, 273 - size), size)
        per_link = {3: wrong_pcid(eaxc)} if number in lost else None
        case.add_frame(FramePlan(eaxc, 0x69, subframe, slot, symbol, [section]), per_link)
    case.start_sequence()
    go_links(case)
    refused = model_outcome(case)
    wanted = wanted_sections(case)
    check_lost_at_leader(case, wanted, [0xE0 + number for number in lost])
    leads = ", ".join(f"{(t - GO) / WORD_NS:.0f}" for t in case.go_ns)
    case.notes.append(f"links start {leads} words after link 3")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


INTERLEAVED_FRAMES = 30
INTERLEAVED_LOSSES = 24
INTERLEAVED_EVERY = 6


def leader_loss_interleaved(seed=199, name="leader_loss_interleaved"):
    """Links at 0 ppm, link 0 1 us (390 words) ahead of the others, and 30 frames of one section of
    1 to 8 PRBs, of eAxCs 0 to 7 drawn at random, that start every 180 ns. Link 0's copy of every
    sixth of the first 24 carries a wrong ecpriPcid. Each of those four must be sent as the sum of
    lanes 1 to 3, and every other section as the sum of all four."""
    case = leader_case(name, seed, 0, LAG_WORDS)
    lost = []
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(8, 0, 5, INTERLEAVED_FRAMES)):
        eaxc = case.rng.randint(0, 7)
        size = case.rng.randint(1, 8)
        section = SectionPlan(0x120 + number, case.rng.randint(0, 273 - size), size)
        per_link = None
        if number < INTERLEAVED_LOSSES and number % INTERLEAVED_EVERY == INTERLEAVED_EVERY - 1:
            per_link = {0: wrong_pcid(eaxc)}
            lost.append(0x120 + number)
        case.add_frame(FramePlan(eaxc, 0x6A, subframe, slot, symbol, [section]), per_link)
        # Frames start every 180 ns, so the lagging lanes' descriptors fall 80 ns or more from the
        # leading lane's and the place of each lost section in the ring does not hang on timing.
        for link in range(4):
            frame = case.link_frames[link][-1]
            frame.gap_after = int(LEADER_LOSS_PERIOD_NS * LINE_RATE_BYTES_PER_NS) - len(frame.wire) - 21
    case.start_sequence()
    go_links(case)
    refused = model_outcome(case)
    wanted = wanted_sections(case)
    check_lost_at_leader(case, wanted, lost)
    eaxcs = [plan.eaxc for plan in case.plan]
    case.notes.append(f"eAxCs {''.join(str(e) for e in eaxcs)}, lost frames of eAxCs "
                      f"{[eaxcs[section_id - 0x120] for section_id in lost]}")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


RESET_GAP_LEAD_WORDS = 693


def leader_reset_gap(seed=228, name="leader_reset_gap"):
    """Links at 0 ppm, link 3 693 words (1.77 us) ahead of the other three, AGE_LIMIT 3100, and 80
    frames of one section of 1 to 6 PRBs at line rate, one symbol time after another, with 80 idle
    words after frame 16 on every link. Link 3's receive reset is held for 100 to 300 ns from 30 ns
    into that gap, so it can reach into frame 17. Every section must be sent, at least as the sum
    of lanes 0 to 2, and lane 3 must be in every section that it delivers once it is back, apart
    from those in the first 250 ns, which it may sit out while it searches the pool."""
    case = Case(name, seed)
    common_config(case, dmrs_mask=0)
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    rng = case.rng
    case.go_ns = [GO + RESET_GAP_LEAD_WORDS * WORD_NS for _ in range(4)]
    case.go_ns[3] = GO
    # the links carry the same frames whole words apart at 0 ppm, so the lanes keep their spacing
    case.jitter_ns = 3.0
    indices = one_section_frames(case, 0x72, (5, 1, 2), RESET_FRAMES, prbs=6)
    for link in range(4):
        frame = next(f for f in case.link_frames[link] if f.plan_index == indices[RESET_AFTER])
        frame.gap_after = RESET_GAP_WORDS * 8
    case.start_sequence()
    go_links(case)
    case.compute()
    starts = nominal_starts(case, 3)
    gap_start = starts[indices[RESET_AFTER] + 1] - RESET_GAP_WORDS * WORD_NS
    assert_ns = gap_start + 30.0
    release_ns = assert_ns + rng.uniform(100.0, 300.0)
    case.rx_resets[3].append((assert_ns, release_ns))
    case.open_windows = [(release_ns, release_ns + ENABLE_WINDOW_NS)]
    window_end = release_ns + ENABLE_WINDOW_NS + 2 * case.jitter_ns
    case.wait(assert_ns)
    case.reset(4, False)
    case.wait(release_ns)
    case.reset(4, True)
    refused = model_outcome(case)
    wanted = wanted_sections(case, lambda delivery, w: delivery.lane == 3
                             and release_ns <= delivery.time <= window_end)
    later = [w for w in wanted if w.key[5] >= 0x100 + indices[RESET_AFTER] + 1]
    back = next(w for w in later if 3 in w.lanes or 3 in w.optional)
    if len(wanted) != RESET_FRAMES or any(not {0, 1, 2} <= set(w.lanes) for w in wanted):
        raise ValueError(f"{case.name}: the links deliver {len(wanted)} sections")
    for counter in ("frames_ok", "sections", "sections_truncated", "fcs_errors"):
        value = getattr(case.lane_counters[-1][3], counter)
        case.counter_ranges[(3, counter)] = (max(0, value - 1), value + 1)
    cut = starts[indices[RESET_AFTER] + 1] < release_ns + 2.2 * WORD_NS
    case.notes.append(f"link 3 leads by {(min(case.go_ns[:3]) - GO) / WORD_NS:.0f} words, reset "
                      f"{release_ns - assert_ns:.0f} ns, {'into frame 17' if cut else 'inside the gap'}; "
                      f"lane 3 first delivers {section_name(back.key)} after the reset")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


RESET_START_FRAMES = 24
RESET_START_LEAD_WORDS = 22
RESET_START_HELD = 3


def leader_reset_start(seed=203, name="leader_reset_start"):
    """Links at 0 ppm, link 3 22 words (56 ns) ahead of the others, AGE_LIMIT 3100, and 24 frames of
    one section of 1 to 4 PRBs back to back, the third of one PRB. Link 3's receive reset is held
    from power-up until just before frame 4 on its link, so lane 3 enters the expected set with
    frame 4, which reaches it before lanes 0 to 2 deliver frame 3. Frames 1 to 3 must be sent as
    the sum of lanes 0 to 2, and frame 4 and every later one as the sum of all four."""
    case = Case(name, seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.rx_period = [WORD_NS] * 4
    case.go_ns = [GO + RESET_START_LEAD_WORDS * WORD_NS] * 4
    case.go_ns[3] = GO
    case.jitter_ns = 3.0
    rng = case.rng
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(7, 0, 9, RESET_START_FRAMES)):
        size = 1 if number == RESET_START_HELD - 1 else rng.randint(1, 4)
        section = SectionPlan(0x1A0 + number, rng.randint(0, 273 - size), size)
        case.add_frame(FramePlan(number % 8, 0x6B, subframe, slot, symbol, [section]))
    case.builds = [build_link(case.link_frames[n], case.pause_before[n]) for n in range(4)]
    case.times = [case.word_times(n, case.builds[n]) for n in range(4)]

    # the release comes five words before the start of frame 4 on link 3, inside frame 3's tail
    release_ns = nominal_starts(case, 3)[RESET_START_HELD] - 5 * WORD_NS
    case.rx_resets[3].append((50.0, release_ns))
    case.rx_periods()
    case.wait(100.0)
    for domain in (DOMAIN_CORE, 1, 2, 3, DOMAIN_RING):
        case.reset(domain, True)
    case.wait(500.0)
    case.write_config()
    case.ring_sync()
    go_links(case)
    case.wait(release_ns)
    case.reset(4, True)
    refused = model_outcome(case)
    wanted = wanted_sections(case)
    held = [w for w in wanted if w.key[5] < 0x1A0 + RESET_START_HELD]
    if len(wanted) != RESET_START_FRAMES or any(sorted(w.lanes) != [0, 1, 2] for w in held) \
            or any(sorted(w.lanes) != [0, 1, 2, 3] for w in wanted if w not in held):
        raise ValueError(f"{case.name}: the links deliver {len(wanted)} sections")
    fourth = next(w for w in wanted if w.key[5] == 0x1A0 + RESET_START_HELD)
    ahead = held[-1].first.time - fourth.lanes[3].time
    if ahead < CLAIM_ORDER_NS:
        raise ValueError(f"{case.name}: lane 3 delivers frame 4 {ahead:.1f} ns before lanes 0 to 2 deliver frame 3")
    case.notes.append(f"lane 3 delivers frame 4 {ahead:.1f} ns before lanes 0 to 2 deliver frame 3")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


REPEAT_FRAMES = 50
REPEAT_GROUP = range(20, 34)
REPEAT_ENTER = 26
REPEAT_LAG_WORDS = 46


def entering_lane_repeat(seed=205, name="entering_lane_repeat"):
    """Links at up to 100 ppm within 120 words of each other, lane 1 46 words (118 ns) behind lane
    0, and 50 frames of one to three sections of 1 to 4 PRBs back to back. Frames 20 to 33 are all
    of eAxC 4 and one symbol time, and the others one symbol time after another. LANE_ENABLE is 1
    until frame 26 starts on link 0, then 3, so lane 1 enters in the middle of that group, behind
    lane 0. Each section must be sent once, and lane 1 must be in every section that lane 0
    delivers more than 310 ns after the write."""
    case = Case(name, seed)
    common_config(case, dmrs_mask=0)
    case.vlan = [None] * 4
    case.top_config.lane_enable = 0x1
    rng = case.rng
    case.rx_period = [WORD_NS * (1 + rng.uniform(-100, 100) * 1e-6) for _ in range(4)]
    case.go_ns = [GO, GO + REPEAT_LAG_WORDS * WORD_NS] + [GO + rng.randint(0, 120) * WORD_NS for _ in range(2)]
    # lanes 0 and 1 drift by under 2 ns against each other over the run, which the model follows
    case.jitter_ns = 3.0
    times = symbol_sequence(4, 1, 0, REPEAT_FRAMES)
    number = 0
    indices = []
    for frame in range(REPEAT_FRAMES):
        subframe, slot, symbol = next(times)
        if frame in REPEAT_GROUP:
            eaxc = 4
            subframe, slot, symbol = 4, 1, 13
        else:
            eaxc = frame % 4
        sections = []
        for _ in range(rng.randint(1, 3)):
            size = rng.randint(1, 4)
            sections.append(SectionPlan(0x200 + number, rng.randint(0, 24 - size), size))
            number += 1
        indices.append(case.add_frame(FramePlan(eaxc, 0x6C, subframe, slot, symbol, sections)))
    case.start_sequence()
    go_links(case)
    case.compute()
    enable_ns = nominal_starts(case, 0)[indices[REPEAT_ENTER]]
    case.config_changes.append((enable_ns, 4, {"lane_enable": 0x3}))
    case.open_windows = [(enable_ns, enable_ns + ENABLE_WINDOW_NS)]
    window_end = enable_ns + ENABLE_WINDOW_NS + 2 * case.jitter_ns
    case.wait(enable_ns)
    case.ring_write(NODE_TOP, 0x00, 0x03)
    case.ring_sync()
    refused = model_outcome(case)
    wanted = wanted_sections(case, lambda delivery, w: delivery.lane == 1 and w.first.time <= window_end)
    group = [w for w in wanted if w.key[4] == 4 and w.key[3] == 13]
    lag = [w.lanes[1].time - w.first.time for w in wanted if 1 in w.lanes]
    before = sum(1 for w in group if w.first.time < enable_ns)
    if len(wanted) != number or any(0 not in w.lanes for w in wanted) or not lag or not 0 < before < len(group):
        raise ValueError(f"{case.name}: lane 1 does not enter inside the group of one eAxC and time")
    case.notes.append(f"lane 1 enters at {enable_ns:.0f} ns, {min(lag):.0f} to {max(lag):.0f} ns behind lane 0, "
                      f"{sum(1 for w in group if w.first.time > window_end)} of the group's {len(group)} "
                      "sections later than 250 ns after it")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


LEADER_LOST_SECTIONS = 43
LEADER_LOST_BEFORE = 6
LEADER_LOST_AFTER = 3
# The walk's bound is taken for W = 6.5 cycles, over the 5.35 to 5.54 measured with this mac_ready,
# because under back-pressure a header read can wait behind the pipes' other work
LEADER_LOST_WALK_CYCLES = 6.5

# Seeds whose lane 2 is placed late on the RTL of da398de: in 10 its walk waits at the head from
# frame 8 to the end of frame 9, and in 2 the first section of frame 9 places it, the next
# descriptor's search is cut off, and it walks again to the middle of that frame
LEADER_LOST_SEEDS = (10, 2)


def leader_lost_frame_backpressure(seed=LEADER_LOST_SEEDS[0], name="leader_lost_frame_backpressure"):
    """Links at up to 100 ppm, link 2 two or three words ahead of the nearest other link and the
    other three within 30 words of it, AGE_LIMIT 800 and mac_ready 750 per mille. Six frames of one
    to three sections of 1 to 4 PRBs come first, then a frame of 43 one-PRB sections of one eAxC
    and time that link 2 loses, then three more such frames at line rate. Lanes 0, 1 and 3 claim
    the lost frame. Lane 2's next descriptor is expected after their last stamp, so lane 2 goes to
    the head with it, where the pool model has it claim. Every section must be sent, the lost ones
    as the sum of lanes 0, 1 and 3, and lane 2 must be in every section from the walk's bound on,
    its 54th descriptor after the loss."""
    case = Case(name, seed)
    common_config(case, dmrs_mask=0, guard=(0, 273), carrier=273)
    case.vlan = [None] * 4
    case.top_config.age_limit = BACKPRESSURE_AGE_LIMIT
    rng = case.rng
    case.rx_period = [rng.choice(BACKPRESSURE_PERIODS) for _ in range(4)]
    # the lagging links are 8 words or more apart, so the nearest one stays the nearest
    near = rng.randint(2, 3)
    middle = rng.randint(near + 8, 20)
    lags = [near, middle, rng.randint(middle + 8, BACKPRESSURE_SPREAD_WORDS)]
    rng.shuffle(lags)
    case.go_ns = [GO + lag * WORD_NS for lag in lags[:2]] + [GO] + [GO + lags[2] * WORD_NS]
    # The links drift by under 2 ns against each other over the run, which the model follows, and
    # each lane's clock crossing adds a core cycle at most, so the timing check need not move
    # lane 2 behind the others.
    case.jitter_ns = 2.0
    times = symbol_sequence(3, 1, 2, LEADER_LOST_BEFORE + 1 + LEADER_LOST_AFTER)
    for number in range(LEADER_LOST_BEFORE):
        subframe, slot, symbol = next(times)
        sections = []
        for _ in range(rng.randint(1, 3)):
            size = rng.randint(1, 4)
            sections.append(SectionPlan(0x40 + len(sections) + 4 * number, rng.randint(0, 273 - size), size))
        case.add_frame(FramePlan(number, 0x6D, subframe, slot, symbol, sections))
    for number in range(1 + LEADER_LOST_AFTER):
        subframe, slot, symbol = next(times)
        eaxc = (6 + number) % 8
        sections = [SectionPlan(0x100 * (number + 1) + k, k, 1) for k in range(LEADER_LOST_SECTIONS)]
        case.add_frame(FramePlan(eaxc, 0x6D, subframe, slot, symbol, sections), {2: "lost"} if number == 0 else None)
    case.start_sequence()
    case.mac_ready(2, BACKPRESSURE_READY)
    go_links(case)
    refused = model_outcome(case)
    loss_ns = min(d.time for d in lane_deliveries(case) if d.section.key.section_id >= 0x100)
    after = [d for d in lane_deliveries(case) if d.lane == 2 and d.time > loss_ns]
    period = (after[-1].time - after[0].time) / (len(after) - 1) / CORE_PERIOD_NS
    bound = walk_bound(LEADER_LOST_SECTIONS, LEADER_LOST_WALK_CYCLES, period)
    walking = {d.section.key.as_tuple() for d in after[:bound - 1]}

    # Lane 2 leads by less than the spacing of one-PRB sections, so it never places a section
    # ahead of one that the other lanes have still to claim.
    wanted = wanted_sections(case, lambda delivery, w: delivery.lane == 2 and w.key in walking, early=False)
    lost = [w for w in wanted if 0x100 <= w.key[5] < 0x200]
    if len(lost) != LEADER_LOST_SECTIONS or any(sorted(w.lanes) != [0, 1, 3] for w in lost) \
            or len(after) != LEADER_LOST_AFTER * LEADER_LOST_SECTIONS:
        raise ValueError(f"{case.name}: the links deliver {len(lost)} lost sections and {len(after)} after them")
    starts = ", ".join(f"{(t - GO) / WORD_NS:.0f}" for t in case.go_ns)
    ppm = ", ".join(f"{(WORD_NS / p - 1) * 1e6:+.0f}" for p in case.rx_period)
    case.notes.append(f"links start {starts} words after link 2, at {ppm} ppm; lane 2's descriptors come every "
                      f"{period:.1f} cycles after the loss, so the bound is descriptor {bound} with W = "
                      f"{LEADER_LOST_WALK_CYCLES} ({walk_bound(LEADER_LOST_SECTIONS, WALK_CYCLES, period)} "
                      f"with W = {WALK_CYCLES})")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


# Requirement runs of long pauses, of a lane that enters behind a loss and of a long frame lost at
# the leading lane
def idle_bytes(cycles):
    """Idle bytes on a link at line rate that last the given count of core cycles."""
    return int(cycles * CORE_PERIOD_NS * LINE_RATE_BYTES_PER_NS)


def claim_gap(wanted, after):
    """Core cycles between the first claims of the sections at after - 1 and after."""
    return (wanted[after].claims()[0].time - wanted[after - 1].claims()[0].time) / CORE_PERIOD_NS


PAUSE_BURST = 8
PAUSE_CYCLES = 37583


def burst_frames(case, frame_id, first, bursts, idle):
    """Bursts of eight frames back to back, each one section of one PRB of eAxC 0 to 7 in turn, at
    successive symbol times, with idle bytes after each burst but the last."""
    times = symbol_sequence(*first, PAUSE_BURST * bursts)
    for burst in range(bursts):
        for eaxc in range(PAUSE_BURST):
            subframe, slot, symbol = next(times)
            number = PAUSE_BURST * burst + eaxc
            plan_frame = FramePlan(eaxc, frame_id, subframe, slot, symbol,
                                   [SectionPlan(0x300 + number, case.rng.randint(0, 272), 1)])
            if eaxc == PAUSE_BURST - 1 and burst < bursts - 1:
                plan_frame.gap_after = idle
            case.add_frame(plan_frame)


def check_every_lane(case, wanted, count):
    if len(wanted) != count or any(sorted(w.lanes) != [0, 1, 2, 3] for w in wanted):
        raise ValueError(f"{case.name}: the links deliver {len(wanted)} sections, "
                         f"{sum(1 for w in wanted if len(w.lanes) < 4)} of them to fewer than four lanes")


def pause_after_burst(seed=211, name="pause_after_burst"):
    """Links at 0 ppm, lane 0 leading and lanes 3, 2 and 1 1, 4 and 7 words behind it, AGE_LIMIT
    at its reset value. A burst of eight one-PRB sections of eAxC 0 to 7 back to back, then all
    links idle for 37,583 core cycles (34 us), then a second such burst. Every section must be
    sent once as the sum of all four lanes."""
    case = leader_case(name, seed, 0, 0, lag_words=(7, 4, 1))
    burst_frames(case, 0x81, (3, 0, 4), 2, idle_bytes(PAUSE_CYCLES))
    case.start_sequence()
    go_links(case)
    refused = model_outcome(case)
    wanted = wanted_sections(case)
    check_every_lane(case, wanted, 2 * PAUSE_BURST)
    case.notes.append(f"{claim_gap(wanted, PAUSE_BURST):.0f} core cycles between the claims of "
                      "the two bursts")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


PAUSE_DRIFT_SPREAD_WORDS = 400
PAUSE_DRIFT_NEAREST_WORDS = 10
PAUSE_DRIFT_CYCLES = (34000, 64000)


def pause_after_burst_drift(seed=213, name="pause_after_burst_drift"):
    """As pause_after_burst with the links at up to 100 ppm from nominal, a leading link drawn by
    the seed and the others 10 to 400 words behind it, and a pause of 34,000 to 64,000 core
    cycles. Every section must be sent once as the sum of all four lanes."""
    rng = random.Random(seed)
    leader = rng.randrange(4)
    lags = [rng.randint(PAUSE_DRIFT_NEAREST_WORDS, PAUSE_DRIFT_SPREAD_WORDS) for _ in range(3)]
    case = leader_case(name, seed, leader, 0, lag_words=lags)
    case.rx_period = [WORD_NS * (1 + rng.uniform(-100, 100) * 1e-6) for _ in range(4)]
    # the links drift by up to 13 ns against each other over the pause, which the model follows
    case.jitter_ns = 3.0
    cycles = rng.randint(*PAUSE_DRIFT_CYCLES)
    burst_frames(case, 0x82, (7, 1, 3), 2, idle_bytes(cycles))
    case.start_sequence()
    go_links(case)
    refused = model_outcome(case)
    wanted = wanted_sections(case)
    check_every_lane(case, wanted, 2 * PAUSE_BURST)
    starts = ", ".join(f"{(t - GO) / WORD_NS:.0f}" for t in case.go_ns)
    ppm = ", ".join(f"{(WORD_NS / p - 1) * 1e6:+.0f}" for p in case.rx_period)
    case.notes.append(f"links start {starts} words after link {leader}, at {ppm} ppm; "
                      f"{claim_gap(wanted, PAUSE_BURST):.0f} core cycles between the claims of the bursts")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


STALL_NS = 36000.0
STALL_DRAIN_NS = 1000.0


def pause_after_stall(seed=215, name="pause_after_stall"):
    """Links as in pause_after_burst. mac_ready goes low as the first burst of eight one-PRB
    sections starts and stays low for 36 us, so the burst waits in the pool, and the links stay
    idle until 1 us after the stall, when the pool has sent it. Then the second burst follows.
    Every section must be sent once as the sum of all four lanes."""
    case = leader_case(name, seed, 0, 0, lag_words=(7, 4, 1))
    burst_frames(case, 0x83, (1, 1, 6), 2, 0)
    case.start_sequence()
    go_links(case)
    case.builds = [build_link(case.link_frames[n], case.pause_before[n]) for n in range(4)]
    case.times = [case.word_times(n, case.builds[n]) for n in range(4)]
    low_from = GO
    low_to = low_from + STALL_NS
    second = nominal_starts(case, 0)[PAUSE_BURST]
    idle = idle_bytes((low_to + STALL_DRAIN_NS - second) / CORE_PERIOD_NS)
    for link in range(4):
        case.link_frames[link][PAUSE_BURST - 1].gap_after = idle
    case.ready_low = [(low_from, low_to)]
    case.wait(low_from)
    case.mac_ready(0)
    case.wait(low_to)
    case.mac_ready(1)
    refused = model_outcome(case)
    wanted = wanted_sections(case)
    check_every_lane(case, wanted, 2 * PAUSE_BURST)
    case.notes.append(f"{claim_gap(wanted, PAUSE_BURST):.0f} core cycles between the claims of "
                      "the two bursts")
    settle_requirement(case, wanted, refused)
    held = case.records[PAUSE_BURST - 1].deadline_ns
    if not low_to < held < low_to + STALL_DRAIN_NS + OUTPUT_SLACK_NS:
        raise ValueError(f"{case.name}: the first burst is due at {held:.0f} ns, the stall ends at {low_to:.0f} ns")
    required_note(case, wanted)
    finish(case)
    return case


ENTERING_BEFORE = 10
ENTERING_AFTER = 24
ENTERING_DRAIN_NS = 4000.0
ENTERING_TRAFFIC_NS = 300.0


def entering_behind_loss(seed=217, name="entering_behind_loss"):
    """Links at 0 ppm, AGE_LIMIT 3100 and LANE_ENABLE 0xD. Lane 3 leads, lanes 0 and 2 are 118
    words behind it and lane 1, which is left out, 95 words. Ten frames of one or two sections
    of 1 to 4 PRBs, then idle until the pool has sent them. LANE_ENABLE is then written 0xF, and
    300 ns later 24 frames of one section of 1 to 3 PRBs follow at line rate. The first of them,
    of one PRB and the only frame of eAxC 7, carries a wrong ecpriPcid on link 3. Every section
    must be sent once, the lost one as the sum of lanes 0 to 2 and every later one as the sum of
    all four lanes."""
    case = leader_case(name, seed, 3, 118, lag_words=(0, -23, 0))
    case.top_config.lane_enable = 0xD
    rng = case.rng
    times = itertools.chain(symbol_sequence(5, 0, 2, ENTERING_BEFORE), symbol_sequence(5, 0, 12, ENTERING_AFTER))
    for number in range(ENTERING_BEFORE + ENTERING_AFTER):
        subframe, slot, symbol = next(times)
        after = number - ENTERING_BEFORE
        per_link = None
        if after < 0:
            eaxc = rng.randrange(7)
            sections = []
            for _ in range(rng.randint(1, 2)):
                size = rng.randint(1, 4)
                sections.append(SectionPlan(rng.randrange(0x1000), rng.randint(0, 273 - size), size))
        elif after == 0:
            eaxc = 7
            sections = [SectionPlan(rng.randrange(0x1000), rng.randint(0, 272), 1)]
            per_link = {3: wrong_pcid(eaxc)}
        else:
            eaxc = rng.randrange(7)
            size = rng.randint(1, 3)
            sections = [SectionPlan(rng.randrange(0x1000), rng.randint(0, 273 - size), size)]
        plan_frame = FramePlan(eaxc, 0x31, subframe, slot, symbol, sections)
        if number == ENTERING_BEFORE - 1:
            plan_frame.gap_after = int(ENTERING_DRAIN_NS * LINE_RATE_BYTES_PER_NS)
        case.add_frame(plan_frame, per_link)
    case.start_sequence()
    go_links(case)
    case.builds = [build_link(case.link_frames[n], case.pause_before[n]) for n in range(4)]
    case.times = [case.word_times(n, case.builds[n]) for n in range(4)]
    enable_ns = nominal_starts(case, 3)[ENTERING_BEFORE] - ENTERING_TRAFFIC_NS
    case.config_changes.append((enable_ns, 4, {"lane_enable": 0xF}))
    case.wait(enable_ns)
    case.ring_write(NODE_TOP, 0x00, 0x0F)
    case.ring_sync()
    refused = model_outcome(case)
    wanted = wanted_sections(case)
    before = [w for w in wanted if w.first.time < enable_ns]
    later = [w for w in wanted if w.first.time > enable_ns]
    lost = [w for w in later if w.key[4] == 7]
    if len(lost) != 1 or sorted(lost[0].lanes) != [0, 1, 2] \
            or any(sorted(w.lanes) != [0, 2, 3] for w in before) \
            or any(sorted(w.lanes) != [0, 1, 2, 3] for w in later if w not in lost) \
            or len(later) != ENTERING_AFTER or case.lane_counters[-1][3].frames_dropped != 1:
        raise ValueError(f"{case.name}: the links deliver {len(before)} sections before the write and "
                         f"{len(later)} after it")
    drained = max(w.lanes[lane].prb_times[-1] for w in before for lane in w.lanes)
    if drained > enable_ns - ENTERING_DRAIN_NS / 2:
        raise ValueError(f"{case.name}: the last section before the write ends at {drained:.0f} ns, the write "
                         f"is at {enable_ns:.0f} ns")
    order = [w.key for w in later]
    position = order.index(lost[0].key)
    case.notes.append(f"LANE_ENABLE 0xF at {enable_ns:.0f} ns; lane 1 first delivers the lost "
                      f"{section_name(lost[0].key)} {lost[0].lanes[1].time - enable_ns:.0f} ns after the write, "
                      f"after {section_name(order[position - 1])}")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


LONG_LOST_FRAMES = 16
LONG_LOST_INDEX = 6
LONG_LOST_SECTIONS = 7


def leader_lost_long_frame(seed=219, name="leader_lost_long_frame"):
    """Links at 0 ppm, link 1 390 words (1 us) ahead of the others, AGE_LIMIT 3100, and 16 frames
    of one to three sections of 1 to 4 PRBs back to back, of eAxCs 0 to 7 in turn. The seventh
    frame has seven sections, sectionIds 100 to 106 of one or two PRBs each, and carries a wrong
    ecpriPcid on link 1. The seven must each be sent as the sum of lanes 0, 2 and 3, and every
    other section as the sum of all four."""
    case = leader_case(name, seed, 1, LAG_WORDS)
    rng = case.rng
    lost_ids = list(range(100, 100 + LONG_LOST_SECTIONS))
    number = 0
    for frame, (subframe, slot, symbol) in enumerate(symbol_sequence(0, 1, 2, LONG_LOST_FRAMES)):
        eaxc = frame % 8
        sections = []
        per_link = None
        if frame == LONG_LOST_INDEX:
            start = rng.randint(0, 100)
            for section_id in lost_ids:
                size = rng.randint(1, 2)
                sections.append(SectionPlan(section_id, start, size))
                start += size
            per_link = {1: wrong_pcid(eaxc)}
        else:
            for _ in range(rng.randint(1, 3)):
                size = rng.randint(1, 4)
                sections.append(SectionPlan(0x200 + number, rng.randint(0, 273 - size), size))
                number += 1
        case.add_frame(FramePlan(eaxc, 0x5A, subframe, slot, symbol, sections), per_link)
    case.start_sequence()
    go_links(case)
    refused = model_outcome(case)
    wanted = wanted_sections(case)
    lost = [w for w in wanted if w.key[5] in lost_ids]
    kept = [w for w in wanted if w.key[5] not in lost_ids]
    if len(lost) != LONG_LOST_SECTIONS or any(sorted(w.lanes) != [0, 2, 3] for w in lost) \
            or any(sorted(w.lanes) != [0, 1, 2, 3] for w in kept) or case.lane_counters[-1][1].frames_dropped != 1:
        raise ValueError(f"{case.name}: the links deliver {len(kept)} sections to every lane and "
                         f"{len(lost)} to lanes 0, 2 and 3")
    order = [w.key[5] for w in wanted]
    first = order.index(lost_ids[0])
    case.notes.append(f"lost sections placed after {order[first - 1]:#x}")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


DRIFT_BEFORE = 10
DRIFT_AFTER = 16
DRIFT_PAUSE_CYCLES = 126868
DRIFT_PAUSE_RANGE = (100000, 160000)
DRIFT_LAG_WORDS = 5
DRIFT_PERIODS = (2.560256, 2.560256, 2.559744, 2.560256)
# Seeds that fail on the RTL of 4f050db. The extra runs draw the pause, 151,084 cycles for 222
# and 104,230 for 224.
DRIFT_SEEDS = (221, 222, 224)


def drift_pause_loss(seed=DRIFT_SEEDS[0], name="drift_pause_loss", drawn=False):
    """Link 2 at +100 ppm, the other three at -100 ppm and 5 words behind it, AGE_LIMIT 3100. Ten
    frames of one or two sections of 1 to 4 PRBs, then all links idle for 126,868 core cycles
    (115 us), then 16 one-PRB frames at line rate. The first after the pause, the only frame of
    eAxC 7, carries a wrong ecpriPcid on link 2. It must be sent as the sum of lanes 0, 1 and 3,
    and every other section as the sum of all four. With drawn, the seed draws a pause of 100,000
    to 160,000 cycles."""
    case = leader_case(name, seed, 2, DRIFT_LAG_WORDS, lag_words=(0, 0, 0))
    case.rx_period = list(DRIFT_PERIODS)
    # lane 2 gains about 23 ns on the others over the pause, which the model follows
    case.jitter_ns = 3.0
    rng = case.rng
    cycles = rng.randint(*DRIFT_PAUSE_RANGE) if drawn else DRIFT_PAUSE_CYCLES
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(9, 1, 2, DRIFT_BEFORE)):
        sections = []
        for _ in range(rng.randint(1, 2)):
            size = rng.randint(1, 4)
            sections.append(SectionPlan(rng.randrange(0x1000), rng.randint(0, 273 - size), size))
        plan_frame = FramePlan(number % 7, 0xB3, subframe, slot, symbol, sections)
        if number == DRIFT_BEFORE - 1:
            plan_frame.gap_after = idle_bytes(cycles)
        case.add_frame(plan_frame)
    lost_id = None
    for number, (subframe, slot, symbol) in enumerate(symbol_sequence(0, 0, 0, DRIFT_AFTER)):
        section = SectionPlan(rng.randrange(0x1000), rng.randint(0, 272), 1)
        per_link = None
        eaxc = (number - 1) % 7
        if number == 0:
            eaxc = 7
            lost_id = section.section_id
            per_link = {2: wrong_pcid(eaxc)}
        case.add_frame(FramePlan(eaxc, 0xB4, subframe, slot, symbol, [section]), per_link)
    case.start_sequence()
    go_links(case)
    refused = model_outcome(case)
    wanted = wanted_sections(case)
    lost = [w for w in wanted if w.key[4] == 7]
    kept = [w for w in wanted if w.key[4] != 7]
    if len(lost) != 1 or sorted(lost[0].lanes) != [0, 1, 3] or lost[0].key[5] != lost_id \
            or any(sorted(w.lanes) != [0, 1, 2, 3] for w in kept) or case.lane_counters[-1][2].frames_dropped != 1:
        raise ValueError(f"{case.name}: the links deliver {len(kept)} sections to every lane and "
                         f"{len(lost)} to lanes 0, 1 and 3")
    resume = next(index for index, w in enumerate(wanted) if w.key[0] == 0xB4)
    following = next(w for w in wanted[resume:] if 2 in w.lanes)
    lead = min(d.time for lane, d in following.lanes.items() if lane != 2) - following.lanes[2].time
    case.notes.append(f"{claim_gap(wanted, resume):.0f} core cycles between the claims across the pause; "
                      f"lane 2 delivers {section_name(following.key)} {lead:.1f} ns ahead of the others and "
                      f"{lost[0].first.time - following.lanes[2].time:.1f} ns before lane 0 delivers the lost "
                      f"{section_name(lost[0].key)}")
    settle_requirement(case, wanted, refused)
    required_note(case, wanted)
    finish(case)
    return case


REQUIRED_BUILDERS = {
    "entering_lane_repeat": entering_lane_repeat,
    "leader_loss_two": leader_loss_two,
    "leader_loss_near": leader_loss_near,
    "leader_loss_pair_stream": leader_loss_pair_stream,
    "leader_loss_interleaved": leader_loss_interleaved,
    "leader_reset_gap": leader_reset_gap,
    "leader_reset_start": leader_reset_start,
    "leader_lost_frame_backpressure": leader_lost_frame_backpressure,
    "pause_after_burst": pause_after_burst,
    "pause_after_burst_drift": pause_after_burst_drift,
    "pause_after_stall": pause_after_stall,
    "entering_behind_loss": entering_behind_loss,
    "leader_lost_long_frame": leader_lost_long_frame,
    "drift_pause_loss": drift_pause_loss,
}
REQUIRED_BUILDERS.update({
    f"leader_lost_frame_backpressure_seed{seed}":
        (lambda seed=seed: leader_lost_frame_backpressure(seed, f"leader_lost_frame_backpressure_seed{seed}"))
    for seed in LEADER_LOST_SEEDS[1:]})
REQUIRED_BUILDERS.update({
    f"drift_pause_loss_seed{seed}": (lambda seed=seed: drift_pause_loss(seed, f"drift_pause_loss_seed{seed}", True))
    for seed in DRIFT_SEEDS[1:]})
BUILDERS.update(REQUIRED_BUILDERS)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", action="append", help="build only this case")
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--bad", action="store_true", help="build the bad inputs instead")
    args = parser.parse_args(argv)
    if args.bad and os.path.abspath(args.out) == CASES:
        parser.error("--bad needs an --out folder outside tests/cases")
    os.makedirs(args.out, exist_ok=True)
    failed = []
    for name, builder in (BAD_BUILDERS if args.bad else BUILDERS).items():
        if args.only and name not in args.only:
            continue
        try:
            case = builder()
        except (CaseError, AmbiguousOrder, ValueError) as error:
            print(f"{name}: NOT WRITTEN: {error}", file=sys.stderr)
            failed.append(name)
            continue
        case.write(args.out)
        sizes = sum(os.path.getsize(os.path.join(args.out, f)) for f in os.listdir(args.out)
                    if f.startswith(case.name + "."))
        end = max(r.deadline_ns for r in case.records)
        print(f"{case.name}: {len(case.records)} frames, {sizes // 1024} KiB, last deadline {end / 1000:.1f} us",
              file=sys.stderr)
        for note in case.notes:
            print(f"  {note}", file=sys.stderr)
    if failed:
        sys.exit(f"cases not written: {', '.join(failed)}")


if __name__ == "__main__":
    main()
