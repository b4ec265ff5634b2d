# ----------------------------------------------------------------------------
# handoff_figures.py : integration figures of a routed DEF and sign-off run
# ----------------------------------------------------------------------------
# Run as: python3 scripts/handoff_figures.py RUN DEF SIGNOFF_DIR [LIMITS_TOML]
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

run = sys.argv[1]
def_path = Path(sys.argv[2])
signoff_dir = Path(sys.argv[3])
limits_path = Path(sys.argv[4] if len(sys.argv) > 4 else "signoff/eqm.limits.toml")

# ----------------------------------------------------------------------------
# DEF: outline and pins
# ----------------------------------------------------------------------------
units = None
die = None
pins = []
supply = defaultdict(list)
with def_path.open() as handle:
    in_pins = False
    current = None
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = list(zip(numbers[0::2], numbers[1::2]))
        elif line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                current = {"name": name.replace("\\", ""), "power": "SPECIAL" in text, "shapes": []}
                pins.append(current)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if layer:
                current["shapes"].append((layer.group(1), *(int(layer.group(i)) for i in range(2, 6))))
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
            if place:
                current["at"] = (int(place.group(1)), int(place.group(2)))

if units is None or die is None or not pins:
    sys.exit(f"handoff_figures: no units, die area or pins in {def_path}")

xs = sorted({x for x, _ in die})
ys = sorted({y for _, y in die})
width, height = xs[-1], ys[-1]
notch_x, notch_y = xs[1], ys[1]


def um(value):
    return value / units


print(f"==== {run}: outline ({def_path}) ====")
print(f"die {um(width):.3f} x {um(height):.3f} um, notch corner ({um(notch_x):.3f}, {um(notch_y):.3f}) um")

# Each signal pin belongs to the die edge that its centre lies on.
edges = defaultdict(list)
for pin in pins:
    if pin["power"]:
        continue
    x, y = pin["at"]
    if x < units:
        edge, along = "west", y
    elif y < units:
        edge, along = "south", x
    elif x > width - units:
        edge, along = "east", y
    elif abs(x - notch_x) < units and y > notch_y:
        edge, along = "notch west", y
    elif abs(y - notch_y) < units and x > notch_x:
        edge, along = "notch south", x
    else:
        edge, along = "off edge", x
    layer = pin["shapes"][0][0]
    edges[edge].append((along, layer, pin["name"]))

print(f"==== {run}: signal pins by edge ====")
print(f"{'edge':12} {'pins':>5} {'layers':8} {'from um':>9} {'to um':>9}  first, last")
for edge, rows in sorted(edges.items()):
    rows.sort()
    layers = ",".join(sorted({layer for _, layer, _ in rows}))
    print(f"{edge:12} {len(rows):5d} {layers:8} {um(rows[0][0]):9.3f} {um(rows[-1][0]):9.3f}  {rows[0][2]}, {rows[-1][2]}")
signal = [pin for pin in pins if not pin["power"]]
sizes = {(um(s[3] - s[1]), um(s[4] - s[2])) for pin in signal for s in pin["shapes"]}
print(f"signal pins {len(signal)}, shapes {sorted(sizes)} um")
for name in ("clk", "aclk", "rst_n", "aresetn"):
    pin = next(p for p in signal if p["name"] == name)
    print(f"{name:8} at ({um(pin['at'][0]):.3f}, {um(pin['at'][1]):.3f}) um")

# ----------------------------------------------------------------------------
# DEF: supply pins
# ----------------------------------------------------------------------------
print(f"==== {run}: supply pins ====")
for pin in pins:
    if not pin["power"]:
        continue
    x0, y0 = pin["at"]
    by_layer = defaultdict(list)
    for layer, llx, lly, urx, ury in pin["shapes"]:
        by_layer[layer].append((x0 + llx, y0 + lly, x0 + urx, y0 + ury))
    for layer, shapes in sorted(by_layer.items()):
        widths = sorted({um(min(s[2] - s[0], s[3] - s[1])) for s in shapes})
        upright = all(s[3] - s[1] > s[2] - s[0] for s in shapes)
        centres = sorted((s[0] + s[2]) / 2 if upright else (s[1] + s[3]) / 2 for s in shapes)
        pitches = sorted({round(um(b - a), 3) for a, b in zip(centres, centres[1:])})
        lengths = sorted({round(um(max(s[2] - s[0], s[3] - s[1])), 3) for s in shapes})
        direction = "upright" if upright else "level"
        print(f"{pin['name']:4} {layer}: {len(shapes)} shapes, {direction}, width {widths} um, "
              f"pitch {pitches} um, length {lengths} um, first centre {um(centres[0]):.3f} um")

# ----------------------------------------------------------------------------
# Sign-off: clocks, IR drop and power
# ----------------------------------------------------------------------------
report = json.loads((signoff_dir / "report.json").read_text())
figures = report["figures"]
checks = report["checks"]
print(f"==== {run}: sign-off {signoff_dir} ({report['verdict']}) ====")
print(f"standard cell area {figures['cell_area_um2']:.1f} um2, placed cells {figures['placed_cells']}, "
      f"macro area {figures['macro_area_um2']:.1f} um2")

print("mean clock arrival at the registers, func, ps (5% derates)")
for corner in ("SS", "TT", "FF"):
    clk = figures[f"clock_arrival_clk_func_{corner}_ns"] * 1000
    aclk = figures[f"clock_arrival_aclk_func_{corner}_ns"] * 1000
    print(f"  {corner}  clk {clk:6.1f}  aclk {aclk:6.1f}  aclk - clk {aclk - clk:+5.1f}")
print(f"worst port register against the mean {figures['port_skew_ns'] * 1000:.1f} ps, "
      f"worst clock pin slew at TT {figures['clock_slew_ps']:.1f} ps")

print("static IR drop")
for item in checks["ir"]["items"]:
    print(f"  {item['name']}: {item['text']}")
for note in checks["ir"]["notes"]:
    print(f"  note: {note}")

print("power")
for item in checks["power"]["items"]:
    if item["name"] == "total":
        print(f"  {item['text']}")
for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
    print(f"  {key:24} {figures[key]:7.2f}")

# The sign-off power adds the limits' macro_mw to what the macro Liberty gives.
added = {}
while limits_path:
    limits = tomllib.loads(limits_path.read_text())
    added.update(limits.get("power", {}).get("macro_mw", {}))
    limits_path = Path(limits["include"]) if "include" in limits else None
liberty = defaultdict(list)
with (signoff_dir / "power" / "instances.tsv").open() as handle:
    next(handle)
    for line in handle:
        instance, cell, *_, total = line.rstrip("\n").split("\t")
        if cell in added:
            liberty[cell].append(float(total) * 1000)
for cell, values in sorted(liberty.items()):
    mean = sum(values) / len(values)
    print(f"  {cell}: {len(values)} instances, Liberty {min(values):.3f} to {max(values):.3f} mW, "
          f"added {added[cell]:.1f} mW, each about {mean + added[cell]:.2f} mW")
for note in checks["power"]["notes"]:
    print(f"  note: {note}")
