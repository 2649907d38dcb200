#!/usr/bin/env python3
"""Writes the packets and expected tokens of the cut run's cases (eco/tb/edec_tb_cut_cases.sv)."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "eco", "tb", "edec_tb_cut_cases.sv")
LEVEL = "edec_eco2"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--model", default=os.path.join(ROOT, "model"),
                    help="folder of edec_model.py and gen_cases.py")
parser.add_argument("--out", default=OUTPUT)
parser.add_argument("--early-group", action="store_true",
                    help="bad input for the bench's own test: in the fault case, lane 2's last group goes "
                         "ahead of the second table")
parser.add_argument("--late-start", action="store_true",
                    help="for the bench's own test: the fault case of release 1.1's bench, whose old groups "
                         "of 4 words keep the FIFOs of lanes 0 and 1 busy, so the new groups reach the FIFOs "
                         "only after the old end markers")
parser.add_argument("--config-ahead", action="store_true",
                    help="bad input for the bench's own test: in the fault case, the configuration packet goes "
                         "ahead of lane 0's new group")
arguments = parser.parse_args()
sys.path.insert(0, os.path.abspath(arguments.model))

from edec_model import (  # noqa: E402
    DISTANCE_ERROR, END_CONTEXT, GROUP_REFUSED, STATUS_CONTEXT, TYPE_TABLE, ClusterSpec, Config,
    GroupEncoder, Model, TableSpec, huffman_lengths)
from gen_cases import (  # noqa: E402
    complex_from_counts, config_header, group_header, random_value, token_weights)

GROUP_CUT = 8
SETUP = config_header(0xF, 1024, 0)


def table_packet(spec):
    words = spec.words()
    return [TYPE_TABLE | len(words) << 8] + words


def draw(encoder, rng):
    cluster = encoder.cluster()
    tokens, weights = token_weights(cluster, lambda token: True)
    encoder.value(random_value(rng, cluster.config, rng.choices(tokens, weights)[0]))


def fill(encoder, rng, count):
    """Values drawn by code length."""
    while len(encoder.values) < count:
        draw(encoder, rng)
    return encoder


def group_within(table, rng, start_context, bits):
    """As many values as fit in bits; a probe finds the count, then the draw is replayed."""
    state = rng.getstate()
    probe = GroupEncoder(table, start_context)
    while probe.writer.position <= bits:
        draw(probe, rng)
    rng.setstate(state)
    encoder = fill(GroupEncoder(table, start_context), rng, len(probe.values) - 1)
    assert encoder.writer.position <= bits
    return encoder


def literals(encoder, rng, count):
    """Values below the table's first length symbol."""
    for _ in range(count):
        cluster = encoder.cluster()
        tokens = [token for token in cluster.coded() if token < encoder.table.lz77[0]]
        encoder.value(random_value(rng, cluster.config, rng.choice(tokens)))
    return encoder


def narrow(encoder, rng, count):
    for _ in range(count):
        encoder.value(rng.choice((1, 2)))
    return encoder


def wide(encoder, rng, count):
    for _ in range(count):
        encoder.value(rng.randrange(512, 1024))
    return encoder


class Part:
    """Packets sent between two events of a case. Whole groups keep their
    intended values, which the model must give back."""

    def __init__(self, intended):
        self.words = []
        self.intended = intended

    def send(self, words):
        self.words.extend(words)

    def packets(self, lane, words, first=True, last=True, start_context=0, value_count=0, sizes=(4,)):
        index = 0
        count = 0
        while index < len(words):
            chunk = words[index:index + sizes[count % len(sizes)]]
            is_first = first and index == 0
            is_last = last and index + len(chunk) == len(words)
            self.words += [group_header(lane, int(is_first), int(is_last), len(chunk),
                                        start_context if is_first else 0,
                                        value_count if is_first else 0)] + chunk
            index += len(chunk)
            count += 1

    def group(self, lane, encoder, sizes=(4,)):
        self.packets(lane, encoder.words(), start_context=encoder.start_context,
                     value_count=len(encoder.values), sizes=sizes)
        if self.intended[lane] is not None:
            self.intended[lane] += encoder.values

    def open(self, lane, encoder, word_count, sizes=(4,), value_count=None):
        """The group's first word_count words with no last packet; the rest is returned."""
        words = encoder.words()
        assert word_count < len(words), "the group would be whole"
        if value_count is None:
            value_count = len(encoder.values)
        self.packets(lane, words[:word_count], last=False, start_context=encoder.start_context,
                     value_count=value_count, sizes=sizes)
        self.intended[lane] = None
        return words[word_count:]

    def refused(self, lane, words, first=False, last=False):
        """Packets that the block must refuse, sent as they come."""
        self.packets(lane, words, first=first, last=last)


