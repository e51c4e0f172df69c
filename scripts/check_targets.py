#!/usr/bin/env python3
"""Targets that sign-off does not measure: SLVT share and distinct-miss rate."""

import argparse
import json
import re
import sys


def slvt_share(def_path):
    text = open(def_path).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_targets: FAIL {def_path} has no COMPONENTS section")
    masters = [item.split()[1] for item in match.group(1).split(";") if item.strip().startswith("-")]
    if not masters:
        raise SystemExit(f"check_targets: FAIL {def_path} holds no instance")
    slvt = sum(1 for master in masters if master.endswith("_SL"))
    return slvt, len(masters)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--report", required=True, help="sign-off report.json with the bench figures")
    parser.add_argument("--slvt-max", type=float, default=25.0, help="largest SLVT share, percent of instances")
    parser.add_argument("--miss-min", type=float, default=80.0, help="least distinct-miss rate, M/s")
    args = parser.parse_args()
    misses = 0

    # Count SLVT cells among all instances
    slvt, total = slvt_share(args.def_file)
    share = 100.0 * slvt / total
    verdict = "ok  " if share <= args.slvt_max else "FAIL"
    misses += verdict == "FAIL"
    print(f"check_targets: {verdict} SLVT {slvt} of {total} instances, {share:.1f}% (at most {args.slvt_max}%)")

    # Read the distinct-miss rate that the bench printed
    figures = json.load(open(args.report)).get("figures", {})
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
