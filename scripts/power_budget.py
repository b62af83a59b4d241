#!/usr/bin/env python3
# ============================================================================
# power_budget.py
# Power split by group, unit and register bank
# ============================================================================

import argparse
import glob
import json
import math
import os
import re
import sys
import textwrap
from collections import defaultdict

MACRO_PLAN_MW = {"fakeregfile_128x64": 2.5, "fakeregfile_64x64": 1.5, "fakeram_256x128": 3.0}

# Enable that qualifies each macro clock pin
CLOCK_ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
WRITE_ENABLES = {"clk": "we_in"}

SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Clock tree names, on the last name component
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|leaf_\d+_)"
                             r"|_pin\d+(_|$)|_head\d+$|_early|_restore\d+$|_hold_back\d+$"
                             r"|_copy(_clock\w*)?$|_copy_clock")
GENERATED_NAME = re.compile(r"^_\d+_$")
HOLD_NAME = re.compile(r"^hold\d")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew)\d")
PORT_NAME = re.compile(r"^(input|output)\d+$|^scan_(in|out)_\d+_buffer$")

# ASAP7 output pins, by cell kind
COMBINATIONAL_OUTPUTS = ("Y", "CON", "SN", "H", "L")
FLOP_OUTPUTS = ("Q", "QN")
FLOP_CLOCK = "CLK"

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
GROUPS = ("macro", "clock", "sequential", "combinational", "physical")

# Matching margins of pulse width and full rate
PULSE_TOLERANCE = 0.05
FULL_RATE_TOLERANCE = 0.01


class BudgetError(Exception):
    pass


def fail(message):
    raise BudgetError(message)


def number(text, where, signed=False):
    try:
        value = float(text)
    except ValueError:
        fail("%s: '%s' is not a number" % (where, text))
    if not math.isfinite(value) or (value < 0 and not signed):
        fail("%s: '%s' is not a finite%s number" % (where, text, "" if signed else ", non-negative"))
    return value


def need(path):
    if not os.path.isfile(path):
        fail("missing input %s" % path)
    return path


# ============================================================================
# Readers
# ============================================================================

def read_instances(path):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail("%s: column %s missing from the header" % (path, ", ".join(missing)))
        index = [header.index(name) for name in COLUMNS]
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = "%s:%d" % (path, line_number)
            if len(fields) != len(header):
                fail("%s: %d fields, the header has %d" % (where, len(fields), len(header)))
            name, cell = fields[index[0]], fields[index[1]]
            if not name or not cell:
                fail("%s: empty instance or cell name" % where)
            # Kept signed, because a Liberty internal energy can be negative.
            internal, switching, leakage, total = (number(fields[i], where, signed=True) for i in index[2:])
            if abs(total - internal - switching - leakage) > 1e-9 + 1e-6 * abs(total):
                fail("%s: total_w is not the sum of its parts" % where)
            rows.append((name, cell, internal, switching, leakage))
    if not rows:
        fail("%s: the table has no rows" % path)
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applying = False
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = "%s:%d" % (path, line_number)
            if applying or not line.strip() or line.startswith("#"):
                continue
            # The file ends with the loop that hands the values to the timer.
            if line.startswith("foreach "):
                applying = True
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail("%s: cannot parse '%s'" % (where, line[:80]))
            toggles = number(match.group(2), where)
            duty = number(match.group(3), where)
            if duty > 1:
                fail("%s: duty %g above 1" % (where, duty))
            activity[match.group(1).replace("\\", "")] = (toggles, duty)
    if not activity:
        fail("%s: no activity" % path)
    return activity


def read_timer_groups(path):
    clock_cells, registers, clocks = set(), set(), {}
    finished = False
    with open(need(path)) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["GROUP", "clock"] and len(fields) == 3:
                clock_cells.add(fields[2])
            elif fields[:2] == ["GROUP", "sequential"] and len(fields) == 3:
                registers.add(fields[2])
            elif fields[:1] == ["CLOCK"] and len(fields) == 4:
                clocks[fields[1]] = number(fields[2], path)
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        fail("%s: the clock report did not finish" % path)
    if not clocks or not clock_cells:
        fail("%s: no clocks or no clock cells listed" % path)
    return clock_cells, registers, clocks


def read_power_mw(path):
    with open(need(path)) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            fail("%s: %s" % (path, error))
    value = report.get("figures", {}).get("power_mw")
    if value is None:
        value = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        fail("%s: no power_mw figure" % path)
    return float(value), report