class CutCase:
    """Parts of packets, cut into segments by resets. The model decodes each
    segment on its own; after a fabric reset the setup goes ahead of it, since
    the configuration outlives that reset."""

    def __init__(self, name):
        self.name = name
        self.parts = []
        self.segment_of = []
        self.segment_after = [None]
        self.intended = [[[] for _ in range(4)]]
        self.cached = None

    def part(self):
        self.parts.append(Part(self.intended[-1]))
        self.segment_of.append(len(self.segment_after) - 1)
        return self.parts[-1]

    def reset(self, kind):
        self.segment_after.append(kind)
        self.intended.append([[] for _ in range(4)])

    def tokens(self):
        if self.cached is None:
            self.cached = []
            for segment, kind in enumerate(self.segment_after):
                words = [word for index, part in enumerate(self.parts) if self.segment_of[index] == segment
                         for word in part.words]
                if kind == "fabric":
                    words = [SETUP] + words
                self.cached += [(segment, *token) for token in Model(level=LEVEL).run(words)]
            for segment, lanes in enumerate(self.intended):
                for lane, values in enumerate(lanes):
                    assert values is None or self.values(lane, segment) == values, \
                        f"{self.name} segment {segment} lane {lane}: model differs"
        return self.cached

    # what the model says, for the case's own asserts
    def markers(self, lane, segment=0):
        return [value for part, stream, context, value in self.tokens()
                if part == segment and stream == lane and context == END_CONTEXT]

    def statuses(self, segment=None):
        return sorted(value for part, stream, context, value in self.tokens()
                      if context == STATUS_CONTEXT and segment in (None, part))

    def values(self, lane, segment=0):
        return [(context, value) for part, stream, context, value in self.tokens()
                if part == segment and stream == lane and context < END_CONTEXT]


def cut_marker(count):
    return 1 << 31 | count


def status(code, lane):
    return code | lane << 8


# tables

def fault_tables():
    before = TableSpec([
        ClusterSpec(Config(4), "complex", 6, lengths={0: 1, 1: 2, 2: 3, 3: 4, 4: 5, 5: 5}),
        ClusterSpec(Config(3), "complex", 8, lengths={n: 3 for n in range(8)}),
    ], [0, 0, 1, 1])
    after = TableSpec([
        complex_from_counts(Config(2, 1, 0), 12, {n: 12 - n for n in range(12)}),
        ClusterSpec(Config(4), "simple", 16, symbols=[9, 1, 4, 12], tree_select=1),
    ], [1, 0, 0, 1, 1, 0])
    barrier = TableSpec([
        ClusterSpec(Config(3), "complex", 9, lengths={0: 2, 1: 2, 2: 3, 3: 3, 4: 4, 5: 4, 6: 4, 7: 5, 8: 5}),
        complex_from_counts(Config(1), 7, {0: 1, 1: 3, 2: 5, 3: 7, 4: 5, 5: 3, 6: 1}),
        ClusterSpec(Config(5, 1, 1), "simple", 40, symbols=[33, 2]),
    ], [2, 1, 0, 0, 1, 2, 1])
    return before, after, barrier


