#!/usr/bin/env python3
"""Copy the design's RTL and bench into a build folder, apply an ECO patch
there, and write the copy's design.json."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)

    sources = design["files"] + design["bench"]["files"]
    for name in sources:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)

    # A patch that does not apply exactly stops the build.
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "-d", str(out), "--forward", "--no-backup-if-mismatch",
                                 "--fuzz=0", "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_source: {patch} does not apply:\n{result.stdout}{result.stderr}")

    design["files"] = [str(out / name) for name in design["files"]]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(sources)} files in {out}, patched by {' '.join(args.patch)}")


if __name__ == "__main__":
    main()
