#!/usr/bin/env python3
"""Hold at the SRAM inputs of a sign-off against the SRAM clock arrival, and what an earlier SRAM clock would cost.

  scripts/sram_hold.py build/grade1200lp/signoff-full --work build/sram-hold > sram_hold.rst
"""

import argparse
import os
import statistics
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from path_report import table  # noqa: E402

CORNERS = ["FF", "TT", "SS"]
SRAM_COUNT = 9
HOLD_UNCERTAINTY_PS = 8.0
SRAM_HOLD_PS = 50.0
FLOW_HOLD_MARGIN_PS = 10.0
SHIFTS_PS = [0, 5, 10, 15, 20, 25, 30, 40, 50]
LISTED_TOLERANCE_PS = 0.5
FIELDS = {"clock": 3, "inputs": 2, "read": 5, "buffers": 1, "end": 1}
INPUT_FIELDS = 14
SHORT_NAMES = {"u_inset_read.u_bank_": "inset ", "u_periph_read.u_bank_": "periphery ",
               "u_vertex_ram.u_macro": "vertex"}


def fail(message):
    sys.exit(f"FAIL sram_hold: {message}")


def short(sram):
    for prefix, name in SHORT_NAMES.items():
        if sram.startswith(prefix):
            return name + sram[len(prefix):].replace(".u_macro", "")
    return sram


