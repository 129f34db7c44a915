#!/usr/bin/env python3
"""Resolution time of the synchronizers on sign-off layouts, and their MTBF.

  scripts/sync_resolution.py build/signoff-eco build/grade1200/signoff-full --work build/sync-report
  scripts/sync_resolution.py build/grade1200lp/signoff-full --work build/grade1200lp/sync-report \\
    --config signoff/wrp_1200_lp.toml --three-flop u_core_reset u_apb.u_request_sync
  scripts/sync_resolution.py build/grade1200lp/signoff-full --work build/grade1200lp/sync-loads --corners SS \
    --config signoff/wrp_1200_lp.toml --three-flop u_core_reset u_apb.u_request_sync --first-stage-loads

Each sign-off folder is timed at each corner in a session of its own, one
after the other, from the sign-off's Liberty files, layout, parasitics and
constraints. The MTBF rests on the assumed tau and T0 given as options,
since the kit's Liberty carries no metastability data. A third stage is
found by its connections, not by its name, so that a spare flop made into
one is found too. With --first-stage-loads the loads of each first stage
follow, with their cost in t_r, and the script exits 1 when one drives
anything but its own second stage. --first-stage-loads list gives the same
report without failing.
"""

import argparse
import math
import os
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
SCHEMES = ("synchroniser", "reset")
YEAR = 365.25 * 24 * 3600
THIRD_STAGE = "gen_third.stage3"

# Upper bound on the edges per second of each synchronized signal, as a
# fraction of a clock's frequency. A request or acknowledge edge waits for the
# opposite edge to pass a synchronizer and the other side, so two edges are
# at least three pclk cycles apart. rst_n and presetn stay low for at least
# 64 clk and 8 pclk cycles. A source that is the last stage of another
# synchronizer, such as the core reset state taken into pclk, changes no
# more often than that synchronizer's own source.
EDGE_RATES = {
    "u_apb.request": ("pclk", 1 / 3),
    "u_apb.acknowledge": ("pclk", 1 / 3),
    "rst_n": ("clk", 1 / 32),
    "presetn": ("pclk", 1 / 4),
}


def label(signoff):
    return "-".join(signoff.parts[-2:])


def run(signoff, mode, corner, work, threads, load_costs):
    stem = work / f"{mode}_{corner}"
    table = stem.with_suffix(".tsv")
    table.unlink(missing_ok=True)
    env = dict(os.environ, SYNC_SIGNOFF=str(signoff.resolve()), SYNC_MODE=mode, SYNC_CORNER=corner,
               SYNC_OUT=str(table.resolve()), SYNC_REPORT=str(stem.with_suffix(".rpt").resolve()),
               SYNC_THIRD_STAGE=THIRD_STAGE, SYNC_LOAD_COSTS="1" if load_costs else "0")
    script = Path(__file__).resolve().parent / "sync_resolution.tcl"
    with open(stem.with_suffix(".log"), "w") as log:
        status = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_splash", "-no_init", "-threads",
                                 str(threads), "-exit", str(script)], env=env, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    return status, table


