#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_targets.py
# Floorplan, scan and latency targets of a level
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import odb

# ======================================================================
# Targets
# ======================================================================

# The outline follows synthesis, which moves a little with each RTL change.
# Past the slack, make outline must be run again.
UTILIZATION_PCT       = {"pea_column": 53.0, "pea_drain": 54.0}
UTILIZATION_SLACK_PCT = 2.0
CHANNEL_MAX_UM        = 12.0
TILE_ASPECT_RANGE     = (1.5, 2.5)  # near 2:1, long west to east
KEEP_OUT_UM           = 2.0  # row cut around each SRAM
SIGNAL_TOP_LAYER      = {"pea_column": "M6", "pea_drain": "M6", "pea_tile": "M7"}
SUPPLY_TOP_LAYER      = {"pea_column": "M6", "pea_drain": "M6", "pea_tile": "M9"}
CHAINS                = {"pea_column": 2, "pea_drain": 2, "pea_tile": 12}
PARTITIONS            = ("pea_column", "pea_drain")
SLVT_MAX_PCT          = 28.0
PASS_LATENCY_MAX      = 4  # clock edges from west acceptance to east valid

# Edge of each port, first match wins
PIN_EDGES = {
    "pea_tile": [
        ("west_*", "west"),
        ("east_*", "east"),
        ("load_*", "north"),
        ("s_axil_*", "north"),
        ("clk", "north"),
        ("rst_n", "north"),
        ("axil_clk", "north"),
        ("axil_rst_n", "north"),
        ("scan_*", "south"),
    ],
    "pea_column": [
        ("clk", "north"),
        ("rst_n", "north"),
        ("cfg_*", "north"),
        ("grp_*", "north"),
        ("wt_wr_*", "north"),
        ("tpl_*", "south"),
        ("row_*", "north"),
        ("perf_*", "north"),
        ("idle", "north"),
        ("res_*", "south"),
        ("scan_*", "south"),
    ],
    "pea_drain": [
        ("clk", "north"),
        ("rst_n", "north"),
        ("desc_*", "north"),
        ("sb_wr_*", "north"),
        ("perf_*", "north"),
        ("res_*", "south"),
        ("scan_*", "south"),
        ("out_*", "east"),
    ],
}

# ======================================================================
# Reading
# ======================================================================


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def netlist_cell_types(path):
    types = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            types[match.group(1)] = types.get(match.group(1), 0) + 1
    return types


# ======================================================================
# Geometry and connectivity
# ======================================================================


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def nearest_edge(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                                "CORE_ANTENNACELL")


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Input pin followed through each kind of buffer, inverter and clock gate
PASS_THROUGH = [(r"(BUF|HB)", "A", False), (r"(INV|CKINV)", "A", True), (r"ICG", "CLK", False)]


def source_port(net):
    """Input port behind a net, through buffers, inverters and clock gates, with the inversion count."""
    inversions = 0
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inversions
        source = driver(net)
        if source is None:
            return None, inversions
        master = source.getInst().getMaster().getName()
        for pattern, pin, inverting in PASS_THROUGH:
            if re.match(pattern, master):
                net = pin_net(source.getInst(), pin)
                inversions += inverting
                break
        else:
            return None, inversions
    return None, inversions


