#!/usr/bin/env python3
# scripts/compare_levels.py REPORT_A REPORT_B --figures NAME... [--inputs PATH...]

import argparse
import json
import sys


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"ERROR: {path} could not be read: {error}")
    for key in ("figures", "inputs"):
        if not isinstance(report.get(key), dict):
            sys.exit(f"ERROR: {path} holds no {key}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", nargs="+", required=True)
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first_report = read_report(args.first)
    second_report = read_report(args.second)
    differ = []

    # the files that both runs judged, by their hashes in the reports
    for path in args.inputs:
        hashes = [report["inputs"].get(path) for report in (first_report, second_report)]
        if None in hashes:
            sys.exit(f"ERROR: {path} is not among the inputs of {args.first if hashes[0] is None else args.second}")
        same = hashes[0] == hashes[1]
        if not same:
            differ.append(path)
        print(f"{path}: {'same' if same else 'differs'} ({hashes[0][:12]}, {hashes[1][:12]})")

    first = first_report["figures"]
    second = second_report["figures"]
    print(f"{'figure':24} {'first':>14} {'second':>14}")
    for name in args.figures:
        if name not in first or name not in second:
            sys.exit(f"ERROR: {name} is missing from {args.first if name not in first else args.second}")
        mark = "" if first[name] == second[name] else "  differs"
        if mark:
            differ.append(name)
        print(f"{name:24} {first[name]!s:>14} {second[name]!s:>14}{mark}")
    if differ:
        print(f"FAIL: {', '.join(differ)} differ between {args.first} and {args.second}")
        sys.exit(1)
    print(f"PASS: {len(args.figures)} figures equal in {args.first} and {args.second}")


if __name__ == "__main__":
    main()
