# ============================================================================
# eco_retry.py
# Spares and nets to change after a failed ECO route
# ============================================================================

"""Read a failed held-wiring route and say what the next try changes.

A pin that laypnr found no way onto (DRT-0073, DRT-0074) or walled in
(DRT-9911) lost its old net, whose kept wiring still covers it: that net is
routed again, keeping only its wiring on M5 and above, as is every losing
net that a violation names, since the router cannot mend held wiring. Without either, each violation names
its nets, and the spares that two of them share, or else every spare on
them, are left out of the next map. Tie nets are not followed. The exit status is 0 when
the lists grew and 1 when there is nothing left to change.
"""

import argparse
import re
import sys


def read_list(path):
    try:
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip()]
    except FileNotFoundError:
        return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True, help="log of the route")
    parser.add_argument("--drc", required=True, help="violation report of the route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the map stage")
    parser.add_argument("--nets", required=True, help="touched nets of the map stage")
    parser.add_argument("--spares", required=True, help="list of spares")
    parser.add_argument("--avoid", required=True, help="spares to leave out, grown in place")
    parser.add_argument("--reroute", required=True, help="nets to route whole, grown in place")
    args = parser.parse_args()

    with open(args.log) as handle:
        log = handle.read()
    blocked = set(re.findall(r"No access point for (\S+) \(", log))
    for pins in re.findall(r"walled in by [^:]*: (.*)", log):
        blocked.update(pins.split())

    owners = {}
    kinds = {}
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "lost":
                owners[words[2]] = words[1]
            elif len(words) == 2:
                kinds[words[0]] = words[1]
    reroute = read_list(args.reroute)
    try:
        with open(args.drc) as handle:
            report = handle.read()
    except FileNotFoundError:
        report = ""
    violations = [re.findall(r"net:(\S+)", nets) for nets in re.findall(r"srcs:((?: net:\S+)+)", report)]

    # The router cannot mend a violation on held wiring, so a losing net
    # that has one is routed whole too.
    losing = {owners[pin] for pin in blocked if pin in owners}
    for names in violations:
        losing.update(names)
    added_nets = sorted({name for name in losing if kinds.get(name) == "lose"} - set(reroute))

    spares = {}
    for line in read_list(args.spares):
        if not line.startswith("#"):
            spares[line.split()[0]] = line.split()[1]
    with open(args.def_file) as handle:
        text = handle.read()
    section = text.split("\nNETS ", 1)[1]
    spares_on = {}
    for statement in section.split(";\n"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        head = statement.split("+ ", 1)[0]
        members = {inst for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst in spares}
        if not any(spares[inst].startswith("TIELO") for inst in members):
            spares_on[words[1]] = members

    avoid = read_list(args.avoid)
    added_spares = set()
    for names in ([] if blocked or added_nets else violations):
        groups = [spares_on.get(name, set()) for name in names]
        shared = set.intersection(*groups) if len(groups) > 1 else set()
        chosen = shared or set.union(set(), *groups)
        added_spares |= chosen - set(avoid)

    with open(args.reroute, "w") as handle:
        handle.writelines(f"{name}\n" for name in reroute + added_nets)
    with open(args.avoid, "w") as handle:
        handle.writelines(f"{name}\n" for name in avoid + sorted(added_spares))
    for name in added_nets:
        print(f"route again whole: {name}")
    for name in sorted(added_spares):
        print(f"leave out spare: {name}")
    if not added_nets and not added_spares:
        print("eco_retry: nothing left to change")
        sys.exit(1)


if __name__ == "__main__":
    main()
