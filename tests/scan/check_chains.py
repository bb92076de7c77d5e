#!/usr/bin/env python3
"""Structural check of the stitched scan chains against the recorded order."""

import argparse
import re
import sys

CHAINS_PER_CLOCK = {"core_clk": 14, "mem_clk": 2}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg)?\s*(\[[^\]]*\])?\s*([^;]*)")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
ASSIGN = re.compile(r"^\s*assign\s+(\w+)\s*=\s*([\w\s~&|^()]+);\s*$")


class NetlistError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def single_input_function(inputs, outputs, assigns):
    """Output of a one-input cell for inputs 0 and 1, from its assign statements."""
    values = []
    for value in (0, 1):
        known = {inputs[0]: value}
        pending = list(assigns)
        while pending:
            progress = False
            for target, expression in list(pending):
                names = re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", expression)
                if all(name in known for name in names):
                    try:
                        known[target] = eval(expression, {"__builtins__": {}}, dict(known)) & 1
                    except Exception:
                        return None
                    pending.remove((target, expression))
                    progress = True
            if not progress:
                return None
        if outputs[0] not in known:
            return None
        values.append(known[outputs[0]])
    return tuple(values)


def read_models(paths):
    """Pin directions of every cell model, and which cells are plain buffers or inverters."""
    directions = {}
    buffers = {}
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    module = match.group(1)
                    directions[module] = {}
                    assigns = []
                    opaque = False
                    continue
                if module is None:
                    continue
                if line.strip().startswith("endmodule"):
                    pins = directions[module]
                    inputs = [pin for pin, way in pins.items() if way == "input"]
                    outputs = [pin for pin, way in pins.items() if way == "output"]
                    if len(inputs) == 1 and len(outputs) == 1 and not opaque:
                        function = single_input_function(inputs, outputs, assigns)
                        if function == (0, 1):
                            buffers[module] = (inputs[0], outputs[0], False)
                        elif function == (1, 0):
                            buffers[module] = (inputs[0], outputs[0], True)
                    module = None
                    continue
                match = DECLARATION.match(line)
                if match:
                    for name in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", match.group(3)):
                        if name not in ("wire", "reg"):
                            directions[module][name] = match.group(1)
                    continue
                match = ASSIGN.match(line)
                if match:
                    assigns.append(match.groups())
                elif re.search(r"\b(always|initial|assign)\b", line):
                    opaque = True
    return directions, buffers


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_range(tokens, position):
    """Reads [msb:lsb] at position; returns (msb, lsb, next position)."""
    if tokens[position] != "[":
        return None, None, position
    end = tokens.index("]", position)
    inside = tokens[position + 1:end]
    if len(inside) != 3 or inside[1] != ":":
        raise NetlistError("unexpected range " + " ".join(inside))
    return int(inside[0]), int(inside[2]), end + 1


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = strip_comments(handle.read())
        self.tokens = TOKEN.findall(text)
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse()

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        return [name]

    def reference(self, position):
        """Reads one connection expression; returns (list of net bits, next position)."""
        tokens = self.tokens
        token = tokens[position]
        if token == "{":
            nets = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.reference(position)
                nets.extend(part)
            return nets, position + 1
        if token == ")":
            return [], position
        if "'" in token:
            width = int(token.split("'")[0])
            value = token.split("'")[1][1:]
            return ["constant:" + value] * width, position + 1
        if token.startswith("\\"):
            return [token[1:]], position + 1
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError("unexpected token '%s' in a connection" % token)
        if tokens[position + 1] == "[":
            end = tokens.index("]", position + 1)
            inside = tokens[position + 2:end]
            if len(inside) == 1:
                return ["%s[%s]" % (token, inside[0])], end + 1
            msb, lsb = int(inside[0]), int(inside[2])
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (token, bit) for bit in range(msb, lsb + step, step)], end + 1
        return self.bits(token), position + 1

    def names(self, position):
        """Reads a declaration's comma-separated names up to the semicolon."""
        names = []
        while self.tokens[position] != ";":
            token = self.tokens[position]
            if token != ",":
                names.append(token[1:] if token.startswith("\\") else token)
            position += 1
        return names, position + 1

    def parse(self):
        tokens = self.tokens
        if "module" not in tokens:
            raise NetlistError("no module in the netlist")
        position = tokens.index("module") + 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                msb, lsb, position = parse_range(tokens, position + 1)
                names, position = self.names(position)
                for name in names:
                    if msb is not None:
                        self.widths[name] = (msb, lsb)
                    if token != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = token
                continue
            if token == "assign":
                target, position = self.reference(position + 1)
                if tokens[position] != "=":
                    raise NetlistError("unexpected assign")
                source, position = self.reference(position + 1)
                if tokens[position] != ";":
                    raise NetlistError("unexpected assign")
                if len(target) != len(source):
                    raise NetlistError("assign of unequal widths")
                self.assigns.extend(zip(target, source))
                position += 1
                continue

            # Cell instance
            cell = token
            name = tokens[position + 1]
            name = name[1:] if name.startswith("\\") else name
            if tokens[position + 2] != "(":
                raise NetlistError("unexpected statement at '%s %s'" % (cell, name))
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise NetlistError("instance %s: expected a named pin" % name)
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise NetlistError("instance %s: bad pin %s" % (name, pin))
                nets, position = self.reference(position + 3)
                if tokens[position] != ")":
                    raise NetlistError("instance %s: bad connection of %s" % (name, pin))
                pins[pin] = nets
                position += 1
            if tokens[position + 1] != ";":
                raise NetlistError("instance %s: missing semicolon" % name)
            position += 2
            if name in self.instances:
                raise NetlistError("instance %s appears twice" % name)
            self.instances[name] = (cell, pins)
        raise NetlistError("no endmodule")


