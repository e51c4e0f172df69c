#!/usr/bin/env python3
"""Die and core outline from the synthesized cell area."""

import math
import sys

MACRO_AREA = 4 * 33.25 * 84.0 + 4 * 8.36 * 42.0 + 4 * 8.36 * 33.6
UTILIZATION = 0.54
ASPECT = 5.0
MARGIN = 1.08
ROW = 0.27
SITE = 0.054


def outline(cell_area):
    core_target = (cell_area + MACRO_AREA) / UTILIZATION

    # Solve (5h - 2m)(h - 2m) = core for the die height h of a 5:1 die.
    a = ASPECT
    b = -2 * MARGIN * (ASPECT + 1)
    c = 4 * MARGIN * MARGIN - core_target
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

    # Round the core down to whole rows and sites, then size the die round it.
    rows = math.floor((die_height - 2 * MARGIN) / ROW)
    core_height = rows * ROW
    die_height = core_height + 2 * MARGIN
    die_width = ASPECT * die_height
    sites = math.floor((die_width - 2 * MARGIN) / SITE + 1e-6)
    core_width = sites * SITE
    die_width = core_width + 2 * MARGIN
    return core_target, rows, sites, die_width, die_height, core_width, core_height


def main():
    cell_area = float(sys.argv[1])
    core_target, rows, sites, die_width, die_height, core_width, core_height = outline(cell_area)
    utilization = (cell_area + MACRO_AREA) / (core_width * core_height)
    print(f"cells {cell_area:.0f} um2 + macros {MACRO_AREA:.0f} um2 at {UTILIZATION:.0%}: core {core_target:.0f} um2")
    print(f"core {core_width:.3f} x {core_height:.3f} um ({sites} sites, {rows} rows), utilization {utilization:.1%}")
    print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f}")
    print(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"export CORE_AREA = {MARGIN} {MARGIN} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}")


if __name__ == "__main__":
    main()
