#!/usr/bin/env python3
"""Cells by stage, class and net group, and power by part, of one level."""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

COLUMNS = ["name", "master", "function", "added", "removed", "kind", "class", "root", "root_pin",
           "root_master", "root_kind", "sinks", "sink_kinds", "sink_reach", "root_sinks",
           "root_sink_kinds", "root_reach"]
FUNCTIONS = {"buffer", "gate", "register", "clock gate", "tie", "macro", "physical"}
KINDS = {"cell", "tie", "macro", "physical"}
CLOCK_CLASSES = ["clock tree", "trunk", "clock balance"]

STAGE_LABELS = {
    "1_synth": "synthesis",
    "2_1_floorplan": "floorplan",
    "2_floorplan": "taps and grid",
    "3_1_place_gp_skip_io": "first placement, scan",
    "3_2_place_iop": "pin placement",
    "3_3_place_gp": "global placement",
    "3_4_place_resized": "placement resize",
    "3_5_place_dp": "detailed placement",
    "4_1_cts": "clock tree",
    "5_1_grt": "global route",
    "5_2_route": "detailed route",
    "6_final": "final",
}

# Net groups by the stems that a buffer's loads reach, first match wins.
# Clock and scan pins reach the stems clock and scan.
TOP_GROUPS = [
    ("scan", r"^scan$|^port:scan_out|/scan_(in|en)$"),
    ("clock", r"^clock$|/clk$"),
    ("launch copies", r"^g_tile\[\d+\]\.u_tile/bc_"),
    ("constant row", r"^u_root\.g_tile\[\d+\]\.const_copy|^g_lane\[\d+\]\.u_fraction\.operand_frac|"
                     r"^u_const_table\.row"),
    ("residue broadcast", r"^u_root\.g_tile\[\d+\]\.(q|p|round|slot)_copy|^u_root\.bc_|"
                          r"^g_lane\[\d+\]\.u_fraction\.operand_x|^u_sequencer\.bcast"),
    ("results", r"^result_|^u_output_buffer\.|^port:out_"),
    ("fraction lanes", r"^g_lane\[\d+\]\.u_fraction\."),
    ("input stream", r"^u_input_buffer\.|^port:in_"),
    ("table writes", r"^u_const_table\.u_ram\.u_ram/wd_in$"),
    ("control", r"^u_control\.|^u_sequencer\.|^u_root\.|^u_const_table\.|^u_\w*reset|^port:apb_|/rst_n$|"
                r"^u_result_gate"),
]
TILE_GROUPS = [
    ("scan", r"^scan$|^port:scan_out"),
    ("clock", r"^clock$"),
    ("constant", r"^pin_const$|^select_const$|^lanes\[\d+\]\.u_lane\.factor$|^u_modulus\."),
    ("residue broadcast", r"^pin_(q|p|round)$|^lanes\[\d+\]\.u_lane\.residue_hold$|^round_lane$"),
    ("lane arithmetic", r"^lanes\[\d+\]\.u_lane\."),
    ("results", r"^u_reducer\.result|^port:res_"),
    ("reduction", r"^u_reducer\."),
    ("control", r"^pin_|^select_|^product_|^sum_done$|^reset$|^u_lane_gate"),
]
# The same patterns name the group of a root, which counts where the loads
# reach none of them
ROOT_PORTS = {
    "top": [("scan", r"^port:scan_"), ("clock", r"^port:(clk|apb_pclk)$"),
            ("input stream", r"^port:in_"), ("control", r"^port:(apb_|rst_n)")],
    "tile": [("scan", r"^port:scan_"), ("clock", r"^port:clk$"),
             ("constant", r"^port:bc_const"), ("residue broadcast", r"^port:bc_(q|p|round)"),
             ("control", r"^port:(bc_|rst_n)")],
}


def fail(message):
    print(f"Error: cell classes: {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path, columns):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}: {line[:80]}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


def table(header, rows, align=None):
    """reStructuredText simple table, numbers right-aligned"""
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)
    out = [rule]
    for index, row in enumerate(text):
        out.append("  ".join(f"{cell:{align[column]}{widths[column]}}"
                             for column, cell in enumerate(row)).rstrip())
        if index == 0:
            out.append(rule)
    out.append(rule)
    return "\n".join(out)


