# Davenport-MDP: the specification's limits for the block mdp.
kind = "block"
kit = "asap7"
cells = 184000                   # twice the corrected estimate of about 92,000 cells

[timing]

# CLOCKS
[[timing.clock]]
name = "mclk"
modes = ["func"]
period_ns = 0.937                # 1.067 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0                 # 100 MHz, asynchronous to mclk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["clt_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["sch_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 3.0

[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 3.0, fakeram7_256x32 = 3.0, fakeram7_128x64 = 3.0, fakeram_256x128 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 42300                      # outline at RTL freeze: 54% starting utilization, 1.3:1, 234.25 x 180.36 um
