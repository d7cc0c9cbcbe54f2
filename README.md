# Hopeite-AGG push aggregator

`agg_top` is the parameter-server push aggregator of a recommendation-training
NIC, one of four, serving one 100G port. Workers push gradient rows of 64 BF16
values over a 128-bit AXI4-Stream ingress. The block sums each row in FP32 in
one of 128 slots, and when the configured number of workers has pushed it, it
rounds the row to BF16 and multicasts it over a 128-bit AXI4-Stream egress to
every subscriber of the row's group. It is built flat on ASAP7 at 1.0 GHz with
ten SRAM macros and about 50,000 standard cells.

![routed block, run 005](runs/005_routed.png)

The picture is the routed block of run 005 (runs/005_routed_signoff.rst).

## Status

The RTL is frozen at commit 65a84e5. The outline is fixed: die 154.008 x
228.690 um (35,220 um2), core 149.688 x 224.370 um (1.50:1), 54.0% starting
utilisation (doc/plan.rst, section 6.4).

The block is **not signed off**. Run 005 (frozen RTL, flow of commit
0841cf6) reached a routed block and a GDS. Its ECO's buffer repair was
stopped (a full detailed route), and the threshold-swap ECO of commit 00ca8f1
ran instead. A whole `signoff run` in both modes on that database, the one
that `signoff/agg.toml` names by default, gave **SIGNOFF FAIL**: 26 checks
pass, and `slack` (setup -0.7 ps and hold -2.2 ps, one endpoint each),
`clocks` (clock slew) and `electrical` (`scan_en` unbuffered, scan ports
without buffers) fail.

Run 006 (flow of commit 6406d77) stitched the scan chains along the clock
tree and buffered `scan_en`, and routed in 2 h 17 min, but its restitch moved
three port buffers that also drove functional loads: its layout fails
`equiv`, `rtl` and `gatesim` and is not a candidate (runs/006_scan_order.rst).
The fix, with a guard that stops the flow if a functional pin changes
driver, is in commit ebf08c8. Run 007 (commit 2ed8c24: calibrated layer RC,
20 um clock leaves, scan port buffers) stopped at global route by plan and
predates that fix. The committed flow (HEAD) has not yet been routed.

The table gives each target of the specification against the figure
measured, with the run and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput at `LANES` = 8 | 1000 ingress beats per 1000 cycles | 1000 | sign-off `bench`, run 005 |
| Testbench | every run passes | 12 of 12 | sign-off `bench`, run 005 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, run 005 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | sign-off `coverage`, run 005 |
| Cell count | about 50,000 | 39,529 at synthesis, 62,728 placed and routed | run 005, 65a84e5 / 0841cf6 |
| Setup at SS, 1.0 ns | WNS >= 0 at sign-off | -0.7 ps, one endpoint (a miss) | run 005 with swap ECO |
| Hold, every corner | >= 0 at sign-off | -2.2 ps FF, one SI pin fed from `scan_in[14]` (a miss); -8.0 ps before the ECO | run 005 with swap ECO |
| Hold buffers | 3,500 budgeted | 10,451 in run 005 (a miss); 1,744 in run 006 and 2,814 in run 007 at global route | runs 005, 006, 007 |
| Clock slew | 60 ps at TT | 84.9 ps on 60 of 10,418 clock pins (a miss) | run 005 |
| Pin slew | 320 ps | `scan_en` unbuffered, up to 447 ns (a miss, fixed in run 006) | run 005 |
| Static IR drop | 2.5% on VDD and VSS | 2.498% | run 005 |
| DRC, LVS | clean | clean (LVS traces metal to pins; no ASAP7 deck) | run 005 |
| Stage margins | flow/stage_margins.tsv | clock tree +3.2 ps against +30 ps (a miss) | run 004/005 |
| SLVT share | at most 32% of instances | 4.4% | run 005 |
| Starting utilisation | 54% | 54.0% (62.0% routed) | runs 003, 005 |
| Outline | about 1.5:1 | 1.50:1 (149.7 x 224.4 um core) | run 003, 65a84e5 |
| RC correlation | within 10% median, M2 to M7 | M2 R -23.3%, M3 R -10.8%, M4 C -11.3%, M7 C +20.1% (a miss); calibrated from 2ed8c24, not yet routed | run 005 |
| WNS at global route against sign-off | within 30 ps | +0.3 ps against -1.0 ps (before the ECO) | run 005 |

Open items and misses are listed in `signoff/pending`, with their figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the SRAM behavioural models |
| `model/` | Python reference model and the Murphi models |
| `tests/` | generated cases, unit benches and deliberate faults |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | technology set-up, ORFS settings, floorplan and stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts in `/opt/orfs/flow`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, OpenSTA, KLayout, Python 3 with numpy and
pytest, and, for `make model` only, Debian's `rumur`.

## Test command

    make ci

This runs the model's unit tests, the leaf unit benches, `signoff run
signoff/agg.toml --only lock,design,bench,mutants,coverage`, the flow through
placement with its checks (an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply fails it), the floorplan and
scan check, and `signoff run --early` on the placed database. `.ci/run` calls
it. `make signoff` rebuilds the block to GDS and runs the whole sign-off and
the project's own checks (`FLOW_VARIANT=NAME` judges another flow variant,
with the report in `build/signoff/agg-NAME`); `make model` runs the Murphi
models.
