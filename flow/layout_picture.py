import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

DBU = 0.001

# Short names of the macros, from their instance names
MACRO_LABELS = [
    (r"u_bank(\d+)/u_ram(\d+)/", "bank {0}", "ram {1}"),
    (r"u_residue/u_sram_(\w+?)/", "residue", "{0}"),
    (r"u_desc/", "descriptor", ""),
    (r"u_link/", "link", ""),
]

# Port groups, the first match wins
PIN_GROUPS = [
    ("clocks, resets", r"(^|_)a?clk$|(^|_)(rst_n|aresetn)$", "#17a2b8"),
    ("scan", r"^scan_", "#8c564b"),
    ("AXI s_axi_*", r"^s_axi_", "#ff7f0e"),
    ("ingress in_*", r"^in_", "#2ca02c"),
    ("egress eg_*", r"^eg_", "#d62728"),
    ("request/grant req_* gnt_*", r"^(req|gnt)_", "#9467bd"),
    ("other", r".", "#606060"),
]

CELL_KINDS = [
    ("registers, ICGs", r"^(SDF|DFF|DHL|DLL|ICG)", "#1f4e8c"),
    ("buffers, inverters", r"^(BUF|INV|CKINV|HB)", "#a7b0ba"),
    ("logic", r".", "#7fa7d9"),
]
PHYSICAL_CELLS = r"^(FILLER|TAPCELL|DECAP)"

MACRO_FILL = "#f4e4b8"
MACRO_FRAME = "#8a6d2a"
STRAP_COLORS = {"M9": "#d0305a", "M8": "#1b9e77", "M7": "#7a5cc0"}
STRAP_ALPHA = 0.35

TEXT_SIZE = 4.0      # um, viewer text size, about 13 px at the default width
MACRO_TEXT = 4.5
SWATCH = 3.0
TICK = 2.5           # um, pin marks outside the die edge
LANE_PITCH = 11.0    # um, one row of group bars and labels


def mix(below, above, alpha=STRAP_ALPHA):
    rgb = [round((1 - alpha) * int(below[i:i + 2], 16) + alpha * int(above[i:i + 2], 16))
           for i in (1, 3, 5)]
    return "#" + "".join(f"{value:02x}" for value in rgb)


def fail(message):
    sys.exit(f"layout picture: {message}")


# LEF AND DEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(handle, end):
    text = []
    for line in handle:
        if line.startswith(end):
            return
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    fail(f"no '{end}' line in the DEF")


# Spare cells, by cluster, and the tie nets that hold a free spare's inputs
SPARE_CELL = re.compile(r"^spare_(\d+)_")
SPARE_TIE_NET = re.compile(r"^spare_\d+_low$")
# A spare flop is on its clock, the scan enable and a chain whether in use or not.
SPARE_FLOP_PINS = {"CLK", "SE", "SI", "QN"}
SPARE_COLOR = "#00a651"
USED_SPARE_COLOR = "#e6007e"


def read_def(path, strap_layers, spares=False):
    units = None
    used = set()
    die = None
    components = []
    pins = []
    straps = []
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    wire = re.compile(r"^(?:\+\s*ROUTED|NEW)\s+(\w+)\s+(\d+)\s+(.*)$")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")

    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "COMPONENTS":
                for statement in statements(handle, "END COMPONENTS"):
                    fields = statement.split()
                    match = placement.search(statement)
                    if len(fields) < 3 or fields[0] != "-":
                        fail(f"unparsed component: {statement[:80]}")
                    if not match:
                        fail(f"unplaced component {fields[1]}")
                    components.append((fields[1].replace("\\", ""), fields[2],
                                       int(match.group(1)), int(match.group(2)), match.group(3)))
            elif words[0] == "PINS":
                for statement in statements(handle, "END PINS"):
                    fields = statement.split()
                    if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
                        continue
                    match = placement.search(statement)
                    if not match:
                        fail(f"unplaced pin {fields[1]}")
                    pins.append((fields[1], int(match.group(1)), int(match.group(2))))
            elif words[0] == "SPECIALNETS":
                for line in handle:
                    if line.startswith("END SPECIALNETS"):
                        break
                    text = line.strip()
                    match = wire.match(text)
                    if not match or match.group(1) not in strap_layers:
                        if any(re.search(rf"\b{layer}\b", text) for layer in strap_layers):
                            fail(f"unparsed strap line: {text[:80]}")
                        continue
                    points = point.findall(match.group(3))
                    if int(match.group(2)) == 0 and len(points) == 1:
                        continue
                    if len(points) != 2:
                        fail(f"unparsed strap line: {text[:80]}")
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps.append((match.group(1), int(match.group(2)),
                                   int(x0), int(y0), int(x1), int(y1)))
            elif words[0] == "NETS":
                if not spares:
                    break
                # A spare is in use once a pin other than its flop's clock and scan
                # pins is on a net other than its tie net. Only the net's name and
                # its connections are read, up to its wiring.
                for line in handle:
                    if line.startswith("END NETS"):
                        break
                    text = line.strip()
                    if text.startswith("- "):
                        net = text.split()[1]
                    elif not text.startswith("("):
                        continue
                    if SPARE_TIE_NET.match(net):
                        continue
                    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if SPARE_CELL.match(cell) and pin not in SPARE_FLOP_PINS:
                            used.add(cell)
                else:
                    fail(f"no 'END NETS' line in {path}")
                break

    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    scale = 1.0 / units
    die = [value * scale for value in die]
    components = [(name, master, x * scale, y * scale, orient)
                  for name, master, x, y, orient in components]
    pins = [(name, x * scale, y * scale) for name, x, y in pins]
    straps = [(layer, width * scale, x0 * scale, y0 * scale, x1 * scale, y1 * scale)
              for layer, width, x0, y0, x1, y1 in straps]
    return die, components, pins, straps, used


