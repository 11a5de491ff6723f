#!/usr/bin/env python3
# Gate tests

import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPTS = HERE.parent.parent / "scripts"
ROUTE = [sys.executable, str(SCRIPTS / "check_route.py")]
SLACK = [sys.executable, str(SCRIPTS / "check_flow_slack.py")]
ECO_FUNC = ["--stage", "eco_func", "--corner-lines", "ECO final func"]
ECO_SHIFT = ["--stage", "eco_shift", "--corner-lines", "ECO final shift"]

# Name, expected verdict and command, with the inputs of this folder
CASES = [
    ("overflow none, no row", "pass",
     ROUTE + ["overflow", "congestion_clean.rpt", "--pending", "pending_none"]),
    ("overflow one edge, one listed", "pass",
     ROUTE + ["overflow", "congestion_one_edge.rpt", "--pending", "pending_listed"]),
    ("overflow one edge, no row", "fail",
     ROUTE + ["overflow", "congestion_one_edge.rpt", "--pending", "pending_none"]),
    ("overflow three edges, one listed", "fail",
     ROUTE + ["overflow", "congestion_three_edges.rpt", "--pending", "pending_listed"]),
    ("overflow one edge, row without a figure", "fail",
     ROUTE + ["overflow", "congestion_one_edge.rpt", "--pending", "pending_unreadable"]),
    ("overflow report missing", "fail",
     ROUTE + ["overflow", "congestion_missing.rpt", "--pending", "pending_listed"]),
    ("router DRC clean", "pass",
     ROUTE + ["drc", "route_drc_clean.rpt", "--log", "route_clean.log", "--pending", "pending_none"]),
    ("router DRC marker, no row", "fail",
     ROUTE + ["drc", "route_drc_marker.rpt", "--log", "route_marker.log", "--pending", "pending_none"]),
    ("router DRC marker, one listed", "pass",
     ROUTE + ["drc", "route_drc_marker.rpt", "--log", "route_marker.log", "--pending", "pending_listed"]),
    ("ECO DRC marker, row of the route only", "fail",
     ROUTE + ["drc", "route_drc_marker.rpt", "--log", "route_marker.log", "--key", "eco_route_drc",
              "--pending", "pending_listed"]),
    ("router DRC report cut short", "fail",
     ROUTE + ["drc", "route_drc_garbled.rpt", "--log", "route_marker.log", "--pending", "pending_listed"]),
    ("router DRC report missing", "fail",
     ROUTE + ["drc", "route_drc_missing.rpt", "--log", "route_clean.log", "--pending", "pending_none"]),
    ("router DRC empty report, log with a marker", "fail",
     ROUTE + ["drc", "route_drc_clean.rpt", "--log", "route_marker.log", "--pending", "pending_none"]),
    ("placed setup met", "pass",
     SLACK + ["place_good.log", "--stage", "place", "--kinds", "setup", "--pending", "pending_none"]),
    ("placed setup negative", "fail",
     SLACK + ["place_negative.log", "--stage", "place", "--kinds", "setup", "--pending", "pending_none"]),
    ("routed func slack met", "pass",
     SLACK + ["eco_good.log"] + ECO_FUNC + ["--pending", "pending_none"]),
    ("routed shift slack met", "pass",
     SLACK + ["eco_good.log"] + ECO_SHIFT + ["--pending", "pending_none"]),
    ("routed func setup negative", "fail",
     SLACK + ["eco_negative_setup.log"] + ECO_FUNC + ["--pending", "pending_listed"]),
    ("routed shift hold negative", "fail",
     SLACK + ["eco_negative_hold.log"] + ECO_SHIFT + ["--pending", "pending_listed"]),
    ("routed func hold negative, within its row", "pass",
     SLACK + ["eco_negative_hold.log"] + ECO_FUNC + ["--pending", "pending_listed"]),
    ("routed func hold negative, row without a figure", "fail",
     SLACK + ["eco_negative_hold.log"] + ECO_FUNC + ["--pending", "pending_unreadable"]),
    ("routed slack with one corner", "fail",
     SLACK + ["eco_one_corner.log"] + ECO_FUNC + ["--pending", "pending_none"]),
]


def main():
    passed = 0
    failed = 0
    for name, expected, command in CASES:
        result = subprocess.run(command, cwd=HERE, capture_output=True, text=True)
        verdict = "pass" if result.returncode == 0 else "fail"
        # Show the first failing verdict, or else the last verdict
        lines = [line for line in result.stdout.splitlines() if line.split(" ", 1)[0] in ("PASS", "OPEN", "FAIL")]
        failing = [line for line in lines if line.startswith("FAIL")]
        last = (failing or lines or result.stderr.strip().splitlines() or ["no output"])[-1 if not failing else 0]
        # A crash is no expected failure
        if result.returncode not in (0, 1):
            verdict = f"crash ({result.returncode})"
        ok = verdict == expected
        print(f"gate test {'ok ' if ok else 'BAD'} {name}: expected {expected}, got {verdict}: {last}")
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
