#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_table.py  Clock group latency tables from the clock check
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
JUDGED = ("SS", "FF")
COLUMNS = ["row", "name", "clock", "pins", "intended", "min", "max", "result", "sinks"]
REGISTER_GROUPS = {"core_registers": "core_clk", "msg_registers": "msg_clk", "cfg_registers": "cfg_clk"}
CLOCKS = ("core_clk", "msg_clk", "cfg_clk")
TITLES = {
    "context": "Context",
    "bip": "BIP",
    "aps": "APS",
    "gcc": "GCC",
    "fifo_read": "FIFO read",
    "fifo_write": "FIFO write",
    "core_registers": "core_clk registers",
    "msg_registers": "msg_clk registers",
    "cfg_registers": "cfg_clk registers",
}
NUMBER = r"\d+(?:\.\d+)?"


class TableError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_schedule(path):
    match = re.search(r"^set clock_schedule \{\n(.*?)^\}", path.read_text(), re.S | re.M)
    if not match:
        raise TableError(f"{path}: no clock_schedule table")
    schedule = {}
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        fields = re.fullmatch(rf"\s*(\w+)\s+(\w+)\s+({NUMBER})\s+({NUMBER})\s+\{{.+\}}\s*", line)
        if not fields:
            raise TableError(f"{path}: unparsable schedule line: {line.strip()}")
        name, clock, slow, fast = fields.groups()
        schedule[name] = {"clock": clock, "SS": float(slow), "FF": float(fast)}
    if not schedule:
        raise TableError(f"{path}: empty clock_schedule table")
    return schedule


def parse_sinks(text, where):
    sinks = {}
    for item in text.split(","):
        fields = re.fullmatch(r"([^:,/\s]+)/([^:,/\s]+):(\d+)", item)
        if not fields or (fields[1], fields[2]) in sinks:
            raise TableError(f"{where}: unparsable sink count '{item}'")
        sinks[(fields[1], fields[2])] = int(fields[3])
    return sinks


def read_corner(path, corner):
    if not path.is_file():
        raise TableError(f"{path}: missing, so corner {corner} has no table")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or lines[0] != f"# corner {corner}":
        raise TableError(f"{path}:1: expected '# corner {corner}'")
    database = re.fullmatch(r"# database (\S+)", lines[1])
    if not database:
        raise TableError(f"{path}:2: expected '# database PATH'")
    if lines[2].split("\t") != COLUMNS:
        raise TableError(f"{path}:3: expected the header {' '.join(COLUMNS)}")

    rows = {}
    for number, line in enumerate(lines[3:], start=4):
        where = f"{path}:{number}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        key = (row["row"], row["name"])
        if row["row"] not in ("group", "registers", "clock") or not row["name"] or key in rows:
            raise TableError(f"{where}: unexpected or repeated row '{row['row']} {row['name']}'")
        if not re.fullmatch(r"[1-9]\d*", row["pins"]):
            raise TableError(f"{where}: unparsable pin count '{row['pins']}'")
        for column in ("min", "max"):
            if not re.fullmatch(NUMBER, row[column]):
                raise TableError(f"{where}: unparsable {column} latency '{row[column]}'")
        intended_expected = row["row"] == "group" and corner in JUDGED
        if intended_expected and not re.fullmatch(NUMBER, row["intended"]):
            raise TableError(f"{where}: unparsable intended latency '{row['intended']}'")
        if not intended_expected and row["intended"] != "-":
            raise TableError(f"{where}: intended latency '{row['intended']}' where none applies")
        if row["result"] not in ("pass", "FAIL", "-"):
            raise TableError(f"{where}: unparsable result '{row['result']}'")
        pins = int(row["pins"])
        low, high = float(row["min"]), float(row["max"])
        if low > high:
            raise TableError(f"{where}: min latency {low} above max {high}")
        sinks = parse_sinks(row["sinks"], where)
        if sum(sinks.values()) != pins:
            raise TableError(f"{where}: sink counts add up to {sum(sinks.values())}, not {pins}")
        rows[key] = {
            "clock": row["clock"],
            "pins": pins,
            "intended": float(row["intended"]) if intended_expected else None,
            "min": low,
            "max": high,
            "sinks": sinks,
        }
    return database[1], rows


def check_rows(schedule, tables):
    expected = {("group", name): group["clock"] for name, group in schedule.items()}
    expected.update({("registers", name): clock for name, clock in REGISTER_GROUPS.items()})
    expected.update({("clock", clock): clock for clock in CLOCKS})

    databases = {corner: database for corner, (database, _) in tables.items()}
    if len(set(databases.values())) != 1:
        raise TableError(f"corners come from different databases: {databases}")

    for corner, (_, rows) in tables.items():
        for key, clock in expected.items():
            if key not in rows:
                raise TableError(f"{key[0]} {key[1]} missing at {corner}")
            if rows[key]["clock"] != clock:
                raise TableError(f"{key[0]} {key[1]} on {rows[key]['clock']} at {corner}, expected {clock}")
        for key in rows:
            if key not in expected:
                raise TableError(f"{key[0]} {key[1]} at {corner} is in no schedule")
        for name, group in schedule.items():
            intended = rows[("group", name)]["intended"]
            if corner in JUDGED and intended != group[corner]:
                raise TableError(f"group {name} intended {intended} ps at {corner}, schedule says {group[corner]} ps")

    reference = tables[CORNERS[0]][1]
    for corner, (_, rows) in tables.items():
        for key in expected:
            if rows[key]["sinks"] != reference[key]["sinks"]:
                raise TableError(f"{key[0]} {key[1]} has other sinks at {corner} than at {CORNERS[0]}")
    return databases[CORNERS[0]], list(expected)


