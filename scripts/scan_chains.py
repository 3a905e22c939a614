#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py  Scan chain definitions for the tester
# ----------------------------------------------------------------------------

# The order comes from the layout's chain reports. Each chain is then traced
# through the routed netlists, across buffers, lockup latches and partition
# pins, and the file is written only if the trace gives the same order.

import argparse
import re
import sys

FLOP_EDGES = {"SDFH": "rising", "SDFL": "falling", "DFFASRHQN": "rising"}
SCAN_FLOPS = ("SDFH", "SDFL")
MUXED_FLOPS = ("DFFASRHQN",)
SCAN_MUX = "AO22"
FLOPS = ("DFF", "SDF", "ASYNC_DFF")
LOCKUP_PREFIX = "DLL"
PASS_CELLS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
PARTITION = "seaway_part"
PARTITION_CHAINS = 4

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


# ============================================================================
# Reports
# ============================================================================

def read_chains(path):
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            match = re.match(r"chain (\d+) length (\d+) (\S+) (\S+)$", line.strip())
            if match:
                current = int(match.group(1))
                chains[current] = {"length": int(match.group(2)), "scan_in": match.group(3),
                                   "scan_out": match.group(4), "members": []}
            elif current is not None and len(words) == 1:
                chains[current]["members"].append(words[0].replace("\\", ""))
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    return chains


def read_lockups(path):
    lockups = {}
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            match = re.match(r"(\S+) chain (\d+) (\S+) after (\S+) before (\S+)$", line.strip())
            if not match:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            lockups[match.group(5).replace("\\", "")] = (match.group(1), match.group(3))
    return lockups


def read_partition_map(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"chain (\d+) (\S+) (\S+) (\S+)$", line.strip())
            if match:
                chains[int(match.group(1))] = (match.group(2), match.group(3), match.group(4))
            elif line.strip():
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    return chains


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        text = re.sub(r"//[^\n]*", "", open(path).read())
        body = text[text.index(";") + 1:text.index("endmodule")]
        for statement in body.split(";"):
            match = CELL.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            cell, name = match.group(1), match.group(2).lstrip("\\")
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net.lstrip("\\")
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(cell, pin):
        if cell == PARTITION:
            return pin.startswith(("scan_out", "tout", "tin_credit", "cup_", "bist_fail", "evt_", "init_busy",
                                   "idle"))
        return pin in ("Y", "Q", "QN", "GCLK", "CON", "SN")

    def clock_path(self, name):
        """Port that clocks an instance, through buffers, inverters and clock
        gates, and the number of inverters on the way."""
        net = self.pins[name].get("CLK")
        inversions = 0
        for _ in range(32):
            if net is None:
                return None, inversions
            if net not in self.drivers:
                return net, inversions
            driver, _ = self.drivers[net]
            inversions += self.cells[driver].startswith(INVERTERS)
            pins = self.pins[driver]
            net = pins.get("CLK", pins.get("A"))
        return None, inversions

    def clock(self, name):
        return self.clock_path(name)[0]

    def muxed_flop(self, mux):
        """Flop with a clear whose D pin the scan mux drives, across buffers."""
        pending = [self.pins[mux].get("Y")]
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, []):
                if pin == "D" and self.cells[name].startswith(MUXED_FLOPS):
                    return name
                if pin == "A" and self.cells[name].startswith(PASS_CELLS):
                    pending.append(self.pins[name]["Y"])
        return None

    def flops(self):
        return {name for name, cell in self.cells.items() if cell.startswith(FLOPS)}

    def successors(self, net):
        """Chain elements that a net feeds, across buffers and inverters, with
        the number of inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if pin == "SI" and cell.startswith(SCAN_FLOPS):
                    found.append(("flop", name, inversions))
                elif pin == "B1" and cell.startswith(SCAN_MUX) and self.muxed_flop(name):
                    found.append(("flop", self.muxed_flop(name), inversions))
                elif pin == "D" and cell.startswith(LOCKUP_PREFIX):
                    found.append(("lockup", name, inversions))
                elif pin == "A" and cell.startswith(PASS_CELLS):
                    pending.append((self.pins[name]["Y"], inversions))
                elif pin == "A" and cell.startswith(INVERTERS):
                    pending.append((self.pins[name]["Y"], inversions + 1))
                elif cell == PARTITION and pin.startswith("scan_in["):
                    found.append(("partition", f"{name}/{pin}", inversions))
        return found

    def trace(self, start, partitions=None):
        """Elements of the chain that starts at a port, up to its scan_out,
        each with the inverters in the wire ahead of it."""
        elements = []
        net = start
        carried = 0
        for _ in range(100000):
            following = self.successors(net)
            if len(following) != 1:
                raise ValueError(f"chain from {start}: net {net} feeds {len(following)} chain elements")
            kind, name, inversions = following[0]
            inversions += carried
            carried = 0
            if kind == "port":
                return elements, name, inversions
            if kind == "partition":
                instance, pin = name.split("/")
                inner, _, carried = partitions.trace(pin)
                for index, (inner_kind, member, count) in enumerate(inner):
                    elements.append((inner_kind, f"{instance}.{member}", count + (inversions if index == 0 else 0)))
                net = self.pins[instance][pin.replace("scan_in", "scan_out")]
                continue
            elements.append((kind, name, inversions))
            net = self.pins[name]["QN" if kind == "flop" else "Q"]
        raise ValueError(f"chain from {start} does not end")


# ============================================================================
# Definitions
# ============================================================================

def edge_of(cell, inversions=0):
    """Edge of a flop's master, turned by the inverters in front of its clock."""
    edge = next((e for prefix, e in FLOP_EDGES.items() if cell.startswith(prefix)), "")
    if edge and inversions % 2:
        edge = "falling" if edge == "rising" else "rising"
    return edge


