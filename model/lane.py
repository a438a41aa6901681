import math
import re
from dataclasses import dataclass
from pathlib import Path

LANES = 4
RESET_PHASE_OFFSETS = (0, 3562, 7123, 10685)
SEGMENT_CHOICES = (16, 32, 64)
DEFAULT_SEGMENTS = 32

CODE_MAX = 4095
LOG_MAX = 131071
CHARGE_MAX = 0xFFFFF
CROSSFADE_CODES = 256
WINDOW_BUCKETS = 64
RING_MAX = 1024

# REGISTER ADDRESSES
LANE_INFO = 0x000
PED_HG = 0x001
PED_LG = 0x002
GAIN_HG = 0x003
GAIN_LG = 0x004
CEILING = 0x005
PHASE_OFFSET = 0x006
WINDOW_START = 0x007
RING_BUCKETS = 0x008
ACCEPTED = 0x010
DROPPED = 0x011
UNARMED = 0x012
LOG_HG_BASE = 0x100
LOG_LG_BASE = 0x200
EXP_BASE = 0x300

# name, field width, two's complement
FIELDS = {
    PED_HG: ("ped_hg", 13, True),
    PED_LG: ("ped_lg", 13, True),
    GAIN_HG: ("gain_hg", 18, True),
    GAIN_LG: ("gain_lg", 18, True),
    CEILING: ("ceiling", 12, False),
    PHASE_OFFSET: ("phase_offset", 14, False),
    WINDOW_START: ("window_start", 10, False),
    RING_BUCKETS: ("ring_buckets", 11, False),
}
TABLES = {LOG_HG_BASE: "log_hg", LOG_LG_BASE: "log_lg", EXP_BASE: "exp"}


def rnd(value):
    return math.floor(value + 0.5)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# RESET TABLES

def log_table_exact(segments):
    return [4096 * math.log2(1 + k / segments) for k in range(segments + 1)]


def exp_table_exact(segments):
    return [4096 * 2 ** (k / segments) for k in range(segments + 1)]


def reset_log_table(segments):
    points = [rnd(v) for v in log_table_exact(segments)]
    return [(points[k], points[k + 1] - points[k]) for k in range(segments)]


def reset_exp_table(segments):
    points = [rnd(v) - 4096 for v in exp_table_exact(segments)]
    return [(points[k], points[k + 1] - points[k]) for k in range(segments)]


def segments_from_rtl(path):
    """LOG_SEGMENTS of the design, or the default when the RTL is absent."""
    path = Path(path)
    if not path.exists():
        return DEFAULT_SEGMENTS, "default, no %s" % path
    pattern = re.compile(r"^\s*parameter\s+int\s+LOG_SEGMENTS\s*=\s*(\d+)\b")
    values = [int(m.group(1)) for m in map(pattern.match, path.read_text().splitlines()) if m]
    if len(values) != 1:
        raise ValueError("%s: expected one 'parameter int LOG_SEGMENTS = NN' line, found %d"
                         % (path, len(values)))
    if values[0] not in SEGMENT_CHOICES:
        raise ValueError("%s: LOG_SEGMENTS = %d is not one of %s" % (path, values[0], SEGMENT_CHOICES))
    return values[0], str(path)


# LANE REGISTERS

class LaneConfig:
    def __init__(self, lane_id, segments=DEFAULT_SEGMENTS):
        if segments not in SEGMENT_CHOICES:
            raise ValueError("LOG_SEGMENTS must be one of %s, not %r" % (SEGMENT_CHOICES, segments))
        self.lane_id = lane_id
        self.segments = segments
        self.shift = segments.bit_length() - 1
        self.ped_hg = 0
        self.ped_lg = 0
        self.gain_hg = 0
        self.gain_lg = 12288
        self.ceiling = 3840
        self.phase_offset = RESET_PHASE_OFFSETS[lane_id]
        self.window_start = 0
        self.ring_buckets = 1024
        self.log_hg = reset_log_table(segments)
        self.log_lg = reset_log_table(segments)
        self.exp = reset_exp_table(segments)

    def copy(self):
        other = LaneConfig(self.lane_id, self.segments)
        other.__dict__.update(self.__dict__)
        for name in TABLES.values():
            setattr(other, name, list(getattr(self, name)))
        return other

    @property
    def ring(self):
        return self.ring_buckets if 1 <= self.ring_buckets <= RING_MAX else RING_MAX

    def write(self, address, data):
        """Register write. Unused bits, read-only and unused addresses are ignored."""
        if address in FIELDS:
            name, width, signed = FIELDS[address]
            value = data & ((1 << width) - 1)
            setattr(self, name, to_signed(value, width) if signed else value)
            return
        table = TABLES.get(address & ~0xFF)
        if table and (address & 0xFF) < self.segments:
            getattr(self, table)[address & 0xFF] = (data & 0xFFF, (data >> 16) & 0x3FF)

    def read(self, address, counters=(0, 0, 0)):
        """Register read. counters holds ACCEPTED, DROPPED and UNARMED."""
        if address == LANE_INFO:
            return self.lane_id
        if address in FIELDS:
            name, width, _ = FIELDS[address]
            return getattr(self, name) & ((1 << width) - 1)
        if address in (ACCEPTED, DROPPED, UNARMED):
            return counters[address - ACCEPTED] & 0xFFFFFFFF
        table = TABLES.get(address & ~0xFF)
        if table and (address & 0xFF) < self.segments:
            base, slope = getattr(self, table)[address & 0xFF]
            return slope << 16 | base
        return 0


