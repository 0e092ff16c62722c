"""Frames on the wire: Ethernet, eCPRI and O-RAN U-plane bytes, and XGMII-style words."""

from dataclasses import dataclass, field

from model.numerics import fcs_bytes

START = 0xFB
TERMINATE = 0xFD
IDLE = 0x07
PREAMBLE = bytes([0x55] * 6 + [0xD5])
ETHERTYPE_ECPRI = 0xAEFE
TPID_VLAN = 0x8100
COMP_HDR_BFP9 = 0x91
SHORTEST_GAP = 5           # terminate and four idle characters


@dataclass
class SectionHeader:
    section_id: int
    rb: int
    sym_inc: int
    start_prb: int
    num_prb: int            # the field, 0 for the carrier width
    comp_hdr: int = COMP_HDR_BFP9

    def to_bytes(self) -> bytes:
        return bytes([
            (self.section_id >> 4) & 0xFF,
            ((self.section_id & 0xF) << 4) | (self.rb << 3) | (self.sym_inc << 2) | ((self.start_prb >> 8) & 0x3),
            self.start_prb & 0xFF,
            self.num_prb & 0xFF,
            self.comp_hdr & 0xFF,
            0,
        ])


@dataclass
class FrameHeader:
    da: bytes
    sa: bytes
    pcid: int
    seqid: int
    filter_index: int
    frame_id: int
    subframe: int
    slot: int
    symbol: int
    vlan_tci: int | None = None
    ethertype: int = ETHERTYPE_ECPRI
    ecpri_byte0: int = 0x10
    message_type: int = 0
    direction: int = 0
    payload_version: int = 1

    def to_bytes(self, payload_size: int) -> bytes:
        out = bytearray(self.da + self.sa)
        if self.vlan_tci is not None:
            out += TPID_VLAN.to_bytes(2, "big") + self.vlan_tci.to_bytes(2, "big")
        out += self.ethertype.to_bytes(2, "big")
        out += bytes([self.ecpri_byte0, self.message_type]) + payload_size.to_bytes(2, "big")
        out += self.pcid.to_bytes(2, "big") + self.seqid.to_bytes(2, "big")
        out += bytes([
            (self.direction << 7) | ((self.payload_version & 7) << 4) | (self.filter_index & 0xF),
            self.frame_id & 0xFF,
            ((self.subframe & 0xF) << 4) | ((self.slot >> 2) & 0xF),
            ((self.slot & 0x3) << 6) | (self.symbol & 0x3F),
        ])
        return bytes(out)


def build_frame(header: FrameHeader, sections, payload_size: int | None = None) -> bytes:
    """Frame bytes from the destination address to the end of the payload, without FCS.
    sections: list of (SectionHeader, list of 28-byte PRBs)."""
    body = bytearray()
    for section_header, prbs in sections:
        body += section_header.to_bytes()
        for prb in prbs:
            assert len(prb) == 28
            body += prb
    if payload_size is None:
        payload_size = 8 + len(body)
    return header.to_bytes(payload_size) + bytes(body)


def with_fcs(frame: bytes) -> bytes:
    return frame + fcs_bytes(frame)


# XGMII-style words: 64-bit data with byte 0 first and 8 control flags

@dataclass
class Word:
    data: int
    ctrl: int


IDLE_WORD = Word(int.from_bytes(bytes([IDLE] * 8), "little"), 0xFF)


@dataclass
class LinkStream:
    """Bytes with control flags, packed into words as frames are added."""
    chars: list = field(default_factory=list)     # (byte, is_control)
    deficit: int = 0
    frame_starts: list = field(default_factory=list)   # byte index of each start character

    def idle(self, count: int):
        self.chars.extend([(IDLE, True)] * count)

    def idle_to_word(self):
        while len(self.chars) % 8:
            self.chars.append((IDLE, True))

    def frame(self, wire_bytes: bytes, min_gap: int = 12):
        """Add one frame (with its FCS) after an inter-frame gap that averages min_gap
        with the deficit idle count; the start character lands in byte 0 or 4. The deficit
        never takes a gap below SHORTEST_GAP."""
        if self.frame_starts:
            self.idle(min_gap - 1)
            remainder = len(self.chars) % 4
            if remainder:
                if self.deficit + remainder <= 3 and min_gap - remainder >= SHORTEST_GAP:
                    del self.chars[len(self.chars) - remainder:]
                    self.deficit += remainder
                else:
                    self.idle(4 - remainder)
                    self.deficit = max(0, self.deficit - (4 - remainder))
        else:
            while len(self.chars) % 4:
                self.chars.append((IDLE, True))
        self.frame_starts.append(len(self.chars))
        self.chars.append((START, True))
        self.chars.extend((byte, False) for byte in PREAMBLE)
        self.chars.extend((byte, False) for byte in wire_bytes)
        self.chars.append((TERMINATE, True))

    def words(self):
        chars = list(self.chars)
        while len(chars) % 8:
            chars.append((IDLE, True))
        out = []
        for base in range(0, len(chars), 8):
            data = 0
            ctrl = 0
            for lane in range(8):
                byte, is_control = chars[base + lane]
                data |= byte << (8 * lane)
                ctrl |= int(is_control) << lane
            out.append(Word(data, ctrl))
        return out


def frames_from_words(words, breaks=()):
    """The framer: returns a list of (first word index, last word index, bytes, terminated)
    for every frame seen in the word stream. A frame that is open at a break index (the
    buffer was reset before that word) ends there, unterminated."""
    frames = []
    in_frame = False
    current = bytearray()
    first = 0
    skip = 0
    break_set = set(breaks)
    for index, word in enumerate(words):
        if index in break_set and in_frame:
            frames.append((first, index - 1, bytes(current), False))
            in_frame = False
        for lane in range(8):
            byte = (word.data >> (8 * lane)) & 0xFF
            is_control = (word.ctrl >> lane) & 1
            if not in_frame:
                if is_control and byte == START and lane in (0, 4):
                    in_frame = True
                    current = bytearray()
                    first = index
                    skip = 7
                continue
            if is_control:
                if byte == TERMINATE:
                    frames.append((first, index, bytes(current), True))
                    in_frame = False
                continue
            if skip:
                skip -= 1
                continue
            current.append(byte)
    if in_frame:
        frames.append((first, len(words) - 1, bytes(current), False))
    return frames
