#!/usr/bin/env python3
"""Count the repair buffers and hold cells of routed layouts by the step that put them in and by
cause, from the census that each stage of the flow writes, and set releases side by side."""

import argparse
import collections
import glob
import os
import sys

from instance_counts import placed as layout_cells

CLASSES = [
    ("input ports", "repair"), ("output ports", "repair"), ("long nets", "repair"), ("band long nets", "repair"),
    ("fanout", "repair"), ("capacitance", "repair"), ("slew", "repair"), ("slew margin", "repair"),
    ("slew or capacitance", "repair"), ("setup", "repair"),
    ("hold, input ports", "hold"), ("hold, output ports", "hold"), ("hold, slice inputs", "hold"),
    ("hold, register files", "hold"), ("hold, scan chains", "hold"), ("hold, registers", "hold"),
]
KNOWN = {name for name, _ in CLASSES} | {"clock", "spares"}


def census(folder):
    files = sorted(glob.glob(os.path.join(folder, "*_census.tsv")))
    if not files:
        raise ValueError(f"{folder}: no census files")
    added = {}
    for path in files:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["stage", "step", "cause", "instance", "master"]:
                raise ValueError(f"{path}: unexpected header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5 or fields[2] not in KNOWN:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                added[fields[3].replace("\\", "")] = (fields[0], fields[1], fields[2])
    return added


def count(level):
    """Cells of the routed layout by class and by stage and step; cells that no census names are
    those of the netlist, taps, fill, macros and cells of an ECO."""
    cells = layout_cells(level["def"])
    added = census(level["census"])
    by_class = collections.Counter()
    by_step = collections.Counter()
    for name in cells:
        if name in added:
            stage, step, cause = added[name]
            by_class[cause] += 1
            by_step[(stage, step, "hold" if cause.startswith("hold") else cause if cause in ("clock", "spares") else "repair")] += 1
    return by_class, by_step, len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("TITLE", "DEF", "CENSUS_FOLDER", "COPIES"))
    arguments = parser.parse_args()
    levels = [{"title": title, "def": path, "census": folder, "copies": int(copies)}
              for title, path, folder, copies in arguments.level]
    results = []
    try:
        for level in levels:
            results.append(count(level))
    except (OSError, ValueError) as error:
        print(f"FAIL instance census: {error}")
        return 1

    width = max(14, *(len(level["title"]) + 2 for level in levels))
    print(f"{'class':<22}" + "".join(f"{level['title']:>{width}}" for level in levels))
    for kind in ("repair", "hold"):
        for name, group in CLASSES:
            if group != kind:
                continue
            values = [by_class[name] for by_class, _, _ in results]
            if any(values):
                print(f"{name:<22}" + "".join(f"{value:>{width},}" for value in values))
        total = [sum(by_class[name] for name, group in CLASSES if group == kind) for by_class, _, _ in results]
        print(f"{'all ' + kind:<22}" + "".join(f"{value:>{width},}" for value in total))
    for name in ("clock", "spares"):
        print(f"{name:<22}" + "".join(f"{by_class[name]:>{width},}" for by_class, _, _ in results))

    releases = collections.defaultdict(lambda: collections.Counter())
    for level, (by_class, _, _) in zip(levels, results):
        release = level["title"].split()[-1]
        for name, group in CLASSES:
            releases[release][group] += level["copies"] * by_class[name]
    for release, totals in releases.items():
        print(f"unit {release}: {totals['repair']:,} repair buffers, {totals['hold']:,} hold cells")

    print()
    for level, (_, by_step, _) in zip(levels, results):
        print(f"{level['title']} by stage and step")
        for (stage, step, kind), value in sorted(by_step.items()):
            print(f"  {stage:<8}{step:<26}{kind:<8}{value:>8,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
