#!/usr/bin/env python3
import re
import sys

# a VCD of the flat netlist's nets becomes one line a net: name, transitions
# a second and the share of the time at 1, for the power of the IR check

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
ZERO, ONE = ord("0"), ord("1")


class Dump:
    def __init__(self):
        self.names = []
        self.timescale = None
        self.unit = None
        self.start = None
        self.end = None
        self.low = []
        self.high = []
        self.unknown = []
        self.toggles = []


def header(vcd, path, scope, dump):
    stack = []
    scalars = {}
    vectors = {}
    for raw in vcd:
        line = raw.decode(errors="replace")
        if line.startswith("$enddefinitions"):
            return scalars, vectors
        if line.startswith("$timescale"):
            text = line
            while "$end" not in text:
                text += next(vcd).decode(errors="replace")
            match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                sys.exit(f"{path}: cannot read the timescale")
            dump.unit = f"{match.group(1)} {match.group(2)}"
            dump.timescale = int(match.group(1)) * UNITS[match.group(2)]
        elif line.startswith("$scope"):
            stack.append(line.split()[2])
        elif line.startswith("$upscope"):
            stack.pop()
        elif line.startswith("$var"):
            if "/".join(stack) != scope:
                continue
            words = line.split()
            size, code, name = int(words[2]), words[3].encode(), words[4]
            if name.startswith("\\"):
                name = name[1:]
            if size == 1:
                if code not in scalars:
                    scalars[code] = len(dump.names)
                    dump.names.append([])
                dump.names[scalars[code]].append(name)
            else:
                if code not in vectors:
                    vectors[code] = (len(dump.names), size)
                    dump.names.extend([] for _ in range(size))
                first, _ = vectors[code]
                base = name.split("[")[0]
                for bit in range(size):
                    dump.names[first + bit].append(f"{base}[{bit}]")
    sys.exit(f"{path}: no $enddefinitions")


# time in each state and the transitions between 0 and 1, bit by bit
def parse(path, scope):
    dump = Dump()
    with open(path, "rb") as vcd:
        scalars, vectors = header(vcd, path, scope, dump)
        if dump.timescale is None:
            sys.exit(f"{path}: no timescale")
        if not dump.names:
            sys.exit(f"{path}: no signals under the scope {scope}")

        count = len(dump.names)
        value = bytearray(b"x" * count)
        since = [0] * count
        low = [0] * count
        high = [0] * count
        unknown = [0] * count
        toggles = [0] * count
        now = None
        find = scalars.get

        def change(index, new):
            old = value[index]
            if old == new:
                return
            spent = now - since[index]
            if old == ZERO:
                low[index] += spent
            elif old == ONE:
                high[index] += spent
            else:
                unknown[index] += spent
            if (old == ZERO or old == ONE) and (new == ZERO or new == ONE):
                toggles[index] += 1
            value[index] = new
            since[index] = now

        for line in vcd:
            first = line[0]
            if first == 35:
                now = int(line[1:])
                if dump.start is None:
                    dump.start = now
                    since = [now] * count
            elif first == ZERO or first == ONE:
                index = find(line[1:].strip())
                if index is not None and value[index] != first:
                    change(index, first)
            elif first in b"xXzZ":
                index = find(line[1:].strip())
                if index is not None:
                    change(index, ord("x"))
            elif first in b"bB":
                bits, code = line[1:].split()
                if code in vectors:
                    base, size = vectors[code]
                    bits = bits.lower().rjust(size, bits[:1] if bits[:1] in b"xz" else b"0")
                    for bit, state in enumerate(reversed(bits)):
                        change(base + bit, state if state in (ZERO, ONE) else ord("x"))
            elif first in b"$ \n\r\t":
                continue
            else:
                sys.exit(f"{path}: cannot parse '{line.decode(errors='replace').strip()[:60]}'")
        dump.end = now

    if dump.start is None or dump.end <= dump.start:
        sys.exit(f"{path}: no time passes in the dump")
    for index in range(count):
        spent = dump.end - since[index]
        if value[index] == ZERO:
            low[index] += spent
        elif value[index] == ONE:
            high[index] += spent
        else:
            unknown[index] += spent
    dump.low, dump.high, dump.unknown, dump.toggles = low, high, unknown, toggles
    return dump


# the time at 0, at 1 and unknown, and the transitions of each net, for the
# SAIF of the hand-off, which gives them to the pins of the net
def write_durations(dump, output):
    with open(output, "w") as out:
        out.write(f"duration {dump.end - dump.start} {dump.unit.replace(' ', '')}\n")
        for index, aliases in enumerate(dump.names):
            figures = f"{dump.low[index]} {dump.high[index]} {dump.unknown[index]} {dump.toggles[index]}"
            for name in aliases:
                out.write(f"{name} {figures}\n")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: ir_activity.py VCD SCOPE OUTPUT [DURATIONS]")
    path, scope, output = sys.argv[1:4]
    try:
        dump = parse(path, scope)
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")

    span = (dump.end - dump.start) * dump.timescale
    nets = 0
    switching = 0
    with open(output, "w") as out:
        for index, aliases in enumerate(dump.names):
            density = dump.toggles[index] / span
            duty = dump.high[index] / (dump.end - dump.start)
            for name in aliases:
                out.write(f"{name} {density:.6g} {duty:.4f}\n")
            nets += len(aliases)
            switching += len(aliases) if density > 0 else 0
    if len(sys.argv) == 5:
        write_durations(dump, sys.argv[4])
    print(f"{nets} nets over {span * 1e9:.0f} ns, from {dump.start * dump.timescale * 1e9:.0f} ns, "
          f"{switching} of them switching")


if __name__ == "__main__":
    main()
