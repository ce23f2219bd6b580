import argparse
import functools
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.setrecursionlimit(20000)


def fail(message):
    print(f"RDC FAIL: {message}")
    sys.exit(2)


@functools.cache
def glob_regex(patterns):
    if isinstance(patterns, str):
        patterns = (patterns,)
    alternatives = ("(?:" + ".*".join(re.escape(part) for part in pattern.split("*")) + ")" for pattern in patterns)
    return re.compile("|".join(alternatives))


def glob_match(patterns, name):
    return glob_regex(patterns if isinstance(patterns, str) else tuple(patterns)).fullmatch(name) is not None


def pin_names(expression, pins):
    return {word for word in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or "") if word in pins}


# liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)


def liberty_group(tokens, position):
    group = {"attributes": {}, "groups": []}
    while tokens[position] != "}":
        name = tokens[position]
        # some kit files leave out the semicolon after a simple attribute
        if tokens[position + 1] == ":":
            group["attributes"][name] = tokens[position + 2].strip('"')
            position += 4 if tokens[position + 3] == ";" else 3
            continue
        if tokens[position + 1] != "(":
            raise ValueError(f"unexpected '{tokens[position + 1]}' after {name}")
        end = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
        position = end + 1
        if tokens[position] == "{":
            child, position = liberty_group(tokens, position + 1)
            child["type"], child["arguments"] = name, arguments
            group["groups"].append(child)
        elif tokens[position] == ";":
            position += 1
    return group, position + 1


def cell_model(cell):
    pins, functions, scan, clocks = {}, {}, set(), set()
    storage = None
    for group in cell["groups"]:
        if group["type"] in ("pin", "bus", "bundle"):
            name = group["arguments"][0]
            attributes = group["attributes"]
            pins[name] = attributes.get("direction", "internal").strip('"')
            function = attributes.get("function", attributes.get("state_function"))
            if function is not None:
                functions[name] = function
            if attributes.get("clock") == "true":
                clocks.add(name)
            if attributes.get("clock_gate_test_pin") == "true":
                scan.add(name)
        elif group["type"] in ("ff", "latch", "statetable") and storage is None:
            storage = group
        elif group["type"] == "test_cell":
            for pin in group["groups"]:
                if pin["type"] == "pin" and pin["attributes"].get("signal_type", "").startswith("test_scan"):
                    scan.add(pin["arguments"][0])
    model = {"pins": pins, "functions": functions, "kind": "logic", "reset": set(), "data": set()}
    if any(group["type"] == "memory" for group in cell["groups"]):
        model["kind"] = "macro"
    elif storage is not None:
        attributes = storage["attributes"]
        model["kind"] = "register"
        model["reset"] = pin_names(attributes.get("clear"), pins) | pin_names(attributes.get("preset"), pins)
        if storage["type"] == "ff":
            data = pin_names(attributes.get("next_state"), pins)
        elif storage["type"] == "latch":
            data = pin_names(attributes.get("data_in"), pins) | pin_names(attributes.get("enable"), pins)
        else:
            data = set(storage["arguments"][0].split()) & set(pins)
        model["data"] = data - scan - clocks - model["reset"]
    return model


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        tokens = liberty_tokens(open(path).read())
        try:
            if tokens[0] != "library" or tokens[tokens.index(")") + 1] != "{":
                raise ValueError("no library group")
            library, _ = liberty_group(tokens + ["}"], tokens.index("{") + 1)
        except (ValueError, IndexError) as error:
            fail(f"cannot parse {path}: {error}")
        for cell in library["groups"]:
            if cell["type"] == "cell":
                cells[cell["arguments"][0]] = cell_model(cell)
    return cells


