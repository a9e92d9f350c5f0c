import random
import zlib
from collections import namedtuple


# FIELD

FIELD_POLYNOMIAL = 0x11D

EXP = [0] * 510
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    EXP[_power + 255] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL

# Flat product table, indexed by (a << 8) | b, because the slice sweeps are pure Python.
MUL = [0] * 65536
for _a in range(1, 256):
    for _b in range(1, 256):
        MUL[(_a << 8) | _b] = EXP[LOG[_a] + LOG[_b]]


def gf_mul(a, b):
    return MUL[(a << 8) | b]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(256)")
    return EXP[(255 - LOG[a]) % 255]


def gf_pow(a, exponent):
    if exponent == 0:
        return 1
    if a == 0:
        return 0
    return EXP[(LOG[a] * exponent) % 255]


# CODE

TRACKS = 32
DATA_TRACKS = 26
PARITY_TRACKS = 6
MAX_ERASURES = 6
COLUMNS = 512
HEADS = 4
HEAD_TRACKS = 8
BLOCKS = 8
BLOCK_BYTES = 64
PACKET_BEATS = 18
SLICE_IDS = 16
LANES = 3

LOCATORS = [EXP[TRACKS - 1 - track] for track in range(TRACKS)]
POWERS = [[gf_pow(LOCATORS[track], j) for track in range(TRACKS)] for j in range(PARITY_TRACKS)]


def _generator_polynomial():
    polynomial = [1]
    for j in range(PARITY_TRACKS):
        root = EXP[j]
        product = polynomial + [0]
        for i, coefficient in enumerate(polynomial):
            product[i + 1] ^= gf_mul(coefficient, root)
        polynomial = product
    return polynomial


GENERATOR = _generator_polynomial()


def syndromes(column, count=PARITY_TRACKS):
    result = []
    for j in range(count):
        row = POWERS[j]
        total = 0
        for track in range(TRACKS):
            total ^= MUL[(row[track] << 8) | column[track]]
        result.append(total)
    return result


def encode(data):
    if len(data) != DATA_TRACKS:
        raise ValueError("a codeword carries 26 data bytes")
    remainder = [0] * PARITY_TRACKS
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY_TRACKS):
                remainder[i] ^= gf_mul(feedback, GENERATOR[i + 1])
    return list(data) + remainder


# SOLVER

def invert(matrix):
    """Gauss-Jordan on the matrix augmented with the identity, as the solver does it."""
    size = len(matrix)
    rows = [list(matrix[r]) + [1 if c == r else 0 for c in range(size)] for r in range(size)]
    for column in range(size):
        pivot = next((r for r in range(column, size) if rows[r][column]), None)
        if pivot is None:
            raise ZeroDivisionError("singular erasure matrix")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf_inv(rows[column][column])
        rows[column] = [gf_mul(scale, x) for x in rows[column]]
        for r in range(size):
            factor = rows[r][column]
            if r != column and factor:
                rows[r] = [x ^ gf_mul(factor, y) for x, y in zip(rows[r], rows[column])]
    return [row[size:] for row in rows]


def erasure_matrix(erased):
    return [[gf_pow(LOCATORS[track], j) for track in erased] for j in range(len(erased))]


def lane_coefficients(erased):
    """Rows of the inverse erasure matrix for the erased data tracks, keyed by track."""
    erased = sorted(erased)
    if not erased or len(erased) > MAX_ERASURES:
        return {}
    inverse = invert(erasure_matrix(erased))
    return {track: inverse[i] for i, track in enumerate(erased) if track < DATA_TRACKS}


def passes(erased, lanes):
    erased = list(erased)
    if len(erased) > MAX_ERASURES:
        return 1
    data_erasures = sum(1 for track in erased if track < DATA_TRACKS)
    return 2 if data_erasures > lanes else 1


def decode_column(column, erased, coefficients=None):
    """Corrects one stored column; returns the 32 bytes and the fail flag."""
    erased = sorted(erased)
    count = len(erased)
    if count > MAX_ERASURES:
        return list(column), True
    if count == 0:
        return list(column), False
    if coefficients is None:
        coefficients = lane_coefficients(erased)
    values = syndromes(column, count)
    result = list(column)
    for track, row in coefficients.items():
        value = 0
        for j in range(count):
            value ^= MUL[(row[j] << 8) | values[j]]
        result[track] ^= value
    return result, False


