#!/usr/bin/env python3
import argparse
import re
import sys

NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")


def fail(message):
    print(f"activity_window: FAIL {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="SAIF of the run stopped at the start of the window")
    parser.add_argument("end", help="SAIF of the run stopped at its end")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # both runs come from one binary, so their files list the same nets in the same order
    try:
        with open(args.start) as start, open(args.end) as end, open(args.out, "w") as out:
            begin = finish = None
            nets = 0
            for number, (early, late) in enumerate(zip(start, end), 1):
                duration_early = DURATION.match(early)
                duration_late = DURATION.match(late)
                if duration_early and duration_late:
                    begin = int(duration_early.group(1))
                    finish = int(duration_late.group(1))
                    if finish <= begin:
                        return fail(f"the window ends at {finish} before it starts at {begin}")
                    out.write(f"(DURATION {finish - begin})\n")
                    continue
                net_early = NET.match(early)
                net_late = NET.match(late)
                if not net_early and not net_late:
                    if early != late:
                        return fail(f"line {number} differs between the runs")
                    out.write(late)
                    continue
                if not (net_early and net_late) or net_early.group(2) != net_late.group(2):
                    return fail(f"line {number} names different nets in the two runs")
                counts = [int(late) - int(early) for early, late in zip(net_early.groups()[2:], net_late.groups()[2:])]
                if min(counts) < 0:
                    return fail(f"line {number}: net {net_late.group(2)} counts backwards")
                out.write("{}{} (T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))\n".format(
                    net_late.group(1), net_late.group(2), *counts))
                nets += 1
            if start.readline() or end.readline():
                return fail("the two runs list different numbers of lines")
    except OSError as error:
        return fail(str(error))

    if begin is None:
        return fail("no DURATION in the runs")
    print(f"activity_window: {nets} nets over {begin} to {finish} (file time units), {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
