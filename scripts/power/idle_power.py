#!/usr/bin/env python3
# ============================================================================
# idle_power.py : idle against sustained-workload power of tacora_trk
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
# The target holds at SS; the TT figure is printed beside it.
CORNERS = {
    "SS": "ASAP7 slow Liberty, 0.63 V, 100 C",
    "TT": "ASAP7 typical Liberty, 0.7 V, 25 C",
}
JUDGED = "SS"
MACRO = "fakeregfile_128x64"
MACRO_LIB = LIB_DIR / f"{MACRO}.lib"
MACRO_MODEL = ROOT / "sim/fakeregfile_128x64.sv"
SDC = ROOT / "constraints/func.sdc"

IDLE_LIMIT = 0.15
ANNOTATED_MIN = 0.95
DUMP_SCOPE = "tacora_power_top/bench/dut"
PHYSICAL_ONLY = r"(TAPCELL|FILLER|DECAP)"

WORKLOAD_RUN = "+test=workload"
WINDOWS = {
    "workload": ("workload_start_ns", "workload_end_ns"),
    "idle": ("idle_start_ns", "idle_end_ns"),
}


class PowerError(Exception):
    pass


# Everything printed also goes to power.log in the output folder.
LOG_LINES = []


def say(text=""):
    print(text, flush=True)
    LOG_LINES.append(text)


def log(message):
    say(f"power: {message}")


def run(command, log_file, cwd=ROOT, env=None):
    start = time.monotonic()
    with open(log_file, "w") as out:
        out.write(" ".join(str(part) for part in command) + "\n")
        out.flush()
        result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=out,
                                stderr=subprocess.STDOUT, env=env)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise PowerError(f"{command[0]} failed (exit {result.returncode}), see {log_file}")
    return seconds


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def liberty_files(corner):
    files = []
    for family, release in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                            ("SIMPLE", "211120"), ("SEQ", "220123")):
        for flavour in ("RVT", "LVT", "SLVT"):
            stem = f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{release}.lib"
            found = [LIB_DIR / stem, LIB_DIR / f"{stem}.gz"]
            found = [path for path in found if path.exists()]
            if not found:
                raise PowerError(f"missing Liberty {LIB_DIR / stem}[.gz]")
            files.append(found[0])
    return files


def check_inputs(args):
    if not args.netlist.is_file():
        raise PowerError(f"missing netlist {args.netlist}")
    for path in (SDC, MACRO_LIB, MACRO_MODEL, ROOT / "design.json", HERE / "power_top.sv",
                 HERE / "power.tcl"):
        if not path.is_file():
            raise PowerError(f"missing input {path}")
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    for name in bench["files"]:
        if not (ROOT / name).is_file():
            raise PowerError(f"missing bench file {name}")
    if args.spef and not args.spef.is_file():
        log(f"note: no parasitics at {args.spef}, wire loads are left out")
        args.spef = None
    elif not args.spef:
        log("note: no parasitics given, wire loads are left out")
    return design


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Yosys reads the Liberty functions and flip-flop groups. Each model is wrapped
# so that only the cell pins are traced: the pin names are what OpenSTA matches
# in the activity file, and internal nodes would only enlarge the build.
def port_list(body):
    ports = []
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, name.strip()))
    return ports


def wrapper(cell, ports, core):
    names = ", ".join(name for _, name in ports)
    lines = [f"module {cell}({names});"]
    lines += [f"  {direction} {name};" for direction, name in ports]
    lines.append("  /*verilator tracing_off*/")
    connections = ", ".join(f".{name}({name})" for _, name in ports)
    lines.append(f"  {core} core ({connections});")
    lines.append("  /*verilator tracing_on*/")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# The kit's clock gates carry a statetable that Yosys skips. The enable latch
