#!/usr/bin/env python3
"""Cones of the release's routed netlist and the patched synthesized one compared, and the ECO that replaces those that changed."""

import argparse
import gzip
import random
import re
import sys
import zlib
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB\d)")
CLOCK_PINS = {"CLK", "clk"}


def function(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x[0-9p]+[a-z]*$", "", base)


def register_name(name):
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name)


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


def read_liberty_functions(paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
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
            value = "(mask ^ " + factor() + ")"
        elif token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "mask"
        else:
            value = f"pins[{token!r}]"
        while peek() == "'":
            take()
            value = "(mask ^ " + value + ")"
        return value

    source = expression()
    return eval("lambda pins, mask: " + source)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, lef_pins):
        self.inputs = set()
        self.outputs = set()
        self.masters = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path, lef_pins)

    def read(self, path, lef_pins):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = unescape(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        for name in self.inputs:
            self.driver[name] = ("port", name)
        instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.([\w\[\]]+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
        for master, name, body in instance.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = unescape(name)
            directions = lef_pins.get(master)
            if directions is None:
                sys.exit(f"eco_cones: no LEF view of {master} ({name})")
            self.masters[name] = master
            for pin, net in connection.findall(body):
                if net.startswith("{"):
                    parts = [unescape(part) for part in net[1:-1].split(",")]
                    bits = [(f"{pin}[{len(parts) - 1 - i}]", part) for i, part in enumerate(parts)]
                else:
                    bits = [(pin, unescape(net))]
                for bit, net in bits:
                    if not net:
                        continue
                    self.pins[name][bit] = net
                    if directions.get(bit) == "OUTPUT":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))

    def kind(self, name):
        master = self.masters[name]
        if master.startswith("ICG"):
            return "gate_clock"
        if SEQUENTIAL.match(master):
            return "register"
        if master.startswith("fake"):
            return "macro"
        return "logic"


