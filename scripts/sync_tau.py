#!/usr/bin/env python3
"""Metastability tau and T0 of the synchronizer flop, and the MTBF that follows from them.

  scripts/sync_tau.py --work build/sync-tau [--layouts build/signoff-eco build/grade1200/signoff-full]
"""

import argparse
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PDK = Path(os.environ.get("ASAP7_PDK", "/opt/pdk/asap7"))

# process, supply and temperature of the Liberty files' operating conditions
CORNERS = {
    "SS": ("SS", 0.63, 100.0),
    "TT": ("TT", 0.70, 25.0),
    "FF": ("FF", 0.77, 0.0),
}

PS = 1e-12
FS = 1e-15


class Failure(Exception):
    pass


def read_cell(netlist, cell):
    """Flat copy of the cell: the extracted resistors are shorted and the
    capacitors summed between the merged nodes."""
    if not netlist.is_file():
        raise Failure(f"netlist {netlist} not found")
    lines = []
    for raw in netlist.read_text().splitlines():
        text = raw.split(" $")[0].rstrip()
        if raw.startswith("+"):
            rest = text[1:].strip()
            if lines and rest:
                lines[-1] += " " + rest
            continue
        lines.append(text)

    subcircuits = {}
    current = None
    for text in lines:
        lower = text.lower()
        if lower.startswith(".subckt"):
            fields = text.split()
            current = fields[1]
            subcircuits[current] = (fields[2:], [])
        elif lower.startswith(".ends"):
            current = None
        elif current and text and not text.startswith("*"):
            subcircuits[current][1].append(text.split())
    if cell not in subcircuits:
        raise Failure(f"no subcircuit {cell} in {netlist}")
    ports, body = subcircuits[cell]
    port_names = [port.lower() for port in ports]

    parent = {}

    def find(node):
        while parent.get(node, node) != node:
            node = parent[node]
        return node

    def join(first, second):
        first, second = find(first), find(second)
        if first == second:
            return
        if second in port_names:
            first, second = second, first
        parent[second] = first

    transistors = []
    capacitors = []

    def expand(body, mapping, prefix):
        for fields in body:
            kind = fields[0][0].lower()

            def node(name):
                return mapping.get(name.lower(), prefix + name.lower())

            if kind == "x":
                ports_inner, body_inner = subcircuits[fields[-1]]
                inner = {port.lower(): node(net) for port, net in zip(ports_inner, fields[1:-1])}
                expand(body_inner, inner, f"{prefix}{fields[0].lower()}.")
            elif kind == "r":
                join(node(fields[1]), node(fields[2]))
            elif kind == "c":
                capacitors.append((node(fields[1]), node(fields[2]), fields[3]))
            elif kind == "m":
                transistors.append((fields[0], [node(net) for net in fields[1:5]], fields[5], fields[6:]))
            else:
                raise Failure(f"{netlist}: unexpected element {fields[0]} in {cell}")

    expand(body, {name: name for name in port_names}, "")
    if not transistors:
        raise Failure(f"{cell} in {netlist} has no transistors")

    # OSDI devices must start with N, and the FinFET model takes no width
    out = [f".subckt {cell} {' '.join(port_names)}"]
    for name, nets, model, parameters in transistors:
        kept = [p for p in parameters if not p.lower().startswith("w=")]
        out.append(" ".join([f"N{name}"] + [find(net) for net in nets] + [model] + kept))
    summed = {}
    for first, second, value in capacitors:
        first, second = find(first), find(second)
        if first != second:
            key = tuple(sorted((first, second)))
            summed[key] = summed.get(key, 0.0) + float(value.lower().rstrip("f")) * FS
    for index, ((first, second), value) in enumerate(sorted(summed.items())):
        out.append(f"C{index} {first} {second} {value:.5e}")
    out.append(".ends")
    models = sorted({model for _, _, model, _ in transistors})
    return "\n".join(out) + "\n", port_names, models, len(transistors), sum(summed.values())


