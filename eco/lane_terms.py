#!/usr/bin/env python3
# Stage-3 terms of the frozen lane

import argparse
import atexit
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy as np

WORDS = 128
ALIASES = {}
OP_LOOKUP, OP_AGE, OP_INSERT, OP_REMOVE = 1, 2, 3, 4


def say(text):
    print(f"lane_terms: {text}", flush=True)


def stop(text):
    print(f"lane_terms: ERROR: {text}", flush=True)
    sys.exit(1)


# Read cell functions from Liberty
def liberty_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "ONE", text)
    text = re.sub(r"\b0\b", "ZERO", text)
    return text.strip()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            cell = {"outputs": {}, "inputs": [], "state": None, "gate": False}
            for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin] = liberty_expression(function.group(1)) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin)
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", block, re.S)
            if ff:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3)).group(1)
                cell["state"] = (ff.group(1), ff.group(2), liberty_expression(next_state))
            if "clock_gating_integrated_cell" in block or re.search(r"\blatch\s*\(", block):
                cell["gate"] = True
            cells[name] = cell
    return cells


# Read the flat netlist that OpenROAD writes
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\],.;:=]")


def net_name(token, index=None):
    name = token[1:] if token.startswith("\\") else token
    return name if index is None else f"{name}[{index}]"


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", handle.read(), flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = []
    assigns = []
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "wire", "inout"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                if head in ("input", "output"):
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            ports[net_name(token, bit)] = head
                    else:
                        ports[net_name(token)] = head
            continue
        if head == "assign":
            target, source = parse_reference(tokens, 1)
            value, _ = parse_reference(tokens, source + 1)
            assigns.append((target, value))
            continue
        master, name = head, net_name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == "{":
                nets = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    reference, position = parse_reference(tokens, position)
                    nets.append(reference)
                position += 1
                width = len(nets)
                for offset, reference in enumerate(nets):
                    pins[f"{pin}[{width - 1 - offset}]"] = reference
            elif tokens[position] == ")":
                continue
            else:
                reference, position = parse_reference(tokens, position)
                pins[pin] = reference
        instances.append((master, name, pins))
    return ports, instances, assigns


def parse_reference(tokens, position):
    token = tokens[position]
    if re.match(r"\d+'b", token):
        return ("1'b1" if token.endswith("1") else "1'b0"), position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return net_name(token, int(tokens[position + 2])), position + 4
    return net_name(token), position + 1


# Synthesis flattens the unpacked array of entry words from its last entry
def meta_register(entry, bit):
    return f"u_pending.entry_meta[{64 * (3 - entry) + bit}]"


def rtl_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+$", "", instance)


class Lane:
    def __init__(self, netlist, cells):
        ports, instances, assigns = read_netlist(netlist)
        self.cells = cells
        self.ports = ports
        self.gates = []
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.endpoints = []
        self.registers = {}
        for net, direction in ports.items():
            if direction == "input":
                self.sources[net] = ("port", net)
            else:
                self.endpoints.append((net, "port", net))
        for target, value in assigns:
            self.add_gate("BUF", f"assign_{target}", {"A": value}, {"Y": target}, "A")
        for master, name, pins in instances:
            cell = cells.get(master)
            if cell is None:
                for pin, net in pins.items():
                    if pin.startswith("rd_out"):
                        self.sources[net] = ("macro", f"{name}/{pin}")
                    else:
                        self.add_load(net, (name, pin))
                        self.endpoints.append((net, "macro", f"{name}/{pin}"))
                continue
            if cell["state"]:
                state, complement, next_state = cell["state"]
                data_one = eval(next_state, {}, {**{p: 0 for p in cell["inputs"]}, "D": 1, "ONE": 1, "ZERO": 0})
                register = rtl_name(name)
                self.registers[register] = name
                for pin, function in cell["outputs"].items():
                    if pin in pins:
                        plain = (function.strip() == state) == bool(data_one & 1)
                        self.sources[pins[pin]] = ("register", register, plain)
                if "D" in pins:
                    self.add_load(pins["D"], (name, "D"))
                    self.endpoints.append((pins["D"], "register", register))
                continue
            if cell["gate"]:
                for pin, net in pins.items():
                    if pin in cell["outputs"]:
                        self.sources[net] = ("clock", name)
                    else:
                        self.add_load(net, (name, pin))
                        if pin == "ENA":
                            self.endpoints.append((net, "gate", name))
                continue
            outputs = {pin: pins[pin] for pin in cell["outputs"] if pin in pins and cell["outputs"][pin]}
            inputs = {pin: pins[pin] for pin in cell["inputs"] if pin in pins}
            for pin, net in outputs.items():
                self.add_gate(master, name, inputs, {pin: net}, cell["outputs"][pin])
        self.order()

    def add_load(self, net, pin):
        self.loads.setdefault(net, []).append(pin)

    def add_gate(self, master, name, inputs, outputs, function):
        (pin, net), = outputs.items()
        index = len(self.gates)
        self.gates.append({"master": master, "name": name, "inputs": inputs, "pin": pin, "net": net,
                           "text": function, "code": compile(function, master, "eval")})
        self.driver[net] = index
        for input_pin, input_net in inputs.items():
            self.add_load(input_net, (name, input_pin))

    # Sort the gates from the sources forward
    def order(self):
        depth = {}
        ordered = []
        for start in range(len(self.gates)):
            stack = [(start, False)]
            while stack:
                index, done = stack.pop()
                if index in depth:
                    continue
                if done:
                    depth[index] = 1
                    ordered.append(index)
                    continue
                stack.append((index, True))
                for net in self.gates[index]["inputs"].values():
                    previous = self.driver.get(net)
                    if previous is not None and previous not in depth:
                        stack.append((previous, False))
        self.ordered = ordered
        self.position = {index: order for order, index in enumerate(ordered)}

    # A gated pin reads its net through an AND and an OR mask, as a new gate
    # in front of that pin would give it
    def simulate(self, source_value, forced_nets=None, forced_pins=None, gated_pins=None):
        values = {"1'b1": ONES, "1'b0": ZEROS}
        for net, source in self.sources.items():
            values[net] = source_value(source)
        forced_nets = forced_nets or {}
        forced_pins = forced_pins or {}
        gated_pins = gated_pins or {}
        for index in self.ordered:
            gate = self.gates[index]
            local = {"ONE": ONES, "ZERO": ZEROS}
            for pin, net in gate["inputs"].items():
                local[pin] = forced_pins.get((gate["name"], pin), values.get(net, ZEROS))
                if (gate["name"], pin) in gated_pins:
                    and_mask, or_mask = gated_pins[(gate["name"], pin)]
                    local[pin] = (local[pin] & and_mask) | or_mask
            values[gate["net"]] = forced_nets.get(gate["net"], eval(gate["code"], {}, local))
        return values


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = np.zeros(WORDS, dtype=np.uint64)


