#!/usr/bin/env python3
# Tag-array mutants of the tile fetch against its directed unit runs.
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = (ROOT / os.environ.get("BUILD", "build/unit_mutants")).resolve()
JOBS = int(os.environ.get("JOBS", "2"))
SEED = os.environ.get("SEED", "1")
TIMEOUT = 300
RUNS = ["compare_use", "no_lookup", "last_reference"]

# Each change is the mutant check's listing, word for word. The edit makes
# that change in the source: hit is [3:0][63:0], so bit 101 is corner p01 of
# slot 37, and the two touch mutants are the term of corner p10 (c == 2) for
# slots 49 and 23, which the listing leaves out.
MUTANTS = [
    {
        "name": "compare_37",
        "change": "rtl/wrp_tile_fetch.sv:204: u_periph_fetch.hit[101] stuck at 0 in 'hit[0][s] | hit[1][s]', "
                  "in the logic of u_periph_fetch.compare_ref",
        "line": (204, "hit[0][s] | hit[1][s]"),
        "old": "(hit[0][s] | hit[1][s] | hit[2][s] | hit[3][s])",
        "new": "(hit[0][s] | (hit[1][s] & (s != 37)) | hit[2][s] | hit[3][s])",
        "run": "compare_use",
    },
    {
        "name": "touch_49",
        "change": "rtl/wrp_tile_fetch.sv:348: 'r_valid & r_resolved[c]' stuck at 1 in "
                  "'r_valid & r_resolved[c] & (primary_slot[c] == 6'(s))', in the logic of u_inset_fetch.touch",
        "line": (348, "r_valid & r_resolved[c] & (primary_slot[c] == 6'(s))"),
        "old": "(r_valid & r_resolved[c] & (primary_slot[c] == 6'(s)))",
        "new": "(((c == 2 && s == 49) ? 1'b1 : (r_valid & r_resolved[c])) & (primary_slot[c] == 6'(s)))",
        "run": "no_lookup",
    },
    {
        "name": "touch_23",
        "change": "rtl/wrp_tile_fetch.sv:348: 'r_valid & r_resolved[c]' inverted, in the logic of u_inset_fetch.touch",
        "line": (348, "r_valid & r_resolved[c] & (primary_slot[c] == 6'(s))"),
        "old": "(r_valid & r_resolved[c] & (primary_slot[c] == 6'(s)))",
        "new": "(((c == 2 && s == 23) ? ~(r_valid & r_resolved[c]) : (r_valid & r_resolved[c])) "
               "& (primary_slot[c] == 6'(s)))",
        "run": "no_lookup",
    },
    {
        "name": "sequence_35",
        "change": "rtl/wrp_tile_fetch.sv:523: u_inset_fetch.gen_slot[35].entry_seq[5] inverted "
                  "(Yosys's $dff, pin Q, bit 5 of 7)",
        "line": (523, "posedge seq_clk"),
        "old": "assign last_seq[s] = entry_seq;",
        "new": "assign last_seq[s] = (s == 35) ? (entry_seq ^ 7'h20) : entry_seq;",
        "run": "last_reference",
    },
]


def make(rtl, build, target):
    command = ["make", "--no-print-directory", "-C", str(ROOT / "tests/unit"),
               f"RTL={rtl}", f"BUILD={build}", f"SEED={SEED}", target]
    return subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)


def prepare(name, mutant):
    rtl = BUILD / name / "rtl"
    shutil.rmtree(BUILD / name, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    if mutant is not None:
        source = rtl / "wrp_tile_fetch.sv"
        text = source.read_text()
        number, expected = mutant["line"]
        if expected not in text.splitlines()[number - 1]:
            raise RuntimeError(f"{name}: line {number} no longer holds '{expected}'")
        if text.count(mutant["old"]) != 1:
            raise RuntimeError(f"{name}: '{mutant['old']}' is not found exactly once")
        source.write_text(text.replace(mutant["old"], mutant["new"]))
    built = make(rtl, BUILD / name, str(BUILD / name / "tile_fetch/Vtile_fetch_tb"))
    if built.returncode != 0:
        raise RuntimeError(f"{name}: build failed\n{built.stdout}{built.stderr}")
    return rtl


def run(name, rtl, test):
    start = time.monotonic()
    try:
        result = make(rtl, BUILD / name, f"tile_fetch_{test}")
        output = result.stdout + result.stderr
        status = "pass" if result.returncode == 0 and "\nPASS" in output else "fail"
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        status = "hang"
    seconds = time.monotonic() - start
    (BUILD / name / f"{test}.log").write_text(output)
    checks = [line for line in output.splitlines() if " errors: " in line]
    first = next((line for line in output.splitlines() if line.startswith("ERROR")), "")
    return {"name": name, "run": test, "status": status, "seconds": seconds, "checks": checks, "first": first}


def variant(job):
    name, mutant = job
    rtl = prepare(name, mutant)
    tests = RUNS if mutant is None else [mutant["run"]]
    return [run(name, rtl, test) for test in tests]


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    jobs = [("clean", None)] + [(mutant["name"], mutant) for mutant in MUTANTS]
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = [result for results in pool.map(variant, jobs) for result in results]

    failures = 0
    for result in results:
        wanted = "pass" if result["name"] == "clean" else "fail"
        caught = result["status"] in ("fail", "hang")
        good = result["status"] == "pass" if wanted == "pass" else caught
        failures += int(not good)
        verdict = {"pass": "passes", "fail": "caught", "hang": "caught (hang)"}[result["status"]]
        if not good:
            verdict = "SURVIVED" if wanted == "fail" else "CLEAN RUN FAILED"
        print(f"{result['name']:<12} {result['run']:<15} {verdict:<16} {result['seconds']:6.1f} s  "
              f"{', '.join(result['checks'])}")
        if result["first"]:
            print(f"{'':<12} {result['first']}")
    print("all mutants caught, clean runs pass" if failures == 0 else f"{failures} of {len(results)} runs wrong")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
