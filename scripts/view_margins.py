#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
GROUP = re.compile(r'^\s*(rise|fall)_constraint\((\w+)\)\s*\{\s*$')
CELL = re.compile(r'^\s*cell_(rise|fall)\((\w+)\)\s*\{\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
DIRECTION = re.compile(r'^\s*direction\s*:\s*(\w+)\s*;\s*$')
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
    found = [float(VALUES.match(lines[index]).group(2)) for index, pin, timing, edge, kind in walk(lines)
             if timing == "max_clock_tree_path" and kind == "cell" and edge == "rise"]
    if not found:
        raise ViewError("the model gives no max_clock_tree_path rise")
    return max(found)


def merge(zero, slew, derate, max_transition):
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
    # taken as L - hold. L is the block's latest insertion.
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

    # Each data input carries the slew at which its setup was found as its limit.
    limited = 0
    result = []
    pin = None
    for line in output:
        result.append(line)
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        match = DIRECTION.match(line)
        if match and match.group(1) == "input" and pin is not None:
            if any(key[0] == pin for key in zero_checks):
                indent = re.match(r"^(\s*)", line).group(1)
                result.append(f"{indent}max_transition : {max_transition:.1f};\n")
                limited += 1
            pin = None
    return result, changed, limited, insertion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("zero", help="model written with ideal input slew")
    parser.add_argument("slew", help="model written with the characterized input slew")
    parser.add_argument("output")
    parser.add_argument("--derate", type=float, required=True, help="on-chip variation, 0.05 for 5%%")
    parser.add_argument("--max-transition", type=float, required=True, help="input slew of the slew model, ps")
    args = parser.parse_args()
    try:
        with open(args.zero) as file:
            zero = file.readlines()
        with open(args.slew) as file:
            slew = file.readlines()
        result, changed, limited, insertion = merge(zero, slew, args.derate, args.max_transition)
    except (OSError, ValueError, ViewError) as error:
        print(f"view_margins: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as file:
        file.writelines(result)
    print(f"view_margins: {changed} check values with {args.derate:.0%} margins on {insertion:.1f} ps of insertion, "
          f"{limited} inputs limited to {args.max_transition:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
