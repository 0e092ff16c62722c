"""Unit tests of the reference model, with known answers where a standard gives them."""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import numerics                                     # noqa: E402
from model.lane import Lane, LaneConfig, Estimates              # noqa: E402
from model.top import Pool, TopConfig, Delivery, Entry, prb_sums, output_frame, section_time, earlier, walk_bound, \
    combine, AmbiguousOrder   # noqa: E402
from model.traffic import FramePlan, SectionPlan, Channel, frame_bytes, build_link, LinkFrame  # noqa: E402
from model.wire import frames_from_words, LinkStream, START, SHORTEST_GAP    # noqa: E402


# CRC-32 of IEEE 802.3

def test_crc32_check_value():
    assert numerics.crc32(b"123456789") == 0xCBF43926


def test_crc32_residue_over_frame_and_fcs():
    frame = bytes(range(60))
    assert numerics.crc32(frame + numerics.fcs_bytes(frame)) == 0x2144DF1C


# Gold sequence, TS 38.211 section 5.2.1

def test_gold_first_sequence_after_nc():
    # x1(1569) .. x1(1599) packed with x1(1569) in bit 0 is the widely used start state 0x54D21B24
    x1 = [1] + [0] * 30
    for n in range(1600):
        x1.append(x1[n + 3] ^ x1[n])
    state = sum(x1[1569 + i] << i for i in range(31))
    assert state == 0x54D21B24


def test_gold_with_zero_init_is_first_sequence():
    x1 = [1] + [0] * 30
    for n in range(1700):
        x1.append(x1[n + 3] ^ x1[n])
    assert numerics.gold_sequence(0, 64) == x1[1600:1664]


def test_gold_against_shift_register_form():
    def register_form(c_init, length):
        x1 = 0x54D21B24
        x2 = c_init
        for _ in range(1600 - 31):
            bit = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
            x2 = (x2 >> 1) | (bit << 30)
        for _ in range(31):
            bit = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
            x2 = (x2 >> 1) | (bit << 30)
            bit = ((x1 >> 3) ^ x1) & 1
            x1 = (x1 >> 1) | (bit << 30)
        out = []
        for _ in range(length):
            out.append((x1 ^ x2) & 1)
            bit1 = ((x1 >> 3) ^ x1) & 1
            bit2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
            x1 = (x1 >> 1) | (bit1 << 30)
            x2 = (x2 >> 1) | (bit2 << 30)
        return out
    for c_init in (1, 0x1234567, (1 << 31) - 1, numerics.dmrs_c_init(4, 1, 11, 1007, 1)):
        assert numerics.gold_sequence(c_init, 200) == register_form(c_init, 200)


def test_dmrs_c_init():
    assert numerics.dmrs_c_init(0, 0, 2, 0, 0) == (1 << 17) * 3
    assert numerics.dmrs_c_init(1, 1, 0, 1, 1) == ((1 << 17) * (14 * 3 + 1) * 3 + 3) % (1 << 31)


def test_cover_is_qpsk_of_sequence_index():
    c_init = numerics.dmrs_c_init(2, 0, 11, 300, 1)
    sequence = numerics.gold_sequence(c_init, 2 * 6 * 10)
    cover = numerics.dmrs_cover(c_init, 7)
    for j, (a, b) in enumerate(cover):
        n = 6 * 7 + j
        assert a == 1 - 2 * sequence[2 * n]
        assert b == 1 - 2 * sequence[2 * n + 1]


# Formats and arithmetic

def test_pack_unpack_round_trip():
    rng = random.Random(3)
    for _ in range(50):
        mantissas = [rng.randint(-256, 255) for _ in range(24)]
        exponent = rng.randint(0, 15)
        data = numerics.pack_prb(exponent, mantissas)
        assert len(data) == 28
        assert numerics.unpack_prb(data) == (exponent, mantissas)


def test_pack_bit_order():
    data = numerics.pack_prb(5, [-1] + [0] * 23)
    assert data[0] == 5 and data[1] == 0xFF and data[2] == 0x80 and not any(data[3:])


def test_expand_saturates():
    assert numerics.expand(255, 7) == 32640
    assert numerics.expand(-256, 7) == -32768
    assert numerics.expand(255, 8) == 32767
    assert numerics.expand(-256, 15) == -32768


def test_weighted_rounding_and_limits():
    assert numerics.weighted(32767, 65535) == 32767
    assert numerics.weighted(-32768, 65535) == -32767
    assert numerics.weighted(-1, 32768) == 0
    assert numerics.weighted(-3, 32768) == -1
    assert numerics.weighted(1000, 2048) == 31


def test_weight_table():
    assert numerics.weight_of(4096) == 2048
    assert numerics.weight_of(0) == 65535
    assert all(numerics.weight_of(e) == 65535 for e in range(1, 129))
    assert numerics.weight_of(129) < 65535
    for estimate in range(129, 65536):
        ideal = (1 << 23) / estimate
        assert abs(numerics.weight_of(estimate) - ideal) / ideal < 0.008


def test_recursion():
    assert numerics.update_estimate(4096, 0, 3) == 3584
    assert numerics.update_estimate(4096, 0, 0) == 2048
    assert numerics.update_estimate(1, 0, 1) == 0
    assert numerics.update_estimate(100, 65535, 7) == 100 + (65435 >> 7)


def test_recompress_saturation_at_every_exponent():
    for exponent in range(1, 9):
        top = (1 << (8 + exponent)) - 1
        x, mantissas = numerics.recompress([top] + [0] * 23)
        assert x == exponent and mantissas[0] == 255
    x, mantissas = numerics.recompress([255, -256] + [0] * 22)
    assert x == 0 and mantissas[:2] == [255, -256]


def test_recompress_range_and_minus_256():
    for value in range(-70000, -200):
        x, mantissas = numerics.recompress([value] + [0] * 23)
        assert -256 <= mantissas[0] <= 255
        if value == -256 * (1 << x):
            assert mantissas[0] == -256
    # rounding also reaches -256 from just above -256 * 2^x
    assert numerics.recompress([-65535] + [0] * 23) == (8, [-256] + [0] * 23)


def test_dmrs_power_is_zero_for_a_flat_channel():
    c_init = numerics.dmrs_c_init(0, 1, 2, 17, 0)
    cover = numerics.dmrs_cover(c_init, 137)
    gain = (37, -12)
    pilots = [(gain[0] * a - gain[1] * b, gain[0] * b + gain[1] * a) for a, b in cover]
    assert numerics.dmrs_power(pilots, cover, 0) == 0
    pilots[3] = (pilots[3][0] + 64, pilots[3][1])
    # one pilot off by 64 in I: two differences carry it, each with power 2 * 64^2 after the cover
    assert numerics.dmrs_power(pilots, cover, 0) == (2 * 2 * 64 * 64 * 19661) >> 15


def test_guard_power():
    samples = [(100, -100)] * 12
    assert numerics.guard_power(samples, 4) == (12 * 20000) >> 4
    assert numerics.guard_power([(32767, 32767)] * 12, 0) == 65535


# Wire format and framing

def _plan(sections=((5, 0, 4),), symbol=3):
    return FramePlan(2, 9, 1, 1, symbol, [SectionPlan(i, s, n) for i, s, n in sections])


def _frame(plan, config, vlan=None, link=0, **options):
    channel = Channel(complex(0.8, 0.2), 30.0, 1000.0, random.Random(link))
    addresses = (bytes(6), bytes.fromhex("020000000001"))
    return frame_bytes(plan, link, channel, config, config.pcid_match, addresses, vlan, 0, **options)


def test_xgmii_start_lanes_and_gap():
    config = LaneConfig(enable=1, pcid_match=7)
    frames = [LinkFrame(0, _frame(_plan(), config)) for _ in range(8)]
    build = build_link(frames)
    chars = [(w.data >> (8 * k)) & 0xFF for w in build.words for k in range(8)]
    controls = [(w.ctrl >> k) & 1 for w in build.words for k in range(8)]
    starts = [i for i, (c, f) in enumerate(zip(chars, controls)) if f and c == START]
    assert starts == build.frame_starts
    assert all(start % 4 == 0 for start in starts)
    gaps = [starts[i + 1] - starts[i] - (8 + len(frames[i].wire)) for i in range(len(starts) - 1)]
    assert all(9 <= gap <= 15 for gap in gaps)
    assert abs(sum(gaps) / len(gaps) - 12) < 1.5


def test_shortest_gap_keeps_four_idles():
    config = LaneConfig(enable=1, pcid_match=7)
    # cut frames of every length modulo four, so that every gap needs its own padding
    frames = [LinkFrame(0, _frame(_plan(), config, cut_at=60 + k, cut_fcs=True), SHORTEST_GAP)
              for k in range(12)]
    build = build_link(frames)
    starts = build.frame_starts
    assert all(start % 4 == 0 for start in starts)
    gaps = [starts[i + 1] - starts[i] - (8 + len(frames[i].wire)) for i in range(len(starts) - 1)]
    assert all(SHORTEST_GAP <= gap <= SHORTEST_GAP + 3 for gap in gaps)
    assert len(set(gaps)) == 4


