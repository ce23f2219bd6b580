#!/usr/bin/env python3
# Registers, macros and ports are matched by name between release 1.1's and
# the patched RTL's synthesized netlists. A data function is compared by
# simulating both netlists' logic on the same random values of every
# register, macro output and input port, 512 patterns in all.
import argparse
import random
import re
import sys

WORDS = 8
MASK = (1 << 64) - 1


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth = 1
            position = match.end()
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[match.end():position]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                end = body.find("}", pin.end())
                inner = body[pin.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", inner)
                function = re.search(r'function\s*:\s*"([^"]*)"', inner)
                pins[pin.group(1)] = (direction.group(1) if direction else "internal",
                                      function.group(1) if function else None)
            sequential = None
            group = re.search(r"\b(ff|latch)\s*\(([^)]*)\)\s*\{([^}]*)\}", body)
            if group:
                attributes = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', group.group(3)))
                sequential = {"kind": group.group(1), "attributes": attributes}
            elif "clock_gating_integrated_cell" in body:
                sequential = {"kind": "clock gate", "attributes": {"data_in": "GATE SCE", "enable": "CLK"}}
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def expression_pins(expression):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", expression or "")))


def python_expression(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    text = re.sub(r"\b1\b", "MASK", text)
    return text


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},.;:=]", text)


