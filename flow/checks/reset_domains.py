#!/usr/bin/env python3
"""Reset domain check: an asynchronous reset must not reach a register's data through a register it clears.

The design is elaborated with yosys and every register is put in the clock domain of its clock port or
clock mux. For every pair R1 -> R2 of one domain joined through logic, each reset port that can clear R1
asynchronously must also clear R2, or be the domain's own reset. Exit 1 on a violation and 2 when the
check cannot run.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parents[2]
YOSYS_TIMEOUT = 900

# Own reset port of each clock domain. A domain is a clock port or the cell name of a clock mux.
OWN_RESETS = {
    "entropy": {"clk_core": "rst_core_n", "clk_reg": "rst_reg_n", "clk_out": "rst_out_n",
                "u_out_clock_mux": "rst_out_n"},
    "imgpipe": {"clk_pix": "rst_pix_n", "clk_reg": "rst_reg_n", "clk_out": "rst_out_n",
                "u_out_clock_mux": "rst_out_n"},
}
OWN_RESETS["entropy_reduced"] = {**OWN_RESETS["entropy"], "u_entropy.u_out_clock_mux": "rst_out_n"}
OWN_RESETS["imgpipe_reduced"] = OWN_RESETS["imgpipe"]
OWN_RESETS["imgpipe_drop"] = OWN_RESETS["imgpipe"]

# Kit cells, with pins as in the kit's Verilog models
KIT_CELLS = {}
for size in (1, 2, 4, 8, 16):
    KIT_CELLS[f"sg13g2_buf_{size}"] = {"kind": "buffer", "inputs": ["A"], "outputs": ["X"]}
    KIT_CELLS[f"sg13g2_inv_{size}"] = {"kind": "buffer", "inputs": ["A"], "outputs": ["Y"]}
for size in (1, 2):
    KIT_CELLS[f"sg13g2_mux2_{size}"] = {"kind": "mux", "inputs": ["A0", "A1"], "select": ["S"],
                                        "outputs": ["X"]}
    KIT_CELLS[f"sg13g2_dfrbpq_{size}"] = {"kind": "register", "clock": ["CLK"], "async": ["RESET_B"],
                                          "data": ["D"], "outputs": ["Q"]}
    KIT_CELLS[f"sg13g2_dfrbp_{size}"] = {"kind": "register", "clock": ["CLK"], "async": ["RESET_B"],
                                         "data": ["D"], "outputs": ["Q", "Q_N"]}

# Single-port SRAM macros are black boxes that act as a register on A_CLK.
# The BIST clock must be tied off.
SRAM_NAME = re.compile(r"^RM_IHPSG13_1P_\w+$")
SRAM_CLOCKS = ["A_CLK", "A_BIST_CLK"]
SRAM_OUTPUTS = ["A_DOUT"]

# yosys register cells: clock, asynchronous and synchronous pins
REGISTERS = {
    "$dff": ([], ["D"]),
    "$dffe": ([], ["D", "EN"]),
    "$adff": (["ARST"], ["D"]),
    "$adffe": (["ARST"], ["D", "EN"]),
    "$aldff": (["AD", "ALOAD"], ["D"]),
    "$aldffe": (["AD", "ALOAD"], ["D", "EN"]),
    "$dffsr": (["SET", "CLR"], ["D"]),
    "$dffsre": (["SET", "CLR"], ["D", "EN"]),
    "$sdff": ([], ["D", "SRST"]),
    "$sdffe": ([], ["D", "EN", "SRST"]),
    "$sdffce": ([], ["D", "EN", "SRST"]),
}

# yosys logic cells. Bitwise ones map input bit i to output bit i, the rest every input to every output.
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}
BUFFERS = {"$not", "$pos", "$buf", "$_NOT_", "$_BUF_"}
LOGIC = BITWISE | BUFFERS | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod",
    "$divfloor", "$modfloor", "$pow", "$mux", "$pmux", "$bmux", "$demux", "$lut", "$sop", "$alu",
    "$lcu", "$macc", "$fa", "$tribuf",
    "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_",
    "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
}
MUXES = {"$mux", "$_MUX_"}
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}


class CheckError(Exception):
    pass


# Kit models

def verilog_ports(path):
    """Port names, directions and ranges of every module in a Verilog model file."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    modules = {}
    for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        order = [port.strip() for port in header.split(",") if port.strip()]
        declared = {}
        for direction, width, names in re.findall(
                r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\])?\s*([\w\s,]+?)\s*;", body):
            for port in names.split(","):
                declared[port.strip()] = (direction, width or "")
        if order and set(order) == set(declared):
            modules[name] = [(port, *declared[port]) for port in order]
    return modules


