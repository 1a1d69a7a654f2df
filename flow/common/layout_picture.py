# Usage: openroad -python flow/common/layout_picture.py DB.odb OUT.png top|partition|markers [--drc 5_route_drc.rpt] [--title TEXT]

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap

PARTITION_MASTER = "eq_port"

# Units by instance name prefix, first match wins
TOP_UNITS = [
    ("sequencer", "u_spine.u_seq.", "#e69f00"),
    ("sums", "u_spine.u_sum.", "#56b4e9"),
    ("solve", "u_spine.u_solve.", "#009e73"),
    ("compensation", "u_spine.u_comp.", "#d55e00"),
    ("AHB-Lite slave", "u_spine.u_ahb.", "#cc79a7"),
    ("metadata and resets", "u_spine.", "#b8a800"),
]
PARTITION_UNITS = [
    ("intake", "u_intake.", "#e69f00"),
    ("buffer", "u_buffer.", "#56b4e9"),
    ("pair", "u_pair.", "#009e73"),
    ("mac", "u_mac.", "#d55e00"),
    ("clock", "u_product_gate.", "#000000"),
]
CLOCK_COLOUR = "#000000"
PARTITION_IO_COLOUR = "#8c564b"
UNATTRIBUTED_COLOUR = "#b0b0b0"
PARTITION_COLOUR = "#f3f3f3"
MACRO_COLOUR = "#d0d0d0"
KEEPOUT_COLOUR = "#f4d6d6"
ZOOM_SIZE = 12.0
WIRE_COLOUR = "#9fb7d0"

TOP_PINS = [
    ("receive stream", r"rx\d_", "#0072b2"),
    ("IDFT output", r"idft_", "#d55e00"),
    ("clock", r"(clk|hclk)$", "#000000"),
    ("reset and test", r"(rst_n|hresetn|scan_|test_mode)", "#999999"),
    ("AHB-Lite", r"h", "#cc79a7"),
]
PARTITION_PINS = [
    ("receive stream", r"rx_", "#0072b2"),
    ("spine term", r"sp_(m|g)_", "#d55e00"),
    ("spine control and status", r"sp_", "#009e73"),
    ("clock, reset and test", r"", "#999999"),
]

MARKER_COLOURS = ["#e41a1c", "#377eb8", "#4daf4a", "#984ea3", "#ff7f00", "#a65628", "#f781bf",
                  "#17becf"]

PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

# Bitmap font of the view at font size 2, in pixels
CHAR_WIDTH = 11
LINE_HEIGHT = 22
MARGIN = 10


class Scene:
    def __init__(self):
        self.layers = {}
        self.texts = []

    def layer(self, name, fill=None, frame=None, width=1):
        self.layers.setdefault(name, {"fill": fill, "frame": frame or fill, "width": width,
                                      "boxes": [], "edges": []})
        return self.layers[name]

    def box(self, name, box):
        self.layers[name]["boxes"].append([round(value, 4) for value in box])

    def edge(self, name, x0, y0, x1, y1):
        self.layers[name]["edges"].append([round(value, 4) for value in (x0, y0, x1, y1)])

    def text(self, x, y, string, halign=0, valign=1):
        self.texts.append([round(x, 4), round(y, 4), string, halign, valign])


def microns(block, rect):
    scale = block.getDbUnitsPerMicron()
    return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]),
            min(box[2], window[2]), min(box[3], window[3]))


# Design reading

