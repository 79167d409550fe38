# ----------------------------------------------------------------------------
# aubisque120.limits.toml : specification limits of the 120 MHz grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                       # ceiling: twice the 31,000-instance estimate

# ---- corners ----------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ---- bars -------------------------------------------------------------------

[limits]
ir_drop_pct = 1.6                   # 2% per rail at 1.25 times full-load power

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ---- clocks -----------------------------------------------------------------

[timing]
max_delay_ns = 8.333                # crossings and asynchronous inputs

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "bist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "clk_if"
modes          = ["func", "bist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.3]

# ---- interface port on clk_if -------------------------------------------------

[[timing.port]]
name     = ["in_data*", "in_sor", "in_eob", "in_valid", "out_ready"]
modes    = ["func", "bist"]
input_ns = [2.0, 9.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["in_ready", "out_data*", "out_last", "out_valid"]
modes     = ["func", "bist"]
output_ns = [0.0, 8.0]              # 12 ns clock-to-out in a 20 ns period
load_ff   = 10000

# ---- APB on pclk ----------------------------------------------------------------

[[timing.port]]
name     = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes    = ["func", "bist"]
input_ns = [0.0, 18.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["prdata*", "pready", "pslverr"]
modes     = ["func", "bist"]
output_ns = [0.0, 20.0]
load_ff   = 10000

# ---- scan shift ---------------------------------------------------------------

[[timing.port]]
name     = ["in_data*", "scan_en"]
modes    = ["shift"]
input_ns = [2.0, 9.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["out_data*"]
modes     = ["shift"]
output_ns = [0.0, 38.0]             # 12 ns clock-to-out in a 50 ns period
load_ff   = 10000

# ---- every port ---------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# ---- goals --------------------------------------------------------------------

[[goal]]
figure = "bench_qualities_per_us"   # FIGURE qualities_per_us from the workload run
min    = 19.8

# ---- outline, fixed at RTL freeze ---------------------------------------------

[[goal]]
figure = "core_area_um2"            # square core of 2,298.24 um for 52% utilization
min    = 5281000
max    = 5283000

[[goal]]
figure = "die_area_um2"             # 3,085 um square die around that core
min    = 9516000
max    = 9518500
