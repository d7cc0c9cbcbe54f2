# Hopeite-AGG push aggregator

`agg_top` is the parameter-server push aggregator of a recommendation-training
NIC, one of four, serving one 100G port. Workers push gradient rows of 64 BF16
values over a 128-bit AXI4-Stream ingress. The block sums each row in FP32 in
one of 128 slots, and when the configured number of workers has pushed it, it
rounds the row to BF16 and multicasts it over a 128-bit AXI4-Stream egress to
every subscriber of the row's group. It is built flat on ASAP7 at 1.0 GHz with
ten SRAM macros and about 50,000 standard cells.

![routed block, run 013](runs/013_routed.png)

The picture is the signed-off layout: run 013's routed block after its
third ECO round (runs/013_repeatable_flow.rst).

## Status

The RTL is frozen at commit 65a84e5. The outline is fixed: die 154.008 x
228.690 um (35,220 um2), core 149.688 x 224.370 um (1.50:1), 54.0% starting
utilisation (doc/plan.rst, section 6.4).

**Signed off: SIGNOFF PASS** on run 013 (runs/013_repeatable_flow.rst),
30 checks passed in both modes, and every one of the project's own
checks and the hand-off check pass on it. Run 013 is one `make signoff
NUM_CORES=8` from a clean clone of commit 595453e, 00:15 to 04:44 UTC on
2026-12-27, with no file changed and no stage run by hand. That command
failed only `rebuilt` and `record`, since its views and setup figure
moved from run 012's. The views were committed (b69cd72), and `signoff
run --record` on the same database then gave SIGNOFF PASS (runs/
signoff.csv, committed after b69cd72).

**Open: release 1.1.** The release needs a second clean `make signoff`
of the release commit (run 014) that gives run 013's stage checksums and
views, with `rebuilt`, every own check and the hand-off check passing,
and `signoff run --release` passing on it; then `v1.1` is tagged. It has
not been run. A clean clone of c9fd23c had failed `rebuilt` and
`rc_correlation` because the flow did not repeat: on this machine runs
of the same inputs repeat bit for bit through the clock tree, but the
global route did not, since the leaf and timing repairs inside its
incremental route stored new objects in thread order (doc/plan.rst,
section 8.4). Commit 595453e runs them, and the ECO's, on one thread;
two global routes from one tree database then wrote equal databases,
and a detailed route from one of them repeated run 012's first
iteration line for line. Whether detailed route and the ECO repeat bit
for bit is what run 014 shows. `make compare-runs OTHER=path` compares
two builds.

Margins on run 013: setup +14.9 ps at SS (run 012: +40.9), on the
replicator-to-egress select, which lost 23.7 ps from global route to the
routed block, so global route now reads 23.6 ps more than sign-off
against a limit of 30 ps; hold +5.0 ps at FF (the ECO now repairs under
+5 ps); port skew 41.9 ps against 50; the worst pin slew 291.7 ps
against 320 (the ECO now repairs within 5% of the limit); M5 and M7
capacitance within -4.6% and +1.0% after re-centring on run 012's
medians (commit b320606).

A hold buffer now counts as at an SRAM input when any combinational path
from it reaches an SRAM input pin, where the flow's report and `make
hold-buffers` used to take only a buffer whose chain drives a macro pin.
By that count run 013 has none, but run 012, signed off before it, has
16 on bank 1's upper SRAM (runs/g101_first_pass.rst, section 3).
`make signoff` now fails on any.

Weaknesses found and not yet treated: the port skew of the reset flops
still rests on the ECO's leaf copy, because branch-net slew is not
repaired in the tree stage; and run 013 lost 23.7 ps from global route
to the routed block, more than the 21 ps that the stage margin table's
global route figure (+31 ps) allows for. The table and the flow are
left as they are until release 1.1, so that run 014 rebuilds run 013
from the same inputs.

The 1.1 GHz grade (flow variant `g1100`, doc/plan.rst section 9) has its
timing budget and a first build through global route (run g101:
+38.3 ps at 0.909 ns, but 3,828 hold buffers against 3,500, from skew
between units); it is not signed off and has no sign-off configuration
yet.

The table gives each target of the specification against the figure
measured, with the run and commit that produced it. Run 013's figures are
from sign-off on its third ECO round's database (commit 595453e), judged
with its views committed (b69cd72).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput at `LANES` = 8 | 1000 ingress beats per 1000 cycles | 1000 | sign-off `bench`, run 013 |
| Testbench | every run passes | 16 of 16 items | sign-off `bench`, run 013 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, run 013 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | sign-off `coverage`, run 013 |
| Function of the layout | equal to the RTL | equal (`equiv`, `rtl`, `structure`, 24 of 24 `gatesim` runs); scan shift on 16 chains | run 013, 595453e |
| Cell count | about 50,000 | 39,529 at synthesis, 54,944 placed cells in the final database | run 013, 595453e |
| Setup at SS, 1.0 ns | WNS >= 0 at sign-off | +14.9 ps (run 012: +40.9) | run 013, 595453e |
| Hold, every corner | >= 0 at sign-off | +5.0 ps at FF, +20.4 ps at SS | run 013, 595453e |
| Hold buffers | 3,500 budgeted, none at an SRAM input | 1,976 (1,954 functional, 22 shift), none on a path into an SRAM input | run 013, 595453e |
| Clock slew | 60 ps at TT | 47.7 ps | run 013, 595453e |
| Port skew | 50 ps | 41.9 ps at SS, 36.6 at TT, 33.7 at FF | run 013, 595453e |
| Pin slew | 320 ps | 291.7 ps at SS, 273.8 ps at FF | run 013, 595453e |
| Routing and DRC | clean | clean | run 013, 595453e |
| Static IR drop | 2.5% on VDD and VSS (2.3% aimed) | 1.219% on VDD, 1.182% on VSS | run 013, 595453e |
| Power | measured by sign-off | 73.80 mW on the workload | run 013, 595453e |
| LVS | clean | clean (LVS traces metal to pins; no ASAP7 deck) | run 013, 595453e |
| Stage margins | flow/stage_margins.tsv | placement +95.1 ps against +90, tree +44.6 against +35, global route +38.5 against +31, detailed route +14.8 against +10 | run 013, 595453e |
| SLVT share | at most 32% of instances | 4.8% | run 013 |
| Starting utilisation | 54% | 54.0% | run 003 |
| Outline | about 1.5:1 | 1.50:1 (149.7 x 224.4 um core) | run 003, 65a84e5 |
| RC correlation | within 10% median, M2 to M7 | R within 3.2%, C within 4.6% (M5) | run 013 |
| WNS at global route against sign-off | within 30 ps | +38.5 ps against +14.9 ps (23.6 ps) | run 013 |
| Hand-off views | read back within a few ps | Liberty within 0.45 ps at SS, TT and FF; `rebuilt` passes | run 013, 595453e |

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
(`TABLES_BUILD`, default `build`). The committed tables are from run 013.
`make handoff` builds the views for the NIC top from the final database into
`build/handoff` and reads them back (handoff/README.rst).
