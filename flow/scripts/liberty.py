import gzip
import re

TOKEN = re.compile(r'"[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/|[{};]', re.S)
HEADER = re.compile(r"(\w+)\s*\(([^)]*)\)\s*$", re.S)
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;?\s*$", re.S)
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def statements(text):
    """Statements of one level: (kind, name, whole text, body) for groups, (None, None, text, None) otherwise."""
    found = []
    depth = 0
    start = 0
    opening = None
    for token in TOKEN.finditer(text):
        mark = token.group()
        if mark == "{":
            if depth == 0:
                opening = token.start()
            depth += 1
        elif mark == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced '}}' at offset {token.start()}")
            if depth == 0:
                header = HEADER.search(text[start:opening].strip())
                if not header:
                    raise ValueError(f"unreadable group header: {text[start:opening].strip()[:80]!r}")
                found.append((header.group(1), header.group(2).strip().strip('"'), text[start:token.end()],
                              text[opening + 1:token.start()]))
                start = token.end()
        elif mark == ";" and depth == 0:
            found.append((None, None, text[start:token.end()], None))
            start = token.end()
    if depth != 0:
        raise ValueError("unbalanced '{' at the end of the text")
    return found


def library(path):
    """The library group of a file: its name and the statements of its body."""
    groups = [entry for entry in statements(read(path)) if entry[0] == "library"]
    if len(groups) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(groups)}")
    return groups[0][1], statements(groups[0][3])


def attributes(body):
    values = {}
    for kind, _, text, _ in statements(body):
        if kind is None:
            match = ATTRIBUTE.match(text.strip())
            if match:
                values[match.group(1)] = match.group(2).strip().strip('"')
    return values


def cell_pins(body):
    """Pins of a cell as {name: (direction, function or None)}, and whether the cell holds state."""
    pins = {}
    sequential = False
    for kind, name, _, inner in statements(body):
        if kind == "pin":
            values = attributes(inner)
            pins[name] = (values.get("direction"), values.get("function"))
        elif kind == "bus":
            raise ValueError(f"bus pin {name} is not supported")
        elif kind in SEQUENTIAL_GROUPS:
            sequential = True
    return pins, sequential


def cells(paths):
    """Every cell of the files as {name: (pins, sequential)}."""
    found = {}
    for path in paths:
        for kind, name, _, body in library(path)[1]:
            if kind == "cell":
                found[name] = cell_pins(body)
    return found