def quick_table():
    """Two simple codes, which build in about 150 cycles."""
    return TableSpec([ClusterSpec(Config(4), "simple", 16, symbols=[9, 1, 4, 12], tree_select=1),
                      ClusterSpec(Config(2, 1, 0), "simple", 12, symbols=[0, 3, 7])], [1, 0, 0, 1, 1, 0])


def lz77_table():
    """Literals 0 to 19 (16 to 19 with extra bits), copy lengths 20 to 25, distances in cluster 1."""
    values = {token: 5 + token % 7 for token in range(20)}
    values.update({token: 2 for token in range(20, 26)})
    distances = {token: 1 + token % 3 for token in range(24)}
    clusters = [ClusterSpec(Config(4), "complex", 26, lengths=huffman_lengths(values, 15)),
                ClusterSpec(Config(4), "complex", 24, lengths=huffman_lengths(distances, 15))]
    return TableSpec(clusters, [0, 0, 0, 0], lz77=(20, 1, Config(2), 1))


def bit_table():
    """Contexts 0 to 2 take one-bit values 1 and 2; context 3 takes 9-bit values
    of a one-symbol code (512 to 1023), which stay in context 3."""
    return TableSpec([ClusterSpec(Config(4), "simple", 16, symbols=[1, 2]),
                      ClusterSpec(Config(1), "simple", 16, symbols=[10])], [0, 0, 0, 1])


# cut cases

def case_middle():
    """Lane 2 is cut in mid-group and lane 3 after a distance error; lane 0's
    whole group decodes beside them."""
    case = CutCase("middle")
    rng = random.Random(21)
    table = lz77_table()
    part = case.part()
    part.send([SETUP] + table_packet(table))
    cut = literals(GroupEncoder(table, 0), rng, 150)
    part.open(2, cut, 6, sizes=(4, 2))
    erring = literals(GroupEncoder(table, 0), rng, 30)
    erring.copy(5, 100)
    literals(erring, rng, 60)
    part.open(3, erring, 5, sizes=(1,))
    part.group(0, literals(GroupEncoder(table, 0), rng, 60))
    part.send([SETUP])

    sent = len(case.values(2))
    assert 0 < sent < 150 and case.markers(2) == [cut_marker(sent)]
    assert case.markers(3) == [cut_marker(30)]
    assert case.statuses() == [status(GROUP_CUT, 2), status(DISTANCE_ERROR, 3)]
    return case


def case_count():
    """Lane 0 holds more data than its value_count needs when the barrier cuts
    it; lane 1's group has sent every value and its end marker before the
    barrier, and takes a new group after it."""
    case = CutCase("count")
    rng = random.Random(22)
    _, table, _ = fault_tables()
    part = case.part()
    part.send([SETUP] + table_packet(table))
    early = fill(GroupEncoder(table, 1), rng, 80)
    part.open(1, early, 2, value_count=20)
    ahead = case.part()
    spare = fill(GroupEncoder(table, 0), rng, 120)
    ahead.open(0, spare, 6, sizes=(4, 2), value_count=70)
    ahead.send([SETUP])
    ahead.group(1, fill(GroupEncoder(table, 2), rng, 40))

    assert case.markers(0) == [70] and case.markers(1) == [20, 40]
    assert case.statuses() == []
    return case


def case_lanes():
    """One table packet cuts lanes 1 and 3 at once; both take new groups after it."""
    case = CutCase("lanes")
    rng = random.Random(23)
    _, table, barrier = fault_tables()
    part = case.part()
    part.send([SETUP] + table_packet(table))
    first = fill(GroupEncoder(table, 1), rng, 200)
    part.open(1, first, 5, sizes=(1, 4))
    second = fill(GroupEncoder(table, 3), rng, 200)
    part.open(3, second, 3, sizes=(3,))
    part.send(table_packet(barrier))
    part.group(3, fill(GroupEncoder(barrier, 2), rng, 50))
    part.group(1, fill(GroupEncoder(barrier, 4), rng, 50))

    assert case.statuses() == [status(GROUP_CUT, 1), status(GROUP_CUT, 3)]
    assert all(len(case.markers(lane)) == 2 and case.markers(lane)[0] >> 31 for lane in (1, 3))
    return case


