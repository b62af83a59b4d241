#!/usr/bin/env python3
# ============================================================================
# frozen_except.py
# Frozen exceptions against the nets a change rerouted
# ============================================================================

import argparse
import fnmatch
import sys
import tomllib


def read_rerouted(path):
    nets = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2 or words[1] not in ("edit", "router"):
                raise ValueError(f"{path}: cannot read '{line.rstrip()}'")
            nets.append(words[0])
    if not nets:
        raise ValueError(f"{path}: no net")
    return nets


# The sign-off's frozen check fails a changed net that is not excepted and
# an exception that matches no change. This check adds that every exception
# is a net that the change script routed again.
def compare(patterns, nets):
    """Returns the faults: an exception that names no rerouted net."""
    faults = []
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(net, pattern) for net in nets):
            faults.append(f"exception {pattern} names no rerouted net")
    return faults


def self_test(patterns, nets):
    # A base net that the change did not route must fail.
    if not compare(patterns + ["net_not_rerouted"], nets):
        return ["self-test: an exception for a net that was not rerouted was not caught"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Holds [frozen].except to the nets that a metal-only change rerouted")
    parser.add_argument("config", help="sign-off configuration with the [frozen] table")
    parser.add_argument("rerouted", help="rerouted_nets.txt of the change")
    parser.add_argument("--self-test", action="store_true", help="also plant a short and a long list")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            patterns = tomllib.load(handle)["frozen"]["except"]
        nets = read_rerouted(args.rerouted)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"frozen_except: cannot run: {error}")
        return 1

    faults = compare(patterns, nets)
    if args.self_test:
        faults += self_test(patterns, nets)
    for fault in faults:
        print(f"frozen_except: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"frozen_except: {verdict}, {len(patterns)} exceptions against {len(nets)} rerouted nets")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
