#!/usr/bin/env python3
"""Reference model of the edec entropy decoder, with a stream encoder for the test cases."""

import argparse
import sys

NUM_CONTEXTS = 128
SYMBOL_CAPACITY = 1024
HISTORY_LIMIT = 1024
CODE_SPACE = 32768
MAX_CODE_LENGTH = 15

END_CONTEXT = 254
STATUS_CONTEXT = 255

TYPE_CONFIG = 1
TYPE_TABLE = 2
TYPE_GROUP = 3

TABLE_ERROR = 1
DISTANCE_ERROR = 2
UNDERRUN = 3
VALUE_OVERFLOW = 4
BAD_PACKET = 5
GROUP_REFUSED = 6

INCOMPLETE = 1
CAPACITY = 2
TRUNCATED = 3
FIELD = 4

CODE_LENGTH_ORDER = [1, 2, 3, 4, 0, 5, 17, 6, 16, 7, 8, 9, 10, 11, 12, 13, 14, 15]
DEFAULT_PREVIOUS_LENGTH = 8


def status_word(code, lane=0, cluster=0, detail=0):
    return code | lane << 8 | cluster << 10 | detail << 16


def token_word(stream, context, value):
    return stream << 40 | context << 32 | value


# Decoder

class Underrun(Exception):
    pass


class Overflow(Exception):
    pass


class TableError(Exception):
    def __init__(self, cluster, reason):
        super().__init__(cluster, reason)
        self.cluster = cluster
        self.reason = reason


class BitReader:
    def __init__(self, words):
        self.data = 0
        for index, word in enumerate(words):
            self.data |= (word & (2**64 - 1)) << (64 * index)
        self.size = 64 * len(words)
        self.position = 0

    def read(self, count):
        if self.position + count > self.size:
            raise Underrun()
        value = (self.data >> self.position) & ((1 << count) - 1)
        self.position += count
        return value


class PrefixCode:
    """Canonical code from per-symbol lengths, read first bit first."""

    def __init__(self, lengths):
        used = sorted((length, symbol) for symbol, length in lengths.items() if length > 0)
        self.single = None
        self.words = {}
        if not used:
            self.single = next(iter(lengths))
            return
        code = 0
        previous = used[0][0]
        for length, symbol in used:
            code <<= length - previous
            previous = length
            self.words[(length, code)] = symbol
            code += 1

    @classmethod
    def one(cls, symbol):
        return cls({symbol: 0})

    def read(self, reader):
        if self.single is not None:
            return self.single
        code = 0
        for length in range(1, MAX_CODE_LENGTH + 1):
            code = code << 1 | reader.read(1)
            symbol = self.words.get((length, code))
            if symbol is not None:
                return symbol
        raise AssertionError("no code word of 15 bits or less")


class Hybrid:
    def __init__(self, split, msb, lsb):
        self.split = split
        self.msb = msb
        self.lsb = lsb

    @classmethod
    def read(cls, reader):
        split = reader.read(4)
        msb = reader.read(3)
        lsb = reader.read(3)
        return cls(split, msb, lsb)

    def valid(self):
        return self.msb + self.lsb <= self.split

    def value(self, token, reader):
        s, m, l = self.split, self.msb, self.lsb
        if token < 1 << s:
            return token
        n = s - (m + l) + ((token - (1 << s)) >> (m + l))
        if m + 1 + n + l > 32:
            raise Overflow()
        low = token & ((1 << l) - 1)
        high = 1 << m | ((token >> l) & ((1 << m) - 1))
        extra = reader.read(n)
        return (((high << n) | extra) << l) | low


class Cluster:
    def __init__(self, hybrid, code, coded):
        self.hybrid = hybrid
        self.code = code
        self.coded = coded


class Tables:
    def __init__(self):
        self.context_last = 0
        self.context_map = []
        self.lz77 = False
        self.min_symbol = 0
        self.min_length = 0
        self.length_hybrid = None
        self.distance_cluster = 0
        self.clusters = []


