#!/usr/bin/env python3
"""Follow the scan chains of a netlist from each scan input to its output.

A chain link passes through buffers, inverters and lockup latches, and ends
at a scan flop's SI pin, at a block's scan input (whose own chains were
traced before, from its own netlist) or at a scan output port. The result is
a JSON file with each chain's flop count and inversion, which the scan shift
testbench takes. With the layout's chain report, the counts that the report
gives are the ones expected, so that a faulty netlist can't set its own
expectation. The report gives either whole chains by number or, for a chain
that runs on through blocks, the level's own flops by scan input.

Exit 0 when every chain ends at its own output and every scan flop is on a
chain, 1 on a fault, 2 when an input can't be read.
"""

import argparse
import json
import re
import sys

import netlist_graph

THROUGH = (
    (re.compile(r"^(BUF|HB)"), "A", "Y", 0),
    (re.compile(r"^INV"), "A", "Y", 1),
    (re.compile(r"^(DLL|DHL)"), "D", "Q", 0),
)
REPORT_LINE = re.compile(r"chain\s+(\d+)\s+has\s+(\d+)\s+flops")
# a chain that runs on through blocks is reported by its port and its own flops
REPORT_HEAD = re.compile(r"(\S+)\s+heads its chain with\s+(\d+)\s+\w+ flops")
REPORT_PORTS = re.compile(r"(\S+)\s+to\s+\S+\s+holds\s+(\d+)\s+\w+ flops")


def through_cell(cell):
    for pattern, input_pin, output_pin, inversion in THROUGH:
        if pattern.match(cell):
            return input_pin, output_pin, inversion
    return None


def is_scan_flop(instance):
    return "SI" in instance.pins and "SE" in instance.pins and "QN" in instance.pins


def sinks_of(graph, net, scan_in, ends):
    """Scan sinks reached from a net through buffers, inverters and latches."""
    found = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        current, inversion = queue.pop()
        for load in graph.loads.get(current, []):
            owner, pin = load
            if owner == "port":
                if pin in ends:
                    found.append(("port", pin, inversion))
                continue
            if pin == "SI" and is_scan_flop(owner):
                found.append(("flop", owner, inversion))
                continue
            if owner.cell in graph.blocks and pin.startswith(scan_in + "["):
                found.append(("block", (owner, int(pin[len(scan_in) + 1:-1])), inversion))
                continue
            through = through_cell(owner.cell)
            if through and pin == through[0]:
                next_net = graph.net_of(owner, through[1])
                if next_net is not None and next_net not in seen:
                    seen.add(next_net)
                    queue.append((next_net, inversion ^ through[2]))
    return found


def chain_ports(module, scan_in, scan_out, extra):
    """Scan input and output bits of each chain: the buses by index, then the extra pairs."""
    pairs = []
    if scan_in in module.ports:
        outputs = set(module.port_bits(scan_out)) if scan_out in module.ports else set()
        for bit in module.port_bits(scan_in):
            index = bit[len(scan_in):]
            pairs.append((bit, scan_out + index if index else scan_out))
        pairs.sort(key=lambda pair: int(pair[0][len(scan_in) + 1:-1]) if pair[0] != scan_in else 0)
        missing = [end for _, end in pairs if end not in outputs]
        if missing:
            raise netlist_graph.NetlistError(f"{module.name} has no output {missing[0]}")
    for item in extra:
        start, _, end = item.partition(":")
        for bit, direction in ((start, "input"), (end, "output")):
            if module.ports.get(bit.split("[")[0], ("",))[0] != direction:
                raise netlist_graph.NetlistError(f"{module.name} has no {direction} {bit}")
        pairs.append((start, end))
    if not pairs:
        raise netlist_graph.NetlistError(f"{module.name} has no scan ports {scan_in}")
    return pairs