def case_earlier():
    """Lane 3 decodes a whole group while its next group is open at the
    barrier; lane 0 decodes a whole group of its own."""
    case = CutCase("earlier")
    rng = random.Random(24)
    before, _, _ = fault_tables()
    part = case.part()
    part.send([SETUP] + table_packet(before))
    part.group(3, fill(GroupEncoder(before, 2), rng, 90))
    part.group(0, fill(GroupEncoder(before, 0), rng, 90))
    cut = case.part()
    cut.open(3, fill(GroupEncoder(before, 1), rng, 120), 4)
    cut.send([SETUP])

    assert case.markers(3)[0] == 90 and case.markers(3)[1] >> 31 and case.markers(0) == [90]
    assert case.statuses() == [status(GROUP_CUT, 3)]
    return case


def case_rest():
    """The rest of lane 1's cut group arrives behind the barrier and is
    refused; a new group on lane 1 decodes from its first value."""
    case = CutCase("rest")
    rng = random.Random(25)
    _, table, _ = fault_tables()
    part = case.part()
    part.send([SETUP] + table_packet(table))
    rest = part.open(1, fill(GroupEncoder(table, 0), rng, 200), 3, sizes=(3,))
    part.send([SETUP])
    part.refused(1, rest[:2])
    part.refused(1, rest[2:3], last=True)
    part.group(1, fill(GroupEncoder(table, 2), rng, 50))

    assert case.statuses() == [status(GROUP_REFUSED, 1)] * 2 + [status(GROUP_CUT, 1)]
    assert case.markers(1)[1] == 50
    return case


def case_mask():
    """Bit 7 of error_mask hides code 8, judged by the mask in force before
    each barrier: lane 0 is cut by a configuration that clears the bit, lane 1
    by one that sets it, lane 2 by a table packet."""
    case = CutCase("mask")
    rng = random.Random(26)
    _, table, _ = fault_tables()
    part = case.part()
    part.send([config_header(0xF, 1024, 0x80)] + table_packet(table))
    part.open(0, fill(GroupEncoder(table, 0), rng, 200), 2)
    part.send([config_header(0xF, 1024, 0x00)])
    part.open(1, fill(GroupEncoder(table, 1), rng, 200), 3)
    part.send([config_header(0xF, 1024, 0x80)])
    rest = part.open(2, fill(GroupEncoder(table, 2), rng, 200), 2)
    part.send(table_packet(table))
    part.refused(2, rest[:1], last=True)

    assert case.statuses() == [status(GROUP_CUT, 1), status(GROUP_REFUSED, 2)]
    assert all(case.markers(lane)[0] >> 31 for lane in range(3))
    return case


def case_room():
    """Five groups in a row on lane 1, each cut by a configuration packet, with
    the DMA waiting on bs_room; then a group that fills lane 1's room
    exactly, and a group of lane 0 beside it."""
    case = CutCase("room")
    rng = random.Random(27)
    table = bit_table()
    part = case.part()
    part.send([SETUP] + table_packet(table))
    for count in (2, 5, 8, 4, 6):
        cuts = case.part()
        cuts.open(1, narrow(GroupEncoder(table, 0), rng, 64 * count + 100), count)
        cuts.send([SETUP])
    probe = case.part()
    probe.group(1, narrow(GroupEncoder(table, 1), rng, 150), sizes=(2, 1))
    probe.group(0, narrow(GroupEncoder(table, 0), rng, 300))

    assert case.statuses() == [status(GROUP_CUT, 1)] * 5
    assert [marker & 0x7FFFFFFF for marker in case.markers(1)] == [128, 320, 512, 256, 384, 150]
    return case