# ============================================================================
# Tables
# ============================================================================

def simple_table(title, heads, rows, spans=None):
    columns = list(zip(heads, *rows))
    widths = [max(len(line) for cell in column for line in cell.split("\n")) for column in columns]
    if spans:
        start = 0
        for text, count in spans:
            width = sum(widths[start:start + count]) + 2 * (count - 1)
            widths[start + count - 1] += max(0, len(text) - width)
            start += count

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    border = "  ".join("=" * width for width in widths)
    lines = ["", border]
    if spans:
        texts, rules, start = [], [], 0
        for text, count in spans:
            width = sum(widths[start:start + count]) + 2 * (count - 1)
            texts.append(text.ljust(width))
            rules.append(("-" if text else " ") * width)
            start += count
        lines += ["  ".join(texts).rstrip(), "  ".join(rules).rstrip()]
    lines += [line(heads), border]
    for row in rows:
        split = [cell.split("\n") for cell in row]
        for index in range(max(len(cell) for cell in split)):
            lines.append(line([cell[index] if index < len(cell) else "" for cell in split]))
    lines.append(border)
    return [f".. table:: {title}"] + ["   " + text if text else "" for text in lines]


def sink_lines(sinks):
    ordered = sorted(sinks.items(), key=lambda item: (-item[1], item[0]))
    return "\n".join(f"{count:,} {cell} {pin}" for (cell, pin), count in ordered)


def render(run, database, keys, tables):
    def value(corner, key, column):
        figure = tables[corner][1][key][column]
        return "none" if figure is None else f"{figure:.1f}"

    reference = tables[CORNERS[0]][1]
    groups = [key for key in keys if key[0] != "clock"]
    clocks = [key for key in keys if key[0] == "clock"]

    text = [
        ".. Generated by scripts/clock_table.py from the clock check tables",
        f"   (clock_groups_SS.tsv, _TT.tsv, _FF.tsv) of run {run}'s final",
        f"   database {database}",
        "",
        f"The clock groups of run {run}'s final database and their sinks are listed",
        "in the table below.",
        "",
    ]
    text += simple_table(
        f"Clock groups of run {run}",
        ["Group", "Clock", "Pins", "Sinks"],
        [[TITLES.get(key[1], key[1]), reference[key]["clock"], f"{reference[key]['pins']:,}",
          sink_lines(reference[key]["sinks"])] for key in groups])
    text += [
        "",
        f"The routed latency of each group of run {run} is given in ps in the table",
        "below. The schedule holds an intended latency for the macro groups at SS",
        "and FF only, so none is given at TT or for the register groups.",
        "",
    ]
    text += simple_table(
        f"Routed latency of the clock groups of run {run} (ps)",
        ["Group"] + ["Intended", "Min", "Max"] * len(CORNERS),
        [[TITLES.get(key[1], key[1])] +
         [value(corner, key, column) for corner in CORNERS for column in ("intended", "min", "max")]
         for key in groups],
        [("", 1)] + [(corner, 3) for corner in CORNERS])
    text += [
        "",
        f"The insertion delay of each clock of run {run}, over every sink of the",
        "clock, is given in ps in the table below.",
        "",
    ]
    text += simple_table(
        f"Insertion delay of run {run} (ps)",
        ["Clock", "Sinks"] + ["Min", "Max"] * len(CORNERS),
        [[key[1], f"{reference[key]['pins']:,}"] +
         [value(corner, key, column) for corner in CORNERS for column in ("min", "max")]
         for key in clocks],
        [("", 2)] + [(corner, 2) for corner in CORNERS])
    return "\n".join(text) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock group tables in reStructuredText")
    parser.add_argument("--run", required=True, help="run that built the database, named in the output")
    parser.add_argument("--reports", type=Path, default=Path("build/flow/reports"))
    parser.add_argument("--schedule", type=Path, default=Path("flow/clock_schedule.tcl"))
    parser.add_argument("--output", type=Path, default=Path("doc/clock_groups.rst"))
    arguments = parser.parse_args()

    try:
        if not re.fullmatch(r"[A-Za-z0-9_.-]+", arguments.run):
            raise TableError(f"run name '{arguments.run}' is not a plain word")
        schedule = read_schedule(arguments.schedule)
        tables = {corner: read_corner(arguments.reports / f"clock_groups_{corner}.tsv", corner)
                  for corner in CORNERS}
        database, keys = check_rows(schedule, tables)
        output = render(arguments.run, database, keys, tables)
    except (TableError, OSError) as error:
        print(f"clock_table.py: {error}", file=sys.stderr)
        return 1
    arguments.output.write_text(output)
    print(f"wrote {arguments.output}: {len(keys)} rows from {database}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
