#!/usr/bin/env python3
"""Classes of the hold buffers of a routed layout, from the census lines of
checks/hold_census.tcl in both modes, the layout stages that added them and
sign-off's power per instance."""

import argparse
import collections
import re
import sys

CLASSES = [
    ("function", "D pins timed in function"),
    ("sram", "SRAM input pins"),
    ("port", "output ports"),
    ("logic", "other pins timed in function"),
    ("scan_same", "scan-in links inside one clock"),
    ("scan_cross", "scan-in links between clk and reg_clk"),
    ("scan_port", "scan-in links from a scan input port"),
    ("scan_logic", "scan-in links through logic"),
    ("synchronizer", "synchronizer inputs"),
    ("shift_only", "D pins timed only in scan shift"),
    ("unknown", "pins with no hold check in either mode"),
]
SHIFT_GAP = 20.0
RANK = {key: index for index, (key, _) in enumerate(CLASSES)}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_census(path):
    buffers, endpoints, registers = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "buffer" and len(fields) == 9:
            name, master, area, source, ends, hold, setup, hold_end = fields[1:]
            buffers[name] = dict(master=master, area=float(area), source=unescape(source),
                                 ends=[unescape(end) for end in ends.split(",") if end],
                                 hold=hold, setup=setup, hold_end=unescape(hold_end))
        elif fields[0] == "endpoint" and len(fields) == 4:
            endpoints[unescape(fields[1])] = (fields[2], fields[3])
        elif fields[0] == "register" and len(fields) == 3:
            registers[unescape(fields[1])] = fields[2]
        else:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    if not buffers or not registers:
        fail(f"{path} holds no buffer or no register")
    return buffers, endpoints, registers


def read_stage(path):
    names = set()
    inside = False
    try:
        for line in open(path):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(hold\d+)\s", line)
                if match:
                    names.add(match.group(1))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return names


def read_power(path):
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = lines[0].split("\t")
    if header[0] != "instance" or "total_w" not in header:
        fail(f"{path} has no instance and total_w columns")
    column = header.index("total_w")
    for line in lines[1:]:
        fields = line.split("\t")
        power[unescape(fields[0])] = float(fields[column])
    return power


def number(text):
    return None if text == "none" else float(text)


