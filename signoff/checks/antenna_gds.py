"""Partial antenna ratios measured on a GDS, with the metal and gates inside macros.

usage: $PYTHON_EXE signoff/checks/antenna_gds.py GDS TOPCELL TECH_LEF REPORT [--threads N]

The layout is read as the foundry sees it, one layer after another. After each metal (li1, met1 to met5) is
etched, the nets are what that metal and everything below it join; for each such net the check takes

  - the side area of the metal just etched: the perimeter of its merged shapes on the net times the
    technology LEF's THICKNESS of that layer,
  - the gate area on the net: poly over diff, in standard cells, SRAMs and every other cell alike,
  - the diffusion on the net: diff outside poly that a contact joins to it (drivers' drains, diodes),
    counted only where the net already reaches it through that metal or one below,

and compares side area / gate area with the technology LEF's ANTENNADIFFSIDEAREARATIO, a piecewise linear
function of the diffusion area. The cut above each metal (mcon, via to via4) is judged in the same pass, by
its area over the gate area against the LEF's ANTENNADIFFAREARATIO, since a cut joins nothing new until the
metal above it is etched. Nets with no gate are not judged.

Every ratio and limit is read from the technology LEF given on the command line; a layer whose rule or
thickness is missing there stops the check. The report lists every violation with its layer, ratio, limit,
areas and a point on the metal, worst first per layer, and ends with one summary line:

  antenna_gds: N violations on M nets (li1 a, met1 b, ...), worst ratio/limit R on LAYER

The exit status is 0 with no violation, 1 with any, 2 when the check could not run.
"""

import re
import sys
import time

import klayout.db as db

# sky130 GDS layer/datatype pairs (drawing purpose).
GDS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44),
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44),
    "met5": (72, 20),
}
# Each stage: the metal just etched and the cut etched on top of it (judged before the next metal joins).
STAGES = [("li1", "mcon"), ("met1", "via"), ("met2", "via2"), ("met3", "via3"), ("met4", "via4"),
          ("met5", None)]


