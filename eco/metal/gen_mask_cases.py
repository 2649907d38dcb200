#!/usr/bin/env python3
"""Writes the packets and expected tokens of the error mask cases (eco/metal/tb/edec_tb_mask_cases.sv)."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OUTPUT = os.path.join(ROOT, "eco", "metal", "tb", "edec_tb_mask_cases.sv")

# The fix changes when the RTL judges a status word, not which words are due:
# the model already judges each word by the mask in force at its packet.
LEVEL = "edec_eco2"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--model", default=os.path.join(ROOT, "build", "metal", "src", "model"),
                    help="folder of edec_model.py and gen_cases.py")
parser.add_argument("--out", default=OUTPUT)
arguments = parser.parse_args()
sys.path.insert(0, os.path.abspath(arguments.model))

from edec_model import (  # noqa: E402
    BAD_PACKET, DISTANCE_ERROR, END_CONTEXT, GROUP_REFUSED, STATUS_CONTEXT, TYPE_TABLE, VALUE_OVERFLOW,
    ClusterSpec, Config, GroupEncoder, Model, TableSpec, huffman_lengths)
from gen_cases import config_header, group_header  # noqa: E402

SETUP = config_header(0xF, 1024, 0)
HIDE_BAD = 1 << BAD_PACKET - 1
HIDE_REFUSED = 1 << GROUP_REFUSED - 1
HIDE_TABLE = 1

# eight tokens reach the held receiver, four wait in stream 0's FIFO and four in the status queue
QUEUE_FILL = 16

# poll case: the packet of each kind of try, with the mask before and after it
POLL_KINDS = [("bad", 0, HIDE_BAD), ("bad", HIDE_BAD, 0), ("refused", 0, HIDE_REFUSED), ("refused", HIDE_REFUSED, 0)]
POLL_GAPS = 12
# types of the bad packets that fill the queue; type 9 is kept for the packet under test
FILL_TYPES = [0, 4, 5, 6, 7, 8, 10, 11, 12, 13, 14, 15]


def status(code, lane=0, detail=0):
    return code | lane << 8 | detail << 16


def table_packet(spec):
    words = spec.words()
    return [TYPE_TABLE | len(words) << 8] + words


def bad_packet(kind):
    return [kind]


def refused_packet(lane, word):
    """A packet without first on an idle lane."""
    return [group_header(lane, 0, 0, 1), word]


def packets(lane, words, first=True, last=True, start_context=0, value_count=0, size=4):
    out = []
    for index in range(0, len(words), size):
        chunk = words[index:index + size]
        is_first = first and index == 0
        is_last = last and index + len(chunk) == len(words)
        out += [group_header(lane, int(is_first), int(is_last), len(chunk),
                             start_context if is_first else 0, value_count if is_first else 0)] + chunk
    return out


def bit_table():
    """Contexts 0 to 2 take one-bit values 1 and 2."""
    return TableSpec([ClusterSpec(Config(4), "simple", 16, symbols=[1, 2])], [0, 0, 0])


def error_table():
    """Literals 0 to 19 and copy lengths 48 to 53 in cluster 0 (contexts 0 to 2),
    distances in cluster 1, and in cluster 2 (context 3) symbol 44, whose value
    does not fit 32 bits."""
    literals = {token: 5 + token % 7 for token in range(20)}
    literals.update({token: 2 for token in range(48, 54)})
    distances = {token: 1 + token % 3 for token in range(24)}
    clusters = [ClusterSpec(Config(4), "complex", 54, lengths=huffman_lengths(literals, 15)),
                ClusterSpec(Config(4), "complex", 24, lengths=huffman_lengths(distances, 15)),
                ClusterSpec(Config(4), "simple", 49, symbols=[3, 44, 1, 0], tree_select=1)]
    return TableSpec(clusters, [0, 0, 0, 2], lz77=(48, 1, Config(2), 1))


def narrow(table, rng, count, start_context=0):
    encoder = GroupEncoder(table, start_context)
    for _ in range(count):
        encoder.value(rng.choice((1, 2)))
    return encoder


def low_literals(encoder, rng, count):
    """Literals 0 to 2, which keep the group in cluster 0."""
    for _ in range(count):
        encoder.value(rng.randrange(3))
    return encoder


class Part:
    def __init__(self, segment, modelled=True):
        self.segment = segment
        self.modelled = modelled
        self.words = []
        self.closing = []

    def send(self, words):
        self.words += words


class MaskCase:
    """Parts of packets between the bench's events. Each segment (between
    fabric resets) is decoded by the model on its own, with the setup ahead
    of it, since the configuration outlives that reset. A part that the model
    does not see (a table packet cut by the reset) is sent as it stands.
    closing words go to the model only: the last packets of groups that the
    reset finds open or ended early."""

    def __init__(self, name):
        self.name = name
        self.parts = []
        self.segment = 0

    def part(self, modelled=True):
        self.parts.append(Part(self.segment, modelled))
        return self.parts[-1]

    def fabric_reset(self):
        self.segment += 1

    def stream(self, segment, parts=None):
        words = [SETUP] if segment > 0 else []
        for index, part in enumerate(self.parts):
            if parts is not None and index >= parts:
                break
            if part.segment == segment and part.modelled:
                words += part.words
        for index, part in enumerate(self.parts):
            if part.segment == segment and part.modelled and (parts is None or index < parts):
                words += part.closing
        return words

    def tokens(self):
        out = []
        for segment in range(self.segment + 1):
            out += [(segment, *token) for token in Model(level=LEVEL).run(self.stream(segment))]
        return out

    def part_statuses(self):
        """Status words of each part, from the model run on the stream up to it."""
        result = []
        before = []
        for index in range(len(self.parts)):
            segment = self.parts[index].segment
            upto = [value for _, context, value in Model(level=LEVEL).run(self.stream(segment, index + 1))
                    if context == STATUS_CONTEXT]
            if index > 0 and self.parts[index - 1].segment != segment:
                before = []
            result.append(sorted(upto[len(before):]))
            before = upto
        return result

    def statuses(self, segment=None):
        return sorted(value for part, stream, context, value in self.tokens()
                      if context == STATUS_CONTEXT and segment in (None, part))

    def markers(self, lane, segment=0):
        return [value for part, stream, context, value in self.tokens()
                if part == segment and stream == lane and context == END_CONTEXT]


# case a: bad and refused packets directly before a mask change

def case_poll():
    """Each try: a group of 12 values on lane 1, a configuration that sets the
    mask before and waits for that group's end marker, then the bad or refused
    packet and the configuration that changes the mask, back to back at the
    head. The bench starts each try a number of cycles later than the last
    (the gap), so the packet meets the status queue's poll at each phase."""
    case = MaskCase("poll")
    rng = random.Random(41)
    table = bit_table()
    start = case.part()
    start.send([SETUP] + table_packet(table))
    due = []
    for gap in range(POLL_GAPS):
        for kind, before, after in POLL_KINDS:
            part = case.part()
            part.send(packets(1, narrow(table, rng, 12).words(), value_count=12))
            part.send([config_header(0xF, 1024, before)])
            if kind == "bad":
                part.send(bad_packet(9))
            else:
                part.send(refused_packet(2, rng.getrandbits(64)))
            part.send([config_header(0xF, 1024, after)])
    for words in case.part_statuses()[1:]:
        assert len(words) <= 1
        due.append(words[0] if words else 0)
    expected = [status(BAD_PACKET, detail=9), 0, status(GROUP_REFUSED, 2), 0] * POLL_GAPS
    assert due == expected, f"poll: model gives {due}"
    assert case.markers(1) == [12] * (len(POLL_KINDS) * POLL_GAPS)
    return case, {"Due": due}


