#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_plan.py  Shift latency and inversion of each chain for the testbench
# ----------------------------------------------------------------------------

# The plan comes from the chain reports, the cell of each flop and the
# inverters in front of its clock pin, not from the scan wiring, which the
# simulation is there to test. Every chain element is a rising-edge flop
# (SDFH, or DFFASRHQN behind its scan mux), a falling-edge flop (SDFL, or
# either of the others behind a clock inverter) or a latch open while its
# clock is low (the lockup latches). Times count half cycles from the rising
# edge after which the tester drives a bit, so that rising edges are even and
# falling edges odd.

import argparse
import re
import sys

from scan_chains import Netlist

FLOP_KINDS = {"SDFH": "rise", "SDFL": "fall", "DFFASRHQN": "rise"}


def read_chains(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            match = re.match(r"chain (\d+) length (\d+) ", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"length": int(match.group(2)), "members": []}
            elif current is not None and len(words) == 1:
                chains[current]["members"].append(words[0].replace("\\", ""))
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    return chains


def read_lockups(path):
    """Latches inside top chains, keyed by the flop that they feed."""
    before = {}
    if path is None:
        return before
    with open(path) as report:
        for line in report:
            match = re.match(r"(\S+) chain (\d+) \S+ after (\S+) before (\S+)$", line.strip())
            if not match:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            before[match.group(4).replace("\\", "")] = match.group(1)
    return before


def read_kinds(netlists, wanted):
    """Edge of each wanted flop, from its cell and its clock's inverters, in
    the first netlist that holds it."""
    kinds = {}
    for netlist in netlists:
        for name in wanted - kinds.keys():
            cell = netlist.cells.get(name)
            if cell is None:
                continue
            kind = next((k for prefix, k in FLOP_KINDS.items() if cell.startswith(prefix)), None)
            if kind is None:
                raise ValueError(f"{name} is a {cell}, not a scan flop")
            if netlist.clock_path(name)[1] % 2:
                kind = "rise" if kind == "fall" else "fall"
            kinds[name] = kind
    return kinds


def latency(kinds):
    """Rising edges from a bit driven at scan_in until scan_out shows it."""
    time = 0
    for kind in kinds:
        if kind == "rise":
            time = time + 2 - time % 2
        elif kind == "fall":
            time = time + 1 + time % 2
        elif kind == "latch":
            time = time if time % 2 else time + 1
    return time // 2


def plan(chains, flop_kinds, lockups):
    rows = []
    for index, chain in sorted(chains.items()):
        lockup, members = chain["members"][0], chain["members"][1:]
        if len(members) != chain["length"]:
            raise ValueError(f"chain {index} lists {len(members)} flops, not {chain['length']}")
        kinds = ["latch"]
        for member in members:
            kind = flop_kinds.get(member)
            if kind is None:
                raise ValueError(f"chain {index}: {member} is not in the netlist")
            if member in lockups:
                kinds.append("latch")
            kinds.append(kind)
        rows.append((index, latency(kinds), len(members) % 2, lockup))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain report of the level")
    parser.add_argument("--lockups", help="report of the latches inside the top's chains")
    parser.add_argument("--partition-chains", help="chain report of the partition, for the top's chains 0 to 23")
    parser.add_argument("--partition-map", help="partition chains as the top's stitching lists them")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        lockups = read_lockups(args.lockups)
        netlists = [Netlist(path) for path in args.netlist]
        wanted = {m for c in chains.values() for m in c["members"][1:]}
        rows = plan(chains, read_kinds(netlists, wanted), lockups)

        # The top's ports 4p to 4p+3 carry partition p's chains 0 to 3, which
        # are looked up in the last netlist, the partition's, first.
        if args.partition_map:
            part_chains = read_chains(args.partition_chains)
            wanted = {m for c in part_chains.values() for m in c["members"][1:]}
            part_rows = {index: row for index, *row in plan(part_chains, read_kinds(netlists[::-1], wanted), {})}
            with open(args.partition_map) as report:
                for line in report:
                    match = re.match(r"chain (\d+) (\S+) scan_in", line)
                    if match:
                        index = int(match.group(1))
                        rows.append((index, *part_rows[index % len(part_rows)][:2], match.group(2)))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan plan      {error}")
        sys.exit(1)

    with open(args.output, "w") as output:
        for index, shift, parity, first in sorted(rows):
            output.write(f"{index} {shift} {parity}\n")
    lengths = [shift for _, shift, _, _ in rows]
    print(f"scan plan: {len(rows)} chains, {min(lengths)} to {max(lengths)} shifts, written to {args.output}")


if __name__ == "__main__":
    main()
