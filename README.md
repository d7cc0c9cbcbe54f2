# Hopeite-AGG push aggregator

`agg_top` is the parameter-server push aggregator of a recommendation-training
NIC, one of four, serving one 100G port. Workers push gradient rows of 64 BF16
values over a 128-bit AXI4-Stream ingress. The block sums each row in FP32 in
one of 128 slots, and when the configured number of workers has pushed it, it
rounds the row to BF16 and multicasts it over a 128-bit AXI4-Stream egress to
every subscriber of the row's group. It is built flat on ASAP7 at 1.0 GHz with
ten SRAM macros and about 50,000 standard cells.

![routed block, run 012](runs/012_routed.png)

The picture is the signed-off layout: run 012's routed block after its
third ECO round (runs/012_clean_signoff.rst).

## Status

The RTL is frozen at commit 65a84e5. The outline is fixed: die 154.008 x
228.690 um (35,220 um2), core 149.688 x 224.370 um (1.50:1), 54.0% starting
utilisation (doc/plan.rst, section 6.4).

**Signed off: SIGNOFF PASS** on run 012 (runs/012_clean_signoff.rst), 30
checks passed in both modes, and every one of the project's own checks
passes on it. Run 012 is a fresh clone at 8 threads. `make signoff` at
commit 2532ba6 built it from RTL to GDS and failed sign-off on one item:
port skew 52.1 ps against 50 ps, at the reset synchronizer's output flop.
The ECO then gained a step for that cause (commits 6959056 and b22f7c6:
a late port register gets a copy of its leaf buffer to itself), and in
the same clone the three ECO rounds and the hand-off views were made
again from the kept routed block. With those views committed (eb979e6),
`signoff run --record` gave SIGNOFF PASS (7346845), and `make
own-checks`, `make handoff-check`, `make hold-buffers` and `make
path-classes` ran on the same database. These are the steps of `make
signoff`, run one at a time so that the views were committed before the
sign-off that compares them; `make signoff` has not been run as one
command at a commit after 2532ba6. Commits after 7346845 change
documents and flow comments only.

**Open: release 1.1, a block signed off by one clean `make signoff`
whose rebuild repeats.** A clean clone of c9fd23c gave SIGNOFF FAIL with
`rebuilt` failing (its Liberty and SDC views differed from run 012's)
and the own check `rc_correlation` failing (M7 capacitance +10.4%). On
this machine runs of the same inputs repeat bit for bit through the
clock tree, but the global route did not: the clock leaf repair and the
timing repair inside its incremental route stored new objects in thread
order (doc/plan.rst, section 8.4). Commit 595453e runs those repairs,
and the ECO's, on one thread; two global routes from one tree database
then wrote equal databases, and a detailed route from one of them
repeated run 012's first iteration line for line. Commit b320606
re-centres M5 and M7 capacitance on run 012's medians and makes each
ECO round repair hold under +5 ps and pin slew within 5% of its limit.

Run 013, a clean clone of 595453e (`runs/013_repeatable_flow.rst`),
routed to 0 violations in 2 h 20 min and ended its three ECO rounds at
+14.9 ps of setup at SS and +5.0 ps of hold at FF in the ECO's own
timing. In its `make signoff`, every check that had ended by 04:35 UTC
passed (slack, clocks with port skew, electrical, routing, DRC, LVS, IR,
power, function, bench) except `rebuilt`, which compared the views then
committed, run 012's; `faults` and `record` were still running at this
commit. Run 013's views are committed (b69cd72). Run 014, a second
clean clone of the release commit, is to give the same stage checksums
and views, and `signoff run --record` and `--release` are to pass on it,
before `v1.1` is tagged. Until then the signed-off figures below are
run 012's.

Every stage met its figure in `flow/stage_margins.tsv` before the ECO
(placement +92.4 ps against +90, tree +43.1 against +35, global route
+39.2 against +31, routed block +40.7 against +10). The RC correlation
met 10% on every layer, M2 to M7, after M2's resistance was calibrated
again on run 011 (commit 2532ba6).

Thin margins, all passing: port skew 44.6 ps against 50 ps (the branch
above the reset flops' leaf drives twelve leaves at 92.6 ps of slew; a
repair of branch nets in the tree stage would treat the cause and has
not been done), the worst pin slew 319.6 ps at FF against 320 ps, hold
+3.1 ps at FF, and M5 and M7 capacitance correlating within 9.0% and
9.6% against 10%.

The table gives each target of the specification against the figure
measured, with the run and commit that produced it. Run 012's figures are
from sign-off on the database of commit b22f7c6's ECO, judged at eb979e6.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput at `LANES` = 8 | 1000 ingress beats per 1000 cycles | 1000 | sign-off `bench`, run 012 |
| Testbench | every run passes | 16 of 16 items | sign-off `bench`, run 012 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, run 012 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | sign-off `coverage`, run 012 |
| Function of the layout | equal to the RTL | equal (`equiv`, `rtl`, `structure`, 24 of 24 `gatesim` runs); scan shift on 16 chains | run 012, b22f7c6 |
| Cell count | about 50,000 | 39,529 at synthesis, 55,426 instances in the final database | run 012, b22f7c6 |
| Setup at SS, 1.0 ns | WNS >= 0 at sign-off | +40.9 ps (run 011: +16.6) | run 012, b22f7c6 |
| Hold, every corner | >= 0 at sign-off | +3.1 ps at FF, +18.4 ps at SS | run 012, b22f7c6 |
| Hold buffers | 3,500 budgeted, none at an SRAM input | 2,554 (2,538 functional, 16 shift), none at an SRAM input | run 012, b22f7c6 |
| Clock slew | 60 ps at TT | 46.2 ps | run 012, b22f7c6 |
| Port skew | 50 ps | 44.6 ps at SS, 41.0 at TT, 39.3 at FF (52.1 ps before the port leaf step) | run 012, b22f7c6 |
| Pin slew | 320 ps | 319.6 ps at FF, 314.1 ps at SS | run 012, b22f7c6 |
| Routing and DRC | clean | clean | run 012, b22f7c6 |
| Static IR drop | 2.5% on VDD and VSS (2.3% aimed) | 1.157% on VDD, 1.181% on VSS | run 012, b22f7c6 |
| Power | measured by sign-off | 73.86 mW on the workload | run 012, b22f7c6 |
| LVS | clean | clean (LVS traces metal to pins; no ASAP7 deck) | run 012, b22f7c6 |
| Stage margins | flow/stage_margins.tsv | placement +92.4 ps against +90, tree +43.1 against +35, global route +39.2 against +31, detailed route +40.7 against +10 | run 012, 2532ba6 |
| SLVT share | at most 32% of instances | 4.7% | run 012 |
| Starting utilisation | 54% | 54.0% | run 003 |
| Outline | about 1.5:1 | 1.50:1 (149.7 x 224.4 um core) | run 003, 65a84e5 |
| RC correlation | within 10% median, M2 to M7 | R within 3.1%, C within 9.6% (M7) | run 012 |
| WNS at global route against sign-off | within 30 ps | +39.2 ps against +40.9 ps (1.7 ps) | run 012 |
| Hand-off views | read back within a few ps | Liberty within 0.48 ps at SS, TT and FF; `rebuilt` passes | run 012, b22f7c6 |

`signoff/pending` is empty: nothing is open against a target.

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
(`TABLES_BUILD`, default `build`). The committed tables are from run 012.
`make handoff` builds the views for the NIC top from the final database into
`build/handoff` and reads them back (handoff/README.rst).
