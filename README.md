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

The block is **not signed off**. The figures below are from run 009
(runs/009_routed_rename.rst): one `make signoff` at 8 threads from a clean
checkout of commit 1f95078 to the routed block, with its ECO run by the
scripts of commit 8918868 on that block. Its layout passes `equiv`, `rtl`,
`structure` and `gatesim` (run 008's port-named net is gone), `slack`,
`electrical`, `routing`, `drc` and `lvs`. It misses static IR drop
(2.504% on VDD against 2.5%) and port skew (52.6 ps against 50 ps, on the
last flop of a scan chain). Both have fixes in the flow at HEAD that run
009 does not carry: the M8 straps at a 7.2 um pitch (commit 9f02747,
1.16% and 1.19% estimated on run 005's layout) and chain ends taken from
flops clocked near the port registers' mean (commits 7ac0e3c, c7180a3).
Run 010, the flow at HEAD from a clean checkout, is the run that carries
them. The stage margin table (flow/stage_margins.tsv) is missed at
placement, the tree and global route, the hand-off views are not yet
committed, and the run record is not yet rewritten.

The table gives each target of the specification against the figure
measured, with the run and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput at `LANES` = 8 | 1000 ingress beats per 1000 cycles | 1000 | sign-off `bench`, run 009 |
| Testbench | every run passes | 16 of 16 items | sign-off `bench`, run 009 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, run 009 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | sign-off `coverage`, run 009 |
| Function of the layout | equal to the RTL | equal (`equiv`, `rtl`, `structure`, 24 of 24 `gatesim` runs) | run 009, 1f95078 with the ECO of 8918868 |
| Cell count | about 50,000 | 39,529 at synthesis, 55,906 placed and routed | run 009 |
| Setup at SS, 1.0 ns | WNS >= 0 at sign-off | +3.1 ps | run 009 after its ECO |
| Hold, every corner | >= 0 at sign-off | +3.0 ps at FF | run 009 after its ECO |
| Hold buffers | 3,500 budgeted | 2,981 (2,828 after the tree, 153 at global route), 4 at SRAM inputs; 70 in the ECO | run 009 |
| Clock slew | 60 ps at TT | 54.6 ps | run 009 |
| Port skew | 50 ps | 52.6 ps on 1 of 309 port registers (a miss) | run 009 |
| Pin slew | 320 ps | within 320 ps after the ECO's slew repair (12 pins up to 336 ps before it) | run 009 |
| Static IR drop | 2.5% on VDD and VSS | 2.504% on VDD (a miss), 2.459% on VSS; the grid of 9f02747 is estimated at 1.16% and 1.19% | run 009 |
| Power | measured by sign-off | 73.9 mW on the workload | run 009 |
| DRC, LVS | clean | clean (LVS traces metal to pins; no ASAP7 deck) | run 009 |
| Stage margins | flow/stage_margins.tsv | placement +66.1 ps against +88, tree +31.5 against +34, global route +30.3 against +31 (misses); detailed route +13.0 against +10 | run 009 |
| SLVT share | at most 32% of instances | 4.7% | run 009 |
| Starting utilisation | 54% | 54.0% | run 003 |
| Outline | about 1.5:1 | 1.50:1 (149.7 x 224.4 um core) | run 003, 65a84e5 |
| RC correlation | within 10% median, M2 to M7 | within 10% on every layer | run 008 |
| WNS at global route against sign-off | within 30 ps | +30.3 ps against +3.1 ps | run 009 |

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