def case_fabric():
    """Credits held: lane 0's cut group still has words and its cut entry in
    the FIFO at a fabric reset, lane 1's short cut group has ended before it.
    A table and new groups follow, then a group of 3 words on the idle lane 0
    that tests its room."""
    case = CutCase("fabric")
    rng = random.Random(28)
    table = bit_table()
    start = case.part()
    start.send([SETUP] + table_packet(table))
    held = narrow(GroupEncoder(table, 0), rng, 2000)
    rest = start.open(0, held, 4)
    start.open(1, wide(GroupEncoder(table, 3), rng, 20), 1)
    more = case.part()
    more.packets(0, rest[:4], first=False, last=False)
    more.send([SETUP])
    case.reset("fabric")
    after = case.part()
    after.send(table_packet(table))
    after.group(1, wide(GroupEncoder(table, 3), rng, 5))
    after.group(0, narrow(GroupEncoder(table, 2), rng, 100))
    probe = case.part()
    probe.group(0, narrow(GroupEncoder(table, 1), rng, 150), sizes=(2, 1))

    assert case.markers(1) == [cut_marker(7)]
    assert case.statuses(0) == [status(GROUP_CUT, 0), status(GROUP_CUT, 1)]
    assert case.markers(0, 1) == [100, 150] and case.markers(1, 1) == [5] and case.statuses(1) == []
    return case


def case_core():
    """Credits held: a configuration packet cuts lane 2's group, whose cut
    entry waits in the FIFO, and lane 3's short group, which ends; a core
    reset follows. After it the rest of lane 2's group is refused and new
    groups decode."""
    case = CutCase("core")
    rng = random.Random(29)
    table = bit_table()
    start = case.part()
    start.send([SETUP] + table_packet(table))
    held = narrow(GroupEncoder(table, 0), rng, 2000)
    rest = start.open(2, held, 4)
    start.open(3, wide(GroupEncoder(table, 3), rng, 20), 1)
    start.send([SETUP])
    case.reset("core")
    after = case.part()
    after.send([SETUP] + table_packet(table))
    after.refused(2, rest[:1], last=True)
    after.group(2, narrow(GroupEncoder(table, 1), rng, 100))
    after.group(3, wide(GroupEncoder(table, 3), rng, 6))

    assert case.markers(3) == [cut_marker(7)]
    assert case.statuses(1) == [status(GROUP_REFUSED, 2)]
    assert case.markers(2, 1) == [100] and case.markers(3, 1) == [6]
    return case


