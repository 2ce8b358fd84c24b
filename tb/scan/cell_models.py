#!/usr/bin/env python3
# Standard cell models from Liberty

import argparse
import gzip
import re
import sys


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return text.split("\n")


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]+?)\s*;")


def parse_library(path, cells):
    stack = []
    cell = None
    group = None
    for line in read_lines(path):
        match = GROUP.match(line)
        rest = line
        if match:
            kind = match.group(1)
            names = [name.strip().strip('"') for name in match.group(2).split(",")]
            stack.append(kind)
            rest = line[match.end():]
            if kind == "cell" and len(stack) == 2:
                cell = {"name": names[0], "pins": {}, "state": [], "gating": None}
                if names[0] not in cells:
                    cells[names[0]] = cell
                group = None
            elif cell is not None and len(stack) == 3:
                if kind == "pin":
                    group = {"kind": "pin", "name": names[0]}
                    cell["pins"][names[0]] = group
                elif kind in ("ff", "latch", "statetable"):
                    group = {"kind": kind, "names": names}
                    cell["state"].append(group)
                else:
                    group = None
        depth = len(stack)
        for key, value in ATTRIBUTE.findall(rest):
            value = value.strip().strip('"').strip()
            if depth == 2 and cell is not None and key == "clock_gating_integrated_cell":
                cell["gating"] = value
            elif depth == 3 and group is not None:
                group[key] = value
        for _ in range(rest.count("}")):
            stack.pop()
            if len(stack) < 3:
                group = None
            if len(stack) < 2:
                cell = None


# Liberty expression to Verilog, with a check of every token
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


class Expression:
    def __init__(self, text, names):
        self.tokens = []
        for word, symbol in TOKEN.findall(text):
            self.tokens.append(word or symbol)
        self.tokens = [token for token in self.tokens if token.strip()]
        self.names = names
        self.position = 0
        self.text = text

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def fail(self, message):
        raise ValueError(f"{message} in '{self.text}'")

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            self.fail(f"unexpected '{self.peek()}'")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() in ("*", "&"):
            self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            return "~" + self.parse_unary()
        if token == "(":
            inner = self.parse_or()
            if self.take() != ")":
                self.fail("missing ')'")
            return inner
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or token not in self.names:
            self.fail(f"unknown name '{token}'")
        return token


def translate(text, names):
    return Expression(text, names).parse()


def edge_of(text, names):
    text = text.strip()
    if text.startswith("!"):
        return "negedge " + translate(text[1:], names)
    return "posedge " + translate(text, names)


STATE_LEVEL = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": None}


def ff_block(group, names):
    state, inverse = group["names"]
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};"]
    events = [edge_of(group["clocked_on"], names)]
    clear = group.get("clear")
    preset = group.get("preset")
    if clear:
        lines.append(f"  wire clear_active = {translate(clear, names)};")
        events.append("posedge clear_active")
    if preset:
        lines.append(f"  wire preset_active = {translate(preset, names)};")
        events.append("posedge preset_active")
    lines.append(f"  always @({' or '.join(events)})")
    branch = "    "
    if clear and preset:
        both = STATE_LEVEL.get(group.get("clear_preset_var1", "X"), "1'bx") or state
        lines.append(f"{branch}if (clear_active && preset_active) {state} <= {both};")
        branch = "    else "
    if clear:
        lines.append(f"{branch}if (clear_active) {state} <= 1'b0;")
        branch = "    else "
    if preset:
        lines.append(f"{branch}if (preset_active) {state} <= 1'b1;")
        branch = "    else "
    lines.append(f"{branch}{state} <= {translate(group['next_state'], names)};")
    return lines


def latch_block(group, names):
    state, inverse = group["names"]
    if "clear" in group or "preset" in group:
        raise ValueError("latch with clear or preset")
    enable = translate(group["enable"], names)
    data = translate(group["data_in"], names)
    return [
        f"  reg {state};",
        f"  wire {inverse} = ~{state};",
        "  always @*",
        f"    if ({enable}) {state} = {data};",
    ]


def statetable_block(group, names):
    inputs = group["names"][0].split()
    state = group["names"][1].strip()
    lines = [f"  reg {state};", "  always @*", f"    casez ({{{', '.join(inputs)}}})"]
    for row in group["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"]:
            raise ValueError(f"statetable row '{row.strip()}'")
        pattern = "".join({"L": "0", "H": "1", "-": "?"}[level] for level in fields[0])
        level = STATE_LEVEL[fields[2][0]]
        action = f"{state} = {level};" if level else ";"
        lines.append(f"      {len(inputs)}'b{pattern}: {action}")
    lines.append(f"      default: {state} = 1'bx;")
    lines.append("    endcase")
    return lines


def cell_model(cell):
    pins = cell["pins"]
    ports = [name for name, pin in pins.items() if pin.get("direction") in ("input", "output")]
    names = set(ports)
    for group in cell["state"]:
        if group["kind"] == "statetable":
            names.add(group["names"][1].strip())
        else:
            names.update(group["names"])
    body = []
    for group in cell["state"]:
        builder = {"ff": ff_block, "latch": latch_block, "statetable": statetable_block}[group["kind"]]
        body.extend(builder(group, names))
    outputs = 0
    for name, pin in pins.items():
        if pin.get("direction") != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            raise ValueError(f"output {name} has no function")
        body.append(f"  assign {name} = {translate(function, names)};")
        outputs += 1
    if not outputs:
        raise ValueError("no output")
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for name in ports:
        lines.append(f"  {pins[name]['direction']} {name};")
    return lines + body + ["endmodule", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        print(f"cell_models: reading {path}", flush=True)
        parse_library(path, cells)

    # Write every cell, and stop on any that cannot be modelled
    lines = ["`timescale 1ns/1ps", ""]
    failed = 0
    for name in sorted(cells):
        try:
            lines.extend(cell_model(cells[name]))
        except (ValueError, KeyError) as error:
            print(f"cell_models: {name}: {error}", file=sys.stderr)
            failed += 1
    if failed:
        print(f"cell_models: FAIL, {failed} cells could not be modelled", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell_models: {len(cells)} cells written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