def count(value):
    return f"{value:,}"


def milliwatts(value):
    return f"{value:.3f}"


# Stages and spans
def check_rows(rows, stages):
    order = {stage: index for index, stage in enumerate(stages)}
    for row in rows:
        where = f"{row['name']} ({row['master']})"
        if row["added"] not in order:
            fail(f"{where} was added in {row['added']}, which is no stage of the list")
        if row["removed"] != "-" and row["removed"] not in order:
            fail(f"{where} was removed in {row['removed']}, which is no stage of the list")
        if row["removed"] != "-" and order[row["removed"]] <= order[row["added"]]:
            fail(f"{where} was removed in {row['removed']}, not after it was added in {row['added']}")
        if row["function"] not in FUNCTIONS or row["kind"] not in KINDS:
            fail(f"{where} has the function {row['function']!r} and kind {row['kind']!r}")
        if row["class"] in ("", "-"):
            fail(f"{where} has no class")
        for column in ("sinks", "root_sinks"):
            if row[column] != "-" and not row[column].isdigit():
                fail(f"{where} has {column} {row[column]!r}")
    return order


def reconcile(rows, stage_rows, order):
    stages = [row["stage"] for row in stage_rows]
    for stage_row in stage_rows:
        index = order[stage_row["stage"]]
        alive = sum(1 for row in rows if order[row["added"]] <= index
                    and (row["removed"] == "-" or order[row["removed"]] > index))
        if alive != int(stage_row["instances"]):
            fail(f"{stage_row['stage']} holds {stage_row['instances']} instances, "
                 f"the table accounts for {alive}")
    return stages


def stage_table(rows, stages):
    order = {stage: index for index, stage in enumerate(stages)}
    out = []
    for index, stage in enumerate(stages):
        added = collections.Counter(row["class"] for row in rows
                                    if row["added"] == stage and row["kind"] != "macro")
        removed = collections.Counter(row["class"] for row in rows
                                      if row["removed"] == stage and row["kind"] != "macro")
        cells = sum(1 for row in rows if row["kind"] in ("cell", "tie")
                    and order[row["added"]] <= index
                    and (row["removed"] == "-" or order[row["removed"]] > index))

        def listing(counter):
            return ", ".join(f"{name} {count(number)}" for name, number in counter.most_common()) or "none"

        out.append([f"{STAGE_LABELS.get(stage, stage)} ({stage})", count(cells),
                    count(sum(added.values())), count(sum(removed.values())),
                    listing(added), listing(removed)])
    return table(["stage (database)", "cells after", "added", "removed", "added by class",
                  "removed by class"], out, ["<", ">", ">", ">", "<", "<"])


def class_table(rows, stages):
    final = [row for row in rows if row["removed"] == "-" and row["kind"] in ("cell", "tie")]
    total = len(final)
    by_class = collections.Counter(row["class"] for row in final)
    out = []
    for name, number in by_class.most_common():
        where = sorted({row["added"] for row in final if row["class"] == name}, key=stages.index)
        out.append([name, count(number), f"{100.0 * number / total:.1f} %",
                    ", ".join(STAGE_LABELS.get(stage, stage) for stage in where)])
    out.append(["all", count(total), "100.0 %", ""])
    return table(["class", "cells", "share", "added in"], out, ["<", ">", ">", "<"]), by_class


# Net groups
def group_of(row, patterns, root_ports):
    stems = [stem for stem in row["sink_reach"].split(",") if stem not in ("", "-", "+")]
    if not stems:
        stems = [stem for stem in row["root_reach"].split(",") if stem not in ("", "-", "+")]
    votes = collections.Counter()
    for stem in stems:
        for name, pattern in patterns:
            if re.search(pattern, stem):
                votes[name] += 1
                break
    # A buffer whose loads are scan or clock pins only is a scan or clock
    # buffer, else the data that it also carries decides
    data = [name for name in votes if name not in ("scan", "clock")]
    if data:
        ranking = [name for name, _ in patterns]
        return max(data, key=lambda name: (votes[name], -ranking.index(name)))
    if votes:
        return "scan" if "scan" in votes else "clock"
    for name, pattern in root_ports:
        if re.search(pattern, row["root"]):
            return name
    for name, pattern in patterns:
        if re.search(pattern, row["root"]):
            return name
    return "other"


