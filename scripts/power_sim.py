#!/usr/bin/env python3
"""Activity of the bench's power windows, simulated on the final netlist.

usage: power_sim.py DATABASE CELL_MODELS WORK_DIR

The bench prints each window's bounds only after the window, so an RTL run
gives them first. The gate-level run of the same test then dumps from the
window's start, must print the same bounds and pass, and its VCD is cut
down to the netlist's wires and to the window's end. With zero-delay cells
the netlist moves cycle for cycle with the RTL, which the equal bounds
confirm.
"""

import glob
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = Path(os.environ.get("POWER_SOURCES", ROOT)).resolve()
WINDOWS = ["workload", "idle", "quarter"]
SCOPE = ["power_dump", "bench", "dut"]
BENCH = ["model/nutmeg_fre_model.sv", "tb/nutmeg_fre_tb.sv"]
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "--x-initial", "unique", "--x-assign", "unique",
             "--build-jobs", "2", "--verilate-jobs", "2", "--output-split-cfuncs", "1000", "--output-split-ctrace", "1000",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]


def fail(message):
    print(f"power_sim: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


def figures(text, log):
    if not re.search(r"^BENCH PASS$", text, flags=re.M) or "BENCH FAIL" in text:
        fail(f"the run did not pass, see {log}")
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, flags=re.M)}


