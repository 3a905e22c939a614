#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_counts.py  Cell counts per unit of a flat netlist
# ----------------------------------------------------------------------------

# Registers and memories carry their unit in their names. Logic does not, so
# each logic cell is counted with the unit of the first register, memory or
# clock gate that it feeds, found by walking back from their inputs in name
# order. Logic that feeds only output ports is counted as level glue.

import argparse
import collections
import re
import sys

CELL_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG")


def read_cells(path, top):
    """Cells of the module top: name -> (master, {pin: net})."""
    cells = {}
    inside = False
    current = None
    text = ""
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            if current is None:
                match = CELL_START.match(line)
                if match and match.group(1) not in KEYWORDS:
                    current = (match.group(1), match.group(2).lstrip("\\").strip())
                    text = line[match.end():]
                    if ");" in text:
                        cells[current[1]] = (current[0], pins_of(text))
                        current = None
                continue
            text += line
            if line.strip().endswith(");"):
                cells[current[1]] = (current[0], pins_of(text))
                current = None
    return cells


def pins_of(text):
    pins = {}
    for pin, net in PIN.findall(text):
        pins[pin] = net.strip().lstrip("\\")
    return pins


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def unit_of(name, depth):
    parts = re.split(r"[./]", name)
    if len(parts) == 1:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


def flavour(master):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix) and "ASAP7" in master:
            return name
    return "macro"


def attribute(cells, depth):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or base_pin(pin) in OUTPUT_PINS:
                driver[net] = name

    owner = {}
    anchors = sorted(name for name, (master, _) in cells.items()
                     if master.startswith(SEQUENTIAL) or flavour(master) == "macro")
    for name in anchors:
        owner[name] = unit_of(name, depth) or "(level glue)"
    for name in anchors:
        unit = owner[name]
        stack = [net for pin, net in cells[name][1].items()
                 if pin not in OUTPUT_PINS and base_pin(pin) not in OUTPUT_PINS]
        while stack:
            source = driver.get(stack.pop())
            if source is None or source in owner:
                continue
            owner[source] = unit
            stack.extend(net for pin, net in cells[source][1].items()
                         if pin not in OUTPUT_PINS and base_pin(pin) not in OUTPUT_PINS)
    for name in cells:
        owner.setdefault(name, unit_of(name, depth) or "(level glue)")
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()

    cells = read_cells(args.netlist, args.top)
    if not cells:
        sys.exit(f"no cells of {args.top} in {args.netlist}")
    owner = attribute(cells, args.depth)

    units = collections.defaultdict(collections.Counter)
    for name, (master, _) in cells.items():
        row = units[owner[name]]
        row["cells"] += 1
        row[flavour(master)] += 1
        if master.startswith(SEQUENTIAL[:2]):
            row["registers"] += 1

    total = collections.Counter()
    for row in units.values():
        total.update(row)

    columns = ("cells", "registers", "macro", "RVT", "LVT", "SLVT")
    width = max(len(name) for name in list(units) + ["total"])
    rule = "=" * width + "  " + "  ".join("=" * 9 for _ in columns)
    print(f"Cells of {args.top} by unit, from {args.netlist.split('/')[-1]}.")
    print()
    print(rule)
    print(f"{'unit':<{width}}  " + "  ".join(f"{c:>9}" for c in columns))
    print(rule)
    for name in sorted(units):
        print(f"{name:<{width}}  " + "  ".join(f"{units[name][c]:>9}" for c in columns))
    print(f"{'total':<{width}}  " + "  ".join(f"{total[c]:>9}" for c in columns))
    print(rule)
    standard = total["cells"] - total["macro"]
    print()
    print(f"SLVT share {100.0 * total['SLVT'] / max(standard, 1):.1f}% of {standard} standard cells.")


if __name__ == "__main__":
    main()
