#!/usr/bin/env python3
"""Antenna ratios of a final GDS, with the metal and gates inside every cell and macro."""

import argparse
import pathlib
import re
import sys

import klayout.db as db

# GDS layers of sky130A: drawing and pin purposes of each conductor
CONDUCTORS = {
    "li1": [(67, 20), (67, 16)],
    "mcon": [(67, 44)],
    "met1": [(68, 20), (68, 16)],
    "via": [(68, 44)],
    "met2": [(69, 20), (69, 16)],
    "via2": [(69, 44)],
    "met3": [(70, 20), (70, 16)],
    "via3": [(70, 44)],
    "met4": [(71, 20), (71, 16)],
    "via4": [(71, 44)],
    "met5": [(72, 20), (72, 16)],
}
STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
DIFF = (65, 20)
POLY = (66, 20)
LICON = (66, 44)


class CheckError(Exception):
    pass


def read_rules(lef_path):
    """Each layer's ratio rule from the technology LEF: kind, thickness and PWL points."""
    text = lef_path.read_text()
    rules = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if name not in CONDUCTORS:
            continue
        side = re.search(r"ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        area = re.search(r"ANTENNADIFFAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.S)
        if side and area:
            raise CheckError(f"{lef_path}: {name} has both side and area ratio rules")
        rule = side or area
        if rule is None:
            raise CheckError(f"{lef_path}: {name} has no diffusion ratio rule")
        points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*([-\d.eE+]+)\s+([-\d.eE+]+)\s*\)", rule.group(1))]
        if len(points) < 3:
            raise CheckError(f"{lef_path}: {name}: unreadable PWL {rule.group(1).strip()}")
        thickness = None
        if side:
            found = re.search(r"^\s*THICKNESS\s+([\d.]+)\s*;", body, re.M)
            if not found:
                raise CheckError(f"{lef_path}: {name} has a side area rule and no THICKNESS")
            thickness = float(found.group(1))
        rules[name] = {"side": bool(side), "thickness": thickness, "points": points}
    missing = [name for name in STACK if name not in rules]
    if missing:
        raise CheckError(f"{lef_path}: no rule for {', '.join(missing)}")
    return rules


def pwl_limits(name, points):
    """The rule as a limit without diffusion and a line a + b * area with it.

    The kit's tables are flat up to a small diffusion area and straight
    beyond it, so two checks cover them exactly for every real diffusion.
    """
    (x0, y0), (x1, y1) = points[0], points[1]
    if x0 != 0 or y1 != y0:
        raise CheckError(f"{name}: PWL does not start flat from 0: {points}")
    line = points[2:]
    slope = (line[-1][1] - line[0][1]) / (line[-1][0] - line[0][0])
    for x, y in line:
        if abs(line[0][1] + slope * (x - line[0][0]) - y) > 1e-6 * max(1.0, y):
            raise CheckError(f"{name}: PWL is not straight beyond {line[0][0]}: {points}")
    return y0, line[0][1] - slope * line[0][0], slope, line[0][0]


