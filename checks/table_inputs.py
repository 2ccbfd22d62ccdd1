#!/usr/bin/env python3
"""Registers in the input cone of each sine-table macro, which must have no asynchronous set or reset."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

NAME = "table_inputs"
MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
CLOCK_PINS = ("A_CLK",)
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")

# Register types and their asynchronous controls, as pin and polarity parameter
SET_CLEAR = (("SET", "SET_POLARITY"), ("CLR", "CLR_POLARITY"))
REGISTERS = {
    "$dff": (),
    "$dffe": (),
    "$sdff": (),
    "$sdffe": (),
    "$sdffce": (),
    "$ff": (),
    "$dlatch": (),
    "$adff": (("ARST", "ARST_POLARITY"),),
    "$adffe": (("ARST", "ARST_POLARITY"),),
    "$adlatch": (("ARST", "ARST_POLARITY"),),
    "$aldff": (("ALOAD", "ALOAD_POLARITY"),),
    "$aldffe": (("ALOAD", "ALOAD_POLARITY"),),
    "$dffsr": SET_CLEAR,
    "$dffsre": SET_CLEAR,
    "$dlatchsr": SET_CLEAR,
    "$sr": SET_CLEAR,
}

# Output bit i depends on bit i of each data input
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor", "$bwmux"}
SELECTS = {"$mux", "$pmux"}
# Output bits depend on every input bit
WHOLE_WORD = {
    "$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$alu", "$lcu", "$macc",
    "$fa", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le",
    "$gt", "$ge", "$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool", "$bmux", "$demux", "$lut", "$sop", "$tribuf", "$bweqx",
}


def fail(message):
    print("%s: %s" % (NAME, message))
    print("TABLE INPUTS FAIL")
    sys.exit(1)


def count(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def parameter(cell, name):
    value = cell["parameters"].get(name, 0)
    return int(value, 2) if isinstance(value, str) else int(value)


def read_list(path):
    """Source files of a list, one a line, relative to the current folder."""
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith(("//", "#")):
                files.append(line)
    return files


def kit_liberty(sources):
    """Liberty of the kit's cells and of every macro that the sources name, for port directions alone."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise ValueError("PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    macros = set()
    for path in sources:
        with open(path) as handle:
            macros.update(re.findall(r"\b(RM_IHPSG13_\w+)\s", handle.read()))
    for macro in sorted(macros):
        found = sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lib", macro + "_slow_*.lib")))
        if not found:
            raise ValueError("no Liberty of %s in the kit" % macro)
        files.append(found[0])
    for path in files:
        if not os.path.isfile(path):
            raise ValueError("cannot read %s" % path)
    return files