def read_code_length_length(reader):
    if reader.read(1) == 0:
        return 3 if reader.read(1) else 0
    if reader.read(1) == 0:
        return 4
    if reader.read(1) == 0:
        return 2
    return 5 if reader.read(1) else 1


def read_simple_code(reader, size, cluster):
    symbol_bits = (size - 1).bit_length()
    count = reader.read(2) + 1
    symbols = []
    for _ in range(count):
        symbol = reader.read(symbol_bits)
        if symbol >= size:
            raise TableError(cluster, FIELD)
        if symbol in symbols:
            raise TableError(cluster, INCOMPLETE)
        symbols.append(symbol)
    if count == 1:
        shape = [0]
    elif count == 2:
        shape = [1, 1]
    elif count == 3:
        shape = [1, 2, 2]
    elif reader.read(1) == 0:
        shape = [2, 2, 2, 2]
    else:
        shape = [1, 2, 3, 3]
    return dict(zip(symbols, shape))


def read_complex_code(reader, size, skip, cluster):
    # code-length code
    lengths = {}
    space = 32
    used = 0
    for symbol in CODE_LENGTH_ORDER[skip:]:
        length = read_code_length_length(reader)
        lengths[symbol] = length
        if length:
            space -= 32 >> length
            used += 1
            if space <= 0:
                break
    if not (used == 1 or space == 0):
        raise TableError(cluster, INCOMPLETE)
    if used == 1:
        length_code = PrefixCode.one(next(symbol for symbol, length in lengths.items() if length))
    else:
        length_code = PrefixCode(lengths)

    # symbol lengths
    result = {}
    symbol = 0
    space = CODE_SPACE
    previous = DEFAULT_PREVIOUS_LENGTH
    repeat = 0
    repeat_length = 0
    while symbol < size and space > 0:
        code = length_code.read(reader)
        if code < 16:
            repeat = 0
            if code:
                result[symbol] = code
                previous = code
                space -= CODE_SPACE >> code
            symbol += 1
            continue
        extra_bits = 2 if code == 16 else 3
        new_length = previous if code == 16 else 0
        if repeat_length != new_length:
            repeat = 0
            repeat_length = new_length
        old_repeat = repeat
        if repeat > 0:
            repeat = (repeat - 2) << extra_bits
        repeat += reader.read(extra_bits) + 3
        delta = repeat - old_repeat
        if symbol + delta > size:
            raise TableError(cluster, FIELD)
        if new_length:
            for index in range(symbol, symbol + delta):
                result[index] = new_length
            space -= delta * (CODE_SPACE >> new_length)
        symbol += delta
    if space != 0:
        raise TableError(cluster, INCOMPLETE)
    return result


def read_cluster(reader, index):
    hybrid = Hybrid.read(reader)
    if not hybrid.valid():
        raise TableError(index, FIELD)
    if reader.read(1) == 0:
        return Cluster(hybrid, PrefixCode.one(0), 1)
    size_bits = reader.read(4)
    size = 1 + (1 << size_bits) + reader.read(size_bits)
    skip = reader.read(2)
    if skip == 1:
        lengths = read_simple_code(reader, size, index)
    else:
        lengths = read_complex_code(reader, size, skip, index)
    return Cluster(hybrid, PrefixCode(lengths), max(1, sum(1 for length in lengths.values() if length)))