def test_lane_parses_what_the_generator_builds():
    config = LaneConfig(enable=1, pcid_match=0x155, dmrs_mask=0)
    plan = _plan(((17, 0, 3), (42, 3, 2)))
    wire = _frame(plan, config, vlan=0x0123)
    build = build_link([LinkFrame(0, wire)])
    lane = Lane(config, Estimates(), 3)
    lane.run_words(build.words)
    assert lane.counters.frames_ok == 1 and lane.counters.fcs_errors == 0
    assert [s.key.section_id for s in lane.sections] == [17, 42]
    assert lane.sections[1].prbs == [3, 4]
    assert all(w == 2048 for s in lane.sections for w in s.weights)


def test_lane_drops_and_counts():
    config = LaneConfig(enable=1, pcid_match=3, dmrs_mask=0)
    good = _frame(_plan(), config)
    cases = [
        _frame(_plan(), config, header_changes={"ethertype": 0x0800}),
        _frame(_plan(), config, header_changes={"pcid": (4 << 3) | 2}),
        _frame(_plan(), config, header_changes={"direction": 1}),
        _frame(_plan(), config, header_changes={"payload_version": 2}),
        _frame(_plan(), config, header_changes={"message_type": 2}),
        _frame(_plan(), config, section_changes={0: {"comp_hdr": 0x81}}),
    ]
    lane = Lane(config, Estimates(), 3)
    lane.run_words(build_link([LinkFrame(0, f) for f in cases + [good]]).words)
    assert lane.counters.frames_dropped == len(cases)
    assert lane.counters.frames_ok == 1 and len(lane.sections) == 1


def test_bad_fcs_is_counted_and_passed_on():
    config = LaneConfig(enable=1, pcid_match=3, dmrs_mask=0)
    wire = bytearray(_frame(_plan(), config))
    wire[-1] ^= 0x80
    lane = Lane(config, Estimates(), 3)
    lane.run_words(build_link([LinkFrame(0, bytes(wire))]).words)
    assert lane.counters.fcs_errors == 1 and len(lane.sections) == 1


def test_truncated_section_is_completed_with_zeros():
    config = LaneConfig(enable=1, pcid_match=3, dmrs_mask=0)
    plan = _plan(((1, 0, 4), (2, 4, 4)))
    full = _frame(plan, config, fcs=False)
    sections_at = 26
    cut = sections_at + 6 + 28 + 1 + 9      # inside the second PRB, after four REs
    wire = _frame(plan, config, cut_at=cut)
    lane = Lane(config, Estimates(), 3)
    lane.run_words(build_link([LinkFrame(0, wire)]).words)
    assert lane.counters.sections_truncated == 1 and len(lane.sections) == 1
    section = lane.sections[0]
    assert section.samples[1][8:] == [0] * 16 and section.samples[2] == [0] * 24
    expected = numerics.unpack_prb(full[sections_at + 34:sections_at + 62])
    assert section.samples[1][:8] == [numerics.expand(m, expected[0]) for m in expected[1][:8]]


def test_break_ends_frame_unterminated():
    config = LaneConfig(enable=1, pcid_match=3, dmrs_mask=0)
    build = build_link([LinkFrame(0, _frame(_plan(((1, 0, 8),)), config))])
    frames = frames_from_words(build.words, breaks=[10])
    assert len(frames) == 1 and not frames[0][3]


def test_dmrs_symbol_updates_estimates_after_its_own_weights():
    config = LaneConfig(enable=1, pcid_match=3, dmrs_mask=1 << 3, n_id=77)
    plan = _plan(((1, 0, 3),))
    plan.sections[0].pattern = "zero_pilots"
    estimates = Estimates()
    lane = Lane(config, estimates, 1)
    lane.run_words(build_link([LinkFrame(0, _frame(plan, config))]).words)
    section = lane.sections[0]
    assert section.weights == [2048] * 3
    assert [m[1] for m in section.measurements] == [0, 0, 0]
    assert estimates.values[2][0:3] == [2048] * 3


# Pool rules

def _delivery(lane, key_id, when, count=1):
    class Section:
        pass
    section = Section()
    from model.lane import SectionKey
    section.key = SectionKey(1, 0, 0, 2, 0, key_id, 0, count, 0)
    section.weighted = [[lane + 1] * 24 for _ in range(count)]
    return Delivery(lane, section, when, [when + 10.0] * count)


def _in_step(pool, lags):
    """The pool long after core reset: each lane has its lag in ns and none makes entry claims."""
    pool.rejoining.clear()
    pool.lag = list(lags)
    pool.lag_register = [lag or 0.0 for lag in lags]
    return pool


def test_pool_aligned_lanes_share_one_entry():
    pool = Pool(TopConfig(lane_enable=0xF), 0.904224)
    pool.run([_delivery(lane, k, 100.0 * k + lane) for k in range(3) for lane in range(4)])
    assert len(pool.ring) == 3 and all(sorted(e.added) == [0, 1, 2, 3] for e in pool.ring)
    assert prb_sums(pool.ring[0])[0][0] == 10


def test_pool_section_lost_on_late_lane_is_passed():
    pool = _in_step(Pool(TopConfig(lane_enable=0xF), 0.904224), [0, 0, 0, 50])
    deliveries = [_delivery(lane, k, 100.0 * k + 50 * (lane == 3)) for k in range(4) for lane in range(4)
                  if not (lane == 3 and k == 1)]
    pool.run(deliveries)
    assert sorted(pool.ring[1].added) == [0, 1, 2] and 3 in pool.ring[1].passed
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_reordered_pair_drops_the_late_one():
    pool = _in_step(Pool(TopConfig(lane_enable=0xF), 0.904224), [0, 0, 150, 0])
    order = {1: 2, 2: 1}
    deliveries = [_delivery(lane, order.get(k, k) if lane == 2 else k, 100.0 * k + 150 * (lane == 2))
                  for k in range(4) for lane in range(4)]
    pool.run(deliveries)
    assert pool.counters.section_drops == [0, 0, 1, 0]
    assert sorted(pool.ring[1].added) == [0, 1, 3]


def test_pool_lagging_lane_inserts_on_a_later_stamp():
    # Lane 0 leads by 150 ns and loses section 1. Every section has one eAxC and one time, so only
    # the stamp of section 2, 100 ns (110 cycles) after lane 1's expected stamp, shows that
    # section 1 comes before it. Lane 1 inserts section 1 and lanes 2 and 3 join it.
    pool = _in_step(Pool(TopConfig(lane_enable=0xF), 0.904224), [0, 150, 150, 150])
    deliveries = [_delivery(lane, k, 100.0 * k + (0 if lane == 0 else 150)) for k in range(4)
                  for lane in range(4) if not (lane == 0 and k == 1)]
    pool.run(deliveries)
    assert [e.key[5] for e in pool.ring] == [0, 2, 1, 3]
    assert sorted(pool.ring[2].added) == [1, 2, 3] and pool.ring[2].stamp == pytest.approx(250.0 - 150.0)
    assert [(lane, index) for lane, index, _ in pool.insert_log] == [(1, 2)]
    assert [(lane, index) for lane, index, _ in pool.joins] == [(2, 2), (3, 2)]
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_level_lane_claims_past_a_section_it_lost():
    # Lane 0 leads by 60 ns and loses section 1. Its search for section 2 passes the others'
    # section 1, whose stamp is 40 ns before lane 0's expected stamp, so lane 0 claims at the head.
    pool = _in_step(Pool(TopConfig(lane_enable=0xF), 0.904224), [0, 60, 60, 60])
    deliveries = [_delivery(lane, k, 100.0 * k + (0 if lane == 0 else 60)) for k in range(6)
                  for lane in range(4) if not (lane == 0 and k == 1)]
    pool.run(deliveries)
    assert [e.key[5] for e in pool.ring] == [0, 1, 2, 3, 4, 5]
    assert [sorted(e.added) for e in pool.ring] == [[0, 1, 2, 3], [1, 2, 3]] + [[0, 1, 2, 3]] * 4
    assert 0 in pool.ring[1].passed and not pool.insert_log
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_lane_that_lost_sections_walks_and_adds_from_its_bound():
    # Lane 2 loses ten sections among sections 100 ns (110.6 cycles) apart, so with W = 11 its
    # bound is ceil(14 * 11 / 99.6) + 1 = 3: the first two descriptors after the loss are open, and
    # the model takes the latest outcome, a drop.
    config = TopConfig(lane_enable=0xF, age_limit=3100)
    pool = _in_step(Pool(config, 0.904224, walk_cycles=11), [0, 1, 2, 3])
    deliveries = []
    for k in range(60):
        when = 100.0 * k + (5000.0 if k >= 50 else 0.0)
        for lane in range(4):
            if not (lane == 2 and 10 <= k < 20):
                deliveries.append(_delivery(lane, k, when + lane))
    pool.run(deliveries)
    with_lane_2 = [e.key[5] for e in pool.ring if 2 in e.added]
    assert with_lane_2 == list(range(10)) + list(range(22, 60))
    assert pool.counters.section_drops == [0, 0, 2, 0]
    assert sorted(key[5] for lane, key in pool.open_adds) == [20, 21]
    assert [(lane, walk.lost, walk.bound, count, how) for lane, walk, count, how in pool.walk_log] \
        == [(2, 10, 3, 3, "bound")]
    assert all(2 in e.passed for e in pool.ring[10:22])


