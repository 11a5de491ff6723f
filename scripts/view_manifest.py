#!/usr/bin/env python3
"""Hand-off view manifest."""

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

CONTENTS = [
    (r"tanglang_l1t\.gds", "layout merged with the cell layouts", "all", "all"),
    (r"tanglang_l1t\.lef", "abstract: outline, pins, obstructions", "all", "all"),
    (r"tanglang_l1t\.v", "routed netlist with scan stitched", "all", "all"),
    (r"tanglang_l1t\.spef", "extracted parasitics (one rule set)", "all", "all"),
    (r"tanglang_l1t_(func|shift)_(slow|typ|fast)\.lib", "timing model for the level above", None, None),
    (r"(func|shift)_(slow|typ|fast)\.sdc", "constraints for the netlist at this corner only", None, None),
    (r"scan_chains\.txt", "scan chain definitions", "shift", "all"),
]
CORNERS = {"slow": "SS 0.63 V 100 C", "typ": "TT 0.70 V 25 C", "fast": "FF 0.77 V 0 C"}


def describe(name):
    for pattern, content, mode, corner in CONTENTS:
        found = re.fullmatch(pattern, name)
        if found:
            groups = found.groups()
            mode = mode or groups[0]
            corner = corner or CORNERS[groups[1]]
            return content, mode, corner
    return None


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views")
    parser.add_argument("views")
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--layout", required=True, help="folder of the final layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Describe every view
    rows = []
    for name in sorted(os.listdir(arguments.views)):
        path = os.path.join(arguments.views, name)
        if name == os.path.basename(arguments.out) or not os.path.isfile(path):
            continue
        described = describe(name)
        if described is None:
            print(f"manifest: {name} is no known view", file=sys.stderr)
            return 1
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, *described, f"{os.path.getsize(path):,}", digest.hexdigest()[:16]))
    if not rows:
        print("manifest: no views found", file=sys.stderr)
        return 1

    # Name the commit and the layout
    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    if changed:
        commit += " with uncommitted changes"
    final = os.path.join(arguments.layout, "6_final.odb")
    built = datetime.datetime.fromtimestamp(os.path.getmtime(final)).strftime("%Y-%m-%d %H:%M")

    # Write the table
    headings = ("File", "Content", "Mode", "Corner", "Bytes", "SHA-256 (first 16)")
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [
        "Tanglang-L1T hand-off views",
        "",
        f"Design:  tanglang_l1t",
        f"Run:     {arguments.run}, final layout {final} of {built}",
        f"Commit:  {commit}",
        "Units:   ps, fF, um; the corners slow, typ and fast are SS, TT and FF",
        "",
        "Time the block alone with the netlist, the SPEF and MODE_CORNER.sdc, with that corner's",
        "libraries only: each file names the reference registers of the port delays chosen at its",
        "corner. At the level above, use tanglang_l1t_MODE_CORNER.lib with the abstract and drive",
        "the block's inputs, clock pins included, with that level's own cells.",
        "",
        rule,
        "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)),
        rule,
    ]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", "Written by scripts/view_manifest.py (make views-manifest)."]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} views listed in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