class Bench:
    def __init__(self, args, corner, edge, folder):
        self.args = args
        self.corner = corner
        self.edge = edge
        self.folder = folder
        process, self.supply, self.temperature = CORNERS[corner]
        self.model = args.models / f"7nm_{process}.pm"
        if not self.model.is_file():
            raise Failure(f"model file {self.model} not found")
        self.runs = 0

        # first rising edge stores the old value, the second one is measured
        self.ramp = args.slew * PS / 0.8
        self.first_edge = 150 * PS
        self.clock_fall = 350 * PS
        self.edge_time = 700 * PS
        self.stop = self.edge_time + args.stop * PS
        self.old = 0.0 if edge == "rise" else self.supply
        self.new = self.supply - self.old

    def deck(self, offset, path):
        half = self.ramp / 2
        vdd = self.supply
        clock = [(0, 0), (self.first_edge - half, 0), (self.first_edge + half, vdd),
                 (self.clock_fall - half, vdd), (self.clock_fall + half, 0),
                 (self.edge_time - half, 0), (self.edge_time + half, vdd)]
        data_time = self.edge_time - offset
        data = [(0, self.old), (data_time - half, self.old), (data_time + half, self.new)]

        def pwl(points):
            return " ".join(f"{time:.9e} {value:g}" for time, value in points)

        ports = {"vss": "0", "vdd": "vdd", "clk": "clk", "se": "0", "si": "0", "d": "d", "qn": "qn"}
        nets = [ports.get(port) for port in self.args.ports]
        if None in nets:
            raise Failure(f"{self.args.cell} has ports {self.args.ports}, expected those of a scan flop")
        # The supply ramps up from zero instead of starting at an operating
        # point, because the DC solution of the cell fails at TT below 75 C.
        text = f"""* {self.args.cell} clock to output, {self.corner}, data {self.edge}, offset {offset / PS:.9f} ps
.include {self.model}
.include cell.sp
.temp {self.temperature:g}
.options reltol={self.args.reltol:g} abstol=1e-13 method=gear
VDD vdd 0 PWL(0 0 20p {vdd:g})
VCLK clk 0 PWL({pwl(clock)})
VD d 0 PWL({pwl(data)})
X1 {' '.join(nets)} {self.args.cell}
CLOAD qn 0 {self.args.load:g}f
.control
tran {self.args.step:g}p {self.stop:.6e} 0 {self.args.step:g}p uic
wrdata {path.with_suffix('.tsv').name} v(clk) v(qn)
quit
.endc
.end
"""
        path.write_text(text)

    def simulate(self, offset, tag):
        self.runs += 1
        path = self.folder / f"{tag}.cir"
        self.deck(offset, path)
        table = path.with_suffix(".tsv")
        table.unlink(missing_ok=True)
        env = dict(os.environ, OMP_NUM_THREADS="1")
        with open(path.with_suffix(".log"), "w") as log:
            status = subprocess.run(["ngspice", "-b", path.name], cwd=self.folder, env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=600).returncode
        text = path.with_suffix(".log").read_text(errors="replace")
        if status != 0 or "simulation(s) aborted" in text or "Timestep too small" in text:
            raise Failure(f"{path}: the simulation failed or did not converge (exit {status}), see {path.with_suffix('.log')}")
        if not table.exists():
            raise Failure(f"{path}: no waveform written, see {path.with_suffix('.log')}")
        rows = []
        for line in table.read_text().splitlines():
            fields = line.split()
            if len(fields) != 4:
                raise Failure(f"{table}: cannot read line {line!r}")
            rows.append((float(fields[0]), float(fields[1]), float(fields[3])))
        if not rows or rows[-1][0] < self.stop * (1 - 1e-6):
            raise Failure(f"{path}: the waveform stops at {rows[-1][0] if rows else 0:.3e} s, before {self.stop:.3e} s")
        return self.measure(rows, path)

    def measure(self, rows, path):
        half = self.supply / 2
        clock_time = crossing(rows, 1, half, rising=True, after=self.edge_time - self.ramp)
        if clock_time is None:
            raise Failure(f"{path}: no clock edge near {self.edge_time:.3e} s")
        final = rows[-1][2]
        if abs(final - self.supply) < 0.1 * self.supply:
            level = 1
        elif abs(final) < 0.1 * self.supply:
            level = 0
        else:
            raise Failure(f"{path}: QN ends at {final:.3f} V, not resolved {self.args.stop} ps after the clock")
        # QN is inverted, so a switch means QN ends opposite to the new data
        new_level = 1 if self.new > 0 else 0
        switched = level != new_level
        if not switched:
            return False, None
        output_time = crossing(rows, 2, half, rising=(level == 1), after=clock_time, last=True)
        if output_time is None:
            raise Failure(f"{path}: QN switched without crossing {half:.3f} V after the clock")
        return True, output_time - clock_time