def test_pool_walk_ends_in_a_pause_before_its_bound():
    # A link no faster than the walk gives no bound, and the walk finds its section in the pause.
    config = TopConfig(lane_enable=0xF, age_limit=4000)
    pool = _in_step(Pool(config, 0.904224, walk_cycles=11), [0, 0, 3, 0])
    deliveries = []
    for k in range(40):
        when = 9.0 * k + (4000.0 if k >= 30 else 0.0)
        for lane in range(4):
            if not (lane == 2 and 5 <= k < 15):
                deliveries.append(_delivery(lane, k, when + 3 * (lane == 2)))
    pool.run(deliveries)
    assert [(lane, walk.bound, count, how) for lane, walk, count, how in pool.walk_log] == [(2, None, 15, "pause")]
    assert all(2 in e.added for e in pool.ring[29:])
    assert pool.counters.section_drops == [0, 0, 14, 0]


def test_pool_section_lost_on_leading_lane_is_inserted_at_the_head():
    # Lane 0 leads by 1 us and loses section 5. Lane 1 finds section 6 of the same eAxC and a later
    # time among its four compares, so it inserts 5 at the head, and lanes 2 and 3 join it.
    pool = Pool(TopConfig(lane_enable=0xF), 0.904224)
    deliveries = [_timed(lane, k, 100.0 * k + (0 if lane == 0 else 1000 + 5 * lane), symbol=k)
                  for k in range(20) for lane in range(4) if not (lane == 0 and k == 5)]
    pool.run(deliveries)
    order = [e.key[5] for e in pool.ring]
    assert order.index(5) == 15 and sorted(pool.ring[15].added) == [1, 2, 3] and 0 in pool.ring[15].passed
    assert [(lane, index) for lane, index, _ in pool.insert_log] == [(1, 15)]
    assert pool.counters.section_drops == [0, 0, 0, 0]
    assert all(sorted(e.added) == [0, 1, 2, 3] for e in pool.ring if e.key[5] != 5)


def test_walk_bound():
    assert walk_bound(46, 11, 13.4) == 231
    assert walk_bound(43, 6, 12.0) == 48
    assert walk_bound(3, 11, 11.0) is None


def _timed(lane, key_id, when, symbol, frame=1):
    delivery = _delivery(lane, key_id, when)
    key = delivery.section.key
    key.frame, key.symbol = frame, symbol
    return delivery


def test_section_time_wraps_on_frame_id_only():
    def time(frame, subframe, slot, symbol):
        return section_time((frame, subframe, slot, symbol))
    assert earlier(time(1, 9, 1, 13), time(2, 0, 0, 0))
    assert earlier(time(255, 9, 1, 13), time(0, 0, 0, 0))
    assert earlier(time(200, 0, 0, 0), time(71, 0, 0, 0))
    assert not earlier(time(72, 0, 0, 0), time(200, 0, 0, 0))
    assert not earlier(time(3, 2, 1, 5), time(3, 2, 1, 5))
    assert earlier(time(3, 2, 0, 13), time(3, 2, 1, 0))


def test_pool_repeat_of_one_of_the_last_four_sent_is_dropped():
    # sections sent one by one, 1 us apart; the pool is empty when each arrives
    config = TopConfig(lane_enable=0xF, age_limit=400)
    pool = Pool(config, 0.904224)
    order = [0, 0, 1, 2, 0, 3, 4, 0]
    pool.run([_delivery(lane, k, 1000.0 * n + lane) for n, k in enumerate(order) for lane in range(4)])
    assert [e.key[5] for e in pool.ring] == [0, 1, 2, 3, 4, 0]
    assert pool.counters.section_drops == [2, 2, 2, 2]


def test_pool_repeat_of_the_section_whose_header_is_sent_is_dropped():
    # lane 1 comes 1 us late, so section 1 is still in the pool, but its header is being sent
    pool = Pool(TopConfig(lane_enable=0x3), 0.904224)
    deliveries = [_delivery(0, 0, 0.0), _delivery(1, 0, 10.0), _delivery(0, 1, 1000.0),
                  _delivery(0, 1, 1200.0), _delivery(1, 1, 2000.0)]
    pool.run(deliveries)
    assert [sorted(e.added) for e in pool.ring] == [[0, 1], [0, 1]]
    assert pool.counters.section_drops == [1, 0, 0, 0]


def test_pool_lane_later_than_the_latest_claimed_time_is_dropped():
    # lane 3 delivers every symbol 1 us late, after the pool has sent it on age
    config = TopConfig(lane_enable=0xF, age_limit=300)
    pool = Pool(config, 0.904224)
    deliveries = [_timed(lane, 0, 100.0 * k + (1000.0 if lane == 3 else lane), symbol=k)
                  for k in range(12) for lane in range(4)]
    pool.run(deliveries)
    assert len(pool.ring) == 12 and all(sorted(e.added) == [0, 1, 2] for e in pool.ring)
    assert pool.counters.section_drops == [0, 0, 0, 12]


@pytest.mark.parametrize("spacing", [100.0, 300.0])
def test_pool_level_lane_claims_after_passing_the_head_section(spacing):
    # Lane 0 leads by 10 ns and loses symbol 4. Its search for symbol 5 passes the others' section
    # of symbol 4 at the head, stamped earlier than lane 0's expected stamp, so it claims there
    # however long ago that section took its last claim.
    pool = _in_step(Pool(TopConfig(lane_enable=0xF), 0.904224), [0, 10, 10, 10])
    deliveries = [_timed(lane, 0, spacing * k + (0 if lane == 0 else 10.0), symbol=k)
                  for k in range(8) for lane in range(4) if not (lane == 0 and k == 4)]
    pool.run(deliveries)
    assert [e.key[3] for e in pool.ring] == list(range(8))
    assert [sorted(e.added) for e in pool.ring][4:6] == [[1, 2, 3], [0, 1, 2, 3]]
    assert 0 in pool.ring[4].passed and not pool.insert_log
    assert pool.counters.section_drops == [0, 0, 0, 0]


