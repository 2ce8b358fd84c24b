#!/usr/bin/env python3
# Scan chain cut for a negative test

import argparse
import re
import sys


def read_case(path):
    case = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in ("chain", "position"):
                raise SystemExit(f"cut_chain: FAIL, unparsed line in {path}: {line.strip()}")
            case[fields[0]] = int(fields[1])
    for key in ("chain", "position"):
        if key not in case:
            raise SystemExit(f"cut_chain: FAIL, {path} gives no {key}")
    return case


def find_flop(elements_path, chain, position):
    with open(elements_path) as handle:
        for line in handle:
            fields = line.split(None, 4)
            if len(fields) != 5:
                raise SystemExit(f"cut_chain: FAIL, unparsed line in {elements_path}: {line.strip()}")
            if int(fields[0]) == chain and int(fields[1]) == position:
                if fields[2] != "flop":
                    raise SystemExit(f"cut_chain: FAIL, element {position} of chain {chain} is not a flop")
                return fields[4].strip()
    raise SystemExit(f"cut_chain: FAIL, chain {chain} has no element {position}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--elements", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    instance = find_flop(arguments.elements, case["chain"], case["position"])

    # Database names escape brackets, and the netlist writes an escaped
    # identifier for any name that is not a plain one.
    plain = instance.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        header = re.compile(r"^\s*\S+\s+" + re.escape(plain) + r"\s*\(")
    else:
        header = re.compile(r"^\s*\S+\s+\\" + re.escape(plain) + r"\s+\(")

    with open(arguments.input) as handle:
        lines = handle.readlines()

    # Tie the SI pin of that flop low
    cut = 0
    inside = False
    for number, line in enumerate(lines):
        if not inside and header.match(line):
            inside = True
        if inside:
            tied, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", line)
            if count:
                lines[number] = tied
                cut += 1
                inside = False
            elif line.rstrip().endswith(");"):
                break
    if cut != 1:
        print(f"cut_chain: FAIL, SI of {plain} not found in {arguments.input}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"cut_chain: chain {case['chain']} cut at element {case['position']}, SI of {plain} tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
