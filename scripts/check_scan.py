#!/usr/bin/env python3
"""Scan chain check."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

MAX_CHAINS = 24
MAX_LENGTH = 700
DOMAIN_ROOTS = (("u_occ_core.", "core"), ("u_occ_mem.", "mem"), ("u_hclk_mux.", "hclk"))
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")

# Cell functions come from the kit's slow-corner views
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY = [os.path.join(LIBERTY_DIR, name) for name in (
    "asap7sc7p5t_*_RVT_SS_nldm_*.lib*", "asap7sc7p5t_*_LVT_SS_nldm_*.lib*", "asap7sc7p5t_*_SLVT_SS_nldm_*.lib*",
    "fakeram7_256x256.lib", "fakeram7_256x32.lib", "fakeregfile_128x64.lib")]
STAGE_HEADER = ["flop", "wrapper", "width", "stage"]
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")

# Reasons for a plain flop, in the order in which they are tested. A clock
# control flop drives the clock network through logic, and an unchained
# clock still passes a clock selector before any chain's root.
REASONS = (
    ("asynchronous_set_clear", "asynchronous set or clear"),
    ("synchronizer_stage", "synchronizer stage"),
    ("clock_control", "clock control"),
    ("unchained_clock", "unchained clock"),
)


def plain(name):
    return name.replace("\\", "").replace("/", ".").strip()


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.inputs = set()

    def connect(self, inst, pin, net):
        self.pins[inst][pin] = net
        if pin in OUTPUT_PINS or pin.startswith(("rd_out", "rdata_out")):
            self.drivers[net] = (inst, pin)
        else:
            self.loads[net].append((inst, pin))


def read_def(path):
    netlist = Netlist()
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)", section.group(1) if section else ""):
        netlist.masters[plain(match.group(1))] = match.group(2)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
        if match and match.group(2) == "INPUT":
            netlist.inputs.add(plain(match.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        net = plain(match.group(1))
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if inst == "PIN":
                port = plain(pin)
                if port in netlist.inputs:
                    netlist.drivers[net] = ("PIN", port)
                else:
                    netlist.loads[net].append(("PIN", port))
            else:
                netlist.connect(plain(inst), pin, net)
    return netlist


def read_verilog(path):
    netlist = Netlist()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    widths = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        if match:
            for name in match.group(5).split(","):
                name = plain(name)
                bits = [name] if not match.group(2) else [
                    f"{name}[{bit}]" for bit in range(min(int(match.group(3)), int(match.group(4))),
                                                      max(int(match.group(3)), int(match.group(4))) + 1)]
                if match.group(1) == "input":
                    netlist.inputs.update(bits)
                widths[name] = bits
            continue
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if match:
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "endmodule"):
            continue
        inst = plain(match.group(2))
        netlist.masters[inst] = match.group(1)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            netlist.connect(inst, pin, plain(net))
    for port in netlist.inputs:
        netlist.drivers.setdefault(port, ("PIN", port))
    for target, source in aliases.items():
        if source in netlist.drivers:
            netlist.drivers[target] = netlist.drivers[source]
        netlist.loads[source].append(("PIN", target))
    return netlist


def source(netlist, net, through_inverters=False):
    """Driver of a net behind buffers (and inverters if asked), with the inversion count."""
    inversions = 0
    for _ in range(256):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "PIN":
            return driver, inversions
        master = netlist.masters.get(driver[0], "")
        if BUFFER.match(master):
            net = netlist.pins[driver[0]].get("A")
        elif through_inverters and INVERTER.match(master):
            net = netlist.pins[driver[0]].get("A")
            inversions += 1
        elif through_inverters and CLOCK_GATE.match(master):
            net = netlist.pins[driver[0]].get("CLK")
        else:
            return driver, inversions
    return None, inversions


def domain_of(netlist, inst):
    driver, _ = source(netlist, netlist.pins[inst].get("CLK"), through_inverters=True)
    if driver is None:
        return "none"
    if driver[0] == "PIN":
        return "port " + driver[1]
    for prefix, domain in DOMAIN_ROOTS:
        if driver[0].startswith(prefix):
            return domain
    return "cell " + driver[0]


class Cell:
    def __init__(self, kind, clock=None, asynchronous=(), inputs=()):
        self.kind = kind
        self.clock = clock
        self.asynchronous = tuple(asynchronous)
        self.inputs = tuple(inputs)


CELL_GROUP = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)
PIN_GROUP = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)')
STORAGE_GROUP = re.compile(r'\b(ff|latch)\s*\([^)]*\)\s*\{([^{}]*)\}')
MEMORY_GROUP = re.compile(r'\bmemory\s*\(\s*\)')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def classify(text):
    """Kind, clock pin, asynchronous pins and inputs of one Liberty cell group."""
    pins = {name: dict(ATTRIBUTE.findall(body)) for name, body in PIN_GROUP.findall(text)}
    inputs = sorted(name for name, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = [attributes for attributes in pins.values() if attributes.get("direction") == "output"]
    if MEMORY_GROUP.search(text):
        return Cell("macro", inputs=inputs)
    storage = STORAGE_GROUP.search(text)
    if storage and storage.group(1) == "ff":
        attributes = dict(ATTRIBUTE.findall(storage.group(2)))
        clock = re.findall(r"\w+", attributes.get("clocked_on", ""))
        asynchronous = sorted(set(re.findall(r"\w+", attributes.get("clear", "") + " " + attributes.get("preset", ""))))
        return Cell("flop", clock[0] if clock else None, asynchronous, inputs)
    if storage:
        return Cell("latch", inputs=inputs)
    if "clock_gating_integrated_cell" in text:
        clock = [name for name, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true"]
        return Cell("gate", clock[0] if clock else None, inputs=inputs)
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", outputs[0].get("function", ""))
        if function == inputs[0]:
            return Cell("buffer", inputs=inputs)
        if function == "!" + inputs[0]:
            return Cell("inverter", inputs=inputs)
    return Cell("logic", inputs=inputs)


def read_liberty(patterns, wanted):
    """Cells of the wanted masters, from the first view that holds each."""
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise OSError(f"no Liberty view matches {pattern}")
        paths.extend(found)
    cells = {}
    for path in paths:
        if wanted <= cells.keys():
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in CELL_GROUP.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = classify(text[start:end])
    return cells


def read_stages(path):
    """Synchronizer stage flops, by register name."""
    stages = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != STAGE_HEADER:
            raise ValueError(f"{path} does not start with the header {' '.join(STAGE_HEADER)}")
        for number, line in enumerate(handle, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(STAGE_HEADER):
                raise ValueError(f"{path}:{number}: unparsed line")
            stages[fields[0]] = fields[1:]
    if not stages:
        raise ValueError(f"{path} lists no synchronizer stage")
    return stages


def register_name(inst):
    return REGISTER_SUFFIX.sub("", inst)


def clock_rule(netlist, cells):
    """Flops whose output reaches the clock network, and flops whose clock passes a clock selector."""
    def cell(inst):
        return cells.get(netlist.masters.get(inst, ""))

    roots = {}

    def root(net):
        start = net
        if start not in roots:
            for _ in range(256):
                driver = netlist.drivers.get(net)
                through = cell(driver[0]) if driver and driver[0] != "PIN" else None
                if through and through.kind in ("buffer", "inverter"):
                    pin = through.inputs[0]
                elif through and through.kind == "gate":
                    pin = through.clock
                else:
                    break
                source_net = netlist.pins[driver[0]].get(pin)
                if source_net is None:
                    break
                net = source_net
            roots[start] = net
        return roots[start]

    # Walk the clock network back from every clock pin of a flop or clock gate
    work = []
    for inst in netlist.masters:
        found = cell(inst)
        if found and found.kind in ("flop", "gate") and found.clock:
            work.append(netlist.pins[inst].get(found.clock))
    seen = set()
    control = set()
    feeding = set()
    while work:
        net = work.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "PIN":
            continue
        found = cell(driver[0])
        if found is None:
            continue
        if found.kind == "flop":
            control.add(driver[0])
            continue
        if found.kind not in ("gate", "logic", "buffer", "inverter"):
            continue
        for pin in found.inputs:
            source_net = netlist.pins[driver[0]].get(pin)
            if source_net is None:
                continue
            work.append(source_net)
            if found.kind == "logic":
                feeding.add(root(source_net))

    unchained = set()
    for inst in netlist.masters:
        found = cell(inst)
        if found and found.kind == "flop":
            clock_net = netlist.pins[inst].get(found.clock)
            if clock_net is not None and root(clock_net) in feeding:
                unchained.add(inst)
    return control, unchained


def exclusions(netlist, cells, stages):
    """Reason of every flop that stays off the chains."""
    control, unchained = clock_rule(netlist, cells)
    reasons = {}
    for inst, master in netlist.masters.items():
        found = cells.get(master)
        if not found or found.kind != "flop":
            continue
        if found.asynchronous:
            reasons[inst] = "asynchronous_set_clear"
        elif register_name(inst) in stages:
            reasons[inst] = "synchronizer_stage"
        elif inst in control:
            reasons[inst] = "clock_control"
        elif inst in unchained:
            reasons[inst] = "unchained_clock"
    return reasons


def read_chains(path):
    chains = defaultdict(list)
    domains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            if not line.strip():
                continue
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chain = int(row["chain"])
            chains[chain].append((int(row["position"]), row["instance"]))
            domains[chain] = row["domain"]
    return {chain: [inst for _, inst in sorted(members)] for chain, members in chains.items()}, domains


def trace_chain(netlist, index):
    """Walk back from scan_out[index] to scan_in[index]; returns flops in shift order and the faults."""
    # Timing repair may put inverter pairs on the chain; the shift simulation
    # checks the polarity that results.
    driver, _ = source(netlist, f"scan_out[{index}]", through_inverters=True)

    # Pass the gate that holds scan_out low in functional mode
    gate_fault = None
    if driver is not None and driver[0] != "PIN" and AND_GATE.match(netlist.masters.get(driver[0], "")):
        gate = driver[0]
        enable, _ = source(netlist, netlist.pins[gate].get("B"))
        if enable != ("PIN", "test_mode"):
            gate_fault = f"scan_out[{index}] gate {gate} is not enabled by test_mode"
        driver, _ = source(netlist, netlist.pins[gate].get("A"), through_inverters=True)
    else:
        gate_fault = f"scan_out[{index}] is not gated by test_mode"
    order, fault = walk_chain(netlist, index, driver)
    return order, gate_fault, fault


def walk_chain(netlist, index, driver):
    order = []
    seen = set()
    while True:
        if driver is None:
            return order[::-1], "chain is broken: a net has no driver"
        if driver[0] == "PIN":
            if driver[1] != f"scan_in[{index}]":
                return order[::-1], f"chain starts at port {driver[1]}"
            return order[::-1], None
        inst, pin = driver
        if not SCAN_FLOP.match(netlist.masters.get(inst, "")) or pin != "QN":
            return order[::-1], f"chain passes through {inst}/{pin} ({netlist.masters.get(inst)})"
        if inst in seen:
            return order[::-1], f"chain loops at {inst}"
        seen.add(inst)
        order.append(inst)
        driver, _ = source(netlist, netlist.pins[inst].get("SI"), through_inverters=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="stitched design, as DEF or flat Verilog")
    parser.add_argument("chains", help="chain list written by the stitcher")
    parser.add_argument("--sync-stages", default=os.environ.get("SCAN_SYNC_STAGES"),
                        help="synchronizer stage list of the level's RTL (default: $SCAN_SYNC_STAGES)")
    parser.add_argument("--liberty", nargs="+", default=LIBERTY, help="Liberty views or globs of the cells")
    args = parser.parse_args()

    print(f"check_scan: reading {args.layout}")
    try:
        netlist = read_def(args.layout) if args.layout.endswith(".def") else read_verilog(args.layout)
        listed, listed_domains = read_chains(args.chains)
        if not args.sync_stages:
            raise ValueError("no synchronizer stage list, by --sync-stages or SCAN_SYNC_STAGES")
        stages = read_stages(args.sync_stages)
        cells = read_liberty(args.liberty, set(netlist.masters.values()))
    except (OSError, ValueError, KeyError) as error:
        print(f"check_scan: FAIL, the check cannot run: {error}")
        return 1
    print(f"check_scan: {len(netlist.masters)} instances, {len(listed)} chains listed")
    print(f"check_scan: {len(stages)} synchronizer stages listed in {args.sync_stages}")
    faults = []

    # Every master that drives a net needs its function
    for master in sorted({master for inst, master in netlist.masters.items()
                          if master not in cells and netlist.pins.get(inst)}):
        faults.append(f"master {master} has no Liberty view, so its function is unknown")

    if not listed:
        faults.append("no chain is listed")
    if len(listed) > MAX_CHAINS:
        faults.append(f"{len(listed)} chains, more than {MAX_CHAINS}")

    # Trace every listed chain in the layout
    chained = {}
    per_domain = defaultdict(lambda: [0, 0])
    for index in sorted(listed):
        order, gate_fault, fault = trace_chain(netlist, index)
        for problem in (gate_fault, fault):
            if problem:
                faults.append(f"chain {index}: {problem}")
        if order != listed[index]:
            faults.append(f"chain {index}: the layout holds {len(order)} flops in another order than the "
                          f"{len(listed[index])} listed")
        if len(order) > MAX_LENGTH:
            faults.append(f"chain {index}: {len(order)} flops, more than {MAX_LENGTH}")
        found = sorted({domain_of(netlist, inst) for inst in order})
        if len(found) != 1:
            faults.append(f"chain {index}: mixes domains {', '.join(found)}")
        elif found[0] != listed_domains[index]:
            faults.append(f"chain {index}: listed as {listed_domains[index]}, clocked by {found[0]}")
        for inst in order:
            chained[inst] = index
            enable, _ = source(netlist, netlist.pins[inst].get("SE"))
            if enable != ("PIN", "scan_en"):
                faults.append(f"chain {index}: SE of {inst} is not driven from scan_en")
        domain = found[0] if len(found) == 1 else "mixed"
        per_domain[domain][0] += 1
        per_domain[domain][1] += len(order)
        print(f"check_scan: chain {index:2d}  {domain:<5} {len(order):4d} flops")

    # Every plain flop by its function off the chains, every other flop on them
    reasons = exclusions(netlist, cells, stages)
    excluded = defaultdict(list)
    flops = 0
    for inst, master in sorted(netlist.masters.items()):
        if master not in cells or cells[master].kind != "flop":
            continue
        flops += 1
        reason = reasons.get(inst)
        if reason:
            excluded[reason].append((inst, master))
            if inst in chained:
                faults.append(f"{dict(REASONS)[reason]} flop {inst} is on chain {chained[inst]}")
        elif inst not in chained:
            faults.append(f"functional flop {inst} ({master}) is on no chain")
    registers = {register_name(inst) for inst, master in netlist.masters.items()
                 if master in cells and cells[master].kind == "flop"}
    missing = sorted(stage for stage in stages if stage not in registers)
    if missing:
        faults.append(f"{len(missing)} listed synchronizer stages are no flops of the layout, such as {missing[0]}")

    for domain, (chains, members) in sorted(per_domain.items()):
        print(f"check_scan: domain {domain:<5} {chains:2d} chains, {members:5d} flops")
    print(f"check_scan: {flops} flops, {len(chained)} on chains, {len(reasons)} to be kept off them by function")
    for reason, text in REASONS:
        members = excluded.get(reason, [])
        print(f"check_scan: {len(members)} {text} flops, to be kept off the chains")
        for inst, master in members:
            print(f"check_scan:   {inst}  {master}")

    for fault in faults[:50]:
        print(f"check_scan: FAIL {fault}")
    if len(faults) > 50:
        print(f"check_scan: FAIL ... and {len(faults) - 50} more")
    if faults:
        print(f"check_scan: FAIL, {len(faults)} faults")
        return 1
    print(f"check_scan: PASS, {len(chained)} flops in {len(listed)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
