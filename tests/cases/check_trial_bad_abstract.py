"""Copies a LEF abstract with one defect: a TopMetal2 obstruction over the whole block (tm2), the clk pin
moved from the north edge to the south edge (edge), or Metal5 obstructed over the reserved tracks (metal5).

Usage: $PYTHON_EXE tests/cases/check_trial_bad_abstract.py tm2|edge|metal5 INPUT.lef OUTPUT.lef
"""
import sys

mode, source, target = sys.argv[1:4]
lines = open(source).read().split("\n")
size = None
pin = None
done = False
for number, line in enumerate(lines):
    words = line.replace(";", " ").split()
    if words[:1] == ["SIZE"]:
        size = (float(words[1]), float(words[3]))
    elif words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["OBS"]:
        pin = None
        if mode == "tm2":
            lines[number + 1:number + 1] = ["    LAYER TopMetal2 ;", f"        RECT 0.000 0.000 {size[0]:.3f} {size[1]:.3f} ;"]
            done = True
            break
    elif mode == "edge" and pin == "clk" and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        lines[number] = f"        RECT {x1:.3f} 0.000 {x2:.3f} {y2 - y1:.3f} ;"
        done = True
        break
    elif mode == "metal5" and words[:2] == ["LAYER", "Metal5"] and pin is None:
        lines[number + 1:number + 1] = [f"        RECT 0.000 0.000 {size[0]:.3f} {size[1]:.3f} ;"]
        done = True
        break
if not done:
    sys.exit(f"no place for the {mode} defect in {source}")
open(target, "w").write("\n".join(lines))
