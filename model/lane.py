"""One lane: framing, parsing, expansion, DMRS cover, noise measurement and weighting."""

from dataclasses import dataclass, field

from model import numerics
from model.wire import ETHERTYPE_ECPRI, TPID_VLAN, COMP_HDR_BFP9, frames_from_words

INITIAL_ESTIMATE = 4096
ESTIMATE_PRBS = 274
MAX_CARRIER_PRB = 274


@dataclass
class LaneConfig:
    enable: int = 0
    pcid_match: int = 0          # ecpriPcid[15:3]
    carrier_prb: int = 273
    guard_lo: int = 0
    guard_hi: int = 273
    dmrs_mask: int = 0x0804
    n_id: int = 0
    n_scid: int = 0
    meas_shift: int = 8

    def registers(self):
        """Register address to value, as written over the ring."""
        return {
            0x00: self.enable & 1,
            0x01: (self.pcid_match >> 5) & 0xFF,
            0x02: (self.pcid_match & 0x1F) << 3,
            0x03: self.carrier_prb & 0xFF,
            0x04: (self.carrier_prb >> 8) & 0x01,
            0x05: self.guard_lo & 0xFF,
            0x06: (self.guard_lo >> 8) & 0xFF,
            0x07: self.guard_hi & 0xFF,
            0x08: (self.guard_hi >> 8) & 0xFF,
            0x09: self.dmrs_mask & 0xFF,
            0x0A: (self.dmrs_mask >> 8) & 0xFF,
            0x0B: self.n_id & 0xFF,
            0x0C: (self.n_id >> 8) & 0xFF,
            0x0D: self.n_scid & 1,
            0x0E: self.meas_shift & 0x1F,
        }


@dataclass
class SectionKey:
    frame: int
    subframe: int
    slot: int
    symbol: int
    eaxc: int
    section_id: int
    start_prb: int
    num_prb: int              # decoded count
    rb: int = 0

    def as_tuple(self):
        return (self.frame, self.subframe, self.slot, self.symbol, self.eaxc,
                self.section_id, self.start_prb, self.num_prb, self.rb)


@dataclass
class LaneSection:
    """A section as the lane delivers it to the top."""
    key: SectionKey
    filter_index: int
    rb: int
    sym_inc: int
    comp_hdr: int
    prbs: list                  # PRB numbers
    weights: list               # weight used for each PRB
    samples: list               # per PRB, 24 expanded values (I0 Q0 .. I11 Q11)
    weighted: list              # per PRB, 24 weighted values
    measurements: list          # (prb, power, kind) in order
    truncated: bool
    header_pos: int             # byte offset in the lane's stream of the section header's end
    prb_end_pos: list           # byte offset of each PRB's last byte
    frame_index: int


@dataclass
class LaneCounters:
    frames_ok: int = 0
    fcs_errors: int = 0
    frames_dropped: int = 0
    sections: int = 0
    sections_truncated: int = 0
    eb_overflows: int = 0
    sections_skipped: int = 0
    sample_drops: int = 0
    truncated_fcs: int = 0      # truncated frames, whose FCS is wrong by construction


class Estimates:
    """The top's estimates of one lane, indexed by eAxC and PRB."""

    def __init__(self):
        self.values = [[INITIAL_ESTIMATE] * ESTIMATE_PRBS for _ in range(8)]

    def weight(self, eaxc, prb):
        return numerics.weight_of(self.values[eaxc][prb])

    def update(self, eaxc, prb, power, alpha):
        self.values[eaxc][prb] = numerics.update_estimate(self.values[eaxc][prb], power, alpha)


@dataclass
class ParsedFrame:
    accepted: bool
    fcs_ok: bool
    sections: list = field(default_factory=list)


def _frame_fields(data: bytes):
    """Header fields of a frame's bytes, or None when too short."""
    offset = 12
    if len(data) < offset + 2:
        return None
    ethertype = int.from_bytes(data[offset:offset + 2], "big")
    if ethertype == TPID_VLAN:
        offset += 4
        ethertype = int.from_bytes(data[offset:offset + 2], "big")
    offset += 2
    if len(data) < offset + 12:
        return None
    ecpri = data[offset:offset + 4]
    pcid = int.from_bytes(data[offset + 4:offset + 6], "big")
    common = data[offset + 8:offset + 12]
    return {
        "ethertype": ethertype,
        "revision": ecpri[0] >> 4,
        "message_type": ecpri[1],
        "payload_size": int.from_bytes(ecpri[2:4], "big"),
        "pcid": pcid,
        "direction": common[0] >> 7,
        "payload_version": (common[0] >> 4) & 7,
        "filter": common[0] & 0xF,
        "frame": common[1],
        "subframe": common[2] >> 4,
        "slot": ((common[2] & 0xF) << 2) | (common[3] >> 6),
        "symbol": common[3] & 0x3F,
        "sections_at": offset + 12,
    }