def _spread(lane, k, when):
    # eAxCs in turn and rising times, so that no compare within four shows the same eAxC
    delivery = _timed(lane, k, when, symbol=k % 14, frame=1 + k // 14)
    delivery.section.key.eaxc = k % 8
    return delivery


def test_pool_lane_entering_ahead_makes_an_entry_insert_then_marks_its_claims():
    # Lanes 0, 1 and 3 are in step, and lane 2 enters 250 ns ahead of them at 5 us. Its first
    # section 53 is later than every time claimed of its eAxC and the other lanes have a lag, so
    # lane 2 makes its entry insert of 53, which is marked and stands as the last mark, and keeps
    # its position. Its search for 54 finds nothing again, so it claims 54 at the head with lag 0
    # and marks its claims. Lane 0 inserts 51 on the entry insert's mark and 52 on the mark of 54,
    # lanes 1 and 3 joining each. The three lanes join the entry insert of 53 without a lag and take
    # lane 2's timing at 54, so every section from 53 carries all four lanes and none is sent twice.
    pool = _in_step(Pool(TopConfig(lane_enable=0xF), 0.904224), [0, 2, None, 4])
    pool.rejoining = {2}
    offsets = {0: 0.0, 1: 2.0, 2: -250.0, 3: 4.0}
    deliveries = [_spread(lane, k, 100.0 * k + offsets[lane]) for k in range(70) for lane in range(4)
                  if lane != 2 or k >= 53]
    pool.run(deliveries, rejoins=[(5000.0, 2)])
    order = [e.key[5] for e in pool.ring]
    assert order[50:56] == [50, 53, 51, 54, 52, 55]
    assert pool.ring[51].entry and pool.ring[51].mark == 2 and pool.ring[51].mark_on
    assert all(e.mark == 2 and e.mark_on for e in pool.ring
               if 2 in e.added and e.first_time == e.added[2].time and not e.entry)
    assert [(lane, pool.ring[index].key[5]) for lane, index, _ in pool.insert_log] == [(2, 53), (0, 51), (0, 52)]
    assert sorted(order) == sorted(set(order))
    assert [round(lag) for lag in pool.lag] == [250, 252, 0, 254]
    assert all(sorted(e.added) == [0, 1, 2, 3] for e in pool.ring if e.key[5] >= 53)
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_first_claims_after_core_reset_are_unmarked():
    # After core reset no lane has a lag, so lane 0's first claims carry no entry mark. Lane 3 runs
    # 50 ns behind and loses section 1. Its search for section 2 passes lane 0's section 1, stamped
    # before lane 3's expected stamp, and adds to section 2.
    pool = Pool(TopConfig(lane_enable=0xF), 0.904224)
    deliveries = [_spread(lane, k, 100.0 * k + 50 * (lane == 3)) for k in range(4) for lane in range(4)
                  if not (lane == 3 and k == 1)]
    pool.run(deliveries)
    assert [e.key[5] for e in pool.ring] == [0, 1, 2, 3]
    assert all(e.mark is None for e in pool.ring)
    assert [sorted(e.added) for e in pool.ring] == [[0, 1, 2, 3], [0, 1, 2], [0, 1, 2, 3], [0, 1, 2, 3]]
    assert 3 in pool.ring[1].passed and not pool.insert_log
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_leading_lane_claims_after_the_first_claim_of_another_lane():
    # After core reset lane 1 claims section 0 first, but lane 0 is ahead from section 1 on. The
    # first claim is unmarked, so lane 0 claims every later section at the head and lane 1 adds.
    pool = Pool(TopConfig(lane_enable=0x3), 0.904224)
    deliveries = [_spread(1, 0, 0.0), _spread(0, 0, 1.0)]
    deliveries += [_spread(lane, k, 100.0 * k + lane) for k in range(1, 8) for lane in range(2)]
    pool.run(deliveries)
    assert pool.ring[0].mark is None and pool.last_entry is pool.ring[-1]
    assert [e.key[5] for e in pool.ring] == list(range(8)) and not pool.insert_log
    assert all(sorted(e.added) == [0, 1] for e in pool.ring)
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_entry_claims_end_after_4096_cycles():
    # Lane 0 enters while lane 1 has a lag, so its first section is its entry insert, marked and
    # the last mark, and its claims in the 4,096 cycles from its first claim carry its entry mark.
    # Once they end it still claims at the head, because the mark is its own. A lane alone after
    # core reset never marks its claims.
    period = 0.904224
    pool = Pool(TopConfig(lane_enable=0x3), period)
    pool.rejoining = {0}
    pool.lag[1] = 0.0
    pool.run([_spread(0, k, 100.0 * k) for k in range(50)])
    assert pool.ring[0].entry and pool.ring[0].mark == 0 and pool.last_entry is pool.ring[-1]
    assert [e.mark_on for e in pool.ring[1:]] == [100.0 * k < 100.0 + 4096 * period for k in range(1, 50)]
    assert [index for _, index, _ in pool.insert_log] == [0] and pool.counters.section_drops == [0, 0, 0, 0]
    alone = Pool(TopConfig(lane_enable=0x1), period)
    alone.run([_spread(0, k, 100.0 * k) for k in range(50)])
    assert all(e.mark is None for e in alone.ring)


def test_pool_mark_pending_ends_with_a_placement_by_key():
    # Lanes 0 and 1 are in step, and lane 2 enters 50 ns ahead of them and delivers sections 4 and
    # 5 alone. Section 4 is its entry insert, which lanes 0 and 1 join, and its claim of section 5
    # carries its entry mark. Lane 0 finds section 5 by key before its search for section 6
    # reaches the head, so it has no mark pending there and claims.
    pool = _in_step(Pool(TopConfig(lane_enable=0x7), 0.904224), [0, 2, None, None])
    pool.rejoining = {2}
    deliveries = [_spread(lane, k, 100.0 * k + lane) for k in range(8) for lane in range(2)]
    deliveries += [_spread(2, 4, 350.0), _spread(2, 5, 450.0)]
    pool.run(deliveries, rejoins=[(320.0, 2)])
    assert [e.key[5] for e in pool.ring] == list(range(8))
    assert [(lane, pool.ring[index].key[5]) for lane, index, _ in pool.insert_log] == [(2, 4)]
    assert pool.ring[4].entry and pool.ring[5].mark == 2 and pool.ring[5].mark_on and pool.ring[6].mark is None
    assert [sorted(e.added) for e in pool.ring] == [[0, 1]] * 4 + [[0, 1, 2]] * 2 + [[0, 1]] * 2
    assert pool.lag[0] == pytest.approx(50.0) and pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_entry_mark_among_the_compares_makes_no_insert():
    # Lane 0 loses section 1, whose header carries lane 1's entry mark. Only the last mark
    # counts, so lane 0's search for section 2 passes section 1 and adds to section 2.
    pool = _in_step(Pool(TopConfig(lane_enable=0x3), 0.904224), [0, 0])
    pool.run([_spread(1, k, 100.0 * k) for k in range(3)] + [_spread(0, 0, 5.0)])
    pool.ring[1].mark, pool.ring[1].mark_on = 1, True
    pool.run([_spread(0, 2, 205.0)])
    assert sorted(pool.ring[2].added) == [0, 1] and 0 in pool.ring[1].passed
    assert not pool.insert_log and not pool.refused_inserts and pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_entering_lane_claims_an_equal_time_only_where_it_passes_no_head_section():
    # Sections 0 to 2 of one eAxC share one time. Lane 1 enters while lane 0's section 1 is the head
    # section, so its search for section 2 passes it and the equal time is refused. Where lane 1
    # enters after the pool has sent both, its search passes nothing and claims section 2.
    config = TopConfig(lane_enable=0x3, age_limit=300)
    pool = Pool(config, 0.904224)
    pool.run([_delivery(0, 0, 0.0), _delivery(0, 1, 100.0), _delivery(1, 2, 150.0)], rejoins=[(120.0, 1)])
    assert [e.key[5] for e in pool.ring] == [0, 1] and pool.counters.section_drops == [0, 1, 0, 0]
    pool = Pool(config, 0.904224)
    pool.run([_delivery(0, 0, 0.0), _delivery(0, 1, 100.0), _delivery(1, 2, 5000.0)], rejoins=[(4000.0, 1)])
    assert [e.key[5] for e in pool.ring] == [0, 1, 2] and pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_lane_pushed_before_its_first_placement_claims_only_a_later_time():
    # Lane 1 enters while sections 0 and 1 wait for it. The pool sends both before its first
    # descriptor, so the tail has moved its position and the equal time of section 2 is refused.
    pool = Pool(TopConfig(lane_enable=0x3, age_limit=300), 0.904224)
    pool.run([_delivery(0, 0, 0.0), _delivery(0, 1, 100.0), _delivery(1, 2, 5000.0)], rejoins=[(120.0, 1)])
    assert 1 in pool.pushed and pool.counters.section_drops == [0, 1, 0, 0]


def test_pool_entering_lane_claims_an_equal_time_past_an_insert_at_the_head():
    # As above, but the head section is an insert. The search passes section 1 and the insert,
    # which stands out of order, and claims section 2.
    pool = Pool(TopConfig(lane_enable=0x3, age_limit=300), 0.904224)
    pool.run([_delivery(0, 0, 0.0), _delivery(0, 1, 100.0)])
    insert = _delivery(0, 9, 110.0)
    pool.ring.append(Entry(insert.section.key.as_tuple(), insert.section, 110.0, {0: insert}, stand=0, stamp=110.0))
    pool.inserts.append(2)
    pool.run([_delivery(1, 2, 150.0)], rejoins=[(120.0, 1)])
    assert [e.key[5] for e in pool.ring] == [0, 1, 9, 2] and pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_match_at_the_next_compare_goes_before_an_insert():
    # Lane 1 runs 100 ns behind lane 0 and has B before A1 and A2 on its link. Its first compare
    # for B meets A1, level with B's expected stamp, and its second meets A2, stamped 50 ns later.
    # The lane acts on that a cycle later, while it compares B, so it adds to B and inserts nothing.
    pool = _in_step(Pool(TopConfig(lane_enable=0x3), 0.904224), [0, 100])
    deliveries = [_timed(0, k, when, symbol=3 if k == 0 else 4) for k, when in enumerate((0.0, 100.0, 150.0, 200.0))]
    deliveries += [_timed(1, 0, 100.0, symbol=3), _timed(1, 3, 200.0, symbol=4)]
    pool.run(deliveries)
    assert [e.key[5] for e in pool.ring] == [0, 1, 2, 3] and sorted(pool.ring[3].added) == [0, 1]
    assert not pool.insert_log and not pool.refused_inserts and pool.counters.section_drops == [0, 0, 0, 0]
    assert pool.lag[1] == pytest.approx(0.0)


def test_pool_lane_at_the_head_joins_an_insert_of_its_key_before_claiming():
    # Lane 0 delivers X after B and C, lanes 1 and 2 before B. Lane 1 inserts X on B's later time.
    # Lane 0's position is already at the head when X comes, and as lane 2 has not yet joined, X
    # is still in the insert list, so lane 0 joins rather than claims X again, and measures its
    # lag there. Lane 2 joins last.
    pool = _in_step(Pool(TopConfig(lane_enable=0x7), 0.904224), [0, 50, 110])
    orders = {0: (0, 2, 3, 1), 1: (0, 1, 2, 3), 2: (0, 1, 2, 3)}
    offsets = {0: [0.0, 100.0, 200.0, 290.0], 1: [50.0, 150.0, 250.0, 350.0], 2: [110.0, 310.0, 410.0, 510.0]}
    deliveries = [_timed(lane, k, offsets[lane][n], symbol=k) for lane in range(3) for n, k in enumerate(orders[lane])]
    pool.run(deliveries)
    assert [e.key[5] for e in pool.ring] == [0, 2, 1, 3]
    assert [(lane, index) for lane, index, _ in pool.insert_log] == [(1, 2)]
    assert [(lane, index) for lane, index, _ in pool.joins] == [(0, 2), (2, 2)]
    assert sorted(pool.ring[2].added) == [0, 1, 2] and pool.lag[0] == pytest.approx(190.0)
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_stamp_near_the_band_edge_is_open():
    # Lane 1 takes a lag of 150 ns at section 0. Lane 0 loses section 1 and claims section 2 8.5
    # cycles after the expected stamp of lane 1's section 1, so whether lane 1 inserts hangs on
    # timing and the case is refused. At 12 cycles it inserts.
    period = 0.904224

    def deliveries(cycles):
        return [_delivery(0, 0, 0.0), _delivery(1, 0, 150.0), _delivery(0, 2, 5100.0 + cycles * period),
                _delivery(1, 1, 5250.0), _delivery(1, 2, 5252.0 + cycles * period)]
    with pytest.raises(AmbiguousOrder):
        combine(TopConfig(lane_enable=0x3), period, deliveries(8.5), trials=0)
    pool = combine(TopConfig(lane_enable=0x3), period, deliveries(12.0), trials=0)
    assert [(lane, pool.ring[index].key[5]) for lane, index, _ in pool.insert_log] == [(1, 1)]
    assert pool.stamp_calls == 0 and pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_lane_entering_ahead_claims_its_first_later_time():
    # lane 2 enters the expected set 20 ns ahead of the others, in the middle of traffic
    pool = Pool(TopConfig(lane_enable=0xF), 0.904224)
    deliveries = [_timed(lane, 0, 100.0 * k + (0 if lane == 2 else 20.0), symbol=k)
                  for k in range(10) for lane in range(4) if lane != 2 or k >= 4]
    pool.run(deliveries, rejoins=[(350.0, 2)])
    assert [sorted(e.added) for e in pool.ring] == [[0, 1, 3]] * 4 + [[0, 1, 2, 3]] * 6


def test_pool_latest_claimed_time_is_forgotten_after_65536_cycles():
    # symbol 5 is claimed, then symbol 3 comes after a long idle: the pool forgets T and takes it
    pool = Pool(TopConfig(lane_enable=0x1), 0.904224)
    idle = 65536 * 0.904224
    pool.run([_timed(0, 0, 100.0, symbol=5), _timed(0, 0, 200.0, symbol=3),
              _timed(0, 0, 300.0 + idle, symbol=3)])
    assert [e.key[3] for e in pool.ring] == [5, 3]
    assert pool.counters.section_drops == [1, 0, 0, 0]


def test_lane_skips_a_section_beyond_the_carrier():
    config = LaneConfig(enable=1, carrier_prb=24)
    lane = Lane(config, Estimates(), 3)
    plan = FramePlan(0, 1, 0, 0, 2, [SectionPlan(1, 20, 4), SectionPlan(2, 22, 4), SectionPlan(3, 0, 2)])
    wire = frame_bytes(plan, 0, Channel(complex(1, 0), 10.0, 500.0, random.Random(1)), config,
                       config.pcid_match, (bytes(6), bytes(6)), None, 0)
    stream = LinkStream()
    stream.frame(wire)
    stream.idle(12)
    for first, last, data, terminated in frames_from_words(stream.words()):
        lane.run_frame(data, terminated, 8 * first, 8 * (last + 1))
    assert [s.key.section_id for s in lane.sections] == [1, 3]
    assert lane.counters.sections_skipped == 1 and lane.counters.sections == 2


def test_carrier_above_274_is_taken_as_274():
    config = LaneConfig(enable=1, pcid_match=3, carrier_prb=300, dmrs_mask=0)
    plan = FramePlan(2, 9, 1, 1, 3, [SectionPlan(1, 0, 274, num_field=0), SectionPlan(2, 270, 5),
                                     SectionPlan(3, 273, 1)])
    lane = Lane(config, Estimates(), 3)
    lane.run_words(build_link([LinkFrame(0, _frame(plan, config))]).words)
    assert [(s.key.section_id, s.key.num_prb) for s in lane.sections] == [(1, 274), (3, 1)]
    assert lane.counters.sections_skipped == 1


def test_cut_skipped_section_with_a_right_fcs():
    # a frame of odd length whose FCS is right: the cut section is counted only as skipped
    config = LaneConfig(enable=1, pcid_match=3, carrier_prb=24, dmrs_mask=0)
    plan = _plan(((1, 0, 2), (2, 24, 1)))
    for cut in range(26 + 62 + 6 + 1, 26 + 62 + 6 + 9):
        wire = _frame(plan, config, cut_at=cut, cut_fcs=True)
        assert len(wire) == cut + 4
        lane = Lane(config, Estimates(), 3)
        lane.run_words(build_link([LinkFrame(0, wire)]).words)
        counters = lane.counters
        assert (counters.fcs_errors, counters.sections_skipped, counters.sections_truncated) == (0, 1, 0)
        assert [s.key.section_id for s in lane.sections] == [1]


def test_output_frame_layout():
    config = TopConfig(lane_enable=1, da=bytes(range(6)), sa=bytes(range(6, 12)), pcid_base=0x1C3)
    pool = Pool(config, 0.904224)
    pool.run([_delivery(0, 300, 0.0, count=3)])
    entry = pool.ring[0]
    entry.header.filter_index = 1
    entry.header.rb = 0
    frame = output_frame(config, entry.header, prb_sums(entry), 5)
    assert len(frame) == 32 + 3 * 28
    assert frame[12:14] == b"\xae\xfe" and frame[14:16] == b"\x10\x00"
    assert int.from_bytes(frame[16:18], "big") == 14 + 3 * 28
    assert int.from_bytes(frame[18:20], "big") == (0x1C3 << 3)
    assert frame[20:22] == b"\x05\x80"
    assert frame[22] == 0x11 and frame[29] == 3 and frame[30] == 0x91


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))