# Random values of the named registers and SRAM words, set so that
# matches, hits and duplicates are frequent
class Stimulus:
    def __init__(self, lane, seed):
        self.random = np.random.default_rng(seed)
        self.lane = lane
        self.values = {}
        self.build()

    def bits(self, probability=0.5):
        words = np.zeros(WORDS, dtype=np.uint64)
        for bit in range(64):
            column = (self.random.random(WORDS) < probability).astype(np.uint64)
            words |= column << np.uint64(bit)
        return words

    def near(self, key, equal=0.5, flip=0.3):
        # Per pattern: the key, the key with one bit flipped, or random
        width = len(key)
        choice = self.random.random((WORDS, 64))
        flip_bit = self.random.integers(0, width, (WORDS, 64))
        result = []
        for bit in range(width):
            random_bits = self.bits()
            flipped = np.zeros(WORDS, dtype=np.uint64)
            mixed = np.zeros(WORDS, dtype=np.uint64)
            for lane_bit in range(64):
                mask = np.uint64(1) << np.uint64(lane_bit)
                is_equal = choice[:, lane_bit] < equal
                is_flip = (choice[:, lane_bit] >= equal) & (choice[:, lane_bit] < equal + flip)
                flipped |= np.where(is_flip & (flip_bit[:, lane_bit] == bit), mask, np.uint64(0))
                mixed |= np.where(is_equal | is_flip, np.uint64(0), mask)
            result.append(((key[bit] ^ flipped) & ~mixed) | (random_bits & mixed))
        return result

    def set(self, name, words):
        self.values[name] = words

    def build(self):
        key = [self.bits() for _ in range(64)]
        for bit in range(64):
            self.set(("register", f"s3_key_iid[{bit}]"), key[bit])
        subscriber = [self.bits() for _ in range(9)]
        for bit in range(9):
            self.set(("register", f"s3_key_subscriber[{bit}]"), subscriber[bit])
        kind = self.bits()
        self.set(("register", "s3_key_kind"), kind)
        words = [("macro", "u_meta_sram.u_macro/rd_out")] + \
            [("register", f"u_pending.entry_meta", entry) for entry in range(4)]
        for word in words:
            for way in range(4):
                field = self.near(subscriber) + self.near([kind], 0.6, 0.0) + [self.bits(0.6)] + \
                    [self.bits() for _ in range(5)]
                for bit, value in enumerate(field):
                    index = 16 * way + bit
                    if word[0] == "macro":
                        self.set(("macro", f"{word[1]}[{index}]"), value)
                    else:
                        self.set(("register", meta_register(word[2], index)), value)
        for way in range(4):
            for bit, value in enumerate(self.near(key)):
                self.set(("macro", f"g_iid_macro[{way}].u_sram.u_macro/rd_out[{bit}]"), value)
            for entry in range(4):
                for bit, value in enumerate(self.near(key)):
                    self.set(("register", f"u_pending.g_entry[{entry}].g_way[{way}].way_iid[{bit}]"), value)
        select = self.one_hot()
        for entry in range(4):
            self.set(("register", f"u_pending.select_q[{entry}]"), select[entry])
            self.set(("register", f"u_pending.entry_valid[{entry}]"), self.bits(0.6))
            for way in range(4):
                self.set(("register", f"u_pending.entry_changed[{4 * entry + way}]"), self.bits())
        for group in range(10):
            other = self.one_hot()
            keep = self.bits(0.75)
            for entry in range(4):
                self.set(("register", f"u_pending.select_copy_q[{4 * group + entry}]"),
                         (select[entry] & keep) | (other[entry] & ~keep))
        lookup = self.bits(0.5)
        operation = [self.bits() for _ in range(3)]
        code = [OP_LOOKUP >> bit & 1 for bit in range(3)]
        for bit in range(3):
            wanted = ONES if code[bit] else ZEROS
            self.set(("register", f"s3_operation[{bit}]"), (wanted & lookup) | (operation[bit] & ~lookup))
        self.set(("register", "s3_learn_candidate"), self.bits(0.75))

    def one_hot(self):
        choice = self.random.integers(-1, 4, (WORDS, 64))
        result = []
        for entry in range(4):
            words = np.zeros(WORDS, dtype=np.uint64)
            for bit in range(64):
                words |= (choice[:, bit] == entry).astype(np.uint64) << np.uint64(bit)
            result.append(words)
        return result

    def __call__(self, source):
        if source[0] == "register":
            words = self.values.get(("register", ALIASES.get(source[1], source[1])))
            if words is None:
                words = self.values[("register", source[1])] = self.bits(0.75 if "prefix" in source[1] else 0.5)
            return words if source[2] else ~words
        if source[0] == "macro":
            words = self.values.get(source)
            if words is None:
                words = self.values[source] = self.bits(0.75 if "prefix" in source[1] else 0.5)
            return words
        if source[0] == "clock":
            return ZEROS
        words = self.values.get(source)
        if words is None:
            words = self.values[source] = self.bits()
        return words