class Lane:
    """Processes the words that reach one lane's parser, in order."""

    def __init__(self, config: LaneConfig, estimates: Estimates, alpha: int):
        self.config = config
        self.estimates = estimates
        self.alpha = alpha
        self.counters = LaneCounters()
        self.sections = []
        self.frame_count = 0

    def run_words(self, words, first_pos=0, breaks=()):
        """words: the words written into the elastic buffer; first_pos is the byte offset
        of words[0] in the link's stream, so that positions stay comparable."""
        for first, last, data, terminated in frames_from_words(words, breaks):
            self.run_frame(data, terminated, first_pos + 8 * first, first_pos + 8 * (last + 1))

    def run_frame(self, data: bytes, terminated: bool, start_pos: int, end_pos: int):
        config = self.config
        fields = _frame_fields(data)
        self.frame_count += 1
        frame_index = self.frame_count - 1
        if fields is None:
            if terminated:
                raise ValueError("frame too short for its headers")
            return
        first_comp = data[fields["sections_at"] + 4] if len(data) > fields["sections_at"] + 4 else None
        accepted = (fields["ethertype"] == ETHERTYPE_ECPRI and fields["revision"] == 1
                    and fields["message_type"] == 0 and (fields["pcid"] >> 3) == config.pcid_match
                    and fields["direction"] == 0 and fields["payload_version"] == 1
                    and first_comp == COMP_HDR_BFP9)
        if not accepted:
            self.counters.frames_dropped += 1
            return
        self.counters.frames_ok += 1
        payload_end = fields["sections_at"] - 8 + fields["payload_size"]
        if terminated:
            body = data[:-4]
            fcs_ok = numerics.fcs_bytes(body) == data[-4:]
        else:
            body = data
            fcs_ok = False
        if not fcs_ok and terminated:
            self.counters.fcs_errors += 1
        # byte offset on the link of data[i]: start character, 7 preamble bytes
        byte_base = start_pos + 8
        symbol = fields["symbol"]
        eaxc = fields["pcid"] & 7
        offset = fields["sections_at"]
        carrier = min(config.carrier_prb, MAX_CARRIER_PRB)
        while offset < payload_end:
            if offset + 6 > len(body):
                if offset < len(body) and terminated:
                    raise ValueError("frame ends inside a section header")
                break
            header = body[offset:offset + 6]
            section_id = (header[0] << 4) | (header[1] >> 4)
            rb = (header[1] >> 3) & 1
            sym_inc = (header[1] >> 2) & 1
            start_prb = ((header[1] & 3) << 8) | header[2]
            count = header[3] if header[3] else carrier
            comp_hdr = header[4]
            symbol += sym_inc
            length = 6 + 28 * count
            available = body[offset + 6:offset + length]
            truncated = len(available) < 28 * count
            payload = available + bytes(28 * count - len(available))
            key = SectionKey(fields["frame"], fields["subframe"], fields["slot"], symbol, eaxc,
                             section_id, start_prb, count, rb)
            if count == 0 or start_prb + (count - 1) * (1 + rb) >= carrier:
                # a section with a PRB beyond the carrier, or with none, is read and skipped whole
                self.counters.sections_skipped += 1
                if len(available) < 28 * count:
                    break
                offset += length
                continue
            section = self._section(key, fields["filter"], rb, sym_inc, comp_hdr, payload, truncated,
                                    byte_base + offset + 6, byte_base + offset + 6, frame_index,
                                    min(byte_base + len(body), end_pos))
            self.sections.append(section)
            self.counters.sections += 1
            if truncated:
                self.counters.sections_truncated += 1
                if terminated:
                    self.counters.truncated_fcs += 1
                break
            offset += length

    def _section(self, key, filter_index, rb, sym_inc, comp_hdr, payload, truncated, header_pos,
                 data_pos, frame_index, data_end):
        config = self.config
        prbs = [(key.start_prb + k * (1 + rb)) for k in range(key.num_prb)]
        for prb in prbs:
            if prb >= ESTIMATE_PRBS:
                raise ValueError(f"PRB {prb} has no estimate")
        weights = [self.estimates.weight(key.eaxc, prb) for prb in prbs]
        samples = []
        weighted = []
        prb_end = []
        for k, prb in enumerate(prbs):
            exponent, mantissas = numerics.unpack_prb(payload[28 * k:28 * k + 28])
            expanded = [numerics.expand(m, exponent) for m in mantissas]
            samples.append(expanded)
            weighted.append([numerics.weighted(s, weights[k]) for s in expanded])
            prb_end.append(min(data_pos + 28 * k + 27, data_end))
        measurements = []
        if key.symbol < 14 and (config.dmrs_mask >> key.symbol) & 1:
            c_init = numerics.dmrs_c_init(key.subframe, key.slot, key.symbol, config.n_id, config.n_scid)
            for k, prb in enumerate(prbs):
                pairs = [(samples[k][2 * r], samples[k][2 * r + 1]) for r in range(12)]
                if prb < config.guard_lo or prb >= config.guard_hi:
                    power = numerics.guard_power(pairs, config.meas_shift)
                    kind = 1
                else:
                    pilots = pairs[0::2]
                    power = numerics.dmrs_power(pilots, numerics.dmrs_cover(c_init, prb), config.meas_shift)
                    kind = 0
                measurements.append((prb, power, kind))
                self.estimates.update(key.eaxc, prb, power, self.alpha)
        return LaneSection(key, filter_index, rb, sym_inc, comp_hdr, prbs, weights, samples, weighted,
                           measurements, truncated, header_pos, prb_end, frame_index)
