import zlib
from dataclasses import dataclass

PACKET_SYNC = 0xC35A
FRAME_SYNC = 0xA5C3
OP_WRITE = 0b01
OP_READ = 0b10
TARGET_ALL = 4
TARGET_TOP = 7

FRAME_DRAIN = 1
FRAME_RESPONSE = 2
DRAIN_LENGTH = 12
SEQUENCE_MASK = 0xFFF


# CHECKSUMS

def crc16_ccitt_false(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) if crc & 0x80 else crc << 1
            crc &= 0xFF
    return crc


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def word_bytes(words, width):
    """Words to bytes, most significant byte first."""
    count = width // 8
    return bytes(b for w in words for b in w.to_bytes(count, "big"))


# CONFIGURATION PACKETS

def header_word(op, target, address):
    return (op & 3) << 14 | (target & 7) << 11 | (address & 0x7FF)


def write_packet(target, address, data):
    words = [PACKET_SYNC, header_word(OP_WRITE, target, address), data >> 16 & 0xFFFF, data & 0xFFFF]
    return words + [crc16_ccitt_false(word_bytes(words, 16))]


def read_packet(target, address):
    words = [PACKET_SYNC, header_word(OP_READ, target, address)]
    return words + [crc16_ccitt_false(word_bytes(words, 16))]


@dataclass
class Packet:
    op: int
    target: int
    address: int
    data: int = 0

    @property
    def header(self):
        return header_word(self.op, self.target, self.address)


class PacketDecoder:
    """Word-by-word decoder of the configuration port, with the REJECTS count."""

    HUNT, HEADER, BODY = range(3)

    def __init__(self):
        self.link_reset()

    def core_reset(self):
        self.state = self.HUNT
        self.words = []

    def link_reset(self):
        self.core_reset()
        self.rejects = 0

    def _reject(self):
        self.rejects = (self.rejects + 1) & 0xFFFF
        self.state = self.HUNT
        self.words = []

    def feed(self, word):
        """Take one word. Returns the Packet that it completes, or None."""
        if self.state == self.HUNT:
            if word == PACKET_SYNC:
                self.state = self.HEADER
                self.words = [word]
            return None
        if self.state == self.HEADER:
            if word == PACKET_SYNC:
                return None
            if word >> 14 not in (OP_WRITE, OP_READ):
                self._reject()
                return None
            self.state = self.BODY
            self.words.append(word)
            return None
        self.words.append(word)
        body = 3 if self.words[1] >> 14 == OP_WRITE else 1
        if len(self.words) < 2 + body:
            return None
        if crc16_ccitt_false(word_bytes(self.words[:-1], 16)) != word:
            self._reject()
            return None
        header = self.words[1]
        data = self.words[2] << 16 | self.words[3] if body == 3 else 0
        self.state = self.HUNT
        self.words = []
        return Packet(header >> 14, header >> 11 & 7, header & 0x7FF, data)

    def feed_all(self, words):
        return [p for p in map(self.feed, words) if p is not None]


def apply_packet(lanes, packet):
    """Carry out a lane packet on LaneConfig models. Returns read data, or
    None for a write. Top targets are not modelled here."""
    if packet.target == TARGET_TOP:
        raise ValueError("top registers are not held by the lane model")
    if packet.op == OP_WRITE:
        if packet.target < len(lanes):
            lanes[packet.target].write(packet.address, packet.data)
        elif packet.target == TARGET_ALL:
            for config in lanes:
                config.write(packet.address, packet.data)
        return None
    if packet.target == TARGET_ALL:
        return lanes[0].read(packet.address)
    if packet.target < len(lanes):
        return lanes[packet.target].read(packet.address)
    return 0


# READOUT FRAMES

@dataclass
class Frame:
    kind: int
    sequence: int
    first: int
    payload: list

    def words(self):
        head = [FRAME_SYNC << 16 | (self.kind & 0xF) << 12 | (self.sequence & SEQUENCE_MASK),
                (self.first & 0xFFFF) << 16 | (len(self.payload) & 0xFF) << 8]
        head[1] |= crc8(word_bytes(head, 32)[:7])
        body = head + list(self.payload)
        return body + [crc32(word_bytes(body, 32))]


def drain_payload(sums, counts):
    payload = []
    for i in range(0, 8, 2):
        payload += [sums[i], sums[i + 1], counts[i + 1] << 16 | counts[i]]
    return payload


def split_drain_payload(payload):
    sums = []
    counts = []
    for i in range(0, DRAIN_LENGTH, 3):
        sums += payload[i:i + 2]
        counts += [payload[i + 2] & 0xFFFF, payload[i + 2] >> 16]
    return sums, counts


def drain_frame(sequence, first, sums, counts):
    return Frame(FRAME_DRAIN, sequence, first, drain_payload(sums, counts))


def response_frame(sequence, header, value):
    return Frame(FRAME_RESPONSE, sequence, header, [value])


def header_ok(word0, word1):
    return word0 >> 16 == FRAME_SYNC and crc8(word_bytes([word0, word1], 32)[:7]) == word1 & 0xFF


class FrameReceiver:
    """Receiver of the readout link. It finds frames by sync and header check,
    drops those with a bad CRC-32, and drops drain frames already taken."""

    def __init__(self):
        self.pending = []
        self.frames = []
        self.skipped_words = 0
        self.crc_errors = 0
        self.repeats = 0
        self.last_drain = None

    def core_reset(self):
        """The core restarts its drain sequence at 0 after its reset."""
        self.last_drain = None

    def feed(self, word):
        self.pending.append(word)
        while self._parse():
            pass

    def feed_all(self, words):
        for word in words:
            self.feed(word)
        return self.frames

    def _parse(self):
        pending = self.pending
        if not pending:
            return False
        if pending[0] >> 16 != FRAME_SYNC:
            self._skip()
            return True
        if len(pending) < 2:
            return False
        if not header_ok(pending[0], pending[1]):
            self._skip()
            return True
        length = pending[1] >> 8 & 0xFF
        if len(pending) < length + 3:
            return False
        body = pending[:length + 2]
        if crc32(word_bytes(body, 32)) != pending[length + 2]:
            self.crc_errors += 1
            self._skip()
            return True
        del pending[:length + 3]
        frame = Frame(body[0] >> 12 & 0xF, body[0] & SEQUENCE_MASK, body[1] >> 16, body[2:])
        if frame.kind == FRAME_DRAIN:
            # Serial number arithmetic: a number not ahead of the last one taken
            # is a frame sent again after a link reset.
            if self.last_drain is not None and (self.last_drain - frame.sequence) & SEQUENCE_MASK < 2048:
                self.repeats += 1
                return True
            self.last_drain = frame.sequence
        self.frames.append(frame)
        return True

    def _skip(self):
        del self.pending[0]
        self.skipped_words += 1