def read(table, load_costs):
    rows = [line.split("\t") for line in table.read_text().splitlines()] if table.exists() else []
    if not rows or rows[-1] != ["done"]:
        return None
    clocks = {}
    syncs = {}
    thirds = {}
    searches = {}
    candidates = {}
    named = {}
    without = {}
    first_loads = {}
    costs = {}
    for row in rows:
        if row[0] == "clock":
            clocks[row[1]] = float(row[2])
        elif row[0] == "sync":
            first, second, capture, source, source_clock = row[1:6]
            launch, q, d, latency, setup, required, slack = map(float, row[6:13])
            syncs[first] = dict(second=second, capture=capture, source=source, source_clock=source_clock,
                                launch=launch, q=q, d=d, latency=latency, setup=setup, required=required,
                                slack=slack)
        elif row[0] == "third":
            first, second, third = row[1:4]
            launch, q, d, latency, setup, required, slack = map(float, row[4:11])
            thirds[first] = dict(launcher=second, third=third, launch=launch, q=q, d=d, latency=latency,
                                 setup=setup, required=required, slack=slack)
        elif row[0] == "third_search":
            first, second, reset, reached, sample = row[1:6]
            searches[first] = dict(second=second, reset=[cell for cell in reset.split(",") if cell],
                                   reached=int(reached), sample=[cell for cell in sample.split(",") if cell])
        elif row[0] == "third_candidate":
            candidates.setdefault(row[1], []).append(row[2])
        elif row[0] == "named_third":
            named[row[1]] = row[2]
        elif row[0] == "load_cost":
            costs[(row[1], row[2])] = (None if row[3] == "-" else float(row[3]), row[4])
        elif row[0] == "without":
            without[(row[1], row[2])] = float(row[3])
        elif row[0] == "first_stage":
            first, second, found, output, net = row[1:6]
            pin_cap, wire_cap, total_cap, clock, arrival = map(float, row[6:11])
            first_loads[first] = dict(second=second, found=found, output=output, net=net, pin_cap=pin_cap,
                                      wire_cap=wire_cap, total_cap=total_cap, clock_to_output=arrival - clock,
                                      loads=[])
        elif row[0] == "first_load":
            first_loads[row[1]]["loads"].append(dict(pin=row[2], master=row[3],
                                                     via=row[4].split(",") if len(row) > 4 and row[4] else []))
    for (first, pin), (cost, note) in costs.items():
        for load in first_loads[first]["loads"]:
            if load["pin"] == pin:
                load.update(cost=cost, note=note)
    for first, sync in syncs.items():
        if first not in searches or not derive(sync, first, clocks[sync["capture"]], without):
            return None
        if load_costs and any("cost" not in load for load in first_loads.get(first, {}).get("loads", [])
                              if load["pin"] != f"{sync['second']}/D"):
            return None
    for first, third in thirds.items():
        if first not in syncs or not derive(third, third["launcher"], clocks[syncs[first]["capture"]], without):
            return None
    return {"clocks": clocks, "syncs": syncs, "thirds": thirds, "searches": searches, "candidates": candidates,
            "named": named, "first_loads": first_loads}


# splits the slack of one stage-to-stage path, launched by the register
# launcher, into its parts
def derive(path, launcher, period, without):
    if ("uncertainty", launcher) not in without or ("uncertainty_and_derate", launcher) not in without:
        return False
    uncertainty = without[("uncertainty", launcher)] - path["slack"]
    reconvergence = path["required"] + uncertainty + path["setup"] - period - path["latency"]
    path.update(period=period, clock_to_output=path["q"] - path["launch"], path=path["d"] - path["q"],
                uncertainty=uncertainty, skew=path["latency"] + reconvergence - path["launch"],
                bare=without[("uncertainty_and_derate", launcher)])
    return True


def name(first):
    return first.split("$")[0].removesuffix(".stage1")


def register(cell):
    return cell.split("$")[0]


# The stage-to-stage paths of each synchronizer, first to second and, for the
# synchronizers named as three-flop, second to third. A named synchronizer
# without its third flop fails, and so does a third flop that is not named,
# a second stage that several flops could follow as the third, and a search
# that misses the flop that the RTL names as the third stage.
def stage_paths(data, three_flop):
    paths = {}
    problems = []
    for first, sync in data["syncs"].items():
        third = data["thirds"].get(first)
        search = data["searches"][first]
        candidates = data["candidates"].get(first, [])
        named = data["named"].get(first)
        if len(candidates) > 1:
            problems.append(f"{name(first)} has {len(candidates)} flops that could be its third: "
                            f"{', '.join(candidates)}")
        elif named is not None and (third is None or third["third"] != named):
            problems.append(f"{name(first)} has the third flop {named} by name, but the search finds "
                            f"{third['third'] if third else 'none'}")
        elif name(first) in three_flop and third is None:
            sample = f" (such as {', '.join(search['sample'])})" if search["sample"] else ""
            problems.append(f"{name(first)} has no third flop: of the {search['reached']} registers on "
                            f"{sync['capture']} whose D {search['second']} reaches, none takes its D from it and the "
                            f"reset ({', '.join(search['reset']) or 'none'}) alone{sample}")
        elif third is not None and name(first) not in three_flop:
            problems.append(f"{name(first)} has a third flop, {third['third']}, but is not named as three-flop")
        paths[first] = [sync] if third is None else [sync, third]
    missing = set(three_flop) - {name(first) for first in data["syncs"]}
    if missing:
        problems.append(f"no synchronizer {', '.join(sorted(missing))} found")
    return paths, problems


