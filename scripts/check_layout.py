#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py  Floorplan, scan and size checks on a DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# ============================================================================
# Targets
# ============================================================================

UTILIZATION_PCT = 63.0
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 35.0
HOLD_BUFFER_MAX_PCT = 7.0
CHAIN_SPREAD_MAX_PCT = 3.0
SHORT_ROW_UM = 14.0
MACRO_HALO_UM = 2.0
ALLOWED_MACRO_ORIENTS = {"N", "FN"}
TOP_LAYER = {"seaway_part": "M6", "seaway": "M7"}
PIN_LAYERS = {"seaway_part": {"M4", "M5"}, "seaway": {"M4", "M5", "M6", "M7"}}

# West to east along the partition's south edge.
PARTITION_PIN_GROUPS = [
    ("bist", ("bist_",)),
    ("obs", ("obs_",)),
    ("cup", ("cup_",)),
    ("cin", ("cin_",)),
    ("tin", ("tin_",)),
    ("clock", ("clk", "rst_n")),
    ("tout", ("tout_",)),
    ("event", ("evt_", "init_busy", "idle")),
    ("cfg", ("cfg_",)),
    ("scan", ("scan_", "test_mode")),
]

# ============================================================================
# Readers
# ============================================================================


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        for path in paths:
            macro = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                    elif macro and words[0] == "SIZE":
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif macro and words[0] == "CLASS":
                        self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
                    elif macro and words[0] == "END" and words[1:] == [macro]:
                        macro = None

    def is_block(self, master):
        return self.kind.get(master, "").startswith("BLOCK")


class Def:
    def __init__(self, path, with_nets=False):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        section = None
        net = None
        pin = None
        text = ""
        with open(path) as stream:
            for line in stream:
                stripped = line.strip()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                    self.die = [n / self.units for n in numbers[:4]]
                elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                    section = stripped.split()[0]
                elif stripped.startswith("END "):
                    section = None
                elif section == "COMPONENTS":
                    text += " " + stripped
                    if stripped.endswith(";"):
                        self._component(text)
                        text = ""
                elif section == "PINS":
                    if stripped.startswith("- "):
                        pin = stripped.split()[1]
                        self.pins[pin] = {"layer": None, "place": None}
                    match = re.search(r"\+ LAYER (\S+)", stripped)
                    if match and pin:
                        self.pins[pin]["layer"] = match.group(1)
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                    if match and pin:
                        self.pins[pin]["place"] = (int(match.group(1)) / self.units,
                                                   int(match.group(2)) / self.units)
                elif section == "SPECIALNETS":
                    for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", stripped):
                        self.special_layers.add(layer)
                elif section == "NETS" and with_nets:
                    if stripped.startswith("- "):
                        net = stripped.split()[1]
                        self.nets[net] = []
                    if net is not None:
                        for inst, term in re.findall(r"\( (\S+) (\S+) \)", stripped):
                            self.nets[net].append((inst, term))
                    if stripped.endswith(";"):
                        net = None
        self.terminals = {}
        for name, members in self.nets.items():
            for member in members:
                self.terminals[member] = name

    def _component(self, text):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        else:
            name, master = text.split()[1:3]
            self.components[name] = (master, None, None, None)


def box(component, lef):
    master, x, y, orient = component
    width, height = lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ============================================================================
