"""Manufacturability rule check of one level: openroad -python -exit rule_check.py ..."""

import argparse
import bisect
import json
import sys

import odb


PIN_ACCESS_REACH_UM = 0.072


def load_block(lefs, def_path):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_path)
    return db, db.getChip().getBlock()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def is_repeater(inst):
    """Buffer or inverter: one signal input, one signal output."""
    if not inst.getMaster().isCore():
        return False
    inputs = [i for i in inst.getITerms() if i.isInputSignal()]
    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def clock_nets(block, ports, rules):
    """Every net of the clock trees from the given ports, each with whether it
    drives the clock pin of a register or a clock gate."""
    registers = set(rules["registers"])
    gates = set(rules["clock_gates"])
    clock_pins = rules["clock_pins"]
    found = {}
    queue = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is not None and bterm.getNet() is not None:
            queue.append(bterm.getNet())
    while queue:
        net = queue.pop()
        if net.getName() in found:
            continue
        drives_register = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master in registers or master in gates:
                if pin in clock_pins.get(master, []):
                    drives_register = True
                    if master in gates:
                        for output in inst.getITerms():
                            if output.isOutputSignal() and output.getNet() is not None:
                                queue.append(output.getNet())
            elif is_repeater(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
        found[net.getName()] = (net, drives_register)
    return found


def via_boxes(via, x, y):
    """Layer boxes of a via placed at x, y, as (box, layer) pairs."""
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        yield odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), layer


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box, layer in via_boxes(via, x, y):
                    yield box, layer, True
            else:
                yield shape.getBox(), shape.getTechLayer(), False


def box_inside(box, other):
    return (box.xMin() >= other.xMin() and box.xMax() <= other.xMax()
            and box.yMin() >= other.yMin() and box.yMax() <= other.yMax())


