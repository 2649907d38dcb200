#!/usr/bin/env python3
"""Writes the packets and expected tokens of the reset cases (eco/rev_c/tb/edec_tb_resets_cases.sv)."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OUTPUT = os.path.join(ROOT, "eco", "rev_c", "tb", "edec_tb_resets_cases.sv")
LEVEL = "edec_eco2"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--model", default=os.path.join(ROOT, "build", "rev_c", "src", "model"),
                    help="folder of edec_model.py and gen_cases.py")
parser.add_argument("--out", default=OUTPUT)
arguments = parser.parse_args()
sys.path.insert(0, os.path.abspath(arguments.model))

from edec_model import (  # noqa: E402
    BAD_PACKET, END_CONTEXT, STATUS_CONTEXT, TYPE_TABLE, ClusterSpec, Config, GroupEncoder, Model, TableSpec,
    huffman_lengths)
from gen_cases import config_header, group_header, random_value, token_weights  # noqa: E402

SETUP = config_header(0xF, 1024, 0)

# how a group may end, for the bench
EXACT = 0
EITHER = 1
ABORTED = 2

# the type 9 packet that the core reset falls in
UNKNOWN_TYPE = 9
PAYLOAD_WORDS = 40
# the DMA's word at the first fab_clk edge after the fall, 0 being the header
FALL_WORD = 21
CONFIG_LOOKALIKE = 0x0000FF0000F00001


def table_packet(spec):
    words = spec.words()
    return [TYPE_TABLE | len(words) << 8] + words


def group_packets(lane, encoder, size=4):
    words = encoder.words()
    packets = []
    for index in range(0, len(words), size):
        chunk = words[index:index + size]
        first = index == 0
        last = index + len(chunk) == len(words)
        packets += [group_header(lane, int(first), int(last), len(chunk),
                                 encoder.start_context if first else 0,
                                 len(encoder.values) if first else 0)] + chunk
    return packets


def draw(encoder, rng, count):
    """Values drawn by code length, below the table's first length symbol."""
    limit = encoder.table.lz77[0] if encoder.table.lz77 else 1 << 16
    for _ in range(count):
        cluster = encoder.cluster()
        tokens, weights = token_weights(cluster, lambda token: token < limit)
        encoder.value(random_value(rng, cluster.config, rng.choices(tokens, weights)[0]))
    return encoder


def tokens_of(words):
    return Model(level=LEVEL).run(words)


def values_of(tokens, lane):
    return [(context, value) for stream, context, value in tokens if stream == lane and context < END_CONTEXT]


def markers_of(tokens, lane):
    return [value for stream, context, value in tokens if stream == lane and context == END_CONTEXT]


def statuses_of(tokens):
    return [value for stream, context, value in tokens if context == STATUS_CONTEXT]


class ResetCase:
    """A DMA stream with a reset placed at word split, and the tokens of the
    segments before and after it, each with the ending rule of its groups."""

    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.words = []
        self.split = 0
        self.tokens = []

    def segment(self, segment, model_words, rules=None):
        tokens = tokens_of(model_words)
        markers = [0] * 4
        for stream, context, value in tokens:
            rule = EXACT
            if context == END_CONTEXT and rules:
                rule = rules[stream][markers[stream]]
                markers[stream] += 1
            self.tokens.append((rule, segment, stream, context, value))
        return tokens


# a fabric reset as lane 3 ends a group

def narrow_table():
    """Contexts 0 and 3 take 3, 5, 9 or 12, which lead to context 3, and
    contexts 1 and 2 take one-bit values 1 and 2, so a group stays in the
    cluster it starts in."""
    return TableSpec([ClusterSpec(Config(4), "simple", 16, symbols=[5, 9, 3, 12], tree_select=1),
                      ClusterSpec(Config(4), "simple", 16, symbols=[1, 2])], [0, 1, 1, 0])


def check_table():
    """Unlike the narrow table in every context, so that a group decoded
    against the wrong tables shows."""
    return TableSpec([ClusterSpec(Config(2, 1, 0), "complex", 12,
                                  lengths=huffman_lengths({n: 12 - n for n in range(12)}, 15)),
                      ClusterSpec(Config(4), "simple", 16, symbols=[13, 6, 0, 7], tree_select=0)],
                     [1, 0, 0, 1, 1, 0])


def case_fabric_end():
    case = ResetCase("fabric_end", "lane 3 ends group A of 40 values as a fabric reset comes, "
                                   "groups B of 164 and C of 124 values wait in its FIFO")
    rng = random.Random(41)
    narrow = narrow_table()
    group_a = draw(GroupEncoder(narrow, 0), rng, 40)
    group_b = draw(GroupEncoder(narrow, 1), rng, 164)
    group_c = draw(GroupEncoder(narrow, 2), rng, 124)
    before = [SETUP] + table_packet(narrow) + group_packets(3, group_a) + group_packets(3, group_b) \
        + group_packets(3, group_c)

    # B and C must be whole in the lane FIFO at the reset. The FIFO holds 8
    # entries, and A's have left it by then.
    sizes = [len(group.words()) for group in (group_a, group_b, group_c)]
    assert sum(sizes[1:]) + 2 <= 8, sizes

    check = check_table()
    probe = draw(GroupEncoder(check, 0), rng, 60)
    after = table_packet(check) + group_packets(3, probe)

    case.words = before + after
    case.split = len(before)
    rules = [[], [], [], [EITHER, ABORTED, ABORTED]]
    first = case.segment(0, before, rules)
    second = case.segment(1, [SETUP] + after)

    assert markers_of(first, 3) == [40, 164, 124] and statuses_of(first) == []
    assert values_of(first, 3) == group_a.values + group_b.values + group_c.values
    assert markers_of(second, 3) == [60] and statuses_of(second) == []
    assert values_of(second, 3) == probe.values
    # the probe must not decode the same against the narrow table
    wrong = Model(level=LEVEL).run([SETUP] + table_packet(narrow) + group_packets(3, probe))
    assert values_of(wrong, 3) != probe.values
    return case


