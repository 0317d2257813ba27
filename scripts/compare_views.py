#!/usr/bin/env python3
import argparse
import csv
import sys


class ViewError(Exception):
    pass


def rounded(words):
    return tuple(round(float(word), 4) for word in words)


def read_abstract(path):
    header = []
    macros = {}
    macro = pin = None
    layer = None
    in_units = in_port = in_obstruction = False
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        where = "%s line %d" % (path, number)

        # outside a macro
        if macro is None:
            if keyword == "MACRO":
                macro = {"statements": {}, "pins": {}, "obstructions": []}
                macros[words[1]] = macro
            elif keyword == "UNITS":
                in_units = True
            elif in_units and keyword == "END" and words[1:] == ["UNITS"]:
                in_units = False
            elif in_units or keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                header.append(tuple(words))
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                pass
            else:
                raise ViewError("%s: unknown statement %s" % (where, keyword))
            continue

        # pins
        if pin is not None:
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword.lower()] = " ".join(words[1:])
            elif keyword == "PORT":
                in_port = True
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword in ("RECT", "POLYGON"):
                pin["shapes"].append((layer, keyword) + rounded(words[1:]))
            elif in_port and keyword == "END" and len(words) == 1:
                in_port = False
            elif keyword == "END" and words[1:] == [pin["name"]]:
                pin = None
            else:
                raise ViewError("%s: unknown statement %s in pin %s" % (where, keyword, pin["name"]))
            continue

        # obstructions
        if in_obstruction:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                macro["obstructions"].append((layer, keyword) + rounded(words[1:]))
            elif keyword == "END" and len(words) == 1:
                in_obstruction = False
            else:
                raise ViewError("%s: unknown statement %s in the obstructions" % (where, keyword))
            continue

        # the macro's own statements
        if keyword == "PIN":
            pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shape": "", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            macro["statements"][keyword] = " ".join(words[1:])
        elif keyword == "SIZE":
            macro["statements"][keyword] = rounded(words[1:4:2])
        elif keyword == "END" and words[1:] and words[1] in macros:
            macro = None
        else:
            raise ViewError("%s: unknown statement %s in the macro" % (where, keyword))
    if len(macros) != 1:
        raise ViewError("%s: %d macros, one expected" % (path, len(macros)))
    name, macro = next(iter(macros.items()))
    if not macro["pins"]:
        raise ViewError("%s: macro %s has no pins" % (path, name))
    return name, header, macro


def read_pin_order(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2 or rows[0][:3] != ["edge", "order", "pin"]:
        raise ViewError("%s: not a pin order" % path)
    return rows


def pin_differences(frozen, eco):
    problems = []
    for name in sorted(set(frozen) - set(eco)):
        problems.append("%s is missing from the eco" % name)
    for name in sorted(set(eco) - set(frozen)):
        problems.append("%s is in the eco only" % name)
    for name in sorted(set(frozen) & set(eco)):
        for key in ("direction", "use", "shape"):
            if frozen[name][key] != eco[name][key]:
                problems.append("%s %s is %s, frozen %s" % (name, key, eco[name][key] or "none", frozen[name][key] or "none"))
        frozen_layers = sorted({shape[0] for shape in frozen[name]["shapes"]})
        eco_layers = sorted({shape[0] for shape in eco[name]["shapes"]})
        if frozen_layers != eco_layers:
            problems.append("%s is on %s, frozen %s" % (name, " ".join(eco_layers), " ".join(frozen_layers)))
        elif sorted(frozen[name]["shapes"]) != sorted(eco[name]["shapes"]):
            problems.append("%s has other shapes than the frozen pin" % name)
    return problems


def report(label, problems, summary):
    print("%-20s %s  %s%s" % (label, "FAIL" if problems else "pass", summary,
                              "; " + "; ".join(problems[:10]) if problems else ""))
    return bool(problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen-lef", required=True)
    parser.add_argument("--eco-lef", required=True)
    parser.add_argument("--frozen-pins", required=True)
    parser.add_argument("--eco-pins", required=True)
    arguments = parser.parse_args()

    try:
        frozen_name, frozen_header, frozen = read_abstract(arguments.frozen_lef)
        eco_name, eco_header, eco = read_abstract(arguments.eco_lef)
        frozen_order = read_pin_order(arguments.frozen_pins)
        eco_order = read_pin_order(arguments.eco_pins)
    except (OSError, ValueError, IndexError, ViewError) as error:
        print("%-20s FAIL  %s" % ("views", error))
        return 1
    failures = 0

    # macro
    problems = []
    if eco_name != frozen_name:
        problems.append("the eco's macro is %s, the frozen one %s" % (eco_name, frozen_name))
    if eco_header != frozen_header:
        problems.append("the eco's units or version differ")
    for key in sorted(set(frozen["statements"]) | set(eco["statements"])):
        if frozen["statements"].get(key) != eco["statements"].get(key):
            problems.append("%s is %s, frozen %s" % (key, eco["statements"].get(key), frozen["statements"].get(key)))
    size = frozen["statements"].get("SIZE", (0, 0))
    failures += report("macro", problems, "%s, %.3f x %.3f um" % (frozen_name, size[0], size[1]))

    # pins and obstructions
    problems = pin_differences(frozen["pins"], eco["pins"])
    failures += report("pins", problems, "%d in the frozen abstract, %d in the eco's" % (len(frozen["pins"]), len(eco["pins"])))
    problems = []
    if sorted(frozen["obstructions"]) != sorted(eco["obstructions"]):
        frozen_layers = sorted({shape[0] for shape in frozen["obstructions"]})
        eco_layers = sorted({shape[0] for shape in eco["obstructions"]})
        problems.append("eco on %s, frozen on %s" % (" ".join(eco_layers), " ".join(frozen_layers)))
    failures += report("obstructions", problems, "%d shapes in the frozen abstract" % len(frozen["obstructions"]))

    # pin order
    problems = []
    if len(frozen_order) != len(eco_order):
        problems.append("%d rows in the eco's, %d in the frozen one" % (len(eco_order) - 1, len(frozen_order) - 1))
    for frozen_row, eco_row in zip(frozen_order, eco_order):
        if frozen_row != eco_row:
            problems.append("eco row %s, frozen row %s" % (",".join(eco_row), ",".join(frozen_row)))
    failures += report("pin order", problems, "%d signal pins" % (len(frozen_order) - 1))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
