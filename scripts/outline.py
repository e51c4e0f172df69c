#!/usr/bin/env python3
"""Die and core outline from the data macro and the synthesized cell area."""

import math
import sys

DATA_MACRO_HEIGHT = 84.0
MACRO_AREA = 4 * 33.25 * 84.0 + 4 * 8.36 * 42.0 + 4 * 8.36 * 33.6
ASPECT = 5.0
MARGIN = 1.08
ROW = 0.27
SITE = 0.054


def outline():
    # Take the lowest whole number of rows that holds an upright data macro.
    rows = math.ceil(DATA_MACRO_HEIGHT / ROW - 1e-9)
    core_height = rows * ROW
    die_height = core_height + 2 * MARGIN

    # Make the die exactly 5:1 and round the core width down to whole sites.
    die_width = ASPECT * die_height
    sites = math.floor((die_width - 2 * MARGIN) / SITE + 1e-6)
    core_width = sites * SITE
    return rows, sites, die_width, die_height, core_width, core_height


def main():
    cell_area = float(sys.argv[1])
    rows, sites, die_width, die_height, core_width, core_height = outline()
    utilization = (cell_area + MACRO_AREA) / (core_width * core_height)
    print(f"core {core_width:.3f} x {core_height:.3f} um ({sites} sites, {rows} rows)")
    print(f"cells {cell_area:.0f} um2 + macros {MACRO_AREA:.0f} um2: utilization {utilization:.1%}")
    print(f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f}")
    print(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"export CORE_AREA = {MARGIN} {MARGIN} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}")


if __name__ == "__main__":
    main()
