#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CLOCK_PASS, LEF_FILES, PLATFORM, Checker, read_def, read_lef, read_settings

SLVT_LEF = "lef/asap7sc7p5t_28_SL_1x_220121a.lef"
SPARE_NAME = re.compile(r"spare_(s\d+[a-z]|c\d+(?:_\d+)?)_(.+)$")
REGISTERS = ("DFF", "SDF", "DHL", "DLL")
UNMEASURED = ("FILLER", "DECAP", "TAPCELL", "TIE")
STAGE_GATE = re.compile(r"gen_stage\[(\d+)\]\.stage\..*(entry|pipeline)_gate")


# kind, master and count a line, from a braced list that may span lines
def read_table(path, name):
    match = re.search(r"^set %s \{(.*?)\}" % name, open(path).read(), re.M | re.S)
    if not match:
        raise SystemExit("spare islands: FAIL, no %s in %s" % (name, path))
    words = match.group(1).split()
    return [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]


def kind_of(master):
    if master.startswith(REGISTERS):
        return "flop"
    if master.startswith("TIE"):
        return "tie"
    return re.match(r"([A-Z0-9]+?)x", master).group(1).lower()


# stages and row of an island from its name: s<stage><row> in the south band, c<stages><index> in a channel
def island_site(island):
    south = re.match(r"s(\d+)([a-z])$", island)
    if south:
        return {"stages": [int(south.group(1))], "row": south.group(2), "channel": None, "index": None}
    channel = re.match(r"c(\d+)_(\d+)$", island) or re.match(r"c(\d+)(\d)$", island)
    return {"stages": [int(digit) for digit in channel.group(1)], "row": None, "channel": channel.group(1),
            "index": int(channel.group(2))}


