#!/usr/bin/env python3
"""Slack before and after the falloff range change at the endpoints that it reaches,
or before and after an ECO on the paths from the instances named with --from.

  scripts/eco_endpoints.py BEFORE_SIGNOFF AFTER_SIGNOFF --work build/eco-endpoints
  scripts/eco_endpoints.py BEFORE AFTER --work build/eco2/endpoints --from 'u_core_reset.stage2*' spare_area17_flop_0

Each of the two whole sign-off runs is timed again, a session per mode and
corner, on its own layout, parasitics and constraints.
"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

from path_report import table

SESSIONS = [("func", "SS"), ("func", "TT"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]


def run_session(signoff, mode, corner, work, starts=()):
    script = Path(__file__).resolve().parent / "eco_endpoints.tcl"
    out = work / f"{signoff.name}_{mode}_{corner}.tsv"
    log = out.with_suffix(".log")
    out.unlink(missing_ok=True)
    environment = dict(os.environ, ENDPOINTS_SIGNOFF=str(signoff), ENDPOINTS_MODE=mode,
                       ENDPOINTS_CORNER=corner, ENDPOINTS_OUT=str(out), ENDPOINTS_FROM=" ".join(starts))
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads", "2",
               "-exit", str(script)]
    with open(log, "w") as output:
        subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT, cwd=work, timeout=1800)
    if not out.exists():
        sys.exit(f"FAIL the {mode} {corner} session of {signoff} did not finish, see {log}")
    lines = out.read_text().splitlines()
    if not lines or lines[-1] != "end":
        sys.exit(f"FAIL the {mode} {corner} session of {signoff} ended early, see {log}")
    rows = {}
    for line in lines[:-1]:
        pin, setup, hold, start = line.split("\t")
        rows[pin.replace("\\", "")] = (None if setup == "-" else float(setup), None if hold == "-" else float(hold),
                                         start)
    return rows


def ps(value):
    return "no path" if value is None else f"{value * 1000:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--work", type=Path, default=Path("build/eco-endpoints"))
    parser.add_argument("--from", dest="starts", nargs="+", default=[], metavar="INSTANCE")
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    results = {}
    for label, folder in (("before", args.before.resolve()), ("after", args.after.resolve())):
        for mode, corner in SESSIONS:
            results[(label, mode, corner)] = run_session(folder, mode, corner, work, args.starts)
            print(f"{label} {mode} {corner}: done", file=sys.stderr)

    if args.starts:
        rows = []
        for mode, corner in SESSIONS:
            for start in args.starts:
                cells = [mode, corner, start]
                for label in ("before", "after"):
                    setup, hold, _ = results[(label, mode, corner)][start.replace("\\", "")]
                    cells += [ps(setup), ps(hold)]
                rows.append(cells)
        print(table(["mode", "corner", "from", "setup before", "hold before", "setup after", "hold after"], rows))
        return

    # worst over the table's clock gates, and the error register
    groups = {"error register D": lambda pin: pin.startswith("u_regs.cfg_error"),
              "table entry clock gate ENA (32)": lambda pin: pin.endswith("u_icg/ENA")}
    rows = []
    for mode, corner in SESSIONS:
        for name, member in groups.items():
            cells = [mode, corner, name]
            for label in ("before", "after"):
                values = [value for pin, value in results[(label, mode, corner)].items() if member(pin)]
                cells += [ps(min(value[0] for value in values)), ps(min(value[1] for value in values))]
            rows.append(cells)
    print(table(["mode", "corner", "endpoint", "setup before", "hold before", "setup after", "hold after"], rows))
    print()

    # each endpoint at the slow corner in function mode
    rows = []
    before = results[("before", "func", "SS")]
    after = results[("after", "func", "SS")]
    for pin in before:
        rows.append([pin, ps(before[pin][0]), ps(after[pin][0]), after[pin][2]])
    print(table(["endpoint (func, SS)", "setup before", "setup after", "worst start after"], rows))


if __name__ == "__main__":
    main()
