import os
import re
from collections import defaultdict

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "fakeram_256x128.lef",
)]

# masters
sizes = {}
outputs = defaultdict(set)
pin_boxes = defaultdict(list)
blocks = set()
for path in lef_files:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "RECT" and pin and macro in blocks:
                pin_boxes[macro].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None

# design
orientations = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}
components = {}
pins = []
connections = defaultdict(list)
clock_routes = defaultdict(list)
point_pattern = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
section = None
statement = []
net = None
with open(defin) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
            layout_dbu = 1.0 / units
        elif words[0] == "DIEAREA":
            die = pya.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END" and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name = words[1].replace("\\", "")
            place = words.index("(")
            location = (int(words[place + 1]), int(words[place + 2]))
            components[name] = (words[2], location, words[place + 4])
        elif section == "PINS":
            statement += words
            if words[-1] != ";":
                continue
            if "SPECIAL" not in statement:
                place = [index for index, word in enumerate(statement) if word in ("FIXED", "PLACED")][0]
                pins.append((statement[1], (int(statement[place + 2]), int(statement[place + 3]))))
            statement = []
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
                words = words[2:]
                routing = clock = False
            clock = clock or "CLOCK" in words
            if not routing:
                for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words).split("+")[0]):
                    connections[net].append((first.replace("\\", ""), second))
                routing = "+" in words
            if clock:
                for segment in " ".join(words).split("NEW"):
                    points = point_pattern.findall(segment.split("RECT")[0])
                    for start, end in zip(points, points[1:]):
                        clock_routes[net].append((start, end))

# unit of each cell
unit_patterns = [
    ("stage", re.compile(r"gen_stage\[(\d+)\]\.")),
    ("sequencer", re.compile(r"sequencer\.")),
    ("access", re.compile(r"access\.")),
    ("ring", re.compile(r"ring_node\.")),
]
tap_pattern = re.compile(r"gen_stage\[\d+\]\.stage\.(window|hit_address|action|table_hit|valid)(\[|\$)")
buffer_pattern = re.compile(r"(clkbuf_|hold\d|rebuffer\d|input\d|output\d|fanout\d|load_slew\d|buf\d)")
physical_pattern = re.compile(r"(TAPCELL|FILLER|DECAP)")

unit = {}
for name, (master, location, orientation) in components.items():
    if physical_pattern.match(master):
        continue
    unit[name] = None
    for label, pattern in unit_patterns:
        match = pattern.match(name)
        if match:
            unit[name] = label + "".join(match.groups())
            break

# neighbours over the signal nets
# unnamed logic takes the unit that most of its labelled neighbours have, round by round outwards from the named
# cells. each net's vote is shared among its cells, and nets of more than 64 cells (resets and scan enable
# among them) are left out, so that they pull no logic into another unit
neighbours = defaultdict(list)
for net, pairs in connections.items():
    cells = list(dict.fromkeys(instance for instance, pin in pairs if instance in unit))
    if 2 <= len(cells) <= 64:
        for cell in cells:
            neighbours[cell].append((cells, 1.0 / len(cells)))

frontier = [name for name, label in unit.items() if label]
while frontier:
    candidates = {other for cell in frontier for cells, weight in neighbours[cell] for other in cells}
    candidates = [cell for cell in sorted(candidates) if unit[cell] is None]
    votes = {}
    for cell in candidates:
        score = defaultdict(float)
        for cells, weight in neighbours[cell]:
            for other in cells:
                if unit[other]:
                    score[unit[other]] += weight
        votes[cell] = max(sorted(score), key=score.get)
    unit.update(votes)
    frontier = list(votes)

# clock trees
drivers = {}
for net, pairs in connections.items():
    for instance, pin in pairs:
        if instance in components and pin in outputs[components[instance][0]]:
            drivers.setdefault(instance, []).append(net)

tree_nets = {}
leaf_nets = set()
for root in ("core_clk", "ring_clk"):
    queue = [root]
    while queue:
        net = queue.pop()
        tree_nets[net] = root
        for instance, pin in connections[net]:
            if instance not in components or instance in drivers and net in drivers[instance]:
                continue
            if re.match(r"(BUF|INV|ICG)", components[instance][0]):
                queue += [output for output in drivers[instance] if output not in tree_nets]
            else:
                leaf_nets.add(net)

# drawing
# the layers are drawn in this order, each over the ones before it
colours = {
    "stage0": 0x4e79a7, "stage1": 0xf28e2b, "stage2": 0x59a14f, "stage3": 0xb07aa1,
    "stage4": 0x76b7b2, "stage5": 0xedc948, "stage6": 0x9c755f, "stage7": 0xff9da7,
    "taps": 0x1b1f5e, "sequencer": 0xe00000, "access": 0x5e2a84, "ring": 0xe7298a,
    "buffer": 0xc8c8c8, "clock buffer": 0x707070,
    "sram": 0xe6e6e6, "sram pins": 0x000000, "sram label": 0x909090,
    "halo": 0xffffff, "core_clk": 0x000000, "ring_clk": 0xff8c00, "spares": 0x00e000,
    "other pins": 0x606060,
    "die": 0x000000, "key": 0x000000,
}
shapes = defaultdict(pya.Region)
generator = pya.TextGenerator.default_generator()


def placed_box(master, location, orientation, box):
    width, height = (round(value * units) for value in sizes[master])
    transform = pya.Trans(orientations[orientation], False, 0, 0)
    outline = transform * pya.Box(0, 0, width, height)
    return pya.Trans(location[0] - outline.left, location[1] - outline.bottom) * transform * box


