# ============================================================================
# views_check.py : agreement of the integration views
# ============================================================================
# Usage: python3 flow/views_check.py --views DIR --top NAME --modes MODE...
#          --corners SLOW... FAST --cell-lef LEF... [--spef] [--gds GDS]
# Corners are named from the slowest to the fastest.

import argparse
import collections
import os
import re
import sys

# At the smallest load, the fast model's clock-to-output delays were 0.45 to
# 0.50 of the slow model's on the placed database, and 0.96 to 1.01 when
# both corners were written from one session. Each corner's must be below
# this ratio of the next slower corner's.
CORNER_RATIO_MAX = 0.9

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_case_analysis", "set_disable_timing")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--spef", action="store_true")
    parser.add_argument("--gds")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
pin_layers = {}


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
            pin_layers.setdefault(name, {})[pin] = set(re.findall(r"LAYER\s+(\S+)\s*;", pin_body))
        size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
        obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
        layers = re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1)) if obstruction else []
        macros[name] = {"pins": pins, "obstructed": bool(obstruction), "obstruction_layers": layers,
                        "size": (float(size.group(1)), float(size.group(2))) if size else None,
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


# Ports that no timing path can reach: inputs that no cell reads and outputs
# that a tie cell or a constant drives. The models carry no arc on them.
def pathless_ports(path, ports):
    with open(path) as source:
        text = source.read()
    connected = {expression.strip() for expression in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", text)}
    assigned = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M))
    tied = set()
    for body in re.findall(r"^\s*TIE\w+\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        tied.update(expression.strip() for expression in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", body))
    read = set(assigned.values())
    pathless = set()
    for port, kind in ports.items():
        if kind == "input" and port not in connected and port not in read:
            pathless.add(port)
        elif kind == "output" and port not in connected:
            source_net = assigned.get(port)
            if source_net is not None and (source_net in tied or re.fullmatch(r"\d*'b[01]", source_net)):
                pathless.add(port)
    return pathless


# Pins, directions and the clock-to-output delays of a write_timing_model
# library. The delay kept for each edge arc is the table's value at the
# smallest load, which holds the clock insertion and the register's own delay.
def liberty_view(path):
    library = cell = None
    pins = {}
    supplies = {}
    arcs = {}
    timed = set()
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
                if pin:
                    timed.add(pin)
                continue
            match = re.match(r"(cell_rise|cell_fall)\s*\(", stripped)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'values\s*\(\s*"([^"]*)"', stripped)
            if match and table and kind in ("rising_edge", "falling_edge"):
                arcs[(pin, related, kind, table)] = min(float(value) for value in match.group(1).split(","))
                table = None
    return library, cell, pins, supplies, arcs, timed


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Sections between ruled titles, as (title, lines)
def sdc_view(path):
    with open(path) as source:
        lines = source.read().splitlines()
    sections = []
    title, body = "", []
    index = 0
    while index < len(lines):
        line = lines[index]
        ruled = re.match(r"^#\s*[-=]{10,}", line)
        if ruled and index + 2 < len(lines) and re.match(r"^#\s*[-=]{10,}", lines[index + 2]):
            sections.append((title, body))
            title, body = lines[index + 1].strip("# "), []
            index += 3
            continue
        body.append(line)
        index += 1
    sections.append((title, body))
    return lines, sections


def port_patterns(text):
    patterns = []
    for argument in re.findall(r"get_ports\s+(?:-filter\s+\"[^\"]*\"\s+)?(\{[^}]*\}|\S+)", text):
        argument = argument.strip("{}]")
        patterns += argument.split()
    return patterns


def matches(pattern, names):
    expression = re.compile("^" + "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")
    return [name for name in names if expression.match(name)]


def gds_outline(path, top):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    cells = [cell for cell in layout.top_cells() if cell.name == top]
    if not cells:
        return None
    box = cells[0].dbbox()
    return (box.width(), box.height())


