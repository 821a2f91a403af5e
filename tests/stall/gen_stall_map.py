#!/usr/bin/env python3
"""Stall regions for the stall checker."""

import argparse
import os
import re
import sys
import threading

STALL_COPIES = "u_stall.stall_q"
STALL_UNIT = "u_stall."
RESET_UNIT = "u_clk_reset_sync."
GATE_CELL = "ICGx1_ASAP7_75t_L"
GATE_FAMILY = "ICGx"
GATE_SUFFIX = ".u_icg"
BUFFERS = ("BUF", "HB")
OPENING = ("(", "[", "{")
CLOSING = (")", "]", "}")

# Registers that the checker reads beside the regions
PROBES = {
    "samples_owed": "u_sample_port.samples_owed",
    "reset": "u_clk_reset_sync.reset_stage4",
    "start": "u_sequencer.pass_start_q",
    "abort": "u_sequencer.pass_abort_q",
}

# Terms that may open a gate under a hold, highest bit of the combination first
SOURCES = ("reset", "start", "abort")
SOURCE_NAMES = ("reset", "pass_start", "pass_abort")

# Gates that bypass the hold for a term of their own
# Each such gate may open at a held edge only while its term is 1, and must
# open then. It may clock no register, because the checker has no value to
# hold such a register to.
BYPASSES = (
    {
        "gate": "u_front_end.u_code_gen.u_code_mem.u_macro_gate",
        "term": "u_sequencer.code_wr_req_q",
        "label": "code write",
        "reason": "Code writes from APB bypass the stall at the code memory (memory_hold = hold & "
                  "~code_wr_req), because the sequencer that requests them runs on the free clock and "
                  "is not held. The macro must therefore be clocked for every code write, held or not.",
    },
)

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "signed", "assign",
    "always", "initial", "begin", "end", "if", "else", "case", "casez", "casex", "endcase", "default",
    "posedge", "negedge", "or", "unique", "priority", "integer", "genvar", "for",
}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(?:\.\d+)?)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<operator><<<|>>>|===|!==|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|~&|~\||~\^|\^~|\*\*|.)
""", re.X | re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        elif kind == "name" and value in KEYWORDS:
            kind = "keyword"
        tokens.append((kind, value))
    return tokens


def references(tokens):
    """Names read by an expression, each with its bit when a constant bit select follows."""
    found = []
    for index, (kind, value) in enumerate(tokens):
        if kind != "name":
            continue
        bit = None
        if (index + 3 < len(tokens) and tokens[index + 1][1] == "[" and tokens[index + 2][0] == "number"
                and tokens[index + 3][1] == "]" and tokens[index + 2][1].isdigit()):
            bit = int(tokens[index + 2][1])
        found.append((value, bit))
    return found


def split_list(tokens):
    """Items of a comma-separated list, split at depth 0."""
    items, current, depth = [], [], 0
    for kind, value in tokens:
        if value in OPENING:
            depth += 1
        elif value in CLOSING:
            depth -= 1
        if depth == 0 and value == ",":
            items.append(current)
            current = []
        else:
            current.append((kind, value))
    items.append(current)
    return items


def assigned(tree):
    """Names that a statement tree assigns."""
    kind = tree[0]
    if kind == "set":
        target = tree[1]
        items = split_list(target[1:-1]) if target and target[0][1] == "{" else [target]
        return {item[0][1] for item in items if item and item[0][0] == "name"}
    if kind == "block":
        return set().union(*[assigned(node) for node in tree[1]]) if tree[1] else set()
    if kind == "if":
        return assigned(tree[2]) | (assigned(tree[3]) if tree[3] else set())
    return set().union(*[assigned(node) for _, node in tree[2]]) if tree[2] else set()


# Binary operators by precedence, lowest first
BINARY = {
    "||": 1, "&&": 2, "|": 3, "^": 4, "~^": 4, "^~": 4, "&": 5,
    "==": 6, "!=": 6, "===": 6, "!==": 6, "<": 7, "<=": 7, ">": 7, ">=": 7,
    "<<": 8, ">>": 8, "<<<": 8, ">>>": 8, "+": 9, "-": 9, "*": 10, "/": 10, "%": 10,
}
UNARY = {"~", "!", "&", "|", "^", "~&", "~|", "~^", "^~", "-", "+"}


def number_bits(text):
    """Bits of a number, least significant first, None for x and z."""
    if "'" not in text:
        value = int(float(text))
        return [(value >> index) & 1 for index in range(32)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if base == 0:
        value = int(digits) if digits.isdigit() else None
        bits = [None] * 32 if value is None else [(value >> index) & 1 for index in range(32)]
    else:
        bits = []
        for digit in reversed(digits):
            if digit in "xXzZ?":
                bits += [None] * base
            else:
                bits += [(int(digit, 16) >> index) & 1 for index in range(base)]
    width = int(size) if size else len(bits)
    return (bits + [0] * width)[:width]


class Expression:
    """Parser of one elaborated expression into a small tree."""

    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        if self.take()[1] != value:
            raise ValueError(f"expected '{value}'")

    def parse(self):
        node = self.ternary()
        if self.position != len(self.tokens):
            raise ValueError(f"unread '{self.peek()[1]}'")
        return node

    def ternary(self):
        condition = self.binary(1)
        if self.peek()[1] != "?":
            return condition
        self.take()
        then = self.ternary()
        self.expect(":")
        return ("cond", condition, then, self.ternary())

    def binary(self, level):
        left = self.unary()
        while True:
            kind, value = self.peek()
            if kind != "operator" or BINARY.get(value, 0) < level:
                return left
            self.take()
            left = ("binary", value, left, self.binary(BINARY[value] + 1))

    def unary(self):
        kind, value = self.peek()
        if kind == "operator" and value in UNARY:
            self.take()
            return ("unary", value, self.unary())
        return self.primary()

    def primary(self):
        kind, value = self.take()
        if value == "(":
            node = self.ternary()
            self.expect(")")
            return node
        if value == "{":
            first = self.ternary()
            if self.peek()[1] == "{":
                self.take()
                items = [self.ternary()]
                while self.peek()[1] == ",":
                    self.take()
                    items.append(self.ternary())
                self.expect("}")
                self.expect("}")
                return ("repeat", first, items)
            items = [first]
            while self.peek()[1] == ",":
                self.take()
                items.append(self.ternary())
            self.expect("}")
            return ("concat", items)
        if kind == "number":
            return ("number", number_bits(value))
        if value == "$":
            self.take()
            self.expect("(")
            node = self.ternary()
            self.expect(")")
            return node
        if kind == "name":
            selects = []
            while self.peek()[1] == "[":
                self.take()
                first = self.binary(1)
                mark = self.peek()[1]
                if mark in (":", "+:", "-:"):
                    self.take()
                    selects.append((mark, first, self.binary(1)))
                else:
                    selects.append(("bit", first, None))
                self.expect("]")
            return ("name", value, selects)
        raise ValueError(f"cannot read '{value}'")


def bit_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1:
        return b
    if b == 1 or a == b:
        return a
    return None


def bit_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0:
        return b
    if b == 0 or a == b:
        return a
    return None


def bit_xor(a, b):
    if a in (0, 1) and b in (0, 1):
        return a ^ b
    if a == 0:
        return b
    if b == 0:
        return a
    return 0 if a == b and a is not None else None


def bit_not(a):
    return 1 - a if a in (0, 1) else None


def truth(bits):
    """A value as one bit: 1 if any bit is 1, 0 if all are 0."""
    value = 0
    for bit in bits:
        value = bit_or(value, bit)
    return value


def integer(bits):
    if any(bit not in (0, 1) for bit in bits):
        return None
    return sum(bit << index for index, bit in enumerate(bits))


def widen(bits, width):
    return (bits + [0] * width)[:width]


def merge(first, second):
    width = max(len(first), len(second))
    return [a if a == b else None for a, b in zip(widen(first, width), widen(second, width))]


class Values:
    """Three-valued evaluation of the flat design with some registers pinned.

    A bit is 0, 1, None when unknown, or (register, bit) when it is that
    register bit as it stands before the edge."""

    def __init__(self, design, pinned):
        self.design = design
        self.pinned = pinned
        self.cache = {}

    def width(self, name):
        msb, lsb = self.design.ranges.get(name, (0, 0))
        return abs(msb - lsb) + 1

    def position(self, name, index):
        msb, lsb = self.design.ranges.get(name, (0, 0))
        return index - lsb if msb >= lsb else lsb - index

    def read(self, name):
        if name in self.pinned:
            return self.pinned[name]
        if name in self.cache:
            return self.cache[name]
        width = self.width(name)
        if name in self.design.registers:
            self.cache[name] = [(name, index) for index in range(width)]
            return self.cache[name]

        # Mark the name unknown first, so that a loop ends
        self.cache[name] = [None] * width
        if name in self.design.assigns:
            bits = [None] * width
            for target, source in self.design.assigns[name]:
                self.store(bits, name, target, self.evaluate(source, None))
            self.cache[name] = bits
        elif name in self.design.procedures:
            bits = None
            for tree, clocked in self.design.procedures[name]:
                if not clocked:
                    scope = {}
                    self.run(tree, scope, True)
                    bits = scope.get(name)
            self.cache[name] = widen(bits, width) if bits is not None else [None] * width
        return self.cache[name]

    def next_state(self, name):
        """Value of a register after the edge."""
        bits = list(self.read(name))
        for tree, clocked in self.design.procedures.get(name, []):
            if clocked:
                scope = {name: list(bits)}
                self.run(tree, scope, False)
                bits = scope[name]
        return bits

    def store(self, bits, name, target, value):
        """Write a value into the bits of name that a target covers."""
        pieces = []
        for item in split_list(target[1:-1]) if target and target[0][1] == "{" else [target]:
            node = Expression(item).parse()
            if node[0] != "name":
                return
            pieces.append(node)
        offset = 0
        for node in reversed(pieces):
            _, piece_name, selects = node
            positions = self.positions(piece_name, selects)
            if positions is None:
                return
            if piece_name == name:
                for index, position in enumerate(positions):
                    if 0 <= position < len(bits):
                        bits[position] = value[offset + index] if offset + index < len(value) else 0
            offset += len(positions)

    def positions(self, name, selects):
        """Positions within name that a select covers, least significant first."""
        width = self.width(name)
        if not selects:
            return list(range(width))
        mark, first, second = selects[0]
        start = integer(self.node(first, None))
        if start is None:
            return None
        if mark == "bit":
            return [self.position(name, start)]
        end = integer(self.node(second, None))
        if end is None:
            return None
        if mark == ":":
            low, high = sorted((self.position(name, start), self.position(name, end)))
            return list(range(low, high + 1))
        low = self.position(name, start) if mark == "+:" else self.position(name, start) - end + 1
        return list(range(low, low + end))

    def evaluate(self, tokens, scope):
        """Value of an expression, unknown if it cannot be read."""
        key = id(tokens)
        if key not in self.design.parsed:
            try:
                tree = Expression(tokens).parse()
            except (ValueError, IndexError, KeyError):
                tree = ("number", [None])
                self.design.unread.append(" ".join(value for _, value in tokens)[:80])
            self.design.parsed[key] = (tokens, tree)
        return self.node(self.design.parsed[key][1], scope)

    def node(self, node, scope):
        kind = node[0]
        if kind == "number":
            return node[1]
        if kind == "name":
            _, name, selects = node
            bits = scope[name] if scope is not None and name in scope else self.read(name)
            if not selects:
                return bits
            positions = self.positions(name, selects)
            if positions is None:
                count = 1 if selects[0][0] == "bit" else integer(self.node(selects[0][2], None)) or 1
                return [None] * count
            return [bits[p] if 0 <= p < len(bits) else None for p in positions]
        if kind == "concat":
            bits = []
            for item in reversed(node[1]):
                bits += self.node(item, scope)
            return bits
        if kind == "repeat":
            count = integer(self.node(node[1], scope))
            bits = []
            for item in reversed(node[2]):
                bits += self.node(item, scope)
            return bits * count if count is not None else [None] * len(bits)
        if kind == "cond":
            condition = truth(self.node(node[1], scope))
            then = self.node(node[2], scope)
            otherwise = self.node(node[3], scope)
            if condition == 1:
                return then
            if condition == 0:
                return otherwise
            return merge(then, otherwise)
        if kind == "unary":
            return self.unary(node[1], self.node(node[2], scope))
        return self.binary(node[1], self.node(node[2], scope), self.node(node[3], scope))

    def unary(self, operator, bits):
        if operator == "~":
            return [bit_not(bit) for bit in bits]
        if operator == "!":
            return [bit_not(truth(bits))]
        if operator == "+":
            return bits
        if operator == "-":
            value = integer(bits)
            return [None] * len(bits) if value is None else [(-value >> i) & 1 for i in range(len(bits))]
        reduce = {"&": bit_and, "~&": bit_and, "|": bit_or, "~|": bit_or, "^": bit_xor, "~^": bit_xor,
                  "^~": bit_xor}[operator]
        value = bits[0]
        for bit in bits[1:]:
            value = reduce(value, bit)
        return [bit_not(value)] if operator.startswith("~") or operator == "^~" else [value]

    def binary(self, operator, left, right):
        width = max(len(left), len(right))
        if operator in ("&", "|", "^", "~^", "^~"):
            function = {"&": bit_and, "|": bit_or}.get(operator, bit_xor)
            bits = [function(a, b) for a, b in zip(widen(left, width), widen(right, width))]
            return bits if operator in ("&", "|", "^") else [bit_not(bit) for bit in bits]
        if operator == "&&":
            return [bit_and(truth(left), truth(right))]
        if operator == "||":
            return [bit_or(truth(left), truth(right))]
        if operator in ("==", "!=", "===", "!=="):
            pairs = list(zip(widen(left, width), widen(right, width)))
            if any(a in (0, 1) and b in (0, 1) and a != b for a, b in pairs):
                equal = 0
            elif all(a in (0, 1) and a == b for a, b in pairs):
                equal = 1
            else:
                equal = None
            return [equal] if operator in ("==", "===") else [bit_not(equal)]
        a, b = integer(left), integer(right)
        if operator in ("<<", ">>", "<<<", ">>>"):
            if b is None:
                return [None] * len(left)
            if operator in ("<<", "<<<"):
                return ([0] * b + left)[:len(left)]
            fill = left[-1] if operator == ">>>" else 0
            return (left[b:] + [fill] * b)[:len(left)]
        if operator in ("<", "<=", ">", ">="):
            if a is None or b is None:
                return [None]
            return [int({"<": a < b, "<=": a <= b, ">": a > b, ">=": a >= b}[operator])]
        if a is None or b is None or (operator in ("/", "%") and b == 0):
            return [None] * width
        value = {"+": a + b, "-": a - b, "*": a * b, "/": a // max(b, 1), "%": a % max(b, 1)}[operator]
        return [(value >> index) & 1 for index in range(width)]

    def run(self, tree, scope, blocking):
        """Run a statement tree, writing into scope."""
        kind = tree[0]
        if kind == "block":
            for node in tree[1]:
                self.run(node, scope, blocking)
        elif kind == "set":
            _, target, source = tree
            value = self.evaluate(source, scope if blocking else None)
            for name in assigned(tree):
                if name not in scope:
                    scope[name] = list(self.read(name)) if not blocking else [None] * self.width(name)
                self.store(scope[name], name, target, value)
        elif kind == "if":
            condition = truth(self.evaluate(tree[1], scope if blocking else None))
            branches = [tree[2]] if condition == 1 else [tree[3]] if condition == 0 else [tree[2], tree[3]]
            self.branches([b for b in branches], scope, blocking)
        else:
            selector = self.evaluate(tree[1], scope if blocking else None)
            branches, settled = [], False
            for labels, node in tree[2]:
                if labels is None:
                    continue
                equal = 0
                for label in labels:
                    equal = bit_or(equal, self.binary("==", selector, self.evaluate(label, None))[0])
                if equal == 1:
                    branches.append(node)
                    settled = True
                    break
                if equal != 0:
                    branches.append(node)
            if not settled:
                default = [node for labels, node in tree[2] if labels is None]
                branches.append(default[0] if default else None)
            self.branches(branches, scope, blocking)

    def branches(self, nodes, scope, blocking):
        """Run one of several branches, merging where it is not known which."""
        results = []
        for node in nodes:
            copy = {name: list(bits) for name, bits in scope.items()}
            if node is not None:
                self.run(node, copy, blocking)
            results.append(copy)
        names = set().union(*[set(result) for result in results])
        for name in names:
            values = []
            for result in results:
                if name in result:
                    values.append(result[name])
                elif name in scope:
                    values.append(scope[name])
                else:
                    values.append(list(self.read(name)) if not blocking else [None] * self.width(name))
            bits = values[0]
            for value in values[1:]:
                bits = merge(bits, value)
            scope[name] = bits


class Elaboration:
    """Declarations, logic, registers and cells of one flat module."""

    def __init__(self, path):
        self.tokens = tokenize(open(path).read())
        self.position = 0
        self.ranges = {}
        self.logic = {}
        self.registers = {}
        self.cells = []
        self.assigns = {}
        self.procedures = {}
        self.parsed = {}
        self.unread = []
        self.parse()

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            sys.exit(f"stall map: FAIL expected '{value}' near token {self.position}, found '{token[1]}'")

    def until(self, stops):
        """Tokens up to the first of stops at depth 0, which is consumed."""
        depth, found = 0, []
        while True:
            kind, value = self.take()
            if kind == "end":
                sys.exit("stall map: FAIL unexpected end of the elaborated design")
            if depth == 0 and value in stops:
                return found, value
            if value in OPENING:
                depth += 1
            elif value in CLOSING:
                depth -= 1
            found.append((kind, value))

    def parse(self):
        while self.peek()[0] != "end":
            kind, value = self.peek()
            if value == "module":
                self.until({";"})
            elif value in ("input", "output", "inout", "wire", "reg", "logic", "integer"):
                self.declaration()
            elif value == "assign":
                self.take()
                target, _ = self.until({"="})
                source, _ = self.until({";"})
                self.add_logic(target, references(source))
                for name in {v for k, v in target if k == "name"}:
                    self.assigns.setdefault(name, []).append((target, source))
            elif value == "always":
                self.always()
            elif value == "initial":
                self.take()
                self.statement([], None)
            elif value == "endmodule":
                self.take()
            elif kind == "name":
                self.cell()
            else:
                sys.exit(f"stall map: FAIL cannot read '{value}' at token {self.position}")

    def declaration(self):
        words, _ = self.until({";"})
        packed = None
        index = 1
        if index < len(words) and words[index][1] == "signed":
            index += 1
        if index < len(words) and words[index][1] == "[":
            close = [w[1] for w in words].index("]", index)
            bounds = [w[1] for w in words[index + 1:close]]
            if len(bounds) == 3 and bounds[1] == ":" and bounds[0].isdigit() and bounds[2].isdigit():
                packed = (int(bounds[0]), int(bounds[2]))
            index = close + 1
        depth = 0
        expect_name = True
        for kind, value in words[index:]:
            if value in OPENING:
                depth += 1
            elif value in CLOSING:
                depth -= 1
            elif depth == 0 and value == ",":
                expect_name = True
            elif depth == 0 and expect_name and kind == "name":
                self.ranges[value] = packed or (0, 0)
                expect_name = False

    def add_logic(self, target, sources):
        for name in {value for kind, value in target if kind == "name"}:
            self.logic.setdefault(name, []).append(sources)

    def always(self):
        self.take()
        self.expect("@")
        clock = None
        if self.peek()[1] == "*":
            self.take()
        else:
            self.expect("(")
            sensitivity, _ = self.until({")"})
            if sensitivity and sensitivity[0][1] == "*":
                sensitivity = []
            for index, (kind, value) in enumerate(sensitivity):
                if value == "posedge" and clock is None:
                    clock = sensitivity[index + 1][1]
        tree = self.statement([], clock)
        for name in assigned(tree):
            self.procedures.setdefault(name, []).append((tree, clock is not None))

    def statement(self, conditions, clock):
        kind, value = self.peek()
        if value == "begin":
            self.take()
            if self.peek()[1] == ":":
                self.take()
                self.take()
            body = []
            while self.peek()[1] != "end":
                body.append(self.statement(conditions, clock))
            self.take()
            return ("block", body)
        if value == "if":
            self.take()
            self.expect("(")
            condition, _ = self.until({")"})
            inner = conditions + references(condition)
            then = self.statement(inner, clock)
            otherwise = None
            if self.peek()[1] == "else":
                self.take()
                otherwise = self.statement(inner, clock)
            return ("if", condition, then, otherwise)
        if value in ("unique", "priority"):
            self.take()
            return self.statement(conditions, clock)
        if value in ("case", "casez", "casex"):
            self.take()
            self.expect("(")
            selector, _ = self.until({")"})
            inner = conditions + references(selector)
            items = []
            while self.peek()[1] != "endcase":
                if self.peek()[1] == "default":
                    self.take()
                    if self.peek()[1] == ":":
                        self.take()
                    items.append((None, self.statement(inner, clock)))
                else:
                    labels, _ = self.until({":"})
                    items.append((split_list(labels), self.statement(inner + references(labels), clock)))
            self.take()
            return ("case", selector, items)
        if value == ";":
            self.take()
            return ("block", [])
        target, _ = self.until({"=", "<="})
        source, _ = self.until({";"})
        sources = conditions + references(source)
        if clock is None:
            self.add_logic(target, sources)
        else:
            for name in {v for k, v in target if k == "name"}:
                entry = self.registers.setdefault(name, {"clocks": set(), "sources": []})
                entry["clocks"].add(clock)
                entry["sources"].extend(sources)
        return ("set", target, source)

    def cell(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.expect("(")
            self.until({")"})
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            pins[pin], _ = self.until({")"})
        self.take()
        self.expect(";")
        self.cells.append((master, name, pins))

    def alias(self, name):
        """Follow plain copies back to the signal they copy."""
        seen = set()
        while name not in seen:
            seen.add(name)
            drivers = self.logic.get(name, [])
            if len(drivers) != 1 or len(drivers[0]) != 1 or drivers[0][0][1] is not None:
                break
            name = drivers[0][0][0]
        return name

    def cone(self, sources):
        """Registers (with their bits) and free inputs that a piece of logic reads."""
        registers, inputs, seen = set(), set(), set()
        stack = list(sources)
        while stack:
            name, bit = stack.pop()
            if name in self.registers:
                registers.add((name, bit))
                continue
            if name in seen:
                continue
            seen.add(name)
            if name in self.logic:
                for part in self.logic[name]:
                    stack.extend(part)
            else:
                inputs.add(name)
        return registers, inputs


def stall_origins(design):
    """Stall registers, each with the copies it carries and the registers it adds."""
    if STALL_COPIES not in design.registers:
        sys.exit(f"stall map: FAIL no register {STALL_COPIES} in the design")
    msb, lsb = design.ranges.get(STALL_COPIES, (0, 0))
    origins = {}
    for name in design.registers:
        if name == STALL_COPIES:
            origins[name] = {"copies": None, "delay": 0}
        elif name.startswith(STALL_UNIT):
            origins[name] = {"copies": set(), "delay": 0}

    # Take in registers that only delay a stall copy
    changed = True
    while changed:
        changed = False
        for name, entry in design.registers.items():
            if name in origins or name.startswith(RESET_UNIT):
                continue
            registers, inputs = design.cone(entry["sources"])
            stall = [(n, b) for n, b in registers if n in origins]
            others = [n for n, _ in registers if n not in origins and not n.startswith(RESET_UNIT)]
            if not stall or others or inputs - {"rst_n", "scan_mode"}:
                continue
            copies = set()
            for source, bit in stall:
                if origins[source]["copies"] is None:
                    copies |= {bit} if bit is not None else set(range(lsb, msb + 1))
                else:
                    copies |= origins[source]["copies"]
            delay = 1 + max(origins[source]["delay"] for source, _ in stall)
            origins[name] = {"copies": copies, "delay": delay}
            changed = True
    return origins, msb - lsb + 1


def width(design, name):
    msb, lsb = design.ranges.get(name, (0, 0))
    return abs(msb - lsb) + 1


def units(gates):
    """Units of a list of gates, with the index range of a generated array."""
    plain, arrays = set(), {}
    for gate in gates:
        parts = gate["gate"].split(".")
        plain.add(parts[0])
        match = re.fullmatch(r"(\w+)\[(\d+)\]", parts[1]) if len(parts) > 2 else None
        if match:
            arrays.setdefault(f"{parts[0]}.{match.group(1)}", set()).add(int(match.group(2)))
    names = sorted(plain)
    for key, indices in sorted(arrays.items()):
        names.append(f"{key}[{min(indices)}:{max(indices)}]")
    return ", ".join(names)


def build_regions(design):
    origins, regions = stall_origins(design)
    print(f"stall map: {STALL_COPIES} holds {regions} copies, one for each region", flush=True)

    # Classify every clock gate by the stall copies its enable reads
    gates, free_gates, errors, notes = [], [], [], []
    for master, name, pins in design.cells:
        if master != GATE_CELL:
            continue
        gate = name[:-len(GATE_SUFFIX)] if name.endswith(GATE_SUFFIX) else name
        clock = design.alias(pins["GCLK"][0][1])
        registers, _ = design.cone(references(pins["ENA"]))
        copies, delay, stall = set(), 0, False
        for register, bit in registers:
            if register not in origins:
                continue
            stall = True
            if origins[register]["copies"] is None:
                copies |= {bit} if bit is not None else set(range(regions))
            else:
                copies |= origins[register]["copies"]
            delay = max(delay, origins[register]["delay"])
        entry = {"name": name, "gate": gate, "clock": clock, "registers": [], "enable_tokens": pins["ENA"]}
        if not stall:
            free_gates.append(entry)
            continue
        if not copies:
            errors.append(f"gate {gate} reads the stall but no copy of it, so it is in no region")
            continue
        if len(copies) > 1:
            errors.append(f"gate {gate} reads copies {sorted(copies)}, so it is in no single region")
            continue
        entry["region"] = copies.pop()
        if delay:
            notes.append(f"gate {gate} reads copy {entry['region']} through {delay} more register(s)")
        gates.append(entry)

    # Put every register under the clock that loads it
    by_clock = {}
    for entry in gates + free_gates:
        by_clock.setdefault(entry["clock"], entry)
    free_registers = []
    for name in sorted(design.registers):
        clocks = {design.alias(c) for c in design.registers[name]["clocks"]}
        if len(clocks) != 1:
            errors.append(f"register {name} has {len(clocks)} clocks")
            continue
        owner = by_clock.get(clocks.pop())
        if owner is None:
            free_registers.append(name)
        else:
            owner["registers"].append(name)
    gates.sort(key=lambda g: (g["region"], g["gate"]))

    # Each region must cover some register
    for region in range(regions):
        bits = sum(width(design, r) for g in gates if g["region"] == region for r in g["registers"])
        if bits == 0:
            errors.append(f"region {region} covers no register")
    for gate in gates:
        if not gate["registers"]:
            notes.append(f"gate {gate['gate']} clocks no register")
    notes += declare_bypasses(design, gates, free_gates, errors)
    notes += find_clearing(design, gates)
    return regions, gates, free_gates, free_registers, errors, notes


def declare_bypasses(design, gates, free_gates, errors):
    """Attach each declared bypass to its gate, refusing one that can't be checked."""
    notes = []
    by_name = {gate["gate"]: gate for gate in gates}
    free_names = {gate["gate"] for gate in free_gates}
    for gate in gates:
        gate["bypass"] = None
    for declaration in BYPASSES:
        name, term = declaration["gate"], declaration["term"]
        if name in free_names:
            notes.append(f"bypass of {name} on {term} not used, because the gate reads no stall copy")
            continue
        if name not in by_name:
            notes.append(f"bypass of {name} on {term} not used, because the design has no such gate")
            continue
        if term not in design.registers:
            errors.append(f"bypass of {name} names {term}, which is not a register of the design")
            continue
        if by_name[name]["registers"]:
            errors.append(f"bypass of {name} on {term}: the gate clocks {len(by_name[name]['registers'])} "
                          f"registers, and a bypass gate may clock none")
            continue
        by_name[name]["bypass"] = declaration
    return notes


