#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py
# Fan-in cones of changed registers on spare kinds
# ==============================================================================

import argparse
import collections
import itertools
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

parser = argparse.ArgumentParser(description="Changed logic mapped onto spare kinds and proved")
parser.add_argument("--netlist", required=True, help="flat Yosys netlist of the patched RTL")
parser.add_argument("--register", action="append", default=[],
                    help="changed register instance whose whole cone is mapped, optionally NAME=KIND,KIND,... "
                         "to map it alone on those kinds")
parser.add_argument("--change", help="change netlist, written against nets of the base")
parser.add_argument("--base-netlist", help="flat netlist of the database that the ECO changes")
parser.add_argument("--liberty", required=True, help="kit Liberty with the cell functions")
parser.add_argument("--macro-liberty", action="append", default=[],
                    help=f"SRAM Liberty (default {MACRO_LIBRARIES}/MASTER_{MACRO_CORNER}.lib)")
parser.add_argument("--kinds", required=True, help="spare plan with the spare_cells table")
parser.add_argument("--out", required=True, help="JSON of the mapped change")
parser.add_argument("--work", required=True, help="scratch directory")
parser.add_argument("--max-cells", type=int, default=400, help="largest cone accepted")
parser.add_argument("--clusters", type=int,
                    help="spare clusters within reach of the change, whose gates the mapping is held to")
parser.add_argument("--yosys", default="yosys", help="Yosys binary")
parser.add_argument("--invert-cell", metavar="CELL",
                    help="test of the check: invert this mapped cell's output in the proofs, "
                         "which must then fail")
options = parser.parse_args()

if not options.register and not options.change:
    fail("nothing to map: give --register or --change")
if options.change and not options.base_netlist:
    fail("a change netlist needs --base-netlist")

yosys = shutil.which(options.yosys)
if not yosys:
    fail(f"{options.yosys} not found")
os.makedirs(options.work, exist_ok=True)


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
# Requests
# ------------------------------------------------------------------------------

# Registers with kinds of their own are mapped alone, the rest as one
# netlist with shared cells.
groups = collections.OrderedDict()
named  = set()
for argument in options.register:
    name, equals, listed = argument.rpartition("=")
    if not equals:
        name, listed = argument, ""
    kinds = [kind for kind in listed.split(",") if kind]
    unknown = [kind for kind in kinds if kind not in spare_master]
    if unknown:
        fail(f"{name}: {', '.join(unknown)} not among the gate kinds {', '.join(sorted(spare_master))}")
    if name in named:
        fail(f"{name} named twice")
    named.add(name)
    key = ",".join(kinds) if kinds else ""
    groups.setdefault(key, {"kinds": kinds or sorted(spare_master), "registers": []})["registers"].append(name)
