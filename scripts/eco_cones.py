#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py
# Fan-in cones of changed registers on spare kinds
# ==============================================================================

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time

MACRO_LIBRARIES = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MACRO_CORNER    = "slow_1p08V_125C"
FIXED_KINDS     = {"flop", "axi_flop", "diode", "delay"}
SEQUENTIAL      = {"ff", "latch", "statetable", "ff_bank", "latch_bank"}
FLOP            = re.compile(r"sg13g2_\w*df")
MACRO           = re.compile(r"RM_IHPSG13_")
MACRO_OUTPUT    = re.compile(r"[AB]_DOUT")
ABC_AREA        = "+strash;dc2;dch -f;map -a;strash;dc2;dch -f;map -a;topo"
KEYWORDS        = {"always", "initial", "parameter", "localparam", "generate", "function",
                   "task", "specify", "defparam", "genvar", "integer", "supply0", "supply1"}

LIBERTY_TOKEN   = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{};]', re.S)
LIBERTY_ITEM    = re.compile(r'\s*(\w+)\s*(?::\s*("(?:[^"\\]|\\.)*"|[^\s;"]+)|'
                             r'\(((?:"(?:[^"\\]|\\.)*"|[^()"])*)\))\s*;?', re.S)
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
VERILOG_TOKEN   = re.compile(r"""\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|"(?:[^"\\]|\\.)*"|"""
                             r"""\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|[A-Za-z_][\w$]*|\d+|\S""", re.S)

started = time.monotonic()


