import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"layout_targets: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


database = os.environ.get("LAYOUT_DB", "build/txp/final.odb")
chain_list = os.environ.get("LAYOUT_CHAINS", "build/txp/scan_chains.txt")
report_path = os.environ.get("LAYOUT_REPORT", "build/checks/layout_targets/layout_targets.rpt")
plan_path = "flow/plan.tcl"
for path in (database, chain_list, plan_path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing {path}")

plan = dict(re.findall(r"^set (\w+) ([0-9.]+)", open(plan_path).read(), re.M))
for name in ("channel", "keepout_fraction"):
    if name not in plan:
        fail(f"{plan_path} does not set {name}")
channel = float(plan["channel"])
keepout_fraction = float(plan["keepout_fraction"])

listed = {}
for line in open(chain_list):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        fail(f"unparsed line in {chain_list}: {line.strip()}")
    listed[int(fields[0])] = int(fields[1])

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
blockages = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
if len(blockages) != 1:
    fail(f"expected one hard placement blockage (the keep-out), found {len(blockages)}")
keepout = blockages[0].getBBox()

results = []


def judge(name, passed, figure):
    results.append((passed, f"{'PASS' if passed else 'FAIL'} {name:<28} {figure}"))


def um(value):
    return value / dbu


# NORTH ROW
# Slices 0 and 1 of both queues with a channel at both ends and between the macros, against the room west of
# the keep-out.
widths = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        widths[master.getName()] = um(master.getWidth())
primary = [width for name, width in widths.items() if "32x256" in name]
secondary = [width for name, width in widths.items() if "32x512" in name]
if len(primary) != 1 or len(secondary) != 1:
    fail(f"SRAM masters not as planned: {sorted(widths)}")
need = 2 * primary[0] + 2 * secondary[0] + 5 * channel
room = um(die.xMax()) - keepout_fraction * um(die.dy()) - um(core.xMin())
placed_room = um(keepout.xMin() - core.xMin())
north = sorted(inst.getName() for inst in block.getInsts()
               if inst.getMaster().isBlock() and inst.getBBox().yMin() > (core.yMin() + core.yMax()) / 2)
judge("north_row", min(room, placed_room) >= need,
      f"die W - H/4 = {room:.1f} um ({placed_room:.1f} um to the keep-out), row needs {need:.1f} um, "
      f"{len(north)} macros in the north row")

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through buffers, delay cells and lockup latches to the next scan
# input, so that the lengths are those of the layout itself.
through = re.compile(r"__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)\w*_\d+$")
scan_flop = re.compile(r"__s(e)?df\w*_\d+$")
lockup = re.compile(r"__dlxtn_\d+$")


def next_stages(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if scan_flop.search(master) and pin == "SCD":
                found.append(("flop", inst))
            elif lockup.search(master) and pin == "D":
                found.append(("lockup", inst))
            elif through.search(master) and pin == "A":
                output = inst.findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm))
    return found


lengths = {}
lockups = {}
traced = set()
problems = []
for chain in range(8):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        problems.append(f"scan_in[{chain}] missing")
        continue
    net = port.getNet()
    flops = latches = 0
    while True:
        stages = next_stages(net)
        if len(stages) != 1:
            names = [stage[1].getName() for stage in stages][:3]
            problems.append(f"chain {chain} after {flops} flops reaches {len(stages)} scan inputs {names}")
            break
        kind, item = stages[0]
        if kind == "port":
            if item.getName() != f"scan_out[{chain}]":
                problems.append(f"chain {chain} ends at {item.getName()}")
            break
        if item.getName() in traced:
            problems.append(f"chain {chain} meets {item.getName()} a second time")
            break
        traced.add(item.getName())
        if kind == "lockup":
            latches += 1
            net = item.findITerm("Q").getNet()
        else:
            flops += 1
            net = item.findITerm("Q").getNet()
        if net is None:
            problems.append(f"{item.getName()} has no Q net")
            break
    lengths[chain] = flops
    lockups[chain] = latches

# A spare flop is on no chain, with SCE, SCD and D tied low, RESET_B tied high, CLK tied and Q open.
def tie_level(iterm):
    net = iterm.getNet()
    for other in net.getITerms() if net is not None else []:
        if other.isOutputSignal() and other.getInst().getMaster().getName() == "sky130_fd_sc_hd__conb_1":
            return other.getMTerm().getName()
    return None


off_chain = 0
spare_flops = 0
for inst in block.getInsts():
    if not scan_flop.search(inst.getMaster().getName()):
        continue
    if not inst.getName().startswith("spare_"):
        off_chain += inst.getName() not in traced
        continue
    spare_flops += 1
    wrong = [f"{pin} not tied {level}" for pin, level in (("SCE", "LO"), ("SCD", "LO"), ("D", "LO"), ("RESET_B", "HI"))
             if tie_level(inst.findITerm(pin)) != level]
    if tie_level(inst.findITerm("CLK")) is None:
        wrong.append("CLK not tied")
    output = inst.findITerm("Q").getNet()
    if output is not None and (len(output.getITerms()) > 1 or output.getBTerms()):
        wrong.append(f"Q on {output.getName()}")
    if inst.getName() in traced:
        wrong.append("on a chain")
    if wrong:
        problems.append(f"spare {inst.getName()}: {', '.join(wrong)}")
if off_chain:
    problems.append(f"{off_chain} scan flops on no chain")
if listed != lengths:
    problems.append(f"the chain list gives {[listed.get(chain) for chain in range(8)]}")
shortest = min(lengths.values(), default=0)
longest = max(lengths.values(), default=0)
balanced = len(lengths) == 8 and shortest > 0 and longest <= 1.05 * shortest
judge("scan_chains", balanced and not problems,
      f"lengths {[lengths.get(chain) for chain in range(8)]}, longest {100.0 * (longest / max(shortest, 1) - 1):.2f}% "
      f"over shortest (5% allowed), lockup latches {sum(lockups.values())}, {spare_flops} spare flops apart, "
      f"{len(problems)} problems {problems[:3]}")

# KEEP-OUT ROUTING
# The keep-out square and the obstruction above and east of it up to the die edge hold no signal wire on any
# layer, and no supply shape below met5.
region = odb.Rect(keepout.xMin(), keepout.yMin(), die.xMax(), die.yMax())


def inside(box):
    return box.xMax() > region.xMin() and box.xMin() < region.xMax() and \
        box.yMax() > region.yMin() and box.yMin() < region.yMax()


signal_shapes = []
supply_shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    layer = (box.getTechVia() or box.getBlockVia()).getBottomLayer()
                else:
                    layer = box.getTechLayer()
                if layer.getName() != "met5" and inside(box):
                    supply_shapes += 1
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    shapes.begin(wire)
    while shapes.getNextPath(path):
        while shapes.getNextShape(shape):
            if inside(shape.shape.getBox()):
                signal_shapes.append(net.getName())
judge("keepout_routing", not signal_shapes and supply_shapes == 0,
      f"{len(signal_shapes)} signal wire shapes {sorted(set(signal_shapes))[:3]}, "
      f"{supply_shapes} supply shapes below met5")

# VERDICT
os.makedirs(os.path.dirname(report_path), exist_ok=True)
with open(report_path, "w") as report:
    print(f"# generated by signoff/checks/layout_targets.py on {database}", file=report)
    for passed, line in results:
        print(line, file=report)
        print(line)
failed = sum(not passed for passed, line in results)
if failed:
    fail(f"{failed} of {len(results)} targets missed")
print(f"layout_targets: all {len(results)} targets met")
