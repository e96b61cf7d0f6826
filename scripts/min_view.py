#!/usr/bin/env python3
"""Writes the min (hold) twin of a block's timing view.

write_timing_model gives each output one clock-to-output arc, taken from the latest
arrival, and a top that reads the view takes that arc for hold too. On slice-rt-8 the
SS view gave err_data[1] 867 ps where the earliest arrival is about 512 ps, so the top's
hold through slice outputs read hundreds of ps better than flat timing. This script
shifts each clock-to-output table by the earliest minus the latest arrival of its output
and edge, as flow/views.tcl measured them in the same session, and leaves every other
arc as it is. The top reads the result with read_liberty -min beside the view.
"""
import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
DIRECTION = re.compile(r'^\s*direction\s*:\s*(\w+)\s*;\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;\s*$')
CELL = re.compile(r'^\s*cell_(rise|fall)\((\w+)\)\s*\{\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
LIBRARY = re.compile(r'^(\s*library\s*\()\s*"?([^")]+)"?\s*(\)\s*\{\s*)$')


class ViewError(Exception):
    pass


def read_arrivals(lines):
    """pin -> {(edge, 'min'|'max'): ps} from lines 'PIN EDGE MIN MAX'; 'none' for no path."""
    arrivals = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or fields[1] not in ("rise", "fall"):
            raise ViewError(f"arrivals line {number} is not 'PIN rise|fall MIN MAX': {line.strip()}")
        pin, edge, early, late = fields
        if (early == "none") != (late == "none"):
            raise ViewError(f"arrivals line {number}: only one of the arrivals is missing")
        if early == "none":
            arrivals.setdefault(pin, {})
            continue
        try:
            early, late = float(early), float(late)
        except ValueError:
            raise ViewError(f"arrivals line {number} has a value that is not a number: {line.strip()}")
        if early > late:
            raise ViewError(f"arrivals line {number}: {pin} {edge} arrives earliest after its latest")
        arrivals.setdefault(pin, {})[(edge, "min")] = early
        arrivals.setdefault(pin, {})[(edge, "max")] = late
    if not arrivals:
        raise ViewError("the arrivals table is empty")
    return arrivals


def shift(lines, arrivals):
    output = list(lines)
    pin = direction = timing = edge = None
    shifted = 0
    seen = set()
    for index, line in enumerate(lines):
        match = LIBRARY.match(line)
        if match:
            output[index] = f'{match.group(1)}"{match.group(2)}_min"{match.group(3)}'
            continue
        match = PIN.match(line)
        if match:
            pin, direction, timing, edge = match.group(1), None, None, None
            continue
        match = DIRECTION.match(line)
        if match:
            direction = match.group(1)
            continue
        match = TYPE.match(line)
        if match:
            timing = match.group(1)
            continue
        match = CELL.match(line)
        if match:
            edge = match.group(1)
            continue
        match = VALUES.match(line)
        if not match or edge is None:
            continue
        if direction == "output" and timing == "rising_edge":
            if pin not in arrivals:
                raise ViewError(f"line {index + 1}: the arrivals table has no line for output {pin}")
            times = arrivals[pin]
            if (edge, "min") not in times:
                raise ViewError(f"line {index + 1}: {pin} has a clock-to-output arc but no {edge} arrival")
            offset = times[(edge, "min")] - times[(edge, "max")]
            values = [float(value) + offset for value in match.group(2).split(",")]
            if min(values) < 0:
                raise ViewError(f"line {index + 1}: {pin} {edge} would take a negative delay")
            output[index] = f'{match.group(1)}values("{",".join(f"{value:.5f}" for value in values)}");\n'
            shifted += 1
            seen.add(pin)
        edge = None
    if not shifted:
        raise ViewError("the view has no clock-to-output arc")
    return output, shifted, len(seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="the block's timing view of one corner")
    parser.add_argument("arrivals", help="earliest and latest arrival of each output, from flow/views.tcl")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.view) as file:
            view = file.readlines()
        with open(args.arrivals) as file:
            arrivals = read_arrivals(file.readlines())
        result, shifted, pins = shift(view, arrivals)
    except (OSError, ViewError) as error:
        print(f"min_view: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as file:
        file.writelines(result)
    print(f"min_view: {shifted} clock-to-output tables on {pins} outputs shifted to their earliest arrival")
    return 0


if __name__ == "__main__":
    sys.exit(main())
