#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
SCALED_METALS = (1, 2, 3, 4, 5)
CAPACITANCE_FACTOR = Decimal("1.10")


class KitError(Exception):
    pass


# liberty reader
# the reader takes the kit's layout of one statement a line and keeps groups and simple attributes with their
# offsets, so that a cell can be cut out byte for byte; values of complex attributes are skipped, and any line
# of another form is an error
LINE = re.compile(r"""[ \t]*(?:
    (?P<inline>(?P<inline_kind>\w+)[ \t]*\([^()\n]*\)[ \t]*\{[ \t]*\\\r?\n(?:[^{}"]|"[^"]*")*\})
  | (?P<open>(?P<kind>\w+)[ \t]*\((?P<arguments>[^()\n]*)\)[ \t]*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<name>\w+)[ \t]*:[ \t]*(?P<value>"[^"\n]*"|[^;"\n]*?)[ \t]*;?)
  | (?P<complex>\w+[ \t]*\((?:[^()"]|"[^"]*")*\)[ \t]*;)
  | (?P<comment>/\*.*?\*/)
  |)[ \t]*(?:\r?\n|\Z)""", re.S | re.X)


class Group:
    def __init__(self, kind, arguments, start):
        self.kind = kind
        self.arguments = arguments
        self.start = start
        self.end = None
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text, path):
    root = Group("", [], 0)
    stack = [root]
    position = 0
    for match in LINE.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise KitError("%s:%d: unparsed line %r" % (path, line, text[position:text.find("\n", position)]))
        position = match.end()
        if match.group("inline"):
            group = Group(match.group("inline_kind"), [], match.start("inline"))
            group.end = match.end("inline")
            stack[-1].children.append(group)
        elif match.group("open"):
            arguments = [word.strip().strip('"') for word in match.group("arguments").split(",")]
            group = Group(match.group("kind"), arguments, match.start("open"))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise KitError("%s: unbalanced brace at offset %d" % (path, match.start()))
            stack.pop().end = match.end("close")
        elif match.group("attribute"):
            stack[-1].attributes[match.group("name")] = match.group("value").strip('"')
    if position != len(text):
        raise KitError("%s: unparsed text at offset %d" % (path, position))
    if len(stack) != 1 or len(root.children) != 1 or root.children[0].kind != "library":
        raise KitError("%s: not one closed library group" % path)
    return root.children[0]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read().decode("utf-8")


def cell_span(text, cell, path):
    # a cell is cut from the start of its line to the end of the line of its closing brace
    start = text.rfind("\n", 0, cell.start) + 1
    end = text.find("\n", cell.end)
    end = len(text) if end < 0 else end + 1
    if text[start:cell.start].strip() or text[cell.end:end].strip():
        raise KitError("%s: cell %s shares a line with other statements" % (path, cell.arguments[0]))
    return start, end


# boolean functions as truth tables
def truth_table(expression, inputs):
    words = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]|\S", expression)
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    tables = {}
    for bit, name in enumerate(inputs):
        tables[name] = sum(1 << row for row in range(rows) if row >> bit & 1)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        token = take() if peek() else None
        if token == "!":
            return ~primary() & full
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise KitError("unbalanced function %r" % expression)
        elif token == "0":
            value = 0
        elif token == "1":
            value = full
        elif token in tables:
            value = tables[token]
        else:
            raise KitError("function %r names %r, which is no input" % (expression, token))
        while peek() == "'":
            take()
            value = ~value & full
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    value = disjunction()
    if position != len(words):
        raise KitError("unparsed function %r" % expression)
    return value


def partitions(items):
    if len(items) == 1:
        yield [items]
        return
    first, rest = items[0], items[1:]
    for smaller in partitions(rest):
        for index in range(len(smaller)):
            yield smaller[:index] + [[first] + smaller[index]] + smaller[index + 1:]
        yield [[first]] + smaller


