#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan and scan targets on a placed DEF
# ============================================================================

"""Holds a floorplan or placed DEF to the floorplan and scan targets.

Checks utilization at the floorplan, macro keep-outs and channels, pin
sides, macro orientation, scan chains and routing layers, and prints the
figures. Exits 1 on any failure.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

# Edge of each interface, by port prefix
PIN_EDGES = [
    ("host_", "left"),
    ("dir_", "left"),
    ("flash_", "top"),
    ("dram_", "right"),
    ("clk_dram", "right"),
    ("rst_dram_n", "right"),
    ("ring_", "bottom"),
    ("scan_", "bottom"),
    ("clk_core", "bottom"),
    ("rst_core_n", "bottom"),
    ("clk_ring", "bottom"),
    ("rst_ring_n", "bottom"),
]

# Cells that repair and clock tree synthesis put on a net, single input A
BUFFERS = r"(BUF|INV|CKINV|HB)"

TOP_LAYER = "M7"
EPSILON = 0.005


# ============================================================================
# Readers
# ============================================================================

def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    layers = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", match.group(2)) and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters, sites, layers


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design["units"] = units

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(value) / units for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        rows.append({
            "site": match.group(1),
            "x": float(match.group(2)) / units,
            "y": float(match.group(3)) / units,
            "count_x": int(match.group(5)),
            "count_y": int(match.group(6)),
        })
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "placed": bool(place),
            "x": float(place.group(2)) / units if place else 0.0,
            "y": float(place.group(3)) / units if place else 0.0,
            "orient": place.group(4) if place else "N",
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        pins[words[1]] = {
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }
    design["pins"] = pins

    nets = {}
    wire_layers = defaultdict(set)
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            wire_layers[layer].add(name)
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


def read_netlist_area(path, masters):
    area = 0.0
    count = 0
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match or match.group(1) not in masters:
                continue
            master = masters[match.group(1)]
            if master["class"] != "BLOCK":
                area += master["width"] * master["height"]
                count += 1
    return area, count


# ============================================================================
# Spare cells
# ============================================================================

SPARE = re.compile(r"spare_g(\d\d)_(inv[01]|buf[24]|nand[01]|nor[01]|aoi|oai|xor|flop[01]|tiehi|tielo)$")
TIE_CELLS = {"tielo": ("TIELO", "L"), "tiehi": ("TIEHI", "H")}


def read_spare_plan(path):
    """Groups and area of the floorplan's spare plan, or an error text."""
    if not os.path.exists(path):
        return None, "no spare plan at %s" % path
    groups = set()
    area = 0.0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if (len(fields) != 5 or not re.fullmatch(r"spare_g\d\d", fields[0]) or fields[0] in groups
                    or not all(re.fullmatch(r"-?\d+(\.\d*)?", value) for value in fields[1:4])):
                return None, "line %d of %s not understood: %s" % (number, path, line.strip())
            groups.add(fields[0])
            area += float(fields[3])
    return (len(groups), area), None