groups = list(groups.values())


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.path = path
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        self.tokens = [token for token in VERILOG_TOKEN.findall(open(path).read())
                       if not token.startswith(("//", "/*", "(*"))]
        self.vectors     = {}
        self.ports       = {}
        self.aliases     = {}
        self.cells       = {}
        self.whole_names = set()
        self.parse()
        del self.tokens
        self.link()

    def context(self, at):
        return " ".join(self.tokens[at:at + 12])

    def expect(self, at, token):
        if self.tokens[at] != token:
            fail(f"{self.path}: expected '{token}' at '{self.context(at)}'")
        return at + 1

    def identifier(self, at):
        token = self.tokens[at]
        if token.startswith("\\"):
            return token[1:], at + 1
        if re.fullmatch(r"[A-Za-z_][\w$]*", token) and token not in KEYWORDS:
            return token, at + 1
        fail(f"{self.path}: expected a name at '{self.context(at)}'")

    def constant(self, token):
        size, _, rest = token.partition("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
        if base == "d":
            if not digits.isdigit():
                fail(f"{self.path}: unparsed constant {token}")
            text = format(int(digits), "b")
        else:
            width = {"b": 1, "o": 3, "h": 4}[base]
            text = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b")
                           for digit in digits)
        size = int(size) if size else len(text)
        text = (text[0] if text[0] in "xz?" else "0") * (size - len(text)) + text
        return [{"0": 0, "1": 1}.get(digit, 2) for digit in text[len(text) - size:]]

    def net_bits(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # Bits come most significant first: nets as names, constants as 0, 1 or 2 for x.
    def expression(self, at):
        tokens = self.tokens
        token = tokens[at]
        if token == "{":
            if tokens[at + 1].isdigit() and tokens[at + 2] == "{":
                count = int(tokens[at + 1])
                inner, at = self.expression(at + 2)
                return inner * count, self.expect(at, "}")
            bits = []
            at += 1
            while True:
                part, at = self.expression(at)
                bits += part
                if tokens[at] == "}":
                    return bits, at + 1
                at = self.expect(at, ",")
        if "'" in token:
            return self.constant(token), at + 1
        if token.isdigit():
            return [int(digit) for digit in format(int(token), "032b")], at + 1
        name, at = self.identifier(at)
        if tokens[at] != "[":
            if name not in self.vectors:
                self.whole_names.add(name)
            return self.net_bits(name), at
        if not tokens[at + 1].isdigit():
            fail(f"{self.path}: unparsed select at '{self.context(at)}'")
        msb = lsb = int(tokens[at + 1])
        at += 2
        if tokens[at] == ":":
            lsb = int(tokens[at + 1])
            at += 2
        at = self.expect(at, "]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], at

    def parse(self):
        tokens  = self.tokens
        modules = 0
        at      = 0
        try:
            while at < len(tokens):
                token = tokens[at]

                # Module header
                if token == "module":
                    modules += 1
                    if modules > 1:
                        fail(f"{self.path}: more than one module, expected a flat netlist")
                    at += 2
                    if tokens[at] == "(":
                        while tokens[at] != ")":
                            if tokens[at] in ("input", "output", "inout"):
                                fail(f"{self.path}: unparsed module header at '{self.context(at)}'")
                            at += 1
                        at += 1
                    at = self.expect(at, ";")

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
                            fail(f"{self.path}: unparsed range at '{self.context(at)}'")
                        width = (int(tokens[at + 1]), int(tokens[at + 3]))
                        at += 5
                    while True:
                        name, at = self.identifier(at)
                        if width:
                            self.vectors[name] = width
                        if direction:
                            self.ports[name] = direction
                        if tokens[at] == ";":
                            break
                        at = self.expect(at, ",")
                    at += 1

                # Aliases
                elif token == "assign":
                    left, at = self.expression(at + 1)
                    at = self.expect(at, "=")
                    right, at = self.expression(at)
                    at = self.expect(at, ";")
                    right = [0] * (len(left) - len(right)) + right
                    for net, value in zip(left, right[len(right) - len(left):]):
                        if isinstance(net, int) or net in self.aliases:
                            fail(f"{self.path}: {net} assigned twice or to a constant")
                        self.aliases[net] = value

                elif token == "endmodule":
                    at += 1

                # Instances
                else:
                    master, at = self.identifier(at)
                    if tokens[at] == "#":
                        depth = 0
                        at += 1
                        while True:
                            depth += {"(": 1, ")": -1}.get(tokens[at], 0)
                            at += 1
                            if depth == 0:
                                break
                    name, at = self.identifier(at)
                    at = self.expect(at, "(")
                    pins = {}
                    while tokens[at] != ")":
                        at = self.expect(at, ".")
                        pin, at = self.identifier(at)
                        at = self.expect(at, "(")
                        bits = []
                        if tokens[at] != ")":
                            bits, at = self.expression(at)
                        at = self.expect(at, ")")
                        pins[pin] = bits
                        if tokens[at] == ",":
                            at += 1
                    at = self.expect(at + 1, ";")
                    if name in self.cells:
                        fail(f"{self.path}: instance {name} appears twice")
                    self.cells[name] = (master, pins)
        except IndexError:
            fail(f"{self.path}: ends inside a statement")

        if modules != 1:
            fail(f"{self.path}: no module")
        late = self.whole_names & set(self.vectors)
        if late:
            fail(f"{self.path}: {sorted(late)[0]} used whole before its vector declaration")
        clash = [name for name in self.whole_names
                 if (match := re.fullmatch(r"(.*)\[\d+\]", name)) and match.group(1) in self.vectors]
        if clash:
            fail(f"{self.path}: scalar {clash[0]} has the name of a vector bit")

    # Drivers
    def link(self):
        missing = sorted({master for master, pins in self.cells.values() if master not in library})
        if missing:
            fail(f"{self.path}: masters without a Liberty model: {', '.join(missing)}")
        self.drivers = {}

        def drive(net, origin):
            if isinstance(net, int):
                return
            if net in self.drivers:
                fail(f"{self.path}: net {net} has two drivers")
            self.drivers[net] = origin

        for name, direction in self.ports.items():
            if direction != "output":
                for bit in self.net_bits(name):
                    drive(bit, {"port": bit})
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                data = library[master]["pins"].get(pin)
                if data is None:
                    fail(f"{self.path}: {name}: {master} has no pin {pin}")
                if not bits:
                    continue
                if len(bits) != len(data["bits"]):
                    fail(f"{self.path}: {name}: {len(bits)} bits on pin {pin} of {master}, "
                         f"which has {len(data['bits'])}")
                output = data.get("direction") == "output" or (MACRO.match(master) and MACRO_OUTPUT.match(pin))
                if output:
                    for bit, pin_bit in zip(bits, data["bits"]):
                        drive(bit, (name, pin_bit))
        both = set(self.drivers) & set(self.aliases)
        if both:
            fail(f"{self.path}: net {sorted(both)[0]} is both driven and assigned")

    def source(self, net):
        hops = 0
        while isinstance(net, str) and net not in self.drivers and net in self.aliases:
            net = self.aliases[net]
            hops += 1
            if hops > len(self.aliases):
                fail(f"{self.path}: assignments of {net} form a loop")
        return net

    def pin_net(self, instance, pin):
        if instance not in self.cells:
            fail(f"{self.path}: no instance {instance}")
        bits = self.cells[instance][1].get(pin)
        if not bits or len(bits) != 1:
            fail(f"{self.path}: {instance} has no connected single-bit pin {pin}")
        return self.source(bits[0])

    # Fan-in cone of a net back to registers, ports, macros and clock gates.
    # Inputs are keyed by what drives them (INSTANCE/PIN, or the port bit),
    # so that two netlists of the same design share their keys.
    def cone(self, start, label):
        cone    = {}
        inputs  = {}
        ties    = {}
        pending = [start]
        seen    = set()
        while pending:
            net = pending.pop()
            if isinstance(net, int):
                if net > 1:
                    fail(f"{label}: the cone reaches an x or z constant")
                continue
            if net in seen:
                continue
            seen.add(net)
            if net not in self.drivers:
                fail(f"{label}: the cone reaches net {net} of {self.path}, which has no driver")
            driver = self.drivers[net]
            if isinstance(driver, dict):
                inputs[net] = (driver["port"], driver)
                continue
            instance, pin = driver
            cell_master, cell_pins = self.cells[instance]
            cell = library[cell_master]
            if MACRO.match(cell_master):
                inputs[net] = (f"{instance}/{pin}", {"macro": instance, "pin": pin})
            elif FLOP.match(cell_master):
                inputs[net] = (f"{instance}/{pin}", {"register": instance, "pin": pin})
            elif cell["clock_gate"]:
                inputs[net] = (f"{instance}/{pin}", {"gate": instance, "pin": pin})
            elif cell["pins"][pin].get("function") in ("0", "1") and not cell["inputs"]:
                ties[net] = int(cell["pins"][pin]["function"])
            elif not combinational(cell_master):
                fail(f"{label}: the cone reaches {instance} ({cell_master}) in {self.path}, "
                     f"which is not a gate with a Liberty function")
            else:
                cone[instance] = cell_master
                if len(cone) > options.max_cells:
                    fail(f"{label}: the cone exceeds {options.max_cells} cells")
                for input_pin in cell["inputs"]:
                    if not cell_pins.get(input_pin):
                        fail(f"{label}: input {input_pin} of {instance} is not connected")
                    pending.append(self.source(cell_pins[input_pin][0]))
        return cone, inputs, ties

    # Instances of a cone's cells, with nets renamed by names (net to text)
    # and new wires under prefix
    def cone_lines(self, cone, names, prefix):
        wires = []
        lines = []
        for instance in sorted(cone):
            cell_master, cell_pins = self.cells[instance]
            for pin in library[cell_master]["outputs"]:
                if cell_pins.get(pin) and cell_pins[pin][0] not in names:
                    names[cell_pins[pin][0]] = f"{prefix}w{len(wires)}"
                    wires.append(f"{prefix}w{len(wires)}")
        for index, instance in enumerate(sorted(cone)):
            cell_master, cell_pins = self.cells[instance]
            connections = [f".{pin}({literal(self.source(bits[0]), names)})"
                           for pin, bits in cell_pins.items() if bits]
            lines.append(f"  {cell_master} {prefix}c{index} ({', '.join(connections)});")
        return wires, lines


def literal(net, names):
    if isinstance(net, int):
        return f"1'b{net}"
    return names[net]


def run_yosys(script, log):
    result = subprocess.run([yosys, "-q", "-l", log, "-s", script], capture_output=True, text=True)
    return result.returncode, result.stderr.strip()


library = dict(kit)
netlist_paths = [options.netlist] + ([options.base_netlist] if options.base_netlist else [])
macro_paths = list(options.macro_liberty)
if not macro_paths:
    for path in netlist_paths:
        for master in sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(path).read(), re.M))):
            macro_paths.append(os.path.join(MACRO_LIBRARIES, f"{master}_{MACRO_CORNER}.lib"))
