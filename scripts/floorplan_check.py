"""Placed level against the floorplan and scan targets: openroad -python -exit floorplan_check.py ..."""

import argparse
import json
import sys
from pathlib import Path

import odb

PARTITION_UTILIZATION_PCT = (50.0, 54.0)
SCAN_CHAIN_LIMIT = 400
LANE_MACROS = {"fakeregfile_128x64": 4, "fakeram_256x64": 8}
TOP_MACROS = {"fakeram7_256x256": 4, "match_lane": 4}
LANE_ORIENTATIONS = ["R0", "MX", "MY", "R180"]
LANE_GAP_UM = (11.5, 12.0)
COLUMN_GAP_UM = (6.0, 12.0)
CHAINS = {"match_lane": {"core_clk": range(0, 20)},
          "match_engine": {"core_clk": range(80, 100), "fabric_clk": range(100, 104)}}
SCAN_PORT_WIDTH = {"match_lane": 20, "match_engine": 104}
TOP_LAYER = {"match_lane": "M5", "match_engine": "M7"}
SUPPLY_PIN_LAYER = {"match_lane": "M5", "match_engine": "M9"}
TRUNK_LAYERS = {"match_lane": ["M4", "M5"], "match_engine": ["M6", "M7"]}
PIN_EDGES = {
    "match_lane": [("*", "east")],
    "match_engine": [("in_", "west"), ("out_", "east"), ("spill_", "north"), ("fill_", "north"),
                     ("fabric_clk", "north"), ("core_clk", "south"), ("core_rst_n", "south"),
                     ("fabric_rst_n", "south"), ("scan_", "south")],
}
CLOCK_PIN = {"match_lane": ("core_clk", "east"), "match_engine": ("core_clk", "south")}


class Report:
    def __init__(self):
        self.rows = []

    def check(self, name, value, target, passed):
        self.rows.append((name, str(value), target, "pass" if passed else "FAIL"))

    def figure(self, name, value):
        self.rows.append((name, str(value), "", "figure"))

    def text(self):
        width = max(len(row[0]) for row in self.rows)
        value_width = max(len(row[1]) for row in self.rows)
        return "\n".join(f"{name:<{width}}  {value:>{value_width}}  {state:<6}  {target}"
                         for name, value, target, state in self.rows) + "\n"

    def failed(self):
        return any(row[3] == "FAIL" for row in self.rows)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def clipped_area(block, box, clip):
    x0, y0 = max(box.xMin(), clip.xMin()), max(box.yMin(), clip.yMin())
    x1, y1 = min(box.xMax(), clip.xMax()), min(box.yMax(), clip.yMax())
    return microns(block, max(0, x1 - x0)) * microns(block, max(0, y1 - y0))


def halo_area(block, macros, halo, core):
    """Area of the union of halo rings within the core, on the grid of sites
    and rows."""
    step_x = round(0.054 * block.getDbUnitsPerMicron())
    step_y = round(0.27 * block.getDbUnitsPerMicron())
    boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in macros]
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    points = set()
    for x0, y0, x1, y1 in boxes:
        for x in range(x0 - halo, x1 + halo, step_x):
            if not core_box[0] <= x < core_box[2]:
                continue
            for y in range(y0 - halo, y1 + halo, step_y):
                if core_box[1] <= y < core_box[3]:
                    points.add((x, y))
    inside = sum(1 for x, y in points if any(a <= x < c and b <= y < d for a, b, c, d in boxes))
    return (len(points) - inside) * microns(block, step_x) * microns(block, step_y)


