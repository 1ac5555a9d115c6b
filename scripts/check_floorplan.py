import argparse
import fnmatch
import os
import re
import sys
import tomllib

import odb


class Report:
    def __init__(self, listed):
        self.listed = listed
        self.misses = []
        self.listed_misses = []

    def figure(self, key, value, target, ok):
        if ok:
            verdict = "pass"
        elif key in self.listed:
            verdict = "listed miss"
            self.listed_misses.append((key, value, target))
        else:
            verdict = "MISS"
            self.misses.append((key, value, target))
        print(f"{key:42s} {value!s:>14s}   {target:28s} {verdict}")

    def fault(self, key, text):
        self.figure(key, "fault", text, False)


def load(lefs, def_file):
    db = odb.dbDatabase.create()
    for lef in lefs:
        if not os.path.isfile(lef):
            raise FileNotFoundError(lef)
        odb.read_lef(db, lef)
    if not os.path.isfile(def_file):
        raise FileNotFoundError(def_file)
    odb.read_def(db.getTech(), def_file)
    block = db.getChip().getBlock()
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_filler(master):
    return re.match(r"(FILLER|DECAP)", master.getName()) is not None


# outline, fixed at RTL freeze
def report_outline(report, level, block, targets):
    die = block.getDieArea()
    rectangle = block.getDieAreaPolygon().isRect()
    width, height = targets["outline_um"]
    size = f"{um(block, die.dx()):.3f} x {um(block, die.dy()):.3f}"
    report.figure(f"{level}.outline_um", size, f"a rectangle of {width:.3f} x {height:.3f}",
                  rectangle and size == f"{width:.3f} x {height:.3f}")


