#!/usr/bin/env python3
"""Operand isolation in the quarter-load window of the netlist run.

usage: operand_toggles.py ACTIVITY_LIST INSTANCE_NAMES

ACTIVITY_LIST is the list that power_sim.py writes, INSTANCE_NAMES the
cell_<id> to instance name list that power_report.tcl writes beside it.
Every multiplier's operand registers are found by their RTL names, and each
value change at their outputs is put down to the clk edge at which it
happened. A multiplier is idle at an edge when no item stands at the
pipeline stage that loads its operands, as the stage's valid registers show
just before the edge. An operand that changes at an idle edge, or between
edges, fails the check.
"""

import re
import sys
from pathlib import Path

SCOPE = ["power_dump", "bench", "dut"]


def fail(message):
    print(f"operand_toggles: FAIL {message}")
    sys.exit(1)


# Operand registers and loading stages follow the RTL. Each work condition is
# a list of terms, any of which marks an edge as work, and each term a list of
# (register, value) that must all hold just before the edge.
def multipliers(lanes):
    groups = 12 // lanes
    snapshot = 11 + groups
    last = 15 + 2 * groups

    # processed ticks at stage 3 (return) and stages 7 to 6 + GROUPS (projection)
    return_work = [[("u_tick.valid3", 1), ("u_tick.token3", 0)]]
    projection_work = [[("u_tick.valid7", 1), ("u_tick.token7", 0)]]
    projection_work += [[(f"u_projection.processed_line[{stage}]", 1)] for stage in range(8, 7 + groups)]

    # ticks and sweep members at the loading stages and at the residual output
    loading_work = [[(f"u_residual.valid_line[{stage}]", 1)] for stage in range(snapshot - 1, snapshot + groups - 1)]
    score_work = [[(f"u_residual.valid_line[{last}]", 1)]]

    rows = [("return multiplier", "tick", ["u_tick.change4", "u_tick.reciprocal4"], return_work)]
    for lane in range(lanes):
        slice_name = f"slice[{lane}].u_slice"
        rows.append((f"projection lane {lane}", "tick",
                     [f"{slice_name}.weight_operand", "u_projection.return_centre"], projection_work))
    for lane in range(lanes):
        slice_name = f"slice[{lane}].u_slice"
        operands = [f"{slice_name}.loading_operand", f"{slice_name}.loading_group"]
        operands += [f"{slice_name}.factor[{group}].snapshot" for group in range(groups)]
        rows.append((f"loading lane {lane}", "item", operands, loading_work))
    rows.append(("z-score multiplier", "item", ["u_trigger.residual1", "u_trigger.inverse_volatility1"], score_work))
    return groups, rows


def read_activity(path):
    folder = path.parent
    windows = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            fail(f"cannot read activity line: {line}")
        windows[fields[0]] = folder / fields[1]
    if "quarter" not in windows:
        fail(f"no quarter window in {path}")
    return windows["quarter"]


# instance name without escapes and without the synthesis suffix ($_DFFE_PP_ and the like)
def read_names(path):
    names = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].startswith("cell_"):
            fail(f"cannot read {path.name} line {number}: {line[:80]}")
        names[fields[0]] = fields[1].replace("\\", "").split("$", 1)[0]
    if not names:
        fail(f"no instances in {path}")
    return names