for path in sorted(set(macro_paths)):
    library.update(read_liberty(path)[2])

parse_started = time.monotonic()
patched = Netlist(options.netlist)
base    = Netlist(options.base_netlist) if options.base_netlist else None
print(f"Patched netlist: {len(patched.cells)} cells, {len(patched.drivers)} driven nets")
if base:
    print(f"Base netlist: {len(base.cells)} cells, {len(base.drivers)} driven nets")
print(f"Parsed in {time.monotonic() - parse_started:.1f} s")


def register_d(netlist, register):
    if register not in netlist.cells:
        fail(f"no instance {register} in {netlist.path}")
    master, pins = netlist.cells[register]
    if not FLOP.match(master) or len(pins.get("D", [])) != 1:
        fail(f"{register} ({master}) is not a flip-flop with a connected D pin in {netlist.path}")
    return master, netlist.source(pins["D"][0])


# Port names of the proof and mapping modules, one for each input key
port_names = {}


def port_name(key):
    if key not in port_names:
        port_names[key] = f"i{len(port_names)}"
    return port_names[key]


# ------------------------------------------------------------------------------
# Cones of whole registers
# ------------------------------------------------------------------------------

# The patched synthesis's cone of every changed register is kept for its
# proof, and the registers without kinds of their own are mapped here.
patched_cones = {}