def source_names(combination):
    return ", ".join(name for index, name in enumerate(SOURCE_NAMES) if combination >> (2 - index) & 1)


def find_clearing(design, gates):
    """Split the stall-driven gates into hold gates and clearing gates.

    Each enable is evaluated with every stall copy at 1 and scan off, for
    each combination of reset, pass_start and pass_abort. A clearing gate is
    closed when none of them is raised, opens for some of them, and then
    loads every register bit it clocks with a constant, with its own value,
    or with a value computed only from registers outside the regions (the
    settings of the pass). Every other gate must stay closed through the
    whole hold."""
    notes = []
    held = {register for gate in gates for register in gate["registers"]}

    def from_settings(register):
        registers, inputs = design.cone(design.registers[register]["sources"])
        others = {name for name, _ in registers} - {register}
        return not (others & held) and not (inputs - {"rst_n", "scan_mode", "scan_en"})

    def evaluations_with(extra):
        evaluations = []
        for combination in range(8):
            pinned = {STALL_COPIES: [1] * width(design, STALL_COPIES), "scan_mode": [0], "scan_en": [0]}
            for index, key in enumerate(SOURCES):
                pinned[PROBES[key]] = [combination >> (2 - index) & 1]
            pinned.update(extra)
            evaluations.append(Values(design, pinned))
        return evaluations

    plain = evaluations_with({})
    by_term = {}

    for gate in gates:
        gate.update(opens=0, may_open=0, rules={}, clearing=False)
        evaluations = plain

        # Evaluate a bypass gate with its term low, and note it if the term does not open it
        declaration = gate.get("bypass")
        if declaration:
            term = declaration["term"]
            if term not in by_term:
                by_term[term] = (evaluations_with({term: [0]}), evaluations_with({term: [1]}))
            evaluations, raised = by_term[term]
            bypassed = [truth(values.evaluate(gate["enable_tokens"], None)) for values in raised]
            if bypassed[0] != 1:
                notes.append(f"gate {gate['gate']} is not seen to open under a hold with {term} at 1, so a "
                             f"{declaration['label']} under a hold that finds it closed fails the check")

        enables = [truth(values.evaluate(gate["enable_tokens"], None)) for values in evaluations]
        if enables[0] != 0:
            also = f" or {declaration['label']}" if declaration else ""
            notes.append(f"gate {gate['gate']} may open under a hold with no start, abort, reset{also} raised")
            continue
        opening = [c for c in range(1, 8) if enables[c] != 0]
        if not opening:
            continue

        # Require every register bit cleared, kept or taken from the settings
        rules, loaded = {}, None
        for register in gate["registers"]:
            rules[register] = {}
            for combination in opening:
                bits = evaluations[combination].next_state(register)
                text = ""
                for position in range(len(bits) - 1, -1, -1):
                    bit = bits[position]
                    if bit in (0, 1):
                        text += str(bit)
                    elif bit == (register, position):
                        text += "k"
                    elif from_settings(register):
                        text += "s"
                    else:
                        text += "x"
                        loaded = loaded or (register, combination)
                rules[register][combination] = text
        single = sum(c for c in (4, 2, 1) if c in opening) or opening[0]
        if loaded:
            notes.append(f"gate {gate['gate']} opens under a hold on {source_names(single)}, but loads "
                         f"{loaded[0]} there with {source_names(loaded[1])} raised, so it is checked as a hold gate")
            continue
        gate["clearing"] = True
        gate["rules"] = rules
        gate["opens"] = sum(1 << c for c in range(8) if enables[c] == 1)
        gate["may_open"] = sum(1 << c for c in opening)
        gate["sources"] = source_names(single)
    for text in design.unread:
        notes.append(f"expression taken as unknown, because it cannot be read: {text}")
    return notes


