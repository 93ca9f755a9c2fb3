#!/usr/bin/env python3
"""Append to a SPEF file the *D_NET sections of listed nets from another.

usage: spef_add_nets.py BASE.spef EXTRA.spef NETS.txt OUT.spef

BASE is the released extraction without the changed nets (spef_drop_nets.py),
EXTRA the placement estimate of the patched database (estimate_parasitics
-spef_file). The sections of the listed nets are copied from EXTRA with its
name-map indices written out as names, so that they read against BASE's map,
and their values in BASE's units (the estimate writes fF and kohm, the
extraction pF and ohm).
OpenSTA's read_spef drops every parasitic that the file does not hold, so
estimates made before reading BASE alone are lost (changed nets then carry
no wire at all).

Net names are compared without backslashes. Listed nets that EXTRA does not
hold (the estimate writes no section for a net without wire) are counted and
named in the output.
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


REF = re.compile(r"\*(\d+)")
SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def units(path):
    """The capacitance and resistance units of a SPEF file, in F and ohm."""
    found = {}
    with open(path) as spef:
        for line in spef:
            parts = line.split()
            if parts and parts[0] in ("*C_UNIT", "*R_UNIT"):
                found[parts[0]] = float(parts[1]) * SCALE[parts[2].upper()]
            if parts and parts[0] in ("*NAME_MAP", "*D_NET", "*PORTS"):
                break
    if set(found) != {"*C_UNIT", "*R_UNIT"}:
        sys.exit(f"spef_add_nets: {path} names no *C_UNIT or *R_UNIT")
    return found


def number(text, factor):
    return f"{float(text) * factor:.6g}"


def convert(line, section, cap, res):
    """One line of a *D_NET section in the base file's units."""
    parts = line.split()
    if not parts:
        return line
    if parts[0] == "*D_NET":
        parts[2] = number(parts[2], cap)
    elif section == "*CAP" and parts[0].isdigit():
        parts[-1] = number(parts[-1], cap)
    elif section == "*RES" and parts[0].isdigit():
        parts[-1] = number(parts[-1], res)
    elif section == "*CONN" and "*L" in parts:
        at = parts.index("*L") + 1
        parts[at] = number(parts[at], cap)
    else:
        return line
    return " ".join(parts) + "\n"


def main(base, extra, listing, target):
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    base_units = units(base)
    extra_units = units(extra)
    cap = extra_units["*C_UNIT"] / base_units["*C_UNIT"]
    res = extra_units["*R_UNIT"] / base_units["*R_UNIT"]
    names = {}
    sections = {}
    part = None
    in_map = False
    current = None
    with open(extra) as spef:
        for line in spef:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word == "*NAME_MAP":
                in_map = True
                continue
            if in_map and word.startswith("*") and word[1:].isdigit():
                index, name = line.split(maxsplit=1)
                names[index[1:]] = name.strip()
                continue
            if in_map and word.startswith("*") and not word[1:].isdigit():
                in_map = False
            if word == "*D_NET":
                key = line.split()[1]
                name = names.get(key[1:], key) if key.startswith("*") else key
                if plain(name) in wanted:
                    current = plain(name)
                    sections[current] = []
            if current is not None:
                if word in ("*D_NET", "*CONN", "*CAP", "*RES", "*INDUC"):
                    part = word
                named = REF.sub(lambda m: names.get(m.group(1), m.group(0)), line)
                sections[current].append(convert(named, part, cap, res))
                if word == "*END":
                    current = None

    if current is not None:
        sys.exit(f"spef_add_nets: section of {current} in {extra} has no *END")
    missing = sorted(wanted - set(sections))
    with open(base) as spef, open(target, "w") as out:
        for line in spef:
            out.write(line)
        out.write("\n")
        for name in sorted(sections):
            out.writelines(sections[name])
            out.write("\n")
    print(f"spef_add_nets: {len(sections)} of {len(wanted)} listed nets added, "
          f"{len(missing)} not in the estimate")
    for name in missing:
        print(f"spef_add_nets: not in the estimate: {name}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