def trunk_wire_off_layers(block, tech, ports, rules):
    low = tech.findLayer(rules["trunk_layers"][0]).getRoutingLevel()
    high = tech.findLayer(rules["trunk_layers"][1]).getRoutingLevel()
    nets = clock_nets(block, ports, rules)
    trunks = [net for net, drives_register in nets.values() if not drives_register]
    count = 0
    examples = []
    offending = []
    pieces = []
    # Pin access may reach this far past the outline of a cell that the net
    # connects: two M2 pitches, enough for the landing of a via stack.
    reach = round(PIN_ACCESS_REACH_UM * block.getDbUnitsPerMicron())
    for net in trunks:
        cells = []
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            cells.append(odb.Rect(box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
        for box, layer, is_via in wire_shapes(net):
            if is_via:
                continue
            level = layer.getRoutingLevel()
            if low <= level <= high:
                continue
            # The stub that reaches a pin of a cell that the net connects is not trunk wire
            if any(box_inside(box, cell) for cell in cells):
                continue
            count += 1
            if len(examples) < 5:
                examples.append(f"{net.getName()} on {layer.getName()}")
            if net.getName() not in offending:
                offending.append(net.getName())
                # Centre of the net's first piece, in database units
                pieces.append((net.getName(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    return count, len(nets), len(trunks), examples, pieces


def padded_neighbours(block, rules):
    padded = set(rules["padded_masters"])
    site_width = None
    for row in block.getRows():
        site_width = row.getSite().getWidth()
        break
    if site_width is None:
        return 0, 0, []
    rows = {}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        # Fill, tap and decap cells carry no signal, and the kit needs them in
        # the padding sites to keep the wells whole, so they are no neighbours.
        master = inst.getMaster()
        if not master.isBlock() and not any(term.getSigType() in ("SIGNAL", "CLOCK") for term in master.getMTerms()):
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), box.yMax(), inst))
    # Cells of one row share their bottom edge; a taller neighbour, such as a
    # macro, is caught by the overlap test against every row it spans.
    tall = [entry for cells in rows.values() for entry in cells
            if entry[3].getMaster().isBlock()]
    count = 0
    total = 0
    examples = []
    for bottom, cells in rows.items():
        cells.sort(key=lambda entry: entry[0])
        for index, (x_min, x_max, y_max, inst) in enumerate(cells):
            if inst.getMaster().getName() not in padded:
                continue
            total += 1
            near = False
            for other in (index - 1, index + 1):
                if 0 <= other < len(cells):
                    o_min, o_max = cells[other][0], cells[other][1]
                    gap = o_min - x_max if other > index else x_min - o_max
                    if gap < site_width:
                        near = True
            for o_min, o_max, o_top, other_inst in tall:
                if o_top > bottom and other_inst.getBBox().yMin() < y_max:
                    gap = max(o_min - x_max, x_min - o_max)
                    if gap < site_width:
                        near = True
            if near:
                count += 1
                if len(examples) < 5:
                    examples.append(inst.getName())
    return count, total, examples


def reserved_track_shapes(block, tech, rules):
    layer = tech.findLayer(rules["reserved_layer"])
    grid = block.findTrackGrid(layer)
    if grid is None:
        return 0, 0, []
    die = block.getDieArea()
    xs = sorted(x for x in grid.getGridX() if die.xMin() <= x <= die.xMax())
    half = round(rules["reserved_width_um"] * block.getDbUnitsPerMicron() / 2)
    reserved = [x for index, x in enumerate(xs) if index % rules["reserved_modulus"] == rules["reserved_index"]]

    def on_reserved(box):
        start = bisect.bisect_left(reserved, box.xMin() - half)
        return start < len(reserved) and reserved[start] - half < box.xMax()

    count = 0
    looked_at = 0
    examples = []

    def judge(box, owner):
        nonlocal count, looked_at
        looked_at += 1
        if on_reserved(box):
            count += 1
            if len(examples) < 5:
                examples.append(f"{owner} at x {box.xMin() / block.getDbUnitsPerMicron():.3f}")

    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box, box_layer in via_boxes(via, x, y):
                        if box_layer == layer:
                            judge(box, net.getName())
                elif sbox.getTechLayer() == layer:
                    judge(rect(sbox), net.getName())
        for box, box_layer, _ in wire_shapes(net):
            if box_layer == layer:
                judge(box, net.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    judge(rect(box), f"pin {bterm.getName()}")
    return count, len(reserved), looked_at, examples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--report")
    parser.add_argument("--trunk-nets", help="file that gets the trunk nets with wire off their layers, "
                        "one a line, with the centre of the first such piece in database units")
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = json.load(handle)
    db, block = load_block(args.lef, args.def_path)
    tech = db.getTech()

    trunk, clock_net_count, trunk_count, trunk_examples, trunk_offending = trunk_wire_off_layers(
        block, tech, args.clock, rules)
    if args.trunk_nets:
        with open(args.trunk_nets, "w") as handle:
            handle.write("".join(f"{name} {x} {y}\n" for name, x, y in trunk_offending))
    padded, padded_total, padded_examples = padded_neighbours(block, rules)
    reserved, reserved_tracks, reserved_shapes, reserved_examples = reserved_track_shapes(block, tech, rules)

    lines = [
        f"trunk_wire_off_layers {trunk}",
        f"padded_cells_with_neighbour {padded}",
        f"shapes_on_reserved_tracks {reserved}",
        f"# {clock_net_count} clock nets, {trunk_count} of them trunk nets, held to "
        f"{'-'.join(rules['trunk_layers'])}",
        f"# {padded_total} padded cells placed",
        f"# {reserved_tracks} reserved {rules['reserved_layer']} tracks, {reserved_shapes} shapes on {rules['reserved_layer']}",
    ]
    for name, examples in (("trunk", trunk_examples), ("padded", padded_examples), ("reserved", reserved_examples)):
        for example in examples:
            lines.append(f"# {name}: {example}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if trunk or padded or reserved:
        print(f"rule check: {args.def_path} breaks the manufacturability rules")
        sys.exit(1)


if __name__ == "__main__":
    main()
