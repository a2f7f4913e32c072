#!/usr/bin/env python3
"""List how two Liberty views of one block differ, pin by pin and arc by arc."""
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class ParseError(Exception):
    pass


class Group:

    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""


def tokens(text, path):
    # comments and line continuations carry nothing, and the line count stays
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line = 1
    position = 0
    while True:
        skipped = re.compile(r"\s*").match(text, position)
        line += text.count("\n", position, skipped.end())
        position = skipped.end()
        if position >= len(text):
            return
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        value = match.group(0)
        if value.startswith('"'):
            yield line, "word", value[1:-1]
        elif len(value) == 1 and value in "(){}:;,":
            yield line, value, value
        else:
            yield line, "word", value
        line += value.count("\n")
        position = match.end()


def parse(path):
    path = Path(path)
    if not path.is_file():
        raise ParseError(f"missing view {path}")
    stream = list(tokens(path.read_text(errors="replace"), path))
    if not stream:
        raise ParseError(f"{path}: empty view")
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError(f"{path}: the view ends inside a group")
        line, kind, value = stream[index]
        if expected and kind != expected:
            raise ParseError(f"{path}:{line}: '{expected}' expected, found '{value}'")
        index += 1
        return line, kind, value

    def arguments():
        values = []
        take("(")
        while True:
            line, kind, value = take()
            if kind == ")":
                return values
            if kind == "word":
                values.append(value)
            elif kind != ",":
                raise ParseError(f"{path}:{line}: '{value}' in an argument list")

    def body(group):
        while True:
            line, kind, name = take()
            if kind == "}":
                return
            if kind != "word":
                raise ParseError(f"{path}:{line}: '{name}' where a statement starts in {group.kind} {group.name()}")
            following = stream[index][1] if index < len(stream) else None
            if following == ":":
                take(":")
                parts = []
                while index < len(stream) and stream[index][1] not in (";", "}"):
                    parts.append(take()[2])
                if index < len(stream) and stream[index][1] == ";":
                    take(";")
                group.attributes.setdefault(name, []).append(" ".join(parts))
            elif following == "(":
                values = arguments()
                if index < len(stream) and stream[index][1] == "{":
                    take("{")
                    inner = Group(name, values, line)
                    body(inner)
                    group.groups.append(inner)
                else:
                    if index < len(stream) and stream[index][1] == ";":
                        take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ParseError(f"{path}:{line}: statement '{name}' has neither ':' nor '('")

    line, kind, name = take("word")
    if name != "library":
        raise ParseError(f"{path}:{line}: the view starts with '{name}', not a library")
    library = Group(name, arguments(), line)
    take("{")
    body(library)
    if index != len(stream):
        raise ParseError(f"{path}:{stream[index][0]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise ParseError(f"{where}: unparsed numbers '{text[:40]}'")


def table(group, templates, where):
    rows = group.complex.get("values")
    if not rows or len(rows) != 1:
        raise ParseError(f"{where}: table {group.kind} has no values")
    values = [numbers(row, where) for row in rows[0]]
    if not values or any(len(row) != len(values[0]) for row in values):
        raise ParseError(f"{where}: table {group.kind} has rows of unequal length")
    template = group.name()
    if template != "scalar" and template not in templates:
        raise ParseError(f"{where}: table {group.kind} names an unknown template '{template}'")
    indices = dict(templates.get(template, {}))
    for name in ("index_1", "index_2", "index_3"):
        if name in group.complex:
            indices[name] = numbers(",".join(group.complex[name][0]), where)
    return values, indices


def pins_of(cell):
    found = []
    for group in cell.groups:
        if group.kind == "pin":
            found.append(group)
        elif group.kind in ("bus", "bundle"):
            inner = [pin for pin in group.groups if pin.kind == "pin"]
            found.extend(inner)
            if any(timing.kind == "timing" for timing in group.groups) or not inner:
                found.append(group)
    return found


def arcs(path):
    library = parse(path)
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            templates[group.name()] = {name: numbers(",".join(values[0]), f"{path}:{group.line}")
                                       for name, values in group.complex.items() if name.startswith("index_")}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, where the view of one block has one")
    units = library.attributes.get("time_unit", ["?"])[0]
    pins = {}
    tables = {}
    for pin in pins_of(cells[0]):
        name = pin.name()
        if not name:
            raise ParseError(f"{path}:{pin.line}: a {pin.kind} without a name")
        if name in pins:
            raise ParseError(f"{path}:{pin.line}: pin {name} twice")
        pins[name] = pin.attributes.get("direction", ["?"])[0]
        seen = {}
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            where = f"{path}:{timing.line}"
            key = (name,
                   timing.attributes.get("related_pin", ["-"])[0],
                   timing.attributes.get("timing_type", ["combinational"])[0],
                   timing.attributes.get("timing_sense", ["-"])[0],
                   timing.attributes.get("sdf_cond", timing.attributes.get("when", ["-"]))[0])
            seen[key] = seen.get(key, 0) + 1
            if seen[key] > 1:
                key = key[:4] + (f"{key[4]} #{seen[key]}",)
            arc = {}
            for group in timing.groups:
                if "values" in group.complex:
                    if group.kind in arc:
                        raise ParseError(f"{where}: table {group.kind} twice in one arc")
                    arc[group.kind] = table(group, templates, where)
            if not arc:
                raise ParseError(f"{where}: an arc of pin {name} without a table")
            tables[key] = arc
    if not pins:
        raise ParseError(f"{path}: no pin")
    return units, pins, tables


def difference(first, second):
    (values_a, indices_a), (values_b, indices_b) = first, second
    if len(values_a) != len(values_b) or len(values_a[0]) != len(values_b[0]):
        return None, f"{len(values_a)}x{len(values_a[0])} in the reference, {len(values_b)}x{len(values_b[0])} in the view"
    largest = max(abs(a - b) for row_a, row_b in zip(values_a, values_b) for a, b in zip(row_a, row_b))
    note = "index" if indices_a != indices_b else ""
    return largest, note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the view to compare against")
    parser.add_argument("view", help="the view that is compared")
    parser.add_argument("--listing", type=Path, help="every pin, arc and table, with its largest difference; "
                        "where the indices differ, values are compared at the same places in the tables")
    parser.add_argument("--rows", type=int, default=12, help="arcs shown in the table, largest difference first")
    args = parser.parse_args()

    try:
        units_a, pins_a, arcs_a = arcs(args.reference)
        units_b, pins_b, arcs_b = arcs(args.view)
    except ParseError as error:
        print(f"FAIL view comparison: {error}")
        return 2
    if units_a != units_b:
        print(f"FAIL view comparison: time units {units_a} and {units_b}")
        return 2

    unit = units_a[1:] if units_a.startswith("1") else units_a
    print(f"{args.view} against {args.reference}, times in {unit}")
    presence = []
    for name in sorted(pins_a.keys() - pins_b.keys()):
        presence.append(f"pin {name} only in the reference")
    for name in sorted(pins_b.keys() - pins_a.keys()):
        presence.append(f"pin {name} only in the view")
    for name in sorted(pins_a.keys() & pins_b.keys()):
        if pins_a[name] != pins_b[name]:
            presence.append(f"pin {name} is {pins_a[name]} in the reference and {pins_b[name]} in the view")
    for key in sorted(arcs_a.keys() - arcs_b.keys()):
        if key[0] in pins_b:
            presence.append(f"arc {' '.join(key)} only in the reference")
    for key in sorted(arcs_b.keys() - arcs_a.keys()):
        if key[0] in pins_a:
            presence.append(f"arc {' '.join(key)} only in the view")

    rows = []
    for key in sorted(arcs_a.keys() & arcs_b.keys()):
        for kind in sorted(arcs_a[key].keys() | arcs_b[key].keys()):
            if kind not in arcs_b[key] or kind not in arcs_a[key]:
                side = "reference" if kind in arcs_a[key] else "view"
                presence.append(f"table {kind} of arc {' '.join(key)} only in the {side}")
                continue
            largest, note = difference(arcs_a[key][kind], arcs_b[key][kind])
            rows.append((key, kind, largest, note))

    if args.listing:
        with open(args.listing, "w") as stream:
            stream.write("pin\trelated_pin\ttiming_type\ttiming_sense\tcondition\ttable\tlargest_difference\tnote\n")
            for key, kind, largest, note in rows:
                shown = "-" if largest is None else f"{largest:.4f}"
                stream.write("\t".join(key + (kind, shown, note or "-")) + "\n")

    # largest difference of each kind of table, then the arcs that moved most
    kinds = {}
    for key, kind, largest, note in rows:
        entry = kinds.setdefault(kind, [0, 0, 0.0, None])
        entry[0] += 1
        if largest is None or largest > 0 or note:
            entry[1] += 1
        if largest is not None and (entry[3] is None or largest > entry[2]):
            entry[2], entry[3] = largest, key
    print(f"{len(pins_a.keys() & pins_b.keys())} pins and {len(arcs_a.keys() & arcs_b.keys())} arcs in both views, "
          f"{len(rows)} tables compared")
    print()
    print(f"{'table':<18} {'tables':>6} {'differ':>6} {'largest':>9}  arc of the largest")
    for kind, (count, changed, largest, key) in sorted(kinds.items()):
        where = " ".join(key[:3]) if key and largest > 0 else "-"
        print(f"{kind:<18} {count:>6} {changed:>6} {largest:>9.2f}  {where}")

    moved = sorted((row for row in rows if row[2] is None or row[2] > 0 or row[3]),
                   key=lambda row: -1 if row[2] is None else -row[2])
    if moved:
        print()
        print(f"{'pin':<28} {'related':<10} {'type':<20} {'sense':<15} {'table':<16} {'largest':>9}")
        for key, kind, largest, note in moved[:args.rows]:
            shown = "-" if largest is None else f"{largest:.2f}"
            print(f"{key[0]:<28} {key[1]:<10} {key[2] + (' (' + key[4] + ')' if key[4] != '-' else ''):<20} "
                  f"{key[3]:<15} {kind:<16} {shown:>9}  {'index differs' if note == 'index' else note}".rstrip())
        if len(moved) > args.rows:
            print(f"... and {len(moved) - args.rows} more tables that differ")

    if presence:
        print()
        for line in presence[:40]:
            print(line)
        if len(presence) > 40:
            print(f"... and {len(presence) - 40} more")
        print(f"VIEWS DIFFER: {len(presence)} pins, arcs or tables in one view only")
        return 1
    largest = max((row[2] for row in rows if row[2] is not None), default=0.0)
    print()
    print(f"SAME PINS AND ARCS: {len(moved)} of {len(rows)} tables differ, by at most {largest:.2f} {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