def read_netlist(path):
    """Instances with their pin connections."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def reference(name):
    """A name as SystemVerilog text, escaped where it needs to be."""
    name = name.strip()
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return ("\\" + name.lstrip("\\")) + " "


def flops_of(instances):
    """Flip-flops by register name and bit, from names of the form NAME[BIT]$_KIND_."""
    flops = {}
    for name, (master, pins) in instances.items():
        if "QN" not in pins or "CLK" not in pins:
            continue
        match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?\$_\w+_", name)
        if match:
            flops[(match.group(1), int(match.group(2)) if match.group(2) else None)] = name
    return flops


def true_output(instances, name):
    """The stored value of a flip-flop, whose only output is inverted."""
    net = instances[name][1]["QN"]
    return f"~{reference(net)}" if net else f"~{reference(name)}.QN"


def map_netlist(path, design, regions, gates):
    """Find the gates and register bits by name in a netlist, and trace each gate's clock."""
    print(f"stall map: reading {path}", flush=True)
    instances = read_netlist(path)
    flops = flops_of(instances)
    print(f"stall map: {len(instances)} instances, {len(flops)} flip-flops named after registers", flush=True)
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    errors, matched = [], []
    for gate in gates:
        name = gate["name"]
        # The layout may size a gate up, as it does the macro gates, so any clock gate cell of the kit serves.
        if name not in instances or not instances[name][0].startswith(GATE_FAMILY):
            errors.append(f"gate {gate['gate']} not found as {name} in the netlist")
            continue
        pins = instances[name][1]

        # Follow the gated clock through buffers to the flip-flops
        reached, todo, seen = set(), [pins["GCLK"]], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                master = instances[load][0]
                if master.startswith(BUFFERS) and pin == "A":
                    todo.append(instances[load][1]["Y"])
                elif pin == "CLK":
                    reached.add(load)

        # Find each register bit by name
        found, missing, bits = [], [], []
        for register in gate["registers"]:
            msb, lsb = design.ranges.get(register, (0, 0))
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                flop = flops.get((register, bit))
                if flop is None and msb == lsb:
                    flop = flops.get((register, None))
                if flop is None:
                    missing.append(f"{register}[{bit}]")
                else:
                    found.append(flop)
                    bits.append((register, bit))
        lost = sorted(set(found) - reached)
        if lost:
            errors.append(f"gate {gate['gate']} does not clock {len(lost)} flip-flops named after its "
                          f"registers, for example {lost[0]}")
        matched.append({**gate, "enable": reference(pins["ENA"]), "flops": found, "bits": bits, "missing": missing,
                        "traced": len(reached), "stray": sorted(reached - set(found))})

    # Find the registers that the checker reads beside the regions
    probes = {}
    for key, register in PROBES.items():
        name = flops.get((register, None)) or flops.get((register, 0))
        if name is None:
            errors.append(f"no flip-flop for {register} in the netlist")
        else:
            probes[key] = true_output(instances, name)
    copies = []
    for bit in range(regions - 1, -1, -1):
        name = flops.get((STALL_COPIES, bit))
        if name is None:
            errors.append(f"no flip-flop for {STALL_COPIES}[{bit}] in the netlist")
        else:
            copies.append(true_output(instances, name))
    probes["copies"] = "{" + ", ".join(copies) + "}"

    # Find the term of each bypass
    probes["bypass"] = {}
    for declaration in used_bypasses(gates):
        term = declaration["term"]
        name = flops.get((term, None)) or flops.get((term, 0))
        if name is None:
            errors.append(f"no flip-flop for the bypass term {term} in the netlist")
        else:
            probes["bypass"][term] = true_output(instances, name)
    return matched, probes, errors, instances


