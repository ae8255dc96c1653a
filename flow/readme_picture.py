# Floorplan picture by unit

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay
import numpy

UNITS = [
    ("loader", "loader", "u_core.u_loader.", "#f0e442"),
    ("crossbar", "crossbar", "u_core.u_crossbar.", "#cc79a7"),
    ("cnu0", "check-node unit 0", "u_core.g_unit[0].", "#0072b2"),
    ("cnu1", "check-node unit 1", "u_core.g_unit[1].", "#56b4e9"),
    ("scheduler", "scheduler", "u_core.u_scheduler.", "#009e73"),
    ("ring", "ring node, registers", "u_ring.", "#d55e00"),
    ("output", "output unit", "u_core.u_output.", "#e69f00"),
]
REST_COLOR = "#a0a0a0"
FILL_COLOR = "#e8e8e8"
LEGEND = [["loader", "crossbar", "scheduler"], ["cnu0", "cnu1", "output"], ["ring", "rest", "fill"]]
PIN_LABELS = [("s_axis", "north"), ("m_axis", "north"), ("ring_in", "west"), ("ring_out", "west"), ("clk", "west"),
              ("scan", "south")]
TEXT_SIZE = 4.0
TEXT_FONT = 2
TICK = 2.5

# Cells that synthesis leaves unnamed, and those that the layout flow adds
LOGIC_CELLS = re.compile(r"(_\d+_|remap\d+)$")
FILL_CELLS = re.compile(r"FILLER_")
FLOW_CELLS = re.compile(r"(hold\d+|rebuffer\d+|input\d+|output\d+|load_slew\d+|clkbuf_|scan_enable_|TAP_|PHY_)")

# Clock, scan and wide control nets reach across units, so they are left out of the search
SKIPPED_PINS = {"CLK", "SE", "SI"}
FANOUT_LIMIT = 24

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def plain_name(name):
    return name.replace("\\", "").replace("/", ".")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": []}
    section = None
    pin = None
    net = None
    collecting = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1:
                section = None
                continue

            # Header
            if section is None:
                if head == "UNITS":
                    design["dbu"] = int(words[3])
                elif head == "DIEAREA":
                    design["die"] = [int(value) for point in POINT.findall(line) for value in point]
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head

            # Placed cells and macros
            elif section == "COMPONENTS" and head == "-":
                place = max(words.index(status) for status in ("PLACED", "FIXED") if status in words)
                design["components"][plain_name(words[1])] = (
                    words[2], int(words[place + 2]), int(words[place + 3]), words[place + 5])

            # Signal pins, without the supply pins
            elif section == "PINS":
                if head == "-":
                    pin = None if "POWER" in words or "GROUND" in words else plain_name(words[1])
                elif pin and ("FIXED" in words or "PLACED" in words):
                    design["pins"][pin] = [int(value) for value in POINT.findall(line)[0]]

            # Cells on each net, up to the routing
            elif section == "NETS":
                if head == "-":
                    net = []
                    design["nets"].append(net)
                    collecting = True
                elif head in ("+", "NEW"):
                    collecting = False
                if collecting:
                    text = line.split(" + ")[0]
                    for instance, pin_name in CONNECTION.findall(text):
                        if instance != "PIN" and pin_name not in SKIPPED_PINS:
                            net.append(plain_name(instance))
                    collecting = ";" not in text and "+" not in words
    return design