def read_block(path):
    import odb

    if not os.path.isfile(path):
        sys.exit(f"layout_picture: no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"layout_picture: {path} holds no block")
    return chip.getBlock()


def logic_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or kind in PHYSICAL_TYPES or not kind.startswith("CORE"):
            continue
        cells.append(inst)
    return cells


def clock_cells(cells):
    clock = set()
    for inst in cells:
        types = {iterm.getNet().getSigType() for iterm in inst.getITerms()
                 if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")}
        if "CLOCK" in types and "SIGNAL" not in types:
            clock.add(inst.getId())
    return clock


def signal_links(block):
    fanin = collections.defaultdict(list)
    fanout = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        drivers = []
        sinks = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                drivers.append(iterm.getInst().getId())
            elif iterm.isInputSignal():
                sinks.append(iterm.getInst().getId())
        for driver in drivers:
            fanout[driver].extend(sinks)
        for sink in sinks:
            fanin[sink].extend(drivers)
    return fanin, fanout


def spread(unit, candidates, links):
    # Breadth first from every attributed cell, so a cell takes the majority unit of the nearest
    # attributed cells it is linked to; ties go to the unit met first. Clock gates pass on no unit.
    frontier = [cell for cell, label in unit.items() if label != "clock"]
    reached = 0
    while frontier:
        votes = {}
        for cell in frontier:
            for neighbour in links.get(cell, ()):
                if neighbour in candidates and neighbour not in unit:
                    votes.setdefault(neighbour, collections.Counter())[unit[cell]] += 1
        for cell, count in votes.items():
            unit[cell] = count.most_common(1)[0][0]
        reached += len(votes)
        frontier = list(votes)
    return reached


def attribute_units(block, cells, units, partitions):
    clock = clock_cells(cells)
    unit = {}
    for inst in cells:
        if inst.getId() in clock:
            unit[inst.getId()] = "clock"
            continue
        name = inst.getName()
        for label, prefix, _ in units:
            if name.startswith(prefix):
                unit[inst.getId()] = label
                break
    named = len(unit) - len(clock)

    candidates = {inst.getId() for inst in cells}
    fanin, fanout = signal_links(block)
    backward = spread(unit, candidates, fanin)
    forward = spread(unit, candidates, fanout)

    # What is left only joins partitions to pins, such as the receive stream buffers
    boundary = {inst.getId(): "partition I/O" for inst, _ in partitions}
    both = collections.defaultdict(list)
    for links in (fanin, fanout):
        for cell, neighbours in links.items():
            both[cell].extend(neighbours)
    spread(boundary, candidates - set(unit), both)
    joined = 0
    for cell, label in boundary.items():
        if cell in candidates:
            unit[cell] = label
            joined += 1
    print(f"layout_picture: {len(cells)} logic cells: {named} by name, {len(clock)} clock, "
          f"{backward} by the registers they reach, {forward} by their drivers, "
          f"{joined} between partitions and pins, {len(cells) - len(unit)} unattributed")
    return unit


def blocks_of(block):
    partitions = []
    macros = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        entry = (inst, microns(block, inst.getBBox()))
        if inst.getMaster().getName() == PARTITION_MASTER:
            partitions.append(entry)
        else:
            macros.append(entry)
    return partitions, macros


def keepouts(block):
    boxes = [microns(block, blockage.getBBox()) for blockage in block.getBlockages()]
    for obstruction in block.getObstructions():
        box = microns(block, obstruction.getBBox())
        if box not in boxes:
            boxes.append(box)
    return boxes


def macro_label(name):
    match = re.search(r"(\w+)\.u_macro$", name.replace("\\", ""))
    label = match.group(1) if match else name
    side = re.search(r"gen_side\[(\d+)\]\.gen_bank\[(\d+)\]", name.replace("\\", ""))
    estimate = re.search(r"gen_est\[(\d+)\]", name.replace("\\", ""))
    if side:
        return f"bin {side.group(1)}.{side.group(2)}"
    if estimate:
        return f"est {estimate.group(1)}"
    return label


def wires_in(block, window, names):
    import odb

    found = collections.defaultdict(list)
    for name in sorted(names):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                if segment.shape.isVia() or segment.layer is None:
                    continue
                box = microns(block, segment.shape)
                if overlaps(box, window):
                    found[segment.layer.getName()].append(box)
    return found


# Route report

def read_markers(path):
    markers = []
    kind = None
    nets = []
    pattern = re.compile(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) "
                         r"on Layer (\S+)$")
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("violation type: "):
                kind = line[len("violation type: "):].strip()
                continue
            if line.strip().startswith("srcs:"):
                nets = [source[4:] for source in line.split()[1:] if source.startswith("net:")]
                continue
            match = pattern.match(line)
            if match is None or kind is None:
                sys.exit(f"layout_picture: {path}:{number}: cannot read '{line.strip()}'")
            box = tuple(float(value) for value in match.groups()[:4])
            markers.append((kind, match.group(5), box, nets))
            kind = None
            nets = []
    if kind is not None:
        sys.exit(f"layout_picture: {path} ends inside a marker of type {kind}")
    return markers


def densest_window(markers, size):
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for _, _, box, _ in markers]
    best = max(centres, key=lambda centre: sum(
        1 for x, y in centres if abs(x - centre[0]) <= size / 2 and abs(y - centre[1]) <= size / 2))
    inside = [(x, y) for x, y in centres
              if abs(x - best[0]) <= size / 2 and abs(y - best[1]) <= size / 2]
    x = sum(point[0] for point in inside) / len(inside)
    y = sum(point[1] for point in inside) / len(inside)
    return (x - size / 2, y - size / 2, x + size / 2, y + size / 2)


