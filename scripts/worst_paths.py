#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py  Worst sign-off paths by class, as rST tables
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CLASS_FILE = Path(__file__).with_name("path_classes.txt")
TABLES = [("func", "setup", "SS"), ("func", "hold", "FF"),
          ("shift", "setup", "SS"), ("shift", "hold", "FF")]
PATH_TYPE = {"setup": "max", "hold": "min"}

# Sign-off reports in ns; the report itself names no unit.
PS_PER_UNIT = 1000.0

DATA_LINE = re.compile(r"^\s*(?:-?[\d.]+\s+)*[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


# ============================================================================
# Classes
# ============================================================================

def read_rules(path):
    rules = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) not in (3, 5):
            raise ReportError(f"{path}:{number}: a class and one or two conditions expected")
        conditions = []
        for side, pattern in zip(words[1::2], words[2::2]):
            if side not in ("start", "end", "either"):
                raise ReportError(f"{path}:{number}: unknown side {side}")
            try:
                conditions.append((side, re.compile(pattern)))
            except re.error as error:
                raise ReportError(f"{path}:{number}: {error}") from None
        rules.append((words[0], conditions))
    if not rules:
        raise ReportError(f"no class rules in {path}")
    return rules


def path_class(rules, start, end):
    for name, conditions in rules:
        hits = []
        for side, pattern in conditions:
            if side == "start":
                hits.append(bool(pattern.search(start)))
            elif side == "end":
                hits.append(bool(pattern.search(end)))
            else:
                hits.append(bool(pattern.search(start) or pattern.search(end)))
        if all(hits):
            return name
    return "other"


# ============================================================================
# Reports
# ============================================================================

def owner(pin):
    return pin.split("/")[0]


def parse_path(lines, where):
    fields = {}
    for line in lines:
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+?)\s*$", line)
        if match and match.group(1) not in fields:
            fields[match.group(1)] = match.group(2)
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in fields:
            raise ReportError(f"{where}: no {key} line")
    start_name = fields["Startpoint"].split()[0]
    end_name = fields["Endpoint"].split()[0]

    arrival = next((at for at, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival is None:
        raise ReportError(f"{where}: no data arrival time")
    pins = [DATA_LINE.match(line) for line in lines[:arrival]]
    pins = [(match.group(1), match.group(2)) for match in pins if match]
    if not pins:
        raise ReportError(f"{where}: no data path lines")

    # Launch pins of the startpoint: a register's clock and output, or the port
    start_pins = [pin for pin, cell in pins if owner(pin) == start_name]
    if not start_pins:
        raise ReportError(f"{where}: startpoint {start_name} not on the path")
    end_pin = pins[-1][0]
    if owner(end_pin) != end_name:
        raise ReportError(f"{where}: last pin {end_pin} is not on endpoint {end_name}")

    required = [line for line in lines if line.strip().endswith("data required time")]
    if not required:
        raise ReportError(f"{where}: no data required time")
    slacks = [SLACK_LINE.match(line) for line in lines]
    slacks = [match for match in slacks if match]
    if len(slacks) != 1:
        raise ReportError(f"{where}: {len(slacks)} slack lines")
    return {
        "start": start_pins[-1],
        "end": end_pin,
        "group": fields["Path Group"],
        "type": fields["Path Type"],
        "slack_ps": PS_PER_UNIT * float(slacks[0].group(1)),
        "excerpt": [line for line in lines if re.match(r"^(Startpoint|Endpoint|Path Group|Path Type|\s+\()", line)]
                   + [lines[arrival], required[0], slacks[0].group(0)],
    }


def read_report(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    starts = [at for at, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        raise ReportError(f"{path}: no path")
    if any(line.strip() for line in lines[:starts[0]]):
        raise ReportError(f"{path}:1: text ahead of the first path")
    paths = []
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        paths.append(parse_path(lines[first:last], f"{path}:{first + 1}"))
    return paths


# The timer lists each path group worst first, up to the count it was given.
# Every path belongs to exactly one group, so the worst paths of the whole
# report are among the first paths of its groups when each group is listed
# to at least that depth.
def groups_of(paths, path, wanted):
    groups = {}
    for entry in paths:
        groups.setdefault(entry["group"], []).append(entry["slack_ps"])
    for group, slacks in groups.items():
        if slacks != sorted(slacks):
            raise ReportError(f"{path}: group {group} is not listed worst first")
    short = [group for group, slacks in groups.items() if len(slacks) < wanted]
    return groups, short


# ============================================================================
# Tables
# ============================================================================

def literal(text):
    return f"``{text}``"


def table(title, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 34 40 10 16", ""]
    out += ["   * - Startpoint", "     - Endpoint", "     - Slack (ps)", "     - Class"]
    for entry in rows:
        out += [f"   * - {literal(entry['start'])}", f"     - {literal(entry['end'])}",
                f"     - {entry['slack_ps']:+.1f}", f"     - {entry['class'].replace('_', ' ')}"]
    return out


def main():
    parser = argparse.ArgumentParser(description="Worst setup paths at SS and hold paths at FF by class, as rST")
    parser.add_argument("timing", type=Path, help="sign-off timing folder holding MODE/CORNER/{setup,hold}.rpt")
    parser.add_argument("--count", type=int, default=5, help="paths per table (5)")
    parser.add_argument("--excerpt", action="store_true", help="add the report lines of each table's worst path")
    parser.add_argument("--classes", type=Path, default=CLASS_FILE, help="class rules (scripts/path_classes.txt)")
    options = parser.parse_args()

    try:
        rules = read_rules(options.classes)
        out = []
        for mode, check, corner in TABLES:
            path = options.timing / mode / corner / f"{check}.rpt"
            paths = read_report(path)
            if len(paths) < options.count:
                raise ReportError(f"{path}: {len(paths)} paths, fewer than {options.count}")
            for entry in paths:
                if entry["type"] != PATH_TYPE[check]:
                    raise ReportError(f"{path}: path type {entry['type']} in a {check} report")
                entry["class"] = path_class(rules, entry["start"], entry["end"])
            groups, short = groups_of(paths, path, options.count)
            worst = sorted(paths, key=lambda entry: entry["slack_ps"])[:options.count]

            listed = ", ".join(f"{group} {len(slacks)}" for group, slacks in groups.items())
            out += [f"Read from ``{path}``, paths by group: {listed}."]
            if short:
                if len(short) == 1:
                    subject, which = f"Group {short[0]} lists", "that group has"
                else:
                    subject, which = f"Groups {', '.join(short)} list", "those groups have"
                out += [f"{subject} fewer than {options.count} paths, so the table holds the "
                        f"{options.count} worst listed paths, which are the {options.count} worst of the mode only "
                        f"if {which} no further endpoints."]
            else:
                out += [f"Every group lists at least {options.count} paths worst first, so these are the "
                        f"{options.count} worst paths of the mode, one per endpoint and group."]
            out += [""]
            out += table(f"Worst {check} paths, {mode} mode, {corner}", worst)
            out += [""]
            if options.excerpt:
                out += [".. code-block:: text", ""] + [f"   {line}" for line in worst[0]["excerpt"]] + [""]
        print("\n".join(out))
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
