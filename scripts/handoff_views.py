#!/usr/bin/env python3
"""Hand-off views of match_engine from what the layout tool writes: the abstract, the timing views and the SDC."""

import argparse
import bisect
import fnmatch
import json
import re
import sys
import tkinter
from pathlib import Path

# Planned edge and layer of every signal pin
PIN_PLAN = [
    ("core_clk", "south", "M7"),
    ("fabric_clk", "north", "M7"),
    ("in_*", "west", "M4"),
    ("out_*", "east", "M4"),
    ("spill_*", "north", "M5"),
    ("fill_*", "north", "M5"),
    ("core_rst_n", "south", "M5"),
    ("fabric_rst_n", "south", "M5"),
    ("scan_*", "south", "M5"),
]
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
DBU = 1000


class Fault(Exception):
    pass


def um(value):
    return int(round(float(value) * DBU))


def text_um(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


# Abstract

def parse_lef(text):
    """Size, pins as {name: (use, [(layer, box)])} and obstructions as {layer: [box]}, boxes in DBU."""
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1[ \t]*$", text, re.S | re.M)
    if not macro:
        raise Fault("no MACRO in the abstract")
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1[ \t]*$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = (use.group(1) if use else "SIGNAL", layer_boxes(pin_body))
    obstructions = {}
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.S | re.M)
    if obs:
        for layer, box in layer_boxes(obs.group(1)):
            obstructions.setdefault(layer, []).append(box)
    return macro.group(1), (um(size.group(1)), um(size.group(2))), pins, obstructions


def layer_boxes(text):
    boxes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            boxes.append((layer, tuple(um(value) for value in words[1:5])))
    return boxes


def reserved_slots(width, settings, rules, tech):
    """Centres of the reserved tracks inside the outline, and the half width of the slot each one needs."""
    first = um(settings["reserved_first"])
    pitch = um(settings["reserved_pitch"])
    wire = um(rules["reserved_width_um"])
    spacing = um(tech["spacing"])
    centres = list(range(first, width, pitch))
    centres = [x for x in centres if x + wire // 2 <= width]
    return centres, wire // 2 + spacing


def tech_layer(path, layer):
    text = Path(path).read_text()
    body = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M).group(1)
    return {key.lower(): float(re.search(rf"^\s*{key} ([\d.]+) ;", body, re.M).group(1)) for key in ("WIDTH", "SPACING")}


def write_abstract(raw, settings, rules, tech, header):
    """The layout tool's abstract with the reserved tracks opened, M9 left to the supply pins, and our header."""
    name, (width, height), pins, obstructions = parse_lef(raw)
    layer = rules["reserved_layer"]
    tech_rules = tech_layer(tech, layer)
    centres, half = reserved_slots(width, settings, rules, tech_rules)

    # Strips of the reserved layer between the slots
    # The router would read a wide strip as wide metal, which needs more room than
    # a track's neighbours leave, so each strip is given the layer's own width for
    # spacing (DESIGNRULEWIDTH).
    strips = []
    left = 0
    for centre in centres:
        if centre - half > left:
            strips.append((left, 0, centre - half, height))
        left = centre + half
    if left < width:
        strips.append((left, 0, width, height))

    lines = [header]
    text = re.sub(r"^#.*\n", "", raw, flags=re.M)
    before, obs_and_after = re.split(r"^\s*OBS\b.*\n", text, maxsplit=1, flags=re.M)
    after = obs_and_after[re.search(r"^\s*END\b.*\n", obs_and_after, re.M).end():]
    lines.append(before.rstrip("\n"))
    lines.append("  OBS")
    for obs_layer, boxes in obstructions.items():
        if obs_layer == SUPPLY_LAYER:
            continue
        if obs_layer == layer:
            lines.append(f"    LAYER {obs_layer} DESIGNRULEWIDTH {rules['reserved_width_um']} ;")
            lines.extend(f"     RECT  {' '.join(text_um(v) for v in box)} ;" for box in strips)
            continue
        lines.append(f"    LAYER {obs_layer} ;")
        lines.extend(f"     RECT  {' '.join(text_um(v) for v in box)} ;" for box in boxes)
    lines.append("  END")
    lines.append(after.rstrip("\n"))
    return "\n".join(lines) + "\n"