# HEAD PACKETS

Beat = namedtuple("Beat", "word last")
Copy = namedtuple("Copy", "slice_id track block corrected flagged data")


def header_word(slice_id, track, block, corrected, flagged, reserved=0):
    return ((slice_id & 0xF)
            | (track & 0x7) << 4
            | (block & 0x7) << 7
            | (corrected & 0x3F) << 10
            | int(bool(flagged)) << 16
            | (reserved & 0x7FFF) << 17)


def packet_crc(header, data):
    return zlib.crc32(header.to_bytes(4, "little") + bytes(data)) & 0xFFFFFFFF


def build_packet(slice_id, track, block, corrected, flagged, data, reserved=0):
    if len(data) != BLOCK_BYTES:
        raise ValueError("a block holds 64 bytes")
    header = header_word(slice_id, track, block, corrected, flagged, reserved)
    beats = [Beat(header, False)]
    for i in range(16):
        beats.append(Beat(int.from_bytes(bytes(data[4 * i:4 * i + 4]), "little"), False))
    beats.append(Beat(packet_crc(header, data), True))
    return beats


def split_packets(beats):
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            packets.append(current)
            current = []
    if current:
        raise ValueError("a head stream ends inside a packet")
    return packets


def parse_packet(beats):
    """Returns (Copy, None) for a packet that is taken by the slice rules, else (None, reason)."""
    if len(beats) != PACKET_BEATS:
        return None, "length"
    header = beats[0].word
    data = b"".join(beat.word.to_bytes(4, "little") for beat in beats[1:17])
    if packet_crc(header, data) != beats[17].word:
        return None, "crc"
    copy = Copy(slice_id=header & 0xF,
                track=(header >> 4) & 0x7,
                block=(header >> 7) & 0x7,
                corrected=(header >> 10) & 0x3F,
                flagged=bool((header >> 16) & 1),
                data=data)
    return copy, None


# COPIES AND SLICES

def replaces(new, kept):
    if kept is None:
        return True
    if new.flagged:
        return False
    if kept.flagged:
        return True
    return new.corrected < kept.corrected


class Blocked(Exception):
    pass


class ModelError(Exception):
    pass


class SliceBuffer:
    def __init__(self, number):
        self.number = number                 # slices counted from reset, id = number mod 16
        self.state = "open"                  # open, sealed, closed
        self.kept = {}                       # (track, block) -> Copy

    def merge(self, copy):
        key = (copy.track, copy.block)
        if replaces(copy, self.kept.get(key)):
            self.kept[key] = copy
            return "written"
        return "kept"

    def erasures(self):
        bits = 0
        for track in range(HEAD_TRACKS):
            for block in range(BLOCKS):
                copy = self.kept.get((track, block))
                if copy is None or copy.flagged:
                    bits |= 1 << track
                    break
        return bits