class Graph:
    def __init__(self, netlist, directions, buffers):
        self.netlist = netlist
        self.buffers = buffers
        self.driver = {}
        self.loads = {}
        self.missing = set()
        self.physical = set()
        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                if any(pins.values()):
                    self.missing.add(cell)
                else:
                    self.physical.add(cell)
                continue
            for pin, nets in pins.items():
                way = directions[cell].get(pin)
                if way is None:
                    raise NetlistError("cell %s has no pin %s (instance %s)" % (cell, pin, name))
                for net in nets:
                    if way == "output":
                        self.driver[net] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for target, source in netlist.assigns:
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))
        for bit, way in netlist.ports.items():
            if way == "input":
                self.driver[bit] = ("port", bit)

    def forward(self, net):
        """Endpoints reached from a net through buffers and inverters: (kind, name, inversions)."""
        endpoints = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and self.netlist.ports.get(current) == "output":
                endpoints.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                if name == "assign":
                    stack.append((pin, inversions))
                    continue
                cell, pins = self.netlist.instances[name]
                if cell.startswith("SDF") and pin == "SI":
                    endpoints.append(("flop", name, inversions))
                elif cell in self.buffers and pin == self.buffers[cell][0]:
                    output = pins.get(self.buffers[cell][1], [])
                    if output:
                        stack.append((output[0], inversions + int(self.buffers[cell][2])))
        return endpoints

    def source(self, net, through_gates):
        """Port that drives a net through buffers, inverters and (if allowed) clock gates."""
        inversions = 0
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                return None, inversions, "net %s has no driver" % net
            if driver[0] == "port":
                return driver[1], inversions, ""
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, pins = self.netlist.instances[driver[1]]
            if cell in self.buffers:
                inversions += int(self.buffers[cell][2])
                net = pins[self.buffers[cell][0]][0]
            elif through_gates and cell.startswith("ICG") and driver[2] == "GCLK":
                net = pins["CLK"][0]
            else:
                return None, inversions, "net %s is driven by %s (%s)" % (net, driver[1], cell)
        return None, inversions, "no source within 256 stages"


def read_order(path):
    chains = {}
    clocks = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                problems.append("%s line %d is not '<chain> <clock> <instance>'" % (path, number))
                continue
            chain = int(fields[0])
            clocks.setdefault(chain, set()).add(fields[1])
            chains.setdefault(chain, []).append(unescape(fields[2]))
    return chains, clocks, problems


