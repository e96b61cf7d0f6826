import collections
import os
import re
import sys

# CELL CLASSES

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def kit_cell(name):
    match = KIT_CELL.match(name)
    if not match:
        return None, None
    return match.group("base"), VT_NAMES[match.group("vt")]


def cell_group(name):
    """Return tap, fill, decap, standard or macro for a master name."""
    base, _ = kit_cell(name)
    if base is None:
        return "macro"
    if base.startswith("TAPCELL"):
        return "tap"
    if base.startswith("FILLER"):
        return "fill"
    if base.startswith("DECAP"):
        return "decap"
    return "standard"


def is_slvt(name):
    return name.endswith("_SL")


# VERILOG NETLISTS

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*(?!\)).*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9][0-9_]*(?:\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<other>.)
""", re.S | re.X)

SKIPPED = {"input", "output", "inout", "wire", "reg", "logic", "assign", "parameter",
           "localparam", "supply0", "supply1", "tri", "wand", "wor", "defparam",
           "genvar", "integer", "timeunit", "timeprecision"}
BEHAVIOURAL = {"always", "always_ff", "always_comb", "always_latch", "initial", "generate",
               "function", "task", "specify", "primitive", "if", "for", "case", "begin"}


def _line(text, position):
    return text.count("\n", 0, position) + 1


def _where(path, text, statement):
    return f"{path}:{_line(text, statement[0][2])}"


def _skip_group(statement, index, text):
    """Skip a balanced parenthesis group starting at index and return the next index."""
    depth = 0
    while index < len(statement):
        kind, value, _ = statement[index]
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise CheckError(f"unbalanced parentheses at line {_line(text, statement[0][2])}")


def _instances(statement, text, path):
    """Yield (cell, instance) for one instance statement."""
    cell = statement[0][1].lstrip("\\")
    index = 1
    if index < len(statement) and statement[index][1] == "#":
        index = _skip_group(statement, index + 1, text)
    while True:
        if index >= len(statement) or statement[index][0] not in ("word", "escaped"):
            raise CheckError(f"{_where(path, text, statement)}: cannot parse the statement that starts with '{cell}'")
        name = statement[index][1].lstrip("\\")
        index += 1
        while index < len(statement) and statement[index][1] == "[":
            while index < len(statement) and statement[index][1] != "]":
                index += 1
            index += 1
        if index >= len(statement) or statement[index][1] != "(":
            raise CheckError(f"{_where(path, text, statement)}: instance '{name}' of '{cell}' has no connection list")
        index = _skip_group(statement, index, text)
        yield cell, name
        if index == len(statement):
            return
        if statement[index][1] != ",":
            raise CheckError(f"{_where(path, text, statement)}: unexpected '{statement[index][1]}' after instance '{name}'")
        index += 1


def read_netlist(path):
    """Return {module: [(cell, instance), ...]} of a structural Verilog netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        text = handle.read()

    modules = {}
    current = None
    statement = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group(kind)
        if kind == "word" and value == "endmodule" and not statement:
            if current is None:
                raise CheckError(f"{path}:{_line(text, match.start())}: endmodule outside a module")
            current = None
            continue
        if value != ";":
            statement.append((kind, value, match.start()))
            continue

        if not statement:
            continue
        head = statement[0][1]
        if head in ("module", "macromodule"):
            if current is not None:
                raise CheckError(f"{path}:{_line(text, statement[0][2])}: module inside module {current}")
            current = statement[1][1].lstrip("\\")
            modules[current] = []
        elif current is None:
            raise CheckError(f"{path}:{_line(text, statement[0][2])}: statement outside a module")
        elif head in SKIPPED:
            pass
        elif head in BEHAVIOURAL:
            raise CheckError(f"{path}:{_line(text, statement[0][2])}: behavioural '{head}' in module "
                             f"{current}, so this is not a mapped netlist")
        elif statement[0][0] in ("word", "escaped"):
            modules[current].extend(_instances(statement, text, path))
        else:
            raise CheckError(f"{path}:{_line(text, statement[0][2])}: cannot parse '{head}'")
        statement = []

    if current is not None or statement:
        raise CheckError(f"{path}: ends inside module {current}")
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def netlist_tops(modules):
    used = {cell for body in modules.values() for cell, _ in body}
    return [name for name in modules if name not in used]


def flat_cells(modules, top, blocks=()):
    """Count leaf cells under top, flattening every defined module except blocks."""
    memo = {}

    def count(name, trail):
        if name in memo:
            return memo[name]
        if name in trail:
            raise CheckError(f"module {name} instantiates itself")
        total = collections.Counter()
        for cell, _ in modules[name]:
            if cell in modules and cell not in blocks:
                total.update(count(cell, trail | {name}))
            else:
                total[cell] += 1
        memo[name] = total
        return total

    if top not in modules:
        raise CheckError(f"module {top} is not in the netlist")
    return count(top, frozenset())


# OPENROAD DATABASES

def ensure_odb():
    """Run this script again under openroad -python when the odb module is missing."""
    try:
        import odb  # noqa: F401
        return
    except ImportError:
        pass
    if os.environ.get("DESIGN_DB_REEXEC"):
        fail("the odb module cannot be imported, even under openroad -python")
    from shutil import which
    if which("openroad") is None:
        fail("openroad is not on PATH, so no database can be read")
    os.environ["DESIGN_DB_REEXEC"] = "1"
    script = os.path.abspath(sys.argv[0])
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", "-threads", "1",
               script] + sys.argv[1:]
    sys.stdout.flush()
    os.execvp("openroad", command)


def read_odb(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path}: the database holds no block")
    return database, chip.getBlock()
