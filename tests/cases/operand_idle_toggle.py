#!/usr/bin/env python3
"""Copies a quarter-load VCD with one weight operand bit of projection lane 3
flipped at an idle clk edge and flipped back at the next one.

usage: operand_idle_toggle.py INSTANCE_NAMES SOURCE_VCD TARGET_VCD

At quarter load the projection lanes load their weight operands at two
consecutive edges in every eight, so the fourth and fifth rising edges after
the bit's first change in the window are idle ones.
"""

import sys
from pathlib import Path

REGISTER = "slice[3].u_slice.weight_operand[5]"
SCOPE = ["power_dump", "bench", "dut"]


def fail(message):
    print(f"operand_idle_toggle: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    names, source, target = (Path(argument) for argument in sys.argv[1:])

    cell = None
    for line in names.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].replace("\\", "").split("$", 1)[0] == REGISTER:
            cell = fields[0]
    if cell is None:
        fail(f"no {REGISTER} in {names}")

    scope = []
    clock = None
    operand = None
    value = None
    time = None
    start = None
    after_change = False
    edges = 0
    flips = []
    with open(source) as reading, open(target, "w") as writing:
        header = True
        for line in reading:
            writing.write(line)
            tokens = line.split()
            if header:
                if tokens[:1] == ["$scope"]:
                    scope.append(tokens[2])
                elif tokens[:1] == ["$upscope"]:
                    scope.pop()
                elif tokens[:1] == ["$var"] and scope == SCOPE and tokens[4] == "clk":
                    clock = tokens[3]
                elif tokens[:1] == ["$var"] and scope == SCOPE + [cell] and tokens[4] in ("Q", "QN"):
                    operand = tokens[3]
                elif tokens[:1] == ["$enddefinitions"]:
                    header = False
                    if clock is None or operand is None:
                        fail(f"no clk or no output of {cell} in {source}")
                continue

            if line.startswith("#"):
                time = int(line[1:])
                start = time if start is None else start
                continue
            if line[0] not in "01":
                continue
            code = line[1:-1]
            if code == operand:
                value = int(line[0])
                after_change = after_change or time != start
            elif code == clock and line[0] == "1" and after_change and len(flips) < 2:
                edges += 1
                if edges in (4, 5):
                    value ^= 1
                    writing.write(f"{value}{operand}\n")
                    flips.append(time)
    if len(flips) != 2:
        fail(f"found no idle edges to flip {REGISTER} at in {source}")
    print(f"operand_idle_toggle: {REGISTER} ({cell}) flipped at {flips[0] / 1000:.3f} ns "
          f"and back at {flips[1] / 1000:.3f} ns")


if __name__ == "__main__":
    main()
