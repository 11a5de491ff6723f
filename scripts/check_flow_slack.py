#!/usr/bin/env python3
# Flow slack gate

import argparse
import re
import sys

NUMBER = r"[-+]?[0-9]+(?:\.[0-9]+)?"


def pending_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.lstrip().startswith("#"):
                parts = line.split(None, 1)
                rows[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return rows


def listed_figure(reason):
    # A row gives the figure that it accepts at the start of its reason
    match = re.match(rf"({NUMBER})(\s|$)", reason)
    return float(match.group(1)) if match else None


def judge(key, value, unit, rows, pending, lower_is_worse):
    """Print the verdict on one figure against the pending list, and return True when it fails."""
    def shown_as(figure):
        return f"{figure:.1f} {unit}" if unit == "ps" else f"{figure:g} {unit}"

    clean = value >= 0.0 if lower_is_worse else value <= 0.0
    shown = shown_as(value)
    if clean:
        print(f"PASS {key}: {shown}")
        if key in rows:
            print(f"note: {key} is met, so its pending row is stale and should be removed")
        return False
    if key not in rows:
        print(f"FAIL {key}: {shown} and not listed in {pending}")
        return True
    bound = listed_figure(rows[key])
    if bound is None:
        print(f"FAIL {key}: {shown}, and its pending row gives no figure at the start of its reason")
        return True
    if (value < bound) if lower_is_worse else (value > bound):
        print(f"FAIL {key}: {shown}, worse than the {shown_as(bound)} listed in {pending}")
        return True
    print(f"OPEN {key}: {shown}, within the {shown_as(bound)} listed as pending")
    return False


def last_figure(log_path, label):
    # Take the last report line of the stage, since repair may report several times
    value = None
    pattern = re.compile(rf"^{re.escape(label)}\s+({NUMBER})\s*$")
    with open(log_path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                value = float(match.group(1))
    return value


def corner_figures(log_path, label, corners):
    # Take the last line of each corner, as in 'Final slow: setup 8.4 ps, hold 18.6 ps'
    found = {}
    pattern = re.compile(rf"^{re.escape(label)} (\S+): setup ({NUMBER}) ps, hold ({NUMBER}) ps$")
    with open(log_path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match and match.group(1) in corners:
                found[match.group(1)] = {"setup": float(match.group(2)), "hold": float(match.group(3))}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the flow stage that reports the slack")
    parser.add_argument("--stage", required=True, help="stage name used in the pending key")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--kinds", default="setup,hold",
                        help="comma-separated slack kinds to gate: setup, hold or both")
    parser.add_argument("--corner-lines", metavar="LABEL",
                        help="read the lines 'LABEL CORNER: setup S ps, hold H ps' and gate the worst corner, "
                             "in place of the last 'worst slack' lines")
    parser.add_argument("--corners", default="slow,fast", help="corners that --corner-lines must find")
    arguments = parser.parse_args()
    kinds = set(arguments.kinds.split(","))
    if not kinds or not kinds <= {"setup", "hold"}:
        parser.error(f"--kinds takes setup, hold or both, not {arguments.kinds}")

    print(f"flow slack: stage {arguments.stage} from {arguments.log}")
    try:
        rows = pending_rows(arguments.pending)
        if arguments.corner_lines:
            corners = arguments.corners.split(",")
            found = corner_figures(arguments.log, arguments.corner_lines, corners)
        else:
            figures = {kind: last_figure(arguments.log, label)
                       for kind, label in (("setup", "worst slack max"), ("hold", "worst slack min"))}
    except OSError as error:
        print(f"FAIL flow_{arguments.stage}: {error}")
        return 1

    failed = False
    for kind in ("setup", "hold"):
        key = f"flow_{arguments.stage}_{kind}_slack"
        if kind not in kinds:
            print(f"note: {kind} slack of stage {arguments.stage} is not gated here")
            continue
        if arguments.corner_lines:
            missing = [corner for corner in corners if corner not in found]
            if missing:
                print(f"FAIL {key}: no '{arguments.corner_lines} CORNER: setup ..., hold ...' line for "
                      f"{', '.join(missing)} in {arguments.log}")
                failed = True
                continue
            corner = min(corners, key=lambda name: found[name][kind])
            print(f"note: {kind} slack of stage {arguments.stage} is worst at the {corner} corner")
            value = found[corner][kind]
        else:
            value = figures[kind]
            if value is None:
                label = "worst slack max" if kind == "setup" else "worst slack min"
                print(f"FAIL {key}: no '{label}' line in {arguments.log}")
                failed = True
                continue
        failed |= judge(key, value, "ps", rows, arguments.pending, lower_is_worse=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
