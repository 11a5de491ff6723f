#!/usr/bin/env python3
# Floorplan and scan rules

import argparse
import math
import os
import re
import sys

HALO = 2.0
SHORTEST_ROW = 14.0
CHANNEL = (6.0, 10.0)
NORTH_STRIP_MAX = 20.0
# The outline gives 63% once the flops are swapped; placement repair may add up to five points
UTILIZATION = (62.0, 68.0)
ASPECT = (1.75, 1.85)
SLVT_SHARE_MAX = 35.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}
MACRO_AREA = 29418.0
DATA_MACRO = "fakeram_256x128"
TAG_MACRO = "fakeram7_128x64"
WAITER_MACRO = "fakeram7_64x256"
EAST_PORTS = ("apb_", "scan_", "clk", "pclk", "rst_n", "presetn")
CHAINS = 24
CHAIN_BALANCE = 0.02
EDGE_SHARE_MAX = 30.0

# Rotations that keep the pins on the given side, for macros whose pins are on the west edge in N
PIN_SIDE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}
# Orientations that put the end with rd_out[0] (the bottom in N) to the north
READ_END_NORTH = {"S", "FS"}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        state = "ok" if ok else "FAIL"
        print(f"check {name}: {state} ({detail})", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


PASS_THROUGH = re.compile(r"(BUFx|INVx|CKINV|HB\dx|DLLx)")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK")


def check_chains(checks, design, cells, scan_flops):
    """Trace each chain from its scan input, through repair buffers and lockup latches."""
    net_of = {}
    loads = {}
    driver = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if pin in OUTPUT_PINS and inst in cells:
                driver[net] = inst
            elif inst == "PIN":
                continue
            else:
                loads.setdefault(net, []).append((inst, pin))

    def next_flops(net):
        # Search a few cells deep for the SI pins that a net reaches, and the lockups passed
        found = []
        latches = []
        frontier = [(net, [])]
        for _ in range(12):
            following = []
            for current, passed in frontier:
                for inst, pin in loads.get(current, []):
                    if inst in scan_flops and pin == "SI":
                        found.append((inst, passed))
                    elif inst in cells and PASS_THROUGH.match(cells[inst][0]) and pin in ("A", "D"):
                        output = net_of.get((inst, "Y"), net_of.get((inst, "Q")))
                        if output is not None:
                            following.append((output, passed + [inst]))
            frontier = following
        return found

    def group_of(inst):
        # Follow the clock net up through the tree to a group gate
        current = net_of.get((inst, "CLK"))
        for _ in range(40):
            source = driver.get(current)
            if source is None:
                return None
            name = unescape(source)
            match = re.search(r"u_test_clock\.g_group\[(\d)\]\.u_gate\.u_icg$", name)
            if match:
                return f"clk_g{match.group(1)}"
            if re.search(r"u_test_clock\.u_pclk_gate\.u_icg$", name):
                return "pclk_g3"
            current = net_of.get((source, "A"))
        return None

    lengths = []
    traced = set()
    mixed = []
    ends_on_first_stage = []
    unlatched = []
    group_flops = {}
    pclk_outside = 0
    broken_ends = []
    for chain in range(CHAINS):
        current = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        clocks = []
        latched = []
        while current is not None:
            found = [(inst, passed) for inst, passed in next_flops(current) if inst not in traced]
            if len(found) != 1:
                break
            inst, passed = found[0]
            traced.add(inst)
            order.append(inst)
            clocks.append(group_of(inst))
            latched.append(any(cells[cell][0].startswith("DLLx") for cell in passed))
            current = net_of.get((inst, "QN"))
        lengths.append(len(order))
        if not order:
            continue
        groups = {clock[-1] for clock in clocks if clock}
        if len(groups) != 1 or None in clocks:
            mixed.append(chain)
        group = clocks[0][-1] if clocks[0] else "?"
        group_flops[group] = group_flops.get(group, 0) + len(order)
        pclk_outside += sum(1 for clock in clocks if clock == "pclk_g3" and group != "3")
        for position in range(1, len(order)):
            if clocks[position - 1] == "pclk_g3" and clocks[position] != "pclk_g3" and not latched[position]:
                unlatched.append(chain)
        if re.search(r"\.stage1_q", unescape(order[-1])):
            ends_on_first_stage.append(chain)
        reach = {current}
        for _ in range(12):
            reach |= {net_of.get((inst, "Y")) for net in list(reach) for inst, pin in loads.get(net, [])
                      if inst in cells and PASS_THROUGH.match(cells[inst][0]) and pin == "A"}
        if not any(("PIN", f"scan_out[{chain}]") in design["nets"].get(net, []) for net in reach if net):
            broken_ends.append(chain)

    longest = max(lengths)
    shortest = min(lengths)
    total = len(scan_flops)
    balanced = longest > 0 and (longest - shortest) <= CHAIN_BALANCE * longest
    checks.report("scan_chains", sum(lengths) == total and balanced and not broken_ends,
                  f"{CHAINS} chains of {shortest} to {longest} flops, {sum(lengths)} of {total} traced, "
                  f"{len(broken_ends)} not reaching their scan_out")
    shares = {group: 100.0 * count / total for group, count in sorted(group_flops.items())}
    checks.report("scan_edges", len(shares) == 4 and max(shares.values()) <= EDGE_SHARE_MAX and not mixed,
                  "flops per shift edge " + ", ".join(f"group {g} {share:.1f}%" for g, share in shares.items())
                  + f", {len(mixed)} chains with more than one group")
    checks.report("scan_pclk", pclk_outside == 0 and not unlatched,
                  f"{pclk_outside} pclk flops outside group 3, {len(unlatched)} pclk to clk joins without a lockup latch")
    checks.report("scan_chain_ends", not ends_on_first_stage,
                  f"{len(ends_on_first_stage)} chains ending on a synchronizer first stage {ends_on_first_stage[:4]}")


def read_config(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*)$", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def read_lef_sizes(lef_dir, masters):
    sizes = {}
    pins = {}
    for master in masters:
        path = os.path.join(lef_dir, master + ".lef")
        if not os.path.exists(path):
            continue
        text = open(path).read()
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
        sizes[master] = (float(width), float(height))
        centers = []
        for name, body in re.findall(r"PIN (\S+)(.*?)END \1", text, re.S):
            if "USE POWER" in body or "USE GROUND" in body or name in ("VDD", "VSS"):
                continue
            rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
            x0, y0, x1, y1 = map(float, rect.groups())
            centers.append((name, (x0 + x1) / 2, (y0 + y1) / 2))
        pins[master] = centers
    return sizes, pins


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    design["die"] = (x0 / units, y0 / units, x1 / units, y1 / units)

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = map(int, match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    design["rows"] = rows

    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks.setdefault((layer, axis), []).append((int(start), int(step), int(count)))
    design["tracks"] = tracks

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, status, int(x) / units, int(y) / units, orient)
        else:
            components[name] = (master, "UNPLACED", None, None, None)
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);\s*$", section, re.S | re.M):
        name, _, rest = match.groups()
        if "USE POWER" in rest or "USE GROUND" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = (layer.group(1) if layer else None,
                      int(place.group(2)) / units if place else None,
                      int(place.group(3)) / units if place else None)
    design["pins"] = pins

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for rect in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
            if "SOFT" not in rect.group(1) and "PARTIAL" not in rect.group(1):
                blockages.append(tuple(int(value) / units for value in rect.groups()[1:]))
    design["blockages"] = blockages

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+)(.*?);\s*$", section, re.S | re.M):
        name, body = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
    design["nets"] = nets

    special = set()
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        special = set(re.findall(r"(?:ROUTED|NEW) (M\d)", match.group(1)))
    design["supply_layers"] = special
    return design


