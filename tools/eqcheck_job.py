#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path


def drop_output_ports(text, top, ports):
    header = re.compile(r"(module\s+\\?" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")
    start, end = found.span()
    body_end = text.find("endmodule", end)
    names = [name.strip() for name in found.group(2).split(",")]
    kept = [name for name in names if name.lstrip("\\").split()[0] not in ports]
    missing = [port for port in ports if port not in [name.lstrip("\\").split()[0] for name in names]]
    if missing:
        sys.exit(f"eqcheck_job: {top} has no port {', '.join(missing)}")
    head = found.group(1) + ", ".join(kept) + found.group(3)
    body = text[end:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"eqcheck_job: no single output declaration of {port}")
    return text[:start] + head + body + text[body_end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="eqcheck job of a netlist against the reference of the RTL")
    parser.add_argument("--folder", required=True, help="real folder of the job; inputs go to its in/")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref, with its .boxes beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stages folder of the synthesis run")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock-gates-as-enables", action="store_true",
                        help="a clock gate of the netlist may stand for a load enable of the reference")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    folder = Path(options.folder)
    if folder.resolve() != folder.absolute():
        sys.exit(f"eqcheck_job: {folder} passes through a symbolic link")
    inputs = folder / "in"
    if folder.exists():
        shutil.rmtree(folder)
    inputs.mkdir(parents=True)

    shutil.copyfile(options.reference, inputs / "ref.v")
    shutil.copyfile(options.reference + ".boxes", inputs / "ref.v.boxes")
    netlist = Path(options.netlist).read_text()
    if options.remove_port:
        netlist = drop_output_ports(netlist, options.top, options.remove_port)
    (inputs / "net.v").write_text(netlist)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(os.path.abspath(path) for path in options.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(options.clock)}",
    ]
    if len(options.clock) > 1:
        lines.append("control_rule: off")
    if options.constant:
        pairs = [item.split("=", 1) for item in options.constant]
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
    if options.clock_gates_as_enables:
        lines.append("clock_gates: as_enables")
    if options.stages:
        shutil.copytree(options.stages, inputs / "stages")
        lines.append("hints: ['in/stages']")
    lines += [
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