def centre(design, masters, component):
    width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / design["units"] for value in component["location"])
    return x + width / 2, y + height / 2


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.net_of = {}
        self.loads = {}
        self.drivers = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction", "INPUT") == "INPUT":
                        self.drivers[net] = (inst, pin)
                    continue
                direction = masters.get(self.components[inst]["master"], {"pins": {}})["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]

    # clock branch of every clock pin: the free core tree, the ring tree, and each stage gate's output
    def clock_branches(self):
        roots = [("core", self.net_of.get(("PIN", "core_clk"))), ("ring", self.net_of.get(("PIN", "ring_clk")))]
        for inst in self.components:
            match = STAGE_GATE.match(inst)
            if match and self.master(inst).startswith("ICG"):
                roots.append(("s%s_%s" % match.groups(), self.net_of.get((inst, "GCLK"))))
        branch_of = {}
        tree_cells = set()
        for branch, net in roots:
            pending = [net]
            seen = set()
            while pending:
                net = pending.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for inst, pin in self.loads.get(net, []):
                    if inst == "PIN" or self.master(inst).startswith("ICG"):
                        continue
                    buffer = [ports for prefix, ports in CLOCK_PASS.items()
                              if prefix != "ICG" and self.master(inst).startswith(prefix) and pin == ports[0]]
                    if buffer:
                        tree_cells.add(inst)
                        pending.append(self.net_of.get((inst, buffer[0][1])))
                    elif pin == "CLK":
                        branch_of[inst] = branch
        return branch_of, tree_cells

    # nets of scan_en and its buffered copies, through inverters in pairs only
    def enable_tree(self, port):
        tree = set()
        pending = [(self.net_of.get(("PIN", port)), False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net is None or (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            if not inverted:
                tree.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN" or pin != "A":
                    continue
                master = self.master(inst)
                if master.startswith(("BUF", "HB")):
                    pending.append((self.net_of.get((inst, "Y")), inverted))
                elif master.startswith("INV"):
                    pending.append((self.net_of.get((inst, "Y")), not inverted))
        return tree


# largest distance from any source to the nearest spare of each of its kinds, with the boxes of the islands,
# sorted once a source, as lower bounds
def reach(sources, targets):
    boxes = {}
    groups = {}
    for label, island, x, y, name in targets:
        box = boxes.setdefault(island, [x, y, x, y])
        box[:] = min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)
        groups.setdefault(label, {}).setdefault(island, []).append((x, y, name))
    worst = {}
    for source, x, y, labels in sources:
        order = sorted((max(0.0, box[0] - x, x - box[2]) + max(0.0, box[1] - y, y - box[3]), island)
                       for island, box in boxes.items())
        for label in labels:
            group = groups.get(label, {})
            best, nearest = float("inf"), None
            for bound, island in order:
                if bound >= best:
                    break
                for target_x, target_y, name in group.get(island, ()):
                    distance = abs(target_x - x) + abs(target_y - y)
                    if distance < best:
                        best, nearest = distance, name
            if best > worst.get(label, (-1.0,))[0]:
                worst[label] = (best, source, nearest)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final layout of the level")
    parser.add_argument("--output", help="island list, csv")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--banned", help="banned cells of the updated kit, one master a line")
    # the limits are the largest figures of the three levels' final layouts with about 5% added
    parser.add_argument("--max-distance", type=float, default=27.0,
                        help="largest manhattan distance (um) from a cell to the nearest spare gate of each kind")
    parser.add_argument("--max-buffer-distance", type=float, default=115.0,
                        help="the same for the buffers, which stand in the row-a and centre islands only")
    parser.add_argument("--max-flop-distance", type=float, default=72.0,
                        help="the same from a register to the nearest spare flop on its own clock branch")
    arguments = parser.parse_args()
    start = time.time()

    settings = read_settings(arguments.settings)
    gates = read_table(arguments.settings, "spare_gates")
    buffers = read_table(arguments.settings, "spare_buffers")
    stage_count = int(settings["stage_count"])
    channel_islands = int(settings["spare_channel_islands"])
    ring_flops = int(settings["spare_ring_flops"])
    tie_fanout = int(settings["spare_tie_fanout"])
    lef_files = LEF_FILES + ([SLVT_LEF] if os.path.exists(os.path.join(PLATFORM, SLVT_LEF)) else [])
    masters = read_lef([os.path.join(PLATFORM, path) for path in lef_files])
    banned = set()
    if arguments.banned:
        banned = {line.strip() for line in open(arguments.banned) if line.strip()}
    design = read_def(arguments.def_file)
    netlist = Netlist(design, masters)
    branch_of, tree_cells = netlist.clock_branches()
    enable_nets = netlist.enable_tree("scan_en")
    checker = Checker(settings, masters)

    # the spares
    spares = []
    unnamed = []
    for inst, component in sorted(design["components"].items()):
        if not inst.startswith("spare_"):
            continue
        match = SPARE_NAME.match(inst)
        if not match:
            unnamed.append(inst)
            continue
        master = component["master"]
        kind = kind_of(master)
        x, y = centre(design, masters, component) if component["location"] else (0.0, 0.0)
        spares.append({"name": inst, "island": match.group(1), "cell": match.group(2), "kind": kind, "master": master,
                       "branch": branch_of.get(inst, "") if kind == "flop" else "", "x": x, "y": y,
                       "status": component["status"]})
    checker.result("spare names", not unnamed, "%d spare cells%s" % (
        len(spares), ", not of an island: " + " ".join(unnamed[:3]) if unnamed else ""))

    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as stream:
            stream.write("# generated by scripts/spare_islands.py from %s\n" % arguments.def_file)
            stream.write("instance,island,kind,master,branch,x_um,y_um\n")
            for spare in spares:
                stream.write("%s,%s,%s,%s,%s,%.3f,%.3f\n" % (spare["name"], spare["island"], spare["kind"],
                                                               spare["master"], spare["branch"], spare["x"], spare["y"]))

    # count and mix
    islands = sorted({spare["island"] for spare in spares})
    print("spare islands: %d islands, %d spare cells" % (len(islands), len(spares)))
    mix = Counter((spare["kind"], spare["master"]) for spare in spares)
    print("mix: %s" % ", ".join("%s %s %d" % (kind, master, count) for (kind, master), count in sorted(mix.items())))
    branches = Counter(spare["branch"] for spare in spares if spare["kind"] == "flop")
    print("flops per branch: %s" % ", ".join("%s %d" % item for item in sorted(branches.items())))

    # ties and gates
    def on_island_tie(spare, pin):
        net = netlist.net_of.get((spare["name"], pin))
        driver = netlist.drivers.get(net, ("", ""))[0]
        return driver.startswith("spare_%s_tie" % spare["island"])

    off_tie = []
    driving = []
    for spare in spares:
        if spare["kind"] in ("tie", "flop"):
            continue
        for pin, direction in sorted(masters.get(spare["master"], {"pins": {}})["pins"].items()):
            if direction == "INPUT" and not on_island_tie(spare, pin):
                off_tie.append("%s %s on %s" % (spare["name"], pin, netlist.net_of.get((spare["name"], pin))))
            if direction == "OUTPUT":
                net = netlist.net_of.get((spare["name"], pin))
                if net and (netlist.loads.get(net) or netlist.drivers.get(net) != (spare["name"], pin)):
                    driving.append("%s %s drives %s" % (spare["name"], pin, net))
    checker.result("spare gate inputs", not off_tie, "%d not on a tie of their own island%s" % (
        len(off_tie), " (%s)" % "; ".join(off_tie[:3]) if off_tie else ""))
    checker.result("spare gate outputs", not driving, "%d driving a load%s" % (
        len(driving), " (%s)" % "; ".join(driving[:3]) if driving else ""))

    crowded = []
    tie_loads = []
    for spare in spares:
        if spare["kind"] == "tie":
            loads = len(netlist.loads.get(netlist.net_of.get((spare["name"], "L")), []))
            tie_loads.append(loads)
            if loads > tie_fanout:
                crowded.append("%s %d" % (spare["name"], loads))
    checker.result("tie fanout", not crowded, "%d ties, largest %d loads, limit %d%s" % (
        len(tie_loads), max(tie_loads, default=0), tie_fanout, " (%s)" % "; ".join(crowded[:3]) if crowded else ""))

    # flops
    problems = []
    for spare in spares:
        if spare["kind"] != "flop":
            continue
        name = spare["name"]
        expected = re.match(r"ff_(core|ring|s\d+_entry|s\d+_pipeline)\d*$", spare["cell"])
        if not expected or spare["branch"] != expected.group(1):
            problems.append("%s clocked on %s" % (name, spare["branch"] or "no tree"))
        if not on_island_tie(spare, "D"):
            problems.append("%s D on %s" % (name, netlist.net_of.get((name, "D"))))
        if netlist.net_of.get((name, "SE")) not in enable_nets:
            problems.append("%s SE on %s" % (name, netlist.net_of.get((name, "SE"))))
        if netlist.net_of.get((name, "SI")) is None:
            problems.append("%s SI open" % name)
    flop_count = sum(1 for spare in spares if spare["kind"] == "flop")
    checker.result("spare flops", not problems, "%d faults (%s)" % (len(problems), "; ".join(problems[:3])) if problems
                   else "%d flops on the clock branch of their names, D tied, SE on scan_en" % flop_count)

    # placement and masters
    loose = [spare["name"] for spare in spares if spare["status"] != "FIXED"]
    checker.result("spare placement", not loose, "%d not fixed%s" % (len(loose), " (%s)" % " ".join(loose[:3])
                                                                       if loose else ""))
    refused = sorted({spare["master"] for spare in spares
                      if spare["master"] in banned or spare["master"].endswith("_SL")})
    checker.result("spare masters", not refused, "%d masters banned or slvt%s, %d banned masters read" % (
        len(refused), " (%s)" % " ".join(refused) if refused else "", len(banned)))

    # counts against the settings, island by island
    channels = {island_site(island)["channel"] for island in islands} - {None}
    centre_stages = {stage_count // 2 - 1, stage_count // 2}
    expected_islands = ["s%d%s" % (stage, row) for stage in range(stage_count) for row in "ab"]
    channel_name = "c%s_%d" if any("_" in island for island in islands) else "c%s%d"
    for channel in sorted(channels):
        expected_islands += [channel_name % (channel, index) for index in range(channel_islands)]
    covered = {int(digit) for channel in channels for digit in channel}
    count_problems = []
    if covered != set(range(stage_count)):
        count_problems.append("channels cover stages %s" % "".join(str(stage) for stage in sorted(covered)))
    if not any(centre_stages <= {int(digit) for digit in channel} for channel in channels):
        count_problems.append("no channel at the centre")
    for island in sorted(set(expected_islands) | set(islands)):
        if island not in expected_islands:
            count_problems.append("%s not in the grid" % island)
            continue
        site = island_site(island)
        at_centre = site["channel"] is not None and centre_stages <= set(site["stages"])
        wanted = Counter({(kind, master): count for kind, master, count in gates})
        if site["row"] == "a" or at_centre:
            wanted.update({(kind, master): count for kind, master, count in buffers})
        for stage in site["stages"]:
            wanted.update({("flop", settings["spare_flop"], "s%d_%s" % (stage, branch)): 1
                           for branch in ("entry", "pipeline")})
        wanted[("flop", settings["spare_flop"], "core")] += 1
        if at_centre and site["index"] == channel_islands - 1:
            wanted[("flop", settings["spare_flop"], "ring")] += ring_flops
        held = Counter((spare["kind"], spare["master"]) if spare["kind"] != "flop" else
                       (spare["kind"], spare["master"], spare["branch"])
                       for spare in spares if spare["island"] == island and spare["kind"] != "tie")
        if not held:
            count_problems.append("%s missing" % island)
        elif held != wanted:
            short = ["%s %+d" % (" ".join(key[::2]), held[key] - wanted[key])
                     for key in sorted(set(held) | set(wanted)) if held[key] != wanted[key]]
            count_problems.append("%s %s" % (island, " ".join(short)))
    checker.result("spare counts", not count_problems, "; ".join(count_problems[:4]) or
                   "%d islands as the grid and the settings give" % len(expected_islands))

    # reach: every cell of the design to the nearest spare of each kind, registers to flops of their own branch
    gate_kinds = [kind for kind, master, count in gates]
    buffer_kinds = [kind for kind, master, count in buffers]
    sources = []
    register_count = 0
    for inst, component in design["components"].items():
        master = component["master"]
        if (inst.startswith("spare_") or master.startswith(UNMEASURED) or inst in tree_cells
                or component["location"] is None or masters.get(master, {}).get("class") == "BLOCK"):
            continue
        labels = gate_kinds + buffer_kinds
        if master.startswith(REGISTERS):
            labels = labels + ["flop %s" % branch_of.get(inst, "unclocked")]
            register_count += 1
        sources.append((inst,) + centre(design, masters, component) + (labels,))
    targets = [(spare["kind"] if spare["kind"] != "flop" else "flop %s" % (spare["branch"] or "unclocked"),
                spare["island"], spare["x"], spare["y"], spare["name"]) for spare in spares if spare["kind"] != "tie"]
    worst = reach(sources, targets)
    limits = {"gate": arguments.max_distance, "buffer": arguments.max_buffer_distance,
              "flop": arguments.max_flop_distance}
    far = []
    for label in gate_kinds + buffer_kinds + sorted(label for label in worst if label.startswith("flop")):
        distance, source, nearest = worst.get(label, (0.0, None, None))
        limit = limits["buffer" if label in buffer_kinds else "flop" if label.startswith("flop") else "gate"]
        print("distance %-17s %7.2f um  limit %5.1f  from %s to %s" % (label, distance, limit, source, nearest))
        if distance > limit:
            far.append("%s %.2f" % (label, distance))
    checker.result("spare reach", not far, "%d kinds beyond their limit%s, %d cells and %d registers measured" % (
        len(far), " (%s)" % "; ".join(far[:4]) if far else "", len(sources), register_count))

    print("spare islands: %s in %.1f s" % ("FAIL, %d failed" % checker.failures if checker.failures else "pass",
                                            time.time() - start))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
