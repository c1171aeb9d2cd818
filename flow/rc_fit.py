#!/usr/bin/env python3
"""Per-layer rc scales that make global-route slack track extracted slack."""

import argparse
import csv
import datetime
import math
import random
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
QUANTITIES = [f"{layer}.{kind}" for layer in LAYERS for kind in ("r", "c")] + ["V.r"]
STEP = 0.15
LOWEST, HIGHEST = 0.5, 2.0
# pulls an unseen quantity (M7 on the slice alone) back to its stock value
RIDGE = 4.0


def read_scales(path):
    scales = {quantity: 1.0 for quantity in QUANTITIES}
    if path:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in scales:
                    scales[words[0]] = float(words[1])
    return scales


def write_scales(path, scales):
    with open(path, "w") as handle:
        for quantity in QUANTITIES:
            handle.write(f"{quantity} {scales[quantity]:.4f}\n")


def trial_line(name, scales):
    words = [name]
    for quantity in QUANTITIES:
        if quantity == "V.r":
            for via in VIAS:
                words += [f"{via}.r", f"{scales[quantity]:.4f}"]
        else:
            words += [quantity, f"{scales[quantity]:.4f}"]
    return " ".join(words)


def read_trials(path):
    trials = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            scales = {quantity: 1.0 for quantity in QUANTITIES}
            for quantity, value in zip(words[1::2], words[2::2]):
                if quantity in scales:
                    scales[quantity] = float(value)
                elif re.fullmatch(r"V\d\.r", quantity):
                    scales["V.r"] = float(value)
            trials[words[0]] = scales
    return trials


def read_level(folder):
    with open(f"{folder}/extracted.tsv") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))[1:]
    names = [row[0] for row in rows]
    extracted = [float(row[1]) for row in rows]
    with open(f"{folder}/global.tsv") as handle:
        table = list(csv.reader(handle, delimiter="\t"))
    if table[0][1:] != names:
        sys.exit(f"rc fit: endpoints of {folder}/global.tsv differ from extracted.tsv")
    runs = {}
    for row in table[1:]:
        values = [float(value) for value in row[1:]]
        if any(math.isnan(value) for value in values):
            sys.exit(f"rc fit: trial {row[0]} in {folder} left endpoints untimed")
        runs[row[0]] = values
    return names, extracted, runs


def agreement(extracted, global_slack):
    deltas = [g - e for g, e in zip(global_slack, extracted)]
    absolute = [abs(delta) for delta in deltas]
    return max(absolute), sum(absolute) / len(absolute), sum(deltas) / len(deltas)


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for k in range(column, size + 1):
                    rows[row][k] -= factor * rows[column][k]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def command_trials(arguments):
    centre = read_scales(arguments.centre)
    lines = [trial_line("centre", centre)]
    for quantity in QUANTITIES:
        moved = dict(centre)
        moved[quantity] = centre[quantity] * (1.0 + STEP)
        lines.append(trial_line(quantity, moved))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def keep_best(path, measured, centre):
    """Keep the scales of a measured centre when they beat those kept so far."""
    if not path:
        return
    kept = None
    try:
        with open(path) as handle:
            kept = float(handle.readline().split()[1])
    except (OSError, IndexError, ValueError):
        pass
    if kept is None or measured < kept:
        with open(path, "w") as handle:
            handle.write(f"# {measured:.2f} ps, the worst |delta| of both levels at these scales\n")
            for quantity in QUANTITIES:
                handle.write(f"{quantity} {centre[quantity]:.4f}\n")


