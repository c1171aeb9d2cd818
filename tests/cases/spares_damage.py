# a routed DEF with its spares damaged: the first spare NAND2 untied on pin A, or a group of a
# region taken out with its tie nets, the first or the one nearest the north-west corner
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, choices=["untie", "name", "group"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--region", default="regs")
    parser.add_argument("--pick", default="first", choices=["first", "northwest"])
    parser.add_argument("--prefix", default="spare_")
    arguments = parser.parse_args()

    with open(arguments.def_path) as stream:
        lines = stream.readlines()
    names = [line.split()[1] for line in lines if line.startswith("    - ") and line.split()[1].startswith(arguments.prefix)]
    if arguments.case == "untie":
        targets = sorted(name for name in names if re.match(rf"{re.escape(arguments.prefix)}[a-z0-9]+_[0-9]+_nand2_0$", name))
        if not targets:
            print(f"spares case: no spare NAND2 in {arguments.def_path}")
            return 1
        pin = re.compile(rf"\( {re.escape(targets[0])} A \) ")
        section = None
        for index, line in enumerate(lines):
            if line.startswith(("COMPONENTS ", "NETS ", "END ")):
                section = line.split()[0] if not line.startswith("END ") else None
            if section == "NETS" and line.startswith("    - ") and pin.search(line):
                lines[index] = pin.sub("", line, count=1)
                break
        else:
            print(f"spares case: {targets[0]}/A is on no net in {arguments.def_path}")
            return 1
        print(f"spares case: {targets[0]}/A untied")
    elif arguments.case == "name":
        # a tie net renamed as its tie cell, which a netlist cannot hold
        section = None
        for index, line in enumerate(lines):
            if line.startswith(("COMPONENTS ", "NETS ", "END ")):
                section = line.split()[0] if not line.startswith("END ") else None
            match = re.match(rf"    - ({re.escape(arguments.prefix)}\S+_tie(lo|hi)_[0-9]+)_net ", line)
            if section == "NETS" and match:
                lines[index] = line.replace(f"{match.group(1)}_net ", f"{match.group(1)} ", 1)
                print(f"spares case: tie net {match.group(1)}_net renamed {match.group(1)}")
                break
        else:
            print(f"spares case: no spare tie net in {arguments.def_path}")
            return 1
    else:
        places = {}
        for line in lines:
            match = re.match(rf"    - ({re.escape(arguments.prefix)}{arguments.region}_([0-9]+)_\S+) .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                places.setdefault(int(match.group(2)), []).append(int(match.group(3)) - int(match.group(4)))
        if not places:
            print(f"spares case: no placed group of region {arguments.region} in {arguments.def_path}")
            return 1
        if arguments.pick == "first":
            group = min(places)
        else:
            group = min(places, key=lambda index: sum(places[index]) / len(places[index]))
        gone = {name for name in names if name.startswith(f"{arguments.prefix}{arguments.region}_{group}_")}
        kept = []
        section = None
        removed_components = 0
        removed_nets = 0
        skipping = False
        for line in lines:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            if section == "COMPONENTS" and line.startswith("    - ") and line.split()[1] in gone:
                removed_components += 1
                skipping = not line.rstrip().endswith(";")
                continue
            if section == "NETS" and line.startswith("    - "):
                head, plus, tail = line.partition(" + ")
                connections = re.findall(r"\( (\S+) (\S+) \)", head)
                left = [(instance, pin) for instance, pin in connections if instance not in gone]
                if connections and not left:
                    removed_nets += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
                if len(left) != len(connections):
                    name = head.split()[1]
                    line = f"    - {name} " + "".join(f"( {instance} {pin} ) " for instance, pin in left) + \
                        (plus.strip() + " " + tail if plus else head[head.rfind(")") + 1:].lstrip(" "))
            kept.append(line)
        for index, line in enumerate(kept):
            if line.startswith("COMPONENTS "):
                kept[index] = f"COMPONENTS {int(line.split()[1]) - removed_components} ;\n"
            elif line.startswith("NETS "):
                kept[index] = f"NETS {int(line.split()[1]) - removed_nets} ;\n"
        lines = kept
        print(f"spares case: group {group} of region {arguments.region} taken out, "
              f"{removed_components} cells and {removed_nets} tie nets")
    with open(arguments.output, "w") as stream:
        stream.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
