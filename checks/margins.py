#!/usr/bin/env python3
"""Stage margins against the drift of each stage's worst setup slack to the extracted slack of the finished level."""

import argparse
import re
import sys

CLOCKS = ("clk", "egr_clk")
# stage, report and margin variable; the top times routing on the global routes in its groute stage
STAGES = {
    "slice": [
        ("placement", "place_timing.rpt", "stage_margin_place"),
        ("clock tree", "cts_timing.rpt", "stage_margin_cts"),
        ("routing", "route_timing.rpt", "stage_margin_route"),
    ],
    "top": [
        ("placement", "place_timing.rpt", "stage_margin_place"),
        ("clock tree", "cts_timing.rpt", "stage_margin_cts"),
        ("routing", "groute_timing.rpt", "stage_margin_route"),
    ],
}
FINAL = "finish_timing.rpt"
SETUP_CORNERS = ("SS", "slow")


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(-?[0-9.]+)\s*(#.*)?$", line)
            if found:
                values[found[1]] = float(found[2])
    return values


def margin_of(values, name, path):
    if name in values:
        return values[name], name
    if "setup_margin" in values:
        return values["setup_margin"], "setup_margin"
    raise ValueError(f"{path}: no {name} and no setup_margin")


def setup_slack(path):
    """Worst setup slack of each clock at the setup corner, from either level's STAGE_timing.rpt."""
    slack = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or words[0] not in CLOCKS or words[1] not in SETUP_CORNERS or words[2] != "setup":
                continue
            value = words[4] if words[3] == "wns" else words[3]
            if value == "none":
                raise ValueError(f"{path}: {words[0]} has no setup path")
            slack[words[0]] = float(value)
    missing = [clock for clock in CLOCKS if clock not in slack]
    if missing:
        raise ValueError(f"{path}: no setup slack of {', '.join(missing)} at SS")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "REPORTS", "SETTINGS"),
                        help="slice or top, its reports folder and the flow settings holding its margins")
    parser.add_argument("--output", help="file for the table as well")
    arguments = parser.parse_args()

    lines = [f"{'level':6} {'stage':11} {'clock':8} {'margin':>7} {'stage':>8} {'final':>8} {'drift':>8}  verdict"]
    faults = []
    for level, reports, settings_file in arguments.level:
        if level not in STAGES:
            faults.append(f"{level}: no such level")
            continue
        try:
            values = settings(settings_file)
            final = setup_slack(f"{reports}/{FINAL}")
        except (OSError, ValueError) as error:
            faults.append(f"{level}: {error}")
            continue
        for stage, report, variable in STAGES[level]:
            try:
                margin, source = margin_of(values, variable, settings_file)
                slack = setup_slack(f"{reports}/{report}")
            except (OSError, ValueError) as error:
                faults.append(f"{level} {stage}: {error}")
                continue
            for clock in CLOCKS:
                drift = final[clock] - slack[clock]
                verdicts = []
                if slack[clock] < margin:
                    verdicts.append("stage below its margin")
                if drift < -margin:
                    verdicts.append("loss over the margin")
                if verdicts:
                    faults.append(f"{level} {stage} {clock}: {', '.join(verdicts)}")
                note = "ok" if not verdicts else "FAIL: " + ", ".join(verdicts)
                if drift > margin:
                    note += ", gain over the margin"
                lines.append(f"{level:6} {stage:11} {clock:8} {margin:7.1f} {slack[clock]:8.1f} "
                             f"{final[clock]:8.1f} {drift:+8.1f}  {note} ({source})")

    text = "\n".join(lines)
    print(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text + "\n")
    for fault in faults:
        print(f"margins: {fault}")
    print(f"margins: {'failed' if faults else 'passed'}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
