#!/usr/bin/env python3
# Reset-assertion check on a block's RTL
"""usage: reset_check.py DESIGN_JSON [--waivers FILE] [--out DIR] [--name NAME] [--yosys PROGRAM]

For each reset port of the block (design.json "reset" and "more_resets") the check lists every
register, memory write port and macro input pin that an assertion of the reset can change between
clock edges without clearing it. A net is moved by reset R when it is R, the output of a register
whose asynchronous reset, set or load is moved by R, or is computed combinationally from a moved
net. A register that R does not clear breaks the rule when a moved net reaches its D, enable or
synchronous reset, unless it is a sampler: its D is one moved register output or input port
through buffers or inverters only, and nothing moved reaches its enable or synchronous reset. A
memory's write port and a macro's input pins (clock pins left out) break it when a moved net
reaches them.

The RTL is elaborated by yosys (read_slang, hierarchy, proc, flatten, opt_clean) with the kit's
combinational cells and the block's macros read from the kit's Liberty as blackboxes. A kit cell
is combinational from every input to its output.

Waivers: a tab-separated file, by default reset-waivers.tsv beside design.json (for
design-NAME.json, reset-waivers-NAME.tsv). Lines starting with # are comments. The first other
line is the header "reset<TAB>instance<TAB>reason", and each row after it waives the breaks of that
reset whose instance matches the pattern, in which * matches any run of characters and ? one
character. Instances are named as in the report: a register or memory by its hierarchical name,
a macro pin as INSTANCE/PIN. Every row needs a reason, and a row that matches no break fails the
check.

Writes DIR/breaks.tsv, DIR/report.txt and the yosys log and netlist. Exit 0 when every break is
waived and every waiver row is used, 1 when a break is not waived or a row matches nothing, and 2
when the check cannot run (no yosys, an unreadable design.json or waiver file, an elaboration
error, a cell type that it does not know)."""
import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
YOSYS_SECONDS = 900


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# Design description

def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not valid JSON: {error}")
    if not isinstance(design, dict):
        fail(f"{path} is not a JSON object")

    def field(key, kind, default=None):
        value = design.get(key, default)
        if not isinstance(value, kind):
            fail(f"{path}: '{key}' is missing or is not a {kind.__name__}")
        return value

    top = field("top", str)
    files = field("files", list)
    if not files or not all(isinstance(name, str) for name in files):
        fail(f"{path}: 'files' must be a non-empty list of paths")
    defines = field("defines", list, [])
    includes = field("inc", list, [])
    macros = field("macros", list, [])
    platform = field("platform", str)
    if platform != "asap7":
        fail(f"{path}: platform '{platform}' is not the asap7 kit")

    resets = []
    for entry in [field("reset", dict)] + field("more_resets", list, []):
        if not isinstance(entry, dict) or not isinstance(entry.get("port"), str):
            fail(f"{path}: a reset entry has no 'port'")
        if entry.get("sync") not in (True, False):
            fail(f"{path}: reset {entry['port']} has no true or false 'sync'")
        resets.append((entry["port"], entry["sync"]))
    if len({port for port, _ in resets}) != len(resets):
        fail(f"{path}: a reset port is listed twice")

    for name in files:
        if not os.path.isfile(os.path.join(ROOT, name)):
            fail(f"{path}: source {name} does not exist")
    return dict(top=top, files=files, defines=defines, includes=includes, macros=macros,
                resets=resets)


def read_waivers(path):
    rows = []
    if path is None or not os.path.exists(path):
        return rows
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["reset", "instance", "reason"]:
                fail(f"{path}:{number}: the header must be reset, instance and reason, tab-separated")
            continue
        if len(fields) != 3 or not all(field.strip() for field in fields):
            fail(f"{path}:{number}: a row needs a reset, an instance pattern and a reason, tab-separated")
        pattern = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                          for char in fields[1])
        rows.append(dict(line=number, reset=fields[0], pattern=fields[1],
                         match=re.compile(pattern + r"\Z"), reason=fields[2], used=0))
    return rows


# Elaboration

def kit_libraries(macros):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    cells = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_TT_*.lib.gz")))
    cells = [name for name in cells
             if re.search(r"asap7sc7p5t_(AO|OA|INVBUF|SIMPLE)_(RVT|LVT|SLVT)_TT_", os.path.basename(name))]
    if len(cells) != 12:
        fail(f"expected the kit's 12 combinational Liberty files in {lib_dir}, found {len(cells)}")
    macro_files = {}
    for macro in macros:
        name = os.path.join(lib_dir, f"{macro}.lib")
        if not os.path.isfile(name):
            fail(f"macro {macro} has no Liberty file {name}")
        macro_files[macro] = name
    return cells, macro_files