def crossing(rows, column, level, rising, after, last=False):
    found = None
    for previous, current in zip(rows, rows[1:]):
        if current[0] < after:
            continue
        low, high = previous[column], current[column]
        if (rising and low < level <= high) or (not rising and low > level >= high):
            fraction = (level - low) / (high - low)
            found = previous[0] + fraction * (current[0] - previous[0])
            if not last:
                return found
    return found


def characterize(args, corner, edge):
    folder = args.work / f"{corner}_{edge}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cell.sp").write_text(args.cell_text)
    (folder / ".spiceinit").write_text(f"osdi {args.osdi}\nset num_threads=1\n")
    bench = Bench(args, corner, edge, folder)

    nominal_switched, nominal = bench.simulate(args.nominal * PS, "nominal")
    if not nominal_switched:
        raise Failure(f"{corner} {edge}: QN does not switch with the data {args.nominal} ps ahead of the clock")

    # bisection of the offset between a switching and a failing point
    high, low = args.window[1] * PS, args.window[0] * PS
    high_switched, high_delay = bench.simulate(high, "high")
    low_switched, _ = bench.simulate(low, "low")
    if not high_switched or low_switched:
        raise Failure(f"{corner} {edge}: the offsets {args.window[0]} to {args.window[1]} ps do not bracket the "
                      f"metastable point (QN switches at {args.window[0]} ps: {low_switched}, at "
                      f"{args.window[1]} ps: {high_switched})")
    steps = 0
    while high - low > args.resolution * FS:
        middle = (high + low) / 2
        switched, delay = bench.simulate(middle, f"bisect{steps:02d}")
        if switched:
            high, high_delay = middle, delay
        else:
            low = middle
        steps += 1
    boundary = high

    # clock to output over offsets from the boundary up to a few ps
    distances = [10 ** (exponent / args.per_decade)
                 for exponent in range(round(math.log10(args.sweep_from * FS) * args.per_decade),
                                       round(math.log10(args.sweep * PS) * args.per_decade) + 1)]
    points = []
    for index, distance in enumerate(distances):
        switched, delay = bench.simulate(boundary + distance, f"point{index:02d}")
        if not switched and distance < args.fit_from * FS:
            continue
        if not switched:
            raise Failure(f"{corner} {edge}: QN fails to switch {distance / FS:.3g} fs above the boundary, which "
                          f"the bisection placed at {boundary / PS:.6f} ps")
        points.append((distance, delay))
    with open(folder / "points.tsv", "w") as out:
        out.write(f"nominal\t{nominal:.6e}\nboundary\t{boundary:.9e}\n")
        out.writelines(f"{distance:.4e}\t{delay:.6e}\n" for distance, delay in points)

    fit_points = [(distance, delay) for distance, delay in points if args.fit_from * FS <= distance <= args.fit_to * FS]
    if len(fit_points) < args.min_points:
        raise Failure(f"{corner} {edge}: {len(fit_points)} points lie {args.fit_from} to {args.fit_to} fs above the "
                      f"boundary, at least {args.min_points} needed for the fit")
    fit = fit_log(fit_points)
    if fit["tau"] <= 0 or fit["r2"] < args.min_r2 or fit["worst"] > args.max_residual * PS:
        raise Failure(f"{corner} {edge}: poor fit, tau {fit['tau'] / PS:.3f} ps, R2 {fit['r2']:.6f}, worst "
                      f"residual {fit['worst'] / PS:.3f} ps over {len(fit_points)} points")
    # window of offsets, on both sides of the boundary, whose clock to output
    # exceeds the nominal one by t: T0 exp(-t / tau)
    t0_window = 2 * math.exp((fit["t0"] - nominal) / fit["tau"])
    return dict(corner=corner, edge=edge, nominal=nominal, boundary=boundary, steps=steps, runs=bench.runs,
                points=points, fit_points=fit_points, T0=t0_window, **fit)


