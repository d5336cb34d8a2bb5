#!/usr/bin/env python3
# Scan chain breaker for the bad inputs

import argparse
import os
import sys

# Keep the compiled tracer out of the source tree, since the check writes only under build/scan.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trace_chains  # noqa: E402


def gate_behind(tracer, flop):
    # Return the clock gate on the clock path of a flip-flop, if there is one.
    net = tracer.net(flop, "CLK")
    for _ in range(64):
        drivers = tracer.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][1] is None:
            return None
        instance = drivers[0][0]
        kind = trace_chains.base_name(tracer.netlist.cells[instance])
        if kind in trace_chains.CLOCK_GATES:
            return instance
        if kind not in trace_chains.BUFFERS | trace_chains.INVERTERS:
            return None
        net = tracer.net(instance, "A")
    return None


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan fault.")
    parser.add_argument("case", choices=["cut", "swap", "gate"])
    parser.add_argument("netlist")
    parser.add_argument("out", help="folder for the edited netlist and the expected message")
    trace_chains.add_inputs(parser)
    arguments = parser.parse_args()

    netlist, text = trace_chains.read_netlist(arguments.netlist)
    tracer = trace_chains.Tracer(netlist, trace_chains.read_models(arguments.models), verbose=False)
    plan, first_stage = trace_chains.read_plan(arguments.plan)
    chains = {chain: [flop for flop, _ in entry[1]]
              for chain, entry in trace_chains.trace_all(tracer, plan, first_stage).items()}
    if tracer.failures:
        print(f"break: note that the unedited netlist already fails the trace, with {len(tracer.failures)} problems")

    # Each edit replaces the text of one pin connection.
    edits = []
    if arguments.case == "cut":
        chain = sorted(chains)[len(chains) // 2]
        flops = chains[chain]
        middle = len(flops) // 2
        edits.append((flops[middle], "SCD", "1'b0"))
        expected = f"chain {chain} is broken after {flops[middle - 1]}"
        print(f"break: cutting chain {chain} at its flip-flop {middle + 1}, {flops[middle]}")
    elif arguments.case == "swap":
        first = sorted(chains)[0]
        domain = plan[first]
        second = next((chain for chain in sorted(chains) if plan[chain] != domain), None)
        if second is None:
            sys.exit("break: every chain is on one domain, so no swap can cross one")
        one = chains[first][len(chains[first]) // 2]
        other = chains[second][len(chains[second]) // 2]
        one_next = chains[first][len(chains[first]) // 2 + 1]
        other_next = chains[second][len(chains[second]) // 2 + 1]
        for flop, partner in ((one, other), (one_next, other_next)):
            start, end = netlist.spans[partner]["SCD"]
            edits.append((flop, "SCD", text[start:end]))
            start, end = netlist.spans[flop]["SCD"]
            edits.append((partner, "SCD", text[start:end]))
        expected = f"chain {first} crosses from {domain} to {plan[second]} at {other}"
        print(f"break: swapping {one} of chain {first} with {other} of chain {second}")
    else:
        if tracer.failures:
            sys.exit("break: the gate case needs a netlist that passes the trace before the edit")
        found = next(((chain, flop, gate_behind(tracer, flop)) for chain in sorted(chains)
                      for flop in chains[chain] if gate_behind(tracer, flop)), None)
        if found is None:
            sys.exit("break: no chain flip-flop is behind a clock gate")
        chain, flop, gate = found
        edits.append((gate, "SCE", "1'b0"))
        expected = f"scan: chain {chain} domain {plan[chain]} length {len(chains[chain])} FAIL"
        print(f"break: tying off the test enable of clock gate {gate}, which clocks {flop} of chain {chain}")

    # write the edited copy and the message that the check must give
    pieces = []
    position = len(text)
    for start, end, replacement in sorted(((*netlist.spans[instance][pin], replacement)
                                           for instance, pin, replacement in edits), reverse=True):
        pieces.append(text[end:position])
        pieces.append(replacement)
        position = start
    pieces.append(text[:position])
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "netlist.v"), "w") as handle:
        handle.write("".join(reversed(pieces)))
    with open(os.path.join(arguments.out, "expected.txt"), "w") as handle:
        handle.write(expected + "\n")
    print(f"break: expecting '{expected}'")


if __name__ == "__main__":
    main()