def elaborate(yosys, sources, top, build):
    """Flat design after elaboration, with the register types that the reader gives."""
    os.makedirs(build, exist_ok=True)
    result = os.path.join(build, "%s.json" % top)
    log = os.path.join(build, "elaborate.log")
    if os.path.exists(result):
        os.remove(result)
    # Assertions are left out because the reader refuses some of their forms, and none drives a pin.
    script = ["read_liberty -lib %s" % path for path in kit_liberty(sources)]
    script += [
        "read_slang --threads 1 --ignore-assertions --top %s %s" % (top, " ".join(sources)),
        "hierarchy -check -top %s" % top,
        "proc",
        "flatten",
        "write_json %s" % result,
    ]
    try:
        run = subprocess.run([yosys, "-q", "-l", log, "-p", "; ".join(script)],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise ValueError("cannot run %s: %s" % (yosys, error))
    if run.returncode != 0 or not os.path.isfile(result):
        text = run.stdout
        if os.path.isfile(log):
            with open(log) as handle:
                text = handle.read()
        lines = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.I)][:5]
        raise ValueError("elaboration failed (exit %d, log %s)%s" % (
            run.returncode, log, "".join("\n  " + line for line in lines)))
    with open(result) as handle:
        design = json.load(handle)
    if top not in design.get("modules", {}):
        raise ValueError("no module %s after elaboration" % top)
    return design["modules"][top]


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.ports[bit] = name
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port, index)
        self.names = {}
        for net, entry in module["netnames"].items():
            if entry.get("hide_name"):
                continue
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            for position, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                index = offset + (len(bits) - 1 - position if entry.get("upto") else position)
                label = net if len(bits) == 1 else "%s[%d]" % (net, index)
                best = self.names.get(bit)
                if best is None or (label.count("."), len(label)) < (best.count("."), len(best)):
                    self.names[bit] = label

    def net_name(self, bit):
        if isinstance(bit, str):
            return "constant %s" % bit
        return self.names.get(bit, "net %d" % bit)

    def source(self, bit):
        """The bit ahead of the buffers and inverters that drive it, whether it is inverted, and a name for it."""
        inverted = False
        names = []
        while True:
            if bit in self.names and not inverted:
                names.append(self.names[bit])
            if bit not in self.drivers:
                break
            name, port, index = self.drivers[bit]
            cell = self.cells[name]
            if cell["type"] not in ("$buf", "$pos", "$not") or index >= len(cell["connections"]["A"]):
                break
            inverted ^= cell["type"] == "$not"
            bit = cell["connections"]["A"][index]
        label = min(names, key=lambda text: (text.count("."), len(text))) if names else self.net_name(bit)
        return bit, inverted, label

    def register_name(self, name):
        if name.startswith("$driver$"):
            name = name[len("$driver$"):]
        elif name.startswith("$"):
            return self.net_name(self.cells[name]["connections"]["Q"][0])
        return re.sub(r"\[(\d+):\1\]$", r"[\1]", name)

    def fan_in(self, cell, port, index):
        """Input bits on which one output bit depends."""
        kind = cell["type"]
        directions = cell["port_directions"]
        connections = cell["connections"]
        if kind in BITWISE:
            found = []
            for name in ("A", "B", "S"):
                bits = connections.get(name, [])
                if index < len(bits):
                    found.append(bits[index])
                elif bits and parameter(cell, name + "_SIGNED"):
                    found.append(bits[-1])
            return found
        if kind in SELECTS:
            width = parameter(cell, "WIDTH")
            choices = connections["B"]
            found = [connections["A"][index]] + list(connections["S"])
            found += [choices[start + index] for start in range(0, len(choices), width)]
            return found
        if kind in WHOLE_WORD:
            found = []
            for name, bits in connections.items():
                if directions.get(name) == "input":
                    found += bits
            return found
        raise ValueError("cannot trace through a cell of type %s" % kind)

    def cone(self, macro):
        """Registers (with the bits in the cone) and ports that reach the macro's inputs through logic alone."""
        cell = self.cells[macro]
        stack = []
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and port not in CLOCK_PINS:
                stack += bits
        # The cone is taken without the functional mode's constants (scan_en and test_mode at 0), which
        # could only take registers out of it.
        registers = {}
        ports = set()
        seen = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports:
                ports.add(self.ports[bit])
            if bit not in self.drivers:
                continue
            name, port, index = self.drivers[bit]
            driver = self.cells[name]
            kind = driver["type"]
            if kind in REGISTERS:
                registers.setdefault(name, set()).add(index)
            elif kind.startswith(CLOCK_GATES) or kind.startswith("RM_IHPSG13_"):
                # A gated clock is no data, and a macro's output changes only at its clock edge.
                continue
            else:
                try:
                    stack += self.fan_in(driver, port, index)
                except ValueError as error:
                    raise ValueError("%s (%s, in the cone of %s)" % (error, name, macro))
        return registers, sorted(ports)

    def asynchronous_controls(self, name, indices):
        """Set and reset nets of the register's bits in the cone that are not tied inactive."""
        cell = self.cells[name]
        found = []
        for pin, polarity_name in REGISTERS[cell["type"]]:
            bits = cell["connections"][pin]
            if len(bits) > 1:
                bits = [bits[index] for index in sorted(indices) if index < len(bits)]
            inactive = "0" if parameter(cell, polarity_name) else "1"
            polarity = "high" if parameter(cell, polarity_name) else "low"
            action = "set" if pin == "SET" else "reset"
            if pin == "ALOAD":
                loaded = set(cell["connections"]["AD"])
                action = "set" if loaded == {"1"} else "reset" if loaded == {"0"} else "load"
            for bit in bits:
                value, inverted, net = self.source(bit)
                if value in ("0", "1") and inverted:
                    value = "1" if value == "0" else "0"
                if value != inactive:
                    label = "%s %s, active %s" % (action, net, polarity)
                    if label not in found:
                        found.append(label)
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="*", help="Verilog files")
    parser.add_argument("-f", dest="file_list", help="list of Verilog files, one a line")
    parser.add_argument("--top", default="penola_dsc")
    parser.add_argument("--macro", default=MACRO)
    parser.add_argument("--build", default="build/checks/table_inputs")
    parser.add_argument("--yosys", default="yosys")
    options = parser.parse_args()

    try:
        sources = list(options.sources)
        if options.file_list:
            sources += read_list(options.file_list)
        if not sources:
            raise ValueError("no source files")
        for path in sources:
            if not os.path.isfile(path):
                raise ValueError("cannot read %s" % path)
        design = Design(elaborate(options.yosys, sources, options.top, options.build))
        macros = sorted(name for name, cell in design.cells.items() if cell["type"] == options.macro)
        if not macros:
            raise ValueError("no %s in %s" % (options.macro, options.top))
        print("%s: %s, %s, %s after elaboration, %s of %s" % (
            NAME, options.top, count(len(sources), "source file"), count(len(design.cells), "cell"),
            count(len(macros), "instance"), options.macro))

        offending = set()
        empty = []
        for macro in macros:
            registers, ports = design.cone(macro)
            found = []
            for name in sorted(registers, key=design.register_name):
                controls = design.asynchronous_controls(name, registers[name])
                if controls:
                    found.append((design.register_name(name), controls))
                    offending.add(name)
            bits = sum(len(indices) for indices in registers.values())
            print("%s: %s (%s) in the input cone, %d with an asynchronous set or reset; ports %s" % (
                macro, count(len(registers), "register"), count(bits, "bit"), len(found),
                ", ".join(ports) if ports else "none"))
            for register, controls in found:
                print("  %s (%s)" % (register, "; ".join(controls)))
            if not registers:
                empty.append(macro)
    except (OSError, ValueError) as error:
        fail(str(error))
    except KeyError as error:
        fail("the elaborated design lacks %s" % error)

    # Every table is written from registers, so an empty cone means the design was not read as built.
    if empty:
        fail("no register reaches the inputs of %s" % ", ".join(empty))
    if offending:
        fail("asynchronous set or reset on %s in the input cones of the sine-table macros"
             % count(len(offending), "register"))
    print("TABLE INPUTS PASS")


if __name__ == "__main__":
    main()
