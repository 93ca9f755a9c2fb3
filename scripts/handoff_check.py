#!/usr/bin/env python3
"""Reads the hand-off views back as the chip's integrator would.

usage: handoff_check.py --views DIR --database ODB --spef SPEF --config TOML
                        --signoff JSON --work DIR [--only CHECKS]
                        [--modes MODES] [--flat DIR]

CHECKS and MODES are comma-separated subsets of lef,gds,liberty,sdc,timing
and of func,shift. Each mode has an SDC for each corner, written in a
session of that corner, and the sdc check reads each in a session of its
corner, as sign-off does. The timing check compares the models with the flat
figures that the sdc check leaves in the work folder, or in --flat.
FLOW_VARS names ORFS's vars.tcl. Every line of the result starts with PASS,
FAIL or INFO, and the script exits with 1 if any check failed or could not
run.
"""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
STEPS = HERE / "handoff_check.tcl"
CHECKS = ("lef", "gds", "liberty", "sdc", "timing")
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")

# Coordinates are compared to the LEF's 1 nm grid.
GRID_UM = 0.001

# Flat slack read back from the hand-off SDC must equal the slack of the
# block's own constraints, to rounding.
SAME_PS = 0.01

# The flat views may differ from the sign-off's own figures by its choice of
# reference register, which weighs the typical corner too.
SIGNOFF_PS = 1.0

# A model may state a port's slack higher than the flat netlist only by
# rounding. A model that overstates it hides a violation from the chip.
OVERSTATE_PS = 1.0

failures = 0


class Cannot(Exception):
    """A check that could not run."""


def report(status, name, text):
    global failures
    if status == "FAIL":
        failures += 1
    print(f"{status} {name}: {text}", flush=True)


