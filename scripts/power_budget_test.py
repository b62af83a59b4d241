#!/usr/bin/env python3
# ============================================================================
# power_budget_test.py
# Power budget on a tiny run, good and broken
# ============================================================================

import json
import os
import re
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_budget.py")
if len(sys.argv) > 1:
    SCRIPT = sys.argv[1]

# ============================================================================
# Tiny run
# ============================================================================

# clk_core at 1 GHz. The macro's rclk runs every cycle and its wclk every
# other cycle behind a gate. data_q loads in 2 % and 10 % of cycles.
INSTANCES = [
    ("u_buffer.u_ram.u_macro", "fakeregfile_64x64", 3.0e-3, 1.0e-6, 1.0e-4),
    ("clkbuf_0_clk_core", "BUFx4_ASAP7_75t_SL", 2.0e-4, 3.0e-4, 1.0e-8),
    ("u_unit.u_gate.u_cell", "ICGx1_ASAP7_75t_R", 5.0e-6, 1.0e-6, 1.0e-9),
    ("u_unit.data_q[0]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 4.0e-4, 2.0e-6, 1.0e-9),
    ("u_unit.data_q[1]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 4.0e-4, 6.0e-6, 1.0e-9),
    ("u_unit.slow_q$_DFFE_PP_", "DFFHQNx1_ASAP7_75t_R", 1.0e-4, 1.0e-6, 1.0e-9),
    ("_100_", "INVx1_ASAP7_75t_R", 1.0e-6, 3.0e-6, 1.0e-9),
    ("hold1", "BUFx2_ASAP7_75t_R", 2.0e-6, 4.0e-6, 1.0e-9),
    ("input1", "BUFx2_ASAP7_75t_R", 1.0e-7, 2.0e-7, 1.0e-9),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
]

ACTIVITY = [
    ("clk_core", 2.0e9, 0.5),
    ("u_buffer.u_ram.u_macro.rclk", 2.0e9, 0.5),
    ("u_buffer.u_ram.u_macro.ren_in", 1.0e8, 0.25),
    ("u_buffer.u_ram.u_macro.wclk", 1.0e9, 0.25),
    ("u_buffer.u_ram.u_macro.wen_in", 5.0e7, 0.1),
    ("clkbuf_0_clk_core.A", 2.0e9, 0.5),
    ("clkbuf_0_clk_core.Y", 2.0e9, 0.5),
    ("u_unit.u_gate.u_cell.CLK", 2.0e9, 0.5),
    ("u_unit.u_gate.u_cell.ENA", 1.0e7, 0.25),
    ("u_unit.u_gate.u_cell.GCLK", 5.0e8, 0.125),
    ("u_unit.data_q\\[0\\]\\$_DFF_P_.CLK", 2.0e9, 0.5),
    ("u_unit.data_q\\[0\\]\\$_DFF_P_.D", 2.0e7, 0.4),
    ("u_unit.data_q\\[0\\]\\$_DFF_P_.QN", 2.0e7, 0.6),
    ("u_unit.data_q\\[1\\]\\$_DFF_P_.CLK", 2.0e9, 0.5),
    ("u_unit.data_q\\[1\\]\\$_DFF_P_.D", 1.0e8, 0.4),
    ("u_unit.data_q\\[1\\]\\$_DFF_P_.QN", 1.0e8, 0.6),
    ("u_unit.slow_q\\$_DFFE_PP_.CLK", 5.0e8, 0.125),
    ("u_unit.slow_q\\$_DFFE_PP_.QN", 1.0e6, 0.5),
    ("_100_.A", 3.0e8, 0.5),
    ("_100_.Y", 3.0e8, 0.5),
    ("hold1.A", 4.0e8, 0.5),
    ("hold1.Y", 4.0e8, 0.5),
    ("input1.A", 1.0e6, 0.5),
    ("input1.Y", 1.0e6, 0.5),
]

LIBERTY = """library(fakeregfile_64x64) {
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    cell(fakeregfile_64x64) {
        pin(rclk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(template) { index_1 ("0.009, 0.227"); values ("1.0, 1.0") }
                fall_power(template) { index_1 ("0.009, 0.227"); values ("1.0, 1.0") }
            }
        }
        pin(wclk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(template) { values ("1.0, 1.0") }
                fall_power(template) { values ("1.0, 1.0") }
            }
        }
        pin(ren_in) { direction : input; timing() { related_pin : rclk; timing_type : setup_rising; } }
        pin(wen_in) { direction : input; timing() { related_pin : wclk; timing_type : setup_rising; } }
    }
}
"""

PLAN_MW = 1.5


def table_mw():
    return sum(internal + switching + leakage for _, _, internal, switching, leakage in INSTANCES) * 1e3


def write_run(folder, instances=None, activity=None, power_mw=None):
    for part in ("power", "activity"):
        os.makedirs(os.path.join(folder, part), exist_ok=True)
    if instances is None:
        instances = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + "".join(
            "%s\t%s\t%r\t%r\t%r\t%r\n" % (name, cell, internal, switching, leakage, internal + switching + leakage)
            for name, cell, internal, switching, leakage in INSTANCES)
    if activity is None:
        activity = "".join('set "::so::activity(%s)" {%g %g}\n' % row for row in ACTIVITY)
    clocks = "GROUP sequential u_buffer.u_ram.u_macro\n"
    clocks += "".join("GROUP sequential %s\n" % row[0] for row in INSTANCES if row[1].startswith("DFF"))
    clocks += "GROUP clock clkbuf_0_clk_core\nGROUP clock u_unit.u_gate.u_cell\n"
    clocks += "CLOCK clk_core 1e-09 3\nSCRIPT FINISHED\n"
    files = {
        "power/instances.tsv": instances,
        "activity/activity.tcl": activity,
        "power/macro0.lib": LIBERTY,
        "power/clocks.log": clocks,
        "report.json": json.dumps({"top": "tiny", "figures": {
            "power_mw": table_mw() + PLAN_MW if power_mw is None else power_mw}}),
    }
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def run(folder):
    command = [sys.executable, SCRIPT, "--run", folder, "--macro-plan", "fakeregfile_64x64=%g" % PLAN_MW]
    return subprocess.run(command, capture_output=True, text=True)


# ============================================================================
# Broken runs
# ============================================================================

def good_instances():
    with tempfile.TemporaryDirectory() as folder:
        write_run(folder)
        with open(os.path.join(folder, "power", "instances.tsv")) as handle:
            return handle.read()


def good_activity():
    return "".join('set "::so::activity(%s)" {%g %g}\n' % row for row in ACTIVITY)


def cut_in_row(text):
    return text[:text.index("DFFHQN", text.index("u_unit.data_q")) + 4]


def cut_after_row(text):
    return text[:text.index("\n", text.index("u_unit.data_q")) + 1]


BROKEN = [
    ("table cut inside a row", lambda: {"instances": cut_in_row(good_instances())}),
    ("table cut after a row", lambda: {"instances": cut_after_row(good_instances())}),
    ("power not a number", lambda: {"instances": good_instances().replace("0.0004\t", "0.4e-3x\t", 1)}),
    ("header only", lambda: {"instances": good_instances().split("\n", 1)[0] + "\n"}),
    ("column missing", lambda: {"instances": good_instances().replace("switching_w", "switch_w")}),
    ("activity line garbled", lambda: {"activity": good_activity().replace("{2e+07 0.4}", "{2e+07}", 1)}),
    ("macro clock pin missing", lambda: {"activity": re.sub(r".*u_macro\.wclk.*\n", "", good_activity())}),
    ("power_mw off by 0.1 mW", lambda: {"power_mw": table_mw() + PLAN_MW + 0.1}),
]


# ============================================================================
# Expected figures of the good run
# ============================================================================

def rows_of(lines, first, second=None):
    return [line.split() for line in lines
            if line.split()[:1] == [first] and (second is None or line.split()[1:2] == [second])]


def expected_figures(output):
    lines = output.splitlines()
    ungated = lines[next(i for i, line in enumerate(lines) if "fewer than" in line):]
    macro = "u_buffer.u_ram.u_macro"
    return [
        ("sum with the plan", [row[-2:] for row in rows_of(lines, "sum", "with")],
         [["%.3f" % (table_mw() + PLAN_MW), "100.0"]]),
        ("clock network group", [row[5:9] for row in rows_of(lines, "clock", "network")][:1],
         [["2", "0.205", "0.301", "0.506"]]),
        ("rclk every cycle", [row[2:] for row in rows_of(lines, macro, "rclk")],
         [["clk_core", "100.0", "ren_in", "25.00", "2.000", "0.500", "1.500"]]),
        ("wclk every other cycle", [row[2:] for row in rows_of(lines, macro, "wclk")],
         [["clk_core", "50.0", "wen_in", "10.00", "1.000", "0.200", "0.800"]]),
        ("data_q bank", [row[1:] for row in rows_of(lines, "u_unit.data_q")][:1],
         [["clk_core", "2", "0.800", "0.808", "100.0", "6.00", "10.00"]]),
        ("data_q gate saving", [row[-1] for row in rows_of(ungated, "u_unit.data_q")], ["0.752"]),
        ("gated slow_q left out", rows_of(ungated, "u_unit.slow_q"), []),
        ("busiest combinational net", [row[2] for row in rows_of(lines, "hold1.Y")], ["400.00"]),
    ]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as top:
        for name, change in BROKEN:
            folder = os.path.join(top, re.sub(r"\W+", "_", name))
            arguments = change()
            write_run(folder, arguments.get("instances"), arguments.get("activity"), arguments.get("power_mw"))
            result = run(folder)
            caught = result.returncode != 0 and "error:" in result.stderr
            message = result.stderr.strip().splitlines()[-1] if result.stderr.strip() else "no message"
            print("%s %-26s exit %d, %s" % ("PASS" if caught else "FAIL", name, result.returncode, message))
            failures += not caught

        folder = os.path.join(top, "good")
        write_run(folder)
        result = run(folder)
        if result.returncode != 0:
            print("FAIL %-26s exit %d, %s" % ("good run", result.returncode, result.stderr.strip()))
            failures += 1
        else:
            for name, found, wanted in expected_figures(result.stdout):
                matched = found == wanted
                print("%s %-26s %s" % ("PASS" if matched else "FAIL", name,
                                       found if matched else "got %s, expected %s" % (found, wanted)))
                failures += not matched
    print("POWER BUDGET TEST %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