class HeadChannel:
    def __init__(self):
        self.newest = -1                     # slice 15 of the epoch before reset
        self.buffers = []                    # held slices, oldest first, at most two
        self.accepted = -1                   # newest DECODE accepted

    def find(self, number):
        for buffer in self.buffers:
            if buffer.number == number:
                return buffer
        return None

    def _target(self, copy):
        distance = (copy.slice_id - self.newest) % SLICE_IDS
        if distance >= 8:
            return None, "stale"
        return self.newest + distance, None

    def header_stale(self, parsed):
        """Class of a packet at its header beat, kept to its CRC beat, since a close can move the newest id
        in between and an old id judged late would look ahead."""
        copy, reason = parsed
        if copy is None:
            return False
        return self._target(copy)[0] is None

    def would_progress(self, parsed, stale=False, accepted=None):
        copy, reason = parsed
        if copy is None or stale:
            return True
        if accepted is None:
            accepted = self.accepted
        number, _ = self._target(copy)
        if number is None or number <= self.newest or number <= accepted:
            return True
        return len(self.buffers) < 2

    def _advance(self, number):
        while self.newest < number:
            if len(self.buffers) == 2:
                raise Blocked()
            current = self.find(self.newest)
            if current is not None and current.state == "open":
                current.state = "sealed"
            self.newest += 1
            opened = SliceBuffer(self.newest)
            if self.newest < number:
                opened.state = "sealed"
            self.buffers.append(opened)

    def receive(self, parsed, stale=False, accepted=None):
        """Takes one packet; raises Blocked when it needs a third slice (state may have advanced).

        `accepted` is the newest DECODE accepted when the header beat came. A copy whose header came before
        its slice's DECODE is judged by the slice rules, since the close waits for it."""
        copy, reason = parsed
        if copy is None:
            return reason
        if stale:
            return "stale"
        if accepted is None:
            accepted = self.accepted
        number, reason = self._target(copy)
        if number is None:
            return reason
        if number == self.newest:
            buffer = self.find(number)
            if buffer is None or buffer.state != "open" or number <= accepted:
                return "closed"
            return buffer.merge(copy)
        if number <= accepted:
            return "decoded"
        self._advance(number)
        return self.find(number).merge(copy)

    def accept_decode(self, number):
        self.accepted = max(self.accepted, number)

    def close(self, number):
        if number > self.newest:
            self._advance(number)
        buffer = self.find(number)
        if buffer is None:
            raise ModelError(f"close of slice {number}, which this head no longer holds")
        if buffer.state == "closed":
            raise ModelError(f"second close of slice {number}")
        buffer.state = "closed"
        return buffer

    def release(self, number):
        buffer = self.find(number)
        if buffer is None or buffer.state != "closed":
            raise ModelError(f"release of slice {number}, which is not closed")
        self.buffers.remove(buffer)


# COMMANDS

OPCODE_CONFIG = 0x1
OPCODE_DECODE = 0x2
OPCODE_MASK = 0x4


def command_word(opcode, length=0, operands=0):
    return (opcode & 0xF) << 28 | (length & 0xF) << 24 | (operands & 0xFFFFFF)


class CommandParser:
    def __init__(self, lanes=LANES):
        self.lanes_limit = lanes
        self.lanes = lanes
        self.expected = 0
        self.payload = 0
        self.mask = 0                        # forced tracks, bit t for track t

    def at_header(self):
        return self.payload == 0

    def beat(self, word):
        """Returns ('payload',), ('unknown',), ('malformed',), ('range',), ('wrong',),
        ('config', lanes), ('mask', head, tracks) or ('decode', number, lanes)."""
        if self.payload:
            self.payload -= 1
            return ("payload",)
        opcode = (word >> 28) & 0xF
        length = (word >> 24) & 0xF
        self.payload = length
        if opcode not in (OPCODE_CONFIG, OPCODE_DECODE, OPCODE_MASK):
            return ("unknown",)
        if length:
            return ("malformed",)
        if opcode == OPCODE_MASK:
            head = (word >> 8) & 0x3
            tracks = word & 0xFF
            shift = HEAD_TRACKS * head
            self.mask = self.mask & ~(0xFF << shift) | tracks << shift
            return ("mask", head, tracks)
        if opcode == OPCODE_CONFIG:
            lanes = word & 0x7
            if 3 <= lanes <= self.lanes_limit:
                self.lanes = lanes
                return ("config", lanes)
            return ("range",)
        if (word & 0xF) != self.expected % SLICE_IDS:
            return ("wrong",)
        number = self.expected
        self.expected += 1
        return ("decode", number, self.lanes)


# DECODING

Codeword = namedtuple("Codeword", "data last fail mask")

# The erasure map is the OR of the heads' map and the forced tracks that the slice's DECODE took
DecodedSlice = namedtuple("DecodedSlice", "number lanes flags erasure_map tracks forced", defaults=(0,))

FULL_MASK = (1 << DATA_TRACKS) - 1


def slice_codewords(decoded):
    erased = [track for track in range(TRACKS) if (decoded.erasure_map >> track) & 1]
    fail = len(erased) > MAX_ERASURES
    coefficients = lane_coefficients(erased)
    mask = FULL_MASK
    if fail:
        for track in erased:
            if track < DATA_TRACKS:
                mask &= ~(1 << track)
    codewords = []
    for column_index in range(COLUMNS):
        column = [decoded.tracks[track][column_index] for track in range(TRACKS)]
        corrected, fail = decode_column(column, erased, coefficients)
        data = bytes(corrected[track] if (mask >> track) & 1 else 0 for track in range(DATA_TRACKS))
        codewords.append(Codeword(data, column_index == COLUMNS - 1, fail, mask))
    return codewords