def test_pool_lane_inserts_after_one_compare_short_of_the_head():
    # Lane 0 leads by 150 ns and loses symbol 5, so the head holds symbol 6 when lane 1 delivers
    # symbol 5. Its first compare shows a later section of its eAxC, and it inserts at once, where
    # a search on to the head would be refused. Lane 0's next search passes the insert and claims.
    pool = Pool(TopConfig(lane_enable=0xF), 0.904224)
    deliveries = [_timed(lane, k, 100.0 * k + (0 if lane == 0 else 150 + 2 * lane), symbol=k)
                  for k in range(10) for lane in range(4) if not (lane == 0 and k == 5)]
    pool.run(deliveries)
    assert [e.key[5] for e in pool.ring] == [0, 1, 2, 3, 4, 6, 5, 7, 8, 9]
    assert sorted(pool.ring[6].added) == [1, 2, 3]
    assert [(lane, index) for lane, index, _ in pool.insert_log] == [(1, 6)]
    assert [(lane, index) for lane, index, _ in pool.joins] == [(2, 6), (3, 6)]
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_insert_earlier_than_the_time_sent_in_full_is_refused():
    # Lane 3's copy of section 5 carries frameId 0, earlier than the sections the pool has sent.
    pool = Pool(TopConfig(lane_enable=0xF, age_limit=300), 0.904224)
    deliveries = []
    for k in range(8):
        for lane in range(4):
            delivery = _timed(lane, k, 1000.0 * k + lane, symbol=k)
            if lane == 3 and k == 5:
                delivery.section.key.frame = 0
            deliveries.append(delivery)
    pool.run(deliveries)
    assert [e.key[5] for e in pool.ring] == list(range(8)) and not pool.insert_log
    assert [(lane, key[0], key[5]) for lane, key, _ in pool.refused_inserts] == [(3, 0, 5)]
    assert pool.counters.section_drops == [0, 0, 0, 1]
    assert sorted(pool.ring[5].added) == [0, 1, 2]


def test_pool_level_walk_claims_a_missing_section_at_the_head():
    # Lane 2 loses sections 10 to 19, and section 21 reaches the pool from lane 2 alone. Its
    # compares for section 20 fail and it walks. The last stamp, that of section 20, is then
    # 110 cycles earlier than the expected stamp of section 21, so the walk goes to the head at
    # once and claims section 21 there, and lane 2 is in step again.
    pool = _in_step(Pool(TopConfig(lane_enable=0xF, age_limit=3100), 0.904224), [0, 1, 3, 3])
    deliveries = [_delivery(lane, k, 100.0 * k + (3 if lane == 2 else lane)) for k in range(30)
                  for lane in range(4) if not (lane == 2 and 10 <= k < 20) and not (lane != 2 and k == 21)]
    pool.run(deliveries)
    assert [(lane, walk.lost, walk.bound, count, how) for lane, walk, count, how in pool.walk_log] \
        == [(2, 10, 2, 2, "jump")]
    assert [e.key[5] for e in pool.ring] == list(range(30))
    assert sorted(pool.ring[21].added) == [2] and not pool.insert_log
    assert [e.key[5] for e in pool.ring if 2 in e.added] == list(range(10)) + list(range(21, 30))
    assert pool.counters.section_drops == [0, 0, 1, 0]


