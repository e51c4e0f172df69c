#!/usr/bin/env python3
"""Clock controller pulse simulation on a placed netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from netlist_models import prepare  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CONTROLLERS = (("core", "u_occ_core", 889), ("mem", "u_occ_mem", 1000))
TEST_SIDE = ("test_sync_q", "test_enable_q")
POWER_UP_HOLD = 2000
TIMEOUT = 1200

WRAPPER = """\
`timescale 1ps/1ps
module occ (
  input  wire pll_clk,
  input  wire scan_clk,
  input  wire test_mode,
  input  wire scan_en,
  input  wire pulses,
  input  wire rst_n,
  output wire clk_out
);

  reg hclk = 1'b0;

  always #2000 hclk = ~hclk;

  adj_resolver chip (
    .core_clk         (pll_clk),
    .mem_clk          (pll_clk),
    .hclk             (hclk),
    .scan_clk         (scan_clk),
    .core_rst_n       (rst_n),
    .mem_rst_n        (rst_n),
    .hrst_n           (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_core_pulses (pulses),
    .test_mem_pulses  (pulses),
    .scan_in          (24'd0)
  );

  assign clk_out = chip.{root}.Y;

  initial begin
{force}
    #({hold});
    $display("%0t power-up: test-side flops QN %b, held at 1", $time, {{{qn}}});
    if ({{{qn}}} !== {width}'b0) begin
      $display("%0t ERROR power-up: the test side did not start at 1", $time);
    end
{release}
    #100;
    $display("%0t power-up: test-side flops QN %b, released", $time, {{{qn}}});
    if ({{{qn}}} !== {{{width}{{1'b1}}}}) begin
      $display("%0t ERROR power-up: the reset did not clear the test side", $time);
    end
  end

endmodule
"""


def say(message):
    print(f"occ_netlist: {message}", flush=True)


def escaped(name):
    return "\\" + name + " "


def find_cells(netlist, instance):
    """Output mux cell and test-side flops of one controller, by instance name."""
    names = {}
    pattern = re.compile(r"^\s*(\w+)\s+\\(" + re.escape(instance) + r"\.\S+)\s+\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            master, name = match.groups()
            if name == f"{instance}.u_out_mux.u_cell":
                names["root"] = name
            for flop in TEST_SIDE:
                if name.startswith(f"{instance}.{flop}") and master.startswith("DFFASRHQN"):
                    names.setdefault(flop, []).append(name)
    return names


def run(command, log, timeout):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "occ_netlist"))
    parser.add_argument("--core-period", type=int, default=889, help="PLL period of controller A, in ps")
    args = parser.parse_args()
    controllers = [(domain, instance, args.core_period if domain == "core" else period)
                   for domain, instance, period in CONTROLLERS]

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            say(f"FAIL, {tool} is not on PATH")
            return 1
    os.makedirs(args.build, exist_ok=True)

    try:
        sources = prepare(args.netlist, args.build)
    except OSError as error:
        say(f"FAIL, {error}")
        return 1
    netlist = sources[0]
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    say(f"simulating with {version[0] if version else 'an unknown simulator'}")
    failures = []

    for domain, instance, period in controllers:
        start = time.time()
        names = find_cells(netlist, instance)
        missing = [part for part in ("root",) + TEST_SIDE if part not in names]
        if missing or any(len(names[flop]) != 1 for flop in TEST_SIDE):
            say(f"FAIL, {instance}: no single cell for {', '.join(missing or TEST_SIDE)}")
            failures.append(domain)
            continue

        # Start the test-side flops at 1 by forcing the set term inside the
        # kit's model (int_fwire_r), then let the controller's own clear act
        # on them as at a power-up.
        flops = [names[flop][0] for flop in TEST_SIDE]
        force = "\n".join(f"    force chip.{escaped(flop)}.int_fwire_r = 1'b1;" for flop in flops)
        release = "\n".join(f"    release chip.{escaped(flop)}.int_fwire_r;" for flop in flops)
        outputs = ", ".join(f"chip.{escaped(flop)}.QN" for flop in flops)
        wrapper = os.path.join(args.build, f"occ_{domain}.v")
        with open(wrapper, "w") as handle:
            handle.write(WRAPPER.format(root=escaped(names["root"]), force=force, release=release,
                                        hold=POWER_UP_HOLD, qn=outputs, width=len(flops)))
        say(f"{instance}: root {names['root']}, test side {', '.join(flops)}, PLL period {period} ps")

        image = os.path.join(args.build, f"occ_{domain}.vvp")
        log = os.path.join(args.build, f"occ_{domain}.log")
        if os.path.exists(log):
            os.remove(log)
        try:
            status = run(["iverilog", "-g2012", "-s", "occ_pulse_tb", "-P", f"occ_pulse_tb.PLL_PERIOD={period}",
                          "-o", image, os.path.join(ROOT, "tests/occ/occ_pulse_tb.sv"), wrapper]
                         + sources, os.path.join(args.build, f"occ_{domain}.compile.log"), TIMEOUT)
            if status == 0:
                status = run(["vvp", "-n", image], log, TIMEOUT)
            else:
                say(f"{instance}: compile failed, see {args.build}/occ_{domain}.compile.log")
        except subprocess.TimeoutExpired:
            say(f"{instance}: timed out after {TIMEOUT} s")
            status = -1

        text = open(log).read() if os.path.exists(log) else ""
        for line in text.splitlines():
            if line.startswith("occ_pulse_tb") or re.search(r" (step|capture|power-up): |ERROR", line):
                print(f"  {line}")
        if status == 0 and "occ_pulse_tb: PASS" in text and "ERROR" not in text:
            say(f"{instance}: passed ({time.time() - start:.0f} s)")
        else:
            say(f"{instance}: FAILED ({time.time() - start:.0f} s), see {log}")
            failures.append(domain)

    if failures:
        say(f"FAIL, controllers {', '.join(failures)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
