#!/usr/bin/env python3
"""Does a stock OpenSTA session clock a register behind an ICG whose SE is held at 1?

A probe for the hand-off's shift SDC (runs/handoff_corners_release11.rst,
third attempt). It times one ICGx1_ASAP7_75t_L feeding one DFFHQNx1 in sta,
with SE held at 0 and at 1 by case analysis, first with the kit's SS
sequential Liberty and then with two run-time copies of the gate's cell,
written to a scratch folder and never kept:

  rise_only  the gate's CLK to GCLK arc without a 'when' made
             combinational_rise, so that it no longer shares the falling
             edge with the conditional arcs
  function   the gate's output given as CLK & (ENA | SE) in place of the
             latch state CLK & IQ

It prints the arrival at the register's clock pin and the disabled edges of
the gate for each case, and exits 1 if sta cannot be run or prints no
arrival. Usage: icg_shift_probe.py [scratch folder]
"""
import os
import re
import subprocess
import sys
import tempfile

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
SEQ = os.path.join(KIT, "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
CELL = "ICGx1_ASAP7_75t_L"

NETLIST = """module probe(input clk, input en, input se, input d, output q);
  wire g;
  ICGx1_ASAP7_75t_L u_g(.CLK(clk), .ENA(en), .SE(se), .GCLK(g));
  DFFHQNx1_ASAP7_75t_L u_f(.CLK(g), .D(d), .QN(q));
endmodule
"""


def block_end(text, start):
    """The index of the brace that closes the group whose '{' is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit(f"FAIL unbalanced group at {start}")


def cell_copy(kind):
    source = open(SEQ).read()
    header = source[:source.index("  cell (")]
    start = source.index(f"cell ({CELL})")
    cell = source[start:block_end(source, start) + 1]
    if kind == "rise_only":
        pin = cell.index("pin (GCLK)")
        pin_end = block_end(cell, pin)
        arcs = [match.start() + pin for match in re.finditer(r"timing \(\) \{", cell[pin:pin_end])]
        plain = [arc for arc in arcs if "when :" not in cell[arc:block_end(cell, arc)]]
        if len(plain) != 1:
            raise SystemExit(f"FAIL expected one CLK to GCLK arc without a condition, found {len(plain)}")
        arc = plain[0]
        end = block_end(cell, arc)
        group = cell[arc:end + 1].replace("timing_sense : positive_unate;",
                                          "timing_sense : positive_unate;\n        timing_type : combinational_rise;")
        for table in ("cell_fall", "fall_transition"):
            group = re.sub(table + r" \(\w+\) \{.*?\}\s*", "", group, flags=re.S)
        cell = cell[:arc] + group + cell[end + 1:]
    elif kind == "function":
        if 'state_function : "CLK & IQ";' not in cell:
            raise SystemExit("FAIL the gate's output has no latch state function")
        cell = cell.replace('state_function : "CLK & IQ";', 'function : "(CLK * (ENA + SE))";')
    name = re.search(r"library \((\S+)\)", header).group(1)
    return header.replace(f"library ({name})", f"library (probe_{kind})") + cell + "\n}\n"


def run(folder, kind, held):
    libraries = [SEQ]
    if kind != "kit":
        copy = os.path.join(folder, f"icg_{kind}.lib")
        with open(copy, "w") as stream:
            stream.write(cell_copy(kind))
        libraries.insert(0, copy)  # sta links each cell to the first library that has it
    script = os.path.join(folder, f"probe_{kind}_{held}.tcl")
    with open(script, "w") as stream:
        for library in libraries:
            stream.write(f"read_liberty {library}\n")
        stream.write(f"read_verilog {folder}/probe.v\nlink_design probe\n"
                     "create_clock -name clk -period 1000 [get_ports clk]\nset_propagated_clock [all_clocks]\n"
                     f"set_case_analysis {held} [get_ports se]\n"
                     "puts \"ARRIVAL [sta::redirect_string_begin; report_arrival u_f/CLK; sta::redirect_string_end]\"\n"
                     "report_disabled_edges\n")
    done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=120)
    arrival = re.search(r"ARRIVAL (.*)", done.stdout)
    if done.returncode or not arrival:
        raise SystemExit(f"FAIL sta on {script}: {done.stdout[-400:]} {done.stderr[-400:]}")
    disabled = [line.strip() for line in done.stdout.splitlines() if line.startswith("u_g CLK GCLK")]
    return arrival.group(1).strip(), disabled


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else tempfile.mkdtemp(prefix="icg_probe_")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "probe.v"), "w") as stream:
        stream.write(NETLIST)
    for kind in ("kit", "rise_only", "function"):
        for held in (0, 1):
            arrival, disabled = run(folder, kind, held)
            print(f"{kind:9} SE={held}: u_f/CLK {arrival}; CLK->GCLK disabled: {'; '.join(disabled) or 'none'}")


if __name__ == "__main__":
    main()
