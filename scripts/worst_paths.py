#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off, with what each is made of, as tables for a run record.

  scripts/worst_paths.py build/grade1200/signoff-full --out build/worst-paths/worst_paths.rst
"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from path_report import TOLERANCE_PS, plain, table, unit  # noqa: E402

# mode, corner, side, paths, report of the sign-off that lists the side's paths
SESSIONS = [("func", "SS", "max", 10, "setup.rpt"), ("func", "FF", "min", 10, "hold.rpt"),
            ("shift", "SS", "max", 1, "setup.rpt"), ("shift", "FF", "min", 1, "hold.rpt")]
SUM_TOLERANCE_PS = 0.2

POINT = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^)]*)\)$")
STEP = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                  r"input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|"
                  r"library setup time|library hold time|max_delay|min_delay)$")
TOTAL = re.compile(r"(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
SKIPPED = re.compile(r"^(\s*$|-+$|Fanout\s+Cap|\[WARNING|Startpoint:|Endpoint:|Path Group:|Path Type:|\s+\(.*\)$)")
FAMILY = re.compile(r"^([A-Za-z]+\d*?)(?:x|xp)\d")
CLASSES = [("FA/HA", ("FA", "HA", "MAJ")), ("XOR", ("XOR", "XNOR")), ("AO/OA", ("AO", "OA", "AOI", "OAI")),
           ("NAND/NOR", ("NAND", "NOR")), ("AND/OR", ("AND", "OR")), ("INV", ("INV",)), ("BUF", ("BUF",)),
           ("delay", ("HB",)), ("mux", ("MUX",))]


def fail(message):
    sys.exit(f"FAIL {message}")


def cell_class(cell):
    found = FAMILY.match(cell)
    family = re.sub(r"\d+$", "", found.group(1)) if found else cell
    for name, families in CLASSES:
        if family in families:
            return name
    return family


def parse_path(text, where, breakdown=True):
    """One report_checks path, clock paths expanded, in ns. Any line not understood fails."""
    path = {"points": [], "steps": defaultdict(list), "section": "launch"}
    header = dict(re.findall(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)", text, re.M))
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in header:
            fail(f"{where}: no {key} line")
    path.update(start=header["Startpoint"], end=header["Endpoint"], type=header["Path Type"])
    for line in text.splitlines():
        stripped = line.strip()
        point, step, total, slack = (form.search(stripped) for form in (POINT, STEP, TOTAL, SLACK))
        if point:
            delay, time, edge, pin, cell = point.groups()
            path["points"].append(dict(section=path["section"], delay=float(delay), time=float(time), edge=edge,
                                       pin=pin, cell=cell))
        elif step:
            delay, time, name = step.groups()
            path["steps"][re.sub(r"clock \S+ \(.*\)", "clock edge", name)].append(
                dict(section=path["section"], index=len(path["points"]), delay=float(delay), time=float(time)))
        elif total:
            path.setdefault(total.group(2), float(total.group(1)))
            if total.group(2) == "data arrival time":
                path["section"] = "capture"
        elif slack:
            path["slack"] = float(slack.group(1))
        elif not SKIPPED.match(line):
            fail(f"{where}: cannot read the line '{line}'")
    for key in ("data arrival time", "data required time", "slack"):
        if key not in path:
            fail(f"{where}: no {key}")
    return measure(path, where, breakdown)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def measure(path, where, breakdown):
    """Clock arrivals, checks and the data path's make-up of a parsed path, in ps."""
    launch = [point for point in path["points"] if point["section"] == "launch"]
    capture = [point for point in path["points"] if point["section"] == "capture"]
    steps = path["steps"]
    # a path delay may leave out its clock edges
    edges = [step for step in steps["clock edge"]]
    if len(edges) != 2 and not (steps["max_delay"] or steps["min_delay"]):
        fail(f"{where}: {len(edges)} clock edges, not 2")
    edges = (edges + [dict(time=0.0), dict(time=0.0)])[:2] if len(edges) < 2 else edges
    start_instance = path["start"]

    # launch clock and the start of the data path
    external = [step for step in steps["input external delay"]]
    if external:
        first_data = external[0]["index"]
        launch_latency = (external[0]["time"] - external[0]["delay"]) - edges[0]["time"]
        clock_to_output = external[0]["delay"]
    else:
        clock_pins = [index for index, point in enumerate(launch) if instance_of(point["pin"]) == start_instance]
        if len(clock_pins) < 2:
            fail(f"{where}: cannot find the clock pin and output of {start_instance}")
        first_data = clock_pins[0] + 1
        launch_latency = launch[clock_pins[0]]["time"] - edges[0]["time"]
        clock_to_output = launch[first_data]["delay"]
        first_data += 1
    data = launch[first_data:]

    # cells and wires: a line that follows a pin of its own instance is an output
    cells, wire, classes, threshold = [], 0.0, Counter(), Counter()
    last_output = False
    for index, point in enumerate(data if breakdown else []):
        previous = data[index - 1] if index else None
        if point["cell"] in ("in", "out") or previous is None or \
                instance_of(previous["pin"]) != instance_of(point["pin"]):
            wire += point["delay"]
            last_output = False
        elif last_output:
            cells[-1][2] += point["delay"]
        else:
            cells.append([instance_of(point["pin"]), point["cell"], point["delay"]])
            last_output = True
    for _, cell, delay in cells:
        classes[cell_class(cell)] += delay
        threshold[cell.rsplit("_", 1)[-1]] += 1

    # capture clock and the check
    capture_clock = [point for point in capture if point["cell"] != "out"]
    capture_latency = (capture_clock[-1]["time"] - edges[-1]["time"]) if capture_clock else 0.0
    one = lambda name: sum(step["delay"] for step in steps[name])
    check_time = one("library setup time") + one("library hold time")
    output_delay = one("output external delay")
    uncertainty = one("clock uncertainty")
    crpr = one("clock reconvergence pessimism")
    arrival = path["data arrival time"]

    # every part must add up to the arrival and the slack
    parts = arrival
    if breakdown:
        parts = edges[0]["time"] + launch_latency + clock_to_output + sum(cell[2] for cell in cells) + wire
    if abs(parts - arrival) * 1000 > SUM_TOLERANCE_PS:
        fail(f"{where}: the parts add up to {parts:.4f} ns, the arrival is {arrival:.4f} ns")
    setup = path["type"] == "max"
    slack = path["data required time"] - arrival if setup else arrival - path["data required time"]
    if abs(slack - path["slack"]) * 1000 > SUM_TOLERANCE_PS:
        fail(f"{where}: required less arrival is {slack:.4f} ns, the slack line {path['slack']:.4f} ns")

    gates = [len({instance_of(point["pin"]) for point in side if point["cell"].startswith("ICG")})
             for side in (launch[:first_data], capture)]
    ps = lambda value: round(value * 1000, 1)
    return dict(start=path["start"], end=path["end"], slack=ps(path["slack"]), arrival=ps(arrival),
                required=ps(path["data required time"]), depth=len(cells), clock_to_output=ps(clock_to_output),
                logic=ps(sum(c[2] for c in cells)), wire=ps(wire), launch=ps(launch_latency),
                capture=ps(capture_latency), skew=ps(capture_latency - launch_latency), crpr=ps(crpr), gates=gates,
                uncertainty=ps(uncertainty), check=ps(check_time), output_delay=ps(output_delay),
                classes={name: ps(delay) for name, delay in classes.items()}, threshold=dict(threshold),
                endpoint_cell=(capture_clock[-1]["cell"] if capture_clock else "-"))


def split_report(text):
    """The path blocks of a report_checks text, each from its Startpoint line."""
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def listed_worst(tsv, side, count):
    rows = []
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            try:
                rows.append((float(fields[4]), fields[2], fields[5], fields[6]))
            except (IndexError, ValueError):
                fail(f"{tsv}: cannot read the line '{line}'")
    if not rows:
        fail(f"{tsv} lists no {side} slack")
    rows.sort(key=lambda row: row[0])
    return rows[:count]


def run_session(signoff, work, mode, corner):
    script = Path(__file__).resolve().parent / "worst_paths.tcl"
    stem = work / f"{mode}_{corner}"
    Path(f"{stem}.paths").unlink(missing_ok=True)
    environment = dict(os.environ, WORST_SIGNOFF=str(signoff), WORST_MODE=mode, WORST_CORNER=corner,
                       WORST_PATHS=f"{stem}.requests", WORST_OUT=f"{stem}.paths")
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads", "1", "-exit",
               str(script)]
    with open(f"{stem}.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=work).returncode
    print(f"{mode} {corner}: exit {status}", file=sys.stderr)


def read_session(file, where):
    if not file.exists():
        fail(f"{where}: the session wrote no {file.name}, see its .log")
    text = file.read_text()
    if not re.search(r"(?m)^end \d+$", text):
        fail(f"{where}: the session did not reach its end, see its .log")
    wns = {side: float(value) for side, value in re.findall(r"(?m)^wns (max|min) (\S+)$", text)}
    paths = []
    text = re.sub(r"(?m)^end \d+\n?", "", text)
    for block in re.split(r"(?m)^(?=path \d+ )", text):
        head = re.match(r"path (\d+) (max|min) (\S+) (\S+)\n", block)
        if head:
            body = block.split("\n", 1)[1]
            paths.append(parse_path(body, f"{where} path {head.group(1)}"))
    return wns, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="output folder of a whole sign-off run")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText tables to write")
    parser.add_argument("--work", type=Path, help="folder for the timing sessions (default: beside --out)")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time, one thread each")
    parser.add_argument("--reuse", action="store_true", help="read the sessions' results left in --work")
    args = parser.parse_args()

    signoff = args.signoff.resolve()
    if not signoff.is_dir():
        fail(f"no sign-off folder {signoff}")
    try:
        figures = json.loads((signoff / "report.json").read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the sign-off's report.json: {error}")

    # the sign-off's own list of every endpoint, and its reports
    work = (args.work or args.out.parent / "work").resolve()
    work.mkdir(parents=True, exist_ok=True)
    listed, reported = {}, {}
    for mode, corner, side, count, report in SESSIONS:
        folder = signoff / "timing" / mode / corner
        for name in ("sta.tcl", "sta.tsv", report):
            if not os.access(folder / name, os.R_OK):
                fail(f"cannot read the sign-off's {folder / name}")
        listed[(mode, corner)] = listed_worst(folder / "sta.tsv", side, count)
        reported[(mode, corner)] = {}
        for index, block in enumerate(split_report((folder / report).read_text())):
            path = parse_path(block, f"{folder / report} path {index + 1}", breakdown=False)
            reported[(mode, corner)][(path["start"], path["end"])] = path
        if not reported[(mode, corner)]:
            fail(f"{folder / report} lists no path")
        requests = "".join(f"{side}\t{start}\t{end}\n" for _, _, end, start in listed[(mode, corner)])
        (work / f"{mode}_{corner}.requests").write_text(requests)

    # one corner a session, one thread each
    if not args.reuse:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            list(pool.map(lambda session: run_session(signoff, work, session[0], session[1]), SESSIONS))
    sessions = {(mode, corner): read_session(work / f"{mode}_{corner}.paths", f"{mode} {corner}")
                for mode, corner, _, _, _ in SESSIONS}

    out, failures = [], []
    out.append("Worst slack\n-----------\n")
    out.append(f"Each mode and corner was timed in a session of its own on the sign-off's layout, parasitics, "
               f"Liberty files and constraints. The session's worst slack is set against the sign-off's figure "
               f"(tolerance {TOLERANCE_PS:.0f} ps).\n")
    rows = []
    for mode, corner, side, _, _ in SESSIONS:
        check = "setup" if side == "max" else "hold"
        own = sessions[(mode, corner)][0].get(side)
        reported_figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
        if own is None or reported_figure is None:
            failures.append(f"{mode} {corner} {check}: no worst slack from the session or the sign-off")
            rows.append([mode, corner, check, "-", "-", "no figure"])
            continue
        agrees = abs(own - reported_figure) * 1000 <= TOLERANCE_PS
        if not agrees:
            failures.append(f"{mode} {corner} {check}: session {own * 1000:.1f} ps, sign-off "
                            f"{reported_figure * 1000:.1f} ps")
        rows.append([mode, corner, check, f"{own * 1000:.1f}", f"{reported_figure * 1000:.1f}",
                     "yes" if agrees else "NO"])
    out.append(table(["mode", "corner", "check", "session (ps)", "sign-off (ps)", "agrees"], rows))

    def short(name):
        return plain(name).replace("$", "")

    for mode, corner, side, count, report in SESSIONS:
        check = "setup" if side == "max" else "hold"
        paths = sessions[(mode, corner)][1]
        if len(paths) != len(listed[(mode, corner)]):
            failures.append(f"{mode} {corner}: {len(paths)} paths timed, {len(listed[(mode, corner)])} listed")
            continue
        rows, details, gaps = [], [], []
        for rank, ((slack, role, end, start), path) in enumerate(zip(listed[(mode, corner)], paths), 1):
            gap = abs(path["slack"] - slack * 1000)
            gaps.append(gap)
            if gap > TOLERANCE_PS:
                failures.append(f"{mode} {corner} rank {rank}: session {path['slack']} ps, listed "
                                f"{slack * 1000:.1f} ps")
            own = reported[(mode, corner)].get((instance_of(start), instance_of(end)))
            source = "session"
            if own is not None:
                source = "report"
                for key in ("slack", "arrival", "required", "launch", "capture", "crpr", "uncertainty", "check"):
                    if abs(own[key] - path[key]) > TOLERANCE_PS:
                        failures.append(f"{mode} {corner} rank {rank}: {key} {path[key]} ps in the session, "
                                        f"{own[key]} ps in the sign-off's {report}")
                shown = dict(path, **{key: own[key] for key in ("slack", "launch", "capture", "skew", "crpr",
                                                                 "uncertainty", "check")})
            else:
                shown = path
            where = unit(end) if unit(end) == unit(start) else f"{unit(start)} to {unit(end)}"
            rows.append([rank, f"{slack * 1000:.1f}", where, short(start), short(end), shown["depth"], source])
            main_classes = sorted(shown["classes"].items(), key=lambda item: -item[1])[:3]
            threshold = " ".join(f"{vt}:{number}" for vt, number in sorted(shown["threshold"].items()))
            check_column = shown["check"] if not shown["output_delay"] else f"{shown['output_delay']} (port)"
            details.append([rank, shown["clock_to_output"], shown["logic"], shown["wire"], shown["launch"],
                            shown["capture"], "/".join(map(str, path["gates"])), shown["skew"], shown["crpr"],
                            round(shown["skew"] + shown["crpr"], 1), shown["uncertainty"], check_column,
                            ", ".join(f"{name} {delay:.0f}" for name, delay in main_classes) or "-",
                            threshold or "-"])
        title = f"{'Ten worst' if count > 1 else 'Worst'} {check} path{'s' if count > 1 else ''}, {mode} mode, " \
                f"{corner}"
        out.append(f"\n{title}\n{'-' * len(title)}\n")
        out.append(f"By endpoint, from the sign-off's list of every endpoint. The source column tells whether the "
                   f"sign-off's own report ({report}) gives the path in full or only this session does. Slack in "
                   f"the session is within {max(gaps):.2f} ps of the listed figure on each path.\n")
        out.append(table(["rank", "slack (ps)", "unit", "start", "end", "depth", "source"], rows))
        out.append(f"\nMake-up in ps. Clock to Q is the input delay where a port starts the path, and the launch "
                   f"clock is then the arrival at the port's reference register. The cells and wires are split in "
                   f"the session, since the sign-off's report gives no input pins. Gates counts the clock gates on "
                   f"the launch and capture clock paths. Skew is the capture clock's arrival less the launch "
                   f"clock's, both with the OCV derates, and the pessimism removed (CRPR), the uncertainty and the "
                   f"endpoint's {check} time are as the timer adds them to the required time, so the net skew "
                   f"helps setup where it is positive and hurts hold. The cell types give the three largest shares "
                   f"of the logic delay, and the last column counts the logic cells by threshold voltage.\n")
        out.append(table(["rank", "clock to Q", "logic", "wire", "launch clock", "capture clock", "gates", "skew",
                          "CRPR", "net skew", "uncertainty", check, "main cell types", "Vt"], details))

    text = "\n".join(out) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    (work / "failures.txt").write_text("".join(f"{failure}\n" for failure in failures))
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    if failures:
        sys.exit(1)
    args.out.write_text(text)
    print(f"PASS worst paths of {signoff}, written to {args.out}", file=sys.stderr)


if __name__ == "__main__":
    main()
