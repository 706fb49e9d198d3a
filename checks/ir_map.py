#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

TILE = 10.0
PIXEL = 1.0
CLOCK_CELLS = re.compile(r"^(clkbuf|clkload|.*_clock_buffer$)")
CLOCK_GATES = re.compile(r"^ICG")
MACROS = re.compile(r"^fake(ram|regfile)")
SPINE_COLUMNS = {"fakeram_256x64": "flow-state", "fakeregfile_128x64": "bucket-table", "fakeram_256x128": "descriptor"}


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_voltages(path, level):
    try:
        with open(path) as csv:
            header = [field.strip() for field in csv.readline().split(",")]
            rows = [line.rstrip("\n").split(",") for line in csv if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    wanted = ("Instance", "X location", "Y location", "Voltage")
    if any(name not in header for name in wanted):
        fail(f"{path}: header lacks one of {', '.join(wanted)}")
    columns = [header.index(name) for name in wanted]
    if not rows:
        fail(f"{path}: no node voltages")
    names = [row[columns[0]].strip() for row in rows]
    try:
        x = numpy.array([float(row[columns[1]]) for row in rows])
        y = numpy.array([float(row[columns[2]]) for row in rows])
        voltage = numpy.array([float(row[columns[3]]) for row in rows])
    except (ValueError, IndexError):
        fail(f"{path}: a node has no number for its place or voltage")
    return names, x, y, numpy.abs(level - voltage)


def cell_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(path, sizes):
    try:
        with open(path) as def_file:
            text = def_file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    cells = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
    for statement in section.group(1).split(";"):
        found = pattern.search(statement)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            fail(f"{path}: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, width, height, orient))
    return die, cells


def read_room_names(settings):
    with open(settings) as tcl:
        found = re.search(r"^set room_shares \{([^}]*)\}", tcl.read(), re.M)
    if not found:
        fail(f"{settings}: no room_shares")
    return found.group(1).split()[0::2]


def rooms_between(macros, die, names):
    # columns that abut form one group, and each gap between groups is a room
    spans = sorted((x, x + width) for _, _, x, _, width, _, _ in macros)
    groups = []
    for left, right in spans:
        if groups and left <= groups[-1][1] + 0.01:
            groups[-1][1] = max(groups[-1][1], right)
        else:
            groups.append([left, right])
    edges = [die[0]] + [value for group in groups for value in group] + [die[2]]
    rooms = list(zip(edges[0::2], edges[1::2]))
    if len(rooms) != len(names):
        fail(f"{len(rooms)} gaps between macro columns where the settings name {len(names)} rooms")
    return [(name, left, right) for name, (left, right) in zip(names, rooms)]


def describe_tile(box, macros, clock_cells, gates, rooms):
    left, bottom, right, top = box
    words = []
    for name, master, x, y, width, height, orient in macros:
        if x >= right or x + width <= left or y >= top or y + height <= bottom:
            continue
        pin_edge = "east" if orient in ("FN", "MY", "S", "FS") else "west"
        edges = []
        for edge, position, low, high in (("west", x, left, right), ("east", x + width, left, right),
                                          ("south", y, bottom, top), ("north", y + height, bottom, top)):
            if low <= position <= high:
                edges.append(edge + (" pin" if edge == pin_edge else ""))
        where = f"{', '.join(edges)} edge" if edges else "inside"
        words.append(f"{name} ({where})")
    area = (right - left) * (top - bottom)

    def inside(cell):
        centre_x = cell[2] + cell[4] / 2
        centre_y = cell[3] + cell[5] / 2
        return left <= centre_x < right and bottom <= centre_y < top

    buffers = [cell for cell in clock_cells if inside(cell)]
    gated = [cell for cell in gates if inside(cell)]
    share = sum(cell[4] * cell[5] for cell in buffers + gated) / area
    centre = (left + right) / 2
    room = next((name for name, low, high in rooms if low <= centre < high), "macro column")
    return room, words, buffers, gated, share


def draw(path, rail, die, drop, macros, clock_cells, supply, top):
    columns = int(numpy.ceil((die[2] - die[0]) / PIXEL))
    rows = int(numpy.ceil((die[3] - die[1]) / PIXEL))
    scale = 1e3
    top = top or float(numpy.nanmax(drop)) * scale
    image = lay.Image(columns, rows, db.DCplxTrans(PIXEL, 0, False, db.DVector(die[0], die[1])),
                      [float(value) for value in numpy.nan_to_num(drop * scale, nan=0.0).flatten()])
    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    for value, color in ((0.0, 0x101060), (0.25, 0x2060d0), (0.5, 0x20c0a0), (0.75, 0xf0d020), (1.0, 0xd02020)):
        mapping.add_colormap_entry(value, color)
    image.data_mapping = mapping
    for row, column in zip(*numpy.nonzero(numpy.isnan(drop))):
        image.set_mask(int(column), int(row), False)
    image.min_value = 0.0
    image.max_value = top

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("map")
    outline = layout.layer(1, 0)
    clock = layout.layer(2, 0)
    text = layout.layer(3, 0)
    columns = {}
    for name, master, x, y, width, height, orient in macros:
        cell.shapes(outline).insert(db.DBox(x, y, x + width, y + height))
        lane = re.search(r"u_lane_(\d+)", name)
        cell.shapes(text).insert(db.DText(lane.group(1) if lane else "", db.DTrans(db.DVector(x + 1.0, y + height - 4.0))))
        columns.setdefault(SPINE_COLUMNS.get(master, master), []).append(x + width / 2)
    for label, centres in columns.items():
        groups = []
        for centre in sorted(centres):
            if groups and centre - groups[-1][-1] < 20.0:
                groups[-1].append(centre)
            else:
                groups.append([centre])
        for group in groups:
            middle = sum(group) / len(group)
            cell.shapes(text).insert(db.DText(label, db.DTrans(db.DVector(middle - 8.0, die[1] - 6.0))))
    for name, master, x, y, width, height, orient in clock_cells:
        cell.shapes(clock).insert(db.DBox(x, y, x + max(width, 0.6), y + max(height, 0.6)))
    cell.shapes(outline).insert(db.DBox(*die))

    # colour scale beside the die
    bar_left = die[2] + 6.0
    steps = 50
    step = (die[3] - die[1]) / steps
    bar = lay.Image(2, steps, db.DCplxTrans(step, 0, False, db.DVector(bar_left, die[1])),
                    [top * (index // 2) / (steps - 1) for index in range(2 * steps)])
    bar.data_mapping = mapping
    bar.min_value = 0.0
    bar.max_value = top
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        value = top * fraction
        label = f"{value:.1f} mV ({100.0 * value / scale / supply:.2f} %)"
        position = db.DVector(bar_left + 2 * step + 2.0, die[1] + fraction * (die[3] - die[1]) - 1.5)
        cell.shapes(text).insert(db.DText(label, db.DTrans(position)))
    cell.shapes(text).insert(db.DText(f"{rail} static drop", db.DTrans(db.DVector(die[0], die[3] + 4.0))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    index = view.create_layout(False)
    handle = view.cellview(index)
    handle.layout().assign(layout)
    handle.cell = handle.layout().top_cell()
    for layer, color, stipple, width in ((outline, 0x000000, 1, 2), (clock, 0xffffff, 0, 1), (text, 0x000000, 1, 1)):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = stipple
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.insert_image(image)
    view.insert_image(bar)
    view.max_hier()
    target = db.DBox(die[0] - 4.0, die[1] - 10.0, die[2] + 70.0, die[3] + 10.0)
    pixels_per_micron = 4.0
    view.save_image_with_options(path, int(target.width() * pixels_per_micron), int(target.height() * pixels_per_micron),
                                 0, 1, 0, target, False)


def main():
    parser = argparse.ArgumentParser(description="map of the static drop of one rail")
    parser.add_argument("voltages")
    parser.add_argument("--rail", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tiles", type=int, default=10)
    parser.add_argument("--scale", type=float, default=0.0, help="top of the colour scale in mV, else the worst drop")
    arguments = parser.parse_args()

    level = arguments.supply if arguments.rail == "VDD" else 0.0
    names, x, y, drop = read_voltages(arguments.voltages, level)
    sizes = cell_sizes(arguments.lef_dir)
    die, cells = read_layout(arguments.layout, sizes)
    macros = [cell for cell in cells if MACROS.match(cell[1])]
    clock_cells = [cell for cell in cells if CLOCK_CELLS.match(cell[0])]
    gates = [cell for cell in cells if CLOCK_GATES.match(cell[1])]
    rooms = rooms_between(macros, die, read_room_names(arguments.settings))

    # the voltages must belong to this layout
    node_of = {name: index for index, name in enumerate(names)}
    missing = [cell[0] for cell in macros if cell[0] not in node_of]
    outside = numpy.count_nonzero((x < die[0]) | (x > die[2]) | (y < die[1]) | (y > die[3]))
    if missing or outside:
        for name in missing:
            print(f"FAIL {arguments.voltages} has no node of the macro {name}")
        if outside:
            print(f"FAIL {outside} nodes of {arguments.voltages} lie outside the die of {arguments.layout}")
        sys.exit(1)

    # worst drop in each pixel, a macro's own node filling its outline
    columns = int(numpy.ceil((die[2] - die[0]) / PIXEL))
    rows = int(numpy.ceil((die[3] - die[1]) / PIXEL))
    grid = numpy.full((rows, columns), numpy.nan)
    column_index = numpy.clip(((x - die[0]) / PIXEL).astype(int), 0, columns - 1)
    row_index = numpy.clip(((y - die[1]) / PIXEL).astype(int), 0, rows - 1)
    numpy.fmax.at(grid, (row_index, column_index), drop)
    for name, master, left, bottom, width, height, orient in macros:
        window = grid[int((bottom - die[1]) / PIXEL):int((bottom + height - die[1]) / PIXEL),
                      int((left - die[0]) / PIXEL):int((left + width - die[0]) / PIXEL)]
        window[numpy.isnan(window)] = drop[node_of[name]]
        numpy.fmax(window, drop[node_of[name]], out=window)

    # worst tiles
    tile_columns = int(numpy.ceil((die[2] - die[0]) / TILE))
    tile_rows = int(numpy.ceil((die[3] - die[1]) / TILE))
    worst = numpy.zeros((tile_rows, tile_columns))
    where = numpy.full((tile_rows, tile_columns), -1)
    tile_column = numpy.clip(((x - die[0]) / TILE).astype(int), 0, tile_columns - 1)
    tile_row = numpy.clip(((y - die[1]) / TILE).astype(int), 0, tile_rows - 1)
    for index in numpy.argsort(drop):
        worst[tile_row[index], tile_column[index]] = drop[index]
        where[tile_row[index], tile_column[index]] = index
    order = numpy.argsort(worst, axis=None)[::-1][:arguments.tiles]

    lines = [f"{arguments.rail} drop from {arguments.voltages}, layout {arguments.layout}",
             f"worst {drop.max() * 1e3:.2f} mV ({100.0 * drop.max() / arguments.supply:.2f} % of {arguments.supply} V) "
             f"over {len(drop)} nodes, mean {drop.mean() * 1e3:.2f} mV",
             f"{len(clock_cells)} clock buffers, {len(gates)} clock gates", ""]
    for rank, flat in enumerate(order, 1):
        row, column = divmod(int(flat), tile_columns)
        box = (die[0] + column * TILE, die[1] + row * TILE, die[0] + (column + 1) * TILE, die[1] + (row + 1) * TILE)
        node = where[row, column]
        room, touched, buffers, gated, share = describe_tile(box, macros, clock_cells, gates, rooms)
        lines.append(f"{rank:2d}. tile {box[0]:.0f}-{box[2]:.0f} x {box[1]:.0f}-{box[3]:.0f} um, {room}: "
                     f"{worst[row, column] * 1e3:.2f} mV ({100.0 * worst[row, column] / arguments.supply:.2f} %) "
                     f"at {names[node]} ({x[node]:.1f}, {y[node]:.1f})")
        for item in touched:
            lines.append(f"      macro {item}")
        lines.append(f"      {len(buffers)} clock buffers and {len(gated)} clock gates, "
                     f"{100.0 * share:.1f} % of the tile")
        for name, master, *_ in (buffers + gated)[:4]:
            lines.append(f"        {name} {master}")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as out:
        out.write(report)
    print(report, end="")

    draw(arguments.picture, arguments.rail, die, grid, macros, clock_cells, arguments.supply, arguments.scale)
    if not os.path.isfile(arguments.picture):
        fail(f"no picture written to {arguments.picture}")


if __name__ == "__main__":
    main()