# case a with the status queue full: stream 0's credits are withheld

def case_queue():
    """Two holds of stream 0's credits. In each, sixteen words fill stream 0
    and the status queue, then one packet's word waits in the packet unit with
    a configuration behind it that changes the mask: a refused packet whose
    code 6 is shown before and hidden after, then a bad packet whose code 5 is
    hidden before and shown after."""
    case = MaskCase("queue")
    rng = random.Random(42)
    case.part().send([SETUP])
    fill = case.part()
    for index in range(QUEUE_FILL):
        fill.send(bad_packet(FILL_TYPES[index % len(FILL_TYPES)]))
    first = case.part()
    first.send(refused_packet(2, rng.getrandbits(64)))
    first.send([config_header(0xF, 1024, HIDE_REFUSED)])
    case.part().send([config_header(0xF, 1024, HIDE_BAD)])
    fill = case.part()
    for index in range(QUEUE_FILL):
        fill.send(refused_packet(index % 4, rng.getrandbits(64)))
    second = case.part()
    second.send(bad_packet(9))
    second.send([config_header(0xF, 1024, 0)])

    words = case.part_statuses()
    assert words[2] == [status(GROUP_REFUSED, 2)] and words[5] == []
    assert len(words[1]) == QUEUE_FILL and len(words[4]) == QUEUE_FILL
    return case, {}


# case b: the builder's code-1 word from a fabric reset, with the queue full

def case_builder():
    """Stream 0's credits are held and sixteen code-5 words fill it and the
    status queue; a table packet is cut by a fabric reset after 2 of its
    words, and a configuration that sets error_mask bit 0 follows. A table and
    a group on lane 0 come after it."""
    case = MaskCase("builder")
    rng = random.Random(43)
    table = error_table()
    case.part().send([SETUP])
    fill = case.part()
    for index in range(QUEUE_FILL):
        fill.send(bad_packet(FILL_TYPES[index % len(FILL_TYPES)]))
    cut = case.part(modelled=False)
    words = table_packet(table)
    assert len(words) > 4
    cut.send(words[:3])
    case.fabric_reset()
    after = case.part()
    after.send([config_header(0xF, 1024, HIDE_TABLE)])
    after.send(table_packet(table))
    after.send(packets(0, low_literals(GroupEncoder(table, 0), rng, 40).words(), value_count=40))

    assert case.statuses(0) == sorted(status(BAD_PACKET, detail=FILL_TYPES[i % len(FILL_TYPES)])
                                      for i in range(QUEUE_FILL))
    assert case.statuses(1) == [] and case.markers(0, 1) == [40]
    return case, {}