# Picture parts

class Legend:
    # Swatches in columns under the die, then lines of notes, all sized in pixels
    def __init__(self, entries, notes, room):
        self.entries = entries
        for columns in range(len(entries), 0, -1):
            rows = (len(entries) + columns - 1) // columns
            widths = [(max(len(string) for _, string in entries[start:start + rows]) + 4)
                      * CHAR_WIDTH for start in range(0, len(entries), rows)]
            if sum(widths) <= room or columns == 1:
                break
        self.column_rows = rows if entries else 0
        self.widths = widths if entries else []
        self.notes = [line for note in notes
                      for line in textwrap.wrap(note, int(room // CHAR_WIDTH))]
        self.rows = self.column_rows + len(self.notes)

    def draw(self, scene, left, top, scale):
        swatch = 12 * scale
        for index, (colour, string) in enumerate(self.entries):
            column = index // self.column_rows
            x = left + sum(self.widths[:column]) * scale
            y = top - (index % self.column_rows + 0.5) * LINE_HEIGHT * scale
            name = "legend " + colour
            scene.layer(name, fill=colour, frame="#404040")
            scene.box(name, (x, y - swatch / 2, x + swatch, y + swatch / 2))
            scene.text(x + swatch + 6 * scale, y, string)
        y = top - self.column_rows * LINE_HEIGHT * scale
        for line in self.notes:
            scene.text(left, y - 0.5 * LINE_HEIGHT * scale, line)
            y -= LINE_HEIGHT * scale


def scale_of(extent, width_px):
    return (extent[2] - extent[0]) / (width_px - 2 * MARGIN)


def frame(extent, width_px, legend_rows):
    # Window in microns: the extent with margins, one title line above and the legend below
    scale = scale_of(extent, width_px)
    window = [extent[0] - MARGIN * scale,
              extent[1] - (MARGIN + (legend_rows + 0.5) * LINE_HEIGHT) * scale,
              extent[2] + MARGIN * scale,
              extent[3] + (MARGIN + 1.5 * LINE_HEIGHT) * scale]
    return window, scale


def draw_pins(scene, block, die, groups, depth):
    counts = collections.Counter()
    for label, _, colour in groups:
        scene.layer("pins " + label, fill=colour)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        label = next((group[0] for group in groups if re.match(group[1], name)), None)
        if label is None:
            sys.exit(f"layout_picture: pin {name} is in no pin group")
        counts[label] += 1
        x0, y0, x1, y1 = microns(block, bterm.getBBox())
        distance = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1],
                    "north": die[3] - y1}
        side = min(distance, key=distance.get)
        half = max((x1 - x0) if side in ("south", "north") else (y1 - y0), 0.3) / 2
        centre_x = (x0 + x1) / 2
        centre_y = (y0 + y1) / 2
        if side == "west":
            mark = (die[0] - depth, centre_y - half, die[0], centre_y + half)
        elif side == "east":
            mark = (die[2], centre_y - half, die[2] + depth, centre_y + half)
        elif side == "south":
            mark = (centre_x - half, die[1] - depth, centre_x + half, die[1])
        else:
            mark = (centre_x - half, die[3], centre_x + half, die[3] + depth)
        scene.box("pins " + label, mark)
    return counts


def unit_picture(block, kind, title):
    units = TOP_UNITS if kind == "top" else PARTITION_UNITS
    pins = TOP_PINS if kind == "top" else PARTITION_PINS
    width_px = 1200 if kind == "top" else 900
    die = microns(block, block.getDieArea())
    cells = logic_cells(block)
    partitions, macros = blocks_of(block)
    unit = attribute_units(block, cells, units, partitions)
    blocked = keepouts(block)

    colours = {label: colour for label, _, colour in units}
    colours.setdefault("clock", CLOCK_COLOUR)
    colours["partition I/O"] = PARTITION_IO_COLOUR
    colours["unattributed"] = UNATTRIBUTED_COLOUR
    order = [label for label, _, _ in units if label != "clock"]
    order += ["clock", "partition I/O", "unattributed"]
    counts = collections.Counter(unit.get(inst.getId(), "unattributed") for inst in cells)
    order = [label for label in order if counts[label]]

    scene = Scene()
    scene.layer("die", fill="#ffffff", frame="#000000")
    scene.box("die", die)

    scene.layer("partition", fill=PARTITION_COLOUR, frame="#404040", width=2)
    for inst, box in partitions:
        scene.box("partition", box)

    scene.layer("keep-out", fill=KEEPOUT_COLOUR, frame="#c00000")
    for box in blocked:
        scene.box("keep-out", box)

    for label in order:
        scene.layer("unit " + label, fill=colours[label])
    for inst in cells:
        scene.box("unit " + unit.get(inst.getId(), "unattributed"), microns(block, inst.getBBox()))

    scene.layer("macro", fill=MACRO_COLOUR, frame="#303030", width=2)
    for inst, box in macros:
        scene.box("macro", box)

    pin_counts = draw_pins(scene, block, die, pins, 3.0)

    entries = []
    for label in order:
        prefix = next((prefix for name, prefix, _ in units if name == label), None)
        short = f" ({prefix.rstrip('.').split('.')[-1]})" if prefix and label != "clock" else ""
        entries.append((colours[label], f"{label}{short} {counts[label]}"))
    entries.append((MACRO_COLOUR, "SRAM, bin side.bank or est" if kind == "partition"
                    else "filter table SRAM"))
    if partitions:
        entries.append((PARTITION_COLOUR, "partition abstract"))
    # The M7 keep-outs along the partitions' side edges (edge_keepout.tcl) are under 1 um wide.
    edges = [box for box in blocked if box[2] - box[0] < 1.0]
    if blocked:
        label = ("notch keep-out" if len(blocked) - len(edges) == 1
                 else "keep-outs: notch, table pin band")
        if edges:
            label += ", M7 at partition edges"
        entries.append((KEEPOUT_COLOUR, label))
    for label, _, colour in pins:
        entries.append((colour, f"{label} pins {pin_counts[label]}"))
    if kind == "top":
        flow = ("Data flow: receive pins (west and east), u_port0..3, sums, solve, compensation "
                "with the filter table, IDFT pins (south).")
    else:
        flow = ("Data flow: receive pins (west), intake, buffer SRAMs, pair, mac, spine pins "
                "(east).")
    rule = ("Cells are coloured by instance name. Unnamed cells take the unit of the nearest "
            "registers that they feed, else of their nearest drivers. Clock cells have only "
            "clock nets.")
    if counts["partition I/O"]:
        rule += " Partition I/O cells only join partitions to pins."
    notes = [rule + " Fill, tap and endcap cells are not drawn.", flow]
    extent = (die[0] - 3.0, die[1] - 3.0, die[2] + 3.0, die[3] + 3.0)
    legend = Legend(entries, notes, width_px - 2 * MARGIN - 3.0 / scale_of(extent, width_px))
    window, scale = frame(extent, width_px, legend.rows)

    for inst, box in macros:
        label = macro_label(inst.getName())
        if kind == "top":
            label = label.replace("u_", "")
        scene.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, label, 1)
    for inst, box in partitions:
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        scene.text(centre_x, centre_y + 0.6 * LINE_HEIGHT * scale, inst.getName(), 1)
        scene.text(centre_x, centre_y - 0.6 * LINE_HEIGHT * scale,
                   f"{inst.getMaster().getName()} {inst.getOrient()}", 1)
    for box in blocked:
        if abs(box[3] - die[3]) < 0.01 and box not in edges:
            scene.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, "notch", 1)

    legend.draw(scene, die[0], die[1] - 3.0 - MARGIN * scale, scale)
    scene.text(die[0], die[3] + 3.0 + (MARGIN + 0.5 * LINE_HEIGHT) * scale, title)
    return scene, window, width_px


