"""Whether a chip wire fits on every reserved track of a routed level: openroad -python -exit reserved_open.py ..."""

import argparse
import bisect
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rule_check import load_block, rect, via_boxes, wire_shapes


def layer_shapes(block, layer):
    """Every shape of a net or pin on one layer, with its owner."""
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box, box_layer in via_boxes(via, x, y):
                        if box_layer == layer:
                            yield box, net.getName()
                elif sbox.getTechLayer() == layer:
                    yield rect(sbox), net.getName()
        for box, box_layer, _ in wire_shapes(net):
            if box_layer == layer:
                yield box, net.getName()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    yield rect(box), f"pin {bterm.getName()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = json.load(handle)
    db, block = load_block(args.lef, args.def_path)
    layer = db.getTech().findLayer(rules["reserved_layer"])
    die = block.getDieArea()
    xs = sorted(x for x in block.findTrackGrid(layer).getGridX() if die.xMin() <= x <= die.xMax())
    reserved = [x for index, x in enumerate(xs) if index % rules["reserved_modulus"] == rules["reserved_index"]]
    half = layer.getWidth() // 2

    # A chip wire of the layer's width on a reserved track needs the spacing
    # that the wider of it and its neighbour asks for.
    blocked = {}
    looked_at = 0
    for box, owner in layer_shapes(block, layer):
        looked_at += 1
        spacing = layer.getSpacing(max(box.xMax() - box.xMin(), layer.getWidth()))
        start = bisect.bisect_right(reserved, box.xMin() - half - spacing)
        for x in reserved[start:]:
            if x - half - spacing >= box.xMax():
                break
            blocked.setdefault(x, owner)

    lines = [
        f"reserved_tracks {len(reserved)}",
        f"reserved_tracks_blocked {len(blocked)}",
        f"# {rules['reserved_layer']} shapes looked at {looked_at}, chip wire {2 * half / 1000:.3f} um",
    ]
    for x, owner in sorted(blocked.items())[:10]:
        lines.append(f"# blocked at x {x / 1000:.3f} um by {owner}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.report, "w") as handle:
        handle.write(text)
    if not reserved or blocked:
        print(f"reserved tracks: {args.def_path} leaves no room for a chip wire on every reserved track")
        sys.exit(1)


if __name__ == "__main__":
    main()
