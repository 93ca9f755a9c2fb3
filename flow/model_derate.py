#!/usr/bin/env python3
"""Shifts a timing model's port arcs to the block's own timing.

usage: model_derate.py MODEL.lib NOMINAL.tsv TARGET.tsv TOP.tsv EARLY.lib

MODEL.lib is written by OpenROAD's write_timing_model, without the
constraints' derates and with ideal slews at the pins. NOMINAL.tsv holds the
port arcs as the model is written (abstract session), TARGET.tsv the same
arcs under the block's own constraints from the clock edge (func session:
derates, a BUFx2 on every input, input delays at zero), and TOP.tsv the
delay of each of those drivers into the model's pin at the top (top session:
clock rows for the clock pins, drive rows for the inputs); see
flow/model_derate.tcl. Two libraries come out, since a Liberty arc holds one
delay and OpenSTA reads only the first of two timing groups of the same kind
between the same pins:
  - MODEL.lib, rewritten in place, for max (setup) analysis;
  - EARLY.lib, library name with _early, for min (hold) analysis.
In both, a setup constraint moves by the target less the nominal figure,
plus the top's clock driver delay, less the top's input driver delay, and a
hold constraint by the target less the nominal figure, less the clock driver
delay, plus the input driver's. A clock-to-output table moves so that, read
at the pin's capacitance plus the port's load as a timer reads it, it gives
the target arrival less the top's clock driver delay: the max one in
MODEL.lib, the min one in EARLY.lib. Transition tables stay as written. An
integrator reads the two with read_liberty -max and -min.

A port arc of the model without figures, figures without an arc, an arc of
another kind (combinational, clock tree) on a port that has figures, a port
timed against another clock in the two sessions, a missing driver delay, or
an early clock-to-output above the late one is an error.
"""

import re
import sys


def fail(text):
    print(f"model_derate: {text}", file=sys.stderr)
    sys.exit(1)


def read_figures(path):
    """Port rows keyed by (port, delay, transition), clock drivers by clock and
    input drivers keyed as port rows."""
    figures, drivers, drives = {}, {}, {}
    header = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            row = dict(zip(header, fields))
            try:
                value = float(row["value_ps"])
                if row["direction"] == "clock":
                    drivers[row["clock"]] = value
                    continue
                if row["direction"] == "drive":
                    drives[(row["port"], row["delay"], row["transition"])] = value
                    continue
                if row["direction"] not in ("input", "output"):
                    fail(f"unparsed line in {path}: {line.strip()}")
                load = None if row["load_ff"] == "-" else float(row["load_ff"])
                figures[(row["port"], row["delay"], row["transition"])] = (row["direction"], row["clock"], value, load)
            except (KeyError, ValueError):
                fail(f"unparsed line in {path}: {line.strip()}")
    return figures, drivers, drives


def read_ports(path):
    figures, drivers, drives = read_figures(path)
    if not figures:
        fail(f"no port arcs in {path}")
    if drivers or drives:
        fail(f"driver rows in {path}, which holds port arcs")
    return figures


def read_drivers(path):
    figures, drivers, drives = read_figures(path)
    if figures:
        fail(f"port arcs in {path}, which holds the top's drivers")
    if not drivers:
        fail(f"no clock drivers in {path}")
    return drivers, drives