def parse_table(words, num_contexts=NUM_CONTEXTS):
    """Tables from a table packet's payload, or TableError(cluster, reason)."""
    reader = BitReader(words)
    tables = Tables()
    cluster = 0
    try:
        num_clusters = reader.read(6) + 1
        tables.context_last = reader.read(8)
        if tables.context_last >= num_contexts:
            raise TableError(0, FIELD)
        for _ in range(tables.context_last + 1):
            entry = reader.read(6)
            if entry >= num_clusters:
                raise TableError(0, FIELD)
            tables.context_map.append(entry)

        tables.lz77 = reader.read(1) == 1
        if tables.lz77:
            tables.min_symbol = reader.read(16)
            tables.min_length = reader.read(8)
            tables.length_hybrid = Hybrid.read(reader)
            if not tables.length_hybrid.valid():
                raise TableError(0, FIELD)
            tables.distance_cluster = reader.read(6)
            if tables.distance_cluster >= num_clusters:
                raise TableError(0, FIELD)

        coded = 0
        for cluster in range(num_clusters):
            entry = read_cluster(reader, cluster)
            coded += entry.coded
            if coded > SYMBOL_CAPACITY:
                raise TableError(cluster, CAPACITY)
            tables.clusters.append(entry)
    except Underrun:
        raise TableError(cluster, TRUNCATED) from None
    return tables


def decode_group(tables, distance_limit, start_context, value_count, words):
    """Values as (context, value) pairs, and the status code that stopped the group or 0."""
    reader = BitReader(words)
    limit = min(distance_limit, HISTORY_LIMIT)
    sent = []
    context = min(start_context, tables.context_last)
    while len(sent) < value_count:
        cluster = tables.clusters[tables.context_map[context]]
        try:
            symbol = cluster.code.read(reader)
            if tables.lz77 and symbol >= tables.min_symbol:
                length = tables.length_hybrid.value(symbol - tables.min_symbol, reader) + tables.min_length
                distance_entry = tables.clusters[tables.distance_cluster]
                distance_symbol = distance_entry.code.read(reader)
                distance = distance_entry.hybrid.value(distance_symbol, reader) + 1
                if distance > limit or distance > len(sent):
                    return sent, DISTANCE_ERROR
                for _ in range(length):
                    if len(sent) == value_count:
                        break
                    sent.append((context, sent[-distance][1]))
            else:
                sent.append((context, cluster.hybrid.value(symbol, reader)))
        except Underrun:
            return sent, UNDERRUN
        except Overflow:
            return sent, VALUE_OVERFLOW
        if sent:
            context = min(sent[-1][1], tables.context_last)
    return sent, 0


class Model:
    """Packet stream in, the block's tokens out (stream, context, value)."""

    def __init__(self, num_contexts=NUM_CONTEXTS):
        self.num_contexts = num_contexts
        self.lane_enable = 0
        self.distance_limit = 1024
        self.error_mask = 0
        self.tables = None
        self.open = [None] * 4
        self.tokens = []

    def status(self, code, lane=0, cluster=0, detail=0):
        if self.error_mask >> (code - 1) & 1:
            return
        self.tokens.append((0, STATUS_CONTEXT, status_word(code, lane, cluster, detail)))

    def barrier(self, kind):
        for lane, group in enumerate(self.open):
            if group is not None:
                raise ValueError(f"{kind} packet while lane {lane} has an open group")

    def configure(self, header):
        self.barrier("configuration")
        self.lane_enable = header >> 20 & 0xF
        self.distance_limit = header >> 24 & 0x7FF
        self.error_mask = header >> 40 & 0xFF

    def build(self, payload):
        self.barrier("table")
        try:
            self.tables = parse_table(payload, self.num_contexts)
        except TableError as error:
            self.tables = None
            self.status(TABLE_ERROR, cluster=error.cluster, detail=error.reason)

    def group_data(self, header, payload):
        lane = header >> 4 & 3
        first = header >> 6 & 1
        last = header >> 7 & 1
        if not 1 <= len(payload) <= 4:
            self.status(BAD_PACKET, detail=TYPE_GROUP)
            return
        refused = not (self.lane_enable >> lane & 1) or self.tables is None
        refused = refused or (first and self.open[lane] is not None)
        refused = refused or (not first and self.open[lane] is None)
        if refused:
            self.status(GROUP_REFUSED, lane=lane)
            return
        if first:
            self.open[lane] = (header >> 20 & 0xFF, header >> 32, [])
        self.open[lane][2].extend(payload)
        if last:
            start_context, value_count, words = self.open[lane]
            self.open[lane] = None
            self.finish(lane, start_context, value_count, words)

    def finish(self, lane, start_context, value_count, words):
        sent, error = decode_group(self.tables, self.distance_limit, start_context, value_count, words)
        for context, value in sent:
            self.tokens.append((lane, context, value))
        if error:
            self.status(error, lane=lane)
        self.tokens.append((lane, END_CONTEXT, (1 << 31 if error else 0) | len(sent)))

    def run(self, words):
        index = 0
        while index < len(words):
            header = words[index]
            kind = header & 0xF
            length = header >> 8 & 0xFFF
            payload = words[index + 1:index + 1 + length]
            if len(payload) < length:
                raise ValueError(f"packet at word {index} runs past the end of the stream")
            index += 1 + length
            if kind == TYPE_CONFIG:
                self.configure(header)
            elif kind == TYPE_TABLE:
                self.build(payload)
            elif kind == TYPE_GROUP:
                self.group_data(header, payload)
            else:
                self.status(BAD_PACKET, detail=kind)
        for lane, group in enumerate(self.open):
            if group is not None:
                raise ValueError(f"stream ends with lane {lane}'s group open")
        return self.tokens