# Term functions as the frozen RTL defines them. Each backend either
# evaluates them on the stimulus or writes them as Verilog for the proof.
class Numeric:
    def __init__(self, stimulus):
        self.stimulus = stimulus

    def register(self, name):
        return self.stimulus(("register", name, True))

    def macro(self, name):
        return self.stimulus(("macro", name))

    def AND(self, *items):
        result = ONES
        for item in items:
            result = result & item
        return result

    def OR(self, *items):
        result = ZEROS
        for item in items:
            result = result | item
        return result

    def NOT(self, item):
        return ~item

    def XNOR(self, first, second):
        return ~(first ^ second)

    def MUX(self, select, one, zero):
        return (select & one) | (~select & zero)


class Symbolic:
    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.memo = {}

    def wire(self, key, expression):
        if key not in self.memo:
            name = f"r{len(self.memo)}"
            self.lines.append(f"  wire {name} = {expression};")
            self.memo[key] = name
        return self.memo[key]

    def register(self, name):
        name = ALIASES.get(name, name)
        return self.inputs.setdefault(("register", name), f"s{len(self.inputs)}")

    def macro(self, name):
        return self.inputs.setdefault(("macro", name), f"s{len(self.inputs)}")

    def AND(self, *items):
        return self.wire(("and",) + items, " & ".join(items) if items else "1'b1")

    def OR(self, *items):
        return self.wire(("or",) + items, " | ".join(items) if items else "1'b0")

    def NOT(self, item):
        return self.wire(("not", item), f"~{item}")

    def XNOR(self, first, second):
        return self.wire(("xnor", first, second), f"~({first} ^ {second})")

    def MUX(self, select, one, zero):
        return self.wire(("mux", select, one, zero), f"{select} ? {one} : {zero}")


