#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import concurrent.futures
import filecmp
import math
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORT_TIMING = os.path.join(ROOT, "flow", "handoff", "port_timing.tcl")
DESIGN = "adj_resolver"
MODES = ("func", "shift", "capture")
CORNERS = ("ss", "ff", "tt")
SIGNAL_LAYERS = ["M%d" % index for index in range(1, 8)]
SUPPLY_LAYERS = ("M8", "M9")
SUPPLIES = ("VDD", "VSS")
SESSION_TIMEOUT = 900

# The model is compared with the flat block twice. With an ideal source at
# every input they differ by the port wire's own delay, which the model's
# setup tables leave out (about 4 ps on the longest FIB port nets, 23 fF),
# and by the interpolation of its tables (under 1 ps). 5 ps covers both and
# is under 2% of the 355 ps port budget. With the budgets' own driver they
# also differ because the model holds the port wire as a lumped pin
# capacitance, so the driver sees the whole wire at once and is slower than
# into the real wire. That gap is reported, not held to the tolerance,
# because the chip's own driver and wire decide it.
MODEL_TOLERANCE_PS = 5.0
IDEAL_SLEW_PS = 40.0

# The resolved inputs reproduce the budgets of the committed constraints,
# which count from a reference register. The resolved outputs
# lose the common-path credit between the launching register and the
# reference register, so they may only read worse.
RESOLVED_TOLERANCE_PS = 0.5

# Ports that have no arc in a mode's model besides the constant and unread
# ports of the sign-off configuration: those that case analysis holds, the
# clock that reaches no register, and in func the scan outputs, which
# test_mode holds low.
UNTIMED = {
    "func": ["test_mode", "scan_en", "scan_clk"] + ["scan_out[%d]" % index for index in range(24)],
    "shift": ["test_mode", "scan_en", "core_rst_n", "mem_rst_n", "hrst_n", "hclk"],
    "capture": ["test_mode", "scan_en", "core_rst_n", "mem_rst_n", "hrst_n", "hclk"],
}

# Warnings that a plain session gives on every run
EXPECTED_WARNINGS = ("LPN-0068", "STA-9716")

failures = []


def say(message):
    print(f"check_handoff: {message}", flush=True)


def fail(section, message):
    failures.append(f"{section}: {message}")
    print(f"FAIL {section}: {message}", flush=True)


def view_paths(views):
    paths = ["gds/%s.gds" % DESIGN, "lef/%s.lef" % DESIGN, "verilog/%s.v" % DESIGN, "verilog/%s_phys.v" % DESIGN,
             "scan/%s_chains.tsv" % DESIGN]
    paths += ["spef/%s_%s.spef" % (DESIGN, corner) for corner in CORNERS]
    for mode in MODES:
        for corner in CORNERS:
            paths += ["sdc/%s_%s_%s.sdc" % (DESIGN, mode, corner), "lib/%s_%s_%s.lib" % (DESIGN, mode, corner),
                      "work/%s_%s.reference.tsv" % (mode, corner)]
    return paths


def check_views(views):
    missing = 0
    for path in view_paths(views):
        full = os.path.join(views, path)
        if not os.path.isfile(full):
            fail("views", f"missing {path}")
            missing += 1
        elif os.path.getsize(full) == 0:
            fail("views", f"empty {path}")
            missing += 1
    say(f"views: {len(view_paths(views)) - missing} of {len(view_paths(views))} present")


# Abstract against the layout

def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    edges = []
    if abs(x1) < 1e-6:
        edges.append("west")
    if abs(x2 - width) < 1e-6:
        edges.append("east")
    if abs(y1) < 1e-6:
        edges.append("south")
    if abs(y2 - height) < 1e-6:
        edges.append("north")
    return "/".join(edges) or "inside"


def read_def_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                          text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"DIRECTION (\w+)", entry).group(1)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise ValueError(f"DEF pin {name} is not placed")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            raise ValueError(f"DEF pin {name} has orientation {orient}, which this check does not turn")
        shapes = pins.setdefault(name, {"direction": direction, "shapes": []})["shapes"]
        for layer, ax, ay, bx, by in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, tuple(round(value / units, 4) for value in
                                        (x + int(ax), y + int(ay), x + int(bx), y + int(by)))))
    return die, pins


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None, "shapes": shapes}
    obstructions = {}
    match = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    if match:
        layer = None
        for line in match.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