def layer_level(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def pin_shape(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    box = boxes[0]
    return box.getTechLayer(), box


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def on_track(block, layer, coordinate):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return False
    if layer.getDirection() == "HORIZONTAL":
        return coordinate in set(grid.getGridY())
    return coordinate in set(grid.getGridX())


def settings_value(path, name):
    with open(path) as text:
        for line in text:
            match = re.match(rf"\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", line)
            if match:
                return match.group(1)
    raise ValueError(f"{path} sets no {name}")


def routing_top_layer(path):
    if path.endswith(".mk"):
        return settings_value(path, "MAX_ROUTING_LAYER")
    with open(path) as text:
        layers = re.findall(r"set_routing_layers\s+-signal\s+\w+-(\w+)", text.read())
    if len(layers) != 1:
        raise ValueError(f"{path} sets the signal layers {len(layers)} times, not once")
    return layers[0]


# scan chains

def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_passing(master):
    return re.match(r"(BUF|INV|HB|CKINV)", master.getName()) is not None


def clock_domain(inst, cache):
    iterm = inst.findITerm("CLK")
    net = iterm.getNet() if iterm else None
    for _ in range(32):
        if net is None:
            return None
        if net.getName() in cache:
            return cache[net.getName()]
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            cache[net.getName()] = source.getName()
            return source.getName()
        cell = source.getInst()
        name = cell.getMaster().getName()
        if name.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif is_passing(cell.getMaster()):
            net = cell.findITerm("A").getNet()
        else:
            return None
    return None


def passing_source(net):
    for _ in range(8):
        if net is None:
            return None
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        if not is_passing(source.getInst().getMaster()):
            return source
        net = source.getInst().findITerm("A").getNet()
    return None


def is_flop(inst):
    return inst.getMaster().isSequential() or re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None


def synchronizer_stages(block, cache):
    first = set()
    for inst in block.getInsts():
        if not is_flop(inst) or inst.findITerm("D") is None:
            continue
        source = passing_source(inst.findITerm("D").getNet())
        if isinstance(source, odb.dbITerm):
            cell = source.getInst()
            asynchronous = any(pin.getMTerm().getName() in ("RESETN", "SETN") for pin in inst.getITerms())
            if cell.getMaster().getName().startswith("TIE") and asynchronous:
                first.add(inst.getName())
            elif is_flop(cell) and clock_domain(cell, cache) != clock_domain(inst, cache):
                first.add(inst.getName())
    second = set()
    for inst in block.getInsts():
        if not is_flop(inst) or inst.findITerm("D") is None:
            continue
        source = passing_source(inst.findITerm("D").getNet())
        if isinstance(source, odb.dbITerm) and source.getInst().getName() in first:
            second.add(inst.getName())
    return first | second


def next_in_chain(net, port):
    frontier = [net]
    for _ in range(16):
        found = []
        following = []
        for current in frontier:
            if current is None:
                continue
            if any(bterm.getName() == port for bterm in current.getBTerms()):
                return "end", None
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                cell = iterm.getInst()
                if iterm.getMTerm().getName() == "SI":
                    found.append(cell)
                elif is_passing(cell.getMaster()):
                    following += [out.getNet() for out in cell.getITerms() if out.isOutputSignal()]
        if len(found) > 1:
            return "fork", found
        if found:
            return "flop", found[0]
        frontier = following
    return "lost", None


def trace_chain(block, index):
    start = block.findBTerm(f"scan_in[{index}]")
    end = f"scan_out[{index}]"
    if start is None or block.findBTerm(end) is None:
        return [], "no scan port"
    flops = []
    net = start.getNet()
    seen = set()
    while True:
        kind, cell = next_in_chain(net, end)
        if kind == "end":
            return flops, None
        if kind != "flop":
            return flops, f"chain {kind} after {len(flops)} flops"
        if cell.getName() in seen:
            return flops, "chain loops"
        seen.add(cell.getName())
        flops.append(cell)
        net = cell.findITerm("QN").getNet() if cell.findITerm("QN") else cell.findITerm("Q").getNet()


def check_chains(report, level, block, chains, max_length):
    cache = {}
    synchronizers = synchronizer_stages(block, cache)
    stitched = set()
    for index in chains:
        key = f"{level}.scan_chain_{index}"
        flops, fault = trace_chain(block, index)
        stitched |= {flop.getName() for flop in flops}
        if fault:
            report.fault(key, fault)
            continue
        domains = {clock_domain(flop, cache) for flop in flops}
        caught = [flop.getName() for flop in flops if flop.getName() in synchronizers]
        report.figure(f"{key}_flops", len(flops), f"1 to {max_length}", 0 < len(flops) <= max_length)
        report.figure(f"{key}_domains", ",".join(sorted(str(d) for d in domains)), "one clock port",
                      len(domains) == 1 and None not in domains)
        report.figure(f"{key}_synchronizer_flops", len(caught), "0", not caught)
    unstitched = [inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDF") and inst.getName() not in stitched]
    report.figure(f"{level}.scan_flops_outside_chains", len(unstitched), "0", not unstitched)


# pin order against the committed table

SIDES = ("south", "east", "north", "west")


def read_pin_table(path):
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[0] != "pin,side,layer,position_um":
        raise ValueError(f"{path} does not start with the header pin,side,layer,position_um")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if (len(fields) != 4 or not fields[0] or fields[1] not in SIDES or not fields[2]
                or not re.fullmatch(r"-?\d+\.\d{3}", fields[3])):
            raise ValueError(f"{path} line {number} does not parse: {line!r}")
        rows.append((fields[0], fields[1], fields[2], float(fields[3])))
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise ValueError(f"{path} lists a pin twice")
    return rows


def placed_pins(block):
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = pin_shape(bterm)
        if shape is None:
            continue
        layer, box = shape
        side = edge_of(box, die)
        if side in ("south", "north", "inside"):
            position = um(block, (box.xMin() + box.xMax()) / 2 - die.xMin())
        else:
            position = um(block, (box.yMin() + box.yMax()) / 2 - die.yMin())
        pins[bterm.getName()] = (side, layer.getName(), position)
    return pins


# position along the edge, counter-clockwise from the lower-left corner
def ring_key(side, position):
    if side not in SIDES:
        return (len(SIDES), position)
    return (SIDES.index(side), -position if side in ("north", "west") else position)


def check_pin_order(report, level, block, table_path, tolerance):
    try:
        table = read_pin_table(table_path)
    except (OSError, ValueError) as error:
        report.fault(f"{level}.pin_table", f"could not run: {error}")
        return
    placed = placed_pins(block)
    listed = {row[0] for row in table}
    missing = [row[0] for row in table if row[0] not in placed]
    extra = sorted(name for name in placed if name not in listed)
    off_table = []
    out_of_order = []
    furthest = None
    for name, side, layer, position in table:
        if name not in placed:
            continue
        placed_side, placed_layer, placed_position = placed[name]
        if (placed_side, placed_layer) != (side, layer) or abs(placed_position - position) > tolerance + 1e-9:
            off_table.append(f"{name}: table {side} {layer} {position:.3f}, "
                             f"placed {placed_side} {placed_layer} {placed_position:.3f}")
        key = ring_key(placed_side, placed_position)
        if furthest is not None and key < furthest:
            out_of_order.append(f"{name}: placed {placed_side} {placed_position:.3f}, behind an earlier row")
        furthest = key if furthest is None else max(furthest, key)
    report.figure(f"{level}.pins_missing", len(missing), f"0 of {len(table)} in the table", not missing)
    report.figure(f"{level}.pins_extra", len(extra), "0, every placed pin in the table", not extra)
    report.figure(f"{level}.pins_off_table", len(off_table), f"0, side, layer and +-{tolerance} um",
                  not off_table)
    report.figure(f"{level}.pins_out_of_order", len(out_of_order), "0, counter-clockwise as listed",
                  not out_of_order)
    for line in (missing + extra + off_table + out_of_order)[:10]:
        print(f"{'':42s} {line}")


# tile

def check_tile(report, targets, tile_def, lefs, settings, pin_table):
    db, block = load(lefs, tile_def)
    tech = db.getTech()
    report_outline(report, "tile", block, targets)
    core = block.getCoreArea()
    area = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
               for inst in block.getInsts() if not is_filler(inst.getMaster()))
    core_area = um(block, core.dx()) * um(block, core.dy())
    utilization = 100 * area / core_area
    target = targets["utilization_pct"]
    tolerance = targets["utilization_tolerance_pct"]
    report.figure("tile.utilization_pct", f"{utilization:.1f}", f"{target} +- {tolerance}",
                  abs(utilization - target) <= tolerance)
    report.figure("tile.aspect_ratio", f"{core.dy() / core.dx():.2f}", "0.8 to 1.25",
                  0.8 <= core.dy() / core.dx() <= 1.25)

    die = block.getDieArea()
    mismatched = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not name.startswith("fill_in_"):
            continue
        partner = block.findBTerm(name.replace("fill_in_", "fill_out_", 1))
        west = pin_shape(bterm)
        east = pin_shape(partner) if partner else None
        if west is None or east is None:
            mismatched.append(name)
            continue
        (west_layer, west_box), (east_layer, east_box) = west, east
        west_y = (west_box.yMin() + west_box.yMax()) // 2
        east_y = (east_box.yMin() + east_box.yMax()) // 2
        if (west_layer.getName() != east_layer.getName() or west_y != east_y
                or edge_of(west_box, die) != "west" or edge_of(east_box, die) != "east"
                or not on_track(block, west_layer, west_y)):
            mismatched.append(name)
    report.figure("tile.fill_pins_off_track", len(mismatched), "0 of 289, same layer and track",
                  not mismatched and block.findBTerm("fill_in_valid") is not None)

    top_layer = targets["top_routing_layer"]
    report.figure("tile.routing_top_layer", routing_top_layer(settings), top_layer,
                  routing_top_layer(settings) == top_layer)
    limit = layer_level(tech, top_layer)
    high = [b.getName() for b in block.getBTerms() if pin_shape(b) and pin_shape(b)[0].getRoutingLevel() > limit]
    report.figure("tile.pins_above_top_layer", len(high), "0", not high)

    check_pin_order(report, "tile", block, pin_table, targets["pin_tolerance_um"])

    check_chains(report, "tile", block, range(targets["scan_chains"]), targets["max_chain_length"])
    check_spares(report, "tile", block, targets["spares"])


# spare groups: their mix, their share of the placed cells and their reach over each region
def spare_centre(block, inst):
    box = inst.getBBox()
    return um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2)


def region_cells(block, patterns):
    cells = []
    for pattern in patterns:
        if pattern.startswith("driver:"):
            inst_pattern, pin_pattern = pattern[len("driver:"):].split("/")
            for inst in block.getInsts():
                if not fnmatch.fnmatchcase(inst.getName(), inst_pattern):
                    continue
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if net is None or not fnmatch.fnmatchcase(iterm.getMTerm().getName(), pin_pattern):
                        continue
                    source = driver(net)
                    if isinstance(source, odb.dbITerm):
                        cells.append(source.getInst())
        else:
            cells.extend(inst for inst in block.getInsts()
                         if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern))
    return cells


