#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

LEVELS = ["wge_tile", "wge_dequant", "wge_top"]
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "parameter", "localparam"}
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
INDEX = re.compile(r"\[\d+\]")


def read_netlist(path):
    modules = {}
    body = None
    for number, line in enumerate(path.open(), 1):
        if line.startswith("module "):
            header = line[len("module "):]
            name = header.split()[0] if header.startswith("\\") else header.split("(")[0].strip()
            body = modules.setdefault(name, [])
            continue
        if line.startswith("endmodule"):
            body = None
            continue
        if body is None:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            body.append((match.group(1), match.group(2).lstrip("\\")))
        elif line.rstrip().endswith("("):
            sys.exit(f"unit_cells: unread line {number} of {path}: {line.strip()}")
    if not modules:
        sys.exit(f"unit_cells: no module in {path}")
    return modules


# first name segment without loop indices, so that a generate loop is one row
def unit_of(instance):
    first = instance.split(".")[0]
    if re.fullmatch(r"_\d+_", first):
        return None
    return INDEX.sub("", first)


def count_level(level, path):
    modules = read_netlist(path)
    if level not in modules:
        sys.exit(f"unit_cells: no module {level} in {path}")

    leaves = collections.Counter()

    def walk(module, unit, seen):
        for cell, instance in modules[module]:
            if cell in modules:
                if cell in seen:
                    sys.exit(f"unit_cells: {cell} instantiates itself in {path}")
                walk(cell, unit, seen | {cell})
            else:
                leaves[(unit, cell)] += 1

    instances = collections.defaultdict(set)
    for cell, instance in modules[level]:
        unit = unit_of(instance) if cell in modules or "." in instance else None
        if cell in modules:
            instances[unit].add(instance)
            walk(cell, unit, {level, cell})
        else:
            leaves[(unit, cell)] += 1
            if unit is not None:
                instances[unit].add(instance.split(".")[0])

    units = {}
    left_out = collections.Counter()
    for (unit, cell), count in sorted(leaves.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        if not STANDARD_CELL.search(cell) or PHYSICAL_ONLY.match(cell):
            left_out[cell] += count
            continue
        row = units.setdefault(unit, {"cells": 0, "flops": 0})
        row["cells"] += count
        if FLOP.match(cell):
            row["flops"] += count
    return units, instances, left_out


def label(level, unit, instances):
    if unit is None:
        return f"``{level}`` itself"
    copies = len(instances[unit])
    if copies == 1 and next(iter(instances[unit])) == unit:
        return f"``{unit}``"
    return f"``{unit}`` ({copies} instances)"


def table(level, units, instances, left_out):
    total = sum(row["cells"] for row in units.values())
    flops = sum(row["flops"] for row in units.values())
    if total == 0:
        sys.exit(f"unit_cells: no standard cells in {level}")
    lines = [
        f".. list-table:: ``{level}`` at synthesis",
        "   :header-rows: 1",
        "   :widths: 46 18 18 18",
        "",
        "   * - Unit",
        "     - Cells",
        "     - Share",
        "     - Flops",
    ]
    order = sorted(units, key=lambda unit: (-units[unit]["cells"], unit or ""))
    for unit in order:
        row = units[unit]
        lines += [
            f"   * - {label(level, unit, instances)}",
            f"     - {row['cells']:,}",
            f"     - {100.0 * row['cells'] / total:.1f}%",
            f"     - {row['flops']:,}",
        ]
    lines += [
        "   * - total",
        f"     - {total:,}",
        "     - 100.0%",
        f"     - {flops:,}",
    ]
    if left_out:
        listed = ", ".join(f"{count} {cell}" for cell, count in sorted(left_out.items()))
        lines += ["", f"Left out: {listed}."]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="standard cells by unit in each level's synthesized netlist")
    parser.add_argument("--build", default="build", help="build folder holding LEVEL/results (default build)")
    parser.add_argument("levels", nargs="*", default=LEVELS)
    arguments = parser.parse_args()

    tables = []
    for level in arguments.levels:
        path = pathlib.Path(arguments.build) / level / "results/asap7" / level / "base/1_2_yosys.v"
        if not path.is_file():
            sys.exit(f"unit_cells: no netlist at {path}")
        tables.append(table(level, *count_level(level, path)))
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()
