"""Writes the no-slip cases into tests/cases: python3 -m model.no_slip [--only NAME]."""

import argparse
import os
import sys

from model.case import Case
from model.gen_cases import CASES, GO, common_config, finish, go_links, symbol_frames, symbol_sequence

PLUS_100_PPM = 2.559744
MINUS_100_PPM = 2.560256
SPREAD_NS = 2700.0
SYMBOLS = 11

# name: rx period of each link, the late link's lag
RUNS = {
    "no_slip_split": ([PLUS_100_PPM, PLUS_100_PPM, MINUS_100_PPM, MINUS_100_PPM], 0.0),
    "no_slip_split_spread": ([PLUS_100_PPM, PLUS_100_PPM, MINUS_100_PPM, MINUS_100_PPM], SPREAD_NS),
    "no_slip_fast": ([PLUS_100_PPM] * 4, 0.0),
    "no_slip_fast_spread": ([PLUS_100_PPM] * 4, SPREAD_NS),
    "no_slip_slow": ([MINUS_100_PPM] * 4, 0.0),
    "no_slip_slow_spread": ([MINUS_100_PPM] * 4, SPREAD_NS),
}


class NoSlipCase(Case):
    def command_line(self):
        return "python3 -m model.no_slip"


def ppm(period_ns):
    return (2.56 / period_ns - 1.0) * 1e6


def no_slip(name, seed=131):
    """The sustained workload at line rate on all four links, with every link at a ppm extreme
    and link 3 either aligned with the others or 2.7 us behind them."""
    periods, lag = RUNS[name]
    case = NoSlipCase(name, seed)
    common_config(case)
    case.rx_period = list(periods)
    case.go_ns = [GO, GO, GO, GO + lag]

    # Frames of one length on every link, so that only the clocks move arrivals apart. A VLAN
    # tag on some links would add 4 bytes a frame to them, far more drift than 200 ppm gives.
    case.vlan = [None] * 4
    frame_id = 0x6D
    for subframe, slot, symbol in symbol_sequence(5, 0, 1, SYMBOLS):
        for plan_frame in symbol_frames(case, frame_id, subframe, slot, symbol, range(8), 24):
            case.add_frame(plan_frame)
    case.start_sequence()
    go_links(case)
    case.compute()
    check_no_slip(case)
    peak = case.peak_pool_words()
    case.counter_ranges[(4, "pool_high_water")] = (max(1, int(0.8 * peak)), 2048)
    case.notes.append(f"model peak of data words in the pool {peak}")
    finish(case)
    return case


def check_no_slip(case):
    """Every link sends the same number of words, the pair of links furthest apart in rate
    drifts by at least one word where the rates differ, and the model drops nothing."""
    lengths = {len(build.words) for build in case.builds}
    if len(lengths) != 1:
        raise ValueError(f"{case.name}: the links send {sorted(lengths)} words")
    words = lengths.pop()
    spans = [case.times[n][-1] - case.times[n][0] for n in range(4)]
    drift = max(spans) - min(spans)
    fastest, slowest = min(case.rx_period), max(case.rx_period)
    if fastest != slowest and drift < slowest:
        raise ValueError(f"{case.name}: the links drift apart by only {drift:.2f} ns")

    pool = case.pools[-1]
    counters = pool.counters
    if any(counters.section_drops) or counters.late_drops or counters.lost_prbs:
        raise ValueError(f"{case.name}: the model drops or loses PRBs")
    for link in range(4):
        lane = case.lane_counters[-1][link]
        if lane.eb_overflows or lane.sample_drops or lane.fcs_errors or lane.sections_truncated \
                or lane.frames_dropped or lane.sections_skipped:
            raise ValueError(f"{case.name}: lane {link} drops words or sections in the model")
    spread = [max(d.prb_times[-1] for d in entry.added.values()) - min(d.prb_times[-1] for d in entry.added.values())
              for entry in pool.ring]
    rates = ", ".join(f"{ppm(p):+.0f}" for p in case.rx_period)
    case.notes.append(f"ppm {rates}; {words} words a link, {min(spans) / 1000:.2f} us of traffic on the "
                      f"earliest link")
    case.notes.append(f"drift between the links furthest apart in rate {drift:.2f} ns "
                      f"({drift / slowest:.2f} words)")
    case.notes.append(f"arrival spread of a section's last PRB {min(spread):.0f} to {max(spread):.0f} ns")
    case.notes.append(f"{len(pool.ring)} sections, {sum(e.key[7] for e in pool.ring)} PRBs")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", action="append", help="build only this case")
    parser.add_argument("--out", default=CASES)
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    for name in RUNS:
        if args.only and name not in args.only:
            continue
        case = no_slip(name)
        case.write(args.out)
        sizes = sum(os.path.getsize(os.path.join(args.out, f)) for f in os.listdir(args.out)
                    if f.startswith(case.name + "."))
        end = max(r.deadline_ns for r in case.records)
        print(f"{case.name}: {len(case.records)} frames, {sizes // 1024} KiB, last deadline {end / 1000:.1f} us",
              file=sys.stderr)
        for note in case.notes:
            print(f"  {note}", file=sys.stderr)


if __name__ == "__main__":
    main()
