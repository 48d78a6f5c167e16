#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path


class TriageError(Exception):
    pass


# REPORT LINES
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
PIN_LINE = re.compile(rf"^\s*(?P<numbers>(?:{NUMBER}\s+)*)(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]*)\)\s*$")
TEXT_LINE = re.compile(rf"^\s*(?P<numbers>(?:{NUMBER}\s+)*)(?:[\^v]\s+)?(?P<text>[A-Za-z].*?)\s*$")
HEADER_FIELD = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Mode|Corner|Scene):\s*(.*?)\s*$")
NAME_AND_NOTE = re.compile(r"^(\S+)(?:\s+\((.*)\))?$")
CLOCK_EDGE = re.compile(r"^clock (\S+?)'? \((rise|fall) edge\)$")
CLOCKED_BY = re.compile(r"clocked by (\S+?)\)?$")
KNOWN_TEXT = re.compile(r"^(clock |input external delay|output external delay|data (arrival|required) time|library |"
                        r"(max|min)_delay|slack |time borrowed|time given|open edge|(max|actual) time borrow)")


# Pin lines carry delay and time as their last two numbers whatever other
# fields were asked for, so the numbers are read from the right.
@dataclass
class Row:
    text: str
    numbers: list
    pin: str = ""
    cell: str = ""

    @property
    def time(self):
        return self.numbers[-1] if self.numbers else None

    @property
    def delay(self):
        return self.numbers[-2] if len(self.numbers) >= 2 else 0.0

    @property
    def instance(self):
        return instance_of(self.pin)


def instance_of(pin):
    pin = pin.replace("\\", "")
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_row(line, scale, where):
    match = PIN_LINE.match(line)
    if match:
        numbers = [float(value) * scale for value in match["numbers"].split()]
        return Row(match["pin"], numbers, match["pin"].replace("\\", ""), match["cell"])
    match = TEXT_LINE.match(line)
    if match and KNOWN_TEXT.match(match["text"]):
        return Row(match["text"], [float(value) * scale for value in match["numbers"].split()])
    raise TriageError(f"{where}: cannot read the line '{line.strip()}'")


# ENDPOINTS
# One timed endpoint with the worst path to it. The details of that path are
# known only where a path report holds it. Times are in ps.
@dataclass
class Endpoint:
    source: str
    check: str
    mode: str
    corner: str
    slack: float
    startpoint: str
    start_is_port: bool
    end_pin: str
    end_is_port: bool
    start_cell: str = ""
    end_cell: str = ""
    launch_clock: str = ""
    capture_clock: str = ""
    role: str = ""
    where: str = ""
    detail: dict = None
    start_unit: str = ""
    end_unit: str = ""
    kind: str = ""


# PATH REPORTS
def split_paths(text, path):
    lines = text.splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise TriageError(f"{path}: no timing path in the report")
    for index, first in enumerate(starts):
        last = starts[index + 1] if index + 1 < len(starts) else len(lines)
        yield first + 1, lines[first:last]


def read_header(lines, where):
    header = {}
    notes = {}
    index = 0
    while index < len(lines) and not lines[index].startswith("---"):
        line = lines[index]
        match = HEADER_FIELD.match(line)
        if match:
            key, value = match.groups()
            if key in ("Startpoint", "Endpoint"):
                name_match = NAME_AND_NOTE.match(value)
                if not name_match:
                    raise TriageError(f"{where}: cannot read '{line.strip()}'")
                header[key] = name_match[1].replace("\\", "")
                notes[key] = name_match[2] or ""
                following = lines[index + 1].strip() if index + 1 < len(lines) else ""
                if not notes[key] and following.startswith("(") and following.endswith(")"):
                    notes[key] = following[1:-1]
                    index += 1
            else:
                header[key] = value
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in header:
            raise TriageError(f"{where}: the path has no {key} line")
    if index >= len(lines):
        raise TriageError(f"{where}: the path {header['Startpoint']} to {header['Endpoint']} has no table")
    return header, notes, index + 1


