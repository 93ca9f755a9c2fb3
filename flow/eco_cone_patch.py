#!/usr/bin/env python3
"""Functional patch of an insertion ECO: the changed registers' fan-in cones.

usage: eco_cone_patch.py NEW_NETLIST OLD_NETLIST DB_CELLS PATCH_TCL REGISTER...

ECO_PREFIX (environment, default eco) names the patch's cells, nets and the
Tcl procedures that the patch stage defines (PREFIX_cell, PREFIX_connect);
release 1.2's ECO 1 used eco1.

NEW_NETLIST is the patched RTL synthesised with the frozen settings,
OLD_NETLIST the released synthesis, DB_CELLS the routed database's cells
(name and master a line, written by flow/eco_cells.tcl). REGISTER is a name
pattern of a changed register (fnmatch, the name before Yosys's '$' suffix).

Each net of the new netlist is keyed by its structure down to registers,
ports and macros, with buffers transparent and the inputs of symmetric gates
sorted. The copy of a register's D cone stops at every net whose key the
released synthesis also has, driven there by a cell that the database still
holds with the same function. Only the logic that the change made new is
copied. PATCH_TCL lists the cells to create and the connections to make.
"""
import fnmatch
import glob
import hashlib
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
BOUNDARY = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram", "fakeregfile")
SYMMETRIC = ("NAND", "NOR", "AND", "OR", "XOR", "XNOR", "MAJ")
PREFIX = os.environ.get("ECO_PREFIX", "eco")
CELL = re.compile(r"^([A-Z0-9]+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"cone_patch: FAIL {message}")
    sys.exit(1)


def lef_outputs():
    outputs = {}
    files = glob.glob(os.path.join(LEF_DIR, "*.lef"))
    if not files:
        fail(f"no LEF in {LEF_DIR}")
    for path in files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    outputs.setdefault(macro, set())
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def function_of(master):
    match = CELL.match(master)
    if not match:
        return master
    return match.group(1)


def is_buffer(master):
    return function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def is_boundary(master):
    return master.startswith(BOUNDARY)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        if not match:
            fail(f"unparsed net {text!r}")
        return match.group(1) + (match.group(2) or "")
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", text):
        return text
    if re.match(r"^\d+'[bh][01]$", text):
        return "const:" + text[-1]
    fail(f"unparsed net {text!r}")


def read_netlist(path, outputs):
    """cells: name -> (master, {pin: net}); drivers: net -> (cell, pin);
    ports: set of input port names"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = {}
    drivers = {}
    inputs = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("wire", "output"):
            continue
        if head == "input":
            match = re.match(r"input\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not match:
                fail(f"unparsed input {statement!r}")
            name = match.group(4)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
            continue
        if head == "assign":
            fail(f"assign in the netlist: {statement!r}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement {statement[:80]!r}")
        master, name, pins_text = match.groups()
        if master not in outputs:
            fail(f"no LEF for {master}")
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins_text):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                bits = [bit for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net_name(bit)
                continue
            pins[pin] = net_name(net)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return cells, drivers, inputs


def base_name(name):
    return name.split("$", 1)[0]


class Keys:
    """structural key of every net, computed without recursion"""

    def __init__(self, cells, drivers, inputs, outputs):
        self.cells = cells
        self.drivers = drivers
        self.inputs = inputs
        self.outputs = outputs
        self.memo = {}

    def leaf(self, net):
        if net.startswith("const:"):
            return "CONST" + net[-1]
        if net in self.drivers:
            cell, pin = self.drivers[net]
            master = self.cells[cell][0]
            if is_boundary(master):
                return f"REG {base_name(cell)} {pin}"
            return None
        if net in self.inputs:
            return f"PORT {net}"
        fail(f"net {net} has no driver")

    def children(self, net):
        cell, pin = self.drivers[net]
        master, pins = self.cells[cell]
        if len(self.outputs[master]) != 1:
            fail(f"{cell} ({master}) has {len(self.outputs[master])} outputs")
        return [(p, n) for p, n in sorted(pins.items()) if p not in self.outputs[master]]

    def key(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            pending = [n for _, n in self.children(top) if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            cell, _ = self.drivers[top]
            master = self.cells[cell][0]
            inputs = self.children(top)
            if is_buffer(master):
                self.memo[top] = self.memo[inputs[0][1]]
            else:
                function = function_of(master)
                parts = [self.memo[n] for _, n in inputs]
                if function.startswith(SYMMETRIC):
                    parts.sort()
                else:
                    parts = [f"{p}={self.memo[n]}" for p, n in inputs]
                text = function + "(" + ",".join(parts) + ")"
                self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def read_db_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                cells[fields[0].replace("\\", "")] = (fields[0], fields[1])
    if not cells:
        fail(f"no cells in {path}")
    return cells


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        sys.exit(2)
    new_path, old_path, db_path, out_path = sys.argv[1:5]
    patterns = sys.argv[5:]
    outputs = lef_outputs()
    new_cells, new_drivers, new_inputs = read_netlist(new_path, outputs)
    old_cells, old_drivers, old_inputs = read_netlist(old_path, outputs)
    db_cells = read_db_cells(db_path)
    new_keys = Keys(new_cells, new_drivers, new_inputs, outputs)
    old_keys = Keys(old_cells, old_drivers, old_inputs, outputs)

    # released nets by key, where the database still holds the driver
    released = {}
    for net, (cell, pin) in sorted(old_drivers.items()):
        master = old_cells[cell][0]
        if is_boundary(master) or is_buffer(master):
            continue
        if cell not in db_cells or function_of(db_cells[cell][1]) != function_of(master):
            continue
        released.setdefault(old_keys.key(net), (db_cells[cell][0], pin))

    db_registers = {}
    for plain, (name, master) in db_cells.items():
        if is_boundary(master):
            db_registers.setdefault(base_name(plain), []).append(name)

    registers = sorted(name for name, (master, _) in new_cells.items()
                       if is_boundary(master) and any(fnmatch.fnmatchcase(base_name(name), p) for p in patterns))
    if not registers:
        fail(f"no register of the new netlist matches {patterns}")
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(base_name(name), pattern) for name in registers):
            fail(f"no register matches {pattern}")

    old_registers = {base_name(name): name for name, (master, _) in old_cells.items() if is_boundary(master)}
    lines = []
    created = {}
    sources = {}

    def source(net):
        """the patch's handle for a new-netlist net"""
        if net in sources:
            return sources[net]
        if net.startswith("const:"):
            fail("constant in a copied cone")
        key = new_keys.key(net)
        leaf = new_keys.leaf(net)
        if leaf is not None and leaf.startswith("REG"):
            _, register, pin = leaf.split()
            names = db_registers.get(register, [])
            if len(names) != 1:
                fail(f"register {register} is {len(names)} cells in the database")
            handle = f"pin {{{names[0]}}} {pin}"
        elif leaf is not None and leaf.startswith("PORT"):
            handle = f"port {{{leaf.split()[1]}}}"
        elif key in released:
            cell, pin = released[key]
            handle = f"pin {{{cell}}} {pin}"
        else:
            cell, pin = new_drivers[net]
            master, pins = new_cells[cell]
            if is_buffer(master):
                handle = source(pins["A"])
            else:
                handle = f"new {PREFIX}_net_{len(created)}"
                created[cell] = handle
                connections = []
                for input_pin, input_net in new_keys.children(net):
                    connections.append(f"{input_pin} {{{source(input_net)}}}")
                connections.append(f"{pin} {{{handle}}}")
                lines.append(f"{PREFIX}_cell {PREFIX}_cell_{len(lines)} {master} {{{' '.join(connections)}}}")
        sources[net] = handle
        return handle

    changed = 0
    for register in registers:
        master, pins = new_cells[register]
        plain = base_name(register)
        if plain not in old_registers:
            fail(f"register {plain} is not in the released synthesis")
        old_master, old_pins = old_cells[old_registers[plain]]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] or pin == "CLK":
                continue
            if pin not in old_pins:
                fail(f"{plain}/{pin} is not in the released synthesis")
            if new_keys.key(net) == old_keys.key(old_pins[pin]):
                continue
            names = db_registers.get(plain, [])
            if len(names) != 1:
                fail(f"register {plain} is {len(names)} cells in the database")
            lines.append(f"{PREFIX}_connect {{{names[0]}}} {pin} {{{source(net)}}}")
            changed += 1

    with open(out_path, "w") as handle:
        handle.write("# generated by flow/eco_cone_patch.py from the patched synthesis; do not edit\n")
        handle.write("\n".join(lines) + "\n")
    print(f"cone_patch: {len(registers)} registers matched, {changed} register inputs changed, "
          f"{len(created)} cells to create")


main()
