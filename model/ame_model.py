# ============================================================================
# ame_model.py : reference model and traffic of the extractor
# ============================================================================

import bisect
import copy
import struct
from dataclasses import dataclass, field as data_field

# ============================================================================
# Sizes and codes
# ============================================================================

KW_COUNT      = 8
LANES         = 4
TABLE_WORDS   = 64
OFFSET_LIMIT  = 65535
BEAT_BYTES    = 32
RECORD_BYTES  = 32
SEGMENT_BYTES = 2048
EVENTS        = 8

HINT_NONE    = 0
HINT_HTTP    = 1
HINT_TLS     = 2
HINT_DNS_UDP = 3
HINT_DNS_TCP = 4

FIELD_DNS_NAME    = 1
FIELD_TLS_NAME    = 2
FIELD_HTTP_METHOD = 3
FIELD_HTTP_TARGET = 4
FIELD_HTTP_HOST   = 5
FIELD_HTTP_STATUS = 6

EVENT_SEGMENT     = 0
EVENT_RECORD      = 1
EVENT_COUNT_MATCH = 2
EVENT_NEW_STREAM  = 3
EVENT_DNS_NAME    = 4
EVENT_TLS_NAME    = 5
EVENT_HTTP_FIELD  = 6
EVENT_BAD_START   = 7

CLASS_COUNT  = 0
CLASS_METHOD = 1
CLASS_HOST   = 2
CLASS_STATUS = 3

ROLE_SP    = 0
ROLE_CR    = 1
ROLE_LF    = 2
ROLE_COLON = 3

WORD_PATTERN   = 0
WORD_MASK      = 24
WORD_CLASSES   = 48
WORD_DELIMITER = 50

STANDARD_DELIMITERS = b" \r\n:"


# ============================================================================
# Keyword table
# ============================================================================

def table_word_mask(word):
    if word < WORD_MASK:
        return 0xFFFFFFFF if word < KW_COUNT else 0
    if word < WORD_CLASSES:
        return 0xFFFFFFFF if word - WORD_MASK < KW_COUNT else 0
    if word in (WORD_CLASSES, WORD_CLASSES + 1):
        first = 16 * (word - WORD_CLASSES)
        mask = 0
        for slot in range(16 if word == WORD_CLASSES else 8):
            if first + slot < KW_COUNT:
                mask |= 3 << (2 * slot)
        return mask
    if word == WORD_DELIMITER:
        return 0xFFFFFFFF
    return 0


