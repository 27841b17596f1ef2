"""SLVT share, partition utilization and channel widths of the placed or routed engine: openroad -python -exit layout_targets.py ..."""

import argparse
import sys
from pathlib import Path

import odb

from floorplan_check import halo_area

SLVT_SUFFIX = "_SL"
FLAVOR_SUFFIXES = ("_SL", "_L", "_R")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def load(lefs, def_file):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), str(def_file))
    return db, db.getChip().getBlock()


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        settings[key] = value.strip("{}")
    return settings


def is_logic(inst):
    """A standard cell with a signal pin; taps, fill and decaps have none and are left out."""
    master = inst.getMaster()
    return master.isCore() and any(term.getSigType() in ("SIGNAL", "CLOCK") for term in master.getMTerms())


def cell_counts(block):
    logic = [inst for inst in block.getInsts() if is_logic(inst)]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith(SLVT_SUFFIX))
    return len(logic), slvt


def utilization(block, halo_um):
    """Standard-cell area over the core less the macros and their halos, as the floorplan defines it"""
    core = block.getCoreArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    clipped = [odb.Rect(max(box.xMin(), core.xMin()), max(box.yMin(), core.yMin()),
                        min(box.xMax(), core.xMax()), min(box.yMax(), core.yMax())) for box in macros]
    macro_area = sum(box_area(block, box) for box in clipped if box.xMax() > box.xMin() and box.yMax() > box.yMin())
    halo = halo_area(block, macros, round(halo_um * block.getDbUnitsPerMicron()), core)
    core_area = box_area(block, core)
    logic_area = sum(box_area(block, inst.getBBox()) for inst in block.getInsts() if is_logic(inst))
    return 100.0 * logic_area / (core_area - macro_area - halo), logic_area


def obstacles(block, partitions):
    """Boxes of the top's own macros and fences, which make a gap between partitions a region of the top."""
    names = {inst.getName() for inst in partitions}
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in names]
    for region in block.getRegions():
        boxes.extend(region.getBoundaries())
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]


def channels(block, partitions):
    """Gaps between two partitions that face each other with nothing of the top between them.
    Each is (first, second, axis, width in dbu); the second lies north or east of the first."""
    blocked = obstacles(block, partitions)
    found = []
    for index, first in enumerate(partitions):
        for second in partitions[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            for axis in ("y", "x"):
                if axis == "y":
                    low, high = max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax())
                    south, north = (first, second) if a.yMin() <= b.yMin() else (second, first)
                    gap = (south.getBBox().yMax(), north.getBBox().yMin())
                    rect = (low, gap[0], high, gap[1])
                    pair = (south, north)
                else:
                    low, high = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
                    west, east = (first, second) if a.xMin() <= b.xMin() else (second, first)
                    gap = (west.getBBox().xMax(), east.getBBox().xMin())
                    rect = (gap[0], low, gap[1], high)
                    pair = (west, east)
                if high <= low or gap[1] < gap[0]:
                    continue
                if any(x0 < rect[2] and rect[0] < x1 and y0 < rect[3] and rect[1] < y1 for x0, y0, x1, y1 in blocked):
                    continue
                found.append((pair[0], pair[1], axis, gap[1] - gap[0]))
    return sorted(found, key=lambda entry: (entry[0].getName(), entry[1].getName()))


class Report:
    def __init__(self):
        self.rows = []

    def check(self, name, value, target, passed):
        self.rows.append((name, value, target, "pass" if passed else "FAIL"))

    def figure(self, name, value):
        self.rows.append((name, value, "", "figure"))

    def text(self):
        width = max(len(row[0]) for row in self.rows)
        value_width = max(len(row[1]) for row in self.rows)
        return "".join(f"{name:<{width}}  {value:>{value_width}}  {state:<6}  {target}\n"
                       for name, value, target, state in self.rows)

    def failed(self):
        return any(row[3] == "FAIL" for row in self.rows)


