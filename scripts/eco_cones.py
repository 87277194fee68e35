#!/usr/bin/env python3
import argparse
import hashlib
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
            cells[cell] = {"pins": {}, "sequential": False, "widths": {}, "functions": {}}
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
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", text)
        if match and pin and depth == pin_depth:
            cells[cell]["functions"][pin] = match.group(1)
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
            cells[macro] = {"pins": {}, "sequential": True, "widths": {}, "functions": {}}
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


# SIGNATURES
# Every net gets the values that its function takes for pseudo-random values
# of the register, macro and port outputs, which both netlists share by name.
# A net of the new cone whose values equal those of a release net is cut
# there, and the comparison of the patched release netlist with the new one
# proves each such cut afterwards. Nets that are nearly constant over the
# patterns are not matched, because equal values say little about them. With
# 4096 patterns a net of the new scheduler matched a release net of another
# function, which the comparison then refused, so 65536 are drawn.
PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
BALANCE = 64


def variable(name):
    digest = b"".join(hashlib.blake2b(("%s:%d" % (name, part)).encode(), digest_size=64).digest()
                      for part in range(PATTERNS // 512))
    return int.from_bytes(digest, "little")


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.depths = {}
        self.compiled = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.netlist.cells[cell]["functions"].get(pin)
            if text is None:
                raise ConeError("%s has no function for its output %s" % (cell, pin))
            text = re.sub(r"\b1\b", "MASK", text.replace("!", "~").replace("*", "&").replace("+", "|"))
            self.compiled[key] = compile(text, "%s/%s" % key, "eval")
        return self.compiled[key]

    # Nets are evaluated from the cut outwards, without recursion, since the
    # deepest cones of the design run to hundreds of gates.
    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None or self.netlist.sequential(driver[0]):
                if driver is None and top not in self.netlist.ports:
                    raise ConeError("net %s has no driver" % top)
                name = top if driver is None else "%s/%s" % (register_name(driver[0]), driver[1])
                self.values[top] = variable(name)
                self.depths[top] = 0
                stack.pop()
                continue
            instance, pin = driver
            inputs = [(input_pin, input_net) for input_pin, input_net, direction
                      in self.netlist.pin_nets(instance) if direction != "output"]
            missing = [input_net for input_pin, input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            cell = self.netlist.instances[instance][0]
            scope = {"MASK": MASK}
            scope.update((input_pin, self.values[input_net]) for input_pin, input_net in inputs)
            self.values[top] = eval(self.function(cell, pin), {}, scope) & MASK
            level = 0 if re.match(BUFFER, cell) else 1
            self.depths[top] = level + max([self.depths.get(input_net, 0) for input_pin, input_net in inputs] or [0])
            stack.pop()
        return self.values[net]


# Release nets by their values: each function keeps its shallowest net that a
# gate drives, as buffers are gone from the database.
def release_functions(old, signatures):
    found = {}
    for net in sorted(old.driver):
        instance, pin = old.driver[net]
        if old.sequential(instance) or re.match(BUFFER, old.instances[instance][0]):
            continue
        value = signatures.value(net)
        ones = bin(value).count("1")
        if ones < BALANCE or ones > PATTERNS - BALANCE:
            continue
        if value not in found or signatures.depths[net] < signatures.depths[found[value]]:
            found[value] = net
    return found


# CONES
# Synthesis buffers are left out of the copy, as the floorplan removed them from
# the release netlist, and repair buffers the new nets again.
BUFFER = r"sg13g2_buf_\d+$"


# Each changed input pin of a register gets the fan-in cone of its net in the
# new netlist, cut at register and macro outputs, at ports and at nets whose
# function a release gate already drives. Cells of the cone are copied; nets
# at the cut are named by what drives them, so that the database finds the
# same signal. The patched release netlist is built alongside for the proof.
def write_cones(old, new, changed, path, stem, wrong_cut=False):
    old_registers = sequential_names(old)
    new_registers = sequential_names(new)
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise ConeError("registers missing from the new netlist, which the patch does not remove: %s"
                        % ", ".join(removed[:10]))
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    functions = release_functions(old, old_signatures)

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
    patched = {}   # cut or cone net to its net in the patched release netlist
    patched_cells = {}
    matched = []

    def old_net(instance, pin):
        return dict((name, net) for name, net, direction in old.pin_nets(instance))[pin]

    def source(net):
        if net in nets:
            return nets[net]
        if net.startswith("1'b"):
            raise ConeError("a constant %s reaches a cone" % net)
        if net in new.ports:
            nets[net] = "port:%s" % net
            patched[nets[net]] = net
            rows.append(("cut", nets[net], "port", net, ""))
        elif net in new.driver:
            instance, pin = new.driver[net]
            value = None if new.sequential(instance) else new_signatures.value(net)
            if re.match(BUFFER, new.instances[instance][0]):
                nets[net] = source(dict((name, bit) for name, bit, direction in new.pin_nets(instance))["A"])
            elif new.sequential(instance):
                register = register_name(instance)
                owner = old_registers.get(register, new_registers[register])
                netlist = old if register in old_registers else new
                nets[net] = "register:%s/%s" % (register, pin)
                patched[nets[net]] = old_net(owner, pin) if register in old_registers else nets[net]
                rows.append(("cut", nets[net], "register", database_name(netlist, owner), pin))
            elif value in functions:
                match = functions[value]
                if wrong_cut and not matched:
                    match = sorted(functions.values())[0] if sorted(functions.values())[0] != match \
                        else sorted(functions.values())[1]
                owner, owner_pin = old.driver[match]
                nets[net] = "cell:%s/%s" % (owner, owner_pin)
                patched[nets[net]] = match
                matched.append(net)
                rows.append(("cut", nets[net], "cell", database_name(old, owner), owner_pin))
            else:
                nets[net] = "%s_net_%d" % (stem, len(nets))
                patched[nets[net]] = nets[net]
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
                    patched[nets[net]] = nets[net]
                    rows.append(("net", nets[net], "", "", ""))
                connections.extend([pin, nets[net]])
        for pin, net, direction in new.pin_nets(instance):
            if direction != "output":
                connections.extend([pin, source(net)])
        patched_cells[cells[instance]] = (cell, dict(zip(connections[0::2], connections[1::2])))
        rows.append(("cell", cells[instance], cell, " ".join(connections), ""))

    clock_pins = {"CLK", "GATE", "GATE_N"}
    reset_pins = {"RESET_B", "SET_B"}
    patched_registers = {}
    for register in added:
        instance = new_registers[register]
        outputs = []
        connections = {}
        for pin, net, direction in new.pin_nets(instance):
            if direction == "output":
                nets[net] = "register:%s/%s" % (register, pin)
                patched[nets[net]] = nets[net]
                connections[pin] = nets[net]
                rows.append(("cut", nets[net], "register", database_name(new, instance), pin))
                outputs.append("%s=%s" % (pin, database_name(new, net) if net in new.escaped else "-"))
        patched_registers[instance] = (new.instances[instance][0], connections)
        rows.append(("register", database_name(new, instance), new.instances[instance][0], " ".join(outputs), ""))
    sink_pins = {}
    for register, pin in sinks:
        instance = new_registers[register]
        owner = database_name(old, old_registers[register]) if register in old_registers \
            else database_name(new, instance)
        target = old_registers.get(register, instance)
        net = dict((name, net) for name, net, direction in new.pin_nets(instance))[pin]
        if pin in clock_pins or (register not in old_registers and pin in reset_pins):
            if register in old_registers:
                raise ConeError("the clock of %s changed, which the patch does not handle" % register)
            partner = old_registers[neighbour(new, old_registers, register, net, pin)]
            patched_registers[instance][1][pin] = old_net(partner, pin)
            rows.append(("clock" if pin in clock_pins else "reset", owner, pin, database_name(old, partner), ""))
            continue
        driver = source(net)
        sink_pins[(target, pin)] = patched[driver]
        if target in patched_registers:
            patched_registers[target][1][pin] = patched[driver]
        rows.append(("sink", owner, pin, driver, "new" if register in added else "changed"))

    order = {"register": 0, "cut": 1, "net": 2, "cell": 3, "sink": 4, "clock": 5, "reset": 6}
    with open(path, "w") as stream:
        for row in sorted(rows, key=lambda row: order[row[0]]):
            stream.write("\t".join(row).rstrip("\t") + "\n")

    # PATCHED RELEASE NETLIST
    # The release netlist with the copied cells and new registers added and
    # the changed pins moved to the cones. Dead release gates stay, as they
    # change no compared point.
    result = object.__new__(Netlist)
    result.cells = old.cells
    result.module = old.module
    result.ports = dict(old.ports)
    result.port_order = list(old.port_order)
    result.widths = dict(old.widths)
    result.escaped = set(old.escaped)
    result.instances = dict(old.instances)
    for (target, pin), net in sink_pins.items():
        if target in old.instances:
            cell, pins = old.instances[target]
            pins = dict(pins)
            pins[pin] = [net]
            result.instances[target] = (cell, pins)
    for name, (cell, pins) in list(patched_cells.items()) + list(patched_registers.items()):
        result.instances[name] = (cell, dict((pin, [patched.get(net, net)]) for pin, net in pins.items()))
    result.connect()
    return added, sinks, cells, matched, result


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
    parser.add_argument("--check-output")
    parser.add_argument("--wrong-cut", action="store_true")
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
            added, sinks, copied, matched, patched = write_cones(
                old, new, read_changed(arguments.changed), arguments.output, arguments.stem, arguments.wrong_cut)
            changed = sorted({register for register, pin in sinks} - set(added))
            print("eco_cones: %d changed registers, %d new registers, %d cells in their cones, %d cuts at release nets"
                  % (len(changed), len(added), len(copied), len(matched)))
            if arguments.check_output:
                points = write_cuts(patched, new, [arguments.check_output, arguments.gate_output])
                print("eco_cones: %d points of the patched release netlist to compare" % points)
            for register in changed:
                print("eco_cones: changed %s" % register)
            for register in added:
                print("eco_cones: new %s" % register)
    except ConeError as error:
        print("eco_cones: ERROR: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
