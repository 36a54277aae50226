#!/usr/bin/env python3
# ============================================================================
# check_targets.py -- placed design against floorplan and scan targets
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
CLOCK_CORNER_SHARE = 0.2
EDGE_TOLERANCE_UM = 0.01
TOP_SIGNAL_LEVEL = 7
TOP_SUPPLY_LEVEL = 9
SCAN_CHAINS = 8
CHAIN_SPREAD = 1
SRAM_ORIENTS = ("R0", "MY")
SLVT_SHARE_PCT = 35.0
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64")

# Spare cells: the mix of one cluster, the reach from any register to its
# nearest cluster, the spread of a cluster and the share of placed cells
SPARE_MIX = {
    "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 1, "OAI21x1": 1, "AOI22x1": 1, "OAI22x1": 1,
    "XOR2x1": 1, "XNOR2x1": 1, "INVx1": 2, "INVx3": 1, "BUFx2": 1, "BUFx4": 1,
    "DFFHQNx1": 2, "TIELOx1": 1, "TIEHIx1": 1,
}
SPARE_TIES = ("TIELOx1", "TIEHIx1")
SPARE_REACH_UM = 20.0
SPARE_CLUSTER_RADIUS_UM = 5.0
SPARE_SHARE_PCT = (0.5, 2.0)
REGISTER_MASTER = re.compile(r"(SDF|DFF|ASYNC_DFF)")

PORT_EDGES = [
    (r"luma_.*", "west"),
    (r"guide_.*", "west"),
    (r"label_.*", "north"),
    (r"mask_.*", "east"),
    (r"apb_.*|pclk|presetn|rst_n|test_mode|scan_.*", "south"),
]

DEFAULT_DB = "build/omr/results/asap7/omr/base/3_place.odb"
DEFAULT_CONFIG = "flow/config.mk"


# ----------------------------------------------------------------------------
# Database facts, read inside openroad -python
# ----------------------------------------------------------------------------