def patched_cone(register):
    if register not in patched_cones:
        master, d_source = register_d(patched, register)
        cone, inputs, ties = patched.cone(d_source, register)
        patched_cones[register] = {"master": master, "d": d_source, "cone": cone,
                                   "inputs": inputs, "ties": ties}
    return patched_cones[register]


def cone_module(name, registers, prefix="", keys=()):
    names  = {}
    inputs = {}
    cells  = {}
    for register in registers:
        data = patched_cone(register)
        for net, (key, origin) in data["inputs"].items():
            names[net] = port_name(key)
            inputs[key] = origin
        names.update((net, f"1'b{value}") for net, value in data["ties"].items())
        cells.update(data["cone"])
    wires, lines = patched.cone_lines(cells, names, prefix)
    outputs = [f"{prefix}d{index}" for index in range(len(registers))]
    text = [f"module {name} ({''.join(f'input {port_name(key)}, ' for key in sorted(set(inputs) | set(keys)))}"
            f"{', '.join(f'output {output}' for output in outputs)});\n"]
    text += [f"  wire {wire};\n" for wire in wires]
    text.append("\n".join(lines) + "\n")
    for output, register in zip(outputs, registers):
        text.append(f"  assign {output} = {literal(patched_cones[register]['d'], names)};\n")
    text.append("endmodule\n")
    return "".join(text), inputs


# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

models = os.path.join(options.work, "models.lib")