def pin_edge(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                         "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
            edge = min(distances, key=distances.get)
            return edge, box
    return None, None


# Edge that carries a macro's pins, for macros with their pins on the west
# edge in R0
PIN_SIDE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--flow", required=True, type=Path)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = {}
    for line in (args.flow / "settings.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        settings[key] = value.strip("{}")
    rules = json.loads((args.flow / "dfm" / "rules.json").read_text())

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), str(args.flow / f"{args.stage}.def"))
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    halo = round(float(settings["halo"]) * dbu)
    report = Report()

    # Outline and utilization
    report.figure("die_um", f"{microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f}")
    report.figure("core_um", f"{microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f}")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_boxes = [odb.Rect(*[getattr(inst.getBBox(), edge)() for edge in ("xMin", "yMin", "xMax", "yMax")])
                   for inst in macros]
    cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]
    taps, logic = [], []
    for inst in cells:
        master = inst.getMaster()
        is_tap = master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_ENDCAP") or master.getName().startswith("TAPCELL")
        (taps if is_tap else logic).append(inst)
    cell_area = sum(area(block, inst.getBBox()) for inst in logic)
    tap_area = sum(area(block, inst.getBBox()) for inst in taps)
    core_area = area(block, core)
    macro_area = sum(clipped_area(block, box, core) for box in macro_boxes)
    halo_sum = halo_area(block, macro_boxes, halo, core)
    partition = 100.0 * cell_area / max(core_area - macro_area - halo_sum, 1e-9)
    signoff = 100.0 * (cell_area + tap_area + macro_area) / core_area
    report.figure("cell_area_um2", f"{cell_area:.0f}")
    report.figure("macro_area_um2", f"{macro_area:.0f}")
    report.figure("halo_area_um2", f"{halo_sum:.0f}")
    report.figure("utilisation_pct (sign-off: cells, taps, macros over core)", f"{signoff:.1f}")
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    report.figure("slvt_share_pct", f"{100.0 * slvt / max(len(logic), 1):.1f}")
    if args.level == "match_lane":
        low, high = PARTITION_UTILIZATION_PCT
        report.check("partition_utilization_pct", f"{partition:.1f}", f"{low:g} to {high:g}", low <= partition <= high)
    else:
        report.figure("partition_utilization_pct", f"{partition:.1f}")
        width, height = microns(block, die.dx()), microns(block, die.dy())
        report.check("outline_aspect", f"{width / height:.4f}", "2 (within 0.1%)", abs(width / height - 2) <= 0.002)

    # Macros: count, grid, keep-outs
    expected = LANE_MACROS if args.level == "match_lane" else TOP_MACROS
    for master, count in expected.items():
        found = sum(1 for inst in macros if inst.getMaster().getName() == master)
        report.check(f"macros {master}", found, str(count), found == count)
    keep_outs = [(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo) for box in macro_boxes]
    intruders = []
    for inst in logic:
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if any(x0 < c and a < x1 and y0 < d and b < y1 for a, b, c, d in keep_outs):
            intruders.append(inst.getName())
    report.check("cells inside macro halos", len(intruders), "0", not intruders)
    grid = tech.getManufacturingGrid() or 1
    off_grid = [inst.getName() for inst in macros
                if inst.getBBox().xMin() % grid or inst.getBBox().yMin() % grid]
    report.check("macros off the manufacturing grid", len(off_grid), "0", not off_grid)
    outside = [inst.getName() for inst in macros if not (
        core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
        and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
    report.check("macros outside the core", len(outside), "0", not outside)

    if args.level == "match_lane":
        check_lane_macros(block, macros, settings, report)
    else:
        check_top_macros(block, macros, settings, report)

    # Pins
    wrong_side = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge, _ = pin_edge(block, bterm)
        name = bterm.getName()
        wanted = None
        for prefix, side in PIN_EDGES[args.level]:
            if prefix == "*" or name.startswith(prefix):
                wanted = side
                break
        if wanted is None or edge != wanted:
            wrong_side.append(f"{name} on {edge}")
    report.check("pins off their edge", len(wrong_side), "0" + (f" ({wrong_side[0]})" if wrong_side else ""),
                 not wrong_side)
    clock, side = CLOCK_PIN[args.level]
    edge, box = pin_edge(block, block.findBTerm(clock))
    if box is not None:
        middle = (die.yMin() + die.yMax()) / 2 if side in ("east", "west") else (die.xMin() + die.xMax()) / 2
        centre = (box.yMin() + box.yMax()) / 2 if side in ("east", "west") else (box.xMin() + box.xMax()) / 2
        offset = microns(block, abs(centre - middle))
        report.check(f"{clock} from the middle of the {side} edge", f"{offset:.2f} um", "at most 1 um",
                     edge == side and offset <= 1.0)
    else:
        report.check(f"{clock} pin", "missing", "placed", False)

    # Routing layers
    top_level = tech.findLayer(TOP_LAYER[args.level]).getRoutingLevel()
    signal = settings.get("signal_layers", "")
    top_setting = signal.split("-")[-1] if signal else ""
    report.check("signal layers setting", signal, f"up to {TOP_LAYER[args.level]}",
                 bool(top_setting) and tech.findLayer(top_setting).getRoutingLevel() <= top_level)
    report.check("trunk layers setting", settings.get("dfm_trunk_layers", ""), " ".join(TRUNK_LAYERS[args.level]),
                 settings.get("dfm_trunk_layers", "").split() == TRUNK_LAYERS[args.level]
                 and rules["trunk_layers"] == TRUNK_LAYERS[args.level])
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
    report.check("supply pin layers", " ".join(sorted(supply_layers)) or "none", SUPPLY_PIN_LAYER[args.level],
                 supply_layers == {SUPPLY_PIN_LAYER[args.level]})

    # Scan chains
    chain_file = args.flow / "scan_chains.txt"
    lengths = {}
    if chain_file.exists():
        for line in chain_file.read_text().splitlines()[1:]:
            index, clock_name, length = line.split()[:3]
            lengths[int(index)] = (clock_name, int(length))
    limit = SCAN_CHAIN_LIMIT
    setting = int(settings.get("scan_chain_limit", 0))
    report.check("scan chain limit setting", setting, f"1 to {limit}", 0 < setting <= limit)
    scan_width = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    report.check("scan_in width", scan_width, str(SCAN_PORT_WIDTH[args.level]), scan_width == SCAN_PORT_WIDTH[args.level])
    for clock_name, indexes in CHAINS[args.level].items():
        present = [index for index in indexes if index in lengths and lengths[index][0] == clock_name]
        report.check(f"scan chains on {clock_name}", len(present), f"{len(indexes)} ({indexes.start} to {indexes.stop - 1})",
                     len(present) == len(indexes))
        longest = max((lengths[index][1] for index in present), default=0)
        report.check(f"longest chain on {clock_name}", longest, f"at most {limit}", 0 < longest <= limit)

    text = report.text()
    print(text, end="")
    (args.flow / f"{args.stage}.floorplan_check").write_text(text)
    if report.failed():
        print(f"floorplan check: {args.level} misses its targets")
        sys.exit(1)


def check_lane_macros(block, macros, settings, report):
    """Window copies face each other across their compare logic, head banks
    face the hash logic, and every macro lines the north or south edge."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rotated = [inst.getName() for inst in macros if inst.getOrient() not in PIN_SIDE]
    report.check("macros turned off their vertical pin edge", len(rotated), "0", not rotated)
    channels = {"fakeram_256x64": float(settings["compare_channel"]), "fakeregfile_128x64": float(settings["bank_channel"])}
    for master, channel in channels.items():
        group = sorted((inst for inst in macros if inst.getMaster().getName() == master),
                       key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
        not_facing = 0
        pairs = 0
        for left, right in zip(group, group[1:]):
            if left.getBBox().yMin() != right.getBBox().yMin():
                continue
            gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
            if abs(gap - channel) > 0.06:
                continue
            pairs += 1
            if PIN_SIDE.get(left.getOrient()) != "east" or PIN_SIDE.get(right.getOrient()) != "west":
                not_facing += 1
        wanted = {"fakeram_256x64": 4, "fakeregfile_128x64": 2}[master]
        report.check(f"{master} pairs facing across {channel:g} um", f"{pairs - not_facing} of {pairs}",
                     f"{wanted}", pairs == wanted and not_facing == 0)
    row = 0.27 * dbu
    off_edge = [inst.getName() for inst in macros
                if inst.getBBox().yMin() - core.yMin() > row and core.yMax() - inst.getBBox().yMax() > row]
    report.check("macros off the north and south edges", len(off_edge), "0", not off_edge)


def check_top_macros(block, macros, settings, report):
    """Lanes in their four orientations around the store column, at the
    planned channels."""
    dbu = block.getDbUnitsPerMicron()
    lanes = sorted((inst for inst in macros if inst.getMaster().getName() == "match_lane"), key=lambda i: i.getName())
    store = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_256x256"]
    orients = [inst.getOrient() for inst in lanes]
    report.check("lane orientations", " ".join(orients), " ".join(LANE_ORIENTATIONS), orients == LANE_ORIENTATIONS)
    if len(lanes) == 4:
        for south, north in ((lanes[0], lanes[1]), (lanes[2], lanes[3])):
            gap = (north.getBBox().yMin() - south.getBBox().yMax()) / dbu
            report.check(f"channel {south.getName()} to {north.getName()}", f"{gap:.3f} um",
                         f"{LANE_GAP_UM[0]:g} to {LANE_GAP_UM[1]:g}", LANE_GAP_UM[0] <= gap <= LANE_GAP_UM[1])
    if store and len(lanes) == 4:
        side = float(settings["store_side"]) * dbu
        column_west = min(inst.getBBox().xMin() for inst in store) - side
        column_east = max(inst.getBBox().xMax() for inst in store) + side
        for lane in lanes:
            box = lane.getBBox()
            gap = (column_west - box.xMax()) / dbu if box.xMax() <= column_west else (box.xMin() - column_east) / dbu
            report.check(f"inner edge of {lane.getName()} to the column", f"{gap:.3f} um",
                         f"{COLUMN_GAP_UM[0]:g} to {COLUMN_GAP_UM[1]:g}", COLUMN_GAP_UM[0] <= gap <= COLUMN_GAP_UM[1])
        middle = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2
        wrong = [inst.getName() for inst in store
                 if PIN_SIDE.get(inst.getOrient()) != ("west" if inst.getBBox().xMax() <= middle else "east")]
        report.check("store macros with pins away from their side registers", len(wrong), "0", not wrong)


if __name__ == "__main__":
    main()
