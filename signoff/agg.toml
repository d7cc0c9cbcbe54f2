# ------------------------------------------------------------------
# agg.toml : push aggregator sign-off configuration
# ------------------------------------------------------------------

include = "signoff/agg.limits.toml"
design  = "design.json"

# The flow variant judged: make signoff passes FLOW_VARIANT as -D
# variant=NAME and its ECO variant as -D eco=NAME_eco, under which the
# flow writes the final layout.
[vars]
variant = "base"
eco     = "base_eco"

[files]
synth = "build/flow/results/asap7/agg/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/agg/$eco/6_final.odb"
gds   = "build/flow/results/asap7/agg/$eco/6_final.gds"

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
# Port budgets beyond the specification's
# ------------------------------------------------------------------

# Clocks, resets and scan enable, every mode
[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "tmo_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "tmo_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# Scan data, a fifth of the period of the chain's clock on each side
[[timing.port]]
name       = "scan_in*"
input_pct  = [0, 20]
driver     = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 20]
load_ff    = 4

# Streams in shift, held as in the functional mode
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Kit SRAMs with the kit's LEF and Liberty, and the project's own models
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*u_prescaler.tick_level"]
reason = "tick level from the tmo_clk prescaler, two-flop synchronizer into clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously, released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["tmo_rst_n"]
modes  = ["func"]
reason = "timeout reset, asserted asynchronously, released through the tmo_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "tmo_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers are on no chain, so shift keeps their structure"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Corner and macro power come from the limits. The supply sources on the
# M9 straps are added once the grid's strap positions are fixed.
[power]
mode = "func"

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
