#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# TARGETS
CELLS = (40000, 60000)             # about 50,000 placed standard cells
MACROS = 16
UTILIZATION_MAX = 0.60             # placed, from 48% at the floorplan
ASPECT = (1.14, 1.26)              # long side over short side, about 1.2
SLVT_SHARE_MAX = 0.25


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", match.group(2))
            masters[match.group(1)] = {
                "class": kind.group(1) if kind else "CORE",
                "area": float(size.group(1)) * float(size.group(2)) if size else 0.0,
            }
    return masters, sites


def read_def(path):
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / dbu for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site = match.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append((site, x / dbu, y / dbu, (x + count_x * step_x) / dbu))
    block = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    components = []
    if block:
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", block.group(1), re.M):
            status = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)", match.group(3))
            components.append((match.group(1), match.group(2), status.group(1) if status else "UNPLACED"))
    return die, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--utilization", type=float, default=UTILIZATION_MAX, help="placed utilization at most")
    args = parser.parse_args()

    for path in [args.def_path] + args.lef:
        if not Path(path).is_file():
            print(f"COUNTS FAIL: no file {path}")
            sys.exit(1)
    masters, sites = read_lefs(args.lef)
    die, rows, components = read_def(args.def_path)
    if not components or not rows:
        print(f"COUNTS FAIL: {args.def_path} holds no components or no rows")
        sys.exit(1)

    # INSTANCES BY KIND
    unknown = sorted({master for _, master, _ in components if master not in masters})
    cells = []
    taps = []
    macros = []
    unplaced = []
    for name, master, status in components:
        kind = masters.get(master, {}).get("class", "")
        if status == "UNPLACED":
            unplaced.append(name)
        if kind.startswith("BLOCK"):
            macros.append(master)
        elif kind == "CORE WELLTAP":
            taps.append(master)
        elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE ANTENNACELL"):
            cells.append(master)

    # CORE AND OUTLINE
    row_height = max(sites[site][1] for site, *_ in rows if site in sites) if sites else 0.0
    core_x = (min(row[1] for row in rows), max(row[3] for row in rows))
    core_y = (min(row[2] for row in rows), max(row[2] for row in rows) + row_height)
    core_area = (core_x[1] - core_x[0]) * (core_y[1] - core_y[0])
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = max(width, height) / min(width, height)

    used = sum(masters[master]["area"] for master in cells + taps + macros)
    utilization = used / core_area if core_area > 0 else float("inf")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0

    # RESULTS
    results = [
        ("masters", not unknown, f"{len(unknown)} without a LEF view" + (f" ({', '.join(unknown[:5])})" if unknown else "")),
        ("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f" ({', '.join(unplaced[:5])})" if unplaced else "")),
        ("cells", CELLS[0] <= len(cells) <= CELLS[1],
         f"{len(cells)} standard cells without taps, fill and decap (target {CELLS[0]} to {CELLS[1]})"),
        ("macros", len(macros) == MACROS, f"{len(macros)} macros (target {MACROS})"),
        ("utilization", utilization <= args.utilization,
         f"{utilization:.3f} ({used:.0f} um2 of cells, taps and macros over a core of {core_area:.0f} um2,"
         f" at most {args.utilization})"),
        ("aspect", ASPECT[0] <= aspect <= ASPECT[1],
         f"{aspect:.3f} (outline {width:.3f} x {height:.3f} um, target {ASPECT[0]} to {ASPECT[1]})"),
        ("SLVT share", share <= SLVT_SHARE_MAX, f"{100 * share:.1f}% ({slvt} of {len(cells)} cells, at most {100 * SLVT_SHARE_MAX:.0f}%)"),
    ]
    for name, ok, detail in results:
        print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")

    failed = [name for name, ok, _ in results if not ok]
    summary = f"{len(cells)} cells, utilization {utilization:.3f}, aspect {aspect:.3f}, SLVT {100 * share:.1f}%"
    if failed:
        print(f"COUNTS FAIL: {', '.join(failed)} ({summary})")
        sys.exit(1)
    print(f"COUNTS PASS: {summary}")


if __name__ == "__main__":
    main()
