#!/usr/bin/env python3
import argparse
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def read_drop(path):
    values = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"unparsed line '{line.strip()}'")
            values[words[0]] = words[1]
    for key in ("level", "run", "power_mw") + RAILS:
        if key not in values:
            raise ValueError(f"no {key}")
    for key in ("power_mw",) + RAILS:
        values[key] = float(values[key])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drops", nargs="+", help="one file a level and run, written by ir_drop.tcl")
    parser.add_argument("--share", action="append", required=True, metavar="LEVEL=PCT",
                        help="a level and its share of the limit")
    parser.add_argument("--corners", default="slow typ fast", help="runs on the workload's activity that each level needs")
    args = parser.parse_args()

    shares = {}
    for item in args.share:
        level, _, share = item.partition("=")
        shares[level] = float(share)
    corners = args.corners.split()

    runs = {}
    for path in args.drops:
        try:
            values = read_drop(path)
        except (OSError, ValueError) as error:
            print(f"ir_sum: FAIL cannot read {path} ({error})")
            return 1
        runs[values["level"], values["run"]] = values

    failed = False

    # the workload's activity: the worst corner of each rail, against the level's share
    totals = dict.fromkeys(RAILS, 0.0)
    for level, share in shares.items():
        missing = [corner for corner in corners if (level, corner) not in runs]
        if missing:
            print(f"ir_sum: FAIL {level}: no result at {' and '.join(missing)}")
            failed = True
            continue
        parts = []
        for rail in RAILS:
            corner = max(corners, key=lambda name: runs[level, name][rail])
            worst = runs[level, corner][rail]
            totals[rail] += worst
            parts.append(f"{rail} {worst:.3f} % at {corner}")
        verdict = "FAIL" if any(runs[level, corner][rail] > share for corner in corners for rail in RAILS) else "PASS"
        failed = failed or verdict == "FAIL"
        powers = ", ".join(f"{corner} {runs[level, corner]['power_mw']:.2f} mW" for corner in corners)
        print(f"ir_sum: {verdict} {level} {', '.join(parts)} (share {share} %; {powers})")

    # the first form of the check, kept beside for comparison and not judged
    defaults = [runs[level, "default"] for level in shares if (level, "default") in runs]
    if defaults:
        parts = ", ".join(f"{run['level']} VDD {run['VDD']:.3f} %, VSS {run['VSS']:.3f} %" for run in defaults)
        sums = ", ".join(f"{rail} {sum(run[rail] for run in defaults):.3f} %" for rail in RAILS)
        print(f"ir_sum: default activity on placement estimates, typical corner: {parts}; sum {sums}")

    failed = failed or max(totals.values()) > LIMIT_PCT
    verdict = "FAIL" if failed else "PASS"
    parts = ", ".join(f"{rail} {value:.3f} %" for rail, value in totals.items())
    print(f"ir_sum: {verdict} both levels together on the workload's activity {parts} (limit {LIMIT_PCT} %)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
