#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py  Floorplan, scan and size checks on a DEF
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# ============================================================================
# Targets
# ============================================================================

UTILIZATION_PCT = 63.0

# The floorplan sizes the core for the synthesized cells, their scan growth
# and the measured growth to the routed cells, and rounds the side up to
# 0.54 um, which lowers the routed share by up to 0.36 points. Repair moved
# the routed cells by 0.14 points of the core between two layouts of one
# netlist, so the routed partition must lie within half a point.
UTILIZATION_TOLERANCE = 0.5

# Placement holds all but the tree, hold and repair cells of the later
# stages, 2.4% of the routed cells (10,637 of 10,898 um2 in layout P22), or
# 0.8 points of the core.
UTILIZATION_PLACED_PCT = 62.2

CHANNEL_MAX_UM = 12.0
NOTCH_PCT = (70.0, 60.0)
NOTCH_TOLERANCE_PCT = 0.5
SLVT_MAX_PCT = 35.0
HOLD_BUFFER_MAX_PCT = 7.0
CHAIN_SPREAD_MAX_PCT = 3.0
SHORT_ROW_UM = 14.0
HALO_UM = 2.0
EDGE_UM = 0.5

LOCKUP_MASTER = "DLLx1_ASAP7_75t_R"
SCAN_MASTERS = ("SDFH", "SDFL")
MUXED_MASTERS = ("DFFASRHQN",)
SCAN_MUX = "AO22"

# Sequential cells of the kit by name. Memories and partitions are blocks
# and are counted apart.
FLOP_MASTERS = ("DFF", "SDF", "ASYNC_DFF")
LATCH_MASTERS = ("DHL", "DLL")
CLOCK_GATE_MASTERS = ("ICG",)
FIRST_STAGE = re.compile(r"\.(meta(\$|\\?\[)|stage\\?\[0\\?\])")
HOLD_NAME = r"^hold\d+"

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SIGNAL_LAYERS = {"seaway_part": ("M1", "M6"), "seaway": ("M2", "M7")}
GRID_TOP = {"seaway_part": "M6", "seaway": "M9"}
PIN_LAYERS = {"seaway_part": {"M4", "M5"}, "seaway": {"M4", "M5", "M6", "M7"}}
POWER_ONLY = {"seaway_part": set(), "seaway": {"M8", "M9"}}

# Memories face their pins to a logic band. The top's partitions face theirs
# to the spine, W1 across the channel above W0.
MACRO_ORIENTS = {"seaway_part": {"*": {"N", "FN"}},
                 "seaway": {"u_part0": {"FS"}, "u_part1": {"FS"}, "u_part2": {"FS"},
                            "u_part3": {"FS"}, "u_part4": {"N"}, "u_part5": {"N"}}}
FACING_CLEARANCE_UM = {"seaway_part": SHORT_ROW_UM, "seaway": CHANNEL_MAX_UM - EDGE_UM}

# West to east along the partition's south edge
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

# Top ports by edge
TOP_PIN_GROUPS = [
    ("west", ("tone_in_", "clk", "rst_n", "pclk", "presetn", "apb_", "tck", "trst_n",
              "tap_", "scan_", "test_mode")),
    ("south arm east", ("tone_out_",)),
    ("notch", ("obs_",)),
]

REPEATERS = ("BUF", "HB", "INV")
CLOCK_THROUGH = {"ICG": "CLK", "BUF": "A", "HB": "A", "INV": "A", "CKINV": "A"}

# ============================================================================
# Readers
# ============================================================================


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.direction = defaultdict(dict)
        self.pin_rects = defaultdict(list)
        for path in paths:
            macro = pin = None
            use = "SIGNAL"
            with open(path) as lef:
                for line in lef:
                    words = line.replace(";", " ").split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                    elif macro is None:
                        continue
                    elif words[0] == "SIZE":
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif words[0] == "CLASS" and pin is None:
                        self.kind[macro] = " ".join(words[1:])
                    elif words[0] == "PIN":
                        pin, use = words[1], "SIGNAL"
                    elif words[0] == "DIRECTION" and pin:
                        self.direction[macro][pin] = words[1]
                    elif words[0] == "USE" and pin:
                        use = words[1]
                    elif words[0] == "RECT" and pin and use == "SIGNAL":
                        self.pin_rects[macro].append([float(n) for n in words[-4:]])
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = None

    def is_block(self, master):
        return self.kind.get(master, "").startswith("BLOCK")

    def is_physical(self, master):
        return self.kind.get(master, "").startswith(("CORE SPACER", "CORE WELLTAP"))

    def pin_edge(self, master):
        """Edge of the master, in R0, on which its signal pins lie."""
        width, height = self.size[master]
        rects = self.pin_rects.get(master)
        if not rects:
            return None
        distance = {"W": 0.0, "E": 0.0, "S": 0.0, "N": 0.0}
        for x0, y0, x1, y1 in rects:
            distance["W"] += x0
            distance["E"] += width - x1
            distance["S"] += y0
            distance["N"] += height - y1
        return min(distance, key=distance.get)


