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

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def run_check(arguments):
    result = subprocess.run([sys.executable, CHECK] + arguments, capture_output=True, text=True)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) (\S+(?: \S+)?)\s{2,}", line)
        if match:
            verdicts[match.group(2).strip()] = match.group(1)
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
]


def main():
    arguments = sys.argv[1:]
    _, clean = run_check(arguments)
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for item, target, plant in FAULTS:
            source = argument(arguments, target)
            with open(source) as handle:
                text = handle.read()
            broken = plant(text)
            if broken == text:
                print("FAIL %-12s the fault could not be planted: %s" % (item, plant.__doc__))
                failures += 1
                continue
            path = os.path.join(folder, os.path.basename(source))
            with open(path, "w") as handle:
                handle.write(broken)
            status, verdicts = run_check(replaced(arguments, target, path))
            caught = clean.get(item) == "PASS" and verdicts.get(item) == "FAIL" and status != 0
            print("%s %-12s %s clean %s, broken %s" % ("PASS" if caught else "FAIL", item, plant.__doc__,
                                                    clean.get(item, "missing"), verdicts.get(item, "missing")))
            failures += not caught
    print("FLOORPLAN CHECK TEST %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
