# ----------------------------------------------------------------------------
# ilminster_corr_lp.limits.toml : sign-off limits of the low-power revision
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 166000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 9.62
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.29]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "fe_*"
modes     = ["func"]
input_ns  = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "tm_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_block_cycles"
max    = 5205

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die 2,689.16 x 1,689.12 um, fixed at RTL freeze from 54% starting
# utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max    = 4542314

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Workload power at the typical corner, SRAMs at 5 mW each on top of their
# Liberty power; eco2 draws 220.7 mW in SO18
[[goal]]
figure = "power_mw"
max    = 190.0
