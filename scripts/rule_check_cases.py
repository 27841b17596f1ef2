"""Bad inputs for the rule check, one per rule: openroad -python -exit rule_check_cases.py ..."""

import argparse
import json
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rule_check import clock_nets, load_block


def padded_abutting(block, rules):
    """Move a padded cell against its right-hand neighbour in the row."""
    padded = set(rules["padded_masters"])
    rows = {}
    for inst in block.getInsts():
        if inst.isPlaced() and inst.getMaster().isCore():
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    for cells in rows.values():
        cells.sort(key=lambda inst: inst.getBBox().xMin())
        for inst, neighbour in zip(cells, cells[1:]):
            if inst.getMaster().getName() in padded and inst.getPlacementStatus() == "PLACED":
                x, y = inst.getLocation()
                gap = neighbour.getBBox().xMin() - inst.getBBox().xMax()
                inst.setLocation(x + gap, y)
                return f"{inst.getName()} moved {gap} units against {neighbour.getName()}"
    raise SystemExit("rule_check_cases: no padded cell with a neighbour")


def reserved_track_wire(block, tech, rules):
    """Draw a supply wire along the first reserved track."""
    layer = tech.findLayer(rules["reserved_layer"])
    grid = block.findTrackGrid(layer)
    xs = sorted(grid.getGridX())
    x = xs[rules["reserved_index"]]
    half = round(rules["reserved_width_um"] * block.getDbUnitsPerMicron() / 2)
    die = block.getDieArea()
    net = block.findNet("VSS") or odb.dbNet_create(block, "VSS")
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(swire, layer, x - half, die.yMin(), x + half, die.yMin() + (die.yMax() - die.yMin()) // 4, "STRIPE")
    return f"{layer.getName()} wire on the track at x {x / block.getDbUnitsPerMicron():.3f}"


def trunk_on_low_layer(block, tech, ports, rules):
    """Put a buffer between the clock and one macro clock pin, which makes a
    trunk net, and route that net on M2."""
    nets = clock_nets(block, ports, rules)
    target = None
    for net, _ in nets.values():
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().isBlock():
                target = (net, iterm)
                break
        if target:
            break
    if target is None:
        raise SystemExit("rule_check_cases: no macro clock pin to hang a trunk net on")
    net, sink = target
    db = block.getDataBase()
    master = db.findMaster("BUFx4_ASAP7_75t_R")
    buffer = odb.dbInst_create(block, master, "rule_case_trunk_buffer")
    box = sink.getInst().getBBox()
    buffer.setLocation(box.xMin(), box.yMin())
    buffer.setPlacementStatus("PLACED")
    trunk = odb.dbNet_create(block, "rule_case_trunk")
    sink.disconnect()
    sink.connect(trunk)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(trunk)
    layer = tech.findLayer("M2")
    wire = odb.dbWire_create(trunk)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    die = block.getDieArea()
    y = die.yMin() + (die.yMax() - die.yMin()) // 2
    encoder.addPoint(die.xMin() + 1000, y)
    encoder.addPoint(die.xMin() + 9000, y)
    encoder.end()
    return f"trunk net {trunk.getName()} to {sink.getInst().getName()} routed on M2"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = json.load(handle)
    args.out.mkdir(parents=True, exist_ok=True)
    cases = {
        "padded": lambda block, tech: padded_abutting(block, rules),
        "reserved": lambda block, tech: reserved_track_wire(block, tech, rules),
        "trunk": lambda block, tech: trunk_on_low_layer(block, tech, args.clock, rules),
    }
    for name, make_case in cases.items():
        db, block = load_block(args.lef, args.def_path)
        what = make_case(block, db.getTech())
        odb.write_def(block, str(args.out / f"{name}.def"))
        print(f"case {name}: {what}")


if __name__ == "__main__":
    main()
