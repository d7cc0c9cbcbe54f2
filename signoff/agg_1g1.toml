# ------------------------------------------------------------------
# agg_1g1.toml : 1.1 GHz speed grade sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/agg_1g1.limits.toml", "signoff/agg_common.toml"]

# make signoff FLOW_VARIANT=g1100 passes the grade's variant and its ECO
# variant, under which the flow writes the final layout.
[vars]
variant = "g1100"
eco     = "g1100_eco"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# Shift runs both clocks at 5.0 ns in either grade, so its SDC is shared.
[[mode]]
name = "func"
sdc  = ["constraints/g1100/agg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agg_shift.sdc"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The bench runs clk at the period it is given, so the workload gives
# the activity at 0.909 ns.
[power]
workload = "test=workload +period_ns=0.909"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make handoff-views FLOW_VARIANT=g1100 writes the grade's views to
# build/handoff_g1100. The LEF is the block's, since outline, pins and
# reservation are shared.
[[rebuilt]]
committed = "handoff/agg_top.lef"
built     = "build/handoff_g1100/agg_top.lef"

[[rebuilt]]
committed = "handoff/g1100/*.lib"
built     = "build/handoff_g1100/*.lib"

[[rebuilt]]
committed = "handoff/g1100/*.sdc"
built     = "build/handoff_g1100/*.sdc"

[[rebuilt]]
committed = "handoff/g1100/agg_top_scan_chains.txt"
built     = "build/handoff_g1100/agg_top_scan_chains.txt"

# One arc of the SS model moved by 10 ps, which the readback must catch
[[fault]]
name    = "liberty_arc_altered"
build   = "python3 tests/faults/liberty_arc_altered.py build/handoff_g1100/agg_top_ss.lib"
command = "make handoff-check FLOW_VARIANT=g1100"
says    = "input setup differs by more than 3.0 ps at s_axis_tdata[0]"
needs   = ["build/handoff_g1100/agg_top.gds", "build/handoff_g1100/agg_top.v",
           "build/handoff_g1100/agg_top_physical.v", "build/handoff_g1100/agg_top_slow.spef",
           "build/handoff_g1100/agg_top_fast.spef"]
