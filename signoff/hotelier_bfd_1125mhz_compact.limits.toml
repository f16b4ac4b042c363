# Hotelier-BFD decoder block, compact derivative of the 1.125 GHz grade after power recovery: the
# limits of that grade (core clock at 889 ps, power on the workload run at most 77.0 mW) in an
# outline at most 90% of the frozen one, 14,575 um2 against 16,195 um2, for die cost with four
# instances per controller. Function, ports, budgets and all other limits are unchanged.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power.macro_mw]
fakeram7_128x64 = 2.0
fakeregfile_128x64 = 2.0

[routing]
top_layer = "M7"

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "cw_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_iteration_cycles"
max = 79

# At most 90% of the frozen outline of 149.58 x 108.27 um (16,195 um2), still about 1.4:1,
# which takes the starting utilization from 56% to about 63%
[[goal]]
figure = "die_area_um2"
max = 14575

# Power on the workload run at the typical corner, the SRAM macros' stated 2.0 mW each included
[[goal]]
figure = "power_mw"
max = 77.0
