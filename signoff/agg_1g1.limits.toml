# ------------------------------------------------------------------
# agg_1g1.limits.toml : push aggregator, 1.1 GHz speed grade, sign-off limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.5              # VDD and VSS, static

[routing]
top_layer = "M7"               # M8 and M9 carry power only

# IR analysis at the slow corner, macro power at full rate: the
# specification's 1.0 GHz figures scaled by 1.1 for this grade
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.3
macro_mw.fakeram7_128x64 = 1.65
macro_mw.fakeram_256x64  = 1.65

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909              # 1.1 GHz grade; the base block is 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "tmo_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "tmo_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

# Ingress, west: the receive parser abuts the block
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Egress, east: the transmit scheduler sits across the die
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Ingress beats per 1,000 cycles in the sustained workload, scaled to eight lanes
[[goal]]
figure = "push_throughput"
value  = "bench_ingress_beats_per_kcycle * 8 / bench_lanes"
min    = 1000

# Outline fixed at RTL freeze: die 154.008 x 228.690 um, core 1.50:1 at
# 54% starting utilisation
[[goal]]
figure = "die_area_um2"
min    = 35219
max    = 35221