def net_names(def_layout, layer_info, polygon):
    """Net names of the DEF's routing on one layer that overlaps a marker."""
    index = def_layout.find_layer(layer_info)
    if index is None:
        return set()
    marker = db.Region(polygon)
    names = set()
    for shape in def_layout.top_cell().shapes(index).each_overlapping(polygon.bbox()):
        name = shape.property("net")
        if name is None or str(name) in names:
            continue
        if not (marker & db.Region(shape.polygon)).is_empty():
            names.add(str(name))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path,
                        help="DEF of the same layout, to name the nets")
    parser.add_argument("--lyt", type=pathlib.Path, help="KLayout technology that reads the DEF")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in [args.gds, args.tech_lef] + ([args.def_file, args.lyt] if args.def_file else []):
        if not path or not path.is_file():
            raise CheckError(f"missing input {path}")
    rules = read_rules(args.tech_lef)

    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.top)
    if top is None:
        raise CheckError(f"{args.gds}: no cell {args.top}")

    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = args.threads

    def gds_layer(name, pairs):
        parts = [l2n.make_layer(index) for index in
                 (layout.find_layer(layer, datatype) for layer, datatype in pairs) if index is not None]
        if not parts:
            return l2n.make_layer(name)
        if len(parts) == 1:
            return parts[0]
        region = parts[0]
        for part in parts[1:]:
            region = region + part
        l2n.register(region, name)
        return region

    diff = gds_layer("diff", [DIFF])
    poly = gds_layer("poly", [POLY])
    licon = gds_layer("licon", [LICON])
    conductors = {name: gds_layer(name, pairs) for name, pairs in CONDUCTORS.items()}
    gate = poly & diff
    l2n.register(gate, "gate")
    junction = diff - poly
    l2n.register(junction, "junction")
    if gate.is_empty() or junction.is_empty():
        raise CheckError(f"{args.gds}: no gates or no diffusion found")

    def_layout = None
    if args.def_file:
        technology = db.Technology()
        technology.load(str(args.lyt))
        options = technology.load_layout_options
        options.lefdef_config.net_property_name = "net"
        def_layout = db.Layout()
        def_layout.read(str(args.def_file), options)

    # Layer by layer, each with the connectivity formed up to it
    # Connections add up, so each pass sees the layers below it and the one checked
    connections = [(gate, poly), (poly, licon), (junction, licon), (licon, conductors["li1"])]
    previous = "li1"
    violations = []
    checked = 0
    for name in STACK:
        if name != "li1":
            connections = [(conductors[previous], conductors[name])]
            previous = name
        for first, second in connections:
            l2n.connect(first)
            l2n.connect(second)
            l2n.connect(first, second)
        l2n.reset_extracted()
        l2n.extract_netlist()

        rule = rules[name]
        bare, base, slope, knee = pwl_limits(name, rule["points"])
        area_factor, side_factor = (0.0, rule["thickness"]) if rule["side"] else (1.0, 0.0)
        bare_markers = l2n.antenna_check(gate, 1.0, 0.0, conductors[name], area_factor, side_factor,
                                         bare, [junction])
        line_markers = l2n.antenna_check(gate, 1.0, 0.0, conductors[name], area_factor, side_factor,
                                         base, [[junction, slope]])
        checked += 1
        for markers, protected in ((bare_markers, False), (line_markers, True)):
            for polygon in markers.each():
                ratio = float(polygon.property("ratio"))
                effective = polygon.property("max_ratio_eff")
                limit = float(effective if effective is not None else polygon.property("max_ratio"))
                box = polygon.bbox()
                names = set()
                if def_layout is not None:
                    for layer, datatype in CONDUCTORS[name]:
                        names |= net_names(def_layout, db.LayerInfo(layer, datatype), polygon)
                violations.append((name, protected, ratio, limit, box, sorted(names)))

    # One line for each layer and net, worst ratio first
    worst = {}
    for name, protected, ratio, limit, box, names in violations:
        key = (name, tuple(names) if names else (str(box),))
        if key not in worst or ratio / limit > worst[key][0] / worst[key][1]:
            worst[key] = (ratio, limit, protected, box)
    lines = []
    for (name, nets), (ratio, limit, protected, box) in sorted(worst.items(), key=lambda item: -item[1][0] / item[1][1]):
        center = box.center()
        lines.append(f"{name:5s} ratio {ratio:9.1f} limit {limit:8.1f} {'diffusion' if protected else 'no diffusion':12s} "
                     f"at ({center.x * layout.dbu:.2f}, {center.y * layout.dbu:.2f}) nets {' '.join(nets)}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    with args.report.open("w") as stream:
        stream.write(f"# antenna ratios of {args.gds}, {checked} layers checked\n")
        for line in lines:
            stream.write(line + "\n")
        stream.write(f"violations {len(lines)}\n")
    for line in lines:
        print(line)
    print(f"check_antenna: {checked} layers, {len(lines)} violations")
    return 1 if lines else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        sys.exit(f"check_antenna: {error}")
