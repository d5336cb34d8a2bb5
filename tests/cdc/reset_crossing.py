#!/usr/bin/env python3
# Reset crossing check

import argparse
import json
import os
import re
import subprocess
import sys
import time
import traceback
from collections import defaultdict, deque

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BAD_TOP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "venosa_nta_bypassed.v")

# Yosys internal flip-flops after techmap. On $_SDFF*_ cells R is a synchronous input.
SEQUENTIAL = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR|SR)_")
CLOCK_PINS = {"C"}
ASYNC_PINS = {"R", "S", "L", "AD"}


def note(message):
    print(f"reset crossing: {message}", flush=True)


# Exit with 2 when the check cannot run, so that a bad input must fail on its paths, not on its setup.
def stop(message):
    print(f"reset crossing: {message}", file=sys.stderr, flush=True)
    sys.exit(2)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Find flip-flops of one clock whose data cone holds the reset port or a flip-flop that the "
                    "reset clears asynchronously, unless the signal passes a synchronizer of that clock first.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--top", help="top module, by default the design's own")
    parser.add_argument("--files", nargs="+", help="RTL files, by default the design's own")
    parser.add_argument("--reset", default="rst_core_n", help="reset port whose flip-flops are the sources")
    parser.add_argument("--clock", default="hclk", help="clock port whose flip-flops are the destinations")
    parser.add_argument("--stages", type=int, default=2, help="synchronizer length that makes a crossing safe")
    parser.add_argument("--lib", nargs="*", help="Verilog blackboxes for kit cells and macros")
    parser.add_argument("--bad", action="store_true",
                        help="check the copy of the top without the core-in-reset stages, which must fail")
    parser.add_argument("--out", default=os.path.join(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build")), "cdc"))
    return parser.parse_args()


def kit_blackboxes(design):
    # Read the kit's cells and the design's macros as blackboxes, so that their pin directions are known.
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    files = [f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v"]
    for macro in design.get("macros") or []:
        files.append(f"{pdk}/sky130A/libs.ref/sky130_sram_macros/verilog/{macro}.v")
    return files


def elaborate(args, design):
    top = args.top or design["top"]
    files = [os.path.abspath(os.path.join(ROOT, name)) if not os.path.isabs(name) else name
             for name in (args.files or design["files"])]
    if args.bad:
        files = [BAD_TOP if os.path.basename(name) == f"{top}.v" else name for name in files]
        if BAD_TOP not in files:
            stop(f"no file {top}.v to replace with {BAD_TOP}")
        note(f"bad input: {os.path.relpath(BAD_TOP, ROOT)} in place of {top}.v")
    libraries = args.lib if args.lib is not None else kit_blackboxes(design)
    for path in files + libraries:
        if not os.path.isfile(path):
            stop(f"no file {path}")
    out = os.path.join(args.out, "bad") if args.bad else args.out
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, f"{top}.json")
    log = os.path.join(out, "yosys.log")

    script = "; ".join([
        "read_verilog -lib " + " ".join(libraries) if libraries else "",
        "read_verilog -sv " + " ".join(files),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        "techmap",
        "opt_clean",
        f"write_json {netlist}",
    ]).lstrip("; ")

    note(f"elaborating {top} from {len(files)} files")
    started = time.time()
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        stop(f"yosys failed, see {log}")
    note(f"netlist written in {time.time() - started:.1f} s to {netlist}")
    return top, netlist


class Netlist:
    def __init__(self, path, top):
        with open(path) as stream:
            module = json.load(stream)["modules"][top]
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.input_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.input_bits[bit] = name

        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            connections = {pin: [bit for bit in bits if isinstance(bit, int)]
                           for pin, bits in cell["connections"].items()}
            self.cells[name] = (cell["type"], directions, connections)
            for pin, bits in connections.items():
                for bit in bits:
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

        # Name each bit by its shortest public net name
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = f"{name}[{index}]" if width > 1 else name
                if bit not in self.names or (name.count("."), len(label)) < (self.names[bit].count("."),
                                                                               len(self.names[bit])):
                    self.names[bit] = label

    def sequential(self, cell):
        return bool(SEQUENTIAL.match(self.cells[cell][0]))

    def blackbox(self, cell):
        return not self.cells[cell][0].startswith("$")

    def pins(self, cell, kind):
        cell_type, directions, connections = self.cells[cell]
        clock = {"E"} if cell_type.startswith("$_DLATCH") else CLOCK_PINS
        asynchronous = ASYNC_PINS - ({"R"} if cell_type.startswith("$_SDFF") else set())
        if kind == "clock":
            names = clock
        elif kind == "async":
            names = asynchronous
        elif kind == "output":
            names = {"Q"}
        else:
            names = {pin for pin in connections if directions.get(pin) != "output"} - clock - asynchronous
        return [bit for pin in sorted(names) for bit in connections.get(pin, [])]

    def inputs(self, cell):
        _, directions, connections = self.cells[cell]
        return [bit for pin, bits in connections.items() if directions.get(pin) != "output" for bit in bits]

    def outputs(self, cell):
        _, directions, connections = self.cells[cell]
        return [bit for pin, bits in connections.items() if directions.get(pin) == "output" for bit in bits]

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")


def clock_domains(netlist, clocks):
    # Trace each clock pin back through logic and clock gates to the clock ports.
    cache = {}

    def reach(bit):
        if bit in cache:
            return cache[bit]
        found = set()
        seen = {bit}
        queue = deque([bit])
        while queue:
            current = queue.popleft()
            if current in netlist.input_bits:
                if netlist.input_bits[current] in clocks:
                    found.add(netlist.input_bits[current])
                continue
            driver = netlist.driver.get(current)
            if driver is None or netlist.sequential(driver[0]):
                continue
            for source in netlist.inputs(driver[0]):
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        cache[bit] = found
        return found

    domains = {}
    for cell in netlist.cells:
        if netlist.sequential(cell):
            domain = set()
            for bit in netlist.pins(cell, "clock"):
                domain |= reach(bit)
            domains[cell] = domain
    return domains


def cleared_by(netlist, reset):
    # Follow the reset forward through logic and through asynchronous pins, never through data pins.
    reached = set(netlist.ports[reset])
    queue = deque(reached)
    cleared = set()
    while queue:
        bit = queue.popleft()
        for cell, pin in netlist.loads.get(bit, []):
            if netlist.sequential(cell):
                if bit not in netlist.pins(cell, "async"):
                    continue
                cleared.add(cell)
                outputs = netlist.pins(cell, "output")
            elif netlist.blackbox(cell):
                continue
            else:
                outputs = netlist.outputs(cell)
            for output in outputs:
                if output not in reached:
                    reached.add(output)
                    queue.append(output)
    return cleared


def data_cone(netlist, cell, port_bits):
    # Return every flip-flop output and reset port bit in the data cone of a flip-flop, each with the path that
    # reaches it.
    parent = {}
    queue = deque()
    for bit in netlist.pins(cell, "data"):
        if bit not in parent:
            parent[bit] = None
            queue.append(bit)
    found = {}
    while queue:
        bit = queue.popleft()
        driver = netlist.driver.get(bit)
        if driver is None:
            if bit in port_bits:
                found[bit] = None
            continue
        if netlist.sequential(driver[0]):
            found[bit] = driver[0]
            continue
        if netlist.blackbox(driver[0]):
            continue
        for source in netlist.inputs(driver[0]):
            if source not in parent:
                parent[source] = bit
                queue.append(source)

    def path(bit):
        steps = []
        while bit is not None:
            steps.append(bit)
            bit = parent[bit]
        return steps

    return found, path


def synchronizer_depth(netlist, cell, clock, domains, cleared, limit):
    # Count the flip-flops of the clock that follow this one with nothing else on their Q.
    depth = 1
    while depth < limit:
        outputs = netlist.pins(cell, "output")
        loads = [load for bit in outputs for load in netlist.loads.get(bit, [])]
        if not loads or len(loads) != len(outputs):
            return depth
        follower, pin = loads[0]
        if (pin != "D" or not netlist.sequential(follower) or follower in cleared
                or domains.get(follower) != {clock}):
            return depth
        cell = follower
        depth += 1
    return depth


def register(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    args = parse_arguments()
    with open(args.design) as stream:
        design = json.load(stream)
    clocks = {clock["port"] for clock in design.get("clocks", [])} | {args.clock}

    top, path = elaborate(args, design)
    started = time.time()
    netlist = Netlist(path, top)
    for port in (args.reset, args.clock):
        if port not in netlist.ports:
            stop(f"{top} has no port {port}")
    flops = [cell for cell in netlist.cells if netlist.sequential(cell)]
    note(f"{len(netlist.cells)} cells, {len(flops)} flip-flop bits, read in {time.time() - started:.1f} s")

    # Classify the flip-flops
    domains = clock_domains(netlist, clocks)
    counts = defaultdict(int)
    for cell in flops:
        counts[" and ".join(sorted(domains[cell])) or "no clock port"] += 1
    note("domains: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    cleared = cleared_by(netlist, args.reset)
    destinations = [cell for cell in flops if args.clock in domains[cell] and cell not in cleared]
    held = sum(1 for cell in flops if args.clock in domains[cell] and cell in cleared)
    note(f"{len(cleared)} flip-flop bits cleared by {args.reset}; {len(destinations)} {args.clock} bits to check, "
         f"{held} more held by {args.reset} itself")

    # Check the data cone of every destination
    # The port counts as a source too, for the test-mode bypass of the reset synchronizers.
    port_bits = set(netlist.ports[args.reset])
    offences = defaultdict(list)
    synchronized = set()
    for cell in destinations:
        found, trace = data_cone(netlist, cell, port_bits)
        sources = [bit for bit, source in found.items() if source in cleared or bit in port_bits]
        if not sources:
            continue
        destination = netlist.name(netlist.pins(cell, "output")[0])
        if synchronizer_depth(netlist, cell, args.clock, domains, cleared, args.stages) >= args.stages:
            for bit in sources:
                synchronized.add((register(netlist.name(bit)), register(destination)))
            continue
        for bit in sources:
            steps = [netlist.name(bit)]
            for step in trace(bit):
                label = netlist.names.get(step)
                if label and register(steps[-1]) != register(label):
                    steps.append(label)
            if register(steps[-1]) != register(destination):
                steps.append(destination)
            offences[(register(netlist.name(bit)), register(destination))].append(" -> ".join(steps))

    for source, destination in sorted(synchronized):
        note(f"synchronized: {source} -> {destination}")
    for (source, destination), paths in sorted(offences.items()):
        bits = f"{len(paths)} bit" + ("s" if len(paths) > 1 else "")
        print(f"UNSYNCHRONIZED {source} -> {destination}, {bits}, for example {paths[0]}")

    # Report the result
    registers = {destination for _, destination in offences}
    note(f"{len(offences)} unsynchronized paths into {len(registers)} {args.clock} registers, "
         f"{len(synchronized)} through synchronizers of {args.stages} stages")
    if offences:
        print("RESET CROSSING FAIL")
        return 1
    print("RESET CROSSING PASS")
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception:
        traceback.print_exc()
        code = 2
    sys.exit(code)
