#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv")
LATCHES = re.compile(r"^sg13g2_dl[hl]")
CLOCK_GATES = re.compile(r"^sg13g2_slgcp")


# pin directions by cell
def liberty_pins(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {})
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found and cell is not None:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if found and cell is not None and pin is not None:
                    cell.setdefault(pin, found.group(1))
    return cells


class Netlist:
    def __init__(self):
        self.modules = {}

    def read(self, path):
        with open(path) as text:
            source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S)
        source = re.sub(r"//[^\n]*", " ", source)
        tokens = TOKEN.findall(source)
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                position = self.read_module(tokens, position + 1)
            else:
                position += 1

    def read_module(self, tokens, position):
        name = name_of(tokens[position])
        module = {"widths": {}, "directions": {}, "nets": set(), "assigns": [], "cells": []}
        self.modules[name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        statement = []
        while True:
            token = tokens[position]
            position += 1
            if token == "endmodule":
                return position
            if token != ";":
                statement.append(token)
                continue
            self.read_statement(module, statement)
            statement = []

    def read_statement(self, module, words):
        if not words:
            return
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = words[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                net = name_of(word)
                module["nets"].add(net)
                if width:
                    module["widths"][net] = width
                if head != "wire":
                    module["directions"][net] = head
            return
        if head == "assign":
            split = words.index("=")
            module["assigns"].append((words[1:split], words[split + 1:]))
            return
        if len(words) > 1 and words[1] != "(":
            cell = name_of(words[0])
            instance = name_of(words[1])
            pins = {}
            position = 3
            while position < len(words):
                if words[position] == ".":
                    pin = name_of(words[position + 1])
                    depth = 0
                    start = position + 2
                    end = start
                    while True:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = words[start + 1:end]
                    position = end + 1
                else:
                    position += 1
            module["cells"].append((cell, instance, pins))


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# net bits of an expression, most significant first
def bits_of(module, words):
    if not words:
        return []
    if words[0] == "{":
        bits = []
        part = []
        for word in words[1:-1]:
            if word == ",":
                bits.extend(bits_of(module, part))
                part = []
            else:
                part.append(word)
        bits.extend(bits_of(module, part))
        return bits
    found = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", words[0])
    if found:
        digits = found.group(2).replace("_", "").rjust(int(found.group(1)), "0")
        return ["const%s" % digit for digit in digits[-int(found.group(1)):]]
    net = name_of(words[0])
    if len(words) >= 4 and words[1] == "[" and words[3] == "]":
        return ["%s[%s]" % (net, words[2])]
    if len(words) >= 6 and words[1] == "[" and words[3] == ":":
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return ["%s[%d]" % (net, index) for index in range(high, low + step, step)]
    if net in module["widths"]:
        high, low = module["widths"][net]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (net, index) for index in range(high, low + step, step)]
    return [net]


# the flattened design, with nets joined across assigns and module ports
class Design:
    def __init__(self, netlist, top, pins):
        self.netlist = netlist
        self.pins = pins
        self.parent = {}
        self.cells = []
        self.top = netlist.modules[top]
        self.flatten(top, "", {})
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for index, (cell, instance, connections) in enumerate(self.cells):
            for pin, bits in connections.items():
                for bit in bits:
                    net = self.find(bit)
                    if self.pins[cell].get(pin) == "output":
                        self.drivers[net].append((index, pin))
                    else:
                        self.loads[net].append((index, pin))
        self.ports = {}
        self.inputs = {}
        self.outputs = defaultdict(list)
        for port, direction in self.top["directions"].items():
            for bit in bits_of(self.top, [port]):
                self.ports[bit] = (direction, self.find(bit))
                if direction == "input":
                    self.inputs[self.find(bit)] = bit
                else:
                    self.outputs[self.find(bit)].append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("const"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, name, prefix, outside):
        module = self.netlist.modules[name]

        def flat(bit):
            if bit.startswith("const"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module["assigns"]:
            for first, second in zip(bits_of(module, left), bits_of(module, right)):
                self.join(flat(first), flat(second))
        for cell, instance, connections in module["cells"]:
            if cell in self.netlist.modules:
                inner = self.netlist.modules[cell]
                mapping = {}
                for pin, words in connections.items():
                    for port_bit, bit in zip(bits_of(inner, [pin]), bits_of(module, words)):
                        mapping[port_bit] = flat(bit)
                self.flatten(cell, prefix + instance + "/", mapping)
            elif cell in self.pins:
                flat_pins = {pin: [flat(bit) for bit in bits_of(module, words)] for pin, words in connections.items()}
                self.cells.append((cell, prefix + instance, flat_pins))
            else:
                raise SystemExit("no Liberty cell or module %s for %s%s" % (cell, prefix, instance))

    def output_net(self, index, pin):
        bits = self.cells[index][2].get(pin)
        return self.find(bits[0]) if bits else None

    # port and inversions behind a clock pin
    def clock_root(self, index, pin):
        net = self.output_net(index, pin)
        inversions = 0
        for _ in range(200):
            if net in self.inputs:
                return self.inputs[net], inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, "%d drivers on %s" % (len(drivers), net)
            driver, _ = drivers[0]
            cell = self.cells[driver][0]
            if BUFFERS.match(cell):
                net = self.output_net(driver, "A")
            elif INVERTERS.match(cell):
                net = self.output_net(driver, "A")
                inversions += 1
            elif CLOCK_GATES.match(cell):
                net = self.output_net(driver, "CLK")
            else:
                return None, "passes through %s %s" % (cell, self.cells[driver][1])
        return None, "clock path too deep"

    # scan inputs that a net reaches through buffers and inverters
    def scan_targets(self, net, inverted, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        for port in self.outputs.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for index, pin in self.loads.get(net, []):
            cell = self.cells[index][0]
            if pin == "SCD" and "SCE" in self.pins[cell]:
                found.append(("flop", index, inverted))
            elif pin == "D" and LATCHES.match(cell):
                found.append(("latch", index, inverted))
            elif pin == "A" and BUFFERS.match(cell):
                found.extend(self.scan_targets(self.output_net(index, "X"), inverted, seen))
            elif pin == "A" and INVERTERS.match(cell):
                found.extend(self.scan_targets(self.output_net(index, "Y"), not inverted, seen))
        return found


# in quarters of a period from the rising edge: the edge at which a flop takes its input, or the start of the
# half period in which a latch passes it
def open_windows(kind, pin, inversions):
    falling = inversions % 2 == 1
    if kind == "flop":
        return ("edge", 2 if falling else 0)
    high = pin == "GATE"
    if falling:
        high = not high
    return ("level", 0 if high else 2)


# the testbench drives scan_in a quarter period after each rising edge and samples scan_out a quarter period
# before the next one; a falling-edge flop or a latch after a rising-edge flop takes the bit in the same cycle
def shift_cycles(elements):
    time = 1
    for kind, start in elements:
        if kind == "edge":
            time = time + 1
            while time % 4 != start:
                time += 1
        else:
            phase = time % 4
            if not (start <= phase < start + 2):
                while time % 4 != start:
                    time += 1
    cycle = 0
    while 4 * cycle + 3 <= time:
        cycle += 1
    return cycle


# one chain from scan_in[index] to scan_out[index]
def trace(design, index, clocks):
    start = design.ports.get("scan_in[%d]" % index)
    if start is None:
        return None
    net = start[1]
    inverted = False
    elements = []
    flops = []
    latches = 0
    root = None
    last = "its input"
    for _ in range(200000):
        targets = design.scan_targets(net, inverted, set())
        if len(targets) != 1:
            return {"flops": flops, "latches": latches, "fault": "breaks after %s with %d scan loads" % (last, len(targets))}
        kind, target, inverted = targets[0]
        if kind == "port":
            if target != "scan_out[%d]" % index:
                return {"flops": flops, "latches": latches, "fault": "ends at %s" % target}
            if flops and re.search(r"stage1\b", flops[-1]):
                return {"flops": flops, "latches": latches, "fault": "ends on the synchronizer stage %s" % flops[-1]}
            return {"flops": flops, "latches": latches, "fault": None, "cycles": shift_cycles(elements),
                    "inverted": inverted, "clock": root}
        cell, name, _ = design.cells[target]
        pin = "CLK" if kind == "flop" else ("GATE" if "GATE" in design.pins[cell] else "GATE_N")
        port, inversions = design.clock_root(target, pin)
        if port is None:
            return {"flops": flops, "latches": latches, "fault": "clock of %s %s" % (name, inversions)}
        if port not in clocks:
            return {"flops": flops, "latches": latches, "fault": "%s is clocked from %s" % (name, port)}
        if kind == "flop":
            if root is not None and port != root:
                return {"flops": flops, "latches": latches, "fault": "%s is on %s after %s" % (name, port, root)}
            root = port
            flops.append(name)
        else:
            latches += 1
        elements.append(open_windows(kind, pin, inversions))
        last = name
        net = design.output_net(target, "Q")
    return {"flops": flops, "latches": latches, "fault": "does not end"}


# spare cells for metal-only fixes stay off the chains, with their scan pins on tie cells
def spare(instance):
    return instance.rsplit("/", 1)[-1].startswith("spare_")


# the scan enable's buffer tree: every SCE pin must be reached from the port through buffers and pairs of
# inverters alone
def enable_tree(design):
    enables = sum(1 for cell, instance, _ in design.cells if "SCE" in design.pins[cell] and not spare(instance))
    reached = 0
    buffers = 0
    depth = 0
    fanout = 0
    level = [(design.ports["scan_en"][1], False)]
    while level:
        following = []
        for net, inverted in level:
            fanout = max(fanout, len(design.loads.get(net, [])))
            for index, pin in design.loads.get(net, []):
                cell = design.cells[index][0]
                if pin == "SCE" and not inverted:
                    reached += 1
                elif pin == "A" and BUFFERS.match(cell):
                    buffers += 1
                    following.append((design.output_net(index, "X"), inverted))
                elif pin == "A" and INVERTERS.match(cell):
                    buffers += 1
                    following.append((design.output_net(index, "Y"), not inverted))
        if following:
            depth += 1
        level = following
    return enables, reached, buffers, depth, fanout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port of the chains")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--arguments", required=True, help="plusargs for the testbench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    netlist = Netlist()
    for path in options.netlists:
        netlist.read(path)
    design = Design(netlist, options.top, liberty_pins(options.liberty))

    chains = sorted(int(re.search(r"\[(\d+)\]", port).group(1)) for port in design.ports if port.startswith("scan_in["))
    scan_flops = sum(1 for cell, instance, _ in design.cells
                     if "SCD" in design.pins[cell] and "SCE" in design.pins[cell] and not spare(instance))
    spares = sum(1 for cell, instance, _ in design.cells if "SCD" in design.pins[cell] and spare(instance))
    faults = []
    lengths = {}
    on_chains = set()
    arguments = []
    print("chain  clock      flops  latches  shift cycles  fault")
    for index in chains:
        result = trace(design, index, options.clock)
        on_chains.update(result["flops"])
        cycles = result.get("cycles", -1)
        lengths[index] = cycles
        print("%5d  %-9s  %5d  %7d  %12s  %s" % (index, result.get("clock") or "-", len(result["flops"]), result["latches"],
                                                  cycles if cycles >= 0 else "-", result["fault"] or ""))
        if result["fault"]:
            faults.append("chain %d %s" % (index, result["fault"]))
        arguments.append("+length_%d=%d" % (index, cycles))
        arguments.append("+invert_%d=%d" % (index, 1 if result.get("inverted") else 0))
        arguments.append("+tck_%d=%d" % (index, 1 if result.get("clock") == "jtag_tck" else 0))
    if len(on_chains) != scan_flops:
        faults.append("%d of %d scan flip-flops on chains" % (len(on_chains), scan_flops))
    longest = max([cycles for cycles in lengths.values()] + [0])
    arguments.append("+chains=%d" % len(chains))
    arguments.append("+cycles=%d" % (longest + options.margin))
    with open(options.arguments, "w") as out:
        out.write("\n".join(arguments) + "\n")

    enables, reached, buffers, depth, fanout = enable_tree(design)
    if reached != enables:
        faults.append("scan_en reaches %d of %d scan enables" % (reached, enables))

    # Verilog gives nets and instances one name space; some tools refuse a netlist that reuses a name
    for name, module in netlist.modules.items():
        clashes = sorted(module["nets"] & {instance for _, instance, _ in module["cells"]})
        if clashes:
            print("note: %s has %d names of both a net and an instance, such as %s" % (name, len(clashes), clashes[0]))

    print("scan flip-flops: %d, on chains: %d; spare scan flip-flops apart: %d" % (scan_flops, len(on_chains), spares))
    print("scan_en: %d of %d scan enables through %d buffers and inverters, %d levels deep, fanout at most %d"
          % (reached, enables, buffers, depth, fanout))
    for fault in faults:
        print("FAIL trace %s" % fault)
    if faults:
        sys.exit(1)
    print("trace passed")


if __name__ == "__main__":
    main()
