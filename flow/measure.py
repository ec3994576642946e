#!/usr/bin/env python3
# ----------------------------------------------------------------------
# measure.py: clock tree, hold repair and power report tables
# ----------------------------------------------------------------------

import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

HOLD_CORNERS = ("SS", "FF")
HOLD_MODES = ("func", "shift", "capture")
TREE_CORNERS = ("SS", "TT", "FF")
TIE_PS = 0.05
CORNER_NAMES = {"SS": "SS aged", "TT": "TT", "FF": "FF"}
CLASS_ORDER = ("port input", "SRAM input", "scan input", "register input", "port output", "other endpoint",
               "unconstrained")
POWER_CLASSES = (
    ("clock_buffer", "clock buffers"),
    ("clock_gate", "clock gates"),
    ("register", "registers"),
    ("logic", "combinational logic"),
    ("hold", "hold cells"),
    ("sram", "SRAMs"),
    ("physical", "taps and fill"),
)


def fail(message):
    sys.exit(f"measure: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def table(path, columns, allow_empty=False):
    with open(need(path), newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        rows = list(reader)
        header = reader.fieldnames or []
    if not rows and not allow_empty:
        fail(f"{path} has no rows")
    missing = set(columns) - set(header)
    if missing:
        fail(f"{path} lacks the columns {', '.join(sorted(missing))}")
    return rows


def number(text):
    return math.inf if text in ("inf", "-") else float(text)


def layout(header, rows, aligns=None):
    """Rows of a table under a ruled header, columns padded to their width."""
    cells = [[str(item) for item in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for position, row in enumerate(cells):
        lines.append("  ".join(f"{item:{align}{width}}" for item, align, width in zip(row, aligns, widths)).rstrip())
        if position == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


class Report:
    def __init__(self, path, title, origin):
        self.path = path
        self.lines = [origin, "", title, "=" * len(title), ""]

    def section(self, title):
        self.lines += [title, "-" * len(title), ""]

    def text(self, *paragraphs):
        for paragraph in paragraphs:
            self.lines += [paragraph, ""]

    def table(self, sentence, header, rows, aligns=None):
        if not rows:
            fail(f"{self.path.name}: the table after '{sentence}' has no rows")
        self.lines += [sentence, ""] + layout(header, rows, aligns) + [""]

    def write(self):
        self.path.write_text("\n".join(self.lines).rstrip() + "\n")
        print(f"measure: wrote {self.path}")


# ======================================================================
# Hold cells
# ======================================================================

KIND_CLASS = {"sram": "SRAM input", "scan": "scan input", "register": "register input",
              "port_output": "port output", "other": "other endpoint", "unconstrained": "unconstrained"}


def hold_class(row, beyond):
    kinds = set(filter(None, row["endpoint_kinds"].split(",")))
    if row["port_source"] == "1":
        return "port input"
    for kind in ("sram", "scan", "register"):
        if kind in kinds:
            return KIND_CLASS[kind]
    if kinds == {"logic"}:
        if beyond not in KIND_CLASS:
            fail(f"hold cell {row['cell']} has no endpoint beyond its logic")
        return KIND_CLASS[beyond]
    if "port_output" in kinds:
        return "port output"
    fail(f"hold cell {row['cell']} reaches no endpoint")


def hold_report(work, out, origin):
    columns = ("cell", "master", "area_um2", "port_source", "endpoint_kinds", "endpoints", "slack_ps", "worst_endpoint",
               "beyond_kind", "beyond_endpoint")
    sessions = {(corner, mode): table(work / f"hold_{corner}_{mode}.tsv", columns)
                for corner in HOLD_CORNERS for mode in HOLD_MODES}
    cells = sessions[("SS", "func")]
    names = [row["cell"] for row in cells]
    slacks = {}
    for key, rows in sessions.items():
        if [row["cell"] for row in rows] != names:
            fail(f"the hold cells of {key[0]} {key[1]} differ from those of SS func")
        slacks[key] = [number(row["slack_ps"]) for row in rows]

    binding = []
    labels = []
    for index in range(len(cells)):
        key = min(slacks, key=lambda key: slacks[key][index])
        least = slacks[key][index]
        binding.append(key if math.isfinite(least) else None)
        tied = [(corner, mode) for corner in HOLD_CORNERS for mode in HOLD_MODES
                if math.isfinite(least) and slacks[(corner, mode)][index] <= least + TIE_PS]
        labels.append(" / ".join(f"{'+'.join(mode for other, mode in tied if other == corner)} {CORNER_NAMES[corner]}"
                                 for corner in HOLD_CORNERS if any(other == corner for other, _ in tied))
                      or "unconstrained")
    classes = [hold_class(row, sessions[binding[index] or ("SS", "func")][index]["beyond_kind"])
               for index, row in enumerate(cells)]
    mixed = sum(1 for row in cells if len(row["endpoint_kinds"].split(",")) > 1)
    through_logic = sum(1 for row in cells if row["endpoint_kinds"] == "logic" and row["port_source"] != "1")

    report = Report(out / "measure_hold.txt", "Hold repair on the final database", origin)
    report.text(f"The final database holds {len(cells)} hold cells (instances named hold*).")

    report.section("1. Hold cells by protected endpoint")
    report.text(
        "Each hold cell is walked forward through buffers and hold cells to the pins that the chain ends on, and "
        "backward through buffers and hold cells to its source. A cell whose source is an input port counts as "
        "port input. Otherwise it counts by the first endpoint kind it reaches in this order: an SRAM pin, the SI "
        "pin of a flop, another data pin of a flop (register input), an output port. A chain that ends only on "
        "logic gates counts by the endpoint of the worst hold path through the cell in the binding session "
        f"(section 2). Of the cells, {mixed} reach more than one kind of pin, and {through_logic} are counted "
        "through logic.")
    area = collections.Counter()
    count = collections.Counter(classes)
    for row, name in zip(cells, classes):
        area[name] += float(row["area_um2"])
    rows = [[name, count[name], f"{area[name]:.2f}"] for name in CLASS_ORDER if count[name]]
    rows.append(["total", len(cells), f"{sum(area.values()):.2f}"])
    report.table("The hold cells are counted below by the endpoint they protect.",
                 ["Endpoint", "Cells", "Area (um2)"], rows)

    report.section("2. Binding mode and corner")
    sessions_text = ", ".join(f"{mode} at {CORNER_NAMES[corner]}" for corner in HOLD_CORNERS for mode in HOLD_MODES)
    report.text(
        "Each mode and corner was timed in a session of its own, with the sign-off SPEF of the corner and the "
        f"mode's SDC ({sessions_text}). The hold slack of a cell is the least hold slack among its endpoints. "
        "The mode and corner with the least such slack is taken as the one that binds the cell. A cell whose "
        "endpoints no session constrains is counted as unconstrained.")
    keys = [(mode, corner) for corner in HOLD_CORNERS for mode in HOLD_MODES]
    order = sorted(set(labels))
    rows = []
    for label in order:
        tally = collections.Counter(classes[index] for index, item in enumerate(labels) if item == label)
        rows.append([label] + [tally[name] for name in CLASS_ORDER] + [sum(tally.values())])
    rows.append(["total"] + [classes.count(name) for name in CLASS_ORDER] + [len(cells)])
    used = [position for position, name in enumerate(CLASS_ORDER) if classes.count(name)]
    rows = [[row[0]] + [row[1 + position] for position in used] + [row[-1]] for row in rows]
    report.text(
        f"Sessions whose slack is within {TIE_PS} ps of the least tie, and a cell is then counted under every "
        f"mode that ties. All three modes tie at the binding corner for "
        f"{sum(1 for label in labels if label.startswith('func+shift+capture '))} cells.")
    report.table("The cells are counted below by the mode and corner that bind them, and by endpoint.",
                 ["Binding"] + [CLASS_ORDER[position] for position in used] + ["total"], rows)

    rows = []
    for mode, corner in keys:
        values = slacks[(corner, mode)]
        finite = [value for value in values if math.isfinite(value)]
        if not finite:
            fail(f"no hold cell endpoint is constrained in {mode} at {corner}")
        rows.append([mode, CORNER_NAMES[corner], len(finite), f"{min(finite):.1f}",
                     f"{sorted(finite)[len(finite) // 2]:.1f}", sum(1 for value in finite if value < 20.0)])
    report.table("The hold slack at the cells' endpoints in each session is summarized below (ps).",
                 ["Mode", "Corner", "Cells timed", "Least", "Median", "Under 20 ps"], rows)

    report.section("3. Hold cells by master")
    by_master = collections.defaultdict(lambda: [0, 0.0])
    for row in cells:
        by_master[row["master"]][0] += 1
        by_master[row["master"]][1] += float(row["area_um2"])
    rows = [[master, tally, f"{total:.2f}"] for master, (tally, total) in sorted(by_master.items())]
    rows.append(["total", len(cells), f"{sum(total for _, total in by_master.values()):.2f}"])
    report.table("The hold cells are counted below by master, with their cell area.",
                 ["Master", "Cells", "Area (um2)"], rows)
    report.write()
    between = sum(1 for name in classes if name in ("scan input", "register input"))
    return {row["cell"] for row, name in zip(cells, classes) if name == "scan input"}, between


# ======================================================================
# Clock tree
# ======================================================================

def load_tree(work):
    tree = {row["cell"]: row for row in table(work / "tree.tsv", ("cell", "master", "kind", "level", "parent", "arrival_max_ps"))}
    sinks = {corner: table(work / f"sinks_{corner}.tsv", ("pin", "kind", "level", "driver", "arrival_min_ps", "arrival_max_ps"))
             for corner in TREE_CORNERS}
    return tree, sinks


def ancestors(tree, cell):
    chain = []
    while cell != "-":
        if cell not in tree:
            fail(f"tree cell {cell} has no entry in tree.tsv")
        chain.append(cell)
        cell = tree[cell]["parent"]
    return chain


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    return {"L": "LVT", "R": "RVT", "SL": "SLVT"}[found[1]] if found else "-"


def tree_kind_of(tree, master):
    return "gate" if master.startswith("ICG") else "inverter" if master.startswith("INV") else "buffer"


def tree_report(work, out, origin):
    tree, sinks = load_tree(work)
    registers = [row for row in sinks["SS"] if row["kind"] == "register"]
    if not registers:
        fail("no register clock pins below clk")
    report = Report(out / "measure_tree.txt", "Clock tree on the final database", origin)
    buffers = [row for row in tree.values() if row["kind"] == "buffer"]
    gates = [row for row in tree.values() if row["kind"] == "gate"]
    report.text(
        f"The tree is walked from the clk port through buffers, inverters and clock gates. It holds {len(buffers)} "
        f"buffers and inverters and {len(gates)} clock gates, and clocks {len(registers)} register pins and "
        f"{sum(1 for row in sinks['SS'] if row['kind'] == 'sram')} SRAM pins.")

    report.section("1. Levels")
    report.text("The level of a clock pin is the number of buffers and gates between it and the clk port.")
    levels = collections.Counter((row["kind"], int(row["level"])) for row in sinks["SS"])
    rows = [[level, levels[("register", level)], levels[("sram", level)], levels[("other", level)]]
            for level in sorted({level for _, level in levels})]
    report.table("Clock pins are counted below by level.", ["Level", "Registers", "SRAMs", "Other"], rows)
    path_gates = collections.Counter(sum(1 for cell in ancestors(tree, row["driver"]) if tree[cell]["kind"] == "gate")
                                     for row in registers)
    rows = [[gates_on, path_gates[gates_on]] for gates_on in sorted(path_gates)]
    report.table("Register clock pins are counted below by the clock gates on their path.", ["Gates", "Registers"], rows)

    report.section("2. Cells")
    masters = collections.Counter(row["master"] for row in tree.values())
    rows = []
    for master in sorted(masters, key=lambda name: (tree_kind_of(tree, name), name)):
        size = re.match(r"^[A-Z]+(x[0-9a-z]+)", master)
        rows.append([master, tree_kind_of(tree, master), size[1] if size else "-", vt_of(master), masters[master]])
    rows.append(["total", "", "", "", len(tree)])
    report.table("The tree's cells are counted below by master.", ["Master", "Kind", "Size", "Vt", "Cells"], rows,
                 ["<", "<", "<", "<", ">"])
    named = sum(1 for row in buffers if re.match(r"^(clkbuf|clkload)", row["cell"]))
    report.text(f"Of the tree's buffers, {named} are named clkbuf* or clkload* and {len(buffers) - named} carry other names.")
    by_level = collections.Counter((int(row["level"]), row["kind"]) for row in tree.values())
    rows = [[level, by_level[(level, "buffer")], by_level[(level, "gate")]]
            for level in sorted({level for level, _ in by_level})]
    report.table("The tree's cells are counted below by their level.", ["Level", "Buffers", "Gates"], rows)

    report.section("3. Insertion delay and skew")
    report.text(
        "Each corner was loaded in a session of its own with its sign-off SPEF, the func SDC and the derates of "
        "the corner's role. Insertion is the late arrival of the rising clock edge at a register clock pin, and "
        "the skew is the spread of that insertion over all register clock pins.")
    rows = []
    for corner in TREE_CORNERS:
        pins = [row for row in sinks[corner] if row["kind"] == "register"]
        if len(pins) != len(registers):
            fail(f"{corner} has {len(pins)} register clock pins against {len(registers)} at SS")
        late = [float(row["arrival_max_ps"]) for row in pins]
        early = [float(row["arrival_min_ps"]) for row in pins]
        rows.append([CORNER_NAMES[corner], f"{min(early):.1f}", f"{min(late):.1f}", f"{max(late):.1f}",
                     f"{max(late) - min(late):.1f}"])
    report.table("Register clock insertion at each corner is given below (ps).",
                 ["Corner", "Early min", "Late min", "Late max", "Skew"], rows)

    report.section("4. Clock wires")
    wires = table(work / "clock_wires.tsv", ("net", "kind", "layer", "length_um"))
    lengths = collections.defaultdict(float)
    for row in wires:
        lengths[(row["kind"], row["layer"])] += float(row["length_um"])
    layers = sorted({row["layer"] for row in wires}, key=lambda name: int(name[1:]))
    groups = [("M4 and below", [layer for layer in layers if int(layer[1:]) <= 4])] + \
        [(layer, [layer]) for layer in ("M5", "M6", "M7")] + \
        [("M8 and above", [layer for layer in layers if int(layer[1:]) >= 8])]
    rows = []
    for name, members in groups:
        upper = sum(lengths[("upper", layer)] for layer in members)
        leaf = sum(lengths[("leaf", layer)] for layer in members)
        rows.append([name, f"{upper:.1f}", f"{leaf:.1f}", f"{upper + leaf:.1f}"])
    upper = sum(value for (kind, _), value in lengths.items() if kind == "upper")
    leaf = sum(value for (kind, _), value in lengths.items() if kind == "leaf")
    rows.append(["total", f"{upper:.1f}", f"{leaf:.1f}", f"{upper + leaf:.1f}"])
    report.text("Lengths are summed over the routed segments of every net of the tree. A leaf net drives at least one "
                "register clock pin, and the other nets are upper nets.")
    report.table("Routed clock wire is given below by layer (um).", ["Layer", "Upper nets", "Leaf nets", "Total"], rows)
    rows = [[layer, f"{lengths[('upper', layer)]:.1f}", f"{lengths[('leaf', layer)]:.1f}"] for layer in layers]
    report.table("The same wire is given below for each layer (um).", ["Layer", "Upper nets", "Leaf nets"], rows)
    unloaded = table(work / "clock_unloaded.tsv", ("net", "driver", "master"), allow_empty=True)
    if unloaded:
        report.text(f"{len(unloaded)} clock nets of the tree drive no load and have no wire, so they are left out above: "
                    + ", ".join(f"{row['net']} (driven by {row['driver']}, {row['master']})" for row in unloaded) + ".")
    else:
        report.text("Every clock net of the tree drives a load.")
    report.write()


# ======================================================================
# Scan links
# ======================================================================

def link_report(work, out, origin, scan_holds):
    tree, sinks = load_tree(work)
    clock = {row["pin"]: row for row in sinks["SS"]}
    links = table(work / "scan_paths.tsv", ("chain", "index", "launch", "capture", "cells", "hold_cells",
                                             "hold_delay_ps", "path_delay_ps"))
    rows_out = []
    histogram = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0, 0.0])
    uneven = 0
    for link in links:
        ends = []
        for flop in (link["launch"], link["capture"]):
            pin = clock.get(f"{flop}/CLK")
            if pin is None:
                fail(f"{flop}/CLK is not on the clock tree")
            ends.append((pin, ancestors(tree, pin["driver"])))
        shared = [cell for cell in ends[0][1] if cell in set(ends[1][1])]
        if not shared:
            fail(f"{link['launch']} and {link['capture']} share no tree cell")
        common = shared[0]
        levels = [pin_chain.index(common) for _, pin_chain in ends]
        delays = [float(pin["arrival_max_ps"]) - float(tree[common]["arrival_max_ps"]) for pin, _ in ends]
        entry = histogram[max(levels)]
        entry[0] += 1
        entry[1] += sum(delays)
        entry[2] = max(entry[2], sum(delays))
        holds = int(link["hold_cells"])
        entry[3] += 1 if holds else 0
        entry[4] += holds
        entry[5] += float(link["hold_delay_ps"])
        if levels[0] != levels[1]:
            uneven += 1
        rows_out.append([link["chain"], link["index"], link["launch"], link["capture"], ends[0][0]["driver"],
                         ends[1][0]["driver"], common, levels[0], levels[1], f"{delays[0]:.2f}", f"{delays[1]:.2f}",
                         holds, link["hold_delay_ps"], link["path_delay_ps"]])

    with open(out / "measure_scan_links.tsv", "w") as handle:
        handle.write("\t".join(["chain", "index", "launch", "capture", "launch_leaf", "capture_leaf", "common_node",
                                "launch_levels", "capture_levels", "launch_uncommon_ps", "capture_uncommon_ps",
                                "hold_cells", "hold_delay_ps", "path_delay_ps"]) + "\n")
        for row in rows_out:
            handle.write("\t".join(str(item) for item in row) + "\n")

    report = Report(out / "measure_scan_links.txt", "Scan links on the final database", origin)
    report.text(
        f"A scan link runs from a flop's QN to the SI pin of the next flop in the chain order (scan_order.txt "
        f"from the clock tree stage, or scan_chains.txt from placement in a build without it). The run's "
        f"{len(links)} links are traced through buffers, hold cells and inverters on the final database, with "
        "SS aged timing in the func mode and the sign-off SS SPEF.")
    report.section("1. Method")
    report.text(
        "The leaf buffer of each end is the tree cell that drives its clock pin. The common node is the lowest "
        "tree cell whose output reaches both clock pins. The uncommon levels on a side are the tree cells below "
        "the common node on the path to that side's clock pin, so two flops on one leaf buffer give 0/0. The "
        "uncommon delay is the late arrival at the clock pin less the late arrival at the common node's output, "
        "summed over both sides. The hold cell delay is the early delay of the hold cells on the link, input pin "
        "to output pin, worse of rise and fall. The per-link table is measure_scan_links.tsv.")
    report.section("2. Uncommon clock path")
    rows = []
    for key in sorted(histogram):
        count, delay, worst, linked, holds, hold_delay = histogram[key]
        rows.append([key, count, f"{delay / count:.1f}", f"{worst:.1f}", linked, holds,
                     f"{hold_delay / linked:.1f}" if linked else "-"])
    total = [sum(entry[index] for entry in histogram.values()) for index in range(6)]
    rows.append(["total", total[0], f"{total[1] / total[0]:.1f}", f"{max(entry[2] for entry in histogram.values()):.1f}",
                 total[3], total[4], f"{total[5] / total[3]:.1f}" if total[3] else "-"])
    report.table(
        "Links are counted below by their uncommon levels (the deeper side), with the mean and worst uncommon "
        "delay at SS aged (ps), the links that carry hold cells, those cells, and their mean delay per link (ps).",
        ["Levels", "Links", "Mean delay", "Worst delay", "Links with hold", "Hold cells", "Hold delay"], rows)
    report.text(
        f"Of the links, {uneven} have uncommon paths of unequal levels on the two sides. The links carry {total[4]} "
        f"hold cells with {total[5] / 1e3:.1f} ns of early delay in all, and the hold walk of the hold report counts "
        f"{len(scan_holds)} cells as scan input.")
    report.write()


# ======================================================================
# Power and area
# ======================================================================

def power_report(work, out, origin, signoff, limits):
    classes = {row["instance"]: row for row in table(work / "instances.tsv", ("instance", "master", "class", "area_um2"))}
    source = need(Path(signoff) / "power" / "instances.tsv")
    rows = table(source, ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
    names = collections.Counter(row["instance"] for row in rows)
    repeated = {name: count for name, count in names.items() if count > 1}
    identical = len(rows) - len({tuple(row.values()) for row in rows})
    unknown = [name for name in names if name not in classes]
    if unknown:
        fail(f"{len(unknown)} instances of {source} are not in the database, first {unknown[0]}")
    absent = [name for name in classes if name not in names]
    if absent:
        fail(f"{len(absent)} instances of the database are not in {source}, first {absent[0]}")

    summary = json.loads(need(Path(signoff) / "report.json").read_text())
    figures = summary.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{signoff}/report.json has no power_mw figure")
    macro_mw = tomllib.loads(need(limits).read_text()).get("power", {}).get("macro_mw")
    if not macro_mw:
        fail(f"{limits} sets no power.macro_mw")

    seen = set()
    power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        if row["instance"] in seen:
            continue
        seen.add(row["instance"])
        entry = power[classes[row["instance"]]["class"]]
        entry[0] += 1
        for index, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), 1):
            entry[index] += float(row[column])
    table_mw = sum(entry[4] for entry in power.values()) * 1e3
    copies = collections.Counter(row["master"] for row in classes.values() if row["class"] == "sram")
    allowance = sum(macro_mw.get(master, 0.0) * count for master, count in copies.items())

    report = Report(out / "measure_power.txt", "Power and area by class", origin)
    report.text(
        f"Power is read from sign-off's per-instance table ({source}), which sign-off wrote at TT on the "
        "workload with the TT SPEF and the simulated activity. This report sorts its rows by class and does not "
        "time or simulate the design again. Switching power stands with the instance that drives the net, so the "
        "clock nets' switching is the switching of the clock buffers and gates, and the net of the clk port, "
        "which no instance drives, is left out.")

    report.section("1. Per-instance table")
    lines = [
        ["rows", len(rows)],
        ["distinct instances", len(names)],
        ["instance names given more than once", len(repeated)],
        ["rows repeated exactly", identical],
        ["total of the table", f"{table_mw:.3f} mW"],
        ["sign-off total (report.json power_mw)", f"{figures['power_mw']:.3f} mW"],
        ["difference", f"{figures['power_mw'] - table_mw:.3f} mW"],
        ["power.macro_mw over the SRAM copies", f"{allowance:.3f} mW"],
    ]
    report.table("The table is compared below with sign-off's total.", ["Item", "Value"], lines)
    rows_macro = [[master, copies[master], f"{macro_mw.get(master, 0.0):.3f}",
                   f"{macro_mw.get(master, 0.0) * copies[master]:.3f}"] for master in sorted(copies)]
    report.table(
        "Sign-off adds power.macro_mw of its limits to each SRAM copy after it writes the table. The additions "
        "are given below.", ["Master", "Copies", "mW each", "mW"], rows_macro)

    report.section("2. Power by class")
    body = []
    for name, label in POWER_CLASSES:
        count, internal, switching, leakage, total = power[name]
        body.append([label, count, f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.4f}",
                     f"{total * 1e3:.3f}", f"{100 * total * 1e3 / table_mw:.1f}"])
    clock = [sum(power[name][index] for name in ("clock_buffer", "clock_gate")) for index in range(5)]
    body.append(["clock tree", clock[0], f"{clock[1] * 1e3:.3f}", f"{clock[2] * 1e3:.3f}", f"{clock[3] * 1e3:.4f}",
                 f"{clock[4] * 1e3:.3f}", f"{100 * clock[4] * 1e3 / table_mw:.1f}"])
    everything = [sum(entry[index] for entry in power.values()) for index in range(5)]
    body.append(["total", everything[0], f"{everything[1] * 1e3:.3f}", f"{everything[2] * 1e3:.3f}",
                 f"{everything[3] * 1e3:.4f}", f"{everything[4] * 1e3:.3f}", "100.0"])
    report.table(
        "Power at TT on the workload is given below by class (mW), without the power.macro_mw additions. The "
        "clock tree row is the sum of the buffer and gate rows.",
        ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"], body)
    report.text(f"The clock nets' switching (driven by clock buffers and gates) is {clock[2] * 1e3:.3f} mW.")
    for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"{signoff}/report.json has no {name} figure")
    groups = [[name.replace("_power_mw", ""), f"{figures[name]:.3f}"]
              for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")]
    report.table("Sign-off's own groups, which include the power.macro_mw additions, are given below for comparison (mW).",
                 ["Group", "mW"], groups)

    report.section("3. Area by class")
    area = collections.defaultdict(lambda: [0, 0.0])
    for row in classes.values():
        area[row["class"]][0] += 1
        area[row["class"]][1] += float(row["area_um2"])
    placed = sum(value for name, (_, value) in area.items() if name != "physical")
    body = []
    for name, label in POWER_CLASSES:
        count, value = area[name]
        share = f"{100 * value / placed:.1f}" if name != "physical" else "-"
        body.append([label, count, f"{value:.2f}", share])
    clock_cells = area["clock_buffer"][0] + area["clock_gate"][0]
    clock_area = area["clock_buffer"][1] + area["clock_gate"][1]
    body.append(["clock tree", clock_cells, f"{clock_area:.2f}", f"{100 * clock_area / placed:.1f}"])
    body.append(["total without taps and fill", sum(area[name][0] for name in area if name != "physical"),
                 f"{placed:.2f}", "100.0"])
    report.table("Cell area is given below by the same classes (um2). Shares leave taps and fill out.",
                 ["Class", "Cells", "Area (um2)", "Share (%)"], body)
    report.write()


# ======================================================================
# Session
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--hold-limit", type=int, required=True)
    args = parser.parse_args()
    work, out = Path(args.work), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    origin = f"Generated by flow/measure.tcl and flow/measure.py from run {args.run}'s build ({args.build}, sign-off {args.signoff})."
    scan_holds, between = hold_report(work, out, origin)
    tree_report(work, out, origin)
    link_report(work, out, origin, scan_holds)
    power_report(work, out, origin, args.signoff, args.limits)

    # ---- hold cell limit ---------------------------------------------

    print(f"measure: {between} hold cells between registers (scan and register input), limit {args.hold_limit}")
    if between > args.hold_limit:
        print(f"measure: {between - args.hold_limit} hold cells between registers over the limit")
        print("FAIL")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
