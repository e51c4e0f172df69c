#!/usr/bin/env python3
"""Synchronizer stage flops of the elaborated RTL."""

import argparse
import glob
import json
import os
import subprocess
import sys
import tempfile

# Wrapper modules and the registers of their two stages
WRAPPERS = {"sync_2ff": ("stage1_q", "stage2_q")}

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
DEFAULT_LIBS = [
    os.path.join(NLDM, "asap7sc7p5t_*_RVT_SS_nldm_*.lib*"),
    os.path.join(NLDM, "asap7sc7p5t_*_LVT_SS_nldm_*.lib*"),
    os.path.join(NLDM, "fakeram7_256x256.lib"),
    os.path.join(NLDM, "fakeram7_256x32.lib"),
    os.path.join(NLDM, "fakeregfile_128x64.lib"),
]


def fail(message):
    print(f"sync_stages: {message}", file=sys.stderr)
    sys.exit(1)


def expand(patterns, what):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no {what} matches {pattern}")
        paths.extend(found)
    return sorted(set(paths))


def elaborate(rtl, top, libs, yosys, work):
    """Elaborate the sources with their hierarchy kept; returns the JSON design."""
    design = os.path.join(work, "hierarchy.json")
    log = os.path.join(work, "yosys.log")
    commands = []

    # Read the cells and macros as black boxes, since the wrappers
    # instantiate some of them by name
    commands.append("read_liberty -lib " + " ".join(libs))
    commands.append("read_slang --keep-hierarchy --unroll-limit 1000000 --top " + top + " " + " ".join(rtl))
    commands.append("hierarchy -top " + top)
    commands.append("write_json -noscopeinfo " + design)
    script = os.path.join(work, "hierarchy.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    try:
        result = subprocess.run([yosys, "-q", "-l", log, "-s", script],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"cannot run {yosys}: {error}")
    if result.returncode != 0 or not os.path.exists(design):
        tail = "\n".join(result.stdout.strip().splitlines()[-15:])
        fail(f"elaboration failed (log {log}):\n{tail}")
    with open(design) as handle:
        return json.load(handle)


def base_name(module):
    """Module name without the instance suffix that the elaboration adds."""
    return module.split("$", 1)[0] if not module.startswith("$") else module


def port_width(module, port):
    entry = module.get("ports", {}).get(port)
    return len(entry["bits"]) if entry else None


def wrapper_instances(design, top):
    """Every wrapper instance below the top, as (path, wrapper, width)."""
    modules = design["modules"]
    if top not in modules:
        fail(f"top module {top} not in the elaborated design")
    found = []
    stack = [("", top)]
    while stack:
        prefix, module_name = stack.pop()
        for cell_name, cell in modules[module_name].get("cells", {}).items():
            child = cell["type"]
            if child not in modules or modules[child].get("attributes", {}).get("blackbox"):
                continue
            path = prefix + cell_name
            wrapper = base_name(child)
            if wrapper in WRAPPERS:
                width = port_width(modules[child], "d")
                if width is None or width != port_width(modules[child], "q"):
                    fail(f"{path}: wrapper {wrapper} has no d and q of one width")
                found.append((path, wrapper, width))
                continue
            stack.append((path + ".", child))
    return sorted(found)


def stage_rows(instances):
    rows = []
    for path, wrapper, width in instances:
        for stage, register in enumerate(WRAPPERS[wrapper], start=1):
            for bit in range(width):
                index = f"[{bit}]" if width > 1 else ""
                rows.append((f"{path}.{register}{index}", wrapper, width, stage))
    return rows


def find_stages(rtl, top, libs=None, yosys="yosys", work=None):
    """Elaborate and return the wrapper instances and their stage rows."""
    libs = expand(libs or DEFAULT_LIBS, "Liberty file")
    rtl = expand(rtl, "RTL source")
    if work is None:
        work = tempfile.mkdtemp(prefix="sync_stages.")
    os.makedirs(work, exist_ok=True)
    print(f"sync_stages: elaborating {len(rtl)} sources with top {top}")
    design = elaborate(rtl, top, libs, yosys, work)
    instances = wrapper_instances(design, top)
    if not instances:
        fail(f"no synchronizer wrapper ({', '.join(WRAPPERS)}) below {top}")
    rows = stage_rows(instances)
    print(f"sync_stages: {len(instances)} wrapper instances, {len(rows)} stage flops")
    return instances, rows


def write_rows(rows, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("flop\twrapper\twidth\tstage\n")
        for flop, wrapper, width, stage in rows:
            handle.write(f"{flop}\t{wrapper}\t{width}\t{stage}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources or globs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="TSV of the stage flops")
    parser.add_argument("--lib", nargs="+", help="Liberty files or globs of the cells that the RTL instantiates")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--work", help="folder for the elaborated design and the log")
    args = parser.parse_args()

    work = args.work or os.path.join(os.path.dirname(os.path.abspath(args.out)), "sync_stages")
    instances, rows = find_stages(args.rtl, args.top, args.lib, args.yosys, work)
    for path, wrapper, width in instances:
        print(f"sync_stages:   {path} ({wrapper}, width {width})")
    write_rows(rows, args.out)
    print(f"sync_stages: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
