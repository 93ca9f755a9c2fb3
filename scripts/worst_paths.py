#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from pathlib import Path

# report name, mode, corner, path type, paths kept
EXCERPTS = (
    ("setup", "func", "SS", "max", 3),
    ("hold", "func", "FF", "min", 3),
    ("setup", "shift", "SS", "max", 1),
    ("hold", "shift", "FF", "min", 1),
)

COUNT_WORDS = {1: "worst path", 3: "three worst paths"}

# the reports print ns to four places, the endpoint table to six
ROUNDING_NS = 0.00006


class Unusable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unusable(f"{where}: '{text}' is not a number")


def pin_of(line):
    match = re.match(r"\s*[-\d.]+\s+[-\d.]+\s+[\^v] (\S+)", line)
    return match.group(1) if match else None


# header, launch, capture and slack of one path, as the report prints them
def parse_path(lines, where):
    path = {"where": where}
    index = 0

    for key in ("Startpoint", "Endpoint"):
        if index >= len(lines) or not lines[index].startswith(key + ": "):
            raise Unusable(f"{where}: no {key} line")
        name = lines[index][len(key) + 2:].strip()
        index += 1
        note = ""
        if index < len(lines) and lines[index].startswith(" ") and lines[index].strip().startswith("("):
            note = lines[index].strip()
            index += 1
        path[key.lower()] = name
        path[key.lower() + "_note"] = note

    for key in ("Path Group", "Path Type"):
        if index >= len(lines) or not lines[index].startswith(key + ": "):
            raise Unusable(f"{where}: no {key} line")
        path[key] = lines[index][len(key) + 2:].strip()
        index += 1

    while index < len(lines) and not lines[index].strip():
        index += 1
    if index >= len(lines) or "Delay" not in lines[index] or "Description" not in lines[index]:
        raise Unusable(f"{where}: no column header")
    header = lines[index]
    before = header[:header.index("Delay")].rstrip()
    cut = len(before)
    index += 1

    body = []
    for line in lines[index:]:
        if set(line.strip()) == {"-"}:
            body.append(None)
            continue
        if line.strip() and len(line) > cut and line[cut] != " ":
            raise Unusable(f"{where}: columns out of line in '{line.strip()}'")
        if line.strip() and line[:cut].strip() and not re.fullmatch(r"[\d.\s-]*", line[:cut]):
            raise Unusable(f"{where}: unexpected text before the delay column in '{line.strip()}'")
        body.append(line[cut:].rstrip())
    path["columns"] = header[cut:].rstrip()

    arrival = next((i for i, line in enumerate(body) if line and line.endswith("data arrival time")), None)
    required = next((i for i, line in enumerate(body) if line and line.endswith("data required time")), None)
    slack = next((i for i, line in enumerate(body) if line and re.search(r"slack \((MET|VIOLATED)\)$", line)), None)
    if arrival is None or required is None or slack is None or not arrival < required < slack:
        raise Unusable(f"{where}: data arrival, data required or slack line missing or out of order")
    launch = [line for line in body[:arrival] if line is not None and line.strip()]
    capture = [line for line in body[arrival + 1:required] if line is not None and line.strip()]
    if not launch or not capture:
        raise Unusable(f"{where}: empty launch or capture part")

    path["arrival"] = number(body[arrival].split()[0], where)
    path["required"] = number(body[required].split()[0], where)
    path["slack"] = number(body[slack].split()[0], where)
    path["state"] = body[slack].split()[-1]
    path["launch"] = launch + [body[arrival]]
    path["capture"] = capture + [body[required]]
    path["slack_line"] = body[slack]

    late = path["Path Type"] == "max"
    expected = path["required"] - path["arrival"] if late else path["arrival"] - path["required"]
    if abs(expected - path["slack"]) > 2 * ROUNDING_NS:
        raise Unusable(f"{where}: slack {path['slack']:.4f} does not follow from arrival and required times")

    data_pins = [pin_of(line) for line in launch if pin_of(line)]
    if not data_pins:
        raise Unusable(f"{where}: no pins on the data path")
    path["end_pin"] = data_pins[-1]
    return path


def read_report(file, kind):
    if not file.is_file():
        raise Unusable(f"{file} is missing")
    text = file.read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    for line in blocks[0].splitlines():
        if line.strip() and not line.startswith("[WARNING"):
            raise Unusable(f"{file}: unexpected line before the first path: '{line.strip()}'")
    paths = []
    for number_in_file, block in enumerate(blocks[1:], 1):
        path = parse_path(block.splitlines(), f"{file} path {number_in_file}")
        if path["Path Type"] != kind:
            raise Unusable(f"{path['where']}: path type {path['Path Type']}, expected {kind}")
        paths.append(path)
    if not paths:
        raise Unusable(f"{file}: no paths")
    return paths


# every endpoint's worst slack, as the sign-off session wrote them
def read_endpoints(file, side):
    if not file.is_file():
        raise Unusable(f"{file} is missing")
    slacks = []
    for line in file.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6 and fields[1] == side:
            slacks.append((number(fields[4], str(file)), fields[5]))
    if not slacks:
        raise Unusable(f"{file}: no {side} endpoint slacks")
    return slacks


def check_log(file):
    if not file.is_file():
        raise Unusable(f"{file} is missing")
    lines = file.read_text().splitlines()
    if "SCRIPT FINISHED" not in lines:
        raise Unusable(f"{file}: the timing session did not finish")
    errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
    if errors:
        raise Unusable(f"{file}: {errors[0]}")