class Terms:
    def __init__(self, backend, copies):
        self.b = backend
        self.copies = copies
        self.cache = {}

    def memo(self, key, build):
        if key not in self.cache:
            self.cache[key] = build()
        return self.cache[key]

    # Select of entry for bit of the 320-bit bypass word
    def select(self, entry, bit):
        if self.copies:
            return self.b.register(f"u_pending.select_copy_q[{4 * (bit // 32) + entry}]")
        return self.b.register(f"u_pending.select_q[{entry}]")

    def select_valid(self, entry):
        return self.b.AND(self.b.register(f"u_pending.select_q[{entry}]"),
                          self.b.register(f"u_pending.entry_valid[{entry}]"))

    def bypass_hit(self):
        return self.memo("bypass_hit", lambda: self.b.OR(*[self.select_valid(e) for e in range(4)]))

    def meta(self, bit):
        def build():
            bypass = self.b.OR(*[self.b.AND(self.b.register(meta_register(e, bit)),
                                            self.select(e, bit)) for e in range(4)])
            return self.b.MUX(self.bypass_hit(), bypass, self.b.macro(f"u_meta_sram.u_macro/rd_out[{bit}]"))
        return self.memo(("meta", bit), build)

    def iid(self, way, bit):
        def build():
            changed = self.b.OR(*[self.b.AND(self.b.register(f"u_pending.entry_changed[{4 * e + way}]"),
                                             self.select_valid(e)) for e in range(4)])
            word_bit = 64 + 64 * way + bit
            bypass = self.b.OR(*[self.b.AND(self.b.register(f"u_pending.g_entry[{e}].g_way[{way}].way_iid[{bit}]"),
                                            self.select(e, word_bit)) for e in range(4)])
            return self.b.MUX(changed, bypass, self.b.macro(f"g_iid_macro[{way}].u_sram.u_macro/rd_out[{bit}]"))
        return self.memo(("iid", way, bit), build)

    def iid_match(self, way):
        return self.memo(("iid_match", way), lambda: self.b.AND(
            *[self.b.XNOR(self.iid(way, bit), self.b.register(f"s3_key_iid[{bit}]")) for bit in range(64)]))

    def sub_match(self, way):
        return self.memo(("sub_match", way), lambda: self.b.AND(
            *[self.b.XNOR(self.meta(16 * way + bit), self.b.register(f"s3_key_subscriber[{bit}]"))
              for bit in range(9)]))

    def kind_match(self, way):
        return self.memo(("kind_match", way), lambda: self.b.XNOR(self.meta(16 * way + 9),
                                                                   self.b.register("s3_key_kind")))

    def valid(self, way):
        return self.meta(16 * way + 10)

    def way_match(self, way):
        return self.memo(("way_match", way), lambda: self.b.AND(
            self.iid_match(way), self.sub_match(way), self.kind_match(way), self.valid(way)))

    def any_hit(self):
        return self.memo("any_hit", lambda: self.b.OR(*[self.way_match(w) for w in range(4)]))

    def operation(self, code):
        bits = [self.b.register(f"s3_operation[{bit}]") for bit in range(3)]
        return self.memo(("operation", code), lambda: self.b.AND(
            *[bits[bit] if code >> bit & 1 else self.b.NOT(bits[bit]) for bit in range(3)]))

    def learn_take(self):
        def build():
            def prefix(bit):
                return self.b.MUX(self.b.register("s3_prefix_select"),
                                  self.b.macro(f"g_prefix_macro[1].u_sram.u_macro/rd_out[{bit}]"),
                                  self.b.macro(f"g_prefix_macro[0].u_sram.u_macro/rd_out[{bit}]"))
            return self.b.AND(self.operation(OP_LOOKUP), self.b.register("s3_learn_candidate"), prefix(62), prefix(63))
        return self.memo("learn_take", build)

    def update_enable(self):
        def build():
            b = self.b
            valid = [self.valid(w) for w in range(4)]
            any_free = b.NOT(b.AND(*valid))
            aging = b.OR(*[b.register(f"u_regs.age_limit[{bit}]") for bit in range(5)])
            wanted = b.OR(b.AND(b.OR(self.learn_take(), self.operation(OP_INSERT)), b.OR(self.any_hit(), any_free)),
                          b.AND(self.operation(OP_REMOVE), self.any_hit()),
                          b.AND(self.operation(OP_AGE), aging, b.OR(*valid)))
            return b.AND(wanted, self.available())
        return self.memo("update_enable", build)

    def update_insert(self, way):
        def build():
            b = self.b
            valid = [self.valid(w) for w in range(4)]
            free = b.AND(b.NOT(valid[way]), *valid[:way])
            return b.AND(free, b.OR(self.learn_take(), self.operation(OP_INSERT)), self.available(),
                         b.NOT(self.any_hit()))
        return self.memo(("update_insert", way), build)

    def available(self):
        def build():
            b = self.b
            free = [b.NOT(b.register(f"u_pending.entry_valid[{e}]")) for e in range(4)]
            free_one = b.OR(*free)
            free_two = b.OR(b.AND(free[0], b.OR(free[1], free[2], free[3])), b.AND(free[1], b.OR(free[2], free[3])),
                            b.AND(free[2], free[3]))
            return b.OR(self.bypass_hit(), b.MUX(self.operation(OP_LOOKUP), free_two, free_one))
        return self.memo("available", build)

    def duplicate(self):
        def build():
            b = self.b
            ways = [b.AND(self.iid_match(w), b.NOT(self.sub_match(w)), self.valid(w)) for w in range(4)]
            return b.AND(self.learn_take(), b.OR(*ways))
        return self.memo("duplicate", build)


INPUT_TERMS = [(f"{name}_{way}", name, way) for name in ("iid_match", "sub_match", "valid")
               for way in range(4)]


def term_function(terms, name, way=None):
    return getattr(terms, name)() if way is None else getattr(terms, name)(way)


def is_copy(lane, net):
    # A buffer or inverter of another net
    index = lane.driver.get(net)
    if index is None:
        return None
    gate = lane.gates[index]
    if len(gate["inputs"]) != 1:
        return None
    local = {"ONE": ONES, "ZERO": ZEROS, next(iter(gate["inputs"])): np.uint64(0b10)}
    value = int(eval(gate["code"], {}, local)) & 0b11
    if value == 0b10:
        return next(iter(gate["inputs"].values())), True
    if value == 0b01:
        return next(iter(gate["inputs"].values())), False
    return None


def roots(lane, signature, reference):
    # Nets of the function or its complement, less their buffered copies
    inverse = ~reference
    found = {}
    for net, value in signature.items():
        if net in ("1'b1", "1'b0"):
            continue
        if np.array_equal(value, reference):
            found[net] = True
        elif np.array_equal(value, inverse):
            found[net] = False
    result = {}
    for net, plain in found.items():
        copy = is_copy(lane, net)
        if copy and copy[0] in found:
            continue
        result[net] = plain
    return result


def cone(lane, net, stop_nets=()):
    gates = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in stop_nets:
            continue
        index = lane.driver.get(current)
        if index is None or index in gates:
            continue
        gates.add(index)
        stack.extend(lane.gates[index]["inputs"].values())
    return sorted(gates, key=lambda index: lane.position[index])