# ============================================================================
# Liberty
# ============================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    with open(need(path)) as handle:
        tokens = liberty_tokens(handle.read())
    position = 0

    def token():
        if position >= len(tokens):
            fail("%s: Liberty ends inside a group" % path)
        return tokens[position]

    def body(group):
        nonlocal position
        while token() != "}":
            name = token()
            position += 1
            if token() == ":":
                position += 1
                group.attributes[name] = token().strip('"')
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif token() == "(":
                position += 1
                arguments = []
                while token() != ")":
                    if token() != ",":
                        arguments.append(token().strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            elif token() == ";":
                position += 1
            else:
                fail("%s: cannot parse Liberty near '%s %s'" % (path, name, token()))

    top = Group("file", [])
    tokens.append("}")
    body(top)
    if position != len(tokens) - 1:
        fail("%s: unbalanced braces in Liberty" % path)
    return top


UNIT_SCALE = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def energy_unit(library, path):
    voltage = library.attributes.get("voltage_unit")
    capacitance = library.complex.get("capacitive_load_unit")
    match = re.match(r"^(\d+(?:\.\d+)?)([munpf]?)V$", voltage or "")
    if not match or not capacitance or len(capacitance[0]) != 2:
        fail("%s: voltage_unit or capacitive_load_unit missing" % path)
    volts = float(match.group(1)) * UNIT_SCALE[match.group(2)]
    scale, unit = capacitance[0]
    farads = number(scale, path) * UNIT_SCALE.get(unit.lower().rstrip("f"), math.nan)
    if not math.isfinite(farads):
        fail("%s: capacitive_load_unit '%s'" % (path, unit))
    # Internal energy tables are in capacitance times voltage squared.
    return farads * volts * volts


def table_values(group, path):
    values = []
    for row in group.complex.get("values", []):
        for text in row:
            values += [number(item, path) for item in text.replace(",", " ").split()]
    return values


def read_macros(folder):
    paths = sorted(glob.glob(os.path.join(folder, "macro*.lib")))
    if not paths:
        fail("no macro Liberty (macro*.lib) in %s" % folder)
    macros = {}
    for path in paths:
        for library in parse_liberty(path).children("library"):
            joules = energy_unit(library, path)
            for cell in library.children("cell"):
                pins = {}
                for pin in cell.children("pin", "bus"):
                    rise, fall = [], []
                    for power in pin.children("internal_power"):
                        for table in power.children("rise_power"):
                            rise += table_values(table, path)
                        for table in power.children("fall_power"):
                            fall += table_values(table, path)
                    related = {timing.attributes.get("related_pin") for timing in pin.children("timing")}
                    pins[pin.arguments[0]] = {
                        "clock": pin.attributes.get("clock") == "true",
                        "rise_j": [value * joules for value in rise],
                        "fall_j": [value * joules for value in fall],
                        "related": related - {None},
                    }
                macros[cell.arguments[0]] = {"path": path, "pins": pins}
    return macros


# ============================================================================
# Clocks
# ============================================================================

def measured_clocks(periods, activity):
    clocks = {}
    for name, period in periods.items():
        if name not in activity:
            fail("clock %s has no activity" % name)
        toggles, duty = activity[name]
        if toggles <= 0:
            fail("clock %s does not toggle in the activity" % name)
        clocks[name] = {"period": period, "frequency": toggles / 2, "toggles": toggles, "duty": duty}
    return clocks


def clock_of(toggles, duty, clocks):
    """Names the clock whose half period matches the pin's high (or low) pulse."""
    if toggles <= 0:
        return None
    pulse = 2 * min(duty, 1 - duty) / toggles
    best = None
    for name, clock in clocks.items():
        half = 0.5 / clock["frequency"]
        error = abs(pulse - half) / half
        if error <= PULSE_TOLERANCE and (best is None or error < best[0]):
            best = (error, name)
    return best[1] if best else None


def full_rate(toggles, clock):
    return abs(toggles - clock["toggles"]) <= FULL_RATE_TOLERANCE * clock["toggles"]


# ============================================================================
# Classification
# ============================================================================

def last_name(instance):
    return instance.rsplit(".", 1)[-1]


def classify(rows, macros, timer_clock_cells):
    groups = {}
    sources = {"timer": 0, "gate": 0, "name": 0, "name only": [], "timer only": []}
    for name, cell, *_ in rows:
        by_timer = name in timer_clock_cells
        by_gate = bool(CLOCK_GATE_CELL.match(cell))
        by_name = bool(CLOCK_TREE_NAME.search(last_name(name)))
        if cell in macros:
            group = "macro"
        elif SEQUENTIAL_CELL.match(cell) and not by_timer:
            group = "sequential"
        elif by_timer or by_gate or (by_name and not PHYSICAL_CELL.match(cell)):
            group = "clock"
            sources["timer"] += by_timer
            sources["gate"] += by_gate
            sources["name"] += by_name
            if by_name and not by_timer:
                sources["name only"].append(name)
            if by_timer and not (by_name or by_gate):
                sources["timer only"].append(name)
        elif PHYSICAL_CELL.match(cell):
            group = "physical"
        else:
            group = "combinational"
        groups[name] = group
    return groups, sources


def unit_of(name, group):
    if "." in name and name.startswith("u_"):
        return name.split(".", 1)[0]
    if group == "clock":
        return "clock network"
    if group == "physical":
        return "fill, tap and decap"
    top = last_name(name)
    if HOLD_NAME.match(top):
        return "hold buffers"
    if REPAIR_NAME.match(top):
        return "repair buffers"
    if PORT_NAME.match(top):
        return "ports"
    return "other top-level logic"


def bank_of(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_.*$", "", name))


# ============================================================================
# Report tables
# ============================================================================

class Table:
    def __init__(self, columns, align):
        self.columns = columns
        self.align = align
        self.rows = []

    def add(self, *cells):
        self.rows.append([str(cell) for cell in cells])


def mw(watts):
    return "%.3f" % (watts * 1e3)


def percent(fraction, digits=1):
    return "n/a" if fraction is None else "%.*f" % (digits, 100 * fraction)


def difference(value, digits=4):
    return "%.*f" % (digits, round(value, digits) + 0.0)


def text_table(table):
    widths = [max(len(row[i]) for row in [table.columns] + table.rows) for i in range(len(table.columns))]

    def line(cells):
        parts = [cell.ljust(width) if side == "l" else cell.rjust(width)
                 for cell, width, side in zip(cells, widths, table.align)]
        return "  ".join(parts).rstrip()

    rule = "  ".join("-" * width for width in widths)
    return "\n".join([line(table.columns), rule] + [line(row) for row in table.rows])


def rst_cell(text, literal):
    if not text:
        return ""
    if literal:
        return "``%s``" % text
    return text.replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`").replace("|", "\\|")


def rst_table(table, literal_columns):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for number_row, row in enumerate([table.columns] + table.rows):
        for index, cell in enumerate(row):
            literal = number_row > 0 and index in literal_columns and cell not in TOP_LEVEL_UNITS
            text = rst_cell(cell, literal)
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(line.rstrip() for line in lines)


TOP_LEVEL_UNITS = ("clock network", "hold buffers", "repair buffers", "ports", "fill, tap and decap",
                   "other top-level logic", "Total")


class Report:
    def __init__(self):
        self.blocks = []

    def section(self, title):
        self.blocks.append(("section", title))

    def paragraph(self, text):
        self.blocks.append(("paragraph", text))

    def table(self, table, literal_columns=()):
        self.blocks.append(("table", (table, literal_columns)))

    def text(self, title):
        rule = "=" * 78
        out = [rule, title, rule]
        number_section = 0
        for kind, content in self.blocks:
            if kind == "section":
                number_section += 1
                out += ["", "", rule, "%d. %s" % (number_section, content), rule]
            elif kind == "paragraph":
                out += [""] + textwrap.wrap(content, 78)
            else:
                out += ["", text_table(content[0])]
        return "\n".join(out) + "\n"

    def rst(self, title):
        out = ["=" * len(title), title, "=" * len(title)]
        number_section = 0
        for kind, content in self.blocks:
            if kind == "section":
                number_section += 1
                heading = "%d. %s" % (number_section, content)
                out += ["", heading, "-" * len(heading)]
            elif kind == "paragraph":
                out += [""] + textwrap.wrap(rst_paragraph(content), 78)
            else:
                out += ["", rst_table(*content)]
        return "\n".join(out) + "\n"


def rst_paragraph(text):
    # Instance and pin names go in as literals, so that underscores stay text.
    return re.sub(r"(?<![\w`])((?:u_|clk_)[\w.\[\]$]*\w|\b\w+_in\b|\bpower_mw\b|\bactivity\.tcl\b"
                  r"|\bclocks\.log\b|\breport\.json\b|\binstances\.tsv\b)",
                  r"``\1``", text)


