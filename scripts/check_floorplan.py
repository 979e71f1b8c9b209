"""Floorplan and scan check of a Birdwing-LTM database.

Run inside OpenROAD: openroad -python scripts/check_floorplan.py DB SETTINGS [START_DB]
"""

import math
import os
import re
import sys

import odb

PASS1_COLUMNS = 2
PASS2_COLUMNS = 3
INTERFACES = [
    ("pixel input", r"s_axis_.*", "west"),
    ("pixel output", r"m_axis_.*", "east"),
    ("AXI4-Lite", r"s_axil_.*", "north"),
    ("clocks and resets", r"(clk|cfg_clk|rst_n|cfg_rst_n)", "south"),
    ("scan", r"scan_.*", "south"),
]
SUPPLY_LAYERS = {"met1", "met4", "met5"}
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]

failures = []


def report(ok, item, detail=""):
    print(f"{'PASS' if ok else 'FAIL'}  {item}" + (f": {detail}" if detail else ""))
    if not ok:
        failures.append(item)


def note(item, detail):
    print(f"NOTE  {item}: {detail}")


def read_settings(path):
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    values = {}
    for line in text.splitlines():
        match = re.match(r"^([A-Z][A-Z0-9_]*)\s*=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)

    def expand(value):
        return re.sub(r"\$\((\w+)\)", lambda m: expand(values.get(m.group(1), os.environ.get(m.group(1), ""))), value)

    return {name: expand(value) for name, value in values.items()}


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        core = self.block.getCoreArea()
        die = self.block.getDieArea()
        self.core = [self.um(v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
        self.die = [self.um(v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]

    def um(self, value):
        return value / self.dbu

    def box(self, inst):
        b = inst.getBBox()
        return [self.um(v) for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax())]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(design, settings):
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    aspect = float(settings["DIE_ASPECT"])
    report(abs(width / height - aspect) < 1e-4, "die aspect", f"{width:.2f} x {height:.2f} um, {width / height:.4f}")

    macros = [i for i in design.block.getInsts() if i.getMaster().isBlock()]
    macro_area = sum(area(design.box(m)) for m in macros)
    property = odb.dbDoubleProperty.find(design.block, "synth_cell_area")
    core_area = area(design.core)
    if property is None:
        report(False, "utilization", "the database does not record the synthesized cell area")
    else:
        start = 100.0 * (property.getValue() + macro_area) / core_area
        target = float(settings["CORE_UTILIZATION"])
        report(target - 1.0 <= start <= target, "starting utilization",
               f"{start:.2f}% (synthesized cells {property.getValue():.0f} um2 and macros {macro_area:.0f} um2 "
               f"over {core_area:.0f} um2), target {target:.0f}%")
    cells = sum(area(design.box(i)) for i in design.block.getInsts() if not i.getMaster().isBlock())
    note("utilization now", f"{100.0 * (cells + macro_area) / core_area:.2f}% with taps, scan and repair")


def check_macros(design, settings):
    master = settings["SRAM_MASTER"]
    macros = [i for i in design.block.getInsts() if i.getMaster().isBlock()]
    report(len(macros) == 10 and all(m.getMaster().getName() == master for m in macros),
           "macro count", f"{len(macros)} of {master}")

    pitch, offset = float(settings["MACRO_Y_PITCH"]), float(settings["MACRO_Y_OFFSET"])
    site = design.block.getRows()[0].getSite() if design.block.getRows() else None
    site_width = design.um(site.getWidth()) if site else 0.46
    groups = {}
    for inst in macros:
        match = re.match(r"^u_pass([12])[./]g_macro\\?\[(\d+)\\?\][./]u_sram[./]u_macro$", inst.getName())
        if not match:
            report(False, "macro name", inst.getName())
            continue
        groups.setdefault(int(match.group(1)), []).append((int(match.group(2)), inst))

    boxes = {inst.getName(): design.box(inst) for inst in macros}
    core = design.core
    for inst in macros:
        name, box = inst.getName(), boxes[inst.getName()]
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        report(inside, f"{name} inside the core", f"({box[0]:.3f}, {box[1]:.3f})")
        b = inst.getBBox()
        on_grid = all(v % 5 == 0 for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax()))
        on_sites = abs(round((box[0] - core[0]) / site_width) * site_width - (box[0] - core[0])) < 1e-3
        report(on_grid and on_sites, f"{name} on the grid", "manufacturing grid and site columns")
        steps = (box[3] - offset) / pitch
        report(abs(steps - round(steps)) * pitch < 1e-3, f"{name} top edge",
               f"{box[3]:.3f} um, {offset} um above a multiple of {pitch} um")
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed", inst.getPlacementStatus())
        for other in macros:
            if other.getName() < name and overlaps(box, boxes[other.getName()]):
                report(False, f"{name} overlaps {other.getName()}")

    gap, read_channel = float(settings["MACRO_GAP"]), float(settings["READ_CHANNEL"])
    write_channel = float(settings["WRITE_CHANNEL"])
    for pass_index, members in sorted(groups.items()):
        bottoms = sorted({round(boxes[i.getName()][1], 3) for _, i in members})
        report(len(bottoms) == 2, f"pass {pass_index} rows", f"{len(bottoms)} rows")
        if len(bottoms) != 2:
            continue
        lower = [i for _, i in members if round(boxes[i.getName()][1], 3) == bottoms[0]]
        upper = [i for _, i in members if round(boxes[i.getName()][1], 3) == bottoms[1]]
        report(all(i.getOrient() == "R0" for i in lower) and all(i.getOrient() == "MX" for i in upper),
               f"pass {pass_index} orientation", "lower row R0 and upper row MX, read sides facing")
        channel = min(boxes[i.getName()][1] for i in upper) - max(boxes[i.getName()][3] for i in lower)
        report(read_channel <= channel < read_channel + pitch, f"pass {pass_index} read channel", f"{channel:.2f} um")
        for row in (lower, upper):
            row_boxes = sorted(boxes[i.getName()] for i in row)
            for left, right in zip(row_boxes, row_boxes[1:]):
                report(right[0] - left[2] >= gap - 1e-6, f"pass {pass_index} macro spacing", f"{right[0] - left[2]:.2f} um")
        # Write sides: the bottom edge in R0 and the top edge in MX
        for inst in lower + upper:
            box = boxes[inst.getName()]
            if inst.getOrient() == "R0":
                limit = max([core[1]] + [b[3] for n, b in boxes.items() if b[3] <= box[1] and b[0] < box[2] and box[0] < b[2]])
                clearance = box[1] - limit
            else:
                limit = min([core[3]] + [b[1] for n, b in boxes.items() if b[1] >= box[3] and b[0] < box[2] and box[0] < b[2]])
                clearance = limit - box[3]
            report(clearance >= write_channel, f"{inst.getName()} write channel", f"{clearance:.2f} um")
    return boxes


def check_start(design, start):
    """Every macro where and as it stands in the start database."""
    def macros(d):
        return {i.getName(): (d.box(i)[:2], i.getOrient()) for i in d.block.getInsts() if i.getMaster().isBlock()}
    before, now = macros(start), macros(design)
    report(sorted(before) == sorted(now), "macros of the start", f"{len(now)} of {len(before)}")
    for name in sorted(set(before) & set(now)):
        (x, y), orient = before[name]
        (new_x, new_y), new_orient = now[name]
        same = abs(new_x - x) < 1e-6 and abs(new_y - y) < 1e-6 and new_orient == orient
        report(same, f"{name} as at the start",
               f"({x:.3f}, {y:.3f}) {orient}" if same else
               f"({x:.3f}, {y:.3f}) {orient} at the start, now ({new_x:.3f}, {new_y:.3f}) {new_orient}")


def legalized(design):
    """True once every standard cell sits on a row site."""
    rows = {}
    for row in design.block.getRows():
        rows.setdefault(row.getBBox().yMin(), row)
    for inst in design.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        row = rows.get(y)
        if row is None or (x - row.getBBox().xMin()) % row.getSite().getWidth():
            return False
    return True


def check_keepouts(design, settings, boxes):
    halo = float(settings["MACRO_HALO"])
    zones = {name: [b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for name, b in boxes.items()}
    rows_in = 0
    for row in design.block.getRows():
        b = row.getBBox()
        box = [design.um(v) for v in (b.xMin(), b.yMin(), b.xMax(), b.yMax())]
        rows_in += sum(1 for zone in zones.values() if overlaps(box, zone))
    report(rows_in == 0, "rows clear of the macro halos", f"{rows_in} rows within {halo} um")
    # Global placement may leave cells on a macro or in a halo; only legalized cells are held to them.
    in_macro, in_halo = [], []
    for inst in design.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = design.box(inst)
        if any(overlaps(box, b) for b in boxes.values()):
            in_macro.append(inst.getName())
        elif any(overlaps(box, zone) for zone in zones.values()):
            in_halo.append(inst.getName())
    if (in_macro or in_halo) and not legalized(design):
        note("cells on the macros and halos", f"{len(in_macro)} and {len(in_halo)} before legalization")
    else:
        report(not in_macro and not in_halo, "cells clear of the macros and halos",
               f"{len(in_macro)} on macros, {len(in_halo)} in halos"
               + (f", e.g. {(in_macro + in_halo)[0]}" if in_macro or in_halo else ""))
    if settings.get("CHANNEL_SOFT_BLOCKAGE", "0") == "1":
        soft = [b for b in design.block.getBlockages() if b.isSoft()]
        report(len(soft) == 2 * (PASS1_COLUMNS - 1) + 2 * (PASS2_COLUMNS - 1), "soft blockages between macros", f"{len(soft)}")


def check_pins(design, settings, boxes):
    die = design.die
    layers = {"west": settings["PIN_LAYER_EAST_WEST"], "east": settings["PIN_LAYER_EAST_WEST"],
              "north": settings["PIN_LAYER_NORTH_SOUTH"], "south": settings["PIN_LAYER_NORTH_SOUTH"]}
    found = {label: 0 for label, _, _ in INTERFACES}
    problems = {label: [] for label, _, _ in INTERFACES}
    positions = {label: [] for label, _, _ in INTERFACES}
    supply_layers = set()
    for bterm in design.block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                supply_layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
            continue
        bus = re.sub(r"\[\d+\]$", "", name)
        interface = next(((label, side) for label, pattern, side in INTERFACES if re.fullmatch(pattern, bus)), None)
        if interface is None:
            report(False, f"port {name}", "belongs to no interface")
            continue
        label, side = interface
        found[label] += 1
        pins = bterm.getBPins()
        if not pins:
            problems[label].append(f"{name} unplaced")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                coords = [design.um(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                edge = {"west": coords[0] <= die[0] + 1e-3, "east": coords[2] >= die[2] - 1e-3,
                        "south": coords[1] <= die[1] + 1e-3, "north": coords[3] >= die[3] - 1e-3}
                if not edge[side]:
                    problems[label].append(f"{name} not on the {side} edge")
                if box.getTechLayer().getName() != layers[side]:
                    problems[label].append(f"{name} on {box.getTechLayer().getName()}")
                positions[label].append(((coords[0] + coords[2]) / 2, (coords[1] + coords[3]) / 2))
    for label, _, side in INTERFACES:
        report(found[label] > 0 and not problems[label], f"{label} pins",
               f"{found[label]} on the {side} edge, {layers[side]}" if not problems[label] else "; ".join(problems[label][:4]))

    # Pixels enter level with the pass-1 read channel, clocks and scan sit mid-south.
    pass1 = [b for n, b in boxes.items() if n.startswith("u_pass1")]
    if pass1 and positions["pixel input"]:
        lower_top = min(b[3] for b in pass1 if b[1] == min(p[1] for p in pass1))
        upper_bottom = max(b[1] for b in pass1)
        ys = [y for _, y in positions["pixel input"]]
        report(lower_top <= min(ys) and max(ys) <= upper_bottom, "pixel input level with the pass-1 read channel",
               f"y {min(ys):.1f} to {max(ys):.1f} in {lower_top:.1f} to {upper_bottom:.1f}")
    middle, span = (die[0] + die[2]) / 2, float(settings["PIN_SOUTH_SPAN"])
    xs = [x for label in ("clocks and resets", "scan") for x, _ in positions[label]]
    if xs:
        report(middle - span / 2 - 1 <= min(xs) and max(xs) <= middle + span / 2 + 1, "clock and scan pins mid-south",
               f"x {min(xs):.1f} to {max(xs):.1f} around {middle:.1f}")
    report(supply_layers == {"met5"}, "supply pins", ", ".join(sorted(supply_layers)) or "none")


def check_layers(design, settings):
    top_signal = settings["SIGNAL_LAYERS"].split("-")[-1]
    report(LAYER_ORDER.index(top_signal) <= LAYER_ORDER.index("met4"), "signal routing layers", settings["SIGNAL_LAYERS"])
    supply, pads, signal = set(), set(), set()
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        continue
                    # Landing pads of the via stacks are short; straps and rails are long.
                    if max(box.getDX(), box.getDY()) > 2 * design.dbu:
                        supply.add(box.getTechLayer().getName())
                    else:
                        pads.add(box.getTechLayer().getName())
    report(bool(supply) and supply <= SUPPLY_LAYERS, "supply wiring layers",
           f"straps on {', '.join(sorted(supply)) or 'nothing'}, via pads on {', '.join(sorted(pads)) or 'nothing'}")
    if signal:
        report(all(LAYER_ORDER.index(l) <= LAYER_ORDER.index(top_signal) for l in signal if l in LAYER_ORDER),
               "signal wiring layers", ", ".join(sorted(signal)))
    else:
        note("signal wiring layers", "no routed signal wires yet")


def signal_inputs(inst):
    return [it for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None]


def clock_source(net):
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        gate_clock = inst.findITerm("CLK")
        if gate_clock is not None and "sdlclkp" in inst.getMaster().getName():
            net = gate_clock.getNet()
        elif len(signal_inputs(inst)) == 1:
            net = signal_inputs(inst)[0].getNet()
        else:
            return None
    return None


def scan_loads(net, depth=0):
    """SCD pins and output ports reached from a net, through buffers."""
    flops, ports = [], [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, term = iterm.getInst(), iterm.getMTerm().getName()
        if term == "SCD":
            flops.append(inst)
        elif depth < 32 and re.search(r"__(buf|clkbuf)_\d+$", inst.getMaster().getName()):
            out = next((it for it in inst.getITerms() if it.isOutputSignal()), None)
            if out is not None and out.getNet() is not None:
                more_flops, more_ports = scan_loads(out.getNet(), depth + 1)
                flops += more_flops
                ports += more_ports
    return flops, ports


def check_scan(design, settings):
    twin, flop = settings["SCAN_TWIN"], settings["SCAN_FLOP"]
    insts = list(design.block.getInsts())
    plain = [i.getName() for i in insts if i.getMaster().getName().startswith(flop + "_")]
    scan = [i for i in insts if i.getMaster().getName().startswith(twin + "_")]
    report(not plain and scan, "scan flops", f"{len(scan)} {twin}, {len(plain)} {flop} left")
    if not scan:
        return
    tie = design.block.findInst("scan_tie")
    if tie is not None:
        note("scan chains", "not stitched yet (SCD pins tied)")
        return

    domains = {}
    for inst in scan:
        domains[inst.getName()] = clock_source(inst.findITerm("CLK").getNet())
    unknown = [n for n, d in domains.items() if d not in ("clk", "cfg_clk")]
    report(not unknown, "scan flop clocks", f"{len(unknown)} not from clk or cfg_clk" if unknown else "clk and cfg_clk")

    count = int(settings["SCAN_CHAINS"])
    chains, seen, problems = [], set(), []
    for index in range(count):
        bterm = design.block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_in[{index}] unconnected")
            continue
        flops, ports = scan_loads(bterm.getNet())
        chain = []
        while len(flops) == 1 and len(chain) <= len(scan):
            inst = flops[0]
            if inst.getName() in seen:
                problems.append(f"{inst.getName()} in two chains")
                break
            seen.add(inst.getName())
            chain.append(inst)
            flops, ports = scan_loads(inst.findITerm("Q").getNet())
        if flops:
            problems.append(f"chain {index} branches after {len(chain)} flops")
        elif f"scan_out[{index}]" not in ports:
            problems.append(f"chain {index} ends at {ports or 'nothing'}")
        chains.append((index, chain))
    report(not problems, "scan chain structure", f"{len(chains)} chains" if not problems else "; ".join(problems[:4]))
    report(len(chains) == count, "scan chain count", f"{len(chains)}")
    report(len(seen) == len(scan), "scan coverage", f"{len(seen)} of {len(scan)} flops on chains")

    mixed = [index for index, chain in chains if len({domains[i.getName()] for i in chain}) > 1]
    report(not mixed, "scan chain domains", f"chains {mixed} cross clk and cfg_clk" if mixed else "no crossing")
    lengths = [len(chain) for _, chain in chains]
    if lengths:
        mean = sum(lengths) / len(lengths)
        slack = float(settings["SCAN_CHAIN_SLACK"])
        report(max(lengths) <= slack * mean, "scan chain balance",
               f"longest {max(lengths)}, mean {mean:.1f}, lengths {lengths}")
        for index, chain in chains:
            if chain:
                print(f"      chain {index}: {len(chain)} flops on {domains[chain[0].getName()]}")


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip().splitlines()[-1])
        return 2
    db_path, settings_path = sys.argv[1], sys.argv[2]
    start_path = sys.argv[3] if len(sys.argv) == 4 else None
    missing = [p for p in (db_path, settings_path, start_path) if p is not None and not os.path.isfile(p)]
    if missing:
        print(f"FAIL  inputs: missing {', '.join(missing)}")
        return 1
    settings = read_settings(settings_path)
    design = Design(db_path)
    print(f"Checking {db_path}")
    check_outline(design, settings)
    boxes = check_macros(design, settings)
    check_keepouts(design, settings, boxes)
    check_pins(design, settings, boxes)
    check_layers(design, settings)
    check_scan(design, settings)
    if start_path:
        print(f"Against {start_path}")
        check_start(design, Design(start_path))
    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        code = 1
    sys.stdout.flush()
    os._exit(code)