def clock_pins(liberty):
    with open(liberty) as handle:
        text = handle.read()
    pins = set()
    for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[match.end():match.end() + 4000]
        end = body.find("}")
        if re.search(r"\bclock\s*:\s*true\b", body[:end if end >= 0 else len(body)]):
            pins.add(match.group(1))
    return pins


def elaborate(design, yosys, out):
    cell_libs, macro_libs = kit_libraries(design["macros"])
    netlist = os.path.join(out, "netlist.json")
    log = os.path.join(out, "yosys.log")
    slang = ["--threads", "1", "-D", "SYNTHESIS", "--compat=vcs", "--ignore-assertions"]
    for define in design["defines"]:
        slang += ["-D", str(define)]
    for folder in design["includes"]:
        slang += ["-I", os.path.join(ROOT, folder)]
    for macro in design["macros"]:
        slang += ["--blackboxed-module", macro]
    slang += [os.path.join(ROOT, name) for name in design["files"]]
    slang += ["--top", design["top"]]
    script = "\n".join([
        "read_liberty -lib " + " ".join(cell_libs + list(macro_libs.values())),
        "read_slang " + " ".join(slang),
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]) + "\n"
    script_path = os.path.join(out, "elaborate.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    if os.path.exists(netlist):
        os.remove(netlist)
    try:
        result = subprocess.run([yosys, "-q", "-l", log, "-s", script_path], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=YOSYS_SECONDS)
    except FileNotFoundError:
        fail(f"cannot run yosys as '{yosys}'")
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past {YOSYS_SECONDS} s, log in {log}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        tail = "\n".join(result.stdout.strip().split("\n")[-15:])
        fail(f"yosys failed with exit {result.returncode}, log in {log}:\n{tail}")
    with open(netlist) as handle:
        return json.load(handle), {macro: clock_pins(path) for macro, path in macro_libs.items()}


# Netlist model

def parameter(cell, name, default=None):
    value = cell["parameters"].get(name, default)
    if value is None:
        fail(f"cell {cell['name']} of type {cell['type']} has no parameter {name}")
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    fail(f"cell {cell['name']}: parameter {name} is '{value}'")


def signals(bits):
    return [bit for bit in bits if isinstance(bit, int)]


def extended(bits, signed, index):
    if index < len(bits):
        return [bits[index]]
    if signed and bits:
        return [bits[-1]]
    return []


BITWISE = {"$and", "$or", "$xor", "$xnor", "$bweqx", "$not", "$pos"}
CARRY = {"$add", "$sub", "$neg", "$mul"}
SINGLE = {"$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
          "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge"}
WHOLE = {"$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$div", "$mod", "$divfloor",
         "$modfloor", "$pow", "$lut", "$sop", "$tribuf"}
GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
         "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}
MUXES = {"$mux", "$pmux", "$bmux", "$demux", "$bwmux"}
QUIET = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair",
         "$meminit", "$meminit_v2"}
REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
             "$dffsr", "$dffsre"}


