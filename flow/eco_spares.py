#!/usr/bin/env python3
"""Spare cells that would have made a base-layer ECO metal-only, estimated from the cells that it added."""

import argparse
import math
import re
import sys
import tkinter
from collections import Counter, defaultdict

LANE = re.compile(r"^u_lane_(\d+)\.u_release_engine\.")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SKIPPED_PINS = {"CLK", "SE", "SI"}
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|wire|split|hold)\d+$")
REPAIR_LOGIC = re.compile(r"^remap\d+$")

CLASSES = [
    ("scan flop", r"^SDF"),
    ("flop", r"^DFF"),
    ("clock gate", r"^ICG"),
    ("inverter", r"^INV"),
    ("buffer", r"^(BUF|HB)"),
    ("NAND/NOR/AND/OR", r"^(NAND|NOR|AND|OR)\d"),
    ("AOI/OAI/AO/OA", r"^(AOI|OAI|AO|OA|A2O|O2A)\d"),
    ("XOR/XNOR", r"^(XOR|XNOR)"),
    ("MUX", r"^MUX"),
    ("full/half adder", r"^(FA|HA|MAJ)"),
    ("tie", r"^TIE"),
]

# Each function is rebuilt from the spare kinds that the settings name. An
# entry lists ways to build it from other functions, and the way with the
# fewest spares that ends in kinds of the set counts. A larger gate stands in
# for a smaller one with inputs tied, and no inversion is pushed through.
DECOMPOSITIONS = {
    "SDFH": [["SDFH"]],
    "DFFHQN": [["SDFH"]],
    "INV": [["NAND2"], ["NOR2"]],
    "BUF": [["INV", "INV"], ["AND2"], ["OR2"]],
    "HB1": [["BUF"]],
    "HB2": [["BUF"]],
    "HB3": [["BUF"]],
    "HB4": [["BUF"]],
    "NAND2": [["AOI21"], ["OAI21"], ["AOI22"], ["AND2", "INV"]],
    "NOR2": [["OAI21"], ["AOI21"], ["OAI22"], ["OR2", "INV"]],
    "AND2": [["NAND2", "INV"], ["AO21"], ["OA21"], ["AO22"]],
    "OR2": [["NOR2", "INV"], ["AO21"], ["OA21"], ["AO22"]],
    "AND3": [["AND2", "AND2"], ["NAND2", "NOR2", "INV"]],
    "OR3": [["OR2", "OR2"], ["NOR2", "NAND2", "INV"]],
    "NAND3": [["AND2", "NAND2"], ["NAND2", "NAND2", "INV"]],
    "NOR3": [["OR2", "NOR2"], ["NOR2", "NOR2", "INV"]],
    "AND4": [["AND2", "AND2", "AND2"], ["NAND2", "NAND2", "NOR2"]],
    "OR4": [["OR2", "OR2", "OR2"], ["NOR2", "NOR2", "NAND2"]],
    "AND5": [["AND2", "AND2", "AND2", "AND2"], ["NAND2", "NAND2", "NAND2", "NOR2", "INV"]],
    "OR5": [["OR2", "OR2", "OR2", "OR2"], ["NOR2", "NOR2", "NOR2", "NAND2", "INV"]],
    "AOI21": [["AOI22"], ["AO21", "INV"], ["AND2", "NOR2"]],
    "OAI21": [["OAI22"], ["OA21", "INV"], ["OR2", "NAND2"]],
    "AOI22": [["AND2", "AOI21"], ["AO22", "INV"]],
    "OAI22": [["OR2", "OAI21"], ["OR2", "OR2", "NAND2"]],
    "AO21": [["AOI21", "INV"], ["AOI22", "INV"], ["AND2", "OR2"]],
    "OA21": [["OAI21", "INV"], ["OAI22", "INV"], ["OR2", "AND2"]],
    "AO22": [["AOI22", "INV"], ["AND2", "AO21"]],
    "OA22": [["OAI22", "INV"], ["OR2", "OA21"]],
    "OA211": [["OA21", "AND2"], ["OAI22", "NOR2", "INV"]],
    "AO211": [["AO21", "OR2"], ["AOI22", "NAND2", "INV"]],
    "AO221": [["AO22", "OR2"], ["AOI22", "NAND2", "INV"]],
    "OA221": [["OR2", "OA21", "AND2"], ["OAI22", "NOR2", "INV"]],
    "AO31": [["AND2", "AO21"], ["AOI22", "NAND2", "INV"]],
    "OA31": [["OR2", "OA21"], ["OAI22", "NOR2", "INV"]],
    "AO32": [["AND2", "AO22"], ["AOI22", "NAND2", "INV", "INV"]],
    "AO33": [["AND2", "AND2", "AO22"], ["AOI22", "NAND2", "NAND2", "INV", "INV", "INV"]],
    "OA33": [["OR2", "OR2", "OR2", "OA21"], ["OAI22", "NOR2", "NOR2", "INV", "INV", "INV"]],
    "AO222": [["AO22", "AO21"], ["AOI22", "NAND2", "NAND2", "INV", "INV"]],
    "OA222": [["OR2", "OA21", "OA21"], ["OAI22", "NOR2", "NOR2", "INV", "INV"]],
    "AO322": [["AND2", "AO22", "AO21"], ["AOI22", "NAND2", "NAND2", "NAND2", "INV", "INV"]],
    "OA322": [["OR2", "OR2", "OA21", "OA21"], ["OAI22", "NOR2", "NOR2", "NOR2", "INV", "INV"]],
    "AO331": [["AND2", "AND2", "AO22", "OR2"], ["AOI22", "NAND2", "NAND2", "NAND2", "INV", "INV", "INV"]],
    "OA331": [["OR2", "OR2", "OR2", "OA21", "AND2"], ["OAI22", "NOR2", "NOR2", "NOR2", "INV", "INV", "INV"]],
    "AO332": [["AND2", "AND2", "AO22", "AO21"], ["AOI22", "NAND2", "NAND2", "NAND2", "NAND2", "INV", "INV"]],
    "OA332": [["OR2", "OR2", "OR2", "OA21", "OA21"], ["OAI22", "NOR2", "NOR2", "NOR2", "NOR2", "INV", "INV"]],
    "AOI211": [["AO21", "NOR2"], ["AOI22", "NOR2"]],
    "OAI211": [["OA21", "NAND2"], ["OAI22", "NAND2"]],
    "AOI221": [["AO22", "NOR2"], ["AOI22", "NOR2"]],
    "OAI221": [["OR2", "OA21", "NAND2"], ["OAI22", "NAND2"]],
    "AOI222": [["AO22", "AOI21"], ["AOI22", "NAND2", "NOR2"]],
    "OAI222": [["OR2", "OA21", "OAI21"], ["OAI22", "NOR2", "NAND2"]],
    "AOI31": [["AND2", "AOI21"], ["AOI22", "NAND2"]],
    "OAI31": [["OR2", "OAI21"], ["OAI22", "NOR2"]],
    "AOI32": [["AND2", "AND2", "AOI21"], ["AOI22", "NAND2", "INV"]],
    "OAI32": [["OR2", "OR2", "OAI21"], ["OAI22", "NOR2", "INV"]],
    "AOI33": [["AND2", "AND2", "AND2", "AOI21"], ["AOI22", "NAND2", "NAND2", "INV", "INV"]],
    "OAI33": [["OR2", "OR2", "OR2", "OAI21"], ["OAI22", "NOR2", "NOR2", "INV", "INV"]],
    "TIEHI": [["TIEHI"]],
    "TIELO": [["TIELO"]],
    "XOR2": [["XNOR2", "INV"]],
    "XNOR2": [["XOR2", "INV"]],
    "MAJ": [["OR2", "AO22"], ["AOI22", "NOR2", "INV", "INV"]],
    "HA": [["XOR2", "AND2"]],
    "FA": [["XOR2", "XOR2", "MAJ"]],
}


