#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal, InvalidOperation

sys.dont_write_bytecode = True
from derive_kit import KitError, banned_in, cell_span, library_files, parse_liberty, read_text

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SCALED_METALS = (1, 2, 3, 4, 5)
CAPACITANCE_FACTOR = Decimal("1.10")

STA_SCRIPT = """read_liberty $::env(LIBERTY)
puts "library cells [llength [get_lib_cells */*]]"
"""


def verdict(item, passed, detail):
    return "%-50s %s  %s" % (item, "pass" if passed else "FAIL", detail)


def outside_cells(text, library, path):
    pieces = []
    position = 0
    for cell in library.find("cell"):
        start, end = cell_span(text, cell, path)
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


# one library against its source
def check_library(source, derived, banned):
    name = os.path.basename(derived)
    faults = []
    try:
        source_text = read_text(source)
        derived_text = read_text(derived)
        source_library = parse_liberty(source_text, source)
        derived_library = parse_liberty(derived_text, derived)
    except (KitError, OSError, UnicodeDecodeError, EOFError) as error:
        return verdict(name, False, str(error))

    source_cells = {cell.arguments[0]: cell for cell in source_library.find("cell")}
    derived_cells = {cell.arguments[0]: cell for cell in derived_library.find("cell")}
    expected = [cell for cell in source_cells if cell not in banned]
    kept = [cell.arguments[0] for cell in derived_library.find("cell")]
    if len(kept) != len(derived_cells):
        faults.append("a cell is defined twice")
    left = sorted(set(kept) & banned)
    if left:
        faults.append("banned cells left: " + " ".join(left))
    if kept != expected:
        missing = sorted(set(expected) - set(kept))
        extra = sorted(set(kept) - set(expected) - banned)
        if missing or extra:
            faults.append("cells differ from the source less the banned ones (missing %s, extra %s)" %
                          (" ".join(missing) or "none", " ".join(extra) or "none"))
        elif not left:
            faults.append("cells are out of the source's order")

    # timing tables and all other cell text, byte for byte
    changed = []
    timing_groups = 0
    for cell_name in kept:
        if cell_name not in source_cells:
            continue
        cell = derived_cells[cell_name]
        original = source_cells[cell_name]
        if derived_text[cell.start:cell.end] != source_text[original.start:original.end]:
            changed.append(cell_name)
        timing_groups += sum(len(pin.find("timing")) for pin in cell.find("pin"))
    if changed:
        faults.append("cell text differs from the source: " + " ".join(changed))
    try:
        outside = outside_cells(derived_text, derived_library, derived)
        if outside != outside_cells(source_text, source_library, source):
            faults.append("text outside the cells differs from the source")
    except KitError as error:
        faults.append(str(error))

    # a second reader
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(STA_SCRIPT)
        script.flush()
        try:
            run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                                 env=dict(os.environ, LIBERTY=derived), capture_output=True, text=True)
            output = run.stdout + run.stderr
        except OSError as error:
            run, output = None, str(error)
    count = re.search(r"^library cells (\d+)$", output, re.M)
    if not run or run.returncode != 0 or not count:
        faults.append("sta cannot read it: %s" % (output.strip().splitlines() or ["no output"])[-1])
    elif int(count.group(1)) != len(expected):
        faults.append("sta reads %s cells, %d expected" % (count.group(1), len(expected)))

    if faults:
        return verdict(name, False, "; ".join(faults))
    return verdict(name, True, "%d of %d cells, %d removed, %d timing groups identical, sta reads %s cells" %
                   (len(kept), len(source_cells), len(source_cells) - len(kept), timing_groups, count.group(1)))


def times_factor(source, derived):
    try:
        return Decimal(derived) == Decimal(source) * CAPACITANCE_FACTOR
    except InvalidOperation:
        return False


