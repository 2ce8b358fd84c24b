#!/usr/bin/env python3
# Bad netlists for the term finder

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lane_terms  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    removed_nets = []
    connections = {}
    with open(arguments.case) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "expect":
                continue
            if words[0] == "remove" and len(words) == 2:
                removed_nets.append(words[1])
            elif words[0] == "connect" and len(words) == 4:
                connections.setdefault(words[1], {})[words[2]] = words[3]
            else:
                sys.exit(f"lane_terms_case: unparsed line in {arguments.case}: {line.strip()}")

    # Remove each net's driver and every gate that only it uses
    lane = lane_terms.Lane(arguments.netlist, lane_terms.read_liberty(arguments.liberty))
    removed = set()
    for net in removed_nets:
        if net not in lane.driver:
            sys.exit(f"lane_terms_case: {net} has no driver in {arguments.netlist}")
        inside = {lane.driver[net]}
        names = {lane.gates[lane.driver[net]]["name"]}
        changed = True
        while changed:
            changed = False
            for index in lane_terms.cone(lane, net):
                loads = lane.loads.get(lane.gates[index]["net"], [])
                if index not in inside and loads and all(load[0] in names for load in loads):
                    inside.add(index)
                    names.add(lane.gates[index]["name"])
                    changed = True
        removed |= {lane.gates[index]["name"] for index in inside}
        print(f"lane_terms_case: {net} removed with {len(inside)} gates")

    # Write the netlist without them
    with open(arguments.netlist) as handle:
        text = handle.read()
    kept = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and not match.group(1) in ("module", "input", "output", "wire", "assign"):
            name = lane_terms.net_name(match.group(2))
            if name in removed:
                continue
            for pin, net in connections.pop(name, {}).items():
                reference = net if re.fullmatch(r"\w+", net) else f"\\{net} "
                statement, count = re.subn(rf"\.{pin}\((?:[^()]*)\)", lambda _: f".{pin}({reference})", statement)
                if count != 1:
                    sys.exit(f"lane_terms_case: {name} has no pin {pin} in {arguments.netlist}")
                print(f"lane_terms_case: {name}/{pin} connected to {net}")
        kept.append(statement)
    if connections:
        sys.exit(f"lane_terms_case: no instance {', '.join(connections)} in {arguments.netlist}")
    with open(arguments.output, "w") as handle:
        handle.write(";".join(kept))
    print(f"lane_terms_case: wrote {arguments.output} without {len(removed)} gates")


if __name__ == "__main__":
    main()