def group_tables(rows, level):
    patterns = TOP_GROUPS if level == "top" else TILE_GROUPS
    buffers = [row for row in rows if row["removed"] == "-" and row["root"] != "-"]
    for row in rows:
        if (row["removed"] == "-" and row["function"] == "buffer" and row["kind"] == "cell"
                and row["class"] != "synthesis" and row["root"] == "-"):
            fail(f"{row['name']} is a buffer of class {row['class']} with no root")
    for row in buffers:
        row["group"] = group_of(row, patterns, ROOT_PORTS[level])
    classes = [name for name, _ in collections.Counter(row["class"] for row in buffers).most_common()]
    names = [name for name, _ in patterns] + ["other"]
    out = []
    for group in names:
        members = [row for row in buffers if row["group"] == group]
        if not members:
            continue
        by_class = collections.Counter(row["class"] for row in members)
        out.append([group] + [count(by_class[name]) if by_class[name] else "" for name in classes]
                   + [count(len(members))])
    totals = collections.Counter(row["class"] for row in buffers)
    out.append(["all"] + [count(totals[name]) for name in classes] + [count(len(buffers))])
    group_table = table(["net group"] + classes + ["all"], out)

    # Roots by kind
    kinds = collections.Counter(row["root_kind"] for row in buffers if row["class"] not in CLOCK_CLASSES)
    labels = {"buffer": "synthesis buffer or inverter", "gate": "synthesis gate"}
    root_table = table(["root", "buffers"], [[labels.get(kind, kind), count(number)]
                                             for kind, number in kinds.most_common()])

    # Largest trees by root
    trees = collections.defaultdict(list)
    for row in buffers:
        if row["class"] not in CLOCK_CLASSES:
            trees[(row["root"], row["root_pin"])].append(row)
    largest = sorted(trees.items(), key=lambda item: -len(item[1]))[:8]
    out = []
    for (root, pin), members in largest:
        first = members[0]
        name = root if pin == "-" else f"{root}/{pin}"
        kinds = first["root_sink_kinds"]
        if len(kinds) > 40:
            kinds = kinds[:37] + "..."
        groups = collections.Counter(row["group"] for row in members)
        out.append([name, first["root_kind"], count(len(members)), count(int(first["root_sinks"])),
                    kinds, ", ".join(groups)])
    tree_table = table(["root", "kind", "buffers", "loads", "load pins", "group"], out,
                       ["<", "<", ">", ">", "<", "<"])
    return group_table, root_table, tree_table, buffers


# Power
def power_rows(path):
    rows = read_tsv(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    for row in rows:
        try:
            for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[column] = float(row[column]) * 1e3
        except ValueError:
            fail(f"{path}: {row['instance']} has a power that is no number")
    return rows


def check_power(rows, power, path):
    cells = {row["name"]: row for row in rows if row["removed"] == "-"}
    if len(power) != len(cells):
        fail(f"{path} lists {len(power)} instances, the final database holds {len(cells)}")
    for entry in power:
        cell = cells.get(entry["instance"])
        if cell is None:
            fail(f"{entry['instance']} is in {path} but not in the final database")
        if cell["master"] != entry["cell"]:
            fail(f"{entry['instance']} is a {cell['master']} in the database, a {entry['cell']} in {path}")
    return cells


def own_power(cells, power, signoff_report, report_path):
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for entry in power:
        cell = cells[entry["instance"]]
        if cell["function"] in ("macro", "physical"):
            continue
        if cell["class"] in CLOCK_CLASSES or cell["function"] == "clock gate":
            part = "clock"
            name = "clock gates" if cell["function"] == "clock gate" else cell["class"]
        elif cell["function"] == "register":
            part = "sequential"
            name = "registers"
        else:
            part = "combinational"
            name = cell["class"]
            if name == "synthesis":
                name = "synthesis buffers, inverters" if cell["function"] == "buffer" else "synthesis gates"
        values = parts[(part, name)]
        values[0] += 1
        for index, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), 1):
            values[index] += entry[column]

    out = []
    for part in ("clock", "sequential", "combinational"):
        members = sorted(((name, values) for (group, name), values in parts.items() if group == part),
                         key=lambda item: -item[1][4])
        for name, values in members:
            out.append([part, name, count(values[0])] + [milliwatts(value) for value in values[1:]])
        total = [sum(values[index] for _, values in members) for index in range(5)]
        signoff = figure(signoff_report, f"{part}_power_mw", report_path)
        if abs(total[4] - signoff) > 1e-3 * max(1.0, signoff):
            fail(f"the {part} cells add up to {total[4]:.4f} mW, the sign-off gives {signoff:.4f} mW")
        out.append([f"**{part}**", "", count(total[0])] + [milliwatts(value) for value in total[1:4]]
                   + [f"**{milliwatts(total[4])}**"])
    return table(["part", "cells", "count", "internal mW", "switching mW", "leakage mW", "total mW"],
                 out, ["<", "<", ">", ">", ">", ">", ">"])


