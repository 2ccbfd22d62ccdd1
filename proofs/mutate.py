#!/usr/bin/env python3
"""Copy of one RTL module under a new name, with one surviving mutant written in or none.

The module's own assertions are left out, as the mutants are drawn without them.
"""

import argparse
import re
import sys

# Each mutant is a list of (text, replacement, occurrence). The text must be found exactly as given,
# so a change of the RTL around a mutant stops its proof instead of proving something else.
MUTANTS = {
    "tail_valid": [
        ("assign tail_complete = tail_input_valid & (tail_beats == 2'd3);",
         "assign tail_complete = 1'b1 & (tail_beats == 2'd3);", 1),
    ],
    "transport_reset": [
        ("            rotated_data <= {32*LANES{1'b0}};\n", "", 1),
        ("            rotated_data <= lane_data;\n", "", 1),
        ("endmodule",
         "    always @(posedge clk)\n        rotated_data <= lane_data;\n\nendmodule", 1),
    ],
    "reader_active": [
        ("frame_data <= active ? beat_data : 16'd0;", "frame_data <= 1'b1 ? beat_data : 16'd0;", 1),
    ],
    "commit_next_delay": [
        ("            next_delay <= 10'd0;\n", "", 1),
        ("            next_delay <= candidate_delay;\n", "", 1),
        ("    // Slope r = M - D_used",
         "    always @(posedge clk or negedge rst_n) begin\n"
         "        if (!rst_n)\n"
         "            next_delay <= 10'd0;\n"
         "        else if (!commit_cycle)\n"
         "            next_delay <= candidate_delay;\n"
         "    end\n\n"
         "    // Slope r = M - D_used", 1),
    ],
    "decided_after_decision": [
        ("end else if (decision_second) begin\n                decided <= 1'b1;",
         "end else if (decision_second) begin\n                decided <= 1'b0;", 1),
    ],
    "decided_read": [
        ("(slot_cycle == DECISION_CYCLE) & slot_normal & ~decided;",
         "(slot_cycle == DECISION_CYCLE) & slot_normal & ~1'b0;", 1),
    ],
    "request_address": [
        ("            request_address <= apb_addr[15:2];\n", "", 1),
        ("endmodule",
         "    always @(posedge pclk) begin\n"
         "        if (!(state == IDLE) && apb_sel && !local_space && clk_ready && !acknowledge_seen) begin\n"
         "            request_address <= apb_addr[15:2];\n"
         "        end\n"
         "    end\n\n"
         "endmodule", 1),
    ],
}

ASSERTION = re.compile(r"^ *\w+ *: *assert property .*;\n\n?", re.M)

# The delay buffer's memory is cut out, and its pins become ports of the copy. The tail registers
# are brought out too, so that the proof can state how the two copies' tails relate.
SRAM_PORTS = """    output        read_word_valid,
    output        sram_read,
    output        sram_write,
    output [8:0]  sram_address,
    output [63:0] sram_write_data,
    input  [63:0] sram_read_data,
    output [10:0] probe_position,
    output [47:0] probe_word,
    output [1:0]  probe_written
"""

SRAM_PROBES = """    assign probe_position = tail_position;
    assign probe_word = tail_word;
    assign probe_written = tail_written;

endmodule"""


def replace(text, old, new, occurrence, what):
    position = -1
    for _ in range(occurrence):
        position = text.find(old, position + 1)
        if position < 0:
            sys.exit(f"mutate.py: {what}: text not found: {old!r}")
    return text[:position] + new + text[position + len(old):]


def cut_sram(text):
    text = replace(text, "    output        read_word_valid\n", SRAM_PORTS, 1, "cut")
    for declaration in ("    wire sram_read;\n", "    wire sram_write;\n", "    wire [8:0]  sram_address;\n",
                        "    wire [63:0] sram_write_data;\n", "    wire [63:0] sram_read_data;\n"):
        text = replace(text, declaration, "", 1, "cut")
    instance = re.search(r"\n    sram_512x64 memory \(.*?\);\n", text, re.S)
    if not instance:
        sys.exit("mutate.py: cut: memory instance not found")
    text = text[:instance.start()] + "\n" + text[instance.end():]
    return replace(text, "endmodule", SRAM_PROBES, 1, "cut")


DECLARATION = re.compile(r"^ *(?:output +)?(?:reg|wire)(?: +signed)? *(\[(\d+):(\d+)\])? *(\w+) *(?:[;,]|$)", re.M)


def declared_widths(text):
    widths = {}
    for match in DECLARATION.finditer(text):
        widths[match.group(4)] = int(match.group(2)) - int(match.group(3)) + 1 if match.group(1) else 1
    return widths


def add_probes(text, names, state_without):
    """Brings named signals out as probe_NAME, and with --state every register but the one given, in
    order, as probe_state. Returns the text and the width of probe_state."""
    widths = declared_widths(text)
    ports = []
    assigns = []
    for name in names:
        if name not in widths:
            sys.exit(f"mutate.py: probe: no declaration of {name}")
        ports.append(f"    output [{widths[name] - 1}:0] probe_{name}")
        assigns.append(f"    assign probe_{name} = {name};")
    state_width = 0
    if state_without:
        registers = [match.group(4) for match in DECLARATION.finditer(text)
                     if "reg" in match.group(0) and match.group(4) != state_without]
        state_width = sum(widths[name] for name in registers)
        ports.append(f"    output [{state_width - 1}:0] probe_state")
        assigns.append("    assign probe_state = {" + ", ".join(registers) + "};")
    header_end = text.index("\n);")
    text = text[:header_end] + ",\n" + ",\n".join(ports) + text[header_end:]
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(assigns) + "\n\n" + text[position:]
    return text, state_width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("module")
    parser.add_argument("name")
    parser.add_argument("output")
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    parser.add_argument("--cut-sram", action="store_true")
    parser.add_argument("--probe", default="", help="signals to bring out, separated by commas")
    parser.add_argument("--state", default="", help="bring out every register but this one")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()
    text = replace(text, f"module {arguments.module} ", f"module {arguments.name} ", 1, "module")
    text = ASSERTION.sub("", text)
    if arguments.cut_sram:
        text = cut_sram(text)
    if arguments.probe or arguments.state:
        names = [name for name in arguments.probe.split(",") if name]
        text, width = add_probes(text, names, arguments.state)
        if width:
            print(f"`define STATE_WIDTH {width}")
    if arguments.mutant:
        for old, new, occurrence in MUTANTS[arguments.mutant]:
            text = replace(text, old, new, occurrence, arguments.mutant)
    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