def read_once_formulas(names):
    # every and/or formula that reads each input once, keyed by truth table, with its text and operators
    rows = 1 << len(names)
    full = (1 << rows) - 1
    memo = {}

    def build(subset):
        if subset in memo:
            return memo[subset]
        found = {}
        if len(subset) == 1:
            bit = subset[0]
            found[sum(1 << row for row in range(rows) if row >> bit & 1)] = (names[bit], frozenset(), None)
        for blocks in partitions(list(subset)) if len(subset) > 1 else []:
            if len(blocks) < 2:
                continue
            for operator, symbol in (("and", "*"), ("or", "+")):
                combined = {full if operator == "and" else 0: ("", frozenset({operator}), operator)}
                for block in blocks:
                    step = {}
                    for table, (text, operators, _) in combined.items():
                        for part, (part_text, part_operators, top) in build(tuple(sorted(block))).items():
                            if operator == "and" and top == "or":
                                part_text = "(%s)" % part_text
                            joined = table & part if operator == "and" else table | part
                            step[joined] = (text + symbol + part_text if text else part_text,
                                            operators | part_operators, operator)
                    combined = step
                for table, value in combined.items():
                    if table not in found or len(value[0]) < len(found[table][0]):
                        found[table] = value
        memo[subset] = found
        return found

    return build(tuple(range(len(names))))


FORMULAS = {}


def inverted_and_or(cell):
    # a four-input cell whose output is the complement of an and/or formula that mixes both operators
    pins = [pin for pin in cell.find("pin")]
    inputs = sorted(pin.arguments[0] for pin in pins if pin.attributes.get("direction") == "input")
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    if len(inputs) != 4 or len(outputs) != 1 or "function" not in outputs[0].attributes:
        return None
    key = tuple(inputs)
    if key not in FORMULAS:
        FORMULAS[key] = read_once_formulas(inputs)
    table = truth_table(outputs[0].attributes["function"], inputs)
    match = FORMULAS[key].get(~table & 0xFFFF)
    if match and match[1] == {"and", "or"}:
        return "!(%s)" % match[0]
    return None


# cell names
NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL)$")
DRIVE = re.compile(r"^(?P<prefix>.+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<tail>[A-Za-z]*)$")


def split_name(name):
    match = NAME.match(name)
    if not match:
        raise KitError("cell %s has no threshold voltage suffix" % name)
    drive = DRIVE.match(match.group("base"))
    if not drive:
        return match.group("base"), None, None, match.group("vt")
    family = drive.group("prefix") + ("x*" + drive.group("tail") if drive.group("tail") else "")
    value = Decimal("0" + drive.group("drive").replace("p", "."))
    return family, "x" + drive.group("drive"), value, match.group("vt")


def is_flop(cell):
    return bool(cell.find("ff") or cell.find("ff_bank"))