def group_power(buffers, power):
    by_name = {entry["instance"]: entry["total_w"] for entry in power}
    cells = collections.Counter()
    totals = collections.Counter()
    for row in buffers:
        if row["class"] in CLOCK_CLASSES:
            continue
        cells[row["group"]] += 1
        totals[row["group"]] += by_name[row["name"]]
    out = [[group, count(cells[group]), milliwatts(total)] for group, total in totals.most_common()]
    out.append(["all", count(sum(cells.values())), milliwatts(sum(totals.values()))])
    return table(["net group", "buffers", "total mW"], out)


def signoff_split(report, path):
    names = ["clock", "sequential", "combinational", "macro", "pad"]
    values = [figure(report, f"{name}_power_mw", path) for name in names]
    total = figure(report, "power_mw", path)
    if abs(sum(values) - total) > 1e-3 * max(1.0, total):
        fail(f"{path}: the parts add up to {sum(values):.4f} mW, power_mw is {total:.4f} mW")
    out = [[f"{name}_power_mw", milliwatts(value)] for name, value in zip(names, values)]
    out.append(["sum of the parts", milliwatts(sum(values))])
    out.append(["power_mw", milliwatts(total)])
    return table(["figure", "mW"], out)


def macro_split(rows, power, report, path, tile_report, tile_path, limits_path):
    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {limits_path}: {error}")
    declared = limits.get("power", {}).get("macro_mw", {})
    tile_mw = figure(tile_report, "power_mw", tile_path)
    macros = [row for row in rows if row["removed"] == "-" and row["function"] == "macro"]
    by_name = {entry["instance"]: entry for entry in power}
    out = []
    total = 0.0
    tiles = sorted(row["name"] for row in macros if row["master"] == "sru_tile")
    for name in tiles:
        if by_name[name]["total_w"] != 0.0:
            fail(f"{name} has {by_name[name]['total_w']} mW of its own in the power report")
        out.append([name, "sru_tile", "own run of the tile", milliwatts(tile_mw)])
        total += tile_mw
    srams = sorted((row for row in macros if row["master"] != "sru_tile"), key=lambda row: row["name"])
    for row in srams:
        if row["master"] not in declared:
            fail(f"{row['name']} is a {row['master']}, which has no power.macro_mw in {limits_path}")
        liberty = by_name[row["name"]]["total_w"]
        out.append([row["name"], row["master"], "Liberty view", milliwatts(liberty)])
        out.append(["", "", "specification", milliwatts(declared[row["master"]])])
        total += liberty + declared[row["master"]]
    macro_mw = figure(report, "macro_power_mw", path)
    if abs(total - macro_mw) > 1e-3 * max(1.0, macro_mw):
        fail(f"tiles and SRAMs add up to {total:.4f} mW, macro_power_mw is {macro_mw:.4f} mW")
    summary = []
    tile_sum = tile_mw * len(tiles)
    liberty_sum = sum(by_name[row["name"]]["total_w"] for row in srams)
    declared_sum = sum(declared[row["master"]] for row in srams)
    summary.append([f"tiles, {len(tiles)} x {tile_mw:.3f} mW", milliwatts(tile_sum)])
    summary.append([f"SRAMs, Liberty views ({len(srams)})", milliwatts(liberty_sum)])
    summary.append([f"SRAMs, specification ({', '.join(f'{count_of} x {declared[master]:g} mW' for master, count_of in collections.Counter(row['master'] for row in srams).items())})",
                    milliwatts(declared_sum)])
    summary.append(["sum", milliwatts(tile_sum + liberty_sum + declared_sum)])
    summary.append(["macro_power_mw", milliwatts(macro_mw)])
    return (table(["instance", "master", "source", "mW"], out, ["<", "<", "<", ">"]),
            table(["part of macro_power_mw", "mW"], summary))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["top", "tile"], required=True)
    parser.add_argument("--cells", required=True, help="TSV of the cell classes session")
    parser.add_argument("--stages", required=True, help="stage TSV of the same session")
    parser.add_argument("--signoff", help="the level's sign-off folder (report.json, power/)")
    parser.add_argument("--tile-signoff", help="the tile's sign-off folder, for the top")
    parser.add_argument("--limits", help="the level's limits file, for the SRAMs' power")
    parser.add_argument("--buffers", help="write the flow's buffers with their net group here")
    parser.add_argument("--stage-label", action="append", default=[], metavar="STAGE=LABEL",
                        help="label of a stage whose database name alone does not tell it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for item in args.stage_label:
        stage, _, label = item.partition("=")
        if not stage or not label:
            fail(f"--stage-label {item!r} is not STAGE=LABEL")
        STAGE_LABELS[stage] = label

    rows = read_tsv(args.cells, COLUMNS)
    stage_rows = read_tsv(args.stages, ["stage", "instances", "physical"])
    order = {row["stage"]: index for index, row in enumerate(stage_rows)}
    if not stage_rows:
        fail(f"{args.stages} lists no stage")
    check_rows(rows, list(order))
    stages = reconcile(rows, stage_rows, order)
    other = [row["name"] for row in rows if row["class"] == "other"]

    sections = []
    sections.append(("Cells by stage", stage_table(rows, stages)))
    classes, by_class = class_table(rows, stages)
    sections.append(("Cells of the final database by class", classes))
    groups, roots, trees, buffers = group_tables(rows, args.level)
    sections.append(("Flow buffers and inverters by net group", groups))
    sections.append(("Roots of the flow's buffers outside the clock", roots))
    sections.append(("Largest buffer trees outside the clock", trees))

    if args.signoff:
        report_path = f"{args.signoff}/report.json"
        report = read_json(report_path)
        power_path = f"{args.signoff}/power/instances.tsv"
        power = power_rows(power_path)
        cells = check_power(rows, power, power_path)
        sections.append(("Power parts of the sign-off", signoff_split(report, report_path)))
        if args.level == "top":
            if not args.tile_signoff or not args.limits:
                fail("the top's power needs --tile-signoff and --limits")
            tile_path = f"{args.tile_signoff}/report.json"
            macros, summary = macro_split(rows, power, report, report_path, read_json(tile_path),
                                          tile_path, args.limits)
            sections.append(("Macro power", macros))
            sections.append(("Macro power, summed", summary))
        sections.append(("Own cells' power by class", own_power(cells, power, report, report_path)))
        sections.append(("Power of the flow's buffers outside the clock, by net group",
                         group_power(buffers, power)))

    with open(args.out, "w") as handle:
        for title, text in sections:
            handle.write(f"{title}\n{'-' * len(title)}\n\n{text}\n\n")
        if other:
            handle.write(f"{len(other)} cells have the class other, such as {other[0]}.\n")
    if args.buffers:
        with open(args.buffers, "w") as handle:
            fields = ["name", "class", "group", "root", "root_pin", "root_kind", "sink_kinds", "sink_reach"]
            handle.write("\t".join(fields) + "\n")
            for row in buffers:
                handle.write("\t".join(row[field] for field in fields) + "\n")
    final = sum(by_class.values())
    print(f"cell classes {args.level}: {final:,} cells, {len(buffers):,} flow buffers, "
          f"{len(other)} of class other, tables in {args.out}")


if __name__ == "__main__":
    main()
