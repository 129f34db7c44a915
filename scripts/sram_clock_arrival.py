#!/usr/bin/env python3
"""Clock arrival at the nine SRAM clock pins of one or more sign-offs, at SS, TT and FF.

  scripts/sram_clock_arrival.py SIGNOFF [SIGNOFF ...] --work DIR > table.rst
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
LINE = re.compile(r"^arrival (\w+) (\S+) ([-0-9.]+) ([-0-9.]+)$")


def arrivals(signoff, corner, work):
    script = Path(__file__).resolve().with_name("sram_clock_arrival.tcl")
    log = work / f"{corner}.log"
    env = dict(os.environ, ARRIVAL_FROM=str(Path(signoff).resolve()), ARRIVAL_CORNER=corner)
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=out, stderr=subprocess.STDOUT, env=env, timeout=1800).returncode
    text = log.read_text()
    if status != 0 or "Error" in text:
        sys.exit(f"sram_clock_arrival: the session of {signoff} at {corner} failed, see {log}")
    found = {}
    for line in text.splitlines():
        match = LINE.match(line)
        if match:
            found[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    if len(found) != 9:
        sys.exit(f"sram_clock_arrival: {len(found)} SRAM arrivals in {log}, 9 expected")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoffs", nargs="+")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    table = {}
    for index, signoff in enumerate(args.signoffs):
        if not (Path(signoff) / "timing" / "func").is_dir():
            sys.exit(f"sram_clock_arrival: {signoff} holds no function-mode timing sessions")
        for corner in CORNERS:
            work = Path(args.work) / str(index)
            work.mkdir(parents=True, exist_ok=True)
            table[(signoff, corner)] = arrivals(signoff, corner, work)

    header = ["corner"] + [f"{Path(s).resolve().parent.name}/{Path(s).name} early..late ps" for s in args.signoffs]
    rows = []
    for corner in CORNERS:
        row = [corner]
        for signoff in args.signoffs:
            values = table[(signoff, corner)].values()
            row.append("%.1f .. %.1f" % (min(v[0] for v in values), max(v[1] for v in values)))
        rows.append(row)
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print("SRAM clock arrival, earliest early and latest late over the nine clock pins")
    print()
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    print(rule)
    print()
    for signoff in args.signoffs:
        print(f"{signoff}:")
        for corner in CORNERS:
            for name, (early, late) in sorted(table[(signoff, corner)].items()):
                print(f"  {corner} {name} {early:.1f} {late:.1f}")


if __name__ == "__main__":
    main()