def is_combinational(cell):
    return not any(cell.find(kind) for kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable")) and \
        "clock_gating_integrated_cell" not in cell.attributes


# banned cells of one library
def banned_in(library):
    cells = library.find("cell")
    banned = {}
    families = {}
    for cell in cells:
        name = cell.arguments[0]
        family, drive, value, vt = split_name(name)
        if is_flop(cell):
            families.setdefault((family, vt), []).append((value, drive, name))
        elif is_combinational(cell):
            formula = inverted_and_or(cell)
            if formula:
                banned[name] = ("four-input", family, drive, formula)
    flop_families = {}
    for (family, vt), members in families.items():
        if len(members) > 1 and any(value is None for value, _, _ in members):
            raise KitError("flop family %s has a cell without a drive suffix" % family)
        members.sort(key=lambda member: (member[0] or 0, member[2]))
        drives = [drive for _, drive, _ in members]
        flop_families[(family, vt)] = drives
        if len(members) > 1:
            if members[0][0] == members[1][0]:
                raise KitError("flop family %s has two smallest drives" % family)
            banned[members[0][2]] = ("flop", family, members[0][1], " ".join(drives))
    return banned, flop_families


# the libraries that the flow reads
def library_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    found = []
    for group in GROUPS:
        for vt in VTS:
            for corner in CORNERS:
                pattern = re.compile(r"^asap7sc7p5t_%s_%s_%s_.*\.lib(\.gz)?$" % (group, vt, corner))
                names = sorted(name for name in os.listdir(folder) if pattern.match(name)) if \
                    os.path.isdir(folder) else []
                if not names:
                    raise KitError("no %s %s %s library in %s" % (group, vt, corner, folder))
                found += [(group, vt, corner, os.path.join(folder, name)) for name in names]
    return found


def derive_library(path, vt, folder):
    text = read_text(path)
    library = parse_liberty(text, path)
    banned, flop_families = banned_in(library)
    for name in banned:
        if split_name(name)[3] != VTS[vt]:
            raise KitError("%s holds %s of another threshold voltage" % (path, name))

    spans = [cell_span(text, cell, path) for cell in library.find("cell") if cell.arguments[0] in banned]
    pieces = []
    position = 0
    for start, end in spans:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    derived = "".join(pieces)

    # the cut must leave exactly the other cells
    kept = [cell.arguments[0] for cell in parse_liberty(derived, path).find("cell")]
    expected = [cell.arguments[0] for cell in library.find("cell") if cell.arguments[0] not in banned]
    if kept != expected:
        raise KitError("%s: cells left after the cut differ from the expected set" % path)

    target = os.path.join(folder, os.path.basename(path))
    if not banned:
        shutil.copyfile(path, target + ".new")
    elif path.endswith(".gz"):
        # mtime 0 and no stored name keep the compressed file the same from run to run
        with open(target + ".new", "wb") as raw, gzip.GzipFile("", "wb", 6, raw, mtime=0) as stream:
            stream.write(derived.encode("utf-8"))
    else:
        with open(target + ".new", "wb") as stream:
            stream.write(derived.encode("utf-8"))
    os.replace(target + ".new", target)
    return banned, flop_families


def derive_libraries(platform, output):
    folder = os.path.join(output, "lib", "NLDM")
    os.makedirs(folder, exist_ok=True)
    files = library_files(platform)
    sources = [entry for entry in files if not os.path.islink(entry[3])]
    links = [entry for entry in files if os.path.islink(entry[3])]

    banned = {}
    flop_families = {}
    removed = {}
    with ProcessPoolExecutor(max_workers=4) as pool:
        jobs = [pool.submit(derive_library, path, vt, folder) for group, vt, corner, path in sources]
        for (group, vt, corner, path), job in zip(sources, jobs):
            library_banned, library_families = job.result()
            for key, drives in library_families.items():
                if flop_families.setdefault(key, drives) != drives:
                    raise KitError("flop family %s differs between libraries" % key[0])
            banned.update(library_banned)
            removed[os.path.basename(path)] = sorted(library_banned)

    # a link in the kit stays a link to the derived target
    for group, vt, corner, path in links:
        destination = os.readlink(path)
        if os.path.dirname(destination) or destination not in removed:
            raise KitError("%s links to %s, which is not a derived library" % (path, destination))
        target = os.path.join(folder, os.path.basename(path))
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(destination, target)
        removed[os.path.basename(path)] = removed[destination]

    for name in os.listdir(folder):
        if name not in removed:
            os.remove(os.path.join(folder, name))
    return files, banned, flop_families, removed


def report_banned(banned, flop_families):
    lines = []
    families = {}
    for name, (reason, family, drive, detail) in banned.items():
        entry = families.setdefault((reason, family), {"names": [], "detail": detail})
        entry["names"].append(name)
    for (reason, family), entry in sorted(families.items()):
        if reason == "flop":
            why = "flop with drives %s, smallest banned" % entry["detail"]
        else:
            why = "four-input inverted and-or %s, every drive banned" % entry["detail"]
        lines.append("banned  %-12s %2d cells  %s" % (family, len(entry["names"]), why))
        lines.append("        " + " ".join(sorted(entry["names"])))
    for family in sorted({family for (family, vt), drives in flop_families.items() if len(drives) == 1}):
        drives = sorted({" ".join(drives) for (name, vt), drives in flop_families.items() if name == family})
        lines.append("kept    %-12s %s only, a flop family of one drive has no smaller drive to give up" %
                     (family, " ".join(drives)))
    return lines


# rc values
def scaled(text):
    value = Decimal(text) * CAPACITANCE_FACTOR
    if value == 0:
        return text
    if "e" not in text.lower():
        return format(value.normalize(), "f")
    sign, digits, exponent = value.normalize().as_tuple()
    power = exponent + len(digits) - 1
    mantissa = str(digits[0]) + ("." + "".join(map(str, digits[1:])) if len(digits) > 1 else "")
    letter = "E" if "E" in text else "e"
    return "%s%s%s%s%02d" % ("-" if sign else "", mantissa, letter, "-" if power < 0 else "+", abs(power))


LAYER_RC = re.compile(r"^set_layer_rc -layer M(\d+) -resistance (\S+) -capacitance (\S+)\s*$")
VIA_RC = re.compile(r"^set_layer_rc -via V\d+ -resistance \S+\s*$")
WIRE_RC = re.compile(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$")


def replace_last(line, old, new):
    index = line.rfind(old)
    return line[:index] + new + line[index + len(old):]


def derive_set_rc(source, target):
    if not os.path.isfile(source):
        raise KitError("missing %s" % source)
    lines = open(source).read().splitlines(keepends=True)
    result = []
    layers = set()
    wires = set()
    for number, line in enumerate(lines, 1):
        body = line.rstrip("\n")
        layer = LAYER_RC.match(body)
        wire = WIRE_RC.match(body)
        if layer:
            if int(layer.group(1)) in SCALED_METALS:
                layers.add(int(layer.group(1)))
                body = replace_last(body, layer.group(3), scaled(layer.group(3)))
        elif wire:
            # the signal and clock estimates take the full factor, because most of their length lies on M2 to M5
            wires.add(wire.group(1))
            body = replace_last(body, wire.group(3), scaled(wire.group(3)))
        elif not (VIA_RC.match(body) or not body.strip() or body.lstrip().startswith("#")):
            raise KitError("%s:%d: unparsed line %r" % (source, number, body))
        result.append(body + line[len(line.rstrip("\n")):])
    if layers != set(SCALED_METALS) or wires != {"signal", "clock"}:
        raise KitError("%s lacks a layer or wire estimate to scale" % source)
    with open(target + ".new", "w") as stream:
        stream.writelines(result)
    os.replace(target + ".new", target)


# extraction rules
# rows of a DIST table: distance, coupling capacitance, fringe capacitance, resistance, except in RESOVER
# tables, whose rows carry only widths, distances and resistance
RULE_LINES = [
    ("title", re.compile(r"^Extraction Rules for OpenRCX\s*$")),
    ("setting", re.compile(r"^(DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d.\s]+|DensityModel \d+|"
                           r"END DensityModel \d+)\s*$")),
    ("section", re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\s*$")),
    ("widths", re.compile(r"^WIDTH Table \d+ entries:[\s\d.eE+-]*$")),
    ("table", re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+\s*$|^Metal (\d+) OVER \d+ UNDER \d+\s*$")),
    ("distances", re.compile(r"^DIST count (\d+) width \S+\s*$")),
    ("end", re.compile(r"^END DIST\s*$")),
    ("blank", re.compile(r"^\s*$")),
]
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ROW = re.compile(r"^(\s*)(%s)(\s+)(%s)(\s+)(%s)(\s+)(%s)(\s*)$" % ((NUMBER,) * 4))


def classify_rule_line(line):
    for kind, pattern in RULE_LINES:
        match = pattern.match(line)
        if match:
            return kind, match
    return None, None


def walk_rules(path):
    # every line with its metal and table family; a line of any other form is an error
    if not os.path.isfile(path):
        raise KitError("missing %s" % path)
    metal = family = None
    remaining = None
    for number, line in enumerate(open(path).read().splitlines(keepends=True), 1):
        body = line.rstrip("\n")
        if remaining:
            row = ROW.match(body)
            if not row:
                raise KitError("%s:%d: unparsed table row %r" % (path, number, body))
            remaining -= 1
            yield number, line, metal, family, row
            continue
        kind, match = classify_rule_line(body)
        if kind is None:
            raise KitError("%s:%d: unparsed line %r" % (path, number, body))
        if kind == "section":
            metal, family = int(match.group(1)), match.group(2)
        elif kind == "table":
            words = body.split()
            metal, family = int(words[1]), "OVERUNDER" if "UNDER" in words[3:] else words[2]
        elif kind == "distances":
            if remaining is not None and remaining != 0:
                raise KitError("%s:%d: table ended early" % (path, number))
            remaining = int(match.group(1))
        elif kind == "end":
            if remaining:
                raise KitError("%s:%d: table ended early" % (path, number))
            remaining = None
        yield number, line, metal, family, None


def derive_rules(source, target):
    result = []
    rows = 0
    for number, line, metal, family, row in walk_rules(source):
        if row and metal in SCALED_METALS and family != "RESOVER":
            parts = list(row.groups())
            parts[3] = scaled(parts[3])
            parts[5] = scaled(parts[5])
            line = "".join(parts) + line[len(line.rstrip("\n")):]
            rows += 1
        result.append(line)
    if not rows:
        raise KitError("%s has no capacitance table on metal 1 to 5" % source)
    with open(target + ".new", "w") as stream:
        stream.writelines(result)
    os.replace(target + ".new", target)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="folder of the derived kit")
    parser.add_argument("--platform", default=PLATFORM)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    try:
        files, banned, flop_families, removed = derive_libraries(arguments.platform, arguments.output)

        # every threshold voltage loses flops and both kinds of four-input gate
        for vt in VTS.values():
            reasons = {banned[name][0] for name in banned if split_name(name)[3] == vt}
            prefixes = {banned[name][1][:3] for name in banned if split_name(name)[3] == vt}
            if reasons != {"flop", "four-input"} or not {"AOI", "OAI"} <= prefixes:
                raise KitError("threshold voltage %s does not lose flops, AOI and OAI cells" % vt)
        for group, vt, corner, path in files:
            if group in ("SEQ", "AO", "OA") and not removed[os.path.basename(path)]:
                raise KitError("%s loses no cell" % path)

        derive_set_rc(os.path.join(arguments.platform, "setRC.tcl"), os.path.join(arguments.output, "setRC.tcl"))
        rows = derive_rules(os.path.join(arguments.platform, "rcx_patterns.rules"),
                            os.path.join(arguments.output, "rcx_patterns.rules"))
    except (KitError, OSError, UnicodeDecodeError) as error:
        print("derive_kit: %s" % error, file=sys.stderr)
        return 1

    report = report_banned(banned, flop_families)
    for line in report:
        print(line)
    with open(os.path.join(arguments.output, "banned_cells.txt"), "w") as stream:
        stream.writelines(name + "\n" for name in sorted(banned))

    # manifest
    manifest = []
    for group, vt, corner, path in files:
        name = os.path.basename(path)
        if os.path.islink(path):
            change = "link to %s, as in the kit" % os.readlink(path)
        elif removed[name]:
            change = "%d banned cells removed, %s" % (len(removed[name]),
                                                      "gzip" if name.endswith(".gz") else "plain text")
        else:
            change = "copied unchanged, no banned cell"
        manifest.append("lib/NLDM/%s  from %s  %s" % (name, path, change))
    manifest.append("setRC.tcl  from %s  capacitance of M1 to M5 and of the signal and clock wire estimates "
                    "times %s, resistance unchanged" %
                    (os.path.join(arguments.platform, "setRC.tcl"), CAPACITANCE_FACTOR))
    manifest.append("rcx_patterns.rules  from %s  coupling and fringe capacitance of every table of metal 1 to 5 "
                    "times %s (%d rows), resistance tables and other metals unchanged" %
                    (os.path.join(arguments.platform, "rcx_patterns.rules"), CAPACITANCE_FACTOR, rows))
    manifest.append("banned_cells.txt  %d cells, from the rules above" % len(banned))
    with open(os.path.join(arguments.output, "manifest.txt"), "w") as stream:
        stream.write("\n".join(manifest + [""] + report) + "\n")
    print("derive_kit: %d libraries, %d banned cells, setRC.tcl and rcx_patterns.rules in %s" %
          (len(files), len(banned), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