def run_session(signoff, work, corner):
    script = Path(__file__).resolve().with_name("sram_hold.tcl")
    out = work / f"{corner}.tsv"
    out.unlink(missing_ok=True)
    environment = dict(os.environ, SRAM_HOLD_SIGNOFF=str(signoff), SRAM_HOLD_CORNER=corner,
                       SRAM_HOLD_OUT=str(out), SRAM_HOLD_REPORTS=str(work / f"{corner}_paths.rpt"))
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads", "1", "-exit",
               str(script)]
    with open(work / f"{corner}.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                timeout=3600).returncode
    print(f"{corner}: exit {status}", file=sys.stderr)
    return status


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")


def read_session(file, corner):
    """Every line of a session's table, by kind. A line that does not parse, or a table without its end, fails."""
    if not file.exists():
        fail(f"{corner}: the session wrote no {file.name}, see {corner}.log")
    found = dict(clock={}, inputs={}, read=defaultdict(dict), cone={}, input=defaultdict(dict), buffers=None,
                 end=None)
    for index, line in enumerate(file.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        where = f"{file}:{index}"
        if kind == "input" and len(fields) == 5 and fields[4] == "none":
            found["input"][fields[1]][(fields[2], fields[3])] = None
        elif kind == "input" and len(fields) == INPUT_FIELDS:
            _, sram, pin, side, slack, required, arrival, launch, early, late, clock_to_output, buffers, \
                buffer_delay, distance = fields
            port = launch.find("/") < 0 and early == "-"
            found["input"][sram][(pin, side)] = dict(
                slack=number(slack, where), required=number(required, where), arrival=number(arrival, where),
                launch=launch, port=port, early=None if port else number(early, where),
                late=None if port else number(late, where),
                clock_to_output=None if port else number(clock_to_output, where), buffers=int(buffers),
                buffer_delay=number(buffer_delay, where), distance=None if port else number(distance, where))
        elif kind == "cone" and len(fields) >= 3 and fields[2].isdigit() and len(fields) == 3 + int(fields[2]):
            found["cone"][fields[1]] = fields[3:]
        elif kind in FIELDS and len(fields) == FIELDS[kind] + 1:
            if kind == "clock":
                found["clock"][fields[1]] = (number(fields[2], where), number(fields[3], where))
            elif kind == "inputs":
                found["inputs"][fields[1]] = int(fields[2])
            elif kind == "read":
                found["read"][fields[1]][fields[2]] = dict(slack=number(fields[3], where), start=fields[4],
                                                           end=fields[5])
            else:
                found[kind] = int(fields[1])
        else:
            fail(f"{where}: cannot read the line '{line}'")
    if found["end"] != SRAM_COUNT:
        fail(f"{corner}: the session did not reach its end for {SRAM_COUNT} SRAMs, see {corner}.log")
    for sram in found["clock"]:
        for key in ("inputs", "cone"):
            if sram not in found[key]:
                fail(f"{corner}: no {key} line for {sram}")
        if set(found["read"][sram]) != {"min", "max"}:
            fail(f"{corner}: no read paths of both sides for {sram}")
        if len(found["input"][sram]) != 2 * found["inputs"][sram]:
            fail(f"{corner}: {len(found['input'][sram])} input paths of {sram}, "
                 f"{2 * found['inputs'][sram]} expected")
    if len(found["clock"]) != SRAM_COUNT:
        fail(f"{corner}: {len(found['clock'])} SRAM clock pins, {SRAM_COUNT} expected")
    return found


def listed_slacks(tsv, side, pins):
    """The sign-off's own slack of each named endpoint, in ps."""
    found = {}
    for line in tsv.read_text().splitlines():
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 7:
            fail(f"{tsv}: cannot read the line '{line}'")
        if fields[1] == side and fields[5] in pins:
            found[fields[5]] = number(fields[4], tsv) * 1000
    return found


def span(values, digits=1):
    if not values:
        return "-"
    return f"{statistics.mean(values):.{digits}f} ({min(values):.{digits}f} .. {max(values):.{digits}f})"


def paths(session, sram, side):
    return {pin: path for (pin, path_side), path in session["input"][sram].items() if path_side == side and path}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="output folder of a whole sign-off run")
    parser.add_argument("--work", type=Path, required=True, help="folder for the timing sessions")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at a time, one thread each")
    parser.add_argument("--reuse", action="store_true", help="read the sessions' tables left in --work")
    args = parser.parse_args()

    signoff = args.signoff.resolve()
    for corner in CORNERS:
        session = signoff / "timing" / "func" / corner / "sta.tcl"
        if not os.access(session, os.R_OK):
            fail(f"cannot read the sign-off's {session}")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    if not args.reuse:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            statuses = dict(zip(CORNERS, pool.map(lambda corner: run_session(signoff, work, corner), CORNERS)))
        for corner, status in statuses.items():
            if status != 0:
                fail(f"the {corner} session exited with {status}, see {work / (corner + '.log')}")
    sessions = {corner: read_session(work / f"{corner}.tsv", corner) for corner in CORNERS}
    if len({tuple(sorted(session["clock"])) for session in sessions.values()}) != 1:
        fail("the corners name different SRAMs")
    fast, slow, typical = sessions["FF"], sessions["SS"], sessions["TT"]
    srams = sorted(fast["clock"])

    # every input's worst slack against the sign-off's own list
    for corner, side in (("FF", "min"), ("SS", "max")):
        timed = {pin: path["slack"] for sram in srams for pin, path in paths(sessions[corner], sram, side).items()}
        listed = listed_slacks(signoff / "timing" / "func" / corner / "sta.tsv", side, set(timed))
        for pin, slack in timed.items():
            if pin not in listed:
                fail(f"{pin}: the sign-off lists no {side} slack at {corner}")
            if abs(listed[pin] - slack) > LISTED_TOLERANCE_PS:
                fail(f"{pin} at {corner}: {slack:.2f} ps in the session, {listed[pin]:.2f} ps in the sign-off's list")
        print(f"{corner} {side}: {len(timed)} SRAM inputs within {LISTED_TOLERANCE_PS} ps of the sign-off's list",
              file=sys.stderr)

    # the check as the timer adds it up: late SRAM clock, uncertainty and
    # hold time, less the pessimism removed, which must come out between zero
    # and the SRAM clock's own early to late spread
    for sram in srams:
        early, late = fast["clock"][sram]
        for pin, path in paths(fast, sram, "min").items():
            crpr = late + HOLD_UNCERTAINTY_PS + SRAM_HOLD_PS - path["required"]
            if not -0.05 <= crpr <= late - early + 0.05:
                fail(f"{pin} at FF: required {path['required']} ps gives a pessimism removal of {crpr:.2f} ps, "
                     f"outside 0 .. {late - early:.2f}")
            path["crpr"] = crpr

    clock_rows, hold_rows, setup_rows, per_pin = [], [], [], []
    needs_all, unbuffered_all, union, buffered_all = [], [], set(), 0
    for sram in srams:
        early, late = fast["clock"][sram]
        holds = paths(fast, sram, "min")
        flops = {path["launch"]: path for path in holds.values() if not path["port"]}
        launch_early = [path["early"] for path in flops.values()]
        nominal = early - statistics.mean(launch_early)
        crpr = statistics.mean(path["crpr"] for path in holds.values())
        clock_rows.append([
            short(sram), f"{early:.1f} / {late:.1f}", len(flops), span(launch_early), f"{nominal:.1f}",
            f"{late - early:.1f}", span([path["crpr"] for path in holds.values()]),
            f"{nominal + late - early - crpr:.1f}",
            span([path["clock_to_output"] for path in holds.values() if not path["port"]]),
            span([path["distance"] for path in holds.values() if not path["port"]], 0)])

        # hold without the buffers, and the earlier SRAM clock it asks for
        needs, buffered = [], 0
        for pin, path in sorted(holds.items()):
            unbuffered = path["slack"] - path["buffer_delay"]
            need = max(0.0, -unbuffered)
            needs.append(need)
            unbuffered_all.append(unbuffered)
            buffered += path["buffers"] > 0
            data = "-" if path["port"] else f"{path['arrival'] - path['early'] - path['buffer_delay']:.2f}"
            per_pin.append([pin, f"{path['slack']:.2f}", path["buffers"], f"{path['buffer_delay']:.2f}",
                            f"{unbuffered:.2f}", data, path["launch"]])
        needs_all += needs
        buffered_all += buffered
        cone = fast["cone"][sram]
        union.update(cone)
        timed = len(holds)
        untimed = fast["inputs"][sram] - timed
        worst_other = {corner: min(path["slack"] for path in paths(sessions[corner], sram, "min").values())
                       for corner in ("TT", "SS")}
        shift_all = max(needs)
        shift_half = sorted(needs)[len(needs) // 2]
        hold_rows.append([
            short(sram), f"{timed}" + (f" (+{untimed} untimed)" if untimed else ""),
            f"{min(path['slack'] for path in holds.values()):.1f}",
            f"{worst_other['TT']:.1f} / {worst_other['SS']:.1f}", len(cone), buffered,
            f"{statistics.mean(path['buffer_delay'] for path in holds.values() if path['buffers']):.1f}"
            if buffered else "-",
            f"{min(path['slack'] - path['buffer_delay'] for path in holds.values()):.1f}",
            f"{shift_all:.1f}", f"{shift_half:.1f}"])

        # setup at SS and TT against the shift that clears every input
        ratio_input = slow["clock"][sram][0] / late
        ratio_read = slow["clock"][sram][1] / late
        input_setup = {corner: min(path["slack"] for path in paths(sessions[corner], sram, "max").values())
                       for corner in ("SS", "TT")}
        read_setup = {corner: sessions[corner]["read"][sram]["max"]["slack"] for corner in ("SS", "TT")}
        read_hold = fast["read"][sram]["min"]["slack"]
        slow_shift = shift_all * ratio_input
        setup_rows.append([
            short(sram), f"{shift_all:.1f}", f"{slow_shift:.1f}",
            f"{input_setup['SS']:.1f} -> {input_setup['SS'] - slow_shift:.1f}",
            f"{read_setup['SS']:.1f} -> {read_setup['SS'] + shift_all * ratio_read:.1f}",
            f"{input_setup['TT']:.1f} / {read_setup['TT']:.1f}",
            f"{read_hold:.1f} -> {read_hold - shift_all:.1f}"])

    # pins left short of hold at each shift
    shift_rows = []
    for shift in SHIFTS_PS:
        short_of_hold = sum(unbuffered + shift < 0 for unbuffered in unbuffered_all)
        short_of_margin = sum(unbuffered + shift < FLOW_HOLD_MARGIN_PS for unbuffered in unbuffered_all)
        shift_rows.append([shift, short_of_hold, short_of_margin])

    out = []
    out.append("SRAM clock and launching flops at FF\n"
               "------------------------------------\n")
    out.append("Times in ps, from the sign-off's own sessions at FF. Launch flops are the start points of "
               "each input's worst hold path, with their early clock arrival, as the hold check takes it. "
               "Nominal skew is the SRAM clock's early arrival less the flops' mean early arrival. The hold "
               "check takes the SRAM clock late, so the SRAM clock's early to late spread (the derates) comes "
               "on top, less the pessimism removal (CRPR) of the common clock path, which gives the net skew. "
               "Distance is from the flop to the SRAM pin, in um.\n")
    out.append(table(["SRAM", "clock early / late", "flops", "flop clock early", "nominal skew", "spread",
                      "CRPR", "net skew", "clock to Q", "distance"], clock_rows))
    out.append("\nHold at the SRAM inputs\n"
               "-----------------------\n")
    out.append(f"Worst hold slack per SRAM at FF, and at TT / SS. Buffers counts the hold buffers (hold*) in the "
               f"SRAM's input cone. The unbuffered slack takes their A to Y delay off each input's worst hold "
               f"path. Shift is how much earlier the SRAM clock would have to arrive at FF for every input, or "
               f"for half of them, to meet hold with no buffer. The flow repairs to a margin of "
               f"{FLOW_HOLD_MARGIN_PS:.0f} ps on top.\n")
    out.append(table(["SRAM", "inputs", "hold FF", "hold TT / SS", "buffers", "buffered inputs",
                      "buffer delay", "unbuffered worst", "shift all", "shift half"], hold_rows))
    out.append(f"\n{len(union)} distinct hold buffers stand in the nine input cones, of "
               f"{fast['buffers']} in the layout. {buffered_all} of {len(needs_all)} SRAM inputs have at least "
               f"one on their worst hold path.\n")
    out.append("\nSetup against an earlier SRAM clock\n"
               "-----------------------------------\n")
    out.append("The SRAM clock moved earlier by the shift that clears every input at FF. At SS the move is "
               "scaled by the SRAM clock's early arrival at SS over its late arrival at FF. Input setup is "
               "flop to SRAM pin, read setup is SRAM clock to the capturing flop, read hold at FF loses the "
               "shift one for one.\n")
    out.append(table(["SRAM", "shift FF", "shift SS", "input setup SS", "read setup SS", "input / read setup TT",
                      "read hold FF"], setup_rows))
    out.append("\nSRAM inputs still short of hold without buffers, by shift\n"
               "---------------------------------------------------------\n")
    out.append(f"Of {len(unbuffered_all)} SRAM inputs, by the unbuffered hold slack at FF plus the shift.\n")
    out.append(table(["shift (ps)", "short of 0 ps", f"short of {FLOW_HOLD_MARGIN_PS:.0f} ps"], shift_rows))
    print("\n".join(out))

    (work / "pins.tsv").write_text(
        "pin\tslack_ff\tbuffers\tbuffer_delay\tunbuffered_slack\tunbuffered_data_path\tlaunch\n" +
        "".join("\t".join(map(str, row)) + "\n" for row in per_pin))


if __name__ == "__main__":
    main()
