import argparse
import collections
import csv
import re
import sys
from pathlib import Path

LEVELS = {"flat": "flat", "antenna_quad": "partition", "riverbed_cpc": "top"}
ROW = re.compile(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])?\s*(\S.*)$")
MARK = re.compile(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time|slack)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
HOLD_CELL = re.compile(r"(^|/)hold\d+$")


def fail(tool, text):
    print(f"{tool}: FAIL {text}")
    sys.exit(1)


def clean(name):
    return SUFFIX.sub("", name)


def split_pin(description):
    pin, _, rest = description.partition(" (")
    instance = pin.rpartition("/")[0] if "/" in pin else ""
    return pin, instance, rest.rstrip(")")


# one path of report_checks -format full_clock_expanded -fields {input_pin fanout}

def parse_path(text):
    start = re.search(r"^Startpoint: (\S+)(?: \((.*?)\))?\s*\n(?:\s+\((.*?)\))?", text, re.M)
    end = re.search(r"^Endpoint: (\S+)(?: \((.*?)\))?\s*\n(?:\s+\((.*?)\))?", text, re.M)
    side = re.search(r"^Path Type: (\w+)", text, re.M)
    if not (start and end and side):
        return None
    sections = [[], []]
    section = 0
    slack = None
    for line in text.split("\n"):
        mark = MARK.match(line)
        if mark:
            if mark[2] == "data arrival time":
                section = 1
            elif mark[2] == "slack":
                slack = float(mark[1])
            continue
        row = ROW.match(line)
        if row and section < 2:
            sections[section].append((float(row[2]), float(row[3]), row[5]))
        if line.startswith("-----") and sections[1]:
            section = 2
    if slack is None:
        return None
    return dict(start=start[1], start_kind=start[2] or start[3] or "", end=end[1], end_kind=end[2] or end[3] or "",
                side=side[1], slack=slack, launch=sections[0], capture=sections[1])


def clock_edge(rows):
    return next((time for delay, time, text in rows if text.startswith("clock ") and text.endswith("edge)")), 0.0)


def analyse(path):
    launch, capture = path["launch"], path["capture"]
    edge = clock_edge(launch)
    budget = 0.0
    first = None
    for at, (delay, time, text) in enumerate(launch):
        if text == "input external delay":
            budget, latency, first = delay, time - delay - edge, at + 1
            break
        pin, instance, cell = split_pin(text)
        if instance == path["start"]:
            latency, first = time - edge, at + 1
            break
    if first is None:
        return None
    stages = []
    previous = split_pin(launch[first - 1][2])[1]
    for delay, time, text in launch[first:]:
        pin, instance, cell = split_pin(text)
        if instance and instance == previous:
            stages.append(("cell", delay, instance, cell, pin))
        elif delay:
            stages.append(("wire", delay, instance, cell, pin))
        previous = instance
    end_pin = split_pin(launch[-1][2])[0]

    capture_edge = clock_edge(capture)
    pins = [(time, text) for delay, time, text in capture if " (" in text and not text.startswith("clock ")]
    capture_latency = pins[-1][0] - capture_edge if pins else 0.0
    terms = {text: delay for delay, time, text in capture if " (" not in text or text.startswith("clock ")}
    library = next(((text.split()[1], delay) for text, delay in terms.items() if text.startswith("library ")), None)
    check = library[0] if library else ("max_delay" if "max_delay" in terms else "min_delay" if "min_delay" in terms
                                        else "output")
    out_budget = terms.get("output external delay", 0.0)

    data = sum(stage[1] for stage in stages)
    cells = [stage for stage in stages if stage[0] == "cell"]
    route = sum(stage[1] for stage in stages if stage[0] == "wire" or BUFFER.match(stage[3]))
    repeaters = [stage for stage in cells if BUFFER.match(stage[3])]
    hold_cells = [stage for stage in cells if HOLD_CELL.search(stage[2])]
    sram_start = bool(cells) and cells[0][3].startswith("RM_")
    sram_end = end_pin.rpartition("/")[0] == path["end"] and "/A_" in end_pin
    candidates = []
    if path["side"] == "max":
        skew = latency - capture_latency
        if stages:
            kind, delay, instance, cell, pin = max(stages, key=lambda stage: stage[1])
            if sram_start and (kind, instance) == ("cell", cells[0][2]):
                candidates.append((delay, f"SRAM access time, {clean(instance)} ({cell})"))
            elif kind == "cell":
                candidates.append((delay, f"cell {clean(instance)} ({cell})"))
            else:
                candidates.append((delay, f"wire into {clean(pin)}"))
        if len(repeaters) >= 3 and route > data / 2:
            candidates.append((route, f"long wire, {len(repeaters)} buffers"))
        if len(hold_cells) > 1:
            candidates.append((sum(stage[1] for stage in hold_cells), f"hold cells, {len(hold_cells)} in the path"))
        candidates.append((skew, "clock skew, launch later than capture"))
        if budget:
            candidates.append((budget, "input port budget"))
        if out_budget:
            candidates.append((-out_budget, "output port budget"))
        if library:
            candidates.append((-library[1], f"{'SRAM ' if sram_end else ''}library {library[0]} time"))
    else:
        skew = capture_latency - latency
        if library:
            candidates.append((library[1], f"{'SRAM ' if sram_end else ''}library {library[0]} time"))
        label = "to the port's reference register" if check == "output" else "capture later than launch"
        candidates.append((skew, f"clock skew, {label}"))
        if out_budget:
            candidates.append((out_budget, "output port budget"))
    limit = max(candidates)
    return dict(path, check=check, end_pin=end_pin, limit=limit[1], limit_ns=limit[0], data=data, cells=len(cells),
                skew=skew, hold_cells=len(hold_cells), hold_ns=sum(stage[1] for stage in hold_cells))