def check_abstract(views, def_path):
    lef_path = os.path.join(views, "lef", f"{DESIGN}.lef")
    if not os.path.isfile(lef_path):
        fail("lef", "no abstract to compare")
        return
    try:
        die, def_pins = read_def_pins(def_path)
        size, lef_pins, obstructions = read_lef(lef_path)
    except (OSError, AttributeError, ValueError) as error:
        fail("lef", f"can't read the abstract or the DEF: {error}")
        return
    width, height = die[2] - die[0], die[3] - die[1]
    if size is None or abs(size[0] - width) > 1e-6 or abs(size[1] - height) > 1e-6:
        fail("lef", f"size {size} differs from the die {width} x {height}")

    # Signal pins: name, direction, layer, edge and place
    signals = sorted(name for name in def_pins if name not in SUPPLIES)
    compared = 0
    for name in sorted(set(signals) - set(lef_pins)):
        fail("lef", f"pin {name} of the DEF is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fail("lef", f"pin {name} is not in the DEF")
    edges = {}
    for name in signals:
        if name not in lef_pins:
            continue
        compared += 1
        want, have = def_pins[name], lef_pins[name]
        if want["direction"] != have["direction"]:
            fail("lef", f"pin {name} is {have['direction']}, {want['direction']} in the DEF")
        if len(want["shapes"]) != 1 or len(have["shapes"]) != 1:
            fail("lef", f"pin {name} has {len(have['shapes'])} shapes, {len(want['shapes'])} in the DEF")
            continue
        (want_layer, want_rect), (have_layer, have_rect) = want["shapes"][0], have["shapes"][0]
        want_edge, have_edge = edge_of(want_rect, width, height), edge_of(have_rect, width, height)
        edges[want_edge] = edges.get(want_edge, 0) + 1
        if want_layer != have_layer or want_edge != have_edge:
            fail("lef", f"pin {name} on {have_layer} at the {have_edge} edge, on {want_layer} at the {want_edge} "
                        "edge in the DEF")
        elif any(abs(a - b) > 0.0015 for a, b in zip(want_rect, have_rect)):
            fail("lef", f"pin {name} at {have_rect}, at {want_rect} in the DEF")
        if want_edge == "inside":
            fail("lef", f"pin {name} is not on an edge")
    say(f"lef: {compared} signal pins against the DEF, by edge " +
        ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))

    # Supply pins: the DEF's shapes, and straps on every supply layer
    for supply in SUPPLIES:
        if supply not in lef_pins:
            fail("lef", f"supply pin {supply} is missing")
            continue
        have = set(lef_pins[supply]["shapes"])
        for shape in def_pins.get(supply, {"shapes": []})["shapes"]:
            if shape not in have:
                fail("lef", f"supply pin {supply} lacks the DEF's {shape[0]} shape at {shape[1]}")
        layers = sorted({layer for layer, rect in have})
        if layers != sorted(SUPPLY_LAYERS):
            fail("lef", f"supply pin {supply} is on {', '.join(layers)}, not on {', '.join(SUPPLY_LAYERS)}")
        else:
            say(f"lef: {supply} has {len(have)} straps on {', '.join(layers)}")

    # Obstructions: every signal layer over the whole outline, nothing else
    if sorted(obstructions) != sorted(SIGNAL_LAYERS):
        fail("lef", f"obstructions on {', '.join(sorted(obstructions))}, not on {', '.join(SIGNAL_LAYERS)}")
    for layer, rects in obstructions.items():
        if (0.0, 0.0, width, height) not in [tuple(round(value, 4) for value in rect) for rect in rects]:
            fail("lef", f"the {layer} obstruction does not cover the outline")
    say(f"lef: obstructions on {', '.join(sorted(obstructions))}")


# Timing sessions