FLIPS = {"N": {}, "FN": {"W": "E", "E": "W"}, "FS": {"N": "S", "S": "N"},
         "S": {"W": "E", "E": "W", "N": "S", "S": "N"}}


class Def:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.wire_layers = defaultdict(set)
        self.special_layers = defaultdict(set)
        self.special_use = {}
        section = None
        statement = ""
        with open(path) as stream:
            for line in stream:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                        self.die = [(numbers[k] / self.units, numbers[k + 1] / self.units)
                                    for k in range(0, len(numbers), 2)]
                    elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                        section = stripped.split()[0]
                    continue
                if stripped == f"END {section}":
                    section = None
                    continue
                statement += " " + stripped
                if stripped.endswith(";"):
                    getattr(self, "_" + section.lower())(statement)
                    statement = ""
        if self.units is None or not self.die:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        if len(self.die) == 2:
            (x0, y0), (x1, y1) = self.die
            self.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.terminals = {member: net for net, members in self.nets.items() for member in members}

    def _components(self, text):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        else:
            name, master = text.split()[1:3]
            self.components[name] = (master, None, None, None)

    def _pins(self, text):
        name = text.split()[1]
        use = re.search(r"\+ USE (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        self.pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
        }

    def _nets(self, text):
        name = text.split()[1]
        head, _, routing = text.partition(" + ")
        for inst, term in re.findall(r"\( (\S+) (\S+) \)", head):
            if inst == "PIN":
                term = term.replace("\\", "")
            self.nets[name].append((inst, term))
        # A wire has two points; a via alone names only its lower layer.
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+)((?: \( [^)]*\))*)", routing):
            if points.count("(") >= 2:
                self.wire_layers[layer].add(name)

    def _specialnets(self, text):
        name = text.split()[1]
        use = re.search(r"\+ USE (\S+)", text)
        self.special_use[name] = use.group(1) if use else "SIGNAL"
        for layer in re.findall(r"(?:ROUTED|NEW|RECT|POLYGON) (M\d+)", text):
            self.special_layers[layer].add(name)

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------

    def bounds(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    def area(self):
        total = 0.0
        for (x0, y0), (x1, y1) in zip(self.die, self.die[1:] + self.die[:1]):
            total += x0 * y1 - x1 * y0
        return abs(total) / 2

    def edges(self):
        return list(zip(self.die, self.die[1:] + self.die[:1]))

    def inner_corner(self):
        """The notch's inner corner of an L outline, or None for a rectangle."""
        x0, y0, x1, y1 = self.bounds()
        for x, y in self.die:
            if x0 < x < x1 and y0 < y < y1:
                return x, y
        return None


def box(component, lef):
    master, x, y, orient = component
    width, height = lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def clearance(start, direction, span, design, boxes):
    """Free distance from an edge at start, over span, to the outline or a box."""
    low, high = span
    nearest = float("inf")
    for (ax, ay), (bx, by) in design.edges():
        if direction in "EW" and ax == bx and min(ay, by) < high and max(ay, by) > low:
            gap = ax - start if direction == "E" else start - ax
        elif direction in "NS" and ay == by and min(ax, bx) < high and max(ax, bx) > low:
            gap = ay - start if direction == "N" else start - ay
        else:
            continue
        if gap >= -1e-6:
            nearest = min(nearest, gap)
    for x0, y0, x1, y1 in boxes:
        if direction in "EW" and y0 < high and y1 > low:
            gap = x0 - start if direction == "E" else start - x1
        elif direction in "NS" and x0 < high and x1 > low:
            gap = y0 - start if direction == "N" else start - y1
        else:
            continue
        if gap >= -1e-6:
            nearest = min(nearest, gap)
    return nearest


# ============================================================================
# Results
# ============================================================================


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, detail, faults=()):
        if faults:
            detail += ": " + "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
        print(f"{'PASS' if good else 'FAIL'} {name:<15} {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def cells_of(design, lef):
    """Placed standard cells, fill and taps aside."""
    return {name: c for name, c in design.components.items()
            if not lef.is_block(c[0]) and not lef.is_physical(c[0])}


def cell_area(lef, master):
    width, height = lef.size[master]
    return width * height


# ============================================================================
# Floorplan
# ============================================================================


def utilization(design, lef, results, target, tolerance, flow_dir):
    setting = flow_setting(flow_dir, "target_utilization")
    cells = sum(cell_area(lef, c[0]) for c in cells_of(design, lef).values())
    macros = sum(cell_area(lef, c[0]) for c in design.components.values() if lef.is_block(c[0]))
    core = design.area()
    share = 100.0 * (cells + macros) / core
    beside = 100.0 * cells / (core - macros)
    faults = []
    if setting is None or abs(100.0 * setting - UTILIZATION_PCT) > 1e-6:
        faults.append(f"the floorplan aims at {setting} in {flow_dir}")
    results.report("utilization", abs(share - target) <= tolerance and not faults,
                   f"{share:.1f}% (cells {cells:.0f} + macros {macros:.0f} um2 over core {core:.0f} um2) "
                   f"against {target:.1f}% +/- {tolerance:.1f}; cells beside the macros {beside:.1f}%", faults)


def keepouts(design, lef, results, flow_dir):
    setting = flow_setting(flow_dir, "macro_halo") or flow_setting(flow_dir, "part_halo")
    faults = [] if setting is not None and setting >= HALO_UM else [f"the flow sets a halo of {setting}"]
    halos = [(x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM)
             for x0, y0, x1, y1 in (box(c, lef) for c in design.components.values() if lef.is_block(c[0]))]
    offenders = []
    for name, component in design.components.items():
        if lef.is_block(component[0]) or component[1] is None:
            continue
        cx0, cy0, cx1, cy1 = box(component, lef)
        for hx0, hy0, hx1, hy1 in halos:
            if cx0 < hx1 - 1e-3 and cx1 > hx0 + 1e-3 and cy0 < hy1 - 1e-3 and cy1 > hy0 + 1e-3:
                offenders.append(name)
                break
    results.report("keep-outs", bool(halos) and not offenders and not faults,
                   f"{len(offenders)} cells within {HALO_UM} um of {len(halos)} macros, "
                   f"halo set to {setting} um", faults + offenders)


def macros(design, lef, results, level):
    boxes = {name: box(c, lef) for name, c in design.components.items() if lef.is_block(c[0])}
    faults = []
    allowed = MACRO_ORIENTS[level]
    for name, (x0, y0, x1, y1) in boxes.items():
        master, _, _, orient = design.components[name]
        if x0 is None:
            faults.append(f"{name} unplaced")
            continue
        if orient not in allowed.get(name, allowed.get("*", set())):
            faults.append(f"{name} in {orient}")
            continue
        edge = lef.pin_edge(master)
        if edge is None:
            faults.append(f"{master} has no signal pins in its LEF")
            continue
        edge = FLIPS[orient].get(edge, edge)
        start = {"W": x0, "E": x1, "S": y0, "N": y1}[edge]
        span = (y0, y1) if edge in "EW" else (x0, x1)
        others = [b for other, b in boxes.items() if other != name]
        free = clearance(start, edge, span, design, others)
        if free < FACING_CLEARANCE_UM[level]:
            faults.append(f"{name} ({orient}) faces its pins {edge} with {free:.1f} um free")
        if level == "seaway_part":
            for gap, side in ((x0 - design.bounds()[0], "west"), (design.bounds()[2] - x1, "east"),
                              (y0 - design.bounds()[1], "south"), (design.bounds()[3] - y1, "north")):
                if EDGE_UM < gap < SHORT_ROW_UM:
                    faults.append(f"{name} leaves {gap:.1f} um to the {side} edge")
    for first, a in boxes.items():
        for second, b in boxes.items():
            if first < second and min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 \
                    and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3:
                faults.append(f"{first} overlaps {second}")
    orients = sorted({design.components[n][3] or "-" for n in boxes})
    results.report("macros", bool(boxes) and not faults,
                   f"{len(boxes)} macros in {'/'.join(orients)}, pins facing at least "
                   f"{FACING_CLEARANCE_UM[level]:.1f} um of free core, {len(faults)} faults", faults)


def outline(design, lef, results):
    x0, y0, x1, y1 = design.bounds()
    corner = design.inner_corner()
    if corner is None or len(design.die) != 6:
        results.report("outline", False, f"an outline of {len(design.die)} corners, not an L")
        return
    notch_x, notch_y = corner
    width = 100.0 * (x1 - notch_x) / (x1 - x0)
    height = 100.0 * (y1 - notch_y) / (y1 - y0)
    faults = []
    if (notch_x, y1) not in design.die or (x1, notch_y) not in design.die:
        faults.append("the notch is not at the north-east corner")
    if abs(width - NOTCH_PCT[0]) > NOTCH_TOLERANCE_PCT or abs(height - NOTCH_PCT[1]) > NOTCH_TOLERANCE_PCT:
        faults.append(f"notch {width:.1f}% x {height:.1f}%")
    south_row = [box(c, lef)[3] for c in design.components.values()
                 if lef.is_block(c[0]) and c[2] is not None and abs(c[2] - y0) < EDGE_UM]
    spine = f", spine {notch_y - max(south_row):.1f} um tall" if south_row else ""
    results.report("outline", not faults,
                   f"L of {x1 - x0:.2f} x {y1 - y0:.2f} um, north-east notch {width:.1f}% of the width and "
                   f"{height:.1f}% of the height against {NOTCH_PCT[0]:.0f}% and {NOTCH_PCT[1]:.0f}%{spine}", faults)


def channels(design, lef, results, flow_dir):
    setting = flow_setting(flow_dir, "channel")
    blocks = {n: box(c, lef) for n, c in design.components.items() if lef.is_block(c[0])}
    widths = []
    faults = []

    # Partitions side by side in a row or a column
    for first, a in blocks.items():
        for second, b in blocks.items():
            if first >= second:
                continue
            if abs(a[1] - b[1]) < EDGE_UM:
                low, high = sorted((a, b))
                gap, axis = high[0] - low[2], 0
            elif abs(a[0] - b[0]) < EDGE_UM:
                low, high = sorted((a, b), key=lambda corners: corners[1])
                gap, axis = high[1] - low[3], 1
            else:
                continue
            between = [n for n, c in blocks.items() if n not in (first, second)
                       and abs(c[1 - axis] - a[1 - axis]) < EDGE_UM and low[2 + axis] <= c[axis] < high[axis]]
            if between:
                continue
            widths.append(gap)
            if gap > CHANNEL_MAX_UM:
                faults.append(f"{first}-{second} {gap:.1f} um")

    # Partitions beside the notch's west edge
    corner = design.inner_corner()
    if corner:
        notch_x, notch_y = corner
        for name, (x0, y0, x1, y1) in blocks.items():
            if x1 <= notch_x + 1e-6 and y1 > notch_y:
                gap = notch_x - x1
                widths.append(gap)
                if gap > CHANNEL_MAX_UM:
                    faults.append(f"{name}-notch {gap:.1f} um")
    if setting is None or setting > CHANNEL_MAX_UM:
        faults.append(f"the floorplan sets channels of {setting} um")
    detail = f"{len(widths)} channels" + (f", widest {max(widths):.1f} um" if widths else "")
    results.report("channels", bool(widths) and not faults, detail + f" against {CHANNEL_MAX_UM:.0f} um", faults)


def group_of(pin, groups):
    for group, prefixes in groups:
        if any(pin == prefix or (prefix.endswith("_") and pin.startswith(prefix))
               or pin.startswith(prefix + "[") for prefix in prefixes):
            return group
    return None


def partition_pins(design, results, level):
    x0, y0, x1, y1 = design.bounds()
    faults = []
    spans = defaultdict(list)
    for pin, info in design.pins.items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        if info["place"] is None:
            faults.append(f"{pin} unplaced")
            continue
        x, y = info["place"]
        if abs(y - y0) > EDGE_UM:
            faults.append(f"{pin} off the south edge")
        if info["layer"] not in PIN_LAYERS[level]:
            faults.append(f"{pin} on {info['layer']}")
        group = group_of(pin, PARTITION_PIN_GROUPS)
        if group is None:
            faults.append(f"{pin} in no group")
        else:
            spans[group].append(x)
    order = [group for group, _ in PARTITION_PIN_GROUPS if group in spans]
    missing = [group for group, _ in PARTITION_PIN_GROUPS if group not in spans]
    if missing:
        faults.append(f"no pins of {', '.join(missing)}")
    for west, east in zip(order, order[1:]):
        if max(spans[west]) > min(spans[east]):
            faults.append(f"{west} and {east} interleave")
    middle = (x0 + x1) / 2
    if any(abs(x - middle) > 2.0 for x in spans.get("clock", [])):
        faults.append("clk or rst_n away from the middle")
    count = sum(len(v) for v in spans.values())
    results.report("pin sides", count > 0 and not faults,
                   f"{count} pins on the south edge in {len(spans)} groups west to east, {len(faults)} faults", faults)


def top_pins(design, results, level):
    x0, y0, x1, y1 = design.bounds()
    corner = design.inner_corner()
    faults = []
    counts = defaultdict(int)
    if corner is None:
        results.report("pin sides", False, "the outline has no notch")
        return
    notch_x, notch_y = corner
    for pin, info in design.pins.items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        group = group_of(pin, TOP_PIN_GROUPS)
        if group is None:
            faults.append(f"{pin} in no group")
            continue
        if info["place"] is None:
            faults.append(f"{pin} unplaced")
            continue
        if info["layer"] not in PIN_LAYERS[level]:
            faults.append(f"{pin} on {info['layer']}")
        x, y = info["place"]
        if group == "west":
            good = abs(x - x0) <= EDGE_UM
        elif group == "south arm east":
            good = abs(x - x1) <= EDGE_UM and y0 <= y <= notch_y
        else:
            good = (abs(x - notch_x) <= EDGE_UM and y >= notch_y - EDGE_UM) \
                or (abs(y - notch_y) <= EDGE_UM and x >= notch_x - EDGE_UM)
        if good:
            counts[group] += 1
        else:
            faults.append(f"{pin} at ({x:.1f}, {y:.1f}) off the {group} edge")
    for group, _ in TOP_PIN_GROUPS:
        if not counts[group]:
            faults.append(f"no pins on the {group} edge")
    detail = ", ".join(f"{counts[group]} {group}" for group, _ in TOP_PIN_GROUPS)
    results.report("pin sides", not faults, f"{detail}, {len(faults)} faults", faults)


def flow_setting(flow_dir, name):
    """Value of 'set NAME VALUE' in the level's stage scripts, or None."""
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            for line in script:
                match = re.match(rf"\s*set\s+{name}\s+([-0-9.]+)\s*$", line)
                if match:
                    return float(match.group(1))
    return None


def routing_settings(flow_dir):
    """Signal layers that the level's stage scripts allow the router."""
    found = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            for line in script:
                line = line.split("#")[0]
                for low, high in re.findall(r"set_routing_layers\b.*?-signal\s+(M\d)-(M\d)", line):
                    found.append((os.path.basename(path), low, high, f"{low}-{high}"))
                for option, layer in re.findall(r"detailed_route\b.*?-(top|bottom)_routing_layer\s+(M\d)", line):
                    found.append((os.path.basename(path), layer if option == "bottom" else None,
                                  layer if option == "top" else None, f"router {option} {layer}"))
    return found


def layers(design, results, level, flow_dir):
    low, high = (LAYERS.index(layer) for layer in SIGNAL_LAYERS[level])
    faults = []

    settings = routing_settings(flow_dir)
    if not settings:
        faults.append(f"no routing layers set in {flow_dir}")
    for script, bottom, top, _ in settings:
        if bottom and LAYERS.index(bottom) < low:
            faults.append(f"{script} routes signals from {bottom}")
        if top and LAYERS.index(top) > high:
            faults.append(f"{script} routes signals up to {top}")

    wired = {layer for layer, nets in design.wire_layers.items() if nets}
    for layer in sorted(wired):
        if not low <= LAYERS.index(layer) <= high:
            faults.append(f"{len(design.wire_layers[layer])} signal nets on {layer}")
    grid_top = LAYERS.index(GRID_TOP[level])
    for layer, nets in sorted(design.special_layers.items()):
        if layer in LAYERS and LAYERS.index(layer) > grid_top:
            faults.append(f"grid on {layer}")
        signal = sorted(n for n in nets if design.special_use.get(n) not in ("POWER", "GROUND"))
        if layer in POWER_ONLY[level] and signal:
            faults.append(f"{signal[0]} on {layer}, which carries power only")
    for pin, info in design.pins.items():
        if info["use"] not in ("POWER", "GROUND") and info["layer"] in LAYERS \
                and LAYERS.index(info["layer"]) > high:
            faults.append(f"pin {pin} on {info['layer']}")

    used = sorted(wired, key=LAYERS.index)
    grid = sorted((l for l in design.special_layers if l in LAYERS), key=LAYERS.index)
    detail = (f"settings {', '.join(sorted({text for *_, text in settings}))} against "
              f"{'-'.join(SIGNAL_LAYERS[level])}; signal wires on {','.join(used) or 'none yet'}; "
              f"grid on {','.join(grid) or 'none'}")
    results.report("routing layers", not faults, detail, faults)


# ============================================================================
# Cells
# ============================================================================


def slvt_share(design, lef, results):
    cells = [c[0] for c in cells_of(design, lef).values()]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    results.report("SLVT share", bool(cells) and share <= SLVT_MAX_PCT,
                   f"{share:.1f}% ({slvt} of {len(cells)} cells) against {SLVT_MAX_PCT:.0f}%")


def hold_buffers(design, lef, results, pattern):
    naming = re.compile(pattern)
    total = 0.0
    hold = 0.0
    count = 0
    for name, component in cells_of(design, lef).items():
        area = cell_area(lef, component[0])
        total += area
        if naming.search(name):
            if not component[0].startswith(REPEATERS):
                results.report("hold buffers", False, f"{name} matches {pattern} but is a {component[0]}")
                return
            hold += area
            count += 1
    share = 100.0 * hold / total if total else 100.0
    results.report("hold buffers", total > 0 and share < HOLD_BUFFER_MAX_PCT,
                   f"{count} cells named {pattern}, {hold:.1f} um2, {share:.2f}% of {total:.0f} um2 "
                   f"of cells against {HOLD_BUFFER_MAX_PCT:.0f}%")


# ============================================================================
# Scan chains
# ============================================================================


class Netlist:
    """Connectivity of a DEF, followed through repeaters and latches."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef

    def master(self, inst):
        return self.design.components.get(inst, ("",))[0]

    def driver(self, net):
        for inst, term in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(term, {}).get("direction") in ("INPUT", "INOUT"):
                    return inst, term
            elif self.lef.direction.get(self.master(inst), {}).get(term) == "OUTPUT":
                return inst, term
        return None

    def sinks(self, source):
        """Pins reached from an output, each with the latches passed on the way."""
        found = {}
        pending = [(self.design.terminals.get(source), ())]
        seen = set()
        while pending:
            net, latches = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, term in self.design.nets.get(net, []):
                if (inst, term) == source:
                    continue
                found[(inst, term)] = latches
                master = self.master(inst)
                if master.startswith(REPEATERS) and term == "A":
                    pending.append((self.design.terminals.get((inst, "Y")), latches))
                elif master == LOCKUP_MASTER and term == "D" and len(latches) < 2:
                    pending.append((self.design.terminals.get((inst, "Q")), latches + (inst,)))
        return found

    def clock_path(self, inst, term="CLK"):
        """Port that clocks a pin, through clock gates and repeaters, and the
        inverters passed on the way."""
        inversions = 0
        for _ in range(64):
            net = self.design.terminals.get((inst, term))
            if net is None:
                return None, inversions
            source = self.driver(net)
            if source is None:
                return None, inversions
            inst, pin = source
            if inst == "PIN":
                return pin, inversions
            master = self.master(inst)
            inversions += master.startswith(("INV", "CKINV"))
            term = next((through for prefix, through in CLOCK_THROUGH.items() if master.startswith(prefix)), None)
            if term is None:
                return None, inversions
        return None, inversions

    def clock_port(self, inst, term="CLK"):
        return self.clock_path(inst, term)[0]

    def scan_input(self, inst):
        """Pin at which a chain element takes its scan data: SI of a scan flop,
        or B1 of the scan mux that drives the D pin of a flop with a clear."""
        master = self.master(inst)
        if master.startswith(SCAN_MASTERS):
            return inst, "SI"
        if not master.startswith(MUXED_MASTERS):
            return None
        net = self.design.terminals.get((inst, "D"))
        for _ in range(16):
            source = self.driver(net) if net else None
            if source is None or source[0] == "PIN":
                return None
            driver = self.master(source[0])
            if driver.startswith(SCAN_MUX):
                return source[0], "B1"
            if not driver.startswith(("BUF", "HB")):
                return None
            net = self.design.terminals.get((source[0], "A"))
        return None


def read_chains(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                match = re.match(r"chain (\d+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$", line.strip())
                if not match:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                index, length, port_in, port_out = map(int, match.groups())
                if not index == port_in == port_out:
                    raise ValueError(f"{path}:{number}: chain {index} on ports {port_in} and {port_out}")
                chains.append({"index": index, "length": length, "members": []})
            elif chains and len(words) == 1 and line.startswith(" "):
                chains[-1]["members"].append(words[0])
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def chains(design, lef, results, path, expected):
    try:
        chains_read = read_chains(path)
    except (OSError, ValueError) as error:
        results.report("chains", False, str(error))
        return
    netlist = Netlist(design, lef)
    faults = []
    if len(chains_read) != expected:
        faults.append(f"{len(chains_read)} chains, not {expected}")

    scan_flops = {n for n, c in design.components.items() if c[0].startswith(SCAN_MASTERS + MUXED_MASTERS)}
    seen = [m for c in chains_read for m in c["members"][1:]]
    if set(seen) != scan_flops or len(seen) != len(scan_flops):
        strays = sorted(scan_flops - set(seen))[:1] + sorted(set(seen) - scan_flops)[:1]
        faults.append(f"{len(seen)} chain places for {len(scan_flops)} scan flops ({', '.join(strays)})")

    lengths = []
    domain_changes = 0
    lockups = set()
    for chain in chains_read:
        index = chain["index"]
        if not chain["members"]:
            faults.append(f"chain {index} is empty")
            continue
        lockup, members = chain["members"][0], chain["members"][1:]
        lengths.append(len(members))
        if len(members) != chain["length"]:
            faults.append(f"chain {index} lists {len(members)} flops, not {chain['length']}")
        if netlist.master(lockup) != LOCKUP_MASTER:
            faults.append(f"chain {index} starts with {lockup} ({netlist.master(lockup) or 'missing'}), "
                          f"not a {LOCKUP_MASTER}")
            continue
        lockups.add(lockup)
        if () != netlist.sinks(("PIN", f"scan_in[{index}]")).get((lockup, "D")):
            faults.append(f"chain {index} lockup not on scan_in[{index}]")
        if not members:
            continue
        if () != netlist.sinks((lockup, "Q")).get((members[0], "SI")):
            faults.append(f"chain {index} lockup does not feed the SI pin of {members[0]}")
        if netlist.clock_path(lockup) != (netlist.clock_port(members[0]), 0):
            faults.append(f"chain {index} lockup clocked apart from {members[0]}")

        previous = members[0]
        for member in members[1:]:
            entry = netlist.scan_input(member)
            if entry is None:
                faults.append(f"chain {index}: {member} is no scan flop and has no scan mux")
                break
            latches = netlist.sinks((previous, "QN")).get(entry)
            if latches is None:
                faults.append(f"chain {index} broken at {member}")
                break
            leaving, entering = netlist.clock_port(previous), netlist.clock_port(member)
            if leaving is None or entering is None:
                faults.append(f"chain {index}: no clock port found for {previous if leaving is None else member}")
                break
            if leaving != entering:
                domain_changes += 1
                lockups.update(latches)
                if len(latches) != 1 or netlist.clock_path(latches[0]) != (leaving, 0):
                    faults.append(f"chain {index} goes from {leaving} to {entering} at {member} "
                                  f"without a lockup latch open while {leaving} is low")
                elif entry[1] != "SI":
                    faults.append(f"chain {index} enters {entering} at the scan mux of {member}")
            elif latches:
                faults.append(f"chain {index} has a latch within {leaving} before {member}")
            previous = member
        if FIRST_STAGE.search(members[-1]):
            faults.append(f"chain {index} ends on a synchronizer's first stage {members[-1]}")
        if ("PIN", f"scan_out[{index}]") not in netlist.sinks((members[-1], "QN")):
            faults.append(f"chain {index} does not reach scan_out[{index}]")

    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else 100.0
    if spread > CHAIN_SPREAD_MAX_PCT:
        faults.append(f"lengths spread {spread:.1f}% against {CHAIN_SPREAD_MAX_PCT:.0f}%")
    detail = (f"{len(chains_read)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops "
              f"(spread {spread:.2f}%), {domain_changes} clock changes, {len(faults)} faults")
    results.report("chains", not faults and bool(lengths), detail, faults)
    sequential_cells(design, lef, results, set(seen), lockups)


def sequential_cells(design, lef, results, chained, lockups):
    """Every flop of the level on a chain, and every latch one of the chains'
    lockup latches. Clock gates are counted apart, and blocks are left out."""
    cells = cells_of(design, lef)
    flops = {n for n, c in cells.items() if c[0].startswith(FLOP_MASTERS)}
    latches = {n for n, c in cells.items() if c[0].startswith(LATCH_MASTERS)}
    gates = sum(1 for c in cells.values() if c[0].startswith(CLOCK_GATE_MASTERS))
    blocks = sum(1 for c in design.components.values() if lef.is_block(c[0]))
    missing = sorted(flops - chained)
    strays = sorted(latches - lockups)
    faults = [f"{name} ({cells[name][0]}) on no chain" for name in missing]
    faults += [f"latch {name} ({cells[name][0]}) is no lockup latch of a chain" for name in strays]
    detail = (f"{len(flops & chained)} of {len(flops)} flops on chains, {len(latches & lockups)} lockup latches, "
              f"{gates} clock gates, {blocks} blocks apart")
    results.report("chained flops", not missing and not strays and bool(flops), detail, faults)


def partition_chains(design, lef, results, path, per_partition):
    """Top ports of the partitions' chains, as the stitching step lists them."""
    netlist = Netlist(design, lef)
    faults = []
    count = 0
    try:
        with open(path) as report:
            for line in report:
                if not line.strip() or line.startswith("#"):
                    continue
                match = re.match(r"chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\]$", line.strip())
                if not match:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                index, part = int(match.group(1)), match.group(2)
                local = index % per_partition
                count += 1
                if (part, f"scan_in[{local}]") not in netlist.sinks(("PIN", f"scan_in[{index}]")):
                    faults.append(f"scan_in[{index}] does not reach {part}")
                if ("PIN", f"scan_out[{index}]") not in netlist.sinks((part, f"scan_out[{local}]")):
                    faults.append(f"{part} scan_out[{local}] does not reach scan_out[{index}]")
    except (OSError, ValueError) as error:
        faults.append(str(error))
    parts = sum(1 for c in design.components.values() if lef.is_block(c[0]))
    if count != parts * per_partition:
        faults.append(f"{count} partition chains for {parts} partitions")
    results.report("partition chains", not faults, f"{count} chains through the top's ports", faults)


# ============================================================================
# Main
# ============================================================================

CHECKS = ["utilization", "outline", "keepouts", "macros", "channels", "pins", "layers", "chains", "slvt", "hold"]
FLOORPLAN = {"seaway_part": ["utilization", "keepouts", "macros", "pins", "layers", "chains"],
             "seaway": ["outline", "keepouts", "macros", "channels", "pins", "layers", "chains"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", help="comma-separated: floorplan or " + ", ".join(CHECKS))
    parser.add_argument("--level", required=True, choices=sorted(SIGNAL_LAYERS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", help="chain report of the stitching step")
    parser.add_argument("--chain-count", type=int)
    parser.add_argument("--flow", help="stage scripts of the level (default flow/LEVEL)")
    parser.add_argument("--hold-pattern", default=HOLD_NAME, help="names of the hold buffers")
    parser.add_argument("--utilization", type=float, help="target share in percent")
    parser.add_argument("--placed", action="store_true", help="a placed layout: the placed share is the target")
    parser.add_argument("--tolerance", type=float, default=UTILIZATION_TOLERANCE)
    args = parser.parse_args()

    checks = []
    for check in args.checks.split(","):
        checks += FLOORPLAN[args.level] if check == "floorplan" else [check]
    unknown = [c for c in checks if c not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {unknown}")
    chain_count = args.chain_count or {"seaway_part": 4, "seaway": 8}[args.level]
    flow_dir = args.flow or os.path.join("flow", args.level)

    results = Results()
    try:
        lef = Lef(args.lef)
        design = Def(args.def_file)
        missing = sorted({c[0] for c in design.components.values() if c[0] not in lef.size})
        if missing:
            raise ValueError(f"no LEF for {', '.join(missing[:4])}")
    except (OSError, ValueError, IndexError) as error:
        results.report("inputs", False, str(error))
        print("0 passed, 1 failed")
        sys.exit(1)

    for check in CHECKS:
        if check not in checks:
            continue
        if check == "utilization":
            target = args.utilization or (UTILIZATION_PLACED_PCT if args.placed else UTILIZATION_PCT)
            utilization(design, lef, results, target, args.tolerance, flow_dir)
        elif check == "outline":
            outline(design, lef, results)
        elif check == "keepouts":
            keepouts(design, lef, results, flow_dir)
        elif check == "macros":
            macros(design, lef, results, args.level)
        elif check == "channels":
            channels(design, lef, results, flow_dir)
        elif check == "pins":
            (partition_pins if args.level == "seaway_part" else top_pins)(design, results, args.level)
        elif check == "layers":
            layers(design, results, args.level, flow_dir)
        elif check == "chains":
            if not args.chains:
                results.report("chains", False, "no chain report given")
                continue
            chains(design, lef, results, args.chains, chain_count)
            if args.level == "seaway":
                partition_chains(design, lef, results,
                                 os.path.join(os.path.dirname(args.chains), "scan_partition_chains.txt"), 4)
        elif check == "slvt":
            slvt_share(design, lef, results)
        elif check == "hold":
            hold_buffers(design, lef, results, args.hold_pattern)

    print(f"{results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed or not results.passed else 0)


if __name__ == "__main__":
    main()
