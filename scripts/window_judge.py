#!/usr/bin/env python3
"""Judge the timeline probe's log of the workload run against its power window."""
import re
import sys

FIELDS = ["solver busy", "second calibration", "capture armed", "east valid", "four partitions valid",
          "four links valid", "filters committed"]


def main():
    if len(sys.argv) != 2:
        print("usage: window_judge.py PROBE_LOG", file=sys.stderr)
        return 2
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"FAIL power window: {error}")
        return 1
    if "BENCH PASS" not in (line.strip() for line in lines) or any("BENCH FAIL" in line for line in lines):
        print("FAIL power window: the workload run did not pass")
        return 1
    window = [line for line in lines if line.startswith("PROBE window")]
    if len(window) != 1:
        print("FAIL power window: no window line from the probe")
        return 1
    match = re.fullmatch(r"PROBE window (\S+) to (\S+) ns: cycles (\d+), (.*)", window[0])
    if not match:
        print(f"FAIL power window: unread line '{window[0]}'")
        return 1
    start, end, cycles, rest = match.group(1), match.group(2), int(match.group(3)), match.group(4)
    counts = dict((name, int(count)) for name, count in re.findall(r"([a-z ]+?) (\d+)(?:, |$)", rest))
    if sorted(counts) != sorted(FIELDS):
        print(f"FAIL power window: unread counts '{rest}'")
        return 1
    short = [f"{name} {counts[name]}" for name in FIELDS if counts[name] != cycles]
    if cycles == 0 or short:
        print(f"FAIL power window {start} to {end} ns: {cycles} cycles, " + ", ".join(short or ["no cycle"]))
        return 1
    print(f"PASS power window {start} to {end} ns: all {cycles} cycles in the second calibration, with every "
          "filter on a committed row, the capture buffer armed and every lane valid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