# netlist
VERILOG_TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][A-Za-z0-9_$]*|\d+)"
                           r"|([()\[\]{},;:.=#])|(\S)")


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["x"] * int(width or 32)
    number = int(digits, base)
    return ["1" if number >> bit & 1 else "0" for bit in reversed(range(int(width or 32)))]


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, constant, word, symbol, other = match.groups()
        if other is not None:
            fail(f"cannot parse {path}: unexpected '{other}' at offset {match.start()}")
        tokens.append(("name", escaped) if escaped else ("const", constant) if constant
                      else ("name", word) if word else ("sym", symbol))
    tokens.append(("sym", "<end>"))
    position = 0
    ranges, ports, instances, assigns = {}, {}, [], []

    def peek():
        return tokens[position][1]

    def take(expected=None):
        nonlocal position
        kind, value = tokens[position]
        if (kind, value) == ("sym", "<end>"):
            fail(f"cannot parse {path}: unexpected end of file")
        if expected is not None and value != expected:
            fail(f"cannot parse {path}: expected '{expected}', found '{value}' near token {position}")
        position += 1
        return value

    def bits_of(name):
        if name not in ranges:
            return [name]
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression():
        if peek() == "{":
            take("{")
            bits = []
            if tokens[position][0] == "name" and tokens[position + 1][1] == "{":
                count = int(take())
                inner = expression()
                take("}")
                return inner * count
            while peek() != "}":
                bits += expression()
                if peek() == ",":
                    take(",")
            take("}")
            return bits
        if tokens[position][0] == "const":
            return constant_bits(take())
        name = take()
        if peek() != "[":
            return bits_of(name)
        take("[")
        first = int(take())
        if peek() == ":":
            take(":")
            last = int(take())
            take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        take("]")
        return [f"{name}[{first}]"]

    modules = 0
    while peek() != "<end>":
        word = take()
        if word == "module":
            modules += 1
            while peek() != ";":
                take()
            take(";")
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire", "reg", "tri"):
            span = None
            while peek() in ("wire", "reg", "signed"):
                take()
            if peek() == "[":
                take("[")
                msb = int(take())
                take(":")
                span = (msb, int(take()))
                take("]")
            while True:
                name = take()
                if span:
                    ranges[name] = span
                if word in ("input", "inout"):
                    ports[name] = word
                if take() == ";":
                    break
        elif word == "assign":
            target = expression()
            take("=")
            source = expression()
            take(";")
            if len(target) != len(source):
                fail(f"cannot parse {path}: assign of {len(source)} bits to {len(target)}")
            assigns += zip(target, source)
        else:
            if peek() == "#":
                depth = 0
                while True:
                    symbol = take()
                    depth += symbol == "("
                    depth -= symbol == ")"
                    if symbol == ")" and depth == 0:
                        break
            name = take()
            take("(")
            connections = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                connections[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            instances.append((name, word, connections))
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one flat module")
    if tokens.count(("name", "endmodule")) != 1:
        fail(f"cannot parse {path}: no endmodule")
    port_bits = {bit for name in ports for bit in bits_of(name)}
    return instances, port_bits, assigns


def short_name(name):
    return re.sub(r"\$_.*$", "", name)


parser = argparse.ArgumentParser(description="Reset-domain crossings of a flat gate-level netlist.")
parser.add_argument("netlist")
parser.add_argument("--report", required=True)
parser.add_argument("--reasons", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "rdc_reasons.toml"))
parser.add_argument("--liberty", action="append",
                    help="Liberty file; by default the kit's standard cells, pads and SRAMs")
args = parser.parse_args()

if not os.path.isdir(os.path.dirname(os.path.abspath(args.report))):
    fail(f"no folder for the report {args.report}")

