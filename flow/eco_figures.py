#!/usr/bin/env python3
"""What an ECO changed between two DEFs of the same block, fill left out."""

import argparse
import hashlib
import re

FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    entry = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            name = text.split()[1].replace("\\", "")
            if section == "COMPONENTS":
                master = text.split()[2]
                place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                cells[name] = (master, place.groups()[1:] if place else None)
            else:
                wiring = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                nets[name] = hashlib.sha1(wiring.encode()).hexdigest()
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    old_cells, old_nets = read_def(args.before)
    new_cells, new_nets = read_def(args.after)
    old_cells = {name: cell for name, cell in old_cells.items() if not FILL.match(cell[0])}
    new_cells = {name: cell for name, cell in new_cells.items() if not FILL.match(cell[0])}

    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    kept = set(old_cells) & set(new_cells)
    resized = sorted(name for name in kept if old_cells[name][0] != new_cells[name][0])
    moved = sorted(name for name in kept if old_cells[name][1] != new_cells[name][1])
    rerouted = sorted(name for name in new_nets if old_nets.get(name) != new_nets[name])
    added_registers = [name for name in added if re.match(r"^(DFF|SDF)", new_cells[name][0])]

    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"nets_rerouted {len(rerouted)}")
    print(f"registers_added {len(added_registers)}")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("added_register", added_registers)):
        for name in names:
            print(f"{title} {name}")


if __name__ == "__main__":
    main()
