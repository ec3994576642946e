#!/usr/bin/env python3
# ----------------------------------------------------------------------
# datasheet_figures.py: integration datasheet figures from hand-off views
# ----------------------------------------------------------------------

import argparse
import re
import sys
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation
from pathlib import Path

VIEW_FILES = ("bsf.lef", "bsf_ss_aged.lib", "bsf_ss_aged_early.lib", "bsf_ff.lib", "bsf_ff_early.lib",
              "bsf_func.sdc")
CORNERS = (("SS aged", "bsf_ss_aged.lib", "bsf_ss_aged_early.lib"), ("FF", "bsf_ff.lib", "bsf_ff_early.lib"))
SUPPLY_NETS = ("VDD", "VSS")
NOT_DERIVABLE = "not derivable from the views"

PIN_GROUPS = (
    ("s_axis_tuser, s_axis_tvalid, s_axis_tready", r"s_axis_(tuser|tvalid|tready)"),
    ("s_axis_tdata", r"s_axis_tdata\[\d+\]"),
    ("m_axis0_tdata, tlast, tvalid, tready", r"m_axis0_(tdata\[\d+\]|tlast|tvalid|tready)"),
    ("m_axis1_tdata, tlast, tvalid, tready", r"m_axis1_(tdata\[\d+\]|tlast|tvalid|tready)"),
    ("rst_n, scan_en, scan_in", r"rst_n|scan_en|scan_in\[\d+\]"),
    ("clk", r"clk"),
    ("scan_out", r"scan_out\[\d+\]"),
)
INPUT_GROUPS = (
    ("s_axis_tdata", r"s_axis_tdata\[\d+\]"),
    ("s_axis_tvalid", r"s_axis_tvalid"),
    ("s_axis_tuser", r"s_axis_tuser"),
    ("m_axis0_tready", r"m_axis0_tready"),
    ("m_axis1_tready", r"m_axis1_tready"),
    ("rst_n", r"rst_n"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_en", r"scan_en"),
)
BUDGET_GROUPS = (
    ("s_axis_tdata, s_axis_tuser, s_axis_tvalid", "in", r"s_axis_(tdata\[\d+\]|tuser|tvalid)"),
    ("s_axis_tready", "out", r"s_axis_tready"),
    ("m_axis0_tready, m_axis1_tready", "in", r"m_axis[01]_tready"),
    ("m_axisL_tdata, m_axisL_tlast, m_axisL_tvalid", "out", r"m_axis[01]_(tdata\[\d+\]|tlast|tvalid)"),
    ("rst_n, scan_en, scan_in", "in", r"rst_n|scan_en|scan_in\[\d+\]"),
    ("scan_out", "out", r"scan_out\[\d+\]"),
)
TIME_SCALE = {"fs": Decimal("0.001"), "ps": Decimal(1), "ns": Decimal(1000)}
CAPACITANCE_SCALE = {"ff": Decimal(1), "pf": Decimal(1000)}


class ViewError(Exception):
    pass


def read_view(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    return path.read_text()


def fixed(value, places):
    return str(value.quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP))


def trimmed(value):
    return format(value.normalize(), "f")


def span(low, high, places, unit_prefix=""):
    if low == high:
        return f"{unit_prefix}{fixed(low, places)}"
    return f"{unit_prefix}{fixed(low, places)} to {fixed(high, places)}"


def layout(header, rows):
    cells = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for position, row in enumerate(cells):
        lines.append("  ".join(f"{item:<{width}}" for item, width in zip(row, widths)).rstrip())
        if position == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


# ======================================================================
# LEF
# ======================================================================

class Macro:
    def __init__(self):
        self.name = None
        self.width = None
        self.height = None
        self.pins = {}
        self.obstructions = {}


def skip_statement(words, index):
    while index < len(words) and words[index] != ";":
        index += 1
    return index + 1


def read_shapes(words, index, path, shapes):
    layer = None
    while index < len(words) and words[index] != "END":
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            index = skip_statement(words, index)
        elif word == "RECT":
            first = index + 3 if words[index + 1] == "MASK" else index + 1
            numbers = words[first:first + 4]
            if layer is None or len(numbers) < 4 or not all(re.fullmatch(r"-?[\d.]+", item) for item in numbers):
                raise ViewError(f"{path}: unparsed RECT near word {index}")
            shapes.append((layer, tuple(Decimal(item) for item in numbers[:4])))
            index = skip_statement(words, index)
        else:
            index = skip_statement(words, index)
    if index >= len(words):
        raise ViewError(f"{path}: shape list runs past the end of the file")
    return index + 1


def parse_lef(path):
    words = re.sub(r"#[^\n]*", "", read_view(path)).replace(";", " ; ").split()
    try:
        return read_macro(path, words)
    except (IndexError, InvalidOperation):
        raise ViewError(f"{path}: unparsed LEF text") from None


def read_macro(path, words):
    macro = Macro()
    index = 0
    while index < len(words) and words[index] != "MACRO":
        index += 1
    if index >= len(words):
        raise ViewError(f"{path}: no MACRO section")
    macro.name = words[index + 1]
    index += 2

    while index < len(words):
        word = words[index]
        if word == "END" and words[index + 1] == macro.name:
            break
        if word == "SIZE":
            macro.width, macro.height = Decimal(words[index + 1]), Decimal(words[index + 3])
            index = skip_statement(words, index)
        elif word == "PIN":
            name = words[index + 1]
            pin = {"direction": None, "use": None, "shapes": []}
            index += 2
            while not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "PORT":
                    index = read_shapes(words, index + 1, path, pin["shapes"])
                elif words[index] in ("DIRECTION", "USE"):
                    pin[words[index].lower()] = words[index + 1]
                    index = skip_statement(words, index)
                else:
                    index = skip_statement(words, index)
                if index >= len(words):
                    raise ViewError(f"{path}: PIN {name} has no end")
            macro.pins[name] = pin
            index += 2
        elif word == "OBS":
            shapes = []
            index = read_shapes(words, index + 1, path, shapes)
            for layer, rect in shapes:
                macro.obstructions.setdefault(layer, []).append(rect)
        else:
            index = skip_statement(words, index)
    else:
        raise ViewError(f"{path}: MACRO {macro.name} has no end")

    if macro.width is None:
        raise ViewError(f"{path}: MACRO {macro.name} has no SIZE")
    if not macro.pins:
        raise ViewError(f"{path}: MACRO {macro.name} has no pins")
    return macro


def layer_order(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return (0, int(match.group(1))) if match else (1, layer)


def edge_shape(macro, name):
    for layer, (x0, y0, x1, y1) in macro.pins[name]["shapes"]:
        if y1 == macro.height:
            return "north", layer, (x0 + x1) / 2, y1 - y0
        if y0 == 0:
            return "south", layer, (x0 + x1) / 2, y1 - y0
        if x0 == 0:
            return "west", layer, (y0 + y1) / 2, x1 - x0
        if x1 == macro.width:
            return "east", layer, (y0 + y1) / 2, x1 - x0
    raise ViewError(f"pin {name} has no shape on the outline")


def supply_series(macro, net):
    """Left edges, size and y range of a net's supply pin shapes."""
    pin = macro.pins.get(net)
    if pin is None or not pin["shapes"]:
        raise ViewError(f"the abstract has no supply pin {net}")
    rects = sorted(rect for layer, rect in pin["shapes"])
    layers = sorted({layer for layer, rect in pin["shapes"]}, key=layer_order)
    lefts = [rect[0] for rect in rects]
    steps = {right - left for left, right in zip(lefts, lefts[1:])}
    sizes = {(rect[2] - rect[0], rect[3] - rect[1]) for rect in rects}
    rows = {(rect[1], rect[3]) for rect in rects}
    return {
        "layers": layers,
        "count": len(rects),
        "first": lefts[0],
        "pitch": steps.pop() if len(steps) == 1 else None,
        "size": sizes.pop() if len(sizes) == 1 else None,
        "rows": rows.pop() if len(rows) == 1 else None,
        "rects": rects,
    }


def pair_gaps(intervals):
    """Gap within a strap pair and channel between pairs, if they alternate."""
    intervals = sorted(intervals)
    gaps = [following[0] - current[1] for current, following in zip(intervals, intervals[1:])]
    if len(set(gaps)) != 2:
        return None
    within, between = sorted(set(gaps))
    if any(gap != (within if index % 2 == 0 else between) for index, gap in enumerate(gaps)):
        return None
    return within, between


# ======================================================================
# Liberty
# ======================================================================

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.children = []

    def child(self, kind):
        return [group for group in self.children if group.kind == kind]

    def values(self):
        if "values" not in self.complex:
            raise ViewError(f"table {self.kind} has no values")
        try:
            return [Decimal(item) for text in self.complex["values"] for item in text.split(",")]
        except InvalidOperation:
            raise ViewError(f"table {self.kind} has a value that is not a number") from None


def liberty_arguments(text):
    return [quoted if quoted else bare.strip()
            for quoted, bare in re.findall(r'\s*(?:"([^"]*)"|([^,]+))\s*(?:,|$)', text)]


def parse_liberty(path):
    text = read_view(path).replace("\\\n", " ")
    blank = re.compile(r"(?:\s+|/\*.*?\*/|//[^\n]*)+", re.S)
    opening = re.compile(r"(\w+)[ \t]*\(([^(){}\n]*)\)\s*\{")
    simple = re.compile(r"(\w+)[ \t]*:[ \t]*([^;{}\n]*);?")
    complex_attribute = re.compile(r"(\w+)[ \t]*\(([^(){}\n]*)\)[ \t]*;?")
    root = Group("file", [])
    stack = [root]
    position = 0

    while True:
        match = blank.match(text, position)
        if match:
            position = match.end()
        if position >= len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}:{text.count(chr(10), 0, position) + 1}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        match = opening.match(text, position)
        if match:
            group = Group(match.group(1), liberty_arguments(match.group(2)))
            stack[-1].children.append(group)
            stack.append(group)
            position = match.end()
            continue
        match = simple.match(text, position)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip().strip('"')
            position = match.end()
            continue
        match = complex_attribute.match(text, position)
        if match:
            stack[-1].complex[match.group(1)] = liberty_arguments(match.group(2))
            position = match.end()
            continue
        raise ViewError(f"{path}:{text.count(chr(10), 0, position) + 1}: unparsed Liberty text")
    if len(stack) != 1:
        raise ViewError(f"{path}: group {stack[-1].kind} has no end")

    libraries = root.child("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group")
    return libraries[0]


class Model:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)

        # units
        self.time_scale = self.unit_scale(library.attributes.get("time_unit"), TIME_SCALE, "time_unit")
        load_unit = library.complex.get("capacitive_load_unit")
        if not load_unit or len(load_unit) != 2:
            raise ViewError(f"{path}: no capacitive_load_unit")
        self.capacitance_scale = Decimal(load_unit[0]) * self.unit_scale("1" + load_unit[1], CAPACITANCE_SCALE,
                                                                          "capacitive_load_unit")

        # pins, bus bits flattened
        cells = library.child("cell")
        if len(cells) != 1:
            raise ViewError(f"{path}: expected one cell")
        self.pins = {}
        for group in cells[0].children:
            members = group.child("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
            for pin in members:
                self.pins[pin.arguments[0]] = pin
        if "clk" not in self.pins:
            raise ViewError(f"{path}: no clk pin")

    def unit_scale(self, text, scales, name):
        match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*([a-zA-Z]+)\s*", text or "")
        if not match or match.group(2).lower() not in scales:
            raise ViewError(f"{self.path}: unknown {name} '{text}'")
        return Decimal(match.group(1)) * scales[match.group(2).lower()]

    def arcs(self, name, timing_type):
        return [timing for timing in self.pins[name].child("timing")
                if timing.attributes.get("timing_type") == timing_type]

    def table(self, timing, kind):
        tables = timing.child(kind)
        if len(tables) != 1:
            raise ViewError(f"{self.path}: arc without a single {kind} table")
        return [value * self.time_scale for value in tables[0].values()]

    def clock_tree_path(self, timing_type):
        arcs = self.arcs("clk", timing_type)
        if len(arcs) != 1:
            raise ViewError(f"{self.path}: clk has no single {timing_type} arc")
        values = self.table(arcs[0], "cell_rise")
        return values[0] if len(values) == 1 else None

    def capacitance(self, name):
        text = self.pins[name].attributes.get("capacitance")
        if text is None:
            raise ViewError(f"{self.path}: {name} has no capacitance")
        return Decimal(text) * self.capacitance_scale


def group_pins(names, pattern):
    return [name for name in names if re.fullmatch(pattern, name)]


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def bus_label(base, bits):
    bits = sorted(bits)
    if len(bits) > 1 and bits == list(range(bits[0], bits[-1] + 1)):
        return f"{base}[{bits[-1]}:{bits[0]}]"
    return base


# ======================================================================
# Figures
# ======================================================================

class Figures:
    def __init__(self):
        self.lines = []
        self.missing = 0

    def out(self, *lines):
        self.lines.extend(lines)

    def heading(self, title):
        self.out("", title, "-" * len(title), "")

    def derivable(self, value):
        if value is None:
            self.missing += 1
            return NOT_DERIVABLE
        return value


def pin_figures(figures, macro):
    figures.heading("2.1 Pin groups")
    signal = [name for name, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    placed = set()
    rows = []
    depths = set()
    for label, pattern in PIN_GROUPS:
        members = group_pins(signal, pattern)
        if not members:
            raise ViewError(f"the abstract has no pins of the group {label}")
        placed.update(members)
        shapes = [edge_shape(macro, name) for name in members]
        edges = sorted({shape[0] for shape in shapes})
        layers = sorted({shape[1] for shape in shapes}, key=layer_order)
        centres = [shape[2] for shape in shapes]
        depths.update(shape[3] for shape in shapes)
        axis = "x" if edges[0] in ("north", "south") else "y"
        position = span(min(centres), max(centres), 3, f"{axis} ") if len(edges) == 1 else None
        rows.append([label, len(members), ", ".join(edges), ", ".join(layers), figures.derivable(position)])

    strays = sorted(set(signal) - placed)
    if strays:
        raise ViewError(f"signal pins in no datasheet group: {', '.join(strays)}")

    supplies = [supply_series(macro, net) for net in SUPPLY_NETS]
    supply_layers = sorted({layer for series in supplies for layer in series["layers"]}, key=layer_order)
    rows.append([", ".join(SUPPLY_NETS), "+".join(str(series["count"]) for series in supplies), "top",
                 ", ".join(supply_layers), "see supply pins"])
    figures.out(*layout(["Group", "Pins", "Edge", "Layers", "Position (um)"], rows))
    depth = trimmed(depths.pop()) + " um" if len(depths) == 1 else None
    figures.out("", f"Signal pin depth from the outline: {figures.derivable(depth)}")


def strap_figures(figures, macro):
    figures.heading("3 M8 supply straps")
    straps = macro.obstructions.get("M8")
    if not straps:
        raise ViewError("the abstract has no M8 obstruction")

    horizontal = {rect[2] - rect[0] > rect[3] - rect[1] for rect in straps}
    if len(horizontal) != 1:
        raise ViewError("the M8 straps run in both directions")
    horizontal = horizontal.pop()
    widths = {(rect[3] - rect[1]) if horizontal else (rect[2] - rect[0]) for rect in straps}
    width = trimmed(widths.pop()) + " um" if len(widths) == 1 else None
    direction = "east-west" if horizontal else "north-south"
    figures.out(f"Straps: {len(straps)}, running {direction}", f"Width: {figures.derivable(width)}")

    # ---- nets of the straps ------------------------------------------

    # The obstruction carries no net. The grid lays M8 and M9 out with one
    # offset and pitch, so a strap's lower edge falls on the left-edge series
    # of its own net's M9 pins, and on no other net's.
    series = {net: supply_series(macro, net) for net in SUPPLY_NETS}
    owners = {}
    for rect in straps:
        lower = rect[1] if horizontal else rect[0]
        matches = []
        for net, pins in series.items():
            if pins["pitch"] is None:
                continue
            step = (lower - pins["first"]) / pins["pitch"]
            if step == step.to_integral_value() and 0 <= step < pins["count"]:
                matches.append(net)
        owners[rect] = matches[0] if len(matches) == 1 else None
    figures.out("Net of each strap: its lower edge lies on that net's M9 pin series (first left edge + pitch k)", "")

    rows = []
    if None in owners.values():
        extents = sorted({(rect[0], rect[2]) if horizontal else (rect[1], rect[3]) for rect in straps})
        figures.out(f"Nets of the straps: {figures.derivable(None)}")
        for low, high in extents:
            edges = sorted((rect[1] if horizontal else rect[0]) for rect in straps
                           if ((rect[0], rect[2]) if horizontal else (rect[1], rect[3])) == (low, high))
            rows.append(["?", len(edges), span(low, high, 3), ", ".join(fixed(edge, 3) for edge in edges)])
    else:
        for net in SUPPLY_NETS:
            mine = [rect for rect in straps if owners[rect] == net]
            extents = {(rect[0], rect[2]) if horizontal else (rect[1], rect[3]) for rect in mine}
            extent = span(*extents.pop(), 3) if len(extents) == 1 else None
            edges = sorted((rect[1] if horizontal else rect[0]) for rect in mine)
            rows.append([net, len(mine), figures.derivable(extent), ", ".join(fixed(edge, 3) for edge in edges)])
    along, across = ("x", "y") if horizontal else ("y", "x")
    figures.out(*layout(["Net", "Straps", f"{along} extent (um)", f"{across} lower edges (um)"], rows))

    # ---- channels for the top ----------------------------------------
    intervals = [(rect[1], rect[3]) if horizontal else (rect[0], rect[2]) for rect in straps]
    gaps = pair_gaps(intervals)
    channel = f"{trimmed(gaps[1])} um between strap pairs, {trimmed(gaps[0])} um within a pair" if gaps else None
    figures.out("", f"M8 channels: {figures.derivable(channel)}")


def supply_figures(figures, macro):
    figures.heading("4 Supply pins")
    nets = sorted(SUPPLY_NETS, key=lambda net: supply_series(macro, net)["first"])
    rows = []
    intervals = []
    for net in nets:
        pins = supply_series(macro, net)
        intervals += [(rect[0], rect[2]) for rect in pins["rects"]]
        layers = ", ".join(pins["layers"])
        size = f"{trimmed(pins['size'][0])} x {trimmed(pins['size'][1])} um" if pins["size"] else None
        formula = None
        if pins["pitch"] is not None:
            formula = (f"x {trimmed(pins['first'])} + {trimmed(pins['pitch'])} k (left edge), "
                       f"k = 0 to {pins['count'] - 1}")
        elif pins["count"] == 1:
            formula = f"x {trimmed(pins['first'])} (left edge)"
        rows_text = span(*pins["rows"], 3, "y ") if pins["rows"] else None
        rows.append([net, pins["count"], layers, figures.derivable(size), figures.derivable(formula),
                     figures.derivable(rows_text)])
    figures.out(*layout(["Pin", "Straps", "Layer", "Size", "Left edges", "y range"], rows))
    gaps = pair_gaps(intervals)
    channel = f"{trimmed(gaps[1])} um between pin pairs, {trimmed(gaps[0])} um within a pair" if gaps else None
    figures.out("", f"M9 channels: {figures.derivable(channel)}")


def clock_figures(figures, models):
    figures.heading("5 Clock")

    # clk is a rising-edge clock, so the insertion is the cell_rise of the
    # clock tree path arcs. Their cell_fall is the falling edge, which no
    # register uses.
    rows = []
    for corner, late, early in CORNERS:
        model = models[late]
        capacitance = fixed(model.capacitance("clk"), 1)
        shortest = model.clock_tree_path("min_clock_tree_path")
        longest = model.clock_tree_path("max_clock_tree_path")
        rows.append([corner, capacitance,
                     figures.derivable(fixed(shortest, 1) if shortest is not None else None),
                     figures.derivable(fixed(longest, 1) if longest is not None else None)])
    figures.out(*layout(["Corner", "clk pin (fF)", "Minimum (ps)", "Maximum (ps)"], rows))


def constraint(model, name, timing_type):
    """Larger of the rise and fall constraint of a pin's arc against clk."""
    arcs = [timing for timing in model.arcs(name, timing_type) if timing.attributes.get("related_pin") == "clk"]
    if not arcs:
        return "none"
    if len(arcs) > 1:
        return None
    values = []
    for kind in ("rise_constraint", "fall_constraint"):
        if arcs[0].child(kind):
            table = model.table(arcs[0], kind)
            if len(table) != 1:
                return None
            values.append(table[0])
    return max(values) if values else None


def input_figures(figures, models):
    figures.heading("6.2 Setup and hold arcs against clk (ps)")

    # The constraint tables are scalar. A pin's figure is the larger of its
    # rise and fall constraint, the harder one for setup and for hold alike,
    # and a bus gives the range over its bits that have arcs.
    header = ["Group"]
    for corner, late, early in CORNERS:
        header += [f"Setup, {corner}", f"Hold, {corner}"]
    rows = []
    unarced = set()
    for label, pattern in INPUT_GROUPS:
        names = group_pins(models[CORNERS[0][1]].pins, pattern)
        if not names:
            raise ViewError(f"the models have no pins of the group {label}")
        row = [label]
        arced = set(names)
        for corner, late, early in CORNERS:
            for timing_type in ("setup_rising", "hold_rising"):
                values = [(name, constraint(models[late], name, timing_type)) for name in names]
                for name, value in values:
                    if value == "none":
                        arced.discard(name)
                        unarced.add(name)
                kept = [value for name, value in values if value != "none"]
                if not kept or None in kept:
                    row.append(figures.derivable(None))
                else:
                    row.append(span(min(kept), max(kept), 1))
        # label with the bits that have arcs
        bits = [bit_of(name) for name in arced]
        if arced != set(names) and None not in bits:
            row[0] = bus_label(label, bits)
        rows.append(row)
    figures.out(*layout(header, rows))
    figures.out("", f"Inputs without arcs: {', '.join(sorted(unarced)) or 'none'}")


def table_kinds(timing):
    return sorted(group.kind for group in timing.children)


def output_figures(figures, models):
    figures.heading("6.2 Early clock-to-output moves (ps)")

    # The early model moves each clock-to-output table by a constant, to the
    # last digit written. The move is late less early over every entry of
    # cell_rise and cell_fall, and the range spans all outputs.
    rows = []
    for corner, late, early in CORNERS:
        late_model, early_model = models[late], models[early]
        if set(late_model.pins) != set(early_model.pins):
            raise ViewError(f"{late} and {early} have different pins")
        moves = []
        other_changes = 0
        for name in sorted(late_model.pins):
            late_arcs = late_model.pins[name].child("timing")
            early_arcs = early_model.pins[name].child("timing")
            if len(late_arcs) != len(early_arcs):
                raise ViewError(f"{name} has different arcs in {late} and {early}")
            for late_arc, early_arc in zip(late_arcs, early_arcs):
                if late_arc.attributes != early_arc.attributes or table_kinds(late_arc) != table_kinds(early_arc):
                    raise ViewError(f"{name} has different arcs in {late} and {early}")
                moving = late_arc.attributes.get("timing_type") == "rising_edge"
                for kind in table_kinds(late_arc):
                    late_values = late_model.table(late_arc, kind)
                    early_values = early_model.table(early_arc, kind)
                    if moving and kind in ("cell_rise", "cell_fall"):
                        moves += [high - low for high, low in zip(late_values, early_values)]
                    elif late_values != early_values:
                        other_changes += 1
        move = span(min(moves), max(moves), 1) if moves else None
        same = "yes" if other_changes == 0 else f"no, {other_changes} tables differ"
        rows.append([corner, figures.derivable(move), same])
    figures.out(*layout(["Corner", "Move, late less early", "Other arcs equal in both models"], rows))


def budget_figures(figures, sdc_path):
    figures.heading("6.1 Port budgets from the functional SDC (ps)")
    text = read_view(sdc_path)
    delays = {}
    references = set()
    for line in text.splitlines():
        match = re.match(r"set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)\[get_ports \{([^}]+)\}\]\s*$", line)
        if not match:
            continue
        direction = "in" if match.group(1) == "input" else "out"
        options = match.group(3)
        bound = "max" if "-max" in options else "min" if "-min" in options else None
        if bound is None:
            raise ViewError(f"{sdc_path}: port delay without -max or -min: {line}")
        reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", options)
        references.add(reference.group(1) if reference else "clk")
        for port in match.group(4).split():
            delays.setdefault((port, direction, bound), []).append(Decimal(match.group(2)))
    if not delays:
        raise ViewError(f"{sdc_path}: no set_input_delay or set_output_delay")

    # ---- budgets per datasheet row -----------------------------------
    rows = []
    for label, direction, pattern in BUDGET_GROUPS:
        row = [label, direction]
        for bound in ("max", "min"):
            values = [value for (port, way, limit), found in delays.items()
                      if way == direction and limit == bound and re.fullmatch(pattern, port) for value in found]
            row.append(span(min(values), max(values), 0) if values else figures.derivable(None))
        rows.append(row)
    figures.out(*layout(["Ports", "Direction", "Maximum", "Minimum"], rows))

    # ---- environment -------------------------------------------------
    loads = {Decimal(value) for value in re.findall(r"set_load -pin_load (-?[\d.]+)", text)}
    drivers = set(re.findall(r"set_driving_cell -lib_cell (\S+)", text))
    load = span(min(loads), max(loads), 1) + " fF" if loads else None
    figures.out("", f"Reference pin: {', '.join(sorted(references))}",
                f"Output load: {figures.derivable(load)}",
                f"Input driving cell: {', '.join(sorted(drivers)) or figures.derivable(None)}")


# ======================================================================
# Session
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Prints the integration datasheet's figures from a views folder.")
    parser.add_argument("views", type=Path, help="folder holding bsf.lef, the four Liberty models and bsf_func.sdc")
    views = parser.parse_args().views

    try:
        absent = [name for name in VIEW_FILES if not (views / name).is_file()]
        if absent:
            raise ViewError(f"{views} lacks {', '.join(absent)}")
        # ---- views ---------------------------------------------------
        macro = parse_lef(views / "bsf.lef")
        models = {name: Model(views / name) for corner in CORNERS for name in corner[1:]}


        # ---- figures in datasheet order ------------------------------
        figures = Figures()
        figures.out(f"Datasheet figures from {views}")
        pin_figures(figures, macro)
        strap_figures(figures, macro)
        supply_figures(figures, macro)
        clock_figures(figures, models)
        budget_figures(figures, views / "bsf_func.sdc")
        input_figures(figures, models)
        output_figures(figures, models)
    except ViewError as error:
        sys.exit(f"datasheet_figures: {error}")
    except InvalidOperation:
        sys.exit("datasheet_figures: a view holds a number that does not parse")

    print("\n".join(figures.lines))
    if figures.missing:
        sys.exit(f"datasheet_figures: {figures.missing} figures are {NOT_DERIVABLE}")


if __name__ == "__main__":
    main()
