#!/usr/bin/env python3
"""Count the spare cells of a routed level by type and region, and check their ties and their reach."""

import argparse
import re
import sys

SETTINGS = ("spare_mix", "spare_dense", "spare_distance", "spare_tie_loads")
UNCOUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class ReadError(Exception):
    pass


def tcl_word(text, position, where):
    """The Tcl word at a position, plain or braced, and the position after it."""
    while position < len(text) and text[position].isspace():
        position += 1
    if position >= len(text):
        return None, position
    if text[position] != "{":
        match = re.compile(r"\S+").match(text, position)
        if any(character in match.group(0) for character in "$[\"\\{}"):
            raise ReadError(f"{where}: '{match.group(0)}' is not a plain word")
        return match.group(0), match.end()
    depth = 0
    index = position
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[position + 1:index], index + 1
        index += 1
    raise ReadError(f"{where}: unbalanced braces")


def tcl_words(text, where):
    words = []
    word, position = tcl_word(text, 0, where)
    while word is not None:
        words.append(word)
        word, position = tcl_word(text, position, where)
    return words


def settings(path):
    """The spare settings of a level, each set to a plain word or a braced list."""
    with open(path) as stream:
        text = stream.read()
    found = {}
    for match in re.finditer(r"^[ \t]*set[ \t]+(spare_\w+)[ \t]+", text, re.M):
        if text.startswith("{", match.end()):
            found[match.group(1)] = tcl_word(text, match.end(), f"{path}: {match.group(1)}")[0]
        else:
            found[match.group(1)] = text[match.end():].split("\n", 1)[0].strip()
    missing = [name for name in SETTINGS if name not in found]
    if missing:
        raise ReadError(f"{path} sets no {', '.join(missing)}")
    mix_words = tcl_words(found["spare_mix"], f"{path}: spare_mix")
    dense_words = tcl_words(found["spare_dense"], f"{path}: spare_dense")
    if len(mix_words) % 2 or not mix_words or len(dense_words) % 3:
        raise ReadError(f"{path}: spare_mix takes pairs and spare_dense triples")
    try:
        mix = {mix_words[index]: int(mix_words[index + 1]) for index in range(0, len(mix_words), 2)}
        dense = [(dense_words[index], dense_words[index + 1], int(dense_words[index + 2]))
                 for index in range(0, len(dense_words), 3)]
        distance = float(found["spare_distance"])
        tie_loads = int(found["spare_tie_loads"])
    except ValueError as error:
        raise ReadError(f"{path}: {error}")
    prefix = found.get("spare_prefix", "spare_")
    return mix, dense, distance, tie_loads, prefix