# Case files

def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    lines = [line for line in lines if line and not line.startswith("//")]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:]]
    if len(words) != count:
        raise ValueError(f"{path}: count {count} but {len(words)} words")
    return words


def hex_lines(words):
    return [f"{len(words):016x}"] + [f"{word:016x}" for word in words]


def expected_words(tokens):
    return [token_word(*token) for token in tokens]


def describe(token):
    stream, context, value = token
    if context == STATUS_CONTEXT:
        code = value & 0xFF
        return (f"{stream} status code {code} lane {value >> 8 & 3} "
                f"cluster {value >> 10 & 63} detail {value >> 16 & 15}")
    if context == END_CONTEXT:
        return f"{stream} end {'error ' if value >> 31 else ''}sent {value & 0x7FFFFFFF}"
    return f"{stream} {context} {value}"


# Encoder

class BitWriter:
    def __init__(self):
        self.data = 0
        self.position = 0

    def put(self, value, count):
        assert 0 <= value < 1 << count or count == 0 and value == 0
        self.data |= value << self.position
        self.position += count

    def put_code(self, code, length):
        for index in range(length - 1, -1, -1):
            self.put(code >> index & 1, 1)

    def words(self):
        count = (self.position + 63) // 64
        return [(self.data >> (64 * index)) & (2**64 - 1) for index in range(count)]


def huffman_lengths(counts, limit):
    """Optimal code lengths of at most limit bits (package-merge), complete for two or more symbols."""
    symbols = sorted(symbol for symbol, count in counts.items() if count > 0)
    if len(symbols) == 1:
        return {symbols[0]: 1}
    assert len(symbols) <= 1 << limit
    leaves = sorted(((counts[symbol], (symbol,)) for symbol in symbols), key=lambda item: item[0])
    items = leaves
    for _ in range(limit - 1):
        packages = [(items[index][0] + items[index + 1][0], items[index][1] + items[index + 1][1])
                    for index in range(0, len(items) - 1, 2)]
        items = sorted(leaves + packages, key=lambda item: item[0])
    lengths = dict.fromkeys(symbols, 0)
    for _, members in items[:2 * len(symbols) - 2]:
        for symbol in members:
            lengths[symbol] += 1
    return lengths