def combinational(cell):
    """Output bit and the input bits that it depends on, for each output bit"""
    kind = cell["type"]
    ports = cell["connections"]
    y = ports.get("Y", [])
    a = ports.get("A", [])
    b = ports.get("B", [])
    pairs = []
    if kind in BITWISE:
        a_signed = parameter(cell, "A_SIGNED", 0)
        b_signed = parameter(cell, "B_SIGNED", 0) if "B" in ports else 0
        for index, out in enumerate(y):
            pairs.append((out, extended(a, a_signed, index) + extended(b, b_signed, index)))
    elif kind in CARRY:
        a_signed = parameter(cell, "A_SIGNED", 0)
        b_signed = parameter(cell, "B_SIGNED", 0) if "B" in ports else 0
        for index, out in enumerate(y):
            inputs = a[:index + 1] + b[:index + 1]
            if index >= len(a):
                inputs += extended(a, a_signed, index)
            if index >= len(b):
                inputs += extended(b, b_signed, index)
            pairs.append((out, inputs))
    elif kind in SINGLE:
        if y:
            pairs.append((y[0], a + b))
    elif kind in WHOLE:
        inputs = [bit for port, bits in ports.items() if cell["port_directions"][port] == "input" for bit in bits]
        pairs = [(out, inputs) for out in y]
    elif kind in GATES:
        inputs = [bit for port, bits in ports.items() if port != "Y" for bit in bits]
        pairs = [(out, inputs) for out in y]
    elif kind == "$mux":
        s = ports["S"]
        pairs = [(out, [a[index], b[index]] + s) for index, out in enumerate(y)]
    elif kind == "$pmux":
        s = ports["S"]
        width = len(y)
        for index, out in enumerate(y):
            pairs.append((out, [a[index]] + b[index::width] + s))
    elif kind == "$bmux":
        s = ports["S"]
        width = len(y)
        for index, out in enumerate(y):
            pairs.append((out, a[index::width] + s))
    elif kind == "$demux":
        s = ports["S"]
        width = len(a)
        for index, out in enumerate(y):
            pairs.append((out, [a[index % width]] + s))
    elif kind == "$bwmux":
        s = ports["S"]
        pairs = [(out, [a[index], b[index], s[index]]) for index, out in enumerate(y)]
    else:
        return None
    return [(out, signals(inputs)) for out, inputs in pairs if isinstance(out, int)]


class Netlist:
    def __init__(self, data, top, macros, macro_clocks):
        modules = data.get("modules", {})
        if top not in modules:
            fail(f"the elaborated netlist has no module {top}")
        module = modules[top]
        blackboxes = {name for name, body in modules.items()
                      if name != top and str(body.get("attributes", {}).get("blackbox", "0")).strip("0") != ""}
        self.ports = module["ports"]
        self.names = self.name_bits(module["netnames"])
        self.edges = collections.defaultdict(list)   # bit -> [(bit, cell)]
        self.asynchronous = collections.defaultdict(list)   # bit -> [(register, [q bits])]
        self.registers = []
        self.memories = collections.OrderedDict()
        self.macro_pins = []
        self.driver = {}
        self.passing = {}   # bit -> input bit, for buffers and inverters
        self.register_outputs = set()

        for name, cell in module["cells"].items():
            cell = dict(cell, name=name)
            kind = cell["type"]
            ports = cell["connections"]
            for port, bits in ports.items():
                if cell["port_directions"].get(port) == "output":
                    for bit in signals(bits):
                        self.driver[bit] = name
            if kind in QUIET:
                continue
            if kind in REGISTERS:
                self.add_register(cell)
                continue
            if kind in ("$memwr", "$memwr_v2"):
                memory = self.memory(cell)
                for port in ("EN", "ADDR", "DATA"):
                    memory["inputs"].append((port, signals(ports[port])))
                continue
            if kind in ("$memrd", "$memrd_v2"):
                self.add_read_port(cell)
                continue
            if kind in macros:
                clocks = macro_clocks[kind]
                for port, bits in ports.items():
                    direction = cell["port_directions"][port]
                    if direction == "input" and port not in clocks:
                        self.macro_pins.append(dict(instance=name, pin=port, bits=signals(bits)))
                    elif direction == "output":
                        self.register_outputs.update(signals(bits))
                    elif direction != "input":
                        fail(f"macro {name} has an {direction} pin {port}")
                continue
            if kind in blackboxes:
                if not re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", kind):
                    fail(f"cell {name} is an instance of {kind}, a blackbox that is neither a kit cell nor one of the block's macros")
                inputs = [bit for port, bits in ports.items() if cell["port_directions"][port] == "input" for bit in bits]
                outputs = [bit for port, bits in ports.items() if cell["port_directions"][port] != "input" for bit in bits]
                if any(cell["port_directions"][port] not in ("input", "output") for port in ports):
                    fail(f"kit cell {name} ({kind}) has a pin that is neither input nor output")
                for out in signals(outputs):
                    for bit in signals(inputs):
                        self.edges[bit].append((out, name))
                if len(inputs) == 1 and len(outputs) == 1 and isinstance(inputs[0], int) and isinstance(outputs[0], int):
                    self.passing[outputs[0]] = inputs[0]
                continue
            pairs = combinational(cell) if kind.startswith("$") else None
            if pairs is None:
                fail(f"cell {name} has type {kind}, which the check does not know")
            for out, inputs in pairs:
                for bit in inputs:
                    self.edges[bit].append((out, name))
            if kind in ("$not", "$pos", "$_BUF_", "$_NOT_"):
                for out, inputs in pairs:
                    if len(inputs) == 1:
                        self.passing[out] = inputs[0]

    @staticmethod
    def name_bits(netnames):
        best = {}
        for name, net in netnames.items():
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                position = offset + (len(bits) - 1 - index if upto else index)
                label = f"{name}[{position}]" if len(bits) > 1 else name
                rank = (name.count("."), len(name), label)
                if bit not in best or rank < best[bit][0]:
                    best[bit] = (rank, label)
        return {bit: entry[1] for bit, entry in best.items()}

    def add_register(self, cell):
        kind = cell["type"]
        ports = cell["connections"]
        name = cell["name"]
        q = ports["Q"]
        label = name[len("$driver$"):] if name.startswith("$driver$") else self.label_of(q)
        register = dict(name=label, kind=kind, q=q, d=ports["D"], controls=[], clears={})
        if "EN" in ports:
            register["controls"].append(("EN", signals(ports["EN"])))
        if "SRST" in ports:
            register["controls"].append(("SRST", signals(ports["SRST"])))
        if "ARST" in ports:
            for bit in signals(ports["ARST"]):
                self.asynchronous[bit].append((register, signals(q)))
        if "ALOAD" in ports:
            for bit in signals(ports["ALOAD"]):
                self.asynchronous[bit].append((register, signals(q)))
            for index, bit in enumerate(ports["AD"]):
                if isinstance(bit, int) and isinstance(q[index], int):
                    self.asynchronous[bit].append((register, [q[index]]))
        for port in ("SET", "CLR"):
            if port in ports:
                for index, bit in enumerate(ports[port]):
                    if isinstance(bit, int) and isinstance(q[index], int):
                        self.asynchronous[bit].append((register, [q[index]]))
        self.register_outputs.update(signals(q))
        self.registers.append(register)

    def memory(self, cell):
        memid = str(cell["parameters"].get("MEMID", cell["name"])).lstrip("\\")
        return self.memories.setdefault(memid, dict(name=memid, inputs=[]))

    def add_read_port(self, cell):
        ports = cell["connections"]
        data = signals(ports["DATA"])
        address = signals(ports["ADDR"])
        if parameter(cell, "CLK_ENABLE") == 0:
            for out in data:
                for bit in address:
                    self.edges[bit].append((out, cell["name"]))
            return
        # A clocked read port is a register on the read data that takes the address as its D.
        memory = self.memory(cell)
        memory["inputs"].append(("read ADDR", address))
        for port in ("EN", "SRST"):
            if port in ports:
                memory["inputs"].append((f"read {port}", signals(ports[port])))
        for bit in signals(ports.get("ARST", [])):
            self.asynchronous[bit].append((dict(name=memory["name"] + " read port"), data))
        self.register_outputs.update(data)

    def label_of(self, bits):
        for bit in bits:
            if bit in self.names:
                return re.sub(r"\[\d+\]$", "", self.names[bit])
        return f"net{bits[0]}"

    def label(self, bit):
        return self.names.get(bit)