def kit_models():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set, so the kit's cell models cannot be read")
    library = Path(root) / "ihp-sg13g2" / "libs.ref"
    cells = library / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    if not cells.is_file():
        raise CheckError(f"{cells} is missing")
    models = verilog_ports(cells)
    for name, table in KIT_CELLS.items():
        if name not in models:
            raise CheckError(f"{cells} has no model of {name}")
        pins = {port: direction for port, direction, _ in models[name]}
        listed = {pin: "output" if pin in table["outputs"] else "input"
                  for key in ("inputs", "select", "clock", "async", "data", "outputs") for pin in table.get(key, [])}
        if pins != listed:
            raise CheckError(f"{name}: the kit model has pins {pins}, the check's table {listed}")
    srams = sorted((library / "sg13g2_sram" / "verilog").glob("RM_IHPSG13_*.v"))
    if not srams:
        raise CheckError(f"no SRAM models in {library / 'sg13g2_sram' / 'verilog'}")
    for path in srams:
        models.update({name: ports for name, ports in verilog_ports(path).items() if name.startswith("RM_IHPSG13_")})
    return models


def write_stubs(models, path):
    lines = []
    for name, ports in sorted(models.items()):
        lines.append(f"module {name} ({', '.join(port for port, _, _ in ports)});")
        lines += [f"  {direction} {width} {port};" for port, direction, width in ports]
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Elaboration

def elaborate(design_file, work):
    try:
        design = json.loads(design_file.read_text())
        top, files = design["top"], design["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{design_file}: cannot read top and files ({error})")
    sources = [PROJECT_DIR / name for name in files]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise CheckError(f"{design_file}: missing source files: {' '.join(missing)}")

    stubs = work / "kit_stubs.v"
    write_stubs(kit_models(), stubs)

    options = [f"-D {define}" for define in design.get("defines", [])]
    options += [f"-I {PROJECT_DIR / folder}" for folder in design.get("inc", [])]
    netlist = work / "netlist.json"
    script = work / "elaborate.ys"
    script.write_text(
        f"read_verilog -lib {stubs}\n"
        f"read_slang {' '.join(options)} {' '.join(str(path) for path in sources)} --top {top}\n"
        f"hierarchy -top {top}\n"
        "proc\n"
        "flatten\n"
        "memory\n"
        "opt_clean\n"
        f"write_json {netlist}\n")
    netlist.unlink(missing_ok=True)
    try:
        done = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-s", str(script)],
                              capture_output=True, text=True, timeout=YOSYS_TIMEOUT)
    except FileNotFoundError:
        raise CheckError("yosys is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys did not finish within {YOSYS_TIMEOUT} s")
    if done.returncode != 0 or not netlist.is_file():
        log = work / "yosys.log"
        text = log.read_text(errors="replace") if log.is_file() else done.stdout + done.stderr
        tail = text.strip().splitlines()[-12:]
        raise CheckError(f"yosys failed with status {done.returncode} on {design_file}:\n  " + "\n  ".join(tail))
    modules = json.loads(netlist.read_text())["modules"]
    if top not in modules:
        raise CheckError(f"the netlist has no module {top}")
    return modules[top]


# Netlist

class Register:
    def __init__(self, name, cell, clocks, asynchronous, data, enables, outputs):
        self.name = name
        self.cell = cell
        self.clocks = clocks
        self.asynchronous = asynchronous
        self.data = data
        self.enables = enables
        self.outputs = outputs
        self.domain = None
        self.resets = frozenset()


