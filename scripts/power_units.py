#!/usr/bin/env python3
"""Sum a sign-off power table (instances.tsv) by unit and by kind.

This script checks nothing: it only sums the figures that sign-off wrote.

Kinds
  clock          cells on the clock network, found from the clock ports forward through
                 buffers, inverters and clock gates (entering a gate at its clock pin), up to
                 the clock pins of registers and macros
  sequential     other cells whose Liberty cell holds a flip-flop or a latch
  combinational  every other standard cell, repair and tie cells included
  macro          instances of the cells named by --macro (their Liberty figures, if any, plus
                 the stated figure per instance)

Attribution rule
  1. A macro instance belongs to the macro's unit (--macro CELL=MW:UNIT).
  2. A clock-network cell belongs to the clock unit.
  3. A sequential cell belongs to the unit of the first register pattern that matches its
     instance name; spare cells go to the spare unit by name.
  4. Every other cell is traced forward over the final netlist, through combinational cells,
     to its endpoints: the data pins of registers (the register's unit), their scan pins SI
     and SE (scan), the enable of a clock gate (clock), macro input pins and output ports
     (by pin or port pattern). Its power is split over units in proportion to the number of
     endpoint pins it reaches in each. A cell that reaches no endpoint stays unattributed.
  5. Cells that are in the table but not in the netlist (filler, tap) are physical cells.
The tables of patterns for the lane tile and the top are printed by --patterns.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

CLOCK_UNIT = "clock tree and gates"
SCAN_UNIT = "scan chain"
SPARE_UNIT = "spare cells"
PHYSICAL_UNIT = "physical cells"
LOOSE_UNIT = "unattributed"
UNMATCHED_UNIT = "unmatched registers"

SCAN_PINS = {"SI", "SE"}
GATE_ENABLE_PINS = {"ENA"}

DESIGNS = {
    "tile": {
        "clock": "clock tree and gates",
        "registers": [
            (r"^(tree\d_e3|sum_e4|carry_e4)\b", "multiplier and compressor tree"),
            (r"^(addend_e3|align_(fine|coarse)_e3|(anchor|beyond|far)_e3|sticky_e4)\b", "aligner"),
            (r"^(sum_e5|indicator_e5)\b", "adder and LZA"),
            (r"^((magnitude|coarse_shift|fine_limit|top_exponent|sign|sticky)_e6"
             r"|(significand|round|next|sticky|exponent|sign)_e7|out_(data|flags))\b",
             "normalizer and rounder"),
            (r"^(op_[abc]_e2|(rm|add_off)_e2|fp128_e[23]|stage_(valid|narrow)"
             r"|(rm|special|product_sign|subtract)_e\d|base_e3|top_exponent_e[45]"
             r"|limit(_plus_(one|two))?_e[45]|sticky_e5)\b",
             "operand and pipeline registers"),
            (r"^fill_out_", "fill bus stage"),
            (r"^spare_", SPARE_UNIT),
        ],
        "ports": [
            (r"^out_(data|flags)\b", "normalizer and rounder"),
            (r"^pp_data\b", "adder and LZA"),
            (r"^fill_out_", "fill bus stage"),
            (r"^scan_out\b", SCAN_UNIT),
        ],
        "macro_pins": [],
    },
    "top": {
        "clock": "clock tree",
        "registers": [
            (r"^u_issue\.", "issue registers"),
            (r"^u_result\.", "result registers"),
            (r"^u_lbuf\.", "load-buffer control"),
            (r"^u_b128\.", "binary128 back end"),
            (r"^u_feed", "feeders"),
            (r"^(u_ctrl_|u_\w*rst\w*sync\.)", "control and reset registers"),
            (r"^spare_", SPARE_UNIT),
        ],
        "ports": [
            (r"^res_", "result registers"),
            (r"^fill_out_", "fill bus pass-through"),
            (r"^(ahb_|core_ready\b)", "control and reset registers"),
            (r"^scan_out\b", SCAN_UNIT),
        ],
        "macro_pins": [
            (r"^fma_lane/in_", "feeders"),
            (r"^fma_lane/core_rst", "control and reset registers"),
            (r"^fma_lane/fill_in_", "fill bus pass-through"),
            (r"^fma_lane/scan_", SCAN_UNIT),
            (r"^fakeregfile_64x64/", "load-buffer control"),
        ],
    },
}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = pin_depth = -1
        pin_names = []
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", stripped)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = {"pins": {}, "sequential": False, "gate": False}
                        cells[name] = cell
                        cell_depth = depth
                    elif kind in ("pin", "bus") and cell is not None and pin_depth < 0:
                        pin_names = [name.strip() for name in name.split(",")]
                        for pin in pin_names:
                            cell["pins"][pin] = {"direction": None, "clock": False}
                        pin_depth = depth
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell["sequential"] = True
                if cell is not None:
                    if stripped.startswith("clock_gating_integrated_cell"):
                        cell["gate"] = True
                    if pin_depth >= 0 and depth == pin_depth + 1:
                        attribute = re.match(r"(direction|clock)\s*:\s*\"?(\w+)\"?", stripped)
                        if attribute:
                            for pin in pin_names:
                                if attribute.group(1) == "direction":
                                    cell["pins"][pin]["direction"] = attribute.group(2)
                                else:
                                    cell["pins"][pin]["clock"] = attribute.group(2) == "true"
                depth += line.count("{") - line.count("}")
                if pin_depth >= 0 and depth <= pin_depth:
                    pin_depth = -1
                if cell is not None and depth <= cell_depth:
                    cell = None
                    cell_depth = -1
    return cells


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for item in re.findall(r"\\\S+|[^,\s]+", expression):
        if item.startswith("\\"):
            item = item[1:]
        if re.match(r"^\d+'[bhd]", item):
            continue
        nets.append(item)
    return nets


def read_netlist(path):
    text = open_text(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = {}
    skipped = []
    for statement in re.split(r";", text):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith(("module", "wire")):
            continue
        declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if instance:
            cell, name, body = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin] = split_nets(expression)
            instances[name.lstrip("\\")] = (cell, pins)
            continue
        skipped.append(statement.split("\n")[0][:60])
    return ports, instances, skipped


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"{path}: header {header}, expected {expected}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows.append((fields[0], fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
    return rows


def first_match(patterns, name):
    for pattern, unit in patterns:
        if re.search(pattern, name):
            return unit
    return None


def attribute(rows, liberty, ports, instances, design, clock_ports, macros):
    setup = DESIGNS[design]
    clock_unit = setup["clock"]

    # connectivity
    drivers = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        library = liberty.get(cell)
        for pin, nets in pins.items():
            direction = None
            if library is not None:
                entry = library["pins"].get(pin)
                direction = entry["direction"] if entry else None
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                elif direction in ("input", "inout"):
                    sinks[net].append((name, pin))

    def is_macro(cell):
        return cell in macros

    def is_sequential(cell):
        library = liberty.get(cell)
        return library is not None and library["sequential"] and not library["gate"]

    def is_gate(cell):
        library = liberty.get(cell)
        return library is not None and library["gate"]

    def pin_is_clock(cell, pin):
        library = liberty.get(cell)
        entry = library["pins"].get(pin) if library else None
        return bool(entry and entry["clock"])

    def outputs(name):
        cell, pins = instances[name]
        library = liberty.get(cell)
        if library is None:
            return []
        return [net for pin, nets in pins.items()
                if library["pins"].get(pin, {}).get("direction") == "output" for net in nets]

    # clock network
    clock_cells = set()
    frontier = [port for port in clock_ports if port in ports]
    seen_nets = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in sinks.get(net, []):
            cell = instances[name][0]
            if name in clock_cells or is_macro(cell) or is_sequential(cell):
                continue
            if is_gate(cell) and not pin_is_clock(cell, pin):
                continue
            clock_cells.add(name)
            for out in outputs(name):
                if out not in seen_nets:
                    seen_nets.add(out)
                    frontier.append(out)

    # units of sequential cells
    unit_of = {}
    for name, (cell, _) in instances.items():
        if name in clock_cells or is_macro(cell):
            continue
        if is_sequential(cell):
            unit_of[name] = first_match(setup["registers"], name) or UNMATCHED_UNIT
        elif name.startswith("spare_"):
            unit_of[name] = SPARE_UNIT

    # endpoints
    endpoint_index = {}
    endpoint_unit = []

    def endpoint(key, unit):
        if key not in endpoint_index:
            endpoint_index[key] = len(endpoint_unit)
            endpoint_unit.append(unit)
        return 1 << endpoint_index[key]

    def is_traced(name):
        cell = instances[name][0]
        return not (name in clock_cells or is_macro(cell) or is_sequential(cell) or is_gate(cell)
                    or name in unit_of)

    memo = {}

    def net_endpoints(net):
        mask = 0
        for name, pin in sinks.get(net, []):
            cell = instances[name][0]
            if name in clock_cells:
                unit = clock_unit if pin_is_clock(cell, pin) or pin in GATE_ENABLE_PINS else SCAN_UNIT
                mask |= endpoint((name, pin), unit)
            elif is_macro(cell):
                unit = first_match(setup["macro_pins"], f"{cell}/{pin}") or macros[cell][1]
                mask |= endpoint((name, pin, net), unit)
            elif is_sequential(cell) or name in unit_of:
                if pin in SCAN_PINS:
                    mask |= endpoint((name, "scan"), SCAN_UNIT)
                else:
                    mask |= endpoint((name, "data"), unit_of.get(name, UNMATCHED_UNIT))
            elif is_gate(cell):
                mask |= endpoint((name, pin), clock_unit if pin in GATE_ENABLE_PINS else SCAN_UNIT)
            else:
                mask |= memo.get(name, 0)
        if ports.get(net) == "output":
            mask |= endpoint((net,), first_match(setup["ports"], net) or LOOSE_UNIT)
        return mask

    # forward trace, in reverse order of a depth-first walk from each cell
    for start in instances:
        if start in memo or not is_traced(start):
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, ready = stack.pop()
            if ready:
                mask = 0
                for net in outputs(name):
                    mask |= net_endpoints(net)
                memo[name] = mask
                active.discard(name)
                continue
            if name in memo or name in active:
                continue
            active.add(name)
            stack.append((name, True))
            for net in outputs(name):
                for sink, _ in sinks.get(net, []):
                    if sink not in memo and sink not in active and is_traced(sink):
                        stack.append((sink, False))

    unit_masks = defaultdict(int)
    for index, unit in enumerate(endpoint_unit):
        unit_masks[unit] |= 1 << index

    # sums
    sums = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(float)
    for name, cell, internal, switching, leakage in rows:
        figures = {"internal": internal, "switching": switching, "leakage": leakage}
        if cell in macros:
            kind, shares = "macro", {macros[cell][1]: 1.0}
            figures["stated"] = macros[cell][0] / 1000.0
        elif name in clock_cells:
            kind, shares = "clock", {clock_unit: 1.0}
        elif name not in instances:
            kind, shares = "combinational", {PHYSICAL_UNIT if internal + switching + leakage == 0
                                             else LOOSE_UNIT: 1.0}
        elif is_sequential(cell) or is_gate(cell):
            kind, shares = "sequential", {unit_of.get(name, UNMATCHED_UNIT): 1.0}
        elif name in unit_of:
            kind, shares = "combinational", {unit_of[name]: 1.0}
        else:
            kind = "combinational"
            mask = memo.get(name, 0)
            reached = {unit: bin(mask & unit_mask).count("1") for unit, unit_mask in unit_masks.items()}
            total = sum(reached.values())
            if total:
                shares = {unit: number / total for unit, number in reached.items() if number}
            elif not instances[name][1] or internal + switching + leakage == 0:
                shares = {PHYSICAL_UNIT: 1.0}
            else:
                shares = {LOOSE_UNIT: 1.0}
        for unit, share in shares.items():
            counts[unit] += share
            for part, value in figures.items():
                sums[unit][(kind, part)] += value * share
    return sums, counts, len(clock_cells)


def render(sums, counts, title, notes):
    kinds = ["clock", "sequential", "combinational", "macro"]
    parts = ["internal", "switching", "leakage", "stated"]

    def value(unit, kind=None, part=None):
        return 1000.0 * sum(v for (k, p), v in sums[unit].items()
                            if (kind is None or k == kind) and (part is None or p == part))

    units = sorted(sums, key=lambda unit: -value(unit))
    grand = sum(value(unit) for unit in units)
    header = ["Unit", "Cells"] + [f"{kind} mW" for kind in kinds] + \
             [f"{part} mW" for part in parts] + ["Total mW", "Share %"]
    body = []
    for unit in units:
        body.append([unit, f"{counts[unit]:.0f}"] +
                    [f"{value(unit, kind=kind):.3f}" for kind in kinds] +
                    [f"{value(unit, part=part):.3f}" for part in parts] +
                    [f"{value(unit):.3f}", f"{100.0 * value(unit) / grand:.1f}" if grand else "-"])
    logic = [unit for unit in units if value(unit, kind="macro") == 0]
    for label, members in (("own logic", logic), ("total", units)):
        body.append([label, f"{sum(counts[unit] for unit in members):.0f}"] +
                    [f"{sum(value(unit, kind=kind) for unit in members):.3f}" for kind in kinds] +
                    [f"{sum(value(unit, part=part) for unit in members):.3f}" for part in parts] +
                    [f"{sum(value(unit) for unit in members):.3f}",
                     f"{100.0 * sum(value(unit) for unit in members) / grand:.1f}" if grand else "-"])
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    out = [title, "=" * len(title), "", rule, line(header), rule]
    out += [line(row) for row in body[:-2]]
    out += [rule.replace("=", "-"), line(body[-2]), line(body[-1]), rule, ""]
    out += notes
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table", nargs="?", help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", help="final Verilog netlist of the layout that the power run read")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file (repeat); .gz is read")
    parser.add_argument("--design", choices=sorted(DESIGNS), help="pattern set: lane tile or top")
    parser.add_argument("--clock", action="append", default=[], help="clock port (repeat); default: ports named *clk")
    parser.add_argument("--macro", action="append", default=[],
                        help="CELL=MW:UNIT, the figure added per instance to its Liberty power, and its unit")
    parser.add_argument("--title", default="Power by unit")
    parser.add_argument("--patterns", action="store_true", help="print the unit patterns and stop")
    parser.add_argument("-o", "--output", help="file for the table; default stdout")
    arguments = parser.parse_args()

    if arguments.patterns:
        for design, setup in DESIGNS.items():
            print(f"{design}:")
            for group in ("registers", "ports", "macro_pins"):
                for pattern, unit in setup[group]:
                    print(f"  {group:10s} {pattern:60s} {unit}")
        return
    if not (arguments.table and arguments.netlist and arguments.liberty and arguments.design):
        parser.error("a table, --netlist, --liberty and --design are needed")

    macros = {}
    for item in arguments.macro:
        match = re.match(r"^([^=]+)=([0-9.eE+-]+):(.+)$", item)
        if not match:
            parser.error(f"--macro {item}: expected CELL=MW:UNIT")
        macros[match.group(1)] = (float(match.group(2)), match.group(3))

    rows = read_table(arguments.table)
    liberty = read_liberty(arguments.liberty)
    ports, instances, skipped = read_netlist(arguments.netlist)
    clock_ports = arguments.clock or [port for port, direction in ports.items()
                                      if direction == "input" and port.endswith("clk")]
    sums, counts, clock_count = attribute(rows, liberty, ports, instances, arguments.design, clock_ports, macros)

    missing = sorted({cell for _, cell, *_ in rows if cell not in liberty and cell not in macros
                      and not cell.startswith(("FILLER", "TAPCELL"))})
    notes = [
        "Generated by scripts/power_units.py from sign-off's power table. "
        "Cells counts a cell shared between units by its share. "
        f"Table: ``{arguments.table}`` ({len(rows)} instances). "
        f"Netlist: ``{arguments.netlist}`` ({len(instances)} instances). "
        f"Clock ports: {', '.join(clock_ports)}; {clock_count} clock-network cells.",
        "",
        "Macros are counted with their Liberty figures plus the stated figure per instance: " +
        (", ".join(f"{cell} {mw} mW ({unit})" for cell, (mw, unit) in macros.items()) or "none") + ".",
    ]
    if missing:
        notes += ["", "Cells without Liberty data, counted as combinational and not traced: " + ", ".join(missing) + "."]
    if skipped:
        notes += ["", f"{len(skipped)} netlist statements were not read as ports or instances, "
                  f"the first: ``{skipped[0]}``."]
    text = render(sums, counts, arguments.title, notes)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
