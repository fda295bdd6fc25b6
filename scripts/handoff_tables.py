#!/usr/bin/env python3

import argparse
import csv
import hashlib
import os
import re
import sys
from collections import OrderedDict

LEVEL_NAMES = {"usw_port": "partition", "usw_top": "top"}
KIND_NAMES = {
    "layout": "layout stream",
    "abstract": "LEF abstract",
    "timing": "Liberty",
    "parasitics": "SPEF",
    "netlist": "netlist",
    "physical_netlist": "netlist with physical cells",
    "constraints": "SDC",
    "pin_order": "pin order",
    "partition_placement": "partition placement",
    "partition_pins": "partition pins in the top",
    "report": "hold and clock-tree report",
    "report_summary": "report figures",
}
SIDES = ["south", "east", "notch ledge", "notch wall", "north", "west", "over the die"]
HORIZONTAL = {"south", "north", "notch ledge", "over the die"}


def fail(text):
    sys.exit(f"handoff_tables: {text}")


def read_csv(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def read_run(folder):
    path = os.path.join(folder, "run.txt")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    run = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"(commit|changed) (\S+)\n?", line)
            if not match:
                fail(f"unparsed line in {path}: {line.strip()}")
            run[match.group(1)] = match.group(2)
    if set(run) != {"commit", "changed"}:
        fail(f"{path} lacks the commit or the count of changed files")
    return run


def tree_state(run):
    changed = int(run["changed"])
    return "clean" if changed == 0 else f"{changed} files changed"


def sha256(path):
    total = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def related_pins(path):
    counts = {}
    pattern = re.compile(r'related_pin\s*:\s*"?([^";\s]+)"?\s*;')
    with open(path, errors="replace") as handle:
        for line in handle:
            for name in pattern.findall(line):
                counts[name] = counts.get(name, 0) + 1
    return counts


def note(kind, level, path, arcs):
    if kind == "layout" and level == "usw_top":
        return "with the partitions' streams merged in; the buffer and replay memories are empty cells, having no drawn view"
    if kind == "layout":
        return "the replay memory is an empty cell, having no drawn view"
    if kind == "netlist":
        return "without FILLER*, TAPCELL* and DECAP* instances"
    if kind == "physical_netlist":
        return "as routed, with fill, tap and decap cells"
    if kind == "timing":
        found = related_pins(path)
        return "; ".join(f"{found.get(clock, 0)} arcs related to {clock}" for clock in arcs)
    if kind == "constraints":
        return "as the final timing reads them"
    return ""