class KeywordTable:

    def __init__(self, words=None):
        self.words = [0] * TABLE_WORDS
        if words is not None:
            for word, value in enumerate(words):
                self.write(word, value)

    @classmethod
    def build(cls, entries, delimiters=STANDARD_DELIMITERS):
        table = cls()
        for index, (pattern, mask, keyword_class) in enumerate(entries):
            table.set_entry(index, pattern, mask, keyword_class)
        table.write(WORD_DELIMITER, int.from_bytes(delimiters, "little"))
        return table

    def copy(self):
        return KeywordTable(self.words)

    def write(self, word, value):
        self.words[word] = value & table_word_mask(word)

    def set_entry(self, index, pattern, mask, keyword_class):
        if isinstance(pattern, str):
            pattern = pattern.encode()
        if isinstance(mask, int):
            mask = bytes([mask] * 4)
        self.write(WORD_PATTERN + index, int.from_bytes(pattern, "little"))
        self.write(WORD_MASK + index, int.from_bytes(mask, "little"))
        word = WORD_CLASSES + index // 16
        shift = 2 * (index % 16)
        value = self.words[word] & ~(3 << shift)
        self.write(word, value | (keyword_class << shift))

    def entry(self, index):
        pattern = self.words[WORD_PATTERN + index].to_bytes(4, "little")
        mask = self.words[WORD_MASK + index].to_bytes(4, "little")
        word = self.words[WORD_CLASSES + index // 16]
        keyword_class = (word >> (2 * (index % 16))) & 3
        return pattern, mask, keyword_class

    def enabled_entries(self):
        entries = []
        for index in range(KW_COUNT):
            pattern, mask, keyword_class = self.entry(index)
            if any(mask):
                entries.append((pattern, mask, keyword_class))
        return entries

    def delimiter(self, role):
        return (self.words[WORD_DELIMITER] >> (8 * role)) & 0xFF

    def roles(self, byte):
        bits = 0
        for role in range(4):
            if byte == self.delimiter(role):
                bits |= 1 << role
        return bits

    def classes_at(self, data, start):
        bits = 0
        for pattern, mask, keyword_class in self.enabled_entries():
            if all((data[start + j] ^ pattern[j]) & mask[j] == 0 for j in range(4)):
                bits |= 1 << keyword_class
        return bits


# ============================================================================
# Records
# ============================================================================

@dataclass
class Record:
    lane: int
    flow: int
    direction: int
    seq: int
    field_type: int
    chain: int
    data: bytes
    last: bool
    truncated: bool
    decided: int = data_field(default=0, compare=False)

    def header(self):
        value = self.lane & 3
        value |= (self.flow & 0xFF) << 2
        value |= (self.direction & 1) << 10
        value |= (self.seq & 0xFFFFFFFF) << 11
        value |= (self.field_type & 0xF) << 43
        value |= (self.chain & 0x3F) << 47
        value |= len(self.data) << 53
        value |= int(self.last) << 59
        value |= int(self.truncated) << 60
        return value

    def value(self):
        payload = int.from_bytes(self.data.ljust(RECORD_BYTES, b"\0"), "little")
        return self.header() | (payload << 96)

    def __str__(self):
        return (f"lane {self.lane} flow {self.flow} dir {self.direction} seq {self.seq:#x} "
                f"type {self.field_type} chain {self.chain} last {int(self.last)} "
                f"trunc {int(self.truncated)} {self.data!r}")


@dataclass
class Field:
    field_type: int
    start: int
    end: int = None
    known: int = None
    truncated: bool = False

    def chunks(self, available):
        # Chunks ready to send, and the total when the end is known
        if self.end is not None:
            total = max(0, (self.end - self.start + 32) // 32)
            ready = 0
            while ready < total and min(self.start + 32 * ready + 31, self.end) < available:
                ready += 1
            return ready, total
        ready = 0
        while (self.start + 32 * ready + 32 <= self.known
               and self.start + 32 * ready + 31 < available):
            ready += 1
        return ready, None


# ============================================================================
# Streams
# ============================================================================

class Stream:

    def __init__(self, hint, direction):
        self.hint = hint
        self.direction = direction
        self.data = bytearray()
        self.roles = []
        self.classes = []
        self.starts = []
        self.labels = []
        self.sent = {}
        self.bad = False

    def append(self, payload, seq, direction, table):
        start = len(self.data)
        self.starts.append(start)
        self.labels.append((seq, direction))
        for byte in payload:
            index = len(self.data)
            self.data.append(byte)
            self.roles.append(table.roles(byte))
            if index >= 3:
                self.classes.append(table.classes_at(self.data, index - 3))
        return start

    def label_of(self, index):
        return self.labels[bisect.bisect_right(self.starts, index) - 1]

    def has_class(self, position, keyword_class):
        return position < len(self.classes) and bool(self.classes[position] >> keyword_class & 1)

    def has_role(self, position, role):
        return 0 <= position < len(self.roles) and bool(self.roles[position] >> role & 1)

    def find_role(self, start, roles):
        # A search that passes the offset limit stops the parse.
        mask = sum(1 << role for role in roles)
        for position in range(start, len(self.roles)):
            if position > OFFSET_LIMIT:
                raise Stop
            if self.roles[position] & mask:
                return position
        return None

    def count_beats(self, start, length):
        beats = 0
        for beat_start in range(start, start + length, BEAT_BYTES):
            beat_end = min(beat_start + BEAT_BYTES, start + length)
            for last in range(beat_start, beat_end):
                if last >= 3 and self.has_class(last - 3, CLASS_COUNT):
                    beats += 1
                    break
        return beats

    def byte(self, position):
        return self.data[position]

    def word(self, position):
        return (self.data[position] << 8) | self.data[position + 1]


# ============================================================================
# Parse rules
# ============================================================================

class Stop(Exception):
    pass


def need(stream, last):
    # True when the stream holds byte last; Stop when the offset passes the limit
    if last > OFFSET_LIMIT:
        raise Stop
    return last < len(stream.data)


def walk_dns_name(stream, start, end):
    position = start
    while True:
        if position >= end:
            return Field(FIELD_DNS_NAME, start, min(position, end) - 1, truncated=True)
        if position > OFFSET_LIMIT and position != start:
            # A label that leads past the offset limit stops the walk. The name
            # is known up to that label's length byte, so the records that end
            # before it are complete and stay, and the rest is dropped.
            return Field(FIELD_DNS_NAME, start, None, known=step)
        if not need(stream, position):
            return Field(FIELD_DNS_NAME, start, None, known=position)
        length = stream.byte(position)
        if length == 0:
            return Field(FIELD_DNS_NAME, start, position)
        if length >= 64:
            return Field(FIELD_DNS_NAME, start, position, truncated=True)
        step = position
        position += length + 1


def parse_dns_udp(stream):
    length = len(stream.data)
    if length <= 12:
        return [], False
    return [walk_dns_name(stream, 12, length)], False


def parse_dns_tcp(stream):
    # Names closed before the offset limit keep their records, and a name
    # still open at the limit is dropped.
    fields = []
    message = 0
    try:
        while need(stream, message + 1):
            size = stream.word(message)
            end = message + 2 + size
            if size > 12:
                name = walk_dns_name(stream, message + 14, end)
                fields.append(name)
                if name.end is None:
                    break
            message = end
    except Stop:
        pass
    return fields, False


def parse_tls(stream):
    data = stream.data
    if (len(data) >= 1 and data[0] != 0x16) or (len(data) >= 6 and data[5] != 0x01):
        return [], True
    if not need(stream, 43):
        return [], False
    position = 44 + stream.byte(43)
    if not need(stream, position + 1):
        return [], False
    position += 2 + stream.word(position)
    if not need(stream, position):
        return [], False
    position += 1 + stream.byte(position)
    if not need(stream, position + 1):
        return [], False
    end = position + 2 + stream.word(position)
    position += 2
    while position + 4 <= end:
        if not need(stream, position + 3):
            return [], False
        extension = stream.word(position)
        size = stream.word(position + 2)
        if extension == 0:
            if not need(stream, position + 8):
                return [], False
            name_length = stream.word(position + 7)
            start = position + 9
            if name_length == 0:
                return [], False
            return [Field(FIELD_TLS_NAME, start, start + name_length - 1)], False
        position += 4 + size
    return [], False


def open_field(stream, field_type, start):
    return Field(field_type, start, None, known=len(stream.data) - 1)


def parse_http_request(stream):
    # Fields closed before the offset limit keep their records, and a field
    # still open at the limit is dropped.
    if not need(stream, 3):
        return [], False
    if not stream.has_class(0, CLASS_METHOD):
        return [], True
    fields = []
    try:
        scan_request(stream, fields)
    except Stop:
        return [field for field in fields if field.end is not None], False
    return fields, False


def scan_request(stream, fields):
    space = stream.find_role(0, [ROLE_SP])
    if space is None:
        fields.append(open_field(stream, FIELD_HTTP_METHOD, 0))
        return
    fields.append(Field(FIELD_HTTP_METHOD, 0, space - 1))

    # request target
    target = space + 1
    target_end = stream.find_role(target, [ROLE_SP, ROLE_CR])
    if target_end is None:
        fields.append(open_field(stream, FIELD_HTTP_TARGET, target))
        return
    fields.append(Field(FIELD_HTTP_TARGET, target, target_end - 1))

    # first Host header before the end of the header section
    position = target_end + 1
    while need(stream, position):
        if stream.has_role(position - 1, ROLE_LF):
            if stream.has_role(position, ROLE_CR):
                return
            if not need(stream, position + 4):
                return
            if stream.has_class(position, CLASS_HOST) and stream.has_role(position + 4, ROLE_COLON):
                value = position + 5
                while need(stream, value) and stream.has_role(value, ROLE_SP):
                    value += 1
                if not need(stream, value):
                    return
                value_end = stream.find_role(value, [ROLE_CR])
                if value_end is None:
                    fields.append(open_field(stream, FIELD_HTTP_HOST, value))
                else:
                    fields.append(Field(FIELD_HTTP_HOST, value, value_end - 1))
                return
        position += 1


def parse_http_response(stream):
    # A status whose last byte is past the offset limit is dropped.
    if not need(stream, 3):
        return [], False
    if not stream.has_class(0, CLASS_STATUS):
        return [], True
    space = stream.find_role(0, [ROLE_SP])
    if space is None or space + 3 > OFFSET_LIMIT:
        return [], False
    return [Field(FIELD_HTTP_STATUS, space + 1, space + 3)], False


def parse_stream(stream):
    try:
        if stream.hint == HINT_DNS_UDP:
            fields, bad = parse_dns_udp(stream)
        elif stream.hint == HINT_DNS_TCP:
            fields, bad = parse_dns_tcp(stream)
        elif stream.hint == HINT_TLS:
            fields, bad = parse_tls(stream)
        elif stream.hint == HINT_HTTP and stream.direction == 0:
            fields, bad = parse_http_request(stream)
        elif stream.hint == HINT_HTTP:
            fields, bad = parse_http_response(stream)
        else:
            fields, bad = [], False
    except Stop:
        fields, bad = [], False
    return [field for field in fields if field.end is None or field.end >= field.start], bad

# ============================================================================
# Burst tolerance
# ============================================================================

@dataclass(frozen=True)
class Tolerance:
    # costs and bounds of table 1 of the interface specification
    step: int = 1
    segment: int = 3
    window_load: int = 6
    window_beats: int = 2
    record_cycles: int = 2
    record_weight: int = 2
    engine_bound: int = 8
    ahead_bound: int = 4
    fifo_bound: int = 256
    dns_walkers: int = 3


TOLERANCE = Tolerance()

WALKERS = ("dns0", "dns1", "dns2", "tls")
BACKLOGS = WALKERS + ("records", "engine")
BLOCK_BACKLOGS = ("ahead", "fifo")


def backlog_bound(name, tolerance=TOLERANCE):
    # Walkers and engine records have no bound of their own, only their sum.
    if name == "engine":
        return tolerance.engine_bound
    if name == "ahead":
        return tolerance.ahead_bound
    if name == "fifo":
        return tolerance.fifo_bound
    return None


def backlog_fall(name, tolerance=TOLERANCE):
    # per core cycle
    if name in ("records", "ahead", "fifo"):
        return 1.0 / tolerance.record_cycles
    return 1.0


def engine_backlog(walkers, records, tolerance=TOLERANCE):
    return max(walkers, default=0.0) + tolerance.record_weight * records


def present(stream, first, last):
    return last < len(stream.data) and last <= OFFSET_LIMIT and first >= 0


def trace_dns_name(stream, start, end, steps):
    # True once the name has ended, False while it waits for bytes
    position = start
    while position < end:
        if not present(stream, position, position):
            return False
        steps.append((position, (position,)))
        length = stream.byte(position)
        if length == 0 or length >= 64:
            return True
        position += length + 1
    return True


def trace_tls(stream, steps):
    data = stream.data
    if (len(data) >= 1 and data[0] != 0x16) or (len(data) >= 6 and data[5] != 0x01):
        return
    if not present(stream, 43, 43):
        return
    steps.append((43, (43,)))
    position = 44 + stream.byte(43)
    if not present(stream, position, position + 1):
        return
    steps.append((position, (position, position + 1)))
    position += 2 + stream.word(position)
    if not present(stream, position, position):
        return
    steps.append((position, (position,)))
    position += 1 + stream.byte(position)
    if not present(stream, position, position + 1):
        return
    steps.append((position, (position, position + 1)))
    end = position + 2 + stream.word(position)
    position += 2
    while position + 4 <= end:
        if not present(stream, position, position + 3):
            return
        reads = tuple(range(position, position + 4))
        if stream.word(position) == 0:
            # the host name length is read in the same step
            steps.append((position, reads + (position + 7, position + 8)))
            return
        steps.append((position, reads))
        position += 4 + stream.word(position + 2)


def walk_trace(stream):
    # (first byte, bytes read) of every walk step over the bytes present
    steps = []
    if stream.hint == HINT_DNS_UDP:
        if len(stream.data) > 12:
            trace_dns_name(stream, 12, len(stream.data), steps)
    elif stream.hint == HINT_DNS_TCP:
        message = 0
        while present(stream, message, message + 1):
            steps.append((message, (message, message + 1)))
            size = stream.word(message)
            end = message + 2 + size
            if size > 12 and not trace_dns_name(stream, message + 14, end, steps):
                break
            message = end
    elif stream.hint == HINT_TLS:
        trace_tls(stream, steps)
    return [step for step in steps if all(read <= OFFSET_LIMIT for read in step[1])]


def walk_costs(stream, start, length, walker, tolerance=TOLERANCE):
    # (beat, backlog, cost) of one segment's walk, beats counted in the segment
    costs = [(0, walker, tolerance.segment)]
    entered = set()
    for first, reads in walk_trace(stream):
        if start <= first < start + length:
            costs.append(((first - start) // BEAT_BYTES, walker, tolerance.step))
        for read in reads:
            if start <= read < start + length:
                entered.add((read - start) // BEAT_BYTES)
    for beat in sorted(entered):
        if beat >= tolerance.window_beats:
            costs.append((beat, walker, tolerance.window_load))
    return costs


def record_decided(field, first, final):
    # the byte that completes a record (section 4.6)
    if not final:
        return first + RECORD_BYTES
    if field.field_type in (FIELD_HTTP_METHOD, FIELD_HTTP_TARGET, FIELD_HTTP_HOST):
        return field.end + 1
    return field.end


# ============================================================================
# Engine
# ============================================================================

@dataclass
class Segment:
    lane: int
    flow: int
    direction: int
    seq: int
    hint: int
    payload: bytes
    gap: int = 0
    hold: int = 0
    filler: int = 0
    spacing: int = 0
    beyond: bytes = b""

    # The lane driver leaves spacing idle cycles after every beat but the
    # last, and puts beyond in the last beat's lanes past tkeep, which are
    # no payload (interface specification, section 3.1).
    @property
    def length(self):
        return len(self.payload)

    @property
    def beats(self):
        return (len(self.payload) + BEAT_BYTES - 1) // BEAT_BYTES

    @property
    def cycles(self):
        return self.beats + (self.beats - 1) * self.spacing

    def beat_cycle(self, beat):
        return beat * (1 + self.spacing)


class Context:

    def __init__(self):
        self.expected = 0
        self.stream = None


class Engine:

    def __init__(self, lane, tolerance=TOLERANCE):
        self.lane = lane
        self.tolerance = tolerance
        self.contexts = {}
        self.rotation = 0
        self.costs = []

    def reset(self):
        self.contexts = {}
        self.rotation = 0

    def walker_of(self, segment):
        if segment.hint == HINT_DNS_UDP:
            walker = f"dns{self.rotation}"
            self.rotation = (self.rotation + 1) % self.tolerance.dns_walkers
            return walker
        if segment.hint == HINT_DNS_TCP:
            return f"dns{segment.flow % self.tolerance.dns_walkers}"
        if segment.hint == HINT_TLS:
            return "tls"
        return None

    def copy(self):
        return copy.deepcopy(self)

    def process(self, segment, table):
        assert 1 <= segment.length <= SEGMENT_BYTES
        events = [0] * EVENTS
        events[EVENT_SEGMENT] = 1

        # stream selection
        if segment.hint == HINT_DNS_UDP:
            stream = Stream(segment.hint, segment.direction)
        else:
            context = self.contexts.get(segment.flow)
            continues = (context is not None
                         and context.expected == segment.seq
                         and context.stream.hint == segment.hint)
            if not continues:
                if context is not None:
                    events[EVENT_NEW_STREAM] = 1
                context = Context()
                context.stream = Stream(segment.hint, segment.direction)
                self.contexts[segment.flow] = context
            context.expected = (segment.seq + segment.length) & 0xFFFFFFFF
            stream = context.stream

        start = stream.append(segment.payload, segment.seq, segment.direction, table)
        events[EVENT_COUNT_MATCH] = stream.count_beats(start, segment.length)

        # fields and records
        fields, bad = parse_stream(stream)
        if bad and not stream.bad:
            stream.bad = True
            events[EVENT_BAD_START] = 1
        records = []
        for field in sorted(fields, key=lambda item: item.start):
            key = (field.field_type, field.start)
            done = stream.sent.get(key, 0)
            ready, total = field.chunks(len(stream.data))
            for chunk in range(done, ready):
                first = field.start + 32 * chunk
                last = first + 31 if field.end is None else min(first + 31, field.end)
                seq, direction = stream.label_of(last)
                final = total is not None and chunk == total - 1
                records.append(Record(self.lane, segment.flow, direction, seq, field.field_type,
                                      chunk % 64, bytes(stream.data[first:last + 1]), final,
                                      final and field.truncated, record_decided(field, first, final)))
                if chunk == 0:
                    events[field_event(field.field_type)] += 1
            stream.sent[key] = max(done, ready)
        events[EVENT_RECORD] = len(records)

        # backlog costs, by beat of the segment
        walker = self.walker_of(segment)
        self.costs = [] if walker is None else walk_costs(stream, start, segment.length, walker, self.tolerance)
        for record in records:
            beat = min(max(record.decided - start, 0) // BEAT_BYTES, segment.beats - 1)
            self.costs += [(beat, "records", 1), (beat, "ahead", 1)]
        return records, events


def field_event(field_type):
    if field_type == FIELD_DNS_NAME:
        return EVENT_DNS_NAME
    if field_type == FIELD_TLS_NAME:
        return EVENT_TLS_NAME
    return EVENT_HTTP_FIELD


# ============================================================================
# Filler payload
# ============================================================================

def filler_bytes(seed, length):
    # 32-bit xorshift, one step a byte; the testbench holds the same generator
    state = seed & 0xFFFFFFFF
    out = bytearray()
    for _ in range(length):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        out.append(state & 0xFF)
    return bytes(out)


# ============================================================================
# Traffic
# ============================================================================

def dns_name(text):
    out = bytearray()
    for label in text.split("."):
        if label:
            out.append(len(label))
            out += label.encode()
    out.append(0)
    return bytes(out)


def dns_steps(name):
    steps = 0
    position = 0
    while position < len(name):
        steps += 1
        length = name[position]
        if length == 0 or length >= 64:
            break
        position += length + 1
    return steps


def dns_query(name, ident=0, qtype=1, extra=b""):
    header = struct.pack(">HHHHHH", ident & 0xFFFF, 0x0100, 1, 0, 0, 1 if extra else 0)
    return header + name + struct.pack(">HH", qtype, 1) + extra


def dns_tcp(messages):
    return b"".join(struct.pack(">H", len(message)) + message for message in messages)


def tls_extension(kind, body):
    return struct.pack(">HH", kind, len(body)) + body


def tls_server_name(host):
    if isinstance(host, str):
        host = host.encode()
    entry = b"\x00" + struct.pack(">H", len(host)) + host
    return tls_extension(0, struct.pack(">H", len(entry)) + entry)


def tls_client_hello(extensions, session=32, suites=8, compression=1, random_byte=0x5A):
    body = b"\x03\x03" + bytes([random_byte]) * 32
    body += bytes([session]) + bytes(range(session))
    body += struct.pack(">H", 2 * suites) + b"".join(struct.pack(">H", 0x1301 + i) for i in range(suites))
    body += bytes([compression]) + bytes(compression)
    blob = b"".join(extensions)
    body += struct.pack(">H", len(blob)) + blob
    handshake = b"\x01" + len(body).to_bytes(3, "big") + body
    return b"\x16\x03\x01" + struct.pack(">H", len(handshake)) + handshake


def tls_steps(hello):
    # walk steps of a whole ClientHello: four fixed fields and one a extension up to server_name
    position = 44 + hello[43]
    position += 2 + int.from_bytes(hello[position:position + 2], "big")
    position += 1 + hello[position]
    end = position + 2 + int.from_bytes(hello[position:position + 2], "big")
    position += 2
    steps = 4
    while position + 4 <= end:
        steps += 1
        if int.from_bytes(hello[position:position + 2], "big") == 0:
            break
        position += 4 + int.from_bytes(hello[position + 2:position + 4], "big")
    return steps


def http_request(method, target, host=None, headers=(), body=b"", host_name="Host"):
    lines = [f"{method} {target} HTTP/1.1"]
    if host is not None:
        lines.append(f"{host_name}: {host}")
    lines += list(headers)
    text = "\r\n".join(lines) + "\r\n\r\n"
    return text.encode() + body


def http_response(status, reason="OK", headers=(), body=b""):
    lines = [f"HTTP/1.1 {status} {reason}"] + list(headers)
    return ("\r\n".join(lines) + "\r\n\r\n").encode() + body


def split(data, sizes):
    # cut a stream into segments of the given sizes, the rest in one last piece
    pieces = []
    offset = 0
    for size in sizes:
        if offset >= len(data):
            break
        pieces.append((offset, data[offset:offset + size]))
        offset += size
    if offset < len(data):
        pieces.append((offset, data[offset:]))
    return pieces


def standard_table():
    return KeywordTable.build([
        ("GET ", 0xFF, CLASS_METHOD),
        ("POST", 0xFF, CLASS_METHOD),
        ("HEAD", 0xFF, CLASS_METHOD),
        ("PUT ", 0xFF, CLASS_METHOD),
        ("Host", 0xDF, CLASS_HOST),
        ("HTTP", 0xFF, CLASS_STATUS),
        ("User", 0xFF, CLASS_COUNT),
        ("adm\0", bytes([0xFF, 0xFF, 0xFF, 0x00]), CLASS_COUNT),
        ("DELE", 0xFF, CLASS_METHOD),
    ])


def sweep_table():
    """The standard table without its last entries, so that entry 7 is free."""
    return KeywordTable.build([
        ("GET ", 0xFF, CLASS_METHOD),
        ("POST", 0xFF, CLASS_METHOD),
        ("HEAD", 0xFF, CLASS_METHOD),
        ("PUT ", 0xFF, CLASS_METHOD),
        ("Host", 0xDF, CLASS_HOST),
        ("HTTP", 0xFF, CLASS_STATUS),
        ("User", 0xFF, CLASS_COUNT),
    ])
