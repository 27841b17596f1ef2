"""Bus wires of the integration trial over the block: openroad -python -exit routes.py ..."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from rule_check import load_block, wire_shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reserved-first", type=float, required=True, help="first reserved track from the block's west edge, um")
    parser.add_argument("--reserved-pitch", type=float, required=True)
    args = parser.parse_args()

    db, block = load_block(args.lef, args.def_path)
    dbu = block.getDbUnitsPerMicron()
    engine = block.findInst("u_engine").getBBox()
    first = engine.xMin() + round(args.reserved_first * dbu)
    pitch = round(args.reserved_pitch * dbu)
    crossing = pieces = off_track = 0
    for net in block.getNets():
        if not net.getName().startswith("bus["):
            continue
        longest = 0
        for box, layer, is_via in wire_shapes(net):
            if layer.getName() != "M7" or is_via:
                continue
            centre = (box.xMin() + box.xMax()) // 2
            if not engine.xMin() <= centre <= engine.xMax():
                continue
            pieces += 1
            if (centre - first) % pitch:
                off_track += 1
                print(f"routes: {net.getName()} has an M7 piece at x {centre / dbu:.3f} um, off the reserved tracks")
            overlap = min(box.yMax(), engine.yMax()) - max(box.yMin(), engine.yMin())
            longest = max(longest, overlap)
        if longest >= engine.yMax() - engine.yMin():
            crossing += 1
            print(f"routes: {net.getName()} crosses the block on M7 at x {(centre - engine.xMin()) / dbu:.3f} um from its west edge")
    print(f"figure bus_nets_crossing_on_m7 {crossing}")
    print(f"figure bus_m7_pieces_over_block {pieces}")
    print(f"figure bus_m7_pieces_off_reserved {off_track}")


if __name__ == "__main__":
    main()