def parse_netlist(path):
    """Instances, ports and aliases of the top module of a flat netlist."""
    stream = tokens(open(path).read())
    instances = []
    ports = {}
    widths = {}
    aliases = []
    position = 0

    def bits(name, position):
        if position < len(stream) and stream[position] == "[":
            index = int(stream[position + 1])
            return f"{name}[{index}]", position + 3
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], position
        return name, position

    def expression(position):
        if stream[position] == "{":
            items = []
            position += 1
            while stream[position] != "}":
                value, position = expression(position)
                items.extend(value if isinstance(value, list) else [value])
                if stream[position] == ",":
                    position += 1
            return items, position + 1
        token = stream[position]
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            value = int(token.split("'")[1][1:].replace("_", "").replace("x", "0"), {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0]])
            return [f"const{(value >> i) & 1}" for i in range(width - 1, -1, -1)], position + 1
        name = token.lstrip("\\")
        return bits(name, position + 1)

    while position < len(stream):
        token = stream[position]
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if stream[position] == "[":
                width = (int(stream[position + 1]), int(stream[position + 3]))
                position += 5
            while stream[position] != ";":
                if stream[position] != ",":
                    name = stream[position].lstrip("\\")
                    if width:
                        widths[name] = width
                    if token != "wire":
                        ports[name] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            left = left if isinstance(left, list) else [left]
            right = right if isinstance(right, list) else [right]
            aliases.extend(zip(left, right))
            position += 1
        elif token in ("module", "endmodule"):
            while position < len(stream) and stream[position] not in (";", "endmodule"):
                position += 1
            position += 1
        elif re.match(r"[\\A-Za-z_]", token) and position + 2 < len(stream) and stream[position + 2] == "(":
            master = token
            name = stream[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ".":
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == ")":
                        value = None
                    else:
                        value, position = expression(position)
                    pins[pin] = value
                    position += 1
                if stream[position] == ",":
                    position += 1
            instances.append((master, name, pins))
            position += 2
        else:
            position += 1
    port_bits = {}
    for name, direction in ports.items():
        value, _ = bits(name, 0) if name in widths else (name, 0)
        for bit in (value if isinstance(value, list) else [value]):
            port_bits[bit] = direction
    return instances, port_bits, aliases


class Design:
    def __init__(self, path, cells):
        instances, self.ports, aliases = parse_netlist(path)
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.driver = {}
        self.gates = []
        self.registers = {}
        self.macros = {}
        for master, name, pins in instances:
            if master not in cells:
                sys.exit(f"netlist_diff: cell {master} of {name} is in no Liberty")
            cell = cells[master]
            connections = {pin: self.net(value) for pin, value in pins.items() if isinstance(value, str)}
            if cell["sequential"]:
                self.registers[name] = (master, connections)
                for pin, (direction, function) in cell["pins"].items():
                    if direction == "output" and pin in connections:
                        self.driver[connections[pin]] = ("register", name, pin)
            elif master.startswith("RM_") or "IOPad" in master:
                self.macros[name] = (master, connections)
                for pin, (direction, function) in cell["pins"].items():
                    if direction in ("output", "inout") and pin in connections and "IOPad" not in master:
                        self.driver[connections[pin]] = ("macro", name, pin)
                    elif direction in ("output", "inout") and pin in connections:
                        self.driver[connections[pin]] = ("port", f"{name}/{pin}", pin)
            else:
                for pin, (direction, function) in cell["pins"].items():
                    if direction == "output" and pin in connections:
                        self.driver[connections[pin]] = ("gate", len(self.gates), pin)
                self.gates.append((master, name, connections))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def origins(self, net, cells, seen=None):
        """Registers, macros and ports that reach a net through logic."""
        seen = set() if seen is None else seen
        result = set()
        stack = [self.net(net)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("const"):
                continue
            source = self.driver.get(net)
            if source is None:
                result.add(f"port:{net}")
            elif source[0] == "gate":
                master, name, connections = self.gates[source[1]]
                function = cells[master]["pins"][source[2]][1]
                for pin in expression_pins(function):
                    if pin in connections:
                        stack.append(connections[pin])
            else:
                result.add(f"{source[0]}:{source[1]}")
        return result


def simulate(design, cells, seed):
    values = {}
    cache = {}

    def source_value(key):
        if key not in cache:
            cache[key] = random.Random(f"{seed}/{key}").getrandbits(64)
        return cache[key]

    def value(net):
        net = design.net(net)
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("const"):
                values[current] = MASK if current == "const1" else 0
                stack.pop()
                continue
            source = design.driver.get(current)
            if source is None or source[0] != "gate":
                key = current if source is None else f"{source[1]}/{source[2]}"
                values[current] = source_value(key)
                stack.pop()
                continue
            master, name, connections = design.gates[source[1]]
            function = cells[master]["pins"][source[2]][1]
            inputs = [design.net(connections[pin]) for pin in expression_pins(function) if pin in connections]
            missing = [net for net in inputs if net not in values]
            if missing:
                stack.extend(missing)
                continue
            environment = {pin: values[design.net(connections[pin])] for pin in expression_pins(function) if pin in connections}
            environment["MASK"] = MASK
            values[current] = eval(python_expression(function), {}, environment) & MASK
            stack.pop()
        return values[net]

    return value


def endpoints(design, cells):
    """Data, clock and reset pins of registers, macro inputs and output ports."""
    result = {}
    for name, (master, connections) in design.registers.items():
        attributes = cells[master]["sequential"]["attributes"]
        data = attributes.get("next_state") or attributes.get("data_in") or ""
        for pin in expression_pins(data):
            if pin in connections:
                result[(name, pin, "data")] = connections[pin]
        for key in ("clocked_on", "enable"):
            for pin in expression_pins(attributes.get(key)):
                if pin in connections:
                    result[(name, pin, "clock")] = connections[pin]
        for key in ("clear", "preset"):
            for pin in expression_pins(attributes.get(key)):
                if pin in connections:
                    result[(name, pin, "reset")] = connections[pin]
    for name, (master, connections) in design.macros.items():
        for pin, net in connections.items():
            if cells[master]["pins"].get(pin, ("",))[0] == "input":
                result[(name, pin, "data")] = net
    for net, direction in design.ports.items():
        if direction in ("output", "inout"):
            result[(net, "port", "data")] = net
    return result


def q_nets(design, cells, name):
    master, connections = design.registers[name]
    return {net for pin, net in connections.items() if cells[master]["pins"][pin][0] == "output"}


# Synthesis names a register after one of the nets it drives, and where it
# merges equal registers the choice can differ between two runs. A register
# that only one netlist has by name is taken for the other's when both drive
# a net of the same name.
def rename_registers(old, new, cells):
    only_old = set(old.registers) - set(new.registers)
    only_new = set(new.registers) - set(old.registers)
    by_net = {}
    for name in only_old:
        for net in q_nets(old, cells, name):
            by_net[net] = name
    renames = {}
    for name in sorted(only_new):
        matches = {by_net[net] for net in q_nets(new, cells, name) if net in by_net}
        if len(matches) == 1:
            renames[name] = matches.pop()
    for new_name, old_name in renames.items():
        new.registers[old_name] = new.registers.pop(new_name)
        for net, source in list(new.driver.items()):
            if source[0] == "register" and source[1] == new_name:
                new.driver[net] = ("register", old_name, source[2])
    return renames


def odb_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


class Copier:
    """Copies fan-in cones of the new netlist as Tcl edits on the database."""

    def __init__(self, new, cells):
        self.new = new
        self.cells = cells
        self.nets = {}
        self.gates = []
        self.count = 0

    def source(self, net):
        net = self.new.net(net)
        if net.startswith("const"):
            return f"{{const {net[-1]}}}"
        if net in self.nets:
            return self.nets[net]
        driver = self.new.driver.get(net)
        if driver is None:
            sys.exit(f"netlist_diff: net {net} of the new netlist has no driver")
        if driver[0] in ("register", "macro"):
            return f"{{pin {odb_name(driver[1])} {driver[2]}}}"
        if driver[0] == "port":
            instance, pin = driver[1].rsplit("/", 1)
            return f"{{pin {odb_name(instance)} {pin}}}"
        master, name, connections = self.new.gates[driver[1]]
        if re.match(r"sg13g2_buf_\d+$", master):
            return self.source(connections["A"])
        self.count += 1
        copy = f"eco1_{self.count}"
        outputs = {}
        for pin, value in connections.items():
            if self.cells[master]["pins"][pin][0] == "output":
                outputs[pin] = f"{{net {copy}_{pin}}}"
                self.nets[value] = outputs[pin]
        inputs = {pin: self.source(value) for pin, value in connections.items() if pin not in outputs}
        pins = " ".join(f"{pin} {value}" for pin, value in {**inputs, **outputs}.items())
        self.gates.append(f"  {{{copy} {master} {{{pins}}}}}")
        return self.nets[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    old = Design(arguments.old, cells)
    new = Design(arguments.new, cells)
    renames = rename_registers(old, new, cells)
    old_points = endpoints(old, cells)
    new_points = endpoints(new, cells)
    if not old.registers or not new.registers:
        sys.exit("netlist_diff: a netlist without registers")

    lines = [f"register {new_name} is {old_name}" for new_name, old_name in sorted(renames.items())]
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    for name in added:
        lines.append(f"new register {name}")
    for name in removed:
        lines.append(f"removed register {name}")
    if removed:
        sys.exit("netlist_diff: the patch removes registers, which eco/eco1.tcl does not do")

    # reset and clock origins; a register whose origins stay is an anchor,
    # whose pin net a new or moved register of the same origins can share
    origins = {}
    for key, net in new_points.items():
        if key[2] in ("reset", "clock"):
            origins[key] = frozenset(new.origins(net, cells))
    moved = set()
    for key in sorted(set(old_points) & set(new_points)):
        name, pin, kind = key
        if kind not in ("reset", "clock"):
            continue
        before = old.origins(old_points[key], cells)
        if before != origins[key]:
            lines.append(f"{kind} of {name}/{pin}: {sorted(before)} -> {sorted(origins[key])}")
            if kind == "clock":
                sys.exit(f"netlist_diff: the clock of {name} changes, which eco/eco1.tcl does not do")
            moved.add(key)
    anchors = {}
    for key, value in origins.items():
        if key not in moved and key[0] not in added:
            anchors.setdefault((key[2], value), []).append(key[0])

    # data functions, on the same random values in both netlists
    common = sorted(key for key in set(old_points) & set(new_points) if key[2] == "data")
    differs = set()
    for seed in range(WORDS):
        old_value = simulate(old, cells, seed)
        new_value = simulate(new, cells, seed)
        for key in common:
            if key not in differs and old_value(old_points[key]) != new_value(new_points[key]):
                differs.add(key)
    for key in sorted(set(old_points) ^ set(new_points)):
        if key[0] not in old.registers and key[0] not in new.registers:
            sys.exit(f"netlist_diff: pin {key[0]}/{key[1]} is in one netlist only")
    for key in sorted(differs):
        lines.append(f"data of {key[0]}/{key[1]} differs")

    # the edits: new registers, their pins, and every pin whose net changes
    copier = Copier(new, cells)
    registers = []
    connections = []
    for name in added:
        master, pins = new.registers[name]
        registers.append(f"  {{{odb_name(name)} {master}}}")
    for key in sorted(set(new_points) - set(old_points)) + sorted(moved) + sorted(differs):
        name, pin, kind = key
        if kind == "data":
            source = copier.source(new_points[key])
        else:
            near = anchors.get((kind, origins[key]), [])
            if near:
                source = f"{{anchor {pin} {{{' '.join(odb_name(a) for a in near)}}}}}"
            elif kind == "clock":
                sys.exit(f"netlist_diff: no register shares the clock of {name}")
            else:
                source = copier.source(new_points[key])
        connections.append(f"  {{{odb_name(name)} {pin} {source}}}")

    with open(arguments.tcl, "w") as tcl:
        tcl.write("# written by eco/netlist_diff.py\n")
        tcl.write("set new_registers {\n" + "\n".join(registers) + "\n}\n")
        tcl.write("set new_gates {\n" + "\n".join(copier.gates) + "\n}\n")
        tcl.write("set connections {\n" + "\n".join(connections) + "\n}\n")
    summary = (f"netlist_diff: {len(old.registers)} and {len(new.registers)} registers, {len(common)} data pins"
               f" compared on {64 * WORDS} random values; {len(added)} new registers,"
               f" {len([k for k in moved if k[2] == 'reset'])} reset pins moved, {len(differs)} data pins changed,"
               f" {len(copier.gates)} gates copied, {len(connections)} pins connected")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines + [summary]) + "\n")
    print("\n".join(lines[:20]))
    print(summary)


if __name__ == "__main__":
    main()
