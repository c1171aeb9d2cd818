# deliberate test fault: the flag arbiter's request register stops seeing stream_release
import argparse
import re
import sys

TARGET = "u_flag_arb.req_valid"
SOURCE = "u_pipe0.flag_out_release"
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK"}

instance_pattern = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")


def fail(message):
    sys.exit(f"equiv_eco_damage: {message}")


def find_register(instances, name):
    found = [inst for inst in instances.values() if inst["name"].split("$")[0] == name and "CLK" in inst["pins"]]
    if len(found) != 1:
        fail(f"expected one register {name}, found {len(found)}")
    return found[0]


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("damaged")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# cells and their nets
instances = {}
drivers = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.group(2), match.group(3).strip(), match.group(4)
    if master in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = dict(pin_pattern.findall(body))
    instance = {"master": master, "name": name.lstrip("\\"), "pins": pins, "span": match.span(4)}
    instances[name] = instance
    if "_ASAP7_" not in master:
        continue
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = instance
if not instances:
    fail(f"no cells read from {args.netlist}")

inputs = set()
for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
    inputs.add(match.group(2))
box_nets = set()
for instance in instances.values():
    if "_ASAP7_" not in instance["master"]:
        for net in instance["pins"].values():
            box_nets.update(part.strip() for part in net.split(","))

# logic cone of the register's D input, up to registers, ports and boxes
target = find_register(instances, TARGET)
cone = []
seen = set()
pending = [target["pins"]["D"]]
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    driver = drivers.get(net)
    if driver is None:
        if re.sub(r"\[\d+\]$", "", net) not in inputs and net not in box_nets and not re.match(r"\d+'b[01]$", net):
            fail(f"net {net} in the cone of {TARGET} has no driver")
        continue
    if "CLK" in driver["pins"]:
        continue
    cone.append(driver)
    pending.extend(net for pin, net in driver["pins"].items() if pin not in OUTPUT_PINS)

# nets that carry the source, through buffers and inverters, and whether inverted
source = find_register(instances, SOURCE)
carried = {}
for pin in ("Q", "QN"):
    if pin in source["pins"]:
        carried[source["pins"][pin]] = pin == "QN"
if not carried:
    fail(f"register {SOURCE} has no Q or QN pin")
grown = True
while grown:
    grown = False
    for instance in instances.values():
        kind = instance["master"][:3]
        net_in, net_out = instance["pins"].get("A"), instance["pins"].get("Y")
        if kind in ("INV", "BUF") and net_in in carried and net_out not in carried:
            carried[net_out] = carried[net_in] ^ (kind == "INV")
            grown = True

# tie each cone input that sees the source to its value with no release
edits = []
for instance in cone:
    if instance["master"][:3] in ("INV", "BUF"):
        continue
    for pin, net in instance["pins"].items():
        if pin not in OUTPUT_PINS and net in carried:
            value = "1'b1" if carried[net] else "1'b0"
            edits.append((instance, pin, net, value))
if not edits:
    fail(f"no gate in the cone of {TARGET} reads {SOURCE}")

changed = {}
for instance, pin, net, value in edits:
    print(f"equiv_eco_damage: {instance['name']} ({instance['master']}) pin {pin}: {net} -> {value}")
    start, end = instance["span"]
    body = changed.get(start, (end, text[start:end]))[1]
    body, count = re.subn(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}({value})", body)
    if count != 1:
        fail(f"pin {pin} of {instance['name']} not found once")
    changed[start] = (end, body)

damaged = []
position = 0
for start in sorted(changed):
    end, body = changed[start]
    damaged.append(text[position:start])
    damaged.append(body)
    position = end
damaged.append(text[position:])

with open(args.damaged, "w") as handle:
    handle.write("".join(damaged))
