#!/usr/bin/env python3
# ============================================================================
# check_floorplan_test.py
# Faults planted in a placed DEF must fail the floorplan check
# ============================================================================

"""Plants one fault at a time in a copy of a placed DEF or of the flow's
settings, and asserts that the floorplan check turns the matching item from
PASS to FAIL. Takes the same arguments as check_floorplan.py."""

import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def run_check(arguments, output=None):
    result = subprocess.run([sys.executable, CHECK] + arguments, capture_output=True, text=True)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) (\S+(?: \S+)?)\s{2,}", line)
        if match:
            verdicts[match.group(2).strip()] = match.group(1)
    if output is not None:
        output.append(result.stdout)
    return result.returncode, verdicts


def argument(arguments, name):
    return arguments[arguments.index(name) + 1]


def replaced(arguments, name, path):
    copy = list(arguments)
    copy[copy.index(name) + 1] = path
    return copy


# ============================================================================
# Faults
# ============================================================================

def pin_on_wrong_edge(text):
    """host_req_valid moves to the east edge."""
    die = re.search(r"DIEAREA\s+\(\s*\S+\s+\S+\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text)
    pattern = re.compile(r"(- host_req_valid .*?\+ (?:PLACED|FIXED) \(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s*)(\w+)", re.S)
    return pattern.sub(lambda m: m.group(1) + die.group(1) + m.group(3) + m.group(4) + m.group(5) + "W", text, count=1)


def macro_turned(text):
    """The first sketch macro turns by 180 degrees."""
    pattern = re.compile(r"(- u_row0[./]u_ram0[./]u_macro fakeregfile_128x64 .*?\+ (?:PLACED|FIXED|FIRM) \(\s*-?\d+\s+-?\d+\s*\)\s*)(\w+)", re.S)
    return pattern.sub(lambda m: m.group(1) + "S", text, count=1)


def channel_narrowed(text):
    """The right macro of the first sketch pair moves 8 um into its channel."""
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    pattern = re.compile(r"(- u_row0[./]u_ram1[./]u_macro fakeregfile_128x64 .*?\+ (?:PLACED|FIXED|FIRM) \(\s*)(-?\d+)", re.S)
    return pattern.sub(lambda m: m.group(1) + str(int(m.group(2)) - 8 * units), text, count=1)


def cell_in_halo(text):
    """A placed cell moves onto the edge of the first page buffer."""
    macro = re.search(r"- u_flash[./]u_page_ram0[./]u_macro fakeram_256x128 .*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
    pattern = re.compile(r"(- (?!u_)\S+ (?:INV|BUF|AND|NAND|OR|NOR|XOR|AO|OA)\S* .*?\+ PLACED \(\s*)(-?\d+)(\s+)(-?\d+)", re.S)
    return pattern.sub(lambda m: m.group(1) + macro.group(1) + m.group(3) + macro.group(2), text, count=1)


def chain_cut(text):
    """One scan flop loses its SI connection."""
    return re.sub(r"\(\s*(\S+)\s+SI\s*\)", "", text, count=1)


# ============================================================================
# Spare cells
# ============================================================================

# Role, master and the inputs that wait on the tie-low net
SPARE_GROUP = [
    ("inv0", "INVx1", "A"), ("inv1", "INVx1", "A"),
    ("buf2", "BUFx2", "A"), ("buf4", "BUFx4", "A"),
    ("nand0", "NAND2x1", "A B"), ("nand1", "NAND2x1", "A B"),
    ("nor0", "NOR2x1", "A B"), ("nor1", "NOR2x1", "A B"),
    ("aoi", "AOI22x1", "A1 A2 B1 B2"), ("oai", "OAI22x1", "A1 A2 B1 B2"),
    ("xor", "XOR2x1", "A B"),
    ("flop0", "SDFHx1", "D SI SE"), ("flop1", "SDFHx1", "D SI SE"),
    ("tiehi", "TIEHIx1", ""), ("tielo", "TIELOx1", ""),
]


def net_of_port(nets, port):
    match = re.search(r"^\s*- (\S+) \( PIN %s \)" % re.escape(port), nets, re.M)
    return match.group(1)


def add_terminals(nets, net, terminals):
    pattern = re.compile(r"^(\s*- %s )" % re.escape(net), re.M)
    return pattern.sub(lambda m: m.group(1) + " ".join("( %s %s )" % pair for pair in terminals) + " ", nets, count=1)


def free_groups(text):
    used = set(re.findall(r"^\s*- spare_g(\d\d)_", text, re.M))
    return ["%02d" % number for number in range(100) if "%02d" % number not in used]


def plant_spares(text, group="99", roles=None, moved=None, copies=1):
    """Adds spare groups beside the first scan flop: every input on the
    group's tie-low net and each flop's CLK on the clk_core net. moved puts
    a (role, pin) on the net of a port."""
    moved = moved or {}
    head, rest = text.split("\nNETS ", 1)
    nets_text, tail = rest.split("\nEND NETS", 1)
    ports = {port: net_of_port(nets_text, port) for port in ("clk_core", "scan_en", "rst_core_n")}
    place = re.search(r"- \S+ SDFH\S* \+ PLACED \(\s*(-?\d+)\s+(-?\d+)\s*\)", head)

    components = []
    new_nets = []
    added = defaultdict(list)
    numbers = [group] if copies == 1 else free_groups(text)[:copies]
    for number in numbers:
        prefix = "spare_g%s_" % number
        tie_loads = []
        for role, master, inputs in SPARE_GROUP:
            if roles and role not in roles:
                continue
            name = prefix + role
            components.append("- %s %s_ASAP7_75t_R + PLACED ( %s %s ) N ;" % (name, master, place.group(1), place.group(2)))
            for pin in inputs.split():
                if (role, pin) in moved:
                    added[ports[moved[(role, pin)]]].append((name, pin))
                else:
                    tie_loads.append((name, pin))
            if master == "SDFHx1":
                added[ports["clk_core"]].append((name, "CLK"))
        if not roles or "tielo" in roles:
            new_nets.append("- %slo ( %stielo L ) %s + USE SIGNAL ;"
                            % (prefix, prefix, " ".join("( %s %s )" % pair for pair in tie_loads)))
        if not roles or "tiehi" in roles:
            new_nets.append("- %shi ( %stiehi H ) + USE SIGNAL ;" % (prefix, prefix))

    for net, terminals in added.items():
        nets_text = add_terminals(nets_text, net, terminals)
    head = re.sub(r"^(COMPONENTS \d+ ;\n)", lambda m: m.group(1) + "\n".join(components) + "\n", head, count=1, flags=re.M)
    nets_text = re.sub(r"^(\d+ ;\n)", lambda m: m.group(1) + "\n".join(new_nets) + "\n", nets_text, count=1)
    return head + "\nNETS " + nets_text + "\nEND NETS" + tail


def spare_waiting(text):
    """A spare group waits with every input tied, so it is left out."""
    return plant_spares(text)


def spare_flop_enabled(text):
    """A spare flop's SE moves to scan_en, but it joins no chain."""
    return plant_spares(text, moved={("flop1", "SE"): "scan_en"})


def spare_flop_named_only(text):
    """A flop named spare_ with inputs on functional nets and no tie cells."""
    return plant_spares(text, group="98", roles=["flop0"],
                        moved={("flop0", "D"): "rst_core_n", ("flop0", "SI"): "rst_core_n", ("flop0", "SE"): "scan_en"})


def top_layer_raised(text):
    """The flow routes signals up to M8."""
    return re.sub(r"(MAX_ROUTING_LAYER\s*=\s*)M7", r"\1M8", text)


def outline_moved(text):
    """The frozen die is one site wider than the layout's."""
    return re.sub(r"(DIE_AREA\s*=\s*\S+\s+\S+\s+)223\.344", r"\g<1>223.398", text)


FAULTS = [
    ("outline", "--config", outline_moved),
    ("pin sides", "--def", pin_on_wrong_edge),
    ("orientation", "--def", macro_turned),
    ("channels", "--def", channel_narrowed),
    ("halos", "--def", cell_in_halo),
    ("chains", "--def", chain_cut),
    ("layers", "--config", top_layer_raised),
    ("chains", "--def", spare_flop_enabled),
    ("chains", "--def", spare_flop_named_only),
]

# Spare plans for the floorplan stage, and whether utilization must pass
GROUP_AREA = 1.896
PLANS = [
    ("seventy groups of the plan's size", 70, True),
    ("a thousand groups", 1000, False),
    ("no plan file", None, False),
    ("a plan line without its region", -1, False),
]


def plan_text(groups):
    lines = ["# spare groups: name, x and y in um, area in um2, region"]
    if groups == -1:
        return "\n".join(lines + ["spare_g00  20.0  20.0  %.3f" % GROUP_AREA]) + "\n"
    for group in range(groups):
        lines.append("spare_g%02d  %.1f  %.1f  %.3f  core" % (group, 20.0 * (group % 10 + 1), 20.0 * (group // 10 + 1), GROUP_AREA))
    return "\n".join(lines) + "\n"


def left_out(output):
    match = re.search(r"spares left out: (\d+) groups?, (\d+) cells", output)
    return (int(match.group(1)), int(match.group(2))) if match else None


def utilization(output):
    figure = re.search(r"([\d.]+)% at the floorplan", output)
    core = re.search(r"core ([\d.]+) um2", output)
    return (float(figure.group(1)), float(core.group(1))) if figure and core else (None, None)


def planted_copy(folder, source, plant):
    with open(source) as handle:
        text = handle.read()
    broken = plant(text)
    if broken == text:
        return None
    path = os.path.join(folder, os.path.basename(source))
    with open(path, "w") as handle:
        handle.write(broken)
    return path


def main():
    arguments = sys.argv[1:]
    output = []
    _, clean = run_check(arguments, output)
    clean_output = output[0]
    clean_left_out = left_out(clean_output)
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        # A waiting group is left out and changes no verdict of the scan items.
        path = planted_copy(folder, argument(arguments, "--def"), spare_waiting)
        output = []
        status, verdicts = run_check(replaced(arguments, "--def", path), output)
        counts = left_out(output[0])
        kept = (clean_left_out is not None and counts == (clean_left_out[0] + 1, clean_left_out[1] + len(SPARE_GROUP))
                and all(clean.get(item) == "PASS" and verdicts.get(item) == "PASS" for item in ("chains", "scan enable")))
        print("%s %-12s %s left out %s, was %s; chains %s, scan enable %s"
              % ("PASS" if kept else "FAIL", "spares", spare_waiting.__doc__, counts, clean_left_out,
                 verdicts.get("chains", "missing"), verdicts.get("scan enable", "missing")))
        failures += not kept

        # Every free group number planted in the layout raises utilization by
        # the groups' area, which stays inside the band, so the figure is
        # compared.
        with open(argument(arguments, "--def")) as handle:
            count = len(free_groups(handle.read()))
        path = planted_copy(folder, argument(arguments, "--def"), lambda text: plant_spares(text, copies=count))
        output = []
        run_check(replaced(arguments, "--def", path), output)
        before, core = utilization(clean_output)
        after, _ = utilization(output[0])
        wanted = 100.0 * count * GROUP_AREA / core if core else 0.0
        counted = count > 0 and before is not None and after is not None and abs(after - before - wanted) < 0.011
        print("%s %-12s %d more spare groups in the layout: %s%% after %s%%, must rise %.2f%%"
              % ("PASS" if counted else "FAIL", "utilization", count, after, before, wanted))
        failures += not counted

        # Utilization at the floorplan takes the plan's area.
        stage = replaced(arguments, "--stage", "floorplan")
        for label, groups, passes in PLANS:
            plan = os.path.join(folder, "spare_plan_%s.txt" % groups)
            if groups is not None:
                with open(plan, "w") as handle:
                    handle.write(plan_text(groups))
            _, verdicts = run_check(stage + ["--spare-plan", plan])
            wanted = "PASS" if passes else "FAIL"
            print("%s %-12s floorplan with %s: %s, must %s" % ("PASS" if verdicts.get("utilization") == wanted else "FAIL",
                                                           "utilization", label, verdicts.get("utilization", "missing"),
                                                           wanted.lower()))
            failures += verdicts.get("utilization") != wanted

        for item, target, plant in FAULTS:
            path = planted_copy(folder, argument(arguments, target), plant)
            if path is None:
                print("FAIL %-12s the fault could not be planted: %s" % (item, plant.__doc__))
                failures += 1
                continue
            status, verdicts = run_check(replaced(arguments, target, path))
            caught = clean.get(item) == "PASS" and verdicts.get(item) == "FAIL" and status != 0
            print("%s %-12s %s clean %s, broken %s" % ("PASS" if caught else "FAIL", item, plant.__doc__,
                                                    clean.get(item, "missing"), verdicts.get(item, "missing")))
            failures += not caught
    print("FLOORPLAN CHECK TEST %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