# ============================================================================
# Budget
# ============================================================================

def budget(run, plans, bank_rows, net_rows, load_limit):
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    macros = read_macros(os.path.join(run, "power"))
    timer_clock_cells, timer_registers, periods = read_timer_groups(os.path.join(run, "power", "clocks.log"))
    power_mw, report_json = read_power_mw(os.path.join(run, "report.json"))
    clocks = measured_clocks(periods, activity)

    groups, sources = classify(rows, macros, timer_clock_cells)
    used_macros = sorted({cell for _, cell, *_ in rows if cell in macros})
    for cell in used_macros:
        if cell not in plans:
            fail("no plan power for macro %s, give --macro-plan %s=MW" % (cell, cell))
    plan_of = {name: plans[cell] * 1e-3 for name, cell, *_ in rows if cell in macros}

    # Group sums
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage in rows:
        entry = sums[groups[name]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    table_sum = sum(entry[1] + entry[2] + entry[3] for entry in sums.values())
    plan_sum = sum(plan_of.values())
    with_plan = table_sum + plan_sum
    if abs(with_plan * 1e3 - power_mw) > 0.05:
        fail("the table (%.3f mW) and the macro plan (%.3f mW) give %.3f mW, report.json states power_mw %.3f"
             % (table_sum * 1e3, plan_sum * 1e3, with_plan * 1e3, power_mw))
    total_w = power_mw * 1e-3

    def share(watts):
        return percent(watts / total_w)

    out = Report()
    top = report_json.get("top", "the block")

    # Clocks
    out.section("Clocks")
    out.paragraph("The power of %s is the sign-off figure power_mw of %.2f mW. Every toggle rate in this "
                  "report comes from activity.tcl, and every fraction of cycles is taken against the clock "
                  "frequency measured there, which is half the toggle rate of the clock port. The periods "
                  "are those of the timing mode in clocks.log." % (top, power_mw))
    table = Table(["Clock", "Period ns", "Timing MHz", "Toggles/s", "Measured MHz", "Duty"],
                  "lrrrrr")
    for name, clock in sorted(clocks.items()):
        table.add(name, "%.4f" % (clock["period"] * 1e9), "%.2f" % (1e-6 / clock["period"]),
                  "%.5e" % clock["toggles"], "%.2f" % (clock["frequency"] * 1e-6), "%.4f" % clock["duty"])
    out.table(table, literal_columns=(0,))
    for name, clock in sorted(clocks.items()):
        if abs(clock["frequency"] * clock["period"] - 1) > 5e-4:
            out.paragraph("The workload runs %s at %.2f MHz (a period of %.4f ns) against %.2f MHz in the timing "
                          "mode. The power follows the workload."
                          % (name, clock["frequency"] * 1e-6, 1e9 / clock["frequency"], 1e-6 / clock["period"]))

    # Groups
    out.section("Groups")
    out.paragraph("The table below splits the power by group. A cell is in the clock network when the timer "
                  "propagates a clock to one of its outputs (the GROUP clock lines of clocks.log), and every "
                  "ICG cell and every cell named by clock tree synthesis is added to that list. Sequential "
                  "cells are the DFF, SDF, DHL, DLL and ASYNC cells off the clock network. The leakage of "
                  "every cell is in its own row, so the other rows hold internal and switching power only.")
    table = Table(["Group", "Cells", "Internal mW", "Switching mW", "Power mW", "Share %"], "lrrrrr")
    labels = {"macro": "macros (table)", "clock": "clock network (buffers and gates)",
              "sequential": "sequential", "combinational": "combinational", "physical": "fill, tap and decap"}
    leakage_w = 0.0
    for group in GROUPS:
        count, internal, switching, leakage = sums[group]
        leakage_w += leakage
        table.add(labels[group], count, mw(internal), mw(switching), mw(internal + switching),
                  share(internal + switching))
    table.add("leakage (every cell)", len(rows), "", "", mw(leakage_w), share(leakage_w))
    table.add("sum of the table", len(rows), mw(sum(e[1] for e in sums.values())),
              mw(sum(e[2] for e in sums.values())), mw(table_sum), share(table_sum))
    table.add("macro plan", len(plan_of), "", "", mw(plan_sum), share(plan_sum))
    table.add("sum with the plan", len(rows), "", "", mw(with_plan), share(with_plan))
    table.add("power_mw (report.json)", "", "", "", "%.3f" % power_mw, "100.0")
    out.table(table)
    plan_text = ", ".join("%s %.2f mW" % (cell, plans[cell]) for cell in used_macros)
    out.paragraph("The macro plan adds a fixed power for each macro instance (%s) to the sum of "
                  "instances.tsv. The sum with the plan differs from power_mw by %s mW."
                  % (plan_text, difference(with_plan * 1e3 - power_mw)))

    # Units
    out.section("Units")
    generated = sum(1 for name, group in groups.items() if group == "combinational" and GENERATED_NAME.match(name))
    out.paragraph("Each cell is charged to the first component of its name, and the plan power of a macro to "
                  "its unit. Cells without a unit are split into the clock network, hold buffers, repair "
                  "buffers, port buffers, fill cells and other top-level logic. Synthesis flattened the "
                  "logic, so %d of the %d combinational cells carry generated names at the top level and are "
                  "in other top-level logic." % (generated, sums["combinational"][0]))
    units = defaultdict(lambda: defaultdict(float))
    for name, cell, internal, switching, leakage in rows:
        unit = units[unit_of(name, groups[name])]
        unit["cells"] += 1
        unit[groups[name]] += internal + switching
        unit["leakage"] += leakage
        unit["plan"] += plan_of.get(name, 0.0)
    for unit in units.values():
        unit["total"] = sum(unit[key] for key in GROUPS + ("leakage", "plan"))
    order = sorted((name for name in units if name.startswith("u_")), key=lambda name: -units[name]["total"])
    order += [name for name in TOP_LEVEL_UNITS if name in units]
    out.paragraph("The table gives mW in each column. Macro, clock, sequential and combinational power is "
                  "internal plus switching power.")
    table = Table(["Unit", "Cells", "Macro", "Clock", "Sequential", "Combinational", "Leakage", "Plan",
                   "Total", "Share %"], "lrrrrrrrrr")
    for name in order:
        unit = units[name]
        table.add(name, int(unit["cells"]), mw(unit["macro"]), mw(unit["clock"]), mw(unit["sequential"]),
                  mw(unit["combinational"] + unit["physical"]), mw(unit["leakage"]), mw(unit["plan"]),
                  mw(unit["total"]), share(unit["total"]))
    table.add("Total", len(rows), mw(sums["macro"][1] + sums["macro"][2]),
              mw(sums["clock"][1] + sums["clock"][2]), mw(sums["sequential"][1] + sums["sequential"][2]),
              mw(sums["combinational"][1] + sums["combinational"][2] + sums["physical"][1] + sums["physical"][2]),
              mw(leakage_w), mw(plan_sum), mw(with_plan), share(with_plan))
    out.table(table, literal_columns=(0,))

    # Macros
    out.section("Macros")
    out.paragraph("The power of each macro clock pin is its toggle rate times the Liberty energy of a rising "
                  "and a falling edge, averaged over the slew index. Edges is the share of cycles of the pin's "
                  "clock in which the pin sees a rising edge. Enabled is the duty of the enable that belongs "
                  "to the pin (clk with ce_in on fakeram_256x128, rclk with ren_in and wclk with wen_in on the "
                  "register files). A duty is the fraction of time high, and for an enable registered on the "
                  "clock this equals the fraction of cycles. Gated is the power that would be left with the "
                  "clock pin gated to its own enable.")
    table = Table(["Instance", "Pin", "Clock", "Edges %", "Enable", "Enabled %", "Pin mW", "Gated mW",
                   "Saving mW"], "lllrlrrrr")
    macro_rows = Table(["Instance", "Cell", "Internal mW", "Clock pins mW", "Other pins mW", "Leakage mW",
                        "Plan mW"], "llrrrrr")
    energy_notes, write_notes = [], []
    pin_total = gated_total = 0.0
    for name, cell, internal, switching, leakage in rows:
        if groups[name] != "macro":
            continue
        pins = macros[cell]["pins"]
        clock_pins = sorted(pin for pin, data in pins.items() if data["clock"])
        if not clock_pins:
            fail("%s: macro %s has no clock pin" % (macros[cell]["path"], cell))
        instance_pin_w = 0.0
        for pin in clock_pins:
            data = pins[pin]
            if not data["rise_j"] or not data["fall_j"]:
                fail("%s: clock pin %s of %s has no internal power" % (macros[cell]["path"], pin, cell))
            rise = sum(data["rise_j"]) / len(data["rise_j"])
            fall = sum(data["fall_j"]) / len(data["fall_j"])
            spread = max(data["rise_j"] + data["fall_j"]) - min(data["rise_j"] + data["fall_j"])
            if spread > 1e-6 * max(rise, fall):
                energy_notes.append("%s.%s" % (cell, pin))
            enable = CLOCK_ENABLES.get(pin)
            if enable is None or enable not in pins:
                fail("%s: no enable known for clock pin %s" % (cell, pin))
            if pin not in pins[enable]["related"]:
                fail("%s: enable %s is not timed to %s in the Liberty" % (cell, enable, pin))
            key = "%s.%s" % (name, pin)
            if key not in activity:
                fail("macro clock pin %s is not in activity.tcl" % key)
            if "%s.%s" % (name, enable) not in activity:
                fail("macro enable %s.%s is not in activity.tcl" % (name, enable))
            toggles, duty = activity[key]
            clock = clock_of(toggles, duty, clocks)
            if clock is None:
                fail("the clock of %s (%.4g toggles/s, duty %.3f) is none of %s"
                     % (key, toggles, duty, ", ".join(sorted(clocks))))
            frequency = clocks[clock]["frequency"]
            edges = toggles / 2 / frequency
            enabled = activity["%s.%s" % (name, enable)][1]
            pin_w = toggles / 2 * (rise + fall)
            gated_w = frequency * min(enabled, edges) * (rise + fall)
            instance_pin_w += pin_w
            pin_total += pin_w
            gated_total += gated_w
            table.add(name, pin, clock, percent(edges), enable, percent(enabled, 2), mw(pin_w), mw(gated_w),
                      mw(pin_w - gated_w))
            write = WRITE_ENABLES.get(pin)
            if write and "%s.%s" % (name, write) in activity:
                write_notes.append("%s %.2f %%" % (name, 100 * activity["%s.%s" % (name, write)][1]))
        macro_rows.add(name, cell, mw(internal), mw(instance_pin_w), mw(internal - instance_pin_w),
                       mw(leakage), mw(plan_of[name]))
    table.add("Total", "", "", "", "", "", mw(pin_total), mw(gated_total), mw(pin_total - gated_total))
    out.table(table, literal_columns=(0, 1, 2, 4))
    if write_notes:
        out.paragraph("A write to fakeram_256x128 also needs ce_in, so its clock gate follows ce_in. The write "
                      "enable we_in is high in %s of cycles." % ", ".join(write_notes))
    if energy_notes:
        out.paragraph("The clock energy of %s depends on slew, and the mean of the table was used."
                      % ", ".join(energy_notes))
    out.paragraph("The following table compares the clock pins with the internal power that the timer "
                  "reports for each macro. The rest is drawn at the address, data and enable pins.")
    out.table(macro_rows, literal_columns=(0, 1))

    # Register banks
    out.section("Register banks")
    banks = {}
    unknown_clock = 0
    for name, cell, internal, switching, leakage in rows:
        if groups[name] != "sequential":
            continue
        clock_key = "%s.%s" % (name, FLOP_CLOCK)
        if clock_key not in activity:
            fail("flop clock pin %s is not in activity.tcl" % clock_key)
        outputs = [key for key in ("%s.%s" % (name, pin) for pin in FLOP_OUTPUTS) if key in activity]
        if not outputs:
            fail("flop %s has no Q or QN pin in activity.tcl" % name)
        clock_toggles, clock_duty = activity[clock_key]
        clock = clock_of(clock_toggles, clock_duty, clocks)
        bank = banks.setdefault(bank_of(name), {"flops": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                                "clocks": set(), "every": True, "edges": [], "loads": []})
        bank["flops"] += 1
        bank["internal"] += internal
        bank["switching"] += switching
        bank["leakage"] += leakage
        if clock is None:
            unknown_clock += 1
            bank["clocks"].add("?")
            bank["every"] = False
            continue
        frequency = clocks[clock]["frequency"]
        bank["clocks"].add(clock)
        bank["every"] &= full_rate(clock_toggles, clocks[clock])
        bank["edges"].append(clock_toggles / 2 / frequency)
        bank["loads"].append(min(1.0, max(activity[key][0] for key in outputs) / frequency))
    for bank in banks.values():
        bank["total"] = bank["internal"] + bank["switching"] + bank["leakage"]
        bank["load"] = sum(bank["loads"]) / len(bank["loads"]) if bank["loads"] else None
        bank["load_max"] = max(bank["loads"]) if bank["loads"] else None
        bank["edge"] = sum(bank["edges"]) / len(bank["edges"]) if bank["edges"] else None

    out.paragraph("Sequential cells are grouped into banks by their name without bit indices and without "
                  "the suffix that synthesis appends. The clock of a flop is the one whose half period "
                  "matches the high pulse of its CLK pin, which holds for a gated clock too. Edges is the "
                  "mean share of cycles in which the CLK pin rises. Load is the Q (or QN) toggle rate over "
                  "the clock frequency, as a mean and a maximum over the flops of the bank. A flop that "
                  "loads its own value again does not toggle, so Load is a lower bound of the enabled "
                  "cycles. There are %d banks and %d flops, and %d flops have no clock that matches."
                  % (len(banks), sum(bank["flops"] for bank in banks.values()), unknown_clock))
    out.paragraph("The %d banks with the highest power are listed below." % min(bank_rows, len(banks)))
    table = Table(["Bank", "Clock", "Flops", "Internal mW", "Power mW", "Edges %", "Load %", "Load max %"],
                  "llrrrrrr")
    for name in sorted(banks, key=lambda name: (-banks[name]["total"], name))[:bank_rows]:
        bank = banks[name]
        table.add(name, " ".join(sorted(bank["clocks"])), bank["flops"], mw(bank["internal"]),
                  mw(bank["total"]), percent(bank["edge"]), percent(bank["load"], 2),
                  percent(bank["load_max"], 2))
    out.table(table, literal_columns=(0, 1))

    rare = [name for name, bank in banks.items()
            if bank["every"] and bank["load"] is not None and bank["load"] < load_limit]
    rare.sort(key=lambda name: (-banks[name]["internal"] * (1 - banks[name]["load"]), name))
    out.paragraph("The next table lists the banks whose CLK pins toggle at the full clock rate (no clock "
                  "gate) although they load a new value in fewer than %g %% of cycles. In this library the "
                  "internal power of a flop is mostly drawn at its clock pin, so the internal power stands "
                  "for the clock-pin power. The saving of a clock gate is estimated as the internal power "
                  "times (1 - Load). This is an estimate and leaves out the power of the gate itself."
                  % (100 * load_limit))
    table = Table(["Bank", "Clock", "Flops", "Internal mW", "Load %", "Load max %", "Saving mW (est.)"],
                  "llrrrrr")
    rare_internal = rare_saving = 0.0
    for name in rare:
        bank = banks[name]
        saving = bank["internal"] * (1 - bank["load"])
        rare_internal += bank["internal"]
        rare_saving += saving
        table.add(name, " ".join(sorted(bank["clocks"])), bank["flops"], mw(bank["internal"]),
                  percent(bank["load"], 2), percent(bank["load_max"], 2), mw(saving))
    table.add("Total", "", sum(banks[name]["flops"] for name in rare), mw(rare_internal), "", "",
              mw(rare_saving))
    out.table(table, literal_columns=(0, 1))

    # Combinational logic
    out.section("Combinational logic")
    out.paragraph("The combinational group holds every cell off the clock network that is neither a macro "
                  "nor sequential, the hold, repair and port buffers included. Its internal and switching "
                  "power by unit is given below.")
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    drivers = []
    for name, cell, internal, switching, leakage in rows:
        if groups[name] != "combinational":
            continue
        entry = by_unit[unit_of(name, groups[name])]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        for pin in COMBINATIONAL_OUTPUTS:
            key = "%s.%s" % (name, pin)
            if key in activity:
                drivers.append((activity[key][0], key, cell, activity[key][1]))
    table = Table(["Unit", "Cells", "Internal mW", "Switching mW", "Dynamic mW", "Leakage mW"], "lrrrrr")
    for name in sorted(by_unit, key=lambda name: -(by_unit[name][1] + by_unit[name][2])):
        count, internal, switching, leakage = by_unit[name]
        table.add(name, count, mw(internal), mw(switching), mw(internal + switching), mw(leakage))
    count, internal, switching, leakage = sums["combinational"]
    table.add("Total", count, mw(internal), mw(switching), mw(internal + switching), mw(leakage))
    out.table(table, literal_columns=(0,))

    core = clocks.get("clk_core") or max(clocks.values(), key=lambda clock: clock["frequency"])
    core_name = [name for name, clock in clocks.items() if clock is core][0]
    drivers.sort(key=lambda item: (-item[0], item[1]))
    out.paragraph("The %d nets with the highest toggle rate that combinational cells drive are listed for "
                  "a review of operand isolation. A net is named by the output pin of its driver, and "
                  "the rate is also given per cycle of %s." % (min(net_rows, len(drivers)), core_name))
    table = Table(["Net", "Cell", "Toggles M/s", "Per cycle", "Duty"], "llrrr")
    for toggles, key, cell, duty in drivers[:net_rows]:
        table.add(key, cell, "%.2f" % (toggles * 1e-6), "%.3f" % (toggles / core["frequency"]), "%.3f" % duty)
    out.table(table, literal_columns=(0, 1))

    # Checks
    out.section("Checks")
    figures = report_json.get("figures", {})
    out.paragraph("The clock network holds %d cells. The timer propagates a clock through %d of them, %d are "
                  "ICG cells and %d carry a name of clock tree synthesis. %s %s"
                  % (sums["clock"][0], sources["timer"], sources["gate"], sources["name"],
                     alone("by name", sources["name only"]), alone("by the timer", sources["timer only"])))
    sequential_names = {name for name, group in groups.items() if group == "sequential"}
    timer_macros = timer_registers & set(plan_of)
    if timer_registers - timer_macros == sequential_names:
        out.paragraph("The timer lists %d registers, which are the %d sequential cells and %d macros."
                      % (len(timer_registers), len(sequential_names), len(timer_macros)))
    else:
        out.paragraph("The timer lists %d registers, %d of them macros, and %d sequential cells here differ "
                      "from that list." % (len(timer_registers), len(timer_macros),
                                           len((timer_registers - timer_macros) ^ sequential_names)))
    table = Table(["Figure", "report.json", "This report", "Difference"], "lrrr")
    compare = [("clock_power_mw", sum(sums["clock"][1:])),
               ("sequential_power_mw", sum(sums["sequential"][1:])),
               ("combinational_power_mw", sum(sums["combinational"][1:]) + sum(sums["physical"][1:])),
               ("macro_power_mw", sum(sums["macro"][1:]) + plan_sum),
               ("internal_power_mw", sum(entry[1] for entry in sums.values())),
               ("switching_power_mw", sum(entry[2] for entry in sums.values())),
               ("leakage_power_mw", leakage_w),
               ("power_mw", with_plan)]
    for figure, watts in compare:
        if isinstance(figures.get(figure), (int, float)):
            table.add(figure, "%.3f" % figures[figure], mw(watts), difference(watts * 1e3 - figures[figure]))
    out.paragraph("In the comparison below each group includes its leakage, as in report.json.")
    out.table(table, literal_columns=(0,))
    return out, top


def alone(source, names):
    if not names:
        return "No cell is in the clock network %s alone." % source
    return "%d cells are in it %s alone (%s)." % (len(names), source, ", ".join(sorted(names)[:5]))


def plan_option(text):
    match = re.match(r"^([\w.]+)=(\S+)$", text)
    if not match:
        raise argparse.ArgumentTypeError("expected CELL=MW, got '%s'" % text)
    try:
        value = float(match.group(2))
    except ValueError:
        raise argparse.ArgumentTypeError("'%s' is not a power in mW" % match.group(2))
    if not math.isfinite(value) or value < 0:
        raise argparse.ArgumentTypeError("'%s' is not a power in mW" % match.group(2))
    return match.group(1), value


def main():
    parser = argparse.ArgumentParser(description="Splits the sign-off power of a run by group, unit, "
                                                 "macro and register bank.")
    parser.add_argument("--run", required=True, help="sign-off run folder of the block")
    parser.add_argument("--macro-plan", action="append", type=plan_option, default=[], metavar="CELL=MW",
                        help="plan power of each instance of a macro cell")
    parser.add_argument("--rst", help="also write the tables as reStructuredText")
    parser.add_argument("--title", help="title of the report")
    parser.add_argument("--banks", type=int, default=30, help="banks listed by power")
    parser.add_argument("--nets", type=int, default=20, help="combinational nets listed by toggle rate")
    parser.add_argument("--load-limit", type=float, default=0.10,
                        help="load fraction under which an ungated bank is listed")
    arguments = parser.parse_args()

    plans = dict(MACRO_PLAN_MW)
    plans.update(dict(arguments.macro_plan))
    try:
        if not os.path.isdir(arguments.run):
            fail("missing run folder %s" % arguments.run)
        report, top = budget(arguments.run, plans, arguments.banks, arguments.nets, arguments.load_limit)
    except (BudgetError, OSError) as error:
        print("power_budget: error: %s" % error, file=sys.stderr)
        return 1

    title = arguments.title or "Power budget of %s" % top
    sys.stdout.write(report.text(title))
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(report.rst(title))
    return 0


if __name__ == "__main__":
    sys.exit(main())
