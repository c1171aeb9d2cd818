#!/usr/bin/env python3
"""Judge make signoff from the result of each of its parts and the open items of signoff/pending."""

import argparse
import sys

KINDS = ("part", "check")
RESULTS = ("passed", "FAILED")


def read_results(path):
    results = []
    seen = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in KINDS or fields[2] not in RESULTS:
                raise ValueError(f"{path} line {number}: not a result: {line.rstrip()}")
            kind, name, result = fields
            if name in seen:
                raise ValueError(f"{path} line {number}: {name} is listed twice")
            seen.add(name)
            results.append((kind, name, result))
    if not any(kind == "check" for kind, _, _ in results):
        raise ValueError(f"{path}: no own check is listed")
    return results


def read_pending(path):
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            fields = line.split(None, 1)
            if len(fields) < 2 or not fields[1].strip():
                raise ValueError(f"{path} line {number}: {fields[0]} has no reason")
            rows[fields[0]] = fields[1].strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="one line a part: part or check, name, passed or FAILED")
    parser.add_argument("--pending", required=True, help="open items, a key and its reason a line")
    arguments = parser.parse_args()

    try:
        results = read_results(arguments.results)
        pending = read_pending(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL signoff summary: {error}")
        return 1

    checks = [(name, result) for kind, name, result in results if kind == "check"]
    failed_parts = [name for kind, name, result in results if kind == "part" and result == "FAILED"]
    failed_checks = [name for name, result in checks if result == "FAILED"]
    # a row whose reason starts with 'tool:' is a fault of the sign-off command, for which the
    # own check of that name stands in, so that check's own failure is never pending
    open_rows = {name: reason for name, reason in pending.items() if not reason.startswith("tool:")}
    unlisted = [name for name in failed_checks if name not in open_rows]

    print(f"signoff: {len(results) - len(checks)} parts, {len(failed_parts)} failed; "
          f"{len(checks)} own checks, {len(failed_checks)} failed")
    for name in failed_checks:
        if name in open_rows:
            reason = open_rows[name]
            if len(reason) > 72:
                reason = reason[:72].rstrip() + " ..."
            print(f"signoff: {name} FAILED, pending: {reason}")
        elif name in pending:
            print(f"signoff: {name} FAILED, not pending: it stands in for a tool: row")
        else:
            print(f"signoff: {name} FAILED, not pending")
    for name in failed_parts:
        print(f"FAIL part {name} failed")
    for name in unlisted:
        if name in pending:
            print(f"FAIL own check {name} failed and stands in for sign-off's row of {arguments.pending}")
        else:
            print(f"FAIL own check {name} failed and is not a row of {arguments.pending}")
    if failed_parts or unlisted:
        return 1
    if failed_checks:
        print(f"signoff: open, every own check that failed is a row of {arguments.pending}")
    else:
        print("signoff: every part and own check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
