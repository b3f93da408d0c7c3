#!/usr/bin/env python3
"""Write an edited copy of a level's netlist.

Plain edits, for the equivalence check: outputs taken off the module (they
stay as wires), inputs taken off and tied, a pin of every instance of a block
tied, and cells without pins (taps, fill, decap) left out. A port that the
netlist lacks is only noted. With --text-only the file is not read as a
netlist, which serves the word-level reference, and only block pins are tied.

Faults, for the bad cases of the netlist checks:
  --swap-links C:A:B   the flops at positions A and B of chain C take each
                       other's scan input
  --cut-chain C:A      the flop at position A of chain C loses its scan input
  --remove-reset OUT:N the register that drives output OUT (through buffers
                       and inverters), and those up to N register stages
                       before it, lose their resets: the reset pin of the
                       gate ahead of each D input is tied inactive
  --change-gate OUT    the first two-input AND, OR, NAND or NOR gate ahead of
                       that register's D input becomes the dual gate

Positions count from 0 at the scan input. Every fault must apply, or the copy
is not written.
"""

import argparse
import json
import re
import sys

import netlist_graph
import scan_chains

DUALS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}


class Editor:
    def __init__(self, text):
        self.text = text

    def span(self, name):
        escaped = re.escape(name)
        pattern = re.compile(r"^[ \t]*[A-Za-z_][\w$]*\s+(?:\\" + escaped + r"\s|" + escaped + r"\b)\s*\(", re.M)
        matches = list(pattern.finditer(self.text))
        if len(matches) != 1:
            raise netlist_graph.NetlistError(f"instance {name} found {len(matches)} times in the text")
        start = matches[0].start()
        end = self.text.index(");", matches[0].end()) + 2
        return start, end

    def set_pin(self, name, pin, expression):
        start, end = self.span(name)
        block = self.text[start:end]
        changed, count = re.subn(r"\.\s*" + re.escape(pin) + r"\s*\((?:[^()]*)\)", f".{pin}({expression})", block)
        if count != 1:
            raise netlist_graph.NetlistError(f"pin {pin} of {name} found {count} times")
        self.text = self.text[:start] + changed + self.text[end:]

    def pin_text(self, name, pin):
        start, end = self.span(name)
        match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", self.text[start:end])
        if not match:
            raise netlist_graph.NetlistError(f"pin {pin} of {name} not in the text")
        return match.group(1).strip()

    def set_cell(self, name, cell):
        start, end = self.span(name)
        block = self.text[start:end]
        changed = re.sub(r"^([ \t]*)[A-Za-z_][\w$]*", lambda match: match.group(1) + cell, block, count=1)
        self.text = self.text[:start] + changed + self.text[end:]


def chain_members(graph, scan_in, scan_out):
    """Scan flops of each chain of the level, in shift order."""
    pairs = scan_chains.chain_ports(graph.module, scan_in, scan_out, [])
    ends = {end for _, end in pairs}
    members = {}
    for index, (port, _) in enumerate(pairs):
        net = graph.find(port)
        order = []
        while True:
            sinks = scan_chains.sinks_of(graph, net, scan_in, ends)
            if len(sinks) != 1 or sinks[0][0] != "flop":
                break
            order.append(sinks[0][1])
            net = graph.net_of(sinks[0][1], "QN")
        members[index] = order
    return members


def output_register(graph, output):
    net = graph.find(output)
    while True:
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "port":
            raise netlist_graph.NetlistError(f"no register drives {output}")
        instance, pin = driver
        through = scan_chains.through_cell(instance.cell)
        if through and pin == through[1]:
            net = graph.net_of(instance, through[0])
            continue
        if "D" not in instance.pins:
            raise netlist_graph.NetlistError(f"{output} comes from {instance.cell} {instance.name}, not a register")
        return instance


def reset_tree(graph, reset):
    """Nets of the reset and their polarity against the port, through buffers and inverters."""
    start = graph.find(reset)
    tree = {start: 0}
    queue = [start]
    while queue:
        net = queue.pop()
        for owner, pin in graph.loads.get(net, []):
            if owner == "port":
                continue
            through = scan_chains.through_cell(owner.cell)
            if through and pin == through[0]:
                next_net = graph.net_of(owner, through[1])
                if next_net is not None and next_net not in tree:
                    tree[next_net] = tree[net] ^ through[2]
                    queue.append(next_net)
    return tree


