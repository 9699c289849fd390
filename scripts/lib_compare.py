#!/usr/bin/env python3
# ==============================================================================
# lib_compare.py: arc-by-arc comparison of two Liberty models
# ==============================================================================
"""Two Liberty models of the block compared arc by arc. An arc is a timing
group of a pin, named by its related pin, timing type, timing sense and
condition, and its tables are compared value by value at the same place.

Exit status 0 when both models were read and compared, 1 when either can't be
read or holds no cell."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'(\s+)|("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)|(.)', re.S)
PIN_GROUPS = ("pin", "bus", "bundle")
ARC_CONDITIONS = ("sdf_cond", "when", "related_output_pin", "related_bus_pins")
PIN_ATTRIBUTES = ("direction", "clock", "capacitance", "rise_capacitance", "fall_capacitance",
                  "max_transition", "max_capacitance", "min_capacitance", "max_fanout")
PIN_RANGES = ("rise_capacitance_range", "fall_capacitance_range")
TOP_ARCS = 10


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    if "/*" in text:
        raise LibertyError("comment opened and never closed")
    text = re.sub(r"\\\r?\n", " \n", text)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        if match.group(3):
            raise LibertyError(f"line {line}: string opened and never closed")
        if match.group(2):
            yield match.group(2), line


def unquote(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return None, self.items[-1][1] if self.items else 0
        return self.items[self.index]

    def take(self, expected=None):
        word, line = self.peek()
        if word is None:
            raise LibertyError(f"file ends inside a statement after line {line}")
        if expected is not None and word != expected:
            raise LibertyError(f"line {line}: expected '{expected}', found '{word}'")
        self.index += 1
        return word, line

    def arguments(self):
        self.take("(")
        args = []
        current = []
        while True:
            word, line = self.take()
            if word == ")":
                break
            if word == ",":
                args.append(" ".join(current))
                current = []
            elif word in "(){};:":
                raise LibertyError(f"line {line}: '{word}' inside an argument list")
            else:
                current.append(unquote(word))
        if current or args:
            args.append(" ".join(current))
        return args

    def body(self, group):
        while True:
            word, line = self.peek()
            if word is None:
                raise LibertyError(f"file ends inside {group.kind}({group.name()}) opened at line {group.line}")
            if word == "}":
                self.take()
                return
            if word == ";":
                self.take()
                continue
            self.statement(group)

    def statement(self, parent):
        name, line = self.take()
        if name in "(){}:;,":
            raise LibertyError(f"line {line}: statement starts with '{name}'")
        word, _ = self.peek()
        if word is None:
            raise LibertyError(f"file ends after '{name}' at line {line}")
        if word == ":":
            self.take()
            value = []
            while True:
                part, part_line = self.take()
                if part == ";":
                    break
                if part in "{}":
                    raise LibertyError(f"line {part_line}: attribute {name} is not ended by ';'")
                value.append(unquote(part))
            parent.attributes[name] = " ".join(value)
            return
        if word != "(":
            raise LibertyError(f"line {line}: '{name}' is neither an attribute nor a group")
        args = self.arguments()
        word, _ = self.peek()
        if word == "{":
            self.take()
            group = Group(name, args, line)
            self.body(group)
            parent.groups.append(group)
        else:
            parent.complex.setdefault(name, []).append(args)
            if word == ";":
                self.take()

    def library(self):
        root = Group("file", [], 0)
        while self.peek()[0] is not None:
            self.statement(root)
        libraries = [group for group in root.groups if group.kind == "library"]
        if len(libraries) != 1 or root.attributes or root.complex:
            raise LibertyError("the file must hold exactly one library group and nothing else")
        return libraries[0]


def read_library(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}") from error
    try:
        return Reader(text).library()
    except LibertyError as error:
        raise LibertyError(f"{path}: {error}") from error


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
def numbers(args, where):
    values = []
    for text in args:
        for part in text.replace(" ", ",").split(","):
            if part:
                try:
                    values.append(Decimal(part))
                except InvalidOperation as error:
                    raise LibertyError(f"{where}: '{part}' is not a number") from error
    return values


def templates(library):
    found = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            axes = []
            for n in (1, 2, 3):
                key = f"index_{n}"
                if key in group.complex:
                    variable = group.attributes.get(f"variable_{n}", key)
                    axes.append((variable, numbers(group.complex[key][0], f"template {group.name()}")))
            found[group.name()] = axes
    return found


def table(group, template_axes, where):
    if "values" not in group.complex:
        return None
    rows = [numbers([text], where) for text in group.complex["values"][0]]
    axes = list(template_axes.get(group.name(), []))
    for n in (1, 2, 3):
        key = f"index_{n}"
        if key in group.complex:
            variable = axes[n - 1][0] if n <= len(axes) else key
            value = (variable, numbers(group.complex[key][0], where))
            if n <= len(axes):
                axes[n - 1] = value
            else:
                axes.append(value)
    return {"rows": rows, "axes": axes, "line": group.line}


def arc_key(timing):
    attributes = timing.attributes
    related = " ".join(unquote(word) for word in attributes.get("related_pin", "").split())
    condition = " ".join(f"{key}={attributes[key]}" for key in ARC_CONDITIONS if key in attributes)
    return (related, attributes.get("timing_type", "combinational"), attributes.get("timing_sense", ""), condition)


def pin_entry(group, template_axes, where):
    arcs = {}
    for timing in group.groups:
        if timing.kind != "timing":
            continue
        key = arc_key(timing)
        count = 1
        while key + (count,) in arcs:
            count += 1
        tables = {}
        for child in timing.groups:
            found = table(child, template_axes, f"{where}, line {child.line}")
            if found is not None:
                tables[child.kind] = found
        arcs[key + (count,)] = tables
    attributes = {}
    for name in PIN_ATTRIBUTES:
        if name in group.attributes:
            attributes[name] = group.attributes[name]
    for name in PIN_RANGES:
        if name in group.complex:
            values = numbers(group.complex[name][0], where)
            for n, value in enumerate(values):
                attributes[f"{name}[{n}]"] = str(value)
    return {"arcs": arcs, "attributes": attributes}


def cells(library):
    template_axes = templates(library)
    found = {}
    for cell in library.groups:
        if cell.kind != "cell":
            continue
        pins = {}

        def walk(group):
            for child in group.groups:
                if child.kind not in PIN_GROUPS:
                    continue
                entry = pin_entry(child, template_axes, f"{child.kind} {child.name()}")
                for name in child.args:
                    if child.kind == "pin":
                        pins[name] = entry
                    elif entry["arcs"]:
                        pins[f"{child.kind} {name}"] = entry
                walk(child)

        walk(cell)
        found[cell.name()] = {"pins": pins, "attributes": dict(cell.attributes)}
    if not found:
        raise LibertyError("the library holds no cell")
    return found


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def decimal_text(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "") else text


def describe_arc(pin, key):
    related, timing_type, sense, condition, count = key
    words = [pin, timing_type]
    if related:
        words.append(f"from {related}")
    if sense:
        words.append(sense)
    if condition:
        words.append(condition)
    if count > 1:
        words.append(f"#{count}")
    return " ".join(words)


def compare_tables(old, new):
    """Largest value change and its place, or None when the shapes differ."""
    if [len(row) for row in old["rows"]] != [len(row) for row in new["rows"]]:
        return None
    if not old["rows"] or not old["rows"][0]:
        return (Decimal(0), (0, 0), Decimal(0), Decimal(0)), 0, 0
    best = (Decimal(0), (0, 0), old["rows"][0][0], new["rows"][0][0])
    values = changed = 0
    for i, (old_row, new_row) in enumerate(zip(old["rows"], new["rows"])):
        for j, (a, b) in enumerate(zip(old_row, new_row)):
            change = abs(b - a)
            values += 1
            changed += change > 0
            if change > best[0]:
                best = (change, (i, j), a, b)
    return best, values, changed


def compare_axes(old, new):
    changes = []
    for (variable, old_values), (_, new_values) in zip(old["axes"], new["axes"]):
        if len(old_values) != len(new_values):
            changes.append((None, variable))
            continue
        largest = max((abs(b - a) for a, b in zip(old_values, new_values)), default=Decimal(0))
        if largest > 0:
            changes.append((largest, variable))
    if len(old["axes"]) != len(new["axes"]):
        changes.append((None, "axis count"))
    return changes


def compare_cell(old, new):
    result = {"pins_old": [], "pins_new": [], "arcs_old": [], "arcs_new": [], "tables_old": [],
              "tables_new": [], "shapes": [], "arcs": [], "by_table": {}, "axes": [], "attributes": [],
              "values": [0, 0],
              "counts": {"pins": [len(old["pins"]), len(new["pins"])], "arcs": [0, 0], "tables": [0, 0]}}
    for side, cell in ((0, old), (1, new)):
        for entry in cell["pins"].values():
            result["counts"]["arcs"][side] += len(entry["arcs"])
            result["counts"]["tables"][side] += sum(len(tables) for tables in entry["arcs"].values())

    for side, this, other in (("pins_old", old, new), ("pins_new", new, old)):
        for pin in sorted(set(this["pins"]) - set(other["pins"])):
            count = len(this["pins"][pin]["arcs"])
            result[side].append(f"{pin} ({count} arc{'' if count == 1 else 's'})")
    for pin in sorted(set(old["pins"]) & set(new["pins"])):
        old_pin, new_pin = old["pins"][pin], new["pins"][pin]
        for key in sorted(set(old_pin["arcs"]) - set(new_pin["arcs"])):
            result["arcs_old"].append(describe_arc(pin, key))
        for key in sorted(set(new_pin["arcs"]) - set(old_pin["arcs"])):
            result["arcs_new"].append(describe_arc(pin, key))

        for name in sorted(set(old_pin["attributes"]) | set(new_pin["attributes"])):
            a, b = old_pin["attributes"].get(name), new_pin["attributes"].get(name)
            if a == b:
                continue
            try:
                change = abs(Decimal(b) - Decimal(a))
            except (InvalidOperation, TypeError):
                change = None
            result["attributes"].append((change, pin, name, a, b))

        for key in sorted(set(old_pin["arcs"]) & set(new_pin["arcs"])):
            arc = describe_arc(pin, key)
            old_tables, new_tables = old_pin["arcs"][key], new_pin["arcs"][key]
            for name in sorted(set(old_tables) - set(new_tables)):
                result["tables_old"].append(f"{arc}: {name}")
            for name in sorted(set(new_tables) - set(old_tables)):
                result["tables_new"].append(f"{arc}: {name}")
            worst = None
            for name in sorted(set(old_tables) & set(new_tables)):
                summary = result["by_table"].setdefault(name, [0, 0, Decimal(0)])
                summary[0] += 1
                compared = compare_tables(old_tables[name], new_tables[name])
                if compared is None:
                    result["shapes"].append(f"{arc}: {name}")
                    continue
                found, values, changed = compared
                result["values"][0] += values
                result["values"][1] += changed
                for change, variable in compare_axes(old_tables[name], new_tables[name]):
                    result["axes"].append((change, variable, f"{arc}: {name}"))
                change = found[0]
                if change > 0:
                    summary[1] += 1
                    summary[2] = max(summary[2], change)
                if worst is None or change > worst[0]:
                    worst = (change, name) + found[1:]
            if worst is not None:
                result["arcs"].append((worst, arc))
    result["arcs"].sort(key=lambda item: (-item[0][0], item[1]))
    return result


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def listing(lines, title, items):
    if not items:
        lines.append(f"{title}: none")
        return
    lines.append(f"{title}: {len(items)}")
    lines.extend(f"  {item}" for item in items)


def report(old_path, new_path, names, old_library, new_library):
    unit = old_library.attributes.get("time_unit", "").lstrip("0123456789.") or "time units"
    if new_library.attributes.get("time_unit") != old_library.attributes.get("time_unit"):
        raise LibertyError(f"time units differ: {old_library.attributes.get('time_unit')} against "
                           f"{new_library.attributes.get('time_unit')}")
    old_cells, new_cells = cells(old_library), cells(new_library)
    lines = [f"Liberty comparison of {names[0]} ({old_path}, library {old_library.name()}) "
             f"with {names[1]} ({new_path}, library {new_library.name()})", ""]
    listing(lines, "Cells only in the old model", sorted(set(old_cells) - set(new_cells)))
    listing(lines, "Cells only in the new model", sorted(set(new_cells) - set(old_cells)))

    for cell in sorted(set(old_cells) & set(new_cells)):
        result = compare_cell(old_cells[cell], new_cells[cell])
        counts = result["counts"]
        arcs = result["arcs"]
        changed = sum(1 for item in arcs if item[0][0] > 0)
        lines += ["", f"Cell {cell}", "",
                  f"{'':8}  {'old':>6}  {'new':>6}  {'only old':>8}  {'only new':>8}",
                  f"{'pins':8}  {counts['pins'][0]:>6}  {counts['pins'][1]:>6}  "
                  f"{len(result['pins_old']):>8}  {len(result['pins_new']):>8}",
                  f"{'arcs':8}  {counts['arcs'][0]:>6}  {counts['arcs'][1]:>6}  "
                  f"{len(result['arcs_old']):>8}  {len(result['arcs_new']):>8}",
                  f"{'tables':8}  {counts['tables'][0]:>6}  {counts['tables'][1]:>6}  "
                  f"{len(result['tables_old']):>8}  {len(result['tables_new']):>8}", ""]

        if arcs:
            (change, name, place, a, b), arc = arcs[0]
            lines.append(f"Largest change: {decimal_text(change)} {unit}, {arc}, {name}[{place[0]},{place[1]}] "
                         f"{decimal_text(a)} -> {decimal_text(b)}")
        else:
            lines.append("Largest change: no table compared")
        lines.append(f"Arcs changed: {changed} of {len(arcs)} compared")
        lines.append(f"Values changed: {result['values'][1]} of {result['values'][0]} compared")
        lines += ["", "Largest change by table", "",
                  f"{'table':24}  {'compared':>8}  {'changed':>8}  {'largest':>10}"]
        for name, (compared, count, largest) in sorted(result["by_table"].items()):
            lines.append(f"{name:24}  {compared:>8}  {count:>8}  {decimal_text(largest):>10}")

        lines += ["", f"Top {TOP_ARCS} arcs by largest change ({unit})", "",
                  f"{'rank':>4}  {'change':>8}  {'table':16}  {'place':7}  {'old':>10}  {'new':>10}  arc"]
        for rank, ((change, name, place, a, b), arc) in enumerate(arcs[:TOP_ARCS], 1):
            lines.append(f"{rank:>4}  {decimal_text(change):>8}  {name:16}  {place[0]},{place[1]:<5}  "
                         f"{decimal_text(a):>10}  {decimal_text(b):>10}  {arc}")

        lines.append("")
        listing(lines, "Pins only in the old model", result["pins_old"])
        listing(lines, "Pins only in the new model", result["pins_new"])
        listing(lines, "Arcs only in the old model", result["arcs_old"])
        listing(lines, "Arcs only in the new model", result["arcs_new"])
        listing(lines, "Tables only in the old model, in arcs of both", result["tables_old"])
        listing(lines, "Tables only in the new model, in arcs of both", result["tables_new"])
        listing(lines, "Tables whose shape differs", result["shapes"])

        lines.append("")
        axes = result["axes"]
        resized = [f"{where}: {variable} has another length" for change, variable, where in axes if change is None]
        moved = sorted(((change, variable, where) for change, variable, where in axes if change is not None),
                       key=lambda item: (-item[0], item[2]))
        if moved:
            change, variable, where = moved[0]
            lines.append(f"Index changes: {len(moved)} tables, largest {decimal_text(change)} on {variable} ({where})")
        else:
            lines.append("Index changes: none")
        listing(lines, "Index axes whose length differs", resized)

        lines.append("")
        numeric = sorted((item for item in result["attributes"] if item[0] is not None),
                         key=lambda item: (-item[0], item[1], item[2]))
        other = [item for item in result["attributes"] if item[0] is None]
        if numeric:
            change, pin, name, a, b = numeric[0]
            lines.append(f"Pin attribute changes: {len(numeric)}, largest {decimal_text(change)} on {pin} {name} "
                         f"{a} -> {b}")
        else:
            lines.append("Pin attribute changes: none")
        listing(lines, "Pin attributes set in one model only or changed in kind",
                [f"{pin} {name}: {a} -> {b}" for _, pin, name, a, b in other])

        old_area, new_area = old_cells[cell]["attributes"].get("area"), new_cells[cell]["attributes"].get("area")
        lines.append(f"Cell area: {old_area} -> {new_area}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="the earlier model")
    parser.add_argument("new", help="the model compared with it")
    parser.add_argument("--names", nargs=2, default=("old", "new"), metavar=("OLD", "NEW"),
                        help="labels of the two models in the report")
    args = parser.parse_args()
    try:
        old_library = read_library(args.old)
        new_library = read_library(args.new)
        text = report(args.old, args.new, args.names, old_library, new_library)
    except LibertyError as error:
        print(f"LIB COMPARE ERROR: {error}")
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