def source_cell(net):
    """First instance behind a net that is not a buffer or an inverter."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if not re.match(r"(BUF|HB|INV|CKINV)", inst.getMaster().getName()):
            return inst
        net = pin_net(inst, "A")
    return None


def pin_net(inst, name):
    iterm = inst.findITerm(name)
    return iterm.getNet() if iterm is not None else None


# ======================================================================
# Checks
# ======================================================================


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"NOTE  {name:<14} {detail}")


def check_utilization(report, level, block, settings, synth_path):
    if level not in UTILIZATION_PCT:
        return
    core_key = f"{level}_CORE"
    if core_key not in settings:
        report.result(False, "utilization", f"{core_key} is not set")
        return
    if not Path(synth_path).exists():
        report.result(False, "utilization", f"{synth_path} does not exist")
        return
    core = [float(value) for value in settings[core_key].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    masters = {}
    for library in block.getDataBase().getLibs():
        for master in library.getMasters():
            masters[master.getName()] = microns(block, master.getWidth()) * microns(block, master.getHeight())
    cell_area = 0.0
    unknown = []
    for name, count in netlist_cell_types(synth_path).items():
        if name in masters:
            cell_area += masters[name] * count
        else:
            unknown.append(name)
    if unknown:
        report.result(False, "utilization", f"cells of {synth_path} without a LEF: {', '.join(sorted(unknown)[:5])}")
        return

    utilization = 100.0 * cell_area / core_area
    target = UTILIZATION_PCT[level]
    report.result(abs(utilization - target) <= UTILIZATION_SLACK_PCT, "utilization",
                  f"{utilization:.1f}% of the {core_area:.0f} um2 core at floorplan (target {target:.0f}%)")

    placed_core = box_microns(block, block.getCoreArea())
    same = all(abs(placed - planned) < 0.01 for placed, planned in zip(placed_core, core))
    report.result(same, "outline", f"core {placed_core} in the database, {core} in the settings")

    judged_area = 0.0
    for inst in block.getInsts():
        if not is_physical(inst.getMaster()):
            judged_area += microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
    report.note("utilization", f"{100.0 * judged_area / core_area:.1f}% in the judged database")


def check_channels(report, level, block):
    if level != "pea_tile":
        return
    blocks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in PARTITIONS),
                    key=lambda inst: inst.getBBox().xMin())
    if not blocks:
        report.result(False, "channels", "no partition is placed")
        return
    die = box_microns(block, block.getDieArea())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.result(TILE_ASPECT_RANGE[0] <= aspect <= TILE_ASPECT_RANGE[1], "shape",
                  f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {aspect:.2f} to 1 "
                  f"(target {TILE_ASPECT_RANGE[0]} to {TILE_ASPECT_RANGE[1]})")

    widths = []
    for west, east in zip(blocks, blocks[1:]):
        widths.append((f"{west.getName()} to {east.getName()}",
                       microns(block, east.getBBox().xMin() - west.getBBox().xMax())))
    for inst in blocks:
        box = box_microns(block, inst.getBBox())
        widths.append((f"north of {inst.getName()}", die[3] - box[3]))
        widths.append((f"south of {inst.getName()}", box[1] - die[1]))
    widths.append((f"east of {blocks[-1].getName()}", die[2] - box_microns(block, blocks[-1].getBBox())[2]))
    widest = max(widths, key=lambda item: item[1])
    report.result(widest[1] <= CHANNEL_MAX_UM + 1e-3, "channels",
                  f"widest {widest[1]:.2f} um ({widest[0]}), limit {CHANNEL_MAX_UM:.0f} um")


def memories(block):
    return [inst for inst in block.getInsts()
            if inst.getMaster().isBlock() and inst.getMaster().getName() not in PARTITIONS]


def check_keep_outs(report, block):
    keep_out = round(KEEP_OUT_UM * block.getDbUnitsPerMicron())
    macros = memories(block)
    rows = []
    cells = []
    for macro in macros:
        box = macro.getBBox()
        halo = macro.getHalo()
        margins = [keep_out] * 4
        if halo is not None:
            margins = [max(keep_out, value) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())]
        zone = (box.xMin() - margins[0], box.yMin() - margins[1], box.xMax() + margins[2], box.yMax() + margins[3])
        for row in block.getRows():
            if overlaps(row.getBBox(), zone):
                rows.append(f"{row.getName()} at {macro.getName()}")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or is_physical(master) or not inst.isPlaced():
                continue
            if overlaps(inst.getBBox(), zone):
                cells.append(f"{inst.getName()} at {macro.getName()}")
    report.result(bool(macros) and not rows and not cells, "keep-outs",
                  f"{len(macros)} macros, {len(rows)} rows and {len(cells)} cells within {KEEP_OUT_UM} um of one"
                  + (f" ({'; '.join((rows + cells)[:3])})" if rows or cells else ""))


def overlaps(box, zone):
    return box.xMin() < zone[2] and box.xMax() > zone[0] and box.yMin() < zone[3] and box.yMax() > zone[1]


def check_pins(report, level, block):
    wrong = []
    unplaced = []
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        if not bterm.getBPins() or box.dx() == 0:
            unplaced.append(name)
            continue
        edge = nearest_edge(block, box)
        sides.setdefault(edge, 0)
        sides[edge] += 1
        for pattern, wanted in PIN_EDGES[level]:
            if fnmatch.fnmatchcase(name, pattern):
                if edge != wanted:
                    wrong.append(f"{name} on {edge}")
                break
        else:
            wrong.append(f"{name} has no edge in the targets")
    report.result(not unplaced, "pins placed", f"{len(unplaced)} ports without a pin"
                  + (f" ({', '.join(unplaced[:4])})" if unplaced else ""))
    report.result(not wrong, "pin sides", ", ".join(f"{count} {edge}" for edge, count in sorted(sides.items()))
                  + (f"; wrong: {', '.join(wrong[:6])}" if wrong else ""))

    if level == "pea_tile":
        check_mirror(report, block)


def pin_layers(bterm):
    return sorted({box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()
                   if box.getTechLayer() is not None})


def check_mirror(report, block):
    """East pass-through pins at the heights, layers and order of their west partners."""
    west = {}
    east = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name.startswith("west_"):
            west[name[len("west_"):]] = bterm
        elif name.startswith("east_pass_"):
            east[name[len("east_pass_"):]] = bterm
    problems = [f"west_{suffix} has no east_pass_ partner" for suffix in sorted(set(west) - set(east))]
    problems += [f"east_pass_{suffix} has no west_ partner" for suffix in sorted(set(east) - set(west))]

    pairs = sorted(set(west) & set(east))
    height = {}
    for suffix in pairs:
        west_box = west[suffix].getBBox()
        east_box = east[suffix].getBBox()
        if not west[suffix].getBPins() or not east[suffix].getBPins():
            problems.append(f"west_{suffix} or east_pass_{suffix} has no pin")
            continue
        height[suffix] = west_box.yMin() + west_box.yMax()
        if (west_box.yMin(), west_box.yMax()) != (east_box.yMin(), east_box.yMax()):
            problems.append(f"west_{suffix} at {microns(block, height[suffix] / 2):.3f}, "
                            f"east_pass_{suffix} at {microns(block, (east_box.yMin() + east_box.yMax()) / 2):.3f}")
        elif pin_layers(west[suffix]) != pin_layers(east[suffix]):
            problems.append(f"west_{suffix} on {pin_layers(west[suffix])}, "
                            f"east_pass_{suffix} on {pin_layers(east[suffix])}")

    west_order = sorted(height, key=lambda suffix: (height[suffix], suffix))
    east_order = sorted(height, key=lambda suffix: (east[suffix].getBBox().yMin() + east[suffix].getBBox().yMax(),
                                                    suffix))
    if west_order != east_order:
        moved = next(index for index, (one, other) in enumerate(zip(west_order, east_order)) if one != other)
        problems.append(f"order differs from position {moved} (west_{west_order[moved]}, "
                        f"east_pass_{east_order[moved]})")
    report.result(bool(pairs) and not problems, "mirror",
                  f"{len(pairs)} west_ pins and their east_pass_ partners"
                  + (f"; {'; '.join(problems[:4])}" if problems else ", same heights, layers and order"))


def pin_side(block, inst):
    """Edge of the macro on which its signal pins stand, in the placed orientation."""
    x_sum = y_sum = count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        valid, x, y = iterm.getAvgXY()
        if valid:
            x_sum += x
            y_sum += y
            count += 1
    if count == 0:
        return None
    box = inst.getBBox()
    x, y = x_sum / count, y_sum / count
    distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distances, key=distances.get)


def check_orientation(report, block):
    wrong = []
    macros = 0
    for inst in memories(block):
        macros += 1
        side = pin_side(block, inst)
        x_sum = y_sum = count = 0
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                cell = other.getInst()
                if cell == inst or cell.getMaster().isBlock() or not cell.isPlaced():
                    continue
                location = cell.getLocation()
                x_sum += location[0]
                y_sum += location[1]
                count += 1
        if side is None or count == 0:
            wrong.append(f"{inst.getName()} has no placed logic on its pins")
            continue
        box = inst.getBBox()
        x, y = x_sum / count, y_sum / count
        middle_x = (box.xMin() + box.xMax()) / 2
        middle_y = (box.yMin() + box.yMax()) / 2
        facing = {"west": x < middle_x, "east": x > middle_x, "south": y < middle_y, "north": y > middle_y}[side]
        if not facing:
            wrong.append(f"{inst.getName()} ({inst.getOrient()}) has its pins on the {side} and its logic away from them")
    report.result(macros > 0 and not wrong, "orientation", f"{macros - len(wrong)} of {macros} macros face their logic"
                  + (f"; {'; '.join(wrong[:3])}" if wrong else ""))


def check_scan(report, level, block):
    plain = []
    synchronizers = []
    latches = []
    scan_flops = []
    gates = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"SDF", master):
            scan_flops.append(inst)
        elif re.match(r"DFF", master):
            reset = pin_net(inst, "RESETN")
            port = source_port(reset)[0] if reset is not None else None
            if port in ("rst_n", "axil_rst_n"):
                synchronizers.append(inst)
            else:
                plain.append(inst.getName())
        elif re.match(r"(DHL|DLL)", master):
            latches.append(inst.getName())
        elif re.match(r"ICG", master):
            gates.append(inst)
    expected = 4 if level == "pea_tile" else 0
    report.result(not plain and not latches and len(synchronizers) == expected, "scan flops",
                  f"{len(scan_flops)} scan flops, {len(synchronizers)} synchronizer flops (expected {expected}), "
                  f"{len(plain)} other flops, {len(latches)} latches"
                  + (f" ({', '.join((plain + latches)[:4])})" if plain or latches else ""))

    detached = []
    for inst in scan_flops + gates:
        net = pin_net(inst, "SE")
        port, inversions = source_port(net) if net is not None else (None, 0)
        if port != "scan_en" or inversions % 2:
            detached.append(inst.getName())
    report.result(not detached, "scan enable", f"{len(scan_flops) + len(gates) - len(detached)} SE pins on scan_en"
                  + (f", {len(detached)} elsewhere ({', '.join(detached[:4])})" if detached else ""))

    check_chains(report, level, block, scan_flops)


def check_chains(report, level, block, scan_flops):
    # Until the chains are stitched, each SI takes its own flop's QN.
    previous = {inst.getName(): source_cell(pin_net(inst, "SI")) for inst in scan_flops}
    next_flop = {}
    for inst in scan_flops:
        source = previous[inst.getName()]
        if source is not None and source != inst:
            next_flop[source.getName()] = inst
    if not next_flop:
        report.note("chains", "not stitched, so not judged")
        return
    heads = {}
    for inst in scan_flops:
        if previous[inst.getName()] is None:
            heads.setdefault(source_port(pin_net(inst, "SI"))[0], []).append(inst)
    problems = []
    covered = 0
    for chain in range(CHAINS[level]):
        starts = heads.get(f"scan_in[{chain}]", [])
        if len(starts) != 1:
            problems.append(f"scan_in[{chain}] feeds {len(starts)} SI pins")
            continue
        flop = starts[0]
        clocks = set()
        length = 0
        while flop is not None and length <= len(scan_flops):
            length += 1
            clocks.add(source_port(pin_net(flop, "CLK"))[0])
            last = flop
            flop = next_flop.get(flop.getName())
        covered += length
        port = block.findBTerm(f"scan_out[{chain}]")
        end = source_cell(port.getNet()) if port is not None else None
        if end != last:
            problems.append(f"chain {chain} ends at {last.getName()}, and scan_out[{chain}] is driven by "
                            f"{end.getName() if end is not None else 'nothing'}")
        if len(clocks) != 1:
            problems.append(f"chain {chain} mixes clocks {sorted(str(clock) for clock in clocks)}")
    if covered != len(scan_flops):
        problems.append(f"{len(scan_flops) - covered} scan flops are on no chain")
    report.result(not problems, "chains", f"{CHAINS[level]} chains hold {covered} flops"
                  + (f"; {'; '.join(problems[:4])}" if problems else ""))


def check_threshold(report, block):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        cells += 1
        if master.getName().endswith("_ASAP7_75t_SL"):
            slvt += 1
    share = 100.0 * slvt / cells if cells else 100.0
    report.result(cells > 0 and share <= SLVT_MAX_PCT, "slvt share",
                  f"{slvt} of {cells} cells, {share:.1f}% (limit {SLVT_MAX_PCT:.0f}%)")


# Bench summary of the pass-through run and its verdict
PASS_LINE = re.compile(r"^pass-through: (\d+) beats, worst latency (\d+) edges, (\d+) refused east cycles$")
TEST_LINE = re.compile(r"^test (\w+), case .*stalls pass (\d+)%")


def check_latency(report, log_path):
    """West acceptance to east valid, from a pass-through run with the east port always ready."""
    if not Path(log_path).exists():
        report.result(False, "latency", f"{log_path} does not exist (scripts/passthrough_latency.sh writes it)")
        return
    test = stall = summary = None
    verdict = False
    for line in Path(log_path).read_text(errors="replace").splitlines():
        line = line.strip()
        if TEST_LINE.match(line):
            test, stall = TEST_LINE.match(line).groups()
        elif PASS_LINE.match(line):
            summary = [int(value) for value in PASS_LINE.match(line).groups()]
        elif line.startswith("pass-through"):
            report.result(False, "latency", f"unparsed line in {log_path}: {line}")
            return
        elif line.startswith("BENCH "):
            verdict = line == "BENCH PASS"
    if test != "passthrough" or summary is None:
        report.result(False, "latency", f"{log_path} holds no pass-through run")
        return
    beats, worst, refused = summary
    if stall != "0" or refused:
        report.result(False, "latency", f"the run refused {refused} east cycles, so its worst case is not the latency")
        return
    report.result(verdict and beats > 0 and worst <= PASS_LATENCY_MAX, "latency",
                  f"worst {worst} edges over {beats} beats with the east port ready (limit {PASS_LATENCY_MAX})"
                  + ("" if verdict else ", and the bench failed"))


def layer_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer is not None else None


def check_layers(report, level, block):
    tech = block.getDataBase().getTech()
    signal_top = layer_level(tech, SIGNAL_TOP_LAYER[level])
    supply_top = layer_level(tech, SUPPLY_TOP_LAYER[level])

    top = block.getMaxRoutingLayer()
    name = tech.findRoutingLayer(top).getName() if top > 0 else "unset"
    report.result(top == signal_top, "layer limit",
                  f"top routing layer {name} in the database, target {SIGNAL_TOP_LAYER[level]}")

    high_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > signal_top:
                    high_pins.append(f"{bterm.getName()} on {layer.getName()}")
    report.result(not high_pins, "pin layers", f"{len(high_pins)} signal pins above {SIGNAL_TOP_LAYER[level]}"
                  + (f" ({', '.join(high_pins[:4])})" if high_pins else ""))

    high_supply = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > supply_top:
                    high_supply.add(layer.getName())
    report.result(not high_supply, "grid layers", f"supply straps stay at or below {SUPPLY_TOP_LAYER[level]}"
                  + (f", found on {', '.join(sorted(high_supply))}" if high_supply else ""))

    high_signal = set()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > signal_top:
                high_signal.add(layer.getName())
    report.result(not high_signal, "route layers", f"signal routes stay at or below {SIGNAL_TOP_LAYER[level]}"
                  + (f", found on {', '.join(sorted(high_signal))}" if high_signal else ""))


# ======================================================================
# Main
# ======================================================================


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed or routed level to the floorplan, scan and latency targets.")
    parser.add_argument("--level", required=True, choices=sorted(PIN_EDGES))
    parser.add_argument("--build", default="build", help="build folder holding LEVEL/")
    parser.add_argument("--settings", default="flow/floorplan.mk", help="the flow's outline settings")
    parser.add_argument("--database", default="placed.odb",
                        help="database of the level to judge, in LEVEL/ or a path (final.odb once routed)")
    parser.add_argument("--latency-log", help="pass-through run of the tile (default LEVEL/passthrough_latency.log)")
    arguments = parser.parse_args()

    level_dir = Path(arguments.build) / arguments.level
    database_path = level_dir / arguments.database
    report = Report()
    if not database_path.exists():
        report.result(False, "database", f"{database_path} does not exist")
        return 1
    settings = read_settings(arguments.settings)
    database, block = read_block(database_path)
    print(f"{arguments.level}: {database_path}, settings {arguments.settings}")

    check_utilization(report, arguments.level, block, settings, level_dir / "synth.v")
    check_channels(report, arguments.level, block)
    check_keep_outs(report, block)
    check_pins(report, arguments.level, block)
    check_orientation(report, block)
    check_scan(report, arguments.level, block)
    check_layers(report, arguments.level, block)
    check_threshold(report, block)
    if arguments.level == "pea_tile":
        check_latency(report, arguments.latency_log or level_dir / "passthrough_latency.log")

    print(f"{report.failures} of the targets missed" if report.failures else "every target met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