# Analysis

def spread(netlist, reset):
    """Breadth-first walk of the nets moved by a reset: predecessor, depth and the bits cleared"""
    bits = netlist.ports[reset]["bits"]
    start = bits[0]
    previous = {start: None}
    depth = {start: 0}
    cleared = set()
    queue = collections.deque([start])
    while queue:
        bit = queue.popleft()
        for out, via in netlist.edges.get(bit, ()):
            if out not in previous:
                previous[out] = (bit, None)
                depth[out] = depth[bit] + 1
                queue.append(out)
        for register, outputs in netlist.asynchronous.get(bit, ()):
            for out in outputs:
                cleared.add(out)
                if out not in previous:
                    previous[out] = (bit, register["name"])
                    depth[out] = depth[bit] + 1
                    queue.append(out)
    return previous, depth, cleared


def path_to(netlist, previous, bit, reset, pin):
    steps = [pin]
    while bit is not None:
        entry = previous[bit]
        label = netlist.label(bit)
        if label is not None:
            steps.append(label)
        if entry is None:
            break
        bit, via = entry
        if via is not None:
            if steps and steps[-1] == via:
                steps.pop()
            steps.append(f"{via} (async)")
    steps.reverse()
    if not steps or steps[0] != reset:
        steps.insert(0, reset)
    shown = []
    for step in steps:
        if not shown or shown[-1] != step:
            shown.append(step)
    return shown


