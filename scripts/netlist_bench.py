#!/usr/bin/env python3
"""Write the gate-level testbenches for a level's netlist.

scan: shift mode (scan_en at 1, every clock at the shift period, resets
inactive). Each chain takes 2 x its length of pseudo-random bits, and its
scan output must stay unknown for exactly its length in edges, because every
flop starts unknown, and then give the first half of its bits, inverted where
the chain inverts. A chain that is cut, shortened, lengthened or swapped with
another one gives other bits.

reset: functional mode from an unknown start. Every reset is held at its
active level for the given length with the clocks running and scan_en at 0,
and every other input at 0. Some control output must be unknown before the
first edge, which shows the start. From the first edge after the resets
end, no bit of the listed control outputs may be unknown or floating for the
given number of cycles of the first clock.

Both benches end with a line that starts with PASS, or raise an error.
"""

import argparse
import json
import sys

import netlist_graph


def clock_list(values):
    clocks = []
    for value in values:
        name, _, period = value.partition(":")
        clocks.append((name, float(period)))
    return clocks


def declarations(module):
    lines = []
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        vector = f" [{msb}:{lsb}]" if msb is not None else ""
        if direction == "input":
            lines.append(f"  logic{vector} {name} = '0;")
        else:
            lines.append(f"  wire{vector} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in module.port_order)
    lines.append(f"\n  {module.name} dut (\n{connections}\n  );")
    return lines


def clock_lines(clocks):
    lines = []
    for name, period in clocks:
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    return lines


def scan_bench(module, chains, clocks, resets, scan_enable):
    count = len(chains)
    lengths = ", ".join(str(chain["expected_length"]) for chain in chains)
    inverted = ", ".join(str(chain["expected_inverted"]) for chain in chains)
    scan_in = [chain["scan_in"] for chain in chains]
    scan_out = [chain["scan_out"] for chain in chains]
    first_clock = clocks[0][0]
    reset_lines = "\n".join(f"    {name} = {1 - level};" for name, level in resets)
    drive = "\n".join(f"        {port} = pattern({chain}, shifts);" for chain, port in enumerate(scan_in))
    sample = "\n".join(f"        observed[{chain}] = {port};" for chain, port in enumerate(scan_out))
    first = "\n".join(f"    {port} = pattern({chain}, 0);" for chain, port in enumerate(scan_in))
    text = f"""`timescale 1ps/1fs

module scan_shift_tb;

{chr(10).join(declarations(module))}

{chr(10).join(clock_lines(clocks))}

  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  // one pseudo-random bit for each chain and position
  function automatic logic pattern(int chain, int position);
    logic [31:0] value;
    value = position * 32'h9E3779B1 + (chain + 1) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value[17];
  endfunction

  logic observed [CHAINS];
  int mismatches [CHAINS];
  int early [CHAINS];
  int longest;
  int failed;

  initial begin
    {scan_enable} = 1'b1;
{reset_lines}
{first}
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      early[chain] = 0;
      if (2 * LENGTH[chain] > longest)
        longest = 2 * LENGTH[chain];
    end

    // shifts counts the rising edges of {first_clock} so far
    for (int shifts = 1; shifts <= longest; shifts++) begin
      @(negedge {first_clock});
{sample}
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifts > 2 * LENGTH[chain])
          continue;
        if (shifts < LENGTH[chain]) begin
          if (!$isunknown(observed[chain])) begin
            if (early[chain] == 0)
              $display("chain %0d: a known bit leaves after %0d edges, before the %0d flops are filled", chain, shifts, LENGTH[chain]);
            early[chain]++;
          end
        end else if (observed[chain] !== (pattern(chain, shifts - LENGTH[chain]) ^ INVERTED[chain])) begin
          if (mismatches[chain] < 3)
            $display("chain %0d: after %0d edges scan_out is %b, expected %b", chain, shifts, observed[chain], pattern(chain, shifts - LENGTH[chain]) ^ INVERTED[chain]);
          mismatches[chain]++;
        end
      end
{drive}
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong, %0d known too early",
               chain, LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting", LENGTH[chain] + 1,
               mismatches[chain], early[chain]);
      if (mismatches[chain] != 0 || early[chain] != 0)
        failed++;
    end
    if (failed != 0)
      $error("FAIL scan shift: %0d of %0d chains wrong", failed, CHAINS);
    else
      $display("PASS scan shift: %0d chains, %0d edges", CHAINS, longest);
    $finish;
  end

endmodule
"""
    return text


def reset_bench(module, clocks, resets, scan_enable, reset_ps, controls, cycles):
    first_clock = clocks[0][0]
    assert_lines = "\n".join(f"    {name} = {level};" for name, level in resets)
    release_lines = "\n".join(f"    {name} = {1 - level};" for name, level in resets)
    bits = []
    for name in controls:
        if name not in module.ports or module.ports[name][0] != "output":
            raise netlist_graph.NetlistError(f"{module.name} has no output {name}")
        bits.extend(module.port_bits(name))
    checks = []
    for index, bit in enumerate(bits):
        checks.append(f"""      if ($isunknown({bit})) begin
        if (unknown[{index}] == 0)
          $display("{bit} is %b %0d cycles after the resets end", {bit}, cycle);
        unknown[{index}]++;
      end""")
    summary = "\n".join(f'    $display("{bit}: %0d cycles unknown", unknown[{index}]);' for index, bit in enumerate(bits))
    text = f"""`timescale 1ps/1fs

module reset_tb;

{chr(10).join(declarations(module))}

{chr(10).join(clock_lines(clocks))}

  int unknown [{len(bits)}];
  int start_unknown;
  int failed;

  initial begin
    {scan_enable} = 1'b0;
{assert_lines}
    foreach (unknown[index])
      unknown[index] = 0;

    // a four-state start leaves the registered outputs unknown
    #1;
    start_unknown = $countbits({{{", ".join(bits)}}}, 1'bx, 1'bz);
    $display("%0d of {len(bits)} control output bits unknown at the start", start_unknown);
    if (start_unknown == 0)
      $error("FAIL reset: every control output is known before the first edge, so the run did not start from unknown");
    #{reset_ps - 1:.4f};
{release_lines}

    for (int cycle = 1; cycle <= {cycles}; cycle++) begin
      @(negedge {first_clock});
{chr(10).join(checks)}
    end

    failed = 0;
    foreach (unknown[index])
      if (unknown[index] != 0)
        failed++;
{summary}
    if (failed != 0 || start_unknown == 0)
      $error("FAIL reset: %0d of {len(bits)} control output bits unknown after the resets", failed);
    else
      $display("PASS reset: {len(bits)} control output bits known for {cycles} cycles of {first_clock} after {reset_ps / 1000:.1f} ns of reset");
    $finish;
  end

endmodule
"""
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("scan", "reset"))
    parser.add_argument("--netlist", required=True, help="the level's netlist, for its ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", nargs="+", required=True, help="NAME:PERIOD_PS, the first one paces the checks")
    parser.add_argument("--reset", nargs="*", default=[], help="NAME:ACTIVE_LEVEL")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--chains", help="chain file (scan)")
    parser.add_argument("--reset-ns", type=float, default=40.0)
    parser.add_argument("--controls", nargs="*", default=[])
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modules = netlist_graph.read_modules([args.netlist])
        if args.top not in modules:
            raise netlist_graph.NetlistError(f"no module {args.top} in {args.netlist}")
        module = modules[args.top]
        clocks = clock_list(args.clock)
        resets = [(name, int(level)) for name, _, level in (value.partition(":") for value in args.reset)]
        for name in [clock for clock, _ in clocks] + [reset for reset, _ in resets] + [args.scan_enable]:
            if name not in module.ports or module.ports[name][0] != "input":
                raise netlist_graph.NetlistError(f"{args.top} has no input {name}")
        if args.kind == "scan":
            chains = json.load(open(args.chains))["chains"]
            if not chains:
                raise netlist_graph.NetlistError(f"no chains in {args.chains}")
            text = scan_bench(module, chains, clocks, resets, args.scan_enable)
        else:
            if not args.controls:
                raise netlist_graph.NetlistError("no control outputs named")
            text = reset_bench(module, clocks, resets, args.scan_enable, args.reset_ns * 1000.0, args.controls, args.cycles)
    except (OSError, netlist_graph.NetlistError, ValueError, KeyError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
