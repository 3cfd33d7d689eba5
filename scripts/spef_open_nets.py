#!/usr/bin/env python3
"""Windflower: nets whose extracted parasitics leave a pin unconnected.

Reads one SPEF file and, for every *D_NET, joins the nodes that its *RES section connects. A net whose
connection pins (*CONN) do not all fall in one group of connected nodes is open; it is listed as 'partial'
when it has resistors at all, and as 'unrouted' when it has none (a pad net, whose port, bond pad and pad pin
abut, is one of these). The result goes to stdout, one line per net: 'partial NAME' or 'unrouted NAME', then a
count line. The exit code is 0 when the file was read in full and 1 when it could not be (no *D_NET, a
*D_NET without *END, an unknown name-map index).

    spef_open_nets.py FILE.spef
"""
import sys


def read_nets(path):
    """Yield (name, pins, resistors) for each *D_NET of the file, names taken through the name map."""
    names = {}
    section = None
    net = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key == "*D_NET":
                if net is not None:
                    raise ValueError(f"{path}:{number}: *D_NET inside the net {net[0]}")
                name = fields[1]
                if name.startswith("*"):
                    if name not in names:
                        raise ValueError(f"{path}:{number}: no name-map entry for {name}")
                    name = names[name]
                net = (name, [], [])
                section = None
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                yield net
                net = None
                section = None
            elif section == "*CONN" and key in ("*I", "*P") and len(fields) >= 2:
                net[1].append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                net[2].append((fields[1], fields[2]))
    if net is not None:
        raise ValueError(f"{path}: the net {net[0]} has no *END")


def is_open(pins, resistors):
    """True when the resistors leave the pins in more than one group."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in resistors:
        parent[find(a)] = find(b)
    return len({find(pin) for pin in pins}) > 1


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    nets = 0
    found = {"partial": [], "unrouted": []}
    try:
        for name, pins, resistors in read_nets(argv[1]):
            nets += 1
            if len(pins) > 1 and is_open(pins, resistors):
                found["partial" if resistors else "unrouted"].append(name.replace("\\", ""))
    except (OSError, ValueError) as error:
        print(f"spef_open_nets: {error}")
        return 1
    if nets == 0:
        print(f"spef_open_nets: no *D_NET in {argv[1]}")
        return 1
    for kind in ("partial", "unrouted"):
        for name in found[kind]:
            print(kind, name)
    print(f"spef_open_nets: {nets} nets, {len(found['partial'])} partial, {len(found['unrouted'])} unrouted")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
