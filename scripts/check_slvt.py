#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_db  # noqa: E402

SLVT_FILE = re.compile(r"SLVT|(^|[_.])SL([_.]|$)")
VIEW_EXTENSIONS = (".lib", ".lib.gz", ".lef", ".tlef", ".gds", ".gds.gz", ".gds2", ".v", ".sv")
VIEW_PATH = re.compile(r"[\w./$(){}+-]+?\.(?:lib\.gz|lib|tlef|lef|gds\.gz|gds2|gds|sv|v)\b")
REMOVAL = re.compile(r"\b(rm|remove[ds]?|delet\w*|unlink|exclud\w*|skip\w*)\b", re.I)

LEF_MACRO = re.compile(rb"^\s*MACRO\s+(\S+)", re.M)
LIBERTY_CELL = re.compile(rb"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
VERILOG_MODULE = re.compile(rb"\bmodule\s+(\S+?)\s*[(#;]")


def slvt_file_name(path):
    name = os.path.basename(path)
    return bool(SLVT_FILE.search(name))


def open_bytes(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return data


def gds_structures(data, path):
    """Yield the structure names of a GDSII stream."""
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            if length == 0 and record == 0:
                return
            raise design_db.CheckError(f"{path}: bad GDS record at byte {offset}")
        if record == 0x0606:
            yield data[offset + 4:offset + length].rstrip(b"\0").decode(errors="replace")
        if record == 0x0400:
            return
        offset += length
    raise design_db.CheckError(f"{path}: GDS stream ends without ENDLIB")


def slvt_cells_in_view(path):
    """Return the SLVT cell names defined in a Liberty, LEF, Verilog or GDS file."""
    data = open_bytes(path)
    name = path[:-3] if path.endswith(".gz") else path
    if name.endswith((".gds", ".gds2")):
        cells = list(gds_structures(data, path))
    elif name.endswith((".lef", ".tlef")):
        cells = [item.decode() for item in LEF_MACRO.findall(data)]
    elif name.endswith(".lib"):
        cells = [item.decode() for item in LIBERTY_CELL.findall(data)]
    else:
        cells = [item.decode() for item in VERILOG_MODULE.findall(data)]
    return sorted({cell for cell in cells if design_db.is_slvt(cell)})


# NETLISTS AND DATABASES

def check_netlist(path, problems):
    modules = design_db.read_netlist(path)
    count = 0
    for module, body in modules.items():
        for cell, instance in body:
            if design_db.is_slvt(cell):
                count += 1
                if count <= 10:
                    problems.append(f"{path}: {module}/{instance} is {cell}")
    if count > 10:
        problems.append(f"{path}: {count - 10} more SLVT instances")
    return sum(len(body) for body in modules.values())


def check_database(path, problems):
    database, block = design_db.read_odb(path)
    count = 0
    instances = 0
    for inst in block.getInsts():
        instances += 1
        master = inst.getMaster().getName()
        if design_db.is_slvt(master):
            count += 1
            if count <= 10:
                problems.append(f"{path}: {inst.getName()} is {master}")
    if count > 10:
        problems.append(f"{path}: {count - 10} more SLVT instances")

    # Masters that no instance uses still show that an SLVT library was read.
    for library in database.getLibs():
        masters = [m.getName() for m in library.getMasters() if design_db.is_slvt(m.getName())]
        if masters:
            problems.append(f"{path}: library {library.getName()} holds {len(masters)} SLVT masters "
                            f"({masters[0]} first)")
    return instances


# PLATFORM COPY

def check_platform(root, problems):
    if not os.path.isdir(root):
        raise design_db.CheckError(f"{root}: platform copy not found")
    views = 0
    for folder, _, files in os.walk(root):
        for file_name in sorted(files):
            path = os.path.join(folder, file_name)
            if slvt_file_name(file_name):
                problems.append(f"{path}: SLVT file in the platform copy")
                continue
            if file_name.endswith(VIEW_EXTENSIONS):
                views += 1
                cells = slvt_cells_in_view(path)
                if cells:
                    problems.append(f"{path}: defines {len(cells)} SLVT cells ({cells[0]} first)")
            elif not os.path.islink(path):
                check_text(path, problems, platform=True)
    if views == 0:
        raise design_db.CheckError(f"{root}: no Liberty, LEF, GDS or Verilog view in the platform copy")
    return views


# LOGS AND SCRIPTS

SCRIPT_FILES = (".tcl", ".mk", ".py", ".sh", ".ys")
SLVT_WORD = re.compile(r"SLVT|_SL\b")
view_cache = {}


def check_text(path, problems, platform=False):
    """Flag a view with an SLVT name or SLVT cells that a log or script reads."""
    script = path.endswith(SCRIPT_FILES) or os.path.basename(path) == "Makefile"
    with open(path, errors="replace") as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        # The flow names SLVT files only to delete them from its platform copy.
        if not platform and REMOVAL.search(line):
            continue
        if script and line.lstrip().startswith("#"):
            continue
        for match in VIEW_PATH.finditer(line):
            view = match.group(0)
            if slvt_file_name(view):
                problems.append(f"{path}:{number}: reads {view}")
                continue
            if platform or not view.endswith(VIEW_EXTENSIONS[:7]) or not os.path.isfile(view):
                continue
            if view not in view_cache:
                view_cache[view] = slvt_cells_in_view(view)
            if view_cache[view]:
                problems.append(f"{path}:{number}: reads {view}, which defines "
                                f"{len(view_cache[view])} SLVT cells")
        if script and not platform and SLVT_WORD.search(line) and not VIEW_PATH.search(line):
            problems.append(f"{path}:{number}: names SLVT: {line.strip()}")


def check_logs(paths, problems):
    seen = 0
    for root in paths:
        if not os.path.exists(root):
            raise design_db.CheckError(f"{root}: no such log or script")
        if os.path.isfile(root):
            files = [root]
        else:
            files = [os.path.join(folder, name) for folder, _, names in os.walk(root) for name in names]
        for path in sorted(files):
            if path.endswith((".log", ".tcl", ".mk", ".py", ".sh", ".ys", ".txt")) \
                    or os.path.basename(path) in ("Makefile", "run"):
                check_text(path, problems)
                seen += 1
        if not files:
            raise design_db.CheckError(f"{root}: holds no file")
    if paths and seen == 0:
        raise design_db.CheckError("no log or script found in " + " ".join(paths))
    return seen


def main():
    parser = argparse.ArgumentParser(description="Fail on any SLVT cell or SLVT library in the flow.")
    parser.add_argument("designs", nargs="*", help="netlists (.v) and databases (.odb)")
    parser.add_argument("--platform", nargs="+", default=[], metavar="DIR",
                        help="the flow's platform copy and unpacked libraries")
    parser.add_argument("--logs", nargs="+", default=[], metavar="PATH",
                        help="tool logs and flow scripts, files or folders")
    args = parser.parse_args()

    if not (args.designs or args.platform or args.logs):
        parser.error("nothing to check")
    if any(path.endswith(".odb") for path in args.designs):
        design_db.ensure_odb()

    problems = []
    summary = []
    try:
        for path in args.designs:
            if path.endswith(".odb"):
                count = check_database(path, problems)
            elif path.endswith((".v", ".sv", ".vg")):
                count = check_netlist(path, problems)
            else:
                raise design_db.CheckError(f"{path}: neither a netlist nor a database")
            summary.append(f"{os.path.basename(path)} {count} instances")
        for root in args.platform:
            summary.append(f"{os.path.basename(os.path.normpath(root))} {check_platform(root, problems)} views")
        if args.logs:
            summary.append(f"{check_logs(args.logs, problems)} logs and scripts")
    except design_db.CheckError as error:
        design_db.fail(str(error))

    if problems:
        for line in problems:
            print(f"SLVT: {line}")
        design_db.fail(f"{len(problems)} SLVT findings")
    print("PASS check_slvt: no SLVT cell or library (" + ", ".join(summary) + ")")


if __name__ == "__main__":
    main()
