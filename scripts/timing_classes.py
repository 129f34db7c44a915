#!/usr/bin/env python3
"""Failing endpoints of a sign-off's layout by unit and by path class, at each corner.

  scripts/timing_classes.py build/signoff-eco --sdc build/grade1200/src/constraints/wrp_func.sdc \
      --work build/grade1200/baseline > baseline.rst

Each corner is timed in a session of its own, from the sign-off's Liberty
files, layout and parasitics, with the given constraints in place of the
sign-off's (or with its own when --sdc is left out).
"""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
SRAM = re.compile(r"^fakeram_")
ICG = re.compile(r"^ICG")
# registers whose NOR is the pipeline's global enable
ADVANCE = ("u_pix_out.credit_stall", "u_inset_fetch.tag_stall", "u_periph_fetch.tag_stall",
           "u_inset_fetch.fill_pending", "u_periph_fetch.fill_pending", "u_raster.rows_not_ready")
CLASSES = ["ports", "SRAM read data", "SRAM address and enable", "advance", "frame parameters",
           "clock-gate enables", "u_coord interpolation", "other register paths"]


def unit(pin):
    if pin.startswith("port:"):
        return "port"
    first = pin.split(".")[0].split("/")[0]
    return first if first.startswith("u_") else "top"


def path_class(start, start_cell, end, end_cell):
    if start.startswith("port:") or end.startswith("port:"):
        return "ports"
    if SRAM.match(start_cell):
        return "SRAM read data"
    if SRAM.match(end_cell):
        return "SRAM address and enable"
    if start.startswith(ADVANCE):
        return "advance"
    if start.startswith("u_regs."):
        return "frame parameters"
    if ICG.match(end_cell):
        return "clock-gate enables"
    if start.startswith("u_coord.") and end.startswith("u_coord."):
        return "u_coord interpolation"
    return "other register paths"


def run(signoff, mode, corner, sdc, work, threads):
    table = work / f"{mode}_{corner}.tsv"
    table.unlink(missing_ok=True)
    env = dict(os.environ, CLASSES_SIGNOFF=str(signoff), CLASSES_MODE=mode, CLASSES_CORNER=corner,
               CLASSES_SDC=" ".join(str(s) for s in sdc), CLASSES_OUT=str(table))
    script = Path(__file__).resolve().parent / "timing_classes.tcl"
    with open(work / f"{mode}_{corner}.log", "w") as log:
        status = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads",
                                 str(threads), "-exit", str(script)], env=env, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    return corner, status, table


def read(table):
    rows = [line.split("\t") for line in table.read_text().splitlines()] if table.exists() else []
    if not rows or rows[-1] != ["done"]:
        return None
    found = {"wns": {}, "tns": {}, "failing": {}, "ends": defaultdict(list)}
    for row in rows:
        if row[0] in ("wns", "tns"):
            found[row[0]][row[1]] = float(row[2])
        elif row[0] == "failing":
            found["failing"][row[1]] = int(row[2])
        elif row[0] == "end":
            check, slack, start, start_cell, end, end_cell = row[1:7]
            found["ends"][check].append((float(slack), start, start_cell, end, end_cell))
    for check in ("setup", "hold"):
        if found["failing"].get(check) != len(found["ends"][check]):
            return None
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("signoff", type=Path)
    parser.add_argument("--sdc", type=Path, nargs="*", default=[])
    parser.add_argument("--mode", default="func")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    sdc = [s.resolve() for s in args.sdc]
    with ThreadPoolExecutor(len(CORNERS)) as pool:
        results = list(pool.map(lambda c: run(args.signoff.resolve(), args.mode, c, sdc, args.work.resolve(),
                                              args.threads), CORNERS))
    found = {}
    for corner, status, path in results:
        data = read(path)
        if status != 0 or data is None:
            print(f"timing_classes: the {corner} session failed (exit {status}), see {args.work}/{args.mode}_{corner}.log",
                  file=sys.stderr)
            return 1
        found[corner] = data

    print(table(["corner", "setup WNS (ps)", "setup TNS (ps)", "failing", "hold WNS (ps)", "hold TNS (ps)", "failing"],
                [[c, f"{found[c]['wns']['setup']:+.1f}", f"{found[c]['tns']['setup']:.1f}",
                  found[c]["failing"]["setup"], f"{found[c]['wns']['hold']:+.1f}",
                  f"{found[c]['tns']['hold']:.1f}", found[c]["failing"]["hold"]] for c in CORNERS]))
    for corner in CORNERS:
        for check in ("setup", "hold"):
            ends = found[corner]["ends"][check]
            if not ends:
                continue
            print(f"\n{check} at {corner}, failing endpoints by path class and by unit:\n")
            by_class = defaultdict(list)
            by_unit = defaultdict(list)
            for end in ends:
                by_class[path_class(*end[1:])].append(end[0])
                by_unit[(unit(end[1]), unit(end[3]))].append(end[0])
            print(table(["path class", "endpoints", "worst (ps)", "TNS (ps)"],
                        [[k, len(by_class[k]), f"{min(by_class[k]):+.1f}", f"{sum(by_class[k]):.1f}"]
                         for k in CLASSES if k in by_class]))
            print()
            print(table(["from", "to", "endpoints", "worst (ps)", "TNS (ps)"],
                        [[a, b, len(v), f"{min(v):+.1f}", f"{sum(v):.1f}"]
                         for (a, b), v in sorted(by_unit.items(), key=lambda item: sum(item[1]))]))
            print(f"\n{min(args.worst, len(ends))} worst:\n")
            print(table(["slack (ps)", "start", "end"],
                        [[f"{e[0]:+.1f}", e[1], e[3]] for e in sorted(ends)[:args.worst]]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