def test_walk_bound_takes_w_6_by_default():
    pool = Pool(TopConfig(lane_enable=0xF), 0.904224)
    assert pool.walk_cycles == 6


def test_in_time_check_fails_where_the_bound_leaves_no_margin():
    from types import SimpleNamespace
    from model import gen_cases
    from model.case import OUTPUT_SLACK_NS

    def record(key, first, sent):
        return SimpleNamespace(key=key, entry=SimpleNamespace(first_time=first), deadline_ns=sent + OUTPUT_SLACK_NS)
    deliveries = [SimpleNamespace(lane=2, time=100.0 * k, section=SimpleNamespace(
        key=SimpleNamespace(as_tuple=lambda k=k: (k,)))) for k in range(4)]
    pool = SimpleNamespace(deliveries=deliveries, age_ns=2800.0)
    walk = SimpleNamespace(start=0.0, bound=2)
    good = SimpleNamespace(name="good", pools=[pool], notes=[],
                           records=[record((k,), 100.0 * k, 100.0 * k + 2000.0) for k in range(4)])
    gen_cases.check_in_time(good, 2, (walk, 2, "bound"))
    assert [r.deadline_ns for r in good.records[1:]] == [2900, 3000, 3100]
    bad = SimpleNamespace(name="bad", pools=[pool], notes=[],
                          records=[record((k,), 100.0 * k, 100.0 * k + 2400.0) for k in range(4)])
    with pytest.raises(ValueError):
        gen_cases.check_in_time(bad, 2, (walk, 2, "bound"))


def test_pool_match_two_compares_after_the_evidence_goes_before_an_insert():
    # As above, but A3 comes between A2 and B on lane 0's link. The evidence of the compare with A2
    # acts two cycles later, when the lane compares B, so it adds to B and inserts nothing.
    pool = _in_step(Pool(TopConfig(lane_enable=0x3), 0.904224), [0, 100])
    times = (0.0, 100.0, 150.0, 160.0, 190.0)
    deliveries = [_timed(0, k, when, symbol=3 if k == 0 else 4) for k, when in enumerate(times)]
    deliveries += [_timed(1, 0, 100.0, symbol=3), _timed(1, 4, 200.0, symbol=4)]
    pool.run(deliveries)
    assert [e.key[5] for e in pool.ring] == [0, 1, 2, 3, 4] and sorted(pool.ring[4].added) == [0, 1]
    assert not pool.insert_log and not pool.refused_inserts and pool.counters.section_drops == [0, 0, 0, 0]


def _frame_sections(lane, frame, when, spacing, count=20):
    # a frame of one-PRB sections of one eAxC and time, one every spacing ns
    deliveries = []
    for k in range(count):
        delivery = _timed(lane, 100 * frame + k, when + spacing * k, symbol=frame)
        delivery.section.key.eaxc = frame
        deliveries.append(delivery)
    return deliveries


def test_pool_leading_lane_that_lost_a_frame_claims_its_next_section_at_once():
    # Lane 0 leads lanes 1 to 3 by 5 to 25 ns, with one section every 11 ns (12.2 cycles), and
    # loses frame 1. Lanes 1 to 3 claim its sections at the head. Lane 0's first section of frame
    # 2 is expected 12 cycles after the last stamp, so after its four compares it goes straight to
    # the open head section, compares there, and claims its section at the head. The other lanes
    # find it by key, and no lane walks or drops a section.
    period = 0.904224
    offsets = (0.0, 5.0, 15.0, 25.0)
    deliveries = [d for frame in range(3) for lane in range(4) if not (lane == 0 and frame == 1)
                  for d in _frame_sections(lane, frame, 1000.0 + 220.0 * frame + offsets[lane], 11.0)]
    pool = combine(TopConfig(lane_enable=0xF), period, deliveries, trials=0)
    assert [e.key[5] for e in pool.ring] == list(range(20)) + list(range(100, 120)) + list(range(200, 220))
    assert [sorted(e.added) for e in pool.ring] == [[0, 1, 2, 3]] * 20 + [[1, 2, 3]] * 20 + [[0, 1, 2, 3]] * 20
    assert all(0 in e.passed for e in pool.ring[20:40])
    assert pool.ring[40].first_time == pool.ring[40].added[0].time
    assert not pool.walk_log and not pool.walks and not pool.insert_log
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_lagging_lane_whose_section_is_in_the_pool_does_not_jump():
    # Lane 3 runs 305 ns behind the others, with one section every 100 ns, and loses frame 1. Its
    # first section after the loss is in the pool 20 sections after its position, and the last
    # stamp is 200 ns later than its expected stamp, so it walks rather than go to the head. With
    # W = 6 the bound is its third descriptor, and no section is claimed twice.
    period = 0.904224
    offsets = (0.0, 1.0, 2.0, 305.0)
    deliveries = [d for frame in range(3) for lane in range(4) if not (lane == 3 and frame == 1)
                  for d in _frame_sections(lane, frame, 1000.0 + 2000.0 * frame + offsets[lane], 100.0)]
    pool = Pool(TopConfig(lane_enable=0xF), period)
    pool.run(deliveries)
    assert [e.key[5] for e in pool.ring] == list(range(20)) + list(range(100, 120)) + list(range(200, 220))
    assert [(lane, walk.lost, walk.bound, count, how) for lane, walk, count, how in pool.walk_log] \
        == [(3, 20, 3, 3, "bound")]
    assert [e.key[5] for e in pool.ring[40:] if 3 not in e.added] == [200, 201]
    assert not pool.insert_log and pool.counters.section_drops == [0, 0, 0, 2]


def test_pool_lane_ahead_of_the_last_stamp_with_its_section_among_its_compares_is_open():
    # Lane 1 takes a lag of 20 ns, loses section 2 and delivers section 3 170 ns late, once lane 0
    # has claimed section 4 too, so it is expected 55 cycles after the last stamp. With its headers
    # at hand its second compare finds section 3. Where its position's header has to be read, it
    # goes to the head first and claims section 3 again, so the case is refused.
    period = 0.904224
    deliveries = [_delivery(0, k, 100.0 * k) for k in range(5)]
    deliveries += [_delivery(1, 0, 20.0), _delivery(1, 1, 120.0), _delivery(1, 3, 470.0)]
    with pytest.raises(AmbiguousOrder, match="header read"):
        combine(TopConfig(lane_enable=0x3), period, deliveries, trials=0)
    pool = Pool(TopConfig(lane_enable=0x3), period)
    pool.run(deliveries)
    assert sorted(pool.ring[3].added) == [0, 1] and pool.jump_calls and not pool.stamp_calls


# Lifetimes of stamps, lags and inserts

def test_pool_last_stamp_is_forgotten_16384_cycles_after_its_claim():
    # Lane 0 claims section 0, and lane 1 inserts section 1 10,000 cycles later. The insert keeps
    # neither the last stamp nor its lifetime, so the last stamp is gone 16,384 cycles after the
    # claim, while the latest claimed time of the eAxC stays for 65,536 cycles.
    period = 0.904224
    pool = _in_step(Pool(TopConfig(lane_enable=0x3, age_limit=300), period), [0, 0])
    pool.run([_spread(0, 0, 0.0), _spread(1, 0, 1.0)])
    pool._insert(_spread(1, 1, 10000 * period), (1, 1), pool.position[1])
    assert pool.latest_at(16380 * period).last is pool.ring[0]
    view = pool.latest_at(16390 * period)
    assert view.last is None and view.latest == {0: section_time(pool.ring[0].key)}


def test_pool_claims_after_an_idle_gap_of_32768_to_65535_cycles():
    # One burst of eight one-PRB sections, eAxC 0 to 7, 37,583 idle cycles, then a second burst.
    # The last stamp of the first burst is forgotten, so lane 0 claims the second burst at the head
    # rather than taking a stamp that old, which reads as later, as evidence of a loss.
    period = 0.904224
    pool = Pool(TopConfig(lane_enable=0xF), period)
    offsets = (0.0, 20.0, 11.0, 3.0)
    gap = 37583 * period
    deliveries = [_spread(lane, k, 1854.0 + 12.0 * k + (gap if k >= 8 else 0.0) + offsets[lane])
                  for k in range(16) for lane in range(4)]
    pool.run(deliveries)
    assert [e.key[5] for e in pool.ring] == list(range(16))
    assert all(sorted(e.added) == [0, 1, 2, 3] for e in pool.ring)
    assert not pool.insert_log and pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_turns_old_while_the_tail_stamp_is_16384_cycles_old():
    # Lane 1 is expected but silent, and the age limit (beyond the register's range, in place of a
    # MAC stall) holds each section for 20,000 cycles (18.1 us). Lane 0 claims a section every
    # microsecond up to 15 us. The pool is old from 16,384 cycles (14.8 us) after section 0's
    # stamp. The tail passes the head position of that moment, after section 14, 17 us later, so
    # the pool is marked again at the head after section 15, which the tail passes 1 us later.
    period = 0.904224
    pool = Pool(TopConfig(lane_enable=0x3, age_limit=20000), period)
    pool.rejoining = {0}
    pool.lag[1] = 0.0
    pool.run([_spread(0, k, 1000.0 * k) for k in range(16)])
    states = []
    for when in (16000.0, 31000.0, 32600.0, 34000.0):
        pool._free_until(when)
        states.append(pool.latest_at(when).old)
    assert states == [True, True, True, False]
    assert pool.old_edges == [pytest.approx(16384 * period), pytest.approx(pool.ring[15].sent_ns)]
    assert pool.old_mark == pytest.approx(pool.ring[14].sent_ns) and pool.old_head == 16


