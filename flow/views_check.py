# ============================================================================
# views_check.py : agreement of the integration views
# ============================================================================
# Usage: python3 flow/views_check.py --views DIR --top NAME --corners SLOW... FAST
#          --cell-lef LEF... --sdc SDC... [--spef]
# Corners are named from the slowest to the fastest.

import argparse
import collections
import filecmp
import os
import re
import sys

# At the smallest load, the fast model's clock-to-output delays were 0.45 to
# 0.50 of the slow model's on the placed database, and 0.96 to 1.01 when
# both corners were written from one session. Each must be below this ratio.
CORNER_RATIO_MAX = 0.8


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--spef", action="store_true")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def lef_macros(path):
    macros = {}
    with open(path) as source:
        text = source.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
            use = re.search(r"USE\s+(\S+)", pin_body)
            pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
        macros[name] = {"pins": pins, "obstructed": bool(re.search(r"^\s*OBS\b", body, re.M)),
                        "class": re.search(r"^\s*CLASS\s+([^;]+);", body, re.M).group(1).strip()}
    return macros


def verilog_ports(path, top):
    ports = {}
    masters = collections.Counter()
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:2] == ["module", top] or words[:1] == ["module"] and words[1].startswith(top + "("):
                inside = True
                continue
            if not inside:
                continue
            if words[:1] == ["endmodule"]:
                break
            if words[:1] in (["input"], ["output"], ["inout"]):
                match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;", line)
                kind, high, low, name = match.groups()
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            elif len(words) >= 2 and re.fullmatch(r"[A-Za-z_]\w*", words[0]) and words[0] not in ("wire", "assign"):
                masters[words[0]] += 1
    return ports, masters


# Pins, directions and the clock-to-output delays of a write_timing_model
# library. The delay kept for each edge arc is the table's value at the
# smallest load, which holds the clock insertion and the register's own delay.
def liberty_view(path):
    library = cell = None
    pins = {}
    supplies = {}
    arcs = {}
    pin = supply = related = kind = None
    table = None
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            match = re.match(r'library\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match:
                library = match.group(1)
                continue
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'(pin|bus|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match:
                pin = match.group(2) if match.group(1) == "pin" else None
                supply = match.group(2) if match.group(1) == "pg_pin" else None
                continue
            match = re.match(r"pg_type\s*:\s*(\w+)", stripped)
            if match and supply:
                supplies[supply] = match.group(1)
                continue
            match = re.match(r"direction\s*:\s*(\w+)", stripped)
            if match and pin:
                pins[pin] = match.group(1)
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', stripped)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(cell_rise|cell_fall)\s*\(", stripped)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'values\s*\(\s*"([^"]*)"', stripped)
            if match and table and kind in ("rising_edge", "falling_edge"):
                arcs[(pin, related, kind, table)] = min(float(value) for value in match.group(1).split(","))
                table = None
    return library, cell, pins, supplies, arcs


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    failures = []

    def name(suffix):
        return os.path.join(arguments.views, arguments.top + suffix)

    needed = [name(".lef"), name(".v")] + [name(f"_{corner}.lib") for corner in arguments.corners]
    needed += [os.path.join(arguments.views, os.path.basename(sdc)) for sdc in arguments.sdc]
    if arguments.spef:
        needed.append(name(".spef"))
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        print("\n".join(f"views: FAIL {path} is missing" for path in missing))
        return 1

    # Abstract
    macros = lef_macros(name(".lef"))
    if list(macros) != [arguments.top]:
        failures.append(f"abstract holds macros {list(macros)}, expected only {arguments.top}")
        return report(failures)
    abstract = macros[arguments.top]
    if abstract["class"] != "BLOCK":
        failures.append(f"abstract class is {abstract['class']}")
    if not abstract["obstructed"]:
        failures.append("abstract has no obstructions")
    supplies = {pin: use for pin, (direction, use) in abstract["pins"].items() if use in ("POWER", "GROUND")}
    if sorted(supplies.values()) != ["GROUND", "POWER"]:
        failures.append(f"abstract supply pins are {supplies}, expected one POWER and one GROUND")
    lef_signals = {pin: direction.lower() for pin, (direction, use) in abstract["pins"].items()
                   if use not in ("POWER", "GROUND")}

    # Netlist
    ports, masters = verilog_ports(name(".v"), arguments.top)
    if lef_signals != ports:
        failures.append(f"abstract and netlist differ on {len(set(lef_signals.items()) ^ set(ports.items()))} pins or directions")
    physical_only = set()
    for lef in arguments.cell_lef:
        for master, view in lef_macros(lef).items():
            if all(use in ("POWER", "GROUND") for direction, use in view["pins"].values()):
                physical_only.add(master)
    left_in = sorted(master for master in masters if master in physical_only)
    if left_in:
        failures.append(f"netlist instantiates physical-only cells {left_in[:5]}")

    # Timing models, from the slowest corner to the fastest
    previous = None
    for corner in arguments.corners:
        library, cell, pins, pg_pins, arcs = liberty_view(name(f"_{corner}.lib"))
        if library != f"{arguments.top}_{corner}" or cell != arguments.top:
            failures.append(f"{corner} model is library {library} cell {cell}")
        if pins != ports:
            failures.append(f"{corner} model and netlist differ on {len(set(pins.items()) ^ set(ports.items()))} pins or directions")
        expected_pg = {pin: "primary_" + use.lower() for pin, use in supplies.items()}
        if pg_pins != expected_pg:
            failures.append(f"{corner} model supply pins are {pg_pins}, the abstract's {expected_pg}")
        if not arcs:
            failures.append(f"{corner} model has no clock-to-output arc")
        worst = max(arcs.values(), default=0.0)
        print(f"views: {corner:5} {len(pins)} pins, {len(arcs)} clock-to-output tables, largest {worst:.1f} ps at the smallest load")
        if previous:
            slower_corner, slower_arcs = previous
            if set(arcs) != set(slower_arcs):
                failures.append(f"{corner} and {slower_corner} models have different clock-to-output arcs")
            not_faster = [key for key in arcs if key in slower_arcs
                          and arcs[key] >= CORNER_RATIO_MAX * slower_arcs[key]]
            if not_faster:
                pin, related, kind, table = not_faster[0]
                failures.append(f"{len(not_faster)} clock-to-output tables of the {corner} model are not below"
                                f" {CORNER_RATIO_MAX} of the {slower_corner} model's (first {pin} from {related}"
                                f" {table} {arcs[not_faster[0]]:.1f} ps against {slower_arcs[not_faster[0]]:.1f} ps)")
        previous = (corner, arcs)

    # Parasitics and constraints
    if arguments.spef:
        with open(name(".spef")) as source:
            head = source.read(4096)
            nets = head.count("*D_NET") + sum(line.startswith("*D_NET") for line in source)
        if not re.search(rf'^\*DESIGN\s+"{re.escape(arguments.top)}"', head, re.M):
            failures.append("SPEF names another design")
        if not nets:
            failures.append("SPEF holds no net")
    for sdc in arguments.sdc:
        if not filecmp.cmp(sdc, os.path.join(arguments.views, os.path.basename(sdc)), shallow=False):
            failures.append(f"{os.path.basename(sdc)} differs from {sdc}")

    print(f"views: {len(ports)} signal pins and {len(supplies)} supply pins in abstract, netlist and models")
    return report(failures)


def report(failures):
    for failure in failures:
        print(f"views: FAIL {failure}")
    if failures:
        print(f"views: {len(failures)} failures")
        return 1
    print("views: all views agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