# Checks
# ============================================================================


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name:<14} {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def utilization(design, lef, results, target, tolerance):
    x0, y0, x1, y1 = design.die
    area = 0.0
    for component in design.components.values():
        width, height = lef.size[component[0]]
        area += width * height
    share = 100.0 * area / ((x1 - x0) * (y1 - y0))
    good = abs(share - target) <= tolerance
    results.report("utilization", good, f"{share:.1f}% against {target:.0f}% within {tolerance:.0f} points")


def keepouts(design, lef, results):
    macros = [box(c, lef) for c in design.components.values() if lef.is_block(c[0])]
    halos = [(a - MACRO_HALO_UM, b - MACRO_HALO_UM, c + MACRO_HALO_UM, d + MACRO_HALO_UM)
             for a, b, c, d in macros]
    offenders = []
    for name, component in design.components.items():
        if lef.is_block(component[0]) or component[1] is None:
            continue
        cx0, cy0, cx1, cy1 = box(component, lef)
        for hx0, hy0, hx1, hy1 in halos:
            if cx0 < hx1 - 1e-3 and cx1 > hx0 + 1e-3 and cy0 < hy1 - 1e-3 and cy1 > hy0 + 1e-3:
                offenders.append(name)
                break
    detail = f"{len(offenders)} cells within {MACRO_HALO_UM} um of a memory"
    if offenders:
        detail += f", first {offenders[0]}"
    results.report("keep-outs", not offenders, detail)


def macros(design, lef, results):
    x0, y0, x1, y1 = design.die
    faults = []
    boxes = {}
    for name, component in design.components.items():
        if not lef.is_block(component[0]):
            continue
        orient = component[3]
        boxes[name] = box(component, lef)
        bx0, by0, bx1, by1 = boxes[name]
        if orient not in ALLOWED_MACRO_ORIENTS:
            faults.append(f"{name} in {orient}")
        # Pins are on the master's west edge, the east edge once mirrored.
        if orient == "N" and bx0 - x0 < SHORT_ROW_UM:
            faults.append(f"{name} faces its pins to the west edge")
        if orient == "FN" and x1 - bx1 < SHORT_ROW_UM:
            faults.append(f"{name} faces its pins to the east edge")
        for gap, side in ((bx0 - x0, "west"), (x1 - bx1, "east"), (by0 - y0, "south"), (y1 - by1, "north")):
            if 0.5 < gap < SHORT_ROW_UM:
                faults.append(f"{name} leaves {gap:.1f} um to the {side} edge")
    for first, (ax0, ay0, ax1, ay1) in boxes.items():
        for second, (bx0, by0, bx1, by1) in boxes.items():
            if first >= second:
                continue
            overlap_x = min(ax1, bx1) - max(ax0, bx0)
            overlap_y = min(ay1, by1) - max(ay0, by0)
            gap_x = max(ax0, bx0) - min(ax1, bx1)
            gap_y = max(ay0, by0) - min(ay1, by1)
            if overlap_x > 1e-3 and overlap_y > 1e-3:
                faults.append(f"{first} overlaps {second}")
            elif overlap_y > 1e-3 and 0.5 < gap_x < SHORT_ROW_UM:
                faults.append(f"{first} and {second} leave {gap_x:.1f} um")
            elif overlap_x > 1e-3 and 0.5 < gap_y < SHORT_ROW_UM:
                faults.append(f"{first} and {second} leave {gap_y:.1f} um")
    detail = f"{len(boxes)} memories, {len(faults)} faults"
    if faults:
        detail += ": " + "; ".join(faults[:4])
    results.report("macros", not faults, detail)


def group_of(pin):
    for group, prefixes in PARTITION_PIN_GROUPS:
        if any(pin == p or pin.startswith(p) for p in prefixes):
            return group
    return None


def partition_pins(design, results, level):
    x0, y0, x1, y1 = design.die
    faults = []
    spans = defaultdict(list)
    for pin, info in design.pins.items():
        if pin in ("VDD", "VSS"):
            continue
        if info["place"] is None:
            faults.append(f"{pin} unplaced")
            continue
        x, y = info["place"]
        if abs(y - y0) > 0.5:
            faults.append(f"{pin} off the south edge")
        if info["layer"] not in PIN_LAYERS[level]:
            faults.append(f"{pin} on {info['layer']}")
        group = group_of(pin)
        if group is None:
            faults.append(f"{pin} in no group")
        else:
            spans[group].append(x)
    order = [group for group, _ in PARTITION_PIN_GROUPS if group in spans]
    for west, east in zip(order, order[1:]):
        if max(spans[west]) > min(spans[east]):
            faults.append(f"{west} and {east} interleave")
    if "clock" in spans:
        middle = (x0 + x1) / 2
        if any(abs(x - middle) > 2.0 for x in spans["clock"]):
            faults.append("clk or rst_n away from the middle")
    detail = f"{sum(len(v) for v in spans.values())} pins in {len(spans)} groups, {len(faults)} faults"
    if faults:
        detail += ": " + "; ".join(faults[:4])
    results.report("pin sides", not faults, detail)


def layers(design, results, level):
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    limit = order.index(TOP_LAYER[level])
    above = sorted(layer for layer in design.special_layers
                   if layer in order and order.index(layer) > limit)
    above += sorted({info["layer"] for info in design.pins.values()
                     if info["layer"] in order and order.index(info["layer"]) > limit})
    results.report("routing layers", not above,
                   f"grid and pins up to {TOP_LAYER[level]}" + (f", found {above}" if above else ""))


def chains(design, lef, results, path, expected):
    chains_read = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if words and words[0] == "chain":
                chains_read.append({"index": int(words[1]), "members": []})
            elif words and chains_read:
                chains_read[-1]["members"].append(words[0])
    faults = []
    lengths = [len(c["members"]) - 1 for c in chains_read]
    if len(chains_read) != expected:
        faults.append(f"{len(chains_read)} chains, not {expected}")
    scan_flops = {n for n, c in design.components.items() if c[0].startswith("SDF")}
    seen = [m for c in chains_read for m in c["members"][1:]]
    if set(seen) != scan_flops or len(seen) != len(scan_flops):
        faults.append(f"{len(seen)} links for {len(scan_flops)} scan flops")
    for chain in chains_read:
        index = chain["index"]
        lockup, members = chain["members"][0], chain["members"][1:]
        if not design.components.get(lockup, ("",))[0].startswith("DLL"):
            faults.append(f"chain {index} starts without a lockup latch")
            continue
        if (lockup, "D") not in reached(design, ("PIN", f"scan_in[{index}]")):
            faults.append(f"chain {index} lockup not on scan_in[{index}]")
        previous = (lockup, "Q")
        for member in members:
            if (member, "SI") not in reached(design, previous):
                faults.append(f"chain {index} broken at {member}")
                break
            previous = (member, "QN")
        if ("PIN", f"scan_out[{index}]") not in reached(design, previous):
            faults.append(f"chain {index} does not reach scan_out[{index}]")
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_SPREAD_MAX_PCT:
            faults.append(f"lengths spread {spread:.1f}%")
    detail = f"lengths {lengths}, {len(faults)} faults"
    if faults:
        detail += ": " + "; ".join(faults[:4])
    results.report("chains", not faults, detail)


REPEATERS = ("BUF", "INV", "HB")


def reached(design, source):
    """Pins that a signal reaches from a driver, through buffers and inverters."""
    found = set()
    nets = [design.terminals.get(source)]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, term in design.nets.get(net, []):
            found.add((inst, term))
            master = design.components.get(inst, ("",))[0]
            if master.startswith(REPEATERS) and term == "A":
                nets.append(design.terminals.get((inst, "Y")))
    return found


def unescape_pins(design):
    """Nets name ports as PIN; keep port names as written in PINS."""
    for net, members in design.nets.items():
        design.nets[net] = [(i, t.replace("\\", "")) if i == "PIN" else (i, t) for i, t in members]
    design.terminals = {m: n for n, ms in design.nets.items() for m in ms}


def slvt_share(design, lef, results):
    cells = [c[0] for c in design.components.values() if not lef.is_block(c[0])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    results.report("SLVT share", share <= SLVT_MAX_PCT,
                   f"{share:.1f}% of {len(cells)} cells against {SLVT_MAX_PCT:.0f}%")


def hold_buffers(design, lef, results):
    total = 0.0
    hold = 0.0
    for name, component in design.components.items():
        master = component[0]
        if lef.is_block(master) or lef.kind.get(master, "").startswith("CORE WELLTAP"):
            continue
        width, height = lef.size[master]
        total += width * height
        if name.startswith("hold"):
            hold += width * height
    share = 100.0 * hold / max(total, 1e-9)
    results.report("hold buffers", share < HOLD_BUFFER_MAX_PCT,
                   f"{hold:.1f} um2, {share:.2f}% of {total:.0f} um2 against {HOLD_BUFFER_MAX_PCT:.0f}%")


def channels(design, lef, results):
    blocks = {n: box(c, lef) for n, c in design.components.items() if c[0] == "seaway_part"}
    widths = []
    faults = []
    for first, a in blocks.items():
        for second, b in blocks.items():
            if first >= second:
                continue
            for lo, hi, far_lo, far_hi in ((0, 2, 1, 3), (1, 3, 0, 2)):
                overlap = min(a[far_hi], b[far_hi]) - max(a[far_lo], b[far_lo])
                gap = max(a[lo], b[lo]) - min(a[hi], b[hi])
                if overlap <= 0 or gap < 0:
                    continue
                between = [n for n, c in blocks.items() if n not in (first, second)
                           and min(c[hi], max(a[hi], b[hi])) > max(c[lo], min(a[hi], b[hi]))
                           and min(c[far_hi], a[far_hi], b[far_hi]) > max(c[far_lo], a[far_lo], b[far_lo])]
                if between:
                    continue
                widths.append(gap)
                if gap > CHANNEL_MAX_UM:
                    faults.append(f"{first}-{second} {gap:.1f} um")
    detail = f"{len(widths)} channels" + (f", widest {max(widths):.1f} um" if widths else "")
    if faults:
        detail += ": " + "; ".join(faults[:4])
    results.report("channels", bool(widths) and not faults, detail)


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", help="comma-separated: floorplan, utilization, keepouts, macros, "
                                       "pins, layers, chains, slvt, hold, channels")
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", help="chain report of the stitching step")
    parser.add_argument("--chain-count", type=int, default=4)
    parser.add_argument("--utilization", type=float, default=UTILIZATION_PCT)
    parser.add_argument("--tolerance", type=float, default=8.0,
                        help="points of utilization allowed either side of the target")
    args = parser.parse_args()

    checks = set(args.checks.split(","))
    if "floorplan" in checks:
        checks |= {"utilization", "keepouts", "macros", "pins", "layers", "chains"}
    lef = Lef(args.lef)
    design = Def(args.def_file, with_nets="chains" in checks)
    unescape_pins(design)
    results = Results()

    if "utilization" in checks:
        utilization(design, lef, results, args.utilization, args.tolerance)
    if "keepouts" in checks:
        keepouts(design, lef, results)
    if "macros" in checks:
        macros(design, lef, results)
    if "pins" in checks and args.level == "seaway_part":
        partition_pins(design, results, args.level)
    if "layers" in checks:
        layers(design, results, args.level)
    if "chains" in checks:
        if not args.chains:
            results.report("chains", False, "no chain report given")
        else:
            chains(design, lef, results, args.chains, args.chain_count)
    if "slvt" in checks:
        slvt_share(design, lef, results)
    if "hold" in checks:
        hold_buffers(design, lef, results)
    if "channels" in checks:
        channels(design, lef, results)

    print(f"{results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed or not results.passed else 0)


if __name__ == "__main__":
    main()