# Prove that the AND of some nets, each plain or inverted, equals the RTL
# function over the registers and SRAM outputs, with ABC
def prove(lane, literals, build, copies, work, sensitive=None):
    symbolic = Symbolic()
    reference = build(Terms(symbolic, copies))
    names = {}

    def variable(current):
        if current in ("1'b1", "1'b0"):
            return current
        if current not in names:
            names[current] = f"n{len(names)}"
        return names[current]

    lines = []
    # A sensitive pin (gate, pin) also ANDs in where that gate's output
    # depends on the pin
    nets = [net for net, _ in literals]
    if sensitive:
        nets += list(lane.gates[sensitive[0]]["inputs"].values())
    gates = sorted({index for net in nets for index in cone(lane, net)}, key=lambda index: lane.position[index])
    used = set(nets)
    for index in gates:
        used.update(lane.gates[index]["inputs"].values())
    for current in sorted(used):
        if current in lane.driver or current in ("1'b1", "1'b0"):
            continue
        source = lane.sources.get(current)
        if source is None:
            return f"{current} has no driver"
        if source[0] == "register":
            symbol = symbolic.register(source[1])
            lines.append(f"  assign {variable(current)} = {symbol if source[2] else '~' + symbol};")
        elif source[0] == "macro":
            lines.append(f"  assign {variable(current)} = {symbolic.macro(source[1])};")
        else:
            port = symbolic.inputs.setdefault(source, f"s{len(symbolic.inputs)}")
            lines.append(f"  assign {variable(current)} = {port};")
    for index in gates:
        gate = lane.gates[index]
        text = gate["text"]
        for pin, input_net in gate["inputs"].items():
            text = re.sub(rf"\b{pin}\b", variable(input_net), text)
        text = text.replace("ONE", "1'b1").replace("ZERO", "1'b0")
        lines.append(f"  assign {variable(gate['net'])} = {text};")
    declarations = [f"  wire {name};" for name in names.values()]
    ports = ", ".join(f"input {name}" for name in symbolic.inputs.values())
    formed = " & ".join(variable(net) if plain else f"~{variable(net)}" for net, plain in literals)
    if sensitive:
        gate = lane.gates[sensitive[0]]

        def with_pin(value):
            text = gate["text"]
            for pin, input_net in gate["inputs"].items():
                text = re.sub(rf"\b{pin}\b", value if pin == sensitive[1] else variable(input_net), text)
            return text.replace("ONE", "1'b1").replace("ZERO", "1'b0")
        high, low = with_pin("1'b1"), with_pin("1'b0")
        formed = f"({formed}) & (({high}) ^ ({low}))"
    compare = f"({formed}) ^ {reference}"
    verilog = "\n".join([f"module miter({ports}{', ' if ports else ''}output bad);"] + declarations + lines +
                        symbolic.lines + [f"  assign bad = {compare};", "endmodule", ""])
    path = os.path.join(work, "miter.v")
    with open(path, "w") as handle:
        handle.write(verilog)
    aiger = os.path.join(work, "miter.aig")
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {path}; prep -top miter; aigmap; write_aiger {aiger}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return "Yosys could not read its miter"
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; iprove"], capture_output=True, text=True)
    if "UNSATISFIABLE" in result.stdout:
        return None
    if "SATISFIABLE" in result.stdout:
        return "ABC found a pattern on which they differ"
    return "ABC left the proof undecided"



def odb_name(net):
    # OpenDB keeps the brackets of an escaped name escaped
    return net.replace("[", "\\[").replace("]", "\\]")


def tcl_net(lane, net):
    plain_bus = net in lane.ports
    return "{" + (net if plain_bus else odb_name(net)) + "}"


def tcl_literals(lane, literals):
    return " ".join("{" + tcl_net(lane, net) + f" {1 if plain else 0}" + "}" for net, plain in literals)


def describe(literals):
    return " and ".join(f"{net}{'' if plain else ' (complement)'}" for net, plain in literals)


# Classes of sources, so that the parts of a term come from its own inputs
CLASS_PATTERNS = [
    ("key_iid", r"^s3_key_iid\["),
    ("iid_0", r"^(g_iid_macro\[0\]\..*|u_pending\.g_entry\[\d\]\.g_way\[0\]\.way_iid\[\d+\])$"),
    ("iid_1", r"^(g_iid_macro\[1\]\..*|u_pending\.g_entry\[\d\]\.g_way\[1\]\.way_iid\[\d+\])$"),
    ("iid_2", r"^(g_iid_macro\[2\]\..*|u_pending\.g_entry\[\d\]\.g_way\[2\]\.way_iid\[\d+\])$"),
    ("iid_3", r"^(g_iid_macro\[3\]\..*|u_pending\.g_entry\[\d\]\.g_way\[3\]\.way_iid\[\d+\])$"),
    ("select", r"^u_pending\.(select_q|select_copy_q|entry_valid|entry_changed)\["),
    ("meta", r"^(u_meta_sram\..*|u_pending\.entry_meta\[\d+\])$"),
    ("key_subscriber", r"^s3_key_subscriber\["),
    ("key_kind", r"^s3_key_kind$"),
]
CLASS_BIT = {name: 1 << index for index, (name, _) in enumerate(CLASS_PATTERNS)}
OTHER_CLASS = 1 << len(CLASS_PATTERNS)
TERM_CLASSES = {
    "iid_match": lambda way: (CLASS_BIT[f"iid_{way}"], CLASS_BIT["key_iid"] | CLASS_BIT[f"iid_{way}"] | CLASS_BIT["select"]),
    "sub_match": lambda way: (CLASS_BIT["key_subscriber"], CLASS_BIT["key_subscriber"] | CLASS_BIT["meta"] | CLASS_BIT["select"]),
    "valid": lambda way: (CLASS_BIT["meta"], CLASS_BIT["meta"] | CLASS_BIT["select"]),
}


