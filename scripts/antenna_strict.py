"""Reads the strict antenna deck's report and judges it (called by scripts/antenna_strict.sh).

  antenna_strict.py items REPORT.lyrdb ITEMS.tsv     every item as category, limit, ratio, cell, x, y
  antenna_strict.py verdict ITEMS.tsv REPORT.rpt GDS  exit status 1 on an item that does not stand

An item of Ant.b (cumulative metal area over gate area) with a ratio up to STAND_RATIO stands and is
listed; every other item fails. An item whose ratio or place can't be read fails the reading.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

STAND_RATIO = 220.0

METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def ratio_tag(category):
    match = re.fullmatch(r"Ant\.([bedf])_(\w+)", category)
    if not match:
        return None
    table = METALS if match.group(1) in "be" else VIAS
    if match.group(2) not in table:
        raise ValueError(f"unknown layer in category {category}")
    return table[match.group(2)]


def items(report, out):
    root = ElementTree.parse(report).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        numbers = re.findall(r"[0-9]+(?:\.[0-9]+)?", category.findtext("description") or "")
        limits[name] = numbers[-1] if numbers else "-"
    rows = []
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif re.match(r"(polygon|box): ", text):
                points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)
                polygon = [(float(x), float(y)) for x, y in points]
            else:
                raise ValueError(f"unparsed value '{text}' in an item of {category}")
        if category not in limits:
            raise ValueError(f"item of unknown category {category}")
        if not polygon:
            raise ValueError(f"item of {category} without a place")
        tag = ratio_tag(category)
        if tag is not None and tag not in values:
            raise ValueError(f"item of {category} without its ratio {tag}")
        ratio = f"{values[tag]:.1f}" if tag is not None else "-"
        x = sum(p[0] for p in polygon) / len(polygon)
        y = sum(p[1] for p in polygon) / len(polygon)
        rows.append([category, limits[category], ratio, cell, f"{x:.3f}", f"{y:.3f}"])
    with open(out, "w") as channel:
        for row in rows:
            channel.write("\t".join(row) + "\n")
    print(f"antenna report: {len(rows)} items")


def verdict(items_path, out, gds):
    gates = {}
    for line in open(items_path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6:
            raise ValueError(f"unparsed item line '{line.strip()}'")
        category, limit, ratio, cell, x, y = fields[:6]
        name = fields[6] if len(fields) > 6 else f"{cell} at ({x}, {y})"
        gates.setdefault(name, []).append((category, limit, ratio))
    lines = []
    failing = standing = 0
    worst = 0.0
    for name, found in sorted(gates.items()):
        ratios = [float(r) for c, l, r in found if r != "-"]
        worst = max([worst] + ratios)
        metal = [(c, l, r) for c, l, r in found if c.startswith("Ant.b_")]
        other = [(c, l, r) for c, l, r in found if not c.startswith("Ant.b_")]
        top = max(found, key=lambda f: float(f[2]) if f[2] != "-" else float("inf"))
        first = metal[0] if metal else top
        layers = ", ".join(f"{c} {r}" for c, l, r in found)
        if other or any(float(r) > STAND_RATIO for c, l, r in metal):
            failing += 1
            lines.append(f"FAIL antenna: {name}: {first[0]} ratio {first[2]} against {first[1]} ({layers})")
        else:
            standing += 1
            lines.append(f"stands: {name}: {first[0]} ratio {first[2]} against {first[1]}, "
                         f"within {STAND_RATIO:.0f} ({layers})")
    summary = (f"antenna {gds}: gates {len(gates)} failing {failing} standing {standing} "
               f"worst_ratio {worst:.1f}")
    with open(out, "w") as channel:
        channel.write("\n".join(lines + [summary]) + "\n")
    print("\n".join(lines + [summary]))
    if failing:
        print(f"FAIL antenna: {failing} gates over the ratio")
        return 1
    print("PASS antenna")
    return 0


def main():
    try:
        if sys.argv[1] == "items":
            items(sys.argv[2], sys.argv[3])
            return 0
        if sys.argv[1] == "verdict":
            return verdict(sys.argv[2], sys.argv[3], sys.argv[4])
    except (ValueError, OSError, ElementTree.ParseError) as error:
        print(f"FAIL antenna: {error}")
        return 1
    print(__doc__)
    return 1


if __name__ == "__main__":
    sys.exit(main())
