#!/usr/bin/env python3
# ==================================================================
# reset_xsim.py : four-state reset simulation of a netlist
# ==================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import own_modules, used_cells, write_cell_models  # noqa: E402
from netlist import fail, read_netlist, run  # noqa: E402

CONTROL_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdest", "m_axis_tuser", "scan_out"]
CORE_RESET_CYCLES = 16
TIMEOUT_RESET_CYCLES = 4
SWEEP_LIMIT_CYCLES = 300
CLK_PERIOD_NS = 1.0
TMO_PERIOD_NS = 10.0


def testbench(cycles):
    checks = "\n".join(
        f'      if ((^{name}) === 1\'bx) begin $display("UNKNOWN %0d {name} %b", cycle, {name}); errors = errors + 1; end'
        for name in CONTROL_OUTPUTS)
    return f"""`timescale 1ns/1ps
module reset_xsim_tb;

  reg          clk = 1'b0;
  reg          tmo_clk = 1'b0;
  reg          rst_n;
  reg          tmo_rst_n;
  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire [6:0]   m_axis_tdest;
  wire [1:0]   m_axis_tuser;
  wire [15:0]  scan_out;
  integer      cycle;
  integer      errors = 0;
  integer      ready_cycle = -1;

  agg_top dut (
    .clk(clk), .rst_n(rst_n), .tmo_clk(tmo_clk), .tmo_rst_n(tmo_rst_n),
    .s_axis_tdata(128'd0), .s_axis_tvalid(1'b0), .s_axis_tlast(1'b0), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
    .m_axis_tdest(m_axis_tdest), .m_axis_tuser(m_axis_tuser), .m_axis_tready(1'b1),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #{CLK_PERIOD_NS / 2} clk = ~clk;
  always #{TMO_PERIOD_NS / 2} tmo_clk = ~tmo_clk;

  // Resets at their minimum lengths, from an all-X start
  initial begin
    rst_n = 1'bx;
    tmo_rst_n = 1'bx;
    #0.3;
    rst_n = 1'b0;
    tmo_rst_n = 1'b0;
    fork
      begin
        repeat ({TIMEOUT_RESET_CYCLES}) @(posedge tmo_clk);
        #{TMO_PERIOD_NS / 4} tmo_rst_n = 1'b1;
      end
      begin
        repeat ({CORE_RESET_CYCLES}) @(posedge clk);
        #{CLK_PERIOD_NS / 4} rst_n = 1'b1;
      end
    join
  end

  // While rst_n is low, both streams are held idle.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      $display("RESET_ACTIVE %0t s_axis_tready %b m_axis_tvalid %b", $time, s_axis_tready, m_axis_tvalid);
      errors = errors + 1;
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
{checks}
      if (s_axis_tready === 1'b1 && ready_cycle < 0) ready_cycle = cycle;
    end
    $display("READY %0d", ready_cycle);
    $display("ERRORS %0d", errors);
    $display("XSIM END");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", default="build/flow/results/asap7/agg/base/1_2_yosys.v")
    parser.add_argument("--work", default="build/checks/reset")
    parser.add_argument("--macros", default="tb/macros")
    parser.add_argument("--cycles", type=int, default=2000)
    parser.add_argument("--q-delay-ns", default="0.02")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    if args.cycles <= SWEEP_LIMIT_CYCLES:
        fail(f"{args.cycles} cycles end before the initialization sweep")
    macro_files = sorted(Path(args.macros).glob("*.sv"))
    if not macro_files:
        fail(f"no macro models in {args.macros}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    ports, _, _ = read_netlist(netlist)
    for name in CONTROL_OUTPUTS:
        if ports.get(name, ("",))[0] != "output":
            fail(f"{netlist} has no output {name}")

    # A clock gate delays its registers' clock by a delta cycle, so register
    # outputs get a delay to avoid a race in the zero-delay cell models.
    models = work / "cells.v"
    write_cell_models(models, args.q_delay_ns, skip=own_modules(macro_files))
    missing = used_cells(netlist.read_text()) - own_modules([models] + macro_files)
    if missing:
        fail(f"no model for {', '.join(sorted(missing))}")
    (work / "reset_xsim_tb.v").write_text(testbench(args.cycles))

    files = ["reset_xsim_tb.v", str(netlist.resolve()), *[str(path.resolve()) for path in macro_files], models.name]
    run(["iverilog", "-g2012", "-o", "reset_xsim.vvp", *files], work / "iverilog.log", args.timeout, cwd=work)
    run(["nice", "-n", "10", "vvp", "-n", "reset_xsim.vvp"], work / "vvp.log", args.timeout, cwd=work)

    log = (work / "vvp.log").read_text()
    if "XSIM END" not in log:
        fail(f"simulation ended early, see {work / 'vvp.log'}")
    unknown = re.findall(r"^UNKNOWN (\d+) (\w+) (\S+)", log, re.M)
    held = re.findall(r"^RESET_ACTIVE .*", log, re.M)
    ready = int(re.search(r"^READY (-?\d+)", log, re.M).group(1))
    for cycle, name, value in unknown[:10]:
        print(f"cycle {cycle}: {name} = {value}")
    for line in held[:5]:
        print(line)
    print(f"{args.cycles} cycles after rst_n rose, {len(unknown)} unknown control outputs, "
          f"{len(held)} cycles with a stream active in reset, s_axis_tready high at cycle {ready}")

    if unknown:
        first = sorted({name for _, name, _ in unknown})
        fail(f"unknown after reset: {', '.join(first)} (first at cycle {unknown[0][0]})")
    if held:
        fail("a stream was not held idle while rst_n was low")
    if not 0 < ready <= SWEEP_LIMIT_CYCLES:
        fail(f"s_axis_tready did not rise within {SWEEP_LIMIT_CYCLES} cycles of rst_n")
    print("PASS: no control output unknown after reset")


if __name__ == "__main__":
    main()