def canonical_codes(lengths):
    """Code words as in the DEFLATE compressed data format, section 3.2.2: {symbol: (code, length)}."""
    counts = [0] * (MAX_CODE_LENGTH + 2)
    for length in lengths.values():
        if length:
            counts[length] += 1
    next_code = [0] * (MAX_CODE_LENGTH + 2)
    code = 0
    for length in range(1, MAX_CODE_LENGTH + 2):
        code = (code + counts[length - 1]) << 1
        next_code[length] = code
    codes = {}
    for symbol in sorted(lengths):
        length = lengths[symbol]
        if length:
            codes[symbol] = (next_code[length], length)
            next_code[length] += 1
        else:
            codes[symbol] = (0, 0)
    return codes


def kraft_space(lengths, total):
    return sum(total >> length for length in lengths if length)


class Config:
    """Hybrid-integer configuration on the encoder side."""

    def __init__(self, split, msb=0, lsb=0):
        self.split = split
        self.msb = msb
        self.lsb = lsb

    def field(self):
        return self.split | self.msb << 4 | self.lsb << 7

    def encode(self, value):
        """(token, extra, extra_bits) for a value."""
        s, m, l = self.split, self.msb, self.lsb
        if value < 1 << s:
            return value, 0, 0
        top = value.bit_length() - 1
        msb_bits = (value >> (top - m)) & ((1 << m) - 1)
        token = (1 << s) + ((top - s) << (m + l)) + (msb_bits << l) + (value & ((1 << l) - 1))
        extra_bits = top - m - l
        return token, (value >> l) & ((1 << extra_bits) - 1), extra_bits

    def extra_bits(self, token):
        s, m, l = self.split, self.msb, self.lsb
        if token < 1 << s:
            return 0
        return s - (m + l) + ((token - (1 << s)) >> (m + l))

    def fits(self, token):
        return token < 1 << self.split or self.msb + 1 + self.extra_bits(token) + self.lsb <= 32

    def value(self, token, extra):
        s, m, l = self.split, self.msb, self.lsb
        if token < 1 << s:
            return token
        extra_bits = self.extra_bits(token)
        offset = token - (1 << s) - ((extra_bits - s + m + l) << (m + l))
        high = 1 << m | offset >> l
        return ((high << extra_bits | extra) << l) | (offset & ((1 << l) - 1))


FIXED_LENGTH_BITS = {0: [0, 0], 3: [0, 1], 4: [1, 0], 2: [1, 1, 0], 1: [1, 1, 1, 0], 5: [1, 1, 1, 1]}


def run_length_items(lengths, repeats=True):
    """Code-length symbols (symbol, extra, extra_bits) for a list of lengths."""
    items = []
    previous = DEFAULT_PREVIOUS_LENGTH
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        index += run
        if value == 0:
            if repeats and run >= 3:
                items += repeat_items(17, run)
            else:
                items += [(0, 0, 0)] * run
            continue
        if value != previous or not repeats or run < 3:
            items.append((value, 0, 0))
            previous = value
            run -= 1
        if repeats and run >= 3:
            items += repeat_items(16, run)
        else:
            items += [(value, 0, 0)] * run
    return items


def repeat_items(symbol, run):
    extra_bits = 2 if symbol == 16 else 3
    digits = []
    left = run - 3
    while True:
        digits.append(left & ((1 << extra_bits) - 1))
        left >>= extra_bits
        if left == 0:
            break
        left -= 1
    return [(symbol, digit, extra_bits) for digit in reversed(digits)]


