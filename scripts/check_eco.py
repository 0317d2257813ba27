#!/usr/bin/env python3
import argparse
import os
import sys

from check_floorplan import read_def


def result(name, passed, detail):
    print("%-28s %-5s %s" % (name, "pass" if passed else "FAIL", detail))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the eco's routed design")
    parser.add_argument("--banned", required=True, help="banned cells of the updated kit, one master a line")
    arguments = parser.parse_args()

    with open(arguments.banned) as stream:
        banned = {line.strip() for line in stream if line.strip()}
    if not banned:
        print("eco check: FAIL, the banned list %s is empty" % arguments.banned)
        return 1
    frozen = read_def(arguments.frozen_def)
    design = read_def(arguments.def_file)
    frozen_cells = frozen["components"]
    cells = design["components"]
    if not frozen_cells or not cells:
        print("eco check: FAIL, a design without components")
        return 1
    checks = []

    # banned instances
    left = sorted(name for name, cell in cells.items() if cell["master"] in banned)
    masters = sorted({cells[name]["master"] for name in left})
    checks.append(result("banned cells", not left, "%d instances%s" % (
        len(left), " of " + ", ".join(masters[:4]) if left else ", %d banned masters" % len(banned))))

    # macros stay where they were
    blocks = {name: cell for name, cell in frozen_cells.items() if cell["master"].startswith("fakeram")}
    moved = [name for name, cell in blocks.items()
             if name not in cells or any(cells[name][key] != cell[key] for key in ("master", "location", "orient", "status"))]
    added = [name for name, cell in cells.items() if cell["master"].startswith("fakeram") and name not in blocks]
    checks.append(result("macro placement", bool(blocks) and not moved and not added,
                         "%d macros, %d moved or changed%s" % (len(blocks), len(moved) + len(added),
                                                             " (" + ", ".join((moved + added)[:3]) + ")" if moved or added else "")))

    # outline
    checks.append(result("die area", design["die"] == frozen["die"], "%.3f x %.3f um" % (
        design["die"][2] - design["die"][0], design["die"][3] - design["die"][1])))

    # what the eco changed, for the record
    def logic(components):
        return {name for name, cell in components.items() if not cell["master"].startswith(("FILLER", "DECAP"))}

    frozen_logic = logic(frozen_cells)
    eco_logic = logic(cells)
    kept = frozen_logic & eco_logic
    resized = sum(1 for name in kept if cells[name]["master"] != frozen_cells[name]["master"])
    moved_cells = sum(1 for name in kept if cells[name]["location"] != frozen_cells[name]["location"])
    print("eco cells: %d resized, %d moved, %d added, %d removed, fill and decap aside" % (
        resized, moved_cells, len(eco_logic - frozen_logic), len(frozen_logic - eco_logic)))

    failures = checks.count(False)
    print("eco check: %s" % ("FAIL, %d failed" % failures if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    sys.exit(main())
