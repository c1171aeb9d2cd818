#!/usr/bin/env python3
"""Count the synthesized and placed instances of each level by kind, and of the whole unit."""

import argparse
import re
import sys

KINDS = ["logic", "repair", "hold", "clock", "spare", "tap", "fill", "macro"]
LABELS = {"logic": "logic", "repair": "repair buffers", "hold": "hold cells", "clock": "clock cells",
          "spare": "spare cells", "tap": "taps", "fill": "fill and decap", "macro": "macros"}
MACROS = r"^(fakeregfile_|eci_slice$)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

# kinds of the cells that the layout adds, tried in order
ADDED = [
    ("spare", "name", r"^spare_"),
    ("fill", "master", r"^(FILLER|DECAP)"),
    ("tap", "master", r"^TAPCELL"),
    ("hold", "name", r"^hold"),
    ("hold", "master", r"^HB"),
    ("clock", "name", r"^(clkbuf|clkload|macro_clock)"),
    ("repair", "name", r"^(rebuffer|split|buffer|wire|max_length|gate_clone|load_slew|fanout|band_repeater|input|output|port_buffer)"),
    ("logic", "name", r"^remap"),
]


def synthesized(path):
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = master
    if not cells:
        raise ValueError(f"{path}: no instances")
    return cells


def placed(path):
    cells = {}
    inside = False
    expected = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if inside else None
            if match:
                cells[match.group(1).replace("\\", "")] = match.group(2)
    if expected is None or len(cells) != expected:
        raise ValueError(f"{path}: read {len(cells)} components of {expected}")
    return cells


def count(synth_path, def_path):
    synth = synthesized(synth_path)
    layout = placed(def_path)
    before = dict.fromkeys(KINDS, 0)
    after = dict.fromkeys(KINDS, 0)
    for name, master in synth.items():
        before["macro" if re.match(MACROS, master) else "logic"] += 1
    unknown = []
    for name, master in layout.items():
        if re.match(MACROS, master):
            kind = "macro"
        elif name in synth:
            kind = "logic"
        else:
            kind = next((kind for kind, field, pattern in ADDED
                         if re.match(pattern, name if field == "name" else master)), None)
        if kind is None:
            unknown.append(f"{name} ({master})")
        else:
            after[kind] += 1
    if unknown:
        raise ValueError(f"{def_path}: {len(unknown)} instances of no kind, such as {', '.join(unknown[:5])}")
    removed = sum(1 for name in synth if name not in layout)
    return before, after, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", nargs=2, required=True, metavar=("SYNTH", "DEF"))
    parser.add_argument("--top", nargs=2, required=True, metavar=("SYNTH", "DEF"))
    parser.add_argument("--copies", type=int, default=8)
    arguments = parser.parse_args()
    try:
        slice_before, slice_after, slice_removed = count(*arguments.slice)
        top_before, top_after, top_removed = count(*arguments.top)
    except (OSError, ValueError) as error:
        print(f"FAIL instance counts: {error}")
        return 1

    # the slices are macros of the top, so the unit counts what lies inside them instead
    top_before["macro"] -= arguments.copies
    top_after["macro"] -= arguments.copies
    unit_before = {kind: arguments.copies * slice_before[kind] + top_before[kind] for kind in KINDS}
    unit_after = {kind: arguments.copies * slice_after[kind] + top_after[kind] for kind in KINDS}
    columns = [("slice", slice_before, slice_after), ("top own", top_before, top_after),
               ("unit", unit_before, unit_after)]

    print(f"{'kind':<16}" + "".join(f"{title + ' synth':>16}{title + ' placed':>16}" for title, _, _ in columns))
    for kind in KINDS:
        # the spare row stands only where a layout has spares
        if kind == "spare" and not any(after[kind] for _, _, after in columns):
            continue
        print(f"{LABELS[kind]:<16}" + "".join(f"{before[kind]:>16,}{after[kind]:>16,}" for _, before, after in columns))
    cells = ["logic", "repair", "hold", "clock", "spare"]
    for label, kinds in (("cells", cells), ("cells and macros", cells + ["macro"]), ("all", KINDS)):
        print(f"{label:<16}" + "".join(f"{sum(before[k] for k in kinds):>16,}{sum(after[k] for k in kinds):>16,}"
                                       for _, before, after in columns))
    print(f"synthesized cells gone from the layout: slice {slice_removed:,}, top {top_removed:,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
