#!/usr/bin/env python3
# ============================================================================
# change_design.py
# Design description of a patched copy of the sources
# ============================================================================

import argparse
import json
import sys


def moved(path, folder):
    for prefix in ("rtl/", "tb/"):
        if path.startswith(prefix):
            return f"{folder}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description="Prints design.json with rtl/ and tb/ taken from a patched copy")
    parser.add_argument("design", help="the project's design.json")
    parser.add_argument("folder", help="folder that holds the patched rtl/ and tb/, relative to the project root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    folder = args.folder.rstrip("/")

    design["files"] = [moved(path, folder) for path in design["files"]]
    design["bench"]["files"] = [moved(path, folder) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], folder)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