def fit_log(points):
    xs = [math.log(distance) for distance, _ in points]
    ys = [delay for _, delay in points]
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    slope = sxy / sxx
    intercept = mean_y - slope * mean_x
    residuals = [y - (intercept + slope * x) for x, y in zip(xs, ys)]
    total = sum((y - mean_y) ** 2 for y in ys)
    r2 = 1 - sum(r * r for r in residuals) / total if total > 0 else 0.0
    return dict(tau=-slope, t0=intercept, r2=r2, worst=max(abs(r) for r in residuals))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule])


def mtbf(args, corner, tau, t0):
    work = args.work / f"resolution_{corner}"
    command = [sys.executable, str(Path(__file__).resolve().parent / "sync_resolution.py"),
               *map(str, args.layouts), "--work", str(work), "--corners", corner, "--threads", str(args.jobs),
               "--tau", f"{tau / PS:.3f}", "--t0", f"{t0 / PS:.4g}"]
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode != 0:
        raise Failure(f"the resolution report at {corner} failed (exit {done.returncode}): {done.stderr.strip()}")
    return done.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--netlist", type=Path, default=PDK / "netlist" / "asap7sc7p5t_28_R.sp")
    parser.add_argument("--models", type=Path, default=PDK / "models" / "ngspice")
    parser.add_argument("--osdi", type=Path, default=PDK / "models" / "osdi" / "bsimcmg.osdi")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT"], choices=sorted(CORNERS))
    parser.add_argument("--edges", nargs="+", default=["rise", "fall"], choices=["rise", "fall"])
    parser.add_argument("--slew", type=float, default=30, help="clock and data slew, 10 to 90%%, ps")
    parser.add_argument("--load", type=float, default=1.0, help="QN load, fF")
    parser.add_argument("--window", type=float, nargs=2, default=[-40, 100], metavar=("LOW", "HIGH"),
                        help="data-to-clock offsets that must fail and switch, ps")
    parser.add_argument("--nominal", type=float, default=200, help="offset of the nominal clock to output, ps")
    parser.add_argument("--resolution", type=float, default=0.01, help="bisection stops here, fs")
    parser.add_argument("--sweep-from", type=float, default=0.1, help="smallest distance from the boundary, fs")
    parser.add_argument("--sweep", type=float, default=10, help="largest distance from the boundary, ps")
    parser.add_argument("--fit-from", type=float, default=1.0,
                        help="fit only points this far from the boundary, fs, above the simulator's noise")
    parser.add_argument("--per-decade", type=int, default=6)
    parser.add_argument("--fit-to", type=float, default=30,
                        help="fit only points this close to the boundary, fs, where the output is deep in the "
                             "exponential regime")
    parser.add_argument("--min-points", type=int, default=8)
    parser.add_argument("--min-r2", type=float, default=0.999)
    parser.add_argument("--max-residual", type=float, default=1.0, help="ps")
    parser.add_argument("--stop", type=float, default=1500, help="simulated time after the clock edge, ps")
    parser.add_argument("--step", type=float, default=0.1, help="largest time step, ps")
    parser.add_argument("--reltol", type=float, default=1e-8)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--layouts", type=Path, nargs="*", default=[],
                        help="sign-off folders whose synchronizer resolution times give the MTBF")
    args = parser.parse_args()

    try:
        for path in (args.models, args.osdi):
            if not path.exists():
                raise Failure(f"{path} not found")
        args.work.mkdir(parents=True, exist_ok=True)
        args.cell_text, args.ports, models, transistors, capacitance = read_cell(args.netlist, args.cell)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(characterize, args, corner, edge) for corner in args.corners for edge in args.edges]
            results = [future.result() for future in futures]
    except (Failure, subprocess.TimeoutExpired) as error:
        print(f"sync_tau: {error}", file=sys.stderr)
        return 1

    print(f"{args.cell} from {args.netlist}: {transistors} transistors ({', '.join(models)}), "
          f"{capacitance / FS:.2f} fF of extracted capacitance with the resistors shorted. Scan enable low, "
          f"clock and data slew {args.slew:g} ps, QN load {args.load:g} fF.")
    print("Offset is data to clock at 50%, distance is the offset less the bisected boundary, and t_co is CLK")
    print(f"to QN at 50%. The fit takes the points {args.fit_from:g} to {args.fit_to:g} fs from the boundary, "
          f"and the nominal t_co has the data {args.nominal:g} ps ahead.")
    for result in results:
        print(f"\n{result['corner']}, data {result['edge']}, boundary {result['boundary'] / PS:.6f} ps after "
              f"{result['steps']} bisection steps, {result['runs']} simulations:\n")
        fitted = {distance for distance, _ in result["fit_points"]}
        rows = [[f"{distance / FS:.4g}", f"{delay / PS:.2f}", f"{(delay - result['nominal']) / PS:.2f}",
                 "yes" if distance in fitted else ""] for distance, delay in result["points"]]
        print(table(["distance, fs", "t_co, ps", "above nominal, ps", "fitted"], rows))

    print("\nFit t_co = t0 - tau ln(distance), and T0 = 2 exp((t0 - t_co nominal) / tau), the window of offsets on")
    print("both sides of the boundary whose clock to output exceeds the nominal one by t being T0 exp(-t / tau):\n")
    rows = [[r["corner"], r["edge"], f"{r['nominal'] / PS:.2f}", f"{r['tau'] / PS:.3f}", f"{r['T0'] / PS:.4g}",
             f"{r['r2']:.6f}", f"{r['worst'] / PS:.3f}", str(len(r["fit_points"]))] for r in results]
    print(table(["corner", "data", "t_co nominal, ps", "tau, ps", "T0, ps", "R2", "worst residual, ps", "points"],
                rows))

    # the worse edge of each corner sets its figures
    worst = {}
    for result in results:
        known = worst.get(result["corner"])
        if known is None or (result["tau"], result["T0"]) > (known["tau"], known["T0"]):
            worst[result["corner"]] = result
    print("\nWorse edge per corner:\n")
    print(table(["corner", "data", "tau, ps", "T0, ps"],
                [[c, r["edge"], f"{r['tau'] / PS:.3f}", f"{r['T0'] / PS:.4g}"] for c, r in worst.items()]))

    if args.layouts:
        try:
            for corner, result in worst.items():
                print(f"\nResolution times and MTBF at {corner}, tau = {result['tau'] / PS:.3f} ps, "
                      f"T0 = {result['T0'] / PS:.4g} ps:\n")
                print(mtbf(args, corner, result["tau"], result["T0"]))
        except Failure as error:
            print(f"sync_tau: {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