def read_report(file):
    if not file.is_file():
        fail("worst_paths", f"missing {file}")
    text = file.read_text()
    header = re.match(r"worst paths: level (\S+), mode (\S+), corner (\S+)", text)
    if not header:
        fail("worst_paths", f"{file}: no header")
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text)[1:]:
        path = parse_path(block)
        found = path and analyse(path)
        if not found:
            fail("worst_paths", f"{file}: a path that could not be read: {block.splitlines()[0]}")
        paths.append(found)
    return header.groups(), paths


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def paths_command(args):
    sessions = {}
    for file in map(Path, args.reports):
        (level, mode, corner), paths = read_report(file)
        sessions[level, mode, corner] = paths
    missing = [f"{level}_{mode}_{corner}" for level in LEVELS for mode in args.modes.split() for corner in ("slow", "fast")
               if (level, mode, corner) not in sessions]
    if missing:
        fail("worst_paths", f"no report of {', '.join(missing)}")
    lines = [f"Generated by ``make {args.target}`` (``scripts/worst_paths.py``) from the {args.layout}.", ""]

    summary = []
    for level in LEVELS:
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                if (level, mode, corner) not in sessions:
                    continue
                paths = sessions[level, mode, corner]
                worst = {side: min((path["slack"] for path in paths if path["side"] == side), default=None)
                         for side in ("max", "min")}
                if worst["min"] is None or (corner == "slow" and worst["max"] is None):
                    fail("worst_paths", f"{level} {mode} {corner}: no path of a side that was asked for")
                summary.append([LEVELS[level], mode, corner,
                                "" if worst["max"] is None else f"{worst['max']:+.3f}", f"{worst['min']:+.3f}"])
    lines += list_table([14, 10, 10, 14, 14], ["Level", "Mode", "Corner", "Setup (ns)", "Hold (ns)"], summary)

    tables = {}
    for mode, side, corner in (("func", "max", "slow"), ("func", "min", "fast"), ("func", "min", "slow"),
                               ("shift", "min", "fast"), ("shift", "min", "slow")):
        rows = tables[mode, side, corner] = []
        for level in LEVELS:
            paths = sorted((path for path in sessions.get((level, mode, corner), []) if path["side"] == side),
                           key=lambda path: path["slack"])[:args.count]
            for path in paths:
                context = f"{path['data']:.3f}, {path['cells']} cells"
                if path["hold_cells"]:
                    context += f", {path['hold_cells']} hold cells {path['hold_ns']:.3f}"
                rows.append([LEVELS[level], f"{path['slack']:+.3f}", path["check"], f"``{clean(path['start'])}``",
                             f"``{clean(path['end_pin'])}``", f"{path['limit']}, {path['limit_ns']:.3f}", context,
                             f"{path['skew']:+.3f}"])
        if not rows:
            continue
        title = f"{'Setup' if side == 'max' else 'Hold'}, ``{mode}``, {corner} corner"
        if mode == "shift" and rows == tables.get(("func", side, corner)):
            lines += [f"{title}: the same paths and slacks as in ``func``.", ""]
            continue
        lines += [f"{title}:", ""]
        lines += list_table([8, 7, 7, 22, 24, 18, 10, 7],
                            ["Level", "Slack (ns)", "Check", "Startpoint", "Endpoint", "Largest term (ns)",
                             "Data path (ns)", "Skew (ns)"], rows)
    Path(args.out).write_text("\n".join(lines))
    print(f"worst_paths: PASS {len(sessions)} sessions, wrote {args.out}")


