# ------------------------------------------------------------------
# agg.toml : push aggregator sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/agg.limits.toml", "signoff/agg_common.toml"]

# The flow variant judged: make signoff passes FLOW_VARIANT as -D
# variant=NAME and its ECO variant as -D eco=NAME_eco, under which the
# flow writes the final layout.
[vars]
variant = "base"
eco     = "base_eco"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/agg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agg_shift.sdc"]

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# make handoff-views writes the views to build/handoff from the final
# database. The small text views are kept under handoff/ as well.
[[rebuilt]]
committed = "handoff/agg_top.lef"
built     = "build/handoff/agg_top.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built     = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built     = "build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/agg_top_scan_chains.txt"
built     = "build/handoff/agg_top_scan_chains.txt"

# One arc of the SS model moved by 10 ps, which the readback must catch
[[fault]]
name    = "liberty_arc_altered"
build   = "python3 tests/faults/liberty_arc_altered.py build/handoff/agg_top_ss.lib"
command = "make handoff-check"
says    = "input setup differs by more than 3.0 ps at s_axis_tdata[0]"
needs   = ["build/handoff/agg_top.gds", "build/handoff/agg_top.v", "build/handoff/agg_top_physical.v",
           "build/handoff/agg_top_slow.spef", "build/handoff/agg_top_fast.spef"]
