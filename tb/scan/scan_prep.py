#!/usr/bin/env python3
# =============================================================================
# scan_prep.py
# Chain report and netlist checks before the shift run
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
TOP = "tacora_trk"
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
REPORT_LINE = re.compile(
    r"^chain\s+(\d+)\s+flops\s+(\d+)\s+latches\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)


class PrepError(Exception):
    pass


# The netlist escapes a name with a leading backslash, the reports escape
# every bracket, so both are compared without backslashes.
def plain_name(name):
    return name.replace("\\", "")


def read_report(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = REPORT_LINE.match(line.strip())
        if not match:
            raise PrepError(f"{path}:{number}: cannot parse '{line.strip()}'")
        chain, flops, latches = (int(match.group(k)) for k in (1, 2, 3))
        if chain >= CHAINS:
            raise PrepError(f"{path}:{number}: chain {chain} outside 0..{CHAINS - 1}")
        if chain in chains:
            raise PrepError(f"{path}:{number}: chain {chain} listed twice")
        if flops < 1:
            raise PrepError(f"{path}:{number}: chain {chain} has no flops")
        chains[chain] = dict(flops=flops, latches=latches,
                             first=match.group(4), last=match.group(5))
    return chains


def read_netlist(path):
    instances = {}
    module = None
    tops = 0
    with path.open() as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master == "module":
                module = name
                tops += name == TOP
            elif module == TOP:
                instances[plain_name(name)] = master
    if tops != 1:
        raise PrepError(f"{path}: expected one module {TOP}, found {tops}")
    if not instances:
        raise PrepError(f"{path}: module {TOP} holds no instances")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--models", type=Path, nargs="+", required=True)
    parser.add_argument("--stubs", type=Path, required=True)
    parser.add_argument("--plusargs", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.chains, *args.models):
        if not path.is_file():
            raise PrepError(f"{path}: no such file")

    chains = read_report(args.chains)
    instances = read_netlist(args.netlist)

    # Cell models
    modelled = set()
    for path in args.models:
        modelled.update(MODULE.findall(path.read_text()))
    masters = set(instances.values())
    physical = sorted(m for m in masters - modelled if PHYSICAL_CELLS.match(m))
    unknown = sorted(masters - modelled - set(physical))
    if unknown:
        raise PrepError(f"no model for {len(unknown)} cells: {' '.join(unknown[:20])}")
    args.stubs.write_text("".join(f"module {name} ();\nendmodule\n" for name in physical))

    # Report against netlist
    for chain, entry in sorted(chains.items()):
        for end in ("first", "last"):
            name = plain_name(entry[end])
            if name not in instances:
                raise PrepError(f"chain {chain}: {end} instance {name} is not in {args.netlist}")

    lengths = []
    for chain in range(CHAINS):
        if chain in chains:
            entry = chains[chain]
            print(f"chain {chain}  flops {entry['flops']:6d}  latches {entry['latches']:3d}"
                  f"  first {entry['first']}  last {entry['last']}")
            lengths.append(entry["flops"])
        else:
            print(f"chain {chain}  no line in {args.chains}")
            lengths.append(-1)
    scan_flops = sum(1 for master in instances.values() if master.startswith("SDF"))
    args.plusargs.write_text(f"+lengths={','.join(map(str, lengths))} +flops={scan_flops}\n")
    print(f"netlist: {len(instances)} instances, {len(masters)} cell types, "
          f"{len(physical)} physical cell types stubbed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PrepError as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(2)
