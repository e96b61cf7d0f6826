#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_db  # noqa: E402

STAGES = ["floorplan", "pdn", "gpl", "place", "cts", "grt", "route", "fill", "final"]
STAGE_FILE = re.compile(r"\d+_(?:\d+_)?(?P<stage>[a-z]+)\.odb$")

LEVELS = {
    "slice": {"signal_sides": "WE", "clock_sides": "NS", "max_layer": "M6", "chains": 4,
              "orientations": ("R0", "MY"), "utilization": 53.0},
    "top": {"signal_sides": "WE", "clock_sides": "WE", "max_layer": "M7", "chains": 18,
            "orientations": None, "utilization": None},
}

SCAN_FLOP = re.compile(r"^SDFH")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|DFH|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")

SETTING = re.compile(r"^\s*(?:set|export)\s+(?:::env\()?(?P<name>\w+)\)?\s*(?:[?:]?=)?\s*(?P<value>.+?)\s*$")
LAYER_COMMAND = re.compile(r"set_routing_layers\b.*?-(?:signal|clock)\s+\{?\s*M\d+\s*-\s*(?P<high>M\d+)")
LAYER_SETTING = re.compile(r"(?i)(routing_layers?|pin_layers?|max_routing_layer)$")


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []
        self.results = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)

    def result(self, text):
        self.results.append(text)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def uncovered(rect, covers):
    """Return the pieces of rect that no box in covers reaches."""
    xs = sorted({rect[0], rect[2]} | {c for cover in covers for c in (cover[0], cover[2])
                                      if rect[0] < c < rect[2]})
    ys = sorted({rect[1], rect[3]} | {c for cover in covers for c in (cover[1], cover[3])
                                      if rect[1] < c < rect[3]})
    pieces = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            piece = (x0, y0, x1, y1)
            if not any(c[0] <= x0 and x1 <= c[2] and c[1] <= y0 and y1 <= c[3] for c in covers):
                pieces.append(piece)
    return pieces


def base_name(master):
    base, _ = design_db.kit_cell(master)
    return base if base is not None else master


# UTILIZATION

def check_utilization(block, stage, settings, args, check):
    core = box(block.getCoreArea())
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if design_db.cell_group(master.getName()) == "fill":
            continue
        used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / area(core)
    text = f"utilization {utilization:.1f}% of a {microns(block, core[2] - core[0]):.1f} x " \
           f"{microns(block, core[3] - core[1]):.1f} um core"
    check.result(text)
    if args.utilization is None:
        return
    for path, number, name, value in settings:
        if name is None or name.lower() not in ("target_utilization", "core_utilization"):
            continue
        try:
            planned = float(value)
        except ValueError:
            raise design_db.CheckError(f"{path}:{number}: cannot read {name} {value}")
        planned = planned * 100.0 if planned <= 1.0 else planned
        if abs(planned - args.utilization) > 0.05:
            check.fail(f"{path}:{number}: {name} is {value}, the target is {args.utilization:g}%")
    if stage != args.utilization_stage:
        check.note(f"utilization is judged at {args.utilization_stage}, not at {stage}")
    elif abs(utilization - args.utilization) > args.tolerance:
        check.fail(f"{text} is not within {args.tolerance:g} points of {args.utilization:g}%")


# MACROS AND KEEP-OUTS

