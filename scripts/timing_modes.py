#!/usr/bin/env python3
"""Time every mode at every corner, repair the test modes, and check that no
mode gets worse after each repair."""

import argparse
import concurrent.futures
import os
import shlex
import shutil
import subprocess
import sys

MODES = ["func", "shift", "capture"]
CONSTRAINTS = "constraints"
CORNERS = ["slow", "typ", "fast"]

# Repairs in order: hold in shift, where the trees of all domains meet on
# scan_clk, and in capture, then setup in capture. After the tree,
# functional mode is repaired by the tree stage itself, and on the routed
# layout it comes first.
TEST_REPAIRS = [
    ("shift", "fast", "hold"),
    ("shift", "typ", "hold"),
    ("capture", "fast", "hold"),
    ("capture", "typ", "hold"),
    ("capture", "slow", "setup"),
]
FUNC_REPAIRS = [
    ("func", "fast", "hold"),
    ("func", "typ", "hold"),
    ("func", "slow", "setup"),
]

# A slack this much lower counts as worse, so that rounding in the report
# is not taken for a change.
TOLERANCE = 0.5


def session(orfs, db, mode, corner, action, out, log_stem, routed, hold_margin=None):
    command = shlex.split(orfs) + ([f"MODE_HOLD_MARGIN={hold_margin}"] if hold_margin is not None else []) + [
        "MODE_ROUTED=" + ("1" if routed else "0"),
        "DB_FILE=" + db,
        "CORNERS=" + corner,
        "MODE=" + mode,
        "MODE_SDC=" + os.path.abspath(os.path.join(CONSTRAINTS, mode + ".sdc")),
        "MODE_ACTION=" + action,
        "MODE_OUT=" + out,
        "RUN_LOG_NAME_STEM=" + log_stem,
        "run",
        "RUN_SCRIPT=" + os.path.abspath("flow/modes.tcl"),
    ]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:])
        raise SystemExit(f"timing_modes: {action} of {mode} at {corner} failed")
    return result.stdout


def report_all(orfs, db, work, tag, jobs, routed):
    table = os.path.join(work, f"{tag}.tsv")
    if os.path.exists(table):
        os.remove(table)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(session, orfs, db, mode, corner, "report", table, f"modes_{tag}_{mode}_{corner}", routed)
                   for mode in MODES for corner in CORNERS]
        for future in futures:
            future.result()
    figures = {}
    with open(table) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 8:
                raise SystemExit(f"timing_modes: unreadable line in {table}: {line!r}")
            mode, corner = fields[:2]
            values = [float(value) for value in fields[2:]]
            figures[(mode, corner)] = {
                "setup": (values[0], values[1], int(values[2])),
                "hold": (values[3], values[4], int(values[5])),
            }
    missing = [(mode, corner) for mode in MODES for corner in CORNERS if (mode, corner) not in figures]
    if missing:
        raise SystemExit(f"timing_modes: no figures for {missing}")
    return figures


def print_table(title, figures):
    print(f"timing_modes: {title}")
    print(f"  {'mode':8} {'corner':6} {'setup WNS':>10} {'TNS':>10} {'fails':>6} {'hold WNS':>10} {'TNS':>10} {'fails':>6}")
    for mode in MODES:
        for corner in CORNERS:
            setup = figures[(mode, corner)]["setup"]
            hold = figures[(mode, corner)]["hold"]
            print(f"  {mode:8} {corner:6} {setup[0]:10.1f} {setup[1]:10.1f} {setup[2]:6d} "
                  f"{hold[0]:10.1f} {hold[1]:10.1f} {hold[2]:6d}")


def worse(before, after):
    found = []
    for key in before:
        for kind in ("setup", "hold"):
            old = before[key][kind][0]
            new = after[key][kind][0]
            if new < min(old, 0.0) - TOLERANCE:
                found.append(f"{key[0]} {key[1]} {kind}: {old:.1f} to {new:.1f} ps")
    return found