def classify(pin, source, func_endpoints, registers, shift_bound):
    if pin.startswith("port:"):
        return "port"
    instance, _, pin_name = pin.rpartition("/")
    if instance.endswith("u_macro"):
        return "sram"
    func_hold = func_endpoints.get(pin, ("none", "none"))[0]
    if pin_name == "SI":
        if source.startswith("port:"):
            return "scan_port"
        source_instance = source.rpartition("/")[0]
        if source_instance not in registers or instance not in registers:
            return "scan_logic"
        return "scan_same" if registers[source_instance] == registers[instance] else "scan_cross"
    if pin_name == "D" and instance in registers:
        if func_hold != "none" and not shift_bound:
            return "function"
        if re.search(r"_sync\.stage1\b", instance):
            return "synchronizer"
        return "shift_only"
    return "logic" if func_hold != "none" or pin_name not in ("D", "SI") else "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("func")
    parser.add_argument("shift")
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF, in flow order")
    parser.add_argument("--power")
    parser.add_argument("--list", help="file for one line a buffer")
    parser.add_argument("--most", type=int, help="hold buffers allowed in all")
    parser.add_argument("--forbid", action="append", default=[], help="a class that must hold no buffer")
    parser.add_argument("--forbid-source", action="append", default=[],
                        help="pattern of a driver whose paths, scan links aside, must hold no buffer")
    args = parser.parse_args()

    func_buffers, func_endpoints, registers = read_census(args.func)
    shift_buffers, shift_endpoints, _ = read_census(args.shift)
    if set(func_buffers) != set(shift_buffers):
        fail("the two modes list different hold buffers")
    # a pin reached through a gate has a hold path in the mode that found it
    for buffers, endpoints in ((func_buffers, func_endpoints), (shift_buffers, shift_endpoints)):
        for buffer in buffers.values():
            if buffer["hold_end"] != "none":
                endpoints.setdefault(buffer["hold_end"], (buffer["hold"], buffer["setup"]))
    stages = []
    for entry in args.stage:
        name, _, path = entry.partition("=")
        stages.append((name, read_stage(path)))
    power = read_power(args.power) if args.power else {}

    rows = collections.defaultdict(lambda: dict(count=0, area=0.0, power=0.0, stages=collections.Counter(),
                                                hold=None, setup=None, shift_setup=None, ends=set()))
    depth = collections.defaultdict(collections.Counter)
    listing = []
    sourced = collections.defaultdict(list)
    for name, func in func_buffers.items():
        shift = shift_buffers[name]
        pins = [func["hold_end"]] if func["hold_end"] != "none" else []
        if not pins and shift["hold_end"] != "none":
            pins = [shift["hold_end"]]
        if not pins:
            pins = func["ends"]
        # a buffer serves scan shift where the worst hold path through it in
        # that mode is well below the one in function, as on a path between
        # the clocks that function leaves untimed
        func_hold, shift_hold = number(func["hold"]), number(shift["hold"])
        shift_bound = shift_hold is not None and (func_hold is None or shift_hold < func_hold - SHIFT_GAP)
        classes = {classify(pin, func["source"], func_endpoints, registers, shift_bound) for pin in pins}
        if not classes:
            fail(f"{name} reaches no pin")
        key = min(classes, key=RANK.get)
        stage = next((stage for stage, names in stages if name in names), "later" if stages else "-")
        row = rows[key]
        row["count"] += 1
        row["area"] += func["area"]
        if power:
            if name not in power:
                fail(f"{name} has no power in {args.power}")
            row["power"] += power[name]
        row["stages"][stage] += 1
        timed = func if key not in ("synchronizer", "shift_only", "scan_cross") else shift
        for field, value in (("hold", number(timed["hold"])), ("setup", number(func["setup"])),
                             ("shift_setup", number(shift["setup"]))):
            if value is not None and (row[field] is None or value < row[field]):
                row[field] = value
        for pin in pins:
            row["ends"].add(pin)
            depth[key][pin] += 1
        listing.append(f"{name}\t{func['master']}\t{key}\t{stage}\t{','.join(pins)}")
        for pattern in args.forbid_source:
            if re.search(pattern, unescape(func["source"])) and any(not pin.endswith("/SI") for pin in pins + func["ends"]):
                sourced[pattern].append(name)

    stage_names = [stage for stage, _ in stages] + (["later"] if stages else [])
    total = sum(row["count"] for row in rows.values())
    print(f"hold buffers: {total}")
    print("class\tbuffers\tend pins\tarea um2\tpower uW\t" + "\t".join(stage_names)
          + "\tworst hold ps\tfunc setup ps\tshift setup ps\tmost on one pin")
    for key, title in CLASSES:
        if key not in rows:
            continue
        row = rows[key]
        text = lambda value: "-" if value is None else f"{value:.1f}"
        print(f"{title}\t{row['count']}\t{len(row['ends'])}\t{row['area']:.2f}\t{row['power'] * 1e6:.1f}\t"
              + "\t".join(str(row["stages"][stage]) for stage in stage_names)
              + f"\t{text(row['hold'])}\t{text(row['setup'])}\t{text(row['shift_setup'])}\t{max(depth[key].values())}")
    print(f"total\t{total}\t\t{sum(row['area'] for row in rows.values()):.2f}\t"
          f"{sum(row['power'] for row in rows.values()) * 1e6:.1f}")
    if args.list:
        with open(args.list, "w") as file:
            file.write("\n".join(listing) + "\n")

    failures = 0
    for key in args.forbid:
        if key not in RANK:
            fail(f"no class {key}")
        if rows[key]["count"] if key in rows else 0:
            print(f"FAIL {rows[key]['count']} hold buffers serve {dict(CLASSES)[key]}")
            failures += 1
    for pattern in args.forbid_source:
        if sourced[pattern]:
            print(f"FAIL {len(sourced[pattern])} hold buffers on paths from {pattern}: {' '.join(sourced[pattern][:5])}")
            failures += 1
    if args.most is not None and total > args.most:
        print(f"FAIL {total} hold buffers, over {args.most}")
        failures += 1
    if failures:
        sys.exit(1)
    print("hold census: pass")


if __name__ == "__main__":
    main()
