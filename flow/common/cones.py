#!/usr/bin/env python3
# ============================================================================
# cones.py  Register fan-in cones of a synthesized netlist
# ============================================================================
"""Reads Yosys netlists of the top (write_verilog -noattr).

  cones.py diff OLD.v NEW.v
      lists the registers whose fan-in cones differ in structure
  cones.py tcl NEW.v REGISTERS OUT.tcl
      writes the cones of the registers and output ports named in
      REGISTERS (a port as port:NAME) as Tcl lists
"""

import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
STORAGE = ("DFF", "SDF", "ICG", "DLL", "DHL")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+) +\($")
CONNECTION = re.compile(r"^    \.(\w+)\((.*?)\),?$")
PORT = re.compile(r"^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);$")


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def function_of(master):
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master)


def is_gate(master):
    return "_ASAP7_75t_" in master and not master.startswith(STORAGE)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.cells = {}     # name -> (master, {pin: net})
        self.driver = {}    # net -> (cell, pin) or ("port", net)
        self.inputs = set()
        self.outputs = set()
        current = None
        with open(path) as source:
            for line in source:
                line = line.rstrip("\n")
                match = PORT.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    ports = self.inputs if direction == "input" else self.outputs
                    if high is None:
                        ports.add(strip(name))
                    else:
                        for bit in range(int(low), int(high) + 1):
                            ports.add(f"{strip(name)}[{bit}]")
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = strip(match.group(2))
                    self.cells[current] = (match.group(1), {})
                    continue
                if current is not None:
                    match = CONNECTION.match(line)
                    if match:
                        pin, net = match.groups()
                        if net:
                            self.cells[current][1][pin] = strip(net)
                    elif line.strip() == ");":
                        current = None
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and "_ASAP7_75t_" in master:
                    self.driver[net] = (name, pin)
        for net in self.inputs:
            self.driver[net] = ("port", net)

    def registers(self):
        return sorted(name for name, (master, _) in self.cells.items() if master.startswith("DFF"))

    def leaf(self, net):
        """The name of a cone leaf, or None where a gate drives the net."""
        if net in ("1'b0", "1'b1"):
            return net
        source = self.driver.get(net)
        if source is None:
            return f"undriven:{net}"
        cell, pin = source
        if cell == "port":
            return f"port:{net}"
        master = self.cells[cell][0]
        if is_gate(master):
            return None
        return f"cell:{cell}/{pin}"

    def cone(self, net, found):
        """Gates of the fan-in cone of one net, added to found."""
        stack = [net]
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            cell = self.driver[net][0]
            if cell in found:
                continue
            found.add(cell)
            for pin, input_net in self.cells[cell][1].items():
                if pin not in OUTPUT_PINS:
                    stack.append(input_net)
        return found

    def signature(self, net, memo):
        """A hash of the cone's structure, with leaves by name and gates by
        function, so that sizes, flavours and buffers do not count."""
        if net in memo:
            return memo[net]
        order = [net]
        pending = [net]
        while pending:
            item = pending.pop()
            if self.leaf(item) is not None or item in memo:
                continue
            cell = self.driver[item][0]
            for pin, input_net in self.cells[cell][1].items():
                if pin not in OUTPUT_PINS and input_net not in memo:
                    order.append(input_net)
                    pending.append(input_net)
        for item in reversed(order):
            if item in memo:
                continue
            leaf = self.leaf(item)
            if leaf is not None:
                memo[item] = leaf
                continue
            cell, out_pin = self.driver[item]
            master, pins = self.cells[cell]
            if function_of(master) in BUFFERS:
                memo[item] = memo[pins["A"]]
                continue
            text = function_of(master) + "." + out_pin + "(" + ",".join(
                f"{pin}={memo[pins[pin]]}" for pin in sorted(pins) if pin not in OUTPUT_PINS) + ")"
            memo[item] = hashlib.sha1(text.encode()).hexdigest()[:16]
        return memo[net]


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def diff(old_path, new_path):
    old, new = Netlist(old_path), Netlist(new_path)
    old_memo, new_memo = {}, {}
    changed = []
    for register in sorted(set(old.registers()) | set(new.registers())):
        if register not in old.cells or register not in new.cells:
            changed.append((register, "only in one netlist"))
            continue
        old_d = old.cells[register][1].get("D")
        new_d = new.cells[register][1].get("D")
        if old.signature(old_d, old_memo) != new.signature(new_d, new_memo):
            changed.append((register, "cone differs"))
    ports = []
    for port in sorted(old.outputs | new.outputs):
        if port not in old.outputs or port not in new.outputs:
            ports.append((port, "only in one netlist"))
        elif old.signature(port, old_memo) != new.signature(port, new_memo):
            ports.append((port, "cone differs"))
    for register, why in changed:
        print(f"{register}  {why}")
    for port, why in ports:
        print(f"port:{port}  {why}")
    print(f"# {len(changed)} of {len(new.registers())} registers and "
          f"{len(ports)} of {len(new.outputs)} output ports differ")


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(new_path, register_file, out_path):
    new = Netlist(new_path)
    with open(register_file) as listing:
        names = [line.split()[0] for line in listing
                 if line.strip() and not line.startswith("#")]
    registers = [name for name in names if not name.startswith("port:")]
    ports = [name[len("port:"):] for name in names if name.startswith("port:")]
    gates = set()
    for register in registers:
        if register not in new.cells:
            sys.exit(f"cones.py: register {register} not in {new_path}")
        new.cone(new.cells[register][1]["D"], gates)
    for port in ports:
        if port not in new.outputs or new.leaf(port) is not None:
            sys.exit(f"cones.py: {port} is not an output port driven by a gate in {new_path}")
        new.cone(port, gates)

    nets = set(ports)
    for gate in gates:
        nets.update(new.cells[gate][1].values())
    for register in registers:
        nets.add(new.cells[register][1]["D"])
    leaves = sorted(net for net in nets if new.leaf(net) is not None)
    inner = sorted(net for net in nets if new.leaf(net) is None)

    with open(out_path, "w") as out:
        out.write(f"# Generated by flow/common/cones.py from {new_path}\n")
        out.write(f"# and {register_file}: {len(registers)} registers, {len(ports)} output ports,\n")
        out.write(f"# {len(gates)} gates, {len(inner)} nets inside the cones, {len(leaves)} leaf nets\n\n")
        out.write("set cone_registers {\n")
        for register in registers:
            out.write(f"    {{{tcl_word(register)} {tcl_word(new.cells[register][1]['D'])}}}\n")
        out.write("}\n\nset cone_ports {\n")
        for port in ports:
            out.write(f"    {tcl_word(port)}\n")
        out.write("}\n\nset cone_gates {\n")
        for gate in sorted(gates):
            master, pins = new.cells[gate]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl_word(gate)} {master} {{{connections}}}}}\n")
        out.write("}\n\nset cone_leaves {\n")
        for net in leaves:
            out.write(f"    {{{tcl_word(net)} {tcl_word(new.leaf(net))}}}\n")
        out.write("}\n")
    print(f"{len(registers)} registers, {len(ports)} output ports, {len(gates)} gates, "
          f"{len(inner)} inner nets, {len(leaves)} leaves")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "diff":
        diff(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "tcl":
        write_tcl(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(__doc__)
