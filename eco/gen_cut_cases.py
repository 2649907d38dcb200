#!/usr/bin/env python3
"""Writes the packets and expected tokens of the cut run's cases (eco/tb/edec_tb_cut_cases.sv)."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "eco", "tb", "edec_tb_cut_cases.sv")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--model", default=os.path.join(ROOT, "model"),
                    help="folder of edec_model.py and gen_cases.py")
parser.add_argument("--out", default=OUTPUT)
parser.add_argument("--early-group", action="store_true",
                    help="bad input for the bench's own test: in the fault case, lane 2's last group goes "
                         "ahead of the second table")
arguments = parser.parse_args()
sys.path.insert(0, os.path.abspath(arguments.model))

from edec_model import (  # noqa: E402
    END_CONTEXT, STATUS_CONTEXT, TYPE_TABLE, ClusterSpec, Config, GroupEncoder, Model, TableSpec)
from gen_cases import (  # noqa: E402
    complex_from_counts, config_header, packetize, random_value, token_weights)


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


class Part:
    """Packets sent between two events of a case, and the groups they hold."""

    def __init__(self):
        self.words = []
        self.groups = []

    def send(self, words):
        self.words.extend(words)

    def group(self, lane, encoder, sizes=(4,)):
        words = encoder.words()
        for packet in packetize(words, lane, encoder.start_context, len(encoder.values), sizes):
            self.words.extend(packet)
        self.groups.append((lane, encoder.values))


class CutCase:
    def __init__(self, name):
        self.name = name
        self.parts = []

    def part(self):
        self.parts.append(Part())
        return self.parts[-1]

    def tokens(self, setup):
        """Model tokens part by part; setup is sent ahead of each part after the first, since
        the configuration outlives a fabric reset."""
        tagged = []
        for index, part in enumerate(self.parts):
            words = part.words if index == 0 else setup + part.words
            tokens = Model().run(words)
            statuses = [token for token in tokens if token[1] == STATUS_CONTEXT]
            assert not statuses, f"{self.name} part {index}: status words {statuses}"
            for lane in range(4):
                got = [(context, value) for stream, context, value in tokens
                       if stream == lane and context != END_CONTEXT]
                intended = [value for group_lane, values in part.groups if group_lane == lane
                            for value in values]
                assert got == intended, f"{self.name} part {index} lane {lane}: model differs"
            tagged += [(index, *token) for token in tokens]
        return tagged


# fault: a fabric reset while end markers wait for credits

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


def case_fault():
    case = CutCase("fault")
    rng = random.Random(12)
    before, after, barrier = fault_tables()
    setup = [config_header(0xF, 1024, 0)]

    # Lanes 0 and 1 stall mid-group, lane 2 has sent all 8 values and holds
    # the end marker, lane 3 has decoded all 16 values with 8 of them sent.
    first = case.part()
    first.send(setup)
    first.send(table_packet(before))
    first.group(2, fill(GroupEncoder(before, 1), rng, 8))
    first.group(3, fill(GroupEncoder(before, 2), rng, 16))
    first.group(0, group_within(before, rng, 3, 4 * 64))
    first.group(1, group_within(before, rng, 0, 4 * 64))

    # after the fabric reset: a new table and new groups, then a barrier and
    # one more group a lane, each opening with a packet of 4 words
    second = case.part()
    second.send(table_packet(after))
    for lane in (0, 2, 3):
        second.group(lane, fill(GroupEncoder(after, lane), rng, 60))
    second.group(1, fill(GroupEncoder(after, 0), rng, 600))
    if arguments.early_group:
        second.group(2, fill(GroupEncoder(after, 2), rng, 100))
    second.send(table_packet(barrier))
    for lane in range(4):
        if lane != 2 or not arguments.early_group:
            second.group(lane, fill(GroupEncoder(barrier, 4 - lane), rng, 100))
    return case, setup


CASES = [case_fault]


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
             "// Tokens are part (43:42), stream (41:40), context (39:32) and value (31:0).",
             "package edec_tb_cut_cases;", ""]
    for build in CASES:
        case, setup = build()
        title = case.name.capitalize()
        words = [word for part in case.parts for word in part.words]
        starts = [0]
        for part in case.parts:
            starts.append(starts[-1] + len(part.words))
        tokens = case.tokens(setup)
        packed = [part << 42 | stream << 40 | context << 32 | value for part, stream, context, value in tokens]
        lines.append(f"  // {case.name}: {len(words)} words in {len(case.parts)} parts, {len(tokens)} tokens")
        lines += sv_array("int", f"{title}PartStart", starts, 32, 8)
        lines += sv_array("logic [63:0]", f"{title}Words", words, 64, 4)
        lines += sv_array("logic [43:0]", f"{title}Tokens", packed, 44, 4)
        lines.append("")
        print(f"{case.name}: {len(words)} words, parts at {starts}, {len(tokens)} tokens")
    lines.append("endpackage")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
