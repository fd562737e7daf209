"""Cells of a Liberty file: their groups as text, pins and logic functions."""

import gzip
import itertools
import re
from dataclasses import dataclass, field
from pathlib import Path

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"([^"]*)"\s*;')
NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(?P<drive>x\d+(?:p\d+)?|xp\d+)(?P<suffix>[A-Za-z]*)_ASAP7_75t_(?P<flavour>\w+)$")


def read_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as text:
        return text.read()


def write_text(path, text):
    path = Path(path)
    opener = (lambda name: gzip.open(name, "wt", compresslevel=1)) if path.suffix == ".gz" else (lambda name: open(name, "w"))
    with opener(path) as out:
        out.write(text)


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    position = start
    pattern = re.compile(r'[{}"]|/\*')
    while True:
        match = pattern.search(text, position)
        if match is None:
            raise ValueError(f"unclosed group at offset {start}")
        token = match.group()
        if token == '"':
            position = text.index('"', match.end()) + 1
            continue
        if token == "/*":
            position = text.index("*/", match.end()) + 2
            continue
        depth += 1 if token == "{" else -1
        position = match.end()
        if depth == 0:
            return position


def children(text, start, end):
    """(kind, name, body start, body end) of each group directly inside text[start:end]."""
    position = start
    while True:
        match = GROUP.search(text, position, end)
        if match is None:
            return
        close = group_end(text, match.end() - 1)
        yield match.group(1), match.group(2).strip(), match.end(), close - 1
        position = close


def attributes(body):
    """Quoted attributes of a group body, its inner groups left out."""
    flat = []
    depth = 0
    for piece in re.split(r"([{}])", body):
        if piece == "{":
            depth += 1
        elif piece == "}":
            depth -= 1
        elif depth == 0:
            flat.append(piece)
    return dict(ATTRIBUTE.findall("".join(flat)))


@dataclass
class Cell:
    name: str
    start: int
    end: int
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)
    next_state: str = None
    clocked_on: str = None
    latch: bool = False

    @property
    def parts(self):
        return NAME.match(self.name)


def cells(text):
    """Every cell of a library, with the span of its group in text."""
    library = GROUP.search(text)
    found = []
    for kind, name, body_start, body_end in children(text, library.end(), group_end(text, library.end() - 1) - 1):
        if kind != "cell":
            continue
        head = text.rfind("cell", 0, body_start)
        cell = Cell(name, head, body_end + 1)
        for inner_kind, inner_name, inner_start, inner_end in children(text, body_start, body_end):
            inner = attributes(text[inner_start:inner_end])
            if inner_kind == "pin":
                direction = re.search(r"direction\s*:\s*\"?(\w+)", text[inner_start:inner_end])
                if direction and direction.group(1) == "input":
                    cell.inputs.append(inner_name)
                elif direction and direction.group(1) == "output":
                    cell.outputs[inner_name] = inner.get("function")
            elif inner_kind == "ff":
                cell.next_state = inner.get("next_state")
                cell.clocked_on = inner.get("clocked_on")
            elif inner_kind == "latch":
                cell.latch = True
        found.append(cell)
    return found


# boolean functions as truth tables

TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def parse(expression):
    """A Liberty function as nested tuples: ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b), or a pin name."""
    tokens = [name or symbol for name, symbol in TOKEN.findall(expression) if name or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = alternative()
            if take() != ")":
                raise ValueError(f"unbalanced: {expression}")
        else:
            node = token
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() not in (None, "+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def alternative():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternative()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in: {expression}")
    return tree


def evaluate(tree, values):
    if isinstance(tree, str):
        if tree in ("0", "1"):
            return tree == "1"
        return values[tree]
    operator = tree[0]
    if operator == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[operator]


def truth_table(expression, pins):
    """The function's value for every assignment of pins, the first pin the most significant bit."""
    tree = parse(expression)
    table = []
    for bits in itertools.product((False, True), repeat=len(pins)):
        table.append(evaluate(tree, dict(zip(pins, bits))))
    return tuple(table)


def support(table, pins):
    """The pins that the function depends on."""
    used = []
    for index, pin in enumerate(pins):
        step = 1 << (len(pins) - 1 - index)
        if any(table[row] != table[row ^ step] for row in range(len(table))):
            used.append(pin)
    return used


def parse_names(expression):
    """Pin names in a function."""
    names = []

    def walk(tree):
        if isinstance(tree, str):
            if tree not in ("0", "1") and tree not in names:
                names.append(tree)
            return
        for branch in tree[1:]:
            walk(branch)

    walk(parse(expression))
    return names