def read_header(stream, source):
    scope = []
    ports = {}
    outputs = {}
    for number, line in enumerate(stream, 1):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$scope" and len(tokens) == 4:
            scope.append(tokens[2])
        elif tokens[0] == "$upscope" and scope:
            scope.pop()
        elif tokens[0] == "$var" and len(tokens) in (6, 7):
            code, name = tokens[3], tokens[4]
            if scope == SCOPE and tokens[2] == "1":
                ports[name] = code
            elif len(scope) == len(SCOPE) + 1 and scope[:len(SCOPE)] == SCOPE and name in ("Q", "QN"):
                if scope[-1] in outputs:
                    fail(f"{scope[-1]} has both Q and QN in {source.name}")
                outputs[scope[-1]] = (code, name == "QN")
        elif tokens[0] == "$enddefinitions":
            return ports, outputs, number
    fail(f"no $enddefinitions in {source}")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    activity, names_path = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (activity, names_path):
        if not path.is_file():
            fail(f"missing file {path}")
    vcd = read_activity(activity)
    if not vcd.is_file():
        fail(f"missing file {vcd}")
    names = read_names(names_path)

    slices = {re.match(r"slice\[(\d+)\]\.", name) for name in names.values()}
    lanes = len({match.group(1) for match in slices if match})
    if lanes == 0 or 12 % lanes:
        fail(f"{lanes} factor slices in {names_path.name}, not a divisor of 12")
    groups, rows = multipliers(lanes)

    stream = open(vcd)
    ports, outputs, header_lines = read_header(stream, vcd)
    for port in ("clk", "tick_valid"):
        if port not in ports:
            fail(f"no {port} in {vcd.name}")
    clock = ports["clk"]
    tick = ports["tick_valid"]

    # flop outputs by register, from the cells' scopes
    registers = {}
    for cell, (code, inverted) in outputs.items():
        name = names.get(cell)
        if name is None:
            fail(f"{cell} of {vcd.name} is not in {names_path.name}, so the two come from different databases")
        registers.setdefault(name, []).append((code, inverted))
        bit = re.match(r"(.*)\[\d+\]$", name)
        if bit:
            registers.setdefault(bit.group(1), []).append((code, inverted))

    work_codes = {}
    operand_rows = {}
    row_bits = []
    for index, (label, _, operands, work) in enumerate(rows):
        for term in work:
            for register, _ in term:
                flops = registers.get(register, [])
                if len(flops) != 1:
                    fail(f"{len(flops)} flops named {register} in the netlist, for the {label}")
                work_codes[register] = flops[0]
        bits = 0
        for operand in operands:
            flops = registers.get(operand)
            if not flops:
                fail(f"no flops of {operand} in the netlist, for the {label}")
            bits += len(flops)
            for code, _ in flops:
                operand_rows.setdefault(code, set()).add(index)
        row_bits.append(bits)

    # value changes by clk edge
    watched = set(operand_rows) | {code for code, _ in work_codes.values()} | {clock, tick}
    values = {}
    edges = 0
    ticks = 0
    work_edges = [0] * len(rows)
    at_work = [0] * len(rows)
    at_idle = [0] * len(rows)
    off_edge = [0] * len(rows)
    first_idle = [None] * len(rows)
    distinct_idle = 0
    distinct_work = 0
    start = None
    time = None
    changes = {}

    def register_value(register):
        code, inverted = work_codes[register]
        return values[code] ^ inverted

    def close_step():
        nonlocal edges, ticks, distinct_idle, distinct_work
        first = start == time
        rising = not first and changes.get(clock) == 1 and values.get(clock) == 0
        working = None
        if rising:
            edges += 1
            ticks += values[tick]
            working = [any(all(register_value(register) == level for register, level in term) for term in work)
                       for _, _, _, work in rows]
            for index, busy in enumerate(working):
                work_edges[index] += busy
        for code, value in changes.items():
            if first or code not in operand_rows or values[code] == value:
                continue
            idle_change = False
            for index in operand_rows[code]:
                if working is not None and working[index]:
                    at_work[index] += 1
                    continue
                if working is None:
                    off_edge[index] += 1
                else:
                    at_idle[index] += 1
                if first_idle[index] is None:
                    first_idle[index] = time
                idle_change = True
            distinct_idle += idle_change
            distinct_work += not idle_change
        values.update(changes)
        changes.clear()

    for number, line in enumerate(stream, header_lines + 1):
        head = line[0]
        if head == "#":
            if time is not None:
                close_step()
            time = int(line[1:])
            if start is None:
                start = time
        elif head in "01":
            code = line[1:-1]
            if code in watched:
                changes[code] = ord(head) - 48
        elif head in "xzXZ":
            if line[1:-1] in watched:
                fail(f"unknown value in {vcd.name} line {number}: {line.strip()}")
        elif head == "b":
            if line.split()[-1] in watched:
                fail(f"vector value for a one-bit signal in {vcd.name} line {number}")
        elif head == "r" or head == "s" or head == "$" or line.strip() == "":
            continue
        else:
            fail(f"cannot read {vcd.name} line {number}: {line.strip()[:80]}")
    stream.close()
    if time is None:
        fail(f"no value changes in {vcd.name}")
    close_step()
    missing = watched - set(values)
    if missing:
        fail(f"{len(missing)} watched signals have no value in {vcd.name}")
    if edges == 0:
        fail(f"no clk edge in {vcd.name}")

    print(f"operand_toggles: quarter window {start / 1000:.3f} to {time / 1000:.3f} ns of {vcd.name}, "
          f"{edges} clk edges, {ticks} ticks at tick_valid, {lanes} lanes of {groups} factor groups")
    print("operand_toggles: a multiplier is idle at every clk edge with no item at its operand stage, "
          "the return multiplier and projection lanes working on processed ticks only and the loading lanes and "
          "z-score multiplier on ticks and sweep members. The lanes share one schedule, so no lane is idle for "
          "the whole window and each is checked at all of its idle edges.")

    misses = []
    for index, (label, items, _, _) in enumerate(rows):
        idle = edges - work_edges[index]
        print(f"operand_toggles: {label}: {row_bits[index]} operand bits, idle at {idle} of {edges} edges, "
              f"{at_idle[index]} changes at idle edges, {off_edge[index]} between edges, "
              f"{at_work[index]} at work edges")
        if at_idle[index] or off_edge[index]:
            misses.append(f"{label}: {at_idle[index] + off_edge[index]} operand changes while idle, "
                          f"first at {first_idle[index] / 1000:.3f} ns")
        elif work_edges[index] == 0:
            misses.append(f"{label} never had a {items} to work on")
        elif idle == 0:
            misses.append(f"{label} was never idle, so isolation went unchecked")
        elif at_work[index] == 0:
            misses.append(f"{label} loaded no new operand at {work_edges[index]} work edges")

    # every processed tick takes the projection lanes for GROUPS edges, one tick either way at the window's ends
    if abs(work_edges[1] - groups * ticks) > groups:
        misses.append(f"projection lanes worked at {work_edges[1]} edges for {ticks} ticks at tick_valid")

    projection = 100.0 * (edges - work_edges[1]) / edges
    loading = 100.0 * (edges - work_edges[1 + lanes]) / edges
    figure = (f"{distinct_idle} operand bit changes at idle edges, {distinct_work} at work edges, over "
              f"{len(rows)} multipliers in the quarter window (projection lanes idle at {projection:.1f}% "
              f"and loading lanes at {loading:.1f}% of {edges} clk edges)")
    if misses:
        for miss in misses:
            print(f"operand_toggles: MISS {miss}")
        fail(figure)
    print(f"operand_toggles: PASS {figure}")


if __name__ == "__main__":
    main()