def main():
    arguments = parse_arguments()
    failures = []

    def name(suffix):
        return os.path.join(arguments.views, arguments.top + suffix)

    def model(mode, corner):
        return name(f"_{mode}_{corner.lower()}.lib")

    needed = [name(".lef"), name(".v")]
    needed += [model(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    needed += [name(f"_{mode}.sdc") for mode in arguments.modes]
    if arguments.spef:
        needed += [name(f"_{corner.lower()}.spef") for corner in arguments.corners]
    if arguments.gds:
        needed.append(arguments.gds)
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        print("\n".join(f"views: FAIL {path} is missing" for path in missing))
        return 1

    # Abstract
    with open(name(".lef")) as source:
        if f"Generated by flow/views.tcl" not in source.read(400):
            failures.append("abstract does not name its generator")
    macros = lef_macros(name(".lef"))
    if list(macros) != [arguments.top]:
        failures.append(f"abstract holds macros {list(macros)}, expected only {arguments.top}")
        return report(failures)
    abstract = macros[arguments.top]
    if abstract["class"] != "BLOCK":
        failures.append(f"abstract class is {abstract['class']}")
    blocked = [f"M{level}" for level in range(1, 8)]
    missing_layers = [layer for layer in blocked if layer not in abstract["obstruction_layers"]]
    if missing_layers:
        failures.append(f"abstract does not block {missing_layers}")
    supplies = {pin: use for pin, (direction, use) in abstract["pins"].items() if use in ("POWER", "GROUND")}
    if sorted(supplies.values()) != ["GROUND", "POWER"]:
        failures.append(f"abstract supply pins are {supplies}, expected one POWER and one GROUND")
    lef_signals = {pin: direction.lower() for pin, (direction, use) in abstract["pins"].items()
                   if use not in ("POWER", "GROUND")}
    layers = pin_layers[arguments.top]
    off_layer = [pin for pin in lef_signals if not layers[pin] or not layers[pin] <= set(blocked[1:])]
    if off_layer:
        failures.append(f"{len(off_layer)} signal pins lie outside M2 to M7 (first {off_layer[0]})")
    off_layer = [pin for pin in supplies if layers[pin] != {"M9"}]
    if off_layer:
        failures.append(f"supply pins {off_layer} are not on M9")
    if arguments.gds:
        outline = gds_outline(arguments.gds, arguments.top)
        if outline is None:
            failures.append(f"GDS has no top cell {arguments.top}")
        elif abstract["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(outline, abstract["size"])):
            failures.append(f"abstract size {abstract['size']} differs from the GDS outline {outline}")
        else:
            print(f"views: abstract size {abstract['size'][0]:.3f} x {abstract['size'][1]:.3f} um equals the GDS outline")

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

    # Ports with an input or output delay in each mode's stand-alone SDC,
    # which that mode's models must time
    # and the SDC names them directly or through a variable set from get_ports.
    def port_set(text):
        found = set()
        for pattern in port_patterns(text):
            found.update(matches(pattern, list(ports)))
        direction = re.search(r'direction\s*==\s*(\w+)', text)
        if direction:
            found = {port for port in found if ports[port] == direction.group(1)}
        return found

    pathless = pathless_ports(name(".v"), ports)
    print(f"views: {len(pathless)} ports that no timing path reaches (unread inputs, tied outputs)")
    budgeted = {}
    for mode in arguments.modes:
        budgeted[mode] = set()
        variables = {}
        with open(name(f"_{mode}.sdc")) as source:
            for line in source:
                assignment = re.match(r"^\s*set\s+(\w+)\s+\[\s*get_ports\b(.*)\]\s*$", line)
                if assignment:
                    variables[assignment.group(1)] = port_set("get_ports" + assignment.group(2))
                    continue
                if re.match(r"^\s*set_(input|output)_delay\b", line):
                    budgeted[mode].update(port_set(line))
                    for variable in re.findall(r"\$(\w+)", line):
                        if variable not in variables:
                            failures.append(f"{mode} SDC: ${variable} in a port delay is no set of ports")
                        budgeted[mode].update(variables.get(variable, set()))
        print(f"views: {mode:5} SDC gives {len(budgeted[mode])} ports an input or output delay")

    # Timing models, in each mode from the slowest corner to the fastest
    for mode in arguments.modes:
        previous = None
        for corner in arguments.corners:
            path = model(mode, corner)
            label = f"{mode} {corner}"
            with open(path) as source:
                if "Generated by flow/views_timing.tcl" not in source.read(400):
                    failures.append(f"{label} model does not name its generator")
            library, cell, pins, pg_pins, arcs, timed = liberty_view(path)
            if library != f"{arguments.top}_{mode}_{corner.lower()}" or cell != arguments.top:
                failures.append(f"{label} model is library {library} cell {cell}")
            if pins != ports:
                failures.append(f"{label} model and netlist differ on {len(set(pins.items()) ^ set(ports.items()))} pins or directions")
            expected_pg = {pin: "primary_" + use.lower() for pin, use in supplies.items()}
            if pg_pins != expected_pg:
                failures.append(f"{label} model supply pins are {pg_pins}, the abstract's {expected_pg}")
            if not arcs:
                failures.append(f"{label} model has no clock-to-output arc")
            untimed = sorted(port for port in budgeted[mode] if port not in timed and port not in pathless)
            if untimed:
                failures.append(f"{label} model has no arc on {len(untimed)} of the {len(budgeted[mode])} ports"
                                f" that the {mode} SDC gives a budget (first {', '.join(untimed[:3])})")
            worst = max(arcs.values(), default=0.0)
            print(f"views: {mode:5} {corner} {len(pins)} pins, {len(arcs)} clock-to-output tables,"
                  f" largest {worst:.1f} ps at the smallest load")
            if previous:
                slower_corner, slower_arcs = previous
                if set(arcs) != set(slower_arcs):
                    failures.append(f"{mode} {corner} and {slower_corner} models have different clock-to-output arcs")
                not_faster = [key for key in arcs if key in slower_arcs
                              and arcs[key] >= CORNER_RATIO_MAX * slower_arcs[key]]
                if not_faster:
                    pin, related, kind, table = not_faster[0]
                    failures.append(f"{len(not_faster)} clock-to-output tables of the {mode} {corner} model are not"
                                    f" below {CORNER_RATIO_MAX} of the {slower_corner} model's (first {pin} from"
                                    f" {related} {table} {arcs[not_faster[0]]:.1f} ps against"
                                    f" {slower_arcs[not_faster[0]]:.1f} ps)")
            previous = (corner, arcs)

    # Parasitics
    if arguments.spef:
        for corner in arguments.corners:
            with open(name(f"_{corner.lower()}.spef")) as source:
                head = source.read(4096)
                nets = head.count("*D_NET") + sum(line.startswith("*D_NET") for line in source)
            if not re.search(rf'^\*DESIGN\s+"{re.escape(arguments.top)}"', head, re.M):
                failures.append(f"{corner} SPEF names another design")
            if not nets:
                failures.append(f"{corner} SPEF holds no net")

    # Stand-alone constraints
    for mode in arguments.modes:
        path = name(f"_{mode}.sdc")
        lines, sections = sdc_view(path)
        text = "\n".join(lines)
        if "Generated by flow/views_sdc.py" not in text[:600]:
            failures.append(f"{mode} SDC does not name its generator")
        sourced = [line for line in lines if re.match(r"^\s*source\b", line)]
        if sourced:
            failures.append(f"{mode} SDC sources {sourced[0].split()[1]}")
        helpers = [word for word in ("at_mean_arrival", "mean_clock_arrival", "{*}$", "$::env") if word in text]
        if helpers:
            failures.append(f"{mode} SDC still uses {helpers}")
        unmatched = [pattern for pattern in port_patterns(text) if not matches(pattern, list(ports) + list(supplies))]
        if unmatched:
            failures.append(f"{mode} SDC names ports that the netlist lacks: {unmatched[:5]}")
        for title, body in sections:
            commands = [line.split()[0] for line in body if line.strip() and not line.lstrip().startswith("#")]
            exceptions = [command for command in commands if command in EXCEPTIONS]
            reasons = [line for line in body if line.lstrip().startswith("#")]
            if exceptions and not reasons:
                failures.append(f"{mode} SDC has {exceptions[0]} without a reason in section '{title}'")
        clocks = re.findall(r"create_clock\s+-name\s+(\S+)", text)
        if not clocks:
            failures.append(f"{mode} SDC creates no clock")
        print(f"views: {mode:5} SDC stands alone, {len(clocks)} clocks, {len(port_patterns(text))} port patterns")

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
