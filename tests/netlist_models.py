#!/usr/bin/env python3
"""Sources for a gate-level run of a placed netlist."""

import os
import re
import sys

CELL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def prepare(netlist, build):
    """Write the run's copies into build and return every source file."""
    for path in (netlist, os.path.join(CELL_MODELS, SEQUENTIAL)):
        if not os.path.exists(path):
            raise FileNotFoundError(f"{path} is missing")
    os.makedirs(build, exist_ok=True)

    # Map the low-Vt cells onto the kit's models, which have one Vt only
    mapped = os.path.join(build, "netlist.v")
    with open(netlist) as source, open(mapped, "w") as target:
        for line in source:
            target.write(re.sub(r"_ASAP7_75t_L\b", "_ASAP7_75t_R", line))

    # Give every flop output 10 ps. Without it a flop behind a deeper branch
    # of a clock tree, whose buffers take no time but take delta cycles,
    # would sample the new value of the flop before it.
    sequential = os.path.join(build, "sequential_cells.v")
    with open(os.path.join(CELL_MODELS, SEQUENTIAL)) as source, open(sequential, "w") as target:
        target.write(re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\)", r"buf #(0.01) (\1, \2)", source.read()))

    sources = [mapped, sequential]
    sources += sorted(os.path.join(CELL_MODELS, name) for name in os.listdir(CELL_MODELS)
                      if name.startswith("asap7sc7p5t_") and name != SEQUENTIAL)
    sources.append(os.path.join(CELL_MODELS, "empty.v"))
    macros = os.path.join(ROOT, "tb", "macros")
    sources += sorted(os.path.join(macros, name) for name in os.listdir(macros) if name.endswith(".v"))
    return sources


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_models.py NETLIST BUILD_DIR")
    try:
        print(" ".join(prepare(sys.argv[1], sys.argv[2])))
    except OSError as error:
        sys.exit(f"netlist_models: {error}")
