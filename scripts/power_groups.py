#!/usr/bin/env python3
"""Sign-off's instance power grouped by the cell's part in the block, for two runs.

Usage: power_groups.py BEFORE.tsv AFTER.tsv [MACRO_MW]

The tables are sign-off's power/instances.tsv. Clock tree cells are told by
the names the tree stage gives them: level 0 of each tree drives the
registers, a "_pad_" suffix marks a stand buffer, and a "sense_pad" cell
stands beside a clock gate at the level of its name.
"""

import csv
import re
import sys

GROUPS = ["tree leaves", "tree upper levels", "stand buffers", "flip-flops and clock gates",
          "data buffers", "other logic", "fill, decap, taps and diodes", "SRAM (Liberty)"]
TREE = re.compile(r"^(u_gate_pass\d\.u_cell_sense_pad_\S+|(cfg_)?clk_(free|pass\d|solver|port|trunk)\S*)$")


def group(name, cell):
    cell = cell.replace("sky130_fd_sc_hd__", "")
    if cell.startswith("sky130_sram"):
        return "SRAM (Liberty)"
    if TREE.match(name) and cell.startswith(("clkinv", "clkbuf")):
        if re.search(r"_pad_\d+$", name) and not re.search(r"sense_pad_\d+$", name):
            return "stand buffers"
        if re.search(r"_0_\d+$", name) or name.startswith("u_gate_pass"):
            return "tree leaves"
        return "tree upper levels"
    if cell.startswith(("sdfxtp", "dfxtp", "dfrtp", "sdlclkp", "dlclkp")):
        return "flip-flops and clock gates"
    if cell.startswith(("fill_", "decap_", "tapvpwrvgnd", "diode_")):
        return "fill, decap, taps and diodes"
    if cell.startswith(("buf_", "clkbuf_")):
        return "data buffers"
    return "other logic"


def read(path):
    totals = {name: [0, 0.0] for name in GROUPS}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            entry = totals[group(row["instance"], row["cell"])]
            entry[0] += 1
            entry[1] += float(row["total_w"]) * 1e3
    return totals


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[2])
    before, after = read(sys.argv[1]), read(sys.argv[2])
    macro = float(sys.argv[3]) if len(sys.argv) == 4 else 0.0
    print(f"{'Group':28s} {'cells':>7s} {'before mW':>10s} {'cells':>7s} {'after mW':>10s} {'change':>8s}")
    for name in GROUPS:
        (count_before, power_before), (count_after, power_after) = before[name], after[name]
        print(f"{name:28s} {count_before:7d} {power_before:10.3f} {count_after:7d} {power_after:10.3f} "
              f"{power_after - power_before:+8.3f}")
    total_before = sum(entry[1] for entry in before.values())
    total_after = sum(entry[1] for entry in after.values())
    print(f"{'instances':28s} {'':7s} {total_before:10.3f} {'':7s} {total_after:10.3f} {total_after - total_before:+8.3f}")
    if macro:
        print(f"{'with the SRAMs stated adder':28s} {'':7s} {total_before + macro:10.3f} {'':7s} "
              f"{total_after + macro:10.3f}")


main()
