#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import glob
import os
import subprocess
import sys

CORNERS = ["slow", "fast"]
VIEWS = ["signoff", "flat"]
VIEW_NAMES = {"signoff": "Sign-off", "flat": "Flat"}
COPIES = {"signoff": [""], "flat": [f"u_quad{copy}" for copy in range(4)]}
COLUMNS = ["view", "corner", "group", "direction", "check", "copy", "ports", "slack_ns", "startpoint", "endpoint"]
GROUPS = [
    ("sample", ["in"], "sample inputs", "``sample_*``, north"),
    ("south_in", ["in"], "south inputs", "``rst_n``, ``seq_start``, ``seq_drop``, ``seq_gap``, ``aid_in_*``, ``cfg_*``, south"),
    ("south_out", ["out"], "south outputs",
     "``seq_full``, ``seq_refused``, ``aid_out_*``, ``phase_*``, ``cfg_ack``, ``cfg_rdata``, south"),
    ("scan", ["in", "out"], "scan", "``scan_in``, ``scan_out``, south"),
]
CHECKS = ["setup", "hold"]

# the port patterns of scripts/port_budgets.tcl
PATTERNS = {
    ("sample", "in"): ["sample_*"],
    ("south_in", "in"): ["rst_n", "seq_start", "seq_drop", "seq_gap*", "aid_in_*", "cfg_kp*", "cfg_ki*", "cfg_req",
                         "cfg_write", "cfg_addr*", "cfg_wdata*"],
    ("south_out", "out"): ["seq_full", "seq_refused", "aid_out_*", "phase_*", "cfg_ack", "cfg_rdata*"],
    ("scan", "in"): ["scan_in*"],
    ("scan", "out"): ["scan_out*"],
}


class InputError(Exception):
    pass


def read_view(folder, view, corner):
    path = os.path.join(folder, f"{view}_{corner}.csv")
    try:
        with open(path, newline="") as source:
            reader = csv.DictReader(source)
            if reader.fieldnames != COLUMNS:
                raise InputError(f"{view} {corner}: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
            rows = list(reader)
    except OSError as error:
        raise InputError(f"{view} {corner}: cannot read {path} ({error.strerror})")

    found = {}
    for line, row in enumerate(rows, start=2):
        if (row["view"], row["corner"]) != (view, corner):
            raise InputError(f"{view} {corner}: {path} line {line} belongs to {row['view']} {row['corner']}")
        try:
            slack = float(row["slack_ns"]) if row["slack_ns"] else None
        except ValueError:
            raise InputError(f"{view} {corner}: {path} line {line} has slack {row['slack_ns']!r}")
        found[(row["group"], row["direction"], row["check"], row["copy"])] = (slack, row["startpoint"], row["endpoint"])

    for group, directions, _, _ in GROUPS:
        for direction in directions:
            for check in CHECKS:
                for copy in COPIES[view]:
                    if (group, direction, check, copy) not in found:
                        where = f" in {copy}" if copy else ""
                        raise InputError(f"{view} {corner}: no {check} row for {group} {direction}{where} in {path}")
    return found


def read_signoff(folder, corner):
    """worst slack of each group from the partition's own sign-off run, whose timing table gives one row
    an endpoint: slack, min or max, check, a flag, slack in ns, endpoint, startpoint"""
    paths = glob.glob(os.path.join(folder, "timing", "func", f"{corner}_*", "sta.tsv"))
    if len(paths) != 1:
        raise InputError(f"signoff {corner}: expected one func timing table of the {corner} corner under {folder}, found {len(paths)}")
    found = {}
    rows = 0
    with open(paths[0]) as source:
        for line, text in enumerate(source, start=1):
            fields = text.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputError(f"signoff {corner}: {paths[0]} line {line} is not a slack row of 7 fields")
            try:
                slack = float(fields[4])
            except ValueError:
                raise InputError(f"signoff {corner}: {paths[0]} line {line} has slack {fields[4]!r}")
            rows += 1
            check = "setup" if fields[1] == "max" else "hold"
            end, start = fields[5], fields[6]
            for (group, direction), patterns in PATTERNS.items():
                port = start if direction == "in" else end
                if "/" in port or not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                    continue
                key = (group, direction, check, "")
                if key not in found or slack < found[key][0]:
                    found[key] = (slack, start, end)
    if rows == 0:
        raise InputError(f"signoff {corner}: no slack row in {paths[0]}")
    for (group, direction) in PATTERNS:
        for check in CHECKS:
            if (group, direction, check, "") not in found:
                raise InputError(f"signoff {corner}: no {check} path of {group} {direction} in {paths[0]}")
    return found


def layout_commit(given):
    if given:
        return given
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        return subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"cannot name the layout commit ({error}); give it with --layout-commit")


