#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
from statistics import mean

INSERTION_NS = 5.1
SKEW_NS = 0.7
SRAM_PINS = 14
PARTITION_PINS = [f"u_quad{copy}/clk" for copy in range(4)]
CLOCKS = ["clk", "hclk"]
COLUMNS = ["clock", "kind", "pin", "arrival_ns"]


class InputError(Exception):
    pass


def read_corner(folder, corner):
    path = os.path.join(folder, corner, "clock.csv")
    try:
        with open(path, newline="") as source:
            reader = csv.DictReader(source)
            if reader.fieldnames != COLUMNS:
                raise InputError(f"{corner}: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
            rows = []
            for line, row in enumerate(reader, start=2):
                try:
                    rows.append((row["clock"], row["kind"], row["pin"], float(row["arrival_ns"])))
                except (TypeError, ValueError):
                    raise InputError(f"{corner}: {path} line {line} cannot be read: {row}")
    except OSError as error:
        raise InputError(f"{corner}: cannot read {path} ({error.strerror})")

    kinds = {row[1] for row in rows} - {"register", "sram", "partition"}
    if kinds:
        raise InputError(f"{corner}: unknown pin kinds {sorted(kinds)} in {path}")
    return rows


def check_pins(measured):
    corners = list(measured)
    srams = {corner: {row[2] for row in rows if row[1] == "sram" and row[0] == "clk"} for corner, rows in measured.items()}
    everywhere = set().union(*srams.values())
    for corner in corners:
        if len(srams[corner]) != SRAM_PINS:
            missing = sorted(everywhere - srams[corner])
            hint = f" (missing {', '.join(missing)})" if missing else ""
            raise InputError(f"{corner}: {len(srams[corner])} SRAM clock pins on clk, expected {SRAM_PINS}{hint}")
        other = [row for row in measured[corner] if row[1] == "sram" and row[0] != "clk"]
        if other:
            raise InputError(f"{corner}: SRAM clock pin {other[0][2]} is clocked by {other[0][0]}, expected clk")

        partitions = sorted(row[2] for row in measured[corner] if row[1] == "partition")
        if partitions != PARTITION_PINS:
            raise InputError(f"{corner}: partition clock pins {partitions}, expected {PARTITION_PINS}")

        for clock in CLOCKS:
            if not any(row[0] == clock and row[1] == "register" for row in measured[corner]):
                raise InputError(f"{corner}: no register clock pin on {clock}, so the tree is missing or not propagated")

    if len(everywhere) != SRAM_PINS:
        raise InputError(f"the corners name different SRAM clock pins: {sorted(everywhere)}")


def layout_commit(given):
    if given:
        return given
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        return subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"cannot name the layout commit ({error}); give it with --layout-commit")


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder with one sub-folder of flat timing results per corner")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--layout-commit", help="commit the layout was built from, HEAD of this checkout if not given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    corners = args.corners.split(",")

    try:
        measured = {corner: read_corner(args.flat, corner) for corner in corners}
        check_pins(measured)
        commit = layout_commit(args.layout_commit)
    except InputError as error:
        print(f"latency_table: FAIL {error}")
        return 1

    # arrival at the partition and SRAM clock pins

    arrivals = {}
    for corner, rows in measured.items():
        for clock, kind, pin, arrival in rows:
            if kind in ("partition", "sram"):
                arrivals.setdefault((kind != "partition", pin), {})[corner] = arrival
    pin_rows = [[f"``{pin}``"] + [f"{arrivals[(is_sram, pin)][corner]:.3f}" for corner in corners]
                for is_sram, pin in sorted(arrivals)]

    # insertion and skew over every flip-flop and SRAM clock pin

    failures = []
    tree_rows = []
    for clock in CLOCKS:
        for corner in corners:
            times = [row[3] for row in measured[corner] if row[0] == clock and row[1] in ("register", "sram")]
            skew = max(times) - min(times)
            met = max(times) <= INSERTION_NS and skew <= SKEW_NS
            if not met:
                failures.append(f"{corner} {clock} insertion {max(times):.3f} ns, skew {skew:.3f} ns")
            tree_rows.append([f"``{clock}``", corner, f"{len(times):,}", f"{min(times):.3f}", f"{mean(times):.3f}",
                              f"{max(times):.3f}", f"{skew:.3f}", "yes" if met else "no"])

    text = [
        ".. generated by scripts/latency_table.py through make latency-table, do not edit",
        f".. layout of commit {commit}, flat timing of check-flat-sessions at {' and '.join(corners)}",
        "",
        "The clock arrivals below are measured flat across both levels by ``make latency-table``",
        f"on the layout of commit ``{commit}``, with propagated clocks and each level's extracted",
        "parasitics. Every time is the latest rising arrival in ns after the clock edge at the",
        "top's clock port. The partition's ``clk`` pin has no timing node of its own, so the",
        "arrival at the first cell input on its net is given for it.",
        "",
    ]
    text += table("Arrival of clk at the partition and SRAM clock pins",
                  ["Clock pin"] + [f"{corner} (ns)" for corner in corners], pin_rows, [60] + [20] * len(corners))
    text += [
        f"The insertion to every flip-flop and SRAM clock pin must be at most {INSERTION_NS} ns and",
        f"the skew between those pins at most {SKEW_NS} ns, for each clock at both corners.",
        "",
    ]
    text += table("Insertion and skew over every flip-flop and SRAM clock pin",
                  ["Clock", "Corner", "Pins", "Insertion min (ns)", "Insertion mean (ns)", "Insertion max (ns)",
                   "Skew (ns)", "Limits met"], tree_rows, [10, 10, 10, 14, 14, 14, 14, 14])

    with open(args.out + ".new", "w") as target:
        target.write("\n".join(text).rstrip("\n") + "\n")
    os.replace(args.out + ".new", args.out)

    if failures:
        print(f"latency_table: FAIL {'; '.join(failures)}; table in {args.out}")
        return 1
    print(f"latency_table: PASS insertion and skew of {', '.join(CLOCKS)} at {', '.join(corners)}, "
          f"layout commit {commit}; table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
