#!/usr/bin/env python3
"""Writes the Birdwing-LTM test frames, configurations and expected outputs."""

import argparse
import contextlib
import filecmp
import os
import re
import sys
import tempfile

# BLAS is not used, so keep numpy from starting a thread per core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import ltm_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_RTL = os.path.join(ROOT, "rtl", "birdwing_ltm.v")
FULL_SCALE = 20 * 256

EXPECTED = [
    ("scene512", "default"),
    ("scene512", "scene"),
    ("tex16", "default"),
    ("tex16", "strong"),
    ("tex16", "maxeps"),
    ("tex16", "dark"),
    ("ramp32x20", "default"),
    ("ramp32x20", "strong"),
    ("edge24x16", "default"),
    ("edge24x16", "dark"),
    ("flat16", "default"),
    ("flat16", "maxeps"),
    ("full16", "default"),
    ("full16", "strong"),
    ("zero16", "default"),
    ("zero16", "maxeps"),
    ("tex512x16", "strong"),
    ("tex16x512", "default"),
    ("tex16x512", "scene"),
    ("logedge", "default"),
]


def read_segments():
    if not os.path.exists(TOP_RTL):
        return 32
    with open(TOP_RTL) as handle:
        text = handle.read()
    found = re.search(r"parameter\s+(?:integer\s+)?SEGMENTS\s*=\s*(\d+)", text)
    if not found:
        sys.exit("make_cases: no SEGMENTS parameter in %s" % TOP_RTL)
    return int(found.group(1))


# Levels are in 1/256 octave of (1 + x). We convert them with an integer
# table, and the scene uses only IEEE-exact float operations, so the frames
# come out byte-identical on any machine.
EXP_TABLE = np.array([round(65536 * 2 ** (i / 256)) for i in range(256)], dtype=np.int64)


def linear_from_level(level):
    level = np.clip(np.asarray(level, dtype=np.int64), 0, FULL_SCALE)
    x = ((EXP_TABLE[level & 255] << (level >> 8)) >> 16) - 1
    return np.clip(x, 0, ltm_model.MAX_PIXEL)


# images
def scene512():
    rng = np.random.default_rng(1)
    size = 512
    v, u = np.meshgrid(np.arange(size) / (size - 1), np.arange(size) / (size - 1), indexing="ij")

    # background and arc glow
    octaves = 1.0 + 10.0 * u + 3.0 * v * (1.0 - u)
    arc_u, arc_v = 0.62, 0.40
    radius = np.sqrt((u - arc_u) * (u - arc_u) + (v - arc_v) * (v - arc_v))
    glow = 21.0 - 40.0 * radius
    octaves = np.maximum(octaves, glow)

    # window, plate and torch with hard edges
    window = (u >= 0.06) & (u <= 0.22) & (v >= 0.08) & (v <= 0.30)
    octaves = np.where(window, 13.0, octaves)
    plate = v > 0.72
    octaves = np.where(plate, np.maximum(5.0 + 4.0 * u, glow - 3.0), octaves)
    axis_u, axis_v = -0.6, -0.8
    along = (u - arc_u) * axis_u + (v - arc_v) * axis_v
    across = np.abs((u - arc_u) * axis_v - (v - arc_v) * axis_u)
    torch = (along > 0.04) & (along < 1.0) & (across < 0.03)
    octaves = np.where(torch, 2.5, octaves)

    # dark corners
    near_u = np.minimum(u, 1.0 - u)
    near_v = np.minimum(v, 1.0 - v)
    corner = np.sqrt(near_u * near_u + near_v * near_v)
    octaves = octaves - 60.0 * np.maximum(0.0, 0.22 - corner)

    # noise, rougher on the plate
    level = np.floor(octaves * 256.0).astype(np.int64)
    level += rng.integers(-40, 41, size=(size, size))
    level += np.where(plate, rng.integers(-128, 129, size=(size, size)), 0)

    # spatter
    for _ in range(80):
        row = int(rng.integers(55, 355))
        col = int(rng.integers(167, 467))
        spark = int(rng.integers(1, 4))
        level[row:row + spark, col:col + spark] = rng.integers(19 * 256, 21 * 256)
    return linear_from_level(level)