def reset_lanes(segments=DEFAULT_SEGMENTS):
    return [LaneConfig(lane, segments) for lane in range(LANES)]


# LANE COMBINER

def log_unit(x, table, shift):
    x = max(x, 1)
    exponent = x.bit_length() - 1
    fraction = (x << (11 - exponent)) & 0x7FF
    residual_bits = 11 - shift
    k = fraction >> residual_bits
    residual = fraction & ((1 << residual_bits) - 1)
    base, slope = table[k]
    return 4096 * exponent + base + ((slope * residual) >> residual_bits)


def log_segment(x, shift):
    x = max(x, 1)
    exponent = x.bit_length() - 1
    return ((x << (11 - exponent)) & 0x7FF) >> (11 - shift)


def antilog_segment(value, shift):
    return (value & 0xFFF) >> (12 - shift)


def antilog_unit(value, table, shift):
    """Charge before the limit."""
    octave = value >> 12
    fraction = value & 0xFFF
    residual_bits = 12 - shift
    k = fraction >> residual_bits
    residual = fraction & ((1 << residual_bits) - 1)
    base, slope = table[k]
    mantissa = 4096 + base + ((slope * residual) >> residual_bits)
    return (mantissa << octave) >> 12


@dataclass
class Combined:
    x_hg: int
    x_lg: int
    log_hg: int
    log_lg: int
    blended: int
    raw_charge: int
    charge: int
    saturated: bool


def combine(config, adc_hg, adc_lg):
    x_hg = clamp(adc_hg + config.ped_hg, 0, CODE_MAX)
    x_lg = clamp(adc_lg + config.ped_lg, 0, CODE_MAX)
    log_hg = clamp(log_unit(x_hg, config.log_hg, config.shift) + config.gain_hg, 0, LOG_MAX)
    log_lg = clamp(log_unit(x_lg, config.log_lg, config.shift) + config.gain_lg, 0, LOG_MAX)
    weight = clamp(config.ceiling - x_hg, 0, CROSSFADE_CODES)
    blended = log_lg + ((weight * (log_hg - log_lg)) >> 8)
    if x_hg == 0 and x_lg == 0:
        raw = 0
    else:
        raw = antilog_unit(blended, config.exp, config.shift)
    saturated = adc_lg == CODE_MAX or raw > CHARGE_MAX
    return Combined(x_hg, x_lg, log_hg, log_lg, blended, raw, min(raw, CHARGE_MAX), saturated)


# PHASE BINNER

@dataclass
class Placement:
    bucket: int
    window_offset: int
    in_window: bool
    sub_bin: int
    bin: int


def place(config, phase_rf, phase_bucket):
    time = phase_rf + config.phase_offset
    sub_bin = (time >> 6) & 63
    ring = config.ring
    bucket = phase_bucket + (time >> 12)
    if bucket >= ring:
        bucket -= ring
    offset = bucket - config.window_start
    if offset < 0:
        offset += ring
    # A window start at or past the ring length can leave the offset negative.
    # Such a sample is outside the window.
    in_window = 0 <= offset < WINDOW_BUCKETS
    return Placement(bucket, offset, in_window, sub_bin, (offset & 63) << 6 | sub_bin)


def bank_of(bin_number):
    return (bin_number >> 3) & 7


def address_of(bin_number):
    return (bin_number >> 6) << 3 | (bin_number & 7)


def bin_of(bank, address):
    return (address >> 3) << 6 | bank << 3 | (address & 7)


# TAGGED WORD

@dataclass
class Sample:
    combined: Combined
    placement: Placement
    word: int

    @property
    def charge(self):
        return self.combined.charge

    @property
    def bin(self):
        return self.placement.bin

    @property
    def in_window(self):
        return self.placement.in_window


def tagged_word(saturated, in_window, bucket, charge):
    return int(saturated) << 31 | int(in_window) << 30 | (bucket & 0x3FF) << 20 | charge


def lane_sample(config, adc_hg, adc_lg, phase_rf, phase_bucket):
    combined = combine(config, adc_hg, adc_lg)
    placement = place(config, phase_rf, phase_bucket)
    word = tagged_word(combined.saturated, placement.in_window, placement.bucket, combined.charge)
    return Sample(combined, placement, word)
