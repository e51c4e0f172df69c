#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from netlist_models import prepare  # noqa: E402

MAX_CHAINS = 24
MAX_LENGTH = 700
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TIMEOUT = 1200


def say(message):
    print(f"scan_sim: {message}", flush=True)


def read_chains(path):
    rows = defaultdict(list)
    domains = defaultdict(set)
    ports = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            if line.strip():
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                chain = int(row["chain"])
                rows[chain].append(int(row["position"]))
                domains[chain].add(row["domain"])
                ports[chain] = (row["scan_in"], row["scan_out"])
    return rows, domains, ports


def check_list(rows, domains, ports):
    faults = []
    if not rows:
        faults.append("no chain is listed")
    if len(rows) > MAX_CHAINS:
        faults.append(f"{len(rows)} chains, more than {MAX_CHAINS}")
    for chain in sorted(rows):
        length = len(rows[chain])
        if not 0 <= chain < MAX_CHAINS:
            faults.append(f"chain {chain}: no scan port of that number")
        if sorted(rows[chain]) != list(range(length)):
            faults.append(f"chain {chain}: positions are not 0 to {length - 1}")
        if length > MAX_LENGTH:
            faults.append(f"chain {chain}: {length} flops, more than {MAX_LENGTH}")
        if len(domains[chain]) != 1:
            faults.append(f"chain {chain}: mixes domains {', '.join(sorted(domains[chain]))}")
        if ports[chain] != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            faults.append(f"chain {chain}: runs {ports[chain][0]} to {ports[chain][1]}")
    return faults


def pattern_bit(chain, shift):
    # Alternate 0011 and flip one bit at a place of the chain's own, so that
    # neither a length error of four nor a swap of two chains goes unseen.
    return ((shift >> 1) & 1) ^ (shift == 5 + 7 * chain)


def run(command, log, timeout):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan_sim"))
    args = parser.parse_args()
    start = time.time()

    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            say(f"FAIL, {path} is missing")
            return 1
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            say(f"FAIL, {tool} is not on PATH")
            return 1
    os.makedirs(args.build, exist_ok=True)

    # Check the chain list
    rows, domains, ports = read_chains(args.chains)
    faults = check_list(rows, domains, ports)
    lengths = {chain: len(positions) for chain, positions in rows.items()}
    longest = max(lengths.values(), default=0)
    say(f"{len(rows)} chains listed, longest {longest} flops")

    # Write the pattern, long enough to pass the longest chain twice
    shifts = max(2 * longest, longest + 5 + 7 * MAX_CHAINS) + 16
    pattern = os.path.join(args.build, "pattern.hex")
    with open(pattern, "w") as handle:
        for shift in range(shifts):
            word = sum(pattern_bit(chain, shift) << chain for chain in range(MAX_CHAINS))
            handle.write(f"{word:06x}\n")

    # Compile and run
    try:
        sources = [os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")] + prepare(args.netlist, args.build)
    except OSError as error:
        say(f"FAIL, {error}")
        return 1
    image = os.path.join(args.build, "scan_shift_tb.vvp")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    say(f"compiling with {version[0] if version else 'an unknown simulator'}")
    try:
        status = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources,
                     os.path.join(args.build, "compile.log"), TIMEOUT)
        if status != 0:
            say(f"FAIL, compile failed, see {args.build}/compile.log")
            return 1
        say(f"simulating {shifts} shifts")
        log = os.path.join(args.build, "sim.log")
        status = run(["vvp", "-n", image, f"+shifts={shifts}", f"+pattern={pattern}"], log, TIMEOUT)
    except subprocess.TimeoutExpired:
        say(f"FAIL, timed out after {TIMEOUT} s")
        return 1

    samples = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"shift (\d+) ([01xz]{24})$", line.strip())
            if match:
                samples[int(match.group(1))] = match.group(2)[::-1]
            done = done or "scan_shift_tb: done" in line
    if status != 0 or not done or len(samples) != shifts:
        say(f"FAIL, the simulation stopped early (exit {status}, {len(samples)} samples), see {log}")
        return 1

    # Compare every output with its input one chain length earlier
    for chain in sorted(chain for chain in rows if 0 <= chain < MAX_CHAINS):
        length = lengths[chain]
        parity = length % 2
        bad = [shift for shift in range(length, shifts)
               if samples[shift][chain] != str(pattern_bit(chain, shift - length) ^ parity)]
        if not bad:
            say(f"chain {chain:2d}  {length:3d} flops, pattern arrives after {length} shifts, "
                f"{'inverted' if parity else 'true'}, {shifts - length} bits matched")
            continue
        found = [f"{delay} shifts {'inverted' if flip else 'true'}"
                 for delay in range(shifts - 12 - 7 * chain) for flip in (0, 1)
                 if all(samples[shift][chain] == str(pattern_bit(chain, shift - delay) ^ flip)
                        for shift in range(delay, shifts))]
        seen = ", ".join(found) if found else "at no delay"
        unknown = sum(samples[shift][chain] in "xz" for shift in range(shifts))
        faults.append(f"chain {chain}: {len(bad)} of {shifts - length} bits wrong for {length} flops "
                      f"(first at shift {bad[0]}, {unknown} unknown); the pattern arrives {seen}")

    for fault in faults:
        say(f"FAIL {fault}")
    seconds = time.time() - start
    if faults:
        say(f"FAIL, {len(faults)} faults ({seconds:.0f} s)")
        return 1
    say(f"PASS, {len(rows)} chains, {sum(lengths.values())} flops ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