def worst(signoff, report, mode, corner, kind, count, figures):
    folder = signoff / "timing" / mode / corner
    check_log(folder / "sta.log")
    paths = sorted(read_report(folder / f"{report}.rpt", kind), key=lambda path: path["slack"])
    if len(paths) < count:
        raise Unusable(f"{folder / (report + '.rpt')}: {len(paths)} paths, {count} needed")
    chosen = paths[:count]

    # the report holds a few paths per group; the endpoint table holds them all
    endpoints = read_endpoints(folder / "sta.tsv", kind)
    table = sorted(slack for slack, _ in endpoints)[:count]
    if len(table) < count:
        raise Unusable(f"{folder / 'sta.tsv'}: {len(table)} {kind} endpoints, {count} needed")
    for path, slack in zip(chosen, table):
        if abs(path["slack"] - slack) > ROUNDING_NS:
            raise Unusable(f"{path['where']}: slack {path['slack']:.4f}, but the endpoint table's "
                           f"worst at that rank is {slack:.6f}")
        if not any(abs(path["slack"] - other) <= ROUNDING_NS for other, pin in endpoints if pin == path["end_pin"]):
            raise Unusable(f"{path['where']}: endpoint {path['end_pin']} is not in the endpoint table with that slack")

    figure = f"{report}_slack_{mode}_{corner}_ns"
    if figure not in figures:
        raise Unusable(f"report.json has no figure {figure}")
    if abs(figures[figure] - chosen[0]["slack"]) > ROUNDING_NS:
        raise Unusable(f"report.json gives {figure} = {figures[figure]}, the report's worst path {chosen[0]['slack']:.4f}")
    return chosen


# clock network pins up to the register's clock pin become one line
def collapse(lines, name):
    reached = next((i for i, line in enumerate(lines) if (pin_of(line) or "").startswith(name + "/")), None)
    if reached is None:
        return lines
    tree = [i for i in range(reached) if pin_of(lines[i])]
    if not tree:
        return lines
    first = pin_of(lines[tree[0]])
    kept = [line for i, line in enumerate(lines) if i not in tree]
    summary = " " * 23 + f"clock network, from {first} through {len(tree) - 1} cells"
    kept.insert(tree[0], summary)
    return kept


def quiet(lines):
    return [line for line in lines if not re.fullmatch(r"\s*-?0\.0+\s+[-\d.]+\s+clock source latency", line)]


def excerpt(path):
    lines = [
        f"Startpoint: {path['startpoint']} {path['startpoint_note']}".rstrip(),
        f"Endpoint: {path['endpoint']} {path['endpoint_note']}".rstrip(),
        f"Path Group: {path['Path Group']}, Path Type: {path['Path Type']}",
        path["columns"],
    ]
    lines += collapse(quiet(path["launch"]), path["startpoint"])
    lines.append("")
    lines += collapse(quiet(path["capture"]), path["endpoint"])
    lines.append(path["slack_line"])
    return lines


def document(signoff, out, title, sections, summary):
    text = [
        title,
        "=" * len(title),
        "",
        f"Generated by scripts/worst_paths.py from the sign-off folder {signoff}",
        f"({summary}), with the command below. Do not edit; generate it again.",
        "",
        ".. code-block:: text",
        "",
        f"   make worst-paths WORST_PATHS_SIGNOFF={signoff} \\",
        f"       WORST_PATHS_OUT={out} \\",
        f'       WORST_PATHS_TITLE="{title}"',
        "",
        "The paths are cut from the sign-off's own setup and hold reports",
        "(report_checks -group_path_count 5 -format full_clock_expanded), which the",
        "generator checks against the worst slack of every endpoint. Times are in ns.",
        "The Fanout, Cap and Slew columns are left out, and the clock network up to",
        "each register's clock pin is one line, naming its first pin. A clock",
        "source latency of zero is left out.",
    ]
    if any(path["Path Group"] == "path delay" for _, paths in sections for path in paths):
        text += [
            "A path of the path delay group is timed against its set_max_delay or",
            "set_min_delay value, and shows no clock network where that command",
            "ignores clock latency.",
        ]
    for heading, paths in sections:
        text += ["", heading, "-" * len(heading), "", ".. code-block:: text", ""]
        for number_in_section, path in enumerate(paths):
            if number_in_section:
                text.append("")
            text += [("   " + line).rstrip() for line in excerpt(path)]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    try:
        report_file = arguments.signoff / "report.json"
        if not report_file.is_file():
            raise Unusable(f"{report_file} is missing")
        report = json.loads(report_file.read_text())
        summary = f"{report.get('name', '?')}, SIGNOFF {report.get('verdict', '?')}"
        figures = report.get("figures", {})

        sections = []
        for name, mode, corner, kind, count in EXCERPTS:
            paths = worst(arguments.signoff, name, mode, corner, kind, count, figures)
            heading = f"{name.capitalize()} in mode {mode} at {corner}, {COUNT_WORDS[count]}"
            sections.append((heading, paths))
            print(f"{name} {mode} {corner}: " + ", ".join(f"{path['slack']:.4f}" for path in paths))
    except (Unusable, OSError, json.JSONDecodeError) as problem:
        print(f"FAIL worst_paths: {problem}")
        return 1
    except Exception as problem:
        print(f"FAIL worst_paths: unparsed input, {type(problem).__name__}: {problem}")
        return 1

    text = document(arguments.signoff, arguments.out, arguments.title, sections, summary)
    temporary = arguments.out.with_name(arguments.out.name + ".part")
    temporary.write_text(text)
    os.replace(temporary, arguments.out)
    print(f"PASS worst_paths: {arguments.out}, {text.count(chr(10))} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
