#!/usr/bin/env python3
"""Worst paths, the advance net and the broadcast nets of a whole sign-off, as tables for a run record.

  scripts/path_report.py build/signoff-full --work build/path-report > record-tables.rst
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
TOLERANCE_PS = 1.0
EXCEPTION = re.compile(
    r"^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|"
    r"set_case_analysis|set_clock_groups|set_logic_zero|set_logic_one|set_logic_dc|set_data_check)\b")
CELL_TAG = re.compile(r"\$_[A-Z0-9_]+_")
SCAN_PINS = {"SI", "SE"}
STATUS = {
    "u_pix_out.credit_stall": "credits exhausted",
    "u_inset_fetch.tag_stall": "inset tag stall",
    "u_periph_fetch.tag_stall": "periphery tag stall",
    "u_inset_fetch.fill_pending": "inset fill pending",
    "u_periph_fetch.fill_pending": "periphery fill pending",
    "u_raster.rows_not_ready": "vertex rows not ready",
}
READERS_EXPECTED = ["u_inset_filter", "u_periph_filter", "u_composite"]
COLUMNS = {
    "listed": ["kind", "side", "rank", "role", "slack", "start", "end", "x", "y"],
    "cone": ["kind", "end", "cell", "pin", "x", "y", "start"],
}
JUDGED = ["found", "slack", "path_delay", "cycles", "launch", "capture", "states"]


def run_session(signoff, mode, corner, work, threads):
    script = Path(__file__).resolve().parent / "path_report.tcl"
    table = work / f"{mode}_{corner}.tsv"
    log = work / f"{mode}_{corner}.log"
    environment = dict(os.environ, PATH_REPORT_SIGNOFF=str(signoff), PATH_REPORT_MODE=mode,
                       PATH_REPORT_CORNER=corner, PATH_REPORT_OUT=str(table))
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads", str(threads),
               "-exit", str(script)]
    started = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                cwd=work).returncode
    return status, time.monotonic() - started


def read_session(table):
    """Rows of one session by kind; None if the session did not reach its end."""
    rows = defaultdict(list)
    if not table.exists():
        return None
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "listed":
            head = dict(zip(COLUMNS["listed"], fields))
            head["setup"] = dict(zip(JUDGED, fields[9:16]))
            rows[kind].append(head)
        elif kind in ("advance", "parameter") or kind.startswith("fraction_"):
            head = dict(zip(COLUMNS["cone"], fields))
            head["setup"] = dict(zip(JUDGED, fields[7:14]))
            head["hold"] = dict(zip(JUDGED, fields[14:21]))
            head["held"] = fields[21] if len(fields) > 21 else "-"
            rows[kind].append(head)
        else:
            rows[kind].append(fields[1:])
    return rows if "end" in rows else None


def plain(name):
    return CELL_TAG.sub("", name)


def unit(pin):
    instance = pin.rsplit("/", 1)[0] if "/" in pin else None
    if instance is None:
        return "port"
    return instance.split(".", 1)[0] if "." in instance else "top"


def ps(value):
    return f"{float(value) * 1000:.1f}"


def table(header, rows):
    """An RST simple table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) if rows else len(header[index])
              for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


class Layout:
    def __init__(self, die, driver):
        self.half_x = float(die[0]) / 2
        self.half_y = float(die[1]) / 2
        self.driver = driver

    def region(self, x, y):
        x, y = float(x), float(y)
        if x >= self.half_x and y >= self.half_y:
            return "notch"
        if x >= self.half_x:
            return "right leg"
        if y >= self.half_y:
            return "upper leg"
        return "lower left"

    def distance(self, x, y):
        return f"{abs(float(x) - self.driver[0]) + abs(float(y) - self.driver[1]):.0f}"


def clean(entry):
    """Why a path of a cone is not a plain single-cycle clk path, or '' when it is."""
    faults = []
    for side, cycles in (("setup", "1"), ("hold", "0")):
        judged = entry[side]
        if judged["found"] != "found":
            faults.append(f"no {side} path")
            continue
        if judged["path_delay"] != "0":
            faults.append(f"{side} is a path delay")
        if judged["cycles"] != cycles:
            faults.append(f"{side} over {judged['cycles']} cycles")
        if judged["launch"] != "clk" or judged["capture"] != "clk":
            faults.append(f"{side} from {judged['launch']} to {judged['capture']}")
    return ", ".join(faults)


