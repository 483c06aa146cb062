#!/usr/bin/env python3
# ============================================================================
# scan_trace.py
# Scan chains traced through a routed netlist
# ============================================================================

import argparse
import collections
import re
import sys

from check_bank_latency import NetlistError, net_root, read_netlist

FLOP = re.compile(r"^SDF")
# Hold repair puts buffers, and stitching may put inverters, between a flop's
# output and the next scan input.
PASS_THROUGH = re.compile(r"^(BUF|INV|HB[0-9])")
PASS_OUTPUTS = ("Y",)


def read_reference(path):
    """Chains of the reference list as {chain: [(instance, clock)]}."""
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise ValueError("%s line %d is not 'chain position clock instance'" % (path, number))
            chains[int(words[0])].append((int(words[1]), words[3], words[2]))
    return {chain: [(name, clock) for _, name, clock in sorted(members)] for chain, members in chains.items()}


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain from scan_in to scan_out.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--count", type=int, required=True, help="number of chains")
    parser.add_argument("--reference", required=True, help="chain list of the clock tree stage, for the clocks")
    parser.add_argument("--out", required=True, help="chain list to write")
    arguments = parser.parse_args()

    print("reads: %s, %s" % (arguments.netlist, arguments.reference))
    try:
        instances, assigns = read_netlist(arguments.netlist, arguments.top)
        reference = read_reference(arguments.reference)
    except (OSError, NetlistError, ValueError) as error:
        print("FAIL  scan trace: %s" % error)
        return 1

    root = net_root(assigns)
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            if len(bits) == 1 and bits[0] != "constant":
                loads[root(bits[0])].append((name, pin))
    scan_outs = {root("scan_out[%d]" % chain): chain for chain in range(arguments.count)}

    def next_stage(net):
        """Scan input or scan_out port that the net reaches through buffers."""
        found = []
        front = [net]
        seen = set()
        while front:
            net = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outs:
                found.append(("port", scan_outs[net]))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if FLOP.match(master) and pin == "SI":
                    found.append(("flop", name))
                elif PASS_THROUGH.match(master):
                    front += [root(pins[output][0]) for output in PASS_OUTPUTS if output in pins]
        return found

    clocks = {name: clock for members in reference.values() for name, clock in members}
    problems = []
    traced = {}
    for chain in range(arguments.count):
        members = []
        net = root("scan_in[%d]" % chain)
        while True:
            found = next_stage(net)
            if len(found) != 1:
                problems.append("chain %d after %d flops reaches %s" % (chain, len(members),
                                ", ".join("%s %s" % stage for stage in found) or "nothing"))
                break
            kind, target = found[0]
            if kind == "port":
                if target != chain:
                    problems.append("chain %d ends on scan_out[%d]" % (chain, target))
                break
            if target in members:
                problems.append("chain %d loops at %s" % (chain, target))
                break
            members.append(target)
            outputs = [bits[0] for pin, bits in instances[target][1].items() if pin in ("Q", "QN") and bits]
            if len(outputs) != 1:
                problems.append("%s has %d scan outputs" % (target, len(outputs)))
                break
            net = root(outputs[0])
        traced[chain] = members

    # Clocks come from the reference list. A flop that it lacks takes the
    # clock of the rest of its chain.
    lines = []
    for chain, members in sorted(traced.items()):
        known = collections.Counter(clocks[name] for name in members if name in clocks)
        chain_clock = known.most_common(1)[0][0] if known else "unknown"
        before = [name for name, _ in reference.get(chain, [])]
        added = len(set(members) - set(before))
        removed = len(set(before) - set(members))
        order = "as in" if members == before else "differs from"
        print("chain %d: %d flops, %s %s, %d added, %d removed" % (chain, len(members), order,
              arguments.reference, added, removed))
        for position, name in enumerate(members):
            lines.append("%d %d %s %s" % (chain, position, clocks.get(name, chain_clock), name))

    if problems:
        for problem in problems[:20]:
            print("      %s" % problem)
        print("FAIL  scan trace: %d problems in %s" % (len(problems), arguments.netlist))
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("# chain position clock instance\n")
        handle.write("# Traced from scan_in to scan_out in %s.\n" % arguments.netlist)
        handle.write("\n".join(lines) + "\n")
    total = sum(len(members) for members in traced.values())
    print("pass  scan trace: %d chains, %d flops, written to %s" % (len(traced), total, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
