#!/usr/bin/env python3
"""Antenna check on a GDS, through every level of its hierarchy.

An antenna check on one level's routed wires sees a macro only through its
abstract, and takes from it whatever that check reads: the layer from which
each gate joins a pin, and the metal between the pin and the gates inside,
may be left out. This check reads the merged GDS instead, macros included,
and follows the order in which the layers are made: at each metal, and at
each cut, a net is joined only by the layers made by then, so a gate, a
driver or a diode counts at a layer only once those layers join it.

For each layer it takes the technology LEF's antenna model: the side area
(perimeter times THICKNESS) of a routing layer, or the area of a cut, over the
gate area that the net joins at that stage, against the limit that the LEF's
PWL gives for the diffusion that the net joins at that stage (drains and taps
that a contact reaches). Of the PWL it takes the value at no diffusion, and
the straight line that the PWL follows from its second break on; a net that
joins less diffusion than that break is held to the line, which is more
lenient there than the PWL.

Usage: antenna_gds.py --gds FILE --top CELL --tech-lef FILE [--def FILE]
       [--report FILE] [--stages LAYERS] [--jobs N]
The DEF, if given, names the net of each violation from its routes. The
exit status is 0 with no violation, 1 with violations, and 2 when the check
could not run.
"""

import argparse
import concurrent.futures
import re
import sys
import time

import klayout.db as db

# sky130 GDS layers (layer, datatype) of the front end and interconnect
GDS = {
    "diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44),
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44),
    "met2": (69, 20), "via2": (69, 44), "met3": (70, 20), "via3": (70, 44),
    "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
# process order: each routing layer with the cut that comes after it
STAGES = [("li1", "mcon"), ("met1", "via"), ("met2", "via2"), ("met3", "via3"),
          ("met4", "via4"), ("met5", None)]


class CheckError(Exception):
    """The check could not run."""


def fail(message):
    raise CheckError(message)


def read_tech_lef(path):
    """Per layer: THICKNESS and the antenna PWL (side area for routing layers, area for cuts)."""
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers.setdefault(name, {})
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name is not None and words[0] == "THICKNESS":
            layers[name]["thickness"] = float(words[1])
        elif name is not None and words[0] in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"):
            points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s*\)", line)]
            if words[1] != "PWL" or len(points) < 3:
                fail(f"{path}: unparsed antenna line of {name}: {line.strip()}")
            layers[name]["kind"] = "side" if words[0] == "ANTENNADIFFSIDEAREARATIO" else "area"
            layers[name]["pwl"] = points
    return layers


def limits(pwl):
    """The ratio with no diffusion, and the straight line (base, slope per um2) from the second break on."""
    bare = pwl[0][1]
    (x1, y1), (x2, y2) = pwl[-2], pwl[-1]
    slope = (y2 - y1) / (x2 - x1)
    base = y1 - slope * x1
    for x, y in pwl[2:]:
        if abs(base + slope * x - y) > 1e-3 * max(1.0, y):
            fail(f"the PWL {pwl} is not a straight line from its second break on")
    return bare, base, slope


def def_routes(path, wanted_layers):
    """Route rectangles of each net of a DEF, by layer, in DEF units, and the units."""
    units = None
    routes = {}
    net = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    last = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("NETS", "SPECIALNETS"):
            in_nets = True
        elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
            in_nets = False
        elif in_nets:
            if words[0] == "-":
                net = words[1]
            if net is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?(.*)", line)
            if match and match.group(1) in wanted_layers:
                layer = match.group(1)
                pts = []
                for x, y in point.findall(match.group(2)):
                    px = last[0] if x == "*" else int(x)
                    py = last[1] if y == "*" else int(y)
                    last = (px, py)
                    pts.append(last)
                for (ax, ay), (bx, by) in zip(pts, pts[1:]):
                    routes.setdefault(layer, []).append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by), net))
                if len(pts) == 1:
                    routes.setdefault(layer, []).append((pts[0][0], pts[0][1], pts[0][0], pts[0][1], net))
            if line.rstrip().endswith(";"):
                net = None
    if units is None:
        fail(f"{path}: no UNITS line")
    return units, routes