def gather(db_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    instances = []
    for inst in block.getInsts():
        master = inst.getMaster()
        halo = inst.getHalo()
        slot = odb.dbIntProperty.find(inst, "omr_slot_x")
        instances.append({
            "name": inst.getName(),
            "master": master.getName(),
            "type": master.getType(),
            "block": bool(master.isBlock()),
            "placed": inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"),
            "orient": inst.getOrient(),
            "box": box(inst.getBBox()),
            "area": master.getWidth() * master.getHeight() / scale / scale,
            "halo": box(halo) if halo else None,
            "slot_x": slot.getValue() / scale if slot else None,
            "dont_touch": bool(inst.isDoNotTouch()),
        })

    # Spare pins: the net of each, its driver and its other loads
    spare_pins = []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            drivers = [other.getInst().getName() for other in net.getITerms() if other.isOutputSignal()] if net else []
            loads = [f"{other.getInst().getName()}/{other.getMTerm().getName()}" for other in net.getITerms()
                     if not other.isOutputSignal()] if net else []
            spare_pins.append({
                "inst": inst.getName(), "pin": iterm.getMTerm().getName(), "output": bool(iterm.isOutputSignal()),
                "net": net.getName() if net else None, "net_dont_touch": bool(net.isDoNotTouch()) if net else None,
                "drivers": drivers, "loads": loads + [bterm.getName() for bterm in net.getBTerms()] if net else [],
            })

    ports = []
    for bterm in block.getBTerms():
        shapes = [[*box(shape), shape.getTechLayer().getName(), shape.getTechLayer().getRoutingLevel()]
                  for pin in bterm.getBPins() for shape in pin.getBoxes()]
        ports.append({"name": bterm.getName(), "direction": bterm.getIoType(), "shapes": shapes,
                      "supply": bterm.getSigType() in ("POWER", "GROUND")})

    supply, signal = {}, {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            levels = {shape.getTechLayer().getRoutingLevel() for swire in net.getSWires() for shape in swire.getWires()
                      if not shape.isVia() and shape.getTechLayer()}
            supply[net.getName()] = sorted(levels)
        elif net.getWire():
            # The Python binding has no wire shape iterator: the decoder
            # gives the layer of each path, junction and segment.
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            op = decoder.next()
            while op != odb.dbWireDecoder.END_DECODE:
                if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT):
                    level = decoder.getLayer().getRoutingLevel()
                    signal[level] = signal.get(level, 0) + 1
                op = decoder.next()

    # Scan chains: from each scan input, through buffers, inverters and
    # lockup latches, from one scan cell's SI to the next.
    def onward(net):
        found, waiting, seen = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            found += [("port", bterm.getName()) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in current.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if pin == "SI":
                    found.append(("cell", inst.getName()))
                elif re.match(r"(BUF|INV|HB|DLL|DHL)", master) and pin in ("A", "D"):
                    waiting += [out.getNet() for out in inst.getITerms() if out.getIoType() == "OUTPUT"]
        return found

    scan_cells = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    chains = []
    for bterm in block.getBTerms():
        if not re.fullmatch(r"scan_in(\[\d+\])?", bterm.getName()):
            continue
        chain, ends, step, seen = [], [], onward(bterm.getNet()), set()
        while step:
            cells = [name for kind, name in step if kind == "cell"]
            ends = [name for kind, name in step if kind == "port" and name.startswith("scan_out")]
            if len(cells) != 1 or cells[0] in seen:
                break
            seen.add(cells[0])
            chain.append(cells[0])
            inst = block.findInst(cells[0])
            step = [item for out in inst.getITerms() if out.getIoType() == "OUTPUT" for item in onward(out.getNet())]
        chains.append({"input": bterm.getName(), "cells": chain, "outputs": ends, "next": [name for _, name in step]})

    facts = {
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "rows": [box(row.getBBox()) for row in block.getRows()],
        "instances": instances,
        "ports": ports,
        "supply_levels": supply,
        "signal_levels": signal,
        "scan_cells": len(scan_cells),
        "chains": chains,
        "spare_pins": spare_pins,
    }
    Path(out_path).write_text(json.dumps(facts))


def read_database(db_path):
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "facts.json"
        env = dict(os.environ, CHECK_TARGETS_DB=str(db_path), CHECK_TARGETS_OUT=str(out))
        run = subprocess.run(["openroad", "-python", "-no_splash", __file__], env=env,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
        if run.returncode != 0 or not out.exists():
            sys.exit(f"check_targets: FAIL, openroad could not read {db_path}:\n{run.stdout[-3000:]}")
        return json.loads(out.read_text())


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

SETTINGS = ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")


def read_settings(config_path):
    # make itself expands the configuration, so included files and references count.
    with tempfile.TemporaryDirectory() as folder:
        probe = Path(folder) / "settings.mk"
        lines = [f"include {Path(config_path).resolve()}"]
        lines += [f"$(info {name}=$({name}))" for name in SETTINGS]
        probe.write_text("\n".join(lines + ["all: ;", ""]))
        run = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(probe)], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=60)
    if run.returncode != 0:
        sys.exit(f"check_targets: FAIL, make could not read {config_path}:\n{run.stdout[-2000:]}")
    return dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line and line.split("=", 1)[0] in SETTINGS)


# ----------------------------------------------------------------------------
# Checks, each yielding (passed, item, detail)
# ----------------------------------------------------------------------------

def standard_cells(facts):
    # Fill and decap cells are left out, so that placed and routed databases count alike
    return [inst for inst in facts["instances"] if not inst["block"] and not inst["type"].startswith("CORE_SPACER")]


def check_utilization(facts, settings):
    cells = standard_cells(facts)
    spares = [inst for inst in cells if inst["name"].startswith("spare_")]
    yield "note", "cells", f"{len(cells)} standard cells without fill and decap, {len(cells) - len(spares)} without the {len(spares)} spares"
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(inst["area"] for inst in facts["instances"] if not inst["type"].startswith("CORE_SPACER"))
    unplaced = [inst["name"] for inst in facts["instances"] if not inst["placed"]]
    if unplaced:
        yield False, "placed", f"{len(unplaced)} instances are not placed, such as {unplaced[0]}"
    if core_area <= 0:
        yield False, "utilization", "the database has no core area"
        return
    percent = 100 * used / core_area
    low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    yield low <= percent <= high, "utilization", f"{percent:.2f}% of {core_area:.0f} um2 (target {low:g} to {high:g}%)"


def grown(box, x, y):
    return [box[0] - x, box[1] - y, box[2] + x, box[3] + y]


def overlaps(one, other):
    return min(one[2], other[2]) - max(one[0], other[0]) > 1e-6 and min(one[3], other[3]) - max(one[1], other[1]) > 1e-6