# cells and srams
for name, (master, location, orientation) in components.items():
    if name not in unit:
        continue
    width, height = (round(value * units) for value in sizes[master])
    box = placed_box(master, location, orientation, pya.Box(0, 0, width, height))
    if master in blocks:
        shapes["sram"].insert(box)
        edges = pya.Box()
        for left, bottom, right, upper in pin_boxes[master]:
            edges += pya.Box(round(left * units), round(bottom * units), round(right * units), round(upper * units))
        edge = placed_box(master, location, orientation, edges)
        band = 1200
        if edge.left == box.left:
            marker = pya.Box(box.left, edge.bottom, box.left + band, edge.top)
        elif edge.right == box.right:
            marker = pya.Box(box.right - band, edge.bottom, box.right, edge.top)
        elif edge.bottom == box.bottom:
            marker = pya.Box(edge.left, box.bottom, edge.right, box.bottom + band)
        else:
            marker = pya.Box(edge.left, box.top - band, edge.right, box.top)
        shapes["sram pins"].insert(marker)
        label = generator.text(re.search(r"\d+", unit[name]).group(), layout_dbu, 8.0)
        shapes["sram label"].insert(label.moved(box.center() - label.bbox().center()))
    elif name.startswith("spare_"):
        shapes["spares"].insert(box)
    elif buffer_pattern.match(name):
        shapes["clock buffer" if name.startswith("clkbuf_") else "buffer"].insert(box)
    elif tap_pattern.match(name):
        shapes["taps"].insert(box)
    else:
        shapes[unit[name] or "buffer"].insert(box)

# the gaps that fill cells leave are closed, so each unit reads as one area rather than as single cells
for name in list(shapes):
    if name not in ("sram", "sram pins", "sram label"):
        shapes[name] = shapes[name].sized(250).sized(-250)

# clock wires
# the nets from the leaf buffers to the registers are left out, because at this scale they cover the tap band
for net, root in tree_nets.items():
    if net in leaf_nets:
        continue
    for start, end in clock_routes[net]:
        end = (start[0] if end[0] == "*" else end[0], start[1] if end[1] == "*" else end[1])
        points = [pya.Point(int(start[0]), int(start[1])), pya.Point(int(end[0]), int(end[1]))]
        shapes[root].insert(pya.Path(points, 300, 150, 150))
        shapes["halo"].insert(pya.Path(points, 900, 450, 450))

# pins
# every pin is drawn as a tick outside the die edge that it lies on, because the pins themselves are far
# narrower than a pixel
buses = defaultdict(int)
for name, location in pins:
    buses[name.split("[")[0]] += 1
stages = buses["tap_valid"]
for name, location in pins:
    bus = name.split("[")[0]
    if bus.startswith("tap_"):
        group = "stage%d" % (int(name.split("[")[1].rstrip("]")) * stages // buses[bus])
    elif bus == "trig_out":
        group = "sequencer"
    elif bus.endswith("_clk"):
        group = bus
    elif bus.startswith("ring_"):
        group = "ring"
    else:
        group = "other pins"
    x, y = location
    length = 2500
    width = 150
    if y <= die.bottom + 500:
        tick = pya.Box(x - width, die.bottom - length, x + width, die.bottom)
    elif y >= die.top - 500:
        tick = pya.Box(x - width, die.top, x + width, die.top + length)
    elif x <= die.left + 500:
        tick = pya.Box(die.left - length, y - width, die.left, y + width)
    else:
        tick = pya.Box(die.right, y - width, die.right + length, y + width)
    shapes[group].insert(tick)

shapes["die"].insert(die)

# colour key
key = [
    ("stages", "stages 0 to 7"), ("taps", "tap registers"), ("sequencer", "sequencer"), ("access", "access engine"),
    ("ring", "ring node"), ("buffer", "repair buffers"), ("clock buffer", "clock buffers"),
    ("core_clk", "core clock tree"), ("ring_clk", "ring clock tree"), ("sram", "SRAM and its pin edge"),
    ("spares", "spare cells"),
]
corner = pya.Point(die.left, die.bottom - 9000)
for name, text in key:
    label = generator.text(text, layout_dbu, 3.2)
    swatch_width = 12000 if name == "stages" else 3000
    if corner.x + swatch_width + 1000 + label.bbox().width() > die.right:
        corner = pya.Point(die.left, corner.y - 5000)
    swatch = pya.Box(corner, corner + pya.Vector(swatch_width, 3000))
    if name == "stages":
        for stage in range(stages):
            left = swatch.left + stage * 1500
            shapes["stage%d" % stage].insert(pya.Box(left, swatch.bottom, left + 1250, swatch.top))
    elif name.endswith("_clk"):
        shapes[name].insert(pya.Box(swatch.left, swatch.center().y - 200, swatch.right, swatch.center().y + 200))
    elif name == "sram":
        shapes["sram"].insert(swatch)
        shapes["sram pins"].insert(pya.Box(swatch.left, swatch.bottom, swatch.left + 700, swatch.top))
    else:
        shapes[name].insert(swatch)
    shift = pya.Vector(swatch.right + 1000 - label.bbox().left, swatch.center().y - label.bbox().center().y)
    shapes["key"].insert(label.moved(shift))
    corner = pya.Point(swatch.right + 5000 + label.bbox().width(), corner.y)

# image
layout = pya.Layout()
layout.dbu = layout_dbu
top = layout.create_cell("trg")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "4")
view.show_layout(layout, False)
view.clear_layers()
for number, name in enumerate(colours, 1):
    top.shapes(layout.layer(number, 0)).insert(shapes[name])
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = colours[name]
    properties.frame_color = 0x000000 if name in ("sram", "die") else colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = top.bbox().enlarged(1500, 1500)
width = 1300
height = round(width * frame.height() / frame.width())
view.save_image_with_options(image, width, height, oversampling=2, target=frame.to_dtype(layout.dbu))
print("layout picture: %s, %d x %d" % (image, width, height))