def map_module(number, source, top, kinds, supply=None):
    mapped  = os.path.join(options.work, f"mapped_{number}.json")
    script  = os.path.join(options.work, f"map_{number}.ys")
    runs    = [0]

    # ABC's default mapper stops on a library without a buffer, so such a
    # set goes through the classic area mapper twice instead. Yosys caches
    # a Liberty file's conversion by its path, so each set of kinds is
    # written to a file of its own.
    def run(allowed, area):
        masters = {spare_master[kind] for kind in allowed}
        subset  = os.path.join(options.work, f"spares_{number}_{'_'.join(sorted(allowed))}.lib")
        write_library(subset, masters)
        mapper = f' -script "{ABC_AREA}"' if area else ""
        with open(script, "w") as stream:
            stream.write(f"read_liberty {models}\n"
                         f"read_verilog {source}\n"
                         f"hierarchy -check -top {top}\n"
                         f"proc\n"
                         f"flatten -noscopeinfo\n"
                         f"hierarchy -top {top}\n"
                         f"opt\n"
                         f"techmap\n"
                         f"opt\n"
                         f"abc -liberty {subset}{mapper}\n"
                         f"opt_clean\n"
                         f"write_json {mapped}\n")
        runs[0] += 1
        status, errors = run_yosys(script, script.replace(".ys", f"_{runs[0]}.log"))
        if status:
            return None
        module = json.load(open(mapped))["modules"].get(top)
        if module is None:
            fail(f"no module {top} in {mapped}")
        for cell_name, cell in module["cells"].items():
            if cell["type"] not in masters:
                fail(f"{top}: mapped cell {cell_name} is a {cell['type']}, not one of {', '.join(sorted(masters))}")
        used  = collections.Counter(spare_kind[cell["type"]] for cell in module["cells"].values())
        short = {kind: count - supply[kind] for kind, count in used.items() if supply and count > supply[kind]}
        return (sum(short.values()), sum(used.values())), module, used, short

    def best_of(allowed):
        area_only = not {"buffer", "strong_buffer"} & set(allowed)
        results = [result for area in ([True, False] if supply and not area_only else [area_only])
                   if (result := run(allowed, area))]
        return min(results, key=lambda result: result[0]) if results else None

    # With the clusters in reach given, the kinds that the mapping needs more
    # of than they hold are left out, one, two or three at a time, and the
    # mapping that lacks the fewest spares, then has the fewest gates, is
    # kept.
    allowed = list(kinds)
    best    = best_of(allowed)
    if best is None:
        fail(f"{top}: mapping failed, see {script.replace('.ys', '_1.log')}")
    if supply and best[3]:
        gates = [kind for kind in kinds if kind not in ("buffer", "strong_buffer")]
        for size in (1, 2, 3):
            for dropped_kinds in itertools.combinations(gates, size):
                narrower = [kind for kind in kinds if kind not in dropped_kinds]
                result = best_of(narrower)
                if result and result[0] < best[0]:
                    best, allowed = result, narrower
            if not best[3]:
                break
    if supply:
        left_out = sorted(set(kinds) - set(allowed))
        print(f"  {top}: {best[0][1]} gates, short of "
              f"{', '.join(f'{kind} {count}' for kind, count in sorted(best[3].items())) or 'nothing'}"
              f"{', without ' + ', '.join(left_out) if left_out else ''} ({runs[0]} mappings)")
    return best[1]


def read_mapped(number, source, top):
    mapped = os.path.join(options.work, f"mapped_{number}.json")
    script = os.path.join(options.work, f"read_{number}.ys")
    with open(script, "w") as stream:
        stream.write(f"read_liberty -lib {models}\n"
                     f"read_verilog {source}\n"
                     f"hierarchy -check -top {top}\n"
                     f"write_json {mapped}\n")
    status, errors = run_yosys(script, script.replace(".ys", ".log"))
    if status:
        fail(f"{top}: {errors}")
    module = json.load(open(mapped))["modules"].get(top)
    if module is None:
        fail(f"no module {top} in {mapped}")
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in spare_kind:
            fail(f"{top}: cell {cell_name} is a {cell['type']}, not a spare kind")
        cluster = str(cell["attributes"].get("cluster", "")).strip()
        if cluster and not re.fullmatch(r"\d\d", cluster):
            fail(f"{top}: cell {cell_name} names cluster '{cluster}', not two digits")
    return module