def used_bypasses(gates):
    """Declarations attached to a gate, in the order of the declarations."""
    used = [gate["bypass"] for gate in gates if gate.get("bypass")]
    return [declaration for declaration in BYPASSES if declaration in used]


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def sv_list(values, per_line=1):
    rows = [", ".join(values[i:i + per_line]) for i in range(0, len(values), per_line)]
    return "'{" + ",\n      ".join(rows) + "}"


def describe(rule):
    """A register's value after a clearing edge, in words."""
    if set(rule) == {"k"}:
        return "kept"
    if set(rule) == {"s"}:
        return "from the settings"
    if set(rule) == {"0"}:
        return "set to 0"
    if set(rule) <= {"0", "1"}:
        return f"set to {len(rule)}'b{rule}"
    return rule


def write_map(path, regions, gates, words, probes, target):
    """Package of tables and the macros of the checker's connections."""
    lines = [f"// Stall regions of bhola_acq, {target}", "", "package acq_stall_map;", ""]
    lines.append(f"  localparam int REGIONS = {regions};")
    lines.append(f"  localparam int GATES = {len(gates)};")
    lines.append(f"  localparam int WORDS = {len(words)};")
    lines.append(f"  localparam int BITS = {sum(w['width'] for w in words)};")
    lines.append(f"  localparam string TARGET = {sv_string(target)};")
    lines.append("")
    region_units = [units([g for g in gates if g["region"] == r]) for r in range(regions)]
    lines.append(f"  localparam string REGION_UNITS [REGIONS] = {sv_list([sv_string(u) for u in region_units])};")
    lines.append(f"  localparam int GATE_REGION [GATES] = {sv_list([str(g['region']) for g in gates], 32)};")
    lines.append(f"  localparam string GATE_NAME [GATES] = {sv_list([sv_string(g['gate']) for g in gates])};")
    offsets, offset = [], 0
    for word in words:
        offsets.append(str(offset))
        offset += word["width"]
    lines.append(f"  localparam int WORD_GATE [WORDS] = {sv_list([str(w['gate']) for w in words], 32)};")
    lines.append(f"  localparam int WORD_OFFSET [WORDS] = {sv_list(offsets, 16)};")
    lines.append(f"  localparam int WORD_WIDTH [WORDS] = {sv_list([str(w['width']) for w in words], 32)};")
    lines.append(f"  localparam string WORD_NAME [WORDS] = {sv_list([sv_string(w['name']) for w in words])};")
    lines.append("")

    # Clearing gates, with the combinations of {reset, pass_start, pass_abort} that open them
    lines.append(f"  localparam int CLEARING = {sum(1 for g in gates if g['clearing'])};")
    opens = [f"8'b{g['opens']:08b}" for g in gates]
    may_open = [f"8'b{g['may_open']:08b}" for g in gates]
    lines.append(f"  localparam logic [7:0] GATE_OPENS [GATES] = {sv_list(opens, 8)};")
    lines.append(f"  localparam logic [7:0] GATE_MAY_OPEN [GATES] = {sv_list(may_open, 8)};")
    lines.append(f"  localparam string GATE_SOURCES [GATES] = {sv_list([sv_string(g.get('sources', '')) for g in gates], 8)};")
    lines.append("")

    # Bypass gates, each with the index of its term, and the declarations with their reasons
    # A list without declarations keeps one slot with an empty term, tied to 0.
    bypasses = used_bypasses(gates)
    slots = bypasses or [{"term": "", "label": "", "reason": ""}]
    lines.append(f"  localparam int BYPASSES = {len(bypasses)};")
    lines.append(f"  localparam int BYPASS_SLOTS = {len(slots)};")
    lines.append(f"  localparam int GATE_BYPASS [GATES] = "
                 f"{sv_list([str(bypasses.index(g['bypass']) if g.get('bypass') else -1) for g in gates], 32)};")
    lines.append(f"  localparam string BYPASS_TERM [BYPASS_SLOTS] = {sv_list([sv_string(b['term']) for b in slots])};")
    lines.append(f"  localparam string BYPASS_LABEL [BYPASS_SLOTS] = {sv_list([sv_string(b['label']) for b in slots])};")
    lines.append(f"  localparam string BYPASS_REASON [BYPASS_SLOTS] = {sv_list([sv_string(b['reason']) for b in slots])};")

    # Value of each clearing gate's words after an edge that it opens under a hold
    # Each character is a bit, most significant first: 0 or 1, k to keep its
    # value, s to take a value of the pass settings.
    rules = [(index, combination, text) for index, word in enumerate(words)
             for combination, text in sorted(word["rules"].items())]
    if not rules:
        rules = [(-1, 0, "")]
    lines.append(f"  localparam int RULES = {len(rules)};")
    lines.append(f"  localparam int RULE_WORD [RULES] = {sv_list([str(r[0]) for r in rules], 16)};")
    lines.append(f"  localparam int RULE_SOURCES [RULES] = {sv_list([str(r[1]) for r in rules], 32)};")
    lines.append(f"  localparam string RULE_VALUE [RULES] = {sv_list([sv_string(r[2]) for r in rules], 8)};")
    lines.append("")
    lines.append("endpackage")
    lines.append("")

    # Connections, highest index first as a concatenation lists them
    lines.append(f"`define STALL_SAMPLES_OWED {probes['samples_owed']}")
    lines.append(f"`define STALL_RESET {probes['reset']}")
    lines.append(f"`define STALL_SOURCES {{{probes['reset']}, {probes['start']}, {probes['abort']}}}")
    lines.append(f"`define STALL_COPIES {probes['copies']}")
    terms = [probes["bypass"][b["term"]] for b in reversed(bypasses)] or ["1'b0"]
    lines.append("`define STALL_BYPASS {" + ", ".join(terms) + "}")
    lines.append("`define STALL_ENABLES {" + ", \\\n    ".join(g["enable"] for g in reversed(gates)) + "}")
    lines.append("`define STALL_REGISTERS {" + ", \\\n    ".join(w["text"] for w in reversed(words)) + "}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--elab", required=True, help="the RTL elaborated into one flat module with names")
    parser.add_argument("--netlist", help="map the regions into this netlist rather than the RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Find the regions in the elaborated RTL
    print(f"stall map: reading {args.elab}", flush=True)
    design = Elaboration(args.elab)
    print(f"stall map: {len(design.registers)} registers, {len(design.cells)} cells", flush=True)
    regions, gates, free_gates, free_registers, errors, notes = build_regions(design)
    for note in notes:
        print(f"stall map: note: {note}")

    # Report the split of the stall-driven gates
    clearing = [g for g in gates if g["clearing"]]
    bypass_gates = [g for g in gates if g["bypass"]]
    holding = [g for g in gates if not g["clearing"] and not g["bypass"]]
    print(f"stall map: {len(holding)} hold gates, closed through every hold, and "
          f"{len(clearing)} clearing gates:")
    for gate in clearing:
        bits = sum(width(design, r) for r in gate["registers"])
        print(f"stall map:   region {gate['region']} {gate['gate']} opens on {gate['sources']}, {bits} register bits")
    print(f"stall map: {len(bypass_gates)} bypass gates, open under a hold exactly while their term is 1:")
    for gate in bypass_gates:
        declaration = gate["bypass"]
        print(f"stall map:   region {gate['region']} {gate['gate']} opens for each {declaration['label']} "
              f"({declaration['term']}). {declaration['reason']}")
    report = [f"{'region':<8}{'gates':>6}{'registers':>11}{'bits':>8}  units"]
    for region in range(regions):
        members = [g for g in gates if g["region"] == region]
        registers = [r for g in members for r in g["registers"]]
        report.append(f"{region:<8}{len(members):>6}{len(registers):>11}"
                      f"{sum(width(design, r) for r in registers):>8}  {units(members)}")
    free = free_registers + [r for g in free_gates for r in g["registers"]]
    report.append(f"{'free':<8}{len(free_gates):>6}{len(free):>11}{sum(width(design, r) for r in free):>8}"
                  "  gates that the stall does not close, and registers on the free clocks")

    # Connect the RTL's own signals, or the netlist's flip-flops and nets
    words = []
    if args.netlist:
        gates, probes, netlist_errors, instances = map_netlist(args.netlist, design, regions, gates)
        errors += netlist_errors
        for index, gate in enumerate(gates):
            for flop, (register, bit) in zip(gate["flops"], gate["bits"]):
                msb, lsb = design.ranges.get(register, (0, 0))
                character = abs(msb - bit) if msb >= lsb else bit - msb
                rules = {c: text[character] for c, text in gate["rules"].get(register, {}).items()}
                words.append({"name": flop, "width": 1, "gate": index, "text": true_output(instances, flop),
                              "rules": rules})
        report.append("")
        report.append(f"{'region':<8}{'gates':>6}{'bits':>8}{'found':>8}{'missing':>9}{'traced':>8}{'stray':>7}")
        for region in range(regions):
            members = [g for g in gates if g["region"] == region]
            expected = sum(width(design, r) for g in members for r in g["registers"])
            report.append(f"{region:<8}{len(members):>6}{expected:>8}{sum(len(g['flops']) for g in members):>8}"
                          f"{sum(len(g['missing']) for g in members):>9}{sum(g['traced'] for g in members):>8}"
                          f"{sum(len(g['stray']) for g in members):>7}")
        target = f"netlist {args.netlist}"
    else:
        probes = dict(PROBES, copies=STALL_COPIES, bypass={b["term"]: b["term"] for b in used_bypasses(gates)})
        for index, gate in enumerate(gates):
            gate["enable"] = f"{gate['name']}.ENA"
            for register in gate["registers"]:
                words.append({"name": register, "width": width(design, register), "gate": index,
                              "text": register, "rules": gate["rules"].get(register, {})})
        target = "RTL"

    # Report the regions, and list every gate and register
    for line in report:
        print(f"stall map: {line}")
    with open(os.path.join(args.out, "regions.txt"), "w") as handle:
        handle.write(f"Stall regions of bhola_acq, {target}\n\n" + "\n".join(report) + "\n\n")
        for gate in gates:
            kind = f", clearing on {gate['sources']}" if gate["clearing"] else ""
            if gate.get("bypass"):
                kind += f", bypass on {gate['bypass']['label']} ({gate['bypass']['term']})"
            handle.write(f"region {gate['region']} gate {gate['gate']}{kind}\n")
            for register in gate["registers"]:
                rules = gate["rules"].get(register, {})
                after = [f"{describe(rules[c])} on {name}" for c, name in zip((4, 2, 1), SOURCE_NAMES) if c in rules]
                after = f" ({', '.join(after)})" if after else ""
                handle.write(f"    {register} {width(design, register)}{after}\n")
            for bit in gate.get("missing", []):
                handle.write(f"    not in the netlist: {bit}\n")
            for flop in gate.get("stray", []):
                handle.write(f"    clocked here, named after no register of the gate: {flop}\n")
        handle.write("\nfree gates\n")
        for gate in free_gates:
            handle.write(f"    {gate['gate']} ({len(gate['registers'])} registers)\n")
            for register in gate["registers"]:
                handle.write(f"        {register} {width(design, register)}\n")
        handle.write("\nregisters on the free clocks\n")
        for register in free_registers:
            handle.write(f"    {register} {width(design, register)}\n")

    if errors:
        for error in errors:
            print(f"stall map: FAIL {error}")
        return 1
    path = os.path.join(args.out, "stall_map.sv")
    write_map(path, regions, gates, words, probes, target)
    print(f"stall map: {len(gates)} gates and {sum(w['width'] for w in words)} register bits written to {path}")
    return 0


if __name__ == "__main__":
    # Run in a thread with a large stack, because the evaluation of a long
    # chain of elaborated wires recurses once for each wire.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
