#!/usr/bin/env python3
"""Share of output pixels inside the inset window, for each case of the bench, from the reference model.

  scripts/inset_share.py --model build/eco/src/model/wrp_model.py tests/cases/reference tests/cases/small ...
"""

import argparse
import importlib.util
import os
import sys


def load_model(path):
    if not os.path.isfile(path):
        sys.exit(f"inset_share: no model at {path}")
    spec = importlib.util.spec_from_file_location("wrp_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def share(model, folder):
    for name in ("info.hex", "writes.hex", "mesh.hex"):
        if not os.path.isfile(os.path.join(folder, name)):
            sys.exit(f"inset_share: {folder} has no {name}")
    case = model.load_case(folder)
    inside = 0
    total = 0
    frames = 0
    for frame, count in zip(case.frames(), case.frame_pixels):
        origin_x, origin_y = frame.origin
        for x, y in frame.positions(count):
            inside += model.inside_inset(x, y, origin_x, origin_y)
            total += 1
        frames += 1
    if total == 0:
        sys.exit(f"inset_share: {folder} has no pixels")
    return frames, total, inside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    model = load_model(args.model)
    rows = [(os.path.basename(os.path.normpath(folder)),) + share(model, folder) for folder in args.cases]
    print("==========  ======  =========  =============  ===========")
    print("case        frames  pixels     inset pixels   inset share")
    print("==========  ======  =========  =============  ===========")
    for name, frames, total, inside in rows:
        print(f"{name:10}  {frames:6}  {total:9}  {inside:13}  {100.0 * inside / total:10.1f}%")
    print("==========  ======  =========  =============  ===========")


if __name__ == "__main__":
    main()
