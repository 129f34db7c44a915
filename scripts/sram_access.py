#!/usr/bin/env python3
"""SRAM reads and writes per clock on the reference workload, measured on the RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = "0.8333"
SRAMS = [f"u_inset_read.u_bank_{b}" for b in range(4)] + \
        [f"u_periph_read.u_bank_{b}" for b in range(4)] + ["u_vertex_ram"]

# The bench keeps at most 262,144 expected pixels, so the longest cut of the
# reference frame that it can check is 136 lines. The inset of the
# reference frame covers lines 8 to 391. A second cut moves the gaze to line
# 800, which leaves the periphery as it is and the first 136 lines without
# inset, for the lines of the frame below the inset.
FRAME_LINES = 136
FRAME_GAZE = {f"reference{FRAME_LINES}": 200, f"periphery{FRAME_LINES}": 800}
LONG = ["+test=workload", "+timeout_cycles=2000000"]
RUNS = [
    ("workload", ["+test=workload", "+case=reference"]),
    ("reference80", ["+test=reference80", "+case=reference", "+seed=17", "+latency=80"]),
] + [(name, LONG + [f"+case={name}"]) for name in FRAME_GAZE]


def fail(message):
    print(f"sram_access: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    return path


def rtl_files(source):
    rtl = os.path.join(source, "rtl")
    names = ["wrp_pkg.sv"] + sorted(n for n in os.listdir(need(rtl)) if n.endswith(".sv") and n != "wrp_pkg.sv")
    return [os.path.join(rtl, n) for n in names]


def bench_files(bench):
    names = ["wrp_tb_pkg.sv", "wrp_tb_apb_master.sv", "wrp_tb_axi_memory.sv", "wrp_tb_consumer.sv", "wrp_tb.sv"]
    return [need(os.path.join(bench, n)) for n in names]


def build(source, bench, out):
    obj = os.path.join(out, "obj")
    models = [need(os.path.join(ROOT, "macros", n)) for n in ("fakeram_256x128.v", "fakeram_256x64.v")]
    models.append(need(os.path.join(ROOT, "tests", "unit", "ICGx1_ASAP7_75t_R.sv")))
    bind = need(os.path.join(ROOT, "tests", "power", "wrp_sram_access.sv"))
    # same options as the sign-off's bench build, plus the counters
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", "wrp_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000", "--build", "-j", "4",
               f"-I{bench}", f"-I{os.path.join(source, 'rtl')}", f"-I{ROOT}"]
    command += models + rtl_files(source) + bench_files(bench) + [bind]
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"bench build failed, see {out}/build.log")
    return need(os.path.join(obj, "bench"))


def frame_case(cases, name, gaze_y):
    """The reference frame cut at FRAME_LINES lines."""
    sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
    import generate
    model = generate.model

    generate.HERE = cases
    mesh_space = generate.MeshSpace()
    height = 1080
    rows = ((height - 1) >> 5) + 2
    bases = [generate.slot_base(m) for m in range(4)]
    for m, base in enumerate(bases):
        mesh_space.put(base, rows, generate.reference_vertex(m))
    frame = generate.registers(60, height, (960, gaze_y), (96, 160), generate.REFERENCE_SHIFT, bases,
                               (0x2000_0000, 64), (0x4000_0000, 128), generate.reference_table())
    clamps = generate.write_case(name, [frame], mesh_space, pixel_limit=FRAME_LINES * 1920, window=(15_360, 31_743))
    if clamps != [0]:
        fail("the reference frame's mesh was clamped")

    # lines of the whole frame that hold the inset
    register_file = model.RegisterFile()
    for address, value in frame.items():
        register_file.write(address, value)
    params = register_file.params()
    origin_x, origin_y = model.inset_origin(params.gaze_x, params.gaze_y)
    inset_lines = {y for y in range(params.height)
                   if any(model.inside_inset(x, y, origin_x, origin_y) for x in range(params.width))}
    return params.width, params.height, inset_lines


def run(binary, name, plusargs, out, cases):
    log_path = os.path.join(out, f"{name}.log")
    command = [binary, "+verilator+seed+1"] + plusargs + [f"+cases={cases}", f"+period_ns={PERIOD_NS}"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"{name} did not finish in 30 minutes")
    text = open(log_path).read()
    if result.returncode != 0 or "BENCH PASS" not in text:
        fail(f"{name} did not pass, see {log_path}")
    return parse(text, name)


def parse(text, name):
    totals = {}
    lines = {}
    cycles = None
    for line in text.splitlines():
        if not line.startswith("ACCESS "):
            continue
        match = re.fullmatch(r"ACCESS cycles (\d+) lines (\d+)", line)
        if match:
            cycles = int(match.group(1))
            continue
        match = re.fullmatch(r"ACCESS sram (\S+) edges (\d+) reads (\d+) writes (\d+) repeats (\d+)", line)
        if match:
            totals[match.group(1)] = [int(v) for v in match.groups()[1:]]
            continue
        match = re.fullmatch(r"ACCESS line (\d+) cycles (\d+) sram (\S+) edges (\d+) reads (\d+) writes (\d+) "
                             r"repeats (\d+)", line)
        if match:
            index, line_cycles = int(match.group(1)), int(match.group(2))
            entry = lines.setdefault(index, {"cycles": line_cycles})
            entry[match.group(3)] = [int(v) for v in match.groups()[3:]]
            continue
        fail(f"{name}: unparsed line: {line}")
    if cycles is None or sorted(totals) != sorted(SRAMS):
        fail(f"{name}: the counters printed no totals")
    return {"cycles": cycles, "totals": totals, "lines": lines}


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    out.append(rule)
    return "\n".join(out)


def rate_rows(cycles, counts):
    rows = []
    for sram in SRAMS:
        edges, reads, writes, repeats = counts[sram]
        rows.append([sram, f"{edges / cycles:.3f}", f"{reads / cycles:.3f}", f"{writes / cycles:.3f}",
                     f"{(reads + writes) / cycles:.3f}", f"{1 - (reads + writes) / cycles:.3f}",
                     f"{repeats / cycles:.3f}"])
    return rows


RATE_HEADER = ["SRAM", "edges", "reads", "writes", "accesses", "idle", "repeats"]


def whole_frame(inside, outside, height, inset_lines):
    """Extrapolates the two cuts to the whole frame by line class.

    Bin 0 holds the cycles before the first pixel and bin y + 1 line y. The
    cut with the inset counts as it is, and each later line takes the mean of
    lines 8 to 135 of the cut of its class, eight whole periods of the
    periphery's tile rows."""
    sample = range(8, FRAME_LINES)
    for result, want in ((inside, True), (outside, False)):
        if any((y in result["inset_lines"]) != want for y in sample):
            fail("a cut of the frame mixes line classes")
        if any(y + 1 not in result["lines"] for y in sample):
            fail("a cut of the frame lacks lines")
    rest = {True: sum(1 for y in range(FRAME_LINES, height) if y in inset_lines)}
    rest[False] = height - FRAME_LINES - rest[True]

    def total(value):
        amount = sum(value(entry) for entry in inside["lines"].values())
        for result, want in ((inside, True), (outside, False)):
            amount += rest[want] * sum(value(result["lines"][y + 1]) for y in sample) / len(sample)
        return amount

    cycles = total(lambda entry: entry["cycles"])
    counts = {sram: [total(lambda entry, k=k: entry[sram][k]) for k in range(4)] for sram in SRAMS}
    return cycles, counts, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", default=os.path.join(ROOT, "build", "grade1200", "src"),
                        help="patched RTL copy to simulate")
    parser.add_argument("--bench", default=os.path.join(ROOT, "build", "eco", "src", "tb"),
                        help="the locked testbench")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sram-access"),
                        help="folder for the build, the cases and the logs")
    parser.add_argument("--report", help="file for the tables")
    args = parser.parse_args()

    source = os.path.abspath(args.src)
    need(os.path.join(source, "rtl", "wrp.sv"))
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    cases = os.path.join(out, "cases")
    os.makedirs(cases, exist_ok=True)
    shutil.copytree(need(os.path.join(ROOT, "tests", "cases", "reference")), os.path.join(cases, "reference"),
                    dirs_exist_ok=True)
    frames = {name: frame_case(cases, name, gaze_y) for name, gaze_y in FRAME_GAZE.items()}

    binary = build(source, os.path.abspath(args.bench), out)
    results = {}
    for name, plusargs in RUNS:
        results[name] = run(binary, name, plusargs, out, cases)
        if name in frames:
            results[name]["inset_lines"] = frames[name][2]

    text = []
    text.append(f"SRAM accesses per clock of the RTL in {os.path.relpath(source, ROOT)}")
    text.append("")
    for name, _ in RUNS:
        result = results[name]
        text.append(f"{name}: {result['cycles']} cycles")
        text.append("")
        text.append(table(RATE_HEADER, rate_rows(result["cycles"], result["totals"])))
        text.append("")

    inside, outside = (results[name] for name in FRAME_GAZE)
    width, height, inset_lines = frames[f"reference{FRAME_LINES}"]
    cycles, counts, rest = whole_frame(inside, outside, height, inset_lines)
    text.append(f"whole reference frame of {width} x {height}, estimated: {cycles:.0f} cycles. The first "
                f"{FRAME_LINES} lines are measured, and the {rest[True]} later lines inside the inset and the "
                f"{rest[False]} below it take the mean of lines 8 to {FRAME_LINES - 1} of their class.")
    text.append("")
    text.append(table(RATE_HEADER, rate_rows(cycles, counts)))

    output = "\n".join(text) + "\n"
    print(output, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(output)


if __name__ == "__main__":
    main()