# Keeps the netlist's wires and regs up to the window's end. Verilator dumps
# the whole bench whatever scope $dumpvars names, and read_vcd misreads the
# bench's real values, because it takes the identifier after each one for a
# value change or a time.
def cut(source, target, start_ps, end_ps):
    scope = []
    kept = set()
    dropped = set()
    header = True
    first_time = None
    time = None
    changes = 0
    with open(source) as reading, open(target, "w") as writing:
        for number, line in enumerate(reading, 1):
            tokens = line.split()
            if not tokens:
                continue
            unreadable = f"cannot read {source.name} line {number}: {line.strip()[:80]}"

            if header:
                if tokens[0] == "$scope" and len(tokens) == 4 and tokens[3] == "$end":
                    scope.append(tokens[2])
                elif tokens == ["$upscope", "$end"] and scope:
                    scope.pop()
                elif tokens[0] == "$var" and len(tokens) in (6, 7) and tokens[-1] == "$end":
                    if tokens[1] not in ("wire", "reg") or scope[:len(SCOPE)] != SCOPE:
                        dropped.add(tokens[3])
                        continue
                    kept.add(tokens[3])
                elif tokens == ["$enddefinitions", "$end"]:
                    header = False
                    if not kept:
                        fail(f"{source.name} has no wire under {'.'.join(SCOPE)}")
                elif tokens[0] not in ("$version", "$date", "$comment", "$timescale") or tokens[-1] != "$end":
                    fail(unreadable)
                writing.write(line)
                continue

            code = tokens[0][0].lower()
            if code == "#" and len(tokens) == 1 and tokens[0][1:].isdigit():
                if time is not None and int(tokens[0][1:]) <= time:
                    fail(f"time goes back in {source.name} line {number}")
                time = int(tokens[0][1:])
                if time >= end_ps:
                    break
                if first_time is None:
                    first_time = time
                writing.write(line)
                continue
            if time is None:
                fail(unreadable)
            if code in "01xz" and len(tokens) == 1:
                identifier = tokens[0][1:]
            elif code == "b" and len(tokens) == 2 and set(tokens[0][1:].lower()) <= set("01xz"):
                identifier = tokens[1]
            elif code in "rs" and len(tokens) == 2 and tokens[1] in dropped and tokens[1] not in kept:
                continue
            else:
                fail(unreadable)
            if identifier in kept:
                writing.write(line)
                changes += time > first_time
            elif identifier not in dropped:
                fail(f"unknown identifier in {source.name} line {number}: {line.strip()[:80]}")
        writing.write(f"#{end_ps}\n")

    if header:
        fail(f"{source.name} ends in its header")
    if first_time is None or abs(first_time - start_ps) > 1:
        fail(f"{source.name} starts at {first_time} ps, not at the window's start {start_ps} ps")
    if time is None or time < end_ps:
        fail(f"{source.name} stops at {time} ps, before the window's end {end_ps} ps")
    if changes == 0:
        fail(f"no netlist activity in {source.name} after its first values")
    return len(kept), changes


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    database, models, work = Path(sys.argv[1]), Path(sys.argv[2]).resolve(), Path(sys.argv[3]).resolve()
    for path in [database, models, *(SOURCES / file for file in BENCH)]:
        if not path.is_file():
            fail(f"missing file {path}")
    for tool in ("verilator", "openroad"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    work.mkdir(parents=True, exist_ok=True)
    macros = sorted(glob.glob(str(SOURCES / "rtl/macros/*.v")))
    rtl = sorted(glob.glob(str(SOURCES / "rtl/*.v")))

    # The power report reads this copy of the database, so that a flow run in
    # between cannot change the instances that the VCD names by id.
    snapshot = work / "design.odb"
    shutil.copyfile(database, snapshot)
    netlist = work / "netlist.v"
    environment = dict(os.environ, CHECK_DB=str(snapshot), NETLIST_OUT=str(netlist), NETLIST_IDS="1")
    with open(work / "netlist.log", "w") as stream:
        written = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/write_netlist.tcl")],
                                 cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if written.returncode != 0 or not netlist.is_file():
        fail(f"no netlist written from {snapshot}, see {work / 'netlist.log'}")

    # windows from the RTL
    run(VERILATOR + ["--Mdir", str(work / "rtl"), "--top-module", "nutmeg_fre_tb", "-o", "bench",
                     str(models), *macros, *rtl, *(str(SOURCES / file) for file in BENCH)], work / "rtl_build.log", 1800)
    bounds = {}
    for window in WINDOWS:
        log = work / f"rtl_{window}.log"
        text = run([str(work / "rtl/bench"), f"+test={window}"], log, 600)
        values = figures(text, log)
        for edge in ("start", "end"):
            if f"{window}_{edge}_ns" not in values:
                fail(f"the {window} run printed no {window}_{edge}_ns, see {log}")
        bounds[window] = (values[f"{window}_start_ns"], values[f"{window}_end_ns"])
        print(f"power_sim: {window} window {bounds[window][0]:.3f} to {bounds[window][1]:.3f} ns")

    # gate level
    run(VERILATOR + ["--trace", "--trace-underscore", "--Mdir", str(work / "gate"), "--top-module", "power_dump", "-o", "bench",
                     str(models), *macros, str(netlist), *(str(SOURCES / file) for file in BENCH),
                     str(ROOT / "scripts/power_dump.sv")], work / "gate_build.log", 7200)
    listing = ["database design.odb"]
    for window in WINDOWS:
        start, end = bounds[window]
        log = work / f"gate_{window}.log"
        dump = work / f"{window}.full.vcd"
        text = run([str(work / "gate/bench"), f"+test={window}", f"+dump_start_ns={start:.3f}",
                    f"+dump_end_ns={end:.3f}", f"+dump_file={dump}"], log, 3600)
        values = figures(text, log)
        gate_bounds = (values.get(f"{window}_start_ns"), values.get(f"{window}_end_ns"))
        if gate_bounds != bounds[window]:
            fail(f"the {window} window is {gate_bounds} on the netlist but {bounds[window]} on the RTL, see {log}")
        if not dump.is_file():
            fail(f"no VCD from the {window} run")
        wires, changes = cut(dump, work / f"{window}.vcd", round(start * 1000), round(end * 1000))
        dump.unlink()
        listing.append(f"{window} {window}.vcd")
        print(f"power_sim: {window} activity in {work / (window + '.vcd')}, {wires} signals, {changes} value changes")
    (work / "activity.txt").write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