# edge rate of a crossing source, directly or through the synchronizer whose
# last stage it is
def edge_rate(source, data):
    outputs = {}
    for first, sync in data["syncs"].items():
        third = data["thirds"].get(first)
        outputs[register(third["third"] if third else sync["second"])] = sync["source"]
    seen = set()
    while source not in EDGE_RATES and source in outputs and source not in seen:
        seen.add(source)
        source = outputs[source]
    return EDGE_RATES.get(source)


# A first stage may drive its own second stage's D, through buffers,
# inverters or the second stage's reset logic, and its SI as the scan path,
# through buffers and inverters only. Every other load fails.
def first_stage_problems(first, stage):
    second = stage["second"]
    if second == "-":
        return [f"no second stage {name(first)}.stage2 found"]
    problems = []
    if stage["found"] not in ("-", second):
        problems.append(f"the timing search takes {stage['found']} as its second stage")
    data_pin = f"{second}/D"
    for load in stage["loads"]:
        logic = any(step.endswith(":logic") for step in load["via"])
        if load["pin"] == data_pin or (load["pin"] == f"{second}/SI" and not logic):
            continue
        through = f" through {len(load['via'])} cells" if load["via"] else ""
        problems.append(f"drives {load['pin']} ({load['master']}){through}")
    if not any(load["pin"] == data_pin for load in stage["loads"]):
        problems.append(f"does not reach {data_pin}")
    return problems


def first_stage_report(signoffs, corners, found, check):
    print("\nLoads of the first stages: each pin that the first stage's output reaches through buffers and")
    print("inverters (and through the second stage's reset logic), the capacitance of its output net in fF")
    print("and its clock to output in ps. A first stage may drive only its second stage's D and, as the scan")
    print("path, that stage's SI. The cost of a load is the t_r, in ps, that the first stage gains when the")
    print("load and the wire that leads to it alone are taken off its net in the parasitics.")
    failed = {}
    notes = []
    for signoff in signoffs:
        for corner in corners:
            stages = found[(signoff, corner)]["first_loads"]
            rows = []
            for first in sorted(stages):
                stage = stages[first]
                failed.setdefault((signoff, first), [])
                for problem in first_stage_problems(first, stage):
                    if problem not in failed[(signoff, first)]:
                        failed[(signoff, first)].append(problem)
                for index, load in enumerate(stage["loads"] or [dict(pin="none", master="", via=[])]):
                    cells = ([name(first), stage["net"], f"{stage['pin_cap']:.2f}", f"{stage['wire_cap']:.2f}",
                              f"{stage['total_cap']:.2f}", f"{stage['clock_to_output']:.1f}"] if index == 0
                             else ["", "", "", "", "", ""])
                    through = ", ".join(step.removesuffix(":logic") for step in load["via"]) or "-"
                    cost = "" if "note" not in load else "shared" if load["cost"] is None else f"{load['cost']:.1f}"
                    if cost == "shared":
                        notes.append(f"{load['pin']} on {signoff} at {corner} has no cost of its own: {load['note']}")
                    rows.append(cells + [load["pin"], load["master"], through, cost])
            print(f"\n{signoff}, {corner}:\n")
            if not rows:
                print("no first stage found")
                failed[(signoff, "")] = ["no first stage found"]
                continue
            print(table(["synchronizer", "output net", "pin cap", "wire cap", "net cap", "clock to output", "load",
                         "cell", "through", "cost"], rows))
    print()
    for note in notes:
        print(note)
    if notes:
        print()
    for (signoff, first), problems in failed.items():
        if not check:
            print(f"LIST first stage loads: {name(first) or '-'} on {signoff}: "
                  f"{'; '.join(problems) or 'its second stage only'}")
        elif problems:
            print(f"FAIL first stage drives its second stage only: {name(first) or '-'} on {signoff}: "
                  f"{'; '.join(problems)}")
        else:
            print(f"PASS first stage drives its second stage only: {name(first)} on {signoff}")
    return check and any(failed.values())


def declared_sources(config):
    found = set()
    for crossing in tomllib.loads(config.read_text()).get("crossing", []):
        if crossing.get("scheme") in SCHEMES:
            found.update(crossing["from"])
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


