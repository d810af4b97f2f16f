"""Cell instances and area of a gate-level netlist by unit, as reStructuredText list-tables."""
import argparse
import re
import sys


class CheckError(Exception):
    pass


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error.strerror}")
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)]
        if not starts:
            raise CheckError(f"no cell group in Liberty {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)\s*;", body)
            if not area:
                raise CheckError(f"cell {match[1]} in {path} has no area")
            footprint = re.search(r"\bcell_footprint\s*:\s*\"?([^\";]*)\"?\s*;", body)
            cells[match[1]] = {
                "area": float(area[1]),
                "sequential": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body)),
                "clock_gate": "clock_gating_integrated_cell" in body,
                "footprint": footprint[1].strip() if footprint else "",
            }
    return cells


# Verilog
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[()\[\]{};:,.#=`-])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "assign",
                "parameter", "localparam", "defparam", "genvar", "integer"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "always", "initial", "begin", "end", "function", "task", "generate",
                           "endgenerate", "specify", "primitive", "if", "else", "case", "for"}


def tokens_of(text, path):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            value = match[kind]
            yield kind, value[1:] if kind == "escaped" else value, line
        line += match[0].count("\n")
    if position != len(text):
        raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")


def statement(tokens, path, start_line):
    """Tokens up to the next semicolon outside brackets."""
    collected = []
    depth = 0
    for token in tokens:
        kind, value, line = token
        if kind == "symbol" and value in "([{":
            depth += 1
        elif kind == "symbol" and value in ")]}":
            depth -= 1
            if depth < 0:
                raise CheckError(f"{path}:{line}: unbalanced '{value}'")
        elif kind == "symbol" and value == ";" and depth == 0:
            return collected
        elif kind == "name" and value in ("module", "endmodule"):
            raise CheckError(f"{path}:{line}: '{value}' inside a statement")
        collected.append(token)
    raise CheckError(f"{path}:{start_line}: statement not closed before the end of the file")


def skip_group(items, index, path):
    """Index past the bracketed group that opens at items[index]."""
    opening = items[index][1]
    closing = {"(": ")", "[": "]", "{": "}"}[opening]
    depth = 0
    for position in range(index, len(items)):
        kind, value, _ = items[position]
        if kind == "symbol" and value == opening:
            depth += 1
        elif kind == "symbol" and value == closing:
            depth -= 1
            if depth == 0:
                return position + 1
    raise CheckError(f"{path}:{items[index][2]}: '{opening}' not closed")


def instances_of(items, path):
    """(cell type, instance name) of each instance in one instantiation statement."""
    _, cell, line = items[0]
    index = 1
    if index < len(items) and items[index][1] == "#":
        index += 1
        if index >= len(items) or items[index][1] != "(":
            raise CheckError(f"{path}:{line}: parameters of {cell} not in brackets")
        index = skip_group(items, index, path)
    found = []
    while True:
        if index >= len(items) or items[index][0] not in ("name", "escaped"):
            raise CheckError(f"{path}:{line}: instance of {cell} has no name")
        name = items[index][1]
        index += 1
        if index < len(items) and items[index][1] == "[":
            index = skip_group(items, index, path)
        if index >= len(items) or items[index][1] != "(":
            raise CheckError(f"{path}:{line}: instance {name} of {cell} has no connection list")
        index = skip_group(items, index, path)
        found.append((cell, name))
        if index == len(items):
            return found
        if items[index][1] != ",":
            raise CheckError(f"{path}:{items[index][2]}: unexpected '{items[index][1]}' after instance {name}")
        index += 1