def test_pool_old_pool_gives_no_stamp_evidence_and_measures_no_lag():
    # Lane 2 is expected but silent and the age limit holds every section 20,000 cycles, so the
    # pool is old from about 14.8 us on. Lane 1 runs 650 ns behind lane 0 and 20 ns further from
    # 16 us, where its placements measure no lag. Lane 0 loses section 170. Lane 1's compares with
    # sections 171 to 174, stamped later than its expected stamp, give no evidence in the old pool,
    # so it walks rather than insert section 170.
    period = 0.904224
    pool = _in_step(Pool(TopConfig(lane_enable=0x7, age_limit=20000), period), [0, 650, None])
    deliveries = []
    for k in range(180):
        deliveries.append(_delivery(1, k, 100.0 * k + 650.0 + (20.0 if k >= 160 else 0.0)))
        if k != 170:
            deliveries.append(_delivery(0, k, 100.0 * k))
    pool.run(deliveries)
    assert pool.lag[1] == pytest.approx(650.0)
    assert not pool.insert_log
    assert [(lane, walk.start) for lane, walk, _, _ in pool.walk_log] + \
        [(lane, walk.start) for lane, walk in pool.walks.items()] == [(1, 17670.0)]


def test_pool_lag_is_forgotten_16384_cycles_after_its_last_measurement():
    # Lane 1 stops after ten sections, while lane 0 claims on for 20 us. Lane 1's lag is gone
    # 16,384 cycles after its last placement, and lane 0 keeps its own through its head claims.
    # Lane 1 has not entered again, so it is not in deep search.
    period = 0.904224
    pool = _in_step(Pool(TopConfig(lane_enable=0x3), period), [0, 20])
    deliveries = [_delivery(0, k, 100.0 * k) for k in range(200)]
    deliveries += [_delivery(1, k, 100.0 * k + 20.0) for k in range(10)]
    pool.run(deliveries)
    assert pool.lag == [0.0, None] and 1 not in pool.rejoining


def test_pool_lane_without_a_lag_after_a_long_pause_makes_an_entry_insert():
    # Lanes 0 and 1 are level before a pause of 20 us, and lane 1 is 27 ns (30 cycles) behind
    # after it. Lane 0 loses the first section after the pause, X of eAxC 7. Lane 1's lag is
    # forgotten, so it does not take lane 0's claims as level with X from a lag 30 cycles short.
    # It makes an entry insert of X, finds Y by key and takes its lag there.
    period = 0.904224
    pool = _in_step(Pool(TopConfig(lane_enable=0x3), period), [0, 2])
    deliveries = []
    for k in range(30):
        when = 11.0 * k + (20000.0 if k >= 10 else 0.0)
        for lane in range(2):
            if lane == 0 and k == 10:
                continue
            delivery = _spread(lane, k, when + (2.0 if k < 10 else 27.0) * lane)
            delivery.section.key.eaxc = 7 if k == 10 else k % 7
            deliveries.append(delivery)
    pool.run(deliveries)
    order = [e.key[5] for e in pool.ring]
    assert all(sorted(e.added) == [0, 1] for e in pool.ring if e.key[5] != 10)
    assert pool.counters.section_drops == [0, 0, 0, 0]
    assert order == list(range(10)) + [11, 12] + [10] + list(range(13, 30))
    assert pool.ring[12].entry and sorted(pool.ring[12].added) == [1] and pool.lag[1] == pytest.approx(27.0)


def test_pool_lane_entering_behind_the_leading_link_makes_an_entry_insert():
    # Lane 2 runs 300 ns behind lane 0, and lane 1 enters 250 ns behind it. Lane 0 loses section
    # 30, the only one of eAxC 7, which is lane 1's first. Lane 1 makes an entry insert of it,
    # keeps its position, finds section 31 by key and takes its lag of 250 ns, so it sends none of
    # its sections twice. Lane 2 joins the entry insert. The entry insert's mark is pending at lane
    # 0, so lane 0 inserts its next section 33, and its own insert clears the mark, so it claims 34
    # at the head.
    period = 0.904224
    pool = _in_step(Pool(TopConfig(lane_enable=0x7), period), [0, None, 300.0])
    pool.rejoining = {1}
    deliveries = []
    for k in range(60):
        for lane, offset in ((0, 0.0), (1, 250.0), (2, 300.0)):
            if (lane == 1 and k < 30) or (lane == 0 and k == 30):
                continue
            delivery = _spread(lane, k, 100.0 * k + offset)
            delivery.section.key.eaxc = 7 if k == 30 else k % 7
            deliveries.append(delivery)
    pool.run(deliveries, rejoins=[(2950.0, 1)])
    order = [e.key[5] for e in pool.ring]
    assert all(sorted(e.added) == [0, 1, 2] for e in pool.ring if e.key[5] > 30)
    assert pool.counters.section_drops == [0, 0, 0, 0]
    assert sorted(order) == list(range(60)) and order[30:33] == [31, 32, 30]
    assert [(lane, pool.ring[index].key[5]) for lane, index, _ in pool.insert_log] == [(1, 30), (0, 33)]
    assert pool.ring[32].entry and sorted(pool.ring[32].added) == [1, 2] and pool.lag[1] == pytest.approx(250.0)
    assert pool.ring[34].key[5] == 34 and pool.ring[34].first_time == pool.ring[34].added[0].time


def test_pool_entry_insert_leaves_the_last_stamp_to_a_leading_lane_with_a_lag():
    # As above, but lane 0 leads with a lag of 789 ns and lane 2 with one of 1,089 ns. Lane 1's
    # entry insert of section 30 carries its own count, 739 ns later than lane 0's expected stamps.
    # It sets only the last mark, so lane 0 inserts its next section 33 on the mark and claims from
    # 34 on, rather than insert every section that follows.
    period = 0.904224
    pool = _in_step(Pool(TopConfig(lane_enable=0x7), period), [789.0, None, 1089.0])
    pool.rejoining = {1}
    deliveries = []
    for k in range(60):
        for lane, offset in ((0, 0.0), (1, 250.0), (2, 300.0)):
            if (lane == 1 and k < 30) or (lane == 0 and k == 30):
                continue
            delivery = _spread(lane, k, 100.0 * k + offset)
            delivery.section.key.eaxc = 7 if k == 30 else k % 7
            deliveries.append(delivery)
    pool.run(deliveries, rejoins=[(2950.0, 1)])
    order = [e.key[5] for e in pool.ring]
    assert sorted(order) == list(range(60)) and order[30:33] == [31, 32, 30]
    assert [(lane, pool.ring[index].key[5]) for lane, index, _ in pool.insert_log] == [(1, 30), (0, 33)]
    assert pool.last_entry is pool.ring[-1] and pool.ring[-1].added[0].time == pool.ring[-1].first_time
    assert all(sorted(e.added) == [0, 1, 2] for e in pool.ring if e.key[5] > 30)
    assert pool.counters.section_drops == [0, 0, 0, 0] and pool.lag[1] == pytest.approx(1039.0)


def test_pool_mark_pending_counts_after_the_last_stamp_is_forgotten():
    # Lane 1's entry insert is the last mark, 20,000 cycles after the last claim, whose stamp is
    # forgotten by then. Lane 0 last measured its lag 5,000 cycles before the insert, so it keeps
    # its lag and has the mark pending, and at the head it inserts its section rather than claim
    # there. Once its own insert is granted the mark no longer counts for it.
    period = 0.904224
    pool = _in_step(Pool(TopConfig(lane_enable=0x3, age_limit=300), period), [0, None])
    pool.rejoining = {1}
    pool.run([_spread(0, 0, 0.0)])
    pool.lag_at[0] = pool.cleared[0] = 15000 * period
    pool.run([_spread(1, 1, 20000 * period)])
    assert pool.ring[1].entry and pool.last_mark is pool.ring[1] and pool.last_entry is pool.ring[0]
    key = _spread(0, 2, 20010 * period).section.key.as_tuple()
    view = pool.latest_at(20010 * period)
    assert view.last is None and view.mark is pool.ring[1]
    assert pool._head(key, pool.freed, view, False, 0, 20010 * period, lambda taken: taken) == ("insert", None)
    pool.cleared[0] = 20010 * period
    assert pool._head(key, pool.freed, view, False, 0, 20010 * period, lambda taken: taken) == ("claim", 2)