def command_search(arguments):
    centre = read_scales(arguments.centre)
    around = read_scales(arguments.around) if arguments.around else centre
    generator = random.Random(arguments.seed)
    lines = [trial_line("centre", centre)]
    for index in range(arguments.count):
        moved = {q: min(max(value * (1.0 + generator.uniform(-arguments.spread, arguments.spread)), LOWEST), HIGHEST)
                 for q, value in around.items()}
        lines.append(trial_line(f"candidate{index}", moved))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def command_pick(arguments):
    trials = read_trials(arguments.trials)
    worst = {name: 0.0 for name in trials}
    for folder in arguments.level:
        names, extracted, runs = read_level(folder)
        for name in trials:
            peak, mean, _ = agreement(extracted, runs[name])
            worst[name] = max(worst[name], peak)
        peak, mean, _ = agreement(extracted, runs["centre"])
        print(f"rc fit: {folder} at the centre, max |delta| {peak:.1f} ps, mean {mean:.1f} ps")
    keep_best(arguments.best, worst["centre"], trials["centre"])
    chosen = min(worst, key=worst.get)
    print(f"rc fit: {chosen} next, max |delta| {worst[chosen]:.1f} ps against the centre's extraction")
    write_scales(arguments.output, trials[chosen])


def command_fit(arguments):
    trials = read_trials(arguments.trials)
    centre = trials["centre"]
    rows, targets = [], []
    measured = 0.0
    for folder in arguments.level:
        names, extracted, runs = read_level(folder)
        base = runs["centre"]
        for index in range(len(names)):
            gradient = []
            for quantity in QUANTITIES:
                step = trials[quantity][quantity] - centre[quantity]
                gradient.append((runs[quantity][index] - base[index]) / step)
            rows.append(gradient)
            targets.append(extracted[index] - base[index])
        worst, mean, _ = agreement(extracted, base)
        measured = max(measured, worst)
        print(f"rc fit: {folder} at the centre, max |delta| {worst:.1f} ps, mean {mean:.1f} ps")

    # Lawson's reweighting of least squares, which tends to the smallest worst difference;
    # each step stays within the trust region, where the linear model holds
    count = len(QUANTITIES)
    lower = [max(LOWEST, centre[q] - arguments.trust) - centre[q] for q in QUANTITIES]
    upper = [min(HIGHEST, centre[q] + arguments.trust) - centre[q] for q in QUANTITIES]
    weights = [1.0 / len(rows)] * len(rows)
    best_peak, best_shift = None, [0.0] * count
    for _ in range(arguments.iterations):
        normal = [[0.0] * count for _ in range(count)]
        right = [0.0] * count
        for row, target, weight in zip(rows, targets, weights):
            weighted = [weight * value for value in row]
            for i in range(count):
                right[i] += weighted[i] * target
                line = normal[i]
                for j in range(i, count):
                    line[j] += weighted[i] * row[j]
        for i in range(count):
            for j in range(i):
                normal[i][j] = normal[j][i]
        diagonal = sum(normal[i][i] for i in range(count)) / count
        for i in range(count):
            normal[i][i] += RIDGE * 1e-3 * diagonal
        shift = [min(max(value, low), high) for value, low, high in zip(solve(normal, right), lower, upper)]
        residuals = [target - sum(r * s for r, s in zip(row, shift)) for row, target in zip(rows, targets)]
        peak = max(abs(value) for value in residuals)
        if best_peak is None or peak < best_peak:
            best_peak, best_shift = peak, shift
        weights = [weight * abs(value) for weight, value in zip(weights, residuals)]
        total = sum(weights) or 1.0
        weights = [max(weight / total, 1e-12) for weight in weights]
    print(f"rc fit: predicted max |delta| {best_peak:.1f} ps")

    keep_best(arguments.best, measured, centre)

    fitted = {q: centre[q] + s for q, s in zip(QUANTITIES, best_shift)}
    write_scales(arguments.output, fitted)
    print("rc fit: " + " ".join(f"{q} {fitted[q]:.3f}" for q in QUANTITIES))


def command_measure(arguments):
    failed = False
    for folder in arguments.level:
        names, extracted, runs = read_level(folder)
        if arguments.trial not in runs:
            sys.exit(f"rc fit: no trial {arguments.trial} in {folder}/global.tsv")
        if len(names) < arguments.endpoints:
            print(f"rc fit: {folder} has {len(names)} endpoints, {arguments.endpoints} needed")
            failed = True
        worst, mean, signed = agreement(extracted, runs[arguments.trial])
        verdict = "pass" if worst <= arguments.limit else "FAIL"
        print(f"rc fit: {folder}: {len(names)} endpoints, max |delta| {worst:.1f} ps, "
              f"mean |delta| {mean:.1f} ps, mean delta {signed:+.1f} ps, limit {arguments.limit:g} ps: {verdict}")
        failed |= worst > arguments.limit
    sys.exit(1 if failed else 0)


