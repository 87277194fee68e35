#!/usr/bin/env python3
import argparse
import re
import sys


class ConeError(Exception):
    pass


# LIBRARIES
def read_liberty(path, cells):
    depth = 0
    cell = None
    pin = None
    pin_depth = 0
    for line in open(path):
        text = line.split("/*")[0]
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if match and depth == 1:
            cell = match.group(1)
            cells[cell] = {"pins": {}, "sequential": False, "widths": {}}
        elif cell and depth == 2:
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match:
                pin = match.group(1)
                pin_depth = depth + 1
            elif re.match(r"\s*(ff|latch|statetable)\s*\(", text) or "clock_gating_integrated_cell" in text:
                cells[cell]["sequential"] = True
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", text)
        if match and pin and depth == pin_depth:
            cells[cell]["pins"][pin] = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin and depth < pin_depth:
            pin = None
        if depth <= 1:
            cell = None


# Macros are taken from their LEF, one pin a bit, and count as sequential.
def read_lef(path, cells):
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
            cells[macro] = {"pins": {}, "sequential": True, "widths": {}}
        elif macro and len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
            cells[macro]["pins"][pin] = words[1].lower()
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            if match:
                bus, bit = match.group(1), int(match.group(2))
                cells[macro]["widths"][bus] = max(cells[macro]["widths"].get(bus, 0), bit + 1)
                cells[macro]["pins"][bus] = words[1].lower()
        elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bdh][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped, True)
        elif name is not None:
            yield ("name", name, False)
        elif constant is not None:
            yield ("constant", constant, False)
        elif number is not None:
            yield ("number", number, False)
        else:
            yield ("symbol", symbol, False)


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}      # port bit to direction
        self.port_order = []
        self.widths = {}
        self.escaped = set()
        self.instances = {}  # name to (cell, {pin: [bit nets, LSB first]})
        self.parse(list(tokens(open(path).read())))
        self.connect()

    def parse(self, stream):
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position]

        while position < len(stream):
            kind, value, escaped = take()
            if kind != "name":
                continue
            if value in ("module", "endmodule"):
                if value == "module":
                    self.module = take()[1]
                    while take()[1] != ";":
                        pass
                continue
            if value in ("input", "output", "inout", "wire"):
                width = None
                if peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    width = (high, low)
                while True:
                    kind, name, escaped = take()
                    if escaped:
                        self.escaped.add(name)
                    if width:
                        self.widths[name] = width
                    if value != "wire":
                        high, low = width if width else (None, None)
                        bits = [name] if width is None else [
                            "%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                        for bit in bits:
                            self.ports[bit] = value
                            self.port_order.append(bit)
                    separator = take()[1]
                    if separator == ";":
                        break
                continue
            if value == "assign":
                raise ConeError("assign statements are not expected in a mapped netlist")
            cell = value
            kind, name, escaped = take()
            if peek()[1] != "(":
                raise ConeError("unexpected text after %s %s" % (cell, name))
            take()
            pins = {}
            while True:
                symbol = take()[1]
                if symbol == ")":
                    break
                if symbol == ",":
                    continue
                if symbol != ".":
                    raise ConeError("instance %s: named connections expected" % name)
                pin = take()[1]
                take()
                bits = self.expression(take, peek)
                take()
                pins[pin] = list(reversed(bits))
            take()
            if cell not in self.cells:
                raise ConeError("instance %s is of %s, which no library defines" % (name, cell))
            self.instances[name] = (cell, pins)
            if escaped:
                self.escaped.add(name)

    # Bits of a connection, MSB first
    def expression(self, take, peek):
        if peek()[1] == ")":
            return []
        kind, value, escaped = take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(take, peek))
                symbol = take()[1]
                if symbol == "}":
                    return bits
        if kind == "constant":
            size, digits = value.split("'")
            if digits[0] != "b":
                raise ConeError("constant %s is not binary" % value)
            return ["1'b%s" % digit for digit in digits[1:].replace("_", "").zfill(int(size))]
        if escaped:
            self.escaped.add(value)
        if peek()[1] == "[":
            take()
            bit = int(take()[1])
            take()
            return ["%s[%d]" % (value, bit)]
        if value in self.widths:
            high, low = self.widths[value]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
        return [value]

    def connect(self):
        self.driver = {}
        self.loads = {}
        for name in self.instances:
            for pin, net, direction in self.pin_nets(name):
                if direction is None:
                    raise ConeError("%s has no pin %s" % (self.instances[name][0], pin))
                if direction == "output":
                    if net in self.driver:
                        raise ConeError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def sequential(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def pin_nets(self, name):
        cell, pins = self.instances[name]
        directions = self.cells[cell]["pins"]
        for pin, bits in pins.items():
            for index, net in enumerate(bits):
                pin_bit = pin if len(bits) == 1 and pin not in self.cells[cell]["widths"] else "%s[%d]" % (pin, index)
                yield pin_bit, net, directions.get(pin_bit, directions.get(pin))


# Registers keep the name of the signal they drive; the cell type that
# synthesis appends may differ between the two netlists.
def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def sequential_names(netlist):
    names = {}
    for instance in netlist.instances:
        if netlist.sequential(instance):
            base = register_name(instance)
            if base in names:
                raise ConeError("%s and %s share the register name %s" % (names[base], instance, base))
            names[base] = instance
    return names


# Names as OpenROAD reads them from the netlist: brackets inside an escaped
# name are escaped, bus bits of a port are not.
def database_name(netlist, name):
    if name in netlist.escaped or name in netlist.instances:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


# CUT NETLISTS
# Every register, latch, clock gate and macro is taken out. Its outputs become
# inputs named REGISTER/PIN and its inputs outputs of the same form, so that
# the two netlists can be compared point by point. An input that only one
# netlist has is added, unread, to the other, and an output that only one has
# (the inputs of a new or removed register) is left out.
def cut(netlist, module):
    prefix = module + ":"
    names = {}
    for net in set(netlist.driver) | set(netlist.loads) | set(netlist.ports):
        if net in netlist.driver and netlist.sequential(netlist.driver[net][0]):
            instance, pin = netlist.driver[net]
            names[net] = "%s/%s" % (register_name(instance), pin)
        elif net in netlist.ports:
            names[net] = net
        elif not net.startswith("1'b"):
            names[net] = prefix + net
    inputs = [port for port in netlist.port_order if netlist.ports[port] == "input"]
    inputs.extend(sorted(name for name in set(names.values()) if "/" in name))
    outputs = {port: names[port] for port in netlist.port_order if netlist.ports[port] == "output"}
    for instance in netlist.instances:
        if not netlist.sequential(instance):
            continue
        for pin, net, direction in netlist.pin_nets(instance):
            if direction != "output":
                outputs["%s/%s" % (register_name(instance), pin)] = names.get(net, net)
    body = []
    for index, (instance, (cell, pins)) in enumerate(netlist.instances.items()):
        if netlist.sequential(instance):
            continue
        connections = []
        for pin, bits in pins.items():
            if len(bits) != 1:
                raise ConeError("%s: a bus pin on the combinational cell %s" % (instance, cell))
            connections.append(".%s(%s)" % (pin, ident(names.get(bits[0], bits[0]))))
        body.append("  %s %s (%s);\n" % (cell, ident("%scell_%d" % (prefix, index)), ", ".join(connections)))
    wires = set(names.values()) - set(inputs) - set(outputs)
    return inputs, outputs, wires, body


def ident(name):
    return name if name.startswith("1'b") else "\\%s " % name


def write_cuts(old, new, paths):
    parts = [cut(old, "gold"), cut(new, "gate")]
    inputs = sorted(set(parts[0][0]) | set(parts[1][0]))
    outputs = sorted(set(parts[0][1]) & set(parts[1][1]))
    for module, (own_inputs, own_outputs, wires, body), path in zip(["gold", "gate"], parts, paths):
        with open(path, "w") as stream:
            stream.write("module %s (%s);\n" % (module, ", ".join(ident(port) for port in inputs + outputs)))
            for port in inputs:
                stream.write("  input %s;\n" % ident(port))
            for port in outputs:
                stream.write("  output %s;\n" % ident(port))
            for name in sorted(wires | (set(own_outputs) - set(outputs))):
                stream.write("  wire %s;\n" % ident(name))
            for port, source in own_outputs.items():
                if source != port:
                    stream.write("  assign %s = %s;\n" % (ident(port), ident(source)))
            stream.writelines(body)
            stream.write("endmodule\n")
    return len(outputs)


# CONES
# Synthesis buffers are left out of the copy, as the floorplan removed them from
# the release netlist, and repair buffers the new nets again.
BUFFER = r"sg13g2_buf_\d+$"


# Each changed input pin of a register gets the fan-in cone of its net in the
# new netlist, cut at register and macro outputs and at ports. Cells of the
# cone are copied; nets at the cut are named by what drives them, so that the
# database finds the same signal.
def write_cones(old, new, changed, path, stem):
    old_registers = sequential_names(old)
    new_registers = sequential_names(new)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise ConeError("registers missing from the new netlist, which the patch does not remove: %s"
                        % ", ".join(removed[:10]))

    sinks = []
    for point in changed:
        register, pin = point.rsplit("/", 1)
        if register not in new_registers:
            if point in new.ports:
                raise ConeError("output port %s changed, which the patch does not handle" % point)
            raise ConeError("%s is not a register of the new netlist" % point)
        sinks.append((register, pin))
    for register in added:
        for pin, net, direction in new.pin_nets(new_registers[register]):
            if direction != "output":
                sinks.append((register, pin))

    cells = {}
    nets = {}
    rows = []

    def source(net):
        if net in nets:
            return nets[net]
        if net.startswith("1'b"):
            raise ConeError("a constant %s reaches a cone" % net)
        if net in new.ports:
            nets[net] = "port:%s" % net
            rows.append(("cut", nets[net], "port", net, ""))
        elif net in new.driver:
            instance, pin = new.driver[net]
            if re.match(BUFFER, new.instances[instance][0]):
                nets[net] = source(dict((name, bit) for name, bit, direction in new.pin_nets(instance))["A"])
            elif new.sequential(instance):
                register = register_name(instance)
                owner = old_registers.get(register, new_registers[register])
                netlist = old if register in old_registers else new
                nets[net] = "register:%s/%s" % (register, pin)
                rows.append(("cut", nets[net], "register", database_name(netlist, owner), pin))
            else:
                nets[net] = "%s_net_%d" % (stem, len(nets))
                rows.append(("net", nets[net], "", "", ""))
                copy(instance)
        else:
            raise ConeError("net %s has no driver" % net)
        return nets[net]

    def copy(instance):
        if instance in cells:
            return
        cells[instance] = "%s_cell_%d" % (stem, len(cells))
        cell, pins = new.instances[instance]
        connections = []
        for pin, net, direction in new.pin_nets(instance):
            if direction == "output":
                if net not in nets:
                    nets[net] = "%s_net_%d" % (stem, len(nets))
                    rows.append(("net", nets[net], "", "", ""))
                connections.extend([pin, nets[net]])
        for pin, net, direction in new.pin_nets(instance):
            if direction != "output":
                connections.extend([pin, source(net)])
        rows.append(("cell", cells[instance], cell, " ".join(connections), ""))

    clock_pins = {"CLK", "GATE", "GATE_N"}
    reset_pins = {"RESET_B", "SET_B"}
    for register in added:
        instance = new_registers[register]
        outputs = []
        for pin, net, direction in new.pin_nets(instance):
            if direction == "output":
                nets[net] = "register:%s/%s" % (register, pin)
                rows.append(("cut", nets[net], "register", database_name(new, instance), pin))
                outputs.append("%s=%s" % (pin, database_name(new, net) if net in new.escaped else "-"))
        rows.append(("register", database_name(new, instance), new.instances[instance][0], " ".join(outputs), ""))
    for register, pin in sinks:
        instance = new_registers[register]
        owner = database_name(old, old_registers[register]) if register in old_registers \
            else database_name(new, instance)
        net = dict((name, net) for name, net, direction in new.pin_nets(instance))[pin]
        if pin in clock_pins or (register not in old_registers and pin in reset_pins):
            if register in old_registers:
                raise ConeError("the clock of %s changed, which the patch does not handle" % register)
            partner = database_name(old, old_registers[neighbour(new, old_registers, register, net, pin)])
            rows.append(("clock" if pin in clock_pins else "reset", owner, pin, partner, ""))
            continue
        rows.append(("sink", owner, pin, source(net), "new" if register in added else "changed"))

    order = {"register": 0, "cut": 1, "net": 2, "cell": 3, "sink": 4, "clock": 5, "reset": 6}
    with open(path, "w") as stream:
        for row in sorted(rows, key=lambda row: order[row[0]]):
            stream.write("\t".join(row).rstrip("\t") + "\n")
    return added, sinks, cells


# A new register takes its clock and reset from the trees that serve an
# existing register on the same net of the new netlist, one of its own block
# where there is one.
def neighbour(new, old_registers, register, net, pin):
    block = register.rsplit(".", 1)[0]
    found = sorted(register_name(instance) for instance, load_pin in new.loads.get(net, [])
                   if load_pin == pin and register_name(instance) in old_registers)
    if not found:
        raise ConeError("no existing register shares the %s net %s of %s" % (pin, net, register))
    same_block = [name for name in found if name.rsplit(".", 1)[0] == block]
    return (same_block or found)[0]


# DAMAGED COPY
# The NAND2 that drives the data input of one register becomes a NOR2, which
# has the same pins, so that exactly this register's next state differs.
def write_damaged(netlist, source, path):
    target = None
    for register, instance in sorted(sequential_names(netlist).items()):
        net = dict((pin, net) for pin, net, direction in netlist.pin_nets(instance)).get("D")
        driver = netlist.driver.get(net)
        if driver and netlist.instances[driver[0]][0] == "sg13g2_nand2_1":
            target = (register, driver[0])
            break
    if target is None:
        raise ConeError("no register input is driven by a NAND2")
    damaged = 0
    with open(path, "w") as stream:
        for line in open(source):
            match = re.match(r"(\s*)sg13g2_nand2_1(\s+)\\?(\S+)(\s*\()", line)
            if match and match.group(3) == target[1]:
                line = line.replace("sg13g2_nand2_1", "sg13g2_nor2_1", 1)
                damaged += 1
            stream.write(line)
    if damaged != 1:
        raise ConeError("the gate %s was found %d times" % (target[1], damaged))
    return "%s/D" % target[0]


def read_changed(path):
    points = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            points.append(line.split("\t")[0])
    return points


def libraries(arguments):
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    for path in arguments.lef:
        read_lef(path, cells)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cut", "cones", "damage"])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--old")
    parser.add_argument("--new")
    parser.add_argument("--changed")
    parser.add_argument("--stem", default="eco")
    parser.add_argument("--output", required=True)
    parser.add_argument("--gate-output")
    arguments = parser.parse_args()
    try:
        cells = libraries(arguments)
        old = Netlist(arguments.old, cells)
        if arguments.mode == "damage":
            print(write_damaged(old, arguments.old, arguments.output))
            return
        new = Netlist(arguments.new, cells)
        if arguments.mode == "cut":
            points = write_cuts(old, new, [arguments.output, arguments.gate_output])
            print("eco_cones: %d points to compare, %d and %d registers, latches, clock gates and macros" % (
                points, len(sequential_names(old)), len(sequential_names(new))))
        else:
            added, sinks, copied = write_cones(old, new, read_changed(arguments.changed), arguments.output,
                                               arguments.stem)
            changed = sorted({register for register, pin in sinks} - set(added))
            print("eco_cones: %d changed registers, %d new registers, %d cells in their cones" % (
                len(changed), len(added), len(copied)))
            for register in changed:
                print("eco_cones: changed %s" % register)
            for register in added:
                print("eco_cones: new %s" % register)
    except ConeError as error:
        print("eco_cones: ERROR: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