def slice_tracks(head_buffers, filler=None):
    """Stored bytes of the 32 tracks; a block with no kept copy holds filler bytes (undefined memory)."""
    tracks = []
    for head, buffer in enumerate(head_buffers):
        for track in range(HEAD_TRACKS):
            stored = bytearray()
            for block in range(BLOCKS):
                copy = buffer.kept.get((track, block))
                if copy is not None:
                    stored += copy.data
                elif filler is not None:
                    stored += bytes(filler.getrandbits(8) for _ in range(BLOCK_BYTES))
                else:
                    stored += bytes(BLOCK_BYTES)
            tracks.append(bytes(stored))
    return tracks


def slice_signature(decoded):
    """What the ports can show of a slice: the map, and the stored bytes of the tracks that are not erased."""
    kept = tuple(decoded.tracks[track] for track in range(DATA_TRACKS)
                 if not (decoded.erasure_map >> track) & 1)
    return decoded.number, decoded.erasure_map, kept


# PORT-LEVEL RUN

Command = namedtuple("Command", "word flags thresholds")
NO_THRESHOLD = (0, 0, 0, 0)

LATENCY_PROBE = 0x1
CLOSE_PROBE = 0x2
SLICE_PROBE = 0x4
TWO_PASS_PROBE = 0x8
IDLE_WAIT = 0x10                           # offered only on an idle decoder, and not timed
BACK_TO_BACK = 0x20                        # taken in the cycle after the beat before it
FORCED_PROBE = 0x40                        # probe of a slice with forced tracks
AFTER_PROBE = 0x80                         # taken a set number of cycles after the last latency probe
PAUSE_PROBES = LATENCY_PROBE | FORCED_PROBE  # heads pause at the end of the slice until it closes
COUNT_SHIFT = 8                            # flags 15:8, the cycles of AFTER_PROBE or a probe's erased tracks


class Deadlock(Exception):
    pass


