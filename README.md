# Hopeite-AGG push aggregator

`agg_top` is the parameter-server push aggregator of a recommendation-training
NIC, one of four, serving one 100G port. Workers push gradient rows of 64 BF16
values over a 128-bit AXI4-Stream ingress. The block sums each row in FP32 in
one of 128 slots, and when the configured number of workers has pushed it, it
rounds the row to BF16 and multicasts it over a 128-bit AXI4-Stream egress to
every subscriber of the row's group. It is built flat on ASAP7 at 1.0 GHz with
ten SRAM macros and about 50,000 standard cells.

![routed block, run 010](runs/010_routed.png)

The picture is the routed block of run 010 after its ECO
(runs/010_head_signoff.rst).

## Status

The RTL is frozen at commit 65a84e5. The outline is fixed: die 154.008 x
228.690 um (35,220 um2), core 149.688 x 224.370 um (1.50:1), 54.0% starting
utilisation (doc/plan.rst, section 6.4).

The block is **not signed off**. The figures below are from run 010
(runs/010_head_signoff.rst): `make signoff` at 4 threads from a clean
checkout, synthesis to placement at commit d6e2de0 and the tree to the
final report at 1daa14e (the commits differ only in the tree's scripts),
then the ECO, the hand-off views, sign-off and the own checks at
8695091. `signoff run` gave **SIGNOFF FAIL** with 24 checks passed, and,
with the views committed and the record written (`--record`), **SIGNOFF
OPEN** with 27 passed and slack, clocks and electrical open. The
layout's function holds (`equiv`, `rtl`, `structure`, `gatesim`), and
static IR drop (1.16%), port skew (28.5 ps), setup (+11.2 ps at SS),
routing, DRC, LVS and power pass. Open: hold at FF (-0.6 ps on one
ingress port path), pin slew behind one repeater that the ECO's slew
repair inserted without wire parasitics (up to 549 ps against 320 ps),
clock slew at TT on four pins (62.9 ps against 60 ps), and the stage
margin table at placement, tree and global route. The hand-off views of
run 010 are committed in `handoff/`, the record in `runs/signoff.csv` is
run 010's, and release 1.0 (doc/release.rst) hands them over with these
items open.

The table gives each target of the specification against the figure
measured, with the run and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput at `LANES` = 8 | 1000 ingress beats per 1000 cycles | 1000 | sign-off `bench`, run 010 |
| Testbench | every run passes | 16 of 16 items | sign-off `bench`, run 010 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, run 010 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | sign-off `coverage`, run 010 |
| Function of the layout | equal to the RTL | equal (`equiv`, `rtl`, `structure`, 24 of 24 `gatesim` runs) | run 010 |
| Cell count | about 50,000 | 39,529 at synthesis, 55,996 placed and routed | run 010 |
| Setup at SS, 1.0 ns | WNS >= 0 at sign-off | +11.2 ps | run 010 after its ECO |
| Hold, every corner | >= 0 at sign-off | -0.6 ps at FF on 2 of 22,137 endpoints (a miss) | run 010 after its ECO |
| Hold buffers | 3,500 budgeted, none at an SRAM input | 3,086 (3,067 functional, 15 shift), 4 at SRAM inputs (a miss) | run 010 |
| Clock slew | 60 ps at TT | 62.9 ps on 4 of 10,418 pins (a miss) | run 010 |
| Port skew | 50 ps | 28.5 ps at SS | run 010 |
| Pin slew | 320 ps | 549 ps on 18 pins behind one ECO repeater (a miss) | run 010 |
| Static IR drop | 2.5% on VDD and VSS | 1.158% on VDD, 1.182% on VSS | run 010 |
| Power | measured by sign-off | 74.0 mW on the workload | run 010 |
| DRC, LVS | clean | clean (LVS traces metal to pins; no ASAP7 deck) | run 010 |
| Stage margins | flow/stage_margins.tsv | placement +66.1 ps against +88, tree +31.5 against +34, global route +30.1 against +31 (misses); detailed route +16.6 against +10 | run 010 |
| SLVT share | at most 32% of instances | 4.8% | run 010 |
| Starting utilisation | 54% | 54.0% | run 003 |
| Outline | about 1.5:1 | 1.50:1 (149.7 x 224.4 um core) | run 003, 65a84e5 |
| RC correlation | within 10% median, M2 to M7 | within 10% on every layer | run 010 |
| WNS at global route against sign-off | within 30 ps | +30.1 ps against +11.2 ps | run 010 |
| Hand-off views | read back within a few ps | Liberty within 0.54 ps at SS, TT and FF; SDC read alone | run 010 |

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
(`TABLES_BUILD`, default `build`). The committed tables are from run 010.
`make handoff` builds the views for the NIC top from the final database into
`build/handoff` and reads them back (handoff/README.rst).
