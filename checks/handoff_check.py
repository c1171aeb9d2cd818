import argparse
import concurrent.futures
import hashlib
import math
import os
import re
import shlex
import subprocess
import sys
import time

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


class Unreadable(Exception):
    pass


def library_file(level, mode, corner):
    if mode == "func":
        return f"{level}_{corner}.lib"
    return f"{level}_{mode}_{corner}.lib"


def sdc_file(level, mode, corner):
    return f"{level}_{mode}_{corner}.sdc"


def expected_files(level):
    names = [f"{level}.{kind}" for kind in ("gds", "def", "lef", "v")]
    names += [sdc_file(level, mode, corner) for mode in MODES for corner in CORNERS]
    for corner in CORNERS:
        names += [library_file(level, mode, corner) for mode in MODES]
        names.append(f"{level}_{corner}.spef")
    return names


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def listed(names, count=6):
    names = sorted(names)
    shown = " ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


# manifest

def read_manifest(folder):
    path = os.path.join(folder, "manifest.txt")
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    rows = {}
    with open(path) as manifest:
        lines = manifest.read().splitlines()
    if not lines or lines[0].split() != ["file", "bytes", "sha256"]:
        raise Unreadable(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        rows[fields[0]] = (int(fields[1]), fields[2])
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(folder, levels, fail):
    rows = read_manifest(folder)
    present = set(os.listdir(folder)) - {"manifest.txt"}
    for name in sorted(set(rows) - present):
        fail("manifest", f"{name} is listed but missing")
    for name in sorted(present - set(rows)):
        fail("manifest", f"{name} is not listed")
    for level in levels:
        for name in expected_files(level):
            if name not in rows:
                fail(level, f"{name} is not in the set")
    wrong = 0
    for name, (size, digest) in sorted(rows.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            continue
        if os.path.getsize(path) != size or sha256(path) != digest:
            fail("manifest", f"{name} differs from its size or SHA-256")
            wrong += 1
    print(f"manifest: {len(rows)} files, {len(rows) - wrong} with the listed size and SHA-256")


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = []
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def liberty_tokens(path, text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: unparsed text '{text[position:position + 20]}'")
        value = match.group()
        if not (value[0].isspace() or value.startswith("/*") or value.startswith("\\")):
            if value.startswith('"'):
                tokens.append(("string", value[1:-1], line))
            elif value in "(){}:;,":
                tokens.append((value, value, line))
            else:
                tokens.append(("word", value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    with open(path) as stream:
        tokens = liberty_tokens(path, stream.read())
    root = Group("file", [])
    stack = [root]
    index = 0

    def take(kinds):
        nonlocal index
        if index >= len(tokens):
            raise Unreadable(f"{path}: ends inside a statement")
        kind, value, line = tokens[index]
        if kind not in kinds:
            raise Unreadable(f"{path}:{line}: unexpected '{value}'")
        index += 1
        return kind, value, line

    while index < len(tokens):
        kind, value, line = take(("word", "}"))
        if kind == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}:{line}: unmatched '}}'")
            stack.pop()
            continue
        separator = take((":", "("))[0]
        if separator == ":":
            stack[-1].attrs[value] = take(("word", "string"))[1]
            take((";",))
            continue
        args = []
        while True:
            kind, argument, _ = take(("word", "string", ")", ","))
            if kind == ")":
                break
            if kind != ",":
                args.append(argument)
        if index < len(tokens) and tokens[index][0] == "{":
            index += 1
            group = Group(value, args)
            stack[-1].children.append(group)
            stack.append(group)
        else:
            stack[-1].complex.append((value, args))
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.find("library")
    if len(libraries) != 1 or root.attrs or root.complex or len(root.children) != 1:
        raise Unreadable(f"{path}: not a single library")
    return libraries[0]


def largest_delay(group):
    largest = None
    for child in group.children:
        if child.kind in ("cell_rise", "cell_fall"):
            for name, args in child.complex:
                if name == "values":
                    for row in args:
                        for value in row.split(","):
                            number = float(value)
                            largest = number if largest is None else max(largest, number)
        else:
            inner = largest_delay(child)
            if inner is not None:
                largest = inner if largest is None else max(largest, inner)
    return largest


def liberty_view(path):
    library = read_liberty(path)
    bus_types = {}
    for bus_type in library.find("type"):
        try:
            bus_types[bus_type.args[0]] = (int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"]))
        except (IndexError, KeyError, ValueError):
            raise Unreadable(f"{path}: bus type {bus_type.args} without its bit range")
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, not one")
    cell = cells[0]
    pins = {}
    clocks = set()
    for child in cell.children:
        if child.kind == "pin":
            for name in child.args:
                pins[name] = child.attrs.get("direction")
                if child.attrs.get("clock") == "true":
                    clocks.add(name)
        elif child.kind == "bus":
            name = child.args[0]
            if child.attrs.get("bus_type") not in bus_types:
                raise Unreadable(f"{path}: bus {name} has no known bus_type")
            bits = expand(name, *bus_types[child.attrs["bus_type"]])
            for bit in bits:
                pins[bit] = child.attrs.get("direction")
            for member in child.find("pin"):
                for bit in member.args:
                    if bit not in bits:
                        raise Unreadable(f"{path}: pin {bit} lies outside bus {name}")
                    pins[bit] = member.attrs.get("direction", pins[bit])
        elif child.kind == "bundle":
            raise Unreadable(f"{path}: bundles are not read")
    try:
        voltage = float(library.attrs["nom_voltage"])
        temperature = float(library.attrs["nom_temperature"])
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: no nominal voltage and temperature")
    return {
        "library": library.args[0] if library.args else "",
        "cell": cell.args[0] if cell.args else "",
        "pins": pins,
        "power": {group.args[0] for group in cell.find("pg_pin")},
        "clocks": clocks,
        "voltage": voltage,
        "temperature": temperature,
        "delay": largest_delay(cell),
    }


# LEF, DEF, netlist, SDC

def lef_view(path):
    macros = []
    block = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            words = raw.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if block:
                if words == ["END"]:
                    block = None
                continue
            keyword = words[0]
            macro = macros[-1] if macros and not macros[-1]["closed"] else None
            if keyword == "MACRO":
                macros.append({"name": words[1], "size": None, "pins": {}, "power": set(), "closed": False, "pin": None})
            elif macro is None:
                continue
            elif keyword in ("PORT", "OBS"):
                block = keyword
            elif keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise Unreadable(f"{path}:{number}: unparsed SIZE line")
                macro["size"] = (words[1], words[3])
            elif keyword == "PIN":
                macro["pin"] = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif keyword in ("DIRECTION", "USE") and macro["pin"]:
                macro["pin"][keyword.lower()] = words[1]
            elif keyword == "END" and len(words) == 2:
                pin = macro["pin"]
                if pin and words[1] == pin["name"]:
                    if pin["use"] in ("POWER", "GROUND"):
                        macro["power"].add(pin["name"])
                    elif pin["direction"] is None:
                        raise Unreadable(f"{path}:{number}: pin {pin['name']} has no DIRECTION")
                    else:
                        macro["pins"][pin["name"]] = pin["direction"].lower()
                    macro["pin"] = None
                elif words[1] == macro["name"]:
                    macro["closed"] = True
    if len(macros) != 1 or not macros[0]["closed"] or macros[0]["size"] is None:
        raise Unreadable(f"{path}: not a single closed MACRO with a SIZE")
    return macros[0]


def def_view(path):
    view = {"design": None, "units": None, "die": None, "pins": {}, "power": set()}
    section = False
    statement = ""
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if line.startswith("DESIGN "):
                view["design"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                view["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if not points:
                    raise Unreadable(f"{path}: the die is not a rectangle: '{line}'")
                view["die"] = tuple(int(value) for value in points.groups())
            elif line.startswith("PINS "):
                section = True
            elif line == "END PINS":
                break
            elif section:
                statement += " " + line
                if line.endswith(";"):
                    pin = re.match(r"\s*- (\S+) \+ NET \S+(.*);$", statement)
                    if not pin:
                        raise Unreadable(f"{path}: unparsed pin '{statement[:60]}'")
                    direction = re.search(r"\+ DIRECTION (\w+)", pin.group(2))
                    use = re.search(r"\+ USE (\w+)", pin.group(2))
                    name = pin.group(1).replace("\\", "")
                    if use and use.group(1) in ("POWER", "GROUND"):
                        view["power"].add(name)
                    elif not direction:
                        raise Unreadable(f"{path}: pin {name} has no DIRECTION")
                    else:
                        view["pins"][name] = direction.group(1).lower()
                    statement = ""
        else:
            raise Unreadable(f"{path}: no END PINS")
    if None in (view["design"], view["units"], view["die"]):
        raise Unreadable(f"{path}: no DESIGN, UNITS or DIEAREA line")
    return view


def netlist_view(path, level):
    with open(path) as stream:
        text = stream.read()
    header = re.search(r"^module\s+" + re.escape(level) + r"\s*\(([^;]*)\)\s*;", text, re.M)
    if not header:
        raise Unreadable(f"{path}: no module {level}")
    order = [name.strip() for name in header.group(1).split(",")]
    if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in order):
        raise Unreadable(f"{path}: unparsed port list of {level}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Unreadable(f"{path}: module {level} has no end")
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", text[header.end():end], re.M):
        rest = match.group(2).strip()
        width = re.match(r"(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", rest, re.S)
        msb, lsb = (int(width.group(1)), int(width.group(2))) if width.group(1) else (None, None)
        for name in width.group(3).split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Unreadable(f"{path}: unparsed declaration '{match.group(0).strip()}'")
            declared.add(name)
            for bit in expand(name, msb, lsb):
                ports[bit] = match.group(1)
    if set(order) != declared:
        raise Unreadable(f"{path}: ports without a declaration: {listed(set(order) ^ declared)}")
    return ports


def sdc_clock_ports(path):
    ports = set()
    with open(path) as stream:
        for line in stream:
            if re.match(r"\s*create_clock\b", line):
                port = re.search(r"\[get_ports\s+\{?([\w\[\]]+)\}?\s*\]", line)
                if not port:
                    raise Unreadable(f"{path}: unparsed clock '{line.strip()}'")
                ports.add(port.group(1))
    if not ports:
        raise Unreadable(f"{path}: no create_clock on a port")
    return ports


SIGNOFF_CALL = re.compile(r"\b(source|at_mean_arrival|mean_clock_arrival|clock_arrival)\b")


def check_sdc_text(path, fail, level):
    name = os.path.basename(path)
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("# generated by flow/handoff_sdc.tcl"):
        fail(level, f"{name} does not say that it is generated")
    for number, line in enumerate(lines, 1):
        call = SIGNOFF_CALL.search(line)
        if "/opt/signoff" in line:
            fail(level, f"{name} line {number} names /opt/signoff")
        elif call and not line.lstrip().startswith("#"):
            sourced = re.search(r"\bsource\s+(\S+)", line)
            if sourced:
                fail(level, f"{name} line {number} sources {sourced.group(1)}")
            else:
                fail(level, f"{name} line {number} calls {call.group(1)}")


def gds_view(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    box = tops[0].bbox() if len(tops) == 1 else None
    return {
        "tops": [cell.name for cell in tops],
        "dbu": layout.dbu,
        "box": (box.left, box.bottom, box.right, box.top) if box else None,
    }


# agreement of one level

def compare_pins(level, name, pins, reference, fail):
    missing = set(reference) - set(pins)
    extra = set(pins) - set(reference)
    turned = {pin for pin in set(pins) & set(reference) if pins[pin] != reference[pin]}
    if missing:
        fail(level, f"{name} lacks {counted(len(missing), 'pin')} of the netlist: {listed(missing)}")
    if extra:
        fail(level, f"{name} has {counted(len(extra), 'pin')} that the netlist has not: {listed(extra)}")
    if turned:
        fail(level, f"{name} gives {counted(len(turned), 'pin')} another direction than the netlist: {listed(turned)}")


def check_level(folder, level, fail):
    path = lambda name: os.path.join(folder, name)
    netlist = netlist_view(path(f"{level}.v"), level)
    lef = lef_view(path(f"{level}.lef"))
    die = def_view(path(f"{level}.def"))
    libraries = {(mode, corner): liberty_view(path(library_file(level, mode, corner)))
                 for mode in MODES for corner in CORNERS}
    clocks = {}
    for mode in MODES:
        by_corner = {corner: sdc_clock_ports(path(sdc_file(level, mode, corner))) for corner in CORNERS}
        clocks[mode] = by_corner[CORNERS[0]]
        for corner in CORNERS[1:]:
            if by_corner[corner] != clocks[mode]:
                fail(level, f"{sdc_file(level, mode, corner)} clocks {listed(by_corner[corner])}, "
                            f"{sdc_file(level, mode, CORNERS[0])} {listed(clocks[mode])}")
        for corner in CORNERS:
            check_sdc_text(path(sdc_file(level, mode, corner)), fail, level)
    gds = gds_view(path(f"{level}.gds"))

    # names of the block
    names = {f"{level}.lef": lef["name"], f"{level}.def": die["design"], f"{level}.gds": " ".join(gds["tops"])}
    names.update({library_file(level, *key): view["cell"] for key, view in libraries.items()})
    for name, block in names.items():
        if block != level:
            fail(level, f"{name} holds '{block}', not {level}")
    for (mode, corner), view in libraries.items():
        stem = library_file(level, mode, corner)[:-4]
        if view["library"] != stem:
            fail(level, f"{stem}.lib names its library '{view['library']}'")

    # pins
    views = [(f"{level}.lef", lef["pins"]), (f"{level}.def", die["pins"])]
    views += [(library_file(level, *key), view["pins"]) for key, view in libraries.items()]
    for name, pins in views:
        compare_pins(level, name, pins, netlist, fail)
    supplies = [(f"{level}.def", die["power"])] + [(library_file(level, *key), view["power"]) for key, view in libraries.items()]
    for name, power in supplies:
        if power != lef["power"]:
            fail(level, f"{name} has supply pins {listed(power) or 'none'}, the LEF {listed(lef['power']) or 'none'}")
    for mode in MODES:
        for port in clocks[mode] - set(netlist):
            fail(level, f"the {mode} SDC files clock {port}, which is no port")
        for corner in CORNERS:
            marked = libraries[(mode, corner)]["clocks"]
            if marked != clocks[mode]:
                fail(level, f"{library_file(level, mode, corner)} marks clock pins {listed(marked) or 'none'}, "
                            f"{sdc_file(level, mode, corner)} clocks {listed(clocks[mode])}")
    print(f"{level}: {len(netlist)} signal pins and supplies {listed(lef['power'])} compared in the netlist, LEF, DEF "
          f"and {len(libraries)} Liberty views")

    # outline
    width, height = (float(value) for value in lef["size"])
    x0, y0, x1, y1 = die["die"]
    units = die["units"]
    if (x0, y0) != (0, 0) or round(width * units) != x1 - x0 or round(height * units) != y1 - y0 \
            or abs(width * units - round(width * units)) > 1e-6 or abs(height * units - round(height * units)) > 1e-6:
        fail(level, f"{level}.lef size {width} x {height} um against the DEF's die ({x0} {y0}) ({x1} {y1}) "
                    f"at {units} a micron")
    if gds["box"] is not None:
        scale = 1.0 / gds["dbu"]
        outline = (0, 0, round(width * scale), round(height * scale))
        if gds["box"] != outline:
            extent = " ".join(f"{value * gds['dbu']:.4f}" for value in gds["box"])
            fail(level, f"{level}.gds extent ({extent}) um against the LEF's {width} x {height} um")
    elif len(gds["tops"]) != 1:
        fail(level, f"{level}.gds has {len(gds['tops'])} top cells: {listed(gds['tops'])}")
    print(f"{level}: LEF {width} x {height} um, DEF die ({x0} {y0}) ({x1} {y1}), GDS top cell "
          f"{' '.join(gds['tops'])} extent {gds['box']} at {gds['dbu']} um")

    # corners: conditions rise in voltage from slow to fast and match between the modes, and the
    # largest delay falls, which a view written with another corner loaded does not show
    for corner in CORNERS:
        func, shift = libraries[("func", corner)], libraries[("shift", corner)]
        if (func["voltage"], func["temperature"]) != (shift["voltage"], shift["temperature"]):
            fail(level, f"{corner}: function mode at {func['voltage']} V {func['temperature']} C, "
                        f"shift mode at {shift['voltage']} V {shift['temperature']} C")
    for mode in MODES:
        row = [libraries[(mode, corner)] for corner in CORNERS]
        if None in [view["delay"] for view in row]:
            fail(level, f"{mode}: a Liberty view has no cell delay table")
            continue
        voltages = [view["voltage"] for view in row]
        delays = [view["delay"] for view in row]
        if not voltages[0] < voltages[1] < voltages[2]:
            fail(level, f"{mode}: voltages {voltages} do not rise from slow to fast")
        if not delays[0] > delays[1] > delays[2]:
            fail(level, f"{mode}: largest delays {delays} ps do not fall from slow to fast")
        print(f"{level}: {mode} " + ", ".join(f"{corner} {view['voltage']} V {view['temperature']:g} C "
                                               f"largest delay {view['delay']:g}" for corner, view in zip(CORNERS, row)))


# timing of the hand-off's constraints against the project's own, per port

TIMED = {"slow": ("setup", "max"), "fast": ("hold", "min")}
KINDS = ("handoff", "project")
STATUSES = ("timed", "constant", "asynchronous", "unread", "unconstrained")
LOG_NOTE = "handoff timing: "


# a speed grade names its own constraints of a level and mode with --sdc LEVEL_MODE=PATH
def project_sdc(args, level, mode):
    return args.sdc.get(f"{level}_{mode}", os.path.join(args.constraints, f"{level}_{mode}.sdc"))


def sdc_pair(text):
    key, separator, path = text.partition("=")
    if not separator or not re.fullmatch(r"\w+_(func|shift)", key) or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not LEVEL_MODE=PATH")
    return key, path


def session(args, job, blocks):
    level, mode, corner, kind = job
    stem = os.path.join(args.tables, f"{level}_{mode}_{corner}.{kind}")
    for name in (stem + ".tsv", stem + ".log"):
        if os.path.exists(name):
            os.remove(name)
    sdc = os.path.join(args.dir, sdc_file(level, mode, corner)) if kind == "handoff" \
        else project_sdc(args, level, mode)
    environment = dict(os.environ, HANDOFF_LEVEL=level, HANDOFF_MODE=mode, HANDOFF_CORNER=corner,
                       HANDOFF_DIR=os.path.abspath(args.dir), HANDOFF_SDC=os.path.abspath(sdc),
                       HANDOFF_TABLE=os.path.abspath(stem + ".tsv"), HANDOFF_PLAIN=str(int(kind == "handoff")),
                       HANDOFF_BLOCKS=" ".join(blocks))
    command = shlex.split(args.timer) + [args.script]
    # The plain session runs in a mount namespace of its own with an empty folder over the
    # sign-off command's, so that no path in the hand-off's constraints can reach its procedures.
    if kind == "handoff" and args.hide:
        environment["HANDOFF_HIDDEN"] = args.hide
        command = ["unshare", "--user", "--map-root-user", "--mount", "sh", "-c",
                   'mount -t tmpfs none "$0" && exec "$@"', args.hide] + command
    start = time.monotonic()
    try:
        with open(stem + ".log", "w") as log:
            code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = f"a time-out after {args.timeout} s"
    except OSError as error:
        code = f"no start ({error})"
    return code, stem, time.monotonic() - start


def read_table(path, expected):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "status", "slack_ps"]:
        raise Unreadable(f"{path}: no header line")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            slack = float(fields[3].lower()) if len(fields) == 4 else None
        except ValueError:
            slack = None
        untimed = len(fields) == 4 and fields[2] in ("asynchronous", "unread", "unconstrained")
        if slack is None or fields[0] in rows or fields[1] not in ("input", "output", "bidirect") \
                or fields[2] not in STATUSES or (fields[2] == "timed" and not math.isfinite(slack)) \
                or (untimed and slack != math.inf):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        rows[fields[0]] = (fields[1], fields[2], slack)
    if set(rows) != expected:
        raise Unreadable(f"{path}: ports {listed(set(rows) ^ expected)} differ from the netlist's")
    return rows


def session_table(job, result, sdc_name, expected, fail):
    level, mode, corner, kind = job
    code, stem, _ = result
    with open(stem + ".log") as stream:
        lines = stream.read().splitlines()
    notes = [line[len(LOG_NOTE):] for line in lines if line.startswith(LOG_NOTE)]
    errors = [note[len("sdc error: "):] for note in notes if note.startswith("sdc error: ")]
    messages = [note[len("sdc message: "):] for note in notes if note.startswith("sdc message: ")]
    counts = [int(note.split()[0]) for note in notes if re.fullmatch(r"\d+ sdc messages", note)]
    written = [note for note in notes if re.fullmatch(rf"{level} {mode} {corner} \w+ session, \d+ ports written", note)]
    if errors:
        fail(level, f"{mode} {corner}: {sdc_name} can't be read: {errors[0]}")
        return None
    if code != 0 or len(counts) != 1 or counts[0] != len(messages) or len(written) != 1:
        last = [line for line in lines if line.startswith("Error")][-1:] or lines[-1:]
        fail(level, f"{mode} {corner}: the {kind} session ended with {code} and no table, see {stem}.log: {' '.join(last)}")
        return None
    if messages:
        fail(level, f"{mode} {corner}: {counted(len(messages), 'message')} while {sdc_name} was read, such as '{messages[0]}'")
    return read_table(stem + ".tsv", expected)


def shown(slack):
    return "INF" if math.isinf(slack) else f"{slack:.3f}"


def compare_tables(args, level, mode, corner, names, tables, fail):
    check, _ = TIMED[corner]
    handoff, project = tables["handoff"], tables["project"]
    rows = []
    apart = []
    for port in sorted(handoff):
        direction, status, slack = handoff[port]
        _, own_status, own_slack = project[port]
        if status == own_status == "timed":
            difference = abs(slack - own_slack)
        else:
            difference = 0.0 if (status, slack) == (own_status, own_slack) else math.inf
        if difference > 1.0:
            apart.append((difference, port))
        rows.append([port, direction, status, shown(slack), own_status, shown(own_slack), shown(difference)])
    with open(os.path.join(args.tables, f"{level}_{mode}_{corner}.tsv"), "w") as stream:
        stream.write("\t".join(["port", "direction", "handoff_status", "handoff_slack_ps", "project_status",
                                "project_slack_ps", "difference_ps"]) + "\n")
        stream.writelines("\t".join(row) + "\n" for row in rows)

    for kind, name in zip(KINDS, names):
        loose = [port for port, row in tables[kind].items() if row[1] == "unconstrained"]
        if loose:
            fail(level, f"{mode} {corner}: {name} leaves {counted(len(loose), 'port')} without a timed path or an "
                        f"exception: {listed(loose)}")
    if apart:
        difference, port = max(apart, key=lambda item: (item[0], item[1]))
        fail(level, f"{mode} {corner}: {counted(len(apart), 'port')} differ by more than 1 ps in {check} slack "
                    f"from {names[1]}, the most {port} with {shown(handoff[port][2])} against {shown(project[port][2])} ps")

    timed = [(row[2], port) for port, row in handoff.items() if row[1] == "timed"]
    worst = f"worst {min(timed)[0]:.1f} ps at {min(timed)[1]}" if timed else "none timed"
    largest = max((abs(handoff[port][2] - project[port][2]) for port in handoff
                   if handoff[port][1] == project[port][1] == "timed"), default=0.0)
    kinds = ", ".join(f"{sum(row[1] == status for row in handoff.values())} {status}" for status in STATUSES)
    print(f"{level}: {mode} {corner} {check}: {len(handoff)} ports ({kinds}), {worst}, "
          f"largest difference from {names[1]} {largest:.3f} ps")


def check_timing(args, fail):
    os.makedirs(args.tables, exist_ok=True)
    blocks = {}
    expected = {}
    for level in args.levels:
        path = os.path.join(args.dir, f"{level}.v")
        with open(path) as stream:
            text = stream.read()
        blocks[level] = [other for other in args.levels
                         if other != level and re.search(rf"^\s*{re.escape(other)}\s", text, re.M)]
        ports = set(netlist_view(path, level))
        for mode in MODES:
            expected[(level, mode)] = ports - sdc_clock_ports(os.path.join(args.dir, sdc_file(level, mode, CORNERS[0])))

    jobs = [(level, mode, corner, kind) for level in args.levels for mode in MODES for corner in TIMED for kind in KINDS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(jobs, pool.map(lambda job: session(args, job, blocks[job[0]]), jobs)))
    hidden = f"with {args.hide} hidden" if args.hide else "without hiding the sign-off command's folder"
    print(f"timing: {len(jobs)} sessions, the plain ones {hidden}, "
          f"{max(result[2] for result in results.values()):.0f} s the longest")

    for level in args.levels:
        for mode in MODES:
            for corner in TIMED:
                names = (sdc_file(level, mode, corner), project_sdc(args, level, mode))
                tables = {}
                for kind, name in zip(KINDS, names):
                    job = (level, mode, corner, kind)
                    try:
                        tables[kind] = session_table(job, results[job], name, expected[(level, mode)], fail)
                    except (Unreadable, OSError) as error:
                        fail(level, f"{mode} {corner}: the {kind} session can't be read: {error}")
                        tables[kind] = None
                if None not in tables.values():
                    compare_tables(args, level, mode, corner, names, tables, fail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--tables", required=True)
    parser.add_argument("--script", default="checks/handoff_timing.tcl")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--sdc", type=sdc_pair, action="append", default=[])
    parser.add_argument("--hide", default="")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    args.sdc = dict(args.sdc)
    unknown = [key for key in args.sdc if key.rsplit("_", 1)[0] not in args.levels]
    if unknown:
        parser.error(f"--sdc names no level to check: {' '.join(unknown)}")

    failures = []

    def fail(scope, message):
        failures.append(message)
        print(f"FAIL {scope}: {message}")

    try:
        check_manifest(args.dir, args.levels, fail)
    except (Unreadable, OSError) as error:
        fail("manifest", f"can't be checked: {error}")
    for level in args.levels:
        try:
            check_level(args.dir, level, fail)
        except (Unreadable, OSError, ValueError, ImportError) as error:
            fail(level, f"can't be checked: {error}")
    try:
        check_timing(args, fail)
    except (Unreadable, OSError, ValueError) as error:
        fail("timing", f"can't be checked: {error}")
    if failures:
        print(f"handoff check: {counted(len(failures), 'failure')}")
        return 1
    print(f"handoff check: {' and '.join(args.levels)} agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