def run_case(head_streams, commands, policy="commands", seed=0, filler=None):
    """Plays the streams against the port rules in one legal order and returns the decoded slices.

    The policy picks among the transfers that the rules allow: "commands" takes commands and closes as early
    as possible, "heads" takes head packets first, "random" picks at random. Every order the bench can
    produce lies between these, so the decoded slices must not depend on the policy."""
    chooser = random.Random(seed)
    packets = [split_packets(stream) for stream in head_streams]
    parsed = [[parse_packet(packet) for packet in head_packets] for head_packets in packets]
    ends = []
    for head_packets in packets:
        total = 0
        head_ends = [0]
        for packet in head_packets:
            total += len(packet)
            head_ends.append(total)
        ends.append(head_ends)

    pauses = [command.thresholds for command in commands if command.flags & PAUSE_PROBES]
    pause_index = 0
    for command in commands:
        for head in range(HEADS):
            threshold = command.thresholds[head]
            if threshold > ends[head][-1]:
                raise ModelError(f"threshold {threshold} of head {head} lies beyond its stream")
            if command.flags & PAUSE_PROBES and threshold not in ends[head]:
                raise ModelError(f"pause {threshold} of head {head} is not a packet boundary")

    heads = [HeadChannel() for _ in range(HEADS)]
    position = [0] * HEADS
    # A packet of two beats or more is taken in two steps, its header and then the rest, so that commands
    # and closes can fall in between. None means that no header is held, else the header's stale class and
    # the newest DECODE accepted at the header.
    header_class = [None] * HEADS
    parser = CommandParser()
    command_index = 0
    place = None                           # taken DECODE waiting for the decoder, with its mask
    active = None                          # slice in decode
    closes_pending = set()
    closed_buffers = {}
    probe_number = None
    decoded = []

    def beats_accepted(head):
        if header_class[head] is not None:
            return ends[head][position[head] + 1] - 1
        return ends[head][position[head]]

    def pause():
        return pauses[pause_index] if pause_index < len(pauses) else None

    def head_enabled(head):
        if position[head] >= len(packets[head]):
            return False
        if pause() is not None and beats_accepted(head) >= pause()[head]:
            return False
        if header_class[head] is None:
            return True
        return heads[head].would_progress(parsed[head][position[head]], *header_class[head])

    def close_enabled(head):
        # A close waits for a packet of its slice whose header came before the slice's DECODE
        if header_class[head] is None:
            return True
        stale, accepted = header_class[head]
        copy, _ = parsed[head][position[head]]
        if copy is None or stale:
            return True
        number, _ = heads[head]._target(copy)
        return number != active[0] or accepted >= active[0]

    def heads_quiet():
        for head in range(HEADS):
            if position[head] < len(packets[head]) and beats_accepted(head) < pause()[head]:
                return False
        return True

    def decoder_idle():
        return place is None and active is None

    def command_enabled():
        if command_index >= len(commands):
            return False
        command = commands[command_index]
        if parser.at_header() and place is not None:
            return False
        for head in range(HEADS):
            if beats_accepted(head) < command.thresholds[head]:
                return False
        if command.flags & PAUSE_PROBES and not (decoder_idle() and heads_quiet()):
            return False
        if command.flags & (SLICE_PROBE | TWO_PASS_PROBE | IDLE_WAIT) and not decoder_idle():
            return False
        return True

    while True:
        actions = []
        if active is not None and not closes_pending:
            actions.append(("finish", None))
        if place is not None and active is None:
            actions.append(("start", None))
        for head in sorted(closes_pending):
            if close_enabled(head):
                actions.append(("close", head))
        if command_enabled():
            actions.append(("command", None))
        # Heads run in step, as on the bench; in the commands order a head that is past the next command's
        # threshold waits for the others, so that the command comes as early as it can.
        ready_heads = [head for head in range(HEADS) if head_enabled(head)]
        if command_index < len(commands):
            thresholds = commands[command_index].thresholds
        else:
            thresholds = NO_THRESHOLD
        if policy == "commands":
            ready_heads.sort(key=lambda head: (beats_accepted(head) >= thresholds[head], beats_accepted(head)))
        else:
            ready_heads.sort(key=beats_accepted)
        head_actions = [("head", head) for head in ready_heads]
        if policy == "heads":
            actions = head_actions + actions
        else:
            actions = actions + head_actions
        if not actions:
            break
        kind, head = chooser.choice(actions) if policy == "random" else actions[0]

        if kind == "head":
            current = parsed[head][position[head]]
            if header_class[head] is None and len(packets[head][position[head]]) > 1:
                header_class[head] = (heads[head].header_stale(current), heads[head].accepted)
            else:
                try:
                    heads[head].receive(current, *(header_class[head] or (False, None)))
                    position[head] += 1
                    header_class[head] = None
                except Blocked:
                    pass
        elif kind == "command":
            command = commands[command_index]
            event = parser.beat(command.word)
            if event[0] == "decode":
                place = (event[1], event[2], command.flags, parser.mask)
                for channel in heads:
                    channel.accept_decode(event[1])
                if command.flags & PAUSE_PROBES:
                    probe_number = event[1]
            command_index += 1
        elif kind == "start":
            active = place
            place = None
            closes_pending = set(range(HEADS))
            closed_buffers = {}
        elif kind == "close":
            closed_buffers[head] = heads[head].close(active[0])
            closes_pending.discard(head)
            if not closes_pending and active[0] == probe_number:
                pause_index += 1
                probe_number = None
        elif kind == "finish":
            number, lanes, flags, forced = active
            buffers = [closed_buffers[h] for h in range(HEADS)]
            erasure_map = forced
            for h, buffer in enumerate(buffers):
                erasure_map |= buffer.erasures() << (HEAD_TRACKS * h)
            decoded.append(DecodedSlice(number, lanes, flags, erasure_map, slice_tracks(buffers, filler), forced))
            for channel in heads:
                channel.release(number)
            active = None

    done = (all(position[h] == len(packets[h]) for h in range(HEADS))
            and command_index == len(commands) and place is None and active is None)
    if not done:
        raise Deadlock(f"stuck with heads at packets {position}, command line {command_index} of {len(commands)}, "
                       f"decode place {place}, active {active}")
    return decoded