def read_core(config):
    values = [float(value) for value in config["CORE_AREA"].split()]
    return tuple(values)


def master_area(master, sizes, std_cells):
    if master in sizes:
        return sizes[master][0] * sizes[master][1]
    return std_cells.get(master, 0.0)


def read_std_cell_areas(lef_dir):
    areas = {}
    for vt in ("R", "L", "SL"):
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            areas[name] = float(width) * float(height)
    return areas


def macro_box(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b, tolerance=1e-3):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def on_track(value, track_list, units):
    scaled = round(value * units)
    for start, step, count in track_list:
        if (scaled - start) % step == 0 and 0 <= (scaled - start) // step < count:
            return True
    return False


def pin_centre(component, size, local):
    _, _, x, y, orient = component
    width, height = size
    _, px, py = local
    if orient == "N":
        return x + px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7", "lef"))
    parser.add_argument("--allow-unstitched", action="store_true")
    args = parser.parse_args()

    checks = Checks()
    print(f"Reading {args.def_file}", flush=True)
    config = read_config(args.config)
    design = read_def(args.def_file)
    sizes, macro_pins = read_lef_sizes(args.lef_dir, [DATA_MACRO, TAG_MACRO, WAITER_MACRO])
    std_areas = read_std_cell_areas(args.lef_dir)
    units = design["units"]
    components = design["components"]

    # Outline and aspect ratio
    core = read_core(config)
    die_config = tuple(float(value) for value in config["DIE_AREA"].split())
    checks.report("die", all(abs(a - b) < 0.001 for a, b in zip(die_config, design["die"])),
                  f"DEF {design['die']}, flow {die_config}")
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    checks.report("aspect", ASPECT[0] <= aspect <= ASPECT[1] and core_width > core_height,
                  f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f} to 1, long edges north and south")

    # Utilization as sign-off counts it: cells, taps and macros over the core
    macros = {name: c for name, c in components.items() if c[0] in sizes}
    cells = {name: c for name, c in components.items() if c[0] not in sizes}
    unknown = sorted({c[0] for c in cells.values() if c[0] not in std_areas})
    checks.report("masters", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:5]}")
    cell_area = sum(std_areas.get(c[0], 0.0) for c in cells.values()
                    if not re.match(r"(FILLER|DECAP)", c[0]))
    macro_area = sum(master_area(c[0], sizes, std_areas) for c in macros.values())
    core_area = core_width * core_height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    checks.report("macro_area", abs(macro_area - MACRO_AREA) < 1.0, f"{macro_area:.1f} um2 in {len(macros)} macros")
    checks.report("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                  f"{utilization:.1f}% = ({cell_area:.0f} + {macro_area:.0f}) / {core_area:.0f} um2, "
                  f"window {UTILIZATION[0]} to {UTILIZATION[1]}%")

    # Macros: placed, fixed, inside the core, on the manufacturing grid and on track
    unfixed = [name for name, c in macros.items() if c[1] != "FIXED"]
    checks.report("macros_fixed", len(macros) == 22 and not unfixed, f"{len(macros)} macros, {len(unfixed)} not fixed")
    boxes = {name: macro_box(c, sizes) for name, c in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    checks.report("macros_inside", not outside, f"{len(outside)} macros outside the core")
    off_track = []
    m4_tracks = design["tracks"].get(("M4", "Y"), [])
    for name, component in macros.items():
        master = component[0]
        for local in macro_pins[master]:
            centre = pin_centre(component, sizes[master], local)
            if centre is None or not on_track(centre[1], m4_tracks, units):
                off_track.append(name)
                break
    checks.report("macros_on_track", not off_track and bool(m4_tracks),
                  f"{len(off_track)} macros with signal pins off the M4 tracks")
    clashes = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    checks.report("macros_apart", not clashes, f"{len(clashes)} overlapping pairs")

    # Data row: eight column pairs in the north, pins into a shared channel, read end north
    data = {}
    for name, component in macros.items():
        match = re.search(r"g_column\[(\d+)\]\.g_half\[(\d+)\]", unescape(name))
        if component[0] == DATA_MACRO and match:
            data[(int(match.group(1)), int(match.group(2)))] = name
    checks.report("data_count", len(data) == 16, f"{len(data)} data macros by column and half")
    wrong_end = [name for name in data.values() if macros[name][4] not in READ_END_NORTH]
    checks.report("data_read_end", not wrong_end, f"{len(wrong_end)} data macros with the read data end not north")
    bad_pairs = []
    channels = []
    for column in range(8):
        if (column, 0) not in data or (column, 1) not in data:
            bad_pairs.append(column)
            continue
        first, second = sorted((data[(column, 0)], data[(column, 1)]), key=lambda name: boxes[name][0])
        facing = PIN_SIDE.get(macros[first][4]) == "east" and PIN_SIDE.get(macros[second][4]) == "west"
        channel = boxes[second][0] - boxes[first][2]
        channels.append(channel)
        level = abs(boxes[first][1] - boxes[second][1]) < 1e-3
        if not (facing and level and CHANNEL[0] <= channel <= CHANNEL[1]):
            bad_pairs.append(column)
    checks.report("data_pairs", not bad_pairs,
                  f"columns failing {bad_pairs}, channels {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um")
    row = sorted(data.values(), key=lambda name: boxes[name][0])
    gaps = [boxes[row[i + 1]][0] - boxes[row[i]][2] for i in range(len(row) - 1)]
    abutting = [gap for i, gap in enumerate(gaps) if i % 2 == 1 and abs(gap) > 1e-3]
    checks.report("data_back_to_back", len(row) == 16 and not abutting, f"{len(abutting)} pairs not abutting")
    order = [int(re.search(r"g_column\[(\d+)\]", unescape(name)).group(1)) for name in row[::2]] if row else []
    checks.report("data_column_order", order == sorted(order), f"columns west to east {order}")
    top = max((boxes[name][3] for name in row), default=0.0)
    checks.report("data_row_north", core[3] - top <= NORTH_STRIP_MAX,
                  f"north strip {core[3] - top:.2f} um above the data row")

    # Tags at the centre below the data row, waiters beside them facing logic
    data_bottom = min((boxes[name][1] for name in row), default=core[3])
    tags = [name for name, c in macros.items() if c[0] == TAG_MACRO]
    waiters = [name for name, c in macros.items() if c[0] == WAITER_MACRO]
    centre_x = (core[0] + core[2]) / 2
    tag_span = (min(boxes[name][0] for name in tags), max(boxes[name][2] for name in tags)) if tags else (0, 0)
    tag_centred = tags and abs((tag_span[0] + tag_span[1]) / 2 - centre_x) < 5.0
    tag_below = tags and all(boxes[name][3] < data_bottom for name in tags)
    checks.report("tags_centre", len(tags) == 2 and bool(tag_centred) and bool(tag_below),
                  f"tag span {tag_span[0]:.1f} to {tag_span[1]:.1f} um, core centre {centre_x:.1f} um")
    beside = [name for name in waiters if boxes[name][3] < data_bottom]
    blocked = []
    for name in tags + waiters:
        box = boxes[name]
        side = PIN_SIDE.get(macros[name][4])
        face = (box[0] - SHORTEST_ROW - HALO, box[1], box[0], box[3]) if side == "west" else \
               (box[2], box[1], box[2] + SHORTEST_ROW + HALO, box[3])
        hits = [other for other in boxes if other != name and overlaps(face, boxes[other])]
        if side is None or hits or face[0] < core[0] or face[2] > core[2]:
            blocked.append(name)
    checks.report("waiters_beside_tags", len(waiters) == 4 and len(beside) == 4,
                  f"{len(beside)} of {len(waiters)} waiters below the data row")
    checks.report("pins_face_logic", not blocked, f"{len(blocked)} tag or waiter macros whose pin edge faces "
                  f"a macro or the core edge within {SHORTEST_ROW + HALO} um")

    # Keep-outs: no cell in a halo, a channel blockage or on a row too short for a tap
    halo_boxes = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in boxes.values()]
    intruders = 0
    unplaced = 0
    for name, component in cells.items():
        master, status, x, y, _ = component
        if x is None:
            unplaced += 1
            continue
        area = std_areas.get(master, 0.0)
        box = (x + 0.001, y + 0.001, x + area / 0.27 - 0.001, y + 0.27 - 0.001)
        if any(overlaps(box, halo) for halo in halo_boxes) or any(overlaps(box, b) for b in design["blockages"]):
            intruders += 1
    checks.report("placed", unplaced == 0, f"{unplaced} cells unplaced")
    checks.report("keep_outs", intruders == 0, f"{intruders} cells inside a macro halo of {HALO} um or a blockage")
    channel_blocks = [b for b in design["blockages"] if b[2] - b[0] <= CHANNEL[1] + 1e-3]
    checks.report("channel_blockages", len(channel_blocks) >= 8, f"{len(channel_blocks)} narrow placement blockages")
    short_rows = [r for r in design["rows"] if r[2] - r[0] < SHORTEST_ROW]
    taps = [(c[2], c[3]) for c in cells.values() if c[0].startswith("TAPCELL") and c[2] is not None]
    tapless = [r for r in design["rows"]
               if not any(abs(ty - r[1]) < 1e-3 and r[0] - 1e-3 <= tx <= r[2] for tx, ty in taps)]
    checks.report("rows_taps", not short_rows and not tapless,
                  f"{len(design['rows'])} rows, {len(short_rows)} under {SHORTEST_ROW} um, {len(tapless)} without a tap")

    # Pins: sides, response data above its column, signal layers only
    die = design["die"]
    wrong_side = []
    wrong_layer = []
    column_span = {}
    for (column, _), name in data.items():
        box = boxes[name]
        low, high = column_span.get(column, (box[0], box[2]))
        column_span[column] = (min(low, box[0]), max(high, box[2]))
    misplaced_data = 0
    for name, (layer, x, y) in design["pins"].items():
        port = unescape(name)
        if layer not in SIGNAL_LAYERS:
            wrong_layer.append(port)
        if x is None:
            wrong_side.append(port)
            continue
        if port.startswith(("req_", "rsp_")):
            side_ok = abs(y - die[3]) < 1.0
        elif port.startswith(("miss_", "fill_")):
            side_ok = abs(y - die[1]) < 1.0
        elif port.startswith(EAST_PORTS):
            side_ok = abs(x - die[2]) < 1.0
        else:
            side_ok = False
        if not side_ok:
            wrong_side.append(port)
        match = re.match(r"rsp_data\[(\d+)\]", port)
        if match:
            low, high = column_span.get(int(match.group(1)) // 128, (0, 0))
            if not low <= x <= high:
                misplaced_data += 1
    checks.report("pin_sides", not wrong_side, f"{len(design['pins'])} signal pins, {len(wrong_side)} off their edge "
                  f"{wrong_side[:4]}")
    checks.report("pin_layers", not wrong_layer, f"{len(wrong_layer)} signal pins above M7")
    checks.report("response_columns", misplaced_data == 0, f"{misplaced_data} rsp_data bits outside their column pair")
    north = sorted(x for name, (layer, x, y) in design["pins"].items() if x is not None and abs(y - die[3]) < 1.0)
    closest = {}
    for name, (layer, x, y) in design["pins"].items():
        if x is not None and abs(y - die[3]) < 1.0:
            closest.setdefault(layer, []).append(x)
    pitches = {layer: min((b - a for a, b in zip(sorted(xs), sorted(xs)[1:])), default=0.0)
               for layer, xs in closest.items()}
    checks.report("north_pitch", all(pitch >= 0.096 for pitch in pitches.values()),
                  f"{len(north)} north pins on {die[2] - die[0]:.1f} um, least pitch by layer "
                  + ", ".join(f"{layer} {pitch:.3f} um" for layer, pitch in sorted(pitches.items())))

    # Routing layers: signals to M7, supply straps on M8 and M9
    top_layer = config.get("MAX_ROUTING_LAYER", "")
    checks.report("routing_layers", top_layer in SIGNAL_LAYERS and config.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
                  f"signals {config.get('MIN_ROUTING_LAYER')} to {top_layer}")
    checks.report("supply_layers", SUPPLY_LAYERS <= design["supply_layers"],
                  f"grid on {', '.join(sorted(design['supply_layers']))}")
    io_layers = set(config.get("IO_PLACER_H", "").split()) | set(config.get("IO_PLACER_V", "").split())
    checks.report("pin_placer_layers", io_layers <= SIGNAL_LAYERS, f"pin layers {sorted(io_layers)}")

    # Threshold share
    threshold = {"R": 0, "L": 0, "SL": 0}
    for component in cells.values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", component[0])
        if match and not re.match(r"(TAPCELL|FILLER|DECAP)", component[0]):
            threshold[match.group(1)] += 1
    total = sum(threshold.values())
    share = 100.0 * threshold["SL"] / total if total else 100.0
    checks.report("slvt_share", share <= SLVT_SHARE_MAX,
                  f"{threshold['SL']} of {total} cells SLVT ({share:.1f}%), RVT {threshold['R']}, LVT {threshold['L']}")

    # Scan: every functional flop swapped, enables on scan_en
    plain = [name for name, c in cells.items() if re.match(r"DFF[HL]QN", c[0])]
    allowed = [name for name in plain if unescape(name).startswith("u_test_clock.")]
    scan_flops = {name for name, c in cells.items() if re.match(r"SDF[HL]x", c[0])}
    checks.report("scan_swap", len(plain) == len(allowed) and len(scan_flops) > 0,
                  f"{len(scan_flops)} scan flops, {len(plain)} plain flops, {len(allowed)} of them in u_test_clock")
    enable_pins = {}
    data_in = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst in scan_flops and pin == "SE":
                enable_pins[inst] = net
            if inst in scan_flops and pin == "SI":
                data_in[inst] = net
    # Follow each enable net back through buffers and inverter pairs to the port
    driver_of = {}
    input_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst in cells and re.match(r"(BUFx|INVx|HB\dx|CKINV|CKBUF)", cells[inst][0]):
                if pin == "Y":
                    driver_of[net] = inst
                elif pin == "A":
                    input_net[inst] = net
    root_of = {}
    for net in set(enable_pins.values()):
        current = net
        inversions = 0
        while current is not None and inversions < 64:
            if ("PIN", "scan_en") in design["nets"].get(current, []):
                break
            inst = driver_of.get(current)
            if inst is None:
                current = None
                break
            inversions += "INV" in cells[inst][0]
            current = input_net.get(inst)
        root_of[net] = current is not None and inversions % 2 == 0
    reached = sum(1 for net in enable_pins.values() if root_of.get(net))
    checks.report("scan_enable", len(enable_pins) == len(scan_flops) and reached == len(scan_flops),
                  f"{reached} of {len(scan_flops)} SE pins follow scan_en through {len(root_of)} buffered nets")

    # Chains, once stitched
    tied = [inst for inst, net in data_in.items() if net == "scan_in_tie"]
    if len(tied) == len(scan_flops):
        checks.report("scan_chains", args.allow_unstitched,
                      f"not stitched yet: every SI pin is on scan_in_tie"
                      + (", chain checks skipped as asked" if args.allow_unstitched else ""))
    else:
        check_chains(checks, design, cells, scan_flops)

    print(f"floorplan: {checks.passed} passed, {checks.failed} failed", flush=True)
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
