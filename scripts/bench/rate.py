#!/usr/bin/env python3
# ============================================================================
# rate.py : sustained-workload rate over many seeds
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MACRO_MODEL = ROOT / "sim/fakeregfile_128x64.sv"
TOP_RTL = "rtl/tacora_trk.sv"

# The kit's clock gate, which the RTL instantiates. Its enable latch is open
# while CLK is low, as the Liberty statetable gives it.
CLOCK_GATE = """module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

TARGET = 2000
PORT_NS = 1.1765
WATCHDOG_US = 400
WARMUP_AND_IDLE_US = 40

# Workloads of specification section 8.8
SETS = {
    "rows128": ("128 rows", ["+test=workload"]),
    "rows64": ("64 rows", ["+test=rows64"]),
    "sequence2": ("128 rows, runs of one exchange, mean 2", ["+test=workload", "+sequence_mean=2"]),
    "sequence3": ("128 rows, runs of one exchange, mean 3", ["+test=workload", "+sequence_mean=3"]),
}

RESULT = re.compile(r"^INFO [\d.]+ ns \[\w+\] (\d+) descriptors in (\d+) port cycles: ([\d.]+) per 1000 "
                    r"port cycles, ingress ready 0 under valid in (\d+) cycles on lane 0 and (\d+) on lane 1$",
                    re.M)
RATE_ERROR = re.compile(r"^ERROR .* sustained rate [\d.]+ descriptors per 1000 port cycles", re.M)


class RateError(Exception):
    pass


LOG_LINES = []


def say(text=""):
    print(text, flush=True)
    LOG_LINES.append(text)


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# A depth other than the RTL's default is set in a copy of the top, which
# takes the place of the original in the build.
def sources(design, out_dir, depth):
    files = [ROOT / name for name in design["files"]]
    if depth is None:
        return files
    text = (ROOT / TOP_RTL).read_text()
    changed, count = re.subn(r"(parameter\s+int\s+RQ_DEPTH\s*=\s*)\d+", rf"\g<1>{depth}", text)
    if count != 1:
        raise RateError(f"found {count} RQ_DEPTH defaults in {TOP_RTL}, expected 1")
    copy = out_dir / "rtl" / Path(TOP_RTL).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(changed)
    return [copy if path == ROOT / TOP_RTL else path for path in files]


def build(design, out_dir, depth, jobs):
    bench = design["bench"]
    obj_dir = out_dir / "obj"
    if obj_dir.exists():
        shutil.rmtree(obj_dir)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-ZERODLY", "-Wno-UNOPTFLAT", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "--build-jobs", str(jobs), "--Mdir", str(obj_dir),
               "-o", "bench"]
    command += [f"-I{ROOT / name}" for name in bench.get("inc", []) + design.get("inc", [])]
    clock_gate = out_dir / "clock_gate.sv"
    clock_gate.write_text(CLOCK_GATE)
    command += [str(MACRO_MODEL), str(clock_gate)]
    command += [str(path) for path in sources(design, out_dir, depth)]
    command += [str(ROOT / name) for name in bench["files"]]
    log_file = out_dir / "build.log"
    with open(log_file, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    binary = obj_dir / "bench"
    if result.returncode != 0 or not binary.is_file():
        raise RateError(f"verilator failed (exit {result.returncode}), see {log_file}")
    return binary


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run that fails on anything but its own rate check cannot be judged.
def run_one(binary, log_dir, key, plusargs, seed, cycles, period_ns):
    arguments = plusargs + [f"+seed={seed}", f"+measure_cycles={cycles}", f"+period_ns={period_ns}"]
    log_file = log_dir / f"{key}.seed{seed}.log"
    with open(log_file, "w") as out:
        result = subprocess.run([str(binary)] + arguments, cwd=ROOT, stdout=out,
                                stderr=subprocess.STDOUT, timeout=3600)
    text = log_file.read_text()
    found = RESULT.findall(text)
    if len(found) != 1:
        return {"seed": seed, "error": f"{len(found)} result lines in {log_file}"}
    accepted, window, rate, refused0, refused1 = found[0]
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1].strip() if lines else ""
    errors = [line for line in lines if line.startswith("ERROR")]
    other = [line for line in errors if not RATE_ERROR.match(line)]
    row = {"seed": seed, "accepted": int(accepted), "cycles": int(window), "rate": float(rate),
           "refused": [int(refused0), int(refused1)], "log": str(log_file)}
    met = int(accepted) * 1000 >= TARGET * int(window)
    if other or result.returncode != 0 or last not in ("BENCH PASS", "BENCH FAIL"):
        row["error"] = f"the run failed on more than its rate (exit {result.returncode}), see {log_file}"
    elif (last == "BENCH PASS") != met or (errors and met):
        row["error"] = f"the run's own rate check disagrees with its figures, see {log_file}"
    row["met"] = met
    return row


def measure(args, design, binary, out_dir):
    log_dir = out_dir / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    period_ns = design["clocks"][0]["period_ns"]
    tasks = [(key, seed) for key in args.sets for seed in args.seeds]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda task: run_one(binary, log_dir, task[0], SETS[task[0]][1], task[1],
                                                  args.cycles, period_ns), tasks))
    results = {key: [] for key in args.sets}
    for (key, _), row in zip(tasks, rows):
        results[key].append(row)
    return results


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(args, results):
    failed = []
    say(f"{'set':<10} {'runs':>4} {'port cycles':>12} {'refused':>8} {'lane 0':>7} {'lane 1':>7} "
        f"{'windows':>7} {'per 10k':>8} {'lowest':>8} {'highest':>8}  verdict")
    summary = {}
    for key, rows in results.items():
        broken = [row for row in rows if "error" in row]
        for row in broken:
            failed.append(f"{key} seed {row['seed']}: {row['error']}")
        judged = [row for row in rows if "error" not in row]
        if not judged:
            failed.append(f"{key}: no run could be judged")
            continue
        cycles = sum(row["cycles"] for row in judged)
        lanes = [sum(row["refused"][lane] for row in judged) for lane in (0, 1)]
        windows = sum(1 for row in judged if not row["met"])
        lowest = min(row["rate"] for row in judged)
        highest = max(row["rate"] for row in judged)
        per_10k = 1e4 * sum(lanes) / cycles
        verdict = "met" if windows == 0 and not broken else "missed"
        if windows:
            failed.append(f"{key}: {windows} of {len(judged)} windows refused descriptors, "
                          f"lowest {lowest:.2f} per 1000 port cycles against {TARGET}")
        say(f"{key:<10} {len(judged):>4} {cycles:>12} {sum(lanes):>8} {lanes[0]:>7} {lanes[1]:>7} "
            f"{windows:>7} {per_10k:>8.2f} {lowest:>8.2f} {highest:>8.2f}  {verdict}")
        summary[key] = {"title": SETS[key][0], "plusargs": SETS[key][1], "runs": len(judged),
                        "port_cycles": cycles, "refused": lanes, "windows_refused": windows,
                        "refused_per_10k": per_10k, "lowest": lowest, "highest": highest,
                        "verdict": verdict, "rows": rows}
    return summary, failed


def main():
    parser = argparse.ArgumentParser(description="Sustained-workload rate over many seeds")
    parser.add_argument("--out", default=str(ROOT / "build/rate"))
    parser.add_argument("--sets", default=",".join(SETS), help="comma-separated: " + ", ".join(SETS))
    parser.add_argument("--seeds", default="1-120", help="first-last")
    parser.add_argument("--cycles", type=int, default=20000, help="measured port cycles of each run")
    parser.add_argument("--rq-depth", type=int, default=None, help="release-queue depth of a copy of the RTL")
    parser.add_argument("--jobs", type=int, default=6)
    args = parser.parse_args()
    out_dir = Path(os.path.abspath(args.out))
    start = time.monotonic()

    # A check that cannot run fails.
    passed = False
    try:
        args.sets = [key.strip() for key in args.sets.split(",") if key.strip()]
        unknown = [key for key in args.sets if key not in SETS]
        if unknown or not args.sets:
            raise RateError(f"unknown sets {' '.join(unknown) or '(none)'}")
        first, _, last = args.seeds.partition("-")
        args.seeds = list(range(int(first), int(last or first) + 1))
        if WARMUP_AND_IDLE_US + args.cycles * PORT_NS / 1000 > WATCHDOG_US:
            raise RateError(f"{args.cycles} port cycles do not fit the testbench's {WATCHDOG_US} us watchdog")
        out_dir.mkdir(parents=True, exist_ok=True)
        design = json.loads((ROOT / "design.json").read_text())
        depth = args.rq_depth if args.rq_depth is not None else "the RTL's default"
        say(f"rate: RQ_DEPTH {depth}, {len(args.seeds)} seeds ({args.seeds[0]} to {args.seeds[-1]}), "
            f"{args.cycles} measured port cycles each, target {TARGET} per 1000 port cycles")
        binary = build(design, out_dir, args.rq_depth, args.jobs)
        results = measure(args, design, binary, out_dir)
        summary, failed = report(args, results)
        (out_dir / "rate.json").write_text(json.dumps(
            {"rq_depth": args.rq_depth, "cycles": args.cycles, "seeds": args.seeds,
             "target": TARGET, "sets": summary, "failed": failed}, indent=2) + "\n")
        for failure in failed:
            say(f"rate: fail: {failure}")
        passed = not failed
    except (RateError, OSError, ValueError, subprocess.SubprocessError) as error:
        say(f"rate: error: {error}")
    say(f"rate: {time.monotonic() - start:.0f} s")
    say("PASS" if passed else "FAIL")
    try:
        (out_dir / "rate.log").write_text("\n".join(LOG_LINES) + "\n")
    except OSError:
        pass
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
