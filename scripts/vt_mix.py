#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_db  # noqa: E402

VT_ORDER = ("RVT", "LVT", "SLVT", "SRAM")
EXCLUDED = ("tap", "fill", "decap")


def database_cells(path):
    _, block = design_db.read_odb(path)
    cells = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
    return block.getName(), cells


def netlist_cells(path, top, blocks):
    modules = design_db.read_netlist(path)
    if top is None:
        tops = design_db.netlist_tops(modules)
        if len(tops) != 1:
            raise design_db.CheckError(f"{path}: top module is not clear ({', '.join(tops)}), give --top")
        top = tops[0]
    return top, design_db.flat_cells(modules, top, blocks)


def mix_table(name, path, cells, min_rvt):
    """Return the report lines and the problems of one level."""
    vt_counts = collections.Counter()
    excluded = collections.Counter()
    macros = collections.Counter()
    for cell, count in cells.items():
        group = design_db.cell_group(cell)
        if group == "standard":
            vt_counts[design_db.kit_cell(cell)[1]] += count
        elif group == "macro":
            macros[cell] += count
        else:
            excluded[group] += count

    total = sum(vt_counts.values())
    lines = [f"Vt mix of {name} ({path})", ""]
    lines.append(f"{'class':<10}{'cells':>9}{'share':>9}")
    for vt in VT_ORDER:
        share = 100.0 * vt_counts[vt] / total if total else 0.0
        lines.append(f"{vt:<10}{vt_counts[vt]:>9}{share:>8.1f}%")
    lines.append(f"{'total':<10}{total:>9}")
    lines.append("")
    lines.append(f"{'excluded':<10}{'cells':>9}")
    for group in EXCLUDED:
        lines.append(f"{group:<10}{excluded[group]:>9}")
    for macro in sorted(macros):
        lines.append(f"{'macro':<10}{macros[macro]:>9}  {macro}")
    lines.append("")

    problems = []
    rvt_share = 100.0 * vt_counts["RVT"] / total if total else 0.0
    if total == 0:
        problems.append(f"{name}: no standard cell found")
    elif rvt_share < min_rvt:
        problems.append(f"{name}: RVT is {rvt_share:.1f}% of {total} standard cells, under {min_rvt:g}%")
    for vt in ("SLVT", "SRAM"):
        if vt_counts[vt]:
            problems.append(f"{name}: {vt_counts[vt]} {vt} cells, where only LVT and RVT are allowed")
    return lines, problems, rvt_share, total


def main():
    parser = argparse.ArgumentParser(description="Vt mix of standard cells for each level.")
    parser.add_argument("designs", nargs="+", help="netlists (.v) or databases (.odb), one per level")
    parser.add_argument("--out", help="write the table to this file")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="lowest RVT share in percent")
    parser.add_argument("--top", help="top module of a netlist, when it holds more than one")
    parser.add_argument("--block", action="append", default=[],
                        help="module counted at its own level, not flattened into this one")
    args = parser.parse_args()

    if any(path.endswith(".odb") for path in args.designs):
        design_db.ensure_odb()

    report = []
    problems = []
    summary = []
    try:
        for path in args.designs:
            if path.endswith(".odb"):
                name, cells = database_cells(path)
            elif path.endswith((".v", ".sv", ".vg")):
                name, cells = netlist_cells(path, args.top, set(args.block))
            else:
                raise design_db.CheckError(f"{path}: neither a netlist nor a database")
            lines, level_problems, rvt_share, total = mix_table(name, path, cells, args.min_rvt)
            report.extend(lines)
            problems.extend(level_problems)
            summary.append(f"{name} RVT {rvt_share:.1f}% of {total}")
    except design_db.CheckError as error:
        design_db.fail(str(error))

    text = "\n".join(report)
    print(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    if problems:
        for line in problems:
            print(f"VT: {line}")
        design_db.fail(f"{len(problems)} Vt-mix findings")
    print("PASS vt_mix: " + ", ".join(summary))


if __name__ == "__main__":
    main()
