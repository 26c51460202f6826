# Plankton-DIR limits, 900 MHz grade

kind = "block"
kit = "asap7"

# twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.111

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

# AHB-Lite fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.040]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Port budgets stay as the 800 MHz grade's, since the mesh stop's and the memory
# controller's delays outside the block do not scale with the clock.

# requests
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# acks and snoop responses
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# snoops
[[timing.port]]
name = "snp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# responses
[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# memory requests
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# drivers and loads elsewhere
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one lookup per cycle with no busy lines
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

# request accepted to first snoop or response
[[goal]]
figure = "bench_first_response_cycles"
max = 6

# the same outline as the 800 MHz grade
[[goal]]
figure = "die_area_um2"
max = 30850
