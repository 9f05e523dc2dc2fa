#!/usr/bin/env python3
"""Power of a trial candidate against a base, by unit and class, from two sets of power tables."""
import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"trial compare: {message}", file=sys.stderr)
    sys.exit(1)


def read(folder, level):
    path = folder / f"power_{level}_160.tsv"
    if not path.is_file():
        fail(f"no {path}")
    table = defaultdict(dict)
    with path.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table[(row["table"], row["row"])][row["field"]] = row["value"]
    if ("summary", "total") not in table:
        fail(f"{path} has no total")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, type=Path, help="folder of the base's power tables")
    parser.add_argument("--candidate", required=True, type=Path, help="folder of the candidate's power tables")
    args = parser.parse_args()
    for level in ("dsk_adc", "angara_dsk"):
        base, candidate = read(args.base, level), read(args.candidate, level)
        print(f"{level}: {float(base[('summary', 'total')]['report_mw']):.3f} -> "
              f"{float(candidate[('summary', 'total')]['report_mw']):.3f} mW")
        for kind, field in (("units", "total_mw"), ("classes", "mw")):
            rows = [key for key in base if key[0] == kind]
            if sorted(rows) != sorted(key for key in candidate if key[0] == kind):
                fail(f"{level}: the {kind} rows differ between base and candidate")
            for key in rows:
                before, after = float(base[key][field]), float(candidate[key][field])
                if abs(after - before) >= 0.0005:
                    print(f"  {kind[:-1] if kind == 'units' else 'class'} {key[1]:<16} {before:9.3f} {after:9.3f} "
                          f"{after - before:+8.3f}")


if __name__ == "__main__":
    main()