def connectivity(design, masters):
    """Pins by cell, loads and driver by net, from the DEF's nets."""
    components = design["components"]
    pin_of = defaultdict(dict)
    net_loads = {}
    net_driver = {}
    for net, terminals in design["nets"].items():
        loads = []
        for owner, pin in terminals:
            if owner == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    net_driver[net] = ("PIN", pin)
                else:
                    loads.append(("PIN", pin))
                continue
            if owner not in components:
                continue
            pin_of[owner][pin] = net
            direction = masters[components[owner]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                net_driver[net] = (owner, pin)
            else:
                loads.append((owner, pin))
        net_loads[net] = loads
    return pin_of, net_loads, net_driver


def spare_census(design, masters, pin_of, net_loads):
    """Cells named spare_ that wait, and those in use. A spare waits while
    every input but CLK is on a net of its own group's tie cells, and a tie
    cell while it loads only waiting spares of its group."""
    components = design["components"]
    tie_nets = defaultdict(set)
    for name, component in components.items():
        match = SPARE.match(name)
        if match and match.group(2) in TIE_CELLS:
            prefix, pin = TIE_CELLS[match.group(2)]
            net = pin_of[name].get(pin)
            if component["master"].startswith(prefix) and net:
                tie_nets[match.group(1)].add(net)

    waiting = set()
    in_use = []
    ties = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match and match.group(2) in TIE_CELLS:
            ties.append((name, match.group(1)))
            continue
        inputs = [pin for pin, direction in masters[component["master"]]["pins"].items()
                  if direction == "INPUT" and pin != "CLK"]
        if match and inputs and all(pin_of[name].get(pin) in tie_nets[match.group(1)] for pin in inputs):
            waiting.add(name)
        else:
            in_use.append(name)
    for name, group in ties:
        loads = [owner for net in pin_of[name].values() for owner, _ in net_loads.get(net, [])]
        if all(owner in waiting and SPARE.match(owner).group(1) == group for owner in loads):
            waiting.add(name)
        else:
            in_use.append(name)
    return waiting, sorted(in_use)


def spare_summary(waiting, in_use):
    groups = {SPARE.match(name).group(1) for name in waiting}
    lines = ["spares left out: %d group%s, %d cells (waiting)"
             % (len(groups), "" if len(groups) == 1 else "s", len(waiting))]
    if in_use:
        lines.append("spares in use: %d (%s)" % (len(in_use), ", ".join(in_use)))
    return lines


# ============================================================================
# Geometry
# ============================================================================

def component_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def boxes_touch(a, b):
    return overlap(a[0], a[2], b[0], b[2]) > EPSILON and overlap(a[1], a[3], b[1], b[3]) > EPSILON


def bloat(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%s %-12s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1

    def figure(self, text):
        print("     %s" % text)


def check_utilization(report, design, masters, netlist, target, spares):
    """spares is (text, area) of the spare cells, or an error text."""
    rows = design["rows"]
    if not rows:
        report.result("utilization", False, "the DEF has no rows")
        return None
    core = [min(row["x"] for row in rows), min(row["y"] for row in rows), 0.0, 0.0]
    for row in rows:
        site_width, site_height = design["sites"][row["site"]]
        core[2] = max(core[2], row["x"] + row["count_x"] * site_width)
        core[3] = max(core[3], row["y"] + row["count_y"] * site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area, cell_count = read_netlist_area(netlist, masters)
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                     for c in design["components"].values() if masters[c["master"]]["class"] == "BLOCK")
    spare_area = spares[1] if isinstance(spares, tuple) else 0.0
    utilization = 100.0 * (cell_area + spare_area + macro_area) / core_area
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.figure("die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um at (%.3f, %.3f)"
                  % (die_width, die_height, die_width / die_height,
                     core[2] - core[0], core[3] - core[1], core[0], core[1]))
    report.figure("synthesized cells %d, %.1f um2; macros %.1f um2; core %.1f um2"
                  % (cell_count, cell_area, macro_area, core_area))
    if not isinstance(spares, tuple):
        report.result("utilization", False, spares)
        return tuple(core)
    report.figure("spares %s, %.1f um2" % spares)
    report.result("utilization", abs(utilization - target) <= 1.0,
                  "%.2f%% at the floorplan with the spares, target %.0f%% +- 1" % (utilization, target))
    return tuple(core)


def check_outline(report, design, core, settings):
    frozen_die = [float(value) for value in settings["DIE_AREA"].split()]
    frozen_core = [float(value) for value in settings["CORE_AREA"].split()]
    differences = [abs(a - b) for a, b in zip(list(design["die"]) + list(core), frozen_die + frozen_core)]
    report.result("outline", max(differences) < 0.001,
                  "die %s and core %s as frozen" % (settings["DIE_AREA"], settings["CORE_AREA"]))


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        if masters[component["master"]]["class"] == "BLOCK":
            boxes[name] = component_box(component, masters)
    return boxes


def check_keepouts(report, design, masters, core, halo, channel):
    macros = macro_boxes(design, masters)
    row_height = max(size[1] for size in design["sites"].values())
    site_width = min(size[0] for size in design["sites"].values())
    # A gap is closed when no site fits beside the halos.
    least = (site_width, row_height)

    # Cells and rows inside a halo
    intruders = []
    for name, component in design["components"].items():
        if name in macros or not component["placed"]:
            continue
        box = component_box(component, masters)
        for macro, macro_box in macros.items():
            if boxes_touch(box, bloat(macro_box, halo)):
                intruders.append("%s in the halo of %s" % (name, macro))
    for row in design["rows"]:
        width, height = design["sites"][row["site"]]
        box = (row["x"], row["y"], row["x"] + row["count_x"] * width, row["y"] + row["count_y"] * height)
        for macro, macro_box in macros.items():
            if boxes_touch(box, bloat(macro_box, halo)):
                intruders.append("a row at y %.3f in the halo of %s" % (row["y"], macro))
    report.result("halos", not intruders,
                  "%d macros, %.1f um halos, %d intrusions%s"
                  % (len(macros), halo, len(intruders), (": " + "; ".join(intruders[:5])) if intruders else ""))

    # Gaps between neighbouring macros, and to the core edge
    bad = []
    names = sorted(macros)
    for first in names:
        a = macros[first]
        for second in names:
            if second <= first:
                continue
            b = macros[second]
            for axis in (0, 1):
                other = 1 - axis
                if overlap(a[other], a[other + 2], b[other], b[other + 2]) <= EPSILON:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                if gap < -EPSILON:
                    bad.append("%s overlaps %s" % (first, second))
                    continue
                span = (max(a[other], b[other]), min(a[other + 2], b[other + 2]))
                between = [low[axis + 2], high[axis]]
                channel_box = [0, 0, 0, 0]
                channel_box[axis], channel_box[axis + 2] = between
                channel_box[other], channel_box[other + 2] = span
                if any(boxes_touch(channel_box, box) for key, box in macros.items() if key not in (first, second)):
                    continue
                if gap < 2 * halo + least[axis] - EPSILON:
                    report.figure("closed channel %.2f um between %s and %s" % (gap, first, second))
                elif gap >= channel - EPSILON:
                    if axis == 0:
                        rows = int(round((span[1] - span[0]) / row_height))
                        report.figure("channel %.2f um between %s and %s: %d rows of %.2f um"
                                      % (gap, first, second, rows, gap - 2 * halo))
                    else:
                        rows = int((gap - 2 * halo) / row_height + EPSILON)
                        report.figure("channel %.2f um between %s and %s: %d rows of %.2f um"
                                      % (gap, first, second, rows, span[1] - span[0]))
                else:
                    bad.append("%.2f um between %s and %s" % (gap, first, second))
    for name, box in macros.items():
        edges = {"left": box[0] - core[0], "bottom": box[1] - core[1],
                 "right": core[2] - box[2], "top": core[3] - box[3]}
        for edge, gap in edges.items():
            if gap < -EPSILON:
                bad.append("%s outside the core on the %s" % (name, edge))
            elif halo + least[0 if edge in ("left", "right") else 1] - EPSILON <= gap < channel - EPSILON:
                between = [box[0], box[1], box[2], box[3]]
                if edge == "left":
                    between[0], between[2] = core[0], box[0]
                elif edge == "right":
                    between[0], between[2] = box[2], core[2]
                elif edge == "bottom":
                    between[1], between[3] = core[1], box[1]
                else:
                    between[1], between[3] = box[3], core[3]
                if not any(boxes_touch(between, other) for key, other in macros.items() if key != name):
                    bad.append("%.2f um between %s and the %s core edge" % (gap, name, edge))
    report.result("channels", not bad,
                  "every channel at least %.0f um or closed%s" % (channel, (": " + "; ".join(bad[:5])) if bad else ""))
    return macros


def check_pins(report, design, masters, core, macros, halo, channel):
    die = design["die"]
    wrong = []
    counts = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((edge for prefix, edge in PIN_EDGES if name.startswith(prefix)), None)
        if wanted is None:
            wrong.append("%s has no edge" % name)
            continue
        if pin["x"] is None:
            wrong.append("%s is not placed" % name)
            continue
        distances = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                     "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        if edge != wanted:
            wrong.append("%s on the %s edge, not the %s" % (name, edge, wanted))
            continue
        counts[edge] += 1
        along = pin["y"] if edge in ("left", "right") else pin["x"]
        for macro, box in macros.items():
            if edge == "left":
                near, low, high = box[0] - core[0], box[1], box[3]
            elif edge == "right":
                near, low, high = core[2] - box[2], box[1], box[3]
            elif edge == "bottom":
                near, low, high = box[1] - core[1], box[0], box[2]
            else:
                near, low, high = core[3] - box[3], box[0], box[2]
            if near < channel and low - halo < along < high + halo:
                wrong.append("%s lies across %s" % (name, macro))
    report.figure("pins: " + ", ".join("%d %s" % (counts[edge], edge) for edge in ("left", "top", "right", "bottom")))
    report.result("pin sides", not wrong,
                  "%d pins by prefix, none across a macro%s"
                  % (sum(counts.values()), (": " + "; ".join(wrong[:5])) if wrong else ""))


def check_orientation(report, design, masters, core, macros, channel):
    bad = []
    for name, box in sorted(macros.items()):
        orient = design["components"][name]["orient"]
        if orient not in ("N", "FN"):
            bad.append("%s is %s, not R0 or MY" % (name, orient))
            continue
        # R0 has its pins on the west edge, MY on the east edge.
        facing = "west" if orient == "N" else "east"
        partner_orient = "FN" if orient == "N" else "N"
        if facing == "west":
            room = box[0] - core[0]
            neighbours = [(box[0] - other[2], key) for key, other in macros.items()
                          if key != name and other[2] <= box[0] + EPSILON
                          and overlap(box[1], box[3], other[1], other[3]) > EPSILON]
        else:
            room = core[2] - box[2]
            neighbours = [(other[0] - box[2], key) for key, other in macros.items()
                          if key != name and other[0] >= box[2] - EPSILON
                          and overlap(box[1], box[3], other[1], other[3]) > EPSILON]
        if neighbours:
            gap, partner = min(neighbours)
            if gap < channel - EPSILON:
                bad.append("the pins of %s face %s across %.2f um" % (name, partner, gap))
            elif design["components"][partner]["orient"] != partner_orient:
                bad.append("%s faces %s, which turns its pins away" % (name, partner))
        elif room < channel - EPSILON:
            bad.append("the pins of %s face the core edge" % name)
    report.result("orientation", not bad,
                  "pin edges face their channels, left macros MY, right R0%s"
                  % ((": " + "; ".join(bad[:5])) if bad else ""))


def check_chains(report, design, masters, limit, nets, waiting):
    components = design["components"]
    pin_of, net_loads, net_driver = nets

    def master(name):
        return components[name]["master"]

    def clock_of(net):
        for _ in range(64):
            driver = net_driver.get(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin
            cell = master(owner)
            if cell.startswith("ICG"):
                net = pin_of[owner].get("CLK")
            elif re.match(BUFFERS, cell):
                net = pin_of[owner].get("A")
            else:
                return None
        return None

    # Loads reached from a net through buffers and inverters, with the
    # number of inversions on the way
    def reached(net, inversions=0, seen=None):
        seen = set() if seen is None else seen
        found = []
        for owner, pin in net_loads.get(net, []):
            if owner != "PIN" and re.match(BUFFERS, master(owner)) and pin == "A" and owner not in seen:
                seen.add(owner)
                output = pin_of[owner].get("Y")
                if output:
                    found.extend(reached(output, inversions + ("INV" in master(owner)), seen))
            else:
                found.append((owner, pin, inversions))
        return found

    def next_stage(net):
        found = []
        for owner, pin, _ in reached(net):
            if owner == "PIN" and pin.startswith("scan_out"):
                found.append(("out", pin))
            elif owner != "PIN" and master(owner).startswith("SDFH") and pin == "SI":
                found.append(("flop", owner))
        return found

    # The last two chains serve clk_dram and clk_ring, all others clk_core.
    ports = sum(1 for name in design["pins"] if name.startswith("scan_in["))
    chain_clocks = ["clk_core"] * (ports - 2) + ["clk_dram", "clk_ring"]
    # A waiting spare flop is off every chain with SE tied low. One in use
    # must be stitched and enabled like any other.
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDFH") and name not in waiting}
    plain_flops = sorted(name for name, component in components.items() if component["master"].startswith("DFF"))
    stitched = set()
    bad = []
    lengths = []
    for index, expected_clock in enumerate(chain_clocks):
        port = "scan_in[%d]" % index
        net = next((name for name, terminals in design["nets"].items() if ("PIN", port) in terminals), None)
        if net is None:
            bad.append("%s drives nothing" % port)
            continue
        chain = []
        end = None
        for _ in range(len(scan_flops) + 1):
            stages = next_stage(net)
            if len(stages) != 1:
                bad.append("chain %d forks or stops after %d flops" % (index, len(chain)))
                break
            kind, name = stages[0]
            if kind == "out":
                end = name
                break
            if name in stitched:
                bad.append("chain %d reaches %s twice" % (index, name))
                break
            stitched.add(name)
            chain.append(name)
            net = pin_of[name].get("QN")
        if end is None:
            continue
        clocks = {clock_of(pin_of[flop].get("CLK")) for flop in chain}
        lengths.append(len(chain))
        if end != "scan_out[%d]" % index:
            bad.append("chain %d ends on %s" % (index, end))
        if not chain or len(chain) > limit:
            bad.append("chain %d holds %d flops" % (index, len(chain)))
        if clocks != {expected_clock}:
            bad.append("chain %d is clocked by %s, not %s" % (index, ", ".join(sorted(map(str, clocks))), expected_clock))
        if chain and re.search(r"stage1_q", chain[-1]):
            bad.append("chain %d ends on the synchronizer stage %s" % (index, chain[-1]))
        for flop in chain:
            if "reset_stage" in flop or "stage1_q" in flop:
                bad.append("chain %d holds %s" % (index, flop))
    missing = scan_flops - stitched
    if missing:
        bad.append("%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    for flop in plain_flops:
        if "reset_stage" not in flop and "stage1_q" not in flop:
            bad.append("%s is no scan flop" % flop)
    if lengths:
        report.figure("chains: %d, %d to %d flops, %d scan flops, %d plain flops and %d waiting spare flops left out"
                      % (len(lengths), min(lengths), max(lengths), len(stitched), len(plain_flops),
                         sum(1 for name in waiting if components[name]["master"].startswith("SDFH"))))
    report.result("chains", not bad and len(lengths) == len(chain_clocks),
                  "%d chains of at most %d flops, one clock each%s"
                  % (len(chain_clocks), limit, (": " + "; ".join(bad[:5])) if bad else ""))

    # The scan enable reaches every scan pin through a buffer tree, with no
    # net of the tree driving more than 64 loads.
    net = next((name for name, terminals in design["nets"].items() if ("PIN", "scan_en") in terminals), None)
    sinks = reached(net) if net else []
    inverted = [owner for owner, pin, inversions in sinks if pin == "SE" and inversions % 2]
    scan_pins = sum(1 for owner, pin, _ in sinks if owner != "PIN" and pin == "SE")
    widest = 0
    tree = [net] if net else []
    while tree:
        current = tree.pop()
        loads = net_loads.get(current, [])
        widest = max(widest, len(loads))
        for owner, pin in loads:
            if owner != "PIN" and re.match(BUFFERS, master(owner)) and pin == "A":
                tree.append(pin_of[owner].get("Y"))
    expected = len(scan_flops) + sum(1 for c in components.values() if c["master"].startswith("ICG"))
    report.result("scan enable", net is not None and widest <= 64 and scan_pins == expected and not inverted,
                  "%d of %d SE pins, at most %d loads on one net of its tree%s"
                  % (scan_pins, expected, widest, ", %d reached inverted" % len(inverted) if inverted else ""))


def check_layers(report, design, settings, layers):
    bad = []
    top = settings.get("MAX_ROUTING_LAYER")
    if top != TOP_LAYER:
        bad.append("MAX_ROUTING_LAYER is %s" % top)
    limit = layers.index(TOP_LAYER)
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and layers.index(pin["layer"]) > limit:
            bad.append("pin %s on %s" % (name, pin["layer"]))
    for layer, nets in design["wire_layers"].items():
        if layer in layers and layers.index(layer) > limit:
            bad.append("%d nets on %s" % (len(nets), layer))
    report.result("layers", not bad,
                  "signals on %s to %s%s" % (layers[0], TOP_LAYER, (": " + "; ".join(bad[:5])) if bad else ""))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", choices=["floorplan", "placed"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--config", required=True, help="the layout flow's config.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spare-plan", help="the floorplan's spare plan, by default spare_plan.txt beside the DEF")
    args = parser.parse_args()

    settings = read_config(args.config)
    masters, sites, layers = read_lefs(args.lef)
    design = read_def(args.def_file)
    design["sites"] = sites
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["MACRO_CHANNEL"])

    # Spares are planned at the floorplan and exist from global placement on.
    if args.stage == "floorplan":
        plan = args.spare_plan or os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "spare_plan.txt")
        planned, error = read_spare_plan(plan)
        spares = error or ("%d groups planned in %s" % (planned[0], os.path.basename(plan)), planned[1])
    else:
        nets = connectivity(design, masters)
        waiting, in_use = spare_census(design, masters, nets[0], nets[1])
        placed = [name for name in design["components"] if SPARE.match(name)]
        groups = len({SPARE.match(name).group(1) for name in placed})
        spares = ("%d group%s, %d cells in the layout" % (groups, "" if groups == 1 else "s", len(placed)),
                  sum(masters[design["components"][name]["master"]]["width"]
                      * masters[design["components"][name]["master"]]["height"] for name in placed))

    report = Report()
    print("Floorplan check of %s (%s)" % (args.def_file, args.stage))
    core = check_utilization(report, design, masters, args.netlist, float(settings["FLOORPLAN_UTILIZATION"]),
                             spares)
    if core is None:
        return 1
    check_outline(report, design, core, settings)
    macros = check_keepouts(report, design, masters, core, halo, channel)
    check_pins(report, design, masters, core, macros, halo, channel)
    check_orientation(report, design, masters, core, macros, channel)
    check_layers(report, design, settings, layers)
    if args.stage == "placed":
        for line in spare_summary(waiting, in_use):
            report.figure(line)
        check_chains(report, design, masters, int(settings["SCAN_CHAIN_LIMIT"]), nets, waiting)
    else:
        print("---- chains       not judged: the chains are stitched after global placement")

    if report.failures:
        print("FLOORPLAN CHECK FAIL (%d)" % report.failures)
        return 1
    print("FLOORPLAN CHECK PASS" + (" (chains not judged)" if args.stage == "floorplan" else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