class Cones:
    """Structural identity of nets, shared by both netlists."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def identify(self, netlist, lef_pins):
        ids = {}
        clock_gates = {}
        # a clock gate goes by the registers that it clocks, through the
        # buffers of a clock tree
        for name in netlist.masters:
            if netlist.kind(name) == "gate_clock":
                registers = []
                nets = [netlist.pins[name].get("GCLK")]
                while nets:
                    for load, _ in netlist.loads.get(nets.pop(), []):
                        if BUFFER.match(netlist.masters[load]):
                            nets.append(netlist.pins[load].get("Y"))
                        else:
                            registers.append(register_name(load))
                clock_gates[name] = tuple(sorted(registers))
        self.clock_gates = clock_gates

        def leaf(net):
            source = netlist.driver.get(net)
            if source is None:
                return self.intern(("undriven",))
            if source[0] == "port":
                return self.intern(("port", source[1]))
            name, pin = source
            kind = netlist.kind(name)
            if kind == "gate_clock":
                return self.intern(("gate_clock", clock_gates[name]))
            if kind != "logic":
                return self.intern(("cell", register_name(name), pin))
            return None

        for start in list(netlist.driver):
            if start in ids:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in ids:
                    stack.pop()
                    continue
                value = leaf(net)
                if value is not None:
                    ids[net] = value
                    stack.pop()
                    continue
                name, pin = netlist.driver[net]
                master = netlist.masters[name]
                inputs = [(p, n) for p, n in netlist.pins[name].items() if lef_pins[master].get(p) == "INPUT"]
                waiting = [n for _, n in inputs if n not in ids]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                if BUFFER.match(master):
                    ids[net] = ids[inputs[0][1]]
                else:
                    ids[net] = self.intern(("logic", function(master), pin, tuple(sorted((p, ids[n]) for p, n in inputs))))
        return ids


CHECK_DRAW = "check "


def leaf_value(key, width, draw_name=""):
    # a third of the patterns each at one density in eight, a half and
    # seven in eight, so that wide compares also see equal words
    draw = random.Random(zlib.crc32((draw_name + key).encode()))
    third = width // 3
    sparse = draw.getrandbits(third) & draw.getrandbits(third) & draw.getrandbits(third)
    dense = draw.getrandbits(third) | draw.getrandbits(third) | draw.getrandbits(third)
    return sparse | dense << third | draw.getrandbits(width - 2 * third) << 2 * third


def simulate(netlist, lef_pins, functions, width, zero, draw_name=""):
    """Values of every net under the same random values of the leaves."""
    mask = (1 << width) - 1
    values = {}

    def leaf(net):
        source = netlist.driver.get(net)
        if source is None:
            return 0
        if source[0] == "port":
            if source[1] in zero:
                return 0
            key = "port " + source[1]
        else:
            name, pin = source
            if netlist.kind(name) == "logic":
                return None
            key = register_name(name) + "/" + pin
        return leaf_value(key, width, draw_name)

    for start in list(netlist.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master = netlist.masters[name]
            inputs = {p: n for p, n in netlist.pins[name].items() if lef_pins[master].get(p) == "INPUT"}
            waiting = [n for n in inputs.values() if n not in values]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            function = functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"eco_cones: no function for {master}/{pin}")
            values[net] = function({p: values[n] for p, n in inputs.items()}, mask)
    return values


def endpoints(netlist, ids, clock_gates, lef_pins):
    """Every cone end: key -> identity of the net that feeds it."""
    ends = {}
    for name, master in netlist.masters.items():
        kind = netlist.kind(name)
        if kind == "logic":
            continue
        owner = ("gate_clock", clock_gates[name]) if kind == "gate_clock" else (kind, register_name(name))
        for pin, net in netlist.pins[name].items():
            if lef_pins[master].get(pin) != "INPUT":
                continue
            ends[owner + (pin,)] = (name, pin, ids.get(net, -1), net)
    for port in netlist.outputs:
        # an output port's net may be driven straight from a register
        driver = netlist.driver.get(port)
        ends[("port", port, "")] = (port, "", ids.get(port, -1) if driver else -1, port)
    return ends


def read_def_cells(path):
    cells = {}
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                cells[words[1].replace("\\", "")] = words[2]
    return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="routed netlist of the release")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("layout", help="DEF of the release's routed database")
    parser.add_argument("plan", help="Tcl file of the edit")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--zero", action="append", default=[], help="input port held at 0, such as a scan enable")
    parser.add_argument("--rectify", action="store_true", help="replace one net of each changed cone where one serves")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    old = Netlist(args.release, lef_pins)
    new = Netlist(args.patched, lef_pins)
    cones = Cones()
    old_ids = cones.identify(old, lef_pins)
    old_gates = cones.clock_gates
    new_ids = cones.identify(new, lef_pins)
    new_gates = cones.clock_gates
    old_ends = endpoints(old, old_ids, old_gates, lef_pins)
    new_ends = endpoints(new, new_ids, new_gates, lef_pins)
    layout = read_def_cells(args.layout)

    # cells of the release that the layout still has, with their function
    def in_layout(name):
        master = layout.get(name)
        if master is None:
            return False
        return old.kind(name) != "logic" or function(master) == function(old.masters[name])

    # nets of the release by identity, with a source that the layout holds
    sources = defaultdict(list)
    for net, value in old_ids.items():
        source = old.driver.get(net)
        if source is None:
            continue
        if source[0] == "port":
            sources[value].append(("port", source[1]))
        elif in_layout(source[0]):
            sources[value].append(("pin", source[0], source[1]))
    for value in sources:
        sources[value].sort(key=lambda ref: (ref[0] != "port", BUFFER.match(old.masters.get(ref[1], "")) is not None, ref))

    # Synthesis draws the cells anew after any change of the text, so cones
    # that differ in form are simulated on the same random leaf values, and
    # only those whose values differ are replaced.
    reshaped = [key for key in new_ends if key in old_ends and new_ends[key][2] != old_ends[key][2]]
    functions = read_liberty_functions(args.liberty)
    old_values = simulate(old, lef_pins, functions, args.patterns, args.zero)
    new_values = simulate(new, lef_pins, functions, args.patterns, args.zero)
    mask = (1 << args.patterns) - 1

    # A second draw of the leaves confirms every match of values. A first
    # ECO of this kind reused two nets whose values agreed on one draw only,
    # and the equivalence check of sign-off found the register behind them.
    old_check = simulate(old, lef_pins, functions, args.patterns, args.zero, CHECK_DRAW)
    new_check = simulate(new, lef_pins, functions, args.patterns, args.zero, CHECK_DRAW)

    # A register takes D when its clock gate passes the clock, so registers
    # are compared by the value that they take, which synthesis may split
    # between the gate's enable and D in another way.
    def clocking(netlist, values, gates, name):
        source = netlist.driver.get(netlist.pins[name].get("CLK"))
        # through the buffers of a clock tree
        while source and source[0] != "port" and BUFFER.match(netlist.masters[source[0]]):
            source = netlist.driver.get(netlist.pins[source[0]].get("A"))
        if source is None or source[0] == "port":
            return None, mask, None
        pins = netlist.pins[source[0]]
        enable = values.get(pins.get("ENA"), 0) | values.get(pins.get("SE"), 0)
        return gates[source[0]], enable, pins.get("ENA")

    def clock_port(netlist, net):
        source = netlist.driver.get(net)
        while source and source[0] != "port":
            master = netlist.masters[source[0]]
            source = netlist.driver.get(netlist.pins[source[0]].get("CLK" if master.startswith("ICG") else "A"))
        return source

    def taken(netlist, values, gates, name, draw_name=""):
        enable = clocking(netlist, values, gates, name)[1]
        held = mask ^ leaf_value(register_name(name) + "/QN", args.patterns, draw_name)
        return (enable & values.get(netlist.pins[name].get("D"), 0)) | (mask & ~enable & held)

    def differs(key):
        for old_set, new_set, draw_name in ((old_values, new_values, ""), (old_check, new_check, CHECK_DRAW)):
            if key[0] == "register":
                if (taken(old, old_set, old_gates, old_ends[key][0], draw_name)
                        != taken(new, new_set, new_gates, new_ends[key][0], draw_name)):
                    return True
            elif old_set.get(old_ends[key][3], 0) != new_set.get(new_ends[key][3], 0):
                return True
        return False

    registers = [key for key in new_ends if key in old_ends and key[0] == "register" and key[-1] == "D"]
    others = [key for key in reshaped if key[0] != "register"]
    changed = sorted(key for key in set(registers + others) if differs(key))
    added = sorted(key for key in new_ends if key not in old_ends)
    removed = sorted(key for key in old_ends if key not in new_ends)

    problems = []
    for key in changed:
        if key[0] == "port":
            problems.append(f"output port {key[1]} changed its cone")
    if [key for key in added if key[0] in ("macro", "port")]:
        problems.append("a macro or port was added: " + " ".join(str(key) for key in added if key[0] in ("macro", "port")))

    cells = []
    cell_pins = []
    made = {}
    nets_made = {}
    new_registers = sorted({key[1] for key in added if key[0] == "register"})
    new_register_cells = {}
    for name, master in new.masters.items():
        if new.kind(name) == "register" and register_name(name) in new_registers:
            new_register_cells[name] = master

    # Nets of the release with the same values stand in for new nets, as
    # synthesis builds the same function in other forms. Values that are
    # almost constant tell too little and are left out. The ECO's
    # equivalence check proves the result.
    by_value = {}
    for net, value in old_values.items():
        ones = bin(value).count("1")
        if args.patterns // 100 < ones < args.patterns - args.patterns // 100:
            source = old.driver.get(net)
            if source is not None and (source[0] == "port" or in_layout(source[0])):
                by_value.setdefault((value, old_check.get(net)),
                                    ("port", source[1]) if source[0] == "port" else ("pin", source[0], source[1]))

    def realize(net):
        value = new_ids.get(net)
        if value is not None and sources.get(value):
            return sources[value][0]
        match = (new_values.get(net), new_check.get(net))
        if match in by_value:
            return by_value[match]
        source = new.driver.get(net)
        if source is None:
            problems.append(f"net {net} of the patched netlist has no driver")
            return ("none",)
        if source[0] == "port":
            return ("port", source[1])
        name, pin = source
        if name in new_register_cells:
            return ("new", net_for(name, pin))
        if new.kind(name) != "logic":
            problems.append(f"{name}/{pin} of the patched netlist is not in the layout")
            return ("none",)
        master = new.masters[name]
        if BUFFER.match(master):
            input_net = next(n for p, n in new.pins[name].items() if lef_pins[master].get(p) == "INPUT")
            return realize(input_net)
        build(name)
        return ("new", net_for(name, pin))

    def net_for(name, pin):
        key = (name, pin)
        if key not in nets_made:
            nets_made[key] = f"{args.prefix}net_{len(nets_made) + 1}"
        return nets_made[key]

    def build(name):
        if name in made:
            return
        master = new.masters[name]
        made[name] = f"{args.prefix}cell_{len(made) + 1}"
        cells.append((made[name], master, name))
        for pin, net in sorted(new.pins[name].items()):
            if lef_pins[master].get(pin) == "OUTPUT":
                if new.loads.get(net) or net in new.outputs:
                    cell_pins.append((made[name], pin, ("new", net_for(name, pin))))
            else:
                cell_pins.append((made[name], pin, realize(net)))

    register_clocks = []

    # Where the patch gates the clock of a register that the release clocks
    # freely, the enable goes into D (D = enable ? data : Q), so that the
    # clock tree stays as built.
    inverted = {}

    def inverter(reference):
        if reference not in inverted:
            cell = f"{args.prefix}cell_{len(made) + 1}"
            made[("inverter", reference)] = cell
            inverted[reference] = ("new", net_for(cell, "Y"))
            cells.append((cell, "INVx1_ASAP7_75t_R", cell))
            cell_pins.append((cell, "A", reference))
            cell_pins.append((cell, "Y", inverted[reference]))
        return inverted[reference]

    def hold_in_data(held_output, enable_net, data_net):
        enable = realize(enable_net)
        data = realize(data_net)
        cell = f"{args.prefix}cell_{len(made) + 1}"
        made[("hold", cell)] = cell
        output = ("new", net_for(cell, "Y"))
        cells.append((cell, "AO22x1_ASAP7_75t_R", cell))
        cell_pins.append((cell, "A1", enable))
        cell_pins.append((cell, "A2", data))
        cell_pins.append((cell, "B1", inverter(enable)))
        cell_pins.append((cell, "B2", inverter(held_output)))
        cell_pins.append((cell, "Y", output))
        return output

    # Synthesis splits the registers of one enable among clock gates in
    # another way after a change. A gate of the release keeps its registers
    # when one of their new enables covers all the others, on both draws. The
    # gate takes that enable, each register takes its new D, and a register
    # with a narrower enable holds its value through D.
    old_by_register = {register_name(n): n for n in old.masters if old.kind(n) == "register"}
    new_by_register = {register_name(n): n for n in new.masters if new.kind(n) == "register"}
    gate_edits = {}
    regated = []

    def gate_cell(netlist, name):
        source = netlist.driver.get(netlist.pins[name].get("CLK"))
        while source and source[0] != "port" and BUFFER.match(netlist.masters[source[0]]):
            source = netlist.driver.get(netlist.pins[source[0]].get("A"))
        return None if source is None or source[0] == "port" else source[0]

    def regate(old_name):
        gate = gate_cell(old, old_name)
        if gate in gate_edits:
            return True
        if gate is None or gate not in layout:
            return False
        members = []
        for member in old_gates[gate]:
            partner = new_by_register.get(member)
            if partner is None or member not in old_by_register or "D" not in new.pins[partner]:
                return False
            enable = (clocking(new, new_values, new_gates, partner)[1], clocking(new, new_check, new_gates, partner)[1])
            members.append((old_by_register[member], partner, enable, clocking(new, new_values, new_gates, partner)[2]))
        union = (0, 0)
        for _, _, enable, _ in members:
            union = (union[0] | enable[0], union[1] | enable[1])
        covering = [m for m in members if m[2] == union and m[3] is not None]
        if not covering:
            return False
        rows = [(gate, "ENA", realize(covering[0][3]))]
        for member, partner, enable, enable_net in members:
            if enable == union:
                rows.append((member, "D", realize(new.pins[partner]["D"])))
            elif enable_net is not None:
                rows.append((member, "D", hold_in_data(("pin", member, "QN"), enable_net, new.pins[partner]["D"])))
                gated.append(member)
            else:
                return False
        gate_edits[gate] = rows
        regated.append(gate)
        return True

    # A metal-only change keeps the release's cones and replaces one net in
    # each: where a single net of the release, given a new function, makes
    # every changed end of a group right and leaves every other end that it
    # reaches as it was, only that function is built and the net's loads move
    # to it. Groups without such a net keep their whole new cones.
    end_of = {}
    for key, (name, pin, _, net) in old_ends.items():
        end_of[(name, pin) if key[0] != "port" else ("port", name)] = key
    changed_set = set(changed)

    def fanout(net):
        visited = set()
        post = []
        ends = []

        def visit(current):
            if current in old.outputs:
                ends.append((("port", current), current))
            for cell, pin in old.loads.get(current, []):
                if old.kind(cell) != "logic":
                    ends.append(((cell, pin), current))
                    continue
                if cell in visited:
                    continue
                visited.add(cell)
                master = old.masters[cell]
                for output_pin, output in old.pins[cell].items():
                    if lef_pins[master].get(output_pin) == "OUTPUT":
                        visit(output)
                post.append(cell)

        visit(net)
        return post[::-1], ends

    def forced(net, value, order, values):
        local = {net: value}
        for cell in order:
            master = old.masters[cell]
            inputs = {p: local.get(n, values.get(n, 0)) for p, n in old.pins[cell].items()
                      if lef_pins[master].get(p) == "INPUT"}
            for p, n in old.pins[cell].items():
                if lef_pins[master].get(p) == "OUTPUT":
                    local[n] = functions[master][p](inputs, mask)
        return local

    def required(end, draw):
        old_set, new_set, draw_name = draw
        key = end_of.get(end)
        if key is None:
            return None
        if key[0] == "register":
            care = clocking(old, old_set, old_gates, old_ends[key][0])[1]
        else:
            care = mask
        if key in changed_set:
            return new_set.get(new_ends[key][3], 0), care
        return old_set.get(old_ends[key][3], 0), care

    draws = ((old_values, new_values, ""), (old_check, new_check, CHECK_DRAW))

    def rectifies(net, group):
        """the values that net must take on each draw, or None"""
        order, ends = fanout(net)
        if len(order) > 3000:
            return None
        reached = {end_of.get(end) for end, _ in ends}
        if not set(group) <= reached:
            return None
        needs = []
        for draw in draws:
            values = draw[0]
            low = forced(net, 0, order, values)
            high = forced(net, mask, order, values)
            right_low = mask
            right_high = mask
            for end, end_net in ends:
                want = required(end, draw)
                if want is None:
                    return None
                value, care = want
                right_low &= mask ^ ((low.get(end_net, values.get(end_net, 0)) ^ value) & care)
                right_high &= mask ^ ((high.get(end_net, values.get(end_net, 0)) ^ value) & care)
            if right_low | right_high != mask:
                return None
            needs.append((right_high & ~right_low & mask, right_low & ~right_high & mask))
        return needs, {n for cell in order for p, n in old.pins[cell].items()
                       if lef_pins[old.masters[cell]].get(p) == "OUTPUT"} | {net}

    def cost(net, seen, forbidden):
        value = new_ids.get(net)
        reference = None
        if value is not None and sources.get(value):
            reference = sources[value][0]
        elif (new_values.get(net), new_check.get(net)) in by_value:
            reference = by_value[(new_values.get(net), new_check.get(net))]
        if reference is not None:
            if reference[0] == "pin" and old.pins[reference[1]].get(reference[2]) in forbidden:
                return None
            return 0
        source = new.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return 0
        name, pin = source
        if new.kind(name) != "logic":
            return None
        master = new.masters[name]
        inputs = [n for p, n in new.pins[name].items() if lef_pins[master].get(p) == "INPUT"]
        if BUFFER.match(master):
            return cost(inputs[0], seen, forbidden)
        if name in seen:
            return 0
        seen.add(name)
        total = 1
        for input_net in inputs:
            part = cost(input_net, seen, forbidden)
            if part is None:
                return None
            total += part
        return total

    def candidates(group):
        found = []
        level = [old_ends[key][3] for key in group]
        seen = set(level)
        for depth in range(12):
            found.extend(level)
            following = []
            for net in level:
                source = old.driver.get(net)
                if source is None or source[0] == "port" or old.kind(source[0]) != "logic":
                    continue
                master = old.masters[source[0]]
                for p, n in old.pins[source[0]].items():
                    if lef_pins[master].get(p) == "INPUT" and n not in seen:
                        seen.add(n)
                        following.append(n)
            level = following
        return found

    def best_rectification(group):
        best = None
        for net in candidates(group):
            if old.driver.get(net) is None or net in old.outputs:
                continue
            result = rectifies(net, group)
            if result is None:
                continue
            needs, forbidden = result
            (one_a, zero_a), (one_b, zero_b) = needs
            options = []
            for patched, value in new_values.items():
                check = new_check.get(patched, 0)
                if value & one_a == one_a and value & zero_a == 0 and check & one_b == one_b and check & zero_b == 0:
                    options.append((patched, False))
                elif value & zero_a == zero_a and value & one_a == 0 and check & zero_b == zero_b and check & one_b == 0:
                    options.append((patched, True))
            for patched, inverted_value in options:
                size = cost(patched, set(), forbidden)
                if size is None:
                    continue
                size += 1 if inverted_value else 0
                loads = len(old.loads.get(net, []))
                if best is None or (size, loads) < best[0]:
                    best = ((size, loads), net, patched, inverted_value)
        return best

    rectified = set()
    rectified_nets = set()
    rectify_edits = []
    if args.rectify:
        groups = defaultdict(list)
        for key in changed:
            if key[0] == "port":
                continue
            owner = key[1] if isinstance(key[1], str) else old_ends[key][0]
            lane = re.match(r"^(u_lane_\d+)\.", owner)
            groups[lane.group(1) if lane else ""].append(key)
        for lane, group in sorted(groups.items()):
            stems = defaultdict(list)
            for key in group:
                owner = key[1] if isinstance(key[1], str) else old_ends[key][0]
                stems[re.sub(r"\[\d+\]", "", owner)].append(key)
            tries = [group] + ([part for _, part in sorted(stems.items())] if len(stems) > 1 else [])
            for part in tries:
                if set(part) & rectified:
                    continue
                best = best_rectification(part)
                if best is None:
                    print(f"  no single net rectifies {len(part)} ends of {lane or 'the top'}")
                    continue
                (size, loads), net, patched, inverted_value = best
                if net in rectified_nets:
                    rectified.update(part)
                    print(f"  rectified {len(part)} ends of {lane} at net {net} as well")
                    continue
                rectified_nets.add(net)
                reference = realize(patched)
                if inverted_value:
                    reference = inverter(reference)
                for cell, pin in old.loads.get(net, []):
                    rectify_edits.append((cell, pin, reference))
                rectified.update(part)
                print(f"  rectified {len(part)} ends of {lane} at net {net} ({loads} loads) with {size} new cells")

    edits = []
    gated = []
    for key in changed:
        if key[0] == "port" or key in rectified:
            continue
        name, pin = new_ends[key][:2]
        old_name = old_ends[key][0]
        if old_name not in layout:
            problems.append(f"{old_name} of the release is not in the layout")
            continue
        if key[0] != "register":
            edits.append((old_name, pin, realize(new.pins[name][pin])))
            continue
        old_group, old_enable, _ = clocking(old, old_values, old_gates, old_name)
        new_group, new_enable, enable_net = clocking(new, new_values, new_gates, name)
        if old_enable == new_enable or (old_group is not None and old_group == new_group):
            edits.append((old_name, pin, realize(new.pins[name][pin])))
        elif old_group is None:
            edits.append((old_name, pin, hold_in_data(("pin", old_name, "QN"), enable_net, new.pins[name][pin])))
            gated.append(old_name)
        elif regate(old_name):
            continue
        else:
            problems.append(f"{register_name(old_name)} moves to another clock gate")
    # a regated register may have had its D edited already
    for rows in gate_edits.values():
        edits.extend(rows)
    edits.extend(rectify_edits)
    edits = list({(cell, pin): (cell, pin, net) for cell, pin, net in edits}.values())

    # registers that the patch adds are built like gates, and placed with
    # them, as scan twins like every flop of the release
    for name in sorted(new_register_cells):
        made[name] = name
        master = new_register_cells[name]
        twin = re.match(r"^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$", master)
        if not twin:
            problems.append(f"new register {name} ({master}) has no scan twin")
            continue
        cells.append((name, f"SDF{twin.group(1)}x{twin.group(2)}_{twin.group(3)}", name))
        for pin, net in sorted(new.pins[name].items()):
            if lef_pins[master].get(pin) == "OUTPUT":
                cell_pins.append((name, pin, ("new", net_for(name, pin))))
            elif pin in CLOCK_PINS:
                # the clock net of the nearest register of the same module
                # that the release clocks freely from the same port
                source = clock_port(new, net)
                module = name.rsplit(".", 1)[0] if "." in name else ""
                peers = sorted(other for other in old.masters
                               if old.kind(other) == "register" and other in layout and other.startswith(module)
                               and old.pins[other].get(pin) and clocking(old, old_values, old_gates, other)[0] is None
                               and clock_port(old, old.pins[other][pin]) == source)
                if not peers:
                    problems.append(f"new register {name} has a clock that no register of the release has")
                    continue
                register_clocks.append((name, pin, peers[:200]))
            elif pin == "D" and clocking(new, new_values, new_gates, name)[0] is not None:
                enable_net = clocking(new, new_values, new_gates, name)[2]
                cell_pins.append((name, pin, hold_in_data(("new", net_for(name, "QN")), enable_net, net)))
                gated.append(name)
            else:
                cell_pins.append((name, pin, realize(net)))

    with open(args.plan, "w") as plan:
        def write_list(variable, rows):
            plan.write(f"set {variable} {{\n")
            for row in rows:
                plan.write("  {" + " ".join(tcl_word(word) if isinstance(word, str) else "{" + " ".join(tcl_word(w) for w in word) + "}" for word in row) + "}\n")
            plan.write("}\n")

        write_list("eco_changed_pins", edits)
        write_list("eco_new_cells", [(cell, master) for cell, master, _ in cells])
        write_list("eco_new_nets", [(net,) for net in nets_made.values()])
        write_list("eco_cell_pins", cell_pins)
        write_list("eco_new_registers", register_clocks)
        write_list("eco_removed_registers", [(key[1],) for key in removed if key[0] == "register" and key[-1] == "D"])

    # the release's gates that only the old cones used, and the nets whose
    # pins the edit changes, as the plan's figures
    remaining = {net: set(loads) for net, loads in old.loads.items()}
    touched = {net for net in nets_made.values()}
    work = []
    for cell, pin, reference in edits:
        net = old.pins[cell].get(pin)
        if net is not None:
            remaining[net].discard((cell, pin))
            work.append(net)
            touched.add(net)
        if reference[0] == "pin":
            touched.add(old.pins[reference[1]].get(reference[2]))
    read_by_new = set()
    for cell, pin, reference in cell_pins + edits:
        if reference[0] == "pin":
            read_by_new.add(old.pins[reference[1]].get(reference[2]))
        elif reference[0] == "port":
            read_by_new.add(reference[1])
    touched |= read_by_new
    dead = set()
    while work:
        net = work.pop()
        if remaining.get(net) or net in old.outputs or net in read_by_new:
            continue
        source = old.driver.get(net)
        if source is None or source[0] == "port" or old.kind(source[0]) != "logic" or source[0] in dead:
            continue
        name = source[0]
        master = old.masters[name]
        outputs = [n for p, n in old.pins[name].items() if lef_pins[master].get(p) == "OUTPUT"]
        if any(remaining.get(n) or n in old.outputs or n in read_by_new for n in outputs):
            continue
        dead.add(name)
        for output in outputs:
            touched.discard(output)
        for p, n in old.pins[name].items():
            if lef_pins[master].get(p) == "INPUT":
                remaining[n].discard((name, p))
                work.append(n)
                touched.add(n)

    changed_owners = sorted({key[1] if key[0] != "gate_clock" else old_ends[key][0] for key in changed})
    print(f"eco_cones: {len(old.masters)} cells in the release's netlist, {len(new.masters)} in the patched one")
    print(f"eco_cones: {len(reshaped)} cone ends differ in form, {len(changed)} of them in function "
          f"over two draws of {args.patterns} random patterns, on {len(changed_owners)} cells")
    for owner in changed_owners:
        print(f"  changed {owner}")
    print(f"eco_cones: {len(cells)} new cells, {len(nets_made)} new nets, {len(new_registers)} new registers, "
          f"{len([k for k in removed if k[0] == 'register' and k[-1] == 'D'])} registers removed")
    print(f"eco_cones: {len(dead)} cells of the release lose every load, {len(touched)} nets change their pins")
    for name in new_registers:
        print(f"  new register {name}")
    for name in gated:
        print(f"  enable in D of {name}")
    for name in regated:
        print(f"  new enable of the clock gate {name}")
    if problems:
        for problem in problems:
            print(f"eco_cones: {problem}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