def case_disable():
    """A configuration packet that disables lane 3 cuts its group; the rest of
    it and a new group are refused. After lane 3 is enabled again, a table
    packet cuts lane 1, whose values come from the old table."""
    case = CutCase("disable")
    rng = random.Random(30)
    _, table, barrier = fault_tables()
    part = case.part()
    part.send([SETUP] + table_packet(table))
    rest = part.open(3, fill(GroupEncoder(table, 0), rng, 200), 4, sizes=(2,))
    part.send([config_header(0x7, 1024, 0)])
    part.refused(3, rest[:2])
    fresh = fill(GroupEncoder(table, 1), rng, 30).words()
    part.refused(3, fresh, first=True, last=True)
    part.group(0, fill(GroupEncoder(table, 2), rng, 40))
    part.send([SETUP])
    part.open(1, fill(GroupEncoder(table, 1), rng, 200), 3)
    part.send(table_packet(barrier))
    part.group(1, fill(GroupEncoder(barrier, 0), rng, 40))
    part.group(3, fill(GroupEncoder(barrier, 3), rng, 40))

    refused = [status(GROUP_REFUSED, 3)] * (1 + (len(fresh) + 3) // 4)
    assert case.statuses() == sorted([status(GROUP_CUT, 1), status(GROUP_CUT, 3)] + refused)
    assert case.markers(3)[0] >> 31 and case.markers(3)[1] == 40
    assert case.markers(1)[0] >> 31 and case.markers(1)[1] == 40
    return case


def case_full():
    """Credits held: lane 1's FIFO is full when the barrier comes (a whole
    group of 5 words, then 4 words of an open group), so the cut waits for
    room, and lane 0's short open group waits with it."""
    case = CutCase("full")
    rng = random.Random(31)
    table = bit_table()
    start = case.part()
    start.send([SETUP] + table_packet(table))
    whole = narrow(GroupEncoder(table, 0), rng, 300)
    start.packets(1, whole.words(), value_count=300, sizes=(4, 1))
    start.open(1, narrow(GroupEncoder(table, 1), rng, 400), 4)
    start.open(0, wide(GroupEncoder(table, 3), rng, 20), 1)
    start.send([SETUP])

    assert case.markers(1) == [300, cut_marker(256)] and case.markers(0) == [cut_marker(7)]
    assert case.statuses() == [status(GROUP_CUT, 0), status(GROUP_CUT, 1)]
    return case


# fault: a fabric reset while end markers are held by withheld credits

def case_fault():
    case = CutCase("fault")
    rng = random.Random(12)
    before, after, barrier = fault_tables()
    old_words = 2
    if not arguments.late_start:
        after = quick_table()
    else:
        old_words = 4

    # Lanes 0 and 1 stall mid-group, lane 2 has sent all 8 values and holds
    # the end marker, lane 3 has decoded all 16 values with 8 of them sent.
    # With groups of 2 words on lanes 0 and 1 every FIFO is empty at the
    # fabric reset, so the table behind it builds while the end markers are
    # still held, and lane 0's new group reaches its FIFO before they leave.
    first = case.part()
    first.send([SETUP])
    first.send(table_packet(before))
    first.group(2, fill(GroupEncoder(before, 1), rng, 8))
    first.group(3, fill(GroupEncoder(before, 2), rng, 16))
    first.group(0, group_within(before, rng, 3, old_words * 64))
    first.group(1, group_within(before, rng, 0, old_words * 64))
    case.reset("fabric")

    # After the fabric reset: a new table, lane 0's new group with a
    # configuration packet right behind it, the other new groups, then a
    # barrier and one more group a lane, each opening with a packet of 4 words.
    second = case.part()
    second.send(table_packet(after))
    if arguments.config_ahead:
        second.send([SETUP])
    second.group(0, fill(GroupEncoder(after, 0), rng, 60))
    if not arguments.config_ahead:
        second.send([SETUP])
    for lane in (2, 3):
        second.group(lane, fill(GroupEncoder(after, lane), rng, 60))
    second.group(1, fill(GroupEncoder(after, 0), rng, 600))
    if arguments.early_group:
        second.group(2, fill(GroupEncoder(after, 2), rng, 100))
    second.send(table_packet(barrier))
    for lane in range(4):
        if lane != 2 or not arguments.early_group:
            second.group(lane, fill(GroupEncoder(barrier, 4 - lane), rng, 100))

    assert case.statuses() == []
    return case


CASES = [case_middle, case_count, case_lanes, case_earlier, case_rest, case_mask, case_room, case_fabric,
         case_core, case_disable, case_full, case_fault]


def sv_array(kind, name, values, width, per_line):
    lines = [f"  localparam {kind} {name} [{len(values)}] = '{{"]
    digits = (width + 3) // 4
    for start in range(0, len(values), per_line):
        chunk = ", ".join(f"{width}'h{value:0{digits}x}" for value in values[start:start + per_line])
        lines.append(f"    {chunk}{',' if start + per_line < len(values) else ''}")
    lines.append("  };")
    return lines


def main():
    lines = ["// generated by eco/gen_cut_cases.py, do not edit", "",
             "// Tokens are segment (43:42), stream (41:40), context (39:32) and value (31:0).",
             "// Segments are the parts of a case between resets.",
             "package edec_tb_cut_cases;", ""]
    for build in CASES:
        case = build()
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
        lines.append("")
        print(f"{case.name}: {len(words)} words, parts at {starts}, {len(tokens)} tokens, "
              f"status words {[f'{word:08x}' for word in case.statuses()]}")
    lines.append("endpackage")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
