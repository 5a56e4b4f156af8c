#!/usr/bin/env python3
"""Slack of the flat sessions on filled parasitics against those without fill."""

import argparse
import csv
import os
import re
import sys

NAME = "fill_timing"
KINDS = {"filled": "filled parasitics"}
SUMMARY = re.compile(r"^flat_timing: (PASS|FAIL) (\S+) (\S+) setup wns \S+ tns (\S+) \(worst (\S+)\), "
                     r"hold wns \S+ tns (\S+) \(worst (\S+)\)")


def read_run(folder):
    summary = os.path.join(folder, "summary.txt")
    if not os.path.isfile(summary):
        return None
    with open(summary) as source:
        found = SUMMARY.match(source.readline())
    if not found:
        return None
    run = {"mode": found.group(2), "corner": found.group(3), "setup_tns": float(found.group(4)),
           "setup": float(found.group(5)), "hold_tns": float(found.group(6)), "hold": float(found.group(7)), "thin": {}}
    thin = os.path.join(folder, "thin.csv")
    if os.path.isfile(thin):
        with open(thin) as source:
            for row in csv.DictReader(source):
                if row["slack_ns"]:
                    run["thin"][f"{row['place']} {row['check']}"] = float(row["slack_ns"])
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="+", help="KIND:RUN, such as filled:slow or filled:shift_fast")
    parser.add_argument("--table")
    args = parser.parse_args()

    failed = 0
    rows = []
    for entry in args.runs:
        kind, name = entry.split(":")
        filled = read_run(os.path.join(args.folder, kind, name))
        plain = read_run(os.path.join(args.folder, "none", name))
        if filled is None or plain is None:
            print(f"{NAME}: FAIL {name}, {KINDS[kind]}: no result of the session {'without' if plain is None else 'with'} fill")
            failed += 1
            continue
        verdict = "PASS" if min(filled["setup"], filled["hold"]) >= 0.0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{NAME}: {verdict} {filled['mode']} {filled['corner']}, {KINDS[kind]}: "
              f"setup {filled['setup']:+.3f} ns (without {plain['setup']:+.3f}, tns {filled['setup_tns']:.3f}), "
              f"hold {filled['hold']:+.3f} ns (without {plain['hold']:+.3f}, tns {filled['hold_tns']:.3f})")
        thin = [f"{place} {slack:+.3f} (without {plain['thin'].get(place, float('nan')):+.3f})"
                for place, slack in filled["thin"].items()]
        if thin:
            print(f"{NAME}:     {', '.join(thin)}")
        rows.append([filled["mode"], filled["corner"], kind, plain["setup"], filled["setup"], plain["hold"], filled["hold"]]
                    + [value for place in sorted(filled["thin"]) for value in (plain["thin"].get(place), filled["thin"][place])])
        thin_names = sorted(filled["thin"])

    if args.table and rows:
        with open(args.table, "w") as table:
            head = ["mode", "corner", "parasitics", "setup_without_ns", "setup_with_ns", "hold_without_ns", "hold_with_ns"]
            head += [f"{place.replace(' ', '_')}_{when}_ns" for place in thin_names for when in ("without", "with")]
            writer = csv.writer(table)
            writer.writerow(head)
            writer.writerows(rows)
    print(f"{NAME}: {len(args.runs) - failed} of {len(args.runs)} runs keep every slack positive")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