# TEXT
# Labels are texts drawn by the viewer in its scalable font. The standard text
# generator has capitals only, which would misname the ports.
TEXT_FONT = 2
CHAR_WIDTH = 0.95    # of the text size, measured on a drawn legend


def text_length(text, size):
    return CHAR_WIDTH * size * len(text)


def put(shapes, text, x, y, size, halign="center", valign="center", vertical=False):
    rotation = db.DTrans.R90 if vertical else db.DTrans.R0
    label = db.DText(text, db.DTrans(rotation, db.DVector(x, y)))
    label.size = size
    label.font = TEXT_FONT
    label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                    "right": db.HAlign.HAlignRight}[halign]
    label.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                    "top": db.VAlign.VAlignTop}[valign]
    shapes.insert(label)


def macro_label(name):
    for pattern, first, second in MACRO_LABELS:
        match = re.search(pattern, name + "/")
        if match:
            return first.format(*match.groups()), second.format(*match.groups())
    parts = [part for part in name.split("/") if part not in ("u_macro", "u_ram")]
    label = parts[-1].removeprefix("u_") if parts else name
    print(f"layout picture: no short name for macro {name}, labelled '{label}'")
    return label, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--strap-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", action="store_true",
                        help="frame the spare clusters and mark the spare cells in use")
    args = parser.parse_args()

    for layer in args.strap_layers:
        if layer not in STRAP_COLORS:
            fail(f"no colour for strap layer {layer}")
    cell_sizes = read_sizes(args.cell_lefs)
    macro_sizes = read_sizes(args.macro_lefs)
    die, components, pins, straps, used = read_def(args.def_file, set(args.strap_layers), args.spares)

    # SANITY
    macros = [item for item in components if item[1] in macro_sizes]
    cells = [item for item in components
             if item[1] not in macro_sizes and not re.match(PHYSICAL_CELLS, item[1])]
    unknown = sorted({master for _, master, *_ in cells if master not in cell_sizes})
    if not macros:
        fail(f"no macros of {', '.join(sorted(macro_sizes))} in {args.def_file}")
    if unknown:
        fail(f"no LEF size for {len(unknown)} masters, first {unknown[0]}")
    if not cells:
        fail(f"no standard cells in {args.def_file}")
    if not pins:
        fail(f"no signal pins in {args.def_file}")
    missing = sorted(set(args.strap_layers) - {strap[0] for strap in straps})
    if missing:
        fail(f"no power straps on {' '.join(missing)} in {args.def_file}")

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("picture")
    styles = []

    def layer(color, level, frame=None):
        number = len(styles) + 1
        styles.append((level, number, color, frame or color))
        return top.shapes(layout.layer(number, 0))

    # Drawing levels, from the bottom up
    cell_shapes = [layer(color, 0) for _, _, color in CELL_KINDS]
    macro_shapes = layer(MACRO_FILL, 1, frame=MACRO_FRAME)
    outline = layer("#202020", 3)
    pin_shapes = [layer(color, 4) for _, _, color in PIN_GROUPS]
    macro_text = layer("#3d2e00", 5)
    text = layer("#000000", 5)
    spare_frames = layer("#ffffff", 6, frame=SPARE_COLOR)
    used_spares = layer(USED_SPARE_COLOR, 6)

    # DIE, CELLS AND MACROS
    x0, y0, x1, y1 = die
    for box in (db.DBox(x0, y0, x1, y0 + 0.3), db.DBox(x0, y1 - 0.3, x1, y1),
                db.DBox(x0, y0, x0 + 0.3, y1), db.DBox(x1 - 0.3, y0, x1, y1)):
        outline.insert(box)
    counts = [0] * len(CELL_KINDS)
    for _, master, x, y, orient in cells:
        width, height = cell_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = next(i for i, (_, pattern, _) in enumerate(CELL_KINDS) if re.match(pattern, master))
        cell_shapes[kind].insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1

    # SPARE CELLS
    # Each cluster is framed by a square at least 5 um wide, so that it shows at
    # the picture's scale, and each spare in use is drawn as a 2.5 um square.
    # A cell that legalization took more than 10 um from its cluster's tie cell gets
    # a frame of its own.
    clusters = {}
    spares_used = 0
    if args.spares:
        ties = {SPARE_CELL.match(name).group(1): (x, y) for name, master, x, y, _ in cells
                if SPARE_CELL.match(name) and master.startswith("TIE")}
        for name, master, x, y, _ in cells:
            match = SPARE_CELL.match(name)
            if not match:
                continue
            width, height = cell_sizes[master]
            key = match.group(1)
            tie_x, tie_y = ties.get(key, (x, y))
            if abs(x - tie_x) + abs(y - tie_y) > 10.0:
                key = name
            box = clusters.setdefault(key, [x, y, x + width, y + height])
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
            if name in used:
                centre_x, centre_y = x + width / 2, y + height / 2
                used_spares.insert(db.DBox(centre_x - 1.25, centre_y - 1.25, centre_x + 1.25, centre_y + 1.25))
                spares_used += 1
        if not clusters:
            fail(f"no spare cells in {args.def_file}")
        for bx0, by0, bx1, by1 in clusters.values():
            centre_x, centre_y = (bx0 + bx1) / 2, (by0 + by1) / 2
            half_x = max(2.5, (bx1 - bx0) / 2)
            half_y = max(2.5, (by1 - by0) / 2)
            for frame in (db.DBox(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y - half_y + 0.6),
                          db.DBox(centre_x - half_x, centre_y + half_y - 0.6, centre_x + half_x, centre_y + half_y),
                          db.DBox(centre_x - half_x, centre_y - half_y, centre_x - half_x + 0.6, centre_y + half_y),
                          db.DBox(centre_x + half_x - 0.6, centre_y - half_y, centre_x + half_x, centre_y + half_y)):
                spare_frames.insert(frame)

    for name, master, x, y, orient in macros:
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro_shapes.insert(db.DBox(x, y, x + width, y + height))
        lines = [line for line in macro_label(name) if line]
        # Narrow macros take their name along the long side.
        vertical = text_length(lines[0], MACRO_TEXT) > 0.95 * width and height > width
        centre_x, centre_y = x + width / 2, y + height / 2
        for i, line in enumerate(lines):
            offset = ((len(lines) - 1) / 2 - i) * 1.3 * MACRO_TEXT
            size = MACRO_TEXT if i == 0 else 0.8 * MACRO_TEXT
            if vertical:
                put(macro_text, line, centre_x - offset, centre_y, size, vertical=True)
            else:
                put(macro_text, line, centre_x, centre_y + offset, size)

    # POWER STRAPS
    # The viewer has no alpha, so a strap is cut into its pieces over each colour
    # below it, and each piece is filled with the mixed colour.
    painted = [(shapes, color) for shapes, (_, _, color) in zip(cell_shapes, CELL_KINDS)]
    painted = [(db.Region(shapes), color) for shapes, color in painted]
    painted.append((db.Region(macro_shapes), MACRO_FILL))
    swatches = {}
    for name in args.strap_layers:
        strap = db.Region()
        for layer_name, width, sx0, sy0, sx1, sy1 in straps:
            if layer_name == name:
                half = width / 2
                strap.insert(db.DBox(min(sx0, sx1) - half, min(sy0, sy1) - half,
                                     max(sx0, sx1) + half, max(sy0, sy1) + half).to_itype(DBU))
        below = db.Region()
        for region, _ in painted:
            below += region
        pieces = [(strap - below, mix("#ffffff", STRAP_COLORS[name]))]
        pieces += [(region & strap, mix(color, STRAP_COLORS[name])) for region, color in painted]
        for region, color in pieces:
            layer(color, 2).insert(region)
        swatches[name] = layer(pieces[0][1], 2)
        painted += pieces

    # PINS
    # Each port is a tick at its edge. Each group has a bar over its span and a label,
    # in the first row outward from the edge where neither meets another group.
    groups = {}
    for name, x, y in pins:
        index = next(i for i, (_, pattern, _) in enumerate(PIN_GROUPS) if re.search(pattern, name))
        distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
        side = min(distances, key=distances.get)
        along = y if side in ("W", "E") else x
        groups.setdefault((side, index), []).append(along)
        if side == "W":
            pin_shapes[index].insert(db.DBox(x0 - TICK, y - 0.06, x0, y + 0.06))
        elif side == "E":
            pin_shapes[index].insert(db.DBox(x1, y - 0.06, x1 + TICK, y + 0.06))
        elif side == "S":
            pin_shapes[index].insert(db.DBox(x - 0.06, y0 - TICK, x + 0.06, y0))
        else:
            pin_shapes[index].insert(db.DBox(x - 0.06, y1, x + 0.06, y1 + TICK))

    lanes = {}
    depth = {"W": 0, "E": 0, "S": 0, "N": 0}
    for (side, index), positions in sorted(groups.items(), key=lambda item: -len(item[1])):
        low, high = min(positions) - 0.3, max(positions) + 0.3
        centre = (low + high) / 2
        vertical = side in ("W", "E")
        label = f"{PIN_GROUPS[index][0]} ({len(positions)})"
        length = text_length(label, TEXT_SIZE)
        edge_low, edge_high = (y0, y1) if vertical else (x0, x1)
        centre = min(max(centre, edge_low + length / 2), edge_high - length / 2)
        span = (min(low, centre - length / 2) - 2, max(high, centre + length / 2) + 2)
        lane = 0
        while any(a < span[1] and span[0] < b for a, b in lanes.get((side, lane), [])):
            lane += 1
        lanes.setdefault((side, lane), []).append(span)
        depth[side] = max(depth[side], lane + 1)

        bar = TICK + 1.5 + lane * LANE_PITCH
        gap = bar + 0.8 + 2.0
        shapes = pin_shapes[index]
        if side == "W":
            shapes.insert(db.DBox(x0 - bar - 0.8, low, x0 - bar, high))
            put(shapes, label, x0 - gap, centre, TEXT_SIZE, valign="bottom", vertical=True)
        elif side == "E":
            shapes.insert(db.DBox(x1 + bar, low, x1 + bar + 0.8, high))
            put(shapes, label, x1 + gap, centre, TEXT_SIZE, valign="top", vertical=True)
        elif side == "S":
            shapes.insert(db.DBox(low, y0 - bar - 0.8, high, y0 - bar))
            put(shapes, label, centre, y0 - gap, TEXT_SIZE, valign="top")
        else:
            shapes.insert(db.DBox(low, y1 + bar, high, y1 + bar + 0.8))
            put(shapes, label, centre, y1 + gap, TEXT_SIZE, valign="bottom")

    def margin(side):
        return TICK + 2 + depth[side] * LANE_PITCH if depth[side] else 3.0

    # LEGEND
    # One row above the die and the pins of its north edge
    entries = [(shapes, label) for shapes, (label, _, _) in zip(cell_shapes, CELL_KINDS)]
    entries.append((macro_shapes, "macros"))
    entries += [(swatches[name], f"{name} straps") for name in args.strap_layers]
    if args.spares:
        entries.append((spare_frames, f"spare clusters ({len(ties)})"))
        if spares_used:
            entries.append((used_spares, f"spares in use ({spares_used})"))
    # One row above the die, and a second where the first would pass its east edge
    rows = [[]]
    x = x0
    for shapes, label in entries:
        length = SWATCH + 1.2 + text_length(label, TEXT_SIZE)
        if x + length > x1 and rows[-1]:
            rows.append([])
            x = x0
        rows[-1].append((shapes, label, x))
        x += length + 4.0
    legend_y = y1 + margin("N") + 2.0
    for row in reversed(rows):
        for shapes, label, x in row:
            shapes.insert(db.DBox(x, legend_y, x + SWATCH, legend_y + SWATCH))
            put(text, label, x + SWATCH + 1.2, legend_y + SWATCH / 2, TEXT_SIZE, halign="left")
        legend_y += SWATCH + 2.5
    top_edge = legend_y - 0.5

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", str(TEXT_FONT))
    view.set_config("apply-text-trans", "true")
    cellview = view.show_layout(layout, False)
    view.max_hier()
    for _, number, color, frame in sorted(styles):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{cellview + 1}"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    box = db.DBox(x0 - margin("W") - 4.0, y0 - margin("S") - 4.0, x1 + margin("E") + 4.0, top_edge)
    height = round(args.width * box.height() / box.width())
    # Drawn without oversampling. Smoothed, the texture of the cells took the PNG
    # from under 200 kB to over 500 kB.
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, box, False)
    kinds = "; ".join(f"{label} {count}" for (label, _, _), count in zip(CELL_KINDS, counts))
    print(f"layout picture: {len(cells)} cells ({kinds}), {len(macros)} macros, "
          f"{len(pins)} pins in {len(groups)} groups, {len(straps)} straps on "
          f"{' '.join(args.strap_layers)}, {len(ties) if args.spares else 0} spare clusters with {spares_used} spares in use, "
          f"{args.width} x {height} px, {args.out}")


if __name__ == "__main__":
    main()
