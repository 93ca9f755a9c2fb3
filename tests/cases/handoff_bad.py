#!/usr/bin/env python3
"""Bad hand-off views, each of which scripts/handoff_check.py must refuse.

usage: handoff_bad.py --views DIR --work DIR --good DIR [--cases NAMES]
                      -- HANDOFF_CHECK_ARGUMENTS

Each case links the good views into a folder of its own, replaces one view
with a broken copy and runs the check that reads it. The case passes when
that check fails with every message the case expects. The timing cases take
the flat figures of a finished good run from --good.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "handoff_check.py"


def replace_once(text, pattern, replacement, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        raise SystemExit(f"handoff_bad: no match for {pattern}")
    return changed


def group_span(text, header, start=0):
    """Start and end of the Liberty group that begins with header at or after start."""
    start = text.find(header, start)
    if start < 0:
        raise SystemExit(f"handoff_bad: no group {header}")
    depth, index = 0, text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
        index += 1


def lef_pin(text, name):
    match = re.search(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", text, re.DOTALL)
    if not match:
        raise SystemExit(f"handoff_bad: no LEF pin {name}")
    return match


def lef_swapped(views):
    path = views / "nutmeg_fre.lef"
    text = path.read_text()
    first, second = lef_pin(text, "tick_symbol[0]"), lef_pin(text, "tick_symbol[1]")
    first_rect = re.search(r"\bRECT [^;]*;", first.group(0)).group(0)
    second_rect = re.search(r"\bRECT [^;]*;", second.group(0)).group(0)
    blocks = {first.group(0): first.group(0).replace(first_rect, second_rect),
              second.group(0): second.group(0).replace(second_rect, first_rect)}
    for old, new in blocks.items():
        text = text.replace(old, new)
    path.write_text(text)


def lef_resized(views):
    path = views / "nutmeg_fre.lef"
    path.write_text(replace_once(path.read_text(), r"SIZE [0-9.]+ BY", "SIZE 190.000 BY"))


def lef_supply_layer(views):
    path = views / "nutmeg_fre.lef"
    text = path.read_text()
    block = lef_pin(text, "VDD").group(0)
    path.write_text(text.replace(block, replace_once(block, r"LAYER M9 ;", "LAYER M8 ;")))


def lef_covered(views):
    path = views / "nutmeg_fre.lef"
    text = path.read_text()
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    path.write_text(replace_once(text, r"(\n    LAYER M4 ;\n)(?:\s*RECT[^\n]*\n)+",
                                 rf"\1     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"))


def gds_outline(views):
    import klayout.db as layout_db
    layout = layout_db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("nutmeg_fre")
    top.shapes(layout.layer(235, 0)).insert(layout_db.DBox(0, 0, 100.0, 129.6))
    path = views / "nutmeg_fre.gds"
    path.unlink()
    layout.write(str(path))


def lib_port_removed(views):
    path = views / "nutmeg_fre_slow.lib"
    text = path.read_text()
    start, end = group_span(text, 'pin("trig_source")')
    path.write_text(text[:start] + text[end:])


def lib_arc_removed(views):
    path = views / "nutmeg_fre_slow.lib"
    text = path.read_text()
    pin_start, pin_end = group_span(text, 'pin("tick_valid")')
    pin = text[pin_start:pin_end]
    setup = pin.index("timing_type : setup_rising")
    arc_start, arc_end = group_span(pin, "timing()", pin.rindex("timing()", 0, setup))
    path.write_text(text[:pin_start] + pin[:arc_start] + pin[arc_end:] + text[pin_end:])


def shift_output(views, delta, name="nutmeg_fre_slow.lib"):
    path = views / name
    text = path.read_text()
    start, end = group_span(text, 'pin("trig_valid")')

    def shifted(match):
        values = ",".join(f"{float(value) + delta:.5f}" for value in match.group(2).split(","))
        return f"{match.group(1)}{values}{match.group(3)}"

    pin, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))',
                         shifted, text[start:end])
    if count != 2:
        raise SystemExit(f"handoff_bad: trig_valid has {count} delay tables, not 2")
    path.write_text(text[:start] + pin + text[end:])


def lib_late_output(views):
    shift_output(views, 500.0)


def lib_early_output(views):
    shift_output(views, -300.0)


def libearly_late_output(views):
    # the min-analysis model's clock to output 200 ps late hides hold misses
    shift_output(views, 200.0, "nutmeg_fre_slow_early.lib")


def sdc_changed_output(views):
    path = views / "nutmeg_fre_func_slow.sdc"
    path.write_text(replace_once(path.read_text(), r"set_output_delay 376\.000 (-clock \[get_clocks \{clk\}\] -max .*\[get_ports \{trig_valid\}\])",
                                 r"set_output_delay 300.000 \1"))


def sdc_unknown_port(views):
    path = views / "nutmeg_fre_func_slow.sdc"
    with open(path, "a") as stream:
        stream.write("set_input_delay 100.000 -clock [get_clocks {clk}] -max [get_ports {tick_spare}]\n")


def sdc_other_reference(views):
    # the fast session's reference register, as a session with both corners loaded could take it
    path = views / "nutmeg_fre_func_slow.sdc"
    text = path.read_text()
    fast = re.search(r"-clock \[get_clocks \{clk\}\].*?-reference_pin \[get_pins \{([^}]*)\}\]",
                     (views / "nutmeg_fre_func_fast.sdc").read_text())
    slow = re.search(r"-clock \[get_clocks \{clk\}\].*?-reference_pin \[get_pins \{([^}]*)\}\]", text)
    if not fast or not slow or fast.group(1) == slow.group(1):
        raise SystemExit("handoff_bad: the slow and fast SDCs share their clk reference register")
    path.write_text(text.replace(slow.group(1), fast.group(1)))


# name: alteration, handoff_check options, messages that the check must give
CASES = {
    "lef_swapped": (lef_swapped, ["--only", "lef"],
                    [r"FAIL lef/order: .*tick_symbol\[[01]\]", r"FAIL lef/pins: tick_symbol\[[01]\]"]),
    "lef_resized": (lef_resized, ["--only", "lef"], [r"FAIL lef/size: SIZE 190\.0 x"]),
    "lef_supply_layer": (lef_supply_layer, ["--only", "lef"], [r"FAIL lef/supply: VDD is on M8"]),
    "lef_covered": (lef_covered, ["--only", "lef"], [r"FAIL lef/access: .*on M4"]),
    "gds_outline": (gds_outline, ["--only", "gds"], [r"FAIL gds/outline: shapes span \(0\.0, 0\.0, 100\.0"]),
    "lib_port_removed": (lib_port_removed, ["--only", "liberty"], [r"FAIL liberty/slow/ports: missing trig_source"]),
    "lib_arc_removed": (lib_arc_removed, ["--only", "liberty"],
                        [r"FAIL liberty/slow/arcs: tick_valid has no setup arc to clk"]),
    "lib_late_output": (lib_late_output, ["--only", "timing", "--flat", "GOOD"],
                        [r"FAIL timing/slow/budgets: trig_valid setup -"]),
    "lib_early_output": (lib_early_output, ["--only", "timing", "--flat", "GOOD"],
                         [r"FAIL timing/slow/model: .*worst trig_valid (setup|hold)"]),
    "libearly_late_output": (libearly_late_output, ["--only", "timing", "--flat", "GOOD"],
                             [r"FAIL timing/slow/model: .*worst trig_valid hold"]),
    "sdc_changed_output": (sdc_changed_output, ["--only", "sdc,timing", "--modes", "func"],
                           [r"FAIL sdc/func/slow/constraints", r"FAIL sdc/func/slow/timing: trig_valid setup",
                            r"FAIL timing/slow/signoff: trig_valid setup"]),
    "sdc_unknown_port": (sdc_unknown_port, ["--only", "sdc", "--modes", "func"],
                         [r"FAIL sdc/func/slow/read: .*tick_spare"]),
    "sdc_other_reference": (sdc_other_reference, ["--only", "sdc", "--modes", "func"],
                            [r"FAIL sdc/func/slow/reference: port delays count clk from"]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--good", type=Path, required=True)
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("check", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    passed = [argument for argument in args.check if argument != "--"]

    missed = []
    for name in args.cases.split(","):
        alter, options, expected = CASES[name]
        views = args.work / name / "views"
        views.mkdir(parents=True, exist_ok=True)
        for view in views.iterdir():
            view.unlink()
        for view in sorted(args.views.resolve().iterdir()):
            (views / view.name).symlink_to(view)
        broken = {"lef": ["nutmeg_fre.lef"], "gds": [], "lib": ["nutmeg_fre_slow.lib"], "libearly": ["nutmeg_fre_slow_early.lib"], "sdc": ["nutmeg_fre_func_slow.sdc"]}
        for view in broken[name.split("_")[0]]:
            (views / view).unlink()
            (views / view).write_bytes((args.views / view).read_bytes())
        alter(views)

        options = [str(args.good.resolve()) if option == "GOOD" else option for option in options]
        command = [sys.executable, str(CHECK), "--views", str(views), "--work", str(args.work / name / "check"),
                   *passed, *options]
        done = subprocess.run(command, capture_output=True, text=True)
        output = done.stdout + done.stderr
        (args.work / name / "check.log").write_text(output)
        failures = [line for line in output.splitlines() if line.startswith("FAIL")]
        lacking = [pattern for pattern in expected if not any(re.search(pattern, line) for line in failures)]
        if done.returncode != 1 or lacking:
            missed.append(name)
            print(f"handoff_bad: {name} was not refused as it must be (exit {done.returncode}, "
                  f"missing {'; '.join(lacking) or 'nothing'})")
            print(output)
        else:
            print(f"handoff_bad: {name} refused")
            for line in failures:
                print(f"  {line}")
    if missed:
        print(f"handoff_bad: {len(missed)} cases not refused: {', '.join(missed)}")
        return 1
    print("handoff_bad: every bad view was refused, as it must be")
    return 0


if __name__ == "__main__":
    sys.exit(main())
