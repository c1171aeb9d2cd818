# the gathered hand-off with one view damaged, and a manifest that lists the damaged file
import argparse
import hashlib
import os
import re
import shutil
import sys


def drop_pin(text, pin):
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"case: no pin {pin}")
    start = text.rfind("\n", 0, start) + 1
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start] + text[position + 2:]
    sys.exit(f"case: pin {pin} is not closed")


def widen(text, step):
    size = re.search(r"^(\s*SIZE )([\d.]+)( BY [\d.]+ ;)", text, re.M)
    if not size:
        sys.exit("case: no SIZE line")
    width = f"{float(size.group(2)) + step:.3f}"
    return text[:size.start()] + size.group(1) + width + size.group(3) + text[size.end():]


def source_after_header(text, name):
    lines = text.splitlines(keepends=True)
    header = 0
    while header < len(lines) and lines[header].startswith("#"):
        header += 1
    return "".join(lines[:header] + [f"source {name}\n"] + lines[header:])


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"case: '{old}' is not there exactly once")
    return text.replace(old, new)


damages = {
    "library_pin": ("eci_slice_shift_fast.lib", lambda text: drop_pin(text, "flag_taken")),
    "lef_size": ("eci.lef", lambda text: widen(text, 0.054)),
    "sdc_source": ("eci_slice_func_slow.sdc", lambda text: source_after_header(text, "eci_slice_budgets.tcl")),
    "sdc_budget": ("eci_func_slow.sdc", lambda text: replace_once(
        text, "-max 625 [get_ports gnt_*]", "-max 600 [get_ports gnt_*]")),
}

parser = argparse.ArgumentParser()
parser.add_argument("--case", choices=sorted(damages), required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

name, damage = damages[args.case]
source = os.path.abspath(args.source)
shutil.rmtree(args.output, ignore_errors=True)
os.makedirs(args.output)

# large views stay links to the source
for entry in sorted(os.listdir(source)):
    if entry not in (name, "manifest.txt"):
        os.symlink(os.path.join(source, entry), os.path.join(args.output, entry))
with open(os.path.join(source, name)) as stream:
    damaged = damage(stream.read())
with open(os.path.join(args.output, name), "w") as stream:
    stream.write(damaged)

with open(os.path.join(source, "manifest.txt")) as stream:
    lines = stream.read().splitlines()
data = damaged.encode()
row = "%-28s %12d  %s" % (name, len(data), hashlib.sha256(data).hexdigest())
lines = [row if line.split()[:1] == [name] else line for line in lines]
with open(os.path.join(args.output, "manifest.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"case {args.case}: {name} damaged in {args.output}")
