#!/usr/bin/env python3
"""Power of a level by unit and group, from the sign-off power check's instance table and the routed netlist."""

import argparse
import collections
import csv
import re
import sys

NAME = "power_table"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
GROUPS = ["ungated flip-flops", "gated flip-flops", "clock gates", "clock buffers", "hold cells", "other logic", "SRAMs"]


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    drivers = {}
    cells = {}
    clock_nets = {}
    text = open(path).read()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        cells[name] = master
        for pin, net in PIN.findall(body):
            net = plain(net)
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master)
            if pin == "CLK" and "df" in master:
                clock_nets[name] = net
            if pin in ("A", "CLK") and (master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv")
                                        or "slgcp" in master or "lgcp" in master):
                cells[name + "/in"] = net
    return drivers, cells, clock_nets


def clock_source(net, drivers, cells):
    # back through buffers and inverters to a clock gate or a port
    for _ in range(64):
        if net not in drivers:
            return net
        name, master = drivers[net]
        if "lgcp" in master:
            return name
        if master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv"):
            net = cells.get(name + "/in", "")
            continue
        return name
    return net


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top cells)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of the power check")
    parser.add_argument("--netlist", required=True, help="the netlist the power check read (its layout/final.v)")
    parser.add_argument("--label", required=True)
    parser.add_argument("--units", type=int, default=12, help="units listed by name, the rest summed")
    parser.add_argument("--csv", help="one row per unit and group")
    options = parser.parse_args()

    drivers, cells, clock_nets = read_netlist(options.netlist)
    table = collections.defaultdict(lambda: [0, 0.0])
    totals = collections.defaultdict(lambda: [0, 0.0])
    sources = collections.Counter()
    total = 0.0
    rows = 0
    with open(options.instances) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            rows += 1
            name, master, watts = row["instance"], row["cell"], float(row["total_w"])
            total += watts
            if master.startswith("RM_"):
                group = "SRAMs"
            elif "lgcp" in master:
                group = "clock gates"
            elif name.startswith("clkbuf"):
                group = "clock buffers"
            elif "dlygate" in master:
                group = "hold cells"
            elif "df" in master:
                if name not in clock_nets:
                    fail(f"flip-flop {name} not found in {options.netlist}")
                origin = clock_source(clock_nets[name], drivers, cells)
                group = "gated flip-flops" if origin in cells and "lgcp" in cells[origin] else "ungated flip-flops"
                sources[origin] += 1
            else:
                group = "other logic"
            unit = "(clock tree)" if group == "clock buffers" else unit_of(name)
            table[(unit, group)][0] += 1
            table[(unit, group)][1] += watts
            totals[group][0] += 1
            totals[group][1] += watts
    if rows == 0:
        fail(f"{options.instances} holds no instance")

    print(f"{NAME}: {options.label}: {total * 1e3:.2f} mW in {rows} instances")
    for group in GROUPS:
        count, watts = totals[group]
        print(f"{NAME}: {options.label}: {group}: {count} at {watts * 1e3:.2f} mW")
    units = collections.defaultdict(float)
    for (unit, _), (_, watts) in table.items():
        units[unit] += watts
    for unit in sorted(units, key=lambda u: -units[u])[:options.units]:
        parts = ", ".join(f"{group} {table[(unit, group)][0]} at {table[(unit, group)][1] * 1e3:.2f}"
                          for group in GROUPS if table[(unit, group)][0])
        print(f"{NAME}: {options.label}: {unit}: {units[unit] * 1e3:.2f} mW ({parts})")
    gates = sorted((count, origin) for origin, count in sources.items() if origin in cells and "lgcp" in cells[origin])
    print(f"{NAME}: {options.label}: {len(gates)} clock gates drive flip-flops; "
          f"{sum(c for c, _ in gates)} flip-flops behind them")
    if options.csv:
        with open(options.csv, "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["level", "unit", "group", "instances", "mw"])
            for (unit, group), (count, watts) in sorted(table.items()):
                writer.writerow([options.label, unit, group, count, f"{watts * 1e3:.4f}"])


if __name__ == "__main__":
    main()