# the written reason of an exception: the comment block above the run of commands it stands in

def reason(file, number):
    lines = Path(file).read_text().split("\n")[:number - 1]
    while lines and lines[-1].strip() and not lines[-1].lstrip().startswith("#"):
        word = lines[-1].split()[0]
        if re.match(r"(set|create)_", word) and word not in ("set_false_path", "set_max_delay", "set_min_delay",
                                                              "set_multicycle_path", "set_case_analysis"):
            break
        lines.pop()
    comments = []
    while lines and lines[-1].lstrip().startswith("#"):
        comments.insert(0, lines.pop().lstrip("# ").strip())
    if len(comments) > 1 and len(comments[0].split()) <= 5:
        comments = comments[1:]
    return " ".join(comments)


def reach(pins):
    groups = collections.Counter(re.sub(r"\[\d+\]", "[*]", clean(pin)) for pin in pins)
    return ", ".join(f"``{name}`` ({count})" if count > 1 else f"``{name}``" for name, count in groups.most_common())


def exceptions_command(args):
    args.recorded_as = dict(item.split("=", 1) for item in args.recorded_as)
    rows, pins = [], collections.defaultdict(list)
    for file in args.tables:
        if not Path(file).is_file():
            fail("exception_reach", f"missing {file}")
        with open(file) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                key = (row["level"], row["mode"], row["file"], int(row["line"]))
                if row["kind"] == "endpoint":
                    pins[key].append(row["endpoints"])
                else:
                    rows.append((key, row["kind"], row["command"], int(row["endpoints"])))
    if not rows:
        fail("exception_reach", "no exceptions read")
    recorded = {}
    with open(Path(args.root) / "runs/signoff.csv") as table:
        for row in csv.DictReader(table):
            recorded[row["name"], row["figure"]] = row["value"]

    lines = [f"Generated by ``make {args.target}`` (``scripts/exceptions.tcl`` and ``scripts/worst_paths.py``).", ""]
    verdict = "PASS"
    for level in ("riverbed_cpc", "antenna_quad"):
        mine = [row for row in rows if row[0][0] == level]
        table = []
        for (name, mode, file, number), kind, command, count in mine:
            text = Path(file).read_text().split("\n")[number - 1].strip()
            reached = reach(pins[name, mode, file, number]) if kind == "exception" else "a constant, none counted"
            table.append([f"``{Path(file).name}:{number}``", f"``{text}``", str(count), reached, reason(file, number)])
        count, total = len(mine), sum(row[3] for row in mine)
        named = args.recorded_as.get(level, level)
        expected = (recorded.get((named, "exceptions")), recorded.get((named, "excepted_endpoints")))
        agrees = expected == (str(count), str(total))
        verdict = verdict if agrees else "FAIL"
        print(f"exception_reach: {'PASS' if agrees else 'FAIL'} {level} {count} exceptions, {total} excepted endpoints; "
              f"sign-off recorded {expected[0]} and {expected[1]}")
        lines += [f"``{level}``: {count} exceptions, {total} excepted endpoints.", ""]
        lines += list_table([14, 30, 8, 26, 30], ["Line", "Constraint", "Endpoints", "Reached", "Reason"], table)
    Path(args.out).write_text("\n".join(lines))
    if verdict == "FAIL":
        sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
paths = commands.add_parser("paths")
paths.add_argument("--count", type=int, default=5)
paths.add_argument("--modes", default="func shift")
paths.add_argument("--target", required=True)
paths.add_argument("--layout", required=True)
paths.add_argument("--out", required=True)
paths.add_argument("reports", nargs="*")
exceptions = commands.add_parser("exceptions")
exceptions.add_argument("--root", required=True)
exceptions.add_argument("--target", required=True)
exceptions.add_argument("--out", required=True)
exceptions.add_argument("--recorded-as", action="append", default=[],
                        help="LEVEL=NAME: the sign-off configuration whose record holds the level")
exceptions.add_argument("tables", nargs="*")
args = parser.parse_args()
if args.command == "paths":
    paths_command(args)
else:
    exceptions_command(args)
