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
third ECO round (runs/013_repeatable_flow.rst). Run 014, release 1.1,
rebuilt the same database byte for byte.

## Status

The RTL is frozen at commit 65a84e5. The outline is fixed: die 154.008 x
228.690 um (35,220 um2), core 149.688 x 224.370 um (1.50:1), 54.0% starting
utilisation (doc/plan.rst, section 6.4).

**Release 1.2 is commit a50f316, signed off: SIGNOFF PASS in both grades.**
It hands over the block at 1.0 GHz, unchanged from release 1.1, and the
speed grade `agg_1g1` at 1.1 GHz (`clk` at 0.909 ns, flow variant
`g1100`, doc/plan.rst section 9). Run g106 (runs/g106_release_rebuild.rst)
is a fresh clone made at commit 390f800 with an empty build folder, built
from synthesis through the last ECO round by `make signoff
FLOW_VARIANT=g1100 NUM_CORES=8` (2026-12-27 20:36 to 2026-12-28 00:45 UTC,
stopped once in detailed route and started again with the same command).
Its hand-off SDC files held the same lines as run g105's in another
order, which failed `rebuilt`; commit d975fb6 sorts them, and a50f316
holds both grades' SDC files written again by that script. a50f316
changes no input of a flow stage: in the same clone `make -n` read every
stage as kept there, and `make signoff FLOW_VARIANT=g1100 NUM_CORES=8`
built the views and gave **SIGNOFF PASS** with 31 checks, `rebuilt`
against the views committed from run g105 among them, 9 of 9 own checks
and the hand-off check. `signoff run signoff/agg_1g1.toml --release` on
the same database gave **SIGNOFF PASS** as well, 31 checks under the
release bars. Run g107 (runs/g107_release_clone.rst) is a fresh clone of
a50f316 itself with an empty build folder, built by `make flow-grt` and
then `make signoff FLOW_VARIANT=g1100 NUM_CORES=8` in the same clone
(2026-12-28 02:05 to 05:58 UTC, two steps): SIGNOFF PASS with 31 checks, `rebuilt` 10 of 10 against the
committed views, `record` 21 of 21, 9 of 9 own checks and the hand-off
check, and `--release` PASS with 31 checks. Every stage stamp, every
view (GDS and SPEF apart from their dates) and the signed-off layout,
netlists and parasitics equal run g106's. For the 1.0 GHz block, `make -n`
at a50f316 in run 014's clone reads every stage as kept, and `signoff
run signoff/agg.toml --release` on run 014's database at a50f316 gave
**SIGNOFF PASS**, 31 checks, `rebuilt` and `record` among them.
doc/release.rst gives both grades' views and checksums. The repository holds no tags, so releases are named by
commit.

**The landed flow builds the signed-off block: SIGNOFF PASS from a
clean clone.** The 1.0 GHz block's stage inputs here equal release
1.2's, which are release 1.1's: since a50f316 the commits change CI,
documents, tests, run records and `flow/block` only, and no make target
or CI test reads `flow/block`. Commit 8c16290 had pointed the block at
`flow/block` (spare cells, the grade's tree step, enable trees) and was
taken to global route only (runs 015 and 016, runs/016_spare_cells.rst);
e74cbe0 returned every stage input to release 1.2's content. Run 018
(runs/018_clean_clone.rst) is a fresh clone of 2098b89, whose stage
inputs are this commit's, built on an empty build folder by `make
signoff NUM_CORES=8` with no file changed and no stage run by hand
(2026-12-29, 09:16 to 16:05 and, after the host's stop, resumed by the
same command from 16:42 to 19:28 UTC): **SIGNOFF PASS** with 31 checks,
`rebuilt` 10 of 10 against the committed views, `record` 21 of 21, 9 of
9 own checks and the hand-off check, and `signoff run signoff/agg.toml
-D variant=base -D eco=base_eco --release` on its database gave
**SIGNOFF PASS**, 31 checks. Its synthesis, floorplan, placement and
clock tree databases equal run 014's byte for byte, and its signed-off
DEF, netlist, GDS and SPEF equal run 014's, as do the sign-off figures
that run 014's record gives (setup +14.9 ps at SS, hold +5.0 ps at FF,
port skew 41.9 ps, IR drop 1.219%, 73.80 mW). In a fresh clone of
this commit linked to run 018's build folder, `make -n signoff
NUM_CORES=8` reads every stage, the three ECO rounds among them, as kept.
One such build takes about 9.5 h at 8 threads on the Intel Xeon host of
runs 017 and 018, and about 5 h on run 014's host.

Release 1.1 is commit 6177b1d, signed off: SIGNOFF PASS. Run 014
(runs/014_release_rebuild.rst) is one `make signoff NUM_CORES=8` from a
clean clone of that commit, 05:42 to 10:43 UTC on 2026-12-27, with no file
changed and no stage run by hand. It gave SIGNOFF PASS with 31 checks in
both modes, `rebuilt` among them, every one of the project's own checks
and the hand-off check. `signoff run --release` on the same database gave
**SIGNOFF PASS** as well, 31 checks under the release bars.

Run 014 repeated run 013 (commit 595453e, same stage inputs): the
signed-off database, the routed DEF, netlists, GDS and SPEF, and every
committed view are equal, and every sign-off figure is the same. The
global route, detailed route and fill databases differ in their bytes:
the router's incremental pin access stores unused access patterns in no
fixed order, and in three of eight scratch runs of global route from one
tree database it chose another access point for one register. No
setting was found that makes that choice repeat (doc/plan.rst, section
8.4). A rebuild therefore gives release 1.1's views when it makes run
014's choice, and otherwise a block within sign-off's `record` figures,
not bit for bit.

Margins that stay thin, from run 014: setup +14.9 ps at SS on the
replicator-to-egress select, which lost 23.7 ps from global route to
the routed block, so global route reads 23.6 ps more than sign-off
against a limit of 30 ps, and that loss exceeds the 21 ps that the stage
margin table's global route figure allows for; port skew 41.9 ps against
50, resting on the ECO's leaf copies because the tree stage does not
repair branch-net slew; worst pin slew 291.7 ps against 320.

The 1.1 GHz grade's figures come from run g105 (runs/g105_routed.rst),
`make signoff FLOW_VARIANT=g1100 NUM_CORES=8` at commit 19d05e3, and run
g106 and run g107, a clean clone of a50f316, repeat every one of them: of the 104 figures in sign-off's report
only the RTL simulation's run time differs, and the signed-off DEF,
netlist, GDS, SPEF and every view are equal. Before the ECO it met the
grade's own stage margin table at every stage (+70.8, +36.6, +38.0 and
+34.4 ps against 66, 31, 31 and 10). After one ECO round, setup is +34.5
ps at SS and hold +5.0 ps at FF, with 1,409 hold buffers and none at an
SRAM input. Port skew is 22.1 ps against 45.45 with no ECO leaf copy, IR
drop 1.385%, and 81.44 mW on the workload. The layer RC is within 4.6%
of OpenRCX, and global route reads 3.5 ps above sign-off. Run g106's
global route, detailed route and ECO databases differ from run g105's in
their bytes: in 80 pin access points through detailed route, and in the
signed-off database only in fields that the database API does not show.
Its stage stamps differ from run g105's from the floorplan on, since the
flow's synthesis SDC gave the same SRAM derate lines in another order;
that file is written by a stage that both releases read, so it is left
as it is, and a build can rerun stages that another would keep.
No reset flop copy was built near the egress edge, since a copy of the
reset synchronizer's last stage breaks the crossing rule; the balanced
tree alone gives `m_axis_tvalid` +67.3 ps at sign-off. The workload runs
`clk` at 0.910 ns, since the testbench's 1 ps resolution rounds the half
period up, so the grade's power is about 0.1% low on its dynamic part.

A hold buffer counts as at an SRAM input when any combinational path from
it reaches an SRAM input pin (`make hold-buffers`, an own check of `make
signoff`, and flow reports after the tree and global route). Run 014 has
none; run 012, signed off before it, has 16. The count also holds the
block's budget of 3,500.

Flow items: `make -n` prints each stage's decision and builds nothing;
two makes in one checkout build the platform once. A comment edit in a
settings file still reruns every stage that reads it, since a stamp
hashes whole files and a change of the hash would rerun every stage of
release 1.1.

The table gives each target of the specification against the figure
measured, with the run and commit that produced it, and in its last
column the 1.1 GHz grade's figure from run g105, repeated by runs g106 and g107 (release 1.2), read by its `signoff run
--record` (SIGNOFF PASS) and its own checks on the grade's tables. Run 014's figures are
from its own `make signoff` on the third ECO round's database (commit
6177b1d), and every one of them equals run 013's.

| Target | Specification | Measured | Run, commit | 1.1 GHz grade, run g105 at 19d05e3 |
|---|---|---|---|---|
| Throughput at `LANES` = 8 | 1000 ingress beats per 1000 cycles | 1000 | sign-off `bench`, run 014 | 1000 |
| Testbench | every run passes | 16 of 16 items | sign-off `bench`, run 014 | 16 of 16 items |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, run 014 | 28 of 30, 19 of 20 |
| Coverage | 90% lines and branches | 100% lines, 99.0% branches | sign-off `coverage`, run 014 | 100% lines, 99.0% branches |
| Function of the layout | equal to the RTL | equal (`equiv`, `rtl`, `structure`, 24 of 24 `gatesim` runs); scan shift on 16 chains | run 014, 6177b1d | equal (`equiv`, `rtl`, `structure`, 24 of 24 `gatesim` runs); scan shift on 16 chains |
| Cell count | about 50,000 | 39,529 at synthesis, 54,944 placed cells in the final database | run 014, 6177b1d | 39,529 at synthesis, 54,961 placed cells |
| Setup at SS, 1.0 ns | WNS >= 0 at sign-off | +14.9 ps (run 012: +40.9) | run 014, 6177b1d | +34.5 ps at 0.909 ns |
| Hold, every corner | >= 0 at sign-off | +5.0 ps at FF, +20.4 ps at SS | run 014, 6177b1d | +5.0 ps at FF, +5.0 ps at SS |
| Hold buffers | 3,500 budgeted, none at an SRAM input | 1,976 (1,954 functional, 22 shift), none on a cone that ends at an SRAM input | run 014, 6177b1d | 1,409 (1,394 functional, 15 shift), none on a cone that ends at an SRAM input |
| Clock slew | 60 ps at TT | 47.7 ps | run 014, 6177b1d | 44.1 ps |
| Port skew | 50 ps | 41.9 ps at SS, 36.6 at TT, 33.7 at FF | run 014, 6177b1d | 22.1 ps at SS, 19.4 at TT, 17.9 at FF (limit 45.45 at 0.909 ns) |
| Pin slew | 320 ps | 291.7 ps at SS, 273.8 ps at FF | run 014, 6177b1d | 276.6 ps at SS, 264.3 ps at FF |
| Routing and DRC | clean | clean | run 014, 6177b1d | clean |
| Static IR drop | 2.5% on VDD and VSS (2.3% aimed) | 1.219% on VDD, 1.182% on VSS | run 014, 6177b1d | 1.385% on VDD, 1.295% on VSS |
| Power | measured by sign-off | 73.80 mW on the workload | run 014, 6177b1d | 81.44 mW on the workload (`clk` at 0.910 ns) |
| LVS | clean | clean (LVS traces metal to pins; no ASAP7 deck) | run 014, 6177b1d | clean |
| Stage margins | flow/stage_margins.tsv | placement +95.1 ps against +90, tree +44.6 against +35, global route +38.5 against +31, detailed route +14.8 against +10 | run 014, 6177b1d | flow/g1100/stage_margins.tsv: +70.8 against +66, +36.6 against +31, +38.0 against +31, +34.4 against +10 |
| SLVT share | at most 32% of instances | 4.8% | run 014 | 6.3% |
| Starting utilisation | 54% | 54.0% | run 003 | the block's outline |
| Outline | about 1.5:1 | 1.50:1 (149.7 x 224.4 um core) | run 003, 65a84e5 | the block's outline |
| RC correlation | within 10% median, M2 to M7 | R within 3.2%, C within 4.6% (M5) | run 014 | R within 1.1%, C within 4.6% (M2), on flow/g1100/layer_rc.tsv |
| WNS at global route against sign-off | within 30 ps | +38.5 ps against +14.9 ps (23.6 ps) | run 014 | +38.0 ps against +34.5 ps (3.5 ps) |
| Hand-off views | read back within a few ps | Liberty within 0.45 ps at SS, TT and FF; `rebuilt` passes | run 014, 6177b1d | Liberty within 0.40 ps at SS, TT and FF; `rebuilt` 10 of 10 (handoff/g1100) |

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
| `handoff/` | text views for the NIC top (LEF, Liberty, SDC, scan chains), how they are made; the 1.1 GHz grade's in `handoff/g1100` |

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
input and on a missing one (`tests/faults`). `.ci/run` calls it, after
`scripts/free_space.sh`, which stops when the disk has under 3,000 MB free
(`CI_MIN_FREE_MB`): `make ci` writes about 0.8 GB under `build/`. `make signoff` rebuilds the block to GDS and runs the whole sign-off and
the project's own checks (`FLOW_VARIANT=NAME` judges another flow variant,
with the report in `build/signoff/agg-NAME`; `FLOW_VARIANT=g1100` judges
the 1.1 GHz grade with `signoff/agg_1g1.toml`, its report in
`build/signoff/agg_1g1`); `make model` runs the Murphi models. `make
compare-runs OTHER=path` compares this build's stage databases, layout,
netlists, parasitics and views with another build's (the grade's with
`FLOW_VARIANT=g1100`), and `make -n
signoff` says which stages would run. `make tables RUN=name COMMIT=sha` writes `doc/rc_table.rst`,
`doc/stage_margins.rst` and `doc/cell_list.rst` from that run's build folder
(`TABLES_BUILD`, default `build`). The committed tables are from run 013,
whose figures run 014 repeats.
`make handoff` builds the views for the NIC top from the final database into
`build/handoff` and reads them back (handoff/README.rst).
