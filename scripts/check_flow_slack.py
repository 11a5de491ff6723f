#!/usr/bin/env python3
# Flow slack gate

import argparse
import re
import sys


def pending_keys(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.lstrip().startswith("#"):
                parts = line.split(None, 1)
                keys[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return keys


def last_figure(log_path, label):
    # Take the last report line of the stage, since repair may report several times
    value = None
    pattern = re.compile(rf"^{re.escape(label)}\s+(-?[0-9.]+)\s*$")
    with open(log_path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                value = float(match.group(1))
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the flow's last stage")
    parser.add_argument("--stage", required=True, help="stage name used in the pending key")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--kinds", default="setup,hold",
                        help="comma-separated slack kinds to gate: setup, hold or both")
    arguments = parser.parse_args()
    kinds = set(arguments.kinds.split(","))
    if not kinds or not kinds <= {"setup", "hold"}:
        parser.error(f"--kinds takes setup, hold or both, not {arguments.kinds}")

    keys = pending_keys(arguments.pending)
    failed = False
    for label, kind in (("worst slack max", "setup"), ("worst slack min", "hold")):
        if kind not in kinds:
            print(f"note: {kind} slack of stage {arguments.stage} is not gated here")
            continue
        value = last_figure(arguments.log, label)
        key = f"flow_{arguments.stage}_{kind}_slack"
        if value is None:
            print(f"FAIL {key}: no '{label}' line in {arguments.log}")
            failed = True
        elif value >= 0.0:
            print(f"PASS {key}: {value:.1f} ps")
            if key in keys:
                print(f"note: {key} is met, so its pending row is stale and should be removed")
        elif key in keys:
            print(f"OPEN {key}: {value:.1f} ps, listed as pending ({keys[key]})")
        else:
            print(f"FAIL {key}: {value:.1f} ps and not listed in {arguments.pending}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
