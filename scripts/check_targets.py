#!/usr/bin/env python3
"""Targets that sign-off does not measure: threshold shares and distinct-miss rate."""

import argparse
import json
import re
import sys


# Cells that carry no logic: fill, decap and tap
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


def vt_counts(def_path):
    text = open(def_path).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_targets: FAIL {def_path} has no COMPONENTS section")
    masters = [item.split()[2] for item in match.group(1).split(";") if item.strip().startswith("-")]
    if not masters:
        raise SystemExit(f"check_targets: FAIL {def_path} holds no instance")
    logic = [master for master in masters if not PHYSICAL_ONLY.match(master)]
    counts = {
        "instances": len(masters),
        "logic": len(logic),
        "slvt_all": sum(1 for master in masters if master.endswith("_SL")),
        "slvt": sum(1 for master in logic if master.endswith("_SL")),
        "lvt": sum(1 for master in logic if master.endswith("_L")),
        "rvt": sum(1 for master in logic if master.endswith("_R")),
    }
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--report", required=True, help="sign-off report.json with the bench figures")
    parser.add_argument("--slvt-max", type=float, default=25.0, help="largest SLVT share, percent of the cells other than fill, decap and tap")
    parser.add_argument("--miss-min", type=float, default=80.0, help="least distinct-miss rate, M/s")
    args = parser.parse_args()
    misses = 0

    # Count SLVT cells among the cells that carry logic
    # Fill, decap and tap cells are left out of the share, since counted in
    # they would let most of the logic be SLVT within the leakage budget.
    counts = vt_counts(args.def_file)
    share = 100.0 * counts["slvt"] / counts["logic"]
    verdict = "ok  " if share <= args.slvt_max else "FAIL"
    misses += verdict == "FAIL"
    print(f"check_targets: {verdict} SLVT {counts['slvt']} of {counts['logic']} instances other than fill, "
          f"decap and tap, {share:.1f}% (at most {args.slvt_max}%)")
    print(f"check_targets: info LVT {counts['lvt']} ({100.0 * counts['lvt'] / counts['logic']:.1f}%), "
          f"RVT {counts['rvt']} ({100.0 * counts['rvt'] / counts['logic']:.1f}%) of the same cells; "
          f"SLVT {counts['slvt_all']} of all {counts['instances']} instances, fill included "
          f"({100.0 * counts['slvt_all'] / counts['instances']:.1f}%)")

    # Read the distinct-miss rate that the bench printed
    figures = json.load(open(args.report)).get("figures", {})
    if "leakage_power_mw" in figures:
        print(f"check_targets: info leakage {figures['leakage_power_mw']:.3f} mW of {figures['power_mw']:.1f} mW "
              f"in the workload, from the sign-off power check")
    if "bench_miss_rate_mps" not in figures:
        raise SystemExit(f"check_targets: FAIL {args.report} has no bench_miss_rate_mps")
    rate = figures["bench_miss_rate_mps"]
    verdict = "ok  " if rate >= args.miss_min else "FAIL"
    misses += verdict == "FAIL"
    print(f"check_targets: {verdict} distinct-miss rate {rate:.0f} M/s at a 400 ns round trip "
          f"(at least {args.miss_min:.0f})")

    print(f"check_targets: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