def parse_path(lines, source, file, first_line, scale, mode, corner):
    where = f"{file}:{first_line}"
    header, notes, table = read_header(lines, where)

    # The table runs from the header's dashes to the slack line.
    rows = []
    slack = None
    for number, line in enumerate(lines[table:], start=first_line + table):
        if not line.strip() or line.startswith("---"):
            continue
        row = parse_row(line, scale, f"{file}:{number}")
        rows.append(row)
        if row.text.startswith("slack"):
            if not row.numbers:
                raise TriageError(f"{file}:{number}: the slack line has no value")
            slack = row.numbers[-1]
            break
    if slack is None:
        raise TriageError(f"{where}: the path {header['Startpoint']} to {header['Endpoint']} has no slack line"
                          " (the report may be cut short)")

    check = {"max": "setup", "min": "hold"}.get(header["Path Type"].split()[0])
    if check is None:
        raise TriageError(f"{where}: unknown path type '{header['Path Type']}'")
    endpoint = Endpoint(source, check, mode or header.get("Mode", ""),
                        corner or header.get("Corner", header.get("Scene", "")), slack, header["Startpoint"],
                        "input port" in notes["Startpoint"], "", "output port" in notes["Endpoint"], where=where)
    if not endpoint.corner:
        raise TriageError(f"{where}: neither the path nor the report's folder names a corner")
    end_note = notes["Endpoint"]
    endpoint.role = next((word for word in ("recovery", "removal", "gating") if word in end_note), check)
    detail = {}
    read_arrival(endpoint, detail, rows, notes, where)
    read_required(endpoint, detail, rows, notes, where)
    endpoint.detail = detail
    return endpoint


def read_arrival(endpoint, detail, rows, notes, where):
    end = next((index for index, row in enumerate(rows) if row.text == "data arrival time"), None)
    if end is None:
        raise TriageError(f"{where}: no data arrival time")
    arrival = rows[:end]

    edge_time = None
    for row in arrival:
        match = CLOCK_EDGE.match(row.text)
        if match and not row.pin:
            endpoint.launch_clock = match[1]
            edge_time = row.time
            break
    if not endpoint.launch_clock:
        match = CLOCKED_BY.search(notes["Startpoint"])
        endpoint.launch_clock = match[1] if match else ""

    # The data path begins at the start register's clock pin, or at the
    # input port behind its external delay.
    start_index = None
    launch_time = None
    detail["input delay"] = None
    for index, row in enumerate(arrival):
        if row.text == "input external delay":
            launch_time = row.time - row.delay
            detail["input delay"] = row.delay
        elif row.pin and (row.instance == endpoint.startpoint or row.pin == endpoint.startpoint):
            start_index = index
            if launch_time is None:
                launch_time = row.time
            break
    if start_index is None:
        raise TriageError(f"{where}: the startpoint {endpoint.startpoint} is not in the path")
    data = [row for row in arrival[start_index:] if row.pin]
    endpoint.start_cell = data[0].cell
    endpoint.end_pin = data[-1].pin
    endpoint.end_cell = data[-1].cell
    endpoint.end_is_port = endpoint.end_is_port or endpoint.end_cell == "out"
    detail["data"] = rows[end].time - launch_time - (detail["input delay"] or 0.0)
    detail["launch"] = None if edge_time is None else launch_time - edge_time

    # Each arc between two pins of one cell is a cell delay. An arc onto
    # another cell is a wire where the report lists input pins, and a wire
    # and a cell together where it does not.
    input_pins = any(data[index].instance == data[index - 1].instance for index in range(2, len(data)))
    arcs = []
    stages = 0
    for index in range(1, len(data)):
        row = data[index]
        if row.instance == data[index - 1].instance:
            kind = "clock to output" if index == 1 and not endpoint.start_is_port else "cell"
            arcs.append((kind, row.delay, f"{row.instance} ({row.cell})"))
            stages += 1
        elif input_pins or index == len(data) - 1:
            arcs.append(("wire", row.delay, f"to {row.pin}"))
        else:
            arcs.append(("wire and cell", row.delay, f"{row.instance} ({row.cell})"))
            stages += 1
    detail["arcs"] = arcs
    detail["stages"] = stages


