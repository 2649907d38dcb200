#!/usr/bin/env python3
"""Writes the packets and expected tokens of the stream port cases (eco/rev_c/tb/edec_tb_streams_cases.sv)."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OUTPUT = os.path.join(ROOT, "eco", "rev_c", "tb", "edec_tb_streams_cases.sv")
LEVEL = "edec_eco2"
NUM_CONTEXTS = 96

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--model", default=os.path.join(ROOT, "build", "rev_c", "src", "model"),
                    help="folder of edec_model.py and gen_cases.py")
parser.add_argument("--out", default=OUTPUT)
parser.add_argument("--bad-input", action="store_true",
                    help="bad input for the bench's own test: credit0's group has 6 values, which cannot fill "
                         "the receiver, and one of credit1's expected values is wrong")
arguments = parser.parse_args()
sys.path.insert(0, os.path.abspath(arguments.model))

from edec_model import (  # noqa: E402
    BAD_PACKET, END_CONTEXT, FIELD, GROUP_REFUSED, INCOMPLETE, STATUS_CONTEXT, TABLE_ERROR, TYPE_TABLE,
    ClusterSpec, Config, GroupEncoder, Model, TableSpec, status_word)
from gen_cases import config_header, group_header, random_value  # noqa: E402

SETUP = config_header(0xF, 1024, 0)
CREDIT_VALUES = 24

# Error mask bit 4 hides code 5, the status word of an unknown packet type.
# The two types tell the words apart: type 9 goes ahead of a configuration
# that sets the bit, type 10 ahead of one that clears it.
MASK_BIT = 1 << BAD_PACKET - 1
MASK_ROUNDS = 12
SHOWN_TYPE = 9
HIDDEN_TYPE = 10

KIND_CREDIT = 0
KIND_PLAIN = 1


def table_packet(spec):
    words = spec.words()
    return [TYPE_TABLE | len(words) << 8] + words


def group_packets(lane, encoder, size=4):
    words = encoder.words()
    out = []
    for index in range(0, len(words), size):
        chunk = words[index:index + size]
        first = index == 0
        last = index + len(chunk) == len(words)
        out += [group_header(lane, int(first), int(last), len(chunk), encoder.start_context if first else 0,
                             len(encoder.values) if first else 0)] + chunk
    return out


def random_group(table, rng, count, start_context=0):
    encoder = GroupEncoder(table, start_context)
    while len(encoder.values) < count:
        cluster = encoder.cluster()
        encoder.value(random_value(rng, cluster.config, rng.choice(cluster.coded())))
    return encoder


def stream_table():
    c0 = ClusterSpec(Config(4), "simple", 16, symbols=[1, 2, 3, 4])
    c1 = ClusterSpec(Config(2), "complex", 5, lengths={0: 2, 1: 2, 2: 2, 3: 3, 4: 3})
    return TableSpec([c0, c1], [0, 1, 1, 0, 0])


def simple_table(symbols):
    """Cluster 1 is a simple code of alphabet 20 (5-bit symbols) with the symbols as given."""
    c0 = ClusterSpec(Config(4), "simple", 16, symbols=[1, 2])
    c1 = ClusterSpec(Config(4), "simple", 20, symbols=symbols)
    return TableSpec([c0, c1], [0, 1])


class Case:
    def __init__(self, name, kind, stream=-1):
        self.name = name
        self.kind = kind
        self.stream = stream
        self.words = [SETUP]

    def tokens(self):
        return Model(NUM_CONTEXTS, LEVEL).run(self.words)

    def statuses(self):
        return [value for stream, context, value in self.tokens() if context == STATUS_CONTEXT]


def credit_values(lane):
    return 6 if arguments.bad_input and lane == 0 else CREDIT_VALUES


def case_credit(lane):
    """One group on the lane, long enough to fill the receiver and go on."""
    case = Case(f"credit{lane}", KIND_CREDIT, lane)
    rng = random.Random(40 + lane)
    table = stream_table()
    case.words += table_packet(table)
    case.words += group_packets(lane, random_group(table, rng, credit_values(lane), start_context=lane))
    return case


def case_simple(name, faulty, control, rng):
    """A table with the faulty code and one with the control code, each failing
    its build, refused group data, then a good table and a group that decodes."""
    case = Case(name, KIND_PLAIN)
    case.words += table_packet(simple_table(faulty))
    case.words += table_packet(simple_table(control))
    good = stream_table()
    case.words += group_packets(0, random_group(good, rng, 12))
    case.words += table_packet(good)
    case.words += group_packets(0, random_group(good, rng, 12))
    return case


def case_mask():
    case = Case("mask", KIND_PLAIN)
    for _ in range(MASK_ROUNDS):
        case.words += [SHOWN_TYPE, config_header(0xF, 1024, MASK_BIT), HIDDEN_TYPE, SETUP]
    return case


def table_status(reason):
    return status_word(TABLE_ERROR, cluster=1, detail=reason)


def build_cases():
    rng = random.Random(7)
    cases = [case_credit(lane) for lane in range(4)]
    cases.append(case_simple("simple_late", [3, 3, 25, 1], [3, 25, 3, 1], rng))
    cases.append(case_simple("simple_tail", [1, 3, 3, 25], [3, 3, 1, 2], rng))
    cases.append(case_mask())

    # what the rules give, as the model must give it too
    refused = status_word(GROUP_REFUSED)
    due = {
        "simple_late": [table_status(FIELD), table_status(FIELD), refused],
        "simple_tail": [table_status(FIELD), table_status(INCOMPLETE), refused],
        "mask": [status_word(BAD_PACKET, detail=SHOWN_TYPE)] * MASK_ROUNDS,
    }
    for case in cases:
        statuses = case.statuses()
        if statuses != due.get(case.name, []):
            raise SystemExit(f"{case.name}: the model gives status words {[f'{w:08x}' for w in statuses]}, "
                             f"the rules {[f'{w:08x}' for w in due.get(case.name, [])]}")
        for stream in range(4):
            markers = [value for token_stream, context, value in case.tokens()
                       if token_stream == stream and context == END_CONTEXT]
            if any(value >> 31 for value in markers):
                raise SystemExit(f"{case.name}: stream {stream} has an error marker")
        if case.kind == KIND_CREDIT:
            values = sum(1 for stream, context, value in case.tokens()
                         if stream == case.stream and context != END_CONTEXT)
            if values != credit_values(case.stream):
                raise SystemExit(f"{case.name}: the model sends {values} values, not {credit_values(case.stream)}")
    return cases


def sv_array(kind, name, values, width, per_line):
    lines = [f"  localparam {kind} {name} [{len(values)}] = '{{"]
    digits = (width + 3) // 4
    for start in range(0, len(values), per_line):
        chunk = ", ".join(f"{width}'h{value:0{digits}x}" for value in values[start:start + per_line])
        lines.append(f"    {chunk}{',' if start + per_line < len(values) else ''}")
    lines.append("  };")
    return lines


def main():
    cases = build_cases()
    words = []
    tokens = []
    word_start = [0]
    token_start = [0]
    for case in cases:
        packed = [stream << 40 | context << 32 | value for stream, context, value in case.tokens()]
        if arguments.bad_input and case.name == "credit1":
            packed[5] ^= 1
        words += case.words
        tokens += packed
        word_start.append(len(words))
        token_start.append(len(tokens))
        statuses = " ".join(f"{word:08x}" for word in case.statuses()) or "none"
        print(f"{case.name}: {len(case.words)} words, {len(packed)} tokens, status words {statuses}")

    header = "// generated by eco/rev_c/gen_streams_cases.py, do not edit"
    if arguments.bad_input:
        header += " (bad input for the bench's own test)"
    lines = [header, "",
             "// Tokens are stream (41:40), context (39:32) and value (31:0), in the model's order.",
             "package edec_tb_streams_cases;", "",
             f"  localparam int CaseCount = {len(cases)};",
             f"  localparam int KindCredit = {KIND_CREDIT};",
             f"  localparam int KindPlain = {KIND_PLAIN};", ""]
    for index, case in enumerate(cases):
        lines.append(f"  // {index} {case.name}: {word_start[index + 1] - word_start[index]} words, "
                     f"{token_start[index + 1] - token_start[index]} tokens")
    lines.append("")
    lines += sv_array("int", "CaseKind", [case.kind for case in cases], 32, 8)
    lines += sv_array("int", "CaseStream", [case.stream & 0xFFFFFFFF for case in cases], 32, 8)
    lines += sv_array("int", "CaseWordStart", word_start, 32, 8)
    lines += sv_array("int", "CaseTokenStart", token_start, 32, 8)
    lines += sv_array("logic [63:0]", "CaseWords", words, 64, 4)
    lines += sv_array("logic [41:0]", "CaseTokens", tokens, 42, 4)
    lines += ["", "  function automatic string case_name(input int index);", "    case (index)"]
    for index, case in enumerate(cases):
        lines.append(f"      {index}: return \"{case.name}\";")
    lines += ["      default: return \"\";", "    endcase", "  endfunction", "", "endpackage"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
