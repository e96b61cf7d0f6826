#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys

# Vt field of the kit's file names: _SL_ (LEF, GDS), _SLVT_ (Liberty), _SL.v (Yosys maps)
SLVT_NAME = re.compile(r"(_SL_|_SLVT_|_SL\.v$)")


# Some LEFs of the kit hold cells of several Vt flavours in one file
SLVT_MACRO = re.compile(r"^MACRO (\S+_SL)\s*$", re.MULTILINE)


def strip_slvt_macros(text):
    count = 0
    for name in SLVT_MACRO.findall(text):
        block = re.compile(rf"^MACRO {re.escape(name)}\s*$.*?^END {re.escape(name)}\s*$\n?", re.MULTILINE | re.DOTALL)
        text, found = block.subn("", text)
        if found != 1:
            sys.exit(f"copy_platform: cannot cut macro {name} out of its LEF")
        count += 1
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    source = pathlib.Path(args.source)
    target = pathlib.Path(args.target)
    staging = target.with_name(target.name + ".tmp")

    if staging.exists():
        shutil.rmtree(staging)
    left_out = []
    for path in sorted(source.rglob("*")):
        relative = path.relative_to(source)
        if SLVT_NAME.search(path.name):
            left_out.append(str(relative))
            continue
        destination = staging / relative
        if path.is_dir():
            destination.mkdir(parents=True, exist_ok=True)
        elif path.suffix == ".lef" and SLVT_MACRO.search(path.read_text(errors="replace")):
            destination.parent.mkdir(parents=True, exist_ok=True)
            text, count = strip_slvt_macros(path.read_text())
            destination.write_text(text)
            left_out.append(f"{relative}: {count} SLVT macros")
        else:
            destination.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(path, destination)

    # The copy must hold no SLVT view and must keep the LVT and RVT ones.
    remaining = [p for p in staging.rglob("*") if "SLVT" in p.name or SLVT_NAME.search(p.name)]
    remaining += [p for p in staging.rglob("*.lef") if SLVT_MACRO.search(p.read_text(errors="replace"))]
    if remaining:
        sys.exit(f"copy_platform: SLVT files remain: {remaining}")
    for needed in ("lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
                   "lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
                   "lef/asap7sc7p5t_28_L_1x_220121a.lef",
                   "lef/asap7sc7p5t_28_R_1x_220121a.lef"):
        if not (staging / needed).is_file():
            sys.exit(f"copy_platform: {needed} is missing from the copy")
    if not left_out:
        sys.exit("copy_platform: no SLVT file found in the source, check the kit path")

    if target.exists():
        shutil.rmtree(target)
    staging.rename(target)
    with target.with_name(target.name + ".slvt.txt").open("w") as listing:
        listing.writelines(f"excluded {name}\n" for name in left_out)
    print(f"copy_platform: {len(left_out)} SLVT files left out")


if __name__ == "__main__":
    main()