def check_keepouts(facts, settings):
    try:
        x = float(settings["MACRO_ROWS_HALO_X"])
        y = float(settings["MACRO_ROWS_HALO_Y"])
    except (KeyError, ValueError):
        yield False, "keepout/settings", "flow/config.mk gives no numeric MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y"
        return
    if x <= 0 or y <= 0:
        yield False, "keepout/settings", f"MACRO_ROWS_HALO_X {x:g} and MACRO_ROWS_HALO_Y {y:g} must both be above 0"
        return
    macros = [inst for inst in facts["instances"] if inst["block"]]
    if not macros:
        yield False, "keepout", "the database holds no macro"
    cells = [inst for inst in facts["instances"] if not inst["block"]]
    for macro in macros:
        halo = macro["halo"]
        if halo and min(halo) > 0:
            ring, how = grown(macro["box"], min(halo[0], halo[2]), min(halo[1], halo[3])), "halo"
        else:
            ring, how = grown(macro["box"], x, y), "row cut"
            rows = [row for row in facts["rows"] if overlaps(row, ring)]
            if rows:
                yield False, f"keepout/{macro['name']}", f"no halo, and {len(rows)} rows reach within {x:g} x {y:g} um"
                continue
        inside = [cell["name"] for cell in cells if cell["placed"] and overlaps(cell["box"], ring)]
        yield not inside, f"keepout/{macro['name']}", f"{how}, " + (f"{len(inside)} cells inside, such as {inside[0]}" if inside else "clear")


def edge_of(shape, die):
    edges = []
    for name, inner, outer in (("west", shape[0], die[0]), ("south", shape[1], die[1]),
                               ("east", die[2], shape[2]), ("north", die[3], shape[3])):
        if inner - outer <= EDGE_TOLERANCE_UM:
            edges.append(name)
    return edges


