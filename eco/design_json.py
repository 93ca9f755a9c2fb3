#!/usr/bin/env python3
"""Writes the design JSON of ECO 1's patched copy.

usage: design_json.py DESIGN_JSON SRC_DIR OUT_JSON

The released design.json with its RTL, model and bench paths moved into
SRC_DIR (a path relative to the project's root, where the patches were
applied). Everything else is the released design's, but for the bench's
plusargs that PLUSARGS replaces (same number of runs).
"""
import json
import sys

# released plusargs entry -> the patched bench's entry; the ECO's own cases
# run inside existing runs, so the number of runs stays at twelve
PLUSARGS = {"+test=ring": "+test=ring,thresholds"}


def moved(path, src):
    for top in ("rtl/", "model/", "tb/"):
        if path.startswith(top):
            return f"{src}/{path}"
    raise SystemExit(f"design_json.py: FAIL no patched copy for {path}")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    design_path, src, out = sys.argv[1:]
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, src) for path in design["files"]]
    design["model"] = moved(design["model"], src)
    bench = design["bench"]
    bench["files"] = [moved(path, src) for path in bench["files"]]
    unknown = sorted(set(PLUSARGS) - set(bench["plusargs"]))
    if unknown:
        raise SystemExit(f"design_json.py: FAIL plusargs not in the released bench: {unknown}")
    bench["plusargs"] = [PLUSARGS.get(entry, entry) for entry in bench["plusargs"]]
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


main()