def read_settings(path):
    """Masters and counts of one lane's spares, and the cluster size."""
    try:
        tcl = tkinter.Tcl()
        tcl.eval(f"source {{{path}}}")
        groups = tcl.splitlist(tcl.getvar("spare_groups"))[0::2]
        per_lane = Counter()
        for group in groups:
            words = tcl.splitlist(tcl.getvar(f"spare_{group}_cells"))
            for master, count in zip(words[0::2], words[1::2]):
                per_lane[str(master)] += int(count)
        cluster = int(tcl.getvar("spare_cluster_size"))
    except (tkinter.TclError, ValueError) as error:
        fail(f"cannot read the spare cells of {path}: {error}")
    if not per_lane:
        fail(f"{path} names no spare cell")
    return per_lane, cluster


def remap(base, kinds, visiting=()):
    """Fewest spares of the kinds that build a function, or None."""
    if base in kinds:
        return Counter({base: 1})
    if base in visiting:
        return None
    best = None
    for parts in DECOMPOSITIONS.get(base, []):
        total = Counter()
        for part in parts:
            built = remap(part, kinds, visiting + (base,))
            if built is None:
                break
            total += built
        else:
            if best is None or sum(total.values()) < sum(best.values()):
                best = total
    return best


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def function(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x[0-9p]+[a-zA-Z]*$", "", base)


def cell_class(master):
    for name, pattern in CLASSES:
        if re.match(pattern, master):
            return name
    return "other"


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        try:
            lef = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    macros[macro] = {"class": None, "size": None, "outputs": set()}
                elif macro is None:
                    continue
                elif words[0] == "CLASS":
                    macros[macro]["class"] = words[1]
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path}:{number}: cannot parse SIZE of {macro}")
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "OUTPUT":
                        macros[macro]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if macros[macro]["size"] is None:
                        fail(f"{path}: {macro} has no SIZE")
                    macro = None
                    pin = None
    if not macros:
        fail("no macro in the LEF files")
    return macros