def trace(graph, pairs, scan_in, scan_out, block_chains):
    module = graph.module
    ends = {end for _, end in pairs}
    flops = {instance.name for instance in module.instances if is_scan_flop(instance)}
    chained = set()
    block_links = set()
    chains = []
    faults = []
    for index, (port, end) in enumerate(pairs):
        net = graph.find(port)
        length = 0
        own = 0
        inversion = 0
        first = last = None
        blocks = []
        while True:
            sinks = sinks_of(graph, net, scan_in, ends)
            if len(sinks) != 1:
                where = last or port
                kinds = ", ".join(f"{kind} {getattr(item, 'name', item)}" for kind, item, _ in sinks[:4])
                faults.append(f"chain {index}: after {where} ({length} flops) the link reaches {len(sinks)} scan sinks{': ' + kinds if kinds else ''}")
                break
            kind, item, link_inversion = sinks[0]
            inversion ^= link_inversion
            if kind == "port":
                if item != end:
                    faults.append(f"chain {index}: ends at {item}, not {end}")
                break
            if kind == "flop":
                if item.name in chained:
                    faults.append(f"chain {index}: flop {item.name} is reached twice, so the chain loops")
                    break
                chained.add(item.name)
                length += 1
                own += 1
                inversion ^= 1
                first = first or item.name
                last = item.name
                net = graph.net_of(item, "QN")
                if net is None:
                    faults.append(f"chain {index}: flop {item.name} drives nothing")
                    break
                continue
            instance, inner = item
            if (instance.name, inner) in block_links:
                faults.append(f"chain {index}: {instance.name} {scan_in}[{inner}] is reached twice, so the chain loops")
                break
            block_links.add((instance.name, inner))
            inner_chains = block_chains.get(instance.cell)
            if inner_chains is None or inner >= len(inner_chains):
                faults.append(f"chain {index}: block {instance.name} has no traced chain {inner}")
                break
            length += inner_chains[inner]["length"]
            inversion ^= inner_chains[inner]["inverted"]
            blocks.append(f"{instance.name}:{inner}")
            last = f"{instance.name}/{scan_out}[{inner}]"
            first = first or f"{instance.name}/{scan_in}[{inner}]"
            net = graph.net_of_pin(instance, f"{scan_out}", inner)
            if net is None:
                faults.append(f"chain {index}: {instance.name} {scan_out}[{inner}] drives nothing")
                break
        chains.append({"chain": index, "scan_in": port, "scan_out": end, "length": length, "own": own,
                       "inverted": inversion, "first": first, "last": last, "blocks": blocks})
    unchained = sorted(flops - chained)
    if unchained:
        faults.append(f"{len(unchained)} scan flops are on no chain, among them {', '.join(unchained[:3])}")
    return chains, faults, len(flops)


def read_report(path):
    """Expected flops by chain number (whole chains) and by scan input (own flops only)."""
    by_chain = {}
    by_port = {}
    for line in open(path):
        match = REPORT_LINE.search(line)
        if match:
            by_chain[int(match.group(1))] = int(match.group(2))
            continue
        match = REPORT_HEAD.search(line) or REPORT_PORTS.search(line)
        if match:
            by_port[match.group(1)] = int(match.group(2))
    if not by_chain and not by_port:
        raise netlist_graph.NetlistError(f"no chain lines in {path}")
    return by_chain, by_port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--blocks", nargs="*", default=[], help="chain files of blocks, as MODULE=FILE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--extra-chain", nargs="*", default=[], help="IN:OUT port bits of a chain outside the buses")
    parser.add_argument("--report", help="the layout's chain report, whose flop counts are expected")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        directions = netlist_graph.read_cell_directions(args.cells)
        modules = netlist_graph.read_modules(args.netlist)
        if args.top not in modules:
            raise netlist_graph.NetlistError(f"no module {args.top} in {args.netlist}")
        block_chains = {}
        for entry in args.blocks:
            name, _, path = entry.partition("=")
            block_chains[name] = json.load(open(path))["chains"]
        blocks = {name: modules[name] for name in block_chains if name in modules}
        missing = sorted(set(block_chains) - set(blocks))
        if missing:
            raise netlist_graph.NetlistError(f"no netlist for the blocks {missing}")
        graph = netlist_graph.Graph(modules[args.top], directions, blocks)
        unknown = sorted(graph.unknown - set(modules))
        if unknown:
            raise netlist_graph.NetlistError(f"cells without a model: {unknown[:8]}")
        pairs = chain_ports(modules[args.top], args.scan_in, args.scan_out, args.extra_chain)
        chains, faults, flop_count = trace(graph, pairs, args.scan_in, args.scan_out, block_chains)
        expected = read_report(args.report) if args.report else None
    except (OSError, netlist_graph.NetlistError, ValueError, KeyError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    for chain in chains:
        chain["expected_length"] = chain["length"]
        chain["expected_inverted"] = chain["inverted"]
        if expected is None:
            continue
        by_chain, by_port = expected
        if chain["chain"] in by_chain:
            chain["expected_length"] = by_chain[chain["chain"]]
        elif chain["scan_in"] in by_port:
            chain["expected_length"] = by_port[chain["scan_in"]] + chain["length"] - chain["own"]
        else:
            faults.append(f"chain {chain['chain']}: not in the chain report")
            continue
        chain["expected_inverted"] = chain["inverted"] ^ ((chain["length"] - chain["expected_length"]) & 1)
        if chain["expected_length"] != chain["length"]:
            faults.append(f"chain {chain['chain']}: {chain['length']} flops traced, {chain['expected_length']} from the chain report")
    result = {"top": args.top, "netlist": args.netlist[0], "scan_flops": flop_count, "chains": chains,
              "report": args.report, "faults": faults}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)

    for chain in chains:
        print(f"chain {chain['chain']}: {chain['length']} flops, {'inverting' if chain['inverted'] else 'not inverting'}, "
              f"expected {chain['expected_length']}" + (f", through {len(chain['blocks'])} block chains" if chain["blocks"] else ""))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"scan chains of {args.top}: {len(chains)} chains, {flop_count} scan flops of its own, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
