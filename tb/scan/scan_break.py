#!/usr/bin/env python3
# =============================================================================
# scan_break.py
# Copy of a netlist with one scan chain broken
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from scan_prep import CHAINS, INSTANCE, PrepError, plain_name, read_report  # noqa: E402

SCAN_INPUT = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def find_scan_input(lines, instance):
    """Return (line index, match) of the SI connection of an instance."""
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or plain_name(match.group(2)) != instance:
            continue
        for offset in range(index, min(index + 64, len(lines))):
            pin = SCAN_INPUT.search(lines[offset])
            if pin:
                return offset, pin
            if ");" in lines[offset]:
                break
        raise PrepError(f"instance {instance} has no SI connection")
    raise PrepError(f"instance {instance} not found")


def middle_flop(order_path, chain):
    flops = []
    for line in order_path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(chain) and fields[3].startswith("SDF"):
            flops.append(plain_name(fields[2]))
    if not flops:
        raise PrepError(f"{order_path}: no flops listed for chain {chain}")
    return flops[len(flops) // 2], len(flops) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=("tie", "swap"), default="tie")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    chains = read_report(args.chains)
    if args.chain not in chains:
        raise PrepError(f"chain {args.chain} has no line in {args.chains}")
    lines = args.netlist.read_text().splitlines(keepends=True)

    # Tie: SI of one flop to 0, mid-chain where the order report exists.
    # Swap: SI of the first flops of two neighbouring chains exchanged.
    if args.mode == "tie":
        order = args.chains.with_name("chain_order.txt")
        if order.is_file():
            target, position = middle_flop(order, args.chain)
        else:
            target, position = plain_name(chains[args.chain]["last"]), chains[args.chain]["flops"] - 1
        index, pin = find_scan_input(lines, target)
        lines[index] = lines[index][:pin.start()] + ".SI(1'b0)" + lines[index][pin.end():]
        print(f"broken: chain {args.chain}, SI of {target} (flop {position}) tied to 0")
    else:
        other = (args.chain + 1) % CHAINS
        if other not in chains:
            raise PrepError(f"chain {other} has no line in {args.chains}")
        targets = [plain_name(chains[c]["first"]) for c in (args.chain, other)]
        found = [find_scan_input(lines, target) for target in targets]
        nets = [pin.group(1).strip() for _, pin in found]
        for (index, pin), net in zip(found, reversed(nets)):
            lines[index] = lines[index][:pin.start()] + f".SI({net} )" + lines[index][pin.end():]
        print(f"broken: SI nets of {targets[0]} (chain {args.chain}) and {targets[1]} (chain {other}) swapped")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PrepError as error:
        print(f"SCAN FAIL: {error}")
        sys.exit(2)
