#!/usr/bin/env python3
"""Net sections of an ECO's parasitics.

usage: spef_nets.py drop EXTRACTION.spef NETS.txt OUT.spef
       spef_nets.py merge EXTRACTION.spef ESTIMATE.spef NETS.txt OUT.spef

drop copies the extraction without the *D_NET sections of the listed nets.
merge does the same and appends the listed nets' sections from a placement
estimate (estimate_parasitics -spef_file), with the estimate's name-map
indices written out as names and its values in the extraction's units.

OpenSTA's read_spef drops every parasitic that its file does not hold, so a
net estimated before the extraction is read carries no wire afterwards. The
changed nets' estimates must therefore be in the file that is read.

Net names are compared without backslashes, since the database and the SPEF
escape bus brackets differently. A listed net without wire has no section in
either file, so both counts are printed.
"""
import re
import sys

REFERENCE = re.compile(r"\*(\d+)")
SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
SECTIONS = ("*D_NET", "*CONN", "*CAP", "*RES", "*INDUC")


def plain(name):
    return name.replace("\\", "")


def listed(path):
    with open(path) as stream:
        return {plain(line.strip()) for line in stream if line.strip()}


class Spef:
    """One pass over a SPEF file: its units, its name map, and its lines,
    outside a net section one at a time and inside one a section at a time."""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.units = {}

    def net_name(self, key):
        return plain(self.names.get(key[1:], key) if key.startswith("*") else key)

    def parts(self):
        in_map = False
        section = None
        with open(self.path) as stream:
            for line in stream:
                word = line.split(maxsplit=1)[0] if line.strip() else ""
                if section is not None:
                    section.append(line)
                    if word == "*END":
                        yield "net", self.net_name(section[0].split()[1]), section
                        section = None
                    continue
                if word in ("*C_UNIT", "*R_UNIT"):
                    fields = line.split()
                    self.units[word] = float(fields[1]) * SCALE[fields[2].upper()]
                if word == "*NAME_MAP":
                    in_map = True
                elif in_map and word.startswith("*") and word[1:].isdigit():
                    index, name = line.split(maxsplit=1)
                    self.names[index[1:]] = name.strip()
                elif in_map and word:
                    in_map = False
                if word == "*D_NET":
                    section = [line]
                    continue
                yield "line", None, line
        if section is not None:
            sys.exit(f"spef_nets: section {section[0].split()[1]} of {self.path} has no *END")

    def unit(self, kind):
        if kind not in self.units:
            sys.exit(f"spef_nets: {self.path} names no {kind}")
        return self.units[kind]


def number(text, factor):
    return f"{float(text) * factor:.6g}"


def rescale(line, part, capacitance, resistance):
    fields = line.split()
    if not fields:
        return line
    if fields[0] == "*D_NET":
        fields[2] = number(fields[2], capacitance)
    elif part == "*CAP" and fields[0].isdigit():
        fields[-1] = number(fields[-1], capacitance)
    elif part == "*RES" and fields[0].isdigit():
        fields[-1] = number(fields[-1], resistance)
    elif part == "*CONN" and "*L" in fields:
        at = fields.index("*L") + 1
        fields[at] = number(fields[at], capacitance)
    else:
        return line
    return " ".join(fields) + "\n"


def copy_without(extraction, wanted, out):
    dropped = set()
    for kind, name, text in extraction.parts():
        if kind == "line":
            out.write(text)
        elif name in wanted:
            dropped.add(name)
        else:
            out.writelines(text)
    return dropped


def estimate_sections(estimate, wanted, target_units):
    found = {}
    for kind, name, text in estimate.parts():
        if kind != "net" or name not in wanted:
            continue
        # the header, and with it the units, precedes the first section
        capacitance = estimate.unit("*C_UNIT") / target_units["*C_UNIT"]
        resistance = estimate.unit("*R_UNIT") / target_units["*R_UNIT"]
        lines = []
        part = None
        for line in text:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in SECTIONS:
                part = word
            named = REFERENCE.sub(lambda match: estimate.names.get(match.group(1), match.group(0)), line)
            lines.append(rescale(named, part, capacitance, resistance))
        found[name] = lines
    return found


def drop(source, listing, target):
    wanted = listed(listing)
    with open(target, "w") as out:
        dropped = copy_without(Spef(source), wanted, out)
    print(f"spef_nets: {len(dropped)} of {len(wanted)} listed nets dropped")


def merge(source, extra, listing, target):
    wanted = listed(listing)
    extraction = Spef(source)
    with open(target, "w") as out:
        dropped = copy_without(extraction, wanted, out)
        units = {kind: extraction.unit(kind) for kind in ("*C_UNIT", "*R_UNIT")}
        sections = estimate_sections(Spef(extra), wanted, units)
        out.write("\n")
        for name in sorted(sections):
            out.writelines(sections[name])
            out.write("\n")
    missing = sorted(wanted - set(sections))
    print(f"spef_nets: {len(dropped)} of {len(wanted)} listed nets dropped, {len(sections)} added from the "
          f"estimate, {len(missing)} not in the estimate")
    for name in missing:
        print(f"spef_nets: not in the estimate: {name}")


if __name__ == "__main__":
    commands = {"drop": (drop, 3), "merge": (merge, 4)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) - 2 != commands[sys.argv[1]][1]:
        sys.exit(__doc__)
    commands[sys.argv[1]][0](*sys.argv[2:])