def main():
    global CONSTRAINTS
    parser = argparse.ArgumentParser()
    parser.add_argument("db_in")
    parser.add_argument("db_out")
    parser.add_argument("--work", required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--constraints", default=CONSTRAINTS, help="folder of the modes' constraints")
    parser.add_argument("--routed", action="store_true",
                        help="the layout is routed: extract it, repair every mode as an ECO, and repair only misses")
    parser.add_argument("--routed-hold-margin", type=float,
                        help="hold margin of the routed repair, in place of --hold-margin")
    parser.add_argument("--repair-design", action="store_true",
                        help="repair slew and capacitance first, at the slow corner on extracted wires")
    args = parser.parse_args()

    orfs = os.environ.get("ORFS_CMD")
    if not orfs:
        raise SystemExit("timing_modes: ORFS_CMD is not set")
    CONSTRAINTS = args.constraints
    os.makedirs(args.work, exist_ok=True)

    # Time the layout as it comes
    current = os.path.join(args.work, "modes_0.odb")
    shutil.copyfile(args.db_in, current)
    figures = report_all(orfs, current, args.work, "modes_0", args.jobs, args.routed)
    print_table("before repair", figures)

    # Repair slew and capacitance of new cells and nets first
    step = 0
    if args.repair_design:
        step += 1
        repaired = os.path.join(args.work, f"modes_{step}.odb")
        print("timing_modes: repairing slew and capacitance in func at slow")
        log = session(orfs, current, "func", "slow", "repair_design", repaired, f"modes_{step}_repair_design",
                      args.routed)
        for line in log.splitlines():
            if "RSZ-00" in line or "DRT-0199" in line or line.startswith("modes:") or line.startswith("max "):
                print("  " + line)
        after = report_all(orfs, repaired, args.work, f"modes_{step}", args.jobs, args.routed)
        print_table(f"after repair {step} (slew and capacitance)", after)
        regressions = worse(figures, after)
        if regressions:
            for regression in regressions:
                print(f"timing_modes: worse after repair {step}: {regression}")
            raise SystemExit("timing_modes: FAIL, a repair made another mode worse")
        current = repaired
        figures = after

    # Repair each test mode where it misses, then time all modes again
    repairs = FUNC_REPAIRS + TEST_REPAIRS if args.routed else TEST_REPAIRS
    for mode, corner, kind in repairs:
        slack = figures[(mode, corner)][kind][0]
        target = 0.0
        if kind == "hold":
            target = args.hold_margin if not args.routed else (args.routed_hold_margin or 0.0)
        if slack >= target:
            print(f"timing_modes: {mode} {kind} at {corner} is {slack:.1f} ps, no repair")
            continue
        step += 1
        repaired = os.path.join(args.work, f"modes_{step}.odb")
        print(f"timing_modes: {mode} {kind} at {corner} is {slack:.1f} ps, repairing")
        log = session(orfs, current, mode, corner, f"repair_{kind}", repaired, f"modes_{step}_repair_{mode}_{corner}",
                      args.routed, args.routed_hold_margin if args.routed else args.hold_margin)
        for line in log.splitlines():
            if "RSZ-00" in line or "DRT-0199" in line or line.startswith("modes:"):
                print("  " + line)
        after = report_all(orfs, repaired, args.work, f"modes_{step}", args.jobs, args.routed)
        print_table(f"after repair {step} ({mode} {kind} at {corner})", after)
        regressions = worse(figures, after)
        if regressions:
            for regression in regressions:
                print(f"timing_modes: worse after repair {step}: {regression}")
            raise SystemExit("timing_modes: FAIL, a repair made another mode worse")
        current = repaired
        figures = after

    # Keep the last layout and report what still misses
    shutil.copyfile(current, args.db_out)
    misses = [f"{mode} {corner} {kind} {figures[(mode, corner)][kind][0]:.1f} ps"
              for mode in MODES for corner in CORNERS for kind in ("setup", "hold")
              if figures[(mode, corner)][kind][0] < 0.0]
    print(f"timing_modes: {step} repairs, {len(misses)} misses left")
    for miss in misses:
        print(f"timing_modes: left {miss}")


if __name__ == "__main__":
    main()
