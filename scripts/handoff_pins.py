"""Writes the pin table of a LEF abstract as an RST list-table, one row per port or bus, by edge.

Usage: $PYTHON_EXE scripts/handoff_pins.py LEF > TABLE.rst
"""
import re
import sys


def main():
    size = None
    pins = {}
    name = None
    for line in open(sys.argv[1]):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": "", "use": "", "boxes": []}
        elif name and words[0] in ("DIRECTION", "USE"):
            pins[name][words[0].lower()] = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            pins[name]["boxes"].append((layer, [float(value) for value in words[1:5]]))
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    if size is None:
        sys.exit(f"no SIZE in {sys.argv[1]}")

    groups = {}
    for pin, data in pins.items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        layer, (x1, y1, x2, y2) = data["boxes"][0]
        edge = "north" if y2 >= size[1] else "south" if y1 <= 0 else "west" if x1 <= 0 else "east"
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        group = groups.setdefault((edge, base), {"layer": layer, "direction": data["direction"], "bits": [], "xs": []})
        if bit is not None:
            group["bits"].append(bit)
        group["xs"].append((x1 + x2) / 2)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Edge")
    print("     - Pins")
    print("     - Direction")
    print("     - Layer")
    print("     - x (um)")
    for (edge, base), group in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]["xs"]))):
        label = f"``{base}[{max(group['bits'])}:{min(group['bits'])}]``" if group["bits"] else f"``{base}``"
        low, high = min(group["xs"]), max(group["xs"])
        span = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
        print(f"   * - {edge}")
        print(f"     - {label}")
        print(f"     - {group['direction'].lower()}")
        print(f"     - {group['layer']}")
        print(f"     - {span}")


if __name__ == "__main__":
    main()