class ClusterSpec:
    """One cluster of a table: configuration, alphabet and prefix code.

    kind is "one" (alphabet of one), "simple" or "complex". Faulty clusters
    can give their code-length symbols (items) or code-length code (length_lengths)
    directly.
    """

    def __init__(self, config, kind="one", size=1, symbols=(), tree_select=0, lengths=None,
                 repeats=True, skip=None, items=None, length_lengths=None, single_length=3):
        self.config = config
        self.kind = kind
        self.size = size
        self.symbols = list(symbols)
        self.tree_select = tree_select
        self.lengths = dict(lengths or {})
        self.repeats = repeats
        self.skip = skip
        self.items = items
        self.length_lengths = length_lengths
        self.single_length = single_length
        if kind == "one":
            self.lengths = {0: 0}
        elif kind == "simple":
            if len(self.symbols) == 1:
                shape = [0]
            elif len(self.symbols) == 2:
                shape = [1, 1]
            elif len(self.symbols) == 3:
                shape = [1, 2, 2]
            else:
                shape = [1, 2, 3, 3] if tree_select else [2, 2, 2, 2]
            self.lengths = dict(zip(self.symbols, shape))
        self.codes = canonical_codes(self.lengths)

    def coded(self):
        return [symbol for symbol in self.codes if self.lengths[symbol] or len(self.lengths) == 1]

    def write(self, writer):
        writer.put(self.config.field(), 10)
        if self.kind == "one":
            writer.put(0, 1)
            return
        writer.put(1, 1)
        size_bits = (self.size - 1).bit_length() - 1
        writer.put(size_bits, 4)
        writer.put(self.size - 1 - (1 << size_bits), size_bits)
        if self.kind == "simple":
            symbol_bits = (self.size - 1).bit_length()
            writer.put(1, 2)
            writer.put(len(self.symbols) - 1, 2)
            for symbol in self.symbols:
                writer.put(symbol, symbol_bits)
            if len(self.symbols) == 4:
                writer.put(self.tree_select, 1)
        else:
            self.write_complex(writer)

    def write_complex(self, writer):
        # lengths up to where the reader stops
        items = self.items
        if items is None:
            lengths = [self.lengths.get(symbol, 0) for symbol in range(self.size)]
            space = CODE_SPACE
            stop = self.size
            for symbol, length in enumerate(lengths):
                if length:
                    space -= CODE_SPACE >> length
                    if space <= 0:
                        stop = symbol + 1
                        break
            items = run_length_items(lengths[:stop], self.repeats)

        # code-length code
        length_lengths = self.length_lengths
        if length_lengths is None:
            counts = {}
            for symbol, _, _ in items:
                counts[symbol] = counts.get(symbol, 0) + 1
            if len(counts) == 1:
                length_lengths = {next(iter(counts)): self.single_length}
            else:
                length_lengths = huffman_lengths(counts, 5)
        skip = self.skip
        if skip is None:
            skip = 0
            if not any(length_lengths.get(symbol) for symbol in (1, 2)):
                skip = 2
            if skip and not length_lengths.get(3):
                skip = 3
        writer.put(skip, 2)
        space = 32
        used = [length for length in length_lengths.values() if length]
        for symbol in CODE_LENGTH_ORDER[skip:]:
            length = length_lengths.get(symbol, 0)
            for bit in FIXED_LENGTH_BITS[length]:
                writer.put(bit, 1)
            if length:
                space -= 32 >> length
                if space <= 0:
                    break
        if len(used) != 1 and kraft_space(used, 32) != 32:
            return
        length_codes = canonical_codes(length_lengths)
        for symbol, extra, extra_bits in items:
            code, length = length_codes[symbol]
            if len(used) == 1:
                length = 0
            writer.put_code(code, length)
            writer.put(extra, extra_bits)


class TableSpec:
    """A table packet's content; fields are written as given, valid or not."""

    def __init__(self, clusters, context_map, context_last=None, num_clusters=None, lz77=None):
        self.clusters = clusters
        self.context_map = list(context_map)
        self.context_last = len(self.context_map) - 1 if context_last is None else context_last
        self.num_clusters = len(clusters) if num_clusters is None else num_clusters
        self.lz77 = lz77

    def cluster_of(self, context):
        if context < len(self.context_map):
            return self.context_map[context]
        return 0

    def words(self):
        writer = BitWriter()
        writer.put(self.num_clusters - 1, 6)
        writer.put(self.context_last, 8)
        for context in range(self.context_last + 1):
            writer.put(self.cluster_of(context), 6)
        if self.lz77 is None:
            writer.put(0, 1)
        else:
            min_symbol, min_length, length_config, distance_cluster = self.lz77
            writer.put(1, 1)
            writer.put(min_symbol, 16)
            writer.put(min_length, 8)
            writer.put(length_config.field(), 10)
            writer.put(distance_cluster, 6)
        self.cluster_ends = []
        for cluster in self.clusters:
            cluster.write(writer)
            self.cluster_ends.append(writer.position)
        return writer.words()

    def coded_symbols(self):
        return sum(len(cluster.coded()) for cluster in self.clusters)


