# sqm_chip: limits of the specification
kind = "block"
kit  = "ihp-sg13g2"

# Planned size, as a ceiling: twice the estimate of 30,000 cells
cells = 60000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 2% of the supply at 1.25 times the workload's power, stated at the workload's power
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks: functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_rd", "rd_clk"]
modes          = ["func"]
period_ns      = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["adc_clk"]
modes          = ["func"]
period_ns      = 33.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.25]

# Clocks: scan shift mode
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk_rd", "rd_clk"]
modes          = ["shift"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["adc_clk"]
modes          = ["shift"]
period_ns      = 33.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["shift"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.25]

# Ports: functional mode
[[timing.port]]
name     = ["adc_i", "adc_q"]
modes    = ["func"]
input_ns = [0.0, 14.0]
driver   = "sg13g2_buf_4"
against  = "pin"

[[timing.port]]
name     = ["ring_din", "ring_load"]
modes    = ["func"]
input_ns = [0.0, 50.0]
driver   = "sg13g2_buf_4"
against  = "pin"

[[timing.port]]
name      = ["ring_dout"]
modes     = ["func"]
output_ns = [0.0, 50.0]
load_ff   = 10000.0
against   = "pin"

[[timing.port]]
name      = ["rd_data", "rd_valid", "rd_first"]
modes     = ["func"]
output_ns = [0.0, 7.5]
load_ff   = 10000.0
against   = "pin"

[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10000.0
against = "pin"

# Ports: scan shift mode
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000.0
against   = "pin"

# Sustained sample rate of the workload run
[[goal]]
figure = "bench_sustained_msps"
min    = 30.0

# Die outline at RTL freeze: the core at 52% of the area that SRAMs, halos
# and the notch leave free, with the pad ring around it (3.10 x 2.70 mm)
[[goal]]
figure = "die_area_um2"
max    = 8370000
