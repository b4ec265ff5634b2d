# ----------------------------------------------------------------------------
# drc_windows.py : windows and markers of one sign-off DRC draw
# ----------------------------------------------------------------------------
# Run as: $PYTHON_EXE scripts/drc_windows.py SIGNOFF_OUT LABEL
import collections
import json
import re
import sys
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1])
label = sys.argv[2]
drc = out / "drc"
report = json.loads((out / "report.json").read_text())
check = report["checks"]["drc"]

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
windows = sorted(drc.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
if not windows:
    sys.exit(f"drc_windows: no window GDS in {drc}")
boxes = []
for path in windows:
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    if top is None:
        sys.exit(f"drc_windows: {path} has no top cell")

    # A window keeps whole the shapes that cross its edge, such as rails,
    # straps and cells, so each edge is taken as the median of that edge
    # over the window's layers, the die boundary aside. It is approximate.
    edges = []
    for index in layout.layer_indexes():
        layer_box = top.dbbox_per_layer(index)
        if layer_box.empty() or layout.get_info(index).layer == 235:
            continue
        edges.append((layer_box.left, layer_box.bottom, layer_box.right, layer_box.top))
    if not edges:
        sys.exit(f"drc_windows: {path} has no shapes")
    middle = len(edges) // 2
    box = db.DBox(*(sorted(edge[side] for edge in edges)[middle] for side in range(4)))
    boxes.append((path.stem, box))

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
rules = collections.Counter()
per_window = collections.Counter()
with (drc / "violations.txt").open() as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            sys.exit(f"drc_windows: line {number} of violations.txt not read: {line.strip()}")
        rule = fields[0]
        x, y = (float(fields[1]) + float(fields[3])) / 2, (float(fields[2]) + float(fields[4])) / 2
        rules[rule] += 1
        inside = [name for name, box in boxes if box.left <= x <= box.right and box.bottom <= y <= box.top]
        per_window[inside[0] if inside else "outside every window"] += 1

figures = check["figures"]
print(f"==== {label}: drc {check['status']}, {len(boxes)} windows, "
      f"{figures['drc_violations']['value']} judged markers, {figures['drc_stock_markers']['value']} stock markers ====")
for note in check.get("notes", []):
    print(f"note: {note}")
print()
print("window      x0        y0        x1        y1   markers   (edges approximate)")
for name, box in boxes:
    print(f"{name:9} {box.left:8.2f}  {box.bottom:8.2f}  {box.right:8.2f}  {box.top:8.2f}  {per_window[name]:7d}")
if per_window["outside every window"]:
    print(f"outside every window: {per_window['outside every window']}")
print()
print("rule                       markers")
for rule, count in sorted(rules.items(), key=lambda item: (-item[1], item[0])):
    print(f"{rule:26} {count:7d}")