def pin_edge(box, width, height):
    x0, y0, x1, y1 = box
    edges = [edge for edge, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                        ("north", y1 >= height)) if touches]
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def check_abstract(text, settings, rules, tech):
    """Faults of an abstract against the pin plan, the supply layer, the blocked layers and the reserved tracks,
    and a summary of what it holds."""
    name, (width, height), pins, obstructions = parse_lef(text)
    faults = []
    counts = {}
    straps = {}
    groups = {}
    for pin, (use, boxes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in boxes})
            if layers != [SUPPLY_LAYER]:
                faults.append(f"supply pin {pin} on {', '.join(layers)}")
            straps[pin] = len(boxes)
            continue
        base = pin.split("[")[0]
        plan = [(edge, layer) for pattern, edge, layer in PIN_PLAN if fnmatch.fnmatchcase(base, pattern)]
        if not plan:
            faults.append(f"signal pin {pin} has no planned edge")
            continue
        if len(boxes) != 1:
            faults.append(f"signal pin {pin} has {len(boxes)} shapes")
            continue
        layer, box = boxes[0]
        edge = pin_edge(box, width, height)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        groups.setdefault((edge, layer), {}).setdefault(base, []).append(along / DBU)
        if (edge, layer) != plan[0]:
            faults.append(f"{pin} on the {edge} edge on {layer}, planned {plan[0][0]} on {plan[0][1]}")
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1

    # Blocked layers cover the outline but for the reserved slots
    layer = rules["reserved_layer"]
    centres, half = reserved_slots(width, settings, rules, tech_layer(tech, layer))
    for blocked in BLOCKED_LAYERS:
        boxes = obstructions.get(blocked, [])
        if blocked != layer:
            if (0, 0, width, height) not in boxes:
                faults.append(f"{blocked} is not blocked over the whole outline")
            continue
        covered = sorted((x0, x1) for x0, y0, x1, y1 in boxes if y0 <= 0 and y1 >= height)
        reach = 0
        for x0, x1 in covered:
            gap = (reach, x0)
            if x0 > reach:
                inside = [c for c in centres if gap[0] <= c - half and c + half <= gap[1]]
                if gap[1] - gap[0] > 2 * half or len(inside) != 1:
                    faults.append(f"{layer} open from {text_um(gap[0])} to {text_um(gap[1])} um, not one reserved slot")
            reach = max(reach, x1)
        # A reserved slot may run past the east edge, and then it is open up to the edge
        if reach < width and not any(c - half <= reach and width <= c + half for c in centres):
            faults.append(f"{layer} open from {text_um(reach)} um to the east edge")
    if SUPPLY_LAYER in obstructions:
        faults.append(f"{SUPPLY_LAYER} is blocked, where the chip joins the supply pins")

    # Reserved slots open over the whole height
    shapes = list(obstructions.get(layer, []))
    shapes += [box for _, boxes in pins.values() for box_layer, box in boxes if box_layer == layer]
    starts = sorted(shapes)
    lefts = [box[0] for box in starts]
    open_count = 0
    blocked_examples = []
    for centre in centres:
        low, high = centre - half, centre + half
        index = bisect.bisect_left(lefts, high)
        hit = [box for box in starts[:index] if box[2] > low]
        if hit:
            if len(blocked_examples) < 5:
                blocked_examples.append(text_um(centre))
        else:
            open_count += 1
    if open_count != len(centres):
        faults.append(f"{len(centres) - open_count} of {len(centres)} reserved tracks are blocked, such as x = "
                      f"{', '.join(blocked_examples)} um")
    summary = {
        "macro": name,
        "size_um": [width / DBU, height / DBU],
        "signal_pins": {f"{edge} {layer}": count for (edge, layer), count in sorted(counts.items())},
        "supply_straps": straps,
        "blocked_layers": [blocked for blocked in obstructions if blocked in BLOCKED_LAYERS],
        "reserved_tracks": len(centres),
        "reserved_tracks_open": open_count,
        "reserved_slot_um": 2 * half / DBU,
        "pin_groups": {f"{edge} {layer}": {base: [len(places), min(places), max(places)]
                                           for base, places in sorted(bases.items())}
                       for (edge, layer), bases in sorted(groups.items())},
    }
    return faults, summary