def read_changes(path):
    added = {}
    removed = {}
    try:
        report = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("added", "removed"):
                if len(words) != 3 or not re.fullmatch(r"[A-Za-z0-9_]+", words[2]):
                    fail(f"{path}:{number}: cannot parse '{line.strip()}'")
                (added if words[0] == "added" else removed)[words[1]] = words[2]
            elif words[0] in ("chained", "rerouted"):
                continue
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not added:
        fail(f"{path}: no added cell")
    return added, removed


def read_figures(path):
    added = []
    removed = []
    try:
        report = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    counts = {}
    with report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
            if words[0] == "added":
                added.append(words[1])
            elif words[0] == "removed":
                removed.append(words[1])
            elif words[0] in ("resized", "moved", "added_register"):
                continue
            elif words[1].isdigit():
                counts[words[0]] = int(words[1])
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if counts.get("cells_added") != len(added) or counts.get("cells_removed") != len(removed):
        fail(f"{path}: the counts do not match the lists of added and removed cells")
    return added, removed


def read_cone_ends(path):
    changed = []
    new = []
    try:
        report = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words or words[0] in ("eco_cones:", "rectified") or words[:3] == ["no", "single", "net"]:
                continue
            if words[0] == "changed" and len(words) == 2:
                changed.append(words[1])
            elif words[:2] == ["new", "register"] and len(words) == 3:
                new.append(words[2])
            elif words[:4] == ["enable", "in", "D", "of"] and len(words) == 5:
                continue
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    if not changed:
        fail(f"{path}: no changed register")
    return set(changed + new)