def read_required(endpoint, detail, rows, notes, where):
    start = next(index for index, row in enumerate(rows) if row.text == "data arrival time") + 1
    end = next((index for index in range(start, len(rows)) if rows[index].text == "data required time"), None)
    if end is None:
        raise TriageError(f"{where}: no data required time")
    edge_time = None
    latency = 0.0
    detail["pessimism"] = 0.0
    detail["check"] = None
    detail["output delay"] = None
    for row in rows[start:end]:
        match = CLOCK_EDGE.match(row.text)
        if match and not row.pin:
            endpoint.capture_clock = match[1]
            edge_time = row.time
        elif row.text == "clock reconvergence pessimism":
            detail["pessimism"] = row.delay
        elif row.text.startswith("library ") or row.text.startswith("clock gating "):
            detail["check"] = -row.delay if endpoint.check == "setup" else row.delay
        elif row.text == "output external delay":
            detail["output delay"] = 0.0 - row.delay
        elif edge_time is not None and (row.pin or row.text.startswith("clock network delay")
                                        or row.text == "clock source latency"):
            latency += row.delay
    detail["capture"] = None if edge_time is None else latency
    if not endpoint.capture_clock:
        match = CLOCKED_BY.search(notes["Endpoint"])
        endpoint.capture_clock = match[1] if match else ""


def read_report(path, source, scale=1.0, mode="", corner=""):
    if not path.is_file():
        raise TriageError(f"{path}: no such report")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise TriageError(f"{path}: the report is empty")
    return [parse_path(lines, source, str(path), first_line, scale, mode, corner)
            for first_line, lines in split_paths(text, path)]


# SIGN-OFF
# The sign-off writes the slack of every endpoint to sta.tsv and the worst
# paths of each path group to setup.rpt and hold.rpt, under timing/MODE/
# CORNER/, all in ns. Clocks and cells come from the same file.
SIGNOFF_SCALE = 1000.0


def read_facts(folder, mode, corner):
    facts = folder / "sta.tsv"
    if not facts.is_file():
        raise TriageError(f"{facts}: no such file")
    slacks = []
    cells = {}
    clocks = {}
    worst = {}
    ended = False
    with facts.open(errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7:
                    raise TriageError(f"{facts}:{number}: cannot read the slack line")
                slacks.append((number, fields))
            elif kind == "cell":
                for instance in fields[3:]:
                    cells[instance] = fields[1]
            elif kind == "sink":
                clocks[instance_of(fields[2])] = fields[1]
            elif kind == "worst":
                worst[fields[1]] = float(fields[2]) * SIGNOFF_SCALE
            elif kind == "end":
                ended = True
    if not ended:
        raise TriageError(f"{facts}: the file has no end line (the run may have been cut short)")
    if not slacks:
        raise TriageError(f"{facts}: no endpoint slack")

    endpoints = []
    for number, (_, side, role, port, slack, end_pin, start) in slacks:
        check = {"max": "setup", "min": "hold"}.get(side)
        if check is None:
            raise TriageError(f"{facts}:{number}: unknown side '{side}'")
        start_is_port = "/" not in start
        start_instance = start if start_is_port else instance_of(start)
        end_instance = instance_of(end_pin)
        endpoints.append(Endpoint(
            "sign-off", check, mode, corner, float(slack) * SIGNOFF_SCALE, start_instance, start_is_port,
            end_pin, port == "1", "in" if start_is_port else cells.get(start_instance, ""),
            "out" if port == "1" else cells.get(end_instance, ""), clocks.get(start_instance, ""),
            clocks.get(end_instance, ""), role, f"{facts}:{number}"))
    for side, value in worst.items():
        check = {"max": "setup", "min": "hold"}[side]
        least = min((endpoint.slack for endpoint in endpoints if endpoint.check == check), default=None)
        if least is None or abs(least - value) > 0.01:
            raise TriageError(f"{facts}: the worst {check} slack {value:.3f} ps is not that of the endpoints")
    return endpoints


def read_signoff(folder):
    if not folder.is_dir():
        raise TriageError(f"{folder}: no sign-off output folder")
    report = folder / "report.json"
    if not report.is_file():
        raise TriageError(f"{report}: no such file (the run may not have finished)")
    timing = folder / "timing"
    corners = sorted(path for path in timing.glob("*/*") if path.is_dir())
    if not corners:
        raise TriageError(f"{timing}: no MODE/CORNER folder")

    endpoints = []
    for corner_folder in corners:
        mode, corner = corner_folder.parent.name, corner_folder.name
        facts = read_facts(corner_folder, mode, corner)

        # An endpoint has a slack line for each path group that reaches it.
        # Each reported path lends its details to the line of the same check,
        # startpoint and endpoint, and its slack must agree with that line.
        by_end = {}
        for endpoint in facts:
            by_end.setdefault((endpoint.check, endpoint.startpoint, endpoint.end_pin), []).append(endpoint)
        for name in ("setup.rpt", "hold.rpt"):
            for path in read_report(corner_folder / name, "sign-off", SIGNOFF_SCALE, mode, corner):
                candidates = by_end.get((path.check, path.startpoint, path.end_pin), [])
                endpoint = min(candidates, key=lambda one: abs(one.slack - path.slack), default=None)
                if endpoint is None:
                    raise TriageError(f"{path.where}: the path {path.startpoint} to {path.end_pin} is not in sta.tsv")
                if abs(endpoint.slack - path.slack) > 0.1:
                    raise TriageError(f"{path.where}: slack {path.slack:.1f} ps against {endpoint.slack:.1f} ps"
                                      " in sta.tsv")
                endpoint.detail = path.detail
        endpoints.extend(facts)
    return endpoints, json.loads(report.read_text())


def signoff_verdict(report, folder):
    slack = report.get("checks", {}).get("slack")
    if not isinstance(slack, dict):
        raise TriageError(f"{folder / 'report.json'}: the run has no slack check")
    figures = report.get("figures", {})
    line = f"sign-off slack check: {slack.get('status', '?')}"
    for key in ("setup_slack_ns", "hold_slack_ns"):
        if key in figures:
            line += f", {key.replace('_ns', '')} {figures[key] * SIGNOFF_SCALE:.1f} ps"
    return line


# UNITS AND CLASSES
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)(\[\d+\])?")
RESET_START = re.compile(r"^(u_rst_\w+_sync\.|rst_\w+_late\b)")
RESET_PORTS = {"rst_n", "presetn"}