# Mapped cells in input order, with nets named eco_<number>_n<k>; port
# bits take the names in port_nets (bit to key), and constants the keys
# eco_<number>_const0 and eco_<number>_const1.
def mapped_cells(number, module, port_nets, outputs):
    cells      = module["cells"]
    drivers_of = {}
    for cell_name, cell in cells.items():
        for pin in library[cell["type"]]["outputs"]:
            drivers_of[cell["connections"][pin][0]] = cell_name
    order = []

    def fan_in(bit):
        cell_name = drivers_of.get(bit)
        if cell_name is None or cell_name in order:
            return
        for pin in library[cells[cell_name]["type"]]["inputs"]:
            fan_in(cells[cell_name]["connections"][pin][0])
        order.append(cell_name)

    for bit in outputs.values():
        fan_in(bit)
    net_names = {"0": f"eco_{number}_const0", "1": f"eco_{number}_const1"}
    net_names.update(port_nets)
    for cell_name in order:
        cell = cells[cell_name]
        bit  = cell["connections"][library[cell["type"]]["outputs"][0]][0]
        net_names.setdefault(bit, f"eco_{number}_n{order.index(cell_name) + 1}")
    chosen = []
    for cell_name in order:
        cell = cells[cell_name]
        pins = {}
        for pin, bits in cell["connections"].items():
            if bits[0] not in net_names:
                fail(f"pin {pin} of mapped cell {cell_name} is on an undriven or x net")
            pins[pin] = net_names[bits[0]]
        chosen.append({"master": cell["type"], "pins": pins,
                       "cluster": str(cell.get("attributes", {}).get("cluster", "")).strip()})

    # An output fed straight from an input or another output gets a buffer,
    # so that every changed register's D has a driver of its own.
    driven = {}
    for key, bit in outputs.items():
        if bit in drivers_of and bit not in driven:
            driven[bit] = key
            continue
        if bit not in net_names:
            fail(f"output {key} of the mapped change is undriven or x")
        if "buffer" not in spare_master:
            fail(f"output {key} needs a buffer and the plan has no buffer kind")
        buffer = spare_master["buffer"]
        net = f"eco_{number}_b{len(chosen) + 1}"
        chosen.append({"master": buffer, "pins": {library[buffer]["inputs"][0]: net_names[bit],
                                                  library[buffer]["outputs"][0]: net}})
        driven[net] = key
    output_nets = {}
    for bit, key in driven.items():
        output_nets[key] = net_names.get(bit, bit)
    return chosen, output_nets


change = {"inputs": {}, "cells": [], "registers": []}
write_library(models, set(spare_kind) | {master for netlist in [patched, base] if netlist
                                         for master, pins in netlist.cells.values() if combinational(master)})
map_started = time.monotonic()


def add_cells(number, chosen, group):
    for index, cell in enumerate(chosen, 1):
        change["cells"].append({"name": f"eco_{number}_{index}", "master": cell["master"],
                                "kind": spare_kind[cell["master"]], "pins": cell["pins"], "group": group,
                                "cluster": cell.get("cluster", "")})


# Whole cones, one mapping for each group of kinds
for number, group in enumerate(groups, 1):
    text, inputs = cone_module(f"cone_{number}", group["registers"])
    source = os.path.join(options.work, f"cone_{number}.v")
    open(source, "w").write(text)
    module = map_module(number, source, f"cone_{number}", group["kinds"])
    port_nets = {}
    for key in inputs:
        port_nets[module["ports"][port_name(key)]["bits"][0]] = key
        change["inputs"][key] = inputs[key]
    outputs = {register: module["ports"][f"d{index}"]["bits"][0] for index, register in enumerate(group["registers"])}
    chosen, output_nets = mapped_cells(number, module, port_nets, outputs)
    add_cells(number, chosen, number)
    for register in group["registers"]:
        change["registers"].append({"name": register, "master": patched_cone(register)["master"],
                                    "d_net": output_nets[register], "group": number})


# ------------------------------------------------------------------------------
# Change netlist
# ------------------------------------------------------------------------------

# Each port of the change netlist names its net of the base in a base
# attribute, with %d standing for the port bit's index:
#   register INSTANCE PIN   a register's output (new registers too)
#   driver INSTANCE PIN     the net that this cell pin drives
#   d_net INSTANCE          the present D net of a changed register
#   port NAME               an input port
# An output names the register whose D it becomes: register INSTANCE.
def base_source(text, label):
    fields = text.split()
    if len(fields) == 3 and fields[0] in ("register", "driver"):
        return {fields[0]: fields[1], "pin": fields[2]}
    if len(fields) == 2 and fields[0] in ("d_net", "port"):
        return {fields[0]: fields[1]}
    fail(f"{label}: unparsed base attribute '{text}'")


