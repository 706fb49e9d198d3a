#!/usr/bin/env python3

import re
import sys

WIRING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")


def refuse(message):
    print(f"eco_splice: {message}", file=sys.stderr)
    sys.exit(1)


def net_entries(text, path):
    """Span of each entry of the NETS section, by net name."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        refuse(f"{path} has no NETS section")
    entries = {}
    position = start.end()
    while position < end.start():
        stop = text.index(";\n", position) + 2
        if not re.match(r"\s*-\s", text[position:stop]):
            refuse(f"{path}: no net entry at offset {position}")
        name = text[position:stop].split(None, 2)[1]
        entries[name] = (position, stop)
        position = stop
    return entries


def split_entry(entry):
    """Connections and options, and the wiring with its closing semicolon."""
    match = WIRING.search(entry)
    if not match:
        return entry.rstrip()[:-1].rstrip(), ""
    line_start = entry.rfind("\n", 0, match.start()) + 1
    if entry[line_start:match.start()].strip():
        line_start = match.start()
    return entry[:line_start].rstrip(), entry[line_start:].rstrip()


def main():
    if len(sys.argv) != 5:
        refuse("usage: eco_splice.py EDITED_DEF ROUTED_DEF CHANGED_NETS OUTPUT_DEF")
    edited_path, routed_path, list_path, output_path = sys.argv[1:]

    with open(list_path, encoding="latin-1") as listing:
        changed = {line.strip() for line in listing if line.strip()}
    with open(edited_path, encoding="latin-1", newline="") as handle:
        edited = handle.read()
    with open(routed_path, encoding="latin-1", newline="") as handle:
        routed = handle.read()

    edited_nets = net_entries(edited, edited_path)
    routed_nets = net_entries(routed, routed_path)

    unknown = sorted(changed - edited_nets.keys())
    if unknown:
        refuse(f"changed nets not in {edited_path}: {' '.join(unknown)}")
    unmatched = sorted(edited_nets.keys() ^ routed_nets.keys())
    if unmatched:
        refuse(f"nets in one of the two layouts only: {' '.join(unmatched)}")

    # the routing step writes held nets as special wiring, so a net outside
    # the list comes back with its connections alone, or with its own wiring
    for name, (start, stop) in routed_nets.items():
        if name in changed:
            continue
        head, wiring = split_entry(routed[start:stop])
        edited_head, edited_wiring = split_entry(edited[slice(*edited_nets[name])])
        if head.split() != edited_head.split():
            refuse(f"net {name} is not in the list but its connections would change")
        if wiring and wiring.split() != edited_wiring.split():
            refuse(f"net {name} is not in the list but its wiring would change")

    pieces = []
    position = 0
    spliced = 0
    for name, (start, stop) in sorted(edited_nets.items(), key=lambda item: item[1][0]):
        if name not in changed:
            continue
        head, _ = split_entry(edited[start:stop])
        routed_head, wiring = split_entry(routed[slice(*routed_nets[name])])
        if head.split() != routed_head.split():
            refuse(f"changed net {name} has other connections in the routed layout")
        if not wiring:
            terms = head.count("(")
            if terms > 1:
                refuse(f"changed net {name} has no wiring in the routed layout")
            print(f"eco_splice: {name} has {terms} pin and no wiring, left as it is")
            continue
        pieces.append(edited[position:start])
        pieces.append(f"{head}\n{wiring}\n")
        position = stop
        spliced += 1
    pieces.append(edited[position:])

    with open(output_path, "w", encoding="latin-1", newline="") as handle:
        handle.write("".join(pieces))
    print(f"eco_splice: wiring of {spliced} nets written to {output_path}")


if __name__ == "__main__":
    main()
