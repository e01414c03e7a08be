"""Flat gate-level Verilog as Yosys and OpenROAD write it, and the kit's pin directions."""

import re
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antennanp)|tap", re.I)


class NetlistError(Exception):
    pass


def net_name(token):
    """A name as OpenROAD's database keeps it: brackets inside an escaped name are escaped, those of
    a bit of a declared bus are not."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return token


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return "\\" + plain_name(name) + " "


class Instance:
    def __init__(self, name, master, pins, text):
        self.name = name
        self.master = master
        self.pins = pins
        self.text = text


class Netlist:
    """One flat module: its declarations as written, its instances and its aliases."""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        self.header = []
        self.declarations = []
        self.assigns = []
        self.instances = {}
        self.ports = {}
        self.module = None
        for statement in self._statements(text):
            self._read(statement)
        if self.module is None:
            raise NetlistError(f"{path} holds no module")

    @staticmethod
    def _statements(text):
        # Escaped names may hold ';', so split on ';' outside them.
        statement, index = [], 0
        while index < len(text):
            character = text[index]
            if character == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                statement.append(text[index:end])
                index = end
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)
            index += 1
        rest = "".join(statement).strip()
        if rest:
            yield rest

    @staticmethod
    def _connections(body):
        """(pin, connection text) of each named connection, escaped names kept whole."""
        found, pin, depth, current = [], None, 0, []
        tokens = list(_tokens(body))
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if pin is None:
                if token == ".":
                    name = []
                    index += 1
                    while index < len(tokens) and (tokens[index].isalnum() or tokens[index] == "_"):
                        name.append(tokens[index])
                        index += 1
                    while tokens[index].isspace():
                        index += 1
                    if tokens[index] != "(":
                        raise NetlistError(f"unread connection in: {body[:80]}")
                    pin, depth, current = "".join(name), 1, []
                index += 1
                continue
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    found.append((pin, "".join(current).strip()))
                    pin = None
                    index += 1
                    continue
            current.append(token)
            index += 1
        if pin is not None:
            raise NetlistError(f"unclosed connection in: {body[:80]}")
        return found

    @staticmethod
    def _split_concatenation(text):
        parts, current = [], []
        for token in _tokens(text):
            if token == ",":
                parts.append("".join(current).strip())
                current = []
            else:
                current.append(token)
        parts.append("".join(current).strip())
        for part in parts:
            if not part or part.startswith("{") or "'" in part:
                raise NetlistError(f"unsupported bus connection: {text[:80]}")
        return parts

    def _read(self, statement):
        if not statement:
            return
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                return
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            self.module = statement.split(None, 2)[1].split("(")[0]
            self.header.append(statement)
        elif keyword in ("input", "output", "inout"):
            self.declarations.append(statement)
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in match.group(5).split(","):
                name = net_name(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = keyword
                else:
                    self.ports[name] = keyword
        elif keyword == "wire":
            self.declarations.append(statement)
        elif keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise NetlistError(f"unread assignment: {statement[:80]}")
            self.assigns.append((net_name(match.group(1)), net_name(match.group(2))))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise NetlistError(f"unread statement: {statement[:80]}")
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin, connection in self._connections(body):
                if connection.startswith("{"):
                    bits = [net_name(bit) for bit in self._split_concatenation(connection[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif connection:
                    pins[pin] = net_name(connection)
            if name in self.instances:
                raise NetlistError(f"instance {name} appears twice")
            self.instances[name] = Instance(name, master, pins, statement)


def _tokens(text):
    index = 0
    while index < len(text):
        if text[index] == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            yield text[index:end + 1]
            index = end + 1
        else:
            yield text[index]
            index += 1


class Liberty:
    """Pin directions of every cell, and which cells hold state."""

    def __init__(self, paths):
        self.directions = {}
        self.sequential = set()
        for path in paths:
            self._read(Path(path).read_text())

    def _read(self, text):
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match and cell is None:
                cell, cell_depth = match.group(1), depth
                self.directions.setdefault(cell, {})
            elif cell is not None:
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin, pin_depth = match.group(1), depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", stripped):
                    self.sequential.add(cell)
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match and pin is not None:
                    self.directions[cell][pin] = match.group(1)
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def output_pins(self, master):
        if master not in self.directions:
            raise NetlistError(f"no Liberty view of {master}")
        return {pin for pin, direction in self.directions[master].items() if direction == "output"}


def connectivity(netlist, liberty):
    """Driver (instance, pin) of every net, and the loads of every net as (instance, pin)."""
    drivers, loads = {}, {}
    for instance in netlist.instances.values():
        outputs = liberty.output_pins(instance.master)
        for pin, net in instance.pins.items():
            if pin.split("[")[0] in outputs:
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (instance.name, pin)
            else:
                loads.setdefault(net, []).append((instance.name, pin))
    return drivers, loads