# Timing views

DELAY_ARCS = ("combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
              "three_state_enable", "three_state_disable")


def sdc_derates(path):
    """Late and early derates of every cell and net delay in the block's constraints."""
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*set_timing_derate\s+-(late|early)\s+([\d.]+)\s+-(cell|net)_delay\s*", line)
        if match:
            found[(match.group(1), match.group(3))] = float(match.group(2))
    for side in ("late", "early"):
        if found.get((side, "cell")) is None or found.get((side, "cell")) != found.get((side, "net")):
            raise Fault(f"{path} gives no single {side} derate for cells and nets")
    return found[("late", "cell")], found[("early", "cell")]


def write_liberty(raw, header, late, early):
    """The layout tool's timing view with our header in place of its own first line, and the block's derates on
    its delay arcs.

    The layout tool writes setup and hold arcs with the constraints' derates but delay arcs (clock to output and
    input to output) without them, which read 5% short against the block timed flat. The late tables are
    scaled by the late derate, and the early ones, which carry an sdf_cond, by the early one."""
    lines = raw.splitlines(keepends=True)
    if not lines or not lines[0].startswith("/*"):
        raise Fault("the timing view does not start with the layout tool's comment line")
    if not re.match(r"\s*library\s*\(", lines[1]):
        raise Fault("the timing view's second line is not its library group")
    out = [f"/* {header} */\n"]
    kind = None
    factor = None
    in_table = False
    scaled = 0
    for line in lines[1:]:
        stripped = line.strip()
        if stripped.startswith("timing()"):
            kind, factor = None, late
        elif stripped.startswith("timing_type"):
            kind = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("sdf_cond"):
            factor = early
        elif re.match(r"(cell_rise|cell_fall)\s*\(", stripped) and kind in DELAY_ARCS:
            in_table = True
            scaled += 1
        elif in_table and stripped == "}":
            in_table = False
        elif in_table and "values" in line or in_table and stripped.startswith('"'):
            line = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                          lambda number: f"{float(number.group(0)) * factor:.2f}".rstrip("0").rstrip("."), line)
        out.append(line)
    if not scaled:
        raise Fault("the timing view has no delay arc")
    return "".join(out)


# Constraints

QUERIES = ["get_ports", "get_pins", "get_cells", "get_clocks", "get_lib_cells", "all_inputs", "all_outputs",
           "all_registers", "all_clocks"]
COMMANDS = ["create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load",
            "set_timing_derate", "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path",
            "set_multicycle_path", "set_clock_groups", "set_input_transition", "set_max_transition"]
MACHINE_HELPER = "/opt/signoff/sdc.tcl"


def read_arrivals(path):
    """{clock: {key: value}} from a views session's clock file."""
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        clock, key, value = line.split()
        arrivals.setdefault(clock, {})[key] = value
    return arrivals


def commands_of(text, tcl):
    """Complete commands and comment lines of a Tcl file, in order."""
    pending = ""
    for line in text.splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            yield line
            continue
        pending += line + "\n"
        if tcl.call("info", "complete", pending):
            yield pending
            pending = ""
    if pending:
        raise Fault("the constraints end inside a command")


def quote(word):
    if re.fullmatch(r"[\w.*/+-]+", word):
        return word
    return "{" + word + "}"


def render_query(tcl, name, args):
    """A query as SDC text; a list of names is written in braces, several to a line."""
    words = [name]
    for index, arg in enumerate(args):
        items = [arg] if index and args[index - 1] == "-filter" else tcl.splitlist(arg)
        if len(items) > 1 and all(re.fullmatch(r"[\w.*/\[\]-]+", item) for item in items):
            words.append("{" + wrap(items, width=100, indent="     ") + "}")
        else:
            words.append(quote(arg))
    return "[" + " ".join(words) + "]"