def definitions(level, chains, lockups, partition_map, partition_chains, top, part):
    """One record a chain: ports, owner and elements in shift order."""
    records = []
    count = len(partition_map) + len(chains) if level == "seaway" else len(chains)
    for index in range(count):
        if index in partition_map:
            instance, inner_in, inner_out = partition_map[index]
            inner = partition_chains[index % PARTITION_CHAINS]
            members = [f"{instance}.{member}" for member in inner["members"]]
            record = {"chain": index, "level": f"{PARTITION} {instance}", "scan_in": f"scan_in[{index}]",
                      "scan_out": f"scan_out[{index}]", "length": inner["length"], "members": members,
                      "netlist": part, "prefix": f"{instance}."}
        else:
            chain = chains[index]
            members = list(chain["members"])
            with_latches = [members[0]]
            for member in members[1:]:
                if member in lockups:
                    with_latches.append(lockups[member][0])
                with_latches.append(member)
            record = {"chain": index, "level": level if level == PARTITION else "seaway", "scan_in": chain["scan_in"],
                      "scan_out": chain["scan_out"], "length": chain["length"], "members": with_latches,
                      "netlist": part if level == PARTITION else top, "prefix": ""}
        records.append(record)
    return records


def check_and_describe(record, top, part):
    """Traces the chain, compares it with the report and adds each element's cell and clock."""
    if record["prefix"]:
        traced, end, tail = top.trace(record["scan_in"], part)
    else:
        traced, end, tail = record["netlist"].trace(record["scan_in"], part)
    names = [name for _, name, _ in traced]
    if names != record["members"]:
        first = next((i for i, (a, b) in enumerate(zip(names, record["members"])) if a != b),
                     min(len(names), len(record["members"])))
        raise ValueError(f"chain {record['chain']}: the netlist and the report part at element {first + 1}")
    if end != record["scan_out"]:
        raise ValueError(f"chain {record['chain']}: ends at {end}, not {record['scan_out']}")
    elements = []
    for kind, name, inversions in traced:
        netlist, local = (part, name[len(record["prefix"]):]) if record["prefix"] else (record["netlist"], name)
        cell = netlist.cells[local]
        clock, clock_inversions = netlist.clock_path(local)
        if record["prefix"] and clock == "clk":
            clock = top.clock_of_pin(record["prefix"].rstrip("."), "clk")
        if clock is None:
            raise ValueError(f"chain {record['chain']}: no clock port found for {name}")
        elements.append((kind, name, cell, clock, edge_of(cell, clock_inversions)))
    flops = sum(1 for kind, *_ in elements if kind == "flop")
    record["inversions"] = flops + sum(inversions for *_, inversions in traced) + tail
    if flops != record["length"]:
        raise ValueError(f"chain {record['chain']}: {flops} flops, the report says {record['length']}")
    record["elements"] = elements
    return record


