#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from techsetup import GRT_TOLERANCE_PS

# SOURCES
# Placement has no stage report, so its slack is the last worst-slack line
# of the detailed placement log, written after the pre-route wire values were
# read again. The timer's unit there is the kit's, 1 ps.
SOURCES = {
    "place": ("logs", "3_5_place_dp.log", r"^worst slack max (-?\d+(?:\.\d+)?)\s*$"),
    "cts": ("reports", "stage_4_1_cts.rpt", r"^setup WNS (-?\d+(?:\.\d+)?) ps"),
    "grt": ("reports", "stage_5_1_grt.rpt", r"^setup WNS (-?\d+(?:\.\d+)?) ps"),
    "routed": ("reports", "stage_6_final.rpt", r"^setup WNS (-?\d+(?:\.\d+)?) ps"),
}


def read_slacks(folders):
    slacks = {}
    sources = {}
    failed = []
    for stage, (kind, name, pattern) in SOURCES.items():
        path = folders[kind] / name
        if not path.is_file():
            failed.append(f"{stage}: no {path}")
            continue
        found = re.findall(pattern, path.read_text(errors="replace"), re.M)
        if not found:
            failed.append(f"{stage}: no setup slack line in {path}")
            continue
        if kind == "reports" and len(found) != 1:
            failed.append(f"{stage}: {len(found)} setup slack lines in {path}")
            continue
        slacks[stage] = float(found[-1])
        sources[stage] = str(path)
    return slacks, sources, failed


def main():
    parser = argparse.ArgumentParser(description="Read the setup WNS of each stage from the flow's reports and logs.")
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--record", type=Path, help="JSON record of the values and their files")
    parser.add_argument("--arguments", type=Path, help="file for the stage-margin arguments of the set-up script")
    parser.add_argument("--check-grt", action="store_true",
                        help="hold the global-route WNS against the routed, extracted WNS")
    args = parser.parse_args()

    slacks, sources, failed = read_slacks({"reports": args.reports, "logs": args.logs})
    for stage, slack in slacks.items():
        print(f"{stage:6} setup WNS {slack:8.1f} ps  ({sources[stage]})")
    for line in failed:
        print(f"stage slack: {line}", file=sys.stderr)
    if failed:
        return 1

    if args.record:
        args.record.write_text(json.dumps({"unit": "ps", "setup_wns": slacks, "files": sources}, indent=2) + "\n")
    if args.arguments:
        stages = ",".join(f"{stage}={slacks[stage]:g}" for stage in ("place", "cts", "grt"))
        args.arguments.write_text(f"--check-stages {stages} --routed {slacks['routed']:g}\n")

    if args.check_grt:
        difference = slacks["grt"] - slacks["routed"]
        verdict = "within" if abs(difference) <= GRT_TOLERANCE_PS else "FAILED, more than"
        print(f"global route against extraction: {difference:+.1f} ps, {verdict} {GRT_TOLERANCE_PS} ps")
        if abs(difference) > GRT_TOLERANCE_PS:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