def run_session(openroad, log, environment):
    env = dict(os.environ)
    env.update(environment)
    try:
        with open(log, "w") as handle:
            status = subprocess.run([openroad, "-threads", "1", "-exit", "-no_init", PORT_TIMING], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return f"timed out after {SESSION_TIMEOUT} s"
    text = open(log).read()
    problems = [line for line in text.splitlines()
                if re.match(r"\s*(Error|\[ERROR)", line)
                or ("[WARNING" in line and not any(code in line for code in EXPECTED_WARNINGS))]
    if status != 0 or problems or not os.path.isfile(environment["SLACK_FILE"]):
        return f"session ended {status}: " + ("; ".join(problems[:3]) or "no slack file") + f" (see {log})"
    return None


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "port\tsetup\thold":
        raise ValueError(f"{path} has no header")
    for line in lines[1:]:
        name, setup, hold = line.split("\t")
        slacks[name] = (float(setup), float(hold))
    return slacks


def sdc_is_plain(path):
    text = open(path).read()
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        if re.search(r"^\s*source\b|/opt/signoff|at_mean_arrival|mean_clock_arrival|-reference_pin|\$", line):
            problems.append(f"line {number}: {line.strip()[:60]}")
    return problems


def ideal_sources(sdc_path, out_path):
    """The same constraints with an ideal source of a fixed slew at each driven input."""
    lines = []
    for line in open(sdc_path).read().splitlines():
        match = re.match(r"set_driving_cell\s.*?(\[get_ports .*\])$", line)
        lines.append(f"set_input_transition {IDEAL_SLEW_PS:g} {match.group(1)}" if match else line)
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def model_constraints(sdc_path, out_path):
    """Constraints of the block's ports for a top that holds only the model."""
    port_clocks = []
    kept = []
    for line in open(sdc_path).read().splitlines():
        if line.startswith("create_clock"):
            port_clocks.append(re.search(r"-name (\S+)", line).group(1))
            kept.append(line)
        elif line.startswith("set_clock_uncertainty"):
            match = re.match(r"(.*)\[get_clocks \{?([^}\]]*)\}?\]$", line)
            names = [name for name in match.group(2).split() if name in port_clocks]
            if names:
                kept.append(f"{match.group(1)}[get_clocks {{{' '.join(names)}}}]")
        elif re.match(r"(set_propagated_clock|set_driving_cell|set_input_transition|set_load|set_input_delay|"
                      r"set_output_delay)\b", line):
            kept.append(line)
        elif line.startswith("set_case_analysis") and "[get_ports" in line:
            kept.append(line)
        elif re.match(r"set_timing_derate -(early|late) [\d.]+$", line):
            kept.append(line)
        elif re.match(r"set_(max_delay|false_path)\b", line) and "get_ports" in line and \
                not re.search(r"get_(clocks|pins)", line):
            kept.append(line)
    with open(out_path, "w") as handle:
        handle.write("\n".join(kept) + "\n")


def wrapper_netlist(netlist, out_path):
    """A top with one instance of the block, every port brought out."""
    text = open(netlist).read()
    header = re.search(r"module %s \((.*?)\);(.*?)(?:\n\s*\n|\n\s*wire)" % DESIGN, text, re.S)
    if not header:
        raise ValueError(f"no module {DESIGN} in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", header.group(2), re.M)
    if len(declarations) != len(ports):
        raise ValueError(f"{len(ports)} ports and {len(declarations)} declarations in {netlist}")
    lines = [f"module {DESIGN}_top ({', '.join(ports)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {name for direction, width, name in declarations if direction == "output"}


def untimed_pins(path):
    """Pins of a Liberty cell without a timing group."""
    text = open(path).read()
    pins = set()
    for part in re.split(r'\n\s*pin\("', text)[1:]:
        name = part.split('"')[0]
        body = re.split(r"\n    \}", part)[0]
        if "timing()" not in body:
            pins.add(name)
    return pins


def check_untimed(views, allowed):
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(views, "lib", f"{DESIGN}_{mode}_{corner}.lib")
            if not os.path.isfile(path):
                continue
            text = open(path).read()
            if text.count("{") != text.count("}") or not text.rstrip().endswith("}"):
                fail(f"model {mode} {corner}", "the Liberty is cut short, its groups do not close")
                continue
            expected = set(allowed) | set(UNTIMED[mode])
            found = untimed_pins(path)
            bases = {re.sub(r"\[\d+\]$", "", name) for name in found}
            extra = sorted(name for name in found if name not in expected and
                           re.sub(r"\[\d+\]$", "", name) not in expected)
            timed = sorted(name for name in expected if name not in found and name not in bases)
            for name in extra:
                fail(f"model {mode} {corner}", f"{name} has no timing arc")
            for name in timed:
                fail(f"model {mode} {corner}", f"{name} is missing or has a timing arc, though nothing should reach it")
            if not extra and not timed:
                say(f"model {mode} {corner}: {len(found)} ports without arcs, all constant, unread or held")


def compare(label, flat, model, ports, tolerance):
    """Worst slack gap between the flat block and the model, and where it is."""
    worst, where = 0.0, "-"
    for port in ports:
        if port not in flat or port not in model:
            fail(label, f"{port} is missing from the {'flat' if port not in flat else 'model'} timing")
            continue
        for index, kind in enumerate(("setup", "hold")):
            a, b = flat[port][index], model[port][index]
            if math.isinf(a) or math.isinf(b):
                if not (math.isinf(a) and math.isinf(b)):
                    fail(label, f"{port} {kind}: flat {a}, model {b}")
                continue
            if abs(a - b) > worst:
                worst, where = abs(a - b), f"{port} {kind} {b - a:+.1f}"
            if tolerance is not None and abs(a - b) > tolerance:
                fail(label, f"{port} {kind}: flat {a:.1f} ps, model {b:.1f} ps, {abs(a - b):.1f} ps apart")
    return worst, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True, help="the signed-off GDS")
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", f"{DESIGN}.toml"),
                        help="sign-off configuration, for the constant and unread ports")
    parser.add_argument("--libraries", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"))
    args = parser.parse_args()
    libraries = {corner: files.split() for corner, files in args.libraries}
    os.makedirs(args.work, exist_ok=True)

    say(f"views in {args.views}, layout {args.def_path}")
    check_views(args.views)
    gds = os.path.join(args.views, "gds", f"{DESIGN}.gds")
    if os.path.isfile(gds):
        if not os.path.isfile(args.gds) or not filecmp.cmp(gds, args.gds, shallow=False):
            fail("gds", f"{gds} differs from the signed-off {args.gds}")
        else:
            say(f"gds: same as {args.gds}")
    check_abstract(args.views, args.def_path)
    try:
        with open(args.config, "rb") as handle:
            allowed = [name for entry in tomllib.load(handle).get("allow", [])
                       if entry.get("what") in ("constant_output", "unread_input") for name in entry["names"]]
        check_untimed(args.views, allowed)
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail("model", f"can't read the constant and unread ports from {args.config}: {error}")
    for corner in CORNERS:
        if not libraries.get(corner):
            fail("setup", f"no libraries given for {corner}")
    if failures and any(item.startswith("setup") for item in failures):
        print(f"Hand-off check failed: {len(failures)} problems")
        return 1

    # Load each constraint file on the flat block and each model in a top of its own
    netlist = os.path.join(args.views, "verilog", f"{DESIGN}.v")
    wrapper = os.path.join(args.work, f"{DESIGN}_top.v")
    outputs = set()
    try:
        outputs = wrapper_netlist(netlist, wrapper)
    except (OSError, ValueError) as error:
        fail("model", f"can't write the top for the models: {error}")
        wrapper = None
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{mode}_{corner}"
                sdc = os.path.join(args.views, "sdc", f"{DESIGN}_{name}.sdc")
                spef = os.path.join(args.views, "spef", f"{DESIGN}_{corner}.spef")
                model = os.path.join(args.views, "lib", f"{DESIGN}_{name}.lib")
                if not os.path.isfile(sdc):
                    continue
                for problem in sdc_is_plain(sdc):
                    fail(f"sdc {mode} {corner}", f"not plain SDC, {problem}")
                ideal = os.path.join(args.work, f"ideal_{name}.sdc")
                ideal_sources(sdc, ideal)
                for source, constraints in (("driven", sdc), ("ideal", ideal)):
                    if os.path.isfile(spef):
                        jobs[("sdc", mode, corner, source)] = pool.submit(
                            run_session, args.openroad, os.path.join(args.work, f"flat_{source}_{name}.log"),
                            {"LIB_FILES": " ".join(libraries[corner]), "NETLIST_FILES": netlist, "TOP": DESIGN,
                             "SDC_FILE": constraints, "SPEF_FILE": spef,
                             "SLACK_FILE": os.path.join(args.work, f"flat_{source}_{name}.tsv")})
                    if os.path.isfile(model) and wrapper:
                        top_sdc = os.path.join(args.work, f"top_{source}_{name}.sdc")
                        model_constraints(constraints, top_sdc)
                        jobs[("model", mode, corner, source)] = pool.submit(
                            run_session, args.openroad, os.path.join(args.work, f"model_{source}_{name}.log"),
                            {"LIB_FILES": " ".join(libraries[corner] + [model]), "NETLIST_FILES": wrapper,
                             "TOP": f"{DESIGN}_top", "SDC_FILE": top_sdc,
                             "SLACK_FILE": os.path.join(args.work, f"model_{source}_{name}.tsv")})
        for (kind, mode, corner, source), job in sorted(jobs.items()):
            problem = job.result()
            if problem:
                fail(f"{kind} {mode} {corner}", problem)
            elif source == "driven":
                say(f"{kind} {mode} {corner}: loaded in a plain session")

    # Compare the model with the flat block at the FIB and rewrite ports,
    # and the resolved budgets with the committed form
    say("worst gaps at the FIB and rewrite ports, and of the resolved budgets against the committed form (ps):")
    say(f"{'mode':8} {'corner':6} {'ports':>5} {'model, ideal':>12} {'model, driven':>13} {'inputs':>7} "
        f"{'outputs':>7}")
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            label = f"compare {mode} {corner}"
            try:
                slacks = {(kind, source): read_slacks(os.path.join(args.work, f"{kind}_{source}_{name}.tsv"))
                          for kind in ("flat", "model") for source in ("driven", "ideal")}
                committed = read_slacks(os.path.join(args.views, "work", f"{name}.reference.tsv"))
            except (OSError, ValueError) as error:
                fail(label, f"no slacks to compare: {error}")
                continue
            flat = slacks[("flat", "driven")]
            ports = sorted(port for port in flat if re.match(r"(fib|rw)_", port))
            if not ports:
                fail(label, "no FIB or rewrite ports")
                continue
            ideal_gap, ideal_port = compare(label, slacks[("flat", "ideal")], slacks[("model", "ideal")], ports,
                                            MODEL_TOLERANCE_PS)
            driven_gap, driven_port = compare(label, flat, slacks[("model", "driven")], ports, None)

            # The resolved budgets against the committed form: inputs equal, outputs never better
            input_gap = output_gap = 0.0
            for port, (setup, hold) in flat.items():
                if port not in committed:
                    fail(f"resolved {mode} {corner}", f"{port} has no slack in the committed form")
                    continue
                for index, kind in enumerate(("setup", "hold")):
                    resolved, reference = (setup, hold)[index], committed[port][index]
                    if math.isinf(resolved) or math.isinf(reference):
                        if math.isinf(resolved) != math.isinf(reference):
                            fail(f"resolved {mode} {corner}", f"{port} {kind}: {resolved} against {reference}")
                        continue
                    if re.sub(r"\[\d+\]$", "", port) in outputs:
                        output_gap = max(output_gap, reference - resolved)
                        if resolved > reference + RESOLVED_TOLERANCE_PS:
                            fail(f"resolved {mode} {corner}", f"{port} {kind}: {resolved:.1f} ps, "
                                                              f"{reference:.1f} ps in the committed form")
                    else:
                        input_gap = max(input_gap, abs(resolved - reference))
                        if abs(resolved - reference) > RESOLVED_TOLERANCE_PS:
                            fail(f"resolved {mode} {corner}", f"{port} {kind}: {resolved:.1f} ps, "
                                                              f"{reference:.1f} ps in the committed form")
            say(f"{mode:8} {corner:6} {len(ports):5d} {ideal_gap:12.2f} {driven_gap:13.2f} {input_gap:7.2f} "
                f"{output_gap:7.1f}   worst driven: {driven_port}")

    if failures:
        print(f"Hand-off check failed: {len(failures)} problems")
        return 1
    print(f"Hand-off check passed: models within {MODEL_TOLERANCE_PS:g} ps of the flat block at the FIB and rewrite "
          f"ports, resolved inputs within {RESOLVED_TOLERANCE_PS:g} ps of the committed form")
    return 0


if __name__ == "__main__":
    sys.exit(main())