def combine(nominal, target, drivers, drives):
    """Per port arc: (direction, shift of a constraint, or target less driver for an output, load)."""
    if set(nominal) != set(target):
        extra = sorted({key[0] for key in set(nominal) ^ set(target)})
        fail(f"the two sessions time other port arcs: {', '.join(extra[:4])}")
    arcs = {}
    for key, (direction, clock, value, _) in target.items():
        nominal_direction, nominal_clock, nominal_value, load = nominal[key]
        if nominal_clock != clock or nominal_direction != direction:
            fail(f"{key[0]} is timed against {nominal_clock} as written and {clock} under the constraints")
        if clock not in drivers:
            fail(f"no top driver delay for the clock {clock}")
        if direction == "input":
            if key not in drives:
                fail(f"no top driver delay for {' '.join(key)}")
            sign = 1.0 if key[1] == "max" else -1.0
            arcs[key] = (direction, value - nominal_value + sign * (drivers[clock] - drives[key]), None)
        else:
            if load is None:
                fail(f"the output {key[0]} has no load")
            arcs[key] = (direction, value - drivers[clock], load)
    return arcs


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def lookup(index, values, x):
    """A 1-D table at x, linear between points and beyond the ends, as OpenSTA reads it."""
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        fail("a table whose index and values differ in length")
    low = 0
    while low < len(index) - 2 and x > index[low + 1]:
        low += 1
    x0, x1, y0, y1 = index[low], index[low + 1], values[low], values[low + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def shift_tables(group, kinds, shift_of):
    """Adds shift_of(kind, index, values) to every value of the tables named in kinds.

    Returns the group and the number of tables shifted."""
    def table(match):
        kind, header, body = match.groups()
        index = re.search(r'index_1\("([^"]*)"\)', body)
        found = re.findall(r'values\((.*?)\);', body, flags=re.S)
        if len(found) != 1:
            fail(f"{kind} table without one values list")
        rows = re.findall(r'"([^"]*)"', found[0])
        if len(rows) != 1:
            fail(f"{kind} table with {len(rows)} rows; only scalars and 1-D tables are read")
        delta = shift_of(kind, numbers(index.group(1)) if index else [], numbers(rows[0]))

        def row(quoted):
            return '"' + ",".join(f"{value + delta:.5f}" for value in numbers(quoted.group(1))) + '"'

        def values(found):
            return "values(" + re.sub(r'"([^"]*)"', row, found.group(1)) + ");"

        return kind + header + re.sub(r"values\((.*?)\);", values, body, flags=re.S) + "}"

    pattern = r"(" + "|".join(kinds) + r")(\s*\([^)]*\)\s*\{)(.*?)\}"
    return re.subn(pattern, table, group, flags=re.S)


def shifted(text, figures, output_delay):
    """The model with its port arcs shifted; outputs take output_delay's figure."""
    used = set()
    pieces, position = [], 0
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if pin.start() < position:
            fail(f"nested pin group at {pin.group(1)}")
        name = pin.group(1)
        end = group_end(text, pin.start())
        body = text[pin.start():end]
        ported = any(key[0] == name for key in figures)
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([-0-9.eE]+)\s*;", body)
        out, cursor = [], 0
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            stop = group_end(body, timing.start())
            group = body[timing.start():stop]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            kind = kind.group(1) if kind else "combinational"
            out.append(body[cursor:timing.start()])
            cursor = stop
            if kind.startswith(("setup_", "hold_")):
                delay, kinds = ("max" if kind.startswith("setup_") else "min"), ["rise_constraint", "fall_constraint"]
            elif kind in ("rising_edge", "falling_edge"):
                delay, kinds = output_delay, ["cell_rise", "cell_fall"]
            elif ported:
                fail(f"{name} has a {kind} arc, which is not shifted")
            else:
                out.append(group)
                continue
            keys = {transition: (name, delay, transition) for transition in ("rise", "fall")}
            for key in keys.values():
                if key not in figures:
                    fail(f"{name} has a {kind} arc and no {key[1]} {key[2]} figure")
                used.add(key)

            def shift_of(table, index, values, keys=keys):
                direction, figure, load = figures[keys["rise" if "rise" in table else "fall"]]
                if table.endswith("_constraint"):
                    return figure
                if capacitance is None or load is None:
                    fail(f"{name} has no pin capacitance or no load")
                return figure - lookup(index, values, float(capacitance.group(1)) + load)

            group, count = shift_tables(group, kinds, shift_of)
            if count == 0:
                fail(f"{name} {kind} arc without tables to shift")
            out.append(group)
        out.append(body[cursor:])
        pieces.append(text[position:pin.start()])
        pieces.append("".join(out))
        position = end
    pieces.append(text[position:])
    return "".join(pieces), used


def main():
    if len(sys.argv) != 6:
        fail("usage: model_derate.py MODEL.lib NOMINAL.tsv TARGET.tsv TOP.tsv EARLY.lib")
    model_path, nominal_path, target_path, top_path, early_path = sys.argv[1:]
    nominal = read_ports(nominal_path)
    target = read_ports(target_path)
    drivers, drives = read_drivers(top_path)
    figures = combine(nominal, target, drivers, drives)
    for (name, delay, transition), (direction, figure, _) in figures.items():
        if direction == "output" and delay == "max" and (name, "min", transition) in figures:
            if figures[(name, "min", transition)][1] > figure:
                fail(f"{name} {transition}: the early clock to output lies above the late one")
    text = open(model_path).read()
    late, used_late = shifted(text, figures, "max")
    early, used_early = shifted(text, figures, "min")
    used = used_late | used_early
    # A port without a path in the model (held by case analysis) has no
    # arcs; one with some arcs needs all of its figures used.
    ports_used = {key[0] for key in used}
    partial = sorted({key[0] for key in set(figures) - used} & ports_used)
    if partial:
        fail(f"figures without model arcs on {', '.join(partial[:4])}")
    missing = sorted({key[0] for key in figures} - ports_used)
    if missing:
        fail(f"ports with figures and no model arcs: {', '.join(missing[:4])}")
    library = re.search(r'library\s*\(\s*"?(\w+)"?\s*\)', text)
    if not library:
        fail(f"no library name in {model_path}")
    comment = 'comment                        : "";'
    if comment not in text:
        fail(f"no empty comment in {model_path}")
    late = late.replace(comment, 'comment                        : "write_timing_model; port arcs moved to the '
                        'block\'s own timing, late clock to output (flow/model_derate.py)";', 1)
    early = early.replace(comment, 'comment                        : "write_timing_model; port arcs moved to the '
                          'block\'s own timing, early clock to output, for min analysis (flow/model_derate.py)";', 1)
    early = early.replace(library.group(0), f"library ({library.group(1)}_early)", 1)
    with open(model_path, "w") as stream:
        stream.write(late)
    with open(early_path, "w") as stream:
        stream.write(early)
    print(f"model_derate: {len(used)} port arcs moved, late in {model_path}, early in {early_path}")


if __name__ == "__main__":
    main()
