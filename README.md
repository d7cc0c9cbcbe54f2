# Hopeite-AGG push aggregator

`agg_top` is the parameter-server push aggregator of a recommendation-training
NIC, one of four, serving one 100G port. Workers push gradient rows of 64 BF16
values over a 128-bit AXI4-Stream ingress. The block sums each row in FP32 in
one of 128 slots, and when the configured number of workers has pushed it, it
rounds the row to BF16 and multicasts it over a 128-bit AXI4-Stream egress to
every subscriber of the row's group. It is built flat on ASAP7 at 1.0 GHz with
ten SRAM macros and about 50,000 standard cells.

![routed block, run 008](runs/008_routed.png)

The picture is the routed block of run 008 after its ECO
(runs/008_clean_signoff.rst).

## Status

The RTL is frozen at commit 65a84e5. The outline is fixed: die 154.008 x
228.690 um (35,220 um2), core 149.688 x 224.370 um (1.50:1), 54.0% starting
utilisation (doc/plan.rst, section 6.4).

The block is **not signed off**. Run 008 is one `make signoff` at 8
threads from a clean checkout of commit c898d51 with an empty build
folder: it reached a routed block, an ECO on it and a GDS, and a whole
`signoff run` in both modes gave **SIGNOFF FAIL** with 19 checks passed.
Timing passed at sign-off (setup +9.2 ps at SS, hold +1.1 ps at FF), as
did clock slew, DRC, LVS and routing. The layout's netlist fails
`equiv`, `rtl`, `structure` and `gatesim`, and so `power` and `ir` could
not run: the scan restitch moved the `scan_out[0]` port off a net that
also fed the tracker's operand multiplexer, and that net kept the port's
name, which the written netlist joins to the port. Commit b27e135 renames
such nets; the clock-tree database of the same placement with it passes
`equiv`, `rtl`, `structure` and `gatesim`, but no routed layout with the
fix exists yet. Port skew (58.4 ps against 50 ps on two registers), pin
slew (329 ps against 320 ps on six pins), the stage margins and the run
record are also open. The flow at HEAD (commits 27d6463, 7ed3feb, b27e135)
has been run to global route on run 008's placement only.

The table gives each target of the specification against the figure
measured, with the run and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput at `LANES` = 8 | 1000 ingress beats per 1000 cycles | 1000 | sign-off `bench`, run 008 |
| Testbench | every run passes | 12 of 12 | sign-off `bench`, run 008 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, run 008 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | sign-off `coverage`, run 008 |
| Function of the layout | equal to the RTL | fails on one register (a miss); passes on the clock-tree database of b27e135 | run 008, c898d51; variant n10 |
| Cell count | about 50,000 | 39,529 at synthesis, 55,260 placed and routed | run 008, c898d51 |
| Setup at SS, 1.0 ns | WNS >= 0 at sign-off | +9.2 ps | run 008 after its ECO |
| Hold, every corner | >= 0 at sign-off | +1.1 ps at FF | run 008 after its ECO |
| Hold buffers | 3,500 budgeted | 2,689 (2,623 after the tree, 66 at global route) and 4 in the ECO | run 008 |
| Clock slew | 60 ps at TT | 57.5 ps | run 008 |
| Port skew | 50 ps | 58.4 ps on 2 of 309 port registers (a miss) | run 008 |
| Pin slew | 320 ps | 329.3 ps on 6 pins (a miss) | run 008 |
| Static IR drop | 2.5% on VDD and VSS | not measured in run 008 (the workload fails on its netlist); 2.498% in run 005 | run 005 |
| Power | measured by sign-off | not measured in run 008; 75.2 mW in run 005 | run 005 |
| DRC, LVS | clean | clean (LVS traces metal to pins; no ASAP7 deck) | run 008 |
| Stage margins | flow/stage_margins.tsv | clock tree +23.4 ps against +30 ps, detailed route -0.5 ps against +10 ps (a miss); +30.7 ps at the tree with the margin of 27d6463 | run 008; variant m30 |
| SLVT share | at most 32% of instances | 4.7% | run 008 |
| Starting utilisation | 54% | 54.0% (60.8% routed) | runs 003, 008 |
| Outline | about 1.5:1 | 1.50:1 (149.7 x 224.4 um core) | run 003, 65a84e5 |
| RC correlation | within 10% median, M2 to M7 | within 10% on every layer | run 008 |
| WNS at global route against sign-off | within 30 ps | +20.4 ps against +9.2 ps | run 008 |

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
| `doc/` | specification, plan, review table, integration notes, generated RC, stage margin and cell tables |
| `runs/` | run table, run records, layout pictures |
| `handoff/` | text views for the NIC top (LEF, Liberty, SDC, scan chains), how they are made |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts in `/opt/orfs/flow`, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, OpenSTA, KLayout, Python 3 with numpy and
pytest, and, for `make model` only, Debian's `rumur`.

## Test command

    make ci

This runs the model's unit tests, the leaf unit benches, a set-up run on a
copy of the kit with one file removed, which must stop, `signoff run
signoff/agg.toml --only lock,design,bench,mutants,coverage`, the flow through
placement with its checks (an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply fails it), the floorplan and
scan check, `signoff run --early` on the placed database, and `make
check-faults`, which shows each of the project's own checks failing on a bad
input and on a missing one (`tests/faults`). `.ci/run` calls it. `make signoff` rebuilds the block to GDS and runs the whole sign-off and
the project's own checks (`FLOW_VARIANT=NAME` judges another flow variant,
with the report in `build/signoff/agg-NAME`); `make model` runs the Murphi
models. `make tables RUN=name COMMIT=sha` writes `doc/rc_table.rst`,
`doc/stage_margins.rst` and `doc/cell_list.rst` from that run's build folder
(`TABLES_BUILD`, default `build`). The committed tables are from run 008.
`make handoff` builds the views for the NIC top from the final database into
`build/handoff` and reads them back (handoff/README.rst).