def d_cone(graph, register, limit=64):
    """Gates ahead of a register's D input, nearest first, and the registers and ports where they start."""
    gates = []
    sources = []
    queue = [graph.net_of(register, "D")]
    seen = set(queue)
    while queue and len(gates) < limit:
        net = queue.pop(0)
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance, _ = driver
        if "D" in instance.pins and ("CLK" in instance.pins or "clk" in instance.pins):
            sources.append(instance)
            continue
        if "CLK" in instance.pins or "clk" in instance.pins:
            continue
        gates.append(instance)
        for pin, bits in instance.pins.items():
            if pin in ("Y",) or not bits:
                continue
            source = graph.find(bits[0])
            if source not in seen:
                seen.add(source)
                queue.append(source)
    return gates, sources


def remove_reset(graph, editor, tree, register, inactive):
    """Ties the reset pin of the nearest gate ahead of D inactive; None for a register without reset."""
    gates, _ = d_cone(graph, register)
    for gate in gates:
        for pin, bits in gate.pins.items():
            net = graph.find(bits[0]) if bits else None
            if net in tree and pin != "Y":
                level = inactive ^ tree[net]
                editor.set_pin(gate.name, pin, f"1'b{level}")
                return f"pin {pin} of {gate.cell} {gate.name} tied to {level}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-output", nargs="*", default=[])
    parser.add_argument("--tie-input", nargs="*", default=[], help="NAME=LEVEL")
    parser.add_argument("--tie-block-input", nargs="*", default=[], help="CELL.PIN=CONSTANT")
    parser.add_argument("--text-only", action="store_true")
    parser.add_argument("--drop-empty-cells", action="store_true")
    parser.add_argument("--swap-links", nargs="*", default=[])
    parser.add_argument("--cut-chain", nargs="*", default=[])
    parser.add_argument("--remove-reset", nargs="*", default=[])
    parser.add_argument("--change-gate", nargs="*", default=[])
    parser.add_argument("--faults", help="JSON file of fault cases, each a map of the fault options above")
    parser.add_argument("--case", help="the case of --faults to apply")
    parser.add_argument("--reset-port", default="rst_n")
    parser.add_argument("--reset-inactive", type=int, default=1)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    try:
        if args.faults:
            cases = json.load(open(args.faults))
            if args.case not in cases:
                raise netlist_graph.NetlistError(f"no case {args.case} in {args.faults}")
            for key, values in cases[args.case].items():
                if not hasattr(args, key) or not isinstance(getattr(args, key), list):
                    raise netlist_graph.NetlistError(f"case {args.case} has an unknown fault {key}")
                getattr(args, key).extend(values)
        text = open(args.netlist).read()
        if args.text_only:
            editor = Editor(text)
            notes = tie_block_inputs(editor, args.tie_block_input)
            with open(args.out, "w") as handle:
                handle.write(editor.text)
            for note in notes:
                print(note)
            return 0
        modules = netlist_graph.read_modules([args.netlist])
        if args.top not in modules:
            raise netlist_graph.NetlistError(f"no module {args.top} in {args.netlist}")
        module = modules[args.top]
        graph = netlist_graph.Graph(module, netlist_graph.read_cell_directions(args.cells))
        editor = Editor(text)
        notes = []

        if args.swap_links or args.cut_chain:
            members = chain_members(graph, args.scan_in, args.scan_out)
        for item in args.swap_links:
            chain, first, second = (int(value) for value in item.split(":"))
            one, other = members[chain][first], members[chain][second]
            one_net, other_net = editor.pin_text(one.name, "SI"), editor.pin_text(other.name, "SI")
            editor.set_pin(one.name, "SI", other_net)
            editor.set_pin(other.name, "SI", one_net)
            notes.append(f"chain {chain}: scan inputs of positions {first} ({one.name}) and {second} ({other.name}) swapped")
        for item in args.cut_chain:
            chain, position = (int(value) for value in item.split(":"))
            flop = members[chain][position]
            editor.set_pin(flop.name, "SI", "")
            notes.append(f"chain {chain}: scan input of position {position} ({flop.name}) left open")

        if args.remove_reset:
            tree = reset_tree(graph, args.reset_port)
        for item in args.remove_reset:
            output, _, stages = item.partition(":")
            registers = [output_register(graph, output)]
            seen = {registers[0].name}
            layer = list(registers)
            for _ in range(int(stages or 0)):
                following = []
                for register in layer:
                    for source in d_cone(graph, register)[1]:
                        if source.name not in seen:
                            seen.add(source.name)
                            following.append(source)
                registers.extend(following)
                layer = following
            removed = 0
            for register in registers:
                if remove_reset(graph, editor, tree, register, args.reset_inactive):
                    removed += 1
            if removed == 0:
                raise netlist_graph.NetlistError(f"no reset gate ahead of the registers of {output}")
            notes.append(f"{output}: reset removed from {removed} of the {len(registers)} registers within {int(stages or 0)} stages of it, "
                         f"among them {registers[0].name}")

        for output in args.change_gate:
            register = output_register(graph, output)
            for gate in d_cone(graph, register)[0]:
                match = re.match(r"^(AND2|OR2|NAND2|NOR2)(x\w+)$", gate.cell)
                if match:
                    cell = DUALS[match.group(1)] + match.group(2)
                    if cell not in graph_cells(args.cells):
                        continue
                    editor.set_cell(gate.name, cell)
                    notes.append(f"{output}: {gate.name} changed from {gate.cell} to {cell}")
                    break
            else:
                raise netlist_graph.NetlistError(f"no two-input gate to change ahead of the register of {output}")

        for output in args.drop_output:
            if output not in module.ports:
                notes.append(f"output {output} is not in the netlist")
                continue
            if module.ports[output][0] != "output":
                raise netlist_graph.NetlistError(f"{output} of {args.top} is not an output")
            editor.text = port_to_wire(editor.text, args.top, output, "output")
            notes.append(f"output {output} taken off the module")
        for item in args.tie_input:
            name, _, level = item.partition("=")
            if name not in module.ports:
                notes.append(f"input {name} is not in the netlist")
                continue
            if module.ports[name][0] != "input" or module.ports[name][1] is not None or level not in ("0", "1"):
                raise netlist_graph.NetlistError(f"{name} of {args.top} is not a scalar input to tie to 0 or 1")
            editor.text = port_to_wire(editor.text, args.top, name, "input")
            end = editor.text.index("endmodule", editor.text.index(f"module {args.top}"))
            editor.text = editor.text[:end] + f" assign {name} = 1'b{level};\n" + editor.text[end:]
            notes.append(f"input {name} taken off the module and tied to {level}")

        notes += tie_block_inputs(editor, args.tie_block_input)

        if args.drop_empty_cells:
            editor.text, count = re.subn(r"^[ \t]*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\n?", "", editor.text, flags=re.M)
            notes.append(f"{count} cells without pins left out")
    except (OSError, netlist_graph.NetlistError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    with open(args.out, "w") as handle:
        handle.write(editor.text)
    for note in notes:
        print(note)
    return 0


def tie_block_inputs(editor, items):
    """Ties a pin of every instance of a block to a constant, by text alone."""
    notes = []
    for item in items:
        target, _, constant = item.partition("=")
        cell, _, pin = target.partition(".")
        pattern = re.compile(r"^[ \t]*" + re.escape(cell) + r"\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
        names = [match.group(1).lstrip("\\") for match in pattern.finditer(editor.text)]
        if not names:
            raise netlist_graph.NetlistError(f"no instance of {cell}")
        for name in names:
            editor.set_pin(name, pin, constant)
        notes.append(f"{pin} of {len(names)} instances of {cell} tied to {constant}")
    return notes


def port_to_wire(text, top, name, direction):
    """Takes a port off the module header and declares it as a wire."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != name)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)" + direction + r"(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                          lambda match: match.group(1) + "wire" + match.group(2) + name + ";", text, count=1, flags=re.M)
    if count != 1:
        raise netlist_graph.NetlistError(f"declaration of {name} not found")
    # a second wire declaration of the same name would be refused
    declaration = re.compile(r"^[ \t]*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;\n", re.M)
    found = list(declaration.finditer(text))
    if len(found) > 1:
        text = text[:found[-1].start()] + text[found[-1].end():]
    return text


def graph_cells(paths, cache={}):
    if "cells" not in cache:
        cache["cells"] = set(netlist_graph.read_cell_directions(paths))
    return cache["cells"]


if __name__ == "__main__":
    sys.exit(main())