def check_spares(report, level, block, targets):
    prefix = targets["prefix"]
    groups = {}
    for inst in block.getInsts():
        match = re.match(re.escape(prefix) + r"_g(\d+)_", inst.getName())
        if match:
            groups.setdefault(int(match.group(1)), []).append(inst)
    report.figure(f"{level}.spare_groups", len(groups), f"{targets['groups']}", len(groups) == targets["groups"])
    if not groups:
        return

    expected = targets["group_cells"]
    short = []
    for index, cells in sorted(groups.items()):
        counts = {}
        for inst in cells:
            master = re.sub(r"_ASAP7_75t_[A-Z]+$", "", inst.getMaster().getName())
            counts[master] = counts.get(master, 0) + 1
        if counts != expected:
            short.append(f"g{index:02d}")
    report.figure(f"{level}.spare_groups_off_mix", len(short), f"0, each {sum(expected.values())} cells",
                  not short)

    spares = sum(len(cells) for cells in groups.values())
    placed = sum(1 for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())
                 and not inst.getMaster().getName().startswith("TAPCELL"))
    share = 100 * spares / placed
    low, high = targets["share_pct"]
    report.figure(f"{level}.spare_share_pct", f"{share:.2f}", f"{low} to {high} of {placed} cells",
                  low <= share <= high)

    unplaced = [inst.getName() for cells in groups.values() for inst in cells
                if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED")]
    report.figure(f"{level}.spares_unplaced", len(unplaced), "0", not unplaced)
    untied = []
    for cells in groups.values():
        for inst in cells:
            for iterm in inst.getITerms():
                if not iterm.isInputSignal() or iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
                    continue
                net = iterm.getNet()
                source = driver(net) if net is not None else None
                if not isinstance(source, odb.dbITerm) or not source.getInst().getMaster().getName().startswith("TIELO"):
                    untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.figure(f"{level}.spare_inputs_untied", len(untied), "0", not untied)

    centres = [tuple(sum(c) / len(cells) for c in zip(*(spare_centre(block, inst) for inst in cells)))
               for cells in groups.values()]
    limit = targets["max_distance_um"]
    for region, patterns in targets["regions"].items():
        cells = region_cells(block, patterns)
        if not cells:
            report.fault(f"{level}.spare_reach.{region}", "no cell of the region found")
            continue
        farthest = max(min(((x - gx) ** 2 + (y - gy) ** 2) ** 0.5 for gx, gy in centres)
                       for x, y in (spare_centre(block, inst) for inst in cells))
        report.figure(f"{level}.spare_reach.{region}", f"{farthest:.1f}", f"{limit} um, {len(cells)} cells",
                      farthest <= limit)


# top

def check_top(report, targets, top_def, lefs, settings, pin_table):
    db, block = load(lefs, top_def)
    tech = db.getTech()
    report_outline(report, "top", block, targets)
    die = block.getDieArea()
    halo = round(float(settings_value(settings, "TOP_MACRO_HALO_UM")) * block.getDbUnitsPerMicron())

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    tiles = sorted((inst for inst in macros if inst.getMaster().getName() == "fma_lane"),
                   key=lambda inst: inst.getBBox().xMin())
    srams = [inst for inst in macros if inst.getMaster().getName() != "fma_lane"]

    # tile row
    report.figure("top.tiles", len(tiles), str(targets["tiles"]), len(tiles) == targets["tiles"])
    if not tiles:
        return
    order = [inst.getName() for inst in tiles]
    expected = [f"u_lane{k}" for k in range(len(tiles))]
    report.figure("top.tile_order_west_to_east", "in order" if order == expected else "out of order",
                  "u_lane0 to u_lane7", order == expected)
    rows = {inst.getBBox().yMin() for inst in tiles}
    report.figure("top.tile_rows", len(rows), "1", len(rows) == 1)
    row_top = max(inst.getBBox().yMax() for inst in tiles)
    row_bottom = min(inst.getBBox().yMin() for inst in tiles)
    report.figure("top.tile_row_to_north_edge_um", f"{um(block, die.yMax() - row_top):.3f}", "under 1",
                  die.yMax() - row_top < block.getDbUnitsPerMicron())
    channels = [um(block, b.getBBox().xMin() - a.getBBox().xMax()) for a, b in zip(tiles, tiles[1:])]
    report.figure("top.channel_max_um", f"{max(channels):.3f}", f"0 to {targets['max_channel_um']}",
                  0 <= max(channels) <= targets["max_channel_um"] and min(channels) >= 0)
    west = um(block, tiles[0].getBBox().xMin() - die.xMin())
    east = um(block, die.xMax() - tiles[-1].getBBox().xMax())
    report.figure("top.west_margin_um", f"{west:.3f}", f"at least {targets['min_margin_um']}",
                  west >= targets["min_margin_um"])
    report.figure("top.east_margin_um", f"{east:.3f}", f"at least {targets['min_margin_um']}",
                  east >= targets["min_margin_um"])

    # macro orientation
    for inst in tiles:
        report.figure(f"top.orientation.{inst.getName()}", inst.getOrient(), "/".join(targets["tile_orientations"]),
                      inst.getOrient() in targets["tile_orientations"])
    turned = [inst.getName() for inst in srams if inst.getOrient() not in targets["macro_orientations"]]
    report.figure("top.sram_orientations_off", len(turned), "0, " + " or ".join(targets["macro_orientations"]),
                  not turned)

    # columns and the strip
    strip_top = row_bottom
    bounds = [die.xMin()] + [(a.getBBox().xMax() + b.getBBox().xMin()) // 2 for a, b in zip(tiles, tiles[1:])] + [die.xMax()]
    per_column = [0] * len(tiles)
    for inst in srams:
        box = inst.getBBox()
        for k in range(len(tiles)):
            if bounds[k] <= box.xMin() and box.xMax() <= bounds[k + 1] and box.yMax() <= strip_top:
                per_column[k] += 1
    report.figure("top.sram_columns", " ".join(map(str, per_column)), "one under each tile",
                  per_column == [1] * len(tiles) and len(srams) == len(tiles))
    below = min((inst.getBBox().yMin() for inst in srams), default=strip_top) - die.yMin()
    above = strip_top - max((inst.getBBox().yMax() for inst in srams), default=die.yMin())
    band = um(block, max(below, above))
    report.figure("top.clear_band_um", f"{band:.3f}", f"at least {targets['min_clear_band_um']}",
                  band >= targets["min_clear_band_um"])

    cell_area = 0.0
    intruders = []
    channel_boxes = [(a.getBBox().xMax(), row_bottom, b.getBBox().xMin(), row_top) for a, b in zip(tiles, tiles[1:])]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_filler(master):
            continue
        box = inst.getBBox()
        if box.yMax() <= strip_top:
            cell_area += um(block, master.getWidth()) * um(block, master.getHeight())
        for macro in macros:
            mbox = macro.getBBox()
            if (box.xMin() < mbox.xMax() + halo and mbox.xMin() - halo < box.xMax()
                    and box.yMin() < mbox.yMax() + halo and mbox.yMin() - halo < box.yMax()):
                intruders.append(inst.getName())
        for x0, y0, x1, y1 in channel_boxes:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders.append(inst.getName())
    report.figure("top.keepout_intrusions", len(intruders), "0 in macro halos and channels", not intruders)
    sram_area = sum(um(block, s.getMaster().getWidth()) * um(block, s.getMaster().getHeight()) for s in srams)
    strip_area = um(block, die.dx()) * um(block, strip_top - die.yMin())
    utilization = 100 * (cell_area + sram_area) / strip_area
    target = targets["strip_utilization_pct"]
    tolerance = targets["utilization_tolerance_pct"]
    report.figure("top.strip_utilization_pct", f"{utilization:.1f}", f"{target} +- {tolerance}",
                  abs(utilization - target) <= tolerance)
    print(f"{'':42s} strip {um(block, die.dx()):.3f} x {um(block, strip_top - die.yMin()):.3f} um, "
          f"cells {cell_area:.1f} um2, macros {sram_area:.1f} um2")
    # The bound of that figure while the macros set the strip's height: the same cells and
    # macros in a strip only as tall as the tallest macro, with no band for the buses.
    macro_height = max((um(block, s.getMaster().getHeight()) for s in srams), default=0.0)
    if macro_height > 0:
        bound = 100 * (cell_area + sram_area) / (um(block, die.dx()) * macro_height)
        print(f"{'':42s} strip_utilization_one_macro_high_pct {bound:.1f} "
              f"(strip {macro_height:.3f} um high, no routing band; not judged)")
    else:
        print(f"{'':42s} strip_utilization_one_macro_high_pct could not be computed: no macro")

    # pin sides and columns
    off_side = []
    off_column = []
    wrong_layer = []
    unplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        shape = pin_shape(bterm)
        if shape is None:
            unplaced.append(name)
            continue
        layer, box = shape
        side = next((s for p, s in targets["pin_sides"].items() if fnmatch.fnmatchcase(name, p)), None)
        if side is None or edge_of(box, die) != side:
            off_side.append(name)
        if name.startswith("ldw_") and (layer.getName() not in targets["ldw_layers"] or box.yMax() > strip_top):
            wrong_layer.append(name)
        match = re.match(r"(iss_src_[abc]|res_data|res_flags)\[(\d+)\]", name)
        if match:
            width = 4 if match.group(1) == "res_flags" else 64
            column = int(match.group(2)) // width
            if not (column < len(tiles) and bounds[column] <= box.xMin() and box.xMax() <= bounds[column + 1]):
                off_column.append(name)
    report.figure("top.pins_unplaced", len(unplaced), "0", not unplaced)
    report.figure("top.pins_off_side", len(off_side), "0", not off_side)
    report.figure("top.operand_result_pins_off_column", len(off_column), "0, under their own tile", not off_column)
    report.figure("top.ldw_pins_off_strip_m4_m6", len(wrong_layer), "0", not wrong_layer)
    for name in (off_side + off_column + wrong_layer)[:10]:
        print(f"{'':42s} {name}")

    check_pin_order(report, "top", block, pin_table, targets["pin_tolerance_um"])

    # fill bus tracks
    off_track = []
    ends = {"fill_in_": tiles[0], "fill_out_": tiles[-1]}
    for bterm in block.getBTerms():
        prefix = next((p for p in ends if bterm.getName().startswith(p)), None)
        if prefix is None:
            continue
        iterm = ends[prefix].findITerm(bterm.getName())
        shape = pin_shape(bterm)
        if iterm is None or shape is None:
            off_track.append(bterm.getName())
            continue
        tile_box = iterm.getBBox()
        tile_layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
        if (shape[0].getName() != tile_layer.getName()
                or (shape[1].yMin() + shape[1].yMax()) != (tile_box.yMin() + tile_box.yMax())):
            off_track.append(bterm.getName())
    for a, b in zip(tiles, tiles[1:]):
        for iterm in a.getITerms():
            name = iterm.getMTerm().getName()
            if name.startswith("fill_out_"):
                other = b.findITerm(name.replace("fill_out_", "fill_in_", 1)).getBBox()
                if iterm.getBBox().yMin() + iterm.getBBox().yMax() != other.yMin() + other.yMax():
                    off_track.append(f"{a.getName()}/{name}")
    report.figure("top.fill_pins_off_track", len(off_track), "0, block and tiles on one track", not off_track)
    for name in off_track[:10]:
        print(f"{'':42s} {name}")

    # routing layers
    top_layer = targets["top_routing_layer"]
    report.figure("top.routing_top_layer", routing_top_layer(settings), top_layer,
                  routing_top_layer(settings) == top_layer)
    limit = layer_level(tech, top_layer)
    high = [b.getName() for b in block.getBTerms()
            if b.getSigType() not in ("POWER", "GROUND") and pin_shape(b) and pin_shape(b)[0].getRoutingLevel() > limit]
    report.figure("top.pins_above_top_layer", len(high), "0", not high)
    lane_master = tiles[0].getMaster()
    lane_high = [m.getName() for m in lane_master.getMTerms()
                 for p in m.getMPins() for g in p.getGeometry()
                 if g.getTechLayer().getRoutingLevel() > layer_level(tech, "M6")]
    report.figure("top.tile_abstract_above_m6", len(lane_high), "0", not lane_high)

    check_chains(report, "top", block, targets["core_chains"] + targets["fabric_chains"], targets["max_chain_length"])
    check_spares(report, "top", block, targets["spares"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", required=True)
    parser.add_argument("--kit-lef", nargs="+", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--tile-pins", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--top-pins", required=True)
    args = parser.parse_args()

    with open(args.targets, "rb") as text:
        targets = tomllib.load(text)
    report = Report(targets.get("listed", {}))
    for level, check in (("tile", lambda: check_tile(report, targets["tile"], args.tile_def, args.kit_lef,
                                                       args.tile_settings, args.tile_pins)),
                         ("top", lambda: check_top(report, targets["top"], args.top_def,
                                                   args.kit_lef + [args.lane_lef], args.top_settings,
                                                   args.top_pins))):
        try:
            check()
        except Exception as error:
            report.fault(f"{level}.check", f"could not run: {error}")

    print()
    for key, value, target in report.listed_misses:
        print(f"listed miss {key}: {value} against {target}; {report.listed[key]}")
    for key, value, target in report.misses:
        print(f"MISS {key}: {value} against {target}")
    print(f"{len(report.misses)} misses, {len(report.listed_misses)} listed misses")
    sys.stdout.flush()
    os._exit(1 if report.misses else 0)


main()