def fail(message):
    print(f"eco_cones: error: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Options
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Fan-in cones of changed registers mapped onto spare kinds")
parser.add_argument("--netlist", required=True, help="flat Yosys netlist")
parser.add_argument("--register", required=True, action="append",
                    help="changed register instance, optionally NAME=KIND,KIND,... to restrict its kinds")
parser.add_argument("--liberty", required=True, help="kit Liberty with the cell functions")
parser.add_argument("--macro-liberty", action="append", default=[],
                    help=f"SRAM Liberty (default {MACRO_LIBRARIES}/MASTER_{MACRO_CORNER}.lib)")
parser.add_argument("--kinds", required=True, help="spare plan with the spare_cells table")
parser.add_argument("--out", required=True, help="JSON of the mapped cones")
parser.add_argument("--work", required=True, help="scratch directory")
parser.add_argument("--max-cells", type=int, default=200, help="largest cone accepted")
parser.add_argument("--yosys", default="yosys", help="Yosys binary")
parser.add_argument("--base-def", help="DEF of the database that the ECO changes; cones stop at its named nets")
parser.add_argument("--changed-net", action="append", default=[],
                    help="named net whose function the patch changes, which a cone crosses")
parser.add_argument("--invert-cell", metavar="CELL",
                    help="test of the check: invert this mapped cell's output in the proof, "
                         "which must then fail")
options = parser.parse_args()

yosys = shutil.which(options.yosys)
if not yosys:
    fail(f"{options.yosys} not found")
os.makedirs(options.work, exist_ok=True)

# Named nets of the base
# A cone stops at a net that carries a name from the RTL in both netlists,
# since the same signal already exists in the routed database. Nets of the
# change itself are walked through. The sign-off's equivalence check judges
# the result as a whole.
base_nets = set()
if options.base_def:
    with open(options.base_def) as stream:
        text = stream.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS section in {options.base_def}")
    for name in re.findall(r"^    - (\S+)", section.group(1), re.M):
        name = name.replace("\\", "")
        if not re.fullmatch(r"_\d+_", name):
            base_nets.add(name)
    base_nets -= set(options.changed_net)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Groups keep their text span so that cells can be copied out verbatim.
def read_liberty(path):
    if not os.path.isfile(path):
        fail(f"no Liberty file {path}")
    text = open(path).read()
    root = {"kind": "", "name": "", "start": 0, "end": len(text), "attributes": {}, "groups": []}
    stack = [root]
    statement = 0
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token[0] in '"/':
            continue
        body = LIBERTY_COMMENT.sub(" ", text[statement:match.start()])
        items = []
        position = 0
        while item := LIBERTY_ITEM.match(body, position):
            items.append(item)
            position = item.end()
        if body[position:].strip():
            fail(f"{path}: unparsed statement '{body[position:].strip()[:60]}'")
        if token == "{":
            if not items or items[-1].group(3) is None:
                fail(f"{path}: group without a head before '{text[match.start():match.start() + 60]}'")
            head = items.pop()
        for item in items:
            if item.group(2) is not None:
                stack[-1]["attributes"][item.group(1)] = item.group(2).strip('"')
        if token == "{":
            group = {"kind": head.group(1), "name": head.group(3).strip().strip('"'),
                     "start": statement, "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()["end"] = match.end()
        statement = match.end()
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    library = libraries[0]

    types = {group["name"]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = {}
    for group in library["groups"]:
        if group["kind"] != "cell":
            continue
        pins = {}
        for member in group["groups"]:
            if member["kind"] == "pin":
                pins[member["name"]] = dict(member["attributes"], bits=[member["name"]])
            elif member["kind"] == "bus":
                bus_type = types.get(member["attributes"].get("bus_type"))
                if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
                    fail(f"{path}: bus {member['name']} of {group['name']} has no usable type")
                first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                step = 1 if last >= first else -1
                bits = [f"{member['name']}[{index}]" for index in range(first, last + step, step)]
                pins[member["name"]] = dict(member["attributes"], bits=bits)
        cells[group["name"]] = {
            "group":      group,
            "pins":       pins,
            "inputs":     [pin for pin, data in pins.items() if data.get("direction") == "input"],
            "outputs":    [pin for pin, data in pins.items() if data.get("direction") == "output"],
            "sequential": any(member["kind"] in SEQUENTIAL for member in group["groups"]),
            "clock_gate": "clock_gating_integrated_cell" in group["attributes"],
        }
    return text, library, cells


kit_text, kit_library, kit = read_liberty(options.liberty)


def combinational(master):
    cell = kit.get(master)
    return (cell is not None and not cell["sequential"] and len(cell["outputs"]) == 1
            and "function" in cell["pins"][cell["outputs"][0]])


# Subset of the kit library
def write_library(path, masters):
    cells = [group for group in kit_library["groups"] if group["kind"] == "cell"]
    text = [kit_text[:cells[0]["start"]]]
    for group in kit_library["groups"]:
        if group["start"] < cells[0]["start"]:
            continue
        if group["kind"] != "cell" or group["name"] in masters:
            text.append(kit_text[group["start"]:group["end"]])
    text.append("\n}\n")
    with open(path, "w") as stream:
        stream.write("".join(text))


# ------------------------------------------------------------------------------
# Spare kinds
# ------------------------------------------------------------------------------

if not os.path.isfile(options.kinds):
    fail(f"no spare plan {options.kinds}")
plan = open(options.kinds).read()
tables = re.findall(r"^\s*set\s+(spare_\w*cells)\s*\{([^}]*)\}", plan, re.M)
if "spare_cells" not in [name for name, rows in tables]:
    fail(f"{options.kinds}: no spare_cells table")

spare_master = {}
spare_count  = {}
for name, rows in tables:
    for row in rows.splitlines():
        fields = row.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[2].isdigit():
            fail(f"{options.kinds}: unparsed row '{row.strip()}' in {name}")
        kind, master, count = fields
        if kind in FIXED_KINDS or kind.startswith("tie"):
            continue
        if not combinational(master):
            fail(f"{options.kinds}: spare {kind} ({master}) is not a single-output gate of the Liberty")
        spare_master.setdefault(kind, master)
        spare_count.setdefault(kind, int(count))
spare_kind = {}
for kind, master in spare_master.items():
    spare_kind.setdefault(master, kind)


# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------

requests = []
for argument in options.register:
    name, equals, listed = argument.rpartition("=")
    if not equals:
        name, listed = argument, ""
    kinds = [kind for kind in listed.split(",") if kind] or sorted(spare_master)
    unknown = [kind for kind in kinds if kind not in spare_master]
    if unknown:
        fail(f"{name}: {', '.join(unknown)} not among the gate kinds {', '.join(sorted(spare_master))}")
    if name in [request[0] for request in requests]:
        fail(f"{name} named twice")
    requests.append((name, kinds))


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

parse_started = time.monotonic()
if not os.path.isfile(options.netlist):
    fail(f"no netlist {options.netlist}")
tokens = [token for token in VERILOG_TOKEN.findall(open(options.netlist).read())
          if not token.startswith(("//", "/*", "(*"))]


def context(at):
    return " ".join(tokens[at:at + 12])


def expect(at, token):
    if tokens[at] != token:
        fail(f"{options.netlist}: expected '{token}' at '{context(at)}'")
    return at + 1


def identifier(at):
    token = tokens[at]
    if token.startswith("\\"):
        return token[1:], at + 1
    if re.fullmatch(r"[A-Za-z_][\w$]*", token) and token not in KEYWORDS:
        return token, at + 1
    fail(f"{options.netlist}: expected a name at '{context(at)}'")


def constant(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            fail(f"{options.netlist}: unparsed constant {token}")
        text = format(int(digits), "b")
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        text = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b")
                       for digit in digits)
    size = int(size) if size else len(text)
    text = (text[0] if text[0] in "xz?" else "0") * (size - len(text)) + text
    return [{"0": 0, "1": 1}.get(digit, 2) for digit in text[len(text) - size:]]


def net_bits(name):
    if name not in vectors:
        return [name]
    msb, lsb = vectors[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Bits come most significant first: nets as names, constants as 0, 1 or 2 for x.
def expression(at):
    token = tokens[at]
    if token == "{":
        if tokens[at + 1].isdigit() and tokens[at + 2] == "{":
            count = int(tokens[at + 1])
            inner, at = expression(at + 2)
            return inner * count, expect(at, "}")
        bits = []
        at += 1
        while True:
            part, at = expression(at)
            bits += part
            if tokens[at] == "}":
                return bits, at + 1
            at = expect(at, ",")
    if "'" in token:
        return constant(token), at + 1
    if token.isdigit():
        return [int(digit) for digit in format(int(token), "032b")], at + 1
    name, at = identifier(at)
    if tokens[at] != "[":
        if name not in vectors:
            whole_names.add(name)
        return net_bits(name), at
    if not tokens[at + 1].isdigit():
        fail(f"{options.netlist}: unparsed select at '{context(at)}'")
    msb = lsb = int(tokens[at + 1])
    at += 2
    if tokens[at] == ":":
        lsb = int(tokens[at + 1])
        at += 2
    at = expect(at, "]")
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], at


vectors     = {}
ports       = {}
aliases     = {}
cells       = {}
whole_names = set()
modules     = 0
at          = 0
try:
    while at < len(tokens):
        token = tokens[at]

        # Module header
        if token == "module":
            modules += 1
            if modules > 1:
                fail(f"{options.netlist}: more than one module, expected a flat netlist")
            at += 2
            if tokens[at] == "(":
                while tokens[at] != ")":
                    if tokens[at] in ("input", "output", "inout"):
                        fail(f"{options.netlist}: unparsed module header at '{context(at)}'")
                    at += 1
                at += 1
            at = expect(at, ";")

        # Declarations
        elif token in ("input", "output", "inout", "wire", "reg"):
            direction = token if token in ("input", "output", "inout") else None
            at += 1
            while tokens[at] in ("wire", "reg", "signed"):
                at += 1
            width = None
            if tokens[at] == "[":
                if not (tokens[at + 1].isdigit() and tokens[at + 2] == ":" and tokens[at + 3].isdigit()
                        and tokens[at + 4] == "]"):
                    fail(f"{options.netlist}: unparsed range at '{context(at)}'")
                width = (int(tokens[at + 1]), int(tokens[at + 3]))
                at += 5
            while True:
                name, at = identifier(at)
                if width:
                    vectors[name] = width
                if direction:
                    ports[name] = direction
                if tokens[at] == ";":
                    break
                at = expect(at, ",")
            at += 1

        # Aliases
        elif token == "assign":
            left, at = expression(at + 1)
            at = expect(at, "=")
            right, at = expression(at)
            at = expect(at, ";")
            right = [0] * (len(left) - len(right)) + right
            for net, value in zip(left, right[len(right) - len(left):]):
                if isinstance(net, int) or net in aliases:
                    fail(f"{options.netlist}: {net} assigned twice or to a constant")
                aliases[net] = value

        elif token == "endmodule":
            at += 1

        # Instances
        else:
            master, at = identifier(at)
            if tokens[at] == "#":
                depth = 0
                at += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[at], 0)
                    at += 1
                    if depth == 0:
                        break
            name, at = identifier(at)
            at = expect(at, "(")
            pins = {}
            while tokens[at] != ")":
                at = expect(at, ".")
                pin, at = identifier(at)
                at = expect(at, "(")
                bits = []
                if tokens[at] != ")":
                    bits, at = expression(at)
                at = expect(at, ")")
                pins[pin] = bits
                if tokens[at] == ",":
                    at += 1
            at = expect(at + 1, ";")
            if name in cells:
                fail(f"{options.netlist}: instance {name} appears twice")
            cells[name] = (master, pins)
except IndexError:
    fail(f"{options.netlist}: ends inside a statement")

if modules != 1:
    fail(f"{options.netlist}: no module")
late = whole_names & set(vectors)
if late:
    fail(f"{options.netlist}: {sorted(late)[0]} used whole before its vector declaration")
clash = [name for name in whole_names
         if (match := re.fullmatch(r"(.*)\[\d+\]", name)) and match.group(1) in vectors]
if clash:
    fail(f"{options.netlist}: scalar {clash[0]} has the name of a vector bit")
del tokens


# ------------------------------------------------------------------------------
# Drivers
# ------------------------------------------------------------------------------

library = dict(kit)
macro_paths = list(options.macro_liberty)
for master in sorted({master for master, pins in cells.values() if MACRO.match(master)}):
    if not options.macro_liberty:
        macro_paths.append(os.path.join(MACRO_LIBRARIES, f"{master}_{MACRO_CORNER}.lib"))
for path in macro_paths:
    library.update(read_liberty(path)[2])
missing = sorted({master for master, pins in cells.values() if master not in library})
if missing:
    fail(f"masters without a Liberty model: {', '.join(missing)}")

drivers = {}


def drive(net, source):
    if isinstance(net, int):
        return
    if net in drivers:
        fail(f"net {net} has two drivers")
    drivers[net] = source


for name, direction in ports.items():
    if direction != "output":
        for bit in net_bits(name):
            drive(bit, {"port": bit})

for name, (master, pins) in cells.items():
    for pin, bits in pins.items():
        data = library[master]["pins"].get(pin)
        if data is None:
            fail(f"{name}: {master} has no pin {pin}")
        if not bits:
            continue
        if len(bits) != len(data["bits"]):
            fail(f"{name}: {len(bits)} bits on pin {pin} of {master}, which has {len(data['bits'])}")
        output = data.get("direction") == "output" or (MACRO.match(master) and MACRO_OUTPUT.match(pin))
        if output:
            for bit, pin_bit in zip(bits, data["bits"]):
                drive(bit, (name, pin_bit))

both = set(drivers) & set(aliases)
if both:
    fail(f"net {sorted(both)[0]} is both driven and assigned")


def source(net):
    hops = 0
    while isinstance(net, str) and net not in drivers and net in aliases:
        net = aliases[net]
        hops += 1
        if hops > len(aliases):
            fail(f"assignments of {net} form a loop")
    return net


parse_seconds = time.monotonic() - parse_started
print(f"Netlist: {len(cells)} cells, {len(drivers)} driven nets, {len(aliases)} assigned bits, "
      f"parsed in {parse_seconds:.1f} s")


def run_yosys(script, log):
    result = subprocess.run([yosys, "-q", "-l", log, "-s", script], capture_output=True, text=True)
    return result.returncode, result.stderr.strip()


def literal(net, names):
    if isinstance(net, int):
        return f"1'b{net}"
    return names[net]


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

cones = []
for number, (register, kinds) in enumerate(requests, 1):
    if register not in cells:
        fail(f"no instance {register} in {options.netlist}")
    master, pins = cells[register]
    if not FLOP.match(master) or len(pins.get("D", [])) != 1:
        fail(f"{register} ({master}) is not a flip-flop with a connected D pin")

    # Walk back to the boundary
    d_source = source(pins["D"][0])
    cone     = {}
    inputs   = {}
    ties     = {}
    pending  = [d_source]
    seen     = set()
    while pending:
        net = pending.pop()
        if isinstance(net, int):
            if net > 1:
                fail(f"{register}: the cone reaches an x or z constant")
            continue
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            fail(f"{register}: the cone reaches net {net}, which has no driver")
        if net != d_source and net in base_nets:
            inputs[net] = {"net": net}
            continue
        driver = drivers[net]
        if isinstance(driver, dict):
            inputs[net] = driver
            continue
        instance, pin = driver
        cell_master, cell_pins = cells[instance]
        cell = library[cell_master]
        if MACRO.match(cell_master):
            inputs[net] = {"macro": instance, "pin": pin}
        elif FLOP.match(cell_master):
            inputs[net] = {"register": instance, "pin": pin}
        elif cell["clock_gate"]:
            inputs[net] = {"gate": instance, "pin": pin}
        elif cell["pins"][pin].get("function") in ("0", "1") and not cell["inputs"]:
            ties[net] = int(cell["pins"][pin]["function"])
        elif not combinational(cell_master):
            fail(f"{register}: the cone reaches {instance} ({cell_master}), "
                 f"which is not a gate with a Liberty function")
        else:
            cone[instance] = cell_master
            if len(cone) > options.max_cells:
                fail(f"{register}: the cone exceeds {options.max_cells} cells")
            for input_pin in cell["inputs"]:
                if not cell_pins.get(input_pin):
                    fail(f"{register}: input {input_pin} of {instance} is not connected")
                pending.append(source(cell_pins[input_pin][0]))

    # Cone module, ties folded
    names = {net: f"i{index}" for index, net in enumerate(sorted(inputs))}
    names.update((net, f"1'b{value}") for net, value in ties.items())
    wires = []
    lines = []
    for instance in sorted(cone):
        cell_master, cell_pins = cells[instance]
        for pin in library[cell_master]["outputs"]:
            if cell_pins.get(pin):
                names[cell_pins[pin][0]] = f"w{len(wires)}"
                wires.append(f"w{len(wires)}")
    for index, instance in enumerate(sorted(cone)):
        cell_master, cell_pins = cells[instance]
        connections = [f".{pin}({literal(source(bits[0]), names)})"
                       for pin, bits in cell_pins.items() if bits]
        lines.append(f"  {cell_master} c{index} ({', '.join(connections)});")
    ports_text = "".join(f"input {names[net]}, " for net in sorted(inputs))
    with open(os.path.join(options.work, f"cone_{number}.v"), "w") as stream:
        stream.write(f"module cone_{number} ({ports_text}output d);\n")
        stream.writelines(f"  wire {wire};\n" for wire in wires)
        stream.write("\n".join(lines) + "\n")
        stream.write(f"  assign d = {literal(d_source, names)};\nendmodule\n")
    cones.append({"register": register, "master": master, "kinds": kinds, "cone": cone,
                  "inputs": inputs, "names": names})


# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

def fan_in(bit, mapped_cells, drivers_of, order):
    cell_name = drivers_of.get(bit)
    if cell_name is None or cell_name in order:
        return
    cell = mapped_cells[cell_name]
    for pin in library[cell["type"]]["inputs"]:
        fan_in(cell["connections"][pin][0], mapped_cells, drivers_of, order)
    order.append(cell_name)


models = os.path.join(options.work, "models.lib")
write_library(models, set(spare_kind) | {master for cone in cones for master in cone["cone"].values()})

map_started = time.monotonic()
records = []
for number, cone in enumerate(cones, 1):
    subset  = os.path.join(options.work, f"spares_{number}.lib")
    mapped  = os.path.join(options.work, f"mapped_{number}.json")
    script  = os.path.join(options.work, f"map_{number}.ys")
    masters = {spare_master[kind] for kind in cone["kinds"]}
    write_library(subset, masters)

    # ABC's default mapper stops on a library without a buffer, so such a
    # set goes through the classic area mapper twice instead.
    mapper = ""
    if not {"buffer", "strong_buffer"} & set(cone["kinds"]):
        mapper = f' -script "{ABC_AREA}"'
    with open(script, "w") as stream:
        stream.write(f"read_liberty {models}\n"
                     f"read_verilog {os.path.join(options.work, f'cone_{number}.v')}\n"
                     f"hierarchy -check -top cone_{number}\n"
                     f"flatten -noscopeinfo\n"
                     f"hierarchy -top cone_{number}\n"
                     f"opt\n"
                     f"abc -liberty {subset}{mapper}\n"
                     f"opt_clean\n"
                     f"write_json {mapped}\n")
    status, errors = run_yosys(script, script.replace(".ys", ".log"))
    if status:
        fail(f"{cone['register']}: mapping failed: {errors}")
    module = json.load(open(mapped))["modules"].get(f"cone_{number}")
    if module is None:
        fail(f"{cone['register']}: no module cone_{number} in {mapped}")

    # Mapped cells in order
    mapped_cells = module["cells"]
    drivers_of   = {}
    for cell_name, cell in mapped_cells.items():
        if cell["type"] not in masters:
            fail(f"{cone['register']}: mapped cell {cell_name} is a {cell['type']}, "
                 f"not one of {', '.join(sorted(masters))}")
        for pin in library[cell["type"]]["outputs"]:
            drivers_of[cell["connections"][pin][0]] = cell_name
    output_bit = module["ports"]["d"]["bits"][0]
    order = []
    fan_in(output_bit, mapped_cells, drivers_of, order)

    # New net names
    net_names = {"0": f"eco_{number}_const0", "1": f"eco_{number}_const1"}
    for net in cone["inputs"]:
        if net.startswith(f"eco_{number}_"):
            fail(f"{cone['register']}: boundary net {net} clashes with the new names")
        net_names[module["ports"][cone["names"][net]]["bits"][0]] = net
    output_net = f"eco_{number}_d"
    for cell_name in order:
        cell = mapped_cells[cell_name]
        bit  = cell["connections"][library[cell["type"]]["outputs"][0]][0]
        net_names[bit] = output_net if bit == output_bit else f"eco_{number}_n{order.index(cell_name) + 1}"
    chosen = []
    for cell_name in order:
        cell = mapped_cells[cell_name]
        pins = {}
        for pin, bits in cell["connections"].items():
            if bits[0] not in net_names:
                fail(f"{cone['register']}: pin {pin} of mapped cell {cell_name} is on an undriven or x net")
            pins[pin] = net_names[bits[0]]
        chosen.append({"master": cell["type"], "pins": pins})

    # A D pin fed straight from the boundary gets a buffer, so that the
    # stage always finds a driver of eco_<k>_d.
    if output_bit not in drivers_of:
        if output_bit not in net_names:
            fail(f"{cone['register']}: the mapped D is undriven or x")
        buffers = [kind for kind in ("buffer", "strong_buffer") if kind in cone["kinds"]]
        if not buffers:
            fail(f"{cone['register']}: D comes straight from the boundary and no buffer kind is allowed")
        buffer = spare_master[buffers[0]]
        chosen.append({"master": buffer, "pins": {library[buffer]["inputs"][0]:  net_names[output_bit],
                                                  library[buffer]["outputs"][0]: output_net}})

    # Record
    inputs    = {}
    new_cells = []
    for index, cell in enumerate(chosen, 1):
        for net in cell["pins"].values():
            if net in cone["inputs"]:
                inputs[net] = cone["inputs"][net]
            elif net in (f"eco_{number}_const0", f"eco_{number}_const1"):
                inputs[net] = {"constant": int(net[-1])}
        new_cells.append({"name": f"eco_{number}_{index}", "master": cell["master"],
                          "kind": spare_kind[cell["master"]], "pins": cell["pins"]})
    records.append({"name": cone["register"], "master": cone["master"], "d_net": output_net,
                    "cells": new_cells, "inputs": dict(sorted(inputs.items()))})
map_seconds = time.monotonic() - map_started


# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The proof reads the cells back from the records, so that what is written
# out is what was proven.
check_started = time.monotonic()
inverted = False
for number, (cone, record) in enumerate(zip(cones, records), 1):

    # Check module
    names = {net: cone["names"][net] for net in cone["inputs"]}
    names.update((net, f"1'b{origin['constant']}")
                 for net, origin in record["inputs"].items() if "constant" in origin)
    wires = sorted({net for cell in record["cells"] for net in cell["pins"].values() if net not in names})
    lines = []
    for cell in record["cells"]:
        connections = []
        for pin, net in cell["pins"].items():
            if cell["name"] == options.invert_cell and pin in library[cell["master"]]["outputs"]:
                lines.append(f"  assign {net} = ~{net}_inverted;")
                wires.append(f"{net}_inverted")
                net += "_inverted"
                inverted = True
            connections.append(f".{pin}({names.get(net, net)})")
        lines.append(f"  {cell['master']} {cell['name']} ({', '.join(connections)});")
    ports_text = "".join(f"input {cone['names'][net]}, " for net in sorted(cone["inputs"]))
    check  = os.path.join(options.work, f"check_{number}.v")
    script = os.path.join(options.work, f"check_{number}.ys")
    log    = os.path.join(options.work, f"check_{number}.log")
    with open(check, "w") as stream:
        stream.write(f"module check_{number} ({ports_text}output d);\n")
        stream.writelines(f"  wire {wire};\n" for wire in wires)
        stream.write("\n".join(lines) + "\n")
        stream.write(f"  assign d = {record['d_net']};\nendmodule\n")

    # Proof
    with open(script, "w") as stream:
        stream.write(f"read_liberty {models}\n"
                     f"read_verilog {os.path.join(options.work, f'cone_{number}.v')} {check}\n"
                     f"hierarchy -check\n"
                     f"flatten -noscopeinfo\n"
                     f"miter -equiv -flatten -make_assert cone_{number} check_{number} miter_{number}\n"
                     f"hierarchy -top miter_{number}\n"
                     f"sat -verify -prove-asserts -show-ports miter_{number}\n")
    status, errors = run_yosys(script, log)
    proven = open(log).read().count("SAT proof finished - no model found: SUCCESS!") == 1
    if status or not proven:
        fail(f"{record['name']}: the mapped cone differs from the original or the proof did not finish "
             f"({errors.splitlines()[-1] if errors else 'no proof in ' + log}), see {log}")
if options.invert_cell and not inverted:
    fail(f"no mapped cell {options.invert_cell}")
check_seconds = time.monotonic() - check_started


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
with open(options.out, "w") as stream:
    json.dump({"registers": records}, stream, indent=2)
    stream.write("\n")

# Summary
for cone, record in zip(cones, records):
    used    = collections.Counter(cell["kind"] for cell in record["cells"])
    sources = collections.Counter(next(iter(origin)) for origin in record["inputs"].values())
    print(f"{record['name']}: {len(cone['cone'])} cells in the cone, {len(record['cells'])} after mapping")
    print(f"  kinds    {', '.join(f'{kind} {count}' for kind, count in sorted(used.items()))}")
    print(f"  inputs   {', '.join(f'{kind} {count}' for kind, count in sorted(sources.items()))}")
    print(f"  clusters at least {max(-(-count // spare_count[kind]) for kind, count in used.items())} "
          f"by the plan's count per cluster")
print(f"Mapping {map_seconds:.1f} s, proofs {check_seconds:.1f} s, "
      f"{time.monotonic() - started:.1f} s in all, written to {options.out}")
