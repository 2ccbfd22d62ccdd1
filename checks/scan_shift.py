#!/usr/bin/env python3
"""Scan shift through every chain of the stitched netlist, with the SRAMs held disabled."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, fail, kit_models, simulate, testbench_ports  # noqa: E402

NAME = "scan_shift"
PATTERN = 64
HALF_PERIOD_NS = 20


def trace_chains(netlist, chains):
    """Registers of each chain from scan_in[i] to scan_out[i], with the chain's polarity."""
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell.startswith("sg13g2_sdf")}
    if not scan_flops:
        raise ValueError("the netlist has no scan flops")
    if not any("SCD" in netlist.instances[name][1] for name in scan_flops):
        raise ValueError("the netlist is not stitched: no scan data input of the %d scan flops is connected"
                         % len(scan_flops))
    found = []
    problems = []
    taken = {}
    for chain in range(chains):
        net = "scan_in[%d]" % chain
        inverted = False
        registers = []
        while True:
            steps = [(name, pin, flip) for name, pin, flip in netlist.loads(net, inverted)
                     if (pin == "SCD" and name in scan_flops) or (pin == "port" and name.startswith("scan_out"))]
            if len(steps) != 1:
                where = registers[-1] if registers else "scan_in[%d]" % chain
                problems.append("chain %d %s after %s, register %d" % (
                    chain, "is broken" if not steps else "forks", where, len(registers)))
                break
            name, pin, inverted = steps[0]
            if pin == "port":
                if name != "scan_out[%d]" % chain:
                    problems.append("chain %d ends on %s" % (chain, name))
                break
            if name in taken:
                problems.append("chain %d reaches %s again, which is on chain %d" % (chain, name, taken[name]))
                break
            taken[name] = chain
            registers.append(name)
            net = netlist.instances[name][1].get("Q")
            if net is None:
                problems.append("chain %d is broken at %s, whose Q is open" % (chain, name))
                break
        found.append((len(registers), inverted))
    for name in sorted(scan_flops - set(taken)):
        problems.append("%s is on no chain" % name)
    return found, problems


def escaped(name):
    return "\\%s " % name


def write_testbench(path, netlist, chains, memories):
    longest = max(length for length, _ in chains)
    cycles = longest + PATTERN
    driven = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1",
              "clk": "1'b0", "pclk": "1'b0"}
    declarations, connections = testbench_ports(netlist, driven)
    lines = ["`timescale 1ns/1ps", "module %s_tb;" % NAME]
    lines += declarations
    lines += [
        "    localparam int CHAINS = %d;" % len(chains),
        "    localparam int PATTERN = %d;" % PATTERN,
        "    localparam int CYCLES = %d;" % cycles,
        "    localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(length) for length, _ in chains),
        "    localparam bit INVERTED [CHAINS] = '{%s};" % ", ".join(str(int(flip)) for _, flip in chains),
        "",
        "    %s dut (%s);" % (netlist.top, ", ".join(connections)),
        "",
        "    always #%d clk = ~clk;" % HALF_PERIOD_NS,
        "    always #%d pclk = ~pclk;" % HALF_PERIOD_NS,
        "",
        "    bit history [CHAINS][CYCLES];",
        "    int matched [CHAINS];",
        "    int mismatches = 0;",
        "    int enables = 0;",
        "",
        "    // SRAM enables while shifting",
        "    task automatic check_enables();",
    ]
    for memory in memories:
        lines += [
            "        if (scan_en === 1'b1 && dut.%s.A_MEN !== 1'b0) begin" % escaped(memory),
            "            enables++;",
            "            if (enables <= 20) $display(\"A_MEN of %s is %%b at %%0d ns while scan_en is 1\", dut.%s.A_MEN, $time);"
            % (memory, escaped(memory)),
            "        end",
        ]
    lines += [
        "    endtask",
        "",
        "    always @(clk or pclk) #1 check_enables();",
        "",
        "    initial begin",
        "        #(%d / 2);" % HALF_PERIOD_NS,
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            check_enables();",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                automatic int age = cycle - LENGTH[chain];",
        "                if (age >= 0 && age < PATTERN) begin",
        "                    if (scan_out[chain] === (history[chain][age] ^ INVERTED[chain]))",
        "                        matched[chain]++;",
        "                    else begin",
        "                        mismatches++;",
        "                        if (mismatches <= 20)",
        "                            $display(\"chain %0d: bit %0d came out as %b after %0d cycles, expected %b\",",
        "                                     chain, age, scan_out[chain], LENGTH[chain], history[chain][age] ^ INVERTED[chain]);",
        "                    end",
        "                end",
        "                history[chain][cycle] = $urandom_range(0, 1);",
        "                scan_in[chain] = history[chain][cycle];",
        "            end",
        "            #(2 * %d);" % HALF_PERIOD_NS,
        "        end",
        "        for (int chain = 0; chain < CHAINS; chain++)",
        "            $display(\"chain %0d: %0d registers, %0d of %0d bits out after exactly %0d cycles\",",
        "                     chain, LENGTH[chain], matched[chain], PATTERN, LENGTH[chain]);",
        "        $display(\"SRAMs watched: %d, enabled while shifting: %%0d times\", enables);" % len(memories),
        "        if (mismatches == 0 && enables == 0)",
        "            $display(\"SHIFT PASS\");",
        "        else",
        "            $display(\"SHIFT FAIL\");",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--top", default="penola_dsc")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--seconds", type=int, default=3600, help="time-out of the simulation")
    options = parser.parse_args()

    if not os.path.isfile(options.netlist):
        fail(NAME, "no stitched netlist at %s, so no chain can be shifted" % options.netlist)
    try:
        netlist = Netlist(options.netlist, options.top)
        chains, problems = trace_chains(netlist, options.chains)
    except (OSError, ValueError) as error:
        fail(NAME, str(error))
    for problem in problems:
        print("%s: %s" % (NAME, problem))
    if problems:
        fail(NAME, "%d chain faults in %s" % (len(problems), options.netlist))

    memories = sorted(name for name, (cell, _) in netlist.instances.items() if cell.startswith("RM_IHPSG13_"))
    macros = {netlist.instances[name][0] for name in memories}
    os.makedirs(options.build, exist_ok=True)
    bench = os.path.join(options.build, "%s_tb.sv" % NAME)
    write_testbench(bench, netlist, chains, memories)
    print("%s: %s, %d chains of %s registers, %d SRAMs" % (
        NAME, options.netlist, len(chains), " ".join(str(length) for length, _ in chains), len(memories)))

    try:
        files = kit_models(macros) + [options.netlist, bench]
        status, output, log = simulate(options.build, "%s_tb" % NAME, files, ["FUNCTIONAL"], options.seconds)
    except (OSError, ValueError) as error:
        fail(NAME, str(error))
    report = [line for line in output.splitlines()
              if re.match(r"(chain \d+|SRAMs watched|A_MEN of|SHIFT )", line.strip())]
    for line in report:
        print("  " + line.strip())
    if status != 0 or "SHIFT PASS" not in [line.strip() for line in report]:
        fail(NAME, "the shift simulation did not pass (exit %d, log %s)" % (status, log))
    print("%s: %d chains shifted" % (NAME, len(chains)))
    print("SCAN_SHIFT PASS")


if __name__ == "__main__":
    main()
