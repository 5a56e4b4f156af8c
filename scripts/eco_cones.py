#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path


def liberty_functions(paths):
    functions = {}
    cell_start = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
    pin_function = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"")
    for path in paths:
        text = Path(path).read_text()
        starts = list(cell_start.finditer(text))
        for index, found in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            for pin, function in pin_function.findall(text[found.end():end]):
                functions[(found.group(1), pin)] = function
    return functions


def liberty_directions(paths):
    directions = {}
    cell_start = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
    pin_direction = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)\"?")
    for path in paths:
        text = Path(path).read_text()
        starts = list(cell_start.finditer(text))
        for index, found in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            directions[found.group(1)] = dict(pin_direction.findall(text[found.end():end]))
    return directions


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+\\?(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco_cones: no module in {path}")
    body = module.group(3)
    inputs = set()
    widths = {}
    for declaration in re.finditer(r"^\s*(input|output|wire)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", body, re.M):
        kind, name = declaration.group(1), declaration.group(5).lstrip("\\")
        bits = [name]
        if declaration.group(2):
            high, low = int(declaration.group(3)), int(declaration.group(4))
            bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            widths[name] = (min(high, low), max(high, low))
        if kind == "input":
            inputs.update(bits)
    instances = {}
    connection = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = found.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        links = {}
        for link in connection.finditer(pins):
            pin, value = link.group(1), link.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [part.strip().lstrip("\\") for part in value[1:-1].split(",")]
                for index, part in enumerate(reversed(parts)):
                    links[f"{pin}[{index}]"] = part
            elif value.lstrip("\\") in widths:
                bus = value.lstrip("\\")
                low, high = widths[bus]
                for bit in range(low, high + 1):
                    links[f"{pin}[{bit - low}]"] = f"{bus}[{bit}]"
            else:
                links[pin] = value.lstrip("\\")
        instances[name.lstrip("\\")] = (master, links)
    return inputs, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--changed", required=True, help="file of register name expressions, one a line")
    parser.add_argument("--prefix", default="eco", help="prefix of the copied cells and nets, one for each change")
    parser.add_argument("--rewire", action="store_true",
                        help="rewire the start cell that drives a changed register, where it has the new driver's cell type")
    parser.add_argument("--nearest-copy", action="store_true",
                        help="of several start nets with one value, take the one behind the fewest buffers and inverters")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    prefix = options.prefix

    directions = liberty_directions(options.liberty)
    inputs, instances = read_netlist(options.netlist)
    start_inputs, start = read_netlist(options.start)
    patterns = [line.split("#")[0].strip() for line in Path(options.changed).read_text().splitlines()]
    patterns = [re.compile(pattern) for pattern in patterns if pattern]

    def is_register(name):
        return "CLK" in instances[name][1]

    def is_fixed_cell(name):
        master = instances[name][0]
        return is_register(name) or master == "antenna_quad" or master.startswith("RM_")

    def output_pin(name, pin):
        master = instances[name][0]
        return directions.get(master, {}).get(pin.split("[")[0]) == "output"

    unknown = sorted({master for master, _ in instances.values() if master not in directions})
    if unknown:
        sys.exit(f"eco_cones: no Liberty for {', '.join(unknown)}")

    # a register whose reset or enable the change alters comes out of synthesis with another suffix;
    # it keeps its start name, so that the start cell is rewired in place
    renamed = {}
    start_by_stem = {}
    for name, (master, start_links) in start.items():
        if "CLK" in start_links:
            start_by_stem.setdefault(name.split("$")[0], []).append(name)
    for name in sorted(instances):
        if is_register(name) and name not in start and any(pattern.fullmatch(name) for pattern in patterns):
            kin = start_by_stem.get(name.split("$")[0], [])
            if len(kin) == 1 and kin[0] not in instances:
                renamed[name] = kin[0]
    for name, start_name in renamed.items():
        instances[start_name] = instances.pop(name)
        print(f"eco_cones: {name} is the start register {start_name}")

    drivers = {}
    loads = {}
    for name, (master, links) in instances.items():
        for pin, net in links.items():
            if output_pin(name, pin):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    registers = sorted(name for name in instances if is_register(name))
    new_registers = [name for name in registers if name not in start]
    changed = [name for name in registers if name in start
               and any(pattern.fullmatch(name) for pattern in patterns)]
    for pattern in patterns:
        if not any(pattern.fullmatch(name) for name in registers if name in start):
            sys.exit(f"eco_cones: {pattern.pattern} matches no register of both netlists")
    copied_ends = set(changed) | set(new_registers)

    # a net whose value equals a net of the start's routed netlist on random values of the registers,
    # ports and macro outputs is a candidate; it is taken from the start database once the solver
    # proves the two equal. Random values alone would take a decode that differs in one address for
    # equal, and the synthesized netlist's names alone would miss what the layout's repairs rebuilt.
    functions = liberty_functions(options.liberty)
    start_synth = start
    start_nets = set()
    for _, (master, start_links) in start.items():
        start_nets.update(start_links.values())
    width = 256
    full = (1 << width) - 1

    def random_word(key):
        return int.from_bytes(hashlib.sha256(key.encode()).digest(), "big") & full

    def simulator(netlist, leaf_word=random_word):
        netlist_drivers = {}
        for name, (master, netlist_links) in netlist.items():
            for pin, net in netlist_links.items():
                if directions.get(master, {}).get(pin.split("[")[0]) == "output":
                    netlist_drivers[net] = (name, pin)
        memo = {}

        def value(net):
            if net in memo:
                return memo[net]
            if net == "1'b0":
                return 0
            if net == "1'b1":
                return full
            driver = netlist_drivers.get(net)
            if driver is None:
                result = leaf_word("net " + net)
            else:
                name, pin = driver
                master, netlist_links = netlist[name]
                if "CLK" in netlist_links or master == "antenna_quad" or master.startswith("RM_"):
                    if pin == "Q_N":
                        result = ~leaf_word(f"cell {name} Q") & full
                    else:
                        result = leaf_word(f"cell {name} {pin}")
                else:
                    memo[net] = 0
                    function = functions.get((master, pin))
                    if function is None:
                        sys.exit(f"eco_cones: no function for {master}/{pin}")
                    names = {input_pin: value(input_net) for input_pin, input_net in netlist_links.items()
                             if directions[master].get(input_pin.split("[")[0]) != "output"}
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda word: f"names[{word.group(1)!r}]", function)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    result = eval(expression, {"names": names}) & full if function not in ("0", "1") \
                        else (full if function == "1" else 0)
            memo[net] = result
            return result
        return value, netlist_drivers

    # a match stands only once the solver shows that no values of the leaves tell the two apart
    def smt_function(function, names):
        tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", function)
        position = [0]

        def peek():
            return tokens[position[0]] if position[0] < len(tokens) else None

        def take():
            position[0] += 1
            return tokens[position[0] - 1]

        def primary():
            token = take()
            if token == "!":
                return f"(not {primary()})"
            if token == "(":
                inner = either()
                take()
                return inner
            if token in ("0", "1"):
                return "false" if token == "0" else "true"
            return names[token]

        def both():
            terms = [primary()]
            while peek() == "*":
                take()
                terms.append(primary())
            return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

        def differ():
            terms = [both()]
            while peek() == "^":
                take()
                terms.append(both())
            result = terms[0]
            for term in terms[1:]:
                result = f"(xor {result} {term})"
            return result

        def either():
            terms = [differ()]
            while peek() == "+":
                take()
                terms.append(differ())
            return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

        return either()

    def smt_writer(netlist, netlist_drivers, prefix, lines, declared):
        done = {}

        def symbol(net):
            if net in done:
                return done[net]
            if net in ("1'b0", "1'b1"):
                return "false" if net == "1'b0" else "true"
            driver = netlist_drivers.get(net)
            leaf = None
            if driver is None:
                leaf = "net " + net
            else:
                name, pin = driver
                master, netlist_links = netlist[name]
                if "CLK" in netlist_links or master == "antenna_quad" or master.startswith("RM_"):
                    leaf = f"cell {name} {'Q' if pin == 'Q_N' else pin}"
            if leaf is not None:
                leaf_name = "|" + leaf.replace("|", "_") + "|"
                if leaf_name not in declared:
                    declared.add(leaf_name)
                    lines.append(f"(declare-const {leaf_name} Bool)")
                result = f"(not {leaf_name})" if driver and driver[1] == "Q_N" else leaf_name
            else:
                name, pin = driver
                master, netlist_links = netlist[name]
                done[net] = "false"
                names = {input_pin: symbol(input_net) for input_pin, input_net in netlist_links.items()
                         if directions[master].get(input_pin.split("[")[0]) != "output"}
                result = f"|{prefix} {net}|"
                lines.append(f"(define-fun {result} () Bool {smt_function(functions[(master, pin)], names)})")
            done[net] = result
            return result
        return symbol

    def prove_matches(pairs):
        lines = ["(set-option :timeout 4000)"]
        declared = set()
        new_symbol = smt_writer(instances, new_drivers, "new", lines, declared)
        start_symbol = smt_writer(start_synth, start_drivers, "start", lines, declared)
        for new_net, start_net in pairs:
            left, right = new_symbol(new_net), start_symbol(start_net)
            lines += ["(push)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop)"]
        answer = subprocess.run(["z3", "-in"], input="\n".join(lines), capture_output=True, text=True)
        verdicts = answer.stdout.split()
        if len(verdicts) != len(pairs):
            sys.exit(f"eco_cones: the solver gave {len(verdicts)} answers to {len(pairs)} questions: {answer.stderr[:200]}")
        print("eco_cones: solver " + ", ".join(f"{verdicts.count(word)} {word}" for word in sorted(set(verdicts))))
        return {pair for pair, verdict in zip(pairs, verdicts) if verdict == "unsat"}

    start_value, start_drivers = simulator(start_synth)
    new_value, new_drivers = simulator(instances)
    equal_nets = {}

    # buffers and inverters between a start net and the gate or register that makes its value; a
    # broadcast's far copies lie behind many, and a cone that takes one of them draws a long wire
    # back from the end of the broadcast and loads it
    repeater_depths = {}

    def repeater_depth(net):
        depth = 0
        seen = set()
        while net in start_drivers and net not in seen:
            seen.add(net)
            cell, _ = start_drivers[net]
            master, cell_links = start_synth[cell]
            if not master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")) or "A" not in cell_links:
                break
            depth += 1
            net = cell_links["A"]
        return depth

    for net in sorted(start_drivers):
        name, pin = start_drivers[net]
        master = start_synth[name][0]
        if net not in start_nets or "CLK" in start_synth[name][1] or master == "antenna_quad" \
                or master.startswith("RM_"):
            continue
        word = start_value(net)
        if word not in (0, full):
            if options.nearest_copy:
                repeater_depths[net] = repeater_depth(net)
                if word not in equal_nets or repeater_depths[net] < repeater_depths[equal_nets[word]]:
                    equal_nets[word] = net
            else:
                equal_nets.setdefault(word, net)

    start_loads = {}
    for cell, (master, cell_links) in start.items():
        for pin, net in cell_links.items():
            if directions.get(master, {}).get(pin.split("[")[0]) != "output":
                start_loads.setdefault(net, []).append((cell, pin))

    # the start gate that drives a changed register's data, through buffers, where it has the new
    # driver's cell type and output pin and feeds that register alone
    def in_place(name):
        return gate_pair(instances[name][1]["D"], start[name][1].get("D"))

    def gate_pair(new_net, net):
        if new_net not in drivers or is_fixed_cell(drivers[new_net][0]):
            return None
        new_cell, new_pin = drivers[new_net]
        while True:
            if net not in start_drivers or len(start_loads.get(net, [])) != 1:
                return None
            cell, pin = start_drivers[net]
            master = start[cell][0]
            if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and "A" in start[cell][1]:
                net = start[cell][1]["A"]
                continue
            break
        if master != instances[new_cell][0] or pin != new_pin or "CLK" in start[cell][1]:
            return None
        return new_cell, cell

    # the gate keeps its place and takes the new gate's inputs; an input equal to the one it has, by
    # simulation and then by proof, is left as it is, and a differing input driven by a gate of the
    # same type that feeds this one alone is rewired in turn, down to a few levels
    def rewire_gate(new_net, new_cell, start_cell, depth):
        references[new_net] = ["pin", start_cell, drivers[new_net][1]]
        for pin, net in sorted(instances[new_cell][1].items()):
            if output_pin(new_cell, pin):
                continue
            start_net = start[start_cell][1].get(pin)
            if (net, start_net) in proven_pairs:
                continue
            if start_net is not None and (net, start_net) not in refuted_pairs \
                    and new_value(net) == start_value(start_net):
                wanted.append((net, start_net))
                continue
            deeper = gate_pair(net, start_net) if depth > 0 and start_net is not None and net not in references else None
            if deeper:
                rewire_gate(net, *deeper, depth - 1)
            else:
                rewires.append([start_cell, pin, reference(net)])

    # matches are proved as the cones reach them, and a cone is traced again past each refuted one
    proven_nets = {}
    refuted = set()
    proven_pairs = set()
    refuted_pairs = set()
    near = [""]
    asked = 0

    cells = {}
    nets = {}
    links = []
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if net in ("1'b0", "1'b1"):
            found = ["tie", net[-1]]
        elif net in inputs:
            found = ["port", net]
        elif net in drivers and is_fixed_cell(drivers[net][0]):
            name, pin = drivers[net]
            found = ["net", net] if name in new_registers else ["pin", name, pin]
        else:
            # with --nearest-copy a partition's or an SRAM's input pin is no kin: a broadcast reaches
            # it at its far end
            kept = sorted((name, pin) for name, pin in loads.get(net, [])
                          if name in start and name not in copied_ends and pin != "CLK"
                          and (is_register(name) or (not options.nearest_copy and (instances[name][0].startswith("RM_")
                               or instances[name][0] == "antenna_quad"))))
            if kept:
                # the nearest kin by name, which is placed beside it, so that a reset or enable
                # leaf of another unit takes no load from across the strip
                kin = max(kept, key=lambda item: (len(os.path.commonprefix([item[0], near[0]])), item[0] == kept[0][0]))
                found = ["pin", kin[0], kin[1]]
            elif net not in drivers:
                sys.exit(f"eco_cones: net {net} has no driver")
            elif net in proven_nets:
                found = ["start", proven_nets[net]]
            elif net not in refuted and new_value(net) in equal_nets:
                wanted.append((net, equal_nets[new_value(net)]))
                found = ["start", equal_nets[new_value(net)]]
            else:
                name, pin = drivers[net]
                copy = prefix + "_" + re.sub(r"\W", "", name)
                cells[name] = copy
                found = ["net", prefix + "_net_" + re.sub(r"\W", "", net)]
                references[net] = found
                master, cell_links = instances[name]
                for cell_pin, cell_net in sorted(cell_links.items()):
                    if output_pin(name, cell_pin):
                        own = prefix + "_net_" + re.sub(r"\W", "", cell_net)
                        nets[own] = cell_net
                        links.append([copy, cell_pin, ["net", own]])
                    else:
                        links.append([copy, cell_pin, reference(cell_net)])
        references[net] = found
        return found

    while True:
        cells.clear()
        nets.clear()
        links.clear()
        references.clear()
        wanted = []
        ends = []
        rewires = []
        for name in changed:
            master, register_links = instances[name]
            near[0] = name
            found = in_place(name) if options.rewire else None
            if found:
                # the start gate keeps its place and takes the new gate's inputs; an input equal to
                # the one it has, by simulation and then by proof, is left as it is
                rewire_gate(register_links["D"], *found, 3)
            else:
                ends.append([name, "D", reference(register_links["D"])])
            for pin in ("RESET_B", "SET_B"):
                if pin in register_links and pin in start[name][1] \
                        and new_value(register_links[pin]) != start_value(start[name][1][pin]):
                    ends.append([name, pin, reference(register_links[pin])])
        for name in new_registers:
            master, register_links = instances[name]
            near[0] = name
            for pin, net in sorted(register_links.items()):
                if pin == "CLK":
                    continue
                if output_pin(name, pin):
                    nets[net] = net
                    links.append([name, pin, ["net", net]])
                else:
                    links.append([name, pin, reference(net)])
        if not wanted:
            break
        pairs = sorted(set(wanted))
        asked += len(pairs)
        proved = prove_matches(pairs)
        for new_net, start_net in pairs:
            if (new_net, start_net) in proved:
                proven_nets[new_net] = start_net
                proven_pairs.add((new_net, start_net))
            else:
                refuted.add(new_net)
                refuted_pairs.add((new_net, start_net))

    # a start gate rewired in place computes a new function, so a net that it drives can no longer
    # stand for the start net that a cone takes by proof; such a pair would close a loop
    rewired_outputs = {net: cell for cell in {item[0] for item in rewires}
                       for pin, net in start[cell][1].items() if directions.get(start[cell][0], {}).get(pin.split("[")[0]) == "output"}
    stale = sorted({item[1] for item in references.values() if item[0] == "start" and item[1] in rewired_outputs})
    if stale:
        sys.exit(f"eco_cones: FAIL the cones take start nets whose drivers they rewire: "
                 + ", ".join(f"{net} ({rewired_outputs[net]})" for net in stale[:5]))

    def tcl(items):
        return "{" + " ".join(tcl(item) if isinstance(item, list) else "{" + item + "}" for item in items) + "}"

    lines = [
        "# generated by scripts/eco_cones.py from " + Path(options.netlist).name,
        "set eco_prefix " + prefix,
        "set eco_new_registers " + tcl([[name, instances[name][0]] for name in new_registers]),
        "set eco_new_register_clocks " + tcl([[name, instances[name][1]["CLK"]] for name in new_registers]),
        "set eco_changed_registers " + tcl(changed),
        "set eco_cells " + tcl([[copy, instances[name][0]] for name, copy in sorted(cells.items(), key=lambda item: item[1])]),
        "set eco_nets " + tcl(sorted(nets)),
        "set eco_links " + tcl(links),
        "set eco_ends " + tcl(ends),
        "set eco_rewires " + tcl(rewires),
    ]
    Path(options.out).write_text("\n".join(lines) + "\n")
    reused = len({tuple(item) for item in references.values() if item[0] == "start"})
    if options.rewire:
        print(f"eco_cones: {len(rewires)} pins of {len({item[0] for item in rewires})} start gates rewired")
    print(f"eco_cones: {len(changed)} changed and {len(new_registers)} new registers, "
          f"{len(cells)} cells copied, {len(nets)} new nets, {reused} nets taken from the start, "
          f"{len(proven_nets)} of {asked} equal nets proved")


if __name__ == "__main__":
    main()
