"""Number formats and arithmetic rules of the interface specification."""

# CRC-32 of IEEE 802.3, reflected

def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (0xEDB88320 if value & 1 else 0)
        table.append(value)
    return table


_CRC_TABLE = _crc_table()


def crc32(data: bytes) -> int:
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ _CRC_TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


def fcs_bytes(data: bytes) -> bytes:
    """The four FCS bytes in wire order (least significant byte first)."""
    return crc32(data).to_bytes(4, "little")


# Saturation and rounding

def sat16(value: int) -> int:
    return max(-32768, min(32767, value))


def to_signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Block floating point, 9-bit mantissas

def expand(mantissa: int, exponent: int) -> int:
    return sat16(mantissa * (1 << exponent))


def pack_prb(exponent: int, mantissas) -> bytes:
    """One PRB on the wire: the exponent byte, then 12 REs of 9-bit I and Q, MSB first."""
    assert len(mantissas) == 24
    bits = 0
    for value in mantissas:
        assert -256 <= value <= 255
        bits = (bits << 9) | (value & 0x1FF)
    return bytes([exponent & 0x0F]) + bits.to_bytes(27, "big")


def unpack_prb(data: bytes):
    """Inverse of pack_prb: (exponent, 24 mantissas in I0 Q0 I1 Q1 ... order)."""
    assert len(data) == 28
    exponent = data[0] & 0x0F
    bits = int.from_bytes(data[1:], "big")
    mantissas = []
    for index in range(24):
        shift = 9 * (23 - index)
        mantissas.append(to_signed(bits >> shift, 9))
    return exponent, mantissas


# Weighting

def weighted(sample: int, weight: int) -> int:
    """floor((s * w + 2^15) / 2^16); Python's >> floors towards minus infinity."""
    return (sample * weight + (1 << 15)) >> 16


def recip_table():
    return [(1 << 22) // f for f in range(128, 256)]


_RECIP = recip_table()


def weight_of(estimate: int) -> int:
    value = max(estimate, 1)
    msb = value.bit_length() - 1
    fraction = (value << 7) >> msb
    assert 128 <= fraction <= 255
    table = _RECIP[fraction - 128]
    if msb <= 7:
        return min(65535, table << (8 - msb))
    return table >> (msb - 8)


def update_estimate(estimate: int, measured: int, alpha: int) -> int:
    shift = alpha if alpha else 1
    return estimate + ((measured - estimate) >> shift)


# Noise measurement

def guard_power(samples, meas_shift: int) -> int:
    """samples: 12 (I, Q) pairs of expanded values."""
    total = sum(i * i + q * q for i, q in samples)
    return min(65535, total >> meas_shift)


def dmrs_power(pilots, cover, meas_shift: int) -> int:
    """pilots: the six (I, Q) pilots of a PRB; cover: their six (a, b) signs."""
    z = []
    for (i, q), (a, b) in zip(pilots, cover):
        z.append((i * a + q * b, q * a - i * b))
    total = 0
    for j in range(5):
        real = z[j + 1][0] - z[j][0]
        imag = z[j + 1][1] - z[j][1]
        total += real * real + imag * imag
    scaled = min((1 << 20) - 1, total >> meas_shift)
    return min(65535, (scaled * 19661) >> 15)


# Gold sequence of TS 38.211 section 5.2.1

GOLD_NC = 1600


def gold_sequence(c_init: int, length: int):
    """c(0) .. c(length-1) for the given c_init, by the recursions of the standard."""
    total = GOLD_NC + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for index in range(31):
        x2[index] = (c_init >> index) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + GOLD_NC] ^ x2[n + GOLD_NC] for n in range(length)]


def dmrs_c_init(subframe: int, slot: int, symbol: int, n_id: int, n_scid: int) -> int:
    slot_number = 2 * subframe + slot
    return ((1 << 17) * (14 * slot_number + symbol + 1) * (2 * n_id + 1) + 2 * n_id + n_scid) % (1 << 31)


_COVER_CACHE = {}


def dmrs_cover(c_init: int, prb: int):
    """The six (a, b) sign pairs of the pilots of one PRB."""
    sequence = _COVER_CACHE.get(c_init)
    if sequence is None:
        sequence = gold_sequence(c_init, 2 * 6 * 512)
        _COVER_CACHE[c_init] = sequence
    cover = []
    for j in range(6):
        n = 6 * prb + j
        cover.append((1 - 2 * sequence[2 * n], 1 - 2 * sequence[2 * n + 1]))
    return cover


# Recompression of pool sums

def recompress(values):
    """24 pool sums (I0 Q0 .. I11 Q11) to (exponent, 24 mantissas)."""
    merged = 0
    for value in values:
        merged |= value if value >= 0 else -value - 1
    exponent = max(0, merged.bit_length() - 8)
    mantissas = []
    for value in values:
        if exponent == 0:
            mantissa = value
        else:
            mantissa = (value + (1 << (exponent - 1))) >> exponent
        mantissas.append(min(255, mantissa))
    return exponent, mantissas
