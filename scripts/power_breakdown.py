#!/usr/bin/env python3
"""Power of one sign-off run by part of the design, from its per-instance power report."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE = 0.001


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def read_stated(path):
    """Stated power in mW of each macro, from a configuration and the file it includes."""
    with open(need(path), "rb") as handle:
        config = tomllib.load(handle)
    stated = {}
    if "include" in config:
        stated.update(read_stated(os.path.join(ROOT, config["include"])))
    stated.update(config.get("power", {}).get("macro_mw", {}))
    return stated


def read_instances(path):
    instances = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(v) * 1e3 for v in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            instances.append((fields[0], fields[1], *values))
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_clock_energy(paths):
    """Energy in pJ of a rising and a falling edge at the clock pin of each macro view."""
    energy = {}
    for path in paths:
        text = open(need(path)).read()
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        pin = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
        if not cell or not pin:
            fail(f"{path}: no cell or clock pin")
        values = {}
        for edge in ("rise_power", "fall_power"):
            match = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", pin.group(1), re.S)
            if not match:
                fail(f"{path}: no {edge} at the clock pin")
            table = [float(v) for v in match.group(1).split(",")]
            if max(table) != min(table):
                fail(f"{path}: {edge} at the clock pin depends on slew")
            values[edge] = table[0]
        units = re.search(r'voltage_unit\s*:\s*"1V"', text) and re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
        if not units:
            fail(f"{path}: units other than 1 V and 1 pF")
        energy[cell.group(1)] = values
    return energy


def read_clock_rates(path, pins):
    """Toggle rate (per second) of each pin in pins, from the workload's annotation."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match and match.group(1) in pins:
                rates[match.group(1)] = float(match.group(2))
    missing = sorted(set(pins) - set(rates))
    if missing:
        fail(f"{path}: no activity for {', '.join(missing)}")
    return rates


# Classes
# Names come from the layout flow: the tree builder's clkbuf_ and clkinv_
# cells, the SRAM clock buffers of the clock tree script, hold buffers from
# hold repair (holdN), buffers and remapped gates from setup and design repair
# (rebufferN, load_slewN, remapN, splitN, cloneN), port buffers (inputN,
# outputN), the scan enable tree and the spare cells. Clock gates, registers,
# fill, tap and decap cells are known by their master.
REPAIR = re.compile(r"^(rebuffer|load_slew|remap|split|clone|wire|max_length|max_cap)\d+$")