def sampled_source(netlist, bit, ports):
    for _ in range(64):
        if bit in netlist.register_outputs or bit in ports:
            return bit
        if bit not in netlist.passing:
            return None
        bit = netlist.passing[bit]
    return None


def bit_ranges(indices):
    ranges = []
    for index in sorted(indices):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(str(low) if low == high else f"{high}:{low}" for low, high in ranges)


def check_reset(netlist, reset):
    previous, depth, cleared = spread(netlist, reset)
    moved = previous.keys()
    input_bits = {bit for port in netlist.ports.values() if port["direction"] == "input"
                  for bit in signals(port["bits"])}
    breaks = []
    samplers = []

    def closest(bits):
        return min(bits, key=lambda bit: depth[bit])

    for register in netlist.registers:
        reached_controls = [(port, [bit for bit in bits if bit in moved]) for port, bits in register["controls"]]
        reached_controls = [(port, bits) for port, bits in reached_controls if bits]
        open_bits = [index for index, bit in enumerate(register["q"])
                     if not (isinstance(bit, int) and bit in cleared)]
        if not open_bits:
            continue
        reached_d = [index for index in open_bits
                     if isinstance(register["d"][index], int) and register["d"][index] in moved]
        if not reached_d and not reached_controls:
            continue
        sampling = [index for index in reached_d
                    if sampled_source(netlist, register["d"][index], input_bits) is not None]
        if not reached_controls and len(sampling) == len(reached_d):
            source = sampled_source(netlist, register["d"][sampling[0]], input_bits)
            samplers.append(dict(reset=reset, instance=register["name"], source=netlist.label(source) or f"net{source}"))
            continue
        pins = [f"{port}" for port, _ in reached_controls]
        if reached_d:
            pins.insert(0, f"D[{bit_ranges(reached_d)}]" if len(register["d"]) > 1 else "D")
        candidates = [bit for _, bits in reached_controls for bit in bits] + \
                     [register["d"][index] for index in reached_d]
        end = closest(candidates)
        pin = next((f"{register['name']}.{port}" for port, bits in reached_controls if end in bits),
                   f"{register['name']}.D")
        breaks.append(dict(reset=reset, kind="register", instance=register["name"], pins=" ".join(pins),
                           path=path_to(netlist, previous, end, reset, pin)))

    for memory in netlist.memories.values():
        reached = [(port, [bit for bit in bits if bit in moved]) for port, bits in memory["inputs"]]
        reached = [(port, bits) for port, bits in reached if bits]
        if not reached:
            continue
        names = sorted({port for port, _ in reached})
        end = closest([bit for _, bits in reached for bit in bits])
        pin = next(f"{memory['name']} {port}" for port, bits in reached if end in bits)
        breaks.append(dict(reset=reset, kind="memory", instance=memory["name"], pins=" ".join(names),
                           path=path_to(netlist, previous, end, reset, pin)))

    for pin in netlist.macro_pins:
        reached = [bit for bit in pin["bits"] if bit in moved]
        if not reached:
            continue
        indices = [index for index, bit in enumerate(pin["bits"]) if bit in moved]
        label = pin["pin"] if len(pin["bits"]) <= 1 else f"{pin['pin']}[{bit_ranges(indices)}]"
        breaks.append(dict(reset=reset, kind="macro", instance=f"{pin['instance']}/{pin['pin']}", pins=label,
                           path=path_to(netlist, previous, closest(reached), reset,
                                        f"{pin['instance']}/{pin['pin']}")))
    return breaks, samplers


# Report

