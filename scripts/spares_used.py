#!/usr/bin/env python3
"""Spares used by the metal-only ECO and those left, by kind."""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spare_list", help="the base's spare_cells.txt")
    parser.add_argument("used", help="the ECO's spares_used.txt")
    args = parser.parse_args()

    kinds = {}
    with open(args.spare_list) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "cell":
                continue
            if len(fields) != 7:
                sys.exit(f"ERROR: unreadable spare line: {line.strip()}")
            kinds[fields[4]] = fields[2]
    if not kinds:
        sys.exit(f"ERROR: {args.spare_list} lists no spare")

    used = collections.Counter()
    with open(args.used) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in kinds:
                sys.exit(f"ERROR: {fields[0]} is no spare of the base")
            used[kinds[fields[0]]] += 1
    if not used:
        sys.exit(f"ERROR: {args.used} lists no spare")

    total = collections.Counter(kinds.values())
    print(f"{'kind':8} {'base':>6} {'used':>6} {'left':>6}")
    for kind in sorted(total):
        print(f"{kind:8} {total[kind]:6d} {used[kind]:6d} {total[kind] - used[kind]:6d}")
    print(f"{'all':8} {sum(total.values()):6d} {sum(used.values()):6d} {sum(total.values()) - sum(used.values()):6d}")


if __name__ == "__main__":
    main()