def check_ports(facts, settings):
    die, misplaced = facts["die"], 0
    for port in facts["ports"]:
        if port["supply"]:
            levels = sorted({shape[5] for shape in port["shapes"]})
            yield levels == [TOP_SUPPLY_LEVEL], f"port/{port['name']}", \
                f"supply pins on {', '.join(f'M{level}' for level in levels) or 'no layer'} (planned M{TOP_SUPPLY_LEVEL} straps)"
            continue
        if port["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            continue
        name = port["name"]
        if not port["shapes"]:
            misplaced += 1
            yield False, f"port/{name}", "has no pin shape"
            continue
        edges = sorted({edge for shape in port["shapes"] for edge in edge_of(shape, die)})
        if name == "clk":
            # The southwest corner is taken as the first fifth of the south or west edge.
            reach = [CLOCK_CORNER_SHARE * (die[2] - die[0]), CLOCK_CORNER_SHARE * (die[3] - die[1])]
            near = all((shape[2] - die[0] <= reach[0] and "south" in edge_of(shape, die)) or
                       (shape[3] - die[1] <= reach[1] and "west" in edge_of(shape, die)) for shape in port["shapes"])
            corner = f"{min(shape[0] - die[0] for shape in port['shapes']):.1f}, {min(shape[1] - die[1] for shape in port['shapes']):.1f} um"
            yield near, "port/clk", f"{'/'.join(edges) or 'no edge'} at {corner}, planned within the first fifth of the south or west edge"
            continue
        planned = next((edge for pattern, edge in PORT_EDGES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if planned is None or edges != [planned]:
            misplaced += 1
            yield False, f"port/{name}", f"on {'/'.join(edges) or 'no edge'}, planned {planned or 'none'}"
    yield not misplaced, "port", f"{misplaced} ports off their planned edge"


def check_flavours(facts, settings):
    # Physical-only cells (taps, fill, decap) carry no flavour of their own
    logic = [inst["master"] for inst in facts["instances"]
             if inst["type"] == "CORE" and re.search(r"_ASAP7_75t_(L|R|SL)$", inst["master"])]
    if not logic:
        yield False, "slvt", "no kit logic cell found"
        return
    slvt = sum(master.endswith("_SL") for master in logic)
    share = 100 * slvt / len(logic)
    yield share <= SLVT_SHARE_PCT, "slvt", f"{slvt} of {len(logic)} cells SLVT, {share:.1f}% (at most {SLVT_SHARE_PCT:g}%)"


def check_srams(facts, settings):
    srams = [inst for inst in facts["instances"] if inst["master"] in SRAM_MASTERS]
    if len(srams) != 7:
        yield False, "sram/count", f"{len(srams)} SRAM instances, planned 7"
    for sram in srams:
        yield sram["orient"] in SRAM_ORIENTS, f"sram/{sram['name']}", f"{sram['orient']} (upright is {' or '.join(SRAM_ORIENTS)})"


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else None


def check_layers(facts, settings):
    lowest, highest = layer_level(settings.get("MIN_ROUTING_LAYER")), layer_level(settings.get("MAX_ROUTING_LAYER"))
    if lowest is None or highest is None:
        yield False, "layers/settings", "flow/config.mk gives no MIN_ROUTING_LAYER and MAX_ROUTING_LAYER of the form M<n>"
    else:
        yield 1 <= lowest <= highest <= TOP_SIGNAL_LEVEL, "layers/settings", f"signal routing M{lowest} to M{highest} (M1 to M{TOP_SIGNAL_LEVEL})"
    pin_layers = [layer_level(name) for key in ("IO_PLACER_H", "IO_PLACER_V") for name in settings.get(key, "").split()]
    if pin_layers and all(pin_layers):
        yield max(pin_layers) <= TOP_SIGNAL_LEVEL, "layers/pin_settings", f"pin layers up to M{max(pin_layers)}"
    high_pins = sorted({port["name"] for port in facts["ports"] if not port["supply"]
                        for shape in port["shapes"] if shape[5] > TOP_SIGNAL_LEVEL})
    yield not high_pins, "layers/pins", f"{len(high_pins)} ports with shapes above M{TOP_SIGNAL_LEVEL}" + (f", such as {high_pins[0]}" if high_pins else "")
    high_wires = sorted(int(level) for level in facts["signal_levels"] if int(level) > TOP_SIGNAL_LEVEL)
    routed = "no signal wires yet" if not facts["signal_levels"] else f"signal wires on levels {sorted(map(int, facts['signal_levels']))}"
    yield not high_wires, "layers/signal", routed
    if not facts["supply_levels"]:
        yield False, "layers/supply", "no supply net in the database"
    for net, levels in sorted(facts["supply_levels"].items()):
        yield bool(levels) and max(levels) == TOP_SUPPLY_LEVEL, f"layers/{net}", \
            f"straps on M{min(levels)} to M{max(levels)} (top M{TOP_SUPPLY_LEVEL})" if levels else "no straps"


def check_scan(facts, settings):
    if not any(chain["cells"] or chain["next"] for chain in facts["chains"]):
        yield None, "scan", f"not checked: no scan input is stitched yet ({facts['scan_cells']} scan cells)"
        return
    whole = [chain for chain in facts["chains"] if chain["cells"] and chain["outputs"]]
    for chain in facts["chains"]:
        if chain not in whole:
            yield False, f"scan/{chain['input']}", f"breaks after {len(chain['cells'])} cells at {', '.join(chain['next'][:3]) or 'nothing'}"
    yield len(whole) == SCAN_CHAINS, "scan/chains", f"{len(whole)} complete chains, planned {SCAN_CHAINS}"
    lengths = [len(chain["cells"]) for chain in whole]
    if lengths:
        yield max(lengths) - min(lengths) <= CHAIN_SPREAD, "scan/balance", f"lengths {min(lengths)} to {max(lengths)} (spread at most {CHAIN_SPREAD})"
    stitched = sum(lengths)
    yield stitched == facts["scan_cells"], "scan/cells", f"{stitched} of {facts['scan_cells']} scan cells on the chains"


def spare_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def check_spares(facts, settings, used=frozenset()):
    spares = [inst for inst in facts["instances"] if inst["name"].startswith("spare_")]
    if not spares:
        yield False, "spares", "no spare cell in the database"
        return
    clusters = {}
    for inst in spares:
        match = re.match(r"(spare_x\d+y\d+)_", inst["name"])
        if not match:
            yield False, f"spares/{inst['name']}", "name does not give its cluster"
            continue
        clusters.setdefault(match[1], []).append(inst)

    # Mix, count by type and share of the placed cells
    wrong = []
    for name, members in sorted(clusters.items()):
        counts = {}
        for inst in members:
            counts[spare_type(inst["master"])] = counts.get(spare_type(inst["master"]), 0) + 1
        if counts != SPARE_MIX:
            wrong.append(name)
    total = {kind: sum(spare_type(inst["master"]) == kind for inst in spares) for kind in SPARE_MIX}
    others = len(spares) - sum(total.values())
    yield not wrong and not others, "spares/mix", (f"{len(clusters)} clusters of {sum(SPARE_MIX.values())} cells"
        if not wrong and not others else f"{len(wrong)} clusters off the mix, such as {wrong[0] if wrong else '-'}; {others} cells of other types")
    yield "note", "spares/types", ", ".join(f"{kind} {count}" for kind, count in total.items())
    cells = len(standard_cells(facts))
    share = 100 * len(spares) / cells
    low, high = SPARE_SHARE_PCT
    yield low <= share <= high, "spares/share", f"{len(spares)} of {cells} standard cells, {share:.2f}% (target {low:g} to {high:g}%)"

    # Compact clusters, and every register within reach of one
    centres = {}
    for name, members in clusters.items():
        x = sum((inst["box"][0] + inst["box"][2]) / 2 for inst in members) / len(members)
        y = sum((inst["box"][1] + inst["box"][3]) / 2 for inst in members) / len(members)
        centres[name] = (x, y)
        spread = max(((inst["box"][0] + inst["box"][2]) / 2 - x) ** 2 + ((inst["box"][1] + inst["box"][3]) / 2 - y) ** 2
                     for inst in members) ** 0.5
        if spread > SPARE_CLUSTER_RADIUS_UM:
            yield False, f"spares/{name}", f"a cell lies {spread:.1f} um from the cluster's centre (at most {SPARE_CLUSTER_RADIUS_UM:g})"
    registers = [inst for inst in facts["instances"] if REGISTER_MASTER.match(inst["master"]) and not inst["name"].startswith("spare_")]
    if not registers:
        yield False, "spares/spread", "no register found"
    else:
        worst, farthest = -1.0, None
        for inst in registers:
            x, y = (inst["box"][0] + inst["box"][2]) / 2, (inst["box"][1] + inst["box"][3]) / 2
            nearest = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres.values())
            if nearest > worst:
                worst, farthest = nearest, inst["name"]
        yield worst <= SPARE_REACH_UM, "spares/spread", \
            f"{len(registers)} registers, farthest {worst:.1f} um from a cluster ({farthest}; at most {SPARE_REACH_UM:g})"

    # Keep-outs: slice columns and macro halos
    columns = {}
    for inst in facts["instances"]:
        if inst["slot_x"] is not None:
            box = columns.setdefault(inst["slot_x"], list(inst["box"]))
            columns[inst["slot_x"]] = [min(box[0], inst["box"][0]), min(box[1], inst["box"][1]),
                                       max(box[2], inst["box"][2]), max(box[3], inst["box"][3])]
    if not columns:
        yield False, "spares/slices", "no sliced register found"
    inside = [inst["name"] for inst in spares if any(overlaps(inst["box"], column) for column in columns.values())]
    yield not inside, "spares/slices", f"{len(inside)} spares inside the {len(columns)} slice columns" + (f", such as {inside[0]}" if inside else "")
    halos = [grown(macro["box"], min(macro["halo"][0], macro["halo"][2]), min(macro["halo"][1], macro["halo"][3]))
             if macro["halo"] and min(macro["halo"]) > 0 else macro["box"] for macro in facts["instances"] if macro["block"]]
    inside = [inst["name"] for inst in spares if any(overlaps(inst["box"], halo) for halo in halos)]
    yield not inside, "spares/halos", f"{len(inside)} spares inside the {len(halos)} macro halos" + (f", such as {inside[0]}" if inside else "")

    # Spares that a metal-only change took
    names = {inst["name"] for inst in spares}
    unknown = sorted(used - names)
    if used:
        yield not unknown, "spares/used", (f"{len(used)} used: " + ", ".join(sorted(used)) if not unknown
                                           else f"{len(unknown)} listed as used are no spares, such as {unknown[0]}")
    taken = []
    for pin in facts["spare_pins"]:
        if pin["inst"] in used:
            where = f"{pin['inst']}/{pin['pin']}"
            if pin["output"] and not pin["loads"]:
                taken.append(f"{where} drives nothing")
            elif not pin["output"] and len(pin["drivers"]) != 1:
                taken.append(f"{where} has {len(pin['drivers'])} drivers")
    if used:
        yield not taken, "spares/connected", f"{len(taken)} faults, such as {taken[0]}" if taken else \
            "every used spare drives a load and every input of it has one driver"

    # Tie-off, open outputs and dont_touch of the others
    kinds = {inst["name"]: spare_type(inst["master"]) for inst in spares}
    faults = []
    for pin in facts["spare_pins"]:
        if pin["inst"] in used:
            continue
        where = f"{pin['inst']}/{pin['pin']}"
        cluster = pin["inst"].rsplit("_", 2)[0]
        if kinds[pin["inst"]] in SPARE_TIES:
            if not pin["net"] or any(not load.startswith(cluster + "_") and load not in used for load in pin["loads"]):
                faults.append(f"{where} drives more than its own cluster")
        elif pin["output"]:
            if pin["loads"]:
                faults.append(f"{where} drives {pin['loads'][0]}")
        elif len(pin["drivers"]) != 1 or kinds.get(pin["drivers"][0]) not in SPARE_TIES or not pin["drivers"][0].startswith(cluster + "_"):
            faults.append(f"{where} is not tied by its cluster's tie cell")
        if pin["net"] and not pin["output"] and not pin["net_dont_touch"]:
            faults.append(f"net {pin['net']} is not dont_touch")
    yield not faults, "spares/ties", f"{len(faults)} faults, such as {faults[0]}" if faults else "inputs tied in their cluster, outputs open"
    loose = [inst["name"] for inst in spares if not inst["dont_touch"] and inst["name"] not in used]
    yield not loose, "spares/dont_touch", f"{len(loose)} spares not dont_touch" + (f", such as {loose[0]}" if loose else "")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

WORDS = {True: "pass", False: "FAIL", None: "skip", "note": "note"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=DEFAULT_DB)
    parser.add_argument("--config", default=DEFAULT_CONFIG)
    parser.add_argument("--placed", help="placed database of the same run: utilization is judged on it, as the "
                                         "floorplan target is set for the placed design, and the database in --db "
                                         "only reports its own")
    parser.add_argument("--used-spares", help="file that lists the spares a metal-only change connected, one a line: "
                                              "they are checked as connected, and the others as spares")
    arguments = parser.parse_args()

    for path in (arguments.db, arguments.config) + ((arguments.placed,) if arguments.placed else ()):
        if not Path(path).is_file():
            sys.exit(f"check_targets: FAIL, {path} does not exist")
    settings = read_settings(arguments.config)
    facts = read_database(arguments.db)
    used = frozenset()
    if arguments.used_spares:
        if not Path(arguments.used_spares).is_file():
            sys.exit(f"check_targets: FAIL, {arguments.used_spares} does not exist")
        used = frozenset(line.strip() for line in Path(arguments.used_spares).read_text().splitlines() if line.strip())
        if not used:
            sys.exit(f"check_targets: FAIL, {arguments.used_spares} lists no spare")

    failed = 0
    if arguments.placed:
        for passed, item, detail in check_utilization(read_database(arguments.placed), settings):
            failed += passed is False
            print(f"{WORDS[passed]:4}  {item + '/placed':28} {detail}")
        for passed, item, detail in check_utilization(facts, settings):
            if item == "utilization":
                print(f"note  {item:28} {detail.split(' (')[0]} in this database, after the tree and the repairs")
            else:
                failed += passed is False
                print(f"{WORDS[passed]:4}  {item:28} {detail}")
    checks = (check_keepouts, check_ports, check_srams, check_flavours, check_layers, check_scan, check_spares)
    for check in checks if arguments.placed else (check_utilization,) + checks:
        results = check(facts, settings, used) if check is check_spares else check(facts, settings)
        for passed, item, detail in results:
            word = WORDS[passed]
            failed += passed is False
            print(f"{word:4}  {item:28} {detail}")
    print(f"check_targets: {'FAIL' if failed else 'PASS'} ({arguments.db})")
    return 1 if failed else 0


if __name__ == "__main__":
    if os.environ.get("CHECK_TARGETS_OUT"):
        gather(os.environ["CHECK_TARGETS_DB"], os.environ["CHECK_TARGETS_OUT"])
    else:
        sys.exit(main())
