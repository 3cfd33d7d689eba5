#!/usr/bin/env python3
"""Hold the pins of scripts/cap_margin.tcl's list to their own cells' Liberty capacitance limits.

Usage: cap_margin.py LIST LIBERTY [LIBERTY ...]

Judges the standard cells of the given Liberty files (the kit's standard-cell Liberty at slow): prints each
of their pins at 90% or more of its limit (the list starts at 0.27 pF, 90% of the drive-1 cells' 0.3 pF,
so it is complete at 90% and not below), worst first, then counts the listed pins of
other cells (pads, SRAMs, the analog block), which sign-off holds to their own rules and which are not
judged here, and ends with "cap margin: N standard-cell pins at 90% or more of their limit, worst R% (PIN)".
A line that cannot be read, or a listed standard cell without a limit on its pin, makes the script fail.
"""
import re
import sys


def limits(paths):
    found = {}
    default = {}
    cells = set()
    for path in paths:
        cell = pin = None
        library_default = None
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)", line)
                if match:
                    library_default = float(match.group(1))
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    cells.add(cell)
                    if library_default is not None:
                        default[cell] = library_default
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*max_capacitance\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and pin:
                    found[(cell, pin)] = float(match.group(1))
    return found, default, cells


def main():
    args = sys.argv[1:]
    at = 0.9
    if len(args) < 2:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    found, default, cells = limits(args[1:])
    rows = []
    unlimited = []
    with open(args[0]) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 4:
                print(f"cap margin: FAIL, unread line {number}: {line.strip()}")
                sys.exit(1)
            pin, cell, lib_pin, cap = words
            if cell == "port":
                continue
            if cell not in cells:
                unlimited.append((pin, cell, float(cap)))
                continue
            limit = found.get((cell, lib_pin), default.get(cell))
            if limit is None:
                print(f"cap margin: FAIL, no limit for {cell}/{lib_pin} ({pin})")
                sys.exit(1)
            rows.append((float(cap) / limit, pin, cell, float(cap), limit))
    rows.sort(reverse=True)
    near = [row for row in rows if row[0] >= at]
    print(f"{'pin':60} {'cell':24} {'cap pF':>8} {'limit pF':>8} {'share':>7}")
    for share, pin, cell, cap, limit in near:
        print(f"{pin:60} {cell:24} {cap:8.4f} {limit:8.4f} {100 * share:6.1f}%")
    kinds = sorted({cell for _, cell, _ in unlimited})
    print(f"not judged here: {len(unlimited)} listed pins of other cells ({', '.join(kinds) or 'none'})")
    worst = f"worst {100 * near[0][0]:.1f}% ({near[0][1]})" if near else "none"
    print(f"cap margin: {len(near)} standard-cell pins at {100 * at:.0f}% or more of their limit, {worst}")


if __name__ == "__main__":
    main()
