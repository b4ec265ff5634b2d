# ----------------------------------------------------------------------------
# scan_reorder.py : stitch the scan chains again along the built clock trees
# ----------------------------------------------------------------------------
# The chains of placement (scan_stitch.py) follow bands across the core, so
# that about every hop joins two flops on different leaf clock nets, and the
# skew between those nets breaks hold on the hop. Here the flops are ordered
# by leaf clock net: the leaf nets along a Hilbert curve of their centres,
# and the flops of one leaf net by nearest neighbour. Only the hops from one
# leaf net to the next then see the skew of the tree.
#
# The chain ports, their buffers and the clock domains stay as stitched:
# chain 15 holds the aclk flops alone, the other 15 share the clk flops in
# equal parts, and no chain ends on a synchronizer's first stage.
import json
import os

import odb

build = os.environ["BUILD_DIR"]
chains = 16
aclk_chain = 15

db = odb.dbDatabase.create()
db = odb.read_db(db, os.path.join(build, "4_1_tree.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

with open(os.path.join(build, "reports", "scan_chains.json")) as handle:
    placed = json.load(handle)
first_stages = set(placed["first_stages"])


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


def output_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            return bterm.getName()
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# ----------------------------------------------------------------------------
# Chains as stitched: heads, tails and any buffer on a hop
# ----------------------------------------------------------------------------
flops = [inst for inst in block.getInsts() if is_flop(inst)]
by_name = {inst.getName(): inst for inst in flops}
hop_buffers = []
head_net = {}
for inst in flops:
    net = inst.findITerm("SI").getNet()
    while True:
        if net is None:
            raise SystemExit(f"{inst.getName()}: SI traces to no driver")
        port = input_port(net)
        if port is not None and port.startswith("scan_in["):
            head_net[int(port[len("scan_in["):-1])] = net
            break
        if port is not None:
            raise SystemExit(f"{inst.getName()}: SI on port {port}")
        source = driver(net)
        if source is None:
            raise SystemExit(f"{inst.getName()}: SI net {net.getName()} has no driver")
        cell = source.getInst()
        if is_flop(cell):
            break
        if not is_buffer(cell):
            raise SystemExit(f"{inst.getName()}: SI driven by {cell.getMaster().getName()}")
        upstream = cell.findITerm("A").getNet()
        port = input_port(upstream) if upstream is not None else None
        if port is not None and port.startswith("scan_in["):
            chain = int(port[len("scan_in["):-1])
            head_net[chain] = net
            break
        hop_buffers.append(cell)
        net = upstream

if sorted(head_net) != list(range(chains)):
    raise SystemExit(f"chain heads found: {sorted(head_net)}")

# The tail: the pin on the last flop's QN net that leads, through buffers,
# to scan_out. The buffers on that path stay.
tail_pin = {}
for chain in range(chains):
    pin = None
    net = block.findBTerm(f"scan_out[{chain}]").getNet()
    while True:
        source = driver(net) if net is not None else None
        if source is None:
            raise SystemExit(f"chain {chain}: scan_out traces to no driver")
        cell = source.getInst()
        if is_flop(cell):
            break
        if not is_buffer(cell):
            raise SystemExit(f"chain {chain}: scan_out driven by {cell.getMaster().getName()}")
        pin = cell.findITerm("A")
        net = pin.getNet()
    if pin is None:
        raise SystemExit(f"chain {chain}: scan_out has no buffer")
    tail_pin[chain] = pin

# Buffers that repair put on a hop go; the new hops get their own repair.
for cell in hop_buffers:
    a_net = cell.findITerm("A").getNet()
    y_net = cell.findITerm("Y").getNet()
    for iterm in list(y_net.getITerms()):
        if iterm.isInputSignal():
            iterm.disconnect()
            iterm.connect(a_net)
    odb.dbInst.destroy(cell)
    odb.dbNet.destroy(y_net)

# ----------------------------------------------------------------------------
# New order
# ----------------------------------------------------------------------------
def hilbert_index(x, y, order=10):
    """Index of cell (x, y) on a Hilbert curve over a 2^order grid."""
    side = 1 << order
    index = 0
    s = side >> 1
    while s > 0:
        rx = 1 if (x & s) else 0
        ry = 1 if (y & s) else 0
        index += s * s * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        s >>= 1
    return index


die = block.getDieArea()
span = max(die.dx(), die.dy()) / dbu


def curve_key(point):
    x = min(1023, int(point[0] / span * 1024))
    y = min(1023, int(point[1] / span * 1024))
    return hilbert_index(x, y)


def ordered(domain_flops):
    groups = {}
    for inst in domain_flops:
        groups.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
    keys = []
    for name, members in groups.items():
        xs = [centre(inst)[0] for inst in members]
        ys = [centre(inst)[1] for inst in members]
        keys.append((curve_key((sum(xs) / len(xs), sum(ys) / len(ys))), name))
    result = []
    where = None
    for _, name in sorted(keys):
        left = list(groups[name])
        left.sort(key=lambda inst: inst.getName())
        while left:
            if where is None:
                pick = 0
            else:
                pick = min(range(len(left)),
                           key=lambda i: abs(centre(left[i])[0] - where[0]) + abs(centre(left[i])[1] - where[1]))
            inst = left.pop(pick)
            result.append(inst)
            where = centre(inst)
    return result, len(groups)


aclk_names = set(placed["chains"][str(aclk_chain)])
aclk_flops = [inst for inst in flops if inst.getName() in aclk_names]
clk_flops = [inst for inst in flops if inst.getName() not in aclk_names]

order = {}
aclk_order, aclk_groups = ordered(aclk_flops)
order[aclk_chain] = aclk_order
core, clk_groups = ordered(clk_flops)
count = chains - 1
for chain in range(count):
    order[chain] = core[chain * len(core) // count:(chain + 1) * len(core) // count]

for chain, members in order.items():
    end = len(members) - 1
    while end >= 0 and members[end].getName() in first_stages:
        end -= 1
    if end < 0:
        raise SystemExit(f"chain {chain} holds only synchronizer first stages")
    members.append(members.pop(end))

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
for inst in flops:
    inst.findITerm("SI").disconnect()

record = {}
crossings = {}
for chain in range(chains):
    previous = head_net[chain]
    last_leaf = None
    crossings[chain] = 0
    for inst in order[chain]:
        inst.findITerm("SI").connect(previous)
        iterm = inst.findITerm("QN")
        if iterm.getNet() is None:
            net = odb.dbNet.create(block, f"{inst.getName()}_scan")
            iterm.connect(net)
        previous = iterm.getNet()
        leaf = inst.findITerm("CLK").getNet().getName()
        if last_leaf is not None and leaf != last_leaf:
            crossings[chain] += 1
        last_leaf = leaf
    tail_pin[chain].disconnect()
    tail_pin[chain].connect(previous)
    record[chain] = [inst.getName() for inst in order[chain]]

# QN nets left with no load (scan-only nets of the old order) go.
for net in list(block.getNets()):
    if net.getName().endswith("_scan") and not any(i.isInputSignal() for i in net.getITerms()) \
            and not net.getBTerms():
        for iterm in list(net.getITerms()):
            iterm.disconnect()
        odb.dbNet.destroy(net)

with open(os.path.join(build, "reports", "scan_chains_tree.json"), "w") as handle:
    json.dump({"chains": record, "first_stages": sorted(first_stages)}, handle, indent=1)
with open(os.path.join(build, "reports", "scan_chains_tree.txt"), "w") as handle:
    handle.write(f"leaf clock nets: clk {clk_groups}, aclk {aclk_groups}; "
                 f"hop buffers removed: {len(hop_buffers)}\n")
    handle.write("chain  clock  flops  leaf crossings  last\n")
    for chain in range(chains):
        clock = "aclk" if chain == aclk_chain else "clk"
        handle.write(f"{chain:5d}  {clock:<5}  {len(record[chain]):5d}  {crossings[chain]:14d}  "
                     f"{record[chain][-1]}\n")

odb.write_db(db, os.path.join(build, "4_2_chains.odb"))
