#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_plan.py  Shift latency and inversion of each chain for the testbench
# ----------------------------------------------------------------------------

# The plan comes from the chain reports and the cell of each flop alone, not
# from the netlist's wiring, which the simulation is there to test. Every
# chain element is a rising-edge flop (SDFH), a falling-edge flop (SDFL) or a
# latch open while its clock is low (the lockup latches). Times count half
# cycles from the rising edge after which the tester drives a bit, so that
# rising edges are even and falling edges odd.

import argparse
import re
import sys

FLOP_KINDS = {"SDFH": "rise", "SDFL": "fall"}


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


def read_masters(paths, wanted):
    masters = {}
    cell = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for path in paths:
        with open(path) as netlist:
            for line in netlist:
                match = cell.match(line)
                if match:
                    name = match.group(2).lstrip("\\")
                    if name in wanted:
                        masters[name] = match.group(1)
    return masters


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


def plan(chains, masters, lockups):
    rows = []
    for index, chain in sorted(chains.items()):
        lockup, members = chain["members"][0], chain["members"][1:]
        if len(members) != chain["length"]:
            raise ValueError(f"chain {index} lists {len(members)} flops, not {chain['length']}")
        kinds = ["latch"]
        for member in members:
            master = masters.get(member)
            if master is None:
                raise ValueError(f"chain {index}: {member} is not in the netlist")
            kind = next((k for prefix, k in FLOP_KINDS.items() if master.startswith(prefix)), None)
            if kind is None:
                raise ValueError(f"chain {index}: {member} is a {master}, not a scan flop")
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
        wanted = {m for c in chains.values() for m in c["members"]}
        part_chains = read_chains(args.partition_chains) if args.partition_chains else {}
        wanted |= {m for c in part_chains.values() for m in c["members"]}
        masters = read_masters(args.netlist, wanted)
        rows = plan(chains, masters, lockups)

        # The top's ports 4p to 4p+3 carry partition p's chains 0 to 3.
        if args.partition_map:
            part_rows = {index: row for index, *row in plan(part_chains, masters, {})}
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
