#!/usr/bin/env python3
"""Lists the router's patches (DEF RECT records in routed nets) of a DEF as absolute rectangles.

Usage: def_patches.py DEF OUT. Each line of OUT is 'layer x1 y1 x2 y2' in database units. OpenROAD's Tcl
interface gives no access to these records, so the ECO's held routing reads them from a DEF.
"""
import re
import sys

PATCH = re.compile(r"(?:NEW\s+|ROUTED\s+)(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: def_patches.py DEF OUT")
    section = False
    count = 0
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as out:
        for line in source:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                section = False
                continue
            if not section or "RECT" not in line:
                continue
            match = PATCH.search(line)
            if not match:
                sys.exit(f"def_patches: a RECT record that this script does not read: {line.strip()}")
            layer = match.group(1)
            x, y, dx1, dy1, dx2, dy2 = (int(value) for value in match.groups()[1:])
            out.write(f"{layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}\n")
            count += 1
    print(f"def_patches: {count} patches")


if __name__ == "__main__":
    main()