def read_stock(path):
    layers, vias = {}, {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                layers[found[1]] = (float(found[2]), float(found[3]))
            found = re.match(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if found:
                vias[found[1]] = float(found[2])
    return layers, vias


def command_table(arguments):
    scales = read_scales(arguments.scales)
    with open(arguments.scales) as handle:
        found = re.match(r"# ([0-9.]+) ps", handle.readline())
    if not found:
        sys.exit(f"rc fit: {arguments.scales} holds no measured scales")
    layers, vias = read_stock(arguments.stock)
    date = datetime.date.today().isoformat()
    lines = [
        f"# generated by flow/rc_fit.py (make rc-fit) on {date} from {arguments.run}, "
        f"worst |delta| {found[1]} ps on the two levels; do not edit",
        "# wire rc fitted to extraction, in kilohm and fF per um; scales over the platform's setRC values",
    ]
    for layer in LAYERS:
        resistance, capacitance = layers[layer]
        r_scale, c_scale = scales[f"{layer}.r"], scales[f"{layer}.c"]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance * r_scale:.5E} "
                     f"-capacitance {capacitance * c_scale:.5E}")
        lines.append(f"# {layer} scales r {r_scale:.3f} c {c_scale:.3f}")
    for via in VIAS:
        lines.append(f"set_layer_rc -via {via} -resistance {vias[via] * scales['V.r']:.4E}")
    lines.append(f"# vias scale r {scales['V.r']:.3f}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if float(found[1]) > arguments.limit:
        sys.exit(f"rc fit: the best scales measured {found[1]} ps, over the limit of {arguments.limit:g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    trials = commands.add_parser("trials", help="centre and one step of each quantity")
    trials.add_argument("--centre", help="scales to start from, stock when left out")
    trials.add_argument("--output", required=True)
    trials.set_defaults(handler=command_trials)

    fit = commands.add_parser("fit", help="scales from the sweeps of one or more levels")
    fit.add_argument("--trials", required=True)
    fit.add_argument("--level", action="append", required=True, help="folder of a level's tables")
    fit.add_argument("--trust", type=float, default=0.2, help="largest change of a scale in one round")
    fit.add_argument("--iterations", type=int, default=200)
    fit.add_argument("--best", help="file of the best measured scales, kept across rounds")
    fit.add_argument("--output", required=True)
    fit.set_defaults(handler=command_fit)

    search = commands.add_parser("search", help="centre and random candidates around it")
    search.add_argument("--centre", required=True, help="scales measured first, on their own extraction")
    search.add_argument("--around", help="scales the candidates scatter around, the centre when left out")
    search.add_argument("--count", type=int, default=40)
    search.add_argument("--spread", type=float, default=0.08, help="largest relative change of a scale")
    search.add_argument("--seed", type=int, default=1)
    search.add_argument("--output", required=True)
    search.set_defaults(handler=command_search)

    pick = commands.add_parser("pick", help="the candidate with the smallest worst difference")
    pick.add_argument("--trials", required=True)
    pick.add_argument("--level", action="append", required=True)
    pick.add_argument("--best", required=True)
    pick.add_argument("--output", required=True)
    pick.set_defaults(handler=command_pick)

    measure = commands.add_parser("measure", help="max and mean |delta| of one trial, against a limit")
    measure.add_argument("--level", action="append", required=True)
    measure.add_argument("--trial", default="base")
    measure.add_argument("--limit", type=float, default=25.0)
    measure.add_argument("--endpoints", type=int, default=1000)
    measure.set_defaults(handler=command_measure)

    table = commands.add_parser("table", help="the kit's table of fitted values")
    table.add_argument("--scales", required=True)
    table.add_argument("--stock", required=True, help="layer_rc.tcl with the platform's values")
    table.add_argument("--run", required=True, help="commit and databases of the run, for the first line")
    table.add_argument("--limit", type=float, default=25.0)
    table.add_argument("--output", required=True)
    table.set_defaults(handler=command_table)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