def read_def(path):
    cells = {}
    pins = defaultdict(list)
    nets = {}
    units = None
    site = None
    section = None
    entry = []
    net = None
    connecting = False
    try:
        layout = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with layout:
        for number, line in enumerate(layout, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "ROW" and "STEP" in words:
                    site = int(words[words.index("STEP") + 1])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                entry.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(entry)
                entry = []
                words = text.split()
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", text)
                if len(words) < 3 or words[0] != "-" or not place:
                    fail(f"{path}:{number}: cannot parse component '{text[:80]}'")
                cells[words[1].replace("\\", "")] = (words[2], int(place.group(1)), int(place.group(2)))
                continue

            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
                nets[net] = []
                connecting = True
            if connecting:
                head = "" if stripped.startswith("+") else stripped.split(" + ", 1)[0]
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    instance = instance.replace("\\", "")
                    nets[net].append((instance, pin))
                    if instance != "PIN":
                        pins[instance].append((pin, net))
                if " + " in stripped or stripped.startswith("+"):
                    connecting = False
            if stripped.endswith(";"):
                connecting = False
    if units is None or site is None or not cells or not nets:
        fail(f"{path}: no UNITS, ROW, COMPONENTS or NETS")
    return {"cells": cells, "pins": pins, "nets": nets, "units": units, "site": site / units}


def lane_cones(layout, macros):
    """Fan-in of every lane's release-engine registers and their clock gates, back to registers, macros and ports."""
    cells = layout["cells"]
    pins = layout["pins"]
    nets = layout["nets"]

    def master(name):
        if cells[name][0] not in macros:
            fail(f"{cells[name][0]} of {name} is in no LEF")
        return macros[cells[name][0]]

    def driver(net):
        for instance, pin in nets[net]:
            if instance != "PIN" and pin in master(instance)["outputs"]:
                return instance
        return None

    cones = defaultdict(set)
    registers = defaultdict(set)
    for name, (cell_master, _, _) in cells.items():
        match = LANE.match(name)
        if match and SEQUENTIAL.match(cell_master):
            registers[int(match.group(1))].add(name)

    for lane, members in registers.items():
        roots = set(members)
        for name in members:
            for pin, net in pins[name]:
                if pin != "CLK":
                    continue

                # back through the clock tree to the gate
                source = driver(net)
                while source and re.match(r"^(BUF|INV|CKINV|HB)", cells[source][0]):
                    inputs = [net for pin, net in pins[source] if pin not in master(source)["outputs"]]
                    source = driver(inputs[0]) if len(inputs) == 1 else None
                if source and cells[source][0].startswith("ICG"):
                    roots.add(source)
        cone = set(roots)
        stack = list(roots)
        while stack:
            name = stack.pop()
            outputs = master(name)["outputs"]
            for pin, net in pins[name]:
                if pin in outputs or pin in SKIPPED_PINS:
                    continue
                source = driver(net)
                if source is None or source in cone:
                    continue
                source_master = cells[source][0]
                if SEQUENTIAL.match(source_master) or macros[source_master]["class"] != "CORE":
                    continue
                cone.add(source)
                stack.append(source)
        cones[lane] = cone
    if not cones:
        fail("no release-engine register found in the layout")
    return registers, cones


def fan_out(layout, macros, name):
    """Lanes of the registers, macros and ports that a cell drives through logic, or None outside the lanes."""
    cells = layout["cells"]
    pins = layout["pins"]
    nets = layout["nets"]
    lanes = set()
    seen = {name}
    stack = [name]
    while stack:
        current = stack.pop()
        outputs = macros[cells[current][0]]["outputs"]
        for pin, net in pins[current]:
            if pin not in outputs:
                continue
            for instance, _ in nets[net]:
                if instance in seen:
                    continue
                seen.add(instance)
                if instance == "PIN":
                    lanes.add(None)
                    continue
                sink = cells[instance][0]
                if SEQUENTIAL.match(sink) or macros[sink]["class"] != "CORE":
                    match = re.match(r"^u_lane_(\d+)\.", instance)
                    lanes.add(int(match.group(1)) if match else None)
                else:
                    stack.append(instance)
    return lanes


def register_name(name):
    return re.sub(r"\$_[A-Z][A-Za-z0-9_]*$", "", name)


def area(master_name, macros):
    width, height = macros[master_name]["size"]
    return width * height


def box(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="added and removed cells with masters, as the cone step wrote them")
    parser.add_argument("figures", help="added and removed cells of the ECO layout against the release")
    parser.add_argument("cones", help="registers and clock gates whose cones the patch changed")
    parser.add_argument("eco_def")
    parser.add_argument("release_def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl", help="settings that name the spare cells of a lane")
    args = parser.parse_args()

    cone_added, cone_removed = read_changes(args.cells)
    added_names, removed_names = read_figures(args.figures)
    cone_ends = read_cone_ends(args.cones)
    macros = read_lef(args.lef)
    spare_set, cluster_size = read_settings(args.settings)
    for name, cell_master in list(cone_added.items()) + list(cone_removed.items()) + [("spare", m) for m in spare_set]:
        if cell_master not in macros:
            fail(f"{cell_master} of {name} is in no LEF")

    # kinds of the set by function, each costed at its most numerous master
    kind_masters = defaultdict(Counter)
    for cell_master, count in spare_set.items():
        kind_masters[function(cell_master)][cell_master] += count
    kinds = sorted(kind_masters)
    spare_masters = {kind: max(sorted(masters.items()), key=lambda item: item[1])[0] for kind, masters in kind_masters.items()}

    release = read_def(args.release_def)
    release_registers, release_cones = lane_cones(release, macros)
    lanes = sorted(release_cones)
    units = release["units"]
    site = release["site"]
    for name in removed_names:
        if name not in release["cells"]:
            fail(f"removed cell {name} is not in {args.release_def}")
        if name in cone_removed and cone_removed[name] != release["cells"][name][0]:
            fail(f"removed cell {name} is {release['cells'][name][0]} in the release, not {cone_removed[name]}")

    die_cells = 0.0
    die_macros = 0.0
    for name, (cell_master, _, _) in release["cells"].items():
        if cell_master not in macros:
            fail(f"{cell_master} of {name} is in no LEF")
        if macros[cell_master]["class"] != "CORE":
            die_macros += area(cell_master, macros)
        elif not NOT_LOGIC.match(cell_master):
            die_cells += area(cell_master, macros)
    engine_area = {lane: sum(area(release["cells"][name][0], macros) for name in release_cones[lane]) for lane in lanes}
    engine_points = {lane: [release["cells"][name][1:] for name in release_registers[lane]] for lane in lanes}
    engine_box = {lane: box(engine_points[lane]) for lane in lanes}
    removed_lane = {}
    for name in removed_names:
        owners = [lane for lane in lanes if name in release_cones[lane]]
        removed_lane[name] = owners[0] if len(owners) == 1 else None
    del release

    eco = read_def(args.eco_def)
    _, eco_cones = lane_cones(eco, macros)
    ends = defaultdict(list)
    for name, (cell_master, x, y) in eco["cells"].items():
        if register_name(name) not in cone_ends:
            continue
        by_name = re.match(r"^u_lane_(\d+)\.", name)
        owners = [int(by_name.group(1))] if by_name else [lane for lane in lanes if name in eco_cones[lane]]
        if len(owners) != 1:
            fail(f"cone end {name} is in {len(owners)} lanes")
        ends[owners[0]].append((x, y))
    if sum(len(points) for points in ends.values()) != len(cone_ends):
        fail(f"{len(cone_ends)} cone ends in {args.cones}, {sum(len(points) for points in ends.values())} of them in {args.eco_def}")

    added = {}
    method = Counter()
    for name in added_names:
        if name not in eco["cells"]:
            fail(f"added cell {name} is not in {args.eco_def}")
        cell_master, x, y = eco["cells"][name]
        owners = [lane for lane in lanes if name in eco_cones[lane]]
        match = LANE.match(name)
        if match:
            lane = int(match.group(1))
            method["by name"] += 1
        elif len(owners) == 1:
            lane = owners[0]
            method["by the cone it feeds"] += 1
        else:
            served = fan_out(eco, macros, name)
            if len(served) == 1:
                lane = served.pop()
                method["by the registers it drives" if lane is not None else "outside the lanes"] += 1
            else:
                def outside(lane):
                    left, bottom, right, top = engine_box[lane]
                    return max(left - x, 0, x - right) + max(bottom - y, 0, y - top)
                lane = min(lanes, key=outside)
                method["by placement"] += 1
        if REPAIR_BUFFER.match(name):
            origin = "repair buffer"
        elif REPAIR_LOGIC.match(name):
            origin = "repair logic"
        elif match:
            origin = "new register"
        else:
            origin = "cone logic"
        added[name] = {"master": cell_master, "lane": lane, "x": x, "y": y, "origin": origin}
    del eco

    resized = sum(1 for name, cell_master in cone_added.items() if name in added and added[name]["master"] != cell_master)
    dropped = sum(1 for name in cone_added if name not in added)
    print(f"eco_spares: {len(added)} cells added and {len(removed_names)} removed in the ECO layout")
    print(f"eco_spares: {len(cone_added)} cells copied in by the cone step, {resized} of them resized and {dropped} replaced by the repair")
    print("eco_spares: lane of each added cell " + ", ".join(f"{count} {how}" for how, count in sorted(method.items())))
    print()

    columns = lanes + ([None] if any(cell["lane"] is None for cell in added.values()) else [])
    titles = [f"Lane {lane}" if lane is not None else "Outside" for lane in columns]

    def sites(master_name):
        return round(macros[master_name]["size"][0] / site)

    # added cells by class and lane
    print("Added cells by class and lane")
    print()
    classes = [name for name, _ in CLASSES] + ["other"]
    counts = defaultdict(Counter)
    widths = Counter()
    for cell in added.values():
        kind = cell_class(function(cell["master"]))
        counts[kind][cell["lane"]] += 1
        widths[kind] += sites(cell["master"])
    rows = []
    for kind in classes:
        if counts[kind]:
            rows.append([kind] + [counts[kind][lane] for lane in columns] + [sum(counts[kind].values()), widths[kind]])
    rows.append(["total"] + [sum(counts[kind][lane] for kind in classes) for lane in columns] + [len(added), sum(widths.values())])
    table(["Class"] + titles + ["Total", "Sites"], rows)

    print("Added cells by origin and lane")
    print()
    rows = []
    for origin in ("new register", "cone logic", "repair logic", "repair buffer"):
        members = [cell for cell in added.values() if cell["origin"] == origin]
        per_lane = Counter(cell["lane"] for cell in members)
        rows.append([origin] + [per_lane[lane] for lane in columns] + [len(members), sum(sites(cell["master"]) for cell in members)])
    table(["Origin"] + titles + ["Total", "Sites"], rows)

    # placement against the release engine
    def corners(points):
        left, bottom, right, top = box(points)
        return f"{left / units:.0f} {bottom / units:.0f} {right / units:.0f} {top / units:.0f}"

    def farthest(members, points):
        distance, name = max((min(abs(cell["x"] - x) + abs(cell["y"] - y) for x, y in points), name)
                             for name, cell in members.items())
        return f"{distance / units:.1f} ({name})"

    print("Placement of the added cells (um, box as left bottom right top, distance Manhattan)")
    print()
    rows = []
    for lane in lanes:
        members = {name: cell for name, cell in added.items() if cell["lane"] == lane}
        logic = {name: cell for name, cell in members.items() if cell["origin"] != "repair buffer"}
        rows.append([
            lane,
            corners([(cell["x"], cell["y"]) for cell in members.values()]),
            corners(ends[lane]),
            corners(engine_points[lane]),
            farthest(members, ends[lane]),
            farthest(logic, ends[lane]),
            farthest(members, engine_points[lane]),
        ])
    table(["Lane", "Added cells", "Changed registers", "Release-engine registers", "Farthest from a changed one",
           "Same without repair buffers", "Farthest from any"], rows)

    # remapping onto spare kinds
    need = defaultdict(Counter)
    for name, cell in added.items():
        base = function(cell["master"])
        built = remap(base, kinds)
        if built is None:
            fail(f"no spare mapping for {base} ({name}) onto the kinds {' '.join(kinds)}")
        for kind, count in built.items():
            need[cell["lane"]][kind] += count
    for lane in lanes:
        for tie in ("TIEHI", "TIELO"):
            if tie in kinds:
                need[lane][tie] = max(need[lane][tie], 1)
    allotment = {kind: max(need[lane][kind] for lane in lanes) for kind in kinds}

    print("Spare kinds needed, remapped by class, against one lane's spares of the settings")
    print()
    rows = []
    for kind in kinds:
        held = sum(kind_masters[kind].values())
        rows.append([kind, spare_masters[kind]] + [need[lane][kind] for lane in columns] + [allotment[kind], held,
                    "" if allotment[kind] <= held else "short"])
    rows.append(["total", ""] + [sum(need[lane].values()) for lane in columns] + [sum(allotment.values()),
                sum(spare_set.values()), ""])
    table(["Kind", "Master"] + titles + ["Per lane", "In the set", ""], rows)

    nand2 = area("NAND2xp5_ASAP7_75t_R", macros)
    added_area = sum(area(cell["master"], macros) for cell in added.values())
    added_logic = sum(area(cell["master"], macros) for cell in added.values() if cell["origin"] != "repair buffer")
    removed_area = sum(area(cone_removed[name], macros) for name in removed_names if name in cone_removed)
    spare_area = sum(count * area(spare_masters[kind], macros) for kind, count in allotment.items())
    spare_cells = sum(allotment.values())
    mean_engine = sum(engine_area.values()) / len(lanes)
    print("Cost of the allotment")
    print()
    rows = [
        ["added cells", f"{added_area:.1f} um2", f"{added_area / nand2:.0f} NAND2xp5"],
        ["added cells without repair buffers", f"{added_logic:.1f} um2", f"{added_logic / nand2:.0f} NAND2xp5"],
        ["removed cells", f"{removed_area:.1f} um2", f"{removed_area / nand2:.0f} NAND2xp5"],
        ["spare cells, one lane", f"{spare_cells} cells, {spare_area:.1f} um2", f"{spare_area / nand2:.0f} NAND2xp5"],
        ["spare cells, all lanes", f"{spare_cells * len(lanes)} cells, {spare_area * len(lanes):.1f} um2",
         f"{spare_area * len(lanes) / nand2:.0f} NAND2xp5"],
        ["release engine, one lane (fan-in cells)", f"{min(engine_area.values()):.0f} to {max(engine_area.values()):.0f} um2",
         f"spares {100 * spare_area / mean_engine:.1f} %"],
        ["standard cells of the release without taps", f"{die_cells:.0f} um2", f"spares {100 * spare_area * len(lanes) / die_cells:.2f} %"],
        ["macros of the release", f"{die_macros:.0f} um2", ""],
    ]
    table(["Figure", "Value", "Ratio"], rows)

    # spread over each lane's register box in clusters
    print(f"Placement rule: clusters of about {cluster_size} spare cells on a square grid over the release-engine register box")
    print()
    rows = []
    for lane in lanes:
        left, bottom, right, top = engine_box[lane]
        region = (right - left) * (top - bottom) / units / units
        clusters = math.ceil(spare_cells / cluster_size)
        rows.append([lane, f"{region:.0f} um2", clusters, f"{math.sqrt(region / clusters):.1f} um"])
    table(["Lane", "Register box", "Clusters", "Pitch"], rows)

    # freed release cells of the same function in the same lane
    freed = defaultdict(Counter)
    for name in removed_names:
        lane = removed_lane[name]
        if lane is not None and name in cone_removed:
            freed[lane][function(cone_removed[name])] += 1
    wanted = defaultdict(Counter)
    for cell in added.values():
        if cell["origin"] in ("cone logic", "repair logic") and cell["lane"] is not None:
            wanted[cell["lane"]][function(cell["master"])] += 1
    print("eco_spares: added logic cells with a removed cell of the same function in the same lane: "
          + ", ".join(f"lane {lane} {sum(min(count, freed[lane][base]) for base, count in wanted[lane].items())}"
                      f" of {sum(wanted[lane].values())}" for lane in lanes))
    print(f"eco_spares: removed cells in one lane's fan-in {sum(1 for lane in removed_lane.values() if lane is not None)}"
          f" of {len(removed_names)}")


if __name__ == "__main__":
    main()