def worst(found, group, directions, check, view):
    timed = [(found[(group, direction, check, copy)], copy) for direction in directions for copy in COPIES[view]
             if found[(group, direction, check, copy)][0] is not None]
    if not timed:
        return None
    return min(timed, key=lambda item: item[0][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder with the flat sessions' tables, flat_<corner>.csv")
    parser.add_argument("--signoff", required=True, help="the partition's sign-off folder")
    parser.add_argument("--layout-commit", help="commit the layout was built from, HEAD of this checkout if not given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        measured = {("flat", corner): read_view(args.results, "flat", corner) for corner in CORNERS}
        measured.update({("signoff", corner): read_signoff(args.signoff, corner) for corner in CORNERS})
        commit = layout_commit(args.layout_commit)
    except InputError as error:
        print(f"port_budgets: FAIL {error}")
        return 1

    failures = []
    untimed = []
    text = [
        ".. generated by scripts/port_budgets.tcl and scripts/port_budgets.py through make port-budgets, do not edit",
        f".. partition figures from the sign-off run in {args.signoff}",
        f".. layout of commit {commit}, func constraints at {' and '.join(CORNERS)}",
        "",
        "The slacks below are those of the partition's boundary paths in ``func``, measured by",
        f"``make port-budgets`` on the layout of commit ``{commit}`` with each level's extracted",
        "parasitics. The sign-off columns are the partition's own sign-off run at its port",
        "budgets (its timing table of each corner). The flat columns time the same paths across",
        "both levels, through the ports of all four copies, and name the copy with the worst slack.",
        "",
    ]
    for check in CHECKS:
        text += [f".. list-table:: Worst {check} slack of each port group (ns)", "   :header-rows: 1",
                 "   :widths: 40 15 15 15 15", "", "   * - Ports"]
        text += [f"     - {VIEW_NAMES[view]}, {corner}" for view in VIEWS for corner in CORNERS]
        for group, directions, _, ports in GROUPS:
            text.append(f"   * - {ports}")
            for view in VIEWS:
                for corner in CORNERS:
                    result = worst(measured[(view, corner)], group, directions, check, view)
                    if result is None:
                        untimed.append(f"{group} {check} {view} {corner}")
                        text.append("     - not timed")
                        continue
                    (slack, start, end), copy = result
                    if slack < 0:
                        failures.append(f"{view} {corner} {group} {check} {slack:.3f} ns from {start} to {end}")
                    text.append(f"     - {slack:.3f} (``{copy}``)" if copy else f"     - {slack:.3f}")
        text.append("")

    # worst path of each group, so that a low figure can be traced

    text += [".. list-table:: Worst setup path of each port group at the slow corner", "   :header-rows: 1",
             "   :widths: 16 12 36 36", "", "   * - Ports", "     - View", "     - Startpoint", "     - Endpoint"]
    for group, directions, name, _ in GROUPS:
        for view in VIEWS:
            result = worst(measured[(view, "slow")], group, directions, "setup", view)
            if result is None:
                continue
            (slack, start, end), copy = result
            text += [f"   * - {name}", f"     - {VIEW_NAMES[view]}", f"     - ``{start}``", f"     - ``{end}``"]
    text.append("")
    if untimed:
        text += ["No path is timed for: " + ", ".join(untimed) + ".", ""]

    with open(args.out + ".new", "w") as target:
        target.write("\n".join(text).rstrip("\n") + "\n")
    os.replace(args.out + ".new", args.out)

    if failures:
        print(f"port_budgets: FAIL negative slack: {'; '.join(failures)}; table in {args.out}")
        return 1
    print(f"port_budgets: PASS {len(GROUPS)} port groups, sign-off and flat, at {', '.join(CORNERS)}, "
          f"layout commit {commit}; table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