def unit_of(name):
    match = UNIT.match(name)
    if match:
        return match[1] + ("[*]" if match[2] else "")
    if "$" in name or "." in name:
        return "top"
    return ""


def port_unit(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return "port:" + (base if base in RESET_PORTS else base.split("_")[0])


def classify(endpoint):
    # Repair, tree and hold buffers carry no unit of their own, so such a
    # start or end takes the unit of the other end.
    start_unit = port_unit(endpoint.startpoint) if endpoint.start_is_port else unit_of(endpoint.startpoint)
    end_unit = port_unit(endpoint.end_pin) if endpoint.end_is_port else unit_of(instance_of(endpoint.end_pin))
    endpoint.start_unit = start_unit or end_unit or "top"
    endpoint.end_unit = end_unit or start_unit or "top"

    if endpoint.start_is_port:
        start_kind = "input"
    elif endpoint.start_cell.startswith("fakeram"):
        start_kind = "SRAM"
    else:
        start_kind = "register"
    if endpoint.end_is_port:
        end_kind = "output"
    elif endpoint.end_cell.startswith("fakeram"):
        end_kind = "SRAM"
    elif endpoint.end_cell.startswith("ICG") or "gating" in endpoint.role:
        end_kind = "clock gate"
    else:
        end_kind = "register"

    end_pin_name = endpoint.end_pin.rsplit("/", 1)[-1]
    if (end_pin_name == "SI" or (endpoint.start_is_port and endpoint.startpoint.startswith("scan_in"))
            or (endpoint.end_is_port and endpoint.end_pin.startswith("scan_out"))):
        endpoint.kind = "scan shift"
    elif "recovery" in endpoint.role or "removal" in endpoint.role:
        endpoint.kind = "recovery/removal"
    elif (endpoint.start_is_port and endpoint.startpoint in RESET_PORTS) or RESET_START.match(endpoint.startpoint):
        endpoint.kind = "reset"
    elif ((endpoint.launch_clock and endpoint.capture_clock and endpoint.launch_clock != endpoint.capture_clock)
          or re.search(r"_sync\.meta", endpoint.end_pin)):
        endpoint.kind = "crossing"
    elif end_kind == "clock gate":
        endpoint.kind = "clock gate enable"
    else:
        endpoint.kind = f"{start_kind} to {end_kind}"


def corner_side(name):
    name = name.lower()
    if "slow" in name or re.match(r"^ss|_ss", name):
        return "slow"
    if "fast" in name or re.match(r"^ff|_ff", name):
        return "fast"
    return name


# GROUPS
# Both modes time most endpoints alike, so a group spans the modes and
# names those in which its worst slack occurs. The path shown for a group
# is within 0.05 ps of its worst slack, and has details where one does.
@dataclass
class Group:
    key: tuple
    endpoints: set = field(default_factory=set)
    slack: float = None
    worst: Endpoint = None
    mode_worst: dict = field(default_factory=dict)

    def add(self, endpoint):
        self.endpoints.add(endpoint.end_pin)
        self.mode_worst[endpoint.mode] = min(endpoint.slack, self.mode_worst.get(endpoint.mode, endpoint.slack))
        if self.slack is None or endpoint.slack < self.slack:
            self.slack = endpoint.slack
        if (self.worst is None or endpoint.slack < self.worst.slack - 0.05
                or (endpoint.slack < self.worst.slack + 0.05 and self.worst.detail is None and endpoint.detail)):
            self.worst = endpoint

    @property
    def modes(self):
        return ",".join(sorted(mode for mode, slack in self.mode_worst.items() if slack - self.slack < 0.05))


def group_endpoints(endpoints, check, side):
    groups = {}
    for endpoint in endpoints:
        if endpoint.check != check or corner_side(endpoint.corner) != side:
            continue
        key = (endpoint.kind, endpoint.start_unit, endpoint.end_unit)
        groups.setdefault(key, Group(key)).add(endpoint)
    return sorted(groups.values(), key=lambda group: group.slack)


def limit_text(endpoint):
    detail = endpoint.detail
    if detail is None:
        return "path not in the report"
    parts = []
    if endpoint.check == "setup":
        largest = sorted(detail["arcs"], key=lambda arc: -arc[1])[:3]
        parts.append(f"{stage_text(detail['stages'])}, data {detail['data']:.1f}")
        if largest:
            parts.append("largest " + ", ".join(f"{kind} {delay:.1f} {what}" for kind, delay, what in largest))
        parts.append(f"skew {skew_text(detail)}")
        if detail["check"] is not None:
            parts.append(f"setup time {detail['check']:.1f}")
        parts.extend(port_delays(detail))
    else:
        launch = "n/a" if detail["launch"] is None else f"{detail['launch']:.1f}"
        capture = "n/a" if detail["capture"] is None else f"{detail['capture']:.1f}"
        parts.append(f"launch clock {launch}, capture clock {capture}, capture minus launch {skew_text(detail)}")
        parts.append(f"data {detail['data']:.1f} over {stage_text(detail['stages'])}")
        if detail["check"] is not None:
            parts.append(f"hold time {detail['check']:.1f}")
        parts.extend(port_delays(detail))
    if detail["pessimism"]:
        parts.append(f"CRPR {detail['pessimism']:+.1f}")
    return "; ".join(parts) + " (ps)"


def port_delays(detail):
    return [f"{name} {detail[name]:.1f}" for name in ("input delay", "output delay") if detail[name] is not None]


def stage_text(count):
    return f"{count} stage" if count == 1 else f"{count} stages"


def skew_text(detail):
    if detail["launch"] is None or detail["capture"] is None:
        return "n/a (clock latency ignored)"
    return f"{detail['capture'] - detail['launch']:+.1f}"


# OUTPUT
def print_table(title, groups, rows):
    print(title)
    print(f"  {'class':22} {'start unit':16} {'end unit':16} {'endpoints':>9} {'worst ps':>9}  mode")
    shown = groups[:rows] if rows else groups
    for group in shown:
        kind, start_unit, end_unit = group.key
        worst = group.worst
        print(f"  {kind:22} {start_unit:16} {end_unit:16} {len(group.endpoints):9d} {group.slack:9.1f}  {group.modes}")
        print(f"      {worst.startpoint} -> {worst.end_pin}")
        print(f"      {limit_text(worst)}")
    if len(shown) < len(groups):
        print(f"  {len(groups) - len(shown)} more groups, from {groups[len(shown)].slack:.1f} ps up")
    print(f"  {sum(len(group.endpoints) for group in groups)} endpoints in {len(groups)} groups")
    print()


def print_comparison(title, flow_groups, signoff_groups, rows):
    flow = {group.key: group for group in flow_groups}
    signoff = {group.key: group for group in signoff_groups}
    keys = sorted(set(flow) | set(signoff),
                  key=lambda key: min(group[key].slack for group in (flow, signoff) if key in group))
    shown = keys[:rows] if rows else keys
    print(title)
    print(f"  {'class':22} {'start unit':16} {'end unit':16} {'flow':>8} {'sign-off':>8} {'difference':>10}")
    for key in shown:
        flow_slack = f"{flow[key].slack:8.1f}" if key in flow else f"{'none':>8}"
        signoff_slack = f"{signoff[key].slack:8.1f}" if key in signoff else f"{'none':>8}"
        difference = f"{signoff[key].slack - flow[key].slack:+10.1f}" if key in flow and key in signoff else ""
        print(f"  {key[0]:22} {key[1]:16} {key[2]:16} {flow_slack} {signoff_slack} {difference}")
    if len(shown) < len(keys):
        print(f"  {len(keys) - len(shown)} more groups")
    print()


def print_left_out(source, endpoints):
    for mode in sorted({endpoint.mode for endpoint in endpoints}):
        for check, side in (("setup", "slow"), ("hold", "fast")):
            if not any(endpoint.mode == mode and endpoint.check == check and corner_side(endpoint.corner) == side
                       for endpoint in endpoints):
                print(f"{source}: mode {mode or '(none)'} has no {check} path at the {side} corner")
    left = {}
    for endpoint in endpoints:
        if (endpoint.check, corner_side(endpoint.corner)) in (("setup", "slow"), ("hold", "fast")):
            continue
        key = (endpoint.check, endpoint.mode, endpoint.corner)
        count, worst = left.get(key, (0, None))
        left[key] = (count + 1, endpoint.slack if worst is None else min(worst, endpoint.slack))
    for (check, mode, corner), (count, worst) in sorted(left.items()):
        print(f"{source}: left out {count} {check} paths of mode {mode} at {corner}, worst {worst:.1f} ps")
    if left:
        print()


def write_csv(path, tables):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["source", "check", "class", "start_unit", "end_unit", "endpoints", "worst_slack_ps",
                         "modes", "corner", "startpoint", "endpoint_pin", "limit", "where"])
        for source, check, groups in tables:
            for group in groups:
                worst = group.worst
                writer.writerow([source, check, *group.key, len(group.endpoints), f"{group.slack:.2f}", group.modes,
                                 worst.corner, worst.startpoint, worst.end_pin, limit_text(worst), worst.where])