def macro_keepouts(block, args, check, placed):
    rows = [box(row.getBBox()) for row in block.getRows()]
    blockages = [box(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    width_x = round(args.halo[0] * block.getDbUnitsPerMicron())
    width_y = round(args.halo[-1] * block.getDbUnitsPerMicron())
    halo_text = " x ".join(f"{value:g}" for value in args.halo)
    keepouts = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        outline = box(inst.getBBox())
        covers = list(blockages)
        halo = inst.getHalo()
        if halo is not None and not halo.isSoft():
            extent = inst.getTransformedHalo()
            covers.append((outline[0] - extent.xMin(), outline[1] - extent.yMin(),
                           outline[2] + extent.xMax(), outline[3] + extent.yMax()))
        ring = (outline[0] - width_x, outline[1] - width_y, outline[2] + width_x, outline[3] + width_y)
        keepouts.append((inst.getName(), ring))
        keepouts.extend((inst.getName(), cover) for cover in covers[len(blockages):])

        # A keep-out is a hard halo, a hard blockage, or rows cut back from the macro.
        open_area = [piece for piece in uncovered(ring, covers + [outline])
                     if any(overlaps(piece, row) for row in rows)]
        if open_area:
            piece = open_area[0]
            check.fail(f"macro {inst.getName()} has no {halo_text} um keep-out: rows reach "
                       f"({microns(block, piece[0]):.2f}, {microns(block, piece[1]):.2f})")

    for name, blockage in enumerate(blockages):
        keepouts.append((f"blockage {name}", blockage))

    check.result(f"{len(macros)} macros, keep-outs of {halo_text} um")
    if not placed:
        check.note("placement is not legalized yet, so keep-outs were not searched for cells")
        return macros
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        outline = box(inst.getBBox())
        for name, keepout in keepouts:
            if overlaps(outline, keepout):
                intruders.append(f"{inst.getName()} in the keep-out of {name}")
                break
    for line in intruders[:10]:
        check.fail(line)
    if len(intruders) > 10:
        check.fail(f"{len(intruders) - 10} more cells in keep-outs")
    return macros


def check_orientation(block, level, macros, args, check):
    allowed = LEVELS[level]["orientations"]
    if allowed is not None:
        for inst in macros:
            if inst.getOrient() not in allowed:
                check.fail(f"macro {inst.getName()} is {inst.getOrient()}, not {' or '.join(allowed)}")
        check.result(f"macro orientation {', '.join(sorted({i.getOrient() for i in macros}))}")
        return

    slices = sorted((inst for inst in macros if inst.getMaster().getName() == args.block_master),
                    key=lambda inst: inst.getBBox().yMin())
    if not slices:
        check.fail(f"no instance of {args.block_master} in the top")
        return
    # Slices alternate R0 and MX. Which comes first follows from the slice's own clock pin,
    # which must face a channel shared with the neighbour and never the die edge.
    for index, inst in enumerate(slices):
        if inst.getOrient() not in ("R0", "MX"):
            check.fail(f"{inst.getName()} is {inst.getOrient()}, not R0 or MX")
        if index > 0 and inst.getOrient() == slices[index - 1].getOrient():
            check.fail(f"{slices[index - 1].getName()} and {inst.getName()} are both {inst.getOrient()}")
        clock = inst.findITerm(args.clock[0])
        if clock is None:
            check.fail(f"{inst.getName()} has no {args.clock[0]} pin")
            continue
        outline = box(inst.getBBox())
        pin = box(clock.getBBox())
        facing = "north" if pin[1] + pin[3] > outline[1] + outline[3] else "south"
        neighbour = index + 1 if facing == "north" else index - 1
        if not 0 <= neighbour < len(slices):
            check.fail(f"the {args.clock[0]} pin of {inst.getName()} faces the {facing} die edge, "
                       f"not a channel")
    limit = round(args.channel * block.getDbUnitsPerMicron())
    widest = 0
    for lower, upper in zip(slices, slices[1:]):
        gap = upper.getBBox().yMin() - lower.getBBox().yMax()
        widest = max(widest, gap)
        if gap < 0 or gap > limit:
            check.fail(f"channel between {lower.getName()} and {upper.getName()} is "
                       f"{microns(block, gap):.2f} um, allowed 0 to {args.channel:g} um")
    check.result(f"{len(slices)} slices, orientations {'/'.join(i.getOrient() for i in slices)} from the south, "
                 f"widest channel {microns(block, widest):.2f} um")


# PINS

def pin_sides(die, pin_box):
    sides = ""
    if pin_box[0] <= die[0]:
        sides += "W"
    if pin_box[2] >= die[2]:
        sides += "E"
    if pin_box[1] <= die[1]:
        sides += "S"
    if pin_box[3] >= die[3]:
        sides += "N"
    return sides


def check_pins(block, level, stage, clocks, layer_level, check):
    die = box(block.getDieArea())
    counts = {}
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        bpins = list(bterm.getBPins())
        if not bpins or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(name)
            continue
        is_clock = name in clocks
        allowed = LEVELS[level]["clock_sides" if is_clock else "signal_sides"]
        for bpin in bpins:
            for shape in bpin.getBoxes():
                sides = pin_sides(die, box(shape))
                layer = shape.getTechLayer()
                if not sides:
                    check.fail(f"pin {name} is not on the die edge")
                elif any(side not in allowed for side in sides):
                    check.fail(f"{'clock' if is_clock else 'signal'} pin {name} is on side {sides}, "
                               f"allowed {'/'.join(allowed)}")
                for side in sides:
                    counts[side] = counts.get(side, 0) + 1
                if layer_level(layer.getName()) > layer_level(LEVELS[level]["max_layer"]):
                    check.fail(f"pin {name} is on {layer.getName()}, above {LEVELS[level]['max_layer']}")
    if unplaced:
        text = f"{len(unplaced)} pins are not placed ({unplaced[0]} first)"
        if STAGES.index(stage) < STAGES.index("gpl"):
            check.note(text)
        else:
            check.fail(text)
    missing = [clock for clock in clocks if block.findBTerm(clock) is None]
    if missing:
        check.fail(f"clock pin {', '.join(missing)} not found")
    check.result("pins " + ", ".join(f"{side} {counts[side]}" for side in "WENS" if side in counts))


# ROUTING LAYERS

def check_layers(block, tech, level, settings, given, check):
    limit = LEVELS[level]["max_layer"]

    def layer_level(name):
        layer = tech.findLayer(name)
        if layer is None or layer.getRoutingLevel() == 0:
            raise design_db.CheckError(f"{name} is not a routing layer of the technology")
        return layer.getRoutingLevel()

    highest = None
    found = 0
    for path, number, name, value in settings:
        layers = []
        if name is None:
            layers = [match.group("high") for match in LAYER_COMMAND.finditer(value)]
        elif LAYER_SETTING.search(name):
            layers = re.findall(r"M\d+", value)[-1:] if "routing" in name.lower() else re.findall(r"M\d+", value)
        for layer in layers:
            found += 1
            if highest is None or layer_level(layer) > layer_level(highest):
                highest = layer
            if layer_level(layer) > layer_level(limit):
                check.fail(f"{path}:{number}: {name or 'set_routing_layers'} uses {layer}, above {limit}")
    if not given:
        check.note("no flow settings given, so routing layers were taken from the database only")
    elif found == 0:
        check.fail("no routing or pin layer setting found in the flow settings")

    stored = block.getMaxRoutingLayer()
    if stored > 0:
        name = tech.findRoutingLayer(stored).getName()
        if stored > layer_level(limit):
            check.fail(f"database routing layers end at {name}, above {limit}")
        highest = highest or name

    wired, guided, top_wire = 0, 0, 0
    offenders = []
    import odb
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        levels = set()
        wire = net.getWire()
        if wire is not None:
            wired += 1
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode == odb.dbWireDecoder.TECH_VIA:
                    levels.add(decoder.getTechVia().getTopLayer().getRoutingLevel())
                elif opcode == odb.dbWireDecoder.VIA:
                    levels.add(decoder.getVia().getTopLayer().getRoutingLevel())
                elif decoder.getLayer() is not None:
                    levels.add(decoder.getLayer().getRoutingLevel())
        else:
            guides = list(net.getGuides())
            if guides:
                guided += 1
                levels.update(guide.getLayer().getRoutingLevel() for guide in guides)
        if levels:
            top_wire = max(top_wire, max(levels))
            if max(levels) > layer_level(limit):
                offenders.append(net.getName())
    for name in offenders[:10]:
        check.fail(f"net {name} is routed above {limit}")
    if len(offenders) > 10:
        check.fail(f"{len(offenders) - 10} more nets routed above {limit}")
    if wired or guided:
        check.result(f"routing up to {tech.findRoutingLayer(top_wire).getName()} on "
                     f"{wired} routed and {guided} guided nets")
    else:
        check.note("no net is routed yet, so only the settings were held to the layer limit")
    if highest:
        check.result(f"flow routing layers up to {highest}")
    return layer_level


def read_settings(paths):
    """Return (path, line, name, value) for each Tcl set, make export and set_routing_layers line."""
    entries = []
    for path in paths:
        if not os.path.isfile(path):
            raise design_db.CheckError(f"{path}: flow settings not found")
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#", 1)[0]
                match = SETTING.match(code)
                if match:
                    value = match.group("value").strip("{}\" ")
                    entries.append((path, number, match.group("name"), value))
                elif "set_routing_layers" in code:
                    entries.append((path, number, None, code))
    return entries


# SCAN

def net_sinks(net):
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            yield iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            yield bterm


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    return nets[0] if len(nets) == 1 else None


def chain_next(net, scan_out):
    """Follow a net through buffers to the next SI pins, block scan inputs and scan outputs."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for sink in net_sinks(current):
            if hasattr(sink, "getInst"):
                inst = sink.getInst()
                master = inst.getMaster()
                pin = sink.getMTerm().getName()
                if master.isBlock():
                    if pin.startswith("scan_in"):
                        found.append(("block", sink))
                elif SCAN_FLOP.match(base_name(master.getName())) and pin == "SI":
                    found.append(("flop", inst))
                elif BUFFER.match(base_name(master.getName())):
                    pending.append(output_net(inst))
            elif scan_out.match(sink.getName()):
                found.append(("out", sink))
    return found


def check_scan(block, level, args, check):
    flops = []
    others = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        base = base_name(master.getName())
        if base.startswith("ICG"):
            continue
        if SCAN_FLOP.match(base):
            flops.append(inst)
        elif SEQUENTIAL.match(base) or master.isSequential():
            others.append(inst)
    for inst in others[:10]:
        check.fail(f"{inst.getName()} is {inst.getMaster().getName()}, not a scan flop")
    if len(others) > 10:
        check.fail(f"{len(others) - 10} more sequential cells that are not scan flops")
    if not flops:
        check.fail("no scan flop found")
        return

    def driven(iterm):
        net = iterm.getNet()
        if net is None:
            return False
        for other in net.getITerms():
            if other.isOutputSignal() and TIE.match(base_name(other.getInst().getMaster().getName())):
                return False
        return any(other.isOutputSignal() for other in net.getITerms()) or \
            any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())

    stitched = [inst for inst in flops if driven(inst.findITerm("SI"))]
    if not stitched:
        text = f"{len(flops)} scan flops, chains not stitched yet"
        if args.require_stitched:
            check.fail(text)
        else:
            check.note(text + ", so only flop types were judged")
        return
    if len(stitched) != len(flops):
        check.fail(f"{len(flops) - len(stitched)} of {len(flops)} scan flops have an open or tied SI")

    scan_in = re.compile(r"^scan_in(\[(\d+)\])?$")
    scan_out = re.compile(r"^scan_out(\[(\d+)\])?$")
    inputs = sorted((b for b in block.getBTerms() if scan_in.match(b.getName())),
                    key=lambda b: int(scan_in.match(b.getName()).group(2) or 0))
    visited = {}
    lengths = []
    for bterm in inputs:
        index = scan_in.match(bterm.getName()).group(2) or "0"
        net = bterm.getNet()
        length = 0
        while True:
            found = chain_next(net, scan_out)
            if len(found) != 1:
                what = "ends without reaching a scan output" if not found else \
                    "forks to " + ", ".join(item[1].getName() for item in found[:3])
                check.fail(f"chain {bterm.getName()} {what} after {length} flops")
                break
            kind, item = found[0]
            if kind == "out":
                end = scan_out.match(item.getName()).group(2) or "0"
                if end != index:
                    check.fail(f"chain {bterm.getName()} ends at {item.getName()}")
                lengths.append(length)
                break
            if kind == "block":
                pin = item.getMTerm().getName().replace("scan_in", "scan_out")
                exit_pin = item.getInst().findITerm(pin)
                if exit_pin is None or exit_pin.getNet() is None:
                    check.fail(f"chain {bterm.getName()} enters {item.getInst().getName()} "
                               f"but {pin} is not connected")
                    break
                net = exit_pin.getNet()
                continue
            if item.getId() in visited:
                check.fail(f"{item.getName()} is on chains {visited[item.getId()]} and {bterm.getName()}")
                break
            visited[item.getId()] = bterm.getName()
            length += 1
            net = item.findITerm("QN").getNet()

    expected = args.chains if args.chains is not None else LEVELS[level]["chains"]
    if len(lengths) != expected:
        check.fail(f"{len(lengths)} complete scan chains, expected {expected}")
    missed = [inst.getName() for inst in flops if inst.getId() not in visited]
    if missed:
        check.fail(f"{len(missed)} scan flops on no chain ({missed[0]} first)")

    scan_enable = block.findBTerm("scan_en")
    enabled = set()
    if scan_enable is None or scan_enable.getNet() is None:
        check.fail("scan_en is missing or unconnected")
    else:
        pending = [scan_enable.getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for sink in net_sinks(net):
                if not hasattr(sink, "getInst"):
                    continue
                base = base_name(sink.getInst().getMaster().getName())
                if sink.getMTerm().getName() == "SE":
                    enabled.add(sink.getInst().getId())
                elif BUFFER.match(base):
                    pending.append(output_net(sink.getInst()))
        off = [inst.getName() for inst in flops if inst.getId() not in enabled]
        if off:
            check.fail(f"{len(off)} scan flops have SE not driven from scan_en ({off[0]} first)")
    if lengths:
        check.result(f"{len(lengths)} scan chains of {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("database", help="OpenROAD database (.odb)")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--stage", choices=STAGES, help="flow stage of the database (default: from its name)")
    parser.add_argument("--settings", nargs="+", default=[], metavar="FILE",
                        help="flow settings that set the routing layers")
    parser.add_argument("--utilization", type=float, help="target utilization in percent (default: by level)")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target, in points")
    parser.add_argument("--utilization-stage", choices=STAGES, default="place",
                        help="stage at which the utilization is judged")
    parser.add_argument("--halo", type=float, nargs="+", required=True, metavar="UM",
                        help="smallest macro keep-out in um, east-west and then north-south if they differ")
    parser.add_argument("--clock", nargs="+", default=["core_clk"], help="clock pins")
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel between slices in um")
    parser.add_argument("--block-master", default="qpe_slice", help="master of the slice instances in the top")
    parser.add_argument("--chains", type=int, help="number of scan chains (default: by level)")
    parser.add_argument("--require-stitched", action="store_true", help="fail when scan chains are not stitched")
    args = parser.parse_args()

    stage = args.stage
    if stage is None:
        match = STAGE_FILE.search(os.path.basename(args.database))
        stage = match.group("stage") if match else None
        if stage not in STAGES:
            design_db.fail(f"cannot tell the stage of {args.database}, give --stage")

    if len(args.halo) > 2:
        parser.error("--halo takes one or two widths")
    if args.utilization is None:
        args.utilization = LEVELS[args.level]["utilization"]

    design_db.ensure_odb()
    check = Check()
    try:
        settings = read_settings(args.settings)
        database, block = design_db.read_odb(args.database)
        tech = database.getTech()
        # Global placement spreads cells over keep-outs made by cutting rows, so cells are
        # searched for in keep-outs only once detailed placement has legalized them.
        placed = STAGES.index(stage) >= STAGES.index("place")
        check_utilization(block, stage, settings, args, check)
        macros = macro_keepouts(block, args, check, placed)
        check_orientation(block, args.level, macros, args, check)
        layer_level = check_layers(block, tech, args.level, settings, bool(args.settings), check)
        check_pins(block, args.level, stage, set(args.clock), layer_level, check)
        check_scan(block, args.level, args, check)
    except design_db.CheckError as error:
        design_db.fail(str(error))

    name = f"{block.getName()} at {stage}"
    for line in check.notes:
        print(f"NOTE: {line}")
    if check.failures:
        for line in check.results:
            print(f"{name}: {line}")
        for line in check.failures:
            print(f"FLOORPLAN: {line}")
        design_db.fail(f"{len(check.failures)} floorplan or scan findings in {args.database}")
    print(f"PASS check_floorplan: {name}, " + ", ".join(check.results))


if __name__ == "__main__":
    main()