# a core reset that falls late in a fab_clk cycle, in mid-packet

def lz77_table():
    """Literals 0 to 15 and 16 to 19 with extra bits, copy lengths of 2 to 17
    from symbol 20, distances in cluster 1, and a four-symbol cluster for
    contexts 2 and 3."""
    literal_counts = {token: 4 + (token * 5) % 9 for token in range(20)}
    literal_counts.update({token: 3 for token in range(20, 26)})
    distance_counts = {token: 1 + token % 4 for token in range(12)}
    return TableSpec([ClusterSpec(Config(4), "complex", 26, lengths=huffman_lengths(literal_counts, 15)),
                      ClusterSpec(Config(3), "complex", 12, lengths=huffman_lengths(distance_counts, 15)),
                      ClusterSpec(Config(2, 1, 0), "simple", 20, symbols=[1, 6, 0, 11], tree_select=1)],
                     [0, 0, 2, 2, 0, 0], lz77=(20, 2, Config(2), 1))


def copy(encoder, rng, length, distance):
    """A copy, after the values it takes to reach a context of cluster 0, which codes the lengths."""
    while encoder.table.cluster_of(encoder.context) != 0:
        draw(encoder, rng, 1)
    encoder.copy(length, distance)


def case_core_fall(name, payload, seed):
    case = ResetCase(name, "a core reset falls 20 to 540 ps before a fab_clk edge in a packet of "
                           f"unknown type {UNKNOWN_TYPE}, payload {payload}")
    rng = random.Random(seed)
    unknown = [UNKNOWN_TYPE | PAYLOAD_WORDS << 8]
    if payload == "plain":
        # each reads as a header of type 0 and no payload
        unknown += [0xD1E5_0000_0000_0000 | index << 32 for index in range(PAYLOAD_WORDS)]
    else:
        unknown += [CONFIG_LOOKALIKE] * PAYLOAD_WORDS

    table = lz77_table()
    after = [SETUP] + table_packet(table)
    groups = []
    for lane in range(4):
        group = GroupEncoder(table, lane)
        draw(group, rng, 24 + 6 * lane)
        copy(group, rng, 10 + 2 * lane, 1 + lane)
        draw(group, rng, 30)
        copy(group, rng, 8, 5)
        draw(group, rng, 10)
        groups.append(group)
        after += group_packets(lane, group)

    case.words = unknown + after
    case.split = FALL_WORD
    first = case.segment(0, unknown)
    second = case.segment(1, after)

    assert statuses_of(first) == [BAD_PACKET | UNKNOWN_TYPE << 16]
    assert statuses_of(second) == []
    for lane, group in enumerate(groups):
        assert values_of(second, lane) == group.values
        assert markers_of(second, lane) == [len(group.values)]
    return case


CASES = [case_fabric_end(), case_core_fall("core_fall", "plain", 51), case_core_fall("core_fall_header", "header", 52)]


def sv_array(kind, name, values, width, per_line):
    lines = [f"  localparam {kind} {name} [{len(values)}] = '{{"]
    digits = (width + 3) // 4
    for start in range(0, len(values), per_line):
        chunk = ", ".join(f"{width}'h{value:0{digits}x}" for value in values[start:start + per_line])
        lines.append(f"    {chunk}{',' if start + per_line < len(values) else ''}")
    lines.append("  };")
    return lines


def title(name):
    return "".join(part.capitalize() for part in name.split("_"))


def main():
    lines = ["// generated by eco/rev_c/gen_resets_cases.py, do not edit", "",
             "// Tokens are the end marker's rule (45:44: 0 exact, 1 normal or aborted,",
             "// 2 aborted), segment (43:42), stream (41:40), context (39:32) and value (31:0).",
             "// Segment 0 comes before the reset, which is placed at word Split.",
             "package edec_tb_resets_cases;", ""]
    for case in CASES:
        name = title(case.name)
        packed = [rule << 44 | segment << 42 | stream << 40 | context << 32 | value
                  for rule, segment, stream, context, value in case.tokens]
        lines.append(f"  // {case.name}: {case.summary}")
        lines.append(f"  localparam int {name}Split = {case.split};")
        lines += sv_array("logic [63:0]", f"{name}Words", case.words, 64, 4)
        lines += sv_array("logic [45:0]", f"{name}Tokens", packed, 46, 4)
        lines.append("")
        print(f"{case.name}: {len(case.words)} words, reset at word {case.split}, {len(case.tokens)} tokens")
    lines.append("endpackage")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
