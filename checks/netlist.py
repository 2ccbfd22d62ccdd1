"""Flat gate-level netlist as the place-and-route tool writes it, and simulation set-up."""

import os
import re
import subprocess
import sys

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
        if not match:
            raise ValueError("no module %s in %s" % (top, path))
        body = match.group(1)
        self.top = top
        self.ports = []
        self.instances = {}
        self.net_pins = {}
        self.assigns = {}
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                direction, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                for name in names.split(","):
                    self.ports.append((direction, clean(name), width))
                continue
            if statement.startswith(("wire", "reg", "tri", "supply")):
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                self.assigns[clean(assign.group(1))] = clean(assign.group(2))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            cell, name, connections = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
                net = clean(net)
                if net:
                    pins[pin] = net
                    self.net_pins.setdefault(net, []).append((clean(name), pin))
            self.instances[clean(name)] = (cell, pins)
        # An assign joins two nets, so each side sees the other's pins.
        for left, right in self.assigns.items():
            joined = self.net_pins.get(left, []) + self.net_pins.get(right, [])
            self.net_pins[left] = joined
            self.net_pins[right] = joined

    def loads(self, net, inverted=False, seen=None):
        """Input pins behind a net, through buffers and inverters, with their polarity."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for name, pin in self.net_pins.get(net, []):
            cell, pins = self.instances[name]
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "A_DOUT"):
                continue
            if cell.startswith(BUFFERS) and pin == "A" and "X" in pins:
                found += self.loads(pins["X"], inverted, seen)
            elif cell.startswith(INVERTERS) and pin == "A" and "Y" in pins:
                found += self.loads(pins["Y"], not inverted, seen)
            else:
                found.append((name, pin, inverted))
        for left, right in self.assigns.items():
            if right == net:
                found.append((left, "port", inverted))
        if self.is_output_bit(net):
            found.append((net, "port", inverted))
        return found

    def is_output_bit(self, net):
        base = re.sub(r"\[\d+\]$", "", net)
        return any(direction == "output" and name == base for direction, name, _ in self.ports)

    def port_bits(self, direction=None):
        for port_direction, name, width in self.ports:
            if direction and port_direction != direction:
                continue
            yield port_direction, name, width


def kit_models(macros):
    """The kit's cell and SRAM models, from the PDK at run time."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise ValueError("PDK_ROOT is not set")
    kit = os.path.join(root, "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
             os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
    if macros:
        files.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
        files += [os.path.join(kit, "sg13g2_sram", "verilog", macro + ".v") for macro in sorted(macros)]
    for path in files:
        if not os.path.isfile(path):
            raise ValueError("cannot read the model %s" % path)
    return files


def simulate(build, top, files, defines, seconds):
    """Runs the simulator through the hook that CHECK_SIM names, and returns its output."""
    hook = os.environ.get("CHECK_SIM")
    if not hook:
        raise ValueError("no simulator hook (CHECK_SIM is not set)")
    listing = os.path.join(build, top + ".f")
    with open(listing, "w") as handle:
        for define in defines:
            handle.write("+define+%s\n" % define)
        for path in files:
            handle.write(os.path.abspath(path) + "\n")
    log_path = os.path.join(build, top + ".log")
    command = hook.split() + [top, listing]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds, cwd=os.getcwd())
    except subprocess.TimeoutExpired:
        raise ValueError("the simulation ran past %d s" % seconds)
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout, log_path


def testbench_ports(netlist, driven):
    """Declarations and connections for every port of the netlist's top."""
    declarations = []
    connections = []
    for direction, name, width in netlist.port_bits():
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        if direction == "input":
            value = driven.get(name, "'0")
            declarations.append("    logic %s%s = %s;" % (vector, name, value))
        else:
            declarations.append("    wire %s%s;" % (vector, name))
        connections.append(".%s(%s)" % (name, name))
    return declarations, connections


def fail(name, message):
    print("%s: %s" % (name, message))
    print("%s FAIL" % name.upper())
    sys.exit(1)
