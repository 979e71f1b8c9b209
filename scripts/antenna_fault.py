#!/usr/bin/env python3
"""A one-transistor layout whose gate sees a long met4 wire and no diffusion."""

import argparse
import pathlib

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--length", type=float, default=400.0, help="met4 length in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_fault")

    def box(layer, datatype, x1, y1, x2, y2):
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))

    # Transistor and the gate's contact stack up to met4
    box(65, 20, 0.0, 0.0, 1.0, 0.65)
    box(66, 20, 0.43, -0.13, 0.58, 1.5)
    box(66, 44, 0.42, 1.1, 0.59, 1.27)
    box(67, 20, 0.3, 1.0, 0.7, 1.4)
    box(67, 44, 0.42, 1.1, 0.59, 1.27)
    box(68, 20, 0.3, 1.0, 0.8, 1.5)
    box(68, 44, 0.42, 1.1, 0.57, 1.25)
    box(69, 20, 0.3, 1.0, 0.8, 1.5)
    box(69, 44, 0.4, 1.05, 0.6, 1.25)
    box(70, 20, 0.2, 0.9, 0.9, 1.6)
    box(70, 44, 0.4, 1.05, 0.6, 1.25)
    box(71, 20, 0.2, 0.9, 0.2 + args.length, 1.2)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))


if __name__ == "__main__":
    main()