class GroupEncoder:
    """Builds a group's bitstream from intended values and copies.

    values holds the intended (context, value) pairs and marks the stream
    position after each step, so a stream cut at any word boundary predicts
    the values sent before the underrun.
    """

    def __init__(self, table, start_context=0):
        self.table = table
        self.start_context = start_context
        self.writer = BitWriter()
        self.values = []
        self.context = min(start_context, table.context_last)
        self.marks = [(0, 0)]
        self.error = 0
        self.stopped = None

    def cluster(self):
        return self.table.clusters[self.table.cluster_of(self.context)]

    def symbol(self, cluster, token):
        code, length = cluster.codes[token]
        assert length or len(cluster.lengths) == 1, "token not in the code"
        self.writer.put_code(code, length)

    def token(self, cluster, config, value, offset=0):
        token, extra, extra_bits = config.encode(value)
        self.symbol(cluster, token + offset)
        self.writer.put(extra, extra_bits)

    def value(self, value):
        cluster = self.cluster()
        if self.table.lz77 is not None:
            assert cluster.config.encode(value)[0] < self.table.lz77[0], "value token in the length range"
        self.token(cluster, cluster.config, value)
        self.values.append((self.context, value))
        self.context = min(value, self.table.context_last)
        self.mark()

    def copy(self, length, distance, limit=HISTORY_LIMIT):
        min_symbol, min_length, length_config, distance_cluster = self.table.lz77
        self.token(self.cluster(), length_config, length - min_length, min_symbol)
        distance_spec = self.table.clusters[distance_cluster]
        self.token(distance_spec, distance_spec.config, distance - 1)
        if distance > min(limit, HISTORY_LIMIT) or distance > len(self.values):
            self.stop(DISTANCE_ERROR)
            return
        for _ in range(length):
            self.values.append((self.context, self.values[-distance][1]))
        if length:
            self.context = min(self.values[-1][1], self.table.context_last)
        self.mark()

    def raw_token(self, token, extra=0, extra_bits=0, error=0):
        self.symbol(self.cluster(), token)
        self.writer.put(extra, extra_bits)
        if error:
            self.stop(error)

    def stop(self, error):
        # steps after the first error still write bits, but no value of theirs is sent
        if self.stopped is None:
            self.error = error
            self.stopped = len(self.values)

    def mark(self):
        self.marks.append((self.writer.position, len(self.values)))

    def words(self, pad_bits=0):
        self.writer.put(0, pad_bits)
        words = self.writer.words()
        return words or [0]

    def cut(self, word_count):
        """Words up to word_count, and the values that decode before the underrun."""
        boundary = 64 * word_count
        sent = max(count for position, count in self.marks if position <= boundary)
        return self.writer.words()[:word_count], sent


# Command line

def main():
    parser = argparse.ArgumentParser(description="edec reference model")
    parser.add_argument("command", choices=["decode"])
    parser.add_argument("input", help="packet stream, NAME.in.hex")
    parser.add_argument("--list", action="store_true", help="print tokens as text")
    parser.add_argument("--num-contexts", type=int, default=NUM_CONTEXTS)
    arguments = parser.parse_args()

    tokens = Model(arguments.num_contexts).run(read_hex(arguments.input))
    if arguments.list:
        lines = [describe(token) for token in tokens]
    else:
        lines = hex_lines(expected_words(tokens))
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
