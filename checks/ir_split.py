#!/usr/bin/env python3
"""Add the static drop of the slice and of the top on each supply net, and hold the sum to the unit's limit."""

import argparse
import json
import re
import sys


def drops(path):
    with open(path) as stream:
        report = json.load(stream)
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise ValueError(f"{path}: the drop was not analysed")
    result = {}
    for item in report["checks"]["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: no drop in '{name}': {item.get('text', '')}")
        result[name[len("drop/"):]] = float(match.group(1))
    if not result:
        raise ValueError(f"{path}: no drop per supply net")
    return report.get("name", path), result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="sign-off report of the slice")
    parser.add_argument("--top", required=True, help="sign-off report of the top")
    parser.add_argument("--limit", type=float, default=3.0, help="drop of the unit per rail, % of the supply")
    arguments = parser.parse_args()

    try:
        slice_name, slice_drops = drops(arguments.slice)
        top_name, top_drops = drops(arguments.top)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"ir split: cannot read the drops: {error}")
        return 1

    failures = 0
    if set(slice_drops) != set(top_drops):
        print(f"FAIL the supply nets differ: {slice_name} {sorted(slice_drops)}, {top_name} {sorted(top_drops)}")
        failures += 1
    print(f"{'net':<8}{slice_name:>12}{top_name:>12}{'sum':>8}  limit")
    for net in sorted(set(slice_drops) & set(top_drops)):
        total = slice_drops[net] + top_drops[net]
        print(f"{net:<8}{slice_drops[net]:>11.3f}%{top_drops[net]:>11.3f}%{total:>7.3f}%  {arguments.limit:.1f}%")
        if total > arguments.limit:
            print(f"FAIL {net}: {total:.3f}% of the supply is above {arguments.limit:.1f}%")
            failures += 1
    if failures:
        return 1
    print("ir split: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