def check_stage(job):
    """Extract the nets as joined once the stage's layers are made, and check its metal and its cut."""
    args, tech, stage = job
    routing, cut = STAGES[stage]
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds}: no cell {args.top}")
    dbu = layout.dbu
    # a layer that the GDS lacks is empty, but the front end must be there
    index = {}
    for name, gds in GDS.items():
        index[name] = layout.find_layer(*gds)
        if index[name] is None:
            if name in ("diff", "poly", "licon", "li1", "mcon", "met1"):
                fail(f"{args.gds}: no shapes on {name} {gds}")
            index[name] = layout.layer(*gds)

    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    regions = {}
    made = ["diff", "tap", "poly", "licon"] + [name for pair in STAGES[:stage + 1] for name in pair if name]
    for name in made:
        regions[name] = l2n.make_layer(index[name], name)
    # Gates are poly over diffusion; diffusion that a contact joins, taps too, discharges a net.
    gate = regions["poly"] & regions["diff"]
    drain = (regions["diff"] - regions["poly"]) + regions["tap"]
    l2n.register(gate, "gate")
    l2n.register(drain, "drain")
    for region in list(regions.values()) + [gate, drain]:
        l2n.connect(region)
    l2n.connect(gate, regions["poly"])
    l2n.connect(regions["poly"], regions["licon"])
    l2n.connect(drain, regions["licon"])
    l2n.connect(regions["licon"], regions["li1"])
    order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    for lower, upper in zip(order, order[1:]):
        if lower in regions and upper in regions:
            l2n.connect(regions[lower], regions[upper])
    l2n.extract_netlist()

    lines = []
    violations = []
    checks = [(routing, "side")] + ([(cut, "area")] if cut else [])
    for name, kind in checks:
        rule = tech[name]
        if rule["kind"] != kind:
            fail(f"{args.tech_lef}: {name} has a {rule['kind']} antenna rule where a {kind} rule was expected")
        bare, base, slope = limits(rule["pwl"])
        factors = (0.0, rule["thickness"]) if kind == "side" else (1.0, 0.0)
        found = 0
        seen = set()
        # no diffusion joined: the bare ratio; diffusion joined: the line
        for ratio, diodes in ((bare, [drain]), (base, [(drain, slope)])):
            texts = db.Texts()
            l2n.antenna_check(gate, 1.0, 0.0, regions[name], factors[0], factors[1], ratio, diodes, texts)
            for text in texts.each():
                values = dict(re.findall(r"(\w+): ([\d.eE+-]+)", text.string))
                if "ratio" not in values or "max_ratio" not in values:
                    fail(f"unparsed result of the {name} check: {text.string}")
                key = (name, text.position().x, text.position().y)
                if key in seen:
                    continue
                seen.add(key)
                violations.append({
                    "layer": name, "ratio": float(values["ratio"]), "limit": float(values["max_ratio"]),
                    "gate_um2": float(values.get("agate", "nan")), "values": text.string,
                    "x": text.position().x * dbu, "y": text.position().y * dbu, "net": "",
                })
                found += 1
        lines.append(f"{name:6} {kind:4} limit {bare:g} bare, {base:g} + {slope:g}/um2 with diffusion: {found} violations")
    print(f"antenna_gds: stage {routing} done in {time.time() - start:.0f} s", file=sys.stderr)
    return lines, violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--report")
    parser.add_argument("--stages", help="routing layers of the stages to check, comma-separated (default: all)")
    parser.add_argument("--jobs", type=int, default=1, help="stages checked side by side")
    args = parser.parse_args()

    tech = read_tech_lef(args.tech_lef)
    for routing, cut in STAGES:
        for name in (routing, cut):
            if name is None:
                continue
            if "pwl" not in tech.get(name, {}):
                fail(f"{args.tech_lef}: no antenna PWL for {name}")
        if "thickness" not in tech[routing]:
            fail(f"{args.tech_lef}: no THICKNESS for {routing}")

    wanted = [name for name, _ in STAGES] if not args.stages else args.stages.split(",")
    jobs = [stage for stage, (routing, _) in enumerate(STAGES) if routing in wanted]
    if len(jobs) != len(wanted):
        fail(f"unknown stage in {args.stages}: the stages are {', '.join(name for name, _ in STAGES)}")
    violations = []
    lines = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for stage_lines, stage_violations in pool.map(check_stage, [(args, tech, stage) for stage in jobs]):
            lines += stage_lines
            violations += stage_violations

    if args.def_file and violations:
        # a cut's violation is looked up on the metals that it joins
        order = [name for pair in STAGES for name in pair if name]
        near = {v["layer"]: [v["layer"]] if v["layer"] in dict(STAGES) else order[order.index(v["layer"]) - 1:order.index(v["layer"]) + 2:2]
                for v in violations}
        units, routes = def_routes(args.def_file, {layer for layers in near.values() for layer in layers})
        for v in violations:
            x, y = v["x"] * units, v["y"] * units
            best = None
            for x0, y0, x1, y1, net in [route for layer in near[v["layer"]] for route in routes.get(layer, [])]:
                d = max(x0 - x, x - x1, 0) + max(y0 - y, y - y1, 0)
                if best is None or d < best[0]:
                    best = (d, net)
            if best is not None and best[0] <= 2 * units:
                v["net"] = best[1]
            else:
                v["net"] = "(inside a macro)"

    out = [f"antenna check of {args.gds}, cell {args.top}, rules of {args.tech_lef}"]
    out += lines
    for v in sorted(violations, key=lambda v: -v["ratio"] / v["limit"]):
        out.append(f"VIOLATION {v['layer']} ratio {v['ratio']:.1f} limit {v['limit']:.1f} gate {v['gate_um2']:.4f} um2"
                   f" at ({v['x']:.2f}, {v['y']:.2f}) {v['net']}: {v['values']}")
    out.append(f"{len(violations)} violations")
    text = "\n".join(out) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    print(text, end="")
    sys.exit(1 if violations else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except CheckError as error:
        print(f"antenna_gds: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:  # a crash is a failure, never a pass
        print(f"antenna_gds: crashed: {error!r}", file=sys.stderr)
        sys.exit(2)