def measure(args):
    lane_db, lane = load(args.lef, args.lane_def)
    top_db, top = load(args.lef, args.top_def)
    report = Report()

    # Threshold flavors
    lane_cells, lane_slvt = cell_counts(lane)
    top_cells, top_slvt = cell_counts(top)
    partitions = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == args.partition),
                        key=lambda inst: inst.getName())
    copies = len(partitions)
    engine_cells = top_cells + copies * lane_cells
    engine_slvt = top_slvt + copies * lane_slvt
    limit = args.slvt_limit_pct
    for name, cells, slvt in ((args.partition, lane_cells, lane_slvt), (top.getName(), top_cells, top_slvt),
                              (f"engine ({copies} x {args.partition} and the top)", engine_cells, engine_slvt)):
        share = 100.0 * slvt / max(cells, 1)
        report.check(f"slvt share {name}", f"{share:.2f}% of {cells}", f"at most {limit:g}%",
                     cells > 0 and share <= limit)

    # Partition utilization
    settings = read_settings(args.lane_settings)
    partition, logic_area = utilization(lane, float(settings["halo"]))
    low, high = args.utilization_pct - args.utilization_tolerance, args.utilization_pct + args.utilization_tolerance
    report.figure(f"cell area {args.partition} (um2)", f"{logic_area:.0f}")
    report.check(f"partition utilization {args.partition}", f"{partition:.1f}%", f"{low:g} to {high:g}%",
                 low <= partition <= high)

    # Channels
    if copies < 2:
        report.check("partitions at the top", str(copies), "at least 2", False)
    found = channels(top, partitions)
    if copies >= 2 and not found:
        report.check("channels between partitions", "none found", "at least 1", False)
    for south_or_west, north_or_east, axis, width in found:
        width_um = microns(top, width)
        report.check(f"channel {south_or_west.getName()} to {north_or_east.getName()}", f"{width_um:.3f} um",
                     f"at most {args.channel_limit_um:g} um", width_um <= args.channel_limit_um)
    return report


def write_cases(args):
    """Bad inputs, one for each target: every lane cell swapped to SLVT, half the lane's cells removed, and one
    partition moved 3 um away from its channel neighbour."""
    args.out.mkdir(parents=True, exist_ok=True)

    db, lane = load(args.lef, args.lane_def)
    masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
    swapped = 0
    for inst in lane.getInsts():
        name = inst.getMaster().getName()
        if not is_logic(inst) or name.endswith(SLVT_SUFFIX):
            continue
        for suffix in FLAVOR_SUFFIXES:
            if name.endswith(suffix) and name[:-len(suffix)] + SLVT_SUFFIX in masters:
                inst.swapMaster(masters[name[:-len(suffix)] + SLVT_SUFFIX])
                swapped += 1
                break
    odb.write_def(lane, str(args.out / "slvt.def"))
    print(f"case slvt: {swapped} lane cells swapped to SLVT")

    db, lane = load(args.lef, args.lane_def)
    removed = [inst for inst in lane.getInsts() if is_logic(inst)][::2]
    for inst in removed:
        odb.dbInst.destroy(inst)
    odb.write_def(lane, str(args.out / "utilization.def"))
    print(f"case utilization: {len(removed)} lane cells removed")

    db, top = load(args.lef, args.top_def)
    partitions = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == args.partition),
                        key=lambda inst: inst.getName())
    found = channels(top, partitions)
    if not found:
        sys.exit("case channel: no channel between partitions to widen")
    first, second, axis, width = found[0]
    step = round(3.0 * top.getDbUnitsPerMicron())
    x, y = second.getLocation()
    status = second.getPlacementStatus()
    second.setPlacementStatus("PLACED")
    second.setLocation(x + (step if axis == "x" else 0), y + (step if axis == "y" else 0))
    second.setPlacementStatus(status)
    odb.write_def(top, str(args.out / "channel.def"))
    print(f"case channel: {second.getName()} moved 3 um away from {first.getName()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True, type=Path)
    parser.add_argument("--top-def", required=True, type=Path)
    parser.add_argument("--lane-settings", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEF")
    parser.add_argument("--partition", default="match_lane")
    parser.add_argument("--slvt-limit-pct", required=True, type=float)
    parser.add_argument("--utilization-pct", required=True, type=float)
    parser.add_argument("--utilization-tolerance", required=True, type=float)
    parser.add_argument("--channel-limit-um", required=True, type=float)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--write-cases", dest="out", type=Path, help="write bad inputs to this folder and stop")
    args = parser.parse_args()

    if args.out:
        write_cases(args)
        return

    report = measure(args)
    text = report.text()
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    if report.failed():
        print("layout targets: missed")
        sys.exit(1)
    print("layout targets: met")


if __name__ == "__main__":
    main()