def test_pool_join_of_an_entry_insert_measures_no_lag():
    # As above, up to lane 2's copy of section 30. Lane 2 joins lane 1's entry insert, stamped
    # with lane 1's own count, so it keeps its lag of 300 ns rather than take 50 ns from it.
    period = 0.904224
    pool = _in_step(Pool(TopConfig(lane_enable=0x7), period), [0, None, 300.0])
    pool.rejoining = {1}
    deliveries = []
    for k in range(31):
        for lane, offset in ((0, 0.0), (1, 250.0), (2, 300.0)):
            if (lane == 1 and k < 30) or (lane == 0 and k == 30):
                continue
            delivery = _spread(lane, k, 100.0 * k + offset)
            delivery.section.key.eaxc = 7 if k == 30 else k % 7
            deliveries.append(delivery)
    pool.run(deliveries, rejoins=[(2950.0, 1)])
    assert [(lane, pool.ring[index].key[5]) for lane, index, _ in pool.joins] == [(2, 30)]
    assert pool.lag[2] == pytest.approx(300.0) and pool.lag_at[2] == pytest.approx(3200.0)


def test_pool_lane_whose_lag_was_forgotten_walks_from_its_position():
    # Lanes 0 and 1 are in step before a pause of 20 us, which both lags outlast. After it the
    # sections follow every 12 ns and lane 1's link loses the first five. Lane 1 has not entered
    # again, so rather than search the whole pool it makes its four compares from its position and
    # walks. It drops sections until its walk bound and adds from there, where it measures its lag.
    period = 0.904224
    pool = _in_step(Pool(TopConfig(lane_enable=0x3), period), [0, 20.0])
    deliveries = []
    for k in range(60):
        when = 100.0 * k if k < 10 else 20000.0 + 12.0 * k
        for lane in range(2):
            if lane == 1 and 10 <= k < 15:
                continue
            deliveries.append(_spread(lane, k, when + 20.0 * lane))
    pool.run(deliveries)
    assert not pool.rejoining and not pool.insert_log
    assert [(lane, walk.lost, count, how) for lane, walk, count, how in pool.walk_log] == [(1, 5, 9, "bound")]
    assert pool.counters.section_drops == [0, 8, 0, 0]
    assert [e.key[5] for e in pool.ring if 1 not in e.added] == list(range(10, 23))
    assert pool.lag[1] == pytest.approx(20.0)


def test_pool_forgotten_lag_clears_the_entry_insert_count():
    # After the run in which lane 2 enters ahead, lane 2 has made its entry insert and then taken
    # lag 0 at a head claim, so its count stays set. Once its lag is forgotten the count clears, and
    # its next head claim while another lane has a lag is an entry insert again.
    pool = _in_step(Pool(TopConfig(lane_enable=0xF), 0.904224), [0, 2, None, 4])
    pool.rejoining = {2}
    offsets = {0: 0.0, 1: 2.0, 2: -250.0, 3: 4.0}
    deliveries = [_spread(lane, k, 100.0 * k + offsets[lane]) for k in range(70) for lane in range(4)
                  if lane != 2 or k >= 53]
    pool.run(deliveries, rejoins=[(5000.0, 2)])
    assert pool.entry_inserted == [False, False, True, False]
    pool.lag_at[2] -= pool.life_ns
    pool._age_lags(pool.now)
    assert pool.lag[2] is None and pool.entry_inserted == [False] * 4
    assert pool._head_untimed(_spread(2, 70, pool.now).section.key.as_tuple(), pool.freed,
                              pool.latest_at(pool.now), False, 2, True) == ("entry", None)


def test_pool_frame_of_seven_sections_lost_on_the_leading_link_is_inserted_whole():
    # Lane 1 leads the others by 1 us and loses one frame of seven sections of eAxC 6. The lagging
    # lanes stand at one position for all seven. Lane 0 inserts each, lanes 2 and 3 join, and each
    # insert leaves the list once all three have added to it, so the fifth to seventh are not
    # refused on a full list.
    period = 0.904224
    pool = _in_step(Pool(TopConfig(lane_enable=0xF), period), [1000.0, 0.0, 1005.0, 1010.0])
    deliveries = []
    for k in range(30):
        for lane in range(4):
            lost = 10 <= k < 17
            if lane == 1 and lost:
                continue
            delivery = _timed(lane, k, 30.0 * k + (0.0 if lane == 1 else 1000.0 + 5.0 * lane),
                              symbol=9 if lost else k % 14, frame=90 if lost else 1)
            delivery.section.key.eaxc = 6 if lost else k % 6
            deliveries.append(delivery)
    pool.run(deliveries)
    inserted = [pool.ring[index].key[5] for _, index, _ in pool.insert_log]
    assert inserted == list(range(10, 17)) and not pool.refused_inserts
    assert all(sorted(pool.ring[index].added) == [0, 2, 3] for _, index, _ in pool.insert_log)
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_insert_whose_anchor_is_sent_stays_listed_at_its_own_header():
    # Lane 0 leads by 1 us and loses sections 3 and 9, and lane 3 runs 140 ns behind lane 1. Lane
    # 1 inserts section 3 after section 8, and when it inserts section 9 its position is that
    # insert, which the pool sends before lane 3 comes to section 9. The anchor then moves to the
    # insert of section 9, so lane 3 still joins it rather than lose its copy.
    lags = (0.0, 1010.0, 1015.0, 1150.0)
    pool = _in_step(Pool(TopConfig(lane_enable=0xF), 0.904224), list(lags))
    deliveries = [_spread(lane, k, 200.0 * k + lags[lane]) for k in range(30) for lane in range(4)
                  if not (lane == 0 and k in (3, 9))]
    pool.run(deliveries)
    inserted = {pool.ring[index].key[5]: index for _, index, _ in pool.insert_log}
    assert [(lane, pool.ring[index].key[5]) for lane, index, _ in pool.insert_log] == [(1, 3), (1, 9)]
    assert [(lane, pool.ring[index].key[5]) for lane, index, _ in pool.joins] == [(2, 3), (3, 3), (2, 9), (3, 9)]
    assert pool.ring[inserted[9]].stand == inserted[9]
    assert all(sorted(e.added) == ([1, 2, 3] if e.key[5] in (3, 9) else [0, 1, 2, 3]) for e in pool.ring)
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_lanes_entering_in_one_cycle_share_their_entry_insert():
    # Lanes 1 and 3 enter together while lane 0 has a lag, and their first descriptors reach the
    # pool in the same core cycle. Both are granted the entry insert of section 30, so both stay
    # in deep search, and both claim section 31 at the head together. Lane 0, 250 ns behind, inserts
    # sections 28 and 29 on their marks.
    pool = _in_step(Pool(TopConfig(lane_enable=0xB), 0.904224), [0, None, None, None])
    pool.rejoining = {1, 3}
    deliveries = [_spread(0, k, 100.0 * k + 250.0) for k in range(40)]
    deliveries += [_spread(lane, k, 100.0 * k) for k in range(30, 40) for lane in (1, 3)]
    pool.run(deliveries, rejoins=[(2950.0, 1), (2950.0, 3)])
    entry = next(e for e in pool.ring if e.key[5] == 30)
    assert entry.entry and sorted(entry.added) == [0, 1, 3]
    assert [(lane, pool.ring[index].key[5]) for lane, index, _ in pool.insert_log] == [(1, 30), (0, 28), (0, 29)]
    assert all(sorted(e.added) == [0, 1, 3] for e in pool.ring if e.key[5] >= 30)
    assert pool.counters.section_drops == [0, 0, 0, 0]


def test_pool_new_lane_that_joins_an_entry_insert_stays_in_deep_search():
    # As above, but lane 3's first descriptor comes 20 ns after lane 1's, so it joins lane 1's entry
    # insert of section 30. That counts as its own entry insert and it stays in deep search. Lane 1
    # loses section 31, so lane 3 finds nothing for it and claims it at the head with lag 0, and it
    # takes its lag of 20 ns from lane 1's claim of 32. Lane 0 joins the entry insert, and no
    # section is sent twice or dropped.
    pool = _in_step(Pool(TopConfig(lane_enable=0xB), 0.904224), [0, None, None, None])
    pool.rejoining = {1, 3}
    deliveries = [_spread(0, k, 100.0 * k + 250.0) for k in range(40)]
    deliveries += [_spread(lane, k, 100.0 * k + (20.0 if lane == 3 else 0.0)) for k in range(30, 40)
                   for lane in (1, 3) if not (lane == 1 and k == 31)]
    pool.run(deliveries, rejoins=[(2950.0, 1), (2950.0, 3)])
    order = [e.key[5] for e in pool.ring]
    assert sorted(order) == list(range(40)) and order[28:32] == [30, 28, 31, 29]
    assert [(lane, pool.ring[index].key[5]) for lane, index, _ in pool.insert_log] == [(1, 30), (0, 28), (0, 29)]
    assert [(lane, pool.ring[index].key[5]) for lane, index, _ in pool.joins] == [(3, 30), (0, 30)]
    claim = next(e for e in pool.ring if e.key[5] == 31)
    assert sorted(claim.added) == [0, 3] and claim.first_time == claim.added[3].time and claim.mark == 3
    assert pool.lag[3] == pytest.approx(20.0) and pool.counters.section_drops == [0, 0, 0, 0]