# case c: groups that ended before their last packet, then a fabric reset

def case_ended():
    """Each lane's group has a first packet without last. Lane 0's holds all
    its 30 values, lane 1's stops on a distance error and lane 2's on a value
    overflow; lane 3's needs more data and is still open at the fabric reset.
    After the reset a table and a whole group a lane follow."""
    case = MaskCase("ended")
    rng = random.Random(44)
    table = error_table()
    start = case.part()
    start.send([SETUP] + table_packet(table))
    closing = [0]

    # 64 bits of padding behind the last token, since a lane decodes without
    # last only while a whole token's bits are in
    whole = low_literals(GroupEncoder(table, 0), rng, 30)
    start.send(packets(0, whole.words(pad_bits=64), last=False, value_count=30))
    start.closing += packets(0, closing, first=False)

    distance = low_literals(GroupEncoder(table, 0), rng, 12)
    distance.copy(4, 40)
    low_literals(distance, rng, 10)
    assert distance.error == DISTANCE_ERROR
    start.send(packets(1, distance.words(pad_bits=64), last=False, value_count=40))
    start.closing += packets(1, closing, first=False)

    overflow = GroupEncoder(table, 3)
    for _ in range(6):
        overflow.value(3)
    overflow.raw_token(44, error=VALUE_OVERFLOW)
    start.send(packets(2, overflow.words(pad_bits=128), last=False, start_context=3, value_count=20))
    start.closing += packets(2, closing, first=False)

    open_group = low_literals(GroupEncoder(table, 0), rng, 150)
    words = open_group.words()
    assert len(words) > 3
    start.send(packets(3, words[:2], last=False, value_count=150))
    start.closing += packets(3, words[2:], first=False)

    case.fabric_reset()
    after = case.part()
    after.send(table_packet(table))
    for lane in range(4):
        after.send(packets(lane, low_literals(GroupEncoder(table, 0), rng, 20 + 10 * lane).words(),
                           value_count=20 + 10 * lane))

    assert case.markers(0) == [30]
    assert case.markers(1) == [1 << 31 | 12] and case.markers(2) == [1 << 31 | 6]
    assert case.markers(3) == [150]
    assert case.statuses(0) == [status(DISTANCE_ERROR, 1), status(VALUE_OVERFLOW, 2)]
    assert case.statuses(1) == []
    return case, {}


CASES = [case_poll, case_queue, case_builder, case_ended]


def sv_array(kind, name, values, width, per_line):
    lines = [f"  localparam {kind} {name} [{len(values)}] = '{{"]
    digits = (width + 3) // 4
    for start in range(0, len(values), per_line):
        chunk = ", ".join(f"{width}'h{value:0{digits}x}" for value in values[start:start + per_line])
        lines.append(f"    {chunk}{',' if start + per_line < len(values) else ''}")
    lines.append("  };")
    return lines


def main():
    lines = ["// generated by eco/metal/gen_mask_cases.py, do not edit", "",
             "// Tokens are segment (43:42), stream (41:40), context (39:32) and value (31:0).",
             "// Segments are the parts of a case between fabric resets.",
             "package edec_tb_mask_cases;", ""]
    for build in CASES:
        case, extra = build()
        title = case.name.capitalize()
        words = [word for part in case.parts for word in part.words]
        starts = [0]
        for part in case.parts:
            starts.append(starts[-1] + len(part.words))
        tokens = case.tokens()
        packed = [segment << 42 | stream << 40 | context << 32 | value for segment, stream, context, value in tokens]
        lines.append(f"  // {case.name}: {len(words)} words in {len(case.parts)} parts, {len(tokens)} tokens")
        lines += sv_array("int", f"{title}PartStart", starts, 32, 8)
        lines += sv_array("logic [63:0]", f"{title}Words", words, 64, 4)
        lines += sv_array("logic [43:0]", f"{title}Tokens", packed, 44, 4)
        for key, values in extra.items():
            lines += sv_array("logic [31:0]", f"{title}{key}", values, 32, 8)
        lines.append("")
        print(f"{case.name}: {len(words)} words, {len(case.parts)} parts, {len(tokens)} tokens, "
              f"status words {[f'{word:08x}' for word in case.statuses()][:8]}"
              f"{' ...' if len(case.statuses()) > 8 else ''}")
    lines.append("endpackage")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
