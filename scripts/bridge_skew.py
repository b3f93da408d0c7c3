#!/usr/bin/env python3
"""Write copies of a gate netlist in which one flop sees a synchronizer's output late.

The output net of a reset synchronizer's second flop is followed forward
through the logic to the flops of one clock that read it. Each such flop gets
a variant of the module in which the gates between that net and its D pin are
duplicated and fed from a copy of the net behind a transport delay, so the
flop alone sees a change late. A variant without the delay is written too,
with a package that names the variants and a module that picks one by index.
"""

import argparse
import re
import sys

import netlist_graph
from netlist_graph import NetlistError

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "begin", "end", "always"}
GATE_PRIMITIVES = {"not", "buf"}


# cell models
class CellKind:
    def __init__(self, name, directions, clock=None, data=None, latch=False, problem=None):
        self.name = name
        self.directions = directions
        self.clock = clock
        self.data = data
        self.latch = latch
        self.problem = problem

    @property
    def sequential(self):
        return self.clock is not None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_cell_kinds(paths):
    """Pin directions of every cell, and the clock and data pins of the sequential ones.

    A sequential cell is one that holds a flop or latch primitive. Its clock
    and data pins are traced back from the primitive's clock and data inputs
    through inverters and buffers to an input pin (or the delayed copy of one
    that the timing checks drive). A cell where that fails keeps the reason,
    which stops the run only if the netlist uses the cell.
    """
    directions = netlist_graph.read_cell_directions(paths)
    kinds = {}
    for path in paths:
        text = netlist_graph.strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            if name not in directions:
                raise NetlistError(f"cell {name} in {path}: no pin directions read")
            primitives = []
            for instance in re.finditer(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", body, re.M):
                primitive = instance.group(1)
                arguments = [argument.strip() for argument in instance.group(2).split(",")]
                primitives.append((primitive, arguments))
            storage = [(primitive, arguments) for primitive, arguments in primitives
                       if re.fullmatch(r"altos_(dff|latch)\w*", primitive) and not primitive.endswith("_err")]
            if not storage:
                kinds[name] = CellKind(name, directions[name])
                continue
            if len(storage) != 1 or len(storage[0][1]) < 4:
                kinds[name] = CellKind(name, directions[name], problem=f"{len(storage)} storage primitives or too few arguments")
                continue
            primitive, arguments = storage[0]
            drivers = {arguments[0]: arguments[1] for gate, arguments in primitives
                       if gate in GATE_PRIMITIVES and len(arguments) == 2}
            pins = []
            for net in (arguments[2], arguments[3]):
                seen = set()
                while net in drivers and net not in seen:
                    seen.add(net)
                    net = drivers[net]
                pin = net[len("delayed_"):] if net.startswith("delayed_") else net
                pins.append(pin if directions[name].get(pin) == "input" else None)
            problem = None if None not in pins else f"the inputs of {primitive} do not come from input pins"
            kinds[name] = CellKind(name, directions[name], clock=pins[0] or "", data=pins[1],
                                   latch=primitive.startswith("altos_latch"), problem=problem)
    return kinds


# netlist text
def identifier(name):
    if IDENTIFIER.fullmatch(name) and name not in KEYWORDS:
        return name
    return "\\" + name + " "


def bit_text(module, bit):
    if bit in netlist_graph.CONSTANTS:
        return bit
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and module.range_of(match.group(1))[0] is not None:
        return f"{identifier(match.group(1))}[{match.group(2)}]"
    return identifier(bit)


def range_text(msb, lsb):
    return "" if msb is None else f"[{msb}:{lsb}] "


def pin_text(module, bits):
    if not bits:
        return ""
    if len(bits) == 1:
        return bit_text(module, bits[0]).rstrip()
    return "{" + ", ".join(bit_text(module, bit).rstrip() for bit in bits) + "}"


def instance_text(module, cell, name, pins):
    lines = [f"  {cell} {identifier(name)} ("]
    connections = [f"    .{pin}({pin_text(module, bits)})" for pin, bits in pins.items()]
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def module_text(module, name, extra_wires=(), extra_instances=(), late=None, changed_pins=None):
    changed_pins = changed_pins or {}
    lines = [f"module {name}(" + ", ".join(identifier(port).rstrip() for port in module.port_order) + ");"]
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        lines.append(f"  {direction} {range_text(msb, lsb)}{identifier(port).rstrip()};")
    for wire, (msb, lsb) in module.wires.items():
        if wire not in module.ports:
            lines.append(f"  wire {range_text(msb, lsb)}{identifier(wire).rstrip()};")
    for wire in extra_wires:
        lines.append(f"  wire {wire};")
    if late is not None:
        lines.append(f"  reg {late[1]};")
    for left, right in module.assigns:
        lines.append(f"  assign {bit_text(module, left).rstrip()} = {bit_text(module, right).rstrip()};")
    for instance in module.instances:
        pins = dict(instance.pins)
        pins.update(changed_pins.get(instance.name, {}))
        lines.append(instance_text(module, instance.cell, instance.name, pins))
    lines.extend(extra_instances)
    if late is not None:
        source, copy, delay_ps = late
        lines.append("")
        lines.append("  // transport delay, so no change of the source is lost")
        lines.append(f"  always @({source}) {copy} <= #{delay_ps}ps {source};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# structure
class Design:
    def __init__(self, module, kinds):
        self.module = module
        self.kinds = kinds
        missing = sorted({instance.cell for instance in module.instances if instance.cell not in kinds})
        if missing:
            raise NetlistError(f"no cell model for {', '.join(missing)}")
        for cell in sorted({instance.cell for instance in module.instances}):
            if kinds[cell].problem:
                raise NetlistError(f"cell {cell} not understood: {kinds[cell].problem}")
        self.graph = netlist_graph.Graph(module, {name: kind.directions for name, kind in kinds.items()})
        if self.graph.unknown:
            raise NetlistError(f"cells without pin directions: {', '.join(sorted(self.graph.unknown))}")

    def kind(self, instance):
        return self.kinds[instance.cell]

    def flops(self):
        return [instance for instance in self.module.instances
                if self.kind(instance).sequential and not self.kind(instance).latch]

    def driver_cell(self, net):
        driver = self.graph.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return driver[0]

    def clock_port(self, instance):
        """The port that clocks a flop, through buffers and inverters."""
        net = self.graph.net_of(instance, self.kind(instance).clock)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.graph.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            cell = driver[0]
            inputs = self.kind(cell).inputs()
            if self.kind(cell).sequential or len(inputs) != 1:
                return None
            net = self.graph.net_of(cell, inputs[0])
        return None

    def input_nets(self, instance):
        return [self.graph.find(bit) for pin in self.kind(instance).inputs() for bit in instance.pins.get(pin, [])]

    def cone(self, net):
        """Gates that feed a net, up to ports, constants and sequential cells."""
        gates = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            cell = self.driver_cell(current)
            if cell is None or self.kind(cell).sequential or id(cell) in gates:
                continue
            gates.add(id(cell))
            stack.extend(self.input_nets(cell))
        return gates, seen

    def path_gates(self, data_net, source):
        """Gates of a D input's cone that lie on a path from the source net."""
        gates, nets = self.cone(data_net)
        if source not in nets:
            return None
        by_id = {id(instance): instance for instance in self.module.instances}
        reaches = {source: True}

        def reached(net):
            if net in reaches:
                return reaches[net]
            reaches[net] = False
            cell = self.driver_cell(net)
            if cell is not None and id(cell) in gates:
                reaches[net] = any(reached(input_net) for input_net in self.input_nets(cell))
            return reaches[net]

        reached(data_net)
        on_path = []
        for gate in gates:
            cell = by_id[gate]
            if any(reached(input_net) for input_net in self.input_nets(cell)):
                on_path.append(cell)
        return on_path


def register_name(instance_name):
    return instance_name.split("$", 1)[0]


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def variant_tag(register):
    return re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_")


def synchronizer_output(design, prefix):
    """The net that the second flop of the named synchronizer drives."""
    members = [instance for instance in design.flops() if register_name(instance.name).startswith(prefix + ".")]
    if len(members) != 2:
        raise NetlistError(f"{len(members)} flops under {prefix}, not two")
    outputs = {}
    for instance in members:
        kind = design.kind(instance)
        pins = [pin for pin, direction in kind.directions.items() if direction == "output"]
        if len(pins) != 1:
            raise NetlistError(f"{instance.cell} has {len(pins)} outputs")
        outputs[instance.name] = design.graph.net_of(instance, pins[0])
    second = []
    for instance in members:
        other = next(member for member in members if member is not instance)
        _, nets = design.cone(design.graph.net_of(instance, design.kind(instance).data))
        if outputs[other.name] in nets:
            second.append(instance)
    if len(second) != 1:
        raise NetlistError(f"the two flops under {prefix} do not form a chain")
    return second[0], outputs[second[0].name]


def fresh_name(design, stem, taken):
    name = stem
    index = 0
    while name in design.module.wires or name in design.module.ports or name in taken:
        index += 1
        name = f"{stem}_{index}"
    taken.add(name)
    return name


def skewed_variant(design, flop, source, delay_ps, module_name):
    """Module text in which only this flop reads the source net late."""
    graph = design.graph
    data_pin = design.kind(flop).data
    data_net = graph.net_of(flop, data_pin)
    gates = design.path_gates(data_net, source)
    taken = set(instance.name for instance in design.module.instances)
    late_source = fresh_name(design, "sync_late", taken)
    copies = {source: late_source}
    wires = []
    for gate in gates:
        for pin, direction in design.kind(gate).directions.items():
            if direction == "output" and gate.pins.get(pin):
                copies[graph.net_of(gate, pin)] = fresh_name(design, "late_" + re.sub(r"\W", "_", graph.net_of(gate, pin)).strip("_"), taken)
                wires.append(copies[graph.net_of(gate, pin)])
    instances = []
    for gate in sorted(gates, key=lambda instance: instance.name):
        pins = {}
        for pin, bits in gate.pins.items():
            pins[pin] = [copies.get(graph.find(bit), bit) for bit in bits]
        name = fresh_name(design, "late_" + re.sub(r"\W", "_", gate.name).strip("_"), taken)
        instances.append(instance_text(design.module, gate.cell, name, pins))
    changed = {flop.name: {data_pin: [copies.get(data_net, data_net)]}}
    if copies.get(data_net, data_net) == data_net:
        raise NetlistError(f"the D input of {flop.name} was not rewired")
    source_text = bit_text(design.module, source)
    text = module_text(design.module, module_name, wires, instances, (source_text, late_source, delay_ps), changed)
    return text, len(gates)


def ports_text(module):
    return ", ".join(identifier(port).rstrip() for port in module.port_order)


def selector_text(module, top, variants):
    lines = [f"module {top}_variant #(parameter int INDEX = 0) ({ports_text(module)});"]
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        lines.append(f"  {direction} {range_text(msb, lsb)}{identifier(port).rstrip()};")
    lines.append("")
    connections = ", ".join(f".{identifier(port).rstrip()}({identifier(port).rstrip()})" for port in module.port_order)
    for index, (_, name) in enumerate(variants):
        keyword = "if" if index == 0 else "else if"
        lines.append(f"  {keyword} (INDEX == {index}) begin : gen_variant")
        lines.append(f"    {name} u_bridge ({connections});")
        lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--sync", required=True, help="instance of the synchronizer whose output is delayed")
    parser.add_argument("--clock", required=True, help="clock port of the flops that read it")
    parser.add_argument("--delay-ps", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        kinds = read_cell_kinds(args.cells)
        modules = netlist_graph.read_modules([args.netlist])
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {args.netlist}")
        if len(modules) != 1:
            raise NetlistError(f"{args.netlist} holds {len(modules)} modules, not one")
        design = Design(modules[args.top], kinds)
        if args.clock not in design.module.ports:
            raise NetlistError(f"{args.top} has no port {args.clock}")

        sync_flop, source = synchronizer_output(design, args.sync)
        readers = []
        for flop in design.flops():
            if design.clock_port(flop) is None:
                raise NetlistError(f"the clock of {flop.name} does not come from a port")
            if design.clock_port(flop) != args.clock or flop is sync_flop:
                continue
            if design.path_gates(design.graph.net_of(flop, design.kind(flop).data), source) is not None:
                readers.append(flop)
        others = [flop.name for flop in design.flops() if design.clock_port(flop) != args.clock
                  and design.path_gates(design.graph.net_of(flop, design.kind(flop).data), source) is not None]
        if others:
            raise NetlistError(f"flops of another clock read {register_name(sync_flop.name)}: {', '.join(others)}")
        if not readers:
            raise NetlistError(f"no {args.clock} flop reads {register_name(sync_flop.name)}")

        texts = ["`timescale 1ns/1ps\n"]
        variants = [("unskewed", f"{args.top}_unskewed")]
        texts.append(module_text(design.module, variants[0][1]))
        tags = set()
        print(f"{register_name(sync_flop.name)} drives {source}, read by {len(readers)} {args.clock} flops")
        for flop in sorted(readers, key=lambda instance: natural_key(register_name(instance.name))):
            register = register_name(flop.name)
            tag = variant_tag(register)
            if tag in tags or tag == "unskewed":
                raise NetlistError(f"two flops give the variant name {tag}")
            tags.add(tag)
            name = f"{args.top}_late_{tag}"
            text, count = skewed_variant(design, flop, source, args.delay_ps, name)
            texts.append(text)
            variants.append((register, name))
            print(f"variant {register}: {count} gates duplicated, the copy {args.delay_ps} ps late")
    except (NetlistError, OSError) as error:
        print(f"bridge skew: {error}", file=sys.stderr)
        return 1

    names = ", ".join(f'"{register}"' for register, _ in variants)
    package = [f"package {args.top}_variants_pkg;",
               f"  localparam int VARIANTS = {len(variants)};",
               f"  localparam real DELAY_NS = {args.delay_ps / 1000.0};",
               f"  localparam string VARIANT_NAMES [VARIANTS] = '{{{names}}};",
               "endpackage"]
    texts.insert(1, "\n".join(package) + "\n")
    texts.append(selector_text(design.module, args.top, variants))
    with open(args.out, "w") as handle:
        handle.write("\n".join(texts))
    print(f"{len(variants)} variants written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