def worst(entries, side="setup"):
    found = [entry for entry in entries if entry[side]["found"] == "found"]
    return min(found, key=lambda entry: float(entry[side]["slack"])) if found else None


def hold_at(fast, kind, end):
    for entry in fast.get(kind, []):
        if entry["end"] == end:
            return entry
    return None


def exception_lines(paths, root):
    lines = []
    for path in paths:
        text = Path(path).read_text().splitlines()
        number = 0
        while number < len(text):
            start = number
            command = text[number]
            while command.endswith("\\") and number + 1 < len(text):
                number += 1
                command = command[:-1] + " " + text[number].strip()
            number += 1
            if EXCEPTION.match(command):
                name = os.path.relpath(path, root) if root else path
                lines.append((name, start + 1, " ".join(command.split())))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="output folder of a whole sign-off run")
    parser.add_argument("--work", type=Path, help="folder for the timing sessions (default build/path-report)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="read the sessions' tables left in --work")
    args = parser.parse_args()

    signoff = args.signoff.resolve()
    work = (args.work or Path("build/path-report")).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        figures = json.loads((signoff / "report.json").read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL cannot read the sign-off's report.json: {error}")

    # one timing session per mode and corner, one after another
    sessions = {}
    seconds = {}
    for mode, corner in SESSIONS:
        table_file = work / f"{mode}_{corner}.tsv"
        if not args.reuse:
            status, seconds[(mode, corner)] = run_session(signoff, mode, corner, work, args.threads)
            print(f"{mode} {corner}: exit {status}, {seconds[(mode, corner)]:.0f} s", file=sys.stderr)
        rows = read_session(table_file)
        if rows is None:
            failures.append(f"the {mode} {corner} session did not finish, see {work / f'{mode}_{corner}.log'}")
        sessions[(mode, corner)] = rows
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    slow = sessions[("func", "SS")]
    fast = sessions[("func", "FF")]
    die = slow["die"][0]
    drivers = slow["advance_driver"]
    layout = Layout(die, (float(drivers[0][2]), float(drivers[0][3])))
    out = []

    # worst slack against the sign-off's figures
    out.append("Worst slack")
    out.append("-----------\n")
    out.append(f"Each mode and corner was timed again in a session of its own on the sign-off's layout "
               f"(``{signoff.name}/layout/final.odb``), parasitics, Liberty files and constraints, with 5% OCV "
               f"and the 10% SRAM derate of the constraints. The worst slack agrees with the sign-off's "
               f"figure to {TOLERANCE_PS:.0f} ps or better wherever the last column reads yes.\n")
    rows = []
    for mode, corner in SESSIONS:
        own = {side: float(value) for side, value in sessions[(mode, corner)]["wns"]}
        for side in ("setup", "hold"):
            reported = figures.get(f"{side}_slack_{mode}_{corner}_ns")
            if reported is None:
                failures.append(f"report.json has no {side}_slack_{mode}_{corner}_ns")
                agrees = "no figure"
            else:
                agrees = "yes" if abs(own[side] - reported) * 1000 <= TOLERANCE_PS else "NO"
                if agrees == "NO":
                    failures.append(f"{mode} {corner} {side}: own {own[side] * 1000:.1f} ps, "
                                    f"sign-off {reported * 1000:.1f} ps")
            rows.append([mode, corner, side, ps(own[side]), "-" if reported is None else ps(reported), agrees])
    out.append(table(["mode", "corner", "check", "own (ps)", "sign-off (ps)", "agrees"], rows))

    # ten worst of each side from the sign-off's own endpoint list
    def listed(mode, corner, side, count, title):
        entries = [entry for entry in sessions[(mode, corner)]["listed"] if entry["side"] == side][:count]
        worst_gap = 0.0
        rows = []
        for entry in entries:
            if entry["setup"]["found"] == "found":
                worst_gap = max(worst_gap, abs(float(entry["setup"]["slack"]) - float(entry["slack"])) * 1000)
            start_unit, end_unit = unit(entry["start"]), unit(entry["end"])
            where = start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}"
            rows.append([entry["rank"], ps(entry["slack"]), where, plain(entry["start"]), plain(entry["end"]),
                         entry["role"]])
        out.append(f"\n{title}\n{'-' * len(title)}\n")
        out.append(f"From the sign-off's list of every endpoint (``timing/{mode}/{corner}/sta.tsv``). Timed again "
                   f"here from start to end, each path's slack differs from the listed one by {worst_gap:.2f} ps "
                   f"at most.\n")
        out.append(table(["rank", "slack (ps)", "unit", "start", "end", "check"], rows))

    listed("func", "SS", "max", 10, "Ten worst setup paths, function mode, SS")
    listed("func", "FF", "min", 10, "Ten worst hold paths, function mode, FF")
    listed("shift", "SS", "max", 1, "Worst setup path, shift mode, SS")
    listed("shift", "FF", "min", 1, "Worst hold path, shift mode, FF")

    # global enable
    out.append("\nGlobal enable")
    out.append("-------------\n")
    status_rows = [[STATUS.get(bit, bit), plain(register), x, y, layout.region(x, y)]
                   for bit, register, x, y in slow["status"]]
    driver_text = " and ".join(f"``{name}`` ({cell}) at ({x}, {y})" for name, cell, x, y in drivers)
    out.append(f"``advance`` is formed from the registered status bits below by {driver_text}. "
               f"Every path here starts at a status register and passes that gate. The inner corner of the "
               f"notch is at ({layout.half_x:.1f}, {layout.half_y:.1f}). Setup slack is at SS and hold slack at "
               f"FF, and the distance is counted from the gate along x and y.\n")
    out.append(table(["status bit", "register", "x (um)", "y (um)", "region"], status_rows))
    kinds = defaultdict(int)
    for entry in slow["advance"]:
        kinds["SRAM pins" if entry["cell"].startswith("fakeram") else "clock gate enables" if entry["pin"] == "ENA"
              else "scan inputs" if entry["pin"] in SCAN_PINS else "register inputs"] += 1
    out.append(f"\n``advance`` reaches {len(slow['advance'])} endpoints: "
               f"{', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}.")

    advance = slow["advance"]
    gates = [entry for entry in advance if entry["pin"] == "ENA"]
    stage_gates = [entry for entry in gates if ".g_entry[" not in entry["end"]]
    entry_gates = [entry for entry in gates if ".g_entry[" in entry["end"]]
    flops = [entry for entry in advance if entry["pin"] not in SCAN_PINS and entry["pin"] != "ENA"
             and not entry["cell"].startswith("fakeram")]
    scan = [entry for entry in advance if entry["pin"] in SCAN_PINS]

    def advance_row(label, entry, count=None):
        hold = hold_at(fast, "advance", entry["end"])
        hold_slack = ps(hold["hold"]["slack"]) if hold and hold["hold"]["found"] == "found" else "none"
        row = [label, plain(entry["end"]), ps(entry["setup"]["slack"]), hold_slack, entry["x"], entry["y"],
               layout.region(entry["x"], entry["y"]), layout.distance(entry["x"], entry["y"])]
        return row if count is None else [label, count, *row[1:]]

    rows = [advance_row(unit(entry["end"]), entry) for entry in sorted(stage_gates, key=lambda e: e["end"])]
    if entry_gates:
        rows.append(advance_row("u_lookahead", worst(entry_gates)))
        rows[-1][1] += f" (worst of {len(entry_gates)} entry gates)"
    farthest_gate = max(gates, key=lambda e: float(layout.distance(e["x"], e["y"])))
    out.append(f"\nClock gate enables. Each stage gate is listed, and the lookahead's entry gates by their worst. "
               f"The gate farthest from ``advance`` is ``{plain(farthest_gate['end'])}``, "
               f"{layout.distance(farthest_gate['x'], farthest_gate['y'])} um away, with "
               f"{ps(farthest_gate['setup']['slack'])} ps.\n")
    out.append(table(["unit", "enable pin", "setup (ps)", "hold (ps)", "x (um)", "y (um)", "region", "um"], rows))

    flop_units = defaultdict(list)
    for entry in flops:
        flop_units[unit(entry["end"])].append(entry)
    rows = [advance_row(name, worst(entries), len(entries)) for name, entries in sorted(flop_units.items())]
    farthest_flop = max(flops, key=lambda e: float(layout.distance(e["x"], e["y"]))) if flops else None
    text = (f"\nRegisters whose D input ``advance`` reaches directly, the worst of each unit "
            f"({len(flops)} in all")
    if farthest_flop:
        text += (f", the farthest ``{plain(farthest_flop['end'])}`` at "
                 f"{layout.distance(farthest_flop['x'], farthest_flop['y'])} um with "
                 f"{ps(farthest_flop['setup']['slack'])} ps")
    out.append(text + (f"). {len(scan)} scan inputs in the cone are left out.\n" if scan else ").\n"))
    out.append(table(["unit", "registers", "worst D pin", "setup (ps)", "hold (ps)", "x (um)", "y (um)",
                      "region", "um"], rows))

    # the nine SRAM enables
    macros = defaultdict(dict)
    for entry in advance:
        if entry["cell"].startswith("fakeram"):
            instance, pin = entry["end"].rsplit("/", 1)
            macros[instance][pin] = entry
    rows = []
    for instance in sorted(macros):
        pins = macros[instance]
        enable = pins.get("ce_in")
        others = [entry for pin, entry in pins.items() if pin != "ce_in"]
        other = worst(others)
        if enable is None:
            failures.append(f"advance does not reach {instance}/ce_in")
            rows.append([instance, "not reached", "-", "-", "-", "-", "-", "-"])
            continue
        row = advance_row(instance, enable)
        rows.append([instance, row[2], row[3], ps(other["setup"]["slack"]) if other else "-", *row[4:]])
    if len(macros) != 9:
        failures.append(f"advance reaches {len(macros)} SRAMs, not 9")
    out.append(f"\nSRAM enables, one line for each macro. The write enable and address pins, which ``advance`` "
               f"also steers, are given by their worst setup slack.\n")
    out.append(table(["macro", "ce_in setup (ps)", "ce_in hold (ps)", "we_in, addr_in (ps)", "x (um)", "y (um)",
                      "region", "um"], rows))

    # frame parameters
    out.append("\nBroadcast nets")
    out.append("--------------\n")
    parameters = [entry for entry in slow["parameter"]
                  if entry["pin"] not in SCAN_PINS and unit(entry["end"]) != "u_regs"]
    destinations = defaultdict(list)
    for entry in parameters:
        destinations[unit(entry["end"])].append(entry)
    rows = []
    for name in sorted(set(destinations) | {"u_inset_filter", "u_periph_filter", "u_composite"}):
        entries = destinations.get(name)
        if not entries:
            rows.append([name, "0", "not reached", "-", "-", "-", "-", "-"])
            continue
        entry = worst(entries)
        hold = worst([e for e in (hold_at(fast, "parameter", e["end"]) for e in entries) if e], "hold")
        rows.append([name, len(entries), ps(entry["setup"]["slack"]),
                     ps(hold["hold"]["slack"]) if hold else "none", plain(entry["end"]),
                     plain(entry["start"]), entry["x"], entry["y"]])
    unread = [name for name in READERS_EXPECTED if name not in destinations]
    text = ("Frame parameters, from the active registers of the register file to each unit that reads them. "
            "The worst setup path of each unit is named, and hold is the worst at FF.")
    if unread:
        names = ", ".join(unread[:-1]) + " or " + unread[-1] if len(unread) > 1 else unread[0]
        text += (f" No frame parameter register has a path to {names}, whose inputs are the "
                 f"footprint with its fractions and the per-pixel falloff weight.")
    out.append(text + "\n")
    out.append(table(["unit", "endpoints", "setup (ps)", "hold (ps)", "worst endpoint", "from", "x (um)",
                      "y (um)"], rows))

    # filter fractions
    rows = []
    for layer in ("inset", "periph"):
        for fraction in ("fx", "fy"):
            kind = f"fraction_{layer}_{fraction}"
            lanes = defaultdict(list)
            for entry in slow[kind]:
                if entry["pin"] in SCAN_PINS:
                    continue
                lane = re.search(r"\.(?:top|bottom)_s1\[(\d)\]", entry["end"])
                bit = re.search(r"\.rgb\[(\d+)\]", entry["end"])
                if lane:
                    lanes[f"lane {lane.group(1)}"].append(entry)
                elif bit:
                    lanes[f"lane {int(bit.group(1)) // 10}"].append(entry)
                else:
                    lanes[unit(entry["end"])].append(entry)
            if not any(name.startswith("lane") for name in lanes):
                failures.append(f"the {layer} {fraction} fraction reaches no lane")
            for name in sorted(lanes):
                entry = worst(lanes[name])
                hold = worst([e for e in (hold_at(fast, kind, e["end"]) for e in lanes[name]) if e], "hold")
                rows.append([layer, fraction, name, len(lanes[name]), ps(entry["setup"]["slack"]),
                             ps(hold["hold"]["slack"]) if hold else "none", plain(entry["end"]),
                             entry["x"], entry["y"], layout.region(entry["x"], entry["y"])])
    out.append("\nPer-pixel filter fractions, fx from the bank read's footprint register to the horizontal pass "
               "of each colour lane, and fy from the filter's own copy to the vertical pass and rounding.\n")
    out.append(table(["layer", "fraction", "lane", "endpoints", "setup (ps)", "hold (ps)", "worst endpoint",
                      "x (um)", "y (um)", "region"], rows))

    # exceptions by mode
    out.append("\nTiming exceptions")
    out.append("-----------------\n")
    inputs = {}
    for (mode, corner), rows_of in sessions.items():
        fields = rows_of["input"][0]
        inputs[mode] = fields[fields.index("sdc") + 1:]
    root = Path(os.path.commonpath([path for files in inputs.values() for path in files])).parent
    rows = []
    for mode in ("func", "shift"):
        for name, line, command in exception_lines(inputs[mode], root):
            rows.append([mode, f"{name}:{line}", command])
    out.append("The constraints of each mode hold these exception commands.\n")
    out.append(table(["mode", "line", "command"], rows))

    statements = []
    states = set()
    disabled = defaultdict(dict)
    for mode, corner in SESSIONS:
        rows_of = sessions[(mode, corner)]
        cones = {"advance": rows_of["advance"],
                 "frame parameter": [entry for entry in rows_of["parameter"] if unit(entry["end"]) != "u_regs"],
                 "filter fraction": [entry for kind, entries in rows_of.items() if kind.startswith("fraction_")
                                     for entry in entries]}
        checked = defaultdict(int)
        held = defaultdict(int)
        for name, entries in cones.items():
            for entry in entries:
                if entry["pin"] in SCAN_PINS:
                    continue
                fault = clean(entry)
                unreached = all(entry[side]["found"] != "found" for side in ("setup", "hold"))
                if fault and mode == "shift" and unreached and entry["held"] != "-":
                    held[entry["held"]] += 1
                    continue
                if fault:
                    failures.append(f"{mode} {corner}: {name} path to {entry['end']}: {fault}")
                    continue
                checked[name] += 1
                for side in ("setup", "hold"):
                    states.update(state for state in entry[side]["states"].split(" | ") if state)
        disabled[(mode, corner)] = {cause: int(count) for cause, count in rows_of.get("disabled", [])}
        if set(disabled[(mode, corner)]) - {"constant"}:
            failures.append(f"{mode} {corner}: arcs disabled by more than constants: {disabled[(mode, corner)]}")
        counted = [f"{checked[name]} {name}" for name in cones]
        counted = ", ".join(counted[:-1]) + " and " + counted[-1]
        text = (f"In {mode} mode at {corner}, the paths to {counted} endpoints were each found for setup and for "
                f"hold, none replaced by a path delay, each captured one cycle after launch for setup and on the "
                f"launch edge for hold, and all from clk to clk.")
        if held:
            pins = ", ".join(f"{pins} on {count}" for pins, count in sorted(held.items(), key=lambda i: -i[1]))
            text += (f" {sum(held.values())} endpoints have no path in this mode, because a constant of the "
                     f"mode holds another input of their cell ({pins}).")
        statements.append(text)
    out.append("\n" + "\n\n".join(statements))
    # A carried state is an exception whose -from matched. It applies only if its
    # -to matches too, and every path above is captured on clk.
    targets = set()
    for state in states:
        target = re.search(r"-to \{([^}]*)\}", state)
        if target is None or target.group(1) == "clk":
            failures.append(f"the exception state '{state}' can apply to a path captured on clk")
        else:
            targets.add(target.group(1))
    counts = ", ".join(f"{mode} {corner} {sum(found.values())}" for (mode, corner), found in disabled.items())
    text = (f"\nThe only exception states that the timer carries on these paths are "
            f"{', '.join(f'``{state}``' for state in sorted(states)) or 'none'}.")
    if targets:
        text += (f" Each -from matches every path launched by clk, and each -to names "
                 f"{', '.join(sorted(targets))}, so none applies to a path captured on clk.")
    out.append(text + f" Every arc that the timer disables is disabled by a constant ({counts}), and none by "
               f"set_disable_timing.")

    text = "\n".join(out) + "\n"
    (work / "path_report.rst").write_text(text)
    sys.stdout.write(text)
    if seconds:
        print(f"sessions took {sum(seconds.values()):.0f} s", file=sys.stderr)
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    if failures:
        sys.exit(1)
    print(f"PASS path report of {signoff}", file=sys.stderr)


if __name__ == "__main__":
    main()
