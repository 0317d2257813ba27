#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from derive_kit import PLATFORM, cell_span, parse_liberty, read_text

LIBRARY = "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
KEPT_CELL = "DFFHQNx1_ASAP7_75t_R"
NEXT_CELL = "DFFHQNx2_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of a derived kit that passes the check")
    parser.add_argument("--output", required=True)
    parser.add_argument("--platform", default=PLATFORM)
    arguments = parser.parse_args()
    if os.path.lexists(arguments.output):
        shutil.rmtree(arguments.output)
    shutil.copytree(arguments.kit, arguments.output, symlinks=True)

    # banned flop kept
    source_path = os.path.join(arguments.platform, "lib", "NLDM", LIBRARY)
    derived_path = os.path.join(arguments.output, "lib", "NLDM", LIBRARY)
    source = read_text(source_path)
    derived = read_text(derived_path)
    source_cells = {cell.arguments[0]: cell for cell in parse_liberty(source, source_path).find("cell")}
    derived_cells = {cell.arguments[0]: cell for cell in parse_liberty(derived, derived_path).find("cell")}
    start, end = cell_span(source, source_cells[KEPT_CELL], source_path)
    position = cell_span(derived, derived_cells[NEXT_CELL], derived_path)[0]
    with open(derived_path, "w") as stream:
        stream.write(derived[:position] + source[start:end] + derived[position:])
    print("kept %s in %s" % (KEPT_CELL, LIBRARY))

    # one m3 row left unscaled
    source_lines = open(os.path.join(arguments.platform, "rcx_patterns.rules")).read().splitlines(keepends=True)
    rules_path = os.path.join(arguments.output, "rcx_patterns.rules")
    derived_lines = open(rules_path).read().splitlines(keepends=True)
    metal = None
    for index, (old, new) in enumerate(zip(source_lines, derived_lines)):
        header = re.match(r"Metal (\d+) ", old)
        if header:
            metal = int(header.group(1))
        if metal == 3 and old != new:
            derived_lines[index] = old
            print("left line %d of rcx_patterns.rules unscaled: %s" % (index + 1, old.strip()))
            break
    else:
        print("no scaled metal 3 row in %s" % rules_path, file=sys.stderr)
        return 1
    with open(rules_path, "w") as stream:
        stream.writelines(derived_lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
