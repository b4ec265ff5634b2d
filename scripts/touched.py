# ----------------------------------------------------------------------------
# touched.py : cells and nets an ECO changed in the frozen design
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/touched.py FROZEN.odb ECO.odb OUT.txt
import sys

import odb


def snapshot(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"touched: cannot read {path}")
    cells = {}
    for inst in db.getChip().getBlock().getInsts():
        master = inst.getMaster().getName()
        if master.startswith("FILLER"):
            continue
        cells[inst.getName()] = (master, tuple(inst.getLocation()), inst.getOrient())
    nets = {}
    for net in db.getChip().getBlock().getNets():
        pins = sorted((iterm.getInst().getName(), iterm.getMTerm().getName())
                      for iterm in net.getITerms())
        ports = sorted(bterm.getName() for bterm in net.getBTerms())
        nets[net.getName()] = (pins, ports)
    return cells, nets


frozen_cells, frozen_nets = snapshot(sys.argv[1])
eco_cells, eco_nets = snapshot(sys.argv[2])

# New, resized, swapped, moved or removed cells, and the nets whose pins
# changed or that reach one of those cells, whose load or driver changed
cells = [name for name, cell in eco_cells.items() if frozen_cells.get(name) != cell]
cells += [name for name in frozen_cells if name not in eco_cells]
changed = set(cells)
nets = [name for name, pins in eco_nets.items()
        if frozen_nets.get(name) != pins or any(inst in changed for inst, _ in pins[0])]
with open(sys.argv[3], "w") as out:
    for name in sorted(cells):
        out.write(f"cell {name}\n")
    for name in sorted(nets):
        out.write(f"net {name}\n")
print(f"cells {len(eco_cells)}, touched {len(cells)}; nets {len(eco_nets)}, touched {len(nets)}")
if not cells and not nets:
    sys.exit("touched: the two databases hold the same cells and nets")