def read_netlist(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    modules = {}
    tokens = tokens_of(text, path)
    for kind, value, line in tokens:
        if kind == "symbol" and value == "`":
            raise CheckError(f"{path}:{line}: compiler directive in a gate-level netlist")
        if kind != "name" or value != "module":
            raise CheckError(f"{path}:{line}: expected 'module', found '{value}'")
        header = statement(tokens, path, line)
        if not header or header[0][0] not in ("name", "escaped"):
            raise CheckError(f"{path}:{line}: module without a name")
        module = header[0][1]
        if module in modules:
            raise CheckError(f"{path}:{line}: module {module} defined twice")
        instances = []
        for kind, value, line in tokens:
            if kind == "name" and value == "endmodule":
                break
            items = [(kind, value, line)] + statement(tokens, path, line)
            first = items[0]
            if first[0] == "name" and first[1] in DECLARATIONS:
                continue
            if first[0] == "name" and first[1] in KEYWORDS or first[0] not in ("name", "escaped") or len(items) < 2:
                raise CheckError(f"{path}:{line}: '{first[1]}' is neither a declaration nor an instance")
            instances += instances_of(items, path)
        else:
            raise CheckError(f"{path}: module {module} has no endmodule")
        modules[module] = instances
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


# Units and classes
def top_module(modules, path):
    used = {cell for instances in modules.values() for cell, _ in instances}
    roots = [module for module in modules if module not in used]
    if len(roots) != 1:
        raise CheckError(f"{path}: expected one top module, found {len(roots)}: {' '.join(roots) or 'none'}")
    return roots[0]


def physical_only(cell, entry):
    return bool(re.search(r"_(fill|decap)_|antenna|tap", cell, re.I)) or entry["footprint"] in ("fill", "decap")


def leaf_cells(modules, module, stack=()):
    """Cell type and instance path of every leaf below a module, nested modules opened."""
    if module in stack:
        raise CheckError(f"module {module} instantiates itself")
    for cell, name in modules[module]:
        if cell in modules:
            for leaf, path in leaf_cells(modules, cell, stack + (module,)):
                yield leaf, f"{name}/{path}"
        else:
            yield cell, name


def scope_of(name, scopes):
    for separator in ("/", "."):
        if separator in name:
            prefix = name.split(separator, 1)[0]
            return prefix if prefix in scopes else None
    return None


def unit_scopes(modules, top):
    """First-level scopes below the top: module instances and name prefixes of flattened cells.

    Layout tools name their buffers after the net they drive (clkbuf_3_u_alloc/gclk), so a prefix that ends
    in another scope's name is a cell of the top, not a scope.
    """
    scopes = {name for cell, name in modules[top] if cell in modules}
    prefixes = set()
    for cell, name in modules[top]:
        if cell not in modules:
            for separator in ("/", "."):
                if separator in name:
                    prefixes.add(name.split(separator, 1)[0])
                    break
    candidates = scopes | prefixes
    return scopes | {prefix for prefix in prefixes
                     if not any(prefix != other and prefix.endswith("_" + other) for other in candidates)}


def kind_of(cell, leaf, entry):
    if re.match(r"(clkbuf_|clkload|delaybuf_|clk_(trunk|centre|htree|balance|early)_?)", leaf):
        return "clock tree buffers and delays"
    if re.fullmatch(r"hold\d+", leaf):
        return "hold repair"
    if re.fullmatch(r"(input|output)\d+|port_buffer_.*", leaf):
        return "port buffers"
    if re.fullmatch(r"(fanout|load_slew|wire|max_length|split|rebuffer|place|max_cap|gate_clone)\d+", leaf):
        return "timing, slew and fanout repair"
    if entry["clock_gate"]:
        return "clock gates"
    if entry["sequential"]:
        return "flops and latches"
    if entry["footprint"] in ("tiehi", "tielo") or re.search(r"_tie(hi|lo)", cell):
        return "tie cells"
    return "other logic"


def count(modules, top, liberty, partitions):
    units = {}
    kinds = {}
    scopes = unit_scopes(modules, top)

    def row(unit):
        return units.setdefault(unit, {"logic": 0, "logic_area": 0.0, "sequential": 0, "physical": 0,
                                       "physical_area": 0.0, "macros": 0, "partitions": 0})

    def add(unit, cell, name, leaf):
        entry = row(unit)
        if cell.startswith("RM_IHPSG13_"):
            entry["macros"] += 1
            return
        if cell in partitions:
            entry["partitions"] += 1
            return
        if cell not in liberty:
            hint = ", or name it with --partition" if not cell.startswith("sg13g2_") else ""
            raise CheckError(f"cell type {cell} (instance {name}) is not in the Liberty{hint}")
        library_cell = liberty[cell]
        if physical_only(cell, library_cell):
            entry["physical"] += 1
            entry["physical_area"] += library_cell["area"]
            return
        entry["logic"] += 1
        entry["logic_area"] += library_cell["area"]
        entry["sequential"] += library_cell["sequential"]
        kind = kinds.setdefault(kind_of(cell, leaf, library_cell), [0, 0.0])
        kind[0] += 1
        kind[1] += library_cell["area"]

    for cell, name in modules[top]:
        if cell in modules:
            for leaf_cell, path in leaf_cells(modules, cell):
                add(name, leaf_cell, f"{name}/{path}", path.rsplit("/", 1)[-1])
        else:
            unit = scope_of(name, scopes)
            add(unit or "top level", cell, name, name[len(unit) + 1:] if unit else name)
    return units, kinds


# Report
def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells and area of a gate-level netlist by unit")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE",
                        help="hardened block instantiated in the netlist, counted apart")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    modules = read_netlist(arguments.netlist)
    top = top_module(modules, arguments.netlist)
    units, kinds = count(modules, top, liberty, set(arguments.partition))
    if not any(entry["logic"] + entry["macros"] + entry["partitions"] for entry in units.values()):
        raise CheckError(f"{arguments.netlist}: no cell instance in {top}")

    order = sorted(unit for unit in units if unit != "top level")
    if "top level" in units:
        order.append("top level")
    total = {key: sum(entry[key] for entry in units.values()) for key in next(iter(units.values()))}
    rows = []
    for unit, entry in [(unit, units[unit]) for unit in order] + [("total", total)]:
        rows.append([unit, f"{entry['logic']:,}", f"{entry['logic_area']:,.0f}", f"{entry['sequential']:,}",
                     f"{entry['physical']:,}", f"{entry['physical_area']:,.0f}", str(entry["macros"]),
                     str(entry["partitions"])])
    print(list_table(f"Cells of {top} in {arguments.netlist}",
                     ["Unit", "Logic cells", "Logic area (um2)", "Flops and latches", "Fill, decap, tap and antenna",
                      "Their area (um2)", "SRAM macros", "Partitions"], rows, [22, 11, 13, 11, 13, 12, 9, 9]))
    print()

    kind_rows = [[kind, f"{number:,}", f"{area:,.0f}"]
                 for kind, (number, area) in sorted(kinds.items(), key=lambda item: -item[1][1])]
    kind_rows.append(["total", f"{total['logic']:,}", f"{total['logic_area']:,.0f}"])
    print(list_table(f"Logic cells of {top} by kind", ["Kind", "Cells", "Area (um2)"], kind_rows, [50, 25, 25]))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"cell_counts: {error}", file=sys.stderr)
        sys.exit(1)
