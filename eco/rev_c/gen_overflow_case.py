#!/usr/bin/env python3
"""Writes the packets and expected tokens of the cut run's overflow and exact cases, which eco/rev_c/tb.patch adds to edec_tb_cut_cases.sv."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LEVEL = "edec_eco2"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--model", default=os.path.join(ROOT, "build", "rev_c", "src", "model"),
                    help="folder of edec_model.py and gen_cases.py")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
sys.path.insert(0, os.path.abspath(arguments.model))

from edec_model import (  # noqa: E402
    END_CONTEXT, STATUS_CONTEXT, TYPE_TABLE, UNDERRUN, VALUE_OVERFLOW, ClusterSpec, Config, GroupEncoder, Model,
    TableSpec, decode_group, parse_table)
from gen_cases import config_header, group_header  # noqa: E402

GROUP_CUT = 8
SETUP = config_header(0xF, 1024, 0)
LANE = 2
VALUE_COUNT = 40
WORDS = 2
LEFT = 5
WHOLE_LANE = 1
WHOLE_VALUES = 24

# Hybrid split 4: tokens below 16 are their value, token 43 carries 31
# extra bits and every token from 44 on overflows. The lane counts the extra
# bits of token 75 as 31, their low five bits.
CONFIG = Config(4)
WIDE = 43
OVERFLOW = 44
LATE_OVERFLOW = 75


def cluster():
    """One code of 82 symbols. Token 44 has the only 9-bit code below 45,
    so it takes the first 9-bit code word, 111011000, whose last four bits
    are those that a configuration header starts with (type 1, first bit
    first). Tokens 45 to 81 fill the code at 9 bits."""
    lengths = {token: 3 for token in range(0, 4)}
    lengths.update({token: 5 for token in range(4, 12)})
    lengths.update({token: 7 for token in range(12, 28)})
    lengths.update({token: 8 for token in range(28, 40)})
    lengths.update({token: 10 for token in range(40, 44)})
    lengths.update({token: 9 for token in range(44, 82)})
    return ClusterSpec(CONFIG, "complex", 82, lengths=lengths)


def table_packet(spec):
    words = spec.words()
    return [TYPE_TABLE | len(words) << 8] + words


def status(code, lane):
    return code | lane << 8


def whole_group(table):
    """Lane 1's whole group ends on token 75, whose code fits in the data
    and whose 31 counted extra bits do not: the overflow wins (code 4)."""
    encoder = GroupEncoder(table, 0)
    for value in range(WHOLE_VALUES):
        encoder.value(value % 12)
    encoder.raw_token(LATE_OVERFLOW, error=VALUE_OVERFLOW)
    left = -encoder.writer.position % 64
    assert 0 < left < (CONFIG.extra_bits(LATE_OVERFLOW) & 31)
    return encoder


def case_overflow():
    """Lane 2's open group ends 5 bits into the code of token 44 and waits
    for more data. The configuration packet that cuts it fills the cut entry,
    whose header bits complete that 9-bit code: the group ends with code 8,
    since the code runs past the group's data, and not with the overflow's
    code 4, which a count that still holds the cut entry's 64 bits gives.
    Lane 1's whole group checks the overflow term of the same rule."""
    table = TableSpec([cluster()], [0])
    spec = table.clusters[0]
    assert not CONFIG.fits(OVERFLOW) and CONFIG.fits(WIDE) and CONFIG.extra_bits(WIDE) == 31

    # fillers of 3 and 5 bits, then a wide value whose 41 bits leave 5
    encoder = GroupEncoder(table, 0)
    wide_bits = spec.codes[WIDE][1] + CONFIG.extra_bits(WIDE)
    filler = 64 * WORDS - LEFT - wide_bits
    fives = next(count for count in range(filler // 5 + 1) if (filler - 5 * count) % 3 == 0)
    values = [value % 4 for value in range(1, (filler - 5 * fives) // 3 + 1)]
    for index in range(fives):
        values.insert(7 + 9 * index, 4 + 3 * index)
    for value in values:
        encoder.value(value)
    start = encoder.writer.position
    encoder.value(3_000_000_000)
    assert start == 64 * WORDS - LEFT - wide_bits and 64 * WORDS - start >= 46 and wide_bits >= 41
    code, length = spec.codes[OVERFLOW]
    encoder.writer.put_code(code >> (length - LEFT), LEFT)
    words = encoder.words()
    assert encoder.writer.position == 64 * WORDS and len(words) == WORDS

    # the cut entry's first bits complete the code
    tail = length - LEFT
    header_bits = [SETUP >> index & 1 for index in range(tail)]
    assert length == 9 and [code >> (tail - 1 - index) & 1 for index in range(tail)] == header_bits

    whole = whole_group(table)
    whole_words = whole.words()
    parts = [[SETUP] + table_packet(table) + [group_header(LANE, 1, 0, WORDS, 0, VALUE_COUNT)] + words
             + [group_header(WHOLE_LANE, 1, 1, len(whole_words), 0, VALUE_COUNT)] + whole_words, [SETUP]]
    tokens = Model(level=LEVEL).run([word for part in parts for word in part])

    # the model's verdict, and what a count with the cut entry in it decodes
    tables = parse_table(table.words())
    for lane, group in ((LANE, encoder), (WHOLE_LANE, whole)):
        assert [(context, value) for stream, context, value in tokens if stream == lane and context < END_CONTEXT] == \
            group.values
        assert [value for stream, context, value in tokens if stream == lane and context == END_CONTEXT] == \
            [1 << 31 | len(group.values)]
    assert sorted(value for _, context, value in tokens if context == STATUS_CONTEXT) == \
        [status(VALUE_OVERFLOW, WHOLE_LANE), status(GROUP_CUT, LANE)]
    assert decode_group(tables, 1024, 0, VALUE_COUNT, words + [SETUP]) == (encoder.values, VALUE_OVERFLOW)
    return parts, tokens


# Exact case: per lane, the extra-bit counts of the last tokens of its four
# groups and the bits that each group's data hold past that token's end. A
# group one bit short must end with code 3. Bit 1 of the count is clear in
# the first and last groups and set in the middle two.
EXACT_EXTRA = [[1, 3, 2, 0], [9, 10, 11, 8], [29, 30, 31, 28], [20, 23, 22, 21]]
EXACT_LEFT = [0, 0, -1, 1]
EXACT_WORDS = [2, 1, 2, 1]

# Hybrid split 0: token 0 is 0, and token t from 1 on carries t - 1 extra
# bits, so every count up to 31 is reachable without an overflow.
EXACT_CONFIG = Config(0)


def exact_cluster():
    """Fillers 0 and 1 on 2 and 3 bits, tokens 2 to 10 on 5 and 11 to 32 on 6."""
    lengths = {0: 2, 1: 3}
    lengths.update({token: 5 for token in range(2, 11)})
    lengths.update({token: 6 for token in range(11, 33)})
    return ClusterSpec(EXACT_CONFIG, "complex", 33, lengths=lengths)


def exact_group(table, extra_bits, left, word_count):
    """A group whose last value carries extra_bits extra bits, with the
    topmost of them set, and whose data end left bits after that value."""
    spec = table.clusters[0]
    last = 1 << extra_bits | (0x5555_5555 & ((1 << extra_bits) - 1))
    if extra_bits:
        last |= 1 << (extra_bits - 1)
    token, _, bits = EXACT_CONFIG.encode(last)
    assert bits == extra_bits and EXACT_CONFIG.fits(token)
    filler = 64 * word_count - left - spec.codes[token][1] - extra_bits
    threes = filler % 2 + 2 * (filler // 16)
    twos = (filler - 3 * threes) // 2
    assert twos >= 0 and 2 * twos + 3 * threes == filler
    fillers = [0] * twos
    for index in range(threes):
        fillers.insert(3 * index + 1, 1)
    encoder = GroupEncoder(table, 0)
    for value in fillers + [last]:
        encoder.value(value)
    assert encoder.writer.position == 64 * word_count - left
    if left < 0:
        words, sent = encoder.cut(word_count)
        assert sent == len(encoder.values) - 1
    else:
        words = encoder.words()
    assert len(words) == word_count
    return encoder, words


def case_exact():
    """Every lane decodes four whole groups, each ending on a token whose
    extra bits end exactly at the end of the data, 1 bit before it or 1 bit
    past it."""
    assert all((row[index] >> 1 & 1) == (index in (1, 2)) for row in EXACT_EXTRA for index in range(4))
    table = TableSpec([exact_cluster()], [0])
    parts = [[SETUP] + table_packet(table)]
    groups = []
    for index in range(len(EXACT_LEFT)):
        for lane in range(4):
            encoder, words = exact_group(table, EXACT_EXTRA[lane][index], EXACT_LEFT[index], EXACT_WORDS[index])
            parts[0] += [group_header(lane, 1, 1, len(words), 0, len(encoder.values))] + words
            groups.append((lane, index, encoder))
    tokens = Model(level=LEVEL).run(parts[0])

    # the model's verdict on each group
    for lane in range(4):
        sent = [(context, value) for stream, context, value in tokens if stream == lane and context < END_CONTEXT]
        markers = [value for stream, context, value in tokens if stream == lane and context == END_CONTEXT]
        want_sent = []
        want_markers = []
        for _, index, encoder in (group for group in groups if group[0] == lane):
            if EXACT_LEFT[index] < 0:
                want_sent += encoder.values[:-1]
                want_markers.append(1 << 31 | len(encoder.values) - 1)
            else:
                want_sent += encoder.values
                want_markers.append(len(encoder.values))
        assert sent == want_sent and markers == want_markers
    short = EXACT_LEFT.count(-1)
    assert sorted(value for _, context, value in tokens if context == STATUS_CONTEXT) == \
        sorted(status(UNDERRUN, lane) for lane in range(4) for _ in range(short))
    return parts, tokens


def sv_array(kind, name, values, width, per_line):
    lines = [f"  localparam {kind} {name} [{len(values)}] = '{{"]
    digits = (width + 3) // 4
    for start in range(0, len(values), per_line):
        chunk = ", ".join(f"{width}'h{value:0{digits}x}" for value in values[start:start + per_line])
        lines.append(f"    {chunk}{',' if start + per_line < len(values) else ''}")
    lines.append("  };")
    return lines


def case_lines(name, title, parts, tokens):
    words = [word for part in parts for word in part]
    starts = [0]
    for part in parts:
        starts.append(starts[-1] + len(part))
    packed = [stream << 40 | context << 32 | value for stream, context, value in tokens]
    lines = [f"  // {name}: generated by eco/rev_c/gen_overflow_case.py from the revision C model, do not edit",
             f"  // {len(words)} words in {len(parts)} parts, {len(tokens)} tokens"]
    lines += sv_array("int", f"{title}PartStart", starts, 32, 8)
    lines += sv_array("logic [63:0]", f"{title}Words", words, 64, 4)
    lines += sv_array("logic [43:0]", f"{title}Tokens", packed, 44, 4)
    lines.append("")
    print(f"{name}: {len(words)} words, parts at {starts}, {len(tokens)} tokens, status words "
          f"{[f'{value:08x}' for _, context, value in tokens if context == STATUS_CONTEXT]}")
    return lines


def main():
    lines = case_lines("overflow", "Overflow", *case_overflow())
    lines += case_lines("exact", "Exact", *case_exact())
    lines.append("  // exact: extra-bit counts of each lane's last tokens, and the bits left after them")
    lines.append("  localparam int ExactExtraBits [4][4] = '{")
    lines += [f"    '{{{', '.join(str(count) for count in row)}}}{',' if lane < 3 else ''}"
              for lane, row in enumerate(EXACT_EXTRA)]
    lines.append("  };")
    lines.append(f"  localparam int ExactBitsLeft [4] = '{{{', '.join(str(left) for left in EXACT_LEFT)}}};")
    lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
