# Hopeite-AGG push aggregator

`agg_top` is the parameter-server push aggregator of a recommendation-training
NIC, one of four, serving one 100G port. Workers push gradient rows of 64 BF16
values over a 128-bit AXI4-Stream ingress. The block sums each row in FP32 in
one of 128 slots, and when the configured number of workers has pushed it, it
rounds the row to BF16 and multicasts it over a 128-bit AXI4-Stream egress to
every subscriber of the row's group. It is built flat on ASAP7 at 1.0 GHz with
ten SRAM macros and about 50,000 standard cells.

![placed block](runs/003_placed.png)

## Status

The RTL is frozen at commit 65a84e5. The outline is fixed: die 154.008 x
228.690 um (35,220 um2), core 149.688 x 224.370 um (1.50:1), 54.0% starting
utilisation (doc/plan.rst, section 6.4).

The table below gives each target of the specification against the figure
measured, with the run and commit that produced it. The block is **not
signed off**. The flow has run through the clock tree and global route
(run 004). Detailed routing had come down to 87 violations after four of
its iterations and had not finished; GDS, the ECO and a whole sign-off
run are still open, so no figure below comes from extracted parasitics.
The figures are from the RTL frozen at commit 65a84e5.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput at `LANES` = 8 | 1000 ingress beats per 1000 cycles | 1000 | bench `workload`, 6537f87 |
| Testbench | every run passes | 12 of 12 | sign-off `bench`, 6537f87 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, 6537f87 |
| Coverage | 90% lines and branches | passes | sign-off `coverage`, 6537f87 |
| Cell count | about 50,000 | 39,797 at synthesis, 49,695 placed | runs 001 and 003, 65a84e5 |
| Setup at SS, 1.0 ns | WNS >= 0 at sign-off | +56.4 ps placed, +3.2 ps after the tree, +0.3 ps at global route | runs 003 and 004, 65a84e5 |
| Hold at FF | >= 0 | +4.6 ps after the tree, +4.7 ps at global route | run 004, 65a84e5 |
| Hold buffers | 3,500 budgeted | 9,628, a miss (scan shift paths) | run 004, 65a84e5 |
| Stage margins | flow/stage_margins.tsv | clock tree +3.2 ps against +30 ps, a miss | run 004 |
| SLVT share | at most 32% of instances | 4.1% placed | run 003, 65a84e5 |
| Starting utilisation | 54% | 54.0% | run 003, 65a84e5 |
| Outline | about 1.5:1 | 1.50:1 (149.7 x 224.4 um core) | run 003, 65a84e5 |
| Static IR drop | 2.5% on VDD and VSS | not run | |
| RC correlation | within 10% median, M2 to M7 | not run | |
| WNS at global route against sign-off | within 30 ps | not run: no sign-off timing yet | |

Open items and misses are listed in `signoff/pending`.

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
it. `make signoff` runs the whole sign-off, and `make model` the Murphi models.
