#!/usr/bin/env python3
"""Floorplan check of a placed adjacency resolver."""

import argparse
import glob
import os
import re
import sys

HALO_UM = 2.0
ASPECT = 5.0
UTILIZATION_TARGET = 0.54
UTILIZATION_CEILING = 0.70
ROW_HEIGHT = 0.27
DATA_MACRO = "fakeram7_256x256"
TAG_MACRO = "fakeram7_256x32"
FILE_MACRO = "fakeregfile_128x64"
TURNED = {"W", "E", "FW", "FE"}
UPRIGHT = {"N", "S", "FN", "FS"}

failures = []
listed = []
pending_keys = set()


def fail(message, key=None):
    if key and key in pending_keys:
        listed.append(message)
        print(f"MISS {message} (listed in the pending file as {key})")
        return
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        text = open(path).read()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_config(path):
    settings = {}
    for line in open(path):
        # Read an included settings file of the same folder first
        included = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
        if included:
            settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL the DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    for item in sections(text, "COMPONENTS"):
        tokens = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if place:
            components.append({"name": tokens[1], "master": tokens[2],
                               "x": float(place.group(1)) / dbu, "y": float(place.group(2)) / dbu,
                               "orient": place.group(3)})
        else:
            components.append({"name": tokens[1], "master": tokens[2], "x": None})

    pins = []
    for item in sections(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins.append({"name": name, "layer": layer.group(1) if layer else None,
                     "x": float(place.group(1)) / dbu if place else None,
                     "y": float(place.group(2)) / dbu if place else None,
                     "use": use.group(1) if use else "SIGNAL"})

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))

    special_layers = {}
    for item in sections(text, "SPECIALNETS"):
        name = item.split()[1]
        layers = re.findall(r"(?:ROUTED|NEW) (\S+)", item)
        special_layers.setdefault(name, set()).update(layers)

    net_layers = set()
    if re.search(r"^NETS \d+ ;", text, re.M):
        for item in sections(text, "NETS"):
            net_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    return die, components, pins, rows, special_layers, net_layers


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--pending", help="pending file whose own keys list known misses")
    args = parser.parse_args()

    if args.pending:
        for line in open(args.pending):
            fields = line.split()
            if fields and ":" not in fields[0] and not fields[0].startswith("#"):
                pending_keys.add(fields[0])

    print(f"Checking {args.def_file} against {args.config}")
    sizes = read_lef_sizes(args.lef_dir)
    settings = read_config(args.config)
    die, components, pins, rows, special_layers, net_layers = read_def(args.def_file)
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # Outline
    configured = [float(v) for v in settings.get("DIE_AREA", "").split()]
    if len(configured) != 4 or any(abs(a - b) > 0.001 for a, b in zip(configured, die)):
        fail(f"die {die} differs from the DIE_AREA setting {configured}")
    ratio = die_width / die_height
    if abs(ratio - ASPECT) > 0.01 * ASPECT:
        fail(f"die is {die_width:.2f} x {die_height:.2f} um, aspect {ratio:.3f}, not {ASPECT}:1 east-west")
    else:
        passed(f"die {die_width:.2f} x {die_height:.2f} um, aspect {ratio:.3f}")

    # Placement and utilization
    core = [float(v) for v in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        fail("CORE_AREA is not set in the flow settings")
        core = die
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unplaced = [c["name"] for c in components if c["x"] is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are unplaced, such as {unplaced[0]}")
    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    if unknown:
        fail(f"no LEF size for {', '.join(unknown[:5])}")
    # Leave out the filler and decap cells of a finished layout, which fill
    # the free rows and are no part of the design's area.
    placed = [c for c in components if c["x"] is not None and c["master"] in sizes
              and not c["master"].startswith(("FILLER", "DECAP"))]
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed)
    utilization = used / core_area
    if utilization > UTILIZATION_CEILING:
        fail(f"utilization {utilization:.1%} is above {UTILIZATION_CEILING:.0%}")
    elif utilization < UTILIZATION_TARGET:
        fail(f"utilization {utilization:.1%} of the {core_area:.0f} um2 core is below the "
             f"{UTILIZATION_TARGET:.0%} target", key="floorplan_utilization")
    else:
        passed(f"utilization {utilization:.1%} of the {core_area:.0f} um2 core")

    # Macros
    macros = [c for c in placed if c["master"] in (DATA_MACRO, TAG_MACRO, FILE_MACRO)]
    boxes = {c["name"]: box(c, sizes) for c in macros}
    data = sorted((c for c in macros if c["master"] == DATA_MACRO), key=lambda c: c["x"])
    tags = [c for c in macros if c["master"] == TAG_MACRO]
    files = [c for c in macros if c["master"] == FILE_MACRO]
    if (len(data), len(tags), len(files)) != (4, 4, 4):
        fail(f"found {len(data)} data, {len(tags)} tag and {len(files)} register file macros, not 4, 4 and 4")

    # The macros' M4 pins can be reached only along M4, so they stand upright.
    for macro in macros:
        if macro["orient"] not in UPRIGHT:
            fail(f"macro {macro['name']} is {macro['orient']}, not upright")
    data_tops = {round(boxes[c["name"]][3], 3) for c in data}
    if data and (len(data_tops) != 1 or core[3] - max(data_tops) > 1.0):
        fail(f"data macros do not form one row along the north edge (tops {sorted(data_tops)})")
    elif data:
        passed("data macros upright, in one row along the north edge")

    # The core is the lowest whole number of rows that holds an upright data macro.
    if data:
        data_height = sizes[DATA_MACRO][1]
        core_height = core[3] - core[1]
        if not data_height <= core_height < data_height + ROW_HEIGHT + 0.001:
            fail(f"core height {core_height:.2f} um is not the lowest whole number of rows above "
                 f"the {data_height} um data macro")
        else:
            passed(f"core height {core_height:.2f} um holds the {data_height} um data macro")

    before = len(failures)
    for tag in tags:
        bank = re.search(r"u_bank(\d+)", tag["name"])
        owner = [c for c in data if bank and f"u_bank{bank.group(1)}" in c["name"]]
        tag_box = boxes[tag["name"]]
        if not owner:
            fail(f"tag macro {tag['name']} has no data macro")
            continue
        data_box = boxes[owner[0]["name"]]
        gap = max(data_box[0] - tag_box[2], tag_box[0] - data_box[2], 0.0)
        if gap > 30.0:
            fail(f"tag macro {tag['name']} stands {gap:.1f} um from its data macro")
    if tags and len(failures) == before:
        passed("tag macros within 30 um of their data macros")

    before = len(failures)
    for regfile in files:
        centre = (boxes[regfile["name"]][0] + boxes[regfile["name"]][2]) / 2 - die[0]
        if "u_rob" in regfile["name"] and centre < 0.8 * die_width:
            fail(f"ROB register file {regfile['name']} is not at the east end")
        if "u_pmt" in regfile["name"] and abs(centre - die_width / 2) > 0.1 * die_width:
            fail(f"context register file {regfile['name']} is not in the centre")
    if len(failures) == before:
        passed("register files placed by role")

    for name, rect in boxes.items():
        if not (core[0] <= rect[0] and rect[2] <= core[2] and core[1] <= rect[1] and rect[3] <= core[3]):
            fail(f"macro {name} leaves the core")
        for other, other_rect in boxes.items():
            if other < name and overlaps(rect, other_rect):
                fail(f"macros {name} and {other} overlap")

    # Keep-outs round the macros
    row_height = 0.27
    halos = [grow(rect, HALO_UM - 0.001) for rect in boxes.values()]
    crowded_rows = [row for row in rows
                    if any(overlaps((row[0], row[1], row[2], row[1] + row_height), halo) for halo in halos)]
    if crowded_rows:
        fail(f"{len(crowded_rows)} rows reach into a macro halo of {HALO_UM} um")
    cells = [c for c in placed if c["name"] not in boxes]
    crowded_cells = [c["name"] for c in cells
                     if any(overlaps(box(c, sizes), halo) for halo in halos)]
    if crowded_cells:
        fail(f"{len(crowded_cells)} cells stand in a macro halo, such as {crowded_cells[0]}")
    if not crowded_rows and not crowded_cells:
        passed(f"no row or cell within {HALO_UM} um of a macro")

    # Pin sides
    edge = 0.5
    centre = die[0] + die_width / 2
    south_centre = (centre - 0.3 * die_width, centre + 0.3 * die_width)
    ahb_gap = (boxes[data[1]["name"]][2], boxes[data[2]["name"]][0]) if len(data) == 4 else (0, 0)
    rules = [
        ("fib_", "fib_", "west", lambda p: p["x"] - die[0] < edge),
        ("rw_", "rw_", "east", lambda p: die[2] - p["x"] < edge),
        ("axi_", "axi_", "south centre",
         lambda p: p["y"] - die[1] < edge and south_centre[0] <= p["x"] <= south_centre[1]),
        ("ahb_", "ahb_", "north, between data macros 1 and 2",
         lambda p: die[3] - p["y"] < edge and ahb_gap[0] <= p["x"] <= ahb_gap[1]),
        (("core_", "mem_", "hclk", "hrst_n", "scan_", "test_"), "clock, reset and test", "south centre",
         lambda p: p["y"] - die[1] < edge and south_centre[0] <= p["x"] <= south_centre[1]),
    ]
    signal_pins = [p for p in pins if p["use"] not in ("POWER", "GROUND")]
    for prefix, label, side, rule in rules:
        members = [p for p in signal_pins if p["name"].startswith(prefix)]
        wrong = [p["name"] for p in members if p["x"] is None or not rule(p)]
        if not members:
            fail(f"no {label} pins")
        elif wrong:
            fail(f"{len(wrong)} of {len(members)} {label} pins are not {side}, such as {wrong[0]}")
        else:
            passed(f"{len(members)} {label} pins {side}")

    # Routing and supply layers
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
        fail(f"signal layers are {settings.get('MIN_ROUTING_LAYER')} to "
             f"{settings.get('MAX_ROUTING_LAYER')}, not M2 to M7")
    else:
        passed("signal layers M2 to M7")
    high_signals = [p["name"] for p in signal_pins if p["layer"] in ("M8", "M9")]
    if high_signals or net_layers & {"M8", "M9"}:
        fail("signals use M8 or M9")
    for net in ("VDD", "VSS"):
        if not {"M8", "M9"} <= special_layers.get(net, set()):
            fail(f"{net} has no straps on both M8 and M9")
    if not high_signals and all({"M8", "M9"} <= special_layers.get(n, set()) for n in ("VDD", "VSS")):
        passed("M8 and M9 carry power alone")

    if failures:
        print(f"Floorplan check failed: {len(failures)} misses")
        return 1
    if listed:
        print(f"Floorplan check passed, with {len(listed)} listed misses")
        return 0
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
