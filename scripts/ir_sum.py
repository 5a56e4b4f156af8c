#!/usr/bin/env python3
import argparse
import sys

LIMIT_PCT = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drops", nargs="+", help="one file a level, written by ir_drop.tcl")
    args = parser.parse_args()

    totals = {}
    for path in args.drops:
        try:
            with open(path) as source:
                words = source.read().split()
            values = dict(zip(words[0::2], map(float, words[1::2])))
        except (OSError, ValueError) as error:
            print(f"ir_sum: FAIL cannot read {path} ({error})")
            return 1
        if set(values) != {"VDD", "VSS"}:
            print(f"ir_sum: FAIL {path} does not hold both VDD and VSS")
            return 1
        for net, value in values.items():
            totals[net] = totals.get(net, 0.0) + value

    worst = max(totals.values())
    verdict = "PASS" if worst <= LIMIT_PCT else "FAIL"
    parts = ", ".join(f"{net} {value:.3f} %" for net, value in sorted(totals.items()))
    print(f"ir_sum: {verdict} both levels together {parts} (limit {LIMIT_PCT} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
