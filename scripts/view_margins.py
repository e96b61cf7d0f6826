#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
GROUP = re.compile(r'^\s*(rise|fall)_constraint\((\w+)\)\s*\{\s*$')
CELL = re.compile(r'^\s*cell_(rise|fall)\((\w+)\)\s*\{\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
CHECKS = ("setup_rising", "hold_rising")


class ViewError(Exception):
    pass


def walk(lines):
    """Yields (index, pin, timing type, rise or fall, kind) for each values line of a pin."""
    pin = None
    timing = None
    group = None
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin, timing, group = match.group(1), None, None
            continue
        match = TYPE.match(line)
        if match:
            timing = match.group(1)
            continue
        match = GROUP.match(line)
        if match:
            if match.group(2) != "scalar":
                raise ViewError(f"line {index + 1}: {pin} has a {match.group(2)} constraint table, not a scalar")
            group = (match.group(1), "constraint")
            continue
        match = CELL.match(line)
        if match:
            group = (match.group(1), "cell")
            continue
        if VALUES.match(line) and pin is not None and group is not None:
            yield index, pin, timing, group[0], group[1]
            group = None


def read_checks(lines):
    checks = {}
    for index, pin, timing, edge, kind in walk(lines):
        if kind == "constraint":
            if timing not in CHECKS:
                raise ViewError(f"line {index + 1}: {pin} has a constraint of type {timing}")
            value = VALUES.match(lines[index]).group(2)
            checks[(pin, timing, edge)] = float(value)
    return checks


def clock_insertion(lines):
    """Midway between the earliest and the latest insertion of the block's clocks."""
    found = {}
    for index, pin, timing, edge, kind in walk(lines):
        if timing in ("min_clock_tree_path", "max_clock_tree_path") and kind == "cell" and edge == "rise":
            found.setdefault(timing, []).append(float(VALUES.match(lines[index]).group(2)))
    if len(found) != 2:
        raise ViewError("the model gives no min_clock_tree_path and max_clock_tree_path rise")
    return (min(found["min_clock_tree_path"]) + max(found["max_clock_tree_path"])) / 2


def merge(zero, slew, derate):
    """Setup comes from the model at the characterized slew, hold from the one at zero slew."""
    slew_checks = read_checks(slew)
    zero_checks = read_checks(zero)
    if set(slew_checks) != set(zero_checks):
        raise ViewError("the two models have different check arcs")
    if not zero_checks:
        raise ViewError("the model has no check arcs")
    insertion = clock_insertion(zero)

    # A check arc is input delay D plus the check, minus the capture clock's insertion L.
    # Setup gains derate x (D + L) with D taken as setup + L, hold derate x (L + D) with D
    # taken as L - hold. L is midway between the block's earliest and latest insertion.
    output = list(zero)
    changed = 0
    for index, pin, timing, edge, kind in walk(zero):
        if kind != "constraint":
            continue
        indent = VALUES.match(zero[index]).group(1)
        if timing == "setup_rising":
            value = slew_checks[(pin, timing, edge)]
            value += derate * (value + 2 * insertion)
        else:
            value = zero_checks[(pin, timing, edge)]
            value += derate * (2 * insertion - value)
        output[index] = f'{indent}values("{value:.5f}");\n'
        changed += 1

    return output, changed, insertion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("zero", help="model written with ideal input slew")
    parser.add_argument("slew", help="model written with the characterized input slew")
    parser.add_argument("output")
    parser.add_argument("--derate", type=float, required=True, help="on-chip variation, 0.05 for 5%%")
    args = parser.parse_args()
    try:
        with open(args.zero) as file:
            zero = file.readlines()
        with open(args.slew) as file:
            slew = file.readlines()
        result, changed, insertion = merge(zero, slew, args.derate)
    except (OSError, ValueError, ViewError) as error:
        print(f"view_margins: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as file:
        file.writelines(result)
    print(f"view_margins: {changed} check values with {args.derate:.0%} margins on {insertion:.1f} ps of insertion")
    return 0


if __name__ == "__main__":
    sys.exit(main())