def check_chain(graph, chain, recorded, recorded_clocks, scan_flops):
    """Returns (clock, inversions, list of faults) for one chain."""
    faults = []
    clock = sorted(recorded_clocks)[0] if recorded_clocks else "none"
    if len(recorded_clocks) != 1:
        faults.append("recorded with clocks %s" % " ".join(sorted(recorded_clocks)))

    # Clock and scan enable of every flop
    for name in recorded:
        if name not in scan_flops:
            faults.append("%s is not a scan flop of the netlist" % name)
            continue
        pins = graph.netlist.instances[name][1]
        port, inversions, reason = graph.source(pins["CLK"][0], True)
        if port is None:
            faults.append("clock of %s: %s" % (name, reason))
        elif port != clock or inversions % 2:
            faults.append("%s is clocked by %s%s, not %s" % (name, "inverted " if inversions % 2 else "", port, clock))
        port, inversions, reason = graph.source(pins["SE"][0], False)
        if port != "scan_en" or inversions % 2:
            faults.append("scan enable of %s does not come from scan_en (%s)" % (name, reason or port))

    # Path from scan_in through the recorded flops to scan_out
    inversions = 0
    net = "scan_in[%d]" % chain
    expected = [("flop", name) for name in recorded] + [("port", "scan_out[%d]" % chain)]
    for step, target in enumerate(expected):
        endpoints = graph.forward(net)
        if len(endpoints) != 1:
            found = ", ".join("%s %s" % (kind, name) for kind, name, _ in endpoints) or "nothing"
            faults.append("stage %d: %s reaches %s, expected %s %s" % (step, net, found, target[0], target[1]))
            break
        kind, name, added = endpoints[0]
        if (kind, name) != target:
            faults.append("stage %d: %s reaches %s %s, expected %s %s" % (step, net, kind, name, target[0], target[1]))
            break
        inversions += added
        if kind == "flop":
            inversions += 1
            net = graph.netlist.instances[name][1]["QN"][0]
    return clock, inversions, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--stubs", required=True, help="empty modules for physical-only cells")
    arguments = parser.parse_args()

    try:
        directions, buffers = read_models(arguments.models)
        netlist = Netlist(arguments.netlist)
        graph = Graph(netlist, directions, buffers)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print("structure: cannot read the netlist: %s" % error)
        return 2
    if graph.missing:
        print("structure: no model for cells %s" % " ".join(sorted(graph.missing)))
        return 2
    chains, clocks, problems = read_order(arguments.order)
    failed = bool(problems)
    for problem in problems:
        print("structure: " + problem)

    # Every scan flop in exactly one chain
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell.startswith("SDF")}
    owner = {}
    for chain, names in chains.items():
        for name in names:
            if name in owner:
                print("structure: %s is recorded in chains %d and %d" % (name, owner[name], chain))
                failed = True
            owner[name] = chain
    unrecorded = sorted(scan_flops - set(owner))
    if unrecorded:
        print("structure: %d scan flops are in no chain, first %s" % (len(unrecorded), unrecorded[0]))
        failed = True
    expected_chains = sum(CHAINS_PER_CLOCK.values())
    if sorted(chains) != list(range(expected_chains)):
        print("structure: recorded chains are %s, expected 0 to %d" % (sorted(chains), expected_chains - 1))
        failed = True

    # Chains one by one
    rows = []
    chains_on = {}
    for chain in range(expected_chains):
        recorded = chains.get(chain, [])
        clock, inversions, faults = check_chain(graph, chain, recorded, clocks.get(chain, set()), scan_flops)
        chains_on[clock] = chains_on.get(clock, 0) + 1
        if not recorded:
            faults.append("no flops recorded")
        status = "FAIL" if faults else "PASS"
        failed = failed or bool(faults)
        print("structure: chain %d %s %d flops, %d inversions, %s" % (chain, clock, len(recorded), inversions, status))
        for fault in faults[:5]:
            print("structure: chain %d: %s" % (chain, fault))
        if len(faults) > 5:
            print("structure: chain %d: %d more faults" % (chain, len(faults) - 5))
        rows.append((chain, clock, len(recorded), inversions % 2, not faults))
    for clock, count in CHAINS_PER_CLOCK.items():
        if chains_on.get(clock, 0) != count:
            print("structure: %d chains on %s, expected %d" % (chains_on.get(clock, 0), clock, count))
            failed = True

    # Testbench table: {structure pass, parity, length} per chain
    with open(arguments.table, "w") as handle:
        for chain, clock, length, parity, passed in rows:
            handle.write("%08x\n" % ((int(passed) << 20) | (parity << 16) | min(length, 0xFFFF)))
    with open(arguments.stubs, "w") as handle:
        for cell in sorted(graph.physical):
            handle.write("module %s ();\nendmodule\n\n" % cell)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
