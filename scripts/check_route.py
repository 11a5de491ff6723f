#!/usr/bin/env python3
# Route overflow and router DRC gates

import argparse
import re
import sys

from check_flow_slack import judge, listed_figure, pending_rows

MARKER_DETAIL = re.compile(r"^\s+(srcs|comment|congestion information):")
MARKER_BOX = re.compile(r"^\s+bbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\) on Layer \S+$")
VIOLATION_COUNT = re.compile(r"Number of violations = ([0-9]+)\.")


def count_markers(path):
    # Each marker of a congestion or DRC report is a 'violation type:' line with its details and one box
    markers = 0
    boxes = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if text.startswith("violation type:"):
                markers += 1
            elif markers and MARKER_BOX.match(text):
                boxes += 1
            elif not (markers and MARKER_DETAIL.match(text)):
                raise ValueError(f"line {number} is no part of a marker: {text[:100]}")
    if boxes != markers:
        raise ValueError(f"{markers} markers but {boxes} boxes")
    return markers


def last_violation_count(log_path):
    # The router prints its count after each pass, and the last one is the report's
    count = None
    with open(log_path) as handle:
        for line in handle:
            match = VIOLATION_COUNT.search(line)
            if match:
                count = int(match.group(1))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gate", choices=["overflow", "drc"])
    parser.add_argument("report", help="congestion report of the full global route, or the detailed router's DRC report")
    parser.add_argument("--log", help="log of the detailed route that wrote the DRC report")
    parser.add_argument("--key", help="pending key (default route_overflow, or route_drc)")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    if arguments.gate == "drc" and not arguments.log:
        parser.error("the drc gate needs the router's --log")
    key = arguments.key or ("route_overflow" if arguments.gate == "overflow" else "route_drc")
    unit = "overflowing gcell edges" if arguments.gate == "overflow" else "DRC markers"

    print(f"route {arguments.gate}: {arguments.report}")
    try:
        rows = pending_rows(arguments.pending)
        markers = count_markers(arguments.report)
        if arguments.gate == "drc":
            logged = last_violation_count(arguments.log)
            if logged is None:
                raise ValueError(f"no violation count in {arguments.log}")
            if logged != markers:
                raise ValueError(f"{markers} markers, but the router's last count in {arguments.log} is {logged}")
    except (OSError, ValueError) as error:
        print(f"FAIL {key}: {error}")
        return 1

    # The listed figure is a count here
    if key in rows and markers > 0:
        bound = listed_figure(rows[key])
        if bound is not None and not bound.is_integer():
            print(f"FAIL {key}: the pending row gives {bound:g}, which is no count")
            return 1
    return 1 if judge(key, markers, unit, rows, arguments.pending, lower_is_worse=False) else 0


if __name__ == "__main__":
    sys.exit(main())