def wrap(words, width=110, indent="    "):
    lines, line = [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > width:
            lines.append(line + " \\")
            line = indent + word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


def budget(command, args, arrivals):
    """A port delay against the clock at a register turned into one against the clock at the pin."""
    args = list(args)
    clock = args[args.index("-clock") + 1]
    times = arrivals.get(clock)
    if times is None:
        raise Fault(f"no clock arrival for {clock}")
    for side in ("-max", "-min"):
        if side in args:
            at = args.index(side) + 1
            value = float(args[at])
            # Sign-off counts a maximum delay from the reference register's late
            # arrival and a minimum delay from its early one, at inputs and outputs
            # alike, so a path from an input straight to an output keeps the whole
            # window between its two budgets. The midpoint of the two, used before,
            # kept that window but read register-to-output paths 30.7 ps tighter and
            # input-to-register paths 30.7 ps looser than sign-off.
            corner, edge = ("slow", "late") if side == "-max" else ("fast", "early")
            shift = float(times[f"{corner}_{edge}"])
            args[at] = f"{value + shift if command == 'set_input_delay' else value - shift:.1f}"
    return args


def write_constraints(source, arrivals, header, frame_note):
    """A standalone copy of the block's constraints: loops and variables written out, the machine's helper
    left out and every port budget a number against the clock at the block's pin."""
    tcl = tkinter.Tcl()
    records = []
    queries = []
    tcl.createcommand("record", lambda *words: records.append(words))
    tcl.createcommand("query", lambda *words: queries.append(words) or f"\x00{len(queries) - 1}\x00")
    for name in QUERIES:
        tcl.eval(f"proc {name} {{args}} {{ query {name} {{*}}$args }}")
    for command in COMMANDS:
        tcl.eval(f"proc {command} {{args}} {{ record {command} {{*}}$args }}")
    tcl.eval("proc at_mean_arrival {clock} { return [list -clock $clock] }")
    tcl.eval(f"proc source {{file}} {{ if {{$file ne {{{MACHINE_HELPER}}}}} {{ error \"sources $file\" }}; record helper }}")

    def render(word):
        match = re.fullmatch("\x00(\\d+)\x00", word)
        if match:
            name, *args = queries[int(match.group(1))]
            return render_query(tcl, name, args)
        if "\x00" in word:
            raise Fault(f"a query result is used inside another word: {word!r}")
        return quote(word)

    out = [f"# {header}"]
    text = Path(source).read_text()
    for item in commands_of(text, tcl):
        if not item.strip() or item.lstrip().startswith("#"):
            if "timing views" in item or item.strip() == "# Port budgets from the mean clock arrival":
                continue
            out.append(item)
            continue
        records.clear()
        try:
            tcl.eval(item)
        except tkinter.TclError as error:
            raise Fault(f"{source}: {item.strip().splitlines()[0]}: {error}")
        for words in records:
            command = words[0]
            if command == "helper":
                out.extend(frame_note)
                continue
            args = list(words[1:])
            if command in ("set_input_delay", "set_output_delay"):
                args = budget(command, args, arrivals)
            out.append(wrap([command] + [render(arg) for arg in args]))
    if any(line.startswith("source ") for line in out):
        raise Fault("a source command is left in the constraints")
    return "\n".join(out).rstrip("\n") + "\n"


def frame_lines(arrivals):
    lines = [
        "# Port budgets count from the clock edge at the block's own clock pin. The block's sign-off measures them from",
        "# the clock at a register near its clock tree's mean arrival, so each budget here adds that register's arrival.",
        "# Maximum delays take the slow corner's late arrival and minimum delays the fast corner's early one, so this",
        "# file times setup at the slow corner and hold at the fast one as sign-off does, and reads too tight at the",
        "# other corners. Clock arrival at that register (ps):",
    ]
    for clock, times in sorted(arrivals.items()):
        for corner in ("slow", "fast"):
            lines.append(f"#   {clock}, {corner}: {times[f'{corner}_early']} to {times[f'{corner}_late']} at "
                         f"{times[f'{corner}_reference']}")
    return lines


def pin_table(summary):
    """The pin map as a table for the integration document."""
    edges = {"west": "x = 0", "east": f"x = {summary['size_um'][0]:g}", "south": "y = 0",
             "north": f"y = {summary['size_um'][1]:g}"}
    rows = [("Edge", "Layer", "Ports (pins)", "Along the edge (um)")]
    order = ["west", "east", "north", "south"]
    for key, bases in sorted(summary["pin_groups"].items(), key=lambda item: (order.index(item[0].split()[0]), item[0])):
        edge, layer = key.split()
        for base, (count, low, high) in sorted(bases.items(), key=lambda item: item[1][1]):
            place = f"{low:.3f}" if count == 1 else f"{low:.3f} to {high:.3f}"
            rows.append((f"{edge} ({edges[edge]})", layer, f"{base} ({count})", place))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="view", required=True)
    lef = sub.add_parser("lef")
    lef.add_argument("--raw", required=True, type=Path)
    lef.add_argument("--settings", required=True, type=Path, help="reserved_tracks.txt of the views session")
    lef.add_argument("--rules", required=True, type=Path, help="rules.json of the manufacturability rules")
    lef.add_argument("--tech-lef", required=True, type=Path)
    lef.add_argument("--out", required=True, type=Path)
    check = sub.add_parser("check-lef")
    check.add_argument("lef", type=Path)
    check.add_argument("--settings", required=True, type=Path)
    check.add_argument("--rules", required=True, type=Path)
    check.add_argument("--tech-lef", required=True, type=Path)
    check.add_argument("--summary", type=Path)
    check.add_argument("--pin-table", type=Path, help="pin map as a table, for the integration document")
    lib = sub.add_parser("lib")
    lib.add_argument("--raw", required=True, type=Path)
    lib.add_argument("--corner", required=True)
    lib.add_argument("--sdc", required=True, type=Path, help="constraints the view was written with")
    lib.add_argument("--out", required=True, type=Path)
    sdc = sub.add_parser("sdc")
    sdc.add_argument("--source", required=True, type=Path)
    sdc.add_argument("--slow", required=True, type=Path, help="clock file of the slow views session")
    sdc.add_argument("--fast", required=True, type=Path, help="clock file of the fast views session")
    sdc.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        if args.view in ("lef", "check-lef"):
            settings = dict(line.split() for line in args.settings.read_text().splitlines())
            rules = json.loads(args.rules.read_text())
        if args.view == "lef":
            header = ("# Generated by flow/match_engine/views.tcl and scripts/handoff_views.py (make handoff) "
                      "from the routed match_engine; do not edit")
            text = write_abstract(args.raw.read_text(), settings, rules, args.tech_lef, header)
            faults, summary = check_abstract(text, settings, rules, args.tech_lef)
            if faults:
                raise Fault("; ".join(faults))
            args.out.write_text(text)
            print(f"handoff: {args.out.name}: {summary['reserved_tracks_open']} of {summary['reserved_tracks']} "
                  f"reserved tracks open")
        elif args.view == "check-lef":
            faults, summary = check_abstract(args.lef.read_text(), settings, rules, args.tech_lef)
            text = json.dumps(summary, indent=1) + "\n"
            print(json.dumps({key: value for key, value in summary.items() if key != "pin_groups"}, indent=1))
            if args.summary:
                args.summary.write_text(text)
            if args.pin_table:
                args.pin_table.write_text(pin_table(summary))
            if faults:
                raise Fault("; ".join(faults))
        elif args.view == "lib":
            header = (f"Generated by flow/match_engine/views.tcl and scripts/handoff_views.py (make handoff) "
                      f"from the routed match_engine, {args.corner} corner alone; do not edit")
            late, early = sdc_derates(args.sdc)
            args.out.write_text(write_liberty(args.raw.read_text(), header, late, early))
        elif args.view == "sdc":
            arrivals = {}
            for corner, path in (("slow", args.slow), ("fast", args.fast)):
                for clock, times in read_arrivals(path).items():
                    for key, value in times.items():
                        key = key.replace("reference_", "")
                        arrivals.setdefault(clock, {})[f"{corner}_{key}"] = value
            header = (f"Generated by scripts/handoff_views.py (make handoff) from {args.source} and the routed "
                      f"layout's clock arrival; do not edit")
            args.out.write_text(write_constraints(args.source, arrivals, header, frame_lines(arrivals)))
    except Fault as fault:
        print(f"handoff: {args.view}: {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
