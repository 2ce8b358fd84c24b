#!/usr/bin/env python3
# ECO netlist against the resynthesized RTL, by random simulation

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lane_terms  # noqa: E402


def next_states(lane, values):
    states = {}
    for net, kind, name in lane.endpoints:
        if kind == "port" and name.startswith("scan_out"):
            continue
        states[(kind, name)] = values.get(net, lane_terms.ZEROS)
    return states


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seeds", type=int, default=4)
    arguments = parser.parse_args()

    cells = lane_terms.read_liberty(arguments.liberty)
    lane = lane_terms.Lane(arguments.netlist, cells)
    reference = lane_terms.Lane(arguments.reference, cells)
    print(f"lane_compare: {arguments.netlist}, {len(lane.registers)} registers", flush=True)
    print(f"lane_compare: {arguments.reference}, {len(reference.registers)} registers", flush=True)

    # Every register and SRAM of the reference needs its twin by name
    missing = sorted(set(reference.registers) ^ set(lane.registers))
    if missing:
        print(f"lane_compare: FAIL, {len(missing)} registers are in only one netlist: {', '.join(missing[:5])}")
        sys.exit(1)

    # Simulate both from the same register, SRAM and port values. The scan
    # enable is held low, as the equivalence check holds it.
    differ = set()
    compared = 0
    for seed in range(1, arguments.seeds + 1):
        stimulus = lane_terms.Stimulus(lane, seed)
        stimulus.set(("port", "scan_en"), lane_terms.ZEROS)
        ours = next_states(lane, lane.simulate(stimulus))
        theirs = next_states(reference, reference.simulate(stimulus))
        if set(ours) != set(theirs):
            only = sorted(set(ours) ^ set(theirs))
            print(f"lane_compare: FAIL, {len(only)} compare points are in only one netlist: {only[:5]}")
            sys.exit(1)
        for point, words in theirs.items():
            if not np.array_equal(words, ours[point]):
                differ.add(point)
        compared = len(theirs)
        print(f"lane_compare: seed {seed}, {len(differ)} of {compared} points differ so far", flush=True)

    if differ:
        groups = {}
        for kind, name in differ:
            group = re.sub(r"\[\d+\]", "[*]", name)
            groups[group] = groups.get(group, 0) + 1
        print(f"lane_compare: FAIL, {len(differ)} of {compared} points differ: "
              + ", ".join(f"{count} {group}" for group, count in sorted(groups.items())))
        sys.exit(1)
    print(f"lane_compare: PASS, {compared} points agree on {arguments.seeds * 64 * lane_terms.WORDS} patterns")


if __name__ == "__main__":
    main()
