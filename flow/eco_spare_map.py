#!/usr/bin/env python3
"""New cones of a functional ECO as a module for mapping onto the spare kinds, and the mapped gates placed on spare cells."""

import argparse
import gzip
import json
import math
import re
import sys
import tkinter
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)_(\d+)$")
LANE_NAME = re.compile(r"^u_lane_(\d+)\.")


def read_plan(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def rows(variable):
        result = []
        for row in tcl.splitlist(tcl.getvar(variable)):
            words = []
            for word in tcl.splitlist(row):
                parts = tcl.splitlist(word)
                words.append(tuple(parts) if len(parts) > 1 else str(word))
            result.append(words)
        return result

    plan = {name: rows(name) for name in ("eco_changed_pins", "eco_new_cells", "eco_new_nets", "eco_cell_pins",
                                          "eco_new_registers")}
    if plan["eco_new_registers"]:
        sys.exit("eco_spare_map: the plan adds registers; this step maps combinational cones only")
    return plan


def read_liberty_text(paths, masters):
    """Output functions and pin directions of the named cells."""
    functions = defaultdict(dict)
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    functions[cell][pin] = match.group(1)
    return functions, directions


def verilog_expression(text, names):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        parts = [product()]
        while peek() in ("+", "|"):
            take()
            parts.append(product())
        return "(" + " | ".join(parts) + ")"

    def product():
        parts = [exclusive()]
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            parts.append(exclusive())
        return "(" + " & ".join(parts) + ")"

    def exclusive():
        parts = [factor()]
        while peek() == "^":
            take()
            parts.append(factor())
        return "(" + " ^ ".join(parts) + ")"

    def factor():
        token = take()
        if token == "!":
            value = "~" + factor()
        elif token == "(":
            value = expression()
            take()
        elif token in ("0", "1"):
            value = "1'b" + token
        else:
            value = names[token]
        while peek() == "'":
            take()
            value = "~" + value
        return value

    return expression()


def reference_key(reference):
    return "/".join(reference) if isinstance(reference, tuple) else reference


def write_module(args):
    plan = read_plan(args.plan)
    masters = {row[1] for row in plan["eco_new_cells"]}
    functions, directions = read_liberty_text(args.liberty, masters)
    inputs = {}
    internal = {}
    cell_pins = defaultdict(dict)
    for cell, pin, reference in plan["eco_cell_pins"]:
        if reference[0] == "new":
            internal[reference[1]] = f"n_{reference[1]}"
            cell_pins[cell][pin] = internal[reference[1]]
        elif reference[0] in ("pin", "port"):
            key = reference_key(reference)
            if key not in inputs:
                inputs[key] = f"in_{len(inputs)}"
            cell_pins[cell][pin] = inputs[key]
        else:
            sys.exit(f"eco_spare_map: reference {reference} of {cell}/{pin} is not known")
    outputs = {}
    for cell, pin, reference in plan["eco_changed_pins"]:
        if reference[0] == "new":
            outputs[reference[1]] = internal[reference[1]]
    lines = []
    for cell, master in plan["eco_new_cells"]:
        for pin, net in sorted(cell_pins[cell].items()):
            if directions[master].get(pin) != "output":
                continue
            names = {p: n for p, n in cell_pins[cell].items() if directions[master].get(p) == "input"}
            function = functions[master].get(pin)
            if function is None:
                sys.exit(f"eco_spare_map: {master}/{pin} has no function")
            lines.append((net, verilog_expression(function, names)))

    # A logic input that many gates of one output's cone read, such as the
    # merge select of a lane, selects between two copies of the cone with the
    # input held at 0 and at 1. Synthesis then reads it last, where it
    # otherwise muxes the operands first and puts the select under a tree.
    expressions = dict(lines)
    register_inputs = {name for key, name in inputs.items() if key.split("/")[-1] in ("Q", "QN")}
    split = {}
    for net in sorted(outputs):
        cone = []
        stack = [internal[net]]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in expressions:
                continue
            seen.add(current)
            cone.append(current)
            stack.extend(re.findall(r"\bn_\w+", expressions[current]))
        reads = defaultdict(int)
        for current in cone:
            for word in re.findall(r"\bin_\d+\b", expressions[current]):
                if word not in register_inputs:
                    reads[word] += 1
        if reads:
            select, count = max(sorted(reads.items()), key=lambda item: item[1])
            if count >= args.split_reads:
                split[net] = (select, cone)
    body = [f"  assign {net} = {expression};" for net, expression in lines]
    extra_wires = []
    finals = {}
    for net, (select, cone) in sorted(split.items()):
        for value in (0, 1):
            for current in cone:
                copy = re.sub(r"\b(n_\w+)\b", lambda match: f"{match.group(1)}__{value}" if match.group(1) in cone else match.group(1),
                              expressions[current])
                copy = re.sub(rf"\b{select}\b", f"1'b{value}", copy)
                extra_wires.append(f"{current}__{value}")
                body.append(f"  assign {current}__{value} = {copy};")
        finals[net] = f"{select} ? {internal[net]}__1 : {internal[net]}__0"
        print(f"eco_spare_map: the cone of {net} selects on {select} last")
    ports = [name for name in inputs.values()] + [f"out_{net}" for net in sorted(outputs)]
    with open(args.module, "w") as module:
        module.write(f"module {args.top} (\n  " + ",\n  ".join(ports) + "\n);\n")
        for name in inputs.values():
            module.write(f"  input {name};\n")
        for net in sorted(outputs):
            module.write(f"  output out_{net};\n")
        for net in sorted(internal.values()) + extra_wires:
            module.write(f"  wire {net};\n")
        module.write("\n".join(body) + "\n")
        for net in sorted(outputs):
            module.write(f"  assign out_{net} = {finals.get(net, internal[net])};\n")
        module.write("endmodule\n")
    with open(args.ports, "w") as table:
        json.dump({"inputs": {name: key for key, name in inputs.items()},
                   "outputs": {f"out_{net}": net for net in outputs},
                   "changed_pins": [[cell, pin, list(reference)] for cell, pin, reference in plan["eco_changed_pins"]]},
                  table, indent=1)
    with open(args.ports.rsplit(".", 1)[0] + ".tcl", "w") as table:
        table.write("set eco_inputs {\n")
        for key, name in inputs.items():
            table.write("  {" + " ".join("{" + word + "}" for word in [name] + key.split("/", 2)) + "}\n")
        table.write("}\nset eco_outputs {\n")
        for net in sorted(outputs):
            pins = [f"{{{{{cell}}} {{{pin}}}}}" for cell, pin, reference in plan["eco_changed_pins"]
                    if reference[0] == "new" and reference[1] == net]
            table.write(f"  {{{{out_{net}}} {{{' '.join(pins)}}}}}\n")
        table.write("}\n")
    print(f"eco_spare_map: {len(plan['eco_new_cells'])} cells of the plan, {len(inputs)} inputs, {len(outputs)} outputs")


def read_mapped(path):
    """Instances of the mapped module and its direct assignments."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in
                       re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)}
        instances.append((name.strip().lstrip("\\"), master, connections))
    assigns = [(left.strip().lstrip("\\").strip(), right.strip().lstrip("\\").strip())
               for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)]
    return instances, assigns


def read_def_places(path):
    places = {}
    masters = {}
    pins = {}
    with open(path) as layout:
        section = None
        pin = None
        for line in layout:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                continue
            if line.startswith("NETS"):
                break
            if section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                masters[name] = words[2]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[name] = (int(match.group(1)), int(match.group(2)))
            elif section == "pins":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    pin = match.group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    pins[pin] = (int(match.group(1)), int(match.group(2)))
    return places, masters, pins


def assign_spares(args):
    ports = json.load(open(args.ports))
    instances, assigns = read_mapped(args.mapped)
    places, masters, port_places = read_def_places(args.layout)
    output_nets = ports["outputs"]

    # nets of the mapped module: an input port stands for a net of the release
    alias = {}
    for left, right in assigns:
        alias[left] = right

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    def reference_of(net):
        net = resolve(net)
        if net in ports["inputs"]:
            key = ports["inputs"][net]
            return tuple(key.split("/", 2)) if key.startswith("pin/") else ("port", key.split("/", 1)[1])
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            sys.exit(f"eco_spare_map: the mapped module holds a constant ({net})")
        return ("new", net)

    def place_of(reference):
        if reference[0] == "pin":
            return places.get(reference[1])
        if reference[0] == "port":
            return port_places.get(reference[1])
        return None

    # each gate belongs to the lane of the ends that it feeds
    drivers = {}
    loads = defaultdict(list)
    for name, master, connections in instances:
        for pin, net in connections.items():
            net = resolve(net)
            if pin in ("Y", "CON", "SN"):
                drivers[net] = name
            else:
                loads[net].append(name)
    lane_cells = [(name, place) for name, place in places.items() if LANE_NAME.match(name)]

    # an end that synthesis named freely takes the lane that most named
    # inputs of its cone come from, and only without such inputs the lane of
    # the nearest lane cell, since the lanes' late logic lies side by side
    connections_of = {name: connections for name, _, connections in instances}

    def input_lanes(net):
        lanes_read = defaultdict(int)
        stack = [resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in drivers:
                stack.extend(resolve(n) for pin, n in connections_of[drivers[current]].items()
                             if pin not in ("Y", "CON", "SN"))
                continue
            reference = reference_of(current)
            match = LANE_NAME.match(reference[1]) if reference[0] == "pin" else None
            if match:
                lanes_read[match.group(1)] += 1
        return lanes_read

    def lane_of(cell, output):
        match = LANE_NAME.match(cell)
        if match:
            return match.group(1)
        lanes_read = input_lanes(output)
        if lanes_read:
            return max(sorted(lanes_read), key=lambda lane: lanes_read[lane])
        x, y = places[cell]
        nearest = min(lane_cells, key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))[0]
        return LANE_NAME.match(nearest).group(1)

    end_places = defaultdict(list)
    lanes = defaultdict(set)
    end_lane = {}
    for output, net in output_nets.items():
        for cell, pin, reference in ports["changed_pins"]:
            if reference[0] == "new" and reference[1] == net:
                end_places[resolve(output)].append(places[cell])
                end_lane[cell] = lane_of(cell, output)
                lanes[resolve(output)].add(end_lane[cell])
    gate_lane = {}
    for net in list(lanes):
        stack = [net]
        while stack:
            current = stack.pop()
            name = drivers.get(current)
            if name is None:
                continue
            if name in gate_lane:
                gate_lane[name] |= lanes[net]
                continue
            gate_lane[name] = set(lanes[net])
            connections = next(c for n, m, c in instances if n == name)
            for pin, input_net in connections.items():
                if pin != "Y":
                    stack.append(resolve(input_net))
    for name, _, _ in instances:
        if len(gate_lane.get(name, ())) != 1:
            sys.exit(f"eco_spare_map: gate {name} feeds lanes {sorted(gate_lane.get(name, ()))}")

    # free spares of each lane by master
    free = defaultdict(list)
    for name, master in masters.items():
        match = SPARE_NAME.match(name)
        if match and name in places:
            free[(match.group(1), master)].append(name)
    if args.used:
        for name in open(args.used).read().split():
            for key in free:
                if name in free[key]:
                    free[key].remove(name)

    # places of the gates: each at the mean of what it connects, ends and
    # release nets fixed, a few rounds from the mean of its fixed neighbours
    neighbours = defaultdict(list)
    fixed = defaultdict(list)
    for name, master, connections in instances:
        for pin, net in connections.items():
            net = resolve(net)
            reference = reference_of(net)
            place = place_of(reference)
            if place:
                fixed[name].append(place)
            if net in drivers and drivers[net] != name:
                neighbours[name].append(drivers[net])
            for other in loads.get(net, []):
                if other != name:
                    neighbours[name].append(other)
            fixed[name].extend(end_places.get(net, []))
    position = {}
    for name, _, _ in instances:
        points = fixed[name]
        if not points:
            points = [places[cell] for cell in end_lane if end_lane[cell] in gate_lane[name]]
        position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(30):
        following = {}
        for name, _, _ in instances:
            points = fixed[name] + [position[other] for other in neighbours[name]] or [position[name]]
            following[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        position = following

    # gates with the most fixed pins first take the nearest free spare of
    # their kind in their lane; where the lane has none left at the mapped
    # threshold, a spare of the same kind at a lower one stands in, since it
    # is only faster
    def pool_of(lane, master):
        kind, threshold = master.rsplit("_", 1)
        lower = {"R": ["R", "L", "SL"], "L": ["L", "SL"]}.get(threshold, [threshold])
        for choice in lower:
            if free.get((lane, f"{kind}_{choice}")):
                return free[(lane, f"{kind}_{choice}")]
        return []

    chosen = {}
    wanted = dict(position)
    missing = defaultdict(int)
    order = sorted(instances, key=lambda item: (-len(fixed[item[0]]), item[0]))
    for name, master, _ in order:
        lane = next(iter(gate_lane[name]))
        pool = pool_of(lane, master)
        if not pool:
            missing[(lane, master)] += 1
            continue
        x, y = position[name]
        best = min(pool, key=lambda spare: (math.hypot(places[spare][0] - x, places[spare][1] - y), spare))
        pool.remove(best)
        chosen[name] = best
        position[name] = places[best]
    if missing:
        for (lane, master), count in sorted(missing.items()):
            print(f"eco_spare_map: lane {lane} lacks {count} spare {master}")
        sys.exit(f"eco_spare_map: {sum(missing.values())} gates found no free spare of their kind")
    lower = sum(1 for name, master, _ in instances if masters[chosen[name]] != master)

    # the plan of the edit: spare pins, and the ends that move to new nets
    with open(args.edit, "w") as edit:
        edit.write("set eco_spare_pins {\n")
        for name, master, connections in sorted(instances):
            for pin, net in sorted(connections.items()):
                net = resolve(net)
                reference = reference_of(net)
                if reference[0] == "new":
                    reference = ("new", output_nets.get(net, f"eco_spare_net_{net}"))
                edit.write("  {" + " ".join("{" + w + "}" for w in (chosen[name], pin)) + " {"
                           + " ".join("{" + w + "}" for w in reference) + "}}\n")
        edit.write("}\nset eco_changed_pins {\n")
        for cell, pin, reference in ports["changed_pins"]:
            if reference[0] == "new":
                out = next(o for o, n in output_nets.items() if n == reference[1])
                reference = reference_of(out)
                if reference[0] == "new":
                    reference = ("new", output_nets.get(resolve(out), reference[1]))
            edit.write("  {" + " ".join("{" + w + "}" for w in (cell, pin)) + " {"
                       + " ".join("{" + w + "}" for w in reference) + "}}\n")
        edit.write("}\n")

    counts = defaultdict(lambda: defaultdict(int))
    for name, master, _ in instances:
        counts[next(iter(gate_lane[name]))][master] += 1
    with open(args.table, "w") as table:
        table.write("lane\tmaster\tused\tallotment\n")
        for lane in sorted(counts):
            for master in sorted(counts[lane]):
                total = counts[lane][master] + len(free.get((lane, master), []))
                table.write(f"{lane}\t{master}\t{counts[lane][master]}\t{total}\n")
    distances = [math.hypot(places[chosen[n]][0] - wanted[n][0], places[chosen[n]][1] - wanted[n][1])
                 for n, _, _ in instances]
    print(f"eco_spare_map: {len(instances)} gates on spare cells in lanes {sorted(counts)}, {lower} at a lower threshold")
    print("eco_spare_map: distance from a gate's place to its spare, median %.1f um, 90th percentile %.1f um, worst %.1f um"
          % tuple(sorted(distances)[int(share * (len(distances) - 1))] / 1000 for share in (0.5, 0.9, 1.0)))
    for lane in sorted(counts):
        print(f"  lane {lane}: " + ", ".join(f"{m.split('_')[0]}_{m.split('_')[-1]} {c}" for m, c in sorted(counts[lane].items())))


def write_plan(args):
    """The mapped module as a plan of the placed ECO, in the form of the cone step's plan."""
    ports = json.load(open(args.ports))
    instances, assigns = read_mapped(args.mapped)
    _, directions = read_liberty_text(args.liberty, {master for _, master, _ in instances})
    output_nets = ports["outputs"]
    alias = dict(assigns)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    def reference_of(net):
        net = resolve(net)
        if net in ports["inputs"]:
            key = ports["inputs"][net]
            return tuple(key.split("/", 2)) if key.startswith("pin/") else ("port", key.split("/", 1)[1])
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            sys.exit(f"eco_spare_map: the mapped module holds a constant ({net})")
        return ("new", output_nets.get(net, f"{args.prefix}net_{net}"))

    names = {name: f"{args.prefix}cell_{number + 1}" for number, (name, _, _) in enumerate(sorted(instances))}
    nets = set()
    cell_pins = []
    for name, master, connections in sorted(instances):
        for pin, net in sorted(connections.items()):
            reference = reference_of(net)
            if directions[master].get(pin) == "output":
                if reference[0] != "new":
                    sys.exit(f"eco_spare_map: {name}/{pin} drives an input of the module")
            if reference[0] == "new":
                nets.add(reference[1])
            cell_pins.append((names[name], pin, reference))
    changed = []
    for cell, pin, reference in ports["changed_pins"]:
        if reference[0] == "new":
            out = next(o for o, n in output_nets.items() if n == reference[1])
            reference = reference_of(out)
        changed.append((cell, pin, tuple(reference)))

    def row(words):
        return "  {" + " ".join("{" + " ".join("{" + w + "}" for w in word) + "}" if isinstance(word, tuple)
                               else "{" + word + "}" for word in words) + "}\n"

    with open(args.plan, "w") as plan:
        for variable, rows in (("eco_changed_pins", changed),
                               ("eco_new_cells", [(names[n], m) for n, m, _ in sorted(instances)]),
                               ("eco_new_nets", [(net,) for net in sorted(nets)]),
                               ("eco_cell_pins", cell_pins),
                               ("eco_new_registers", []),
                               ("eco_removed_registers", [])):
            plan.write(f"set {variable} {{\n" + "".join(row(r) for r in rows) + "}\n")
    print(f"eco_spare_map: {len(instances)} cells and {len(nets)} nets in the plan of the timed cones")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    module = commands.add_parser("module", help="the plan's new cells as a module of their functions")
    module.add_argument("plan")
    module.add_argument("module")
    module.add_argument("ports")
    module.add_argument("--liberty", action="append", required=True)
    module.add_argument("--top", default="eco_patch")
    module.add_argument("--split-reads", type=int, default=16,
                        help="reads of one input in an output's cone from which the cone is split on it")
    assign = commands.add_parser("assign", help="the mapped gates on spare cells, and the edit")
    assign.add_argument("mapped")
    assign.add_argument("ports")
    assign.add_argument("layout")
    assign.add_argument("edit")
    assign.add_argument("table")
    assign.add_argument("--used", help="spares taken by an earlier change")
    plan = commands.add_parser("plan", help="the mapped module as the plan of a placed ECO")
    plan.add_argument("mapped")
    plan.add_argument("ports")
    plan.add_argument("plan")
    plan.add_argument("--liberty", action="append", required=True)
    plan.add_argument("--prefix", default="eco_")
    args = parser.parse_args()
    if args.command == "module":
        write_module(args)
    elif args.command == "plan":
        write_plan(args)
    else:
        assign_spares(args)


if __name__ == "__main__":
    main()