class Netlist:
    def __init__(self, module):
        self.ports = {}
        self.drivers = {}
        self.successors = {}
        self.async_edges = {}
        self.registers = []
        self.buffers = {}
        self.muxes = set()
        self.names = self.public_names(module["netnames"])

        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.ports[name] = [bit for bit in port["bits"] if isinstance(bit, int)]
                for bit in self.ports[name]:
                    self.drivers[bit] = ("port", name)

        for name, cell in module["cells"].items():
            self.add_cell(name, cell)
        self.by_cell = {register.cell: register for register in self.registers}

    @staticmethod
    def public_names(netnames):
        names = {}
        for name, net in netnames.items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            step = -1 if net.get("upto") else 1
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, []).append((name, offset + step * index, len(net["bits"])))
        return names

    def edge(self, source, target):
        # Constant bits are strings in yosys's JSON
        if not isinstance(source, str) and not isinstance(target, str):
            self.successors.setdefault(source, []).append(target)

    def drive(self, bits, driver):
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                self.drivers[bit] = (driver, index)

    def all_to_all(self, name, inputs, outputs):
        # One node per cell keeps a wide cell's edges at inputs plus outputs
        node = ("cell", name)
        for bit in inputs:
            self.edge(bit, node)
        for bit in outputs:
            self.edge(node, bit)

    def add_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        if kind in IGNORED:
            return
        if kind in REGISTERS or kind in KIT_CELLS and KIT_CELLS[kind]["kind"] == "register" \
                or SRAM_NAME.match(kind):
            self.add_register(name, cell)
            return
        if kind in KIT_CELLS:
            table = KIT_CELLS[kind]
            output = pins[table["outputs"][0]]
            self.drive(output, ("cell", name, kind))
            if table["kind"] == "buffer":
                self.buffers[name] = pins[table["inputs"][0]]
            else:
                self.muxes.add(name)
            for pin in table["inputs"] + table.get("select", []):
                self.edge(pins[pin][0], output[0])
            return
        if kind not in LOGIC:
            raise CheckError(f"cell {name} of kind {kind} is not understood")

        directions = cell.get("port_directions", {})
        inputs = {pin: bits for pin, bits in pins.items() if directions.get(pin) == "input"}
        outputs = {pin: bits for pin, bits in pins.items() if directions.get(pin) == "output"}
        if not outputs or len(inputs) + len(outputs) != len(pins):
            raise CheckError(f"cell {name} of kind {kind} has pins without a direction")
        for bits in outputs.values():
            self.drive(bits, ("cell", name, f"{kind} at {cell.get('attributes', {}).get('src', 'no source line')}"))
        result = outputs.get("Y", [])
        if (kind in BUFFERS or kind == "$logic_not") and len(result) == 1 and len(inputs["A"]) == 1:
            self.buffers[name] = inputs["A"]
        if kind in MUXES and len(result) == 1:
            self.muxes.add(name)

        width = len(result)
        if kind in BITWISE and len(outputs) == 1 and all(len(bits) == width for bits in inputs.values()):
            for bits in inputs.values():
                for source, target in zip(bits, result):
                    self.edge(source, target)
        elif kind in ("$mux", "$pmux") and len(inputs["A"]) == width:
            for source, target in zip(inputs["A"], result):
                self.edge(source, target)
            for index, source in enumerate(inputs["B"]):
                self.edge(source, result[index % width])
            self.all_to_all(name, inputs["S"], result)
        elif kind == "$bmux" and len(inputs["A"]) % width == 0:
            for index, source in enumerate(inputs["A"]):
                self.edge(source, result[index % width])
            self.all_to_all(name, inputs["S"], result)
        elif kind == "$demux" and len(result) % len(inputs["A"]) == 0:
            for index, target in enumerate(result):
                self.edge(inputs["A"][index % len(inputs["A"])], target)
            self.all_to_all(name, inputs["S"], result)
        else:
            self.all_to_all(name, [bit for bits in inputs.values() for bit in bits],
                            [bit for bits in outputs.values() for bit in bits])

    def add_register(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        if kind in REGISTERS:
            asynchronous, synchronous = REGISTERS[kind]
            clocks, outputs = ["CLK"], ["Q"]
            if set(pins) != set(clocks + asynchronous + synchronous + outputs):
                raise CheckError(f"register {name} of kind {kind} has pins {sorted(pins)}, which the check does not know")
        elif kind in KIT_CELLS:
            table = KIT_CELLS[kind]
            clocks, asynchronous, synchronous, outputs = table["clock"], table["async"], table["data"], table["outputs"]
        else:
            directions = cell.get("port_directions", {})
            if not directions or any(pin not in directions for pin in SRAM_CLOCKS + SRAM_OUTPUTS):
                raise CheckError(f"SRAM {name} of kind {kind} does not have the pins of a single-port macro")
            clocks, asynchronous, outputs = SRAM_CLOCKS, [], SRAM_OUTPUTS
            synchronous = [pin for pin, direction in directions.items() if direction == "input" and pin not in clocks]
            if any(direction != "input" and pin not in outputs for pin, direction in directions.items()):
                raise CheckError(f"SRAM {name} of kind {kind} has pins the check does not know")

        def bits(names):
            return [bit for pin in names for bit in pins.get(pin, [])]

        output_bits = bits(outputs)
        register = Register(self.register_name(name, cell, output_bits), name, bits(clocks), bits(asynchronous),
                            bits([pin for pin in synchronous if pin == "D" or pin not in ("EN", "SRST")]),
                            bits([pin for pin in synchronous if pin in ("EN", "SRST")]), output_bits)
        self.registers.append(register)
        self.drive(output_bits, ("register", name, kind))
        for bit in register.asynchronous:
            if isinstance(bit, int):
                self.async_edges.setdefault(bit, []).extend(target for target in output_bits if isinstance(target, int))

    def register_name(self, name, cell, outputs):
        if cell["type"] in KIT_CELLS or SRAM_NAME.match(cell["type"]) or not cell.get("hide_name"):
            return name
        wires = {}
        for bit in outputs:
            for wire, index, size in self.names.get(bit, []):
                wires.setdefault((wire, size), []).append(index)
        if not wires:
            return name
        (wire, size), indices = max(wires.items(), key=lambda item: (len(item[1]), -len(item[0][0])))
        if len(indices) == size:
            return wire
        if len(indices) == 1:
            return f"{wire}[{indices[0]}]"
        return f"{wire}[{max(indices)}:{min(indices)}]"


def propagate(successors, seeds):
    """Label of every node: the union of the seed labels that reach it along the edges."""
    labels = dict(seeds)
    pending = list(seeds)
    while pending:
        node = pending.pop()
        label = labels[node]
        for target in successors.get(node, ()):
            known = labels.get(target, 0)
            if known | label != known:
                labels[target] = known | label
                pending.append(target)
    return labels


# Domains

def find_domains(netlist, own_resets):
    def domain_of(bit, register, seen):
        while True:
            if not isinstance(bit, int):
                return None
            driver = netlist.drivers.get(bit)
            if driver is None:
                raise CheckError(f"{register.name}: its clock is not driven")
            if driver[0] == "port":
                return driver[1]
            (role, name, kind), _ = driver
            if name in netlist.buffers:
                bit = netlist.buffers[name][driver[1]]
            elif name in netlist.muxes:
                return name
            elif role == "register":
                source = netlist.by_cell[name]
                if name in seen:
                    raise CheckError(f"{register.name}: its clock loops through register {source.name}")
                return clock_domain(source, seen | {name})
            else:
                raise CheckError(f"{register.name}: its clock passes through {name} ({kind}), "
                                 "which is not a buffer, inverter or clock mux")

    def clock_domain(register, seen):
        domains = {domain_of(bit, register, seen) for bit in register.clocks} - {None}
        if len(domains) != 1:
            found = ", ".join(sorted(domains)) or "no clock, only constants"
            raise CheckError(f"{register.name}: no single clock domain ({found})")
        return domains.pop()

    if not netlist.registers:
        raise CheckError("the design has no registers")
    for register in netlist.registers:
        register.domain = clock_domain(register, {register.cell})
        if register.domain not in own_resets:
            raise CheckError(f"{register.name}: domain {register.domain} has no own reset port; "
                             "give one with --domain CLOCK=PORT")
        if own_resets[register.domain] not in netlist.ports:
            raise CheckError(f"domain {register.domain}: its own reset {own_resets[register.domain]} "
                             "is not an input port of the design")


# Rule

def check(netlist, own_resets):
    ports = sorted(netlist.ports)
    port_bit = {name: 1 << index for index, name in enumerate(ports)}

    def port_names(mask):
        return {name for name in ports if mask & port_bit[name]}

    # Ports reaching each register's asynchronous pins, also through other registers' asynchronous pins
    graph = dict(netlist.successors)
    for source, targets in netlist.async_edges.items():
        graph[source] = graph.get(source, []) + targets
    seeds = {bit: port_bit[name] for name in ports for bit in netlist.ports[name]}
    reach = propagate(graph, seeds)
    for register in netlist.registers:
        mask = 0
        for bit in register.asynchronous:
            mask |= reach.get(bit, 0) if isinstance(bit, int) else 0
        register.resets = frozenset(port_names(mask))
    reset_ports = set().union(*(register.resets for register in netlist.registers)) | set(own_resets.values())

    # Sources of each register's data through logic alone. A reset port that reaches data directly
    # counts as a source cleared by that port.
    sources = list(netlist.registers)
    seeds = {}
    for index, register in enumerate(sources):
        for bit in register.outputs:
            seeds[bit] = seeds.get(bit, 0) | 1 << index
    for name in sorted(reset_ports & set(ports)):
        sources.append(Register(f"port {name}", None, [], [], [], [], netlist.ports[name]))
        sources[-1].resets = frozenset({name})
        for bit in netlist.ports[name]:
            seeds[bit] = seeds.get(bit, 0) | 1 << len(sources) - 1
    labels = propagate(netlist.successors, seeds)

    violations, exempt, pairs = [], [], 0
    for target in netlist.registers:
        own = own_resets[target.domain]
        data = 0
        for bit in target.data:
            data |= labels.get(bit, 0) if isinstance(bit, int) else 0
        enables = 0
        for bit in target.enables:
            enables |= labels.get(bit, 0) if isinstance(bit, int) else 0
        mask, index = data | enables, 0
        while mask:
            if mask & 1:
                source = sources[index]
                if source.cell is None or source.domain == target.domain:
                    pairs += 1
                    broken = source.resets - target.resets - {own}
                    if broken:
                        stage = not enables >> index & 1 and synchronizer_stage(netlist, source, target, labels, index)
                        (exempt if stage else violations).append((source, target, sorted(broken)))
            mask >>= 1
            index += 1
    return violations, exempt, pairs


def variable(name):
    return re.sub(r"(\[[\d:]+\])+$", "", name)


def synchronizer_stage(netlist, source, target, labels, index):
    """Every data bit of target that source reaches is source's output through buffers and inverters."""
    outputs = set(source.outputs)
    for bit in target.data:
        if not isinstance(bit, int) or not labels.get(bit, 0) >> index & 1:
            continue
        while bit not in outputs:
            driver = netlist.drivers.get(bit)
            if driver is None or driver[0] == "port" or driver[0][1] not in netlist.buffers:
                return False
            bit = netlist.buffers[driver[0][1]][driver[1]]
    return True


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", type=Path, help="design file, e.g. designs/entropy.json")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=PORT",
                        help="own reset port of a clock domain (a clock port or a clock mux's cell name)")
    parser.add_argument("--work", type=Path, help="folder for yosys's script, log and netlist (default: temporary)")
    parser.add_argument("--registers", action="store_true", help="list every register cell with its domain and resets")
    arguments = parser.parse_args(argv)
    design = arguments.design.stem

    try:
        own_resets = dict(OWN_RESETS.get(design, {}))
        for item in arguments.domain:
            clock, _, port = item.partition("=")
            if not clock or not port:
                raise CheckError(f"--domain {item}: expected CLOCK=PORT")
            own_resets[clock] = port
        if not own_resets:
            raise CheckError(f"{design}: no table of own resets; give --domain CLOCK=PORT for each domain")
        if not arguments.design.is_file():
            raise CheckError(f"{arguments.design} is missing")

        if arguments.work:
            arguments.work.mkdir(parents=True, exist_ok=True)
            module = elaborate(arguments.design, arguments.work)
        else:
            with tempfile.TemporaryDirectory(prefix="reset_domains.") as folder:
                module = elaborate(arguments.design, Path(folder))
        netlist = Netlist(module)
        find_domains(netlist, own_resets)
        violations, exempt, pairs = check(netlist, own_resets)
    except CheckError as error:
        print(f"reset_domains {design}: ERROR {error}", file=sys.stderr)
        return 2

    if arguments.registers:
        for register in sorted(netlist.registers, key=lambda item: item.name):
            print(f"register {register.name}: domain {register.domain}, "
                  f"cleared by {' '.join(sorted(register.resets)) or 'none'}")

    # One line per pair of RTL variables; memories and split words come as many cells
    def grouped(pairs):
        groups = {}
        for source, target, ports in pairs:
            key = (target.domain, variable(source.name), variable(target.name), " ".join(ports),
                   " ".join(sorted(source.resets)) or "none", " ".join(sorted(target.resets)) or "none")
            groups[key] = groups.get(key, 0) + 1
        return groups

    violating = grouped(violations)
    for (domain, source, target, ports, cleared, kept), count in violating.items():
        cells = f", {count} cell pairs" if count > 1 else ""
        print(f"violation {domain}: {source} -> {target}: {ports} "
              f"(source cleared by {cleared}, target by {kept}{cells})")
    synchronizers = grouped(exempt)
    for (domain, source, target, ports, cleared, kept), count in synchronizers.items():
        print(f"exempt {domain}: {source} -> {target}: synchronizer stage, {ports} "
              f"(source cleared by {cleared}, target by {kept})")
    domains = sorted({register.domain for register in netlist.registers})
    print(f"reset_domains {design}: {len(violating)} violations ({len(violations)} cell pairs), "
          f"{len(synchronizers)} exempt synchronizer stages ({len(exempt)} cell pairs); "
          f"{len(netlist.registers)} register cells, {pairs} pairs checked, domains {' '.join(domains)}")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
