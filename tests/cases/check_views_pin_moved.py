"""Copies a LEF abstract with its first signal pin moved 1.92 um east.

Usage: $PYTHON_EXE tests/cases/check_views_pin_moved.py INPUT.lef OUTPUT.lef
"""
import sys

lines = open(sys.argv[1]).read().split("\n")
pin = None
moved = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:2] == ["USE", "SIGNAL"] and moved is None:
        moved = pin
    elif words[:1] == ["RECT"] and pin == moved:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        lines[number] = f"        RECT {x1 + 1.92:.3f} {y1:.3f} {x2 + 1.92:.3f} {y2:.3f} ;"
        break
if moved is None:
    sys.exit("no signal pin to move")
open(sys.argv[2], "w").write("\n".join(lines))
print(f"moved {moved}")
