#!/usr/bin/env python3
"""Four-state run of the netlist from an unknown start: no control output may be unknown after reset."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, fail, kit_models, simulate, testbench_ports  # noqa: E402

NAME = "xprop"
CORE_OUTPUTS = ("frame_valid", "frame_start", "frame_replay", "rotated_valid", "rotated_first")
APB_OUTPUTS = ("apb_ready", "apb_slverr")

# ID, BLOCK_STATUS, INPUT_FRAME, SWITCH, then CONTROL and STATUS of lane 0, and an unused address
READS = (0x0000, 0x0004, 0x0008, 0x000C, 0x1000, 0x1018, 0x0FF0)


def watch(outputs):
    lines = []
    for name in outputs:
        lines += [
            "        if ($isunknown(%s)) begin" % name,
            "            unknown++;",
            "            if (unknown <= 20) $display(\"unknown at %%0d ns: %s = %%b\", $time, %s);" % (name, name),
            "        end",
        ]
    return lines


def write_testbench(path, netlist, reset_cycles, preset_cycles, idle_cycles):
    outputs = {name for direction, name, _ in netlist.port_bits("output")}
    missing = [name for name in CORE_OUTPUTS + APB_OUTPUTS if name not in outputs]
    if missing:
        raise ValueError("the netlist has no port %s" % ", ".join(missing))
    extra = sorted(name for name in outputs if name.endswith("_valid") and name not in CORE_OUTPUTS)
    core_outputs = list(CORE_OUTPUTS) + extra
    driven = {"rst_n": "1'b0", "presetn": "1'b0", "clk": "1'b0", "pclk": "1'b0"}
    declarations, connections = testbench_ports(netlist, driven)
    lines = ["`timescale 1ns/1ps", "module %s_tb;" % NAME]
    lines += declarations
    lines += [
        "",
        "    %s dut (%s);" % (netlist.top, ", ".join(connections)),
        "",
        "    always #3.90625 clk = ~clk;",
        "    always #10 pclk = ~pclk;",
        "",
        "    bit core_watch = 0;",
        "    bit apb_watch = 0;",
        "    int unknown = 0;",
        "    int stalled = 0;",
        "    int core_samples = 0;",
        "    int apb_samples = 0;",
        "",
        "    // Control outputs, sampled half a cycle after each edge",
        "    always @(negedge clk) if (core_watch) begin",
        "        core_samples++;",
    ]
    lines += watch(core_outputs)
    lines += [
        "    end",
        "",
        "    always @(negedge pclk) if (apb_watch) begin",
        "        apb_samples++;",
    ]
    lines += watch(APB_OUTPUTS)
    lines += [
        "    end",
        "",
        "    // The master samples apb_ready mid-cycle, ahead of the edge that ends the transfer.",
        "    task automatic apb_read(input logic [15:0] address);",
        "        int waited = 0;",
        "        @(posedge pclk) #1;",
        "        apb_addr = address; apb_write = 0; apb_sel = 1; apb_enable = 0;",
        "        @(posedge pclk) #1;",
        "        apb_enable = 1;",
        "        do begin",
        "            @(negedge pclk);",
        "            waited++;",
        "        end while (apb_ready !== 1'b1 && waited < 64);",
        "        if (apb_ready !== 1'b1) begin",
        "            stalled++;",
        "            $display(\"read of 0x%04h did not end in %0d pclk cycles (ready %b)\", address, waited, apb_ready);",
        "        end else",
        "            $display(\"read 0x%04h: data %h, error %b, %0d cycles\", address, apb_rdata, apb_slverr, waited);",
        "        @(posedge pclk) #1;",
        "        apb_sel = 0; apb_enable = 0;",
        "    endtask",
        "",
        "    // Both resets from time zero at their minimum lengths, then idle and reads",
        "    initial begin",
        "        fork",
        "            begin repeat (%d) @(posedge pclk); #1 presetn = 1; apb_watch = 1; end" % preset_cycles,
        "            begin repeat (%d) @(posedge clk); #1 rst_n = 1; core_watch = 1; end" % reset_cycles,
        "        join",
        "        repeat (%d) @(posedge clk);" % idle_cycles,
    ]
    for address in READS:
        lines.append("        apb_read(16'h%04x);" % address)
    lines += [
        "        repeat (16) @(posedge clk);",
        "        $display(\"samples: %0d clk, %0d pclk, unknown %0d, reads not ended %0d\", core_samples, apb_samples, unknown, stalled);",
        "        if (unknown == 0 && stalled == 0 && core_samples > 0 && apb_samples > 0)",
        "            $display(\"KNOWN PASS\");",
        "        else",
        "            $display(\"KNOWN FAIL\");",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="penola_dsc")
    parser.add_argument("--build", default="build/checks/xprop")
    parser.add_argument("--reset-cycles", type=int, default=2048, help="rst_n, clk cycles")
    parser.add_argument("--preset-cycles", type=int, default=16, help="presetn, pclk cycles")
    parser.add_argument("--idle-cycles", type=int, default=2000)
    parser.add_argument("--seconds", type=int, default=3600, help="time-out of the simulation")
    options = parser.parse_args()

    if not os.path.isfile(options.netlist):
        fail(NAME, "no netlist at %s" % options.netlist)
    try:
        netlist = Netlist(options.netlist, options.top)
        macros = {cell for cell, _ in netlist.instances.values() if cell.startswith("RM_IHPSG13_")}
        os.makedirs(options.build, exist_ok=True)
        bench = os.path.join(options.build, "%s_tb.sv" % NAME)
        write_testbench(bench, netlist, options.reset_cycles, options.preset_cycles, options.idle_cycles)
        print("%s: %s, %d instances, resets of %d clk and %d pclk cycles, %d idle cycles, %d reads" % (
            NAME, options.netlist, len(netlist.instances), options.reset_cycles, options.preset_cycles,
            options.idle_cycles, len(READS)))
        files = kit_models(macros) + [options.netlist, bench]
        status, output, log = simulate(options.build, "%s_tb" % NAME, files, ["FUNCTIONAL"], options.seconds)
    except (OSError, ValueError) as error:
        fail(NAME, str(error))
    report = [line.strip() for line in output.splitlines()
              if re.match(r"\s*(unknown at|read |samples:|KNOWN )", line)]
    for line in report:
        print("  " + line)
    if status != 0 or "KNOWN PASS" not in report:
        fail(NAME, "a control output is unknown after reset, a read did not end, or the run did not finish (exit %d, log %s)"
             % (status, log))
    print("XPROP PASS")


if __name__ == "__main__":
    main()