def marker_picture(block, report, title):
    markers = read_markers(report)
    die = microns(block, block.getDieArea())
    cells = logic_cells(block)
    partitions, macros = blocks_of(block)
    height = die[3] - die[1]
    panel = (die[2] + 12.0, die[1], die[2] + 12.0 + height, die[3]) if markers else None
    width_px = 1200
    kinds = collections.Counter(kind for kind, _, _, _ in markers)
    layers = collections.Counter(layer for _, layer, _, _ in markers)
    colours = {kind: MARKER_COLOURS[index % len(MARKER_COLOURS)]
               for index, (kind, _) in enumerate(kinds.most_common())}

    zoom = densest_window(markers, ZOOM_SIZE) if markers else None
    wires = {}
    if markers:
        named = {net for _, _, box, nets in markers if overlaps(box, zoom) for net in nets}
        wires = wires_in(block, zoom, named - {"VDD", "VSS"})

    entries = [(colours[kind], f"{kind} {count}") for kind, count in kinds.most_common()]
    if wires:
        entries.append((WIRE_COLOUR, "wires of the marked nets (zoom)"))
    by_layer = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    notes = [f"{len(markers)} markers in {os.path.basename(report)}"
             + (f", by layer: {by_layer}." if markers else "."),
             "Markers are drawn at least 4 pixels wide over the cells (light grey), the macros "
             "(dark grey), the partitions and the keep-out (red)."]
    legend = Legend(entries, notes, width_px - 2 * MARGIN)
    window, scale = frame((die[0], die[1], panel[2] if panel else die[2], die[3]), width_px,
                          legend.rows)

    scene = Scene()
    scene.layer("die", fill="#ffffff", frame="#000000")
    scene.box("die", die)
    scene.layer("cell", fill="#dedede")
    for inst in cells:
        scene.box("cell", microns(block, inst.getBBox()))
    scene.layer("partition", fill=PARTITION_COLOUR, frame="#404040", width=2)
    for inst, box in partitions:
        scene.box("partition", box)
        scene.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, inst.getName(), 1)
    scene.layer("keep-out", fill=KEEPOUT_COLOUR, frame="#c00000")
    for box in keepouts(block):
        scene.box("keep-out", box)
    scene.layer("macro", fill="#bdbdbd", frame="#303030", width=2)
    for inst, box in macros:
        scene.box("macro", box)

    for kind, _ in reversed(kinds.most_common()):
        scene.layer("marker " + kind, fill=colours[kind], frame="#000000")
    for kind, _, box, _ in markers:
        scene.box("marker " + kind, widened(box, 4 * scale))

    if markers:
        scene.layer("panel", fill="#ffffff", frame="#000000")
        scene.box("panel", panel)
        zoom_panel(scene, block, markers, zoom, wires, cells, partitions, macros, colours,
                   panel, scale)

    legend.draw(scene, die[0], die[1] - MARGIN * scale, scale)
    scene.text(die[0], die[3] + (MARGIN + 0.5 * LINE_HEIGHT) * scale, title)
    return scene, window, width_px


