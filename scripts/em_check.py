#!/usr/bin/env python3
# Supply electromigration check
import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np
from die_frame import HEIGHT, LEFT, SIDE, WIDTH, Frame, png_with_text, text_pixels

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

parser = argparse.ArgumentParser(description="Hold the supply grid's segment currents to the LEF DC limits")
parser.add_argument("folder", type=Path, help="sign-off output folder with ir/ and layout/final.def")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--lef", type=Path, default=KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef")
parser.add_argument("--cell-lef", type=Path, nargs="*",
                    default=[KIT / "sg13g2_io/lef/sg13g2_io.lef", FLOW / "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"])
parser.add_argument("--def", dest="def_file", type=Path, help="default: FOLDER/layout/final.def")
parser.add_argument("--images", type=Path, help="folder for the maps; default: FOLDER/em")
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--derate", type=float, default=0.60)
parser.add_argument("--worst", type=int, default=20)
args = parser.parse_args()

# Scale factor
# signoff solves the grid at the workload run's power, averaged over its power window. In that window every
# line is locked and retransmitting, the PHY delivers a word in every phy_clk cycle, and the output takes a
# word in every out_clk cycle while a backlog drains, which is the peak that the targets define. The bench
# fails a run that misses any of these. DCCURRENTDENSITY AVERAGE is an average limit, so the solved currents
# are taken as peak and multiplied by 1.25.
scale = args.scale
derate = args.derate


def say(text):
    print(f"em_check: {text}", flush=True)


def fail(text):
    say(f"FAILED, {text}")
    sys.exit(1)


# Read the technology LEF
# Layer order gives the cut between two routing layers. Fixed vias give their cut counts.
def read_tech(path):
    layers, order, vias = {}, [], {}
    block = name = via_layer = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if block is None:
            block = words[0].upper()
            name = words[1] if block in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO") else block
            if block == "LAYER":
                layers[name] = {"type": None, "limit": None}
                order.append(name)
            elif block == "VIA":
                vias[name] = defaultdict(int)
            elif words[-1] == ";":
                block = None
            continue
        if words == ["END", name]:
            block = None
        elif block == "LAYER" and words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif block == "LAYER" and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            layers[name]["limit"] = float(words[2])
        elif block == "VIA" and words[0] == "LAYER":
            via_layer = words[1]
        elif block == "VIA" and words[0] == "RECT":
            vias[name][via_layer] += 1
    routing = [layer for layer in order if layers[layer]["type"] == "ROUTING"]
    cut_between = {}
    for lower, upper in zip(routing, routing[1:]):
        between = order[order.index(lower) + 1:order.index(upper)]
        cuts = [layer for layer in between if layers[layer]["type"] == "CUT"]
        if cuts:
            cut_between[(lower, upper)] = cut_between[(upper, lower)] = cuts[0]
    return layers, cut_between, vias


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            say(f"no cell LEF {path}, its pads are not drawn")
            continue
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Read the layout's supply wiring from the DEF
# Each special wire becomes a rectangle, and each via a cut array with its count of cuts and its two landings.
def read_def(path, nets, tech_vias, layers):
    units = 1000.0
    die = None
    vias = {}
    components = {}
    wires = {net: defaultdict(list) for net in nets}
    placed = {net: defaultdict(list) for net in nets}
    pads = {net: [] for net in nets}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        text, statement = statement, []
        if section == "VIAS":
            vias[text[1]] = via_from_rule(text, units)
        elif section == "COMPONENTS":
            if "PLACED" in text or "FIXED" in text:
                at = text.index("PLACED") if "PLACED" in text else text.index("FIXED")
                components[text[1]] = (text[2], float(text[at + 2]) / units, float(text[at + 3]) / units)
        elif section == "SPECIALNETS" and text[1] in wires:
            read_special(text, units, wires[text[1]], placed[text[1]], pads[text[1]], vias, tech_vias, layers)
    return units, die, components, wires, placed, pads


