#!/usr/bin/env python3
# Scan chain tracer

import argparse
import fnmatch
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
BUFFERS = {"buf", "bufbuf", "clkbuf", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50",
           "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s", "dlymetal6s4s", "dlymetal6s6s",
           "probe_p", "lpflow_clkbufkapwr"}
INVERTERS = {"inv", "clkinv", "clkinvlp", "bufinv", "lpflow_clkinvkapwr"}
CLOCK_GATES = {"sdlclkp", "dlclkp"}

# Shift timing in ns from the rising edge of each cycle. The testbench takes
# these from the generated include.
PERIOD = 40
DRIVE_TIME = 10
SAMPLE_TIME = 39

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)",
                   re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.aliases = {}

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while net != root:
            net, self.aliases[net] = self.aliases[net], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.aliases[first] = second


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped:
            yield "name", escaped[1:], match.start(), match.end()
        elif name:
            yield "name", name, match.start(), match.end()
        elif number:
            yield "number", number, match.start(), match.end()
        elif other:
            yield "symbol", other, match.start(), match.end()


def constant_bits(text):
    if "'" not in text:
        return ["1'b" + bit for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in "xX" else "zzzz" if digit in "zZ" else format(int(digit, 16), "04b")
                       for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    stream = tokens(text)
    pending = []

    def take():
        if pending:
            return pending.pop()
        return next(stream)

    def expect(symbol):
        token = take()
        if token[1] != symbol:
            raise SyntaxError(f"{path}: expected '{symbol}' at offset {token[2]}, found '{token[1]}'")

    def read_range():
        token = take()
        if token[1] != "[":
            pending.append(token)
            return None
        first = int(take()[1])
        token = take()
        if token[1] == ":":
            second = int(take()[1])
            expect("]")
            return first, second
        return first, None

    def expand(name, selected):
        if selected is None:
            if name in netlist.ranges:
                high, low = netlist.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        high, low = selected
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_expression():
        # Return the bits of one connection, most significant first.
        token = take()
        if token[1] == "{":
            bits = []
            while True:
                bits += read_expression()
                token = take()
                if token[1] == "}":
                    return bits
                if token[1] != ",":
                    raise SyntaxError(f"{path}: bad concatenation at offset {token[2]}")
        if token[0] == "number":
            return constant_bits(token[1])
        if token[0] == "name":
            return expand(token[1], read_range())
        pending.append(token)
        return []

    def skip_statement():
        while take()[1] != ";":
            pass

    for kind, word, start, end in stream:
        if kind != "name":
            continue
        if word == "module":
            skip_statement()
        elif word in ("input", "output", "inout"):
            selected = read_range()
            while True:
                name = take()[1]
                if selected:
                    netlist.ranges[name] = selected
                for bit in expand(name, selected):
                    netlist.ports[bit] = word
                if take()[1] == ";":
                    break
        elif word == "wire":
            selected = read_range()
            while True:
                name = take()[1]
                if selected:
                    netlist.ranges[name] = selected
                if take()[1] == ";":
                    break
        elif word == "assign":
            left = read_expression()
            expect("=")
            right = read_expression()
            expect(";")
            for target, source in zip(left, right):
                netlist.join(target, source)
        elif word == "endmodule":
            break
        else:
            cell = word
            instance = take()[1]
            netlist.cells[instance] = cell
            connections = {}
            spans = {}
            expect("(")
            while True:
                token = take()
                if token[1] == ")":
                    break
                if token[1] == ",":
                    continue
                pin = take()[1]
                expect("(")
                opened = take()
                pending.append(opened)
                bits = read_expression()
                closed = take()
                if closed[1] != ")":
                    raise SyntaxError(f"{path}: bad connection {instance}.{pin} at offset {closed[2]}")
                spans[pin] = (opened[2], closed[2])
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
            expect(";")
            netlist.pins[instance] = connections
            netlist.spans[instance] = spans

    # resolve assigned nets
    for connections in netlist.pins.values():
        for pin, net in connections.items():
            connections[pin] = netlist.find(net)
    return netlist, text


def read_models(paths):
    # Return the output pins and all pins of every module in the cell and macro models.
    models = {}
    module = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
    declaration = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in module.finditer(text):
            outputs, pins = models.setdefault(match.group(1), (set(), set()))
            pins.update(re.findall(r"\w+", re.sub(r"`\w+", "", match.group(2))))
            for declared in declaration.findall(match.group(3)):
                outputs.update(name.strip() for name in declared.split(",") if name.strip())
    return models


def base_name(cell):
    if not cell.startswith(PREFIX):
        return cell
    return re.sub(r"_\d+$", "", cell[len(PREFIX):])


def read_plan(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set\s+scan_chains\s*\{([^}]*)\}", text)
    pattern = re.search(r"set\s+synchronizer_first_stage\s*\{([^}]*)\}", text)
    if not match:
        sys.exit(f"trace: no scan_chains in {path}")
    fields = match.group(1).split()
    plan = {int(fields[index]): fields[index + 1] for index in range(0, len(fields), 2)}
    return plan, pattern.group(1) if pattern else "*stage1*"


class Tracer:
    def __init__(self, netlist, models, verbose=True):
        self.netlist = netlist
        self.verbose = verbose
        self.loads = {}
        self.drivers = {}
        self.port_of = {}
        self.failures = []
        self.reported = set()
        for instance, connections in netlist.pins.items():
            cell_outputs = models.get(netlist.cells[instance], (set(), set()))[0]
            for pin, net in connections.items():
                if pin.split("[")[0] in cell_outputs:
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, direction in netlist.ports.items():
            net = netlist.find(port)
            self.port_of.setdefault(net, []).append((port, direction))
            if direction == "input":
                self.drivers.setdefault(net, []).append((port, None))
        for cell in sorted(set(netlist.cells.values()) - set(models)):
            self.fail(f"no model for cell {cell}")
        self.flops = sorted(instance for instance, cell in netlist.cells.items()
                            if "SCD" in models.get(cell, (set(), set()))[1])
        self.clocks = {}

    def report(self, line):
        if self.verbose:
            print(line, flush=True)

    def fail(self, message):
        self.failures.append(message)
        self.report(f"trace: FAIL {message}")

    def net(self, instance, pin):
        return self.netlist.pins[instance].get(pin)

    def check_drivers(self, chain, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1 and net not in self.reported:
            self.reported.add(net)
            ports = [port for port, _ in self.port_of.get(net, [])]
            names = ", ".join(instance + (f" {pin}" if pin else "") for instance, pin in drivers)
            self.fail(f"chain {chain} runs through net {net}" + (f" ({', '.join(ports)})" if ports else "")
                      + f", which has {len(drivers)} drivers: {names}")

    def successors(self, chain, net, parity):
        # Return the scan inputs and scan outputs that a net reaches through buffers and inverters.
        found = []
        queue = [(net, parity)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net is None or net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            self.check_drivers(chain, net)
            for port, direction in self.port_of.get(net, []):
                if direction == "output" and port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for instance, pin in self.loads.get(net, []):
                kind = base_name(self.netlist.cells[instance])
                if pin == "SCD":
                    found.append(("flop", instance, parity))
                elif pin == "A" and kind in BUFFERS:
                    queue.append((self.net(instance, "X"), parity))
                elif pin == "A" and kind in INVERTERS:
                    queue.append((self.net(instance, "Y"), parity ^ 1))
        return found

    def source(self, net, through_gates):
        # Return the input port behind a net and the inversion on the way, or None and the blocking cell.
        inversion = 0
        for _ in range(64):
            if net is None:
                return None, "no net", inversion
            if net.startswith("1'b"):
                return None, f"constant {net}", inversion
            for port, direction in self.port_of.get(net, []):
                if direction == "input":
                    return port, None, inversion
            if net not in self.drivers:
                return None, f"undriven net {net}", inversion
            instance, pin = self.drivers[net][0]
            kind = base_name(self.netlist.cells[instance])
            if kind in BUFFERS:
                net = self.net(instance, "A")
            elif kind in INVERTERS:
                net = self.net(instance, "A")
                inversion ^= 1
            elif kind in CLOCK_GATES and through_gates:
                net = self.net(instance, "CLK")
            else:
                return None, f"{self.netlist.cells[instance]} {instance}", inversion
        return None, "a loop", inversion

    def clock(self, flop):
        # Return the clock port of a flip-flop and whether it captures on the rising edge.
        pin = "CLK" if "CLK" in self.netlist.pins[flop] else "CLK_N"
        net = self.net(flop, pin)
        if net not in self.clocks:
            self.clocks[net] = self.source(net, True)
        port, blocker, inversion = self.clocks[net]
        if pin == "CLK_N":
            inversion ^= 1
        return port, blocker, inversion == 0

    def trace(self, chain):
        # Follow one chain from scan_in to scan_out and return its flip-flops with their input parity.
        start = f"scan_in[{chain}]"
        if start not in self.netlist.ports:
            self.fail(f"chain {chain} has no port {start}")
            return None, None
        members = []
        parity = 0
        candidates = self.successors(chain, self.netlist.find(start), 0)
        owned = set()
        while True:
            after = members[-1][0] if members else start
            if not candidates:
                self.fail(f"chain {chain} is broken after {after}, which reaches no scan input and no scan_out")
                return None, None
            if len(candidates) > 1:
                names = ", ".join(target for _, target, _ in candidates[:4])
                self.fail(f"chain {chain} forks after {after} into {names}")
                return None, None
            kind, target, parity = candidates[0]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    self.fail(f"chain {chain} ends at {target}")
                    return None, None
                return members, parity
            if target in owned:
                self.fail(f"chain {chain} loops back to {target}")
                return None, None
            owned.add(target)
            members.append((target, parity))
            candidates = (self.successors(chain, self.net(target, "Q"), parity)
                          + self.successors(chain, self.net(target, "Q_N"), parity ^ 1))


def delays(edges):
    # Return, for each flip-flop in shift order, the number of cycles from driving a bit at scan_in
    # to the sample that sees it at the flip-flop's output.
    result = []
    available = DRIVE_TIME
    for rising in edges:
        offset = 0 if rising else PERIOD // 2
        available = PERIOD * ((available - offset) // PERIOD + 1) + offset
        result.append(-((SAMPLE_TIME - available) // PERIOD))
    return result


def trace_all(tracer, plan, first_stage):
    # Check every scan flip-flop and chain, and return the chains that close.

    # check every scan enable and clock
    edges = {}
    domains = {}
    wrong_enables = []
    unclocked = []
    for flop in tracer.flops:
        port, blocker, inversion = tracer.source(tracer.net(flop, "SCE"), False)
        if port != "scan_en" or inversion:
            wrong_enables.append(f"{flop} takes its scan enable from {port or blocker}, not scan_en")
        port, blocker, rising = tracer.clock(flop)
        if port is None:
            unclocked.append(f"{flop} has no clock from a port, its clock stops at {blocker}")
        domains[flop] = port
        edges[flop] = rising
    for messages in (wrong_enables, unclocked):
        for message in messages[:5]:
            tracer.fail(message)
        if len(messages) > 5:
            tracer.fail(f"{len(messages) - 5} more scan flip-flops like the one above")

    # trace each chain
    chains = {}
    owner = {}
    for chain, planned in sorted(plan.items()):
        members, parity = tracer.trace(chain)
        if members is None:
            continue
        if not members:
            tracer.fail(f"chain {chain} holds no flip-flop")
            continue
        shared = [flop for flop, _ in members if flop in owner]
        if shared:
            tracer.fail(f"chain {chain} runs into chain {owner[shared[0]]} at {shared[0]}")
            continue
        for flop, _ in members:
            owner[flop] = chain
        crossings = [(members[index - 1][0], flop) for index, (flop, _) in enumerate(members)
                     if index and domains[flop] != domains[members[index - 1][0]]]
        for before, flop in crossings[:4]:
            tracer.fail(f"chain {chain} crosses from {domains[before]} to {domains[flop]} at {flop}")
        if len(crossings) > 4:
            tracer.fail(f"chain {chain} crosses domains {len(crossings)} times")
        domain = domains[members[0][0]]
        if not crossings and domain != planned:
            tracer.fail(f"chain {chain} is on {domain}, but the plan puts it on {planned}")
        last = members[-1][0]
        if fnmatch.fnmatchcase(last, first_stage):
            tracer.fail(f"chain {chain} ends on the synchronizer first stage {last}")
        flop_delays = delays([edges[flop] for flop, _ in members])
        chains[chain] = (domain, members, parity, flop_delays)
        falling = sum(1 for flop, _ in members if not edges[flop])
        tracer.report(f"trace: chain {chain} domain {domain} length {len(members)} parity {parity}"
              + (f" ({falling} on the falling edge)" if falling else "")
              + f", from {members[0][0]} to {last}")

    # find the scan flip-flops left out
    outside = [flop for flop in tracer.flops if flop not in owner]
    if outside and len(chains) == len(plan):
        tracer.fail(f"{len(outside)} scan flip-flops are outside every chain, for example "
                    + ", ".join(outside[:3]))
    return chains


def add_inputs(parser):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    models = [os.path.join(kit, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
              os.path.join(kit, "sky130_sram_macros", "verilog", "sky130_sram_2kbyte_1rw1r_32x512_8.v")]
    plan = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "venosa_nta", "scan_plan.tcl")
    parser.add_argument("--models", nargs="+", default=models, help="cell and macro models, for pin directions")
    parser.add_argument("--plan", default=os.path.normpath(plan), help="the flow's scan plan")


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a structural netlist.")
    parser.add_argument("netlist")
    add_inputs(parser)
    parser.add_argument("--out", required=True, help="folder for the chain list and the testbench include")
    arguments = parser.parse_args()

    print(f"trace: reading {arguments.netlist}", flush=True)
    netlist, _ = read_netlist(arguments.netlist)
    models = read_models(arguments.models)
    plan, first_stage = read_plan(arguments.plan)
    tracer = Tracer(netlist, models)
    print(f"trace: {len(netlist.cells)} instances, {len(tracer.flops)} scan flip-flops, "
          f"{len(plan)} chains in the plan", flush=True)

    chains = trace_all(tracer, plan, first_stage)

    # write the chain list and the testbench include
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as listing:
        for chain, (domain, members, parity, flop_delays) in sorted(chains.items()):
            for position, (flop, flop_parity) in enumerate(members, 1):
                listing.write(f"{chain} {position} {domain} {flop_parity} {flop_delays[position - 1]} {flop}\n")
    if tracer.failures:
        print(f"trace: FAIL, {len(tracer.failures)} problems", flush=True)
        return 1
    write_include(os.path.join(arguments.out, "chains.vh"), chains, tracer.flops)
    print(f"trace: PASS, {len(chains)} chains, longest {max(len(entry[1]) for entry in chains.values())}",
          flush=True)
    return 0


def write_include(path, chains, flops):
    longest = max(len(entry[1]) for entry in chains.values())
    with open(path, "w") as include:
        include.write("// Scan chains, written by tests/scan/trace_chains.py\n\n")
        include.write(f"localparam CHAINS = {len(chains)};\n")
        include.write(f"localparam LONGEST = {longest};\n")
        include.write(f"localparam SCAN_FLOPS = {len(flops)};\n")
        include.write(f"localparam PERIOD = {PERIOD};\n")
        include.write(f"localparam DRIVE_TIME = {DRIVE_TIME};\n")
        include.write(f"localparam SAMPLE_TIME = {SAMPLE_TIME};\n\n")
        functions = (("chain_length", "integer", "0", lambda entry: len(entry[1])),
                     ("chain_delay", "integer", "0", lambda entry: entry[3][-1]),
                     ("chain_parity", "reg", "0", lambda entry: entry[2]),
                     ("chain_domain", "reg [8*16-1:0]", '""', lambda entry: f'"{entry[0]}"'))
        for function, kind, default, pick in functions:
            include.write(f"function {kind} {function}(input integer chain);\n")
            include.write("  case (chain)\n")
            for chain, entry in sorted(chains.items()):
                include.write(f"    {chain}: {function} = {pick(entry)};\n")
            include.write(f"    default: {function} = {default};\n")
            include.write("  endcase\nendfunction\n\n")
        include.write("task check_flops;\n  begin\n")
        for chain, (domain, members, parity, flop_delays) in sorted(chains.items()):
            for position, (flop, flop_parity) in enumerate(members, 1):
                label = flop.replace("\\", "\\\\").replace('"', '\\"')
                include.write(f"    check_flop(dut.{escaped(flop)}.Q, {chain}, {position}, "
                              f"{flop_delays[position - 1]}, {flop_parity}, \"{label}\");\n")
        include.write("  end\nendtask\n")


if __name__ == "__main__":
    sys.exit(main())