# setRC.tcl
LAYER_RC = re.compile(r"^set_layer_rc -layer M(\d+) -resistance (\S+) -capacitance (\S+)\s*$")
VIA_RC = re.compile(r"^set_layer_rc -via V\d+ -resistance \S+\s*$")
WIRE_RC = re.compile(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$")


def check_set_rc(source, derived):
    if not os.path.isfile(derived):
        return verdict("setRC.tcl", False, "missing")
    source_lines = open(source).read().splitlines()
    derived_lines = open(derived).read().splitlines()
    if len(source_lines) != len(derived_lines):
        return verdict("setRC.tcl", False, "%d lines against %d in the kit" % (len(derived_lines), len(source_lines)))
    faults = []
    scaled = []
    for number, (old, new) in enumerate(zip(source_lines, derived_lines), 1):
        layer = LAYER_RC.match(old)
        wire = WIRE_RC.match(old)
        pattern = LAYER_RC if layer else WIRE_RC
        if (layer and int(layer.group(1)) in SCALED_METALS) or wire:
            match = pattern.match(new)
            if not match or match.group(1) != (layer or wire).group(1) or \
                    match.group(2) != (layer or wire).group(2) or \
                    not times_factor((layer or wire).group(3), match.group(3)):
                faults.append("line %d is not the kit's capacitance times %s" % (number, CAPACITANCE_FACTOR))
            else:
                scaled.append("M%s" % match.group(1) if layer else match.group(1))
        elif layer or VIA_RC.match(old) or not old.strip() or old.lstrip().startswith("#"):
            if new != old:
                faults.append("line %d differs from the kit" % number)
        else:
            faults.append("line %d of the kit is unparsed" % number)
    expected = ["M%d" % metal for metal in SCALED_METALS] + ["signal", "clock"]
    if sorted(scaled) != sorted(expected):
        faults.append("scaled %s, expected %s" % (" ".join(scaled), " ".join(expected)))
    if faults:
        return verdict("setRC.tcl", False, "; ".join(faults))
    return verdict("setRC.tcl", True, "capacitance of %s times %s, all else identical" %
                   (" ".join(scaled), CAPACITANCE_FACTOR))


# rcx_patterns.rules
# rows of a DIST table are distance, coupling capacitance, fringe capacitance and resistance; RESOVER tables
# hold resistance only
HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b")
KNOWN = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*|DensityModel \d+|"
                   r"END DensityModel \d+|WIDTH Table \d+ entries:.*|DIST count \d+ width \S+|END DIST|"
                   r"Metal \d+ (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)( \d+)?|Metal \d+ OVER \d+ UNDER \d+|)\s*$")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def check_rules(source, derived):
    if not os.path.isfile(derived):
        return verdict("rcx_patterns.rules", False, "missing")
    source_lines = open(source).read().splitlines()
    derived_lines = open(derived).read().splitlines()
    if len(source_lines) != len(derived_lines):
        return verdict("rcx_patterns.rules", False, "%d lines against %d in the kit" %
                       (len(derived_lines), len(source_lines)))
    faults = []
    metal = family = None
    in_table = False
    rows = values = 0
    for number, (old, new) in enumerate(zip(source_lines, derived_lines), 1):
        words = old.split()
        header = HEADER.match(old)
        if header:
            metal, family = int(header.group(1)), header.group(2)
        if old.startswith("DIST count"):
            in_table = True
        elif old.startswith("END DIST"):
            in_table = False
        if in_table and not old.startswith("DIST count"):
            if len(words) != 4 or not all(NUMBER.match(word) for word in words):
                faults.append("line %d of the kit is an unparsed table row" % number)
                continue
            if metal in SCALED_METALS and family != "RESOVER":
                new_words = new.split()
                rows += 1
                if len(new_words) != 4 or new_words[0] != words[0] or new_words[3] != words[3]:
                    faults.append("line %d: distance or resistance differs from the kit" % number)
                    continue
                for column in (1, 2):
                    if not times_factor(words[column], new_words[column]):
                        faults.append("line %d: metal %d %s %s is not %s times the kit's %s" %
                                      (number, metal, family, new_words[column], CAPACITANCE_FACTOR, words[column]))
                    else:
                        values += 1
                continue
        elif not KNOWN.match(old):
            faults.append("line %d of the kit is unparsed" % number)
            continue
        if new != old:
            faults.append("line %d differs from the kit" % number)
    if not rows:
        faults.append("no capacitance table of metal 1 to 5")
    if faults:
        return verdict("rcx_patterns.rules", False, "%d faults, first: %s" % (len(faults), "; ".join(faults[:3])))
    return verdict("rcx_patterns.rules", True, "%d capacitance values in %d rows of metal 1 to 5 times %s, "
                                               "all else identical" % (values, rows, CAPACITANCE_FACTOR))