def widened(box, least):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    half_x = max(box[2] - box[0], least) / 2
    half_y = max(box[3] - box[1], least) / 2
    return (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)


def zoom_panel(scene, block, markers, zoom, wires, cells, partitions, macros, colours, panel,
               scale):
    size = zoom[2] - zoom[0]
    factor = (panel[2] - panel[0]) / size
    inside = sum(1 for _, _, box, _ in markers if overlaps(box, zoom))

    def place(box):
        box = clip(box, zoom)
        return (panel[0] + (box[0] - zoom[0]) * factor, panel[1] + (box[1] - zoom[1]) * factor,
                panel[0] + (box[2] - zoom[0]) * factor, panel[1] + (box[3] - zoom[1]) * factor)

    scene.layer("zoom partition", fill=PARTITION_COLOUR, frame="#404040", width=2)
    for inst, box in partitions:
        if overlaps(box, zoom):
            scene.box("zoom partition", place(box))
    scene.layer("zoom macro", fill="#bdbdbd", frame="#303030", width=2)
    for inst, box in macros:
        if overlaps(box, zoom):
            scene.box("zoom macro", place(box))
    scene.layer("zoom cell", fill="#ffffff", frame="#b0b0b0")
    for inst in cells:
        box = microns(block, inst.getBBox())
        if overlaps(box, zoom):
            scene.box("zoom cell", place(box))
    scene.layer("zoom wire", fill=WIRE_COLOUR)
    for layer in sorted(wires):
        for box in wires[layer]:
            scene.box("zoom wire", place(box))

    scene.layer("zoom pin", fill="#505050")
    for inst, box in partitions + macros:
        if not overlaps(box, zoom):
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = microns(block, iterm.getBBox())
            if overlaps(pin, zoom):
                scene.box("zoom pin", place(pin))
    for kind in reversed(list(colours)):
        scene.layer("zoom marker " + kind, fill=colours[kind], frame="#000000")
    for kind, _, box, _ in markers:
        if overlaps(box, zoom):
            scene.box("zoom marker " + kind, widened(place(box), 5 * scale))

    scene.layer("zoom window", frame="#000000", width=2)
    scene.layers["zoom window"]["hollow"] = True
    scene.box("zoom window", zoom)
    scene.edge("zoom window", zoom[2], zoom[3], panel[0], panel[3])
    scene.edge("zoom window", zoom[2], zoom[1], panel[0], panel[1])
    scene.text(panel[0], panel[3] + (MARGIN + 0.5 * LINE_HEIGHT) * scale,
               f"{size:.0f} x {size:.0f} um from ({zoom[0]:.1f}, {zoom[1]:.1f}): {inside} markers")


