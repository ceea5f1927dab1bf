#!/usr/bin/env python3
"""usage: worst_paths.py TIMING_FOLDER --title TITLE --run RUN

A missing report or a path that cannot be read fails the run, so that no table stands with a row left out.
"""
import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
ROW = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([v^]\s+)?(.*)$")


def fail(message):
    print(f"worst_paths: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def paths_of(report):
    """Split a report into paths, each a list of lines from Startpoint to slack."""
    paths, current = [], None
    for line in report.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
        elif current is not None:
            current.append(line)
            if line.strip().endswith(("(MET)", "(VIOLATED)")):
                paths.append(current)
                current = None
    if current is not None:
        raise ValueError("the report ends inside a path")
    return paths


def value_lines(lines):
    """(delay, time, description) of each timing line, in ns."""
    out = []
    for line in lines:
        if not line.strip() or set(line.strip()) == {"-"} or line.lstrip().startswith(("Fanout", "Startpoint", "Endpoint", "Path")):
            continue
        parts = line.split()
        numbers = []
        rest = []
        for index, part in enumerate(parts):
            try:
                numbers.append(float(part))
            except ValueError:
                rest = parts[index:]
                break
        if not numbers or not rest:
            continue
        delay, time = (numbers[-2], numbers[-1]) if len(numbers) >= 2 else (0.0, numbers[-1])
        description = " ".join(rest).lstrip("^v ").strip()
        out.append((delay, time, description))
    return out


def summarize(path, check):
    text = "\n".join(path)
    start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
    group = re.search(r"^Path Group: (.+)$", text, re.M).group(1).strip()
    slack_match = re.search(r"([-\d.]+)\s+slack \((MET|VIOLATED)\)", text)
    if not slack_match:
        raise ValueError("no slack")
    slack = float(slack_match.group(1))
    rows = value_lines(path)
    # the arrival half ends at 'data arrival time', the required half follows
    split = next(i for i, row in enumerate(rows) if row[2] == "data arrival time")
    arrival, required = rows[:split], rows[split + 1:]

    launch = 0.0
    budget = None
    data_cells = 0
    data_delay = 0.0
    delay_cells = 0
    delay_cell_delay = 0.0
    in_data = False
    for delay, time, description in arrival:
        if description.startswith("input external delay"):
            budget = delay
            launch = time - delay
            in_data = True
            continue
        if not in_data:
            if description.startswith(start + "/"):
                launch = time
                in_data = True
            continue
        if description.startswith(end + "/") or description == f"{end} (out)":
            data_delay += delay
            continue
        data_cells += 1
        data_delay += delay
        cell = re.search(r"\((\S+)\)$", description)
        name = description.split("/")[0]
        if (cell and cell.group(1).startswith("HB")) or name.split("/")[-1].startswith("hold"):
            delay_cells += 1
            delay_cell_delay += delay

    capture = None
    uncertainty = crpr = library = 0.0
    bound = None
    first_time = required[0][1] if required else 0.0
    for delay, time, description in required:
        if description.endswith("max_delay") or description.endswith("min_delay"):
            bound = delay
        elif description.startswith("clock uncertainty"):
            uncertainty = delay
        elif description.startswith("clock reconvergence pessimism"):
            crpr = delay
        elif description.startswith("library"):
            library = delay
        elif description.startswith(end + "/"):
            if capture is None:
                capture = time
    if capture is not None and check == "setup":
        capture_latency = capture - first_time if bound is None else capture
    elif capture is not None:
        capture_latency = capture
    else:
        capture_latency = None

    ps = lambda value: f"{value * 1000:.1f}"
    parts = []
    if budget is not None:
        parts.append(f"port budget {ps(budget)} from reference arrival {ps(launch)}")
    else:
        parts.append(f"launch clock {ps(launch)}")
    cells = f"data {ps(data_delay)} in {data_cells} cells"
    if delay_cells:
        cells += f" ({delay_cells} delay cells, {ps(delay_cell_delay)})"
    parts.append(cells)
    if bound is not None:
        parts.append(f"bound {ps(bound)}")
    if capture_latency is not None and bound is None:
        parts.append(f"capture clock {ps(capture_latency)}")
    if uncertainty:
        parts.append(f"uncertainty {ps(abs(uncertainty))}")
    if crpr:
        parts.append(f"pessimism removed {ps(abs(crpr))}")
    parts.append(f"{'setup' if check == 'setup' else 'hold'} {ps(abs(library))}")
    return group, start, end, slack * 1000, ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="the run whose reports these are, for the table's heading")
    args = parser.parse_args()

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                report_path = os.path.join(args.timing, mode, corner, f"{check}.rpt")
                if not os.path.isfile(report_path):
                    fail(f"no report {report_path}")
                with open(report_path) as handle:
                    try:
                        paths = paths_of(handle.read())
                    except ValueError as error:
                        fail(f"{report_path}: {error}")
                if not paths:
                    fail(f"no path in {report_path}")
                seen = set()
                for path in paths:
                    try:
                        group, start, end, slack, line = summarize(path, check)
                    except (AttributeError, StopIteration, ValueError) as error:
                        fail(f"cannot read a path in {report_path}: {error}")
                    if group in seen:
                        continue
                    seen.add(group)
                    rows.append((mode, corner, check, group, start, end, slack, line))

    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"Generated by scripts/worst_paths.py from the timing reports of {args.run}: for each mode, corner and")
    print("check, the first path of each path group in the report, which the sign-off command sorts by slack.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Mode, corner, check, group")
    print("     - Start")
    print("     - End")
    print("     - Slack (ps)")
    print("     - Made of (ps)")
    for mode, corner, check, group, start, end, slack, line in rows:
        print(f"   * - {mode} {corner} {check}, {group}")
        print(f"     - ``{start}``")
        print(f"     - ``{end}``")
        print(f"     - {slack:+.1f}")
        print(f"     - {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