def assign_units(design):
    unit_of = {}
    unnamed = []
    for name in design["components"]:
        for key, _, prefix, _ in UNITS:
            if name.startswith(prefix):
                unit_of[name] = key
                break
        else:
            if LOGIC_CELLS.match(name):
                unnamed.append(name)
    named = collections.Counter(unit_of.values())
    for key, label, prefix, _ in UNITS:
        if not named[key]:
            raise SystemExit(f"error: no cell of the {label} ({prefix}*) in the DEF")

    # Connect cells that share a signal net, flow buffers included so that a unit reaches past them
    neighbours = collections.defaultdict(list)
    for net in design["nets"]:
        cells = [cell for cell in set(net) if cell in design["components"]]
        if 2 <= len(cells) <= FANOUT_LIMIT:
            for cell in cells:
                neighbours[cell].extend(other for other in cells if other != cell)

    # Spread the units wave by wave, each cell taking the unit that most of its known neighbours have
    known = dict(unit_of)
    order = [key for key, _, _, _ in UNITS]
    frontier = {other for cell in known for other in neighbours[cell] if other not in known}
    waves = 0
    while frontier:
        waves += 1
        chosen = {}
        for cell in frontier:
            votes = collections.Counter(known[other] for other in neighbours[cell] if other in known)
            chosen[cell] = max(votes, key=lambda key: (votes[key], -order.index(key)))
        known.update(chosen)
        frontier = {other for cell in chosen for other in neighbours[cell] if other not in known}

    unit_of.update((name, known[name]) for name in unnamed if name in known)
    unresolved = sum(name not in known for name in unnamed)
    print(f"units: {sum(named.values())} named cells, {len(unnamed) - unresolved} unnamed logic cells "
          f"placed in {waves} waves, {unresolved} left grey")
    total = collections.Counter(unit_of.values())
    for key, label, _, _ in UNITS:
        print(f"  {label:22s} {named[key]:6d} named {total[key]:6d} in all")
    return unit_of


def color(text):
    return int(text.lstrip("#"), 16)


# The stroke font draws lines one pixel wide at the large scale, which turn pale once averaged
# down, so each label is drawn nine times over a 0.2 um square.
def add_text(cell, layer, string, x, y, vertical=False, halign="center", valign="center"):
    for step in range(9):
        offset = db.DVector(step % 3, step // 3) * 0.1
        text = db.DText(string, db.DTrans(1 if vertical else 0, False, db.DVector(x, y) + offset))
        text.size = TEXT_SIZE
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter}[halign]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                       "top": db.VAlign.VAlignTop}[valign]
        cell.shapes(layer).insert(text)