def compose(arguments):
    block = read_block(arguments.database)
    title = arguments.title or block.getName()
    title = f"{title}, {os.path.basename(arguments.database)}"
    if arguments.kind == "markers":
        if arguments.drc is None:
            sys.exit("layout_picture: markers need --drc REPORT")
        scene, window, width_px = marker_picture(block, arguments.drc, title)
    else:
        scene, window, width_px = unit_picture(block, arguments.kind, title)
    height_px = round(width_px * (window[3] - window[1]) / (window[2] - window[0]))
    return {"window": window, "width": width_px, "height": height_px,
            "layers": list(scene.layers.values()), "texts": scene.texts}


# Drawing, in the klayout Python module

def draw(scene_path, picture):
    import klayout.db
    import klayout.lay

    with open(scene_path) as source:
        scene = json.load(source)
    layout = klayout.db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("PICTURE")

    def dbu(values):
        return [round(value * 1000) for value in values]

    indices = []
    for number, layer in enumerate(scene["layers"], 1):
        index = layout.layer(number, 0)
        shapes = top.shapes(index)
        for box in layer["boxes"]:
            shapes.insert(klayout.db.Box(*dbu(box)))
        for edge in layer["edges"]:
            shapes.insert(klayout.db.Edge(*dbu(edge)))
        indices.append(index)
    text_index = layout.layer(len(scene["layers"]) + 1, 0)
    for x, y, string, halign, valign in scene["texts"]:
        text = klayout.db.Text(string, klayout.db.Trans(klayout.db.Vector(*dbu((x, y)))))
        text.halign = halign
        text.valign = valign
        top.shapes(text_index).insert(text)

    view = klayout.lay.LayoutView()
    cellview = view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "2")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    for layer, index in zip(scene["layers"], indices):
        properties = klayout.lay.LayerPropertiesNode()
        properties.source_cellview = cellview
        properties.source_layer_index = index
        hollow = layer.get("hollow") or layer["fill"] is None
        properties.fill_color = int((layer["fill"] or layer["frame"])[1:], 16)
        properties.frame_color = int(layer["frame"][1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = layer["width"]
        view.insert_layer(view.end_layers(), properties)
    properties = klayout.lay.LayerPropertiesNode()
    properties.source_cellview = cellview
    properties.source_layer_index = text_index
    properties.frame_color = 0xffffff
    properties.fill_color = 0xffffff
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(picture, scene["width"], scene["height"], 0, 1, 0,
                                 klayout.db.DBox(*scene["window"]), False)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--draw":
        draw(sys.argv[2], sys.argv[3])
        return

    try:
        import odb  # noqa: F401
    except ImportError:
        # The database reader lives in OpenROAD's own interpreter
        openroad = os.environ.get("OPENROAD_EXE", "openroad")
        environment = dict(os.environ, PYTHON_EXE=os.environ.get("PYTHON_EXE", sys.executable))
        result = subprocess.run([openroad, "-python", "-exit", os.path.abspath(__file__)]
                                + sys.argv[1:], stdin=subprocess.DEVNULL, env=environment)
        sys.exit(result.returncode)

    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("kind", choices=("top", "partition", "markers"))
    parser.add_argument("--drc")
    parser.add_argument("--title")
    arguments = parser.parse_args()
    scene = compose(arguments)

    # OpenROAD's interpreter has no klayout module, so the picture is drawn by a second one
    python = os.environ.get("PYTHON_EXE") or shutil.which("python3")
    if os.path.exists(arguments.picture):
        os.remove(arguments.picture)
    with tempfile.TemporaryDirectory() as folder:
        scene_path = os.path.join(folder, "scene.json")
        with open(scene_path, "w") as target:
            json.dump(scene, target)
        result = subprocess.run([python, os.path.abspath(__file__), "--draw", scene_path,
                                 arguments.picture])
    if result.returncode != 0 or not os.path.exists(arguments.picture):
        sys.exit(f"layout_picture: drawing {arguments.picture} failed")
    print(f"layout_picture: {arguments.picture} {scene['width']} x {scene['height']} px, "
          f"{os.path.getsize(arguments.picture)} bytes")


main()
