#!/usr/bin/env python3
"""Sign-off supply sources where the chip's feed rows cross the M9 straps of a routed DEF."""
import argparse
import re
import sys


def strap_centres(text, net):
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit("no SPECIALNETS section")
    block = re.search(r"^\s*- %s\b(.*?);\s*$" % net, section.group(1), re.M | re.S)
    if not block:
        sys.exit("no special net %s" % net)
    centres = set()
    for x1, y1, x2, y2 in re.findall(r"\bM9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block.group(1)):
        if x2 not in ("*", x1):
            sys.exit("%s: an M9 stripe that is not upright at x = %s" % (net, x1))
        centres.add(int(x1))
    if not centres:
        sys.exit("%s has no M9 stripes" % net)
    return sorted(centres)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rows", type=float, nargs="+", required=True, help="y of the feed rows, um")
    parser.add_argument("--macro-mw", required=True, help="power of each sram, mW")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    lines = [
        "# written by scripts/power_sources.py from the routed layout; do not edit by hand",
        "# the chip grid lands on the M9 straps from Pad straps that cross the unit at y = %s um, so each rail is"
        % ", ".join("%g" % row for row in arguments.rows),
        "# fed only at those crossings and the drop is the unit's own share of the limit",
        "[power]",
        "macro_mw.fakeram_256x128 = %s" % arguments.macro_mw,
    ]
    for net in ("VDD", "VSS"):
        points = ['["M9", %g, %g]' % (x / units, row) for x in strap_centres(text, net) for row in arguments.rows]
        lines.append("sources.%s = [" % net)
        for start in range(0, len(points), len(arguments.rows)):
            lines.append("    %s," % ", ".join(points[start:start + len(arguments.rows)]))
        lines.append("]")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
