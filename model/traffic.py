"""Uplink traffic for the bench: section plans, per-link IQ and the links' word streams."""

import math
import random
from dataclasses import dataclass, field

from model import numerics
from model.wire import FrameHeader, SectionHeader, LinkStream, build_frame, with_fcs

LINE_RATE_BYTES_PER_NS = 3.125


@dataclass
class SectionPlan:
    section_id: int
    start_prb: int
    count: int                 # decoded PRB count
    num_field: int | None = None
    rb: int = 0
    sym_inc: int = 0
    pattern: str = "data"      # data, zero_pilots, values
    values: list | None = None  # per PRB and link, (exponent, 24 mantissas), for pattern values

    @property
    def field(self):
        return self.count if self.num_field is None else self.num_field


@dataclass
class FramePlan:
    eaxc: int
    frame_id: int
    subframe: int
    slot: int
    symbol: int
    sections: list
    filter_index: int = 0
    gap_after: int = 0         # extra idle bytes after the frame, on every link
    tag: str = ""
    vlan_tci: int | None = -1  # -1: the link's own choice


@dataclass
class Channel:
    """One radio unit's view of the user: a flat complex gain and its own noise."""
    gain: complex
    noise: float
    amplitude: float
    rng: random.Random

    def data_re(self):
        symbol = complex(self.rng.choice((-1, 1)), self.rng.choice((-1, 1)))
        value = self.gain * symbol * self.amplitude
        return value + complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))

    def pilot_re(self, a, b, noiseless=False):
        value = self.gain * complex(a, b) * self.amplitude
        if noiseless:
            return value
        return value + complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))


def compress_prb(values):
    """24 real sample values to (exponent, mantissas) with the smallest exponent that fits."""
    for exponent in range(16):
        scale = 1 << exponent
        mantissas = [int(math.floor(v / scale + 0.5)) for v in values]
        if all(-256 <= m <= 255 for m in mantissas):
            return exponent, mantissas
    raise ValueError("sample out of range")


def exact_pilot_prb(channel: Channel, cover, exponent: int):
    """A PRB whose pilots carry the cover times one integer gain exactly, so that every
    pilot difference is zero after the cover is removed."""
    gain_i = int(round(channel.gain.real * channel.amplitude / (1 << exponent)))
    gain_q = int(round(channel.gain.imag * channel.amplitude / (1 << exponent)))
    mantissas = []
    for re in range(12):
        if re % 2 == 0:
            a, b = cover[re // 2]
            i = gain_i * a - gain_q * b
            q = gain_i * b + gain_q * a
        else:
            value = channel.data_re()
            i = int(round(value.real / (1 << exponent)))
            q = int(round(value.imag / (1 << exponent)))
        mantissas += [max(-256, min(255, i)), max(-256, min(255, q))]
    return exponent, mantissas


def prb_payload(plan_frame: FramePlan, section: SectionPlan, k: int, prb: int, channel: Channel,
                lane_config, link: int):
    """The 28 bytes of one PRB on one link."""
    if section.pattern == "values":
        exponent, mantissas = section.values[k][link]
        return numerics.pack_prb(exponent, mantissas)
    is_dmrs = (lane_config.dmrs_mask >> plan_frame_symbol(plan_frame, section)) & 1
    guard = prb < lane_config.guard_lo or prb >= lane_config.guard_hi
    c_init = numerics.dmrs_c_init(plan_frame.subframe, plan_frame.slot,
                                  plan_frame_symbol(plan_frame, section), lane_config.n_id,
                                  lane_config.n_scid)
    cover = numerics.dmrs_cover(c_init, prb)
    if section.pattern == "zero_pilots" and is_dmrs and not guard:
        return numerics.pack_prb(*exact_pilot_prb(channel, cover, 4))
    values = []
    for re in range(12):
        if is_dmrs and guard:
            value = complex(channel.rng.gauss(0, channel.noise), channel.rng.gauss(0, channel.noise))
        elif is_dmrs and re % 2 == 0:
            value = channel.pilot_re(*cover[re // 2])
        else:
            value = channel.data_re()
        values += [value.real, value.imag]
    return numerics.pack_prb(*compress_prb(values))


def plan_frame_symbol(plan_frame: FramePlan, section: SectionPlan):
    symbol = plan_frame.symbol
    for other in plan_frame.sections:
        symbol += other.sym_inc
        if other is section:
            return symbol
    raise ValueError("section not in frame")


@dataclass
class LinkFrame:
    """One frame as sent on one link."""
    plan_index: int            # index into the plan, or -1 for a frame of the link's own
    wire: bytes                # frame bytes with FCS
    gap_before: int = 12
    extra_gap: int = 0
    gap_after: int = 0


@dataclass
class LinkBuild:
    words: list
    frame_starts: list         # byte offset of each frame's start character
    frames: list               # the LinkFrames, in order
    pauses: list = field(default_factory=list)   # word indices where playback waits


def frame_bytes(plan_frame: FramePlan, link: int, channel: Channel, lane_config, pcid_match: int,
                addresses, vlan_tci, seqid: int, fcs=True, payload_size=None, header_changes=None,
                section_changes=None, cut_at=None, cut_fcs=False):
    header = FrameHeader(da=addresses[0], sa=addresses[1], pcid=(pcid_match << 3) | plan_frame.eaxc,
                         seqid=seqid, filter_index=plan_frame.filter_index,
                         frame_id=plan_frame.frame_id, subframe=plan_frame.subframe,
                         slot=plan_frame.slot, symbol=plan_frame.symbol, vlan_tci=vlan_tci)
    for name, value in (header_changes or {}).items():
        setattr(header, name, value)
    sections = []
    for index, section in enumerate(plan_frame.sections):
        prbs = []
        for k in range(section.count):
            prb = section.start_prb + k * (1 + section.rb)
            prbs.append(prb_payload(plan_frame, section, k, prb, channel, lane_config, link))
        section_header = SectionHeader(section.section_id, section.rb, section.sym_inc,
                                       section.start_prb, section.field)
        for name, value in ((section_changes or {}).get(index, {})).items():
            setattr(section_header, name, value)
        sections.append((section_header, prbs))
    frame = build_frame(header, sections, payload_size)
    if cut_at is not None:
        # truncated frame: the bytes up to cut_at, then four zero bytes where an FCS would be,
        # or with cut_fcs the right FCS of the bytes kept
        return with_fcs(frame[:cut_at]) if cut_fcs else frame[:cut_at] + bytes(4)
    return with_fcs(frame) if fcs else frame


def build_link(link_frames, pause_before=()):
    """Packs the link's frames into words. pause_before: frame indices before which playback
    waits for the script; such a frame starts a new word."""
    stream = LinkStream()
    pauses = []
    for index, item in enumerate(link_frames):
        if index in pause_before:
            stream.idle_to_word()
            stream.idle(8)
            pauses.append(len(stream.chars) // 8)
            stream.frame_starts.clear()
        if item.extra_gap:
            stream.idle(item.extra_gap)
        stream.frame(item.wire, item.gap_before)
        item.start_pos = stream.frame_starts[-1]
        if item.gap_after:
            stream.idle(item.gap_after)
    starts = [item.start_pos for item in link_frames]
    stream.idle(12)
    return LinkBuild(stream.words(), starts, list(link_frames), pauses)
