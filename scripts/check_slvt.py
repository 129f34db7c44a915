#!/usr/bin/env python3
r"""Share of SLVT cells in a wrp netlist, failing above 28%.

Fails on a netlist with too many SLVT cells, for example the synthesized one with every RVT cell renamed:
  sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/synth/wrp.v > /tmp/all_slvt.v
  make check-slvt SLVT_NETLIST=/tmp/all_slvt.v     # FAIL SLVT share 83.5% is above 28.0%
"""

import argparse
import re
import sys
from collections import Counter

LIMIT = 28.0
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)

# Taps, fillers and decaps carry no logic and have no Vt choice that matters.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=LIMIT, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"FAIL {error}")

    flavours = Counter()
    for cell, flavour, _ in CELL.findall(text):
        if not PHYSICAL.match(cell):
            flavours[flavour] += 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"FAIL {args.netlist}: no standard cells found")

    for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{name:5} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:6.2f}%")
    share = 100.0 * flavours["SL"] / total
    print(f"{total} standard cells in {args.netlist}")
    if share > args.limit:
        print(f"FAIL SLVT share {share:.1f}% is above {args.limit:.1f}%")
        sys.exit(1)
    print(f"SLVT share {share:.1f}%, limit {args.limit:.1f}%")


if __name__ == "__main__":
    main()