def classify(name, cell, sram_scopes):
    scope = name.rsplit(".", 1)[0] + "." if "." in name else ""
    if re.match(r"^(FILLER|DECAP|TAPCELL)", cell) or re.match(r"^(PHY_EDGE|TAP_)", name):
        return "fill, tap and decap", None
    if name.startswith("spare_"):
        return "spare cells", None
    if name.startswith("sram_clock_buffer_") or re.match(r"^clk(buf|inv)_.*sram_clock", name):
        return "SRAM clock", "SRAM clock buffers"
    if cell.startswith("ICG") and any(scope.startswith(s) for s in sram_scopes):
        return "SRAM clock", "SRAM clock gates"
    if re.match(r"^clk(buf|inv|load)_", name):
        if name.endswith("_pclk"):
            return "clock tree", "pclk tree buffers"
        if name.endswith("_clk"):
            return "clock tree", "clk tree buffers"
        return "clock tree", "buffers below clock gates"
    if cell.startswith("ICG"):
        return "clock tree", "clock gates"
    if re.match(r"^hold\d+$", name):
        return "hold buffers", None
    if REPAIR.match(name):
        return "timing repair cells", None
    if re.match(r"^(input|output)\d+$", name):
        return "port buffers", None
    if name.startswith("scan_en_buffer"):
        return "scan enable tree", None
    unit = name.split(".", 1)[0] if name.startswith("u_") and "." in name else "top level"
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers", unit
    return "logic", unit


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of a sign-off run")
    parser.add_argument("--out", help="file for the tables, written only when the parts add up")
    parser.add_argument("--config", help="sign-off configuration with the SRAMs' stated power, "
                        "directly or through its include (default: signoff/LEVEL.toml of the run's level)")
    args = parser.parse_args()

    folder = args.folder
    if not os.path.isdir(folder):
        fail(f"missing folder {folder}")
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    try:
        level = report["name"]
        power_mw = float(report["checks"]["power"]["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        fail(f"{folder}/report.json: no power figure")
    config_path = args.config or os.path.join(ROOT, "signoff", f"{level}.toml")
    stated = read_stated(config_path)

    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    views = sorted(os.path.join(folder, "power", n) for n in os.listdir(os.path.join(folder, "power"))
                   if re.fullmatch(r"macro\d+\.lib", n))
    if not views:
        fail(f"{folder}/power: no macro views")
    energy = read_clock_energy(views)
    macros = [i for i in instances if i[1] in energy]
    if not macros:
        fail("no instance of a macro view")
    unstated = sorted({m[1] for m in macros} - set(stated))
    if unstated:
        fail(f"{config_path}: no stated power for {', '.join(unstated)}")
    rates = read_clock_rates(os.path.join(folder, "activity", "activity.tcl"), [m[0] + ".clk" for m in macros])
    sram_scopes = [m[0].rsplit(".", 1)[0] + "." for m in macros]

    # SRAMs
    sram_rows = []
    sram_sum = defaultdict(float)
    for name, cell, internal, switching, leakage, total in macros:
        view = energy[cell]
        clock = (view["rise_power"] + view["fall_power"]) / 2 * 1e-12 * rates[name + ".clk"] * 1e3
        other = internal - clock + switching
        if other < -1e-6:
            fail(f"{name}: clock pin power {clock:.4f} mW exceeds the internal power {internal:.4f} mW")
        parts = [clock, other, leakage, stated[cell], total + stated[cell]]
        for key, value in zip(("clock", "other", "leakage", "stated", "total"), parts):
            sram_sum[key] += value
        sram_rows.append([name.rsplit(".", 1)[0], cell] + [mw(v) for v in parts])
    sram_rows.append(["all nine" if len(macros) == 9 else f"all {len(macros)}", ""] +
                     [mw(sram_sum[k]) for k in ("clock", "other", "leakage", "stated", "total")])

    # everything else
    parts = defaultdict(lambda: [0, 0.0])
    subparts = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0.0, 0.0, 0])
    leakage = defaultdict(lambda: [0, 0.0])
    macro_names = {m[0] for m in macros}
    for name, cell, internal, switching, leak, total in instances:
        vt = threshold(cell)
        if name in macro_names:
            leakage["SRAM"][0] += 1
            leakage["SRAM"][1] += leak
            continue
        if vt is None:
            fail(f"{name}: no threshold voltage in the master {cell}")
        leakage[vt][0] += 1
        leakage[vt][1] += leak
        part, detail = classify(name, cell, sram_scopes)
        parts[part][0] += 1
        parts[part][1] += total
        if part in ("clock tree", "SRAM clock"):
            subparts[detail][0] += 1
            subparts[detail][1] += total
        elif part in ("registers", "logic"):
            units[detail][0 if part == "registers" else 1] += total
            units[detail][2] += 1

    order = ["SRAM clock", "clock tree", "registers", "logic", "hold buffers", "timing repair cells",
             "port buffers", "scan enable tree", "spare cells", "fill, tap and decap"]
    unknown = set(parts) - set(order)
    if unknown:
        fail(f"unordered parts {unknown}")
    total_rows = [["SRAMs, view", str(len(macros)), mw(sram_sum["total"] - sram_sum["stated"])],
                  ["SRAMs, stated", "", mw(sram_sum["stated"])]]
    parts_sum = sram_sum["total"]
    for part in order:
        count, value = parts.get(part, [0, 0.0])
        total_rows.append([part, str(count), mw(value)])
        parts_sum += value
    difference = parts_sum - power_mw
    total_rows.append(["sum of parts", "", mw(parts_sum)])
    total_rows.append(["sign-off power_mw", "", mw(power_mw)])
    total_rows.append(["difference", "", f"{difference:+.6f}"])

    text = []
    text.append(f"Power of {level} by part, from {os.path.abspath(folder)}")
    text.append("")
    text.append(table(["part", "cells", "mW"], total_rows))
    text.append("")
    text.append("SRAMs, mW")
    text.append("")
    text.append(table(["SRAM", "view", "clock pin", "other pins", "leakage", "stated", "total"], sram_rows))
    text.append("")
    text.append("Clock tree and SRAM clock, mW")
    text.append("")
    text.append(table(["group", "cells", "mW"],
                [[k, str(v[0]), mw(v[1])] for k, v in sorted(subparts.items(), key=lambda kv: -kv[1][1])]))
    text.append("")
    text.append("Registers and logic by unit, mW")
    text.append("")
    unit_rows = [[u, str(v[2]), mw(v[0]), mw(v[1]), mw(v[0] + v[1])]
                 for u, v in sorted(units.items(), key=lambda kv: -(kv[1][0] + kv[1][1]))]
    unit_rows.append(["all units", str(sum(v[2] for v in units.values())), mw(parts["registers"][1]),
                      mw(parts["logic"][1]), mw(parts["registers"][1] + parts["logic"][1])])
    text.append(table(["unit", "cells", "registers", "logic", "total"], unit_rows))
    text.append("")
    text.append("Leakage by threshold voltage")
    text.append("")
    leak_total = sum(v[1] for v in leakage.values())
    text.append(table(["threshold", "cells", "mW", "share"],
                [[vt, str(leakage[vt][0]), mw(leakage[vt][1]), f"{100 * leakage[vt][1] / leak_total:.1f}%"]
                 for vt in ("R", "L", "SL", "SRAM") if vt in leakage]))

    output = "\n".join(text) + "\n"
    print(output, end="")
    if abs(difference) > TOLERANCE * power_mw:
        fail(f"the parts add up to {parts_sum:.4f} mW against {power_mw:.4f} mW")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)


if __name__ == "__main__":
    main()
