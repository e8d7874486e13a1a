kind = "block"
kit = "ihp-sg13g2"

# twice the planned 32,000 cells at four lanes
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core and register clocks; the core clock of the 150 MHz grade
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 33.333
uncertainty_ns = [0.05, 1.0]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# capture inputs from the adjoining DFE capture buffer
[[timing.port]]
name = ["cap0_*", "cap1_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# weight port to the beamformer across the die
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 20

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# full update of 512 weights after a complete capture: 18,500 cycles at four lanes, of which
# 16,384 are correlation; every sample is broadcast once per code group of LANES codes, so the
# correlation share is 2,048 cycles per group and the rest of the update stays within 2,116
[[goal]]
figure = "update_overhead_cycles"
value = "bench_update_cycles - 2048 * bench_code_groups"
max = 2116

# outline fixed at RTL freeze: 2100.96 x 1500.66 um, 1.4 : 1, sized for 53% starting utilization
# with the northeast keep-out taken out; a change of one placement row or site moves it by
# over 700 um2, so the window holds the outline exactly
[[goal]]
figure = "die_area_um2"
min = 3152800
max = 3152850