def tex16():
    rng = np.random.default_rng(2)
    level = rng.integers(0, FULL_SCALE + 1, size=(16, 16))
    level[0, 15] = level[5, 9] = 0
    level[15, 0] = level[11, 3] = FULL_SCALE
    return linear_from_level(level)


def ramp32x20():
    row, col = np.meshgrid(np.arange(20), np.arange(32), indexing="ij")
    steps = 2 * 31 + 19
    return linear_from_level((FULL_SCALE * (2 * col + row) + steps // 2) // steps)


def edge24x16():
    rng = np.random.default_rng(4)
    level = rng.integers(6 * 256, 14 * 256, size=(16, 24))
    level[:, 0:9:2] = 4 * 256
    level[:, 1:9:2] = 19 * 256
    return linear_from_level(level)


def long_texture(length, seed):
    rng = np.random.default_rng(seed)
    position = np.arange(length)
    center = 512 + 4096 * position // (length - 1)
    spread = 2400 * np.minimum(position, length - 1 - position) // (length - 1)
    level = center[:, None] + rng.integers(-spread[:, None], spread[:, None] + 1, size=(length, 16))
    level[length // 3, 4] = 0
    level[2 * length // 3, 11] = FULL_SCALE
    return linear_from_level(level)


# log table faults
@contextlib.contextmanager
def log_table(table):
    saved = ltm_model.LOG_TABLE
    ltm_model.LOG_TABLE = table
    try:
        yield
    finally:
        ltm_model.LOG_TABLE = saved


# Entry 0 is not lowered, since the table holds no value below 0.
def table_faults():
    faults = []
    for entry, value in enumerate(ltm_model.LOG_TABLE):
        for change in (1, -1):
            if value + change >= 0:
                table = list(ltm_model.LOG_TABLE)
                table[entry] = value + change
                faults.append((entry, change, table))
    return faults


def luma_changes(pixels, faults):
    luma = ltm_model.log_luminance_array(pixels)
    changes = []
    for _, _, table in faults:
        with log_table(table):
            changes.append(ltm_model.log_luminance_array(pixels) != luma)
    return np.array(changes)


def edge_pixels():
    pixels = np.arange(ltm_model.MAX_PIXEL + 1, dtype=np.int64)
    luma = ltm_model.log_luminance_array(pixels)
    with log_table([value + 1 for value in ltm_model.LOG_TABLE]):
        up = ltm_model.log_luminance_array(pixels)
    with log_table([value - 1 for value in ltm_model.LOG_TABLE]):
        down = ltm_model.log_luminance_array(pixels)
    return pixels[(up != luma) | (down != luma)]


# One entry one off moves the 21-bit log value of a pixel by one LSB at most,
# and every entry one off moves all of them by one, so the pixels at a luma
# rounding edge are the only ones that can show a table fault. We pick them
# greedily until every fault is seen by one pixel, then by two, and so on
# until the frame is full.
def logedge(size=16):
    faults = table_faults()
    edge = edge_pixels()
    seen = luma_changes(edge, faults)
    reach = seen.sum(axis=1)
    count = np.zeros(len(faults), dtype=np.int64)
    free = np.ones(len(edge), dtype=bool)
    chosen = []
    level = 1
    while len(chosen) < size * size:
        short = count < np.minimum(level, reach)
        if not short.any():
            level += 1
            continue
        score = seen[short].sum(axis=0) * free
        best = int(np.argmax(score))
        chosen.append(best)
        free[best] = False
        count += seen[:, best]
    return np.sort(edge[chosen]).reshape(size, size)


# Faults that no pixel shows, the fewest pixels of the frame that show each
# of the others, and the others that the frame's output does not show
def logedge_coverage(frame, config):
    faults = table_faults()
    reach = luma_changes(edge_pixels(), faults).any(axis=1)
    in_frame = luma_changes(frame.ravel(), faults).sum(axis=1)

    eps, gain, knots, _ = config
    height, width = frame.shape
    out = ltm_model.tone_map(frame, width, height, eps, gain, knots)
    hidden = []
    for (entry, change, table), reached in zip(faults, reach):
        with log_table(table):
            if reached and np.array_equal(ltm_model.tone_map(frame, width, height, eps, gain, knots), out):
                hidden.append((entry, change))
    out_of_reach = [(entry, change) for (entry, change, _), reached in zip(faults, reach) if not reached]
    return out_of_reach, int(in_frame[reach].min()), hidden


def fault_names(faults):
    return ", ".join("entry %d %s" % (entry, "up" if change > 0 else "down") for entry, change in faults)


IMAGES = {
    "scene512": (scene512, "synthetic welding scene, arc clipped at full scale, dark corners at 0"),
    "tex16": (tex16, "log-uniform random texture over the whole range, with 0 and full scale"),
    "ramp32x20": (ramp32x20, "diagonal ramp, uniform in log over the whole range"),
    "edge24x16": (edge24x16, "one-column dark and bright bars in columns 0 to 8, texture beyond"),
    "flat16": (lambda: np.full((16, 16), 5000, dtype=np.int64), "every pixel 5000"),
    "full16": (lambda: np.full((16, 16), ltm_model.MAX_PIXEL, dtype=np.int64), "every pixel 1048575"),
    "zero16": (lambda: np.zeros((16, 16), dtype=np.int64), "every pixel 0"),
    "tex512x16": (lambda: long_texture(512, 5).T.copy(), "texture with contrast rising to the middle column"),
    "tex16x512": (lambda: long_texture(512, 6), "texture with contrast rising to the middle line"),
    "logedge": (logedge, "pixels at the rounding edges of the log luminance, ascending row by row"),
}


# configurations
def round_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def smooth_knots(segments):
    cube = segments ** 3
    return [round_ratio(4095 * (3 * k * k * segments - 2 * k ** 3), cube) for k in range(segments + 1)]


def peak_knots(segments):
    half = segments // 2
    rise = [round_ratio(4095 * k, half) for k in range(half + 1)]
    fall = [4095 - round_ratio(3095 * k, half) for k in range(1, half + 1)]
    return rise + fall


def gamma_knots(segments, exponent=0.45):
    return [round(4095 * (k / segments) ** exponent) for k in range(segments + 1)]


def configs(segments):
    return {
        "default": (ltm_model.RESET_EPSILON, ltm_model.RESET_GAIN, ltm_model.reset_knots(segments),
                    "reset values, identity curve"),
        "strong": (0, 40, smooth_knots(segments), "smoothstep curve from 0 to 4095"),
        "maxeps": (ltm_model.MAX_PIXEL, 255, peak_knots(segments),
                   "rises to 4095 at the middle knot, falls to 1000 at the last"),
        "dark": (100, 8, gamma_knots(segments), "4095 (k / SEGMENTS)^0.45"),
        "scene": (ltm_model.RESET_EPSILON, 24, gamma_knots(segments, 0.6),
                  "4095 (k / SEGMENTS)^0.6 with detail gain 1.5, as in use"),
    }


def write_lines(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join("%0*x\n" % (digits, value) for value in values))


def write_readme(path, segments, frames, settings, coverage):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in this folder is generated by ``model/make_cases.py`` from the",
        "reference model, with SEGMENTS = %d taken from the top-level RTL." % segments,
        "Run ``python3 model/make_cases.py --out tests/cases`` to rebuild them and",
        "``python3 model/make_cases.py --check tests/cases`` to compare.",
        "",
        "A frame ``<image>.in.hex`` holds one 20-bit pixel per line in five hex digits,",
        "row by row. A configuration ``<config>.cfg.hex`` holds EPSILON (five digits),",
        "DETAIL_GAIN (two digits) and the SEGMENTS + 1 curve knots (three digits each).",
        "An expected output ``<image>__<config>.exp.hex`` holds one 12-bit pixel per",
        "line in three hex digits, row by row.",
        "",
        "Images",
        "------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Image",
        "     - Width",
        "     - Height",
        "     - Content",
    ]
    for name, (_, description) in IMAGES.items():
        height, width = frames[name].shape
        lines += ["   * - %s" % name, "     - %d" % width, "     - %d" % height, "     - %s" % description]

    lines += [
        "",
        "Configurations",
        "--------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Config",
        "     - EPSILON",
        "     - DETAIL_GAIN",
        "     - Curve",
    ]
    for name, (eps, gain, _, description) in settings.items():
        lines += ["   * - %s" % name, "     - %d" % eps, "     - %d" % gain, "     - %s" % description]

    lines += [
        "",
        "Expected outputs",
        "----------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Width x height",
    ]
    for image, config in EXPECTED:
        height, width = frames[image].shape
        lines += ["   * - %s__%s.exp.hex" % (image, config), "     - %d x %d" % (width, height)]

    out_of_reach, fewest, _ = coverage
    lines += [
        "",
        "Log table faults",
        "----------------",
        "",
        "The log luminance is 3277 v / 2^21 rounded down, where the 21-bit log value v",
        "comes from the 65-entry log table. An entry one LSB up or down moves v by one",
        "at most, so the luma changes only for a pixel whose v sits at a rounding edge.",
        "``logedge`` holds such pixels, chosen so that every entry one up and every",
        "entry one down changes the luma of at least %d of them and the output of" % fewest,
        "``logedge__default.exp.hex``. Entry 0 is not lowered, since the table holds",
        "no value below 0.",
        "",
    ]
    if out_of_reach:
        lines.append("No 20-bit pixel shows these faults: %s." % fault_names(out_of_reach))
    else:
        lines.append("For every entry, one up and one down, some 20-bit pixel shows the change.")
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def generate(folder):
    os.makedirs(folder, exist_ok=True)
    segments = read_segments()
    ltm_model.segments_log2(segments)
    frames = {name: build() for name, (build, _) in IMAGES.items()}
    settings = configs(segments)

    for name, frame in frames.items():
        write_lines(os.path.join(folder, name + ".in.hex"), frame.ravel(), 5)
    for name, (eps, gain, knots, _) in settings.items():
        with open(os.path.join(folder, name + ".cfg.hex"), "w", newline="\n") as handle:
            handle.write("%05x\n%02x\n" % (eps, gain))
            handle.write("".join("%03x\n" % knot for knot in knots))

    for image, config in EXPECTED:
        frame = frames[image]
        height, width = frame.shape
        eps, gain, knots, _ = settings[config]
        out = ltm_model.tone_map(frame, width, height, eps, gain, knots)
        write_lines(os.path.join(folder, "%s__%s.exp.hex" % (image, config)), out.ravel(), 3)

    coverage = logedge_coverage(frames["logedge"], settings["default"])
    if coverage[2]:
        sys.exit("make_cases: logedge__default does not show %s" % fault_names(coverage[2]))
    write_readme(os.path.join(folder, "README.rst"), segments, frames, settings, coverage)


def check(folder):
    with tempfile.TemporaryDirectory() as fresh:
        generate(fresh)
        wanted = sorted(os.listdir(fresh))
        present = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
        problems = ["missing %s" % name for name in wanted if name not in present]
        problems += ["unexpected %s" % name for name in present if name not in wanted]
        problems += ["differs %s" % name for name in wanted if name in present
                     and not filecmp.cmp(os.path.join(fresh, name), os.path.join(folder, name), shallow=False)]
    for problem in problems:
        print("make_cases: " + problem)
    print("make_cases: %s, %d files, %d problems" % (folder, len(wanted), len(problems)))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out", help="folder to write the cases into")
    group.add_argument("--check", help="folder to compare against a fresh run")
    args = parser.parse_args()
    if args.check:
        return check(args.check)
    generate(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