def source_classes(lane):
    patterns = [(CLASS_BIT[name], re.compile(pattern)) for name, pattern in CLASS_PATTERNS]
    classes = {}
    for net, source in lane.sources.items():
        name = source[1]
        classes[net] = next((bit for bit, pattern in patterns if pattern.match(name)), OTHER_CLASS)
    for index in lane.ordered:
        gate = lane.gates[index]
        mask = 0
        for net in gate["inputs"].values():
            mask |= classes.get(net, 0)
        classes[gate["net"]] = mask
    return classes


def cover(lane, signature, classes, reference, term_classes, limit=6):
    # Nets that hold wherever the term holds, from the term's own inputs
    needed, allowed = term_classes
    literals = []
    for net, words in signature.items():
        mask = classes.get(net, 0)
        if not mask & needed or mask & ~allowed:
            continue
        for plain, value in ((True, words), (False, ~words)):
            if np.any(reference & ~value) or not np.any(~value):
                continue
            copy = is_copy(lane, net)
            if copy and copy[0] in signature and classes.get(copy[0], 0) == mask:
                continue
            literals.append((net, plain, value))
    formed = ONES
    chosen = []
    while not np.array_equal(formed, reference) and len(chosen) < limit:
        best = None
        for net, plain, value in literals:
            left = int(np.bitwise_count(formed & value).sum())
            if best is None or left < best[0]:
                best = (left, net, plain, value)
        if best is None or best[0] == int(np.bitwise_count(formed).sum()):
            return None
        formed = formed & best[3]
        chosen.append((best[1], best[2]))
    return chosen if np.array_equal(formed, reference) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    say(f"reading {arguments.netlist}")
    cells = read_liberty(arguments.liberty)
    lane = Lane(arguments.netlist, cells)
    say(f"{len(lane.gates)} gates, {len(lane.registers)} registers, {len(lane.sources)} sources")
    for name in ("s3_key_iid[0]", "u_pending.entry_meta[0]", "s4_any_hit", "s4_learn_take"):
        if name not in lane.registers:
            stop(f"register {name} is not in the netlist, so it is not a lane")
    copies = "u_pending.select_copy_q[0]" in lane.registers
    merged = "u_pending.select_q[0]" not in lane.registers
    if merged and not copies:
        stop("register u_pending.select_q[0] is not in the netlist, so it is not a lane")

    # Synthesis may merge the select into its kept copies, which always hold
    # the same value, so the copies then stand for the select and are given
    # one value in the patterns and one variable in the proofs
    if merged:
        say("the select is merged into its kept copies, which are taken as equal")
        for group in range(10):
            for entry in range(4):
                ALIASES[f"u_pending.select_copy_q[{4 * group + entry}]"] = f"u_pending.select_q[{entry}]"
    say("the bypass takes " + ("the kept copies of the select" if copies else "the select itself"))

    stimulus = Stimulus(lane, arguments.seed)
    signature = lane.simulate(stimulus)
    terms = Terms(Numeric(stimulus), copies)
    work = tempfile.mkdtemp(prefix="lane_terms_")
    atexit.register(shutil.rmtree, work, True)
    found = {}
    failures = []

    # Check the two terms that come by register name
    register_nets = {}
    for name, register in (("learn_take", "s4_learn_take"), ("any_hit", "s4_any_hit")):
        data = lane.registers[register]
        net = [n for n, pins in lane.loads.items() if (data, "D") in pins][0]
        register_nets[name] = net
        reference = term_function(terms, name)
        if not np.array_equal(signature[net], reference):
            failures.append(f"the D input of {register} ({net}) is not {name} on the random patterns")
            continue
        say(f"{name}: D of {register}, {int(np.bitwise_count(reference).sum())} of {64 * WORDS} patterns high")

    # Find each compare term as one net, the plain one where both polarities
    # exist, or else as the AND of the fewest nets that form it
    classes = source_classes(lane)
    for term, function, way in INPUT_TERMS:
        reference = term_function(terms, function, way)
        ones = int(np.bitwise_count(reference).sum())
        if ones == 0 or ones == 64 * WORDS:
            stop(f"{term} is constant on the random patterns, so the patterns cannot find it")
        candidates = roots(lane, signature, reference)
        plain = sorted(net for net, polarity in candidates.items() if polarity)
        inverse = sorted(net for net, polarity in candidates.items() if not polarity)
        if len(plain) > 1 or (not plain and len(inverse) > 1):
            failures.append(f"{term} is formed by {len(plain) or len(inverse)} nets: {', '.join(plain or inverse)}")
            continue
        if plain or inverse:
            literals = [(plain[0], True)] if plain else [(inverse[0], False)]
        else:
            literals = cover(lane, signature, classes, reference, TERM_CLASSES[function](way))
            if not literals:
                failures.append(f"{term} is not formed by any net, nor by an AND of a few nets")
                continue
        problem = prove(lane, literals, lambda t, f=function, w=way: term_function(t, f, w), copies, work)
        if problem:
            failures.append(f"{term} matched {describe(literals)} on {64 * WORDS} patterns, but {problem}")
            continue
        found[term] = literals
        say(f"{term}: {describe(literals)}, proved, {ones} of {64 * WORDS} patterns high")

    if failures:
        for failure in failures:
            say(f"ERROR: {failure}")
        stop(f"{len(failures)} terms not found once, so the ECO cannot be fitted to this lane")

    # Find every net of the entry-available term. The ECO withholds it from a
    # refused learn, which stops the update and the insert terms wherever
    # synthesis formed them. The other readers of the term are the aging
    # skip, which needs an age operation, and the command result, which the
    # ECO sets back at its register.
    duplicate = terms.duplicate()
    hit = terms.any_hit()
    refused = duplicate & ~hit
    if int(np.bitwise_count(refused).sum()) < 64:
        stop("the random patterns hold too few refused learns")
    reference = terms.available()
    available_roots = sorted(roots(lane, signature, reference).items())
    if not available_roots:
        stop("entry_available is not formed by any net, in either polarity")
    for net, plain in available_roots:
        problem = prove(lane, [(net, plain)], lambda t: t.available(), copies, work)
        if problem:
            stop(f"entry_available matched {net} on {64 * WORDS} patterns, but {problem}")
    say(f"entry_available: {describe(available_roots)}, proved")

    # Check that withholding it changes only the update's registers and gates
    forced = {net: (reference & ~refused) if plain else ~(reference & ~refused) for net, plain in available_roots}
    withheld = lane.simulate(stimulus, forced_nets=forced)
    allowed = re.compile(r"^(u_pending\.(entry_meta|entry_changed|entry_valid|writeback_select)\[\d+\]"
                         r"|s4_(event_way|event_kind|command_result)\[\d+\]|s4_learn_present"
                         r"|u_pending\.g_entry\[\d+\]\.g_way\[\d+\]\.(way_iid\[\d+\]|u_iid_gate\..*))$")
    moved = {name for net, kind, name in lane.endpoints
             if not np.array_equal(withheld.get(net, ZEROS), signature.get(net, ZEROS))}
    outside = sorted(name for name in moved if not allowed.match(name))
    if outside:
        stop(f"withholding entry_available also changes {', '.join(outside[:5])}")
    groups = {}
    for name in moved:
        group = re.sub(r"\[\d+\]", "[*]", name)
        groups[group] = groups.get(group, 0) + 1
    say(f"withholding entry_available changes {len(moved)} endpoints: "
        + ", ".join(f"{count} {group}" for group, count in sorted(groups.items())))

    # Gate the update enable and the insert terms after the hit instead,
    # since the entry-available term is early and its gate would delay all
    # of the update logic behind the refusal. Synthesis also forms parts of
    # them from other terms, so the result is simulated against withholding
    # entry_available everywhere.
    late = {}
    late_roots = []
    for name, function in [("update_enable", terms.update_enable())] + \
            [(f"update_insert_{way}", terms.update_insert(way)) for way in range(4)]:
        for net, plain in sorted(roots(lane, signature, function).items()):
            way = None if name == "update_enable" else int(name[-1])
            builder = (lambda t: t.update_enable()) if way is None else (lambda t, w=way: t.update_insert(w))
            if prove(lane, [(net, plain)], builder, copies, work):
                say(f"{name} matched {net} on the patterns but was not proved, so it is not gated")
                continue
            late[net] = (function & ~refused) if plain else ~(function & ~refused)
            late_roots.append((net, plain, name))
    say(f"late gates: {describe([(net, plain) for net, plain, _ in late_roots])}")

    gate_of = {}
    for index, gate in enumerate(lane.gates):
        for pin in gate["inputs"]:
            gate_of[(gate["name"], pin)] = index

    # Follow each late term through its buffers
    late_tree = {}
    for root, plain, name in late_roots:
        stack = [root]
        while stack:
            current = stack.pop()
            late_tree[current] = (root, plain, name)
            for load in lane.loads.get(current, []):
                index = gate_of.get(load)
                if index is not None and lane.gates[index]["master"].startswith("BUF"):
                    stack.append(lane.gates[index]["net"])

    # Logic depth of every net, to tell the early inputs of a gate
    depth = {}
    for index in lane.ordered:
        gate = lane.gates[index]
        depth[gate["net"]] = 1 + max((depth.get(net, 0) for net in gate["inputs"].values()), default=0)

    # Clock-gate enables formed by an AND of an insert term take the refusal
    # in that AND, through an early input, and read the late terms ungated.
    # An insert term holds only without a hit, so the duplicate alone refuses
    # it, and the update enable's own gate is then redundant there.
    folds = {}
    fold_gates = []
    for net, kind, name in lane.endpoints:
        index = lane.driver.get(net)
        if kind != "gate" or index is None:
            continue
        gate = lane.gates[index]
        if not re.match(r"^AND\d", gate["master"]):
            continue
        late_pins = sorted(pin for pin, source in gate["inputs"].items() if source in late_tree)
        early_pins = sorted((depth.get(source, 0), pin) for pin, source in gate["inputs"].items()
                            if source not in late_tree)
        insert_fed = [pin for pin in late_pins if late_tree[gate["inputs"][pin]][2].startswith("update_insert")
                      and late_tree[gate["inputs"][pin]][1]]
        if not insert_fed or not early_pins or not all(late_tree[gate["inputs"][pin]][1] for pin in late_pins):
            continue
        local = {"ONE": ONES, "ZERO": ZEROS}
        for pin, source in gate["inputs"].items():
            local[pin] = signature[source]
        folded = eval(gate["code"], {}, local) & ~duplicate
        if not np.array_equal(folded, withheld[gate["net"]]):
            say(f"folding the refusal into {gate['name']} would change {name}, so it is gated as before")
            continue
        folds[gate["net"]] = folded
        fold_gates.append((gate["name"], late_pins, early_pins[0][1]))
    say(f"{len(fold_gates)} clock-gate enables take the duplicate in their own AND")

    def differing(values):
        return [(net, kind, name) for net, kind, name in lane.endpoints if kind != "port"
                and not re.match(r"^s4_(command_result|event_kind)\[", name)
                and not np.array_equal(values.get(net, ZEROS), withheld.get(net, ZEROS))]

    values = lane.simulate(stimulus, forced_nets={**late, **folds})
    wrong = differing(values)
    if wrong:
        say(f"{len(wrong)} endpoints differ after the late gates: "
            + ", ".join(sorted(name for _, _, name in wrong)[:6]) + (" and more" if len(wrong) > 6 else ""))

    # Gate the no-hit parts of the update terms at the pins where they reach
    # the endpoints that the late gates miss. Synthesis shares the insert
    # term's no-hit part with the clear of the age fields (insert or refresh)
    # ahead of the entry-available term, so those fields see the insert
    # before the late gates. Where a pin's part holds only without a hit
    # whenever the gate's output depends on it, the duplicate refuses it as
    # the refusal would, and the duplicate comes well before the refusal.
    # Each pin is proved so with ABC and simulated against withholding
    # entry_available at every endpoint.
    hit_net = register_nets["any_hit"]
    hit = signature[hit_net]
    late_drivers = {lane.driver[net] for net in late_tree if net in lane.driver}
    reached = {}
    for net, _, _ in wrong:
        for index in cone(lane, net):
            reached[index] = reached.get(index, 0) + 1
    candidates = []
    for index in reached:
        gate = lane.gates[index]
        if index in late_drivers:
            continue
        for pin, net in gate["inputs"].items():
            if net in late_tree or net in folds or net not in lane.driver \
                    or not np.array_equal(values[net], signature[net]):
                continue
            local = {"ONE": ONES, "ZERO": ZEROS}
            for other, source in gate["inputs"].items():
                local[other] = values.get(source, ZEROS)
            local[pin] = ONES
            high = eval(gate["code"], {}, local)
            local[pin] = ZEROS
            sensitive = high ^ eval(gate["code"], {}, local)
            for plain in (True, False):
                value = signature[net] if plain else ~signature[net]
                if not np.any(value & hit & sensitive) and np.any(value & refused & sensitive):
                    candidates.append((reached[index], depth.get(gate["net"], 0), gate["name"], pin, net, plain))
    parts = {}
    gated_pins = {}
    tried = 0
    for _, _, name, pin, net, plain in sorted(candidates, reverse=True):
        if not wrong or tried == 40:
            break
        tried += 1
        mask = (~duplicate, ZEROS) if plain else (ONES, duplicate)
        trial_pins = {**gated_pins, (name, pin): mask}
        trial = lane.simulate(stimulus, forced_nets={**late, **folds}, gated_pins=trial_pins)
        left = differing(trial)
        if not set(left) < set(wrong):
            continue
        problem = prove(lane, [(net, plain), (hit_net, True)], lambda t: "1'b0", copies, work,
                        sensitive=(gate_of[(name, pin)], pin))
        if problem:
            say(f"{name}/{pin} puts {len(wrong) - len(left)} endpoints right, but its part was not proved "
                f"free of the hit: {problem}")
            continue
        say(f"no-hit part {describe([(net, plain)])} at {name}/{pin} gated by the duplicate, "
            f"{len(wrong) - len(left)} endpoints right, proved free of the hit")
        parts.setdefault((net, plain), []).append((name, pin))
        gated_pins = trial_pins
        values = trial
        wrong = left

    # A select after the late logic would put the refusal last on these
    # endpoints, where it missed setup by 78 ps on lane run 7, so a lane
    # that needs one is not fitted
    if wrong:
        stop(f"the endpoints that the late gates miss have no pin before them with a part free of the hit "
             f"({len(wrong)}: " + ", ".join(sorted(name for _, _, name in wrong)[:6])
             + (" and more" if len(wrong) > 6 else "") + ")")
    say(f"{sum(len(loads) for loads in parts.values())} pins of {len(parts)} no-hit parts gated, "
        "every endpoint as with entry_available withheld")

    with open(arguments.output, "w") as handle:
        handle.write("# Stage-3 terms found by lane_terms.py\n")
        for term, literals in found.items():
            handle.write(f"dict set found_terms {term} [list {tcl_literals(lane, literals)}]\n")
        handle.write(f"set found_available [list {tcl_literals(lane, available_roots)}]\n")
        entries = " ".join("{" + tcl_net(lane, net) + f" {1 if plain else 0} {name}" + "}"
                           for net, plain, name in late_roots)
        handle.write(f"set found_late [list {entries}]\n")
        entries = " ".join("{{" + odb_name(inst) + "} {" + " ".join(late_pins) + "} " + early_pin + "}"
                           for inst, late_pins, early_pin in fold_gates)
        handle.write(f"set found_fold_gates [list {entries}]\n")
        entries = " ".join("{" + tcl_net(lane, net) + f" {1 if plain else 0} {{"
                           + " ".join("{{" + odb_name(inst) + "} " + pin + "}" for inst, pin in loads) + "}}"
                           for (net, plain), loads in sorted(parts.items()))
        handle.write(f"set found_insert_parts [list {entries}]\n")
    say(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