def clock_of_pin(self, instance, pin):
    net = self.pins[instance][pin]
    for _ in range(32):
        if net not in self.drivers:
            return net
        driver, _ = self.drivers[net]
        pins = self.pins[driver]
        net = pins.get("CLK", pins.get("A"))
    return None


Netlist.clock_of_pin = clock_of_pin


def unchained(records, top, part):
    """Flops of the netlists that no chain holds, partition flops once for
    every partition instance."""
    chained = {name for record in records for kind, name, *_ in record["elements"] if kind == "flop"}
    if top is None:
        return sorted(part.flops() - chained)
    flops = set(top.flops())
    for instance, cell in top.cells.items():
        if cell == PARTITION:
            flops |= {f"{instance}.{name}" for name in part.flops()}
    return sorted(flops - chained)


def write(records, output, level, sources):
    lines = [f"# {output.split('/')[-1]}  Scan chains of {level}",
             "# Generated by scripts/scan_chains.py from the chain reports below, and traced",
             "# through the routed netlist. Do not edit."] + [f"#   {source}" for source in sources] + [
             "#",
             "# Shift order runs from scan_in to scan_out. Scan flops are SDFHx1 (rising edge)",
             "# or SDFLx1 (falling edge). Flops with an asynchronous clear are DFFASRHQNx1,",
             "# which take the chain through an AO22 scan mux on D and clock on the falling",
             "# edge behind a clock inverter. Every flop has QN only, so each flop inverts",
             "# and a chain of odd length delivers its data inverted. Lockup latches are",
             "# DLLx1, open while their clock is low, and do not invert.",
             "#",
             "# chain  level               scan_in       scan_out       length  inverts  clocks",
             ]
    for record in records:
        clocks = []
        for kind, _, cell, clock, edge in record["elements"]:
            if kind == "flop":
                tag = clock + ("" if edge == "rising" else " falling")
                if not clocks or clocks[-1] != tag:
                    clocks.append(tag)
        record["clocks"] = clocks
        lines.append(f"# {record['chain']:<5}  {record['level']:<18}  {record['scan_in']:<12}  {record['scan_out']:<13}"
                     f"  {record['length']:>6}  {'yes' if record['inversions'] % 2 else 'no':<7}  {' > '.join(clocks)}")
    for record in records:
        lines += ["", f"chain {record['chain']}",
                  f"  level     {record['level']}",
                  f"  scan_in   {record['scan_in']}",
                  f"  scan_out  {record['scan_out']}",
                  f"  length    {record['length']}",
                  f"  inverts   {'yes' if record['inversions'] % 2 else 'no'}"]
        position = 0
        current = None
        for kind, name, cell, clock, edge in record["elements"]:
            if kind == "lockup":
                lines.append(f"  lockup    {name} {cell} {clock}")
                continue
            position += 1
            tag = clock + ("" if edge == "rising" else " falling")
            if tag != current:
                lines.append(f"  clock     {tag} from flop {position}")
                current = tag
            lines.append(f"  flop {position:>5} {name}")
        lines.append(f"end chain {record['chain']}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["seaway", PARTITION])
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lockups")
    parser.add_argument("--partition-map")
    parser.add_argument("--partition-chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        chains = read_chains(options.chains)
        sources = [options.chains]
        if options.level == "seaway":
            lockups = read_lockups(options.lockups)
            partition_map = read_partition_map(options.partition_map)
            partition_chains = read_chains(options.partition_chains)
            sources += [options.lockups, options.partition_map, options.partition_chains]
            top = Netlist(options.netlist)
            part = Netlist(options.partition_netlist)
        else:
            lockups, partition_map, partition_chains = {}, {}, {}
            top = None
            part = Netlist(options.netlist)
        records = definitions(options.level, chains, lockups, partition_map, partition_chains, top, part)
        records = [check_and_describe(record, top, part) for record in records]
        missing = unchained(records, top, part)
        if missing:
            raise ValueError(f"{len(missing)} flops on no chain: {', '.join(missing[:4])}")
    except (ValueError, KeyError, OSError) as error:
        print(f"FAIL scan chains  {error}")
        return 1

    write(records, options.output, options.level, sources)
    latches = sum(1 for record in records for kind, *_ in record["elements"] if kind == "lockup")
    print(f"PASS scan chains  {len(records)} chains, {sum(r['length'] for r in records)} flops, "
          f"{latches} lockup latches traced in the netlist, {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
