# ------------------------------------------------------------------
# agg_common.toml : sign-off settings shared by both speed grades
# ------------------------------------------------------------------

design = "design.json"

[files]
synth = "build/flow/results/asap7/agg/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/agg/$eco/6_final.odb"
gds   = "build/flow/results/asap7/agg/$eco/6_final.gds"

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

# Corner and macro power come from the limits. No power.sources are
# given, so the drop is judged with each supply fed over its M9 pin shapes.
[power]
mode = "func"