def lefs(paths):
    """Size, class and signal pins of every macro of the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as stream:
            master = None
            pin = None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1].rstrip(";")
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, master in masters.items():
        if master["size"] is None:
            raise ReadError(f"LEF macro {name} has no size")
    return masters


def unescape(name):
    return name.replace("\\", "")


def layout(path):
    """Components, rows and net connections of a DEF."""
    units = None
    components = {}
    expected_components = None
    nets = {}
    expected_nets = None
    rows = []
    section = None
    statement = ""
    net = None
    connecting = False
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((int(words[3]), int(words[4]), int(words[3]) + int(words[7]) * int(words[11])))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                    expected_components = int(line.split()[1])
                elif line.startswith("NETS "):
                    section = "nets"
                    expected_nets = int(line.split()[1])
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if not words or words[0] != "-":
                    raise ReadError(f"{path}: cannot read component '{' '.join(words[:4])}'")
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
                components[unescape(words[1])] = {
                    "master": words[2],
                    "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None}
            elif section == "nets":
                words = line.split()
                if words and words[0] == "-":
                    net = unescape(words[1])
                    nets[net] = []
                    connecting = True
                    words = words[2:]
                if not connecting:
                    continue
                index = 0
                while index < len(words):
                    if words[index] in ("+", ";"):
                        connecting = False
                        break
                    if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                        raise ReadError(f"{path}: cannot read the connections of net {net}")
                    nets[net].append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
    if units is None or not rows:
        raise ReadError(f"{path}: no units or no rows")
    if expected_components is None or len(components) != expected_components:
        raise ReadError(f"{path}: read {len(components)} components of {expected_components}")
    if expected_nets is None or len(nets) != expected_nets:
        raise ReadError(f"{path}: read {len(nets)} nets of {expected_nets}")
    return units, components, nets, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings, spare_* variables")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--level", default="")
    arguments = parser.parse_args()

    try:
        mix, dense, limit, tie_loads, prefix = settings(arguments.settings)
        masters = lefs(arguments.lef)
        units, components, nets, rows = layout(arguments.def_path)
    except (OSError, ReadError, ValueError, IndexError) as error:
        print(f"FAIL spares: cannot read the inputs: {error}")
        return 1

    level = arguments.level or arguments.def_path
    failures = []
    spare_name = re.compile(rf"^{re.escape(prefix)}([a-z][a-z0-9]*)_([0-9]+)_([a-z0-9]+)_([0-9]+)$")
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        print(f"FAIL spares: {len(unknown)} masters of the DEF are in no LEF given, such as {unknown[0]}")
        return 1

    def centre(component):
        x, y, orient = component["place"]
        width, height = masters[component["master"]]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    def is_tie(master):
        pins = [pin for pin in masters[master]["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
        return len(pins) == 1 and pins[0]["direction"] == "OUTPUT"

    # spares by group
    groups = {}
    for name, component in components.items():
        if not name.startswith(prefix):
            continue
        match = spare_name.match(name)
        if not match:
            failures.append(f"{name} is named as no spare of a group")
            continue
        if component["place"] is None:
            failures.append(f"{name} is not placed")
            continue
        region, index = match.group(1), int(match.group(2))
        group = groups.setdefault(index, {"region": region, "cells": []})
        if group["region"] != region:
            failures.append(f"group {index} holds cells of regions {group['region']} and {region}")
        group["cells"].append(name)
    if not groups:
        print(f"FAIL spares: no cell named {prefix}* in {arguments.def_path}")
        return 1

    # mix and regions
    for index in sorted(groups):
        logic = {}
        for name in groups[index]["cells"]:
            master = components[name]["master"]
            if not is_tie(master):
                logic[master] = logic.get(master, 0) + 1
        for master in sorted(set(logic) | set(mix)):
            if logic.get(master, 0) != mix.get(master, 0):
                failures.append(f"group {index} has {logic.get(master, 0)} {master}, the mix gives {mix.get(master, 0)}")
    wanted = {region: extra for region, _, extra in dense}
    found = {}
    for group in groups.values():
        found[group["region"]] = found.get(group["region"], 0) + 1
    for region, extra in wanted.items():
        if found.get(region, 0) != extra:
            failures.append(f"region {region} has {found.get(region, 0)} groups, the settings give {extra}")
    for region in sorted(set(found) - set(wanted) - {"grid"}):
        failures.append(f"region {region} is in no setting")
    if not found.get("grid"):
        failures.append("no group on the grid over the rows")

    # ties and outputs
    pins_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pins_of[(instance, pin)] = net
    spare_cells = {name for group in groups.values() for name in group["cells"]}
    tie_nets = {}
    inputs = 0
    outputs = 0
    for name in sorted(spare_cells):
        master = components[name]["master"]
        if is_tie(master):
            net = next((pins_of[(name, pin)] for pin in masters[master]["pins"] if (name, pin) in pins_of), None)
            if net is not None:
                tie_nets.setdefault(net, [])
            continue
        for pin, info in masters[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pins_of.get((name, pin))
            if info["direction"] == "OUTPUT":
                outputs += 1
                others = [connection for connection in nets.get(net, []) if connection != (name, pin)]
                if others:
                    failures.append(f"{name}/{pin} drives {len(others)} loads, such as {'/'.join(others[0])}")
                continue
            inputs += 1
            if net is None:
                failures.append(f"{name}/{pin} is on no net")
                continue
            tie_nets.setdefault(net, []).append(f"{name}/{pin}")
    for net in sorted(tie_nets):
        if net in components:
            failures.append(f"{net}: tie net named as a cell, which a netlist cannot hold")
    for net in sorted(tie_nets):
        drivers = []
        loads = 0
        for instance, pin in nets[net]:
            if instance == "PIN":
                drivers.append(f"port {pin}")
                continue
            master = components[instance]["master"]
            direction = masters[master]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers.append(f"{instance}/{pin}")
                if not (is_tie(master) and instance in spare_cells):
                    failures.append(f"{net}: spare inputs driven by {instance}/{pin}, which is no spare tie cell")
            elif instance not in spare_cells or is_tie(master):
                failures.append(f"{net}: tie net also loads {instance}/{pin}, which is no spare input")
            else:
                loads += 1
        if len(drivers) != 1:
            failures.append(f"{net}: {len(drivers)} drivers of the spare inputs {', '.join(tie_nets[net][:3])}")
        if loads > tie_loads:
            failures.append(f"{net}: a tie cell with {loads} loads, over {tie_loads}")

    # reach: every counted standard cell within the distance of its nearest group
    points = {}
    for index, group in groups.items():
        xs, ys = zip(*(centre(components[name]) for name in group["cells"]))
        points[index] = (sum(xs) / len(xs), sum(ys) / len(ys))
    worst = (0.0, "", None)
    beyond = 0
    counted = 0
    for name, component in components.items():
        master = component["master"]
        if (name in spare_cells or component["place"] is None or UNCOUNTED.match(master)
                or not masters[master]["class"].startswith("CORE")
                or masters[master]["class"] in ("CORE WELLTAP", "CORE SPACER")):
            continue
        counted += 1
        x, y = centre(component)
        nearest, index = min((abs(x - gx) + abs(y - gy), index) for index, (gx, gy) in points.items())
        if nearest > worst[0]:
            worst = (nearest, name, index)
        if nearest > limit:
            beyond += 1
    if counted == 0:
        failures.append("no standard cell to measure the distance from")
    elif beyond:
        failures.append(f"{beyond} of {counted} cells lie over {limit:.1f} um from a group, the farthest {worst[1]} "
                        f"at {worst[0]:.1f} um")

    # each group of a dense region within the distance of a cell of that region
    for region, pattern, _ in dense:
        try:
            members = [centre(component) for name, component in components.items()
                       if component["place"] is not None and name not in spare_cells and re.search(pattern, name)]
        except re.error as error:
            failures.append(f"region {region}: pattern {pattern} does not compile: {error}")
            continue
        if not members:
            failures.append(f"region {region}: no placed cell matches {pattern}")
            continue
        for index, group in groups.items():
            if group["region"] != region:
                continue
            gx, gy = points[index]
            reach = min(abs(x - gx) + abs(y - gy) for x, y in members)
            if reach > limit:
                failures.append(f"group {index} of region {region} lies {reach:.1f} um from the region's cells")

    # counts by type and region
    regions = ["grid"] + [region for region, _, _ in dense]
    regions += sorted(set(found) - set(regions))
    table = {}
    area = {}
    for group in groups.values():
        for name in group["cells"]:
            master = components[name]["master"]
            table.setdefault(master, {}).setdefault(group["region"], 0)
            table[master][group["region"]] += 1
            width, height = masters[master]["size"]
            area[group["region"]] = area.get(group["region"], 0.0) + width * height
    # the core is the rows' extent, the last row's height taken from the row pitch
    heights = sorted({row[1] for row in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    core_width = max(row[2] for row in rows) - min(row[0] for row in rows)
    core = core_width * (heights[-1] + pitch - heights[0]) / units ** 2
    total_area = sum(area.values())
    cell_count = len(spare_cells)
    print(f"spares {level}: {len(groups)} groups, {cell_count} cells, {total_area:.1f} um2, "
          f"{100 * total_area / core:.2f}% of the core of {core:.1f} um2")
    print(f"{'master':<24}" + "".join(f"{region:>9}" for region in regions) + f"{'total':>9}")
    for master in sorted(table):
        counts = [table[master].get(region, 0) for region in regions]
        print(f"{master:<24}" + "".join(f"{count:>9}" for count in counts) + f"{sum(counts):>9}")
    print(f"{'groups':<24}" + "".join(f"{found.get(region, 0):>9}" for region in regions) + f"{len(groups):>9}")
    print(f"{'area, um2':<24}" + "".join(f"{area.get(region, 0.0):>9.1f}" for region in regions)
          + f"{total_area:>9.1f}")
    print(f"ties: {inputs} spare inputs on {len(tie_nets)} tie nets of at most {tie_loads} loads; "
          f"{outputs} spare outputs")
    print(f"distance: {counted} cells, the farthest {worst[1]} at {worst[0]:.1f} um from group {worst[2]} "
          f"(at most {limit:.1f} um, x plus y)")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"spares: {len(failures)} failures in {arguments.def_path}")
        return 1
    print(f"spares: passed on {arguments.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
