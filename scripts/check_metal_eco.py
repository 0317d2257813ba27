#!/usr/bin/env python3
import argparse
import re
import sys

def read_nets(path):
    nets = {}
    section = False
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["NETS"]:
            section = True
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if section:
            if line.startswith("    - "):
                name = words[1]
                nets[name] = []
            nets[name].append(line)
    return nets


# a wire segment with its ends in one order
def segment(text):
    words = text.split()
    match = re.fullmatch(r"(\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", " ".join(words))
    if not match:
        return " ".join(words)
    layer, x1, y1, x2, y2 = match.groups()
    ends = sorted([(x1, y1), (x1 if x2 == "*" else x2, y1 if y2 == "*" else y2)])
    return "%s %s %s %s %s" % (layer, *ends[0], *ends[1])


# a net's pins and its wires and vias, whatever order and direction the router wrote them in
def wiring(lines):
    if lines is None:
        return None
    parts = re.split(r"\s(?:\+ ROUTED|NEW)\s", " ".join(line.strip() for line in lines).rstrip(" ;"))
    return " ".join(parts[0].split()), sorted(segment(part) for part in parts[1:])


def result(name, passed, detail):
    print("%-16s %-5s %s" % (name, "pass" if passed else "FAIL", detail))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True, help="the level's routed design")
    parser.add_argument("--def", dest="def_file", required=True, help="the metal-only eco's routed design")
    parser.add_argument("--nets", required=True, help="nets that the eco touched, one a line")
    arguments = parser.parse_args()

    start_nets = read_nets(arguments.start_def)
    nets = read_nets(arguments.def_file)
    with open(arguments.nets) as stream:
        touched = {line.strip() for line in stream if line.strip()}
    checks = []

    # signal wiring: only touched nets may differ, and only touched nets may be new; a net whose wires are only
    # written in another order is unchanged
    rewritten = {name for name in start_nets if nets.get(name) != start_nets[name]}
    changed = {name for name in rewritten if wiring(nets.get(name)) != wiring(start_nets[name])}
    added = set(nets) - set(start_nets)
    stray = sorted((changed | added) - touched)
    checks.append(result("net wiring", not stray, "%d nets, %d changed, %d new, %d touched, %d in another order%s" % (
        len(start_nets), len(changed), len(added), len(touched), len(rewritten - changed),
        ", untouched but changed: " + " ".join(stray[:4]) if stray else "")))

    failures = checks.count(False)
    print("metal eco check: %s" % ("FAIL, %d failed" % failures if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