def views(options):
    run = read_run(options.dir)
    manifest = os.path.join(options.dir, "manifest.txt")
    if not os.path.isfile(manifest):
        fail(f"{manifest} is missing")
    rows = []
    problems = []
    with open(manifest) as handle:
        for line in handle:
            fields = line.rstrip("\n").split(":")
            if len(fields) != 6:
                fail(f"unparsed line in {manifest}: {line.strip()}")
            kind, level, corner, mode, path, source = fields
            if kind not in KIND_NAMES:
                fail(f"unknown kind {kind} in {manifest}")
            status = "ok"
            size = 0
            digest = "-"
            text = ""
            if not os.path.isfile(path):
                status = "missing"
            elif os.path.getsize(path) == 0:
                status = "empty"
            else:
                size = os.path.getsize(path)
                digest = sha256(path)
                text = note(kind, level, path, options.arcs)
                if kind == "timing":
                    found = related_pins(path)
                    absent = [clock for clock in options.arcs if found.get(clock, 0) == 0]
                    if absent:
                        status = "no arcs related to " + " or ".join(absent)
            if status != "ok":
                problems.append(f"{path}: {status}")
            rows.append({
                "file": os.path.relpath(path, options.dir), "kind": kind, "level": level,
                "corner": corner, "mode": mode, "bytes": size, "sha256": digest,
                "commit": run["commit"], "tree": tree_state(run), "source": source,
                "check": status, "note": text,
            })

    out = os.path.join(options.dir, "views.csv")
    with open(out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    for problem in problems:
        print(f"handoff_tables: FAIL {problem}")
    print(f"handoff_tables: {len(rows)} views listed in {out}, {len(problems)} failed")
    return 1 if problems else 0


# rst helpers

def table(headers, rows):
    cells = [[re.sub(r"\((\w+_)\)", r"(``\1``)", str(cell)) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), border]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [border, ""]


def section(title):
    return [title, "~" * len(title), ""]


def literal(text):
    return f"``{text}``"


def megabytes(size):
    return f"{int(size) / 1e6:.1f} MB" if int(size) >= 1e5 else f"{int(size) / 1e3:.1f} kB"


def bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_pins(pins, key):
    groups = OrderedDict()
    for pin in pins:
        base, index = bus(pin["pin"])
        groups.setdefault(key(pin) + (base,), []).append((pin, index))
    return groups


def pin_range(base, members):
    indices = sorted(index for _, index in members if index is not None)
    if not indices:
        return literal(base)
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return literal(f"{base}[" + ", ".join(f"{low}:{high}" if low != high else str(low) for low, high in runs) + "]")


def span(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def along(pin):
    return float(pin["x"]) if pin["side"] in HORIZONTAL else float(pin["y"])


def across(pin):
    return float(pin["y"]) if pin["side"] in HORIZONTAL else float(pin["x"])


def pin_rows(pins, with_side, by_interface):
    rows = []
    groups = group_pins(pins, lambda pin: (pin["side"],))
    first_of_interface = {}
    for pin in pins:
        key = (pin["side"], pin["interface"])
        first_of_interface[key] = min(first_of_interface.get(key, along(pin)), along(pin))

    def position(item):
        (side, _), members = item
        interface = members[0][0]["interface"]
        first = min(along(p) for p, _ in members)
        if not by_interface:
            return (SIDES.index(side), first)
        return (SIDES.index(side), first_of_interface[(side, interface)], interface, first)

    ordered = sorted(groups.items(), key=position)
    for (side, base), members in ordered:
        first = members[0][0]
        positions = [along(pin) for pin, _ in members]
        orders = [int(pin["order"]) for pin, _ in members]
        layers = sorted({pin["layer"] for pin, _ in members})
        clocks = sorted({pin["clock"] if pin["clock"] != "-" else "none" for pin, _ in members})
        row = [pin_range(base, members), first["interface"], first["direction"], len(members),
               " ".join(layers), span(positions), span([across(pin) for pin, _ in members]),
               f"{min(orders)} to {max(orders)}" if len(orders) > 1 else str(orders[0]), " ".join(clocks)]
        rows.append(([side] if with_side else []) + row)
    return rows


PIN_HEADERS = ["pins", "interface", "direction", "count", "layer", "along the edge (um)", "across (um)",
               "order", "clock"]


def report_rows(path):
    summary = {"hold": None, "paths": [], "trees": []}
    with open(path, newline="") as handle:
        for fields in csv.reader(handle):
            if fields and fields[0] == "hold" and len(fields) == 4:
                summary["hold"] = fields[1:]
            elif fields and fields[0] == "path" and len(fields) == 7:
                summary["paths"].append(fields[1:])
            elif fields and fields[0] == "tree" and len(fields) == 14:
                summary["trees"].append(fields[1:])
            else:
                fail(f"unparsed line in {path}: {','.join(fields)}")
    if summary["hold"] is None or not summary["trees"]:
        fail(f"{path} lacks the hold figures or the clock trees")
    return summary


def merge_phy_clocks(trees):
    merged = OrderedDict()
    for tree in trees:
        label = tree[0]
        match = re.fullmatch(r"p\d+_(rx|tx)_clk", label)
        key = f"p<N>_{match.group(1)}_clk" if match else label
        merged.setdefault(key, []).append(tree)
    rows = []
    for key, members in merged.items():
        values = list(zip(*members))
        sinks = sorted({int(value) for value in values[3]})
        buffers = sorted({int(value) for value in values[9]})
        levels = sorted({int(value) for value in values[10]})
        count = len(members)
        clock, _, where = key.partition(" ")
        name = literal(clock) + (f" {where}" if where else "") + (f" ({count} domains)" if count > 1 else "")
        rows.append([
            name, members[0][2],
            "/".join(str(value) for value in sinks) + (" each" if count > 1 and len(sinks) == 1 else ""),
            f"{min(float(value) for value in values[4]):.1f}", f"{max(float(value) for value in values[5]):.1f}",
            f"{sum(float(value) for value in values[6]) / count:.1f}", f"{max(float(value) for value in values[7]):.1f}",
            f"{max(float(value) for value in values[8]):.1f}",
            "/".join(str(value) for value in buffers), "/".join(str(value) for value in levels)])
    return rows


def tables(options):
    views_rows = read_csv(os.path.join(options.dir, "views.csv"))
    if not views_rows:
        fail("views.csv lists no view")
    commit = views_rows[0]["commit"]
    tree = views_rows[0]["tree"]
    run = f"commit {commit[:12]}" + ("" if tree == "clean" else f" with {tree} in the working tree")
    failed = [row for row in views_rows if row["check"] != "ok"]
    levels = list(OrderedDict.fromkeys(row["level"] for row in views_rows))

    lines = [".. generated by scripts/handoff_tables.py from the folder that make handoff writes; not edited by hand", ""]

    # views
    lines += section("Hand-off views")
    lines += [f"The hand-off folder is written by ``make handoff`` from the final databases of both levels, "
              f"at {run}. Each Liberty view is written at one corner in a session of its own, from the "
              "functional constraints without the driving cell and with ``scan_clk`` beside the functional "
              "clocks, so it holds the arcs of both modes. The top's view times each partition by the "
              "partition's own view of that corner. The timing views hold no path exception that names an "
              "endpoint or a point on the way, such as the multicycle path to the AXI handshake outputs, so "
              "they are tighter there than the constraints. The folder's list of views also gives the size, the "
              "whole SHA-256 and the source of every file.", ""]
    spefs = OrderedDict()
    for row in views_rows:
        if row["kind"] == "parasitics":
            spefs.setdefault(row["level"], set()).add(row["sha256"])
    alike = [level for level, digests in spefs.items() if len(digests) == 1]
    if alike:
        lines += ["The SPEF files of " + " and of ".join(f"the {LEVEL_NAMES.get(level, level)}" for level in alike)
                  + " are one extraction, written once for each corner, so the corners differ in their cell "
                  "libraries only.", ""]
    if failed:
        lines += ["These views failed their check in this run: "
                  + ", ".join(f"{literal(row['file'])} ({row['check']})" for row in failed) + ".", ""]
    view_rows = []
    for row in views_rows:
        if row["kind"] in ("report", "report_summary"):
            continue
        setting = " ".join(value for value in (row["corner"], row["mode"]) if value not in ("-", ""))
        setting = setting.replace("both", "both modes")
        view_rows.append([literal(row["file"]), LEVEL_NAMES.get(row["level"], row["level"]), KIND_NAMES[row["kind"]],
                          setting, megabytes(row["bytes"]), literal(row["sha256"][:16]),
                          row["note"] if row["check"] == "ok" else row["check"]])
    lines += table(["file", "level", "view", "corner, mode", "size", "SHA-256 (first 16)", "note"], view_rows)
    reports = sorted(row["file"] for row in views_rows if row["kind"] == "report")
    lines += [f"The hold and clock-tree reports stand in ``reports/``, one for each level, mode and corner "
              f"({len(reports)} in all), each with the five worst hold paths in full.", ""]

    # partition pins
    for level in levels:
        pin_file = os.path.join(options.dir, f"{level}.pins.csv")
        pins = read_csv(pin_file)
        signal = [pin for pin in pins if pin["interface"] != "power"]
        power = [pin for pin in pins if pin["interface"] == "power"]
        if level == "usw_port":
            lines += section("Partition pin order")
            sides = OrderedDict.fromkeys(pin["side"] for pin in signal)
            lines += [f"The partition has {len(signal)} signal pins, on its "
                      + " and ".join(sides) + " edges. The table groups each bus on one line, with the "
                      "span of its pins along the edge (x on horizontal edges, y on vertical ones) and their "
                      "order counted from the west or south end, and the buses of each interface stand together. "
                      "Pins of a bus are spread within the span, and buses interleave. The clock is the one that the functional "
                      "constraints time the pin against; unclocked pins are bounded by a largest delay only. "
                      "In shift mode the pins other than the clocks and the test controls are timed against "
                      "``scan_clk``.", ""]
            lines += table(["side"] + PIN_HEADERS, pin_rows(signal, True, True))
        else:
            lines += section("Top pin order")
            lines += [f"The top's die is an L, with the notch at the north-east corner. Its {len(signal)} "
                      "signal pins are given edge by edge, in the same form as the partition's but in order along "
                      "the edge. The notch "
                      "ledge is the notch's horizontal edge and the notch wall its vertical one, and their "
                      "order runs outward from the notch's inner corner.", ""]
            for side in SIDES[:-1]:
                members = [pin for pin in signal if pin["side"] == side]
                if not members:
                    continue
                title = side.capitalize() if side.startswith("notch") else f"{side.capitalize()} edge"
                lines += [f"**{title}** ({len(members)} pins)", ""]
                lines += table(PIN_HEADERS, pin_rows(members, False, False))
        if power:
            names = sorted({pin["pin"] for pin in power})
            layers = sorted({pin["layer"] for pin in power})
            lines += [f"The supplies ({', '.join(literal(name) for name in names)}) are pins over the die "
                      f"on {' and '.join(layers)}, {len(power)} straps in all.", ""]

    # partitions in the top
    if "usw_top" in levels:
        placement = read_csv(os.path.join(options.dir, "usw_top.partitions.csv"))
        lines += section("Partitions in the top")
        lines += ["Each partition instance is placed as below. MX is mirrored about the x axis, so the "
                  "partition's north edge faces south in the top.", ""]
        lines += table(["instance", "orientation", "origin (um)", "lower left (um)", "upper right (um)", "pins"],
                       [[literal(row["instance"]), row["orientation"], f"{row['x']}, {row['y']}",
                         f"{row['x_min']}, {row['y_min']}", f"{row['x_max']}, {row['y_max']}", row["pins"]]
                        for row in placement])
        partition_pins = read_csv(os.path.join(options.dir, "usw_top.partition_pins.csv"))
        lines += ["The partitions' signal pins land in the top as below, by interface, with their span in "
                  "absolute coordinates.", ""]
        groups = OrderedDict()
        for pin in partition_pins:
            groups.setdefault((pin["instance"], pin["interface"], pin["side"]), []).append(pin)
        rows = []
        for (instance, interface, side), members in groups.items():
            horizontal = side in ("south", "north")
            positions = [float(pin["x"] if horizontal else pin["y"]) for pin in members]
            fixed = [float(pin["y"] if horizontal else pin["x"]) for pin in members]
            rows.append((instance, side, min(positions),
                         [literal(instance), interface, side, len(members), " ".join(sorted({pin["layer"] for pin in members})),
                          ("x " if horizontal else "y ") + span(positions), ("y " if horizontal else "x ") + span(fixed)]))
        rows.sort(key=lambda item: (item[0], item[1], item[2]))
        lines += table(["instance", "interface", "side", "pins", "layer", "along the edge (um)", "across (um)"],
                       [row[3] for row in rows])

    # hold and clock trees
    summaries = {}
    for row in views_rows:
        if row["kind"] == "report_summary":
            summaries[(row["level"], row["mode"], row["corner"])] = report_rows(os.path.join(options.dir, row["file"]))
    if not summaries:
        fail("views.csv lists no report figures")
    lines += section("Hold by corner")
    lines += [f"Hold is read from the final layout at {run}, each level, mode and corner in a session of "
              "its own, from the routed netlist and the SPEF of that corner. The top is timed flat, with "
              "each partition's own netlist and parasitics, and in functional mode with the partitions' "
              "own bounds on their clock crossings. Paths into and out of the buffer and replay memories "
              "rest on their typical-only models at every corner, so those figures are estimates.", ""]
    hold_rows = []
    for (level, mode, corner), summary in summaries.items():
        worst, total, count = summary["hold"]
        path = summary["paths"][0] if summary["paths"] else ["-", "-", "-", "-", "-", "-"]
        hold_rows.append([LEVEL_NAMES.get(level, level), mode, corner, worst, total, count,
                          f"{path[2]} to {path[3]}", literal(path[5])])
    lines += table(["level", "mode", "corner", "worst slack (ps)", "total negative (ps)", "violating endpoints",
                    "worst path clocks", "worst endpoint"], hold_rows)

    lines += section("Clock trees by corner")
    lines += [f"The figures are read from the same sessions as hold, at {run}. Insertion is the late arrival "
              "of the active edge at each register or memory clock pin, from the level's port or, inside a "
              "partition, from the partition's pin. Skew is the spread of insertion over the domain, slew the "
              "worst at those pins, and levels count the buffers and inverters between the source and a "
              "pin. ``core_clk`` and ``scan_clk`` are given at the top, inside the partitions and through "
              "both levels. The eight PHY clocks of each direction are given on one line, with the extremes "
              "over the eight. A memory's clock pin counts among the sinks, and its load rests on a "
              "typical-only model, so figures that involve it are estimates.", ""]
    for level in levels:
        rows = []
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                summary = summaries.get((level, mode, corner))
                if summary is None:
                    continue
                for tree in merge_phy_clocks(summary["trees"]):
                    rows.append([mode, corner] + tree)
        lines += [f"**{LEVEL_NAMES.get(level, level).capitalize()}** ({literal(level)})", ""]
        lines += table(["mode", "corner", "domain", "from", "sinks", "least (ps)", "greatest (ps)", "mean (ps)",
                        "skew (ps)", "slew (ps)", "buffers", "levels"], rows)
        earliest = OrderedDict()
        for mode in ("func", "shift"):
            summary = summaries.get((level, mode, "SS"))
            for tree in summary["trees"] if summary else []:
                if tree[0].endswith("(top)"):
                    earliest.setdefault(tree[-2].rsplit("/", 1)[0], []).append(tree[1])
        for register, clocks in earliest.items():
            text = (f"At the top the least insertion of {' and '.join(literal(clock) for clock in clocks)} is at "
                    f"{literal(register)}")
            if register.startswith("u_cfg_clock.u_cfg_div."):
                text += (", the ``cfg_clk`` divider, which the tree clocks six buffer levels ahead of the leaves "
                         "so that the ``cfg_clk`` tree ends about where the ``core_clk`` tree does. The spread at "
                         "the top is therefore wider than the skew between registers that exchange data, which "
                         "each report gives as well")
            lines += [text + ".", ""]

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"handoff_tables: wrote {options.out} from {options.dir}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("views")
    listing.add_argument("--dir", required=True)
    listing.add_argument("--arcs", action="append", default=[])
    writing = commands.add_parser("tables")
    writing.add_argument("--dir", required=True)
    writing.add_argument("--out", required=True)
    options = parser.parse_args()
    return views(options) if options.command == "views" else tables(options)


if __name__ == "__main__":
    sys.exit(main())