def run_step(args, step, tool, **settings):
    label = "_".join([step, *settings.values()])
    for stale in args.work.glob(f"{label}.*"):
        stale.unlink()
    log = args.work / f"{label}.log"
    environment = dict(
        os.environ,
        HANDOFF_STEP=step,
        HANDOFF_VIEWS=str(args.views),
        HANDOFF_CHECK_OUT=str(args.work),
        HANDOFF_CHECK_DB=str(args.database),
        HANDOFF_CHECK_SPEF=str(args.spef),
        NUTMEG_ROOT=str(HERE.parent),
        **settings,
    )
    if tool == "openroad":
        command = [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-threads", "1", str(STEPS)]
    else:
        command = [os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-threads", "1", "-exit", str(STEPS)]
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Cannot(f"the {label} step did not run: {error}")
    text = log.read_text(errors="replace")
    if done.returncode:
        raise Cannot(f"the {label} step ended with code {done.returncode} ({log})")
    return text


def warnings_between(text, label):
    begin, end = f"HANDOFF BEGIN {label}", f"HANDOFF END {label}"
    if begin not in text or end not in text:
        raise Cannot(f"the log has no complete read of the {label} file")
    body = text.split(begin, 1)[1].split(end, 1)[0]
    return [line.strip() for line in body.splitlines() if re.search(r"warning|error", line, re.IGNORECASE)]


def read_table(path):
    if not path.exists():
        raise Cannot(f"{path} was not written")
    lines = path.read_text().splitlines()
    if not lines:
        raise Cannot(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Cannot(f"{path}: unparsed line '{line}'")
        rows.append(dict(zip(header, fields)))
    return rows


def shape(row):
    return (row["layer"], *(round(float(row[key]), 3) for key in ("x0", "y0", "x1", "y1")))


def pins_of(rows):
    pins = {}
    for row in rows:
        if row["kind"] == "pin":
            pin = pins.setdefault(row["name"], {"type": row["type"], "direction": row["direction"], "shapes": set()})
            pin["shapes"].add(shape(row))
    return pins


def where(item):
    layer, x0, y0, x1, y1 = item
    return f"{layer} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"


def is_supply(pin):
    return pin["type"] in ("power", "ground")


def brief(names, count=4):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


class Readback:
    def __init__(self, args):
        self.args = args
        self.config = self.read_config(args.config)
        self._database = None
        self._liberty = {}

    @staticmethod
    def read_config(path):
        try:
            config = tomllib.loads(path.read_text())
            if "include" in config:
                included = tomllib.loads((HERE.parent / config["include"]).read_text())
                for key, value in included.items():
                    config.setdefault(key, value)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Cannot(f"the sign-off configuration does not read: {error}")
        return config

    def database(self):
        if self._database is None:
            run_step(self.args, "database", "openroad")
            rows = read_table(self.args.work / "database.tsv")
            die = [row for row in rows if row["kind"] == "die"]
            if len(die) != 1:
                raise Cannot("the database step wrote no single die")
            self._database = {
                "name": die[0]["name"],
                "size": (round(float(die[0]["x1"]), 3), round(float(die[0]["y1"]), 3)),
                "pins": pins_of(rows),
            }
        return self._database

    def liberty(self, corner):
        if corner not in self._liberty:
            text = run_step(self.args, "liberty", "sta", HANDOFF_CORNER=corner)
            rows = read_table(self.args.work / f"liberty_{corner}.tsv")
            self._liberty[corner] = (warnings_between(text, "liberty"), rows)
        return self._liberty[corner]

    def sdc_clocks(self, mode, corner):
        """Each port's clocks in the hand-off SDC, without ports held by case analysis."""
        clocks, held = {}, set()
        for command in sdc_commands(self.args.views / f"nutmeg_fre_{mode}_{corner}.sdc"):
            delay = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$", command)
            if delay:
                clocks.setdefault(delay.group(3), set()).add(delay.group(2))
            case = re.match(r"set_case_analysis \S+ \[get_ports \{(\S+)\}\]$", command)
            if case:
                held.add(case.group(1))
        return {port: names for port, names in clocks.items() if port not in held}

    # lef
    def check_lef(self):
        text = run_step(self.args, "lef", "openroad")
        warnings = warnings_between(text, "lef")
        rows = read_table(self.args.work / "lef.tsv")
        database = self.database()
        sizes = [row for row in rows if row["kind"] == "size"]
        if warnings or len(sizes) != 1 or sizes[0]["name"] != database["name"]:
            masters = ", ".join(row["name"] for row in sizes) or "none"
            report("FAIL", "lef/read", f"block masters {masters}, {len(warnings)} warnings: {'; '.join(warnings[:3])}")
            return
        report("PASS", "lef/read", f"one block master {database['name']}, read by OpenROAD without warnings")

        size = (round(float(sizes[0]["x1"]), 3), round(float(sizes[0]["y1"]), 3))
        die = database["size"]
        if any(abs(a - b) > GRID_UM / 2 for a, b in zip(size, die)):
            report("FAIL", "lef/size", f"SIZE {size[0]} x {size[1]} um, the database's die is {die[0]} x {die[1]} um")
        else:
            report("PASS", "lef/size", f"SIZE {size[0]} x {size[1]} um, as the database's die")

        lef_pins = pins_of(rows)
        self.check_lef_pins(lef_pins, database)
        self.check_lef_order(lef_pins, size)
        self.check_lef_supply(lef_pins, database)
        self.check_lef_access(lef_pins, rows, size)

    def check_lef_access(self, lef_pins, rows, size):
        covers = {}
        for row in rows:
            if row["kind"] == "obstruction":
                covers.setdefault(row["layer"], []).append(shape(row)[1:])
        blocked = []
        for name, pin in sorted(lef_pins.items()):
            for layer, x0, y0, x1, y1 in sorted(pin["shapes"]):
                if any(min(x1, right) - max(x0, left) > GRID_UM / 2 and min(y1, top) - max(y0, bottom) > GRID_UM / 2
                       for left, bottom, right, top in covers.get(layer, [])):
                    blocked.append(f"{name} on {layer}")
                    break
        if blocked:
            report("FAIL", "lef/access", f"{len(blocked)} pins lie under an obstruction of their own layer: {brief(blocked)}")
        else:
            report("PASS", "lef/access", f"no obstruction covers any of the {len(lef_pins)} pins on its layer")
        area = size[0] * size[1]
        layers = ", ".join(f"{layer} {len(boxes)} ({100 * sum((c - a) * (d - b) for a, b, c, d in boxes) / area:.1f}%)"
                           for layer, boxes in covers.items())
        report("INFO", "lef/obstructions", f"rectangles and share of the die by layer: {layers or 'none'}")

    def check_lef_pins(self, lef_pins, database):
        expected = {name: pin for name, pin in database["pins"].items() if not is_supply(pin)}
        found = {name: pin for name, pin in lef_pins.items() if not is_supply(pin)}
        problems = []
        if set(expected) - set(found):
            problems.append(f"missing {brief(set(expected) - set(found))}")
        if set(found) - set(expected):
            problems.append(f"not in the database {brief(set(found) - set(expected))}")
        for name in sorted(set(expected) & set(found)):
            want, have = expected[name], found[name]
            if (want["direction"], want["type"]) != (have["direction"], have["type"]):
                problems.append(f"{name} is {have['direction']} {have['type']}, not {want['direction']} {want['type']}")
            elif want["shapes"] != have["shapes"]:
                problems.append(f"{name} at {where(sorted(have['shapes'])[0])}, "
                                f"the database has it at {where(sorted(want['shapes'])[0])}")
        if problems:
            report("FAIL", "lef/pins", "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))
        else:
            layers = sorted({item[0] for pin in found.values() for item in pin["shapes"]})
            report("PASS", "lef/pins", f"{len(found)} signal pins with the database's directions, layers ({', '.join(layers)}) and shapes")

    def check_lef_order(self, lef_pins, size):
        width, height = size
        edges = {"west": [], "east": [], "north": [], "south": []}
        for name, pin in lef_pins.items():
            if is_supply(pin):
                continue
            layer, x0, y0, x1, y1 = sorted(pin["shapes"])[0]
            if x0 <= GRID_UM / 2:
                edge = "west"
            elif x1 >= width - GRID_UM / 2:
                edge = "east"
            elif y0 <= GRID_UM / 2:
                edge = "south"
            elif y1 >= height - GRID_UM / 2:
                edge = "north"
            else:
                edge = None
            if edge is None:
                report("FAIL", "lef/order", f"{name} is on no edge of the block")
                return
            edges[edge].append(((y0 + y1) / 2, name))
        problems = []
        for edge in ("north", "south"):
            if edges[edge]:
                problems.append(f"{len(edges[edge])} signal pins on the {edge} edge ({brief(n for _, n in edges[edge])})")
        for edge in ("west", "east"):
            path = self.args.views / f"pins_{edge}.txt"
            if not path.exists():
                raise Cannot(f"{path} is missing")
            wanted = [line.strip() for line in path.read_text().splitlines() if line.strip()]
            found = [name for _, name in sorted(edges[edge], reverse=True)]
            if found != wanted:
                first = next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
                have = found[first] if first < len(found) else "nothing"
                want = wanted[first] if first < len(wanted) else "nothing"
                problems.append(f"{edge} edge has {len(found)} pins, {len(wanted)} in {path.name}; "
                                f"pin {first + 1} from the north is {have}, not {want}")
        if problems:
            report("FAIL", "lef/order", "; ".join(problems))
        else:
            report("PASS", "lef/order", f"west {len(edges['west'])} and east {len(edges['east'])} pins in the order "
                   "of pins_west.txt and pins_east.txt from north to south, none north or south")

    def check_lef_supply(self, lef_pins, database):
        layer = self.config.get("routing", {}).get("top_supply_layer")
        if not layer:
            raise Cannot("the sign-off configuration names no top_supply_layer")
        supplies = {name: pin for name, pin in database["pins"].items() if is_supply(pin)}
        if not supplies:
            raise Cannot("the database has no supply pins")
        problems = []
        for name, pin in sorted(supplies.items()):
            found = lef_pins.get(name)
            if found is None:
                problems.append(f"{name} is missing")
                continue
            layers = sorted({item[0] for item in found["shapes"]})
            if found["type"] != pin["type"]:
                problems.append(f"{name} is {found['type']}, not {pin['type']}")
            if layers != [layer]:
                problems.append(f"{name} is on {', '.join(layers)}, not on {layer} alone")
            elif found["shapes"] != pin["shapes"]:
                problems.append(f"{name} has {len(found['shapes'])} shapes, the database {len(pin['shapes'])} others")
        extra = {name for name, pin in lef_pins.items() if is_supply(pin)} - set(supplies)
        if extra:
            problems.append(f"supply pins not in the database: {brief(extra)}")
        if problems:
            report("FAIL", "lef/supply", "; ".join(problems))
        else:
            counts = ", ".join(f"{name} {len(pin['shapes'])}" for name, pin in sorted(supplies.items()))
            report("PASS", "lef/supply", f"{', '.join(sorted(supplies))} on {layer} alone, the database's straps ({counts})")

    # gds
    def check_gds(self):
        try:
            import klayout.db as layout_db
        except ImportError as error:
            raise Cannot(f"no klayout module: {error}")
        path = self.args.views / "nutmeg_fre.gds"
        layout = layout_db.Layout()
        try:
            layout.read(str(path))
        except (RuntimeError, OSError) as error:
            report("FAIL", "gds/read", f"{path.name} does not read: {error}")
            return
        database = self.database()
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [database["name"]]:
            report("FAIL", "gds/read", f"top cells {', '.join(tops) or 'none'}, not {database['name']} alone")
            return
        report("PASS", "gds/read", f"one top cell {tops[0]}, {layout.cells()} cells")
        box = layout.top_cell().dbbox()
        width, height = database["size"]
        outline = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
        if any(abs(a - b) > GRID_UM / 2 for a, b in zip(outline, (0, 0, width, height))):
            report("FAIL", "gds/outline", f"shapes span {outline}, the die is (0, 0, {width}, {height}) um")
        else:
            report("PASS", "gds/outline", f"shapes span the die, {width} x {height} um")
        empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
        report("INFO", "gds/empty", f"cells without layout: {', '.join(sorted(empty)) or 'none'}")

    # liberty
    def check_liberty(self, corner):
        warnings, rows = self.liberty(corner)
        database = self.database()
        cells = {row["cell"] for row in rows}
        if warnings or cells != {database["name"]}:
            report("FAIL", f"liberty/{corner}/read", f"cells {', '.join(sorted(cells)) or 'none'}, "
                   f"{len(warnings)} warnings: {'; '.join(warnings[:3])}")
            return
        report("PASS", f"liberty/{corner}/read", f"one cell {database['name']}, read by OpenSTA without warnings")

        ports = {row["name"]: row["direction"] for row in rows if row["kind"] == "port"}
        expected = {name: pin["type"] if is_supply(pin) else pin["direction"] for name, pin in database["pins"].items()}
        problems = []
        if set(expected) - set(ports):
            problems.append(f"missing {brief(set(expected) - set(ports))}")
        if set(ports) - set(expected):
            problems.append(f"not in the database {brief(set(ports) - set(expected))}")
        for name in sorted(set(expected) & set(ports)):
            if ports[name] != expected[name]:
                problems.append(f"{name} is {ports[name]}, not {expected[name]}")
        if problems:
            report("FAIL", f"liberty/{corner}/ports", "; ".join(problems[:4]))
        else:
            supplies = sorted(name for name, pin in database["pins"].items() if is_supply(pin))
            report("PASS", f"liberty/{corner}/ports", f"{len(ports)} ports with the database's directions, "
                   f"{', '.join(supplies)} as supply pins")

        arcs = {}
        for row in rows:
            if row["kind"] == "arc":
                arcs.setdefault((row["name"], row["related"]), set()).add(row["role"])
        needed = {"input": {"setup", "hold"}, "output": {"Reg Clk to Q"}}
        problems, counted = [], Counter()
        for port, clocks in sorted(self.sdc_clocks("func", corner.split("_")[0]).items()):
            direction = expected.get(port)
            if direction not in needed:
                problems.append(f"{port} has a port delay but is no input or output of the design")
                continue
            for clock in sorted(clocks):
                lacking = needed[direction] - arcs.get((port, clock), set())
                if lacking:
                    problems.append(f"{port} has no {' or '.join(sorted(lacking))} arc to {clock}")
                else:
                    counted[(direction, clock)] += 1
        if problems:
            report("FAIL", f"liberty/{corner}/arcs", "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))
        else:
            text = ", ".join(f"{count} {direction}s on {clock}" for (direction, clock), count in sorted(counted.items()))
            report("PASS", f"liberty/{corner}/arcs", f"setup and hold on inputs, clock to output on outputs: {text}")

    # sdc
    def check_sdc(self, mode, corner):
        name = f"sdc/{mode}/{corner}"
        label = f"{mode}_{corner}"
        text = run_step(self.args, "flat", "sta", HANDOFF_MODE=mode, HANDOFF_CORNER=corner)
        warnings = warnings_between(text, "sdc")
        if warnings:
            report("FAIL", f"{name}/read", f"{len(warnings)} warnings or errors: {'; '.join(warnings[:3])}")
        else:
            report("PASS", f"{name}/read", f"nutmeg_fre_{label}.sdc loads in sta on the netlist and SPEF without warnings")
        annotation = re.search(r"Found (\d+) unannotated drivers\.\n((?: \S+\n)*)", text)
        if not annotation:
            raise Cannot("the flat step reported no parasitic annotation")
        drivers = Counter(re.sub(r"\d+", "N", line.split("/")[0].strip().replace("\\", ""))
                          for line in annotation.group(2).splitlines())
        kinds = ", ".join(f"{count} {kind}" for kind, count in drivers.most_common(3))
        report("INFO", f"{name}/spef", f"{annotation.group(1)} drivers without parasitics in the SPEF view ({kinds})")

        run_step(self.args, "original", "openroad", HANDOFF_MODE=mode, HANDOFF_CORNER=corner)
        handed = Counter(sdc_commands(self.args.work / f"flat_{label}.sdc"))
        original = Counter(sdc_commands(self.args.work / f"original_{label}.sdc"))
        if handed != original:
            lost = list((original - handed).elements())
            gained = list((handed - original).elements())
            report("FAIL", f"{name}/constraints", f"{len(gained)} commands differ from the block's own constraints, "
                   f"for example '{(gained or ['none'])[0]}' where they give '{(lost or ['none'])[0]}'")
        else:
            ports = sum(1 for command in handed.elements() if re.match(r"set_(input|output)_delay", command))
            report("PASS", f"{name}/constraints", f"read back and written again, {sum(handed.values())} commands "
                   f"({ports} port delays) as the block's own constraints write them")

        flat = slack_table(self.args.work / f"flat_{label}.tsv")
        own = slack_table(self.args.work / f"original_{label}.tsv")
        worst = compare_slacks(flat, own)
        if worst[0] > SAME_PS:
            report("FAIL", f"{name}/timing", f"{worst[1]} differs by {worst[0]:.2f} ps from the block's own constraints")
        else:
            report("PASS", f"{name}/timing", f"{len(flat)} port slacks within {SAME_PS} ps of the block's own constraints")
        self.check_reference(mode, corner)

    def check_reference(self, mode, corner):
        """The hand-off SDC's port delays count from the registers that sign-off's session at the corner took."""
        name = f"sdc/{mode}/{corner}/reference"
        signoff = self.args.signoff.parent / "timing" / mode / CORNERS[corner] / "effective.sdc"
        if not signoff.exists():
            report("FAIL", name, f"sign-off wrote no {signoff}")
            return
        handed = reference_pins(self.args.views / f"nutmeg_fre_{mode}_{corner}.sdc")
        used = reference_pins(signoff)
        if not used:
            report("FAIL", name, f"{signoff} sets no port delay with a reference pin")
        elif handed != used:
            differ = "; ".join(f"{clock} from {', '.join(sorted(handed.get(clock, {'nothing'})))} where sign-off "
                               f"takes {', '.join(sorted(used.get(clock, {'nothing'})))}"
                               for clock in sorted(set(handed) | set(used)) if handed.get(clock) != used.get(clock))
            report("FAIL", name, f"port delays count {differ}")
        else:
            pins = "; ".join(f"{clock} from {', '.join(sorted(pins))}" for clock, pins in sorted(used.items()))
            report("PASS", name, f"port delays count from sign-off's registers at {CORNERS[corner]}: {pins}")

    # timing
    def check_timing(self, corner):
        _, rows = self.liberty(corner)
        related = {}
        for row in rows:
            if row["kind"] == "arc" and row["related"] != "-":
                related.setdefault(row["name"], set()).add(row["related"])
        arrivals = {}
        for row in read_table(self.args.views / f"nutmeg_fre_func_{corner}_arrival.tsv"):
            if row["corner"] == corner:
                arrivals[row["clock"]] = (float(row["early_ps"]), float(row["late_ps"]))
        clocks = self.func_clocks()
        declarations = self.netlist_ports()
        ports = port_bits(declarations)

        lines, budgets = [], {}
        for name, clock in clocks.items():
            lines.append(f"create_clock -name {name} -period {clock['period']:g} [get_ports {name}]")
            lines.append(f"set_clock_uncertainty -hold {clock['hold']:g} [get_clocks {name}]")
            lines.append(f"set_clock_uncertainty -setup {clock['setup']:g} [get_clocks {name}]")
        # The model's arcs count from its clock pin only with propagated clocks.
        # With ideal ones sta takes the model's clock tree delay off every arc.
        lines.append("set_propagated_clock [all_clocks]")
        # The block's constraints drive the clock ports too, and the arrival
        # that the budgets count from holds that driver's delay, so the model's
        # clock pins are driven alike.
        lines.extend(self.clock_drivers(clocks, corner))
        for port, direction in ports:
            if port in clocks or port not in related:
                continue
            if len(related[port]) != 1:
                raise Cannot(f"{port} is timed against {', '.join(sorted(related[port]))} in the model")
            clock = next(iter(related[port]))
            if clock not in arrivals or clock not in clocks:
                raise Cannot(f"no {corner} arrival or period for {clock}")
            low, high, driver, load = self.port_budget(port, direction, clocks[clock]["period"])
            budgets[port] = (low, high)
            early, late = arrivals[clock]
            target = f"[get_ports {{{port}}}]"
            if direction == "input":
                lines.append(f"set_input_delay {high + late:.3f} -max -clock {clock} {target}")
                lines.append(f"set_input_delay {low + early:.3f} -min -clock {clock} {target}")
                if driver:
                    lines.append(f"set_driving_cell -lib_cell {driver} -pin Y {target}")
            else:
                lines.append(f"set_output_delay {high - late:.3f} -max -clock {clock} {target}")
                lines.append(f"set_output_delay {low - early:.3f} -min -clock {clock} {target}")
                if load is not None:
                    lines.append(f"set_load {load:g} {target}")
        (self.args.work / f"model_top_{corner}.sdc").write_text("\n".join(lines) + "\n")
        self.write_model_top(declarations)
        untimed = [port for port, _ in ports if port not in clocks and port not in related]

        text = run_step(self.args, "model", "sta", HANDOFF_CORNER=corner)
        warnings = warnings_between(text, "sdc") + warnings_between(text, "liberty") + warnings_between(text, "liberty_early")
        if warnings:
            raise Cannot(f"the model top does not read cleanly: {'; '.join(warnings[:3])}")
        model = slack_table(self.args.work / f"model_{corner}.tsv")

        missing, failing = [], []
        for port in budgets:
            for check in ("setup", "hold"):
                slack = model.get((port, corner, check))
                if slack is None:
                    missing.append(f"{port} {check}")
                elif slack < 0:
                    failing.append((slack, f"{port} {check} {slack:.1f} ps"))
        worst = {check: min((model[(port, corner, check)], port) for port in budgets
                            if model.get((port, corner, check)) is not None) for check in ("setup", "hold")}
        if missing or failing:
            report("FAIL", f"timing/{corner}/budgets", "; ".join([f"no path for {brief(missing)}"] * bool(missing)
                   + [text for _, text in sorted(failing)[:4]]))
        else:
            report("PASS", f"timing/{corner}/budgets", f"{len(budgets)} ports meet the specification's budgets from the "
                   f"model, worst setup {worst['setup'][0]:.1f} ps ({worst['setup'][1]}), "
                   f"worst hold {worst['hold'][0]:.1f} ps ({worst['hold'][1]}); "
                   f"without arcs in the model: {brief(untimed) or 'none'}")
        self.group_summary(corner, model, budgets)

        flat = slack_table(self.args.flat / f"flat_func_{corner}.tsv")
        self.check_model(corner, model, flat, budgets)
        self.check_signoff(corner, model, flat)

    def check_model(self, corner, model, flat, budgets):
        errors, missing = [], []
        for port in budgets:
            for check in ("setup", "hold"):
                key = (port, corner, check)
                if key not in flat:
                    missing.append(f"{port} {check}")
                elif key in model:
                    errors.append((model[key] - flat[key], port, check, model[key], flat[key]))
        if missing:
            report("FAIL", f"timing/{corner}/model", f"the flat netlist times no {brief(missing)}")
            return
        errors.sort(reverse=True)
        over = [error for error in errors if error[0] > OVERSTATE_PS]
        worst = {}
        for check in ("setup", "hold"):
            high = max(error for error in errors if error[2] == check)
            low = min(error for error in errors if error[2] == check)
            worst[check] = f"{check} from {low[0]:+.1f} ps ({low[1]}) to {high[0]:+.1f} ps ({high[1]})"
        spread = f"model less flat slack, {worst['setup']}, {worst['hold']}"
        if over:
            examples = "; ".join(f"{port} {check} {value:.1f} ps against {base:.1f} ps flat"
                                 for _, port, check, value, base in over[:3])
            report("FAIL", f"timing/{corner}/model", f"the model overstates {len(over)} of {len(errors)} port "
                   f"slacks by more than {OVERSTATE_PS:g} ps, worst {examples}; {spread}")
        else:
            report("PASS", f"timing/{corner}/model", f"no port slack overstated by more than {OVERSTATE_PS:g} ps; {spread}")

    def group_summary(self, corner, model, budgets):
        groups = {}
        for port in budgets:
            group = re.sub(r"\[\d+\]$", "", port)
            group = group.split("_")[0] + "_*" if group.startswith(("tick_", "trig_")) else group
            for check in ("setup", "hold"):
                slack = model.get((port, corner, check))
                if slack is not None:
                    current = groups.setdefault(group, {}).get(check)
                    if current is None or slack < current:
                        groups[group][check] = slack
        text = ", ".join(f"{group} {value.get('setup', float('nan')):.1f}/{value.get('hold', float('nan')):.1f}"
                         for group, value in sorted(groups.items()))
        report("INFO", f"timing/{corner}/ports", f"worst setup/hold ps by port group: {text}")

    def check_signoff(self, corner, model, flat):
        path = self.args.signoff
        try:
            figures = json.loads(path.read_text())["checks"]["slack"]["items"]
        except (OSError, KeyError, TypeError, json.JSONDecodeError) as error:
            report("FAIL", f"timing/{corner}/signoff", f"no sign-off slack items in {path}: {error}")
            return
        compared, problems = [], []
        for check, side in (("output_setup", "setup"), ("output_hold", "hold")):
            name = f"{check}/func/{CORNERS[corner]}"
            item = next((item for item in figures if item.get("name") == name), None)
            match = item and re.match(r"([-0-9.eE]+) ns .*? to (\S+)$", item.get("text", ""))
            if not match:
                report("FAIL", f"timing/{corner}/signoff", f"{path.name} has no parsed {name}")
                return
            signoff, port = float(match.group(1)) * 1000, match.group(2)
            ours = flat.get((port, corner, side))
            if ours is None:
                problems.append(f"the flat netlist times no {side} at {port}")
                continue
            modelled = model.get((port, corner, side), float("nan"))
            compared.append(f"{port} {side} {signoff:.1f} ps at sign-off, {ours:.1f} flat, {modelled:.1f} from the model")
            if abs(ours - signoff) > SIGNOFF_PS:
                problems.append(f"{port} {side} is {ours:.1f} ps on the flat views, {signoff:.1f} ps at sign-off ({name})")
        if problems:
            report("FAIL", f"timing/{corner}/signoff", "; ".join(problems))
        else:
            report("PASS", f"timing/{corner}/signoff", f"the flat views give the sign-off's worst output slacks within "
                   f"{SIGNOFF_PS:g} ps: " + "; ".join(compared))

    def clock_drivers(self, clocks, corner):
        path = self.args.views / f"nutmeg_fre_func_{corner}.sdc"
        commands = []
        for line in sdc_commands(path):
            if not line.startswith("set_driving_cell"):
                continue
            target = re.search(r"\[get_ports (\{[^}]*\}|[^\s{}\[\]]+)\]$", line)
            if not target:
                raise Cannot(f"unparsed driver in {path.name}: {line[:80]}")
            names = target.group(1).strip("{}").split()
            driven = [name for name in names if name in clocks]
            if driven:
                commands.append(line[:target.start()] + "[get_ports {" + " ".join(driven) + "}]")
        return commands

    def func_clocks(self):
        clocks = {}
        for entry in self.config.get("timing", {}).get("clock", []):
            if "func" in entry.get("modes", []):
                hold, setup = (value * 1000 for value in entry["uncertainty_ns"])
                for name in entry["name"]:
                    clocks[name] = {"period": entry["period_ns"] * 1000, "hold": hold, "setup": setup}
        if not clocks:
            raise Cannot("the sign-off configuration has no func clocks")
        return clocks

    def port_budget(self, port, direction, period):
        side = "input" if direction == "input" else "output"
        for entry in self.config.get("timing", {}).get("port", []):
            if "func" not in entry.get("modes", []):
                continue
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
                continue
            if f"{side}_ns" in entry:
                low, high = (value * 1000 for value in entry[f"{side}_ns"])
            elif f"{side}_pct" in entry:
                low, high = (value / 100 * period for value in entry[f"{side}_pct"])
            else:
                continue
            return low, high, entry.get("driver"), entry.get("load_ff")
        raise Cannot(f"the sign-off configuration has no func {side} budget for {port}")

    def netlist_ports(self):
        path = self.args.views / "nutmeg_fre.v"
        ports = []
        with open(path) as stream:
            for line in stream:
                declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if declaration:
                    kind, high, low, name = declaration.groups()
                    if high is None:
                        ports.append((name, kind, None))
                    else:
                        ports.append((name, kind, (int(high), int(low))))
                elif re.match(r"\s*(wire|[A-Za-z]\w*_ASAP7\w*|assign)\b", line) and ports:
                    break
        if not ports:
            raise Cannot(f"no port declarations in {path}")
        return ports

    def write_model_top(self, declarations):
        names = [name for name, _, _ in declarations]
        lines = [f"module nutmeg_fre_top ({', '.join(names)});"]
        for name, kind, bounds in declarations:
            width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
            lines.append(f"  {kind}{width} {name};")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        lines.append(f"  nutmeg_fre u_block (\n    {connections}\n  );")
        lines.append("endmodule")
        (self.args.work / "model_top.v").write_text("\n".join(lines) + "\n")


def port_bits(declarations):
    bits = []
    for name, kind, bounds in declarations:
        if bounds is None:
            bits.append((name, kind))
        else:
            step = -1 if bounds[0] >= bounds[1] else 1
            bits.extend((f"{name}[{index}]", kind) for index in range(bounds[0], bounds[1] + step, step))
    return bits


def sdc_commands(path):
    if not path.exists():
        raise Cannot(f"{path} was not written")
    commands, current = [], ""
    for line in path.read_text().splitlines():
        if line.lstrip().startswith("#"):
            continue
        current += line.rstrip("\\").strip() + " "
        if not line.endswith("\\"):
            if current.strip():
                commands.append(" ".join(current.split()))
            current = ""
    return commands


def reference_pins(path):
    """The reference pins of an SDC's port delays, by clock."""
    pins = {}
    for command in sdc_commands(path):
        delay = re.match(r"set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]*)\}\]",
                         command)
        if delay:
            pins.setdefault(delay.group(1), set()).add(delay.group(2))
    return pins


def slack_table(path):
    table = {}
    for row in read_table(path):
        for check in ("setup", "hold"):
            value = row[f"{check}_ps"]
            if value != "none":
                table[(row["port"], row["corner"], check)] = float(value)
    return table


def compare_slacks(first, second):
    """The largest difference between two slack tables, counting a slack that only one of them has."""
    worst = (0.0, "none")
    for key in sorted(set(first) | set(second)):
        label = f"{key[0]} {key[2]} at {key[1]}"
        if key not in first or key not in second:
            return (float("inf"), f"{label} is timed in one table only")
        difference = abs(first[key] - second[key])
        if difference > worst[0]:
            worst = (difference, label)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--database", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--only", default=",".join(CHECKS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--flat", type=Path)
    args = parser.parse_args()
    args.views, args.work = args.views.resolve(), args.work.resolve()
    args.flat = (args.flat or args.work).resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    only = args.only.split(",")
    modes = args.modes.split(",")
    if set(only) - set(CHECKS) or set(modes) - set(MODES) or "FLOW_VARS" not in os.environ:
        print(__doc__)
        return 2

    try:
        readback = Readback(args)
    except Cannot as error:
        report("FAIL", "setup", str(error))
        return 1
    plan = []
    if "lef" in only:
        plan.append(("lef", readback.check_lef))
    if "gds" in only:
        plan.append(("gds", readback.check_gds))
    for corner in CORNERS:
        if "liberty" in only:
            # the late model and the early one, for min analysis
            for view in (corner, f"{corner}_early"):
                plan.append((f"liberty/{view}", lambda view=view: readback.check_liberty(view)))
    for mode in modes:
        for corner in CORNERS:
            if "sdc" in only:
                plan.append((f"sdc/{mode}/{corner}", lambda mode=mode, corner=corner: readback.check_sdc(mode, corner)))
    for corner in CORNERS:
        if "timing" in only:
            plan.append((f"timing/{corner}", lambda corner=corner: readback.check_timing(corner)))
    for name, check in plan:
        try:
            check()
        except Cannot as error:
            report("FAIL", name, f"could not run: {error}")
    print(f"handoff_check: {failures} failed" if failures else "handoff_check: every check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