def write_report(out, name, breaks, samplers, waivers, skipped, verdict, seconds):
    with open(os.path.join(out, "breaks.tsv"), "w") as handle:
        handle.write("reset\tkind\tinstance\tpins\twaived\twaiver\tpath\n")
        for entry in breaks:
            waiver = f"line {entry['waiver']['line']}" if entry["waiver"] else "-"
            handle.write("\t".join([entry["reset"], entry["kind"], entry["instance"], entry["pins"],
                                    "yes" if entry["waiver"] else "no", waiver,
                                    " -> ".join(entry["path"])]) + "\n")
    lines = [f"Reset-assertion check of {name}: {verdict}", ""]
    for port in skipped:
        lines.append(f"Reset {port} is synchronous by the design description and is not checked.")
    counts = collections.Counter((entry["reset"], entry["kind"], bool(entry["waiver"])) for entry in breaks)
    if breaks:
        lines.append("reset\tkind\tbreaks\twaived")
        for reset, kind in sorted({(reset, kind) for reset, kind, _ in counts}):
            total = counts[(reset, kind, False)] + counts[(reset, kind, True)]
            lines.append(f"{reset}\t{kind}\t{total}\t{counts[(reset, kind, True)]}")
        lines.append("")
    else:
        lines.append("No breaks.")
    for entry in breaks:
        waiver = entry["waiver"]
        waived = f"waived by line {waiver['line']}: {waiver['reason']}" if waiver else "not waived"
        lines.append(f"{entry['reset']}  {entry['kind']}  {entry['instance']}  {entry['pins']}  ({waived})")
        lines.append("    " + " -> ".join(entry["path"]))
    stale = [row for row in waivers if not row["used"]]
    if stale:
        lines.append("")
        for row in stale:
            lines.append(f"Waiver line {row['line']} ({row['reset']} {row['pattern']}) matches no break.")
    if samplers:
        lines.append("")
        lines.append("Samplers accepted:")
        for entry in samplers:
            lines.append(f"{entry['reset']}  {entry['instance']}  samples {entry['source']}")
    lines.append("")
    lines.append(f"Took {seconds:.1f} s.")
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def default_waivers(design_path):
    folder, base = os.path.split(design_path)
    match = re.fullmatch(r"design(-[\w.-]+)?\.json", base)
    suffix = match.group(1) or "" if match else ""
    return os.path.join(folder, f"reset-waivers{suffix}.tsv")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n")[0][len("usage: "):],
                                     description="\n".join(__doc__.split("\n")[2:]),
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design")
    parser.add_argument("--waivers")
    parser.add_argument("--out")
    parser.add_argument("--name")
    parser.add_argument("--yosys", default="yosys")
    options = parser.parse_args()

    began = time.time()
    name = options.name or os.path.basename(os.path.dirname(os.path.abspath(options.design)))
    out = options.out or os.path.join(ROOT, "build", "reset-check", name)
    try:
        os.makedirs(out, exist_ok=True)
        for stale_file in ("breaks.tsv", "report.txt"):
            if os.path.exists(os.path.join(out, stale_file)):
                os.remove(os.path.join(out, stale_file))
        design = read_design(options.design)
        if options.waivers and not os.path.isfile(options.waivers):
            fail(f"waiver file {options.waivers} does not exist")
        waivers = read_waivers(options.waivers or default_waivers(options.design))
        data, macro_clocks = elaborate(design, options.yosys, out)
        netlist = Netlist(data, design["top"], set(design["macros"]), macro_clocks)

        breaks = []
        samplers = []
        skipped = []
        for port, sync in design["resets"]:
            if port not in netlist.ports or netlist.ports[port]["direction"] != "input":
                fail(f"reset {port} is not an input port of {design['top']}")
            if len(netlist.ports[port]["bits"]) != 1 or not isinstance(netlist.ports[port]["bits"][0], int):
                fail(f"reset {port} is not a one-bit port")
            if sync:
                skipped.append(port)
                continue
            found, sampled = check_reset(netlist, port)
            breaks += found
            samplers += sampled
    except CheckError as error:
        print(f"reset-check {name}: ERROR: {error}")
        return 2
    except (KeyError, IndexError, TypeError, ValueError, OSError) as error:
        print(f"reset-check {name}: ERROR: cannot read the netlist or a file: {type(error).__name__} {error}")
        return 2

    for entry in breaks:
        entry["waiver"] = None
        for row in waivers:
            if row["reset"] == entry["reset"] and row["match"].match(entry["instance"]):
                entry["waiver"] = row
                row["used"] += 1
                break
    unwaived = [entry for entry in breaks if not entry["waiver"]]
    stale = [row for row in waivers if not row["used"]]
    verdict = "FAIL" if unwaived or stale else "PASS"
    seconds = time.time() - began
    write_report(out, name, breaks, samplers, waivers, skipped, verdict, seconds)

    by_reset = collections.Counter(entry["reset"] for entry in unwaived)
    detail = ", ".join(f"{reset} {count}" for reset, count in sorted(by_reset.items()))
    summary = (f"reset-check {name}: {verdict}, {len(breaks)} breaks, {len(breaks) - len(unwaived)} waived"
               + (f" ({detail} not waived)" if detail else "")
               + (f", {len(stale)} waiver rows match nothing" if stale else "")
               + f", {len(samplers)} samplers, {seconds:.1f} s, report {os.path.join(out, 'report.txt')}")
    print(summary)
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
