#!/usr/bin/env python3
"""Power and levels of a top's sign-off rerun against its whole run."""

import argparse
import json
import re
import sys

PARTITION_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")


def load(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL rerun_compare: cannot read {path}: {error}")


def check(report, name, path):
    found = report.get("checks", {}).get(name)
    if not found or found.get("status") in (None, "not run"):
        raise SystemExit(f"FAIL rerun_compare: {path} has no {name} check")
    return found


# Figures of one report, each a name and a value
def figures(report, path):
    power = check(report, "power", path)
    levels = check(report, "levels", path)
    found = {"power status": power["status"],
             "power_mw": power.get("figures", {}).get("power_mw", {}).get("value"),
             "levels status": levels["status"],
             "all_levels_cells": levels.get("figures", {}).get("all_levels_cells", {}).get("value")}
    partitions = {}
    for note in power.get("notes", []):
        for block, milliwatts in PARTITION_NOTE.findall(note):
            partitions[block] = milliwatts
    for block, milliwatts in partitions.items():
        found[f"{block} power_mw"] = milliwatts
    for item in levels.get("items", []):
        found[f"levels {item['name']}"] = f"{item['status']}: {item['text']}"
    return {name: value for name, value in found.items() if value is not None}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--whole", required=True, help="report.json of the whole run")
    parser.add_argument("--rerun", required=True, help="report.json of the rerun")
    options = parser.parse_args()

    whole = figures(load(options.whole), options.whole)
    rerun = figures(load(options.rerun), options.rerun)
    differences = 0
    for name in ("power_mw", "all_levels_cells"):
        if name not in whole:
            differences += 1
            print(f"FAIL rerun_compare: {options.whole} gives no {name}")
    if not any(name.endswith(" power_mw") for name in whole):
        differences += 1
        print(f"FAIL rerun_compare: the power check of {options.whole} counts no partition with its own run")
    print(f"{'figure':<20} {'whole run':<52} rerun")
    for name in sorted(set(whole) | set(rerun)):
        mine, theirs = whole.get(name, "missing"), rerun.get(name, "missing")
        print(f"{name:<20} {str(mine):<52} {theirs}")
        if mine != theirs:
            differences += 1
            print(f"FAIL rerun_compare: {name} is {theirs} in the rerun, {mine} in the whole run")
    if differences:
        print(f"FAIL rerun_compare: {differences} faults")
        return 1
    print(f"PASS rerun_compare: power and levels of {options.rerun} equal those of {options.whole}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