def main():
    parser = argparse.ArgumentParser(
        description="Group the worst setup paths at the slow corner and the worst hold paths at the fast corner "
                    "by unit pair and path class.")
    parser.add_argument("--flow", type=Path, nargs="+", default=[],
                        help="path reports of the flow (report_checks in a full format, times in ps)")
    parser.add_argument("--signoff", type=Path, help="output folder of a sign-off run that includes the slack check")
    parser.add_argument("--csv", type=Path, help="also write every group to this CSV file")
    parser.add_argument("--rows", type=int, default=0, help="print only the worst ROWS groups of each table")
    args = parser.parse_args()
    if not args.flow and not args.signoff:
        parser.error("give --flow reports, a --signoff folder, or both")

    sources = {}
    verdict = ""
    try:
        if args.flow:
            sources["flow"] = [endpoint for report in args.flow for endpoint in read_report(report, "flow")]
        if args.signoff:
            sources["sign-off"], signoff_report = read_signoff(args.signoff)
            verdict = signoff_verdict(signoff_report, args.signoff)
    except TriageError as error:
        print(f"timing triage: {error}", file=sys.stderr)
        return 1

    # Every source must give setup paths at the slow corner and hold paths
    # at the fast one, since an empty table would read as clean.
    tables = []
    failed = []
    for source, endpoints in sources.items():
        for endpoint in endpoints:
            classify(endpoint)
        for check, side, title in (("setup", "slow", "SETUP AT SS"), ("hold", "fast", "HOLD AT FF")):
            groups = group_endpoints(endpoints, check, side)
            if groups:
                print_table(f"{title}, {source.upper()}", groups, args.rows)
            else:
                failed.append(f"{source}: no {check} path at the {side} corner")
            tables.append((source, check, groups))
        print_left_out(source, endpoints)
    if verdict:
        print(verdict)
        print()

    if len(sources) == 2:
        by_check = {(source, check): groups for source, check, groups in tables}
        for check, title in (("setup", "SETUP AT SS"), ("hold", "HOLD AT FF")):
            print_comparison(f"{title}, FLOW AGAINST SIGN-OFF (ps)", by_check[("flow", check)],
                             by_check[("sign-off", check)], args.rows)

    if args.csv:
        write_csv(args.csv, tables)
    for line in failed:
        print(f"timing triage: {line}", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
