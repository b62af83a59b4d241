#!/usr/bin/env python3
# ============================================================================
# compare_modules.py
# Module by module comparison of two hierarchical netlists
# ============================================================================

import argparse
import os
import re
import sys
import tempfile

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# ============================================================================
# Reading
# ============================================================================

def read_modules(path):
    """Returns {module: [statements]} of a structural Verilog netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")

    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    pattern = re.compile(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
    end = 0
    for match in pattern.finditer(text):
        if text[end:match.start()].strip():
            raise NetlistError(f"{path}: text outside a module before module {match.group(1)}")
        end = match.end()
        name = match.group(1)
        if name in modules:
            raise NetlistError(f"{path}: module {name} is written twice")
        statements = [" ".join(part.split()) for part in match.group(3).split(";")]
        ports = " ".join(match.group(2).split())
        modules[name] = [f"ports {ports}"] + [s for s in statements if s]
    if text[end:].strip():
        raise NetlistError(f"{path}: text after the last endmodule, or a module without its end")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def count_cells(statements, module_names):
    cells = 0
    for statement in statements[1:]:
        kind = statement.split(" ", 1)[0]
        if kind in DECLARATIONS or kind.startswith("(*"):
            continue
        if kind not in module_names:
            cells += 1
    return cells


# ============================================================================
# Comparison
# ============================================================================

def compare(base_path, trial_path, edited, out=sys.stdout):
    """Prints one row a module; returns 0 if only the edited modules differ."""
    base = read_modules(base_path)
    trial = read_modules(trial_path)
    names = sorted(set(base) | set(trial))
    failures = []

    unknown = [name for name in edited if name not in names]
    if unknown:
        raise NetlistError("edited module not in either netlist: " + " ".join(unknown))

    width = max(len(name) for name in names)
    out.write(f"{'module':<{width}}  {'base':>8}  {'trial':>8}  {'unlike':>7}  result\n")
    for name in names:
        base_cells = count_cells(base[name], base) if name in base else None
        trial_cells = count_cells(trial[name], trial) if name in trial else None
        if base_cells is None or trial_cells is None:
            result = "only in trial" if base_cells is None else "only in base"
            unlike = "-"
            failures.append(name)
        else:
            old = sorted(base[name])
            new = sorted(trial[name])
            unlike = len(set(old) ^ set(new))
            if old == new:
                result = "identical"
                if name in edited:
                    result += ", but edited"
                    failures.append(name)
            else:
                result = "differs"
                if name in edited:
                    result += " (edited)"
                else:
                    failures.append(name)
        out.write(f"{name:<{width}}  {fmt(base_cells):>8}  {fmt(trial_cells):>8}  {str(unlike):>7}  {result}\n")

    if failures:
        out.write(f"FAIL: {len(failures)} module(s) not as expected: {' '.join(failures)}\n")
        return 1
    out.write(f"PASS: {len(edited)} edited module(s) differ, {len(names) - len(edited)} others identical\n")
    return 0


def fmt(value):
    return "-" if value is None else str(value)


# ============================================================================
# Self-test
# ============================================================================

def self_test(base_path, edited):
    """A netlist with one gate resized in an unedited module must fail."""
    base = read_modules(base_path)
    with open(base_path) as handle:
        text = handle.read()

    target = next(name for name in sorted(base) if name not in edited and count_cells(base[name], base))
    start = re.search(r"\bmodule\s+" + re.escape(target) + r"\s*\(", text).start()
    gate = re.compile(r"(\n\s*)((?!DFF|SDF|ICG)[A-Z]\w*?)x(\d+)(_ASAP7_75t_\w+)(\s)")
    match = gate.search(text, start)
    if not match:
        raise NetlistError(f"{base_path}: no library gate found in {target}")
    size = "2" if match.group(3) != "2" else "1"
    bad_text = text[:match.start()] + gate.sub(rf"\g<1>\g<2>x{size}\g<4>\g<5>", text[match.start():match.end()]) + text[match.end():]

    sink = open(os.devnull, "w")
    with tempfile.TemporaryDirectory() as folder:
        bad_path = os.path.join(folder, "one_gate.v")
        with open(bad_path, "w") as handle:
            handle.write(bad_text)
        resized = compare(base_path, bad_path, edited, sink)

        cut_path = os.path.join(folder, "cut.v")
        with open(cut_path, "w") as handle:
            handle.write(text[: len(text) // 2])
        try:
            compare(base_path, cut_path, edited, sink)
            cut = 0
        except NetlistError:
            cut = 2

        same = compare(base_path, base_path, [], sink)

    print(f"self-test: one gate resized in {target} ({match.group(2)}x{match.group(3)} to x{size}): exit {resized}, expected 1")
    print(f"self-test: netlist cut in half: exit {cut}, expected 2")
    print(f"self-test: base against itself: exit {same}, expected 0")
    return 0 if (resized, cut, same) == (1, 2, 0) else 1


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare two hierarchical netlists module by module.")
    parser.add_argument("base", help="hierarchical netlist of the base build")
    parser.add_argument("trial", nargs="?", help="hierarchical netlist of the edited build")
    parser.add_argument("--edited", nargs="*", default=[], metavar="MODULE",
                        help="modules that the edit touches, which must differ; every other must be identical")
    parser.add_argument("--self-test", action="store_true",
                        help="check that a netlist with one gate changed fails against BASE")
    args = parser.parse_args()

    try:
        if args.self_test:
            return self_test(args.base, args.edited)
        if not args.trial:
            parser.error("a trial netlist is needed")
        return compare(args.base, args.trial, args.edited)
    except NetlistError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