def via_from_rule(text, units):
    fields = {}
    key = None
    for word in text[2:-1]:
        if word == "+":
            key = None
        elif key is None:
            key = word
            fields[key] = []
        else:
            fields[key].append(word)
    if "CUTSIZE" in fields:
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        cut_x, cut_y = (float(value) / units for value in fields["CUTSIZE"])
        space_x, space_y = (float(value) / units for value in fields["CUTSPACING"])
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom_x, bottom_y, top_x, top_y = (float(value) / units for value in fields.get("ENCLOSURE", ["0"] * 4))
        return {"cut": fields["LAYERS"][1], "cuts": rows * columns, "box": (-width / 2, -height / 2, width / 2, height / 2),
                "landings": [(fields["LAYERS"][0], (-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x,
                                                    height / 2 + bottom_y)),
                             (fields["LAYERS"][2], (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x,
                                                    height / 2 + top_y))]}
    cuts = defaultdict(list)
    words = text[2:-1]
    for i, word in enumerate(words):
        if word == "RECT":
            numbers = [float(value) / units for value in words[i + 2:i + 12] if re.fullmatch(r"-?\d+", value)][:4]
            cuts[words[i + 1]].append(numbers)
    return {"rects": cuts}


def read_special(text, units, wires, placed, pads, vias, tech_vias, layers):
    # Connections named in the net's header, such as ( IO_BOND_u_pad_vdd_0 pad )
    for i, word in enumerate(text):
        if word == "(" and i + 3 < len(text) and text[i + 3] == ")" and text[i + 2] == "pad":
            pads.append(text[i + 1])
    i = 0
    while i < len(text):
        if text[i] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 2 < len(text):
            layer = text[i + 1]
            width = float(text[i + 2]) / units
            i += 3
            points = []
            via = None
            while i < len(text) and text[i] not in ("NEW", ";") and not (text[i] == "+" and text[i + 1] in (
                    "ROUTED", "FIXED", "COVER", "SHIELD", "USE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN")):
                if text[i] == "(":
                    x = points[-1][0] if text[i + 1] == "*" else float(text[i + 1]) / units
                    y = points[-1][1] if text[i + 2] == "*" else float(text[i + 2]) / units
                    points.append((x, y))
                    i += 3 if text[i + 3] == ")" else 4
                elif text[i] == "+":
                    i += 2
                elif text[i] in vias or text[i] in tech_vias:
                    via = text[i]
                i += 1
            half = width / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                wires[layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            if via and points:
                x, y = points[-1]
                for cut, box, count in via_cuts(via, vias, tech_vias, layers):
                    placed[cut].append((x + box[0], y + box[1], x + box[2], y + box[3], count))
                for landing, box in vias.get(via, {}).get("landings", []):
                    wires[landing].append((x + box[0], y + box[1], x + box[2], y + box[3]))
        else:
            i += 1


def via_cuts(name, vias, tech_vias, layers):
    if name in vias and "cut" in vias[name]:
        return [(vias[name]["cut"], vias[name]["box"], vias[name]["cuts"])]
    found = []
    rects = vias[name]["rects"] if name in vias else {}
    for layer, boxes in rects.items():
        if layers.get(layer, {}).get("type") == "CUT":
            found.append((layer, (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                                  max(b[3] for b in boxes)), len(boxes)))
    if name in tech_vias:
        for layer, count in tech_vias[name].items():
            if layers.get(layer, {}).get("type") == "CUT":
                found.append((layer, (-0.5, -0.5, 0.5, 0.5), count))
    return found


# Bucket rectangles for lookup by point
class Boxes:
    step = 20.0

    def __init__(self, boxes):
        self.boxes = boxes
        self.buckets = defaultdict(list)
        for index, box in enumerate(boxes):
            for bx in range(int(box[0] // self.step), int(box[2] // self.step) + 1):
                for by in range(int(box[1] // self.step), int(box[3] // self.step) + 1):
                    self.buckets[(bx, by)].append(index)

    def contains(self, index, x, y, margin=0.001):
        box = self.boxes[index]
        return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin

    def holding(self, x, y, margin=0.0):
        return [i for i in self.buckets.get((int(x // self.step), int(y // self.step)), ())
                if self.boxes[i][0] - margin <= x <= self.boxes[i][2] + margin
                and self.boxes[i][1] - margin <= y <= self.boxes[i][3] + margin]


def read_currents(path):
    with open(path) as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader)]
        if header[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                          "Node1 Y location", "Current"]:
            fail(f"{path} has an unknown header {header}")
        return [(row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6])))
                for row in reader if row]


def read_voltages(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        fail(f"{path} holds no voltages")
    return (np.array([float(row["X location"]) for row in rows]), np.array([float(row["Y location"]) for row in rows]),
            np.array([float(row["Voltage"]) for row in rows]), [row.get("Instance", "") for row in rows])


# Judge one net's segments
# A wire segment takes the width of the widest supply shape that holds it, across its run. Segments in no
# supply shape lie in cell, macro or pad pins, whose metal the grid does not own.
def judge(rows, layers, cut_between, wires, placed):
    wire_index = {layer: Boxes(boxes) for layer, boxes in wires.items()}
    via_index = {layer: Boxes(boxes) for layer, boxes in placed.items()}
    results = []
    off_grid = defaultdict(lambda: [0, 0.0])
    single = defaultdict(int)
    via_rows = defaultdict(list)
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 == layer1:
            limit = layers.get(layer0, {}).get("limit")
            boxes = wire_index.get(layer0)
            found = boxes.holding((x0 + x1) / 2, (y0 + y1) / 2, 0.001) if boxes else []
            found = [i for i in found if boxes.contains(i, x0, y0) and boxes.contains(i, x1, y1)] or found
            if not found or limit is None:
                off_grid[layer0][0] += 1
                off_grid[layer0][1] = max(off_grid[layer0][1], current)
                continue
            if y0 == y1 and x0 != x1:
                width = max(boxes.boxes[i][3] - boxes.boxes[i][1] for i in found)
            elif x0 == x1 and y0 != y1:
                width = max(boxes.boxes[i][2] - boxes.boxes[i][0] for i in found)
            else:
                width = max(min(boxes.boxes[i][2] - boxes.boxes[i][0], boxes.boxes[i][3] - boxes.boxes[i][1])
                            for i in found)
            density = 1e3 * current * scale / width
            results.append([layer0, x0, y0, x1, y1, current, width, density, density / (limit * derate)])
        else:
            cut = cut_between.get((layer0, layer1))
            limit = layers.get(cut, {}).get("limit") if cut else None
            if limit is None:
                off_grid[cut or f"{layer0}-{layer1}"][0] += 1
                continue
            boxes = via_index.get(cut)
            found = (boxes.holding(x0, y0, 0.5) or boxes.holding(x1, y1, 0.5)) if boxes else []
            if found:
                via_rows[(cut, found[0])].append(len(results))
            else:
                single[cut] += 1
            results.append([cut, x0, y0, x1, y1, current, 1.0, 1e3 * current * scale, 1e3 * current * scale / (limit * derate)])

    # Share each via's cuts among the solver's connections through it
    # The solver joins a small via by one connection with all its cuts, a long array by one a cut.
    # A connection that lies in no via array of the layout is held as a single cut.
    for (cut, index), members in via_rows.items():
        cuts = max(1.0, via_index[cut].boxes[index][4] / len(members))
        for member in members:
            entry = results[member]
            entry[6] = cuts
            entry[7] /= cuts
            entry[8] /= cuts
    return results, off_grid, single


# Write a PNG file
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
    with open(path, "wb") as stream:
        stream.write(png_with_text(data, "Comment", "Generated by scripts/em_check.py"))


# Colour scale from dark blue through green to yellow
ANCHORS = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)
OVER = np.array([230, 20, 20], dtype=np.uint8)
BLACK = (0, 0, 0)


def colours(values):
    position = np.clip(values, 0.0, 1.0) * (len(ANCHORS) - 1)
    low = np.minimum(position.astype(int), len(ANCHORS) - 2)
    fraction = (position - low)[..., None]
    return (ANCHORS[low] * (1 - fraction) + ANCHORS[low + 1] * fraction).astype(np.uint8)


def paint(image, pixels, colour):
    if not pixels:
        return
    columns, rows = np.array(pixels).T
    keep = (rows >= 0) & (rows < image.shape[0]) & (columns >= 0) & (columns < image.shape[1])
    image[rows[keep], columns[keep]] = colour


def draw_text(image, text, x, y, height=14, colour=BLACK):
    paint(image, text_pixels(text, x, y, height), colour)


def draw_box(image, left, top, right, bottom, colour):
    image[max(top, 0):bottom + 1, max(left, 0):right + 1] = colour


def outline(image, left, top, right, bottom, colour):
    draw_box(image, left, top, right, top, colour)
    draw_box(image, left, bottom, right, bottom, colour)
    draw_box(image, left, top, left, bottom, colour)
    draw_box(image, right, top, right, bottom, colour)


# Map in the layout picture's frame
# The die box, the scale bar and the picture's size are those of flow/layout_image.py, so that a map
# lays over the layout picture pixel for pixel. Title, legend, colour bar and caption stay in the margins.
class Map:
    def __init__(self, die, title):
        self.die = die
        self.frame = Frame(die)
        self.per_pixel = self.frame.per_pixel
        self.box = self.frame.die_box()
        self.values = np.full((HEIGHT, WIDTH), np.nan)
        self.title = title

    def fill(self, x0, y0, x1, y1, value):
        box_left, box_top, box_right, box_bottom = self.box
        left, bottom = self.frame.pixel(x0, y0)
        right, top = self.frame.pixel(x1, y1)
        left, right = max(box_left, min(left, right)), min(box_right, max(left, right))
        top, bottom = max(box_top, min(top, bottom)), min(box_bottom, max(top, bottom))
        block = self.values[top:bottom + 1, left:right + 1]
        np.fmax(block, value, out=block)

    def save(self, path, top_value, legend, ticks, pads, marks, over_limit=False):
        image = np.full((HEIGHT, WIDTH, 3), 255, dtype=np.uint8)
        left, top, right, bottom = self.box
        values = self.values[top:bottom + 1, left:right + 1]
        plot = np.full(values.shape + (3,), 235, dtype=np.uint8)
        known = ~np.isnan(values)
        plot[known] = colours(values[known] / top_value)
        if over_limit:
            plot[known & (values > top_value)] = OVER
        image[top:bottom + 1, left:right + 1] = plot
        outline(image, left, top, right, bottom, BLACK)
        for pad_left, pad_bottom, pad_right, pad_top, name in pads:
            x0, y0 = self.frame.pixel(pad_left, pad_bottom)
            x1, y1 = self.frame.pixel(pad_right, pad_top)
            outline(image, x0, y1, x1, y0, BLACK)
        for x, y in marks:
            px, py = self.frame.pixel(x, y)
            draw_box(image, px - 8, py - 1, px + 8, py + 1, (255, 0, 255))
            draw_box(image, px - 1, py - 8, px + 1, py + 8, (255, 0, 255))
        draw_text(image, self.title, LEFT, 20, 16)
        draw_text(image, legend, LEFT, 50, 12)
        _, bar = self.frame.scale_bar()
        paint(image, bar, BLACK)
        draw_text(image, f"DIE {self.die[2] - self.die[0]:.0f} X {self.die[3] - self.die[1]:.0f} UM, "
                         f"{self.per_pixel:.2f} UM A PIXEL, SUPPLY PADS OUTLINED", LEFT, bottom + 64, 12)

        # Colour bar in the right margin, as tall as the die box
        bar_left = LEFT + SIDE + 40
        rows = bottom - top + 1
        scale = np.linspace(1.0, 0.0, rows)[:, None].repeat(30, axis=1)
        image[top:bottom + 1, bar_left:bar_left + 30] = colours(scale)
        outline(image, bar_left - 1, top - 1, bar_left + 30, bottom + 1, BLACK)
        for tick in ticks:
            y = top + int((1 - tick / top_value) * (rows - 1))
            draw_box(image, bar_left + 30, y, bar_left + 38, y, BLACK)
            draw_text(image, f"{tick:g}", bar_left + 44, y - 6, 12)
        write_png(path, image)


def tick_step(top):
    step = 10 ** math.floor(math.log10(top / 5))
    for multiple in (1, 2, 5, 10):
        if top / (step * multiple) <= 6:
            return step * multiple


def ticks_for(top):
    step = tick_step(top)
    return [step * i for i in range(int(top / step + 1e-9) + 1)]


def round_up(value):
    step = tick_step(value)
    return math.ceil(value / step - 1e-9) * step


# Read the inputs
folder = args.folder
def_file = args.def_file or folder / "layout/final.def"
images = args.images or folder / "em"
for path in [args.lef, def_file] + [folder / f"ir/{net}.{kind}.csv" for net in args.nets for kind in ("current", "voltage")]:
    if not path.is_file():
        fail(f"no file {path}")
say(f"technology LEF {args.lef}")
layers, cut_between, tech_vias = read_tech(args.lef)
limits = ", ".join(f"{name} {layer['limit']:g}" for name, layer in layers.items() if layer["limit"] is not None)
say(f"DC limits (mA per um or per cut): {limits}")
say(f"judging at {scale:g} times the solved currents against {100 * derate:.0f}% of the limits")
say(f"reading {def_file}")
units, die, components, wires, placed, pad_names = read_def(def_file, args.nets, tech_vias, layers)
sizes = read_sizes(args.cell_lef)
report_file = folder / "report.json"
if report_file.is_file():
    report = json.load(open(report_file))
    figures = report.get("figures", {})
    say(f"sign-off run {report.get('name')}, verdict {report.get('verdict')}, "
        f"power {figures.get('power_mw', float('nan')):.2f} mW, worst drop {figures.get('ir_drop_mv', float('nan')):.2f} mV")
images.mkdir(parents=True, exist_ok=True)

# Read each rail's voltage from the solver's log
rails = {}
for net in args.nets:
    log = folder / f"ir/{net}.log"
    found = re.search(r"Supply voltage\s*:\s*(\S+) V", log.read_text()) if log.is_file() else None
    if not found:
        fail(f"no supply voltage in {log}")
    rails[net] = float(found.group(1))
say("rails at " + ", ".join(f"{net} {volts:g} V" for net, volts in rails.items()))

summary = []
offenders = []
for net in args.nets:
    say(f"{net}: {sum(len(boxes) for boxes in wires[net].values())} wire shapes and "
        f"{sum(len(boxes) for boxes in placed[net].values())} via arrays in the layout")
    if not wires[net]:
        fail(f"{net} has no special wiring in {def_file}")
    rows = read_currents(folder / f"ir/{net}.current.csv")
    say(f"{net}: {len(rows)} segments in ir/{net}.current.csv, judging them")
    results, off_grid, single = judge(rows, layers, cut_between, wires[net], placed[net])
    if not results:
        fail(f"no segment of {net} lies on its grid")
    for layer, (count, largest) in sorted(off_grid.items()):
        say(f"{net}: {count} segments on {layer} lie outside the grid's wires, in cell, macro or pad pins, "
            f"and are not judged (largest {1e3 * largest:.3g} mA)")
    for layer, count in sorted(single.items()):
        say(f"{net}: {count} {layer} connections lie in no via array of the layout and are held as single cuts")

    # Worst segment on each layer
    by_layer = defaultdict(list)
    for entry in results:
        by_layer[entry[0]].append(entry)
    for layer, entries in by_layer.items():
        worst = max(entries, key=lambda entry: entry[8])
        unit = "mA/cut" if layers[layer]["type"] == "CUT" else "mA/um"
        summary.append((net, layer, len(entries), worst, unit, layers[layer]["limit"] * derate,
                        sum(entry[8] > 1.0 for entry in entries)))
    offenders += [(net, entry) for entry in results if entry[8] > 1.0]

    # Voltages against the rail that the solver held at the pads
    x, y, volts, names = read_voltages(folder / f"ir/{net}.voltage.csv")
    drop = np.abs(volts - rails[net])
    worst = int(np.argmax(drop))
    summary.append((net, "drop", len(volts), (names[worst].replace("\\", ""), x[worst], y[worst], drop[worst]), "V",
                    max(rails.values()), 0))

    # IR drop map
    drop_map = Map(die, f"{net} STATIC IR DROP AT {scale:g} X PEAK POWER")
    step = 4 * drop_map.per_pixel
    for px, py, value in zip(x, y, drop * scale * 1e3):
        drop_map.fill(px - step / 2, py - step / 2, px + step / 2, py + step / 2, value)
    top = round_up(max(float(drop.max()) * scale * 1e3, 1e-3))
    pad_boxes = []
    for name in pad_names[net]:
        if name in components and components[name][0] in sizes:
            master, px, py = components[name]
            width, height = sizes[master]
            pad_boxes.append((px, py, px + width, py + height, name))
    drop_map.save(images / f"{net}.ir.png", top, "DROP IN MILLIVOLTS", ticks_for(top), pad_boxes,
                  [(x[worst], y[worst])])
    say(f"{net}: wrote {images / f'{net}.ir.png'}")

    # Electromigration map
    em_map = Map(die, f"{net} EM UTILISATION AT {scale:g} X PEAK POWER")
    for entry in results:
        layer, x0, y0, x1, y1, current, width, density, use = entry
        half = width / 2 if layers[layer]["type"] == "ROUTING" else 0.5
        em_map.fill(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, 100 * use)
    worst_entry = max(results, key=lambda entry: entry[8])
    top = min(100.0, round_up(max(100 * worst_entry[8], 1.0)))
    em_map.save(images / f"{net}.em.png", top, f"PERCENT OF {100 * derate:.0f}% OF THE LEF DC LIMIT, RED WHERE OVER",
                ticks_for(top), pad_boxes, [(worst_entry[1], worst_entry[2])], over_limit=True)
    say(f"{net}: wrote {images / f'{net}.em.png'}")

# Report per layer
print()
print(f"{'net':<5} {'layer':<10} {'judged':>8} {'worst':>9} {'limit':>7} {'unit':<7} {'use':>7} {'over':>5}  where")
for net, layer, count, worst, unit, limit, over in summary:
    if layer == "drop":
        name, px, py, value = worst
        print(f"{net:<5} {'IR drop':<10} {count:>8} {1e3 * value:>9.2f} {'':>7} {'mV':<7} "
              f"{100 * value / limit:>6.2f}% {'':>5}  {name} ({px:.1f}, {py:.1f}), "
              f"{1e3 * value * scale:.2f} mV or {100 * value * scale / limit:.2f}% at {scale:g} x peak")
        continue
    print(f"{net:<5} {layer:<10} {count:>8} {worst[7]:>9.4f} {limit:>7.3f} {unit:<7} {100 * worst[8]:>6.1f}% "
          f"{over:>5}  ({worst[1]:.2f}, {worst[2]:.2f}) to ({worst[3]:.2f}, {worst[4]:.2f}), "
          f"{'width' if unit == 'mA/um' else 'cuts'} {worst[6]:.3g}")
print()

if offenders:
    offenders.sort(key=lambda pair: -pair[1][8])
    say(f"{len(offenders)} segments over {100 * derate:.0f}% of the LEF limit at {scale:g} times peak, worst first:")
    for net, (layer, x0, y0, x1, y1, current, width, density, use) in offenders[:args.worst]:
        amount = f"width {width:g} um" if layers[layer]["type"] == "ROUTING" else f"{width:g} cuts"
        print(f"  {net} {layer} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}): {1e3 * current:.3f} mA solved, "
              f"{amount}, {density:.3f} of {layers[layer]['limit'] * derate:.3f}, {100 * use:.0f}%")
    say("FAILED")
    sys.exit(1)
say(f"PASSED, every judged grid wire and via is within {100 * derate:.0f}% of its LEF limit at {scale:g} times peak")