libraries = args.liberty
if not libraries:
    flow_home, pdk_root = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        fail("FLOW_HOME and PDK_ROOT must be set, or the Liberty files given with --liberty")
    sram = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries = [f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                 f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
                 f"{sram}/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
                 f"{sram}/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]
cells = read_liberty(libraries)

if not os.path.isfile(args.reasons):
    fail(f"no reasons file {args.reasons}")
try:
    settings = tomllib.load(open(args.reasons, "rb"))
except tomllib.TOMLDecodeError as error:
    fail(f"cannot read {args.reasons}: {error}")
synchronizers = settings.get("synchronizer", [])
reasons = settings.get("reason", [])
class_names = settings.get("class", [])
for entry in class_names:
    if not entry.get("name") or not entry.get("origins"):
        fail(f"{args.reasons}: every class needs a name and its origins")
for entry in synchronizers:
    if not entry.get("instance") or not entry.get("reason"):
        fail(f"{args.reasons}: every synchronizer needs an instance and a reason")
for entry in reasons:
    unknown = set(entry) - {"source", "source_class", "destination", "destination_class", "reason"}
    if unknown or not entry.get("reason") or not ({"source", "source_class"} & set(entry)) \
            or not ({"destination", "destination_class"} & set(entry)):
        fail(f"{args.reasons}: a reason needs a source, a destination and its text ({entry})")

instances, port_bits, assigns = read_netlist(args.netlist)
unknown = sorted({cell for _, cell, _ in instances if cell not in cells})
if unknown:
    fail(f"cells found in no Liberty file: {', '.join(unknown[:10])}")

# drivers of each net bit
drivers = defaultdict(list)
for index, (name, cell, connections) in enumerate(instances):
    for pin, bits in connections.items():
        if pin not in cells[cell]["pins"]:
            fail(f"{name} ({cell}) has no pin {pin}")
        if cells[cell]["pins"][pin] in ("output", "inout"):
            for bit in bits:
                drivers[bit].append((index, pin))
for target, source in assigns:
    drivers[target].append((None, source))

registers = [index for index, (_, cell, _) in enumerate(instances) if cells[cell]["kind"] == "register"]
if not registers:
    fail(f"no register found in {args.netlist}")
undriven = set()


def cone(bit, memo, keep):
    if bit in memo:
        if memo[bit] is None:
            fail(f"combinational loop through net {bit}")
        return memo[bit]
    if bit in ("0", "1", "x"):
        return frozenset()
    if bit in port_bits:
        return frozenset([f"port:{bit}"]) if keep(f"port:{bit}") else frozenset()
    if not drivers.get(bit):
        undriven.add(bit)
        return frozenset()
    if len(drivers[bit]) > 1:
        fail(f"net {bit} has several drivers")
    memo[bit] = None
    index, pin = drivers[bit][0]
    result = set()
    if index is None:
        result |= cone(pin, memo, keep)
    else:
        name, cell, connections = instances[index]
        model = cells[cell]
        if model["kind"] in ("register", "macro"):
            origin = index if model["kind"] == "register" else f"macro:{name}"
            if keep(origin):
                result.add(origin)
        elif pin not in model["functions"]:
            fail(f"output {pin} of {cell} has no function")
        else:
            for input_pin in pin_names(model["functions"][pin], model["pins"]):
                for input_bit in connections.get(input_pin, []):
                    result |= cone(input_bit, memo, keep)
    memo[bit] = frozenset(result)
    return memo[bit]


def pin_cone(index, pins, memo, keep):
    _, _, connections = instances[index]
    result = set()
    for pin in pins:
        for bit in connections.get(pin, []):
            result |= cone(bit, memo, keep)
    return frozenset(result)


def origin_name(origin):
    if isinstance(origin, int):
        return short_name(instances[origin][0])
    return origin.split(":", 1)[1]


# reset classes
reset_memo = {}
reset_class = {}
for index in registers:
    model = cells[instances[index][1]]
    reset_class[index] = pin_cone(index, model["reset"], reset_memo, lambda origin: True)

labels = {frozenset(): "none"}
for reset in set(reset_class.values()) - {frozenset()}:
    names = sorted(origin_name(origin) for origin in reset)
    labels[reset] = "{" + " ".join(names) + "}"
    for entry in class_names:
        if sorted(entry["origins"]) == names:
            labels[reset] = entry["name"]

# crossings
data_memo = {}
name_of = {index: short_name(instances[index][0]) for index in registers}
sources = {index for index in registers if reset_class[index]}
listed = {entry["instance"]: entry for entry in synchronizers}
for prefix in listed:
    if not any(name.startswith(prefix + ".") for name in name_of.values()):
        fail(f"synchronizer {prefix} matches no register")


def synchronizer_of(name):
    for prefix in listed:
        if name.startswith(prefix + "."):
            return prefix
    return None


crossings = []
exempt = 0
for index in registers:
    model = cells[instances[index][1]]
    for source in pin_cone(index, model["data"], data_memo, lambda origin: origin in sources):
        if reset_class[source] == reset_class[index]:
            continue
        inside = synchronizer_of(name_of[index])
        if inside and inside == synchronizer_of(name_of[source]):
            exempt += 1
            continue
        crossings.append((name_of[source], labels[reset_class[source]], name_of[index], labels[reset_class[index]]))

groups = defaultdict(list)
used = defaultdict(int)
for source, source_label, destination, destination_label in sorted(crossings):
    taken = None
    for number, entry in enumerate(reasons):
        if glob_match(entry.get("source", "*"), source) and glob_match(entry.get("source_class", "*"), source_label) \
                and glob_match(entry.get("destination", "*"), destination) \
                and glob_match(entry.get("destination_class", "*"), destination_label):
            taken = number
            break
    used[taken] += 1
    groups[(source_label, destination_label, taken)].append((source, destination))

# report
ordered = sorted(groups.items(), key=lambda item: (item[0][2] is not None, item[0][:2], item[0][2] or 0))
failing = sorted({destination for (_, _, taken), pairs in groups.items() if taken is None for _, destination in pairs})
class_count = defaultdict(int)
for index in registers:
    class_count[labels[reset_class[index]]] += 1
with open(args.report, "w") as report:
    report.write(f"netlist {args.netlist}\nreasons {args.reasons}\n")
    report.write(f"{len(instances)} instances, {len(registers)} registers, {len(class_count)} reset classes\n\n")
    report.write("Reset classes\n\n")
    for label, count in sorted(class_count.items(), key=lambda item: -item[1]):
        origins = next((reset for reset, name in labels.items() if name == label), frozenset())
        names = " ".join(sorted(origin_name(origin) for origin in origins)) or "-"
        report.write(f"  {label:24} {count:6} registers  origins {names}\n")
    report.write(f"\nCrossings: {len(crossings)} in {len(groups)} groups, {exempt} inside listed synchronizers\n")
    for (source_label, destination_label, taken), pairs in ordered:
        destinations = sorted({destination for _, destination in pairs})
        source_names = sorted({source for source, _ in pairs})
        report.write(f"\n{source_label} -> {destination_label}: {len(pairs)} crossings, "
                     f"{len(destinations)} destination registers, {len(source_names)} source registers\n")
        report.write(f"  reason: {reasons[taken]['reason']}\n" if taken is not None else "  reason: none\n")
        report.write("  sources: " + " ".join(source_names) + "\n")
        report.write("  destinations: " + " ".join(destinations) + "\n")
    report.write("\nReasons\n\n")
    for number, entry in enumerate(reasons):
        report.write(f"  {used[number]:6} crossings  {entry['reason']}\n")
    report.write("\nSynchronizers\n\n")
    for entry in synchronizers:
        report.write(f"  {entry['instance']}  {entry['reason']}\n")
    if undriven:
        report.write(f"\nUndriven nets in fan-in cones: {' '.join(sorted(undriven))}\n")
    report.write("\n")
    for (source_label, destination_label, taken), pairs in ordered:
        if taken is None:
            for source, destination in pairs:
                report.write(f"FAIL {destination} ({destination_label}) reads {source} ({source_label})\n")

print(f"{len(registers)} registers in {len(class_count)} reset classes, "
      f"{len(crossings)} crossings in {len(groups)} groups")
print(f"{len(crossings) - used[None]} crossings reasoned, {used[None]} without a reason, "
      f"{exempt} inside listed synchronizers")
for number, entry in enumerate(reasons):
    if not used[number]:
        print(f"note: reason {number + 1} took no crossing ({entry['reason'][:60]})")
examples = []
for (source_label, destination_label, taken), pairs in ordered:
    if taken is None:
        destinations = sorted({destination for _, destination in pairs})
        examples.append(destinations[0])
        first_source = min(source for source, destination in pairs if destination == destinations[0])
        print(f"no reason for {source_label} -> {destination_label}: {len(destinations)} registers, "
              f"for example {destinations[0]} reads {first_source}")
if failing:
    print(f"RDC FAIL: {len(failing)} registers without a reason, "
          f"for example {', '.join(examples[:5])} (see {args.report})")
    sys.exit(1)
print(f"RDC PASS: every one of {len(crossings)} crossings has a written reason ({args.report})")
