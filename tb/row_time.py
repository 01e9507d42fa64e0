#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

from lane_clocks import BUILD_JOBS, CheckError, write_models

ROOT = Path(__file__).resolve().parents[1]
LIMITS = ROOT / "signoff" / "wde.limits.toml"

# the case's two groups of rows, in the order that the bench reports them
ORDERS = ["alternating", "heavy first"]


def goal(limits, figure):
    for entry in limits.get("goal", []):
        if entry.get("figure") == figure and "max" in entry:
            return entry["max"]
    raise CheckError(f"no maximum for {figure} in {LIMITS}")


def build(design, out):
    models = out / "models.sv"
    write_models(design, models)
    bench = design["bench"]
    timescale = bench.get("timescale") or "1ns/1ps"
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "-j", BUILD_JOBS, "--Mdir", str(out / "obj"), "--top-module", bench["top"],
               "-o", "bench", str(models)]
    command += [str(ROOT / name) for name in design["files"]]
    command += [str(ROOT / name) for name in bench["files"]]
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"the bench did not build, see {log}")
    return out / "obj" / "bench"


def run(design, binary, out, case):
    period = design["clocks"][0]["period_ns"]
    log = out / f"run.{case}.log"
    command = [str(binary), "+verilator+seed+1", f"+case={case}", f"+period_ns={period}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    lines = log.read_text().splitlines()
    passed = result.returncode == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    failure = next((line for line in lines if "BENCH FAIL" in line), f"no BENCH PASS in {log}")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (\S+)$", line)
        if match:
            figures.setdefault(match.group(1), []).append(float(match.group(2)))
    return passed, failure, figures


def main():
    parser = argparse.ArgumentParser(description="row time of a 15-bit stream in records of unequal length")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "row_time")
    parser.add_argument("--case", default="row_time")
    arguments = parser.parse_args()

    try:
        design = json.loads((ROOT / "design.json").read_text())
        limits = tomllib.loads(LIMITS.read_text())
        row_limit = goal(limits, "bench_row_cycles")
        bits_limit = goal(limits, "bench_stream_bits_per_weight")
        shutil.rmtree(arguments.out, ignore_errors=True)
        arguments.out.mkdir(parents=True)
        binary = build(design, arguments.out)
        passed, failure, figures = run(design, binary, arguments.out, arguments.case)
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError, subprocess.TimeoutExpired) as error:
        print(f"row_time FAIL {error}")
        return 1

    # report
    rows = figures.get("row_cycles", [])
    bits = figures.get("stream_bits_per_weight", [])
    lines = [f"case {arguments.case}"]
    lines += [f"row_cycles {order} {value:.2f}" for order, value in zip(ORDERS, rows)]
    lines += [f"stream_bits_per_weight {value:.4f}" for value in bits]
    lines += [f"limit row_cycles {row_limit}", f"limit stream_bits_per_weight {bits_limit}"]
    (arguments.out / "row_time.txt").write_text("\n".join(lines) + "\n")
    for line in lines[1:-2]:
        print(line)

    problems = []
    if not passed:
        problems.append(failure)
    if len(rows) != len(ORDERS):
        problems.append(f"{len(rows)} row_cycles figures, {len(ORDERS)} expected")
    if len(bits) != 1:
        problems.append(f"{len(bits)} stream_bits_per_weight figures, 1 expected")
    for order, value in zip(ORDERS, rows):
        if value > row_limit:
            problems.append(f"row time {value:.2f} cycles ({order}) over {row_limit}")

    # a stream above the limit does not qualify for the row time
    for value in bits:
        if value > bits_limit:
            problems.append(f"stream {value:.4f} bits a weight, over {bits_limit}")

    if problems:
        print("row_time FAIL " + ", ".join(problems))
        return 1
    print(f"row_time PASS {max(rows):.2f} cycles a row at {bits[0]:.4f} bits a weight")
    return 0


if __name__ == "__main__":
    sys.exit(main())
