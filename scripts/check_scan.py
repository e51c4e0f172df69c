#!/usr/bin/env python3
"""Scan chain check."""

import argparse
import re
import sys
from collections import defaultdict

MAX_CHAINS = 24
MAX_LENGTH = 700
DOMAIN_ROOTS = (("u_occ_core.", "core"), ("u_occ_mem.", "mem"), ("u_hclk_mux.", "hclk"))
EXCLUDED = (("u_occ_", "controller"), ("u_rsync_", "reset synchronizer"), ("u_sync_", "data synchronizer"))
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")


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


def exclusion(inst):
    for level in inst.split("."):
        for prefix, reason in EXCLUDED:
            if level.startswith(prefix):
                return reason
    return None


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
    args = parser.parse_args()

    print(f"check_scan: reading {args.layout}")
    netlist = read_def(args.layout) if args.layout.endswith(".def") else read_verilog(args.layout)
    listed, listed_domains = read_chains(args.chains)
    print(f"check_scan: {len(netlist.masters)} instances, {len(listed)} chains listed")
    faults = []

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

    # Every functional flop on a chain, every listed plain flop off them
    excluded = defaultdict(list)
    for inst, master in sorted(netlist.masters.items()):
        if not FLOP.match(master):
            continue
        reason = exclusion(inst)
        if reason:
            excluded[reason].append((inst, master))
            if inst in chained:
                faults.append(f"{reason} flop {inst} is on chain {chained[inst]}")
        elif inst not in chained:
            faults.append(f"functional flop {inst} ({master}) is on no chain")

    for domain, (chains, flops) in sorted(per_domain.items()):
        print(f"check_scan: domain {domain:<5} {chains:2d} chains, {flops:5d} flops")
    for reason, members in sorted(excluded.items()):
        print(f"check_scan: {len(members)} {reason} flops, to be kept off the chains")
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
