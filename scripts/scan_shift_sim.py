#!/usr/bin/env python3
# ==================================================================
# scan_shift_sim.py : shift simulation through every scan chain
# ==================================================================

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import used_cells, write_cell_models, own_modules  # noqa: E402
from netlist import fail, read_netlist, run, write_verilog  # noqa: E402

CHAINS = 16
SHIFT_PERIOD_NS = 5.0
EXTRA_CYCLES = 200
PASS_THROUGH = {"A": "Y"}


def cell_kind(cell):
    if re.match(r"(BUF|HB)\w*_ASAP7", cell):
        return "buffer"
    if re.match(r"INV\w*_ASAP7", cell):
        return "inverter"
    if re.match(r"SDFH\w*_ASAP7", cell):
        return "scan"
    return "other"


# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------

def build_loads(instances, assigns):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    aliases = defaultdict(list)
    for left, right in assigns:
        aliases[right].append(left)
    return loads, aliases


def next_stage(net, chain, instances, loads, aliases):
    """Follow a net through buffers and inverters to the next SI pin or scan_out."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            found.append(("port", int(port.group(1)), inversions))
        for alias in aliases.get(current, []):
            pending.append((alias, inversions))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            kind = cell_kind(cell)
            if kind == "scan" and pin == "SI":
                found.append(("flop", name, inversions))
            elif kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + (kind == "inverter")))
    if len(found) != 1:
        places = ", ".join(str(item[1]) for item in found) or "nothing"
        fail(f"chain {chain}: net {net} leads to {places}, expected one scan input or scan_out")
    return found[0]


def trace_chain(chain, instances, loads, aliases):
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        kind, target, path_inversions = next_stage(net, chain, instances, loads, aliases)
        inversions += path_inversions
        if kind == "port":
            if target != chain:
                fail(f"chain {chain} ends at scan_out[{target}]")
            return flops, inversions
        if target in flops:
            fail(f"chain {chain} loops at {target}")
        flops.append(target)
        inversions += 1
        net = instances[target][1].get("QN")
        if net is None:
            fail(f"chain {chain}: scan flop {target} has no QN connection")


def reported_lengths(report):
    if not Path(report).is_file():
        fail(f"no chains report {report}")
    lengths = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+\S+\s+(\d+)\s+flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        elif line.strip():
            fail(f"unparsed line in {report}: {line.strip()[:80]}")
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

def testbench(ports, cycles):
    connections = []
    for name, (direction, bits) in ports.items():
        if direction == "input":
            value = {"clk": "clk", "tmo_clk": "clk", "scan_en": "1'b1", "scan_in": "scan_in",
                     "rst_n": "1'b1", "tmo_rst_n": "1'b1"}.get(name, f"{bits}'d0")
        elif name == "scan_out":
            value = "scan_out"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    half = SHIFT_PERIOD_NS / 2
    return f"""`timescale 1ns/1ps
module scan_shift_tb;

  reg         clk = 1'b0;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;
  reg  [15:0] pattern [0:{cycles - 1}];
  integer     cycle;

  agg_top dut (
{",".join(chr(10) + line for line in connections)[1:]}
  );

  // Both clocks run at the shift period, in phase.
  always #{half} clk = ~clk;

  initial begin
    $readmemb("pattern.mem", pattern);
    scan_in = pattern[0];
    for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
"""


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--macros", default="tb/macros")
    parser.add_argument("--chains-report", help="the flow's scan_chains.txt, whose lengths must agree")
    parser.add_argument("--q-delay-ns", default="0.02")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    odb = Path(args.odb)
    if not odb.is_file():
        fail(f"no database {odb}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    macro_files = sorted(Path(args.macros).glob("*.sv"))
    if not macro_files:
        fail(f"no macro models in {args.macros}")

    netlist = work / f"{odb.stem}.v"
    write_verilog(odb.resolve(), netlist.resolve(), work / "write_verilog.log")
    ports, instances, assigns = read_netlist(netlist)
    for port in ("clk", "tmo_clk", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"the netlist has no port {port}")

    # Chains from SI to QN
    loads, aliases = build_loads(instances, assigns)
    chains = [trace_chain(chain, instances, loads, aliases) for chain in range(CHAINS)]
    scan_flops = {name for name, (cell, _) in instances.items() if cell_kind(cell) == "scan"}
    stitched = sum(len(flops) for flops, _ in chains)
    if stitched != len(scan_flops):
        fail(f"{len(scan_flops) - stitched} of {len(scan_flops)} scan flops are on no chain")
    if args.chains_report:
        expected = reported_lengths(args.chains_report)
        for chain, (flops, _) in enumerate(chains):
            if expected.get(chain) != len(flops):
                fail(f"chain {chain}: {len(flops)} flops traced, {expected.get(chain)} in {args.chains_report}")

    # Models and stimulus. Register outputs get a delay, because a
    # zero-delay Q races the clock of a register behind a gate or the tree.
    models = work / "cells.v"
    write_cell_models(models, args.q_delay_ns, skip=own_modules(macro_files))
    missing = used_cells(netlist.read_text()) - own_modules([models] + macro_files)
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}")
    cycles = max(len(flops) for flops, _ in chains) + EXTRA_CYCLES
    bits = random.Random(1).choices("01", k=cycles * CHAINS)
    pattern = ["".join(bits[cycle * CHAINS:(cycle + 1) * CHAINS]) for cycle in range(cycles)]
    (work / "pattern.mem").write_text("\n".join(pattern) + "\n")
    (work / "scan_shift_tb.v").write_text(testbench(ports, cycles))

    # Simulation
    files = ["scan_shift_tb.v", netlist.name, *[str(path.resolve()) for path in macro_files], models.name]
    run(["iverilog", "-g2012", "-o", "scan_shift.vvp", *files], work / "iverilog.log", args.timeout, cwd=work)
    run(["nice", "-n", "10", "vvp", "-n", "scan_shift.vvp"], work / "vvp.log", args.timeout, cwd=work)
    lines = [line for line in (work / "vvp.log").read_text().splitlines() if line.startswith("SHIFT")]
    if not lines or lines[-1] != "SHIFT END":
        fail(f"simulation ended early, see {work / 'vvp.log'}")
    observed = {}
    for line in lines[:-1]:
        _, cycle, value = line.split()
        observed[int(cycle)] = value

    # Compare scan_out with scan_in, delayed by the length and inverted per stage
    misses = 0
    for chain, (flops, inversions) in enumerate(chains):
        length = len(flops)
        column = CHAINS - 1 - chain
        first_miss = None
        for cycle in range(length, cycles):
            expected = int(pattern[cycle - length][column]) ^ (inversions & 1)
            seen = observed[cycle][column]
            if seen != str(expected) and first_miss is None:
                first_miss = f"cycle {cycle} gave {seen}, expected {expected}"
        checked = cycles - length
        verdict = "ok" if first_miss is None else f"MISS at {first_miss}"
        print(f"chain {chain:2d}  {length:4d} flops  {inversions:4d} inversions  {checked} bits  {verdict}")
        misses += first_miss is not None

    if misses:
        fail(f"{misses} of {CHAINS} chains did not shift")
    print(f"PASS: {CHAINS} chains, {stitched} scan flops, pattern seen at every scan_out")


if __name__ == "__main__":
    main()