def draw(design, sizes, unit_of, path, width):
    dbu = 1.0 / design["dbu"]
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("ezhou_ldpc")
    styles = {}

    def layer(name, fill, frame=None, pattern=0, line=0):
        index = layout.layer(len(styles) + 1, 0, name)
        styles[index] = (color(fill), color(frame or fill), pattern, line)
        return index

    # Draw the cells by unit
    unit_layers = {key: layer(key, fill) for key, _, _, fill in UNITS}
    rest_layer = layer("rest", REST_COLOR)
    fill_layer = layer("fill", FILL_COLOR)
    regions = collections.defaultdict(db.Region)
    macros = []
    grey = collections.Counter()
    for name, (macro, x, y, orient) in design["components"].items():
        if macro not in sizes:
            raise SystemExit(f"error: no LEF size for {macro}")
        cell_width, cell_height = (round(size * design["dbu"]) for size in sizes[macro])
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = db.Box(x, y, x + cell_width, y + cell_height)
        if macro.startswith("fakeram"):
            macros.append((name, box))
        elif FILL_CELLS.match(name):
            regions[fill_layer].insert(box)
        elif name in unit_of:
            regions[unit_layers[unit_of[name]]].insert(box)
        else:
            regions[rest_layer].insert(box)
            grey["flow" if FLOW_CELLS.match(name) else "other"] += 1
    for index, region in regions.items():
        top.shapes(index).insert(region.merged())
    print(f"grey: {grey['flow']} clock tree, buffer and tap cells, {grey['other']} others")

    # Outline and name the macros
    macro_layer = layer("macro", "#ffffff", "#202020", line=1)
    text_layer = layer("text", "#000000")
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        bank = re.search(r"g_bank\[(\d+)\]", name)
        label = f"bank {bank.group(1)}" if bank else "check-sum " + name.rsplit("_", 1)[1]
        centre = box.to_dtype(dbu).center()
        add_text(top, text_layer, label, centre.x, centre.y, vertical=box.height() > 1.5 * box.width())
    print(f"macros: {len(macros)}")
    if len(macros) != 10:
        raise SystemExit("error: expected ten SRAM macros")

    # Mark each pin with a tick outside the die, since a pin is far smaller than a pixel
    die = db.DBox(*[value * dbu for value in design["die"]])
    die_layer = layer("die", "#ffffff", "#202020", pattern=1, line=1)
    top.shapes(die_layer).insert(die)
    pin_layer = layer("pin", "#000000")
    ticks = {}
    for name, (x, y) in design["pins"].items():
        x, y = x * dbu, y * dbu
        if y >= die.top - 1:
            ticks[name] = db.DBox(x - 0.2, die.top, x + 0.2, die.top + TICK)
        elif y <= die.bottom + 1:
            ticks[name] = db.DBox(x - 0.2, die.bottom - TICK, x + 0.2, die.bottom)
        elif x <= die.left + 1:
            ticks[name] = db.DBox(die.left - TICK, y - 0.2, die.left, y + 0.2)
        else:
            ticks[name] = db.DBox(die.right, y - 0.2, die.right + TICK, y + 0.2)
        top.shapes(pin_layer).insert(ticks[name])
    print(f"pins: {len(ticks)}")

    # Name the pin groups
    offset = TICK + 1.3
    for label, side in PIN_LABELS:
        span = db.DBox()
        for name, tick in ticks.items():
            if name.startswith(label):
                span += tick
        if span.empty():
            raise SystemExit(f"error: no pin named {label}*")
        centre = span.center()
        if side == "north":
            add_text(top, text_layer, label, centre.x, die.top + offset, valign="bottom")
        elif side == "south":
            add_text(top, text_layer, label, centre.x, die.bottom - offset, valign="top")
        else:
            add_text(top, text_layer, label, die.left - offset, centre.y, vertical=True, valign="bottom")

    # Draw the legend under the die
    names = {key: (unit_layers[key], label) for key, label, _, _ in UNITS}
    names["rest"] = (rest_layer, "clock tree, buffers, tap")
    names["fill"] = (fill_layer, "fill")
    legend_top = die.bottom - offset - 2.0 * TEXT_SIZE
    for column, keys in enumerate(LEGEND):
        for row, key in enumerate(keys):
            index, label = names[key]
            x = die.left + column * 0.32 * die.width()
            y = legend_top - row * 1.7 * TEXT_SIZE
            swatch = db.DBox(x, y - 0.5 * TEXT_SIZE, x + 1.6 * TEXT_SIZE, y + 0.5 * TEXT_SIZE)
            top.shapes(index).insert(swatch)
            top.shapes(die_layer).insert(swatch)
            add_text(top, text_layer, label, swatch.right + 0.6 * TEXT_SIZE, y, halign="left")
    margin = offset + 1.3 * TEXT_SIZE
    frame = db.DBox(die.left - margin, y - TEXT_SIZE, die.right + TICK + 1.0, die.top + margin)

    # Render four times larger and average down, because the renderer leaves out shapes under a pixel
    scale = 4
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", str(TEXT_FONT))
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        fill, frame_color, pattern, line = styles[layout.layer(properties.source_layer, properties.source_datatype)]
        properties.fill_color = fill
        properties.frame_color = frame_color
        properties.dither_pattern = pattern
        properties.width = line * scale
        view.set_layer_properties(entry, properties)
        entry.next()
    height = round(width * frame.height() / frame.width())
    large = view.get_pixels_with_options(width * scale, height * scale, 1, 1, 1.0 / scale, frame)
    pixels = numpy.frombuffer(large.to_bytes()[8:], dtype=numpy.uint8).reshape(height, scale, width, scale, 4)
    small = pixels.mean(axis=(1, 3)).round().astype(numpy.uint8)
    small[..., 3] = 255
    header = numpy.array([width, height], dtype="<u4").tobytes()
    image = lay.PixelBuffer.from_bytes(header + small.tobytes())
    image.transparent = False
    image.write_png(path)
    print(f"wrote {path}, {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    print(f"read {len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

    unit_of = assign_units(design)
    draw(design, sizes, unit_of, args.out, args.width)


if __name__ == "__main__":
    main()
