#!/usr/bin/env python3
r"""Traces the scan chains of a wrp netlist and writes their lengths and polarity for the shift testbench.

Fails on a broken chain, for example one flop's SE tied low in a copy of the placed netlist:
  sed '0,/\.SE(scan_en_tree_[0-9_]*)/s//.SE(1'"'"'b0)/' build/checks/scan/wrp_placed.v > /tmp/se_low.v
  make check-scan SCAN_NETLIST=/tmp/se_low.v SCAN_WORK=/tmp/scan_bad
  # FAIL chain 4: SE of \compare_flags[0]$_SDFF_PP0_ is not on scan_en
  # FAIL chain 4: length 2716, true, 187 of 256 bits wrong, first after edge 2716
"""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_CLOCKS = ["clk"] * 8 + ["pclk"]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(CK)?(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")


def net_name(text):
    if text is None:
        return None
    return re.sub(r"\s+", "", text.strip())


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split("endmodule")[0]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "assign"):
            if statement.startswith("assign"):
                sys.exit(f"FAIL netlist: assign statements are not traced ({statement[:60]})")
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        instances[name.strip()] = (master, {pin: net_name(net) for pin, net in PIN.findall(pins)})
    return instances


def build_loads(instances):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None and pin not in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                loads[net].append((name, pin))
    return loads


def drivers_of(instances):
    driver = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "QN", "GCLK"):
            if pins.get(pin):
                driver[pins[pin]] = (name, pin)
    return driver


def clock_port(net, instances, driver, seen=None):
    # through clock gates, buffers and inverters back to a port
    seen = seen or set()
    while net in driver and net not in seen:
        seen.add(net)
        name, pin = driver[net]
        master, pins = instances[name]
        if master.startswith("ICG"):
            net = pins["CLK"]
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins["A"]
        else:
            return None
    return net


def next_stages(net, instances, loads, inversions=0, depth=0):
    # every scan input or scan_out port behind net, through buffers and inverters
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inversions))
    if depth > 16:
        return found
    for name, pin in loads.get(net, []):
        master, pins = instances[name]
        if pin == "SI" and SCAN_FLOP.match(master):
            found.append(("flop", name, inversions))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and pins.get("Y"):
            flip = 1 if INVERTER.match(master) else 0
            found += next_stages(pins["Y"], instances, loads, inversions + flip, depth + 1)
    return found


def trace(instances):
    loads = build_loads(instances)
    driver = drivers_of(instances)
    errors = []
    chains = []
    chained = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = f"scan_in[{index}]"
        flops = []
        inverters = 0
        end = None
        while True:
            stages = next_stages(net, instances, loads)
            if len(stages) != 1:
                where = flops[-1] if flops else net
                errors.append(f"chain {index}: {len(stages)} next stages after {where}")
                break
            kind, name, inversions = stages[0]
            inverters += inversions
            if kind == "port":
                end = name
                break
            if name in chained:
                errors.append(f"chain {index}: {name} is reached twice")
                break
            chained.add(name)
            flops.append(name)
            net = instances[name][1].get("QN")
            if not net:
                errors.append(f"chain {index}: {name} has no QN net")
                break
        if end is not None and end != f"scan_out[{index}]":
            errors.append(f"chain {index}: ends at {end}")

        clocks = defaultdict(int)
        for name in flops:
            master, pins = instances[name]
            clocks[clock_port(pins.get("CLK"), instances, driver)] += 1
            if pins.get("SE") is None or clock_port(pins["SE"], instances, driver) != "scan_en":
                errors.append(f"chain {index}: SE of {name} is not on scan_en")
        if set(clocks) - {clock}:
            errors.append(f"chain {index}: clocks {dict(clocks)}, expected {clock}")

        inverting = sum(1 for name in flops if instances[name][1].get("QN"))
        chains.append({
            "index": index, "clock": clock, "length": len(flops),
            "inverting_flops": inverting, "inverters": inverters,
            "inverted": (inverting + inverters) % 2,
            "first": flops[0] if flops else "-", "last": flops[-1] if flops else "-",
        })

    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    unchained = sorted(scan_flops - chained)
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    plain = sorted(name for name, (master, _) in instances.items()
                   if SEQUENTIAL.match(master) and not SCAN_FLOP.match(master))
    return chains, errors, len(scan_flops), plain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True, help="chain table, one row a chain")
    parser.add_argument("--header", required=True, help="SystemVerilog include for the shift testbench")
    parser.add_argument("--sim-netlist", help="copy with every cell on the RVT models")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    chains, errors, scan_count, plain = trace(instances)

    with open(args.table, "w") as table:
        table.write(f"# {args.netlist}\n")
        table.write("chain clock length inverting_flops inverters inverted first last\n")
        for chain in chains:
            table.write("{index} {clock} {length} {inverting_flops} {inverters} {inverted} {first} {last}\n".format(**chain))
    with open(args.header, "w") as header:
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(c["length"]) for c in chains))
        header.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(c["inverted"]) for c in chains))

    # The kit has Verilog models of its RVT cells only. LVT and SLVT cells have
    # the same function, so the simulation copy names the RVT twin.
    if args.sim_netlist:
        with open(args.netlist) as source, open(args.sim_netlist, "w") as copy:
            for line in source:
                copy.write(VT_SUFFIX.sub("_ASAP7_75t_R", line))

    total = sum(chain["length"] for chain in chains)
    for chain in chains:
        print("chain {index} ({clock}): {length} flops, {inverting_flops} inverting, "
              "{inverters} inverters, {pol}".format(pol="inverted" if chain["inverted"] else "true", **chain))
    print(f"{total} of {scan_count} scan flops on chains, {len(plain)} other flops")
    for error in errors:
        print(f"FAIL {error}")
    if errors or not instances:
        sys.exit(1)


if __name__ == "__main__":
    main()
