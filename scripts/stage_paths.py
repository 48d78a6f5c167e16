#!/usr/bin/env python3
"""Split the setup slack of the same endpoints at each stage into a clock part
and a data part, from the full path reports that flow/stage_paths.tcl writes.

clock part = capture clock arrival - launch clock arrival + reconvergence credit
data part  = data arrival - launch clock arrival (clock to output, cells, wires; at an input port
             the reference register's clock arrival is the launch and the input budget is data)
check part = uncertainty + library setup time (+ external delay at a port)
slack      = period + clock part - data part + check part
"""
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*)$")
PIN_AT = re.compile(r"^\s*(-?\d+\.\d+)\s+([v^] .*)$")
TIME_ONLY = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))")


def parse_path(text, period):
    lines = text.splitlines()
    start = next((l.split(":", 1)[1].strip() for l in lines if l.startswith("Startpoint:")), None)
    end = next((l.split(":", 1)[1].strip() for l in lines if l.startswith("Endpoint:")), None)
    if start is None or end is None:
        raise ValueError("no start or end point")
    arrival = required = slack = None
    launch = capture = None
    crpr = 0.0
    check = 0.0
    section = "arrival"
    previous_time = 0.0
    for line in lines:
        timed = TIME_ONLY.match(line)
        if timed:
            value = float(timed.group(1))
            if timed.group(2) == "data arrival time" and section == "arrival":
                arrival = value
                section = "required"
            elif timed.group(2) == "data required time":
                required = value
            elif timed.group(2).startswith("slack"):
                slack = value
            continue
        match = LINE.match(line)
        if match:
            delay, time, what = float(match.group(1)), float(match.group(2)), match.group(3)
        else:
            match = PIN_AT.match(line)
            if not match:
                continue
            delay, time, what = 0.0, float(match.group(1)), match.group(2)
        pin = what.lstrip("^v ").split(" ")[0]
        if section == "arrival":
            if launch is None and (pin.startswith(start + "/") or "input external delay" in what):
                launch = time if pin.startswith(start + "/") else previous_time
        else:
            if what.startswith("clock reconvergence pessimism"):
                crpr = delay
            elif what.startswith("clock uncertainty") or what.startswith("library setup time") \
                    or "output external delay" in what:
                if "output external delay" in what and capture is None:
                    capture = previous_time - period - check
                check += delay
            elif capture is None and pin.startswith(end + "/"):
                capture = time - period - check
        previous_time = time
    if None in (arrival, required, slack, launch, capture):
        raise ValueError(f"path {start} -> {end} not understood")
    clock = capture + crpr - launch
    data = arrival - launch
    if abs(period + clock - data + check - slack) > 0.05:
        raise ValueError(f"path {start} -> {end}: parts do not add up to the slack {slack}")
    return {"start": start, "end": end, "slack": slack, "clock": clock, "data": data, "check": check}


def read_report(path, period):
    text = Path(path).read_text()
    paths = {}
    for block in text.split("=== endpoint ")[1:]:
        name, body = block.split("\n", 1)
        paths[name.strip()] = parse_path(body, period)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--period", type=float, default=1250.0)
    parser.add_argument("--endpoints", type=Path, required=True)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "REPORT"), required=True)
    parser.add_argument("--csv", type=Path)
    args = parser.parse_args()

    endpoints = [l.strip() for l in args.endpoints.read_text().splitlines() if l.strip()]
    stages = [(name, read_report(report, args.period)) for name, report in args.stage]
    for name, paths in stages:
        missing = [e for e in endpoints if e not in paths]
        if missing:
            print(f"stage paths: {name} lacks {len(missing)} endpoints, first {missing[0]}", file=sys.stderr)
            return 1

    header = ["endpoint", "startpoint (routed)"]
    for name, _ in stages:
        header += [f"{name} slack", f"{name} clock", f"{name} data"]
    rows = []
    for endpoint in endpoints:
        row = [endpoint, stages[-1][1][endpoint]["start"]]
        for name, paths in stages:
            path = paths[endpoint]
            row += [f"{path['slack']:.1f}", f"{path['clock']:.1f}", f"{path['data']:.1f}"]
        rows.append(row)
    if args.csv:
        args.csv.write_text("\n".join(",".join(f'"{c}"' if "," in c else c for c in r) for r in [header] + rows) + "\n")

    # Means of the parts and of their changes from stage to stage.
    print(f"{len(endpoints)} endpoints; mean slack, clock part, data part and check part by stage (ps):")
    for name, paths in stages:
        parts = [paths[e] for e in endpoints]
        mean = {k: sum(p[k] for p in parts) / len(parts) for k in ("slack", "clock", "data", "check")}
        same = sum(1 for e in endpoints if paths[e]["start"] == stages[-1][1][e]["start"])
        print(f"  {name:7} slack {mean['slack']:7.1f}  clock {mean['clock']:7.1f}  data {mean['data']:7.1f}"
              f"  check {mean['check']:6.1f}  same startpoint as routed {same}/{len(endpoints)}")
    for (before, a), (after, b) in zip(stages, stages[1:]):
        d_slack = [b[e]["slack"] - a[e]["slack"] for e in endpoints]
        d_clock = [b[e]["clock"] - a[e]["clock"] for e in endpoints]
        d_data = [b[e]["data"] - a[e]["data"] for e in endpoints]
        print(f"  {before} -> {after}: slack {sum(d_slack)/len(d_slack):+6.1f} "
              f"(clock {sum(d_clock)/len(d_clock):+6.1f}, data {-sum(d_data)/len(d_data):+6.1f} as slack), "
              f"range of slack change {min(d_slack):+.1f} to {max(d_slack):+.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