def fail(message):
    print(f"antenna_gds: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_rules(tech_lef):
    """THICKNESS, ANTENNADIFFSIDEAREARATIO and ANTENNADIFFAREARATIO of each layer, from the LEF text."""
    try:
        text = open(tech_lef).read()
    except OSError as error:
        fail(f"{tech_lef}: {error}")
    rules = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        layer, body = match.group(1), match.group(2)
        entry = {}
        thickness = re.search(r"^\s*THICKNESS\s+([0-9.eE+-]+)\s*;", body, re.M)
        if thickness:
            entry["thickness"] = float(thickness.group(1))
        for key, name in (("ANTENNADIFFSIDEAREARATIO", "side"), ("ANTENNADIFFAREARATIO", "area")):
            pwl = re.search(rf"^\s*{key}\s+PWL\s*\((.*?)\)\s*;", body, re.M)
            if pwl:
                points = [(float(a), float(b)) for a, b in
                          re.findall(r"\(\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s*\)", pwl.group(1))]
                if len(points) < 2:
                    fail(f"{tech_lef}: {key} of {layer} has {len(points)} points")
                entry[name] = points
        rules[layer] = entry
    for metal, cut in STAGES:
        if "thickness" not in rules.get(metal, {}) or "side" not in rules.get(metal, {}):
            fail(f"{tech_lef}: {metal} lacks THICKNESS or ANTENNADIFFSIDEAREARATIO PWL")
        if cut and "area" not in rules.get(cut, {}):
            fail(f"{tech_lef}: {cut} lacks ANTENNADIFFAREARATIO PWL")
    return rules


def pwl_limit(points, diff_area):
    """The ratio limit at a diffusion area, linear between the points and beyond the last two."""
    if diff_area <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diff_area <= x1:
            return y0 + (y1 - y0) * (diff_area - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = points[-2], points[-1]
    return y0 + (y1 - y0) * (diff_area - x0) / (x1 - x0)


def net_names(layout, top, layer, metal_shapes):
    """A point on the net's metal, and the DEF net names that the top cell's wires there carry (property 1, as
    KLayout's DEF reader writes them). A layout without those properties gives no names."""
    dbu = layout.dbu
    names = set()
    point = None
    for count, polygon in enumerate(metal_shapes.each()):
        if point is None:
            edge = next(polygon.each_edge())
            point = ((edge.p1.x + edge.p2.x) / 2 * dbu, (edge.p1.y + edge.p2.y) / 2 * dbu)
        if count >= 50:
            break
        piece = db.Region(polygon)
        it = top.begin_shapes_rec_overlapping(layer, polygon.bbox())
        it.max_depth = 0
        while not it.at_end():
            shape = it.shape()
            value = shape.property(1)
            if value is not None and not shape.is_text() and str(value) not in names:
                if not (piece & db.Region(shape.polygon.transformed(it.trans()))).is_empty():
                    names.add(str(value))
            it.next()
    x, y = point if point else (0.0, 0.0)
    return (x, y, sorted(names))


def main(argv):
    args = [a for a in argv if not a.startswith("--")]
    threads = 4
    if "--threads" in argv:
        threads = int(argv[argv.index("--threads") + 1])
        args.remove(str(threads))
    if len(args) != 4:
        fail(__doc__.strip().splitlines()[2])
    gds, top_name, tech_lef, report = args
    rules = read_rules(tech_lef)
    started = time.time()

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"{gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    dbu = layout.dbu
    indexes = {}
    lines = []
    for name, (layer, datatype) in GDS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            lines.append(f"layer {name} ({layer}/{datatype}) is not in the GDS and is read as empty")
            index = layout.layer(layer, datatype)
        indexes[name] = index

    violations = []
    counts = {}
    judged_nets = 0
    for metal, cut in STAGES:
        stage_started = time.time()
        l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
        l2n.threads = threads
        region = {name: l2n.make_layer(indexes[name], name) for name in
                  ("diff", "poly", "licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3",
                   "met4", "via4", "met5")}
        gate = region["diff"] & region["poly"]
        drain = region["diff"] - region["poly"]
        l2n.register(gate, "gate")
        l2n.register(drain, "drain")
        # Conductors up to the metal of this stage, and the cut on top of it.
        stack = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
        reach = stack[:stack.index(metal) + 1] + ([cut] if cut else [])
        for name in ["poly", "licon"] + reach:
            l2n.connect(region[name])
        l2n.connect(gate)
        l2n.connect(drain)
        l2n.connect(gate, region["poly"])
        l2n.connect(region["poly"], region["licon"])
        l2n.connect(drain, region["licon"])
        l2n.connect(region["licon"], region["li1"])
        for lower, upper in zip(reach, reach[1:]):
            l2n.connect(region[lower], region[upper])
        l2n.extract_netlist()
        circuit = l2n.netlist().circuit_by_name(top_name)
        if circuit is None:
            fail(f"no circuit {top_name} after extraction at {metal}")
        thickness = rules[metal]["thickness"]
        stage_count = 0
        net_total = 0
        net_judged = 0
        for net in circuit.each_net():
            net_total += 1
            gates = l2n.shapes_of_net(net, gate, True)
            if gates.is_empty():
                continue
            gate_area = gates.merged().area() * dbu * dbu
            if gate_area <= 0:
                continue
            judged_nets += 1
            net_judged += 1
            diff_area = l2n.shapes_of_net(net, drain, True).merged().area() * dbu * dbu
            metal_shapes = l2n.shapes_of_net(net, region[metal], True).merged()
            side = metal_shapes.perimeter() * dbu * thickness
            ratio = side / gate_area
            limit = pwl_limit(rules[metal]["side"], diff_area)
            if ratio > limit:
                violations.append((metal, ratio, limit, side, gate_area, diff_area,
                                   net_names(layout, top, indexes[metal], metal_shapes)))
                stage_count += 1
            if cut:
                cut_area = l2n.shapes_of_net(net, region[cut], True).merged().area() * dbu * dbu
                ratio = cut_area / gate_area
                limit = pwl_limit(rules[cut]["area"], diff_area)
                if ratio > limit:
                    violations.append((cut, ratio, limit, cut_area, gate_area, diff_area,
                                       net_names(layout, top, indexes[metal], metal_shapes)))
                    counts[cut] = counts.get(cut, 0) + 1
        counts[metal] = stage_count
        lines.append(f"stage {metal}{'+' + cut if cut else ''}: {net_total} nets, {net_judged} judged, "
                     f"{time.time() - stage_started:.0f} s")
        l2n._destroy()

    order = [m for m, c in STAGES] + [c for m, c in STAGES if c]
    violations.sort(key=lambda v: (order.index(v[0]), -v[1] / v[2]))
    with open(report, "w") as out:
        out.write(f"# antenna_gds: partial antenna ratios of {gds} (cell {top_name}), limits from {tech_lef}\n")
        for line in lines:
            out.write(f"# {line}\n")
        out.write("layer ratio limit side_or_cut_area_um2 gate_area_um2 diff_area_um2 x_um y_um nets\n")
        for layer, ratio, limit, area, gate_area, diff_area, (x, y, names) in violations:
            out.write(f"{layer} {ratio:.0f} {limit:.0f} {area:.3f} {gate_area:.4f} {diff_area:.4f} "
                      f"{x:.2f} {y:.2f} {','.join(names) if names else '-'}\n")
        worst = max(violations, key=lambda v: v[1] / v[2]) if violations else None
        per_layer = ", ".join(f"{layer} {counts.get(layer, 0)}" for layer in order)
        summary = (f"antenna_gds: {len(violations)} violations ({per_layer}); {judged_nets} net stages judged; "
                   f"{time.time() - started:.0f} s")
        if worst:
            summary += f"; worst ratio {worst[1]:.0f} against {worst[2]:.0f} on {worst[0]}"
        out.write(summary + "\n")
    print(summary)
    return 1 if violations else 0


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except Exception as error:  # a crash is never a pass
        print(f"antenna_gds: cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        status = 2
    sys.exit(status)