def banned_of(path):
    return set(banned_in(parse_liberty(read_text(path), path))[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the derived kit")
    parser.add_argument("--platform", default=PLATFORM)
    arguments = parser.parse_args()
    results = []

    # banned list
    banned_path = os.path.join(arguments.kit, "banned_cells.txt")
    banned = set()
    if os.path.isfile(banned_path):
        banned = {word for word in open(banned_path).read().split()}
    try:
        files = library_files(arguments.platform)
    except KitError as error:
        print(verdict("kit libraries", False, str(error)))
        return 1

    # the list must follow from the kit's own cells by the rules
    expected_banned = set()
    with ProcessPoolExecutor(max_workers=4) as pool:
        jobs = [pool.submit(banned_of, path) for group, vt, corner, path in files if not os.path.islink(path)]
        try:
            for job in jobs:
                expected_banned |= job.result()
        except KitError as error:
            print(verdict("kit libraries", False, str(error)))
            return 1
        missing = sorted(expected_banned - banned)
        extra = sorted(banned - expected_banned)
        results.append(verdict("banned_cells.txt", bool(banned) and not missing and not extra,
                               "%d cells%s%s" % (len(banned), ", missing " + " ".join(missing) if missing else "",
                                                ", not banned by rule " + " ".join(extra) if extra else "")))

        # libraries
        folder = os.path.join(arguments.kit, "lib", "NLDM")
        names = {os.path.basename(path) for group, vt, corner, path in files}
        present = set(os.listdir(folder)) if os.path.isdir(folder) else set()

        # the macros' views may stand beside them as links into the kit, and nothing else may
        macro_links = {name for name in present - names if not name.startswith("asap7sc7p5t_") and
                       os.path.islink(os.path.join(folder, name)) and
                       os.path.realpath(os.path.join(folder, name)) ==
                       os.path.realpath(os.path.join(arguments.platform, "lib", "NLDM", name))}
        extra = present - names - macro_links
        results.append(verdict("library set", names <= present and not extra, "%d of %d libraries, %d macro views "
                               "linked from the kit%s" % (len(names & present), len(names), len(macro_links),
                                                        ", extra " + " ".join(sorted(extra)) if extra else "")))
        jobs = []
        for group, vt, corner, path in files:
            derived = os.path.join(folder, os.path.basename(path))
            if not os.path.lexists(derived):
                results.append(verdict(os.path.basename(path), False, "missing"))
                continue
            if os.path.islink(path) and (not os.path.islink(derived) or
                                         os.readlink(derived) != os.readlink(path)):
                results.append(verdict(os.path.basename(path), False, "is not a link to %s as in the kit" %
                                       os.readlink(path)))
                continue
            jobs.append(pool.submit(check_library, path, derived, banned))
        results += [job.result() for job in jobs]

    results.append(check_set_rc(os.path.join(arguments.platform, "setRC.tcl"),
                                os.path.join(arguments.kit, "setRC.tcl")))
    results.append(check_rules(os.path.join(arguments.platform, "rcx_patterns.rules"),
                               os.path.join(arguments.kit, "rcx_patterns.rules")))
    manifest = os.path.join(arguments.kit, "manifest.txt")
    listed = open(manifest).read() if os.path.isfile(manifest) else ""
    unlisted = [name for name in sorted(names) + ["setRC.tcl", "rcx_patterns.rules", "banned_cells.txt"]
                if name not in listed]
    results.append(verdict("manifest.txt", bool(listed) and not unlisted,
                           "lists every derived file" if listed and not unlisted else
                           "missing" if not listed else "does not list " + " ".join(unlisted)))

    for result in results:
        print(result)
    failures = sum(" FAIL " in result for result in results)
    print("check_kit: %d items, %d failed" % (len(results), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