# MTBF = exp(t_r / tau) / (T0 f_clk f_data), in years, as a base-10 logarithm
# so that the pclk synchronizers do not overflow. t_r is the setup slack of
# the stage1 to stage2 path as the sign-off times it, that is
# period - (clock to output + path + setup) + skew - uncertainty. A
# three-flop synchronizer resolves over two such paths, so its t_r is
# t_r1 + t_r2, with t_r2 the slack of the stage2 to stage3 path.
def log_mtbf(resolution, tau, t0, f_clock, f_data):
    return resolution / tau / math.log(10) - math.log10(t0 * 1e-12 * f_clock * f_data * YEAR)


def years(log_value):
    exponent = math.floor(log_value)
    return f"{10 ** (log_value - exponent):.1f}e{exponent}"


# largest tau for which the failure rates of the synchronizers add up to at
# most one in the target
def tau_limit(entries, t0, target):
    def fails(tau):
        return sum(10 ** -log_mtbf(resolution, tau, t0, f_clock, f_data) for resolution, f_clock, f_data in entries)
    low, high = 0.1, 1000.0
    for _ in range(100):
        middle = (low + high) / 2
        low, high = (middle, high) if fails(middle) <= 1 / target else (low, middle)
    return low


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("signoff", type=Path, nargs="+")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--config", type=Path, default=Path("signoff/wrp.toml"),
                        help="sign-off configuration whose crossing tables name the synchronized signals")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tau", type=float, nargs="+", default=[10, 15, 20], help="assumed tau, ps")
    parser.add_argument("--t0", type=float, default=100, help="assumed T0, ps")
    parser.add_argument("--target", type=float, default=1e9, help="MTBF of one block, years")
    parser.add_argument("--three-flop", nargs="+", default=[], metavar="SYNCHRONIZER",
                        help="synchronizers with a third flop, which every layout must have")
    parser.add_argument("--first-stage-loads", nargs="?", const="check", choices=["check", "list"],
                        help="report the loads of every first stage and their cost in t_r, and with check (the "
                             "default) exit 1 where one drives more than its second stage")
    args = parser.parse_args()

    found = {}
    for signoff in args.signoff:
        work = args.work / label(signoff)
        work.mkdir(parents=True, exist_ok=True)
        for corner in args.corners:
            status, path = run(signoff, args.mode, corner, work, args.threads, args.first_stage_loads is not None)
            data = read(path, args.first_stage_loads is not None)
            if status != 0 or data is None or not data["syncs"]:
                print(f"sync_resolution: the {corner} session of {signoff} failed (exit {status}), see "
                      f"{path.with_suffix('.log')}", file=sys.stderr)
                return 1
            found[(signoff, corner)] = data

    # every run must find the same synchronizers, those of the crossing tables,
    # and every corner of a layout the same third flops
    stages = {key: sorted(data["syncs"]) for key, data in found.items()}
    first_key = next(iter(stages))
    for key, names in stages.items():
        if names != stages[first_key]:
            print(f"sync_resolution: {key[0]} {key[1]} finds {names}, {first_key[0]} {first_key[1]} finds "
                  f"{stages[first_key]}", file=sys.stderr)
            return 1
    for (signoff, corner), data in found.items():
        thirds = {first: third["third"] for first, third in data["thirds"].items()}
        reference = {first: third["third"] for first, third in found[(signoff, args.corners[0])]["thirds"].items()}
        if thirds != reference:
            print(f"sync_resolution: {signoff} finds the third flops {thirds} at {corner} and {reference} at "
                  f"{args.corners[0]}", file=sys.stderr)
            return 1
    sources = {sync["source"] for sync in found[first_key]["syncs"].values()}
    declared = declared_sources(args.config)
    if sources != declared:
        print(f"sync_resolution: {args.config} names {sorted(declared - sources) or 'nothing'} without a "
              f"synchronizer found, and synchronizers from {sorted(sources - declared) or 'nothing'} that it "
              f"does not name", file=sys.stderr)
        return 1
    paths = {}
    for key, data in found.items():
        paths[key], problems = stage_paths(data, args.three_flop)
        for problem in problems:
            print(f"sync_resolution: {key[0]} {key[1]}: {problem}", file=sys.stderr)
        if problems:
            return 1
    for key, data in found.items():
        unbounded = sorted(sync["source"] for sync in data["syncs"].values()
                           if edge_rate(sync["source"], data) is None)
        if unbounded:
            print(f"sync_resolution: {key[0]} {key[1]}: no edge rate for {unbounded}", file=sys.stderr)
            return 1

    def resolved_time(key, first):
        return sum(path["slack"] for path in paths[key][first])

    firsts = stages[first_key]
    print("Synchronizer resolution time, ps: t_r = period - (clock to output + path + setup) + skew - uncertainty,")
    print("with the sign-off's 5% derates. Skew is the capture latency less the launch latency, with the")
    print("reconvergence credit. The last column leaves out the uncertainty and the derates.")
    if args.three_flop:
        print("A three-flop synchronizer has a second row for its stage2 to stage3 path, and its t_r in the")
        print("later tables is the sum of both rows, t_r1 + t_r2. Its third flop is the register whose D comes")
        print("from stage2 and the reset alone:\n")
        rows = []
        for signoff in args.signoff:
            thirds = found[(signoff, args.corners[0])]["thirds"]
            rows += [[label(signoff), name(first), register(thirds[first]["third"])] for first in firsts
                     if first in thirds]
        print(table(["layout", "synchronizer", "third flop"], rows))
    for signoff in args.signoff:
        for corner in args.corners:
            data = found[(signoff, corner)]
            print(f"\n{signoff}, {args.mode}, {corner}:\n")
            rows = []
            for first in firsts:
                sync = data["syncs"][first]
                for index, path in enumerate(paths[(signoff, corner)][first]):
                    title = name(first) if index == 0 else f"{name(first)}, third flop"
                    source = sync["source"] if index == 0 else sync["second"].split("$")[0]
                    rows.append([title, source, sync["capture"], f"{path['period']:.1f}",
                                 f"{path['clock_to_output']:.1f}", f"{path['path']:.1f}", f"{path['setup']:.1f}",
                                 f"{path['skew']:+.1f}", f"{path['uncertainty']:.1f}", f"{path['slack']:.1f}",
                                 f"{path['bare']:.1f}"])
            print(table(["synchronizer", "from", "clock", "period", "clock to output", "path", "setup", "skew",
                         "uncertainty", "t_r", "t_r bare"], rows))

    print("\nt_r by layout and corner, ps:\n")
    header = ["synchronizer", "clock"] + [f"{label(s)} {c}" for s in args.signoff for c in args.corners]
    rows = [[name(first), found[first_key]["syncs"][first]["capture"]]
            + [f"{resolved_time((s, c), first):.1f}" for s in args.signoff for c in args.corners]
            for first in firsts]
    print(table(header, rows))

    corner = "SS" if "SS" in args.corners else args.corners[0]
    print(f"\nMTBF at {corner} in years, for T0 = {args.t0:g} ps and the assumed tau, and the largest tau that "
          f"keeps one block above {args.target:g} years:")
    for signoff in args.signoff:
        data = found[(signoff, corner)]
        rows = []
        entries = []
        for first in firsts:
            sync = data["syncs"][first]
            f_clock = 1e12 / data["clocks"][sync["capture"]]
            rate_clock, fraction = edge_rate(sync["source"], data)
            f_data = fraction * 1e12 / data["clocks"][rate_clock]
            resolved = resolved_time((signoff, corner), first)
            entries.append((resolved, f_clock, f_data))
            rows.append([name(first), f"{f_clock / 1e6:.1f}", f"{f_data / 1e6:.2f}", f"{resolved:.1f}"]
                        + [years(log_mtbf(resolved, tau, args.t0, f_clock, f_data)) for tau in args.tau]
                        + [f"{tau_limit([entries[-1]], args.t0, args.target):.1f}"])
        block = [years(-math.log10(sum(10 ** -log_mtbf(resolution, tau, args.t0, f_clock, f_data)
                                       for resolution, f_clock, f_data in entries))) for tau in args.tau]
        rows.append(["block", "", "", ""] + block + [f"{tau_limit(entries, args.t0, args.target):.1f}"])
        print(f"\n{signoff}:\n")
        print(table(["synchronizer", "f_clk MHz", "f_data MHz", "t_r ps"] + [f"tau {t:g} ps" for t in args.tau]
                    + ["tau limit ps"], rows))
    if args.first_stage_loads is None:
        return 0
    if first_stage_report(args.signoff, args.corners, found, args.first_stage_loads == "check"):
        print("sync_resolution: a first stage drives more than its second stage, see the FAIL lines",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