change_outputs = {}
if options.change:
    number = len(groups) + 1
    if not os.path.isfile(options.change):
        fail(f"no change netlist {options.change}")
    source = os.path.join(options.work, "change.v")
    shutil.copy(options.change, source)
    top = re.search(r"^\s*module\s+(\w+)", open(source).read(), re.M)
    if not top:
        fail(f"{options.change}: no module")
    top = top.group(1)
    # A change netlist that instantiates spare kinds is taken as it is, with
    # the cluster that each gate names, and any other is mapped.
    if re.search(r"^\s*(\(\*.*?\*\)\s*)?sg13g2_\w+\s+\w+\s*\(", open(source).read(), re.M):
        module = read_mapped(number, source, top)
        print(f"Change netlist {options.change}: {len(module['cells'])} spare gates as written")
    else:
        supply = None
        if options.clusters:
            supply = {kind: count * options.clusters for kind, count in spare_count.items()}
            print(f"Change netlist on the gates of {options.clusters} clusters")
        module = map_module(number, source, top, sorted(spare_master), supply)

    # Port bits and their nets of the base
    port_nets = {}
    outputs   = {}
    for port, data in module["ports"].items():
        attributes = module["netnames"][port]["attributes"]
        if "base" not in attributes:
            fail(f"{options.change}: port {port} has no base attribute")
        offset = module["netnames"][port].get("offset", 0)
        upto   = module["netnames"][port].get("upto", 0)
        width  = len(data["bits"])
        for position, bit in enumerate(data["bits"]):
            index  = offset + (width - 1 - position if upto else position)
            text   = attributes["base"].replace("%d", str(index))
            if data["direction"] == "input":
                origin = base_source(text, f"{options.change}: {port}[{index}]")
                if isinstance(bit, str):
                    fail(f"{options.change}: input {port}[{index}] is tied to {bit}")
                if "register" in origin:
                    key = f"{origin['register']}/{origin['pin']}"
                elif "port" in origin:
                    key = origin["port"]
                elif "driver" in origin:
                    key = f"{origin['driver']}/{origin['pin']}"
                else:
                    key = f"{origin['d_net']}/D"
                if bit in port_nets and port_nets[bit] != key:
                    fail(f"{options.change}: {port}[{index}] and another port share a net")
                port_nets[bit] = key
                change["inputs"][key] = origin
            else:
                fields = text.split()
                if len(fields) != 2 or fields[0] != "register":
                    fail(f"{options.change}: output {port}[{index}] must name 'register INSTANCE'")
                register = fields[1]
                if register in outputs or register in named:
                    fail(f"{options.change}: register {register} is driven twice")
                outputs[register] = bit
    chosen, output_nets = mapped_cells(number, module, port_nets, outputs)
    add_cells(number, chosen, number)
    for register in outputs:
        change["registers"].append({"name": register, "master": patched_cone(register)["master"],
                                    "d_net": output_nets[register], "group": number})
        change_outputs[register] = number
map_seconds = time.monotonic() - map_started

# Cells that serve each register, for the places of the spares
users = collections.defaultdict(set)
drivers_by_net = {}
for cell in change["cells"]:
    for pin, net in cell["pins"].items():
        if pin in library[cell["master"]]["outputs"]:
            drivers_by_net[net] = cell
for register in change["registers"]:
    pending = [register["d_net"]]
    while pending:
        cell = drivers_by_net.get(pending.pop())
        if cell is None or register["name"] in users[cell["name"]]:
            continue
        users[cell["name"]].add(register["name"])
        pending += [net for pin, net in cell["pins"].items() if pin in library[cell["master"]]["inputs"]]
for cell in change["cells"]:
    cell["serves"] = sorted(users[cell["name"]])
    if not cell["serves"]:
        fail(f"mapped cell {cell['name']} serves no register")


# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Each changed register's D in the patched synthesis is compared with the
# mapped cells read back from the record, the base's cones of the change's
# inputs included, over the registers and ports that both reach.
check_started = time.monotonic()
inverted = False
base_cones = {}


def proof_module(register):
    global inverted
    names = {}
    wires = []
    lines = []
    keys  = set()

    # Base cones of the change's inputs
    for key, origin in change["inputs"].items():
        names[key] = port_name(key)
        if "driver" in origin or "d_net" in origin:
            if key not in base_cones:
                net = (base.pin_net(origin["driver"], origin["pin"]) if "driver" in origin
                       else register_d(base, origin["d_net"])[1])
                base_cones[key] = (net, *base.cone(net, f"base net {key}"))
            net, cone, inputs, ties = base_cones[key]
            prefix = f"b{len(wires)}_"
            local = {net_name: port_name(input_key) for net_name, (input_key, _) in inputs.items()}
            local.update((net_name, f"1'b{value}") for net_name, value in ties.items())
            cone_wires, cone_lines = base.cone_lines(cone, local, prefix)
            wires += cone_wires
            lines += cone_lines
            keys  |= {input_key for input_key, _ in inputs.values()}
            value = literal(net, local)
            names[key] = f"{prefix}x"
            wires.append(f"{prefix}x")
            lines.append(f"  assign {prefix}x = {value};")
        elif "constant" not in origin:
            keys.add(key)

    # Mapped cells
    for cell in change["cells"]:
        connections = []
        for pin, net in cell["pins"].items():
            if net.endswith("_const0") or net.endswith("_const1"):
                connections.append(f".{pin}(1'b{net[-1]})")
                continue
            if net not in names:
                names[net] = net
                wires.append(net)
            text = names[net]
            if cell["name"] == options.invert_cell and pin in library[cell["master"]]["outputs"]:
                wires.append(f"{net}_inverted")
                lines.append(f"  assign {net} = ~{net}_inverted;")
                text = f"{net}_inverted"
                inverted = True
            connections.append(f".{pin}({text})")
        lines.append(f"  {cell['master']} {cell['name']} ({', '.join(connections)});")
    d_net = next(entry["d_net"] for entry in change["registers"] if entry["name"] == register)
    return keys, wires, lines, names.get(d_net, d_net)


