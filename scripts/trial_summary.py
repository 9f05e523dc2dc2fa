#!/usr/bin/env python3
"""One candidate of the 160 MHz power trial in a few lines: power, timing, cells."""
import argparse
import json
import re
import sys
from pathlib import Path

POWER_FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "leakage_power_mw", "ir_drop_pct"]


def fail(message):
    print(f"trial summary: {message}", file=sys.stderr)
    sys.exit(1)


def figures(report, with_drop=True):
    if not report.is_file():
        fail(f"no {report}")
    data = json.loads(report.read_text())
    found = data.get("figures", {})
    names = POWER_FIGURES if with_drop else POWER_FIGURES[:-1]
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{report} lacks {', '.join(missing)}")
    return {name: float(found[name]) for name in names}


def slack(report):
    # func_slow   setup 0.41  hold 0.16  tns 0.0
    if not report.is_file():
        fail(f"no {report}")
    setup = hold = None
    for line in report.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+)_(slow|fast)\s+setup (\S+)\s+hold (\S+)\s+tns (\S+)", line.strip())
        if not match:
            fail(f"{report}: unread line '{line}'")
        mode, corner, worst_setup, worst_hold, _ = match.groups()
        if mode == "shift":
            continue
        if corner == "slow":
            setup = float(worst_setup) if setup is None else min(setup, float(worst_setup))
        else:
            hold = float(worst_hold) if hold is None else min(hold, float(worst_hold))
    if setup is None or hold is None:
        fail(f"{report}: no slow setup or fast hold line")
    return setup, hold


def synth_cells(report):
    if not report.is_file():
        fail(f"no {report}")
    text = report.read_text()
    cells = re.search(r"^\s*(\d+)\s+\S+\s+cells$", text, re.M)
    flops = sum(int(count) for count, name in re.findall(r"^\s*(\d+)\s+\S+\s+(sg13g2_\w*df\w+)$", text, re.M))
    gates = sum(int(count) for count, name in re.findall(r"^\s*(\d+)\s+\S+\s+(sg13g2_slgcp\w+)$", text, re.M))
    if not cells:
        fail(f"{report}: no cell total")
    return int(cells.group(1)), flops, gates


def placed(definition):
    if not definition.is_file():
        fail(f"no {definition}")
    with definition.open() as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                return int(line.split()[1])
    fail(f"{definition}: no COMPONENTS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--build", required=True, type=Path)
    args = parser.parse_args()
    print(f"candidate {args.candidate}")
    for level, config in (("dsk_adc", "dsk_adc_160"), ("angara_dsk", "angara_dsk_160")):
        power = figures(args.build / "signoff" / config / "report.json")
        print(f"{level} power " + " ".join(f"{name}={value:.3f}" for name, value in power.items()))
        after = figures(args.build / "signoff" / f"after_{config}" / "report.json", level == "angara_dsk")
        print(f"{level} power after the commit " + " ".join(f"{name}={value:.3f}" for name, value in after.items()))
        for stage in ("global_route", "final"):
            setup, hold = slack(args.build / level / "reports" / f"{stage}_slack.rpt")
            print(f"{level} {stage} setup={setup:+.3f} hold={hold:+.3f}")
        cells, flops, gates = synth_cells(args.build / level / "synth.v.cells.rpt")
        print(f"{level} cells synthesized={cells} flops={flops} clock_gates={gates} "
              f"placed={placed(args.build / level / 'final.def')}")


if __name__ == "__main__":
    main()
