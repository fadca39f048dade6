import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "logic",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
    "genvar", "timeunit", "timeprecision",
}


class NetlistError(Exception):
    pass


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute", "directive"):
            yield kind, value, line
        line += value.count("\n")


def statements(text):
    statement = []
    for kind, value, line in tokens(text):
        if kind == "word" and value == "endmodule" and not statement:
            yield [(kind, value, line)]
            continue
        statement.append((kind, value, line))
        if kind == "symbol" and value == ";":
            yield statement
            statement = []
    if statement:
        raise NetlistError(f"line {statement[0][2]}: statement without ';'")


def read_modules(path):
    """Return {module: [(cell type, instance name), ...]} for a structural netlist."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    modules = {}
    current = None
    for statement in statements(text):
        kind, head, line = statement[0]
        if head == "module":
            if current is not None:
                raise NetlistError(f"line {line}: module inside module {current}")
            if len(statement) < 2:
                raise NetlistError(f"line {line}: module without a name")
            current = statement[1][1]
            modules[current] = []
            continue
        if head == "endmodule":
            current = None
            continue
        if current is None:
            raise NetlistError(f"line {line}: '{head}' outside a module")
        if kind == "word" and head in DECLARATIONS:
            continue
        if kind not in ("word", "escaped"):
            raise NetlistError(f"line {line}: cannot read statement starting '{head}'")
        position = 1
        if position < len(statement) and statement[position][1] == "#":
            depth = 0
            position += 1
            while position < len(statement):
                value = statement[position][1]
                depth += value == "("
                depth -= value == ")"
                position += 1
                if depth == 0:
                    break
        if position + 1 >= len(statement) or statement[position][0] not in ("word", "escaped") \
                or statement[position + 1][1] not in ("(", "["):
            raise NetlistError(f"line {line}: cannot read statement starting '{head}'")
        modules[current].append((head, statement[position][1]))
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    if not modules:
        raise NetlistError("no module found")
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"top module {name} not in the netlist")
        return name
    used = {cell for body in modules.values() for cell, _ in body}
    tops = [module for module in modules if module not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(tops) or 'none'}")
    return tops[0]


def leaf_cells(modules, top):
    """Count leaf cell types under top, through every level of hierarchy."""
    counts = {}

    def walk(module, stack):
        if module in stack:
            raise NetlistError(f"module {module} instantiates itself")
        for cell, _ in modules[module]:
            if cell in modules:
                walk(cell, stack + [module])
            else:
                counts[cell] = counts.get(cell, 0) + 1

    walk(top, [])
    return counts