for number, register in enumerate((entry["name"] for entry in change["registers"]), 1):
    keys, wires, lines, d_text = proof_module(register)
    reference, reference_inputs = cone_module(f"reference_{number}", [register], "r_", keys)
    keys |= set(reference_inputs)
    ports_text = "".join(f"input {port_name(key)}, " for key in sorted(keys))
    check  = os.path.join(options.work, f"check_{number}.v")
    script = os.path.join(options.work, f"check_{number}.ys")
    log    = os.path.join(options.work, f"check_{number}.log")
    with open(check, "w") as stream:
        stream.write(reference)
        stream.write(f"module check_{number} ({ports_text}output r_d0);\n")
        stream.writelines(f"  wire {wire};\n" for wire in sorted(set(wires)))
        stream.write("\n".join(lines) + "\n")
        stream.write(f"  assign r_d0 = {d_text};\nendmodule\n")
    with open(script, "w") as stream:
        stream.write(f"read_liberty {models}\n"
                     f"read_verilog {check}\n"
                     f"hierarchy -check\n"
                     f"flatten -noscopeinfo\n"
                     f"miter -equiv -flatten -make_assert reference_{number} check_{number} miter_{number}\n"
                     f"hierarchy -top miter_{number}\n"
                     f"sat -verify -prove-asserts -show-ports miter_{number}\n")
    status, errors = run_yosys(script, log)
    proven = open(log).read().count("SAT proof finished - no model found: SUCCESS!") == 1
    if status or not proven:
        fail(f"{register}: the mapped change differs from the patched synthesis or the proof did not "
             f"finish ({errors.splitlines()[-1] if errors else 'no proof in ' + log}), see {log}")
if options.invert_cell and not inverted:
    fail(f"no mapped cell {options.invert_cell}")
check_seconds = time.monotonic() - check_started


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
change["inputs"] = dict(sorted(change["inputs"].items()))
with open(options.out, "w") as stream:
    json.dump(change, stream, indent=2)
    stream.write("\n")

# Summary
for number in sorted({entry["group"] for entry in change["registers"]}):
    registers = [entry["name"] for entry in change["registers"] if entry["group"] == number]
    cells     = [cell for cell in change["cells"] if cell["group"] == number]
    what      = "change netlist" if number in change_outputs.values() else "whole cones"
    print(f"Group {number} ({what}): {len(registers)} registers, {len(cells)} cells")
    for register in registers:
        served = sum(1 for cell in cells if register in cell["serves"])
        if register in patched_cones and number not in change_outputs.values():
            print(f"  {register}: {len(patched_cones[register]['cone'])} cells in the cone, {served} after mapping")
        else:
            print(f"  {register}: {served} cells")
used    = collections.Counter(cell["kind"] for cell in change["cells"])
sources = collections.Counter(next(iter(origin)) for origin in change["inputs"].values())
print(f"Spares by kind: {', '.join(f'{kind} {count}' for kind, count in sorted(used.items()))} "
      f"({sum(used.values())} gates)")
print(f"Inputs: {', '.join(f'{kind} {count}' for kind, count in sorted(sources.items()))}")
print(f"Clusters at least {max(-(-count // spare_count[kind]) for kind, count in used.items())} "
      f"by the plan's count per cluster")
print(f"Mapping {map_seconds:.1f} s, proofs {check_seconds:.1f} s, "
      f"{time.monotonic() - started:.1f} s in all, written to {options.out}")
