#!/usr/bin/env python3
"""Drop the last point of a routed path that ends in a stub of a few nm.

The detailed router sometimes ends a wire with a point a few nm past a
plain point in the same direction, with an end extension of 0, as in
'( 153333 37917 ) VIA23 ( 152760 * ) ( 152757 * 0 )'. OpenDB extends the
wire by half its width at the plain point, while the DEF reader that streams
the GDS joins the two collinear pieces and keeps the end extension of 0, so
6 nm of metal in the database were missing from the GDS (seven places on
run 10). Without the stub the path ends at the plain point with the default
extension, which draws the metal the database holds.

Usage: def_wire_ends.py DEF (rewritten in place)
"""
import re
import sys

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)")
TOKEN = re.compile(r"\([^)]*\)|[A-Za-z_][A-Za-z0-9_]*|;")
STUB_DBU = 9


def fix_statement(text):
    """Return the statement with its stubs removed, and how many."""
    drop = []
    current = None
    run = []
    plain = False
    tokens = list(TOKEN.finditer(text))
    for index, token in enumerate(tokens):
        value = token.group(0)
        match = POINT.fullmatch(value)
        if not match:
            # a via starts a new piece at its own point, anything else anew
            is_via = value.upper().startswith("VIA") or (
                current is not None and value not in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "RECT", "VIRTUAL", "MASK", ";")
                and not re.fullmatch(r"M\d+", value))
            run = [current] if is_via and current is not None else []
            if not is_via:
                current = None
            continue
        x, y, ext = match.groups()
        nx = current[0] if x == "*" else int(x)
        ny = current[1] if y == "*" else int(y)
        last = index + 1 == len(tokens) or tokens[index + 1].group(0) in ("NEW", ";")
        if ext == "0" and last and plain and len(run) >= 2:
            (ax, ay), (bx, by) = run[-2], run[-1]
            horizontal = ay == by == ny and ax != bx
            vertical = ax == bx == nx and ay != by
            length = abs(nx - bx) + abs(ny - by)
            if (horizontal or vertical) and 0 < length < STUB_DBU:
                drop.append(token)
        current = (nx, ny)
        plain = ext is None
        run.append(current)
    for token in reversed(drop):
        text = text[: token.start()] + text[token.end():]
    return text, len(drop)


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")
    out = []
    total = 0
    in_nets = False
    statement = []
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
            out.append(line)
            continue
        if line.startswith("END NETS"):
            in_nets = False
        if in_nets:
            statement.append(line)
            if line.rstrip().endswith(";"):
                fixed, count = fix_statement("\n".join(statement))
                total += count
                out.extend(fixed.split("\n"))
                statement = []
            continue
        out.append(line)
    if statement:
        sys.exit(f"def_wire_ends: unterminated net statement in {path}")
    with open(path, "w") as handle:
        handle.write("\n".join(out))
    print(f"def_wire_ends: {total} wire-end stubs dropped in {path}")


if __name__ == "__main__":
    main()
