#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the nets listed in a file.

usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef

Net names are compared without backslashes, since the database and the
SPEF escape bus brackets differently. The count of nets dropped is printed,
since a listed net without wires has no section to drop.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main(source, listing, target):
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}

    names = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word == "*NAME_MAP":
                in_map = True
            elif in_map and word.startswith("*") and word[1:].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = plain(name.strip())
            elif in_map and word.startswith("*") and not word[1:].isdigit():
                in_map = False
            if word == "*D_NET":
                key = line.split()[1]
                name = names.get(key, plain(key))
                if name in wanted:
                    skipping = True
                    dropped.add(name)
            if not skipping:
                out.write(line)
            if skipping and word == "*END":
                skipping = False

    print(f"spef_drop_nets: {len(dropped)} of {len(wanted)} listed nets dropped")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