# is transparent while CLK is low, so the gated clock never glitches.
ICG_CORE = """module {cell}__core(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always_latch
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def make_models(netlist, out_dir, log_dir):
    raw = out_dir / "cells_liberty.v"
    reads = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path};"
                     for path in liberty_files(JUDGED))
    run(["yosys", "-q", "-l", log_dir / "cells_yosys.log", "-p",
         f"{reads} opt; write_verilog -noattr {raw}"], log_dir / "cells_yosys.out")

    text = raw.read_text()
    modules = re.findall(r"^module (\w+)\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    skipped = re.findall(r"Ignoring cell (\w+) with missing function",
                         (log_dir / "cells_yosys.log").read_text())

    parts = ["// Generated by scripts/power/idle_power.py from the ASAP7 "
             f"{JUDGED} Liberty; do not edit\n"]
    parts.append(re.sub(r"^module (\w+)\(", r"module \1__core(", text, flags=re.M))
    for cell, body in modules:
        parts.append(wrapper(cell, port_list(body), f"{cell}__core"))
    clock_gates = sorted(set(cell for cell in skipped if cell.startswith("ICG")))
    for cell in clock_gates:
        parts.append(ICG_CORE.format(cell=cell))
        ports = [("input", "CLK"), ("input", "ENA"), ("input", "SE"), ("output", "GCLK")]
        parts.append(wrapper(cell, ports, f"{cell}__core"))
    others = sorted(set(skipped) - set(clock_gates))

    defined = set(cell for cell, _ in modules) | set(clock_gates) | {MACRO}
    stubs = []
    for master in sorted(netlist_masters(netlist) - defined):
        if not re.match(PHYSICAL_ONLY, master):
            raise PowerError(f"no simulation model for {master}, which the netlist uses")
        parts.append(f"module {master}();\nendmodule\n")
        stubs.append(master)

    models = out_dir / "cells.v"
    models.write_text("\n".join(parts))
    log(f"cell models: {len(modules)} from Liberty, {len(clock_gates)} clock gates of "
        f"their own, none for {len(others)} ({' '.join(others) or '-'}), "
        f"empty for {len(stubs)} physical-only ({' '.join(stubs) or '-'})")
    return models


def netlist_masters(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    masters = set(pattern.findall(Path(netlist).read_text()))
    return masters - {"module", "input", "output", "wire", "assign", "inout"}


# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------
def digest(command, files):
    hasher = hashlib.sha256(" ".join(str(part) for part in command).encode())
    for path in files:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# Slow (run-once) code has huge trace-declaration functions, so functions
# are split small: without that gcc -O1 spends minutes on a single one.
def build_simulator(args, design, models, out_dir, log_dir):
    bench = design["bench"]
    sources = [args.netlist, models, MACRO_MODEL]
    sources += [ROOT / name for name in bench["files"]]
    sources.append(HERE / "power_top.sv")
    obj_dir = out_dir / "obj"
    binary = obj_dir / "Vtacora_power_top"
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", "tacora_power_top",
               "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000",
               "--build-jobs", str(args.jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1",
               "--Mdir", obj_dir]
    command += [f"-I{ROOT / name}" for name in bench.get("inc", [])]
    command += sources
    stamp = obj_dir / "power.stamp"
    key = digest(command, sources)
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        log("simulator: up to date")
        return binary, 0.0
    stamp.unlink(missing_ok=True)
    seconds = run(command, log_dir / "build.log")
    stamp.write_text(key)
    log(f"simulator: built in {seconds:.0f} s")
    return binary, seconds


def bench_passed(text):
    lines = [line for line in text.splitlines() if line.strip()]
    printed = [line for line in lines if not line.startswith("- ")]
    if not printed or printed[-1].strip() != "BENCH PASS":
        return False
    failures = ("BENCH FAIL", "%Error", "Assertion failed", "%Fatal")
    return not any(word in text for word in failures)


def simulate(binary, plusargs, log_file):
    start = time.monotonic()
    with open(log_file, "w") as out:
        out.write(" ".join([str(binary)] + plusargs) + "\n")
        out.flush()
        result = subprocess.run([str(binary)] + plusargs, cwd=ROOT, stdout=out,
                                stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    text = Path(log_file).read_text()
    if result.returncode != 0 or not bench_passed(text):
        raise PowerError(f"gate-level run failed (exit {result.returncode}), see {log_file}")
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M))
    return {name: int(value) for name, value in figures.items()}, seconds


def bench_plusargs(design):
    runs = design["bench"]["plusargs"]
    if WORKLOAD_RUN not in runs:
        raise PowerError(f"design.json has no bench run {WORKLOAD_RUN}")
    period_ns = design["clocks"][0]["period_ns"]
    return WORKLOAD_RUN.split() + [f"+period_ns={period_ns}"]


# The dump runs on to the end of the bench (Verilator compiles $dumpoff to
# nothing). The file is cut at the first time step after the window and
# closed with the window's end time, which OpenSTA takes as the duration.
def cut_dump(path, end_ps, chunk=1 << 24):
    cut = None
    last = None
    offset = 0
    data = b""
    with open(path, "r+b") as dump:
        while cut is None:
            more = dump.read(chunk)
            if not more:
                break
            keep = data[-64:]
            offset += len(data) - len(keep)
            data = keep + more
            position = data.find(b"\n#")
            while position >= 0:
                end = data.find(b"\n", position + 1)
                if end < 0:
                    break
                stamp = int(data[position + 2:end])
                if stamp > end_ps:
                    cut = offset + position + 1
                    break
                last = stamp
                position = data.find(b"\n#", end)
        if cut is None:
            raise PowerError(f"{path} ends at {last} ps, before the window end at {end_ps} ps")
        dump.truncate(cut)
        dump.seek(0, os.SEEK_END)
        if last != end_ps:
            dump.write(f"#{end_ps}\n".encode())


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
def analyse(args, name, corner, dump, out_dir, log_dir):
    result = out_dir / f"{name}_{corner}_power"
    for suffix in (".json", ".annotation"):
        Path(f"{result}{suffix}").unlink(missing_ok=True)
    env = dict(os.environ,
               POWER_NETLIST=str(args.netlist),
               POWER_SPEF=str(args.spef or ""),
               POWER_ACTIVITY=str(dump),
               POWER_SCOPE=args.scope,
               POWER_RESULT=str(result),
               POWER_SDC=str(SDC),
               POWER_LIBERTY=" ".join(str(path) for path in liberty_files(corner) + [MACRO_LIB]))
    seconds = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", HERE / "power.tcl"],
                  log_dir / f"{name}_{corner}_sta.log", env=env)
    groups = json.loads(Path(f"{result}.json").read_text())
    counts = dict((origin, int(count)) for origin, count in
                  re.findall(r"^(\w+)\s+(\d+)$", Path(f"{result}.annotation").read_text(), re.M))
    annotated = counts.get("vcd", 0)
    pins = sum(counts.values())
    cells_w = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return {
        "cells_mw": cells_w * 1e3,
        "macro_mw": groups["Macro"]["total"] * 1e3,
        "groups": {group: values["total"] * 1e3 for group, values in groups.items()},
        "annotated": annotated,
        "pins": pins,
        "share": annotated / pins if pins else 0.0,
        "seconds": seconds,
    }


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def measure(args, out_dir):
    design = check_inputs(args)
    log_dir = out_dir / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    log(f"netlist {args.netlist}")
    log(f"parasitics {args.spef or 'none'}")
    for corner, title in CORNERS.items():
        judged = "judged" if corner == JUDGED else "not judged"
        log(f"corner {corner} ({title}), {judged}")
    log(f"constraints {SDC.relative_to(ROOT)}, the same parasitics at both corners")

    models = make_models(args.netlist, out_dir, log_dir)
    binary, build_seconds = build_simulator(args, design, models, out_dir, log_dir)

    # Window times from a run without dump
    plusargs = bench_plusargs(design)
    figures, seconds = simulate(binary, plusargs, log_dir / "run.log")
    log(f"run {' '.join(plusargs)}: BENCH PASS in {seconds:.0f} s")
    windows = {}
    for name, (begin, end) in WINDOWS.items():
        if begin not in figures or end not in figures:
            raise PowerError(f"the run printed no FIGURE {begin} and {end}")
        windows[name] = (figures[begin], figures[end])
        log(f"window {name}: {figures[begin]} ns to {figures[end]} ns")

    # One dump run and one power analysis per window
    def window_power(name):
        begin, end = windows[name]
        dump = out_dir / f"{name}.vcd"
        dump.unlink(missing_ok=True)
        extra = [f"+power_dump={dump}", f"+power_from_ps={begin * 1000}",
                 f"+power_to_ps={end * 1000}"]
        again, seconds = simulate(binary, plusargs + extra, log_dir / f"{name}_run.log")
        if again != figures:
            raise PowerError(f"the {name} run differs from the first run")
        if not dump.is_file() or dump.stat().st_size == 0:
            raise PowerError(f"the {name} run wrote no activity file")
        cut_dump(dump, end * 1000)
        log(f"dump {name}: {dump.stat().st_size / 1e6:.0f} MB in {seconds:.0f} s")
        result = {}
        for corner in CORNERS:
            result[corner] = analyse(args, name, corner, dump, out_dir, log_dir)
            log(f"power {name} {corner}: {result[corner]['seconds']:.0f} s in OpenSTA")
        if not args.keep_dumps:
            dump.unlink()
        return result

    with ThreadPoolExecutor(max_workers=max(1, min(2, args.jobs))) as pool:
        results = dict(zip(WINDOWS, pool.map(window_power, WINDOWS)))
    return windows, results, build_seconds


def report(args, out_dir, windows, results, seconds):
    failed = []
    say()
    say(f"{'window':<10} {'corner':<6} {'ns':>8} {'cells mW':>10} {'macro mW':>10} {'annotated pins':>24}")
    for name, corners in results.items():
        begin, end = windows[name]
        for corner, result in corners.items():
            say(f"{name:<10} {corner:<6} {end - begin:>8} {result['cells_mw']:>10.3f} "
                f"{result['macro_mw']:>10.3f} {result['annotated']:>9} of {result['pins']:<9} "
                f"{100 * result['share']:5.1f}%")
            if result["share"] < ANNOTATED_MIN:
                failed.append(f"{name} at {corner} annotates {100 * result['share']:.1f}% of the pins, "
                              f"below {100 * ANNOTATED_MIN:.0f}%")

    ratios = {}
    say()
    for corner in CORNERS:
        idle = results["idle"][corner]["cells_mw"]
        workload = results["workload"][corner]["cells_mw"]
        ratio = idle / workload if workload > 0 else float("inf")
        ratios[corner] = {"idle_mw": idle, "workload_mw": workload, "ratio": ratio}
        judged = "judged" if corner == JUDGED else "not judged"
        say(f"{corner} idle standard-cell power      {idle:9.3f} mW")
        say(f"{corner} workload standard-cell power  {workload:9.3f} mW")
        say(f"{corner} ratio                         {100 * ratio:9.2f} %  ({judged})")
    ratio = ratios[JUDGED]["ratio"]
    if ratio > IDLE_LIMIT:
        failed.append(f"idle power is {100 * ratio:.2f}% of the workload's at {JUDGED}, "
                      f"above {100 * IDLE_LIMIT:.0f}%")
    say(f"limit at {JUDGED}                        {100 * IDLE_LIMIT:9.2f} %")
    say(f"run time                         {seconds:9.0f} s")

    summary = {"idle_mw": ratios[JUDGED]["idle_mw"], "workload_mw": ratios[JUDGED]["workload_mw"],
               "ratio": ratio, "limit": IDLE_LIMIT, "corner": JUDGED, "corners": ratios,
               "windows_ns": windows, "results": results, "netlist": str(args.netlist),
               "spef": str(args.spef or ""), "passed": not failed}
    (out_dir / "power.json").write_text(json.dumps(summary, indent=2) + "\n")
    for failure in failed:
        log(f"fail: {failure}")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Idle against workload standard-cell power")
    parser.add_argument("--netlist", default=str(ROOT / "build/flow/final.v"))
    parser.add_argument("--spef", default=str(ROOT / "build/flow/final.spef"),
                        help="parasitics; an empty value reads none")
    parser.add_argument("--out", default=str(ROOT / "build/power"))
    parser.add_argument("--scope", default=DUMP_SCOPE, help="scope of the netlist in the dump")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs; at most two runs at once")
    parser.add_argument("--keep-dumps", action="store_true")
    args = parser.parse_args()
    args.netlist = Path(os.path.abspath(args.netlist))
    args.spef = Path(os.path.abspath(args.spef)) if args.spef else None
    out_dir = Path(os.path.abspath(args.out))
    start = time.monotonic()

    # A check that cannot run fails.
    try:
        windows, results, _ = measure(args, out_dir)
        passed = report(args, out_dir, windows, results, time.monotonic() - start)
    except Exception as error:
        log(f"error: {error}")
        passed = False
    say("PASS" if passed else "FAIL")
    try:
        out_dir.mkdir(parents=True, exist_ok=True)
        (out_dir / "power.log").write_text("\n".join(LOG_LINES) + "\n")
    except OSError:
        pass
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
