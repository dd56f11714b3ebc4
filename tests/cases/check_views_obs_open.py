"""Copies a LEF abstract with the Metal5 obstruction nearest the middle of the block left out, which opens
the layer over drawn Metal5.

Usage: $PYTHON_EXE tests/cases/check_views_obs_open.py INPUT.lef OUTPUT.lef
"""
import sys

lines = open(sys.argv[1]).read().split("\n")
size = None
layer = None
in_obstruction = False
candidates = []
for number, line in enumerate(lines):
    words = line.replace(";", " ").split()
    if words[:1] == ["SIZE"]:
        size = (float(words[1]), float(words[3]))
    elif words[:1] == ["OBS"]:
        in_obstruction = True
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obstruction and layer == "Metal5" and words[:1] == ["RECT"]:
        candidates.append((abs((float(words[2]) + float(words[4])) / 2 - size[1] / 2), number))
if not candidates:
    sys.exit(f"no Metal5 obstruction in {sys.argv[1]}")
_, removed = min(candidates)
print(f"left out: {lines[removed].strip()}")
del lines[removed]
open(sys.argv[2], "w").write("\n".join(lines))
